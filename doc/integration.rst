Integration notes
=================

Oligoclase-DFA is handed over as one hard block, ``dfa_top``, a strip that fills the gap between the header parser to the north and the policy and action engine to the south. Inside it sit the top's own column, the front partition ``u_front`` and four copies of the walker partition ``u_walker0`` to ``u_walker3``. What is seen at the ports is given in Interface, and the reasons behind the floorplan in Specification.

Hand-off views
--------------

``make views`` gathers the views of every level from its final database into one folder, ``build/views`` unless ``VIEWS_DIR`` names another. ``VIEWS_BUILD`` names the build folder that it reads, and ``VIEWS_LEVELS`` a subset of the levels. The target builds nothing. It first checks every input of every level and fails, naming each missing input and the make target that writes it, before it copies anything. An input older than its level's ``final.odb`` counts as missing, and so do timing views that were written from the placed database.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - File in ``LEVEL/``
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the final stage, streamed from ``final.def``
   * - LEF
     - ``LEVEL.lef``
     - the abstract stage on ``final.odb`` (``make abstract-LEVEL``)
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the abstract stage on ``final.odb``, one session a corner
   * - netlist
     - ``LEVEL.v``
     - the final stage's ``final.v``, or written from ``final.odb``
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's parasitics, or the flow's extraction of ``final.odb``
   * - SDC
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - this checkout, with the budget file that the ``func`` SDC sources

Sign-off's SPEF is taken only when its full run read the same ``final.odb``, which its report records by checksum. Otherwise ``make views`` extracts the database as the flow's final stage does. Sign-off and the flow both extract once and read that one SPEF at every corner, so the three SPEF files of a level are one extraction. ``manifest.csv`` lists every file with its size, SHA-256, source, the source's time, the stage or run it came from, and the commit of the checkout that gathered it with whether its tracked files were clean. One row a level names the final database itself, so the dates of the levels can be compared. The SPEF header carries its own date, so an extraction run twice differs in its checksum.

The GDS holds the SRAMs as empty cells, since the kit gives them as LEF abstracts only, and the real macros must be merged in. The netlists contain the fill and tap cells, which have no timing views. Each SDC sources the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, which gives the mean clock arrival at the port registers that the budgets count from, and the ``func`` SDC of a partition sources its budget file by its path under ``constraints/``. ``make signoff`` writes the partitions' abstracts and the top's, and ``make views`` then reads them.

Outline
-------

The strip is 736.992 by 147.150 um (108,448 um2), a ratio of 5.008 to 1, with 537 rows of 0.27 um and a core margin of four rows at the north and south edges. The height is set by the rows of the neighbours. The outline was fixed at RTL freeze (commit ab90f95) from the frozen netlists, with the top's own column and each partition starting at 53% utilization (Specification, section "Outline"). From west to east the strip holds the top's column (88.13 um), the front (104.11 um), and the four walkers (125.28 um each), each behind a channel of 10.37 um. The walker's RTL has changed since the freeze, and its present netlist starts at 56.6% on the frozen outline, which has not been sized again (Specification, section "Sizing").

Pins
----

The top's pins, with positions of pin centres in um from the die's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 56 20

   * - Edge
     - Layer
     - Pitch (um)
     - Order (bit 0 first within a group)
     - Span (um)
   * - north
     - M5
     - 0.240
     - ``clk``, then ``hdr_valid``, ``hdr_ready``, ``hdr_profile``, ``hdr_seq``, then ``hdr_data``, west to east
     - x 19.476 to 148.836
   * - south
     - M5
     - 0.480
     - ``res_valid``, ``res_ready``, ``res_hit``, then ``res_seq``, then ``res_result``, west to east
     - x 35.412 to 54.420
   * - west
     - M4
     - 0.288
     - ``reg_clk``, ``reg_rst_n``, then ``reg_req``, ``reg_write``, ``reg_ack``, then ``reg_address``, ``reg_wdata``, ``reg_rdata``, then ``rst_n``, ``scan_en``, then ``scan_in``, ``scan_out``, south to north
     - y 58.452 to 88.404

