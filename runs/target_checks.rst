Target checks beside sign-off
=============================

Four targets of the specification are not measured by ``signoff``, so the project checks them with its own scripts. ``flow/check_targets.py`` reads the databases in OpenROAD's Python and gives the SLVT share of every level, the width of every channel between partitions, and the utilization of each partition and of the top's own column, at the floorplan and at the stage named. ``flow/check_ir_split.py`` reads the ir figures of sign-off's full run of each level and adds the top's drop to each partition's, rail by rail. ``make check-targets`` runs both on the final databases (``STAGE=3_place`` before routing), and ``make signoff`` runs it after the three sign-off runs. Both scripts print one line a figure with its limit and fail on a missing database, report or figure.

How the figures are taken
-------------------------

The SLVT share counts the level's own standard cells, without taps, fill, decaps and macros (the top's partitions are macros there). A channel is the gap between the boxes of a partition and the next one east of it in the top's database.

Utilization is the area of cells, taps and macros in the sized area, over that area. A partition's sized area is its core, and the top's is its own column (``floorplan(column_width)`` over the full core height), which is what the sizing fills. The floorplan figure is read after scan insertion (``2_2_scan``), where flops have their scan-flop area and no repair has run. There a cell that is not placed yet counts in the sized area, and a placed one (tap or tie) only where it stands. After placement only cells inside the sized area count, so the top's buffers in the header band and the channels are left out. The specification sets no limit after the floorplan, and that figure is printed as ``INFO``.

The floorplan figure must lie within one width step of 53%. A partition's height is a whole number of the top's 0.27 um rows and is fixed by the strip, and its width moves only in steps of the partition grid (0.432 um, which is 8 sites and 9 M4/M5 tracks). One step moves the figure by 53% x 0.432 / W, so the sizing can set it only to within that:

==========  ===================  ===============
Level       Width of sized area  Tolerance
==========  ===================  ===============
dfa_walker  131.76 um            0.17 points
dfa_front   108.0 um             0.21 points
dfa_top     92.448 um (column)   0.25 points
==========  ===================  ===============

The IR split is read from each level's ``build/signoff/LEVEL.full/report.json``. For each rail the script prints the level's drop with sign-off's own verdict and requires that sign-off judged it against no more than the level's share in its limits (2.0% for the top, 1.0% for a partition). It then adds the top's drop to each partition's and holds the sum to 3%. The top's figure is its worst point over the whole strip, so the sum is on the safe side for every walker position.

Run on today's placed databases
-------------------------------

