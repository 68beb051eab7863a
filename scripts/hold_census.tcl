# Hold buffers of link_port by what they serve, and the lane trees' insertion

# Database, SDC and parasitics
if {[info exists ::env(HOLD_CENSUS_ODB)] && $::env(HOLD_CENSUS_ODB) ne ""} {
    set odb_file $::env(HOLD_CENSUS_ODB)
} else {
    set odb_file $::env(RESULTS_DIR)/$::env(STAGE_ODB)
}
if {[info exists ::env(HOLD_CENSUS_SDC)] && $::env(HOLD_CENSUS_SDC) ne ""} {
    set sdc_file $::env(HOLD_CENSUS_SDC)
} else {
    set sdc_file [file rootname $odb_file].sdc
}
if {[info exists ::env(HOLD_CENSUS_SPEF)]} {
    set spef_file $::env(HOLD_CENSUS_SPEF)
} elseif {[file exists [file rootname $odb_file].spef]} {
    set spef_file [file rootname $odb_file].spef
} else {
    set spef_file ""
}

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "hold census: fail ([llength $::failures] problems)"
        exit 1
    }
    puts "hold census: pass"
    exit 0
}

foreach file [list $odb_file $sdc_file {*}$spef_file] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures]} {
    finish
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
source $::env(LAYER_PARASITICS_FILE)
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ([file tail $spef_file])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "hold census: [file tail $odb_file] with [file tail $sdc_file], $parasitics"

# Slack at inner pins needs the required times of the whole graph
sta::worst_slack_cmd min
sta::find_requireds

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc um {dbu} {
    return [format %.1f [expr {double($dbu) / $::dbu}]]
}

# Placement box of the instances of some pins, in um
proc box {pins} {
    set x_min ""
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        if {$x_min eq ""} {
            lassign [list $x $y $x $y] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    if {$x_min eq ""} {
        return "-"
    }
    return "([um $x_min], [um $y_min]) to ([um $x_max], [um $y_max])"
}

# Worst constrained min path at a pin: {slack scene clock start arrival tag},
# slack and arrival in seconds; empty when no hold check lies behind the pin
proc worst_min {pin {scene ""}} {
    set worst {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition min]
            while {[$paths has_next]} {
                set path [$paths next]
                set slack [$path slack]
                if {abs($slack) > 1e-6} {
                    continue
                }
                if {![regexp {^\S+ (\S+) [v^]min (\S+) [v^]} [$path tag] -> path_scene clock]} {
                    continue
                }
                if {$scene ne "" && $path_scene ne $scene} {
                    continue
                }
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set start [[$path start_path] pin]
                    set worst [list $slack $path_scene $clock $start [$path arrival] [$path tag]]
                }
            }
            $paths finish
        }
    }
    return $worst
}

# Latest arrival of the clock's rising edge at a pin in one scene, in seconds
proc clock_arrival {pin clock scene} {
    set latest ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) [v^]max (\S+) \^} [$path tag] -> path_scene name]} {
                    continue
                }
                if {$name ne $clock || $path_scene ne $scene} {
                    continue
                }
                if {$latest eq "" || [$path arrival] > $latest} {
                    set latest [$path arrival]
                }
            }
            $paths finish
        }
    }
    return $latest
}

proc pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}

