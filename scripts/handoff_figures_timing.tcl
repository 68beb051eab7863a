# Integration figures of one level in one mode and corner, on its hand-off
# netlist, parasitics and SDC: worst port slack of each port group, and each
# clock's mean arrival at the level's registers

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The kit's libraries note timing groups on output pins (1212), which the flow reads as well
suppress_msg 1212
foreach lib_file $::env(HANDOFF_LIBS) {
    read_liberty $lib_file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

cd $::env(HANDOFF_SDC_DIR)
rename source handoff_builtin_source
proc source {args} {
    if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
        set args [lreplace $args end end $::env(HANDOFF_SIGNOFF_SDC)]
    }
    uplevel 1 [list handoff_builtin_source {*}$args]
}
# The asynchronous clocks have no common period (1010)
suppress_msg 1010
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Port groups: {name direction patterns}
set groups [dict create \
    link_slice {
        {"PHY receive" from {port*_phy_rx_data_* port*_phy_rx_valid_*}}
        {"PHY transmit" to {port*_phy_tx_*}}
        {"host inputs" from {host_up_ready host_down_valid host_down_data* host_down_port* host_down_last
            host_down_count*}}
        {"host outputs" to {host_up_valid host_up_data* host_up_port* host_up_last host_up_count* host_up_error
            host_down_ready host_down_credit* host_port_ready* host_link_up*}}
        {"resets" from {port*_rst_n host_rst_n}}
        {"scan inputs" from {scan_in* port*_scan_in*}}
        {"scan outputs" to {scan_out* port*_scan_out*}}
    } \
    link_port {
        {"PHY receive" from {phy_rx_data_* phy_rx_valid_*}}
        {"PHY transmit" to {phy_tx_*}}
        {"top inputs" from {recv_freed* send_valid send_data* send_last}}
        {"top outputs" to {recv_valid recv_data* recv_last recv_drop send_ready link_up}}
        {"reset" from {rst_n}}
        {"scan inputs" from {scan_in*}}
        {"scan outputs" to {scan_out*}}
    }]

# Ports that a case analysis holds, and inputs that drive nothing, carry
# no path, though OpenSTA gives their pins a slack
proc carries_paths {port} {
    set pin [sta::find_pin [get_full_name $port]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 0
    }
    if {[get_property $port direction] ne "input"} {
        return 1
    }
    set net [[$pin term] net]
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return [expr {$loads > 0}]
}

# Each port's own slack: find_timing_paths -from the held inputs does not
# end in shift mode, while the slack at the port pin is read off at once
set check [expr {$corner eq "FF" ? "min" : "max"}]
foreach group [dict get $groups $level] {
    lassign $group name direction patterns
    set ports {}
    set idle 0
    set port_direction [expr {$direction eq "from" ? "input" : "output"}]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] ne $port_direction} {
            continue
        }
        if {[carries_paths $port]} {
            lappend ports $port
        } else {
            incr idle
        }
    }
    set worst ""
    foreach port $ports {
        set slack [get_property $port slack_$check]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    if {$worst eq ""} {
        puts [format "slack %-6s %-3s %-14s %-4s %4d ports, %3d idle: not timed" $mode $corner $name $check \
            [llength $ports] $idle]
    } else {
        puts [format "slack %-6s %-3s %-14s %-4s %4d ports, %3d idle: %8.1f ps at %s" $mode $corner $name $check \
            [llength $ports] $idle $worst $worst_port]
    }
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts [format "mean arrival %-6s %-3s %-22s %7.1f ps" $mode $corner $clock [mean_clock_arrival $clock]]
}
