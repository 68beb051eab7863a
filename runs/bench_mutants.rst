Bench against the surviving mutants
===================================

The sign-off mutant draw of ``link_slice`` (default seed, 30 mutants over all
modules and 20 more in control logic) left ten survivors after the elastic
buffer reset change, the same ten as before it. We read each mutated line,
worked out which output it can move and when, and sharpened the bench where a
test can show it. The new checks also found a fault in link training, which
is described below and is now fixed in the RTL.

=================  ==============  ==============  =====
draw               before          after           bar
=================  ==============  ==============  =====
all modules        26 of 30        29 of 30        26
control logic      14 of 20        16 of 20        14
=================  ==============  ==============  =====

The "after" column comes from ``signoff run signoff/link_slice.toml --only
mutants`` on a copy of the project with the one-line training fix below and
``+test=framing`` in the bench's run list, both of which are now in the
repository. Mutants 8 and 97 were replaced as proved in both runs.

Survivors
---------

========  ============================================  ===========================================  ==========================
mutant    mutated line                                  what it changes                              now
========  ============================================  ===========================================  ==========================
3         ``link_training`` 89, ``lanes_locked[2]``     The link drops about two lclk cycles later   survives
          stuck at 1 (port 2)                           after lane 2 loses lock, because the
                                                        elastic buffer stops on the same lock
                                                        signal. No latency is specified for that
                                                        drop.
7         ``elastic_buffer`` 205, add condition stuck   An added SKP in every skip packet lifts the  ``skew_extremes``
          at 1 (port 1, lane 7)                         lane's fill by about one symbol. Only the
                                                        deskew margin can see it.
11        ``link_port`` 278, ``tx_off_delayed`` loses   From an all-ones start lane 2's transmit     ``framing`` (all-ones
          its reset (port 3, lane 2)                    gate stays shut through the reset, so its    start)
                                                        transmitter is never reset and starts at
                                                        positive disparity.
26        ``link_training`` 163, ``step[0]`` toggles    After a skip packet with an odd number of    ``framing`` (TS1 word
          in cycles without a word (port 3)             SKP cycles the tracker expects TS1, so a     after a skip packet)
                                                        lone TS1 word passes as a training word.
90, 107   ``decoder_8b10b`` 140, ``k_seven_plus``       A misused alternate .7 code (``fghj`` 1000)  ``errors``
          (port 3, lanes 6 and 1)                       decodes as a K code without an error.
92        ``link_port`` 221, lane gate delay held at    The receive gate stays open while the lane   survives, proof
          zero outside reset (port 3, lane 1)           is disabled. Power only.
93        ``link_port`` 287, transmit gate enable       The transmit gate never closes. Power only.  survives, proof
          stuck open (port 1, lane 1)
101       ``elastic_buffer`` 255, ``read_gray`` held    The write side drops a SKP in most skip      ``skew_extremes``
          while the read side advances (port 3, lane    packets and the read side adds one back,     (idle links)
          1)                                            so a lane at -300 ppm never makes up its
                                                        drift and underflows after 10 to 15 us.
105       ``elastic_buffer`` 230, ``RELEASE`` coded     The read side skips the wait for the         survives, proof
          as an unused state (port 3, lane 1)           acknowledge to fall. The fill wait that
                                                        follows outlasts it, and no run shows a
                                                        difference.
========  ============================================  ===========================================  ==========================

The proof gave up on every survivor within its time limit. We expect 92, 93
and 105 to change no output and leave them to it. Mutant 3 changes an output
only as a two-cycle latency.

Idle links at -300 ppm
~~~~~~~~~~~~~~~~~~~~~~

``skew_extremes`` now ends with 12 us of idle links, after its drain, and
every link must still be up with no retrain. Each port's slow lane runs at
-300 ppm. With no packets the far end's skip packets come exactly 990 words
apart, and under mutant 101 the write side then drops a SKP in nearly every
one, so the slow lane's fill falls by about 0.3 symbol a microsecond until it
underflows. With traffic alone, 3 of 8 seeds did not fail within 30 us.

==================  =====================  =====================
run                 unmutated              mutant 101
==================  =====================  =====================
seeds 1 to 8        pass                   fail at 10.2 to 15.1 us
default seed        pass                   fail at 11.1 us
                                           (``host_link_up`` fell on
                                           port 3)
==================  =====================  =====================

The catch rests on the far end's skip interval: with 990 words the mutant's
seen fill lands near 28, inside its drop range of 10 to 31. A change to that
interval needs this check tried again.

