# link_port before global placement: each lane's receive clock mux is fixed in
# the bottom row, beside its phy_rx_clk pin.
#
# The pin feeds only that mux. Left to the placer, the muxes of lanes 0, 1, 2
# and 6 went 60 to 120 um north, and the wire on the pin (12.5 to 14.3 fF) was
# the top's load on its lane clock port: 113 ps of slew at SS against the
# top's clock-path limit of 50 ps. Beside the pin, the partition's input is
# the mux pin and a short wire, and the mux drives the long wire to the tree.

set block [ord::get_db_block]
set rows [$block getRows]

# The bottom row: the one with the lowest origin
set bottom [lindex $rows 0]
foreach row $rows {
    if {[lindex [$row getOrigin] 1] < [lindex [$bottom getOrigin] 1]} {
        set bottom $row
    }
}
set site_width [[$bottom getSite] getWidth]
set row_box [$bottom getBBox]
set row_x [$row_box xMin]
set row_y [$row_box yMin]

# Instances already fixed in that row (tap cells), as x ranges
proc fixed_ranges {block row_box} {
    set ranges {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} {
            continue
        }
        lappend ranges [list [$box xMin] [$box xMax]]
    }
    return $ranges
}

proc overlaps {ranges west east} {
    foreach range $ranges {
        lassign $range low high
        if {$west < $high && $east > $low} {
            return 1
        }
    }
    return 0
}

set lanes 0
foreach lane {0 1 2 3 4 5 6 7} {
    set pin [$block findBTerm phy_rx_clk_$lane]
    if {$pin eq "NULL"} {
        error "link_port clock muxes: no pin phy_rx_clk_$lane"
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # The mux is the one cell on the pin's net
    set muxes {}
    foreach iterm [[$pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match AO22* [[$inst getMaster] getName]]} {
            lappend muxes $inst
        }
    }
    if {[llength $muxes] != 1 || [llength [[$pin getNet] getITerms]] != 1} {
        error "link_port clock muxes: phy_rx_clk_$lane drives [llength [[$pin getNet] getITerms]] pins, [llength $muxes] of them a mux"
    }
    set mux [lindex $muxes 0]
    set width [[$mux getMaster] getWidth]

    # The nearest free run of sites, centred on the pin where it can be
    set ranges [fixed_ranges $block $row_box]
    set centre [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
        foreach sign {1 -1} {
            set west [expr {$centre + $sign * $step * $site_width}]
            if {$west < $row_x || $west + $width > [$row_box xMax]} {
                continue
            }
            if {![overlaps $ranges $west [expr {$west + $width}]]} {
                $mux setOrient [$bottom getOrient]
                $mux setLocation $west $row_y
                $mux setPlacementStatus FIRM
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        error "link_port clock muxes: no free sites near phy_rx_clk_$lane"
    }
    puts [format "link_port clock muxes: lane %d mux %s at (%.3f, %.3f), pin at x %.3f" $lane [$mux getName] \
        [ord::dbu_to_microns $west] [ord::dbu_to_microns $row_y] [ord::dbu_to_microns $pin_x]]
    incr lanes
}
puts "link_port clock muxes: $lanes lane muxes fixed beside their pins"