Groups are a gap of eight tracks (0.384 um) apart. The header pins lie over the top's column and the front, as far east as the west 150 um allows, and ``clk`` stands 2 um west of them at x 19.476 um. The result pins stand in the middle of the column, under the output register. The register port, resets and scan are at mid-height on the west edge, beside the register block.

The partitions' pins, in partition coordinates, are placed by the same plan. Their side pins are on M4 and their north pins on M5, all three tracks (0.144 um) apart:

.. list-table::
   :header-rows: 1
   :widths: 12 8 60 20

   * - Partition
     - Edge
     - Order, north to south or west to east
     - Span (um)
   * - walker
     - west
     - configuration request, configuration response, result, beat, dispatch, beat request, ``scan_in``, then ``rst_n``, ``walker_id``, ``scan_en``
     - y 105.420 to 143.388
   * - walker
     - east
     - the west edge's groups at the same heights, with ``scan_out`` opposite ``scan_in``
     - y 106.380 to 143.388
   * - walker
     - west
     - ``clk``
     - y 72.492
   * - front
     - west
     - key message, dispatch, retire, configuration request, configuration response, then ``rst_n``, ``scan_en``, ``scan_in``, ``header_enable``
     - y 108.924 to 137.484
   * - front
     - west
     - ``clk``
     - y 69.516
   * - front
     - east
     - beat, dispatch, beat request, ``scan_out``, at walker 0's heights
     - y 106.380 to 124.956
   * - front
     - north
     - ``hdr_valid``, ``hdr_ready``, ``hdr_profile``, ``hdr_seq``, then ``hdr_data``
     - x 1.596 to 88.620

Every walker pin of a chain group sits in the band above the banks, because no horizontal layer crosses a bank. The east pins face the next walker's west pins across one channel, so one walker abstract in R0 serves all four positions. The front's north pins step around its M5 supply straps and keep M5's spacing to a wide wire (0.072 um) from each strap pair. Walker 0's configuration and result pins are its northmost, and the top carries them over the front to its column.

These keep-outs and layer rules hold around and over the partitions:

* A halo of 2.0 um around every partition and both cache SRAMs, in which rows are cut and placement is blocked.
* Soft placement blockages over the header band (22 rows, 5.94 um, above the front) and over the channel west of walker 0. Port buffers, repair and legalization may still use them.
* Partitions route on M1 to M5, and their abstracts block those layers over their whole area. Their M5 straps are their supply pins.
* M6 and M7 over the partitions belong to the top. They carry the top's wires to walker 0 and to the register block over the front, the clock trunk on M6 with its drops on M7 (at double width and spacing, 0.064 um), and the top's supply straps on M6 (0.288 um wide, 5.4 um pitch) and M7 (0.544 um wide, 10.8 um pitch). The top's global routing keeps 15% of the tracks of M3 to M7 and 25% of M2 in reserve.
* M8 and M9 carry only power. The strip's abstract blocks every layer from M1 to M9 and gives VDD and VSS as its M9 straps.

Clocks
------

``clk`` enters on the north edge at x 19.476 um. A trunk on M6 runs east at mid-height, with one buffer above the column's east edge and one in each channel, and drops on M7 to each partition's ``clk`` pin at mid-height on its west edge. The top's own registers hang on a tree of their own from the first trunk buffer. The drops and the root of the top's tree are padded so that every register of the strip is clocked at one arrival, within 10 ps at the slow corner on estimated wires (Specification, section "Clock structure"). ``reg_clk`` enters on the west edge at y 58.452 um and clocks only the ``reg_clk`` side of the register block, which stands beside it. The two clocks are asynchronous, and every crossing between them is in the register block through ``sync_cell`` chains.

