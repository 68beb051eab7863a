link_slice: second routed top and repair after routing
=======================================================

The first routed top (runs/slice_route.rst) failed its sign-off on timing,
slew, clock slew, drop, three routing markers, one crossing and an
unconstrained scan_clk. This record covers the changes that each miss called
for, the second top that carries them, and the scripted repair after routing.

Causes read from the first top
------------------------------

Routing markers. The two M5 spacing markers and the M6 short sat at the
partitions' ``scan_out[11]`` pins (and ``scan_out[12]`` in port 3), which lie
42 nm below the odd receive SRAMs. Each north pin of a partition reaches the
top through a V5 onto an M6 track; pins at two M5 tracks' pitch cannot all use
the one M6 track inside the pin, so the router runs short M5 stubs north to
other M6 tracks. The SRAM grid's VSS strap began 94 nm above these pins and
32 nm beside them, and the stubs had no room. Fix: an SRAM strap within
0.3 um of a partition pin now begins at its first M4 supply stripe at least
1.2 um into the SRAM (26 straps, 48 vias taken off them, in
``scripts/link_slice_sram_align.tcl``).

Crossing. Scan chain 9 ended on ``g_port[1].u_receive.publish_row[2]``, an
lclk register named as a synchroniser source. In functional mode the top's
scan outputs are timed on hclk, so that end is a crossing into a port. The
stitcher now moves such an end off the chain's last place
(``SCAN_END_AVOID``, the synchroniser sources of the sign-off configuration):
in the second top, chains 4 and 5 ended on such registers and were changed.

Static drop. The top's worst drop (VSS 1.86%, VDD 1.51%) was at the lclk leaf
buffers at a row's end beside an SRAM (x = 307.7 um, y = 192.8 um). Along that
row the voltage read 7.0 mV at the M5 strap at x = 303.5 um and 13.0 mV at
the row's end 4.7 um away, so about half the drop was the M1 and M2 rails.
The stock OpenROAD analysis of the placed top (``analyze_power_grid``, SS,
placement parasitics) found the same spot; its figures are about 2.4 times
below sign-off's, and serve only to compare:

=======================================  ==========  ==========
placed top (after the tree)              VDD         VSS
=======================================  ==========  ==========
first top, M5 straps at 5.4 um           0.65%       0.77%
second top's floorplan, M5 at 5.4 um     0.59%       0.67%
second top's floorplan, M5 at 2.7 um     0.33%       0.33%
=======================================  ==========  ==========

With the straps at 2.7 um, global routing of that placement converged to no
overflow after 30 extra rounds (the first top needed 22), with M5 at 17.3% of
its capacity. The M5 pitch is therefore 2.7 um.

Scan chains. The top had 12 chains of 324 to 648 flops: hclk's 3,954 flops in
seven, one lclk tree of 648 in two and three lclk trees in one chain each,
over the 600 that the plan allows. With ``SCAN_CHAIN_MAX = 600`` the four
lclk trees share five chains, tree after tree: 12 chains of 518 to 565 flops
with three DLLx1 lockup latches. The partition's stitching, run again with the
changed script, gave the same 16 chains as before.

Scan clock in functional mode. The partitions' views show ``scan_clk`` as a
register clock pin, which a view can't show as blocked by ``test_mode``. The
functional SDC now holds ``scan_clk`` low by case analysis, as the shift SDC
holds the functional clocks.

Repair after routing
--------------------

``make eco-slice`` runs ``scripts/link_slice_eco.tcl`` on the routed top in
two rounds, each on its mode's sign-off SDC and the routed layout's
extraction at SS, TT and FF: functional mode (Gray bus balancing, clock leaf
splits, ``repair_design``, ``repair_timing`` for setup and hold, margins of
10 ps), then shift mode (hold, 20 ps of margin). Each round removes the
fillers, legalizes only new and resized cells, takes the wires off every net
whose pins changed or whose cells moved, and off the nets of cells that abut
them, routes those nets again (incremental global and detailed routing) and
puts the fillers back. A pin that the router still finds without an access
point (DRT-1231) has its net's wires taken off as well, and the router runs
again.

Trial on the first top (functional round, 4 threads):

- Gray buses: the three buses over their spread got 17, 17 and 7 delay
  buffers on their early bits, from 129.9, 135.1 and 103.4 ps to 59.1, 58.0
  and 59.1 ps (estimated before routing).
