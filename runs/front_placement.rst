Front through placement
=======================

The front was taken through the same stages as the walker with ``make -f flow.mk place-dfa_front`` on 8 threads, on its committed RTL. The two staging SRAMs stand as a facing pair along the south edge (staging low in R180, staging high in MX, 12 um apart), found by their master, ``fakeram7_64x256``, and named ``u_header_low`` and ``u_header_high``.

Sizing
------

The synthesized front has 27,299 cells, of which 5,469 are flops, against the specification's estimate of 18,000 and 4,300. At 53% the core is 110.6 um by 129.9 um (die 112.8 um by 132.0 um), where the specification estimated 84 um. Its 530 header pins fit the north edge at a pitch of three M5 tracks.

Figures
-------

The first run, on the flow before the scan_en fix (see the walker's record), closed with 0.225 ns of slack and 27,493 cells. With scan_en buffered and a buffer at every port:

=========================  ===============
Figure                     Value
=========================  ===============
worst setup slack          +0.179 ns
setup TNS                  0
hold slack (ideal clock)   +0.013 ns
cells, no taps or fill     28,549
cell area                  4,548.0 um2
utilization                53.8%
SLVT share                 0.0%
slew violations            0
=========================  ===============

The worst paths are the beat and dispatch output registers on their way to the east edge::

    Startpoint: east_beat_data[40]$_DFF_P_
    Endpoint: east_beat_data[40] (output port clocked by clk)
                                 179.3   slack (MET)

The beat server stands above the staging pair in the middle of the front, and this output register was placed with it, 57 um from the east edge. The worst register path is the key mask, from the profile select through the 64-byte mask to the first CRC stage, with 274 ps to spare::

    Startpoint: header_profile_select[5]$_SDFF_PP0_
    Endpoint: u_crc.partial[1][208]$_DFF_P_
                                 273.7   slack (MET)

No front path needs an RTL change at this stage. ``signoff run --early`` on this database gave ``SIGNOFF PARTIAL`` with ``constraints/dfa_front_budgets.toml`` included. Clock tree, routing, the fast corner and shift timing were not run.
