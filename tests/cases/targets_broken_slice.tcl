# A copy of a link_slice database, broken for check_targets.tcl to fail on

read_db $::env(TARGETS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set um [$block getDbUnitsPerMicron]

# Channel east of u_port0 widened to 13.6 um
set port1 [$block findInst u_port1]
$port1 setPlacementStatus PLACED
$port1 setLocation [expr {[[$port1 getBBox] xMin] + 2 * $um}] [[$port1 getBBox] yMin]

# One SRAM turned
set cells {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            lappend srams $inst
        }
        default {
            if {[[$inst getMaster] getType] eq "CORE"} {
                lappend cells $inst
            }
        }
    }
}
set sram [lindex $srams 5]
$sram setPlacementStatus PLACED
$sram setOrient R90

# A cell in the first SRAM's keep-out and one in channel 1
set first [lindex $srams 0]
[lindex $cells 0] setLocation [expr {[[$first getBBox] xMax] + $um}] [[$first getBBox] yMin]
set port2 [$block findInst u_port2]
[lindex $cells 1] setLocation [expr {[[$port2 getBBox] xMin] - 5 * $um}] [expr {20 * $um}]

# Two lanes of port 2 swapped at the top's pins, and a host pin on the south edge
proc move_pin {block name x_min y_min x_max y_max} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
}
proc pin_box {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lane_1 [pin_box $block port2_phy_rx_clk_1]
set lane_6 [pin_box $block port2_phy_rx_clk_6]
move_pin $block port2_phy_rx_clk_1 {*}$lane_6
move_pin $block port2_phy_rx_clk_6 {*}$lane_1
lassign [pin_box $block host_up_valid] x_min y_min x_max y_max
move_pin $block host_up_valid $x_min [[$block getDieArea] yMin] $x_max [expr {[[$block getDieArea] yMin] + $y_max - $y_min}]

# Two fifths of the logic cells swapped to SLVT
set swapped 0
foreach inst $cells {
    if {$swapped >= 2 * [llength $cells] / 5} {
        break
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL slvt_name]} {
        set slvt [$db findMaster $slvt_name]
        if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
            incr swapped
        }
    }
}
puts "targets_broken_slice: $swapped cells swapped to SLVT"

# Signal wire on M8 and a supply strap on M8
foreach inst [lrange $cells 2 end] {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        break
    }
}
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {100 * $um}] [expr {180 * $um}]
$encoder addPoint [expr {120 * $um}] [expr {180 * $um}]
$encoder end
set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap [$tech findLayer M8] [expr {10 * $um}] [expr {190 * $um}] [expr {300 * $um}] [expr {191 * $um}] STRIPE

write_db $::env(BROKEN_ODB)
