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

![Routed top with its eight lanes, layout of release 1.2](runs/vagu.png)

## Status

**Release 1.2, not signed off.** Both levels give SIGNOFF PASS, and `check-model-top` fails on its top
model (25.41 ps tighter than the full top at `vrf_valid[0]`). Release 1.2 mends five RTL defects (end
markers cost a bank cycle, the refill barrier after memory BIST, the TAP's update edge, the March C- order
of the BIST engine, and the bank hash across `axi_rst_n` alone), gives chip integration a limit for the
phase error between the `clk` and `aclk` pins, and keeps layout H's spare-cell recipe. Both levels were
laid out again at commit `1336756` ([runs/vagu_release12.rst](runs/vagu_release12.rst)).

- Lane: the release run (`make signoff-lane`, `--release`) gave SIGNOFF PASS, 29 checks, after a whole run
  with `--record` that wrote its rows of `runs/signoff.csv`.
- Top: the release run (`make signoff-top`, `--release`) gave SIGNOFF PASS, 30 checks, record 19 of 19,
  setup +12.2 ps at SS and hold +5.1 ps at FF in every mode (261 minutes), after a run of the figure
  checks with `--record` that wrote its rows of `runs/signoff.csv`. Excerpts are in
  [runs/vagu_release12_signoff.txt](runs/vagu_release12_signoff.txt).
- The project's other checks passed on the final netlists: scan shift at both levels, netlist reports,
  four-state reset checks, the SVF test program replayed through the TAP (24 of 24 macros) and every
  `make measure` part.

**Layout I, at this commit, not signed off yet.** It changes only the top's port buffers. Every input
gets a buffer of its own, and every output that logic inside also reads gets one that drives the pin
alone, so the top's model no longer times input checks against the load outside an output
([runs/vagu_ports.rst](runs/vagu_ports.rst)). On it:

- `check-model-top` passes (at most 1.8 ps looser and 14.3 ps tighter than the full top), and so do the
  project's other checks on the final netlists.
- The top's whole run with `--record` (run I) passed 28 checks and failed `levels` alone, because this
  build's lane had no run of its own yet. The lane's run then gave SIGNOFF PASS, and a run of `levels`,
  `power` and `ir` with `--record` passed all three. Setup +47.6 ps at SS, hold +3.7 ps at FF.
- No `make signoff` run over both levels has been made on it.

Releases 1.1 (commit `df56ba6`, [runs/vagu_hold.rst](runs/vagu_hold.rst)) and 1.0 (commit `e466f95`)
stay rebuildable as well.

The RTL is frozen. The die outline is 472.12 x 236.25 um (111,538 um2, 2.00:1): lanes of 84.94 x 76.95 um
sized at 54% utilization, strips derived from their wires and cells, a 44 um spine and channels of at most
12 um ([doc/plan.rst](doc/plan.rst)). Both levels meet the locked outline goals (111,540 and 6,537 um2). An
RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

Targets are the specification's, at SS 0.63 V 100 C with 5% OCV (hold at FF too). Every figure is of
release 1.2: its layout (commit `1336756`, [runs/vagu_release12.rst](runs/vagu_release12.rst)) and its RTL's benches.

| target | limit | measured | from |
|---|---|---|---|
| core clock, all modes | 909 ps | 1.2 lane: setup +167.6 ps SS, hold +5.1 ps FF | sign-off `slack` (release run) |
| | | 1.2 top: setup +12.2 ps SS, hold +5.1 ps FF (84 of 84 items) | sign-off `slack` (release run) |
| | | 1.2 flat, top and lanes: setup +23.5 ps SS, hold +1.2 ps FF, every mode | `make measure-flat-timing` |
| phase error between `clk` and `aclk` pins | 20 ps either way, constrained | 1.2: `aclk` late 40.2 ps, early 45.5 ps allowed | `make measure-flat-timing` |
| AXI4-Lite 550 MHz, TCK 25 MHz, shift 100 MHz | | 1.2: constrained and timed in every mode; lane shift setup +4.8 ns, top +292.7 ps | sign-off `slack`, `sdc` |
| uncertainty, port budgets | 27/8 ps; 365/455/410/910 ps | 1.2: held by the `sdc` check on both levels (release runs) | sign-off `sdc` |
| clock insertion, top and lanes together | 590 ps | 1.2: 494.5 ps SS | `make measure-clock` |
| clock skew, top and lanes together | 100 ps | 1.2: 45.9 ps SS over all 50,432 `clk` flops | `make measure-clock` |
| SLVT share | 28% | 1.2: lane 5.0%, top 15.8% | `make measure-floorplan` |
| lane utilization | 54% | 1.2: 53.9% at the floorplan (frozen core), 58.7% placed | `make measure-floorplan` |
| plain top channels | 12 um | 1.2: 11.970 um at the widest | `make measure-floorplan` |
| static IR drop at 1.25x the heavier load | 3% over both levels | 1.2: top 1.33% at 1.0x against its 1.8% share (1.66% at 1.25x); lane 0.52% (0.65% at 1.25x); both levels 2.31% at 1.25x | sign-off `ir`, `make measure-ir` |
| scan chains | 64, longest within 5% | 1.2: 64 chains of 788 to 790 flops (0.25%), every flop at its predicted bit in the shift simulation | `make scan-shift-top` on the final netlists |
| memory BIST, all 24 macros | 50,000 cycles | 1.2: 3,096 `clk` cycles from the falling `tck` edge in Update-DR to `op_ready`, all 24 pass, SVF test program replayed through the TAP on both levels' final netlists | `make bist-netlist` |
| throughput without conflicts | 8 elements a cycle | 8.000, lowest over the `stream` run's streams of 1 to 8 lines and alternating markers | top bench `stream` (sign-off `bench`) |
| issue to bank queue | 16 cycles | 12, largest over the same streams | top bench `stream` |
| cells as placed, top and eight lanes (estimate) | about 176,000 | 1.2: 184,845 (top 76,061, each lane 13,598), with 2,157,956 fill and decap and 17,133 taps beside them | `make measure-floorplan` |
| lane cells, synthesized (estimate) | about 20,000 | 1.2: 11,251 at `TLB_ENTRIES` = 24, the largest accepted | sign-off `record` figure `synth_cells` |
| top cells, synthesized (estimate) | about 16,000 | 1.2: 35,343, mostly credit buffers; the specification's planned size is corrected to 36,000 | sign-off `record` figure `synth_cells` |
| benches, coverage, mutants | 90% lines and branches | 1.2: top 99.5% / 97.0%, mutants 29 of 30 and 19 of 20; lane 100% / 100%, 29 of 30 (the queue mutant of line 102, as at the top) and 20 of 20 | sign-off `coverage`, `mutants`, [runs/function.rst](runs/function.rst) |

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

