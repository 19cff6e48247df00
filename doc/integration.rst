Integration notes
=================

``route_lookup`` is delivered to the chip as a hard block with two asynchronous clocks. Keys enter on
the west edge and results leave on the east edge. The AHB-Lite slave and the interrupt sit on the
north edge, and the core clock, the core reset and the test ports on the south edge. The chip places
eight of these blocks, one for each pair of ingress pipelines. At ``RANGE_COUNT`` = 32 the block is
391.632 x 195.816 um (release 2.2, run r26j; 397.032 x 198.516 um up to release 2.1). The formats and the register map are defined in the Interface
chapter.

Two revisions are delivered. They share the outline, the pins, the clock tree, ``search_reorder`` and
the top, and differ only in the match update inside the four banks (see `ECO revision`_).

Unless a figure names another run, the figures in this chapter come from the routed layouts of
release 2.4 (run r31f, whose partitions are those of release 2.2, run r26j, rebuilt byte for byte)
and from their sign-off runs ``lookup_bank``, ``search_reorder``, ``route_lookup``,
``lookup_bank-eco`` and ``route_lookup-eco``. The counts that depend on the range
count are given as parameters of the design package (``rtl/rl_pkg.sv``).

Outline and pins
----------------

The block is 391.632 x 195.816 um (76,688 um2) from release 2.2 on. Its pins lie on the edges as
follows (run r26j).

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Stretch of the edge (um)
   * - ``key0_*`` (74)
     - west
     - M6
     - y = 60.1 to 93.8
   * - ``key1_*`` (74)
     - west
     - M6
     - y = 48.1 to 93.5
   * - ``result0_*`` (34)
     - east
     - M6
     - y = 155.0 to 174.9
   * - ``result1_*`` (34)
     - east
     - M6
     - y = 119.6 to 136.2
   * - ``ahb_*`` (97), ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - north
     - M5
     - x = 0.8 to 166.4, ``clk_fabric`` at 154.6
   * - ``scan_in[56:0]``, ``scan_out[56:0]``, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``clk_core``
     - south
     - M5
     - x = 0.8 to 390.8, ``clk_core`` at 195.8
   * - ``VDD``, ``VSS``
     - top
     - M9
     - the M9 straps of the mesh

Release 2.4 laid the top out again and kept every signal pin where release 2.2 placed it, on its
layer and at its place; the west and east M6 pins reach 0.070 um into the die against 0.069 um
before, one edge 1 nm further in (``make route_lookup.pins-check``). The square's top keeps the
pins of release 2.3 in the same way.

Inside, the partitions stand 171.72 um tall on the south strip's edge at y = 12.096 um, west to
east ``u_bank0`` at x = 8.208, ``u_bank1`` at 85.536, ``u_search`` at 163.296, ``u_bank2`` at
238.464 and ``u_bank3`` at 316.224 um, with channels of 9.72 to 10.21 um between them.

The square derivative is 277.684 x 277.684 um (77,108 um2) and is handed off as
``route_lookup_square``. Its ports are those of the 2:1 block on the same edges (run r28h).

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Stretch of the edge (um)
   * - ``key0_*`` (74)
     - west
     - M6
     - y = 4.5 to 23.1
   * - ``key1_*`` (74)
     - west
     - M6
     - y = 2.1 to 27.5
   * - ``result0_*`` (34)
     - east
     - M6
     - y = 20.1 to 52.8
   * - ``result1_*`` (34)
     - east
     - M6
     - y = 2.1 to 31.2
   * - ``ahb_*`` (97), ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - north
     - M5
     - x = 0.8 to 276.9, ``clk_fabric`` at 18.7
   * - ``scan_in[56:0]``, ``scan_out[56:0]``, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``clk_core``
     - south
     - M5
     - x = 0.8 to 276.4, ``clk_core`` at 138.8
   * - ``VDD``, ``VSS``
     - top
     - M9
     - the M9 straps of the mesh, bump columns on the die's middle

Inside, ``u_search`` (``search_reorder_square``, 261.684 x 42.39 um) stands on the south strip's
edge at x = 8.208, y = 12.096 um, and the four banks (``lookup_bank_square``, 57.888 x 200.88 um)
stand above it at y = 64.512 um, west to east at x = 8.208, 76.032, 143.856 and 211.68 um, with a
channel of 10.03 um under them and channels of 9.94 um between them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 2:1 block (release 2.2)
     - Square derivative (release 2.3)
   * - Cells handed off
     - ``route_lookup``, ``lookup_bank``, ``search_reorder``
     - ``route_lookup_square``, ``lookup_bank_square``, ``search_reorder_square``
   * - Die
     - 391.632 x 195.816 um
     - 277.684 x 277.684 um
   * - Bank outline
     - 67.608 x 171.72 um
     - 57.888 x 200.88 um
   * - ``search_reorder`` outline
     - 64.962 x 171.72 um
     - 261.684 x 42.39 um
   * - Partition budgets, input and output maximum
     - 320 and 230 ps on every port
     - 175 and 155 ps on the dispatch buses, queue credits and output buses, 320 and 230 ps on
       the rest (specification, section Partition budgets of the square)
   * - Partition budgets, minimum
     - 0 ps in, -35 ps out
     - the same

Hand-off views
--------------

