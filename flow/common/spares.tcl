# SPARE CELLS
# Clusters of unused gates and flops, ready for a later change of function in metal only. Each cluster has
# its own tie-high and tie-low cell, which hold every input of the cluster, so that metal alone can free an
# input; outputs are left open and the flops' clocks are held low. Every spare is named
# spare_<cluster>_<kind>_<n>, its tie nets spare_<cluster>_hi and spare_<cluster>_lo.
#
# The recipe gives each kind: its cell without the threshold suffix, how many a cluster holds, and which
# inputs its tie-high cell holds (the others go to the tie-low cell: 13 and 21 loads, under the fanout limit
# of 32). The kit has no two-input mux cell: AO22 with the select on one AND input and its complement from
# one of the cluster's inverters on the other makes one.
set spare_recipe {
    inv   INVx2   2 {}
    buf   BUFx2   2 {}
    nand2 NAND2x2 2 {A B}
    nor2  NOR2x2  2 {}
    aoi21 AOI21x1 1 {}
    oai21 OAI21x1 1 {A1 A2 B}
    xor2  XOR2x1  1 {A B}
    xnor2 XNOR2x1 1 {}
    mux2  AO22x2  1 {A1 A2 B1 B2}
    flop  SDFHx2  2 {}
}

# Spare cells of one cluster that a change can use: every kind of the recipe, ties aside.
proc spare_cells_per_cluster {} {
    set count 0
    foreach {kind cell number high} $::spare_recipe {
        incr count $number
    }
    return $count
}

proc spare_is_function_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return 1
}

# Centres of the level's function cells, in um: {x y} pairs.
proc spare_function_points {} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        if {![spare_is_function_cell $inst]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    }
    return $points
}

# Rows that hold logic: each row segment on which the centre of a function cell stands, or with all set,
# every row segment, since later repairs may put cells on any. Gives {x0 x1 y} in um, y at the row's middle.
proc spare_logic_rows {cells {all 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set segments [dict create]
    set base 1e30
    foreach row [$block getRows] {
        set base [expr {min($base, [[$row getBBox] yMin] / double($dbu))}]
        set height [expr {[[$row getBBox] dy] / double($dbu)}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set key [expr {int(round(($y0 - $base) / $height))}]
        dict lappend segments $key [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set held [dict create]
    if {$all} {
        foreach segment [concat {*}[dict values $segments]] {
            dict set held $segment 1
        }
        return [dict keys $held]
    }
    foreach point $cells {
        lassign $point x y
        set key [expr {int(floor(($y - $base) / $height))}]
        if {![dict exists $segments $key]} continue
        foreach segment [dict get $segments $key] {
            lassign $segment x0 x1
            if {$x >= $x0 && $x <= $x1} {
                dict set held $segment 1
            }
        }
    }
    return [dict keys $held]
}

# Points along the rows that hold logic, every step um, every stride-th row.
proc spare_row_points {rows step stride} {
    set points {}
    set index 0
    foreach row [lsort -real -index 2 $rows] {
        incr index
        if {$index % $stride} continue
        lassign $row x0 x1 y
        for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
            lappend points [list $x $y]
        }
        lappend points [list $x1 $y]
    }
    return $points
}

proc spare_nearest {points x y} {
    set best {}
    set distance 1e30
    foreach point $points {
        lassign $point px py
        set d [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $point
        }
    }
    return $best
}

# Largest distance from a row point to its nearest site, with the point where it falls.
proc spare_worst {points sites} {
    set worst -1
    set where {}
    foreach point $points {
        lassign $point x y
        set least 1e30
        foreach site $sites {
            lassign $site sx sy
            set d [expr {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y)}]
            if {$d < $least} { set least $d }
        }
        if {$least > $worst} {
            set worst $least
            set where $point
        }
    }
    return [list [expr {sqrt($worst)}] $where]
}

# Whether a cluster may stand at a point (um). A level may narrow it in its stage script.
proc spare_allowed {x y} {
    return 1
}

# Cluster sites from the data flow: the core is cut into tiles, and each tile that holds a fair share of
# the logic gets a cluster at the function cell nearest the centre of its cells. While a row point is still
# further than the target from every site, a cluster goes to the function cell, within the target of the
# worst point, that brings the most such points within the target. Sites stand only where spare_allowed
# lets them. Tiles shrink until there are enough clusters for the count.
proc spare_sites {cells points tile target least_clusters} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]
    set allowed {}
    foreach cell $cells {
        if {[spare_allowed {*}$cell]} {
            lappend allowed $cell
        }
    }
    set reach [expr {$target * $target}]
    while 1 {
        set columns [expr {max(1, int(round(($x1 - $x0) / $tile)))}]
        set rows [expr {max(1, int(round(($y1 - $y0) / $tile)))}]
        set width [expr {($x1 - $x0) / $columns}]
        set height [expr {($y1 - $y0) / $rows}]
        set tiles [dict create]
        foreach cell $allowed {
            lassign $cell x y
            set key [list [expr {min($columns - 1, int(($x - $x0) / $width))}] [expr {min($rows - 1, int(($y - $y0) / $height))}]]
            dict lappend tiles $key $cell
        }
        set most 0
        dict for {key members} $tiles {
            set most [expr {max($most, [llength $members])}]
        }
        set sites {}
        foreach key [lsort [dict keys $tiles]] {
            set members [dict get $tiles $key]
            if {[llength $members] < 0.2 * $most} continue
            set sx 0.0
            set sy 0.0
            foreach member $members {
                lassign $member x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lappend sites [spare_nearest $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
        while 1 {
            lassign [spare_worst $points $sites] distance where
            if {$distance <= $target} break
            set uncovered [spare_uncovered $points $sites $reach]
            lassign $where wx wy
            set candidates {}
            foreach cell $allowed {
                lassign $cell x y
                if {($x - $wx) * ($x - $wx) + ($y - $wy) * ($y - $wy) <= $reach} {
                    lappend candidates $cell
                }
            }
            if {![llength $candidates]} {
                lappend sites [spare_nearest $allowed $wx $wy]
                continue
            }
            set stride [expr {max(1, [llength $candidates] / 300)}]
            set best {}
            set best_count -1
            for {set i 0} {$i < [llength $candidates]} {incr i $stride} {
                lassign [lindex $candidates $i] cx cy
                set count 0
                foreach point $uncovered {
                    lassign $point px py
                    if {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy) <= $reach} {
                        incr count
                    }
                }
                if {$count > $best_count} {
                    set best_count $count
                    set best [list $cx $cy]
                }
            }
            lappend sites $best
        }
        if {[llength $sites] >= $least_clusters} {
            return $sites
        }
        set tile [expr {$tile * 0.9}]
    }
}

# Row points further than the reach (squared um) from every site.
proc spare_uncovered {points sites reach} {
    set found {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend found $point
        }
    }
    return $found
}

# Cells of a cluster stand in three rows around its site, as the legalizer will then move them least.
proc spare_cluster {index site vt} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set name [format "c%02d" $index]
    set high [odb::dbNet_create $block spare_${name}_hi]
    set low [odb::dbNet_create $block spare_${name}_lo]
    set placed {}
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_$vt] spare_${name}_tiehi_0]
    [$tie_high findITerm H] connect $high
    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] spare_${name}_tielo_0]
    [$tie_low findITerm L] connect $low
    lappend placed $tie_high $tie_low
    foreach {kind cell number held_high} $::spare_recipe {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            fail "no spare cell ${cell}_ASAP7_75t_$vt"
        }
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] in $held_high} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            lappend placed $inst
        }
    }
    # three rows, each about a third of the cluster's width, centred on the site
    lassign $site cx cy
    set total 0
    foreach inst $placed {
        incr total [[$inst getMaster] getWidth]
    }
    set row_width [expr {$total / 3 + [[$db findMaster SDFHx2_ASAP7_75t_$vt] getWidth]}]
    set row_height [[[lindex $placed 0] getMaster] getHeight]
    set left [expr {round($cx * $dbu - $row_width / 2)}]
    set x $left
    set y [expr {round($cy * $dbu - 1.5 * $row_height)}]
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + $row_width} {
            set x $left
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    return $placed
}

