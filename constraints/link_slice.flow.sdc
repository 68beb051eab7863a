# link_slice for the flow: functional and shift clocks together, test_mode and
# scan_enable left free, so that repair sees the shift paths as well

source constraints/link_slice.functional.sdc
source constraints/link_slice.scan.sdc

# scan_clk and the functional clocks meet only at the clock_mux cells
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {port*_phy_rx_clk_* port*_lclk hclk}]

# Test controls, static in either mode and changed only by the tester between
# shifts, so they get the tester's budget on scan_clk. Timed on a functional
# clock, scan_enable's thousands of SE pins drew cloned buffers whose input
# slew broke the fast corner's limit.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {test_mode scan_enable}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {test_mode scan_enable}]

# Shift data enters every scan flop at SI, and scan_enable deselects D while
# shifting. Sign-off's shift mode still times every D pin on scan_clk (the
# scan flop's Liberty gives D a setup and hold check with no condition on
# SE, beside the conditioned ones), and those
# checks stand for the capture cycle too, where D is selected and the flops
# are clocked from scan_clk behind the clock muxes. Timed here with
# scan_enable free, the D pins drew hold repair on functional paths whose
# own logic covers the skew between the scan_clk trees in sign-off, and
# global-route repair once chased them for 22 minutes. Those paths are false
# here, through their D pins; one from scan_clk instead entered every clock
# path's tag, and at_mean_arrival, which reads the tags, then took over ten
# minutes. The synchronizer stages (sync_bits) stay timed: their D is a bare
# wire from another clock's register, with no logic to cover that skew, and
# the fourth top, with them excepted too, missed shift hold by 78 ps at
# their first stages in sign-off.
set flow_false_d {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"] {
    set name [get_full_name $pin]
    if {![string match *.u_first/D $name] && ![string match *.u_second/D $name]} {
        lappend flow_false_d $pin
    }
}
set_false_path -through $flow_false_d -to [get_clocks scan_clk]

# Clock pins: the tree is built to 50 ps against the specification's 60
set_max_transition 50 -clock_path [all_clocks]

# Fanout: the merge units' slot selects and the arbiter's grants each reach
# 256 or more data pins, and placement's repair drove them through buffers
# of 42 to 69 loads over up to 116 um. The detailed router builds such nets
# mostly on M2 and M3 with vias at every pin (net7294 of the fifth top: 42
# loads, 116 um of wire, 239 vias, 7.2 kOhm extracted), and the stages that
# those nets drive read 24 to 31 ps slower on the extraction than on the
# global route's estimate of the same placement. The flow keeps every net
# to 16 loads; sign-off keeps Liberty's limits.
set_max_fanout 16 [current_design]
