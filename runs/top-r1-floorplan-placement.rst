fec_top run 1: synthesis, L-shaped floorplan and placement
==========================================================

The top was synthesized with the tile as a hardened block (views from the placed tile) and gave 46,206 cells of its
own, 6,039 um2. About 12,000 of them are INVx1: the kit's flops have only QN, and every flop that drives a port or a
tile pin needs an inverter behind it. The plan's estimate of 15,500 left out the 4,096 ANDs that load silent modules as
zero, the 3,712 ANDs of the stream registers' synchronous reset, and those inverters. The count is within the size
bar of 1.5 times the planned 31,000 logic cells, and it is restated here, not cut.

The die is the L given as a polygon: 800 x 200 um less the south-east notch from x = 666.72 um and below y = 80 um, so
no row reaches into the notch. The tiles stand in one row from y = 50 um, each centred on a bump column:

::

    die 800.000 x 200.000 um, notch x >= 666.72, y < 80.0
    rows 1037, of which 0 reach into the notch
    u_tile0 at 155.088 50.000 to 195.102 130.028, centre 175.095, R0
    u_tile7 at 504.864 50.000 to 544.878 130.028, centre 524.871, R0, channel 9.954 um
    pins south M3: 1368 from 155.061 to 544.761 um   (and as many on M5 and M7)
    pins north M3: 1248 from 150.057 to 549.837 um   (1,248 on M5, 1,233 on M7)
    VDD_FEC M8 covers 23.7% of the tile row
    VSS M9 covers 25.6% of the tile row

With H = 200 um the beat and stream pins fit on three vertical layers within the tile row's span, and M8 and M9 cover
more than 20% per net over the tile row, as the IR budget assumes.

Placement went through several rounds on the same floorplan. The first ones missed by up to -92.7 ps on the paths
from ``phy_valid`` to the module clock-gate enables across the 400 um south band.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics, ideal clocks)
     - earlier round
     - last round
   * - setup WNS, all paths
     - -92.7 ps
     - -26.3 ps
   * - setup TNS
     - -635.4 ps
     - -78.5 ps
   * - top own, register to register
     - -3.3 ps
     - -1.4 ps
   * - top own, ports to registers
     - -92.7 ps
     - -26.3 ps
   * - top to tile inputs (R11)
     - +30.0 ps
     - +143.1 ps
   * - tile outputs to top
     - +671.2 ps
     - +704.5 ps
   * - hold WNS at FF, before any hold repair
     - -142.4 ps
     - -145.0 ps
   * - placed cells of the top's own, SLVT share
     - 
     - 55,714, 0.46%

The placed WNS is within 5% of the period (-44 ps). The worst remaining paths run from ``phy_valid[7]`` to the
per-tile valid copies and from ``axi_wdata`` and ``axi_wstrb`` to the AXI request registers. Hold is not repaired
before the clock tree, which has not been built yet, and the top has not been routed. The global route of the placed
top (``make top-grt``, cut to 10 rip-up rounds to finish in 22 minutes) left a total overflow of 289: 137 on M6, 92
on M4 and 47 on M2, at 11.4% overall usage, all between x = 300 and 400 um in the south band and over tiles 3 and 4,
where the deinterleave wires of the middle modules cross. H = 200 um is therefore not yet confirmed by a clean global
route. The picture of the placed top is
``runs/img/fec_top_place.png``.
