# Slew at every clock-network pin against the SDC's clock-path limits, one mode and corner
#
# The limits are those that set_max_transition puts on clock paths, in the
# mode's SDC or in the level's flow SDC (CLOCK_SLEW_SDC), which the tree was
# built to. A level whose SDCs set none has nothing to check.

set level $::env(CHECK_LEVEL)
set session "$level $::env(CHECK_MODE) $::env(CHECK_CORNER)"
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

# The last line names the worst pin over the limit when there is one
set over_summary ""

proc finish {} {
    set count [llength $::failures]
    if {$::over_summary ne ""} {
        set others [lsearch -all -inline -exact -not $::failures $::over_summary]
        set line $::over_summary
        if {[llength $others] == 1} {
            append line ", and [lindex $others 0]"
        } elseif {[llength $others]} {
            append line ", and [llength $others] other problems, the first: [lindex $others 0]"
        }
        puts "clock slew $::session: FAIL, $line"
        exit 1
    }
    if {$count == 1} {
        puts "clock slew $::session: FAIL, [lindex $::failures 0]"
        exit 1
    } elseif {$count} {
        puts "clock slew $::session: FAIL, $count problems, the first: [lindex $::failures 0]"
        exit 1
    }
    puts "clock slew $::session: pass"
    exit 0
}

proc captured {script {echo 1}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$echo} {
        puts -nonewline $text
    }
    if {$failed} {
        error $message
    }
    return $text
}

# Warnings and errors in captured messages, less those that match skip, as one failure
proc judge_messages {step text {skip {}}} {
    set lines {}
    foreach line [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}] {
        if {$skip eq "" || ![string match $skip $line]} {
            lappend lines $line
        }
    }
    if {[llength $lines]} {
        fail "$step: [llength $lines] warnings, the first: [lindex $lines 0]"
    }
}

# set_max_transition commands of an SDC and of the files that it sources.
# A limit or a source inside a loop, a condition or a procedure can't be
# read from the text, so it fails rather than being left out.
proc limit_commands {file} {
    if {![file readable $file]} {
        fail "missing file $file"
        return {}
    }
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set found {}
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {$command eq ""} {
            set first $number
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $command -> path]} {
            if {[regexp {[$\[]} $path]} {
                fail "$file:$first: source of a computed path, not read: [string trim $command]"
            } else {
                lappend found {*}[limit_commands $path]
            }
        } elseif {[regexp {^\s*set_max_transition\s} $command]} {
            lappend found [list $file $first [string trim $command]]
        } elseif {[string first set_max_transition $command] >= 0} {
            fail "$file:$first: set_max_transition inside another command, not read"
        } elseif {[regexp {(^|[\[\{;\n])\s*source\s} $command]} {
            fail "$file:$first: source inside another command, not read"
        }
        set command ""
    }
    if {$command ne ""} {
        fail "$file: incomplete command at line $first"
    }
    return $found
}

# Inputs
cd $::env(PROJECT_DIR)
set mode_sdcs $::env(CHECK_SDC)
set limit_sdc $::env(CLOCK_SLEW_SDC)
set commands {}
foreach file [concat $mode_sdcs $limit_sdc] {
    lappend commands {*}[limit_commands $file]
}
if {[llength $failures]} {
    finish
}
if {![llength $commands]} {
    puts "clock slew $level: no set_max_transition in [join [concat $mode_sdcs $limit_sdc] {, }] or the files they source, so no clock-path limit to check"
    finish
}

set libraries $::env(CHECK_LIBS)
set netlists $::env(CHECK_NETLISTS)
set parasitics $::env(CHECK_SPEFS)
foreach file [concat $libraries $netlists [lmap {path spef} $parasitics {set spef}]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures]} {
    finish
}

# Clock-path limits in ps by clock and edge, as set_max_transition hands them
# to the timer
set limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_timer
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [get_name $clock]
        set edges [expr {$rise_fall eq "rise_fall" ? {rise fall} : $rise_fall}]
        foreach edge $edges {
            set value [expr {$slew * 1e12}]
            if {![dict exists $::limits $name $edge] || $value < [dict get $::limits $name $edge]} {
                dict set ::limits $name $edge $value
            }
        }
    }
    ::sta::set_slew_limit_clk_timer $clock $rise_fall $path_type $min_max $slew
}