``signoff run signoff/link_slice.toml --only mutants`` then caught 29 of 30
and 17 of 20 in control logic (16 before), and ``--only design,bench``
passed all 52 bench items, the runs taking 23.1 s together (21.6 s before;
``skew_extremes`` went from 2.0 to 6.1 s).

For the other four we found no check that sign-off accepts:

* Mutant 3 moves the drop of ``link_up`` after a lane loses its lock from
  8.35 to 8.73 ns to 10.35 to 10.73 ns (``+test=errors``, seeds 1 to 4), and
  the drop of ``host_link_up`` at the pins from 9.9 to 10.9 ns to 12.6 to
  12.8 ns. The specification states no latency for that drop, and a bound
  between the two would leave under 1 ns either side, so we added none.
* Mutants 92 and 93 leave a disabled lane's receive or transmit clock gate
  open, and 105 lets the elastic buffer restart before the write side has
  dropped its acknowledge. No output changes. A check on the gated clocks
  and one on the restart handshake each failed on scratch copies of these
  mutants and passed on the RTL, but sign-off's bench rule refuses
  references into the design, and the mutant runs simulate a netlist without
  assertions, so neither check could count.

New checks
----------

``errors`` now starts by clearing ``CODE_ERRORS`` on every port and sending
16 data packets per port, each with one misused alternate .7 code in its first
payload word: the 1000 form and the 0111 form on each of the eight lanes, at
whichever running disparity the lane has at that moment. The far end keeps its
disparity as the receiver will see it, so each packet adds exactly one errored
word, and the counter must read exactly 16. Mutants 90 and 107 read 15.

``errors`` also drops ``phy_rx_valid`` on lane 2 of every port, and drops it
again 3, 5, 7 or 9 symbols after the lane has seen its third comma. The link
must retrain and carry traffic afterwards.

``framing`` is a new run. The far end sends a data word straight after a skip
packet of three SKPs, then after one of two, and every link must go down each
time (*Link port slice specification*, Training, step 5).

``skew_extremes`` now gives ports 1 to 3 a fast lane that is also the latest
lane by the whole tolerated skew of 6 symbols, against a slow lane with none.
The fast lane's elastic buffer sits highest, so this is the worst case for the
deskew FIFOs. Port 1's fast lane is lane 7, where mutant 7 then overflows the
deskew.

All 11 runs take 16.1 s one after another on one thread.

Training fault
--------------

When the link drops from ``up``, ``link_training`` clears ``ack`` one lclk
cycle after ``state`` becomes ``STATE_DOWN``. If the transmit link is at a
packet boundary in that cycle, it starts a training cycle and latches
``cycle_ack`` as 1. The specification asks for ack 0 in ``down`` (Training,
step 1). A peer that is still up ignores the cycle, so it learns of the drop 16
words late. A peer in ``train`` takes the ack and can go up against a port
that is down.

The far end reports it as "slice sent a training set with ack 1 after it went
up". With seed 1, ``+test=errors`` shows it on port 3: the cycle starts at the
lclk edge at 2139.110 ns, after the code burst on lane 1, and the far end sees
its TS2 words from 2148.110 ns. The synthesized netlist shows it in ``errors``
from seeds 1 and 2 and the all-ones start, and in ``framing`` from seed 2
(port 2, 604.870 ns).

Adding ``state_next == STATE_DOWN`` to the reset condition of the TS set
tracking block clears ``ack`` on the same edge. On a copy of the RTL with that
change, all 11 runs pass with seeds 1, 2 and 3. The fix is in the RTL, and
``signoff run signoff/link_slice.toml --only design,bench`` passes all 51
items with it.

Gate level from a random start
------------------------------

The first gate-level run on the synthesized netlist failed every run from
every start. Both causes were in the bench:

======================================================  ==============================================
failure                                                 cause and fix
======================================================  ==============================================
credit strobe without ``host_port_ready`` at 0.745 ns   The adapter judged strobes before the reset had
                                                        acted. It now counts them from the fourth hclk
                                                        edge of the first host reset.
training set outside a training cycle, 29 to 40 ns      Random symbols before the reset moved the far
                                                        end's running disparity, so the first COM after
                                                        the reset decoded with a disparity error. The
                                                        far end now decodes and judges nothing before
                                                        its port's reset is first released.
======================================================  ==============================================

After the fix, all runs pass on the synthesized netlist from seeds 1, 2 and 3
and from all ones, except the runs listed above under the training fault.

