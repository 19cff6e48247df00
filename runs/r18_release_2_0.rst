Release 2.0: the 1.1 GHz grade at 909 ps
========================================

Release 2.0 closes both revisions with ``clk_core`` at 909 ps in function mode, on the outlines,
ports, latency and ECO of release 1.2. The function-mode SDCs of every level, the five design
descriptions and a goal of each sign-off configuration on ``period_ns`` (at most 0.909) carry the
new period, and the bounds of one core cycle in the top's constraints (both resets, both crossing
directions) moved with it. The locked limits and the testbench stay at 1.0 GHz.

All layout runs used the flow's default of 6 threads. A level from floorplan to GDS takes one to
two minutes on this machine.

Where each level stood at 909 ps
--------------------------------

The routed layouts of release 1.2 (commit ``2cdece4``, rebuilt in a clean clone, byte for byte as
run r17) were timed with the SDCs of this release: each level alone under its sign-off SDC with
``make LEVEL.path-table`` (setup at SS, hold at FF, one corner a session), and flat under a
hand-off SDC written from the top's 909 ps SDC with the routed top's clock arrivals. The table
classes every endpoint below 0 ps at SS. Each class gives its worst slack, failing endpoints and
TNS, and the parts of its worst path.

.. list-table::
   :header-rows: 1
   :widths: 22 10 7 10 51

   * - Level and class
     - Worst (ps)
     - Fail
     - TNS (ps)
     - Worst path and its cause
   * - Bank, level to level (walk and match)
     - -30.8
     - 19
     - -330.5
     - ``u_level1.b_walk_q[17]`` to ``u_level2.a_best_leaf_q[11]``: 26 levels, 799.7 ps of cells,
       5.0 ps of wire, one repair buffer, no hold buffer. Logic depth (bitmap popcount as a chain
       of full adders).
   * - Bank, queue and result
     - -17.1
     - 5
     - -32.8
     - ``u_level5.b_walk_q[2]`` to ``u_result1.data_q[15]``: 25 levels, 785.3 ps of cells. Logic
       depth.
   * - Bank, decode to address
     - -1.3
     - 2
     - -2.3
     - ``u_level3.b_walk_q[10]`` to ``u_level4`` SRAM ``addr_in[7]``: 18 levels, 614.3 ps, the
       SRAM's 55 ps setup and its clock 114 ps ahead (137.2 ps capture against 276.8 ps launch).
   * - Bank, read and correct
     - 
     - 0
     - 
     - No endpoint below 25 ps.
   * - Search, comparison 5, range table and dispatch
     - -37.4
     - 240
     - -4,765.0
     - ``stage[4].range_bits[0]`` to ``u_dispatch_buffer.entry_data[3][37]``: 26 levels, 800.6 ps
       of cells, 15.7 ps of wire. Candidate select, compare, range-table select and walk-field
       shift in one cycle.
   * - Search, dispatch
     - -33.1
     - 67
     - -673.0
     - The same start, into ``dispatch_data[37]``, 26 levels.
   * - Search, comparison 3
     - -29.7
     - 1
     - -29.7
     - ``u_boundaries.stage[3].boundary[1].value[4]`` to ``stage[3].range_bits[0]``: 30 levels,
       755.2 ps, the 64-bit compare as a chain of AO and OA cells.
   * - Search, comparison 4
     - -27.6
     - 2
     - -47.4
     - ``stage[3].range_bits[0]`` to ``stage[4].range_bits[0]``: 32 levels, the same chain.
   * - Search, boundaries and configuration
     - -27.1
     - 1
     - -27.1
     - ``u_load_monitor.load[70]`` to ``u_load_monitor.imbalance``: 30 levels, the load compare.
   * - Search, comparisons 1 and 2, reorder buffer, output
     - 
     - 0
     - 
     - Comparison 2 at +1.0 ps, the rest above 25 ps.
   * - Top, key inputs
     - -11.2
     - 43
     - -178.2
     - ``key0_data[23]`` to ``u_key_input0.port_data[23]``: 650 ps input delay from the reference
       pin's late arrival (369.0 ps) against the port flop's early arrival (326.9 ps), 5 levels,
       174.0 ps of buffers of which four are hold buffers, 6.0 ps of wire.
   * - Top, dispatch, result, credit, AHB-Lite, configuration
     - 
     - 0
     - 
     - Result at +22.2 ps, the rest above 25 ps.
   * - Flat, inside the partitions
     - -37.4
     - 407
     - -6,995.3
     - The partitions' own paths above, in every copy.
   * - Flat, top into a partition
     - +91.6
     - 0
     - 
     - ``u_bank3`` inputs.
   * - Flat, partition out to the top
     - +72.9
     - 0
     - 
     - ``u_search`` outputs.
   * - Flat, top only
     - -9.3
     - 35
     - -105.6
     - The key inputs, under the hand-off SDC.

