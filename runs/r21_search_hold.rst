Gated search partition: hold repair and routing
===============================================

Release 2.1 gates 8,253 of the partition's 8,681 flops behind 180 clock gates. On commit
``ec75d99`` (``make search_reorder.cts``, 4 threads) the tree stage began hold repair at
-52.2 ps and -47,159 ps of TNS at SS and -35.4 ps and -44,360 ps at FF
(``reports/cts_before_repair.txt``). Repair stopped at its buffer limit after 5,647 buffers
with 8.3 ps of hold at FF, under the 15 ps margin, and the route stage stopped at extraction on a
short between two port nets.

Cause
-----

The endpoints under the hold margin before repair were read from the tree-stage database with
the scan enable released, one worst path each, and classed by their start and end:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints at FF
     - TNS at FF (ps)
     - Endpoints at SS
     - TNS at SS (ps)
   * - Input port to register
     - 2,376
     - -38,827
     - 2,355
     - -39,338
   * - Scan shift, register to register
     - 5,772
     - -148
     - 52
     - 0
   * - Register to register
     - 1,017
     - -29
     - 0
     - 0
   * - Scan input port
     - 22
     - -500
     - 22
     - -811

The TNS comes from the key buffer entries (1,152 flops behind the key inputs) and the landing
slots (1,152 flops behind the bank result inputs), which lost their load multiplexers. The port
path is now a port buffer and a wire, while the minimum input delay still counts from the
reference register's early arrival and the capture clock takes the late derate:

.. code-block:: text

   153.2   u_boundaries.shadow_boundary[15].value[34]$_SDFF_PP0_/CLK   (reference, early)
   170.5 v input2084/Y (BUFx2_ASAP7_75t_L)
   172.8 v stream[0].u_key_buffer.entries[2][10]$_DFF_P_/D
   177.2   stream[0].u_key_buffer.entries[2][10]$_DFF_P_/CLK           (capture, late)
   189.8   data required time (8.0 uncertainty, 4.6 hold)
   -17.0   slack (VIOLATED)

These paths take about three buffers on each port net, and one buffer serves the net's four or
eight flops. The limit-stopped repair put 1,583 buffers on input ports, against 1,560 in release
2.0 (run r20a), so they set the TNS but not the rise in buffers. A load multiplexer kept in the
RTL would cost a cell for each of the 2,304 flops and would still leave the ports short of the
margin, so the RTL stays as it is.

The rise in buffers comes from the shift paths. The chains are stitched by location before the
tree exists, and 6,263 of the 8,659 flop-to-flop shift paths now join flops below two different
gates. Below the point where their clock paths part (about 55 ps from the port at FF) the early
and late derates stay, as common-path pessimism removal credits only the shared part. Of these
paths 5,440 lay under the margin (mean slack 9.3 ps), against 332 of the 2,396 paths within one
gate (mean 20.1 ps):

.. code-block:: text

   112.0 ^ u_boundaries.shadow_boundary[25].u_high_gate.u_cell/GCLK   (launch)
   148.7 ^ u_boundaries.shadow_boundary[25].value[39]$_SDFF_PP0_/CLK
   181.6 v u_boundaries.shadow_boundary[24].value[7]$_SDFF_PP0_/SI
   132.4 ^ u_boundaries.shadow_boundary[24].u_low_gate.u_cell/GCLK   (capture)
   175.5 ^ u_boundaries.shadow_boundary[24].value[7]$_SDFF_PP0_/CLK
    -8.3   clock reconvergence pessimism
     0.0   slack (MET), 15 ps short of the margin

The repair spent 3,814 of its 5,647 buffers on shift paths and left 2,475 shift endpoints under
the margin. The gated groups are balanced at both corners (each group's mean arrival within
-3.3 to +5.8 ps of the ungated registers at FF and -1.7 to +7.2 ps at SS,
``reports/cts_clock_gates.txt``), and no gate enable was among the endpoints under the margin.

The short at extraction lay among the result and output pins on the east edge at 147.6 to
148 um (``bank3_result1_data[9]`` and ``out1_data[23]`` on M6, with other pairs in other runs).
The reorder buffers stand against the west and east edges from 146.4 um up, and the result
groups had pins beside them, where an M4 pin can only leave over the buffer on M6 between the
straps. A second detailed route from another seed cleared it in one trial and not in the next.

Fix
---

The shift paths are cured by ordering the partition's chains along the built tree, which came
into this branch with the merge of ``main`` at ``b3f42f7`` (with the reorder buffers' own straps).
The result pins now stand at 87.2 to 144.4 um on both edges, and the detailed route closed on its
first call. The utilization target follows the gated netlist at 47% (specification, section Die
and partitions). The routed column is ``make search_reorder.final`` on this branch after that
merge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ec75d99``, tree stage
     - Routed
   * - Hold buffers
     - 5,652 (limit reached)
     - 3,115
   * - of them on shift paths
     - 3,814
     - 229
   * - on input ports
     - 1,583
     - 1,839
   * - register to register
     - 28
     - 855
   * - output ports, scan input ports
     - 143, 84
     - 146, 46
   * - Placed cells, fillers and taps aside
     - 31,967
     - 29,421
   * - Setup WNS at SS (ps)
     - 36.2
     - 40.5
   * - Hold WNS at SS / FF (ps)
     - 21.7 / 8.3
     - 22.2 / 11.7
   * - Utilization after routing
     -
     - 47.4%
   * - Detailed route
     - stopped at extraction
     - clean

The routed figures are from ``reports/route_timing.txt`` and ``make search_reorder.final-check``.
Each hold buffer is classed by the worst hold path at FF through it, on the global route
database, in a session of the router's timer outside the flow's targets. The tree stage put in
2,459 hold buffers and the route stage 656, most where global routing took 235 endpoints a few
ps under the margin. The register-to-register class is the copy from the shadow boundaries to
the active ones (778 buffers), which lost its load multiplexers too and crosses from one gate's
branch to another. These registers do not change in the key window.

Sign-off and power
------------------

``signoff run signoff/search_reorder.toml --only
slack,clocks,electrical,equiv,rtl,structure,placement,routing,sdc,constrained,exceptions -j 4``
(into ``build/signoff/sclose``) passed ten of its eleven checks, with 48.4 ps of setup at SS and 8.1 ps of hold at FF (in both
modes, ``scan_in[1]`` into a shadow boundary's scan input). The ``rtl`` check could not run, as
its reader takes the per-entry arrays of the key buffers, landing slots and dispatch buffers,
each entry written behind its own gate, for memories (``$mem_v2``) that no Liberty file gives.

The ``power`` check over the key window (``--only power``, into ``build/signoff/sclose_power``) gives the partition
27.25 mW at TT, of which 16.10 mW is the register files, so its logic draws 11.14 mW against
23.87 mW in release 2.0 (run r20a), 53% less.

.. list-table::
   :header-rows: 1

   * - Key window, mW
     - Release 2.0 (r20a)
     - Gated, routed above
   * - Logic
     - 23.87
     - 11.14
   * - Clock
     - 5.40
     - 2.14
   * - Sequential
     - 13.10
     - 4.00
   * - Combinational
     - 5.37
     - 5.00
   * - Leakage
     - 0.34
     - 0.34

Not met or not checked
----------------------

The ``rtl`` check fails to run until those arrays are written as registers that its reader maps.

Hold at FF on the flow's extracted layout is 11.7 ps, under the repair's 15 ps margin. The pins
moved, so the top must be placed and routed again on the new abstract, and that was not done.
Sign-off's ``ir``, ``drc``, ``lvs`` and its other checks were not run on this layout.
