Lane clock muxes beside their pins
==================================

The top's flow SDC limits clock paths to 50 ps. On the top of commit
c7134f1's flow, at the tree with the clock-net repair, every clock-network
pin met that limit at SS except the PHY lane clock pins of lanes 0, 1, 2
and 6 of every port, 64 to 113 ps (runs/port_mends.rst). Those ports run
1.1 um from the top's pin onto the partition's pin, so the SDC's BUFx2
driver sees the partition's pin capacitance, which was 12.5 to 14.3 fF.

In the partition each ``phy_rx_clk`` pin drives only its lane's
``clock_mux``. Left to the placer, the muxes went far from their pins on
the south edge, for example lane 0's to (12.3, 117.7) um and lane 6's to
(60.2, 88.6) um, because their other inputs (``scan_clk``, ``test_mode``)
and their loads pull them north. The wire from the pin to the mux was the
pin's load.

Commit b6afc68 fixes each lane's mux in the bottom row beside its pin,
from a hook that runs before global placement, once the pins are placed
(scripts/link_port_clock_muxes.tcl). The mux then drives the long wire
into the lane's tree. The partition was built again and signed off from a
clean clone of that commit with ``make signoff`` (8 threads for the flow):

==================================  =====================  =====================
figure                              commit 13b8581         commit b6afc68
==================================  =====================  =====================
``phy_rx_clk`` pin capacitance,     12.5 to 14.3 fF        0.59 to 0.65 fF
slow view                           (lanes 0, 1, 2, 6)
lane root net, worst slew at SS     not read               51.1 to 147.1 ps
(partition alone, BUFx2 driver)                            (``clkbuf_0_lane_root``)
setup slack, sign-off (ps)          +22.5                  +22.1
hold slack, sign-off (ps)           +8.4                   +9.2
wire length (um)                    165,634                166,920
sign-off verdict                    SIGNOFF PASS, 27       SIGNOFF PASS, 27
==================================  =====================  =====================

The partition's lane root nets were read with OpenSTA on its final netlist
and extraction at SS, with the top's BUFx2 driver on the pin: the mux's
input reads 10.8 to 11.2 ps, and the root net, from the mux to the tree's
first buffer, 51.1 to 147.1 ps (lane 6 the worst, whose root buffer sits
near the lane's control registers about 100 um away). The partition's
SDCs set no clock-path limit, so no check judges these; they are within
its 320 ps data limit.

Not run on this partition: the top's flow was still routing when this
record was written, so the top's clock slew on a routed layout with these
views, the top's sign-off and the top's own checks have no figure yet.
