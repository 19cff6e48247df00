Specification
=============

``route_lookup`` is the route-lookup front end of a core router's forwarding ASIC. The chip carries
eight of them, one for each pair of ingress pipelines. Two streams of 64-bit keys enter on the west
edge. For every key the block finds one of ``RANGE_COUNT`` address ranges by a pipelined binary
search, walks a six-level tree-bitmap trie in the bank that owns the range, and returns an 18-bit leaf
pointer into the chip's leaf store on the east edge, in the order in which the stream delivered its
keys. Software programs the tries, the range table and the boundaries through an AHB-Lite slave on the
fabric clock.

The block is built in ASAP7 for a 1.0 GHz core clock and a 500 MHz fabric clock. It consists of a
top level and two hardened partition types: ``lookup_bank``, placed four times (``u_bank0`` to
``u_bank3``), which holds six node SRAMs each, and ``search_reorder``, placed once (``u_search``),
which holds the range search, the dispatch to the banks and the two reorder buffers. The top holds
the port stages, the bus pipeline flops between partitions, the AHB-Lite slave, the clock crossing,
the register decoder and the reset synchronizers.

``RANGE_COUNT`` is 16 in this revision. The design accepts 8 to 32, and the figures below are given
at 16 ranges, with 32 where they differ. Port formats, the register map, the reset lengths and every
case in which requests meet are defined in the Interface chapter, which is the reference for the
testbench.

Figures marked *(planning)* are derived here from the planning figures of the cell counts and cell
areas and are replaced by the results of synthesis, layout and sign-off runs when these have been
made. Figures marked *(estimate)* rest on the SRAMs' timing views, which exist for the typical corner
only and are used at every corner with a 10% derate.

Function
--------

Range search
~~~~~~~~~~~~

Both streams share one active set of ``RANGE_COUNT - 1`` 64-bit boundary registers. The search is a
binary search with one comparison per stage, most significant range bit first. Stage ``k`` compares
the key with the single boundary that the bits found in stages 1 to ``k - 1`` select, so 16 ranges
take four stages and 32 ranges take five. Each stage has one comparator per stream and a multiplexer
that grows with ``k``.

Software writes a shadow boundary set and then ``COMMIT``. The commit copies the shadow set into the
active set one stage per cycle, stage 1 first, so the new values move down the pipeline together
with the keys and every key is compared against one whole set. The search stages never stall,
because a held key would be overtaken by the copy and meet old boundaries in early stages and new
ones in later stages.

Range table and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

The range table holds one 32-bit register per range with the bank, the 8-bit root node index and the
walk start. It is written directly, one entry per write. The stage after the search reads the entry
and forms the 24 walk bits, key bits ``start`` to ``start + 23``, reading zero beyond key bit 63.

A key is admitted to search stage 1 only when its stream has a free reorder-buffer tag and the
stream's dispatch buffer has a free entry for every key that is then inside the search, this one
included. The dispatch buffer follows
the range-table stage and has 6 entries per stream at 16 ranges (7 at 32). Tags are 6 bits wide and
are allocated per stream in arrival order. Because admission reserves space ahead, a key that enters
the search always finds room behind it, and the search can run without a stall signal.

From the dispatch buffer the key, its tag, its context, its walk bits and its root go to the target
bank's queue for that stream. Each bank has one 8-entry queue per stream, so both streams can enqueue
to the same bank in the same cycle. ``search_reorder`` tracks the space in each queue by credits. A
stream waits at its dispatch buffer only while its own target queue is full, and the other stream is
not affected.

Walk
~~~~

A bank admits one key per cycle from its two queues in round-robin order. The walk has six levels of
two cycles each, one 256x64 SRAM per level.

* In the first cycle of a level the SRAM is read and the 64-bit codeword is corrected by the SEC-DED
  decoder into a registered 57-bit node.
* In the second cycle the node is decoded. The level's nibble of the walk bits selects a bit of the
  internal bitmap (longest prefix inside the stride) and of the external bitmap (child present).
  Population counts below the selected bits, added to the result base and the child base, give the
  level's leaf pointer and the next level's node index. The index drives the next SRAM's address pins
  directly.

A key whose child is absent passes the remaining levels without a read, so the walk always takes 12
cycles. A corrected single-bit error sets the ``corrected`` status bit. In the base revision an
uncorrectable error gives a miss with ``uncorrectable`` set. Node format, code and result word are
given in the Interface chapter, sections Node format, SEC-DED code and Result word.

