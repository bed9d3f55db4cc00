Interface specification
=======================

nancy-cmu merges six sorted runs of key-value entries into one sorted output run. The runs arrive as 4 KiB data blocks on the west fill stream, the merged and filtered entries leave as new data blocks on the east output stream, and firmware sets up each job and reads status over the control ring. This document gives everything that is seen at the ports and registers of the two levels, ``nancy_cmu`` and ``run_reader``, fully enough to build a testbench from it. Clocks, floorplan and budgets are in the implementation plan.

All multi-byte integer fields are little-endian. Byte ``i`` of a 256-bit beat is ``tdata[8*i+7:8*i]``. A cycle is one ``core_clk`` period unless the ring is named.

Entries
-------

An entry is a key of 0 to 24 bytes, a 56-bit sequence number, an 8-bit type and a 48-bit value-log handle.

================  =======  ===============================================
field             bytes    meaning
================  =======  ===============================================
key               0 to 24  compared byte by byte, unsigned
sequence          7        larger is newer
type              1        ``0x00`` deletion (tombstone), any other value is a value
handle            6        opaque, passed through unchanged
================  =======  ===============================================

Order
~~~~~

Entries are sorted by key ascending, where a key that is a prefix of another sorts first, then by the 64-bit word ``(sequence << 8) | type`` descending. Two entries equal in key, sequence and type are a full tie, and their order is set by the merge tree as given under `Merge order`_.

Decoded entry word
~~~~~~~~~~~~~~~~~~

Inside the design and on the partition stream ports an entry is a 309-bit word.

============  ===========  ===============================================
bits          width        content
============  ===========  ===============================================
[308:117]     192          key, byte 0 in [308:301], zero beyond the key length
[116:112]     5            key length, 0 to 24
[111:48]      64           ``(sequence << 8) | type``
[47:0]        48           handle
============  ===========  ===============================================

Because unused key bytes are zero, the order of `Order`_ is an unsigned comparison of bits [308:48] in which bits [111:48] are inverted. This 261-bit comparison is what each merge node computes.

Block format
------------

Input and output blocks share one format, so an output run written at 4,096 bytes can be fed back as an input run. A block of size ``S`` bytes holds entries from byte 0, zero padding, and a trailer at its end. Input blocks are always 4,096 bytes. Output blocks have the size set in ``JOB_CONFIG.BLOCK_SIZE``.

Entry encoding
~~~~~~~~~~~~~~

Each entry is encoded against the previous key of the same block. The first entry of a block and every 16th entry after it (entry indexes 0, 16, 32 and so on) are restart points, which are encoded with a shared length of 0.

==================  ==========  ================================================
offset              bytes       content
==================  ==========  ================================================
0                   1           shared length: leading bytes taken from the previous key
1                   1           suffix length ``L``
2                   L           key suffix
2 + L               8           ``(sequence << 8) | type``, little-endian
10 + L              6           handle, little-endian
==================  ==========  ================================================

An entry therefore takes ``16 + L`` bytes, and the key length is the shared length plus ``L``. The encoder uses the longest common prefix of the two keys as the shared length, capped at the shorter key's length. A decoder accepts any shared length that does not exceed the previous key's length and any key length up to 24.

Trailer
~~~~~~~

``n`` is the number of restart points, ``ceil(entries / 16)``. Offsets count from the first byte of the block.

===============================  ========  ================================================
offset                           bytes     content
===============================  ========  ================================================
0                                D         encoded entries
D to S - 60 - 2n                           zero padding
S - 59 - 2n                      2n        restart array: byte offset of each restart point
S - 59                           2         restart count ``n``
S - 57                           1         first key length
S - 56                           24        first key, zero-padded
S - 32                           1         last key length
S - 31                           24        last key, zero-padded
S - 7                            2         data end ``D``: bytes of encoded entries
S - 5                            1         flags: bit 0 is set in the last block of a run, other bits are 0
S - 4                            4         CRC32C over bytes 0 to S - 5
===============================  ========  ================================================

