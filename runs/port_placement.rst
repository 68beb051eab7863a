Partition placement
===================

``link_port`` was taken through detailed placement twice, on the L of
72.1 x 155.8 um with the south-east quarter left to the PHY's calibration
logic. Scan flops are swapped in after the floorplan and stitched after global
placement into 16 chains (8 of 431 to 432 flops on lclk, one of 311 on each
lane clock).

The first run placed the RTL as first written. Its worst setup path at SS was
in the transmit link's FIFO count decode::

  u_transmit_link/count[3] -> entry_data[480..482]   825 ps, 13 levels
  (an AND4 with fanout 17, an AO21x2 with fanout 23, a BUFx6f driving 54)

with 116 ps to spare, so it was left as it is. Hold at FF was -17.7 ps, which
the clock tree and its repair are expected to take.

The second run followed two RTL changes: the training state machine now
follows the specification (eight acknowledged training cycles, trailing sets
ignored, no data before the peer is up) and storage and data registers lost
their synchronous reset. The cell count fell from 36,154 to 33,793.

==========================  =============  =============
figure                      first run      second run
==========================  =============  =============
cells (synthesis)           36,212         33,793
placed area (um2)           5,027          4,784
utilization of the L        59.6%          56.8%
worst setup slack at SS     +116 ps        +101 ps
worst hold slack at FF      -17.7 ps       -30.3 ps
==========================  =============  =============

Global placement leaves a few repair buffers straddling the notch's west edge
(59 cells in the first run, 7 of them wholly inside), which the floorplan
check caught. Detailed placement clears them, so the landing flow now runs
through detailed placement and the check reads that database. The early
sign-off of the second run's database passes its constraint, exception and
tap checks.

The second run was then taken through the clock tree (``make cts-port``),
with the SDC read again once the tree is built and timing repaired after it.
The tree step's own report shows the slack from before that repair
(``wns max -218.37``, ``tns max -9897.69``). Timed again on the saved
database (``make timing-port TIMING_STAGE=4_cts.odb``) with placement
parasitics::

  tns max 0.00
  wns max 0.00
  worst slack max 32.33
  worst slack min 14.88

Repair resized 77 cells, most of them to a faster Vt, and inserted 2,950 hold
buffers (4.3% of the area), so the placed area rose from 4,784 to
4,993 um2, 59.2% of the L. Insertion and skew against the budgets were not
measured.

Not run yet: routing, extraction and the full sign-off.
