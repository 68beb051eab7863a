Top closure in one pass
=======================

The fourth top is built on the partition at its new outline (runs/port_outline.rst)
and on the host bus with two pin-register banks, in the second top's
arrangement (upright SRAM pairs over each partition, 51.0 um strip, die
363.3 x 204.9 um). It replaces the five rounds of repair after detailed
routing with one pass: repair after the tree and again on global-route
parasitics, in both modes at once, before detailed routing.

Causes found on the way
-----------------------

Global-route repair had been switched off after it took 22 minutes on
shift-mode hold paths that it could not mend. Those paths ran into D pins
and clock gate enables on ``scan_clk``, which the flow SDC timed because it
leaves ``scan_enable`` free, between trees that never meet in either mode.
The flow SDC now makes paths through the D pins false on ``scan_clk``. Its
first form, ``-from [get_clocks scan_clk] -to`` the D pins, entered the tag
of every clock path, and ``at_mean_arrival``, which parses the tags, ran
for over ten minutes when the tree stage read the SDC again (the stack was
in ``Tag::to_string``); the form ``-through`` the D pins ``-to scan_clk``
reads in 8 s. Note that ORFS copies the SDC at synthesis and every later
stage reads that copy, so a change to it needs synthesis run again.

With the SRAMs placed on their tracks before placement, the placer's
routability mode reverted to its snapshot five times in 1,150 iterations
(overflow between 0.46 and 1.0); the earlier tops met that only by moving
the SRAMs after placement. The mode is now off and global routing judges
congestion.

Run
---

Commit 04efb57 (flow) with the partition views of commit 715cc5c, 8
threads:

======================  ============  ==============================================
stage                   minutes       result
======================  ============  ==============================================
synthesis to placement  9             GPL converged in 262 s, legalization clean
clock tree              11            2,625 hold endpoints after the tree, 3,489 hold
                                      buffers; setup met
global routing          10            no overflow (15.4% of the resources used);
                                      repair: 56 slew nets (60 buffers), 176 setup
                                      endpoints (4 buffers, 57 resized), 188 hold
                                      buffers; setup met with its 20 ps margin
detailed routing        64            107 markers left after 64 passes (20,133 after
                                      the first, 168 after the seventh), every one
                                      at the partitions' north edge
======================  ============  ==============================================

The 107 markers all lie between y = 152.8 and 153.3 um, the partitions'
north edge under the SRAMs: 85 are M5 (and some M4 and M3) spacing and
shorts between signal wires and VDD or VSS, the SRAM grid's straps, and 22
are M4 spacing to a partition's obstruction at its pins. The earlier tops
routed clean there with the SRAMs moved and the grid built again after
placement; the strap trim near the partitions' pins (link_slice_post_place.tcl)
keys on straps that begin inside an SRAM, and with the grid now built at the
floorplan the straps near those pins may begin in the halo below it. That is
the first thing to check in the next run; this run was not repaired further.

Sign-off of this layout
-----------------------

``signoff run signoff/link_slice.toml -D variant=base`` (8 threads) on this
layout, read as far as this record: setup -11.3 ps at SS in func mode on 4
endpoints (``g_port[3].u_merge/head_slot`` into the new pin banks,
``u_arbiter/bank_data[213]``), shift-mode hold -78.0 ps at SS and -53.1 ps
at FF on 59 to 64 endpoints into synchronizer first stages
(``g_port[1].u_send/read_gray[2]`` to ``u_read_sync/g_bit[2].u_first/D``),
and 613 slew pins over 0.32 ns at SS (worst 0.4397 ns). Crossings, macros,
bench, coverage, equivalence, grid and placement pass.

The hold misses come from the flow SDC's new exception. It makes the paths
through every register's D pin false on ``scan_clk``, but sign-off's shift
mode times D pins as well (the scan flop's Liberty gives D a hold check with
no condition on ``scan_enable``), so the hold of those pins was left to
nobody. The synchronizer flops are scan flops too (SDFH in the netlist); an
earlier reading of this run took them for flops without SI. Elsewhere the
logic ahead of D covers the skew between the ``scan_clk`` trees, but a
synchronizer's first stage takes a bare wire from another clock's register,
so the fifth top keeps the synchronizer stages out of the exception. The
slew misses are for the ECO stage, which was not run.