The CRC is CRC32C (the Castagnoli polynomial, reflected, initial value and final XOR ``0xFFFFFFFF``). Computed over the whole block including its stored CRC, it gives the constant ``0x48674BC7``, and this is how the receiver checks a block.

An entry fits in a block when ``D + 16 + L + 59 + 2n' <= S``, where ``n'`` counts restart points with this entry included. A block with no entries has ``D = 0``, ``n = 0`` and key lengths of 0. It is written only as the single block of a job that keeps no entries, and it is decoded as an empty block.

Merge and filter
----------------

Merge order
~~~~~~~~~~~

The six runs are merged by a tree of two-input nodes. Partitions 0 to 2 form the west chain (``u_run0`` into ``u_run1`` into ``u_run2``), partitions 5 to 3 the east chain, and the root in the top logic merges the two chains. In each partition the stream from the outer neighbour wins a full tie against the partition's own run, and at the root the west chain wins. The output order of a full tie is therefore run 0, 1, 2, 5, 4, 3.

Version filter
~~~~~~~~~~~~~~

The filter sees the versions of each key newest first. With ``snapshot`` from ``SNAPSHOT`` and ``bottommost`` from ``JOB_CONFIG``:

* every version with a sequence above ``snapshot`` is kept, tombstones included.
* the first version at or below ``snapshot`` is kept, except that it is dropped when ``bottommost`` is set and it is a tombstone.
* every later version at or below ``snapshot`` is dropped.

Two entries are versions of one key when their keys and key lengths are equal. Versions that tie fully are distinct entries and follow the same rules in their merge order.

Output blocks
~~~~~~~~~~~~~

The kept entries are packed into blocks of ``BLOCK_SIZE`` bytes in order. A block is closed when the next entry does not fit, or when the job ends. The last block of a job has flag bit 0 set. A job that keeps no entries, because every entry was dropped or every run was empty or disabled, writes exactly one empty block with flag bit 0 set.

Jobs
----

A job merges one sorted run from each enabled partition. Firmware writes ``SNAPSHOT`` and ``JOB_CONFIG`` over the ring and then writes 1 to ``CONTROL.START``. The core takes the start as soon as it is idle: it copies the configuration from the ring node by a four-phase handshake, then tells every partition that the job has started. The job ends when the last beat of its last output block is transferred on the east port. The core is then idle again and takes the next start, which may already be pending.

Each partition decodes blocks of a job only after that job's start has reached it. Blocks of the next job that arrive early wait in the double buffer, so the sender can run ahead of firmware by up to two blocks a run. A partition that is disabled in ``JOB_CONFIG.RUN_ENABLE`` contributes an empty stream to the job and decodes none of its buffered blocks, which stay for a later job in which it is enabled.

A run's stream for a job ends after the block with flag bit 0 set. Every enabled run of a job must therefore end with such a block, or the job never ends. A run may have as many blocks as the sender likes.

Configuration written during a job is used from the next start on. A start written during a job stays pending until the job ends.

Fill stream (west)
------------------

=================  ====  =====  =====================================================
port               dir   width  function
=================  ====  =====  =====================================================
``fill_tdata``     in    256    block data, byte ``i`` in bits ``8i+7:8i``
``fill_tid``       in    3      run 0 to 5; 6 and 7 are discarded
``fill_tlast``     in    1      last beat of a block
``fill_tvalid``    in    1      beat valid
``fill_tready``    out   1      high whenever the core is out of reset
``fill_credit``    out   6      one-cycle pulse for each buffer half freed in run ``r``
=================  ====  =====  =====================================================

A block is 128 beats with ``fill_tlast`` on the last. Beats of different runs may interleave in any order. A beat is transferred when ``fill_tvalid`` and ``fill_tready`` are both high. ``fill_tready`` does not depend on ``fill_tvalid`` and is never lowered for flow control: the sender is paced by credits.

Credits
~~~~~~~

