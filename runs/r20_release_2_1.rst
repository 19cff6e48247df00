Release 2.1: clock gating at 909 ps
===================================

Release 2.1 gates the clocks of the registers that stand idle while keys flow. The first part of
this record measures the routed layouts of release 2.0 (tag ``v2.0``) before any RTL change, over
the 4,000 core cycles in which the workload's keys flow, so that the gating could be chosen by its
saving there (run r20a). The sign-off command ran only its ``power`` and ``ir`` checks, with the key
window set in each level's configuration, into ``build/signoff/window_lookup_bank``,
``build/signoff/window_search_reorder`` and ``build/signoff/window_route_lookup`` (one at a time
with ``-j 4``). The whole-run figures are those of the full release 2.0 sign-off runs kept in
``build/signoff/LEVEL`` (the figures of run r18). The second part gives the gated layouts (run
r22), and the last the clean build of the release (run r23). Run r21 holds the closure of the gated
search partition.

Before gating (run r20a)
------------------------

Power by level
~~~~~~~~~~~~~~

All figures are at TT. Logic is power less macros. The top's macro figure holds each partition at
the power of its own whole release 2.0 run, so only its own cells differ between the two rows, and
its drop is taken at the partitions' whole-run power in both. The table is made by
``scripts/power_levels.py`` from the runs' ``report.json``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power (mW)
     - Macros
     - Logic
     - Clock
     - Sequential
     - Combinational
     - Internal
     - Switching
     - Leakage
     - Drop (%)
     - Drop (mV)
   * - Bank (each of four)
     - r20a, key window
     - 43.57
     - 36.57
     - 7.00
     - 1.82
     - 4.03
     - 1.16
     - 22.80
     - 1.98
     - 0.79
     - 0.20
     - 1.40
   * - Bank (each of four)
     - release 2.0, whole run
     - 42.09
     - 36.52
     - 5.57
     - 1.82
     - 3.52
     - 0.23
     - 22.03
     - 1.27
     - 0.79
     - 0.20
     - 1.40
   * - Search and reorder
     - r20a, key window
     - 39.98
     - 16.10
     - 23.87
     - 5.40
     - 13.10
     - 5.37
     - 28.21
     - 7.43
     - 0.34
     - 0.70
     - 4.87
   * - Search and reorder
     - release 2.0, whole run
     - 24.89
     - 6.28
     - 18.61
     - 5.35
     - 11.96
     - 1.30
     - 16.20
     - 4.34
     - 0.35
     - 0.27
     - 1.90
   * - Top
     - r20a, key window
     - 202.04
     - 193.24
     - 8.81
     - 1.54
     - 2.96
     - 4.31
     - 5.13
     - 3.65
     - 0.03
     - 1.40
     - 9.78
   * - Top
     - release 2.0, whole run
     - 199.01
     - 193.24
     - 5.77
     - 1.50
     - 2.26
     - 2.01
     - 3.72
     - 2.02
     - 0.03
     - 1.40
     - 9.78

Over the window, the block's logic (the top's own cells, four banks and the search-and-reorder
partition) draws 60.7 mW against 46.7 mW over the whole run, and its sequential power is 32.2 mW
against 28.3 mW. The clock trees draw the same in both (14.2 mW against 14.1 mW), as they toggle
whether keys flow or not. The search-and-reorder partition changes most. Its register files
draw 16.1 mW in the window against 6.3 mW, and its logic 23.9 mW against 18.6 mW.

The window raises the search-and-reorder partition's static drop to 0.695% on VDD and 0.693% on
VSS, over its locked limit of 0.5%, so ``ir`` fails in run r20a (worst at the reorder buffers'
register files). The bank's drop does not change. A whole sign-off of the partition with these
settings therefore fails ``ir`` until gating lowers its power. Its ``power_mw`` also lies 61%
above the whole-run figure in ``runs/signoff.csv`` and the bank's 3.5% above, past the 2% of the
``record`` check, while the top's lies 1.5% above.

