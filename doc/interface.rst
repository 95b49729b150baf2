Interface
=========

This document gives what is seen at the ports and registers of Oligoclase-DFA, at the top level and at each partition boundary. It is meant to be complete enough to write a testbench or a reference model from. Bit 0 is the least significant bit of every field. A cycle is a rising edge of ``clk`` unless ``reg_clk`` is named.

Top-level ports
---------------

Header interface (north edge, from the header parser):

=================  =====  ======  ==========================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================
``hdr_valid``      in     1       a header is offered
``hdr_ready``      out    1       the block takes the header in this cycle
``hdr_data``       in     512     header bytes, byte ``i`` on bits ``8i+7:8i``
``hdr_profile``    in     4       profile that selects key and scan fields
``hdr_seq``        in     12      sequence number, returned with the result
=================  =====  ======  ==========================================

A header is transferred in a cycle in which ``hdr_valid`` and ``hdr_ready`` are both high. ``hdr_ready`` is a register output. It is low in the three cycles after each transfer, so at most one header is taken every four cycles. It is also low while all 64 header slots are in use, while the core domain is in reset, and until the cache sweep that follows a core reset has ended. Otherwise it is high. A slot is free again from the second edge after its result's transfer. The parser may change or withdraw an offered header at any time. A header's key mask, ``ENABLE`` and start state are those of its profile in the cycle after its transfer.

Result interface (south edge, to the policy and action engine):

=================  =====  ======  ==========================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================
``res_valid``      out    1       a result is offered
``res_ready``      in     1       the engine takes the result in this cycle
``res_result``     out    24      accept ID of the walk, 0 for no match
``res_seq``        out    12      the header's ``hdr_seq``
``res_hit``        out    1       1 when the result came from the flow cache
=================  =====  ======  ==========================================

A result is transferred in a cycle in which ``res_valid`` and ``res_ready`` are both high. All result outputs come straight from the output register. Once ``res_valid`` is high it stays high, with the fields unchanged, until the transfer. After each transfer ``res_valid`` is low for at least one cycle, so at most one result leaves every two cycles. Results leave in the order in which their headers were taken, whatever the order in which walks end.

Register port (west edge, on ``reg_clk``):

=================  =====  ======  ==========================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================
``reg_req``        in     1       request, held until ``reg_ack`` rises
``reg_write``      in     1       1 for a write, 0 for a read
``reg_address``    in     16      word address
``reg_wdata``      in     32      write data
``reg_ack``        out    1       request done
``reg_rdata``      out    32      read data, valid while ``reg_ack`` is high
=================  =====  ======  ==========================================

The port uses a four-phase handshake. The host raises ``reg_req`` with ``reg_write``, ``reg_address`` and ``reg_wdata`` and holds all four until ``reg_ack`` rises. It then drops ``reg_req``, and ``reg_ack`` falls after that. The host raises ``reg_req`` again only after ``reg_ack`` has fallen. The block samples the request in the ``reg_clk`` cycle in which it first sees ``reg_req`` high, so the other inputs need to be stable from that edge until ``reg_ack`` rises. ``reg_ack`` and ``reg_rdata`` are ``reg_clk`` register outputs.

Clocks, resets and scan:

=================  =====  ======  ==========================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================
``clk``            in     1       core clock, 900 MHz
``rst_n``          in     1       core reset, active low, asynchronous
``reg_clk``        in     1       register port clock, 250 MHz, asynchronous
``reg_rst_n``      in     1       register port reset, active low, asynchronous
``scan_en``        in     1       scan shift enable
``scan_in``        in     5       scan chain inputs
``scan_out``       out    5       scan chain outputs
=================  =====  ======  ==========================================

Chains 0 to 3 hold ``clk`` registers and run through the front, the four walkers and then the top's own registers, in that order. Chain 4 holds the ``reg_clk`` registers of the register block. ``scan_en`` is 0 in functional operation.

Resets
------