Each run has a double buffer of two 4 KiB halves. The sender keeps a credit count for each run, which a core reset sets to 2. It sends a block to run ``r`` only when it holds a credit for ``r``, and spends the credit on the block's first beat. Each pulse of ``fill_credit[r]`` returns one credit. A half is freed, and its credit returned, when the partition has decoded the block or discarded it. The design never pulses ``fill_credit`` for the halves that are empty after reset.

The partition frees a half before the pulse that returns its credit reaches the west port, so a first beat offered in the cycle of the pulse, or later, always finds its half free. A first beat that meets the freeing of its half inside the partition, which only a sender without a credit can cause, is dropped as under `Block checks`_ (see `Partition cases`_).

Block checks
~~~~~~~~~~~~

=====================================  ==================================================================
case                                   outcome
=====================================  ==================================================================
first beat arrives with no free half   the whole block is dropped and ``BLOCKS_DROPPED`` counts it; no credit is returned
``fill_tlast`` before beat 128         framing error: the block ends there and is treated as a CRC error
128 beats without ``fill_tlast``       framing error: the block ends at beat 128, is treated as a CRC error, and beats up to the next ``fill_tlast`` are discarded. The credit spent on a block discarded this way comes back only with a core reset
CRC check fails                        CRC error, below
``fill_tid`` of 6 or 7                 the beat is discarded
=====================================  ==================================================================

A CRC error ends the run's stream for the job at that block. Nothing is decoded from the block. The run's end-of-stream marker carries an error bit, the merge carries the error to the root, and the job's last output block has ``out_tuser[1]`` set. The run then discards its blocks, freeing each half and returning its credit, up to and including the next block with flag bit 0 set, whatever that block's CRC. When the failing block's own flag byte has bit 0 set, that block ends the run and nothing more is discarded. A block cut short by ``fill_tlast`` has no flag byte and counts as not flagged. ``CRC_ERRORS`` counts the error and ``STATUS.LAST_JOB_ERROR`` is set when the job ends. The output run of such a job is incomplete and must not be used. Firmware should apply a core reset before the next job, because a corrupted flag byte can move the end of the discard into the next job.

When the failing block is the last block of its run (flag bit 0 set in the block as received), the run's stream ends with the error marker, the block is freed and its credit returned once the marker has left the decoder, and nothing more is discarded. The run's next block belongs to the next job in which the run is enabled. ``BLOCKS_IN`` and ``BLOCKS_DROPPED`` count a block at its first beat, and ``CRC_ERRORS`` counts it as soon as its last beat has been checked, whatever job it belongs to and whether its run is enabled. A bad block that waits for a later job is therefore counted before that job starts.

Output stream (east)
--------------------

=================  ====  =====  =====================================================
port               dir   width  function
=================  ====  =====  =====================================================
``out_tdata``      out   256    block data
``out_tkeep``      out   32     all ones on every beat, because blocks are whole beats
``out_tlast``      out   1      last beat of a block
``out_tuser``      out   2      on the ``out_tlast`` beat: bit 0 last block of the job, bit 1 job ended on an input error; 0 on other beats
``out_tvalid``     out   1      beat valid
``out_tready``     in    1      sink ready
=================  ====  =====  =====================================================

One block is one packet of ``BLOCK_SIZE / 32`` beats. The interface follows AXI4-Stream: once ``out_tvalid`` is high, it stays high and the payload stays unchanged until ``out_tready`` is high. The sink may hold ``out_tready`` low for any time. The sink is in the core reset domain and drops a packet that a core reset cuts short.

Control ring
------------

The ring is a byte-wide daisy chain on ``ring_clk``, shared with other nodes of the controller.

===================  ====  =====  =====================================================
port                 dir   width  function
===================  ====  =====  =====================================================
``ring_in_data``     in    8      byte from the previous node
``ring_in_frame``    in    1      high with the first byte of a packet
``ring_out_data``    out   8      byte to the next node
``ring_out_frame``   out   1      high with the first byte of a packet
===================  ====  =====  =====================================================

