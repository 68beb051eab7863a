# Hoodmold-IOP link port slice

The link port slice joins four 8-lane 8b/10b link ports of a mainframe I/O
hub to the hub's 256-bit host bus, in ASAP7. Each port is the hardened
partition `link_port` (eight lane receivers on their own recovered clocks,
elastic buffers, deskew, CRC-32 link layers, eight lane transmitters), placed
four times in the top `link_slice`, which holds the 16 two-clock SRAMs of the
receive and send buffers, the 64-to-256-bit speed matching and the host bus
arbitration. Link clock 1.0 GHz, host clock 1.1 GHz, one 64-bit word per link
clock per port each way.

LAYOUT_PICTURE

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

RESULTS_TABLE

## Required tools

- `signoff` (1.6d): the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- `rumur` (Debian package) for `make model`, outside CI.

## Test command

    bash .ci/run

It runs the sign-off tool's lock, design, bench and mutant checks on
`link_slice`, its design and bench checks on `link_port`, the partition's flow
through global placement, early sign-off of both levels, and the floorplan and
scan targets. It prints `N passed, N failed` and fails on any failed step.

## Make targets

| target | what it does |
|---|---|
| `make synth-port`, `floorplan-port`, `place-port` | partition flow stages, each saving its database |
| `make ci-flow` | partition through global placement with the constraint, macro and supply checks |
| `make model` | the two Murphi models (outside CI) |
