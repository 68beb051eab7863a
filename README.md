# Hoodmold-IOP link port slice

The link port slice joins four 8-lane 8b/10b link ports of a mainframe I/O
hub to the hub's 256-bit host bus, in ASAP7. Each port is the hardened
partition `link_port` (eight lane receivers on their own recovered clocks,
elastic buffers, deskew, CRC-32 link layers, eight lane transmitters), placed
four times in the top `link_slice`, which holds the 16 two-clock SRAMs of the
receive and send buffers, the 64-to-256-bit speed matching and the host bus
arbitration. Link clock 1.0 GHz, host clock 1.1 GHz, one 64-bit word per link
clock per port each way.

![link_port after routing: the L with the PHY pins on the south edge of its west arm and the top-facing pins on the north edge](doc/images/link_port_routed.png)

*The partition after detailed routing (run record runs/port_route.rst, third
run). Green and yellow: routing on M2 and M3; red: M4 and M5.*

![link_slice after routing: four partitions in a row on the south edge, the strip of SRAM pairs and host logic behind them](doc/images/link_slice_routed.png)

*The second top after its repair and detailed routing (runs/slice_eco.rst,
the flow of commit 404faf8). The partitions are their abstracts here. Blue:
M6 across the SRAM columns.*

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition `link_port` is routed to GDS,
and its full `signoff run` is SIGNOFF PASS in both modes (commit e402167,
runs/port_route.rst).

The top `link_slice` has been through routing, GDS and a full `signoff run`,
and is **not signed off**. The first top (SIGNOFF FAIL, 21 checks passing,
runs/slice_route.rst) gave the misses that the flow now fixes
(runs/slice_eco.rst): SRAM straps kept clear of the partitions' north pins,
M5 straps at 2.7 um, scan chains of at most 600 flops that never end on a
crossing's source, scan_clk held in functional mode, the PHY receive pins
held in shift mode, and a scripted repair after detailed routing (`make
eco-slice`). The second top, built by that flow (commit 404faf8), is the
final layout that `signoff/link_slice.toml` names. Its full sign-off
(figures in runs/signoff.csv) passes 23 checks, among them routing, LVS,
drc, crossings, constrained, IR drop (1.2449% VDD, 1.2706% VSS against
1.5%), bench, coverage, mutants, equivalence, gate-level simulation and
power; slack (setup -381.5 ps at SS), electrical (2,863 slew misses) and
clocks (348.6 ps of clock slew) are open in signoff/pending. Its verdict was
SIGNOFF FAIL: routing, LVS and drc failed only on pending rows that had
nothing left to hold, which are removed since. The repair's two rounds
estimated setup +10.1 ps and hold +10.0 ps, but they read the parasitics of
the layout before them, and the whole top is routed again after them, so the
routed result missed. A third repair round on the routed result's complete
extraction made it worse (-556.0 ps, runs/slice_eco.rst): the misses come
from the placement, which drew every port's split and merge towards the
middle of the strip, up to 230 um from their SRAMs.

The flow now holds each port's own logic and SRAMs over its column for
global placement (runs/slice_regions.rst). The first run with these regions
read -0.8 ps after placement (the second top -74.4 ps) and routed globally
with no overflow, but with the SRAMs outside the regions the placer put
6,079 cells over them, and detailed routing found 35,925 markers in its
first pass. The third top, with the SRAMs in the regions, is routed to GDS
with no marker, and before any repair its stock final report reads setup
-91.4 ps (the second top -356.0 ps) and TNS -3.3 ns (-53.7 ns); its repair
was running when this was written, and it has no sign-off yet. `signoff/link_slice.toml` still names
the second top's repaired layout, whose figures follow.

One sign-off item is open against the tool: electrical's port_buffers
counts the 704 PHY ports that run straight to the partitions' pins as ports
without a buffer, because it stops at the hardened block's pins; the
partition's own sign-off, which passes port_buffers, stands in for it.

