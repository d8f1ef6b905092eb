houstonia-svr specification
===========================

houstonia-svr is one equalizer cluster of a metro direct-detection receiver.
It takes four 10-bit Stokes components per clock from the deskew block on its
west edge, recovers the X and Y sideband fields, equalizes them in the
frequency domain with overlap-save blocks of 256 points (128 new), and sends
10-bit X and Y samples to the slicer on its east edge. The DSP carries 96 such
clusters, block-interleaved, for about 50 GS/s per polarization.

The work is split between a shared top level (``houstonia_svr``) and four
copies of one hardened partition (``svr_partition``). The top level recovers
the fields, deals blocks to the partitions, merges their results back into
sample order and trains the equalizer taps on one block in sixteen. Each
partition transforms, equalizes and inverse-transforms whole blocks. The
design is built in ASAP7 at 1.125 GHz (888 ps) with OpenROAD-flow-scripts
through synthesis and our own Tcl stages after it. What is seen at the ports
and registers is given in the interface specification, and this document
covers what lies behind them.

Units
-----

=========  ================  =====================================================
Level      Unit              Job
=========  ================  =====================================================
top        ``svr_front``     Carrier removal, 4x4 combination, beat-noise subtraction
top        ``svr_dealer``    Packs samples into words and deals segments to the partitions
top        ``svr_merge``     Puts result words back into sample order and rounds to 10 bits
top        ``svr_train``     Slicer, error transform, gradient, master taps, tap broadcast
top        ``svr_regs``      Register port on ``clk_reg`` and its crossing into ``clk_core``
top        ``svr_mbist``     March C- controller for all 24 macros
top        ``svr_clocks``    Root and unit clock gates, reset synchronizers
partition  ``svr_fft``       Banked in-place radix-4 transform engine, 4 points a cycle
partition  ``svr_bin``       Dispersion response and 2x2 complex MIMO, one bin a cycle
partition  ``svr_part_ctl``  Block slots, schedule, bank arbitration, ports, tap memory
=========  ================  =====================================================

The partition instances are ``u_part0`` (NW), ``u_part1`` (NE), ``u_part2``
(SE) and ``u_part3`` (SW), dealt in that order. SRAMs, clock gates and
synchronizers are used only through the wrappers ``svr_sram_256x128``,
``svr_sram_256x64``, ``svr_clock_gate`` and ``svr_sync``.

Data flow
---------

A sample passes the front end in one pipeline, becomes half of a 128-bit word
in the dealer, and is written into a block slot of one or two partitions. The
partition runs the forward transform, the bin pass and the inverse transform
on the block and returns its kept half as 64 words. The merge puts the blocks
back in dealing order and rounds each sample to 10 bits. For a training block
the partition also streams the equalized spectrum V to the top, and the merge
passes the block's 16-bit results to ``svr_train``, which computes one update
of the master taps and broadcasts the rounded taps to the enabled partitions.

Segments and blocks
~~~~~~~~~~~~~~~~~~~

After a core reset, or the clear at the end of a self-test, the accepted
samples are numbered n = 0, 1, 2 and so on. Segment j is samples 128j to
128j+127. Block b holds segment b as its old half (points 0 to 127) and segment
b+1 as its new half (points 128 to 255), and its result is the equalized
segment b+1. Each segment is therefore written twice in the same cycles, as
the new half of block b-1 and as the old half of block b, so the top needs no
overlap buffer. Segment 0 is only an old half, so it does not reach the
output.

A word holds points 2w and 2w+1 of both polarizations, so a half block is 64
whole words and no partial word is ever written. Word w of a segment holds
samples 128j+2w and 128j+2w+1.

Dealing
~~~~~~~

Blocks are dealt round-robin over the enabled lanes in the order ``u_part0``
to ``u_part3``, and the first block after reset goes to the lowest enabled
lane. The dealer reads the lane enables only when it picks the lane for a new
block's old half. A lane whose enable is cleared still receives the new half
of the block it holds and returns its result, so no block is lost. A lane that
is enabled but has not yet received its copy of the master taps is skipped.

