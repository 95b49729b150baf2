Timing ECO on estimated new wires, and the cache SRAMs clocked at the mean
==========================================================================

This record follows the run record "Decoders off the top's reorder-buffer reads, and a timing ECO at every level". Its last top (top F) lost 176 ps of setup in its own ECO. This record traces that loss to the ECO's parasitics, changes the ECO stage of every level and the top's SRAM clock setting, and builds the walker's ECO and the whole top again (top G), with the front of ae62273 as before. The walker's ECO ran at 8 threads and the top at 8; the sign-off runs are ``signoff run signoff/LEVEL.toml --record``, the top's with ``--only function,logic,timing,layout,project,lvs``, so the top's drc was not run.

Where top F lost its setup
--------------------------

Top F's worst path after its ECO ran from the fill queue's read pointer to both cache SRAMs' ``addr_in[4]``, at -0.136 ns (+0.040 ns before the ECO). Read on sign-off's database and parasitics (OpenSTA, slow corner), it passes two of the ECO's hold buffers:

* ``hold2226`` (HB4xp67) stood at x 34.8 um beside its driver, an OR4, and drove a 21.5 um wire to its only load, a BUFx2 at x 56.3 um (20.3 fF, 386 ps of slew, 212 ps of delay); the BUFx2 fans out to ``u_plru.read_set[4]``, whose hold the buffer was for, and to the SRAMs' address;
* ``hold2225`` (HB4xp67) took 68 ps more on the same path.

The ECO's log has ``EST-0027 no estimated parasitics. Using wire load models`` before its slew, setup and hold repairs: with the extraction read and no estimate source set, the resizer judged every net that it made or changed with no wire at all, so a delay cell beside its driver looked as fast as one beside its load. The same mistake let the slew repair's buffers drive long wires.

The same database also shows that the cache SRAMs were clocked earlier than planned. The tree stage hangs each SRAM's clock buffer on the tree level that clocks it ``cts(sram_advance)`` ps (50) before the mean free flop, on placement estimates. On extracted wires the SRAMs' clock pins arrived at 548 ps, 100 ps before the mean of the top's flops (650 ps) and 163 ps before the fill queue's read pointer (711 ps), since the free registers' tree below that level is deeper than its estimate. The SRAMs' inputs then had +15 to +106 ps of setup at the address pins (the hold buffers aside), their read data +278 ps (cache A) and +325 ps (cache B), and their inputs' hold +169 ps at the slow corner.

Changes
-------

* ``flow/lib/timing_eco.tcl``: ``estimate_parasitics -placement`` runs before the extraction is read, so that the resizer re-estimates from placement each net that it changes while the extraction stands for every other net. The first figures of each ECO (``5_3_before_eco``) came out unchanged at the walker (-0.048 ns, hold +0.005 ns) and the front (-0.036 ns, hold -0.039 ns), so the extraction still holds for the nets that the repair does not touch.
* Incremental global routing during the repair stopped both partitions' setup repair with ``GRT-0703`` (no segment connects to the pin position) once the resizer estimated its wires; with the global routes' estimate instead of placement's it stopped with ``RSZ-0074`` (a tree found to 56 of 66 pins) on routes read back from the routed database. Each level is now routed again globally after the repair, as the top already was, and the setting ``eco(global_route)`` is gone.
* ``flow/dfa_top/setup.tcl``: ``cts(sram_advance)`` 0 for the top, so that the cache SRAMs are clocked with the mean free flop at placement. The partitions keep 50.

The partitions' ECO
-------------------

The walker's ECO (8 threads) repaired 88 slew violations with 93 buffers, setup at 27 endpoints from -0.048 ns to +0.011 ns (20 resized cells, 7 buffers removed), and hold at 48 endpoints with 53 buffers (margin 15 ps). Its detailed routing after each round::

    walker, this ECO      25,081  11,458  10,657  2,878  1,414  973  746  682  468  385  205  136  87  67  56
    walker, earlier ECO   25,027  10,951  10,443  2,742  1,258  893  622  523  429  356  150  121  68  63  63

