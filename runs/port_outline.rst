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
