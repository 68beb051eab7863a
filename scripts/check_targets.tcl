# Floorplan and scan targets of link_port or link_slice on a database of any
# stage from placement on. The last line says pass or fail.

if {[info exists ::env(TARGETS_ODB)]} {
    read_db $::env(TARGETS_ODB)
} else {
    read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
if {$design ni {link_port link_slice}} {
    error "check targets: unknown design $design"
}

proc fail {message} {
    lappend ::failures $message
}

# The first five failures of a kind, then their number
set repeats {}
proc fail_repeated {kind message} {
    dict incr ::repeats $kind
    if {[dict get $::repeats $kind] <= 5} {
        fail $message
    }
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

proc rect {x_min y_min x_max y_max} {
    set box [odb::Rect]
    $box init $x_min $y_min $x_max $y_max
    return $box
}

# Fill and decap cells are CORE SPACER in the kit's LEF, taps CORE WELLTAP
proc cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    switch [$master getType] {
        CORE_SPACER {
            return fill
        }
        CORE_WELLTAP {
            return tap
        }
    }
    return logic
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
    if {![llength $west]} {
        return {0 0}
    }
    return [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
}

# Groups of pins in a row from west to east, as {label pins} pairs
proc check_order {groups} {
    foreach west [lrange $groups 0 end-1] east [lrange $groups 1 end] {
        lassign $west west_label west_pins
        lassign $east east_label east_pins
        if {![llength $west_pins] || ![llength $east_pins]} {
            fail "no pins of $west_label or $east_label"
            continue
        }
        set reach [lindex [x_span $west_pins] 1]
        set start [lindex [x_span $east_pins] 0]
        if {$reach >= $start} {
            fail "the east end of $west_label at [um $reach] um lies past the west end of $east_label at [um $start] um"
        }
    }
}

# PHY pins of one port by lane, in a dict, from pins named PREFIXphy_*_LANE
proc phy_lanes {block prefix} {
    set lanes {}
    foreach pin [pin_boxes $block ${prefix}phy_*] {
        set name [lindex $pin 0]
        if {![regexp "^${prefix}phy_\[a-z_\]+_(\[0-7\])(\\\[\\d+\\\])?\$" $name -> lane]} {
            fail "PHY pin $name belongs to no lane"
            continue
        }
        dict lappend lanes $lane $pin
    }
    return $lanes
}

# Cells by kind
set counts [dict create logic 0 tap 0 fill 0 macro 0]
set slvt [dict create logic 0 tap 0 fill 0]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    if {$kind ne "macro" && [string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr slvt $kind
    }
    if {$kind in {logic tap}} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts "check targets: $design, [dict get $counts logic] logic cells, [dict get $counts tap] taps, [dict get $counts fill] fill and decap cells, [dict get $counts macro] macros"

# SLVT share of the logic cells. Fill and taps serve no path and would only
# dilute the share, so they are counted apart.
set logic_count [dict get $counts logic]
if {!$logic_count} {
    error "check targets: no logic cells"
}
set slvt_share [expr {100.0 * [dict get $slvt logic] / $logic_count}]
set all_count [expr {$logic_count + [dict get $counts tap] + [dict get $counts fill]}]
set all_share [expr {100.0 * ([dict get $slvt logic] + [dict get $slvt tap] + [dict get $slvt fill]) / $all_count}]
puts [format "check targets: SLVT %.1f%% of the logic cells (%d), %.1f%% with taps and fill" $slvt_share [dict get $slvt logic] $all_share]
if {$slvt_share > 32.0} {
    fail [format "SLVT cells are %.1f%% of the logic cells, above 32%%" $slvt_share]
}

# Routing layers: M5 in the partition, M7 at the top
set top_name [expr {$design eq "link_port" ? "M5" : "M7"}]
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set flow_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$flow_level > $top_level || [$block getMaxRoutingLayer] > $top_level} {
    fail "routing reaches above $top_name: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), database level [$block getMaxRoutingLayer]"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail_repeated "pins above $top_name" "pin [$port getName] on [$layer getName]"
            }
        }
    }
}

# Wires of a routed database, signal and supply
proc layer_level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

