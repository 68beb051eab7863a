# Gray buses into sync_bits: spread of the bits at the first stage and their delay, one corner per sta session
#
# The first stages are found by their names in the sync_bits wrapper and
# grouped by synchronizer, and a synchronizer that matches GRAY_SYNCS is a Gray
# bus. Each bit's late arrival at D counts from its source register's clock
# edge, latency included, and its delay is that arrival less the clock's late
# arrival at the source. Bits are compared at one derate, since the derates
# apply to every bit alike.

set corner $::env(CHECK_CORNER)
set patterns $::env(GRAY_SYNCS)
set expected $::env(GRAY_BUSES)
set spread_limit 100.0
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "gray report $::corner: fail ([llength $::failures] problems)"
        exit 1
    }
    puts "gray report $::corner: pass"
    exit 0
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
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

# Latest arrival at a pin of the given clock's rising edge, in seconds; empty if none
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
    return $latest
}

proc clock_names {pin} {
    return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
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

    # Port delays don't reach these paths, so the SDC is read as before the
    # tree, which skips the slow search for reference pins, and the clocks are
    # propagated afterwards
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

    # First stages by synchronizer
    set synchronizers {}
    foreach cell [get_cells -hierarchical *g_bit*u_first] {
        set name [get_full_name $cell]
        if {![regexp {^(.*)/g_bit\[([0-9]+)\]\.u_first$} $name -> sync bit]} {
            fail "first stage $name outside a sync_bits"
            continue
        }
        dict set synchronizers $sync $bit $cell
    }
    set buses {}
    set others 0
    dict for {sync bits} $synchronizers {
        set leaf [lindex [split $sync /] end]
        set gray 0
        foreach pattern $patterns {
            if {[string match $pattern $leaf]} {
                set gray 1
            }
        }
        if {$gray} {
            lappend buses $sync
        } else {
            incr others
        }
    }
    puts "synchronizers: [dict size $synchronizers], Gray buses: [llength $buses] (expected $expected), others: $others"
    if {[llength $buses] != $expected} {
        fail "[llength $buses] Gray buses found, $expected expected"
    }

    # A bus that lost its top bits is narrower than the others of its name
    set widths {}
    foreach bus $buses {
        dict lappend widths [lindex [split $bus /] end] [dict size [dict get $synchronizers $bus]]
    }

    set rows {}
    foreach bus [lsort -dictionary $buses] {
        set bits [dict get $synchronizers $bus]
        set width [dict size $bits]
        set problems {}
        set widest [tcl::mathfunc::max {*}[dict get $widths [lindex [split $bus /] end]]]
        if {$width < $widest} {
            lappend problems "$width bits where others of its name have $widest"
        }
        set sources {}
        set destinations {}
        set arrivals {}
        set delays {}
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $bits $bit]} {
                lappend problems "bit $bit missing"
                continue
            }
            set cell [dict get $bits $bit]
            set data [$cell find_pin D]
            set capture [$cell find_pin CLK]
            if {$data eq "NULL" || $capture eq "NULL"} {
                lappend problems "bit $bit has no D or CLK pin"
                continue
            }
            set starts [lsearch -all -inline -not [get_fanin -to $data -startpoints_only -flat] {}]
            if {[llength $starts] != 1} {
                lappend problems "bit $bit has [llength $starts] start points"
                continue
            }
            set launch [lindex $starts 0]
            set source_clocks [clock_names $launch]
            set destination_clocks [clock_names $capture]
            if {[llength $source_clocks] != 1 || [llength $destination_clocks] != 1} {
                lappend problems "bit $bit has source clocks {$source_clocks} and destination clocks {$destination_clocks}"
                continue
            }
            lappend sources {*}$source_clocks
            lappend destinations {*}$destination_clocks
            set arrival [late_arrival $data $source_clocks]
            set edge [late_arrival $launch $source_clocks]
            if {$arrival eq "" || $edge eq ""} {
                lappend problems "bit $bit has no arrival from $source_clocks"
                continue
            }
            lappend arrivals [ps $arrival]
            lappend delays [ps [expr {$arrival - $edge}]]
        }
        set sources [lsort -unique $sources]
        set destinations [lsort -unique $destinations]
        if {[llength $sources] > 1 || [llength $destinations] > 1} {
            lappend problems "bits on several clocks"
        }
        if {[llength $problems] || ![llength $arrivals]} {
            fail "$bus: [join $problems {, }]"
            lappend rows [list $bus [join $sources ,] [join $destinations ,] $width - - - fail]
            continue
        }
        set periods [lmap clock [concat $sources $destinations] {[get_clocks $clock] period}]
        set delay_limit [expr {floor(0.8 * [ps [tcl::mathfunc::min {*}$periods]])}]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set worst [tcl::mathfunc::max {*}$delays]
        set verdict pass
        if {$spread > $spread_limit || $worst > $delay_limit} {
            set verdict fail
            fail [format "%s: spread %.1f ps (limit %.0f), worst delay %.1f ps (limit %.0f)" $bus $spread $spread_limit $worst $delay_limit]
        }
        lappend rows [list $bus $sources $destinations $width [format %.1f $spread] [format %.1f $worst] [format "%.0f/%.0f" $spread_limit $delay_limit] $verdict]
    }

    puts ""
    puts [format "%-50s %-6s %-20s %-20s %4s %10s %10s %10s %s" bus corner "source clock" "destination clock" bits "spread ps" "delay ps" "limits ps" result]
    foreach row $rows {
        lassign $row bus source destination width spread worst limits verdict
        puts [format "%-50s %-6s %-20s %-20s %4s %10s %10s %10s %s" $bus $corner $source $destination $width $spread $worst $limits $verdict]
    }
} message]} {
    fail "error: $message"
}

finish
