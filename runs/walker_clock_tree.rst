First clock tree on the walker
==============================

The clock-tree stage (``make -f flow.mk cts-dfa_walker``, ``flow/lib/cts.tcl`` with ``flow/dfa_walker/clock.tcl``) was run once on the walker to try the block's tree before later work takes it up. It ran on a working copy of the walker RTL, so its figures are not comparable with the placement records, and its results are not part of this stage's targets.

The SRAM clock pins come off the clock net while the tree is built and are then joined to the leaf net of the nearest ungated flop, so the tree builder makes no separate macro tree clocked ahead of the flops. The builder found the 315 clock gates and 417 ungated flops, and repair then fixed 1,041 hold endpoints at a 10 ps margin::

    [INFO RSZ-0046] Found 1041 endpoints with hold violations.
    Figures of 4_cts: ... worst_slack_ns 0.129 ... hold_slack_ns 0.010 cells 28932 ... utilization_pct 56.1

The run showed one fault in the flow. The tree was built with clock wires on M5 (``set_wire_rc -clock -layer M5``), but a later session that sourced only the platform's RC took the platform's 51 ohm/um for clock wires and read the same database at -28.8 ps of hold, where the stage had reported +10 ps. The M5 setting now lives in ``set_repair_rules``, which every stage calls, and a fresh session then read -0.2 ps against the stage's +10 ps at its margin. That gap of 10 ps is not explained yet.

Most hold endpoints are SI pins fed straight from the previous flop's QN, which OpenSTA checks in ``func`` too. Clock skew, latency at the ports, the fast corner and shift mode were not judged.
