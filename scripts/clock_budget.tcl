# Clock insertion and skew at SS against the budgets, on the partition, the top or flat
#
# A sink is the clock pin of a register or SRAM; clock gates are not sinks.
# Insertion is the late arrival of the rising source edge at the sink, counted
# from the clock's pin at the level's edge with the SDC's driving cell on it
# (in the partition, lclk from the cells behind its pin), and skew is the spread of those
# arrivals. Flat, each lclk is also judged
# inside its partition, from the first cell that the partition's lclk pin
# drives, and across both levels.

set level $::env(CHECK_LEVEL)
set failures {}

# Budgets in ps by kind of clock: insertion, skew within a level, skew across levels
set budgets {
    rx   {350 80 80}
    hclk {350 80 80}
    lclk {595 80 100}
}
# lclk inside the partition, and the top's share up to the partition's pin
set partition_insertion 330
set top_share 265

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "clock budget $::level: fail ([llength $::failures] problems)"
        exit 1
    }
    puts "clock budget $::level: pass"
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

# Latest arrival at a pin of the given clock's rising edge, in ps; empty if none
proc late_arrival {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^]max (\S+) \^} [$path tag] -> name] || $name ne $clock} {
                    continue
                }
                if {$latest eq "" || [$path arrival] > $latest} {
                    set latest [$path arrival]
                }
            }
            $paths finish
        }
    }
    return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

proc kind {clock} {
    if {[string match *phy_rx_clk_* $clock]} {
        return rx
    }
    if {[string match *lclk $clock]} {
        return lclk
    }
    if {$clock eq "hclk"} {
        return hclk
    }
    return ""
}

set rows {}
proc judge {clock where arrivals insertion_limit skew_limit} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    set verdict pass
    if {$high > $insertion_limit || ($skew_limit ne "-" && $skew > $skew_limit)} {
        set verdict fail
        fail [format "%s %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $clock $where $high $insertion_limit $skew $skew_limit]
    }
    lappend ::rows [list $clock $where [llength $arrivals] [format %.1f $low] [format %.1f $high] [format %.1f $skew] $insertion_limit $skew_limit $verdict]
}

# Inputs
set libraries $::env(CHECK_LIBS)
set netlists $::env(CHECK_NETLISTS)
set parasitics $::env(CHECK_SPEFS)
set constraints $::env(CHECK_SDC)
foreach file [concat $libraries $netlists [lmap {path spef} $parasitics {set spef}]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
cd $::env(PROJECT_DIR)
foreach file $constraints {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures]} {
    finish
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
        foreach file $constraints {
            read_sdc $file
        }
    }]
    # OpenSTA notes that the asynchronous clocks have no common period (1010)
    judge_messages sdc $text "Warning 1010:*"
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    # Sinks by clock and level. In the top alone a partition is its view, and
    # its lclk pin is where the top's share of the budget ends.
    set sinks {}
    set edges {}
    set unclocked 0
    set held 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
        if {[string match ICG* $cell]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        # A clock pin that the mode's case analysis holds (a partition's
        # scan_clk in func mode) has no clock by intent
        if {![llength $clocks] && [sta::pin_sim_logic_value $pin] in {0 1}} {
            incr held
            continue
        }
        if {![llength $clocks]} {
            if {[incr unclocked] <= 10} {
                puts "no clock: [get_full_name $pin]"
            }
            continue
        }
        set name [get_full_name $pin]
        set where top
        if {$level eq "port"} {
            set where partition
        } elseif {[regexp {^(u_port[0-9]+)/} $name -> instance]} {
            set where $instance
        }
        foreach clock $clocks {
            set arrival [late_arrival $pin $clock]
            if {$arrival eq ""} {
                fail "no arrival of $clock at $name"
                continue
            }
            if {$cell eq "link_port"} {
                dict lappend edges $clock $arrival
            } else {
                dict lappend sinks [list $clock $where] $arrival
            }
        }
    }
    puts "register clock pins without a clock: $unclocked, held constant: $held"
    if {$unclocked} {
        fail "$unclocked register clock pins without a clock"
    }

    set levels_by_clock {}
    dict for {key arrivals} $sinks {
        dict set levels_by_clock {*}$key $arrivals
    }
    foreach clock [lsort -dictionary [dict keys $levels_by_clock]] {
        set type [kind $clock]
        if {$type eq ""} {
            continue
        }
        lassign [dict get $budgets $type] insertion_limit skew_limit across_limit
        set levels [dict get $levels_by_clock $clock]
        # The SDC's driving cell on the partition's lclk pin stands for the
        # top's last buffer, which the top's share already counts, so the
        # partition's part starts at the cells that the pin drives, as flat.
        if {$type eq "lclk" && $level eq "port"} {
            set insertion_limit $partition_insertion
            set entry {}
            foreach pin [get_pins -quiet -of_objects [get_nets lclk]] {
                lappend entry [late_arrival $pin $clock]
            }
            set entry [lsearch -all -inline -not $entry {}]
            if {![llength $entry]} {
                fail "no arrival of $clock at the cells behind the lclk pin"
                continue
            }
            set start [tcl::mathfunc::min {*}$entry]
            puts [format "lclk at the cells behind the partition's pin: %.1f ps" $start]
            dict set levels partition [lmap arrival [dict get $levels partition] {expr {$arrival - $start}}]
        }
        set everywhere {}
        dict for {where arrivals} $levels {
            judge $clock $where $arrivals $insertion_limit $skew_limit
            lappend everywhere {*}$arrivals
        }
        if {[dict size $levels] > 1} {
            judge $clock "all levels" $everywhere $insertion_limit $across_limit
        }

        # Flat: the partition's part of each lclk, from the first cells inside
        if {$type eq "lclk" && $level eq "flat"} {
            dict for {where arrivals} $levels {
                if {$where eq "top"} {
                    continue
                }
                set entry {}
                foreach pin [get_pins -quiet -of_objects [get_nets $where/lclk]] {
                    if {[$pin is_leaf]} {
                        lappend entry [late_arrival $pin $clock]
                    }
                }
                set entry [lsearch -all -inline -not $entry {}]
                if {![llength $entry]} {
                    fail "no arrival of $clock at the cells behind $where/lclk"
                    continue
                }
                set start [tcl::mathfunc::min {*}$entry]
                judge $clock "inside $where" [lmap arrival $arrivals {expr {$arrival - $start}}] $partition_insertion -
            }
        }
    }

    # Top alone: arrival at each partition's lclk pin against the top's share
    dict for {clock arrivals} $edges {
        if {[kind $clock] eq "lclk"} {
            judge $clock "partition pin" $arrivals $top_share -
        }
    }
    if {![llength $rows]} {
        fail "no clock sinks found"
    }

    puts ""
    puts [format "%-20s %-16s %6s %8s %8s %8s %10s %8s %s" clock sinks count "min ps" "max ps" "skew ps" "limit ps" "skew max" result]
    foreach row $rows {
        puts [format "%-20s %-16s %6s %8s %8s %8s %10s %8s %s" {*}$row]
    }
} message]} {
    fail "error: $message"
}

finish
