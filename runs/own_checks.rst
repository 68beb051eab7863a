Project timing checks
=====================

Sign-off times each level on its own, with ``link_port`` as a Liberty view at
the top, so it never sees a path through the partition's edge with both ends
extracted, the skew of a Gray bus, or a clock tree measured through both
levels. Three scripts of our own cover that. They run in ``sta`` on the final
netlists and SPEF files, one corner per session, and each ends with a line
``<check> ...: pass`` or ``fail``. A missing file, a Tcl error, a warning
while a netlist, SPEF file or SDC is read (a cell that links as a black box,
a net that the SPEF names and the netlist lacks), or a net with loads but no
parasitics fails the check. The make targets are in ``make/checks.mk``.

==================  =====================================  ======================================
target              script                                 sessions
==================  =====================================  ======================================
``flat-timing``     ``scripts/flat_timing.tcl``            func and shift, SS (setup), FF (hold)
``gray-report``     ``scripts/gray_report.tcl``            func at SS and FF, on ``CHECK_LEVEL``
``clock-budget``    ``scripts/clock_budget.tcl``           func at SS, on ``CHECK_LEVEL``
==================  =====================================  ======================================

``CHECK_LEVEL`` is ``port`` (the partition alone), ``slice`` (the top alone,
on the partition's views) or ``flat`` (the default). The files come from the
flow's ``6_final.v`` and ``6_final.spef`` by default, or from the last sign-off
run with ``CHECK_FROM=signoff``. Each of ``PORT_NETLIST``, ``PORT_SPEF_SS``,
``SLICE_NETLIST`` and the others can also be given on the command line. Logs
go to ``build/checks``.

Flat timing
-----------

The partition's netlist is read once and the top's netlist links it four
times. The top's SPEF is read as it is and the partition's once for each
instance (``read_spef -path u_port0`` and so on). The SDC is the top's for the
mode, read with ``::clock_tree_built`` set, so ``at_mean_arrival`` takes its
reference pins from the registers of both levels. The session prints, for
each clock, the registers it reaches at the top and in each partition, the
worst slack by launch and capture clock, the worst path across each
partition's edge, and the worst paths of each group.

Two things are added to what the files give:

* The func session reads ``constraints/link_slice.flat.sdc``, which adds the
  partition's own crossings (lane clock to lclk and back, 799 ps without clock
  latency and no hold check) to the top's functional SDC. The top's SDC can't
  carry them, because in the top alone those clocks meet only inside the
  partition views. It also gives the reset release both levels' budgets end
  to end (1 ns), where the top alone has 500 ps to a partition's pin and the
  partition 500 ps inside.
* The sequential libraries are read from copies whose ICG ``CLK`` to ``GCLK``
  arcs have no ``when`` condition. With the kit's own files, OpenSTA passes no
  clock edge through a clock gate whose ``SE`` is held high. In shift mode the
  partition's clock tree database then had 6,805 timed endpoints, and with
  the copies 12,050.

Gray buses
----------

The script finds every first stage of a ``sync_bits`` (``g_bit[N].u_first``),
groups them by synchronizer and takes as Gray buses those whose instance name
matches ``GRAY_SYNCS``: ``*_pointer_sync`` in the elastic buffers and
``*u_read_sync`` and ``*u_commit_sync`` in the receive and send buffers. The
other synchronizers are counted and left out. The number of buses is checked
against 16 in the partition, 16 in the top (four a port) and 80 flat.

For each bit the source register is found by tracing back from the first
stage's ``D`` pin, and exactly one register must start the bit. The bit's
arrival is the late arrival at ``D`` from its source clock's rising edge, with
the clock latency, and its delay is that arrival less the clock's late arrival
at the source register. The bus passes when the spread of its bits' arrivals
is at most 100 ps and the worst bit's delay is at most 0.8 of the faster of
the two clock periods, rounded down: 799 ps in the partition and 727 ps in
the top. The spread compares arrivals at the same derate, so it shows the
difference in the bits' routes and not the derate's margin.

Clock budgets
-------------

Every clock pin of a register or SRAM is a sink, and clock gates are not.
Insertion is the late arrival of the clock's rising edge at the sink, counted
from the clock's pin at the edge of the level, and skew is the spread of those
arrivals at SS.

==============================================  ==========  =====================
clock and sinks                                 insertion   skew
==============================================  ==========  =====================
each lane clock, its lane's registers           350 ps      80 ps
hclk, the top's registers and SRAMs             350 ps      80 ps
lclk, every sink of both levels (flat)          595 ps      80 ps a level,
                                                            100 ps both levels
lclk inside the partition                       330 ps
lclk at the partition's pin (top alone)         265 ps
==============================================  ==========  =====================

Flat, the part inside a partition is counted from the first cell that its
``lclk`` pin drives (the clock mux's ``A1`` input), so the few picoseconds of
wire from the pin to that cell fall to the top.

Runs
----

The partition was checked on its routed and extracted ``6_final.v`` and
``6_final.spef`` (23:26). No routed top existed yet, so the flat runs use the
top's clock tree database (``4_cts.odb`` of 23:15, built on the partition's
views) with a netlist and placement-estimate SPEF written from a copy of it.
The top's figures are therefore estimates.

