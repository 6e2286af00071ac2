# VAGU: vector address generation unit

The VAGU turns decoded vector memory operations of one long-vector core into merged cache-line
requests for the core's eight data-cache banks. It takes strided and indexed operations on a 128-bit
valid/ready port, forms 48-bit virtual element addresses eight at a time, translates them in
per-lane micro-TLBs backed by the core's second-level TLB, compares all eight lanes' line addresses
in one cycle, merges equal lines into one request with an element map, and queues each request at
its bank (128 entries a bank, merging into the four newest open entries). It is built in ASAP7 at
1.1 GHz as one top level `vagu` that holds the shared logic and eight placed copies of one hardened
lane partition `vagu_lane`, with full scan, memory BIST on all 24 register-file macros and an
IEEE 1149.1 TAP. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

![Routed top with its eight lanes, layout G of release 1.1](runs/vagu.png)

## Status

Release 1.1. Both levels are signed off with the release bars in release run 1.1: one `make signoff` from a
clean clone of commit `df56ba6` into an empty build folder, on 2026-12-22, which rebuilt both levels from
synthesis to GDS, ran `signoff run --release` on each and then the project's own checks. The lane passed
and the top, with its eight lanes merged into its GDS, passed in 2 h 5 min (SIGNOFF PASS, every mode at SS,
TT and FF, DRC sample, LVS and IR drop included); its `record` check compared its figures with
`runs/signoff.csv`, written by the whole run G of the same layout with `--record`, and passed 19 of 19.
Release 1.1 changes only the top's scan stitching and hold repair: its hold cells fell from 9,137 to 1,415
(see [runs/vagu_hold.rst](runs/vagu_hold.rst)). `make signoff` ended with status 0: the project's own checks passed and `make handoff` rebuilt every view
with its manifest (37 files, [runs/vagu_release11_manifest.tsv](runs/vagu_release11_manifest.tsv)), and the
model, hand-off SDC and crossbar proof steps passed. The command's output is in
[runs/vagu_release11_signoff.txt](runs/vagu_release11_signoff.txt).

**Release 1.2, in progress: spare cells.** Layout H adds clusters of spare gates and scan flops to both
levels for a later change of function in metal only (the specification's Spare cells section and
[runs/vagu_spares.rst](runs/vagu_spares.rst)). Its whole sign-off runs with `--record` (run H) write
`runs/signoff.csv`: the lane's passed (SIGNOFF PASS); the top's ended SIGNOFF FAIL on the gate simulation
of its synthesized netlist alone, with its 28 other checks passing
([runs/vagu_spares_signoff.txt](runs/vagu_spares_signoff.txt)). The release run of 1.2 (`make signoff` from a clean clone with `--release`) and its hand-off have
not been made, so release 1.1 stays the current release. Until the command's gate simulation of the top's
synthesized netlist is mended, a release run of layout H ends SIGNOFF OPEN on the pending row in
`signoff/pending` (see Open points).

| figure | release 1.1 (release run 1.1) | layout H (run H) |
|---|---|---|
| placed cells, top: function + spares | 77,535 + 0 | 75,937 + 612 (36 clusters, 72 ties among them) |
| placed cells, lane: function + spares | 13,622 + 0 | 13,728 + 153 (9 clusters, 18 ties) |
| placed cells, top and eight lanes | 186,511 | 187,597 |
| largest distance from a logic row to a spare cluster | none | top 47.1 um (limit 50), lane 19.4 um (limit 25) |
| cell area, top; lane | 11,291 um2; 2,607 um2 | 11,340 um2; 2,645 um2 |
| power, total; lane | 245.70 mW; 27.86 mW | 246.01 mW; 27.87 mW |
| setup SS, hold FF at sign-off, top; lane | +14.9, +4.8 ps; +121.3, +8.8 ps | +32.9, +4.9 ps; +137.3, +8.3 ps |
| flat setup SS, hold FF, every mode | +28.6 ps, +3.3 ps | +30.8 ps, +4.9 ps |
| clock insertion, skew | 533.0 ps, 34.0 ps | 508.1 ps, 54.2 ps |
| IR at 1.25x, both levels | 2.48% | 2.29% |
| SLVT share, top; lane | 16.1%; 4.5% | 14.5%; 3.6% |
| lane utilization, floorplan; placed and filled | 54.0%; 58.6% | 54.0%; 59.2% |
| hold cells, top; lane | 1,415; 1,120 | 1,125; 1,134 |
| chains; lockup latches | 64 of 789 to 791; 394 | 64 of 789 to 791; 405 |

