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

The top
-------

Top K was built from its floorplan on these partitions at 8 threads. Its own detailed route ended at 2 violations after round 8. Its ECO split 8 clock leaves over 55 ps by 19 buffers, repaired 416 slew and 2 capacitance violations with 527 buffers and 83 resized cells (slew 20% inside the limit), found no setup violation within its 30 ps margin, and took hold at 6,326 endpoints to its 40 ps margin with 100 hold buffers (top J: 1,213 at 6,302 endpoints); the stage logged 6,172 new or resized cells. Its routing ended at 0 violations by the router's count (18,059 after round 0, 0 after round 7), so the continued routing had nothing to do. The threshold stage gave 15 cells SLVT and found no hold endpoint within 5 ps. The final stage read setup +0.037 ns and hold +0.021 ns.

``signoff run signoff/dfa_top.toml --record --only function,logic,timing,layout,project,lvs`` on top K, on the pending list of the fourth pass, said SIGNOFF FAIL only on the row for clocks, which now pass; on the list of this commit it says SIGNOFF PARTIAL, 25 checks passed, with electrical, levels and the walk rate open (top J's figures in brackets)::

    slack       setup +0.047 ns (+0.043), hold +0.021 ns at FF (+0.025)
    routing     0 violations (0); lvs passes
    clocks      pass: port skew 43.1 ps (41.9), latency 651 ps, skew 166 ps, clock slew 53.5 ps (76.4 ps on 4 pins)
    electrical  1 slew pin at SS (_29429_/B, 0.330 ns), 9 at FF (the scan enables of u_config_master.walker_rdata
                and chain_config_wdata, worst 0.334 ns); no capacitance pin (top J: 9, 2 and 3)
    ir          VDD drop 1.94% (1.94%); power 136.4 mW (136.5)
    levels      both partitions' runs say OPEN; goals: the walk rate 3.988

``make check-targets`` (the IR split included) and ``make check-scan-exceptions`` pass on these databases. ``make scan-sim-dfa_top`` passes: 5 chains (4 of 7,168 to 7,172 flops through the front and the walkers, the register chain of 92), 7,204 shifts, no mismatch and no unknown, in 2,992 s of simulation.

``make flat-timing`` on top K and the fifth pass's partitions passes (``FLAT TIMING PASS``), with no unannotated driver and no SPEF warning in any session. Its sessions and budget table, copied from ``build/flat/budgets_table.rst``, which ``flow/flat_timing.py`` wrote (slack in ps). The two negative figures of a partition alone against its budget are its own misses above, the front's header input (-16 ps) and the walker's chain traffic to the east (-13 ps, ``east_config_wdata[2]``); in the strip those links keep 236 ps and 281 ps:

.. csv-table::
   :header: "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"

   "func", "SS", "54.6", "0.0", "29.6", "0.0"
   "func", "FF", "258.7", "0.0", "10.5", "0.0"
   "shift", "SS", "738.3", "0.0", "29.6", "0.0"
   "shift", "FF", "926.0", "0.0", "10.5", "0.0"

Port budgets against flat slack, in ps. Each slack is the worst bit of the group over every copy, and own is the partition alone against its budget.

.. csv-table::
   :header: "Level", "Group", "Budget", "Own setup SS", "Flat setup SS", "Flat hold FF", "Shift setup SS", "Shift hold FF", "Status"

   "dfa_front", "Beat requests from walker 0", "510", "235", "596", "73", "9485", "73", "met"
   "dfa_front", "Config responses to the register block", "432", "316", "694", "31", "9583", "31", "met"
   "dfa_front", "Dispatch and beats to walker 0", "542", "227", "501", "53", "9390", "53", "met"
   "dfa_front", "Header from the parser, across the top's band", "775", "-16", "236", "32", "7025", "32", "met"
   "dfa_front", "Header ready to the parser, across the top's band", "618", "203", "286", "183", "7075", "183", "met"
   "dfa_front", "Header valid from the parser, across the top's band", "694", "2", "167", "100", "6956", "100", "met"
   "dfa_front", "Key message to the cache", "633", "167", "225", "44", "9114", "44", "met"
   "dfa_front", "Requests of the top's column", "711", "70", "410", "109", "9299", "109", "met"
   "dfa_front", "Reset register in the channel", "574", "172", "609", "74", "9498", "74", "met"
   "dfa_front", "Scan chain from the top", "582", "198", "369", "54", "7036", "54", "met"
   "dfa_front", "Scan chain to walker 0", "544", "261", "586", "99", "9475", "99", "met"
   "dfa_front", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "Beat requests to the west", "661", "227", "574", "73", "9463", "73", "met"
   "dfa_walker", "Chain traffic from the east neighbour", "690", "22", "441", "89", "9330", "89", "met"
   "dfa_walker", "Chain traffic to the east neighbour", "568", "-13", "281", "114", "9170", "114", "met"
   "dfa_walker", "Configuration from the top, over the front, for walker 0", "731", "20", "281", "114", "9170", "114", "met"
   "dfa_walker", "Dispatch and beats from the west", "733", "10", "352", "53", "9241", "53", "met"
   "dfa_walker", "Reset register in the channel", "569", "297", "687", "48", "9576", "48", "met"
   "dfa_walker", "Result valid from the east neighbour", "305", "53", "174", "179", "9063", "179", "met"
   "dfa_walker", "Result valid to the west neighbour, or to the top from walker 0", "759", "129", "174", "110", "9063", "110", "met"
   "dfa_walker", "Results and configuration responses to the top, over the front, from walker 0", "619", "99", "422", "30", "9311", "30", "met"
   "dfa_walker", "Scan chain from the west neighbour", "557", "243", "586", "73", "9475", "73", "met"
   "dfa_walker", "Scan chain to the east neighbour", "657", "236", "515", "73", "9404", "73", "met"
   "dfa_walker", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "walker_id ties in the channel", "37", "679", "-", "-", "-", "-", "met"

FLAT TIMING PASS

``make clock-report`` on the same databases: the top's own ``clk`` registers at 537 to 784 ps at SS (mean 651 ps), the cache SRAMs' clock pins at 566 and 636 ps, the partitions' ``clk`` pins at 313 ps (walker 3) to 377 ps (front), and ``reg_clk`` at 128 to 154 ps. The integration notes carry these rows.

The top's drc, run apart (``signoff run signoff/dfa_top.toml --only drc``, 68 minutes at 4 cores, 222 of the die's 1,110 windows), fails on the same two rules as top G's: M4.W.3 2,662 times and M4.S.2 8 times. ``make check-nested-drc`` places them as before::

    M4.S.2          8  dfa_walker, on the M4 pins of fakeram_256x128
    M4.W.3        420  dfa_front, on the M4 pins of fakeram7_64x256
    M4.W.3       2242  dfa_walker, on the M4 pins of fakeram_256x128
    0 markers lie off the pins of the partitions' SRAMs