Every byte is forwarded, changed or not, two ``ring_clk`` cycles after it enters. A packet is six bytes, and ``ring_in_frame`` is high on its first byte only. A frame bit within a packet starts a new packet. Bytes outside a packet pass unchanged.

=====  ============================================================================
byte   content
=====  ============================================================================
0      bit 7 write (1) or read (0), bits 6:0 register address
1      hop count: the node that receives 0 is the target; every node forwards the count less 1, modulo 256
2-5    data, little-endian: for a write the value, for a read replaced by the target with the register value
=====  ============================================================================

A read of an undefined address returns 0. A write to an undefined address, to ``ID`` or to a counter is ignored, and so is a write to ``STATUS.BUSY``. A read returns the register as it stood in the ring cycle after byte 1 entered the node, so an update made at the end of that cycle is not seen. A write takes effect at the end of the ring cycle after byte 5 entered the node.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ID
     - read
     - ``0x434D5501``
     - identification
   * - ``0x01``
     - CONTROL
     - read, write
     - 0
     - bit 0 START: writing 1 requests a job start and writing 0 has no effect. START reads 1 while the request is pending
   * - ``0x02``
     - SNAPSHOT_LOW
     - read, write
     - ``0xFFFFFFFF``
     - snapshot sequence bits 31:0
   * - ``0x03``
     - SNAPSHOT_HIGH
     - read, write
     - ``0x00FFFFFF``
     - bits 23:0 hold snapshot sequence bits 55:32
   * - ``0x04``
     - JOB_CONFIG
     - read, write
     - ``0x00803F00``
     - bit 0 BOTTOMMOST, bits 13:8 RUN_ENABLE, bits 23:16 BLOCK_SIZE in 32-byte units
   * - ``0x05``
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 BUSY, bit 1 LAST_JOB_ERROR, bit 2 CONFIG_ERROR
   * - ``0x08``
     - BLOCKS_IN
     - read
     - 0
     - blocks accepted into a buffer
   * - ``0x09``
     - BLOCKS_DROPPED
     - read
     - 0
     - blocks dropped for want of a credit
   * - ``0x0A``
     - CRC_ERRORS
     - read
     - 0
     - blocks with a CRC or framing error
   * - ``0x0B``
     - ENTRIES_IN
     - read
     - 0
     - entries decoded
   * - ``0x0C``
     - ENTRIES_DROPPED
     - read
     - 0
     - entries dropped by the version filter
   * - ``0x0D``
     - ENTRIES_OUT
     - read
     - 0
     - entries written to output blocks
   * - ``0x0E``
     - BLOCKS_OUT
     - read
     - 0
     - output blocks completed
   * - ``0x0F``
     - JOBS_DONE
     - read
     - 0
     - jobs ended

``BLOCK_SIZE`` accepts 16 to 128 (512 to 4,096 bytes). A write with another value leaves the field unchanged, writes the other fields, and sets ``STATUS.CONFIG_ERROR``. Bits not named read as 0. ``STATUS.LAST_JOB_ERROR`` is written by the core at the end of each job and can be cleared by firmware. The clear acts on the ring node's copy only, and the core keeps the flag of its last job until the next job ends or a core reset. ``STATUS.CONFIG_ERROR`` is cleared by writing 1.

``STATUS.BUSY`` reads 1 from the moment the core takes a start until the job has ended. The counters at ``0x08`` to ``0x0F`` and ``STATUS.BUSY`` and ``LAST_JOB_ERROR`` live in the core. The ring node copies them continuously by a handshake, so a read shows values at most 20 ``ring_clk`` cycles old. One copy takes the counters and ``LAST_JOB_ERROR`` from one core cycle, and its ``BUSY`` reads 1 when the core was busy in that cycle or since, so the read that first shows ``BUSY`` 0 after a job also shows that job's counts and error flag. The ring node takes ``LAST_JOB_ERROR`` from a copy only when ``JOBS_DONE`` in that copy differs from the one before. Counters are 32 bits and wrap. A core reset clears them.