Coverage
--------

``signoff run signoff/link_slice.toml --only coverage`` (on the same copy):

==========  =====================  =====================
            before                 after
==========  =====================  =====================
lines       99.28 % (1241/1250)    99.44 % (1243/1250)
branches    98.58 % (557/565)      98.76 % (558/565)
==========  =====================  =====================

The second ``phy_rx_valid`` drop reaches the elastic buffer's halt from
``WAIT_FILL`` on three ports. No test that keeps to the specification can
reach the seven points left:

* ``elastic_buffer`` 238, the default arm of the read state (unused codes).
* ``encoder_8b10b`` 77, 80 and 82, K28.1, K28.4 and K28.6, which the link never
  sends.
* ``transmit_link`` 265, the saturation of ``words_since_skip``, because a
  comma always goes out within about 35 words of a skip falling due.
* ``transmit_link`` 357, an underrun inside a data packet, which store and
  forward rules out.
* ``receive_buffer`` 97, a full buffer, which takes a far end that ignores
  its credit. The specification does not say what the slice does then.

Not run or not checked
----------------------

* Gate level on the final netlist of the top, which did not exist yet. The
  partition's full sign-off later ran gatesim on its final netlist, and it
  passed (runs/port_route.rst).
* ``signoff`` with ``--seed`` other than the default.
* The far end and the host adapter read the slice's outputs on the same edge
  that updates them, and rely on the simulator giving the value from before
  the edge. A version of the far end that sampled mid-cycle no longer saw an
  output flop clocked on the wrong edge (mutant 5), so we kept the edge.

Partition draw
--------------

The sign-off of ``link_port`` draws its own mutants (default seed, 30 over all
modules and 20 in control logic) and tests the partition where it stands, in
the top's bench, so every mutant sits in all four ports at once. Its mutant
numbers are its own and differ from those of the top's draw. Its first full
run caught 27 of 30 and 11 of 20.

=================  ==============  ==============  =====
draw               before          after           bar
=================  ==============  ==============  =====
all modules        27 of 30        27 of 30        26
control logic      11 of 20        15 of 20        14
=================  ==============  ==============  =====

The "after" column is ``signoff run signoff/link_port.toml --only
bench,mutants`` on the bench as it now stands (``control pass 75 % (at least
70), 15 of 20 caught``). The control draw reached 13 with the sharper
``errors`` run below, and 15 with ``clock_gap`` and the changed ``framing``. With the same bench, ``signoff run signoff/link_slice.toml
--only bench,mutants,coverage`` still catches 29 of 30 and 16 of 20 in the
top's draw, with the same five survivors as above, and coverage stays at
99.44 % of lines and 98.76 % of branches. All 11 runs take 24.7 s together.

========  ============================================  ===========================================  ==============
mutant    mutated line                                  what it changes                              now
========  ============================================  ===========================================  ==============
104       ``decoder_8b10b`` 125, ``four_ones == 1``     A 4-bit block with a single one (0100) no    ``errors``
          read as ``four_ones == 0`` (lane 6)           longer needs positive disparity, so it
                                                        passes after a balanced block at negative
                                                        disparity and after a block that leaves
                                                        the middle negative.
106       ``decoder_8b10b`` 153, ``four_valid``         A 4-bit block of 1111 or 0000 decodes        ``errors``
          ignored in ``code_error`` (lane 6)            without an error.
3         ``lane_receiver`` 87, ``block_count`` not     The block count takes one more step when     survives
          cleared while ``hits_valid`` is low (lane 4)  ``phy_rx_valid`` falls. The lock drops on
                                                        the same edge, so the count is cleared in
                                                        the next cycle.
6         ``elastic_buffer`` 48, one bit of the         The write side sees a wrong fill in some     survives
          synchronized read pointer inverted in its     pointer states and drops SKPs at other
          binary decode (lane 1)                        times. Only the fill level moves.
14        ``clock_gate`` 9, ``scan_enable`` inverted    Shows only when ``scan_enable`` is high,     survives
          at the transmit gate of lane 4                which no functional run drives.
90        ``deskew`` 132, ``aligned`` set by a pop      ``aligned`` rises on the first word after a  ``framing``
          without COM instead of one with COM           clear instead of on the COM word. Training
                                                        ignores the unaligned words, and the next
                                                        COM realigns the lanes, so only the entry
                                                        to ``train`` moves.
