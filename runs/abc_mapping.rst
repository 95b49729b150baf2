Logic mapping of the walker
===========================

The kit's notes report that the stock adder map and ABC's settings moved 8x8 multipliers by 160 ps. The walker has no multiplier, and its adders are counters and positions, so we measured three mappings on the same walker RTL through placement rather than take the notes' setting.

===============================  ==============  =======  ==========  ====================================
Mapping                          Worst slack     Cells    Cell area   Worst path
===============================  ==============  =======  ==========  ====================================
ABC speed script, no FA/HA       +0.154 ns       26,385   4,206 um2   result register to its west pin
ABC area script, no FA/HA        +0.124 ns       28,104   4,268 um2   context error bit to step_state
ABC speed script, FA/HA mapped   +0.165 ns       26,345   4,173 um2   beat register to its east pin
===============================  ==============  =======  ==========  ====================================

The settings were ``synth(abc_script)`` and ``synth(extract_adders)`` in the walker's setup. With the adder map, 182 FA and HA cells went in. Each variant's worst path is control logic or a port wire with no adder on it, so the 11 ps between the first and the last row is placement noise, not the adders. The area script made 1,700 more cells and lost 30 ps on the scheduler path.

We keep the speed script without the adder map at every level. If a counter path at the top or a front offset adder becomes critical, this comparison is repeated there. These runs used the flow before the scan_en fix, at the walker's committed RTL of that time.