Segment j goes, in the same cycles, to the lane of block j-1 with ``din_new``
and to the lane of block j with ``din_old``. With one lane enabled both flags
are set on one word, and the partition writes it into two slots in one cycle
(banks B(w) and B(w)+2 in the mapping below). ``din_last`` marks word 63 of a
segment. ``din_train`` is set on the old-half words of a training block and is
ignored on a word that is only a new half.

For example, with lanes 1111 changed to 0011 while segment 4 is on its way,
blocks 0 to 4 go to lanes 0, 1, 2, 3, 0. Lane 3 still receives segment 4 as the
new half of block 3. Block 5 is dealt after the change and goes to lane 1, the
next enabled lane after lane 0, and blocks then alternate between lanes 0
and 1.

The dealer records the lane of each block in a short queue, and the merge
follows that queue. The dealer stalls, and ``stokes_ready`` falls, when either
partition that should take the next word cannot. Because the port registers
add a four-cycle round trip to the ready signals, a receiver drops its
ready while it has fewer than 8 free entries in a 16-entry skid buffer.

Training blocks
~~~~~~~~~~~~~~~

With training enabled, dealt block b is a training block when b mod 16 = 0,
counted from 0 after reset. With four lanes the training block always lands in
``u_part0``, since 16 is a multiple of 4. ``svr_train`` decides for each
training block when the first of its two streams arrives (the spectrum from
the partition or the results from the merge). If the previous update's
gradient has not yet read the last bin of E0 and E1 by then, the block is
skipped as a whole, so both of its streams are ignored and no update follows.
The same holds for a training block whose spectrum arrives while an earlier
training block still waits for its own, since each spectrum is paired with
its block by lane and dealing order.
At full load the spectrum of a training block arrives more than 1,000 cycles
after the previous update is in use, so every training block is trained.

Number formats
--------------

Each stage is defined bit-exactly, and the reference model in ``model/``
follows these rules. We write ``rnd(x, k) = (x + 2^(k-1)) >> k`` for rounding
half up by k bits (arithmetic shift) and ``satN(x)`` for clamping to the signed
N-bit range. Saturation always follows rounding. Complex products and sums are
kept at full precision until they are rounded.

===========================  ============  ===============================
Quantity                     Format        Scale
===========================  ============  ===============================
Stokes input s, offsets      signed 10     integer
Combination M, beat W        signed 12     1.0 = 1024
Fields after the front end   signed 16     integer
Transform data, V, results   signed 16     integer
Twiddles                     signed 16     1.0 = 16384
Dispersion response D        signed 16     1.0 = 16384 (Q2.14)
Taps                         signed 12     1.0 = 1024 (Q2.10)
Master taps                  signed 16     1.0 = 16384 (Q2.14)
Equalized output             signed 10     result / 16
===========================  ============  ===============================

Front end
~~~~~~~~~

For each sample, with components s0 to s3::

    c[i]   = s[i] - off[i]                          11 bits
    f[j]   = sat16(rnd(sum_i M[j][i] * c[i], 6))    j = 0..3
    q0     = f0*f0 + f1*f1                          |X|^2
    q1     = f2*f2 + f3*f3                          |Y|^2
    q2     = f0*f2 + f1*f3                          Re X Y*
    q3     = f1*f2 - f0*f3                          Im X Y*
    b[k]   = sat16(rnd(q[k], 15))
    out[j] = sat16(f[j] - rnd(sum_k W[j][k] * b[k], 10))

The fields are X = (out0, out1) and Y = (out2, out3). With the identity
combination a Stokes LSB becomes 16 field LSB.

Words
~~~~~

========  =============  ==========  ===============
Bits      Field          Bits        Field
========  =============  ==========  ===============
15:0      X.re point 2w  79:64       X.re point 2w+1
31:16     X.im point 2w  95:80       X.im point 2w+1
47:32     Y.re point 2w  111:96      Y.re point 2w+1
63:48     Y.im point 2w  127:112     Y.im point 2w+1
========  =============  ==========  ===============

