A register request held across the register reset
=================================================

The register block's host side parked a started request in ``HOST_ACK`` when ``reg_rst_n`` took effect while the host still held ``reg_req``. ``reg_ack`` then stayed low until the host dropped the request, so a host that follows Interface, "Register port" and holds its request until ``reg_ack`` rises waited for ever. A core reset already answers such a request through ``HOST_LOST``, with read data 0 and ``REQUEST_LOST``.

Fix
---

Under the register reset a held request in ``HOST_WAIT`` or ``HOST_LOST`` now goes to ``HOST_LOST``, and a held request already in ``HOST_ACK`` stays there. The link is not reset by ``reg_rst_n``, so the core finishes the request, the request line falls on its acknowledge, and once the synchronized acknowledge has fallen and the reset has ended the block answers with 0 and sets ``REQUEST_LOST``. A request that had not been started is taken once after the reset as before.

The bench's ``test=register_reset`` gained a read of walker 0's ``CLASS`` held across ``reg_rst_n`` at its minimum length (16 ns), raised a cycle before the assertion, just after it, and just after its first and second ``reg_clk`` edges, twice each, and a host that keeps ``reg_req`` high for 24 edges after ``reg_ack`` while the reset is asserted. Its sweep of the register reset over every cycle of a transfer now waits up to 1,000 edges for a held request's answer, where it accepted none, and takes an acknowledge seen before the reset takes effect as the answer. On a copy of the tree with the old register block and the new bench, at commit 0de92f9::

    ERROR 22722370 ns cycle 20434: read raised at edge -1 of a register reset and held: no acknowledge in 200 reg_clk cycles after the release
    ERROR 33174370 ns cycle 29833: register reset 1 cycles into a KIND_CLASS transfer, request held: held request never acknowledged after the reset
    run register_reset: 72 results, 2 hits, 13 errors
    BENCH FAIL

With the new block the run passes (``make sim``, 12 runs, 0 failed)::

    read raised at edge -1 of a register reset and held: acknowledged after the release as lost, 35.0 ns after the assertion
    read raised at edge 1 of a register reset and held: acknowledged after the release as lost, 41.1 ns after the assertion
    read raised at edge 2 of a register reset and held: acknowledged after the release with its word, 49.2 ns after the assertion
    register transfers across a register reset: 13 acknowledged before it, 10 held and answered as lost, 0 taken after it, 13 dropped

``make xcheck`` passes, and ``make signoff`` now runs it first. Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of the top pass on the new RTL, with the same three survivors as before (run record "Coverage of the RTL by the bench").

The layout again
----------------

The partitions' inputs did not change, but the build folder was empty, so both were built again from synthesis (``make signoff-dfa_walker`` at 6 threads and ``make signoff-dfa_front`` at 8, side by side, from 22:26 to about 01:40). Both runs say SIGNOFF PASS with 29 checks passed, and the figures below equal the seventh pass's::

    SIGNOFF PASS dfa_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========  =========  ========  ==========  ==========  =========  ========  =======
Level       Setup      Hold      Routing     Port skew   Clock      Power     VDD
            (SS)       (FF)                              slew                 drop
==========  =========  ========  ==========  ==========  =========  ========  =======
walker      +0.017 ns  +0.010    0           34.9 ps     29.4 ps    26.94 mW  0.30%
front       +0.0045    +0.010    0           42.8 ps     57.5 ps    14.27 mW  0.14%
==========  =========  ========  ==========  ==========  =========  ========  =======

``make scan-sim-dfa_walker`` and ``make scan-sim-dfa_front`` pass (4 chains each, 1,116 and 1,351 shifts).

The top was synthesized on the new RTL and built from its floorplan at 8 threads (top O). Its stage figures, from each stage's log (lines shortened)::

    Figures of 5_3_before_eco: wns_ns -0.033 hold_slack_ns -0.056 cells 24619
    Figures of 5_4_before_vt: wns_ns -0.114 hold_slack_ns -0.042 cells 31408
    Figures of 5_5_size_choice: worst_slack_ns 0.019 hold_slack_ns -0.030 cells 31408
    [INFO FLW-0095] 11 clock leaves over 55 ps split by 66 buffers
    [INFO FLW-0158] sizing ECO: keeps the routes of attempt 0 (14 violations), not those of attempt 1 (14)

Top L left its timing ECO with hold +0.022 ns, and top O with -0.042 ns, which the threshold stage's hold swaps took only to -0.030 ns with 29 endpoints under 5 ps. The first sizing round left 14 routing violations, M3 spacings to the supply and two shorts between x 7 and 23 um and y 59 to 70 um.

