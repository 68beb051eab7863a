make signoff from a clean checkout
==================================

``make signoff`` (scripts/signoff_all.sh) builds both levels from the
checkout to GDS, runs ``signoff run`` on each, then the project's own
checks, and writes build/signoff_all/results.md. A step that passed is kept
on a later call while its inputs' content is unchanged (each level's flow,
the repair and its last stage under keys of their own), so a run that was
stopped goes on where it stopped. The runs below are in a clean clone of
the repository, with its own build folder, on 12 threads for the repair.

Commit 7f1e5ad
--------------

Started at commit 7f1e5ad on stages kept from earlier calls of the same
clone (commits d20295e and 68fb1bd, whose inputs to those stages are the
same by content), stopped once in the partition's sign-off and called again
at the same commit. It ran to the end. The clone had no locked limits beside
it, so sign-off's lock item was not applicable.

======================  =====================================================
step                    result
======================  =====================================================
link_port_synth to      pass (kept from commit d20295e)
link_port_views
link_slice_synth,       pass (kept from commit d20295e)
link_slice_floorplan
link_slice_place to     pass (kept from commit 68fb1bd)
link_slice_route
link_slice_finish       pass (run at commit 7f1e5ad)
link_slice_eco_func,    pass (run at commit 7f1e5ad)
link_slice_eco_shift,
link_slice_eco_final
link_port_signoff       SIGNOFF PASS link_port: 26 passed
link_slice_signoff      SIGNOFF FAIL link_slice: 25 passed; failed: record;
                        open: slack, clocks, electrical
flat_timing             FAIL: func setup -108.2 ps (SS), shift hold -33.2 ps
                        (FF, ``scan_out[10]``; -32.4 ps across u_port0)
gray_report             pass
clock_budget            pass
targets_port            pass
targets_slice           FAIL: no fence over the 3 channels, 1,140 cells in
                        SRAM keep-outs
scan_shift_port         pass
scan_shift_slice        pass
four_state              pass
ir_both_levels          pass
======================  =====================================================

The top's sign-off: setup -108.1 ps at SS in func mode (``host_up_ready``
into ``u_arbiter/host_up_data[35]``, 92 endpoints, -4.85 ns), shift-mode
hold -14.7 ps at FF (213 endpoints), 2 clock pins at 75.0 ps of slew at TT,
36 slew pins at SS and 83 at FF. The record item failed because
runs/signoff.csv at that commit held the setup slack of the layout before
(-83.4 ps). The partition's sign-off passed on the bench of commit 68fb1bd.
This top is the input of the last repair stage (runs/slice_fix.rst).

Commit 08dd682
--------------

Called at commit 08dd682 in the same clone, with the locked limits in
place. The first sixteen steps, both flows to the fourth repair round, were
kept by content (the last repair stage has its own key, so adding it left
theirs unchanged); the last repair stage, both sign-off runs and every own
check ran. It ran to the end; the table is in the README.

======================  =====================================================
step                    result
======================  =====================================================
link_slice_eco_fix      pass (runs/slice_fix.rst)
link_port_signoff       SIGNOFF PASS link_port: 27 passed
link_slice_signoff      SIGNOFF FAIL link_slice: 26 passed; failed: clocks,
                        record; open: slack, electrical
flat_timing             FAIL: func setup -1.8 ps (SS), shift hold -26.3 ps
                        (FF, ``scan_out[11]``); every path across the
                        partitions' edges passes (36.3 ps or more); func hold
                        +6.4 ps and shift setup pass
gray_report             pass (80 buses)
clock_budget            pass: hclk 290.9 to 341.6 ps, skew 50.6 ps; lclk
                        up to 503.4 ps through both levels, skew up to
                        73.5 ps
targets_port            pass
targets_slice           FAIL: no fence over the 3 channels, 1,140 cells in
                        SRAM keep-outs; own utilization 41.6%, SLVT 2.4%,
                        chains 518 to 565 flops
scan_shift_port         pass
scan_shift_slice        pass: 76 chains, 693 shift cycles
four_state              pass
ir_both_levels          pass: VDD 1.525%, VSS 1.514% (top 1.240%, 1.267%)
======================  =====================================================