Key window
~~~~~~~~~~

The testbench's workload programs the node image, the ranges and the shadow boundaries over the
register bus, starts both key streams, waits 600 core cycles and counts keys over the next 4,000.
Its clock toggles every ``period_ns / 2``, which the simulator rounds to 455 ps, so the simulated
core period is 0.910 ns against the constraints' 0.909 ns. ``make power-window`` runs the
workload on the RTL with a trace, finds the edge on which both key valids rise (20,346.235 ns)
and takes the window from the 600th edge of the streams to 4,000 edges later:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value (ns)
   * - ``power.from_ns``
     - 20,891.325
   * - ``power.to_ns``
     - 24,531.325

The netlist runs of sign-off share this time base. Each ends at 24,564.995 ns after 26,994 core
cycles, which is 0.910 ns a cycle from the first edge at 0.455 ns. The RTL run ends one cycle
later, because its simulator stops the keys one edge after the window, where sign-off's stops
them on the window's last edge. The key valids are high for 4,599 cycles in sign-off's run of the
top (duty 0.170368 of 24,564.995 ns) and for 4,600 in the RTL run. Counted at the constraints'
period instead, the window would start 25 cycles early and end 30 early, which
``make power-window-selftest`` shows to fail. Each of the five configurations, the ECO revisions'
included, sets the same window. Their testbench patch changes only the expected results, and
their whole-run sign-off ends at the same 24,564.995 ns, but their window was not derived from a
run of the patched bench.

Register groups
~~~~~~~~~~~~~~~

``make register-groups`` groups every flop of each routed level by unit and register, takes its
power from run r20a and counts, in the traced RTL run, the core cycles of the window in which the
register's contents change (its duty). A generate block below an instance is a word of one
register, so the shadow boundaries form one group of 31 words. For a register array, the mean
duty of a word and the saving with a gate on each word are given too. The duty counts changes
rather than enables. A register whose enable is high while it holds its value (a valid flag held
high) therefore shows a lower duty than its enable would give it, and a payload register with no
enable changes every cycle and shows a duty of 1.

The clock-pin power of a flop is the median internal power of the ungated flops of its cell
whose output never switches in the window. It is 1.38 uW for ``SDFHx1`` to ``SDFHx3`` and 1.97
to 1.98 uW for ``SDFHx4`` on ``clk_core`` in every level. A gate's own power is the median
internal power of the top's 24 ``ICGx1`` gates on ``clk_core``, 0.745 uW (0.40 to 0.47 uW for
the gates that seldom or never open, 0.74 to 0.77 uW for the result FIFO's gates, which open in
the window). The expected saving is the clock-pin power times one less the duty, less the gates'
own power. The saving in the clock tree's buffers that a gate would relieve is not counted.