# The threshold flavour that most of the level's function cells have.
proc spare_flavour {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_function_cell $inst]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set best R
    dict for {vt count} $counts {
        if {$count > [dict get $counts $best]} { set best $vt }
    }
    return $best
}

# The synthesized cells of the level, from synthesis's threshold report.
proc spare_synthesized_cells {} {
    global design
    set path build/$design/synth/vt_share.txt
    if {![file exists $path]} {
        fail "no $path to size the spare cells by"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^all\s+(\d+)} $text -> count]} {
        fail "$path has no 'all' line"
    }
    return $count
}

# The stage: sites, clusters, their ties kept out of the repairs, and a report. share is the least count of
# spare cells as a share of the synthesized cells; limit the largest distance in um from a point of a row
# that holds logic to the nearest cluster, and target the smaller distance that the sites are chosen for,
# since legalization still moves the cells a little.
proc insert_spares {share limit target tile report_path {all_rows 0}} {
    set synthesized [spare_synthesized_cells]
    set per_cluster [spare_cells_per_cluster]
    set least_clusters [expr {int(ceil($share * $synthesized / double($per_cluster)))}]
    set vt [spare_flavour]
    set cells [spare_function_points]
    set rows [spare_logic_rows $cells $all_rows]
    set points [spare_row_points $rows 2.0 4]
    set sites [spare_sites $cells $points $tile $target $least_clusters]

    set report [open $report_path w]
    puts $report "spare clusters: [llength $sites], [expr {[llength $sites] * $per_cluster}] spare cells and [expr {2 * [llength $sites]}] tie cells, threshold $vt"
    puts $report "least: [format %.0f [expr {ceil($share * $synthesized)}]] spare cells ($share of $synthesized synthesized cells)"
    set index 0
    set kept {}
    set flops {}
    foreach site $sites {
        set placed [spare_cluster $index $site $vt]
        foreach inst $placed {
            if {[[$inst getMaster] isSequential]} {
                lappend flops [$inst getName]
            } else {
                lappend kept [$inst getName]
            }
        }
        puts $report [format "cluster c%02d at %.2f %.2f um" $index {*}$site]
        incr index
    }
    lassign [spare_worst $points $sites] distance where
    puts $report [format "largest distance from [expr {$all_rows ? {any row} : {a logic row}}] to a cluster site: %.2f um at %.2f %.2f (limit %.1f)" $distance {*}$where $limit]
    close $report

    # The gates and ties are kept from every later repair and resizing; the flops stay free, as the tree
    # builder stops on a flop that it may not touch.
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets spare_*]
    global_connect
    return [list [llength $sites] [llength $kept] [llength $flops]]
}

# Every placed cell is locked before the spares are legalized, and placed again after.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_placed {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
