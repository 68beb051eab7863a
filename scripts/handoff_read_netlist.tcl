# Read-back of one level's netlist, parasitics and one mode's SDC in OpenSTA

set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_WORK)

# The kit's libraries note timing groups on output pins (1212), which the flow reads as well
suppress_msg 1212
foreach lib_file $::env(HANDOFF_LIBS) {
    read_liberty $lib_file
}
puts "handoff read netlist: netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

set out [open $out_dir/${level}_netlist_ports.txt w]
foreach port [get_ports *] {
    puts $out "[get_full_name $port]\t[get_property $port direction]"
}
close $out

# Drivers without a load (tie cells, dummy clock loads) have no net to annotate
proc annotated {spef} {
    puts "handoff read netlist: parasitics $spef"
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} {
            continue
        }
        set pins [[$pin net] connected_pin_iterator]
        set loads 0
        while {[$pins has_next]} {
            incr loads [[$pins next] is_load]
        }
        $pins finish
        if {$loads} {
            incr unannotated
        }
    }
    puts "parasitics: $unannotated drivers with loads and no parasitics in $spef"
}
foreach spef $::env(HANDOFF_SPEFS) {
    annotated $spef
}

# The SDC from its own folder, with the sign-off tool's clock-arrival
# helpers taken from the copy beside it. As in sign-off, the clocks count
# as built, so that the budgets take their reference pins at the mean
# arrival on the extracted trees.
cd $::env(HANDOFF_SDC_DIR)
rename source handoff_builtin_source
proc source {args} {
    if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
        set args [lreplace $args end end $::env(HANDOFF_SIGNOFF_SDC)]
    }
    uplevel 1 [list handoff_builtin_source {*}$args]
}
set ::clock_tree_built 1
puts "handoff read netlist: sdc $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "sdc: [llength [all_clocks]] clocks"
puts "handoff read netlist: done"
