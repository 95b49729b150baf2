Top-level synthesis with the partitions as black boxes
======================================================

The top is synthesized with ``dfa_front`` and ``dfa_walker`` as black boxes (``make -f flow.mk synth-dfa_top``). Its RTL was still being written, so the figures here rest on a working copy and will change. Its floorplan and placement are not part of this work yet.

Three faults came up and were fixed in the flow:

* slang reads the bodies of black-boxed modules, so the top's synthesis stopped on ``unknown module 'walker_scheduler'`` until the top read every RTL file and the Liberty of every SRAM.
* The black-box instances came out with the values of localparams found in their bodies (``dfa_front #(.DISPATCH_JOB_W(...))``), which OpenSTA's netlist reader refuses (``STA-0171 ... syntax error``). The synthesis script now removes those parameters from black-box cells.
* Yosys merged the five per-partition reset registers, which all load the same synchronized reset, into ``front_rst_n``, so one flop drove the reset of the front and of all four walkers::

      .rst_n(front_rst_n),     (u_front and u_walker0 to u_walker3)

  The plan registers the core reset once for each partition, so that each register can stand beside its partition. The top's setup now marks ``*rst_n*`` registers to be kept, and the netlist has ``top_rst_n``, ``front_rst_n`` and ``u_reset.walker_rst_n[0]`` to ``[3]`` again.

The working copy synthesized to 29,136 cells with 6,036 flops and 392 clock gates, twice the specification's estimate of 14,000 cells. An unplaced netlist says little about timing, since its nets are not yet buffered (one inverter drove 258 loads).

``signoff run --early build/dfa_top/synth.v`` gave ``SIGNOFF PARTIAL`` once the configuration named both partitions as macros and gave drivers for the clocks, resets and scan ports in ``func`` (the locked limits cover them only in ``shift``). Paths into and out of the partitions were not judged, as they have no Liberty yet.