The modes are ``func`` and ``shift``. In ``func`` the period is 1.111 ns on ``clk`` and 4.0 ns on ``reg_clk``, and ``scan_en`` is 0. In ``shift`` both clocks run at 10 ns under their own names, ``scan_en`` is 1 and every clock gate is held open (Specification, section "Modes and scan"). Port budgets in both modes count from the mean clock arrival at the port registers rather than from the ``clk`` pin. The neighbours' registers are therefore taken to be clocked at that arrival, and the chip's clock tree has to balance them to the strip's insertion delay. The figures measured so far:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - walker alone, ``clk``, SS
     - latency 382 ps, skew 100 ps, port skew 63.5 ps against 55.5 ps (fails on 2 of 313 port registers), slew 131 ps at TT on 5 pins (fails)
     - walker sign-off, release run, 004cadc
   * - front alone, ``clk``, SS
     - latency 332 ps, skew 100 ps, port skew 38 ps, slew 64.8 ps at TT on 3 pins (fails)
     - front sign-off, release run, 004cadc
   * - top's own registers in the strip, SS
     - 686 to 1,085 ps, mean 939 ps
     - ``make clock-report``, release run, b67df05
   * - partitions' ``clk`` pins in the strip, SS
     - 306 ps (walker 3), 356, 425 and 493 ps (walkers 2 to 0), 590 ps (front)
     - same run
   * - top's port skew, SS
     - 38.9 ps against 55.5 ps
     - top sign-off, release run, b67df05
   * - top's clock slew, TT
     - 86.2 ps on 25 pins against 60 ps (fails)
     - same run
   * - top's own registers in the strip, SS, top K
     - 537 to 784 ps, mean 651 ps; the cache SRAMs' clock pins at 566 and 636 ps
     - ``make clock-report``, top K, 0445841 (run record "Routing continued as a stage of its own, and hold mended by slower thresholds")
   * - partitions' ``clk`` pins in the strip, SS, top K
     - 313 ps (walker 3), 340, 338 and 359 ps (walkers 2 to 0), 377 ps (front)
     - same run
   * - top's port skew and clock slew, top K
     - port skew 43.1 ps against 55.6 ps; clock slew 53.5 ps at TT against 60 ps
     - top sign-off, top K, 0445841
   * - ``reg_clk`` at the top's registers, top K
     - 128 to 154 ps at SS, mean 141 ps; 68 to 85 ps at FF
     - ``make clock-report``, top K, 0445841
   * - top's own registers in the strip, SS, top L
     - 535 to 786 ps, mean 651 ps; the cache SRAMs' clock pins at 566 and 636 ps
     - ``make clock-report``, top L, e95c42b (run record "Sizing on the final routes")
   * - partitions' ``clk`` pins in the strip, SS, top L
     - 309 ps (walker 3), 336, 335 and 355 ps (walkers 2 to 0), 373 ps (front)
     - same run
   * - top's port skew and clock slew, top L
     - port skew 40.4 ps against 55.6 ps; clock slew 51.9 ps at TT against 60 ps
     - top sign-off, top L, e95c42b
   * - ``reg_clk`` at the top's registers, top L
     - 138 to 165 ps at SS, mean 152 ps; 74 to 91 ps at FF
     - ``make clock-report``, top L, e95c42b

The partitions' pins were padded on estimated M5 wires, while the trunk runs on M6 and M7, so on extracted wires the pins came out 284 ps apart in the release run rather than within 10 ps, the front latest and walker 3 earliest. The flow's step that pads them again on the global routes stopped repair in the release run and is switched off (Design review, F2), so this skew is what the integrating team gets from release 1.0 (run record "Release 1.0 run").

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is synchronized by a two-stage ``sync_cell`` chain into its own domain. At power-up both must be asserted with ``reg_req`` low, and either may then be asserted alone or together with the other, with any overlap.

=============  =====================================  ==================================================
Reset          Minimum length                         Reason
=============  =====================================  ==================================================
``rst_n``      8 ``reg_clk`` cycles (32 ns)           the ``reg_clk`` side must see the core reset to
                                                      withdraw a request, which needs at least 9.1 ns
``reg_rst_n``  4 ``reg_clk`` cycles (16 ns)           one cycle of reset after the two-stage chain,
                                                      which needs at least 8 ns
=============  =====================================  ==================================================

After ``rst_n`` the cache is swept for 256 cycles, and ``hdr_ready`` and ``res_valid`` stay low until the sweep has ended. The lengths are derived in Specification, section "Resets", and what each reset clears is given in Interface, section "Resets".

Port budgets
------------