A start is handed over at the end of a ring cycle. A write that takes effect at that same end is not part of the handover, and reads show ``CONTROL.START`` 0 and ``STATUS.BUSY`` 1 from the next cycle on, so the two never read 0 together.

Clock domains and resets
------------------------

============  ===========  ==============  ======================================================================
clock         frequency    reset           contains
============  ===========  ==============  ======================================================================
``core_clk``  900 MHz      ``core_rst_n``  fill and output ports, partitions, merge, filter, builder, counters
``ring_clk``  250 MHz      ``ring_rst_n``  ring ports, ring node and its registers
============  ===========  ==============  ======================================================================

The two clocks are asynchronous. Either clock may run at any frequency up to its rated one. Figures given in ring cycles hold at 900 and 250 MHz. Both resets are active low, asserted asynchronously and released synchronously inside the design. A reset must be held low for at least 5 rising edges of its clock, with the clock running, so that it reaches every register. ``scan_en`` is 0 in normal operation.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset ends the job in progress and any start that the core had already taken, drops every block and entry in flight, empties the buffers, and clears the counters and the core's busy and last-job error flags. A start counts as taken once ``CONTROL.START`` has returned to 0, so a start that the ring node had handed over before the reset does not run. ``fill_tready``, ``fill_credit`` and ``out_tvalid`` fall as soon as ``core_rst_n`` is low, without a clock, and stay low until all the core logic has left reset (see `Leaving reset`_). A beat offered while ``fill_tready`` is low is not transferred, and a packet on the east port is cut without ``out_tready``. The sender and the output sink belong to the core reset domain: the sender's credit counts return to two a run and its position in a block to the first beat, and the sink drops the packet that was cut short.

The ring node keeps running and forwarding packets. The ring configuration, the registers and a pending start keep their values, so a pending start is taken once the core is out of reset. The status copy stops while the core is in reset, so reads of the counters, ``STATUS.BUSY`` and ``LAST_JOB_ERROR`` return the values copied before the reset until the first copy after it, which reads 0.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset returns the ring node and its registers to their reset values and clears a pending start. ``ring_out_frame`` falls as soon as ``ring_rst_n`` is low and stays low until the ring node has left reset. ``ring_out_data`` forwards one more byte and is then 0 until the node has left reset, and bytes that enter while the node is in reset are not forwarded. A packet that passes through the node during its reset is therefore cut, and the nodes after it see the rest of that packet as zero bytes without a frame.

The core keeps running, and a job in progress keeps the configuration that it took at its start. A start that was still pending is cancelled: the core waits, and the job starts when firmware writes ``START`` again, with the configuration then in the registers. A start that the ring node had already handed to the core (``CONTROL.START`` back at 0) runs, with the configuration that was handed over.

The ring reset clears only the ring node's copies of the counters, ``STATUS.BUSY`` and ``LAST_JOB_ERROR``. They read 0 until the first status copy after the reset and then show the core's values again. ``LAST_JOB_ERROR`` then reads 1 again if the last job to end had an input error, even when firmware had cleared it before the reset.

Leaving reset
~~~~~~~~~~~~~

All the core logic, in the top and in the partitions, leaves reset at the same rising edge of ``core_clk``, and ``fill_tready`` rises with that edge. It is the 7th rising edge after ``core_rst_n`` rises, or the 8th when ``core_rst_n`` rises within the synchronizer's recovery window, and never later than the 12th. The first fill beat can be transferred at the next edge. A start that is pending in the ring node is taken after the core has left reset, and the first status copy after a core reset arrives within 20 ring cycles.

