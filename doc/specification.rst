Specification
=============

Oligoclase-DFA classifies packet headers for one 100G port of a network security and monitoring processor. The header parser to the north hands it a 512-bit header with a 4-bit profile and a 12-bit sequence number, at most one every four cycles. For each header the block returns a 24-bit accept ID with the sequence number and a hit flag, in header order, to the policy and action engine to the south. The accept ID comes from walking a delta-compressed DFA over the header fields that the profile selects. A header whose flow has been seen before is answered from a flow-result cache within six cycles. Every other header is walked byte by byte in one of four walker partitions, and its result is then written into the cache.

The block is built in ASAP7 for a 900 MHz core clock. What is seen at its ports and registers is given in Interface, which this document cites by section title and does not repeat.

Levels and units
----------------

The block is a top level with its own logic and two kinds of hardened partition.

=================  ==============  ======================  ================  ===========================================
Level              Module          Instances               Cells (estimate)  Memories
=================  ==============  ======================  ================  ===========================================
top                ``dfa_top``     one                     14,000 own        two ``sram_256x128`` (flow cache)
front partition    ``dfa_front``   ``u_front``             18,000            two ``sram_64x256`` (header staging)
walker partition   ``dfa_walker``  ``u_walker0`` to        21,000 each       one ``sram_256x32`` (class map), four
                                   ``u_walker3``                             ``sram_256x128`` (state banks)
=================  ==============  ======================  ================  ===========================================

That is about 116,000 cells and 24 SRAMs. The front stages headers, hashes the flow key and serves the scan bytes as 8-byte beats. The top holds the flow cache, dispatches misses to walker contexts, puts results back in header order and carries register requests. Each walker interleaves ``CONTEXTS`` contexts, each of which walks one header.

Every SRAM, clock gate and synchronizer is instantiated through its wrapper (``sram_64x256``, ``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``sync_cell``). Simulation uses the project's own SRAM models, which overwrite on a write, because the kit's models OR new data into the old word and the 64x256 has no model at all.

``CONTEXTS`` and every width, credit count and queue depth that follows from it live in ``dfa_pkg``, which all three levels import, and the top instantiates its partitions without parameter overrides. ``CONTEXTS`` is 8 by default and may be 6 to 10. It is set once, after the first placement, to the value whose placed cell count over all levels (without fill and tap cells) comes nearest 116,000. The synthesized count cannot be used for this, because scan, clock tree, repair and SRAM hold buffers add 8 to 24% in placement. A change of ``CONTEXTS`` means the front and the top are hardened again.

A header through the block
--------------------------

**Hit.** The front takes the header into its input register and gives it the next header slot. Slots are used as a ring. The slot of a header is its arrival count modulo 64, and the front keeps the number of slots in use. The header is written into the two staging SRAMs at its slot. The front masks the header with the profile's key byte mask, computes the CRC-32 of the key (see Interface, Flow key and hash) and sends the key message to the top. The top reads the cache set ``hash[7:0]``, compares the four ways against the tag, and on a hit writes the result into the slot's reorder-buffer entry. If the slot is the oldest one waiting, the result goes straight into the output register instead. When a result leaves on the result port, the top sends ``retire_`` to the front, which frees its oldest slot.

**Miss.** On a miss the reorder-buffer entry waits for a walker context. Misses are dispatched in header order, each to a free context of the walker with the most free contexts (the lowest-numbered walker on a tie). The dispatch names walker, context, slot and start state, and goes through the front, which forwards it east and sends beats 0 and 1 of the header's scan behind it. The context loads its table with the start state, fetches the start state's record and steps through the scan bytes, asking the front for further beats as it goes. When the walk ends and every beat of the walk has arrived, the context sends its result west to the top. The top writes the result into the reorder buffer, copies the key and the result into the fill queue, and counts the context as free again. The fill writer later writes the result into the cache.

**Disabled profile.** A header whose profile has ``ENABLE`` at 0 still takes a slot, and the front still sends its key message, with ``key_enable`` at 0. The top then neither looks it up, nor walks it, nor fills it. It writes result 0 with ``res_hit`` at 0 into the reorder buffer, and the header leaves in its place in the order like any other. Without this rule such a header would have no result and would stop the reorder buffer's head for good.

Pipelines
---------

Hit path
~~~~~~~~

The hit path is counted in clock edges from the edge at which the header is transferred (edge 0).

====  ==============================================================  =====
Edge  Register                                                        Level
====  ==============================================================  =====
0     header input register, slot allocated                           front
1     masked key and first CRC stage, header written into staging     front
2     hash and key message (front output register)                    front
3     cache SRAMs sample the set index, other key fields registered   top
4     tag compare, hit and result registered                          top
5     output register, through the reorder-buffer bypass              top
====  ==============================================================  =====

