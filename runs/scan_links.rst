Scan links between the partitions in the top's RTL
==================================================

Sign-off's ``equiv`` and ``rtl`` of the third pass found 20 of the top's 1,909 macro inputs different from the reference, all of them partition scan inputs (``u_front/scan_in[3:0]`` and ``u_walker*/scan_in[3:0]``). The RTL tied them to 0, and the top's chain stitching at global placement rewired them. ``[[inserted]]`` can only name the level's own ports, so these pins could not be declared.

We moved the links between the partition chains into the top's RTL. ``scan_in[3:0]`` feeds the front, the front's ``scan_out`` feeds walker 0, and so on to walker 3, whose ``scan_out`` stays open in the RTL. The stitching (``flow/lib/top_stitch.tcl``) now starts each ``clk`` chain at walker 3's ``scan_out`` and runs it west, first through the reset registers and other top flops that stand in the channels, east to west, and then through the column, to ``scan_out`` on the west edge. Chain 4 is unchanged. The top's flops are split over chains 0 to 3 by the same north-to-south bands as before, so the chain lengths did not move. ``[[inserted]]`` now names only ``scan_in[4]`` and ``scan_out``.

Both orders were built from synthesis through placement on the same partition views with ``make -f flow.mk THREADS=4 build/dfa_top/3_place.odb``, with ``build/dfa_top/links.tsv`` for the link timing. Figures are at the slow corner with ideal clocks and placement parasitics.

Results
-------

On the placed top every partition scan input is driven, through port and repair buffers only, by what the RTL connects to it: ``scan_in[i]`` for the front and the previous partition's ``scan_out[i]`` for each walker. Before, the RTL tied all 20 to 0, and the stitching drove them from top flops, from the top's flops in the channels or from the previous partition's ``scan_out``.

===============================  ===================================  ===================================
                                 Before (5aa7ed5)                     After
===============================  ===================================  ===================================
partition inputs rewired         20                                   0
``clk`` chain lengths            6,913, 6,914, 6,913, 6,915           the same
top flops on chains 0 to 3       1,486, 1,487, 1,486, 1,487           the same
into the front's ``scan_in``     from top flops, 3 to 101 um,         from the ports, 113 to 114 um,
                                 +780 to +861 ps                      +545 to +633 ps (three cycles)
walker 3's ``scan_out``          to ``scan_out``, a false path        to the top's first flop, 655 to
                                                                      719 um, +273 to +285 ps (chains 1
                                                                      to 3), to walker 3's reset register
                                                                      on chain 0, 129 um, +773 ps
links between partitions         10.6 um, and through top flops in    10.6 um on every chain
                                 the channels on chain 0
setup WNS at ``3_place``         0.000 ns (worst slack +0.001 ns)     0.000 ns (worst slack 0.000 ns)
hold at ``3_place``              +0.021 ns                            +0.040 ns
cells, cell area                 22,596, 4,013.7 um2                  22,594, 4,011.0 um2
===============================  ===================================  ===================================

The return from walker 3 had been there before as the wire to ``scan_out``, which the func constraints make false. It now ends at a flop, so it is timed as a single-cycle path in func, and the placed top meets it with 273 ps to spare after repair buffered it.

``make check-scan-exceptions STAGE=3_place`` passes. Each of ``scan_in[0]`` to ``scan_in[3]`` reaches only ``u_front/scan_in`` with its enable from ``scan_en``, and each ``scan_out`` comes from a reorder-buffer flop of the column (``link_address[8]`` for chain 4), so no chain ends on a synchronizer's first stage.

The shift simulation of the placed top with the partitions' placed netlists (``make scan-sim-dfa_top STAGE=3_place``) passed::

    dfa_top chain 0: 6913 flops, inverting, clocks clk 6913, first u_front/u_dispatch_queue.entry[230]$_DFF_P_, last u_reorder_buffer.g_entry[58].start_state[6]$_DFF_P_
    dfa_top chain 3: 6915 flops, inverting, clocks clk 6915, first u_front/u_config.offset[3]$_DFF_P_, last u_reorder_buffer.g_entry[22].low[10]$_DFF_P_
    dfa_top chain 4: 92 flops, not inverting, clocks reg_clk 92, first reg_rdata[22]$_SDFFCE_PN0P_, last link_address[8]$_DFFE_PP_
    dfa_top: 6038 scan flops of its own, 6038 of them on chains, 0 other flops
    dfa_top: clk chains of 6913 6914 6913 6915 flops, longest over shortest 1.000
    TRACE PASS
    SCAN chain 3: 6915 flops, inverting, 33 bits compared, 0 mismatches, 0 unknown
    SCAN chain 4: 92 flops, not inverting, 6856 bits compared, 0 mismatches, 0 unknown
    SCAN PASS: 5 chains, 6947 shifts
    vvp exit 0 after 2387 s

Both bad netlists failed, as they should. With ``SCAN_FAULT=si`` the SI of ``u_reorder_buffer.g_entry[21].high[8]`` (chain 2, in the column) is tied low, and the trace stops in 4 s (``chain 2 stops after u_reorder_buffer.g_entry[45].high[8]``, 4,552 of 6,038 top flops on chains, ``TRACE FAIL``). With ``SCAN_FAULT=se`` the same flop's SE is tied low. The chain still traces, and the simulation catches it after 2,463 s, since the flop loads its functional input, which stays 0 here, instead of SI::

    SCAN chain 2: shift 6913, scan_out 0, expected 1
    SCAN chain 2: 6913 flops, inverting, 35 bits compared, 18 mismatches, 0 unknown
    SCAN FAIL: 1 of 5 chains

``signoff run signoff/dfa_top.toml --early build/dfa_top/synth.v`` still fails its exceptions check, now on 1 of 17 exceptions (the false path to ``scan_out``) where it failed on 3 before (both multicycles from ``scan_in`` as well). In the synthesized netlist ``scan_out`` is tied low, so that path exists only after the stitching. The multicycles now reach the front's ``scan_in`` and match.

What was not run
----------------

The top was built only to placement, so the clock tree's restitching by leaf, routing and the routed link timing are not covered. ``signoff run signoff/dfa_top.toml --only rtl`` was not run. Its ``rtl`` check writes the final netlist from the routed database that the configuration names, and on a placed database the command runs only its early checks. ``equiv`` was not run for the same reason, so both pending rows stay until a routed top of this order exists.

The partitions' port budgets were written from the old order's placed top and were not regenerated, since that rebuilds both partitions. ``flow/budgets.py`` on this top's links would give the walker's ``scan_out`` 461 ps over 719 um (now 516 ps over 165 um) and the front's ``scan_in`` 911 ps (now 602 ps). The front's figure comes from a three-cycle path at a port, which the script's single-cycle share does not fit, so it would need a look before the budgets are next written.