The top's own ports take the customer's budgets: 400 ps outside the header ports, 550 ps outside the result ports and 1.8 ns outside the register port, and 2.5 ns outside every port in ``shift``. Each partition port has a budget that the project's budget script derives from the routed top, in which each link is timed with the partitions' timing views (``make budgets-from-top``). A group of ports gives the outside the longest delay that any of its bits needs there and half of the group's smallest slack, so that every bit keeps at least its own delay inside. The results' valid bit has a group of its own on both sides of a walker, since inside the receiving walker it runs on through the westward merge, the longest path behind any input. A budget is the delay outside the port, counted from the mean clock arrival at the registers behind it. Every minimum delay is 0, which leaves the whole hold margin inside the level. The table is written by ``make budget-table``.

.. port budget table: begin, written by make budget-table from the sign-off limits and the budget SDC

.. list-table:: Port budgets: the delay outside each port, in ps, from the mean clock arrival at its registers
   :header-rows: 1

   * - Level
     - Group
     - Ports
     - Dir
     - Mode
     - Max
     - Min
     - Wire
   * - ``dfa_top``
     - Header interface, from the parser
     - ``hdr_*``
     - in and out
     - func
     - 400
     - 0
     -
   * - ``dfa_top``
     - Result interface, to the policy and action engine
     - ``res_*``
     - in and out
     - func
     - 550
     - 0
     -
   * - ``dfa_top``
     - Register port, on reg_clk
     - ``reg_req reg_write reg_address* reg_wdata* reg_ack reg_rdata*``
     - in and out
     - func
     - 1,800
     - 0
     -
   * - ``dfa_top``
     - Every port in scan shift
     - ``*``
     - in and out
     - shift
     - 2,500
     - 0
     -
   * - ``dfa_front``
     - Dispatch and beats to walker 0
     - ``east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last``
     - out
     - func
     - 542
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_front``
     - Beat requests from walker 0
     - ``east_beat_request_*``
     - in
     - func
     - 510
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_front``
     - Key message to the cache
     - ``key_*``
     - out
     - func
     - 633
     - 0
     - 85 um, timed at the routed top
   * - ``dfa_front``
     - Config responses to the register block
     - ``config_response_*``
     - out
     - func
     - 432
     - 0
     - 25 um, timed at the routed top
   * - ``dfa_front``
     - Requests of the top's column
     - ``dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable``
     - in
     - func
     - 711
     - 0
     - 93 um, timed at the routed top
   * - ``dfa_front``
     - Reset register in the channel
     - ``rst_n``
     - in
     - func
     - 574
     - 0
     - 3 um, timed at the routed top
   * - ``dfa_front``
     - Scan chain from the top
     - ``scan_in*``
     - in
     - func
     - 582
     - 0
     - 101 um, timed at the routed top
   * - ``dfa_front``
     - Scan chain to walker 0
     - ``scan_out*``
     - out
     - func
     - 544
     - 0
     - 134 um, timed at the routed top
   * - ``dfa_front``
     - Header valid from the parser, across the top's band
     - ``hdr_valid``
     - in
     - func
     - 694
     - 0
     - 76 um, timed at the routed top
   * - ``dfa_front``
     - Header from the parser, across the top's band
     - ``hdr_data* hdr_profile* hdr_seq*``
     - in
     - func
     - 775
     - 0
     - 76 um, timed at the routed top
   * - ``dfa_front``
     - Header ready to the parser, across the top's band
     - ``hdr_ready``
     - out
     - func
     - 618
     - 0
     - 76 um, timed at the routed top
   * - ``dfa_walker``
     - Dispatch and beats from the west
     - ``west_dispatch_* west_beat_valid west_beat_walker* west_beat_context* west_beat_index* west_beat_data* west_beat_count* west_beat_last``
     - in
     - func
     - 733
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Configuration from the top, over the front, for walker 0
     - ``west_config_valid west_config_write west_config_address* west_config_wdata*``
     - in
     - func
     - 731
     - 0
     - 189 um, timed at the routed top
   * - ``dfa_walker``
     - Beat requests to the west
     - ``west_beat_request_*``
     - out
     - func
     - 661
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Result valid to the west neighbour, or to the top from walker 0
     - ``west_result_valid``
     - out
     - func
     - 759
     - 0
     - 151 um, timed at the routed top
   * - ``dfa_walker``
     - Results and configuration responses to the top, over the front, from walker 0
     - ``west_result_accept* west_result_context* west_result_slot* west_result_walker* west_config_response_*``
     - out
     - func
     - 619
     - 0
     - 253 um, timed at the routed top
   * - ``dfa_walker``
     - Chain traffic to the east neighbour
     - ``east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* east_beat_data* east_beat_count* east_beat_last east_config_valid east_config_write east_config_address* east_config_wdata*``
     - out
     - func
     - 568
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Result valid from the east neighbour
     - ``east_result_valid``
     - in
     - func
     - 305
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Chain traffic from the east neighbour
     - ``east_beat_request_* east_result_accept* east_result_context* east_result_slot* east_result_walker* east_config_response_*``
     - in
     - func
     - 690
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Reset register in the channel
     - ``rst_n``
     - in
     - func
     - 569
     - 0
     - 4 um, timed at the routed top
   * - ``dfa_walker``
     - Scan chain from the west neighbour
     - ``scan_in*``
     - in
     - func
     - 557
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - Scan chain to the east neighbour
     - ``scan_out*``
     - out
     - func
     - 657
     - 0
     - 11 um, timed at the routed top
   * - ``dfa_walker``
     - walker_id ties in the channel
     - ``walker_id*``
     - in
     - func
     - 37
     - 0
     - 5 um, floorplan wire model

