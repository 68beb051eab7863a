Hold buffers of the partition and its lane trees
================================================

The routed ``link_port`` of the last complete build (the one that ``make
signoff`` signed off from a clean checkout) holds 2,915 hold buffers among its 36,332 placed cells,
212.5 um2 of its 5,133 um2 of cells. The repair after clock tree synthesis
(scripts/post_cts.tcl) put in 2,856 of them and the repair after global
routing 59. This record counts them by what they serve, measures the eight
lane trees against the 100 ps that the specification planned for them
(section Clocking), and tries what would shorten those trees or the chains
behind them.

The census
----------

``make hold-census`` (make/hold_census.mk, scripts/hold_census.tcl) reads a
placed or routed database of the partition with its SDC, in one OpenROAD
session through the flow's ``run`` target. ``HOLD_CENSUS_ODB`` names the
database, by default the flow's ``6_final.odb``, and the SDC beside it is
read with it. A routed stage is timed on the SPEF beside it, an earlier one
on placement estimates.

The hold buffers are the instances that repair_timing names ``hold<N>``.
From each we follow the netlist forward through buffers and inverters to its
sinks, and each sink is judged by the worst hold path through it, which
gives its startpoint, its clock and the register pin or port it ends on:

=================  =============================================================
class              worst hold path through the sink
=================  =============================================================
(a) PHY receive    starts at a ``phy_rx_data_*`` or ``phy_rx_valid_*`` port
(b) scan           ends on an SI pin, or starts at a ``scan_in`` port
(c) crossings      ends on the first stage of a ``sync_bits``, or joins
                   registers of two functional clocks
(d) other          anything else, named by its start and end
=================  =============================================================

Not every sink of a buffer needs it. The register that launches a Gray
pointer bit, for example, feeds its own next-state logic as well as the
synchronizer, and a chain put in for the synchronizer also delays the
feedback. A sink needs its chain when its slack, less the delay from the
input of the chain's first hold buffer to the sink, falls under the flow's
hold margin of 15 ps at SS or FF. A buffer counts once in each class of the
sinks that need it, so a buffer can count in two classes but never twice in
one. That estimate without the buffers also gives the worst slack of each
class without them. It keeps the wire and any repair buffer behind the first
hold buffer in the chain's delay, so it is pessimistic where a chain starts
at the pin and the register is far away (lane 7 below).

The census fails when it finds no hold buffer, when it cannot classify one
(and lists those), or when a lane clock reaches no register.
``make hold-census-bad`` runs it on ``tests/cases/hold_census_clocks_only.sdc``,
which has the clocks and no port delays, and passes only when the census
fails there. On the routed partition it fails as it should::

    fail: 1341 hold buffers serve no hold check that could be classified
    unclassified: g_lane\[7\].u_receiver/hold2985, 1 sinks, the first g_lane[7].u_receiver/_784_/B

On ``3_place.odb`` it reads ``fail: no hold buffers in 3_place.odb``.

Hold buffers by class
---------------------

The routed partition, timed on its extraction (``6_final.odb`` with
``6_final.sdc`` and ``6_final.spef``). Slack is the worst hold slack of the
class's sinks, at SS and FF:

===========================================  =======  ========  ===========  ===============
class                                        buffers  area um2  with (ps)    without (ps)
===========================================  =======  ========  ===========  ===============
(a) PHY receive inputs                         1,013      73.8  58.5 / 30.7  -227.6 / -115.2
(b) scan                                       1,209      88.1  41.8 / 9.7   -75.7 / -43.9
    shift within one clock tree                1,180      86.0  41.8 / 9.7   -5.4 / -18.6
    ``scan_in`` ports                             29       2.1  50.8 / 21.3  -75.7 / -43.9
(c) first synchronizer stages, on scan_clk       181      13.2  52.1 / 15.8  -78.3 / -37.6
(d) other                                        574      41.9  42.7 / 14.0  -96.1 / -75.3
    inputs from the top                          535      39.0  79.9 / 14.0  -96.1 / -75.3
    outputs toward the top                        28       2.0  82.4 / 23.4  19.1 / -6.3
    paths within lclk, on lclk and scan_clk       10       0.7  56.2 / 20.4  11.5 / -1.8
    test controls (``scan_enable``)                1       0.1  42.7 / 40.0  -88.3 / -44.0
