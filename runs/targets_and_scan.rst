Floorplan targets, scan shift and IR drop of both levels
========================================================

``scripts/check_targets.tcl`` now reads a database of either level at any
stage from placement on, and ``make targets-port`` and ``make targets-slice``
run it on a given database (``TARGETS_PORT_ODB``, ``TARGETS_SLICE_ODB``, the
final one by default). ``make ci-targets`` still runs it on the placed
partition. ``make scan-shift-slice`` shifts through the top's own 8 chains and
the 64 chains of the four partitions, with the partition netlist linked under
the top netlist and the SRAMs on their model. ``make ir-report`` adds the two
levels' static drops per rail.

How the figures are counted
---------------------------

Utilization is the area of the logic cells and taps over the free area: the
core outside the notch in the partition, and at the top the strip north of the
partitions less its 16 SRAMs. Cells in the channels count against the strip.
Fill and decap cells (LEF class CORE SPACER) count in neither.

The SLVT share is taken over the logic cells alone. Taps and fill serve no
path, and the flow adds fill in every flavour that it may use, so counting
them would only move the share toward the fill's mix. The log also prints the
share with taps and fill.

Routing layers are read from every wire of a routed database (signal nets
through the wire decoder, supply nets from their special wires), besides the
flow's ``MAX_ROUTING_LAYER``, the block's own limit and the pin layers.

The top's channels are fenced rather than blocked, so the check wants an
exclusive region over each channel and no logic cell inside but the region's
own members (the lclk roots). Every cell must also keep out of the 2 um row
halo around each macro.

Results
-------

The partition was checked on its routed and filled database (``6_final.odb``)
and the top on its placed database, since no routed top exists yet.

=========================  ==================================  ==================================
target                     link_port, final                    link_slice, placed
=========================  ==================================  ==================================
utilization                **61.9%** of the L (58%)            50.7% of the strip (52%)
SLVT share                 0.4% (163 of 36,556)                0%
routing layers             36,314 routed nets, none above      not routed, supply up to M7
                           M5, supply up to M5
channels                                                       11.664 um each, fenced
pin sides and order        pass                                pass (736 PHY pins under the
                                                               partitions)
notch, keep-outs,          pass                                pass
orientation
chains (length, clocks)    16 of 311 to 430 flops              **8 of 648 to 989 flops** (600)
scan shift                 16 chains, pass                     72 chains, pass
static IR drop             VDD 0.463%, VSS 0.491% (1.0%)       not run
=========================  ==================================  ==================================

Two targets are missed. The partition's clock trees and hold repair raise its
utilization from 56.6% after placement to 61.7% after the clock tree and
61.9% at the end, within the 5 to 10 points that the specification expects
but over the 58% target::

  check targets: link_port, 36556 logic cells, 1589 taps, 40629 fill and decap cells, 0 macros
  check targets: utilization 61.9% of the L (5215.6 of 8429.5 um2)
  check targets: FAIL utilization of the L is 61.9%, above 58%

The top's 8 chains can't be held to about 600 flops, because the top has
6,548 scan flops, 819 a chain on average. The stitching gives the four hclk
chains 988 or 989 flops and the four lclk chains 648. Either the top needs
11 chains or more, or the limit is relaxed for the top.

The top's shift run linked the final partition netlist under the placed top
(and, before, the placed one). Both passed, with every chain inverting or not
as its length says::

  scan shift: chain 0, 989 flops, inverting, 129 of 129 bits out as shifted in
  scan shift: u_port3 chain 15, 311 flops, inverting, 807 of 807 bits out as shifted in
  scan shift: 72 chains, 1117 shift cycles, 11176.0 ns
  scan shift: pass

The partition's drop comes from ``signoff run signoff/link_port.toml --only
power,ir`` at 23.5 mW (TT, the bench's workload), fed over the 35 supply pin
shapes on M5. The worst points are the lane 5 clock buffers at (36.4, 34.3)
um. ``make ir-report`` can't add the two levels until the top is routed, and
fails on the top's report, which holds no ir check yet::

  ir report: FAIL build/signoff/link_slice/report.json holds no ir check

With the partition's 0.49% on VSS, the top may drop about 2.0% before the sum
reaches 2.5%.

Checks seen to fail
-------------------

Each check was run once on a broken input from ``tests/cases/``.

============================================  ===============================================================
input                                         result
============================================  ===============================================================
``targets_broken_slice.tcl`` on the placed    30 problems: SLVT 38.7%, a net and a VDD strap on M8, an SRAM
top                                           in R90, channel of 13.664 um and one with no fence, a cell in
                                              channel 1, cells in SRAM keep-outs, port 1's PHY pins no longer
                                              under its partition, lanes 1 and 6 of port 2 out of order,
                                              ``host_up_valid`` on the south edge
``targets_broken_port.tcl`` on the placed     SLVT 38.6%, a net on M6, utilization 60.2%, control pins past
partition                                     the send pins
``targets_broken_floorplan.tcl`` on the       M3 obstruction missing, a cell in the notch, lanes 2/3 and 4/5
placed partition                              out of order, receive, control and send pins out of order,
                                              chain 3 short of a flop and chain 5 with a flop of chain 4
``scan_shift_slice_broken.tcl`` on the        ``scan shift: fail, 412 wrong bits``: top chain 2 (60 of 129
placed top                                    bits right) and u_port1 chain 7 (345 of 688), every other
                                              chain whole
``scan_lengths_slice_missing.hex``            ``lists 71 chains, 72 expected: no length for u_port3 chain 15``
``ir_port_over.json`` with                    ``VDD drops 2.600% across both levels, above 2.5%``
``ir_slice_within.json``
``ir_port_over.json`` with                    ``drop/VSS has no figure (VSS is not in one piece ...)``
``ir_slice_no_vss.json``
============================================  ===============================================================

What was not run
----------------

No routed top existed during this work, so ``make targets-slice``, the top's
shift run and the top's ir check have not been run on a final top database.
``make ir-report`` has no result yet.

The shift runs check the function of the chains only. The kit's models have
no delays, and a copy of them gives flops and latches 20 ps of clock-to-output
delay so that the result does not rest on event order (the partition after its
clock tree passed without it too). Shift timing belongs to
the sign-off timing in the shift mode. The top's bench leaves the PHY and host
inputs floating, so an X from them would show in a chain.

The top's utilization counts every logic cell and tap of the top, those in the
channels too, so it reads higher than the 49.0% of the placement record. The
keep-out around the macros is the flow's row halo (``MACRO_ROWS_HALO_X`` and
``_Y``), which the check takes from the flow's settings.
