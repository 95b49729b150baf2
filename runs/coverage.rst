Coverage of the RTL by the bench
================================

Sign-off's coverage check builds the bench with line and branch coverage and runs all twelve runs of ``tb/dfa_tb.sv`` on the RTL. It counts each module once however many instances it has, and it passes a level at 90% of lines and 90% of branches (both arms of every ``if`` and ``?:``, every case item). The walker and the front are measured as they stand inside ``dfa_top``.

Before and after
----------------

We ran ``signoff run signoff/<level>.toml --only coverage`` on each level, first on the bench as it was and then after the change below.

==========  ==============================  ==============================
Level       Before (lines, branches)        After (lines, branches)
==========  ==============================  ==============================
walker      100% (503 of 503), 100% (166)   100% (503 of 503), 100% (166)
front       100% (285 of 285), 100% (63)    100% (285 of 285), 100% (63)
top         99.83% (1,196 of 1,198),        100% (1,198 of 1,198),
            99.76% (422 of 423)             100% (423 of 423)
==========  ==============================  ==============================

At the front and the top the check also reports 5 points in constant functions or in code that parameters switch off, which it does not count. No ``[[coverage.exclude]]`` entry was needed at any level, and none was added.

The one gap
-----------

Before the change the top's ``uncovered.txt`` held a single line::

    rtl/top_register_block.sv:71	top_register_block	if	if (reg_req && host_state != HOST_IDLE) begin

That branch parks a request that the host still holds across a register-side reset, so that it is not started a second time. The bench never reached it, because its host always dropped ``reg_req`` at the first ``reg_clk`` edge of a register reset, and the ``register_reset`` run swept only the core reset over a transfer. The register reset met a transfer only at a few random points in the ``resets`` run.

The ``register_reset`` run now goes on, after its core-reset sweep, with ``reg_rst_n`` at its minimum length (16 ns) asserted in each ``clk`` cycle of the same transfers: a commit and a class write to all four walkers, and a class read from one walker, 36 offsets in all. The host drops its request at the reset in every other offset and holds it through the reset and 24 edges after it in the others. Six more requests are raised once the reset has acted, three held past the release and three dropped before it. After each reset the bench reads ``ID`` in the first ``reg_clk`` cycle after the release, so a stale acknowledge would show as wrong data. It checks that:

* a request first seen before the assertion is carried out, and when held is not acknowledged again after the release,
* a held request is always carried out, and its read data is right whenever it is acknowledged,
* a request raised while the reset acts is taken once after the release if held, and never if dropped,
* every record and class word holds either its old or its new contents.

The run's summary line::

    register transfers across a register reset: 6 acknowledged before it, 14 held and not taken again, 0 taken after it, 16 dropped

The register reset acts at the third or fourth ``reg_clk`` edge after its assertion, so a request first seen at the first or second edge is still taken. The bench accepts either outcome there. In the run above, the commit first seen 3.0 ns after the assertion was carried out although the host dropped it at the reset. The interface's sentence that no request is started while ``reg_rst_n`` is asserted holds from the edge at which the reset acts, not from the pin.

To see that the new checks fail where they should, we built the bench on a copy of the RTL in which the reset branch sends a held request back to ``HOST_IDLE`` instead of parking it. The ``register_reset`` run then reported 13 errors, one for each held request that had been taken before the reset, starting with::

    ERROR ... register reset 3 cycles into a KIND_COMMIT transfer, request held: request taken before the reset was acknowledged again after it

Runs and cost
-------------

Every run passes (``make sim``). The ``register_reset`` run went from 2.6 s to 5.1 s and from about 19,500 to 33,600 cycles, and the twelve runs take about 30 s together on a loaded machine, within the 40 s that sign-off allows.

We ran ``signoff run signoff/<level>.toml --only lock,design,bench,mutants`` at each level on the new bench. Every check passed, and the mutant catch counts are those the bench had before: walker 26 of 30 (18 of 20 in control logic), front 29 of 30 (20 of 20), top 26 of 30 (19 of 20).

Coverage is now in ``CI_CHECKS``. We timed the three levels one after the other, with and without it, on a machine with a load of 7 to 14 on 15 cores:

==========  ===================  ================
Level       Without coverage     With coverage
==========  ===================  ================
walker      205 s                199 s
front       122 s                157 s
top         407 s                447 s
total       734 s                803 s
==========  ===================  ================

