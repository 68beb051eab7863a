# link_port for the flow, with a clock-path limit below its trees' slews

source constraints/link_port.flow.sdc

set_max_transition 20 -clock_path [all_clocks]
