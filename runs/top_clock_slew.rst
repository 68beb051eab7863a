Top clock-tree slew on the routed top
=====================================

The top's flow SDC limits clock-path slew to 50 ps. ``make clock-slew`` on
the routed top of the partition of commit b6afc68, before its ECO stage
(clean clone, base variant), found no PHY lane clock pin over and these
pins over the limit:

==========  ===================  ===================================
mode        SS                   FF
==========  ===================  ===================================
func        17 of 8,878, worst   9, worst 52.7 ps
            59.9 ps
            (``clkbuf_leaf_18_hclk_root/A``)
shift       18 of 8,728, worst   10, worst 59.2 ps
            65.1 ps
            (``clkbuf_0_scan_clk/A``)
==========  ===================  ===================================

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

What follows
------------

The top's trees still miss the limit at SS, and the row stays in
signoff/pending. The next attempt has to keep new load off nets near the
limit, judge a feeding net again with its new pin capacitance, or keep the
tree's routed clock wires out of the reroute, and must be weighed against
the hclk skew and insertion budgets. Not run: a full ECO stage, a shift
round, or ``make clock-slew`` on any routed result of either trial.
