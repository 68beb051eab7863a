# Timing of a placed stage at both corners, with the worst paths and their depth

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -format end
