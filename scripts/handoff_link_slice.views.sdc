# link_slice timing views for the hub

# One view serves both modes, as for the partition: the flow's constraints,
# with test_mode and scan_enable free. The top's electrical constraints put a
# driving cell on every input, which write_timing_model would count into
# every arc, so set_driving_cell is a no-op while they are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/link_slice.flow.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# The hub derates the view's arcs with its own cells. The SRAM keeps the
# part of its margin beyond the cells', since it has a typical view only.
unset_timing_derate
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeregfile_128x64]
