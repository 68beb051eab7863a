Top clock-tree slew on the routed top
=====================================

The top's flow SDC limits clock-path slew to 50 ps. ``make clock-slew`` on
the routed top of the partition of commit b6afc68, before its ECO stage
(clean clone, base variant), found no PHY lane clock pin over and these
pins over the limit:

================  ====================================  ===================
mode              SS                                    FF
================  ====================================  ===================
func              17 of 8,878, worst 59.9 ps            9, worst 52.7 ps
                  (``clkbuf_leaf_18_hclk_root/A``)
shift             18 of 8,728, worst 65.1 ps            10, worst 59.2 ps
                  (``clkbuf_0_scan_clk/A``)
================  ====================================  ===================

Cause
-----

Every net over the limit is an upper net of a tree (hclk ``clknet_5_*`` and
``clknet_1_*``, the ``lclk_root`` level-2 nets and the scan_clk trunk), not a
leaf. The drivers' outputs stay under 43 ps, so the slew is lost in the
wire. These nets are routed 1.2 to 1.8 times their Steiner length, round
the SRAMs and up and down between M4 and M7 with 30 to 70 vias, while the
post-tree step judges them on placement parasitics (M5 at the Steiner
length) and stops at 40 ps. Its 10 ps of margin is not enough: the
extraction read up to 27 ps more than the estimate. For example,
``clock_slew_18_net`` has pins 76 um apart and 116 um of route, and reads
38 ps estimated against 65 ps extracted. Global-route estimates
(``estimate_parasitics -global_routing``) came within -6.6 to +9.5 ps of the
extraction.

Trials
------

Both trials ran on copies of that layout, and neither is in the flow.

*Post-tree step on routed-like wires.* The clock-slew rounds of
scripts/link_slice_post_cts.tcl judged the clock wires at 1.5 times the M5
resistance and capacitance, which no clock net exceeded by more than
9.6 ps, and a BUFx16f net whose loads all lie within 30 um put its farther
half on a copy of its driver. The tree stage on the b6afc68 placement,
then a global route, read at SS (worst pin of each clock net, global-route
estimates):

======================  =======  =======  =======  =======
tree                    worst    over 40  over 45  over 50
======================  =======  =======  =======  =======
as in the flow          61.1 ps  53       8        3
trial                   51.0 ps  24       6        1
======================  =======  =======  =======  =======

It cost 143 drivers sized up, 19 copies and 96 buffers, 3,658 hold buffers
against 3,198, and it moved the hclk tree's estimated skew at SS from 98 to
131 ps and its latest sink from 374 to 398 ps, against the 80 ps and 350 ps
budgets. Leaf nets still read 45 to 47 ps. It was not detailed-routed, and
it was not taken into the flow because of its skew and insertion.

*A clock step in the ECO stage.* A step on the extraction walked every
clock-network pin in both modes and, for each net over 45 ps, sized the
driver up to BUFx16f, then copied the driver of a net with several loads or
put a buffer halfway on a net with one. After the ECO round's legalization,
incremental routing and extraction (no other repair, no shift round):

==========  ===================  ===================
run         before               after the step
==========  ===================  ===================
func SS     17 over, 59.9 ps     15 over, 67.2 ps
func FF     9 over, 52.7 ps      15 over, 69.9 ps
shift SS    18 over, 65.1 ps     16 over, 68.0 ps
shift FF    10 over, 59.2 ps     16 over, 69.9 ps
==========  ===================  ===================

The step made it worse. The copies and the larger inputs loaded the level-3
nets that feed them, which the step judged on the old extraction, and
incremental routing detoured those nets (``clknet_3_5_0_hclk_root`` read
43.0 ps before, and its loads 57 to 67 ps after). A variant that placed the
copies among their far loads read 105.7 ps on the feeding net.

Trunk rule at global routing
----------------------------

