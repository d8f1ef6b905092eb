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

![Placed cluster (run 7): four partitions (grey) around the top level's strip, its SRAMs in blue, the channels between north and south partitions kept empty](runs/houstonia_svr_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size with all 24 macros, the RTL is frozen and passes its testbench,
the partition's detailed route ran to 1,531 violations, every one at its
port pins, and was stopped unfinished (run B1), and the top level is through
its clock tree and global routing (run T4, no overflow). The partition has
run again from its floorplan with the pin fix and a shorter tree through
global routing (run B2, no overflow). Neither level has a routed database,
GDS or whole sign-off run yet.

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
figures are from the frozen RTL, and coverage and mutants from the last
bench on commit 94c29da, two training-unit commits before the freeze. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV; the SRAMs have only a typical view,
so every slack is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 512 new samples per polarization | at most 1,100 cycles | 993 cycles (training on) | bench `+test=workload` |
| Training block to taps in use | at most 4,400 cycles | 4,287 cycles | bench `+test=workload` |
| Setup at SS, partition | slack >= 0 at 888 ps | -9.6 ps (one endpoint) after global route, SS and FF together | run B2 |
| Hold, partition | slack >= 0 | +9.1 ps after global route, SS and FF together | run B2 |
| Setup at SS, top level | slack >= 0 at 888 ps | -252.6 ps after global route: the training unit's gate enable (-315 ps on placement parasitics), `stokes_valid` to an enable, twelve `scan_out` ports in the functional mode | run T4 |
| Hold, top level | slack >= 0 | -3.4 ps after global route (15 scan inputs, -23.5 ps on placement parasitics) | run T4 |
| Clock insertion / skew | <= 600 ps / <= 100 ps | partition 536 ps / 114 ps at SS (B1), 470 ps / 120 ps with the new tree stage (B2, not routed); top registers balanced to a mean of 660 ps (partition pins 250 ps + B1's mean insertion 410 ps) | runs B1, B2 and T4 |
| Detailed routing, partition | no violation | 1,531 from the fifth iteration on, all at the 48 nm port squares (1,509 rect-only, 22 spacing); stopped in the eighteenth | run B1 |
| Idle / partial-load power | <= 15% / <= 60% of full load | estimates 1.7% / 39.2% on the placed netlists without parasitics, with 68% of nets simulated (the check stops below 95%) | own check `power_ratio` |
| Flops behind clock gates | >= 90% | 99.8% over the cluster (placed views) | own check `clock_gated_flops` |
| Macro enables low (idle, parked) | >= 99% of cycles | 100% in the idle and partial windows (RTL) | own check `macro_enable_low` |
| Static IR drop | <= 3% per rail at 1.25 x full load | not run (no whole sign-off run) | |
| SLVT share | <= 25% of cells | 23.3% over the cluster (partition 23.1%, run 6; top level 23.9%, run 7) | runs/placement.rst |
| Coverage | 90% of lines and branches | top level 99.1% / 98.9%, partition 100% / 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants` |
| Planned size, partition | 52,000 cells (1.5 x allowed) | 93,959 cells | RTL freeze |
| Planned size, top level | 36,000 cells (1.5 x allowed) | 134,543 cells | RTL freeze |

## What is closed and what is open

Closed:
- Specification, interface and design review documents (doc/).
- Bit-exact reference model with its self-check (model/), and the vectors it
  writes (tests/cases/).
- Full RTL of both levels, frozen at commit b956dec. The top-level testbench
  passes all twelve runs on the RTL, its model runs compare the output stream
  bit for bit, and it passes on the partition's synthesized netlist.
- Coverage and mutants meet sign-off's bars and run in CI.
- Four-state check that no control output is unknown after reset
  (tests/xcheck/), on the RTL.
- Constraints by mode for both levels, synthesis, fixed outlines, floorplan,
  power grid, scan-flop swap and stitching, and placement for both levels.
  Every internal path of both levels meets 888 ps at placement.
- Back-end stages as make rules for both levels (tree, global and detailed
  route, final database, GDS, hand-off views per corner, sign-off runs,
  `make signoff`), and the project's own checks (checks/) with their
  bad-input self-tests.
- The top level's tree stage: root gates on a trunk of their own from the
  clock port, stronger clock gates, the tree builder's padding measured and
  trimmed (flow/scripts/clock_balance.tcl), and the top's own tree delayed
  to the partitions' insertion (run T4).

Open, each listed with its figure in `tb/pending` (the one list of open items):
- Clock insertion. The partition's two gating levels in series, each with a
  tree under it, keep its registers up to 536 ps from its pin (B1; 470 ps
  with the new tree stage in B2, 372 ps at most in a trial with one gating
  level), and the top balances its registers to that: 660 ps on average at
  SS against the 600 ps limit. runs/signoff-partition.rst has the trials.
- The training unit's gate enable (-315 ps): the raw request that opens the
  gate in the same cycle arrives from registers clocked about 300 ps after
  the gate. This needs an RTL change.
- The partition's detailed route ends with 1,531 violations at the 48 nm
  port squares, which the flow's pin placement now draws at the wire width
  (commit dbcc35a, after run B1). The partition's `scan_en` is one net of
  10,946 pins in B1; the global-route stage now buffers it (commit f4bf14d).
- The top level's detailed route, GDS and whole sign-off run, and the
  partition's whole sign-off run, with every check that needs them.
- `scan_out` in the functional mode (-253 to -20 ps after the top's tree).
- Cell counts far above the plan (see runs/placement.rst for the cause).
- Power ratios, IR maps, flat timing and scan shift on final netlists (scan
  shift passes on the placed netlists of both levels).
- Two mutants survive (a root gate's hold pause and an operand reload that
  rewrites the same values); three control mutants survive without an effect
  at any port.

## Use

The tools are the installed ones: OpenROAD-flow-scripts with Yosys and
OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the
machine's `signoff` command, which is this project's sign-off and is needed
for `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): the model self-check, the four-state check, sign-off's design, bench and coverage checks on both levels and its mutant check, the partition through placement with the flow's checks, early sign-off on both levels and the floorplan check. It took 1,645 s in a clean clone of commit 42f9cd7, set by synthesis and the mutant check |
| `make place` | Both levels through detailed placement, databases under build/ |
| `make signoff` | Both levels to GDS with their hand-off views, then sign-off of each level and the project's own checks |
| `make own-checks-timing`, `make own-checks-simulation` | The project's own checks on the final databases (and `...-selftest` for their bad inputs) |
| `make pictures` | The layout pictures in runs/ |
| `signoff run signoff/houstonia_svr.toml` | The full sign-off run of the top level (also `signoff/svr_partition.toml`) |
| `python3 model/gen_cases.py` | Rewrites the test vectors in tests/cases/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Top-level testbench, simulation models of the kit's SRAM and clock-gate cells, the list of open items |
| model/ | Reference model, vector generator and self-check |
| tests/ | Vectors, unit benches, the four-state check, the floorplan check |
| flow/ | Constraints and flow scripts by level |
| mk/ | Make rules of the back end, the project's own checks and CI's coverage |
| checks/ | The project's own checks on the final databases and netlists |
| signoff/ | Sign-off configurations and the locked limits |
| doc/ | Specification, interface and design review |
| runs/ | Run records and layout pictures |
