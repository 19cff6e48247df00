Top at 32 ranges
================

The top was placed and routed again on the 646-row partitions of run r08. The die is
397.032 x 198.516 um, exactly 2:1, with channels of 9.77 to 9.99 um. Four runs decided something.

.. image:: images/route_lookup.png
   :alt: routed top at 32 ranges, four banks and the search-and-reorder partition in one row

The picture is the routed top of the last run, drawn by ``flow/scripts/picture.tcl`` from
``build/route_lookup/final.def`` at 0.5 um a pixel.

First route: shorts at the search partition's sides
---------------------------------------------------

The first detailed route did not close, and extraction stopped on the shorts::

    [WARNING DRT-9910] 73 violations are left after 6 rounds; this layout does not close.
    [ERROR RCX-0577] 22 faults of the layout; no parasitics are kept.

Every marker lay at x = 161 or 235 um, the west and east edges of ``u_search``: 38 spacing, 22
shorts and 13 end-of-line markers on M5 and M6 against ``VDD`` and ``VSS``. The top's M6 strap pairs
ended at the partition's edge, and where one stood on the level of an M6 side pin the pin had no
way out. The macro grid of the search partition now has a halo of 1 um on its west and east sides, so
the top's straps below M7 stop short of them (2 to 3 um as built) and every pin can turn there. The
next route ended with no violation.

First sign-off: drop at the banks' middle row
---------------------------------------------

The first ``signoff run`` of the routed top failed ``ir``::

    fail drop/VDD: 2.6697 % (at most 1.5), 18.7 mV at u_bank0 (42.016, 99.306)
    fail drop/VSS: 2.7887 % (at most 1.5), 19.5 mV at u_bank0 (41.824, 99.306)

y = 99.306 um is the banks' middle row (12.096 + 174.42 / 2), where the sign-off command feeds a
partition's current into its pins. The M6 pair had a fixed offset of 4.335 um, fitted at 627 rows,
and at 646 rows it stood about 2 um from that row. The feed points in the committed settings were
also those of the 16-range die. The top floorplan now derives the offset from the placed banks'
middle row, and steps the M6 pitch down from 5.4 um until every strap clears the bank pin rows by
1.1 um. At 646 rows no offset at 5.4 um keeps both rules, and 5.3 um leaves 1.718 um. The flow now
writes the feed points from the bump pitch and pad and the die it builds. That run also failed
``record``, as latency, cycles, slack and area had moved from the 16-range figures.

A second sign-off with the derived grid was stopped during its deck checks. The partitions had been
rebuilt by the shared floorplan script with the same DEF but a GDS that differed in its timestamps,
so the top no longer found their sign-off runs and counted them only by their Liberty power. The
GDS merge now writes no timestamps, and both partitions were signed off again (same figures as in
r08).

Flat timing: port budgets against the block's mean arrival
-----------------------------------------------------------

``make flat`` on the routed hierarchy then failed hold on the key inputs, first at FF and, after
the top's hold margin went from 15 to 25 ps, at SS::

    -1.3  key0_data[31] -> u_key_input0.port_data[31]$_DFF_P_/D      (FF, margin 15 ps)
    -5.4  key1_data[37] -> u_key_input1.port_data[37]$_DFF_P_/D      (SS, margin 25 ps)

The same SS path had +21.2 ps at the top alone. Both read the same data path (87 ps) and capture
clock (408.5 ps). The input delay counts from the mean clock arrival of the level's registers, which
at the top alone are its own 2,252, and in flat timing every register of the block. The partitions'
registers pull that mean early, and the reference arrived 26.6 ps earlier. The top now repairs hold
to 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Margin 15 ps
     - Margin 25 ps
     - Margin 40 ps
   * - Top alone, hold at SS / FF (flow)
     - 10.4 / 4.6 ps
     - 21.2 / 9.9 ps
     - 45.9 / 20.9 ps
   * - Top alone, setup at SS (flow)
     - +86.5 ps
     - +79.7 ps
     - +47.5 ps
   * - Flat hold at SS / FF
     - not measured / -1.3 ps
     - -5.4 / +4.2 ps
     - +20.1 / +11.1 ps
   * - Flat setup at SS
     - +33.7 ps
     - +33.7 ps
     - +33.7 ps

The flat run at 15 ps stopped on the FF miss, so this record had no SS figure for it at first.
Run r12 measured -16.3 ps there.

Result
------

The last sign-off run gave SIGNOFF PASS with ``--record``, all 29 checks that apply, levels
included::

    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=78817 ... power_mw=188.69 ... setup_slack_ns=0.058452 hold_slack_ns=0.019921

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 16 ranges (r06)
     - 32 ranges
   * - Setup at SS, sign-off
     - +60.1 ps
     - +58.5 ps
   * - Hold at FF, sign-off
     - +13.2 ps
     - +19.9 ps
   * - Static drop, VDD / VSS (limit 1.5%)
     - 1.42% / 1.44%
     - 1.40% / 1.44%
   * - Flat setup / hold
     - +32.2 / +6.4 ps
     - +33.7 / +11.1 ps
   * - Power at TT, workload
     - 186.8 mW
     - 188.7 mW
   * - Placed cells of the top's own logic
     - 16,004
     - 18,950

The worst flat setup path lies inside ``u_search`` (+33.7 ps), and the worst flat hold inside
``u_search`` too (+11.1 ps at FF). The top's drop keeps its thin margin of 0.06 points on ``VSS``.
Utilization, channels and the SLVT share pass ``make targets`` (channels 9.77 to 9.99 um, SLVT
4.4% at the top, 18,950 placed cells with the hold buffers of the 40 ps margin).
