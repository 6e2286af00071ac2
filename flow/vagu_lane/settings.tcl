set design vagu_lane

# FLOORPLAN
# Cells and macros of the synthesized netlist fill this share of the core.
set utilization 0.54
set utilization_band 0.03
set aspect 1.25

# The core was sized at the utilization above when the RTL was frozen, and the top's floorplan is built
# around that outline. A later netlist keeps it while its own utilization stays inside the band.
set frozen_core {80.622 72.630}
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# PINS
# Edges are named as the lane stands in the north row, with the spine edge south and the outer edge north.
# Each group gets a stretch of its edge, as shares of the die width from the west.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_groups {
    seq    bottom 0.02 0.34 {seq_valid seq_data* seq_credit lane_id* rst_n}
    test   bottom 0.34 0.48 {bist_own bist_start bist_done* bist_fail* bist_diag* scan_in* scan_out* scan_en test_mode}
    clock  bottom 0.49 0.51 {clk}
    tlb    bottom 0.52 0.64 {tlb_* cfg_* stat_*}
    req    bottom 0.64 0.76 {req_valid req_data* req_credit}
    xbar   bottom 0.76 0.88 {xbar_valid xbar_data* xbar_credit}
    vrf    top    0.12 0.45 {vrf_valid vrf_data* vrf_credit}
    bank   top    0.55 0.88 {bank_valid bank_data* bank_credit}
}

# ROUTING
set routing_layers M2-M6

# PLACEMENT
set placement_density 0.62

# Repair takes no cell that synthesis may not take, such as the weakest drives and the flops without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# SCAN
set scan_chains 8
set scan_balance 0.05
set scan_exclude {*reset_sync*}
set sync_first_stages {*sync*stage1*}

# SPARE CELLS
# At least this share of the synthesized cells as spares, in clusters chosen so that no point of a row
# that holds logic lies further than the distance from one (um). Sites are chosen for the smaller target,
# as legalization still moves the cells, from tiles of about the given side.
set spare_share 0.01
set spare_distance 25.0
set spare_target 20.0
set spare_tile 28.0

# SETUP MARGINS
# Setup repair at the clock tree stage and on the global routes works on every path under these slacks (ps).
set setup_margin_cts 120
set setup_margin_route 110
