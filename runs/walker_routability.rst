Routability of the walker on M2 to M5
=====================================

The earlier global-route trial did not converge on either partition. We read the congestion report of each run (``global_route -congestion_report_file``), binned its overflow by place and by kind, and traced the nets that ran through the hot gcells to their pins. The runs below are all at 6 contexts. Signal routing is on M2 to M5 (M1 carries only cell pins), clock routing on M4 and M5. Overflow is the router's total over all gcell edges, and the first three rows stopped after the number of rip-up iterations given.

Cause 1: gates placed in dead-end slots
---------------------------------------

On the first floorplan the pairs stood 14 um apart and the class map 14 um west of the west pair. Every such slot is closed to the south by the core edge, and over a macro M1 to M4 are blocked, so the only horizontal layers are in the slots themselves. The placer, which takes straight wires and sees no blockage, filled the slot between the pairs and one pin channel with gates that take all four banks (the record select and the continuation pointer), and global routing then drew their wires straight across the banks::

    M2   320534  143058  44.63%   6 / 1 / 17750
    M4   328200  136279  41.52%   6 / 1 /  8975
    overflow by kind: Horizontal over a macro (capacity 0) 18497, Horizontal elsewhere 3953

    u_banks.g_bank[0].u_sram.read_data[60]: rd_out[60]@(54.7,67.7) _34864_/B1@(108.5,64.4)
    u_banks.g_bank[2].address[3]: addr_in[3]@(104.1,5.8) _20385_/Y@(63.9,7.4)

Bank 0's read bit 60 leaves the west pair's channel for a gate in the east pair's channel, 54 um east at the same height, and bank 2's address comes from a gate in the other channel. Two thirds of all overflow was such wiring over the banks.

Fixes, all in the next run:

* The two pairs stand back to back, and the class map beside the west pair, two halos apart (4 um, where no row survives). The free width (22.5 um) lies at the west end beside the west-edge ports and the ``clk`` pin, and the class map faces it (MX).
* A soft blockage over each 12 um pin channel keeps global placement out, so the gates that take both pairs stand in the band above the banks, and a channel carries only its banks' own wires. Repair and legalization may still use it.
* Global placement is told the routing layers (``set_routing_layers -signal M2-M5``), so that its routability estimate sees four layers. Layer adjustments are set in the global-route stage only, since the placer would inflate its cells by them.
* Placement density 0.46 in place of the stock 0.60. The cells fill about 37% of the free rows, and at 0.60 they packed into one block that left a third of the rows empty.
* M2 keeps 0.40 of its tracks in reserve at global route and M3 to M5 0.25. M1 is not usable for wires on ASAP7, so every cell pin is reached on M2, and the rails take one M2 track in seven.

Cause 2: the band's horizontal capacity
---------------------------------------

With the fixes, the gates left the slots and the channels (see ``runs/layout_dfa_walker.png``), but the overflow did not fall::

    run                                      iterations  overflow  M2      M4      over a macro  band
    first floorplan, M2 0.25                  5          27,771    17,750   8,975  18,497         3,953
    pairs back to back, density 0.46, M2 0.40 30         33,531    20,430  12,113  not binned
    and channels blocked, M2 0.40             3          38,712    21,702  16,555  not binned
    and channels blocked, M2 0.25             3          25,692    15,417  10,069  11,315         4,894

(The last row was a comparison of the M2 reserve on the same database, not a candidate setting.) With 30 iterations the router ran 13 minutes and ended at 33,531, so more iterations do not help.

Below the top of the banks (85 um of the core's 135.8 um) the walker has horizontal tracks only in the two channels and in the free width at the west end, so every net that joins the two halves of the walker must cross in the band above the banks, 51.8 um tall. We counted the nets whose pins lie on both sides of a vertical line through the band (``openroad -python``, the pins' positions in ``3_place.odb``)::

    x = 45 um: 1,526 nets    x = 60 um: 1,786    x = 71 um: 1,926
    x = 85 um: 1,968 nets    x = 100 um: 1,685   x = 110 um: 1,301

The band holds 1,079 M4 tracks and 1,151 M2 tracks (six of seven a row, the rails aside), 2,230 in all, or 1,500 once M2 keeps 0.40 and M4 0.25 in reserve. At the middle of the walker 1,968 nets must cross, each at least once, so the demand is 131% of the band's capacity before any net turns. Where the count cannot pass in the band, the router crosses the banks instead (11,315 of the overflow in the last run), and those wires cannot be built. No setting of placement or routing changes that count, and the core's height is set by the strip, so this is a fault of the floorplan and of the RTL's structure, not of the flow.

