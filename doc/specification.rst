Specification
=============

``route_lookup`` is the route-lookup front end of a core router's forwarding ASIC. The chip carries
eight of them, one for each pair of ingress pipelines. Two streams of 64-bit keys enter on the west
edge. For every key the block finds one of ``RANGE_COUNT`` address ranges by a pipelined binary
search, walks a six-level tree-bitmap trie in the bank that owns the range, and returns an 18-bit leaf
pointer into the chip's leaf store on the east edge, in the order in which the stream delivered its
keys. Software programs the tries, the range table and the boundaries through an AHB-Lite slave on the
fabric clock.

The block is built in ASAP7 for a 500 MHz fabric clock and a core clock of 1.0 GHz, the
requirements' figure, which release 2.0 closes at 909 ps (1.1 GHz) for the router's faster part.
Limits given per cycle hold at both periods. It consists of a
top level and two hardened partition types: ``lookup_bank``, placed four times (``u_bank0`` to
``u_bank3``), which holds six node SRAMs each, and ``search_reorder``, placed once (``u_search``),
which holds the range search, the dispatch to the banks and the two reorder buffers. The top holds
the port stages, the bus flops between partitions, the AHB-Lite slave, the clock crossing, the
register decoder and the reset synchronizers.

``RANGE_COUNT`` is 32 in this revision and may be 8, 16 or 32. The figures below are given at 32
ranges, with 16 where a table compares them. ``S`` is the number of search stages, ``log2(RANGE_COUNT)``. Port
formats, the register map, the reset lengths and every case in which requests meet are defined in the
Interface chapter, which is the reference for the testbench.

Figures marked *(trial)* come from trial synthesis or from the floorplan stage of the flow and will
be replaced by the results of the final layout and sign-off. Figures of the routed partitions come
from their sign-off runs ``lookup_bank`` and ``search_reorder`` (run r08), and each names its run.
Figures marked *(planning)* are projections that no run has checked yet. Figures marked *(estimate)*
rest on the SRAMs' timing views, which exist for the typical corner only and are used at every
corner with a 10% derate.

Function
--------

Range search
~~~~~~~~~~~~

Both streams share one active set of ``RANGE_COUNT - 1`` 64-bit boundary registers. The search is a
binary search with one comparison per stage, most significant range bit first, so 16 ranges take four
stages and 32 ranges take five. Stage 1 compares the key at the head of the stream's key buffer.
Stages 2 to ``S`` compare the keys held in the stage registers, each against the single boundary that
the bits found so far select. Each stage has one comparator per stream and a multiplexer that grows
with the stage. A comparator splits the key and the boundary into sixteen 4-bit fields and merges
the fields' greater and equal flags in a balanced four-level tree, most significant field first,
which keeps the compare at logarithmic depth (``key_at_least`` in the design package).

Software writes a shadow boundary set and then ``COMMIT``. The commit copies the shadow set into the
active set one stage per cycle, stage 1 first, so the new values move down the pipeline together
with the keys and every key is compared against one whole set. The search stages never stall,
because a held key would be overtaken by the copy and meet old boundaries in early stages and new
ones in later stages.

Range table and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

The range table holds one 16-bit entry per range with the bank, the 8-bit root node index and the
walk start, and a write replaces one whole entry. The last comparison, the range-table read, the
extraction of the 24 walk bits (key bits ``start`` to ``start + 23``, zero beyond key bit 63) and the
dispatch decision share one cycle, which ends at the dispatch register.

A key is admitted to stage 1 when it stands at the head of the key buffer, the stream has a free
reorder-buffer tag and the stream's dispatch buffer has space for it. The space is taken at
admission and given back when the key is dispatched, so every key inside the search has an entry
reserved behind it and the search needs no stall signal. An admitted key leaves the key buffer, and
``key_credit`` pulses one cycle later. Tags are 6 bits wide and are allocated per stream in arrival
order, from 0 after a core reset, modulo 64.

The dispatch buffer has ``S`` entries per stream (3 at 8 ranges, 4 at 16, 5 at 32). A key admitted in
cycle ``t`` is dispatched at the earliest at the edge that ends cycle ``t + S - 1``, and its space
comes back at that edge, so ``S`` entries keep one key per cycle. With ``S - 1`` entries a stream
would carry ``(S - 1) / S`` keys per cycle, 0.8 at 32 ranges. A key passes the buffer when it is
empty.

Keys leave the dispatch buffer in order per stream. Each bank has one 8-entry queue per stream, so
both streams can enqueue to the same bank in the same cycle, and ``search_reorder`` tracks the space
in each queue by credits. A stream waits only while the queue of its head key is full, and the other
stream is not affected. A queue credit that arrives at the partition port in cycle ``c`` allows a
dispatch that is visible at the port in cycle ``c + 2``. A stream drives the same key fields on the
dispatch buses of all four banks, and only the valid selects the bank.

Walk
~~~~

Each queue entry holds one key from its dispatch until it is admitted to the walk. A dispatch to a
full queue is a protocol error, and the key is dropped.

A bank admits at most one key per cycle. A stream may be admitted while its occupancy, the keys of
that stream in the walk plus its results in the result buffer, is below 8. When both streams can go,
the stream that was not admitted last goes, and this choice changes only on an admission. No key is
admitted in a cycle that a node write takes as its bubble (see `Node writes`_).

The walk has six levels of two cycles each, one 256x64 SRAM per level.

* In the first cycle of a level the SRAM is read and the 64-bit codeword is corrected by the SEC-DED
  decoder into a registered 57-bit node.
* In the second cycle the node is decoded. The level's nibble of the walk bits selects a bit of the
  internal bitmap (longest prefix inside the stride) and of the external bitmap (child present).
  Population counts below the selected bits, added to the result base and the child base, give the
  level's leaf pointer and the next level's node index. The index drives the next SRAM's address pins
  directly.

A key whose child is absent passes the remaining levels without a read, so the walk always takes 12
cycles. A dispatched key is sampled into its queue entry, the level-0 SRAM samples its root address
one edge later, and after the 12 walk cycles the result is loaded into the bank's result register. A
result therefore leaves the bank 14 cycles after its dispatch at the earliest.

A corrected single-bit error sets the ``corrected`` status bit. In the base revision an uncorrectable
error gives a miss with ``uncorrectable`` set. The ``partial`` bit is carried through the levels and
tied to 0 in the base revision. Node format, code and result word are given in the Interface
chapter, sections Node format, SEC-DED code and Result word.

Node writes
~~~~~~~~~~~

A node write carries the bank, level and index and either 57 node bits, for which the check bits are
generated, or 64 raw bits for error injection. Bits [63:57] are ignored unless the write is raw. The
bank captures the node bus in every cycle in which it has no write pending, and holds the captured
write until it lands. The top sends a bank nothing new before that bank's ``node_done``.

The write lands in any cycle in which the key in the level's address slot does not read that level.
That includes an empty slot and a key whose walk has already ended. Once the write has waited 16
cycles, in the 17th cycle after ``node_valid``, the bank admits no key for one cycle. This bubble
reaches level ``L`` after ``2L`` more cycles, so the write lands then at the latest, and each write
asks for at most one bubble. ``node_done`` pulses one cycle after the write lands. It follows
``node_valid`` by 2 cycles at the earliest and by ``18 + 2L`` cycles at the latest, 28 for level 5
under full load. A write to level 6 or 7 writes nothing and is answered 2 cycles after
``node_valid``, although the register decoder never sends one. In test mode the SRAM write is
blocked, but ``node_done`` still pulses.

The register decoder accepts the next node command only after ``node_done``, so a ``NODE_COMMAND``
transfer ends when its node can be read.

At the ports a node write shows only in the keys that it keeps from admission. A stream that
alternates between two banks at one key a cycle offers each of them a key in every other cycle, so
each level's address slot is free in every other cycle: a write to either bank lands within two
cycles of ``node_valid``, asks for no bubble, and every key keeps the latency of section `Pipeline
and latency`_. With both streams sending every key to one bank, the bank admits a key in every
cycle, and each write costs it at most one admission. The node-write timing bench
(``tb/node_write_timing_tb.sv``, ``make node-write-timing``) checks both, with writes to every
level of every bank.

Results and order
~~~~~~~~~~~~~~~~~

Each bank has an 8-entry result buffer per stream in front of a result register. A result counts as
gone from the stream's occupancy from the cycle in which it is loaded into the result register, and
its room can be used from the next cycle, so the buffer cannot overflow. The oldest buffered result
goes first, and a result from the walk goes straight to the register when the buffer is empty. At
most one result per stream leaves in a cycle, and only against a landing credit. A bank starts with 4
landing credits per stream, so at most 4 results of a stream are outstanding. A credit may arrive in
the same cycle as a send.

For each stream a round-robin arbiter grants one landing slot per cycle, starting from the bank after
the last grant, so a waiting bank is granted within 3 cycles. The granted result is written into the
stream's reorder buffer at its tag in the grant cycle, and the landing credit is registered at the
same edge. A result at the partition port in cycle ``c`` thus gives its landing credit in cycle
``c + 2`` at the earliest.

The reorder buffer is a 64x64 two-clock register file used with ``clk_core`` on both ports through
separate clock gates. The 32-bit result word is written into bits [31:0], and bits [63:32] are
written 0. A valid bit per tag marks each written entry. The head entry is read when it is valid and
the stream holds an output credit, at most one per cycle, and leaves through the output register with
``out_valid`` as a one-cycle pulse per word. The output credits start at 8, the depth of the top's
result FIFO. An ``out_credit`` pulse in cycle ``c`` allows ``out_valid`` in cycle ``c + 3`` at the
earliest. In test mode the SRAM write is blocked, but the valid bits are still set, so the buffer
returns whatever its SRAM holds at that tag.

Under random load at one key per cycle the reorder buffer is written and read at exactly one word per
cycle. A head result that arrives late therefore delays every later word by the same amount, and the
lag is not recovered while keys keep arriving. Simulation of 40,000 keys showed lags of up to about
18 cycles, which the 64 tags absorb (see `Throughput and credit loops`_).

Load counters
~~~~~~~~~~~~~

``search_reorder`` counts the keys dispatched to each bank from both streams over a window. A key
counts in the window that contains the cycle in which its dispatch valid is high at the partition
port. The window counter starts at ``max(LOAD_WINDOW, 16) - 1`` and counts down to 0. The Interface
chapter, section Registers, gives the start of the first window, and a new ``LOAD_WINDOW`` takes
effect at the next window start. At
each window end the counts move to ``LOAD[0]`` to ``LOAD[3]``. One cycle later the imbalance flag is
set when the largest count exceeds the smallest by more than ``IMBALANCE_THRESHOLD``, with the
threshold of that cycle, and cleared otherwise.

