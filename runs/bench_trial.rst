Testbench and mutants at the trial netlist
==========================================

The self-checking testbench (``tb/``) was written from the interface specification, and its cases come from the Python reference model (``model/make_cases.py``). It has twelve runs, each of which holds both resets with the core clock stopped for a while, makes an access in the first cycle after each reset, compares every output beat byte for byte with the model, and reads the counters back over the ring.

Results
-------

``signoff run --only lock,design,bench`` passes at both levels on commit ``9e22acd`` (run_reader through the top's bench, every copy of the partition). The twelve runs take 4 to 6 s together.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - input entries a cycle, workload (10,729 entries, depth 2)
     - 0.989
     - ``+test=workload``
   * - input entries a cycle, workload at depth 4
     - 0.993
     - ``+test=workload``, commit ``5cca10c``
   * - input entries a cycle, all keys in run 0
     - 0.969
     - ``+test=hop``
   * - the same with the hop buffer limited to three entries (scratch copy of the RTL)
     - 0.599, bench fails
     - ``+test=hop``

The last row is the plan review's hop-buffer case, run once on a scratch copy whose ready rule allows only three entries. It shows the rate check failing on a bad design.

Core reset and the sender's release
-----------------------------------

The Design review's row S3 left one order of release to a rule, not a run. The bench's fill sender left core reset with ``core_rst_n``, a few cycles before the design opened ``fill_tready``, so a credit pulsed for a half that the reset had emptied always reached a sender that was out of reset and already held two credits. A sender that leaves reset after the design would miss such a pulse and keep three credits in effect, and one that leaves reset before the design offers beats through the reset.

The sender now has its own reset, asserted with ``core_rst_n``. The ``core_reset`` run makes three passes over its case: the sender leaves reset with the design, 32 cycles after ``fill_tready`` rose (``late``), and two cycles after ``core_rst_n`` fell (``early``). ``+sender_reset=late`` or ``early`` runs one pass alone. The bench also counts blocks started and credits returned on each run at the fill port, apart from the sender, fails a credit that exceeds the blocks started since the core reset, and requires two credits on every run at the end. In the ``late`` and ``early`` passes the sink holds ``out_tready`` low for 64 cycles before the mid-traffic reset. The nancy_cmu testbench document gives the checks under Core reset and the fill sender.

The sign-off's bench check runs only the runs listed with the design, at most twelve, and twelve were listed. A second bench in the sign-off configuration would count for coverage and mutants only, and not at a release, so the orders were made passes of the existing run, and the configuration was left unchanged. The sign-off's figure ``rtl_simulation_s`` for all twelve runs of the top went from 2.6 s to 3.1 s.

Each pass was run once on a bad design, in scratch copies of the RTL patched in the west station. The first patch pulses ``fill_credit`` twice on every run after each core reset. The second decodes a beat whenever ``fill_tvalid`` is high, without the port's ready, so a beat offered before ``fill_tready`` rises is taken twice. The third is mutant 111 below, which leaves the block packer's accumulator uncleared through a core reset.

.. list-table::
   :header-rows: 1

   * - bad input
     - ``core_reset``
     - ``+sender_reset=with``
     - ``+sender_reset=late``
     - ``+sender_reset=early``
   * - credits pulsed after reset
     - fail, first pass
     - fail
     - fail, by the port count alone
     - fail
   * - beat taken before ``fill_tready``
     - fail, first pass
     - fail
     - pass
     - fail
   * - accumulator not cleared (mutant 111)
     - fail, second pass
     - not run
     - not run
     - not run
   * - none
     - pass
     - pass
     - pass
     - pass

With the credit patch, the ``late`` pass stops on 41 errors from the port count and none from the sender, which was still in reset when the pulses came::

    ERROR fill_credit[0] pulse 1 since core reset, but only 0 blocks were sent to run 0 (time 63000)

With the second patch the output shows the repeated beat, and with mutant 111 the first beat of the restarted job carries bytes of the block that the reset cut::

    ERROR output: beat 5 (job 0, beat 5 of the job): 14 data bytes differ, first byte 13 is 06, expected 0d (time 956000)
    ERROR output: beat 1152 (job 1, beat 0 of the job): 17 data bytes differ, first byte 2 is a0, expected 00 (time 12497000)

No bad input was found that fails the ``early`` pass alone. The sender already offered its first beat before ``fill_tready`` rose, so the early release adds beats offered during the reset and the stopped clock, which the patches above do not react to. The bench before this change passed with mutant 111 in its ``core_reset`` run, because the accumulator's clock gate also opens when the packer accepts or emits in the reset's first cycle, which it did at the old cut.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - nancy_cmu, commit ``5cca10c``
     - 24 of 30 (fail)
     - 15 of 20
   * - nancy_cmu, commit ``9e22acd``
     - 26 of 30
     - 16 of 20
   * - nancy_cmu, commit ``f9a77d4``
     - 26 of 30
     - 16 of 20
   * - nancy_cmu, commit ``f9a77d4`` with the sender's release orders
     - 26 of 30
     - 17 of 20
   * - run_reader, commit ``5cca10c``
     - 27 of 30
     - 19 of 20
   * - run_reader, commit ``9e22acd``
     - 28 of 30
     - 19 of 20
   * - run_reader, commit ``f9a77d4`` with the sender's release orders
     - 28 of 30
     - 19 of 20

The first top-level draw left six survivors. Three were answered with better stimulus: restart points at every byte offset now reach all six partitions (the aligner of ``u_run0`` was never driven with a 40-byte entry late in a word), heavier workload keys make a halved output rate visible against the 0.85 bound, and sixteen short jobs race their first entries so that both heads of a merge node fill in the same cycle.

The RTL changes since then moved the top's draw. At commit ``f9a77d4`` it left eight survivors (7, 14, 17, 31, 95, 96, 101 and 111). Mutant 111 removes the reset term from the enable of the block packer's accumulator gate, so a core reset that finds the packer stalled leaves the cut block's bytes in the accumulator. It is now caught by the core reset that follows 64 cycles of ``out_tready`` low. The other seven cannot be shown at the ports, or not within the bench's budget:

* The outer buffers of ``u_run0`` and ``u_run5`` are fed by the end sources, which send one end-of-stream marker at each job start. A job starts only when the core is idle, after the previous job's marker has been popped, so each buffer holds at most one entry. Its room count then stays at 4 or below against 5, whatever ``ready_2`` holds (7), and its next register and spare slots are loaded but never marked valid, so their contents are never read (95, 96, 101).
* With ``send`` stuck at 1, the west end source offers an end marker in every cycle after reset. ``u_run0``'s outer buffer fills with identical markers, and the merge node still takes one at the end of each job, so only the moment at which the marker is present changes, by a few cycles, which no check at the ports fixes (17).
* The tie combine of the head order in ``u_run2`` feeds only ``a_first``, as ``same | ~below``. A slice cannot be both equal and smaller, so when every slice is equal ``below`` is 0 and the other input is already 1 (31).
* ``ENTRIES_OUT`` bit 19 needs 524,288 entries in one reset (14), about 16 s of simulation at the bench's speed and over 10 MB of cases.

In ``run_reader`` three survivors remain (15, 21, 104), each equivalent where the partition stands:

* With ``state[1]`` inverted, the decoder's pending start is cleared in ``MARK`` instead of ``IDLE`` and held through ``RUN``, where it is not read. Every path from ``RUN`` to ``IDLE`` passes ``MARK``, and a start reaches the decoder only when it is idle or discarding, never in ``MARK``, because the job ends only after every run's end marker has left the decoder (15).
* The ``stale`` bit of half 0 masks the half in the cycle after its release, before the receiver clears its full flag. The decoder moves to the other half on every release, so it can look at half 0 again two cycles later at the earliest, when the flag is already clear (21).
* ``out_end`` of the partition's merge node without reset is loaded from ``send``, which is 0 from the first clock of a reset. The reset is held for at least 5 edges, and ``out_end`` is read only with ``out_valid`` (104).

Not run yet: coverage by the sign-off check after these changes, gate-level simulation of the new passes, and the four-state reset simulation with a sender out of reset.