The table gives the 15 groups with the largest saving. Each bank counts once, and the block has
four. It is made by ``flow/scripts/group_table.py`` from the tables of ``make register-groups``
(``build/checks/register_groups/LEVEL.tsv``), which list every group.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit and register
     - Flops
     - Power (uW)
     - Duty
     - Saving (uW)
     - Gating
     - RTL enable
   * - search_reorder
     - ``u_boundaries.shadow_boundary.value``
     - 1984
     - 2737.2
     - 0.000 (0.000 a word)
     - 2731.9
     - one gate
     - yes
   * - search_reorder
     - ``u_boundaries.stage.boundary.value``
     - 1984
     - 2737.2
     - 0.000 (0.000 a word)
     - 2731.8
     - one gate
     - yes
   * - search_reorder
     - ``u_range_table.range.entry``
     - 512
     - 706.2
     - 0.000 (0.000 a word)
     - 704.5
     - one gate
     - yes
   * - search_reorder
     - ``stream[0].u_key_buffer.entries``
     - 576
     - 803.7
     - 1.000 (0.125 a word)
     - 688.2
     - a gate a word (8)
     - yes
   * - search_reorder
     - ``stream[1].u_key_buffer.entries``
     - 576
     - 804.0
     - 1.000 (0.125 a word)
     - 688.2
     - a gate a word (8)
     - yes
   * - lookup_bank
     - ``u_queue0.entry_q``
     - 360
     - 508.4
     - 1.000 (0.125 a word)
     - 427.7
     - a gate a word (8)
     - yes
   * - lookup_bank
     - ``u_queue1.entry_q``
     - 360
     - 508.3
     - 1.000 (0.125 a word)
     - 427.7
     - a gate a word (8)
     - yes
   * - lookup_bank
     - ``u_result0.entry_q``
     - 288
     - 397.3
     - 0.000 (0.000 a word)
     - 395.8
     - one gate
     - yes
   * - lookup_bank
     - ``u_result1.entry_q``
     - 288
     - 397.2
     - 0.000 (0.000 a word)
     - 395.8
     - one gate
     - yes
   * - search_reorder
     - ``stream[0].u_dispatch_buffer.entry_data``
     - 230
     - 341.6
     - 1.000 (0.200 a word)
     - 249.7
     - a gate a word (5)
     - yes
   * - search_reorder
     - ``stream[1].u_dispatch_buffer.entry_data``
     - 230
     - 342.9
     - 1.000 (0.200 a word)
     - 249.7
     - a gate a word (5)
     - yes
   * - search_reorder
     - ``stream[0].bank[1].u_landing_slots.slots``
     - 144
     - 192.6
     - 0.250 (0.062 a word)
     - 183.0
     - a gate a word (4)
     - yes
   * - search_reorder
     - ``stream[1].bank[2].u_landing_slots.slots``
     - 144
     - 192.5
     - 0.250 (0.062 a word)
     - 183.0
     - a gate a word (4)
     - yes
   * - search_reorder
     - ``stream[0].bank[2].u_landing_slots.slots``
     - 144
     - 192.5
     - 0.250 (0.062 a word)
     - 183.0
     - a gate a word (4)
     - yes
   * - search_reorder
     - ``stream[0].bank[3].u_landing_slots.slots``
     - 144
     - 192.7
     - 0.250 (0.062 a word)
     - 183.0
     - a gate a word (4)
     - yes

Over all groups, the ones with a saving add up to 2.37 mW in each bank (of 4.01 mW of flop power,
9.5 mW for four), 9.92 mW in the search-and-reorder partition (of 13.10 mW) and 0.30 mW in the
top's own cells (of 2.96 mW). The shadow and active boundary sets and the range table do not
change in the window.

