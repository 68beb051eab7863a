# Flat timing of link_slice with its four partitions, one mode and corner per sta session

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "flat timing $::mode $::corner: fail ([llength $::failures] problems)"
        exit 1
    }
    puts "flat timing $::mode $::corner: pass"
    exit 0
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Runs a step with its messages captured, so that warnings can fail the check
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

    # A cell that no library or netlist defines becomes a black box with only a warning
    set text [captured {
        foreach netlist $netlists {
            read_verilog $netlist
        }
        link_design $::env(CHECK_TOP)
    }]
    judge_messages netlist $text

    # The top's parasitics, then each partition's under its instance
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
    set loadless 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set loads 0
        if {$pin ne "NULL" && [$pin net] ne "NULL"} {
            set pins [[$pin net] connected_pin_iterator]
            while {[$pins has_next]} {
                incr loads [[$pins next] is_load]
            }
            $pins finish
        }
        if {$loads} {
            incr unannotated
        } else {
            incr loadless
        }
    }
    puts "parasitics: $unannotated unannotated drivers with loads, $loadless without a load"
    if {$unannotated} {
        fail "$unannotated nets without parasitics"
    }

    # The top's SDC for this mode, on built trees. at_mean_arrival then takes
    # its reference pins from every register of both levels, except for the
    # top's scan ports, which keep the top's own (scan_reference.tcl).
    set ::clock_tree_built 1
    if {[info exists ::env(SCAN_REFERENCE)] && $::env(SCAN_REFERENCE) ne ""} {
        set ::scan_reference $::env(SCAN_REFERENCE)
        puts "scan reference: $::scan_reference"
    } elseif {$mode eq "shift"} {
        fail "no scan reference register from the top alone"
    }
    set text [captured {
        foreach file $constraints {
            read_sdc $file
        }
    }]
    # OpenSTA notes that the asynchronous clocks have no common period (1010)
    judge_messages sdc $text "Warning 1010:*"
    set_propagated_clock [all_clocks]

    # Every clock reaches registers, at the top and inside each partition
    set reached {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            if {[incr unclocked] <= 10} {
                puts "no clock: [get_full_name $pin]"
            }
            continue
        }
        set level top
        regexp {^(u_port[0-9]+)/} [get_full_name $pin] -> level
        foreach clock $clocks {
            dict incr reached [list [get_name $clock] $level]
        }
    }
    puts [format "%-22s %8s %8s %8s %8s %8s" clock top u_port0 u_port1 u_port2 u_port3]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set row [format %-22s $clock]
        set total 0
        foreach level {top u_port0 u_port1 u_port2 u_port3} {
            set key [list $clock $level]
            set count [expr {[dict exists $reached $key] ? [dict get $reached $key] : 0}]
            append row [format " %8d" $count]
            incr total $count
        }
        puts $row
        if {!$total} {
            fail "clock $clock reaches no register"
        }
    }
    puts "register clock pins without a clock: $unclocked"
    if {$unclocked} {
        fail "$unclocked register clock pins without a clock"
    }

    # Worst slack by launch and capture clock
    set worst [sta::worst_slack_cmd $side]
    puts "worst $check slack: [ps $worst] ps"
    set worst_by_pair {}
    set paths_by_pair {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        set pair [list [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]]
        set slack [$end slack]
        if {![dict exists $worst_by_pair $pair] || $slack < [dict get $worst_by_pair $pair]} {
            dict set worst_by_pair $pair $slack
        }
        dict incr paths_by_pair $pair
    }
    puts [format "%-22s %-22s %10s %8s" launch capture "slack ps" endpoints]
    foreach pair [lsort -index 0 [lsort -index 1 [dict keys $worst_by_pair]]] {
        puts [format "%-22s %-22s %10s %8d" {*}$pair [ps [dict get $worst_by_pair $pair]] [dict get $paths_by_pair $pair]]
    }

    # Paths across each partition's edge
    foreach port {0 1 2 3} {
        set edge [get_pins u_port$port/*]
        set ends [sta::find_timing_paths -path_delay $side -through $edge -group_path_count 1 -endpoint_path_count 1]
        set slack inf
        foreach end $ends {
            set slack [expr {min($slack, [$end slack])}]
        }
        puts "across u_port$port: worst $check slack [expr {$slack eq "inf" ? "none" : "[ps $slack] ps"}] ([llength $ends] path groups)"
        if {![llength $ends]} {
            fail "no timed path across u_port$port"
        }
    }

    # Scan ports in shift mode, into the first flop of each chain and out of the last
    if {$mode eq "shift"} {
        foreach {label direction ports} {inputs -from {scan_in* port*_scan_in*} outputs -to {scan_out* port*_scan_out*}} {
            set ends [sta::find_timing_paths -path_delay $side $direction [get_ports $ports] -group_path_count 1 -endpoint_path_count 1]
            set found none
            set least inf
            foreach end $ends {
                if {[$end slack] < $least} {
                    set least [$end slack]
                    set found "[ps $least] ps, [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
                }
            }
            puts "worst $check slack at the scan $label: $found"
        }
    }

    puts ""
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout}
    foreach port {0 1 2 3} {
        report_checks -path_delay $side -through [get_pins u_port$port/*] -group_path_count 1
    }

    if {$worst < 0} {
        fail "worst $check slack [ps $worst] ps"
    }
} message]} {
    fail "error: $message"
}

finish