92        ``elastic_buffer`` 200, an errored COM        A K28.5 with a disparity error can start a   survives
          counts as a COM for SKP insertion (lane 2)    SKP add. Such a COM breaks the deskew
                                                        alignment and takes the link down anyway.
99        ``lane_receiver`` 124, the offset follows     The decode offset moves with each candidate  survives
          the candidate in every cycle (lane 7)         comma while unlocked, and goes to none when
                                                        the lock drops. Nothing is written while
                                                        unlocked, and the locking comma sets the
                                                        running disparity either way.
102       ``link_port`` 220, ``lane_off`` held at 0     The lane receiver is never reset, and the    survives
          (lane 5)                                      lane clock is never gated. A disabled lane
                                                        keeps its lock, and the elastic buffer
                                                        restarts cleanly when the lane comes back.
103       ``elastic_buffer`` 121, ``drop_done`` never   More than one SKP can be dropped in a skip   survives
          set (lane 1)                                  packet while the seen fill is above 9.
                                                        The extra drops stop at the same threshold,
                                                        so the fill ends where a single drop and
                                                        the next skip packets would take it.
107       ``elastic_buffer`` 203, no underflow at a     An underflow is flagged one cycle later,     survives
          seen fill of 0 (lane 0)                       when the seen fill wraps to 31, which the
                                                        overflow test catches.
108       ``elastic_buffer`` 204, ``reading`` follows   The read side starts at once after lock,     ``clock_gap``
          the lock alone (lane 2)                       at a fill of about 3, and does not restart
                                                        after a fault. SKP adds and drops bring the
                                                        fill back into range within a few skip
                                                        packets, and the link then trains.
========  ============================================  ===========================================  ==============

The proof decided none of them. We expect 3 and 99 to change no output, 102
to change only power and the time that a reset or re-enabled lane takes to
lock, and 107 to change an output only when the seen fill reaches 0 in the
cycle in which a COM or SKP leaves the buffer. The others move latency or fill
level. No specified rule bounds those apart from the deskew budget, and in
our tries none of them broke it. In ``skew_extremes`` the links came up 16 to
32 ns later under 108 than without it, where ``host_link_up`` rises about
229 ns after the reset release. A difference that small can't be checked
against the specification's "about 200 lclk cycles" of retraining.

New checks
~~~~~~~~~~

``errors`` now sends four bad codes per lane instead of two, in the first
payload word of a data packet, at whatever running disparity the lane has at
that moment:

* the two misused alternate .7 forms, as before;
* the 0100 form of x.0 after the balanced D3 block at negative disparity
  (a disparity error), or after the D0 block that leaves the middle negative
  at positive disparity (a code violation);
* the balanced D12 block followed by 1111 at negative disparity or 0000 at
  positive disparity, which no table holds. D12 is used because D3 followed by
  1111 contains the comma pattern 0011111.

The far end tracks the running disparity that the receiver will compute
after each symbol, so every packet adds exactly one errored word. The code
error counter must read 32 on every port. Mutants 104 and 106 read 31.

We also tried a faster skip rate and a fast lane 1 at the earliest position
against a slow lane at the whole tolerated skew, for 103 and 108. Neither
mutant failed, and the faster skip rate failed the unmutated bench (the
forced pair adjustment on port 0 then drifts too far), so neither change was
kept.

``clock_gap`` is a new run. Lane 2 of every port loses 20 to 26 cycles of its
recovered clock at the slice's pin while the far end goes on sending, each gap
soon after one of the far end's skip packets. That outlasts a fill of 12 seen
four cycles late, so the elastic buffer must flag an underflow before the
first symbol after the gap arrives. Every link must go down and train again,
and ``CRC_ERRORS`` must read 0 (*Link port slice specification*, Elastic
buffer, and Training, step 5). Under mutant 108 the read side of lane 2 stays
in ``WAIT_FILL``, where no fault is flagged, so it reads past the write
pointer and every port counts one or two CRC errors. Over 16 seeds and four
gap lengths the unmutated design passed all 64 runs and mutant 108 failed all
64.

``framing`` now gives lanes 1 and 2 the skew of lane 0, so that a word mixed
from two link words can still carry a whole header, and it ends by reading
``CRC_ERRORS``, which must be 0 (Training, step 1, and Deskew). Under mutant 90
the deskew reports alignment on its first word after a restart, so the slice
trains on misaligned words while the far end is still sending packets, and
every port counts two to five CRC errors. Over 24 seeds the unmutated design
passed every run and mutant 90 failed every run. Without the equal skews it
was caught in about three runs of eight.