The coverage check itself takes 65 to 92 s a level, but it runs beside the mutants, so it adds about one minute to ``make design-bench``. The load moved both columns by tens of seconds, so that figure is a rough one.

The check passes at every level only once the pending row for coverage is removed. While that row stands, sign-off fails the check on the row alone, because a pending row under which nothing fails must go. We confirmed the pass on a copy of the checkout without the row, running the coverage check alone.

Cases from the bank-pair and beat-path specification
-----------------------------------------------------

The latest specification gives each bank pair its own record registers, a registered first level in the beat gather, and ``FETCH`` reads of bits 127:99 as 0. The RTL is being changed to it, so we added cases written from the specification alone, which rest on no cycle count inside a partition. They run on the present RTL now and must run unchanged on the new RTL.

=========================================  ===================  ============================================
Case                                       Run                  Present RTL
=========================================  ===================  ============================================
chain across banks 0, 2, 1, 3, 0 as byte   ``continuations``    every result matches the model
steps and as a start chain
start state that byte steps also read      ``continuations``    every result matches
start chains from bank 1 beside byte-step  ``continuations``    every result matches, and 3 of the 35
chains in bank 0, ``FETCH`` of every                            records come back with ones in bits 127:99
record throughout                                               (first: record 1bc in walker 2)
``FIELD0`` from 5 to 20 bytes around the   ``bounds``           all 120 results are one of the model's
beat jobs of each dispatch                                      (60 walked 5 bytes, 60 walked 20)
``FIELD0`` from 20 to 5 bytes              ``bounds``           a walk hangs: ``no progress for 8000
                                                                cycles: 6 results pending`` at cycle 48,164
scans of 0 to 9 bytes at the front's east  front bench          every beat matches, no byte past a count
port, every header byte nonzero                                 is nonzero (176 beats, 82 short)
``FIELD0`` rewrites at the front's east    front bench          to 20: beat 1 follows a beat 0 with last
port, in each cycle around a dispatch                           (cycle 1,829); to 5: beat 1 never follows a
                                                                beat 0 without last (cycle 4,842)
=========================================  ===================  ============================================

The front drops a dispatch's beat 1 on beat 1's own fields, not on whether beat 0 was the last, so a rewrite that lands between the two beat jobs sends a beat that no context expects or holds back one that a context waits for. The top-level bench sees the second as a hang. The first leaves a stray beat at an idle context and shows only at the front's port, which is why the front has a bench of its own (``tb/front_tb.sv``). Sign-off does not let the top-level bench reach inside the design, so a probe of the front's port from there is not possible. Sign-off runs the front bench as an extra bench of the front, where it counts for coverage and mutants.

Each new check was seen to fail once on a bad input. With the 20-byte choice of the rewrites to 20 changed in ``choices.hex``, the ``bounds`` run reports ``result 0c0014 hit 0, none of its choices 0c0005 0c0013``. With the byte-valid term taken out of the front's byte select in a copy of the RTL, the front bench reports ``byte 0 past the count of 0 is c2`` on its first beat. The ``FETCH`` comparison and the beat order checks fail on the present RTL as the table shows.

The walk result of a rewritten header cannot tell the bench which fields each beat saw, only how many bytes were stepped, so the check is that the result is the model's for one of the beats that may be the first served with the new length. Each case's ``choices.hex`` lists them. The front bench sees each beat and checks the order of old and new beats exactly.

Mutants
-------

Sign-off's mutant check needs every run to pass with no mutant, so the runs after the change were made on a copy of the checkout in which the three checks that the present RTL fails were held out: the ``FIELD0`` rewrites of the ``bounds`` run, bits 127:99 of the ``FETCH`` comparison in ``continuations``, and the rewrites of the front bench. Each level was run as ``signoff run signoff/dfa_<level>.toml --only lock,design,bench,mutants,coverage`` with its own ``--out`` folder (lock had nothing to compare in this worktree). Before is the bench at 7edf918, after is the bench at 90c73bf. Line and branch coverage stayed at 100% at every level.

==========  ======================  ======================
Level       Before (all, control)   After (all, control)
==========  ======================  ======================
walker      27 of 30, 18 of 20      27 of 30, 18 of 20
front       29 of 30, 20 of 20      29 of 30, 20 of 20
top         26 of 30, 19 of 20      27 of 30, 20 of 20
==========  ======================  ======================

