Partition routing after the RTL changes
=======================================

The run records "Routability of the walker on M2 to M5" and "Routability of the front and its staging SRAMs" traced both partitions' routing failures to the netlists' structure: every read bit of the walker's four banks met in one record select between the pairs, every decoded table write ran the width of the band to all six contexts, and the front's gather took all 512 read bits of both staging SRAMs in one place. The specification now gives each bank pair its own record registers beside its channel, has each context decode its own table writes from two record buses, and splits the front's gather into a registered byte select beside each staging SRAM (sections "Bank pairs and the table write-back" and "Front pipelines"). This record follows both partitions from that RTL to detailed routing. Every run is at 6 contexts on 6 (walker) or 5 (front) threads, with the top's routing reserves (M2 0.25, M3 to M5 0.15), which its own detailed router keeps with no violation.

Walker
------

``make band-crossings`` counts, at every 5 um of the band above the banks, the nets with pins on both sides of the cut, against the band's horizontal tracks less the global router's stock reserves (M2 0.40, M4 0.25), 1,758 tracks over its 58.8 um. On the walker before the change it fails, with 2,072 nets at x 96 um.

=====================================================  ===============  ==================================
Trial                                                  Worst cut        Global route
=====================================================  ===============  ==================================
walker before the change (third pass)                  2,072 (x 96)     not run on this netlist
pair registers and decode in each context              1,681 (x 66)     2,953 overflow at placement
and the pin channels open to global placement          1,695 (x 46)     14,444 overflow at placement
channels closed, rows above the class map removed      1,555 (x 46)     none at placement, 59 after the tree
=====================================================  ===============  ==================================

In the second row 2,691 of the overflow was horizontal wiring over a bank, all of it read data. The placer had stood each pair's record selects and delta filters in the column between the pairs above the class map, which has rows but no horizontal layer to either channel, so every read bit crossed an inner bank::

    u_banks.g_bank\[1\].u_sram.u_macro  rd_out[40] (35.2, 73.5)   _31632_/A2 (56.9, 75.2)
    u_banks.g_bank\[3\].u_sram.u_macro  rd_out[40] (107.5, 73.5)  _39667_/A2 (71.2, 74.9)

Opening the pin channels to global placement let it put more logic in them and made the overflow five times worse, so the channels stay closed, and the rows above the class map are now removed with the other dead rows. The selects then stand at the channels' mouths in the band, and the placed walker routes globally with no overflow at the top's reserves (387,531 um of wire). Its timing at placement is met (worst slack +0.008 ns).

