Third pass of the top: its logic held in the column
===================================================

The second pass left the top 0.666 ns short of setup and 0.139 ns short of
hold at sign-off, with 1,027 congested gcells at global route (run record
"Second pass to GDS on the frozen netlists"). This pass rebuilt the top from
its floorplan on the same partition views and the same netlist. The
partitions were not rebuilt. Flow stages ran at 8 threads, global and
detailed routing at 12.

Cause: logic outside the column
-------------------------------

The second pass's clock report showed the top's registers clocked from 573
to 1,221 ps at SS, and its worst path ran from the fill queue to the cache's
merge word with 0.41 ns of skew against it. Reading the placement explained
both. Global placement had put about 400 flops of the register block and
the configuration master (``reg_rdata``, ``link_*``, ``chain_config_*``,
the counters) into the channel west of walker 0, at x = 195 um, 190 um from
the register port on the west edge, and 142 fill-queue flops with their
logic into the header band over the front::

    3_place, second pass:  cells 23,018  column 20,165  band 1,141  channels 1,712

Their clock branches and their wires back to the column ran through the
band and the column's east edge, where only M6 is horizontal over the cache
SRAMs and the front, and that is where the 1,027 gcells lay.

The column could not hold its logic at the placement density. With the
two free sites of padding on each side of a cell, the logic fills about 60%
of the column's free rows, against a density of 0.60, so the placer spread
it into the nearest free rows. With only the band and the first channel
blocked (still at 0.60) it went on into the channels between the walkers
(1,088 cells at x = 300 to 600 um, the PLRU state and reorder-buffer
entries among them).

Fix
---

* Soft blockages over the header band and the channel west of walker 0,
  created with the floorplan. Global placement stays out of them; port
  buffers, repair and legalization may still use them.
* Placement density 0.70 for the top.
* A fence around the column was tried first and failed: global placement
  computed the fence's target density as -0.06 (``GPL-0302``) and diverged
  (``GPL-0305``), as the walker's context fences did.
* The clock stage now pads the free registers' tree when the builder leaves
  it earlier than the gated branches. In this pass it added 2 buffers, and
  the two means stood at 417 and 415 ps before the own tree was padded to
  the partitions.
* Repair on the global routes is on again for the top, and its legalization
  gets the placement stages' reach.

================================  ============================  ============================
Figure                            Second pass                   Third pass
================================  ============================  ============================
cells after placement             23,018                        22,596
in the band, in the channels      1,141, 1,712                  296, 174
column utilization at 3_place     51.0%                         53.6%
congested gcells, global route    1,027                         0
setup / hold at global route      -0.528 / -0.099 ns            -0.026 / +0.003 ns
detailed-routing violations       1 after 8 rounds              0 after 8 rounds
sign-off setup (SS)               -0.666 ns, 707 endpoints      -0.047 ns, 278 endpoints
sign-off hold (FF)                -0.139 ns, 368 endpoints      -0.033 ns, 67 endpoints
slew over 0.32 ns (SS)            2,914 pins                    192 pins
================================  ============================  ============================

The sign-off figures of the third pass are from ``signoff run
signoff/dfa_top.toml --only timing`` on the routed database before the ECO
below. Global routing now ends with no overflow in 81 seconds, with M6 at
10.9% of its tracks. The detailed router went 17,462, 5,469, 4,975, 320,
77, 4, 4 and 0 violations.

The worst setup path is still the walker result's slot selecting the
reorder buffer's key for the fill queue
(``u_reorder_buffer.result_slot[1]`` to ``u_fill_queue.g_entry[3].set[3]``),
and the worst hold paths are walker 0's configuration responses into
``u_config_master.walker_rdata``, whose register is now in the column.

Extraction in the flow
----------------------