At this commit signoff/pending and runs/signoff.csv still described the
layout before the last stage: the clock pin at 60.006 ps had no pending
row, and the record held -125.6 ps of setup. A ``signoff run --record`` of
signoff/link_slice.toml in the clone then wrote the final top's figures,
and commit 3b26e25 carries them with the new pending rows.

``signoff run signoff/link_slice.toml`` at commit 3b26e25, on the clone's
build (8 threads, locked limits in place): **SIGNOFF OPEN** link_slice,
27 passed (record among them); open: slack, clocks, electrical, each under
its pending row.

Commit e6f2d2a
--------------

A new clean clone at commit e6f2d2a, with the locked limits beside it, run
from the start (8 threads for the flows, 12 for the ECO stage). Both flows
reached GDS. The ECO stage stopped, so the top's sign-off and every own
check on the top had no layout to read.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      53           pass (route 38 minutes)
link_port_views
link_slice_synth to     83           pass: detailed routing ends with 0
link_slice_finish                    markers (route 57 minutes)
link_slice_eco          23           FAIL: the shift round's detailed routing
                                     stopped (``checkConnectivity break, net
                                     host_up_valid``) and crashed
link_port_signoff       10           SIGNOFF FAIL link_port: 27 passed; failed:
                                     routing (one M2 spacing marker)
link_slice_signoff      6            SIGNOFF FAIL: no ECO layout to read
flat_timing and the     0 each       FAIL: no ECO layout to read
top's own checks
targets_port,           0, 1, 1      pass
scan_shift_port,
four_state
======================  ===========  =========================================

The routed top before the ECO stage read setup -36.1 ps (TNS -546.3 ps) at
SS and hold +3.8 ps at FF on its extraction in func mode, with 488 slew and
capacitance violations (worst 382.7 ps at ``g_port[1].u_send``).

**The partition's marker.** Sign-off's routing check found one M2 spacing
marker, ``g_lane[6].u_receiver/net2891`` against the notch's obstruction at
(40.817, 69.345) um, which the router's last passes also reported and could
not clear. The net's M2 wire ends 13 nm from the obstruction, at a cell
that abuts the notch: the cut rows ended exactly at its west side. The
partition that passed sign-off earlier was built before the placement
repair kept its 20% margins, so its cells lay otherwise. The rows that
reach into the notch now end four sites (0.216 um) short of it; the notch,
its blockages and the L's area are unchanged.

**The ECO stage's stop.** The func round read the layout, extracted it and
then wrote its database, and the shift round extracted again before its
detailed routing. The extraction takes the detailed router's patches off
the wires in memory: ``host_up_valid`` had a patch joining its M5 wire to
the port's pin in the routed top and none in the func round's database, so
the shift round's router found the port unreached and stopped. Each
extraction now runs on its own (``ECO_EXTRACT 1``, writing only the SPEF),
and each round reads that SPEF and never extracts before it writes.

Commit 73ac21a, ECO stage at commit 0678d5d
-------------------------------------------

A second clean clone, started at commit 73ac21a (rows that end four sites
short of the notch) with the locked limits beside it. Once the top's flow
had finished, the run was stopped and called again at commit 0678d5d, whose
changes touch only the ECO stage, so every flow step was kept by content.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      37           pass (route 25 minutes, 0 markers)
link_port_views
link_slice_synth to     84           pass (route 63 minutes, 0 markers)
link_slice_finish
link_slice_eco          98           FAIL: killed by the kernel for memory
                                     (20.7 GB) in the shift round's third
                                     detailed routing attempt
link_port_signoff       24           SIGNOFF FAIL link_port: 27 passed;
                                     failed: slack (see below)
link_slice_signoff      8            SIGNOFF FAIL: no ECO layout to read
flat_timing and the     0 each       FAIL: no ECO layout to read
top's own checks
targets_port,           0, 1, 0      pass
scan_shift_port,
four_state
======================  ===========  =========================================

The second call ended with exit status 2. The two calls took 2 hours 1
minute and 2 hours 12 minutes.

