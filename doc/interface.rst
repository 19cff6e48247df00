Interface
=========

This chapter defines what is seen at the ports and registers of ``route_lookup`` and of its two
partitions, ``lookup_bank`` and ``search_reorder``. It is the reference for the testbench and the
Python model. Bit numbers count from 0 at the least significant bit unless a key bit is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz in function mode, 100 MHz in shift mode. South edge.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously. South edge.
   * - ``clk_fabric``
     - in
     - 1
     - 
     - Fabric clock, 500 MHz, asynchronous to ``clk_core``. North edge.
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric reset, active low. North edge.
   * - ``key0_valid``, ``key1_valid``
     - in
     - 1
     - core
     - A key is offered on the stream. West edge.
   * - ``key0_data``, ``key1_data``
     - in
     - 72
     - core
     - [63:0] key, [71:64] context.
   * - ``key0_ready``, ``key1_ready``
     - out
     - 1
     - core
     - The stream takes a key in this cycle if valid is also high. Driven from a flop.
   * - ``result0_valid``, ``result1_valid``
     - out
     - 1
     - core
     - A result word is offered. East edge, from a flop.
   * - ``result0_data``, ``result1_data``
     - out
     - 32
     - core
     - Result word (see `Result word`_), from flops.
   * - ``result0_ready``, ``result1_ready``
     - in
     - 1
     - core
     - The receiver takes the word in this cycle if valid is also high.
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - fabric
     - AHB-Lite slave inputs: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``. North edge.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs. North edge.
   * - ``irq``
     - out
     - 1
     - fabric
     - Imbalance interrupt, level, high while ``IRQ_ENABLE.imbalance`` and the synchronized
       imbalance flag are both set. From a flop. North edge.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode: SRAM writes are blocked, so that scan capture leaves the tables intact.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     - 
     - Scan chains: bits [27:0] are the banks' (seven per bank, bank 0 lowest), [49:28] the
       search-and-reorder partition's, [55:50] the top's core chains and [56] its fabric chain.

``ahb_hburst`` and ``ahb_hprot`` are read by no logic. Bursts are served as sequences of single
transfers.

Key link
--------

Each stream is a valid/ready link. A key is transferred on a rising edge of ``clk_core`` at which
``keyN_valid`` and ``keyN_ready`` are both high. ``keyN_ready`` is low while the core logic is in
reset and rises only when every stage behind the port has left reset. Once a key is offered, the
testbench may withdraw or change it before it is taken; the design makes no assumption about it.

The key bits are counted from the most significant bit: key bit 0 is ``key_data[63]`` and key bit 63
is ``key_data[0]``. Keys are compared as unsigned 64-bit numbers.

Each stream sustains one key per cycle while its results are taken. Results leave each stream in the
order in which that stream took its keys. The two streams are independent in order.

Result link
-----------

Each stream is a valid/ready link with the same rule. ``resultN_valid`` and ``resultN_data`` come
from flops, and a word that is offered stays on the port unchanged until it is taken.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - ``leaf``
     - Leaf pointer of the deepest level that matched and was not masked. 0 when ``hit`` is 0.
   * - [25:18]
     - ``context``
     - The context of the key, as it was taken.
   * - [26]
     - ``hit``
     - A prefix matched.
   * - [27]
     - ``corrected``
     - A single-bit error was corrected in a node that the walk read.
   * - [28]
     - ``uncorrectable``
     - A node that the walk read had an uncorrectable error.
   * - [29]
     - ``partial``
     - ECO revision: set with ``uncorrectable``, as ``hit`` and ``leaf`` then come from the levels
       above the failing one. Always 0 in the base revision.
   * - [31:30]
     - 
     - 0.

The two revisions give the same word for every walk that reads no node with an uncorrectable error.
Once the walk reads such a node, the first level that does so (``F``) decides. The base revision
turns the result into a miss. The ECO revision masks level ``F`` and every later level, which then
neither match nor report a corrected error, and returns the deepest match of levels 0 to ``F - 1``.
In both revisions the walk goes on as the uncorrected data bits of level ``F`` direct it, so the
levels read, and with them the cycles in which node writes can land, do not depend on the revision.