The flow's own final report read this database at +0.236 ns of setup, and
sign-off at -0.047 ns. With both corners loaded in one session, the
extractor's result did not match sign-off's, and the kit's LEF gives the
cuts no resistance. Sign-off sets each cut's resistance, extracts once and
reads that one SPEF at every corner. ``flow/lib/extract.tcl`` now does the
same, with the cut resistances that the platform gives its estimates, and
on this database it reads exactly sign-off's figures::

    setup (slow): -47.0 ps at u_fill_queue.g_entry[3].set[3]
    hold (fast):  -32.8 ps at u_config_master.walker_rdata[28]

The final stage and the timing ECO use it. The partitions' timing views
of this pass came from the older extraction. Written again from the
front's final database with the new one (a test outside the build, at the
slow corner), the view's clock tree path went from 242 and 276 ps to 325
and 354 ps, where sign-off's extraction clocks the front's registers at
268 to 382 ps (mean 325 ps), and its output arcs grew by 100 to 290 ps
(``key_hash`` by 200 ps on average). So the top of this pass was placed,
padded and repaired against views that were too fast, which is how flat
timing finds misses that the top's own sign-off does not. The abstract
stage now uses the same extraction; the views, and the top on them, are
built again in the next pass.

Timing ECO on the routed top
----------------------------

A new stage, ``5_3_eco`` (``flow/lib/timing_eco.tcl``), repairs setup and
hold on the routed database with these parasitics and margins of 10 ps, and
legalizes the new and resized cells with every other cell locked::

    [INFO RSZ-0051] Resized 243 instances: 102 up, 0 up match, 0 down, 141 VT
    [INFO RSZ-0032] Inserted 199 hold buffers.

At the ECO's own extraction before rerouting, setup stood at +15.6 ps and
hold at +10.0 ps. The first version then routed only the 737 nets on the
373 changed cells again (``global_route -start_incremental`` and
``-end_incremental``, their wires destroyed). The detailed router then
reported 5,897 broken nets that the ECO had not touched, ``reg_clk`` among
them, and crashed::

    Error: checkConnectivity break, net reg_clk
    Segmentation fault

The stage now destroys every signal wire after legalization and routes the
level again from new global routes, as the routing stages do.

After the ECO the detailed router went from 18,115 violations down to 0
again (5,340, 4,871, 344, 56, 9, 5, 5 and 0), and the final stage, now
on the same extraction as sign-off, read setup -0.038 ns and hold
+0.001 ns, as sign-off did (below). Rerouting the whole level gave back
53 ps of the worst path's setup repair, since the router's detours differ
from one run to the next.

The ECO was then run again with a setup margin of 50 ps. Its first
rebuffering move stopped the stage, because the global router's grid,
restored from the routed database, lacked some segments::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_reorder_buffer.result_slot\[3\]$_DFF_P_/QN' and net '_06272_' at grid
      (164445, 142215): found route to 1 pins, expected 2

With setup repaired by sizing, threshold swaps and pin swaps alone (every
setup repair of the first ECO had been a resize) and hold by buffers in a
second call, it resized 539 cells (268 of them threshold swaps) and added
199 hold buffers, and the routed result read -0.022 ns of setup at the
top's sign-off (19 endpoints, the fill queue's read pointer into a cache
SRAM's address). Flat timing of that database read worse than the first
ECO's, though: setup -52.5 ps, since the front's key message to the cache
went from +40 to -52 ps of flat slack, and three budget faults. The top
times the front by its view, which did not show that loss. The run was not
kept. The database, the margins and the figures below are the first ECO's
(commit e1fa669).

Sign-off
--------

The top's sign-off ran as two runs on the same database, since its ``lvs``
does not finish on this machine (below)::

    signoff run signoff/dfa_top.toml --only function,logic,timing,layout,project -j 7 --record
    SIGNOFF PARTIAL dfa_top (not signed off): 19 passed; open: equiv, rtl, routing, ir, slack,
      clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc, lvs

    signoff run signoff/dfa_top.toml --only drc -j 7
    OPEN  drc          3 of 15 items passed, 2435 s

