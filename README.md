# houstonia-svr

houstonia-svr is the receive equalizer cluster of a metro direct-detection DSP,
built in ASAP7 at 1.125 GHz. It takes four 10-bit Stokes components a clock,
recovers the X and Y sideband fields, equalizes them in the frequency domain
with overlap-save blocks of 256 points, and returns 10-bit X and Y samples. A
shared top level (`houstonia_svr`) feeds four copies of one hardened
partition (`svr_partition`), each with a banked radix-4 transform engine, a
dispersion and 2x2 MIMO bin unit and five SRAMs. The top level trains the taps
by decision-directed block LMS on one block in sixteen. There are 24 SRAM
macros in all.

![Top level after global route (run T14, resistance-aware): partitions grey, cells shaded by unit](runs/houstonia_svr_global_route.png)

![Placed cluster (run T14): four partitions (grey) around the top level's strip, its SRAMs in blue, the channel between north and south partitions kept empty](runs/houstonia_svr_placed.png)

![Routed top level after its second ECO round (run T10), cells shaded by unit, before fill](runs/houstonia_svr_routed.png)

![Partition after detailed route (run B10): SRAMs in blue, cells shaded by unit](runs/svr_partition_routed.png)

The design is **not signed off**. Partition figures below come from run
B11 (flow of commit 6c9f934, which builds the partition as runs B10 and B9
did) and its whole sign-off run, top-level layout figures from runs T15
(flow of commit 6c9f934), T14 (flow of commit dab3871) and T10, each
named, and bench figures from the bench of commit 5825294; run B12
(flow of commit 9b3300a, from an empty build; its last stages and its
whole sign-off run at commit 56308d3 under `make signoff`) repeats B11 to
the end, and run T16 (the same flow) repeats T15 as far as it has run.
The run records are in runs/signoff-partition.rst.

Partition. Run B11 builds the partition from synthesis from committed
files only, in 4 h 22 min: placement, tree, global and detailed route
(0 violations on eleven threads) and three ECO rounds, each routed with 0
violations. The second round counts the scan ports' registers among the
port registers and gives the late registers below the 121 um trunk
clknet_1_0_0_clk_core_regs a clock buffer of their own on it; a third
round, which moves no clock pin, sizes up those buffers and the trunk's
driver and repairs hold to 10 ps. Its whole sign-off run passes every
item but size: slack (setup +3.26 ps at SS, hold +7.35 ps at FF), clocks
(port skew and TT clock slew), electrical, ir, rtl, equiv, drc, lvs,
gatesim and power on the bench of commit 5825294, mutants; 26 items in
all. Open is size (82,863 cells against 78,000). Its stage figures, its
two abstracts and its sign-off figures equal runs B10's and B9's: the flow
repeats at its thread counts. Run B12, built from an empty build folder on
another machine, repeats them all, and its whole sign-off run, called by
`make signoff`, gives the same result: 27 items pass, among them the
record item, whose 22 figures equal those in runs/signoff.csv to the last
digit; open is size.

Top level. Two faults of its RTL are mended (commit 1d765cb): training
paired a training block's errors with a later block's spectrum when lanes
were enabled under traffic, and a core reset that met a register
acknowledge on its way to the port lost the access. The layout of the
mended RTL is not finished, so the delivered top-level layout is still
run T10's (flow of commit b0f288e), of the RTL before commit 1d765cb, and
has both faults; its figures stand in the table below, and its databases
were lost with an earlier machine. Run T15 lays out the mended RTL with
the flow of commit 6c9f934: synthesis (134,676 cells), placement (142,469
cells, SLVT 24.1%) on the partition's abstract from its placed database,
linked to the final abstract once the partition's views exist, the tree
stage (setup -14.09 ps and hold -65.94 ps after its repair, placement
parasitics), in which the split copies of long clock leaves get
repeaters on their feed wires, and a global route that is
resistance-aware in every call (flow/houstonia_svr/global_route.tcl),
which reads setup +0.16 ps and hold -2.71 ps (TNS -3.37 ps, 1,932 hold buffers) on global-route parasitics,
with no overflow. Every figure of T15 equals run T14's. T15's databases
were lost with the machine. Run T16 (flow of commit 9b3300a) builds the
top level again from an empty build: its netlist and placement, its link
to run B12's final abstract, its tree stage and its global route equal
T15's (142,469 placed cells, SLVT 24.1%; setup +0.16 ps and hold -2.71 ps,
TNS -3.37 ps, 1,932 hold buffers, no overflow, at global route), and it
stands after its global route. Its detailed route (twelve threads, alone
on the machine; run T14's first iteration put it at about 5 hours on an
earlier, faster machine, and detailed routes on this machine take about
twice as long), the two ECO rounds, the final stage, the whole sign-off
run and the flat own checks have not run on the mended RTL.

