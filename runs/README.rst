Runs
====

One row for each run that decided something. Slack is setup at SS in function mode, at 1,000 ps
up to run r17 and at 909 ps from run r18, unless the row says otherwise; placement rows use ideal clocks. The records beside this file give the
failing paths, the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 10 8 10 10

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - lookup_bank
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - `r01_outlines.rst`_
   * - r02
     - route_lookup
     - place
     - -86.9
     - -561.5
     - 
     - 
     - 
     - 
     - `r02_reset_bypass.rst`_
   * - r03
     - lookup_bank
     - place
     - +55.0
     - 0
     - 
     - 
     - 
     - 5,935
     - 
   * - r03
     - search_reorder
     - place
     - +76.4
     - 0
     - 
     - 
     - 
     - 4,611
     - 
   * - r03
     - route_lookup
     - place
     - +132.7
     - 0
     - 
     - 
     - 
     - 58,851
     - `r02_reset_bypass.rst`_
   * - r04
     - route_lookup, partitions
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `r04_mutants.rst`_
   * - r05
     - lookup_bank
     - sign-off
     - +78.4
     - 0
     - +13.1
     - 0
     - 0
     - 1,828
     - `r05_partitions_routed.rst`_
   * - r05
     - search_reorder
     - sign-off
     - +65.7
     - 0
     - +13.1
     - 0
     - 0
     - 4,394
     - `r05_partitions_routed.rst`_
   * - r06
     - route_lookup
     - sign-off
     - +60.1
     - 0
     - +13.2
     - 0
     - 0
     - 1,975
     - `r06_top_routed.rst`_
   * - r07
     - every level
     - make signoff
     - 
     - 
     - 
     - 
     - 
     - 
     - `r07_clean_signoff.rst`_
   * - r08
     - lookup_bank
     - sign-off
     - +51.2
     - 0
     - +12.6
     - 0
     - 0
     - 1,810
     - `r08_partitions_32.rst`_
   * - r08
     - search_reorder
     - sign-off
     - +45.2
     - 0
     - +4.6
     - 0
     - 0
     - 6,293
     - `r08_partitions_32.rst`_
   * - r09
     - route_lookup
     - route
     - 
     - 
     - 
     - 0
     - 73
     - 
     - `r09_top_32.rst`_
   * - r09
     - route_lookup
     - sign-off, fixed M6 offset
     - +34.8
     - 0
     - +8.6
     - 0
     - 0
     - 1,949
     - `r09_top_32.rst`_
   * - r09
     - route_lookup
     - sign-off
     - +58.5
     - 0
     - +19.9
     - 0
     - 0
     - 2,284
     - `r09_top_32.rst`_
   * - r10
     - lookup_bank, ECO
     - sign-off
     - +50.9
     - 0
     - +12.7
     - 0
     - 0
     - 1,811
     - `r10_eco.rst`_
   * - r10
     - route_lookup, ECO
     - sign-off
     - +58.5
     - 0
     - +19.9
     - 0
     - 0
     - 2,284
     - `r10_eco.rst`_
   * - r11
     - every level, both revisions
     - make signoff, release
     - 
     - 
     - 
     - 
     - 
     - 
     - `r11_release.rst`_
   * - r12
     - route_lookup
     - route, hold margin 15 ps
     - +86.5
     - 0
     - +4.6 (flat -16.3 at SS)
     - 
     - 0
     - 
     - `r12_top_sizing.rst`_
   * - r13
     - route_lookup
     - route, 6 x 2 spare grid
     - +6.8 (flow)
     - 0
     - 
     - 
     - 
     - 
     - `r13_spares.rst`_
   * - r13
     - route_lookup
     - sign-off, test_mode slew
     - +54.3
     - 0
     - +22.1
     - 0
     - 0
     - 2,280
     - `r13_spares.rst`_
   * - r13
     - lookup_bank
     - sign-off, spares
     - +66.4
     - 0
     - +11.2
     - 0
     - 0
     - 1,835
     - `r13_spares.rst`_
   * - r13
     - search_reorder
     - sign-off, spares
     - +67.9
     - 0
     - +11.6
     - 0
     - 0
     - 6,345
     - `r13_spares.rst`_
   * - r13
     - route_lookup
     - sign-off, spares
     - +20.5
     - 0
     - +23.0
     - 0
     - 0
     - 2,221
     - `r13_spares.rst`_
   * - r14
     - lookup_bank, ECO
     - sign-off, metal only
     - +66.2
     - 0
     - +11.4
     - 0
     - 0
     - 1,835
     - `r14_metal_eco.rst`_
   * - r14
     - route_lookup, ECO
     - sign-off
     - +20.5
     - 0
     - +23.0
     - 0
     - 0
     - 2,221
     - `r14_metal_eco.rst`_
   * - r15
     - every level, both revisions
     - make signoff, release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - `r15_release_1_1.rst`_
   * - r16
     - route_lookup
     - route, 15 ps, typed latency
     - +65.2 (flow)
     - 0
     - +13.5
     - 
     - 
     - 
     - `r16_top_area.rst`_
   * - r16
     - route_lookup
     - route, placement density 0.50
     - +48.9 (flow)
     - 0
     - +6.1
     - 
     - 
     - 
     - `r16_top_area.rst`_
   * - r16
     - route_lookup
     - sign-off, release 1.2 top
     - +82.0
     - 0
     - +7.6
     - 0
     - 0
     - 1,651
     - `r16_top_area.rst`_
   * - r16
     - route_lookup, ECO
     - sign-off
     - +82.0
     - 0
     - +7.6
     - 0
     - 0
     - 1,651
     - `r16_top_area.rst`_
   * - r17
     - every level, both revisions
     - make signoff, release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - `r17_release_1_2.rst`_
   * - r18
     - every level, release 1.2 layouts
     - timing at 909 ps
     - -37.4 (flow)
     - -7,100.9 (flat)
     - +8.5 (flat)
     - 
     - 
     - 
     - `r18_release_2_0.rst`_
   * - r18
     - lookup_bank
     - sign-off at 909 ps
     - +55.2
     - 0
     - +12.6
     - 0
     - 0
     - 1,870
     - `r18_release_2_0.rst`_
   * - r18
     - search_reorder
     - sign-off at 909 ps, field-tree compare
     - +44.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,448
     - `r18_release_2_0.rst`_
   * - r18
     - route_lookup
     - sign-off at 909 ps, 8 x 8 M8-M9 vias, ICGx1 fabric gates
     - +23.7
     - 0
     - +11.0
     - 0
     - 0
     - 1,709
     - `r18_release_2_0.rst`_
   * - r18
     - route_lookup
     - route, placement density 0.50, ICGx1 fabric gates
     - +17.3 (flow)
     - 0
     - 
     - 
     - 
     - 
     - `r18_release_2_0.rst`_
   * - r18
     - route_lookup
     - sign-off at 909 ps, release 2.0 top
     - +16.4
     - 0
     - +10.8
     - 0
     - 0
     - 1,694
     - `r18_release_2_0.rst`_
   * - r18
     - lookup_bank, ECO
     - sign-off at 909 ps
     - +55.0
     - 0
     - +12.4
     - 0
     - 0
     - 1,870
     - `r18_release_2_0.rst`_
   * - r18
     - route_lookup, ECO
     - sign-off at 909 ps
     - +16.4
     - 0
     - +10.8
     - 0
     - 0
     - 1,694
     - `r18_release_2_0.rst`_
   * - r19
     - every level, both revisions
     - make signoff, release 2.0
     - 
     - 
     - 
     - 
     - 
     - 
     - `r19_release_2_0_clean.rst`_
   * - r21
     - search_reorder
     - route, release 2.1 gates
     - +40.5
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 6031
     - `r21_search_hold.rst`_
   * - r20a
     - every level
     - sign-off power and ir, release 2.0, key window
     - 
     - 
     - 
     - 
     - 
     - 
     - `r20_release_2_1.rst`_
   * - r22
     - lookup_bank
     - sign-off, gated
     - +75.0
     - 0
     - +9.5
     - 0
     - 0
     - 1,781
     - `r20_release_2_1.rst`_
   * - r22
     - search_reorder
     - sign-off, gated
     - +48.4
     - 0
     - +8.1
     - 0
     - 0
     - 5,507
     - `r20_release_2_1.rst`_
   * - r22
     - route_lookup
     - sign-off, gated (record checks)
     - +19.2
     - 0
     - +11.4
     - 0
     - 0
     - 1,800
     - `r20_release_2_1.rst`_
   * - r23
     - route_lookup
     - sign-off, clean checkout
     - +19.2
     - 0
     - +11.4
     - 0
     - 84
     - 1,800
     - `r20_release_2_1.rst`_
   * - r24
     - search_reorder
     - sign-off, straps joined by cuts
     - +42.8
     - 0
     - +5.7
     - 0
     - 0
     - 5,509
     - `r20_release_2_1.rst`_
   * - r24
     - route_lookup
     - sign-off
     - +2.9
     - 0
     - +14.1
     - 0
     - 0
     - 1,801
     - `r20_release_2_1.rst`_
   * - r25
     - all five levels
     - sign-off, clean checkout of release 2.1
     - +2.9
     - 0
     - +14.1
     - 0
     - 0
     -
     - `r20_release_2_1.rst`_
   * - r26a
     - lookup_bank
     - sign-off, outline of release 2.2
     - +73.9
     - 0
     - +0.96
     - 0
     - 0
     - 1,733
     - `r26_release_2_2.rst`_
   * - r26a
     - search_reorder
     - route, outline of release 2.2 (flow)
     - +49.4
     - 0
     - +12.0
     - 0
     - 0
     - 6,113
     - `r26_release_2_2.rst`_
   * - r26b
     - route_lookup
     - global route, key floor 10 ps (flow)
     - +1.6 (key)
     -
     -
     - 0
     -
     -
     - `r26_release_2_2.rst`_
   * - r26c
     - route_lookup
     - tree stage, key floor (flow)
     - +1.2 (key)
     -
     -
     -
     -
     -
     - `r26_release_2_2.rst`_
   * - r26j
     - lookup_bank
     - sign-off
     - +73.9
     - 0
     - +14.7
     - 0
     - 0
     - 1,735
     - `r26_release_2_2.rst`_
   * - r26j
     - search_reorder
     - sign-off
     - +56.8
     - 0
     - +14.2
     - 0
     - 0
     - 5,591
     - `r26_release_2_2.rst`_
   * - r26j
     - route_lookup
     - sign-off
     - +22.9
     - 0
     - +13.4
     - 0
     - 0
     - 1,807
     - `r26_release_2_2.rst`_
   * - r26j
     - lookup_bank_eco
     - sign-off
     - +74.4
     - 0
     - +14.7
     - 0
     - 0
     -
     - `r26_release_2_2.rst`_
   * - r26j
     - route_lookup_eco
     - sign-off
     - +22.9
     - 0
     - +13.4
     - 0
     - 0
     -
     - `r26_release_2_2.rst`_
   * - r27
     - all five levels
     - sign-off, clean checkout of release 2.2
     - +22.9
     - 0
     - +13.4
     - 0
     - 0
     -
     - `r26_release_2_2.rst`_
   * - r26k
     - route_lookup
     - route, density 0.50 (flow)
     - +18.4
     - 0
     - +15.1
     - 0
     - 0
     -
     - `r26_release_2_2.rst`_
   * - r28a
     - lookup_bank (square)
     - route, 2:1 budgets (flow)
     - +42.1
     - 0
     - +15.1
     - 0
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28a
     - search_reorder (square)
     - clock tree (flow), buffers at the edges, stopped at 14.1 ps of advance
     - 
     - 
     - 
     - 
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28b
     - search_reorder (square)
     - global route, buffers in the middle, stopped
     - 
     - 
     - 
     - 1,414 nets, 1,089 tracks
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28c
     - search_reorder (square)
     - global route, buffers at the thirds, stopped
     - 
     - 
     - 
     - 1,279 nets, 1,049 tracks
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28d
     - search_reorder (square)
     - route, clock gates fenced (flow)
     - +27.4
     - 0
     - +15.0
     - 0
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28e
     - lookup_bank (square)
     - route, square budgets (flow)
     - +52.0
     - 0
     - +15.1
     - 0
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28g
     - route_lookup (square)
     - route (flow), key inputs +14.4 at global route
     - +13.7
     - 0
     - +13.2
     - 0
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r28h
     - lookup_bank-square
     - sign-off
     - +56.4
     - 0
     - +14.6
     - 0
     - 0
     - 1,771
     - `r28_release_2_3.rst`_
   * - r28h
     - search_reorder-square
     - sign-off
     - +33.8
     - 0
     - +13.4
     - 0
     - 0
     - 5,584
     - `r28_release_2_3.rst`_
   * - r28h
     - route_lookup-square
     - sign-off
     - +17.3
     - 0
     - +12.1
     - 0
     - 0
     - 1,695
     - `r28_release_2_3.rst`_
   * - r28h
     - lookup_bank-square-eco
     - sign-off
     - +56.3
     - 0
     - +14.6
     - 0
     - 0
     - 
     - `r28_release_2_3.rst`_
   * - r28h
     - route_lookup-square-eco
     - sign-off
     - +17.3
     - 0
     - +12.1
     - 0
     - 0
     - 
     - `r28_release_2_3.rst`_
   * - r29
     - both products, ten levels
     - sign-off, clean checkout of release 2.3, 45 of 45 steps in 8,499 s
     - +17.3
     - 0
     - +12.1
     - 0
     - 0
     - 
     - `r28_release_2_3.rst`_
   * - r30
     - CI
     - fresh clone, 4 jobs, 18 of 18 steps in 1,049 s (shared machine) and 1,004 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `r28_release_2_3.rst`_
   * - r31a
     - route_lookup (release 2.3 rebuilt)
     - tree stage, key inputs
     - +20.2
     - 
     - 
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31b
     - route_lookup
     - tree stage stopped, key1_data[6]
     - -8.2
     - 
     - 
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31b
     - route_lookup-square
     - global route stopped, key0_valid
     - +7.4
     - 
     - 
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31c
     - route_lookup
     - route, key registers at their pins' height
     - +25.6
     - 0
     - +15.0
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31c
     - route_lookup-square
     - route, key registers at their pins' height
     - +22.6
     - 0
     - +14.7
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31d
     - both products, ten levels
     - sign-off suite, 43 of 47 steps (tops failed record only)
     - +23.0
     - 0
     - +10.9
     - 0
     - 0
     - 
     - `r31_release_2_4.rst`_
   * - r31e
     - route_lookup
     - tree stage stopped, pins placed as exact shapes
     - -8.5
     - 
     - 
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r31f
     - route_lookup
     - sign-off, releases' pins
     - +33.6
     - 0
     - +14.5
     - 0
     - 0
     - 1,799
     - `r31_release_2_4.rst`_
   * - r31f
     - route_lookup-square
     - sign-off, releases' pins
     - +16.8
     - 0
     - +12.2
     - 0
     - 0
     - 1,693
     - `r31_release_2_4.rst`_
   * - r31f
     - route_lookup-eco
     - sign-off
     - +33.6
     - 0
     - +14.5
     - 0
     - 0
     - 
     - `r31_release_2_4.rst`_
   * - r31f
     - route_lookup-square-eco
     - sign-off
     - +16.8
     - 0
     - +12.2
     - 0
     - 0
     - 
     - `r31_release_2_4.rst`_
   * - r31g
     - CI
     - fresh clone of release 2.4, 4 jobs, 18 of 18 steps in 872 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `r31_release_2_4.rst`_
   * - r32a
     - route_lookup (RTL)
     - node-write timing bench, on the RTL and on the fault
     - 
     - 
     - 
     - 
     - 
     - 
     - `r32_node_write_timing.rst`_
   * - r32b
     - CI
     - fresh clone, 4 jobs, 19 of 19 steps in 652 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `r32_node_write_timing.rst`_

