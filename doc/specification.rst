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

``CONTEXTS`` and every width, credit count and queue depth that follows from it live in ``dfa_pkg``, which all three levels import, and the top instantiates its partitions without parameter overrides. The customer accepts 6 to 10 contexts. ``CONTEXTS`` is set to the value whose placed cell count over all levels (without fill and tap cells) comes nearest 116,000, because scan, clock tree, repair and SRAM hold buffers add 8 to 24% to a synthesized count. A change of ``CONTEXTS`` means the front and the top are hardened again.

``CONTEXTS`` is 6. The run record "Placed cell counts for the choice of CONTEXTS" placed both partitions at 6 and 8 contexts:

============  ==================  ==================  =================================
Contexts      Walker (placed)     Front (placed)      Front and four walkers
============  ==================  ==================  =================================
8             27,281              28,549              137,673
6             22,363              27,381              116,833
============  ==================  ==================  =================================

The top's own logic comes on top of both (22,512 placed cells on a working copy of its RTL, see Sizing). At 8 contexts the block is therefore at least 21,700 cells over 116,000, and at 6 at least 800, so 6, the lowest accepted value, is the nearest. The cell estimates in the table of levels were made before any synthesis and are kept for comparison (see Sizing for the measured figures).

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
1     16 partial CRC remainders, header written into staging          front
2     hash and key message (front output register)                    front
3     cache SRAMs sample the set index, other key fields registered   top
4     tag compare, hit and result registered                          top
5     output register, through the reorder-buffer bypass              top
====  ==============================================================  =====

``res_valid`` is high in the cycle after edge 5 and the result is taken at edge 6. A hit therefore returns six cycles after its header when no earlier header is pending. The cache SRAMs' address inputs are the top's receiving register for ``key_hash[7:0]`` at edge 3, which keeps the key message registered on both sides without costing an edge. A hit is never delayed by a fill, because lookups go first on the cache SRAM port. The bypass applies only while the output register is empty, and the output register stays empty for one cycle after each transfer, so a hit that meets a result still waiting at the port goes through the reorder buffer instead.

Front pipelines
~~~~~~~~~~~~~~~

The header input register is clock gated, and its gate opens on the registered ``hdr_ready`` alone, so it loads in every cycle in which the block is ready. A flop beside it records whether that load was a transfer, and every user at edge 1 is qualified by that flop. The gate's enable therefore carries no input port. An earlier version opened the gate on ``hdr_valid`` and missed by 49 ps after the front's clock tree (run record "Routability of the front and its staging SRAMs"). Because the CRC is linear in the key bits, the first stage reduces each of 16 groups of 32 key bits to a 32-bit partial remainder, and the second stage folds the 16 partials and the constant part of the all-zero key into the hash. The masked key itself is not registered. The key path, counted from the transfer (edge 0):

====  ==================================================================================
Edge  Register
====  ==================================================================================
0     header input register, slot allocated, profile kept one-hot
1     header written into the staging SRAMs, the slot's profile stored, 16 partial
      remainders registered, start state and ``ENABLE`` taken from the profile table
2     key message register
====  ==================================================================================

The beat server takes one job a cycle from two queues, the dispatch queue (``TOTAL_CONTEXTS`` entries, since a context has at most one dispatch outstanding) and the beat request queue (``BEAT_QUEUE_DEPTH`` entries). A dispatch is two jobs, beat 0 and beat 1, and goes ahead of requests. Counted from the front's boundary register of the dispatch or request (edge 0):

====  ==================================================================================
Edge  Register
====  ==================================================================================
0     boundary register of the dispatch or beat request
1     queue entry written, dispatch forwarded on ``east_dispatch_*``
2     job register
3     slot profile
4     profile fields (offsets and lengths)
5     prefix sums of the field lengths
6     field of each beat byte, byte count and last
7     header byte index of each beat byte registered, staging SRAMs sample the slot
8     first-level byte select: beside each staging SRAM's read pins, a 32-to-1 select
      of each beat byte on that SRAM's read data, or zero where the byte lies in the
      other SRAM, into a 64-bit lane register
9     second-level select: the OR of the two lane registers, into ``east_beat_*``
====  ==================================================================================

Beat 1 of a dispatch follows at edge 10, and is dropped at edge 6 when beat 0 turns out to be the last. Beat 1 always stands one stage behind its beat 0, because the dispatch stays at the head of its queue until beat 1 is taken and a header write holds both, so the drop takes beat 0's last from the edge 6 register and not from beat 1's own fields. A profile write that lands between the two beats' field reads therefore still gives beat 1 exactly when beat 0 is not the last, and a beat 1 made from new fields that end before it has count 0 and last set. Each byte select is one-hot, so the decode of the byte index overlaps the SRAM access. The byte index travels to both SRAMs' lane registers as 6 bits and a valid bit a byte (56 wires), and each lane register decodes the 5 low bits for its own 32 bytes and the high bit for whether the byte is its own, so that neither the 512 read bits nor a 512-bit one-hot select cross the front. A byte past the beat's count is zero in both lanes. The beat's walker, context, index, count, last and valid pass through one more register, so that they leave with the data. Only the two 64-bit lane registers leave the SRAMs' side. An earlier version had a single 64-to-1 select of each byte at edge 8, which drew all 512 read bits of both SRAMs to one place, and the front's detailed routing left 28,076 violations there (run record "Routability of the front and its staging SRAMs"). The split costs the beat path one edge. A header write takes the staging SRAMs first, and in its cycle every stage up to the SRAM read holds, which costs the beat path one cycle in four at most. Each beat is made from the profile's fields as they stand when it is served.

Walker loop
~~~~~~~~~~~

A byte step of a context is counted from the cycle in which its local table is read.

====  ==================================================================
Edge  Register
====  ==================================================================
1     next-state register (AND-OR of the table with the class word)
2     bank SRAM samples ``state[7:0]`` at bank ``state[9:8]``
3     step record register of the bank's pair (2-to-1 select of the pair's
      two banks, beside the pair's pin channel)
4     table entries written from the pair's step record register (pair
      select, then the delta decode in the context)
====  ==================================================================

The table can be read again in the cycle after edge 4, and one byte takes four cycles of the five that the customer allows. Because the class word is one-hot, the table read is a single AND-OR level over 32 entries. A class word with no bit set selects state 0, and one with several bits selects the OR of those entries. The contexts see a step's outcome (committed or cancelled) from registers in the cycle after its bank read, which keeps the SRAM output away from their control logic.

When a record has its continuation valid bit set, the continuation pointer goes from the bank SRAM's output to the address of the next bank within the same cycle and is sampled at edge 3. The continuation record reaches the step record register of its own bank's pair at edge 4 and its deltas are written at edge 5. Each continuation record therefore adds exactly one cycle, and a byte with ``n`` continuation records takes ``4 + n`` cycles against the allowed ``5 + n``. The deltas of each record are written in order and the records of a chain in chain order, and the last delta written for a class wins.

