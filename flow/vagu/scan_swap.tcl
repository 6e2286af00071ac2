source flow/common/stage.tcl
source flow/vagu/settings.tcl
open_top pdn

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold. Both have only QN, so the data path is unchanged,
# and the chains, which run QN to SI, invert from flop to flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} continue
    if {[excluded [$inst getName]]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        fail "no scan twin for [$inst getName] ($name)"
    }

    # The twin has two more pins, so it replaces the flop under the same name and place.
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# Every remaining flop must be on the excluded list.
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    if {![excluded [$inst getName]]} {
        fail "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    incr kept
}
puts "flops left out of scan: $kept"

global_connect
save_stage scan_swap
