# link_port views for link_slice: the abstract LEF and one Liberty corner.
# Run once for each of slow, typical and fast (VIEW_CORNER), each in its own
# session, because with several corners loaded write_timing_model gives every
# view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Liberty of the one corner
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
    error "write_views: unknown corner $corner"
}
foreach lib_file $::env([dict get $corner_libs $corner]) {
    read_liberty $lib_file
}

# Latest stage of the partition
set stage ""
foreach candidate {6_final 5_route 4_cts 3_place} {
    if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    error "write_views: no placed database in $::env(RESULTS_DIR)"
}
puts "write_views: $corner corner from $stage.odb"
read_db $::env(RESULTS_DIR)/$stage.odb

# The abstract is the same at every corner. Its obstructions cover the whole
# die on every layer the partition routes, notch and core margins included:
# the bloat alone stops at the partition's own shapes.
if {$corner eq "typical"} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/link_port.lef
}

# The views SDC sets no driving cell on the inputs: write_timing_model would
# count that cell's delay into every arc, and the top adds its own drivers
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# A placed partition has no clock tree yet, and the model would take the bare
# clock nets (one driver to thousands of pins) as latency: 3.8 to 5.8 ns on
# lclk. A tree built here, in memory only, stands in for the partition's own.
if {$stage eq "3_place"} {
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST)
}

if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top brings its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name link_port_$corner $view_dir/link_port_$corner.lib
