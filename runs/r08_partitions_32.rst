Partitions at 32 ranges
=======================

``RANGE_COUNT`` went from 16 to 32. Synthesis of ``search_reorder`` grew from 24,159 to 35,325
cells, and its cell area at the floorplan stage from 3,959 to 5,732 um2. ``flow/scripts/outline.py``
then gave 646 rows for every partition (174.42 um), 1,235 sites for the bank and 1,343 for the
search partition, for a 2:1 die with channels of about 10 um. The bank's RTL is unchanged, but its
outline is 1.6 um narrower and 5.1 um taller, so it was laid out again.

.. image:: images/lookup_bank.png
   :alt: routed bank at 646 rows, node SRAMs in two facing columns with the logic strip between them

.. image:: images/search_reorder.png
   :alt: routed search-and-reorder partition at 32 ranges, reorder buffers at its north end

The pictures are the routed partitions of this run, drawn by ``flow/scripts/picture.tcl`` from
``build/LEVEL/final.def`` at 0.25 um a pixel. Both partitions went from synthesis to views with the
flow unchanged and 6 threads each, and both routed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lookup_bank``
     - ``search_reorder``
     - Run
   * - Setup at SS, placement (ideal clocks)
     - +79.7 ps
     - +66.7 ps
     - flow
   * - Setup at SS after global route and repair
     - +39.1 ps
     - +33.8 ps
     - flow
   * - Setup at SS, sign-off
     - +51.2 ps
     - +45.2 ps
     - ``lookup_bank``, ``search_reorder``
   * - Hold at FF, sign-off
     - +12.6 ps
     - +4.6 ps
     - ``lookup_bank``, ``search_reorder``
   * - Utilization after routing
     - 52.2%
     - 53.9%
     - ``make targets``
   * - Die area
     - 11,707 um2 (goal at most 11,800)
     - 12,725 um2
     - sign-off
   * - Power at TT
     - 40.0 mW
     - 23.0 mW
     - sign-off

Both sign-off runs gave SIGNOFF PASS with ``--record``. The search partition's worst hold is
``scan_in[0]`` into the first flop of a chain, which is held to the port budget at the level and
has 19.4 ps in flat timing with the top's scan-in path. The bank's first sign-off run, before the
lock was copied, failed only ``record``, because latency, cycles and slack had moved from the
16-range figures, as expected.

Search comparisons
------------------

Each search stage selects one boundary out of ``2^k`` with the range bits found so far and compares
the key with it in one cycle. ``make search_reorder.search-paths`` times the worst path of each of
the five comparisons of both streams at placement and on the routed layout (slack in ps at SS)::

    comparison              1      2      3      4      5
    stream 0, placement  160.4   89.2   90.1   93.2   96.1
    stream 0, routed      68.3   53.6   69.8   43.7   50.4
    stream 1, placement  130.2   81.8   84.5   98.4   79.4
    stream 1, routed     118.4   47.5   51.4   50.9   53.9

The fifth comparison ends in the dispatch buffer through the range table and the walk-field shift.
The worst routed path is comparison 4 of stream 0 (+43.7 ps): 88 ps from the clock to the range
bit, 171 ps to decode the range bits and fan the selects out to the 8-way boundary multiplexer
(one select buffered to 15 loads), and 641 ps for the 64-bit comparison in 24 levels of AO and OA
cells. The capture clock arrives 40 ps before the launch clock, which the path pays for. None of the
comparisons needs a further stage at 1.0 GHz.

Not checked here
----------------

The shift simulation and the floorplan check of both partitions ran as part of
``LEVEL.final`` and passed. Flat timing and the targets are in run r09 with the top.
