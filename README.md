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

*The partition after detailed routing, with each lane's clock mux beside
its pin (`make signoff` at commit 875d749, clean clone,
runs/training_mends.rst). Green and yellow: routing on M2 and M3; red: M4
and M5.*

![link_slice after detailed routing: four partitions in a row on the south edge, the strip of SRAM pairs and host logic behind them](doc/images/link_slice_routed.png)

*The top on the mended partition after detailed routing, before its ECO
stage (`make signoff` at commit 875d749, clean clone,
runs/training_mends.rst), from the base variant's final-report picture,
converted as `make picture-routed` does for the ECO variant. The
partitions are their abstracts here. Blue: M6 across the SRAM columns.*

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition `link_port` is signed off
on the RTL of this commit, and the top is not.

The RTL holds the link port mends listed under RTL freeze, each with a
bench check that fails without it. The last ones (commit cd11a37) mend
three regressions of the 28-word training cycle. `make signoff` at commit
875d749, in a clean clone, rebuilt the partition from synthesis on that
RTL (its stages ran at commit 667fb68, whose partition inputs are the
same), and its sign-off (`signoff run signoff/link_port.toml`) read
SIGNOFF PASS with 27 checks passed: setup +29.5 ps at SS, hold +6.9 ps at
FF, 0 router and drc markers, 0.32% static drop, 12,389 um2
(runs/training_mends.rst).

The top `link_slice` is routed on this partition by the same run, and is
not signed off. Global routing ended with 0 overflow after 4 extra rounds
(587,347 um), and detailed routing with 0 markers in the eighth pass (74
minutes on 12 threads). Before the ECO stage the flow's final report reads
setup -36.2 ps at SS (TNS -1,040.4 ps), hold -2.4 ps and 38 slew lines.
Its ECO stage now judges the nets that a round adds on placement
estimates under the extraction, which the first func round of commit
4a27dd7 judged without wire (setup -381.9 ps on the earlier top,
runs/slice_closure.rst). The first func round on this top then read setup
-34.0 ps (TNS -209.4 ps, was -1,040.4 ps), hold +9.8 ps and 9 slew pins on
its own routed result, with 0 router markers. The second func round, on
that extraction, read setup -36.4 ps (TNS -231.3 ps), hold +10.1 ps and
the same 9 slew pins on `u_split` of ports 2 and 3. The shift round was
running when this commit was made, so the top has no ECO layout and no
sign-off on this partition. The nearest to
closure is still the sixth top, on the partition before the earlier link
port mends (ECO shift round of commit b6b2a92): SIGNOFF FAIL with 25
checks passed, setup -3.5 ps at SS in func mode on 4 endpoints.

The top's flow SDC limits clock-path slew to 50 ps. On the routed top of
the mended partition, before its ECO stage, 19 of 8,880 clock-network pins
are over at SS in func mode (worst 62.3 ps, `clkbuf_leaf_85_hclk_root/A`)
and 21 of 8,744 in shift mode (82.4 ps, `clkbuf_0_scan_clk/A`), against 4
and 5 on the top of commit 45ce9ad. Most are inputs of hclk tree buffers
at 51 to 62 ps, on nets that the post-tree slew step left at 40 to 51 ps
on its placement estimates. Rules that route the upper tree nets at double
width or at double spacing were tried: double width is no legal width in
ASAP7, and the detailed router did not converge with double spacing, so
the flow has no such rule (runs/top_clock_slew.rst).

The top's own utilization (52%) and its die area (at most 71,800 um2) are
open after three different arrangements: the upright SRAM columns route
only in the 51.0 um strip (about 41% own utilization, 74,454 um2), and the
SRAMs laid on their side under a macro-free host band, which met both on
paper in a 43.2 um strip, failed in the router's pin access
(runs/slice_rows.rst).

