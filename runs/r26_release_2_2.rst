Release 2.2: outlines at 52% and 54% after clock gating
=======================================================

The clock gates of release 2.1 took the load multiplexers out of ``search_reorder``, whose routed
layout then filled 47.4% of an outline sized at 54%. Release 2.2 sizes both partitions again from
the gated netlists at the specification's 52% and 54%, builds the top as the 2:1 die that holds
them, and closes both revisions on it at 909 ps. Every run here is in one build folder with 6 to
12 threads. The layouts are deterministic across thread counts.

Outlines
--------

``flow/scripts/outline.py`` reads the cell, tap and macro areas that each partition's floorplan
stage reports and grows the cells by each level's ``cell_growth``. That growth was 1.10 for every
level, while release 2.1's gated netlists grew by 15.4% in the bank (1,509.6 to 1,742 um2) and
13.2% in ``search_reorder`` (4,829.3 to 5,467 um2) from synthesis to the routed layout. With 1.10
the script sized ``search_reorder`` for 55.4% after routing, at the edge of the 1.5-point band, so
each partition now sets its own growth (1.15 and 1.13). Before any layout the script gave:

.. code-block:: text

   core_rows 636 (171.72 um)
   lookup_bank: core_sites 1244 (die 67.608 x 171.72 um)
   search_reorder: core_sites 1195 (die 64.962 x 171.72 um)
   route_lookup: die 391.440 x 195.720 um, channels 10.01 um

These lie inside the configurations' goals of 11,500 um2 for ``search_reorder`` and 78,000 um2
for the die. The top's floorplan rounds the south strip up to the track grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r24)
     - Release 2.2 (r26j)
   * - Rows
     - 646 (174.42 um)
     - 636 (171.72 um)
   * - ``lookup_bank`` outline
     - 67.122 x 174.42 um, 11,707 um2
     - 67.608 x 171.72 um, 11,610 um2
   * - ``search_reorder`` outline
     - 72.954 x 174.42 um, 12,725 um2
     - 64.962 x 171.72 um, 11,155 um2
   * - Die
     - 397.032 x 198.516 um, 78,817 um2
     - 391.632 x 195.816 um, 76,688 um2
   * - Channels (``make targets``)
     - 9.77, 9.77, 9.99, 9.77 um
     - 9.72, 10.15, 10.21, 10.15 um
   * - Utilization without spares, bank
     - 51.6% (target 52%)
     - 51.6% (target 52%)
   * - Utilization without spares, ``search_reorder``
     - 47.4% (target 47%)
     - 54.8% (target 54%)

``search_reorder``'s result pins move 2.7 um down with the reorder buffers, to 84.5 to 141.7 um,
2 um under the buffers. The banks' SRAM columns stay centred, now 7.4 um from the south and north
edges.

First layouts
-------------

The first layouts in the new outlines (run r26a, ``make LEVEL.final``) routed with no overflow at
global route and no violation at detailed route. The denser ``search_reorder`` overflowed more
edges on its first global routes, and its crowded centre stayed clear after the extra iterations
(``search_reorder.congestion-picture``):

.. list-table::
   :header-rows: 1

   * - Level
     - First global routes, release 2.1
     - First global routes, release 2.2
     - Die above 100%, 2.1 and 2.2
     - Final overflow
   * - ``lookup_bank``
     - 7,302 tracks on 398 edges
     - 6,347 tracks on 359 edges
     - 0.0%, 0.0%
     - 0
   * - ``search_reorder``
     - 271 tracks on 226 edges
     - 298 tracks on 237 edges
     - 3.5%, 5.6%
     - 0
   * - ``route_lookup``
     - 9,962 tracks on 6,351 edges
     - 9,043 tracks on 7,387 edges
     - 0.3%, 0.2%
     - 0

The first bank's sign-off with the release bars passed every check but ``record`` (run r26a), at
+73.9 ps of setup and only +0.96 ps of hold at FF, on ``scan_in[5]`` into
``u_result0.entry_q[5][21]``. That end kept 15.1 ps at FF on the global routes. Routed, the wire
out of its input buffer fell from 15.5 to 10.9 fF and the data path from 57 to 36 ps, while the
capture clock came only 12 ps earlier. Each partition's route stage now repairs hold again on its
extraction where an end lies under the margin (Implementation flow notes, section Hold after
routing): 16 ends in the bank and 11 in ``search_reorder``, 18 and 15 cells changed. A first
version of that repair kept slack in hand at ends that met the margin and raised
``search_reorder``'s hold buffers from 3,112 to 4,284, so it pads only the ends short of the
margin (run r26j).

The top
-------

Run r26b built the top on the first partitions with the key-input checks: the tree stage kept
+17.7 ps at the worst key input, and global route stopped at +1.6 ps (``key1_data[24]``) under the
10 ps floor. Once the partitions were repaired after routing, their views and the top's tree
changed (run r26c): the top's registers came 30 ps later at SS, the key port registers' leaves
did not follow, and the tree stage stopped at +1.2 ps (``key1_data[10]``). The release 2.1 top
decomposed the same way (Implementation flow notes, section Key inputs): what moved is the key
port registers' clock arrival against the reference, not the key nets.