Fifth top
---------

The fifth top keeps the synchronizer stages out of the flow SDC's D-pin
exception, sets the M6 pairs 2.7 um either side of the partitions' north
edge instead of on it, and keeps the SRAMs at least 40 nm above the
partitions (commit e6f2d2a). It was built twice from clean checkouts, on the
partition of each commit (runs/signoff_all.rst), 8 threads for the flow:

==========================  ==============  ==============  ===================
figure                      commit e6f2d2a  commit 73ac21a  source
==========================  ==============  ==============  ===================
detailed routing, minutes   57              63              flow log
router markers at the end   0               0               5_2_route.log
wire length (um)            428,625         430,702         5_2_route.log
setup at SS, func (ps)      -36.1           -29.9           final report, before
                                                            the ECO stage
TNS (ps)                    -546.3          -196.3          final report
hold at FF (ps)             +3.8            +4.1            final report
==========================  ==============  ==============  ===================

Both tops route clean, so the markers of the fourth top came from the M6
pair and the SRAM gap. Before the ECO stage the first build had 488 slew
and capacitance violations on its extraction, and the second's worst slew
pins are the fanout of one ``g_port[1].u_merge`` net (488 ps against 320 ps);
the stock route step repairs nothing after global routing's own repair, so
these are the ECO stage's to fix.

The ECO stage failed twice on the layout of commit e6f2d2a before it ran
through. The first time, the shift round's detailed routing stopped on
``host_up_valid``, whose wire had lost the patch that joined it to its M5
port when the round extracted before writing; each extraction now runs on
its own. The second time it ran to the end, but sign-off then read 511 open
nets, exactly the nets that the func round had added: that round wrote them
unrouted for the shift round, whose incremental global routing had no
guides for them and left them. With them open the shift round also read
their parasitics as wire loads, and sign-off's shift hold missed by 8.6 ps
at FF on 65 host inputs. Every other check of that trial passed or stood as
before: clocks, drc, sdc, electrical but for the port buffers, setup (+2.5
ps). The func round now routes what it changes.

That third form ran in the clean-checkout run of commit 73ac21a. Its func
round repaired on the layout's extraction (22 setup endpoints, 98 slew
nets, 370 nets longer than 100 um, 459 buffers), routed its changes, and
then read far worse on its own routed result:

==========================  ==============  ==============
func mode, its extraction   before          after routing
==========================  ==============  ==============
setup at SS (ps)            -29.9           -272.1
TNS (ps)                    -170.6          -22,942.4
hold (ps)                   +6.0            +8.6
slew and capacitance pins   547             233
==========================  ==============  ==============

The worst slews (up to 878 ps) are on nets of the long-wire buffers that
the repair put in. ``net13151`` runs from ``wire13164`` (BUFx2) at x =
194 um to ``g_port[2].u_split`` and ``g_port[3].u_split`` at x = 238 and
284 um, a 90 um span near the north edge, but its route is about 430 um
long over M2 to M7 (74 fF, 7.0 kOhm in the extraction). The incremental
global routing with its capped ten rounds and ``-allow_congestion`` took
these nets round the congested host band, which the repair could not
foresee, since it judged them without parasitics. The earlier form hid
the same nets by leaving them open. So the ECO stage needs its changed
nets routed by the flow's full global routing, or its repair kept off
those congested paths.

The first of those was tried on the build of commit e6f2d2a: the func
round of commit 25daae0's stage (repair, no routing), then the shift round
with ``ECO_REROUTE_ALL 1``, which takes every signal wire off and routes
the whole top again (pin access, global routing with ten extra rounds,
detailed routing, 8 threads). Detailed routing ended with 0 markers. Timed
afterwards in OpenSTA on its own extraction (not a sign-off run):

