# link_slice: one round of repair on the routed top, in one mode.
#
# ECO_MODE shift: hold repair in shift mode at FF, kept off the nets that
# are tight in func mode (ECO_PROTECT_NETS), then delay buffers at the
# partitions' inputs and at the register pins that the repair left under its
# margin. ECO_MODE func: Gray buses
# whose bits' arrivals spread too far get delay buffers on their early bits,
# clock leaf nets whose register pins exceed the clock slew limit at TT are
# split, then slew and capacitance repair and setup and hold repair, at SS for
# setup and slew and FF for hold. Both on the layout's extracted parasitics.
# Nets that the round adds or changes are judged on placement estimates,
# and slew repair also keeps every net under ECO_MAX_WIRE um and 16 loads.
# The round then legalizes only the new and resized cells and takes the wires
# off every net whose pins changed or whose cells moved. With ECO_ROUTE 1 it
# routes those nets again, with those that an earlier round left without
# wires (incremental global and detailed routing), and puts the fillers
# back; with ECO_ROUTE 0 the next round does, but only for nets that were
# there before: a net that an earlier session added has no guides, and the
# next round's incremental global routing left all 511 such nets open. With ECO_REROUTE_ALL 1 the
# detailed router routes every signal net again on the global routes.
#
# ECO_INPUT is the routed database, ECO_OUTPUT the one written.

set mode $::env(ECO_MODE)
# Name of the round in the files it writes (a mode may run more than once)
set eco_name $mode
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
    set eco_name $::env(ECO_NAME)
}
# Cells and nets that a later round of the same mode adds take its name first
set eco_prefix [expr {$eco_name eq $mode ? "" : "${eco_name}_"}]
set route $::env(ECO_ROUTE)
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
set clock_slew_target $::env(ECO_CLOCK_SLEW)
set gray_spread $::env(ECO_GRAY_SPREAD)
set gray_delay_cell BUFx2_ASAP7_75t_R
set views $::env(PORT_VIEWS)

proc eco_log {message} {
    puts "link_slice eco $::eco_name: $message"
}
eco_log "mode $mode, setup margin $margin_setup ps, hold margin $margin_hold ps"

# Corners as sign-off reads them: SS, TT and FF
define_corners slow typical fast
foreach {corner libs} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
    foreach lib_file $::env($libs) {
        read_liberty -corner $corner $lib_file
    }
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $views/link_port_$corner.lib
}
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

# The mode's sign-off constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/link_slice.$mode.sdc
set_propagated_clock [all_clocks]
# The flow's fanout limit (constraints/link_slice.flow.sdc), so that a
# buffer that this round adds drives no more than the flow's would
set_max_fanout 16 [current_design]
source $::env(LAYER_PARASITICS_FILE)

# Extracted parasitics of the routed layout, for every corner
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_${::eco_name}_$name.spef
    write_spef $spef
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }
}
# Global routing as the flow set it: the platform's layers and adjustments,
# then the top's own (PRE_GLOBAL_ROUTE_TCL, which also lets the legalizer
# move a repair buffer off a partition)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers

proc eco_report {stage} {
    eco_log "$stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/eco_${::eco_name}_${stage}_electrical.rpt
    set lines 0
    set file [open $::env(REPORTS_DIR)/eco_${::eco_name}_${stage}_electrical.rpt]
    while {[gets $file line] >= 0} {
        if {[string match *VIOLATED* $line]} {
            incr lines
        }
    }
    close $file
    eco_log "$stage: $lines slew and capacitance violations"
}

# Nets whose func setup slack at the run's input is under ECO_CRITICAL_SLACK
# (ps), one name a line, for the shift round to leave alone
proc eco_write_critical {file_name threshold} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        } else {
            set pin ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set pin [sta::find_pin [$bterm getName]]
                }
            }
        }
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $threshold} {
            lappend names [$net getName]
        }
    }
    set file [open $file_name w]
    puts $file [join $names \n]
    close $file
    eco_log "[llength $names] nets with setup slack under $threshold ps written to $file_name"
}

