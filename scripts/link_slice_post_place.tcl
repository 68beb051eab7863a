# link_slice after global placement. The port regions (link_slice_macros.tcl)
# shaped global placement only: they come off before the cells are legalized
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match port_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}

# SRAM straps over the partitions' pins. The partitions' pins on their north
# edge lie under the SRAMs, 42 nm below them, at a pitch of two M5 tracks, and
# each reaches the top through a V5 onto an M6 track of its own; pins under the
# same M6 track stand apart on M5 stubs going north. Where the SRAM grid's M5
# strap began 94 nm above such a pin, the stub had no room: the first routed
# top kept two M5 spacing markers and one M6 short there. The SRAM straps
# within SLICE_STRAP_CLEARANCE of such a pin therefore begin at their first
# M4 stripe at least SLICE_STRAP_TRIM above the SRAM's south edge.
set trim [ord::microns_to_dbu $::env(SLICE_STRAP_TRIM)]
set clearance [ord::microns_to_dbu $::env(SLICE_STRAP_CLEARANCE)]
set pin_spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "link_port"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "link_slice SRAM align: partition [$inst getName] is not in R0"
    }
    lassign [$inst getLocation] px py
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry yMax] == [$master getHeight]} {
                    lappend pin_spans [list [expr {$px + [$geometry xMin]}] [expr {$px + [$geometry xMax]}] [expr {$py + [$geometry yMax]}]]
                }
            }
        }
    }
}
proc link_slice_near_pin {x1 x2 y spans clearance} {
    foreach span $spans {
        lassign $span px1 px2 py
        if {$px1 < $x2 + $clearance && $px2 > $x1 - $clearance && $py <= $y && $py > $y - $clearance} {
            return 1
        }
    }
    return 0
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams [$inst getBBox]
    }
}
set trimmed 0
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            foreach sram $srams {
                if {[$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax]
                    && [$box yMin] >= [$sram yMin] && [$box yMin] < [$sram yMin] + $trim
                    && [link_slice_near_pin [$box xMin] [$box xMax] [$sram yMin] $pin_spans $clearance]} {
                    lappend straps [list $box [expr {[$sram yMin] + $trim}]]
                }
            }
        }
        foreach item $straps {
            lassign $item box limit
            set x1 [$box xMin]
            set x2 [$box xMax]
            # Vias on the strap below the limit go; the strap then begins at the lowest via left
            set lowest [$box yMax]
            foreach via [$swire getWires] {
                if {![$via isVia] || [$via xMax] <= $x1 || [$via xMin] >= $x2 || [$via yMax] <= [$box yMin] || [$via yMin] >= [$box yMax]} {
                    continue
                }
                set definition [$via getBlockVia]
                if {$definition eq "NULL"} {
                    set definition [$via getTechVia]
                }
                set layers [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
                if {"M5" ni $layers} {
                    continue
                }
                if {[$via yMin] < $limit} {
                    odb::dbSBox_destroy $via
                    incr removed_vias
                } elseif {[$via yMin] < $lowest} {
                    set lowest [$via yMin]
                }
            }
            set y2 [$box yMax]
            set type [$box getWireShapeType]
            set layer [$box getTechLayer]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $lowest $x2 $y2 $type
            incr trimmed
        }
    }
}
puts "link_slice SRAM align: $trimmed SRAM straps over partition pins begin higher, $removed_vias vias taken off them"

# The core grid's M6 pairs stand clear of the partitions' north edge
# (link_slice_pdn.tcl): the pins there leave on M6
set port_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_port"} {
        lappend port_tops [[$inst getBBox] yMax]
    }
}
set m6_clearance [ord::microns_to_dbu 1.0]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            foreach top [lsort -unique $port_tops] {
                if {[$box yMax] > $top - $m6_clearance && [$box yMin] < $top + $m6_clearance} {
                    error "link_slice post place: $net_name M6 strap at [ord::dbu_to_microns [$box yMin]] um lies within 1 um of the partitions' north edge"
                }
            }
        }
    }
}