- Layout I has had no `make signoff` run, and no whole top run in the same build as the lane's run.
  Release 1.2's top model is 25.41 ps pessimistic at `vrf_valid[0]` (see the integration notes).

These limits of the design and of its checks remain:

- The register files have only a typical timing model, so every path through them, and the IR figures near
  them, are estimates.
- Release 1.2's DRC was checked in the command's draw of each run and in seeds 1 and 2 at the lane (55 of
  its 72 windows) and seed 1 at the top (two draws of 231 windows, at least 345 of its 1,152); the other windows were
  not checked.
- DRC is sampled: each sign-off run draws 231 of the top's 1,152 windows. On release 1.0's layout, run F and
  two further draws checked 434 windows with no violation. On release 1.1's layout, run G and release run 1.1
  found none in their draws; seeds 1 and 2 were not run on it, and the other windows were not checked.
- The top's IR figures assume a 16 um pad at each bump, with cuts onto the M9 straps of its rail beneath
  it, as the integration notes require. Sign-off draws each lane's current at the centres of its supply
  pins.
- The tool places the top's port buffers, up to 51.8 um from the pin (`vrf_data[491]`). The largest
  looser figure of `check-model-top` on layout I, 1.8 ps at `op_data[19]`, stands at such a port, against
  the 2.0 ps bound. Placing the buffers at their pins was not tried.
- 199 of the lane's outputs share their net with logic inside the lane, so the lane's models time those
  inputs' checks with the outputs at their capacitance limit. Nothing compares the lane's model with the
  full lane.
- Hold at FF has 3.7 ps at layout I's top sign-off (run I), against 0 ps.
- Hold at FF has 5.1 ps at the top's own sign-off and 1.2 ps flat, against 0 ps (release 1.2).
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

The project needs the installed `signoff` command. The design is signed off when both levels give
SIGNOFF PASS and the project's own checks that `make signoff` runs pass. The synthesis, layout, simulation
and equivalence tools and the steps each runs are listed in [tools/README.rst](tools/README.rst).
OpenROAD, Yosys, Verilator, KLayout, SymbiYosys with Yices and the ASAP7 platform of
OpenROAD-flow-scripts are used where they lie on the machine.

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
| `make probe-model-top PROBE_PORT=... [PROBE_CELLS=...]` | a probe, not a check: the model's setup at one top input beside the timer's own figure in the same session, with named cells' delays fixed to the timer's |
| `make prove-crossbar-marker` | the k-induction proof that the surviving crossbar mutant equals the RTL (SymbiYosys with Yices) |
| `make model` | the Murphi model check of the bank queue (Debian package rumur) |
| `make check-floorplan` | the placed lane against the floorplan and scan targets |
| `make measure` | clock insertion and skew, flat timing of every mode, IR drop at the heavier load, SLVT share, utilization and channels, hold cells, and the spare cells by kind and cluster with their distance from the logic, over both levels |
| `make spares-pictures` | the specification's figures of each level's spare clusters, from the final DEFs |
| `make sim-synth-top` | every top bench run on the top's synthesized netlist in the simulator, four-state |
| `make check-constrained-bad` | the stages' timing setup check refusing a function flop clocked from a spare tie net |
| `make bist-netlist` | the BIST test program replayed through the TAP on both levels' final netlists, in Verilator |
| `make flat-top` | the top and its eight lanes timed flat at the slow and fast corners |

`build/` holds every result and is never committed. Short excerpts of sign-off reports, layout
pictures and the run records are in [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst). Open items stand in `signoff/pending` (see Open points).
