Flat timing of the assembled strip
==================================

The strip is timed flat in OpenSTA from the netlists of all three levels, linked as ``dfa_top``, with one walker netlist serving ``u_walker0`` to ``u_walker3``. The top's SPEF is read as it stands and each partition's at its instance path, then the top's SDC of the mode is read with clocks propagated. Every session holds one corner. Setup is judged at SS and hold at FF, and both are reported at both. The slack of a partition port is the worst slack over the loads on the far side of its boundary, which is the slack of that link. The front and the walker are also timed alone against their budget SDC, so a link that fails flat while its partition meets the budget alone is marked as a budget fault.

``make flat-timing`` (``flow/flat.mk``, ``flow/flat_timing.tcl`` and ``flow/flat_timing.py``) runs twelve sessions: the flat strip, the front alone and the walker alone, in ``func`` and ``shift`` at SS and FF. It writes ``build/flat/budgets_table.csv`` and an excerpt, ``budgets_table.rst``, whose last line is ``FLAT TIMING PASS`` only when every flat session has positive setup and hold slack and no port group has a budget fault. Otherwise the target fails. The inputs are ``build/<level>/final.v`` and the SPEF that sign-off extracts for each level (``build/signoff/<level>.full/parasitics/<corner>.spef``). A missing file, a partition module missing from the netlists, a SPEF warning other than those on the open east-edge outputs of ``u_walker3``, or a driver with loads but no parasitics stops the run. ``FLAT_NETLIST`` and ``FLAT_SPEF`` can name other files. ``make clock-report`` (``flow/clock_report.tcl``) adds the clock arrivals at the sinks of each level's own tree at both corners and the skew that each link's worst paths see in the flat design (``clock_table.csv`` and ``clock_table.rst``). ``make signoff`` runs both targets after the sign-off runs, and CI runs neither.

Before the levels are routed, ``FLAT_STAGE=3_place`` gives a development run. ``flow/flat_export.tcl`` writes a netlist and an SPEF of estimated parasitics from each level's placed database into ``build/flat/3_place/``, and the clocks stay ideal. Every output of such a run says so in its first line.

Development run on placed netlists
----------------------------------

This run used the placed databases of the three levels (138,459 cells without taps, 2,795 partition port bits), with parasitics estimated from placement and ideal clocks. The command was ``make -j4 -k flat-timing clock-report FLAT_STAGE=3_place CLOCK_STAGE=4_cts CLOCK_LEVELS="dfa_front dfa_walker"``, and it took under two minutes. A flat session took about a minute. The tables below are copied from ``budgets_table.rst`` and ``clock_table.rst``, which ``flow/flat_timing.py`` wrote.

.. csv-table:: Flat sessions, slack in ps
   :header: "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"

   "func", "SS", "-2.9", "-36.9", "16.4", "0.0"
   "func", "FF", "361.6", "0.0", "-11.7", "-1140.9"
   "shift", "SS", "559.5", "0.0", "16.4", "0.0"
   "shift", "FF", "808.9", "0.0", "-11.7", "-1140.9"

The worst setup path lies inside the top (``u_reorder_buffer.result_slot[1]`` to ``u_fill_queue.g_entry[7].tag[19]``). The placed top alone read +0.001 ns on the same path in OpenROAD, and we have not traced the 3 ps between its own estimate and the SPEF that ``estimate_parasitics`` writes. Every hold miss lies inside a walker, for example from ``u_walker0/east_config_wdata[30]`` to that walker's class-map SRAM. The walker alone reads the same -11.7 ps at FF with a TNS of -285.0 ps, and the front alone -0.6 ps with -1.1 ps. The flat TNS of -1,140.9 ps is four walkers and one front within rounding, so the links add no hold miss of their own. Hold is not repaired before the clock tree, so these misses are expected at this stage.

.. csv-table:: Port budgets against flat slack, in ps (worst bit of each group over every copy; own is the partition alone against its budget)
   :header: "Level", "Group", "Budget", "Own setup SS", "Flat setup SS", "Flat hold FF", "Shift setup SS", "Shift hold FF", "Status"

   "dfa_front", "Beat requests from walker 0", "561", "362", "785", "88", "9674", "88", "met"
   "dfa_front", "Config responses to the register block", "454", "332", "773", "79", "9664", "79", "met"
   "dfa_front", "Dispatch and beats to walker 0", "516", "256", "633", "102", "9522", "103", "met"
   "dfa_front", "Header from the parser, across the top's band", "741", "1", "260", "39", "7049", "39", "met"
   "dfa_front", "Header ready to the parser, across the top's band", "659", "119", "289", "170", "7078", "170", "met"
   "dfa_front", "Key message to the cache", "563", "226", "529", "88", "9418", "88", "met"
   "dfa_front", "Requests of the top's column", "653", "274", "661", "48", "9550", "48", "met"
   "dfa_front", "Reset register in the channel", "489", "415", "824", "51", "9716", "52", "met"
   "dfa_front", "Scan chain from the top", "602", "376", "778", "66", "9667", "66", "met"
   "dfa_front", "Scan chain to walker 0", "490", "337", "765", "69", "9653", "69", "met"
   "dfa_front", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "Beat requests to the west", "544", "367", "551", "88", "9443", "88", "met"
   "dfa_walker", "Chain traffic from the east neighbour", "561", "34", "444", "129", "9333", "129", "met"
   "dfa_walker", "Chain traffic to the east neighbour", "462", "159", "534", "117", "9423", "117", "met"
   "dfa_walker", "Configuration from the top, over the front, for walker 0", "655", "169", "534", "87", "9423", "88", "met"
   "dfa_walker", "Dispatch and beats from the west", "678", "221", "539", "102", "9428", "103", "met"
   "dfa_walker", "Reset register in the channel", "548", "463", "923", "45", "9814", "45", "met"
   "dfa_walker", "Results and configuration responses to the top, over the front, from walker 0", "555", "306", "444", "40", "9333", "40", "met"
   "dfa_walker", "Scan chain from the west neighbour", "653", "347", "765", "38", "9653", "38", "met"
   "dfa_walker", "Scan chain to the east neighbour", "516", "318", "739", "59", "6475", "59", "met"
   "dfa_walker", "scan_en (no budget)", "-", "-", "-", "-", "-", "-", "not timed"
   "dfa_walker", "walker_id ties in the channel", "37", "807", "-", "-", "-", "-", "met"