Top O
-----

Top O was not finished. Its second sizing round's continued routing stopped twice on ``DRT-1231`` at scan-enable pins (``u_reset.u_core_seen_sync.first_stage$_DFF_P_/SE``, then a reorder-buffer flop's), and the fallback of the continued routing took the wire off the whole scan-enable net each time; its rounds then read 5,320 and 8,532 violations, and its rip-up had started on 1,203 nets when the run was stopped. The cause of its state lies earlier:

* Its own detailed route ended at 0 violations (24,106 after round 0, where top L had 16,806), but the timing ECO then found 145 clock leaves over 55 ps on those routes (8 on top L) and split them with 520 buffers, repaired 654 slew violations with 808 buffers and put in 401 hold buffers, 7,085 new or resized cells in all, before it routed the level again: 30,149 violations after round 0, 307 after round 8, 138 after the continued routing.
* A reading of the first routes (``5_2_route`` with the ECO's extraction, slow corner), by the script that is now ``flow/clock_slews.tcl`` (the committed script gives the same lines on top P), lists 166 clock nets with a load over 55 ps. 100 are set gates of the cache's replacement state (``u_plru.g_set[*].set_clk``): an ICGx1 that drives its three flops itself, since the tree stage takes out the builder's buffers on a gate of 12 flops or fewer and gives the ICGx4 only to a gate of more than 4. The same reading of route lengths as ``flow/clock_lengths.py`` puts their routes at 1.01 to 1.10 times their half perimeter, so their slew follows the span of the flops: 55 ps at 13 um, 374 ps where a set's three flops lay 140 um apart (set 173: flops at y 11, 42 and 139 um). Another 41 are leaves of reorder-buffer entries' data clocks, whose 24 flops the placer spread over up to 175 um.
* After the ECO the five worst hold endpoints (to -0.030 ns at the fast corner) were all leaves of ``clknet_4_12__leaf_clock_own_root_out_regs``, a level-4 net of the top's own tree driven from x 56 um, in the channel between the two cache SRAMs, to leaf buffers at x 3 to 25 um west of cache A. It was routed 218 um for a half perimeter of 92 um, down to y 73 um and back, and gave its leaves 100 ps of wire delay and 301 ps of slew at the fast corner.
* The first sizing round's extraction read 110 pins over the slew limit (worst 832 ps), where the threshold stage had left 74.

Top P
-----

Two changes follow (Design review F22 and F23). At the top, a clock gate whose flops lie more than 10 um from it by half perimeter takes the ICGx4 cell (``cts(gate_strong_span)``, ``flow/dfa_top/clock.tcl``); the tree stage gave it to 248 gates. And a hold ECO on the final routes (``5_7_hold_eco``, ``flow/lib/hold_eco.tcl``) puts the smallest of HB1 to HB4, two in a row at most, in front of each endpoint under 10 ps at the fast corner where its setup stays over 5 ps, and the sizing ECO's second session routes them. Its choice, tried on top O's first sizing round at 2 threads, put in 51 cells for 48 endpoints and left none under 10 ps on placement's estimate of the new nets; that trial's routing was not run. Both sessions of the stage were then run at 14 threads on top P's threshold-stage database (``5_4_vt_eco``, 214 violations), in a second checkout of 43b04d4 with its own build folder: the choice found 1 endpoint under 10 ps and put in 1 cell, which the second session legalized and routed; the continued routing stopped once on ``DRT-1231`` at a reorder-buffer flop's D pin and then read 350 violations, its rip-up of 168 nets read 568, and the stage kept the routes with 350.

Top P is top O's placement (the same synthesis and placement stamps) built again from its tree stage at 14 threads, from 05:10. Its stage figures (worst slack at SS, hold at FF, in ns)::

    stage                 worst slack   hold     cells
    4_cts                 +0.002        +0.015   24,484
    5_1_global_route      -0.025        +0.008   24,616
    5_3_before_eco        -0.075        -0.063   24,616
    5_4_before_vt         -0.037        +0.004   31,388
    5_5_before_size       +0.019        +0.009   31,388   (after the threshold stage, read afresh)

Its own detailed route ended at 0 violations. On those routes ``flow/clock_slews.tcl`` lists 8 set gates over 55 ps (100 on top O), and the timing ECO split 54 leaves with 359 buffers (145 and 520), put 806 buffers on 554 nets for slew and 576 hold buffers, and its routing of the level ended at 530 violations, 214 after the continued routing. The threshold stage left hold at +0.009 ns and 70 pins over the slew limit, most of them scan-enable pins of the reorder buffer and the set gates.

The first sizing round resized 20 cells and added 112 buffers (8 split nets, three of them scan-enable nets, and 14 clock leaves), and legalization moved 124 cells. Its continued routing read 2,275 violations after its rounds, and its first rip-up attempt, on 1,021 nets, was at 8,094 when the run was stopped at 07:40; the second sizing round, the final stage and sign-off did not run on top P, nor the hold ECO within its flow.

The violations lie where the cells crowd: of the 214 left after the timing ECO's continued routing, 213 lie at x 0 to 20 um, y 50 to 70 um, at the register port's 70 pins on the west edge; of the first sizing round's 2,275, 636 lie in the window x 0 to 22 um, y 48 to 72 um and 1,530 west of x 30 um. In that window the cells took 52% of the area after placement, 59% after the tree stage and 70% after the timing ECO, which put 422 of its 576 hold buffers there; 482 of the window's 504 delay cells sit on chains that end on a scan-in pin (read with OpenROAD's Python on ``5_4_vt_eco``). One likely cause, not traced path by path: the timing ECO's split buffers on the reorder-buffer leaves in the window (17 of them) gave their flops an extra stage of clock, so that the shift paths into those flops needed delay. This is open (Design review F24).

Top Q, a trial
--------------

Commit 67ee327 cut each leaf behind a top clock gate whose flops span more than 30 um into groups within that span, each with a leaf buffer of the leaf's cell on the same parent net, so that every flop keeps its number of stages. Top Q is top P's placement built again from its tree stage with it, at 14 threads from 07:46. The tree stage cut 387 leaves with 890 new buffers; the gated flops' mean arrival came within 25 ps of the free ones' (41 ps in top P); it found 1,185 hold endpoints and put in 1,302 hold buffers (603 and 628 in top P). Global routing had no overflow (worst slack -0.046 ns, hold +0.028 ns), and detailed routing ended at 0 violations. The timing ECO then split 9 clock leaves with 27 buffers (54 and 359 in top P), but, finding 5,740 hold endpoints under its 40 ps margin where top P's found 5,993, put in 5,305 hold buffers where top P's put 576, and its routing of the level read 30,896 and 14,197 violations after its first two rounds when the trial was stopped at 08:40. Commit 43b04d4 takes the cut out again. Why the cut leaves so many hold endpoints to the ECO's buffers was not traced.


Top R
-----

Read on top P's threshold-stage database (``5_4_vt_eco``, one session with the fast corner and its extraction), the 534 delay cells in the window at the register port were all HB4, 510 of them each alone in front of the scan-in pin of a reorder-buffer flop, and the launching and capturing flops of those shift paths were clocked within 10 ps of one another at 1,085 of the 1,166 scan inputs west of x 30 um. The clock was not the cause: the paths are a flop's output straight into its neighbour's scan input. On top Q's first routes (``5_2_route`` with the extraction that its timing ECO wrote) 6,208 hold endpoints lay under 45 ps at the fast corner, 5,000 of them scan inputs; about 120 lay under 15 ps and about 1,130 under 20. The timing ECO's 40 ps margin put a delay cell on nearly every shift path: top P's database held 6,241 hold cells after its ECO. Commit 9539646 takes the top's ECO hold margin to 15 ps, that of the tree stage, and leaves what the later routes lose to the hold ECO on the final routes (Design review F24).

Top R is top P's placement built again from its tree stage with that margin, at 14 threads from 15:35 to 17:30, followed by its views. Stage figures (worst slack at SS, hold at FF, in ns)::

    stage                 worst slack   hold     cells
    4_cts                 +0.002        +0.015   24,484
    5_1_global_route      -0.025        +0.008   24,616
    5_3_before_eco        -0.075        -0.063   24,616
    5_4_before_vt         -0.040        -0.020   25,941
    5_5_before_size       +0.022        0.000    25,941   (after the threshold stage, read afresh)
    5_6_before_size       +0.023        0.000    25,948
    5_7_before_hold       +0.023        0.000    25,948
    6_final               +0.023        +0.010   25,965

Up to the timing ECO top R repeats top P figure for figure. The ECO split the same 54 leaves with 359 buffers and put 806 buffers on 554 nets for slew, but found 120 hold endpoints under its 15 ps margin and put in 158 hold buffers (794 hold cells in the database after it, against 6,241 in top P); 1,569 cells were new or resized (7,016 in top P). Its routing of the level ended at 28 violations (530 in top P). The continued routing stopped once on ``DRT-1231`` at a reorder-buffer flop's scan-enable pin, took the wire off that pin's net (59 pins, Design review F25), and ended at 10. The threshold stage's own worst-slack figure read -2.335 ns, the stale incremental figure of Design review F17; read afresh it was +0.022 ns. The first sizing round resized 9 cells; the split of 8 clock leaves over 55 ps was not made, since its buffers took one setup endpoint under 5 ps. Its routing ended at 0 violations, and the second round found nothing to change. The hold ECO found 17 endpoints under 10 ps at the fast corner, put in 17 delay cells, and routed them to 0 violations. The final stage read setup +0.023 ns and hold +0.010 ns.

Sign-off of top R, from 17:53 at 4 cores each, with its own folders::

    signoff run signoff/dfa_top.toml -j 4 --only function,logic,timing,layout,project,lvs --out build/signoff/dfa_top.full
    signoff run signoff/dfa_top.toml -j 4 --only drc --out build/signoff/dfa_top.drc

The first reported 26 groups passed and two failed (``SIGNOFF FAIL``; goals open on the walk rate, as listed). ``clocks`` failed on clock slew at the typical corner: 68.1 ps against 60 at three of 6,162 clock pins, the far flops of one reorder-buffer leaf (a BUFx12 driving 13 flops over 39 by 34 um, ``u_reorder_buffer.g_entry[55].low[13]`` the worst). ``record`` failed since cell area (4,602.7 against 5,046.6 um2) and wire length (580,810 against 449,490 um) had moved from top N's recorded figures by more than 2%. Every other group passed, among them ``slack``, ``corners``, ``electrical``, ``routing``, ``lvs``, ``crossings``, ``equiv``, ``gatesim``, ``bench``, ``mutants`` and ``ir``. Port skew read 20.4 ps at SS on ``clk`` (limit 55.6). The drc run took 74 minutes and reported the two rules of the ``tool:`` row in ``signoff/pending`` with top M's counts, M4.W.3 2,662 times and M4.S.2 8 times; ``make check-nested-drc`` placed every marker on an M4 pin of an SRAM inside a partition (2,242 and 8 in the walkers, 420 in the front) and none off them.

On top R's final databases ``make scan-sim-dfa_top`` passed (5 chains, 7,204 shifts, 3,010 s in the simulator), and ``make flat-timing clock-report``, ``make xcheck``, ``make check-scan-exceptions`` and ``make check-targets`` ended with status 0.

With top R's groups, flat timing on its final databases (``make flat-timing``, sign-off's parasitics) read setup +23.5 ps at SS and hold +4.3 ps at FF in ``func``, with no budget fault in 64 port groups.

Top S
-----

The sizing rounds split the clock leaves over 55 ps at the slow corner only all together, and had split none on top R (Design review F26). Commit 0c010e6 adds a top stage between the second sizing round and the hold ECO, ``5_6_leaf_eco`` (``flow/lib/leaf_eco.tcl``): on the second round's extraction it gives the flops over ``leaf_eco(slew)`` of clock slew at the slow corner, and only those, a BUFx4 for each group within 20 um, at the group's centroid, and the sizing ECO's second session puts them in and routes their nets; the hold ECO then reads its database. The stage's log line (FLW-0171) prints its worst setup and hold figures as 0.0 ps, since the timer's command gives seconds there; they are not read anywhere else.

Top S is top R's database from its second sizing round on, at 14 threads from 19:28. At 55 ps the stage put 15 buffers on 8 leaves and routed them to 0 violations; the hold ECO then found 24 endpoints under 10 ps and put in 24 delay cells, routed to 0 violations. The final stage read setup +0.023 ns and hold +0.010 ns with 25,987 cells. Sign-off of its groups (``--only function,logic,timing,layout,project,lvs --record``, 6 cores) reported 26 passed, ``clocks`` failed and goals open on the walk rate: one flop, ``u_reorder_buffer.g_entry[17].low[10]``, read 60.9 ps of clock slew at the typical corner against 60. Setup read +0.023 ns at SS, hold +0.010 ns at FF, port skew 72.9 ps in ``shift`` (20.4 ps in ``func`` on top R), VDD drop 1.94%, and the recorded figures were renewed in ``runs/signoff.csv``. The flow's slow-corner reading of that flop lay at 55 ps or below, at least 6 ps under sign-off's typical one, so top T tried the stage at 50 ps.

Top T, a trial
--------------

Top T is top S with ``leaf_eco(slew)`` at 50 ps, from 20:10 at 14 threads. The stage put 48 buffers on 30 leaves, routed to 0 violations; the hold ECO then put in 38 delay cells for 38 endpoints under 10 ps, routed to 0; the final stage read setup +0.023 ns and hold +0.010 ns with 26,034 cells. Sign-off of its groups (same command, from 20:33) failed ``clocks`` again and worse: 103.1 ps of clock slew at the typical corner at 7 flops, ``u_reorder_buffer.g_entry[59].high[2]`` the worst; the other 26 groups passed. The limit stayed at 55 ps.

The cause was traced afterwards on top T's final database with sign-off's typical and slow parasitics (``parasitics/TT.spef`` and ``SS.spef`` of that run), read in ``openroad`` with sign-off's Liberty, and on the flow's own routes (``report_wire_length -detailed_route``, before and after the stage). The seven flops were not on new buffers: they were flops left on a leaf net that the stage had given a buffer. Such a net loses its wires and is routed again, and the new routes came out up to 45% longer: the ``g_entry[59]`` key leaf went from 110.9 um on M2 to M6 to 160.9 um up to M7, the ``g_entry[55]`` data leaf from 115.7 to 144.9 um and the ``g_entry[54]`` data leaf from 102.1 to 141.0 um. On the ``g_entry[59]`` leaf the stage had put one buffer 45 um south of the leaf's driver for the single flop ``start_state[8]``, and the flops that stayed on the leaf read 59 to 103.1 ps at the typical corner (71 to 111.7 ps at the slow one), where none had been over the limit before. The stage chose once, on the routes before it, and took only nets whose loads were all flops, so it could not read a net that drove one of its own buffers.

Not run on top S or top T: drc, flat timing and the project's checks (run on top R only). On top S's final netlist ``make scan-sim-dfa_top`` passed (5 chains, 7,204 shifts, 2,563 s in the simulator).

Top U
-----

Commit a242a82 runs the leaf stage in rounds (``leaf_eco(rounds)`` 3). Each round chooses on the extraction of the routes that the round before left (``5_6_leaf_rN``), and reads the flops on every clock net, those left beside an earlier round's buffer among them; a round that finds no flop over the limit ends the stage, and one past the last puts in nothing and warns of any flop still over. The limit stays at 55 ps at the slow corner, which reads the same routes slower than the typical corner that sign-off judges (top T: 111.7 against 103.1 ps at the same flop).

Top U is top R's database from its second sizing round on, at 14 threads from 22:06 to 22:34 (``make final-dfa_top abstract-dfa_top THREADS=14``). Round 1 found 29 flops over 55 ps on 8 leaves and put in 15 buffers, as top S's stage did; round 2, on those routes, found 10 flops over on 3 leaves and put in 5 more; round 3 found none. Each round routed to 0 violations. The hold ECO found 22 endpoints under 10 ps and put in 22 delay cells, routed to 0. The final stage read setup +0.023 ns and hold +0.010 ns with 25,990 cells.

Sign-off of its groups (``signoff run signoff/dfa_top.toml -j 6 --only function,logic,timing,layout,project,lvs --record --out build/signoff/dfa_top.full``) reported ``SIGNOFF PARTIAL``: 27 groups passed, ``clocks`` among them, goals open on the listed walk rate, drc not run. The worst clock slew at the typical corner read 47.6 ps (``u_reorder_buffer.g_entry[32].high[7]``; limit 60), port skew 72.9 ps in ``shift`` and 20.2 ps on ``clk`` in ``func`` at SS, setup +0.023 ns at SS, hold +0.010 ns at FF, 136.7 mW and VDD drop 1.94%. The recorded figures in ``runs/signoff.csv`` are top U's, and the build folder and ``runs/layout_strip.png`` hold its layout.

The drc group, run apart from the same start (``signoff run signoff/dfa_top.toml -j 4 --only drc --out build/signoff/dfa_top.drc``, 69 minutes), reported the two rules of the ``tool:`` row in ``signoff/pending`` with top R's counts, M4.W.3 2,662 times and M4.S.2 8 times, and nothing else judged; ``make check-nested-drc`` placed every marker on an M4 pin of an SRAM inside a partition (2,242 and 8 in the walkers, 420 in the front) and none off them. On top U's final databases ``make scan-sim-dfa_top`` passed (5 chains, 7,204 shifts, 2,478 s in the simulator), and ``make flat-timing clock-report``, ``make xcheck``, ``make check-scan-exceptions`` and ``make check-targets`` ended with status 0; flat timing read setup +23.4 ps at SS and hold +4.4 ps at FF in ``func``, with no budget fault in 64 port groups.
