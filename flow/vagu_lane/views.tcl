source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl

# Each call writes views of the final database: the abstract, netlist and parasitics, or the timing model
# of one corner. A session holds one corner alone, since with several loaded the fast model would take the
# slow corner's clock to output.
set view $::env(VIEW)
set views build/$design/views
file mkdir $views

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "abstract"} {
    read_db build/$design/final/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    extract_wires $views/$design.spef
    exit
}

# TIMING MODEL
read_libraries $view
read_db build/$design/final/final.odb
read_spef $views/$design.spef

# The top drives the lane's inputs with its own cells and times them itself, so the model is written with
# the driving cells of the constraints left out. They would count twice at the top.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_timing layout
write_sdc $views/${design}_$view.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
report_corners $views/${design}_$view.txt
