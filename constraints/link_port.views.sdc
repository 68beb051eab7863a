# link_port timing views for link_slice

# One view serves both of the top's modes, so the functional and scan clocks
# are loaded together with test_mode and scan_enable free, as in the flow.
# The inputs get no driving cell: the top counts its own, and
# write_timing_model would add this one into every arc.
set ::link_port_views 1
source constraints/link_port.flow.sdc

# The top derates the view's arcs with its own cells, so the view carries none
unset_timing_derate
