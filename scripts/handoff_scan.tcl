# Scan chains of one level as the tester sees them, checked link by link on the layout

set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set problems 0

proc problem {message} {
    incr ::problems
    if {$::problems <= 20} {
        puts "handoff_scan: $message"
    }
}

proc buffer_like {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc inverting {inst} {
    string match INV* [[$inst getMaster] getName]
}

# Sinks of a net through buffers and inverters: {instance pin inversions},
# and {- port inversions} for a block port
proc sinks {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet] [expr {$inversions + [inverting $inst]}]]
                }
            }
        } else {
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list - [$bterm getName] $inversions]
        }
    }
    return $found
}

# Inversions from a cell's output pin, or from an input port, to the given
# sink; empty when the sink is not reached
proc link {from_inst from_pin to_inst to_pin} {
    if {$from_inst eq "-"} {
        set net [[$::block findBTerm $from_pin] getNet]
    } else {
        set net [[[$::block findInst $from_inst] findITerm $from_pin] getNet]
    }
    if {$net eq "NULL"} {
        return ""
    }
    foreach sink [sinks $net] {
        lassign $sink inst pin inversions
        if {$inst eq $to_inst && $pin eq $to_pin} {
            return $inversions
        }
    }
    return ""
}

# Chain lists as the stitching wrote them; the fields are read by pattern,
# since cell names hold backslashes
proc read_chains {file_name} {
    set chains {}
    set chain_file [open $file_name]
    while {[gets $chain_file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> index scan_in scan_out flops lockups]} {
            dict set chains $index [dict create scan_in $scan_in scan_out $scan_out flops $flops lockups $lockups cells {}]
        } elseif {[regexp {^\s+(\S+) (flop|sync|lockup) (\S+)$} $line -> name kind root]} {
            dict with chains $index {
                lappend cells [list $name $kind $root]
            }
        } elseif {![string match #* $line] && [string trim $line] ne ""} {
            error "handoff_scan: unread line in $file_name: $line"
        }
    }
    close $chain_file
    return $chains
}

set rows {}

# The level's own chains
set chains [read_chains $::env(HANDOFF_CHAINS)]
dict for {index chain} $chains {
    set cells [dict get $chain cells]
    set flops 0
    set latches {}
    set roots {}
    set inversions 0
    set from_inst -
    set from_pin [dict get $chain scan_in]
    foreach cell $cells {
        lassign $cell name kind root
        if {[$block findInst $name] eq "NULL"} {
            problem "chain $index: cell $name is not in the layout"
            set from_inst ""
            continue
        }
        set to_pin [expr {$kind eq "lockup" ? "D" : "SI"}]
        if {$from_inst ne ""} {
            set step [link $from_inst $from_pin $name $to_pin]
            if {$step eq ""} {
                problem "chain $index: $from_inst $from_pin does not reach $name $to_pin"
            } else {
                incr inversions $step
            }
        }
        if {$kind eq "lockup"} {
            lappend latches $name
            set from_pin Q
        } else {
            incr flops
            incr inversions
            set from_pin QN
        }
        set from_inst $name
        if {$root ni $roots} {
            lappend roots $root
        }
    }
    set step [expr {$from_inst eq "" ? "" : [link $from_inst $from_pin - [dict get $chain scan_out]]}]
    if {$step eq ""} {
        problem "chain $index: the last cell does not reach [dict get $chain scan_out]"
    } else {
        incr inversions $step
    }
    if {$flops != [dict get $chain flops] || [llength $latches] != [dict get $chain lockups]} {
        problem "chain $index: $flops flops and [llength $latches] lockups listed, the header says [dict get $chain flops] and [dict get $chain lockups]"
    }
    lappend rows [list [dict get $chain scan_in] [dict get $chain scan_out] $level $index $flops \
        [llength $latches] [expr {[llength $latches] ? [join $latches ,] : "-"}] [join $roots ,] \
        [expr {$inversions % 2 ? "yes" : "no"}]]
}

# The partitions' chains, from the partition's own description, through the
# top's ports
if {$level eq "link_slice"} {
    set port_chains {}
    set port_file [open $::env(HANDOFF_PORT_SCAN)]
    while {[gets $port_file line] >= 0} {
        set fields [split $line \t]
        if {[string match #* $line] || [lindex $fields 0] eq "scan_in"} {
            continue
        }
        dict set port_chains [lindex $fields 3] $fields
    }
    close $port_file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "link_port"} {
            continue
        }
        if {![regexp {^u_port(\d+)$} [$inst getName] -> port]} {
            problem "partition [$inst getName] has no port number"
            continue
        }
        dict for {index fields} $port_chains {
            lassign $fields inner_in inner_out owner chain flops lockups latches roots inverted
            set scan_in "port${port}_$inner_in"
            set scan_out "port${port}_$inner_out"
            set in_step [link - $scan_in [$inst getName] $inner_in]
            set out_step [link [$inst getName] $inner_out - $scan_out]
            if {$in_step eq "" || $out_step eq ""} {
                problem "$scan_in or $scan_out does not reach [$inst getName]"
                continue
            }
            set outer [expr {($in_step + $out_step + ($inverted eq "yes")) % 2}]
            lappend rows [list $scan_in $scan_out [$inst getName] $chain $flops $lockups $latches $roots \
                [expr {$outer ? "yes" : "no"}]]
        }
    }
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# Scan chains of $level in shift mode (scripts/handoff_scan.tcl): inverted says whether scan_out shows the complement of what was shifted in"
puts $out [join {scan_in scan_out owner chain flops lockups lockup_latches clock_roots inverted} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out

set flop_total 0
foreach row $rows {
    incr flop_total [lindex $row 4]
}
puts "handoff_scan: $level: [llength $rows] chains, $flop_total flops, $problems problems"
if {$problems} {
    exit 1
}
