# link_slice global routing: more of M6 and M7 for the host bus

# Over the SRAMs only M5 to M7 are free, so every bus that crosses an SRAM
# column runs on M6 there. The platform derates every layer by 25%; M6 and M7
# carry no cell pins, so 10% is kept there.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Repair buffers on nets that are routed across a partition are put on the
# partition, where no row is, and the legalizer's default reach of 27 um
# does not bring them back to the strip (DPL-0036). Every legalization of
# this step may move a cell 100 um, which covers half a partition's height.
if {[info commands ::link_slice_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::link_slice_stock_detailed_placement
    proc ::detailed_placement {args} {
        ::link_slice_stock_detailed_placement -max_displacement {100 100} {*}$args
    }
}

# The channel fences kept placement to the lclk roots. A repair buffer on an
# lclk wire in a channel could not stand there, and the next row outside is
# beyond any reach, so the fences come off now that everything is placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match channel_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}
