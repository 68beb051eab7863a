SRAMs on their side (third strip arrangement)
=============================================

The third attempt at the top's own utilization of 52%, and at the die area
of at most 71,800 um2, changed the arrangement rather than the strip's
height. The two earlier arrangements (runs/slice_route.rst,
runs/slice_regions.rst) kept every SRAM upright, 33.6 um tall, so a strip
sized for 52% left about 10 um of rows above them, and the host buses crossed
each SRAM column on M6 alone.

Here each port's four SRAMs lay on their side (33.6 x 8.36 um) in two rows
over the west part of its column: the receive pair turned R90 with its pins
facing the link-side rows above the partition, and the send pair turned
MYR90 on top of it, back to back, with its pins facing the host band. That
leaves an SRAM-free host band of 18 um across the whole strip for the buses
on M2, M4 and M6, and 26 um of every column beside the SRAMs. The strip was
43.2 um high (die 363.3 x 197.1 um, 71,609 um2), the host pins were ordered
by bit in 32 slices along the north edge, the core's M5 straps went back to
a 5.4 um pitch, and the SRAMs were placed at their final positions in the
macro script, their pin centres on the M5 and M4 tracks (checked on the
floorplan: every pin offset 0 nm, no M5 strap over an SRAM, 4,284 stacked
vias from the SRAMs' M4 stripes to the M6 straps). The scripts of this
attempt were not kept, since the arrangement was given up.

Runs, in the worktree of commit 71cb5c4 with the partition of this outline
(views from its placed database):

===========================  ==============================================================
step                         result
===========================  ==============================================================
floorplan, PDN               as planned; place_macro checks a turned outline unturned
                             (MPL-0034 on MYR90), so the SRAMs were placed through odb
global placement, regions    each port region's cells filled 62% of its free area and the
with 7 um host reserve       routability mode reverted to a snapshot every 250 iterations
                             (overflow 0.43 to 0.90) without end; stopped after 850
global placement, 2.7 um     converged; legalization then left 161 overlaps in the top
reserve                      rows, where the host logic had no room outside the regions
global placement, 4.32 um    converged in 232 s with the routability mode off and a
reserve, 1.0/0.5 um halos,   density of 0.68; improve_placement then left 2,379 overlaps
density 0.68                 and 3,382 cells off their sites beside the turned SRAMs;
                             with it off, legalization was clean (largest move 7.6 um)
clock tree                   built (the post-tree repair still worked on 247 setup
                             endpoints of the old arbiter's pin registers)
global routing               stopped in pin access: DRT-0073, no access point for
                             ``rdata_out[0]`` of the first turned SRAM of each row kind
===========================  ==============================================================

The pin access failure decided the attempt. A turned SRAM's pins are 24 nm
squares of M4 on a horizontal edge, 144 nm apart. M4 runs east to west here,
so a planar M4 wire from one pin would run into the next, and M3 below is
covered by the SRAM's obstruction; only a V4 from an M5 track remains, and
the router accepted none. Replayed on the routed database with the SRAMs of
each row 1 um apart, and with via-in-pin allowed on M4 and M5 or M3 and M4,
``pin_access`` failed on the same pins. The SRAMs therefore stand upright
again, in the second top's arrangement, and the strip keeps the height that
routed (50.5 um). The top's own utilization (52%) and its die area (71,800
um2) stay open in signoff/pending with the figures of the routed top, after
three different arrangements.
