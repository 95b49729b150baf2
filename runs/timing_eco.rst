Decoders off the top's reorder-buffer reads, and a timing ECO at every level
============================================================================

This record follows the top built on the final partitions of the run record "Clock gates without trees of their own, and the top's clock balance as a stage", two changes to the top's RTL that take the slot decoders off the reorder buffer's reads, and a timing ECO stage on the routed database of every level. The tops ran at 5 or 6 threads, the partitions' ECO stages at 5 (the first trials at 4). The sign-off runs named here are ``signoff run signoff/LEVEL.toml``, the top's with ``--only function,logic,timing,layout,project,lvs``; the top's drc was not run.

The top on the final partitions
-------------------------------

The top built at commit 3c0c453 on the walker of e3d1851 and the front of ae62273 (top C in ``runs/table.csv``) routed with 5 violations after its ECO, and its sign-off gave SIGNOFF FAIL with 21 checks passed::

    routing     5 violations by sign-off's checker, 3 shorts (the same 3 in lvs)
    slack       setup -0.046 ns at SS on 94 endpoints (u_reorder_buffer.result_slot[1] to the fill queue's key),
                hold -0.0125 ns at FF on 14 endpoints (u_cache.read_enable to lookup_enable)
    clocks      slew 93.8 ps at TT on 21 pins (the reorder buffer's entries), port skew 67.2 ps (retire_valid)
    electrical  80 slew pins at SS, 1 capacitance pin (wire1990, 24.2 fF)
    ir          VDD 1.94% at u_walker3, VSS 1.82%, with every partition's current: the drop passes, and the
                pending row failed only because nothing failed under it
    power       136.1 mW at TT

The key read for the fill queue has been the top's worst path in every routed top since the third pass. Its path starts at the registered result slot, crosses the column to the 6-to-64 decoder, fans the select out to the 64 entries and gathers the key through an AND-OR tree into the fill queue: on this database 60 ps of clock-to-output, 140 ps of wire buffers to the decoder, 120 ps of decoder, 250 ps to spread the select and 200 ps of AND-OR.

Decoders off the reads
----------------------

The walk result's slot is now registered already decoded (commit c728403), which takes the decoder off the key read and keeps every cycle as it was: ``make sim`` passes its 12 runs with the same cycle counts. The top built on it (top D, the ECO of commit c81e63c) had no key read among its worst paths, but the head read (``head_pointer`` through the head's decoder and AND-OR to ``res_result``) became the worst: +4 ps after the tree, -89 ps after global routing and -164 ps before the ECO. After the ECO the worst path was ``res_ready`` to ``head_pointer`` at -135 ps, through three hold buffers that cost 330 ps at SS, while the same path held +125 ps of hold at FF on the final database. The output register now keeps a one-hot select of the head slot beside the head pointer, turned by one entry with each transfer (commit 67c5e70), and ``make sim`` again passes with the same cycle counts. The netlist grows by 122 flops (Specification, section "Sizing").

The top with both selects (top E, on the earlier partitions, commit a0ea81e) came out as follows (the flow's own figures at SS and FF)::

    stage                     worst setup   hold        routing
    placement                 +0.099 ns     +0.040 ns
    clock tree                +0.038 ns     +0.015 ns
    global route              +0.032 ns     +0.017 ns   no overflow
    detailed route            +0.023 ns     -0.031 ns   0 violations after round 7
    after the ECO             -0.020 ns     +0.009 ns   0 violations

Its last misses are two paths from the fill queue's read pointer to cache B's SRAM inputs (-20 ps).

A timing ECO at every level
---------------------------

Slew and timing were repaired on the first global routes only, and the levels' detailed routes are longer: the walker had 308 slew pins at SS, the front 78. The timing ECO that the top had (``flow/lib/timing_eco.tcl``, stage ``5_3_eco``) now runs at every level. It extracts the routed database, splits clock leaves whose flops read over 55 ps of clock slew at SS into groups within 20 um, each under a new buffer at its centroid (``flow/lib/clock_split.tcl``), repairs slew and capacitance, then setup, then hold, and legalizes the new and resized cells with every other cell locked. The front's five such leaves (three profile words, a request-queue entry and a leaf of the beat server) were split by 23 buffers, and the walker had none. In the top there were 26 (top D) and 11 (top E), on reorder-buffer entries and on PLRU sets whose gates drive their flops themselves.

Three trials went into the stage:

* **Routing only the changed nets.** With the wires of the ECO's nets destroyed and the rest in place, the detailed router's first round ended with 2.3 million violations on the front and 2.0 million on the walker: it read every other net's wire beside a new route of its own. Every wire now goes, and a partition is routed again in detail on the global routes that the repair brought up to date (the top routes globally again too).
* **Hold buffers as wire buffers.** With the hold buffers freed before the slew repair, the front's ECO drove a header input's 27.5 fF wire with an HB1xp67 (532 ps of slew), and its final setup read -0.213 ns. They are now freed only for the hold repair.
* **Padding at the last violations.** Cells within 1 um of the routed database's violations got 3 sites of padding a side and moved apart. The walker's detailed routing then stood at 1,792 violations after round 9 (755 in the release run) and the front's ended at 74; the padding is out again. The walker's violations all lie in one cluster 4 by 7 um at x 37 to 42 um, y 99 to 107 um, 148 cells (OR3, OA211, OA33) that decode context 0's table writes to entries 16 to 22; they fill 54% of the cluster's area, so the cause is their pins, not their area.

The partitions through the final stage (detailed routing after each round)::

    walker  25,027  10,951  10,443  2,742  1,258  893  622  523  429  356  150  121  68  63  63
    front   23,623  10,235  10,474  2,318    966  587  434  357  313  282  176  140  119  102  95  94  60

Sign-off after the ECO, against the partitions' runs without it::

    walker  routing 63 (87), lvs 12 shorts (11), slew 11 pins at SS (308), setup -0.015 ns (-0.043),
            output setup -0.071 ns on east_config_address[0] (-0.023), hold and clocks pass
    front   lvs 9 shorts (passed), slew 19 pins (78), setup -0.050 ns (-0.043), hold -0.008 ns (-0.039),
            clock slew passes (130.7 ps on 13 pins)

The walker takes its ECO. The front does not: its detailed routing after the ECO brought 13 shorts back to the high SRAM's north-west corner, and it keeps its routed database, so its clock slew, hold and slew rows stand as before. The walker's output path ``east_config_address[0]`` starts at a port register that also drives ten loads inside the walker through an inverter with 216 ps of slew: the register should be duplicated for the port.

The top on the final partitions, with both selects
--------------------------------------------------

Top E's first sign-off run failed equivalence, rtl and crossings on one pin: cache A's clock buffer hung on a leaf of ``reg_clk``, since the tree stage took the nearest free leaf of either clock for the SRAMs' clocks. It now takes leaves of ``clk`` only (commit 855fc70); the partitions, with ``clk`` alone, build as before. The top was then built again on the walker after its ECO and the front of ae62273 (top F, commit 855fc70, 12 threads)::

    stage                     worst setup   hold        routing
    placement                 +0.099 ns     +0.040 ns
    clock tree                +0.041 ns     +0.015 ns   both SRAM clocks on clk
    global route              +0.034 ns     +0.007 ns   no overflow
    detailed route            -0.012 ns     -0.033 ns   0 violations after round 8
    after the ECO             -0.136 ns     +0.004 ns   0 violations

The ECO split 10 clock leaves by 28 buffers, added 94 slew buffers and 2,029 hold buffers (1,988 endpoints lay within its 20 ps hold margin), and routed the level again. ``signoff run signoff/dfa_top.toml --record`` on it gave SIGNOFF FAIL with 22 checks passed, where ``ir`` failed only on its pending row, which is now removed::

    routing     0 violations; lvs passes (0 shorts, 0 opens of 28,728 nets); equiv, rtl and crossings pass
    slack       setup -0.136 ns at SS on 4 endpoints (the fill queue's read pointer to the cache SRAMs' address
                inputs, +0.040 ns before the ECO), hold +0.004 ns at FF
    clocks      slew 46.5 ps at TT (passes; 93.8 ps on top C), port skew 58.1 ps on 1 port register (retire_valid)
    electrical  123 slew pins at SS, 1 capacitance pin (23.5 fF)
    ir          VDD 1.94% at u_walker3, VSS 1.81%, with every partition's current
    power       136.4 mW at TT

``make check-targets`` passes on it, the IR split included (walker 2.24% and front 2.08% with the top's drop, against 3%). ``make flat-timing`` fails with setup -135.7 ps at SS (the same read pointer path) and hold -38.0 ps at FF in both modes, inside the front (``u_header.slot_profile[20][2]`` to ``u_beat_server.sums_job[7]``, the front's own hold miss); no port group of 64 is a budget fault. The top's drc was not run.

The ECO repaired the top's hold and clock slew, but the read pointer path went from +40 ps to -136 ps: it now passes two of the ECO's hold buffers (HB4xp67), which take 280 ps at SS, one of them driving the path's fanout. Top E, with the same ECO, ended at -20 ps on the same path. The ECO's repair is judged on the routes that it then replaces, and that is this stage's weakness at every level: the next step is to route only the changed nets, which needs the detailed router to keep the other wires (see the first trial above), or to repair hold at the SRAMs' inputs by their clock's advance rather than by buffers.

The layout picture ``runs/layout_strip.png`` (``make picture-strip``) is of top F.
