# yosys-slang gives a black box instance its module's genvars as parameters,
# which OpenROAD's netlist reader rejects
setparam -unset lane t:link_port
