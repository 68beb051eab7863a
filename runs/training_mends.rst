Training with the 28-word cycle
===============================

Simulation of the slice from its pins on the RTL of commit fb5609a found
three regressions of the 28-word training cycle (commit 2ad3cd2). A cycle
took its ``ack`` at its COM and held it for all 28 words, so a retrain
timeout in the middle of a cycle with ``ack`` 1 sent that cycle on into
``down`` and let it count as one of the five ack cycles. The polarity
detection inverted a lane on any TS1 that read ``4A`` in ``train``, also
on words decoded under a POLARITY override that the retrain timeout had
just ended, and a good credit packet of the far end was then lost and
counted in ``CRC_ERRORS``. And a port reset took 286 lclk cycles to the
first up word, 314 when the first COM at the deskew was an orphan, against
the 294 listed before.

Commit cd11a37 mends all three. The ``ack`` of a cycle drops with the
training ``ack`` (so at the edge that enters ``down``), and a cut cycle never
counts. Detection is off while a written polarity applies, and every
change of the applied polarity holds it off for 64 cycles, longer than a
word takes from the lane pins to the training logic (under 40 cycles at
full skew). A lane locks on its second comma instead of its third, which
takes one training cycle off every link-up. The cycle length, the deskew
wait and the orphan argument are unchanged. The specification, Resets,
derives the bound of 287 lclk cycles, and a review of the change worked
every release point through it. That review also found that the bound
holds only for a far end that is training at the release, since a far end
that is up must first be taken down by this port's training words. The
specification says so, and the design review keeps both findings.

Bench
-----

A monitor decodes each port's transmit pins on lclk and follows
its training cycles: the ``ack`` of every TS2, whole cycles with ``ack`` 1
from their COM, and the first up word. The sign-off tool takes at most 12
bench runs, so the checks run inside two of them:

* ``registers`` runs the retrain timeout check (each far end holds back its
  own ``ack`` until just past the timeout), the override check (lanes 0, 4,
  5 and 6 received inverted, ``POLARITY`` written ``18E`` and ended by the
  timeout, a far end that acks at once and sends a credit packet when it is
  up), and a lane swapped while the link runs, found again in the retrain
  of a ``LANE_ENABLE`` write.
* ``port_reset`` runs the release sweep: resets of 20 to 22 ns released at
  each of the 28 points of the far end's cycle on every port, lanes within
  300 ppm and a late lane 3 to 4 symbols behind (4.8 to 5.0 ns at the pins).

=====================  ============================================  ==============================
run, seeds 1 and 2     RTL of fb5609a                                RTL of cd11a37
=====================  ============================================  ==============================
``registers``          FAIL: 6 of 6 TS2 words in ``down`` with        PASS (0 of 6 with ``ack`` 1,
                       ``ack`` 1, up after 4 ack cycles;              5 ack cycles, ``CRC_ERRORS``
                       ``CRC_ERRORS`` 1 or 2 on every port            0 on every port)
``port_reset``         FAIL: 314 lclk cycles after releases 3 to 5   PASS: 258 or 286 at every
                       symbols before the late lane's COM             release point
=====================  ============================================  ==============================

The lane swap was added for mutant 0 of the top's draw on the new RTL
(``polarity_before[2]`` of port 1 stuck at 0), which survived the first
draw. Written into the RTL, that mutation keeps port 1 down after the swap
(link not up within 3,000 ns, ``STATUS`` ``000000ff``).

All 12 runs pass on seeds 1 and 2 with the RTL of cd11a37 and the bench of
commit ef7dcd2, and ``registers`` and ``port_reset`` on seeds 1 to 3 and 1
to 7. ``registers`` now takes 22 to 24 s and ``port_reset`` 13 to 15 s,
and the 12 runs about 150 s of processor time together.

Before the checks were folded into the two runs, the first draw of the
top's mutants on commit 667fb68 (CI run, 666 s) left survivors 0, 27 and
107. With the lane swap, the CI run of commit 134c06d (clean clone, empty
home) killed mutant 0 and left 27 and 107, those of the earlier draws
(runs/bench_mutants.rst): 29 of 30 and 19 of 20 in control logic, in
904 s. Coverage there read 99.45% of lines and 98.77% of branches.

Partition
---------

``make signoff`` at commit 875d749 in a clean clone rebuilt the partition
from synthesis on the mended RTL. Its stages ran at commit 667fb68 and were
kept when the clone was brought forward, since only the bench and documents
changed in between. The partition's stages ran on 14 threads, alone on the
machine; the sign-off ran on 5 beside the top's flow (41 minutes).

==========================  ==========================  ====================
figure                      RTL of fb5609a (clone of    RTL of cd11a37
                            18d9ddc, commit 4a27dd7)    (commit 875d749)
==========================  ==========================  ====================
verdict                     SIGNOFF PASS (27)           SIGNOFF PASS (27)
synthesized cells           34,256                      33,965
cell area                   5,190.3 um2                 5,150.4 um2
setup, SS func              +34.0 ps                    +29.5 ps
hold, FF                    +8.2 ps                     +6.9 ps (shift)
wire                        167,291 um                  166,988 um
power (workload)            23.42 mW                    23.50 mW
static IR drop, worst rail  0.26%                       0.32% (VDD)
mutants, all / control      27 of 30, 15 of 20          27 of 30, 15 of 20
==========================  ==========================  ====================