Both resets are synchronized inside the block by two-register chains, so they can be asserted and released at any time. Counted in ``clk`` edges from a change of ``rst_n`` at the pin, the top's own core logic enters or leaves reset at the third or fourth edge and the partitions two edges later.

``rst_n`` resets the core domain: the front, every walker and all of the top except the ``reg_clk`` side of the register block. All headers and results in flight are lost, the profile table is cleared (every profile disabled), the counters, ``FLUSH_BUSY``, the walker ``STATUS`` and ``ERRORS`` and the four ``STAGE`` words are cleared, and the class maps, state records and cache keep their contents. After the reset the cache is swept (all 256 sets written empty, one a cycle), and ``hdr_ready`` stays low until the sweep has ended. ``hdr_ready`` goes low at the fourth or fifth ``clk`` edge after ``rst_n`` falls at the pin, and it rises again at the 260th or 261st edge after ``rst_n`` rises.

``reg_rst_n`` resets only the ``reg_clk`` side of the register block. ``reg_ack`` goes low at the third or fourth ``reg_clk`` edge after the assertion and stays low until the reset has ended. No request is started from the ``reg_clk`` edge at which the reset takes effect (the third or fourth after the assertion) until the reset has ended. A request first seen at an earlier edge may still be started. A request that the core had already started is completed by the core, and no new request is started until its acknowledge has fallen. If the host still holds such a request when the reset ends, it is not started again. It is acknowledged with read data 0 and ``REQUEST_LOST`` set once the core has finished it and the link is idle, as after a core reset. A request acknowledged before the reset took effect is not answered again, and a request that had not been started is taken once after the reset. The reset clears ``REQUEST_LOST``, and such an answer sets it again. At power-up both resets must be asserted, with ``reg_req`` low.

Minimum lengths. ``rst_n`` must be held low for at least 8 ``reg_clk`` cycles (32 ns), so that the ``reg_clk`` side sees the core reset and withdraws any request. ``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles (16 ns). Both may be low at the same time, for any overlap.

No port accepts a transfer while the logic behind it is in reset. ``hdr_ready`` and ``res_valid`` are low from the core reset until the sweep ends. ``reg_ack`` stays low while ``reg_rst_n`` is asserted, and a new request is not started while the core domain is in reset.

A register request that is outstanding when the core domain enters reset is acknowledged after the core leaves reset, without being carried out a second time. It may or may not have been carried out before the reset, and its read data is 0. A lost write to region ``0x6`` may have been carried out by any of the walkers. The sticky bit ``REQUEST_LOST`` in the top's ``STATUS`` register records it. The core reset does not clear ``REQUEST_LOST``. No request is ever carried out twice.

Register map
------------

Addresses are 16-bit word addresses. ``address[15:12]`` selects a 4K-word region and ``address[11:0]`` is the offset within it. Bits that the tables leave out read as 0 and are ignored when written.

======================  ====================================================
Region                  Contents
======================  ====================================================
``0x0``                 top: control, status and counters
``0x1``                 front: profile table
``0x2`` to ``0x5``      walkers 0 to 3: class map, state records, status
``0x6``                 all four walkers at once, writes only
other                   reads return 0, writes are ignored, both are acknowledged
======================  ====================================================

A write to region ``0x6`` is carried out by every walker and acknowledged once all four have done it. A read of region ``0x6`` is answered by the top with 0 and reaches no walker. Offsets that a region does not use read as 0 and ignore writes, and every read of a write-only register returns 0.

Top registers (region ``0x0``):

==========  ================  =====  =================================================================
Offset      Name              Type   Contents
==========  ================  =====  =================================================================
``0x000``   ``ID``            R      ``0x0DFA0001``
``0x001``   ``CONTROL``       W      bit 0 ``FLUSH``: write 1 to flush the cache
``0x002``   ``STATUS``        R/W1C  bit 0 ``FLUSH_BUSY`` (read only), bit 1 ``REQUEST_LOST``,
                                     bit 2 ``SWEEP_BUSY`` (read only)