The third attempt gives the trunks less resistance instead of more drive.
The pre-global-route hook (scripts/link_slice_grt.tcl, commit c1db9ce)
walks each tree from its clock source and puts every net that feeds another
stage of the tree (161 nets on this top, the tree builder's root nets among
them) on a rule of double width and spacing. Leaf nets keep the default
rule, and every clock net keeps the flow's layers (M4 to M7). Both
estimates read the rule: on the same route ``clknet_5_9_0_hclk_root`` put
55.2 ps on ``clkbuf_leaf_18_hclk_root/A`` at the default width and 45.4 ps
with it. The rule is set after the tree stage, so the tree's own repair
still judges these nets at the default width, and what it keeps in hand
goes to the detours.

On the same tree stage (b6afc68 placement), then the flow's global route
at 3 threads, read by scripts/clock_slew.tcl and scripts/clock_budget.tcl
on the global-route estimate (not an extraction):

=============================  ===============  ===============  ===============
figure at SS                   flow before      trunk rule       rule and M6-M7
=============================  ===============  ===============  ===============
func worst slew                54.9 ps          46.1 ps          109.5 ps
func pins over 40 / 45 / 50    261 / 26 / 10    156 / 18 / 0     230 / 57 / 46
shift worst slew               61.0 ps          46.1 ps          109.5 ps
shift pins over 40 / 45 / 50   262 / 28 / 11    156 / 18 / 0     231 / 58 / 46
hclk sinks                     290.6-389.9 ps   277.7-365.0 ps   272.4-395.1 ps
hclk skew                      99.3 ps          87.4 ps          122.7 ps
latest lclk sink               539.0 ps         508.9 ps         496.3 ps
hold buffers at global route   230              103              215
wire length                    590,046 um       589,674 um       619,051 um
=============================  ===============  ===============  ===============

The 18 pins over 45 ps with the rule are all leaf pins. Keeping the trunks
on M6 and M7 (``set_routing_layers -clock``) moved them there, but leaf and
signal nets then took longer routes (``clock_slew_39_net``, one BUFx12 to
one register, went from 10.0 to 23.6 fF of wire), so only the rule went
into the flow. At FF the rule read 44.7 ps at worst.

Double width in detailed routing
--------------------------------

``make signoff`` in a clean clone of commit 32d5eda built the first top
with the trunk rule (155 trunk nets on the rule, global routing with 0
overflow and 629,474 um). Detailed routing did not converge:

==========================  ===================  ===================
router markers              top of b6afc68       top of 32d5eda,
                            (no rule)            trunk rule
==========================  ===================  ===================
after the first pass        21,733               30,859
first repair pass, halfway  about 4,600 at its   21,074
                            end
==========================  ===================  ===================

The new markers were of a class the earlier tops did not have, about 2,268
"Rect Only" on M2 to M6, and more M4 and M5 spacing. The cause is the kit's
own rules, not congestion. ASAP7's technology LEF gives each routing layer a
width table (``LEF58_WIDTHTABLE``: 0.018, 0.09, 0.162 um and up on M2 and
M3, 0.024, 0.12 um and up on M4 and M5, 0.032, 0.16 um and up on M6 and M7),
so a wire twice the minimum width is not a legal width at all. Every layer
is also ``RECTONLY``, so the joint of a wider trunk and a minimum-width via
landing or pin stub is a shape the router can't make, and any wire over
0.025 um on M4 and M5 needs 0.072 um to its neighbours. The run was stopped
in that pass (the session ended), and no later stage ran on that top.

Double spacing in detailed routing
----------------------------------

Commit 18d9ddc kept the trunk rule at the default width and doubled only
the spacing, as the tree builder's own root rule does on this kit, to take
coupling off the trunks. ``make signoff`` in a clean clone of that commit
built the top on the partition of the 28-word training cycle. Global
routing put 155 trunk nets on the rule and ended with 0 overflow after 17
extra rounds (631,874 um), and its repair reached setup +40.1 ps. Detailed
routing again did not converge:

==========================  ======================  ===================  ===================
router markers              no rule (tops of        double width and     double spacing
                            b6afc68 and earlier)    spacing (32d5eda)    (18d9ddc)
