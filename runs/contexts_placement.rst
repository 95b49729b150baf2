Placed cell counts for the choice of CONTEXTS
=============================================

``CONTEXTS`` is set from the placed cell count of the whole block (without fill and taps), within the accepted range of 6 to 10, to the value nearest the specification's 116,000 cells. The walker and the front were synthesized again at 6 contexts and sized by ``flow/sizing.py`` at 53% starting utilization with flops at scan-flop area, in the common strip height (core 135.81 um for the walker, 129.87 um for the front under the header band). They were then placed with ``make -f flow.mk place-dfa_walker place-dfa_front`` on 8 threads, on the floorplan of the earlier runs, at commit 40e3a9e with the walker RTL of the working tree (its details were still changing).

Sizing at 6 contexts::

    level        flops  logic flops um2 logic um2 macros um2  taps  core h  core w   die w   util
    dfa_walker    4370  16909      1593      1750       5969  5465  135.81 131.760 133.920  52.9%
    dfa_front     5133  21054      1871      2330       3112  3161  129.87 108.000 110.160  52.8%

The walker's core is 9.1 um narrower than at 8 contexts (140.8 um), and the front's 2.6 um (110.6 um), because the front's beat queue is sized by the contexts too.

============================  ==============  ==============  ==============  ==============
Figure                        Walker at 8     Walker at 6     Front at 8      Front at 6
============================  ==============  ==============  ==============  ==============
placed cells                  27,281          22,363          28,549          27,381
flops                         5,496           4,370           5,469           5,133
worst setup slack             +0.158 ns       +0.115 ns       +0.179 ns       +0.209 ns
setup TNS                     0               0               0               0
hold slack (ideal clock)      +0.023 ns       +0.022 ns       +0.013 ns       +0.016 ns
cell area                     4,351.4 um2     3,523.2 um2     4,548.0 um2     4,345.8 um2
utilization                   54.5%           53.7%           53.8%           53.6%
SLVT share                    0.0%            0.0%            0.0%            0.0%
============================  ==============  ==============  ==============  ==============

The figures at 8 are those of the earlier placement records (commit 8222000). The two partitions' share of the block is then 28,549 + 4 x 27,281 = 137,673 cells at 8 contexts and 27,381 + 4 x 22,363 = 116,833 at 6. The top's own logic comes on top of both and is not placed yet (its working copy synthesized to 29,136 cells). At 8 the block is therefore at least 21,700 cells over the specification's figure and at 6 at least 800, so 6, the lowest accepted value, is the nearest.

The walker's worst path at 6 is the scheduler's choice of the next byte step, as at 8 (``g_context[1].u_context.active`` to ``step_state[6]``, +115 ps), and the front's the key mask into the first CRC stage (+209 ps). The floorplan check printed ``FLOORPLAN PASS`` on both placed databases. Clock tree, routing and the fast corner were not part of these runs, and the figures rest on the SRAMs' typical views.
