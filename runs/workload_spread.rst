Walk rate of the sustained workload across tables
=================================================

The sustained workload gives ``walk_bytes_per_cycle`` on one table and one header stream. This record gives how far the figure moves when the table changes within the shape that the Specification gives (section "Performance figures") and when the run is made longer. The first run below used 18 tables compiled from patterns; the second, which the Specification and the README now quote, 200 tables of two kinds.

The committed workload sends 720 headers, all in its second phase, and its first phase holds only the 188 register writes of the table and the 16 profiles. The case writes no flush, so every header is a miss on the cache that the start-up reset has swept. The table is the reference model's plain table, compiled from five fixed patterns into 18 states and the empty record of state 0, with five byte classes and no continuation records. After the generator moves the state numbers (XOR 0x19d) the banks hold 5, 4, 4 and 5 of the states, and 70% of the byte steps read bank 0, where the start state 0x09d lies. The generator draws it all from the seed ``20260-workload``. The steady window covers results 256 to 656 at 6 contexts (400 results, 12,800 bytes in 3,210 cycles) and 256 to 661 at 10.

``tests/cases/workload_spread.py`` builds the same case on other tables. Each random table is compiled by the table compiler from random patterns over five byte ranges, with patterns added one at a time until the table has exactly 64 states, 16 in each bank, each in one record. Profiles, scans of 32 bytes and distinct keys are made as in the committed case. With the plain table and the committed seed it writes a case identical to the committed one, file for file. Table k uses the seeds ``20260-table-k`` and ``20260-workload-k``, and a case of 2,160 headers starts with the 720 headers of the shorter one. ``make sim-workload-spread`` (``tb/spread.mk``) builds the ``CONTEXTS`` variants with the rule of ``make sim-contexts`` and runs ``test=workload`` on every case, two at a time. A run without a figure or without ``BENCH PASS`` fails the target.

First run, 18 tables
--------------------

From a clean export of commit 0de92f9 with the two new files, and again at 2999452 with identical lines::

    make sim-workload-spread SPREAD_CONTEXTS="5 6 10"

Some lines of the report::

    CONTEXTS 6   headers 720   committed  BENCH PASS   walk_bytes_per_cycle 3.988
    CONTEXTS 6   headers 720   table_05   BENCH PASS   walk_bytes_per_cycle 3.995
    CONTEXTS 6   headers 720   table_16   BENCH PASS   walk_bytes_per_cycle 4.009
    CONTEXTS 10  headers 720   table_05   BENCH PASS   walk_bytes_per_cycle 3.950
    CONTEXTS 10  headers 720   table_09   BENCH PASS   walk_bytes_per_cycle 4.024
    CONTEXTS 10  headers 720   18 tables: min 3.950 max 4.024 mean 3.9851, committed table 3.983
    CONTEXTS 10  headers 2160  18 tables: min 3.975 max 4.001 mean 3.9956, committed table 3.997
    0 runs without a figure or BENCH PASS

All 114 runs end in ``BENCH PASS``. The table gives the 18 random tables against the committed one.

==========  =======  =====  =====  ======  ===============  ===========================
CONTEXTS    Headers  Min    Max    Mean    Committed table  Random tables at that value
==========  =======  =====  =====  ======  ===============  ===========================
5           720      4.000  4.006  4.0054  4.006            12 of 18
5           2160     3.999  4.001  4.0009  4.001            17 of 18
6           720      3.988  4.009  3.9897  3.988            15 of 18
6           2160     3.993  4.002  3.9987  3.999            14 of 18
10          720      3.950  4.024  3.9851  3.983            15 of 18
10          2160     3.975  4.001  3.9956  3.997            12 of 18
==========  =======  =====  =====  ======  ===============  ===========================

