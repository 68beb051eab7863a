link_slice: third top, each port's logic over its own column
=============================================================

The second top (runs/slice_eco.rst) missed setup by 356.0 ps at SS before
repair and by 381.5 ps after it, always on the same path: the register
``g_port[0].u_split/second_pending`` steers the 128 row multiplexers of port
0's down split, whose outputs are the write data of port 0's send SRAMs.
This record covers the cause, read from the second top's layout, the change
to the floorplan that it called for, and the third top built with it.

Cause read from the second top
------------------------------

The second top's repaired layout (flow of commit 404faf8) placed port 0's
down split between x = 135.9 and 298.1 um, while port 0's send SRAMs stand
between x = 44.6 and 88.3 um. After detailed placement (``3_place.odb``),
90% of each port's split cells lay within these spans (x, um):

=================  ===============  ============  ====================
port's down split  10% to 90%       median        its send SRAMs
=================  ===============  ============  ====================
port 0             160.5 to 289.9   214.5         44.6 to 88.3
port 1             162.1 to 290.9   213.9         135.0 to 181.7
port 2             239.2 to 295.5   260.8         228.3 to 275.0
port 3             248.9 to 305.5   294.9         318.7 to 362.4
=================  ===============  ============  ====================

The merges of the up path were spread the same way (port 0's from 48.4 to
210.4 um, port 3's from 104.2 to 298.7 um). The split's row input is the
host bus, which runs to all four ports; the likely reason is that the
placer, minimising wire length, drew every split towards the host logic in
the middle of the strip.

On the routed and repaired layout the worst path took 1,176 ps from the
register's clock pin to the SRAM pin: 660 ps through four buffers of the
select tree (with 105, 82 and 73 ps of wire delay between them) to the
multiplexer at x = 287 um, then 200 um of wire to the SRAM at x = 80 um,
where the multiplexer drove 50 fF with a slew of 414 ps. The SRAM's clock
pin came 51 ps before the register's. With placement parasitics and ideal
clocks the same path read +22.1 ps after placement, so the flow's estimates
never saw the miss; the whole top read -74.4 ps (TNS -626.9 ps), its worst
hclk path running from port 3's merge through the arbiter into port 0's
merge (-47.9 ps).

An earlier trial with fences (runs/slice_placement.rst) made global
placement diverge or overflow; the placer of this OpenROAD build treats a
region as a hard bound with its own bins, and the trial below converged.

The change
----------

``scripts/link_slice_macros.tcl`` now gives each port a region (INCLUSIVE)
over the column of its partition and SRAMs, from the top of the partition to
``SLICE_PORT_RESERVE`` (7 um) below the core's north edge, and makes every
cell of ``g_port[p]`` a member (7,974 cells each for ports 0 to 2, 7,944
for port 3; the lclk root cells stay in their channel fences). The host
logic that serves all four ports (arbiter, credit counters, host registers)
belongs to no region and takes the 7 um band along the north edge, where the
host pins stand, and whatever the regions leave.

With the regions kept through legalization, the detailed placer failed on
14 repair buffers (DPL-0036): the buffers that repair_design puts on long
nets belong to no region and found no free site outside them within reach.
The regions therefore shape global placement only:
``scripts/link_slice_sram_align.tcl`` (run after global placement) takes
them off, and legalization, the tree and every later repair are free.

First run with regions: placement
----------------------------------

The first run with regions (commit 3b32c3d) had the SRAMs outside them.

Detailed placement, placement parasitics, ideal clocks, SS, functional
constraints (the same script on both layouts):

=====================================  ===================  ==================
                                       second top           first run with
                                                            regions
=====================================  ===================  ==================
worst setup slack                      -74.4 ps             -0.8 ps (reset
                                                            max delay path)
total negative slack                   -626.9 ps            -3.1 ps
worst hclk path                        -47.9 ps             +39.0 ps
port 0's split select to SRAM          +22.1 ps             +240.0 ps (worst
                                                            over the ports)
legalization: mean / largest move      0.2 / 10.7 um        2.4 / 23.4 um
legalization: HPWL                     +2%                  +17% (372,096 to
                                                            433,797 um)
=====================================  ===================  ==================

