Deskew pairing through far-end retrains
=======================================

On the RTL of commit 2f3c60e the deskew cleared its FIFOs at every entry to
``down`` and paired the lanes again on the training cycles that followed.
With one lane about 4.5 ns behind the others, at the other end of the ppm
range, some of those pairings took the late lane's COM from the previous
training cycle together with the other lanes' next COMs. The link came up
with that lane 16 words off, the first skip packet in ``up`` raised an
alignment error, and the link went down a second time, after the far end
had already sent a data packet that the slice's TS2 ``A`` then wrote off.

Two things let that happen. The orphan rule counted a COM's wait from the
cycle it reached its FIFO head, and after a clear a lane can hold a few
symbols ahead of its COM, so an orphan that had arrived 9 cycles before its
would-be partners showed only 7 cycles of wait and was paired. And a far-end
retrain, which leaves every lane running and changes nothing in the lane
skew, threw away a pairing that was right.

Commit 6891ff8 keeps the pairing for as long as every lane runs (the
deskew's ``restart`` input and its driver in ``link_training`` are gone) and,
before alignment, lets a COM that enters a FIFO discard what is queued ahead
of it, so that its wait counts from its arrival. The specification's Deskew
section derives what each case tolerates. A fresh pairing is still bounded
by the 16-word training cycle, which the README lists as an open point.

Bench
-----

The check is the far-end retrain case at the start of ``skew_extremes``
(commits ac7a460 and 681306a). On ports 0 to 2 lane 3 runs at +253 ppm and
about 4.5 ns behind the other lanes at -242 ppm; on port 3 the far end swings
every lane's SKP count so that it sends 1 to 5 SKPs after a COM. Traffic
runs both ways and each far end restarts its training 24 times. Each retrain
must take both links down exactly once, and no up packet may be lost.

=======================  =====================================  ==========================
run                      RTL of commit 2f3c60e                  RTL of commit 6891ff8
=======================  =====================================  ==========================
skew_extremes, seed 1    FAIL: port 2 retrain 8 down twice      PASS, 0 up packets lost
skew_extremes, seed 2    FAIL: port 1 retrain 6 down twice      PASS, 0 up packets lost
skew_extremes, seed 3    FAIL: port 0 retrain 7 down twice      PASS, 0 up packets lost
retrain case alone,      2 to 4 of 72 retrains down twice,      0 of 72 down twice,
seeds 1 to 6             3 to 7 up packets lost                 0 up packets lost
=======================  =====================================  ==========================

With the mend the comma spread at the pins reached 5.65 ns at most, and
the far ends lost 62 to 80 down packets a port, which a retrain writes off by
the specification. The whole bench (``signoff run signoff/link_slice.toml
--only design,bench``, commit dfce8e7) passed: 52 of 52 items, the runs 90 s
in all.

Not run here: a fresh pairing at a late-lane lag of 7 to 9 cycles with a
clear between the COMs, which the specification shows can still pair a
training cycle off. Coverage and mutants ran only in CI.

Layout and a second mend
------------------------

``make signoff`` in a clean clone of commit 20c897a built the partition on
this RTL from synthesis (detailed routing 66 minutes, 0 markers), and its
sign-off (``signoff run signoff/link_port.toml``) read SIGNOFF FAIL with 26
checks passed: setup +20.8 ps at SS, hold +7.7 ps at FF, 0.26% static drop,
12,389 um2, and the gate-level ``framing`` run failed on seeds 2 and 3 of
both netlists:

::

  BENCH FAIL at 3261.630 ns: port 1: CRC error counter reads 1 after the stray words, expected 0

The RTL failed the same way on seeds 2, 3 and 4, and the RTL of commit
2f3c60e passed them. With the alignment kept through ``down``, the receive
link began to parse in ``train`` in the middle of a packet that the far end
was still sending after the stray word, where it had once waited for the
deskew to lock on the far end's next COM. Commit 5bb3066 makes the receive
link parse again after ``down`` only from the first COM word. ``framing``
then passed on seeds 1 to 10, and every bench run on seeds 1 to 3. The
partition and top of commit 20c897a were superseded, and the top's run was
stopped in its detailed routing (global routing: no overflow after extra
iterations, 549,465 um).

The ``framing`` run caught the missing wait only on some seeds, because the
far end's packets were mostly long enough that their header had passed
before the slice was back in ``train``. Commit 19e7c82 has the far end send
one-word data packets from each stray word until it sees the restart. On a
scratch copy of the RTL without the wait, ``framing`` then failed on seeds 1
to 30, on 2 to 4 ports each (``port 0: CRC error counter reads 2 after the
stray words, expected 0`` on seed 1); on this RTL it passed on seeds 1 to
10, and the whole bench passed (52 of 52 items).
