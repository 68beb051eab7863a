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

*The final top: the third top after four repair rounds and the last repair
stage, as `make signoff` built it from a clean checkout at commit 08dd682
(runs/slice_fix.rst). The partitions are their abstracts here. Blue: M6
across the SRAM columns.*

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition `link_port` is routed to GDS,
and its full `signoff run` is SIGNOFF PASS in both modes (27 checks; `make
signoff` from a clean checkout at commit 08dd682, runs/signoff_all.rst; first
at commit e402167, runs/port_route.rst).

The top `link_slice` has been through routing, GDS and a full `signoff run`,
and is **not signed off**. The final layout that `signoff/link_slice.toml`
names is the third top after four repair rounds and the last repair stage
(`make eco-slice-fix`), as `make signoff` built it from a clean checkout at
commit 08dd682 (runs/slice_fix.rst). Its sign-off verdict, from `signoff
run signoff/link_slice.toml` at commit 3b26e25 on that build, is SIGNOFF
OPEN: 27 checks pass, among them routing, LVS, drc, crossings, constrained,
IR drop, record, bench, coverage, mutants, equivalence, gate-level
simulation and power, and three are open in signoff/pending with their
figures: slack (setup -1.5 ps at SS in func mode on 4 of 15,100
endpoints; every hold check passes in both modes), clocks (one clock pin at
60.006 ps against 60 ps at TT) and electrical (10 slew pins at SS, one
capacitance pin).

The third top places each port's own logic and SRAMs over its column
(runs/slice_regions.rst). Four repair rounds after routing (`make
eco-slice`) left setup 108.1 ps short through the host bus's
`host_up_ready`, which arrives 450 ps into the hclk cycle and enables every
output register of the up beat through one buffer on 83 loads, whose
farthest load it reached 108 ps late at 0.34 ns of slew once the whole top
had been routed again. The last stage splits such wide nets by the place of
their loads (87 nets, 268 buffers), repairs in func mode, and marks the
func-critical nets dont-touch for one more shift round, so that the shift
round's hold buffers, which had put 52 ps on that input, go elsewhere. Setup
came to -1.5 ps, shift-mode hold from -14.7 ps on 213 endpoints to passing,
and the slew misses from 36 pins at SS and 83 at FF to 10 at SS
(runs/slice_fix.rst). A further round that routes only the nets it changes
left 536 router markers, so it was not taken.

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
| Gray buses of the top (16) | spread at most 100 ps, delay within 0.8 of the faster period | final top (last repair stage, commit 08dd682): pass at SS and FF (80 buses of both levels); second top: 1 bus over at SS (102.9 ps) | `make gray-report CHECK_LEVEL=flat` |
| top setup at SS, hold at FF, both modes | met | final top (last repair stage, commit 08dd682): **-1.5 ps** setup (func SS, 4 endpoints, `host_up_ready` into the arbiter), TT passes, every hold check passes in both modes; flat: **-1.8 ps** setup, **-26.3 ps** shift hold at `scan_out[11]`, func hold +6.4 ps; after four rounds (flow of 365541c): -125.6 ps setup, -0.9 ps shift hold | sign-off of link_slice, `make flat-timing` |
| top routing, LVS | clean | final top (last repair stage, commit 08dd682): routing, LVS and drc pass (0 router markers); earlier tops: the same | sign-off of link_slice |
| static IR drop of both levels | 2.5% per rail | final top (last repair stage, commit 08dd682): 1.525% VDD, 1.514% VSS together; the top alone 1.240% and 1.267% against its 1.5% share | `make ir-report` on both sign-off runs |
| top own utilization of the strip | 52% | **41.6%** (final top (last repair stage, commit 08dd682): 5,759.1 of 13,859.7 um2): three strips sized for 52% or near it did not converge in global routing | `make targets-slice`, runs/slice_route.rst, runs/slice_regions.rst |
| hclk insertion and skew | 350 ps, 80 ps | final top (last repair stage, commit 08dd682): 290.9 to 341.6 ps, 50.6 ps; second top: 285.0 to 455.3 ps, 170.3 ps | `make clock-budget CHECK_LEVEL=flat` |
| lclk through both levels | 595 ps, 100 ps skew | final top (last repair stage, commit 08dd682): 429.9 to 503.4 ps, skew up to 73.5 ps (port0); second top: up to 631.9 ps, 111.2 ps | `make clock-budget CHECK_LEVEL=flat` |
| channels between partitions | at most 12 um | 11.664 um | runs/slice_placement.rst |
| SLVT cells | at most 32% per level | partition 0.3%, top 2.4% (final top (last repair stage, commit 08dd682)) | `make targets-port`, `targets-slice` |
| scan shift through every chain | pass | partition: 16 chains pass on the routed L; top with its partitions: 76 chains (the top's 12 of 518 to 565 flops) pass on the final top, 693 shift cycles (`make signoff` at commit 08dd682) | `make scan-shift`, `scan-shift-slice` |
| four-state run, no control output unknown after reset | pass | pass | `make four-state` |
| mutants, top's draw | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | sign-off of link_slice in `make signoff` at commit 08dd682 (bench of commit 68fb1bd) |
| mutants, partition's draw | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 | sign-off of link_port in `make signoff` at commit 08dd682 (bench of commit 68fb1bd); first at commit e402167 |
| coverage of lines and branches | 90% each | 99.44% and 98.76% | `signoff run --only coverage` on link_slice |
| Murphi models | no error | credit 3.0 M states, pointers 5,256 states, no error | `make model` |
| sign-off | SIGNOFF PASS at both levels in both modes | link_port SIGNOFF PASS (27 pass, `make signoff` at commit 08dd682); link_slice, final top: **SIGNOFF OPEN** (27 pass; open: slack, clocks, electrical; commit 3b26e25); after four rounds (flow of 365541c): SIGNOFF OPEN (27 pass; open: slack, electrical); second top: SIGNOFF FAIL (23 pass) | `signoff run` on each level |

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
- The top's last misses (setup -1.5 ps on 4 endpoints, one clock pin
  0.006 ps over its limit, 10 slew pins and one capacitance pin) lie on
  nets that the last routing of the whole top made longer than the repair
  before it judged them. A repair round after it would need the whole top
  routed again, which moves other nets; routing only the changed nets left
  536 markers (runs/slice_fix.rst).