Node writes
~~~~~~~~~~~

A node write carries the bank, level and index and either 57 node bits, for which the check bits are
generated, or 64 raw bits for error injection. It uses a cycle in which no key reads that level. The
bank's dispatcher inserts one bubble for a write that has waited 16 cycles, so a write cannot be
starved by lookups. The bank answers every write with a ``node_done`` pulse once the word is in its
SRAM, and the register decoder accepts the next node command only after that pulse. A
``NODE_COMMAND`` transfer therefore ends when its node can be read.

Results and order
~~~~~~~~~~~~~~~~~

Each bank has an 8-entry result buffer per stream. A key is admitted to the walk only while the keys
of its stream in the walk and the results in the buffer together number fewer than 8, so the buffer
cannot overflow. The bank sends a result to ``search_reorder`` only against a landing credit. There
are 4 landing slots per bank and stream.

For each stream a round-robin arbiter grants one landing slot per cycle. A waiting bank is granted
within 3 cycles. The granted result is written into the stream's reorder buffer at its tag, and the
bank's landing credit is returned in the same registered cycle. The reorder buffer is a 64x64
two-clock register file used with ``clk_core`` on both ports through separate clock gates. Its head
entry is read when valid, one per cycle, into the output register, which sends it to the top's
result output FIFO against credits.

Load counters
~~~~~~~~~~~~~

``search_reorder`` counts the keys dispatched to each bank from both streams over a window of
``LOAD_WINDOW`` core cycles. At each window end the counts move to ``LOAD[0]`` to ``LOAD[3]`` and the
imbalance flag is set when the largest count exceeds the smallest by more than
``IMBALANCE_THRESHOLD``. The flag is synchronized into the fabric domain, where it drives ``irq``.

Pipeline and latency
--------------------

Latency is counted from the rising edge of ``clk_core`` at which a key is taken at the west port to
the edge at which its result is taken at the east port, with ``resultN_ready`` held high and no other
traffic. Empty FIFOs and buffers on the way (the key buffer, the dispatch buffer, the result buffer
and the output FIFO) are passed in the cycle in which the key reaches them and add no stage.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12

   * - Stage
     - Placed in
     - 16 ranges
     - 32 ranges
   * - West key register
     - top, west strip
     - 1
     - 1
   * - Transport to the partition
     - top, south strip
     - 1
     - 1
   * - Search stages
     - ``u_search``
     - 4
     - 5
   * - Range table and dispatch register
     - ``u_search``
     - 1
     - 1
   * - Top bus flop
     - top, south strip
     - 1
     - 1
   * - Bank queue
     - bank, south band
     - 1
     - 1
   * - Walk, six levels of two cycles
     - bank
     - 12
     - 12
   * - Top bus flop and landing slot
     - top, north strip, and ``u_search``
     - 2
     - 2
   * - Arbiter and reorder-buffer write
     - ``u_search``
     - 1
     - 1
   * - Reorder-buffer read
     - ``u_search``
     - 1
     - 1
   * - Output register and east result register
     - ``u_search`` and top, east strip
     - 2
     - 2
   * - **Total**
     -
     - **27**
     - **28**
   * - Bound
     -
     - 32
     - 33
   * - Left for stages that timing closure may add
     -
     - 5
     - 5

The testbench measures the figure in the run ``test=latency`` (``FIGURE latency_cycles``).

Throughput and credit loops
---------------------------

Each stream's search, dispatch, reorder-buffer write and reorder-buffer read handle one key per
cycle, so each stream sustains one key per cycle while its results are taken. Under even load, in
which each stream spreads its keys evenly over the four banks, each bank receives 0.5 keys per cycle,
0.25 from each stream. A bank walks one key per cycle. The harder case is a stream that alternates
between two banks while the other stream uses the other two. Each of those banks then needs 0.5
results per cycle on one stream. The workload run (``test=workload``) must measure 2000 keys per
thousand cycles for both streams together.

Every buffer that is refilled through a credit or a count must cover its loop. A buffer of ``D``
entries in a loop of ``L`` cycles carries at most ``D / L`` items per cycle. The table gives each loop
as planned and the number of stages that timing closure may add to it before the needed rate is no
longer met.

