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

![Placed cluster (run 5): four partitions (grey) around the top level's strip, its SRAMs in blue](runs/houstonia_svr_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size with all 24 macros, and the RTL passes its testbench. Clock trees,
routing, GDS and the full sign-off run are the next stage.

## Targets

Figures come from the runs named in the source column (the partition's run 4 on commit 5a1cd1e, the top level's run 5 on commit 8ae16e9, the bench on commit b218880), as runs/placement.rst records. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and placement
parasitics; the SRAMs have only a typical view, so every slack is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 512 new samples per polarization | at most 1,100 cycles | 993 cycles (training on) | bench `+test=workload` |
| Training block to taps in use | at most 4,400 cycles | 4,284 cycles (worst of blocks 0, 16, 32) | bench `+test=workload` |
| Setup at SS, partition | slack >= 0 at 888 ps | 0 ps (no failing endpoint) after global placement with repair | runs/placement.rst, run 4 |
| Setup at SS, top level | slack >= 0 at 888 ps | -329 ps after global placement with repair (front end's input stage) | runs/placement.rst, run 5 |
| Hold at SS and FF | slack >= 0 | not run (no clock tree yet) | |
| Clock insertion / skew | <= 600 ps / <= 100 ps | not run (no clock tree yet) | |
| Idle / partial-load power | <= 15% / <= 60% of full load | not measured | |
| Flops behind clock gates | >= 90% | not measured | |
| Macro enables low (idle, parked) | >= 99% of cycles | checked for idle partitions in the partition unit bench; not measured as a figure | tests/unit/svr_partition_run.sh |
| Static IR drop | <= 3% per rail at 1.25 x full load | not run | |
| SLVT share | <= 25% of cells | 22.9% over the cluster (partition 23.0%, run 4; top level 22.6%, run 5) | runs/placement.rst |
| Planned size, partition | 52,000 cells (1.5 x allowed) | 93,959 cells | runs/placement.rst, run 4 |
| Planned size, top level | 36,000 cells (1.5 x allowed) | 130,258 cells | runs/placement.rst, run 5 |

## What is closed and what is open

Closed:
- Specification, interface and design review documents (doc/).
- Bit-exact reference model with its self-check (model/), and the vectors it
  writes (tests/cases/).
- Full RTL of both levels. The top-level testbench passes all twelve runs on
  the RTL, and its model runs compare the output stream bit for bit.
- Four-state check that no control output is unknown after reset
  (tests/xcheck/), on the RTL.
- Constraints by mode for both levels, synthesis, floorplan, power grid,
  scan-flop swap and stitching, and placement for both levels.

Open, each listed with its figure in `tb/pending` (the one list of open items):
- Setup timing of the top level after placement (-329 ps in run 5, in the front end's input stage); the partition meets 888 ps at placement (run 4), before its clock tree and routing.
- Cell counts far above the plan (see runs/placement.rst for the cause).
- Clock trees, routing, GDS, hand-off views and the full sign-off run.
- Coverage, mutants in CI, gate-level simulation, power ratios, clock-gating
  share, enable rates, IR maps and flat timing across the hierarchy.

## Use

The tools are the installed ones: OpenROAD-flow-scripts with Yosys and
OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the
machine's `signoff` command, which is this project's sign-off and is needed
for `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): the model self-check, the four-state check, sign-off's design and bench checks on both levels and its mutant check, the partition through placement with the flow's checks, early sign-off on both levels and the floorplan check. It takes about 40 minutes on 15 cores, set by synthesis and the mutant check |
| `make place` | Both levels through detailed placement, databases under build/ |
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
| signoff/ | Sign-off configurations and the locked limits |
| doc/ | Specification, interface and design review |
| runs/ | Run records and layout pictures |
