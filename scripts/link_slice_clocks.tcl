# link_slice clock arrivals: the top's own sinks and the partitions' pins with
# the latency that their views carry inside

# Clock tree latency of a partition pin from the view of a corner, rise edge
proc ::link_slice_view_latency {corner pin} {
    set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    set view [lsearch -inline -glob $files *link_port_$corner.lib]
    set stream [open $view]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "link_slice clocks: no pin $pin in $view"
    }
    set latency {}
    foreach kind {min max} {
        set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value
        lappend latency $value
    }
    return $latency
}

# Rise arrival of a clock at a pin, in ps: the latest at the slow corner, the
# earliest at the fast one. A register behind a clock mux sees scan_clk too.
proc ::link_slice_arrival {pin clock corner} {
    set min_max [expr {$corner eq "slow" ? "max" : "min"}]
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    return $arrival
}

# Clock pins of the top's registers and SRAMs on a clock, and the partition pins apart
proc ::link_slice_clock_sinks {clock} {
    set own {}
    set partition {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "link_port"} {
            # A partition lists every clock pin under each of its clocks
            foreach pin_clock [get_property $pin clocks] {
                if {[get_name $pin_clock] eq $clock} {
                    lappend partition $pin
                }
            }
        } else {
            lappend own $pin
        }
    }
    return [list $own $partition]
}

proc ::link_slice_spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Insertion and skew at each corner, clock by clock. Partition registers count
# from the pin plus the view's internal latency.
proc ::link_slice_report_clocks {} {
    sta::find_timing_cmd 1
    foreach clock [all_clocks] {
        set clock [get_name $clock]
        if {$clock eq "scan_clk"} {
            continue
        }
        lassign [link_slice_clock_sinks $clock] own partition
        foreach corner {slow fast} {
            set line [format "link_slice clock %-20s %s" $clock $corner]
            if {[llength $own]} {
                set arrivals {}
                foreach pin $own {
                    set arrival [link_slice_arrival $pin $clock $corner]
                    if {$arrival ne ""} {
                        lappend arrivals $arrival
                    }
                }
                lassign [link_slice_spread $arrivals] low high mean
                append line [format "  top %d sinks %.0f to %.0f ps (mean %.0f, skew %.0f)" [llength $arrivals] $low $high $mean [expr {$high - $low}]]
            }
            set reach {}
            foreach pin $partition {
                set arrival [link_slice_arrival $pin $clock $corner]
                lassign [link_slice_view_latency $corner [get_property $pin lib_pin_name]] internal_min internal_max
                lappend reach [expr {$arrival + $internal_min}] [expr {$arrival + $internal_max}]
                append line [format "  %s %.0f ps + %.0f to %.0f" [get_full_name $pin] $arrival $internal_min $internal_max]
            }
            if {[llength $own] && [llength $partition]} {
                lassign [link_slice_spread [concat $arrivals $reach]] low high
                append line [format "  through the hierarchy %.0f to %.0f ps (skew %.0f)" $low $high [expr {$high - $low}]]
            }
            puts $line
        }
    }
}
