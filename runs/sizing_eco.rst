Sizing on the final routes
==========================

This record follows the run record "Routing continued as a stage of its own, and hold mended by slower thresholds". That pass (the fifth) left the walker with 1 routing violation, output setup -0.013 ns and 32 slew pins at SS; the front with 3 routing violations, setup -0.015 ns and 35, 29 and 30 slew pins at SS, TT and FF; and the top with 1 and 9 slew pins at SS and FF. The slew misses were on nets that the ECO's full reroute had made longer than the estimate that its repair read (that record, "Slew against the estimate"), and on the walker's chain traffic a port register's path whose cells were all SLVT already. This record adds a sizing ECO on the final routes as a stage of its own and builds every level again from that stage (the sixth pass, commit e95c42b). Trials ran at 3 or 4 threads; the builds at 8.

The cause, read on the fifth pass's walker
------------------------------------------

The walker's slew misses, with each net's driver, from the final database and its extraction::

    load pin             driver                          net and loads
    split_pair0_47/A     _23854_ (INVx1 SLVT)            staging[119], 3 loads 40 um west and east of the driver
    split_pair0_155/A    _23915_ (INVx1 SLVT)            staging[52], both pairs' channel buffers, 42 and 30 um away
    _37349_/A            input8 (BUFx2 SLVT)             net8, from the east edge to x 5.7 um, one load
    wire625/A            _23892_ (INVx1 SLVT)            staging[92], 68 um to a wire buffer

Before the ECO, 88 other nets had been over the limit, and its repair had mended those with 93 buffers; its full reroute then made these. Each of them is a small driver on a long net, which a larger cell of the same function mends with no new net. The front's worst group was of another kind: ``load_slew1182`` (BUFx24 SLVT) drives 68 scan enables of ``u_request_queue`` over 18 fF of M2 and M3; its output slews 33 ps and its far loads 358 ps, so no size of the driver serves, and its loads need buffers of their own.

The stage
---------

``5_5_size_eco`` runs in two sessions (``flow/lib/size_eco.tcl``, ``flow/lib/size_route.tcl``), after the threshold stage. The first reads the routed database with its extraction and tries, for the driver of each net over the slew limit judged 5% inside it (304 ps), up to four larger cells of its function and threshold, keeping the smallest that clears its loads and its own inputs, or the one that comes nearest; and for each setup endpoint under ``resize(setup_margin)`` (10 ps in the partitions, 5 at the top), the larger cell on its path that gains the endpoint most. A size that leaves a hold endpoint under ``resize(hold_margin)`` (10 ps, 5 at the top) goes back. Nets that stay over the limit with 100 ps of setup slack at every load, or no timed load, are listed to be split. The second session reads the routed database afresh (the extraction takes the router's patches out of the database it reads), swaps the masters, gives each group of at most 16 loads of a split net a BUFx4 at its centre, legalizes the changed cells with every other cell locked, takes the wires off their nets, routes those nets globally (incremental) and continues detailed routing on the whole level. Where violations remain, the nets that the router's report names lose their wires and are routed again, while an attempt gains.

Trials
------

On the fifth pass's walker, the first session chose 40 sizes (96 pins within 304 ps before, 0 after), and ``_38072_`` (INVx2 SLVT, on the ``east_config_wdata[2]`` path) took INVx6, which took that output from -8.0 to +30.5 ps on the stage's timing. On the front it chose 17 sizes and one net to split, and left 34 pins of the 68-load scan-enable group. The second session, by the router's count after each round:

::

    walker, 40 sizes, no cell moved        2,237  207  88  46  12  12  1 ...
    walker, 45 sizes, 2 cells moved 0.6 um 6,664  1,589  1,197  797  670 (stopped)

In the second, the two cells whose pins lie beside the walker's one violation at a supply via stack (``_25270_`` and ``_35300_``, OA222x2) were moved 0.6 um along their rows before the routing; it was stopped after its fifth round. An earlier trial had moved the same two cells after a routing, and the next round read 4,538 violations where there had been 1 (510 after eight rounds). The stage therefore moves no cell away from a violation. Routing the named nets again took the fifth pass's front from 3 violations to 0 (previous record) and left the walker's 1.

Two faults of the flow showed in these trials (Design review F18, F19). ``continue_routing`` took the backslashes out of the pin name in a ``DRT-1231`` message before looking up its instance, while the database keeps them; on ``u_request_queue.entry\[272\]$_DFF_P_/SE`` the stage stopped (FLW-0132). The sizes file was read as a Tcl list, which drops the backslashes too.

The sixth pass
--------------

The partitions' continued routing and threshold stages were redone with the fixed ``continue_routing`` (their results repeat the fifth pass's round for round), then the sizing stage, final stage and views. By the router's count::

    walker   45 sizes (6 for setup), 27 cells moved by legalization, 107 nets routed again
             2,316 240 128 14 10 9 9 1 1 1 1 0
    front    19 sizes (2 for setup), net1178 split into 8 groups with a BUFx4 SLVT each,
             18 cells moved by legalization, 57 nets routed again
             1,369 209 102 43 43 6 6 1 ... 1, then its net routed again: 49 6 4 4 2 ... 2

