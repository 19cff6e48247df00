Release 2.4: the fabric reset at the AHB slave
==============================================

A fabric reset that met the waiting data phase of a register write stored the write data that
the master in reset drives. Release 2.4 mends the AHB slave, lays out the top of both products
again and signs off every level that changed, in both revisions; the partitions stay as released.
Every run here is on a new machine of the same kind, in one build folder per product, with 6
threads a tool.

The failing case (run r31b)
---------------------------

The testbench's ``resets`` runs now meet a register write, whose data phase waits for the
crossing after a read, with a fabric reset in each of its fabric cycles, while the master in
reset drives the inverted write data. On commit ``b6c8645`` (the new testbench on the release 2.3
RTL) both runs failed, in the simulator and in the sign-off command's ``bench``:

.. code-block:: text

   fail run/test=resets,seed=4,verilator+rand+reset+2: BENCH FAIL, after: [82343107] ERROR:
     IMBALANCE_THRESHOLD reads 000393dd after a fabric reset met its write of 00006c22 (before 00000100)
   fail run/test=resets,seed=5,fabric_period_ns=2.0137,verilator+rand+reset+2: BENCH FAIL, after:
     [78921823] ERROR: IMBALANCE_THRESHOLD reads 00039fbb after a fabric reset met its write of 00006044

The slave's state takes the synchronized fabric reset, which comes from the two plain flops behind
the asynchronously cleared pair, so for two fabric edges after the pin falls the slave still runs.
At one of them the acknowledge of the transfer before falls, ``raise`` fires, the held data loads
from ``ahb_hwdata`` and the request rises; the core side takes it and completes the command on its
withdrawn path. With the pin's gate (commit ``cfb3120``) both runs pass in the simulator
(93,217 and 95,191 cycles) and in the sign-off command's ``bench`` of every top configuration.

Release 2.3 rebuilt (run r31a)
------------------------------

Tag ``v2.3`` was built again on this machine in a second work tree: the 2:1 partitions' final DEF
and GDS equal ``runs/release_2_2_layouts.sha256`` (release 2.2, run r26j), and the square's
partitions of both revisions give ``runs/release_2_3_square_layouts.sha256``. Its 2:1 top through
the tree stage kept +20.2 ps at the worst key input (``key1_data[34]``).

First layouts with the mend (run r31b)
--------------------------------------

The gate adds three terms to the slave. The 2:1 top's new global placement put some key port
registers 75 um below their pins in the channel past ``u_bank0`` (``u_key_input1.port_data[6]``
at 73.0, 8.9 um for a pin at 84.5 um), and the tree stage stopped:

.. code-block:: text

   port              setup_ps  delay_ps  early_ps setup_time  register
   key1_data[6]          -8.2     143.1     -54.1      28.1  u_key_input1.port_data[6]$_DFF_P_/CLK

The square top passed the tree stage (+6.6 ps against its floor of 5 ps) and stopped at global
route with ``key0_valid`` at +7.4 ps against 10 ps. Its key registers stood 3.2 um from their pins'
height on average; its valid's port register was clocked 62.5 ps ahead of the reference's late
arrival, against 54.8 ps in run r28h, because the reference moved from a key port register to
``u_result_output0.write_pointer[0]``.

Key port registers at their pins' height (run r31c)
---------------------------------------------------

After global placement each key port register and the gates up to two between it and its pin
(buffers not counted) now keep the placer's column and move to the pin's height
(``flow/scripts/key_placement.tcl``, commit ``3cf51ee``). The 2:1 registers stood 26.9 um from
their pins' height on average before the move (369 cells moved, among them the buffers that the
timing-driven placer had added), the square's 3.2 um (148 cells).

.. list-table::
   :header-rows: 1

   * - Worst key input at SS
     - Tree stage
     - Global route
   * - 2:1, run r31b
     - -8.2 ps (``key1_data[6]``), stopped
     -
   * - 2:1, run r31c
     - +22.2 ps (``key0_data[36]``)
     - +27.1 ps (``key1_data[16]``)
   * - Square, run r31b
     - +6.6 ps (``key1_valid``)
     - +7.4 ps (``key0_valid``), stopped
   * - Square, run r31c
     - +23.7 ps (``key0_valid``)
     - +21.2 ps (``key0_data[16]``)

