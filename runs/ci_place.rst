CI target for the walker
========================

``make ci-place`` takes the walker through synthesis, floorplan, scan swap and global placement, and then runs ``flow/lib/checks.tcl``. It stops on a constraint file that gives any warning while it is read (a name that matches nothing among them), an unconstrained endpoint or other fault in check_setup, a macro outside the core, off the manufacturing grid, not fixed or overlapping another, a supply pin left on no net, and a power grid that check_power_grid finds broken. ``make check-floorplan`` then runs ``flow/check_floorplan.py`` on the same database.

From a fresh clone with an empty build folder on 8 threads both took 1 min 16 s together::

    CHECK PASS: dfa_walker at global placement, 5 macros
    FLOORPLAN PASS: dfa_walker

Then every source file in the clone was touched and ``make ci-place`` run again. No stage was rebuilt, because each stage compares the content hash of its inputs and not their dates; only the checks ran again, in 7 s.

Faults that the checks met while the flow was written:

* The budget file at first named ``east_beat_*`` as outputs, which also matched the ``east_beat_request_*`` inputs (``STA-0440 set_output_delay not allowed on input port``). The check stopped the run, and the patterns now list the ports.
* Before the chains were stitched, every SI was an unconstrained endpoint. The flow now stitches after global placement.
* check_power_grid traces each cell to its rail, which fails before legalization, so at global placement it is run with ``-floorplanning`` and judges the grid and the macros.

The checks do not judge timing figures, shift-mode endpoints (OpenSTA passes no edge through a clock gate whose SE is held at 1) or the front and the top.
