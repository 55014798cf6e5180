fec_tile run 1: first synthesis, outline and placement
=====================================================

The first synthesis of the tile at SS (RVT and LVT, SLVT barred, flops mapped to DFFHQN) gave 9,216 cells and
1,426.6 um2, of which 2,054 are flops and 7 are clock gates. The tile estimate of 21,000 instances was far above what
two decode lanes need. One decode lane (``LANES`` = 1) maps to 6,602 cells in the RTL's own trial, further from the
estimate, so ``LANES`` stays at 2. The count is restated here and not padded.

::

    9216 1.43E+03 cells          (yosys stat, 1_2_yosys.v)
    [INFO FLW-0920] Cell area 1576.4 um2 with scan flops, die 40.01 x 80.03 um, core utilization 53.5%

The outline solves (W - 2.16)(2W - 2.16) = 1,576.4 / 0.54 for W = 39.83 um, which is raised to the 40 um minimum that
keeps the top's channels at 10 um on the 50 um bump pitch. After the scan swap, timing repair and placement the tile
holds 10,041 cells at 56.2%, with no SLVT cell and 15.7% LVT.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS / TNS at SS, func, ideal clocks
     - +24.5 ps / 0
   * - placed WNS, shift
     - +7.1 ns
   * - worst placed path
     - ``tile_id[1]`` to ``g_output[0].lane_q[3]`` (550 ps input budget)
   * - worst internal stage
     - stage 4, ``syndrome1_q`` to ``match_q[15]``, +199 ps

The placed target of -44 ps was met with margin, so no RTL stage was changed. Design review finding R4 (stage 4 full
at SS) does not appear on the placed tile with scan flops.
