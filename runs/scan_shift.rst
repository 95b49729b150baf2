Scan shift simulation of the placed levels
==========================================

The shift simulation (``make scan-sim-dfa_walker``, ``scan-sim-dfa_front`` and ``scan-sim-dfa_top``, in ``tb/scan.mk``) writes a level's netlist from its database with OpenROAD and traces every chain from ``scan_in`` to ``scan_out`` through SI and QN, and through any buffers and inverters on the links. That gives each chain's length, its inversion and the clock port behind every flop. The netlist is then simulated in Icarus on the kit's cell models and the project's SRAM models. Both resets are held asserted, ``scan_en`` is 1, and ``clk`` and ``reg_clk`` run at 10 ns, with ``reg_clk`` 3 ns later. Every chain is shifted for the longest chain's length plus 32 cycles with a pseudo-random pattern of its own, and ``scan_out`` is compared on each chain's own clock from the shift that brings out the first pattern bit. A mismatch, an X at ``scan_out`` in that window, a chain that cannot be traced, a chain that mixes clocks, or a scan flop left off every chain fails the run. For ``dfa_top`` the top's netlist is simulated with the front's and the walker's netlists, one walker module for all four instances, so its chains run through the partitions as they do on silicon.

The final stage does not exist yet at any level, so these runs used the placed databases (``STAGE=3_place``). The top has no clock tree at that stage.

Results
-------

Every run passed. Chain lengths, and the chains that invert from ``scan_in`` to ``scan_out``:

===========================  =======  =======  =======  =======  =========  ==================
Level                        Chain 0  Chain 1  Chain 2  Chain 3  Chain 4    Inverting chains
===========================  =======  =======  =======  =======  =========  ==================
``dfa_walker``               1,036    1,036    1,036    1,036                none
``dfa_front``                1,283    1,283    1,283    1,284               0, 1 and 2
``dfa_top`` with partitions  6,913    6,914    6,913    6,915    92         0, 2 and 3
===========================  =======  =======  =======  =======  =========  ==================

Each simulation ran on one thread beside other work on the machine:

===========================  ======  ==========================  ==========  ==========
Level                        Shifts  Bits compared a chain       Simulation  Make target
===========================  ======  ==========================  ==========  ==========
``dfa_walker``               1,068   33                          50 s        55 s
``dfa_front``                1,316   33 or 34                    77 s        84 s
``dfa_top`` with partitions  6,947   33 to 35, 6,856 on chain 4  2,331 s     39 min
===========================  ======  ==========================  ==========  ==========

The top's own 6,038 flops are all on its chains, 92 of them on the register chain, which holds the ``reg_clk`` flops alone. Each ``clk`` chain carries about 1,486 of the top's flops before it passes through the front and the four walkers. The lines of the assembled top (``make scan-sim-dfa_top STAGE=3_place``)::

    dfa_top chain 3: 6915 flops, inverting, clocks clk 6915, first u_reorder_buffer.g_entry[22].low[18]$_DFF_P_, last u_walker3/staging[101]$_SDFF_PN0_
    dfa_top chain 4: 92 flops, not inverting, clocks reg_clk 92, first reg_rdata[29]$_SDFFCE_PN0P_, last link_wdata[11]$_DFFE_PP_
    dfa_top: 6038 scan flops of its own, 6038 of them on chains, 0 other flops
    dfa_top: clk chains of 6913 6914 6913 6915 flops, longest over shortest 1.000
    dfa_top: reg_clk chains of 92 flops, longest over shortest 1.000
    TRACE PASS
    SCAN chain 3: 6915 flops, inverting, 33 bits compared, 0 mismatches, 0 unknown
    SCAN chain 4: 92 flops, not inverting, 6856 bits compared, 0 mismatches, 0 unknown
    SCAN PASS: 5 chains, 6947 shifts
    vvp exit 0 after 2331 s

No chain mixes clocks. The last flop of every chain is a datapath register (the trace names it), so no chain leaves a level from a synchronizer's first stage. Every chain inverts exactly when its flop count is odd, so no link holds an inverter. The longest ``clk`` chain of the placed strip holds 6,915 flops and shifts in 69 us at 100 MHz, against the specification's estimate of about 7,700 flops and 77 us.

We also ran the front through the clock-tree stage of the current flow (by-leaf restitching of the chains included) in a scratch copy, and the front's shift simulation on that database (``STAGE=4_cts``) passed in 84 s with the same chain lengths.

Cell models
-----------

The kit has Verilog models of its RVT cells only. Each cell has the same function in every threshold flavour, so the written netlist's LVT and SLVT cells take their RVT names. The kit's scan flop switches QN in the same time step as its clock edge, and a zero-delay simulation then depends on the order of events. Two kit flops in a row, with the second one's clock behind two ``BUFx2``, showed this: the second flop took the first one's new value at the first edge. The project's ``tb/scan_cells.v`` therefore wraps each ``SDFHx1`` to ``SDFHx4`` model of the kit and delays QN by 1 ps. The walker's placed netlist and the front after its clock tree also passed with the kit's flops alone, but a later tree or the top's trunk could give a deeper branch.

The check on bad netlists
-------------------------

``SCAN_FAULT=si`` or ``SCAN_FAULT=se`` makes ``tb/scan_fault.py`` tie the SI or the SE pin of the middle scan flop of the level's own netlist to 0 before the trace. Both runs failed, as they should.

A cut chain (``make scan-sim-dfa_walker STAGE=3_place SCAN_FAULT=si``) fails in the trace, in 2 s::

    scan_fault: SI of \g_context[3].u_context.data[96]$_DFF_P_ tied low
    dfa_walker chain 3: FAIL, chain 3 stops after g_context[3].u_context.data[90]$_DFF_P_: its output reaches no scan input or scan_out
    dfa_walker: 4144 scan flops of its own, 3108 of them on chains, 0 other flops
    TRACE FAIL

The same edit of the top's netlist stops chain 3 after ``u_reorder_buffer.g_entry[14].high[2]``. A flop whose SE never rises (``SCAN_FAULT=se``) leaves the chain intact, so the trace passes and the simulation catches it, in 52 s. The flop loads its functional D input, which is unknown here::

    SCAN chain 3: shift 1036, scan_out is x
    SCAN chain 3: 1036 flops, not inverting, 33 bits compared, 0 mismatches, 33 unknown
    SCAN FAIL: 1 of 4 chains

What was not run
----------------

The simulation has no delays, so it shows the chains' connections, the scan enable at every flop and the clock gates opened by ``scan_en``, but not shift timing, which sign-off checks in the ``shift`` mode. Capture cycles are not simulated. The bits that come out before the first pattern bit are the flops' power-up contents, which are unknown in a four-state simulation, and are not compared. The routed netlists and the top's clock trunk have not been simulated, since neither exists yet. ``make signoff`` runs all three targets on the final stage.
