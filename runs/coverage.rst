Coverage of the RTL by the bench
================================

Sign-off's coverage check builds the bench with line and branch coverage and runs all twelve runs of ``tb/dfa_tb.sv`` on the RTL. It counts each module once however many instances it has, and it passes a level at 90% of lines and 90% of branches (both arms of every ``if`` and ``?:``, every case item). The walker and the front are measured as they stand inside ``dfa_top``.

Before and after
----------------

We ran ``signoff run signoff/<level>.toml --only coverage`` on each level, first on the bench as it was and then after the change below.

==========  ==============================  ==============================
Level       Before (lines, branches)        After (lines, branches)
==========  ==============================  ==============================
walker      100% (503 of 503), 100% (166)   100% (503 of 503), 100% (166)
front       100% (285 of 285), 100% (63)    100% (285 of 285), 100% (63)
top         99.83% (1,196 of 1,198),        100% (1,198 of 1,198),
            99.76% (422 of 423)             100% (423 of 423)
==========  ==============================  ==============================

At the front and the top the check also reports 5 points in constant functions or in code that parameters switch off, which it does not count. No ``[[coverage.exclude]]`` entry was needed at any level, and none was added.

The one gap
-----------

Before the change the top's ``uncovered.txt`` held a single line::

    rtl/top_register_block.sv:71	top_register_block	if	if (reg_req && host_state != HOST_IDLE) begin

That branch parks a request that the host still holds across a register-side reset, so that it is not started a second time. The bench never reached it, because its host always dropped ``reg_req`` at the first ``reg_clk`` edge of a register reset, and the ``register_reset`` run swept only the core reset over a transfer. The register reset met a transfer only at a few random points in the ``resets`` run.

The ``register_reset`` run now goes on, after its core-reset sweep, with ``reg_rst_n`` at its minimum length (16 ns) asserted in each ``clk`` cycle of the same transfers: a commit and a class write to all four walkers, and a class read from one walker, 36 offsets in all. The host drops its request at the reset in every other offset and holds it through the reset and 24 edges after it in the others. Six more requests are raised once the reset has acted, three held past the release and three dropped before it. After each reset the bench reads ``ID`` in the first ``reg_clk`` cycle after the release, so a stale acknowledge would show as wrong data. It checks that:

* a request first seen before the assertion is carried out, and when held is not acknowledged again after the release,
* a held request is always carried out, and its read data is right whenever it is acknowledged,
* a request raised while the reset acts is taken once after the release if held, and never if dropped,
* every record and class word holds either its old or its new contents.

The run's summary line::

    register transfers across a register reset: 6 acknowledged before it, 14 held and not taken again, 0 taken after it, 16 dropped

The register reset acts at the third or fourth ``reg_clk`` edge after its assertion, so a request first seen at the first or second edge is still taken. The bench accepts either outcome there. In the run above, the commit first seen 3.0 ns after the assertion was carried out although the host dropped it at the reset. The interface's sentence that no request is started while ``reg_rst_n`` is asserted holds from the edge at which the reset acts, not from the pin.

To see that the new checks fail where they should, we built the bench on a copy of the RTL in which the reset branch sends a held request back to ``HOST_IDLE`` instead of parking it. The ``register_reset`` run then reported 13 errors, one for each held request that had been taken before the reset, starting with::

    ERROR ... register reset 3 cycles into a KIND_COMMIT transfer, request held: request taken before the reset was acknowledged again after it

Runs and cost
-------------

Every run passes (``make sim``). The ``register_reset`` run went from 2.6 s to 5.1 s and from about 19,500 to 33,600 cycles, and the twelve runs take about 30 s together on a loaded machine, within the 40 s that sign-off allows.

We ran ``signoff run signoff/<level>.toml --only lock,design,bench,mutants`` at each level on the new bench. Every check passed, and the mutant catch counts are those the bench had before: walker 26 of 30 (18 of 20 in control logic), front 29 of 30 (20 of 20), top 26 of 30 (19 of 20).

Coverage is now in ``CI_CHECKS``. We timed the three levels one after the other, with and without it, on a machine with a load of 7 to 14 on 15 cores:

==========  ===================  ================
Level       Without coverage     With coverage
==========  ===================  ================
walker      205 s                199 s
front       122 s                157 s
top         407 s                447 s
total       734 s                803 s
==========  ===================  ================

The coverage check itself takes 65 to 92 s a level, but it runs beside the mutants, so it adds about one minute to ``make design-bench``. The load moved both columns by tens of seconds, so that figure is a rough one.

The check passes at every level only once the pending row for coverage is removed. While that row stands, sign-off fails the check on the row alone, because a pending row under which nothing fails must go. We confirmed the pass on a copy of the checkout without the row, running the coverage check alone.

What stays open
---------------

Nothing is left uncovered at any level. Coverage says only that a line or branch was reached, not that its effect was checked. The mutant survivors listed by sign-off are where the checks are known to be thin. The bench runs at ``CONTEXTS`` 6 only, so code that other values would switch on is not measured here.
