fec_top run 4: clock-gate enables ready on the gate's own edge
==============================================================

Run top-r3 missed setup by 340 ps because every large clock gate of the top took an enable that arrived late on
a gate that sits ahead of its registers on the tree. This run changes the RTL of all three kinds of gate, buffers
the test nets that the flow had left alone, and was built again from synthesis (``make top-final``, four threads up
to the tree and eight for routing), on the tile of run tile-r4.

Changes
-------

* Beat registers. Each module's gate now opens on the module's own ``phy_valid`` bit, whose pin sits beside it.
  A valid flag per module, reset to 0 and loaded on every beat, masks the registers' outputs, so a silent module
  still gives zeros. The AND that zeroed a silent module moved from the register inputs to their outputs, and
  ``phy_valid[m]`` no longer drives 512 loads.
* Stream registers. Each tile's gate opens on that tile's own clamped ``out_valid`` instead of the AND of all
  eight, which crossed the tile row. The eight bits are always equal, so the registers load exactly when
  ``rx_valid`` is set (*Receive FEC adapter (fec_top)*, section Pipeline).
* Tile clock gates. Each gate has two enable registers of its own, both placed beside the gate before the tree
  (``flow/fec_top/pre_cts.tcl``). After the tree the second one is clocked from the gate's own early branch
  (``flow/fec_top/post_cts.tcl``). A first try with one register a tile, decoded from the next state and clocked
  from the gate's branch, left that register's input 229 ps short, because the wire from the sequencer to the
  far tiles then had to fit between a late launch and an early capture. The relay register takes that wire on
  the main tree. The tile clock now starts on the third cycle of UP_RESET and still stops as DOWN_WAIT begins.
* Test nets. ``post_cts.tcl`` repairs the ``scan_mode`` and ``scan_in`` nets with their case analysis lifted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-r3
     - run top-r4
   * - after the tree and setup repair: setup WNS at SS (failing endpoints)
     - -339.6 ps (1,881)
     - -121.0 ps (26)
   * - after hold repair too, at the tree
     -
     - setup -120.7 ps, TNS -18,105 ps; hold -117.1 ps, TNS -3,302 ps
   * - global route, after setup repair
     - -352.4 ps (3,969)
     - -98.5 ps (47)
   * - global route overflow, wire
     - 0, 1,382,031 um
     - 0, 1,397,001 um
   * - detailed route: violations, wire, time on eight threads
     - 0, 1,255,110 um, 7,164 s
     - 0, 1,268,270 um, 6,260 s
   * - sign-off setup WNS at SS (endpoints)
     - -340.3 ps (2,043)
     - -124.4 ps (606)
   * - sign-off hold WNS at FF (endpoints)
     - -153.8 ps (166)
     - -113.4 ps (899)
   * - sign-off static drop on VDD, VDD_FEC, VSS (limit 2.1%)
     - 2.13%, 2.53%, 2.98%
     - 2.04%, 2.53%, 2.99%

The clock tree report (placement parasitics, midway between early and late)::

    slow core_clk           10413 pins  min   511.2  mean   839.4  max   915.0 ps
    fast core_clk           10413 pins  min   302.0  mean   478.9  max   529.2 ps
    slow tile_clk_pins          8 pins  min   613.8  mean   630.3  max   646.8 ps

The minimum of 511 ps is the eight enable registers on the tiles' branch. At the tree the remaining setup misses
are the beat registers' inputs (867 endpoints, up to -89 ps at SS) and the AXI inputs, and the hold misses are the
AXI inputs (-117 ps at FF). Both come from hold repair: the ``phy_data`` and AXI paths need 50 to 120 ps more at FF,
and the HB delay cells that give it are three to five times as slow at SS.

A trial that delayed each early leaf net of the core tree by BUFx4 stages at its driver, on a copy of the first
try's tree database, did not converge: a stage gave 62 ps at SS, too coarse for the 133 ps spread of the leaves,
which only narrowed to 122 ps. It is not in the flow.

Sign-off
--------

The routed top went through a whole sign-off run (``signoff run signoff/fec_top.toml -j 13 --record``), with
the tile of run tile-r4. Equivalence, the RTL check, gate-level simulation, crossings, power, LVS (traced), routing,
grid, macros and the function checks passed. Open:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - slack
     - setup -124.4 ps at SS, ``phy_valid[7]`` to the gate of module 7's beat registers, 606 endpoints; hold
       -61.6 ps at SS on ``phy_data`` and -113.4 ps at FF on the AXI inputs (``axi_araddr[2]`` to
       ``u_axi.request_address[2]``), 899 endpoints at FF; shift-mode hold misses on ``phy_data``
   * - electrical
     - ``scan_mode`` is buffered now, but the ``scan_in`` ports have no port buffer (41 ports, since the flow's
       port buffering skips inputs under case analysis) and their nets reach 0.68 ns of slew at SS; 868 pins over
       the slew limit at SS, 176 at TT
   * - ir
     - VSS 2.99% at ``u_tile4``, VDD_FEC 2.53% at ``u_tile7``; VDD now passes
   * - drc
     - 36 markers of M6.W.2 and 2 of V7.M7.EN.1 in the 320 windows drawn. The M6 shapes are the pads of the
       M5 to M8 via stacks over the tiles (for example VSS at x = 230.34 to 230.39 um, y = 119.54 to 121.08 um):
       the tiles' macro grid builds full-height stacks, while the top grid limits its own to two rows of cuts.