The ECO stage was killed because a trial of the stage ran on the other
clone at the same time (17.6 GB), with two sign-off runs beside it, on a
47 GB machine. Before that its func round had read setup -272.1 ps on its own
routed changes (runs/slice_closure.rst), so the top would not have passed
in any case. Detailed routing found a pin without an access point three
times (the SI pin of ``g_port[0].u_split/held_row[111]`` in each round, and
that of ``down_data[63]`` in the shift round), and each time it started
again from its first pass, so the stage had taken 98 minutes.

The partition's sign-off (24 minutes, the last part of it beside the ECO
stage): **SIGNOFF FAIL** link_port, 27 passed, failed: slack. Routing is
now clean. Shift-mode hold misses by 3.7 ps at FF on 2 endpoints
(``scan_in[9]`` to ``g_lane[1].u_rx_controls/g_bit[0].u_first/SI``) and by
1.5 ps at TT on 1 (``scan_in[3]``). The path is the scan input through
one hold buffer and the input buffer to the first flop of the chain: the
flow's repair kept its 15 ps of hold margin on global-route parasitics, and
nothing repairs the partition after detailed routing. This now stands in
signoff/pending.

The cause, read from that sign-off's shift-mode timing at FF: sign-off
references the scan inputs to the register whose clock arrives nearest the
mean on its own extraction (``g_lane[1].u_rx_reset/u_first``, 185.6 ps
early arrival at FF), while the flow's SDC, sourced again after the tree on
estimated parasitics, had picked ``u_deskew/g_lane[7].entries[8][10]``,
which arrives 6.2 ps later there; the capture flop's clock (210.9 ps late
arrival) is on a different leaf, so no reconvergence credit applies, and
the rest of the 15 ps margin went between global routing and the
extraction. From commit 6f13218 the partition's flow SDC holds the scan
inputs 20 ps earlier than sign-off does (``-min -20``); sign-off's own SDC
is unchanged. The top's sign-off and the own checks on the top had no
ECO layout to read.

Commit b6b2a92, ECO stage at commit f8112ab
-------------------------------------------

A third clean clone, started at commit b6b2a92 (the shift round kept off
func-critical nets). Once the top's flow had finished, the run was stopped
and called again at commit f8112ab, whose changes to the flow touch only
the ECO stage (func setup repaired to 30 ps), so every flow step was kept
by content. The ECO stage was then stopped by hand in its shift round:
its func round had already read -300.4 ps of setup on its own routed
changes (runs/slice_closure.rst, sixth top), and the shift round's
detailed routing had found a pin without an access point and started
again, which would have taken the run past the session.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      43           pass (route 29 minutes)
link_port_views
link_slice_synth to     103          pass (route 81 minutes, 0 markers;
link_slice_finish                    setup -34.4 ps, hold -23.6 ps in the
                                     final report)
link_slice_eco          113          stopped: func round -300.4 ps, shift
                                     round routing again after DRT-1231
link_port_signoff       6            SIGNOFF PASS link_port: 27 passed
link_slice_signoff      5            SIGNOFF FAIL: no ECO layout to read
flat_timing and the     0 each       FAIL: no ECO layout to read
top's own checks
targets_port,           0, 1, 0      pass
scan_shift_port,
four_state
======================  ===========  =========================================

The partition is **SIGNOFF PASS** from a clean checkout for the first
time, with the same figures as the working build of commit 6f13218: setup
+22.1 ps at SS, hold +10.8 ps at FF in both modes, die 12,389 um2 against
the goal of 12,400, static drop 0.29% (VDD) and 0.24% (VSS). Its lock item
was not applicable, as the clone had no locked limits beside it. The whole
run took 4 hours 34 minutes in its two calls (03:05 to 05:33 and 05:33 to
07:39), of which 2 hours 26 minutes were the two levels' flows and 1 hour
53 minutes the stopped ECO stage; it ended with exit status 2.

Commit 18d9ddc
--------------

