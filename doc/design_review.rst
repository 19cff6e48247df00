Design review
=============

The architecture was checked by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's
own hazards. Rows 1 to 10 are the faults found in the plan before design work began. Rows 11 to 13
are the faults found when the fixed architecture was checked again. Rows 14 to 20, 24 and 25 were
found by reading the 32-range change and the routed base revision, and rows 21 to 23 by reading the
ECO plan against the RTL. Rows 26 to 30 were found by reading the plan of release 1.1 (spare cells
and a metal-only ECO), and rows 31 to 33 by reading the files of release 1.0. Rows 34 to 38 were
found by reading the plan of release 1.2 (area recovery at the top), and rows 39 to 42 by reading
the files of release 1.1 and the runs of release 1.2. Rows 43 to 47 were found by reading the plan
of release 2.0 (the 909 ps grade), rows 48 and 49 by reading release 1.2 against it, row 50 by
the ECO's scan simulation on the rebuilt bank, and row 51 by the hand-off of the first release 2.0
top. Rows 52 to 55 were found by reading the plan of release 2.1 (clock gating), rows 56 to 58 by
reading release 2.0 against it, rows 59 to 61 by the first gated layouts, and row 63 by the first clean build of release 2.1.
Rows 64 to 68 were found by reading the plan of release 2.2 (area recovery after clock gating),
rows 69 to 72 by reading the clean build of release 2.1 against it, and rows 73 and 74 by the
first layouts of release 2.2. Rows 75 to 81 were found by reading the plan of release 2.3 (the
square derivative), rows 82 to 85 by reading release 2.2 against it, and rows 86 to 90 by the
first layouts of the square. Row 91 was found by the testbench's fabric reset in each cycle of a
waiting register write, and rows 92 to 95 by the first layouts of release 2.4. Row 96 was found
by a one-line fault of the node writer that passed every test in CI. A
fault is serious when it gives
a wrong result or a missed target in normal operation, and moderate when it costs a target in one
case or adds area that the plan does not hold.