Each port's split now lies over its own column (port 0's 90% between 66.5 and
85.9 um, median 75.9 um; port 3's between 276.0 and 325.8 um). Legalization
moved cells further than before, since global placement packed each region
to its own density.

After the tree, the flow's repair (placement parasitics) began at -5.3 ps on
24 endpoints and ended at +22.3 ps, with 3,416 hold buffers (the second top:
-87.2 ps, 269 endpoints, +21.4 ps, 3,545 hold buffers). Global routing
converged in its 30 extra rounds with no overflow, using 934,100 of the
layers' resources (the second top 973,640) for 626,540 um of wire (the
second top 650,523 um).

First run with regions: detailed routing
----------------------------------------

Detailed routing (8 threads, the flow's settings) found far more markers in
its first passes than on the second top, and each pass took longer:

=========  ===================  ===================
pass       second top           first run with
                                regions
=========  ===================  ===================
first      21,350 (16.6 min)    35,925 (about 28 min)
second     3,856 (18.2 min)     15,543 (about 35 min)
third      2,776 (11.9 min)     13,237 (22.9 min)
=========  ===================  ===================

The second top went on to 96, 13, 13 and 0 markers in four more passes. In
the third pass the markers lay mostly on M2 to M4 (eolKeepOut 2,595 on
M2, 1,225 on M3, 1,614 on M4; metal spacing 1,414 on M3; shorts 1,103 on
M2, 893 on M3, 570 on M4), against 717, 121 and 198 eolKeepOut and 544 M3
spacing markers on the second top at the same pass. Legalization had moved
the first run's cells five times as far as the second top's, and global
placement packed each region to its own density.

Cell density of the placed tops (``5_1_grt.odb``), in 5.4 x 5.4 um bins of
the strip's rows (411 bins, cell area over row area):

=============  ==========  ==========
               second top  first run
=============  ==========  ==========
median         0.41        0.39
90%            0.65        0.87
99%            0.87        1.05
largest        0.93        1.23
bins over 0.8  10          51
bins over 0.9  3           33
=============  ==========  ==========

The first run's dense bins lie in the SRAM gaps just above the partitions
(y = 162 to 178 um; the densest at x = 238, 70 and 54 um), where each port's
buffer logic meets the partition's north pins: the regions keep each port's
7,974 cells within its column, and the placer filled the gaps' lower rows.
That density came from global placement. Its log shows each port region
with no fixed instance (GPL-0008: 0): the placer counted only a region's own
members, and the SRAMs were no member, so it placed 6,079 cells (891.5 um2)
over the SRAMs (the second top: 353 cells, 17.6 um2), and legalization
pushed them into the nearest gaps. The detailed routing of this run was
stopped after its third pass (13,237 markers).

Third top: the SRAMs in the regions
-----------------------------------

Each port's four SRAMs are now members of its region as well
(``scripts/link_slice_macros.tcl``). Global placement then saw four fixed
instances in each region and left 422 cells (21.8 um2) over the SRAMs, as
the second top did.

Placement of the third top, measured as above (placement parasitics, ideal
clocks, SS):

=====================================  ==========  ==========  ==========
                                       second top  first run   third top
=====================================  ==========  ==========  ==========
worst setup slack                      -74.4 ps    -0.8 ps     -0.8 ps
total negative slack                   -626.9 ps   -3.1 ps     -3.1 ps
worst hclk path                        -47.9 ps    +39.0 ps    +43.0 ps
a split's select to its SRAM (worst)   +22.1 ps    +240.0 ps   +202.2 ps
legalization: mean / largest move      0.2 / 10.7  2.4 / 23.4  0.6 / 13.4
                                       um          um          um
legalization: HPWL                     +2%         +17%        +5%
density bins over 0.8 / over 0.9       10 / 3      51 / 33     29 / 5
=====================================  ==========  ==========  ==========

(The -0.8 ps is the host reset's 500 ps max delay path into a partition,
which the tree's latency changes. Density is measured on each top's
``5_1_grt.odb``, after the tree's hold buffers; the third top had 11 and 3
such bins after placement.) Port 0's split now lies between 62.3 and 84.2 um (10%
to 90%), over its SRAMs.

