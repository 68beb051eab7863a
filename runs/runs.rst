Runs
====

One row per run that decided something. Slack is at SS for setup and FF for
hold, from the flow's own timing with ideal clocks and placement parasitics
unless the row says otherwise. Area is standard-cell area. Rows marked
superseded describe layouts or flows that a later run replaced; they stay
as the record of what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - depth 12, first synthesis (superseded)
     - link_port
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 37,990 / 4,889
     - port_synth_depth
   * - depth 10 (superseded)
     - link_port
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 36,212 / 4,736
     - port_synth_depth
   * - first placement (superseded)
     - link_port
     - detailed placement
     - 0 (worst +116)
     - 0
     - -17.7 (before the tree)
     - not routed
     - not routed
     - 35,574 instances / 5,027
     - port_placement
   * - storage resets removed, training to the specification (superseded)
     - link_port
     - detailed placement
     - 0 (worst +101)
     - 0
     - -30.3 (before the tree)
     - not routed
     - not routed
     - 33,793 synthesized / 4,784 placed
     - port_placement
   * - first top placement, placed partition views (superseded)
     - link_slice
     - detailed placement
     - -51.4 (-14.3 with scan held)
     - -1,653
     - -36.8 (before the tree)
     - not routed
     - not routed
     - 32,244 / 4,837 (own cells)
     - slice_placement
   * - partition clock tree and repair (superseded)
     - link_port
     - clock tree
     - 0 (worst +32)
     - 0
     - +14.9
     - not routed
     - not routed
     - 4,993 placed, 2,950 hold buffers
     - port_placement
   * - first routed partition (elastic buffer resets from the synchronizers) (superseded)
     - link_port
     - GDS, full sign-off
     - 0 (worst +29.3, extracted)
     - 0
     - +10.0 (extracted)
     - 0
     - 8 router markers, 6 shorts (pins on straps)
     - 5,169 cells area / 61.9% of the L
     - port_route
   * - pins off the straps, test controls on scan_clk (superseded)
     - link_port
     - GDS, layout sign-off
     - 0 (worst +29.7, extracted)
     - 0
     - +9.2 (extracted)
     - 0
     - 0
     - 61.9% of the L
     - port_route
   * - training fix, L widened to 79.9 um (superseded)
     - link_port
     - GDS, full sign-off
     - 0 (worst +22.8, extracted)
     - 0
     - +7.3 (extracted)
     - 0
     - 0
     - 33,636 synthesized / 5,133 um2, 55.5% of the L
     - port_route
   * - same database, bench with clock_gap (superseded)
     - link_port
     - full sign-off, SIGNOFF PASS
     - 0 (worst +22.8, extracted)
     - 0
     - +7.3 (extracted)
     - 0
     - 0
     - 33,636 synthesized / 5,133 um2, 55.5% of the L
     - port_route
   * - top on the routed partition's views, strip at 42% (superseded)
     - link_slice
     - global routing, stopped
     - +20.5 after the tree (flow SDC)
     - 0
     - +15 after the tree
     - not converged after 60 extra rounds
     - not routed
     - own cells at 42% of a 46.2 um strip
     - slice_route
   * - top, strip at 37% (superseded)
     - link_slice
     - detailed routing, stopped by DRT-0255
     - +19.5 (global route, flow SDC)
     - 0
     - -32 at the PHY transmit pins
     - 0
     - not routed: 5 nets to one SRAM found no path
     - own cells at 37% of a 50.8 um strip
     - slice_route
   * - top, M5 derated at the SRAM pin columns (superseded)
     - link_slice
     - detailed routing, stopped by DRT-0255
     - +19.7 (global route, flow SDC)
     - 0
     - -62.6 at a synchronizer input
     - 0
     - not routed: the same 5 nets
     - own cells at 37% of a 50.8 um strip
     - slice_route
   * - top, SRAMs moved before the rows are cut (superseded)
     - link_slice
     - placement, stopped (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 63 flops not legalized, placer diverged
     - slice_route
   * - second run's global route, all SRAMs on the M5 offset (superseded)
     - link_slice
     - detailed routing, first pass (experiment)
     - not timed
     - not timed
     - not timed
     - 0
     - first pass past 40% (was stopped at 20%)
     - as the second run
     - slice_route
   * - top, SRAMs on the M5 offset only, whole flow (superseded)
     - link_slice
     - detailed routing, stopped after 3 passes
     - not read
     - not read
     - not read
     - 0
     - 34,921, 17,729, 17,194 markers after passes 0 to 2
     - own cells at 37% of a 50.8 um strip
     - slice_route
   * - top, SRAMs on the M4 tracks and the M5 offset, grid rebuilt (superseded)
     - link_slice
     - GDS, first full sign-off (not signed off)
     - -39.9 (sign-off, func SS)
     - -1,184
     - -25.8 (sign-off, shift FF)
     - 0
     - 3 after detailed routing (2 M5 spacing, 1 M6 short at sign-off)
     - 38,839 logic cells / 5,693 um2, 41.1% of the strip
     - slice_route
   * - second top's floorplan, M5 straps at 5.4 um (superseded)
     - link_slice
     - clock tree
     - +19.8 (flow, after the tree)
     - 0
     - +15.0 (flow)
     - n/a
     - n/a
     - as the first top
     - slice_eco
   * - second top's floorplan, M5 straps at 2.7 um (superseded)
     - link_slice
     - global routing (drop estimate 0.33% against 0.67% at 5.4 um)
     - +21.9 (flow, after the tree)
     - 0
     - +15.0 (flow)
     - 0 after 30 extra rounds
     - n/a
     - as the first top
     - slice_eco
   * - second top, new stitching and strap trim, repair at global routing (superseded)
     - link_slice
     - global routing, stopped in the incremental pass after 60 minutes
     - -36.7 (flow, global routing)
     - -812
     - -88.0 (flow, shift-mode D pins)
     - 0 before the repair
     - n/a
     - n/a
     - slice_eco
   * - second top, no repair at global routing (superseded)
     - link_slice
     - GDS (before the repair stage)
     - -356.0 (flow SDC, extracted)
     - -53,743
     - -109.5 (flow SDC, extracted)
     - 0
     - 0 after detailed routing (64 minutes)
     - 111,588 cells with fill / 71,625 um2 with macros
     - slice_eco
   * - second top, repair after routing (func round) (superseded)
     - link_slice
     - detailed routing of the repair, stopped (567,436 markers at 30% of the first pass)
     - -35.1 (estimate before routing)
     - -745
     - -10.5 (estimate, a PHY output)
     - not read
     - stopped
     - 1,297 cells changed
     - slice_eco
   * - second top before repair, sign-off of the fixed checks (superseded)
     - link_slice
     - ``signoff run --only`` on the stock final layout
     - -356.0 (sign-off, func SS)
     - -53,470
     - -97.4 (sign-off, shift FF)
     - 0
     - 0 (routing and LVS pass; drop 1.2451% / 1.2706%)
     - 111,588 cells with fill
     - slice_eco
   * - second top, two repair rounds, capped incremental global routing (superseded)
     - link_slice
     - detailed routing of the whole top
     - -1,001.9 (repair stage's extraction, func SS)
     - -129,869.5 (stock final report)
     - -83.7 (repair stage's extraction)
     - left (five extra rounds)
     - 0 (router)
     - 1,442 cells changed in shift mode, 959 in func mode
     - slice_eco
   * - second top, two repair rounds, flow's global routing (flow of fe6a1be) (superseded)
     - link_slice
     - GDS and full sign-off
     - -381.5 (sign-off, func SS)
     - -23,910 (sign-off)
     - -57.2 (sign-off, func FF)
     - 0
     - 0 (router); sign-off: 16 rule groups, patches lost
     - 5,519.9 um2 (sign-off)
     - slice_eco
   * - the same, database written before extraction (flow of 404faf8) (superseded)
     - link_slice
     - GDS and full sign-off
     - -381.5 (sign-off, func SS)
     - -23,910 (sign-off)
     - -57.2 (sign-off, func FF)
     - 0
     - 0 (router and sign-off: routing, LVS and drc pass)
     - 5,519.9 um2 (sign-off)
     - slice_eco
   * - second top, a third round (func, on the routed result's extraction) (superseded)
     - link_slice
     - GDS (stock final report)
     - -556.0 (stock final report, func SS)
     - -25,145.5
     - -151.9 (func FF)
     - 0
     - 0 (router)
     - 1,342 cells changed
     - slice_eco
   * - port regions for global placement, SRAMs outside them (commit 3b32c3d) (superseded)
     - link_slice
     - detailed routing, stopped after three passes
     - -0.8 (after placement)
     - -3.1
     - not timed
     - 0 (30 extra rounds)
     - 13,237 markers after the third pass
     - 626,540 um of global routes
     - slice_regions
   * - third top: port regions with their SRAMs (flow of commit b48735a) (superseded)
     - link_slice
     - GDS, before repair (stock final report)
     - -91.4 (stock final report, SS)
     - -3,303.6
     - -93.5 (stock final report, FF)
     - 0 (30 extra rounds)
     - 0 (router)
     - 520,695 um of global routes
     - slice_regions
   * - strip at 52% with port regions, 42.93 um (flow of commit bab0f54, 4 threads) (superseded)
     - link_slice
     - global routing, stopped after 20 extra rounds
     - not timed
     - not timed
     - not timed
     - 900 gcells (1,844 after 5 rounds)
     - n/a
     - 3,975 hold buffers after the tree
     - slice_regions
   * - third top, repaired (make eco-slice, flow of commit b48735a) (superseded)
     - link_slice
     - GDS, sign-off timing checks only
     - -98.1 (sign-off, func SS)
     - -3,891 (sign-off)
     - -98.0 (sign-off, shift FF); func FF passes
     - 0 (30 extra rounds)
     - 0 (router)
     - 526,286 um of global routes
     - slice_regions
   * - third top, second repair (make eco-slice, flow of commit e8115d0) (superseded)
     - link_slice
     - GDS and full sign-off
     - -83.4 (sign-off, func SS)
     - -3,941 (sign-off)
     - -23.1 (sign-off, shift FF); func FF passes
     - 0 (30 extra rounds)
     - 0 (router)
     - 528,925 um of global routes
     - slice_regions
   * - third top, second rounds routing only the changed nets (flow of commit 9d0e82d) (superseded)
     - link_slice
     - detailed routing, stopped in its first pass
     - -81.9 (repair's extraction, func SS, before the rounds)
     - not timed
     - -25.6 (repair's extraction, shift FF, before the round)
     - n/a
     - 1.2 million markers at 90% of the first pass
     - 3,119 and 1,662 nets to route
     - slice_regions
   * - third top, four rounds, nets over 32 loads split (make eco-slice, flow of commit 58f3b99) (superseded)
     - link_slice
     - GDS and full sign-off
     - -120.8 (sign-off, func SS)
     - -10,030 (sign-off)
     - -5.5 (sign-off, shift TT); func FF passes
     - 0 (30 extra rounds)
     - 0 (router)
     - 466,780 um routed
     - slice_regions
   * - third top, four repair rounds (make eco-slice, flow of commit 365541c) (superseded)
     - link_slice
     - GDS and full sign-off
     - -125.6 (sign-off, func SS)
     - -6,939 (sign-off)
     - -0.9 (sign-off, shift FF); func FF passes
     - 0 (30 extra rounds, twice)
     - 0 (router)
     - 455,625 um routed
     - slice_regions
   * - make signoff from a clean checkout (commit 7f1e5ad) (superseded)
     - both levels
     - GDS, full sign-off of both levels and the own checks
     - -108.1 (sign-off, func SS)
     - -4,853 (sign-off)
     - -14.7 (sign-off, shift FF); func FF passes
     - 0 (30 extra rounds, twice)
     - 0 (router)
     - 5,458.3 um2 (top)
     - signoff_all
   * - last repair stage, first version: buffer copies fed from the buffer's input (trial of commit 08dd682's stage) (superseded)
     - link_slice
     - GDS, sign-off of slack, electrical and clocks
     - -135.7 (sign-off, func SS)
     - -23,260 (sign-off)
     - passes (sign-off, every corner and mode)
     - 0 (30 extra rounds)
     - 0 (router)
     - 268 split buffers
     - slice_fix
   * - last repair stage (make eco-slice-fix, commit 08dd682, from a clean checkout) (superseded)
     - link_slice
     - GDS and full sign-off
     - -1.5 (sign-off, func SS)
     - -3.1 (sign-off)
     - passes (sign-off, every corner and mode)
     - 0 (30 extra rounds)
     - 0 (router)
     - 5,577.8 um2
     - slice_fix
   * - a further func round with incremental routing (trial, not taken) (superseded)
     - link_slice
     - detailed routing, 64 passes
     - +6.6 (repair's extraction, func SS, before routing)
     - not timed
     - not timed
     - n/a
     - 536 markers
     - 51 nets routed again
     - slice_fix
   * - make signoff from a clean checkout (commit e6f2d2a), fifth top
     - both levels
     - GDS of both; ECO stage stopped in detailed routing
     - -36.1 (top before the ECO stage, its extraction, func SS)
     - -546.3
     - +3.8
     - 0
     - partition 1 marker (sign-off), top 0 (router)
     - not read
     - signoff_all
   * - ECO stage of commit 25daae0 on that top (trial)
     - link_slice
     - GDS and full sign-off
     - +2.5 (sign-off, func SS)
     - 0
     - -8.6 (sign-off, shift FF, 65 endpoints)
     - n/a
     - drc pass; 511 nets open (routing, LVS)
     - 5,537.7 um2
     - slice_closure
   * - make signoff from a clean checkout (commit 73ac21a, ECO stage of 0678d5d)
     - both levels
     - GDS of both; partition sign-off; ECO stage killed for memory
     - partition passes; top -29.9 before the ECO stage (final report), -272.1 after its func round
     - top -196.3 before the ECO stage
     - partition -3.7 (sign-off, shift FF); top +4.1 before the ECO stage
     - 0
     - 0 (router, both levels)
     - not read
     - signoff_all, slice_closure
   * - ECO trial: func round without routing, shift round routing the whole top again (build of e6f2d2a)
     - link_slice
     - detailed routing, own timing (no sign-off)
     - -72.3 (OpenSTA on its extraction, func SS)
     - -1,390.7
     - -4.9 (shift)
     - n/a
     - 0 (router)
     - not read
     - slice_closure
   * - partition with scan inputs held 20 ps earlier in its flow (commit 6f13218)
     - link_port
     - GDS and full sign-off: SIGNOFF PASS
     - +22.1 (sign-off, func SS)
     - 0
     - +10.8 (sign-off, FF, both modes)
     - 0
     - 0 (router and drc)
     - 36,315 placed / 5,134.8
     - port_outline
   * - sixth top, flow of commit 6f13218 (fanout cap 16, 40 ps at global routing), before the ECO stage
     - link_slice
     - GDS; ``signoff run --only slack``
     - -14.7 (sign-off, func SS)
     - -85.5 (final report)
     - -9.8 (sign-off, shift FF)
     - 0
     - 0 (router)
     - not read
     - slice_closure
   * - sixth top, ECO stage of commit a710958
     - link_slice
     - GDS and full sign-off: SIGNOFF FAIL, 25 passed
     - -58.5 (sign-off, func SS)
     - -75.5 (sign-off, 4 endpoints)
     - +15.8 (sign-off, FF, both modes)
     - n/a
     - 0 (router and drc)
     - cell area 5,813.5
     - slice_closure
   * - sixth top, trial of the shift round of commit b6b2a92 (variant ecotrial)
     - link_slice
     - GDS and full sign-off: SIGNOFF FAIL, 25 passed
     - -3.5 (sign-off, func SS)
     - -10.2 (sign-off, 4 endpoints)
     - +15.4 (sign-off, shift FF)
     - n/a
     - 0 (router and drc)
     - cell area 5,813.6
     - slice_closure
   * - make signoff, clean clone of commit b6b2a92, ECO stage of f8112ab
     - both
     - partition: full sign-off, SIGNOFF PASS; top: ECO stage stopped in its shift round
     - partition +22.1, top -34.4 before the ECO stage and -300.4 after its func round (its own view)
     - top -966.6 before the ECO stage (final report)
     - partition +10.8 (sign-off, FF); top -23.6 before the ECO stage (final report)
     - 0
     - 0 (router)
     - not read
     - signoff_all, slice_closure
   * - make signoff, clean clone of commit 13b8581 (the five link port mends)
     - both
     - partition: full sign-off, SIGNOFF PASS; top: detailed routing, stopped in its second pass
     - partition +22.5; top +12.0 after global-route repair (estimates)
     - not read
     - partition +8.4 (sign-off, FF); top not timed after its hold repair
     - 0 (top global routing)
     - partition 0; top 21,559 after the first detailed-routing pass
     - partition cell area 5,196.7
     - port_mends
   * - lane clock muxes beside their pins, clean clone of commit b6afc68
     - link_port
     - GDS and full sign-off: SIGNOFF PASS, 27 passed
     - +22.1 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - cell area 5,194.9
     - port_lane_clocks
   * - deskew keeps its pairing through retrains, commit 6891ff8
     - link_port (bench of link_slice)
     - RTL bench: far-end retrain case fails on 2f3c60e, passes on the mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - deskew_retrain
   * - make signoff, clean clone of commit 20c897a (deskew keeps its pairing)
     - both
     - partition: full sign-off, SIGNOFF FAIL (26 passed, gate-level framing failed on seeds 2 and 3); top: global routing, stopped
     - partition +20.8 (sign-off, SS)
     - 0
     - partition +7.7 (sign-off, FF)
     - top 0 after extra iterations, 549,465 um
     - partition 0 (router and drc)
     - partition cell area 5,205.6
     - deskew_retrain
   * - top clock-tree slew trials on the routed top of commit b6afc68
     - link_slice
     - tree stage and global route; ECO clock step with its routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_clock_slew
   * - 28-word training cycle for fresh deskew pairings, commits 2ad3cd2 and 7255cb1
     - link_port (bench of link_slice)
     - RTL bench: late-lane enable part fails on e68d72f with a 16-word far end, passes on the mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - deskew_fresh_pairing
   * - make signoff, clean clone of commit 32d5eda (28-word training cycle)
     - link_port
     - full sign-off: SIGNOFF PASS, 27 passed
     - +34.0 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - cell area 5,190.3
     - deskew_fresh_pairing
   * - top clock trunks at double width and spacing, commit c1db9ce, on the tree of commit b6afc68
     - link_slice
     - tree stage and global route (estimates): 0 clock pins over 50 ps at SS, worst 46.1 ps
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - top_clock_slew
   * - make signoff, clean clone of commit 32d5eda, top with clock trunks at double width and spacing
     - link_slice
     - detailed routing stopped in its first repair pass (session ended): 30,859 markers after the first pass, 21,074 halfway through the next
     - +40 (global-route repair, margin 40)
     - n/a
     - n/a
     - 0
     - 21,074 (router, halfway)
     - n/a
     - top_clock_slew
   * - make signoff, clean clone of commit 18d9ddc (new machine, empty build folder)
     - link_port
     - full sign-off: SIGNOFF PASS, 27 passed
     - +34.0 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - cell area 5,190.3
     - deskew_fresh_pairing
   * - make signoff, clean clone of commit 18d9ddc, top with clock trunks at double spacing
     - link_slice
     - detailed routing stopped in its fourth pass after 2.5 hours: 25,018, 6,351, 5,620 and 5,402 markers
     - +40.1 (global-route repair, margin 40)
     - n/a
     - n/a
     - 0
     - 5,402 (router)
     - n/a
     - top_clock_slew
   * - top of the clean clone of 18d9ddc routed again from its tree without a trunk rule (commit 45ad62a)
     - link_slice
     - detailed routing stopped in its second pass with the session: 22,938 markers after the first (23 min), 13,357 at 70% of the second
     - +40.2 (global-route repair, margin 40)
     - n/a
     - +15.0 (global-route repair)
     - 0
     - 13,357 (router, partway)
     - n/a
     - top_clock_slew
   * - make signoff at commit 45ce9ad (the clone of 18d9ddc brought forward; the partition's stages kept by content)
     - link_port
     - full sign-off: SIGNOFF PASS, 27 passed (32 minutes, beside the top's flow)
     - +34.0 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - cell area 5,190.3
     - signoff_all
   * - make signoff at commit 45ce9ad, top without a clock trunk rule, before its ECO stage
     - link_slice
     - routed and finished: detailed routing 0 markers in the seventh pass (22,938, 5,543, 5,006, 500, 53, 29, 0; 114 minutes)
     - -43.6 (final report, extracted)
     - -1,061.1
     - +6.3 (final report)
     - 0 (631,069 um)
     - 0 (router)
     - design area 59,740
     - top_clock_slew
   * - make signoff at commit 4a27dd7, first func round of the top's ECO stage
     - link_slice
     - ECO func round routed (0 markers); the second func round was stopped while running
     - -381.9 (the round's extraction, SS)
     - n/a
     - +7.8 (the round's extraction, FF)
     - n/a
     - 0 (router)
     - 443 cells changed, 344 slew and capacitance pins
     - slice_closure
   * - make signoff at commit 875d749 (clean clone; partition stages run at 667fb68, same inputs), RTL of the training mends
     - link_port
     - full sign-off: SIGNOFF PASS, 27 passed (41 minutes, beside the top's flow)
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 33,965 synthesized / cell area 5,150.4
     - training_mends
   * - make signoff at commit 875d749, top on the partition of the training mends, before its ECO stage
     - link_slice
     - routed and finished: detailed routing 0 markers in the eighth pass (20,626, 4,611, 3,701, 185, 5, 2, 2, 0; 61 minutes on 12 threads)
     - -36.2 (final report, extracted)
     - -1,040.4
     - -2.4 (final report)
     - 0 (587,347 um)
     - 0 (router)
     - design area 59,749
     - training_mends
   * - make signoff at commit 875d749, first func round of the top's ECO stage (placement estimates under the extraction)
     - link_slice
     - ECO func round routed (0 markers in the seventh pass)
     - -34.0 (the round's extraction, SS)
     - -209.4
     - +9.8 (the round's extraction, FF)
     - n/a
     - 0 (router)
     - 321 cells changed, 9 slew pins
     - training_mends
   * - make signoff at commit 875d749, second func round of the top's ECO stage, on the first round's extraction
     - link_slice
     - ECO func2 round routed (0 markers in the sixth pass); the shift round was running at the record
     - -36.4 (the round's extraction, SS)
     - -231.3
     - +10.1 (the round's extraction, FF)
     - n/a
     - 0 (router)
     - 34 cells changed, 9 slew pins
     - training_mends