``0x003``   ``HIT_COUNT``     R/W    headers answered from the cache (any write clears)
``0x004``   ``MISS_COUNT``    R/W    headers dispatched to a walker (any write clears)
``0x005``   ``FILL_DROPS``    R/W    fills dropped because the fill queue was full (any write clears)
``0x006``   ``CONFIG``        R      bits 3:0 ``CONTEXTS``, bits 7:4 walkers
==========  ================  =====  =================================================================

Counters saturate at ``0xFFFFFFFF``. ``SWEEP_BUSY`` is 1 during the sweep that follows a core reset, and ``FLUSH_BUSY`` during the sweep of a ``FLUSH`` write (see Flow cache). Fields read back as written.

Front registers (region ``0x1``). Profile ``p`` (0 to 15) takes offsets ``0x10*p`` to ``0x10*p + 6``:

=============  ===========  ====  ==========================================
Offset         Name         Type  Contents
=============  ===========  ====  ==========================================
``0x10p + 0``  ``PROFILE``  R/W   bit 0 ``ENABLE``, bits 25:16 start state
``0x10p + 1``  ``MASK_LO``  R/W   key byte mask, bytes 0 to 31
``0x10p + 2``  ``MASK_HI``  R/W   key byte mask, bytes 32 to 63
``0x10p + 3``  ``FIELD0``   R/W   bits 5:0 offset, bits 14:8 length
``0x10p + 4``  ``FIELD1``   R/W   the same for field 1
``0x10p + 5``  ``FIELD2``   R/W   the same for field 2
``0x10p + 6``  ``FIELD3``   R/W   the same for field 3
``0x100``      ``SLOTS``    R     bits 6:0 header slots in use
=============  ===========  ====  ==========================================

Walker registers (regions ``0x2`` to ``0x5``, and ``0x6`` for writes to all):

=======================  =============  =====  ===============================================================
Offset                   Name           Type   Contents
=======================  =============  =====  ===============================================================
``0x000`` to ``0x0FF``   ``CLASS[b]``   R/W    one-hot class word of byte value ``b``
``0x400`` to ``0x403``   ``STAGE[w]``   R/W    staged record, bits ``32w+31:32w``, reset value 0
``0x404``                ``COMMIT``     W      bits 9:0 state: writes the staged record as that state's record
``0x405``                ``FETCH``      W      bits 9:0 state: reads that state's record into the staging words
``0x800``                ``STATUS``     R/W1C  bit 0 ``WALK_ERROR`` (a walk broke a bound)
``0x801``                ``ERRORS``     R/W    walks ended by a bound (any write clears), saturating
``0x802``                ``BUSY``       R      bit ``c`` set while context ``c`` holds a walk
=======================  =============  =====  ===============================================================

``WALK_ERROR`` is set and ``ERRORS`` counts in the cycle in which the errored walk's result leaves the walker. The class map and the state records are not reset, and a walk that reaches an entry never written has an undefined result, so software must write every class word and every record that a walk can reach before it enables a profile. All four walkers must hold the same tables (region ``0x6`` writes them at once), because the top is free to send any header to any walker.

Record format
-------------

State ``s`` has its first record in bank ``s[9:8]`` at address ``s[7:0]``. A record is 128 bits:

==========  ====================================================
Bits        Field
==========  ====================================================
``14:0``    delta 0: next state in bits 9:0, class in bits 14:10
``29:15``   delta 1, laid out the same way
``44:30``   delta 2
``59:45``   delta 3
``62:60``   delta count, 0 to 4 (5 to 7 are taken as 4)
``87:64``   accept ID
``97:88``   continuation pointer (a state number, giving bank and address)
``98``      continuation valid
others      written as 0 and ignored by the walk; ``FETCH`` returns bit 63 as written and bits 127:99 as 0
==========  ====================================================

Deltas ``0`` to ``count-1`` are applied in order, so the last one wins where two name the same class.

Walk
----

A context holds a table of 32 next states, one per class. A walk of header ``h`` with start state ``q`` goes as follows:

1. Every table entry is set to ``q``. The walk enters ``q``.
2. Entering a state fetches its record, and then each continuation record in turn while the continuation valid bit is set. The deltas of each record are written into the table, and the walk's result becomes the largest of its result so far and the record's accept ID.
3. For each scanned byte ``b`` in order, the class word ``w = CLASS[b]`` is read. The next state is the bitwise OR of ``table[c]`` over every set bit ``c`` of ``w``, or 0 where ``w`` is 0. The walk enters that state as in step 2.
4. After the last scanned byte the result is returned.

A walk breaks a bound if a single state entry, the start state's included, would need an eighth continuation record (more than seven), or if beat 7 of its scan arrives without last. Such a walk stops stepping at once and returns result 0, sets ``WALK_ERROR`` and counts in ``ERRORS``. The context still waits, as always, for every beat sent or requested for the walk before it returns the result. The 0 result of such a walk is filled into the cache like any other, so a later header of the flow can hit it.

Scan fields and beats
---------------------

A profile names up to four scan fields. Field ``f`` covers header bytes ``offset_f`` to ``offset_f + length_f - 1``, taken modulo 64, and a length of 0 leaves the field out. The scan is fields 0 to 3 laid end to end, ``L = length_0 + length_1 + length_2 + length_3`` bytes in all. Beat ``k`` holds scan bytes ``8k`` to ``8k+7`` (byte ``8k+j`` on bits ``8j+7:8j``), with a byte count of ``min(8, L - 8k)`` and a last flag where ``8k + 8 >= L``. Bytes of a beat past its count are 0. A scan of 0 bytes is one beat with count 0 and last set, and a beat that starts at or past ``L`` has count 0 and last set. The front sends beats 0 and 1 with each dispatch (beat 1 only where beat 0 is not the last), and each further beat on request. Each beat is made from the profile's fields as they stand when the front serves it. A scan of more than 64 bytes (lengths go up to 127, so ``L`` up to 508) breaks the beat bound at beat 7, which is not the last.

Flow key and hash
-----------------

The key is the header with each byte whose mask bit is 0 replaced by 0 (mask bit ``i`` covers byte ``i``). The hash is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and a final XOR of ``0xFFFFFFFF``, computed over key bytes 0 to 63 in that order, most significant bit of each byte first. For the nine ASCII bytes ``123456789`` this CRC is ``0xFC891918``.

The cache set is ``hash[7:0]``. The tag is ``hash[31:8]`` together with the profile.

Flow cache
----------

The cache holds 1,024 results in 256 sets of 4 ways. A header of an enabled profile looks up its set. On a hit it returns the stored result with ``res_hit`` = 1 and touches the way in the set's tree pseudo-LRU. On a miss its header is walked and the result, with ``res_hit`` = 0, is written into the cache (a fill), into the way that already holds the tag, or else into the pseudo-LRU victim. A header of a disabled profile is neither looked up, walked nor filled, and returns result 0 with ``res_hit`` = 0 in its place in the order.