Skew gains nothing on a padded key net, so each lever acted on the padding. Runs r26d to r26j
(``make route_lookup.route``, one change a row) are tabled in the flow notes. Padding in SLVT at
the tree stage took +1.2 to +17.6 ps. At global route the SLVT padding and a key margin of 18 ps
gave +9.1 ps, 17 ps gave +9.3 ps, and the removal of surplus hold buffers +13.3 ps. Routing then
left 24 key nets under the 15 ps margin, and the trim found no room to repair them among the
fillers. With the key nets on a trial route's wires and the trim clearing the fillers, the top
routed at +13.2 ps and +15.1 ps (run r26i), but its repairs kept slack in hand and left 375 hold
buffers ahead of a scan input. Run r26j pads only ends short of the margin and gives +20.2 ps at
the tree stage, +19.5 ps at global route and +24.7 ps routed in the flow.

The reference gap check stopped run r26d at 1.70 ps (``clk_core``): the registers nearest the
mean lay 1.45 ps late at SS and 1.18 ps early at FF. No leaf buffer in its other Vt brought the
best gap under 1.54 ps (36 leaves tried). With one size up or down as well and one leaf a round,
a ``BUFx2`` leaf to ``BUFx3`` gave 1.24 ps and a ``BUFx6f`` leaf to SLVT 0.93 ps. In run r26j the
tree stage's best gap was 0.49 ps and the routed one 0.84 ps, both under the 1.0 ps target, so
neither trim changed a cell.

Sign-off
--------

Run r26j is the sign-off of every level of both revisions on these layouts with ``--record``
(runs ``lookup_bank``, ``search_reorder``, ``route_lookup``, ``lookup_bank-eco`` and
``route_lookup-eco``), and the project's checks on the same build.

.. code-block:: text

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS search_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        5 of 5 items passed, 0 s            (route_lookup, die_area_um2 among them)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps), 2.1 and 2.2
     - Hold at FF (ps), 2.1 and 2.2
     - Placed cells, 2.2
     - Cell area (um2), 2.2
     - SLVT, 2.2
   * - ``lookup_bank``
     - +75.0, +73.9
     - +9.5, +14.7
     - 9,879
     - 1,735
     - 3.7%
   * - ``search_reorder``
     - +42.8, +56.8
     - +5.7, +14.2
     - 30,286
     - 5,591
     - 8.4%
   * - ``route_lookup``
     - +2.9, +22.9
     - +14.1, +13.4
     - 11,761
     - 1,807
     - 7.1%

The worst paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``lookup_bank``
     - +73.9 ps, ``u_level3.b_walk_q[10]`` to ``u_level4.a_best_leaf_q[17]``
     - +14.7 ps, ``spare_c15_sdfhx1_0`` to ``u_level5.a_valid_q`` (shift)
   * - ``search_reorder``
     - +56.8 ps, ``stream[0].u_search_pipeline.stage[4].range_bits[1]`` to
       ``stream[0].u_dispatch_buffer.dispatch_data[37]``
     - +14.2 ps, ``u_load_monitor.remaining[15]`` to ``u_load_monitor.bank[1].running[7]``
   * - ``route_lookup``
     - +22.9 ps, ``key1_data[34]`` to ``u_key_input1.port_data[34]``
     - +13.4 ps, ``key1_data[1]`` to ``u_key_input1.port_data[1]`` (+12.8 ps at TT)

Power at TT in the key window, logic being ``power_mw`` less ``macro_power_mw``:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.1 (r22, r24)
     - Release 2.2 (r26j)
     - Bound (2.1 + 2%)
     - Clock, registers (mW)
   * - ``lookup_bank``, each
     - 2.98 mW
     - 2.85 mW
     - 3.04 mW
     - 0.920, 1.218
   * - ``search_reorder``
     - 11.30 mW
     - 11.49 mW
     - 11.53 mW
     - 2.312, 3.959
   * - The top's own cells
     - 8.20 mW
     - 8.29 mW
     - 8.36 mW
     - 1.443, 2.069
   * - Block
     - 31.4 mW
     - 31.2 mW
     -
     -

``search_reorder`` rises by 0.19 mW, of which its hold buffers take 0.11 mW: their count rose from
3,112 to 3,792, most of them on input ports (1,647 to 2,067) whose wires the narrower outline
shortened (``make hold-classes``). The clock and register goals of the configurations hold.

Hold buffers by class (``make hold-classes``, power in uW from the key-window runs, release 2.1
from runs r22 and r24):

.. list-table::
   :header-rows: 1

   * - Level and class
     - Release 2.1
     - Release 2.2
   * - ``lookup_bank``: scan shift, SRAM pins, input port, output port, register to register
     - 89, 195, 660, 138, 97 (1,179; 111 uW)
     - 112, 2, 566, 184, 48 (912; 98 uW)
   * - ``search_reorder``: scan shift, input port, output port, register to register (and SRAM
       pins)
     - 308, 1,647, 121, 1,036 (3,112; 582 uW)
     - 347, 2,067, 138, 1,238, and 2 (3,792; 687 uW)
   * - ``route_lookup``: scan shift, out of a partition, input port, output port, register to
       register
     - 99, 8, 436, 1, 13 (557; 239 uW)
     - 101, 0, 427, 0, 2 (530; 189 uW)