After the tree the flow's repair began at +9.0 ps (42 endpoints inside its
20 ps margin) and ended at +21.1 ps, with 3,826 hold buffers; hclk reached
its 3,972 registers in 273 to 322 ps at SS (skew 49 ps). Global routing
converged in 6 minutes with no overflow, with 520,695 um of global routes
using 770,728 of the layers' resources (the second top: 650,523 um and
973,640, in 18 minutes).

Detailed routing (8 threads) read 22,651 markers after its first pass (the
second top 21,350), then 5,102, 4,384, 358, 60, 13, 5, 4, 4 and 0, in 78
minutes. The stock final report (extracted parasitics read for each corner,
the flow's SDC with scan_enable free) before any repair:

===========================  ==============  ==============
                             second top      third top
===========================  ==============  ==============
worst setup slack (SS)       -356.0 ps       -91.4 ps
total negative slack (SS)    -53,742.6 ps    -3,303.6 ps
worst hold slack (FF)        -109.5 ps       -93.5 ps
total hold slack (FF)        -16,416.4 ps    -3,467.5 ps
pins over the slew limit     4,682           2,597
===========================  ==============  ==============

The third top's worst setup paths end in the host logic of the north band
(``down_valid[3]`` -91.4 ps, ``u_arbiter/host_up_data[35]`` -68.2 ps); the
1,024 SRAM write data pins meet setup with +173.5 ps at worst (sta on the
same layout, SPEF and SDC), and the worst hold paths are the Gray
synchronisers' first stages (-64.0 ps) and a few SRAM write data pins
(-3.1 ps), which the repair after routing is for. Its repair
(``make eco-slice``, func round first) follows below.

Strip at 52% with the regions
-----------------------------

The regions cut the global routes by a fifth, so we tried the strip at the
specification's 52% once more (the first two tries, 43.5 and 46.2 um, are in
runs/slice_route.rst). ``SLICE_UTILIZATION`` 46.6 sizes the strip for 52%
after the 12% that the third top's tree and repair added to its own cells:
42.93 um high (the third top 50.76 um), a die of 363.3 x 203.0 um. The run
used the flow of commit bab0f54 on 4 threads, in a work folder of its own.

Placement was as good as the third top's (HPWL 347,962 um after
legalization, against 359,648), and the tree took 3,975 hold buffers. Global
routing did not converge. Gcells over capacity after each five extra rounds:

======  =====  =====  =====  =====
rounds  5      10     15     20
======  =====  =====  =====  =====
gcells  1,844  1,108  1,048  900
======  =====  =====  =====  =====

888 of the 900 are horizontal, between x = 120 and 200 um and y = 160 and
190 um, over the SRAM columns of ports 1 and 2, and the nets named there are
``up_data``, ``down_data`` and the arbiter's. Every host data bit joins the
four ports' columns, and the arbiter's cells spread from 127 to 253 um (10%
to 90%) under host data pins from 57.6 to 299.4 um, so about a thousand
wires cross the middle of the strip. Over the SRAMs only M6 runs
horizontally. We stopped the run after 20 rounds. This is the third strip
sized for 52% or near it that did not route, so the target stays open in
``signoff/pending`` with the third top's figure.

Third top: repair after routing
-------------------------------

``make eco-slice`` (flow of commit b48735a, func round first, 12 threads)
ran on the third top. The func round read the routed layout's own
extraction and began at setup -86.7 ps and hold -3.1 ps in func mode, with
2,597 slew and capacitance misses. It split two scan_clk leaf nets, put 202
buffers in for slew and capacitance, resized 42 cells and swapped 28 pins
for setup, and added 34 hold buffers. Its estimate at the end was setup
+20.7 ps and hold +10.1 ps, and no Gray bus spread over 60 ps. The shift
round began at hold -71.0 ps, added 465 hold buffers and 13 delay buffers at
the partitions' inputs, and then routed the whole top again: 526,286 um of
global routes, and detailed routing from 23,215 markers after the first pass
to none after the eleventh, in 59 minutes.

Sign-off's timing checks on the result (``signoff run --only
slack,electrical,clocks`` on a copy of the configuration that names it):

=======================  ===================  ===================
                         second top,          third top,
                         repaired             repaired
=======================  ===================  ===================
setup, func SS           -381.5 ps            -98.1 ps (67 ends,
                                              -3.9 ns)