==========================  ==================================================
func setup at SS            -72.3 ps, TNS -1,390.7 ps, worst
                            ``u_arbiter/bank_data[100]`` (hclk)
shift hold                  -4.9 ps
slew and capacitance pins   122 (worst 344.7 ps, ``g_port[2].u_send``)
==========================  ==================================================

So routing the whole top again undoes the repair as well: the arbiter's
bank data paths read about 95 ps worse on the detailed routes than the
repair saw (the global-route repair of the flow had met setup with its
20 ps margin on them: in a first build of the fifth top on older
partition views, +25.3 ps after the global-route repair and -69.2 ps after
detailed routing). The worst path, from ``g_port[3].u_merge/slot_full[0]`` to
``u_arbiter/bank_data[100]`` (hclk, SS, 1,211 ps of arrival against 1,139
ps required), spends its time in three places:

* the launch clock arrives 34.5 ps later than the capture clock (285.9
  against 251.3 ps of network delay);
* the arbiter's select, after the port's slot state, fans out through a
  BUFx10 to 54 loads (60.4 fF, 40.2 ps of wire to the next pin);
* an AOI22x1 of the data mux drives 17.8 fF of wire towards the bank
  registers at 232.7 ps of slew (122.6 ps of delay), followed by a
  wire-repair BUFx2.

The next step is
to find why those paths lose so much between global and detailed routing
(layer assignment on the host band, or the global router's layer
parasitics against the extraction's) and close them with that gap at
global routing, so that the ECO stage has only small repairs left.

Global routing against the extraction
-------------------------------------

To find where the bank data paths lose their slack, the fifth top's final
layout (clean checkout of commit 73ac21a, before the ECO stage) was timed
twice in OpenROAD, func mode, SS only: once on its own extraction
(``6_final.spef``), once on estimates from a fresh global routing of the
same placement with the flow's layer adjustments (``estimate_parasitics
-global_routing``). Neither is a sign-off run.

==============================  ===========  ==============
figure                          extraction   global route
==============================  ===========  ==============
worst setup (ps)                -29.9        +19.1
TNS (ps)                        -170.6       0
==============================  ===========  ==============

Over the 2,415 endpoints that both reports list among their 2,586 worst,
the extraction reads 3.3 ps worse on average, but the arbiter's bank data
registers read 50 to 83 ps worse (``bank_data[13]`` -82.8 ps,
``bank_data[471]`` -64.2 ps). On the worst path, from
``g_port[3].u_merge/head_slot`` to ``u_arbiter/bank_data[471]``, each
net's capacitance agrees within 5% except two (+27% and +40%), while the
stages that the slot select's buffers drive read 24 to 31 ps slower. The
difference is resistance: the select's buffer nets carry 23 to 42 loads
over 61 to 116 um, and the detailed router built them mostly on M2 and M3
with vias at every pin:

==============================  ======  =====  ====  ================
net                             loads   um     vias  R extracted (ohm)
==============================  ======  =====  ====  ================
g_port[3].u_merge/net7294       42      116.2  239   7,221
g_port[3].u_merge/net7293       23      70.0   132   4,281
g_port[3].u_merge/net7292       29      61.1   145   4,365
==============================  ======  =====  ====  ================

The platform's layer resistances applied to these routed wires give 3.8,
2.4 and 2.3 kOhm, and the vias (17.2 ohm each on V1 to V3) the rest, so
the extraction and the estimate's unit values agree; what the estimate
does not foresee is where the router puts such nets. The launch clock
also arrives 7.4 ps later and the capture clock 3.7 ps earlier on the
extraction.

The next top therefore keeps every net to 16 loads in the flow (its flow
SDC), so that the selects' buffer trees have short nets, and repairs setup
at global routing with 40 ps in hand instead of 20 (commit 6f13218). The
ECO stage keeps the same fanout cap, and its wire cap goes from 100 um to
250 um: at 100 um it split 370 nets that met their limits, and those were
the nets that incremental global routing then took round the host band;
the longest nets of the fifth top span just over 200 um (bounding box of
their pins: 411 over 100 um, 49 over 150, 2 over 200).