The specification now says outright what both checks rest on: nothing is
parsed in ``down``, and an elastic buffer fault drops the packet that it cuts
without a CRC check.

All 12 runs take 27.8 s together, and 12 is the most that the bench may list,
so a further test has to go into an existing run. The top's draw still
catches 29 of 30 and 16 of 20 with the same survivors, coverage stays at
99.44 % of lines and 98.76 % of branches, and the bench passes on the
partition's synthesized and final netlists from all ones and seeds 1 to 3.

The check that an underflow takes the link down was seen to fail with the gap
set to 0 on a scratch copy of the bench. Gaps of 2 to 6 cycles, shorter than
the buffer's fill, gave CRC errors on the unmutated design, as expected.

Known limits of these runs: losing recovered-clock cycles while
``phy_rx_valid`` stays high is fault injection rather than normal PHY
behaviour, and the catch of 90 relies on lanes 0 to 2 sharing a skew. In
``train`` the receive link does not cut a packet at a boundary error, so a
packet that the peer cuts while the slice is in ``train`` would count as a
CRC error. Both runs avoid that by placing each event just after a far-end
skip packet.

Mutant 14 is still left. Its gate differs from the correct one only while
``tx_off`` holds the transmitter in reset, so by our reading no RTL run can
show it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* ``signoff`` with ``--seed`` other than the default.
* An overflow forced by extra clock cycles on one lane. ``clock_gap`` forces
  only underflows, and 107 survived a gap on lane 0 as well (it read one
  stale symbol, which the deskew cleared).

Host up stalls and the lock-loss drop
-------------------------------------

The bench already lists the twelve runs it may have, so both additions sit in
existing runs.

``host_rate`` now ends with two stall phases on the up bus. In the first,
for 4 us, the host adapter holds ``host_up_ready`` low for stretches of 20 to
400 hclk cycles, one starting in about 1% of the cycles outside a stretch,
and drops it at random in 20% of the other cycles. In the second, ready stays
low until every far end is out of credit and for 300 hclk cycles after that,
and no far end may see new credit meanwhile. The stretches then go on for
1.5 us more before the drain. The existing scoreboard checks every up beat against its
packet, so a lost, repeated or reordered beat shows as a wrong header or a
wrong word. The run fails if ready was held low fewer than 10 times or if no
stretch lasted until every far end was out of credit. With the default seed:

::

  host_up_ready held low 23 times for 20 to 400 cycles, 13 of them until every far end was out of credit

Seeds 2 to 7 gave 15 to 22 stretches, 13 to 17 of them filling every buffer.
``workload`` is unchanged, and ready stays high in its up window and in its
link rate window (``bench_host_beats_pct`` 99.65, ``bench_link_words_pct``
99.57).

The adapter now also checks the valid and ready rule of the *Link port slice
interface* (Host bus, Beats) in every run. A beat that is offered while
``host_up_ready`` is low must be on the bus at the next edge with the same
data, port, last, count and error. Only an edge with ``host_rst_n`` low is
exempt, because the pin registers clear on the first edge of a host reset.
``port_reset``, ``reset_sweep`` and ``errors`` put port resets and link loss
under random ready drops, and all of them pass the rule.

The drop of ``link_up`` after a lane loses lock had no stated bound, and
mutant 3 of the record above (``link_training`` 89, ``lanes_locked[2]`` stuck
at 1 in port 2) made it later. We timed it from the pins in ``errors``, where
``phy_rx_valid`` of lane 2 falls on every port while its link is up. Counting
from the rx_clk edge that first samples ``phy_rx_valid`` low, the lock leaves
the lane receiver on the fifth rx_clk edge after it, ``link_up`` falls on the
third lclk edge after that, and ``host_link_up`` on the third hclk edge after
``link_up``. A scratch copy of the bench that watched the partition's
``link_up`` directly confirmed both counts on all four ports. The *Link port
slice specification* (Training) now gives the lclk bound, and the interface
description (Status and resets) the three hclk edges of ``host_link_up``.

``errors`` checks that ``host_link_up[P]`` is low by the third hclk edge after
the third lclk edge after the fifth rx_clk edge, and works out from the hclk
edge of its fall which lclk edge ``link_up`` fell on. Because the bound counts
edges of the actual clocks, the phases of rx_clk, lclk and hclk no longer
spread it, which is what left under 1 ns of margin for a bound in
nanoseconds above. The lclk and hclk phases of ``errors`` are fixed, and
their edges never coincide, so the count does not rest on the order of two
edges at the same time.