Layout H's figures are from run H and from `make measure`, `make measure-spares`, `make scan-shift-top`
and `make bist-netlist` (24 of 24 macros, 1,572 cycles) on its sign-off files and final netlists
([runs/vagu_spares.rst](runs/vagu_spares.rst)).

Release 1.0 stays rebuildable: `make signoff` from a clean clone of commit `e466f95` (release run F, record
[runs/vagu_release.rst](runs/vagu_release.rst), output
[runs/vagu_release_signoff.txt](runs/vagu_release_signoff.txt)).

| figure | release 1.0 (run F) | release 1.1 (release run 1.1) |
|---|---|---|
| top hold cells (SI, D, other) | 9,137 (4,830, 1,137, 3,170) | 1,415 (44, 827, 544) |
| lane hold cells (SI, D, other) | 1,120 (187, 636, 297) | 1,120 (187, 636, 297) |
| top placed cells; with eight lanes | 84,425; 193,401 | 77,535; 186,511 |
| top cell area | 11,806 um2 | 11,291 um2 |
| top's own power; total | 23.0 mW; 245.85 mW | 22.9 mW; 245.70 mW |
| setup SS, hold FF at sign-off | +42.7 ps, +8.6 ps | +14.9 ps, +4.8 ps |
| flat setup SS, hold FF | +43.9 ps, +6.7 ps | +28.6 ps, +3.3 ps |
| clock insertion, skew | 521.0 ps, 46.4 ps | 533.0 ps, 34.0 ps |
| top routed wire length; overflow | 935,515 um; none | 912,413 um; none |

The RTL is frozen. The die outline is 472.12 x 236.25 um (111,538 um2, 2.00:1): lanes of 84.94 x 76.95 um
sized at 54% utilization, strips derived from their wires and cells, a 44 um spine and channels of at most
12 um ([doc/plan.rst](doc/plan.rst)). Both levels meet the locked outline goals (111,540 and 6,537 um2). An
RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

Targets are the specification's, at SS 0.63 V 100 C with 5% OCV (hold at FF too). Every figure below is of
release run 1.1's layout, from its sign-off runs or from the project's scripts on its databases.