A context is eligible to issue a byte step once its table is up to date and the class word of its next byte is known. The walker issues at most one byte step a cycle. A context whose last byte step read continuation records goes first, because it has used its spare cycles already and could otherwise wait past its fixed latency under load. Otherwise the eligible context with the oldest walk goes, by an age order that each dispatch updates. Walks then end close to the order of their dispatches and spread out, so that fewer contexts wait for their next dispatch at the same time.

Class words do not depend on the state and are read ahead through the class map. A context reads the word of its following byte in the cycle after its byte step issues, or at the latest in the cycle in which the step commits, so that the word is back by the cycle after edge 4. An early word is dropped if the step is cancelled. A beat that arrives as the head of a context without a class word has its first byte read straight from the link's input register. The class map port is given, highest first, to a register access that has waited four cycles, another context's read that has waited four cycles, a read at a step's commit, a read of an arriving beat, another context's read (picked a cycle ahead, round robin), a read in the cycle after an issue, and a register access.

Bank pairs and the table write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four banks stand as two pairs, banks 0 and 1 and banks 2 and 3, each with its own pin channel (see Floorplan). Each pair has two record registers beside its channel, one for byte steps and their continuations and one for the slow port (start records, their continuations and ``FETCH``). Each is loaded from whichever of the pair's two banks was read for it in the cycle before, and only these registers' outputs leave the channel. The delta filter runs on each bank's SRAM output ahead of both registers, so each holds the four effective bits beside the record.

=====================  =====================================================  ====
Register               Contents                                               Bits
=====================  =====================================================  ====
step record, a pair    deltas (59:0), effective mask, accept ID (87:64)       88
slow record, a pair    record bits 98:0, effective mask                       103
=====================  =====================================================  ====

``FETCH`` therefore reads bits 127:99 of a record as 0 (see Interface, Record format, where they are written as 0 and ignored). A valid bit and a one-hot pair tag for each of the two records are registered at the same edge from the bank that was read. The write at the next edge is qualified by that valid bit and takes its data from the register that the tag names, because a pair register keeps its contents until its pair is next read for it. The context, the first-record flag and the done and error flags are registered once for each record as before. The done and error flags come from the continuation bits that each bank gives straight from its SRAM output.

In a given cycle one byte-step record and one slow record can be read, from two banks or, when the slow read is of the state that the byte step reads, from one bank whose output both registers of its pair take. If both come from one pair, they are in that pair's two registers. Consecutive records of one continuation chain may come from either pair in any order, and the tag of each cycle names its own record.

The continuation pointer and continuation bit do not wait for the pair registers. Each bank gives its pointer field and its continuation bit (11 wires) straight from the SRAM output to the bank address logic, which is the same-cycle path of the continuation described above. The start chain's pointer is taken from the SRAM output the same way, so a start chain still takes two cycles a record.

The write-back (edge 4) selects each record from the two pairs' registers by its tag, once for the step record and once for the slow record, and sends each on a record bus to every context: the deltas, the effective mask and the accept ID (88 wires), and for the slow record the first-record flag. A context is written by at most one record a cycle, because its start chain ends before its first byte step can issue. It takes the record of its own write enable, decodes the deltas into its own 32 entries (the first start record also fills every other entry with the start state that the context holds), and compares the accept ID against its own best. So about 180 wires and one write enable a record for each context reach the contexts, where the earlier walker decoded each record once and sent 32 entry enables and 32 entry values of each record to every context, 704 wires across the whole band. That walker had 1,968 nets across the middle of the band against about 1,500 tracks (run record "Routability of the walker on M2 to M5"). The decode in each context costs cells: at 6 contexts it replaces two shared decodes and a two-way select in front of each of the 1,920 table bits with six decodes (see Sizing for the counts after synthesis). A shared decode of each delta's class to one-hot with a select in each context would send 168 wires a record, but would put an eight-way select in front of every table bit.

The contexts' writes are decided as before: a record is written into the context that it names, its deltas in order, with the last delta written for a class winning.

A walk starts when its dispatch arrives. The context fetches the start state's record and its continuations through the banks' slow port (see Bank priority), and the first record also sets every table entry to the start state. A start chain takes two cycles a record, and an issue slot only where a record has waited four cycles for its bank. The first byte step can issue once beat 0 has arrived and its first class word has been read, about ten cycles after the dispatch's arrival at the walker. Once every beat of the walk has arrived, the context raises its result at the edge that writes the walk's last record (edge 4 of its last byte step, or later for continuations), together with the best accept ID.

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
context tables         walker  32 entries of 10 bits for each context                1,920 at 6 contexts
=====================  ======  ====================================================  ===============

The SRAM read data is valid in the cycle after an enabled access and undefined after a cycle without one, and every unit registers what it needs from it. A read in the same cycle as a write to the same address returns the old word.

Flow cache
----------

A way hits when it is valid and its tag and profile equal the header's. A hit touches the way in the set's tree pseudo-LRU, and so does a fill write. A sweep write clears the set's three bits.

The cache SRAM port is given, highest first, to the lookup read, the fill writer's write, the sweep write and the fill writer's read. A lookup of a disabled profile reads nothing, and neither does a lookup while a sweep is pending, so those cycles are free for the fill writer and the sweep. The fill writer takes one fill at a time in three steps: it reads the set, registers the read word and merges its way into it, then writes the word when the port is free. It writes the way that already holds the tag, or else the pseudo-LRU victim, even when another way is empty. The victim is taken at the merge and the pseudo-LRU bits move one cycle after the write. A set never holds one tag twice, and an assertion in the cache RTL checks this at every lookup and merge. A lookup that reads a set between a fill's read and its write may miss on a tag that the fill is about to write, which costs one extra walk and no wrong result.

The fill queue holds 8 fills (set, tag, profile and result, 60 bits each) in arrival order. Misses come at most once in four cycles and the fill writer takes three cycles a fill, so the queue only has to absorb bursts of walk results. A fill that finds the queue full is dropped and counted in ``FILL_DROPS``. The key is copied into the fill queue from the reorder buffer when the result arrives, because the slot can be retired and reused by another flow before its fill is written.

Flush
~~~~~

A ``FLUSH`` write reaches the cache as a one-cycle pulse, and the cycle of that pulse is the flush cycle. The outcomes at the ports are given in Interface, Flow cache. The rules behind them were settled with the pipeline model (see Verification):

* The lookup reads the set in the cycle of its key message and compares in the next. A lookup that compares in the flush cycle misses and is marked not to be filled, because it was looked up before the write. A lookup whose read is in the flush cycle counts as looked up after the write. It misses, and its fill waits in the fill queue until the sweep has ended.
* Every miss in flight and every fill in the fill queue or the fill writer at the flush cycle is marked not to be filled, and the writer drops it without using the port. A fill write issued in the flush cycle itself goes ahead, and the sweep clears it.
* The sweep starts once the fill writer is empty, at most two cycles after the flush cycle, and writes set 0 to 255 in consecutive cycles. No lookup reads the SRAMs meanwhile, because every lookup is forced to miss.
* A flush written while another is pending or sweeping does not restart the sweep, but it marks the misses in flight and the queued fills again. Without that, a result walked between the two writes would enter the cache after the second one.