In the table, ``R`` is the set of levels that the walk read. Over a set of levels, ``h`` is 1 when one
of them matched, ``c`` is 1 when one of them had a corrected error, and ``leaf`` is the leaf pointer of
the deepest one that matched, or 0 when none did. An empty set gives 0 for all three. A level with an
uncorrectable error never reports a corrected one, as the two are exclusive in the code.
Each entry lists ``hit``, ``corrected``, ``uncorrectable``, ``partial`` and ``leaf``.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Walk
     - Base revision
     - ECO revision
   * - No level read has an uncorrectable error, corrected errors anywhere
     - ``h(R)``, ``c(R)``, 0, 0, ``leaf(R)``
     - ``h(R)``, ``c(R)``, 0, 0, ``leaf(R)``
   * - First uncorrectable error at level ``F``
     - 0, ``c(R)``, 1, 0, 0
     - ``h(0..F-1)``, ``c(0..F-1)``, 1, 1, ``leaf(0..F-1)``
   * - Uncorrectable error at level 0, so nothing above it
     - 0, ``c(R)``, 1, 0, 0
     - 0, 0, 1, 1, 0
   * - Uncorrectable error at level 5, levels 0 to 4 read above it
     - 0, ``c(0..4)``, 1, 0, 0
     - ``h(0..4)``, ``c(0..4)``, 1, 1, ``leaf(0..4)``
   * - Uncorrectable errors at levels ``F`` and ``G``, ``F < G``
     - 0, ``c(R)``, 1, 0, 0
     - ``h(0..F-1)``, ``c(0..F-1)``, 1, 1, ``leaf(0..F-1)``, as with ``F`` alone
   * - Uncorrectable error at level ``F``, corrected error at a level ``G > F`` that is read,
       none above ``F``
     - 0, 1, 1, 0, 0
     - ``h(0..F-1)``, 0, 1, 1, ``leaf(0..F-1)``
   * - The walk ends at a level above ``F`` (no child), so the node at ``F`` is never read
     - ``h(R)``, ``c(R)``, 0, 0, ``leaf(R)``
     - ``h(R)``, ``c(R)``, 0, 0, ``leaf(R)``
   * - A node write to a level that the key reads, landing in the cycles around that read
     - Per the rows above, with the node that the SRAM held in the read cycle
     - Per the rows above, with the node that the SRAM held in the read cycle

A write lands only in a cycle in which the key in the level's address slot does not read that level,
so a read sees the whole node from before the write or the whole node after it. A write that lands
in an earlier cycle than the read is seen, and one that is still waiting when the read takes the
cycle is not. A write that replaces a node with an uncorrectable error therefore changes the result
only for keys that read the level after the write has landed.

Lookup function
---------------

Range search
~~~~~~~~~~~~

The active boundary set holds ``RANGE_COUNT - 1`` 64-bit boundaries ``B[0]`` to ``B[RANGE_COUNT-2]``.
With ``S = log2(RANGE_COUNT)``, the range ``r`` of a key ``K`` is found in ``S`` steps, most
significant bit first. At step ``k`` (1 to ``S``), with ``p`` the ``k-1`` bits found so far, the key is
compared with ``B[p * 2^(S-k+1) + 2^(S-k) - 1]``, and the next bit of ``r`` is 1 when ``K`` is greater
than or equal to it. When the boundaries are ascending this gives ``B[r-1] <= K < B[r]``. When they
are not, the result is still exactly that of the procedure.

Every key is searched with one whole boundary set: either the set active before a commit or the set
after it, never a mix.

Range table
~~~~~~~~~~~

Entry ``r`` of the range table gives the walk for range ``r``:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``root``
     - Index of the root node in level 0 of the bank.
   * - [9:8]
     - ``bank``
     - Bank that walks the key.
   * - [15:10]
     - ``start``
     - Key bit at which the walk starts, 0 to 63.
   * - [31:16]
     - 
     - Reserved, read as 0.