A 64-bit point (the spectrum stream, the error transform and captured
spectrum words, the merge store) is the low half of this layout.

Transforms
~~~~~~~~~~

The twiddles are ``tw[e] = (floor(16384 cos(2 pi e/256) + 0.5),
floor(-16384 sin(2 pi e/256) + 0.5))`` for e = 0 to 255, and the inverse uses
their conjugates. Both polarizations are transformed independently with the
same numerics.

The forward transform is radix-4 decimation in frequency, in place, with
natural-order input. Stage s (0 to 3) has span L = 256/4^s and Q = L/4. For each
group start g and n = 0 to Q-1, the points a, b, c, d at g+n, g+n+Q, g+n+2Q,
g+n+3Q become::

    t0 = a + c    t1 = a - c    t2 = b + d    t3 = b - d
    y0 = t0 + t2  y2 = t0 - t2
    y1 = t1 - j*t3 = (t1.re + t3.im, t1.im - t3.re)
    y3 = t1 + j*t3 = (t1.re - t3.im, t1.im + t3.re)
    z_m = sat16(rnd(y_m * tw[(m * n * 256/L) mod 256], 15))

and z0 to z3 go back to the positions of a to d. After four stages position p
holds bin digrev4(p), the base-4 digit reversal of p (p = p3p2p1p0 gives
k = p0p1p2p3, so position 1 holds bin 64). The transform is the DFT divided
by 16.

The inverse transform is radix-4 decimation in time, in place, with
digit-reversed input and natural-order output. Stage s has span L = 4^(s+1)
and Q = L/4, and with a to d at g+n+mQ::

    b' = rnd(b * conj(tw[(1 * n * 256/L) mod 256]), 14)     17 bits, no saturation
    c' = rnd(c * conj(tw[(2 * n * 256/L) mod 256]), 14)
    d' = rnd(d * conj(tw[(3 * n * 256/L) mod 256]), 14)
    t0 = a + c'   t1 = a - c'   t2 = b' + d'   t3 = b' - d'
    y0 = t0 + t2  y2 = t0 - t2
    y1 = t1 + j*t3    y3 = t1 - j*t3
    z_m = sat16(rnd(y_m, 1))

It is the unnormalized IDFT divided by 16, so a forward and an inverse pass
have unity gain. Rounding half up leaves a small positive bias at each stage,
and the later stages collect it in the lowest bins and, after the inverse,
near point 0. A forward and inverse pass of random data is therefore up to
about 13 LSB off at point 0 but within 8 LSB in the kept half. We keep this
rounding because the training error transform must reproduce it exactly, and
the bias falls in the discarded half.

Bin unit
~~~~~~~~

The tap memory holds one row per natural bin k:

=========  ========  =========  ========
Bits       Field     Bits       Field
=========  ========  =========  ========
11:0       hxx.re    59:48      hyx.re
23:12      hxx.im    71:60      hyx.im
35:24      hxy.re    83:72      hyy.re
47:36      hxy.im    95:84      hyy.im
111:96     D.re      127:112    D.im
=========  ========  =========  ========

For each bin, with Xx and Xy the forward transform outputs::

    Vx = sat16(rnd(D * Xx, 14))              Vy = sat16(rnd(D * Xy, 14))
    Ox = sat16(rnd(hxx*Vx + hxy*Vy, 10))     Oy = sat16(rnd(hyx*Vx + hyy*Vy, 10))

O replaces X in the bank. The bin pass walks storage positions p = 0 to 255,
so it handles bin digrev4(p) in step p and reads tap row digrev4(p). For a
training block it streams V on ``spec_data`` in the same order, one bin a
beat.

The dispersion response contains a bulk delay of 64 samples, a factor
exp(-j 2 pi k 64/256). Without it a centred response spanning about 27 samples
would reach outputs 242 to 255 from points that wrap around to 0 to 13. The
reset taps are centred to match, so the identity taps are hxx = hyy = 1024 and
hxy = hyx = 0.