::

  port 2 lane 2: link_up fell on lclk edge 3 after the lock (at most 3), host_link_up 10.040 ns after phy_rx_valid was sampled low

All four ports gave edge 3 with the default seed and with seeds 2 to 7.

===========================================  ==============  ===========================
case (``+test=errors``)                      lclk edge       result
===========================================  ==============  ===========================
RTL as it stands                             3               pass
bound tightened to 2, scratch copy           3               fails on all four ports
mutant on lane 2 of every port, scratch      5               fails on all four ports
mutant in port 2 only (sign-off draw)        5 on port 2     fails, ``test=errors``
===========================================  ==============  ===========================

With the bound at 2 the first failure reads ``port 0 lane 2: host_link_up
fell at 5530.191 ns, after the bound at 5528.373 ns``. The other checks were
also seen to fail on scratch copies. With the stretches switched off,
``host_rate`` fails with ``host_up_ready held low 0 times``. An
``up_arbiter`` that loads its shown pin-register bank while it is waiting
fails ``host_rate`` and ``workload`` at about 335 ns with ``beat changed while
host_up_ready was low``, and the scoreboard then reports wrong headers.

``signoff run signoff/link_slice.toml --only mutants`` on the RTL of the
working tree, which has the two-bank ``up_arbiter``, numbers the drawn
mutants differently, and the lock mutant is mutant 2:

::

  2,all,caught,test=errors,"rtl/port/link_training.sv:89: u_port2.u_link_training.lanes_locked[2] stuck at 1 in '&lanes_locked', ..."
  all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

=================  ==============  ==============  =====
draw               before          after           bar
=================  ==============  ==============  =====
all modules        29 of 30        30 of 30        26
control logic      17 of 20        17 of 20        14
=================  ==============  ==============  =====

The "before" column is the run recorded above, whose survivors were 3, 92,
93 and 105. The survivors are now 92, 93 and 105. ``design,bench``
passes all 52 bench items. The runs' simulation time, as the bench check
reports it, went from 21.6 s to 31.7 s, but the second figure was taken with
about eleven other jobs on the machine. Run one after the other in the same
minute, the old and new benches took 27.7 s and 30.3 s of CPU, and the 1.8 s
more of ``host_rate`` accounts for most of the difference.

Not run or not checked:

* Gate level. The synthesized netlist in the build predates the two-bank
  ``up_arbiter``.
* Coverage.
* A lock lost to code violations. Only the fall of ``phy_rx_valid`` is timed,
  and the bound is stated only for that case.
* The bad inputs above stay on scratch copies and are not kept in the
  repository.

Twin port resets
----------------

Mutant 92 (``link_port`` 221, ``lane_reset[1]`` inverted as the condition of
``lane_off_delayed`` in port 3) survived every run. It closes the receive gate
of port 3's lane 1 a few edges into a reset, so the lane receiver keeps a
stale symbol until the release and misses a comma that straddles the release
(*Surviving mutants 92, 93 and 105*, Mutant 92: receive gate delay held at
zero). That record also showed a test that sees it: ports 2 and 3 made
identical, reset together and required to raise ``host_link_up`` in the same
hclk cycle. The bench has its twelve runs, so the test now sits at the start
of ``reset_sweep``, after the first training and before that run's traffic.
The specification states the rule in Clocks, resets and test.

How the check works
~~~~~~~~~~~~~~~~~~~

``set_lanes`` already gives every port the same lane clocks. ``reset_sweep``
then gives ports 2 and 3 the same skews (lane 1 at 6 symbols, the others at
0), the same comma offsets and the same lclk phase, and lane 1's commas start
one bit into a symbol. Each twin reset holds both ports for 20 ns and then
watches lane 1 of port 3 at the pins. Once two commas of the far end's
training have come 16 symbols apart, both resets are released half a cycle
after the lane 1 edge that comes 3, 4 or 5 edges before the next comma
window. The bench counts hclk edges from the release to each rise of
``host_link_up``, and the two counts must be equal. Both links must also have
retrained.

We did not use the stepped reset lengths of that record (24 resets of 400 +
1.0003 k ns). They caught the mutant at seeds 1 and 2 of 1 to 4, and their
scratch run ended at 28 us, where ``reset_sweep`` takes 10 us. A debug copy
of the bench showed what decides a hit. The unmutated receiver counts the
comma window made of the symbol on the last edge of lane 1's reset and the
one after it. The mutant's receiver gets its first edge one symbol later,
with the stale symbol in place of the earlier one, so only the release 4
edges before the comma separates the two. The comma offset decides the rest.
Before it was fixed, seed 7 drew an offset of 9 bits, so only one bit of the
comma lay in the missed symbol. The stale symbol had the same bit, and the
mutant counted that comma too. With the offset at 1 bit, nine bits lie in the
missed symbol.

