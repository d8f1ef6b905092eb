Partition back end and sign-off runs
====================================

Each row is one pass of the partition's back end (``make cts-part``,
``route-part``, ``final-part``, ``gds-part``, ``views-part``) from the
placed database of the partition's run 6, to be followed by the whole
sign-off run on its result. Slack is the worst over the slow (SS) and fast (FF) corners
loaded together, with 5% OCV; the SRAMs have only a typical view with 10%
derate, so every slack here is an estimate. The runs use eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - GRT overflow
     - Router violations
     - Insertion / skew at SS (ps)
     - Cells
   * - B1, clock tree
     - cts
     - -0.1 / -0.2
     - -26 / -512
     -
     -
     - 462 mean, 590 max / 374 over both corners
     - 113,964 with 9,855 hold buffers
   * - B1, global route
     - global route
     - -22 / -25
     - -58 / -318
     - 0
     -
     -
     - 116,910
   * - B1, global route, SS alone
     - global route, placement parasitics
     - -2.8 / -2.8
     - -16.8 / -104 (scan inputs)
     - 0
     -
     - 423 to 536, mean 465 / 114
     - 116,910
   * - B1, global route, FF alone
     - global route, placement parasitics
     - +115 / 0
     - -2.8 / -4.0
     - 0
     -
     - 243 to 351, mean 273 / 107
     - 116,910
   * - B1, detailed route
     - killed at 60% of the first iteration (27 GB)
     -
     -
     -
     - 11,660 when killed
     -
     -
   * - B2, global route
     - global route
     - -9.6 / (flow report)
     - +9.1 / 0
     - 0
     -
     - 350 to 470, mean 399 / 120 (tree stage, placement parasitics)
     - 21,951 um2
   * - B2, final (from the routed database)
     - whole sign-off run
     - met at every corner and mode
     - -1.27 / -1.27 at FF
     - 0
     - 0 after seven iterations
     - 264 to 433, mean 347 / 168 (slow view)
     - 86,512 without buffers and ties
   * - B3, rebuild of B2 (twelve routing threads)
     - whole sign-off run (final from the routed database)
     - as B2 through global route (-9.6)
     - see the record below
     - 0
     - 0 after seven iterations
     - as B2 (slow view)
     - 21,951 um2 after global route

Run B1: first pass
------------------

The first pass took the placed database as it stood (97,012 cells, WNS 0 at
SS with ideal clocks) through every stage with the tree builder's own
clustering.

Clock tree
~~~~~~~~~~

The macros' clock pins are taken off the tree before it is built and given
a buffer each afterwards, fed from the net of the ungated tree that brings
them nearest the registers' mean arrival. Hung straight on the nearest leaf
net instead, in a trial on CI's placement (no timing repair), the banks'
clock pins were 70 um from their driver, at 719 ps against registers at
231 to 597 ps. With a buffer of
their own they sit at 478 to 495 ps against a mean of 462 ps::

    Macro clock u_bank0/u_macro/clk fed from clkbuf_0_clk_core_regs: arrival 479 ps, registers' mean 462 ps
    Macro clock u_tap_ram/u_macro/clk fed from clkbuf_1_1_0_clk_core_regs: arrival 486 ps, registers' mean 462 ps

The insertion is high because the tree has three gating levels in series.
The unit gates (engine, bin unit, port logic) sit about 100 ps from the
clock pin, and the bin unit's gate alone drives 2,583 flops and 15
synthesized gates over most of the partition, so its own tree is six to
eight buffers deep before the second level of gates and their short trees.
The unit gates' enables are launched from flops at about 520 ps into gates
clocked at about 100 ps, which is where setup began after the tree::

    0* ... -257.963 ... 153 | u_gate_port.u_icg/ENA