``res_valid`` is high in the cycle after edge 5 and the result is taken at edge 6. A hit therefore returns six cycles after its header when no earlier header is pending. The cache SRAMs' address inputs are the top's receiving register for ``key_hash[7:0]`` at edge 3, which keeps the key message registered on both sides without costing an edge. A hit is never delayed by a fill, because lookups go first on the cache SRAM port.

Front pipelines
~~~~~~~~~~~~~~~

The header input register loads in every cycle in which ``hdr_ready`` is high, and ``hdr_valid`` is registered beside it. The register therefore holds an accepted header for the three cycles in which ``hdr_ready`` is low, and no input pin drives the load enable of 528 flops. Because the CRC is linear in the key bits, the first stage reduces each half of the masked key (bytes 0 to 31 and 32 to 63) to a 32-bit partial remainder, and the second stage combines the two with the constant part. The profile mask select (16 to 1), the AND and an XOR tree of at most 256 inputs then fit in one cycle at about 12 gate levels.

The beat server answers the dispatch and every beat request through one beat queue. Counted from the edge at which a request enters the queue (edge B0):

====  ==================================================================
Edge  Register
====  ==================================================================
B0    request written into the beat queue
B1    staging SRAMs sample the slot, header byte positions of the beat registered
B2    staging read data registered (all 64 header bytes)
B3    beat gathered (eight 64-to-1 byte selects) into the east output register
====  ==================================================================

Each 64-to-1 byte select takes about a whole cycle, which is why the read data is registered at B2. For a dispatch, the read data of B2 serves both beat 0 (B3) and beat 1 (one cycle later). A header write takes the staging SRAMs first, and beat reads wait for it, which costs at most one cycle in four.

Walker loop
~~~~~~~~~~~

A byte step of a context is counted from the cycle in which its local table is read.

====  ==================================================================
Edge  Register
====  ==================================================================
1     next-state register (AND-OR of the table with the class word)
2     bank SRAM samples ``state[7:0]`` at bank ``state[9:8]``
3     record register
4     table entries written from the record register (deltas decoded)
====  ==================================================================

The table can be read again in the cycle after edge 4, and one byte takes four cycles of the five that the customer allows. Because the class word is one-hot, the table read is a single AND-OR level over 32 entries. A class word with no bit set selects state 0, and one with several bits selects the OR of those entries.

When a record has its continuation valid bit set, the continuation pointer goes from the bank SRAM's output to the address of the next bank within the same cycle and is sampled at edge 3. The continuation record reaches the record register at edge 4 and its deltas are written at edge 5. Each continuation record therefore adds exactly one cycle, and a byte with ``n`` continuation records takes ``4 + n`` cycles against the allowed ``5 + n``. The deltas of each record are written in order and the records of a chain in chain order, and the last delta written for a class wins.

A context is eligible to issue a byte step once its table is up to date and the class word of its next byte is known. Class words do not depend on the state and are read ahead through the class map, one read for each byte step. The walker issues at most one byte step a cycle, to an eligible context, and the contexts take turns.

Memories
--------

================  ==================  ===========  ================================================================
SRAM              Level               Address      Word
================  ==================  ===========  ================================================================
cache A           top (256x128)       set          way 0 in bits 63:0, way 1 in bits 127:64
cache B           top (256x128)       set          way 2 in bits 63:0, way 3 in bits 127:64
staging low       front (64x256)      slot         header bytes 0 to 31, byte ``i`` in bits ``8i+7:8i``
staging high      front (64x256)      slot         header bytes 32 to 63, byte ``32+i`` in bits ``8i+7:8i``
class map         walker (256x32)     byte value   one-hot class word of the byte (``CLASS[b]``)
bank 0 to 3       walker (256x128)    ``s[7:0]``   record of state ``s`` with ``s[9:8]`` equal to the bank (see Interface, Record format)
================  ==================  ===========  ================================================================

A cache way is 64 bits:

==========  ==========================================
Bits        Field
==========  ==========================================
``0``       valid
``24:1``    tag, ``hash[31:8]``
``28:25``   profile
``52:29``   result
``63:53``   written as 0
==========  ==========================================

The SRAMs have no write mask, and every cache write is a whole 128-bit word of two ways. The larger tables live in flops:

=====================  ======  ====================================================  ===============
Table                  Level   Contents                                              Flops (estimate)
=====================  ======  ====================================================  ===============
reorder buffer         top     64 entries of result, sequence, hit, key hash,        4,800
                               profile and state bits