The ring node takes its first byte at the 4th rising edge of ``ring_clk`` after ``ring_rst_n`` rises (the 5th within the recovery window) and forwards it two ring cycles later, and ``ring_out_frame`` can rise from then on. A packet that enters within 6 ring cycles of the release may be lost, and one that enters later is handled in full. The registers hold their reset values, and the counters and ``STATUS`` read as given under `Ring reset alone`_ until the first status copy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - equal keys in several runs
     - merged by sequence, newest first, then filtered as one key
   * - full tie (key, sequence and type equal)
     - both kept or dropped by the filter rules, in the order of `Merge order`_
   * - beats of several runs interleaved
     - accepted in any order
   * - ``fill_tid`` of 6 or 7
     - the beat is discarded
   * - block without a credit
     - dropped whole and counted, see `Block checks`_
   * - ``fill_credit[r]`` pulse and a first beat for run ``r`` in one cycle
     - the beat is accepted, and when it spends the credit just returned it finds its half free
   * - credit return and a beat of a block being written, in one half
     - cannot occur, because a half is freed only after its block is complete
   * - CRC or framing error
     - the run ends, the job's output is marked, see `Block checks`_
   * - CRC error in the last block of a run
     - the run ends with the error marker, the block is freed with its credit, nothing more is discarded, and the job's last output block has ``out_tuser[1]`` set. ``CRC_ERRORS`` counts the block on arrival and ``LAST_JOB_ERROR`` is set when the job ends
   * - bad block for a later job, or for a disabled run
     - counted in ``CRC_ERRORS`` on arrival, and ends the run's stream in the job that decodes it
   * - job start at a partition that is still discarding after a CRC error
     - held, and the partition begins the new job when the discard has ended
   * - ring write during a job
     - takes effect at the next start
   * - ``START`` during a job
     - pending until the job ends, so ``CONTROL.START`` and ``STATUS.BUSY`` both read 1. The job is not affected. After its last output beat the start is handed over, with the configuration then in the registers
   * - ``START`` while ``START`` is pending
     - no effect
   * - ``START`` in the ring cycle at whose end the pending start is handed over
     - no effect, as for a pending start
   * - ``SNAPSHOT`` or ``JOB_CONFIG`` write in the ring cycle at whose end a start is handed over
     - that job uses the value before the write, and the written value applies from the next start
   * - illegal ``BLOCK_SIZE``
     - ignored, ``CONFIG_ERROR`` set
   * - write of 1 to ``STATUS.LAST_JOB_ERROR`` in the ring cycle in which a status copy brings a new job end
     - ``LAST_JOB_ERROR`` takes the error of the job that ended, and the clear is lost. A clear of ``CONFIG_ERROR`` in the same write still acts
   * - write to ``ID``, a counter or ``STATUS.BUSY``
     - ignored, and the status copy goes on
   * - read of a counter or ``STATUS`` in the ring cycle in which a status copy arrives
     - returns the value before the copy
   * - disabled run with blocks buffered
     - the blocks wait for a job in which the run is enabled
   * - all runs disabled or every entry dropped
     - one empty block with the last-block flag
   * - end-of-stream markers at both inputs of a merge node
     - one marker leaves, with the error bit set when either input carries it
   * - entry of 33 to 40 bytes
     - accepted, and the partition decodes more slowly
   * - core reset while the ring runs
     - see `Core reset alone`_
   * - ring reset while the core runs
     - see `Ring reset alone`_

No port takes a transfer while the logic behind it is in reset. ``fill_tready`` is low until the west station and every partition have left reset, ``out_tvalid`` is low until the east station sends, and the ring node forwards nothing until it has left reset.

Latency and rate
----------------

===========================================================================  ============
figure                                                                       bound
===========================================================================  ============
fill beat at the west port to its write into the addressed partition's SRAM  6 cycles
block builder output register to the east port register                      4 cycles
entries popped by the root merge node                                        1 a cycle
===========================================================================  ============

The sustained rate is measured as input entries a cycle: the entries in merge order from the first one written out to the last, dropped ones included, divided by the number of cycles from the output beat that carries the first of them to the beat that carries the last, both beats counted. The beat that carries an entry is the one that holds its last byte. On a job of at least 10,000 entries that each encode to 32 bytes or fewer in the input blocks and in the output blocks, with ``out_tready`` held high, it must be at least 0.85. It can't exceed 1.0.

Test
----

