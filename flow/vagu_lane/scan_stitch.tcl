source flow/common/stage.tcl
source flow/vagu_lane/settings.tcl
open_stage place

set block [ord::get_db_block]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
    fail "only $count scan flops for $scan_chains chains"
}

# CHAINS
# Chain k takes the k-th strip of the lane from the west, equal in flop count. Its scan ports sit on the spine
# edge, so it runs north up the west half of its strip and back south down the east half.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]

    # A chain that ended on a synchronizer's first stage would shift into a flop that may go metastable in
    # function, so such a flop trades places with the one before it.
    set end [lindex $order end]
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$end getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
    }
    lappend chains $order
}

# STITCHING
# Flop to flop from QN to SI. The chain head comes from scan_in and the tail drives scan_out in place of the
# constant that synthesis tied there.
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}

# TIE CELLS
# The constants that held scan_out low drive nothing now.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(TIE|BUF|INV)} [$master getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    odb::dbNet_destroy [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# CHECKS
check_constrained
check_macros
check_supplies unplaced

save_stage scan_stitch
write_verilog build/$design/scan_stitch/scan_stitch.v

# EQUIVALENCE COPY
# The equivalence check holds scan_en low, where scan_out carries nothing of the function, so its copy of the
# netlist has no scan outputs.
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog build/$design/scan_stitch/scan_stitch_equiv.v
