Link port mends laid out
========================

Five link port bugs found by simulation from the slice's pins were mended
(receive link after leaving ``up``, TS1 check on every lane, a waiting
response at a link loss, the decoder's running disparity after balanced
sub-blocks, and the deskew's pairing after a clear). Each has a bench check
that fails on the RTL of commit c7134f1. With that RTL the bench fails the
errors, registers, scan_clock and framing runs::

  BENCH FAIL at 3770.500 ns: port 0: CODE_ERRORS reads 34 after 16 words with one disparity error each, expected 16
  BENCH FAIL at 5484.500 ns: port 0: configuration response 8000000c000000f0 with no request waiting
  BENCH FAIL at 2257.791 ns: port 0: not up 1000 ns after a reset released 7 symbols before the COM of late lane 6 (-257 ppm)
  BENCH FAIL at 2285.970 ns: port 0 up: packet 57 (charged count 396) received after the far end wrote it off at a retrain

With the mends all 12 runs pass. The bench's runs now take 50 to 63 s
together on the loaded machine, against 46 to 49 s before the new checks,
and the tool notes that more than 40 s slows gate-level simulation and
mutants.

Partition
---------

``make signoff`` in a clean clone at commit 13b8581 (RTL as on main now)
rebuilt the partition from synthesis, 8 threads. Its sign-off
(``signoff run signoff/link_port.toml``, 16 minutes, bench of commit
13b8581):

==========================  ====================  ====================
figure                      commit 6f13218        mended RTL
==========================  ====================  ====================
verdict                     SIGNOFF PASS (28)     SIGNOFF PASS (27)
synthesized cells           33,636                34,164
cell area                   5,130.5 um2           5,196.7 um2
setup, SS func              +37.3 ps              +22.5 ps
hold, FF                    +8.5 ps               +8.4 ps
wire                        162,720 um            165,634 um
power (workload)            23.24 mW              23.37 mW
static IR drop, worst rail  0.29%                 0.27% (VDD)
mutants, all / control      27 of 30, 15 of 20    28 of 30, 15 of 20
==========================  ====================  ====================

Run again with the bench of commit 18232f7 (each port's own late lane, a
SKP inside every TS set) on the same layout, it is SIGNOFF PASS with 27
checks as well. The clone had no locked limits beside it, so the lock item
was not applicable. Stage times: synthesis 3, floorplan 2, placement 6, tree 4,
routing 49, finish 3 and views 2 minutes. The deskew's orphan rule adds 40
flops a partition.

Top
---

The top was rebuilt on these views by the same call, with the post-tree
step of the flow before the clock-net repair (commit a90b491 added that
repair after this run started). Global routing ended with no overflow
(601,989 um), and its repair took setup from -47.4 ps to +12.0 ps on
global-route estimates and put in 385 hold buffers. Detailed routing read
21,559 violations after its first pass, 35 minutes in, and was stopped in
its second pass at the end of the working time, so this top has no routed
database, ECO stage, sign-off or own checks.

A second call at commit 18232f7 kept the partition's seven stages by
content, as its inputs had not changed, and started the top again from
synthesis with the clock-net repair. It was still running when the working
time ended, so it has no result here.

Clock slew
----------

``make clock-slew`` on the partition above: all four runs (func and shift,
SS and FF) pass with the note that the partition's SDCs set no clock-path
limit. ``make clock-slew-bad`` fails both bad cases as it must::

  clock slew port func SS: FAIL, 2788 of 8127 clock-network pins over the limit, worst g_lane[0].u_rx_mux/u_mux/A1 170.2 ps (limit 20.0)
  clock slew port func SS: FAIL, tests/cases/clock_slew_conditional.sdc:5: set_max_transition inside another command, not read

The top's trees were measured at the tree stage on a throwaway top (flow
of commit c7134f1, estimated parasitics), with the tree as built and with
the clock-net repair of commit a90b491 (SRAM clock buffers BUFx12, clock
nets repaired to 40 ps on placement parasitics, 65 buffers sized up and 33
added on that top):

==========================  ==============  ==============
SS, worst (pins over 50)    func            shift
==========================  ==============  ==============
as built                    113.3 ps (176)  306.3 ps (142)
with the repair             113.3 ps (32)   43.0 ps (0)
==========================  ==============  ==============

The 32 pins left are the PHY lane clocks 0, 1, 2 and 6 of every port (64
to 113 ps), which run 1.1 um from the top's port onto the partition pin,
with the input driver against 12.5 to 14.3 fF of pin. Every other pin of
the top's clock network is at most 43.0 ps. At FF, 0 pins are over in both
modes with the repair. hclk insertion went from 254-307 ps (skew 53) to
250-298 ps (skew 48), lclk through both levels from 508-564 ps to 498-540
ps. The routed figure is not measured, and the ECO stage's
``eco_clock_slew`` still reads only register clock pins.

What was not run
----------------

The top's routing, finish, ECO stage and sign-off, and every own check of
the top (flat timing, Gray report, clock budget, clock slew, targets, scan
shift, IR of both levels) on the mended RTL. Mutant 26 of the top's draw (``link_training``
``step[0]`` inverted on its hold path) still survives that bench.