The partition alone passes the Gray report at both corners, and so does the
flat slice with all 80 buses. The worst buses at SS, flat::

  u_port3/g_lane[0].u_elastic/u_read_pointer_sync   port3_lclk  port3_phy_rx_clk_0  5  57.3  149.8  100/799 pass
  u_port3/g_lane[6].u_elastic/u_write_pointer_sync  port3_phy_rx_clk_6  port3_lclk  5   6.9  233.1  100/799 pass
  g_port[0].u_send/u_read_sync                      port0_lclk  hclk                8  56.3  140.6  100/727 pass
  g_port[0].u_receive/u_read_sync                   hclk  port0_lclk                8  37.0  341.2  100/727 pass

Clock budgets at SS (insertion, then skew):

===========================  ========================  ========================
clock and sinks              partition alone           flat
===========================  ========================  ========================
lane clocks                  248 to 335 ps, 46 ps      249 to 336 ps, 46 ps
lclk inside the partition    319 to 349 ps, 29 ps      268 to 299 ps, 29 ps
lclk, top registers                                    458 to 569 ps, 30 to 46 ps
lclk, both levels                                      458 to 569 ps, 46 to 76 ps
hclk                                                   276 to 319 ps, 43 ps
===========================  ========================  ========================

The top alone, on the partition's views, passes both checks. Its 16 Gray
buses are found, and lclk reaches the partitions' pins after 227 to 246 ps,
within the top's share of 265 ps.

Flat, every budget is met. Alone, the partition's lclk misses its 330 ps by
19 ps, because its SDC drives the clock pin from a BUFx2, which puts 48 ps
on the wire to the clock mux. Flat, the top's tree drives that pin, and the
part inside is 50 ps shorter. The lclk path to the lclk reset synchronizer,
alone::

   47.7   lclk (in), the BUFx2 and the wire to the mux
   76.2   u_lclk_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
  205.5   six buffer levels to the leaf, 29 to 42 ps each
    0.7   u_lclk_reset/u_second/CLK, at 330.1 ps

==========================  ============  =============  ============  ============
flat timing                 func, SS      func, FF       shift, SS     shift, FF
==========================  ============  =============  ============  ============
worst slack                 -133.6 ps     +10.0 ps       +5,288 ps     -21.7 ps
worst across a partition    -133.6 ps     +14.8 ps       +5,288 ps     -5.9 ps
result                      fail          pass           pass          fail
==========================  ============  =============  ============  ============

All clocks reach their registers in both modes: 6,580 clock pins at the top
and 5,944 in each partition, and no net with a load lacks parasitics. The
func misses are of two kinds, and neither shows when each level is timed
alone:

* PHY receive inputs, -134 ps. The top's SDC gives their delays against
  ``at_mean_arrival``. In the top alone no register sees the lane clocks, so
  that is the clock pin, as in the partition's SDC. Flat, the reference
  becomes a lane register 320 ps down the tree.
* The reset release, -86 ps. ``host_rst_n`` reaches a lane's reset
  synchronizer after 596 ps, 355 ps of it up to the top's AND gate, against
  the top's 500 ps from the pin. The partition's SDC gives the same release
  another 500 ps from its own pin.

Apart from those, the worst func setup slack is -3.6 ps (hclk to hclk, the
top's own, before routing), and the next is +12.3 ps (hclk to port1_lclk). The
shift hold miss is in the top, from ``publish_gray`` into the receive
buffer's commit synchronizer, with scan_clk arriving 55 ps later at the
capture flop than at the launch flop.

During development the checks also failed for the right reasons on the top's
placed database, where hclk reached its sinks after 4 to 17 ns, and on an
intermediate database of its clock tree step, whose 16 SRAMs had unconnected
clock pins (flat timing: 16 register clock pins without a clock).

Failing inputs
--------------

Each check was seen to fail on an input kept in ``tests/cases``. The Gray
and budget cases ran on the routed partition, where the same bus has a
spread of 20.1 ps and lclk a skew of 29.3 ps. The flat cases ran on the
data of the flat runs above, whose worst func setup slack is -133.6 ps.

==============================================  ==============================================
input                                           result
==============================================  ==============================================
``gray_late_bit.sdc``, partition, SS            ``fail: g_lane[3].u_elastic/u_write_pointer_sync:
                                                spread 162.1 ps (limit 100), worst delay 341.8 ps``
``clock_budget_late_leaf.sdc``, partition       ``fail: lclk partition: insertion 436.8 ps
                                                (limit 330), skew 147.0 ps (limit 80)``
``flat_timing_unknown_port.sdc``, func, SS      ``fail: sdc: 1 warnings, the first: Warning 366:
                                                flat_timing_unknown_port.sdc line 5, port
                                                'host_down_parity' not found.``
``flat_timing_uncertainty.sdc``, func, SS       ``fail: worst setup slack -490.9 ps``
==============================================  ==============================================

Not checked
-----------

* The top was not routed, so no flat figure is final, and nothing ran on
  sign-off's own extraction (``CHECK_FROM=signoff``).
* The Gray report compares late arrivals at both corners, not early ones,
  and the spread leaves out the difference in clock arrival between the
  first stages of one bus.
* The partition's part of lclk is counted from the clock mux's input, so the
  wire from the partition's pin to the mux is counted at the top. The
  partition-level check counts it the same way, from the cells that the
  lclk pin drives, because the SDC's BUFx2 driving cell on that pin (63.6 ps
  with the wire, on the routed partition) stands for the top's last buffer,
  which the top's share counts. It read 353 to 379 ps from the ideal edge
  before, and reads 289.9 to 315.6 ps now.
* A flat session takes about 8 minutes in func mode, most of it in the
  SDC's ``at_mean_arrival`` searches. ``make -j2 flat-timing`` runs two at a
  time.