At 1.38 uW of clock-pin power against 0.745 uW for a gate, one flop idle in more than 46% of
the cycles already repays a gate in power, so power sets no smallest group. The smallest groups
with a saving are single flops (a reset synchronizer's stage at the top, 1.22 uW). A gate also
brings its enable path, its area and a clock-tree leaf, which these figures do not weigh.

Clock trees and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is every buffer, inverter and gate from a clock port to the registers' clock pins,
and the hold buffers are the cells named ``hold<N>``. Figures from ``make register-groups`` on run
r20a.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree cells
     - Tree power (mW)
     - Of it in gates (mW)
     - Hold buffers
     - Hold buffer power (mW)
   * - Bank (each)
     - 124
     - 1.816
     - 0
     - 1,237
     - 0.218
   * - Search and reorder
     - 455
     - 5.404
     - 0.065
     - 3,141
     - 0.432
   * - Top's own cells
     - 275 (253 on ``clk_core``)
     - 1.535 (1.500 on ``clk_core``)
     - 0.019
     - 1,692
     - 0.575

``make hold-classes`` times each level at FF with the scan enable released, as the flow's hold
repair does, and classes each hold buffer by the worst hold path through it. The skew is the
capture register's clock arrival less the launch register's. At a partition's pins the
partition's mean register latency at FF (153.3 ps for the bank, 155.8 ps for the search
partition) is added, and at an input port the launch side is the port budget's reference
arrival. Output ports have no capture clock. A partition's own ports are its crossings from and
to the top. The table is made by ``scripts/tsv_table.py`` from
``build/checks/hold_classes/LEVEL.tsv``, with power from run r20a.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Buffers
     - Power (uW)
     - Skew, median (ps)
     - Skew, range (ps)
     - Hold slack at FF, median (ps)
   * - lookup_bank
     - scan shift
     - 421
     - 36.1
     - 23.8
     - 21.2 to 26.1
     - 25.6
   * - lookup_bank
     - SRAM pins
     - 318
     - 17.7
     - 86.6
     - 84.4 to 88.5
     - 121.9
   * - lookup_bank
     - input port
     - 367
     - 115.2
     - 24.6
     - 22.4 to 26.6
     - 18.3
   * - lookup_bank
     - output port
     - 95
     - 36.0
     - -
     - -
     - 28.8
   * - lookup_bank
     - register to register
     - 36
     - 12.9
     - 25.4
     - 24.9 to 26.3
     - 25.7
   * - search_reorder
     - scan shift
     - 1478
     - 87.7
     - 24.9
     - 19.6 to 30.2
     - 25.8
   * - search_reorder
     - input port
     - 1560
     - 303.1
     - 25.5
     - 19.4 to 28.9
     - 31.6
   * - search_reorder
     - output port
     - 56
     - 27.4
     - -
     - -
     - 26.7
   * - search_reorder
     - register to register
     - 47
     - 13.9
     - 24.9
     - 20.2 to 28.5
     - 32.9
   * - route_lookup
     - scan shift
     - 269
     - 17.6
     - 31.3
     - 8.9 to 37.5
     - 30.9
   * - route_lookup
     - out of a partition
     - 696
     - 152.6
     - 14.0
     - 5.6 to 17.0
     - 96.3
   * - route_lookup
     - input port
     - 609
     - 354.6
     - 28.8
     - 8.5 to 33.0
     - 17.4
   * - route_lookup
     - output port
     - 69
     - 26.9
     - -
     - -
     - 61.5
   * - route_lookup
     - register to register
     - 49
     - 23.7
     - 25.9
     - 23.9 to 42.0
     - 56.3

The key input ports of the top (609 buffers, 0.355 mW) and the partitions' input ports
(0.115 mW in each bank, 0.303 mW in the search partition) carry most of the hold buffers' power.
Their skew is about 25 ps, as on the register-to-register paths that needed padding. The bank's
SRAM class pads the SRAMs' read data into the level registers (``rd_out`` to ``node_q``), whose
clock comes 87 ps after the SRAMs', and the top's paths out of the partitions show 14 ps once the
partitions' latency is added.

Not checked
~~~~~~~~~~~

The ECO revisions were not run with the window. The top's window figures hold the partitions at
their whole-run power, so the top's drop at the partitions' window power was not measured. The
duty is taken from the RTL run, not from sign-off's netlist run of the same workload. Each hold
buffer is classed by its worst path at FF only, and a buffer that pads paths of several classes
counts in one.

Gated layouts (run r22)
-----------------------

Every level was built again from the gated RTL with the flow of this release in one build folder,
and signed off at 909 ps with the key window. ``lookup_bank``, ``search_reorder`` and
``lookup_bank-eco`` ran whole and gave SIGNOFF PASS. The two tops ran the checks whose figures the
record holds (``size``, ``placement``, ``routing``, ``slack``, ``constrained``, ``exceptions``,
``power`` and ``ir``) with ``--record``, after the partitions' passing runs, so that their power
counts the partitions' window power. Their whole runs are those of run r23. The whole-run figures
come from ``--only power`` runs of the same layouts with the window taken out of a copy of each
configuration (``build/signoff/whole_LEVEL``).

