# link_port floorplan: an L, with the south-east quarter of the bounding box
# left to the PHY's calibration logic

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]

# The notch's north side falls in the middle of a row. On a row edge, the
# rail there lay just outside the straps that end at the notch, so the row
# above it was fed from the west end alone, 40 um away (1.48% of drop).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set notch_y [expr {$core_y + (($notch_y - $core_y) / $row_height) * $row_height + $row_height / 2}]

# Rows: those that reach into the notch end four sites short of its west
# side. Cut at the side itself, a cell that abutted the notch had its pin's
# M2 access 13 nm from the notch's M2 obstruction, a spacing marker that
# detailed routing could not clear.
set notch_margin_sites 4
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    set site_count [expr {($notch_x - [lindex $origin 0]) / [$site getWidth] - $notch_margin_sites}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count [$site getWidth]
}

# Placement and routing blockages over the notch
odb::dbBlockage_create $block $notch_x [$die yMin] [$die xMax] $notch_y
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_layer} {
        odb::dbObstruction_create $block $layer $notch_x [$die yMin] [$die xMax] $notch_y
    }
}
puts "link_port floorplan: notch from ([ord::dbu_to_microns $notch_x], 0) to the south-east corner"

source $::env(PROJECT_DIR)/scripts/scan_replace.tcl