pseudo-LRU             top     3 bits for each of 256 sets                           768
profile table          front   16 profiles (see Interface, Register map)             2,000
context tables         walker  32 entries of 10 bits for each context                2,560 at 8 contexts
=====================  ======  ====================================================  ===============

The SRAM read data is valid in the cycle after an enabled access and undefined after a cycle without one, and every unit registers what it needs from it. A read in the same cycle as a write to the same address returns the old word.

Flow cache
----------

A way hits when it is valid and its tag and profile equal the header's. A hit touches the way in the set's tree pseudo-LRU, and so does a fill.

A fill reads its set, merges its way into the 128-bit word and writes the word back, through one fill writer that handles one fill at a time. It writes the way that already holds the tag, or else the pseudo-LRU victim, and a set never holds one tag twice. Lookups go first on the SRAM port, and a fill takes two to three cycles. A lookup that reads a set between a fill's read and its write may miss on a tag that the fill is about to write, which costs one extra walk and no wrong result.

The fill queue holds 8 fills (key hash, profile and result, 60 bits each). Misses come at most once in four cycles and the fill writer takes at most three, and the queue only has to absorb bursts of walk results. A fill that finds the queue full is dropped and counted in ``FILL_DROPS``. The key is copied into the fill queue from the reorder buffer when the result arrives, because the slot can be retired and reused by another flow before its fill is written.

Flush
~~~~~

From the cycle in which a ``FLUSH`` write takes effect until the sweep ends, every lookup is a miss, including a lookup that is already reading the cache SRAMs. Every miss in flight and every fill queued or in the fill writer at the flush write is marked not to be filled, and is discarded when it reaches the writer. Once the fill writer is empty it sweeps all 256 sets, writing each one as zero. Fills of headers looked up after the flush write are held in the fill queue until the sweep ends. The write is acknowledged at once, and ``FLUSH_BUSY`` reads 1 until the sweep has ended. A flush written while a sweep is in progress marks misses and fills in the same way, including the fills held for the sweep, and the sweep goes on without restarting.

These rules make the flush exact. Without the forced misses, a header could still hit an old entry in a set that the sweep had not yet reached. Without the marks, a fill that read set 0 before the sweep could write an old way back after it, since it writes the whole word.

Reset sweep
~~~~~~~~~~~

Because the cache SRAMs have no reset, the core reset starts the same sweep, and the top holds ``header_enable`` low, and with it ``hdr_ready``, until it ends. ``SWEEP_BUSY`` reads 1 meanwhile. The sweep takes 256 write cycles and a few of pipeline (see Interface, Resets for the total).

Reorder buffer and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer has one entry per slot and is a ring in step with the front's slots. The key message writes the entry's sequence number, hash and profile. Results leave from the head in header order, and the output register loads the next result from the head or, for a hit of the head slot, from the lookup stage directly. The dispatcher follows the ring behind the lookups. It passes over hits and disabled headers, and waits at a miss until a walker has a free context. This keeps misses in header order without a separate miss queue.

The walk and its bounds
-----------------------

The walk is given in Interface, Walk. A context starts a header by writing the start state into all 32 table entries and fetching the start state's record and its continuations. The result of the walk is the largest accept ID of every record that it read, or 0.

A well-formed state has at most eight records (32 classes at four deltas a record) and needs at most seven continuation records. A scan of at most 64 bytes needs at most eight beats. Either bound can be broken by a table or profile error, for example a continuation that points to its own state or a scan longer than 64 bytes. An eighth continuation record within one state entry, or a beat 7 without last, ends the walk with result 0, sets ``WALK_ERROR`` in the walker's ``STATUS`` and counts in ``ERRORS``. Without the bounds, a self-looping record would hold its bank every cycle and stop every context of the walker, and the head of the reorder buffer would never advance.

Beats and credits
-----------------

The partition interfaces have no backpressure. Every receiver takes every message, because every sender holds credits for the space at the receiver, and the space is derived from ``CONTEXTS``.

The front pushes beat 0 behind each dispatch, and beat 1 only when beat 0 is not the last. A context asks for beat ``k+2`` once it has used up beat ``k`` and beat ``k+1`` has arrived without last. It never asks beyond beat index 7. So at most two beats of each context are requested or in flight, and a context holds at most two beats in its buffer. A context returns its result only after every beat sent or requested for its walk has arrived and been discarded. An aborted walk therefore never leaves a beat in flight that the next header in that context could take for its own, and the top can dispatch to the context as soon as the result arrives.