The partitions' budgets were written from the routed top whose final stage stamp is ``7aa2b14587ea32a9``, timed with the slow views dfa_front 6fb63a93fe7dcc97, dfa_walker 5d45acf0980787b6 (content stamps).

.. port budget table: end

In ``shift`` every partition port has 2.5 ns outside it as well. Flat timing sets each budget beside its flat slack (run record "Flat timing of the assembled strip"). In the release run it found three budget faults of 64 groups: the front's header input, at a hold slack of -63 ps at SS and -25 ps at FF, the front's key message to the cache, at -6 ps at SS, and walker 0's results to the top, at -3 ps at SS and -14 ps in ``shift``. On top L and the sixth pass's partitions it finds none, with setup +9.1 ps at SS and hold +10.5 ps at FF (run record "Sizing on the final routes").

Power
-----

The top's grid is an M9 and M8 mesh over the whole strip, with straps 1.6 um wide at a 50 um pitch a rail, and M7 and M6 straps that drop onto the partitions' M5 supply pins. Inside each level, rails on M1 and M2 follow the rows, and M5 straps at a 5.4 um pitch (pairs 0.216 um wide in a partition, 0.12 um in the top's own area) cross every macro to reach its M4 supply pins (Specification, section "Power grid"). The feed points are the chip's bumps, one at each crossing of an M9 and an M8 strap of the same net. VDD has 42 of them, at x = 38.58 + 50k um (k from 0 to 13) and y = 36.08, 86.08 and 136.08 um. VSS has 45, at x = 13.58 + 50k um (k from 0 to 14) and y = 11.08, 61.08 and 111.08 um. Sign-off's drop analysis of the top feeds the grid there.

The static IR-drop limit of 3% a rail is shared between the levels, since their drops add. The top takes 2.0% (12.6 mV at 0.63 V) from the bumps to the partitions' supply pins, and each partition 1.0% (6.3 mV) inside it.

.. list-table::
   :header-rows: 1
   :widths: 25 10 25 40

   * - Drop
     - Share
     - Measured
     - Run
   * - walker
     - 1.0%
     - 0.30%
     - walker sign-off, release run, 004cadc
   * - front
     - 1.0%
     - 0.16%
     - front sign-off, release run, 004cadc
   * - top
     - 2.0%
     - VDD 2.07% (fails)
     - top sign-off, release run, b67df05
   * - walker and top added
     - 3%
     - VDD 2.37%, VSS 2.22%
     - ``make check-targets``, release run, b67df05
   * - front and top added
     - 3%
     - VDD 2.23%, VSS 2.08%
     - same run

The top's worst point is at ``u_walker3`` (672.8, 73.6 um). The top's VSS drop is 1.92%. With the activity of the sustained workload, the walker takes 26.93 mW at the typical corner, 23.80 mW of it the SRAMs' estimates, and the front 14.16 mW (release run). The whole strip takes 136.15 mW by the top's sign-off in the release run.

Scan
----

Scan is full scan with 5 chains at the top. Chains 0 to 3 hold ``clk`` flops. Each runs from ``scan_in`` through the front and the four walkers, west to east, and comes back from walker 3 through the top's own flops to ``scan_out`` on the west edge. Chain 4 holds the ``reg_clk`` flops of the register block. No chain mixes the two clocks, and none needs a lockup latch. ``scan_en`` drives every scan enable and the ``test_enable`` of every clock gate. Shift runs at 100 MHz in ``shift`` mode. In the top's ``func`` constraints the paths from ``scan_in`` have three core cycles and the paths to ``scan_out`` are false.

==========================  =======  =======  =======  =======  =======
Level                       Chain 0  Chain 1  Chain 2  Chain 3  Chain 4
==========================  =======  =======  =======  =======  =======
walker                      1,036    1,036    1,036    1,036
front                       1,283    1,283    1,283    1,284
top through the partitions  6,913    6,914    6,913    6,915    92
==========================  =======  =======  =======  =======  =======

The lengths are those of the placed levels on the frozen netlists (run record "Scan shift simulation of the placed levels"), where the longest chain shifts in 69 us. The shift simulation of the top through the partitions' netlists passed on the final databases (5 chains, 6,947 shifts, partitions at 99ac4c1 and the top's third pass at e1fa669). The walker's present RTL has 191 flops more, so its chains will grow at its next build.