The fabric reset's fall at the slave (run r31c)
-----------------------------------------------

``make route_lookup.reset-paths`` on the first routed tops (``reports/reset_order_before.txt``)
found the fall's arrival at the request flop and at the held data's clock gate unordered at SS:
the clock gate's earliest arrival plus margin came before the flop's latest arrival plus margin.
2:1 top, before the step:

.. code-block:: text

   corner endpoint                                  early_ps   late_ps margin_ps  slack_ps
   slow   u_fabric_crossing.u_data_gate.u_cell/ENA      68.3      80.8      36.8     182.4
   slow   u_ahb_slave.request$_DFF_P_/D                 77.1      90.1      19.4     190.5
   fast   u_fabric_crossing.u_data_gate.u_cell/ENA      37.3      44.2      22.4     233.4
   fast   u_ahb_slave.request$_DFF_P_/D                 41.4      48.5      10.2     241.3
   window slow       4.4 ps, guard 5.0 ps
   window fast      -1.0 ps, guard 5.0 ps

The square's windows were 4.6 and -1.1 ps. The route stage's last step
(``flow/scripts/reset_order_eco.tcl``, commit ``0e31d8e``) put one ``BUFx2`` ahead of each top's
clock-gate enable and routed its two nets again: windows -15.3 and -10.6 ps (2:1) and -14.9 and
-10.6 ps (square). The latest arrival of the fall at any flop or clock gate of the slave is
118.4 ps at SS (``local_access``, margin 17.2 ps) in the 2:1 top, within the bound of 300 ps. The
check's failing case, with the guard at 2,000 ps, stops on both tops.

First sign-off, and the pins (runs r31d, r31e)
----------------------------------------------

``make signoff RELEASE=1 JOBS=6`` with ``--keep-going`` on the layouts of run r31c (run r31d)
passed 43 of its 47 steps. Every partition and ECO bank of both products gave SIGNOFF PASS, and
their final DEF and GDS came out byte for byte as releases 2.2 (2:1) and 2.3 (square) built them.
The four top sign-offs passed every check but ``record``: the bound of 300 ps on the fabric reset
adds one exception, so ``exceptions`` read 17 against 16, ``excepted_endpoints`` 364 against 342
and ``max_delays_ns`` 7.209 against 6.909. The first run of ``crossings`` had failed on the held
registers' pattern of the new entry (the search ends at the clock gates' enables), which the
configurations now name.

Reading that run showed that the tops had placed their pins anew: 315 of the 2:1 top's 436 pins
had moved, the pin placer following the new netlist, though their groups and stretches held. A
top laid out again for a change of three gates should give chip integration the abstract that it
has, so each top's floorplan now reads the signal pins of its release (``flow/route_lookup/pins.txt``
from release 2.2's final DEF, ``flow/square/route_lookup/pins.txt`` from release 2.3's square
floorplan, both rebuilt from commit ``2643119`` in run r31a). Run r31e tried two ways:

.. list-table::
   :header-rows: 1

   * - Pins placed by
     - 2:1 tree stage
     - Square tree stage
   * - the exact shapes, through the database
     - -8.5 ps (``key1_valid``, 145.4 ps from its pin), stopped
     - +3.9 ps (``key1_data[27]``) against the floor of 4 ps, stopped
   * - ``place_pin`` at each pin's centre and size
     - +21.0 ps (``key1_data[46]``)
     - +4.8 ps (``key0_valid``), +14.4 ps at global route

``place_pin`` keeps a pin's width to an even count of database units, so the west and east M6
pins, 0.069 um deep in the releases, come out 0.070 um deep: 163 pins of the 2:1 top and 146 of
the square's have one edge 1 nm off, which ``make route_lookup.pins-check`` allows and reports.
The square's tree-stage floor went from 5 to 4 ps: in run r28 global route added 6.8 and 5.2 ps
to its valids, and here 9.6 ps.