- Flat timing of both levels reads shift-mode hold at the top's scan
  outputs worse than the top alone does (-26.3 ps at `scan_out[11]`): flat,
  the outputs' reference pin is a partition register at the scan_clk tree's
  mean over both levels. Every shift-mode path across the partitions' edges
  passes flat now (36.3 ps or more), since the last stage pads their inputs
  to 60 ps on the views.
- Four mutants of the top's draw survive (29 of 30 caught, 17 of 20 in
  control logic, above the limits' 26 and 14), all in the partition's RTL;
  runs/bench_mutants.rst gives each one's effect. Three change no output but
  a clock gate or a handshake inside the design, which sign-off's bench rule
  keeps the bench from reading, and one moves the drop of `link_up` by two
  lclk cycles, for which the specification gives no bound.
- `make signoff` (scripts/signoff_all.sh) takes about eight hours from
  nothing, longer than one working session, and keeps every step that
  passed while its inputs' content is unchanged, each level's flow and the
  repair's stages under keys of their own, so a stopped run goes on where it
  stopped. From a clean checkout it ran to the end at commit 7f1e5ad and at
  commit 08dd682 (runs/signoff_all.rst); the table of the second run is
  below.

### make signoff from a clean checkout, commit 08dd682

| step | result |
|---|---|
| link_port_synth | pass (kept from commit d20295e) |
| link_port_floorplan | pass (kept from commit d20295e) |
| link_port_place | pass (kept from commit d20295e) |
| link_port_cts | pass (kept from commit d20295e) |
| link_port_route | pass (kept from commit d20295e) |
| link_port_finish | pass (kept from commit d20295e) |
| link_port_views | pass (kept from commit d20295e) |
| link_slice_synth | pass (kept from commit d20295e) |
| link_slice_floorplan | pass (kept from commit d20295e) |
| link_slice_place | pass (kept from commit 68fb1bd) |
| link_slice_cts | pass (kept from commit 68fb1bd) |
| link_slice_route | pass (kept from commit 68fb1bd) |
| link_slice_finish | pass (kept from commit 7f1e5ad) |
| link_slice_eco_func | pass (kept from commit 7f1e5ad) |
| link_slice_eco_shift | pass (kept from commit 7f1e5ad) |
| link_slice_eco_final | pass (kept from commit 7f1e5ad) |
| link_slice_eco_fix | pass |
| link_port_signoff | SIGNOFF PASS link_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults |
| link_slice_signoff | SIGNOFF FAIL link_slice (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults |
| flat_timing | FAIL (see build/signoff_all/flat_timing.log) |
| gray_report | pass |
| clock_budget | pass |
| targets_port | pass |
| targets_slice | FAIL (see build/signoff_all/targets_slice.log) |
| scan_shift_port | pass |
| scan_shift_slice | pass |
| four_state | pass |
| ir_both_levels | pass |

Generated by scripts/signoff_all.sh (build/signoff_all/results.md) in a
clean clone at commit 08dd682, with the locked limits in place; the first
sixteen steps were kept by content from earlier calls at the commits named.
At that commit signoff/pending and runs/signoff.csv still described the
layout before the last stage, so the top's verdict there counts its one
clock pin as failed (no pending row yet) and the record as failed (the
record held the earlier setup slack); commit 3b26e25 gives both. flat_timing
fails at the scan outputs (shift FF) and by 1.8 ps of setup, targets_slice on
the channel fences and SRAM keep-outs; both stand in signoff/pending.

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