The front's last violation is one of the fifth pass's three (``_12600_`` beside VSS, x 18.52 um, y 86.92 um, which the router's report lists twice after the attempt); the attempt that routed its net again did not gain, and the stage keeps its result.

The final stage's figures (fresh session, slow and fast corners)::

              setup        hold         slew or capacitance pins
    walker    +0.013 ns    +0.010 ns    7 (was -0.008 ns, +0.011 ns, 96 within 5%)
    front     +0.010 ns    +0.010 ns    0 (was -0.011 ns, +0.010 ns)

The walker's seven are two nets that the stage routed again because it resized their drivers: ``net8`` (input8, BUFx2 to BUFx6f, 43.7 fF of wire to its one load 118 um west, 49 ps of setup slack, 547 ps at ``_37349_/A``) and ``_16507_`` (``_37442_``, NAND2x1 to NAND2x2, 35 fF of wire to five loads 46 um east and two 20 um west, 384 ps). Their new routes are longer than the ones the sizes were chosen on.

``signoff run signoff/LEVEL.toml --record`` on the partitions, on the fifth pass's pending list::

    walker   SIGNOFF FAIL, 25 passed, failed only on the rows for routing and slack, which now pass
             routing     0 violations by sign-off's checker (1 M3 spacing before); lvs, drc pass
             slack       setup +0.017 ns, hold +0.010 ns at FF; output setup passes (-0.013 ns before)
             electrical  7 slew pins at SS and TT, 2 at FF (32 and 1 before), on the two nets above
             clocks      pass: port skew 34.8 ps, latency 361 ps, skew 82 ps, clock slew 29.3 ps
             power       26.94 mW, VDD drop 0.30%
    front    SIGNOFF FAIL, 25 passed, failed only on the rows for slack and electrical, which now pass
             routing     1 M3 spacing by sign-off's checker (VSS beside _12600_, x 18.53 um, y 86.94 um;
                         3 before)
             slack       setup +0.0045 ns (-0.015 ns before), hold +0.010 ns at FF
             electrical  no slew or capacitance pin at any corner (35, 29 and 30 before)
             clocks      pass: port skew 42.8 ps, clock slew 57.5 ps
             power       14.27 mW, VDD drop 0.14%

The pending list now names only what these runs found; they were not run again on it. ``make scan-sim-dfa_walker`` and ``make scan-sim-dfa_front`` on these final databases pass (4 chains in 1,116 shifts, and 4 in 1,351).

A second round of the stage, tried on the walker
------------------------------------------------

