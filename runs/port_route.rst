Partition routing and sign-off
==============================

``link_port`` was taken from synthesis to GDS three times in this round. Each
run is ``make synth-port floorplan-port place-port cts-port route-port
finish-port`` at 8 threads, followed by ``signoff run signoff/link_port.toml``.

First routed run
----------------

The first run came from the RTL with the elastic buffer's resets taken from the
lane's reset synchronizer. Global routing had no overflow on M2 to M5 (28%
of the resources used, M2 and M3 at 46%). Detailed routing converged to 8
markers by the 33rd iteration and kept them to the end::

  violation type: Short
      srcs: net:VDD net:recv_data[32]
      bbox = (28.4150, 157.8610) - (28.4170, 157.9500) on Layer M5
  violation type: Metal Spacing
      srcs: net:VDD net:recv_data[29]

Every marker sat on a north pin, and the sign-off routing and LVS checks found
two more shorts of south pins (``phy_tx_data_3[9]``, ``phy_tx_idle_3``) to the
M5 straps, which run to both edges. The pin placer does not see the straps as
blockages. The pin script now passes ``place_pins`` an exclusion for every M5
strap on the north and south edges, 28 ranges in all.

The full sign-off run then gave these results:

==========================  =========================================================
check                       result
==========================  =========================================================
slack (33 items)            pass: setup +29 ps at SS, hold +10 ps at FF, both modes
clocks, sdc, constrained    pass
crossings, equiv, rtl       pass (rtl: 49 of 18,301 points on random cycles, in the
                            CRC terms)
power, ir                   pass: 23.5 mW, static drop within 1.0%
electrical                  fail: 7 pins over the fast corner's 320 ps slew limit,
                            worst 330 ps
routing, drc, lvs           fail: the pin shorts above
bench, gatesim, mutants,    fail: the sharpened ``errors`` run found the training
coverage                    fault described in bench_mutants
record                      error: no row yet in runs/signoff.csv
==========================  =========================================================

The slew misses were all at the inputs of buffers cloned on the
``scan_enable`` net. The flow SDC timed ``scan_enable`` from lclk at 1 GHz, so
setup repair cloned its buffer tree to reach the 4,000 SE pins in one lclk
period. ``scan_enable`` and ``test_mode`` only change under the tester's
control between shifts, so the flow SDC now gives them the tester's budget on
``scan_clk`` (4 ns on the 10 ns shift period).

The stock metrics report hung at global route: ``report_checks -from`` did
not end within ten minutes, because ``test_mode`` selects every clock ahead of
the port budgets' reference pins. ``SKIP_REPORT_METRICS = 1`` now skips it,
and timing is read from sign-off.

Second routed run
-----------------

The second run kept the same RTL and floorplan, with the pins off the straps
and the test controls on ``scan_clk`` in the flow SDC. Detailed routing ended
with no marker, and the layout checks of sign-off (``--only
routing,drc,lvs,electrical,slack,clocks``) all passed:

=============================  ===============  ===============
figure                         first run        second run
=============================  ===============  ===============
router markers                 8                0
shorts (routing, lvs)          6                0
fast-corner slew misses        7 (worst 330 ps) 0
setup slack at SS              +29.3 ps         +29.7 ps
hold slack at FF               +10.0 ps         +9.2 ps
wire length                    158,180 um       157,390 um
=============================  ===============  ===============

Its utilization was still that of the first run's L, and its RTL had the
training fault, so it was not taken further.
