Release 1.0 from a clean checkout
=================================

``make signoff JOBS=8 RELEASE=1`` ran in a fresh clone of commit ``db0d397`` ("Pin the flow to 6
threads and let make signoff apply the release bars") with an empty build folder. It rebuilt every
level of the base revision from RTL to GDS and views, built the ECO revision on the routed base
bank, ran every sign-off of both revisions with ``--release``, then the project's own checks and
the hand-off of both revisions. It took 55 minutes, and all 16 steps passed.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Step
     - Result
     - Note
   * - Bank to GDS and views, final floorplan and chain check
     - pass
     - 31 s
   * - Search-and-reorder partition to GDS and views, final check
     - pass
     - 90 s
   * - Top to GDS, final check and feed points
     - pass
     - 63 s
   * - ``signoff run signoff/lookup_bank.toml --release``
     - SIGNOFF PASS
     - 29 passed, record within 2%
   * - ``signoff run signoff/search_reorder.toml --release``
     - SIGNOFF PASS
     - 28 passed
   * - ``signoff run signoff/route_lookup.toml --release``
     - SIGNOFF PASS
     - 30 passed, levels included
   * - ECO revision: patch, layout, views, equivalence, shift
     - pass
     - 91 s, 18 cells added, equivalence exit 0
   * - ``signoff run signoff/lookup_bank_eco.toml --release``
     - SIGNOFF PASS
     - 30 passed, frozen and goals included
   * - ``signoff run signoff/route_lookup_eco.toml --release``
     - SIGNOFF PASS
     - 31 passed, with the open row of ``signoff/pending``
   * - Flat timing, base and ECO banks
     - pass
     - +33.7 ps setup, +11.1 ps hold, both
   * - Utilization, channels, SLVT share, IR-drop split
     - pass
     - 
   * - Four-state check after reset, base and ECO banks
     - pass
     - 
   * - Own checks on their failing cases
     - pass
     - floorplan, targets, four-state, feed points, flat, hand-off manifest
   * - Hand-off views of both revisions
     - pass
     - ``build/handoff/base`` and ``build/handoff/eco``

The final DEFs of the bank, the top and the ECO bank were byte-identical to those of runs r08 to
r10, and every sign-off figure equal to the recorded one (for example the top's setup
``0.058452`` ns and hold ``0.019921`` ns), so the flow rebuilds its results from committed files at
its pinned 6 threads.

The sign-off command gives ``--release`` verdicts with the one row of ``signoff/pending``
(``eco_top_frozen_layout``, a ``tool:`` row) open. The ECO top's moved cells, placement, wires, pins
and outline rest on the project's own comparison, not on the command's ``frozen`` check.

``make ci`` passed 13 of 13 in another fresh clone of the same commit, with an empty ``HOME`` and
``JOBS=4``, in 10 minutes.
