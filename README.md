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

![Routed top with its eight lanes](runs/vagu.png)

## Status

Both levels are signed off: each passes its whole sign-off run (SIGNOFF PASS), every mode at SS, TT and
FF, DRC, LVS and IR drop included. The lane `vagu_lane` passed on its final
layout; the top `vagu`, with its eight lanes merged into its GDS, passed in run E (2 h 56 min), built by
`make` into an empty build folder: slack 84 of 84 items (setup +36.5 ps SS, hold +6.9 ps FF), DRC and
LVS, 1.68% drop on VDD (11.8 mV) and 1.29% on VSS (9.0 mV) at 246.4 mW against the top's 1.8% share.
Timed flat with its lanes, the top has +31.9 ps of setup and +6.8 ps of hold; both levels together drop
2.75% at 1.25 times the heavier load against 3%. Run E wrote the top's figures to `runs/signoff.csv`
(`--record`), so its `record` check had nothing to compare them with (N/A); the lane's run compared its
own and passed. The runs are recorded in
[runs/vagu_route.rst](runs/vagu_route.rst), the excerpts in [runs/vagu_signoff.txt](runs/vagu_signoff.txt)
and [runs/vagu_lane_signoff.txt](runs/vagu_lane_signoff.txt). The top's cell count misses its estimate,
which no sign-off check judges; it stands in `signoff/pending`. Every open item stands in
`signoff/pending` or below the table.

The RTL is frozen. The die outline is 472.12 x 236.25 um (111,538 um2, 2.00:1), from the routed top of
[runs/vagu_route.rst](runs/vagu_route.rst): lanes of 84.94 x 76.95 um sized at 54% utilization, strips
derived from their wires and cells, a 44 um spine and channels of at most 12 um. The floorplan now holds
the die at this outline. An RTL change needs a reason from a report, a review or a failing test, named in
its commit message. One change has followed freeze: the reset synchronizers' test bypass, after the top's
crossing report (C1 in [doc/design_review.rst](doc/design_review.rst)).

## Targets and results

Targets are the specification's, at SS 0.63 V 100 C with 5% OCV (hold at FF too). Each figure names
the run that made it; the run records are in [runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock, all modes | 909 ps | lane: setup +121.3 ps SS, hold +8.8 ps FF, every mode | lane sign-off, `runs/vagu_lane_signoff.txt` |
| | | top: setup +36.5 ps SS, hold +6.9 ps FF, every mode (sign-off `slack`, 84 of 84, run E, SIGNOFF PASS) | `runs/vagu_signoff.txt` |
| | | flat, top and lanes, every mode: setup +31.9 ps SS, hold +6.8 ps FF, 4.6 and 0.1 ps under the top's own sign-off (run E's parasitics, netlists and report) | `make measure-flat-timing`, `runs/vagu_route.rst` |
| AXI4-Lite 550 MHz, TCK 25 MHz, shift 100 MHz | | constrained and timed in every mode; lane shift setup +4.8 ns | lane sign-off |
| uncertainty, port budgets | 27/8 ps; 365/455/410/910 ps | held by the sign-off `sdc` check on both levels | lane sign-off, top run E |
| clock insertion, top and lanes together | 590 ps | 525.5 ps SS | `make measure-clock`, final layout, run E's parasitics |
| clock skew, top and lanes together | 100 ps | 52.8 ps SS over all `clk` flops | `make measure-clock`, final layout, run E's parasitics |
| SLVT share | 28% | lane 4.5%, top 12.3% | `make measure-floorplan`, final layout |
| lane utilization | 54% | 54.0% at the floorplan, 58.6% placed and filled | `make measure-floorplan` |
| plain top channels | 12 um | 11.970 um at the widest | `make measure-floorplan` |
| static IR drop at 1.25x the heavier load | 3% over both levels | lane 0.65% (0.52% at 1.0x against its 0.6% share); top 1.68% VDD, 1.29% VSS at 1.0x against its 1.8% share (2.10% at 1.25x); both levels 2.75% at 1.25x | lane sign-off; top run E, `runs/vagu_signoff.txt`; `make measure-ir` |
| scan chains | 64, longest within 5% | 64 chains of 789 to 791 flops (0.25%), shift passes on the routed netlists | `make scan-shift-top netlist-report-top` on the final netlists, `runs/vagu_route.rst` |
| memory BIST, all 24 macros | 50,000 cycles | 1,549 cycles through the TAP, all pass, in RTL and on both levels' final netlists | top bench `mbist`, `make bist-netlist` |
| throughput without conflicts | 8 elements a cycle | 8.000 (stream), 8.000 (length-8 operations back to back) | top bench `stream` |
| issue to bank queue | 16 cycles | 12 | top bench `stream` |
| lane cells (estimate) | about 20,000 | 11,277 at `TLB_ENTRIES` = 24, the largest accepted | lane synthesis, `runs/vagu_lane_place.rst` |
| top cells (estimate) | about 16,000 | 35,757, mostly credit buffers | top synthesis, run E's `size` figure, `runs/vagu_route.rst` |
| benches, coverage, mutants | 90% lines and branches | top 99.5% / 96.8%, mutants 29 of 30; lane 100% / 100%, 30 of 30 | `runs/function.rst` |