The walk field is the 24 key bits from key bit ``start`` on: walk bit ``j`` is key bit ``start + j``,
and reads 0 where ``start + j`` is above 63. Every start from 0 to 63 is legal. A start of 41 or more
leaves room for /64 routes at level 5. Level ``l`` uses walk bits ``4l`` to ``4l+3`` as the nibble
``n``, walk bit ``4l`` being its most significant bit.

Node format
~~~~~~~~~~~

A node is 57 data bits, stored as a 64-bit SEC-DED codeword.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``external``
     - Bit ``n`` is set when the child for nibble ``n`` exists.
   * - [30:16]
     - ``internal``
     - Prefixes that end inside the node. The prefix of length ``k`` (0 to 3) whose bits are
       ``v`` is bit ``2^k - 1 + v``.
   * - [38:31]
     - ``child_base``
     - Index of the first child in the next level.
   * - [56:39]
     - ``result_base``
     - Leaf pointer of the first prefix of this node.

At level ``l`` with nibble ``n``, the node matches when some ``internal`` bit ``2^k - 1 + (n >> (4-k))``
is set. The longest such ``k`` is taken, at bit position ``i``, and the level's leaf pointer is
``result_base + popcount(internal[i-1:0])``, modulo 2^18. The child exists when ``external[n]`` is set,
at index ``child_base + popcount(external[n-1:0])``, modulo 256, in level ``l+1``. The ``external``
bitmap of level 5 is not used.

The walk reads the root node at level 0 and then each child that exists, down to level 5 at the most.
The result is the leaf pointer of the deepest level that matched, with ``hit`` set, or a miss. A level
that is not read neither matches nor reports an error.

SEC-DED code
~~~~~~~~~~~~

The codeword ``c[63:0]`` is an extended Hamming code. Positions 1 to 63 form a Hamming (63,57) code:
check bits stand at positions 1, 2, 4, 8, 16 and 32, and data bits ``d[0]`` to ``d[56]`` fill the other
positions in increasing order. Check bit ``c[2^m]`` is the XOR of every data position whose index has
bit ``m`` set. ``c[0]`` is the XOR of ``c[63:1]``, so that the XOR of all 64 bits is 0.

On a read the syndrome ``s`` is the XOR of the indices of the positions 1 to 63 that are 1, and ``q`` is
the XOR of all 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Action
   * - ``s = 0``, ``q = 0``
     - No error.
   * - ``q = 1``
     - Single error at position ``s`` (``c[0]`` when ``s = 0``), corrected; ``corrected`` is set.
   * - ``s != 0``, ``q = 0``
     - Uncorrectable; ``uncorrectable`` is set, and the data bits are used as read.

In the base revision a key that reads an uncorrectable node returns ``hit`` 0 and ``leaf`` 0 with
``uncorrectable`` set. Its walk goes on as the uncorrected data bits direct it, and ``corrected``
reports every level that the walk read. The ECO revision's result for such a key is given in section
`Result word`_.

Registers
---------

