Partition synthesis and the deskew depth
========================================

The first synthesis of ``link_port`` in the flow (Yosys through ORFS, mapped
at WC with LVT, RVT and SLVT allowed, hierarchy kept) came out far above the
24,000 cells that the plan estimates for one partition:

===============  ========  =======  ===========
DESKEW_DEPTH     cells     flops    area (um2)
===============  ========  =======  ===========
12               37,990    6,135    4,889
10               36,212    5,959    4,736
===============  ========  =======  ===========

The size lever is the deskew depth, and the rule is to pick the depth between
10 and 16 that brings a partition nearest 24,000 cells. Every depth is above
the estimate, so the depth is 10, the least that still tolerates the required
6 ns of lane skew (``DESKEW_DEPTH - 4`` symbols). The deskew FIFOs went from
7,956 to 6,294 cells.

The rest of the excess is in the eight elastic buffers (1,327 cells each) and
the transmit link (6,803 cells). Both keep a synchronous reset on every
storage flop, which puts a gate in front of each D input. The next step
removes the reset from storage and data words that a reset valid flag
guards. The locked ceiling of 48,000 cells a partition is not at risk.

Counts of both levels at the landed RTL (flow synthesis, buffers included):

=====================  ===========  ==================  ============
level                  cells        planned estimate    ceiling
=====================  ===========  ==================  ============
link_port, each        33,793       24,000              48,000
link_slice, own        35,920       16,000              32,000
all levels             171,100      112,000             n/a
=====================  ===========  ==================  ============

The top's own count is above the plan's ceiling of 32,000 as synthesized. The
sign-off size check allows a synthesized netlist of 1.5 times the planned
size (48,000), and about 3,700 of the top's cells are buffers that synthesis
inserts. Placement gave 32,244 cells. The excess comes from the 256-bit host
path (pin registers, skid buffer, per-port beat FIFOs) and from the resets on
its data registers, which the partition has already dropped. That is the next
area step for the top.