Timing repair closed that (sizing and Vt swaps on the enable's OR tree) and
every other setup path to -0.1 ps. Hold repair at the fast corner added
9,855 buffers (4.9% of the area) for 5,928 failing endpoints, most of them
register pairs on different gated branches and the port registers, whose
input delay counts from the mean arrival.

Global route
~~~~~~~~~~~~

Global routing converged with no overflow after its extra iterations, with
M2 and M3 at 46% and M4 to M6 at 11 to 21% of their derated capacity::

    M2              719015        329460           45.82%             0 /  0 /  0
    M3              990194        462301           46.69%             0 /  0 /  0
    Total          3854501       1118872           29.03%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:09:16

On routing parasitics setup opened at -92 ps and hold at -177 ps, the hold
misses on scan inputs (``u_fft/bank_wdata[183]$_DFFE_PP_/SI``), where the
chain joins flops of different gated branches. Repair took setup to -22 ps
(one input register, ``u_ctl/din_data_q[5]``, whose capture clock comes
through the ungated branch's chain of twelve delay buffers) and hold to
-58 ps, and left scan inputs that it could not mend within its margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 65 hold buffers.

Hold repair on routing parasitics took 35 of the stage's 62 minutes for
those 65 buffers, and pin access before routing another 12.

Timed again one corner a session, as sign-off does, on placement
parasitics, the globally routed partition misses setup by 2.8 ps at SS on
``u_ctl/din_data_q[5]`` and hold by 16.8 ps at SS and 2.8 ps at FF, all on
scan inputs but one SRAM data pin (``u_bank2/u_macro/wd_in[56]``, -0.7 ps).
Insertion is 536 ps at most at SS, inside the 600 ps limit, but the skew of
114 ps (SS) and 107 ps (FF) is over the 100 ps limit::

    INSERTION slow min 423 mean 465 max 536 skew 114 (10882 sinks)
    INSERTION fast min 243 mean 273 max 351 skew 107 (10882 sinks)

Detailed route
~~~~~~~~~~~~~~

The first detailed route stopped at once on an option that this OpenROAD
no longer takes (``[ERROR DRT-0509] -bottom_routing_layer is deprecated``),
so the stage now sets its layers as global routing did. The second was
killed by the machine's memory limit 30 minutes in, during the first
iteration, while other jobs held about 20 GB::

    Out of memory: Killed process 27122 (openroad.bin) total-vm:20120480kB, anon-rss:19200212kB

It was started again with the top level's tree stage stopped, to leave it
the memory, and was killed the same way 60% into its first iteration, at
27 GB, when the other jobs on the machine grew again::

    Completing 30% with 5982 violations.
    elapsed time = 00:14:21, memory = 23676.71 (MB).
    Completing 60% with 11660 violations.
    elapsed time = 00:32:51, memory = 26247.03 (MB).
    Out of memory: Killed process 5365 (openroad.bin) total-vm:27808088kB, anon-rss:26971140kB

The router needs about 30 GB at eight threads for this partition (117,000
instances, and ``scan_en`` with 10,946 pins), so it must run while the
machine has that free. The first iteration would have taken about 55
minutes. B1 therefore ends at global route, and no routed database, GDS,
final views or sign-off run came from it. The final stage and the GDS
stream were run on a copy of the global-route database instead, to prove
the scripts before the next pass (the copy has no detailed wires, so
nothing about its layout is a result).

What failed or went unchecked in B1: detailed routing (memory), antenna
repair and check, fill, extraction, the GDS, the final views and the whole
sign-off run of the partition.

Top level, run T1: clock tree
-----------------------------

The top level's tree was built on the placed database of the top's run 6
(139,935 cells, WNS -119 ps with ideal clocks) against trial views of the
partition written from B1's tree stage, with placement parasitics (SS
insertion 345 to 491 ps). The tree builder balances the top's registers
to the partitions' clock pins plus their insertion, and it did so with 309
delay buffers::

    [INFO CTS-0037] Total number of delay buffers: 309
    Macro clock u_train/u_master_ram/u_macro/clk fed from u_train/delaybuf_41_clk_core: arrival 840 ps, registers' mean 829 ps
     438.77  921.78 latency

The partitions' clock pins come 327 ps after the clock port and the root
gates' clock pins 192 ps after it, so the top's registers sit at 829 ps on
average at SS, far over the 600 ps limit. The root and unit gates' enables
then run from registers at about 900 ps into gates clocked at about 190 ps,
so setup after the tree opened at -454 ps on a unit gate's enable
(``u_clocks.u_front_gate.u_icg/ENA``). The stage was stopped in its setup
repair to free memory for the partition's detailed route.

Neither level can meet the insertion limit this way. The plan gives 250 ps
to each partition's clock pin and 280 ps inside it, and we have 327 ps and
about 470 ps. Inside the partition most of the insertion is the unit gates'
own trees. The bin unit's gate drives 2,583 flops and 15 synthesized gates
across most of the partition, and the tree builder's binary trees put six to
eight buffers below it before the second level of gates. The next step is
to clone each unit gate close to its groups of sinks (one clone for each
region of about 300 flops), so that every gate's tree is two or three
buffers deep, and to drive the top's root gates from a trunk of their own
instead of the balanced macro tree.

A second tree (T2, with the root gates swapped to ICGx4 in SLVT as the top's
tree stage now does, and the leaf clusters of the common stage) brought the
partitions' clock pins to 233 ps and the top's registers to 719 ps on
average and 808 ps at most at SS. That is still over the limit by the
partitions' own insertion, and setup after the tree still opened at -450 ps
on the front end's unit gate enable. T2 ran in a scratch folder and was
stopped in its setup repair::

    Macro clock u_train/u_master_ram/u_macro/clk fed from clkbuf_leaf_6_train_clk: arrival 739 ps, registers' mean 719 ps
     374.23  808.44 latency

A trial on the placed partition tested the first half of that. The bin
unit's gate was cloned 16 times by location (about 160 sinks each), and the
tree built as in the stage. The clones' own trees were shallow, but the tree
builder then padded every branch to the deepest one left, the engine gate's
branch through its synthesized gates (130 ps to the gate, 370 ps below it),
and clocked the clones at 410 ps::

    Q 0.5 491.752686
    MAX 542.813049 MEAN 490.81207404514197
    ICG u_gate_bin.u_icg 410.288116
    ICG u_gate_fft.u_icg 130.602081

So the insertion rose from 467 to 491 ps on average. Cloning can only help
if every deep branch is cut at once, the synthesized gates under the
engine's gate too, and even then two gating levels in series each keep a
tree of their own. That has not been tried yet.

Partition, run B1: third detailed route
---------------------------------------

The detailed route of B1's globally routed database was started a third
time with eight threads while the machine was otherwise quiet (``make -o
build/svr_partition/global_route.odb route-part``; this database predates
the leaf-cluster setting now committed in the tree stage). Its first
iteration ended after an hour at 32 GB::

    [INFO DRT-0199]   Number of violations = 33039.
    [INFO DRT-0267] cpu time = 07:41:09, elapsed time = 01:01:29, memory = 30747.09 (MB), peak = 32200.06 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

Its second iteration had reached 20% after 13 minutes, still at 33,039
violations, when the run was stopped so that the work could be landed, so it
has no result here. At this rate the partition's detailed
route needs about two hours and 32 GB on eight threads, and it has to be
started with that much memory free.

Top level, run T3: tree stage
-----------------------------

The top level's tree stage ran whole in ``build/houstonia_svr`` on the
placed database of run 7 (every internal endpoint met with ideal clocks)
and the trial partition views of B1's tree stage, with the root gates
swapped to ICGx4 in SLVT (``make -o ... cts-top``). The tree builder
balanced the top's registers to the partitions' pins plus their insertion,
so they arrive far over the limit and far apart::

     345.86         network latency u_train/u_arith/total_direct_im[0][6]$_DFFE_PP_/CLK
             841.73 network latency u_merge/lane_count[1][1]$_SDFF_PN0_/CLK
     345.86  841.73 latency
             495.87 skew

Setup after the tree opened at -496 ps on the training unit's gate enable,
launched from registers clocked late into a gate clocked early, and repair
took it to -325 ps. Hold repair inserted 19,280 buffers and left -115 ps::

    final |  5 | 1014 | 100 | 0 | 87 | +0.0% | -324.621 | -1970.7 | -1100.7 | 24 | u_clocks.u_train_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 19280 hold buffers.
    worst slack max -326.89
    worst slack min -115.39
    Design area 168019 um^2 92% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7, placed (ideal clocks)
     - Run T3, after the tree and repair
   * - Setup WNS (ps)
     - -141 (scan_out only)
     - -327 (unit gate enables)
   * - Hold WNS (ps)
     - not timed
     - -115
   * - Top registers' insertion at SS (ps)
     - ideal
     - 346 to 842
   * - Hold buffers
     - none
     - 19,280

Both follow from the partitions' own insertion, about 470 ps against the
280 ps planned: the top's registers are held back to meet the partitions'
flops, and the root and unit gates that stay early then see late enables.
The next pass makes the partition's gated trees shallow first, and drives
the root gates from a trunk of their own, before the top's tree is built
again. The tree database of T3 was kept for inspection and is not routed.

A correction to the T3 figures above: with the slow and fast corners loaded
together, ``report_clock_latency`` gives the fast corner in its min column
and the slow one in its max column, so "346 to 842 ps" is FF's earliest
against SS's latest. The trials below measure one corner (SS) alone.

Partition tree trials (SS, placement parasitics)
------------------------------------------------

Each trial builds the tree alone on the placed partition of run 6, with the
SRAM clock pins off the tree as in the stage, and reads every register's
clock arrival (scratch scripts; nothing committed changed). The stage's
tree of B1 has the unit gates' clock pins at about 110 ps, the ICGx1 unit
gates take 70 to 95 ps to drive their trees, the 65 register gates from
synthesis sit 5 to 11 buffers down at 289 to 440 ps, and the tree builder
pads the ungated registers with ten delay buffers to meet them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Min / p10 / mean / p90 / max (ps)
     - Clock buffers
   * - A0, the stage's settings
     - 453 (p10) / 466 / 477 / 507
     - 1,789
   * - B, unit gates ICGx4 and register gates ICGx2 in SLVT, unit gates
       cloned by region (bin 6, engine 3, port 2, k-means of their sinks)
     - 390 (p10) / 407 / 432 / 452
     - 1,835
   * - C, B with the builder's padding trimmed (flow/scripts/clock_balance.tcl)
     - 373 / 390 / 405 / 420 / 452
     - 1,831

A fourth trial (D) tests one gating level in series: each of the 65
register gates under a unit gate takes the unit's enable into its own
through an AND2 and hangs on the unit gate's clock net, so that every
register sees one gate; with B's gates and clones and the trimming,
``Merged 65 register gates onto their unit gates' clock``::

    TRIAL insertion min 291.2 p10 306.4 mean 334.5 p90 367.4 max 372.0 over 10877 sinks

The clock each register gets is the same: a register gate opened under a
closed unit gate passes no edge either way, since both enables are latched
in the same low phase. This is a netlist change, so it goes into synthesis
or the RTL with a review, not into a tree script.

So stronger and cloned gates take about 60 ps off the partition's insertion,
still 120 ps over the 280 ps planned: two gating levels in series, each with
a tree of its own under it, stay about 400 ps deep on this outline; one
level (D) gives 372 ps at most. None of this is in the routed partition
below, which keeps B1's tree.

Top level, run T4: tree stage with a trunk, stronger gates and trimming
-----------------------------------------------------------------------

Trials of the top's tree alone on run 7 (SS, placement parasitics, root
gates and SRAMs off the builder's net) told the builder's share from the
partitions'. The builder's own tree of the top spreads the registers over
190 ps, since its padding of the ungated and shallow branches overshoots;
``-balance_levels`` changed nothing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Min / p10 / mean / p90 / max (ps)
   * - Stock gates, builder only
     - 496 / 528 / 593 / 644 / 688
   * - Stock gates, padding trimmed (72 delay buffers taken out)
     - 496 / 528 / 575 / 609 / 662
   * - Root and unit gates ICGx4, register gates ICGx2 (SLVT), trimmed
     - 439 / 464 / 504 / 527 / 576

The tree stage (``flow/houstonia_svr/cts.tcl``, commit 1fe4c72) now does
the last of these, and then builds the root gates' trunk from the clock port
(a repeater, a midpoint between the north and south gate pairs, one buffer
for each pair) and delays the top's own tree at its root until its
registers' mean arrival meets the partitions' pins plus their views' mean
insertion::

    Clock gates: 10 root and unit gates to ICGx4 SLVT, 226 register gates to ICGx2 SLVT
    Clock balance: 26 delay buffers taken out; mean arrival 491 ps
    Root trunk: port (251.2, 0.0), midpoint (245.8, 188.3), north pair at 291.6, south pair at 85.0 um
    Top tree: registers' mean 493 ps; target 659 ps (partition pins 250 ps + mean insertion 410 ps)
    Top tree: 5 delay stages, registers' mean 660 ps against 659 ps

After repair and 15,022 hold buffers (T3: 19,280)::

    final |  5 | 761 | 35 | 0 | 32 | +0.0% | -313.056 | -327.3 | -1914.9 | 18 | u_clocks.u_train_gate.u_icg/ENA
    worst slack max -315.19
    worst slack min -51.10
    Design area 167678 um^2 91% utilization.

Timed again on the saved database (both corners, placement parasitics), the
misses fall in a few classes:

- Setup, 20 endpoints: the training unit's gate enable (-315 ps, launched
  in partition 2 and reaching the gate through the raw request that the
  gate alone sees), ``stokes_valid`` to the same kind of enable (-135 ps),
  eleven ``scan_out`` ports in the functional mode (-253 to -20 ps), and
  two internal endpoints (-21 and -5 ps).