=========================  ========  ===========================  ==============  =========
Queue or field             Level     Size                         At 8 contexts   At 10
=========================  ========  ===========================  ==============  =========
beat queue                 front     2 x ``CONTEXTS`` x WALKERS   64              80
beat request queue         walker    2 x ``CONTEXTS``             16              20
result queue               walker    ``CONTEXTS``                 8               10
beat buffer                context   2 beats                      2               2
free-context mask          top       ``CONTEXTS`` bits a walker   8               10
context field              all       4 bits                       4               4
=========================  ========  ===========================  ==============  =========

The beat queue holds every beat that can be requested or pushed at once, two for each context. A walker queues its own beat requests and results, two requests and one result for each context. The context field is 4 bits for every accepted value, because 3 bits would alias contexts 8 and 9 onto 0 and 1.

Dispatches, beats and configuration requests travel east. They enter a walker on its west edge, and what is not for that walker leaves on its east edge one register later. Beat requests, results and configuration responses travel west the same way. At each westward merge the through traffic always goes first, and the walker's own messages wait in its queues. The wait is bounded because the traffic from the east is bounded by its credits. East of walker 0 at most 72 messages can be outstanding at 8 contexts (48 beat requests and 24 results), and a context makes a new request only after a beat has come back and been used. A configuration response waits in a one-entry register, since only one configuration request is open at a time.

Round trip of a beat request to the far walker (estimate from register counts):

=========================================================  ======
Step                                                       Edges
=========================================================  ======
context to walker 3's west output register                 1
walker 3's output register to the front's input register   7
front's input register to its beat register (B0 to B3)     4
front's beat register to walker 3's input register         7
=========================================================  ======

That is about 19 cycles. A context asks for beat ``k+2`` while it still holds the 8 bytes of beat ``k+1``, which take it at least 32 cycles at four cycles a byte. Beats therefore do not stall a walk in steady state.

Bank priority and the live continuation chain
---------------------------------------------

Each bank SRAM takes one access a cycle. The requests for a bank are served in this order, highest first:

1. a continuation record of a byte step
2. the first record read of a new byte step
3. a register-port access, or a start-record fetch or its continuation, that has waited four cycles
4. start-record fetches and their continuations
5. register-port table writes and reads

A byte step would miss its fixed latency if its continuation records had to wait for a bank, and continuations of several chains can pile up. So at most one byte-step continuation chain is live in a walker at a time. While any byte step of the walker still has continuation records to fetch (known from the continuation valid bit in the cycle in which the record appears on the SRAM output), the first bank read of every other byte step in that cycle is cancelled. The cancelled context stays eligible and issues again later. Start fetches, their continuations and register accesses yield to the live chain. A continuation that cannot go (only a start chain can be refused) keeps its pointer in a register, because the pointer exists on the SRAM output for one cycle only.

For example, context A issues a byte step whose first record has a continuation, and context B issues in the next cycle. A's record appears on the SRAM output in the cycle in which B's first read would be sampled. A's continuation is sampled instead and B's read is cancelled. B issues again a few cycles later. A's loop is five cycles for that byte (four plus one continuation) and B's table is left unchanged.

Each byte-step continuation record therefore costs one issue slot of its walker. With one continuation record in five byte steps, a walker makes at most 5 bytes in 6 cycles (0.83 bytes a cycle, 3.3 for the four walkers). The sustained workload's table has no continuation records, and a separate run with continuations reports its own figure. A register access or start fetch ranks below new byte steps even when it has waited, and it can wait for as long as a byte step reads its bank in every cycle. The table compiler numbers states so that they spread over the four banks, to avoid this.

The class map gives read-ahead reads priority over register accesses, except that a register access that has waited four cycles goes first.

Throughput
----------

Each walker issues at most one byte step a cycle, and four walkers step at most four bytes a cycle. A context issues at most once in four cycles because of its four-edge loop, and at least four eligible contexts are needed to fill every issue slot. The customer's loop allows five cycles, and a loop that used its spare edge would need five contexts. With five contexts there is one spare issue slot in five, which covers a context that is briefly not eligible (at the start of a walk, or after a cancelled issue). Start fetches use bank cycles that byte steps leave free and cost no issue slot.

Headers come at most once in four cycles, and the walkers can only be kept busy by scans of at least 16 bytes on average.

Register bus
------------

The top's register block turns the ``reg_clk`` handshake into one core-domain request at a time on ``config_`` (a ``config_valid`` pulse). The top answers its own region and unused regions itself. The front takes region ``0x1`` only, and walker ``n`` takes region ``0x2+n`` and region ``0x6``. Every request that reaches a partition is answered with one ``config_response_valid`` pulse (with read data for a read, 0 for a write) once it has been carried out. A region ``0x6`` write is answered by each of the four walkers, and the top waits for all four before it acknowledges. Walker 0's configuration ports connect to the top directly, by wires over the front.