hold, func FF            -57.2 ps             pass
hold, shift FF           -14.6 ps             -98.0 ps (245 ends,
                                              -13.5 ns)
slew, func SS            2,863 pins           810 pins
clocks                   fail (348.6 ps)      pass
port_buffers             704 ports            704 ports
=======================  ===================  ===================

Both misses come from the repair, not from the placement. The worst setup
path runs from the ``host_up_ready`` pin through ``load_slew12210``, a
BUFx16f that slew repair put in, to 83 loads in the arbiter: 259 ps from
that buffer to one of them. The func round read no parasitics on any net
that it added (EST-0027), so it saw that net without its wire. The worst
shift hold paths end at ``u_port2`` and ``u_port3``'s ``send_data``
inputs. Their capture clock reaches the partitions' scan_clk pins through
``clkbuf_1_1_0_scan_clk_split``, one of the two split leaf buffers, with
110 ps of wire and a slew of 334 ps. The split placed each new buffer at
the mean of its loads' cell origins, and a partition's origin lies 158 um
south of its scan_clk pin, so both buffers stood in the channels at
y = 52.9 um.

The repair now places a split buffer by its loads' pins (commit 4f702ec).
Placement estimates for the new nets alongside the extraction stopped the
func round with EST-0104 (inconsistent parasitics state), so the func round
now reads the parasitics of new global routes for every net, which the
resizer routes again for each net that it adds or changes.

Parasitics for the nets that the repair adds
--------------------------------------------

We tried three ways to give the func round parasitics on its own new nets,
each on the third top's routed layout:

=====================================  ==========================================
parasitics                             result
=====================================  ==========================================
placement estimates, then the          stopped at ``repair_design``: EST-0104
extraction read over them              (inconsistent parasitics state)
new global routes, estimated           read setup -43.4 ps where the extraction
(``estimate_parasitics                 read -86.7; stopped at ``repair_design``
-global_routing``)                     with EST-0104 after the split leaves went
                                       in by odb, and with RSZ-0074 (no route to
                                       a pin) once the estimate followed them
placement estimates alone              setup +22.2 ps and hold +13.8 ps, where
                                       the extraction read -86.7 and -3.1
=====================================  ==========================================

Placement estimates read the layout 109 ps better than its extraction, so a
repair on them would leave most of the miss. The repair therefore stays on
the extraction, and slew repair now also holds every net to 100 um
(``-max_wire_length``), which bounds the wire that a new net can carry
unseen. On the third top that buffered 566 long wires with 690 buffers.

Third top: second repair
------------------------

``make eco-slice`` ran again on the third top's routed layout with the flow
of commit e8115d0: split leaves placed by their loads' pins, and slew repair
holding nets to 100 um. The func round split the same two scan_clk leaves,
buffered 566 long wires, 196 slew and 4 capacitance misses with 690 buffers,
resized 35 cells and swapped 25 pins for setup, and added 35 hold buffers;
its estimate at the end was setup +20.6 ps and hold +10.1 ps. The shift
round found 328 hold misses, added 561 hold buffers and 17 delay buffers at
the partitions' inputs, and routed the whole top again (528,925 um of global
routes; detailed routing from 23,155 markers to none in eight passes, 60
minutes). The stock final report then read setup -81.6 ps and hold -4.6 ps.
This layout (``build/flow/link_slice`` points at it) is the final layout
that ``signoff/link_slice.toml`` names.

=======================  ===================  ===================
sign-off                 first repair         second repair
=======================  ===================  ===================
setup, func SS           -98.1 ps (67 ends)   -83.4 ps (98 ends,
                                              -3.9 ns)
hold, func FF            pass                 pass
hold, shift FF           -98.0 ps (245 ends)  -23.1 ps (290 ends,
                                              -4.4 ns)
slew, func SS            810 pins             696 pins
=======================  ===================  ===================

The partitions' inputs now meet shift hold. The worst shift hold paths are
host inputs (``host_down_data[247]`` into ``down_data[247]``, -23.1 ps at
FF), which the round's estimate had above its margin. The worst setup path
is unchanged: ``host_up_ready`` reaches the enables of the arbiter's output
registers through ``load_slew12601``, a BUFx16f on 83 loads, with 245 ps
from that buffer to the farthest. The wire limit did not split that net.
The input arrives 450 ps into the 909 ps hclk cycle, and its fanout covers
every register of the up beat, so the path has about 360 ps for the
fanout tree and the enable mux. Registering the ready, with a two-beat skid
buffer at the output, would take the pin off that path; that is an RTL
change and has not been made.