Both sessions were run again on the walker's sixth-pass database, in a scratch folder at 4 threads, with two rules changed for the trial: a net over the limit is split whatever its number of loads, and each group's buffer stands halfway between the driver and the group's centre, so that on a long net it works as a repeater. The first session resized ``input8`` (BUFx6f to BUFx24, on the nearest-slew rule, for 547 to 520 ps on the old route) and ``input2`` (BUFx3 to BUFx24) and split ``_16507_`` and ``net2`` into one group each; ``net8``, with 49 ps of setup slack, was not split. The second session's routing read 195, 13, 5, 4, 4, 0 violations. On its extraction (slow and fast corners, the flow's timing with ``scan_en`` free), no pin is over the slew or capacitance limit, worst setup is +12.7 ps and worst hold +10.3 ps. The nearest-slew rule took two drivers to BUFx24 for a few picoseconds; it needs a least gain, which the flow does not have yet.

Routing the front's last violation again, with every net of the cells within 1 um of it (57 nets, clock nets left out), read 1,183 violations after the first round and 103 after the eighth, and was stopped.

The top
-------

Top L was built from its floorplan on these partitions at 8 threads. Its own detailed route ended at 0 violations after round 7 (16,806 after round 0). Its timing ECO split 8 clock leaves over 55 ps by 25 buffers, repaired 410 slew violations with 521 buffers and 76 resized cells, and put in 60 hold buffers; its route ended at 0 violations, so the continued routing had nothing to do. The threshold stage gave 27 cells SLVT and found no hold endpoint within 5 ps. The sizing ECO found 97 pins within 5% of the slew limit, resized 13 drivers (among them the ``u_config_master.walker_rdata`` registers, SDFHx1 to SDFHx2) and split ``net962`` into 4 groups; its routing read 437, 47, 20, 0. The final stage read setup +0.009 ns and hold +0.021 ns.

``signoff run signoff/dfa_top.toml --record --only function,logic,timing,layout,project,lvs`` on top L says SIGNOFF PARTIAL, 25 checks passed, with electrical, levels and the walk rate open (top K's figures in brackets)::

    slack       setup +0.009 ns (+0.047), hold +0.021 ns at FF (+0.021)
    routing     0 violations (0); lvs passes
    clocks      pass: port skew 40.4 ps (43.1), latency 651 ps, skew 169 ps, clock slew 51.9 ps (53.5)
    electrical  5 slew pins at SS (worst _25332_/B, 0.463 ns), 1 at TT, none at FF (1, 0 and 9);
                1 capacitance pin at every corner, hold2628/Y at 26.8 fF against 23.04 (none)
    ir          VDD drop 1.94% (1.94%); power 136.4 mW (136.4)
    levels      both partitions' runs of e95c42b say FAIL (besides the walker's slew pins and the front's
                routing violation, on pending rows that they now pass); goals: the walk rate 3.988

``make scan-sim-dfa_top`` on top L passes: 5 chains, 7,204 shifts, no mismatch and no unknown, in 3,132 s of simulation. ``make check-targets`` (the IR split included) and ``make check-scan-exceptions`` pass on these databases.

The top's drc, run apart and tried again on top L (``signoff run signoff/dfa_top.toml --only drc``, 67 minutes at 4 cores, 222 of the die's 1,110 windows), fails on the same two rules as top K's: M4.W.3 2,662 times and M4.S.2 8 times. ``make check-nested-drc`` places them as before: 2,242 M4.W.3 on the walkers' fakeram_256x128 pins, 420 on the front's fakeram7_64x256 pins, the 8 M4.S.2 on walker 1's, and 0 markers off the pins of the partitions' SRAMs. The ``tool:`` row stands.

The top's new slew and capacitance pins are on nets of the timing ECO's hold buffers and of two configuration registers' inputs, on routes that this build made; the kit's hold buffers have no larger size among the repair rules' cells, and the stage split no other net.

``make flat-timing`` on top L and the sixth pass's partitions passes (``FLAT TIMING PASS``). Its sessions and budget table, copied from ``build/flat/budgets_table.rst``, which ``flow/flat_timing.py`` wrote (slack in ps). Worst setup in ``func`` at SS is the top's own +9.1 ps, which its sign-off reads too:

.. csv-table::
   :header: "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"

   "func", "SS", "9.1", "0.0", "29.6", "0.0"
   "func", "FF", "267.1", "0.0", "10.5", "0.0"
   "shift", "SS", "745.4", "0.0", "29.6", "0.0"
   "shift", "FF", "930.2", "0.0", "10.5", "0.0"

Port budgets against flat slack, in ps. Each slack is the worst bit of the group over every copy, and own is the partition alone against its budget.

