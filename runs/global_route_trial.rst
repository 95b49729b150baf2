Global route trial on the placed partitions
===========================================

To see early whether the partitions route on M1 to M5, we ran OpenROAD's global router on each placed database (``3_place.odb`` of the walker and of the front, built at the commits in the table) with signal and clock layers M2 to M5, a layer adjustment of 0.25 and ``-allow_congestion``, on 4 threads each with a 20 minute limit. Routing is not a stage of the flow yet, and this run is not one either.

Neither run finished. Both left the first pass with overflow and were still in the router's extra iterations when the limit stopped them::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 35/50      (walker)
    [INFO GRT-0102] Start extra iteration 47/50      (front)

The router prints the overflow only at the end, so no figure was read. The resources after the blockages of the grid, the macros and the adjustment were, for the walker::

    M2  Horizontal  486727  349763  28.14%
    M3  Vertical    609922  452309  25.84%
    M4  Horizontal  486038  361896  25.54%
    M5  Vertical    447853  331729  25.93%

Congestion on four routing layers is therefore the next risk for both partitions, ahead of timing. Likely causes, not yet measured one by one: the M5 straps (0.216 um pairs every 5.4 um, about 11% of M5), the M2 to M5 via stacks at every strap and rail crossing, the SRAM pin edges (the 64x256 has 512 data pins in 12 um spans of its edge), and, in the walker, the chain and write-back wires through the band above the banks. The walker's band count in the specification assumed 560 usable M4 tracks for 340 wires. The next step is a routing stage that reports the overflow map, with placement density and the grid's pitch as the first settings to try.
