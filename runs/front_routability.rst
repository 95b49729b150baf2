Routability of the front and its staging SRAMs
==============================================

The front was taken through the same diagnosis as the walker (see the walker's routability record): a global-route trial on the placed database with a congestion report, binned by place and kind, and the nets through the hot gcells traced to their pins. All runs are at 6 contexts.

Cause
-----

The two staging SRAMs stood as a facing pair with a 12 um pin channel between them. A ``fakeram7_64x256`` has 523 pins on its 46.8 um west edge, one on every M4 track. Those pins can leave only along M4, and in the pair both edges put their pins on the same tracks, so all 1,046 wires had to leave the channel on its vertical tracks (333 on M3 and 250 on M5 in 12 um, before the straps and the reserve). The 512 header bits come from the input register under the north edge, and the 512 read bits go to the beat server's gather, so the channel could not carry them, and the router took them across the SRAMs, where M1 to M4 are blocked::

    M2   283830  151039  53.21%   8 / 1 / 11385
    M3   376033  241861  64.32%   1 / 11 / 5913
    M4   301460  141536  46.95%   9 / 2 / 5296
    M5   277854  106795  38.44%   1 / 9 / 1304
    overflow by kind: Horizontal over a macro (capacity 0) 14762, Vertical over a macro 4680
    nets in hot gcells: header_data 17361, u_header_high.read_data 8644, u_header_low.read_data 8399

Fix
---

The plan places the front's header register under its north edge and its beat interface on its east edge, and says nothing of the staging SRAMs' arrangement, so they now stand one above the other against the core's east edge, both in MX (pins facing west onto the logic, read data at the north end), two halos apart. Each pin then leaves on its own M4 track into a region the full height of the front. Placement density is 0.54, where the cells fill about 44% of the free rows, and global placement is told the routing layers, as in the walker. The floorplan check holds the front to this arrangement (pins facing west, against the east edge) in place of the walker's facing pairs.

=================================  ==============  ==============
Figure                             Facing pair     Stacked, east
=================================  ==============  ==============
overflow (5 and 30 iterations)     23,898          1,228
overflow over a macro              19,442          284
congested gcells                   not counted     1,145
worst setup slack at placement     +0.203 ns       +0.002 ns
=================================  ==============  ==============

With 30 iterations the router ran 11 minutes and ended at 1,228, at most 2 a gcell edge on any layer::

    M2   221458  147793  66.74%   2 / 1 / 224
    M3   376604  267831  71.12%   1 / 2 / 447
    M4   302822  147773  48.80%   2 / 1 / 328
    M5   278050  126005  45.32%   1 / 2 / 229

What is left lies where the beat server's gather takes all 512 read bits of both SRAMs (x 50 to 90 um, y 60 to 120 um): the gather is eight byte lanes, each a 64-to-1 byte select of the whole header, fed by every read bit, so 512 wires converge on a few hundred gates. That is the RTL's structure; a first byte select in four groups of 16 bytes near each SRAM's read pins would spread it. The front was carried on to the clock tree and to detailed routing with this overflow, which the detailed router then judges (``ROUTE_ALLOW_OVERFLOW=1``).

Clock tree
----------

The tree is built from the ``clk`` pin with LVT buffers, the SRAM clock pins hung on the register tree, clock wires estimated on M5, and setup and hold repaired with the slow and fast corners loaded, the SDC read again after the tree so that port budgets count from the mean clock arrival. The first try stopped twice, on the tree builder's dummy loads with both corners loaded (``CTS-0118``, now built without them) and on the buffer limit of hold repair (``RSZ-0060`` after 6,004 buffers, worst hold -108 ps at ``u_header_high.u_macro/wd_in[52]``). Every SRAM input needs about 100 ps at the fast corner, so the kit's delay cells are now freed for that stage and repair may add up to 40% buffers. Hold then closed at +15 ps with 4,953 buffers (+6.5% area).

Setup after the tree is -49 ps on one endpoint, ``hdr_valid`` into the header register's clock gate enable (``u_header.u_header_gate.u_cell``). The gate's clock pin is clocked near the root, before the registers whose mean arrival the input budget counts from, so it loses the tree's latency. The port goes straight into a clock gate's enable in the RTL; a register between them, or a budget of its own for ``hdr_valid``, would cure it.

Global route after the tree
---------------------------

Global routing of the tree's database (``make -f flow.mk global-route-dfa_front`` with ``ROUTE_ALLOW_OVERFLOW=1``, 8 threads) had not converged after 28 minutes and 153 rip-up iterations, in which the router also took the non-default rules off 45 clock nets to reduce congestion (``GRT-0273``), and we stopped it. The tree and hold repair added 5,951 cells (27,435 to 33,386, utilization 53.6% to 58.7%), and most of the 4,953 hold buffers stand in front of the SRAM inputs, that is, in the same region as the gather's hot spot. Detailed routing, fill, GDS and the routed abstracts of the front were therefore not built, and the full sign-off run was not started.

The next steps are to spread the gather (a first select near each SRAM, above), and to give the hold buffers of the SRAM inputs room beside the pins rather than in the gather's region.

Clock tree, second pass
-----------------------

Before repair, we timed the tree's database at the fast corner (both corners loaded, estimated wires) and read the worst hold paths and the clock arrivals. Two causes stood out::

    header_data[308] (behind a clock gate): clock at  138.9 ps
    u_header_high.u_macro/clk:              clock at  273.3 ps  (leaf net of 46 fF, 153 ps slew at the pin)
    slack (VIOLATED) -108.671   library hold time 50.000

* The builder pads the flops outside the clock gates with a chain of delay buffers (29 on the front) to match the gated branches. At the slow corner the two groups came out 10 ps apart (312 and 322 ps), but at the fast corner the free flops were about 67 ps after the gated ones, so every path from a gated to a free flop, and most of all the scan chains, which ran through both, needed hold delay.
* Each SRAM clock pin hung on the nearest free leaf, the last stage of that padded branch, and came 50 to 130 ps after the flops that feed its 50 ps hold.

The clock stage now reorders each scan chain by clock leaf after the tree (same flops, leaves in the order of their first flop on the placed chain), gives each SRAM clock pin a buffer of its own tapped from the tree level that puts it at least 50 ps ahead of the mean free flop at the slow corner, and trims the delay chain when it overshoots at the slow corner (not here, at 10 ps). Each step on the same placed database:

=====================================  ==========================  =============  ================
Run                                    hold endpoints before repair  cells after     worst setup
=====================================  ==========================  =============  ================
first tree (4,953 hold buffers)        4,159                         33,386          -0.049 ns
chains reordered by leaf               1,453                         30,351          -0.011 ns
and SRAM clocks 52 to 59 ps early      1,228                         29,655          -0.008 ns
=====================================  ==========================  =============  ================

Hold is met at +15 ps after repair in each. The SRAM clocks stand at 264 and 270 ps against a mean free flop of 322 ps. The worst setup path is ``hdr_valid`` into ``hdr_ready``'s register.

Global route, second pass
-------------------------

At the stock reserves (M2 0.40, M3 to M5 0.25) global routing after the tree had not converged after 30 iterations and again after the router took the wide rule off clock nets one at a time (``GRT-0273``), and we stopped it. With the walker's reserves (M2 0.15, M3 to M5 0.05) it ended with no overflow in 1 minute 46 seconds, and the repair on the global routes left setup at -0.016 ns and hold at +0.020 ns (29,727 cells)::

    M2   325130  145750  44.83%   0 / 0 / 0
    M3   472622  256235  54.22%   0 / 0 / 0
    M4   372676  126291  33.89%   0 / 0 / 0
    M5   340708  115011  33.76%   0 / 0 / 0
    Total wirelength: 436802 um

Detailed routing, first pass
----------------------------

With the wide rule on the tree's root nets, the detailed router's first round took 38 minutes on 6 threads and left 65,020 violations, and its second round reached half of its regions in 30 minutes, so we stopped it. The tree was built again without the rule (same cells, same hold result), global routing again had no overflow, and the router ran 6 rounds in about 70 minutes: 55,522, 47,521, 49,510, 43,195, 41,960 and 40,879 violations. They are shorts, spacing and end-of-line violations on M2 to M4, like the walker's. After fill and extraction the front's worst setup slack is +0.089 ns and its worst hold slack -0.026 ns (slow and fast corners, the stage's own timing). The gather of the beat server is the place to cut wiring first, as above.
