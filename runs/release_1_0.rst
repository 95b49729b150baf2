Release 1.0 run
===============

Release 1.0 rests on one ``make signoff`` from a clean clone of commit 004cadc, with an empty build folder, started at 13:23 on this machine::

    git clone <repository> && cd <clone> && ln -s <empty folder> build
    make -k -j2 THREADS=7 SIGNOFF_JOBS=4 signoff

Both partitions were built side by side at seven threads each, the top after them, and each level's sign-off ran as soon as its views existed, at four cores. Every figure below is from this run's build folder. The budgets in that commit were timed on the fourth top pass with the changed walker's views (run record "Partition routing after the RTL changes"), and the pending list is the one of that commit, so a check that passed under a pending row of the earlier pass fails as stale.

The top's first build stopped in its global route stage: after the step that puts the partitions' clock pads in again on the global routes, repair stopped with EST-0104 (inconsistent parasitics state). Routing the level again whole after the step (commit d98627e) stopped the same way, and two trials beside the run (the step inside an incremental route, and repair on placement parasitics) showed no way on that we could trust, so commit b67df05 switches the step off. That change touches only the top's own files, so the partitions' stages kept their stamps, and the run went on from the top's global route with ``make -k -j2 THREADS=7 final-dfa_top abstract-dfa_top`` at b67df05, then the top's two sign-off runs and the project's checks as ``make signoff`` runs them. Release 1.0 is therefore commit b67df05 for the top and the project's checks, and 004cadc (its ancestor, with the same partition flow) for the partitions.

One setting of that commit was wrong. The front's router was meant to stop after round 16, where on the earlier run it stood at 292 violations before rising to 1,532; the setting names the last round, so it ran one round more, and this run's front went from 477 after round 16 to 1,274 after round 17. The setting now stops after round 16.

Walker
------

Stages (walker and front at seven threads)::

    stage              worst slack   hold       cells    utilization
    3_place            +0.014 ns     +0.013 ns  28,033   57.3%
    4_cts              +0.002 ns     +0.015 ns  29,792   59.0%
    5_1_global_route   -0.050 ns     +0.006 ns  30,017   59.3%    63 overflow (M4 42, M2 20), at x 40 to 50 um
    final              -0.063 ns     -0.033 ns  30,017

The detailed router, rounds 0 to 14::

    30,453  13,768  13,380  4,284  2,295  1,457  1,126  998  841  755  476  394  316  324  205

``signoff run signoff/dfa_walker.toml`` gave SIGNOFF FAIL with 21 checks passed (among them the bench, coverage, mutants at 27 of 30, the gate-level runs of all 12 bench cases on the synthesized and the final netlist from four start states, rtl, equivalence, power 26.93 mW and drop 0.30%)::

    routing     198 violations by sign-off's checker, 52 shorts among them, all at x 40 to 53 um, y 98 to 135 um
    drc         9 deck violations in the windows drawn (M4 bends 4, M4 spacing 2, M5 spacing 2, V4 spacing 1)
    lvs         36 shorts
    slack       setup -0.065 ns at SS (east_beat_request_walker[1] to west_beat_request_walker[1], 20 endpoints),
                output -0.060 ns (east_config_address[0], 5 endpoints), hold -0.033 ns at FF (a scan input, 20 endpoints)
    clocks      slew 131 ps at TT on 5 pins, port skew 63.5 ps on 2 of 313 port registers (west_result_context[3])
    electrical  268 slew pins at SS (worst 0.588 ns)
    record      fails: the figures differ from the pass recorded before (setup -0.204 ns)

The merge path of ``east_result_valid``, -0.204 ns on the earlier budgets, meets its new budget of 305 ps. What misses setup now are ports whose group budget leaves them less than sign-off's path needs: the views' own delays, which the budgets take, read 30 to 80 ps short of sign-off's paths at these ports.

Front
-----

Stages::

    stage              worst slack   hold       cells    utilization
    3_place            +0.001 ns     +0.011 ns  27,211   54.1%
    4_cts              +0.001 ns     +0.015 ns  29,098   56.4%
    5_1_global_route   +0.001 ns     +0.012 ns  29,183   56.5%    115 overflow (M4 46, M3 32, M5 21, M2 16), 48 of 53 gcells at x 60 to 75 um, y 90 to 100 um
    final              -0.010 ns     -0.018 ns  29,183

The detailed router, rounds 0 to 17::

    25,661  12,251  12,696  5,010  3,561  2,609  2,148  1,875  1,677  1,282  1,023  877  616  599  538  526  477  1,274

``signoff run signoff/dfa_front.toml`` gave SIGNOFF FAIL with 21 checks passed (the bench, coverage, mutants at 29 of 30, the gate-level runs of all 12 bench cases on both netlists, rtl, equivalence, power 14.16 mW and drop 0.16% among them)::

    routing     1,280 violations by sign-off's checker, 297 shorts among them, at the high SRAM's north-west corner
                (x 56 to 70 um, y 86 to 102 um, on the read data of the beat server) and around the profile words (x 8 to 19 um, y 86 to 90 um)
    drc         42 deck violations in the windows drawn (M4 spacing 32, V4 spacing 6, M5 spacing 4)
    lvs         66 shorts
    slack       setup -0.023 ns at SS (hdr_profile[3] to header_profile_select[7], 18 endpoints), hold -0.018 ns at FF (a scan input, 6 endpoints)
    clocks      fails: slew 64.8 ps at TT on 3 of 5,276 pins (u_beat_server.offset[0][4]), which has no pending row
    electrical  212 slew pins at SS (worst 0.572 ns)
    record      fails: the figures differ from the pass recorded before

