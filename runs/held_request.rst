A register request held across the register reset
=================================================

The register block's host side parked a started request in ``HOST_ACK`` when ``reg_rst_n`` took effect while the host still held ``reg_req``. ``reg_ack`` then stayed low until the host dropped the request, so a host that follows Interface, "Register port" and holds its request until ``reg_ack`` rises waited for ever. A core reset already answers such a request through ``HOST_LOST``, with read data 0 and ``REQUEST_LOST``.

Fix
---

Under the register reset a held request in ``HOST_WAIT`` or ``HOST_LOST`` now goes to ``HOST_LOST``, and a held request already in ``HOST_ACK`` stays there. The link is not reset by ``reg_rst_n``, so the core finishes the request, the request line falls on its acknowledge, and once the synchronized acknowledge has fallen and the reset has ended the block answers with 0 and sets ``REQUEST_LOST``. A request that had not been started is taken once after the reset as before.

The bench's ``test=register_reset`` gained a read of walker 0's ``CLASS`` held across ``reg_rst_n`` at its minimum length (16 ns), raised a cycle before the assertion, just after it, and just after its first and second ``reg_clk`` edges, twice each, and a host that keeps ``reg_req`` high for 24 edges after ``reg_ack`` while the reset is asserted. Its sweep of the register reset over every cycle of a transfer now waits up to 1,000 edges for a held request's answer, where it accepted none, and takes an acknowledge seen before the reset takes effect as the answer. On a copy of the tree with the old register block and the new bench, at commit 0de92f9::

    ERROR 22722370 ns cycle 20434: read raised at edge -1 of a register reset and held: no acknowledge in 200 reg_clk cycles after the release
    ERROR 33174370 ns cycle 29833: register reset 1 cycles into a KIND_CLASS transfer, request held: held request never acknowledged after the reset
    run register_reset: 72 results, 2 hits, 13 errors
    BENCH FAIL

With the new block the run passes (``make sim``, 12 runs, 0 failed)::

    read raised at edge -1 of a register reset and held: acknowledged after the release as lost, 35.0 ns after the assertion
    read raised at edge 1 of a register reset and held: acknowledged after the release as lost, 41.1 ns after the assertion
    read raised at edge 2 of a register reset and held: acknowledged after the release with its word, 49.2 ns after the assertion
    register transfers across a register reset: 13 acknowledged before it, 10 held and answered as lost, 0 taken after it, 13 dropped

``make xcheck`` passes, and ``make signoff`` now runs it first. Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of the top pass on the new RTL, with the same three survivors as before (run record "Coverage of the RTL by the bench").

The layout again
----------------

The partitions' inputs did not change, but the build folder was empty, so both were built again from synthesis (``make signoff-dfa_walker`` at 6 threads and ``make signoff-dfa_front`` at 8, side by side, from 22:26 to about 01:40). Both runs say SIGNOFF PASS with 29 checks passed, and the figures below equal the seventh pass's::

    SIGNOFF PASS dfa_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========  =========  ========  ==========  ==========  =========  ========  =======
Level       Setup      Hold      Routing     Port skew   Clock      Power     VDD
            (SS)       (FF)                              slew                 drop
==========  =========  ========  ==========  ==========  =========  ========  =======
walker      +0.017 ns  +0.010    0           34.9 ps     29.4 ps    26.94 mW  0.30%
front       +0.0045    +0.010    0           42.8 ps     57.5 ps    14.27 mW  0.14%
==========  =========  ========  ==========  ==========  =========  ========  =======

``make scan-sim-dfa_walker`` and ``make scan-sim-dfa_front`` pass (4 chains each, 1,116 and 1,351 shifts).

The top was synthesized on the new RTL and built from its floorplan at 8 threads (top O). Its stage figures, from each stage's log (lines shortened)::

    Figures of 5_3_before_eco: wns_ns -0.033 hold_slack_ns -0.056 cells 24619
    Figures of 5_4_before_vt: wns_ns -0.114 hold_slack_ns -0.042 cells 31408
    Figures of 5_5_size_choice: worst_slack_ns 0.019 hold_slack_ns -0.030 cells 31408
    [INFO FLW-0095] 11 clock leaves over 55 ps split by 66 buffers
    [INFO FLW-0158] sizing ECO: keeps the routes of attempt 0 (14 violations), not those of attempt 1 (14)

Top L left its timing ECO with hold +0.022 ns, and top O with -0.042 ns, which the threshold stage's hold swaps took only to -0.030 ns with 29 endpoints under 5 ps. The first sizing round left 14 routing violations, M3 spacings to the supply and two shorts between x 7 and 23 um and y 59 to 70 um. Its second round, final stage, sign-off, flat timing, scan run and drc had not ended when this record was written, and the cause of the hold loss was not traced.