``make handoff`` writes the views of every level of each revision to
``build/handoff/REVISION/LEVEL/``. On the release 2.2 layouts it writes every view of both
revisions (``make handoff HANDOFF_REVISIONS="base eco"``, runs r26j and r31f). It takes them
from the routed databases and runs a flow stage only
where one of its inputs has changed. A view that cannot be built stops the target. The views are never
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Routed layout with the cells' layouts merged. The top's GDS holds each partition's GDS as
       the partition's cell. The SRAMs are abstracts without a layout (``fakeram_256x64``,
       ``fakeregfile_64x64``), so their cells are empty.
   * - ``LEVEL.lef``
     - Outline, signal pins, supply pins and obstructions. The obstructions are cut back to the
       outline, as the top reads the partitions' abstracts (``flow/scripts/block_lef.py``).
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Function-mode timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       each written in a session of its own on the routed wires.
   * - ``LEVEL.v``
     - Routed netlist with the scan chains stitched, taps and fillers left out.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics extracted from the routed database, one session a corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the function and shift modes, the signed-off ones with the reference pin of
       each clock written out, and in shift mode the case of ``scan_en`` set on the pins that it
       reaches, so that they stand alone.
   * - ``LEVEL_spares.txt``
     - Every spare cell of the level with its cell, cluster, place and use (section `Spare cells`_).
   * - ``LEVEL_scan_chains.txt``
     - Every scan chain of the level, one a line: scan input, scan output, clock, flop count and the
       flops from the scan input on (section `Scan and test mode`_).
   * - ``LEVEL.limits.toml``
     - The locked limits of the level.
   * - ``manifest.txt``
     - Every file above with its size and SHA-256, and the records of the revision.

The chip places and routes the top from ``route_lookup.lef`` and merges ``route_lookup.gds``. It
times the block from the top's Liberty, or flat from the netlists of all three levels with each
level's SPEF read onto each of its instances (``u_bank0`` to ``u_bank3``, ``u_search``) and the top's
SDC. The partitions' views serve flat timing only. The manifest of the base revision names the
sign-off records, and that of the ``eco`` revision names the ECO folder (``eco/``), the equivalence
log and the ECO run record.

Note the following about the views:

* The kit's extraction rules hold one RC model, so the three SPEF files of a level are equal. Net by
  net they have the total capacitance of the parasitics that the flow and flat timing read. The
  sign-off command extracts its own, with 35.4 pF of wire capacitance at the top against 38.0 pF in
  these files (run ``route_lookup``).
* The timing models leave out path exceptions with ``-to`` or ``-through``. At the top these are the
  bound on ``irq`` and the bounds between the two clocks, and only the first touches a port, so the
  model is tighter than the SDC at ``irq`` alone.
* The SDC files stand alone. Each counts the port delays of a clock from one register clock pin
  (see `Stand-alone constraints`_). The shift SDC holds the scan flops' enables at 1 and leaves
  the clock gates' test enables free, so a chip-level SDC that holds ``scan_en`` at the chip's
  port must move that case in the same way, or a timer may pass no clock edge through the gates.
* The SRAM timing views are typical-only and taken with a 10% derate, so every figure through an
  SRAM is an estimate.

``HANDOFF_REVISIONS`` names the revisions that ``make handoff`` builds (``base`` unless set).
``HANDOFF_base`` and ``HANDOFF_eco`` list the levels of each, as ``LEVEL`` or, where the revision
builds a level in a folder of its own, as ``LEVEL:FOLDER`` (``lookup_bank:lookup_bank_eco``).
``make handoff HANDOFF_REVISIONS="base eco"`` builds both revisions once the ECO layout exists.

Views of the square derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The square derivative has the RTL, clocks, modes and ports of the 2:1 block with outlines and
layouts of its own, and is built with ``make PRODUCT=square`` in ``build/square/``. A chip library
that holds both products keeps one cell of each name, so the square's hand-off names its levels
``route_lookup_square``, ``lookup_bank_square`` and ``search_reorder_square`` (``LEVEL_PRODUCT``).
``make PRODUCT=square handoff HANDOFF_REVISIONS="base eco"`` writes each level to
``build/square/handoff/REVISION/LEVEL_square/``, with every file named after the new cell
(``route_lookup_square.gds``, ``route_lookup_square_slow.lib``). The sign-off runs keep the RTL's
names, and only the hand-off copies are renamed. Without ``PRODUCT``, ``make handoff`` writes the
2:1 block's views exactly as before.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Names changed
   * - GDS
     - The level's cell. In the top's GDS also each partition's cell and the partition's vias,
       which carry the partition's name (``lookup_bank_VIA_VIA12`` becomes
       ``lookup_bank_square_VIA_VIA12``).
   * - LEF
     - ``MACRO``, ``FOREIGN`` and ``END``.
   * - Liberty
     - The library (``lookup_bank_square_slow``) and the cell.
   * - Netlist
     - The level's module, and in the top the partitions' modules that it instantiates.
   * - SPEF
     - ``*DESIGN``, and in the top the partitions' cells on their pins (``*D``).
   * - SDC
     - Every word that is a level's name and is not followed by ``/``. The release 2.2 SDCs hold
       none. Instance names such as ``u_bank0`` stay.
   * - Spare list, chain list, limits
     - The file name only.

The GDS is written again by KLayout without timestamps. Every cell keeps its shapes and
instances, but the file's bytes differ from the routed level's ``final.gds``.