What was not run on the fourth top
----------------------------------

The ECO stage (``make eco-slice``) was not run on this top, and ``make
signoff`` was not run from a clean checkout with this flow. The sign-off of
this top is judged on the routed layout before the ECO stage (``signoff run
signoff/link_slice.toml -D variant=base``).

Sixth top
---------

The sixth top is built on the partition of commit 6f13218 with the flow
of that commit: every net of the top kept to 16 loads in the flow SDC,
and the global-route repair working to 40 ps of setup in hand instead of
20. It was built in the working build folder, 8 threads for the flow:

==========================  ============  =================================
stage                       minutes       result
==========================  ============  =================================
synthesis to placement      7             legal placement
clock tree                  9
global routing              (in route)    no overflow, 571,853 um; repair
                                          reached +40.5 ps of setup
detailed routing            55            0 markers
finish                      4             setup -14.7 ps (TNS -85.5 ps),
                                          hold -6.8 ps, 227 slew lines
                                          (final report, before the ECO)
==========================  ============  =================================

Sign-off's timing of this layout before the ECO stage (``signoff run
--only slack -D variant=base``) read setup -14.7 ps at SS in func mode on
10 endpoints, from ``g_port[3].u_merge/head_slot`` into
``u_arbiter/bank_data[237]``, and shift-mode hold -9.8 ps at FF on 56
endpoints (``host_down_data[70]`` into ``down_data[70]``), -4.5 ps at TT.
The worst setup path still starts at the merge's slot select, whose
repair built a series chain of six BUFx2 and BUFx3 buffers of 8 to 15
loads each, about 350 ps in all; the fanout cap made the ladder, not a
tree. The global-route repair ended at +40.5 ps and the extraction read
-14.7 ps, a gap of 55 ps (49 ps on the fifth top), so the 40 ps kept in
hand was not enough to leave the ECO stage nothing on setup.

ECO stage of commit a710958
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-slice`` (12 threads, 70 minutes) on that layout:

==========================  ===================  ===================
figure, the round's view    func round           shift round
==========================  ===================  ===================
before                      setup -14.7 ps,      hold -45.8 ps (FF),
                            52 slew and cap      0 slew and cap
changes                     12 Gray delay        4,015 hold buffers,
                            buffers, 2 clock     wires off 8,686 nets
                            leaf splits, 91
                            cells in all
after, on its extraction    setup -3.0 ps,       hold +15.8 ps,
                            hold +10.2 ps,       1 slew pin
                            0 slew and cap
==========================  ===================  ===================

Its sign-off (``signoff run signoff/link_slice.toml``, 17 minutes) was
the first full sign-off of a routed ECO layout of the top: SIGNOFF FAIL,
25 passed. Routing passed with 0 violations and no open net, so the
pending row for routing had to go, and every hold check passed in both
modes (func +15.8 ps and shift +15.8 ps at FF, shift +28.0 ps at TT).
The clocks passed (clock-pin slew at most 44.8 ps at TT). What failed:

* setup -58.5 ps at SS in func mode on 4 endpoints, the worst
  ``host_down_port[0]`` into ``down_valid[0]``, the others -8.0 ps and
  less (``head_slot`` into ``bank_data[464]``, and one ``u_send`` count);
* slew 325.2 ps against 320 ps at SS, one pin in each mode
  (``g_port[3].u_split/_1326_/B``);
* the die-area goal, as before, and the record of the main figures.

