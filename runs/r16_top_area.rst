Top area recovery: reference pins, partition latency, hold margin and scan order
================================================================================

The release 1.1 top placed 18,119 cells against 4,765 from synthesis and a plan of about 10,000.
It repaired hold to 40 ps on every path, 7,281 of its cells were hold buffers, and 5,193 of those
stood ahead of a scan input of a top flop (``make hold-buffers`` on the release 1.1 build). Its
sign-off setup was +20.5 ps, on a key input behind seven hold buffers. This run finds the causes
of the margin, removes them in the top's own files, and rebuilds the top. The partitions and the
ECO bank are unchanged: their ``final.def``, ``final.gds``, ``final.v`` and LEF are byte-identical
to run r15.

All layout runs used 4 or 6 threads. The top from floorplan to GDS takes about a minute on this
machine, and flat timing of every mode and corner about 20 s.

The causes, measured
--------------------

``make reference-table`` (``flow/scripts/reference_table.tcl``) times the routed top in four
analyses, one session a mode and corner: the top alone under the signed-off SDC (``top``, as
top sign-off reads it, though with the router's own timer), flat timing under the signed-off SDC
(``flat``, as ``make flat`` did), and the top alone and flat under the hand-off SDC (``handoff``,
``flat-handoff``). On release 1.1 in function mode it gave::

    corner analysis      clk_core pin, early/late (ps)                          shared with key flops
    SS     top           u_key_input1.fifo_entry[1].stored[53]  347.4/401.3     clkbuf_5_0__f (237.6)
    SS     flat          u_bank1/u_queue0.entry_q[3][43]        330.9/384.7     clkbuf_1_0__f (65.1)
    SS     handoff       u_key_input0.fifo_entry[1].stored[49]  346.8/400.1     clkbuf_5_0__f (237.6)
    FF     top           u_key_input1.search_data[32]           209.8/238.1     clkbuf_4_0_0 (126.1)
    FF     flat          u_bank3/u_queue1.entry_q[7][45]        206.2/238.0     clkbuf_0 (16.0)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold slack, release 1.1, func (ps)
     - top
     - flat
     - flat-handoff
     - handoff
   * - Key inputs, worst of 146, SS
     - 91.9
     - 75.4
     - 91.4
     - 91.4
   * - Key inputs, worst of 146, FF
     - 43.4
     - 39.8
     - 42.9
     - 42.9
   * - Result outputs, worst of 66, FF
     - 50.8
     - 53.9
     - 49.3
     - 49.3
   * - Scan inputs into the top's chains, SS
     - 70.1
     - 53.5
     - 69.5
     - 69.5
   * - Scan inputs into ``u_bank2``, FF
     - 22.4
     - 19.1
     - 22.2
     - 21.9

The result port flops share only ``clkbuf_0_clk_core/Y`` (28.5/33.5 ps at SS, 16.0/18.6 ps at FF)
with the reference in every session but flat at FF, where they share ``clkbuf_1_1__f_clk_core/Y``
(37.2/42.7 ps), and their hold checks take 5.0, 2.6 and 5.5 ps of reconvergence credit. Shift mode
gave the same pins and slacks, to 0.1 ps: the registers that each session's mean counts are the
same in both modes. Three findings follow from the table.

* Flat timing took a partition register as its reference, and every key input lost exactly the
  difference of the two pins' early arrivals, 16.5 ps at SS and 3.6 ps at FF. The timer gives a
  path that starts at an input delay with a reference pin no reconvergence credit (the path
  reports show 0.0 ps of clock reconvergence pessimism on every such path), so the shared clock
  path does not matter for inputs. It matters for outputs, where the credit on the result ports
  moves by up to 24 ps between pins.
* The clock-tree stage balanced the top against partition latencies typed into the top's
  settings (272.6 ps at SS for the bank, 260.6 ps for ``search_reorder``). Read from the routed
  partitions with their views' constraints, one corner a session, both are 235.9 ps at SS
  (150.8 and 148.4 ps at FF). The stage therefore saw the partitions 38 ps late and delayed every
  register branch of the top by two delay cells, and the top's registers sat at 362 ps at SS
  against the partitions' 353 to 361 ps on the routed hierarchy.
* The 40 ps margin then padded every path of the top, most of all its scan shift paths, whose
  neighbours hung on different leaves of the tree.

Run r12 found -16.3 ps of flat hold at SS on the release 1.0 top at a 15 ps margin. With the pins
above, that is the 16.5 ps of the first finding, on a top whose flow hold was about 10 ps.

Fixes
-----

Each fix stands in the top's own files or in new files, so no partition stage ran again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fix
     - Change
   * - Partition latency
     - ``flow/scripts/block_latency.tcl`` reads each partition's mean register latency at SS and
       FF from its routed tree into ``build/route_lookup/blocks/clock_latency.txt``, and the
       clock-tree stage hashes and reads it and stops when one is missing (seen on a table
       without ``search_reorder``: "no register latency of search_reorder at slow").
   * - Hold margin
     - The top takes the project's 15 ps from ``flow/setup.tcl``. No path class needed a margin of
       its own (see Hand-off below).
   * - Scan order
     - ``flow/scripts/scan_reorder.tcl`` orders the top's chains along the built tree, ahead of
       hold repair, and ``LEVEL.chain-check`` walks every routed chain against the rewritten list.
   * - Flat reference
     - ``make flat`` and ``make eco-flat`` read the top's hand-off SDCs.
   * - Hand-off pin
     - Chosen among registers that no clock gate drives, by the reconvergence credit that it loses
       on the output ports' registers; every port's slack with CRPR is checked at SS and FF.

The steps, each a rebuild of the top from its first changed stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top
     - Placed cells
     - Hold buffers
     - Ahead of SI
     - Flow setup / hold at FF (ps)
   * - Release 1.1, 40 ps
     - 18,119
     - 7,281
     - 5,193
     - +8.7 / +27.8
   * - 15 ps, typed latency (trial)
     - 13,783
     - 2,948
     - 1,212
     - +65.2 / +13.5
   * - 15 ps, latency read from the partitions
     - 12,873
     - 2,046
     -
     - +74.7 / +9.7
   * - Release 1.2, and the chains ordered along the tree
     - 11,732
     - 1,053
     - 106
     - +75.3 / +8.7

The second step gave the sign-off command's timing checks alone (``--only timing``) setup +81.7 ps
at SS and hold +7.2 ps at FF, on ``scan_in[1]`` into ``u_bank0``. With the partitions' own
latency the tree needed no register delay cells, and on the routed hierarchy the partitions'
registers now come 21 to 29 ps after the top's at SS (top 333.1 ps, partitions 354.5 to
361.6 ps) and 20 to 27 ps at FF. The paths between them keep at least +163.9 ps of setup and
+47.6 ps of hold at SS, and the worst hold from the top into a partition at FF (+8.5 ps) is a
scan input port, so the tree was not balanced again.

