# link_slice after the tree: SRAM clocks on the register tree, each port's own
# lclk registers balanced to its partition, then timing repair on the SDC
# as read with the tree built

source $::env(PROJECT_DIR)/scripts/link_slice_clocks.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc ::link_slice_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::link_slice_is_buffer {inst} {
    return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

proc ::link_slice_lclk_mux {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "g_port\\W*${port}\\W.*u_lclk_mux\\W" [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "link_slice post cts: no lclk mux for port $port"
}

# Buffers of the tree below a net: each with its input net, leaves flagged.
# The tree builder's dummy loads are buffers with nothing on their output.
proc ::link_slice_drives {inst} {
    if {![link_slice_is_buffer $inst]} {
        return NULL
    }
    return [[$inst findITerm Y] getNet]
}

proc ::link_slice_tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [link_slice_drives $inst]
            if {$output eq "NULL"} {
                continue
            }
            set leaf 1
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [link_slice_drives [$load getInst]] ne "NULL"} {
                    set leaf 0
                }
            }
            lappend found [list $inst $current $leaf]
            lappend nets $output
        }
    }
    return $found
}

# lclk repeaters: each port's lclk climbs its channel from the south pin to
# the root of its tree in the strip. The tree builder's own repair of that
# wire puts repeaters on a straight line across the partition, where no row
# is, so it is left off, and the repeaters stand in the channel and join its
# fence. Each new one drives the one placed before it.
set repeater_heights {0.9 0.45}
foreach port {0 1 2 3} {
    set pin [$block findBTerm port${port}_lclk]
    lassign [link_slice_center [$pin getBBox]] pin_x
    set mux [link_slice_lclk_mux $port]
    set group [$mux getGroup]
    set top [lindex [$mux getLocation] 1]
    foreach height $repeater_heights {
        set name lclk_repeater_${port}_[lsearch $repeater_heights $height]
        set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {int($height * $top)}]]]
        set repeater [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets [[$pin getNet] getName]] \
            -location $location -buffer_name $name -net_name ${name}_net]
        $group addInst [$block findInst [get_full_name $repeater]]
    }
}
puts "link_slice post cts: [llength $repeater_heights] lclk repeaters in each channel"

# The tree builder puts each lclk_root tree's root buffer in the middle of its
# registers, up to 60 um from the mux. An AO22x2 driving that wire took
# 136 ps at SS with a 190 ps slew, so a buffer beside the mux drives it.
foreach port {0 1 2 3} {
    set mux [link_slice_lclk_mux $port]
    lassign [link_slice_center [$mux getBBox]] x y
    set output [[$mux findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets [$output getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name lclk_root_driver_$port -net_name lclk_root_driver_${port}_net
    set driver ""
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set driver [$iterm getInst]
        }
    }
    [$mux getGroup] addInst $driver
}

# SRAM clock pins: a buffer of their own at each pin, fed from the net that
# feeds the nearest leaf buffer, so that an SRAM is clocked like the
# registers around it and no leaf takes its 25 fF pin on top of its flops.
# A BUFx4 drove that pin with a 75 ps slew at SS.
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set pin_offset [ord::microns_to_dbu 1.0]
set hooked 0
foreach entry $::link_slice_sram_clocks {
    lassign $entry inst_name pin net_name
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $pin]
    set net [$block findNet $net_name]
    lassign [link_slice_center [$iterm getBBox]] pin_x pin_y

    set feed $net
    set nearest ""
    foreach item [link_slice_tree_buffers $net] {
        lassign $item buffer input leaf
        if {!$leaf} {
            continue
        }
        lassign [link_slice_center [$buffer getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set feed $input
        }
    }

    # Just outside the pin edge, on the side the pins face
    set sram_box [$sram getBBox]
    if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {$pin_x - $pin_offset - [$sram_buffer getWidth]}]
    } else {
        set x [expr {$pin_x + $pin_offset}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$hooked]
    $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block sram_clock_net_$hooked]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    incr hooked
}
puts "link_slice post cts: $hooked SRAM clock pins on their own buffers"
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "link_slice post cts: clocks as built"
link_slice_report_clocks