These rules make the flush exact. Without the forced misses, a header could still hit an old entry in a set that the sweep had not yet reached. Without the marks, a fill that read set 0 before the sweep could write an old way back after it, since it writes the whole word.

Reset sweep
~~~~~~~~~~~

Because the cache SRAMs have no reset, the core reset starts the same sweep, and the top holds ``header_enable`` low, and with it ``hdr_ready``, until it ends. ``SWEEP_BUSY`` reads 1 meanwhile. The sweep takes 256 cycles from the cycle in which the top's logic leaves reset, and ``header_enable`` passes two front registers on its way to ``hdr_ready``.

Reorder buffer and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer has one entry per slot and is a ring in step with the front's slots. The lookup writes each entry at edge 5 with the result of a hit or a disabled profile, or with the fill key of a miss. A walk result, registered at the top's boundary, copies the key into the fill queue and then replaces it in the entry. Its slot is registered already decoded, one bit an entry, so that no decoder stands in front of the key read for the fill queue. For the same reason the output register keeps a one-hot select of the head slot beside the head pointer, which turns by one entry with each transfer. Results leave from the head in header order. The output register loads only when it was empty at the start of the cycle, from the head entry or, for a hit or disabled header of the head slot, from the compare stage directly. So one cycle passes between a transfer and the next load, and ``res_ready`` drives only the valid bit, the head pointer and the retire register.

The dispatcher follows the ring behind the lookups. It passes over hits and disabled headers and waits at a miss until a walker has a free context, which keeps misses in header order without a separate miss queue. The miss goes to the lowest free context of the walker with the most free contexts (the lowest-numbered walker on a tie), counted from the free masks of the cycle before. The dispatcher waits one cycle after each dispatch so that the count includes it, so it sends at most one dispatch every two cycles, which is twice the header rate. A walk result frees its context in the free mask one cycle after it reaches the top.

The walk and its bounds
-----------------------

The walk is given in Interface, Walk. A context starts a header by writing the start state into all 32 table entries and fetching the start state's record and its continuations. The result of the walk is the largest accept ID of every record that it read, or 0.

A well-formed state has at most eight records (32 classes at four deltas a record) and needs at most seven continuation records. A scan of at most 64 bytes needs at most eight beats. Either bound can be broken by a table or profile error, for example a continuation that points to its own state or a scan longer than 64 bytes. An eighth continuation record within one state entry, or a beat 7 without last, ends the walk with result 0, sets ``WALK_ERROR`` in the walker's ``STATUS`` and counts in ``ERRORS``. Without the bounds, a self-looping record would hold its bank every cycle and stop every context of the walker, and the head of the reorder buffer would never advance.

Beats and credits
-----------------

The partition interfaces have no backpressure. Every receiver takes every message, because every sender holds credits for the space at the receiver, and the space is derived from ``CONTEXTS``.

The front pushes beat 0 behind each dispatch, and beat 1 only when beat 0 is not the last. A context asks for beat ``k+2`` once the step of the last byte of beat ``k`` has gone to the banks and beat ``k+1`` has arrived without last. It never asks beyond beat index 7. So at most two beats of each context are requested or in flight, and a context holds at most two beats in its buffer. A context returns its result only after every beat sent or requested for its walk has arrived and been discarded. An aborted walk therefore never leaves a beat in flight that the next header in that context could take for its own, and the top can dispatch to the context as soon as the result arrives.

=========================  ========  ===============================  ===============  =========
Queue or field             Level     Size                             At 6 contexts    At 10
=========================  ========  ===============================  ===============  =========
dispatch queue             front     ``TOTAL_CONTEXTS``               24               40
beat request queue         front     ``2 x TOTAL_CONTEXTS``           48               80
own beat requests          walker    one a context                    6                10
own results                walker    one a context                    6                10
beat buffer                context   2 beats                          2                2
free-context mask          top       ``CONTEXTS`` bits a walker       6                10
context field              all       4 bits                           4                4
=========================  ========  ===============================  ===============  =========

The front's queues hold every dispatch and beat request that the credits allow, and a push into a full queue would be dropped. A context holds its own unsent beat request and its result in registers, and a round robin in each walker offers one of each to the west merge. The context field is 4 bits for every accepted value, because 3 bits would alias contexts 8 and 9 onto 0 and 1.

Dispatches, beats and configuration requests travel east. They enter a walker on its west edge through one register, which both feeds the walker's own use and drives the east edge, so what is not for that walker leaves one cycle after it entered. The chain wire crosses the walker between that register and the east port. Beat requests, results and configuration responses travel west the same way, the east inputs going straight into the west output register. At each westward merge the through traffic always goes first, and the walker's own messages wait in its registers. The wait is bounded because the traffic from the east is bounded by its credits. East of walker 0 at most 54 messages can be outstanding at 6 contexts (36 beat requests and 18 results), and a context makes a new request only after a beat has come back and been used. A configuration response waits in a one-entry register, since only one configuration request is open at a time.

The chain link's through traffic (about 250 wires each way between the west input register and the east port, and back) crosses the walker's band on the partition's layers. Before routing, ``make band-crossings`` counts the nets across every vertical cut of the band, 5 um apart, on the placed walker, and fails where a cut carries more than the band's horizontal tracks less the global router's stock reserves (M2 0.40 and M4 0.25, 1,758 tracks over the band's 58.8 um). The through traffic stays in the walker while that count passes. Carrying it on M6 and M7 over the walker instead, with a register in each channel, would move the westward merge into the channel, which needs either backpressure or an unregistered walker port (see Interface, Partition ports), and adds a register a hop to every walk's gap, so it would need its own review and a throughput run at 5 contexts.

Round trip of a beat request from walker 3, counted in edges from the context's request register (register counts of the RTL):

=========================================================  =====  ==========
Step                                                       Edges  Cumulative
=========================================================  =====  ==========
walker 3's west output register                            1      1
walkers 2, 1 and 0, one register each                      3      4
front's boundary register                                  1      5
front's beat path (edges 1 to 9 of Front pipelines)        9      14
walkers 0, 1 and 2, one register each                      3      17
walker 3's input register, then the context's beat buffer  2      19
=========================================================  =====  ==========

That is 19 cycles when no other job waits in the front. A context asks for beat ``k+2`` while it still holds the 8 bytes of beat ``k+1``, which take it at least 32 cycles at four cycles a byte, so beats do not stall a walk in steady state.

Bank priority and the live continuation chain
---------------------------------------------

Each bank SRAM takes one access a cycle. Byte steps read through the fast port, and start-record fetches, their continuations and register-port accesses (``COMMIT`` and ``FETCH``) share one slow request register. The requests for a bank are served in this order, highest first:

1. a continuation record of a byte step
2. a slow request that has waited four cycles for its bank, which takes the bank from a new byte step (that step is cancelled and its context stays eligible)
3. the first record read of a new byte step
4. a slow request that has not waited four cycles

A slow read of the very state that a byte step reads in the same cycle shares that read, so it neither waits nor cancels the step. Many byte steps read the start state, which makes this the common case of a start fetch.

The slow register itself is loaded, highest first, with a start continuation, a register access that has waited four cycles for the slow register, a start fetch (the contexts take turns) and a register access. A start chain therefore keeps the slow register until its last record, and a register access that has waited four cycles goes ahead of new start fetches.

A byte step would miss its fixed latency if its continuation records had to wait for a bank, and continuations of several chains can pile up. So at most one byte-step continuation chain is live in a walker at a time. While any byte step of the walker still has continuation records to fetch (known from the continuation valid bit in the cycle in which the record appears on the SRAM output), the first bank read of every other byte step in that cycle is cancelled. The cancelled context stays eligible and can issue again two cycles later. Slow requests yield to the live chain. A slow request that cannot go keeps its state number in the slow register, because a start continuation's pointer exists on the SRAM output for one cycle only. A byte-step chain ends within seven continuation records, so an aged slow request waits a bounded time.

For example, context A issues a byte step whose first record has a continuation, and context B issues in the next cycle. A's record appears on the SRAM output in the cycle in which B's first read would be sampled. A's continuation is sampled instead and B's read is cancelled. B issues again two cycles later. A's loop is five cycles for that byte (four plus one continuation) and B's table is left unchanged.

Each byte-step continuation record therefore costs one issue slot of its walker. With one continuation record in five byte steps, a walker makes at most 5 bytes in 6 cycles (0.83 bytes a cycle, 3.3 for the four walkers). The sustained workload's table has no continuation records, and a separate run with continuations reports its own figure. A start chain takes an issue slot only when one of its records has waited four cycles for its bank.

Throughput
----------

Each walker issues at most one byte step a cycle, and four walkers step at most four bytes a cycle. A context issues at most once in four cycles because of its four-edge loop, and at least four eligible contexts are needed to fill every issue slot. With six contexts a walker has two spare contexts, which in most cycles cover contexts that are not eligible at the start of a walk, after a cancelled issue, or while a finished walk waits for its result to leave and for the next dispatch.

Headers come at most once in four cycles, and the walkers can only be kept busy by scans of at least 16 bytes on average.

The figures below are those of the committed workload case, 720 headers on the reference model's plain table of 18 states (5, 4, 4 and 5 in the four banks) from the case generator's fixed seed. On the RTL at ``CONTEXTS`` 6 it makes 3.988 bytes a cycle, 4.006 at 5 and 3.983 at 10 (``make sim-contexts`` at commit 0473b51, with the beat path one edge longer), where it made 4.011, 4.004 and 4.025 at commits 031cfc8 and 4d1a272. A least-squares fit of the scan bytes returned against the result cycles over the same window (from a copy of the bench that prints each result's cycle) gives 3.999, 4.003 and 3.991 bytes a cycle at 5, 6 and 10 contexts, against 3.999, 4.006 and 3.986 before, and the whole workload ends 18 to 36 cycles earlier than before. The window's ends fall on result boundaries, so the figure moves with the table and the header stream. On 200 random tables of 64 states, 16 in each bank, with no continuation records (100 compiled from random patterns, 100 drawn record by record with up to four deltas to random states) and the same 720 headers the figure ranges from 3.971 to 4.013 at ``CONTEXTS`` 5, from 3.967 to 4.043 at 6 and from 3.885 to 4.097 at 10. With 2,160 headers it ranges from 3.978 to 4.003, 3.991 to 4.010 and 3.971 to 4.038 (``make sim-workload-spread`` at commit c50dbaf).

Counting bytes gives the figure a floor. In a window of ``W`` cycles the four walkers step ``4W - E`` bytes, where ``E`` is the number of issue slots that they leave empty. A slot is left empty in a cycle in which no context of a walker can issue, which needs fewer than four of them able to step, or when a start fetch that has waited four cycles for its bank cancels a byte step. Each byte stepped in the window belongs to a result inside it or to a walk whose result has not left by its end. Those walks hold at most 63 slots, because the slot of the window's last result is not yet free, so they have stepped at most 2,016 bytes. A header needs a free slot, so of ``N`` headers at least ``N - 64`` results leave before the last header is taken, and the window returns at least ``B = 32(N - 320)`` bytes. The figure is therefore at least ``4B / (B + 2016 + E)``. With no empty slot that is 3.455 at 720 headers and 3.867 at 2,160, at ``CONTEXTS`` 5, 6 and 10 alike, and each empty slot lowers it by about 0.0002 at 720 headers and 0.00006 at 2,160. A start fetch cancels at most one step, and at most ``B / 32 + 63`` walks start in the window. So where every walker has a context that can issue in every cycle, the figure is at least 3.351 at 720 headers and 3.750 at 2,160.

No bound on the cycles in which a walker has no context that can issue follows from the design's rules, so no figure is known that every workload of the shape meets. How many contexts of one walker are between walks at the same time depends on the table and the header stream. A context spends about 30 cycles between its last byte step and the first of its next walk, for its result, the next dispatch and the start fetch. The oldest-walk issue order spreads the ends of walks out, but not always far enough. In the committed case at ``CONTEXTS`` 6, three walks of walker 0 end within 11 cycles of each other, and the walker leaves 5 slots of the window empty. On the 200 random tables ``E`` is at most 58 at 720 headers and 359 at 2,160 (0.45% and 0.61% of the window's slots, both at ``CONTEXTS`` 5), and the floor with each run's own ``E`` is at least 3.442 and 3.845. Of those slots, the cycles without an issue number at most 41 and 180 at ``CONTEXTS`` 5, 9 and 31 at 6, and 0 and 3 at 10. The rest are cancelled steps. Because the walkers step at most four bytes a cycle, a figure above 4.0 comes from bytes of the window's results that were stepped before it starts. At 6 and 10 contexts the committed case's figure is below the target, although its rate did not fall.

Register bus
------------

The top's register block turns the ``reg_clk`` handshake into one core-domain request at a time on ``config_`` (a ``config_valid`` pulse). The top answers its own region, unused regions and reads of region ``0x6`` itself. The front takes region ``0x1`` only, and walker ``n`` takes region ``0x2+n`` and writes of region ``0x6``. Every request that reaches a partition is answered with one ``config_response_valid`` pulse (with read data for a read, 0 for a write) once it has been carried out. A region ``0x6`` write is answered by each of the four walkers, and the top waits for all four before it acknowledges. Walker 0's configuration ports connect to the top directly, by wires over the front.