# The extraction takes the detailed router's patches off the wires in
# memory, so a round that extracted for itself wrote its database without
# them: the shift round's detailed routing then found host_up_valid's M5
# port no longer reached and stopped (checkConnectivity). With ECO_EXTRACT 1
# the run only writes the SPEF of ECO_INPUT, and each round reads it.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
    eco_extract before
    if {[info exists ::env(ECO_CRITICAL_NETS)]} {
        if {$mode ne "func"} {
            error "link_slice eco: the critical nets are read in func mode"
        }
        eco_report before
        eco_write_critical $::env(ECO_CRITICAL_NETS) $::env(ECO_CRITICAL_SLACK)
    }
    exit
}
if {![info exists ::env(ECO_SPEF_BEFORE)] || ![file exists $::env(ECO_SPEF_BEFORE)]} {
    error "link_slice eco: ECO_SPEF_BEFORE must name the SPEF extracted from ECO_INPUT"
}
# Placement estimates first, then the extraction over them. A net that the
# round adds or changes has no extracted parasitics, and without an estimate
# it was judged with no wire at all: the first func round of commit 4a27dd7
# left BUFx2 long-wire buffers on spans of up to 127 um. With the estimate
# underneath, such a net is judged on its Steiner length and the layer RC
# values, and every untouched net keeps its extraction.
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF_BEFORE)
}
# With ECO_REPORT_ONLY 1 the run only reports the mode's timing on ECO_INPUT
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
    eco_report layout
    exit
}
eco_report before

# Snapshot: every instance's master and place, every net's pins
set block [ord::get_db_block]
proc eco_snapshot {block} {
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# With ECO_REROUTE_ALL 1 the round routes the whole top again, globally and
# in detail, once the repair is done: capped incremental global routing gave
# a few repaired nets maze routes across the die (one 79 um net went round
# by the die's bottom and right edges), and keeping the untouched nets'
# wires made the detailed router's first pass read over 500,000 markers
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]

lassign [eco_snapshot $block] insts_before nets_before
if {$route && !$reroute_all} {
    global_route -start_incremental
    # Nets that an earlier round left without wires are marked for routing
    # by connecting one of their pins again
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} {
            continue
        }
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
        incr unrouted
    }
    eco_log "$unrouted nets without wires from an earlier round"
}

# Clock leaf nets whose register pins exceed ECO_CLOCK_SLEW get a second leaf
# buffer, a copy of the first fed from the same net, for the half of the loads
# farther from it. The slew read is the worst of all corners (SS), which on
# these wire-bound nets stood within 6% of TT, where sign-off judges it.
# A partition's origin lies 158 um from its north pins, so loads are placed
# by their pins
proc eco_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [[$iterm getInst] getLocation]
}