Register bus
~~~~~~~~~~~~

The register bus of ``search_reorder`` carries one request at a time. With ``cfg_valid`` in cycle
``c`` the request is registered and decoded in cycle ``c + 1``. Range-table, shadow and control
writes take effect at the end of cycle ``c + 1``, and ``cfg_done`` follows in cycle ``c + 2``. A
commit copies the boundaries of stage ``k`` at the end of cycle ``c + k`` and answers with
``cfg_done`` in cycle ``c + S + 1``. ``cfg_rdata`` changes only on reads. ``COMMIT`` and unlisted
addresses read 0, and writes to read-only or unlisted addresses are ignored.

Port stages
~~~~~~~~~~~

Each stream's key stage in the top holds the west port register, a 2-entry FIFO and the key bus
register toward ``u_search``. ``keyN_ready`` is registered. It is set only when the FIFO count after
the edge plus the present ``keyN_ready`` is below 2, because two more keys can arrive after it is
computed. The stage starts with 8 credits for the stream's key buffer and sends a key whenever it
holds one and a credit, straight from the port register when the FIFO is empty.

Each stream's result stage takes the words from ``u_search`` through a bus flop into an 8-entry FIFO
in front of the east port register. A word that finds the FIFO empty and the port free goes straight
to the port register. The stage returns ``out_credit`` one cycle after a word leaves the FIFO for the
port register. ``key_credit`` and ``out_credit`` pass no bus flop in the top.

Register access
~~~~~~~~~~~~~~~

The AHB-Lite slave answers ``IRQ_ENABLE`` and ``IRQ_STATUS`` itself, in the fabric domain, with one
wait state. Every other address, unlisted ones included, goes to the core side through the crossing.
An ERROR response takes two cycles. It is given to a transfer that is not a word transfer to an
aligned address, and to every access while the fabric side sees the core in reset. Bursts are served
as single transfers.

The crossing is a four-phase handshake. The fabric side holds the address and the write data in
clock-gated registers that no reset clears, and raises its request only while its synchronized
acknowledge is low. The core side hands a request to the register decoder when it sees the request
while it is idle, and that command always completes. The acknowledge rises when the command is done
and falls when the request is seen low. A request that is withdrawn while its command runs gets no
acknowledge, and the core side takes a new request only after that command has finished. A transfer
whose acknowledge reaches the fabric side before the fabric side sees a core reset ends OKAY.

The register decoder holds ``ID``, ``NODE_DATA_LO`` and ``NODE_DATA_HI`` and sends the other
requests on. A node command pulses ``node_valid`` to its bank and ends on the bank's ``node_done``.
A request to the 0x1000 page pulses ``cfg_valid`` and ends on ``cfg_done``. The node fields
(``node_level``, ``node_index``, ``node_raw``, ``node_data``) and the register-bus fields
(``cfg_write``, ``cfg_addr``, ``cfg_wdata``) come straight from the registers of the decoder and the
crossing, which hold them until the command is done. ``node_valid`` and ``cfg_valid`` leave flops,
and ``node_done``, ``cfg_done``, ``cfg_rdata`` and the imbalance flag pass a bus flop.

``IRQ_STATUS`` is a flop on the fabric reset behind a two-flop synchronizer of the imbalance flag, and
``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one fabric cycle later.

The top has 27 clock gates, on the FIFO entries of the port stages, the held address and data,
``ahb_hrdata``, the command and response registers of the crossing, and ``NODE_DATA``.

Pipeline and latency
--------------------

Latency is counted from the rising edge of ``clk_core`` at which a key is taken at the west port to
the edge at which its result is taken at the east port, with ``resultN_ready`` held high and no other
traffic. The top's key FIFO, the dispatch buffer, the bank's result buffer and the top's result FIFO
are passed in the cycle in which the key reaches them when they are empty. The key buffer and the
bank queue always take one stage.

.. list-table::
   :header-rows: 1
   :widths: 48 18 12 12

   * - Stage
     - Level
     - 16 ranges
     - 32 ranges
   * - West port register
     - top
     - 1
     - 1
   * - Key bus register
     - top
     - 1
     - 1
   * - Key buffer
     - ``u_search``
     - 1
     - 1
   * - Search stage registers (stages 2 to ``S``)
     - ``u_search``
     - 3
     - 4
   * - Last comparison, range table and dispatch register
     - ``u_search``
     - 1
     - 1
   * - Bus flop
     - top
     - 1
     - 1
   * - Queue entry, walk and result register
     - bank
     - 14
     - 14
   * - Bus flop
     - top
     - 1
     - 1
   * - Landing slot
     - ``u_search``
     - 1
     - 1
   * - Arbiter and reorder-buffer write
     - ``u_search``
     - 1
     - 1
   * - Reorder-buffer read
     - ``u_search``
     - 1
     - 1
   * - Output register
     - ``u_search``
     - 1
     - 1
   * - Bus flop
     - top
     - 1
     - 1
   * - East port register
     - top
     - 1
     - 1
   * - **Total**
     -
     - **29**
     - **30**
   * - Bound
     -
     - 32
     - 33
   * - Left for stages that timing closure may add
     -
     - 3
     - 3

The testbench measures the figure in the run ``test=latency`` (``FIGURE latency_cycles``).

Throughput and credit loops
---------------------------

Each stream's search, dispatch, reorder-buffer write and reorder-buffer read handle one key per
cycle, so each stream sustains one key per cycle while its results are taken. Under even load, in
which each stream spreads its keys evenly over the four banks, each bank receives 0.5 keys per cycle,
0.25 from each stream. A bank walks one key per cycle. The harder case is a stream that alternates
between two banks while the other stream uses the other two. Each of those banks then needs 0.5
results per cycle on one stream. A stream alone in a bank is held by its occupancy limit to 8 keys
per 13-cycle loop, 615 results per 1000 cycles, which covers both cases. The workload run
(``test=workload``) must measure 2000 keys per thousand cycles for both streams together.

Every buffer that is refilled through a credit or a count must cover its loop. A buffer of ``D``
entries in a loop of ``L`` cycles carries at most ``D / L`` items per cycle. The table gives each loop
as built and the number of stages that timing closure may add to it before the needed rate is no
longer met.

.. list-table::
   :header-rows: 1
   :widths: 24 8 32 10 14 12

   * - Loop
     - Depth
     - Round trip (cycles)
     - Rate needed
     - Rate at depth
     - Stages tolerated
   * - Key credits, top key stage to the stream's key buffer
     - 8
     - 4 (key bus register, key buffer, credit register, credit count)
     - 1
     - 1
     - 4
   * - Dispatch-buffer space, per stream
     - ``S``
     - ``S`` (admission to the dispatch register)
     - 1
     - 1
     - 0, each stage needs one more entry
   * - Bank queue credits, per bank and stream
     - 8
     - 6 (dispatch register, bus flop, queue entry, credit register, bus flop, credit input register)
     - 1
     - 1
     - 2
   * - Occupancy limit, per bank and stream
     - 8
     - 13 (12 from admission to the result register, one before the freed room is used)
     - 0.5
     - 0.62
     - 3
   * - Landing slots, per bank and stream
     - 4
     - 6 (result register, bus flop, landing slot, grant and credit register, bus flop, credit count),
       plus the wait for a grant
     - 0.5
     - 0.67 without wait, 0.57 with one cycle of wait
     - 1
   * - Output credits, per stream
     - 8
     - 5 (buffer read, output register, bus flop, FIFO and credit register, credit input register)
     - 1
     - 1
     - 3
   * - Reorder-buffer tags, per stream
     - 64
     - 23 from admission to the release of the tag (24 at 32 ranges), plus the reorder lag
     - 1
     - 1
     - 41 (40 at 32 ranges), less the lag

The queue loop is sized for one key per cycle, the walk rate of a bank. The landing loop tolerates 1
stage at two-bank alternation, where a result waits at most one cycle for its grant because only two
banks compete for the stream's arbiter. Under even load the wait can reach the arbiter's bound of 3
cycles, 4 results in 9 cycles, but each bank then needs only 0.25. A node write takes at most one
admission cycle from its bank. The workload run has no node writes.

Protocol models
---------------

Two models in the Murphi language check the credit and ordering rules of one stream, and the rumur
model checker explores every state of them under ``make model``. The result-credit model follows
results from the banks through the landing slots, the arbiter and the reorder buffer to the top's
result FIFO, as messages on bounded links. The admission model follows keys cycle by cycle from the
key port through tag allocation, the search stages, the range table and the dispatch buffer to the
bank queues, together with the boundary commit. The models report a buffer written while full, a
credit returned twice, a tag reused while live, a result out of order, a key searched with a mixed
boundary set and a register request during a commit. From every reachable state they must be able
to reach one with no key inside and every credit home. The admission model shows this by a drain
check inside the search: in a cycle with no new key or request, a weighted count of the work left
must fall in every state that is not idle. The admission model must also reach seven
covers, among them keys back to back from stage 1 to the dispatch register.

The models run at the smallest sizes at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Size
     - Result-credit model
     - Admission model
   * - Banks
     - 2
     - 2
   * - Landing slots per bank
     - 2
     -
   * - Walk and result buffer per bank
     - 2
     -
   * - Bank queue
     - 1
     - 1
   * - Tags
     - 4
     - 5
   * - Result FIFO of the top
     - 2
     -
   * - Search stages
     -
     - 2
   * - Dispatch buffer
     -
     - 4
   * - Key FIFO of the top
     -
     - 2
   * - Key buffer and key credits
     -
     - 4
   * - States explored
     - 1,871,232
     - 483,780

``make model`` runs the admission model with two search stages, within its limit of 300 s (129 s
for both models and their broken variants). With three stages every check passed in 107 s, and with
four every check, the drain check included, in 582 s (12,718,640 states). Five stages, the design's
size at 32 ranges, did not finish within 900 s. The stages after the first repeat one rule, and
the drain argument does not depend on their number, but a fault that needs more keys in the search
than four stages hold is left to the testbench at 32 ranges. The model's notes give the details.

The models leave out the second stream and the design's sizes. Most of their credit depths lie below
the loops that they serve, so they check safety and progress but not throughput. The result-credit
model has no cycle timing, and two events of one cycle appear in it in either order. The admission
model takes a register request in the cycle in which the decoder sends it, with no latency of the
register bus. Neither model holds key or boundary values, the range-table contents, the walk, node
writes, error status, resets or scan.