| target | limit | measured | from |
|---|---|---|---|
| core clock, all modes | 909 ps | lane: setup +121.3 ps SS, hold +8.8 ps FF | sign-off `slack` |
| | | top: setup +14.9 ps SS, hold +4.8 ps FF (84 of 84 items) | sign-off `slack` |
| | | flat, top and lanes: setup +28.6 ps SS, hold +3.3 ps FF, every mode, with release run 1.1's sign-off netlists and parasitics | `make measure-flat-timing` |
| AXI4-Lite 550 MHz, TCK 25 MHz, shift 100 MHz | | constrained and timed in every mode; lane shift setup +4.8 ns, top +211 ps | sign-off `slack`, `sdc` |
| uncertainty, port budgets | 27/8 ps; 365/455/410/910 ps | held by the `sdc` check on both levels | sign-off `sdc` |
| clock insertion, top and lanes together | 590 ps | 533.0 ps SS | `make measure-clock` |
| clock skew, top and lanes together | 100 ps | 34.0 ps SS over all `clk` flops | `make measure-clock` |
| SLVT share | 28% | lane 4.5%, top 16.1% | `make measure-floorplan` |
| lane utilization | 54% | 54.0% at the floorplan, 58.6% placed and filled | `make measure-floorplan` |
| plain top channels | 12 um | 11.970 um at the widest | `make measure-floorplan` |
| static IR drop at 1.25x the heavier load | 3% over both levels | top 1.46% at 1.0x against its 1.8% share (1.82% at 1.25x); lane 0.52% (0.65% at 1.25x); both levels 2.48% at 1.25x | sign-off `ir`, `make measure-ir` |
| scan chains | 64, longest within 5% | 64 chains of 789 to 791 flops (0.25%), 394 lockup latches, every flop at its predicted bit in the shift simulation | `make scan-shift-top` on the final netlists |
| memory BIST, all 24 macros | 50,000 cycles | 1,572 `clk` cycles from the start to `op_ready`, all 24 pass, from the SVF test program replayed through the TAP on both levels' final netlists | `make bist-netlist` |
| throughput without conflicts | 8 elements a cycle | 8.000 | top bench `stream` (sign-off `bench`) |
| issue to bank queue | 16 cycles | 12 | top bench `stream` |
| cells as placed, top and eight lanes (estimate) | about 176,000 | 186,511 (top 77,535, each lane 13,622), with 2,160,383 fill and decap and 17,133 taps beside them | `make measure-floorplan` |
| lane cells, synthesized (estimate) | about 20,000 | 11,274 at `TLB_ENTRIES` = 24, the largest accepted | sign-off `size` |
| top cells, synthesized (estimate) | about 16,000 | 35,751, mostly credit buffers; the specification's planned size is corrected to 36,000 | sign-off `size` |
| benches, coverage, mutants | 90% lines and branches | top 99.5% / 97.0%, mutants 29 of 30 and 19 of 20; lane 100% / 100%, 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants`, [runs/function.rst](runs/function.rst) |

Of the two surviving top mutants, the crossbar's is proved equal to the RTL by k-induction under the
coalescer's handshake (`make prove-crossbar-marker`). The queue's is argued unreachable in
[runs/function.rst](runs/function.rst) and not proved.

## Hand-off

`make handoff` writes into `build/handoff/`, from the final databases, for the top (`vagu/`) and the lane
(`vagu_lane/`): the GDS (the top with the lane layout merged in), the LEF abstract, a Liberty timing model
and SPEF for each of the slow, typical and fast corners, the scan-stitched final netlist, and SDC files for
the func, shift, capture and bist modes at the slow and fast corners, written from the timer so that they
stand on their own. Beside them stand the chain description of all 64 chains and the lane's 8
(`chains/`), the BIST test program as an SVF file (`bist/vagu_mbist.svf`), and `MANIFEST.tsv` with each
file's size, SHA-256 and the commit. The integration notes ([doc/integration.rst](doc/integration.rst))
describe every file, and the top's model and the written SDC files were compared with the full top's port
timing (`make check-model-top`, `make check-handoff-sdc`).

## Open points

Release 1.1 has nothing open for sign-off. Layout H (release 1.2 in progress) has one pending row:

- `vagu:gatesim:synth/*` (tool:). Every run of sign-off's gate simulation of the top's synthesized netlist
  hangs under its Verilator build, while every run of the final netlist passes. At the `aclk` edge where
  the bench drops `s_axi_rready`, `u_axi_regs.read_response_valid` takes the new value. The same flattened
  netlist passes that run in the project's simulator. `make sim-synth-top` stands in: all 12 bench runs on
  the synthesized netlist in the simulator, four-state from X with one seed, pass; it does not repeat the
  command's three random starts and all-ones start. `make sim-synth-top-bad` shows it refusing a damaged
  netlist. Release 1.1's synthesized netlist passes the command's gate simulation.

These limits of the design and of its checks remain:

- The register files have only a typical timing model, so every path through them, and the IR figures near
  them, are estimates.
- Layout H's DRC beyond the command's own draw: the lane's record run and seeds 1, 2, 4, 8, 9, 10, 11 and 34
  checked 66 or more of its 72 windows with no judged violation (windows and findings in
  [runs/vagu_spares.rst](runs/vagu_spares.rst)); the rest lie over the register files, which the command
  rarely draws, and stay unchecked. At the top, run H's draw and seeds 1 and 2 checked 436 of its 1,152 windows with no judged
violation; the other 716 were not checked.
- DRC is sampled: each sign-off run draws 231 of the top's 1,152 windows. On release 1.0's layout, run F and
  two further draws checked 434 windows with no violation. On release 1.1's layout, run G and release run 1.1
  found none in their draws; seeds 1 and 2 were not run on it, and the other windows were not checked.
- The top's IR figures assume a 16 um pad at each bump, with cuts onto the M9 straps of its rail beneath
  it, as the integration notes require. Sign-off draws each lane's current at the centres of its supply
  pins.
- Hold at FF has 4.8 ps at the top's own sign-off and 3.3 ps flat, against 0 ps (release 1.0: 8.6 and 6.7 ps).
  Hold repair pads no end beyond the 5 ps margin, and the top's port paths still carry most of its hold cells.
- Several lane inputs (`seq_valid`, `xbar_valid`, `vrf_valid`, `tlb_rsp_valid`, credits, `cfg_flush`) pass
  the synchronous reset's AND gate before their first register, where the plan allows only a buffer; the
  layout puts a buffer on each port and timing passes.
- The crossing entries for `trst_n` at the TAP and for the pin resets in capture mode are of the kind
  that the command takes on their written reason without checking the structure.
- The crossbar mutant proof assumes the coalescer's handshake (`merge_valid` only with `merge_ready`); the
  crossbar alone, without it, behaves differently.
- The handed-off SDC files carry no comments, so the written reason of each exception stands only in the
  project's constraints.
- `read_timing` in `flow/common/stage.tcl` reads no constraints when it runs under plain OpenROAD, which
  swallows the error. Every layout stage runs it under the router, where it works, and the hand-off SDC
  script reads its constraints itself.

## Building and checking

The project needs the installed `signoff` command, which signs the design off; only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools and the
steps each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, Yosys, Verilator,
KLayout, SymbiYosys with Yices and the ASAP7 platform of OpenROAD-flow-scripts are used where they lie on
the machine.

The test command, which CI runs:

    $ make ci

It checks both levels' function (benches, mutants, line and branch coverage) and constraints, takes the lane through synthesis,
placement and scan stitching, proves that netlist equal to the RTL, and runs the floorplan, reset and
scan checks. Other targets:

| target | what it does |
|---|---|
| `make place-lane`, `make place-top` | synthesis through detailed placement of one level |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs with the release bars, the project's own checks and the hand-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` with their manifest (see the integration notes) |
| `make chain-description`, `make bist-svf` | the scan chain description and the BIST test program (SVF) for the tester |
| `make check-model-top`, `make check-handoff-sdc` | the top's timing model and the written SDC files against the full top's port timing |
| `make prove-crossbar-marker` | the k-induction proof that the surviving crossbar mutant equals the RTL (SymbiYosys with Yices) |
| `make model` | the Murphi model check of the bank queue (Debian package rumur) |
| `make check-floorplan` | the placed lane against the floorplan and scan targets |
| `make measure` | clock insertion and skew, flat timing of every mode, IR drop at the heavier load, SLVT share, utilization and channels, hold cells, and the spare cells by kind and cluster with their distance from the logic, over both levels |
| `make spares-pictures` | the specification's figures of each level's spare clusters, from the final DEFs |
| `make sim-synth-top` | every top bench run on the top's synthesized netlist in the simulator (stands in for the pending gate simulation) |
| `make check-constrained-bad` | the stages' timing setup check refusing a function flop clocked from a spare tie net |
| `make bist-netlist` | the BIST test program replayed through the TAP on both levels' final netlists, in Verilator |
| `make flat-top` | the top and its eight lanes timed flat at the slow and fast corners |

`build/` holds every result and is never committed. Short excerpts of sign-off reports, layout
pictures and the run records are in [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst). Open sign-off items stand in `signoff/pending`. Release 1.1 needed none; layout H has one, the top's gate
simulation of its synthesized netlist (a 'tool:' row, see Open points).