The worst slew pins are the scan enables of ``g_port[0].u_send``'s FIFO
registers (0.42 ns against 0.32 at SS). Clocks is open on two clock pins
at 72.4 ps against 60 ps at TT (``g_port[2].u_split/held_row[11]``), and
electrical's port_buffers reads the same 704 PHY ports as before. The full
``signoff run signoff/link_slice.toml -j 14 --record`` took 23 minutes and
ended ``SIGNOFF OPEN link_slice (not signed off): 26 passed; open: slack,
clocks, electrical``. The project's own checks on the same layout:

=================================  ============================================
check                              result
=================================  ============================================
``make flat-timing``               func setup -84.3 ps (SS), func hold +5.6 ps
                                   (FF), shift setup passes, shift hold
                                   -17.5 ps (FF, ``scan_out[10]``)
``make gray-report``               pass at SS and FF, 80 buses (the top's 16,
                                   16 in each partition)
``make clock-budget``              pass: hclk 287.8 to 339.0 ps (skew 51.2),
                                   lclk up to 498.8 ps from the top pin, skew
                                   up to 67.2 ps through both levels
``make clock-budget                fail: the partitions' four scan_clk pins
CHECK_LEVEL=slice``                count as clock pins without a clock in func
                                   mode
``make targets-slice``             fail: own cells 40.5% of the strip, no fence
                                   over the 3 channels, 1,137 cells in SRAM
                                   keep-outs; chains, SLVT (2.4%), layers and
                                   pins pass
``make scan-shift-slice``          pass: 76 chains, 693 shift cycles
``make ir-report``                 pass: 1.525% VDD and 1.513% VSS for both
                                   levels together
=================================  ============================================

Third top: repair rounds on the routed repair
---------------------------------------------

The second repair left two kinds of miss that its own estimate could not
see. The nets that the func round adds have no parasitics in the extraction
(EST-0027), and the one that set the setup miss is ``net12588`` behind
``u_arbiter/load_slew12601``: 84 pins within 46 by 3.5 um next to the
host_up pins, routed on the lower layers, 245 ps from the buffer to the
farthest pin. The func round's split clock leaves were also without wires
when the shift round repaired hold, so their registers' capture clocks read
early and the host inputs' shift hold read better than it was (+10 ps at the
repair, -23.1 ps at sign-off).

Both are visible on the extraction of the top once it is routed again, so
``make eco-slice`` now runs a second func round and a second shift round
there (``eco-slice-final``). The slew misses had a cause of their own: 666
of the 696 were SE pins, and both modes hold ``scan_enable`` by case
analysis, which slew repair leaves alone. With the case lifted, the first
func round repaired 228 nets where it had repaired 196.

We also noted that registering ``host_up_ready`` is no cure. The host bus
takes a beat at every edge with valid and ready high, so the output
registers must know the ready of the same cycle, and a registered ready
would lose or repeat beats whenever it falls. The ready's fanout has to be
built well instead.

Four runs decided the form of these rounds:

==========================  =================================================
run                         result
==========================  =================================================
second rounds routing only  stopped: the detailed router's first pass read
the changed nets (3,119      1.2 million markers at 90%, much as on the
and 1,662)                  second top
the same with the whole     killed for memory (15 GB, beside the run below)
top routed again            during detailed routing, no result
four rounds, second func    sign-off SIGNOFF FAIL, 27 passed: setup -120.8 ps
round splitting nets of     (318 ends, -10.0 ns), shift hold -5.5 ps (3
more than 32 loads          ends), 180 slew pins, clocks pass
(flow of commit 58f3b99)
four rounds without the     the final layout, below
split (flow of commit
365541c)
==========================  =================================================