A ``COMMIT`` or ``FETCH`` waits for its bank under the priority above, and a ``CLASS`` access for the class map. Each is carried out between byte steps, and a walk sees either the old or the new record or class word, whole.

Clocks
------

============  =============  ==================================  ================================================
Clock         Period         Relation                            Domain
============  =============  ==================================  ================================================
``clk``       1.111 ns       core                                everything except the register port's own side
``reg_clk``   4.0 ns         asynchronous to ``clk``             register block's ``reg_clk`` side, in the top
============  =============  ==================================  ================================================

The partitions have ``clk`` only. Every crossing between the two clocks is in the top's register block. The request, the acknowledge and both resets cross through ``sync_cell`` chains, and the address, data and read data are held stable by the four-phase handshake while they cross.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each is synchronized by a two-stage ``sync_cell`` chain into its own domain and is a synchronous reset from there on. ``rst_n`` is also synchronized into ``reg_clk``, which tells the register side when the core is in reset. The top registers the core reset once more for each partition, next to the partition's ``rst_n`` pin, and each partition registers its ``rst_n`` once at its boundary. The top's own core logic therefore enters and leaves reset two or three cycles after ``rst_n`` changes at the pin, and each partition two cycles after that. Flops have a synchronous reset only where they need one, and pure datapath registers have none. No ASAP7 scan flop has an asynchronous reset.

What each reset clears is given in Interface, Resets. A reset of one domain alone works as follows.

**Core reset alone.** The top's core logic, the front and the walkers are reset, and all headers and results in flight are lost. The register side keeps its state and withdraws its request to the core, and a request that was open is acknowledged after the core leaves reset, with ``REQUEST_LOST`` set. ``REQUEST_LOST`` is kept on the ``reg_clk`` side, where the core reset does not clear it. It is cleared only by ``reg_rst_n`` or by writing 1 to it. The core's status bits and counters are cleared by ``rst_n``.

**Register-side reset alone.** Only the ``reg_clk`` side of the register block is reset. The core keeps running traffic. If the core had already started the request, it completes it and raises its acknowledge, and the register side, coming out of reset idle, starts no new request until its synchronized copy of that acknowledge has fallen. The stale acknowledge is never taken for a new one. ``reg_ack`` falls within three ``reg_clk`` edges of the assertion, once the synchronized reset arrives, and stays low until the reset has ended.

No port accepts a transfer while the logic behind it is in reset. ``hdr_ready`` is held low by the front's reset and then by ``header_enable`` until the sweep ends. The partitions leave reset two cycles after the top and the sweep lasts about 260 cycles, which keeps every header and dispatch away from a partition that is still in reset. A register request reaches a partition only after the register side has seen the core leave reset through its own synchronizer (at least 4 ns) and the request has passed the core's synchronizer and the configuration bus (at least 4 ``clk`` cycles). That is at least 8.4 ns after the release, against at most 5.6 ns (five ``clk`` cycles) for the far walker to leave reset.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths of Interface, Resets follow from the synchronizer depths, the partition reset registers and the register handshake. We take the worst case in which the first edge after an assertion or release is missed or goes metastable.

For ``rst_n`` three conditions must hold, with ``T_clk`` = 1.111 ns and ``T_reg`` = 4.0 ns:

* Every core flop must see at least one cycle of reset. A low pulse of length ``L`` spans at least ``L / T_clk`` rising edges, of which one may be lost to metastability, and the two registers to the partitions delay the pulse without shortening it. This needs ``L >= 2 T_clk`` (2.2 ns).
* The register side must see the core reset and withdraw its request. Its two-stage chain shows the reset at most three ``reg_clk`` edges after the assertion, and the request register drops at the fourth edge (16 ns).
* The core's request synchronizer must see the request low before the top's core logic leaves reset, which is at least two ``clk`` edges after the release. The low request needs up to three ``clk`` edges through that synchronizer and must therefore be low one ``clk`` cycle before the release.

Together these need ``L >= 4 T_reg + T_clk`` = 17.1 ns. The specified 8 ``reg_clk`` cycles (32 ns) leave 14.9 ns of margin, and the cache sweep needs no reset length because it runs after the release.