Both partitions now pass drc in their own runs, which draw their SRAMs as their LEF pins, while the top's run draws only its own SRAMs so and reads those inside the partitions' GDS as empty cells. The pending row for the top's drc is now a ``tool:`` row, with ``make check-nested-drc`` standing in.

After the pass: the named nets routed again
-------------------------------------------

On the fifth pass's continued databases, the nets that the last violations name lost their wires (their global routes stay) and the detailed router continued for 10 rounds, at 3 threads. The front's ``_12600_`` and ``_13344_``: 85, 9, 5, 3, 3, 0, so the front's three M3 spacings are gone. The walker's ``_02800_``: 10, 1, 1, 1, 1, 1, the same spacing to VSS at x 77.92 um, y 100.96 um each time, where the net's pin lies beside the supply via stack. This step is not in the flow yet; it would change every level's continued routing and so the partitions' views, and the top would be built again.

Not done
--------

* The walker's one routing violation stays where its pin meets a supply via stack, and rerouting its net alone does not move it; the front's three go when their two nets are routed again (above), which the flow does not do yet.
* The walker's output port register ``east_config_wdata[2]`` drives loads inside the walker too (-0.013 ns), and the front's ``hdr_data[434]`` input buffer drives a wire routed twice its pins' span (-0.015 ns); neither can be mended without moving cells or wires.
* Slew: 32 pins in the walker, 35 in the front and 10 in the top, on nets that the router detours or on long scan-enable nets, after the ECO's repair on placement's estimate of its new wires.
* The threshold stage's worst-slack figure after its hold swaps is wrong in its own session (Design review F17); its cause was not traced.