.. csv-table::
   :header: "Level", "Group", "Budget", "Own setup SS", "Flat setup SS", "Flat hold FF", "Shift setup SS", "Shift hold FF", "Status"

   "dfa_front", "Beat requests from walker 0", "510", "235", "596", "73", "9485", "73", "met"
   "dfa_front", "Config responses to the register block", "432", "317", "570", "32", "9459", "32", "met"
   "dfa_front", "Dispatch and beats to walker 0", "542", "227", "501", "53", "9390", "53", "met"
   "dfa_front", "Header from the parser, across the top's band", "775", "6", "234", "30", "7024", "30", "met"
   "dfa_front", "Header ready to the parser, across the top's band", "618", "203", "266", "196", "7055", "196", "met"
   "dfa_front", "Header valid from the parser, across the top's band", "694", "4", "203", "84", "6992", "84", "met"
   "dfa_front", "Key message to the cache", "633", "167", "100", "47", "8989", "47", "met"
   "dfa_front", "Requests of the top's column", "711", "70", "421", "103", "9310", "103", "met"
   "dfa_front", "Reset register in the channel", "574", "171", "610", "75", "9498", "75", "met"
   "dfa_front", "Scan chain from the top", "582", "198", "359", "51", "7026", "51", "met"
   "dfa_front", "Scan chain to walker 0", "544", "260", "584", "100", "9473", "100", "met"
   "dfa_front", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "Beat requests to the west", "661", "228", "573", "73", "9462", "73", "met"
   "dfa_walker", "Chain traffic from the east neighbour", "690", "21", "440", "89", "9329", "89", "met"
   "dfa_walker", "Chain traffic to the east neighbour", "568", "44", "350", "116", "9239", "116", "met"
   "dfa_walker", "Configuration from the top, over the front, for walker 0", "731", "20", "297", "116", "9186", "116", "met"
   "dfa_walker", "Dispatch and beats from the west", "733", "17", "362", "53", "9252", "53", "met"
   "dfa_walker", "Reset register in the channel", "569", "297", "673", "48", "9562", "48", "met"
   "dfa_walker", "Result valid from the east neighbour", "305", "53", "174", "178", "9063", "178", "met"
   "dfa_walker", "Result valid to the west neighbour, or to the top from walker 0", "759", "129", "174", "94", "9063", "94", "met"
   "dfa_walker", "Results and configuration responses to the top, over the front, from walker 0", "619", "106", "408", "30", "9297", "30", "met"
   "dfa_walker", "Scan chain from the west neighbour", "557", "243", "584", "73", "9473", "73", "met"
   "dfa_walker", "Scan chain to the east neighbour", "657", "236", "519", "73", "9408", "73", "met"
   "dfa_walker", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "walker_id ties in the channel", "37", "677", "-", "-", "-", "-", "met"

FLAT TIMING PASS

FLAT TIMING PASS

The second round in the flow
----------------------------