all hold buffers                               2,915     212.5
===========================================  =======  ========  ===========  ===============

62 buffers count in two classes, for example those behind a Gray pointer
register, which serve a synchronizer and the next flop of a scan chain.
104 buffers are needed by none of their sinks on the extraction. On the
clock tree database (``4_cts.odb``, placement estimates) the same census
finds the repair's 2,856 buffers: 1,013 PHY receive, 1,156 scan, 176
crossings and 573 other, and only 4 that no sink needs.

The scan shift within one tree takes the most buffers, although no shift
path needs more than 19 ps (-18.6 ps at FF without its chain). The first
synchronizer stages need theirs only on scan_clk: the flow's SDC leaves
``scan_enable`` free, so a capture through D on scan_clk is timed across the
lane and lclk trees. Neither sign-off mode times that path
(func has no hold check across the clocks, and shift selects SI), although a
capture on the tester does use it. The inputs from the top carry -30 ps of
minimum delay from the mean lclk arrival and would miss by up to 96 ps
without their chains.

The lane trees
--------------

Each lane clock runs from its pin through the lane's ``clock_mux`` (an
AO22x2), two tree buffers, the ``clock_gate`` (an ICGx1) and three levels of
BUFx12 to the lane's 313 registers. The latest rising edge at those
registers, counted from the pin with the SDC's BUFx2 driving cell on it, as
the clock budget check counts it:

====  ==================  ============  =================  ============  ==============
lane  SS min to max (ps)  SS mean (ps)  SS mux, gate (ps)  FF mean (ps)  SS at CTS (ps)
====  ==================  ============  =================  ============  ==============
0     300.2 to 311.9             308.1       109.7, 196.2         163.0           396.6
1     263.1 to 279.0             268.7        75.8, 159.0         142.0           310.3
2     304.8 to 316.5             309.7       116.4, 201.4         162.4           360.1
3     254.9 to 269.2             264.4        76.9, 160.9         138.8           291.7
4     241.6 to 256.0             252.5        66.2, 149.2         133.5           278.9
5     238.9 to 253.3             250.5        64.5, 147.0         132.3           265.0
6     275.6 to 305.6             290.7        77.5, 163.7         158.4           315.4
7     314.0 to 322.1             320.4       132.7, 218.0         167.2           378.6
====  ==================  ============  =================  ============  ==============

Every lane is inside its budget of 350 ps and 80 ps of skew, and 2.5 to 3.2
times the 100 ps that was planned. Even the shortest lanes spend about 65
ps up to the mux output, 83 ps through the two root buffers and the gate, and
103 ps through the three levels. The longer lanes are those whose logic was
placed far from their pins:

====  ===========  =============  =============================  ====================================
lane  pin (um)     gate (um)      registers (um)                 registers behind the PHY inputs (um)
====  ===========  =============  =============================  ====================================
0     (3.6, 0.0)   (9.4, 106.4)   (1.0, 58.0) to (17.4, 154.4)   (3.0, 58.0) to (4.8, 111.5)
4     (21.5, 0.0)  (17.1, 31.3)   (11.3, 1.4) to (21.7, 61.0)    (16.1, 1.6) to (19.8, 10.3)
7     (36.1, 0.0)  (71.4, 107.5)  (37.2, 83.2) to (76.6, 131.5)  (64.9, 86.9) to (71.4, 100.4)
====  ===========  =============  =============================  ====================================

Lane 7's receiver went to the upper part east of the notch, and lane 0's
stretches up the west edge with its elastic buffer, both against the
specification's floorplan (section Partition), where the receivers fill the
lower arm above their pins. The mux of lane 0 stands 120 um from its pin.

At the clock tree stage the trees read 15 to 89 ps longer than routed,
almost all of it before the gate. The kit's M5 capacitance, which the
flow's estimate uses for clock wires, is 0.172 fF per um; the extraction
gives lane 0's pin net 9.6 fF where the estimate has 22.3 fF, and the clock
nets as a whole 0.85 of the estimate. Signal nets agree within 4%.

Cause
-----