.. list-table::
   :header-rows: 1
   :widths: 26 8 26 12 14 14

   * - Loop
     - Depth
     - Round trip (cycles)
     - Rate needed
     - Rate at depth
     - Stages tolerated
   * - Key input credits, top west stage to the stream's key buffer
     - 8
     - about 5 (transport flop, buffer, credit register, top flop, counter)
     - 1
     - 1
     - 3
   * - Bank queue credits, per bank and stream
     - 8
     - about 5 (dispatch register, top flop, queue, credit register, top flop)
     - 1
     - 1
     - 3
   * - Result buffer, walk admission count per bank and stream
     - 8
     - about 14 (walk 12, buffer, count update)
     - 0.5
     - 0.57
     - 2
   * - Landing slots, per bank and stream
     - 4
     - about 5 (result register, top flop, slot, grant with credit, top flop), plus the wait for a
       grant
     - 0.5
     - 0.8 without wait, 0.67 with one cycle of wait
     - 2
   * - Output FIFO, per stream
     - 8
     - about 5 (buffer read, output register, east register, pop, credit register)
     - 1
     - 1
     - 3
   * - Reorder-buffer tags, per stream
     - 64
     - about 23 from stage 1 to the buffer read (24 at 32 ranges)
     - 1
     - 1
     - 40

The queue loop is sized for one key per cycle, the walk rate of a bank, because one stream may send
all its keys to one bank for a while.
The landing loop tolerates 2 stages at two-bank alternation, where a result waits at most one cycle
for its grant because only two banks compete for the stream's arbiter. Under even load the wait can
reach the arbiter's bound of 3 cycles, but each bank then needs only 0.25. The planned figure of
about 0.6 results per cycle per bank and stream lies between these two cases. Each node write takes
one admission cycle from its bank. The workload run has no node writes.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle. The five partitions stand in one row, west to east ``u_bank0``,
``u_bank1``, ``u_search``, ``u_bank2``, ``u_bank3``, each 655 rows of 0.27 um (176.85 um) tall.
Strips of the top run along the die edges: about 12 um on the south and north edges and 8 um on the
west and east edges. Channels between the partitions take up the rest of the width and must stay
between 8 and 12 um.

Each partition outline is set so that standard cells, taps and macros fill 52% (bank) or 54%
(``search_reorder``) of it in the final layout. The table gives the planning figures at 16 ranges,
with cells at the planning average of 0.13 um2, taps (0.108 x 0.27 um) at both row ends and about
every 50 um along each row, staggered by 25 um between rows, and outlines rounded up to whole sites of
0.054 um.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22

   * - Item (planning)
     - ``lookup_bank``
     - ``search_reorder``
   * - Standard cells
     - 22,000, 2,860 um2
     - 20,000, 2,600 um2
   * - Macros
     - 6 x ``fakeram_256x64`` (16.72 x 42.0 um), 4,213 um2
     - 2 x ``fakeregfile_64x64`` (8.36 x 28.0 um), 468 um2
   * - Taps
     - about 76 um2
     - about 57 um2
   * - Placed area
     - 7,150 um2
     - 3,125 um2
   * - Target utilization
     - 52%
     - 54%
   * - Outline
     - 77.76 x 176.85 um
     - 32.78 x 176.85 um
   * - Utilization at that outline
     - 52.0%
     - 53.9%

The height of 12 + 176.85 + 12 um is not a whole number of rows. The die is therefore set to 744
rows (200.88 um) by 401.76 um, exactly 2:1, with the south strip 44 rows (11.88 um) and the north
strip 45 rows (12.15 um), so the partitions lie on the top's row grid. Across the width, 2 x 8 um of
strips, 4 x 77.76 um of banks and 32.78 um of ``u_search`` leave 41.94 um for the four channels,
about 10.5 um each.

The channels can narrow by about 2.5 um each, 10 um in all, before they reach 8 um. Each 1,000 cells
more in every bank widens the row by 5.7 um, and 1,000 cells more in ``u_search`` widen it by
1.4 um. The banks can thus grow by about 1,750 cells each, or ``u_search`` by about 7,000 cells,
before the die must grow. At 32 ranges ``u_search`` gains about 2,560 flops (2,048 of them in the
two boundary sets) and one search stage, about 1,150 um2 and 12 um of width *(planning)*. That is
more than the channels can absorb, so at 32 ranges the die grows by about 2 um in width and 1 um in
height, unless the trial synthesis comes out smaller.