# lclk: a port's own registers talk to the partition's registers near its
# north pins, so they are delayed to the partition pin's arrival plus the
# middle of the view's internal latency, at SS. The tree builder's own delay
# buffers overshot that by 80 ps or so, so they come out, and delay buffers
# go in front of the port's lclk mux instead, in its channel fence.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^delaybuf_\d+_port\d_lclk$} [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "link_slice post cts: $removed lclk delay buffers of the tree builder removed"
estimate_parasitics -placement

# Clock slew. The tree builder sizes its tree to Liberty's 320 ps and leaves
# the wires from the ports to its roots unbuffered, which at SS put scan_clk
# at 306 ps and the lclk ports at 103 ps against the flow SDC's 50 ps. Each
# round takes the clock nets over the target on placement parasitics, which
# keeps 10 ps for routing. The driver is sized up first. Past a BUFx16f, its
# loads more than 30 um away get a buffer of their own at their centre, or
# are halved across their spread where all of them are that far. A single
# heavy load (partition, SRAM, mux) gets one beside it, a buffer input or a
# wire over 60 um one halfway. A port or a mux gets a buffer beside it for
# the whole net.
proc ::link_slice_iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc ::link_slice_centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [link_slice_iterm_xy $iterm] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc ::link_slice_halves {iterms} {
    set keyed [lmap iterm $iterms {list {*}[link_slice_iterm_xy $iterm] $iterm}]
    set xs [lmap item $keyed {lindex $item 0}]
    set ys [lmap item $keyed {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc ::link_slice_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock nets from the clock sources through every cell whose output carries
# a clock, each with the worst slew of its pins
proc ::link_slice_clock_nets {} {
    sta::find_timing_cmd 1
    set queue {}
    foreach clock [all_clocks] {
        lappend queue {*}[get_property $clock sources]
    }
    set visited {}
    set nets {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set pin [lindex $queue $next]
        set name [get_full_name $pin]
        if {[dict exists $visited $name] || ![llength [get_property $pin clocks]]} {
            continue
        }
        dict set visited $name 1
        set driving [expr {[$pin is_top_level_port] || [get_property $pin direction] eq "output"}]
        if {[$pin is_top_level_port]} {
            set net [[$pin term] net]
        } else {
            set net [$pin net]
        }
        if {!$driving} {
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend queue $output
                }
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set net_name [get_full_name $net]
        if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 0]} {
            dict set nets $net_name [list $slew $net]
        }
        if {$driving} {
            set loads [$net connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_leaf] && [get_property $load direction] ne "output"} {
                    lappend queue $load
                }
            }
            $loads finish
        }
    }
    return [dict values $nets]
}

