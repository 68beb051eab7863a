# Floorplan and scan targets on a placed database. The last line says pass or fail.

if {[info exists ::env(TARGETS_ODB)]} {
    read_db $::env(TARGETS_ODB)
} else {
    read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set die [$block getDieArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc um2 {area} {
    return [format %.1f [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]]
}

proc overlap_area {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    return [expr {double($dx) * $dy}]
}

proc covers {outer inner} {
    return [expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
                  [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}]
}

proc standard_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

# Pins of the signal ports that match a pattern, as {name box} pairs
proc pin_boxes {block pattern} {
    set pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND} || ![string match $pattern [$port getName]]} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend pins [list [$port getName] $box]
            }
        }
    }
    return $pins
}

proc x_span {pins} {
    set west {}
    set east {}
    foreach pin $pins {
        set box [lindex $pin 1]
        lappend west [$box xMin]
        lappend east [$box xMax]
    }
    return [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
}

# Pin and routing layers: M5 in the partition, M7 at the top as its flow sets
set top_level [[$tech findLayer M5] getRoutingLevel]
if {$design eq "link_slice"} {
    set top_level [[$tech findLayer M7] getRoutingLevel]
}
set flow_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$flow_level > $top_level || [$block getMaxRoutingLayer] > $top_level} {
    fail "routing reaches above level $top_level: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), database level [$block getMaxRoutingLayer]"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$port getName] on [$layer getName]"
            }
        }
    }
}

if {$design eq "link_port"} {
    # Notch: the south-east quarter of the bounding box
    set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set notch [odb::Rect]
    $notch init $notch_x [$die yMin] [$die xMax] $notch_y

    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox] $notch]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "no hard placement blockage covers the notch"
    }
    foreach layer_name {M1 M2 M3 M4 M5} {
        set obstructed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $notch]} {
                set obstructed 1
            }
        }
        if {!$obstructed} {
            fail "no $layer_name obstruction covers the notch"
        }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[overlap_area [$inst getBBox] $notch] > 0} {
            incr inside
            if {$inside <= 5} {
                fail "instance [$inst getName] lies in the notch"
            }
        }
    }
    if {$inside > 5} {
        fail "[expr {$inside - 5}] more instances lie in the notch"
    }

    # Utilization of the L. Global placement resizes and buffers for timing,
    # so we allow two points over the 58% planned for the cells as synthesized.
    set core [$block getCoreArea]
    set l_area [expr {double([$core dx]) * [$core dy] - [overlap_area $core $notch]}]
    if {$l_area <= 0} {
        error "check targets: no core area in the L"
    }
    set cell_area [standard_cell_area $block]
    set utilization [expr {100.0 * $cell_area / $l_area}]
    puts [format "check targets: utilization %.1f%% (%s of %s um2)" $utilization [um2 $cell_area] [um2 $l_area]]
    if {$utilization > 58.0 + 2.0} {
        fail [format "utilization of the L is %.1f%%, above 60.0%%" $utilization]
    }

    # PHY pins on the south edge, lane by lane from west to east
    set lanes {}
    foreach pin [pin_boxes $block phy_*] {
        lassign $pin name box
        if {[$box yMin] != [$die yMin]} {
            fail "PHY pin $name is not on the south edge"
        }
        if {![regexp {^phy_[a-z_]+_([0-7])(\[\d+\])?$} $name -> lane]} {
            fail "PHY pin $name belongs to no lane"
            continue
        }
        dict lappend lanes $lane $pin
    }
    foreach lane {0 1 2 3 4 5 6} {
        set next [expr {$lane + 1}]
        if {![dict exists $lanes $lane] || ![dict exists $lanes $next]} {
            fail "no PHY pin of lane $lane or $next"
            continue
        }
        set east [lindex [x_span [dict get $lanes $lane]] 1]
        set west [lindex [x_span [dict get $lanes $next]] 0]
        if {$east >= $west} {
            fail "lane $lane reaches [um $east] um, east of lane $next at [um $west] um"
        }
    }

    # Every other signal pin on the north edge, receive words west of send words
    foreach pin [pin_boxes $block *] {
        if {![string match phy_* [lindex $pin 0]] && [[lindex $pin 1] yMax] != [$die yMax]} {
            fail "pin [lindex $pin 0] is not on the north edge"
        }
    }
    puts "check targets: [llength [pin_boxes $block phy_*]] PHY pins in [dict size $lanes] lanes, [llength [pin_boxes $block *]] signal pins in all"
    set receive [x_span [pin_boxes $block recv_*]]
    set send [x_span [pin_boxes $block send_*]]
    if {[lindex $receive 1] >= [lindex $send 0]} {
        fail "receive pins reach [um [lindex $receive 1]] um, east of the send pins at [um [lindex $send 0]] um"
    }
}