Runs named ``test=...`` are runs of the top-level testbench, but for ``test=gaps`` and
``test=full_load``, which are runs of the node-write timing bench. ``slack``, ``clocks`` and
``crossings`` are checks of the sign-off command, and ``full_lookup_bank`` and
``full_search_reorder`` its runs on the routed partitions. ``LEVEL.final-check`` and
``LEVEL.scan-sim`` are flow targets on a routed partition. The admission model and the result-credit
model are the protocol models, run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Stream 0 is held in search stage 3 by a full queue while a commit copies new boundaries into
       stages 3 and 4. The key has compared two old boundaries and then meets two new ones, lands in
       a range that neither set gives, and returns another trie's leaf as a hit.
     - serious
     - The search stages never stall. A key enters stage 1 only when the stream's dispatch buffer
       has space for it, so every key inside the search has an entry reserved behind it.
     - ``test=commit`` (commit waves that reach keys in the search stages, every key checked
       against the reference model), ``test=resets`` (commit waves that pass keys in the search
       while the stream waits for a queue credit), and the admission model (a commit that copies
       every stage at once, and search stages that stall)
   * - 2
     - The east result FIFO has 4 entries and a credit loop of 5 cycles (buffer read, output
       register, east register, pop, credit register). A stream delivers four results in five
       cycles, 800 per thousand, even with results always taken.
     - serious
     - 8 entries per stream. Every credit loop is derived in the specification with the stages that
       closure may add.
     - ``test=workload`` (2000 keys per thousand cycles), ``test=backpressure`` (one stream alone at
       one key per cycle). The result-credit model checks the output credit loop for overflow and
       deadlock but not for rate.
   * - 3
     - The reset synchronizer's output falls at any point of the cycle and drives synchronous resets
       in five partitions. Asserted 20 ps before an edge, it leaves ``key0_ready`` metastable and
       resets bank 1's write address but not its write enable, so level 3 writes a valid all-zero
       codeword into node 0 that survives the reset.
     - serious
     - The synchronizer's output is registered again so that assertion and release fall on clock
       edges. The reset tree is timed, and minimum lengths are counted in cycles of a running clock.
     - ``test=resets`` (resets at random phases in mid-traffic with node writes pending, every
       written node read back), ``slack`` (reset paths)
   * - 4
     - A core reset during an AHB write is invisible to the fabric side. ``ahb_hreadyout`` stays low
       through it, for ever if the core clock stops, and the write then lands in freshly reset
       registers with an OKAY response. A toggle handshake would replay the previous access, and a
       fabric reset in mid-transfer clears held data that the core side may still use.
     - serious
     - The core reset is synchronized into the fabric domain, where it withdraws the request and
       answers ERROR. The crossing is a four-phase handshake with held address and data that no
       reset clears. The core reset is long enough for the fabric side to see it.
     - ``test=resets`` (each reset in each cycle of a crossing transfer, an access in the first
       cycle after each reset, responses and registers checked), ``crossings``
   * - 5
     - With 2 landing slots and a 5-cycle loop a bank returns at most 0.4 results per cycle on one
       stream. A stream alternating between two banks needs 0.5, fills their walk limit within about
       20 cycles and drops to 0.8 keys per cycle.
     - moderate
     - 4 landing slots per bank and stream. Even load means each stream spread evenly over the
       banks. The loop is derived in the specification.
     - ``test=workload``, ``test=backpressure`` (two-bank alternation at one key per cycle per
       stream). The result-credit model checks the landing slots for overflow and deadlock but not
       for rate.
   * - 6
     - Under full load a level-5 node write reaches its SRAM about 28 cycles after it arrives. A
       second node command one AHB transfer later overwrites the staged data, and a range-table
       write can steer keys to the node before it is written.
     - moderate
     - Each bank answers every write with a done pulse, and the decoder takes the next node command
       only after it. A ``NODE_COMMAND`` transfer ends when its node is in the SRAM.
     - ``test=commit`` (back-to-back node writes under full load, each followed by lookups that
       need the new node)
   * - 7
     - ``search_reorder`` holds about 4,000 flops at 16 ranges, 1,920 of them in the two boundary
       sets, and about 6,500 at 32, against a plan of 8 chains of 400.
     - moderate
     - Chain counts follow from the synthesized flop counts at the chosen ``RANGE_COUNT``, at most
       about 400 flops a chain, with ``scan_in`` and ``scan_out`` sized to match.
     - ``LEVEL.final-check`` on both routed partitions (chain count and length), ``LEVEL.scan-sim``
       on both (random bits through every chain of the routed netlist)
   * - 8
     - An SRAM clock advance of 40 ps built from buffers is only about 20 ps at FF, where the
       derated 55 ps hold and 8 ps uncertainty still apply. The write-data pins need about 43 ps of
       data delay and get 25 to 35 ps, so about 1,200 hold cells per bank appear that the area plan
       does not hold.
     - moderate
     - The SRAM clock pins get a tree of their own, and delay cells at the root of the register
       tree clock each node SRAM at least 50 ps ahead of its level's flops at FF. Remaining hold
       cells count in the bank's area.
     - The flow's clock-tree stage (advance at FF and SS), ``full_lookup_bank`` and
       ``full_search_reorder`` (``slack``: hold at FF on the SRAM pins), ``LEVEL.final-check``
       (bank utilization)
   * - 9
     - 20,000 cells of 0.13 um2 and two 64x64 macros fill 3,068 um2, 48% of a 36 x 177 um outline
       instead of 54%. 12 + 177 + 12 um makes 201 um of height, and 177 um is not a whole number of
       rows.
     - moderate
     - Outlines are derived from the synthesized areas and the utilization targets, on one row
       count for every partition. The die is exactly 2:1, and channels of 8 to 12 um take up the
       difference.
     - ``full_lookup_bank`` and ``full_search_reorder`` (utilization after routing),
       ``LEVEL.final-check`` (utilization), the top's floorplan stage (channels), the top's die-area
       goal
   * - 10
     - ``key0_ready`` leaves a flop whose clock is balanced to the partitions (250 to 370 ps of
       insertion), so a budget of 320 ps counted from the clock edge at the pin is missed.
     - reported serious, no change
     - Port budgets count from the mean clock arrival at the level's registers, and sign-off holds
       port registers within 30 ps of that mean. A short unbalanced branch would fail that instead.
       All core registers of the top are balanced to one latency, given in the integration notes.
     - ``clocks`` (port registers near the mean arrival), ``slack`` (port budgets)
   * - 11
     - The asynchronous assertion reaches the synchronous logic through a single plain flop. That
       flop samples the synchronizer's output at any phase and can go metastable, so parts of the
       logic leave the first reset cycle in different states.
     - serious
     - Two plain flops follow each asynchronously cleared synchronizer, and only the second drives
       logic. The minimum lengths are derived with both plain flops counted.
     - ``test=resets`` (each reset at its minimum length, alone and together, from a random start
       state), ``crossings``, ``slack``
   * - 12
     - A fabric reset arrives while the core side is still writing a node. After the reset the fabric
       side starts a new write, and the acknowledge of the old one completes it before its own
       write has happened.
     - serious
     - The core side captures each command and acknowledges only the request that started it. It
       finishes an abandoned write without acknowledge before it accepts a new request. The fabric
       side raises a request only while the acknowledge is low.
     - ``test=resets`` (fabric reset in each cycle of a node-write transfer, a new write in the first
       cycle after it, responses and nodes checked), ``crossings``
   * - 13
     - A /64 route ends on key bit 63, which must fall at a prefix length of 0 to 3 inside a level-5
       node. That needs a walk start above 40, and such a start reads walk bits past key bit 63,
       which had no defined value. No legal range-table entry could hold the route.
     - moderate
     - Walk bits past key bit 63 read as zero, and every start from 0 to 63 is legal.
     - ``test=directed`` (generated cases with /64 routes and starts above 40)
   * - 14
     - At 16 ranges the routed block holds about 90,400 placed cells, 77% of the 118,000 that the
       requirements give it. The range count is the sizing parameter, and the bank cannot be
       changed by it.
     - moderate
     - ``RANGE_COUNT`` is 32. The whole block then holds 105,281 placed cells (89%). No logic is added
       to reach a size.
     - runs r08 and r09 (placed cells of every routed level, ``make targets``), section Sizing of
       the specification
   * - 15
     - The top's M6 strap pair is placed by a fixed offset fitted so that it straddles the banks'
       middle row at 627 rows. At 32 ranges the partitions take 646 rows, the middle row moves, and
       the pair stands 2 um from it, where sign-off feeds the banks' current.
     - serious
     - The top floorplan derives the offset from the placed banks' middle row, and steps the M6
       pitch down from 5.4 um until every strap clears the bank pin rows by 1.1 um (5.3 um at 646
       rows). The floorplan checks both on the straps as built.
     - ``ir`` of the top at 32 ranges: 2.67% and 2.79% with the fixed offset (run r09, failing),
       passing with the derived one
   * - 16
     - The feed points of the top's drop analysis were generated once from a routed DEF and
       committed, so a rebuilt die of another size is judged against stale points.
     - serious
     - The flow generates them from the bump pitch and pad (design inputs) and the die, and the
       sign-off settings include the generated file. The routed DEF must give the same points.
     - ``route_lookup.power-sources-check`` on every routed top,
       ``route_lookup.power-sources-selftest`` (a die cut 50 um short fails)
   * - 17
     - The specification said that the range count changes only ``search_reorder``. At 32 ranges the
       wider partition leaves channels of about 5 um at 627 rows, so every partition takes more
       rows and each bank is laid out again, and 22 search chains take the scan ports from 51 to 57.
     - moderate
     - The specification says so, ``SEARCH_SCAN_CHAINS`` follows from the range count in the design
       package, and the range count was settled before the ECO's start database.
     - ``LEVEL.final-check`` (chains and lengths), ``LEVEL.scan-sim`` on both routed partitions,
       the top's floorplan stage (channels 9.77 to 9.99 um)
   * - 18
     - The 64-bit comparison of each search stage at 1.0 GHz had no recorded path breakdown.
     - moderate
     - None needed: the worst routed comparison has +43.7 ps, 641 ps of it in the 64-bit compare.
     - ``make search_reorder.search-paths`` at placement and after routing (run r08)
   * - 19
     - At 32 ranges the first top route left 73 violations where the top's M6 strap pairs ended at
       the search partition's edge on the level of its M6 side pins, which then had no way out.
     - serious
     - The top's straps below M7 stop 1 um short of the search partition's west and east edges.
     - the top's detailed route (run r09: 73 violations before, none after)
   * - 20
     - Flat timing takes the port budgets from the mean clock arrival of every register of the
       block, which the partitions' registers pull early. The key inputs' hold read 27 ps worse at
       SS than at the top alone, and missed by 5.4 ps.
     - moderate
     - The top repaired hold to 40 ps in releases 1.0 and 1.1. Release 1.2 removes the cause and
       goes back to 15 ps (rows 31 and 34).
     - ``make flat`` on the routed hierarchy (runs r09 and r16)
   * - 21
     - The ECO's cases were worked through the RTL: an error at level 0 with nothing above, at the
       last level, two errors on one walk, a corrected error below a masked level, a walk that ended
       above the failing level, a node write racing the walk, ``partial`` through the frozen
       ``search_reorder`` and top, and the base netlist keeping the ``partial`` flops. No fault was
       found.
     - none
     - None needed. Each case has a directed test in both revisions.
     - ``test=node_errors`` and ``test=node_traffic`` on the base RTL (``partial`` held at 0) and on
       the ECO revision (``run_bench.sh --eco``), and the ECO bench in the ECO sign-off runs
   * - 22
     - The plan puts the match update on the read-to-register path beside each SRAM. As built it sits
       on the decode path from the node register into the next level's stage registers, and after
       level 5 into both result buffers, so 483 register inputs change.
     - moderate
     - The specification states the path as built. The ECO script patches the netlist where the old
       and new functions part, not at each register input, and proves every reused net.
     - the ECO stage's own proof of each reused net, the equivalence of the ECO netlist with the
       patched RTL (equivalence tool and sign-off ``equiv``)
   * - 23
     - The plan expects about a dozen new flops and a seventh bank chain left short for them. The
       ``partial`` flops already exist in the base revision, so the ECO needs none, and every bank
       chain holds 352 flops.
     - none
     - The specification gives the counts as built (no flop added).
     - ``lookup_bank.final-check`` (chain lengths), the ECO run's cell counts and the ``frozen``
       check of the ECO sign-off (clock tree kept)
   * - 24
     - Two survivors of the mutant check rested on a k-induction proof (a result buffer never holds
       more than 7 results) and on a hand-made mutant, and neither was kept.
     - moderate
     - The proof is kept with its harness and runs in CI, with a failing case. The mutant is kept as
       a patch with the run that shows every bench run passing on it.
     - ``make formal`` (at most 6 results), ``make formal-selftest`` (a stream admitting two keys past
       its limit fails), ``make node-writer-mutant``
   * - 25
     - The protocol models' notes said that four search stages passed every check but liveness,
       which left open whether liveness failed. It had not finished: the model checker's separate
       liveness pass would take over a day at four stages.
     - moderate
     - A drain check inside the state search stands in for the liveness property, and fails on the
       lost-queue-credit variant. Four stages pass every check. Five were not finished, and the
       specification says what two stages in ``make model`` leave out.
     - the admission model at four stages (582 s) and its broken variants, ``make model``
   * - 26
     - Spares sized to the 1.0 patch (1 to 2% on a grid over the bank) miss the planned change of
       about 70 gates and a dozen flops a bank, 12 gates of unknown kinds a level. Without a clocked
       spare flop a flop change can't be made in metal, because a new clock sink breaks the frozen
       clock tree.
     - serious
     - The bank's count follows from the planned change with a margin for kind: three clusters of
       17 gates along each decode strip, two in the middle, 3.3% of its placed cells. Twelve spare
       flops sit on clock leaves and chains from the start, and were tried first on a placed bank
       against the sign-off command's ``equiv``, ``rtl`` and ``structure``. ``search_reorder`` and
       the top carry about 1%.
     - the placed trial and the counts of run r13, ``lookup_bank.spare-map``, the ECO bank's
       ``frozen`` check (clock tree kept)
   * - 27
     - Scan stitching and the repairs of the clock tree and routing resize, clone and swap gates
       after placement, so a mapping judged on the placed bank does not prove the routed one, and a
       shortfall would show only at the ECO, after the base is signed off.
     - serious
     - The clusters are sized at placement by the ECO's mapping (``lookup_bank.spare-map-place``),
       and the same mapping runs as a dry run on the routed base bank as a step of its build. It
       fails when a changed level lacks a free spare of the needed kind within the stated distance.
     - ``lookup_bank.spare-map`` in ``lookup_bank.final``, ``lookup_bank.spare-map-selftest`` (a
       level's clusters taken out)
   * - 28
     - The kit has no MUX2 cell, OR2 and OA21 start at x2 and OAI21 ends at x1. The ECO stage of
       release 1.0 sized its new cells by timing repair and refilled the fill, which a frozen
       ``base_layers`` forbids, while its goal counted only added and moved cells.
     - serious
     - The specification names the kit's exact cells (AO22 for a multiplexer, a BUFx4 in every
       cluster for a byte-wide load). The metal-only stage neither sizes nor refills, and a goal
       bounds removed and resized cells at 0.
     - the ECO bank's ``frozen`` (``base_layers``) and ``goals`` checks
   * - 29
     - The hand-off SDC sourced the sign-off command's helper by its installed path. Port delays
       resolved to numbers can't hold at every corner in one file, as the core clock's mean register
       arrival is 385 ps at SS and 229 ps at FF.
     - moderate
     - ``make handoff`` writes each mode's SDC with ``-reference_pin`` on the register clock pin
       whose arrivals lie nearest those of the helper's pins in the SS and FF sessions. A check
       times every port under both files, one corner a session. Release 1.2 chooses the pin by its
       reconvergence credit and checks every port's slack with CRPR (row 39).
     - the SDC check of ``make handoff``, ``make handoff-sdc-selftest``
   * - 30
     - The release review put the hold margin's cost at about 2,950 cells by comparing the 32-range
       top at 40 ps with the 16-range top at 15 ps, and its setup cost at 32 ps. The specification
       called the ``cells`` limit a ceiling on the placed count, which the command does not bar.
     - moderate
     - Run r12 rebuilds the 32-range top at 15 ps: 4,227 fewer placed cells, all hold buffers, and
       39.0 ps more setup slack. The specification describes the ``size`` bar as the command applies
       it.
     - run r12, the specification, section Sizing
   * - 31
     - The top repairs hold to 40 ps on every path to cover the key inputs, whose budget counts from
       the mean arrival of the top's own registers at the level and of the whole block's in flat
       timing, 26.6 ps apart. The blanket margin costs 39.0 ps of the top's setup and 4,227 hold
       buffers, most of them on the top's own scan shift paths, and leaves the cause in place.
     - moderate
     - Release 1.2 removes the causes: flat timing counts the top's port budgets from the top's own
       reference pin (row 34), the clock-tree stage reads the partitions' register latency from
       their routed trees, and the top repairs hold to the project's 15 ps. The routed top keeps at
       least +27.6 ps of hold at FF on the key inputs, alone and flat, and +82.0 ps of setup at
       sign-off.
     - runs r12 and r16, ``make reference-table``, flat timing (``make flat``)
   * - 32
     - The top places about four times its synthesized cells and twice its planned size, and no
       record broke the difference down by cause.
     - moderate
     - ``make cell-causes`` counts each level's placed cells by the step that added them, and the
       specification gives the breakdown. Release 1.2 places 11,732 cells at the top against
       18,119 in release 1.1. The repair buffers (5,255) are classed by bus in
       ``make repeater-table`` and are needed where they stand (row 38).
     - ``make cell-causes``, ``make cell-causes-selftest``, ``make repeater-table``, the
       specification, section Sizing, run r16
   * - 33
     - The search comparisons close at +43.7 ps with 641 ps in 24 levels of AO and OA cells for a
       64-bit compare, which bounds any faster grade.
     - moderate
     - None in release 1.1. Listed as an open item.
     - ``search_reorder.search-paths`` (run r08)
   * - 34
     - The port budgets count from the register nearest the mean arrival of each session's
       registers. In flat timing nine in ten of them are the partitions', so the pin is a partition
       register that shares only the trunk with the key port flops, and no tree balance gives the
       key inputs one reference alone and flat.
     - serious
     - The specification names the pin of each analysis. ``make flat`` reads the top's hand-off
       SDC, whose pin is a top register. The timer gives an input delay no reconvergence credit,
       so the key inputs differ by the pins' early arrival alone: 16.5 ps of hold at SS on release
       1.1, now within 1.8 ps of top sign-off. The routed flat latency table puts the partitions'
       registers 21 to 29 ps after the top's at SS, and the paths between them keep at least
       +163.9 ps of setup and +47.6 ps of hold at SS, so the tree was not balanced again.
     - ``make reference-table`` before and after (run r16), ``make flat``
   * - 35
     - The top's scan chains would be ordered again after the tree, and no check could see the
       order: the shift simulation took each chain's ports and length from a list written before the
       tree, and the hand-off had no chain list.
     - serious
     - The clock-tree stage rewrites ``reports/scan_chains.txt``, and ``LEVEL.chain-check`` walks
       every chain of the routed netlist against it. No crossing between leaves needed a lockup
       latch (worst +2.7 ps before repair), so none stands and ``structure`` lists none. The
       hand-off carries every level's chain list.
     - ``LEVEL.chain-check``, ``LEVEL.chain-check-selftest``, ``route_lookup.scan-sim`` on the
       rewritten list
   * - 36
     - A check that every port's hand-off slack with CRPR is at least 0 was expected to fail on a key
       input at a 15 ps margin, as one hand-off pin differed from the helper's by up to 15.5 ps
       with CRPR.
     - serious
     - Measured on a 15 ps trial top: the 15.5 ps lie on output ports, as inputs get no
       reconvergence credit and move with the pin's arrival alone (0.74 ps of setup at SS, none of
       hold, on release 1.2). The pin is chosen by the credit that it loses on the registers of the
       output ports, and the key inputs need no margin of their own.
     - the port-slack check of ``make handoff``, ``make handoff-sdc-selftest``
   * - 37
     - The plan quoted run r09 for a flat hold figure that it never measured, the release 1.0 top's
       hold-buffer counts as if they were release 1.1's, and set the scan-hold target against a
       count that the margin change alone reduces.
     - moderate
     - Run r12 is corrected, counts name their top, and the target (at most 300 ahead of a scan
       input) stands against the 15 ps top. The count is kept as ``make hold-buffers``: 1,212 on a
       15 ps trial of release 1.1, 106 on release 1.2.
     - the corrected run r12, ``make hold-buffers``, ``make hold-buffers-selftest``
   * - 38
     - Over the banks the top's only horizontal layer is M6, shared with the supply strap pairs, so
       the plan's choice of M6 or M7 for the long buses did not exist, and no figure explained why
       placement rebuffered 3,418 nets of a 4,721-cell top.
     - serious
     - ``make repeater-table`` classes every repair buffer by bus. Default M6 meets the slew limit
       on every bus up to about 300 um, which only the configuration bus exceeds. The placement's
       rebuffers come from timing-driven placement's own repair of weak drivers, not from the wire
       estimate (a signal RC of M5 removed 7 to 11% of them and added hold buffers), and the later
       stages put back what placement leaves out. A double-width M6 rule is barred by the kit's
       deck, and repair does not see a spaced rule, so no rule was added and the grid is unchanged.
     - ``make repeater-table`` (run r16), ``ir`` at sign-off
   * - 39
     - The hand-off SDC check's 1.5 ps tolerance sat just above the 1.48 ps it measured, and the
       integrator's figure, every port's slack with CRPR, went unchecked.
     - moderate
     - The tolerance is 2 ps, a quarter of the 8 ps hold uncertainty, and ``make handoff`` writes
       every port's slack with CRPR at SS and FF and stops on a negative one. The hand-off pin is
       never a register behind a clock gate, as shift mode holds the gates' enables and a timer
       without the sign-off command's handling then times the key inputs from no edge.
     - ``make handoff``, ``make handoff-sdc-selftest``
   * - 40
     - The hand-off named run r09 as the base top's record.
     - moderate
     - ``HANDOFF_RECORDS_base`` names the records of the layouts handed off, runs r13 (partitions)
       and r16 (top), and the ECO revision's names run r14 in place of r10.
     - the manifest of ``make handoff``
   * - 41
     - The records gave the release 1.1 top 19,019 placed cells, with 6,550 repair and 7,045 hold
       buffers, from an earlier top of run r13. The released top has 18,119 (5,414 and 7,281), as
       the sign-off command's ``placed_cells`` gives.
     - moderate
     - Run r13 and the specification are corrected, and the release 1.2 figures come from
       ``make cell-causes`` on the released layout.
     - ``make cell-causes`` on the release 1.1 build, ``signoff.csv``
   * - 42
     - The key inputs' setup in the flow still moves with the placement density: +75.3 ps at 0.55 and
       +48.9 ps at 0.50, where two more placement rebuffers stand on the worst key net. Across spare
       grids it moved 6.7 ps.
     - moderate
     - None in release 1.2. Every key net needs about 70 ps of delay at FF for its hold, four hold
       buffers of 120 to 140 ps at SS, and the buffers that placement adds ahead of them vary. A
       region that kept the key port registers beside their pins cut the spread to 20.5 ps only,
       at 1,247 more cells, and was not kept. In release 2.0, the second attempt, the routed top
       removes each key net's surplus hold buffers down to the 15 ps margin and then swaps the rest
       to SLVT while hold allows (``flow/scripts/key_hold_trim.tcl``), so the count no longer
       follows the placement. The worst key input's setup in the flow was +23.7 ps at 0.55 and
       +17.3 ps at 0.50, 6.4 ps apart against the 10 ps target. After the fabric clock gates were
       upsized (row 51) the top at 0.55 gives +15.5 ps, and the top at 0.50 leaves eight key nets
       under the hold margin (9.8 ps at worst), which hold repair cannot pad without losing setup.
       Open after two attempts, with 6.4 ps as the best figure.
     - run r16 (three tops, and two with the region), run r18 (four tops)
   * - 43
     - Balancing the key port registers to the reference pin removes at most 16 ps of the 43 ps
       that FF hold must cover, moves their capture clock at SS by about 27 ps, and frees hold
       buffers worth 28 to 33 ps at SS, a net gain of 5 ps or less against the 9 ps that the key
       inputs lacked at 909 ps. Hold repair left every key input at least +27.6 ps of hold at FF
       against the 15 ps margin, about 25 ps of SS delay from whole-buffer steps.
     - serious
     - Each lever's SS gain is stated from the key link's derivation before a top is built, and
       only the hold overshoot was taken: the routed top trims each key net's hold buffers to the
       margin and swaps the rest to SLVT. No balancing was built. The key inputs went from -11.2 ps
       on the release 1.2 top at 909 ps to +15.5 ps in the flow and +16.4 ps at sign-off.
     - the key link's derivation (specification, section Port budgets), the key-input rows of the
       first table of run r18 and the top's sign-off there
   * - 44
     - Logic and the SRAM views' own power scale with the clock and the locked macro figures do not,
       so the top's ``VSS`` drop rises from 1.44% to about 1.52% at 909 ps against its 1.5% share,
       and a grid change after routing would move the M6 tracks that the repeater table counts.
     - serious
     - Measured with the partitions' 909 ps sign-off power on the first release 2.0 top, ``VSS``
       dropped 1.5137% and ``VDD`` 1.4689%. Every M8 and M9 crossing now takes a full via array in
       place of at most 8 x 8 cuts, which gives 1.3967% and 1.3257% with nothing changed below M8.
     - ``ir`` before and after (run r18), ``ir`` of every level at sign-off
   * - 45
     - The period stood in the five design descriptions as well as the constraints, and the
       ``power`` check wants the workload at the SDC's period. The top's one-cycle bounds on both
       resets and both crossings kept 1,000 ps with the reason "one core cycle".
     - serious
     - The constraints, the design descriptions, the bench script's default and a goal of each
       configuration on ``period_ns`` (at most 0.909) changed in one landing, and the one-cycle
       bounds moved to 909 ps.
     - ``power`` (workload period item), ``sdc`` and ``goals`` in every sign-off of run r18
   * - 46
     - An added search stage without its matching commit-wave stage would let a key compare with
       two boundary sets and return another trie's leaf as a hit.
     - serious
     - No stage was added. The compare became 4-bit fields merged by a balanced tree, proved equal
       to the ``>=`` operator, and every comparison closes at 909 ps in the existing stages, so the
       wave, ``cfg_done``, the latency table and the dispatch buffer are unchanged.
     - ``make formal`` and ``make formal-selftest`` (the compare proof), the bench's commit runs,
       the search partition's sign-off in run r18
   * - 47
     - A period of 909 ps in the lock would stop release 1.2 from signing off again from its commit,
       and an open release 2.0 would leave the 1.0 GHz part with only a flat run at 1,000 ps.
     - serious
     - The lock keeps 1.0 GHz and the 909 ps stand in the project's own files. Release 1.2 stays
       the 1.0 GHz part's hand-off until release 2.0 gives SIGNOFF PASS at 909 ps, as the README
       and the integration notes say.
     - the README, the integration notes
   * - 48
     - The specification's section Core clock tree still gave the partitions' latency of run r08,
       a top balanced against the views' insertion delays and a mean arrival of 385 ps at SS,
       where the flow reads the routed trees and leaves the partitions' registers some 20 to 30 ps
       after the top's.
     - moderate
     - The section is rewritten from the release 2.0 layouts, with the reason for the offset that
       stays.
     - the register latency table of ``make flat`` and the partitions' routed latency in run r18
   * - 49
     - The router's timer reads each level's worst setup 6 to 14 ps below sign-off, which at
       909 ps decides between over-fixing a level and sending it to sign-off short.
     - moderate
     - The gap was taken apart on the worst paths of every level: the flow's extraction gives
       about 8% more capacitance, and its timer switches the inputs of a gate on one net together.
       The flow's closing target takes the extraction floor as credit (Implementation flow, section
       Closing target).
     - run r18 (the release 1.2 layouts at 909 ps under both timers)
   * - 50
     - The metal-only ECO rewired a repair buffer that fed both changed logic and a scan input,
       which cut the scan chain through it on the rebuilt bank (chain 3, 37 of 201 bits wrong).
     - serious
     - A net that reaches a scan input keeps its buffer's input, and the ECO's new loads take a
       branch of their own (``flow/scripts/eco_patch.py``).
     - the ECO's scan shift simulation in ``make eco``, run r18
   * - 51
     - On the first release 2.0 top no register of ``clk_fabric`` outside its clock gates lay within
       the hand-off SDC's 2 ps of the mean arrival at both edges (2.72 ps at best), so ``make
       handoff`` stopped with 91 AHB ports 2.72 ps off their signed-off slack. The gates were
       ``ICGx1`` cells, behind which the early-to-late spread at SS was 4.2 ps wider than on the
       ungated branches. Release 1.2 had passed at 1.98 ps.
     - moderate
     - The top's three ``clk_fabric`` gates are ``ICGx4`` cells (``fabric_clock_gate_cell``), which
       put an ungated register within 1.34 ps of the mean at both edges. The tolerance stays.
     - ``make handoff`` (run r18)
   * - 52
     - The workload programs the node image, 32 ranges and 62 shadow boundaries and commits before
       its keys flow, so keys flow in about 17% of its 26,994 core cycles. A power figure over the
       whole run would credit gated pipeline registers with idle cycles (a search stage's valid
       shows a duty of about 0.17 there instead of about 1) and would count about 4.6 mW of
       ``search_reorder``'s saving that the sustained workload never gives.
     - serious
     - Every level's configuration sets ``power.from_ns`` and ``power.to_ns`` to the workload's
       4,000-cycle throughput window, derived from a traced RTL run (``make power-window``, which
       fails on a window one core cycle off). The release 2.0 baselines and every group's duty were
       measured again in that window, the whole-run figures beside them.
     - ``make power-window`` and its failing case, run r20a (the window table), the power
       figures of run r22
   * - 53
     - The shift constraints hold ``scan_en`` at 1 at the port. In a plain timing session a clock
       gate whose test enable is held at 1 passes no rising edge, so flat timing and the reference
       table would leave every register behind a gate untimed in shift mode, about 96% of a bank's
       flops, and ``make flat`` would pass with those endpoints missing.
     - serious
     - Every session of the project's own that reads a shift SDC sets ``scan_en`` on the pins that
       it reaches, not on the gates' test enables, and ``make flat`` fails on any register clock
       pin that no clock reaches in either mode.
     - ``make flat`` and ``make reference-table`` (run r22), ``make flat-selftest`` (a gate held
       shut leaves 72 clock pins unclocked, and the check fails)
   * - 54
     - Bank at most 3.90 mW four times and ``search_reorder`` at most 13.03 mW give 28.62 mW, which
       leaves the top's own cells 1.67 mW of a block target of 30.3 mW against 5.77 mW today, of
       which gating the bus payloads can save about 1 mW. With both partitions on target the block
       would miss.
     - moderate
     - The parts' targets come first and the block's follows from them: bank at least 40% lower,
       ``search_reorder`` at least 35%, the top's own cells at least 5%, the block at least 33%, all
       in the key window.
     - the power table of release 2.1 (run r22)
   * - 55
     - The spare stage connected every spare flop's clock to the net of the first scan flop found.
       With most flops gated that net is one group's gated clock, so the spare flops would clock
       only with that group and stretch its branch across the bank. An ECO rule that moves a used
       spare flop onto its group's gated leaf would move a clock pin, which the frozen clock tree
       forbids.
     - moderate
     - Spare flops take the net of the level's clock port, and the spare list fails on a spare flop
       behind a gate. A spare flop that takes a gated group's function gets that group's enable as
       a load mux from spare gates. The release 2.1 ECO uses no spare flop: every register that it
       changes is a base flop in a gated group whose enable is unchanged.
     - the spare list's clock column, ``make spare-list-selftest``, the ECO's frozen check and
       equivalence (run r22)
   * - 56
     - The README gave the block's power as 199.0 mW, the sign-off ``power_mw`` of the top, whose
       ``macro_power_mw`` adds the locked 3 mW and 2 mW per SRAM to the SRAM views' own power (3.09 mW
       per 256x64 macro on the workload). About 76 mW of SRAM power is counted twice.
     - moderate
     - The README and the specification give the block's power as logic power, SRAM power at the
       specification's figures, and the sign-off figure beside them, with the reason for the
       difference.
     - the README and the specification, section Power
   * - 57
     - Every register of the partitions was clocked every cycle, gated or not by its data. Flop
       power is almost all clock-pin power (about 1.4 uW a flop), so the boundary registers, which
       only software and a commit write, took 5.3 mW, and a bank's queues and result buffers
       1.9 mW.
     - serious
     - Clock gates on every register group that holds most cycles, and on pipeline payloads under
       their valid (section Clock gating).
     - the clock-gating proofs (``make formal-gating``), the power of run r22 against run r20a
   * - 58
     - Hold buffers made 10.3% of a bank's placed cells, 7.4% of ``search_reorder``'s and 14.0% of
       the top's, and no record said which paths needed them.
     - moderate
     - ``make hold-classes`` classes every hold buffer by the paths that it pads, with the skew
       behind each class and its power. The partitions order their scan chains along the built
       tree, as the top does, and the top's hold repair pads only ends short of the margin.
     - ``make hold-classes`` (runs r20a and r22), ``make hold-buffers``
   * - 59
     - In the key window ``search_reorder`` draws 39.98 mW against 24.89 mW over the whole run, and
       its static drop at the reorder buffers rose to 0.695% of the supply against the partition's
       0.5% share. Gating does not lower the register files' power.
     - serious
     - Each reorder buffer has its own 0.216 um M5 straps, in pairs 1.35 um apart, joined to its
       M4 stripes by two single cuts at each crossing (row 63), which took the drop to 0.415%
       (VDD) and 0.396% (VSS) in the gated partition's window.
     - the ``ir`` check of ``search_reorder`` (runs r20a, r22 and r24)
   * - 60
     - With the chains stitched by place before the tree, 1,325 of a gated bank's 2,469 shift paths
       and 6,263 of ``search_reorder``'s 8,659 joined flops below two different gates, where the
       clock paths part about 100 ps above the flops and only the shared trunk is credited. The
       bank's hold buffers rose from 1,237 to 2,421, and ``search_reorder``'s hold repair stopped at
       its buffer limit.
     - serious
     - The partitions order their chains leaf by leaf in a walk of the built tree, through the
       gates, on the stitched ports and lengths (``--stitched`` in the chain check). The bank came
       back to 1,179 hold buffers and ``search_reorder`` to 3,115.
     - ``LEVEL.chain-check`` and its stitched failing case, ``LEVEL.scan-sim``, run r21
   * - 61
     - The search partition's result and output pins beside the reorder buffers could leave only
       over a buffer on M6 between straps, and with the gated netlist the router left a short there
       in every run.
     - moderate
     - Both result pin groups stand between 87.2 and 144.4 um of their edges, below the buffers, and
       the floorplan check holds them there.
     - ``make floorplan-selftest`` (``bad_search.def``), run r21
   * - 62
     - Three lesser points of the same plan: the dispatch buffer's ``spend`` is decided late through
       comparison 5, the range table and the credit select, so it cannot be a gate enable; behind
       ``ICGx1`` cells the early-to-late spread at SS was 4.2 ps wider than on ungated branches; and
       a top placement change moved the key nets by about 8 ps in run r18.
     - moderate
     - The dispatch register loads on ``selected_valid`` behind its gate, with ``spend`` kept off
       every enable. Gates that drive more than eight registers are ``ICGx4`` cells, placed at
       their registers' median and balanced against the ungated sinks. The top's key inputs are
       repaired to 25 ps at global route, so that their trim after routing has surplus to remove.
     - ``make formal-gating`` (the dispatch-buffer proof), ``make LEVEL.clock-tree``, the key
       trim stage of the top (run r22)
   * - 63
     - The reorder buffers' first own straps met their M4 stripes through the kit's wide bar vias,
       whose M4 fills the stripe's 96 nm. A register file has no layout, so that M4 stands alone in
       the GDS, and 96 nm is an even multiple of the M4 width. The sign-off DRC of the top found 84
       such edges (M4.W.3), while the partition's own DRC run had sampled no window over the
       straps.
     - serious
     - Each crossing takes two single cuts, whose M4 is one track high, and the strap pairs stand
       1.35 um apart to make up the cut area. No M4, M5 or M6 edge of the partition's GDS now has a
       length that the rule names.
     - sign-off ``drc`` of the top (runs r23 and r24), the ``ir`` check of ``search_reorder``
       (run r24)
   * - 64
     - The shift SDCs hold ``scan_en`` at 1 on its port, which in a plain timing session passes no
       clock through a gate, and the hand-off SDC kept that line. A reference among the gated flops
       would leave that pin unclocked in a chip-level session that reads the file alone, while the
       project's comparison, which calls its own scan-flop helper first, would pass.
     - serious
     - The hand-off shift SDC carries the case analysis on the pins that the flow's sessions hold
       (each scan flop's ``SE`` pin, and at the top each partition's ``scan_en`` pin) and leaves the
       gates' test enable checks out. A gated reference is taken only where it does so. The
       comparison of hand-off and sign-off port slack runs under the hand-off SDC in a plain
       session, and refuses one that holds a gate's test enable at 1 or leaves more register clock
       pins unclocked than sign-off.
     - ``make handoff HANDOFF_REVISIONS="base eco"``, ``make handoff-sdc-selftest`` (the search
       partition's gated shift SDC with ``scan_en`` held at its port again,
       ``scan_en_at_port.sed``)
   * - 65
     - No register of ``search_reorder`` outside its gates lay within 2 ps of the mean arrival at
       both edges (2.84 ps, run r24), and the top's ``clk_core`` reference lay 1.99 ps off. The
       search partition's 2.84 ps split into 1.64 ps of offset and 1.20 ps of spread at FF, and the
       top's was nearly all offset at FF. Moving a branch does not close a spread, and a top
       rebuilt for the new floorplan could stop at 2.01 ps.
     - serious
     - Gated references are allowed (row 64). Every level reports its best reference gap after the
       clock-tree stage and stops over 1.5 ps. The top's leaves do not keep one ratio of SS to FF
       delay, so its tree stage and its trim after routing try the leaf buffers of the best
       candidates in another Vt or size, one leaf a round. On the first release 2.2 top the gap
       went from 1.70 to 0.93 ps at the tree stage, and the routed references lie 0.76 ps (bank),
       0.22 ps (``search_reorder``), 0.84 ps (top, ``clk_core``) and 0.39 ps (ECO bank) off.
     - ``reports/cts_reference_gap.txt`` and ``reports/*_reference_trim.txt`` of every level,
       ``make reference-gap-selftest``, ``make handoff`` (run r26j)
   * - 66
     - The top's worst setup fell from +19.2 to +2.9 ps at ``key1_valid`` when only the search
       partition's views changed, and the plan repeated the repair that gave +2.9 ps on a far larger
       change. The key port registers came 17.6 ps earlier against the reference at SS and 14.1 ps
       at FF, as the mean of the top's registers rose by 10.2 ps at SS and their leaves did not
       follow.
     - serious
     - The key inputs' setup and the key registers' arrival against the reference are checked
       outputs of the top's tree stage, and the route stage stops before detailed routing when a
       key input keeps less than 10 ps at SS after global route. Skew gains nothing on a padded key
       net, so the padding goes to SLVT where the margin allows, surplus hold buffers are removed
       at global route, and the key nets are timed on a trial route's wires. The first release 2.2
       top stopped at +1.6 ps there, and the released one keeps +19.5 ps.
     - ``reports/cts_key_inputs.txt``, ``reports/groute_key_inputs.txt``,
       ``make route_lookup.key-inputs-selftest``, sign-off ``slack`` of both tops (run r26)
   * - 67
     - The plan put the new outline bounds (11,500 um2 for ``search_reorder``, 78,000 um2 for the
       die) into the locked limits, which release 2.1 (12,725 and 78,817 um2) fails, so that no
       release would pass the lock if release 2.2 left a target open.
     - serious
     - The locked limits keep their outline goals. The bounds stand as goals of the
       ``search_reorder`` and top sign-off configurations, beside the period and power goals.
     - sign-off ``lock`` and the configurations' goals (runs r26 and r27)
   * - 68
     - Three lesser points of the same plan: it both resized the banks at 52% and kept their area,
       and asked for the smallest die while keeping channels of about 10 um; an ``ir`` run at
       placement lacks the tree, hold buffers and wires; and ``make hold-buffers`` only counts
       hold buffers.
     - moderate
     - The outline script sizes the banks at 52% and ``search_reorder`` at 54% with channels of
       about 10 um (10.01 um, 9.72 to 10.21 um after the pin grid). The drop is read on the routed
       layouts, and hold buffers are classed by ``make hold-classes``.
     - ``flow/scripts/outline.py``, ``make targets``, the ``ir`` check of every level,
       ``make hold-classes`` (run r26j)
   * - 69
     - ``make power-window`` failed on all five sign-off reports of a clean ``make signoff`` ("the
       netlist run's clock has 0.1348 ns"), because with a window set the report's ``workload_ns``
       is the window's length and the check divided it by the run's cycles. It passed in CI only
       because CI gave it no report.
     - serious
     - The check takes the clock from the power check's period item and the window and run's end
       from its note, and CI gives it two cut-down test reports, one with a window.
     - ``make power-window`` on the five reports, ``make power-window-selftest`` (a window shifted
       by five cycles and a run at the constraints' clock)
   * - 70
     - The README of release 2.1 said that the clean build's own checks had not finished, while
       three steps of that build had failed (the power window, the own checks on their failing
       cases, and the hand-off views).
     - moderate
     - A release's README names every step of its clean ``make signoff RELEASE=1`` that failed,
       from that run's log.
     - the README and the record of run r27
   * - 71
     - The requirements' 54% utilization of ``search_reorder`` had been replaced by 47%, a figure
       taken from the routed layout, in the settings, the specification and the README.
     - serious
     - The outlines are sized again from the gated netlists at 52% and 54% (row 68), and the
       settings, the specification's Die and partitions section and the README give 52% and 54%.
     - ``make targets`` (51.6% and 54.8%, run r26j), ``make floorplan-selftest``
   * - 72
     - A clock gate's clock inverted at one gate (``u_queue0`` of the bank, a shadow boundary gate
       of ``search_reorder``) writes the same data half a cycle early, and no simulation or proof
       sees it.
     - moderate
     - A structural check traces every gate, register, macro and partition clock pin of the
       synthesized and routed netlists of both revisions to a clock port through buffers and gates
       alone. The survivors stay listed as misses of the simulation and proofs.
     - ``make clock-polarity``, ``make clock-polarity-selftest`` (the bank's and the search
       partition's mutants, synthesized)
   * - 73
     - Hold was repaired on the global routes, whose estimate put up to 22 ps more on a long net
       than its routed wire. In the first release 2.2 bank ``scan_in[5]`` kept 15.1 ps at FF on the
       global routes and +0.96 ps at sign-off.
     - moderate
     - A partition's route stage repairs hold again on its extraction where an end lies under the
       margin, pads only those ends, and lays again only the changed nets' wires (16 ends in the
       bank and 11 in ``search_reorder``).
     - ``reports/route_hold.txt`` of both partitions, sign-off ``slack`` (run r26j)
   * - 74
     - The top's trim after routing repaired key nets that routing had left under the hold margin on
       the final database, whose fillers left no room: 24 key nets stayed under 15 ps. The repairs
       after routing also kept slack in hand at ends that met the margin, which took the top to 375
       hold buffers ahead of a scan input (300 allowed) and ``search_reorder`` from 3,112 to 4,284.
     - moderate
     - The trim clears the fillers first and lays again only the changed nets, and both repairs
       after routing pad only ends short of the margin (the top 530 hold buffers, 101 ahead of a
       scan input).
     - ``make hold-buffers``, the key trim stage of the top (runs r26i, r26j)
   * - 75
     - Two rows of banks break the top's M6 pair and the bank's SRAM columns: with the banks two
       north and two south of the strip their middle rows lie about 157 um apart, and a bank 94 um
       tall cannot hold the 157 um columns.
     - serious
     - The arrangements are compared by their columns and M6 pair too, and the banks stand in one
       row over the strip (specification, section Arrangement). The square top's floorplan checks
       at every bank instance, its orientation taken into account, that one M6 pair straddles the
       bank's middle row and that every strap over it stands 1.1 um clear of its pin rows, and
       stops when one fails (``flow/scripts/top_grid.tcl``).
     - the outline figures before any layout (run r28a), the top's floorplan log (all four banks,
       1.552 um), the top's drop on its first routed layout (``ir``, run r28g)
   * - 76
     - A raised hold minimum can move the padding into the top, where the partitions' fast views
       would have it repaired and flat timing would still pass, at up to 4,300 more placed cells.
     - serious
     - No minimum is raised in the square. Every partition input keeps 0 ps and every output
       -35 ps, a top flop beside the pin, and the padding stays where it was.
     - ``make PRODUCT=square hold-classes``, flat timing at SS and FF (``make PRODUCT=square flat``)
   * - 77
     - CI and the release build would double with a second product.
     - serious
     - CI runs the square's configurations through ``lock`` and ``design``, its bank through
       placement with the floorplan check and the early sign-off of every square level, beside the
       2:1 block's steps. ``make signoff`` builds both products side by side, each with its log.
     - the CI time in a fresh clone at 4 jobs and the release build's time (runs r29 and r30)
   * - 78
     - Two different blocks would be handed off under one cell name.
     - serious
     - The square's views name their cells ``route_lookup_square``, ``lookup_bank_square`` and
       ``search_reorder_square`` in every view, in folders of their own, and are read back after
       the rename. ``make handoff-products`` refuses a cell name that both products hold with two
       contents.
     - ``make PRODUCT=square handoff``, ``handoff-names-selftest``, ``handoff-products`` and its
       failing case
   * - 79
     - The square runs through the 2:1 block's shared scripts, and nothing checked that the 2:1
       layouts stay as released.
     - serious
     - The square has its own build folder and settings, read after each level's own, and a
       shared rule or script changes only where the 2:1 block's commands and stage inputs stay as
       they were (``make -n`` of every 2:1 target compared before and after each change).
       ``make released-layouts`` compares the SHA-256 of every 2:1 level's final DEF and GDS of
       both revisions with run r26j.
     - ``make released-layouts`` in the clean build, ``released-layouts-selftest`` (one changed
       line of the bank's DEF, a missing GDS)
   * - 80
     - The square's ECO revision may add, move, remove or resize no cell, so it has no way to
       mend a violation of its own.
     - serious
     - Before the square's base bank is signed off, its ECO shows the flow's margins through the
       spares at every level, and ``make eco-margins`` fails a level under 20 ps of setup at SS or
       15 ps of hold at FF.
     - ``make PRODUCT=square eco-margins`` (least hold +17.4 ps at ``u_level3``, run r28h),
       ``eco-margins-selftest``
   * - 81
     - The locked die goals of release 2.2 leave releases 2.1 and earlier failing ``lock`` and
       ``goals`` in the project's folder.
     - serious
     - The lock holds the goals. The README says that releases before 2.2 passed the lock of their
       time and are signed off again only in a clone outside the project's folder, where the lock
       is not compared.
     - the README's release table, ``lock`` of every release 2.3 level
   * - 82
     - ``search_reorder`` of release 2.2 holds 2,067 hold buffers on its inputs and 1,238 between
       registers, and the register class had no stated cause.
     - moderate
     - Inputs: each needs about 38 ps from the reference pin (the early and late derates on the
       clock paths, 8 ps of hold uncertainty, 5 to 7 ps of hold time, the 15 ps margin), while its
       input buffer and wire give about 18 ps, so about four buffers pad each input. Registers: 90%
       sit on the boundary copy from ``u_boundaries.shadow_boundary`` to ``stage[k].boundary``,
       whose two gated clock paths part just below the root, so the derates open 23 ps of skew and
       CRPR gives back 8.2 ps. Neither product changes; the square's classes are counted.
     - ``make hold-classes`` (run r26j) and a reading of the worst hold path through each buffer
       at FF (run r28, section Findings of the review)
   * - 83
     - The 2:1 top of release 2.2 took 145 more dispatch-bus buffers than release 2.1.
     - moderate
     - Their cause: ``u_search``'s dispatch pins sit at 54.7 to 85.8 um of its side edges instead
       of 29.4 to 87.2 um, so each bit of banks 0 and 3 runs further down the channel to the
       banks' south edges (2.25 mm more wire, 126 buffers). 115 of the 145 came from the tree
       stage's slew, capacitance and wire-length repair, none from setup repair. The 2:1 block
       stays as released; a pin group at the foot of the side edges would save about 90 buffers
       in a later release of it.
     - ``make repeater-table`` on runs r24 and r26j, bus by bus (run r28, section Findings of the
       review)
   * - 84
     - The bank's hand-off reference was a spare scan flop, which a later ECO may take.
     - moderate
     - The hand-off SDCs take their reference from functional registers alone, and the SDC check
       refuses a spare flop as the reference. The bank's reference is ``u_queue1.count_q[2]``,
       0.80 ps off the helper's pin. This changes the 2:1 block's hand-off SDCs of the bank and
       the square's, not their layouts.
     - ``make handoff``, ``handoff-sdc-selftest`` (the spare flop's SDC refused)
   * - 85
     - The search partition's inverted-clock mutant was not a failing case of the clock polarity
       check.
     - moderate
     - A patch inverts the clock of shadow boundary 5's high half, is synthesized as the bank's
       mutant is, and the check fails on exactly that gate and its 32 registers. No layout changes.
     - ``make clock-polarity-selftest``
   * - 86
     - The settings reader of the floorplan check takes a one-item brace list (``{bank0_*}``) as a
       string and its characters as patterns, so ``*`` matched every pin and the square's first
       pin check reported pins outside stretches that they kept.
     - moderate
     - The square's pin groups name at least two patterns each. The reader is an input of every
       2:1 check stage and is left as it is until a release of the 2:1 block, so the weakness
       stays listed.
     - the square partitions' stage checks (run r28a)
   * - 87
     - Synthesis reads a constraint file that sources another outside its own folder with a
       warning only, and then builds for area with no path timed. The square's first
       ``search_reorder`` netlist was built so and placed at -691 ps.
     - serious
     - Both products synthesize from the 2:1 block's constraints, which hold the same clocks. The
       synthesis rule does not yet fail on that warning, as its command is a 2:1 stage's; the
       weakness stays listed.
     - the square's netlists equal the 2:1 block's byte for byte (run r28b)
   * - 88
     - A stage's stamp records the hashes of its inputs but not which input plays which part, so
       pointing synthesis at another constraint file among the stamped ones did not redo it.
     - moderate
     - The square's synthesis was started again by hand (``search_reorder.redo-synth``). The stamp
       format is shared with the 2:1 block and stays; the weakness stays listed.
     - run r28b
   * - 89
     - In the square's strip the placer took stream 0's two reorder-buffer clock gates 160 um from
       their buffer, whose clock then came 64 ps after the registers' mean at FF; eight delay
       cells could not advance it by 30 ps.
     - serious
     - Each reorder buffer's clock gates are fenced within 8 um of its pin edge
       (``flow/square/search_reorder/floorplan.tcl``). One delay cell then gives 35.5 ps.
     - ``reports/cts_macro_clocks.txt`` of the square's ``search_reorder`` (run r28d)
   * - 90
     - With the reorder buffers in the middle of the 42 um strip, or at its thirds, global routing
       found 1,089 and 1,049 tracks across it for 1,414 and 1,279 nets.
     - serious
     - The buffers stand at the north ends of the west and east edges, as in the 2:1 block.
     - the route stage's global route of the square's ``search_reorder`` (runs r28b, r28c, r28d)
   * - 91
     - A fabric reset that meets the waiting data phase of a register write stores the write data
       that the master in reset drives: the slave's state takes the synchronized reset two fabric
       edges after the pin falls, and at one of those edges the request rose and the held data
       was loaded from the bus. ``IMBALANCE_THRESHOLD`` then read the inverted write data, and a
       ``NODE_COMMAND`` met so wrote the node that the bus value named.
     - serious
     - The pin reaches the slave directly: while it is low no transfer starts, no request rises,
       and neither the held address, the held write data nor ``IRQ_ENABLE`` is loaded
       (specification, section The fabric reset at the bus). Its paths there are bounded to
       300 ps, and the master keeps its bus for that long (Integration notes, Resets).
     - ``test=resets`` (seeds 4 and 5: failed before the change, pass after; run r31b); the
       ``crossings`` entry of the pin's path into the slave
   * - 92
     - The pin reaches the request flop and the held data's clock gate through gates of their own.
       On the first routed tops the clock gate could see the fall up to 4.4 ps (2:1) and 4.6 ps
       (square) at SS before the flop did, with both paths at their derated extremes (5.4 and
       5.9 ps with the releases' pins); a fall in that window raises a request with the held data
       of the write before.
     - moderate
     - The route stage's last step puts buffers ahead of the clock gate's enable until it decides
       at least 5 ps after the flop at SS and FF; one BUFx2 served each top (windows -14.1 and
       -9.0 ps, -13.9 and -10.0 ps at SS and FF).
     - ``make route_lookup.reset-paths`` and its failing case, both products (runs r31c, r31f)
   * - 93
     - A small netlist change moved the top's key port registers in the channel: some stood 75 um
       below their pins, and the 2:1 tree stage stopped with ``key1_data[6]`` at -8.2 ps against
       its floor of 10 ps (143 ps from its pin).
     - moderate
     - After global placement each key port register and the gates between it and its pin move to
       the pin's height in the placer's column (``key_register_depth``): +22.2 ps at the tree
       stage and +27.1 ps at global route.
     - the key-input checks of the tree and global-route stages (runs r31b, r31c)
   * - 94
     - The square's stages hash every constraint file of the 2:1 block, so a change to the top's
       constraints redid every square partition's stages, which came out byte for byte as
       before.
     - moderate
     - None in this release; the result is checked by ``make PRODUCT=square released-layouts``
       against release 2.3. The weakness joins row 88.
     - run r31d
   * - 95
     - Laid out again, the tops placed their pins anew with the pin placer, which follows the
       netlist: 315 of the 2:1 top's 436 pins moved within their groups, which would give chip
       integration another abstract for a change of three gates.
     - serious
     - Each top's floorplan places its signal pins from the list of the release that chip
       integration took (``flow/route_lookup/pins.txt``, ``flow/square/route_lookup/pins.txt``).
       ``place_pin`` keeps even widths, so the 0.069 um deep side pins come out 0.070 um deep.
     - ``make route_lookup.pins-check`` and its failing case, both products (run r31f)
   * - 96
     - A node writer that asks for a bubble in every cycle of a pending write but the one after 16
       cycles of waiting (the compare of ``bubble`` inverted) passed every test in CI. Its writes
       still land and every result keeps its value; only the keys that it keeps from admission
       show it, as latency and throughput at the ports. No run timed keys while node writes went
       on: ``test=latency`` and ``test=backpressure`` time keys with no node write, and
       ``test=node_traffic`` checks the results that racing writes give, not when keys are
       admitted.
     - moderate
     - The RTL is unchanged. A second bench of ``route_lookup`` on the testbench's environment
       (``tb/node_write_timing_tb.sv``) writes nodes of every level of every bank among lookups:
       in ``test=gaps`` one stream alternates between the bank and the next at one key a cycle and
       every key must keep the unloaded latency; in ``test=full_load`` both streams send every key
       to the bank and each write may cost it at most one admission (specification, section Node
       writes).
     - ``make node-write-timing`` and ``make node-write-timing-selftest`` (both runs fail on the
       fault), in CI (run r32a)