Hold at FF had no endpoint below 0 ps: the worst were +12.1 ps in the bank (node writes),
+11.0 ps in ``search_reorder`` (scan shift), +7.1 ps at the top (``scan_in`` into ``u_bank2``) and
+8.5 ps flat (a top path into a partition). Hold at SS was +30.6 ps flat.

The workload at 909 ps on the release 1.2 netlists took 42.06 mW in the bank (40.0 mW at
1,000 ps) and 24.83 mW in ``search_reorder`` (23.13 mW), each with the locked SRAM figures. Their
own drop at that power was 0.20% and 0.27% (0.5% share). The top's run could not count the
partitions' power, because it takes a partition's power from a passing sign-off run of that
partition and these runs were partial, so its figure (0.67%) left their current out. Scaled from
run r16 (``VSS`` 1.44% at 188.7 mW) to the 909 ps power of 198.6 mW, the top's ``VSS`` drop was
about 1.52% against its 1.5% share.

The table placed the fixes: the compare structure in ``search_reorder``, synthesis at the new
period in both partitions, the key inputs' hold padding at the top, and the top's grid. It showed
no failing path through the SRAMs' read side and none on the top's buses, so the SRAM advance and
the repeater table were left as they were.

Fixes, before and after
-----------------------

Synthesis at 909 ps. With the period in the SDCs, synthesis alone closes both partitions, and the
bank's layout needs no other change. Its worst path is still a level-to-level walk, now in 19
levels (+51.6 ps in the flow's timer, +55.2 ps at sign-off). The decode-to-address path went from
-1.3 to +73.7 ps and the read-and-correct path stands at +162.1 ps, so the SRAM advance was left
as it was (specification, section SRAM clocks). The bank placed 9,577 synthesized cells in place of
9,337.

Search compare. The five comparisons of a key now use 4-bit fields merged by a balanced tree
(``key_at_least`` in the design package), proved equal to the ``>=`` operator by ``make formal``.
On the routed partition at 909 ps, in the flow's timer:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - One ``>=`` operator
     - Field tree
   * - Comparison 1
     - +62.5 ps, 19 levels
     - +61.6 ps, 19 levels
   * - Comparison 2
     - +50.1 ps, 29 levels
     - +114.0 ps, 13 levels
   * - Comparison 3
     - +78.9 ps, 19 levels
     - +91.7 ps, 17 levels
   * - Comparison 4
     - +63.1 ps, 23 levels
     - +74.2 ps, 16 levels
   * - Comparison 5, range table and dispatch
     - +53.4 ps, 25 levels
     - +53.9 ps, 24 levels
   * - Level's worst (load monitor)
     - +36.3 ps
     - +32.4 ps
   * - Cell area
     - 6,897 um2
     - 6,973 um2

Comparison 5 keeps its depth, as the candidate select in front of the compare and the range-table
select and walk-field shift behind it make up most of it. The level's worst path is the load
monitor's compare, whose clock came 15 ps later in the second build, and it stays well above the
flow's closing target. No search stage was added, so the commit wave, ``cfg_done``, the latency
table and the dispatch buffer are unchanged (design review, row 46).

Key inputs. The routed top removes each key net's surplus hold buffers down to the 15 ps margin
with a 3 ps guard, routes again, and swaps the remaining buffers from LVT to SLVT while hold at FF
allows (``flow/scripts/key_hold_trim.tcl``). On the first release 2.0 top it removed 9 hold buffers
and swapped 689 buffers, and the worst key input went from +10.7 to +23.7 ps at SS in the flow
(sign-off +23.7 ps). On the released top, after the fabric clock-gate change below, it removed 60
and swapped 608, and the worst key input is +15.5 ps in the flow (``key1_valid``).

This is the second attempt at the spread target across placement densities:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - Worst key input, flow
     - Hold buffers removed
     - Buffers to SLVT
   * - 0.55, ``ICGx1`` fabric gates
     - +23.7 ps (``key1_valid``)
     - 9
     - 689
   * - 0.50, ``ICGx1`` fabric gates
     - +17.3 ps (``key0_valid``)
     - 15
     - 606
   * - 0.55, ``ICGx4`` fabric gates (released)
     - +15.5 ps (``key1_valid``)
     - 60
     - 608
   * - 0.50, ``ICGx4`` fabric gates
     - stopped: ``key1_data[20]`` at 9.8 ps of hold
     - 2
     - 

The first pair lies 6.4 ps apart, within the 10 ps target (26.4 ps in run r16). With the fabric
gates changed, the top at 0.50 came out of routing with eight key nets under the 15 ps hold margin
(the route stage's hold repair stopped short where more delay would have cost setup), and the
trim stage stopped on them as it should::

    key hold trim: under the hold margin after the removals: {key1_data[67] 14.9} {key1_data[64] 12.6}
      ... {key1_data[39] 11.4} {key1_data[38] 14.6} {key1_data[25] 14.6} {key1_data[20] 9.9}
    key hold trim: under the hold margin after repair: ... {key1_data[39] 11.2} {key1_data[20] 9.8}

A placement change far from the key nets thus moves them by about 8 ps, and at 0.50 the key link's
window between hold at FF and setup at SS (specification, section Port budgets) no longer holds
every key net. The target stays open for the released configuration, with 6.4 ps as its best
figure (design review, row 42).

Top grid. The first release 2.0 top, with the partitions' 909 ps power from their own sign-off
runs (42.09 mW per bank, 24.89 mW in ``u_search``), failed ``ir``::

    FAIL  ir           1 of 2 items passed
            drop/VDD: 1.4689 % (at most 1.5), 10.3 mV at u_bank0 (42.016, 99.306)
            fail drop/VSS: 1.5137 % (at most 1.5), 10.6 mV at u_bank0 (41.824, 99.306)

The M8 to M9 vias had been capped at 8 x 8 cuts on 2 um crossings that hold about 17 x 17. With full
arrays, and nothing else changed, the same top gives::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3257 % (at most 1.5), 9.28 mV at u_bank0 (42.016, 99.306)
            drop/VSS: 1.3967 % (at most 1.5), 9.78 mV at u_bank0 (41.824, 99.306)

The change lies above the signal layers, so the top's placement, routing and netlist are those of
the first top. The partitions' drop is 0.20% (bank) and 0.27% (``search_reorder``), and ``make
targets`` adds the levels to 1.60% on ``VDD`` and 1.67% on ``VSS`` against 2%.

Functional ECO. Rebuilt on the new base bank, the ECO rewired a repair buffer that fed both a
changed gate and a scan input, which cut chain 3 (37 of 201 bits wrong in the ECO's shift
simulation). The ECO script now keeps the input of such a buffer and gives the new loads a branch
of their own (design review, row 50). The ECO maps 18 functions onto 18 spares with 0 cells added,
moved, removed or resized, is proved equal to the patched RTL, and passes its shift simulation.

Fabric clock gates. ``make handoff`` on the first release 2.0 top stopped, as no ungated register
of ``clk_fabric`` lay within 2 ps of the mean arrival at both edges::

    reference clk_fabric u_ahb_slave.idle$_DFF_P_/CLK off the helper's pins by at most 2.72 ps
    no register of clk_fabric lies within 2.0 ps of the helper's pins
    sdc_compare route_lookup func: 91 faults, the hand-off SDC does not time the ports as signed off

At SS the gated registers arrived at 88.5 and 107.7 ps (early and late) and the best ungated ones
at 91.2 and 106.3 ps: a spread 4.2 ps narrower, which no shift of the ungated branch can bring
within 2 ps at both edges. The spread comes from the ``ICGx1`` gates and the buffers behind their
slow output. With ``ICGx4`` gates (``fabric_clock_gate_cell`` in the top's settings, swapped before
the clock tree is built) the reference lies 1.34 ps from the mean, and ``make handoff`` passes for
both revisions. The swap changed the top's placement around the gates and everything after it, so
the top and the ECO top were signed off again on the new layout.

Layouts
-------

.. image:: images/r18_route_lookup.png
   :alt: the release 2.0 top

.. image:: images/r18_search_reorder.png
   :alt: the release 2.0 search-and-reorder partition

.. image:: images/r18_lookup_bank.png
   :alt: the release 2.0 bank

The pictures are ``build/LEVEL/final.png`` of the signed-off layouts. The outlines, pins and macro
places are those of release 1.2.

Power and Vt at TT
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power, 1,000 ps (r13, r16)
     - Power, 909 ps (r18)
     - SLVT, release 1.2
     - SLVT, release 2.0
   * - ``lookup_bank``
     - 40.0 mW
     - 42.09 mW
     - 1.5% (170 cells)
     - 2.1% (247 of 11,954)
   * - ``search_reorder``
     - 23.13 mW
     - 24.89 mW
     - 4.6% (1,889 cells)
     - 6.0% (2,544 of 42,508)
   * - Top, its own cells
     - 5.1 mW
     - 5.77 mW
     - 3.2% (381 cells)
     - 9.1% (1,105 of 12,125)
   * - Block
     - 188.2 mW
     - 199.01 mW
     -
     -

The leakage of the standard cells at TT rises from 18.5 to 20.2 uW in a bank, from 79.1 to
89.1 uW in ``search_reorder`` and from 23.4 to 31.2 uW at the top (sum over the cells of the power
runs' instance lists, release 1.2 at 909 ps against release 2.0). The SRAM views add 773 uW to each
bank and 258 uW to ``search_reorder`` unchanged. SLVT stays far below the 25% limit. In the partitions it comes from
synthesis and timing repair at the new period, and at the top 608 of the 1,105 SLVT cells are the
key trim's swaps.

Sign-off
--------

Each level was signed off with ``--record`` on the layouts above, which renewed
``runs/signoff.csv``. A first bank and ``search_reorder`` run with ``--release`` failed ``record``
alone, as the figures had moved with the period, and was run again to record them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst paths
   * - ``lookup_bank``
     - +55.2 ps
     - +12.6 ps
     - ``u_level3.b_walk_q[10]`` to ``u_level4.a_best_leaf_q[14]``, ``node_index[4]`` to
       ``u_node_writer.index_q[4]``
   * - ``search_reorder``
     - +44.6 ps
     - +11.4 ps
     - ``u_load_monitor.load[1]`` to ``u_load_monitor.imbalance``, ``scan_in[14]`` to
       ``stage[4].key_context[7]``
   * - ``route_lookup``
     - +16.4 ps
     - +10.8 ps
     - ``key1_valid`` to ``u_key_input1.port_valid``, ``bank_bus[0].u_result_pipeline.data_out[70]``
       to the scan input of ``data_out[16]``
   * - ``route_lookup-eco``
     - +16.4 ps
     - +10.8 ps
     - the base top's paths, 0 cells added
   * - ``lookup_bank-eco``
     - +55.0 ps
     - +12.4 ps
     - the base bank's paths

The verdicts::

    SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS search_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.01637 ns, key1_valid to u_key_input1.port_valid$_SDFF_PP0_/D
            hold/func/FF 0.010795 ns, bank_bus[0].u_result_pipeline.data_out[70]$_DFF_P_/QN to
              bank_bus[0].u_result_pipeline.data_out[16]$_DFF_P_/SI
    PASS  clocks       port_skew/func/SS/clk_core 0.0096584 ns (at most 0.04545)
    PASS  power        each lookup_bank counts with the 42.09 mW of its own run,
                       each search_reorder with the 24.89 mW of its own run
    PASS  ir           drop/VDD 1.3257 %, drop/VSS 1.3966 % (at most 1.5), at u_bank0
    PASS  goals        4 of 4 items passed
    figures: power_mw=199.01 period_ns=0.909 setup_slack_ns=0.01637 hold_slack_ns=0.010795

The flow's timer read the partitions' worst setup below sign-off, by 3.6 ps in the bank (+51.6
against +55.2 ps) and 12.2 ps in ``search_reorder`` (+32.4 against +44.6 ps), and the top's at
+15.5 against +16.4 ps, inside the closing targets of the Implementation flow notes. The causes were taken apart
on the release 1.2 layouts at 909 ps, on the worst path of every level under both timers, as that
section gives.

The project's own checks
------------------------

All ran on the signed-off layouts and passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make flat``, ``make eco-flat`` (hand-off SDC, 909 ps)
     - setup +15.9 ps at SS (``key1_valid``), hold +23.5 ps at SS and +8.7 ps at FF (a scan shift
       path of the top), both modes, both revisions. Into the partitions at least +142.6 ps of setup
       and +10.7 ps of hold at FF (``scan_in[27]`` into ``u_bank3``), out of them +142.9 ps and
       +51.6 ps.
   * - ``make flat-1000`` (the same layouts, ``clk_core`` at 1,000 ps)
     - setup +106.9 ps at SS, hold as at 909 ps. The project's own run, not a sign-off.
   * - ``make targets``
     - utilization 52.4% and 54.8% (52.7% and 55.1% with spares), channels 9.77 to 9.99 um, SLVT
       2.1%, 6.0% and 9.1%, drop 1.60% on ``VDD`` and 1.67% on ``VSS`` in all
   * - ``make cell-causes``, ``make hold-buffers``
     - 12,125 placed cells at the top, 140 hold buffers ahead of a top flop's scan input
   * - ``make reference-table``
     - every port in 16 sessions
   * - ``make handoff HANDOFF_REVISIONS='base eco'``
     - views of both revisions, every port's slack with CRPR positive, the reference pins within
       1.21 ps (``clk_core``) and 1.34 ps (``clk_fabric``) of the helper's
   * - ``make formal``, ``make formal-selftest``
     - the compare proof passes, and fails on the swapped tree
   * - Testbench, every run, on the RTL at 909 ps
     - 11 of 11 passed (and in sign-off ``bench`` and ``gatesim`` of every level)

What failed or went unchecked
-----------------------------

* The first bank and ``search_reorder`` sign-off runs failed ``record`` alone, as their figures had
  moved with the period. They were run again with ``--record``.
* The first release 2.0 top failed ``ir`` on ``VSS`` (1.5137%) before the via change, and
  ``make handoff`` on it stopped on the fabric clock's reference pin before the gate change.
* The top at density 0.50 with the released settings stopped in the key trim stage with key nets
  under the hold margin (above). The spread target stays open.
* The sign-off command's ``frozen`` check refused again a start that is the final layout itself
  (``frozen.start is the final layout itself``), tried with version 1.6d on the ECO top with
  placement, pins, pin order and outline kept. ``eco_top_frozen_layout`` stays in
  ``signoff/pending``.
* The top's run of ``ir`` on the release 1.2 layouts at 909 ps left the partitions' current out,
  as their runs there were partial. The 1.52% was an estimate until the release 2.0 top measured
  1.5137%.
* The admission model was not run at five stages, and no search stage was added, so the commit
  wave needed no new check.
* The testbench was not changed. It ran at the design descriptions' 909 ps and needed no change.