On most tables the window is the same cycle for cycle as on the committed table (results 256 to 656, 12,800 bytes in 3,210 cycles at 6 contexts), because a walk of 32 bytes takes the same cycles on any table without continuation records. Only the start of the window moves, with the length of the table load. The departures need the table and the header stream together. The table of table_05 under the headers of table_01 gives 3.999 at 6 contexts, while the table of table_01 under the headers of table_05, and the committed table under the headers of tables 5 and 9, give 3.988. On the departing tables a few results come some cycles earlier or later, and the window's end can then fall on another result (657 instead of 656 at 6 contexts, 657 to 663 instead of 661 at 10). At 720 headers one result of 32 bytes or a few cycles moves the figure by up to 0.04. Three times as many headers shrink that spread to about a third, but the committed table's figure stays below 4.0 at 6 and 10 contexts (3.999 and 3.997).

Not run or not checked: the event that moves the departing tables was not traced to its cycle. Tables with continuation records, other class counts, scan lengths or seeds were not run, nor any netlist. The runs used RTL and bench of the commits named above, not the working tree of the time.

Second run, 200 tables
----------------------

Tables of the documented shape that are not compiled from patterns left the first run's range often at 720 headers. Commit c50dbaf adds a second kind of table to ``tests/cases/workload_spread.py``: 64 states, 16 in each bank, each one record of up to four deltas to random states of the table and a random accept ID on a quarter of them, two to eight byte classes with every byte in a random class, and a random start state. These tables have no patterns; the reference model walks their records as the hardware does. Record table k uses the seeds ``20260-records-k`` and ``20260-workload-records-k``. ``make sim-workload-spread`` now runs 100 tables of each kind (``SPREAD_TABLES`` and ``SPREAD_RECORD_TABLES``) and prints a summary line for each kind. Pattern tables 1 to 18 are those of the first run.

Run at commit c50dbaf (the working tree held exactly its files), beside a layout run::

    make sim-workload-spread SPREAD_JOBS=3

It took 47 minutes. All 1,206 runs end in ``BENCH PASS`` (``0 runs without a figure or BENCH PASS``). The summary lines::

    CONTEXTS 5   headers 720   100 tables from patterns: min 3.971 max 4.013 mean 4.0050, committed table 4.006
    CONTEXTS 5   headers 720   100 tables from records: min 3.981 max 4.007 mean 4.0051, committed table 4.006
    CONTEXTS 5   headers 2160  100 tables from patterns: min 3.984 max 4.003 mean 4.0005, committed table 4.001
    CONTEXTS 5   headers 2160  100 tables from records: min 3.978 max 4.002 mean 4.0003, committed table 4.001
    CONTEXTS 6   headers 720   100 tables from patterns: min 3.988 max 4.023 mean 3.9907, committed table 3.988
    CONTEXTS 6   headers 720   100 tables from records: min 3.967 max 4.043 mean 3.9900, committed table 3.988
    CONTEXTS 6   headers 2160  100 tables from patterns: min 3.991 max 4.004 mean 3.9986, committed table 3.999
    CONTEXTS 6   headers 2160  100 tables from records: min 3.991 max 4.010 mean 3.9988, committed table 3.999
    CONTEXTS 10  headers 720   100 tables from patterns: min 3.885 max 4.073 mean 3.9841, committed table 3.983
    CONTEXTS 10  headers 720   100 tables from records: min 3.906 max 4.097 mean 3.9856, committed table 3.983
    CONTEXTS 10  headers 2160  100 tables from patterns: min 3.971 max 4.022 mean 3.9973, committed table 3.997
    CONTEXTS 10  headers 2160  100 tables from records: min 3.979 max 4.038 mean 3.9981, committed table 3.997

Over all 200 tables, with the 10th and 190th figures in order (the middle 180 tables lie between them):