==========================  ======================  ===================  ===================
after the first pass        21,733                  30,859               25,018 (42 min)
after the second            4,616                   21,074 halfway       6,351 (59 min)
after the third             \-                      \-                   5,620 (47 min)
after the fourth            \-                      \-                   5,402
whole detailed route        57 to 81 min, 0         stopped              stopped after 2.5 h
==========================  ======================  ===================  ===================

The markers after the fourth pass were mostly end-of-line keep-out and
spacing on M2 to M4 (969, 431 and 660 keep-out markers on M2, M3 and M4
after the third pass, 1,071 spacing markers on M3), where the trunks reach
their buffers' pins; the rule holds the doubled spacing down to M1. The run
was stopped, since a route that moves by 200 markers in 47 minutes could
not reach the ECO stage in the session. No top with either rule reached
extraction, so ``make clock-slew`` has not read either one.

The same tree stage without the rule (commit 45ad62a, ``make
route-slice`` on the clone's tree database, 8 threads) routed globally with
0 overflow (631,069 um) and repaired to +40.2 ps. Its first detailed pass
ended at 22,938 markers in 23 minutes, against 25,018 in 42 minutes with
the spacing rule. That trial was stopped in its second pass with the
session.

Top of commit 45ce9ad, without a rule
-------------------------------------

``make signoff`` at commit 45ce9ad then built the top again from its
floorplan on the same partition (runs/signoff_all.rst). The flow is that
of b6afc68 with no trunk rule, and its global routing is the trial's to
the micron (0 overflow, 631,069 um). Detailed routing converged in the
seventh pass:

======  ==========  =====  =====  ====  ===  ===  ===
pass    0           1      2      3     4    5    6
======  ==========  =====  =====  ====  ===  ===  ===
marks   22,938      5,543  5,006  500   53   29   0
======  ==========  =====  =====  ====  ===  ===  ===

The whole step took 114 minutes on 8 threads, partly beside a CI run. The
second and third passes held about 5,000 markers, as with the spacing rule,
but the fourth pass took them to 500 where the rule's stood at 5,402. The
rule's markers were where the trunks reach their buffers' pins, so it was
the rule, not the placement, that kept them.

``make clock-slew CLOCK_SLEW_LEVELS=slice`` on this routed top before its
ECO stage (base variant, extracted by the flow's final report):

================  ======================================  ======================================
mode              SS                                      FF
================  ======================================  ======================================
func              4 of 8,858, worst 82.3 ps               1, worst 78.6 ps
                  (``clock_slew_9/A``)                    (``clock_slew_9/A``)
shift             5 of 8,716, worst 83.5 ps               1, worst 77.6 ps
                  (``clkbuf_0_scan_clk/A``)               (``clkbuf_0_scan_clk/A``)
================  ======================================  ======================================

These are the same kind of upper tree nets as on the earlier tops, but 4
and 5 pins in place of 17 and 18. Three of the pins over at SS are the
hclk leaf buffers ``clkbuf_leaf_213``, ``241`` and ``246``, at 50.4 to
50.5 ps, all on ``clknet_5_27_0_hclk_root`` (one BUFx12 to 11 loads within
26 um). The two large misses are two-pin nets with a buffer of the
post-tree slew step at one end. ``clock_slew_9`` (BUFx12) sits 42 um from
its driver ``clkbuf_1_0__f_port3_lclk`` and carries port 3's lclk towards
the partition's pin, and its input net reads 23.2 fF and 2,155 ohm in the
extraction, about 110 um of wire for a 42 um span. ``clock_slew_15``
drives the scan_clk root buffer ``clkbuf_0_scan_clk`` 76 um away. The
step judges such nets on placement parasitics at the Steiner length, so
what the router adds round the SRAM columns is not seen.

What follows
------------

The flow no longer uses a trunk rule (commit 45ad62a). The rule is kept in
retired/ and runs only in a checkout of commit 18d9ddc. Four attempts have
now missed the limit: the post-tree step on routed-like wires, a clock
step in the ECO stage, and the trunk rule at double width and at double
spacing. The row stays in signoff/pending with the final top's figures.
