# link_port pins: PHY lanes on the south edge west of the notch, in lane order,
# and the top-facing, test, clock and reset pins on the north edge

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set edge_margin 1.0

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# PHY lanes: clock, data, valid, transmit data and idle of a lane side by side.
# Regions rather than ordered groups, because a group must fit between two M5
# straps (PPL-0093).
set lane_span [expr {($width / 2 - 2 * $edge_margin) / 8}]
foreach lane {0 1 2 3 4 5 6 7} {
    set west [expr {$edge_margin + $lane * $lane_span}]
    set east [expr {$west + $lane_span}]
    set names [port_names [list phy_rx_clk_$lane phy_rx_data_$lane* phy_rx_valid_$lane phy_tx_data_$lane* phy_tx_idle_$lane]]
    set_io_pin_constraint -region bottom:$west-$east -pin_names $names
}

# North edge: receive words west, then clock, reset, status and test, then send words east
set receive [port_names {recv_valid recv_data* recv_last recv_drop recv_freed*}]
set control [port_names {lclk rst_n link_up scan_clk scan_enable test_mode scan_in* scan_out*}]
set send [port_names {send_valid send_data* send_last send_ready}]
set total [expr {[llength $receive] + [llength $control] + [llength $send]}]
set usable [expr {$width - 2 * $edge_margin}]
set receive_east [expr {$edge_margin + $usable * [llength $receive] / $total}]
set control_east [expr {$receive_east + $usable * [llength $control] / $total}]
set_io_pin_constraint -region top:$edge_margin-$receive_east -pin_names $receive
set_io_pin_constraint -region top:$receive_east-$control_east -pin_names $control
set_io_pin_constraint -region top:$control_east-[expr {$width - $edge_margin}] -pin_names $send

# Keep pins off the M5 supply straps, which run to the north and south edges.
# The pin placer does not see special wires, and a pin on a strap shorts to it.
set block [ord::get_db_block]
set strap_clearance 0.1
set excludes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                continue
            }
            set west [expr {[ord::dbu_to_microns [$shape xMin]] - $strap_clearance}]
            set east [expr {[ord::dbu_to_microns [$shape xMax]] + $strap_clearance}]
            lappend excludes -exclude top:$west-$east -exclude bottom:$west-$east
        }
    }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excludes]
puts "link_port pins: [expr {[llength $excludes] / 4}] strap ranges kept free of pins"
