Spare cells in every level
==========================

Every level was rebuilt from its placement with the spare clusters of the specification, section
Spare cells: 20 clusters and 12 spare flops in the bank (372 cells), 24 clusters in
``search_reorder`` (432) and 12 at the top (216). The outlines are those of release 1.0. The flow
runs at 6 threads, and a rebuild from the same inputs gave byte-identical layouts.

Placed trial with spare flops
-----------------------------

Before the levels were routed, the sign-off command's ``equiv``, ``rtl`` and ``structure`` ran on
the bank's placed and stitched layout (``scan.def``), with the twelve spare flops on the chains::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 16 s
    PASS  rtl          7 of 7 items passed, 166 s
            note: not a full proof: 640 of 7931 compare points rest on 20000 random cycles
            (u_level5.u_sram.u_macro/addr_in[0], ... and 637 more)

``equiv`` left no point unproved (its ``points.txt`` was empty). ``rtl`` listed 82 SRAM inputs and
558 result-buffer and stage registers, none of them a spare flop, against 636 of 7919 on the
release-1.0 bank. The twelve added compare points are the spare flops. The equivalence tool proved
the placed netlist with its spares equal to the RTL (``lookup_bank.equiv``, exit 0). The spare flops
were therefore kept.

Placement and routing
---------------------

The ECO's mapping was run as a dry run on the placed bank (``lookup_bank.spare-map-place``) and on
the routed one (``lookup_bank.spare-map``, a step of ``lookup_bank.final``). Every one of the 18
functions found a free spare of its own cell within 20 um, at most 7.3 um away on the placement and
11.0 um on the routed bank. ``lookup_bank.spare-map-selftest`` takes out the three clusters that
the routed dry run used for level 3 and sees it fail::

    eco_patch: level u_level3 has no free OAI21x1_ASAP7_75t_L within 20 um of (29.2, 65.4) for eco_cell_13

The first top had a 6 x 2 grid, which put two clusters in each of the west and east strips among
the key and result port buffers. The flow's worst key input closed at +6.8 ps at SS. A 4 x 3 grid
moves the clusters to the four channels and the south and north strips, and the same path then
closed at +50.0 ps.

That top failed one check of its sign-off run::

    FAIL  electrical   11 of 13 items passed, 74 s
            fail slew/func/SS: 1 pins over; worst u_bank1/test_mode 0.2143 ns (at most 0.214)

``test_mode`` runs from its port over the partitions to their unbuffered ``test_mode`` pins (26 fF
each). Both modes hold ``test_mode`` constant, and design repair passes over a net under a
constant, while sign-off reads the slew of every net. A 10% slew margin in the repair after global
routing read 220.4 ps there, and releasing the constant for the repair after the clock tree alone
read 214.3 ps again, as the routed wire came out longer than the placement's estimate. The flow now repairs the ports that
``repair_constant_ports`` names (``test_mode`` at the top) with their case analysis released,
after the clock tree and after global routing, and keeps the 10% margin at the top. The
partitions name no port and keep no margin, and their layouts came out byte-identical.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lookup_bank``
     - ``search_reorder``
     - Top
   * - Setup at SS, flow / sign-off (release 1.0 sign-off)
     - +60.2 / +66.4 ps (+51.2)
     - +53.6 / +67.9 ps (+45.2)
     - +8.7 / +20.5 ps (+58.5)
   * - Hold at FF, flow / sign-off (release 1.0 sign-off)
     - +13.3 / +11.2 ps (+12.6)
     - +10.9 / +11.6 ps (+4.6)
     - +27.8 / +23.0 ps (+19.9)
   * - Placed cells, spares included
     - 11,418
     - 41,505
     - 18,119
   * - Utilization without / with spares
     - 52.1% / 52.4%
     - 54.0% / 54.3%
     -
   * - Die area (goal)
     - 11,707 um2 (11,800)
     - 12,725 um2 (12,850)
     - 78,817 um2 (79,600)

An earlier version of this table gave the top 19,019 placed cells, a count taken from an earlier
top of this record. The released top has 18,119, as the sign-off command's ``placed_cells`` and
``make cell-causes`` on the release build give (5,414 repair and 7,281 hold buffers).

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS on ``lookup_bank``, ``search_reorder`` and
``route_lookup``::

    SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS search_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop is 1.40% on ``VDD`` and 1.44% on ``VSS`` against its 1.5% share, as in release 1.0,
and the partitions' 0.18% (bank) and 0.27% (``search_reorder``). Flat timing across the hierarchy
(``make flat``) gives +33.1 ps of setup at SS and +32.4 ps and +11.9 ps of hold at SS and FF,
against +33.7, +20.1 and +11.1 ps in release 1.0.

The top's setup fell from +58.5 to +20.5 ps. Its worst path is a key input
(``key0_data[15]`` into ``u_key_input0``), which carries seven hold buffers (about 160 ps) of the
top's 40 ps hold margin ahead of two repair buffers over ``u_bank0``. The margin's hold buffers
on the key inputs move from run to run with the placement around them: the tops of this record
closed the same path at +6.8, +50.0, +47.8, +49.5 and +8.7 ps in the flow. The margin and its
cause are listed for a later release (run r12).

The ECO top's frozen check was tried again with the base top's routed DEF as its start, on the
release-1.0 build, with ``files.def`` first the same file and then the ECO top's byte-identical
copy. Sign-off 1.6d refused both::

    ERROR frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself

The row ``eco_top_frozen_layout`` therefore stays in ``signoff/pending``.

Not run
-------

The placed trial ran only ``equiv``, ``rtl`` and ``structure``. The equivalence tool's own proof of
the placed netlist with spares ran on the bank alone, as CI runs it; ``search_reorder`` and the top
were proved by the sign-off command's ``equiv`` and ``rtl`` in their runs.
