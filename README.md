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

![Routed lane partition](runs/vagu_lane.png)

STATUS_PLACEHOLDER

## Targets and results

TABLE_PLACEHOLDER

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