Output
~~~~~~

A partition returns the inverse-transform positions 128 to 255 in natural
order as 64 words, with ``dout_last`` on word 63. The merge emits each sample
as ``sat10(rnd(x, 4))`` of each 16-bit component, in block order, at most one
sample a cycle. Because saturation follows rounding, results from 0x7FE0 up
come out as 511 and do not wrap to -512.

Training
~~~~~~~~

For each of the 128 results y of a training block (16 bits, before the output
rounding), per polarization and component, with spacing a::

    4 points:  d = a if y >= 0, else -a
    16 points: d = 3a if y >= 2a, a if y >= 0, -a if y >= -2a, else -3a
    e = sat16(d - y)

The error transform is the forward transform above, bit-exact, of 128 zeros
followed by the 128 errors. ``svr_train`` computes it as two radix-16 passes of
two radix-4 stages each, which gives the same numbers, and skips the zero half
in the first pass. The gradient of natural bin k uses V(k) from the
partition::

    g_xx = Ex * conj(Vx)    g_xy = Ex * conj(Vy)
    g_yx = Ey * conj(Vx)    g_yy = Ey * conj(Vy)

and each master tap component becomes ``sat16(m + rnd(g, s))`` with the step
shift s (0 to 31; ``rnd(g, 0) = g``). The broadcast tap is
``sat12(rnd(m, 4))``. A register load of a tap writes the master tap as the
12-bit value shifted left by four.

========  ======  =========  ======
Bits      Field   Bits       Field
========  ======  =========  ======
15:0      xx.re   79:64      yx.re
31:16     xx.im   95:80      yx.im
47:32     xy.re   111:96     yy.re
63:48     xy.im   127:112    yy.im
========  ======  =========  ======

Partition
---------

Banks and mapping
~~~~~~~~~~~~~~~~~

Each partition has four data banks B0 to B3 of 256 words. A block occupies 32
words in each bank, so the banks hold eight block slots, and the bank address
is slot x 32 + row. With the point index written in base 4 as d3 d2 d1 d0, word
w = index/2 is placed in::

    bank B(w) = (d3 + d2 + d1 + 2 * d0[1]) mod 4
    row  r(w) = {d3, d2, d0[1]}                  5 bits

In each radix-4 stage this puts the four words that hold two butterflies (of
both polarizations) in four different banks. In the first stage, for example,
points 0, 64, 128 and 192 lie in words 0, 32, 64 and 96, which are in banks 0,
1, 2 and 3 at rows 0, 8, 16 and 24, and the same words also hold points 1, 65,
129 and 193 of the next butterfly. In the last stage, words 0 to 3 (points 0 to
7) are in banks 0, 2, 1 and 3. The model's self-check tests the property for
all stages.

Schedule
~~~~~~~~

A free-running two-bit phase counter shares the banks. The transform engine
owns all four banks in phases 0 and 2, reading in one and writing in the
other. Loading, the bin pass and unloading share phases 1 and 3, and several
of them may use different banks in one cycle.

One engine read cycle takes a word from each bank (512 bits, 16 complex
points), a permutation feeds the butterfly four points a cycle for four cycles,
and one write cycle stores the results through the inverse permutation. A
stage of one transform of both polarizations is therefore 128 cycles, a
transform 512 cycles, and a block (forward and inverse) 1,024 engine cycles.
A pipeline of about ten cycles would lose more than the spare 76 cycles at
eight stage boundaries a block, so the engine keeps two transforms in flight
(the forward transform of one block and the inverse of an earlier one) and
interleaves them by group.

A block moves through its slot as follows: load (both halves), forward
transform, bin pass, inverse transform, unload (64 words). The bin pass reads
one tap row a cycle, so it takes 256 cycles, and it runs beside the engine on
another slot. No bin pass starts while a tap transfer holds the grant, so
each block is equalized with one complete tap set.

