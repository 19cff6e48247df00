ECO revision in metal alone
===========================

The ECO of run r10 placed 18 new cells in the routed bank and removed 10, so the two revisions
differed in the bank's base layers. ``make eco`` now runs the same patch on the routed base bank of
run r13, with its spare cells, and maps every new function onto a spare. Only connections change.

Mapping
-------

The patch tool finds the same cut as in run r10 (483 register inputs change, 26 cuts), proves each
reused net on the edited netlist with the spares in it, and then maps each function onto the
nearest free spare of its own cell::

    eco_patch: attempt 8, 483 inputs change, 26 cuts, 18 new functions, 0 claims refuted
    new functions 18, on spare cells
    gates without load 10, held in place with tied inputs
    claims proved 551 of 551

The seven attempts before it each had one or two claims refuted, which the tool bars before it
tries again, as in run r10.

Every function found a spare of its own cell. The loads are 1.1 to 7.0 fF against 46 fF that the
spares may drive, so no spare buffer was needed, and no function had to be built from the
general spares. The spares lie 0.3 to 11.0 um from the places that the patch's own logic gives
each function (``reports/spare_map.txt``). The ten retired gates keep their places, with their
inputs on the nearest cluster's tie net and their outputs open.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Functions feeding
     - Spares (cluster)
     - Setup at SS, worst through them
     - Hold at FF, worst through them
   * - Level 1
     - c01, c02 (2)
     - +702.8 ps
     - +25.7 ps
   * - Level 2
     - c04 (2), c18
     - +713.7 ps
     - +24.9 ps
   * - Level 3
     - c05, c06, c07
     - +722.3 ps
     - +27.8 ps
   * - Level 4
     - c08, c09, c10
     - +693.7 ps
     - +26.0 ps
   * - Level 5
     - c11 (2), c12
     - +718.7 ps
     - +24.9 ps
   * - Both result buffers
     - c14, c15, c16
     - +379.0 ps
     - +54.3 ps

The paths through the spares keep hundreds of ps of setup slack, so the longer wires to the spares
cost nothing that the bank's slack shows. Of the 340 spare gates, 18 are used and 322 stay free, at
most two in one cluster, and no spare flop is used (``LEVEL_spares.txt`` of the hand-off marks
them).

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Cluster
     - Centre (um)
     - Gates used
     - Gates free
   * - ``spare_c00``
     - 27.1, 15.3
     - 0
     - 17
   * - ``spare_c01``
     - 27.1, 29.3
     - 1
     - 16
   * - ``spare_c02``
     - 27.0, 43.4
     - 2
     - 15
   * - ``spare_c03``
     - 35.7, 38.0
     - 0
     - 17
   * - ``spare_c04``
     - 35.7, 51.9
     - 2
     - 15
   * - ``spare_c05``
     - 35.7, 66.0
     - 1
     - 16
   * - ``spare_c06``
     - 31.4, 59.5
     - 1
     - 16
   * - ``spare_c07``
     - 31.4, 75.8
     - 1
     - 16
   * - ``spare_c08``
     - 31.3, 89.8
     - 1
     - 16
   * - ``spare_c09``
     - 33.5, 83.3
     - 1
     - 16
   * - ``spare_c10``
     - 33.5, 98.5
     - 1
     - 16
   * - ``spare_c11``
     - 33.4, 112.4
     - 2
     - 15
   * - ``spare_c12``
     - 30.2, 106.0
     - 1
     - 16
   * - ``spare_c13``
     - 30.3, 121.1
     - 0
     - 17
   * - ``spare_c14``
     - 30.3, 135.2
     - 1
     - 16
   * - ``spare_c15``
     - 36.8, 130.8
     - 1
     - 16
   * - ``spare_c16``
     - 35.7, 144.9
     - 1
     - 16
   * - ``spare_c17``
     - 35.7, 157.8
     - 0
     - 17
   * - ``spare_c18``
     - 33.4, 44.3
     - 1
     - 16
   * - ``spare_c19``
     - 30.3, 128.6
     - 0
     - 17


Layout
------

The ECO stage routed the 84 touched nets again with every other wire in place. The router began
with 6 violations and ended with none, and every cell kept its master, place and orientation
(``eco: cells 186798 as at the start``). The ECO bank's abstract is byte-equal to the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base bank (r13)
     - ECO bank
     - Run
   * - Setup at SS, flow / sign-off
     - +60.2 / +66.4 ps
     - +60.0 / +66.2 ps
     - ``lookup_bank``, ``lookup_bank-eco``
   * - Hold at FF, flow / sign-off
     - +13.3 / +11.2 ps
     - +13.3 / +11.4 ps
     - same
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0
     - ``lookup_bank-eco`` (``frozen``)
   * - Nets routed again (sign-off count)
     -
     - 97
     - same

Equivalence and sign-off
------------------------

The ECO netlist against the synthesized patched RTL, with the equivalence tool
(``build/lookup_bank_eco/reports/equiv_result.txt``)::

    exit status 0
    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0

The sign-off command's ``equiv`` (against the same netlist) and ``rtl`` (against the patched RTL)
passed in the ECO bank's run, which gave::

    SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check kept ``base_layers``, ports, pins, pin order, outline and clock tree against
the base bank, and its goals gave ``eco_cells`` (added plus moved) 0 against 200 and
``eco_base_cells`` (removed plus resized) 0 against 0. The first run failed only ``record``, as
``runs/signoff.csv`` still held the 18 cells of run r10 and had no ``eco_base_cells``; the run with
``--record`` replaced them.

The ECO top keeps the base top's routed database of run r13 and merges the ECO bank's GDS. Its run
gave::

    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with the base top's setup (+20.5 ps) and hold (+23.0 ps), and the open row of ``signoff/pending``
(run r13).

The ECO netlist passes the shift simulation through all seven chains, the four-state check after
reset with the ECO banks in the top (``make eco-xcheck``) and flat timing with the ECO banks
(``make eco-flat``: setup +33.3 ps at SS, hold +32.4 ps at SS and +11.9 ps at FF).

Not run
-------

The router's violation check in the ECO stage was not triggered, as the route was clean. The
buffer and decomposition paths of the mapping were tried on copies of the dump only (a forced wire
load of 4 fF/um took nine BUFx4 spares, and with the OAI21, OR2, OA21, AO22, OAI22 and AOI22
spares taken out the functions were built from NOR2, INV and NAND2), and the proof held on each;
neither was routed.