`make signoff` from an empty build. The top level is placed on the
abstract and slow timing model of the placed partition, written under
names of their own (svr_partition_placed.lef and .lib, both declared
prerequisites), and a link stage (linked.odb) brings its placed database
onto the final abstract, which only the slow view session writes, before
the tree stage. The target signs off each level and runs the own checks
even when one of them failed, and each stage's thread count is set in
the Makefile. `make ci` checks its plan, from an empty build and after a
finished partition: every view that a planned command reads is on disk
or made before it (tests/flow_order.sh, which fails on the flow of
commit 23ca161). The target has not yet run to its end from an empty
build. Runs B12 and T16 are its stages, as far as they have gone: from an
empty build folder, B12 through GDS and its views, under `make signoff`
from its second ECO round on, and B12's whole sign-off run called by
`make signoff`; T16 through placement beside B12's route, and its link,
tree stage and global route beside B12's sign-off run (the target's own
recipe was stopped once that run had started, so that `make signoff`
exited with 2 there, and the top level ran as
`make build/houstonia_svr/global_route.odb`).

The input list of an earlier layout's ECO routing that the current
layout does not need, run T8's instances without pin access, is kept
outside the build and CI in flow/retired/; it runs at commit b0f288e
(runs T9 and T10), where it stands at flow/houstonia_svr/.

CI passed in a clean clone of commit 56308d3 (whose files differ from
those of commit 87e8eb6 only in the docs) with an empty HOME in 1,816 s,
alone on the machine; with both levels' mutant checks it is longer than
the 20 minutes aimed at.

Earlier runs, in short (all in runs/): run B4 (commit 9ca0e5a) was the
first partition to meet setup and hold at every corner after two ECO
rounds, with ir at 0.70%, and failed only size, rtl and clocks; run B5
(commit a869911) kept the RTL's register names, which passes rtl, and
split long clock leaves. Run T10 (commit b0f288e) is the top level's last
routed database and whole sign-off run: setup -26.2 ps at SS on 44
endpoints, hold -3.1 ps at FF on one, 5 and 4 data slews, two router
violations at SRAM pins; drc, lvs, ir (1.56% and 1.11% from the bump
points), equiv, power and mutants pass. The own check flat_timing on
T10's netlists reads hold -8.7 ps at FF and -9.4 ps at SS from the
partitions' outputs into the top level.

## Targets