Bank partition
~~~~~~~~~~~~~~

The six SRAMs stand in two columns against the west and east edges with their pin edges facing a
central logic strip. Levels 0, 2 and 4 are on the west, mirrored so that their pins face east, and
levels 1, 3 and 5 on the east, rising from south to north. The columns take 126 um of the height and
leave about 50 um for the south band (queues, admission) and the north band (result buffers, node
write staging). Between the columns 44.3 um remain, about 41 um after the hard keep-outs. Each
level's correction and decode logic sits in the strip at the height of its SRAM, so the read bus
crosses the strip in one direction and the next address crosses it in the other. A hard placement
keep-out of 1.5 um and a soft one of 5 um in front of every pin edge leave room for pin access and
hold buffers.

Search-and-reorder partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys arrive low on the west edge from the south strip, the search and dispatch stages occupy the
south half, and the dispatch buses leave low on both side edges toward the banks' south edges. Bank
results arrive high on both side edges from the north strip. The reorder buffers sit at the north
end, and the output and register buses leave high on the east edge.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 42 18

   * - Partition and edge
     - Layers
     - Contents
     - Pins
   * - Bank, south
     - M5
     - dispatch buses, queue credits, clock, reset, scan, test mode
     - about 115
   * - Bank, north
     - M5
     - result buses, landing credits, node bus and ``node_done``
     - about 155
   * - ``u_search``, west
     - M4, M6
     - keys and key credits (low), banks 0 and 1 dispatch (low) and results (high)
     - about 490
   * - ``u_search``, east
     - M4, M6
     - banks 2 and 3 dispatch (low) and results (high), output buses, register bus, ``imbalance``
     - about 490

A bank edge of 77.76 um has about 1,600 M5 tracks, and a side edge of ``u_search`` has about 3,700
M4 and 2,700 M6 tracks, so pins can be spread at four tracks or more.

Clocking
--------

Core clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge. The top builds its tree to the five partition
clock pins, at the middle of each partition's south edge, and to its own flops. It is balanced
against the insertion delays that the partitions' timing views give. Every core register of the top,
the port stages included, is balanced to one latency that the partitions' registers also meet. Port
budgets count from the mean clock arrival at the level's registers, and port registers must lie
within 30 ps of that mean. A short branch for the port registers would therefore fail the port check
instead of helping it. The latency is given in the integration notes.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable.
``clk_fabric`` enters on the north edge and clocks only the AHB side of the north strip.

SRAM clocks
~~~~~~~~~~~

SRAM clock pins are on the register tree, but their branch is shorter, so each macro is clocked at
least 50 ps ahead of the flops of its level at FF, and about 100 ps ahead at SS. The macros' hold
time of 50 ps becomes 55 ps with the derate *(estimate)*. With the 8 ps hold uncertainty and the
50 ps advance, a path into the SRAM needs only about 13 ps of delay after the launching clock, which
a flop's clock-to-output delay provides. No delay chain is needed on the 74 inputs of each macro.
The advance also returns time to the read-and-correct path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget at SS, ps
     - Read and correct
     - Decode to address
   * - Period
     - 1000
     - 1000
   * - Setup uncertainty
     - -30
     - -30
   * - SRAM clock advance
     - +100 (launch)
     - -100 (capture)
   * - SRAM clock to output, 218 ps derated *(estimate)*
     - -240
     -
   * - Flop clock to output *(planning)*
     -
     - -50
   * - Setup of the capturing flop *(planning)*
     - -30
     -
   * - SRAM address setup, 50 ps derated *(estimate)*
     -
     - -55
   * - Left for wire and logic
     - about 800
     - about 765
   * - Planned use
     - read bus across the strip, SEC-DED correction
     - bitmap select, popcount, base add, strip crossing, about 515
   * - Planned slack
     - not critical
     - about 250 *(estimate)*

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Port group
     - External delay
     - Uncertainty
     - Left inside the block
   * - Key valid and data in, key ready out
     - 650 ps each way
     - 30 ps
     - 320 ps
   * - Result valid and data out, result ready in
     - 450 ps each way
     - 30 ps
     - 520 ps
   * - AHB-Lite
     - 900 ps each way
     - 60 ps
     - 1040 ps

