Interface of houstonia-svr
==========================

houstonia-svr takes four 10-bit Stokes components per clock on its west edge
and returns equalized 10-bit X and Y samples on its east edge. A register port
on its own clock, on the south edge, loads the coefficients, switches lanes and
training, and starts the memory self-test. This document gives what is seen at
the ports and registers, fully enough to write a testbench from. Number formats
and the block schedule are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``
     - in
     - Core clock, 1.125 GHz (888 ps). Everything but the register port front.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Synchronized inside by two flops and stretched to
       16 core cycles, so a one-cycle pulse is enough.
   * - ``clk_reg``
     - in
     - Register port clock, 200 MHz, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - Register port reset, active low, synchronized inside to ``clk_reg``.
       Hold it low for at least three ``clk_reg`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode; every clock gate is open
       while it is 1.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Chains 4p to 4p+3 run through partition p, chains 16 to 19
       through the top's core domain, chain 20 through the register domain.

A core reset clears every core-domain register, including the configuration
registers, and discards every block in flight. The memories keep their
contents. A register-domain reset clears only the register port front (see
Register port below).

No port accepts a transfer while the logic behind it is in reset.
``stokes_ready`` and ``eq_valid`` fall within four ``clk_core`` cycles of
``rst_core_n`` going low (two of them in the reset synchronizer) and stay low
until the stretched reset ends, and ``reg_ack`` falls within three ``clk_reg``
cycles of ``rst_reg_n`` going low (two of them in the reset synchronizer) and
stays low until the reset ends. During a core reset alone the register port
front keeps its state, and an access in flight completes after the reset (see
Register port).

Stokes input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``stokes_valid``
     - in
     - 1
     - A sample is offered.
   * - ``stokes_ready``
     - out
     - 1
     - The block takes the offered sample. Registered.
   * - ``stokes_s0`` to ``stokes_s3``
     - in
     - 10, signed
     - The four Stokes components of one sample.

A sample is taken at a rising edge of ``clk_core`` at which both
``stokes_valid`` and ``stokes_ready`` are high. ``stokes_ready`` falls when the
partition that should receive the next word cannot take it, while a self-test
request drains the block, and during reset. With no lane ready, up to 18
samples are taken and held until a lane is ready. The source may hold
``stokes_valid`` high for as long as it likes.

After a core reset (or the end of a self-test) the taken samples are numbered
from 0. Samples 0 to 127 (segment 0) only fill the old half of the first block,
so they never appear at the output. Sample 128 is the first that does.

Equalized output
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``eq_valid``
     - out
     - 1
     - One equalized sample in this cycle. Registered.
   * - ``eq_x_re``, ``eq_x_im``, ``eq_y_re``, ``eq_y_im``
     - out
     - 10 each, signed
     - The sample: each 16-bit result rounded half up by four bits and then
       saturated.

The output carries at most one sample a cycle, in the order in which the
samples were taken, with no loss and no repetition. It has no backpressure: the
slicer block must take every sample. Segment j+1's samples come out of the
block that holds segment j as its old half, so the output lags the input by one
segment plus the processing time (about 3,000 cycles at full load).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - Access request (four-phase).
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Access done. Registered.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Registered.

All register port signals are sampled and launched on rising edges of
``clk_reg``. An access is a four-phase handshake. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and keeps
them until it sees ``reg_ack`` high. It then drops ``reg_req``, and may start
the next access once ``reg_ack`` is low again. A write is acknowledged when it
has taken effect, so a tap load is acknowledged only once the master taps and
every partition hold the new value. A plain access takes about 7 ``clk_reg``
cycles from ``reg_req`` to ``reg_ack``, a tap load about 100 more core cycles,
a load that waits for a training update up to about 1,200, and a self-test
request about 3,000.

Register-domain reset alone. The front forgets the access in flight and drops
``reg_ack``. If the core was still working on an access, it finishes it, but
the acknowledge is not seen outside. The core takes a new request only after
it has seen the request low and has finished the old access, so a new access
that starts in the first cycle after ``rst_reg_n`` is released is carried out
exactly once, with its own address and data, and is acknowledged.

Core-domain reset alone. An access in flight is abandoned by the core. The
front keeps its request high, and the core, which comes out of reset ready to
take a request, carries it out from the start once the reset ends, whether or
not it had already taken effect before the reset. It is acknowledged once. A
write therefore lands in the freshly reset register file, and a read returns
the reset value. The one exception is an access whose ``reg_ack`` rises at the
first or second rising edge of ``clk_reg`` after ``rst_core_n`` falls, because
the front cannot yet know of the reset when it decides. Such an access
completes as it stood before the reset, so a read returns the value from before
the reset and a write is then undone by the reset. After a pulse of
``rst_core_n`` shorter than two ``clk_core`` cycles this can also happen at the
third edge. A read never returns a value that no register held.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes, and
W registers read 0. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x5356_0001
     -
   * - 0x001
     - CONTROL
     - RW
     - [3:0] lane enables (bit p for ``u_part``\ p), [4] training enable
     - 0
   * - 0x002
     - STEP
     - RW
     - [4:0] step shift s, the update is the gradient times 2\ :sup:`-s`,
       s = 0 adds the gradient unrounded
     - 16
   * - 0x003
     - SLICER
     - RW
     - [15:0] decision spacing a, unsigned, [16] 16-QAM (0 for 4 points)
     - 0x0000_1000
   * - 0x004
     - STATUS
     - RO
     - [0] self-test done, [1] self-test busy, [2] update busy, [3] lane copy
       busy, [7:4] lane ready, cleared with the lane enable
     - 0
   * - 0x005
     - BIST
     - W
     - [0] = 1 requests the memory self-test
     -
   * - 0x006
     - BIST_FAIL
     - RO
     - [23:0] one bit per macro: bit 5p+m for partition p's data bank m
       (m = 0 to 3) and tap memory (m = 4), bit 20 master taps, 21 error
       transform, 22 captured spectrum, 23 merge store
     - 0
   * - 0x007
     - UPDATES
     - RO
     - [15:0] training updates completed
     - 0
   * - 0x008
     - TRAIN_LATENCY
     - RO
     - [15:0] cycles from the last sample of the latest training block being
       taken to its taps being in use in every enabled partition
     - 0
   * - 0x010 to 0x013
     - OFFSET0 to OFFSET3
     - RW
     - [9:0] signed carrier offset of component i
     - 0
   * - 0x020 to 0x02F
     - COMBINE
     - RW
     - [11:0] signed M[j][i] at 0x020 + 4j + i, 1.0 = 1024
     - 1024 on the diagonal, else 0
   * - 0x030 to 0x03F
     - BEAT
     - RW
     - [11:0] signed W[j][k] at 0x030 + 4j + k, 1.0 = 1024
     - 0
   * - 0x040
     - TAP_BIN
     - RW
     - [7:0] bin of the next tap or dispersion load
     - 0
   * - 0x041 to 0x044
     - TAP_XX, TAP_XY, TAP_YX, TAP_YY
     - RW
     - [11:0] real, [23:12] imaginary part of the tap, 1.0 = 1024
     - 0
   * - 0x045
     - TAP_DISP
     - RW
     - [15:0] real, [31:16] imaginary part of D, 1.0 = 16384
     - 0
   * - 0x046
     - TAP_WRITE
     - W
     - [4:0] field mask (bit 0 XX, 1 XY, 2 YX, 3 YY, 4 dispersion), [8] every
       bin, [9] increment TAP_BIN afterwards
     -
   * - 0x047
     - DISP_LOAD
     - W
     - [15:0] real, [31:16] imaginary part of D for bin TAP_BIN in every
       partition, then TAP_BIN increments
     -
   * - 0x048
     - MASTER_BIN
     - RW
     - [7:0] bin for the master tap reads
     - 0
   * - 0x049 to 0x04C
     - MASTER_XX to MASTER_YY
     - RO
     - [15:0] real, [31:16] imaginary part of the 16-bit master tap
       (1.0 = 16384)
     -

A TAP_WRITE writes the selected fields of bin TAP_BIN (or of every bin) into
every partition, whatever the lane enables. The selected taps are also written
into the master taps, shifted left by four bits, so that training continues
from the loaded value. DISP_LOAD is the quick way to load a dispersion response
bin by bin, and touches no tap.

A write to OFFSET, COMBINE or BEAT also reaches the samples still in the front
end when it lands, up to 18 taken before it.

Enabling a lane in CONTROL starts a copy of the rounded master taps into that
partition (about 520 cycles). Its lane-ready bit in STATUS rises when the copy
is done, and only then does the partition receive blocks. Clearing a lane
enable parks the partition after it has finished the block it holds.

Training
--------

With training enabled, dealt block b is a training block when b mod 16 = 0,
counted from 0 after reset. Its errors against the nearest decision points
update the master taps, and the rounded master taps are then written into every
enabled partition. TRAIN_LATENCY records how long that took for the latest
training block. Parked partitions are not updated, and get a fresh copy when
their lane is enabled again. A training block is skipped as a whole, with no
update, when its spectrum or its results reach the training unit while the
previous update is still reading the errors and spectrum of its own block. That
read ends about 20 cycles before the previous update is in use, so at full load
every training block is trained. A training block is also skipped when its
spectrum comes before that of an earlier training block, which can happen
when lanes are enabled under traffic and the later block finds a shorter
queue.

An update reads STEP once, at a free moment between its block's last result and
its first master read. A SLICER write applies from the next result sliced, so
one training block can be sliced with both values.

Memory self-test
----------------

Writing 1 to BIST starts a March C- test of all 24 macros. The block first
stops taking samples (``stokes_ready`` falls), lets every partition finish the
complete blocks it holds and every result leave, and waits for any training
update or tap load to end. The test itself takes 2,560 cycles with every clock
gate open. At the end every core-domain register is reset, except BIST_FAIL and
the done bit of STATUS, and the write is acknowledged. Since March C- leaves
every word at zero, the taps, the dispersion response and the master taps must
be loaded again, and the lanes enabled again, before traffic resumes. Blocks
that are not complete when the test is requested are lost, also where samples
taken before ``stokes_ready`` falls complete them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Tap load against a training update
     - An update takes the tap bus once its spectrum is in and its error
       transform is within 280 cycles of its end, and holds it to its last
       broadcast bin. A load that arrives meanwhile waits, then runs. An update
       waits for a load in progress. Neither is lost.
   * - Master tap read against a training update
     - The read waits while the update is between its first master read and its
       last broadcast bin, and returns the updated value.
   * - Tap update against a bin pass
     - A partition grants the tap memory only between bin passes, and starts no
       bin pass while granted. Every block is equalized with one complete tap
       set, the old or the new.
   * - Lane change against dealing
     - Lane enables are read when the next block's old half starts. A partition
       whose lane is cleared still receives the new half of the block it holds
       and returns its result. No block is lost, and output order is kept.
   * - Lane enable against training
     - The new lane gets its copy of the master taps before its first block. An
       update that starts during the copy waits for it.
   * - Self-test request against traffic
     - As in Memory self-test above. The register port stays busy with the
       BIST write until the test has ended.
   * - Training enable changed during an update
     - The update completes. The training enable is read like the lane
       enables, when the next block's old half starts, and the write is
       acknowledged at once.
   * - Two writes to one register
     - Accesses are strictly sequential on the port, so the later one wins.