Once written, every view of a level is read back, and the target stops when a view still defines,
instantiates or names a cell, module, library or design of a 2:1 level's name, or a cell whose name
begins with one (a partition's vias). It also stops when the GDS's top cell, the LEF's macro, the
Liberty library and cell, the netlist's module or the SPEF's design is not the new name, and when
the top's GDS, netlist or SPEF lacks a partition's new name. ``rename_check.txt`` beside the views
gives the level names found in each view, and the manifest lists the renamed files.
``make PRODUCT=square handoff-names-selftest`` shows the check refusing the top's GDS, netlist and
SPEF renamed with the bank left out, a function SDC that sets the top's old design, the bank's LEF
copied without a rename and a Liberty file whose cell keeps the bank's old name
(``tests/cases/handoff_names``).

The limits and the records that a product's manifests name are still those of the 2:1 block
(``signoff/LEVEL.limits.toml``, ``HANDOFF_RECORDS_base`` and ``HANDOFF_RECORDS_eco``).

``make handoff-products`` holds the hand-offs of both products against each other. It reads every
view that the manifests of ``build/handoff`` and ``build/square/handoff`` list, refuses a view that
is missing or differs from its manifest, and collects the cells that each view defines: the GDS
cells, the LEF macros, the Liberty cells of each corner and the Verilog modules. A name that both
products define must have one content, taken as a hash of the cell's own definition (a GDS cell's
shapes by layer and its instances, the text of a macro, a Liberty cell or a module). Any revision
of one product is compared with any revision of the other, as a chip may take either. The target
stops on a name with two contents and names the cell and the files of each product. Standard
cells, the SRAM abstracts and vias that both GDS hold with the same layout pass.
``build/checks/handoff_products.txt`` counts the shared names of each kind, and
``HANDOFF_PRODUCTS`` names other folders (``NAME=FOLDER``). ``make handoff-products-selftest``
shows the check passing a stand-in square that keeps the 2:1 names with the bank's LEF and the
search partition's netlist unchanged, and refusing one whose bank LEF has a wider outline
(``tests/cases/handoff_products``).

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off SDC is the signed-off SDC of its mode with the sign-off command's helper replaced by
a fixed ``-reference_pin`` for each clock, and it propagates the clocks once ``clock_tree_built``
is set to 1. Sign-off counts the port delays from the register that the helper takes in each
corner's own session, the one nearest the mean arrival, and that register is not the same in the
SS and the FF session. One file names one register for both corners.

The register must lie with its early and late arrivals within ``HANDOFF_SDC_TOLERANCE`` (2 ps)
of those of the helper's registers at SS and at FF, and the hand-off SDC is not written when none
does. The tolerance is a quarter of the 8 ps hold uncertainty of every clock, which is the share
of that margin that one reference register for both corners may take. Registers within half the
tolerance are taken first, and among them the one that loses the least reconvergence credit
against the helper's register of either corner on any register that drives an output port.
Registers that lose equally are ranked by how near their arrivals lie.

A register behind a clock gate may be the reference. Shift mode holds ``scan_en``, the test enable
of every gate, at 1, and a timer may then pass no rising edge through a gate, which would leave
the ports of a gated reference untimed. The hand-off shift SDC therefore sets that case on the
pins that ``scan_en`` reaches other than the gates' (each scan flop's ``SE`` pin, and at the top
each partition's ``scan_en`` pin) and leaves out the gates' checks on their test enable, so that
it stands alone in a plain session. ``make handoff`` times the ports under each hand-off SDC in
such a session and stops on a clock gate whose test enable is still held.

A register's gap at an edge is its offset, the midpoint of its early and late arrival against
that of the helper's register, plus or minus half the difference of their spreads (late less
early). An offset moves with the branch's place in the tree, and a spread does not. At release
2.1 the helper's registers stand behind gates, whose ``ICGx4`` cells widen the spread of their
groups, and the best ungated registers of the search partition and the top came out as follows
(run r24):

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 14 14

   * - Register
     - Corner
     - Offset (ps)
     - Spread (ps)
     - Helper's spread (ps)
     - Early, late off (ps)
     - Gap (ps)
   * - ``search_reorder``, ``stream[0].u_output_stage.out_data[9]``
     - SS
     - -0.78
     - 41.28
     - 42.99
     - +0.07, -1.64
     - 1.64
   * -
     - FF
     - -1.64
     - 22.82
     - 25.21
     - -0.45, -2.84
     - 2.84
   * - ``route_lookup``, ``u_node_write_bus.bank_done_seen[3]``
     - SS
     - -0.50
     - 56.14
     - 55.46
     - -0.84, -0.16
     - 0.84
   * -
     - FF
     - -1.79
     - 32.63
     - 33.01
     - -1.60, -1.99
     - 1.99

In the search partition 1.20 ps of the 2.84 ps is spread. Its 428 ungated registers spread 1.7 ps
less than its 8,253 gated ones at SS and 1.3 ps less at FF, so no ungated register can meet the
helper's spread at the mean. At the top the 1.99 ps is offset at FF, and no register of either
kind lies near the mean at both corners. The references that the hand-off SDCs take are:

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Level
     - Reference register
     - Kind
     - Gap (ps)
     - Best ungated (ps)
   * - ``lookup_bank``
     - ``u_result0.entry_q[1][15]``
     - gated
     - 0.77
     - 1.89
   * - ``lookup_bank``, ``eco``
     - ``u_queue1.entry_q[0][0]``
     - gated
     - 0.76
     - 1.92
   * - ``search_reorder``
     - ``u_boundaries.stage[3].boundary[2].value[28]``
     - gated
     - 0.77
     - 2.84
   * - ``route_lookup``, ``clk_core``
     - ``u_node_write_bus.bank_done_seen[3]``
     - ungated
     - 1.99
     - 1.99
   * - ``route_lookup``, ``clk_fabric``
     - ``u_ahb_slave.request``
     - ungated
     - 0.88
     - 0.88