proc eco_clock_slew {} {
    set block [ord::get_db_block]
    set split 0
    set nets {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_slew_target} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            dict set nets [$net getName] $net
        }
    }
    dict for {net_name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            eco_log "clock net $net_name is driven by [[$buffer getMaster] getName], left alone"
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set keyed {}
        foreach iterm $loads {
            lassign [eco_pin_location $iterm] x y
            lappend keyed [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set far [lrange $keyed [expr {[llength $keyed] / 2}] end]
        set sx 0
        set sy 0
        foreach item $far {
            lassign [eco_pin_location [lindex $item 1]] x y
            incr sx $x
            incr sy $y
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] "${::eco_prefix}[$buffer getName]_split"]
        $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block "${::eco_prefix}${net_name}_split"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach item $far {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split
        eco_log "clock net $net_name: [llength $far] of [llength $loads] loads onto [$copy getName]"
    }
    return $split
}

# Gray buses of the top: each bit's late arrival at its first stage, counted
# from its source register's clock edge with the tree's latency, at SS. A bit
# more than ECO_GRAY_SPREAD ahead of the bus's latest gets delay buffers in
# front of its first stage until it is within it (eight at most).
proc eco_gray_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc eco_gray_balance {} {
    set block [ord::get_db_block]
    set buses {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*/u_(?:read|commit)_sync)/g_bit\[([0-9]+)\]\.u_first$} $name -> bus bit]} {
            dict set buses $bus $bit [$inst getName]
        }
    }
    set added 0
    dict for {bus bits} $buses {
        set arrivals {}
        dict for {bit cell} $bits {
            dict set arrivals $bit [eco_gray_arrival [get_pins $cell/D]]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set before [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
        if {$before <= $::gray_spread} {
            continue
        }
        set bus_added 0
        dict for {bit cell} $bits {
            set inst [$block findInst $cell]
            lassign [$inst getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set count 0
            while {[eco_gray_arrival [get_pins $cell/D]] < $latest - $::gray_spread && $count < 8} {
                set name ${::eco_prefix}gray_delay_${added}
                insert_buffer -buffer_cell $::gray_delay_cell -load_pins [get_pins $cell/D] -location $location \
                    -buffer_name $name -net_name ${name}_net
                incr added
                incr count
                incr bus_added
            }
        }
        set arrivals {}
        dict for {bit cell} $bits {
            lappend arrivals [eco_gray_arrival [get_pins $cell/D]]
        }
        set after [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        eco_log [format "Gray bus %s: spread %.1f ps, %d delay buffers, %.1f ps after" $bus $before $bus_added $after]
    }
    return $added
}

# The partitions' inputs: flat timing of both levels read the top's paths
# into the partitions' pins up to 14 ps worse than their views do, so an
# input whose hold slack against the view is under ECO_PARTITION_HOLD gets
# delay buffers in front of it until it is not (six at most)
proc eco_partition_hold {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "link_port"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
                || [[$iterm getNet] isDoNotTouch]} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "link_slice eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set count 0
            while {$count < 6} {
                set slack [get_property $pin slack_min]
                if {$slack eq "" || $slack >= $::env(ECO_PARTITION_HOLD) || $slack < -1e6} {
                    break
                }
                # The resizer inserts no buffer on a net that a port drives
                # (RSZ-3017), so the delay buffer goes in by hand
                set name ${::eco_prefix}partition_hold_$added
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gray_delay_cell] $name]
                $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
                $buffer setPlacementStatus PLACED
                set net [$iterm getNet]
                set new_net [odb::dbNet_create $block ${name}_net]
                $iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new_net
                $iterm connect $new_net
                incr added
                incr count
            }
        }
    }
    return $added
}

# Endpoints that repair_timing -hold leaves under the hold margin
# (RSZ-0064): delay buffers in front of each such register pin until it is
# not (eight at most). Output ports are left: the top has no row between
# the partitions' pins and its own.
proc eco_endpoint_hold {margin} {
    set block [ord::get_db_block]
    set added 0
    set left {}
    # Path ends go stale once timing is updated: the pins come first
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        lappend pins [[$path_end path] pin]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            lappend left [get_full_name $pin]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[llength $iterm] != 1 || $iterm eq "NULL"} {
            error "link_slice eco: no instance pin for endpoint [get_full_name $pin]"
        }
        lassign [[$iterm getInst] getLocation] x y
        set count 0
        while {$count < 8} {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= $margin || $slack < -1e6} {
                break
            }
            set name ${::eco_prefix}endpoint_hold_$added
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gray_delay_cell] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [$iterm getNet]
            set new_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            $iterm connect $new_net
            incr added
            incr count
        }
    }
    return [list $added $left]
}