``signoff run signoff/dfa_walker.toml --record`` on it gives SIGNOFF OPEN with 23 checks passed, every failing item on a pending row (the earlier ECO's figures in brackets)::

    routing     56 violations, 16 shorts (63, 16): 48 at x 39 to 42 um, y 97 to 111 um, the cluster of context 0's
                table-write decode; 5 at x 78 to 80 um, y 98 um; 3 near the north edge
    drc         2 M4 bends (M4.AUX.3) in the cluster (4 M4 spacings)
    lvs         16 shorts (12)
    slack       setup passes inside (-0.015 ns); output setup -0.095 ns on east_config_wdata[2], 2 of 242 outputs
                (-0.071 ns on east_config_address[0]); hold +0.006 ns at FF (+0.012 ns)
    electrical  60 slew pins at SS, worst 0.455 ns (11 pins, worst 0.367 ns)
    clocks      pass: latency 361 ps at SS, skew 82 ps, port skew 34.8 ps, slew 29.3 ps
    power       26.94 mW at TT; IR drop 0.30%

The internal setup miss is gone, and the routing cluster is as before. The slew pins are new: 25 of the 60 are the channel buffers of the staging register's write data (``split_pair0_*`` and ``split_pair1_*``, from ``flow/dfa_walker/place.tcl``), on nets that INVx1 drivers carry to both pin channels. Those nets were not changed by the ECO, so it judged them on their extracted routes, where they passed; the new global and detailed routes of the whole level came out longer. A slew margin in the ECO's repair, or stronger drivers for these nets, is the next step; the walker was not built again in this pass, since the top was already building on it. The output miss is the same kind of path as before: ``east_config_wdata[2]`` is a port register that also drives loads inside the walker, and the ECO's buffer beside it drives a 33 fF wire to an inverter with 258 ps of input slew. The port needs a register of its own.

The front's ECO (a trial, 6 threads) split 5 clock leaves by 23 buffers, repaired setup from -0.036 ns to -0.003 ns (``hdr_valid`` to ``hdr_ready``, its budget path) and hold at 107 endpoints with 67 buffers. Its detailed routing ended after round 16 at 36 violations, 7 of them shorts: 28 at x 65 to 70 um, y 105 to 115 um (the high SRAM's north-west corner, as in the earlier trial's 60), 8 M5 spacings at the header pins on the north edge and 2 M3 spacings at the profile words. Its final stage read setup -0.084 ns and hold +0.009 ns (``eco front trial G`` rows). Its own routed database has 15 violations and no short, and lvs passes there, so the front keeps it: ``signoff run signoff/dfa_front.toml --record`` on the front of ae62273 again gives SIGNOFF OPEN with 24 checks passed and the same figures, now on the bench of the top's current RTL.

Top G
-----

The top was built again from its floorplan on the walker above and the front of ae62273 (commit bc2960b, 8 threads, 73 minutes to its GDS). Its tree stage hung both cache SRAMs' clocks at 888 ps against a mean free flop of 890 ps (estimated). The flow's own figures (``eco top G`` rows in ``runs/table.csv``)::

    stage                     worst setup   hold        routing
    placement                 +0.099 ns     +0.040 ns
    clock tree                +0.021 ns     +0.015 ns   SRAM clocks with the mean
    global route              +0.040 ns     -0.014 ns   no overflow
    detailed route            +0.021 ns     -0.044 ns   0 violations after round 7
    after the ECO             +0.040 ns     -0.009 ns   0 violations after round 7

The ECO split 8 clock leaves by 20 buffers, repaired 80 slew and 1 capacitance violation with 92 buffers, setup at 16 endpoints within its 30 ps margin (2 cells resized) and hold at 1,973 endpoints within its 20 ps margin with 1,900 buffers, with no ``EST-0027`` in its log. ``signoff run signoff/dfa_top.toml --record --only function,logic,timing,layout,project,lvs`` gave SIGNOFF PARTIAL; every item that failed has a pending row::

    routing     0 violations; lvs passes; equiv, rtl, crossings, gatesim, mutants and ir pass
    slack       setup +0.040 ns at SS (top F -0.136 ns); hold -0.009 ns at FF on 1 of 14,493 endpoints,
                u_reset.walker_rst_n[1] to fill_result[18]'s scan input, in both modes
    clocks      port skew 42.3 ps (passes; top F 58.1 ps); clock slew 74.8 ps at TT on 7 pins of the
                reorder buffer (top F 46.5 ps)
    electrical  103 slew pins at SS (worst 0.482 ns), 1 capacitance pin (23.15 fF against 23.04 fF)
    ir          VDD 1.94%, VSS 1.81%, with every partition's current
    power       136.4 mW at TT
    levels      the walker's and the front's runs are OPEN
    goals       walk rate 3.988 against 4.0 (unchanged)

The fill queue's read pointer is no longer among the worst paths. The misses left are of one kind: the ECO repairs them on the extracted routes and then routes the whole level again, and the new routes differ. The hold endpoint had 20 ps of margin after the repair; the reorder buffer's clock leaves had been split where they read over 55 ps at SS.

``make check-targets`` passes (13 lines) and the IR split passes (walker 2.24% and front 2.08% with the top's drop, against 3%). ``make check-scan-exceptions`` passes. ``make flat-timing clock-report`` on these databases::

    FLAT TIMING FAIL: hold -38.1 ps in func at FF; hold -38.1 ps in shift at FF
    func SS setup +39.6 ps, hold +2.2 ps; func FF setup +270.3 ps, hold -38.1 ps (TNS -177.2 ps)
    64 port groups, 0 with a budget fault

The hold miss lies inside the front (``u_front/u_header.slot_profile[20][2]`` to ``u_front/u_beat_server.sums_job[7]``), the front's own miss at its own sign-off. Top F's flat setup miss (-135.7 ps) is gone.

The top's drc (``signoff run signoff/dfa_top.toml --only drc``, 4 cores) finished for the first time since the third pass, in 61 minutes on 222 of the die's 1,110 windows. Two rules fail, every marker inside a partition: M4.W.3 (an M4 width that is an even multiple of the minimum) 2,662 times, over the front's staging SRAMs and over the four bank SRAMs of every walker, and M4.S.2 8 times at walker 1's second bank SRAM, on its pin edge (x 35 um, y 19 to 26 um of the walker's own). The partitions' own runs draw other windows and found neither; 115,220 markers lie in 17 rules that stock blocks break too, which sign-off does not judge.

``make scan-sim`` on the three final netlists passes: walker 4 chains (1,116 shifts, 52 s), front 4 chains (1,351 shifts, 52 s), top 5 chains through the partitions (7,204 shifts, 2,483 s). ``make views`` (after ``make abstract-dfa_top``) wrote 35 files of the three levels with their manifest (``views: PASS``); the manifest names commit 8521ff7 with the working tree modified, since the strip picture below was not yet committed. ``runs/layout_strip.png`` (``make picture-strip``) is top G's GDS.

Trials that did not go in
-------------------------

* **Slew repair on the new global routes.** After the walker's full global route, ``estimate_parasitics -global_routing`` and ``repair_design`` found 12 slew violations (19 buffers), the changed cells were legalized and the level routed globally again. Detailed routing ended at 62 violations, the final stage read -0.058 ns, and sign-off's timing group (``--only timing``) found 75 slew pins at SS, setup -0.025 ns at 10 endpoints and output setup -0.067 ns: the global routes' estimate does not show the longer routes either.
* **Keeping the global routes.** With incremental global routing kept through the repair and the global routes' estimate in place of placement's, the walker's repair stopped with ``RSZ-0074`` (a tree from the global routes read back from the routed database reached 56 of 66 pins).
* **A second round on the routed database, routing only the changed nets.** On top G the round split 3 clock leaves, repaired 40 slew nets and hold at 152 endpoints (154 buffers), and marked 408 nets to route again; after a full global route, those nets' wires were removed and the rest kept. The detailed router stopped after reading the guides, with no message and no database. On the front (343 nets) its first round reported 1.5 million violations at 70% and it stopped with ``checkConnectivity break, net config_address[13]``. Every wire is still removed before the ECO's detailed route.
* **Wider margins at the top (top H).** Top G's 5_2_route database taken through the ECO again with its leaves split from 40 ps of clock slew at SS (55 before) and slew and capacitance repaired 20% inside their limits (settings not kept in the repository): 65 leaves split by 233 buffers, 396 slew and 13 capacitance violations repaired with 516 buffers, 1,907 hold buffers, 0 routing violations after round 8. Sign-off's timing group (``--only timing``) then read 31 slew pins at SS (103 on top G) and clock slew within its limit, but hold -0.017 ns on the same scan input (-0.009 ns on top G) and port skew 87.0 ps on ``retire_valid`` (42.3 ps on top G). It traded one miss for another and top G stands (``eco top H trial`` rows).
