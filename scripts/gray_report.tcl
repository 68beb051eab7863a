# Gray buses into sync_bits: spread of the bits at the first stage and their delay, one corner per sta session
#
# The first stages are found by their names in the sync_bits wrapper and
# grouped by synchronizer, and a synchronizer that matches GRAY_SYNCS is a Gray
# bus. Each bit's late arrival at D counts from its source register's clock
# edge, latency included, and its delay is that arrival less the clock's late
# arrival at the source. Bits are compared at one derate, since the derates
# apply to every bit alike.
#
# Each session also writes its rows to GRAY_ROWS. Run with GRAY_DOCUMENT set,
# the script reads the rows of every corner instead and writes them as one
# reStructuredText report.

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

# reStructuredText simple table, one line per row
proc rst_table {headers rows} {
    set widths [lmap header $headers {string length $header}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines {}
    foreach row [concat [list $headers] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    return [join [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule] \n]
}

proc wrapped {text {width 78}} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc layout_name {netlist} {
    if {[regexp {/results/[^/]+/([^/]+)/([^/]+)/[^/]+$} $netlist -> design variant]} {
        return "$design variant $variant"
    }
    if {[regexp {/signoff/([^/]+)/layout/[^/]+$} $netlist -> design]} {
        return "$design as its sign-off run copied it"
    }
    return [file tail $netlist]
}

# Document: the rows of every corner's session in one report
if {[info exists ::env(GRAY_DOCUMENT)]} {
    set corner document
    set document $::env(GRAY_DOCUMENT)
    set note [expr {[info exists ::env(GRAY_LAYOUT_NOTE)] ? [string trim $::env(GRAY_LAYOUT_NOTE)] : ""}]
    if {$note eq ""} {
        fail "GRAY_LAYOUT_NOTE is empty, so the report can't name its layouts"
    }
    set sessions {}
    foreach rows_file $::env(GRAY_ROWS) {
        if {![file readable $rows_file]} {
            fail "missing rows $rows_file (its session stopped before the table)"
            continue
        }
        set channel [open $rows_file]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
        if {[lindex $lines end] ne "end"} {
            fail "$rows_file has no end line"
            continue
        }
        set session [dict create rows {} failures {} netlists {} constraints {}]
        foreach line [lrange $lines 0 end-1] {
            if {[catch {llength $line}] || [llength $line] < 2} {
                fail "$rows_file: unparsed line: $line"
                continue
            }
            set value [lindex $line 1]
            switch -- [lindex $line 0] {
                corner - level - expected {
                    dict set session [lindex $line 0] $value
                }
                netlist - sdc {
                    dict lappend session [expr {[lindex $line 0] eq "sdc" ? "constraints" : "netlists"}] $value
                }
                fail {
                    dict lappend session failures $value
                }
                row {
                    if {[llength $line] != 10} {
                        fail "$rows_file: unparsed row: $line"
                        continue
                    }
                    dict set session rows $value [lrange $line 2 end]
                }
                default {
                    fail "$rows_file: unparsed line: $line"
                }
            }
        }
        if {![dict exists $session corner] || ![dict exists $session level] || ![dict exists $session expected]} {
            fail "$rows_file lacks its corner, level or expected count"
            continue
        }
        if {[dict exists $sessions [dict get $session corner]]} {
            fail "corner [dict get $session corner] given twice"
            continue
        }
        dict set sessions [dict get $session corner] $session
    }
    if {[dict size $sessions] < 2} {
        fail "[dict size $sessions] corners read, both SS and FF needed"
    }
    if {[llength $failures]} {
        finish
    }

    # Every corner must have timed the same buses on the same files
    set corners [dict keys $sessions]
    set first [dict get $sessions [lindex $corners 0]]
    set buses [lsort -dictionary [dict keys [dict get $first rows]]]
    foreach other [lrange $corners 1 end] {
        set session [dict get $sessions $other]
        foreach key {level expected netlists constraints} {
            if {[dict get $session $key] ne [dict get $first $key]} {
                fail "$key differs between [lindex $corners 0] and $other"
            }
        }
        if {[lsort -dictionary [dict keys [dict get $session rows]]] ne $buses} {
            fail "the buses of $other differ from those of [lindex $corners 0]"
            finish
        }
        foreach bus $buses {
            if {[lrange [dict get $session rows $bus] 0 2] ne [lrange [dict get $first rows $bus] 0 2]} {
                fail "$bus has other clocks or bits at $other"
            }
        }
    }
    if {![llength $buses]} {
        fail "no buses in the rows"
    }
    if {[llength $failures]} {
        finish
    }

    set level [dict get $first level]
    set level_text [dict get {
        port "the partition ``link_port`` alone"
        slice "the top ``link_slice`` alone, on the partition's views"
        flat "both levels, read flat (``link_slice`` with its four partitions)"
    } $level]
    set layouts [join [lmap netlist [dict get $first netlists] {layout_name $netlist}] " and "]

    # Worst bit spread and delay by corner
    set summary {}
    set passed_everywhere 0
    foreach bus $buses {
        set everywhere 1
        foreach corner_name $corners {
            if {[lindex [dict get $sessions $corner_name rows $bus] end] ne "pass"} {
                set everywhere 0
            }
        }
        incr passed_everywhere $everywhere
    }
    foreach corner_name $corners {
        set session [dict get $sessions $corner_name]
        set passed 0
        set worst_spread {}
        set worst_delay {}
        foreach bus $buses {
            lassign [dict get $session rows $bus] source destination width spread delay spread_limit delay_limit verdict
            if {$verdict eq "pass"} {
                incr passed
            }
            if {$spread ne "-" && ($worst_spread eq "" || $spread > [lindex $worst_spread 0])} {
                set worst_spread [list $spread $bus]
            }
            if {$delay ne "-" && ($worst_delay eq "" || $delay > [lindex $worst_delay 0])} {
                set worst_delay [list $delay $bus $delay_limit]
            }
        }
        if {$worst_spread eq "" || $worst_delay eq ""} {
            fail "no bus at $corner_name has a spread and a delay"
            finish
        }
        lappend summary [list $corner_name [llength $buses] $passed [lindex $worst_spread 0] "``[lindex $worst_spread 1]``" \
            "[lindex $worst_delay 0] ([lindex $worst_delay 2])" "``[lindex $worst_delay 1]``"]
    }

    set headers {bus "source clock" "destination clock" bits}
    foreach corner_name $corners {
        lappend headers "spread $corner_name" "delay $corner_name"
    }
    lappend headers "delay limit" result
    set table {}
    foreach bus $buses {
        set row [list "``$bus``" {*}[lrange [dict get $first rows $bus] 0 2]]
        set failed_at {}
        set limit -
        foreach corner_name $corners {
            lassign [dict get $sessions $corner_name rows $bus] source destination width spread delay spread_limit delay_limit verdict
            lappend row $spread $delay
            if {$delay_limit ne "-"} {
                set limit $delay_limit
            }
            if {$verdict ne "pass"} {
                lappend failed_at $corner_name
            }
        }
        lappend row $limit [expr {[llength $failed_at] ? "fail at [join $failed_at {, }]" : "pass"}]
        lappend table $row
    }

    set text {}
    lappend text ".. Generated by scripts/gray_report.tcl (make gray-report CHECK_LEVEL=$level) on $layouts, from $note."
    lappend text ""
    lappend text "Gray bus report"
    lappend text "==============="
    lappend text ""
    set constraint_names [join [lmap file [dict get $first constraints] {set file "``$file``"}] {, }]
    set spread_bound [lindex [dict get $first rows [lindex $buses 0]] 5]
    if {[llength [dict get $first netlists]] > 1} {
        set files "routed netlists and their extraction"
        set layout_text "The layouts are $layouts"
    } else {
        set files "routed netlist and its extraction"
        set layout_text "The layout is $layouts"
    }
    lappend text [wrapped "Every Gray bus of $level_text, timed on the $files at [join $corners { and }] with the functional constraints ($constraint_names). $layout_text, from $note."]
    lappend text ""
    lappend text [wrapped "A bit's arrival is its late arrival at the first synchronizer stage from its source clock's rising edge, clock latency included, and its delay is that arrival less the clock's arrival at the source register. A bus passes when the arrivals of its bits spread by at most $spread_bound ps and no bit's delay exceeds 0.8 of the faster of its two clock periods, rounded down. Times are in ps."]
    lappend text ""
    set count_text [expr {$passed_everywhere == [llength $buses] ? "All [llength $buses] buses" : "$passed_everywhere of the [llength $buses] buses"}]
    set count_text "$count_text pass at [join $corners { and }]."
    if {[llength $buses] != [dict get $first expected]} {
        append count_text " The check expects [dict get $first expected] buses, so the count fails."
    }
    lappend text [wrapped $count_text]
    lappend text ""
    lappend text [rst_table {corner buses passed "worst spread" bus "worst delay (limit)" bus} $summary]
    lappend text ""
    lappend text [rst_table $headers $table]
    set messages {}
    foreach corner_name $corners {
        foreach message [dict get $sessions $corner_name failures] {
            lappend messages "* $corner_name: $message"
        }
    }
    if {[llength $messages]} {
        lappend text ""
        lappend text "Failures"
        lappend text "--------"
        lappend text ""
        lappend text {*}$messages
    }

    # Written to a scratch file first, so a stopped run leaves the last report whole
    set scratch $document.partial
    set channel [open $scratch w]
    puts $channel [join $text \n]
    close $channel
    file rename -force $scratch $document
    puts "written $document: [llength $buses] buses, $passed_everywhere pass at every corner"
    finish
}

set corner $::env(CHECK_CORNER)
set patterns $::env(GRAY_SYNCS)
set expected $::env(GRAY_BUSES)
set spread_limit 100.0
set rows_file $::env(GRAY_ROWS)
file delete -force $rows_file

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
            set source [expr {[llength $sources] ? [join $sources ,] : "-"}]
            set destination [expr {[llength $destinations] ? [join $destinations ,] : "-"}]
            lappend rows [list $bus $source $destination $width - - [format %.0f $spread_limit] - fail]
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
        lappend rows [list $bus $sources $destinations $width [format %.1f $spread] [format %.1f $worst] \
            [format %.0f $spread_limit] [format %.0f $delay_limit] $verdict]
    }

    puts ""
    puts [format "%-50s %-6s %-20s %-20s %4s %10s %10s %10s %s" bus corner "source clock" "destination clock" bits "spread ps" "delay ps" "limits ps" result]
    foreach row $rows {
        lassign $row bus source destination width spread worst spread_bound delay_bound verdict
        puts [format "%-50s %-6s %-20s %-20s %4s %10s %10s %10s %s" $bus $corner $source $destination $width $spread $worst \
            $spread_bound/$delay_bound $verdict]
    }

    # Rows for the report of both corners
    set channel [open $rows_file w]
    puts $channel [list corner $corner]
    puts $channel [list level $::env(CHECK_LEVEL)]
    puts $channel [list expected $expected]
    foreach netlist $netlists {
        puts $channel [list netlist $netlist]
    }
    foreach file $constraints {
        puts $channel [list sdc $file]
    }
    foreach row $rows {
        puts $channel [list row {*}$row]
    }
    foreach message $failures {
        puts $channel [list fail $message]
    }
    puts $channel end
    close $channel
} message]} {
    fail "error: $message"
}

finish
