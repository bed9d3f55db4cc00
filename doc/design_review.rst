Design review
=============

The implementation plan was reviewed twice before RTL, by reading it against the requirements and working concrete cases through it. Each row below is a fault that was shown with a failing case, the change made, and the test or run that covers it. Rows R1 to R11 come from the first review, rows S1 to S5 from the second. Status is as of the trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 40-byte entry (24-byte key at a restart point) that starts at byte 25 to 31 of an SRAM word ends in the third word, so a two-word window never holds it.
     - high
     - The decoder keeps a 96-byte window over three SRAM words. Entries of 32 bytes or fewer decode at one a cycle, longer ones stall until whole.
     - Bench run ``restarts`` (restart points at every offset 0 to 31 in all six runs, entries of 33 to 40 bytes).
   * - R2
     - With ready registered at both ends of a hop, a two-entry receiver buffer loses the third entry in flight, and lowering ready early caps the hop at 0.67 entries a cycle.
     - high
     - Superseded by S5: the receiver buffer is sized to every register in the loop.
     - Bench run ``hop``, the workload figure.
   * - R3
     - Bottommost job, snapshot 60, key K deleted at 100 and written at 40. Dropping every tombstone writes K@40 out and brings a deleted value back.
     - high
     - At the bottommost level only the newest version at or below the snapshot is dropped when it is a tombstone. Tombstones above the snapshot are kept.
     - Bench run ``filter`` (this case and the tombstone at, below and above the snapshot), model self-test.
   * - R4
     - Entries dropped at the start of a job are popped before the first output beat, so a design popping 0.6 a cycle could report 0.857.
     - medium
     - The figure counts input entries in merge order from the first entry written out to the last, dropped ones included, over the cycles between the beats that carry them. A figure above 1.0 fails.
     - Bench run ``workload`` (0.989, fails above 1.0 and below 0.85).
   * - R5
     - A core reset alone leaves the sender holding stale credits and a half-sent block, and the sink appends the next job to a cut packet.
     - high
     - The sender and sink share the core reset domain. A core reset returns the sender's credits to two a run and its block position to the first beat, and the sink drops a cut packet.
     - Bench run ``core_reset``.
   * - R6
     - A configuration toggle loses or invents a commit across a reset of either side, and a snapshot written byte by byte is captured half old.
     - high
     - Four-phase start handshake, started by the core when idle and answered by the ring node only for a pending start, from a holding register that ring writes and ring resets cannot change while the acknowledge is high. The ring node hands over no start while either reset is asserted, and no reset of one side raises an acknowledge or cuts a handshake short.
     - Bench runs ``ring_reset`` and ``core_reset``, with resets stepped across a start handover and a START written in a core reset with ``core_clk`` stopped.
   * - R7
     - A 2,048-byte output block fed back as input is closed at beat 63 or joined to the next, and sizes over 4 KiB or not a multiple of 32 cannot be built.
     - medium
     - Block size is a multiple of 32 bytes from 512 to 4,096, every block is padded to exactly that size, and only 4 KiB runs are fed back. An illegal size write is ignored and flagged.
     - Bench runs ``sizes`` and ``config``.
   * - R8
     - The pipelined synchronous reset reaches the port registers cycles after the reset falls, so ``fill_tready`` and ``out_tvalid`` stay high, and with the clock stopped nothing is reset.
     - medium
     - ``fill_tready``, ``fill_credit``, ``out_tvalid`` and ``ring_out_frame`` are gated by their domain's reset input directly and released only after the logic behind them has left reset.
     - Bench runs ``core_reset`` and ``ring_reset`` (clock stopped during reset), and the four-state reset simulation ``scripts/reset_xcheck.py``, which starts with the clocks stopped in reset.
   * - R9
     - A 142 x 120 um partition leaves 2,977 um2 for 23,000 cells after the SRAMs, so 54% cannot hold.
     - high
     - The partition is sized from its synthesized area.
     - Floorplan check in CI on the placed partition (53% at r03).
   * - R10
     - The top estimate leaves out the root input buffers, the east FIFO and the bus repeaters.
     - medium
     - Units added; the top's first synthesis sets its estimate.
     - Cell counts of the first synthesis in the run records.
   * - R11
     - The 90.5 um SRAM group does not fit the 71 um outer half, and M5 is vertical, so it cannot carry an east-west crossing.
     - low
     - The group sits in the outer south corner with a 51.5 um inner strip, and the crossing runs on M6.
     - Floorplan script of run_reader.
   * - S1
     - No event marks a job start, so a job whose blocks arrive before firmware writes its settings runs with the previous job's bottommost flag and loses tombstones without any error.
     - high
     - A ring START command starts each job. Partitions decode no block of a job before its start reaches them, so early blocks wait in the double buffer.
     - Bench run ``multijob`` (sender running ahead of firmware).
   * - S2
     - The outcome of a CRC error was not defined. Dropping the block loses its last-block flag and hangs the job, and passing it on writes corrupt keys under a valid CRC.
     - high
     - A CRC or framing error ends the run's stream with an error marker, the job's last output block carries ``out_tuser[1]`` and ``STATUS.LAST_JOB_ERROR``, and the run's remaining blocks up to its last-block flag are discarded with their credits returned.
     - Bench run ``crc``.
   * - S3
     - Initial credits pulsed after reset are lost when the sender leaves reset later than the design.
     - high
     - A core reset sets the sender's credit count to two a run, and the design pulses ``fill_credit`` only for halves freed later.
     - Bench run ``core_reset``, in three passes: the fill sender leaves reset with the design, 32 cycles after ``fill_tready`` rises (``late``), and two cycles after ``core_rst_n`` falls (``early``). The bench also counts credits at the fill port, apart from the sender.
   * - S4
     - A job in which every entry is dropped, or every run is disabled, has no defined output, and a sink waiting for the last-block flag waits forever.
     - medium
     - Such a job writes one empty block with the last-block flag, zero restarts and zero-length fence keys. The decoder accepts it as input.
     - Bench run ``empty``.
   * - S5
     - With data registered at both pins, a hop's loop from a pop to the refilled head has five registers, so a three-entry buffer carries at most 0.75 entries a cycle, and only a single-run workload shows it.
     - high
     - Each outer and root input buffer holds five entries, one for each register in the loop.
     - Bench run ``hop`` (all keys in run 0): 0.969 entries a cycle, and 0.599 with the buffer limited to three entries, which fails the run.