A tap update can hold a partition's bin pass back for up to about 490 cycles,
longer than the 304 spare engine cycles that a partition has in a training
interval of four blocks. While a bin pass is held, the engine therefore works
ahead on forward transforms of later blocks, and afterwards two inverse
transforms may follow each other to catch up. Eight slots leave room for this.

Tap memory
~~~~~~~~~~

The tap memory has no write mask and also holds D, so a tap beat is written by
read-modify-write, two cycles a bin. ``tap_mask`` bit 0 selects hxx, bit 1 hxy,
bit 2 hyx, bit 3 hyy and bit 4 D, and a masked-off field keeps its stored value.
The tap bus is a four-phase handshake. The top raises ``tap_req`` to the
addressed partitions, each answers ``tap_grant`` when its current bin pass
ends (at once if none runs), and the top sends beats at most every other cycle
once it has seen all grants. After the last beat it drops ``tap_req``, and
each partition drops ``tap_grant`` once its last write is done. The top raises
``tap_req`` again only after it has seen all grants of the previous transfer
low, because a stale grant would otherwise let a write meet a bin pass.

Training loop
-------------

Training runs on one dealt block in sixteen. The error transform and the
gradient never run at once, so they share one set of multipliers. An update
broadcasts all 256 bins with ``tap_mask`` = 01111 to the enabled partitions at
one bin every two cycles. Parked partitions are not written, so that their
tap memories stay disabled. When a lane is enabled, ``svr_train`` first copies
the rounded master taps into it (512 cycles), and the dealer deals to it only
after that. Register loads of taps and dispersion coefficients go to all four
partitions whatever the lane enables. A register tap load writes the master
taps first and then goes out as a one-bin broadcast. It waits while an update
holds the tap bus, from the last 280 cycles of its error transform to its last
broadcast bin, and an update waits for a load in progress. The training enable
is read when a block's old half starts, and an update in progress completes.

An update is in use once its last bin is written in every enabled partition.
Counted from the last sample of the training block, with no other block
waiting:

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Front end and dealing                                  20
Forward transform, interleaved with another inverse    1,030
Bin pass and spectrum capture                          270
Inverse transform, interleaved                         1,030
Unloading, slicing and errors                          140
Error transform (two radix-16 passes)                  920
Wait for all grants (at most one bin pass)             270
Gradient, master update and broadcast                  520
Total                                                  4,200
=====================================================  ======

The specification allows 4,400 cycles, so the margin is 200 cycles (4.5%). A
plain in-place radix-4 error transform at one access a cycle would take about
1,900 cycles and not fit. The testbench measures the latency and the
TRAIN_LATENCY register reports it.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Each partition completes one block every 1,100 cycles at full load, and a
block brings 128 new samples per polarization. Four partitions give 512 new samples per 1,100
cycles, which is 0.465 samples a cycle, 0.524 GS/s per polarization at
1.125 GHz, and 50.3 GS/s over 96 clusters. The engine needs 1,024 of the 1,100
cycles, which leaves 76 cycles (7%) for losses, and the sustained workload
measures throughput with training on.

The bank cycles set a floor that width alone cannot lower. A block needs
256 all-bank read cycles and 256 all-bank write cycles at any width (eight
stages of 32 each), which at four points a cycle is half of the bank cycles. At
eight points a cycle the engine would fill all bank cycles and leave none for
the bin pass (128 reads and 128 writes a block), loading (128 writes) and
unloading (64 reads). An 8-point engine would need another bank organization,
so four points stays the plan unless synthesis calls for a change.

Outline
~~~~~~~

The plan sized a partition from five 256x128 macros of 16.72 x 84 um
(7,022 um2) and about 3,900 um2 of cells, which at the starting utilization of
53% gives (7,022 + 3,900) / 0.53 = 20,600 um2, about 154 x 134 um, and a
cluster of 364 x 280 um with a 56 um strip.

