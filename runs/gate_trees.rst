Clock gates without trees of their own, and the top's clock balance as a stage
==============================================================================

The release run left the walker's routing violations in one column of the band (x 40 to 53 um) and the front's at the high SRAM's north-west corner (run record "Release 1.0 run"). This record follows one cause that both share, the clock tree builder's buffers below small clock gates, and the top's clock balance on global routes, which the release run had switched off. Every partition run here is at 8 threads (walker) or 6 (front), from the release run's placed databases (the same stamps), with commit NNNN's flow.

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

Cells after the tree: walker 29,125 (29,792 in the release run), front 28,609 (29,792 less the removed buffers, against 29,183). The pictures ``runs/density_dfa_walker.png`` and ``runs/density_dfa_front.png`` (``make density-LEVEL``) show the cells' density after the tree with the overflowing gcells of the first global route in blue.

RESULTS

The top's clock balance as a stage
----------------------------------

The tree stage pads each partition's clock pin on wires estimated as M5, while the trunk runs on M6 and M7; in the release run the routed partitions' clock pins came at 306 ps (walker 3) to 590 ps (the front) at the slow corner, and the top's own registers at 686 to 1,085 ps. The step that pads them again on global routes was switched off there, because repair after its database edits stopped on EST-0104 in the same session. It is now a stage of its own, ``4_1_clock_routes`` (``flow/lib/clock_routes.tcl``): it routes the level globally, runs ``flow/dfa_top/balance.tcl``, legalizes the pads with every other cell held, and writes the database; the global route stage then routes and repairs the level in a new session. On the release run's top tree (release partitions' views), at one thread::

    4_1_clock_routes   128 pads taken out, 84 put in; partitions' registers 741.6 to 761.4 ps, own registers 746.8 ps, target 750.3 ps
    5_1_global_route   no overflow, no EST-0104; setup -0.009 ns, hold +0.031 ns (release: +0.012 ns, +0.018 ns)
    on its global routes: clock pins front 466.7 ps, walkers 405.3 to 428.1 ps; registers 744.2 to 767.5 ps, own 738.8 ps (free) and 764.4 ps (gated)

The route stage's trunk rule needed one change for this: the rule is now created only where the database does not already hold it.
