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

The design is **not signed off**. The lane partition `vagu_lane` passes its whole sign-off run
(SIGNOFF PASS, every mode at SS, TT and FF, DRC, LVS and IR drop included). The top `vagu` is routed,
merged to GDS with its eight lanes and timed flat with them without a negative slack. Its one whole sign-off run, on the layout before the last port-buffer fix,
had given no verdict when these files were written: of what it reported, slack in every mode and corner, bench, gatesim,
coverage, mutants, placement, LVS, DRC, power, grid and macros passed, and structure, equiv and rtl
failed on listings that are now made (each rechecked alone), while crossings and electrical stay open.
Every miss stands in `signoff/pending` with its figure, and the open points are listed below the table.

The RTL is frozen from this state. The die outline is 472.12 x 236.25 um (111,538 um2, 2.00:1), from the
routed top of [runs/vagu_route.rst](runs/vagu_route.rst): lanes of 84.94 x 76.95 um sized at 54%
utilization, strips derived from their wires and cells, a 44 um spine and 12 um channels. From now on an
RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

Targets are the specification's, at SS 0.63 V 100 C with 5% OCV (hold at FF too). Each figure names
the run that made it; the run records are in [runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock, all modes | 909 ps | lane: setup +121.3 ps SS, hold +8.8 ps FF, every mode | lane sign-off, `runs/vagu_lane_signoff.txt` |
| | | top: setup +42.9 ps SS, hold +6.1 ps FF, routed and extracted; every mode positive in the sign-off run's timing | `runs/vagu_route.rst`, `runs/vagu_signoff.txt` |
| | | flat, top and lanes: setup +34.2 ps, hold +6.1 ps | `runs/vagu_route.rst` |
| AXI4-Lite 550 MHz, TCK 25 MHz, shift 100 MHz | | constrained and timed in every mode; lane shift setup +4.8 ns | lane sign-off |
| uncertainty, port budgets | 27/8 ps; 365/455/410/910 ps | held by the sign-off `sdc` check on both levels | lane sign-off, top early run |
| clock insertion, top and lanes together | 590 ps | 467 ps SS (505 ps on the layout before the port buffers) | `runs/vagu_route.rst`, `make measure-clock` |
| clock skew, top and lanes together | 100 ps | 31.6 ps SS (44.7 ps before the port buffers) | `runs/vagu_route.rst`, `make measure-clock` |
| SLVT share | 28% | lane 4.5%, top 12.8% (12.2% before the port buffers) | `runs/vagu_route.rst`, `make measure-floorplan` |
| lane utilization | 54% | 54.0% at the floorplan, 58.6% placed and filled | `make measure-floorplan` |
| plain top channels | 12 um | **12.018 um** (four of six) | `make measure-floorplan` |
| static IR drop at 1.25x the heavier load | 3% over both levels | lane 0.65% (0.52% at 1.0x against its 0.6% share); top not measured (no report) | lane sign-off, `make measure-ir` |
| scan chains | 64, longest within 5% | 64 chains of 789 to 791 flops (0.25%) | `make scan-shift-top`, `runs/vagu_route.rst` |
| memory BIST, all 24 macros | 50,000 cycles | 1,549 cycles through the TAP, all pass | top bench `mbist` |
| throughput without conflicts | 8 elements a cycle | 8.000 (stream), 8.000 (length-8 operations back to back) | top bench `stream` |
| issue to bank queue | 16 cycles | 12 | top bench `stream` |
| lane cells (estimate) | about 20,000 | 11,277 at `TLB_ENTRIES` = 24, the largest accepted | lane synthesis, `runs/vagu_lane_place.rst` |
| top cells (estimate) | about 16,000 | 36,364, mostly credit buffers | top synthesis, `runs/vagu_route.rst` |
| benches, coverage, mutants | 90% lines and branches | top 99.5% / 96.8%, mutants 29 of 30; lane 100% / 100%, 30 of 30 | `runs/function.rst` |

Open points:

- The top's whole sign-off: clock-domain crossings have no listed scheme yet (380 in func and bist, 453
  in capture: resets past their synchronizers, `trst_n` at the TAP, BIST status into the TAP), and the
  port buffers added after the run have not been through a whole run. Its IR drop is therefore not
  measured, and the sum of both levels' drops against 3% is open.
- Four plain channels are 12.018 um wide, 18 nm over the limit: the lanes' positions are rounded up to the
  placement grid. Rounding them down in the floorplan script closes it; the layout has not been rebuilt
  since.
- The top synthesizes to 36,364 cells against its 16,000 estimate and the 32,000 ceiling that the limits
  note: the bank slices (5,568 flops), coalescer FIFOs (2,752) and register-file slices (1,024) are sized
  by their credit loops (see the specification).
- The lane is 56% of its 20,000-cell estimate at the largest micro-TLB that the plan accepts.
- Several lane inputs (`seq_valid`, `xbar_valid`, `vrf_valid`, `tlb_rsp_valid`, credits, `cfg_flush`) pass
  the synchronous reset's AND gate before their first register, where the plan allows only a buffer; the
  layout puts a buffer on each port and timing passes.
- Memory BIST on the final netlists through the TAP (`make bist-netlist`): the bench built on both
  levels' final netlists in 36 minutes in Verilator, and its `mbist` run then reached its 1,200 s time
  limit with no verdict, which the check counts as a failure. The top's gatesim of the sign-off command ran
  the `mbist` and `mbist_faults` runs on the top's netlist with the lanes as RTL, and they passed.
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

`build/` holds every result and is never committed. Short excerpts of sign-off reports, layout
pictures and the run records are in [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst). Open items stand in `signoff/pending`.