The tree and hold repair add 1,760 cells (utilization 57.3% to 59.0%), and global routing after them leaves 59 overflow, 47 of it horizontal in the band at x 40 to 50 um, where the band is densest after the tree (68% of the rows' area in that 10 um column, against 48% to 62% elsewhere) and 1,600 nets cross. Thirty rip-up iterations in place of fifteen changed nothing. The global placer told the router's reserves gave the same database to the bit, since its estimate found nothing to spread at placement. The picture ``runs/density_dfa_walker.png`` (``make density-dfa_walker``) shows the cells' density after the tree, the banks in grey and the overflowing gcells in blue. The stage carries this overflow on to the detailed router (``route(allow_overflow)``), so the gate of a clean global route was not met.

Front
-----

The front's placement first missed setup by 0.056 ns on ``hdr_valid`` into ``hdr_ready``'s register, because the header budget took the data bits' figure for the valid bit, whose path goes on through the slot count. ``hdr_valid`` now has a budget of its own (694 ps against 806 ps), and placement meets timing.

=====================================================  ==================================
Trial                                                  Global route
=====================================================  ==================================
split gather, SRAMs stacked as before                  none at placement, 96 after the tree
and a soft blockage north of the SRAM stack            256 after the tree
=====================================================  ==================================

After the tree, the overflow lies at the north-west corner of the high SRAM, on its read data (171 of the nets named there). The placer had stood both lanes' byte selects north of the stack, towards the beat ports, rather than beside each SRAM's read pins. A soft blockage over that corner moved the selects west but left a line of vertical overflow across the whole front at y 88 um, so it was taken out again, and the first floorplan goes on to the detailed router with its 96.

Detailed routing
----------------

Both partitions went on to the detailed router with their overflow, allowed to run its full 64 rounds. Violations after each round (the router's own count)::

    walker  31,270  13,136  12,989  4,131  1,975  1,481  1,270  1,007  824  709  480  287  274  192  172  182  182  589
    front   26,118  12,711  12,404  4,687  3,145  2,495  2,174  2,006  1,809  1,604  1,206  863  737  605  541  470  292  1,532  538  376  333  264

On the third pass's netlists the walker had stood at 44,861 after seven rounds and the front at 40,879 after six. After round 14 the walker's count rose again, so its run was stopped and repeated with the router ending after round 14 (``route(detail_iterations)`` 14), which gives the same rounds at the same thread count. The layer table after round 14 of the first run::

    Viol/Layer          M1     M2     M3     V3     M4     V4
    CutSpcTbl            0      0      0      8      0      3
    EOL                  0      8      6      0      5      0
    Metal Spacing        8      3     17      0      7      0
    Recheck              0     13      8      0      0      0
    Short                0     23      6      0      6      0
    eolKeepOut           0     24     17      0     30      0

(That table is of round 13, 192 violations; round 14 has the same kinds.) The repeated run ended at 172 after round 14, as the first had. The front's router rose to 1,532 at round 17 and fell again to 264 by round 21, where it stood when this record was written; it was left to run, and no routed database of the changed front exists yet.

The walker's sign-off
---------------------

The walker's final stage filled and extracted the routed database and wrote its views, and ``signoff run signoff/dfa_walker.toml -j 8 --record`` gave::

    SIGNOFF FAIL dfa_walker (not signed off): 21 passed; failed: mutants, clocks;
      open: routing, drc, lvs, slack, electrical
    routing  156 violations by sign-off's checker (EOL keep-out M4 30, M2 21, M3 13, spacing M3 16, V3 cut spacing 11, ...)
    drc      21 deck violations in 39 of 195 windows, at x 45 to 52 um, y 98 to 133 um
    lvs      20 shorts
    slack    setup -0.204 ns SS (east_result_valid to west_result_accept[2]), hold -0.026 ns FF
    clocks   latency 391 ps, skew 94 ps, port skew 55 ps, slew 103.7 ps at TT on 4 pins
    power    26.93 mW at TT, ir 0.30%

===========================  ==============================  ==============================
Check                        Second pass (earlier RTL)       This pass (changed RTL)
===========================  ==============================  ==============================
router's last round          15,158 (round 6)                172 (round 14)
sign-off's routing check     15,197                          156
deck violations              915                             21 (windows drawn)
shorts                       141                             20
setup, slow corner           -0.059 ns                       -0.204 ns
slew pins, slow corner       534                             299
===========================  ==============================  ==============================

What is left of the routing lies in one column of the band at x 45 to 52 um, over the inner bank of the west pair, where global routing after the tree had left its overflow. The setup miss is the westward merge: ``east_result_valid`` enters on the east edge and decides, in the same cycle, whether the walker's own result or the through result is loaded into the west output register, so its path crosses the whole walker. The chain budget of 598 ps that the routed top of the fourth pass gave these inputs leaves it 483 ps, and the placed walker met it with 2 ps to spare, so the routed detours and extraction took the rest. The mutant check failed only on the pending row for the walker's mutants, which the run read before the bench's new cases were merged; with those cases it catches 27 of 30 (run record "Coverage of the RTL by the bench").

Budgets timed again, and a routing repair on the routed walker
--------------------------------------------------------------

The chain budget that left ``east_result_valid`` 483 ps had been derived with the walker's views from before the RTL change. With the changed walker's views on the same routed top (the fourth pass, stamp 7aa2b145), ``make budgets-from-top`` first gave the chain inputs 690 ps, tighter still: the group's budget was that of its bit with the shortest path inside (``east_result_accept[14]``, 140 ps), and every other bit had to fit under it. The budget script now gives a group the longest delay that any of its bits needs outside and half of the group's smallest slack, and the results' valid bit has a group of its own on both sides, since it alone runs on through the merge (Specification, section "Timing", where three budgets are worked by hand). Sign-off's slack check on the same routed walker (``signoff run signoff/dfa_walker.toml --only slack``) then read::

    budgets of the fourth pass, earlier views   setup -0.204 ns  east_result_valid to west_result_accept[2], 60 endpoints
    new budgets (east_result_valid 305 ps)     setup -0.064 ns  east_config_response_valid to the response gate's enable, 35 endpoints
                                               output -0.017 ns west_result_accept[14], 1 endpoint
                                               hold -0.026 ns at FF, as before

The merge path now passes. The walker was built on the earlier budgets, so the remaining setup misses are left to the build on the new ones (the release run below). The views' own delays and sign-off's paths differ by 30 to 80 ps at these ports (sign-off counts from one register's clock, ``at_mean_arrival``, the view from the mean of its shortest and longest tree path; and the response gate's enable is a clock-gate check), which is why two groups that the views show with margin still miss.

``make route-repair-trial-dfa_walker`` takes the wires off the 106 nets that the detailed router's last report names, routes them globally again on the routed database, and gives them to the detailed router with every other wire in place, for rounds 0 to 10. On the walker's routed database (172 violations), at 4 threads::

    round    0      1     2     3     4     5     6     7     8     9     10
    walker   2,248  725   563   351   307   260   248   229   211   210   191

It ends worse than it started: the nets go back through the same column, whose tracks the others still hold. The repair is kept as a trial stage and is not in the main chain.

Where the column comes from
---------------------------

Cells by 7 um column of the band (y above 95 um) on the walker's databases of this pass, and where the named cells of each context stand (10th, 50th and 90th percentile of x)::

    column x (um)     0   7  14  21  28  35  42  49  56  63  70  77  84  91  98 105 112 119
    placed (%)       62  63  62  59  54  65  65  46  52  59  59  60  48  54  64  57  51  44
    after tree (%)   70  67  66  64  58  73  74  47  54  61  64  64  49  56  73  60  57  48
    clock buffers    50  52  47  59  51  80 112   8  23  34  50  53  12  41 100  48  59  45

    context   0: 21 36 46   1: 17 97 112   2: 13 37 45   3: 6 100 107   4: 8 115 123   5: 2 70 82

Contexts 0 and 2 stand around the west pair and end at x 46 um; contexts 1, 3 and 4 stand around the east pair; context 5 is in the middle. Every context reads both pairs' records and the class map, so the east-going wires of contexts 0 and 2 leave their cluster at its east edge, which the tree then fills with 112 clock buffers (each table entry has its own gate and tree). The overflow and the routing violations lie on that edge. We tried spreading the contexts along the band. Synthesis kept the context module as a hierarchy through mapping and flattened it after, so that every context cell keeps its instance's name (27,066 cells against 27,009 flat). Fences per context (six regions of 16 um with gaps of 3.9 um) stopped global placement, which diverged (GPL-0305) with every region's utilization read as negative. Seeding each context's cells at random in a column of its own and starting global placement from the seeds (``-skip_initial_place``) placed contexts 0 to 5 at a median x of 19, 19, 41, 85, 105 and 107 um, met timing at placement (+0.080 ns), and after the tree global routing left 17 overflow at x 40 to 45 um where the same flow had left 59 and 63; the worst cut rose to 1,611 nets. The detailed router did worse on it, though (4 threads)::

    round       0       1       2       3      4      5      6
    seeded      33,117  16,735  16,387  7,421  5,433  4,604  4,169
    release     30,453  13,768  13,380  4,284  2,295  1,457  1,126

so the run was stopped after round 6 and the seeds are not in the flow. Fewer overflowing gcells did not make fewer violations here, which points at pin density inside the columns rather than at tracks across them; the next trial should measure pin access in the column at x 40 to 50 um before changing placement again.

Not done
--------

The release run built both partitions again from a clean clone on the new budgets (run record "Release 1.0 run"): the walker ended at 198 violations by sign-off's checker and the front at 1,280, in the same corners. The walker's column and the front's corner remain the open causes, and pin access in the walker's column is the next thing to measure.