A ``COMMIT`` or ``FETCH`` waits for its bank under the priority above, and a ``CLASS`` access for the class map. Each is carried out between bank or class map reads, and a walk sees either the old or the new record or class word, whole. The other walker registers answer at once.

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

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each is synchronized by a two-stage ``sync_cell`` chain into its own domain and is a synchronous reset from there on. The top's own core logic takes the synchronizer's output. Each partition gets a register of it next to its ``rst_n`` pin and registers it again at its boundary. The top's own core logic therefore enters and leaves reset at the third or fourth ``clk`` edge after ``rst_n`` changes at the pin, and each partition two edges after that. The front also takes its ``rst_n`` pin straight into the ``hdr_ready`` register, so that ``hdr_ready`` is low in the first cycle in which the front is held in reset. The core reset synchronizer's output, not the pin, is synchronized into ``reg_clk`` (``core_running``), so the register side never sees the core leave reset before it has. Flops have a synchronous reset only where they need one, and pure datapath registers have none. No ASAP7 scan flop has an asynchronous reset.

What each reset clears is given in Interface, Resets. A reset of one domain alone works as follows.

**Core reset alone.** The top's core logic, the front and the walkers are reset, and all headers and results in flight are lost. The register side keeps its state. When it sees the core reset through its synchronizer it withdraws its request to the core, and a request that was open is acknowledged with read data 0 once the core has left reset and the link is idle, with ``REQUEST_LOST`` set. ``REQUEST_LOST`` is kept on the ``reg_clk`` side, where the core reset does not clear it. It is cleared only by ``reg_rst_n`` or by writing 1 to it. After its reset the core takes a request only once it has seen the request line low, so a request that was open across the reset is never carried out twice, however long the register side takes to withdraw it.

**Register-side reset alone.** Only the ``reg_clk`` side of the register block is reset. The core keeps running traffic. If the core had already started the request, it completes it and raises its acknowledge, the register side drops its request line on that acknowledge, and it starts no new request until its synchronized copy of the acknowledge has fallen. The stale acknowledge is never taken for a new one. ``reg_ack`` falls once the synchronized reset arrives and stays low until the reset has ended. A started request that the host still holds is not started again. Once the core has finished it and the reset has ended, it is acknowledged with read data 0 and ``REQUEST_LOST`` set. ``REQUEST_LOST`` is cleared by the reset and set again by such an answer.

No port accepts a transfer while the logic behind it is in reset. ``hdr_ready`` is held low by the front's reset and then by ``header_enable`` until the sweep ends. The partitions leave reset two cycles after the top and the sweep lasts 256 cycles, which keeps every header and dispatch away from a partition that is still in reset. A register request reaches a partition only after the register side has seen the core reset synchronizer's output go high through its own synchronizer (at least 4 ns) and the request has passed the core's synchronizer and the configuration bus (at least 4 ``clk`` cycles), by which time every partition has left reset.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths of Interface, Resets follow from the synchronizer depths and the register handshake. We take the worst case in which the first edge after an assertion or release is missed or goes metastable, with ``T_clk`` = 1.111 ns and ``T_reg`` = 4.0 ns.

For ``rst_n`` two conditions must hold:

* Every core flop must see at least one cycle of reset. A low pulse of length ``L`` spans at least ``L / T_clk`` rising edges, of which one may be lost to metastability, and the registers to the partitions delay the pulse without shortening it. This needs ``L >= 2 T_clk`` (2.2 ns).
* The register side must see the core reset, so that it withdraws its request and answers it with ``REQUEST_LOST``. If it missed the reset, the core would wait for the request line to fall and the register side would wait for the core, for good. The core reset synchronizer's output is low for at least ``L - T_clk``, and the two-stage ``reg_clk`` chain catches it for certain when that is at least ``2 T_reg``. This needs ``L >= 2 T_reg + T_clk`` (9.1 ns).

The specified 8 ``reg_clk`` cycles (32 ns) leave about 23 ns of margin, and the cache sweep needs no reset length because it runs after the release. The request line needs no condition of its own, because the core waits for it to fall after the release.

For ``reg_rst_n`` the register side needs one cycle of reset after its two-stage chain, which by the same count needs ``L >= 2 T_reg`` (8 ns). The handshake adds nothing, because the register side waits for the core's acknowledge to fall after the reset rather than during it, and its synchronizers of the core's acknowledge and reset are not reset and keep tracking. The specified 4 ``reg_clk`` cycles leave two cycles of margin.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns (100 MHz) under their own names, ``scan_en`` is 1, and every clock gate is open through its ``test_enable``, which ``scan_en`` drives. Scan is full scan. Each partition has 4 chains and the top 5. Chains 0 to 3 hold ``clk`` flops. Each of them runs from the top's ``scan_in`` through the front and the four walkers, west to east, and then comes back from walker 3 through the top's own flops to ``scan_out``. Chain 4 holds the ``reg_clk`` flops of the register block. No chain mixes the two clocks, and no lockup latch is needed. The RTL carries the scan ports at every level with ``scan_out`` at 0, and the flow stitches each level's own flops after synthesis. The top's RTL also carries the links between the partitions (``scan_in`` to the front, and each partition's ``scan_out`` to the next one's ``scan_in``). We keep them there so that every partition input of the top's netlist matches the RTL in the equivalence checks, and the flow rewires only the top's own flops and ports. The ``scan`` ports are on the west edge, so the return from walker 3 crosses the strip once, and it takes the reset registers in the channels on its way. A ``clk`` chain holds 6,913 to 6,915 flops on the placed strip and the ``reg_clk`` chain 92 (run record "Scan shift simulation of the placed levels"), so a ``clk`` chain shifts in about 69 us.

Floorplan
---------

The die is a strip between the header parser to the north and the policy and action engine to the south. From west to east it holds the top's own column at full height, the front with a band of 22 rows (5.94 um) along its north edge for the top's header port buffers, then walkers 0 to 3, each behind a channel. The channels are 10.37 um wide (12 um at most) and hold the top's clock buffers, the chain wires, the reset registers and tie cells. No channel separates the top's column from the front, because the column is top-level area itself.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the frozen netlists. It is a 5:1 strip on the 0.27 um row grid, in which each partition and the top's own column start at 53% utilization (standard cells, tap cells and macros over the core area), with every flop counted at scan-flop area (0.365 um2).

==============  ==================
Die             736.992 x 147.150 um
Die area        108,448 um2
Core rows       537 (144.99 um), with 4 rows of margin at the north and south edges
Ratio           5.008 to 1
==============  ==================

The project's sizing script (``flow/sizing.py --outline``) finds the row count whose strip comes nearest to 5:1 and writes every level's width into its settings. A partition's core is the top's core height less a margin of 1.08 um at each edge, and the front's is also less the header band. Tap cells are counted as the level's last placement holds them, scaled to the new rows. The counts are those of the frozen netlists after synthesis, without the buffers and repair cells that placement adds.

===========  ======  ======  ===========  ===========  ===========  =====  ===========  ===========  ===========
Level        Flops   Logic   Flops        Logic        Macros       Taps   Core height  Core width   Width in the
                     cells   (um2)        (um2)        (um2)               (um)         (um)         strip (um)
