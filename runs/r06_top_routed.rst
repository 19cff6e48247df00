Top through clock tree, power mesh, routing and sign-off
========================================================

The top was taken from placement through scan stitching, its clock tree, the M6 to M9 power grid,
routing and the GDS merge with the routed partitions, and then through the sign-off command. The
partitions' layouts and views were not changed.

.. image:: images/route_lookup.png
   :alt: routed top level

The picture is the routed top of run ``route_lookup``, drawn by ``flow/scripts/picture.tcl`` from
``build/route_lookup/final.def`` at 0.5 um a pixel.

Routing at the partition edges
------------------------------

The first detailed route left 4,472 violations (M6 end-of-line spacing, and M5 shorts with
``inst:u_bank0``), all along the banks' pin rows. The partitions' abstracts carried obstructions
23 nm past their outlines, over the end of every bank pin, so no wire could reach a pin from outside.
The top now reads copies of the abstracts whose obstructions stop at the outline, and the sign-off
configuration names the same copies. Nine violations were left: six M6 shorts with VSS where a strap
pair lay over the banks' south pin row, fixed by moving the M6 strap offset, and later one M5
minimum-area marker at ``result1_data[5]``, fixed by keeping edge pins off the M6 strap pairs.

Static IR drop
--------------

The sign-off command feeds each partition's current into the top's grid and takes the top's supply
from the feed points under its bumps. The limit at the top is 1.5% a rail.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Grid
     - Cause of the drop
     - VDD / VSS drop
   * - Two 1.6 um straps a rail every 50 um on M8 and M9
     - Mesh too thin for 187 mW
     - 9.70% / 8.93%
   * - M8 and M9 at 2 um, M8 every 6 um, M9 every 10 um, each bump fed at points every 2 um
       under a 16 um pad
     - Drop now in the M6 straps (0.288 um every 10.8 um)
     - 5.46% / 5.46%
   * - M6 and M7 at 0.544 um every 5.4 um
     - The partitions' current enters along each bank's middle row
     - 2.15% / 2.29%
   * - M9 every 6 um, M8-M9 vias at most 8 x 8 cuts, M7 every 2.7 um
     - Strap pair off the middle row
     - 1.92% / 1.99%
   * - M6 pair offset so that it straddles the middle row (4.36 um)
     - VDD strap 0.31 um from the row
     - 1.5044% / under 1.5%
   * - Offset 4.335 um: VDD strap 0.28 um above the row, VSS 0.33 um below
     - 
     - 1.42% / 1.44%

The margin is thin and rests on the way the sign-off command injects a partition's current at one
row: each 0.1 um between that row and a rail's nearest strap costs about 1 mV. A bank's real current
is spread over its area, so the real drop should be lower. The flow's own drop analysis leaves out the
partitions' current and reads about 3 mV against sign-off's 10 mV.

Sign-off
--------

Run ``full_route_lookup`` (15.5 minutes) passed every check but ``record``, and the recorded run
``route_lookup`` on the same layout then gave SIGNOFF PASS::

    PASS  slack        setup +60.1 ps at SS, hold +13.2 ps at FF (function and shift)
    PASS  clocks       skew 24.3 ps, port skew 11.4 ps, clock-pin slew 28.2 ps
    PASS  ir           VDD 1.42%, VSS 1.44% (at most 1.5)
    PASS  drc          0 judged markers in 156 of 780 windows
    PASS  levels       lookup_bank and search_reorder passed on these GDS files
    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing across the hierarchy (``make flat``) passes in all four sessions: setup +32.2 ps at SS
on a path inside the top, hold +8.8 ps at SS and +6.4 ps at FF on a path from the top into a
partition. Flat hold at FF is thinner than the top's own 13.2 ps, as the partitions' margin of
15 ps allowed for.

The kit has no LVS deck and its DRC deck is the flow's; the sign-off command judged only rules that
stock blocks do not break. Slack across SRAMs and partitions rests on typical-only SRAM views and
on the partitions' timing views, and is an estimate there.