Each figure names its run. Run 6 (partition, commit aaf1556), run 7 (top
level, commit 13d8e27) and the RTL freeze (commit b956dec) are in
runs/placement.rst. The back-end runs B1 (the partition of run 6 through its
tree, global and detailed route) and T4 (the top level of run 7 through its
tree, commit 1fe4c72, and global route, commit f4bf14d) and B2 (the
partition again from its floorplan with the pins at the wire width and the
new tree stage, commit 1242e02, through its global route) are in
runs/signoff-partition.rst, and the project's own checks in
runs/own-checks-timing.rst and runs/own-checks-simulation.rst. Bench
figures, coverage and mutants are from the bench of commit 2e49a77 on the
RTL after commit 5218e10. Runs T5 and T6 and B2's detailed route, final
database and sign-off run (flow at commit 265d0a6) are in
runs/signoff-partition.rst too, as are runs B3 (flow of commit 7dfae7a,
with B2's RTL) and T7 (flow of commit aa85737), runs T8 (the ECO stage
on T7's route, not completed) and T8b (T7's route through the final stage
of commit 59684a3), run T9 (the ECO stage routed, flow of commit 2bc81df) and run T10 (a second
ECO round on T9, flow of commit b0f288e), and the rebuild on a new
machine: run B4 (the partition, flow of commit 9ca0e5a) and run T11 (the
top level's new synthesis through global route), and runs B6 (the
partition's ECO rounds again, commit fce6f7c), B7 (the partition from its
tree, commit a0b7049) and T12 (the top level through global route on B6's
views), and runs B8 and B9 (the partition's second and third ECO rounds,
commits 65500fc and 94f1d75) and T13 (the top level through global route
on B9's views, commit 1c5ded3). Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV; the SRAMs have only a typical view,
so every slack is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 512 new samples per polarization | at most 1,100 cycles | 1,024 cycles, four lanes, training on, input always offered, over 32 blocks in steady state | bench `+test=workload` |
| Training block to taps in use | at most 4,400 cycles | 4,287 cycles | bench `+test=workload` |
| Setup at SS, partition | slack >= 0 at 888 ps | +3.26 ps, met at every corner and mode (whole sign-off run, the same in runs B9 and B10) | run B11 |
| Hold, partition | slack >= 0 | +7.35 ps at FF, met at every corner and mode (whole sign-off run, the same in runs B9 and B10); run B8 had -1.20 ps at FF on 2 endpoints | run B11 |
| Setup at SS, top level | slack >= 0 at 888 ps | -26.2 ps after the second ECO round (44 endpoints, TNS -0.33 ns), in the training unit's multipliers (run T10, whole sign-off run); after the first round -52.6 ps (run T9), without ECO -62.5 ps (run T8b) | runs T10, T9 and T8b |
| Hold, top level | slack >= 0 | -3.1 ps at FF on one scan endpoint (u_front/mix_sum[0][37] SI) in both modes (run T10, whole sign-off run, with the partitions' views derated once); flat -8.7 ps at FF on 22 paths and -9.4 ps at SS on 4, from the partitions' output registers (own check flat_timing, run T10) | run T10 |
| Clock insertion / skew | <= 600 ps / <= 100 ps | flat at SS: 693.5 ps and 144.5 ps (means: top 568 ps, partitions 560 to 569 ps); TT 561 ps and 132 ps; FF 489 ps and 126 ps | run T7 with B3 (own check `clock_insertion`) |
| Detailed routing, partition | no violation | 0 after the route (62 min on eleven threads) and after each of three ECO rounds; sign-off routing, DRC and LVS pass | run B11 |
| Detailed routing, top level | no violation | 2 M4 spacing violations at two SRAM read-data pins, the same after the ECO rounds (run T10: 2,331 nets rerouted in 2 h 41 min, 41.5 GB peak); sign-off DRC (sampled windows) and LVS pass | runs T7 and T10 |
| Idle / partial-load power | <= 15% / <= 60% of full load | estimates 1.7% / 39.2% on the placed netlists without parasitics, with 68% of nets simulated (the check stops below 95%) | own check `power_ratio` |
| Flops behind clock gates | >= 90% | 99.65% over the cluster (final netlists) | run T7 with B3 (own check `clock_gated_flops`) |
| Macro enables low (idle, parked) | >= 99% of cycles | 100% in the idle and partial windows (RTL) | own check `macro_enable_low` |
| Static IR drop | <= 3% per rail at 1.25 x full load | partition 0.446% on VDD and 0.409% on VSS with ideal supplies on its pins (run B11, sign-off ir, within its 0.8%); top level 1.56% on VDD and 1.10% on VSS from the bump points, within sign-off's 1.6% for it (runs/ir_houstonia_svr.png) | runs B11 and T8b |
| SLVT share | <= 25% of cells | 22.08% over the cluster (top level 22.34%, partition 21.99%; final netlists) | run T7 with B3 (own check `slvt_share`) |
| Coverage | 90% of lines and branches | top level 99.2% / 99.0%, partition 100% / 100% | sign-off `coverage` in CI, commit 5825294 |
| Mutants | 85% of 30, 70% of 20 in control | top level 30 of 30, 15 of 20; partition 27 of 30, 19 of 20 | sign-off `mutants` in CI, commit 5825294 |
| Planned size, partition | 52,000 cells (1.5 x allowed) | 93,959 cells | RTL freeze |
| Planned size, top level | 36,000 cells (1.5 x allowed) | 134,543 cells | RTL freeze |

## What is closed and what is open

Closed:
- Specification, interface and design review documents (doc/).
- Bit-exact reference model with its self-check (model/), and the vectors it
  writes (tests/cases/).
- Full RTL of both levels, frozen at commit b956dec. Two changes since:
  in commit 5218e10, for a timing report (run T4), every unit gate's enable
  comes from top-level registers; in commit 1d765cb, training pairs each
  spectrum with its own block by lane and dealing order, and a register
  access that a core reset overtakes is carried out again after it. The
  top-level testbench passes all twelve runs on the RTL (fourteen tests,
  among them train_pairing and reset_core_ack, which fail on the RTL
  before commit 1d765cb), its model runs compare the output stream
  bit for bit, and it passes on the partition's synthesized netlist.
- Coverage and mutants run in CI at both levels.
- Four-state check that no control output is unknown after reset
  (tests/xcheck/), on the RTL.
- Constraints by mode for both levels, synthesis, fixed outlines, floorplan,
  power grid, scan-flop swap and stitching, and placement for both levels.
  Every internal path of both levels meets 888 ps at placement.
- Back-end stages as make rules for both levels (tree, global and detailed
  route under jemalloc, final database, GDS, hand-off views per corner, sign-off runs,
  `make signoff`), and the project's own checks (checks/) with their
  bad-input self-tests.
- The top level through detailed route, final database, GDS and its first
  whole sign-off run (run T7), with the flat own checks on the final
  netlists of both levels.
- The top level's supply mesh above its routing layers, completed by the
  final stage (flow/houstonia_svr/upper_grid.tcl): the ir item passes on
  run T8b, with the bump feed points on the five M9 straps under each pad;
  equiv and grid pass there too.
- The ECO stage through detailed routing at the top level (run T9): port
  buffers, slew, setup and hold repair, routed in 2 h 12 min with only the
  two router violations of run T7 left; nets whose old wire ends on a gcell
  line inside their own pin are routed anew first
  (flow/scripts/eco_split_nets.py).
- A second ECO round at the top level (stage eco2, run T10), on the first
  round's routing and its own extraction: launch clocks moved up their own
  trees within their gates where the capture clock comes earlier
  (flow/scripts/eco_skew.tcl; the moved nets are read without their stale
  extracted networks, flow/scripts/spef_drop_nets.py), hold repaired
  through the partitions' early views, routed with only the two router
  violations of run T7 left.
- The partition through three ECO rounds, routed with no violation, to a
  whole sign-off run in which every item but size passes (run B9, and run
  B10 built again from committed files on a new machine, with the same
  figures): slack, clocks (port skew and TT clock slew), electrical, drc,
  lvs, ir, rtl, equiv, routing, gatesim, power, coverage and mutants.
- Proofs by k-induction that the two control mutants of the training
  pairing that survive sign-off's mutant check change no output while the
  training streams keep their order, that order checked at u_train in
  every bench run, and a bad input on which the proof's claim fails
  (tests/formal, `make ci-formal`).
- Early copies of the partition's views (flow/scripts/early_view.py), with
  each output's earliest clock-to-output from the view sessions, for the top
  level's hold repair.
- The top level's tree stage: root gates on a trunk of their own from the
  clock port, stronger clock gates, the tree builder's padding measured and
  trimmed (flow/scripts/clock_balance.tcl), and the top's own tree delayed
  to the partitions' insertion (run T4).
- The order of `make signoff`'s stages from an empty build: the placed
  partition's views that the top level is placed on have names of their own and are declared,
  the link to the final abstract is a stage, and each level's sign-off
  runs even when the other failed; `make ci` checks the plan from an
  empty build and after a finished partition (tests/flow_order.sh).
  Runs B12 and T16 ran its stages through B12's GDS, views and whole
  sign-off run and through T16's global route, with the figures of B11
  and T15.
- The top level's global route, resistance-aware in every call
  (flow/houstonia_svr/global_route.tcl): no overflow, and on run T14's
  tree setup +0.16 ps and hold -2.71 ps after its repair (global-route
  parasitics), where the stock router's detours had left its repair
  unfinished.

Open, each listed with its figure in `tb/pending` (the one list of open items):
- The layout of the mended top-level RTL (commit 1d765cb) and a whole
  sign-off run at the top level on it. Run T15 reached its global route
  (setup +0.16 ps and hold -2.71 ps (TNS -3.37 ps, 1,932 hold buffers), no
  overflow), and its databases were lost with the machine; run T16, from
  an empty build, stands after its global route with T15's figures. The
  detailed route, two ECO rounds, final stage, sign-off and the flat own
  checks have not run on the mended RTL, and `make signoff` has not run to
  its end from an empty build. Until they have, the delivered layout is run T10's, of the RTL
  before that commit, with both faults. The crossings item has not run on
  the register port's new core-reset synchronizers (their entries are in
  the sign-off configuration), since it reads the top level's final
  database.
- The top level's closure: setup -26.2 ps at SS on 44 endpoints, hold
  -3.1 ps at FF on one scan endpoint, and 5 and 4 data slews after the
  second ECO round (run T10). The worst setup register could move its clock
  only 28 ps (its own inputs' slack bounds it), and the repair session's
  estimate was 26 ps optimistic, since the nets it adds have no parasitics
  there.
- Hold across the partition edge, flat: the own check flat_timing on run
  T10's netlists reads hold -8.7 ps at FF on 22 paths and -9.4 ps at SS on
  4 from the partitions' output registers into the top level (170 and 42
  before the second round); the early views with 10 ps of margin fell short
  on them, for a cause not yet traced.
- The rtl item at the top level (the partition's passes since run B5,
  and in run B7): synthesis made register arrays that are
  written whole into memories, widened them and named their flops by the
  wide word (the top level's u_train.step_value[8] of 34 bits became
  step_value[0][0..135] and [1][0..135]; the partition's two-word arrays in
  u_bin became one word each), which the check does not pair with the
  RTL's; what they feed then differs (top level 6,767 registers, run T8b;
  partition 263, run B4). Synthesis now maps such arrays early (commits
  d90f6ee and b9b7e90) and the flops keep the RTL's word and bit; the
  top level's item has not yet been run on a netlist so made. equiv passes.
