Release 1.2 from a clean checkout
=================================

``make signoff JOBS=8 RELEASE=1`` ran in a fresh clone of commit ``2cdece4`` ("Record the top's area
recovery (run r16) and describe release 1.2") with an empty build folder. It rebuilt every level
of the base revision from RTL to GDS and views, built the metal-only ECO revision on the routed
base bank, ran every sign-off of both revisions with ``--release``, then the project's own checks
and the hand-off of both revisions. It took 52 minutes, and all 18 steps passed.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Step
     - Result
     - Note
   * - Bank to GDS and views, dry run of the ECO's mapping, chain check, final check
     - pass
     - 80 s
   * - Search-and-reorder partition to GDS and views, chain check, final check
     - pass
     - 91 s
   * - Top to GDS, chains ordered along the tree, chain check, final check and feed points
     - pass
     - 66 s
   * - ``signoff run signoff/lookup_bank.toml --release``
     - SIGNOFF PASS
     - 29 passed, record within 2%
   * - ``signoff run signoff/search_reorder.toml --release``
     - SIGNOFF PASS
     - 29 passed
   * - ``signoff run signoff/route_lookup.toml --release``
     - SIGNOFF PASS
     - 30 passed, levels included
   * - ECO revision: patch, metal-only layout, views, equivalence, shift
     - pass
     - 80 s
   * - ``signoff run signoff/lookup_bank_eco.toml --release``
     - SIGNOFF PASS
     - 30 passed, frozen (``base_layers``) and goals included
   * - ``signoff run signoff/route_lookup_eco.toml --release``
     - SIGNOFF PASS
     - 31 passed, with the open row of ``signoff/pending``
   * - Flat timing under the top's hand-off SDC, base and ECO banks
     - pass
     - +53.6 ps setup, +30.6 and +8.5 ps hold at SS and FF, both revisions
   * - Reference pins of the top's port budgets
     - pass
     -
   * - Utilization, channels, SLVT share, IR-drop split
     - pass
     -
   * - Placed cells by cause, buffers by bus, hold buffers ahead of scan inputs
     - pass
     - 11,732 placed at the top, 106 hold buffers ahead of a scan input
   * - Four-state check after reset, base and ECO banks
     - pass
     -
   * - Own checks on their failing cases
     - pass
     - targets, cell count, buffer table, hold-buffer count, four-state, feed points, flat, hand-off
       manifest, SDC and port slack, spare map, reference table, chain checks
   * - Hand-off views of both revisions
     - pass
     - chain and spare lists, every port's slack with CRPR

The verdicts::

    SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lookup_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup-eco: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs and GDS of every level of both revisions were byte-identical to those of run r16,
and those of the bank, ``search_reorder`` and the ECO bank to those of run r15 (release 1.1). Every
``record`` check lay within 2% of ``runs/signoff.csv``.

The run used 8 jobs on this machine. ``make ci`` ran in another fresh clone of ``2cdece4`` at the
same time, from ``.ci/run`` with an empty home folder and 4 jobs, and passed 13 of 13 steps in
9.4 minutes. Commits after ``2cdece4`` change documents only.
