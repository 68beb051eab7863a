Top placement with the partition's placed views
===============================================

``link_slice`` was taken through synthesis, floorplan, macro placement, power
grid, global and detailed placement, with ``link_port`` as a hardened block.
Its views (abstract LEF and one Liberty file a corner, each written in its own
session from an SDC without a driving cell) come from the partition's
placement, not from a routed partition, so every figure here is an estimate.

The first views gave lclk 3.8 to 5.8 ns of clock latency, because the placed
partition has no clock tree, and the top's lclk paths read -2.97 ns. The view
script now builds a tree in memory for a placed-stage database, which gave 226
to 274 ps of latency at SS.

The die is 332.2 x 203.6 um. The four partitions sit in a row on the south
edge in R0, with 11.664 um channels (the largest multiple of the site and M5
track grid under 12 um). The 16 SRAMs stand in a 43.5 um strip behind them as
facing pairs (one of each pair in MY), with 9.9 um of host rows above. The
top's own cells fill 49.0% of the strip's free area after placement (52% at
sizing). The channels are fenced for the lclk muxes only.

Setup at SS after detailed placement, placement parasitics, ideal clocks:

=========================================  ===========
group                                      worst slack
=========================================  ===========
flow SDC, scan_enable free                 -51.4 ps
hclk, scan_enable and test_mode held at 0  -14.3 ps
lclk groups                                +116 to +228 ps
PHY receive groups                         +370 to +400 ps
lclk to hclk crossings                     +9.4 ps
=========================================  ===========

The -51 ps is the scan_enable fan-out to 6,546 pins, which the tree and repair
will buffer; the -14 ps is ``host_up_ready`` to the ``host_up_data`` pin
registers, 2% of the hclk period. Hold at FF reads -36.8 ps on the PHY
transmit outputs (the partition's clock latency against the top's ideal
clock) and -2.3 ps at the SRAM write data, both before any hold repair.

Known weaknesses: the placer does not keep a port's buffer logic between its
own SRAM pair (port 2's receive logic sits over its send gap), because the
shared host bus pulls ``up_merge`` and ``down_split`` across columns; fences
made placement diverge (GPL-0305) or overflow (GPL-0301). Placement
congestion ended at 1.13. Global routing has not run.