Top
---

The top was built at b67df05 on the two partitions' views above (seven threads). Its tree put the top's free registers at 419.6 ps on estimated wires; the step that balances the partitions' clock pins again on the global routes is off (see above). Stages::

    stage              worst slack   hold       cells    utilization   SLVT
    3_place            0.000 ns      +0.040 ns  22,594   88.4%         0.5%
    4_cts              0.000 ns      +0.015 ns  25,359   88.8%         0.8%
    5_1_global_route   +0.012 ns     +0.018 ns  25,541   88.9%         0.9%    no overflow
    before the ECO     -0.102 ns     -0.008 ns  25,541                         on extracted parasitics
    final              -0.013 ns     -0.005 ns  25,557                 1.1%

The detailed router went 17,614, 5,170, 5,118, 403, 64, 2, 1, 1, 0 over rounds 0 to 8. The timing ECO on extracted parasitics added or resized 148 cells and routed the level again: 18,193, 5,264, 4,611, 395, 125, 30, 15, 2, 2, so the final top carries 2 router violations.

``signoff run signoff/dfa_top.toml --only function,logic,timing,layout,project`` gave SIGNOFF FAIL with 17 checks passed, among them the bench, coverage, the mutants (27 of 30), the gate-level runs of all 12 bench cases on the top's synthesized and final netlists (24 of 24), power (136.15 mW for the strip at the typical corner) and the crossings::

    equiv, rtl  fail only on their pending rows: both now pass, since the scan links between the partitions are in the top's RTL; the rows are removed
    routing     2 violations by sign-off's checker, 1 short (VDD to _12705_ on M3), both in the top's column
    slack       setup -0.013 ns at SS (10 endpoints, the key read for the fill queue), hold -0.005 ns at FF (3 endpoints, walker 0's configuration response)
    clocks      slew 86.2 ps at TT on 25 pins (u_reorder_buffer.g_entry[13]); latency 939 ps, skew 295 ps; port skew 38.9 ps passes
    ir          VDD 2.07% against 2.0% at u_walker3
    electrical  221 slew pins at SS, 2 capacitance pins
    levels      neither partition passes at its own level
    goals       walk rate 3.988 against 4.0
    record      fails: the figures differ from the pass recorded before

The top's drc (``signoff run signoff/dfa_top.toml --only drc``) started beside the other run and had not finished when this record was written. It was started again on the same databases later and stopped after about 20 minutes without a verdict, to free its cores for the partitions' routing, so the top has no drc figure from this release, and its pending row keeps the third pass's.

Project checks
--------------

``make flat-timing`` (routed netlists, sign-off's SPEF of each level, both corners and modes) fails: setup -12.7 ps at SS in ``func`` on the top's key read, as in its own sign-off; hold -88.9 ps at SS and -49.7 ps at FF in both modes, worst from the top's ``res_ready`` input to ``retire_valid``, a path that the top's own sign-off meets with its port budget, which we have not yet traced; and 3 of 64 port groups are budget faults (the front's header input at -63 ps hold, the front's key message at -6 ps and walker 0's results to the top at -3 ps, -14 ps in ``shift``). The third pass had setup -37.6 ps and hold -24.6 ps.

``make clock-report``: the top's own registers are clocked from 686 to 1,085 ps at SS (mean 939 ps), and the partitions' clock pins at 306 ps (walker 3), 356, 425 and 493 ps (walkers 2 to 0) and 590 ps (the front): 284 ps apart, where the tree stage had padded them within 10 ps on wires estimated as M5. The trunk runs on M6 and M7, and the step that would pad them again on the global routes is off.

``make scan-sim``: the walker's 4 chains (1,116 shifts) and the front's 4 chains (1,351 shifts) pass on their final netlists. The top's chains through the partitions were still shifting in Icarus when the release commit was recorded; ``make scan-sim-dfa_top`` and ``make check-scan-exceptions`` were then run again in the same clone on the same databases, and both pass: the top's 5 chains (7,137 to 7,142 flops on chains 0 to 3 through the front and the walkers, 92 on chain 4) took 7,174 shifts with no mismatch and no unknown bit, in 2,899 s of Icarus, and every scan port of the three levels reaches only its chain's first flop, with its enable from ``scan_en``.

``make check-targets``: SLVT (walker 0.1%, front 0.1%, top 1.1%) and the four channels (10.368 um) pass; the IR split fails on the top's own VDD drop of 2.07% against 2.0% (VSS 1.92%), and with it the walker reaches 2.37% and the front 2.23% against 3%.

``make views`` at b67df05: PASS, 35 files of the three levels with their manifest.

What is open
------------

Every miss above stands in ``signoff/pending`` with its figure. The release is not signed off at any level. The causes, in order of weight: both partitions' routing corners (the walker's contexts 0 and 2 crowd the west pair, the front's read data meet the byte select at the high SRAM), from which follow their drc, lvs, slew and clock slew; port paths that the budgets leave a few tens of ps short, since the views' own delays read short of sign-off's; the top's clock balance, switched off; the top's drop at walker 3; and the walk rate's window.