Registers are 32 bits wide at word addresses of ``ahb_haddr``. Only word transfers
(``hsize = 2``) to aligned addresses are served; any other size or an unaligned address gets an
ERROR response and changes nothing. Unlisted addresses read as 0, and writes to them or to read-only
registers are ignored. Write-only registers and bits outside a register's fields read as 0, and
writes to bits outside the fields are ignored. Every register listed is reset by the core reset, except ``IRQ_ENABLE`` and
``IRQ_STATUS``, which the fabric reset clears.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 
     - [7:0] ``RANGE_COUNT``, [15:8] revision (1), [31:16] 0x524C.
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] enables ``irq`` from the imbalance flag.
   * - 0x0008
     - ``IRQ_STATUS``
     - RO
     - 0
     - [0] imbalance flag as seen in the fabric domain.
   * - 0x0010
     - ``NODE_DATA_LO``
     - RW
     - 0
     - Node bits [31:0], or codeword bits [31:0] for a raw write.
   * - 0x0014
     - ``NODE_DATA_HI``
     - RW
     - 0
     - Node bits [56:32] in [24:0], or codeword bits [63:32] for a raw write.
   * - 0x0018
     - ``NODE_COMMAND``
     - WO
     - 
     - A write stores a node: [7:0] index, [10:8] level (0 to 5), [13:12] bank, [16] raw. The
       transfer ends when the node is in its SRAM. A level of 6 or 7 writes nothing and ends at once.
   * - 0x1000
     - ``COMMIT``
     - WO
     - 
     - A write of any value copies the shadow boundaries to the active set. The transfer ends when
       the copy has reached the last search stage.
   * - 0x1004
     - ``LOAD_WINDOW``
     - RW
     - 1024
     - [15:0] window length in core cycles, 16 at the least (smaller values read back as written and act as 16).
   * - 0x1008
     - ``IMBALANCE_THRESHOLD``
     - RW
     - 256
     - [17:0] imbalance threshold in keys.
   * - 0x1010 + 4b
     - ``LOAD[b]``
     - RO
     - 0
     - [17:0] keys dispatched to bank ``b`` (both streams) in the last completed window.
   * - 0x1400 + 4r
     - ``RANGE[r]``
     - RW
     - 0
     - Range table entry ``r``, ``r < RANGE_COUNT``.
   * - 0x1800 + 8i
     - ``SHADOW_LO[i]``
     - RW
     - 0
     - Bits [31:0] of shadow boundary ``i``, ``i < RANGE_COUNT - 1``.
   * - 0x1804 + 8i
     - ``SHADOW_HI[i]``
     - RW
     - 0
     - Bits [63:32] of shadow boundary ``i``.
   * - 0x1C00 + 8i
     - ``ACTIVE_LO[i]``
     - RO
     - 0
     - Bits [31:0] of active boundary ``i``.
   * - 0x1C04 + 8i
     - ``ACTIVE_HI[i]``
     - RO
     - 0
     - Bits [63:32] of active boundary ``i``.

A node write generates the check bits from ``NODE_DATA`` unless ``raw`` is set, in which case the
64 bits of ``NODE_DATA`` are stored as they are, to inject errors.

A window lasts ``max(LOAD_WINDOW, 16)`` core cycles. The first window starts when the partitions
leave reset, at the fifth ``clk_core`` edge with ``rst_core_n`` high, and a new ``LOAD_WINDOW`` takes effect at the next window start. A key counts in the window in
which ``search_reorder`` dispatches it to its bank. At the end of each window ``LOAD[b]`` takes the
window's count for bank ``b``. One core cycle later the imbalance flag is set when the largest
``LOAD`` minus the smallest is greater than ``IMBALANCE_THRESHOLD``, and cleared otherwise. The flag
therefore changes only once per window.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both streams send keys to one bank in one cycle
     - Both are taken. Each stream has its own queue in each bank; the bank then admits one key a
       cycle from its two queues in round-robin order. Result order per stream is unchanged.
   * - Node write and lookup on one level
     - The write uses a cycle in which no key reads that level. A key taken after the
       ``NODE_COMMAND`` transfer ended reads the new node. A key taken before may read the old or the
       new node (the order is free), but each read returns one whole word.
   * - Range-table write while keys are in flight
     - One entry changes at once. A key taken after the transfer ended uses the new entry. A key
       taken before uses the old or the new entry (free), never a mix of fields.
   * - Commit while keys are in flight
     - Every key is searched with one whole set. A key taken after the ``COMMIT`` transfer ended uses
       the new set. A key taken before uses the old or the new set (free).
   * - Shadow write during a commit
     - Cannot occur: the ``COMMIT`` transfer ends only after the copy.
   * - ``LOAD`` read during an increment
     - ``LOAD`` changes only at window ends. A read returns the whole value of one window, the one
       before or after the window end at which it is taken (free).
   * - Arbiter ties
     - Several banks with results for one stream are granted in round-robin order, at most one a
       cycle per stream. A waiting bank is granted within 3 cycles. The output order does not depend
       on it.
   * - AHB access during a core reset
     - Answered with ERROR, with no effect, from the time the fabric side sees the core reset until
       it sees its end. A transfer in flight when the core reset starts ends with ERROR unless its
       acknowledge has reached the fabric side before the fabric side sees the reset, in which case
       it ends OKAY.
   * - Fabric reset during a register or node write
     - From the moment ``rst_fabric_n`` falls the slave takes nothing from the bus. A write that has
       been handed to the core domain is completed with the data of its transfer, a node write in
       its SRAM; any other write has no effect. No later transfer is completed by its acknowledge.

