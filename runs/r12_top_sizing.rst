Top sizing: placed cells by cause, hold margin 15 and 40 ps
===========================================================

The routed top of release 1.0 places 18,950 cells against 4,765 row cells from synthesis. These
were counted by cause with ``make cell-causes`` (``flow/scripts/cell_causes.py``), which reads the
routed DEF of each level and its synthesized netlist. A cell is from synthesis if the synthesized
netlist holds its name, so the swapped scan flops count there, and every other cell is classed by
the instance name that the step which added it gives. Clock gates instantiated in the RTL are
synthesis cells. The scan stitch added no cell in any level, because every scan output already had
a buffer (the synthesized buffer of the constant in the partitions, a port buffer at the top),
which the stitch reuses under its own name.

The top was then rebuilt from its clock-tree stage with ``hold_margin 15`` in its level settings,
everything else as in release 1.0, 6 threads. The floorplan, placement and scan stages also hash the
level settings, so make was given ``-o`` for their three stamps to keep their release databases.
The 40 ps figures are those of the release build, copied before the run.

Cells by cause
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Placed cells
     - Top, 40 ps (release 1.0)
     - Top, 15 ps
     - ``lookup_bank``, each
     - ``search_reorder``
   * - Synthesis
     - 4,721
     - 4,721
     - 9,308
     - 34,903
   * - Port buffers
     - 254
     - 254
     - 249
     - 983
   * - Repair buffers
     - 6,319
     - 6,317
     - 456
     - 1,915
   * - Logic rebuilt by timing repair
     - 36
     - 36
     - 0
     - 116
   * - Hold buffers
     - 7,358
     - 3,133
     - 1,164
     - 2,762
   * - Clock tree
     - 258
     - 258
     - 83
     - 328
   * - Tie cells
     - 4
     - 4
     - 22
     - 196
   * - Scan-out buffers, spare cells, unclassified
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 18,950
     - 14,723
     - 11,282
     - 41,203

Taps, fillers, macros and partitions are left out, as in the sign-off count, and the totals equal
the placed counts of release 1.0 in the specification. At the top 43 synthesized cells are gone,
two at the scan stitch and 41 where timing repair at the clock-tree stage rebuilt their logic into
36 cells. One synthesized tie cell counts as a tie cell.

The repair buffers of the top are 3,418 rebuffered nets, most of them from timing-driven global
placement (4,543 in the placed DEF), 2,543 slew buffers that repair after global routing adds on
nets that run into or over the partitions (16 in the clock-tree DEF), and 358 long-wire repeaters. Hold
repair alone separates the two margins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Placed cells of the top after each stage
     - 40 ps
     - 15 ps
   * - Placement
     - 9,747
     - 9,747
   * - Scan stitch
     - 9,667
     - 9,667
   * - Clock tree and repair
     - 12,498
     - 10,489
   * - Global route, repair and detailed route
     - 18,950
     - 14,723

Most of the 4,225 further hold buffers of the 40 ps margin on the release 1.0 top pad the top's own scan shift paths,
and few of them sit on the key inputs, which the margin is there for. The count below traces each
hold buffer through the buffers after it to its loads in the routed DEF (a count made once, not
kept in the repository).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Hold buffers of the release 1.0 top
     - 40 ps
     - 15 ps
   * - Between the key input ports and their port flops
     - 458
     - 225
   * - Ahead of a scan input (``SI``) of a top flop
     - 4,613
     - 1,317
   * - Elsewhere
     - 2,287
     - 1,591

Timing
------

The flow's reports of the routed top (``reports/route_timing.txt``) give::

    corner      setup_wns    setup_tns     hold_wns     hold_tns      (40 ps)
    slow             47.5          0.0         45.9          0.0
    fast            170.3          0.0         20.9          0.0

    corner      setup_wns    setup_tns     hold_wns     hold_tns      (15 ps)
    slow             86.5          0.0         10.4          0.0
    fast            191.4          0.0          4.6          0.0

The worst setup path is a key input at both margins (``key1_data[16]`` at 40 ps,
``key1_data[8]`` at 15 ps), so the 39.0 ps of setup that the margin costs is lost on the key inputs
themselves, where its hold buffers sit. These
flow figures equal the 15 and 40 ps columns of run r09. Flat timing (``make flat``) ran on both
tops.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, ps
     - 40 ps
     - 15 ps
   * - Top alone, setup at SS / FF (flow)
     - +47.5 / +170.3
     - +86.5 / +191.4
   * - Top alone, hold at SS / FF (flow)
     - +45.9 / +20.9
     - +10.4 / +4.6
   * - Flat setup at SS, every path / the top's own paths
     - +33.7 / +76.2
     - +33.7 / +97.0
   * - Flat hold at SS
     - +20.1
     - -16.3, 22 endpoints
   * - Flat hold at FF
     - +11.1
     - -1.3, 3 endpoints
   * - Design area, cells and partitions (um2)
     - 62,090
     - 61,707

Every failing flat path of the 15 ps top starts at an input port of the top. At SS 18 of the 20
listed run from a key input to its port flop and two from a scan input to a top flop, and at FF all
three are key inputs. Both modes give the same paths::

    -16.3  key0_data[53] -> u_key_input0.port_data[53]$_DFF_P_/D      (SS)
    -16.3  key1_data[3] -> u_key_input1.port_data[3]$_DFF_P_/D        (SS)
     -1.3  key0_data[31] -> u_key_input0.port_data[31]$_DFF_P_/D      (FF)

On the worst SS path the input delay counts from a clock arrival of 332.3 ps, and the port flop is
clocked at 404.9 ps. Run r09 did not measure the flat hold at SS of the 15 ps top (its flat run
stopped on the FF miss), so the -16.3 ps here is the first figure for it. An earlier version of
this record said that r09 passed there, which was wrong. Run r16 traces the miss to its causes.

Not run
-------

The sign-off command was not run on the 15 ps top, as the flow's timing and flat timing answer the
question here. Its GDS, views, scan shift and equivalence were not built. After the run the margin
went back to 40 ps, and the release databases, DEFs, reports and logs of the top were copied back,
so the build folder holds release 1.0 again with matching stage stamps. The count was seen to fail
on a DEF without its COMPONENTS section, on one cut to 300,000 of its 506,005 components, and on
one with the hold buffers renamed (38.8% unclassified against at most 0.1%).