- Clock insertion and skew, flat: 693.5 ps and 144.5 ps at SS against 600
  and 100 (run T7 with B3); the top's TT clock slew (376 pins). The
  partition's clocks item passes (run B9).
- Cell counts far above the plan (see runs/placement.rst for the cause).
- Power ratios on final netlists.
- A register access overtaken by a core pulse shorter than two clk_core
  cycles can complete as it stood before the reset when its reg_ack rises
  at the third clk_reg edge after rst_core_n falls, one edge later than
  for longer pulses (17 of 20,160 points of a scratch sweep of reset start
  and length). The interface states it; reset_core_ack sweeps pulses of 2
  to 21 cycles only.
- TRAIN_LATENCY read 3 cycles under a scratch bench's own count of the
  training latency in 249 of 255 updates and 8 under in the other 6, the
  same before and after commit 1d765cb: the fixed front-end latency that it
  adds does not hold while the input stalls.
- The workload run is now about 255 segments (98 before), which makes the
  gate-level runs of gatesim and the power_ratio check about 2.5 times
  longer; neither has run on it.
- Mutant survivors. Two of the top level's five control survivors in CI
  (commit 5825294) are in the training pairing: number 98 inverts the
  earlier lanes' flag in lane 1's spectrum end test, so that a spectrum kept
  from lane 1 marks its end at its first beat, and number 105 inverts bit 0
  of lane 0's block number where block_kept is read. No port-level
  stimulus reaches either. Both act only where a block's results reach the
  training unit before its spectrum has ended, or where a block's decision
  is left from a block that lost a stream, and, read from their RTL, the
  partitions, dealer and merge produce neither (a partition starts its inverse transform only
  after the bin pass, every training block brings both streams, and a core
  reset or self-test clears all of them together). tests/formal proves, by
  k-induction on svr_train (smtbmc with Yices, depth 3), that each mutant
  changes no output under that order as an assumption, shows that mutant
  105 does change what is kept within four cycles once the order is
  dropped, and checks the order at u_train in all twelve bench runs
  (`make ci-formal`). The order check fails on a scratch copy of the RTL
  whose spectra come 2,048 cycles late (workload, parking with
  train_pairing, and both training model runs). Sign-off's mutant check
  still counts both as survivors. The other three are the twiddle
  register's enable stuck on, a unit gate's hold count one longer and the
  training transform's start guard stuck open, which leave every port
  trace unchanged. The partition's survivors in the same CI run are one
  control mutant (the read-modify-write mask's condition inverted) and
  three others (a unit gate's enable stuck on, a reset term inverted, a
  bank's self-test flag stuck on). At the top level, the root gate's hold pause (one
  partition's bank schedule a cycle late) is caught since commit ddad599:
  the idle run enables one lane at a time and requires every lane to take
  and return samples in the same cycles as lane 0. In earlier samples two
  of the partition's mutants changed only a lone block's
  latency (about 100 cycles slower, or some blocks faster) and act on all
  four partitions alike, so the lane comparison cannot see them; the
  specification gives no exact block latency that a test could hold.

## Use

The tools are the installed ones: OpenROAD-flow-scripts with Yosys and
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 with NumPy and pytest, jemalloc
(Debian package libjemalloc2, which detailed routing loads in place of glibc's
malloc to keep its memory within 47 GB), and the machine's `signoff` command, which is this project's sign-off and is needed
for `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): the model self-check, the four-state check, sign-off's design, bench, coverage and mutant checks on both levels, the training stream order in every bench run and the proofs on it (`make ci-formal`), the partition through placement with the flow's checks, early sign-off on both levels and the floorplan check. It took 2,235 s in a clean clone of commit becf5dd (beside the partition's first ECO round), set by synthesis and the mutant checks; it also runs the flow's generators on small inputs and the check that the plan of `make signoff`, from an empty build and after the partition, reads only views made before the command that reads them (`make ci-flow-scripts`, tests/flow_order.sh) |
| `make place` | Both levels through detailed placement, databases under build/ |
| `make signoff` | Each level to GDS with its hand-off views and its sign-off run, then the project's own checks; each of the three runs even when one before it failed, and the target fails if any did. The partition goes through three ECO rounds (`make eco-part`, `eco2-part`, `eco3-part`). The top level is synthesized and placed on the early abstract and slow timing model of the placed partition (`make abstract-part`: svr_partition_placed.lef and .lib), linked to the partition's final abstract once its views exist (`make link-top`: linked.odb), and goes from there through its tree, routes and two ECO rounds on the final views. Each stage's thread count is set in the Makefile and mk/backend.mk (PART_CORES 8, TOP_PLACE_CORES 4, TOP_CORES 8, ROUTE_CORES 11, TOP_DRT_CORES 12, TOP_ROUTE_CORES 8), since placement, repair and routing depend on it. The top level's detailed route needs the machine alone (43.4 GB at the peak of a twelve-thread trial of run T14's first iteration) |
| `make own-checks-timing`, `make own-checks-simulation`, `make check-twiddle-sign` | The project's own checks on the final databases (and `...-selftest`, `selftest-twiddle-sign` for their bad inputs); `make own-checks` runs them all |
| `make pictures` | The layout pictures in runs/ |
| `signoff run signoff/houstonia_svr.toml` | The full sign-off run of the top level (also `signoff/svr_partition.toml`) |
| `python3 model/gen_cases.py` | Rewrites the test vectors in tests/cases/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Top-level testbench, simulation models of the kit's SRAM and clock-gate cells, the list of open items |
| model/ | Reference model, vector generator and self-check |
| tests/ | Vectors, unit benches, the four-state check, the floorplan check, the training stream order and its proofs (formal/) |
| flow/ | Constraints and flow scripts by level; flow/retired/ holds inputs of earlier layouts' ECO routing, outside the build and CI |
| mk/ | Make rules of the back end, the project's own checks and CI's coverage |
| checks/ | The project's own checks on the final databases and netlists |
| signoff/ | Sign-off configurations and the locked limits |
| doc/ | Specification, interface and design review |
| runs/ | Run records and layout pictures |
