# Retired with the layout it repaired: runs only in a checkout of commit 08dd682, as make/eco_fix.mk and
# scripts/link_slice_eco_fix.tcl there (make eco-slice-fix). Outside the build and CI.

# link_slice: the last repair stage on the routed top, around one more
# shift-mode round of scripts/link_slice_eco.tcl (make eco-slice-fix).
#
# ECO_FIX_STEP split, before that round, in func mode on the routed layout's
# extraction (ECO_SPEF_BEFORE):
# - Wide nets are split by the place of their loads. A net of at least
#   ECO_SPLIT_LOADS loads whose worst load pin's slew exceeds ECO_SPLIT_SLEW,
#   or whose wire delay exceeds ECO_SPLIT_WIRE while its slack is under
#   ECO_SPLIT_SLACK, gets its loads in groups of at most ECO_SPLIT_GROUP along
#   the longer side of their box. Each group but the one nearest the driver
#   gets an ECO_SPLIT_BUFFER of its own on the net, at the group's centre.
#   After the four rounds of make eco-slice, the host bus's load
#   enable (83 loads over 46 um) reached its farthest load 108 ps after its
#   driver, at 0.34 ns of slew at SS, once the whole top had been routed
#   again: the repair's own slew limits don't see this, since the nets that
#   it adds have no parasitics when it runs. A first version fed copies of
#   a driving buffer from that buffer's input net, which left the gate
#   before it (an OA222x2) 35.8 fF of wire once routed, and setup at
#   -135.7 ps on 411 endpoints: the buffers now hang on the wide net itself.
# - Slew, capacitance, setup and hold repair as in a func round.
# - Every net on a path under ECO_KEEP_SLACK of func-mode setup slack at SS
#   is marked dont-touch, so that the shift round's hold repair buffers other
#   nets: a shift round put a 52 ps hold buffer at the host_up_ready pin,
#   whose shift-mode hold misses end on other registers than its func-mode
#   setup misses.
# - New and resized cells are legalized, and nets whose pins changed or whose
#   cells moved lose their wires, so the shift round's extraction reads none
#   that the split left stale.
#
# ECO_FIX_STEP clear, after the shift round: the dont-touch marks that the
# split step set come off again.
#
# ECO_INPUT is the database read, ECO_OUTPUT the one written.

set step $::env(ECO_FIX_STEP)

proc fix_log {message} {
    puts "link_slice eco fix $::step: $message"
}

# The nets that the split step marked, one name a line
set keep_file $::env(RESULTS_DIR)/eco_fix_dont_touch.nets

if {$step eq "clear"} {
    read_db $::env(ECO_INPUT)
    set block [ord::get_db_block]
    set file [open $keep_file]
    set cleared 0
    while {[gets $file name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "link_slice eco fix: marked net $name is gone"
        }
        $net setDoNotTouch 0
        incr cleared
    }
    close $file
    fix_log "dont-touch taken off the $cleared nets that the split step marked"
    write_db $::env(ECO_OUTPUT)
    fix_log "written $::env(ECO_OUTPUT)"
    exit
}
if {$step ne "split"} {
    error "link_slice eco fix: unknown step $step"
}

# Corners as sign-off reads them: SS, TT and FF
define_corners slow typical fast
foreach {corner libs} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
    foreach lib_file $::env($libs) {
        read_liberty -corner $corner $lib_file
    }
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $::env(PORT_VIEWS)/link_port_$corner.lib
}
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/link_slice.func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF_BEFORE)
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers

set block [ord::get_db_block]

proc fix_report {stage} {
    fix_log "$stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    report_tns -digits 1
    set rpt $::env(REPORTS_DIR)/eco_fix_${stage}_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $rpt
    set lines 0
    set file [open $rpt]
    while {[gets $file line] >= 0} {
        if {[string match *VIOLATED* $line]} {
            incr lines
        }
    }
    close $file
    fix_log "$stage: $lines slew and capacitance violations"
}
fix_report before

proc fix_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# A time, or "" where the pin has none (unconstrained pins read INF)
proc fix_time {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}
proc fix_arrival {pin} {
    set rise [fix_time [get_property $pin arrival_max_rise]]
    set fall [fix_time [get_property $pin arrival_max_fall]]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}
proc fix_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [[$iterm getInst] getLocation]
}

# Snapshot: every instance's master and place, every net's pins
proc fix_snapshot {block} {
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}
lassign [fix_snapshot $block] insts_before nets_before

