fec_tile run 3: strap pitch and the whole sign-off run
=====================================================

The sign-off run on the routed tile of run 2 passed placement, equivalence, timing, routing, DRC and LVS, and failed
the static drop against the tile's share of 0.3%::

    fail drop/VDD: 0.34286 % (at most 0.3), 2.4 mV at hold1754 (38.637, 3.51)
    fail drop/VSS: 0.39829 % (at most 0.3), 2.79 mV at clkbuf_leaf_8_input_clk (37.854, 10.8)

Both worst points sit at the east edge. The M5 strap pairs came every 112 tracks (5.376 um), so the last pair stood
5.2 um short of the core's east edge and the M1 and M2 rails there were fed from one end only. The M4/M5 ring does not
help, because it lies outside the rows and the rails have no via to it. We moved to a pair every 83 tracks
(3.984 um), which puts ten pairs across the core and the last about 1.4 um from the east edge, and rebuilt the tile
from the floorplan. The M5 supply share rises from about 6% to 8% of its tracks, and routing still ended with no
violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - static drop, worst net
     - 0.398% (VSS)
     - 0.184%
   * - setup WNS at SS (sign-off)
     - +6.4 ps
     - +11.7 ps
   * - hold WNS at FF (sign-off)
     - +8.4 ps
     - +9.2 ps
   * - detailed-route violations
     - 0
     - 0
   * - cell area, utilization
     - 1,777 um2
     - 1,780 um2, 61.2%
   * - power at the workload (TT)
     - 7.97 mW
     - 8.00 mW

The whole run (``signoff run signoff/fec_tile.toml --record``, on the RTL and bench of commit 89c6da5) passed 25 checks and failed one: the control draw of the mutants caught 5 of 15. Every survivor sits in the
tile's reset of its valid bits or in the reset term of the flag clock gate (``stage_valid[2] | ~rst_n``). The tile is
tested where it stands, through the top, and the top's sequencer runs the tile clock for 8 cycles with ``in_valid``
low before the clamps open, so a tile that skips its reset shows nothing at the top's ports. A test that reads the
tile outputs through the stream registers in scan capture, where every clock gate and clamp is open, is still to be
written. The miss stands in ``signoff/pending``. The IR map of VDD is ``runs/img/ir_fec_tile_VDD.png``.

::

    PASS  ir           2 of 2 items passed, 541 s
    PASS  gatesim      22 of 22 items passed, 668 s
    PASS  drc          3 of 3 items passed, 715 s
    FAIL  mutants      1 of 2 items passed, 751 s
            fail control: 33.333 % (at least 70), 5 of 15 caught (0 others proved equivalent)