Final layouts and sign-off (run r31f)
-------------------------------------

With the releases' pins, the 2:1 top kept +21.0 ps at the worst key input after the tree stage and
+27.0 ps after global route, and the square top +4.8 and +14.4 ps (``key0_valid``). The route
stage's last step put one ``BUFx2`` ahead of each clock-gate enable (windows from 5.4 and 0.5 ps
to -14.1 and -9.0 ps in the 2:1 top, from 5.9 and -0.2 ps to -13.9 and -10.0 ps in the square).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 top
     - Square top
   * - Sign-off setup at SS, worst path
     - +33.6 ps, ``key1_data[66]``
     - +16.8 ps, ``key0_valid``
   * - Sign-off hold at FF (at SS)
     - +14.5 ps (+13.0 ps)
     - +12.2 ps (+29.2 ps)
   * - Flat setup at SS, hold at SS and FF, both revisions
     - +34.5, +15.6, +15.0 ps
     - +14.9, +30.3, +12.3 ps
   * - Flat setup at 1,000 ps
     - +125.5 ps
     - +105.9 ps
   * - Placed cells (release 2.2 or 2.3)
     - 11,781 (11,761)
     - 11,198 (11,504)
   * - Hold buffers, repair buffers, port buffers
     - 463, 5,763, 257 (530, 5,660, 258)
     - 902, 4,533, 358
   * - Logic power of the top's own cells in the key window
     - 8.16 mW (bound 8.36 mW)
     - 5.89 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.28% and 1.33%
     - 1.28% and 1.41%
   * - Port registers off the mean arrival, ``clk_core``
     - 10.9 ps
     - 4.7 ps
   * - Mean arrival of ``clk_core`` at SS and FF
     - 387 and 230 ps (402 and 241)
     - 400 and 236 ps (407 and 246)
   * - Signal pins with an edge 1 nm off their release's
     - 163 of 434
     - 146 of 434

On the layouts of run r31c the 2:1 top had 12,146 placed cells and 8.46 mW in its own cells, over
the bound of 8.36 mW; with the releases' pins it holds 11,781 and 8.16 mW.

The project's own checks of ``make signoff`` that the tops touch ran one by one on these layouts
and passed: ``reset-paths`` and ``pins-check`` with their failing cases, ``released-layouts``,
``eco-margins``, ``flat``, ``eco-flat``, ``flat-1000``, ``reference-table``, ``cell-causes``,
``repeater-table``, ``hold-buffers``, both four-state checks, ``clock-polarity``, the own checks'
failing cases, the hand-off of both revisions and ``handoff-products``, for both products. The
clock-gating proofs and the partitions' sign-offs were not run again: they do not read the tops,
and they passed in run r31d on the same RTL and partitions.

The four top sign-offs were first run with ``--record``, which wrote the tops' rows of
``runs/signoff.csv`` (the sign-off command refuses ``--record`` with ``--release``), and then again
with ``--release``.

The sign-off command's ``frozen`` check was tried again on the 2:1 ECO top with its start at the
final DEF and at a byte-identical copy: it stopped with "frozen.start is the final layout itself"
both times, as in runs r18, r22 and r26j.

CI (run r31g)
-------------

``.ci/run`` in a fresh clone of commit ``b081015`` with ``JOBS=4`` and an empty ``HOME`` passed all
18 steps in 872 s, while the final hand-off of both products ran beside it. Both hand-offs and
``make handoff-products`` passed again after the hand-off manifests began to name this record.

Not run or unchecked
--------------------

* No clean checkout was built for release 2.4; every figure comes from the build folders of this
  checkout, each stage redone where its inputs changed.
* The ordering of the fabric reset's arrivals is a timing check on derated paths; the testbench
  runs at zero delay.
* The 2:1 top's logic power change by cause was not measured class by class; the cell counts by
  cause are compared with release 2.2's top rebuilt in run r31a.