The reorder takes each clock's flops leaf by leaf in a depth-first walk of its tree and cuts them
into chains of the stitched lengths (6 x 358 on ``clk_core``, 1 x 98 on ``clk_fabric``) on the same
ports. Within a leaf the next flop is the nearest one at least 3.5 um away, as closer neighbours
fell just under the margin (hops of 2.5 and 5.0 um gave 144 and 92 buffers ahead of SI on the
trial). Before repair every shift path that crosses between leaves met hold (worst +2.7 ps), so
no lockup latch was needed.

Cells by cause
--------------

``make cell-causes`` and ``make hold-buffers`` on the routed tops:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed cells of the top
     - Release 1.1
     - Release 1.2
   * - Synthesis, scan flops included
     - 4,729
     - 4,762
   * - Port buffers
     - 253
     - 253
   * - Repair buffers
     - 5,414
     - 5,255
   * - Logic rebuilt by timing repair
     - 29
     - 0
   * - Hold buffers
     - 7,281
     - 1,053
   * - Clock tree, delay cells included
     - 193
     - 189
   * - Tie cells
     - 4
     - 4
   * - Spare cells
     - 216
     - 216
   * - Lockup latches
     - 0
     - 0
   * - Total
     - 18,119
     - 11,732
   * - Hold buffers between the key ports and their flops
     - 643
     - 299
   * - Hold buffers ahead of a scan input of a top flop
     - 5,193
     - 106
   * - Other hold buffers
     - 1,445
     - 648

Repeaters by bus
----------------

``make repeater-table`` traces every repair and port buffer of the routed top to its root driver
and its loads and classes it by the bus that it serves::

    bus                         rebuffer  slew  long wire  port  total  nets  wire mm  tree um   M5   M6   M7 (%)
    key                              591   128        158     0    877 1,603    34.56      220   16   47   10
    dispatch                         941   351        140     0  1,432 2,066    52.86      212   22   23    8
    result                           771   512         60    61  1,404 2,383    46.82      621   10   34    6
    credit/ready                      36     5          2     3     46    64     1.84      215   24   34    8
    AHB-Lite write data                0     0          0    32     32   159     0.21       12    8    0    0
    AHB-Lite address/control           0     0          0    57     57   144     0.25       11    7    0    0
    configuration/register bus       590   505          4     1  1,100 1,350    35.34      425   12   20    3
    scan/test                        218   217          6    98    539   679    10.71     5089   28    7    5
    all                            3,158 1,726        371   253  5,508 8,474   183.24

