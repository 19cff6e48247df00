Partitions through clock tree, routing and sign-off
===================================================

Both partitions were taken from the stitched placement through the clock tree, routing and the GDS
merge, and then through the sign-off command. The runs below decided the flow's settings.

.. image:: images/lookup_bank.png
   :alt: routed bank, node SRAMs in two facing columns with the logic strip between them

.. image:: images/search_reorder.png
   :alt: routed search-and-reorder partition with the two reorder buffers at its north end

The pictures are the routed partitions of runs ``lookup_bank`` and ``search_reorder``, drawn by
``flow/scripts/picture.tcl`` from ``build/LEVEL/final.def`` at 0.25 um a pixel.

SRAM clock advance
------------------

The register tree alone reached the bank's SRAM clock pins about 125 ps after the root at FF, so the
SRAMs would have been clocked with the flops instead of ahead of them. A single wire from the port
reached them at 126 to 163 ps, and buffering that wire gave 90 to 153 ps, both too uneven. The SRAM
clock pins now get their own tree from the root (108 ps, balanced), and delay cells at the root of
the register tree were added until every SRAM leads its level's flops by at least 55 ps at FF (the
specification's 50 ps plus 5 ps for routing). Four cells gave 64 ps at FF and 115 ps at SS.

After the tree the worst decode-to-address path, ``u_level5.u_sram.u_macro/addr_in[7]``, missed
setup by 38.6 ps at SS. Repair and routing brought the worst address path
(``u_level1.u_sram.u_macro/addr_in[7]``) to +90.6 ps, with +53.1 ps of hold at FF on the SRAM pins.

In the search-and-reorder partition each 10 ps of advance at the register-file pins costs a delay cell
in front of all 6,100 flops. The target there is 30 ps (36 ps measured at FF, 61 ps at SS), which
keeps the partition's register latency near the bank's; hold repair covers the rest.

Register-file clock slew
------------------------

The ICGx1 gates in front of the reorder buffers drove the 25 fF clock pins of the register files with
154 ps of slew at TT, over the kit's 60 ps. The flow now sizes those two gates to ICGx4: 43 ps.

Static IR drop
--------------

The first whole runs failed ``ir``::

    lookup_bank     drop/VDD  0.57229 % (at most 0.5), 4.01 mV at clkbuf_leaf_2_clk_core_macro (19.17, 90.99)
    search_reorder  drop/VDD  0.73786 % (at most 0.5), 5.16 mV at stream[1].u_reorder_buffer.u_memory.u_macro

In the bank the worst point was an SRAM clock buffer at the end of a row between two M5 straps; in
the search-and-reorder partition the register files' current met too few M5 straps. The M5 strap
pitch went from 5.4 to 2.7 um in both partitions (M6 stays at 5.4 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bank IR drop, VDD
     - 0.57%
     - 0.21%
   * - Search-and-reorder IR drop, VDD
     - 0.74%
     - 0.36%

Utilization and hold margin
---------------------------

The cell area grew by 10% from synthesis to routing, not the 15% that the outlines assumed, so the
outlines were derived again: 627 rows, the bank 1,272 sites wide and the search-and-reorder partition
988. The routed search-and-reorder partition went from 51.2% to 54% utilization. A hold margin of
15 ps in repair, against 10 ps before, took hold at FF from +9.4 to +13.1 ps in the bank and from
+5.9 to +13.1 ps in the search-and-reorder partition, which leaves room for the 4 to 6 ps that flat
timing loses at the top.

A placement density of 0.55 in the search-and-reorder partition cut the first global-route overflow
from 116 to 7 tracks but left the hot spot near (33, 64) um at 108% and cost 13 ps of setup. The
density stays at 0.65; detailed routing is clean either way.

Sign-off
--------

``signoff run signoff/lookup_bank.toml --record`` (run ``lookup_bank``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.078386 hold_slack_ns=0.013095 power_mw=40.162
    SIGNOFF PASS lookup_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack that crosses an SRAM rests on the SRAMs' typical-only views with a 10% derate and is an
estimate. The kit has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells'
pins and extracted no device.