.. list-table::
   :header-rows: 1

   * - Logic power at TT (mW)
     - Release 2.0, window
     - Release 2.1, window
     - Change
     - Release 2.0, whole run
     - Release 2.1, whole run
   * - Bank (each of four)
     - 7.00
     - 2.98
     - -57%
     - 5.57
     - 1.23
   * - Search and reorder
     - 23.87
     - 11.14
     - -53%
     - 18.61
     - 4.03
   * - The top's own cells
     - 8.81
     - 8.27
     - -6.1%
     - 5.77
     - 5.02
   * - Block
     - 60.7
     - 31.3
     - -48%
     - 46.6
     - 14.0

In the window the bank's clock tree draws 1.04 mW (1.82 before) and its registers 1.22 mW (4.03),
the search partition's 2.14 mW (5.40) and 4.00 mW (13.10), and the top's 1.47 mW (1.54) and
2.05 mW (2.96). The partitions' combinational power falls less (bank 0.73 from 1.16 mW, search
5.00 from 5.37 mW), as the load muxes that went were cheap. The top's power is 193.72 mW with its
partitions counted at their own window runs.

The table gives the 18 groups whose own power fell most between runs r20a and r22, against the
saving that the first part expected. It is made by ``flow/scripts/group_savings.py`` from the
tables of ``make register-groups`` of both runs. The expectation counted only the clock pins: a key
buffer entry also switches its data each eighth cycle, so the key buffers saved 483 uW each
against 688 expected, and the dispatch entries 178 against 250. The top's payload registers had no
enable in release 2.0, so the first part read their duty as 1 and expected nothing, where their
valid is high a quarter of the window: they saved 142 to 155 uW a dispatch bus and 62 to 70 uW a
result bus.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit and register
     - Flops
     - Gated
     - Before (uW)
     - After (uW)
     - Saved (uW)
     - Expected (uW)
   * - search_reorder
     - ``u_boundaries.stage.boundary.value``
     - 1984
     - 1984
     - 2737.2
     - 5.6
     - 2731.6
     - 2731.8
   * - search_reorder
     - ``u_boundaries.shadow_boundary.value``
     - 1984
     - 1984
     - 2737.2
     - 5.9
     - 2731.3
     - 2731.9
   * - search_reorder
     - ``u_range_table.range.entry``
     - 512
     - 512
     - 706.2
     - 1.5
     - 704.6
     - 704.5
   * - search_reorder
     - ``stream[1].u_key_buffer.entries``
     - 576
     - 576
     - 804.0
     - 320.7
     - 483.4
     - 688.2
   * - search_reorder
     - ``stream[0].u_key_buffer.entries``
     - 576
     - 576
     - 803.7
     - 320.4
     - 483.3
     - 688.2
   * - lookup_bank
     - ``u_queue0.entry_q``
     - 360
     - 360
     - 508.4
     - 46.8
     - 461.6
     - 427.7
   * - lookup_bank
     - ``u_queue1.entry_q``
     - 360
     - 360
     - 508.3
     - 46.9
     - 461.3
     - 427.7
   * - lookup_bank
     - ``u_result0.entry_q``
     - 288
     - 288
     - 397.3
     - 0.8
     - 396.5
     - 395.8
   * - lookup_bank
     - ``u_result1.entry_q``
     - 288
     - 288
     - 397.2
     - 0.8
     - 396.4
     - 395.8
   * - search_reorder
     - ``stream[0].u_dispatch_buffer.entry_data``
     - 230
     - 230
     - 341.6
     - 163.5
     - 178.2
     - 249.7
   * - search_reorder
     - ``stream[1].u_dispatch_buffer.entry_data``
     - 230
     - 230
     - 342.9
     - 165.0
     - 177.9
     - 249.7
   * - search_reorder
     - ``stream[0].bank[0].u_landing_slots.slots``
     - 144
     - 144
     - 192.6
     - 27.9
     - 164.7
     - 183.0
   * - search_reorder
     - ``stream[1].bank[0].u_landing_slots.slots``
     - 144
     - 144
     - 192.8
     - 28.1
     - 164.7
     - 183.0
   * - search_reorder
     - ``stream[1].bank[3].u_landing_slots.slots``
     - 144
     - 144
     - 192.6
     - 28.1
     - 164.5
     - 183.0
   * - search_reorder
     - ``stream[0].bank[1].u_landing_slots.slots``
     - 144
     - 144
     - 192.6
     - 28.3
     - 164.3
     - 183.0
   * - search_reorder
     - ``stream[1].bank[1].u_landing_slots.slots``
     - 144
     - 144
     - 192.8
     - 28.6
     - 164.2
     - 183.0
   * - search_reorder
     - ``stream[1].bank[2].u_landing_slots.slots``
     - 144
     - 144
     - 192.5
     - 28.3
     - 164.2
     - 183.0
   * - search_reorder
     - ``stream[0].bank[3].u_landing_slots.slots``
     - 144
     - 144
     - 192.7
     - 28.5
     - 164.2
     - 183.0