===========  ======  ======  ===========  ===========  ===========  =====  ===========  ===========  ===========
walker       4,144   16,733  1,510        1,735        5,969        2,628  142.83       123.12       125.28
front        5,133   21,087  1,871        2,338        3,112        1,643  136.89       101.95       104.11
top column   6,038   15,381  2,201        1,653        2,809        2,899  144.99       88.13        88.13
===========  ======  ======  ===========  ===========  ===========  =====  ===========  ===========  ===========

The macro footprints are those of the kit's abstracts (256x128 is 16.72 by 84.0 um, 64x256 is 33.25 by 46.8 um, 256x32 is 8.36 by 42.0 um). The plan's estimate was a strip of about 700 by 140 um from about 21,000, 18,000 and 14,000 cells in a walker, the front and the column. Before the freeze the strip was held at 140 um and came out 781.92 um wide (5.6 to 1). At 147.15 um the band above the walker's banks is 7 um taller, which gives its horizontal wiring 14% more tracks.

==============  ====================  =========
Region          x (um, core)          Width
==============  ====================  =========
top column      0 to 88.13            88.13
front           88.13 to 192.24       104.11
channel         192.24 to 202.61      10.37
walker 0        202.61 to 327.89      125.28
channel         327.89 to 338.26      10.37
walker 1        338.26 to 463.54      125.28
channel         463.54 to 473.91      10.37
walker 2        473.91 to 599.19      125.28
channel         599.19 to 609.55      10.37
walker 3        609.55 to 734.83      125.28
==============  ====================  =========

Sizing
~~~~~~

The outline holds the netlists of the freeze. The walker's RTL has changed since, and its netlist after synthesis (``make synth-dfa_walker``) is counted here as in the outline's table, with the frozen walker's 2,628 taps and its core of 123.12 by 142.83 um.

================================================  ======  ======  =======  =======  ============  ==============
Walker netlist                                    Flops   Logic   Flops    Logic    Utilization   Core width at
                                                          cells   (um2)    (um2)    on the        53% (um)
                                                                                    frozen core
================================================  ======  ======  =======  =======  ============  ==============
frozen (ab90f95, again at 7edf918)                4,144   16,733  1,510    1,735    52.8%         123.12
pair records, decode in each context (3aec99b)    4,335   22,669  1,580    2,325    56.6%         131.76
================================================  ======  ======  =======  =======  ============  ==============

The pair registers and their tags add 191 flops. Nearly all of the 5,936 added logic cells are in the contexts: synthesized alone, a context has about 1,480 cells more than before (its delta decode, its select of the step or start record and its accept ID compare), six times over, less the two shared decodes that are gone. The outline has not been run again for this netlist, so the walker now starts at 56.6% on the frozen core.

The front's beat server split its gather after the freeze. Its netlist is counted in the same way, with the frozen front's 1,643 taps and its core of 101.95 by 136.89 um.

================================================  ======  ======  =======  =======  ============  ==============
Front netlist                                     Flops   Logic   Flops    Logic    Utilization   Core width at
                                                          cells   (um2)    (um2)    on the        53% (um)
                                                                                    frozen core
================================================  ======  ======  =======  =======  ============  ==============
frozen (ab90f95, again at 7edf918)                5,133   21,087  1,871    2,338    52.8%         101.95
split gather, lane registers (0473b51)            5,276   20,721  1,923    2,319    53.0%         102.38
================================================  ======  ======  =======  =======  ============  ==============

The two 64-bit lane registers and one register of the beat's walker, context, index, count, last and valid add 143 flops, and the front has 366 logic cells fewer, since the two 32-to-1 selects take less logic than the single 64-to-1 select. Synthesis shares about 80 gates that predecode the low bits of the byte indices between the two lanes, so their outputs reach both lanes beside the 56 index and valid wires.

The top's reorder buffer now registers the walk result's slot as a one-hot select, and the output register keeps one for the head slot (section "Reorder buffer and dispatch"). Its netlist after synthesis (``make synth-dfa_top``, ``flow/sizing.py dfa_top``) is counted in the same way, with the column's 2,832 taps.

================================================  ======  ======  =======  =======  ============  ==============
Top netlist                                       Flops   Logic   Flops    Logic    Utilization   Core width at
                                                          cells   (um2)    (um2)    on the        53% (um)
                                                                                    frozen core
================================================  ======  ======  =======  =======  ============  ==============
frozen (ab90f95, again at 7edf918)                6,038   15,381  2,201    1,653    52.8%         88.13
one-hot result and head selects                   6,160   15,462  2,245    1,653    53.2%         88.56
================================================  ======  ======  =======  =======  ============  ==============