Open points:

- The top's IR figures assume a 16 um pad at each bump, with cuts onto the M9 straps of its rail beneath
  it, as the integration notes require; sign-off draws each lane's current at the centres of its supply
  pins, and the grid has a strap pair over each lane's middle for that.
- The top synthesizes to 35,757 cells against its 16,000 estimate and the 32,000 ceiling that the limits
  note: the bank slices (5,568 flops), coalescer FIFOs (2,752) and register-file slices (1,024) are sized
  by their credit loops (see the specification).
- The lane is 56% of its 20,000-cell estimate at the largest micro-TLB that the plan accepts.
- Several lane inputs (`seq_valid`, `xbar_valid`, `vrf_valid`, `tlb_rsp_valid`, credits, `cfg_flush`) pass
  the synchronous reset's AND gate before their first register, where the plan allows only a buffer; the
  layout puts a buffer on each port and timing passes.
- The crossing entries for `trst_n` at the TAP and for the pin resets in capture mode are of the kind
  that the command takes on their written reason without checking the structure.
- Hold at the top's fast corner has 6.9 ps to spare at sign-off and 6.8 ps flat, from `scan_in[39]` into the
  memory BIST select synchronizer; setup at the slow corner has 36.5 ps, from `bank_ready[2]` into a bank
  slice.
- The top's VDD drop, 1.68% at the workload, leaves 0.12 points of its 1.8% share, at a clock buffer in
  the west strip.
- The register files have only a typical timing model, so every path through them, and the IR figures near
  them, are estimates.

## Building and checking

The project needs the installed `signoff` command, which signs the design off; only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools and the
steps each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, Yosys, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts are used where they lie on the machine.

The test command, which CI runs:

    $ make ci

It checks both levels' function (benches, mutants) and constraints, takes the lane through synthesis,
placement and scan stitching, proves that netlist equal to the RTL, and runs the floorplan, reset and
scan checks. Other targets:

| target | what it does |
|---|---|
| `make place-lane`, `make place-top` | synthesis through detailed placement of one level |
| `make signoff` | both levels from a clean checkout to GDS and the sign-off runs |
| `make model` | the Murphi model check of the bank queue (Debian package rumur) |
| `make check-floorplan` | the placed lane against the floorplan and scan targets |
| `make measure` | clock insertion and skew, flat timing of every mode, IR drop at the heavier load, SLVT share, utilization and channels, over both levels |
| `make bist-netlist` | memory BIST through the TAP on both levels' final netlists, in Verilator |
| `make flat-top` | the top and its eight lanes timed flat at the slow and fast corners |

`build/` holds every result and is never committed. Short excerpts of sign-off reports, layout
pictures and the run records are in [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst). Open items stand in `signoff/pending`.
