Clock gates without trees of their own, and the top's clock balance as a stage
==============================================================================

The release run left the walker's routing violations in one column of the band (x 40 to 53 um) and the front's at the high SRAM's north-west corner (run record "Release 1.0 run"). This record follows one cause that both share, the clock tree builder's buffers below small clock gates; a partial blockage over the walker's column; a regrouping of the walker's clock leaves; and the top's clock balance on global routes, which the release run had switched off. Every partition run here is at 8 threads (walker) or 6 (front); the first runs start from the release run's placed databases (the same stamps).

Where the tree's buffers stood
------------------------------

The tree builder gives every clock gate a tree of its own, however few registers the gate has. Counted on the release run's tree databases (gates, and the buffers below each)::

    walker  192 gates of 10 flops (the table entries), 3 buffers each: 576 of the level's 1,047 clock buffers
    front    64 gates of 13 flops, 49 of 15, 24 of 12, 16 of 11 (the queues' entries and the profile words), 3 buffers each
    top     256 gates of 3 flops, 3 buffers each: 768 buffers for 768 flops

In the walker the entries' gates stand with their contexts, so the buffers crowd where contexts 0 and 2 end, on the east edge of the west pair, which the run record "Partition routing after the RTL changes" found at 74% of its rows' area after the tree, with 112 clock buffers in one 7 um column.

The tree stage now takes these trees out again (``collapse_gate_trees`` in ``flow/lib/clock_balance.tcl``): a gate whose tree ends at no more than ``cts(gate_tree_sinks)`` flops drives them itself, sized up to ``cts(gate_master)`` when it has more than four, and its buffers go. The trimming of the free flops' delay chain that follows then balances the earlier gated flops against the rest. The gate's size matters: the kit's ICGx2 has the same output table as ICGx1 (88 ps of transition into 11.5 fF at the typical corner), so the first trial with ICGx2 left the walker's entry flops at up to 69 ps of clock slew at the slow corner; ICGx4 (47 ps into 11.5 fF) leaves the walker's worst clock pin at 46.6 ps, where it was before. In the front, the profile words' gates stand over clusters of up to 58 um (half perimeter of the gate and its flops), whose flops then read up to 80 ps: there a gate whose cluster spans more than 25 um (``cts(gate_tree_span)``) keeps one buffer, moved to its flops' centroid, and its worst clock pin reads 48.1 ps at the slow corner.

Global routing after the tree (overflow, the router's own count; release figures from the release run)::

    walker  release                                   63   (M4 42, M2 20), at x 40 to 50 um
            entry gates as ICGx2                      49
            entry gates as ICGx4 (the flow now)       22   (15 gcells)
    front   release                                  115   (53 gcells), 48 of them at the high SRAM's north-west corner
            every gate of 16 flops or fewer, ICGx2    39
            clusters over 25 um keep one buffer       60   (36 gcells), the corner remains

Cells after the tree: walker 29,125 (29,792 in the release run), front 28,609 (29,098). The pictures ``runs/density_dfa_walker_gate_trees.png`` and ``runs/density_dfa_front_gate_trees.png`` (``make density-LEVEL`` on those runs) show the cells' density after the tree with the overflowing gcells of the first global route in blue: the walker's lie in one column at x 45 um, the front's at the high SRAM's corner. ``runs/density_dfa_walker.png`` and ``runs/density_dfa_front.png`` show the levels with the partial blockages below, with no overflow.

Detailed routing after the change (the router's own count after each round; release run below each)::

    walker  30,317  12,904  12,836  3,721  1,775  1,348  937  832  736  605  392  280  173  167  161
            30,453  13,768  13,380  4,284  2,295  1,457  1,126  998  841  755  476  394  316  324  205
    front   25,130  11,731  12,063  4,331  3,145  2,499  2,215  2,005  1,790  1,443  960  771  658  591  584  557  557
            25,661  12,251  12,696  5,010  3,561  2,609  2,148  1,875  1,677  1,282  1,023  877  616  599  538  526  477

The walker's 161 violations lie at x 45 to 60 um, y 100 to 120 um, the same column as before; the front's run ends 80 above the release run's at round 16, with its corner unchanged. Fewer buffers took about a third of the walker's overflow and a fifth of its end count, and did nothing for the front's corner.

The walker with fewer buffers went through its final stage, and ``signoff run signoff/dfa_walker.toml`` (its GDS streamed again before ``--only drc,lvs``) gave SIGNOFF FAIL with 22 checks passed::

    routing     161 violations by sign-off's checker, 36 shorts, at x 45 to 57 um
    drc         19 deck violations (M4 spacing 16, V4 spacing 3)
    lvs         25 shorts
    slack       setup -0.016 ns at SS (west_beat_valid to the beat gate's enable), hold -0.031 ns at SS and -0.078 ns at FF
                (to west_result_context[2])
    clocks      slew 166 ps at TT on 5 pins (west_result_context[3]), port skew 98 ps on 2 port registers
    electrical  243 slew pins at SS (worst 0.68 ns), 1 capacitance pin
    power       26.87 mW, drop 0.29%

The front with fewer buffers gave SIGNOFF FAIL with 22 checks passed (``record`` failed on the release figures, which are now recorded again)::

    routing     568 violations by sign-off's checker, 144 shorts; 536 at the high SRAM's north-west corner, 22 around
                the profile words, 8 at the north edge's pins
    drc         35 deck violations (M4 spacing 14, V4 spacing 11, M5 spacing 10)
    lvs         47 shorts
    slack       setup -0.094 ns at SS (hdr_data[431] to header_data[431], 0.49 ns of slew on the port buffer's net),
                hold -0.008 ns at FF
    clocks      slew 99.7 ps at TT on 19 pins (the profile words' flops)
    electrical  141 slew pins at SS
    power       14.13 mW, drop 0.15%, mutants 96.7%

Against the release run's front (1,280 by the checker, 42 deck violations, 66 shorts) the count fell, mostly since the router now stops after round 16, but the corner is unchanged, and two figures are worse. The profile words' single buffer at the centroid drives 13 flops over 31 by 15 um on M2 and M3, whose resistance the tree stage's estimate (M5) does not see: 48 ps at the slow corner there became 99.7 ps at the typical corner on the routes, where the builder's three buffers had given 64.8 ps on 3 pins. This keeps the front's clocks row open with a worse figure; a gate whose cluster is spread should keep its tree. The setup miss is a port net that the level's second global route made longer than the routes that repair saw (below, "What the partitions' electrical rows have in common").

A partial blockage over the walker's column
-------------------------------------------

After the tree, the walker's overflowing gcells and every run's routing violations lie in one column of the band, x 45 to 60 um, where contexts 0 and 2 end and their wires leave for the east pair. Global placement now sees a partial blockage there (``place(partial_blockages)``, x 42 to 62 um, y 95 to 128 um, at most 45% of its sites), which it fills like a fixed cell of that share, and which is taken away before legalization. The picture of the tree stage shows the column at about that density, and global routing after the tree has no overflow at all, for the first time on this RTL (38.6% of the resources used; 561,257 against 582,832 in the run before).

The same run regroups the clock leaves. The builder's sink clustering had put ``west_result_context[2]`` and ``[3]`` (x 24 um) on the result gate's leaf at x 77 um with three flops there, and at the final stage that wire gave them 166 ps of clock slew at the typical corner and a hold miss of 77 ps at the fast corner (the gate-tree run's sign-off below). The tree stage now moves a flop that lies further than the leaf reach (8 um) from its leaf buffer to the nearest other leaf on the same parent net, if that one is nearer (``regroup_leaf_sinks``, ``cts(regroup_leaves)``, walker only): 70 flops moved.

Placement met timing (+0.011 ns), and global routing after the tree and repair ends at -0.041 ns and +0.035 ns hold. The detailed router, rounds 0 to 14::

    24,020  11,149  10,668  2,629  1,420  803  455  346  286  280  213  103  96  87  87

The 87 that remain lie at x 35 to 45 um, y 100 to 110 um (M2 60, M3 21): the cells that left the blockage piled up on its west edge, towards contexts 0 and 2.

``signoff run signoff/dfa_walker.toml`` on it (in the trial's worktree, where ``lock`` has no lock folder to compare and reads N/A), and again with ``--record`` on the same databases in the project's build folder, gives SIGNOFF FAIL with 21 checks passed::

    routing     87 violations by sign-off's checker, 17 shorts, all but one at x 37 to 42 um, y 97 to 107 um
    drc         passes: no deck violation (its pending row is removed)
    lvs         11 shorts
    slack       setup -0.043 ns at SS (west_config_address[15] to local_config_valid, 17 endpoints), output -0.023 ns
                (east_config_address[0]); hold passes (+0.005 ns)
    clocks      passes: clock slew 29.5 ps, port skew within its limit (its pending row is removed)
    electrical  308 slew pins at SS (worst 0.475 ns), 5 at TT
    power       26.94 mW, drop 0.30%, mutants 90%

This walker is the flow's walker from here on, and the top below reads its views. Its setup miss runs through a 129 ps hold buffer that repair put on the configuration input: the budget's minimum input delay is 0, so the port path takes the whole hold margin, and a minimum from the top's links would spare it. Its electrical row has the cause given below.

A partial blockage at the front's corner
----------------------------------------

The same kind of blockage over the front's corner (x 56 to 70 um, y 84 to 104 um, at most 45% of its sites) was first run as a trial beside the flow (6 threads, from the front's floorplan). Global routing after the tree had no overflow, where the front without it had 60 at the corner, and the detailed router, rounds 0 to 16::

    22,745  10,322  9,946  2,342  1,174  659  467  289  233  207  65  48  39  25  25  25  15

``signoff run signoff/dfa_front.toml`` on it gave SIGNOFF FAIL with 21 checks passed, failing only on the drc and lvs rows that no longer had anything to hold and on the recorded figures; with those rows removed, the run with ``--record`` in the project's build folder gives the verdict below::

    routing     15 violations by sign-off's checker, no short: 8 M5 spacings between a VDD strap and the header pins
                on the north edge (hdr_data[17], [83], ... at y 138.9 um), 7 M3 spacings to the rails at the profile
                words (x 18.5 to 19 um)
    drc         passes: no deck violation
    lvs         passes: no short, no open
    slack       setup -0.043 ns at SS (hdr_valid to hdr_ready, 15 endpoints), hold -0.039 ns at FF (a scan input, 21)
    clocks      slew 130.7 ps at TT on 13 pins (the profile words' centroid buffers)
    electrical  78 slew pins at SS (worst 0.588 ns)
    power       14.24 mW, drop 0.13%, mutants 96.7%

The setting is now in the flow (commit ae62273), and this front is the flow's front. Its clock slew is the cost of the centroid buffers: the profile words should keep the builder's trees, which the next front build takes up. The north edge's 8 spacings sit where a header pin's wire meets a VDD strap on M5, the same 8 as in every front run this pass, and need the pins or the straps moved apart.

What the partitions' electrical rows have in common
---------------------------------------------------

The global route stage repairs slew and capacitance on the first global routes, then legalizes and routes the level again whole, since the incremental router refuses to end on routes that overflow. The second global routes are longer on some nets, and nothing repairs them: the walker leaves the stage with 54 slew pins at the slow corner, and its final stage reads 308 on the extracted detailed routes. The walker's and the front's worst setup paths in the run before the blockage (``east_beat_request_walker[1]`` in the release walker, ``hdr_data[431]`` in the front) are port nets of this kind, driven by a port buffer across the level with 0.45 to 0.55 ns of slew. A repair after detailed routing (the top's ECO stage, which now repairs slew and capacitance too) is the next step for the partitions; it was not run on them in this pass.

The top's clock balance as a stage
----------------------------------

The tree stage pads each partition's clock pin on wires estimated as M5, while the trunk runs on M6 and M7; in the release run the routed partitions' clock pins came at 306 ps (walker 3) to 590 ps (the front) at the slow corner, and the top's own registers at 686 to 1,085 ps. The step that pads them again on global routes was switched off there, because repair after its database edits stopped on EST-0104 in the same session. It is now a stage of its own, ``4_1_clock_routes`` (``flow/lib/clock_routes.tcl``): it routes the level globally, runs ``flow/dfa_top/balance.tcl``, legalizes the pads with every other cell held, and writes the database; the global route stage then routes and repairs the level in a new session. On the release run's top tree (release partitions' views), at one thread::

    4_1_clock_routes   128 pads taken out, 84 put in; partitions' registers 741.6 to 761.4 ps, own registers 746.8 ps, target 750.3 ps
    5_1_global_route   no overflow, no EST-0104; setup -0.009 ns, hold +0.031 ns (release: +0.012 ns, +0.018 ns)
    on its global routes: clock pins front 466.7 ps, walkers 405.3 to 428.1 ps; registers 744.2 to 767.5 ps, own 738.8 ps (free) and 764.4 ps (gated)

The route stage's trunk rule needed one change for this: the rule is now created only where the database does not already hold it.

The top on the new walker
-------------------------

The top was built on the walker above and on the front of commit 1e3a599's flow (before its corner blockage, 568 routing violations), since the front's trial was still routing when the top had to start; its stages at 6 threads, from its synthesized netlist, at commit e3d1851's top flow: the tree without the three-flop gates' 768 buffers, the clock balance stage, an M8 and M9 mesh of 1.9 um (1.6 before), and an ECO that repairs slew and capacitance first, with margins of 30 ps (setup) and 20 ps (hold)::

    stage                 setup       hold       cells    notes
    4_cts                 0.000 ns    +0.015 ns  24,244   256 gates drive their flops, 768 buffers removed (release 25,359 cells)
    4_1_clock_routes                                      117 pads out, 76 in; partitions' registers 685 to 709 ps, own 691 ps, target 694 ps
    5_1_global_route      +0.013 ns   +0.007 ns  24,433   no overflow
    5_2_route                                             rounds 0 to 8: 17,325  5,241  4,907  511  59  8  7  7  0
    before the ECO        -0.013 ns   -0.023 ns           on extracted routes
    final                 -0.013 ns   +0.008 ns  26,452   ECO: 51 slew nets, 153 setup and 1,937 hold endpoints (20 ps margin),
                                                          2,068 new or resized cells; rounds 0 to 8 again: ... 15  15  0

``signoff run signoff/dfa_top.toml --only function,logic,timing,layout,project`` in the top's worktree, with the walker's recorded run and the earlier front's run copied beside it, gave SIGNOFF FAIL with 19 checks passed. The walker's run counted in the top's power (26.94 mW each); the front's did not (the check found no run of its own that judged that GDS), so the front entered power and drop with its Liberty only::

    routing     passes: no violation (release run: 2)
    ir          passes: VDD 1.94% at u_walker3 (672.8, 73.6 um), VSS 1.71%; the front's current is left out (release: 2.07%)
    slack       setup -0.013 ns at SS (u_reorder_buffer.result_slot[0] to the fill queue's key, 8 endpoints, as in the release run);
                hold passes (+0.008 ns; release -0.005 ns)
    clocks      port skew 62.6 ps against 55.6 ps (retire_valid), clock slew 91.7 ps at TT on 23 pins (the reorder buffer's
                entries, whose gates of 24 and 35 flops keep their trees)
    electrical  70 slew pins at SS (release 221), 1 capacitance pin (wire2053/Y, 26.1 fF against 23.0 fF)
    power       121.9 mW with the front by its Liberty (release 136.2 mW with the front's own 14.16 mW)
    levels      the walker's run is OPEN; the front's run did not judge this GDS
    goals       walk rate 3.988 against 4.0 (unchanged)

The top's lvs, which the pending list held open against the command (it grew past 42 GB in signoff 1.6), was run again on this top with signoff 1.6d (``signoff run signoff/dfa_top.toml --only lvs``, under a 26 GB address-space limit so that it could not starve the other runs): PASS, 7 of 7 items, in 802 s, with its memory at about 4 GB; the partitions are traced to their pins and not checked inside (``note: traced to their pins, and not checked inside: dfa_front, dfa_walker``), 0 shorts and 0 opens of 28,322 nets. The row is removed and ``make signoff`` runs the top's lvs with its other groups.

``make flat-timing clock-report`` on these netlists and sign-off's parasitics of each level::

    FLAT TIMING FAIL: setup -12.9 ps in func at SS; hold -7.9 ps in func at FF; hold -7.9 ps in shift at FF
    64 port groups, 0 with a budget fault (release run: 3)
    clock pins at SS: front 405 ps, walkers 363, 368, 347 and 321 ps (release: 590 to 306 ps); the top's own flops 509 to 801 ps,
    mean 627 ps (release: 686 to 1,085 ps, mean 939 ps)

The setup miss is the top's own key read, as in its own sign-off; the hold miss lies inside that front (``u_beat_server.fields_job[0]`` to a scan input), the same path as in its own sign-off. The release run's flat hold miss at ``res_ready`` (-88.9 ps at SS) is gone: the partitions' registers and the top's now see the clock within about 50 ps of one another, where they stood 300 ps apart.

``runs/layout_strip_gate_trees.png`` is that top's GDS on M3 and M4 (``flow/strip_picture.py``).

The top was then started again on the front with the corner blockage (commit ae62273), at 6 threads; at this record's commit it had passed its global route (no overflow, setup -0.002 ns, hold +0.014 ns; partitions' registers 684 to 704 ps on the global routes) and detailed routing, and was in its ECO stage, so it has no sign-off figure here.