Both modes take the same registers. The top's ``clk_core`` reference has no margin under the
tolerance, and its port slacks without CRPR lie up to 1.99 ps off sign-off at FF.

With CRPR, the difference between a port's slack under the hand-off SDC and under sign-off
depends on the port's direction:

* A port with an input delay has the same slack with and without CRPR, whichever register is
  the reference, because the timer gives a path that starts at an input delay no reconvergence
  credit. The key inputs and every other input therefore differ from sign-off by the reference's
  arrival alone, within the tolerance and in either direction.
* An output port is credited with the late minus the early arrival at the last clock buffer that
  its register shares with the reference register. Where the hand-off register shares less of the
  tree with the port's register than the helper's register of that corner does, the hand-off
  slack is the lower one. Where it shares more, the hand-off slack is the higher one, by up to
  15.9 ps on the release 1.1 top's AHB outputs at SS. Note that the chip's receiving register shares none of
  the block's clock tree, so the lower of the two figures is the safer one.

``reports/handoff_sdc_MODE.txt`` of each level names the chosen registers, says whether their
credit is at least the helper's on every output port register, and gives the slack that each
class of port may lose against sign-off. The table gives, for each class of port, the largest
amount by which a slack with CRPR under the hand-off SDC falls below the signed-off one, and the
lowest hand-off slack of the level, on the release 2.4 layouts in function mode (run r31f; the
partitions' layouts and rows are those of run r26j). In
shift mode the losses and the lowest hold slacks are the same within 0.01 ps. No level's register
keeps the helper's credit of both corners on every output port register, as the helper's registers
of the two corners stand in different parts of the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 14 18

   * - Level
     - Loss, key inputs (ps)
     - Loss, result outputs (ps)
     - Loss, other ports (ps)
     - Credit lost (ps)
     - Lowest slack (ps)
   * - ``route_lookup``
     - 0.78, setup at FF
     - 14.06, hold at FF
     - 28.08, hold of ``key1_ready`` at SS
     - 27.86
     - 15.0, hold at FF
   * - ``lookup_bank``
     -
     - 4.87, hold at FF
     - 4.87, hold of ``scan_out[1]`` at FF
     - 5.21
     - 15.1, hold at FF
   * - ``search_reorder``
     - 0.23, setup at SS
     -
     - 13.48, hold of ``scan_out[19]`` at SS
     - 13.25
     - 15.0, hold at FF
   * - ``lookup_bank``, ``eco``
     -
     - 0.25, setup at SS
     - 5.64, hold of ``scan_out[2]`` at FF
     - 5.26
     - 15.1, hold at FF

``make handoff`` times every port under the hand-off SDC and under the signed-off SDC, one corner
a session, and writes two files for each mode beside the views:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``sdc_check_MODE.txt``
     - The largest slack difference of a port at SS and FF, with and without CRPR. The target
       stops when a slack without CRPR differs by more than the tolerance.
   * - ``port_slack_MODE.txt``
     - Every port's setup and hold slack with CRPR under the hand-off SDC at SS and FF, and for
       each class of port the lowest slack and the largest loss against sign-off. The target stops
       when a slack is negative, and names the port, the mode and the corner.

The sessions under the hand-off SDC read it alone, as a chip-level session would, while those
under the signed-off SDC move the shift case as the flow does. The comparison also stops when a
hand-off session holds a clock gate's test enable at 1 or leaves more register clock pins without
a rising edge than sign-off. The flow's timer passes the rising edge through a gate whose test
enable is held, so the held gates are counted and refused on their own.

Together the two files guarantee that every port of a delivered level has a setup and a hold
slack of 0 or more with CRPR under its hand-off SDC at SS and FF, as the flow's timer computes
them, and that no port's slack without CRPR lies further than the tolerance from sign-off. They
cover neither the typical corner nor paths outside the block, and a timer that credits an input
delay's reference path with reconvergence would read the inputs differently.

Ports and budgets
-----------------

The external delays are those of the block's constraints. They count from the mean clock arrival at
the block's registers, so the chip's registers that drive or take these ports must be balanced to
that arrival (see `Clock latency`_). The constraints assume a ``BUFx4_ASAP7_75t_L`` driver and a
10 fF load on every signal port.

.. list-table::
   :header-rows: 1
   :widths: 9 39 6 8 38

   * - Edge
     - Ports
     - Dir
     - Clock
     - External delay
   * - West
     - ``key0_valid``, ``key0_data[71:0]``, ``key1_valid``, ``key1_data[71:0]``
     - in
     - core
     - 650 ps after the clock
   * - West
     - ``key0_ready``, ``key1_ready``
     - out
     - core
     - 650 ps before the next clock
   * - East
     - ``result0_valid``, ``result0_data[31:0]``, ``result1_valid``, ``result1_data[31:0]``
     - out
     - core
     - 450 ps before the next clock
   * - East
     - ``result0_ready``, ``result1_ready``
     - in
     - core
     - 450 ps after the clock
   * - North
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - 900 ps after the clock
   * - North
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - 900 ps before the next clock
   * - North
     - ``irq``
     - out
     - fabric
     - A level from a flop. The receiver synchronizes it.
   * - North
     - ``clk_fabric``, ``rst_fabric_n``
     - in
     -
     -
   * - South
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``
     - in
     -
     - ``scan_en`` 4 ns after the clock in shift mode
   * - South
     - ``scan_in[SCAN_PORTS-1:0]``, ``scan_out[SCAN_PORTS-1:0]``
     - in, out
     - both
     - 250 ps in function mode, 4 ns in shift mode, each way

``SCAN_PORTS`` is ``BANKS * BANK_SCAN_CHAINS + SEARCH_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS +
TOP_FABRIC_SCAN_CHAINS``, 51 at 16 ranges and 57 at 32. The key link has no slack to give, because
keys come from the parser's last match stage and the ingress pipeline has no free stage in which to
register them. Both resets are asserted asynchronously and are released inside the block, so they
need no timing from the chip. ``test_mode`` and ``scan_en`` must be held at 0 in function mode.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Clock
     - Function mode
     - Shift mode
     - Entry and uncertainty
   * - ``clk_core``
     - 1.1 GHz (909 ps), or 1.0 GHz in the 1.0 GHz part
     - 100 MHz
     - M5 pin at the middle of the south edge (x = 195.80 um). Setup uncertainty 30 ps, hold 8 ps.
   * - ``clk_fabric``
     - 500 MHz
     - 100 MHz
     - M5 pin on the north edge (x = 154.57 um). Setup uncertainty 60 ps, hold 8 ps.

The two clocks are asynchronous. Every crossing between them lies inside the block and is
synchronized there, so the chip must not time paths between them or assume a phase relation. In
shift mode both clocks come from the tester.

Speed grades
~~~~~~~~~~~~

The router comes in two speed grades, whose forwarding pipelines run at 1.1 GHz and 1.0 GHz. Both
take the same layout, netlist and views of release 2.4, which is closed and signed off with
``clk_core`` at 909 ps in function mode (run r31f), as releases 2.0 to 2.3 were. The hand-off SDCs
give ``clk_core`` a
period of 909 ps. A chip of the 1.0 GHz part sets that period to 1,000 ps in its copy
(``create_clock -name clk_core -period 1000``) and keeps every other line. The port delays are the
same at both grades, so every single-cycle path then has 91 ps more setup, and hold does not depend
on the period. The bounds of one core cycle on the resets and the clock crossings stay at 909 ps in
that copy, which is the tighter of the two. The timing views of each level do not depend on the
period.

The project's own flat run at 1,000 ps (``make flat-1000``, not a sign-off) gives +125.5 ps of
setup at SS and the same hold as at 909 ps, +15.6 ps at SS and +15.0 ps at FF (run r31f).
Until release 2.0 gave SIGNOFF PASS at 909 ps, release 1.2 (commit ``2cdece4``, signed off at
1,000 ps) was the 1.0 GHz part's hand-off, and it stays buildable from its commit, as do releases
2.0 (``7b00ae5``), 2.1 (``6a33426``), 2.2 (``de3f852``) and 2.3 (``2643119``).

Clock latency
~~~~~~~~~~~~~

Every core register of the block, the port registers and the partitions' registers included, is
balanced to one latency from the ``clk_core`` pin. The chip balances its registers on the key and
result links to that arrival, and its AHB-Lite registers to the arrival of ``clk_fabric``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean register arrival from the block pin, ps
     - SS
     - FF
     - Run
   * - ``clk_core``
     - 387
     - 230
     - r31f
   * - ``clk_fabric``
     - 91
     - 54
     - r31f

The means are those of the top's own registers, gated and free, from the clock-tree report of the
routed top (``make route_lookup.clock-tree``), one corner a session. Release 2.2 gave 402 and
241 ps for ``clk_core`` and 109 and 64 ps for ``clk_fabric`` (run r26j), and release 2.1 401 and
243 ps and 95 and 57 ps (run r22). The port registers lie within
10.9 ps of the top's mean (45 ps allowed at 909 ps, sign-off run ``route_lookup``). The partitions'
registers, whose latency from their own clock pin their timing views carry, are balanced against
the top's registers by the clock-tree stage, and on the routed hierarchy flat timing gives their
mean arrivals 7.8 to 12.4 ps before the top's at SS and from 1.1 ps before to 2.6 ps after it at FF
(run r31f). The paths between the top's registers and the partitions keep at least +133.9 ps of
setup and +54.8 ps of hold at SS there.

In the square derivative the means are 400 ps at SS and 236 ps at FF for ``clk_core`` and 89 and
53 ps for ``clk_fabric`` (``make PRODUCT=square route_lookup.clock-tree``, run r31f; 407, 246, 97
and 57 ps in release 2.3, run r28h). Its taller
bank carries 277.2 ps at SS and 171.5 ps at FF behind its clock pin (234.4 and 147.7 ps in the 2:1
bank), and the top's tree stage put the partitions within 11 ps of the top's registers at SS.

Resets
------

Both resets are active low and may be asserted at any time, in either order and independently of
each other. Their clocks must run while they are asserted, because the minimum lengths are counted in
cycles of a running clock.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - After release
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The top's core logic leaves reset on the fourth rising edge with the pin high, the
       partitions on the fifth and the port stages on the sixth. Key ready rises after the seventh
       edge. AHB accesses get ERROR until the fabric side has seen the release, at the
       fourth ``clk_fabric`` edge with the pin high.
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - The slave leaves reset on the fourth rising edge of ``clk_fabric`` with the pin high, and
       ``ahb_hreadyout`` rises after the fifth. A transfer started earlier waits in its address
       phase. ``IRQ_ENABLE`` and ``IRQ_STATUS`` are 0.

The fabric reset pin also reaches the AHB slave without the synchronizer, and from the moment it
falls the slave takes nothing from the bus: a master in reset may drive any address, control and
write data. The pin's paths into the slave are constrained to 300 ps, so the master must keep
``ahb_htrans``, ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hsize`` and ``ahb_hwdata`` as they were for
300 ps after ``rst_fabric_n`` falls at the block's pin. Where the master's bus registers are cleared
by the same reset, chip timing holds this as a path of at least 300 ps from the reset's branch
point, through the master's reset and bus registers, to the block's bus pins, beyond the branch's
delay to the block's ``rst_fabric_n``.
A register or node write that has been handed to the core domain before the fall is completed with
the data of its transfer; any other write that the reset meets has no effect.

The design needs 7 core and 3 fabric cycles, and the rest of each length is margin. For power-up
both resets are asserted with both clocks running and held for their lengths, and the release order
is free. A core reset clears the range table and the boundaries but keeps the node SRAMs. Until
software has programmed the range table and the boundaries again, every key walks bank 0 from node 0,
so the chip should hold ``key0_valid`` and ``key1_valid`` low until software reports the tables
ready. After any core reset, software should also rewrite a node whose ``NODE_COMMAND`` transfer did
not end with OKAY.

Scan and test mode
------------------

Scan is full, with SDFH scan flops, and no chain mixes clocks. In shift mode (``scan_en`` and
``test_mode`` at 1) both clocks run at 100 MHz from the tester. ``scan_en`` is also the test enable
of every clock gate, and ``test_mode`` blocks SRAM writes, so that capture leaves the tables intact.
The first two flops of each reset synchronizer keep their asynchronous clear and stay off the chains.
The plain flops behind them are on the chains, so the tester controls every synchronous reset through
the chains.

.. list-table::
   :header-rows: 1
   :widths: 26 38 16 20

   * - Chains
     - Ports
     - Count
     - Flops per chain
   * - Bank ``b`` (0 to 3)
     - ``scan_in[b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]``
     - ``BANK_SCAN_CHAINS`` (7)
     - 352
   * - ``search_reorder``
     - the next ``SEARCH_SCAN_CHAINS``
     - 22
     - 394 or 395
   * - Top, ``clk_core``
     - the next ``TOP_CORE_SCAN_CHAINS``
     - 6
     - 358
   * - Top, ``clk_fabric``
     - ``scan_in[SCAN_PORTS-1]``
     - 1
     - 98

Each ``scan_out`` bit is the end of the chain that starts at the same ``scan_in`` bit. The SDFH
flops have only an inverting output, so a chain of odd length returns its input inverted. The chain
lengths are those of the routed netlists, and the seventh chain of each bank leaves room for the
flops of the ECO.

The order of the flops on each chain is given in ``LEVEL_scan_chains.txt`` of the hand-off, which is
the list that the shift simulation uses. The manifest check traces every chain of the list through
``LEVEL.v`` from its scan input to its scan output and refuses a list that differs from the netlist.
The top's chains are ordered along its clock tree after the tree is built, so the flops of a top
chain and their order follow the layout and can change with any new layout of the top. The ports,
the clock and the length of each chain stay as in the table. The ``eco`` revision keeps the chains
of the base revision.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's mesh is on M8 and M9, and its supply pins are
its M9 straps, 2 um wide and every 6 um for each rail. Signals use M1 to M7, and the LEF obstructs
them over the whole block.

Each rail is fed from bumps on a 50 um grid. The first supply bump is centred 25 um from the block's
south and west edges, and the ground bumps stand 25 um east of the supply bumps, in the same rows.
A bump's pad is 16 um wide, centred on the rail's M9 strap nearest to its grid point, and covers
two or three straps of the rail. The block's 2% static-drop budget (0.5% in the partitions, 1.5%
in the top) counts from the M9 straps under the pads, where the drop analysis feeds each rail every
2 um along the strap. The chip must place its bumps on this grid, and the drop in the chip's own
grid up to the straps is outside the budget. The bump pitch and pad are design inputs of the top's
floorplan (``bump_pitch`` and ``bump_pad`` in ``flow/route_lookup/setup.tcl``), and the flow
generates the feed points from them and the die.