The setup miss was made by the shift round. Its hold repair sees only
the shift SDC, and put three BUFx2 hold buffers on the port net
``host_down_port[0]``, ahead of the fork where one branch goes to
``down_valid[2]`` and ``down_valid[3]`` (shift hold at FF, their clock 47
ps later than the reference register's) and the other to
``down_valid[0]`` (func setup at SS, its clock 44 ps earlier than the
reference's). The buffers cost the func path about 85 ps. The slew pin is
on a 150 um net driven by a BUFx2 long-wire buffer of the func round, two
loads 80 and 131 um away, which the shift round's routing changed after the
func round had judged it.

The stage of commit b6b2a92 therefore writes, from the func round's
routed layout, every net whose func setup slack is under 100 ps (2,993
nets on this layout, ``host_down_port[0]`` among them at +29.8 ps), and
the shift round marks those nets so that its hold repair leaves them; a
register pin that the repair then leaves under its margin gets delay
buffers in front of that pin only. The func round keeps 20% of slew in
hand instead of 10%, and a last run reports func timing on the result.
A trial of that shift round without routing on this layout's func round
put in 4,017 buffers, none on ``host_down_port[0]``.

That shift round was then run in full on the same func round's layout,
6 threads, as variant ``ecotrial`` (67 minutes with its routing), and
signed off (``signoff run signoff/link_slice.toml -D variant=ecotrial``):

==============================  ==================  ==================
figure                          stage of a710958    trial of b6b2a92
==============================  ==================  ==================
shift round's hold buffers      4,015               4,017
shift hold, the round's view    +15.8 ps            +16.8 ps
func setup at SS, ECO's view    not reported        -11.4 ps (TNS -18.1)
sign-off setup, func SS         -58.5 ps, 4 ends    -3.5 ps, 4 ends
sign-off hold, FF               +15.8 ps            +15.4 ps (shift),
                                                    +17.7 ps (func)
sign-off slew pins over         1 in each mode      0
sign-off verdict                FAIL, 25 passed     FAIL, 25 passed
==============================  ==================  ==================

The four setup endpoints left are ``host_down_valid`` into
``down_valid[2]`` (-3.5 ps), ``head_slot`` into ``bank_data[464]`` and
``bank_data[208]`` and one ``u_send`` count, -10.2 ps in all. The func
round's repair had met its 10 ps margin on its own view (+10.2 ps), its
own routing took that to -3.0 ps and the shift round's routing of 8,688
nets to -11.4 ps on the ECO's view. The stage therefore repairs func
setup to 30 ps (commit fdd5cb7). Routing, hold, clocks, drc, lvs,
IR, power and the bench pass; what fails besides setup is the pending
row for routing, which no longer fails, and the record of the main
figures, which moved with the new layout (die 74,454 um2, wire length
509,860 um).

ECO stage of commit f8112ab on a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone (runs/signoff_all.rst) built the sixth
top again on the partition views of commit 6f13218 from synthesis on. The
working build folder had placed its top on older views, so this top is a
different placement: global routing 608,072 um against 571,853 um, and
before the ECO stage setup -34.4 ps (TNS -966.6 ps), func hold -23.6 ps
and 234 slew lines in the final report, most on ``g_port[2].u_split`` and
``g_port[3].u_split`` pins (up to 458 ps).

The ECO stage of commit f8112ab (func setup to 30 ps, 20% of slew in
hand, the shift round kept off 2,961 func-critical nets) ran on it:

==============================  =================================
func round, its own view        result
==============================  =================================
before                          setup -34.4 ps, hold +8.1 ps,
                                86 slew and capacitance pins
slew repair                     202 nets found, 239 buffers in
                                200 nets, 11 resized
setup repair                    326 endpoints; 153 resized (57 of
                                them to another threshold
                                voltage), 25 pin swaps; +29.1 ps,
                                2 endpoints under the margin
changes                         378 cells, wires off 1,445 nets
after its routing               setup -300.4 ps, hold -60.6 ps,
                                156 slew and capacitance pins
==============================  =================================

This is the failure of the stage of commit 0678d5d again (-272.1 ps), and
on the same nets: the worst slews, 560 to 959 ps, are on the inputs of
``u_split`` of ports 2 and 3, the nets that run 80 to 130 um from one
long-wire buffer to both. The repair judges the nets that it adds with no
parasitics (EST-0027), and incremental global routing, with its capped
rounds and ``-allow_congestion``, then takes some of them round the
congested host band. On the working build's top the same stage with 10%
of slew had added 60 buffers on 54 nets and lost 13 ps; here the top had
86 pins over before the round and the 20% margin had 200 nets buffered,
so many more new nets went to the router. The margin raised the count,
but the cause is the routing of new long nets, which neither margin
controls. The stage was not changed again in this session. The shift
round (4,100 cells, wires off 9,437 nets) ran on this result as the
command gives it.

What was not run on the sixth top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks of the top (``make flat-timing``, ``gray-report``,
``clock-budget``, ``targets-slice``, ``scan-shift-slice`` and
``ir-report``) were not run on either ECO layout of the working build, and
the clean checkout's top has no ECO layout, so none of them has a figure
on the sixth top; the README's figures for them are of the top of commit
08dd682. The clean checkout's shift round was stopped before it ended, so
that top has no sign-off. The record of the main figures
(runs/signoff.csv) was not renewed, since no layout of this flow is final.

Top on the mended partition: the func round of commit 4a27dd7
-------------------------------------------------------------

``make signoff`` at commits 45ce9ad and 4a27dd7 built the top on the
partition of the 28-word training cycle (runs/signoff_all.rst). Its ECO
stage now has two func rounds, the second on the first one's extraction,
since the first round judges the nets that it adds without parasitics
(EST-0027). The first round, 12 threads, 83 minutes:

==============================  =================================
func round, its own view        result
==============================  =================================
before                          setup -43.6 ps, hold +6.3 ps,
                                234 slew and capacitance pins
Gray buses                      49 delay buffers on 6 buses (port
                                1's receive read bus 143.5 ps
                                apart before, 60.0 ps after)
slew repair                     273 slew and 1 capacitance
                                violations found, 319 buffers in
                                267 nets, 23 resized
setup and hold repair           193 endpoints, 110 resized, +30.0
                                ps on its view; 3 hold buffers
changes                         443 cells, 450 beside them, wires
                                off 1,536 nets
detailed routing                18,063, 1,228, 595, 24, 7, 7, 0
                                markers
after its routing               setup -381.9 ps, hold +7.8 ps,
                                344 slew and capacitance pins
==============================  =================================

This is the failure of the clean checkout of commit f8112ab again, on the
same nets: 148 of the 344 pins are on ``u_split`` of ports 2 and 3, with
slews up to 1,745 ps (``g_port[3].u_split/_1119_/B``). That pin's net,
``net16611``, is driven by ``wire16624``, a BUFx2 that the round's slew
repair placed at x = 202 um, and runs to ``u_split`` of port 2 at x = 264
um and of port 3 at x = 329 um. The repair sized that buffer for a net with
no wire, so it left a BUFx2 on a 127 um span. The round added about 150
such long-wire buffers, 117 of them BUFx2, and about 105 of them drive
nets whose pins lie more than 60 um apart. So the cause is the repair's
choice of buffer on its own new nets, and the detours of incremental
global routing only add to it.

The second func round was running on that result when the run was
stopped, so it has no figure yet. ``make signoff`` takes the stage up again
at that round (step ``link_slice_eco_func2``). If that round does not
close the nets, the fix belongs in the first round: its new long-wire
buffers need a size chosen for the span that they drive.

The func round with estimates under the extraction
--------------------------------------------------

Commit 7c27bbb gives every ECO round placement estimates of all nets
before it reads the extraction, so the extraction stands for every net
that the round leaves alone, and a net that it adds or changes is judged
on its Steiner length with the layer RC values. A check on the stock gcd
design showed both: a new long-wire buffer's net read 1.55 fF of wire in
place of 0, and untouched nets kept their extracted values. The first
func round on the top of the training mends (``make signoff`` at commit
875d749) read setup -34.0 ps (TNS -209.4 ps, from -36.2 ps and -1,040.4
ps) and 9 slew pins on its own routed result, against -381.9 ps and 344
pins for the round without estimates on the earlier top. The figures are
in runs/training_mends.rst.
