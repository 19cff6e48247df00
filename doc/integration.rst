Integration notes
=================

``route_lookup`` is delivered as a hard block of 386.772 x 193.386 um *(trial)* with two clocks, a
key interface on the west edge, a result interface on the east edge, an AHB-Lite slave and an
interrupt on the north edge, and the clock, reset and scan ports of the core domain on the south
edge. The chip places eight of them, one for each pair of ingress pipelines. The formats and the
register map are defined in the Interface chapter. This chapter gives what the chip needs around
them.

Ports by edge
-------------

The external delays are those that the block's constraints assume. They count from the mean arrival
of the clock at the block's registers, so the chip's registers that drive or take these ports must
be balanced to the block's clock latency (see `Clock latency`_).

.. list-table::
   :header-rows: 1
   :widths: 12 38 7 9 34

   * - Edge
     - Ports
     - Dir
     - Clock
     - External delay allowed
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
     - level, from a flop
   * - North
     - ``clk_fabric``, ``rst_fabric_n``
     - in
     -
     -
   * - South
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - in
     -
     -
   * - South
     - ``scan_in[50:0]``, ``scan_out[50:0]``
     - in, out
     - both
     - core chains in [49:0], the fabric chain in [50]

The constraints assume a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load on every signal port. Keys
come from the parser's last match stage, and the ingress pipeline has no free stage in which to
register them before the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Function mode
     - Shift mode
     - Notes
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - Enters at the middle of the south edge. Setup uncertainty 30 ps, hold 8 ps.
   * - ``clk_fabric``
     - 500 MHz
     - 100 MHz
     - Enters on the north edge. Setup uncertainty 60 ps, hold 8 ps.

The two clocks are asynchronous. Every crossing between them is inside the block and synchronized
there, so the chip must not time paths between them or require a phase relation. In shift mode both
clocks come from the tester.

Clock latency
~~~~~~~~~~~~~

Every core register of the block, the port registers and the partitions' registers included, is
balanced to one latency from the ``clk_core`` pin. The chip balances its registers on the key and
result links to the same arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock, from the block pin to the registers
     - SS
     - FF
     - Status
   * - ``clk_core``
     - 446 ps
     - 266 ps
     - mean register arrival, sign-off run ``full_route_lookup``
   * - ``clk_fabric``
     - 133 ps
     - 77 ps
     - mean register arrival, sign-off run ``full_route_lookup``

The port registers lie within 11.4 ps of the mean, and the partitions' flops within 10 ps at SS and
15 ps at FF of the top's register mean. The latency rests on the SRAMs' and partitions' timing views
and is an estimate in so far as a path crosses an SRAM.

Resets
------

Both resets are active low and may be asserted at any time, in either order and independently of
each other. Their clocks must run while they are asserted, because the minimum lengths are counted
in cycles of a running clock.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - After release
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The top's core logic leaves reset on the fourth rising edge with the pin high, the
       partitions on the fifth and the port stages on the sixth. Key ready can first be high after
       the seventh edge. AHB accesses get ERROR until the fabric side has seen the release, at the
       fourth ``clk_fabric`` edge with the pin high.
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - The slave leaves reset on the fourth rising edge of ``clk_fabric`` with the pin high, and
       ``ahb_hreadyout`` rises after the fifth. A transfer started earlier waits in its address
       phase. ``IRQ_ENABLE`` and ``IRQ_STATUS`` are 0.

For power-up both resets are asserted with both clocks running and held for their lengths. The
release order is free. A core reset clears the range table and the boundaries but keeps the node
SRAMs. Until software has programmed the range table and the boundaries again, every key walks
bank 0 from node 0, so the chip should hold ``key0_valid`` and ``key1_valid`` low until software
reports the tables ready. After any core reset, software should also rewrite a node whose
``NODE_COMMAND`` transfer did not end with OKAY. In ``test_mode`` SRAM writes are blocked.

Hand-off views
--------------

The Makefile builds every view for the base revision and for the ``eco`` revision, into the build
folder. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The routed top with the five partitions and the SRAM macros merged.
   * - LEF
     - Outline, signal pins with their layers, supply pins and obstructions.
   * - Liberty
     - Timing views at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C). Figures through
       the SRAMs rest on their typical-only views with a 10% derate and are estimates.
   * - Netlist
     - Verilog of the top and both partition types, with scan chains stitched.
   * - SPEF
     - Parasitics of the top and of each partition type, extracted from the final layout, for
       flat timing across the hierarchy.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes, with a written reason for every exception.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's mesh is on M8 and M9, and its supply pins are
its M9 straps, every 50 um for each rail. Signals use M1 to M7, and the LEF obstructs them over the
whole block. The chip grid must feed every M9 strap, because the block's 2% static-drop budget
(0.5% in the partitions, 1.5% in the top) counts from those feed points. Drop in the chip's own grid
up to the straps is outside it.

The SRAMs are taken at 76 mW in all *(planning)*. The logic's power follows from the workload run
and is not yet known.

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
6. Reuse the node indices that are no longer referenced only after one full ``LOAD_WINDOW`` has
   passed since the ``COMMIT`` transfer ended, or since the last ``RANGE`` write ended where the
   boundaries did not change. A key that has read an old range-table entry finishes its walk within
   a bounded time that does not depend on the result ports, because its reorder-buffer entry is
   reserved when it enters the search. The wait covers that time with a wide margin *(planned)*.

A range that keeps its span but changes bank needs only steps 2, 3 and 6.
