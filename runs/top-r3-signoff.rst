fec_top run 3: the whole sign-off run and the own checks on the routed top
==========================================================================

The routed database and GDS of run top-r3 (with the tile of run tile-r4) went through a whole sign-off run, after
the ``[[allow]]`` entries for the AXI bits that the register map holds constant or ignores were added:

::

    signoff run signoff/fec_top.toml -j 8 --record

It took 65.5 minutes on eight cores and ended in ``SIGNOFF FAIL``. Fourteen checks passed. Ten more (gatesim, equiv,
rtl, routing, power, lvs, corners, parasitics, levels and record) failed only because their pending rows had
nothing under them, so those checks passed too, and the rows are gone. Six checks stay open with real misses.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - crossings
     - 768 crossings from ``u_tileN.out_lane[0]`` into the lane counters' hit registers, taken as asynchronous
       because the tile ties that bit and its view has no arc for it. A ``static`` entry now lists them, and
       ``--only crossings`` then passes (9 of 9 items).
   * - ir
     - 2.98% on VSS, 2.53% on VDD_FEC and 2.13% on VDD, against 2.1%
   * - drc
     - 24 markers of M6.W.2 near y = 120 um and 2 of V7.M7.EN.1, in the 320 of 1,600 windows that the deck drew
   * - slack
     - setup -340.3 ps at SS (2,043 endpoints), hold -153.8 ps at FF (166 endpoints), shift-mode hold misses
   * - clocks
     - port registers up to 156 ps from the mean at SS against 44 ps, 733 of 7,835 over
   * - electrical
     - the ``scan_mode`` net unbuffered (10.56 ns slew, 1,264 pins at SS) and the ``scan_in`` nets at 99.7 fF in
       shift mode

Figures written to ``runs/signoff.csv``::

    synth_cells=46206 die_area_um2=1.6e+05 core_area_um2=1.5768e+05 cell_area_um2=9285.7 wire_length_um=1.2551e+06
    power_mw=114.41 period_ns=0.88889 setup_slack_ns=-0.34032 hold_slack_ns=-0.15378 timed_endpoints=93042

Timing
------

At SS the setup misses are nearly all at the beat registers::

    1780  u_beat_in.module_slice[].slice_data[]/D    <- phy_data[] through the AND with phy_valid[m]
     210  u_stream.tile[].data[]/D                   <- u_seq.clamp_copy[] (worst -44 ps)
      12  u_csr.lane_count[]/D                       <- u_csr.word[] (worst -52 ps)
       8  u_beat_in.module_slice[].u_clock_gate/ENA  <- phy_valid[7] (worst -340 ps)
       4  u_tile_clk_gateN/ENA                       <- u_seq.tile_clk_en (worst -101 ps)

The beat clock gates take the OR of all eight ``phy_valid`` bits, and each bit also drives the 512 ANDs that zero a
silent module, so the enable reaches the gates through a buffer tree and a wire across the tile row, while the gates
run ahead of their registers on the clock tree. The hold misses at FF are on the AXI inputs, as in the hold path
below, and on ``phy_data`` at the beat registers:

::

    Startpoint: axi_wvalid (input port clocked by axi_clk)
    Endpoint: u_axi.write_ready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by axi_clk)
      0.6977   input external delay (reference register u_axi.axi_rdata[6], source latency 0)
      0.8409   data arrival time
      0.1500   clock source latency (capture)
      0.9828   u_axi.write_ready$_SDFF_PP0_/CLK
     -0.1503   slack (VIOLATED)

The capture edge is 285 ps after the reference: the 150 ps source window of ``axi_clk``, the early and late derates
on the 550 ps balancing chain, and 85 ps between the reference register behind the AXI read clock gate and the
free AXI registers. A hold fix of that size at FF costs more than the setup room left at SS on the paths with logic.

Own checks on the final netlists
--------------------------------

``scripts/flat_timing.tcl`` on the sign-off netlists and parasitics of both levels (8 minutes)::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold
    func     SS        -339.9   -80008.3    -150.3    -2032.1       -95.9      105.8        23.5       35.4
    shift    SS         810.8        0.0    -110.8    -2011.5      6103.8       59.1      7139.7       35.4
    func     FF         -54.3     -578.8    -153.8    -4096.3       328.4       39.9       363.2       -2.3
    shift    FF         849.1        0.0     -70.0    -9297.4      6575.7       15.6      7247.7       -2.3
    FLAT_TIMING FAIL

``scripts/axi_skew.tcl`` fails. The crossing registers differ by up to 63.0 ps at SS and 52.7 ps at FF, against
30 ps, although the flow brought the two trees' mean arrivals at the crossings to within 11 ps. The spread is that of
each tree over its crossing registers::

    axi_skew: core_clk to axi_clk at SS: 34 pairs, worst 63.0 ps; axi_clk to core_clk at SS: 32 pairs, worst -63.9 ps;
    core_clk to axi_clk at FF: 34 pairs, worst 52.3 ps; axi_clk to core_clk at FF: 32 pairs, worst -52.7 ps
    AXI_SKEW FAIL (tree skew above 30.0 ps, or no crossing found)

``scripts/ir_maps.py`` drew the maps of sign-off's ir results, ``runs/img/ir_VDD.png`` and
``runs/img/ir_VDD_FEC.png`` (those files now hold the maps of run top-r4, which look alike). The worst VDD drop sits among the beat registers and their clock buffers under the
tile row, midway between two bump columns, and the stream registers above the tiles show a second peak::

    ir_maps: fec_top VDD: worst static drop 14.89 mV (2.13% of 0.7 V) at (369.68, 26.19) um, mean 2.42 mV
    ir_maps: fec_top VDD_FEC: worst static drop 17.73 mV (2.53% of 0.7 V) at (524.47, 89.96) um instance u_tile7

The scan shift simulation first failed to build on this netlist, because the two levels' sign-off netlists are
both called ``final.v`` and their copies overwrote each other. ``tests/scan_shift/chains.py`` now numbers the
copies. It then failed on the valid clamp of tile 0, whose inputs timing repair had swapped, because it took the
pass pin to be the one that other clamps share. It now takes the pin that no tile output drives. On the sign-off
netlist it then passed in 21 minutes::

    scan_shift: 27 chains, 26866 flops, longest 1039, shifting 1103 bits, seed 1
    scan_shift: the capture changed 9284 flops; every chain length matches its file
    SCAN_SHIFT PASS (fec_top, build/signoff/fec_top/layout/final.v)

Not run or not judged
---------------------

The DRC deck ran on 320 of the 1,600 windows, as sign-off draws them, and the two new rules' markers have not been
traced to their source. The figures above are for the RTL of this run. The next run changes the beat, stream and
tile clock gate enables (see *fec_top run 4*).
