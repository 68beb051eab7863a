Partition at the specification's outline
========================================

The partition was signed off on an L of 81.6 x 158.0 um, which its routed
cells (5,133 um2) filled to 55.5%. The locked limits now hold the outline
that 58% gives as a goal (``die_area_um2`` at most 12,400), so the L was
shortened to 81.6 x 151.7 um (12,389 um2), keeping the PHY edge, and routed
again. All runs are on 8 threads, from synthesis unless said otherwise.

First run (commit de970be)
--------------------------

Routed clean and to GDS in about 60 minutes. Its sign-off failed two
checks that the taller L had passed:

- ``ir``: ``drop/VDD: 1.4849 % (at most 1), 10.4 mV at
  g_lane[6].u_receiver/hold4908 (60.453, 75.87)``, against 0.30% on VSS. The
  notch's north side, at half the die's height, now fell exactly on a row
  edge (74.79 um above the core's edge, 277 rows). The M5 straps east of
  the notch end at its obstruction, so the rail on that edge lay just
  outside them, and the row above was fed from its west end alone, 40 um
  away. The notch now ends in the middle of a row, so the straps reach over
  that rail (commit 00964fb).
- ``crossings``: ``g_lane[6].u_elastic.locked_launch reaches scan_out[14],
  which is no flip-flop``. The stitcher ended a chain on a synchronizer's
  source. The partition now names its crossing sources in
  ``SCAN_END_AVOID``, as the top did; in the next run the stitcher moved one
  chain's end (``halt_acknowledge`` of lane 6) off such a source.

Second run (commit 00964fb)
---------------------------

Routed clean in 45 minutes (2,770 hold buffers at the clock tree stage).
Its sign-off passed every check but two: ``goals`` passed (12,389 um2),
``ir``, ``crossings``, ``drc``, ``lvs``, ``mutants`` and ``gatesim`` passed,
and ``record`` failed only because runs/signoff.csv held the taller L's
area. ``electrical`` failed on one net of lane 5's elastic buffer with 36
loads, which the global-route repair had passed and which routed to
``g_lane[5].u_elastic/_1601_/B 0.3315 ns (at most 0.32)`` at SS (0.3473 ns
at FF).

An ECO stage on the routed partition was tried first: repair_design on the
layout's own extraction found the same 40 pins and put in 5 cells on 3
nets, but the incremental detailed routing that followed read 997,265
markers in its first pass and then crashed (signal 11) after reporting
broken nets across the partition. It was not pursued. The partition's
repair now keeps 20% of slew and capacitance margin (``SLEW_MARGIN``,
``CAP_MARGIN``), and the second run's tree was routed again from global
routing with it.

Third run (commit 715cc5c)
--------------------------

The second run's tree (``4_cts.odb``) routed again from global routing with
the 20% margins: 47 minutes to GDS. Its sign-off passes ``electrical`` (13 of
13), ``slack`` (setup +37.3 ps at SS in func mode, hold +8.5 ps at FF),
``ir`` (0.26% VDD, 0.29% VSS against 1.0%), ``crossings``, ``routing``,
``lvs`` and the outline goal (12,389 um2). This is the partition that the top
is built on; its views are written from this run's ``6_final.odb``, one
corner a session.

Hold buffers by class
---------------------

``make hold-census`` (runs/port_hold.rst) on each routed partition, on its
own extraction. A buffer counts once in every class that its sinks need it
for, so the classes add up to a little more than the total.

=========================================  ===============  ==========
class                                      commit 08dd682   this run
=========================================  ===============  ==========
PHY receive inputs                         1,013            956
scan (shift in one tree, ``scan_in``)      1,209            1,168
first synchronizer stages on scan_clk      181              258
inputs from the top                        535              494
other                                      39               44
all hold buffers                           2,915            2,837
=========================================  ===============  ==========

The lane trees still take 249 to 323 ps at SS (mean insertion from the pin)
against the 100 ps that the specification planned, so the PHY receive inputs
keep about a third of the buffers. The tree variants tried at the clock tree
stage (runs/port_hold.rst) shortened the trees by 40 ps at most, and none
reached the plan, since the pin, the mux, two tree buffers and the gate take
about 150 ps before the first tree level. Shortening them further needs the
lane's receive registers placed over its pins with a tree of its own, which
this run did not try; the repair changes that runs/port_hold.rst proposes
(PHY inputs repaired first with the kit's hold buffers, and the clock wire
estimate fitted to the extraction, 901 fewer cells at the clock tree stage)
are not in this run either.

Fourth run (commit 6f13218)
---------------------------

The partition of commit 73ac21a (rows four sites short of the notch) with
one change in its flow SDC: the scan inputs' minimum input delay is 20 ps
earlier than sign-off's (runs/signoff_all.rst gives the cause of the 3.7
ps miss). Built in the working build folder, 8 threads, from synthesis:
synthesis 2 minutes, floorplan 1, placement 3, tree 2, routing 27 (0
violations at the end), finish 2, views 1 (one corner a session). The
tree stage inserted 2,795 hold buffers and global routing 85 more.

``signoff run signoff/link_port.toml`` on it: 27 passed and slack failed
only because the pending row for the earlier miss had nothing left under
it; with the row removed, **SIGNOFF PASS** link_port, 28 passed (10
minutes). Figures of that run:

========================================  ==========================
setup, func SS                            +22.1 ps
                                          (``send_data[3]`` into
                                          ``u_transmit_link``)
hold, both modes, FF                      +10.8 ps
hold, shift mode, TT and SS               +15.9 ps, +23.9 ps
die area (goal at most 12,400 um2)        12,389.3 um2
static drop                               0.29% (2.0 mV)
router violations, drc                    0, 0
clock-pin slew                            20.5 ps
========================================  ==========================

The top of this session is built on this partition's views.
