Top strip floorplan and placement
================================

The top was taken through placement with ``make -f flow.mk place-dfa_top`` on 8 threads, with the partitions placed as macros from their abstracts (``make abstract-LEVEL`` with ``ABSTRACT_STAGE=3_place``, slow corner) and timed by their Liberty views. The top's RTL was a working copy that changed during the work, so two runs are recorded; the netlist of the second is the one that the top's RTL gives as committed later (21,193 synthesized cells, and the same placement). Clocks are ideal and parasitics are placement estimates. Clock tree, routing, the fast corner, shift timing and IR drop were not run.

Outline
-------

The strip is 781.92 um by 140.0 um (109,469 um2, 5.6 to 1). The core is 779.76 um by 137.97 um (511 rows). Its corner lies at 1.08 um, four rows from the die's, because ``initialize_floorplan`` snaps the core to the row grid (``IFP-0028 Core area lower left (1.015, 1.015) snapped to (1.026, 1.080)``), so the north margin is 0.95 um. Tracks are laid from the core's corner, where the partitions' own grids start, and every width is a whole number of 0.432 um steps, so the partitions' pins lie on the top's tracks.

==============  ====================  ========
Region          x (um, from core)     Width
==============  ====================  ========
top column      0 to 92.45            92.45
front           92.45 to 202.61       110.16
channel         202.61 to 212.98      10.37
walker 0        212.98 to 346.90      133.92
channel         346.90 to 357.26      10.37
walker 1        357.26 to 491.18      133.92
channel         491.18 to 501.55      10.37
walker 2        501.55 to 635.47      133.92
channel         635.47 to 645.84      10.37
walker 3        645.84 to 779.76      133.92
==============  ====================  ========

The front is 132.03 um tall and leaves a band of 22 rows (5.94 um) under the north edge. The column was sized by ``flow/sizing.py dfa_top`` from the synthesized cells at 53%: 98.93 um for the first working copy (29,142 cells) and 92.45 um for the second (21,193 cells, 6,040 flops). The cache pair stands in the column's north-east corner, cache A in MY and cache B in R0 with a 12 um pin channel, 6 um clear of the front. The rows are cut 2 um around every partition and macro, which leaves 6.4 um of rows in each channel and 14 rows in the band.

Faults met
----------

* Partition views written from a placement without a clock tree carry the unbuffered clock nets as tree latency (``max_clock_tree_path`` 1295 ps in the front), and the top, timing with ideal clocks, takes it off every output arc. The key message reached the cache SRAMs at a negative time::

      0.0    0.0 ^ u_front/clk (dfa_front)
  -1012.7 -1012.7 ^ u_front/key_hash[3] (dfa_front)
                 1918.9   slack (MET)

  The views from placement now have that path set to 0, since their arcs count from an ideal register clock (``flow/lib/abstract.tcl`` and the provisional views).
* Once the chains ran through the partitions, the scan ports' 2.5 ns budgets in ``func`` failed against the 1.111 ns clock by construction (``-2.023 ns`` at ``scan_out[3]``). A chain's ports carry data only in shift. False paths on both ends left the first flops' ``SI`` unconstrained, which the flow's checks refuse, so ``scan_in`` now has a three-cycle path in ``func``. With three cycles at ``scan_out`` the path from walker 3 across the strip still missed (``-0.100 ns``, through four SLVT wire buffers), so the paths to ``scan_out`` are false in ``func``. The links between partitions stay single-cycle.
* The resets' ``set_max_delay`` had no start, since the reset ports had no input delay, and the flow's checks listed both synchronizers' first stages as unconstrained endpoints. A zero input delay on each reset, on its own clock, gives the bound its start.
* The chains first took the partitions' reset registers, which stand in the channels, as their last top flops, so each chain ran back 554 um from the channel of walker 3 to the front's ``scan_in``. Flops east of the column now join a chain where it passes their channel, between the partitions, and the link into the front is 91 um.
* Synthesis of the top still needs every SRAM's Liberty, because slang reads the partitions' bodies. The power grid and floorplan take the top's own SRAMs from ``design(own_macros)``.

Figures
-------

