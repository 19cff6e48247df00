Release 1.1 from a clean checkout
=================================

``make signoff JOBS=8 RELEASE=1`` ran in a fresh clone of commit ``1f88404`` ("Give the ECO's spare
use per cluster in run r14") with an empty build folder. It rebuilt every level of the base
revision with its spare cells from RTL to GDS and views, built the metal-only ECO revision on the
routed base bank, ran every sign-off of both revisions with ``--release``, then the project's own
checks and the hand-off of both revisions. It took 56 minutes, and all 16 steps passed. A first
start from commit ``256d3e7`` was stopped after ten minutes, when the hand-off spare list was
found to mark every spare flop used (fixed in ``28211ff``).

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Step
     - Result
     - Note
   * - Bank to GDS and views, dry run of the ECO's mapping, final check
     - pass
     - 104 s
   * - Search-and-reorder partition to GDS and views, final check
     - pass
     - 106 s
   * - Top to GDS, final check and feed points
     - pass
     - 85 s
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
     - 93 s, 0 cells added or moved, equivalence exit 0
   * - ``signoff run signoff/lookup_bank_eco.toml --release``
     - SIGNOFF PASS
     - 30 passed, frozen (``base_layers``) and goals included
   * - ``signoff run signoff/route_lookup_eco.toml --release``
     - SIGNOFF PASS
     - 31 passed, with the open row of ``signoff/pending``
   * - Flat timing, base and ECO banks
     - pass
     - +33.1 and +33.3 ps setup, +11.9 ps hold
   * - Utilization, channels, SLVT share, IR-drop split
     - pass
     -
   * - Four-state check after reset, base and ECO banks
     - pass
     -
   * - Own checks on their failing cases
     - pass
     - targets, cell count, four-state, feed points, flat, hand-off manifest and SDC,
       spare map
   * - Hand-off views of both revisions
     - pass
     - spare lists, SDC check within 1.48 ps

The verdicts::

    SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lookup_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS route_lookup-eco: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs and GDS of the bank, ``search_reorder``, the top, the ECO bank and the ECO top were
byte-identical to those of runs r13 and r14, and every ``record`` check lay within 2% of
``runs/signoff.csv``. The ECO bank's spare list marks 18 used and 354 free.

The run used 8 jobs on this machine. ``make ci`` ran in another fresh clone of ``256d3e7`` at the
same time, with 4 jobs, and passed 13 of 13 steps in 11 minutes. Commits after ``1f88404`` change
documents only.