Timing, cells and hold buffers, from the sign-off runs (setup at SS, hold at FF) and ``make
hold-buffers``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Hold buffers
   * - Bank, release 2.0
     - +55.2
     - +12.6
     - 9,577
     - 11,954
     - 1,870
     - 1,237
   * - Bank, release 2.1
     - +75.0
     - +9.5
     - 7,880
     - 10,292
     - 1,781
     - 1,179
   * - Search, release 2.0
     - +44.6
     - +11.4
     - 35,543
     - 42,508
     - 6,448
     - 3,141
   * - Search, release 2.1
     - +48.4
     - +8.1
     - 23,166
     - 29,419
     - 5,507
     - 3,115
   * - Top, release 2.0
     - +16.4
     - +10.8
     - 4,767
     - 12,125
     - 1,694
     - 1,692
   * - Top, release 2.1
     - +19.2
     - +11.4
     - 4,786
     - 11,804
     - 1,800
     - 568

The search partition's utilization after routing is 47.7% in its released outline (55.1% before),
as the gates took the load muxes away, and its target follows the netlist (run r21). The top's
cell area grew by its 19 new gates and their tree, while its hold buffers fell from 1,692 to 568,
of which 89 stand ahead of a scan input (140 before). The top repairs hold only where a path is
short of the margin, and judges its tree on the clock nets of a trial route, on which the gated bus
flops no longer looked late against the partitions.

Worst paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - Bank
     - +75.0 ps, ``u_level0.b_walk_q[22]`` to ``u_level1.a_best_leaf_q[17]``
     - +9.5 ps, ``scan_in[3]`` to ``u_level1.node_q[10]``
   * - Search
     - +48.4 ps, ``u_load_monitor.load[19]`` to ``u_load_monitor.imbalance``
     - +8.1 ps, ``scan_in[1]`` to ``u_boundaries.shadow_boundary[20].value[47]``
   * - Top
     - +19.2 ps, ``key1_data[66]`` to ``u_key_input1.port_data[66]``
     - +11.4 ps, ``scan_in[51]`` to ``u_key_input1.port_data[29]``

Flat timing under the top's hand-off SDC (``make flat``): setup +19.4 ps at SS, hold +25.1 ps at SS
and +10.1 ps at FF, in both modes, with every register clock pin reached by a clock in each.

Clock trees, from ``make LEVEL.clock-tree`` on the final layouts (``clk_core``; mean register
arrival and skew at SS, skew at FF; release 2.0 from the same report on its layouts):

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Levels
     - Wire (um)
     - Mean at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
   * - Bank, release 2.0
     - 124
     - 0
     - 11
     - 3,675
     - 263.6
     - 4.7
     - 4.8
   * - Bank, release 2.1
     - 234
     - 53
     - 10
     - 5,902
     - 259.3
     - 4.9
     - 10.3
   * - Search, release 2.0
     - 451
     - 4
     - 10
     - 10,833
     - 275.1
     - 13.4
     - 10.0
   * - Search, release 2.1
     - 710
     - 180
     - 10
     - 35,603
     - 279.9
     - 19.6
     - 15.2
   * - Top, release 2.0
     - 229
     - 24
     - 14
     - 6,845
     - 385.4
     - 20.4
     - 13.6
   * - Top, release 2.1
     - 270
     - 43
     - 15
     - 7,658
     - 400.6
     - 25.6
     - 19.0