A clean clone on a new machine, with an empty build folder, from the
start (8 threads for the flows). The partition's flow and views passed,
and its sign-off was started by hand beside the top's flow (the run
reaches it only after the top's ECO stage; from commit bb249da
``make signoff`` does this itself). The top's detailed routing did not
converge with the clock trunk rule of that commit, and the run was stopped
there.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      81           pass (route 56 minutes)
link_port_views
link_port_signoff       36           SIGNOFF PASS link_port: 27 passed
                                     (``-j 5``, beside the top's flow)
link_slice_synth to     28           pass (place 7, tree 16 minutes)
link_slice_cts
link_slice_route        151          stopped in the fourth pass of detailed
                                     routing at 5,402 markers
                                     (runs/top_clock_slew.rst)
the rest                0            not run
======================  ===========  =========================================

The partition's figures are those of the clean clone of commit 32d5eda
(runs/deskew_fresh_pairing.rst). The top has no routed layout on this
partition, so neither its ECO stage, its sign-off nor any own check of the
top ran.

Commits 45ce9ad and 4a27dd7
---------------------------

The clone of commit 18d9ddc was brought forward to commit 45ce9ad and
``make signoff`` ran in it again (8 threads for the flows, 12 for the ECO
stage, the partition's sign-off on 5 beside them). The partition's stages
were kept by content, the top's synthesis was up to date, and the top was
built again from its floorplan without a clock trunk rule. When the top
reached its ECO stage the run was stopped and taken up again at commit
4a27dd7, which splits that stage into four steps of its own so that a
stopped run resumes at the round it stopped in. Both commits change only
the ECO stage and the run script, so every kept stage stands.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      81           kept from the clone of 18d9ddc
link_port_views
link_port_signoff       32, 37       SIGNOFF PASS link_port: 27 passed, at
                                     45ce9ad and again at 4a27dd7
link_slice_floorplan    24           pass (place 6, tree 16 minutes)
to link_slice_cts
link_slice_route        128          pass: 0 overflow (631,069 um), 0
                                     markers in the seventh detailed pass
                                     (runs/top_clock_slew.rst)
link_slice_finish       7            pass: setup -43.6 ps (TNS -1,061.1 ps),
                                     hold +6.3 ps, 234 slew lines
link_slice_eco_func     83           pass as a step: setup -381.9 ps and 344
                                     slew and capacitance pins on its own
                                     routed result (runs/slice_closure.rst)
link_slice_eco_func2    \-           stopped while running
the rest                0            not run
======================  ===========  =========================================

Sign-off's electrical check on the routed top before its ECO stage
(``signoff run signoff/link_slice.toml --only electrical -D variant=base``)
read 234 slew pins over at SS in each mode (worst 409.8 ps on
``g_port[3].u_split/_0821_/A2``, against 320 ps), 8 and 9 at FF and TT,
and port_buffers again on the same 704 PHY ports.

Commit 875d749: the training mends, on a new machine
-----------------------------------------------------

The machine was replaced, so ``make signoff`` ran in a new clean clone with
nothing kept. Its partition stages ran at commit 667fb68 and were kept when
the clone was brought forward to 875d749, which changed only the bench and
documents. The partition ran on 14 threads alone, its sign-off on 5 beside
the top's flow, the top on 8 and its routing on 12, the ECO stage on 12.

======================  ===========  =========================================
step                    minutes      result
======================  ===========  =========================================
link_port_synth to      65           pass (route 43 minutes)
link_port_views
link_port_signoff       41           SIGNOFF PASS link_port: 27 passed
link_slice_synth to     28           pass (place 7, tree 16 minutes)
link_slice_cts
link_slice_route        74           pass: 0 overflow (587,347 um), 0
                                     markers in the eighth detailed pass
link_slice_finish       6            pass: setup -36.2 ps (TNS -1,040.4 ps),
                                     hold -2.4 ps, 38 slew lines
link_slice_eco_func     60           pass as a step: setup -34.0 ps (TNS
                                     -209.4 ps), hold +9.8 ps, 9 slew pins
                                     on its own routed result
link_slice_eco_func2    46           pass as a step: setup -36.4 ps (TNS
                                     -231.3 ps), hold +10.1 ps, 9 slew pins
link_slice_eco_shift    \-           running when this record was written
the rest                \-           not run
======================  ===========  =========================================

The figures of both levels are in runs/training_mends.rst.