# A cell that lands in a channel joins the channel's fence
proc ::link_slice_fence {inst} {
    lassign [$inst getLocation] x y
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match channel_* [$group getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

proc ::link_slice_clock_buffer {net loads x y} {
    set block [ord::get_db_block]
    set name clock_slew_$::clock_buffers
    incr ::clock_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    link_slice_fence $buffer
}

set clock_slew_target 40
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set far_distance [ord::microns_to_dbu 30]
set long_wire [ord::microns_to_dbu 60]
set edge_distance [ord::microns_to_dbu 5]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1]
set ::clock_buffers 0
set resized 0
for {set round 1} {$round <= 12} {incr round} {
    set over {}
    foreach entry [link_slice_clock_nets] {
        lassign $entry slew net
        if {$slew > $clock_slew_target} {
            lappend over [sta::sta_to_db_net $net]
        }
    }
    set repaired 0
    set left 0
    foreach net $over {
        set loads [link_slice_loads $net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            # A PHY lane clock runs from its port straight onto the partition
            # pin at the die edge, with no row between
            set bterm [lindex [$net getBTerms] 0]
            lassign [link_slice_center [$bterm getBBox]] x y
            set at_edge 1
            foreach iterm $loads {
                lassign [link_slice_iterm_xy $iterm] load_x load_y
                if {[[[$iterm getInst] getMaster] getName] ne "link_port" || abs($load_x - $x) + abs($load_y - $y) > $edge_distance} {
                    set at_edge 0
                }
            }
            if {$at_edge} {
                incr left
                continue
            }
            set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
            set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
            link_slice_clock_buffer $net $loads $x $y
            incr repaired
            continue
        }
        set inst [$driver getInst]
        set size [lsearch $clock_sizes [[$inst getMaster] getName]]
        lassign [link_slice_iterm_xy $driver] x y
        if {$size < 0} {
            link_slice_clock_buffer $net $loads $x $y
        } elseif {$size < [llength $clock_sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $clock_sizes $size+1]]
            incr resized
        } else {
            set far {}
            foreach iterm $loads {
                lassign [link_slice_iterm_xy $iterm] load_x load_y
                if {[llength $loads] == 1 || abs($load_x - $x) + abs($load_y - $y) > $far_distance} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} {
                incr left
                continue
            }
            set groups [list $far]
            if {[llength $far] > 1 && [llength $far] == [llength $loads]} {
                set groups [link_slice_halves $far]
            }
            set added 0
            foreach group $groups {
                lassign [link_slice_centroid $group] group_x group_y
                set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
                if {[llength $group] == 1 && ($distance > $long_wire || [link_slice_is_buffer [[lindex $group 0] getInst]])} {
                    if {$distance < $edge_distance} {
                        continue
                    }
                    set group_x [expr {($x + $group_x) / 2}]
                    set group_y [expr {($y + $group_y) / 2}]
                }
                link_slice_clock_buffer $net $group $group_x $group_y
                incr added
            }
            if {!$added} {
                incr left
                continue
            }
        }
        incr repaired
    }
    puts "link_slice post cts: clock slew round $round, [llength $over] nets over $clock_slew_target ps, $repaired repaired, $left left"
    if {!$repaired} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "link_slice post cts: clock slew, $resized buffers sized up, $::clock_buffers added"

set delay_master BUFx2_ASAP7_75t_R
lassign [link_slice_view_latency slow lclk] internal_min internal_max
set internal [expr {($internal_min + $internal_max) / 2}]

proc ::link_slice_lclk_short {port internal} {
    sta::find_timing_cmd 1
    set target [expr {[link_slice_arrival [get_pins u_port$port/lclk] port${port}_lclk slow] + $internal}]
    set arrivals {}
    foreach pin [lindex [link_slice_clock_sinks port${port}_lclk] 0] {
        lappend arrivals [link_slice_arrival $pin port${port}_lclk slow]
    }
    return [expr {$target - [lindex [link_slice_spread $arrivals] 2]}]
}

foreach port {0 1 2 3} {
    set inst [link_slice_lclk_mux $port]
    set mux_input [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A1"]
    lassign [link_slice_center [$inst getBBox]] mux_x mux_y
    set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
    set group [$inst getGroup]
    set short [link_slice_lclk_short $port $internal]
    set first_short $short
    set inserted 0
    set step 15.0
    while {$short > $step / 2 && $inserted < 12} {
        set name lclk_delay_${port}_$inserted
        insert_buffer -buffer_cell $delay_master -load_pins $mux_input -buffer_name $name -net_name ${name}_net -location $location
        $group addInst [[[[$inst findITerm A1] getNet] getFirstOutput] getInst]
        estimate_parasitics -placement
        incr inserted
        set left [link_slice_lclk_short $port $internal]
        set step [expr {$short - $left}]
        set short $left
        if {$step < 1.0} {
            error "link_slice post cts: a delay buffer on port $port lclk added [format %.1f $step] ps"
        }
    }
    puts [format "link_slice post cts: port %d lclk registers %.0f ps early against the partition, %d delay buffers, %.0f ps left" $port $first_short $inserted $short]
}

# Port budgets move to the mean clock arrival with the tree built
set ::clock_tree_built 1
read_sdc $::env(LINK_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "link_slice post cts: clocks after repair"
link_slice_report_clocks

# The PHY lane clocks' port nets end on partition pins and stay out of the count
set over 0
set worst 0
foreach entry [link_slice_clock_nets] {
    lassign $entry slew net
    set net [sta::sta_to_db_net $net]
    set own [expr {[$net getFirstOutput] ne "NULL"}]
    foreach iterm [link_slice_loads $net] {
        if {[[[$iterm getInst] getMaster] getName] ne "link_port"} {
            set own 1
        }
    }
    if {!$own} {
        continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
        incr over
    }
}
puts [format "link_slice post cts: clock nets of the top's own cells, worst slew %.1f ps, %d over %d ps" $worst $over $clock_slew_target]