The walker's mutant 0 (bit 3 of a beat count stuck at 1 in context 4) makes a context step a byte from an empty beat that follows a beat without last. Only a profile cut while the walk runs makes such a beat, and the step shows in the result only while that result still waits in the walker's queue. The ``bounds`` run caught it only through one layout of walk lengths found by trial. The cut is now run in rounds in which each context in turn takes the cut walks, cut as soon as its own headers are taken, beside walks 2 bytes shorter for each later context, with those lengths shifted from -8 to +8 bytes. On the present RTL one round of 54 shows the step. The window is a few cycles wide, so the rounds make the catch likely on the new RTL too, not certain.

The twelve runs took 11.4 s together before these cases and 24 s after them (``make sim`` on three cores, with the ``bounds`` run ending in its 8,000-cycle stall), within the 40 s that sign-off allows. The ``bounds`` run grew from 12,904 to 48,164 cycles, most of it the 54 rounds of the cut.

Survivors
~~~~~~~~~

At the top, mutant 4 (walker 2's register access held pending for one cycle only) is now caught by a ``FETCH`` during the bank-pair walks, which meets a busy slow port and hangs, and mutant 92 (one start-record delta place of walker 1 never written) by the start chains whose deltas are turned by one to three places in ``chain_burst``. The survivors below change nothing that the ports can show, or only the cycles of a walk.

=======  ===================================================  ==========================================================
Level    Mutant                                               Why no test catches it
=======  ===================================================  ==========================================================
walker   11, request round robin: bit 4 of the next search    Only the order in which waiting beat requests leave the
         start inverted                                       walker changes. A context holds one request at a time,
                                                              so every request still leaves within a few cycles.
walker   24, context 1 never reads its next class word in     The word is then read at the step's commit, which the
         the cycle after an issue                             class map serves before the early read, and is still back
                                                              in time for the next issue.
walker   30, context 3: bit 2 of the next byte position       The next word is read a cycle later in a short last beat,
         inverted                                             which costs cycles, within the five a byte allowed.
walker   96, a slow read of the state a byte step reads is    The start fetch waits for its bank and then cancels a
         not shared                                           step, as for any other state. Results are the same.
walker   109, another context's class read always counts as   Only the class map's order changes. A read that loses its
         aged                                                 turn is made again from the beat buffer.
front    28, bit 1 of the profile in the key message          The profile only tags cache ways, and the inversion maps
         inverted                                             profiles one to one for lookups and fills alike.
top      3, one key bit inverted in one partial remainder     It adds a constant to every hash, which maps cache sets
                                                              and tags one to one. The hash is not seen at the ports.
top      6, the start fetch round robin of walker 3 moves     Only the order of waiting start fetches changes. Each
         with no request                                      context has one start fetch at a time.
top      15, the pseudo-LRU bits of set 186 load in every     Every idle cycle applies the last touch of any set to set
         cycle                                                186. The pseudo-LRU run fills all sets in step, so that
                                                              touch mirrors the set's own. A test would need another
                                                              set's touches between set 186's fills; not written.
=======  ===================================================  ==========================================================

Repeated classes and the loop in every context
----------------------------------------------

The bank pair record registers and the table write in each context (Specification, "Bank pairs and the table write-back") changed the walker's RTL, and with it the draw of mutants. Sign-off's check of the walker then caught 25 of 30, against the 26 it needs, and 19 of 20 in control logic. We ran ``signoff run signoff/dfa_walker.toml --only lock,design,bench,mutants,coverage`` on a copy of e708b58 and got the same draw and the same six survivors. Two of them showed gaps in the bench.

Mutant 12 lets every delta of bank 3 through that a later delta of the same class overrides. Interface, "Record format", says that deltas 0 to count-1 are applied in order and the last one wins, but no bench record named one class twice. The ``chain_burst`` run now has four more start states (profiles 12 to 15), each heading a chain of five records. The first record of each chain stands in its own bank and the continuations follow through the other banks, so every bank holds first and continuation records. The records name a class two to four times, in every delta place, with delta counts of 2, 3, 4 and 7 and with deltas past the count. The last delta of a class within the count leads to the chain's final state, and every earlier one to a trap with a larger accept ID. The traps of one class hold the final state's bits and are nested, so that the OR of any of them with the final state is a written trap as well. Each class is read as the first byte after the start chain, and again after a byte of an unwritten class has stepped back into the start state, which reads the chain as byte-step records. These are 320 headers, sent four in a row so that each walker takes one, and 156 register writes. The model already applied the deltas in order and left out those past the count, and a model test now checks counts 1 to 4 and 7 over three deltas of one class.

Mutant 28 inverts bit 2 of context 3's position of the following byte. In a last beat of 2 to 7 bytes the context then misses that the following byte is there, and its class word is read only through the other contexts' round robin, two cycles later. The table above took the same change (mutant 30 of that draw) to stay within five cycles a byte. It does not: four bytes in a last beat of four take 22 cycles, where 20 are allowed. The bench measured the loop only on walks alone in the block, and those always take context 0 of walker 0. The ``latency`` run now measures it in each context position. From an idle block, 4c walks of 24 bytes take contexts 0 to c-1 of every walker, and four walks of 56 bytes then take context c of each. The batch is sent again with new flows and 60 bytes on those four walks. Their four extra bytes are stepped once the walks beside them have ended, and must take at most 5 cycles each. On the present RTL they take 16 cycles in every context, with the same count under other simulator seeds and random starts.

Each new check failed once on a bad input, on copies of the RTL outside the checkout. With the override taken out of delta place 0, 1 or 2 of any bank's filter, in walker 0 alone, ``chain_burst`` reported 4 to 10 wrong results, for example::

    ERROR ... header 1245 seq 4dd: result 5e0010 hit 0, expected 5d0001

With mutant 28's change, in walker 0 alone or in all four, ``latency`` reported::

    ERROR ... context 3, walk 0: 22 cycles for 4 more bytes, more than 5.0 a byte

The model test fails on a model that applies the deltas in reverse order or takes every record as four deltas.

Each level was run as ``signoff run signoff/dfa_<level>.toml --only lock,design,bench,mutants,coverage`` with its own ``--out`` folder, before on a copy of e708b58 and after on this bench (lock had nothing to compare). The walker's draw was the same 30 and 20 mutants before and after. Line and branch coverage stayed at 100% at every level.

==========  ======================  ======================
Level       Before (all, control)   After (all, control)
==========  ======================  ======================
walker      25 of 30, 19 of 20      27 of 30, 19 of 20
front       29 of 30, 20 of 20      29 of 30, 20 of 20
top         26 of 30, 20 of 20      27 of 30, 20 of 20
==========  ======================  ======================

At the top the new records also catch mutant 29, with which the filter of bank 2 in walker 2 never takes two deltas to name one class. The top's other survivors (2, 7 and 16) and the front's (23) are the changes of the table above under new numbers (3, 6 and 15 at the top, 28 at the front).

The twelve runs took 17.6 s together before and 20.6 s after (``make sim`` on three cores), and sign-off timed them at 19.5 s and 25.5 s, within the 40 s that it allows. The ``chain_burst`` run grew from 28,384 to 35,611 cycles and the ``latency`` run from 6,974 to 11,805.

The walker's four survivors change nothing that the ports can show, or only cycles that the specification leaves free. We built 10, 23 and 101 in turn into all four walkers of a copy of the RTL and ran the twelve runs. Every run passed.

=========================================  ==================================================================
Mutant                                     Why no test catches it
=========================================  ==================================================================
10, request round robin: bit 4 of the      Only the order in which waiting beat requests leave the walker
next search start inverted                 changes. A context holds one request at a time, so context 4
                                           waits at most for the other contexts' requests of the same
                                           moment. No run took a cycle more or less with it.
13, bit 21 of ``STAGE[3]`` (record bit     Bits 127:99 hold no field. Walks ignore them, and the slow record
117) stuck at 1 on bank 1's write data     register does not keep them, so ``FETCH`` reads them as 0.
                                           Nothing at the ports depends on them.
23, context 1 never reads its next class   The word is then read at the step's commit, which the class map
word in the cycle after an issue           serves ahead of every read but an aged one, and is back in time
                                           for the next issue. Under load it moves other contexts' reads,
                                           and the runs took 518 cycles fewer to 54 more.
101, a slow read of the state that a byte  The start fetch waits for its bank and after four cycles cancels
step reads is not shared (control)         a step, as the bank priority does for any other state. Results
                                           are the same. The workload's figure falls from 3.988 to 3.958
                                           bytes a cycle, but the bench sets it no bound, because the figure
                                           falls on either side of 4.0 with the window's edges
                                           (Specification, "Throughput").
=========================================  ==================================================================

What stays open
---------------

Nothing is left uncovered at any level. Coverage says only that a line or branch was reached, not that its effect was checked. The mutant survivors listed by sign-off are where the checks are known to be thin. The bench runs at ``CONTEXTS`` 6 only, so code that other values would switch on is not measured here.