With a release 4 edges before the comma, the unmutated port locks lane 1 one
training cycle before the mutant and still comes up later, 322 or 323 hclk
cycles after the release against 251 to 253. In the debug copy its deskew
reported alignment and lost it three times before it held. That is about 294
lclk cycles of retraining, more than the specification's "up to about 200
lclk cycles".

=========================================  ====================  ==========================================
case (``+test=reset_sweep``)               unmutated             mutant 92
=========================================  ====================  ==========================================
seeds 1 to 8, all-ones start               3 of 3 equal          release 4 edges ahead differs at every
                                                                 seed: port 2 up after 322 or 323 hclk
                                                                 cycles, port 3 after 251 to 253
seeds 1 to 8, random start                 3 of 3 equal          seeds 1 and 2 run, both differ
seeds 1 to 3, zero start                   3 of 3 equal          seeds 1 and 2 run, both differ
sign-off bench (seed 1, zero start)        3 of 3 equal          not applicable
sign-off mutant run                        not applicable        caught, ``test=reset_sweep``
=========================================  ====================  ==========================================

The scratch mutant was a copy of the RTL with the sign-off's change written
by ``tests/proofs/mutate.py`` into a second ``link_port`` module for port 3
only. It ran with ``+verilator+noassert``, because the sign-off's mutant runs
read the RTL without assertions. The sign-off's own run of the mutant
(``+verilator+seed+1 +verilator+rand+reset+1``) reads:

::

  twin reset, lead 3: host_link_up of port 2 after 252 hclk cycles, of port 3 after 252
  twin reset, lead 4: host_link_up of port 2 after 323 hclk cycles, of port 3 after 253
  BENCH FAIL at 1109.326 ns: twin ports 2 and 3 reset together (lead 4): host_link_up rose 323 and 253 hclk cycles after the release
  twin reset, lead 5: host_link_up of port 2 after 322 hclk cycles, of port 3 after 322

The catch rests on the lane's reset, which falls on the third lane 1 edge
after the pin is released, and on the far end's training cycle of 16 symbols.
The releases 3 and 5 edges ahead keep one release on the comma if either
moves by one symbol, for example when the far end adds or drops a SKP in that
cycle.

Results
~~~~~~~

``signoff run signoff/link_slice.toml --only mutants``:

::

  92,control,caught,test=reset_sweep,"rtl/port/link_port.sv:221: u_port3.lane_reset[1] inverted as the condition of ..."
  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=================  ==============  ==============  =====
draw               before          after           bar
=================  ==============  ==============  =====
all modules        30 of 30        30 of 30        26
control logic      17 of 20        18 of 20        14
=================  ==============  ==============  =====

The survivors are now 93 and 105. The "before" column is the run recorded
above. Its draw had an ``up_arbiter`` compare as mutant 16, proved
equivalent, where this one has a ``down_credit`` compare, which ``framing``
catches. ``framing`` is unchanged, so the old bench would catch it as well.

``--only design,bench`` passes all 52 bench items, and the twelve runs take
36.4 s together (37.7 s in a second run). Both figures were taken with a load
average of 20 to 32 on the 15 cores. The unchanged bench took 41.4 s earlier,
under a load of about 14. Run one after the other in the same minute, ``reset_sweep`` went from
10.2 to 11.9 us of simulated time and from 4.0 to 4.6 s of CPU.

Not run or not checked:

* Gate level. The twin check has not been run on the netlists, whose random
  starts leave the registers without reset different in the two ports.
* Coverage, and the partition's own mutant draw.
* The bad input is the sign-off's mutant 92 and the scratch copy made from
  it. Neither is kept in the repository.

A lone TS1 word after a skip packet
-----------------------------------

Mutant 26 (``link_training`` 163, ``step[0]`` inverted on the hold path of
the TS set tracker in port 3) survived the ``framing`` run that was written
for it. With the mutant, every lclk cycle without a deskewed word toggles
``step[0]``, and such cycles come only where the deskew strips SKPs. After a
skip packet with an odd number of them the tracker expects TS1. The stray
word of ``framing`` is a payload word, which fails the TS1 compare in either
case, so the link went down with and without the mutant. Only a word of
D21.5 on every lane shows the difference: the mutant takes it as the TS1 of
a set and raises no framing error.