What rests on estimates
-----------------------

* The SRAMs' timing views are the kit's typical views, used at every corner with a derate of 10% where the cells take 5%. The SRAM access of 218 ps and hold of 50 ps, and with them the margins of the walker loop and the hit path, come from those views.
* The SRAMs' power in the drop analysis is taken at the customer's estimates of 2.5 mW for each 256x128 or 64x256 and 1.0 mW for each 256x32. The SRAMs' share of the power figures above (23.79 mW of the walker's 26.80 mW) is an estimate as well.

What is not signed off
----------------------

The design is not signed off, and the views are from databases that fail sign-off:

* Neither partition routes clean on M1 to M5. In the release run sign-off's checker finds 198 routing violations in the walker and 1,280 in the front, each in one corner, and with them drc, lvs shorts and slew misses; the views of release 1.0 are the release run's. At this commit (fifth pass, run record "Routing continued as a stage of its own, and hold mended by slower thresholds") the walker has 1 routing violation and the front 3, M3 spacings beside supply via stacks with no short, and both pass lvs and drc; the walker misses output setup by 0.013 ns at ``east_config_wdata[2]`` and the front setup by 0.015 ns at ``hdr_data[434]``, and they have 32 and 35 slew pins at SS.
* The release top misses setup by 0.013 ns on 10 endpoints and hold by 0.005 ns on 3, and its VDD drop and clock slew miss their limits. Top K of this commit routes clean and passes ``lvs``, setup (+0.047 ns), hold (+0.021 ns), port skew, clock slew (53.5 ps) and its VDD drop (1.94%), and misses the slew limit on 1 pin at SS and 9 at FF. Its drc fails on 2,670 markers, all on the M4 pins of the SRAMs inside the partitions, which the top's run reads as empty cells while each partition's own run draws their pins and passes (``make check-nested-drc``).
* The release run's partition clock pins are 284 ps apart at SS (see Clocks); on top K, 64 ps (313 to 377 ps).
* Flat timing fails in the release run with a setup miss of 12.7 ps at SS and hold misses of 88.9 ps at SS and 49.7 ps at FF, with the three budget faults above. On the levels of this commit it passes: setup +54.6 ps at SS and hold +10.5 ps at FF in ``func`` and ``shift``, with no budget fault.

Every miss stands in the pending list of sign-off with its figure, and the README gives the status.