set decoder [odb::dbWireDecoder]
set routed 0
set high_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set highest 0
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set level [layer_level [[$decoder getTechVia] getTopLayer]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set level [layer_level [[$decoder getVia] getTopLayer]]
        } else {
            set level [layer_level [$decoder getLayer]]
        }
        set highest [expr {max($highest, $level)}]
    }
    if {$highest > $top_level} {
        incr high_nets
        fail_repeated "nets routed above $top_name" "net [$net getName] is routed above $top_name"
    }
}
set supply_level 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [layer_level [$via getTopLayer]]
            } else {
                set level [layer_level [$box getTechLayer]]
            }
            if {$level > $top_level} {
                fail "supply net [$net getName] has a shape on level $level, above $top_name"
                break
            }
            set supply_level [expr {max($supply_level, $level)}]
        }
    }
}
puts "check targets: $routed routed nets, $high_nets of them above $top_name, supply up to level $supply_level"

if {$design eq "link_port"} {
    # Notch: the south-east quarter of the bounding box
    set notch [rect [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin] [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]]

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
    foreach inst [$block getInsts] {
        if {[overlap_area [$inst getBBox] $notch] > 0} {
            fail_repeated "instances in the notch" "instance [$inst getName] lies in the notch"
        }
    }

    # Utilization of the L: logic and taps over the core outside the notch
    set l_area [expr {double([$core dx]) * [$core dy] - [overlap_area $core $notch]}]
    if {$l_area <= 0} {
        error "check targets: no core area in the L"
    }
    set utilization [expr {100.0 * $placed_area / $l_area}]
    puts [format "check targets: utilization %.1f%% of the L (%s of %s um2)" $utilization [um2 $placed_area] [um2 $l_area]]
    if {$utilization > 58.0} {
        fail [format "utilization of the L is %.1f%%, above 58%%" $utilization]
    }

    # PHY pins on the south edge, lane by lane from west to east
    foreach pin [pin_boxes $block phy_*] {
        if {[[lindex $pin 1] yMin] != [$die yMin]} {
            fail_repeated "PHY pins off the south edge" "PHY pin [lindex $pin 0] is not on the south edge"
        }
    }
    set lanes [phy_lanes $block ""]
    set groups {}
    foreach lane {0 1 2 3 4 5 6 7} {
        lappend groups [list "lane $lane" [expr {[dict exists $lanes $lane] ? [dict get $lanes $lane] : {}}]]
    }
    check_order $groups

    # Every other signal pin on the north edge: receive words west, then
    # clock, reset and test, then send words east
    foreach pin [pin_boxes $block *] {
        if {![string match phy_* [lindex $pin 0]] && [[lindex $pin 1] yMax] != [$die yMax]} {
            fail_repeated "pins off the north edge" "pin [lindex $pin 0] is not on the north edge"
        }
    }
    set control {}
    foreach pattern {lclk rst_n link_up scan_clk scan_enable test_mode scan_in* scan_out*} {
        lappend control {*}[pin_boxes $block $pattern]
    }
    check_order [list [list "receive pins" [pin_boxes $block recv_*]] [list "control pins" $control] [list "send pins" [pin_boxes $block send_*]]]
    puts "check targets: [llength [pin_boxes $block phy_*]] PHY pins in [dict size $lanes] lanes, [llength [pin_boxes $block *]] signal pins in all"
}