if {[catch {
    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }
    set text [captured {
        foreach netlist $netlists {
            read_verilog $netlist
        }
        link_design $::env(CHECK_TOP)
    }]
    judge_messages netlist $text
    set text [captured {
        foreach {path spef} $parasitics {
            if {$path eq "-"} {
                read_spef $spef
            } else {
                read_spef -path $path $spef
            }
        }
    }]
    judge_messages spef $text

    # Drivers without any load (tie cells left over, dummy clock loads) have no net to annotate
    set text [captured {
        report_parasitic_annotation -report_unannotated
    } 0]
    set unannotated 0
    foreach line [lrange [split $text \n] 1 end] {
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} {
            continue
        }
        set pins [[$pin net] connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                incr unannotated
                break
            }
        }
        $pins finish
    }
    if {$unannotated} {
        fail "$unannotated nets without parasitics"
    }

    # Port delays don't matter here, so the SDC is read as before the tree,
    # which skips the slow search for reference pins
    set ::clock_tree_built 0
    set text [captured {
        foreach file $mode_sdcs {
            read_sdc $file
        }
    }]
    # OpenSTA notes that the asynchronous clocks have no common period (1010)
    judge_messages sdc $text "Warning 1010:*"

    # The limit SDC's own commands, on this mode's clocks
    foreach entry $commands {
        lassign $entry file line command
        if {[catch {captured {uplevel #0 $command}} message]} {
            fail "$file:$line: $command: $message"
        } else {
            judge_messages "$file:$line" $message
        }
    }
    if {![dict size $limits]} {
        puts "clock slew $level: the set_max_transition commands of [join [concat $mode_sdcs $limit_sdc] {, }] limit no clock path of this mode"
        finish
    }
    set by_value {}
    dict for {clock edges} $limits {
        set text {}
        dict for {edge value} $edges {
            lappend text [format "%s %.1f ps" $edge $value]
        }
        dict lappend by_value [join $text ", "] $clock
    }
    dict for {text clocks} $by_value {
        puts "limit $text on the clock paths of [llength $clocks] clocks: [lsort -dictionary $clocks]"
    }
    set_propagated_clock [all_clocks]
    sta::find_timing_cmd 1

    # Clock network: from each limited clock's sources across nets to the pins
    # that carry a clock, and through every cell with an output that carries
    # one. An input pin without such an output is a sink.
    set queue {}
    foreach clock [dict keys $limits] {
        lappend queue {*}[get_property [get_clocks $clock] sources]
    }
    set visited {}
    set pins {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set pin [lindex $queue $next]
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $clocks]} {
            continue
        }
        set direction [get_property $pin direction]
        set net NULL
        if {[$pin is_top_level_port]} {
            set kind port
            if {$direction ne "output"} {
                set net [[$pin term] net]
            }
        } elseif {$direction eq "output"} {
            set kind output
            set net [$pin net]
        } else {
            set kind sink
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    set kind input
                    lappend queue $output
                }
            }
        }
        lappend pins [list $pin $kind $clocks]
        if {$net ne "NULL"} {
            set loads [$net connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_top_level_port] || ([$load is_leaf] && [get_property $load direction] ne "output")} {
                    lappend queue $load
                }
            }
            $loads finish
        }
    }
    if {![llength $pins]} {
        fail "no clock-network pins found"
        finish
    }

    # Each pin against the tightest limit of its clocks, edge by edge, and
    # grouped by the cell it belongs to
    set groups {}
    set over {}
    set sinks {}
    foreach entry $pins {
        lassign $entry pin kind clocks
        set name [get_full_name $pin]
        set slews [dict create rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
        set excess ""
        foreach clock $clocks {
            if {![dict exists $limits $clock]} {
                continue
            }
            dict for {edge limit} [dict get $limits $clock] {
                set slew [dict get $slews $edge]
                if {$slew > $limit && ($excess eq "" || $slew - $limit > [lindex $excess 0] - [lindex $excess 2])} {
                    set excess [list $slew $name $limit $edge]
                }
            }
        }

        if {$kind eq "port"} {
            set group "clock port"
        } else {
            set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
            if {$kind eq "sink"} {
                if {$cell eq "link_port"} {
                    set group "partition clock pin"
                } elseif {[string match fakeregfile* $cell]} {
                    set group "SRAM clock pin"
                } else {
                    set group "register clock pin"
                }
                foreach clock $clocks {
                    dict incr sinks $clock
                }
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                set group "buffer, inverter $kind"
            } elseif {[string match ICG* $cell]} {
                set group "clock gate $kind"
            } else {
                set group "mux, logic $kind"
            }
        }

        set worst [tcl::mathfunc::max {*}[dict values $slews]]
        if {![info exists count($group)]} {
            set count($group) 0
            set over_count($group) 0
            set worst_slew($group) $worst
            set worst_pin($group) $name
        }
        incr count($group)
        if {$worst > $worst_slew($group)} {
            set worst_slew($group) $worst
            set worst_pin($group) $name
        }
        if {$excess ne ""} {
            incr over_count($group)
            lappend over $excess
        }
    }

    # Every limited clock must reach a sink
    foreach clock [dict keys $limits] {
        if {![dict exists $sinks $clock]} {
            fail "clock $clock reaches no register, SRAM or partition clock pin"
        }
    }

    puts ""
    puts [format "%-28s %6s %6s %9s  %s" pins count over "worst ps" "worst pin"]
    set worst_group ""
    foreach group [lsort [array names count]] {
        puts [format "%-28s %6d %6d %9.1f  %s" $group $count($group) $over_count($group) $worst_slew($group) $worst_pin($group)]
        if {$worst_group eq "" || $worst_slew($group) > $worst_slew($worst_group)} {
            set worst_group $group
        }
    }
    puts ""
    puts [format "clock slew %s: %d pins read, worst %s %.1f ps, %d over the limit" $session [llength $pins] \
        $worst_pin($worst_group) $worst_slew($worst_group) [llength $over]]

    if {[llength $over]} {
        set over [lsort -real -decreasing -index 0 $over]
        puts ""
        puts "over the limit, worst 20 of [llength $over]:"
        foreach item [lrange $over 0 19] {
            lassign $item slew name limit edge
            puts [format "  %-64s %-4s %7.1f ps, limit %.1f" $name $edge $slew $limit]
        }
        lassign [lindex $over 0] slew name limit
        set summary [format "%d of %d clock-network pins over the limit, worst %s %.1f ps (limit %.1f)" \
            [llength $over] [llength $pins] $name $slew $limit]
        set over_summary $summary
        fail $summary
    }
} message]} {
    fail "error: $message"
}

finish