The PHY receive ports are timed against the lane clock's pin with a minimum
input delay of 40 ps, while the registers behind them see the clock 250 to
320 ps after the pin at SS and 132 to 167 ps at FF. Each such path has to
be delayed by about the insertion less those 40 ps, plus the hold time, the
8 ps of uncertainty and the 15 ps margin, less what the input buffer and the
receiver's XOR or AND already take. The path with the longest chain, lane 7,
at SS on the extraction::

   40.0   40.0 ^ input external delay
    2.5   42.5 ^ phy_rx_data_7[3] (in)
   66.9  109.4 ^ hold4937, hold2930, hold4938 (BUFx2_ASAP7_75t_R)
   18.8  128.1 ^ input95/Y (BUFx2_ASAP7_75t_L)
  264.0  392.1 ^ six more hold buffers and place2585 (BUFx3_ASAP7_75t_L)
   46.7  438.9 v g_lane[7].u_receiver/_497_/Y (XOR2x2_ASAP7_75t_R)
   24.8  463.6 v hold2933/Y (BUFx2_ASAP7_75t_R)
        463.7   data arrival time
  321.2  321.2 ^ g_lane[7].u_receiver/current[3]$_DFF_P_/CLK
   13.1  334.3   clock uncertainty and library hold time
        129.4   slack (MET)

So the 1,013 PHY receive buffers are the lane trees' insertion. By lane, the
chains add 125 to 189 ps on average at SS against an insertion less 40 ps of
211 to 280 ps, and the worst of each lane would miss by 112 to 228 ps at SS
and 57 to 115 ps at FF without them. The census also gives, for each lane,
the mean insertion under which no chain would be needed: 118 to 132 ps at SS
and 58 to 71 ps at FF for lanes 0 to 6 (78 and 37 ps for lane 7, where the
estimate counts its 100 um of route as chain). Trees of the planned 100 ps
would have needed none of them. Both corners bind about equally, because
buffers and trees scale alike. The repair left the PHY inputs at 31.2 ps at
SS and 17.0 ps at FF on its estimates.

The chains were sized on the clock tree stage's longer trees, so the routed
partition keeps 31 to 66 ps of hold slack at FF on its PHY inputs, 16 to 51
ps more than the margin, and 59 to 140 ps at SS.

What we tried
-------------

Each variant below starts from the signed-off ``3_place.odb``, builds the
tree and runs the flow's post-CTS repair on placement estimates, as
``make cts-port`` does, in a session of its own and with the constraints of
the signed-off checkout. The stock settings repeat the flow's 2,856 buffers
exactly. The second column gives the range of the eight lanes' mean
insertion at SS:

==========================================  ================  ===========  ================  ==========
variant                                     lanes at SS (ps)  PHY receive  all hold buffers  area (um2)
==========================================  ================  ===========  ================  ==========
flow as it ran                              265 to 397              1,013             2,856       208.2
sink clusters of 30 (``CTS_CLUSTER_SIZE``)  262 to 393                998             2,850       207.8
sink clusters of 50, 60 um diameter         266 to 394              1,014             2,699       196.8
``lane_root`` nets left out of the tree     236 to 372                841             2,909       212.1
lane muxes fixed beside their pins          259 to 368                967             2,557       186.4
lane regions for global placement           284 to 339              1,030             2,944       214.6
clock wires estimated at 0.10 fF/um         242 to 323                819             2,524       184.0
PHY inputs first, with HB4xp67              265 to 397                294             2,137       164.4
both of the last two                        242 to 323                250             1,955       149.8
==========================================  ================  ===========  ================  ==========

The scan and crossing counts move by up to 235 between variants, even where
the trees differ by a few ps, so only the PHY column and the insertion
compare.

* Larger sink clusters leave the lane trees as they were: even with 7
  clusters of up to 50 sinks, the builder still puts one level of its
  H-tree above the leaf buffers.