=====================  ===============================  ===============================
Check                  Second pass                      Third pass, after the ECO
=====================  ===============================  ===============================
setup (SS)             -0.666 ns, 707 endpoints         -0.038 ns, 55 endpoints
hold (FF)              -0.139 ns, 368 endpoints         +0.001 ns
slew over 0.32 ns      2,914 pins (SS)                  145 pins (SS), 2 (TT)
capacitance            19 pins                          1 pin (24.5 fF against 23.04)
clock slew (TT)        357 ps on 20 pins                103 ps on 27 pins
port skew (SS)         0.093 ns                         0.064 ns (retire_valid)
routing                1 M2 spacing, 44 shorts          44 shorts
deck violations        2,852                            3,658, all inside the partitions
VDD drop               2.06%                            2.06%
=====================  ===============================  ===============================

The deck runs on a fifth of the die's windows, drawn by its seed, and its
markers lie in the walkers (2,664) and the front (994). Eighteen of the
front's are on M5 at its north edge, at the 44 routing shorts. Those
shorts are the front's own: in its abstract, 44 of its north-edge header
pins (M5, three tracks apart) lie on one of its M5 supply straps, since the
pin plan does not step around the straps (``hdr_data[100]`` at x = 18.96 um
is the first). The top's wire to each such pin touches the strap. The
walker's abstract has no such pin. The levels check fails because neither partition's own
run has passed, and the rtl and equiv items are those of the second pass
(19 undecided registers now, 18 before).

The top's ``lvs`` was run alone (``--only lvs``, nothing else running) to
see whether it ends. Its process grew steadily by about 1.7 GB a minute and
was stopped at 42 GB after 25 minutes. The walker's own lvs, on a fifth of
the cells, takes 55 seconds and 2.2 GB.

Flat timing and the project's checks
------------------------------------

``make flat-timing clock-report`` on the final netlists and sign-off's
SPEF::

    "func", "SS", "-37.6", "-1171.9", "-24.6", "-299.2"
    "func", "FF", "269.2", "0.0", "-20.4", "-491.2"
    FLAT TIMING FAIL: setup -37.6 ps in func at SS; hold -24.6 ps in func at SS; hold -20.4 ps in
      func at FF; ... budget fault at u_front Header from the parser, across the top's band;
      budget fault at u_walker1 Scan chain from the west neighbour

The top's own registers are now clocked 506 to 872 ps at SS (mean 703 ps),
against 573 to 1,221 ps before. The partitions' clock pins arrive at 315
(walker 3) to 480 ps (the front), and walker 0's pin is 150 ps after
walker 3's, although the tree stage padded the drops to put every
partition's registers within 10 ps of each other on estimated wires.
``make check-targets`` passes every line but the walker's floorplan
utilization and the top's own VDD drop (2.06% against its 2.0% share). The
drop of each partition with the top's added is 2.35% (walker) and 2.19%
(front) against 3%.

``make budgets-from-top`` on the new placement would move several budgets
by 100 to 200 ps (the front's requests from the column from 653 to 867 ps
of input delay, the walker's results over the front from 555 to 347 ps of
output delay). The partitions were not rebuilt in this pass, so the new
budgets were not written.

Not done
--------

* The partitions' routing, and with it their deck and lvs results and the
  top's share of them, are unchanged.
* The partitions' timing views were not written again with the new
  extraction in this pass, so the top was not built on them.
* The partitions' clock pins were not rebalanced on extracted wires. The
  clock stage estimates every clock wire on M5 (``set_wire_rc -clock``),
  while the trunk runs on M6 and M7 at double width, so the east drops came
  out earlier than estimated and the pads on the west drops overshot.
* The shorts at the front's north edge: the pin plan now steps its M5
  pins around the straps (``clear_of_straps`` in ``flow/pins.py``), and
  the floorplan check fails on any signal pin that lies on a supply strap
  of its layer. On this pass's front floorplan the check fails with 44
  such pins (``hdr_data[100]`` first), and on a floorplan of the front
  from the new plan, run outside the build, it finds none. The front and
  the top were not built again with it in this pass.
