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
