Release 2.0 from a clean checkout
=================================

``make signoff JOBS=8 RELEASE=1`` ran in a fresh clone of commit ``7b00ae5`` ("Describe release 2.0
at 909 ps: run r18, specification, integration notes and design review") with an empty build
folder. It rebuilt every level of the base revision from RTL to GDS and views at 909 ps, built the
metal-only ECO revision on the routed base bank, ran every sign-off of both revisions with
``--release``, then the project's own checks and the hand-off of both revisions. It took 74 minutes,
and all 18 steps passed.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Step
     - Result
     - Note
   * - Bank to GDS and views, dry run of the ECO's mapping, chain check, final check
     - pass
     - 95 s, 18 functions on 18 spares
   * - Search-and-reorder partition to GDS and views, chain check, final check
     - pass
     - 120 s
   * - Top to GDS, chains ordered along the tree, chain check, final check and feed points
     - pass
     - 110 s
   * - ``signoff run signoff/lookup_bank.toml --release``
     - SIGNOFF PASS
     - 29 passed, record within 2%
   * - ``signoff run signoff/search_reorder.toml --release``
     - SIGNOFF PASS
     - 29 passed
   * - ``signoff run signoff/route_lookup.toml --release``
     - SIGNOFF PASS
     - 30 passed, levels and goals included
   * - ECO revision: patch, metal-only layout, views, equivalence, shift
     - pass
     -
   * - ``signoff run signoff/lookup_bank_eco.toml --release``
     - SIGNOFF PASS
     - 30 passed, frozen (``base_layers``) and goals included
   * - ``signoff run signoff/route_lookup_eco.toml --release``
     - SIGNOFF PASS
     - 31 passed, with the open row of ``signoff/pending``
   * - Flat timing under the top's hand-off SDC, base and ECO banks
     - pass
     - +15.9 ps setup, +23.5 and +8.7 ps hold at SS and FF, both revisions
   * - Reference pins of the top's port budgets
     - pass
     -
   * - Utilization, channels, SLVT share, IR-drop split
     - pass
     -
   * - Placed cells by cause, buffers by bus, hold buffers ahead of scan inputs
     - pass
     - 12,125 placed at the top, 140 hold buffers ahead of a scan input
   * - Four-state check after reset, base and ECO banks
     - pass
     -
   * - Own checks on their failing cases
     - pass
     - targets, cell count, buffer table, hold-buffer count, four-state, feed points, flat, hand-off
       manifest, SDC and port slack, spare map, reference table, chain checks
   * - Hand-off views of both revisions
     - pass
     - the 909 ps views, chain and spare lists, every port's slack with CRPR

The verdicts::

    SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lookup_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup-eco: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs and GDS of every level of both revisions were byte-identical to those of run r18,
and every ``record`` check lay within 2% of ``runs/signoff.csv``. The ECO top's ``frozen`` check
passed on its netlist start, and its layout start stays the open row ``eco_top_frozen_layout``.

``.ci/run`` ran in another fresh clone of ``7b00ae5`` at the same time, with an empty home folder
and 4 jobs, and passed 13 of 13 steps in 14 minutes. Commits after ``7b00ae5`` change documents
only.