proc is_buffer_or_inverter {instance} {
    set cell [$instance liberty_cell]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_pins {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

proc loads {driver} {
    set found {}
    set net [$driver net]
    if {$net eq "NULL"} {
        return {}
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && $pin ne $driver} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# Registers and the functional clock of each, scan_clk aside
set register_domain {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set clocks [lsearch -all -inline -not [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk]
    set domain [lindex [lsort $clocks] 0]
    dict set register_domain [get_full_name [$pin instance]] $domain
    if {![string match ICG* [get_name [[$pin instance] liberty_cell]]]} {
        dict lappend clock_pins $domain $pin
    }
}

proc is_endpoint {pin} {
    return [expr {[$pin is_top_level_port] || [dict exists $::register_domain [get_full_name [$pin instance]]]}]
}

# The register data pin or output port behind a combinational sink with the worst hold slack
proc endpoint_behind {sink} {
    if {[is_endpoint $sink]} {
        return $sink
    }
    set front [list [$sink instance]]
    set seen {}
    set best ""
    set best_slack ""
    while {[llength $front] && [dict size $seen] < 2000} {
        set instance [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $instance]} {
            continue
        }
        dict set seen $instance 1
        foreach driver [output_pins $instance] {
            foreach load [loads $driver] {
                if {[is_endpoint $load]} {
                    set worst [worst_min $load]
                    if {[llength $worst] && ($best eq "" || [lindex $worst 0] < $best_slack)} {
                        set best $load
                        set best_slack [lindex $worst 0]
                    }
                } else {
                    lappend front [$load instance]
                }
            }
        }
    }
    return $best
}

# Lane trees: the pin, the clock mux, the clock gate and the registers
set insertion {}
set tree_place {}
set insertion_rows {}
foreach lane {0 1 2 3 4 5 6 7} {
    set clock phy_rx_clk_$lane
    set mux [pin_named "g_lane\\\[$lane\\\].u_rx_mux/u_mux/Y"]
    set gate [pin_named "g_lane\\\[$lane\\\].u_rx_gate/u_gate/GCLK"]
    set sinks [expr {[dict exists $clock_pins $clock] ? [dict get $clock_pins $clock] : {}}]
    if {![llength $sinks]} {
        fail "$clock reaches no register"
        continue
    }
    foreach scene $scenes {
        set arrivals {}
        foreach pin $sinks {
            set arrival [clock_arrival $pin $clock $scene]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            fail "$clock: no arrival at its registers in $scene"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set mux_arrival [expr {$mux eq "" ? "" : [clock_arrival $mux $clock $scene]}]
        set gate_arrival [expr {$gate eq "" ? "" : [clock_arrival $gate $clock $scene]}]
        dict set insertion $lane $scene [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        lappend insertion_rows [list $clock $scene [llength $arrivals] \
            [expr {$mux_arrival eq "" ? "-" : [ps $mux_arrival]}] [expr {$gate_arrival eq "" ? "-" : [ps $gate_arrival]}] \
            [ps [tcl::mathfunc::min {*}$arrivals]] [ps $mean] [ps [tcl::mathfunc::max {*}$arrivals]]]
    }

    set pin_place "-"
    set term [$block findBTerm $clock]
    if {$term ne "NULL"} {
        set box [$term getBBox]
        set pin_place "([um [$box xMin]], [um [$box yMin]])"
    }
    set gate_place "-"
    if {$gate ne ""} {
        lassign [[sta::sta_to_db_inst [$gate instance]] getLocation] x y
        set gate_place "([um $x], [um $y])"
    }
    dict set tree_place $clock [list $pin_place $gate_place [box $sinks]]
}

puts ""
puts "lane trees, latest rising edge from the pin (ps)"
puts [format "%-14s %-6s %5s %8s %8s %8s %8s %8s" clock scene sinks "mux out" "gate out" min mean max]
foreach row $insertion_rows {
    puts [format "%-14s %-6s %5s %8s %8s %8s %8s %8s" {*}$row]
}

# Hold buffers by name, as repair_timing makes them
set holds {}
set hold_area {}
set hold_input {}
set hold_masters {}
foreach instance [$block getInsts] {
    if {![string match hold* [lindex [split [$instance getName] /] end]]} {
        continue
    }
    set master [$instance getMaster]
    set name [$instance getName]
    set sta_instance [sta::find_instance $name]
    if {$sta_instance eq "NULL"} {
        fail "hold buffer $name is not in the timing network"
        continue
    }
    dict set holds $name $sta_instance
    dict set hold_area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr hold_masters [$master getName]
    set pins [$sta_instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load]} {
            dict set hold_input $name $pin
        }
    }
    $pins finish
}
puts ""
puts "hold buffers: [dict size $holds] ([join [lmap {master count} $hold_masters {list $master $count}] {, }])"
if {![dict size $holds]} {
    fail "no hold buffers in [file tail $odb_file]"
    finish
}

# Sinks of each hold buffer, through buffers and inverters
set buffer_sinks {}
set feeders {}
dict for {name instance} $holds {
    set front [list $instance]
    set seen {}
    set sinks {}
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach driver [output_pins $current] {
            foreach load [loads $driver] {
                if {![$load is_top_level_port] && [is_buffer_or_inverter [$load instance]]} {
                    lappend front [$load instance]
                } else {
                    lappend sinks $load
                }
            }
        }
    }
    dict set buffer_sinks $name $sinks
    foreach sink $sinks {
        dict lappend feeders $sink $name
    }
}

# Arrival at a hold buffer's input on the path that reaches a sink with the
# given tag: the same tag, or the same clock and state on the other edge
proc head_arrival {pin tag} {
    set key [regsub {^\S+ (\S+) [v^]min } $tag {\1 }]
    set found ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[$path tag] eq $tag} {
                    set arrival [$path arrival]
                    $paths finish
                    return $arrival
                }
                if {[regsub {^\S+ (\S+) [v^]min } [$path tag] {\1 }] eq $key && ($found eq "" || [$path arrival] < $found)} {
                    set found [$path arrival]
                }
            }
            $paths finish
        }
    }
    return $found
}