===================================  ===================  ===================
Figure                               first working copy   second working copy
===================================  ===================  ===================
partition views                      provisional          partition abstracts
worst setup slack (SS, ideal clock)  +0.046 ns            +0.089 ns
setup TNS                            0                    0
hold slack (SS, ideal clock)         +0.040 ns            +0.021 ns
top cells, no taps or fill           30,487               22,494
of which in the channels and band    232 and 835          213 and 932
cell area                            4,506.7 um2          4,016.2 um2
utilization of the top's column      53.1%                52.9%
SLVT share                           0.1%                 0.1%
===================================  ===================  ===================

The second column is the last run, after the constraint and chain fixes above, which left setup unchanged. Both runs use the specification's 30 ps setup uncertainty, 5% derates and 10% on the SRAMs. The worst path of the second run is the walker result's slot selecting the reorder buffer's key for the fill queue (13 levels)::

    Startpoint: u_reorder_buffer.result_slot[2]$_DFF_P_
    Endpoint: u_fill_queue.g_entry[5].profile[1]$_DFF_P_
                                 89.5   slack (MET)

In the first copy the worst was the fill queue's read pointer through the way merge into ``u_cache.merge_word`` (19 levels, +45.7 ps). The slowest partition links are the header inputs of the front across the band (+297 ps for ``hdr_valid``, 80 um from its pin) and the configuration bus to walker 0 over the front (150 um).

A third working copy (22,763 cells, 6,038 flops, column at 53.0%, 0.4% SLVT) placed with a worst slack of +0.001 ns and no negative slack. Its worst path is the same key read for the fill queue: the walker result's slot register stands 280 ps of wire buffers away from the reorder buffer, whose 64-entry select and the fill queue's entry write then take the rest of the cycle (15 stages)::

    Startpoint: u_reorder_buffer.result_slot[1]$_DFF_P_
    Endpoint: u_fill_queue.g_entry[7].profile[1]$_DFF_P_
                                  1.2   slack (MET)

Budgets
-------

``make -f flow.mk budgets-from-top`` times every partition pin in the placed top (``flow/lib/top_links.tcl``: worst slack through the pin and the distance to the register or port at the path's other end) and ``flow/budgets.py`` gives each port group the cycle less the partition's own delay at the port (from its Liberty view) and less half the link's slack, taking the tightest bit over every instance. The partition and everything outside it so share the slack equally, and one walker budget serves all four positions. Groups that the top does not time (``walker_id``, tied) keep the floorplan's wire model. Clock arrival enters as zero while clocks are ideal.

Sign-off
--------

``signoff run signoff/dfa_top.toml --early build/dfa_top/3_place.odb`` gave ``SIGNOFF PARTIAL`` (lock, placement, exceptions, constrained and sdc passed). Paths into and out of the partitions were not judged there, because the configuration names no Liberty for them, and the three-cycle path at ``scan_in`` is listed as an exception that the project must prove. The flow's own checks (``flow/lib/checks.tcl``: constraints, macros, supplies and ``check_power_grid``) pass on the top's global placement. In ``shift`` the flow's timer leaves about 5,000 scan flops unclocked, because an ICG with ``SE`` held at 1 passes no edge in OpenSTA.

Clock trunk trial
-----------------

A first trunk was tried on the placed top of a later working copy (22,763 cells, +0.001 ns at placement) and did not land. Its script placed a BUFx12 under the clk pin, one in the gap between the cache pair and the front at mid-height, and one at mid-height in each channel, each driving the clk pin of the partition east of it, and built the top's own trees with ``clock_tree_synthesis -clk_nets`` on the own root, every clock gate's output and ``reg_clk``. Three faults came up:

* ``CTS-0056 Error when finding -clk_nets in DB``: net names with escaped brackets must be passed as one space-separated string, not as a Tcl list.
* ``CTS-0118 No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L``: the trial ran with ``-dont_use_dummy_load``.
* ``DPL-0036 Detailed placement failed`` on four buffers of the top's own tree (``clkbuf_0_clock_own_root_out_regs`` and three more), in both trials, after hold repair had added 4,863 buffers against a hold miss of 84 ps on scan inputs.

The trunk's branches were not padded, and the partitions' views from placement carry no clock latency of their own, so balancing has nothing to aim at until the partitions have trees.