- Hold, 183 endpoints, all but one on scan inputs (SI) between registers
  of different gated branches (-50 ps at worst).

The enable misses are structural: the unit gate sits above its unit's deep
gated tree, so its clock is about 300 ps earlier than the registers that
launch the request. The RTL lets the raw request open the gate in the same
cycle; the fix belongs in the RTL (a request registered a cycle earlier, or
the gate opened from an earlier registered condition), with this report as
its reason. Two weaknesses of this stage were found afterwards: repair swapped
the RVT delay chain to SLVT, whose five stages then take 13 ps each against
the 33 ps or so they were placed for, so the chain gives about 100 ps less
than its target (not measured at the registers); and the scan enable was left as one net
(below).

Top level, run T4: global route
-------------------------------

The first attempt stopped in pin access: the router found no access point
on the partitions' pins (``[ERROR DRT-0073] No access point for
u_part0/bist_active (svr_partition)``, one line for each instance). A case
with one partition instance and nothing else failed the same way for every
pin it connected, wherever the instance stood, and passed once the pin
shapes were 24 nm wide: the pin placer draws 48 x 48 nm squares on M4, whose
width table has no 48 nm entry. The abstract now narrows each signal pin to
the layer's width inside the drawn square (``flow/scripts/abstract_pins.py``,
run by abstract.tcl and views.tcl), and the tree database of T4 was relinked
to it through DEF (``make relink-top RELINK_STAGE=cts``; 167,006 instances
and 161,112 nets came back).