Resets
------

Each reset pin is synchronized in its own domain by two flops with an asynchronous clear, followed by
two plain flops; only the second plain flop drives the synchronized reset. The core reset is also
passed to the fabric domain. Every other flop that needs a reset takes a synchronous one. SRAM
contents are kept through any reset. The fabric reset pin also acts on the AHB slave directly: from
the moment it falls the slave starts no transfer, raises no request to the core domain and loads
nothing from the bus, since a master in reset may drive any address, control and write data.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 16 core cycles
     - Clears every core-domain register: queues, walks, buffers, tags, range table, boundaries,
       counters and the core side of the crossing. Keys and results in flight are lost, a key taken
       at the edge that clears the port stage included. Key ready and result valid are low. The
       fabric side answers ERROR until it sees the end of the reset.
   * - ``rst_fabric_n`` alone
     - 8 fabric cycles
     - Clears the AHB slave, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``irq``. ``ahb_hreadyout`` is low
       while the fabric logic is in reset. A register or node write already handed to the core is
       still completed with the data of its transfer; a write whose data phase the reset cuts short
       before that has no effect. The core domain and the lookups go on.
   * - Both
     - both lengths
     - As both above.

The fabric logic leaves reset on the fourth rising edge of ``clk_fabric`` at which ``rst_fabric_n``
is high, and ``ahb_hreadyout`` rises after the fifth. An AHB transfer that starts before that waits
in its address phase. The core logic of the top leaves reset on the fourth rising edge of
``clk_core`` at which ``rst_core_n`` is high, and ``keyN_ready`` rises after the seventh.

Partition ports
---------------

Both partitions take ``clk_core``, ``rst_core_n`` (already synchronized, synchronous, active low),
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. All their other ports are registered at
the partition edge on one side or the other. The top adds one flop on the dispatch buses, the queue
credits, the bank result buses, the landing credits, ``out_valid`` and ``out_data``, ``node_done``,
``cfg_done``, ``cfg_rdata`` and ``imbalance``. The keys, ``node_valid`` and ``cfg_valid`` leave flops
of the top directly. The node and register-bus fields come from registers of the top that hold them
until the request is answered, and ``key_credit`` and ``out_credit`` pass no flop in the top.

Dispatch bus (search-and-reorder to bank), ``DISPATCH_WIDTH = 46``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [5:0]
     - Tag in the stream's reorder buffer.
   * - [13:6]
     - Context.
   * - [37:14]
     - Walk field: bit ``37 - j`` is walk bit ``j``.
   * - [45:38]
     - Root node index.

A stream drives the same fields on the dispatch buses of all four banks, and only the valid selects
the bank. A dispatch to a full queue is a protocol error, and the bank drops the key.