The ``levels`` check failed too: the tile's own report named the top's RTL files among its inputs, since the
tile is tested by the top's bench, and they had changed since run tile-r4. The tile's whole sign-off then ran again
on the present RTL, with the same layout, and passed (``SIGNOFF PASS fec_tile: 27 passed``, its figures within 2%
of run tile-r4's), so a new run of the top would find a current tile report.

Own checks on the final netlist
-------------------------------

::

    check_clamps: PASS
    check_slvt: PASS (SLVT 3.33% of 64136 instances, limit 25%)
    RESET_X PASS (build/fec_top/results/asap7/fec_top/base/6_final.v)
    scan_shift: 27 chains, 26890 flops, longest 1042, shifting 1106 bits, seed 1
    scan_shift: the capture changed 8898 flops; every chain length matches its file
    SCAN_SHIFT PASS (fec_top, build/signoff/fec_top/layout/final.v)
    POWER_CYCLE FAIL: rx_* and axi_* unknown from cycle 24, the first cycle checked after reset
    axi_skew: core_clk to axi_clk at SS: 34 pairs, worst -53.1 ps; axi_clk to core_clk at SS: 32 pairs, worst
    47.8 ps; core_clk to axi_clk at FF: 34 pairs, worst -19.7 ps; axi_clk to core_clk at FF: 32 pairs, worst 15.9 ps
    AXI_SKEW FAIL
    ir_maps: fec_top VDD: worst static drop 14.30 mV (2.04% of 0.7 V) at (371.25, 20.25) um

The power-cycle test failed twice in the same way on this netlist, while run top-r3's netlist passed. A copy of
the testbench with more ``$display`` arguments in its check block, built from the same files, passed the whole run
on the same netlist (540 beats sent, 239 checked, every always-on flop known at the end). The outcome therefore
depends on the simulator in a way that is not understood yet, and the failure stays listed. The run's SDF messages
about names not found come from Icarus looking up each escaped name piece by piece before it annotates the whole
name (see ``tests/reset_x/run.sh``), so they alone do not explain it. No waveform of the failure was read.

The cause was found after this run. The outputs were never unknown. Icarus 13's ``$isunknown``, given a
concatenation whose width is not a multiple of 32 (3,729 bits for ``rx_*``, 41 for ``axi_*``), also tests the
padding bits above it, which hold whatever an earlier system call left in a shared buffer. Any change to the
build or to other system calls could flip the outcome. The bench now tests ``^(...) === 1'bx`` instead, and with
that it passes on this run's netlist (540 beats sent, 239 checked, none of 10,458 always-on flops unknown, 479 s),
also with the extra ``$display`` arguments. It still fails on its clamp-removed case and on a netlist copy with two
output buffers fed from an undriven net.

``scripts/flat_timing.tcl`` on the sign-off netlists and parasitics of both levels::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold
    func     SS        -152.4   -34978.4     -60.0    -1423.7      -152.4      115.5       -19.9       90.4
    shift    SS         810.7        0.0     -79.6    -2798.1      5798.1       52.4      7191.0       90.4
    func     FF         124.4        0.0    -113.4   -10781.0       222.5       27.3       400.3       40.8
    shift    FF         848.9        0.0     -75.3   -21101.0      6422.9        3.6      7414.1       40.8
    FLAT_TIMING FAIL

The worst setup path is new, and this run's RTL change made it. It starts at a module's valid flag, which now masks
512 outputs spread over all eight tiles, since every tile takes a share of every module. Its buffer tree reaches
tile 0 from module 5 with a slew of 457 ps, and inside the tile the path passes the tile's own hold cell on
``in_data`` (252 ps at SS)::

    u_beat_in.module_slice[5].slice_valid$_SDFFE_PN0P_/CLK    905.4
    place21158/Y (BUFx5_ASAP7_75t_L)                          1091.1   69.4 fF
    _36943_/Y (NOR2x2_ASAP7_75t_R)                            1291.5
    u_tile0/hold1750/Y (HB4xp67_ASAP7_75t_R)                  1733.7
    u_tile0/received_q[186]$_DFF_P_/D                         1780.8
    slack (VIOLATED)                                          -152.4

At the tree, with the tiles timed by their Liberty views and placement parasitics, these paths stood at -7.4 ps at
worst, and the flat timing shows the full miss. A copy of each module's flag beside each tile, so that each drives the 64 ANDs of its own
share, would keep the mask local.

The IR maps in ``runs/img/ir_VDD.png`` and ``runs/img/ir_VDD_FEC.png`` are this run's. The pictures of this run are ``runs/img/fec_top_r4_cts.png`` (after the tree) and ``runs/img/fec_top_r4_final.png``.

Next
----

* Hold at the inputs. The beat registers and AXI registers need 50 to 120 ps of hold delay at FF, and the HB cells
  that repair uses for it take three to five times as long at SS. A shorter core tree (839 ps mean at SS) would
  shrink the derates on both sides, and the AXI inputs may need a register stage of their own.
* Port skew. The leaf nets of the core tree spread over about 130 ps. Leaf balancing needs steps finer than one
  BUFx4 (62 ps), for example a smaller cell or a resized leaf driver.
* Grid. Limit the tiles' M5 to M8 stacks to two rows of cuts, as the top grid does, which removes the M6.W.2 and
  V7.M7.EN.1 markers and lets every strap keep its stacks for the VSS and VDD_FEC drop.
* Port buffers on ``scan_in``, ``scan_mode`` and ``scan_en`` by ``insert_buffer``, since the flow's port
  buffering skips inputs under case analysis.
* The module valid flags, one copy beside each tile (see the flat timing above). RTL freeze waits for this change.