The second attempt passed pin access and then stalled in the router's
overflow passes, more than ten minutes in its sixth, on ``scan_en``: held at
0 by case analysis in the flow, it had been left as one net of 17,232 pins
(``[WARNING GRT-0281] Net scan_en has a large fanout of 17232 terminals``).
The stage now buffers it with the case lifted before anything is routed
(805 buffers; the port drives 18 pins). The third attempt (``make
NUM_CORES=6 -o build/houstonia_svr/cts.odb build/houstonia_svr/global_route.odb``)
routed without overflow::

    M2             1050157        423529           40.33%             0 /  0 /  0
    M3             1430191        652771           45.64%             0 /  0 /  0
    M4             1093528        310371           28.38%             0 /  0 /  0
    M5             1089373        361067           33.14%             0 /  0 /  0
    M6              738128        107785           14.60%             0 /  0 /  0
    M7              730765        103179           14.12%             0 /  0 /  0
    Total          6132142       1958702           31.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1408426 um

and after repair on global-route parasitics (3,743 more hold buffers)::

    worst slack max -252.58
    worst slack min -3.38
    tns max -1119.62
    tns min -3.71
    Design area 168213 um^2 92% utilization.

Timed again on placement parasitics at SS and FF, setup misses 17
endpoints: the training unit's gate enable (-315 ps), ``stokes_valid`` to
an enable (-135 ps), twelve ``scan_out`` ports in the functional mode
(-253 to -20 ps) and one internal endpoint (-21 ps); hold misses 15 scan
inputs (-23.5 ps at worst). ``runs/houstonia_svr_global_route.png``
(``make runs/houstonia_svr_global_route.png``) shows the strip after this
stage, cells shaded by unit. The top level's detailed route was not started
in this pass: the partition's took the machine's memory (35 GB) for more
than three hours.

Partition, run B1: fourth detailed route
----------------------------------------

The detailed route of B1's globally routed database ran a fourth time, on
eight threads (``make NUM_CORES=8 -o build/svr_partition/global_route.odb
route-part``; a first start had four threads by the Makefile's default
and was stopped in pin access). Its iterations::

    iteration 0   33,039 violations   49 min   30.8 GB
    iteration 1    5,860              70 min   33.0 GB (peak 35.9)
    iteration 2    4,635              55 min
    iteration 3    1,697              25 min
    iteration 4    1,538               4 min
    iterations 5 to 14   1,531 to 1,530, under 2 min each
    iterations 15 to 17  up to 1,636, 2 to 4 min each

From the fifth iteration on it stood still, and with 46 of its 64
iterations left at 2 to 4 minutes each it was stopped in the eighteenth, so
it saved no database. Its report after that iteration
(``route_drc.rpt-5.rpt``) names the cause::

       1509 violation type: Rect Only
         22 violation type: Metal Spacing

    violation type: Rect Only
        srcs: net:dout_data[35]
        bbox = (196.6740, 13.8600) - (196.6980, 13.8960) on Layer M4

Every rect-only marker sits at a port on the east edge, three to a pin, and
the 22 spacing markers sit beside the same squares (all on M4 within
0.06 um of the edge),
where a 24 nm wire joins the 48 x 48 nm square that the flow's pin
placement drew; M4 takes only rectangles and its width table has no 48 nm
entry, so no route can clear them. The pins are now drawn at the wire width
(commit dbcc35a), which needs the partition's floorplan again.

Partition, run B2: new pins and the new tree stage, through global route
-----------------------------------------------------------------------

With the pins at the wire width (commit dbcc35a) and the partition's tree
stage of commit 1242e02 (stronger gates, unit gates copied by region, the
builder's padding trimmed), the partition ran again from its floorplan on
the frozen RTL's synthesis (``make NUM_CORES=4 cts-part``; B1's databases
were kept aside). After detailed placement with repair, setup has
+11.4 ps at SS on 20,417 um2 (59%), as run 6 had 0 ps on the same outline.
The tree stage::

    Clock gate u_gate_bin.u_icg region 5: 504 sinks around (146.6, 25.7) um
    Clock gate u_gate_port.u_icg region 1: 44 sinks around (171.0, 39.2) um
    Clock balance: 6 delay buffers taken out; mean arrival 397 ps
    [INFO RSZ-0032] Inserted 11976 hold buffers.
    worst slack max -5.09
    worst slack min 1.47
    Design area 21685 um^2 62% utilization.

