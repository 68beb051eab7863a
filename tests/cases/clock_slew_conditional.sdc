# link_port for the flow, with a clock-path limit that only a condition sets

source constraints/link_port.flow.sdc

if {![info exists ::link_port_views]} {
    set_max_transition 50 -clock_path [all_clocks]
}