The two selects add 122 flops (64 for each, less the result slot's 6) and 81 logic cells, and the logic area rounds to the same 1,653 um2. The column keeps its frozen width.

Macro placement
~~~~~~~~~~~~~~~

Every SRAM abstract has all its pins on its west edge in R0, with the read data at the south end and the address and controls at the north end. Orientations are chosen so that pins face the logic that uses them.

* **Top.** The two cache SRAMs stand as a facing pair in the north-east part of the column, next to the front's key pins, with a pin channel of 12 um between them that holds the tag compare. Cache A, the western one, is in MY (pins east) and cache B in R0 (pins west). Their read-data pins are at the south end, toward the reorder buffer and output register below them. The register block stands at the west edge, and the reorder buffer and output register under the result pins on the south edge.
* **Front.** The two staging SRAMs stand one above the other against the core's east edge, two halos apart, both in MX, so that their pins face west onto the logic and their read data is at the north end. A 64x256 has 523 pins on its 46.8 um edge, one on every M4 track, and as a facing pair the two edges had to share the vertical tracks of one 12 um channel. Stacked, each pin leaves on its own M4 track, and the global route overflow fell from 23,898 to 1,228 (run record "Routability of the front and its staging SRAMs").
* **Walker.** Two banks of 84 um cannot stack in the walker's height, and the four banks stand in two facing pairs along the south part of the walker, banks 0 and 1 in one pair and banks 2 and 3 in the other. Each pair has a 12 um pin channel for its own banks' wires, under a soft placement blockage. The west bank of each pair is in R180 and the east bank in MX, so that the read-data pins lie at the north end, next to the band of context tables above the banks. The west pair stands 5.4 um from the core's west edge and the east pair against its east edge, and the class map (MY, pins facing east) stands between them at the south edge, two halos from the west pair. The rows below the band outside the channels are removed, the column between the pairs above the class map included, because a cell there could reach its pins only across a bank. With those rows in place the placer stood each pair's record selects above the class map, and their read data crossed the inner banks (run record "Partition routing after the RTL changes").

The band above the banks is 56.7 um high on the frozen outline (49.7 um before it) and holds the context tables. Below the top of the banks the walker has horizontal tracks only in the pin channels, so every net that joins its two halves crosses in the band. The plan counted about 340 such wires. With both pairs back to back at the east end, the placed walker at 6 contexts had 1,968 nets across the middle of the band, against about 1,500 tracks once the routing reserve is kept, and global routing overflowed by 38,712 (run record "Routability of the walker on M2 to M5"). With a pair at each end the count over a pair is 839 to 1,852 nets. The staging register's write data feeds all four banks and the record selects take all four banks' read data, and the router drew those wires across the banks between the channels. A buffer for each pair on the write data takes it out of the channels first, and each pair's record registers (see Bank pairs and the table write-back) stand at the mouth of its channel, so that only their outputs cross the banks' neighbourhood; in the earlier walker a buffer at the channel's mouth on each read bit stood in for them. With these and routing reserves of 0.15 on M2 and 0.05 above, the overflow at placement is 2,622, over the east pair's west bank.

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

The trunk has one buffer above the column's east edge and one in each channel, each driving the partition east of it and the next buffer. The top's own registers hang on a tree of their own from the first trunk buffer. Every register of the strip is balanced to one arrival: a partition's registers count one clock-tree path after its ``clk`` pin (the mean of the shortest and longest path that its timing view gives), the top's at the leaves of its tree. The trunk reaches the far walker last, so the drop to each nearer partition and the root of the top's own tree are padded with buffers until each lies within 10 ps of the latest. In an early run on views from the partitions' trees before routing, the far walker's pin was at 676 ps and the front's at about 450 ps at the slow corner, and after padding every partition's registers and the top's ungated ones stood within 6 ps of 965 ps (the top's gated ones at 999 ps). One walker abstract with one set of port budgets then serves every position. Flat timing reports the skew left on each partition link at both corners. Flops and clock buffers are LVT. The ``clock_gate`` wrapper names the kit's RVT gate (``ICGx1_ASAP7_75t_R``), which the flow maps to the LVT one (``ICGx1_ASAP7_75t_L``).

Inside each level the tree builder pads the flops outside the clock gates to match the gated branches, and the flow then makes three corrections before timing repair. A chain of the builder's delay buffers is shortened while the free flops are later than the gated ones by more than half a buffer. Each SRAM clock pin gets a buffer of its own, tapped from the tree level that clocks it at least 50 ps (slow corner) ahead of the mean free flop, so that the SRAMs' 50 ps hold needs no buffers on their inputs. The scan chains are reordered by clock leaf, keeping their flops, so that neighbours on a chain share a clock edge. On the front these took the hold-violating endpoints after the tree from 4,058 to 1,228 and the cells from 33,386 to 29,655.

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
* **Result outputs.** 1,111 - 550 - 30 = 531 ps from the output register to the south pins, which is why the register sits under them. ``res_ready`` has the same 531 ps, which is why it drives only the output register's valid bit, the head pointer and the retire register. The next result must already be waiting in a register.
* **Register port.** 4,000 - 1,800 - 30 = 2,170 ps both ways, which the register block at the west edge meets easily.
* **Scan.** 10,000 - 2,500 - 30 = 7,470 ps on every port in ``shift``.
* **Walker loop.** Each of the four loop cycles has 1,081 ps after uncertainty. The hardest is the continuation path, from the bank SRAM's output through the pointer select, bank decode and cancel logic to the next bank's address. The SRAM's access of 218 ps and setup of 50 ps leave about 813 ps for logic and wire (estimate, from the kit's typical-only SRAM model). A continuation from one pair to the other runs from the read-data pins at the north end of a bank up into the band, across about 72 um between the channels and down the far channel to the address pins at the south end, about 170 um of buffered wire; within one pair it runs about 62 um down the channel. The write-back at edge 4 runs from a pair's record register through the pair select and the record bus (up to about 100 um) into a context, and there through the context's select of the step or start record and the delta decode into an entry's clock gate and data, or through the accept ID compare into the best register's clock gate. At placement the worst walker path is not this one but the scheduler's choice of the next byte step, with +0.115 ns at 6 contexts (run record "Placed cell counts for the choice of CONTEXTS", ideal clocks and estimated wires).
* **Hit path.** Edge 3 to 4 has the same 218 ps SRAM access, then a 28-bit compare of four ways and the result select, which leaves about 800 ps (estimate).

Partition port budgets come from the routed top (``make budgets-from-top``): each link is timed there with the partitions' slow timing views, and for each port bit the project's budget script takes the partition's own delay from its view (setup arc or clock-to-output, counted from the mean clock-tree path) and the link's worst slack over the instances. The delay outside a bit is the cycle less its own delay and its slack; a group's budget is the longest outside delay of its bits plus half of the group's smallest slack. Three budgets worked by hand, with the figures of the fourth top pass timed with the changed walker's views (the budget files name the top's stamp and the views' content stamps):

* **One header bit.** ``hdr_data[66]`` into the front: its own delay inside is 158.6 ps and the top times its link (400 ps outside the strip, then about 75 um of the top's band to the front's north edge) with 261.6 ps of slack. Outside it: 1,081 - 158.6 - 261.6 = 660.8 ps. The group's smallest slack is 227.2 ps (``hdr_data[179]``), so the budget is 660.8 + 227.2 / 2 = 774.4, written as 775 ps, which leaves 1,081 - 775 = 306 ps inside for a bit that needs 158.6.
* **One beat on the chain to the far walker.** ``west_beat_data[58]`` into walker 3, from walker 2's ``east_beat_data[58]`` register across the 10.6 um channel: 162.4 ps inside and 361.2 ps of slack, the least of the four positions, so 1,081 - 162.4 - 361.2 = 557.4 ps outside (walker 2's clock to output, the channel and the clock skew between the two walkers). The group's smallest slack is the same bit's, and the budget is 557.4 + 361.2 / 2 = 738 ps.
* **One result back.** ``east_result_valid`` into walker 0, from walker 1's ``west_result_valid``: inside it runs through the westward merge to the accept register and every context's result register, 615.3 ps, and the link has 321.8 ps of slack, so only 1,081 - 615.3 - 321.8 = 143.9 ps lie outside (walker 1's clock to output of 161.7 ps from its registers' mean arrival, less the earlier clock of the nearer walker). Its budget is 143.9 + 321.8 / 2 = 305 ps. Taken with the other chain inputs from the east, whose paths inside end at one register and whose outside delays are longer (up to 438.4 ps, at ``east_result_accept[14]``), the group's budget would be 600 ps, which leaves 481 ps inside, 134 ps short for this bit; so the valid bit has a group of its own on both sides: ``west_result_valid`` gets 597.5 + 321.8 / 2 = 758 ps (walker 1's own 161.7 ps leaves 597.5 ps for the link and the merge behind it).

The SRAM models' hold time of 50 ps is met by clocking the SRAMs early (see Clock structure) rather than by buffers on their inputs. SLVT is only used by repair where a path needs it. The walker loop is the path most likely to press against the SLVT cap. Partition port budgets are derived from the floorplan by the project's budget script and written into each partition's constraints, and the hand-off table gives each port's flat slack beside its budget.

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
``test=latency``            hit latency, loop cycles a byte, and the loop over a short last beat in each
                            context of every walker, stepped once the walks in lower contexts have ended