# Each sink in each scene: the worst hold slack with its chain, and an
# estimate without it, that slack less the delay from the input of the
# chain's first hold buffer to the sink. A sink needs its chain when the
# estimate falls under the flow's hold margin in some scene.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) * 1e-12 : 0.0}]
set sink_slack {}
set sink_needs {}
dict for {sink names} $feeders {
    set needs 0
    foreach scene $scenes {
        set worst [worst_min $sink $scene]
        if {![llength $worst]} {
            continue
        }
        lassign $worst slack - - - arrival tag
        set delay 0.0
        foreach name $names {
            set head [head_arrival [dict get $hold_input $name] $tag]
            if {$head ne ""} {
                set delay [expr {max($delay, $arrival - $head)}]
            }
        }
        dict set sink_slack $sink $scene [list $slack [expr {$slack - $delay}] $delay]
        if {$slack - $delay < $margin} {
            set needs 1
        }
    }
    dict set sink_needs $sink $needs
}

# What a sink serves, from the worst hold path through it: the class, the
# kind within it, and the endpoint that the check is on
set top_inputs {recv_freed* send_valid send_data* send_last}
proc serves {sink} {
    set worst [worst_min $sink]
    if {![llength $worst]} {
        return {}
    }
    lassign $worst slack scene clock start
    set endpoint [endpoint_behind $sink]
    if {$endpoint eq ""} {
        return {}
    }
    set start_name [get_full_name $start]
    set end_name [get_full_name $endpoint]
    set end_pin [expr {[$endpoint is_top_level_port] ? "" : [get_name [$endpoint liberty_port]]}]
    set start_domain ""
    if {![$start is_top_level_port]} {
        set start_domain [dict get $::register_domain [get_full_name [$start instance]]]
    }
    set end_domain ""
    if {![$endpoint is_top_level_port]} {
        set end_domain [dict get $::register_domain [get_full_name [$endpoint instance]]]
    }

    if {[$start is_top_level_port] && [string match scan_in* $start_name]} {
        return [list scan "scan_in ports" $endpoint]
    }
    if {$end_pin eq "SI"} {
        if {$start_domain eq $end_domain} {
            return [list scan "shift within one clock tree" $endpoint]
        }
        return [list scan "shift from one clock tree to another" $endpoint]
    }
    if {[$start is_top_level_port] && [regexp {^phy_rx_(data|valid)_[0-7]} $start_name]} {
        return [list phy "PHY receive inputs" $endpoint]
    }
    if {[regexp {(sync|u_rx_controls)/g_bit\[[0-9]+\]\.u_first/} $end_name]} {
        return [list crossing "first synchronizer stages, on $clock" $endpoint]
    }
    if {$end_pin eq "SE" || ([$start is_top_level_port] && $start_name in {scan_enable test_mode})} {
        return [list other "test controls (scan_enable, test_mode)" $endpoint]
    }
    if {[$start is_top_level_port]} {
        foreach pattern $::top_inputs {
            if {[string match $pattern $start_name]} {
                return [list other "inputs from the top" $endpoint]
            }
        }
        return [list other "inputs: $start_name" $endpoint]
    }
    if {[$endpoint is_top_level_port]} {
        if {[string match phy_tx_* $end_name]} {
            return [list other "PHY transmit outputs" $endpoint]
        }
        return [list other "outputs toward the top" $endpoint]
    }
    if {$start_domain ne $end_domain} {
        return [list crossing "other crossings, on $clock" $endpoint]
    }
    set kind [expr {$start_domain eq "lclk" ? "lclk" : "lane clock"}]
    set timed [expr {[string match phy_rx_clk_* $clock] ? "the lane clock" : $clock}]
    return [list other "$kind to $kind inner paths, on $timed" $endpoint]
}