Key and result ports are registered in the west and east strips. Key ready leaves a flop, because
the 320 ps leave room for no logic after it.

Shift mode
~~~~~~~~~~

In shift mode both clock ports run at 100 MHz from the tester. ``test_mode`` bypasses the reset
synchronizers and blocks SRAM writes.

Power grid
----------

The top carries an M8/M9 mesh over the die, with M7 and M6 straps down to the partitions' supply
pins (M5 on a bank, M6 on ``u_search``). The partitions use M1/M2 rails and M5 straps, with M6 as
well in ``u_search``, crossing the SRAMs' M4 supply stripes.

The static drop allowed is 2% per rail, and the drops of the two levels add. It is split as below,
at the typical corner (0.70 V) at which the drop is checked.

.. list-table::
   :header-rows: 1
   :widths: 24 50 12 14

   * - Level
     - Measured from
     - Share
     - At 0.70 V
   * - Each partition
     - its own supply pins to every cell and macro pin
     - 0.5%
     - 3.5 mV
   * - Top
     - feed points on its M9 straps, every 50 um for each rail, to the partitions' supply pins and
       its own cells
     - 1.5%
     - 10.5 mV
   * - Total
     -
     - 2.0%
     - 14 mV

The SRAMs are taken at 3 mW per 256x64 and 2 mW per 64x64 macro. This gives 18 mW in each bank,
4 mW in ``u_search`` and 76 mW in the block, about 110 mA. The logic's share follows from the
workload run's activity and is not yet known. Cells are LVT, with SLVT only on paths that need it,
at most 25% of a level's cells.

Scan
----

Scan is full. Flops are SDFH scan flops (inverting output) with synchronous resets. Only the flops
of the reset synchronizers keep an asynchronous reset, and they stay off the chains. Chains never mix
clocks, hold at most about 400 flops and never end on the first stage of a synchronizer. The number
of chains per level follows from the flop count of the synthesized netlist at the chosen
``RANGE_COUNT``. ``scan_in`` and ``scan_out`` are sized to match. The counts below are planning
figures for 16 ranges.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - Level
     - Main flop groups (planning)
     - Flops
     - Chains of 400
     - Chains now
   * - ``lookup_bank``
     - queues 736, result buffers 576, walk stages about 720, node registers 342, writes and
       control about 150
     - 2,500
     - 7
     - 8
   * - ``search_reorder``
     - boundaries 1,920, key buffers 1,152, landing slots 1,152, search stages about 640, dispatch
       buffers about 600, range table 256, counters and control about 300
     - 6,000
     - 15
     - 12
   * - Top, core
     - key stages and transport about 590, partition bus flops about 690, output FIFOs and east
       registers 590, node and register buses about 390, decoder and crossing about 150
     - 2,400
     - 6
     - 5
   * - Top, fabric
     - AHB slave, held address and data, ``IRQ_ENABLE``
     - 120
     - 1
     - 1

"Chains now" are the values of ``BANK_SCAN_CHAINS``, ``SEARCH_SCAN_CHAINS`` and the top's chain
counts in the design package. The bank has room for the ECO's flops. The planning counts of the other
two levels exceed 400 flops a chain at the present values, which are therefore set again from the
first synthesized flop counts. At 32 ranges ``u_search`` needs about 22 chains.

Resets
------

Each reset pin is synchronized in its own domain by two flops with an asynchronous clear, followed by
two plain flops. Only the second plain flop drives logic, because the asynchronous clear can change
the synchronizer's output at any point of the cycle and the first plain flop may go metastable.
Assertion and release both reach the logic on clock edges, and the reset tree is timed as data. The
top registers the core reset once more before it leaves for the partitions. Every other flop has a
synchronous reset. SRAM contents are kept through any reset.

The core reset pin also clears a third synchronizer of the same kind, clocked by ``clk_fabric``,
which tells the fabric side that the core is in reset. While it is asserted the AHB slave withdraws
any request it has raised and answers every access with ERROR.