For ``reg_rst_n`` the register side needs one cycle of reset after its two-stage chain, which by the same count needs ``L >= 2 T_reg`` (8 ns). The handshake adds nothing, because the register side waits for the core's acknowledge to fall after the reset rather than during it, and its synchronizers of the core's acknowledge and reset are not reset and keep tracking. The specified 4 ``reg_clk`` cycles leave two cycles of margin.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns (100 MHz) under their own names, ``scan_en`` is 1, and every clock gate is open through its ``test_enable``, which ``scan_en`` drives. Scan is full scan. Each partition has 4 chains and the top 5. Chains 0 to 3 hold ``clk`` flops and run through the top, the front and the four walkers in that order, and chain 4 holds the ``reg_clk`` flops of the register block. No chain mixes the two clocks, and no lockup latch is needed. The RTL carries the scan ports at every level with ``scan_out`` at 0 and ``scan_in`` unused, and the flow stitches the chains after synthesis. A ``clk`` chain holds about 7,700 flops (estimate), which shifts in about 77 us.

Floorplan
---------

The die is a 5:1 strip between the header parser to the north and the policy and action engine to the south. Its height is set by the neighbors' rows and is taken as 140 um (511 rows of 0.27 um in the core, 137.97 um) until integration gives it. From west to east it holds the top's own column at full height, the front with a band of 6 um along its north edge for the top's header port buffers, then walkers 0 to 3. The channels between partitions are 10 um wide, 12 um at most, and hold the top's clock buffers, the chain wires, the reset registers and tie cells. No channel separates the top's column from the front, because the column is top-level area itself.

Sizing
~~~~~~

The widths are sized for a starting utilization of 53% in each partition and in the top's column (standard cells, tap cells and macros over the area), with every flop counted at scan-flop area. Every figure in the table is an estimate. The flops are counted from the units of this specification, and the cell counts and the area of a logic cell are first estimates. The table is redone from the first synthesis and fixed at RTL freeze.

===========  ======  ======  ============  ===========  =======  ============  ==========  =======  ===========
Level        Flops   Logic   Flops at      Logic at     Macros   Area at 53%   Height      Width    Utilization
             cells   cells   0.365 um2     0.085 um2    (um2)    (um2)         (um)        (um)     at width
===========  ======  ======  ============  ===========  =======  ============  ==========  =======  ===========
top column   6,300   7,700   2,300         655          2,809    10,874        137.97      79       52.9%
front        4,300   13,700  1,570         1,165        3,112    11,031        131.97      84       52.7%
walker       5,100   15,900  1,862         1,352        5,969    17,325        137.97      126      52.8%
===========  ======  ======  ============  ===========  =======  ============  ==========  =======  ===========

The macro areas are the footprints of the kit's abstracts (256x128 is 16.72 by 84.0 um, 64x256 is 33.25 by 46.8 um, 256x32 is 8.36 by 42.0 um). Tap cells add about 0.6 points to each figure (estimate). The front's height is the core height less the 6 um band.

The core is then 79 + 84 + 4 x 126 + 4 x 10 = 707 um wide, and with a margin of about 1 um on each side the die is about 709 um by 140 um (estimate). The channels and the north band hold few cells and are not counted in the top's utilization.

==============  ==================  =========
Region          x (um, core)        Width
==============  ==================  =========
top column      0 to 79             79
front           79 to 163           84
channel         163 to 173          10
walker 0        173 to 299          126
channel         299 to 309          10
walker 1        309 to 435          126
channel         435 to 445          10
walker 2        445 to 571          126
channel         571 to 581          10
walker 3        581 to 707          126
==============  ==================  =========

Macro placement
~~~~~~~~~~~~~~~

Every SRAM abstract has all its pins on its west edge in R0, with the read data at the south end and the address and controls at the north end. Orientations are chosen so that pins face the logic that uses them.

* **Top.** The two cache SRAMs stand as a facing pair in the north-east part of the column, next to the front's key pins, with a pin channel of 12 um between them that holds the tag compare. Cache A, the western one, is in MY (pins east) and cache B in R0 (pins west). Their read-data pins are at the south end, toward the reorder buffer and output register below them. The register block stands at the west edge, and the reorder buffer and output register under the result pins on the south edge.
* **Front.** The two staging SRAMs stand as a facing pair along the south edge, staging low in R180 and staging high in MX, with a 12 um pin channel between them. Their read-data pins are at the north end, next to the beat gather logic, which stands between the pair and the header input register under the north edge. The pair is 78.5 um wide.
* **Walker.** Two banks of 84 um cannot stack in the walker's height, and the four banks stand in two facing pairs along the south part of the walker, banks 0 and 1 in one pair and banks 2 and 3 in the other. Each pair has a 12 um pin channel that holds the address muxes and the record select. The west bank of each pair is in R180 and the east bank in MX, so that the read-data pins lie at the north end, next to the band of context tables above the banks. The class map stands at the west end of the bank row in R180. The pairs take 2 x 45.4 um and the class map 8.4 um of the 126 um width.

