Routing continued as a stage of its own, and hold mended by slower thresholds
=============================================================================

This record follows the run record "Routing continued after the ECO, a threshold swap on the final routes, and the front's north pins clear of its straps". That pass left the walker with 10 routing violations (3 shorts) after its ECO, whose slew repair 20% inside the limit had put three times the buffers into the context-0 decode cluster; hold misses of up to 12 ps at FF that the ECO's full reroute made and the threshold swap could not mend; and the same hold misses inside every walker in flat timing. This record tries each fix on that pass's databases, changes the flow, and builds the walker's and the front's ECO stages and the whole top again (the fifth pass, commit 0445841). Trials ran at 4 threads, except where named; the builds at 8.

Trials
------

**Detailed routing continued on the written database.** The detailed router, called again on a routed database that has been written and read back, keeps every routed net for its first rounds and then works only where its checker marks violations (run record named above, walker G: 56 to 2). The same call on three databases of the fourth pass, 20 rounds (violations by the router's count after each round)::

    walker, ECO trial with slew repaired to the limit (57)   1 1 1 1 0
    front J's ECO (29)                                       3 3 3 3 2 2 2 2 2 2 2 2 2 2 2
    walker J's ECO (171)                                     stopped in its first round: DRT-1231, no access point
                                                             at g_context[0].u_context.g_entry[16].entry[9]$_DFF_P_/SE

The scratch script of these trials had no answer to ``DRT-1231``; the flow's ``continue_routing`` takes that pin's net's wire out and starts again. The walker's slew repair to the limit itself, as in walker G, thus routes to zero on its written database, where the repair 20% inside it did not even pass a first round. The flow now repairs the walker's slew to the limit, and continued routing is a stage of its own (``5_3_eco_continue``, ``flow/lib/eco_continue.tcl``) that reads the ECO's written database; the ECO no longer calls the router a second time in its own session (Design review F14).

**Hold by slower twins.** ASAP7's LVT, SLVT and RVT cells share outline, pins and obstructions, so a swap between them changes no wire. On walker J's routed ECO, with the threshold stage's code and walker J's extraction read from its file, each hold path within 10 ps of failing gave one cell a round its slower twin (SLVT to LVT, LVT to RVT), the cell with the most setup slack above 30 ps; a swap that took a setup path under 5 ps, or a net over its slew or capacitance limit, went back. Three versions, worst hold at FF on the stage's timing::

                                                      cells   worst hold   endpoints under 10 ps
    before                                                    -9.0 ps      34
    RVT for the buffer group only (its views read)    17      -9.0 ps      27
    RVT for every logic group                         90      -2.7 ps      23
    flops too, and the name fault below fixed         154     +5.9 ps      10

The paths left after the second version ran from a ``best`` register through three or four LVT logic gates to a ``west_result_accept`` register, with all gates already RVT: the launching flop was the only cell left, and it had not been taken because of the fault below. Setup on the stage's report stayed at -12.3 ps, at the request gate's enable from ``east_beat_request_valid``, the path that failed before. The threshold stage now mends hold this way after its setup and slew swaps, up to ``eco(vt_hold_fix_margin)`` (10 ps in the partitions, since hold inside a block reads 4 to 6 ps worse flat than alone; 5 ps at the top). The RVT views of every group are read by each stage and report that times a database after the swap (``flow/lib/rvt_views.tcl``), the RVT LEF goes into the database, and the final stage fills with RVT fillers too (Design review F15).

**Names with brackets.** The stage found a path's database instance from the timing graph's full name, which is unescaped (``best[75]$_DFF_P_``), where the database holds ``best\[75\]$_DFF_P_``; the look-up failed and the cell was skipped. The pins named in the slew report were looked up as patterns, in which ``[75]`` matches one character. Every flop and every cell with an index in its name therefore took no part in any swap. With the look-ups by ``sta::sta_to_db_inst`` and escaped names, the setup and slew round on walker J took 91 cells to SLVT where it had taken 74 (Design review F16).

**Slew against the estimate.** For each of the front J final's 62 slew violators, its slew on placement's estimate (``estimate_parasitics -placement``, the estimate that the ECO's repair reads for the nets it makes) beside the extracted slew::

    pin                                                   extracted   estimated   driver, loads
    _35278_/A1                                            417 ps      143 ps      a profile flop's QN, 3
    header_data[434]$_DFF_P_/D                            366 ps       96 ps      input461 (BUFx2 SLVT), 1
    u_request_queue.entry[557]$_DFF_P_/SE                 358 ps       83 ps      load_slew1182 (BUFx24 SLVT), 68

On those nets the routes run 2.1 to 2.6 times the pins' bounding box (``_02496_`` 134 um over 52 um, ``net461`` 167 over 80, ``net1178`` 90 over 37). Over every net longer than 10 um the routed length is 1.26 times the bounding box in the front (1.22 in the walker; 90th percentile 1.71 and 1.62, 99th 2.54 and 2.06), two-pin nets 1.02 at the median, and the extraction's resistance is 39 ohm/um against the estimate's 32. The misses are the nets that the router detours, which no scale on the estimate singles out; the front kept its repair 20% inside the limit, and nothing was changed for this.

The fifth pass
--------------

The walker took the ECO again on its routed database of a0ea81e, and the front on its routed database of the fourth pass; the top was built from its floorplan on both. The walker's ECO repaired as walker G's had (88 slew nets, 93 buffers, 53 hold buffers, 185 new or resized cells) and the front's as front J's (520). Violations by the router's count::

    walker, ECO         25,081 11,458 10,657 2,878 1,414 973 746 682 468 385 205 136 87 67 56
      continued         56 56 56 55 55 21 19 19 7 7 5 5 2 2 1 1 1 1 1 1 1
    front, ECO          24,293 10,912 10,862 2,818 1,217 869 563 524 381 348 233 139 100 55 55 37 26
      continued         26 26 26 25 25 7 7 5 5 4 4 4 4 3 3 3 3 3

The walker's continued routing repeats walker G's trial round for round (56 to 2 by round 12) and ends at 1. The threshold stage then::

              setup and slew    hold           hold endpoints under 10 ps   final stage, fresh session
    walker    39 cells to SLVT  9 slower twins  8 before, 0 after            setup -0.008 ns, hold +0.011 ns
    front     33 cells to SLVT  5 slower twins  5 before, 0 after            setup -0.011 ns, hold +0.010 ns

The threshold stage's own figures file reads worst setup -1.325 ns (walker) and -1.335 ns (front) after its hold swaps, while the path report written in the same call reads -0.011 ns for the front; replaying the front's swaps in a fresh session gave -10.6 ps after the last one, with no step below -40 ps. The stage's worst-slack figure after the hold swaps is therefore not read; the final stage's, from a fresh session on the same cells, is.

``signoff run signoff/LEVEL.toml --record`` on the partitions (commit 0445841, pending list of the fourth pass)::

    walker   SIGNOFF FAIL, 23 passed, only on the rows for lvs and clocks, which now pass
             routing     1 M3 spacing by sign-off's checker (VSS beside _02800_, x 77.9 um, y 101.0 um); 10 with 3 shorts before
             lvs         passes (3 shorts before)
             drc         passes
             slack       setup and hold pass; output setup -0.013 ns (east_config_wdata[2]; -0.010 before);
                         hold -0.012 ns at FF before
             electrical  32 slew pins at SS, 1 at TT (14 and 1 before)
             clocks      pass (port skew 64.0 ps before)
    front    SIGNOFF OPEN, 25 passed
             routing     3 M3 spacings at the supply via stacks, x 18.5 to 18.9 um (3 before)
             slack       setup -0.015 ns on 2 endpoints (hdr_data[434]; -0.026 before); hold passes
             electrical  35 slew pins at SS, 29 at TT, 30 at FF (46, 29, 30 before)

``make scan-sim-dfa_walker`` and ``make scan-sim-dfa_front`` on these final databases pass: the walker's 4 chains of 1,083 to 1,084 flops in 1,116 shifts (45 s of simulation), the front's 4 chains of 1,319 in 1,351 (74 s), with no mismatch and no unknown.
