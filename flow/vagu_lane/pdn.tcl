source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, and M5 and M6 straps carry the supply. The M6 straps are the lane's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails are thin, so a row end far from an M5 strap drops most. Straps every 2.7 um keep each rail
# within 1.35 um of one, and the offset puts a strap within 0.3 um of the end of the rows beside the
# queue halves (72.25 um), where the first layout dropped 1% at a clock buffer. Beside the index buffer the
# rows begin 2.6 um before the next strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files bring VDD and VSS as M4 bars across their width, and M5 straps over each macro pick them up.
# The grid halo stays inside the row cut, so the rails beside a macro still meet a core strap. A macro counts
# 7.5 mW at sign-off (its clock pins alone are 6 mW by Liberty), so its straps stand twice as dense as the
# core's to share that current over more cuts to M6.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
check_supplies unplaced

save_stage pdn
