# A function flop whose clock pin is moved onto a spare tie-low net, as a spare flop's is. The check of
# timing setup lets spare flops' clock pins go unclocked, and must refuse this one.
source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage spares
set block [ord::get_db_block]
set flop [$block findInst {u_queue.pending[6]$_DFF_P_}]
set tie [$block findNet spare_c00_lo]
if {$flop eq "NULL" || $tie eq "NULL"} {
    puts "CASE BROKEN: flop or tie net not found"
    exit 2
}
$tie setDoNotTouch 0
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $tie
check_constrained
puts "CASE NOT REFUSED"