``make check-targets STAGE=3_place`` on ``build/dfa_walker/3_place.odb``, ``build/dfa_front/3_place.odb`` and ``build/dfa_top/3_place.odb`` (OpenROAD's banner removed)::

    check_targets: build/LEVEL/3_place.odb, floorplans from build/LEVEL/2_2_scan.odb
    dfa_top     SLVT share at 3_place (89 of 22763)         0.4 %   at most 32 %             PASS
    dfa_top     channel u_front to u_walker0            10.368 um   at most 12 um            PASS
    dfa_top     channel u_walker0 to u_walker1          10.368 um   at most 12 um            PASS
    dfa_top     channel u_walker1 to u_walker2          10.368 um   at most 12 um            PASS
    dfa_top     channel u_walker2 to u_walker3          10.368 um   at most 12 um            PASS
    dfa_top     utilization at 3_place                    53.01 %   none, reported           INFO
    dfa_top     utilization at floorplan                  52.87 %   53 % within 0.25         PASS
    dfa_front   SLVT share at 3_place (6 of 27435)          0.0 %   at most 32 %             PASS
    dfa_front   utilization at 3_place                    53.56 %   none, reported           INFO
    dfa_front   utilization at floorplan                  52.47 %   53 % within 0.21         FAIL
    dfa_walker  SLVT share at 3_place (0 of 22063)          0.0 %   at most 32 %             PASS
    dfa_walker  utilization at 3_place                    53.07 %   none, reported           INFO
    dfa_walker  utilization at floorplan                  51.96 %   53 % within 0.17         FAIL
    TARGETS FAIL: 2 of 13 lines
    check_ir_split: build/signoff/LEVEL.full/report.json
    dfa_top     sign-off report                   missing   must exist                       FAIL
    dfa_front   split with dfa_top                    3 %   at most 3 %                      PASS
    dfa_front   sign-off report                   missing   must exist                       FAIL
    dfa_front   drop with dfa_top              no figures   at most 3 %                      FAIL
    dfa_walker  split with dfa_top                    3 %   at most 3 %                      PASS
    dfa_walker  sign-off report                   missing   must exist                       FAIL
    dfa_walker  drop with dfa_top              no figures   at most 3 %                      FAIL
    IR SPLIT FAIL: 5 of 7 lines
    make: *** [Makefile:66: check-targets] Error 1

The SLVT shares and the channels pass with a wide margin, and the top's column starts at 52.87%. The IR split cannot run, because no level has had a full sign-off run. Its shares add up to exactly 3% for both partitions.

Two floorplans miss 53%. The walker's core width (131.76 um) was sized on an earlier netlist, and ``python3 flow/sizing.py`` on the current one gives 130.464 um. The sizing also counts 5,465 taps for the walker and 3,161 for the front, where the floorplans hold 2,822 and 1,559, which takes 0.43 points off the walker's figure and 0.33 off the front's. At the areas measured here, a walker core of 129.168 um would start at 53.00% and a front core of 107.136 um at 52.89%, both within their step. The misses stand in the pending list under ``floorplan-utilization``. The CI floorplan check still allows two points while the RTL moves, so ``make check-floorplan`` passes on the CI walker (51.96% there).

Each check seen to fail
-----------------------

The SLVT and channel failures were made in scratch copies under ``build/targets``, each with a folder for each level that links to today's databases, where only the file named was replaced.

**SLVT share.** In a copy of the walker's ``3_place.odb``, the first 40% of its cells were swapped to their SLVT twins::

    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
    for inst in cells[:int(0.4 * len(cells))]:
        name = inst.getMaster().getName()
        twin = db.findMaster(name[:-1] + "SL") if name.endswith("_ASAP7_75t_L") else None
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

``openroad -python -exit flow/check_targets.py --stage 3_place --build build/targets/slvt``::

    dfa_walker  SLVT share at 3_place (8825 of 22063)      40.0 %   at most 32 %             FAIL
    TARGETS FAIL: 3 of 13 lines

**Channels.** In a copy of the top's ``3_place.odb``, ``u_walker2`` was moved 3.6 um east (``setLocation``, with its status set to ``PLACED`` for the move and back to ``LOCKED``). ``openroad -python -exit flow/check_targets.py --stage 3_place --build build/targets/channel``::

    dfa_top     channel u_walker1 to u_walker2          13.968 um   at most 12 um            FAIL
    dfa_top     channel u_walker2 to u_walker3           6.768 um   at most 12 um            PASS
    TARGETS FAIL: 3 of 13 lines

**Utilization.** The floorplan figure already fails on today's walker and front, shown above. The top's column passes on the same run.

**IR split.** Three reports were written by hand in the shape of sign-off's ``report.json`` (``checks.ir.items`` named ``drop/VDD`` and ``drop/VSS``, with the text that sign-off gives such an item). The top has 1.62% and 1.41%, the front 0.74% and 0.66%, and the walker 1.48% on VDD (failed against its 1%) and 0.93% on VSS. ``python3 flow/check_ir_split.py --signoff build/targets/ir``::

    dfa_top     VDD drop                          1.620 %   at most 2 %, sign-off pass       PASS
    dfa_top     VSS drop                          1.410 %   at most 2 %, sign-off pass       PASS
    dfa_front   split with dfa_top                    3 %   at most 3 %                      PASS
    dfa_front   VDD drop                          0.740 %   at most 1 %, sign-off pass       PASS
    dfa_front   VSS drop                          0.660 %   at most 1 %, sign-off pass       PASS
    dfa_front   VDD drop with dfa_top             2.360 %   at most 3 %                      PASS
    dfa_front   VSS drop with dfa_top             2.070 %   at most 3 %                      PASS
    dfa_walker  split with dfa_top                    3 %   at most 3 %                      PASS
    dfa_walker  VDD drop                          1.480 %   at most 1 %, sign-off fail       FAIL
    dfa_walker  VSS drop                          0.930 %   at most 1 %, sign-off pass       PASS
    dfa_walker  VDD drop with dfa_top             3.100 %   at most 3 %                      FAIL
    dfa_walker  VSS drop with dfa_top             2.340 %   at most 3 %                      PASS
    IR SPLIT FAIL: 2 of 12 lines

**Missing inputs.** ``make check-targets`` at its default stage finds no ``final.odb`` at any level::

    check_targets: build/LEVEL/final.odb, floorplans from build/LEVEL/2_2_scan.odb
    dfa_top     database final.odb                        missing   must exist               FAIL
    dfa_top     utilization at floorplan                  52.87 %   53 % within 0.25         PASS
    dfa_front   database final.odb                        missing   must exist               FAIL
    dfa_front   utilization at floorplan                  52.47 %   53 % within 0.21         FAIL
    dfa_walker  database final.odb                        missing   must exist               FAIL
    dfa_walker  utilization at floorplan                  51.96 %   53 % within 0.17         FAIL
    TARGETS FAIL: 5 of 6 lines

What was not run
----------------

No check ran on a routed database, since no level is routed yet. The IR split has not run on real figures, because no level has a full sign-off run with its ir check. The SLVT share, channels and IR split therefore stand in the pending list until the final run, with their figures at placement.