The band above the banks is 54 um high and holds the context tables. Its horizontal tracks must carry the chain, about 238 wires at each edge, and the write-back from the record register to every context table, about 100 wires (estimates). M4 offers about 1,120 tracks in 54 um, of which half (about 560) are taken as usable for these 340 wires. This count is redone from the RTL before the walker's width is fixed.

Pins
~~~~

==========================================  ==============  =========================================
Pins                                        Edge and layer  Place
==========================================  ==============  =========================================
header interface, ``clk``                   north, M5       x < 150 um, ``clk`` at the west end
result interface                            south, M5       x < 150 um, under the output register
register port, ``reg_clk``, resets, scan    west, M4        along the register block
==========================================  ==============  =========================================

The header interface has 530 pins, which fit in the west 150 um at a pitch of five M5 tracks (0.24 um). Partitions have their signal pins on M4 on the west and east edges and on M5 on the north and south edges. The front's header inputs are on its north edge, its key message, retire, dispatch and configuration ports on its west edge, and its beat ports on its east edge facing walker 0. Each walker's chain ports are on its west and east edges at matching heights in the table band, so that one abstract serves all four positions in R0 and each link crosses one channel. Walker 0's configuration and result ports and the register block's wires to the front reach the top's column by wires over the front.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M5. The top routes on M1 to M7 and uses M6 and M7 over the partitions. M8 and M9 carry only power.

Power grid
----------

The top's grid is an M9 and M8 mesh over the whole strip, fed at a 50 um pitch per rail as the chip's bumps give it, with M7 and M6 straps that drop onto the partitions' M5 supply pins. Inside a partition, rails on M1 and M2 follow the rows and M5 straps cross every macro to reach its M4 supply pins. The M5 straps are the partition's supply pins.

The static IR-drop limit of 3% per rail is shared between the levels because their drops add. The top takes 2.0% (12.6 mV at 0.63 V) from the bumps to the partitions' supply pins, and each partition takes 1.0% (6.3 mV) inside. The macros are taken at the customer's estimates of 2.5 mW for each 256x128 or 64x256 and 1.0 mW for each 256x32.

======  =====================================  =========
Level   Macros                                 Power
======  =====================================  =========
top     2 x 256x128                            5.0 mW
front   2 x 64x256                             5.0 mW
walker  4 x 256x128 and 1 x 256x32             11.0 mW
block   all 24                                 54.0 mW
======  =====================================  =========

The standard cells' power comes from the sustained workload's activity.

Clock structure
---------------

The clock enters on the north edge at the west end. A trunk on M6 (the horizontal layer, with a wide-spacing rule and reserved tracks) runs east along the strip at mid-height, with a buffer in each channel. It drops on M7 to each partition's ``clk`` pin, which is at mid-height on the partition's west edge. An east-running trunk cannot use M7, which is vertical in ASAP7.

On the bare trunk the far walker's pin is about 265 ps later than the front's (estimate). The top pads the west branches so that the clock pins of all partitions and the top's own tree are balanced, which lets one walker abstract with one set of port budgets serve every position. Flat timing reports the skew left on each partition link at both corners. Flops and clock buffers are LVT.

Timing
------

The customer's targets:

==============================  ============================================================
Target                          Value
==============================  ============================================================
core clock                      900 MHz (1.111 ns)
register port clock             250 MHz (4.0 ns), asynchronous
scan shift                      100 MHz (10 ns)
setup and hold uncertainty      30 ps and 8 ps
input and output delay          400 ps on headers, 550 ps on results, 1.8 ns both ways
                                on the register port
corners                         SS, 0.63 V, 100 C with OCV (5%), hold also at FF
threshold voltage               SLVT at most 32% of the cells at each level, LVT unrestricted
channels                        at most 12 um wide
static IR drop                  3% per rail (2.0% top, 1.0% per partition)
hit latency                     within 6 cycles when no earlier header is pending
fetch-update loop               within 5 cycles a byte, plus one a continuation record
throughput                      4 bytes a cycle with at least 5 contexts a walker
==============================  ============================================================

Port budgets are measured from the mean clock arrival at the port registers. The margins that follow from them, before clock-to-output and setup:

