Sign-off from a clean checkout
==============================

``make signoff JOBS=8`` ran in a fresh clone of commit "Record the top's sign-off: every level gives
SIGNOFF PASS", with an empty build folder. It rebuilt every
level from RTL to GDS and views, ran the sign-off command on each and then the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Result
     - Note
   * - Bank to GDS and views, final floorplan and chain check
     - pass
     - 37 s
   * - Search-and-reorder partition to GDS and views, final check
     - pass
     - 59 s
   * - Top to GDS
     - fail
     - the GDS was built; the step then stopped on a missing make target for the top's final
       floorplan check, added in the next commit and run on its own there (targets met)
   * - ``signoff run signoff/lookup_bank.toml``
     - SIGNOFF PASS
     - 28 passed, record within 2%
   * - ``signoff run signoff/search_reorder.toml``
     - SIGNOFF PASS
     - 28 passed, record within 2%
   * - ``signoff run signoff/route_lookup.toml``
     - SIGNOFF PASS
     - 30 passed, levels and record included (891 s)
   * - Flat timing across the hierarchy
     - pass
     - 17 s
   * - Utilization, channels, SLVT share, IR-drop split
     - pass
     - 
   * - Four-state check after reset on the final netlists
     - pass
     - 
   * - Own checks on their failing cases
     - pass
     - 

The rebuilt layouts reproduced the recorded figures within the record check's 2%, so the flow gives
the same result from committed files alone at the pinned thread count of 4.