The static drop allowed is 2% a rail, checked at TT (0.70 V) with the workload's activity. The
drops of the levels add, so the budget is split between them. Drop in the chip's grid up to the
bumps is outside it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 10 20

   * - Level
     - Measured from
     - Share
     - At 0.70 V
     - Measured
   * - Each partition
     - its own supply pins to every cell and macro pin
     - 0.5%
     - 3.5 mV
     - bank 0.23%, ``search_reorder`` 0.43% (r26j, r31d)
   * - Top
     - the bumps to the partitions' supply pins and its own cells
     - 1.5%
     - 10.5 mV
     - ``VDD`` 1.28%, ``VSS`` 1.33% (r31f)
   * - Total
     -
     - 2.0%
     - 14 mV
     -

The block's logic draws 31.1 mW at TT in the key window of the sustained workload at 909 ps, the
4,000 core cycles in which keys flow at full rate (run r31f), and its SRAMs 76 mW at the
specification's 3 mW for each 256x64 and 2 mW for each 64x64 macro, 107 mW in all. The sign-off
figure of the top is 193.4 mW, because it adds those SRAM figures to the SRAM views' own power as
well. Release 2.0 drew 60.7 mW of logic power in the same window. Registers that hold their
contents are clocked through clock gates, so the block draws less while keys do not flow (14.0 mW of
logic over the whole workload run of release 2.2, run r26j, which is mostly register programming). In shift mode every gate
is open. The drop above is taken at the window's power, so it covers the 1.0 GHz part too.

