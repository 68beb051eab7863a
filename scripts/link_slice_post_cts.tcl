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
# registers around it and no leaf takes its 25 fF pin on top of its flops
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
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
