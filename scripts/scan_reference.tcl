# The top's scan port reference register: at_mean_arrival scan_clk in shift
# mode on the top alone, with the partitions as their views, as the top's
# sign-off reads it. The flat run then times the top's scan ports against the
# same register.

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

set reference [at_mean_arrival scan_clk]
if {[lsearch $reference -reference_pin] < 0} {
    puts "scan reference: fail, no reference register for scan_clk ($reference)"
    exit 1
}
set pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
puts "scan reference: [get_full_name $pin]"
