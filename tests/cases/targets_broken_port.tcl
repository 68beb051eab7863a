# A copy of a link_port database of any stage, broken for the checks of
# check_targets.tcl that targets_broken_floorplan.tcl leaves out

read_db $::env(TARGETS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set um [$block getDbUnitsPerMicron]

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
    }
}

# Two fifths of the logic cells swapped to SLVT
set swapped 0
foreach inst $cells {
    if {$swapped >= 2 * [llength $cells] / 5} {
        break
    }
    if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL slvt_name]} {
        set slvt [$db findMaster $slvt_name]
        if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
            incr swapped
        }
    }
}

# 300 um2 of spare buffers in the upper part of the L, five points of utilization
set spare [$db findMaster BUFx12f_ASAP7_75t_R]
set spare_area [expr {double([$spare getWidth]) * [$spare getHeight] / $um / $um}]
set spare_count [expr {int(ceil(300.0 / $spare_area))}]
for {set index 0} {$index < $spare_count} {incr index} {
    set inst [odb::dbInst_create $block $spare spare_$index]
    $inst setLocation [expr {5 * $um}] [expr {120 * $um}]
    $inst setPlacementStatus PLACED
}
puts "targets_broken_port: $swapped cells swapped to SLVT, $spare_count spare buffers"

# Signal wire on M6
foreach inst $cells {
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
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {10 * $um}] [expr {100 * $um}]
$encoder addPoint [expr {30 * $um}] [expr {100 * $um}]
$encoder end

# lclk among the send pins on the north edge
set pin [lindex [[$block findBTerm lclk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMax] - 2 * $um}]
odb::dbBox_create $pin $layer $x [expr {[[$block getDieArea] yMax] - $height}] [expr {$x + $width}] [[$block getDieArea] yMax]

write_db $::env(BROKEN_ODB)