Payload registers load only with their valid, behind clock gates (Specification, section Clock
gating), so a data field whose valid is low holds the last word that was valid on it. Release 2.0
loaded them every cycle. No receiver reads a field while its valid is low, and the table gives what
each one carries then.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Field, while its valid is low
     - Carries
   * - ``bankB_dispatchS_data`` at ``search_reorder``
     - The last key that stream ``S`` sent to any bank (the dispatch register loads on the stream's
       selected valid), where release 2.0 showed the current selection.
   * - ``dispatchS_data`` at ``lookup_bank`` (after the top's bus flop)
     - The last key of stream ``S`` sent to this bank, so the four banks' buses may differ.
   * - ``resultS_data`` of a bank, at ``search_reorder`` (after the top's bus flop)
     - That bank's last result word of stream ``S``.
   * - ``result0_data``, ``result1_data`` at the top's ports
     - The last result word already delivered on that stream.
   * - ``cfg_rdata`` (inside the top)
     - The read data of the last register access, as before.

Each of these fields is unknown from reset until its first valid word.

Bank result bus (bank to search-and-reorder), ``BANK_RESULT_WIDTH = 36``: [29:0] result word bits
[29:0], [35:30] tag.

Node bus (top to bank): ``node_valid`` (one-cycle pulse), ``node_level[2:0]``, ``node_index[7:0]``,
``node_raw``, ``node_data[63:0]`` (the node in [56:0] unless raw, bits [63:57] then ignored). The
fields must be valid in the cycle of ``node_valid``. The bank answers each write with a one-cycle
``node_done`` pulse after the word is in its SRAM, and a write to level 6 or 7, which writes nothing,
two cycles after ``node_valid``. The top sends a bank no new write before that bank's done.

Register bus (top to search-and-reorder): ``cfg_valid`` (one-cycle pulse), ``cfg_write``,
``cfg_addr[9:0]`` (``ahb_haddr[11:2]`` of the 0x1000 page), ``cfg_wdata[31:0]``. The partition answers
each request with a one-cycle ``cfg_done`` pulse and ``cfg_rdata[31:0]``, which changes only on
reads. The top sends one request at a time and the next only after ``cfg_done``. A commit answers
after its copy has reached the last search stage.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``lookup_bank`` port
     - Dir
     - Function
   * - ``dispatch0_valid``, ``dispatch0_data[45:0]``
     - in
     - A key of stream 0 for this bank's stream-0 queue.
   * - ``dispatch1_valid``, ``dispatch1_data[45:0]``
     - in
     - The same for stream 1.
   * - ``queue_credit0``, ``queue_credit1``
     - out
     - One-cycle pulse for each entry that leaves the stream's queue.
   * - ``result0_valid``, ``result0_data[35:0]``
     - out
     - A result of stream 0, sent only against a landing credit.
   * - ``result1_valid``, ``result1_data[35:0]``
     - out
     - The same for stream 1.
   * - ``result_credit0``, ``result_credit1``
     - in
     - One-cycle pulse for each landing slot freed; the bank starts with ``LANDING_SLOTS`` (4)
       credits a stream. A credit may arrive in the same cycle as a send.
   * - ``node_valid``, ``node_level``, ``node_index``, ``node_raw``, ``node_data``, ``node_done``
     - in, out
     - Node bus.
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - Scan chains.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - ``search_reorder`` port
     - Dir
     - Function
   * - ``key0_valid``, ``key0_data[71:0]``, ``key1_...``
     - in
     - Keys from the top's key input stages, against credits.
   * - ``key_credit0``, ``key_credit1``
     - out
     - One-cycle pulse for each entry that leaves the stream's key buffer; the top starts with
       ``KEY_BUFFER_DEPTH`` (8) credits a stream.
   * - ``bankB_dispatch0_valid``, ``bankB_dispatch0_data``, ``bankB_dispatch1_...``
     - out
     - Dispatch buses to bank ``B`` (0 to 3), against ``QUEUE_DEPTH`` (8) credits a queue.
   * - ``bankB_queue_credit0``, ``bankB_queue_credit1``
     - in
     - Queue credits from bank ``B``.
   * - ``bankB_result0_valid``, ``bankB_result0_data``, ``bankB_result1_...``
     - in
     - Results from bank ``B`` into its landing slots.
   * - ``bankB_result_credit0``, ``bankB_result_credit1``
     - out
     - Landing credits to bank ``B``.
   * - ``out0_valid``, ``out0_data[31:0]``, ``out1_...``
     - out
     - Result words in arrival order, against ``OUTPUT_FIFO_DEPTH`` (8) credits a stream.
   * - ``out_credit0``, ``out_credit1``
     - in
     - One-cycle pulse for each entry that leaves the top's result output FIFO.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_done``, ``cfg_rdata``
     - in, out
     - Register bus.
   * - ``imbalance``
     - out
     - Imbalance flag, from a flop.
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - Scan chains.