The first synthesis of the full function came out far larger, because the
arithmetic dominates: the bin unit needs 18 real multipliers and the butterfly
9 to handle one bin and one butterfly a cycle, and the front end 40 to take
one sample a cycle. With the areas of the synthesis runs recorded in
runs/placement.rst (about 11,300 um2 of cells in a partition and 17,200 um2 in
the top level) and the same 53%, the partition is 196.7 x 181.4 um and the
strip 96.1 um wide. With a 1.08 um margin on each side the cluster is
2 x 196.7 + 96.1 + 2.2 = 491.7 um wide and, with the 12 um channel between the
north and south pairs, about 2 x 181.4 + 12 + 2.2 = 377 um high, still 1.3
times as wide as it is tall. The flow computes these figures from each synthesis, so they follow the
RTL.

Clock insertion
~~~~~~~~~~~~~~~

The ``clk_core`` pin is on the south edge in the middle of the strip. We
budget 250 ps from it to each partition's clock pin through the root gate and
280 ps inside the partition, about 530 ps against the limit of 600 ps, which
leaves 70 ps. Top registers are balanced to the same total, and the skew over
the whole cluster is kept within 100 ps. The latency inside the partition comes from
its timing model and is measured again flat.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times full-load
power. The drops of the two levels add, so the top takes 2.0% and the
partition 1.0% at 1.25 times, which is 1.6% and 0.8% at full-load power itself.
Full load means four partitions busy while the error transform, gradient and
broadcast run, so sign-off takes power over that window of the workload run,
which the testbench marks with ``full_load_start_ns`` and
``full_load_end_ns``. With four lanes the training block always lands in
``u_part0``, so its activity gives the partition's power. The macros have no
power data, and we take 1.5 mW per 256x64 and 2.5 mW per 256x128 at one access
a cycle, scaled by the enable rate, so the IR figures are estimates.

Floorplan
---------

The four partitions sit 2x2 with the top level in a vertical strip between
the west and east pairs. The north and south partitions on each side are 12 um
apart, and that plain channel carries the Stokes input from the west edge and
the equalized output to the east edge into the strip.

===========  =====  ===========
Instance     Place  Orientation
===========  =====  ===========
``u_part0``  NW     R0
``u_part1``  NE     MY
``u_part2``  SE     R180
``u_part3``  SW     MX
===========  =====  ===========

Inside the partition, as drawn for NW, the five macros stand in one row along
the outer (north) edge with their pins toward the logic below. The banks come
in pairs whose pins face a shared 20 um channel (B0 MY, channel, B1 R0, then B2
MY, channel, B3 R0), and the tap memory stands last with its pins toward the
port edge. The channels are 20 um wide, so rows beside a macro stay over 14 um
after halos and keep their tap cells. The engine and bin unit sit below the
row, the permutation at the foot of the two bank channels, and the port
registers along the east edge.

The top's macros stand in one column along the east side of the strip. The
master taps (84 um) and the error transform memory (42 um) fill the 134 um
north of the channel mouths. The merge store and the captured spectrum memory
(84 um together) stand just south of the mouths, which leaves about 50 um at
the south end for the register port, the self-test controller and the clock
entry. The gradient reads the two 256x64s about 60 um apart, each into a
register.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.
The partition grid uses the M1 and M2 rails, M5 straps (also across the macros'
M4 supply pins) and M6 straps that are its supply pins. The top adds M7 straps
down to the partitions' M6 and to the top grid, M8 and M9 meshes, and the
bumps. VDD bumps sit on a 50 um grid and VSS bumps on the same grid shifted by
25 um in both axes, about 35 of each over the cluster.

All 24 macros are single-port kit macros with their pins on M4 along one long
edge, and M1 to M4 are blocked over them. Chip enables are asserted only in
cycles with an access. The 128-bit tap read and the 512-bit bank read each
land in registers in the cycle of the access, and write data, address and
enables come from registers.

Clocks, resets and gating
-------------------------

==========  =========================  ==========================================
Clock       Constraint                 Used by
==========  =========================  ==========================================
clk_core    888 ps, 25 ps setup and    everything but the register port front
            8 ps hold uncertainty
clk_reg     5 ns, asynchronous         the front of ``svr_regs``
shift       10 ns on both clock ports  scan chains, one clock domain a chain
==========  =========================  ==========================================