What crosses, at x = 85 um: 196 bank read-data nets, 18 ``fetch_data``, 17 table-entry clocks, and about 1,700 unnamed nets of the context, scheduler and record logic. The RTL's part in it:

* The record select (``walker_banks``, ``record_word``) is one AND-OR over all four banks for each of its 128 bits, and the continuation pointer an AND-OR over all four banks into every bank's address in the same cycle. Every bit therefore joins wires from both channels, 50 um apart, and 512 read-data wires converge on one place in the band.
* The record register then feeds the table write of every context (6 x 32 entries of 10 bits), and every context's table read (``fetch_data``) goes to the scheduler's one next-state register, so the contexts cannot stand apart from the record select and from each other.

Changes that would cut the count, for a decision on the plan: a select of each pair's two banks in its own channel, with only the pair's 128-bit result leaving it (that needs the pair grouping kept through synthesis, or a registered pair select, which adds an edge to the loop); contexts grouped with the pair whose banks they use most, which the bank mapping by state number does not allow today; or a bank arrangement that leaves more of the walker's height open to horizontal wiring than the facing pairs of the review's item R11. None of these was tried here.

Pairs at the two ends
---------------------

The trials below start from the same netlist and run the global-route trial on the placed database with 10 iterations (``congestion_iterations``) unless said otherwise. We binned each congestion report by place and by kind as before, and counted crossing nets with the same script.

Packing the cells did not move the count: at placement densities 0.60 and 0.70 the overflow was 35,585 and 35,502, and the placer drew the cells into one block over the middle of the banks. With routability-driven placement switched off the 0.60 run gave the same database to the bit, so that option has no effect at this overflow.