# Wide nets, judged at the worst corner (SS). Times from get_property are in
# the libraries' unit, ps.
proc fix_wide_nets {} {
    set block [ord::get_db_block]
    set picked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < $::env(ECO_SPLIT_LOADS)} {
            continue
        }
        set driver_pin [fix_pin $driver]
        set start [fix_arrival $driver_pin]
        set slack [fix_time [get_property $driver_pin slack_max]]
        if {$start eq "" || $slack eq ""} {
            continue
        }
        set wire 0.0
        set slew 0.0
        set clocked 0
        foreach iterm $loads {
            set pin [fix_pin $iterm]
            if {[get_property $pin is_clock]} {
                set clocked 1
                break
            }
            set arrival [fix_arrival $pin]
            if {$arrival ne ""} {
                set wire [expr {max($wire, $arrival - $start)}]
            }
            set load_slew [fix_time [get_property $pin slew_max]]
            if {$load_slew ne ""} {
                set slew [expr {max($slew, $load_slew)}]
            }
        }
        if {$clocked} {
            continue
        }
        if {$slew > $::env(ECO_SPLIT_SLEW) || ($wire > $::env(ECO_SPLIT_WIRE) && $slack < $::env(ECO_SPLIT_SLACK))} {
            lappend picked [list $net $driver $loads $wire $slew $slack]
        }
    }
    return $picked
}

proc fix_split {net driver loads} {
    set block [ord::get_db_block]
    # Loads along the longer side of their box
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [fix_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list $iterm $x $y]
    }
    set keyed [lsort -integer -index $index $keyed]
    set count [expr {int(ceil([llength $keyed] / double($::env(ECO_SPLIT_GROUP))))}]
    set size [expr {int(ceil([llength $keyed] / double($count)))}]
    set groups {}
    for {set i 0} {$i < [llength $keyed]} {incr i $size} {
        lappend groups [lrange $keyed $i [expr {$i + $size - 1}]]
    }
    # The group nearest the driver stays on its net
    lassign [fix_location $driver] dx dy
    set nearest 0
    set best -1
    set centres {}
    foreach group $groups {
        set sx 0
        set sy 0
        foreach item $group {
            incr sx [lindex $item 1]
            incr sy [lindex $item 2]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        lappend centres [list $cx $cy]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest [expr {[llength $centres] - 1}]
        }
    }
    set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
    set added 0
    set group_index -1
    foreach group $groups centre $centres {
        if {[incr group_index] == $nearest} {
            continue
        }
        set name "fix_split_${::fix_split_count}"
        incr ::fix_split_count
        set tap [odb::dbInst_create $block $master $name]
        $tap setLocation {*}$centre
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block ${name}_net]
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $tap_net
        lassign $centre x1 y1
        lassign $centre x2 y2
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $tap_net
            lassign [lrange $item 1 2] x y
            set x1 [expr {min($x1, $x)}]
            set y1 [expr {min($y1, $y)}]
            set x2 [expr {max($x2, $x)}]
            set y2 [expr {max($y2, $y)}]
        }
        # The new net has no parasitics until it is routed: its wire is
        # counted as ECO_SPLIT_WIRE_CAP fF for each um of its box's half
        # perimeter
        set half_perimeter [ord::dbu_to_microns [expr {$x2 - $x1 + $y2 - $y1}]]
        set_load [expr {$half_perimeter * $::env(ECO_SPLIT_WIRE_CAP)}] [get_nets [$tap_net getName]]
        incr added
    }
    return $added
}

set ::fix_split_count 0
set wide [fix_wide_nets]
set split_nets 0
foreach item $wide {
    lassign $item net driver loads wire slew slack
    set name [$net getName]
    set added [fix_split $net $driver $loads]
    if {$added} {
        incr split_nets
    }
    fix_log [format "net %s: %d loads, wire %.1f ps, slew %.1f ps, slack %.1f ps: %d buffers" \
        $name [llength $loads] $wire $slew $slack $added]
}
fix_log "$split_nets wide nets split, $::fix_split_count buffers"

# A func round's repair: slew repair with the case on the scan trees lifted
set held_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $held_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(ECO_MAX_WIRE)
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
fix_report repaired

# Nets on func-critical paths: dont-touch for the shift round. Nets that
# were dont-touch already (the PHY pins' nets, which run straight to the
# partitions) are left out of the list that the clear step reads. So are
# nets into a register, a clock gate, a latch, an SRAM or a partition: the
# shift round puts its own delay buffers in front of such pins by hand,
# which odb refuses on a dont-touch net.
proc fix_endpoint_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
            return 1
        }
    }
    return 0
}
set kept 0
set file [open $keep_file w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [fix_endpoint_net $net]} {
        continue
    }
    set worst ""
    foreach iterm [$net getITerms] {
        set slack [fix_time [get_property [fix_pin $iterm] slack_max]]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    foreach bterm [$net getBTerms] {
        set slack [fix_time [get_property [get_ports [$bterm getName]] slack_max]]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst < $::env(ECO_KEEP_SLACK)} {
        $net setDoNotTouch 1
        puts $file [$net getName]
        incr kept
    }
}
close $file
fix_log "$kept nets under [set ::env(ECO_KEEP_SLACK)] ps of setup slack marked dont-touch"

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
lassign [fix_snapshot $block] insts_after nets_after
set moved {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        dict set moved $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    foreach iterm [$net getITerms] {
        if {$touched} {
            break
        }
        set touched [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
fix_log "[dict size $moved] cells new, moved or resized; wires taken off $destroyed nets"
write_db $::env(ECO_OUTPUT)
fix_log "written $::env(ECO_OUTPUT)"