==========  =======  =====  =====  ==============  ===================
CONTEXTS    Headers  Min    Max    10th and 190th  Lowest table
==========  =======  =====  =====  ==============  ===================
5           720      3.971  4.013  3.999, 4.006    pattern table 43
5           2160     3.978  4.003  3.998, 4.001    record table 36
6           720      3.967  4.043  3.988, 4.005    record table 4
6           2160     3.991  4.010  3.996, 4.000    three at 3.991
10          720      3.885  4.097  3.954, 4.019    pattern table 42
10          2160     3.971  4.038  3.985, 4.011    pattern table 94
==========  =======  =====  =====  ==============  ===================

The two kinds spread alike. With three times the headers the range shrinks to about a third or less, as in the first run. The ranges are the extremes of these 200 tables and no bound: with more tables, or with cases built another way (other field layouts, start states by profile, a flush ahead of the headers), figures outside them are to be expected, most of all at 720 headers and 10 contexts, where 9 of the 200 tables lie below 3.954.

Not run or not checked in the second run: the cause of each departure was not traced, and no netlist was run.

Third run, empty issue slots
----------------------------

The floor that the Specification gives (section "Throughput") counts the byte steps in the window, the issue slots that the walkers leave empty and the headers taken but not yet returned at the window's end. The bench prints none of these, so we measured them with a copy of the bench that was not committed. In every cycle it records, for each walker, whether the scheduler issues (``u_scheduler.issue``), whether the bank stage commits a byte step (``u_banks.step_committed``) and whether a step is cancelled (``u_banks.step_cancelled``). At the steady window it prints the committed steps, the slots left without one, the cycles with no issue, the cancelled steps, the window's last result and the headers taken but not returned at its end. The copy was built for ``CONTEXTS`` 5, 6 and 10 from the RTL of fbeef5f, which equals that of c50dbaf, and run on the 1,206 cases that the second run wrote. All runs end in ``BENCH PASS``, and every figure equals the second run's.

The empty slots ``E`` are the cycles without a committed step, summed over the four walkers. Within four slots they are the cycles without an issue plus the cancelled steps. The steps less the bytes returned equal the bytes still in flight at the window's end less those of its results stepped before it starts.

========  =======  ==========  =====  =====  ========  =========  =============  ============  ============
CONTEXTS  Headers  Runs E > 0  E max  Share  No issue  Cancelled  Steps - bytes  Not returned  Last result
========  =======  ==========  =====  =====  ========  =========  =============  ============  ============
5         720      43          58     0.45%  41        41         -49 to 41      61 to 63      656 to 657
5         2160     84          359    0.61%  180       185        -99 to 46      61 to 63      2096 to 2097
6         720      198         38     0.30%  9         38         -136 to 108    61 to 63      656 to 657
6         2160     200         207    0.35%  31        207        -152 to 126    60 to 63      2096 to 2098
10        720      38          34     0.27%  0         34         -314 to 379    48 to 63      656 to 665
10        2160     199         213    0.36%  3         213        -586 to 435    56 to 63      2096 to 2103
========  =======  ==========  =====  =====  ========  =========  =============  ============  ============

Each group has 201 runs (the committed case and the 200 tables). The share is of the window's ``4W`` slots, and the maximum in each group comes from record table 36, which also has the most cancelled steps in each group. The headers not returned at the window's end reach the 63 that the floor takes, and the last result reaches ``N - 64`` at every ``CONTEXTS`` value, so each term of the floor is reached in some runs. With each run's own ``E`` the floor is at least 3.442 at 720 headers and 3.845 at 2,160, against lowest figures of 3.885 and 3.971.

The committed case at 6 contexts, which the sign-off bench runs, has 5 empty slots, all in walker 0 and none cancelled. A dump of walker 0's contexts shows the cause: contexts 1, 0 and 3 raise their results at cycles 11,278, 11,284 and 11,289, so only three contexts can step until the first of them starts its next walk. Context 1 steps again 27 cycles after its last byte step and context 0 after 37, while a context that only waits behind older walks goes 10 to 14 cycles between steps.

Not run or not checked: no bound on ``E`` was found, and the runs above do not give one. The copy of the bench is not in the repository. No netlist was run, and tables with continuation records were not run.