Run r03 is the placement of commit "Remove the RTL assertions that judge state before reset" and
its successors up to the first clock-tree stage, with 4 threads. Area is the design area that the
placer reports for placement rows (cells and macros; the top counts the partitions as macros), and
the standard-cell area for sign-off rows. Sign-off rows give setup at SS and hold at FF from the
sign-off command's own extraction (runs ``lookup_bank``, ``search_reorder`` and ``route_lookup``,
recorded in ``signoff.csv``); DRC counts the router's markers and the kit deck's non-stock markers.

.. _r01_outlines.rst: r01_outlines.rst
.. _r02_reset_bypass.rst: r02_reset_bypass.rst
.. _r04_mutants.rst: r04_mutants.rst
.. _r05_partitions_routed.rst: r05_partitions_routed.rst
.. _r06_top_routed.rst: r06_top_routed.rst
.. _r07_clean_signoff.rst: r07_clean_signoff.rst
.. _r08_partitions_32.rst: r08_partitions_32.rst
.. _r09_top_32.rst: r09_top_32.rst
.. _r10_eco.rst: r10_eco.rst
.. _r11_release.rst: r11_release.rst
.. _r12_top_sizing.rst: r12_top_sizing.rst
.. _r13_spares.rst: r13_spares.rst
.. _r14_metal_eco.rst: r14_metal_eco.rst
.. _r15_release_1_1.rst: r15_release_1_1.rst
.. _r16_top_area.rst: r16_top_area.rst
.. _r17_release_1_2.rst: r17_release_1_2.rst
.. _r18_release_2_0.rst: r18_release_2_0.rst
.. _r19_release_2_0_clean.rst: r19_release_2_0_clean.rst
.. _r20_release_2_1.rst: r20_release_2_1.rst
.. _r21_search_hold.rst: r21_search_hold.rst
.. _r26_release_2_2.rst: r26_release_2_2.rst
.. _r28_release_2_3.rst: r28_release_2_3.rst
.. _r31_release_2_4.rst: r31_release_2_4.rst
.. _r32_node_write_timing.rst: r32_node_write_timing.rst
