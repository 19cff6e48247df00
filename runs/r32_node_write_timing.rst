Node writes timed at the ports
==============================

A node writer whose ``bubble`` compare is inverted asks for a bubble in every cycle of a pending
write but the one after 16 cycles of waiting. On commit ``a0950fc`` it passed every test in CI:
its writes land and every result keeps its value, so only the keys that it holds back from
admission show it. These runs add the node-write timing bench (``tb/node_write_timing_tb.sv``) and
its failing case. The RTL and the layouts are those of release 2.4; nothing was laid out or signed
off again.

The bench on the RTL and on the fault (run r32a)
------------------------------------------------

``make node-write-timing node-write-timing-selftest`` in the simulator, seed 12, core period
0.909 ns, commit ``e324569``:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL
     - Fault (``tests/cases/node_write_timing/bubble_while_waiting.patch``)
   * - ``test=gaps``
     - 96 writes, 5,864 keys, none off the unloaded 30 cycles; ``BENCH PASS``
     - bank 0, stream 0 key 151 at 31 cycles, the first of the keys off; ``BENCH FAIL``
   * - ``test=full_load``
     - 96 writes, 19 admissions lost in all (4, 4, 4 and 7 for 24 writes a bank); 500 results in
       500 cycles with no write at each bank; ``BENCH PASS``
     - 33, 42, 39 and 49 admissions lost for 24 writes a bank; ``BENCH FAIL``

Run to its end on the fault (``make node-write-timing`` on a patched copy of the tree),
``test=gaps`` found 5,304 of 5,858 keys off the latency; the cause of each later key's delay was
not traced.

The bench also ran in Verilator, as the sign-off command builds benches, on the RTL with seeds
1 to 6 at 0.909 ns and seed 7 at 1.0 ns: every run passed, with 17 to 21 admissions lost at full
load and no key off the latency in the gaps.

CI (run r32b)
-------------

``.ci/run`` in a fresh clone of commit ``3c9935e`` with ``JOBS=4`` and an empty ``HOME`` passed
all 19 steps in 652 s, the new step (both runs on the RTL and both on the fault) in 2 s.

Not run or unchecked
--------------------

* The bench is not a bench of the sign-off command, so its ``gatesim`` (netlists) and ``mutants``
  checks do not run it, and it runs on the base revision's RTL only.
* The cycle in which a write takes its bubble (the 17th after ``node_valid``) is not visible at
  the ports and is not checked; the bench checks the count of admissions lost at full load and the
  absence of any in the gaps.