if {$design eq "link_slice"} {
    # Partitions unturned, so their lane order and edges hold at the top, and
    # SRAMs at most mirrored
    set partitions {}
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
        if {$master eq "link_port"} {
            if {![regexp {^u_port([0-3])$} [$inst getName] -> port]} {
                fail "partition [$inst getName] has no port number"
                continue
            }
            dict set partitions $port $inst
        }
    }
    if {[dict size $partitions] != 4} {
        error "check targets: [dict size $partitions] partitions, not 4"
    }

    # Partitions in port order on the core's south edge, at most 12 um apart
    dict for {port inst} $partitions {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            fail "partition [$inst getName] is not on the south edge of the core"
        }
    }
    set channels {}
    foreach port {0 1 2} {
        set west [[dict get $partitions $port] getBBox]
        set east [[dict get $partitions [expr {$port + 1}]] getBBox]
        set width [expr {[$east xMin] - [$west xMax]}]
        if {$width < 0 || $width > 12 * [$block getDbUnitsPerMicron]} {
            fail "channel east of u_port$port is [um $width] um, not 0 to 12 um"
        }
        lappend channels [rect [$west xMax] [$core yMin] [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
    }
    puts "check targets: channels [join [lmap channel $channels {um [$channel dx]}] {, }] um"

    # Channels fenced: an exclusive region over each, and no cell inside but
    # its members and taps
    foreach channel $channels {
        set fence "NULL"
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[$region getRegionType] eq "EXCLUSIVE" && [covers $box $channel]} {
                    set fence $region
                }
            }
        }
        if {$fence eq "NULL"} {
            fail "no exclusive region covers the channel at [um [$channel xMin]] um"
            continue
        }
        set members {}
        foreach group [$fence getGroups] {
            foreach inst [$group getInsts] {
                dict set members [$inst getName] 1
            }
        }
        set strangers 0
        foreach inst [$block getInsts] {
            if {[cell_kind [$inst getMaster]] ne "logic" || [dict exists $members [$inst getName]]} {
                continue
            }
            if {[overlap_area [$inst getBBox] $channel] > 0} {
                incr strangers
                fail_repeated "cells in [$fence getName]" "[$inst getName] lies in the channel of [$fence getName] and is no member"
            }
        }
        puts "check targets: [$fence getName] fences [dict size $members] cells, $strangers others inside"
    }

    # Macro keep-outs: no cell within the rows' halo of a macro
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [$inst getName] [rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
        }
    }
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] eq "macro"} {
            continue
        }
        foreach keep_out $keep_outs {
            if {[overlap_area [$inst getBBox] [lindex $keep_out 1]] > 0} {
                fail_repeated "cells in macro keep-outs" "[$inst getName] lies within the keep-out of [lindex $keep_out 0]"
                break
            }
        }
    }

    # Own logic and taps over the strip north of the partitions, less its SRAMs
    set strip_bottom [tcl::mathfunc::max {*}[lmap port {0 1 2 3} {[[dict get $partitions $port] getBBox] yMax}]]
    set strip [rect [$core xMin] $strip_bottom [$core xMax] [$core yMax]]
    set free_area [expr {double([$strip dx]) * [$strip dy]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set free_area [expr {$free_area - [overlap_area [$inst getBBox] $strip]}]
        }
    }
    if {$free_area <= 0} {
        error "check targets: no free area in the strip"
    }
    set utilization [expr {100.0 * $placed_area / $free_area}]
    puts [format "check targets: own utilization %.1f%% of the strip (%s of %s um2)" $utilization [um2 $placed_area] [um2 $free_area]]
    if {$utilization > 52.0} {
        fail [format "own utilization of the strip is %.1f%%, above 52%%" $utilization]
    }

    # PHY pins on the south edge, each under its partition pin, in port and lane order
    set groups {}
    dict for {port inst} $partitions {
        set prefix port${port}_
        foreach pin [pin_boxes $block ${prefix}phy_*] {
            lassign $pin name box
            if {[$box yMin] != [$die yMin]} {
                fail_repeated "PHY pins off the south edge" "PHY pin $name is not on the south edge"
            }
            set iterm [$inst findITerm [string range $name [string length $prefix] end]]
            if {$iterm eq "NULL"} {
                fail "PHY pin $name has no partition pin"
                continue
            }
            set partition_box [$iterm getBBox]
            if {[$box xMax] <= [$partition_box xMin] || [$box xMin] >= [$partition_box xMax]} {
                fail_repeated "PHY pins not under their partition pins" "PHY pin $name at [um [$box xMin]] um is not under its partition pin at [um [$partition_box xMin]] um"
            }
        }
        set lanes [phy_lanes $block $prefix]
        foreach lane {0 1 2 3 4 5 6 7} {
            lappend groups [list "port $port lane $lane" [expr {[dict exists $lanes $lane] ? [dict get $lanes $lane] : {}}]]
        }
    }
    check_order $groups

    # Link clocks on the south edge, every other pin on the north edge
    foreach pin [pin_boxes $block *] {
        lassign $pin name box
        if {[regexp {^port[0-3]_(phy_|lclk)} $name]} {
            if {[$box yMin] != [$die yMin]} {
                fail_repeated "pins off the south edge" "pin $name is not on the south edge"
            }
        } elseif {[$box yMax] != [$die yMax]} {
            fail_repeated "pins off the north edge" "pin $name is not on the north edge"
        }
    }
    puts "check targets: [llength [pin_boxes $block port*_phy_*]] PHY pins under the partitions, [llength [pin_boxes $block host_*]] host pins, [llength [pin_boxes $block *]] signal pins in all"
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

# Net behind the buffers and inverters that repair may have put on a scan path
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

# The specification's chain counts: 16 in the partition, 12 of the top's own
set chain_target [expr {$design eq "link_port" ? 16 : 12}]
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

dict for {kind count} $repeats {
    if {$count > 5} {
        fail "[expr {$count - 5}] more $kind"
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