Timed again at SS alone on placement parasitics (register and SRAM clock
pins), against B1's tree timed the same way::

    B2  INSERTION SS min 349.7 p10 382.5 mean 399.0 p90 424.9 max 469.8 over 10882 sinks
    B1  INSERTION SS min 422.8 p10 448.6 mean 464.9 p90 483.8 max 536.3 over 10882 sinks

So the latest register comes 66 ps earlier, and the spread stays at about
120 ps. The global route of B2 (``make NUM_CORES=8 -o
build/svr_partition/cts.odb build/svr_partition/global_route.odb``) first
buffered scan_en (519 buffers; ``scan_en drives 8 pins after repair``),
then routed without overflow, and repair left one setup endpoint::

    M2              719018        328634           45.71%             0 /  0 /  0
    M3              990194        454193           45.87%             0 /  0 /  0
    M4              761158        149561           19.65%             0 /  0 /  0
    M5              805754         90059           11.18%             0 /  0 /  0
    M6              578380         68509           11.84%             0 /  0 /  0
    Total          3854504       1090956           28.30%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 1326 hold buffers.
    worst slack max -9.61
    worst slack min 9.12
    Design area 21951 um^2 63% utilization.

M2 and M3 carry 46% of their tracks and M4 to M6 under 20%, which is where
B1's detailed route spent its first iterations (33,039 violations after the
first). B2's detailed route was not started in this pass: at B1's pace it
needs about two hours on eight threads. In a clean clone of commit 42f9cd7,
which has the new pins, CI passed in 1,645 s with the floorplan check at 26
of 26.

Top level, run T4: the two enable misses, and the scan outputs
----------------------------------------------------------------

The worst setup paths of T4's global-route database, timed again at SS on
placement parasitics, show why no repair could close them::

    u_part2/clk_core (svr_partition)            246.7
    u_part2/tap_grant (svr_partition)   679.3   925.9
    u_train/_21077_/Y (OR4x1_ASAP7_75t_SL)     1251.0
    u_clocks.u_train_gate.u_icg/ENA            1329.6   arrival
    u_clocks.u_train_gate.u_icg/CLK            1146.6   (888 ps later edge)
    slack (VIOLATED)                           -245.8

    stokes_valid (in), 400 ps after the reference register     1063.3
    u_clocks.u_front_gate.u_icg/ENA                            1265.7
    slack (VIOLATED)                                           -135.5

A unit gate sits near the root of its branch and is clocked about 300 ps
before the registers under it, so an enable that leaves a partition or a
chip input in the same cycle has 300 to 400 ps less than a register path.
The RTL now takes every unit gate's enable from top-level registers
(commit 5218e10): the training unit holds its gate open while a tap request
is up, a grant is held or a spectrum is due, and the front's Stokes pin
registers run on the free clock, with the gate opened by a taken sample.
The bench figures are unchanged (993 cycles per 512 samples, 4,287 cycles
of training latency), and a bound check over all twelve bench runs
(``make check-gate-enables``) finds every unit's gate open at each event that
its unit takes. It fails with the front's new term removed (40,249 of
41,677 samples at a closed gate).

The scan outputs missed in the functional mode because a chain's last flop
lies anywhere in its band, and a partition's chain leaves it at its
insertion plus the path to its pin (771 ps for ``u_part0/scan_out[2]``),
then crosses the die to the port (331 ps in two buffers): -233 ps against
the port's 355 ps budget. The top's stitch stage now gives every scan
output a scan flop of its own beside the port, clocked like its chain, with
the chain's last output on both D and SI (flow/houstonia_svr/scan_stages.tcl,
21 stages). Each chain is one flop longer and inverts once more.

Top level, run T5: the delay chain held
-----------------------------------------

T4's delay chain was swapped from RVT to SLVT by repair (13 ps a stage in
place of about 33), which undid the balance it was built for. The tree
stage now marks the chain and the trunk dont_touch. T5 rebuilt T4's tree on
run B2's trial views (global-route parasitics, 373 ps mean insertion at
SS), after the placed database had been relinked to the narrowed abstract::

    Top tree: registers' mean 493 ps; target 622 ps (partition pins 248 ps + mean insertion 374 ps)
    Top tree: 4 delay stages, registers' mean 627 ps against 622 ps
    Top tree: 10 chain and trunk buffers held from repair
    final |  9 | 780 | 41 | 0 | 48 | +0.0% | -221.646 | -1346.6 | -973.2 | 12 | u_clocks.u_train_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 14615 hold buffers.
    worst slack max -223.30
    worst slack min -50.32

The chain kept its stages at 33 ps each. T5 carries the frozen RTL and so
the same enable misses, and was not routed: run T6 starts again from
synthesis with the RTL change and the scan output stages.

Partition, run B2: detailed route
-----------------------------------

The flow changes made for the runs from here on (detailed-route iteration
limit, ECO stage, extraction in its own session, slew repair in the ECO,
views' insertion record, top scan stages) stand together in commit 265d0a6;
where a run below names that commit, it ran on the part of the change made
before it.

B2's detailed route (``make NUM_CORES=8 route-part`` on the global route
above, commit 265d0a6, iterations capped at 24) converged in seven
iterations, where B1 had stalled at 1,531 violations on the old pin squares::

    [INFO DRT-0199]   Number of violations = 28083.
    [INFO DRT-0199]   Number of violations = 4249.
    [INFO DRT-0199]   Number of violations = 2815.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:17:26, elapsed time = 02:42:49, memory = 29714.32 (MB), peak = 33988.01 (MB)
    Total wire length = 635791 um.
    [INFO ANT-0002] Found 0 net violations.