===============  ====  =====  =====================================================
port             dir   width  function
===============  ====  =====  =====================================================
``scan_en``      in    1      shift enable and test enable of every clock gate
``scan_in``      in    9      chain inputs: 0 to 7 on ``core_clk``, 8 on ``ring_clk``
``scan_out``     out   9      chain outputs
===============  ====  =====  =====================================================

In shift mode both clocks run at 100 MHz with ``scan_en`` high. Chains are stitched at layout.

run_reader ports
----------------

``run_reader`` is one partition: one run's receiver, double buffer, decoder, entry buffer and merge node. Its ports are registered next to their pins, except ``core_clk`` and the scan ports.

=================  ====  =====  ==================================================================
port               dir   width  function
=================  ====  =====  ==================================================================
``core_clk``       in    1      core clock
``rst_n``          in    1      synchronous reset, active low, from the top's reset pipeline
``fill_data``      in    256    fill beat data
``fill_last``      in    1      last beat of a block
``fill_valid``     in    1      beat for this run
``fill_credit``    out   1      one-cycle pulse for each freed half
``job_start``      in    1      one-cycle pulse when a job starts
``run_enable``     in    1      this run takes part in the job; sampled with ``job_start``
``stat_block``     out   1      pulse: a block was accepted into a half
``stat_drop``      out   1      pulse: a block was dropped for want of a free half
``stat_error``     out   1      pulse: a block had a CRC or framing error
``stat_entry``     out   1      pulse: an entry was decoded
``outer_entry``    in    309    stream from the outer neighbour
``outer_valid``    in    1      a transfer in this cycle
``outer_end``      in    1      the transfer is an end-of-stream marker
``outer_ready``    out   1      the outer neighbour may send
``inner_entry``    out   309    stream toward the root
``inner_valid``    out   1      a transfer in this cycle
``inner_end``      out   1      the transfer is an end-of-stream marker
``inner_ready``    in    1      the inner neighbour may receive
``scan_en``        in    1      shift enable
``scan_in``        in    4      chain inputs
``scan_out``       out   4      chain outputs
=================  ====  =====  ==================================================================

Stream hop
~~~~~~~~~~

A hop moves one entry, or an end-of-stream marker, in each cycle in which ``valid`` is high. There is no handshake in that cycle: the receiver accepts every transfer. The transfer for a cycle in which ``ready`` is high at the receiver's pin comes one or two cycles later, and the sender sends at most one for each such cycle. The receiver raises ``ready`` only when it has room for every transfer that this permits, so no entry is ever lost. An end-of-stream marker ends the job's stream. Its ``entry`` bit 0 is the error bit, and its other bits are 0. The next job's stream may follow the end marker at once, also before the receiving partition's ``job_start``.

Because both ends register ``ready`` and the data, five registers stand in the loop from a pop at the receiver to the refilled head: the receiver's ready register, the sender's ready register, the sender's output register, the receiver's input register and the head register. The receiver's buffer holds five entries, so a hop carries one entry every cycle for as long as the receiver pops one every cycle.

The outer inputs of ``u_run0`` and ``u_run5`` are driven by a small source in the top that sends one end-of-stream marker at each job start.

Partition cases
~~~~~~~~~~~~~~~

Every register of the partition leaves reset at the third rising edge of ``core_clk`` after ``rst_n`` rises at its pin, and a transfer at ``fill_valid`` or ``outer_valid`` counts from that edge on. The partition enters reset at the third rising edge after ``rst_n`` falls, and from that edge its outputs other than ``inner_entry`` and the scan outputs are low. The top holds its own logic in reset for two more cycles, so both levels leave reset together.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first beat of a block at ``fill_valid`` two cycles before the ``fill_credit`` pulse of the half that the block would take
     - the beat is checked in the cycle in which that half is freed and finds it still busy, so the block is dropped and ``stat_drop`` pulses. The half is free from the next cycle, and ``fill_credit`` still pulses
   * - first beat one cycle before the pulse, or later
     - written into the freed half, and ``stat_block`` pulses
   * - ``job_start`` while the partition still discards after a CRC error
     - held, together with ``run_enable`` as sampled with it, until the discard has ended
