Surviving mutants 92, 93 and 105
================================

The sign-off mutant draw of ``link_slice`` (default seed) leaves three
survivors in its control-logic draw that its own proof gave up on. All three
sit in the lane logic of a ``link_port`` partition: the gate delay of a
receive lane, the enable of a transmit gate and the release state of an
elastic buffer. We answered each with either an equivalence proof or a test
that shows a difference at the pins.

========  ==========================================  =====================================  ==================
mutant    mutated line                                verdict                                by
========  ==========================================  =====================================  ==================
92        ``link_port`` 221, ``lane_reset[1]``        changes ``port3_phy_tx_data_4`` and     test (below)
          inverted for ``lane_off_delayed``           ``host_link_up[3]``
          (port 3)
93        ``link_port`` 287, ``!tx_off_delayed[1]``   equivalent at the ``link_port`` pins    proof, 197 s
          stuck at 1 (port 1)
105       ``elastic_buffer`` 230, ``RELEASE`` coded   undecided                              proof did not
          as an unused state (port 3, lane 1)                                                finish
========  ==========================================  =====================================  ==================

How the proofs are built
------------------------

``make -f make/proofs.mk mutant-proofs`` runs each proof in
``tests/proofs/mutant<N>`` and the bad case, with its outputs in
``build/proofs``. A proof has three steps, all in ``tests/proofs/run_proof.sh``:

1. ``mutate.py`` writes the mutated RTL file from the RTL at run time. The
   mutant is one text replacement that must match exactly once, so an edited
   line stops the proof instead of proving something else.
2. ``miter.tcl`` reads the unmutated and the mutated ``link_port`` with
   ``read_slang``, each with the kit cells of ``tb/kit_cells.sv``. The ICG is
   therefore its latch and AND, as ``clock_gate`` instantiates it, and the
   synchronizer and reset flops are real flops with their asynchronous set and
   reset. Both copies start from zeros, the elastic buffer ring included, as
   the sign-off's own proof does.
3. SBY proves that the compared signals never differ, in prove mode with
   ``multiclock on``. Every lane clock, ``lclk``, ``scan_clk``, ``rst_n``,
   ``test_mode`` and ``scan_enable`` is a free input, so every order and ratio
   of edges is covered, including stopped clocks and scan.

The miter compares the signals that the changed signal can reach. For a
mutant in the transmit lane that is just the lane's two outputs, because a
signal outside the change's fanout is computed by the same logic in both
copies. To keep the proofs small we cut some signals off their drivers and
give both copies the same free input instead. A cut covers every value the
real logic can give, so a proof with cuts holds without them. The script
checks that the change can reach a cut only through the compared signals and
then only through a register, and stops otherwise. That second case is what
makes a cut inside the feedback loop sound: the cut is equal in both copies
up to the first cycle in which the compared signals differ, and the proof says
there is none.

The bad case ``tests/cases/mutant_proof_gate_shut.json`` is mutant 93's setup
with lane 1's transmit gate held shut, which is not equivalent. The target runs
it as an expected failure and fails if it gives anything but a
counterexample. It gave one at step 1 in 5 s (the shut gate never loads the
transmitter, so ``phy_tx_data_1`` stays 0). The other way round, with mutant
93's own proof in the bad case's place, the target stops with ``bad_case:
proved in 224 s, a counterexample was expected``.

Mutant 93: transmit gate always open
------------------------------------

With the gate always open, the transmitter of lane 1 keeps running in reset
while the lane is disabled, where the RTL stops its clock two cycles after
``tx_off`` rises. Its registers all take a reset, so it should show nothing.
The first proof with ``lane_enable`` cut said otherwise: if ``lane_enable[1]``
is high for exactly one ``lclk`` cycle between two lows, ``tx_off_delayed[1]``
still holds the earlier 1 and the unmutated gate closes before the
transmitter has seen ``tx_off``. It then holds ``phy_tx_idle_1`` low while the
lane is off, and the mutant does not. In ``link_port`` that pulse cannot
happen: a lane-enable write lands only when its response has left, which needs
the link up, and ``restore`` comes only after 4,096 cycles out of ``up``.