Three structures of the admission model are abstractions of the RTL. The model holds a key in a
range-table register of its own between the last comparison and the dispatch decision, and so needs
a dispatch buffer of ``S + 2`` entries. The RTL makes the last comparison and the range-table read
in one cycle and has ``S`` entries. The model's key stage has no west port register, so its
``key_ready`` counts only the FIFO, where the RTL counts the present ``key_ready`` as well (see
`Port stages`_). Its key credits return through a bus flop that the top does not have, which makes
its credit loop one cycle longer than the one in `Throughput and credit loops`_.

Each rule below was chosen in the models and holds in the RTL. A broken variant of a model breaks
one rule and must fail with its own counterexample, as the protocol models' notes list in section
Broken variants. The last column names the testbench run that drives the sequence of that
counterexample.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Rule
     - Variant
     - Run with the same sequence
   * - A bank starts with as many landing credits as it has landing slots.
     - ``EXTRA_CREDIT``
     - ``test=backpressure`` (each bank's landing slots filled to 4 on each stream). With one
       credit more a slot still never overflows, because a granted slot returns its credit within
       3 cycles and a new result takes 6 to arrive, so the run catches the extra credit by the
       8-cycle delay that only full slots give.
   * - A landing credit returns only with the grant that frees its slot.
     - ``DOUBLE_CREDIT``
     - ``test=latency`` (one key at a time)
   * - A tag is freed when its word is read from the reorder buffer, not when it is written.
     - ``FREE_AT_WRITE``
     - ``test=backpressure``, ``test=commit`` (every tag live, with written words unread)
   * - The reorder buffer reads only its head entry.
     - ``READ_ANY``
     - ``test=workload``, ``test=backpressure`` (later keys' results written first)
   * - Reset loads the landing credits.
     - ``NO_CREDIT_AT_RESET``
     - Every run, and ``test=resets`` after each core reset
   * - A grant writes the head of the granted bank.
     - ``TAG_FROM_OTHER_BANK``
     - ``test=workload`` (several banks waiting for the arbiter in one cycle)
   * - The reorder buffer reads only against an output credit.
     - ``NO_OUTPUT_CREDIT``
     - ``test=backpressure``, ``test=commit`` (result ready held until the output credits run out)
   * - A commit copies one stage a cycle, stage 1 first.
     - ``COMMIT_AT_ONCE``
     - ``test=commit``, ``test=resets`` (commit waves that reach keys in the search stages)
   * - The search stages never stall, and admission reserves the key's dispatch-buffer entry.
     - ``STALL_SEARCH``
     - ``test=resets`` (commit waves that pass keys in the search while the stream waits for a
       queue credit, after a core reset has sent every key to bank 0). In ``test=commit`` stream 0
       is held by its untaken results, not by a queue.
   * - The dispatch buffer has an entry for every key that admission counts.
     - ``SHORT_BUFFER``
     - ``test=backpressure`` (each stream's dispatch buffer filled to 4 behind a full queue)
   * - ``key_ready`` is computed from the FIFO count after the edge.
     - ``READY_FROM_OLD_COUNT``
     - ``test=commit``, ``test=backpressure`` (key FIFO full while keys are offered)
   * - Admission stops while every tag is live.
     - ``TAG_OFF_BY_ONE``
     - ``test=commit``, ``test=backpressure`` (every tag live)
   * - Queue credits from several banks in one cycle all count.
     - ``LOST_QUEUE_CREDIT``
     - ``test=workload`` (two banks returning queue credits in one cycle)
   * - The dispatch buffer has ``S`` entries.
     - ``SHALLOW_BUFFER``
     - ``test=workload``, ``test=backpressure`` (one key a cycle on each stream, rate checked)
   * - The register decoder sends the next request only after ``cfg_done``.
     - ``NO_DONE_WAIT``
     - ``test=commit`` (a shadow write right behind a ``COMMIT``)
   * - A key credit returns when its key leaves the key buffer.
     - ``KEY_CREDIT_ON_ARRIVAL``
     - ``test=commit``, ``test=backpressure`` (key buffer full)
   * - Queue credits start at the queue depth.
     - ``EXTRA_QUEUE_CREDIT``
     - ``test=backpressure`` (every bank queue filled to 8 on each stream)

The fill sequence of ``test=backpressure`` sends, for each stream and bank, 12 keys to the bank, one
idle cycle, one key to each other bank and 24 more keys to the bank. It checks every result and the
exact latency of each key. Copies of the RTL with the queue credits, the dispatch-buffer space or the
landing credits raised by one fail it.

Sizing
------

``RANGE_COUNT`` is the only sizing parameter of the RTL. It sets the size of ``search_reorder``
(two boundary sets of ``RANGE_COUNT - 1`` registers, ``S`` search stages per stream), the value of
``ID`` and ``SEARCH_SCAN_CHAINS``, and through them the top's scan ports. It does not change the
bank's logic. The requirements give the whole block about 118,000 placed cells, and 32 ranges bring
it nearest that size.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Level
     - Planned cells
     - ``cells`` setting
     - Synthesized, 32 ranges
     - Placed after routing, release 1.2
   * - ``lookup_bank``, each of four
     - about 22,000
     - 44,000
     - 9,337
     - 11,418
   * - ``search_reorder``
     - about 20,000
     - 40,000
     - 35,325
     - 41,505
   * - Top, own logic
     - about 10,000
     - 20,000
     - 4,765
     - 11,732
   * - Whole block
     - about 118,000
     -
     -
     - 98,909

Synthesized counts are row cells of the kit. Placed counts leave out taps and fill, include the
spare cells (section Spare cells), and come from the routed partitions of run r13 and the routed
top of run r16 (``make cell-causes``). The bank holds about half its planned size and carries no logic added to reach it.

The ``cells`` setting of each level is twice its planned size. The sign-off command's ``size``
check takes it as the planned size and passes a synthesized netlist that holds at most 1.5 times
that many cells, buffers and tie cells aside, so synthesis may reach 66,000, 60,000 and 30,000
logic cells. No placed count is barred. The command reports the placed count as a figure only, so
the 41,505 placed cells of ``search_reorder`` pass although they exceed its setting of 40,000.

The top places 11,732 cells against 4,765 synthesized and about 10,000 planned (run r16). Repair of
slew, load and long wires on the channel nets, which run into and over the partitions, adds the
largest share, and timing-driven global placement adds most of those buffers. ``make
repeater-table`` classes them by bus. Hold repair at the project's 15 ps adds 1,053 cells, 299 of
them on the key inputs, whose budget leaves them about 70 ps short of hold at FF, and 106 on the
top's scan shift paths, which the clock-tree stage orders along the tree. Release 1.1 placed 18,119
cells at a 40 ps margin, 7,281 of them hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed cells by cause (top run r16, partitions run r13)
     - Top
     - ``lookup_bank``, each
     - ``search_reorder``
   * - Synthesis, scan flops included
     - 4,762
     - 9,307
     - 34,954
   * - Port buffers
     - 253
     - 249
     - 983
   * - Repair buffers
     - 5,255
     - 425
     - 1,771
   * - Logic rebuilt by timing repair
     - 0
     - 0
     - 64
   * - Hold buffers
     - 1,053
     - 944
     - 2,766
   * - Clock tree, delay cells included
     - 189
     - 99
     - 339
   * - Tie cells
     - 4
     - 22
     - 196
   * - Spare cells
     - 216
     - 372
     - 432
   * - Lockup latches
     - 0
     - 0
     - 0
   * - Total
     - 11,732
     - 11,418
     - 41,505

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Whole block, placed cells
     - 16 ranges (runs r05, r06)
     - 32 ranges (runs r08, r09)
   * - Four banks
     - 45,696
     - 45,128
   * - ``search_reorder``
     - 28,748
     - 41,203
   * - Top, own logic
     - 16,004
     - 18,950
   * - Total, against about 118,000
     - 90,448 (77%)
     - 105,281 (89%)

At 32 ranges the wider ``search_reorder`` no longer fits between the banks at the 16-range row
count, so every partition takes more rows, each bank is laid out again on its new outline, and the
22 search chains take the top's scan ports from 51 to 57. The range count is therefore settled
before the ECO's start database is frozen.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle. The five partitions stand in one row, west to east ``u_bank0``,
``u_bank1``, ``u_search``, ``u_bank2``, ``u_bank3``, each 636 rows of 0.27 um (171.72 um) tall.
Strips of the top run along the die edges, about 12 um on the south and north edges and 8 um on the
west and east edges. Channels between the partitions take up the rest of the width and must stay
between 8 and 12 um.

Each partition outline is set so that standard cells, taps and macros fill 52% (bank) or 54%
(``search_reorder``) of its core after routing. The standard-cell area is taken at the floorplan
stage, after the swap to scan flops, and grown for the clock tree, hold buffers and timing repair
by the growth that each partition's gated netlist showed from synthesis to the routed layout in
release 2.1: 15% in the bank (1,510 to 1,742 um2) and 13% in ``search_reorder`` (4,829 to
5,467 um2). The row count is the one at which a 2:1 die with channels of about 10 um holds the five
outlines (``flow/scripts/outline.py``). Cores are whole sites of 0.054 um, with 0.216 um margins on
the west and east sides. The outlines of release 2.2 were sized from the gated netlists (run r26a),
and the routed figures come from run r26j (``make targets``), whose utilization counts cells, taps
and macros against the core and gives the spare cells apart (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``lookup_bank``
     - ``search_reorder``
   * - Standard cells at the floorplan stage
     - 1,510 um2
     - 4,829 um2
   * - Growth to the routed layout
     - 1.15
     - 1.13
   * - Standard cells planned after routing
     - 1,736 um2
     - 5,457 um2
   * - Standard cells after routing, spares aside
     - 1,695 um2
     - 5,549 um2
   * - Spare cells
     - 39 um2
     - 42 um2
   * - Macros
     - 6 x ``fakeram_256x64`` (16.72 x 42.0 um), 4,213 um2
     - 2 x ``fakeregfile_64x64`` (8.36 x 28.0 um), 468 um2
   * - Taps
     - 47 um2
     - 54 um2
   * - Target utilization
     - 52%
     - 54%
   * - Core
     - 1,244 sites, 67.176 x 171.72 um
     - 1,195 sites, 64.530 x 171.72 um
   * - Outline
     - 67.608 x 171.72 um (11,610 um2)
     - 64.962 x 171.72 um (11,155 um2)
   * - Utilization after routing, spares aside (with them)
     - 51.6% (52.0%)
     - 54.8% (55.2%)

The outline script gave 636 rows, 1,244 and 1,195 sites, and a die of 391.44 x 195.72 um with
channels of 10.01 um. The bank's die area stays under its goal of 11,800 um2, and that of
``search_reorder`` under 11,500 um2. The south strip is rounded up to 12.096 um so that the
partitions lie on the top's track grid, and the die is 195.816 um tall and 391.632 um wide, exactly
2:1 (76,688 um2, the top's floorplan stage), under the die's goal of 78,000 um2. Across the width,
2 x 8 um of strips, 4 x 67.608 um of banks and 64.962 um of ``u_search`` leave 40.238 um, 10.06 um
for each of the four channels. With the partitions snapped to the 0.432 um pin grid the channels
are 9.72 to 10.21 um wide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Release 2.1
     - Release 2.2
   * - ``lookup_bank``
     - 67.122 x 174.42 um (11,707 um2)
     - 67.608 x 171.72 um (11,610 um2)
   * - ``search_reorder``
     - 72.954 x 174.42 um (12,725 um2)
     - 64.962 x 171.72 um (11,155 um2)
   * - Die
     - 397.032 x 198.516 um (78,817 um2)
     - 391.632 x 195.816 um (76,688 um2)
   * - Channels
     - 9.77 to 9.99 um
     - 9.72 to 10.21 um

The channels can narrow by 7.7 um in all before they reach 8 um. Every 100 um2 of standard-cell area
added to each bank widens the row by 5.0 um, and 100 um2 added to ``u_search`` widens it by 1.2 um.
The banks can thus grow by about 150 um2 of cells each (9%), or ``u_search`` by about 650 um2
(12%), before the die must grow.

Bank partition
~~~~~~~~~~~~~~

The six SRAMs stand in two columns against the west and east edges with their pin edges facing a
central logic strip. Levels 0, 2 and 4 are on the west, mirrored so that their pins face east, and
levels 1, 3 and 5 on the east. Each level stands 23 um north of the one before, so the levels climb
the partition alternately west and east. The columns span 157 um of the height and are centred in
it, 7.4 um from the south and north edges. Between the columns 33.7 um remain, 30.7 um after the
hard keep-outs.
Each level's correction and decode logic sits in the strip beside its SRAM, so the read bus crosses
the strip in one direction and the next address crosses it in the other. A hard placement keep-out
of 1.5 um and a soft one of 5 um in front of every pin edge leave room for pin access and hold
buffers.

Search-and-reorder partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys arrive low on the west edge. The dispatch buses of banks 0 and 1 leave low on the west edge and
those of banks 2 and 3 low on the east edge, toward the banks' south edges. Bank results arrive high
on both side edges from the north strip. The register bus and the imbalance flag sit high on the west
edge and the output buses high on the east edge. The two reorder buffers stand at the north end,
stream 0 against the west edge and stream 1 against the east edge, with their pin edges toward each
other.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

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
     - keys and key credits, banks 0 and 1 dispatch (low) and results (high), register bus,
       ``imbalance``, reset, scan, test mode
     - about 605
   * - ``u_search``, east
     - M4, M6
     - banks 2 and 3 dispatch (low) and results (high), output buses and output credits
     - about 410

A bank edge of 67.6 um has about 1,400 M5 tracks, and a side edge of ``u_search`` has about 3,480
M4 and 2,610 M6 tracks, so pins can be spread at four tracks or more. The result pins of
``u_search`` stand between 84.5 and 141.7 um of its side edges, 2 um below the reorder buffers,
which stand against those edges from 143.7 um up.

Clocking
--------

Core clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge. The top builds one tree to the five partition
clock pins, at the middle of each partition's south edge, and to its own flops. The partitions'
trees are routed before the top is built, and the top reads each partition's register latency
behind its clock pin from that routed tree, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Register latency behind the clock pin, release 2.2 (run r26j), ps
     - SS
     - FF
     - Registers
   * - ``lookup_bank``
     - 234.4
     - 147.7
     - 2,476
   * - ``search_reorder``
     - 242.4
     - 149.6
     - 8,681

The top balances the partitions' registers against the mean latency of its own core registers at
SS, on the placement's wire estimate. Where the partitions come late, every register branch off
their trunk gets a delay cell, and a partition that comes early gets delay cells in front of its
clock pin, until each lies within 10 ps (``block_balance_tolerance``). The release 2.2 top gave
``u_search`` one delay cell, and after repair its partitions lay 4.9 ps ahead to 4.9 ps behind
the top's registers at SS at that stage (run r26j).

Port budgets count from the arrival at one reference register of the top (section
`Port budgets`_), and the port registers stand on the top's tree with the rest of its core
registers. On the routed layouts of release 2.0, flat timing gives the mean register arrivals
below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Mean register arrival of ``clk_core``, routed (``make flat``, run r26j), ps
     - SS
     - FF
     - Registers
   * - Top
     - 388.7
     - 232.9
     - 2,252
   * - ``u_bank0`` to ``u_bank3``
     - 391.3 to 397.3
     - 240.3 to 244.0
     - 2,476 each
   * - ``u_search``
     - 398.1
     - 241.9
     - 8,681

The partitions' registers come 2.6 to 9.4 ps after the top's at SS, and 7.4 to 11.1 ps at FF
(release 2.0: 12.8 to 23.0 ps and 16.1 to 22.9 ps, run r18). The offset stays within the 30 ps
that the partition budgets allow between a partition's mean arrival and the top flop at the other
end of its wire (section `Partition budgets`_), so the routed top is not balanced again. The
integration notes give these figures for the chip.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable.
``clk_fabric`` enters on the north edge and clocks only the AHB side of the north strip. Its three
clock gates at the top are ``ICGx4`` cells. Behind the smallest gate the registers' early and late
arrivals at SS spread 4.2 ps wider than on the ungated branches, so on the first release 2.0 top no
ungated register, which the hand-off SDC needs as its reference, lay within 2 ps of the mean at
both edges (integration notes, section Stand-alone constraints).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins, or the clock gates that drive nothing but SRAM clock pins, leave the register
tree before it is built and get a balanced tree of their own from the partition's clock pin. Delay
cells then go at the root of the register tree until every macro is clocked at least a set advance
ahead of the mean register latency at FF. The node SRAMs are set 55 ps ahead, 50 ps and 5 ps for
routing, which took four delay cells. The reorder buffers lie 170 um from the clock pin behind their
clock gates, and each 10 ps of advance there costs a delay cell in front of every flop of
``u_search``. They are set 30 ps ahead, which took six delay cells, and hold repair covers the rest
of their hold. Their write and read clock gates are ``ICGx4`` cells, because the smallest gate gives
the 25 fF clock pin of a reorder buffer 150 ps of slew at TT.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Least advance at the clock-tree stage, release 2.2 (run r26j), ps
     - FF
     - SS
   * - Node SRAMs
     - 55.6
     - 97.7
   * - Reorder buffers
     - 33.1
     - 63.0

The macros' hold time of 50 ps becomes 55 ps with the derate *(estimate)*. With the 8 ps hold
uncertainty and the advance, a flop's clock-to-output delay covers the hold of every node SRAM
input, so no delay chain is needed on the 74 inputs of each macro. The worst hold slack on an SRAM
pin at FF is 45.5 ps in the bank (an address pin) and 27.9 ps in ``search_reorder`` (a write-data
pin), in the flow's timer on the release 2.0 layouts (run r18) *(estimate)*. The advance also
returns time to the read-and-correct path. The budget below is at 909 ps, the release 2.0 period.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget at SS, ps
     - Read and correct
     - Decode to address
   * - Period
     - 909
     - 909
   * - Setup uncertainty
     - -30
     - -30
   * - SRAM clock advance
     - +107 (launch)
     - -107 (capture)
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
     - about 716
     - about 667
   * - Planned use
     - read bus across the strip, SEC-DED correction
     - bitmap select, popcount, base add, strip crossing, about 515
   * - Slack after routing at 909 ps, release 2.0 bank in the flow's timer (run r18)
     - 162.1
     - 73.7

At 1,000 ps the bank of run r08 gave 194.6 and 71.0 ps. The release 1.2 bank timed at 909 ps
failed the decode-to-address path by 1.3 ps, and synthesis at 909 ps took it to +73.7 ps. Neither
path limits the bank: its worst path is a level-to-level walk at +51.6 ps. Moving the advance to
even out the two SRAM paths would gain nothing on the bank's worst slack and would take hold
margin from the SRAM inputs, whose worst is +45.5 ps at FF (an address pin, run r18), so the
advance stays as in the table above.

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
     - 229 ps at 909 ps (320 ps at 1,000 ps)
   * - Result valid and data out, result ready in
     - 450 ps each way
     - 30 ps
     - 429 ps at 909 ps (520 ps at 1,000 ps)
   * - AHB-Lite
     - 900 ps each way
     - 60 ps
     - 1040 ps

The external delays are the requirements' and stay the same at 909 ps, so the cycle that the
1.1 GHz grade takes away comes out of the time left inside the block. Every key and result port
is registered at the top, and key ready leaves a flop, because the 229 ps leave room for no logic
after it. The placer puts the key ready and valid registers in the
west strip, and the key data registers in the first channel and the south strip, 60 to 150 um of
wire from their pins, beside the logic that they feed. Keeping them in the strip shortens the key
nets but adds more hold buffers than it saves (run r16).

The key inputs are the grade's limit, because their minimum input delay is 0 ps, so a key net
must be slow enough at FF for the port register's hold and fast enough at SS for its setup. The
figures below are the worst key inputs of the release 2.2 top at sign-off (run r26j),
``key1_data[34]`` for setup and ``key1_data[1]`` for hold.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Key link at 909 ps
     - SS, setup
     - FF, hold
   * - Period less the 650 ps input delay and 30 ps uncertainty
     - 229.0
     -
   * - Reference pin's late arrival less the port register's early arrival
     - -47.2
     -
   * - Port register's late arrival less the reference pin's early arrival
     -
     - 31.4
   * - Register setup, or hold uncertainty and hold time
     - -22.2
     - 8.0 + 5.4
   * - Key net at SS, and at FF
     - 136.7
     - 58.3
   * - Slack
     - +22.9
     - +13.4

The flow pads a key net at FF to its 15 ps margin above the hold. Buffers that give about 58 ps at
FF take about 1.8 times as long at SS in LVT, so every key net needs about 105 ps at SS for its
hold alone, and about 55 ps are left between the two bounds for the key nets' wire, port buffers
and repair. With no wire and no repair at all the link closes at a period of about
650 + 30 + 47 + 22 + 105 = 854 ps, so a grade above about 1.15 GHz cannot close it with the
parser's minimum input delay of 0 ps, whatever the layout, and would need that delay raised.

Each lever was weighed on this link. Moving the port registers' clock at FF by 1 ps moves it by
1.6 to 1.9 ps at SS and costs about 2 ps of padding at SS, so clock skew gains nothing on a padded
net, and a delay cell on the port registers' leaves lost 5 ps in a trial (design review, row 43,
and Implementation flow notes, section Key inputs). Hold repair pads in whole buffers and leaves up
to a buffer's delay of surplus above the margin. An SLVT buffer is about 15% faster than its LVT
twin at both corners with the same footprint, so the padding goes to SLVT from the register back
while the margin holds, which took the worst key input of the first release 2.2 top from +1.2 to
+17.6 ps at the tree stage. Surplus whole buffers are removed at global route, where the key nets
are timed on the wires of a trial detailed route, and again after routing, down to the margin.
Each ps of padding above the margin at FF costs about 2 ps at SS, which sets the global-route
margin of the key nets at 17 ps, 2 ps above the flow's margin, and a floor of 10 ps of setup at SS
after global route below which the top is not routed.

The external delays count from the clock arrival at one register clock pin of the top, the
reference pin. Each analysis takes it as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Analysis
     - Constraints
     - Reference pin
   * - Top sign-off
     - Signed-off SDC
     - The top register nearest the mean clock arrival of the top's own registers, chosen by the
       sign-off command's helper in each session, so it can differ between SS and FF
   * - Flat timing (``make flat``, ``make eco-flat``)
     - Hand-off SDC of the top
     - The register written into that SDC, the same at SS and FF
   * - Chip integration
     - Hand-off SDC of the top
     - The same register

Flat timing reads the hand-off SDC because the helper, given the whole hierarchy, averages over
every register of every level. About nine in ten of them belong to the partitions, so it picks a
partition register, whose clock path shares only the trunk of the tree with the key port flops. The
timer gives an input delay that counts from a reference pin no reconvergence credit, so the spread
between that pin's early arrival and the port flop's late arrival counts in full. On release 1.1 the
partition register cost every key input 16.5 ps of hold at SS and 3.6 ps at FF against top sign-off,
and gave their setup at SS 15.4 ps that top sign-off does not see. With the hand-off SDC's pin the
key inputs' flat hold lies within 1.8 ps of that of the top alone (run r16). ``make reference-table``
measures the reference pin, its arrivals, the clock path it shares with the key and result port
flops and the hold slack of every key input, result output and scan input, at the top alone and
flat, under each of the two SDCs.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port but the clock and the scan ports is registered at the partition edge, and a
flop of the top stands at the other end of its wire in the channel. Each partition is signed off
alone with the budgets below, counted from the mean clock arrival at its own registers. The
functional ports keep their budgets in shift mode, so that their hold checks stay while the
registers behind them shift.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Mode
     - Input delay, min to max
     - Output delay, min to max
   * - Every port but the clock and scan
     - both
     - 0 to 320 ps
     - -35 to 230 ps
   * - ``scan_in``, ``scan_out``
     - function
     - 0 to 500 ps
     - 0 to 500 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift
     - 0 to 5,000 ps
     - 0 to 5,000 ps

The functional budgets are set by the longest wire between a partition port and its top flop,
240 um of M4 and M5 in three 80 um segments. In a bank that is the node bus from the register
decoder and the reset from its top flop, and in ``u_search`` the keys and key credits of the west
key stages, the credits of the east result stages and the reset. At SS a ``BUFx4`` stage takes
59 ps and its segment 12 ps, and an ``SDFHx2`` driving the first buffer takes 63 ps. The 5% derate
applies, and a top flop may be clocked 30 ps away from the partition's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Budget
     - Sum, ps
     - Set to
   * - Input, max
     - (63 + 3 x 71) x 1.05 + 30 = 320
     - 320 ps
   * - Input, min
     - 31 x 0.95 - 30 = -0.5, with the top flop beside the pin and its clock to output at FF
     - 0
   * - Output, max
     - (12 + 2 x 71) x 1.05 + 37 (setup at SS) + 30 = 229
     - 230 ps
   * - Output, min
     - 0 (wire) - 3 (hold at FF) - 30 = -33
     - -35 ps

Nothing outside reads the chains in function mode. The top's quarter cycle for the outside and as
much again for its own wiring keep the scan ports timed there without a budget that the layout would
have to work for. In shift mode the tester and the chip's pad and test-mux paths take 4 ns of the
10 ns cycle on each side, and the top's wiring 1 ns more.

The budgets are absolute and set by wire, so they stand unchanged at 909 ps, and the cycle that
the period loses comes out of the paths inside the partitions and the top. At 909 ps a partition
keeps 559 ps behind an input port (649 ps behind an output port) for its own logic. The top's flops
lie 2.6 to 9.4 ps ahead of the partitions' mean arrival at SS on the release 2.2 layouts, within
the 30 ps assumed above (section `Core clock tree`_).

Both partitions meet these budgets in their sign-off runs ``lookup_bank`` and ``search_reorder``
at 909 ps (runs r18 and r26j), as they did at 1,000 ps (run r08). Flat timing across the hierarchy
(``make flat``) confirms them on the routed top: it links every level's routed netlist, reads each
level's parasitics onto each copy, and times both modes at SS and FF, one corner a session. At
909 ps on the release 2.2 layouts the worst setup slack is +24.7 ps at SS, on a key input of the
top, and the worst hold slack +16.7 ps at SS and +15.0 ps at FF (run r26j). At 1,000 ps it gave +33.7 ps and +11.1 ps,
both inside ``u_search`` (run r09). In that run the key inputs' port budgets counted from the mean arrival of
every register of the block, which the partitions' registers pull early, and the top's hold repair
to 40 ps was set for it (design review, row 20). Flat timing now counts them from the top's own
reference pin, as described under `Port budgets`_.

Shift mode
~~~~~~~~~~

In shift mode both clock ports run at 100 MHz from the tester. ``test_mode`` blocks SRAM writes. The
reset synchronizers are not bypassed: their plain flops stand on the chains, so the tester
controls the synchronous reset of every other flop through them, and the two flops with an
asynchronous clear stay off the chains. The handshakes around the writes still run, as described under
`Node writes`_ and `Results and order`_.

Clock gating
------------

A register flop draws about 1.4 uW at TT on every clock edge, whatever its data does, so a register
that holds its contents most cycles is clocked through an ``ICG`` gate (the ``clock_gate`` wrapper)
that opens only in the cycles in which it loads. The gate's test enable is ``scan_en``, so every
gated register shifts in shift mode. A pipeline register whose payload a valid bit qualifies loads
only with that valid. Valid, credit, pointer and count flops stay on the free clock, as does every
register group of fewer than eight flops, which keeps its load mux. Below eight flops the gate's
own clock power and area come near to what it saves, and every enable must be timed against the
gate's earlier clock.

Enables come from flops or from shallow decode of flops and registered ports, never from an SRAM's
read data or from a late selection. The dispatch buffer's ``spend`` is decided late through the
last comparison, the range table and the credit select, so the dispatch register loads on the
stream's ``selected_valid`` instead. A gated register with a synchronous reset takes the reset into
its gate's enable, so the reset still clears it on the same edge and the reset lengths of section
Resets hold unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 34 16

   * - Group
     - Flops
     - Gates
     - Enable
     - Duty in the key window
   * - Bank, queue entries
     - 720
     - 16
     - a push to that entry (dispatch valid, queue not full, write pointer)
     - 0.125 an entry
   * - Bank, result buffer entries and result register
     - 648
     - 18
     - a store to that entry, a send
     - below 0.13
   * - Bank, walk stage registers
     - 600
     - 12
     - the stage's valid
     - about 0.5
   * - Bank, node registers and error flags
     - 330
     - 6
     - the level's SRAM read
     - about 0.5
   * - Bank, node writer
     - 76
     - 1
     - a node write taken
     - below 0.01
   * - Search, shadow boundaries
     - 1,984
     - 62
     - a register write to that half, or reset
     - 0
   * - Search, active boundaries
     - 1,984
     - 5
     - the commit copy of that stage, or reset
     - 0
   * - Search, range table
     - 512
     - 32
     - a register write to that entry, or reset
     - 0
   * - Search, key buffer entries
     - 1,152
     - 16
     - a key written to that entry
     - 0.125 an entry
   * - Search, landing slots
     - 1,152
     - 32
     - a result written to that slot
     - 0.06 a slot
   * - Search, dispatch buffer entries and register
     - 572
     - 12
     - a write to that entry, ``selected_valid``
     - 0.2 an entry
   * - Search, stage key, context, tag and range registers
     - about 650
     - 8
     - the stage's valid
     - about 1
   * - Search, register block and load monitor
     - 253
     - 9
     - a request, a register write, the end of a load window
     - below 0.01
   * - Top, bank dispatch and result payloads
     - 656
     - 16
     - the lane's valid
     - 0.25 a lane
   * - Top, output and configuration payloads
     - 96
     - 3
     - the stream's valid, ``cfg_done``
     - about 1, below 0.01

The duties are those of the traced RTL run of the workload in its key window (run r20a). A bank
gates 2,374 of its 2,476 flops behind 53 gates, ``search_reorder`` 8,253 of 8,681 behind 180 (four
of them the reorder buffers' own), and the top 1,774 of its 2,252 core and fabric flops behind 46.
The top's key input port registers stay on the free clock: they load in every cycle of the window,
their enable would come straight from a port, and the key inputs' hold is trimmed on the routed
top.

Gates that drive more than eight registers are ``ICGx4`` cells and the rest ``ICGx1``. The tree
stage moves each gate to the median of its registers, builds the gated and free branches into one
tree, and puts a group more than 10 ps off the free registers' mean arrival at SS back in line by a
delay cell or a level (``reports/cts_clock_gates.txt``). Spare flops take the clock port's own net.
The partitions order their scan chains along the built tree, because a shift path between flops
below two gates parts about 100 ps above them, where only the shared trunk is credited (section
Scan).

Every gated unit is proved against its release 2.0 function (``make formal-gating``). A group that
held under an enable before is proved equal in every output in every cycle. A group that gained a
valid enable is proved, at the module that holds it, to give every output unchanged in every cycle
in which that output's valid is high, with SRAM read data and inputs free. Each proof fails on a
mutated enable (``make formal-gating-selftest``). What the data fields carry while their valid is
low is given in the Interface chapter, section Partition ports.

Power
-----

Power is judged at TT over the workload's key window, the 4,000 core cycles in which the testbench
counts keys (``power.from_ns`` 20,891.325 ns to ``power.to_ns`` 24,531.325 ns at the simulated
0.910 ns period, ``make power-window``). Outside it the workload programs the nodes, ranges and
boundaries, and ungated registers would cost the same there while gated ones would not. Logic power
is the sign-off ``power_mw`` less its ``macro_power_mw``, because ``macro_power_mw`` adds the
specification's 3 mW and 2 mW per SRAM to the SRAM views' own power (3.09 mW per 256x64 macro on
the workload) and so counts SRAM power twice.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Logic power at TT, key window
     - Release 2.0 (run r20a)
     - Release 2.1 (runs r22, r24)
     - Change
     - Target
   * - ``lookup_bank``, each
     - 7.00 mW
     - 2.98 mW
     - 57% lower
     - at least 40% lower
   * - ``search_reorder``
     - 23.87 mW
     - 11.30 mW
     - 53% lower
     - at least 35% lower
   * - The top's own cells
     - 8.81 mW
     - 8.20 mW
     - 7.0% lower
     - at least 5% lower
   * - Block (four banks, ``search_reorder`` and the top)
     - 60.7 mW
     - 31.4 mW
     - 48% lower
     - at least 33% lower

Release 2.2 holds each level's logic power in the key window to its release 2.1 figure plus 2%,
in the new outlines: 2.85 mW a bank, 11.49 mW in ``search_reorder`` (its input ports took 420 more
hold buffers in the narrower outline) and 8.29 mW in the top's own cells, 31.2 mW for the block
(run r26j).

The block's power of release 2.1 is its logic power, 31.4 mW in the key window, and its SRAMs at the
specification's 3 mW per 256x64 and 2 mW per 64x64 macro, 76 mW, so 107 mW in all. The top's
sign-off ``power_mw`` is 193.8 mW, because it also adds the SRAM views' own power to those figures.
Over the whole workload run release 2.0 drew 46.6 mW of logic power (5.57 mW a bank, 18.61 mW in
``search_reorder``, 5.77 mW in the top's own cells) and release 2.1 draws 14.0 mW (1.23 mW a bank,
4.03 mW in ``search_reorder`` and 5.02 mW in the top's own cells, run r22, before the strap change
of run r24). These figures do not
scale with the clock.

Cells are LVT, with SLVT only on paths that need it, at most 25% of a level's cells.

Power grid
----------

The top carries an M8/M9 mesh over the die, with M5 to M7 straps down to the partitions' supply
pins (M5 on a bank, M6 on ``u_search``). The partitions use M1/M2 rails and M5 straps at a pitch of
2.7 um, with M6 straps at 5.4 um as well in ``u_search``, crossing the SRAMs' M4 supply stripes.
The M5 pitch was halved from 5.4 um, because at that pitch the SRAM clock buffers at the row ends
beside the bank's keep-outs and the reorder buffers drew their current through too few straps, and
both partitions exceeded their share of the drop.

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

At the workload's power in its key window at 909 ps the partitions drop 0.23% (``lookup_bank``)
and 0.43% (``search_reorder``) of the supply at their worst point, and the top 1.28% on ``VDD`` and
1.31% on ``VSS`` (release 2.2, run r26j; release 2.1 0.20%, 0.42%, 1.25% and 1.32%, run r24). The
worst points of ``search_reorder`` are its reorder buffers, as before, and its denser logic drops
1.58 mV at most. The key window raised the release 2.0 search partition to 0.70%, at its
reorder buffers, whose current reached their M4 stripes through 0.12 um M5 straps and single V4
cuts. Each reorder buffer therefore has its own 0.216 um M5 straps, in pairs 1.35 um apart over it,
joined by two single cuts to each of its stripes and by bars to the M6 straps. The kit's wide bar
vias onto the stripes would fill the stripe's 96 nm of M4, which stands alone in the GDS over a
register file without layout and breaks the M4 width rule (design review, row 63). Over the whole run release 2.0 dropped 0.20%, 0.27% and 1.33% to 1.40%
(run r18). At 1,000 ps the top dropped 1.40% and 1.44% (run r16), and at 909 ps, with the M8 to M9
vias capped at 8 x 8 cuts, 1.47% and 1.51%. Every crossing of the top's M8 and M9 straps therefore
takes as many cuts as it holds. The top's M6 strap pair at the banks' middle row, where the drop
analysis feeds the banks' current, is placed from the banks' placed outline (Implementation flow).

Scan
----

Scan is full. Flops are SDFH scan flops (inverting output). Only the first two flops of each reset
synchronizer keep an asynchronous clear, and they stay off the chains. Chains never mix clocks, hold
at most about 400 flops and never end on the first stage of a synchronizer. ``SEARCH_SCAN_CHAINS``
follows from the range count in the design package, by a flop estimate of ``search_reorder`` fitted
to its synthesized flop counts at 16 and 32 ranges (6,110 and 8,673) and chains of at most 400
flops. ``scan_in`` and ``scan_out`` are sized to match, 57 ports at 32 ranges (51 at 16).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Flops
     - Chains
     - Flops per chain
   * - ``lookup_bank``
     - 2,476
     - 7
     - 353 or 354
   * - ``search_reorder``
     - 8,681
     - 22
     - 394 or 395
   * - Top, core
     - 2,148
     - 6
     - 358
   * - Top, fabric
     - 98
     - 1
     - 98

The chain lengths are those of the routed netlists of run r13, and the shift simulation
(``LEVEL.scan-sim``) passes random bits through every chain of each partition. The chain counts are
``BANK_SCAN_CHAINS``, ``SEARCH_SCAN_CHAINS``, ``TOP_CORE_SCAN_CHAINS`` and
``TOP_FABRIC_SCAN_CHAINS`` in the design package. The bank's flops include its twelve spare flops
(section Spare cells), and the ECO adds no flop to the chains (section The ECO).

Every level stitches its chains by place before its clock tree is built, and orders them again once
its tree is built and before hold repair, because a shift path between flops on two leaves takes
hold buffers for the derated clock paths below the point where the leaves part. Each clock's flops
are taken leaf by leaf in a depth-first walk of the tree, through its clock gates, and cut into
chains of the stitched lengths on the same ports, so a flop may move to another chain of its clock
and a chain takes every flop below one gate before it moves on. Within a leaf, each next flop is the
nearest one at least ``scan_reorder_hop`` away, because shift paths between closer neighbours came
out just short of the hold margin. Consecutive leaves part low in the tree, and their clock
arrivals differ by a few picoseconds, so no lockup latch is needed. The chain check
(``LEVEL.chain-check``) traces every chain of the routed netlist from its scan input to its scan
output, holds the flops met to the level's chain list, and holds the chains to the stitched ports
and lengths.

Resets
------

Each reset pin is synchronized in its own domain by two flops with an asynchronous clear, followed by
two plain flops. Only the second plain flop drives the synchronized reset, because the asynchronous
clear can change the synchronizer's output at any point of the cycle and the first plain flop may go
metastable. Assertion and release both reach the logic's reset on clock edges, and the reset tree is
timed as data. The top registers the core reset once more for the partitions and once more for the
port stages. Control flops have a synchronous reset, and registers whose contents a valid bit
qualifies have none. SRAM contents are kept through any reset. The fabric reset pin also reaches the
AHB slave without the synchronizer (below).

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
       boundaries, load counters, ``NODE_DATA`` and the core side of the crossing. Keys and results in
       flight are lost, and key ready and result valid are low. A node write in progress either
       reaches its SRAM whole, at its own address, or not at all. The fabric side answers ERROR from
       the time it sees the reset until it sees its end. A transfer in flight ends with ERROR unless
       its acknowledge has reached the fabric side before the fabric side sees the reset, in which
       case it ends OKAY.
   * - ``rst_fabric_n`` alone
     - The AHB slave, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``irq`` are cleared, and ``ahb_hreadyout``
       is low. Lookups go on. From the fall of the pin the slave takes nothing from the bus. A command
       that the core side has already taken is completed with the data of its transfer, a node write
       in its SRAM, but it is not acknowledged. The core side takes no new request before that
       command has finished.
   * - Both
     - Both of the above. Each pin must be held for its own minimum length, and the two may be
       released in either order.

Release and assertion
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - Top's core logic leaves reset
     - 4th ``clk_core`` edge with ``rst_core_n`` high
   * - Partitions leave reset, through the top's reset flop
     - 5th
   * - Key and result port stages leave reset
     - 6th
   * - ``keyN_ready`` rises
     - after the 7th
   * - Fabric side sees the end of a core reset
     - 4th ``clk_fabric`` edge with ``rst_core_n`` high
   * - First address phase served after a core reset
     - 5th
   * - Fabric logic leaves reset
     - 4th ``clk_fabric`` edge with ``rst_fabric_n`` high
   * - ``ahb_hreadyout`` rises
     - after the 5th
   * - Top's logic and both port stages cleared
     - 3rd ``clk_core`` edge after ``rst_core_n`` falls, 4th when the first plain flop resolves late
   * - Partitions cleared
     - one edge after the top

``keyN_ready`` thus rises only when every stage behind it runs. A key taken at the edge that clears
the port stage is discarded.

The fabric reset at the bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A master in reset drives ``ahb_htrans`` IDLE, and AMBA 3 AHB-Lite leaves its address, control and
write data open, so they may change as ``rst_fabric_n`` falls. The synchronized reset reaches the
slave's state only at the third fabric edge after the fall, and the edges before it would act on
those values: a waiting write whose request rose there would carry the write data of the master in
reset into the core domain. The pin therefore also enters the slave directly (``bus_live``). While it
is low no transfer starts, so no held address is loaded and no ERROR is begun; no request rises, so
no held write data is loaded; and ``IRQ_ENABLE`` takes no write. A request raised before the fall
stays until the synchronized reset clears it, and the core side completes that command with the data
of its own transfer, as above. A register or node write whose data phase the reset cuts short
therefore takes effect with its own data or not at all.

The pin reaches, through one gate each, the D inputs of the slave's state flops (``idle``,
``error_first``, ``local_access``, ``capture``, ``request``, ``ahb_hresp``), the enables of
``access_write``, ``access_status`` and ``IRQ_ENABLE``, and the enables of the clock gates of the
crossing's held address and held write data. Its paths there are constrained to 300 ps at every
corner, so at a fabric edge 300 ps or more after the fall each of them sees the pin low. At an edge
within 300 ps of the fall each sees it high or low, and one may go metastable:

- A flop that the pin reaches has the rest of the fabric cycle, at least 1.7 ns, to resolve before
  the next edge. There the pin is low at every input that it reaches (it is held for 8 fabric
  cycles), so the slave holds or clears what it took, and the synchronized reset clears it by the
  third edge. Meanwhile ``ahb_hreadyout`` and ``ahb_hresp`` show it to a master in reset, and
  ``irq`` may follow an ``IRQ_ENABLE`` write of the transfer's own data. The core side reads
  ``request`` through its two-flop synchronizer, as it reads any change of that level.
- A held register whose clock gate opens takes the bus as it stands at the edge. The master must
  keep its address, control and write data for the 300 ps after the fall (Integration notes,
  Resets), so that value is the transfer's own.
- ``request`` and the held data's clock gate decide alone. At an edge where ``request`` saw the
  pin high and the clock gate saw it low, a request would rise with the held data of the write
  before it, and the core side would carry that data to the register or node of the new transfer.
  The layout orders them: the clock gate's earliest arrival plus its setup margin must come at
  least 5 ps after the request flop's latest arrival plus its margin, at SS and at FF, so that the
  clock gate takes the bus whenever the request flop raises. The route stage's last step puts
  buffers ahead of the clock gate's enable until this holds, and ``make route_lookup.reset-paths``
  checks it on the routed top.

The release reaches the slave only through the synchronizer. While the pin rises the slave is in its
synchronized reset: its state is zero, so every term that the pin gates is zero whatever the pin,
and no flop changes.

Minimum lengths
~~~~~~~~~~~~~~~

The Interface chapter specifies 16 core cycles for ``rst_core_n`` and 8 fabric cycles for
``rst_fabric_n``. The design needs 7 and 3, and the difference is margin. A change through two flops
after an asynchronous event is counted as three edges of their clock, which covers a first stage
that resolves late.

The core reset must last until the fabric side has seen it and dropped its request, or the core side
would take the request of a transfer that the fabric side has already ended with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - ``rst_core_n``
     - Time
   * - Core reset through the fabric-side synchronizer and the request dropped, three fabric edges
     - 6 ns
   * - Phase between the clocks
     - 1 core cycle
   * - **Needed**
     - **7 core cycles**

The core-side request synchronizer shows the drop within three core edges. The core side's first
active edge after release reads that synchronizer as it stood after the fourth edge with
``rst_core_n`` high, so the drop is seen in time when it comes before the release.

The fabric reset must last until the core side has seen the request fall and the fabric side holds a
true copy of the acknowledge. An acknowledge for an abandoned command can then never complete a new
transfer. No request rises after the fall, except at an edge within the 300 ps above, so the request
that the table counts is one raised before or at the fall, and the synchronized reset clears it by
the third fabric edge, however late its flop or the first plain flop resolves.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - ``rst_fabric_n``
     - Time
   * - Request falls, three fabric edges
     - 6 ns
   * - Core side sees the fall, and an acknowledge raised just before it is gone, four core edges
     - 4 ns
   * - Fabric-side acknowledge synchronizer clean, three fabric edges
     - 6 ns
   * - Total from the assertion
     - 16 ns
   * - Less the time from release to the sixth fabric edge, from whose state the slave raises its
       first new request at the seventh
     - -10 ns
   * - **Needed**
     - **6 ns, 3 fabric cycles**

Spare cells
-----------

Every level carries clusters of spare cells, so that a functional change after the base layers
(the layers below the first metal, which fix every cell and its place) can be made in metal alone.
Both revisions then share every base layer, and a change that is not yet known can follow the
base layers without a new mask set for them.

A cluster holds 17 gates of the kinds that a change of the match update, a register enable or a
multiplexer needs, a tie cell and, in twelve clusters of the bank, a spare flop. All are LVT cells
of the kit. The kit has no MUX2 cell, so AO22 stands for a two-input multiplexer with its select
and its inverse. OR2 and OA21 start at x2 in the kit, and OAI21 ends at x1 outside the sizes that
the flow bars.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - In a cluster
     - Use
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inversion, and with NAND2 and NOR2 any function that has no spare of its own kind
   * - ``INVx3_ASAP7_75t_L``
     - 1
     - inversion of a wider load
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a load that the gate's own size can't drive
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - a load a byte wide
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - general logic
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``,
       ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - enables, masks and selects in one stage
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - compare and parity
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - two-input multiplexer
   * - ``OR2x2_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - the kinds of the ECO patch (section The ECO)
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every spare input of the cluster low
   * - ``SDFHx1_ASAP7_75t_L``
     - 1 in twelve bank clusters
     - a spare register on the clock tree and a scan chain

Count
~~~~~

The requirements plan a change of this kind at about 70 gates and a dozen flops a bank, about 12
gates at each of the six levels beside the SRAMs. Three clusters along each level's decode strip
give that level 51 gates, at least three of every kind and six NAND2, NOR2 and INVx1. Twelve new
gates then fit at a level even where their own kinds run out and each is built from about three
general gates. Two more clusters on a grid over the core serve the logic between the strips, such
as the result buffers and the node writer. Twelve spare
flops, two a level, hold the planned flop change. ``search_reorder`` and the top carry spares for
a change whose size is not planned, about 1% of their placed cells, and no spare flop, because a
change of the requirements' kind touches only the bank.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Clusters
     - Gates
     - Flops
     - Tie cells
     - Placed cells
     - Share
   * - ``lookup_bank``
     - 20
     - 340
     - 12
     - 20
     - 11,418
     - 3.3%
   * - ``search_reorder``
     - 24
     - 408
     - 0
     - 24
     - 41,505
     - 1.0%
   * - Top
     - 12
     - 204
     - 0
     - 12
     - 11,732
     - 1.8%

Placed cells count every spare and come from the routed partitions of run r13 and the routed top of
run r16 (``make cell-causes``).

Places
~~~~~~

The spares stage runs after global placement in every level, before the scan chains and the clock
tree (``flow/scripts/spares.tcl``). It finds its places by query. In the bank, each SRAM's level
prefix names that level's registers, and their median x marks the decode strip. Three clusters
stand in the strip at one sixth, one half and five sixths of the SRAM's height, and the first two
carry the spare flops. A grid over the core adds the rest: 1 x 2 in the bank, 3 x 8 in
``search_reorder`` and 4 x 3 at the top, where the points fall in the four channels between the
partitions and in the south and north strips. The west and east strips of the top are left to the
key and result port buffers (run r13). Each wanted point moves to the nearest place where the
cluster, in rows at most 3 um long, stays 1 um clear of macros, partitions and placement
keep-outs and 6 um from every other cluster.

The cells are legalized and then fixed, and every spare gate and tie cell is ``dont_touch``, so
that repair never sizes, buffers or removes them. Every input sits on the cluster's own tie net
and every output is open. Instances are named ``spare_cNN_KIND_I`` (``spare_c07_oai21x1_0``), the
tie cell ``spare_cNN_tie`` and its net ``spare_cNN_tie_lo``. A spare flop joins the net of the
level's clock port and ``scan_en`` before the clock tree is built and has its D input on the tie
net. It never hangs behind a clock gate, whose branch stops while its own group is idle. The tree
builder thus takes it as a sink of an existing leaf, and the scan stitch puts it on a chain by
its place, so a later flop change adds no clock sink and no chain. The flops are not
``dont_touch``, because the tree builder stops at a flop under it.

A later change uses a spare gate by moving its inputs from the tie net to the new logic and
connecting its output. A spare flop takes the new function on D and drives its loads from QN,
which also feeds the next flop's scan input. In function mode ``scan_en`` is 0, so the chain does
not load the new function.

Proofs and checks with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare gates have no path to a port or a register, so the equivalence tool and the sign-off
command's ``equiv`` and ``rtl`` leave them out of every compare point. The equivalence run of each
level (``LEVEL.equiv``) reads the placed netlist with its spares, and the bank's passes. A placed
trial of the bank with the spare flops on the chains gave ``equiv``, ``rtl`` and ``structure``
passes with the same notes as without them, and an empty list of unproved points in ``equiv``
(run r13). The spare flops shift through their chains in the shift simulation, and the bank's
seven chains hold 353 or 354 flops.

Utilization
~~~~~~~~~~~

The 52% and 54% targets are judged without the spare cells (47% for ``search_reorder`` in release
2.1, whose gated netlist stood in the outline sized for release 2.0). The targets size an outline
for the function's cells and the routing they need, and the spares are a fixed reserve in the
whitespace that the target leaves, with open outputs and a short tie net. Counting them would make
the outline follow the ECO reserve, which is set for each level by a different rule. ``make
targets`` gives both figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed layout (run r26j)
     - ``lookup_bank``
     - ``search_reorder``
   * - Utilization without spares (target)
     - 51.6% (52%)
     - 54.8% (54%)
   * - Spare cells
     - 39 um2
     - 42 um2
   * - Utilization with spares
     - 52.0%
     - 55.2%

The ECO
-------

The base revision returns a miss on an uncorrectable node error. The ECO revision instead keeps the
deepest match found at the levels above the failing one, masks the failing level and every later
level, and sets the ``partial`` status bit, which the base revision drives to 0. The result then has
``uncorrectable`` and ``partial`` set, and ``hit`` and ``leaf`` from the levels above. Masked levels
neither match nor report a corrected error. The result word of both revisions for every error case
is given in the Interface chapter, section Result word.

The change is confined to ``bank_match_update``, which each level instantiates as ``u_match``. As
built, the match update does not sit on the read-to-register path beside the SRAM. The SRAM read
data pass only the SEC-DED decoder into the node register (``node_q`` with its two error flags),
and that path is unchanged. The match update sits on the decode path of the second cycle of a
level, from the node register through ``bank_node_decode`` to the next level's stage A registers
(``a_best_leaf_q``, ``a_hit_q``, ``a_corrected_q``, ``a_partial_q``) and, after level 5, to the
entries and result registers of both result buffers. The ``partial`` flops of every level already
exist in the base revision, where they pass a constant 0 from level to level, so the ECO needs no
new flop.

The change is applied as a script on the routed bank database, in metal alone. The frozen items
are the base layers (every cell, fill included, with its master, place and orientation), the
macros, the pins, the clock tree, ``search_reorder`` and the top. No cell may be added, moved,
removed or resized, where the requirements allow 200 cells added or moved. Because the level-5
result feeds both result buffers, 483 register inputs
change in all, although the buffers' own logic is unchanged. The netlist is therefore patched
where the old and new functions part (the cut), not at each register input. At each level one
rewired gate input (two at level 3) corrects all 18 leaf bits, and after level 5 a single input
corrects the leaf bits of every entry and result register of both buffers. The ``hit`` selection
is also a rewired input, while the masked ``corrected`` term and the ``partial`` term take three
new functions at each level.

Each new function takes the nearest free spare of its own cell (section Spare cells). Where none is
within 20 um it is built from the general spares, and a load beyond the spare's capacitance limit
takes a spare buffer. A gate that the patch retires stays in place with its inputs moved to a
cluster's tie net and its output open. The counts as built on the routed base bank with spares
(run r14) are:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Item
     - Count
   * - New functions, each on a spare of its own cell (OAI21x1 10, OR2x2 6, OA21x2 2)
     - 18
   * - Spare buffers and decompositions
     - 0
   * - Cells added, moved, removed or resized
     - 0
   * - Gates retired in place (inputs tied, output open)
     - 10
   * - Gate inputs rewired
     - 26
   * - Nets routed again (sign-off ``frozen``)
     - 97
   * - Flops added
     - 0
   * - Register inputs with a new function
     - 483

The spares lie 0.3 to 11.0 um from the places that the patch's logic gives each function. The
seven bank scan chains are the base's, and the ECO uses no spare flop, so the clock tree and the
chains are left as routed. The slack through each changed level is given in run r14.

The patched RTL is kept as a patch in the ECO folder, and the ECO netlist is proved equivalent to it.
The bank and the top are signed off again as the ``eco`` revision, with the same limits and a
``[frozen]`` table. The ``ID`` register sits in the frozen top and reads the same in both revisions.

Square derivative
-----------------

The chip's second floorplan takes the block as a square. The square derivative is a second product
with the RTL, testbench, clocks, modes, port list and port edges of the 2:1 block (keys on the
west, results on the east, AHB-Lite and the interrupt on the north, clocks, resets and test ports
on the south), the same targets and the same utilization of 52% (bank) and 54%
(``search_reorder``). Its own target is the square outline, in place of the 2:1 rectangle. Its
partitions' outlines, arrangement and pins, its port budgets, the top's floorplan, clock tree,
grid and channels, and every layout are its own. It is built with ``make PRODUCT=square`` into
``build/square/``, its settings for a level (``flow/square/LEVEL/setup.tcl``) are read after the
level's own, and its sign-off configurations are ``lookup_bank-square``, ``search_reorder-square``,
``route_lookup-square``, ``lookup_bank-square-eco`` and ``route_lookup-square-eco``, each on the
locked limits of its 2:1 level. Both revisions are delivered for the square too.

Arrangement
~~~~~~~~~~~

Three arrangements were compared from release 2.2's areas before any layout, with channels of
10 um and strips of 12 um (south and north) and 8 um (west and east). Lengths are pin to pin in
the top, the lateral offset within a bank's width included.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - A, banks in one row over a ``search_reorder`` strip on the south
     - A', the same with the strip on the north
     - B, two banks north and two south of the strip
   * - Side of the die
     - 277.7 um (77,108 um2)
     - 277.7 um
     - 271 to 277 um
   * - Bank outline
     - 57.9 x 200.9 um, both SRAM columns of 157 um kept
     - as A
     - about 124 x 94 um, too low for the 157 um columns
   * - Key bus, west edge to the strip
     - up to 100 um
     - up to 100 um
     - up to 140 um
   * - Dispatch bus and queue credits, per bank 94 + 2 wires
     - at most 70 um, one channel
     - up to 270 um, down beside or over the bank
     - at most 70 um
   * - Result bus and landing credits, per bank 74 + 2 wires
     - up to 270 um, from the bank's north edge
     - at most 70 um
     - at most 70 um
   * - Node bus, 77 wires from the register decoder
     - short, decoder under the AHB-Lite pins on the north
     - crosses the strip on M7
     - crosses the strip for two banks
   * - Clock pin (south middle) to ``search_reorder``, the largest clock load
     - 12 um
     - 220 um
     - about 110 um
   * - M6 pair of the top over the banks' middle rows
     - one common middle row
     - one common middle row
     - two middle rows about 157 um apart, a whole number of pitches or straps of their own
   * - Rejected because
     - chosen
     - 96 long wires per bank against 76, and the strip farthest from the clock pin
     - the bank cannot hold its SRAM columns

Every bus keeps its existing pipeline stage in the top, and none is added. The loop that binds is
the landing loop of four slots, which tolerates one more stage (section `Throughput and credit
loops`_). In A the result bus is the long one, and its top flop splits at most 270 um into a
bank side within the two segments of an output budget (160 um) and a strip side within the three
segments of an input budget (240 um), so the stage reaches both ends within its budgets. The
top's own logic stands in the north strip (register decoder, node bus, AHB-Lite slave, crossing),
in the channel between the strip and the banks (dispatch and result bus flops) and in the west and
east strips beside the strip (key and result port stages). Arrangement A is built.

Die and partitions of the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four banks stand west to east over ``u_search``, which runs the width of the die between the
west and east strips. ``flow/scripts/outline.py --product square`` sizes each partition from the
areas of release 2.2's floorplan stage with the same growth (1.15 and 1.13) at 52% and 54%, and
solves for a die as wide as it is tall. Before any layout it gave the figures below, within the
die goal of 78,000 um2 and each partition's goal.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``lookup_bank``
     - ``search_reorder``
   * - Core
     - 744 rows by 1,064 sites, 57.456 x 200.88 um
     - 157 rows by 4,838 sites, 261.252 x 42.39 um
   * - Outline
     - 57.888 x 200.88 um (11,629 um2)
     - 261.684 x 42.39 um (11,093 um2)
   * - Outline of release 2.2
     - 67.608 x 171.72 um (11,610 um2)
     - 64.962 x 171.72 um (11,155 um2)

At channels of 8 and 12 um the script gives sides of 274.4 and 281.0 um, the latter over the die
goal (78,979 um2). The top's floorplan places ``u_search`` on the south strip, rounded up to
12.096 um for the track grid, and the banks one channel above it on the 0.192 um pin grid, and
takes the larger of the height and the width. The die is 277.684 x 277.684 um (77,108 um2), the
channel between the strip and the banks is 10.03 um and those between the banks 9.94 um, and the
strips are 12.096 um (south), 12.292 um (north), 8.208 um (west) and 8.116 um (east).

In the bank the two SRAM columns keep their order and their span of 157 um, centred in the
200.88 um height, 21.9 um from the south and north edges. Between the columns 24.0 um remain, 21.0
um after the hard keep-outs, against 30.7 um in the 2:1 bank, and the rows above and below the
columns hold the rest of the logic. Each level's correction and decode logic stays in the strip
beside its SRAM, so each read bus crosses the strip and no macro channel.

In the strip the reorder buffers stand at the north ends of the west and east edges, as in the 2:1
block. Placed side by side in the middle, they left 1,089 tracks across the strip at global route
for 1,414 nets, and a buffer at each third of the strip still met 1,279 nets with 1,049 tracks. At
the ends the placer took stream 0's two clock gates 160 um away from its buffer, whose clock came
64 ps after the registers' mean at FF, so the buffers' clock gates are fenced within 8 um of their
pin edges.

Partition pins of the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - Partition and edge
     - Layers
     - Contents
     - Stretch
   * - Bank, south
     - M5
     - dispatch buses, queue credits, clock, reset, scan, test mode
     - whole edge
   * - Bank, north
     - M5
     - result buses, landing credits, node bus and ``node_done``
     - whole edge
   * - ``u_search``, north
     - M5
     - each bank's dispatch and result buses and credits, under that bank
     - 16-56, 70-124, 138-192, 206-245 um
   * - ``u_search``, south
     - M5
     - keys and key credits; reset, scan and test mode; clock at the middle
     - 2-80 and 110-150 um
   * - ``u_search``, west and east
     - M4, M6
     - register bus and ``imbalance`` (west), output buses and output credits (east), below the
       reorder buffers
     - 0.5-12 um
   * - Top, west and east
     - M6
     - keys (west) and results (east), beside the strip
     - 2-54 um

Partition budgets of the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The square's budgets are derived as in section `Partition budgets`_, interface by interface,
from the square's own wires: 80 um segments of M4 and M5 with a ``BUFx4`` stage each (71 ps at
SS), an ``SDFHx2`` driving the first buffer (63 ps), the 5% derate, setup at SS of 37 ps and a top
flop clocked up to 30 ps off the partition's mean arrival. Every minimum stays that of a top flop
beside the pin, 0 ps in and -35 ps out, so no raised minimum moves padding into the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Longest wire to the top flop
     - Input, max
     - Output, max
   * - Bank dispatch and queue credits, ``u_search`` dispatch and queue credits
     - 70 um, one channel
     - (63 + 71) x 1.05 + 30 = 171, so 175 ps
     - (12 + 71) x 1.05 + 37 + 30 = 154, so 155 ps
   * - ``u_search`` output buses and output credits
     - under 80 um to the east strip
     - 175 ps
     - 155 ps
   * - Bank results and landing credits, ``u_search`` bank results and landing credits
     - 270 um, split by the result bus flop
     - (63 + 3 x 71) x 1.05 + 30 = 320 ps
     - (12 + 2 x 71) x 1.05 + 37 + 30 = 229, so 230 ps
   * - Node bus, register bus, keys and key credits, reset
     - no fixed place of the far flop
     - 320 ps
     - 230 ps

The constraints are the 2:1 block's, with these budgets set again
(``flow/square/constraints/``), and the sign-off configurations hold the same figures.

Clock, power and grid of the square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clocks keep their advances. In the square bank three delay cells at the root of the
register tree clock the node SRAMs 63.8 ps ahead of the registers' mean at FF (two cells and
55.6 ps in the 2:1 bank), and in the strip one delay cell gives the reorder buffers 35.5 ps,
with their clock gates fenced beside them (section `Die and partitions of the square`_). The
partitions' register latency behind their clock pins, which the top's tree balances against, is
277.2 ps at SS and 171.5 ps at FF in the bank (234.4 and 147.7 ps in the 2:1 bank), whose tree
reaches 200 um from its pin, and 261.5 and 158.4 ps in ``search_reorder`` (242.4 and 149.6 ps).
The top's tree then puts its own registers and the partitions' mean within 11 ps of each other
at SS with no delay cell in front of a partition.

The partitions' clock trees may pair inverters (CTS chose clock inverters in the taller bank and
in the strip's macro branch). The clock polarity check counts the inverters between the port and
every clock pin and fails an odd number, and the hand-off SDCs take a pin's falling arrival behind
an odd number.

The top's grid is that of the 2:1 block: M5 and M6 straps to the bank pins, M7 to the
search partition's M6 pins, and the M8 and M9 mesh under bumps 50 um apart for each rail. One M6
pair straddles the banks' common middle row at 164.952 um (pitch 5.40 um, offset 2.346 um), every
strap over a bank stands at least 1.552 um clear of its pin rows, and the floorplan checks both at
every bank instance. The bumps' columns stand so that the middle of the strip, where sign-off
feeds the current of ``search_reorder`` (x = 139.05 um), lies midway between a supply and a ground
column, 12.5 um from each. With columns from half a pitch in, as on the 2:1 die, that point stood
14.1 um from the nearest supply column and the top dropped 1.54% of VDD there, over its 1.5%, and
a supply column on the point left the ground columns too far (1.78% of VSS at bank 0). The top
drops 1.28% of VDD and 1.41% of VSS (run r28h).