``test=resets``             each reset at its minimum length, alone and with the other, from a random start
                            state and in mid-traffic, with an access in the first cycle after it ends
``test=chain_burst``        every context of every walker starting together, with bursts at every westward
                            merge, start and byte-step records with every class in every delta place, and
                            records in every bank that name one class two to four times, within and past
                            the delta count
``test=bounds``             a self-looping continuation, a chain of nine records, a multi-hot class word, a
                            scan longer than 64 bytes, a profile cut from 24 to 16 bytes while walks in every
                            context run, and ``FIELD0`` rewritten between 5 and 20 bytes around the beat
                            jobs of each dispatch
``test=front_full``         all 64 slots in use, fills queued and slots reused
``test=flush``              a flush in each cycle of a fill, and lookups in the cycles around it
``test=register_reset``     each reset asserted in each cycle of a register transfer, at its minimum length
                            with the request held or dropped, a read held across ``reg_rst_n`` from before
                            its assertion or from one of its first edges, and a host slow to drop ``reg_req``
``test=table_writes``       record and class writes outside the states in use while traffic runs
``test=continuations``      a table in which a fifth of the byte steps have continuation records, chains
                            that alternate between the bank pairs, a start state that byte steps read too,
                            and ``FETCH`` of those records while their chains run
``test=sram_rewrite``       one address of each SRAM rewritten with different data and read back, and the
                            pseudo-LRU order of every cache set
``test=disabled_profile``   disabled profiles mixed with enabled ones, and a disabled profile at the head
==========================  ==============================================================================

The bench sends the ``FIELD0`` rewrites in bursts of six headers and raises the write one cycle later after the first transfer in each of 20 trials, so that it lands in every cycle around the beat jobs of some dispatch without resting on the front's latency. Since the bench cannot tell which beats a header's walk took from the old length and which from the new one, the model gives one result for each beat that may be the first served with the new length (a walk of 5 or 20 bytes for the rewrite to 20, and of 5, 8, 16 or 20 bytes for the rewrite to 5), and the result must be one of them. The counting table of that case makes each of these results tell how many bytes the context stepped. The profile cut is run in rounds in which each context in turn walks the cut profile beside walks that end about together with it, with their lengths shifted from -8 to +8 bytes, because a byte stepped from the empty beat shows in the result only while that result still waits in the walker's queue.

The front partition also has a bench of its own, which sign-off runs as an extra bench of the front and ``make sim-front`` runs alone. It drives the front's ports as the top and the walkers would and checks every beat at the east port against the model's beats: scans of 0 to 9 bytes in one to four fields and longer scans, with every header byte nonzero so that a byte past a beat's count shows, and ``FIELD0`` rewritten from 5 to 20 and from 20 to 5 bytes in each cycle from four cycles before a dispatch to 27 after it. There each beat must equal the beat of the old or of the new fields, a beat of the new fields is never followed by one of the old, and beat 1 follows exactly when beat 0 is not the last.

The reference model has limits that the test cases respect. Its expected-result record keeps the scan length in 8 bits, so it caps at 255 although a scan can reach 508 bytes. It walks every header on one set of tables, so the cases write the same tables into all four walkers, and it gives no result for a walk that reaches a class word or record never written, so the cases write every entry that a walk can reach. It takes the ``STAGE`` words as 0 after a reset and every unused register bit as 0, as Interface states, so ``FETCH`` gives bits 127:99 of a record as 0.

Sign-off is the installed ``signoff`` command, configured for each level. It checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at both corners, and the layout checks. The project's own scripts cover the rest: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across the levels (``make flat-timing``), the floorplan check (``make check-floorplan``) and the SLVT share at each level.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the flow cache and the reorder buffer. ``make model`` runs them outside CI with rumur, compiled with ``-O2 -mcx16`` and run on four threads with a limit of five minutes each, and ``make model-broken`` runs each model with one rule taken out and fails unless the model reports the matching error. Both models use ghost fields (the flow a result was walked for, whether a flush came after a lookup, a generation bit for each slot) that the RTL does not have.

The message model follows the messages between the front, the top and the walkers (header, key, lookup, dispatch, beats, beat requests, result, fill, flush and retire) with two slots, two walkers, one cache set of two ways and two flows. A message that its receiver does not expect is an error. Both halves together are too large for five minutes (about 40 million states with one context a walker, before the liveness check), so it runs in two scopes. The cache scope has one-beat scans and flush writes. The walk scope has scans of one beat, three beats and more than the bound, two contexts in walker 1 and no flush. A flush sees a walk only as a slot that waits for a result and the beat protocol never sees the cache, so the split loses nothing that is checked. The model leaves out pipeline timing, beat contents, the register bus, resets and the bank priority, and its fill queue has one entry.

The pipeline model steps the top's lookup stages, fill writer, sweep and output register one clock cycle at a time, with one set, a fill queue of two entries and only the bypass stated in this specification. Walkers are not modelled (a result may arrive in any cycle after its miss), a slot may be taken again in the cycle after its result leaves, which is earlier than the front allows, and resets and the register port are left out.

Both check that a slot and a context belong to one header at a time, that a hit returns a result walked for its own flow, that no result from before a flush write hits or stays cached after it, that results leave in header order, that a set never holds one tag twice, and that all headers can still retire (a liveness property). Their decisions are those of Flow cache, Flush, and Reorder buffer and dispatch. They found the cases below, each of which the testbench runs:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Rule taken out
     - Failing case
     - Bench run
   * - key and result copied into the fill queue
     - A fill reads its key from a slot that another flow has taken, and that flow hits with the wrong result.
     - ``test=front_full``
   * - forced misses after a flush
     - A header of a cached flow, looked up after the flush write and before the sweep, hits.
     - ``test=flush``
   * - marks on misses in flight
     - A walk that ends after the sweep fills its pre-flush result.
     - ``test=flush``
   * - a lookup comparing in the flush cycle misses
     - A lookup that read its set just before the flush write hits.
     - ``test=flush``
   * - sweep waits for the fill writer
     - A fill that read its set before the flush writes it back after the sweep.
     - ``test=flush``
   * - marks again on a second flush
     - A walk of a header looked up after flush 1 ends after flush 2 and fills.
     - ``test=flush``
   * - result only after every beat
     - A walk ends at a bound on beat 0, and its beat 1 reaches the next header of that context.
     - ``test=bounds``
   * - through traffic first at a merge
     - Two results from walker 1 meet walker 0's own, and one is lost.
     - ``test=chain_burst``
   * - a fill rewrites the way that holds its tag
     - Two fills of one flow leave its tag in two ways.
     - ``test=front_full`` and the cache RTL's assertion

The runs recorded in the model notes (rumur 2025.02.02) found no error: the message model's cache scope in 628,816 states (10 s), its walk scope in 5,427,552 states (137 s) and the pipeline model in 37,584 states (under 1 s). Every variant with a rule taken out reported its error.