if {$mode eq "func"} {
    set gray_added [eco_gray_balance]
    eco_log "$gray_added delay buffers on Gray buses"
    set split [eco_clock_slew]
    eco_log "$split clock leaf nets split"
    # The fanout is capped as in the flow, and no net may exceed
    # ECO_MAX_WIRE. Without the cap a BUFx16f that slew repair put in drove
    # 83 arbiter loads over 126 um, 259 ps once routed. A wire cap of 100 um
    # split 370 nets that met their limits, and incremental global routing
    # took the new nets round the host band. The fifth top's longest nets
    # span just over 200 um (pins' bounding box), so 250 um reaches only
    # nets that the repair itself makes long.
    # Slew repair leaves nets that case analysis holds constant, and both
    # modes hold scan_enable and test_mode, so their trees are repaired with
    # the case lifted
    set held_ports [get_ports {scan_enable test_mode}]
    unset_case_analysis $held_ports
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -max_wire_length $::env(ECO_MAX_WIRE)
    set_case_analysis 0 $held_ports
    repair_timing -setup -setup_margin $margin_setup -hold_margin $margin_hold -sequence "unbuffer,sizeup,swap,buffer"
    repair_timing -hold -setup_margin $margin_setup -hold_margin $margin_hold
} else {
    # The shift SDC sees no func setup: the trial of commit 5138cbc put three
    # hold buffers on host_down_port[0], shared by a shift hold path to
    # down_valid[3] and the func setup path to down_valid[0], which then
    # missed by 58 ps at SS. Nets that are tight in func mode (the list
    # written from the func round's layout) are kept from the hold repair,
    # which then pads the branch that needs it, or leaves the register pin
    # to eco_endpoint_hold.
    set protected {}
    if {[info exists ::env(ECO_PROTECT_NETS)]} {
        set file [open $::env(ECO_PROTECT_NETS)]
        foreach name [split [string trim [read $file]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "link_slice eco: protected net $name not found"
            }
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend protected $net
            }
        }
        close $file
        eco_log "[llength $protected] func-critical nets kept from hold repair"
    }
    repair_timing -hold -setup_margin $margin_setup -hold_margin $margin_hold
    foreach net $protected {
        $net setDoNotTouch 0
    }
    set padded [eco_partition_hold]
    eco_log "$padded delay buffers at the partitions' inputs"
    lassign [eco_endpoint_hold $margin_hold] padded left
    eco_log "$padded delay buffers at registers that hold repair left; [llength $left] output ports left: $left"
}

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires off every net whose pins changed or whose cells moved or changed
lassign [eco_snapshot $block] insts_after nets_after
set moved {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        dict set moved $name 1
    }
}
# Cells that abut a new, moved or resized cell in its row: the router's pin
# access for them was found beside the old neighbour, and a pin of theirs on
# a net left routed can be left without an access point (DRT-1231). Their
# nets are routed again too.
set neighbour_reach [ord::microns_to_dbu 0.3]
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set neighbours {}
foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    foreach item [dict get $rows [$box yMin]] {
        lassign $item x1 x2 other
        if {$x2 >= [$box xMin] - $neighbour_reach && $x1 <= [$box xMax] + $neighbour_reach && ![dict exists $moved $other]} {
            dict set neighbours $other 1
        }
    }
}
set destroyed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $moved $inst_name] || [dict exists $neighbours $inst_name]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
eco_log "[dict size $moved] cells new, moved or resized, [dict size $neighbours] beside them; wires taken off $destroyed nets"

if {!$route} {
    # A round without routing: the next round routes these nets
    write_db $::env(ECO_OUTPUT)
    eco_log "written $::env(ECO_OUTPUT), without routing"
    exit
}

if {$reroute_all} {
    # Every signal wire comes off, and global routing runs as the flow's
    # does: pin access, then as many extra rounds as ECO_GRT_ROUNDS
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    eco_log "wires taken off the other $cleared nets: the whole top is routed again"
    set access_args {}
    if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
        lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
        lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }
    pin_access {*}$access_args
    global_route -congestion_iterations $::env(ECO_GRT_ROUNDS) -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/eco_${eco_name}_congestion.rpt
} else {
    # The flow's global routing converged only after 22 to 30 extra rounds,
    # and an incremental pass that must clear every overflow left by the new
    # cells ran for over 40 minutes. A few rounds are allowed, and any
    # overflow left is the detailed router's to clear.
    global_route -end_incremental -congestion_iterations $::env(ECO_GRT_ROUNDS) -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/eco_${eco_name}_congestion.rpt
}
if {[info exists ::env(ECO_PRE_ROUTE_DB)] && $::env(ECO_PRE_ROUTE_DB) ne ""} {
    write_db $::env(ECO_PRE_ROUTE_DB)
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${eco_name}_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# A pin that the router still finds without an access point stops it
# (DRT-1231): its net's wires come off as well, and it routes again
set attempts 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {![llength $pins] || [incr attempts] > 3} {
        error "link_slice eco: detailed routing failed: $message"
    }
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "link_slice eco: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_log "pin $pin had no access point: wires taken off [$net getName], routing again"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before the extraction, which drops the router's patches from the
# database (the first repaired second top's sign-off read 15,187 M2 minimum
# area markers and wires missing from the GDS)
write_db $::env(ECO_OUTPUT)
eco_log "written $::env(ECO_OUTPUT)"
eco_extract after
eco_report after