The proof that counts therefore keeps ``port_registers``, ``link_training``
and ``transmit_link`` and cuts only the receive side (the elastic buffer and
deskew outputs and the receive link's outputs) and the transmit symbols. The
miter has 686 flop bits, 1,252 latches once SBY has turned the clocks into
logic. ``dprove -brjopu`` merges and retimes that down to 413 latches, and PDR
then proves it after a few anytime passes; the invariant ties the response
pipeline to the retrain timer.

=============================================  ================  ==========
run                                            result            time
=============================================  ================  ==========
whole ``link_port``, ``scorr`` then PDR        stopped           8 min
symbols and ``lane_enable`` cut, PDR           counterexample    1 s
                                               (pulse above)
receive side and symbols cut, PDR              stopped           21 min
receive side and symbols cut,                  proved            197 s
``dprove -brjopu`` then PDR
=============================================  ================  ==========

Mutant 92: receive gate delay held at zero
------------------------------------------

The mutant clears ``lane_off_delayed`` whenever ``lane_reset`` is low and
shifts ``lane_off`` into it while the reset is asserted. Outside reset the
receive gate of port 3, lane 1 stays open, which costs only power. In reset it
closes after three edges, so the receiver's symbol registers (which take no
reset) keep the symbol of that third edge until the release. The first comma
window after the release is built from the last symbol before it, and if the
first comma of the far end's training straddles the release, the unmutated
receiver counts it and the mutant does not. Lane 1 then locks one comma
interval (16 symbols) later, and if it is the last lane to lock, the deskew,
the training and ``link_up`` all move.

A test sees it with two identical ports. Ports 2 and 3 get the same lane
clocks (``set_lanes`` shares them), the same skews and slips with lane 1 the
latest by 6 symbols, and the same ``lclk`` phase. After the first training
both are reset together 24 times, for 400 + 1.0003 k ns (k = 0 to 23), and
released together. Each time, ``host_link_up[2]`` and ``host_link_up[3]`` must
rise in the same ``hclk`` cycle. The sequence as we ran it, in
``link_slice_tb``:

.. code-block:: systemverilog

   set_lanes(300, 4);
   for (int l = 0; l < LANES; l++) begin
     lane_skew[3][l] = l == 1 ? 6 : 0;
     lane_skew[2][l] = lane_skew[3][l];
     lane_slip[2][l] = lane_slip[3][l];
   end
   lclk_phase[2] = lclk_phase[3];
   reset_all();
   wait_links(5000.0, "after reset");
   for (int step = 0; step < 24; step++) begin
     #100.0;
     for (int p = 2; p < 4; p++) begin
       allow_loss(p);
       trainings_before[p] = far_trainings[p];
       port_rst_n[p] = 1'b0;
     end
     #(400.0 + real'(step) * 1.0003);
     for (int p = 2; p < 4; p++) begin
       port_rst_n[p] = 1'b1;
       reset_registers(p);
     end
     // count hclk edges to each host_link_up rise; fail if they differ
     settle_port(2, 5000.0, "after a twin reset");
     settle_port(3, 5000.0, "after a twin reset");
   end

We ran it on a copy of the bench with the sign-off's plusargs
(``+verilator+seed+1 +verilator+rand+reset+1``, so an all-ones start):

=============  ==================================  =====================================
seed           unmutated                           mutant 92
=============  ==================================  =====================================
1              24 of 24 equal                      step 11: port 3 up after 252 hclk
                                                   cycles, port 2 after 323
2              24 of 24 equal                      step 11: 106 cycles apart
3, 4           24 of 24 equal                      24 of 24 equal (missed)
=============  ==================================  =====================================

At seed 1 the first pin that differs is ``port3_phy_tx_data_4`` at 13,790.11
ns (10'h0B9 unmutated, 10'h0AE mutant). That lane carries the ``ack`` bit of
the TS2 words, which repeat every three cycles, and ``link_up`` of
``u_port3`` rises at 13,909.11 ns instead of 13,973.11 ns. The
hit depends on the lane clock's phase at the release, so a step of 0.5 ns
missed at all four seeds. The bench already has twelve runs, so the check has
to join one: it fits at the start of ``reset_sweep``, which calls the same
``set_lanes(300, 4)``, before that run's traffic, and adds about 14 us. It
must be checked to hit at the sign-off's seed once placed there, because the
run's own random draws come first.

