# Hoodmold-IOP link port slice

The link port slice joins four 8-lane 8b/10b link ports of a mainframe I/O
hub to the hub's 256-bit host bus, in ASAP7. Each port is the hardened
partition `link_port` (eight lane receivers on their own recovered clocks,
elastic buffers, deskew, CRC-32 link layers, eight lane transmitters), placed
four times in the top `link_slice`, which holds the 16 two-clock SRAMs of the
receive and send buffers, the 64-to-256-bit speed matching and the host bus
arbitration. Link clock 1.0 GHz, host clock 1.1 GHz, one 64-bit word per link
clock per port each way.

![link_slice after placement: four link_port partitions on the south edge, 16 SRAMs behind them, host logic on top](doc/images/link_slice_placed.png)

*The top after detailed placement (run record runs/slice_placement.rst). Pink: the four partitions as hardened blocks; green: the SRAMs.*

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels are placed at full size and the
partition has a clock tree; no level is routed, and neither has a GDS or a
full `signoff run` yet.

| target | specification | measured | run |
|---|---|---|---|
| data-packet words on the link (`link_words_pct`) | at least 99% | 99.57% | bench `+test=workload`, commit 4300b42 |
| host beats per hclk (`host_beats_pct`) | at least 99% | 99.65% | bench `+test=workload` and `host_rate`, commit 4300b42 |
| credit loop, freed word to new credit at the pins | 12 lclk + 1 hclk (12.909 ns) | 11.82 ns worst | bench `+test=credit_loop`, commit 4300b42 |
| tolerated lane skew | 6 ns | 6 ns (`DESKEW_DEPTH` 10) | bench `+test=skew_extremes` |
| partition cells | 24,000 estimated, 48,000 ceiling | 33,793 synthesized | runs/port_synth_depth.rst |
| partition utilization of the L | 58% | 56.8% after placement | runs/port_placement.rst |
| partition setup at SS after placement | within about 5% of 1.0 ns | +101 ps (ideal clocks) | runs/port_placement.rst |
| partition after the clock tree and repair | setup and hold met | +32 ps setup at SS, +15 ps hold at FF (placement parasitics) | runs/port_placement.rst |
| top own utilization of the strip | 52% | 49.0% after placement | runs/slice_placement.rst |
| top setup at SS after placement | within about 5% of 0.909 ns | -14 ps on hclk, -51 ps with the scan enable unbuffered | runs/slice_placement.rst (estimate: placed partition views) |
| channels between partitions | at most 12 um | 11.664 um | runs/slice_placement.rst |
| SLVT cells | at most 32% per level | 0% (synthesis excludes SLVT) | flow synthesis |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 14 of 20 | `signoff run --only mutants` on link_slice |
| coverage of lines and branches | 90% each | 99.4% and 98.8% | `signoff run --only coverage` on link_slice |
| Murphi models | no error | credit 3.0 M states, pointers 5,256 states, no error | `make model` |
| sign-off | SIGNOFF PASS at both levels in both modes | not run | |

Known open points, besides everything from the clock tree of the top on:

- Gate-level simulation does not pass yet: from a random start the Gray
  assertions of the elastic buffers fire before the lane reset is clocked in,
  because their reset comes through a flop.
- The top's own logic synthesizes to 35,920 cells against the plan's 32,000
  ceiling, and all levels to 171,100 against the 112,000 of the requirements
  (runs/port_synth_depth.rst).
- The partition's views are written from the functional constraints, so the
  partitions' scan outputs have no arcs at the top in shift mode.
- The partition grid has no M4 straps (see the specification, section
  Floorplan).

Open items of a sign-off run stand in `signoff/pending` (none yet, since no
full run has been made). What was run for each figure, and what was not, is
in `runs/`.


## Required tools

- `signoff` (1.6d): the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- `rumur` (Debian package) for `make model`, outside CI.

## Test command

    bash .ci/run

It runs the sign-off tool's lock, design, bench and mutant checks on
`link_slice`, its design and bench checks on `link_port`, the partition's flow
through detailed placement, early sign-off of both levels, and the floorplan and
scan targets. It prints `N passed, N failed` and fails on any failed step.

## Make targets

| target | what it does |
|---|---|
| `make synth-port`, `floorplan-port`, `place-port` | partition flow stages, each saving its database |
| `make ci-flow` | partition through detailed placement with the constraint, macro and supply checks |
| `make ci-early-port`, `ci-early-slice` | early sign-off of the placed partition and of the top's netlist |
| `make ci-targets` | floorplan and scan targets on the placed partition |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make scan-shift` | shift through every chain of the stitched partition |
| `make synth-slice`, `views-port`, `floorplan-slice`, `place-slice` | top flow with the partition's views |
| `make picture-port`, `picture-slice` | the layout pictures in doc/images |
| `make model` | the two Murphi models (outside CI) |
