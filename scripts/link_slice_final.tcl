# link_slice final figures on the extracted parasitics, both corners

# The stock report reads the SPEF once, which leaves the fast corner on
# estimates: read it for each corner
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner fast -path_delay min -group_path_count 3 -format end

source $::env(PROJECT_DIR)/scripts/link_slice_clocks.tcl
link_slice_report_clocks
