Walker through placement
========================

The walker was taken through synthesis, floorplan, scan swap, global placement with chain stitching, and repair with detailed placement, all at the slow corner with the specification's uncertainty, 5% derates and 10% on the SRAM views. Its RTL at that point was the committed walker (the commit in the table), and the flow was run with ``make -f flow.mk place-dfa_walker`` on 8 threads. The whole flow takes about two and a half minutes.

First run and the walker_id budget
----------------------------------

The first placement closed only because repair worked the last path to zero slack. The worst paths all started at ``walker_id``::

    Startpoint: walker_id[1] (input port clocked by clk)
    Endpoint: g_context[7].u_context.expected[1]$_SDFF_PN0_
                                   0.1   slack (MET)

The RTL compares each beat's walker field with ``walker_id`` before the context registers, and the budget gave ``walker_id`` the same 559 ps outside the block as a registered chain link. But ``walker_id`` comes from tie cells in the channel and never changes, so the top's end needs no share of the cycle. The budget script now gives it only the wire's delay (36 ps), and the RTL needs no change.

Sizing
------

The synthesized walker has 26,047 cells, of which 5,496 are flops. At scan-flop area the flops take 2,006 um2 and the rest about 2,000 um2, beside 5,969 um2 of SRAMs, so ``flow/sizing.py`` sets the core to 140.8 um by 135.8 um (die 143.0 um by 138.0 um) for 53.0%. That is 17 um wider than the specification's estimate of 126 um, because the walker has about 5,000 more cells than estimated.

scan_en and the port buffers
----------------------------

The electrical report of the placed walker showed the scan enable unbuffered::

    step_state[0]$_DFF_P_/SE              320.00 55203.92 -54883.92 (VIOLATED)

The SDC holds ``scan_en`` at 0 by case analysis, and repair_design leaves such a net alone, so one port drove 5,496 SE pins and 315 clock gates. Eight output nets from flops deep in the block were also over the slew limit, since no buffer stood at the port. The flow now lifts the case analysis on ``scan_en`` for its own repair (sign-off's modes still hold it), and runs ``buffer_ports`` before repair_design. After that the electrical report is empty.

Before CI could pass, the SI pins also needed drivers: check_setup on the scan-swapped walker reported ``There are 5496 unconstrained endpoints``, all SI. The flow stitches the chains by location right after global placement, four bands of 1,374 flops from scan_in on the west edge to scan_out on the east edge.

Figures
-------

=========================  ===============  ===============
Figure                     Before the fix   After
=========================  ===============  ===============
worst setup slack          +0.154 ns        +0.158 ns
setup TNS                  0                0
hold slack (ideal clock)   +0.004 ns        +0.023 ns
cells, no taps or fill     26,385           27,281
cell area                  4,206.5 um2      4,351.4 um2
utilization                53.8%            54.5%
SLVT share                 0.0%             0.0%
slew violations            5,841 lines      0
=========================  ===============  ===============

The worst paths after the fix::

    Startpoint: west_result_accept[1]$_DFF_P_
    Endpoint: west_result_accept[1] (output port clocked by clk)
                                 158.3   slack (MET)
    Startpoint: g_context[1].u_context.active$_SDFFE_PN0P_
    Endpoint: step_state[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                 159.7   slack (MET)

The first is a result output register that the placer put beside its sources, 88 um from its west-edge pin, which the 522 ps left inside the block still covers. The second is the scheduler's choice of the next byte step: a context's ``active`` bit passes 13 gates of eligibility and priority logic to ``step_state``. No walker path needs an RTL change at this stage.

Not checked
-----------

Timing is at placement with ideal clocks and estimated wires; clock tree, routing, the fast corner and shift timing were not run here. ``signoff run --early`` on this database gave ``SIGNOFF PARTIAL``, with the budget entries of ``constraints/dfa_walker_budgets.toml`` included in the configuration.

One-register chain link
-----------------------

The walker link was cut back to one register a walker for through messages, which the plan's chain has and which lifts the sustained rate at five contexts to 4.004 bytes a cycle. The east outputs now come from the west-edge registers, so the chain wire crosses the walker inside one cycle. We placed the walker again on that RTL (``make place-dfa_walker``, 8 threads, 1 min 32 s)::

    Figures of 3_place: stage 3_place wns_ns 0.000 worst_slack_ns 0.031 tns_ns 0.000 hold_slack_ns 0.011 cells 22063 flops 4144 slvt_pct 0.0 cell_area_um2 3445.1 utilization_pct 53.1

============================  ==============  ==============
Figure                        Two registers   One register
============================  ==============  ==============
Worst setup slack (ns)        +0.115          +0.031
Cells (no fill or taps)       22,363          22,063
Utilization at placement      53.7%           53.1%
============================  ==============  ==============

The two columns are not a clean comparison, because the walker's issue order, class reads and shared start reads also changed between them. Global route was not run on this placement.
