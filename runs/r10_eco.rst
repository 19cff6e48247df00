ECO revision
============

The ECO changes the bank's answer to an uncorrectable node error: the deepest match above the
failing level is returned, that level and every later one are masked, and ``partial`` is set
(specification, section The ECO; interface, section Result word). ``make eco`` applies
``eco/rtl.patch`` to a copy of the RTL, synthesizes it with the base's script and settings, and runs
the ECO stage on the routed base bank of run r08 (``build/lookup_bank/final.odb``).

Patch
-----

The match update feeds the next level's stage registers and, after level 5, every entry and result
register of both result buffers, so 483 register inputs take a new function. A first patch tool that
rebuilt each changed input needed 202 cells, over the limit of 200, and two earlier layouts of it
were not equivalent (111 points differed, where nets matched by random signatures parted only under a
long carry through the leaf adder). The patch tool now looks for the cut, the nets where the old and
new functions part, proves every net that it reuses with a SAT check against the patched netlist,
and bars any refuted choice and tries again::

    eco_patch: attempt 7, 483 inputs change, 26 cuts, 18 cells added, 1 claims refuted
    claims proved 551 of 551
    cells added 18 (OAI21x1 10, OR2x2 6, OA21x2 2), cells removed 10, pins rewired 26

One rewired gate input carries the 18 leaf bits of each level (two at level 3), and one carries the
leaf bits of all 306 result-buffer inputs after level 5. The masked ``corrected`` term and the
``partial`` term take three new gates a level.

Layout
------

The new cells were placed with every routed cell locked, the 77 changed nets were routed again and
the rest kept their wires. The router ended with no violation, no cell moved, no flop or clock
buffer was added, and the ECO bank's abstract is byte-equal to the base's (``lookup_bank_eco.abstract``),
so the top's routing stays valid. The ECO top keeps the base top's routed database and merges the ECO
bank's GDS.

Equivalence
-----------

The ECO netlist against the synthesized patched RTL, with the equivalence tool
(``build/lookup_bank_eco/reports/equiv_result.txt``)::

    exit status 0
    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; ... boxes, compared at their pins alone: 6

The sign-off command's ``equiv`` (against the same netlist) and ``rtl`` (against the patched RTL)
passed in the run below. The earlier failing layouts showed the check refusing a wrong patch.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base bank (r08)
     - ECO bank
     - Run
   * - Setup at SS
     - +51.2 ps
     - +50.9 ps
     - ``lookup_bank``, ``lookup_bank-eco``
   * - Hold at FF
     - +12.6 ps
     - +12.7 ps
     - same
   * - Cells added plus moved (goal at most 200)
     - 
     - 18
     - ``lookup_bank-eco`` (``frozen``, ``goals``)
   * - Throughput and latency on the final netlist
     - 2,000 keys per kcycle, 30 cycles
     - 2,000 keys per kcycle, 30 cycles
     - sign-off ``gatesim``

``signoff run signoff/lookup_bank_eco.toml --record`` gave::

    SIGNOFF PASS lookup_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check kept ports, pins, pin order, outline and clock tree against the base bank. The
testbench there is the ECO revision's (``eco/bench.patch``, ``eco/model.patch`` and the directed case
made again by the patched model), with the node-error runs, on the patched RTL and on the
synthesized and final ECO netlists.

The ECO top, with the base top's database and the ECO bank's views and GDS, gave::

    SIGNOFF PASS route_lookup-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its first run failed ``goals``, as a frozen check that starts from a netlist measures no moved
cells. The top's goal now bounds the added cells (0), and the moved ones stand in the open row
below.

The ECO netlist passes the shift simulation through all seven chains
(``lookup_bank_eco.scan-sim``), the four-state check after reset with the ECO banks in the top
(``make eco-xcheck``), and flat timing of the top with the ECO banks (``make eco-flat``: setup +33.7 ps,
hold +20.9 ps at SS and +11.1 ps at FF).

Open
----

The sign-off command's ``frozen`` check refuses a start that is the final layout itself, and the ECO
top is by design the base top's routed database unchanged. The ECO top's ``[frozen]`` starts from
the base top's netlist and keeps ports, netlist, clock tree and logic. Placement, wires, pins and
outline rest on the base top's own DEF and on the byte comparison of the bank's abstract. The row
``eco_top_frozen_layout`` stands in ``signoff/pending``.