Writing 1 to ``FLUSH`` empties the cache. The write takes effect in one ``clk`` cycle, the flush cycle, and is acknowledged at once. From the flush cycle until the sweep has ended every lookup is a miss. A lookup whose set was read before the flush cycle counts as looked up before the write, and neither its result nor any fill queued or in the fill writer at the flush cycle enters the cache. A lookup whose set is read in the flush cycle or later counts as looked up after the write, and its fill waits until the sweep has ended. The sweep starts once the fill writer is empty, one or two cycles after the flush cycle, and writes the 256 sets in 256 consecutive cycles. ``FLUSH_BUSY`` is 1 from the cycle after the flush cycle until the sweep has ended, 256 or 257 cycles in all. A flush written while a sweep is pending or running marks the misses and fills in flight again, so its own rule holds, and does not restart or lengthen the sweep.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A header offered while ``hdr_ready`` is low
     - The header is not taken. The parser may keep offering it or change it.
   * - ``res_ready`` high in the cycle after a transfer
     - No result is offered in that cycle (``res_valid`` is low for one cycle after each transfer).
   * - A lookup and a fill or sweep write on one cache port
     - The lookup goes first and the fill waits a cycle. Lookups read nothing while a sweep is pending, so the sweep never waits for one.
   * - Two fills of one set
     - Fills are written one at a time in the order in which their results reached the top. A set never holds one tag twice.
   * - Two headers of one flow, the second looked up before the first has filled
     - Both miss and both are walked. The second fill finds the tag and rewrites that way.
   * - A ``FLUSH`` write and a lookup that compares in the flush cycle
     - The lookup misses and its result is not filled.
   * - A ``FLUSH`` write and a lookup that reads its set in the flush cycle
     - The lookup misses, and its fill waits for the end of the sweep.
   * - A ``FLUSH`` write and a fill queued, read or waiting to write
     - The fill is discarded. A fill write made in the flush cycle itself goes ahead, and the sweep clears it.
   * - A ``FLUSH`` write and a walk result that reaches the top in the flush cycle
     - The result is returned and not filled. It is not counted in ``FILL_DROPS``.
   * - A ``FLUSH`` write during a sweep, the reset sweep included
     - Misses and fills in flight are marked again, and the sweep goes on without restarting.
   * - A walk result and a full fill queue (8 fills)
     - The fill is dropped and counted in ``FILL_DROPS``, even if a fill leaves the queue in the same cycle. The result still leaves.
   * - A counter write (``HIT_COUNT``, ``MISS_COUNT``, ``FILL_DROPS``, ``ERRORS``) and an event in the same cycle
     - The write clears the counter and the event is not counted.
   * - A write of 1 to ``WALK_ERROR`` and a new walk error in the same cycle
     - The error wins and ``WALK_ERROR`` stays 1.
   * - A read of region ``0x6``
     - The top answers it with 0. No walker sees it.
   * - A register write and a walk, on one state record
     - The write is carried out between bank reads. A walk that reads that record sees either record, whole.
   * - A register write to ``CLASS[b]`` during a walk
     - A walk sees either class word for each byte, whole.
   * - A class or record write and a read of the same register
     - The order of the register requests is kept, since one request is carried out at a time.
   * - A profile write and headers of that profile in flight
     - Headers taken after the write's acknowledge use the new profile. A header taken before uses the key mask, ``ENABLE`` and start state that stood in the cycle after its transfer, and each of its beats uses the fields that stand when that beat is served, so a rewrite during its walk can mix old and new fields within one walk.
   * - A core reset and a register request
     - See Resets.

Partition ports
---------------

All partition interfaces are synchronous to ``clk`` and carry one message a cycle qualified by its ``_valid``. Every partition port is registered inside the partition. On the top's side every port is registered too, except that ``key_valid``, ``key_enable`` and ``key_hash[7:0]`` go straight to the cache SRAMs' inputs, which sample them. None has backpressure: a receiver takes every message it is sent, because each sender holds credits for the space at the receiver.

``dfa_front``:

=============================  ======  =====  ==========================================
Port                           Dir     Width  Meaning
=============================  ======  =====  ==========================================
``clk``                        in      1
``rst_n``                      in      1      synchronous, active low, from the top
``scan_en``                    in      1
``scan_in`` / ``scan_out``     in/out  4
``hdr_*``                      in/out         the header interface, as at the top
``header_enable``              in      1      0 holds ``hdr_ready`` low (reset sweep)
``key_valid``                  out     1      key message
``key_hash``                   out     32
``key_slot``                   out     6
``key_profile``                out     4
``key_seq``                    out     12
``key_start_state``            out     10
``key_enable``                 out     1      the profile's ``ENABLE``
``retire_valid``               in      1      the top has sent the oldest slot's result
``retire_slot``                in      6      not read (always the oldest slot in use)
``dispatch_valid``             in      1      a walk to start
``dispatch_walker``            in      2
``dispatch_context``           in      4
``dispatch_slot``              in      6
``dispatch_start_state``       in      10
``config_valid``               in      1      configuration request
``config_write``               in      1
``config_address``             in      16
``config_wdata``               in      32
``config_response_valid``      out     1      the request is done
``config_response_rdata``      out     32
``east_dispatch_*``            out            the dispatch, forwarded to walker 0
``east_beat_valid``            out     1      beat
``east_beat_walker``           out     2
``east_beat_context``          out     4
``east_beat_index``            out     3
``east_beat_data``             out     64
``east_beat_count``            out     4
``east_beat_last``             out     1
``east_beat_request_valid``    in      1      beat request from walker 0
``east_beat_request_walker``   in      2
``east_beat_request_context``  in      4
``east_beat_request_slot``     in      6
``east_beat_request_index``    in      3
=============================  ======  =====  ==========================================