| target | specification | measured | run |
|---|---|---|---|
| data-packet words on the link (`link_words_pct`) | at least 99% | 99.57% | bench `+test=workload` |
| host beats per hclk (`host_beats_pct`) | at least 99% | 99.65% | bench `+test=workload` and `host_rate` |
| credit loop, freed word to new credit at the pins | 12 lclk + 1 hclk (12.909 ns) | 11.82 ns worst | bench `+test=credit_loop` |
| tolerated lane skew | 6 ns | 6 ns (`DESKEW_DEPTH` 10, a spread of 9 lclk cycles at the deskew's FIFO inputs) through retrains and fresh pairings (specification, Deskew) | bench `+test=skew_extremes` (72 far-end retrains with a lane 4 to 5.5 ns behind at the other end of the ppm range, the ppm extremes, then 16 `LANE_ENABLE` writes that turn off a lane up to 6 ns late until the retrain timeout brings it back for a fresh pairing) and `scan_clock` (resets at every alignment of 6 ns) |
| partition cells | 24,000 estimated, 48,000 ceiling | 33,965 synthesized | sign-off of link_port, `make signoff` at commit 875d749 |
| partition utilization of the L, outline | 58%, at most 12,400 um2 | 57.8% routed (commit 715cc5c), 12,389 um2 | `make targets-port` (commit 715cc5c), sign-off of link_port, `make signoff` at commit 875d749 (goals) |
| partition setup at SS, hold at FF, both modes | met | +29.5 ps, +6.9 ps (extracted) | sign-off of link_port, `make signoff` at commit 875d749 |
| partition routing, DRC, LVS | clean | clean | sign-off of link_port, `make signoff` at commit 875d749 |
| partition static IR drop | 1.0% (its share of 2.5%) | 0.32% (worst rail, 2.21 mV) | sign-off of link_port, `make signoff` at commit 875d749 |
| lane clock insertion and skew | 350 ps, 80 ps | 249 to 323 ps (mean at SS), at most 35 ps | `make hold-census`, commit 715cc5c |
| lclk insertion inside the partition | 330 ps (share of 595 ps) | 289.9 to 315.6 ps from the cells behind the pin in the partition-level check; 283.5 to 324.9 ps on the first top's flat layout | `make clock-budget CHECK_LEVEL=flat` and `port` |
| Gray buses of the partition (16) | spread at most 100 ps, delay within 0.8 of the faster period | pass at SS and FF | `make gray-report CHECK_LEVEL=port` |
| Gray buses of the top (16) | spread at most 100 ps, delay within 0.8 of the faster period | final top (last repair stage, commit 08dd682): pass at SS and FF (80 buses of both levels); second top: 1 bus over at SS (102.9 ps) | `make gray-report CHECK_LEVEL=flat` |
| top setup at SS, hold at FF, both modes | met | top on the mended partition (`make signoff` at commit 875d749), routed, before its ECO stage: -36.2 ps setup, -2.4 ps hold (flow's final report); top of commit 45ce9ad on the partition of fb5609a, routed, before its ECO stage: -43.6 ps setup, +6.3 ps hold (flow's final report); sixth top, shift round of commit b6b2a92 (working build, variant `ecotrial`): **-3.5 ps** setup (func SS, 4 endpoints), every hold check passes (shift +15.4 ps, func +17.7 ps at FF); clean checkout, ECO stage of f8112ab: -300.4 ps after its func round (its own view); final top of commit 08dd682: -1.5 ps setup; flat: -1.8 ps setup, -26.3 ps shift hold at `scan_out[11]` (commit 08dd682) | sign-off of link_slice, `make flat-timing` |
| top routing, LVS | clean | top on the mended partition (commit 875d749): 0 router markers before its ECO stage, 513,297 um of wire; top of commit 45ce9ad: 0 router markers before its ECO stage; sixth top after the ECO stage (stage of a710958, and the trial of b6b2a92): routing, drc and lvs pass, 0 open nets, 509,860 um of wire | sign-off of link_slice |
| static IR drop of both levels | 2.5% per rail | final top (last repair stage, commit 08dd682): 1.525% VDD, 1.514% VSS together; the top alone 1.240% and 1.267% against its 1.5% share | `make ir-report` on both sign-off runs |
| top own utilization of the strip | 52% | **41.6%** (final top (last repair stage, commit 08dd682): 5,759.1 of 13,859.7 um2): three strips sized for 52% or near it did not converge in global routing | `make targets-slice`, runs/slice_route.rst, runs/slice_regions.rst |
| hclk insertion and skew | 350 ps, 80 ps | final top (last repair stage, commit 08dd682): 290.9 to 341.6 ps, 50.6 ps; second top: 285.0 to 455.3 ps, 170.3 ps | `make clock-budget CHECK_LEVEL=flat` |
| lclk through both levels | 595 ps, 100 ps skew | final top (last repair stage, commit 08dd682): 429.9 to 503.4 ps, skew up to 73.5 ps (port0); second top: up to 631.9 ps, 111.2 ps | `make clock-budget CHECK_LEVEL=flat` |
| channels between partitions | at most 12 um | 11.664 um | runs/slice_placement.rst |
| SLVT cells | at most 32% per level | partition 0.3%, top 2.4% (final top (last repair stage, commit 08dd682)) | `make targets-port`, `targets-slice` |
| scan shift through every chain | pass | partition: 16 chains pass on the routed L; top with its partitions: 76 chains (the top's 12 of 518 to 565 flops) pass on the final top, 693 shift cycles (`make signoff` at commit 08dd682) | `make scan-shift`, `scan-shift-slice` |
| four-state run, no control output unknown after reset | pass | pass | `make four-state` |
| mutants, top's draw | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (survivors 27 and 107) | `signoff run --only lock,design,bench,mutants,coverage` on link_slice (CI run, clean clone of commit 134c06d), runs/training_mends.rst |
| mutants, partition's draw | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 (survivors 6, 27, 29, 90, 92, 97, 103, 107) | sign-off of link_port, `make signoff` at commit 875d749 |
| coverage of lines and branches | 90% each | 99.45% and 98.77% | `signoff run --only coverage` on link_slice (CI run, clean clone of commit 134c06d) |
| clock slew at every clock-network pin, SS and FF, both modes | 50 ps on the top (its flow SDC), no limit set on the partition | partition: pass (no limit); top on the mended partition, routed before its ECO stage (`make signoff` at commit 875d749): **19** of 8,880 pins over at SS in func mode (worst 62.3 ps) and **21** of 8,744 in shift mode (82.4 ps), 16 and 18 at FF, none on a PHY lane clock; top of commit 45ce9ad: 4 and 5 at SS | `make clock-slew`, runs/training_mends.rst, runs/top_clock_slew.rst |
| Murphi models | no error | credit 3.0 M states, pointers 5,256 states, no error | `make model` |
| sign-off | SIGNOFF PASS at both levels in both modes | link_port: **SIGNOFF PASS** (27 pass, `make signoff` at commit 875d749, RTL of cd11a37); link_slice: not signed off (no finished layout on this partition); top of 45ce9ad on the partition before the training mends: routed, no ECO layout; sixth top, trial of b6b2a92, on the partition before the mends: SIGNOFF FAIL (25 pass; failed: routing, whose pending row no longer applied, and record; open: slack, electrical, goals) | `signoff run` on each level |

Open items of the sign-off runs stand in `signoff/pending`, with their
figures. What was run for each figure, and what was not, is in `runs/`, whose
table (runs/runs.rst) lists every run that decided something.

Known open points:

- The top has no finished layout or sign-off on the partition of this
  commit (status above).
- The top's ECO stage closes on one placement and not on another: on the
  clean checkout's tops its func round sized its new long-wire buffers for
  nets without wire, and incremental global routing detoured some of them
  (runs/slice_closure.rst). Its rounds now estimate such nets from
  placement, which no routed top has run yet. The best top misses setup by
  3.5 ps, so the top is not signed off.
- The top's clock trees miss the 50 ps clock-path slew limit after
  routing on upper tree nets (19 and 21 pins at SS on the top of the
  mended partition), and the trunk rules tried against it did not route
  (runs/top_clock_slew.rst).
- Inside the partition, which sets no clock-path limit, the lane clock
  root nets from each lane's clock mux read 51 to 147 ps at SS on the
  layout of commit b6afc68 (runs/port_lane_clocks.rst).
- The receive link does not read the code-error flag of a header word, so
  a disparity error that leaves the header's bytes intact does not drop the
  packet (specification, Receive link).
- The bench's 12 runs take 134 s together in the partition's sign-off at
  commit 875d749, over the 40 s that the sign-off tool advises for its
  gate-level and mutant runs. `skew_extremes` is the longest, at 38 to
  51 s, then `registers` at 22 to 24 s since it holds the training checks.
- The 287-cycle link-up bound after a port reset holds with no lane
  received inverted. A lane received inverted is found on the first TS1
  after the pairing, and its flip can cost that pairing, so such a link
  takes one or more training cycles longer (314 lclk cycles in the
  `registers` run, seed 1, with two swapped pairs, read with a probe that is
  not committed). The specification, Resets, says so without a bound.
- In the partition's mutant draw on the mended RTL, survivor 97 (lane 7's
  comma offset taken from every candidate comma, not only the locking one)
  changes the decoder's offset only while the lane is out of lock, and
  after a lock loss for the last two symbols written before the lane's
  lock flag falls, when the link is already going down. That reason is
  reasoning only, with no proof or test behind it.
- The top's own utilization (about 41%) and die area (74,454 um2) miss the
  specification's 52% and 71,800 um2 after three different arrangements.
- The lane trees take 249 to 323 ps against the 100 ps planned; the PHY
  receive inputs carry 956 hold buffers for it (runs/port_hold.rst).
- Mutant 105 of the partition's earlier draw survives, and its equivalence
  proof did not finish in an hour (runs/mutant_proofs.rst), so `make
  mutant-proofs` fails. In the top's draw on the mended RTL (CI run of
  commit 134c06d), mutant 27 (the deskew's pairing gate) survives with no
  test that can time it, and so does 107 (runs/bench_mutants.rst). The
  partition's own draw leaves 8 survivors (27 of 30, 15 of 20), with their
  reasons in the same record, and 97 in runs/training_mends.rst.
- The top's own logic synthesizes to about 36,000 cells against the 16,000
  estimated, and all levels to about 171,000 against 112,000 (the
  specification, section Size).

The last `make signoff` that ran to the end is recorded in
runs/signoff_all.rst (commit 08dd682, an earlier flow and RTL).

## RTL freeze

The RTL is frozen at commit 9282082. Later RTL changes need a reason from a
report, a review or a failing test, given in their commit message. Since the
freeze, commit 71cb5c4 changed the host up bus pin stage for the sign-off
slack report's worst path, with a proof of equivalence at its outputs.
Five link port bugs found by simulation from the slice's pins were mended
after it, each with a bench check that fails on the RTL of commit c7134f1:
receive_link takes nothing that arrives after the link leaves `up`
(a898775), link_training counts a TS set only with D21.5 on every lane
(1be1c34), port_registers loses a waiting response with the link
(e5dad30), the decoder sets the running disparity after 000111, 111000,
0011 and 1100 as IEEE 802.3 36.2.4.4 gives (221a09a), and the deskew drops
an orphan COM instead of pairing a training cycle apart (7887afa). Commit
6891ff8 mends the deskew again: it keeps its pairing through retrains in
which the lanes keep running, and counts a COM's wait before alignment from
its arrival. Its bench check, the far-end retrains of `skew_extremes`,
fails on the RTL of commit 2f3c60e. Because the alignment now outlasts a
link loss, commit 5bb3066 makes the receive link wait for a COM before it
parses again, which the gate-level `framing` runs of seeds 2 and 3 found
missing. `framing` now sends one-word data packets after each stray word
(commit 19e7c82), and fails on seeds 1 to 30 without the wait. Commit
2ad3cd2 lengthens the training cycle from 16 to 28 words and lets a COM
wait 9 cycles, so that a lane enabled again, or any other fresh pairing,
pairs on the same word at up to 6 ns of skew. Commit cd11a37 mends three
regressions of that cycle: a cycle's `ack` now drops when the link goes
down, so no cycle built in `down` carries `ack` 1 or counts as an ack cycle;
polarity detection is off while a written polarity applies and waits 64
cycles after any change of the applied polarity; and a lane locks on its
second comma, so that a port reset brings the first up word to the pins
within 287 lclk cycles (specification, Resets). Their bench checks, in
`registers` and `port_reset`, fail on the RTL of commit fb5609a
(runs/training_mends.rst).

## Retired stages

retired/ keeps the top's last repair stage of commit 08dd682 (`make
eco-slice-fix`: wide nets split by the place of their loads, a func round's
repair and one more shift round), which repaired the final top of that
flow. The later ECO stage does not need it. It runs only in a checkout of
commit 08dd682, where its files sit in make/ and scripts/, and it is
outside the build and CI.

retired/link_slice_clock_trunks.tcl is the top's clock trunk rule (double
spacing on every clock net that feeds another stage of a tree), which ran
at the end of the global-route hook of commit 18d9ddc. Detailed routing
did not converge with it (runs/top_clock_slew.rst), so the flow no longer
uses it. It runs only in a checkout of that commit and is outside the
build and CI.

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
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then every own check below; writes build/signoff_all/results.md with each step's minutes (outside CI). A step that passed is kept on a later call while its inputs' content is unchanged, so a stopped run goes on where it stopped |
| `make synth-port floorplan-port place-port cts-port route-port finish-port` | partition flow stages, each saving its database |
| `make views-port` | the partition's LEF and its Liberty at SS, TT and FF, one corner a session |
| `make synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice` | top flow on the partition's views |
| `make eco-slice` | the ECO stage on the routed top (make/eco.mk): a func round (Gray spreads, clock leaf slew, slew, capacitance, setup and hold) and a shift round (hold, kept off nets that are tight in func mode, and partition input delays) on the layout's extraction, routing only the nets they changed, then a report of func timing on the result; its result is the variant `eco` |
| `make ci-flow` | partition through detailed placement with the constraint, macro and supply checks |
| `make ci-early-port`, `ci-early-slice` | early sign-off of the placed partition and of the top's netlist |
| `make ci-targets` | floorplan and scan targets on the placed partition |
| `make targets-port`, `targets-slice` | utilization, SLVT share, layers, channels, keep-outs, pin sides and chains on the final layouts |
| `make flat-timing` | both levels flat in sta, setup at SS and hold at FF, both modes |
| `make gray-report` | every Gray bus at SS and FF: bit spread and source-to-synchronizer delay (`CHECK_LEVEL=port`, `slice` or `flat`) |
| `make clock-budget` | clock insertion and skew against the budgets (`CHECK_LEVEL` as above) |
| `make clock-slew`, `clock-slew-bad` | slew at every clock-network pin of each level, at SS and FF in both modes, against the clock-path limits that the level's SDCs set, and the check's two bad cases |
| `make scan-shift`, `scan-shift-slice` | shift through every chain of the partition, and of the top with its partitions |
| `make four-state` | four-state Icarus run: no control output unknown after reset |
| `make bench-run` | one bench run in Verilator (`BENCH_TEST`, `BENCH_SEED`), passing on BENCH PASS with no BENCH FAIL |
| `make ir-report` | both levels' static drops added per rail against 2.5% |
| `make handoff`, `handoff-check`, `handoff-check-bad` | each level's hand-off views with a manifest in build/handoff, read back, and the check's two bad cases |
| `make hold-census` | a partition database's hold buffers by class, and its lane trees' insertion |
| `make mutant-proofs` | equivalence proofs of surviving mutants at the partition's pins (outside CI) |
| `make picture-port`, `picture-slice`, `picture-routed` | the layout pictures in doc/images |
| `make model` | the two Murphi models (outside CI) |