# A buffer counts once in each class of the sinks that need it, or of all
# its sinks when none does at these parasitics
set sink_use {}
set classes_of {}
set kinds_of {}
set counted_sinks {}
set unclassified {}
set unneeded 0
dict for {name sinks} $buffer_sinks {
    set needing [lmap sink $sinks {expr {[dict exists $sink_needs $sink] && [dict get $sink_needs $sink] ? $sink : [continue]}}]
    if {![llength $needing]} {
        set needing $sinks
        incr unneeded
    }
    set classes {}
    set kinds {}
    foreach sink $needing {
        if {![dict exists $sink_use $sink]} {
            dict set sink_use $sink [serves $sink]
        }
        set use [dict get $sink_use $sink]
        if {![llength $use]} {
            continue
        }
        lassign $use class kind
        if {$class ni $classes} {
            lappend classes $class
        }
        if {[list $class $kind] ni $kinds} {
            lappend kinds [list $class $kind]
        }
        dict lappend counted_sinks $class $sink
        dict lappend counted_sinks [list $class $kind] $sink
    }
    if {![llength $classes]} {
        lappend unclassified $name
        continue
    }
    dict set classes_of $name $classes
    dict set kinds_of $name $kinds
}

if {[llength $unclassified]} {
    fail "[llength $unclassified] hold buffers serve no hold check that could be classified"
    foreach name $unclassified {
        set sinks [dict get $buffer_sinks $name]
        puts "unclassified: $name, [llength $sinks] sinks, the first [expr {[llength $sinks] ? [get_full_name [lindex $sinks 0]] : {none}}]"
    }
}

set class_names {
    phy      "(a) PHY receive"
    scan     "(b) scan"
    crossing "(c) crossings"
    other    "(d) other"
}
set rows {}
foreach class [dict keys $class_names] {
    set members [dict keys [dict filter $classes_of script {name classes} {expr {$class in $classes}}]]
    set kinds {}
    dict for {name pairs} $kinds_of {
        foreach pair $pairs {
            if {[lindex $pair 0] eq $class} {
                dict lappend kinds [lindex $pair 1] $name
            }
        }
    }
    lappend rows [list $class [dict get $class_names $class] $members]
    foreach kind [lsort [dict keys $kinds]] {
        lappend rows [list [list $class $kind] "    $kind" [dict get $kinds $kind]]
    }
}