With the two pairs at the west and east ends and the class map between them (``MY``, pins facing east), the crossing count over a pair fell to 839 nets at x = 45 um and 1,852 at x = 95 um, and the overflow halved to 17,751. The map then showed a new cause: 15,053 of it was horizontal wiring over a bank (capacity 0), at x = 30 to 50 and 80 to 110 um and every height below the band. Logic placed in the column between the pairs, below the band, reached the channel pins only across a bank. The rows there, and those of the west gap below the band, are now removed after the rows are cut (``dead_areas`` of the walker's floorplan script), since no cell in them can reach a pin on a horizontal layer.

Trials that were rejected:

* Context fences (one column of the band for each context, three over each pair): overflow 47,818 and wirelength 505,519 um against 419,007 without them. The placer also set every fence's density below zero while the macro halos' placement blockages were in place (``GPL-0302``, then ``GPL-0305`` divergence), and the scan stage, which makes each flop anew, dropped the flops from their groups.
* Pin channels of 16 and 18 um in place of 12: 20,270 and 21,109, no better than 17,883 at 12 um. The channels' vertical tracks were not the limit.
* The CUGR global router (``global_route -use_cugr``): 84,869 of wire overflow on 14,969 nets. It writes no congestion report, so the flow's own overflow test would have read that run as clean.

What helped, in the order it was added (pairs at the ends, dead rows, density 0.55):

=========================================================  ========  ==================
Run                                                        overflow  horizontal over a bank
=========================================================  ========  ==================
reserves M2 0.40, M3 to M5 0.25                            17,883    13,532
reserves M2 0.25, M3 to M5 0.15 (18 um channels)           10,404    not binned
reserves M2 0.15, M3 to M5 0.05                            3,522     about 3,000
and a buffer per pair on nets that feed both pairs         3,177     about 2,500
and a buffer at the channel's mouth on every read bit      2,622     1,877
=========================================================  ========  ==================

The write data of the staging register feeds all four banks, and the router drew each bit's tree with a trunk at the height of the write-data pins straight across the banks between the channels (1,215 overflow on ``staging`` nets alone). A buffer for each pair, placed at its channel's mouth, cut that to 94. The read data then led the count (1,499 on read-data nets), drawn from the channels across the neighbouring bank towards the record selects between the pairs; a buffer at the mouth of the channel for each of the 512 read bits cut it to 425. Both sets of buffers are inserted by the walker's own step of the placement stage, and timing at placement stayed met (worst slack 0.000 ns on the port path ``east_result_valid`` to ``u_config.error_count``, internal paths 40 ps or more).

The last overflow, 2,622, lies over bank 2, the west bank of the east pair, next to the column between the pairs, and in the band above it (579). With the reserves lowered this far, detailed routing has less room for pin access on M2, so the run below carries the overflow on to the detailed router, which judges it.

Clock tree and routing
----------------------

The tree (built with no wide rule, since with the builder's rule on its root nets the global router took the rule off one net at a time, 15 iterations each, and did not end) left setup at +0.004 ns and hold at +0.015 ns with 24,219 cells; 705 endpoints needed hold delay once the chains were reordered by clock leaf. Global routing after the tree ended at 3,575 overflow, and the repair on the global routes was left out for the walker, because repair_design ran 25 minutes on its first pass on those routes without a figure.

The detailed router's first round left 65,096 violations, and further rounds did not bring the count down (51,938 after the second round, 54,792 after the third). They are shorts, end-of-line and spacing violations on M2 to M4 across the band::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   1988      0   1263      0
    EOL                  0   2375      0   2182      0   1032      0    129
    Metal Spacing      167   1821      0   3232      0   1090      0    242
    Short                0   9951    913   5527    127   4734    140    324
    eolKeepOut           0   9711      0   6961      0   6723      0    798

The global router's model holds the reserves of 0.15 on M2 and 0.05 above; the detailed router, which must also reach every pin on M2 and keep the kit's end-of-line rules, finds far less room. The walker's wiring exceeds its band. Its half-perimeter wirelength at placement is 294,923 um over 23,300 nets, by the group that drives each net (the names of the registers they reach)::

    contexts             112,194 um  38.0%  13,545 nets   8.3 um a net
    bank read data        84,806 um  28.8%   1,987 nets  42.7 um a net
    record and staging    50,048 um  17.0%   4,436 nets  11.3 um a net
    chain link            31,015 um  10.5%   1,145 nets  27.1 um a net

Every read bit travels from its pair's channel to the record selects between the pairs, and the chain link runs every beat, dispatch and result across the whole walker. Three well-founded attempts on the floorplan and the flow (pairs back to back, pairs at the ends with channel buffers, context fences) have missed, so the cure is in the RTL: a select of each pair's read data near its channel with one registered edge (the loop's fifth edge, which the 5-cycle limit allows at the cost of the continuation's spare cycle), narrower context tables or a table write that does not broadcast every delta to every entry, or fewer wires in the chain link. These are for the next pass of the RTL, which is therefore not frozen.

First pass to GDS and its sign-off run
--------------------------------------

With the detailed router stopped after 7 rounds (``route(detail_iterations)`` 6), the count went 65,096, 51,938, 54,792, 48,202, 46,506, 45,749 and 44,861. The final stage filled the rows (fill of each flavour, since one flavour alone stopped it with ``DPL-0050``), extracted and wrote the GDS. ``signoff run signoff/dfa_walker.toml`` on it, at 2a157a9's flow with fill of each flavour, gave::

    SIGNOFF FAIL dfa_walker (not signed off): 18 passed; failed: rtl, ir, electrical, record;
      open: gatesim, equiv, routing, drc, lvs, slack, clocks
    routing  28,147 violations by sign-off's checker, 13,873 shorts traced
    drc      2,815 deck violations, between the pairs at x 79 to 105 um, y 80 to 128 um
    slack    setup -0.119 ns at SS (84 endpoints), +0.016 ns at TT; hold +0.006 ns (FF)
    ir       0.31% VDD, 0.30% VSS against 1.0%
    power    26.75 mW at TT on the sustained workload (23.79 mW the SRAMs' estimates)
    clocks   latency 387 ps, skew 52 ps, slew 65.0 ps at TT on 18 of 4,144 pins (limit 60)

The rtl and equiv failures came from the scan ports, which the configuration did not list as inserted: with ``[[inserted]]`` holding ``scan_en`` at 0 and leaving ``scan_in`` and ``scan_out`` out of the comparison, a run of those two checks passed. The ir failure is the pending list's own (a row under which nothing failed). Gate-level simulation fails every run from the all-ones start, because the cache lookup's assertion that a set never holds one tag twice fires before the core reset has reached it; it needs to wait for the first reset.

The violations sit where both pairs' read data, the record selects and the contexts' table writes meet, above the class map and the east pair's west bank. Everything else on the walker is clean enough to time, extract and analyse for drop, so the first pass gives figures for every check that does not need clean wires.

Not done
--------

No clean route, and no GDS without deck violations; the RTL changes above come first.