It took 2 h 43 min on eight threads (the first iteration 41 minutes, the
second 61, beside the top level's placement) and 34 GB at its peak. Most
wire is on M3 (272 mm) and M2 (157 mm), against 115, 52 and 39 mm on M4 to
M6.

The ECO stage (flow/scripts/eco.tcl, commit 265d0a6) extracts the routed
database and repairs on those parasitics at SS and FF together::

    worst slack max 10.55
    worst slack min -1.27
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: 16 nets on new, resized or moved cells
    ECO: 0 violations left by the detailed route

Setup gained 20 ps from global route (-9.6 ps) to the extracted layout.

Partition, run B2: final database, GDS, views and the first whole sign-off run
--------------------------------------------------------------------------------

The ECO stage's first try ran extraction and the detailed route in one
session, and the router then counted 1,346,986 violations at 30% of its
first pass on routing that had just ended clean, at 38.5 GB; it was stopped.
Extraction now runs in a session of its own (flow/scripts/eco_extract.tcl,
commit 265d0a6). So that sign-off could start, the final stage took the
routed database directly (``make PART_FINAL_FROM=route final-part``), then
the GDS, the three views (one session a corner) and the whole run
(``make signoff-part``), all at commit 265d0a6 with the bench of commit
2e49a77. The final views give, at each corner, flops and SRAM clock pins::

    clk_core fast: insertion min 177.4 ps, max 308.2 ps, mean 229.8 ps, skew 130.8 ps, 10887 sinks
    clk_core slow: insertion min 264.5 ps, max 432.5 ps, mean 347.1 ps, skew 168.1 ps, 10887 sinks
    clk_core typical: insertion min 208.4 ps, max 352.0 ps, mean 271.5 ps, skew 143.6 ps, 10887 sinks

The mean at SS is 26 ps under the trial view's (373 ps, global-route
parasitics), to which the top's tree of run T6 was balanced.

The whole run took 43 minutes. Every check that ran on the layout passed
except those below. The run's FAIL lines were all of one kind: rows of the
open list under which nothing failed any more (mutants, gatesim, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics), and those rows are gone::

    OPEN  size         1 of 2 items passed, 83 s
            fail cells: 86512 cells (at most 78000), buffers and ties aside; 52000 planned
    OPEN  electrical   11 of 13 items passed, 1151 s
            fail slew/func/SS: 13 pins over; worst u_ctl/_12543_/A1 0.3366 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 1174 s
            fail hold/func/FF: -0.00127 ns (at least 0), u_ctl/write_back_data[63]$_DFFE_PP_/QN to u_ctl/bin_in_tap[93]$_DFFE_PP_/SI
    OPEN  rtl          5 of 6 items passed, 1423 s
            fail registers: 15 of 11098 registers' next states differ from the RTL: u_fft.g_twiddle[0].u_twiddle.twiddle[33], ...
            note: 1 registers of the RTL have no partner: u_fft.g_twiddle[0].u_twiddle.negate_difference
    OPEN  clocks       5 of 10 items passed, 2153 s
            fail port_skew/func/SS/clk_core: 0.081542 ns (at most 0.0444), u_ctl/bin_read_count[5]$_SDFFE_PN0P_/CLK at 0.434, mean 0.3524; 1 of 501 port registers over
            fail slew/func/TT: 96.772 ps (at most 60), u_ctl/phase[0]$_SDFF_PN0_/CLK; 381 of 10877 pins over
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... synth_cells=93954 die_area_um2=35693 core_area_um2=34881 cell_area_um2=14808 wire_length_um=6.3579e+05 power_mw=55.821 period_ns=0.888 ...

Setup is met at every corner in both modes, and the one hold miss (1.27 ps
at FF) is the one the ECO stage repairs. The clock check's skew items pass;
its misses are one port register 81.5 ps from the mean, and a clock slew of
97 ps at TT on 381 pins, which the tree stage's leaf buffers will have to
carry. The partition's mutants, drawn at its own level now, pass (five
survivors, noted by the check). DRC ran the kit's deck on 76 of the die's
380 windows, as the check does by default, and LVS traced metal and vias to
the cells' pins (the kit has no LVS deck). The rtl item is not explained
yet: the final netlist equals the synthesized one by proof, and the bench
passes on it, but synthesis removed the twiddle unit's negate_difference
register, and the proof then finds 15 bits of that unit's output register
different.

Top level, run T6: the RTL change and the scan output stages, through global route
------------------------------------------------------------------------------------