Timing at the front's ports, in ``clk`` edges:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - From
     - To
   * - header transferred at edge 0
     - key message registered at edge 2
   * - ``dispatch_valid`` sampled at edge 0
     - ``east_dispatch_valid`` at edge 1, beat 0 on ``east_beat_*`` at edge 9, beat 1 at edge 10
   * - ``east_beat_request_valid`` sampled at edge 0
     - the beat on ``east_beat_*`` at edge 9
   * - ``config_valid`` sampled at edge 0
     - write carried out and ``config_response_valid`` at edge 2
   * - ``retire_valid`` sampled at edge 0
     - the oldest slot is free from edge 1

Beat jobs are served one a cycle, the pushed beats of a dispatch ahead of requested beats, and a header write costs the beat path one cycle. The front keeps a dispatch queue of ``TOTAL_CONTEXTS`` entries and a beat request queue of ``BEAT_QUEUE_DEPTH`` entries (``2 x TOTAL_CONTEXTS``), which hold every dispatch and request that the credits allow. A push into a full queue is dropped and nothing else changes, and no status bit records it. The front answers only requests with ``config_address[15:12]`` equal to ``0x1``, and a ``retire_valid`` with no slot in use is ignored.

``dfa_walker``:

=============================  ======  =====  ==========================================
Port                           Dir     Width  Meaning
=============================  ======  =====  ==========================================
``clk``                        in      1
``rst_n``                      in      1      synchronous, active low, from the top
``walker_id``                  in      2      position in the chain, from tie cells
``scan_en``                    in      1
``scan_in`` / ``scan_out``     in/out  4
``west_dispatch_*``            in             dispatch, as at the front
``west_beat_*``                in             beat, as at the front
``west_config_*``              in             configuration request, as at the front
``west_beat_request_*``        out            beat request
``west_result_valid``          out     1      result of a walk
``west_result_walker``         out     2
``west_result_context``        out     4
``west_result_slot``           out     6
``west_result_accept``         out     24
``west_config_response_*``     out            as at the front
``east_*``                     in/out         the same channels towards the next walker, directions reversed
=============================  ======  =====  ==========================================

A walker takes the dispatches and beats whose ``walker`` field equals ``walker_id``, and the configuration requests of its own region and of region ``0x6``. Every other eastbound message, and every region ``0x6`` request, leaves on its east edge one cycle after it entered on the west edge (one register, which the walker also reads). Beat requests, results and configuration responses that enter on the east edge leave on the west edge one cycle later, ahead of the walker's own, which wait in the walker's queues (one request and one result a context) and leave through the west output register. A walker answers a request of its own that needs no table access three cycles after it entered. The top ties the east inputs of walker 3 to 0.

A dispatch to a context that holds a walk has an undefined outcome, and the top never sends one. A dispatch to a context index at or above ``CONTEXTS`` is ignored, and so are beats for it. A dispatch and its beat 0 may reach a context in the same cycle. A context asks for beat ``k+2`` once the step of the last byte of beat ``k`` has gone to the banks and beat ``k+1`` has arrived without last, and it never asks for a beat index above 7. It returns its result only after every beat sent or requested for its walk has arrived. So after the result the context has no beat in flight, and the top can dispatch to it at once.
