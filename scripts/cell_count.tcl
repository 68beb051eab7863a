# Cells of the synthesized netlist: total, flops and area by top-level instance

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set flop [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
    foreach key [list $module total] {
        dict incr counts $key,cells
        dict incr counts $key,flops $flop
        dict set counts $key,area [expr {[dict exists $counts $key,area] ? [dict get $counts $key,area] + $area : $area}]
    }
}

set modules {}
foreach key [dict keys $counts *,cells] {
    lappend modules [string range $key 0 end-6]
}
puts [format "%-40s %8s %8s %10s" instance cells flops area_um2]
foreach module [lsort $modules] {
    puts [format "%-40s %8d %8d %10.1f" $module [dict get $counts $module,cells] [dict get $counts $module,flops] [dict get $counts $module,area]]
}