Stage times: synthesis 3, floorplan 2, placement 7, tree 5, routing 43,
finish 3 and views 2 minutes. The mutant survivors are 6, 27, 29, 90, 92,
97, 103 and 107. Survivor 97 is new with the two-comma lock (lane 7's
offset taken from every candidate comma); it moves the decoder's offset
only while the lane is out of lock and, after a lock loss, for the last two
symbols written before the lane's lock flag falls. That is reasoning, not a
proof, and no bench check was added for it.

Top
---

The same run built the top on this partition from synthesis, on 8
threads, with its routing on 12 after the partition's sign-off had ended.
Stage times: synthesis 3, floorplan 2, placement 7, tree 16, routing 74
and finish 6 minutes.

==============================  ===============================  ===============================
figure                          top of commit 45ce9ad            top of commit 875d749
                                (partition of fb5609a)           (partition of cd11a37)
==============================  ===============================  ===============================
global routing                  0 overflow, 631,069 um           0 overflow after 4 extra
                                                                 rounds, 587,347 um
repair at global route          +40.2 ps                         +40.2 ps (margin 40)
detailed routing markers        22,938, 5,543, 5,006, 500,       20,626, 4,611, 3,701, 185,
                                53, 29, 0 (114 min, 8 threads)   5, 2, 2, 0 (61 min, 12 threads)
routed wire                     not recorded                     513,297 um
final report, setup SS          -43.6 ps (TNS -1,061.1 ps)       -36.2 ps (TNS -1,040.4 ps)
final report, hold              +6.3 ps                          -2.4 ps (TNS -6.1 ps)
slew lines                      234                              38
==============================  ===============================  ===============================

``make clock-slew CLOCK_SLEW_LEVELS=slice`` on the base variant (flow
extraction) reads 19 of 8,880 clock-network pins over 50 ps at SS in func
mode (worst 62.3 ps at ``clkbuf_leaf_85_hclk_root/A``) and 16 at FF, and 21
of 8,744 at SS in shift mode (82.4 ps at ``clkbuf_0_scan_clk/A``, then
70.8 ps at ``u_port3/scan_clk``) and 18 at FF. The rest are inputs of
hclk tree buffers (``clkbuf_5_24_0`` to ``clkbuf_5_27_0`` and the leaves
below them) at 51 to 62 ps, and ``sram_clock_17/A`` at 54.5 ps. The
post-tree slew step ended its rounds with 3 nets it could not bring under
its 40 ps target and a worst of 50.9 ps on placement estimates, and
routing added 10 to 20 ps on those nets. The earlier top had 4 and 5 pins
over, so the count follows the placement of the hclk tree.

ECO stage
---------

The ECO rounds now estimate every net from placement and read the
extraction over the estimates (commit 7c27bbb). The first func round ran
for 60 minutes on 12 threads, its extraction included:

==============================  ===============================  ===============================
func round, its own view        earlier top, commit 4a27dd7      this top, commit 875d749
                                (no estimates)                   (estimates under extraction)
==============================  ===============================  ===============================
before                          -43.6 ps, hold +6.3 ps,          -36.2 ps (TNS -1,040.4 ps),
                                234 slew pins                    hold +8.6 ps, 38 slew pins
Gray buses                      49 delay buffers on 6 buses      33 delay buffers on 7 buses
slew repair                     273 found, 319 buffers           187 found, 209 buffers in
                                in 267 nets                      182 nets, 6 resized
setup and hold repair           193 endpoints, 110 resized,      363 endpoints, 68 resized,
                                3 hold buffers                   12 buffers, 10 hold buffers
changes                         443 cells, wires off 1,536       321 cells, wires off 1,266
                                nets                             nets
detailed routing markers        18,063, 1,228, 595, 24, 7,       12,778, 729, 452, 4, 1, 1,
                                7, 0                             0
after its routing               -381.9 ps, hold +7.8 ps,         -34.0 ps (TNS -209.4 ps),
                                344 slew and capacitance pins    hold +9.8 ps, 9 slew pins
==============================  ===============================  ===============================

With the estimates the round no longer leaves long nets without a fitting
driver, so it lands close to where it started and takes most of the TNS
off. Its repair reached +30.8 ps on its own view, so about 65 ps were lost
between that view and the routed extraction on the nets it changed. The 9
slew pins left are on ``u_split`` of ports 2 and 3 (up to 449.5 ps at
``g_port[3].u_split/_1227_/B``).

The second func round (46 minutes) repaired on that extraction: 33 slew
violations found and 14 buffers put in, 102 setup endpoints with 19 cells
sized up to +30.3 ps on its view, 2 hold buffers, 34 cells changed and
wires off 173 nets, then 2,013, 150, 98, 16, 16 and 0 router markers. On
its own routed result it read setup -36.4 ps (TNS -231.3 ps), hold +10.1
ps, and the same 9 slew pins. So a second round on the routed extraction
gains nothing here: its view again lost about 65 ps to routing, and slew
repair did not move the ``u_split`` pins. The shift round was running when
this record was written, and the top's sign-off and the own checks have
not run on this layout.
