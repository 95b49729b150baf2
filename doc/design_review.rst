Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it. They got the requirements and the plan, worked concrete cases through it step by step (area and pins against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards), and reported only faults that they could show with a failing case. The plan was then fixed, and the fixes stand in the specification. A second review of the fixed plan, made the same way, found the cases S1 to S4. The changes after the RTL freeze for routability (bank pair registers, the table write in each context, the chain link's condition and the split gather) were reviewed the same way before their RTL was written, by a reviewer who had no part in them, and the cases U1 to U10 are its findings. The rows F1 to F26 are faults of the flow and of the top's RTL found since.

Each fault is covered by a bench run (``test=NAME``), a project simulation, the Murphi models or a flow run. The status column gives what those runs show on the design as it stands, from these runs:

* the sign-off bench, ``signoff run signoff/dfa_top.toml --only lock,design,bench``, on the RTL at ``CONTEXTS`` 6 (commit 9a5d0b2, and again with the bench of commit e09b3e9): all 12 runs end ``BENCH PASS``, with ``hit_latency_cycles`` 6, ``loop_cycles_per_byte`` 4.000, ``walk_bytes_per_cycle`` 4.001 and ``walk_bytes_per_cycle_continuations`` 2.783
* ``make sim-contexts`` at commit 031cfc8: the workload and the chain burst end ``BENCH PASS`` at 5, 6 and 10 contexts, and the workload makes 4.004, 4.011 and 4.025 bytes a cycle (3.969 at 5 contexts at commit 9a5d0b2, before the walker link was cut to one register)
* ``make model`` as recorded in the model notes: no error in either model, and every variant with a rule taken out reports its error
* the run records of the walker, front and top placements, the global route trial and the routability of both partitions
* the release run (run record "Release 1.0 run"), whose sign-off ran every bench case on the synthesized and the final netlist of the walker and of the front from four start states (three seeds and all ones), with no timing in the simulation: all 24 runs of each level pass

"Pass" means that the run passes its own checks on the RTL. The rows R1 to S4 give the runs made before the RTL freeze; every level has since been routed and signed off in four passes, the last the release run (README, section "Release 1.0"), and the rows U1 to U10 give the runs of the changes after the freeze: ``make sim`` and ``make sim-front`` on the merged RTL (all 12 runs and the front's bench pass), ``make sim-contexts``, ``make band-crossings`` and the routing runs of the run record "Partition routing after the RTL changes".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Status
   * - R1
     - Westward merges alternated without backpressure. A beat request from walker 2 waits in walker 1's link register, the next one from walker 2 arrives on the same register and one is lost, so its context never finishes and the reorder-buffer head stops.
     - high
     - Through traffic always goes first at a westward merge, and a walker's own messages wait in its own queues, sized by its credits.
     - ``test=chain_burst``, ``make model``
     - Pass: ``test=chain_burst`` at 6 contexts, and at 5 and 10 in ``make sim-contexts``. ``make model`` passes, and its variant with alternating merges loses a result.
   * - R2
     - A record whose continuation points to itself is fetched every cycle, holds its bank, stops every context that needs it and stops the output for good. The beats of a walk had no bound either.
     - high
     - At most seven continuation records a state entry and eight beats a walk. A breach ends the walk with result 0, sets ``WALK_ERROR`` and counts in ``ERRORS``.
     - ``test=bounds``
     - Pass: ``test=bounds``, on the RTL and on the final netlists of the walker and the front (release run).
   * - R3
     - ``CONTEXTS`` lived in the walker only. At 6 the top dispatched to contexts that do not exist, and at 10 the front's beat queue of 64 overflowed and a 3-bit context field aliased contexts 8 and 9 onto 0 and 1.
     - medium
     - ``CONTEXTS`` is in ``dfa_pkg``, imported by all three levels, and every credit, depth and width is derived from it, with a 4-bit context field.
     - ``make sim-contexts`` (6 and 10)
     - Pass for results: the workload and chain burst at 6 and 10 contexts check every result, and the rate at 10 is 4.025 bytes a cycle.
   * - R4
     - A result arrives behind two queued fills, its slot retires and is reused by another flow, and the late fill writes the new flow's tag with the old result, so later headers hit a wrong result.
     - high
     - Key and result are copied into the fill queue when the result arrives. A fill that finds the queue full is dropped and counted.
     - ``test=front_full``, ``make model``
     - Pass: ``test=front_full``. ``make model`` passes, and both models report the wrong hit without the rule.
   * - R5
     - A fill reads a set before the flush sweep clears it and writes the whole word back after, so two results from before the flush hit after it.
     - medium
     - A flush marks misses in flight and queued fills not to be filled, waits for the fill writer to empty, and sweeps through the same writer.
     - ``test=flush``, ``make model``
     - Pass: ``test=flush``. ``make model`` passes, and the pipeline model reports the stale fill when the sweep does not wait.
   * - R6
     - A core reset clears a completed commit's acknowledge before the ``reg_clk`` side sees it. After the reset the core takes the held request as new and commits a zero record, and software is told it succeeded.
     - medium
     - The core reset is synchronized into ``reg_clk``. A request open across a core reset is acknowledged after it without being carried out again, and ``REQUEST_LOST`` is set.
     - ``test=register_reset``
     - Pass: ``test=register_reset`` and ``test=resets`` at the minimum lengths.
   * - R7
     - A record commit wins bank 2 at the edge at which a continuation must sample it. The pointer existed on the SRAM output only and was lost, and the walk returned a wrong accept ID while tables were loaded.
     - medium
     - Continuations go ahead of register accesses, and a continuation that waits keeps its pointer in a register.
     - ``test=table_writes``
     - Pass: ``test=table_writes``.
   * - R8
     - A five-edge loop and a 13-cycle start at the far walker gave five contexts about 0.9 bytes a cycle a walker, 3.56 in all for 16-byte scans, and a bench at eight contexts would never show it.
     - high
     - A four-edge loop (the table is written from the record register), a dispatch that names the context, and beats 0 and 1 pushed behind the dispatch.
     - ``make sim-contexts`` (5), ``test=workload``
     - Passed before the changes after the freeze: 4.004 bytes a cycle at 5 contexts and 4.011 at 6 (``make sim-contexts`` at commit 031cfc8). On the changed RTL, with the beat path one edge longer, 4.006 at 5 and 3.988 at 6, below the target at 6 (see U7). The figure rests on the window's edges, since four walkers at one byte step a cycle each cannot exceed 4.0.
   * - R9
     - Continuations cancelled byte steps already issued. With one continuation in five steps and uniform banks a walker made 0.95 bytes a cycle, 3.8 for the four.
     - high
     - No throughput fix. The fixed loop latency needs the rule of S1, under which each byte-step continuation record costs one issue slot. The throughput target is met on the sustained workload, whose table has no continuation records, and the continuation run reports its own figure.
     - ``test=continuations``
     - Runs and passes its checks: 2.783 bytes a cycle on the continuation table. ``loop_cycles_per_byte`` is measured only on a table without continuation records (4.000), so the continuation run's loop time is not yet reported.
   * - R10
     - The top's column of 70 by 138 um at 53% left 2,311 um2 after its SRAMs, less than its flops alone need, and the front at 78 um started near 57%.
     - high
     - Widths are derived from counted flops at scan-flop area (79 um for the top's column, 84 um for the front, 126 um for a walker) and are redone from the first synthesis.
     - ``make check-floorplan``, placement runs
     - Partly covered: ``make check-floorplan`` passes on the placed walker and front at 6 contexts (53.7% and 53.6%), and holds the front to its stacked staging SRAMs. The top's column is placed at 52.9% on a working copy of its RTL, and the floorplan check does not judge it. The measured widths replace the plan's (see the specification, Sizing).
   * - R11
     - Four 84 um banks cannot stack in 138 um, banks side by side faced each other's backs, and about 740 wires had to cross the bank slots to reach the tables.
     - medium
     - Two facing pairs of banks with 12 um pin channels, flipped so the read-data pins face the table band, whose tracks are counted before the walker's width is fixed.
     - placement runs, global route
     - Fails: neither partition routes clean on M2 to M5. After the RTL changes (rows U1 and U2) the worst cut of the walker's band carries 1,555 nets against 1,758 tracks, and in the release run global routing after the tree leaves 63 overflow in the walker and 115 in the front; sign-off's checker then finds 198 routing violations in the walker and 1,280 in the front, each in one corner (run records "Partition routing after the RTL changes" and "Release 1.0 run"). Before the changes the walker's global route ended with 25,692 to 38,712 overflow.
   * - R12
     - The clock trunk was on M7, which is vertical in ASAP7, so an east-running trunk had no tracks. On M6 the far walker's clock pin is about 265 ps after the front's.
     - medium
     - Trunk on M6 at mid-height with a wide-spacing rule, M7 drops, and padding in the west branches to balance the partitions' clock pins.
     - ``make flat-timing``
     - Fails: in the release run the trunk on M6 and M7 brings the partitions' clock pins to 306 ps (walker 3) through 590 ps (the front) at SS, 284 ps apart, since the pads were set on wires estimated as M5 and the step that sets them again on the global routes is off (F2). ``make flat-timing`` fails with setup -12.7 ps and hold -88.9 ps at SS and -49.7 ps at FF, with 3 budget faults of 64 port groups, and the top's clock slew is 86.2 ps on 25 pins (run record "Release 1.0 run").
   * - R13
     - Scan, clock tree, repair and SRAM hold buffers grow a synthesized 116,000 cells to 130,000 or more after placement.
     - medium
     - ``CONTEXTS`` is set from the placed cell count, without fill and tap cells, within the accepted range.
     - placement runs
     - Covered: placed counts at 6 and 8 contexts are recorded (116,833 and 137,673 partition cells, and 22,512 for the top's own logic on a working copy), and ``CONTEXTS`` is 6.
   * - R14
     - The kit's SRAM models OR new data into old, and the 64x256 has no model, so a reused slot or an evicted way reads corrupted data in simulation.
     - medium
     - The project has its own overwriting model of each SRAM.
     - ``test=sram_rewrite``
     - Pass: ``test=sram_rewrite``, on the RTL and on the final netlists of the walker and the front (release run).
   * - S1
     - Continuation records of several byte steps wait for one another at the banks, and their waits add up until a byte's loop exceeds its fixed latency of five cycles plus one a record.
     - high
     - At most one byte-step continuation chain is live in a walker, and its continuations go first at every bank. While it is live, every other byte step's first bank read is cancelled and reissued.
     - ``test=continuations``
     - Pass: ``test=continuations`` checks every result (2.783 bytes a cycle). The loop time a byte with continuations is not measured at the ports.
   * - S2
     - A walk ends early on a bound while one of its beats is still requested. The beat arrives after the next header has been dispatched to the same context and is taken as that header's.
     - high
     - A context returns its result only after every beat sent or requested for its walk has arrived and been discarded.
     - ``test=bounds``
     - Pass: ``test=bounds``. ``make model`` passes, and its variant that returns the result early gives a beat to an idle context.
   * - S3
     - After a flush write, headers still hit old entries in the sets that the sweep has not yet reached.
     - medium
     - Every lookup is a miss from the cycle in which the flush write takes effect until the sweep ends, including a lookup already reading the cache.
     - ``test=flush``
     - Pass: ``test=flush``. ``make model`` passes, and both models report the hit without the forced misses.
   * - S4
     - A header of a disabled profile is neither looked up nor walked and has no defined result, so it stops the reorder-buffer head.
     - high
     - The front sends the key message of every header with the profile's ``ENABLE``, and the top returns result 0 with ``res_hit`` 0 for a disabled profile, in header order.
     - ``test=disabled_profile``
     - Pass: ``test=disabled_profile``.
   * - U1
     - The chain link's condition named a track count at a reserve that no run had shown, so it could not be evaluated, and its fallback (through traffic on M6 and M7 with channel registers) would move the westward merge into the channel, which needs backpressure or an unregistered walker port, and add a register a hop to every walk's gap, as in the link that made 3.969 bytes a cycle at 5 contexts.
     - high
     - The gate is ``make band-crossings`` at the global router's stock reserves (1,758 tracks over the band). The through traffic stays in the walker while it passes; the fallback would need its own review and a 5-context run.
     - ``make band-crossings``
     - Pass: the gate fails on the walker before the change (2,072 nets at x 96 um against 1,758 tracks) and passes on the changed walker (1,555 at placement, 1,600 after the tree), so the through traffic stays in the walker (run record "Partition routing after the RTL changes").
   * - U2
     - Decoding the write-back once beside each half of the contexts helps only the cut between the halves: at a cut inside a half, that half's 704 decoded wires still cross, and the worst cut (x 95 um) lay inside one.
     - medium
     - Each context decodes its own writes from two record buses of about 90 wires (deltas, effective mask, accept ID), so no decoded wire leaves a context.
     - ``make band-crossings``, global route
     - Pass at placement: the worst cut fell from 2,072 to 1,555 nets and global routing at placement has no overflow; after the tree 59 overflow is left in the band at x 40 to 50 um (same run record).
   * - U3
     - The changes add flops and logic after the freeze with no count, on an outline fixed at 53%.
     - medium
     - Sizing gives the counts after synthesis, and the floorplan utilization is reported beside 53%.
     - synthesis, ``make check-targets``
     - Done: the walker has 4,335 flops and 22,669 logic cells after synthesis (56.6% on the frozen core), the front 5,276 and 20,721 (53.0%), in Sizing.
   * - U4
     - The front's lane registers took only the byte index, so bytes of a beat past its count would carry header bytes, against Interface, "Scan fields and beats".
     - low
     - A valid bit travels with each byte index, and a byte past the count is zero in both lanes.
     - bench case on the front's beats past the count
     - Pass: the front's own bench (``make sim-front``) checks every beat at its east port, bytes past the count included, on the changed front.
   * - U5
     - The continuation wire between the pairs was given as 80 um, where the route from a bank's read pins up into the band and down the far channel to the address pins is about 170 um.
     - low
     - The loop budget states that route.
     - walker timing after placement and routing
     - Stated in the loop budget. Timing of the routed walker is in the same run record.
   * - U6
     - Two edge 4 paths were left out of the loop budget: the start record's delta filter behind the slow record register, and the best accept ID compare across the band.
     - low
     - The filter runs on the SRAM output for both records, and each context compares the accept ID with its own best.
     - walker timing after placement and routing
     - Stated in the loop budget, and the RTL filters both records on the SRAM output and compares the accept ID in each context. Timing of the routed walker is in the same run record.
   * - U7
     - The throughput figures and the status of R8 predate the front's extra beat edge.
     - low
     - The figures are measured again on the changed RTL.
     - ``make sim-contexts``
     - Run: ``make sim-contexts`` on the changed RTL gives 4.006, 3.988 and 3.983 bytes a cycle at 5, 6 and 10 contexts, below 4.0 at 6 and 10 by the measuring window's edges (a least-squares fit over the same window gives 4.003 at 6); listed as pending.
   * - U8
     - Several statements could be built wrongly: a record "stays one cycle" in its pair register (it stays until its pair is read again), "from any two banks" (a shared slow read uses one), the halves at 5 or 10 contexts, and where the done flag comes from.
     - low
     - The write is qualified by a valid bit registered with the tag, the shared read is stated, the halves are gone with the decode in each context, and done and error come from each bank's continuation bit.
     - bench runs
     - Done in the specification, section "Bank pairs and the table write-back".
   * - U9
     - No bench case names the bank pair hazards: a chain that alternates pairs, a step and a slow read in one pair in one cycle, a slow read shared with a step, ``FETCH`` during a live chain.
     - low
     - Directed tables for each in ``test=continuations``.
     - ``test=continuations``
     - Pass: ``test=continuations`` walks chains across banks 0, 2, 1, 3 and 0, a start state that byte steps also read, and chains in bank 0 beside start chains from bank 1, with records fetched back throughout (596 results); on the earlier RTL three fetches returned ones in bits 127:99.
   * - U10
     - Outside the change: the beat server dropped a dispatch's beat 1 on beat 1's own scan length, not on beat 0's last, so a profile write between the two beats' field reads left a context waiting for a beat 1 that never came, or sent one after a last beat 0.
     - high
     - Beat 1 is dropped on beat 0's last, held in the field-select register when beat 1 reaches that stage.
     - a directed simulation of the front (625 writes, 56 misses before, none after), and a bench case
     - Pass: ``test=bounds`` rewrites FIELD0 from 5 to 20 and 20 to 5 bytes around the beat jobs of each dispatch, and ``make sim-front`` checks beat 1 at the front's port; on the earlier RTL the first hung at cycle 48,164 and the second found beat 1 after a last beat 0 and none after a beat 0 without last.
   * - F1
     - The budget of a port group took the bit with the shortest path inside, so that ``east_result_valid``, whose path runs on through the westward merge, was left 483 ps where it needs 615 ps, and the walker missed setup by 0.204 ns on it.
     - medium
     - A group gives the outside the longest delay that any of its bits needs there and half of the group's smallest slack, and the results' valid bit has a group of its own on both sides of a walker (Specification, section "Timing").
     - ``make budgets-from-top``, walker sign-off
     - Pass for that path: on the same routed walker the merge path meets its new budget of 305 ps. Other port paths miss by up to 65 ps in the release run, where the views' own delays read 30 to 80 ps short of sign-off's.
   * - F2
     - The top's clock balance put pads on the clock nets after global routing, and repair then stopped on the pads' unrouted nets (EST-0104), so the release run's first top build ended in its global route stage.
     - medium
     - Routing the level again whole after the pads, or putting the step inside an incremental route, did not help. The step is now a stage of its own (``4_1_clock_routes``), and the global route stage routes and repairs the level in a new session.
     - the top's stages 4_1_clock_routes and 5_1_global_route
     - Done for the stop: on the release run's top tree the stage put the partitions' registers at 741.6 to 761.4 ps and the own registers at 746.8 ps (target 750.3 ps) on the global routes, and the global route stage then repaired the level with no EST-0104 (run record "Clock gates without trees of their own, and the top's clock balance as a stage"). On the top built on this pass's walker, the routed clock pins arrive at 321 to 405 ps at SS (284 ps apart in the release run, 84 ps now), the top's own flops at a mean of 627 ps (939 ps before), and ``make flat-timing`` finds no budget fault and no hold miss at the result port (run record "Clock gates without trees of their own, and the top's clock balance as a stage").
   * - F3
     - The front's router setting names its last round, and was set one round late, so the release run's front ended at round 17 with 1,274 violations, after 477 at round 16.
     - low
     - The setting stops after round 16.
     - the front's next route
     - Done: the front's route of the run record "Clock gates without trees of their own, and the top's clock balance as a stage" stopped after round 16, with 557.
   * - F4
     - The clock tree builder gave every clock gate a tree of its own, however few its registers: three buffers below each of the walker's 192 table entries (576 of its 1,047 clock buffers), which stood where its contexts' cells were already densest, and three below each of the top's 256 three-flop gates.
     - medium
     - A gate with no more than a set number of flops drives them itself, sized up to ICGx4 (the kit's ICGx2 drives no better than ICGx1); in the front, a gate whose flops spread over more than 25 um keeps one buffer at their centroid.
     - the tree stage of each level
     - Partly: walker overflow after the tree from 63 to 22 and detailed routing from 205 to 161, front overflow from 115 to 60; the front's centroid buffers then gave 99.7 ps of clock slew at the typical corner on 19 pins at its final stage (130.7 ps on 13 pins with the corner's blockage), worse than the builder's trees, so a spread gate should keep its tree (run record "Clock gates without trees of their own, and the top's clock balance as a stage"). The timing ECO's leaf split took the front's clock slew to a pass on its trial database, which the front did not take for its routing (F7 and run record "Decoders off the top's reorder-buffer reads, and a timing ECO at every level"); the tree stage itself is unchanged.
   * - F5
     - The builder's sink clustering put two flops 50 um west of a leaf buffer on that leaf (the walker's ``west_result_context[2]`` and ``[3]``), whose wire gave them 166 ps of clock slew and a 77 ps hold miss at the final stage.
     - medium
     - A flop further than 8 um from its leaf buffer moves to the nearest other leaf of the same parent net when that one is nearer (walker).
     - the walker's tree stage and sign-off
     - Done: 70 flops moved at the tree stage; the walker's clock slew passes (29.5 ps at the typical corner) and so does its hold (+0.005 ns) (run record "Clock gates without trees of their own, and the top's clock balance as a stage").

   * - F6
     - The top's ECO freed the hold buffers before its slew repair, which then used them as wire buffers: on the front's trial an HB1xp67 drove a header input's 27.5 fF wire with 532 ps of slew, and setup read -0.213 ns after routing.
     - medium
     - The hold buffers are freed only for the hold repair, after the slew and setup repair.
     - the ECO stage of each level
     - Done: the front's ECO then read setup -0.050 ns and the walker's -0.015 ns at sign-off, with 19 and 11 slew pins (run record "Decoders off the top's reorder-buffer reads, and a timing ECO at every level").
   * - F7
     - Routed again in detail after the ECO, a partition does not keep its earlier routing quality: the detailed router on the ECO's nets alone, with every other wire in place, ended its first round with 2.3 million violations on the front, and the whole front routed again ended at 60 violations with 13 shorts at the high SRAM's corner, against 15 and none before.
     - medium
     - Every wire goes before the ECO's detailed route. The front keeps its earlier routed database; the walker, whose ECO ended at 63 violations against 87, takes the ECO.
     - the ECO stage and the final stage of each partition
     - Open for the front: its clock slew, hold and slew rows stand until an ECO whose routing is as good as the level's own; its second ECO trial, with F9's fix, again ended at 36 violations with 7 shorts, 28 of them at the high SRAM's corner, and a second round of repair that routed only the changed nets on the top stopped in the detailed router without a message (run record "Timing ECO on estimated new wires, and the cache SRAMs clocked at the mean").
   * - F8
     - The top's key read for the fill queue, and then its head read, each decoded a 6-bit slot in front of a 64-way AND-OR across the reorder buffer; the key read missed setup in every routed top, by 13 to 46 ps, and the head read by 164 ps before the ECO once the key read was fixed.
     - medium
     - The walk result's slot is registered as a one-hot select, and the output register keeps a one-hot head select that turns with the head pointer; no cycle changes.
     - ``make sim`` (12 runs, same cycle counts) and the top's routed builds
     - Pass for both reads: on the tops with both selects neither read is among the worst paths. The top of commit 855fc70 read -0.012 ns before its ECO and -0.136 ns after it at sign-off, on the fill queue's read pointer to the cache SRAMs through two of the ECO's hold buffers (run record "Decoders off the top's reorder-buffer reads, and a timing ECO at every level"); top G (commit bc2960b, F9 and F10 fixed) passes setup at sign-off with +0.040 ns (run record "Timing ECO on estimated new wires, and the cache SRAMs clocked at the mean").
   * - F9
     - The timing ECO read the extraction with no estimate source set, so the resizer judged every net that it made or changed with no wire (EST-0027). On top F a hold buffer beside its driver, read at 70 ps, drove a 21.5 um wire once routed and took 212 ps, and the fill queue's read pointer to the cache SRAMs went from +0.040 ns to -0.136 ns of setup.
     - high
     - Placement's estimate is set before the extraction is read, so the resizer re-estimates the nets that it changes and the extraction stands for the rest; each level is routed again globally after the repair, since incremental global routing stopped the partitions' setup repair (GRT-0703).
     - the ECO stage of each level
     - Pass for the top: top G passes setup at sign-off (+0.040 ns). Open at the partitions: routed again in full after the repair, their untouched nets come out longer than the extracted routes that the ECO judged (walker 60 slew pins against 11; the front's trial 36 routing violations against 15) (run record "Timing ECO on estimated new wires, and the cache SRAMs clocked at the mean").
   * - F10
     - The tree stage hangs each SRAM's clock on the tree level that clocks it a set advance before the mean free flop, on placement's estimate. On top F the cache SRAMs came out 100 ps before the mean on extracted wires (50 planned) and 163 ps before the fill queue, with their address inputs at +15 ps of setup and their read data at +278 ps.
     - medium
     - The top's advance is 0: its SRAMs are clocked with the mean free flop at placement. The partitions keep 50.
     - the top's tree stage and sign-off
     - Pass: top G read +0.021 ns before its ECO (top F -0.012 ns) and passes setup at sign-off (run record "Timing ECO on estimated new wires, and the cache SRAMs clocked at the mean").
   * - F11
     - The front's pin plan kept a north pin's centre half a pin and one track from an M5 strap pair, 0.054 um between pin and strap, where the technology asks 0.072 um next to a wire wider than 0.025 um; every build left eight M5 spacings at ``hdr_data[17]`` and every 66th bit after it, which no routing can clear.
     - low
     - The plan keeps the wide-wire spacing from each strap pair; the floorplan stage is stamped by the pin plan that it reads, so that levels whose pins do not move keep their stages.
     - the front's detailed route and sign-off's routing check
     - Pass: the front built from its floorplan on the new plan ends its own detailed route with 2 violations (M3 spacings to the supply rails), none at the north pins (run record "Routing continued after the ECO, a threshold swap on the final routes, and the front's north pins clear of its straps").
   * - F12
     - The timing ECO repairs on the extracted routes and then routes its level again in full; the new routes undo part of the repair (walker G: setup -0.090 ns at an output, 60 slew pins; top G: hold -0.009 ns, 103 slew pins), and routing only the changed nets failed four ways on this OpenROAD.
     - medium
     - A threshold-swap stage after the ECO gives LVT data cells on failing setup paths and LVT drivers of nets over the slew limit their SLVT twins, whose layout differs only in the implant, so no wire changes; the ECO repairs slew 20% inside the limit, calls the detailed router a second time where violations remain, and the top aims 40 ps inside for hold.
     - the ECO and threshold-swap stages of each level, and sign-off
     - Open for slew and one port. Fifth pass: the walker passes setup and hold inside (hold mended by slower twins, F15), output setup -0.013 ns at the port register of ``east_config_wdata[2]``, which also drives loads inside; 32 slew pins, its ECO repairing to the limit again (F14). The front: setup -0.015 ns on one input path whose input buffer drives a wire routed twice its pins' span, 35 slew pins, hold passes. Slew misses lie on nets that the router detours to 2 to 2.6 times their pins' span (run record "Routing continued as a stage of its own, and hold mended by slower thresholds"). Fourth pass: walker setup -0.005 ns, output -0.010 ns, hold -0.012 ns at FF, 14 slew pins; front setup -0.026 ns, 46 slew pins; top J setup +0.043 ns, hold +0.025 ns, 9 slew pins, clock slew 76.4 ps on 4 pins (run record "Routing continued after the ECO, a threshold swap on the final routes, and the front's north pins clear of its straps").
   * - F13
     - The threshold-swap stage wrote the database that it had extracted, and the extraction takes the wires' patches out of it: sign-off found 14,273 M2 areas under the minimum on the front. The same stage first swapped the launch clock's buffers too, which moved the walker's port registers' clock (port skew 73 ps against 35 ps).
     - high
     - The swaps go into a fresh copy of the routed database, and cells that drive a clock keep their cells.
     - sign-off's routing and clock checks of each level
     - Pass for both: the front's sign-off finds no area under the minimum and 3 routing violations, and the swap leaves every clock cell as built (run record "Routing continued after the ECO, a threshold swap on the final routes, and the front's north pins clear of its straps"). The walker's port skew, 64.0 ps against 55.6 ps after the fix, is not the swap's: it has not been traced.
   * - F14
     - The timing ECO called the detailed router a second time in its own session where its first call left violations. That call did little (front 26 to 29, walker 161 to 171) and its first round counted the first call's last report twice, while the same call on the written and reloaded database took walker G from 56 to 2. The walker's slew repair 20% inside the limit also put three times the buffers into the context-0 decode cluster (171 violations after the ECO, 3 shorts at sign-off).
     - medium
     - Continued routing is a stage of its own that reads the ECO's written database (``5_3_eco_continue``), and the walker repairs slew to the limit itself.
     - the stage's log and sign-off's routing and lvs checks
     - Walker: 56 to 1 by the router's count, 1 M3 spacing at sign-off, lvs passes (3 shorts before). Front: 26 to 3, the same 3 M3 spacings at the supply via stacks as before. Open for those 4 (run record "Routing continued as a stage of its own, and hold mended by slower thresholds").
   * - F15
     - The timing ECO repairs hold on the extracted routes and then routes its level again in full; the new routes took the walker's hold from its 15 ps margin to -0.012 ns at FF at sign-off, and flat timing read -9.0 ps inside every walker. The threshold stage mended only setup and slew.
     - medium
     - After its setup and slew swaps, the threshold stage gives a cell on each hold path within ``eco(vt_hold_fix_margin)`` its slower twin (SLVT to LVT, LVT to RVT), the one with the most setup slack over a guard; a swap that breaks setup or slew goes back. RVT views are read wherever a database after the swap is timed.
     - the threshold stage, the final stage's fresh timing and sign-off
     - Pass: walker hold +0.011 ns on the final stage and a pass at sign-off (9 cells swapped); front +0.010 ns (5 cells); in a trial on walker J the worst hold went from -9.0 to +5.9 ps with 154 cells (run record "Routing continued as a stage of its own, and hold mended by slower thresholds").
   * - F16
     - The threshold stage looked up a path's cells in the database by the timing graph's unescaped names and the slew report's pins as patterns; for every name with an index (``best[75]$_DFF_P_``) both look-ups failed and the cell was skipped, so no flop and no indexed cell ever took part in a swap.
     - medium
     - Instances are mapped by ``sta::sta_to_db_inst``, and report pins are looked up with their brackets escaped.
     - a trial on walker J's routed ECO
     - Pass: the setup and slew round took 91 cells to SLVT where it had taken 74, and the hold swap reached the launching flops (run record "Routing continued as a stage of its own, and hold mended by slower thresholds").
   * - F17
     - After its hold swaps the threshold stage's worst-slack figure (``sta::worst_slack_cmd``) read -1.325 ns on the walker and -1.335 ns on the front, while the path report of the same call read -0.011 ns on the front, and a replay of the front's swaps in a fresh session never read below -40 ps.
     - low
     - Traced in the seventh pass: the timer's incremental worst slack is left stale by the swaps, and a full timing update (``sta::find_timing_cmd 1``) gives the figure of the path report. The flow does not call it yet, since adding it changes the threshold stage's content and would make every level's stages from there again; the stage's figures file is not read after the hold swap, and the final stage times the same cells in a fresh session, so its figures are the flow's.
     - a trial of the threshold stage on the front's seventh-pass inputs, with the full update added, in a scratch folder at 4 threads
     - Traced, fix not in the flow: in the trial the stage read -1.335 ns before the full update and -0.011 ns after it, where the built front's stage file reads -1.335 ns and the next stage, timing the same cells in a fresh session, -0.011 ns (run record "Sizing on the final routes", section "The seventh pass").
   * - F18
     - Continued routing answers ``DRT-1231`` (a pin without an access point) by taking the wire off that pin's net and calling the router again, but it took the backslashes out of the pin's name before looking up its instance, while the database keeps them; on ``u_request_queue.entry\[272\]$_DFF_P_/SE`` after the sizing ECO's resizes in the front, the stage stopped (FLW-0132). The sizing ECO's list of sizes, read as a Tcl list, lost the backslashes the same way (FLW-0146).
     - medium
     - The name is looked up as the message gives it, and plain only if that fails; the sizes and splits are read as words.
     - a trial of the sizing ECO on the fifth pass's front
     - Pass: the trial went on past the pin (its net lost its wire and the router started again), and the sixth pass's continued routing, redone with the fix, repeats the fifth pass's round for round (run record "Sizing on the final routes").
   * - F19
     - Moving a cell on a routed database makes the detailed router work around it afresh: two cells moved 0.6 um away from the walker's one violation took its continued routing from 1 violation to 4,538 in the next round (510 after eight), and with the sizing ECO's resized cells to 6,664 after its first round and 670 after its fifth, against 2,237 and 12 without the move.
     - medium
     - The sizing ECO moves no cell away from a violation; it routes the named nets again, and cells move only as legalization of a new size needs.
     - the sixth pass's sizing ECO
     - Pass for the walker, whose routing ended at 0 with its 45 sizes and no cell moved away; the front's last violation, beside a supply via stack, stays open (run record "Sizing on the final routes").
   * - F20
     - The last slew repair of a level ran in its timing ECO on placement's estimate of the nets that it made, and the ECO then routed the level again in full; the new routes took other nets over the limit (walker: 32 pins at SS, small drivers on long nets; front: a BUFx24 whose 68 scan-enable loads sat at the end of 18 fF of M2 and M3), which no threshold swap mends.
     - medium
     - A sizing ECO on the final routes, in two rounds (``5_5_size_eco``, ``5_6_size_eco``), chooses larger cells of each driver's function and threshold on the extracted routes, splits the loads of nets that no size serves into groups with a buffer each (at the group's centre, or halfway to a far driver), and routes only the changed nets again.
     - the sixth pass's final stages and sign-off
     - Pass for the front (no slew pin at any corner after one round) and for the walker (none after the second round, 981c53a; 7 after the first, on two nets that the first round routed again after resizing their drivers); setup passes in both. Open at the top, where 5 slew pins and 1 capacitance pin are left after one round (run record "Sizing on the final routes").
   * - F21
     - A register request that the core had started, held by the host across ``reg_rst_n``, was parked with ``reg_ack`` low until the host dropped ``reg_req``, so a host that holds its request until ``reg_ack`` rises was never answered.
     - high
     - Under the register reset a held, started request goes to the lost state and is answered with read data 0 and ``REQUEST_LOST`` once the core has finished it, the link is idle and the reset has ended. A request answered before the reset took effect is not answered again.
     - ``test=register_reset``
     - Pass: a read held across the reset from before its assertion and from each of its first two edges, and the reset in each cycle of a transfer with the request held, are each answered once (13 errors on the block before the fix). Run record "A register request held across the register reset".
   * - F22
     - On the top built on the fixed register block (top O), 145 clock leaves read over the timing ECO's 55 ps on the first routes (8 on top L), and the ECO split them with 520 buffers, put 808 buffers on 654 slew violations and routed the level again; it then held 307 routing violations, hold -0.042 ns, 74 slew pins after the threshold stage and 110 after the first sizing round. A reading of the first routes with the ECO's extraction found 166 clock nets with a pin over 55 ps at the slow corner, and 100 of them were set gates of the cache's replacement state, each an ICGx1 that drives its three flops itself once the tree stage has taken the builder's buffers out: on routes within 4 to 10% of their half perimeter the slew followed the span, 55 ps at 13 um and up to 374 ps where a set's flops lay 140 um apart.
     - high
     - At the top, a clock gate whose flops lie more than 10 um from it by half perimeter takes the ICGx4 cell, whatever its number of flops (``cts(gate_strong_span)``).
     - the top built again from its tree stage (top P)
     - Pass for the set gates: 8 over 55 ps on top P's first routes (100 on top O), and the timing ECO split 54 leaves with 359 buffers (145 and 520); the top is not finished (F24). Run record "A register request held across the register reset", section "Top P".
   * - F23
     - Where the final routes leave hold under its margin, no stage of the flow puts in a delay cell: the threshold stage only slows cells already on the path, and the sizing rounds mend none. On top O the five worst hold endpoints (to -0.030 ns) were all leaves of one level-4 net of the top's own tree, routed 218 um for a half perimeter of 92 um from a buffer in the channel between the cache SRAMs across cache A to leaves west of it, with 100 ps of wire delay at the fast corner.
     - medium
     - A hold ECO on the top's final routes (``5_7_hold_eco``): on the second sizing round's extraction, the smallest of four delay cells, two in a row at most, in front of each endpoint under 10 ps at the fast corner, where its setup at the slow corner stays over 5 ps; the sizing ECO's second session puts them in and routes their nets.
     - a trial of the choice on top O's first sizing round (51 cells for 48 endpoints, none left under 10 ps on its estimate), and of both sessions on top P's threshold stage
     - Open: the choice and the insertion work (1 cell on top P, routed), but no top has reached the stage in the flow, and on top P's congested routes its routing ended at 350 violations (run record "A register request held across the register reset", section "Top P").
   * - F24
     - The timing ECO's hold repair on the top puts most of its delay cells on scan-in pins, and in top P 482 delay cells whose chains end on a scan-in pin stand in the 22 by 24 um window at the register port's pins (x 0 to 22 um, y 48 to 72 um), whose cells rose from 59% to 70% of its area; the level routed again by the ECO held 530 violations there (214 after the continued routing), and the first sizing round, which moved 124 cells to legalize its new ones, held 2,275 after its own routing, 636 of them in that window and 1,530 west of x 30 um.
     - high
     - The delay cells stood on direct shift paths (a flop's output into its neighbour's scan input, both clocked within 10 ps), which read 15 to 40 ps on the first routes: the ECO's 40 ps hold margin gave nearly every one a cell (6,241 hold cells in top P's database). The top's ECO now aims 15 ps inside, as its tree stage does (commit 9539646), and the hold ECO on the final routes mends what later routes lose. A cut of the gated leaves at the tree stage (commit 67ee327, top Q) had multiplied the hold buffers instead and was taken out (43b04d4).
     - top R
     - Pass: top R's ECO found 120 endpoints under 15 ps and put in 158 hold buffers (794 hold cells in the database), its routing of the level ended at 28 violations, and the sizing rounds and the hold ECO routed to 0 (run record "A register request held across the register reset", section "Top R").
   * - F25
     - Continued routing answers ``DRT-1231`` by taking the wire off the whole net of the pin without an access point. On a scan-enable pin that is a net of hundreds of pins: in top O's second sizing round the rounds rose from 3,155 to 5,320 and then to 8,532 violations after two such answers.
     - medium
     - Open: a narrower answer (the wires of the nets beside the pin) is not written, and changing the routing scripts would make every level's stages from the timing ECO again.
     - top O, top R
     - Open: in top R the answer took the wire off a scan-enable net of 59 pins, and the continued routing still ended at 10 violations, which the first sizing round's routing took to 0.
   * - F26
     - The sizing rounds split the clock leaves over 55 ps at the slow corner only all together, and split none where the buffers take any endpoint under its margin. In top R they left 8 such leaves (one setup endpoint fell under 5 ps), and sign-off's ``clocks`` group failed on three flops of one reorder-buffer leaf, a BUFx12 driving 13 flops over 39 by 34 um, at 68.1 ps of clock slew at the typical corner against its 60. A leaf stage that chose once (top S, top T) left flops over the limit on the leaves that it had given buffers, since those leaves were routed again up to 45% longer.
     - medium
     - A clock leaf ECO on the top's final routes (``5_6_leaf_eco``, commits 0c010e6 and a242a82, at 55 ps): only the flops over 55 ps at the slow corner get a BUFx4 for each group within 20 um, routed by the sizing ECO's second session, in up to three rounds, each chosen on the routes of the round before and reading the flops left beside earlier buffers; the hold ECO after it reads its database.
     - top U
     - Pass: on top U the stage's second round found 10 flops over 55 ps on 3 leaves that the first round's routes had made, the third found none, and sign-off's ``clocks`` group passed with 47.6 ps at the typical corner (top S: 60.9 ps at one flop; top T at 50 ps and one round: 103.1 ps) (run record "A register request held across the register reset", sections "Top S", "Top T, a trial" and "Top U").