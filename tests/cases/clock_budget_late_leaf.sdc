# The partition's functional SDC with one lclk register 120 ps late: the clock
# wire into a first stage of lane 0's write pointer gets an assigned delay

source constraints/link_port.func.sdc

set register [get_cells -hierarchical {*g_lane[0].u_elastic/u_write_pointer_sync/g_bit[0].u_first}]
set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 120