ECO revision
------------

The base revision returns a miss on an uncorrectable node error. The ``eco`` revision returns the
deepest match found at the levels above the failing one, masks the failing level and every later
one, and sets ``partial``. The range count has no part in the walk, so the same holds at 32 ranges.
The Interface chapter, section Result word, gives the result word for every case.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Field, on an uncorrectable error
     - Base
     - ``eco``
   * - ``hit``, ``leaf``
     - 0, 0
     - those of the deepest level above the failing one that matched, else 0, 0
   * - ``corrected``
     - set for a corrected error at any level that the walk read
     - set only for a corrected error above the failing level
   * - ``uncorrectable``
     - 1
     - 1
   * - ``partial``
     - 0
     - 1

A walk that ends before the failing level never reads it, so its result is the same in both
revisions. Where two levels fail, the first one decides. ``ID`` reads the same in both revisions, so
software that must know the revision reads it from ``partial``. Software that treats
``uncorrectable`` as a miss works with both.

The ECO is a script on the routed bank database. Macros, pins, the clock tree, ``search_reorder``
and the top are frozen, so the revision changes only the banks' cells and wires, and the top's
views only where they hold the banks.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - ECO figure
     - Limit
     - Measured
   * - Cells added and moved in the bank
     - at most 200
     - 18 added, none moved (r10)
   * - Setup slack of the ECO bank at SS
     - 0 or more
     - +50.9 ps (r10)
   * - Hold slack of the ECO bank at FF
     - 0 or more
     - +12.7 ps (r10)
   * - Equivalence of the ECO netlist with the patched RTL
     - proved
     - equivalent, by the equivalence tool and the sign-off command's ``equiv`` (r10)
   * - Sign-off of the ECO bank and of the top with it
     - SIGNOFF PASS
     - bank: SIGNOFF PASS. Top: see the open item below (r10)