101 of the top's hold buffers stand ahead of a scan input (``make hold-buffers``, at most 300).

Static drop in the key window (sign-off ``ir``): bank 0.235%, ``search_reorder`` 0.429% on VDD and
0.409% on VSS, the top 1.278% and 1.313%, in all 1.707% and 1.722% (``make targets``). The
drop map of ``search_reorder`` (``ir/VDD.voltage.csv`` of its run) has its worst points at the two
reorder buffers (3.00 mV on VDD, 2.86 mV on VSS), as in release 2.1, and the worst logic cell at
1.58 mV. The denser logic does not reach the buffers' straps, so the grid is unchanged.

Flat timing under the top's hand-off SDC (``make flat``, ``make eco-flat``): setup +24.7 ps at
SS, hold +16.7 ps at SS and +15.0 ps at FF in both modes and both revisions, with every register
clock pin reached by a clock. At 1,000 ps (``make flat-1000``) setup is +115.7 ps. The partitions'
registers lie 2.6 to 9.4 ps after the top's at SS (388.7 ps) and 7.4 to 11.1 ps at FF (232.9 ps).

Hand-off: ``make handoff HANDOFF_REVISIONS="base eco"`` writes every view of both revisions. The
references lie 0.76 ps (bank, a spare flop on the port clock), 0.22 ps (``search_reorder``, gated),
0.84 ps (top ``clk_core``, ungated), 0.13 ps (top ``clk_fabric``, gated) and 0.39 ps (ECO bank,
gated) off the helper's pins, and the comparison of every port passes.

The top's buffers in the channels and strips (``make repeater-table``) came to 5,918 against 5,959
in release 2.1 (run r24), on 209.7 mm of routed bus wire against 209.5 mm: key buses 1,112
(1,114), dispatch buses 1,693 (1,548), result buses 1,595 (1,630). Why the dispatch buses took
145 more buffers was not looked into. The top's M8 and M9 mesh keeps its pitch and width and drops
1.28% and 1.31% on the smaller die.

The SRAM advance at FF is 55.6 ps at the node SRAMs (55 asked) and 33.1 ps at the reorder buffers
(30 asked). The partitions' register latency behind their pins is 234.4 and 147.7 ps (bank) and
242.4 and 149.6 ps (``search_reorder``) at SS and FF, against 241.2, 149.1, 250.0 and 154.6 ps in
release 2.1.

ECO revision
------------

``make eco`` applied ``eco/rtl.patch`` to the bank's RTL and mapped the patch onto spares of the
routed base bank of run r26j: 483 register and port inputs changed, met by 27 cuts, with 0 cells
added or moved and 81 nets routed again (``reports/eco_patch.txt``, ``reports/eco_cells.txt``).
The patched netlist is equivalent to the patched RTL, and the shift simulation passes all seven
chains. Sign-off:

.. code-block:: text

   SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   frozen: ports, pins, pin_order, outline, clock_tree, base_layers 0 changes; cells added,
   removed, resized and moved 0; nets_rerouted 99                     (lookup_bank-eco)

The ECO bank keeps +74.4 ps of setup at SS and +14.7 ps of hold at FF, and the ECO top +22.9 and
+13.4 ps. The sign-off command's ``frozen`` check still refuses the base top's final layout as the
ECO top's start (``--only frozen`` into ``build/signoff/frozen_retry_22``: "frozen.start is the
final layout itself"), so ``eco_top_frozen_layout`` stays in ``signoff/pending``.

Key inputs across placement densities
-------------------------------------

The third attempt placed the top at a density of 0.50 on the same partitions (run r26k, a copy of
the build with ``place_density`` 0.50). Its worst key input in the flow is +18.4 ps
(``key1_valid``) against +24.7 ps at 0.55, 6.3 ps apart, within the 10 ps asked. Its global route
kept +15.0 ps and six key nets came out of routing under the hold margin, which the trim repaired.

Clean build (run r27)
---------------------

``make signoff RELEASE=1 JOBS=10`` in a fresh clone of commit ``de3f852``, with an empty ``HOME``,
passed all of its steps in 4,951 s:

.. code-block:: text

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS search_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS route_lookup: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   21 passed, 0 failed

The final DEFs of the three levels are byte for byte those of run r26j, and the sign-off figures
(slack, power, drop, cells, die area) are the same. ``lock`` found nothing to compare in the clone,
which lies outside the project's own folder, and passed in run r26j. The own checks on their
failing cases, the power window and the hand-off views of both revisions, which failed in the
clean build of release 2.1, pass.

Not run or unchecked
--------------------

The drop map was read on the sign-off layout of run r26j, not on the first routed layout of run
r26a, which later runs replaced. Run r26k was not signed off. The release 2.1 hold classes were
made again on run r24's layouts for the table above (``make hold-classes`` with that build). The
search partition's version of the inverted-clock mutant is not built as a failing case of the
clock polarity check.
