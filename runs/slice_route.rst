Top clock trees, routing and GDS
================================

``link_slice`` was taken from synthesis through the clock trees and global
routing, on the partition views that were written from the placed partition
(the routed partition's views were not yet there), so every figure here holds
for those views only. Detailed routing, fill, the final report and the GDS
have not run yet.

Clock trees
-----------

The SRAM clock pins are taken off their nets before the tree is built, so the
tree builder does not put them on the partitions' macro tree. Afterwards each
gets a BUFx4 of its own next to the pin, fed from the net that feeds the
nearest leaf buffer of its clock.

The tree builder's repair of long clock wires put repeaters on a straight line
from each lclk pin to the partition's north pin, across the partition, where
no row is, and legalization failed (DPL-0036). That repair is now left off,
and two BUFx8 repeaters per port stand in the channel instead, in its fence. A
BUFx12 beside each lclk mux drives the wire to the root of the port's own tree,
because the AO22x2 alone took 136 ps at SS with a 190 ps slew.

The tree builder also balanced each port's own registers against the
partition's lclk pin, but overshot by about 80 ps. Its delay buffers are
removed, and BUFx2 cells in front of the mux bring the top's registers to the
partition pin's arrival plus 250 ps, the middle of the 226 to 274 ps that the
slow view carries inside. With LVT tree buffers hclk reached 370 ps at its
last register, so the tree uses SLVT buffers.

Arrivals after timing repair, placement parasitics, rise edges. The partition
figures are the pin's arrival plus the view's internal latency.

============  ======  ==============  ====  ==============  ===============
clock         corner  top registers   skew  partition pin   all levels
============  ======  ==============  ====  ==============  ===============
port0_lclk    SS      467 to 506 ps   39    229 + 226..274  456 to 506 ps
port1_lclk    SS      464 to 500 ps   36    234 + 226..274  461 to 508 ps
port2_lclk    SS      473 to 505 ps   32    227 + 226..274  453 to 505 ps
port3_lclk    SS      469 to 501 ps   32    229 + 226..274  455 to 503 ps
port0_lclk    FF      249 to 269 ps   20    129 + 131..163  249 to 292 ps
hclk          SS      262 to 315 ps   54
hclk          FF      129 to 160 ps   30
============  ======  ==============  ====  ==============  ===============

So lclk stays within 595 ps from its pin and 51 ps of skew across both
levels, with at most 234 ps spent in the top. The receive clocks go straight
from their pins to the partitions and have no tree in the top.

Routing
-------

With the top's own cells at 52% of the strip's free area the strip was
43.5 um high, and global routing did not converge. Over an SRAM only M5 to M7
are free, so every bus that crosses an SRAM column does so on M6, and the
overflow sat over ports 0 and 1, where their buses pass on the way to the
arbiter. Derating M6 and M7 by 10% instead of 25% helped, but not enough.
The strip is now sized for 42%, which makes it 50.5 um high and the die
332.2 x 210.6 um, and global routing then converged.

=====================================  ======  =======  =======  =======
global routing overflow, round         5       10       15       25
=====================================  ======  =======  =======  =======
43.5 um strip, stock derating          13,889  12,752   8,218
43.5 um strip, M6 and M7 at 10%        5,829   5,072    2,926    1,150
50.5 um strip, M6 and M7 at 10%        135     67       25       0
=====================================  ======  =======  =======  =======

Repair after global routing buffers long nets that are routed across a
partition, and placed those buffers on it. The legalizer may now move a cell
100 um in that step, and the channel fences are taken off before it, since a
buffer on an lclk wire in a channel had no row within reach.

Results
-------

Setup at SS and hold at FF with the flow SDC (scan_enable and test_mode
free), placement parasitics up to the tree and global-route parasitics after
it. Area is the top's own cells without taps and fill.

==============================  ========  =====  ========  ========  =====  ========
stage                           WNS       TNS    hold      overflow  DRC    area
                                          (ns)
==============================  ========  =====  ========  ========  =====  ========
placement, 43.5 um strip        -117 ps   -9.7   -37 ps                     4,829 um2
placement, 50.5 um strip        -13 ps    -0.07  -37 ps                     4,806 um2
clock trees and repair          +44 ps    0      -299 ps                    5,265 um2
global route and repair         +19 ps    0      -390 ps   0                5,377 um2
==============================  ========  =====  ========  ========  =====  ========

Both hold figures are left after repair, and neither can be repaired in the
top. The -299 ps is at the partitions' PHY receive pins, which run straight
from the die pins: the placed partition's views ask for 120 to 190 ps of hold
there at FF, because that partition had no hold repair yet. The -390 ps is a
shift-mode path on scan_clk, from hclk Gray registers into the lclk
synchronizers of port 0. With the tree builder's wire repair left off, the
scan_clk wires to the lclk muxes are unbuffered, and the mux delay after
global routing spreads the two trees apart. Buffering scan_clk at each mux
input, as lclk is, is the next change.

Not checked: detailed routing and its DRC count, fill, the extracted timing
of the final report, the GDS, the grid's M6 to M7 vias in the deck, and
sign-off.

Runs on the routed partition's views
------------------------------------

The partition was then widened to 79.9 um and routed, and its views were
written from the routed database, one corner a session, from an SDC with both
the functional and the scan clocks, so that the top sees the partition's scan
arcs in shift mode too. The top was run again from synthesis on those views,
with 12 scan chains of its own.

With the strip sized for 42%, the wider partitions made the die 363.3 um wide
and the strip 46.2 um high. The clock trees came out as below, and global
routing had not converged after two rounds of 30 extra iterations, in which
it also took the non-default rule off two lclk root nets (GRT-0273). The run
was stopped. The strip is now sized for 37%, which makes it 50.8 um high, as
high as the strip that converged before, and global routing then reached
zero overflow in 24 extra iterations (M6 at 23% and M7 at 4% of their
resources).

=================  ======  =========================  ======================
clock              corner  top registers              through both levels
=================  ======  =========================  ======================
port0_lclk         SS      493 to 543 ps, skew 34     492 to 543 ps, skew 44
port3_lclk         SS      509 to 545 ps, skew 36     501 to 545 ps, skew 45
hclk               SS      404 to 452 ps, skew 48
hclk               FF      200 to 225 ps, skew 25
=================  ======  =========================  ======================

hclk missed its 350 ps budget by about 100 ps. In this floorplan the hclk pin
was placed 123 um west of the hclk clock mux, which stands over the middle of
the strip, and the wire between them is the tree's unbuffered input; in the
earlier run the pin stood over the mux and hclk took 262 to 315 ps. The pin
script now puts hclk over the middle of the strip, and a run from placement
with that change gave 290 to 338 ps at SS (skew 48 ps) and 147 to 171 ps at FF
after the tree, inside the 350 ps budget. That run's later stages share the
SRAM routing problem below.

Repair after global routing spent many rounds on hold at the PHY transmit
pins (``port1_phy_tx_data_7`` at -32 ps), whose nets the top keeps untouched
because they run straight from the partition's pins to the die's edge.

Global routing and its repair ended with setup at +19.5 ps (flow SDC, SS)
and 1,247 hold buffers, leaving -32 ps of hold at ``port1_phy_tx_data_7[5]``.
Detailed routing then stopped in its first iteration::

  [ERROR DRT-0255] Maze Route cannot find path of net g_port\[1\].row_even\[23\]
      in worker of routeBox ( 95760 159600 ) ( 99750 163590 ).
  Failed to find a path between pin g_port\[1\].u_receive/u_even/u_macro/wmask_in[36]

All five failures are nets to pins of one SRAM, port 1's even receive SRAM
(``wdata_in[19]``, ``wdata_in[53]``, ``wmask_in[36]``, ``rdata_out[23]``),
within 4 um of x = 99 um, where its pins face the pair's gap. That SRAM is
mirrored (MY) at x = 88.3 to 96.7 um, so its M4 pins are on its east edge. A
VDD and VSS pair of the top's M5 straps runs 1.6 um in front of those pins,
and the 5.5 x 35 um strip in front of them holds 265 standard cells, most of
them hold buffers on the SRAM's inputs.

The run with the hclk pin moved failed in the same way, on five other nets to
the same SRAM (``wdata_in[4]``, ``wdata_in[60]``, ``wmask_in[27]``,
``rdata_out[26]``). The straps alone do not explain it: the nearest M5 strap
in front of each SRAM's pin edge is 0.6 to 5.5 um away, and the SRAMs with
straps at 0.6, 1.0 and 1.1 um routed. What sets port 1's even receive SRAM
apart is not found yet; the router's guides and maze log at that edge, and
the cells and hold buffers placed there, are what to read next.

Finding the cause
-----------------

Each test below started from the second run's global-routing database and
ran detailed routing's first pass on 4 to 6 threads, or replayed the one
failing worker (``detailed_route_debug -dump_dr`` on the box at x = 95.76 to
99.75 um, y = 167.58 to 171.57 um, then ``detailed_route_run_worker``, 7 s a
try) with the same guides.

======================================================  ===================================
change                                                  first pass of detailed routing
======================================================  ===================================
cells kept 4 um from every SRAM pin edge, global        DRT-0255 on five nets of the same
route again                                             SRAM, the same worker boxes
the M5 strap pair in front of the pins removed with     DRT-0255, same SRAM
its vias, global route again
the M7 strap pair 3.2 um in front removed, global       DRT-0255, same SRAM
route again
``-min_access_points 10``, same guides                  DRT-0255, same SRAM
replay with every supply shape and via from x = 88 to   DRT-0255 on ``wdata_in[4]``
104 um removed
replay with the SRAM moved by 0, 4 to 20 and 28 to 44   DRT-0255 at all of them
nm, and by -48 to -240 and 48 to 144 nm
replay with the SRAM moved by -24, 24, 72, 120, 168     a path for every net
or 216 nm
======================================================  ===================================

Neither the cells in front of the pins nor the top's straps cause it. What
sets the failing cases apart is where the SRAM's pin edge stands against the
M5 tracks. The pins are 24 nm squares on the edge, and the replay routes only
when an M5 track stands 4 nm outside that edge (a shift of 24 nm modulo the
48 nm pitch). Shifts of 192 and 240 nm passed too, but they put the pins at
the far side of the gcell that the guides start from, so they say little.
The router's own reason for refusing the other offsets was not found, and the
other 15 SRAMs routed at various offsets.

Every SRAM now moves by less than one M5 pitch into its pin gap, so that
each pin edge stands 4 nm inside an M5 track. For port 1's even receive SRAM
that is the 24 nm move that the replay passed. On the second run's
global-routing database with all 16 SRAMs moved this way, global routing
converged again with no overflow, and the first pass of detailed routing went
past the point where it had stopped before (30% and 40% of the workers done,
with the usual markers of a first pass).

The move is made after global placement, by a hook of its own. Made in the
macro script, before the rows are cut, it left global placement diverging:
with the stock modes, with routability off, and with timing-driven mode off
as well, the placer went back to an early snapshot (overflow 0.19 to 0.25),
and legalization then failed on 63 flops, with 3,151 cells still over one
SRAM. The same placer converged in 360 iterations on the earlier floorplan,
with or without the SRAMs moved, so the trigger is the changed rows and pins
rather than the SRAMs' new places.

That experiment then ended its first two passes with 32,755 and 17,659
markers. Nearly all of them lay in the SRAM pin fields (the busiest 10 um
bins are the pin edges at x = 120, 140, 210, 230 and 280 um)::

  3454 Lef58EolKeepOut M5      2402 Metal Spacing M4
  2691 Lef58EolKeepOut M4      2252 Rect Only M4
  1656 Lef58CutSpacingTable V4  573 Cut Short V4

The pins are 24 nm squares at multiples of 48 nm from the SRAM's origin, and
with the SRAMs standing straight on the partitions (y = 159.030 um) their
centres were 6 nm off the M4 tracks, which is what the router's DRT-0419
warnings on every SRAM pin said. Every wire to a pin then makes a jog, which
M4 forbids (Rect Only). The SRAMs now stand 42 nm higher, at y = 159.072 um,
with the pin centres on the tracks.

Made in the macro script, that move too left global placement diverging (it
went back to iteration 184 at an overflow of 0.19). So the hook after global
placement makes both moves, up onto the M4 tracks and sideways onto the M5
offset, and then builds the power grid again around the moved SRAMs. On the
second run's placement the hook moved all 16 SRAMs, the grid came back
without a warning, and legalization placed every cell.

A run of the whole flow with only the M5 move (pins still off the M4
tracks) went through the tree and global routing as before, and its detailed
routing ended its first three passes with 34,921, 17,729 and 17,194
markers. It was stopped there, since it was not converging.

A run with M5 derated in every SRAM pin's gcell column, on the earlier
positions, stopped with DRT-0255 on the same five nets. The keep-out and the
derating are not in the flow.

Run with the SRAMs on both tracks
---------------------------------

The committed flow, with both SRAM moves made after global placement and the
grid rebuilt, placed as the second run did (global placement converged at
iteration 357, legalization placed every cell), built the same trees and
converged in global routing. Detailed routing then went down quickly:

===========  ======  =====  =====  ==  ==  ====================
pass         0       1      2      3   4   5 to 15
===========  ======  =====  =====  ==  ==  ====================
markers      19,126  3,115  2,174  81  14  3
===========  ======  =====  =====  ==  ==  ====================

The three left are M5 spacing between the partitions' ``scan_out[11]`` pins
and a VSS strap of the SRAM grid (ports 1 to 3)::

  violation type: Metal Spacing
    srcs: net:net1694 net:VSS
    bbox = (223.5120, 159.0830) - (223.5440, 159.1240) on Layer M5

That pin sits on the partition's north edge under an odd receive SRAM, and
its wire must climb on M5 beside the SRAM grid's strap, which stands 32 nm
from the pin's edge in port 2, once the SRAM has moved 28 nm west onto the M5 offset
(60 nm before). The partition's pin placement does not know the SRAM grid
above it, so this is for the partition's pin script or the SRAM grid's
offset to settle.

Finishing and the first full sign-off of the top
------------------------------------------------

``make finish-slice`` wrote the GDS. The flow's final report, on the
extracted parasitics, read setup -39.9 ps and hold +8.0 ps. The first
``signoff run signoff/link_slice.toml -j 8`` on it, from commit 7ecfcf0,
ended ``SIGNOFF FAIL link_slice (not signed off): 21 passed; failed:
crossings, routing, ir, lvs, slack, clocks, electrical, constrained, record``
in 32 minutes, with these lines::

  FAIL  slack        37 of 39 items passed
    fail setup/func/SS: -0.039928 ns, down_valid[1]$_SDFF_PP0_/QN to
         g_port[1].u_split/held_row[61]$_SDFFE_PP0P_/D; 91 of 15097 endpoints miss
    fail hold/shift/FF: -0.025753 ns, port0_phy_rx_valid_5 to u_port0/phy_rx_valid_5
  FAIL  electrical   slew/func/SS: 1039 pins over; worst 0.5198 ns (at most 0.32)
  FAIL  clocks       slew/func/TT: 127.09 ps (at most 60), 50 of 6564 pins over
  FAIL  constrained  input_delay/func: scan_clk; clock/func: u_port*/scan_clk
  FAIL  crossings    g_port[1].u_receive.publish_row[2] reaches scan_out[9]
  FAIL  routing      Metal_Spacing/M5: 2, Short/M6: 1
  FAIL  lvs          1 shorts: net1709 to net1710
  FAIL  ir           drop/VDD: 1.5093 %, drop/VSS: 1.8586 % (at most 1.5)
  FAIL  record       no figures of link_slice in runs/signoff.csv yet
  PASS  placement, size, grid, structure, equiv, design, parasitics, corners,
        coverage, rtl, macros, power, bench, gatesim, exceptions, sdc,
        mutants (29 of 30, 16 of 20), drc (163 of 814 windows), levels, goals

Most of these have one cause: the top flow has no repair after detailed
routing, and the extracted wires are longer than the global route's. That
scripted stage is the next step, and each miss stands in ``signoff/pending``
with its figure.

The own checks on the final top (``make`` targets, flow netlists and
extraction):

=====================================  =========================================
check                                  result
=====================================  =========================================
``make flat-timing``                   func: setup -39.9 ps at SS, hold +7.3 ps
                                       at FF; shift: hold -57.7 ps at FF (fail)
``make clock-budget CHECK_LEVEL=flat``  hclk 290.3 to 350.4 ps (fail by 0.4 ps);
                                       lclk 452.1 to 579.5 ps through both
                                       levels, inside a partition 283.5 to
                                       324.9 ps; lane clocks 239.5 to 322.8 ps
``make gray-report CHECK_LEVEL=flat``  SS: three buses over 100 ps of spread
                                       (135.1, 129.9, 103.4 ps); FF: pass
``make targets-slice``                 own cells 41.1% of the strip, SLVT
                                       2.9%, channels 11.664 um, layers up to
                                       M7; fails listed in ``signoff/pending``
=====================================  =========================================

``make scan-shift-slice`` on the final top with the routed partitions passed:
76 chains (the top's 12 and the partitions' 64), 776 shift cycles, every bit
out as shifted in. ``make ir-report`` on both sign-off runs gave 1.79% on VDD
and 2.11% on VSS together, inside 2.5%, with the top alone over its 1.5%
share on both rails. ``make signoff`` was not run in one go.

Own checks tried on the experiment's database
---------------------------------------------

To try the project's own top-level checks before a final layout exists, the
experiment's database after its second pass (17,659 markers, no repair after
routing) was written out with its netlist and an extraction, and the checks
were run on it. Its figures are not those of a final layout: unfinished
routing detours round its markers, and the written netlist kept the well taps,
which every check reported as a black box and failed on.

=====================================  =========================================
check                                  result on that database
=====================================  =========================================
``make flat-timing``                   func: setup -248.5 ps at SS (across
                                       u_port0 -106.9 ps), hold +5.0 ps at FF;
                                       shift: hold -84.2 ps at FF
``make gray-report CHECK_LEVEL=slice``  one bus over its spread,
                                       ``g_port[2].u_send/u_read_sync`` 116 ps
                                       against 100 (delay 208.7 ps of 727)
``make clock-budget CHECK_LEVEL=slice``  hclk 298.7 to 366.8 ps against 350
                                       (skew 68.1); lclk from the top pin 456 to
                                       578 ps (skew at most 49.8); the four
                                       partitions' scan_clk pins counted as
                                       clock pins without a clock in func mode
=====================================  =========================================

So the scripts run on a top of full size (two to four minutes a session), and
on a final layout hclk, the Gray spread of one bus and the shift-mode hold
will need watching. The gray report at the flat level, the flat clock budget,
the top's targets, scan shift and the IR sum were not tried.

The checks on the final top are in the section above.