Placement adds 4,527 rebuffers (release 1.1). They come from timing-driven global placement's
own repair, which drove weak drivers (SDFHx1, INVx1, partition outputs) up through BUFx2 to
BUFx16f stages on nets of 1 to 20 um, not from long wires. With that repair not kept the placed
top had none, and the later stages put back nearly the same number of repair buffers (5,361
against 5,414 on release 1.1). The placement's wire estimate is the platform's default signal RC
(32.3 ohm/um), while nets over 50 um route 58% on M6 (11.9 ohm/um). An M5 estimate
(``set_wire_rc -signal -layer M5``) removed 7% of the placement's rebuffers and 8% of the final
repair buffers, gained 48 ps of setup and added about 860 hold buffers on the 40 ps top; it was not
kept, as the cell count grew.

The weighing of a wider or spaced M6 rule between the strap pairs, from the kit's extraction
rules and a wire-only slew of about 0.9 r c L2 against the 288 ps limit at SS that the 10% slew
margin leaves:

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 17 17

   * - M6 rule
     - ohm/um
     - fF/um
     - Slew at 300 um (ps)
     - Slew at 384 um (ps)
   * - Least width, both neighbours used
     - 11.9
     - 0.217
     - 208
     - 342
   * - Least width, one track left free each side
     - 11.9
     - 0.096 to 0.112
     - 92 to 108
     - 151 to 176
   * - 0.160 um wide
     - 2.4
     - about 0.17
     - 33
     - 54

Double width (0.064 um) is barred by the deck's rule M6.W.3. The busiest cut over ``u_bank1``
carries 268 nets on M6, 13% of the tracks between the strap pairs. Default M6 meets the slew limit
on the key, dispatch, result and credit buses, whose trees span at most about 220 um (results up
to 620 um through repeaters). Only the configuration bus, about 80 nets over 150 um with 505 slew
buffers, runs past the 300 um that default M6 carries, and it is the one class where a spaced
rule would save repeaters. Repair does not see a non-default rule, so its buffers would stay
unless the rule came with a layer range, and 56% of that bus's wire runs on M2 and M4. No rule was
added in this release and the grid is unchanged; the repeaters of every class are needed where
they stand. ``ir`` ran at sign-off on the new top.

Sign-off
--------

.. image:: images/route_lookup.png
   :alt: routed top of release 1.2

The routed top, drawn from ``build/route_lookup/final.def`` by ``make route_lookup.final-picture``.

``signoff run --record`` on the new top and the ECO top::

    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (r13, r14)
     - Release 1.2
   * - Placed cells, spares included
     - 18,119
     - 11,732
   * - Setup at SS, sign-off
     - +20.5 ps
     - +82.0 ps
   * - Hold at FF, sign-off
     - +23.0 ps
     - +7.6 ps
   * - Flat setup at SS
     - +33.1 ps
     - +53.6 ps
   * - Flat hold at SS / FF
     - +32.4 / +11.9 ps
     - +30.6 / +8.5 ps
   * - Top's own power at TT (cells, without the partitions)
     - 5.80 mW
     - 5.11 mW
   * - Drop on ``VDD`` / ``VSS``
     - 1.40% / 1.44%
     - 1.40% / 1.44%
   * - Standard-cell area
     - 2,221 um2
     - 1,651 um2

