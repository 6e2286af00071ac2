source flow/common/stage.tcl
source flow/vagu/settings.tcl

# Each call writes one view of the final database: the abstract, or the timing model of one corner. A
# session holds one corner alone, since with several loaded the fast model would take the slow corner's
# clock to output.
set view $::env(VIEW)
set views build/$design/views
file mkdir $views

# ABSTRACT
if {$view eq "abstract"} {
    read_db build/$design/final/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING MODEL
# The lanes are cells of their own timing view of the same corner.
if {![file exists $lane_views/vagu_lane_$view.lib]} {
    fail "no lane timing view for the $view corner in $lane_views"
}
read_libraries [list $view]
read_lane_timing [list $view]
read_db build/$design/final/final.odb

# The core drives the inputs with its own cells and times them itself, so the model is written with the
# driving cells of the constraints left out. They would count into every input arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_timing func
read_spef build/$design/final/final.spef

write_sdc $views/${design}_$view.sdc
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
report_corners $views/${design}_$view.txt