Commit 981c53a makes this second round a stage of the flow (``5_6_size_eco``, the same two sessions on the first round's routes), with both rules; the final stage reads it. The top was not built again on it, so top L and the flat timing above rest on the partitions of e95c42b. The walker was built with it at 8 threads in a second checkout of that commit, with its own build folder copied from this one (every stage before the sizing ECO had the same content stamp, so none was redone), and its databases were then copied back. Its first round repeated the one above size for size and round for round (2,316 to 0). The second round chose what the scratch trial had chosen, and its routing read 195, 13, 5, 4, 4, 0 as there. The final stage reads setup +0.013 ns and hold +0.010 ns.

``signoff run signoff/dfa_walker.toml --record`` on it, in this checkout, with the walker's electrical row taken off the pending list, says ``SIGNOFF PASS dfa_walker: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable). In the second checkout, on the list that still had that row, the same run had said SIGNOFF FAIL only on that row ("nothing fails under the pending row"), with lock not applicable there, since that checkout could not compare the lock. Its figures::

    routing     0 violations by sign-off's checker; lvs and drc pass
    slack       setup +0.017 ns at SS, hold +0.010 ns at FF
    electrical  no slew or capacitance pin at any corner (7, 7 and 2 after the first round)
    clocks      pass: port skew 34.9 ps, latency 361 ps, skew 82 ps, clock slew 29.4 ps
    power       26.94 mW, VDD drop 0.30%
    scan        make scan-sim-dfa_walker passes (4 chains, 1,116 shifts)

The front was started on 981c53a in the same way. Its first round, with the eight scan-enable buffers halfway between their groups and the driver (2 to 16 um from it), read 1,224, 153, then 1,433 after a ``DRT-1231`` restart, and stayed at 157 violations from the ninth round on; with the buffers at their groups' centres (e95c42b) it had ended at 1. The run was stopped. Commit e06375a puts a group's buffer halfway only where the group's centre lies more than ``resize(repeat_reach)`` (20 um) from the driver. A dry run of the stage's second session (the router replaced by a copy of its last report) on the same inputs put the walker's two second-round buffers (groups 27.6 and 117.1 um from their drivers) and the front's eight first-round buffers (2.3 to 16.4 um) on the same sites as in the built databases, and every pin that the front's first round left over the limit is a load of the split net, so the rule added no split there. The front and the top have not been built at 981c53a or e06375a; their figures above are of e95c42b. A make of the front's sizing stages at commit 15faf2b, started at the end of the pass, repeated the first round round for round (1,369 to 1 violation, then 2 markers at the same place after routing the net again) and then ran its second round: no pin within 5% of the slew limit, one setup endpoint under 10 ps that no size gains, so no size and no split; its routing read 2 markers, routing the named net again took them to 1 and a second attempt back to 2, where the stage stopped. The stage keeps the last attempt's routes even where that attempt lost; it should keep the best. The front's final stage and sign-off were not run on it.

The seventh pass
----------------

Commit 26f5c4e changes the stage's rip-up attempts in two ways and mends one fault of its choice. A violation between a signal net and a supply shape gets a routing obstruction on its layer over the marker, grown by the layer's pitch on every side (81 by 106 nm at the front's marker), for the attempt that routes the net again; the obstructions go once the attempt has routed. The front's marker lay between an M3 wire on the track at x 18.513 um and the end of a VSS via stack's M3 bar (``DRCFILL``, from x 18.531 um), 9 nm apart where M3 wants 18, and every earlier attempt had put the wire back on that track. The stage now keeps the routes of the attempt with the fewest violations, the routing before the attempts included, where it kept the last. The split of a net behind a partition's or an SRAM's output pin took its buffers' threshold from the driver's name, which has none; the buffers now take a load's threshold.

Both partitions were made again from their sizing stages at this commit (the front at 8 threads, the walker at 6). By the router's count::

    walker   first round   2,316 240 128 14 10 9 9 1 1 1 1 0 (as at 981c53a, at 8 threads)
             second round  2 sizes, _16507_ and net2 split: 195 13 5 4 4 0 (as before)
    front    first round   1,369 209 102 43 43 6 6 1 ... 1, then its attempt with the guard 49 6 4 4 2 ... 2;
                           the stage kept the routing before the attempt (1)
             second round  no size and no split; its attempt with the guard, on the first round's database
                           read afresh: 54 11 5 5 0

The same attempt in a scratch session at 4 threads on the first round's written database also ended at 0. The first round's attempt runs in the session that routed, and the second round's on the database read again; why the two differ was not traced.

``signoff run signoff/LEVEL.toml --record`` at -j 3, with the front's routing row taken off the pending list::

    walker   SIGNOFF PASS dfa_walker: 28 passed
             setup +0.017 ns at SS, hold +0.010 ns at FF; routing 0, drc and lvs pass; no slew or
             capacitance pin; clocks pass (port skew 34.9 ps, skew 82 ps, clock slew 29.4 ps);
             26.94 mW, VDD drop 0.30%
    front    SIGNOFF PASS dfa_front: 28 passed
             setup +0.0045 ns at SS, hold +0.010 ns at FF; routing 0 (1 M3 spacing before), drc and
             lvs pass; no slew or capacitance pin; clocks pass (port skew 42.8 ps, skew 164 ps,
             clock slew 57.5 ps); 14.27 mW, VDD drop 0.14%

``make scan-sim-dfa_walker`` and ``make scan-sim-dfa_front`` pass on these databases (4 chains in 1,116 shifts, and 4 in 1,351).

The threshold stage's wrong figure (Design review F17) was traced in a trial of that stage on the front's inputs, in a scratch folder at 4 threads, with two lines added after its hold swaps: the worst setup slack read -1.335 ns from the timer's incremental state, and -0.011 ns after a full timing update, which is what the next stage reads in a fresh session. The flow does not call the full update yet.

Top M was built from its floorplan on these partitions at 8 threads (commit 26f5c4e with the front's pending row taken off). Its timing ECO split 9 clock leaves over 55 ps by 25 buffers, repaired 391 slew and 2 capacitance violations with 512 buffers and 72 resized cells, and put in 372 hold buffers (60 in top L). The sizing ECO's first round found 88 pins within 5% of the slew limit, resized 8 drivers and split 13 nets, among them ``chain_response_rdata[125]`` from walker 0's read-data pin, 118 um from its configuration register (its buffer halfway, with a load's threshold, which the fault above had kept from being chosen), and ``net962`` into 4 groups as before; its routing read 0 violations. The second round took that repeater from BUFx4 to BUFx24 on the nearest-slew rule (404 to 382 ps) and split its net again; 0 violations. The final stage read setup +0.038 ns, hold +0.012 ns and no slew or capacitance pin.

``signoff run signoff/dfa_top.toml --record --only function,logic,timing,layout,project,lvs`` on top M, with the rows for levels and electrical taken off the pending list, says SIGNOFF FAIL, 26 passed, on clocks alone; levels passes (both partitions' runs say PASS), and electrical passes (5 slew pins and 1 capacitance pin on top L)::

    slack       setup +0.043 ns at SS, hold +0.012 ns at FF
    routing     0 violations; lvs passes
    clocks      fails: clock slew 63.4 ps at TT (at most 60) on 5 of 6,160 flops, all on the leaf
                clknet_1_1__leaf_u_reorder_buffer.g_entry[42].data_clk (a BUFx12 whose output slews
                26 ps, 14 flops, the far ones at 58 to 63 ps); port skew 46.0 ps, latency 651 ps, skew 165 ps
    ir          VDD drop 1.94%; power 136.4 mW
    goals       the walk rate 3.988

The leaf had been under the timing ECO's 55 ps when that stage split leaves, before it routed the whole level again. ``make flat-timing`` on top M passes (setup +42.6 ps at SS, hold +10.5 ps at FF, in ``func`` and ``shift``, no budget fault of 64 groups); ``make scan-sim-dfa_top`` passes (5 chains, 7,204 shifts, 3,543 s); ``make check-targets`` and ``make check-scan-exceptions`` pass. Its drc, run apart (``--only drc``, 79 minutes at 4 cores, 222 of 1,110 windows), fails on the same 8 M4.S.2 and 2,662 M4.W.3 markers, and ``make check-nested-drc`` puts every one on an M4 pin of an SRAM inside a partition, none elsewhere; the ``tool:`` row stands after this try on signoff 1.6d.

The sizing stage now splits clock leaves too, where ``resize(leaf_slew)`` is set (the top: 55 ps at the slow corner, groups within 20 um, BUFx4 LVT, as in its timing ECO): the first session puts the buffers in with the timing ECO's own procedure, times them on placement's estimate of their new nets (the rest keep the extraction), keeps none if they take a hold or setup endpoint under the margins, and lists them, a row for each flop; the second session puts the same buffers into the routed database and routes their nets with the rest. The partitions set no ``resize(leaf_slew)``, so their sessions do what they did.

Top N is top M made again from its sizing stage at commit bdf91bf (8 threads): the first round split 9 leaves by 48 buffers (96 flops; no hold or setup endpoint under 5 ps before or after, on the estimate), 64 buffers in all, 0 routing violations; the second round found no leaf over the limit. ``signoff run signoff/dfa_top.toml --record --only function,logic,timing,layout,project,lvs`` says SIGNOFF PARTIAL, 27 passed, open only the walk-rate goal: clocks pass (clock slew 45.7 ps, port skew 45.4 ps, skew 165 ps), setup +0.042 ns, hold +0.012 ns, routing 0, lvs, electrical and levels pass, VDD drop 1.94%, 136.4 mW. Flat timing, the top's scan run, its drc and the project's checks were not run on top N.

Not done
--------

* Top N's flat timing, scan run, drc and project checks were not run (they ran on top M).
* The partitions' sizing stages were not made again at bdf91bf, whose change they skip; a make at that commit redoes them.
* The nearest-slew rule of the sizing ECO has no least gain, and took two input buffers of the walker to BUFx24 for a few picoseconds each.
* The threshold stage's worst-slack figure after its hold swaps is still wrong in its own session; the cause is traced and the full update that mends it is not in the flow (Design review F17).
* The supply guard has been seen to work only in the front's second round; in its first round the same attempt, in the session that had routed, ended at 2 markers.
