Mutants on the RTL
==================

The sign-off mutant check on the top (``signoff run signoff/route_lookup.toml --only mutants``)
caught 27 of 30 drawn mutants over all modules and 18 of 20 in control logic at its first run, and
passed. A second run after the survivors had been studied gave 29 of 30 and 18 of 20 with the same
three survivors. Each was worked through at the ports and none can be shown there, so they stand as
listed weaknesses of the testbench rather than as missed behaviour.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test at the ports can catch it
   * - ``bank_match_update`` of bank 1 level 2: the uncorrectable flag stuck at 0 where it clears
       the best leaf
     - The wrong leaf reaches only level 3, two registers later, together with the uncorrectable
       flag through its own two registers. Level 3 clears the leaf itself, so the result word is
       unchanged for every input sequence. Shown by reasoning.
   * - ``bank_result_buffer`` of bank 0 stream 1: the entry write stuck on
     - The change shows only when the 8-entry buffer is full and sends nothing. A landing credit
       always comes back within about 9 cycles of a send, and admission keeps walk plus buffer
       below 8, so the buffer never fills. ``make formal`` proves by k-induction that neither
       stream's buffer holds more than 7 results, and a fill monitor over every run and a stress
       run saw at most 4.
   * - ``bank_node_writer`` of bank 3: the held write data follows the bus while a write waits
     - The node bus comes from the decoder's ``NODE_DATA`` registers, which change only by a later
       AHB command, accepted only after ``node_done``, or by a core reset, which clears the waiting
       write at the same edge. Shown by reasoning and by a hand-made copy of the mutant in all four
       banks that passes every run of the testbench (``make node-writer-mutant``).

The proof is kept in ``formal/``. Its harness holds the bank's real admission and both result
buffers, the top's bus flops, and each stream's landing slots and arbiter. The walk is a 12-stage
pipeline of the valid and stream bits, and the queues, the node-write bubble and the requests of
the other three banks are free inputs. Besides the bound, the harness asserts that each occupancy
counter equals the stream's keys in the walk plus its buffered results, and that each stream's
four landing credits are always held, in flight or in a slot. These two invariants let the
induction close within 14 steps. A cover shows that the buffer reaches 6 results, at step 30.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Run
     - Result
   * - ``make formal``
     - proof (32 steps of base case, then induction), cover
     - PASS in 7 s and 1 s
   * - ``make formal-selftest``
     - the same proof with stream 0 admitting up to 10 keys (``formal/occupancy_plus_two.patch``)
     - FAIL, 8 results at step 30, in 6 s
   * - ``make node-writer-mutant``
     - every run of the testbench on ``tests/cases/node_writer_mutant``
     - all 11 runs pass, in 8 s

A bound of 6 also proves, so 6 is the exact peak of the harness. With one key more (9) the bound
of 7 still holds, which is why the failing case admits two more. The mutant copy also passed all
11 runs when the testbench was built with Verilator through ``scripts/run_bench.sh``.

Search-and-reorder partition
----------------------------

The partition's own draw (``signoff run signoff/search_reorder.toml --only mutants``) first caught
25 of 30, under the bar of 26. Three survivors in the load monitor (the spread subtraction, one
load comparison and the window-end strobe) showed that the registers run never gave the banks
distinct loads. The run now drives a repeating bank sequence that gives every bank the largest and
the smallest count in turn, checks the imbalance flag with the spread just above and at the
threshold, and moves the threshold inside a window. The draw then caught 27 of 30 and 19 of 20 in
control logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test at the ports can catch it
   * - Lost reset of ``out_credit_in`` in the output stage, and of ``request_valid`` of the
       register bus
     - Both inputs come from top flops that the core reset clears one edge before the partition's
       own reset, so the flop loads 0 at every reset edge, as its reset would.
   * - Lost reset of ``stage[1].valid`` in the search pipeline
     - It loads the admission strobe, which is 0 from the second reset edge on. Showing it would need
       a one-cycle partition reset, which the top's synchronizer never gives.
   * - ``request_valid`` stuck at 1 where ``cfg_rdata`` loads
     - The top takes ``cfg_rdata`` only with ``cfg_done`` of a read, where both versions hold the same
       value.

The bank's draw caught 27 of 30 and 17 of 20 in control logic, above both bars.