* **Header inputs.** 1,111 - 400 - 30 = 681 ps for the pin, the band's port buffers, the front's north-edge pin and the input register's setup. The route is at most about 150 um, and this path is not critical. ``hdr_ready`` leaves the front's register and has the same 681 ps to the pin.
* **Result outputs.** 1,111 - 550 - 30 = 531 ps from the output register to the south pins, which is why the register sits under them. ``res_ready`` has the same 531 ps and may only drive the output register's load select and the head pointer. The next result must already be waiting in a register.
* **Register port.** 4,000 - 1,800 - 30 = 2,170 ps both ways, which the register block at the west edge meets easily.
* **Scan.** 10,000 - 2,500 - 30 = 7,470 ps on every port in ``shift``.
* **Walker loop.** Each of the four loop cycles has 1,081 ps after uncertainty. The hardest is the continuation path, from the bank SRAM's output through the pointer select, bank decode and cancel logic to the next bank's address. The SRAM's access of 218 ps and setup of 50 ps leave about 813 ps for logic and a wire of up to about 60 um between the pairs (estimate, from the kit's typical-only SRAM model).
* **Hit path.** Edge 3 to 4 has the same 218 ps SRAM access, then a 28-bit compare of four ways and the result select, which leaves about 800 ps (estimate).

The SRAM models' hold time of 50 ps needs hold buffers on their inputs at the fast corner. SLVT is only used by repair where a path needs it. The walker loop is the path most likely to press against the SLVT cap. Partition port budgets are derived from the floorplan by the project's budget script and written into each partition's constraints, and the hand-off table gives each port's flat slack beside its budget.

Performance figures
-------------------

The testbench measures three figures at the ports and prints each as a ``FIGURE`` line.

=========================  ==================================================================================
Figure                     Measure
=========================  ==================================================================================
``hit_latency_cycles``     clk edges from a header's transfer to the transfer of its result, for a hit with
                           no earlier header pending and ``res_ready`` high
``loop_cycles_per_byte``   difference in result time between two walks alone in the block, with the same
                           start state and scans 32 bytes apart, divided by 32
``walk_bytes_per_cycle``   scan bytes of the results returned in the steady window, divided by the window's
                           cycles
=========================  ==================================================================================

The difference of two walks in ``loop_cycles_per_byte`` removes the fixed costs of dispatch, start fetch, beats and result. A walk alone in the block gives its context every issue slot it can use, and the figure is 4 on a table without continuation records. The continuation run gives 4 plus the records a byte on its table.

The sustained workload sends headers at the full rate of one every four cycles, all of enabled profiles with scans of 32 bytes and distinct keys after a flush. Every header misses, and the walkers rather than the header port set the rate. Its table has no continuation records and spreads its states evenly over the four banks. The steady window runs from the transfer of the 256th result to the transfer of the last result before the headers stop. The run gives the activity for power. The same workload is also run on the RTL with ``CONTEXTS`` at 5, 6 and 10, outside the sign-off bench.

Verification
------------

The specification and a reference model come before the RTL. The reference model, in Python, computes the hash, the scan beats and the walk of every header, and contains the table compiler that turns a small set of patterns into records and class words. A committed generator writes each test case into its own folder under the test cases, and the testbench reads the register writes, headers and expected results from there.

The top-level testbench is written from this specification and Interface by an engineer other than the RTL's author. It is self-checking, checks every result against the model, and has these runs:

==========================  ==============================================================================
Run                         What it shows
==========================  ==============================================================================
``test=workload``           sustained throughput and the activity for power
``test=latency``            hit latency and loop cycles a byte
``test=resets``             each reset at its minimum length, alone and with the other, from a random start
                            state and in mid-traffic, with an access in the first cycle after it ends
``test=chain_burst``        every context of every walker starting together, with bursts at every westward
                            merge
``test=bounds``             a self-looping continuation, a chain of nine records, a multi-hot class word and
                            a scan longer than 64 bytes
``test=front_full``         all 64 slots in use, fills queued and slots reused
``test=flush``              a flush in each cycle of a fill, and lookups in the cycles around it
``test=register_reset``     each reset asserted in each cycle of a register transfer, at its minimum length
``test=table_writes``       record and class writes outside the states in use while traffic runs
``test=continuations``      a table in which a fifth of the byte steps have continuation records
``test=sram_rewrite``       one address of each SRAM rewritten with different data and read back
``test=disabled_profile``   disabled profiles mixed with enabled ones, and a disabled profile at the head
==========================  ==============================================================================

Two Murphi models, run by ``make model``, check the protocol before the cache and reorder RTL is written. The message model covers header, lookup, miss, dispatch, beat, result, fill, flush and retire with two slots, two walkers and one set of two ways. The pipeline model follows the cache pipeline cycle by cycle, with its lookup, fill and flush stages and only the bypass stated here. Both check ownership, data, order and deadlock, and each counterexample they give becomes a bench test.

Sign-off is the installed ``signoff`` command, configured for each level. It checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at both corners, and the layout checks. The project's own scripts cover the rest: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across the levels (``make flat-timing``), the floorplan check (``make check-floorplan``) and the SLVT share at each level.
