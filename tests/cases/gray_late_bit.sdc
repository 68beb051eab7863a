# The partition's functional SDC with one Gray bit 150 ps late: the wire into
# the first stage of bit 4 of lane 3's write pointer gets an assigned delay

source constraints/link_port.func.sdc

set first_stage [get_cells -hierarchical {*g_lane[3].u_elastic/u_write_pointer_sync/g_bit[4].u_first}]
set data [get_pins -of_objects $first_stage -filter "direction == input && name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $data 150