Flat timing reads the hand-off SDC in release 1.2 and the signed-off SDC in release 1.1. Its worst
setup path is inside ``u_search`` (+53.6 ps, as in the partition's own run); the top's own paths
keep +81.7 ps. The worst flat hold at FF (+8.5 ps) is ``scan_in[15]`` into ``u_bank2``, and the
ECO revision's flat run gives the same figures (+53.6 ps of setup, +30.6 and +8.5 ps of hold).

Worst paths of the top at sign-off::

    +82.0  key0_data[30] -> u_key_input0.port_data[30]$_DFF_P_/D                 (setup, SS)
    +31.4  u_result_output0.result_data[22] -> u_result_output0.fifo_entry[7].stored[31]/SI  (hold, SS)
     +7.6  scan_in[20] -> u_bank2                                                 (hold, FF)

The drop is set by the partitions' current through the top's grid, which did not change.

Reference pins after
--------------------

``make reference-table`` on release 1.2, function mode (shift mode gives the same figures)::

    corner analysis      clk_core pin, early/late (ps)                          shared with key flops
    SS     top           u_key_input0.fifo_entry[1].stored[43]  319.1/369.0     clkbuf_5_0__f (208.0)
    SS     flat          u_bank1/u_queue0.entry_q[6][24]        327.9/381.5     clkbuf_1_0__f (64.7)
    SS     handoff       u_key_input0.search_data[11]           320.9/367.2     clkbuf_5_0__f (208.0)
    FF     top           u_key_input1.port_data[67]             192.3/218.8     clkbuf_5_0__f (126.5)
    FF     handoff       u_key_input0.search_data[11]           193.1/219.7     clkbuf_5_0__f (126.5)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold slack, release 1.2, func (ps)
     - top
     - flat
     - flat-handoff
     - handoff
   * - Key inputs, worst of 146, SS
     - 55.3
     - 64.1
     - 57.1
     - 57.1
   * - Key inputs, worst of 146, FF
     - 27.6
     - 40.1
     - 28.4
     - 28.4
   * - Result outputs, worst of 66, FF
     - 38.0
     - 24.2
     - 37.0
     - 37.0
   * - Scan inputs into the top's chains, SS
     - 69.4
     - 78.2
     - 71.2
     - 71.2
   * - Scan inputs into ``u_search``, FF
     - 9.0
     - 22.0
     - 10.3
     - 9.8

Flat timing now counts the top's ports from the hand-off pin and reads the key inputs within
1.8 ps of the top alone. Under the signed-off SDC it would now read them 8.8 ps better at SS, as
the partitions' registers lie later than the top's.

Hand-off
--------

The hand-off SDC's pin of ``clk_core`` is ``u_key_input0.search_data[11]/CLK``, whose arrivals
lie within 1.84 ps of the helper's pins. Against sign-off the key inputs lose at most 1.0 ps of
setup at FF and no hold, so they need no margin of their own, and the result outputs lose at most
1.0 ps. The top's scan outputs lose up to 14.3 ps of hold at SS, where the helper's register of
that corner shares more tree with their registers, and the AHB outputs up to 6.1 ps at FF, all of
them with positive slack. The lowest slack of any port under the hand-off SDC with CRPR is
+7.9 ps of hold at FF (``scan_in[20]``), and ``make handoff`` passed for every level.

Stability of the key inputs' setup
----------------------------------

The worst key input in the flow's route report (``reports/route_key_paths.txt``), on three tops
built from the release 1.2 files with one setting changed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - Placed cells
     - Worst key setup at SS (ps)
     - Worst key hold at FF (ps)
   * - Release 1.2 (density 0.55, spare grid 4 x 3)
     - 11,732
     - +75.3 (``key0_data[23]``)
     - +29.2
   * - Spare grid 4 x 2
     - 12,413
     - +68.6 (``key1_data[65]``)
     - +32.4
   * - Placement density 0.50
     - 13,173
     - +48.9 (``key0_data[30]``)
     - +21.6

Across the spare grids the worst key input moved 6.7 ps, within the 10 ps target. Across the
densities it moved 26.4 ps, which misses it. On every top the key paths carry about 120 to 140 ps
of hold buffers at SS (four BUFx2 or BUFx4), which FF hold needs: the reference's early arrival
lies about 43 ps before the port flop's late arrival at FF, and the input delay earns no
reconvergence credit. At density 0.50 two more placement rebuffers stand ahead of them on
``key0_data[30]``.

One attempt at the cause was made. The key port registers stood 60 to 150 um from their pins (in
the first channel and the south strip; median 89 um of wire), although the specification places
them in the west strip, so the key nets carried placement-dependent buffers. An exclusive region
in the east 5 um of the west strip, with the scan swap run ahead of it as the swap makes new
instances, put all 148 registers beside their pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Key port registers in the west strip
     - Placed cells
     - Worst key setup at SS (ps)
     - Hold buffers
   * - Density 0.55
     - 12,979
     - +80.9
     - 2,349
   * - Density 0.50
     - 12,144
     - +60.4
     - 1,376

The spread fell from 26.4 to 20.5 ps, but the short key nets then needed five to seven hold buffers
each, and the hold buffers elsewhere grew from 648 to 1,504 at density 0.55, as the registers left
the leaves of the logic that they feed. The number of hold buffers on a key net, which hold repair
sets at the clock-tree stage and again after global routing, is what moves the setup. The region
was not kept, and the density result stands open.

Not run, and open
-----------------

* The ECO top's ``frozen`` check was tried again on the new top with the base top's routed DEF as
  its start and the ECO top's copy as ``files.def``. Sign-off 1.6d refused it as before
  ("frozen.start is the final layout itself"), so ``eco_top_frozen_layout`` stays in
  ``signoff/pending``.
* The reference table's ``top`` column comes from the router's timer and its copy of the helper,
  which can take another register than the sign-off command's timer (at SS on release 1.1 the
  command's timer took ``u_key_input0.search_data[15]``). Its figures are the flow's, not
  sign-off's.
* No router run with a non-default M6 rule was made.
* No lockup latch was needed, so ``scripts/check_floorplan.py`` traces no chain through one and
  the top's configurations list none under ``[[allow]]``. The routed chain check
  (``flow/scripts/chain_check.py``) passes buffers, inverters and latches.
* The variant tops of the stability table were built to GDS and their flow reports read; they were
  not signed off.