* Without the two root buffers the mux drives the gate directly and seven
  lanes gain 20 to 29 ps, but the nine registers on ``lane_root`` (the
  lane's reset synchronizer, its control synchronizer and ``lane_off``) then
  lead the gated tree by about 150 ps, and their paths into it took 110
  new buffers.
* With the mux at the pin, lane 0 gains 47 ps and lane 7 11 ps. The wire
  moves from the pin net into the tree.
* Regions in the lower arm, one for each lane, 5 um wide and 44 um high,
  holding the lane's receiver, transmitter, mux, gate and reset, bring every
  register behind a PHY input within 27 um of the edge and shorten lanes 0,
  2 and 7 by 50 to 63 ps, while lane 5 gets 23 ps longer. The elastic
  buffers stay with the deskew, so the trees still reach 72 to 153 um up,
  and the shorter data path gives back what the shorter tree saves. The
  notch's placement blockage had to come off for global placement: with it,
  every region read a negative utilization and RePlAce diverged (GPL-0305).
* With clock wires at 0.10 fF/um the tree builder sees the lanes about as
  routing will make them, and the repair sizes the PHY chains for 242 to
  323 ps instead of 265 to 397 ps. The same placement then needs 194 fewer
  PHY receive buffers.
* The kit's HB4xp67 takes 72 ps at SS where a BUFx2 takes 26 ps (20 ps of
  input slew, a BUFx2 as load), for 0.102 um2 against 0.073 um2. Allowed
  for the whole hold repair, it took every chain (1,598 cells, 163.1 um2),
  spent 112.3 um2 on the scan shifts where BUFx2 had taken 84.3 um2, and
  left the inputs from the top up to 2.9 ps short of hold at FF. Repaired
  first and alone, the PHY inputs take 294 HB4xp67 (30.0 um2 against 73.8
  um2), and the rest is exactly as before.

Next run
--------

The lane trees can't come near 100 ps with a mux, a gate and 313 sinks that
spread over up to 150 um: the shortest routed lane is 250 ps at SS. The PHY
receive chains therefore stay, and the next run can make them smaller and
size them closer to what routing gives:

1. Repair the PHY inputs first with HB4xp67, in scripts/post_cts.tcl ahead
   of ``repair_timing_helper``. The exceptions set aside every other hold check
   for that pass only::

       set registers [all_registers]
       set others [get_ports {scan_in* scan_enable test_mode recv_freed* send_valid send_data* send_last}]
       set_false_path -hold -from $registers
       set_false_path -hold -from $others
       set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
       unset_dont_use $hold_cells
       repair_timing_helper -hold
       set_dont_use $hold_cells
       unset_path_exceptions -hold -from $registers
       unset_path_exceptions -hold -from $others

   On the signed-off placement this saves 719 cells and 43.8 um2, and
   together with the next item 901 cells and 58.4 um2 (1,955 hold buffers,
   149.8 um2).
2. Estimate clock wires closer to what routing makes, in scripts/wire_rc.tcl::

       set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.10

   The census of ``4_cts.odb`` with that line reads the lanes at 243 to
   326 ps at SS, within 18 ps of the routed trees, where the present
   estimate reads 15 to 89 ps over them. A tree built and repaired with it
   needs 819 PHY receive buffers instead of 1,013.
3. Hold each lane's receiver over the lower arm above its pins for global
   placement, as the top does for its ports, through
   ``PRE_GLOBAL_PLACE_TCL`` and ``POST_GLOBAL_PLACE_TCL``, with the notch's
   blockage lifted for that step. It doesn't cut the buffer count, but it
   puts the layout back to the specification's floorplan and takes 50 to 63
   ps off the worst lanes.

``constraints/link_port.scan.sdc`` as it now stands times ``scan_in`` from
the scan_clk pin rather than from the mean arrival. With it, the stock
clock tree stage takes 3,152 hold buffers instead of 2,856: the ``scan_in``
ports need 324 instead of 28, and the worst of them misses by 476.6 ps at SS
without its chain.

Not checked
-----------

* The variants were not routed. Their counts are those of the clock tree
  stage on placement estimates, and the repair after global routing added
  59 more on the flow's run.
* The calibrated clock capacitance was checked against one routed
  partition only, and the tree built with it was not routed.
* The census's slack without the buffers is an estimate: the buffers are
  not removed, and the chain's delay includes any wire and repair buffer
  behind its first hold buffer.
* The HB4xp67 chains were not checked against the routed extraction, at TT,
  or for slew where they drive long wires, and no sign-off ran on any
  variant.