Each reset input passes a two-flop synchronizer in its own domain. The
synchronized core reset is stretched to 16 cycles, which is longer than the
boundary registers and the reset register inside the partition together, and it
opens every clock gate while it lasts, so flops behind a closed gate are reset
too. Every flop has a synchronous reset or none.

Clock gating has three levels. A root gate in the strip beside each
partition's clock pin switches the whole partition, and each top unit has one
gate. A root gate opens for traffic, a tap request, a register load, the
self-test and reset, and closes 8 cycles after the partition raises
``ctl_idle``. A half-loaded block does not keep ``ctl_idle`` low, because its
missing half may not come. Inside a partition the engine, the bin unit and
the port logic have their own gates, and registers with a load enable get
gates at synthesis. Each gate is an ICG cell whose test enable is
``scan_en``. At least 90% of flops must be behind a gate.

A unit gate is clocked about 300 ps ahead of the registers under it, so its
enable comes only from top-level registers through a few gates, never from a
chip input or a partition pin in the same cycle. The Stokes pin registers of
``svr_front`` therefore run on the free clock, and the training unit holds its
gate open while it has a tap request up or a spectrum due.

All partition ports but the scan ports are registered next to its pin on both
sides of the boundary, and the partition's port budgets start at half a period
on each side. The register pairs are a few um apart on different branches of
the tree, so each needs two or three hold buffers at the fast corner (4,000 to
6,000 cells in all), which the cell counts allow for.

Timing budgets
--------------

===========================  =========================================
Interface                    Budget
===========================  =========================================
Stokes inputs                input delay 400 ps max, 0 min
``stokes_ready``             output delay 400 ps
Equalized outputs            output delay 450 ps
Register port                2.5 ns each way on ``clk_reg``
Crossings and reset inputs   ``set_max_delay`` of one core period, hold false
Ports in shift mode          about 40% of the period each way
===========================  =========================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets at all corners. The macros need 50 ps of hold at all corners,
and their read data, which the typical-only view gives as 218 ps, is derated by
10% at all corners.

Test
----

Scan flops are ``SDFHx1`` (QN only, so chains invert). There are 21 chains:
four in each partition, four in the top's core domain and one in the register
domain. Chains are stitched by location after placement, one clock domain
each, so no lock-up latch is needed. The scan ports are not registered.

The self-test runs March C- on all 24 macros in lockstep, 256 addresses times
10 operations, which is 2,560 cycles. A register write requests it. The
dealer drops ``stokes_ready``, the partitions finish their complete blocks,
any update or load finishes, and only then does ``bist_active`` rise. All
clock gates stay open while it is high. At the end the fail bits are kept in
top registers, and the rest of the core state is cleared as by a core reset.
March C- leaves every word at zero, so the taps, the dispersion response and
the master taps must be loaded again.

Reference model and vectors
---------------------------

``model/svr_model.py`` implements the rules of the Number formats section and
the dealing rules, and ``model/gen_cases.py`` writes the cases in
``tests/cases/`` from fixed seeds. The workload generator builds a dispersion
response from a chosen beta (``D(k) = exp(-j beta kk^2)`` times the bulk delay,
with kk the signed bin number) and a Stokes stream whose fields, after the
front end, pass a channel that is the inverse of the equalizer, so the
equalized output returns the QPSK or 16-QAM symbols delayed by 64 samples.

===================  ==================================================================
Case                 Contents
===================  ==================================================================
``basic``            identity taps, bulk delay only, 8 output blocks
``disp``             dispersion, a polarization rotation in the taps, offsets,
                     a non-identity combination and beat weights, 24 output blocks
``train``            training on from identity taps, QPSK, step 9, one training block
``partition_basic``  one lane, partition port words for the basic stream
``partition_disp``   one lane, partition port words for the disp stream
``front``            front end alone, full-range inputs and large weights
``train_update``     one update of the training unit from master taps at the limits
===================  ==================================================================