T6 ran the top level from synthesis (``make NUM_CORES=4
build/houstonia_svr/global_route.odb`` with the partition's databases held)
on the RTL of commit 5218e10 and the flow of commit 265d0a6, with run B2's
trial views (global-route parasitics, mean insertion 373 ps at SS). The
stitch stage put in 21 scan output stages, placement ended at +3.1 ps on
165,881 um2 (90%), and the tree stage built three held delay stages::

    Top tree: registers' mean 537 ps; target 622 ps (partition pins 248 ps + mean insertion 373 ps)
    Top tree: 3 delay stages, registers' mean 637 ps against 622 ps
    Top tree: 9 chain and trunk buffers held from repair

Global route had no overflow, and after repair::

    Total          6132187       1928976           31.46%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 4851 hold buffers.
    worst slack max -51.09
    worst slack min -3.89
    tns max -608.34
    tns min -6.11
    Design area 168245 um^2 92% utilization.

The unit gates' enables and the scan outputs no longer appear. Timed again
on placement parasitics, the failing endpoints fall in two setup classes
and a few small hold misses::

    == max: 15 failing endpoints
      scan_in[6] -> u_part1 :part:scan_in     n=    1 worst=   -70.5
      scan_in[7] -> u_part1 :part:scan_in     n=    1 worst=   -68.2
      u_train -> u_train :D                   n=    9 worst=   -22.9
      scan_in[3] -> u_part0 :part:scan_in     n=    1 worst=   -22.5
    == min: 13 failing endpoints
      u_train -> u_clocks :SI                 n=    1 worst=    -9.2
      u_part2 -> u_train :D                   n=    4 worst=    -2.5

The scan inputs to the partitions cross the die from the south edge into a
partition whose first flop lies deep inside: the same cause as the scan
outputs, and commit 265d0a6 gives every scan input a flop beside its port
too (not yet run). The worst path on global-route parasitics (-51 ps) is
inside the training unit's arithmetic: its launching register sits under
seven delay buffers that the tree builder put in after the training unit's
gate (150 ps), and the capturing register under none, so the launch comes
about 150 ps later than the capture's clock. T6 was balanced to B2's trial
view (373 ps); the final view's mean is 347 ps, so the top's registers are
about 26 ps late against the partitions' in T6. Picture after global route:
runs/houstonia_svr_global_route.png (``make runs/houstonia_svr_global_route.png``).

Partition, run B2: the ECO stage on the routed database
---------------------------------------------------------

With extraction in its own session (commit 265d0a6) and slew repair added
(commit 265d0a6), the ECO stage repaired what the whole run had found and
went on to route the touched nets::

    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    ECO: 45 nets on new, resized or moved cells
    ECO: 0 violations left by the detailed route
        Completing 40% with 271 violations.
        elapsed time = 00:14:40, memory = 33128.81 (MB).
    [ERROR DRT-1231] Pin u_ctl/u_skid/head_data\[88\]$_DFFE_PP_/SE does not have access point

The router stopped 15 minutes into its first pass on a pin that the repair
had not touched. The stage needs to take off the wires of such nets too and
route again; that is not written yet, so run B2's final database, GDS, views
and sign-off run come from the routed database without the ECO.

Partition, run B3: the rebuild, and the ECO stage's second attempt
-------------------------------------------------------------------

B3 is B2 made again from synthesis on a new machine, on the RTL of commit
5218e10 and the flow of commit 7dfae7a: ``make NUM_CORES=4 cts-part``,
global route on eight threads, and detailed route on twelve (``ROUTE_CORES``,
now pinned in the Makefile). Every figure we compared came out as in B2:
21,685 um2 after the tree, and after global route the same 1,326 hold
buffers, -9.61 ps setup and 21,951 um2. The detailed route took 50 minutes
on twelve threads and 35.8 GB at its peak, and its iterations were B2's::

    28083, 4249, 2815, 93, 4, 4, 0 violations
    [INFO DRT-0267] cpu time = 08:47:21, elapsed time = 00:49:34, memory = 31569.66 (MB), peak = 35770.49 (MB)
    Total wire length = 635791 um.

The ECO stage repaired the same 10 hold endpoints and 3 slew nets as in
B2, and its first try stopped on the same pin::

    [ERROR DRT-1231] Pin u_ctl/u_skid/head_data\[88\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 125 DRT-1231

The router's error carries only its code, so the script's own match on the
message never fired. The Makefile now reads the instance from the try's log
(commit 01cf249). The second try took that flop's nets off and routed
through two iterations (790, then 681 violations, 12 minutes each on twelve
threads and 36.5 GB, since each iteration of the incremental route still
covers the whole die), then stopped on two other pins that no repair had
touched::

    [ERROR DRT-1231] Pin u_fft/operand\[226\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_ctl/u_out_fifo/entries\[1\]\[66\]$_DFFE_PP_/SE does not have access point

At 25 minutes a try, and with new pins turning up in later iterations, the
stage was stopped, and B3's final database, GDS and views come from the
routed database (``make PART_FINAL_FROM=route final-part``), as B2's did.
The stage now takes every such pin of a try (commit aa85737). Taking every
wire off and routing again from the guides is the other way left to try.
The final views equal B2's to the tenth of a picosecond::

    clk_core slow: insertion min 264.5 ps, max 432.5 ps, mean 347.1 ps, skew 168.1 ps, 10887 sinks
    clk_core fast: insertion min 177.4 ps, max 308.2 ps, mean 229.8 ps, skew 130.8 ps, 10887 sinks
    clk_core typical: insertion min 208.4 ps, max 352.0 ps, mean 271.5 ps, skew 143.6 ps, 10887 sinks

Tree leaves for the TT clock slew
---------------------------------

B2's whole run found 381 clock pins over the 60 ps limit at TT. On B3's
globally routed database at TT, 615 register clock pins are over it, almost
all on leaf nets of 50 sinks that a BUFx8 drives (the tree stage's
clustering: 50 sinks within 80 um). A trial tree on B3's placed database
with leaves of 30 sinks within 60 um, each on a BUFx12 (commit a788dcd), and
the same global route, on three threads::

    Leaves                        Over 60 ps at TT    TT arrivals (ps)          Setup after GRT repair    Hold
    50 sinks, 80 um, BUFx8 (B3)   615 of 10,877       not measured              -9.61 ps                  +9.12 ps
    30 sinks, 60 um, BUFx12       50                  276 to 383, mean 315      -25.15 ps                 +9.69 ps

On placement parasitics the count fell from 123 to 22 at the same mean
arrival (304 ps at TT) and the same SS mean (394 ps). The 50 pins left hang
on mid-level BUFx12 buffers with 7 to 12 loads spread over a small gated
branch (``clkbuf_1_0__f_port_clk_regs``, the engine's gate copies). Setup
after global route is 16 ps worse, which the detailed route usually gives
back (B2 gained 20 ps from global route to extraction). This tree is the
flow's from commit a788dcd on, and was not yet routed in detail; B3 keeps
the older leaves.

Partition, run B3: whole sign-off run
-------------------------------------

``make signoff-part SIGNOFF_FLAGS=--record`` on B3's final database, GDS and
views took 21 minutes (B2's took 43 on the older machine) and wrote the
partition's rows of runs/signoff.csv. Every item came out as in B2: size,
the one hold endpoint at -1.27 ps, the port register's skew, the TT clock
slew on 381 pins, the 13 data slews and the rtl item (now a tool row, with
the own check ``twiddle_sign`` standing in) stay open, and the only failure
was the open row for the missing record, which the run itself made void::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row svr_partition:record: remove the row
    SIGNOFF FAIL svr_partition (not signed off): 22 passed; failed: record; open: size, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

That row is gone. On B3's final netlist the own checks ``twiddle_sign``
(both proofs) and ``scan_shift`` (4 of 4 chains, 10,877 flops) passed.

Top level, run T7: from synthesis through global route on B3's views
----------------------------------------------------------------------

T7 is the top level from synthesis on the RTL of commit 5218e10 with the
flow of commit aa85737: the scan input and output stages of commit 265d0a6,
the tree leaves of commit a788dcd, and B3's views. The tree stage read
views written from B3's routed database and its extraction
(``VIEW_SOURCE=route``, the same database that B3's final came from, so the
same insertion), and so was balanced to B3's final mean of 347 ps, where
T6 was balanced to a trial view's 373 ps. Placement ended at +0.7 ps on
165,929 um2 (90%), with 42 scan port stages::

    Scan: 42 port stages (21 inputs, 21 outputs)
    Top tree: registers' mean 537 ps; target 588 ps (partition pins 241 ps + mean insertion 347 ps)
    Top tree: 2 delay stages, registers' mean 604 ps against 588 ps
    [INFO RSZ-0032] Inserted 15140 hold buffers.
    worst slack max -6.19
    worst slack min -45.14

The hold misses left by the tree stage were scan shift paths between the
top's units (``u_clocks.part_rst_n[1]`` SI, -45 ps). Timed again at SS
alone on placement parasitics after the tree, the worst setup endpoints
are an output port (``eq_x_re[3]``, -6.5 ps) and the training arithmetic
(-2.2 ps); the partitions' scan inputs, -70 ps in T6, no longer appear, and
the training unit's registers arrive at 552 to 659 ps against the top's
mean of about 605 ps. Global route had no overflow (M2 to M7 at 31.6% in
all), and repair left::

    [INFO RSZ-0032] Inserted 2693 hold buffers.
    worst slack max -18.88
    worst slack min -4.60
    tns max -42.85
    tns min -16.33
    Design area 168173 um^2 92% utilization.

The worst setup path is again inside the training arithmetic
(``u_train/u_transform/input_accept_point[1]`` to
``u_train/u_arith/t_re[0][66]``), against -51.1 ps in T6. The hold repair
on global-route parasitics took 27 of the stage's 44 minutes. The picture
runs/houstonia_svr_global_route.png now shows T7 after this stage.

Top level, run T7: first detailed route
-----------------------------------------

The top level's first detailed route (twelve threads, as the partition's)
took far more memory than the partition's, and grew in steps as each batch
of its first iteration's regions was routed::

    progress   violations   elapsed    memory
    10%        0            0:00:03     6.8 GB
    20%        12,701       0:03:13    31.4 GB
    50%        23,645       0:09:13    33.5 GB
    70%        33,398       0:17:51    41.6 GB
    90%        33,399       0:28:08    45.2 GB

At 45 GB, with the machine's 47 GB nearly gone, the run was killed 34
minutes in by a memory guard of the session, which had been set up to
protect the partition's route and did not spare the top's. The top's route
now runs on eight threads (``TOP_ROUTE_CORES``), since the jumps came with
each batch of worker threads. A start with glibc held to two malloc arenas
ran its pin access on about five cores and had done 10,000 of 78,456 pin
groups after 75 CPU-minutes (the whole of pin access took 61 on twelve
threads before), so it was stopped, and the stage runs with one arena a
thread (``MALLOC_ARENA_MAX=8``). On eight threads the
first iteration took the same steps with about 1.5 GB less at each, and
more time::

    progress   violations   elapsed    memory
    20%        12,701       0:04:39    30.1 GB
    60%        23,646       0:12:26    34.1 GB
    80%        33,399       0:24:08    40.3 GB

So the memory does not follow the thread count: it grows with the regions
routed, and the top level's first iteration needs about 45 GB of the
machine's 47 whatever the threads. The run was still in its first
iteration, at 40 GB, when the session's work was landed, and it ended
with the session; the top level has no routed database yet. Lowering the
router's memory, or a machine with more of it, comes before the top's GDS.

Partition, run B3: the rtl item with the retimed register
-----------------------------------------------------------

The rtl item was open in B3's whole run: 15 of 11,098 registers' next
states differed from the RTL, all through leg 0's sign register
``negate_difference``, which had no partner in the netlist. Every twiddle
exponent is below 64, so leg 0's sign registers load constants after reset
and synthesis replaces them with those constants. With
``u_fft.g_twiddle[0].u_twiddle.negate_difference`` listed under
``[[retimed]]`` in signoff/svr_partition.toml, sign-off 1.6d passed the item
on B3's final netlist (``signoff run signoff/svr_partition.toml --only rtl``)::

    PASS  rtl          7 of 7 items passed, 369 s
          note: compared only with scan_en = 0
          note: not a full proof: 51 of 33820 compare points rest on 20000
                random cycles (u_fft.g_twiddle[0].u_twiddle.twiddle[33], ...)

A pattern with ``?`` or ``[[]`` in place of the brackets matched no
register; the plain name did. The own check ``twiddle_sign`` stays: it is
the proof behind the 15 twiddle flops that the item leaves to random runs.
