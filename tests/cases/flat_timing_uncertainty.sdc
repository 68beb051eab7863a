# The top's functional SDC with 600 ps more setup and 300 ps more hold
# uncertainty on port0_lclk, which no layout can meet

source constraints/link_slice.func.sdc

set_clock_uncertainty -setup 630 [get_clocks port0_lclk]
set_clock_uncertainty -hold 308 [get_clocks port0_lclk]