Gated and free registers stand within 0.5 ps of each other in mean arrival in the bank and within
3 ps in the search partition and the top. The SRAM clocks keep their advance at FF: the bank's node
SRAMs 62.9 ps before the registers' mean (55 ps asked), the reorder buffers 56.6 ps (30 ps asked).
The partitions' registers lie 12.5 to 24.8 ps after the top's at SS, inside the 30 ps of the
partition budgets.

Sign-off verdicts of run r22::

    SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lookup_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  power        4 of 4 items passed (route_lookup, window)
            note: each lookup_bank counts with the 39.55 mW of its own run
            note: each search_reorder counts with the 27.24 mW of its own run
    PASS  ir           drop/VDD 1.2471 % (at most 1.5), drop/VSS 1.3171 % (at most 1.5)

.. image:: images/r22_route_lookup.png
   :alt: routed top of run r22

.. image:: images/r22_lookup_bank.png
   :alt: routed bank of run r22

.. image:: images/r22_search_reorder.png
   :alt: routed search-and-reorder partition of run r22

The pictures are ``make LEVEL.final-picture`` of run r22.

Failed or not checked in run r22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant checks left survivors of a new kind. The node writer's gate enable stuck at 1 and a
shadow boundary gate's index bit stuck at 1 write more than they should, which the testbench cannot
see because the top holds the node fields until the bank answers and the workload writes every
boundary in order. Both are failing cases of the gating proofs now. A gate's clock inverted at one
gate (``u_queue0`` in the bank, a shadow boundary's high half in the search partition) writes the
same data half a cycle early. Zero-delay simulation cannot see it, and the queue proof with that
change ended undecided (its induction failed, no trace in eight steps), so it is no catch and
stands as a listed miss. The other survivors are those of run r04.

The top's flow reports its worst hold at FF at 10.5 ps, under its 15 ps repair margin, and the
partitions' worst hold is a scan input port (+9.5 ps and +8.1 ps at sign-off). The sign-off
command's ``frozen`` check refused the release 2.1 ECO top's final layout as its start again. The
key inputs' spread across placement densities was not tried again. The whole-run figures of the
tops count the partitions at their window runs, and only the top's own cells are compared.

Clean build and the strap fix (runs r23 and r24)
------------------------------------------------

``make signoff JOBS=8 RELEASE=1`` ran in a fresh clone of commit ``41ea436`` with an empty build
folder (run r23). Every final DEF and GDS came out byte-identical to run r22. The clone stood
outside the folder that holds the lock, so the ``lock`` check had nothing to compare there. It
passed in the full runs of run r22 and r24 and in separate ``--only lock`` runs of both tops.
The verdicts::

    SIGNOFF PASS lookup_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL route_lookup (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults
            fail rule/M4.W.3: 84 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (163.80, 183.94) in route_lookup, (164.02, 183.94) in route_lookup, ...
    SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The 84 edges lay over the two reorder buffers, at the V4 bars of their own straps. A register file
has no layout, so the 96 nm of M4 that the kit's wide via gives each crossing stands alone in the
GDS, and 96 nm is four M4 widths, an even multiple, which the deck refuses. The partition's own
DRC run had sampled none of those windows. The run was stopped during the ECO top's sign-off.

The crossings now take two single cuts, whose M4 is one track high (commit ``c4f57e9``). With the
pairs 2.7 um apart that dropped 0.4996% of the supply (run ``grid_fix_ir``), so the pairs stand
1.35 um apart: 0.415% on VDD and 0.396% on VSS. No M4, M5 or M6 edge of the partition's GDS has a
length that the width rules name, where the layout of run r23 had 444 such M4 edges. The bank is
unchanged. The search partition and both tops were built again in the build folder of run r22 and
signed off whole (run r24). The bank and the ECO bank keep their run r22 sign-offs, as their
layouts did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r22
     - Run r24
   * - Search, setup at SS and hold at FF
     - +48.4 and +8.1 ps
     - +42.8 and +5.7 ps
   * - Search, logic power in the window
     - 11.14 mW
     - 11.30 mW (clock 2.32, registers 4.01)
   * - Search, drop on VDD and VSS
     - 0.274% (bars)
     - 0.415% and 0.396%
   * - Search, wire length and placed cells
     - 293,590 um and 29,419
     - 304,681 um and 29,357
   * - Top, setup at SS and hold at FF
     - +19.2 and +11.4 ps
     - +2.9 and +14.1 ps
   * - Top, own logic power in the window
     - 8.27 mW
     - 8.20 mW
   * - Top, drop on VDD and VSS
     - 1.25% and 1.32%
     - 1.25% and 1.32%
   * - Top, placed cells and hold buffers
     - 11,804 and 568
     - 11,759 and 557
   * - Flat timing, setup at SS, hold at SS and FF
     - +19.4, +25.1 and +10.1 ps
     - +8.4, +19.4 and +12.3 ps
   * - Flat timing at 1,000 ps, setup at SS
     - +110.4 ps
     - +99.4 ps

The top's worst setup is ``key1_valid`` into its port flop, +2.9 ps at SS, then ``key0_valid``
(+10.1 ps) and ``key0_data[13]`` (+12.4 ps). The search partition's new views moved the top's
tree and placement, and the key inputs, whose window between hold at FF and setup at SS is about
42 ps wide, took the change. Block logic power in the window is 31.4 mW (60.7 mW in run r20a,
48% lower).

Verdicts of run r24::

    SIGNOFF PASS search_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The tops ran with ``--record``, so their ``record`` check wrote the figures that ``runs/signoff.csv``
now holds. The project's own checks on the layouts of run r24 passed: ``make flat``,
``eco-flat``, ``flat-1000``, ``hold-buffers``, ``cell-causes``, ``repeater-table``,
``reference-table``, ``targets`` (utilization 51.6% and 47.4%, SLVT 3.3%, 4.5% and 6.2%, drop
split 1.662% and 1.714% of 2%), ``xcheck NETLIST=final``, ``eco-xcheck``, and the own checks on their failing cases
(``check-selftests``, ``flat-selftest``, ``handoff-sdc-selftest``, ``lookup_bank.spare-map-selftest``,
``reference-table-selftest`` and the three chain-check selftests). ``make handoff`` wrote the
top's and the bank's hand-off SDCs (the top's ``clk_core`` reference 1.99 ps off the helper's
pins, ``clk_fabric`` 0.88 ps) and stopped at the search partition's: no register outside its
clock gates lies within 2 ps of the mean arrival at both edges, 2.84 ps at best
(``stream[0].u_output_stage.out_data[9]``). That stands open in ``signoff/pending``.

The top's mutant check left four survivors in run r24: a lost clear of the best leaf at a bank's
level 2 and an inverted withdraw term of the fabric crossing, which run r04 lists, a lost reset of
a bus pipeline's control, of the kind that run r04 lists, and a shadow boundary gate enable with
a register address bit stuck at 1, of the kind that the boundary proof's failing case now covers.

``make signoff JOBS=10 RELEASE=1`` then ran in a fresh clone of commit ``6a33426`` (run r25). Every
final DEF came out byte-identical to run r24, and all five sign-offs passed with ``--release``
(``lock`` had nothing to compare outside the folder that holds it)::

    SIGNOFF PASS lookup_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks of that run had not finished when this record was written, and its last
step, the hand-off, stops at the search partition's hand-off SDCs as in run r24.
