Floorplan check on a deliberately wrong walker setting
======================================================

The floorplan check was run once on a walker that breaks the floorplan on purpose, to see it fail. In a scratch copy of the project we set the walker's pin channel to 6 um (``floorplan(bank_channel) 6.0``) and its top routing layer to M6 (``floorplan(top_layer) M6``), and ran ``make -f flow.mk check-floorplan-dfa_walker``. The copy held the walker's earlier build, so its hashes rebuilt only the floorplan, scan and global-placement stages and reused the netlist. The whole run took 35 s.

The check's own lines::

    layers: top M6, supply pins on ['M5'], 0 objects above M5
    FLOORPLAN FAIL: the pin channel setting is 6.0 um, the target is about 12.0 um
    FLOORPLAN FAIL: pin channel of u_banks.g_bank\[0\].u_sram.u_macro and u_banks.g_bank\[1\].u_sram.u_macro is 6.00 um, not about 12.0
    FLOORPLAN FAIL: pin channel of u_banks.g_bank\[2\].u_sram.u_macro and u_banks.g_bank\[3\].u_sram.u_macro is 6.00 um, not about 12.0
    FLOORPLAN FAIL: floorplan(top_layer) is M6, partitions route on M1 to M5
    make: *** [flow.mk:65: check-floorplan-dfa_walker] Error 1

Both faults were caught, the channel in the setting and again in the placed banks, and make stopped with an error. The utilization, orientations, pin sides and scan checks passed on that copy, as they should.

A first version of the check compared each placed channel with the setting alone, so a wrong setting passed. The check now holds every setting to the specification's figure (53% utilization, 12 um pin channels, M5 top layer) as well as holding the layout to the setting.

The same check on the project's own walker and front after placement prints ``FLOORPLAN PASS``. It does not judge channel widths between partitions or the top's floorplan, which does not exist yet.