The split of large nets was meant to keep new nets short, but slew repair
built it from BUFx2 buffers of 19 to 32 loads on nets without parasitics.
Four of them in a row took ``g_port[3].u_split/second_pending`` to the send
SRAMs' write data 120.8 ps late, so the split was taken out again. That run
did show the rest of the idea working: the clock pins all met 60 ps, shift
hold was down to three endpoints, and 128 of the 180 slew pins left were
SE pins. Among the others are pins on ``test_mode``'s tree
(``place7956/A`` at 0.42 ns, and the hclk mux's select), which both modes
hold by case analysis as well, so slew repair now lifts that case too
(commit 7f1e5ad, not yet run on this top).

Third top: four repair rounds
-----------------------------

``make eco-slice`` with the flow of commit 365541c ran the first two rounds
as before and then the second pair on the top routed again. The second func
round read setup -94.6 ps on the new extraction (``host_up_ready`` into
``u_arbiter/host_up_data[35]``), buffered 44 slew misses and resized 174
cells and swapped 68 pins for setup, to an estimate of +21.6 ps, and added
14 hold buffers. The second shift round found hold at -25.1 ps, added 171
hold buffers and 3 delay buffers at the partitions' inputs, and routed the
whole top again (detailed routing from 22,988 markers to none). Its
estimate after routing was shift hold +0.2 ps. This layout
(``build/flow/link_slice`` points at it) is the final layout that
``signoff/link_slice.toml`` names.

=======================  ===================  ===================
sign-off                 two rounds           four rounds
                         (flow of e8115d0)    (flow of 365541c)
=======================  ===================  ===================
setup, func SS           -83.4 ps (98 ends,   -125.6 ps (116 ends,
                         -3.9 ns)             -6.9 ns)
setup, func TT           pass                 -5.7 ps (15 ends)
hold, func FF            pass                 pass
hold, shift FF           -23.1 ps (290 ends)  -0.9 ps (1 end)
slew, SS                 696 pins             54 pins
clock pin slew, TT       2 pins at 72.4 ps    pass
checks passing           26                   27
=======================  ===================  ===================

Everything but setup improved. The setup path is still the up beat's
enable, now with a hold buffer in front of it::

    host_up_ready (in)                           0.7861
    hold13510/Y (BUFx2_ASAP7_75t_R)              0.8378
    input1303/Y (BUFx12f_ASAP7_75t_SL)           0.8569
    u_arbiter/_5117_/Y (OR2x2_ASAP7_75t_L)       0.8883
    u_arbiter/place6773/Y (BUFx10_ASAP7_75t_L)   0.9178
    u_arbiter/load_slew12601/Y (BUFx16f, 83)     0.9531
    u_arbiter/_5870_/Y (OA211x2_ASAP7_75t_R)     1.2042
    host_up_data[42]$_SDFFE_PP0P_/D              1.2443   slack -0.1256

The second func round reported every path met on the extraction after
resizing and pin swaps, which leave the 84-pin net as it was. After the
shift round's hold buffer (52 ps) and the whole top's routing again,
sign-off reads this path at -125.6 ps. The shift round added ``hold13510``
because in shift mode the input is held by the tester from the mean
scan_clk arrival, and its repair sees shift setup only. Two changes follow
from this, neither made yet: split that net by the place of its loads, as
the repair already does for clock leaves, and keep shift-mode hold buffers
off inputs that func setup needs.

The own checks on this layout:

=================================  ============================================
check                              result
=================================  ============================================
``make flat-timing``               func setup -125.7 ps (SS), func hold +5.2 ps
                                   (FF), shift setup passes, shift hold
                                   -24.8 ps (FF, ``scan_out[10]``; -14.4 ps
                                   across u_port0's edge)
``make gray-report``               pass at SS and FF, 80 buses
``make clock-budget``              pass: hclk 287.5 to 337.8 ps (skew 50.3),
                                   lclk up to 502.3 ps from the top pin, skew
                                   up to 66.4 ps through both levels
``make clock-budget                pass (the partitions' four scan_clk pins
CHECK_LEVEL=slice``                are held by case analysis in func mode)
``make targets-slice``             fail: own cells 40.8% of the strip, no fence
                                   over the 3 channels, 1,140 cells in SRAM
                                   keep-outs; chains (518 to 565 flops), SLVT
                                   (2.6%), layers and pins pass
``make scan-shift-slice``          pass: 76 chains, 693 shift cycles
=================================  ============================================