Spare cells
-----------

Every level carries clusters of spare cells for metal-only changes (specification, section Spare
cells). Cluster ``NN`` holds gates and scan flops named ``spare_cNN_KIND_I``
(``spare_c07_nand2x1_1``) and one ``TIELOx1`` cell, ``spare_cNN_tie``, whose net
``spare_cNN_tie_lo`` ties every spare input. A spare
flop has its clock, scan enable and scan input on the clock, the scan enable and the scan chain.
``LEVEL_spares.txt`` lists every spare of a level with its cell, cluster, origin in um,
orientation and, for a flop, the clock net at its pin, and marks it ``used`` once an input leaves
the tie nets or its output drives a load. The list is not written when a spare flop's clock,
traced back through buffers and inverters, does not come from the level's clock port.
A spare flop counts as used once its D input leaves the tie net, as its output always drives the
scan chain. The list ends with the used and free count of each cell, and the manifest check
refuses a list whose lines and counts disagree. The ECO bank's list marks the 18 spares of its
change (run r14). Release 1.0 has no spares, so its lists hold the header and a total of 0.

A metal-only change maps each new gate onto the nearest free spare of its kind, or builds it from
the general gates, and moves the spare's inputs off the tie net. A retired cell stays in place with
its inputs on a tie net and its output open. No cell is added, moved, removed or resized, and the
fill stays as it is.

The sign-off of such a change keeps the checks of the ECO revision. The ECO level's frozen check
holds ``base_layers``, the ports, pins, pin order, outline and clock tree to the base, and its goals
allow at most 200 cells added and moved together and no cell removed or resized. The abstract of a
partition must stay byte for byte equal to the base's, so that the top keeps its routing.

Programming
-----------

All accesses are single 32-bit word transfers to aligned addresses. A ``NODE_COMMAND`` transfer ends
only when the node is in its SRAM, and a ``COMMIT`` transfer only when the new boundaries have
reached the last search stage. Both can hold ``ahb_hreadyout`` low for a few tens of fabric cycles
under load *(planning)*, so the AHB master must accept wait states.

Initial tables
~~~~~~~~~~~~~~

Tables are written in this order:

1. Nodes. For each node, write ``NODE_DATA_LO`` and ``NODE_DATA_HI`` and then ``NODE_COMMAND`` with
   its bank, level and index. Write children before their parent, so that no node is ever reachable
   before the nodes it points to.
2. Range table. Write ``RANGE[r]`` (root, bank, walk start) for every range.
3. Boundaries. Write ``SHADOW_LO[i]`` and ``SHADOW_HI[i]`` for every boundary, with the values
   ascending in ``i``, and then ``COMMIT``.

Every key taken after the ``COMMIT`` transfer has ended uses the new tables.

Moving boundaries under load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``search_reorder`` counts the keys sent to each bank over a window. Software sets ``LOAD_WINDOW``
and ``IMBALANCE_THRESHOLD`` and then ``IRQ_ENABLE``. ``irq`` is raised when the busiest bank took
more keys than the least busy one by more than the threshold in the last window. It stays high until
a window ends balanced or the enable is cleared. A move then runs as follows, with lookups going on
throughout:

1. Read ``LOAD[0]`` to ``LOAD[3]`` and choose new boundaries and a new bank for each range that
   moves.
2. Write the tries that the new assignment needs into unused node indices of the banks that will
   own them, children first.
3. For each range whose span or bank changes, write ``RANGE[r]`` with a root whose trie is right for
   the keys of that range both before and after the change. Keys in flight use the old or the new
   entry, never a mix.
4. Write the new shadow boundaries and then ``COMMIT``.
5. Clear ``IRQ_ENABLE`` and set it again after the next window, so that the same imbalance is not
   handled twice.