Behaviour
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour
   * - ``rst_core_n`` alone
     - Every core register is cleared: key buffers, search stages, dispatch buffers, queues, walks,
       result buffers, landing slots, tags, reorder-buffer pointers, output FIFOs, range table,
       boundaries, load counters and the core side of the crossing. Keys and results in flight are
       lost, and key ready and result valid are low. A node write in progress either reaches its SRAM
       whole, at its own address, or not at all. The fabric side answers ERROR from the time it sees
       the reset until it sees its end, and a transfer in flight when the reset starts ends with
       ERROR.
   * - ``rst_fabric_n`` alone
     - The AHB slave, ``IRQ_ENABLE`` and ``irq`` are cleared, and ``ahb_hreadyout`` is low. Lookups
       go on. A command that the core side has already captured is completed, a node write in its
       SRAM, but it is not acknowledged. The core side accepts no new request before that command has
       finished and the request line has been seen low.
   * - Both
     - Both of the above. Each pin must be held for its own minimum length, and the two may be
       released in either order.

The top's core logic leaves reset on the fourth rising edge of ``clk_core`` at which ``rst_core_n``
is high, the partitions on the fifth, through the top's reset flop, and the key and result port
stages on the sixth, so key ready rises only when every stage behind it runs. The port stages enter
reset together with the rest of the top. The fabric logic leaves reset on the fourth rising edge of
``clk_fabric`` at which ``rst_fabric_n`` is high.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held until every path that it must clear has been cleared, counted from the
assertion of the pin in cycles of the clock that keeps running. The release adds four more edges in
each domain, which is left as margin. A path through two flops after an asynchronous change is
counted as two cycles of their clock. That covers both the wait for the first edge and a first
stage that resolves late, because a late resolution can only follow a change just before that edge.
The edge at which logic acts on the output is counted separately.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - ``rst_core_n``, in core cycles
     - Cycles
   * - Detection in the fabric domain, through the two plain flops after the asynchronous clear,
       two fabric cycles
     - 4
   * - Slave withdraws its request, one fabric cycle
     - 2
   * - Withdrawn request through the core-side synchronizer
     - 2
   * - First edge at which the core side may leave reset
     - 1
   * - **Needed**
     - **9**
   * - In parallel: two plain flops to the top's logic (2) with the reset pipeline flop to the
       partitions and their clearing edge (2), and the acknowledge cleared (3) and seen low through
       the fabric-side synchronizer and used (6)
     - 4 and 9, not added
   * - **Minimum length**
     - **16**

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - ``rst_fabric_n``, in fabric cycles
     - Cycles
   * - Assertion through the two plain flops to the slave
     - 2
   * - Slave registers cleared, request low
     - 1
   * - Request drop through the core-side synchronizer and the acknowledge register, three core
       cycles and the phase between the clocks
     - 2
   * - Acknowledge through the fabric-side synchronizer
     - 2
   * - First edge at which the slave may act on it
     - 1
   * - **Minimum length**
     - **8**

The core reset must be long enough for the core side to see the withdrawn request before it leaves
reset. Otherwise it would take the request of a transfer that the fabric side has already ended
with ERROR. The fabric reset must be long enough for the core side to see the request fall, so that
a new request cannot be taken for the old one, and for the fabric side to hold a true copy of the
acknowledge when it leaves reset. Since the fabric side raises a request only when it sees the
acknowledge low, an acknowledge for an abandoned command can never complete a new transfer.

The core length leaves seven cycles beyond the count and the fabric length none, besides the
release edges in both.

The ECO
-------

The base revision returns a miss on an uncorrectable node error. The ECO revision instead keeps the
deepest match found at the levels above the failing one, masks the failing level and every later
level, and sets the ``partial`` status bit, which the base revision drives to 0. The result then has
``uncorrectable`` and ``partial`` set, and ``hit`` and ``leaf`` from the levels above. Masked levels
neither match nor report a corrected error.

The change is limited to the match-update terms on the read-to-register path beside each SRAM,
about 70 gates and a dozen flops per bank *(planning)*, about 12 gates and 2 flops at each level. It
is applied as a script on the routed bank database. The frozen items are the macros, the pins, the
clock tree, ``search_reorder`` and the top. At most 200 cells may be added or moved, and new flops
join existing clock leaves and scan chains. Whitespace in the central strip beside each level, spare
load on clock leaf nets and scan segments that can take a flop locally are kept for it from the first
floorplan.

The patched RTL is kept as a patch in the ECO folder, and the ECO netlist is proved equivalent to it.
The bank and the top are signed off again as the ``eco`` revision, with the same limits and a
``[frozen]`` table. The ``ID`` register sits in the frozen top and reads the same in both revisions.