No group shows a budget fault. The tightest link in setup is the header from the parser (260 ps), which the top's 400 ps input delay sets, and the tightest in hold is the scan chain into a walker (38 ps). The front alone has 1 ps left at the header ports against its 741 ps budget. The ``walker_id`` ties and ``scan_en`` are constant in the flat design and have no timed path. The verdict line read::

    FLAT TIMING FAIL: setup -2.9 ps in func at SS; hold -11.7 ps in func at FF; hold -11.7 ps in shift at FF

The clock report ran on the front's and the walker's first clock trees (``4_cts``), with estimated parasitics. Both trees are older than the current placements, and the top has no tree yet, so its row and the skew on the links are missing. With ideal clocks in the flat sessions, no link saw any skew.

.. csv-table:: Clock arrivals at the sinks of each level's own tree, in ps (spread is the largest difference between two sinks)
   :header: "Level", "Corner", "Sinks", "Pins", "Min", "Mean", "Max", "Spread"

   "dfa_front", "SS", "clk flops", "5133", "245.6", "293.0", "347.5", "59.2"
   "dfa_front", "SS", "clk SRAMs", "2", "337.0", "363.2", "389.3", "7.3"
   "dfa_front", "FF", "clk flops", "5133", "141.4", "169.5", "199.7", "35.4"
   "dfa_front", "FF", "clk SRAMs", "2", "212.3", "229.8", "247.4", "7.8"
   "dfa_walker", "SS", "clk flops", "5496", "252.5", "307.5", "355.3", "61.5"
   "dfa_walker", "SS", "clk SRAMs", "5", "314.5", "371.2", "442.4", "81.4"
   "dfa_walker", "FF", "clk flops", "5496", "145.9", "178.5", "209.3", "39.9"
   "dfa_walker", "FF", "clk SRAMs", "5", "182.6", "228.8", "289.7", "78.8"

Clock gates in shift
--------------------

The first development run left most of the design untimed in ``shift``. ``check_setup`` listed 31,048 pins in the flat session and thousands in each partition alone. The kit's ICG views give the arc that carries the clock through an open gate the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA takes that condition to disable the gate's default arc, so no rising edge leaves the gate and every register behind it goes unclocked. The script now reads each sequential view from a copy without that condition, written beside the session's reports. Nothing in ``func`` changed.

.. csv-table:: Pins listed by check_setup in shift
   :header: "Session", "Before", "After"

   "Flat strip", "31,048", "0"
   "Front alone", "7,562", "0"
   "Walker alone", "4,707", "0"

Failures on bad input
---------------------

The default run, before any level is routed, stops at once and names every missing file::

    Error: flat timing: missing build/dfa_top/final.v, build/signoff/dfa_top.full/parasitics/SS.spef, build/dfa_front/final.v, build/signoff/dfa_front.full/parasitics/SS.spef, build/dfa_walker/final.v, build/signoff/dfa_walker.full/parasitics/SS.spef
    make: *** [flow/flat.mk:37: build/flat/dfa_top_func_SS.ports.tsv] Error 1

A second run was given the front's netlist in place of the walker's. OpenSTA only warns and links each walker as an empty black box, which would time the strip without them, so the script checks that every partition instance is hierarchical after linking::

    Warning 198: /tmp/bad/dfa_top.v line 123706, module dfa_walker not found. Creating black box for u_walker0.
    Error: flat timing: no module dfa_walker in /tmp/bad/dfa_top.v, /tmp/bad/dfa_front.v, /tmp/bad/dfa_walker.v
    make: *** [flow/flat.mk:37: build/flat/dfa_top_func_SS.ports.tsv] Error 1

``make clock-report`` without routed databases stops with ``[ERROR FLW-0080] clock report: missing build/dfa_top/final.odb``.

Partial parasitics are a quieter failure. On a path from ``u_walker1`` to ``u_walker2`` the driving buffer saw 2.90 fF with all three SPEF files read, and 0.52 fF, its pin loads alone, when either the top's or the walkers' file was left out. A flat net is therefore annotated only when every piece of it is present, which is why the routed run stops on any SPEF warning that it cannot explain and on any driver with loads but no parasitics. The drivers that OpenSTA lists as unannotated in the development run drive nothing: a spare tie cell in each level and the front's unused ``retire_slot`` inputs.

What was not run
----------------

No level is routed, so the default run with extracted parasitics and propagated clocks has not run, and no figure above stands for sign-off. The branch for propagated clocks was run once on the placed netlists to try it, where the unbuffered clock nets make its figures meaningless, and they are not recorded. The clock report has not run on the top, whose tree is not built, and the skew on the links has not been measured. In the flat design the top's SDC takes its mean clock arrival over every register of the strip, SRAM clock pins included, while the top alone sees the partitions as blocks. The two means differ by however far the partitions' clock pins are from balanced, which the routed run will show. The hold difference of a few ps between a partition timed alone and flat can only be seen with extracted parasitics.