# Worst of the sinks' slacks in each scene, with (0) or without (1) the chains, in ps
proc worst_of {sinks which} {
    set found {}
    foreach scene $::scenes {
        set worst ""
        foreach sink [lsort -unique $sinks] {
            if {[dict exists $::sink_slack $sink $scene]} {
                set slack [lindex [dict get $::sink_slack $sink $scene] $which]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        lappend found [expr {$worst eq "" ? "-" : [ps $worst]}]
    }
    return [join $found " / "]
}

puts ""
puts "hold buffers by what they serve, each counted once in every class that its sinks need it for"
puts "worst hold slack (ps) on $parasitics; without the buffers, less their delay"
puts [format "%-50s %7s %9s %16s %18s" class buffers "area um2" "with SS / FF" "without SS / FF"]
foreach row $rows {
    lassign $row key label members
    set area 0.0
    foreach name $members {
        set area [expr {$area + [dict get $hold_area $name]}]
    }
    set before "-"
    set after "-"
    if {[dict exists $counted_sinks $key]} {
        set before [worst_of [dict get $counted_sinks $key] 0]
        set after [worst_of [dict get $counted_sinks $key] 1]
    }
    puts [format "%-50s %7d %9.1f %16s %18s" $label [llength $members] $area $before $after]
}
set shared [llength [dict keys [dict filter $classes_of script {name classes} {expr {[llength $classes] > 1}}]]]
set total_area [tcl::mathop::+ {*}[dict values $hold_area]]
puts [format "%-50s %7d %9.1f" "all hold buffers" [dict size $holds] $total_area]
puts "in more than one class: $shared; needed by none of their sinks at these parasitics (counted by all sinks): $unneeded; unclassified: [llength $unclassified]"

# PHY receive inputs lane by lane, against the lane's insertion less the
# 40 ps minimum input delay
set lane_buffers {}
set lane_delays {}
set lane_sinks {}
dict for {name classes} $classes_of {
    if {"phy" ni $classes} {
        continue
    }
    foreach sink [dict get $buffer_sinks $name] {
        set use [dict get $sink_use $sink]
        if {[lindex $use 0] ne "phy" || ![regexp {^g_lane\[([0-7])\]} [get_full_name [lindex $use 2]] -> lane]} {
            continue
        }
        dict lappend lane_buffers $lane $name
        if {[dict exists $sink_slack $sink slow]} {
            dict set lane_sinks $lane $sink 1
        }
    }
}
puts ""
puts "PHY receive inputs by lane (ps): the chains' delay at SS against the insertion less 40 ps, the worst"
puts "slack with and without them at SS / FF, and the mean insertion under which no chain would be needed"
puts [format "%-5s %8s %9s %13s %11s %10s %14s %16s %14s" lane buffers "area um2" "insertion-40" "chain mean" "chain max" "with" "without" "chain-free"]
foreach lane {0 1 2 3 4 5 6 7} {
    set members [expr {[dict exists $lane_buffers $lane] ? [lsort -unique [dict get $lane_buffers $lane]] : {}}]
    set area 0.0
    foreach name $members {
        set area [expr {$area + [dict get $hold_area $name]}]
    }
    set sinks [expr {[dict exists $lane_sinks $lane] ? [dict keys [dict get $lane_sinks $lane]] : {}}]
    if {![llength $sinks] || ![dict exists $insertion $lane]} {
        puts [format "%-5s %8d %9.1f" $lane [llength $members] $area]
        continue
    }
    set delays [lmap sink $sinks {lindex [dict get $sink_slack $sink slow] 2}]
    set with {}
    set without {}
    set free {}
    foreach scene $scenes {
        set scene_sinks [lmap sink $sinks {expr {[dict exists $sink_slack $sink $scene] ? $sink : [continue]}}]
        set worst_with [tcl::mathfunc::min {*}[lmap sink $scene_sinks {lindex [dict get $sink_slack $sink $scene] 0}]]
        set worst_without [tcl::mathfunc::min {*}[lmap sink $scene_sinks {lindex [dict get $sink_slack $sink $scene] 1}]]
        lappend with [ps $worst_with]
        lappend without [ps $worst_without]
        lappend free [ps [expr {[lindex [dict get $insertion $lane $scene] 1] + $worst_without - $margin}]]
    }
    puts [format "%-5s %8d %9.1f %13s %11s %10s %14s %16s %14s" $lane [llength $members] $area \
        [ps [expr {[lindex [dict get $insertion $lane slow] 1] - 40e-12}]] \
        [ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]] [ps [tcl::mathfunc::max {*}$delays]] \
        [join $with " / "] [join $without " / "] [join $free " / "]]
}

# Where each lane's tree runs: its pin, its gate, every register and the
# registers that the PHY inputs reach
puts ""
puts [format "%-14s %-13s %-14s %-32s %s" clock pin gate "registers (um)" "PHY input registers (um)"]
dict for {clock places} $tree_place {
    regexp {_([0-7])$} $clock -> lane
    set endpoints {}
    if {[dict exists $lane_sinks $lane]} {
        set endpoints [lsort -unique [lmap sink [dict keys [dict get $lane_sinks $lane]] {lindex [dict get $sink_use $sink] 2}]]
    }
    puts [format "%-14s %-13s %-14s %-32s %s" $clock {*}$places [box $endpoints]]
}

# The PHY receive path that needs the longest chain, with its clock
set longest ""
dict for {lane sinks} $lane_sinks {
    foreach sink [dict keys $sinks] {
        if {$longest eq "" || [lindex [dict get $sink_slack $sink slow] 2] > [lindex [dict get $sink_slack $longest slow] 2]} {
            set longest $sink
        }
    }
}
if {$longest ne ""} {
    set endpoint [lindex [dict get $sink_use $longest] 2]
    set clock [lindex [worst_min $longest slow] 2]
    puts ""
    puts "PHY receive path with the longest hold chain, at SS"
    report_checks -path_delay min -to $endpoint -path_group $clock -scenes slow -format full_clock_expanded -digits 1
}

finish
