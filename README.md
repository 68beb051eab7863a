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

*The third top after four repair rounds and detailed routing
(runs/slice_regions.rst, the flow of commit 365541c). The partitions are their abstracts here. Blue:
M6 across the SRAM columns.*

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition `link_port` is routed to GDS,
and its full `signoff run` is SIGNOFF PASS in both modes (commit e402167,
runs/port_route.rst).

The top `link_slice` has been through routing, GDS and a full `signoff run`,
and is **not signed off**. The final layout that `signoff/link_slice.toml`
names is the third top after four repair rounds (the flow of commit 365541c,
runs/slice_regions.rst). Its sign-off verdict is SIGNOFF OPEN: 27 checks
pass, among them routing, LVS, drc, clocks, crossings, constrained, IR
drop (1.27% against the top's 1.5% share), bench, coverage, mutants,
equivalence, gate-level simulation and power, and two are open in signoff/pending with their figures: slack (setup -125.6 ps
at SS in func mode, hold -0.9 ps at FF in shift mode on one endpoint) and
electrical (54 slew pins at SS).

The third top places each port's own logic and SRAMs over its column
(runs/slice_regions.rst). The repair after routing now runs twice, because
the nets that a func round adds have no parasitics in the extraction that it
repairs on, and the leaves that it splits had no wires when the shift round
repaired hold. The second pair of rounds, on the top routed again, brought
shift hold from -23.1 ps on 290 endpoints to -0.9 ps on one, every clock pin
under its 60 ps slew limit, and the slew misses from 696 pins to 54, most of
them scan enables that case analysis had hidden from slew repair. Setup got
worse. The remaining miss is the host bus's `host_up_ready` input, which
arrives 450 ps into the hclk cycle and enables every output register of the
up beat through one 83-load buffer with 251 ps of wire. The second func
round resized around that net but did not split it, and the second shift
round put a 52 ps hold buffer on the input. The bus takes a beat at every
edge with valid and ready high, so the ready cannot be registered; the net
has to be split by place, and the shift round kept off it.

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
| Gray buses of the top (16) | spread at most 100 ps, delay within 0.8 of the faster period | third top, four rounds (flow of 365541c): pass at SS and FF (80 buses of both levels); second top: 1 bus over at SS (102.9 ps) | `make gray-report CHECK_LEVEL=flat` |
| top setup at SS, hold at FF, both modes | met | third top, four rounds (flow of 365541c): **-125.6 ps** setup (func SS, `host_up_ready` into the arbiter; -5.7 ps at TT), func hold passes, **-0.9 ps** hold (shift FF, 1 endpoint); flat: **-125.7 ps** setup, **-24.8 ps** shift hold (`scan_out[10]`); third top after one pair of rounds (flow of e8115d0): -83.4 ps setup, -23.1 ps shift hold | sign-off of link_slice, `make flat-timing` |
| top routing, LVS | clean | third top, four rounds (flow of 365541c): routing, LVS and drc pass (0 router markers); earlier tops: the same | sign-off of link_slice |
| static IR drop of both levels | 2.5% per rail | third top, four rounds (flow of 365541c): 1.525% VDD, 1.513% VSS together; the top alone 1.240% and 1.266% against its 1.5% share | `make ir-report` on both sign-off runs |
| top own utilization of the strip | 52% | **40.8%** (third top, four rounds (flow of 365541c): 5,650.3 of 13,859.7 um2): three strips sized for 52% or near it did not converge in global routing | `make targets-slice`, runs/slice_route.rst, runs/slice_regions.rst |
| hclk insertion and skew | 350 ps, 80 ps | third top, four rounds (flow of 365541c): 287.5 to 337.8 ps, 50.3 ps; second top: 285.0 to 455.3 ps, 170.3 ps | `make clock-budget CHECK_LEVEL=flat` |
| lclk through both levels | 595 ps, 100 ps skew | third top, four rounds (flow of 365541c): 434.3 to 502.3 ps, skew up to 66.4 ps (port0); second top: up to 631.9 ps, 111.2 ps | `make clock-budget CHECK_LEVEL=flat`; the top alone passes too (`CHECK_LEVEL=slice`) |
| channels between partitions | at most 12 um | 11.664 um | runs/slice_placement.rst |
| SLVT cells | at most 32% per level | partition 0.3%, top 2.6% (third top, four rounds (flow of 365541c)) | `make targets-port`, `targets-slice` |
| scan shift through every chain | pass | partition: 16 chains pass on the routed L; top with its partitions: 76 chains (the top's 12 of 518 to 565 flops) pass on the third top, four rounds (flow of 365541c), 693 shift cycles | `make scan-shift`, `scan-shift-slice` |
| four-state run, no control output unknown after reset | pass | pass | `make four-state` |
| mutants, top's draw | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | `signoff run --only mutants` on link_slice (bench of commit 68fb1bd) |
| mutants, partition's draw | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 | sign-off of link_port, commit e402167; the same with the bench of commit 68fb1bd (`--only design,bench,gatesim,coverage,mutants`) |
| coverage of lines and branches | 90% each | 99.44% and 98.76% | `signoff run --only coverage` on link_slice |
| Murphi models | no error | credit 3.0 M states, pointers 5,256 states, no error | `make model` |
| sign-off | SIGNOFF PASS at both levels in both modes | link_port SIGNOFF PASS; link_slice, third top, four rounds (flow of 365541c): **SIGNOFF OPEN** (27 pass; open: slack, electrical); the same top after two rounds: SIGNOFF OPEN (26 pass); second top: SIGNOFF FAIL (23 pass) | `signoff run` on each level |

Open items of the sign-off runs stand in `signoff/pending`, with their
figures. What was run for each figure, and what was not, is in `runs/`, whose
table (runs/runs.rst) lists every run that decided something.

Known open points:

- The top's own cells fill about 40% of the strip, not 52%: the host buses
  cross each SRAM column on M6 only, and three strips sized for 52% or near
  it did not route (runs/slice_route.rst, runs/slice_regions.rst).
- The top's own logic synthesizes to about 36,000 cells against the plan's
  32,000 (the sign-off size check allows 48,000), and all levels to about
  170,000 against the 112,000 of the requirements.
- The partition grid has no M4 straps (see the specification, section
  Floorplan).
- The top's setup miss is the `host_up_ready` fanout. The repair after
  routing cannot see the wires of the nets that it adds, each routing of the
  whole top moves that 84-pin net by tens of ps, and the shift round's hold
  repair does not know func setup. Splitting the net by the place of its
  loads, as the repair does for clock leaves, and keeping shift-mode hold
  buffers off the func-critical inputs are the next steps
  (runs/slice_regions.rst). The slew repair of commit 7f1e5ad, which also
  covers `test_mode`'s tree, has not yet run on the final layout.
- Four mutants of the top's draw survive (29 of 30 caught, 17 of 20 in
  control logic, above the limits' 26 and 14), all in the partition's RTL;
  runs/bench_mutants.rst gives each one's effect. Three change no output but
  a clock gate or a handshake inside the design, which sign-off's bench rule
  keeps the bench from reading, and one moves the drop of `link_up` by two
  lclk cycles, for which the specification gives no bound.
- `make signoff` (scripts/signoff_all.sh) has not yet run from a clean
  checkout to the end. It takes about eight hours, longer than one working
  session, and keeps every step that passed while its inputs' content is
  unchanged, each level's flow under its own key, so a stopped run goes on
  where it stopped. A run from a clean checkout, restarted at commit 7f1e5ad
  with the stages of commits d20295e and 68fb1bd kept by content, has passed
  both levels' flows to GDS and the first two repair rounds. Its routed top
  read the same figures before repair as the third top's (setup -86.7 ps,
  hold -3.1 ps, 2,597 slew and capacitance misses).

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
| `make eco-slice` | repair of the routed top (make/eco.mk): Gray spreads, clock leaf slew, slew, capacitance, setup and hold in func mode on the routed layout's extraction without routing (`eco-slice-func`), then shift-mode hold, partition input delays and the whole top routed again (`eco-slice-shift`), then the same two rounds once more on the new extraction (`eco-slice-final`); its result is the variant `eco` |
| `make eco-slice-fix` | the last repair stage (make/eco_fix.mk): wide nets split by the place of their loads, a func round's repair and dont-touch marks on func-critical nets, then a shift round that routes the whole top again; the final top is its variant `fix` |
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
| `make picture-port`, `picture-slice`, `picture-routed`, `picture-routed-fix` | the layout pictures in doc/images (`picture-routed-fix`: the final top) |
| `make model` | the two Murphi models (outside CI) |