| target | specification | measured | run |
|---|---|---|---|
| data-packet words on the link (`link_words_pct`) | at least 99% | 99.57% | bench `+test=workload` |
| host beats per hclk (`host_beats_pct`) | at least 99% | 99.65% | bench `+test=workload` and `host_rate` |
| credit loop, freed word to new credit at the pins | 12 lclk + 1 hclk (12.909 ns) | 11.82 ns worst | bench `+test=credit_loop` |
| tolerated lane skew | 6 ns | 6 ns (`DESKEW_DEPTH` 10) | bench `+test=skew_extremes` |
| partition cells | 24,000 estimated, 48,000 ceiling | 33,636 synthesized | sign-off of link_port, commit c78abd0 |
| partition utilization of the L | 58% | 55.5% routed | `make targets-port`, runs/port_route.rst |
| partition setup at SS, hold at FF, both modes | met | +22.8 ps, +7.3 ps (extracted) | sign-off of link_port, commit c78abd0 |
| partition routing, DRC, LVS | clean | clean | sign-off of link_port, commit c78abd0 |
| partition static IR drop | 1.0% (its share of 2.5%) | 0.28% VDD, 0.25% VSS | sign-off of link_port, commit c78abd0 |
| lane clock insertion and skew | 350 ps, 80 ps | 239 to 322 ps, at most 30 ps | `make clock-budget CHECK_LEVEL=port` |
| lclk insertion inside the partition | 330 ps (share of 595 ps) | 289.9 to 315.6 ps from the cells behind the pin in the partition-level check; 283.5 to 324.9 ps on the first top's flat layout | `make clock-budget CHECK_LEVEL=flat` and `port` |
| Gray buses of the partition (16) | spread at most 100 ps, delay within 0.8 of the faster period | pass at SS and FF | `make gray-report CHECK_LEVEL=port` |
| Gray buses of the top (16) | spread at most 100 ps, delay within 0.8 of the faster period | second top (repaired, flow of 404faf8): **1 bus over at SS** (g_port[0].u_receive/u_read_sync, 102.9 ps), FF pass; first top: 3 over at SS | `make gray-report CHECK_LEVEL=flat` |
| top setup at SS, hold at FF, both modes | met | second top (repaired, flow of 404faf8): **-381.5 ps** setup (func), **-57.2 ps** hold (func FF), **-41.8 ps** output hold (PHY outputs), **-14.6 ps** hold (shift FF); first top: -39.9 ps setup, -25.8 ps hold (shift), no repair | sign-off of link_slice |
| top routing, LVS | clean | second top (repaired, flow of 404faf8): routing, LVS and drc pass; the same layout written after extraction (flow of fe6a1be) had lost the router's patches (15,187 M2 minimum area markers); first top: 2 M5 spacing markers and 1 M6 short | sign-off of link_slice |
| static IR drop of both levels | 2.5% per rail | second top (repaired, flow of 404faf8): 1.529% VDD, 1.517% VSS together; the top alone 1.2449% and 1.2706% against its 1.5% share; first top: 1.79% and 2.11% | `make ir-report` on both sign-off runs |
| top own utilization of the strip | 52% | **41.1%** (second top (repaired, flow of 404faf8): 5,701.2 of 13,859.7 um2): at 52% and 42% global routing did not converge | `make targets-slice`, runs/slice_route.rst |
| hclk insertion and skew | 350 ps, 80 ps | second top (repaired, flow of 404faf8): **285.0 to 455.3 ps**, **170.3 ps**; first top: 290.3 to 350.4 ps, 60.0 ps | `make clock-budget CHECK_LEVEL=flat` |
| lclk through both levels | 595 ps, 100 ps skew | second top (repaired, flow of 404faf8): 458.8 to **631.9 ps**, skew up to **111.2 ps** (port1); first top: 452.1 to 579.5 ps, 57.9 ps | `make clock-budget CHECK_LEVEL=flat` |
| channels between partitions | at most 12 um | 11.664 um | runs/slice_placement.rst |
| SLVT cells | at most 32% per level | partition 0.3%, top 2.9% (second top (repaired, flow of 404faf8)) | `make targets-port`, `targets-slice` |
| scan shift through every chain | pass | partition: 16 chains pass on the routed L; top with its partitions: 76 chains (the top's 12 of 518 to 565 flops) pass on the second top (repaired, flow of 404faf8), 693 shift cycles | `make scan-shift`, `scan-shift-slice` |
| four-state run, no control output unknown after reset | pass | pass | `make four-state` |
| mutants, top's draw | 26 of 30, and 14 of 20 in control logic | 29 of 30, 16 of 20 | `signoff run --only mutants` on link_slice |
| mutants, partition's draw | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 | sign-off of link_port, commit e402167 |
| coverage of lines and branches | 90% each | 99.44% and 98.76% | `signoff run --only coverage` on link_slice |
| Murphi models | no error | credit 3.0 M states, pointers 5,256 states, no error | `make model` |
| sign-off | SIGNOFF PASS at both levels in both modes | link_port SIGNOFF PASS; link_slice, second top (repaired, flow of 404faf8): **SIGNOFF FAIL** (23 pass; open: slack, electrical, clocks; routing, LVS and drc failed only on stale pending rows, since removed); first top: SIGNOFF FAIL (21 pass) | `signoff run` on each level |

Open items of the sign-off runs stand in `signoff/pending`, with their
figures. What was run for each figure, and what was not, is in `runs/`, whose
table (runs/runs.rst) lists every run that decided something.

Known open points:

- From the top pin the second top's lclk trees take 458.8 to 631.9 ps,
  over 595 ps for port 1.
- The top's own cells fill 41% of the strip, not 52%: the host buses cross
  each SRAM column on M6 only, and shorter strips did not route
  (runs/slice_route.rst).
- The top's own logic synthesizes to about 36,000 cells against the plan's
  32,000 (the sign-off size check allows 48,000), and all levels to about
  170,000 against the 112,000 of the requirements.
- The partition grid has no M4 straps (see the specification, section
  Floorplan).
- The second top's misses each stand in signoff/pending with their
  figures. The worst setup path is the same as before repair: the register
  `g_port[0].u_split/second_pending` steers the write data of a send SRAM
  through a buffer tree, at -356.0 ps before repair and -381.5 ps after.
  Port 0's split was placed up to 200 um from its SRAMs; the port regions
  cure that placement (runs/slice_regions.rst). The third top, built with
  them, is routed but not yet repaired or signed off. The
  functional round read setup at -152.7 ps where it began: the 2,530 nets
  whose wires the shift round had taken off had no parasitics in its
  extraction, and its own new nets had none either (EST-0027); its estimate
  after repair was +10.1 ps. Routing the whole top again after the repair
  also moved the clock budgets and clock slew. Keeping the untouched nets'
  wires instead, the incremental detailed routing read over 500,000 markers
  in its first pass, and the cause was not found (runs/slice_eco.rst).
- The make signoff target (scripts/signoff_all.sh) has not yet been run from a
  clean checkout in one go. Its steps were run one by one on both levels as
  recorded in runs/.

## RTL freeze

The RTL is frozen at commit 9282082. Later RTL changes need a reason from a
report, a review or a failing test, given in their commit message.

## Required tools

- `signoff` (1.6d): the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- `rumur` (Debian package) for `make model`, outside CI.

## Test command

    bash .ci/run

It runs the sign-off tool's lock, design, bench, mutant and coverage checks on
`link_slice`, its design and bench checks on `link_port`, the partition's flow
through detailed placement, early sign-off of both levels, and the floorplan and
scan targets. It prints `N passed, N failed` and fails on any failed step.

## Make targets

| target | what it does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then every own check below; writes build/signoff_all/results.md (about eight hours, outside CI). A step that passed is kept on a later call while its inputs' content is unchanged, so a stopped run goes on where it stopped |
| `make synth-port floorplan-port place-port cts-port route-port finish-port` | partition flow stages, each saving its database |
| `make views-port` | the partition's LEF and its Liberty at SS, TT and FF, one corner a session |
| `make synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice` | top flow on the partition's views |
| `make eco-slice` | repair of the routed top: Gray spreads, clock leaf slew, slew, capacitance, setup and hold in func mode on the routed layout's extraction without routing (`eco-slice-func`), then shift-mode hold, partition input delays and the whole top routed again (`eco-slice-shift`); the final top is its variant `eco` |
| `make ci-flow` | partition through detailed placement with the constraint, macro and supply checks |
| `make ci-early-port`, `ci-early-slice` | early sign-off of the placed partition and of the top's netlist |
| `make ci-targets` | floorplan and scan targets on the placed partition |
| `make targets-port`, `targets-slice` | utilization, SLVT share, layers, channels, keep-outs, pin sides and chains on the final layouts |
| `make flat-timing` | both levels flat in sta, setup at SS and hold at FF, both modes |
| `make gray-report` | every Gray bus at SS and FF: bit spread and source-to-synchronizer delay (`CHECK_LEVEL=port`, `slice` or `flat`) |
| `make clock-budget` | clock insertion and skew against the budgets (`CHECK_LEVEL` as above) |
| `make scan-shift`, `scan-shift-slice` | shift through every chain of the partition, and of the top with its partitions |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make ir-report` | both levels' static drops added per rail against 2.5% |
| `make picture-port`, `picture-slice`, `picture-routed` | the layout pictures in doc/images |
| `make model` | the two Murphi models (outside CI) |