- Clock slew: nine leaf nets had a register pin over 55 ps and were split.
- ``repair_design``: 231 buffers, 18 cells resized, 217 nets repaired.
- ``repair_timing``: setup from -39.9 to +10.7 ps, 48 hold buffers (+10.2 ps).
- 382 cells new, moved or resized; wires taken off 400 nets (1,400 once the
  neighbours' nets were added).
- The first trial stopped in detailed routing with DRT-1231 at
  ``down_data[21]$_SDFF_PP0_/SE``, a pin of a cell that no change touched, as
  the sign-off tool's notes describe; the retry on that net is in the script.
- The second trial ran without the platform's and the top's global routing
  adjustments, and its first detailed routing pass left 13,275 markers; it was
  stopped, and the script now reads both before incremental global routing.

Second top: the flow's repair at global routing
-----------------------------------------------

The second top (M5 at 2.7 um, the new stitching and strap trim) converged in
global routing with no overflow after 30 extra rounds. The stage's repair
then took 22 minutes: setup at -36.7 ps on an SI pin, and 1,226 hold
endpoints whose worst (-88.0 ps) were D pins of synchronizer first stages
timed on scan_clk between the hclk and lclk trees, which the flow's SDC
(scan_enable free) shows and sign-off's modes do not. The incremental global
routing after that repair had not ended after 60 minutes (a stack sample
showed FastRoute's maze routing inside ``updateDirtyRoutes``), and the run
was stopped. The same placement and tree were routed again with
``SKIP_INCREMENTAL_REPAIR = 1``: repair is left to the scripted round after
detailed routing, on extracted parasitics, and the ECO's own incremental
global routing is held to five extra rounds, leaving any overflow to the
detailed router (``-allow_congestion``).

A trial of timing all modes in one session (OpenSTA's ``read_sdc -mode`` and
``define_scene``) read the first top's hold at -420.6 ps on D pins timed on
scan_clk, which neither mode's sign-off sees, so the two modes stay in
separate sessions: the shift round inserts its hold buffers without routing,
and the functional round routes the nets of both.

Second top: detailed routing and the repair
-------------------------------------------

Detailed routing of the second top (no repair at global routing) took 64
minutes on 8 threads: 14,460, 3,445, 2,423, 79, 13 and 13 markers after the
first passes, and none at the end. The stock final report read setup
-356.0 ps at SS (SRAM write data on hclk), hold -109.5 ps (the flow's SDC,
with the shift-mode D paths) and a drop of 0.51% on VDD and 0.65% on VSS in
OpenROAD's own analysis (the first top read 0.99% and 1.13% there, and 1.51%
and 1.86% in sign-off).

The two-round repair on it: the shift round (5 ps hold margin, 20 ps at the
partitions' inputs) found hold at -117.3 ps and added 1,283 cells (149 of
them delay buffers at the partitions' inputs); the functional round then
found setup at -167.3 ps, hold at -42.6 ps and 2,806 slew and capacitance
misses, balanced ten Gray buses (spreads of up to 247 ps brought to 48.6 to
59.5 ps, 58 delay buffers), split five clock leaf nets, inserted 473 slew
buffers, took setup to +10.5 ps and hold to +10.0 ps on estimated
parasitics, and marked 4,495 nets for routing. Its first detailed routing
pass reported 526,614 markers at 30% and was stopped.

The functional round alone on the same database: setup -356.0 ps, hold
-92.4 ps and 4,699 slew and capacitance misses before; 569 buffers for slew
and capacitance, setup to -35.1 ps (three endpoints), hold to -10.5 ps at
``port1_phy_tx_data_7[5]``, a PHY output that runs straight from a partition
to its pin, where no buffer of the top finds a row; 1,297 cells new, moved or
resized, wires taken off 3,835 nets.

Its first detailed routing pass then read 567,436 markers at 30%, as the
two-round repair had (526,614), after none at 10% and 20%, and it was
stopped. So the shift round was not the cause. The markers that the router
printed lie all over the strip (x = 20 to 270 um, y = 160 to 205 um), on M2
and M3, many of them 18 to 36 nm boxes at pins of new nets, with 1,052
warnings that a marker could not be bloated ("marker bloat 4x width but could
not find two grids"). The same repair on the first top (M5 straps at 5.4 um,
382 cells changed) read 8,107 markers at 50% of its first pass and came down
to 3 within four passes. What differs on the second top is the denser M5
grid and four times the changed cells; which of them the router trips on was
not found in this session. The repaired second top therefore does not exist
yet, and its sign-off was not run.

Second top: routing every net again
-----------------------------------

A functional round that took the wires off every signal net, and kept the
global routes, read 14,489 markers after its first detailed routing pass,
where the flow's own routing of the same top read 14,460, against 567,436 a
third of the way through with the untouched nets' wires kept. Which of the
kept wires the router trips on was not found; ``ECO_REROUTE_ALL = 1`` makes
the functional round route the whole top again, and it was stopped after
that first pass in favour of the two rounds below.

Two rounds, with capped incremental global routing. The shift round (hold
margin 10 ps, 20 ps at the partitions' inputs) found hold at -117.3 ps and
inserted 1,313 hold buffers (counted in its database; the resizer reports
only its last pass, 64); the worst misses before it were on D pins of
synchroniser first stages, which shift mode times on scan_clk between the
hclk tree and the lclk trees, whose scan_clk branch arrives about 200 ps
later at FF; ``repair_timing -hold`` stopped at -33.6 ps
(RSZ-0064), and the round then put 110 delay buffers at the partitions'
inputs and 19 at the register pins that the repair had left under its margin
(new in the script; no output port was left). The functional round found
setup at -152.7 ps, hold at -42.7 ps and 2,681 slew and capacitance misses,
balanced eleven Gray buses (64 delay buffers, spreads of up to 144.6 ps
brought to 43.9 to 59.2 ps), split four clock leaf nets, and took setup to
+10.1 ps and hold to +10.0 ps on the extracted parasitics of the cells that
were routed (959 cells new, moved or resized). Its incremental global
routing (five extra rounds) ended with congestion; detailed routing of the
whole top took 49.5 minutes on 12 threads, with 30,058, 4,599, 3,065, 298,
64, 30, 6, 6 and 0 markers after its passes. But the extracted layout read
setup -1,001.9 ps and hold -83.7 ps, with 3,213 slew and capacitance misses
(worst 2.6 ns at ``g_port[1].u_send/u_odd/wire12343/A``). The global route
of that net, 79 um between its two pins, ran down M7 across a partition to
the die's bottom edge, along M2 at y = 0 to the right edge, up M3 and back
through the strip (102 fF of wire): capped incremental global routing leaves
maze routes round the congestion that it could not clear. The functional
round therefore now routes globally as the flow does (pin access, then 30
extra rounds) once every wire is off (``make eco-slice-func``).

Two rounds with the flow's global routing (``make eco-slice``, the flow of
commit fe6a1be). The shift round as above; the functional round as above up
to its legalization (959 cells new, moved or resized), then every wire off,
pin access and global routing with 30 extra rounds, which ended with no
overflow (20.0% of the routing resource used) in 20 minutes, and detailed
routing of the whole top, which ended with no marker. Its own extraction
afterwards read setup -381.5 ps, hold -59.8 ps and 2,866 slew and
capacitance misses. The full sign-off of that layout:

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
slack          open    setup -381.5 ps at SS in func mode
                       (``g_port[0].u_split/second_pending`` to the odd send
                       SRAM's ``wdata_in[8]``, 371 of 15,100 endpoints), hold
                       -57.2 ps at FF in func mode (80 endpoints, the
                       partitions' outputs into the receive path), output
                       hold -41.8 ps at PHY outputs (88 of 627), shift hold
                       -14.6 ps at FF (26 endpoints)
electrical     open    2,863 slew misses at SS (worst 1.061 ns), 2
                       capacitance misses; port_buffers as before
clocks         open    clock slew 348.6 ps at TT on 44 of 6,567 pins
routing        open    16 rule groups, 15,187 M2 minimum area markers the
                       most; signoff notes that no wire has a patch
lvs            open    7 wires or vias of the database missing from the GDS
drc            fail    V1.M2.EN.2 25,518, M3.S.6 3,202, M2.S.6 427, V1.S.3 15,
                       M3.S.2 1, and the 7 missing wires
ir             pass    1.2449% VDD, 1.2706% VSS (1.529% and 1.517% with the
                       partition, against 2.5%)
crossings      pass    items pass; failed only on its pending row, which had
                       nothing left to hold (so did constrained and record)
=============  ======  =====================================================

Excerpt of that run's log (``signoff run signoff/link_slice.toml --record``)::

    OPEN  slack        28 of 39 items passed, 458 s
            fail setup/func/SS: -0.38152 ns (at least 0), g_port[0].u_split/second_pending$_SDFF_PP0_/QN to g_port[0].u_send/u_odd/u_macro/wdata_in[8]; 371 of 15100 endpoints miss, by 23.91 ns in all
    OPEN  routing      5 of 21 items passed, 906 s
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    SIGNOFF FAIL link_slice (not signed off): 20 passed; failed: crossings, ir, drc, constrained, record; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The other 20 checks pass. The worst setup path is the one that the layout
before repair had (-356.0 ps): the functional round began at -152.7 ps,
since the 2,530 nets whose wires the shift round had taken off had no
parasitics in its extraction, and its own new nets had none (EST-0027). The
repair stage wrote its database after its closing extraction, which drops the
router's patches; the routing, LVS and drc figures are laid to that, and the
script now writes the database first. The same run's own checks: flat timing
fails (func setup -381.5 ps, func hold -58.0 ps, shift hold -79.4 ps at
``scan_out[9]``), one Gray bus spreads 102.9 ps at SS, hclk takes up to
455.3 ps with 170.3 ps of skew and port 1's lclk up to 631.9 ps, the
targets fail on the channel fences and 1,277 cells in SRAM keep-outs, and the
scan shift through all 76 chains passes (693 cycles).

The same functional round again with the database written before the closing
extraction (``make eco-slice-func``, the flow of commit 404faf8) repeated the
run exactly (959 cells, 30 extra rounds of global routing with no overflow,
the same marker counts in every detailed routing pass, none at the end, and
the same extraction: setup -381.5 ps, hold -59.8 ps). Its full sign-off
(``signoff run signoff/link_slice.toml --record``): routing, LVS and drc pass
their items (drc on the deck's 163 of 814 windows), and each failed only on
its pending row, which had nothing left to hold; slack, electrical and
clocks read as in the table above; 23 checks pass. The verdict line::

    SIGNOFF FAIL link_slice (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on this layout read as on the one before.

A third round on complete parasitics
------------------------------------

To give the functional repair the parasitics that the shift round's
unrouted nets had hidden, a third round ran on the repaired, routed result
(``scripts/link_slice_eco.tcl`` with ``ECO_MODE=func ECO_NAME=final
ECO_ROUTE=1 ECO_REROUTE_ALL=1``, setup margin 25 ps, hold margin 15 ps,
input the func round's routed database). It began where
sign-off had read: setup -381.5 ps, hold -57.2 ps, 2,866 slew and
capacitance misses. It put 26 delay buffers on six Gray buses, split nine
clock leaf nets, and repair_design inserted 222 buffers and resized 18
cells (265 slew, 3 capacitance misses). Setup repair then read -212.3 ps on
280 endpoints and ended at -59.8 ps with 316 cells sized up, 53 swapped to
a faster Vt and 67 pin swaps, but no buffer: every rebuffering attempt
failed (RSZ-0075, among them on ``second_pending``), so on extracted
parasitics the repair can only size. Hold repair inserted 843 buffers and
left -32.9 ps at the PHY outputs. The whole top was then routed again (30
extra rounds, no overflow, 675,469 um of global routes against 653,902 in
the round before).

The routed result was worse: setup -556.0 ps (TNS -25,145.5 ps) and hold
-151.9 ps (TNS -13,670.0 ps) in the stock final report, with 1,413 slew and
capacitance misses. The worst path now runs from port 3's odd receive SRAM
(``rdata_out[34]``) into port 3's merge, with 1,044 ps on the SRAM output's
net, which extraction reads at 126.9 fF (60.0 fF in the round before, 57.1
fF in the layout before repair): the merge of port 3 was placed as far as
230 um from its receive SRAMs, and the nets ``g_port[3].row_odd[*]`` from
the SRAMs to it carry up to 86 to 127 fF in each of these layouts. Neither repair nor
routing can shorten those nets, which is what the third top
(runs/slice_regions.rst) changes. The round is not part of the flow, and its
layout was not signed off.

Sign-off of the second top before repair
----------------------------------------

With no repaired layout, the checks that the fixes addressed were run on the
second top's stock final layout (``signoff run --only
crossings,routing,lvs,ir,constrained,slack,electrical,clocks`` with the
configuration's files pointed at the flow's base variant, in a folder of its
own):

=============  ======  =====================================================
check          result  figure
=============  ======  =====================================================
routing        pass    no marker (the first top: two M5 spacing, one M6
                       short)
lvs            pass    (the first top: the M6 short)
ir             pass    1.2451% VDD, 1.2706% VSS at SRAM supply pins, against
                       1.5% (the first top: 1.51% and 1.86%)
constrained    pass    19 of 19 items (the first top: scan_clk without a
                       clock in func mode)
crossings      fail    one item: the configuration's new entry for the
                       lockup latches matched no crossing; with it removed,
                       ``--only crossings`` passed 7 of 7 (the first top:
                       scan chain 9 ended on a synchroniser source)
slack          fail    setup -356.0 ps at SS (676 of 15,100 endpoints), hold
                       -97.4 ps at FF in shift mode, output hold -29.1 ps at
                       PHY outputs that run straight from the partitions
clocks         fail    clock slew 295.8 ps on 41 of 6,567 pins
electrical     fail    4,672 slew and 17 capacitance misses at SS, and
                       port_buffers: 704 PHY ports without a buffer of the
                       top (as on the first top)
=============  ======  =====================================================

Slack, clock slew and slew are what the repair after routing is for.

Two later trials of the functional round on the second top, run for
diagnosis only: with 30 extra rounds of incremental global routing, which
then finished without congestion, the first routing pass read the same
567,436 markers at 30%, so the capped global routing is not the cause; with
the router stopped after its first pass, that pass ended with 1,504,732
markers and the router then crashed (signal 11) before it wrote its marker
report. The cause stays open.