if {$design eq "link_slice"} {
    # Partitions unturned, so their lane order and edges hold at the top, and
    # SRAMs at most mirrored
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![$inst isPlaced]} {
            fail "macro [$inst getName] is not placed"
        } elseif {$master eq "link_port" && [$inst getOrient] ne "R0"} {
            fail "partition [$inst getName] is [$inst getOrient], not R0"
        } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
            fail "macro [$inst getName] is turned ([$inst getOrient])"
        }
    }

    # Channels between partitions side by side blocked to placement
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "link_port"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
        set channel [odb::Rect]
        $channel init [[$west getBBox] xMax] [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}] \
            [[$east getBBox] xMin] [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        if {[$channel dx] <= 0 || [$channel dy] <= 0} {
            continue
        }
        set blocked 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [covers [$blockage getBBox] $channel]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            fail "channel between [$west getName] and [$east getName] is open to placement"
        }
    }

    # Utilization of the strip outside the macros and blocked channels, against the planned 52%
    set core [$block getCoreArea]
    set free_area [expr {double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set free_area [expr {$free_area - [overlap_area [$inst getBBox] $core]}]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set free_area [expr {$free_area - [overlap_area [$blockage getBBox] $core]}]
        }
    }
    if {$free_area <= 0} {
        error "check targets: no core area outside the macros"
    }
    set utilization [expr {100.0 * [standard_cell_area $block] / $free_area}]
    puts [format "check targets: utilization %.1f%% outside the macros and channels" $utilization]
    if {$utilization > 52.0 + 2.0} {
        fail [format "utilization outside the macros and channels is %.1f%%, above 54.0%%" $utilization]
    }
}

# Scan chains, from the stitching's list and the netlist
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return [[lindex $ports 0] getName]
            }
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# Net behind the buffers and inverters that placement may have put on a scan path
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set chain_target [expr {$design eq "link_port" ? 16 : 8}]
set chains {}
set chain -1
if {![info exists ::env(SCAN_CHAIN_LIST)] || ![file readable $::env(SCAN_CHAIN_LIST)]} {
    fail "no chain list (SCAN_CHAIN_LIST)"
    set ::env(SCAN_CHAIN_LIST) /dev/null
}
if {![info exists ::env(SCAN_CHAINS)]} {
    set ::env(SCAN_CHAINS) 0
}
set list_file [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain scan_in scan_out length latches]} {
        dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length latches $latches cells {}]
    } elseif {[regexp {^  (\S+) (flop|sync|lockup) (\S+)$} $line -> name kind root] && $chain >= 0} {
        dict with chains $chain {
            lappend cells [list $name $kind $root]
        }
    } elseif {$line ne "" && ![string match #* $line]} {
        fail "chain list: unreadable line '$line'"
    }
}
close $list_file
if {$::env(SCAN_CHAINS) != $chain_target || [dict size $chains] != $chain_target} {
    fail "[dict size $chains] chains in the list, SCAN_CHAINS $::env(SCAN_CHAINS), target $chain_target"
}

set seen {}
set chain_number 0
dict for {chain fields} $chains {
    dict with fields {}
    if {$chain != $chain_number} {
        fail "chain $chain out of order"
    }
    incr chain_number
    set flops 0
    set lockups 0
    set roots {}
    set previous_kind ""
    set previous_name ""
    set port [$block findBTerm $scan_in]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    foreach cell $cells {
        lassign $cell name kind root
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $chain: no instance $name"
            set net "NULL"
            continue
        }
        if {$kind eq "lockup"} {
            incr lockups
            set input D
            set output Q
        } else {
            incr flops
            dict incr seen $name
            set input SI
            set output QN
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                fail "chain $chain: $name is not a scan flop"
            }
            if {$root ne [clock_root [[$inst findITerm CLK] getNet]]} {
                fail "chain $chain: $name is clocked from [clock_root [[$inst findITerm CLK] getNet]], not $root"
            }
            if {[lindex $roots end] ne $root} {
                if {[llength $roots] && $previous_kind ne "lockup"} {
                    fail "chain $chain: clock changes from [lindex $roots end] to $root at $name without a lockup latch"
                }
                lappend roots $root
            }
        }
        if {$net eq "NULL" || [scan_source [[$inst findITerm $input] getNet]] ne $net} {
            fail "chain $chain: $name/$input is not driven by the cell before it"
        }
        set net [[$inst findITerm $output] getNet]
        set previous_kind $kind
        set previous_name $name
    }
    set port [$block findBTerm $scan_out]
    if {$port eq "NULL" || $net eq "NULL" || [scan_source [$port getNet]] ne $net} {
        fail "chain $chain: $scan_out is not driven by the last cell"
    }
    if {[string match *u_first $previous_name]} {
        fail "chain $chain ends on the first stage of a synchronizer"
    }
    if {$flops != $length || $lockups != $latches} {
        fail "chain $chain: header says $length flops and $latches lockups, list has $flops and $lockups"
    }
    if {$flops > 600} {
        fail "chain $chain has $flops flops, above 600"
    }
    puts "check targets: chain $chain $flops flops on [join $roots {, }]"
}

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        incr unchained
        if {$unchained <= 5} {
            fail "scan flop [$inst getName] is in no chain"
        }
    }
}
if {$unchained > 5} {
    fail "[expr {$unchained - 5}] more scan flops are in no chain"
}
dict for {name count} $seen {
    if {$count > 1} {
        fail "scan flop $name is in $count chains"
    }
}

foreach failure $failures {
    puts "check targets: FAIL $failure"
}
if {[llength $failures]} {
    puts "check targets: fail, [llength $failures] problems"
    exit 1
}
puts "check targets: pass"