The *Link port slice specification* (Training, step 5) now says that a TS1
or TS2 word counts as TS only in its place in a TS set, so a TS1 word straight
after a skip packet takes the link down. ``framing`` keeps its two data
words and then has every far end send a TS1 word straight after skip packets
of two, three and four SKPs, and every link must go down each time. The
elastic buffers' adds and drops move the number of words that the slice
loses to SKPs by one now and then, which is why three counts are sent.

================================================  ============================================
case (``+test=framing``)                          result
================================================  ============================================
RTL, sign-off bench (seed 1)                      pass, 52 of 52 bench items
RTL, seed 2, random start                         pass
sign-off netlist, ``+signoff_mutant=150`` (none)  pass
sign-off netlist, ``+signoff_mutant=26``          fails on port 3 after 3 SKPs
mutant on every port, scratch copy, seed 1        fails on port 2 after 2 SKPs and on ports
                                                  0, 1 and 3 after 3 SKPs
same, two rounds, seeds 2 to 5, random start      fails on every port after 3 SKPs, each round
================================================  ============================================

The sign-off netlist rows rebuilt the bench of the mutant draw
(``signoff run signoff/link_slice.toml --only mutants``) with its own
``mutated.v`` and the new bench, and ran it with the draw's plusargs:

::

  BENCH FAIL at 2935.110 ns: port 3: TS1 word after a skip packet of 3 SKPs did not take the link down

The scratch copy had the mutant written into ``link_training`` by hand, so it
sat in all four ports. An earlier version of the check sent the three counts
twice. Over seeds 1 to 5 the second round caught nothing that the first had
missed, so one round is kept. At seed 1, 2 SKPs caught port 2 in the first
round and port 0 in the second, and 4 SKPs caught no port at any seed.

``framing`` went from 3 to 4 us of simulated time, and from 1.4 to 3.7 s. The
twelve runs took 81 s together in ``signoff run signoff/link_slice.toml
--only design,bench``, against 67 s for the old bench. Both were measured on
three cores while other jobs loaded the machine (a build of the scratch bench
during the first, an 8-thread detail route during the second), so the
figures compare poorly, and the bench stays over the 40 s that sign-off
advises, as it was before.

Not run or not checked:

* The full mutant draw with the new bench was first run by the CI run of
  commit e1ee682: 30 of 30 caught over all modules (26 among them), and 18
  of 20 in control logic, with 93 and 108 surviving as before.
* The partition's draw (``signoff/link_port.toml``), which runs the same
  ``framing``.
* Gate level and coverage.

Draw on the deskew that keeps its pairing
-----------------------------------------

Commit 6891ff8 changed ``deskew`` and ``link_training``, which moves the
draw. ``signoff run signoff/link_slice.toml --only
lock,design,bench,mutants,coverage`` on commit 35fa808 (3 jobs, 25 minutes
for the mutants), and again in the CI run of commit 5bb3066, caught 29 of 30 over all modules (the bar is 26) and 17 of
20 in control logic (the bar is 14), and coverage passed. Four survive:

=========  ============================================  ==========================================
mutant     change                                        why the bench misses it
=========  ============================================  ==========================================
26 (all)   ``deskew`` line 80, ``~pairing`` stuck at 1   the gate matters only when a lane takes a
                                                         second COM in the cycle in which the lanes
                                                         pair, which a far end never sends; with a
                                                         stray COM there both forms end in an
                                                         alignment error, a few cycles apart
92         ``link_port`` line 220, ``lane_reset``        new in this draw; read from the RTL, the
           inverted for ``lane_off_delayed``             flags then follow the enable only while
                                                         the lane is in reset, which a disabled
                                                         lane is, so the gate seems to differ only
                                                         in when it opens, a power difference;
                                                         not proved
93         ``link_port`` line 286, ``tx_off_delayed``    as before (runs/mutant_proofs.rst)
           stuck at 1 in ``tx_gate_open``
107        ``elastic_buffer`` line 230, ``RELEASE``      the unused-state coding of the drain
           coded as another state                        release, as mutant 105 of the partition's
                                                         draw (runs/mutant_proofs.rst)
=========  ============================================  ==========================================

No test was added for mutant 26 in this run. A bench check would need a
stray COM on one lane in the exact cycle in which the deskew pairs, which the
far-end model can't time from the pins, so it stays a listed survivor.