6. Reuse the node indices that are no longer referenced only after ``max(LOAD_WINDOW, 16)`` core
   cycles have passed since the ``COMMIT`` transfer ended, or since the last ``RANGE`` write ended
   where the boundaries did not change. A key that has read an old range-table entry finishes its
   walk within a bounded time that does not depend on the result ports, because its reorder-buffer
   entry is reserved when it enters the search.

A range that keeps its span but changes bank needs only steps 2, 3 and 6.

Verification status
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Check
     - Result
     - Run
   * - Sign-off of each level at 909 ps, every check of the sign-off command
     - SIGNOFF PASS at the bank, ``search_reorder`` and the top, and at the ECO bank and top
     - r18 (release 2.0), r22 and r24 (release 2.1), r26j (release 2.2), r31d and r31f (release
       2.4)
   * - ``make signoff`` from a clean checkout
     - the five verdicts and the project's own checks of both revisions reproduced
     - r11, r15, r17, r19, r25; r23 stopped at the top's DRC, since fixed; r27 (release 2.2)
   * - Throughput and latency on the RTL and every netlist
     - 2,000 keys per 1,000 cycles, 30 cycles, in both revisions
     - sign-off ``bench``, ``gatesim``
   * - Setup at SS and hold at FF, each level alone, at 909 ps
     - bank +73.9 and +14.7 ps, ECO bank +74.4 and +14.7 ps, ``search_reorder`` +56.8 and
       +14.2 ps, top +33.6 and +14.5 ps (+13.0 ps of hold at SS)
     - r26j and r31d (partitions), r31f (top)
   * - Flat timing across the hierarchy, under the top's hand-off SDC, at 909 ps
     - setup +34.5 ps at SS, hold +15.6 ps at SS and +15.0 ps at FF with base and with ECO banks,
       every register clock pin reached in both modes
     - r31f
   * - Clock gates against the release 2.0 function, each unit, and each proof on a mutated enable
     - proved by k-induction, and every mutated enable refused
     - ``make formal-gating``, ``make formal-gating-selftest``
   * - Flat timing at 1,000 ps for the 1.0 GHz part (project's own run, not a sign-off)
     - setup +125.5 ps at SS, hold as at 909 ps
     - r31f (``make flat-1000``)
   * - Scan shift through every chain of the routed netlists, both revisions
     - pass
     - r08, r10, r11, r18, r19, r26j, r31f
   * - Four-state check after reset on the routed netlists, both revisions
     - pass
     - r10, r11, r19, r26j, r31f
   * - A fabric reset in each fabric cycle of a register write that waits for the crossing, while
       the master in reset drives other write data
     - the register keeps its old value or takes the written one, on the RTL and every netlist
     - ``test=resets`` (sign-off ``bench`` and ``gatesim``), r31f; both runs failed on release
       2.3's RTL (r31b)
   * - The fabric reset's fall at the AHB slave: the held data's clock gate after the request flop,
       and the same check with the guard raised beyond the fabric cycle
     - by 14.1 ps at SS and 9.0 ps at FF (guard 5 ps), and refused as it should be
     - ``make route_lookup.reset-paths``, ``reset-paths-selftest``, r31f
   * - The top's signal pins against release 2.2's, and the same check with one pin moved
     - all 434 within 1 nm (163 one edge 1 nm off), and the moved pin refused
     - ``make route_lookup.pins-check``, ``pins-check-selftest``, r31f
   * - Hand-off views of both revisions, and the manifest check on a folder that lacks a view
       and holds another level's netlist and another corner's Liberty
     - built, and refused as it should be
     - ``make handoff``, ``make handoff-selftest``
   * - Cell names of the square's hand-off views read back, and the same check on views that keep
       a 2:1 name
     - no old name in any view of either revision, and the six faulty views refused, on copies of
       the release 2.2 views standing in for the square's layouts
     - ``make PRODUCT=square handoff``, ``make PRODUCT=square handoff-names-selftest``
   * - One content for every cell name that the hand-offs of both products define, and the same
       check on a square bank LEF of the 2:1 name with a wider outline
     - 192 GDS cells shared, each with one content, and the wider LEF refused, against copies of
       the release 2.2 views renamed for the square
     - ``make handoff-products``, ``make handoff-products-selftest``
   * - Port slack with CRPR under the hand-off SDCs at SS and FF in a plain session, and its
       checks on the bank's hand-off SDC with a 100 ps hold uncertainty and on the search
       partition's shift SDC (gated reference) with ``scan_en`` held at the port
     - no negative slack, every slack without CRPR within 2 ps of sign-off, and both refused as
       they should be
     - ``make handoff``, ``make handoff-sdc-selftest`` (run r26j)
   * - Every chain of each level's routed netlist traced from its scan input to its scan output
       against the chain list, and the same check on a list with two neighbours swapped
     - every chain as listed, and the swapped list refused
     - ``make LEVEL.chain-check``, ``LEVEL.chain-check-selftest``

The following were not run or are estimates:

* The ECO top's placement, wires, pins and outline under the sign-off command's ``frozen`` check,
  which refuses a start equal to the final layout (``signoff/pending``). They are the base top's own
  database, and the bank's abstract is compared byte for byte.
* LVS. The kit has no LVS deck, and the sign-off command traced the GDS's metal and vias to the
  cells' pins without extracting devices. DRC used the flow's deck and judged only the rules that
  stock blocks do not break.
* Antenna checks, because the kit's LEF has no antenna rules, and current density, because it has no
  current limits.
* Timing through the SRAMs, which rests on their typical-only views and is an estimate.
* ATPG patterns and memory test. The scan shift simulation shows only that every chain shifts.
* Any use of the views by a chip-level tool.