Two weaker signs of this mutant are worth noting. From an all-ones start the
gate of lane 1 stays shut through the whole first reset (``lane_off`` and
``lane_off_delayed`` start at 1 and the mutant shifts ones), so the receiver
and the write side of the elastic buffer are never reset; the Gray-pointer
assertion at ``elastic_buffer`` line 292 fires at 34 ns in ``workload``. The
sign-off's mutant runs read the RTL without assertions, so this catches
nothing there. From a zero start, ``reset_sweep`` at the bench's default seed
already shows the difference at the first reset (``port3_phy_tx_data_4`` at
110.952 ns, ``link_up`` 16 cycles later), but the sign-off does not run from
zeros.

Mutant 105: release state coded as an unused state
--------------------------------------------------

With ``RELEASE`` coded as 3'b110 the read side spends one cycle in the unused
state and goes to ``WAIT_FILL`` at once, instead of waiting there for
``acknowledge_seen`` to fall. ``WAIT_FILL`` can leave early only if the fill
moves while the acknowledge is still seen, and in normal running the
acknowledge falls two write cycles after writing resumes, so it is always seen
first.

The elastic buffer alone is not equivalent. With its two resets and
``write_locked`` free, SBY found a counterexample at step 65: the write side is
reset during ``HALT`` after it has acknowledged, re-acknowledges two cycles
later, and the read clock misses the short drop. The read side then drains
with a stale write pointer, sees a fill of 31 in ``RELEASE``, and the mutant
halts again while the unmutated buffer waits and later runs. In ``link_port``
a write-side reset without a read-side reset comes only from a lane-enable
change that the lane clock sees late, because ``rst_n`` resets both sides
before either can see the other, and the read side must then miss a drop of
the acknowledge several write cycles long. That needs the lane clock to stop
while the lane is disabled and ``lclk`` to stall for several lane cycles
afterwards.

At the ``link_port`` level we compared the five outputs of lane 1's buffer,
with ``lane_enable`` and ``polarity`` cut (both registers that the change
reaches only through those outputs). The model keeps both reset
synchronizers, the lane-off flops, the gate and the receiver, 733 latches in
all. Neither PDR alone nor ``dprove`` followed by PDR converged within an
hour, and ``dprove`` with 3,000 s of PDR ended undecided. BMC found no
difference in the first 52 steps, which is short of the 65 steps that the
elastic buffer's own counterexample needs.

In simulation the mutant changes nothing either: all twelve bench runs, with
the sign-off's plusargs, give the same values on every pin of ``u_port3`` in
every cycle with and without it. We found no way to reach the elastic
buffer's counterexample with clocks that keep the specification's +/-300 ppm,
but we did not prove that either, so the mutant stays undecided.

Commands and tools
------------------

Yosys 0.69 (with ``read_slang``), SBY 0.68, ABC from ``yosys-abc``, Z3 4.13.3
for witness checks (``aigsmt z3``). There is no 64-bit sum in these models.

::

   make -f make/proofs.mk mutant-proofs
   mutant93: proved in 197 s
   mutant105: undecided (time limit of 3600 s) in 3600 s
   bad_case: not equivalent in 5 s, as expected
   make: *** [make/proofs.mk:17: mutant-proofs] Error 1

The target therefore fails until 105 is decided. ``PROOF_MUTANTS`` selects the
proofs and ``PROOF_SECONDS`` sets the limit of each.

Not done
--------

* Mutant 105 is neither proved nor killed. A proof would need either an
  invariant over both synchronizer paths that PDR did not find, or an
  assumption on the clocks, which the sign-off does not allow.
* The test for mutant 92 was run on a copy of the bench outside the
  repository; it is not in the bench yet, and its hit depends on the phase
  as described above.
* All proofs start from zeros, as the sign-off's does. From other starts the
  RTL itself relies on the reset; we did not prove anything from arbitrary
  initial states.
