Release 2.1: power in the key window before gating
==================================================

Release 2.1 is to gate the clocks of the registers that stand idle while keys flow. These figures
measure the routed layouts of release 2.0 (tag ``v2.0``) before any RTL change, over the 4,000
core cycles in which the workload's keys flow, so that the gating can be chosen by its saving
there. The sign-off command ran only its ``power`` and ``ir`` checks, with the key window set in
each level's configuration, into ``build/signoff/window_lookup_bank``,
``build/signoff/window_search_reorder`` and ``build/signoff/window_route_lookup`` (run r20a, one
at a time with ``-j 4``). The whole-run figures are those of the full release 2.0 sign-off runs
kept in ``build/signoff/LEVEL`` (the figures of run r18).

Power by level
--------------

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
----------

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
---------------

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
----------------------------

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
-----------

The ECO revisions were not run with the window. The top's window figures hold the partitions at
their whole-run power, so the top's drop at the partitions' window power was not measured. The
duty is taken from the RTL run, not from sign-off's netlist run of the same workload. Each hold
buffer is classed by its worst path at FF only, and a buffer that pads paths of several classes
counts in one.
