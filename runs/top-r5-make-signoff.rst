fec_top run 5: make signoff from a clean checkout
=================================================

This is the first run of ``make signoff`` from start to end. It cloned commit 49ff71c into an empty folder and
built the tile and then the top from synthesis to GDS, ran the whole sign-off at both levels with ``--record``,
and then ran the project's own checks on the final netlists (``make signoff SIGNOFF_ARGS=--record``, 299
minutes on 15 cores). The RTL is that of the freeze (see the README).

Changes from run top-r4
-----------------------

* RTL. Each beat module's valid flag is held in eight copies, one for each tile's 64-bit share of the module.
  In run top-r4 the single flag drove 512 ANDs spread over the whole tile row, and flat timing missed setup by
  152 ps on its buffer tree.
* Grid. The tiles' M5 to M8 stacks are two cuts tall under every M8 strap, as in the top grid. Full-height stacks
  left M6 pads taller than the deck's 640 nm maximum (M6.W.2) and were kept only under every third strap, which
  raised the tiles' drop.
* Port buffers. ``flow/fec_top/port_buffers.tcl`` gives the ports that the flow's port buffering skips (constant
  under case analysis) a buffer of their own: 16 ``scan_in``, 27 ``scan_out``, ``scan_mode`` and ``scan_en``.
* Slew margin. Repair aims 20% under the slew limit (``SLEW_MARGIN``), since routed nets of run top-r4 reached
  0.45 ns where global-route repair had left them within 0.32 ns.
* ``scripts/signoff.sh`` runs the own checks side by side once the top's sign-off is done.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile, synthesis to GDS, and its views
     - 27 minutes
     - the tile's RTL and flow are those of run tile-r4, and its sign-off figures match within 0.01%
   * - tile sign-off, beside the top's layout
     - 9 minutes
     - SIGNOFF PASS, 26 passed, setup +20.5 ps at SS and hold +11.2 ps at FF as before
   * - top, synthesis to GDS
     - 171 minutes
     - 42,504 own cells at synthesis, 65,424 placed instances; 0 global-route overflow (1,373,441 um); 0
       detailed-route violations (1,247,468 um, 101 minutes on eight threads)
   * - top sign-off
     - 73 minutes
     - SIGNOFF FAIL, 24 passed; DRC failed only on its stale pending row, since no marker remains (below)
   * - own checks, side by side
     - 28 minutes (the top's scan shift is the longest)
     - 14 of 17 steps passed; signoff-top, axi-skew and flat-timing failed

The tree report of this run (placement parasitics, after repair)::

    slow core_clk           10469 pins  min   527.9  mean   858.2  max   944.2 ps
    fast core_clk           10469 pins  min   312.1  mean   490.3  max   554.2 ps
    slow tile_clk_pins          8 pins  min   620.1  mean   652.3  max   682.5 ps
    slow max: worst slack -114.467102 ps
    fast min: worst slack -126.608948 ps

The pictures of this run are ``runs/img/fec_top_r5_cts.png`` (after the tree) and ``runs/img/fec_top_r5_final.png``,
and the drop maps ``runs/img/ir_VDD.png`` and ``runs/img/ir_VDD_FEC.png`` are this run's.

Sign-off
--------

Against run top-r4, DRC now passes (no marker beyond a stock block's), every port has its buffer, VSS passes the
drop limit and the slew misses fell from 868 pins to 73. Equivalence, the RTL check, gate-level simulation,
crossings, LVS, routing, the grid and the function checks pass as before.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-r4
     - run top-r5
   * - setup WNS at SS (endpoints)
     - -124.4 ps (606)
     - -145.0 ps (310)
   * - hold WNS at SS, at FF (endpoints at FF)
     - -61.6 ps, -113.4 ps (899)
     - -125.8 ps, -117.6 ps (972)
   * - static drop on VDD, VDD_FEC, VSS (limit 2.1%)
     - 2.04%, 2.53%, 2.99%
     - 2.15%, 2.28%, 1.98%
   * - DRC markers in the windows drawn
     - 38
     - 0
   * - ports without a buffer
     - 41
     - 0
   * - pins over the slew limit at SS
     - 868
     - 73
   * - port registers from the mean arrival at SS (limit 44 ps)
     - 88 ps (346 over)
     - 86 ps (2,737 over)
   * - own cells at synthesis, placed instances
     - 42,365, 64,136
     - 42,504, 65,424

The worst setup path now runs from ``phy_valid[7]`` through the OR of all eight ``phy_valid`` bits to the tiles'
``in_valid`` registers (``any_valid && accept``), a wire along the whole tile row::

    phy_valid[7] (in)                          1308.5
    _43044_/Y (OR4x2_ASAP7_75t_SL)             1431.1
    _43046_/Y (OR2x6_ASAP7_75t_SL)             1525.1
    _43049_/Y (NOR2x2_ASAP7_75t_SL)            1635.2
    u_beat_in.valid_copy[7].held$_DFF_P_/D     1783.0
    data required time                         1638.0
    slack (VIOLATED)                           -145.0

The worst hold at SS is the scan path from each tile's clock enable register, which sits on the gate's early
branch about 300 ps ahead, to the scan input of its relay register. Sign-off times the scan input in every mode.
The AXI inputs keep their hold miss at FF (see Next).

Flat timing and own checks
--------------------------

``scripts/flat_timing.tcl`` on the sign-off netlists and parasitics of both levels::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold
    func     SS        -180.7   -28425.3    -125.8     -880.2      -180.7      135.3       -29.4      112.1
    shift    SS         800.6        0.0    -125.8    -2839.5      5731.6       85.2      7072.4      112.1
    func     FF          61.4        0.0    -117.6   -13994.8       204.3       46.2       337.6       31.4
    shift    FF         844.6        0.0    -100.6   -22107.2      6378.6       46.2      7416.9       31.4
    FLAT_TIMING FAIL

The worst path into the tiles now starts at a flag copy, ``module_slice[7].flag_copy[0]``, and reaches tile 0 on a
deinterleave wire from module 7's end of the tile row. A BUFx2 drives that wire (58 fF) with 387 ps of slew, the
slew at the tile pin is 636 ps, and the tile's own hold cell on ``in_data`` then takes 265 ps at SS. The flag
copies removed the 512-load tree of run top-r4, but the wire from the mask to the tile still crosses most of the
row, so it needs a stronger driver::

    u_beat_in.module_slice[7].flag_copy[0].held/QN    1034.3
    _36812_/Y (NOR2x2_ASAP7_75t_R)                    1169.3
    place18633/Y (BUFx2_ASAP7_75t_L)                  1254.6   58.1 fF, slew 386.7
    u_tile0/hold1753/A (HB4xp67_ASAP7_75t_R)          1445.6   slew 636.4
    u_tile0/received_q[232]$_DFF_P_/D                 1756.6
    slack (VIOLATED)                                  -180.7

The own checks of ``make signoff``::

    PASS clamps, slvt-tile (0% SLVT), slvt-top (3.98% of 65,424), floorplan-tile, floorplan-top, ir-maps
    PASS scan-shift-tile (2 chains, 2,054 flops)
    PASS scan-shift-top (27 chains, 26,946 flops, longest 1,047; the capture changed 9,015 flops)
    PASS reset-x
    PASS power-cycle (540 beats sent, 239 checked, none of 10,514 always-on flops unknown)
    FAIL axi-skew: the crossing registers differ by up to 63.9 ps at SS and 40.9 ps at FF against 30 ps
    FAIL flat-timing

The power-cycle step ran the bench of commit 49ff71c, which still used ``$isunknown``, and it passed. The
corrected bench (see run top-r4's record) also passed on this netlist, in a run of its own (8 minutes).

Trials at the tree
------------------

Three trials ran the tree stage again on run top-r4's placed database, each changing one step, and were judged
by the flow's own tree report (placement parasitics). Each was a one-off edit of ``pre_cts.tcl`` or
``post_cts.tcl`` in a scratch folder, and none of them is in this run's flow or in the repository.

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk mean arrival, SS and FF
     - setup WNS, TNS at SS
     - hold WNS at FF and SS
   * - the flow as in run top-r4
     - 839.5 and 479.0 ps
     - -121.7 ps, -18,401 ps
     - -117.9 and -55.8 ps
   * - hold repair without the HB delay cells
     - 839.5 and 479.0 ps
     - -120.0 ps, -972 ps
     - -175.2 and -229.2 ps (12,974 buffers)
   * - clock muxes held at their pins
     - 773.7 and 460.3 ps
     - -104.9 ps, -11,421 ps
     - -109.1 and -55.2 ps

* Without the HB cells, hold repair with BUFx2 chains leaves the beat registers' setup almost whole (one endpoint
  misses) but stops short on hold. It stalls on the scan input of each tile's relay register, whose chain
  predecessor is the enable register on the tile gate's early branch, about 300 ps ahead. Allowing more buffers
  (``-max_buffer_percent 50``) changed nothing, and with the muxes also held at their pins (below) hold repair
  stopped at its buffer limit (RSZ-0060). A chain order that never follows an early-clocked register with
  a late one would remove that stall.
* The tree builder moves each clock mux from its pin towards the tree's root, 264 um into the die for
  ``core_clk``, and the port's net is then buffered with BUFx6f cells as a signal. Held at their pins (placement
  status FIRM before the tree), the muxes drive the tree's own buffers, the mean arrival drops by 66 ps at SS,
  and the derate charged on every port path shrinks with it. Setup TNS fell by 38% and hold TNS by 25%. This is
  the first change for the next run.

Next
----

* Clock muxes at their pins (trial above): the first change for the next run.
* AXI inputs. The 150 ps ``axi_clk`` source window is charged to the launch of the input delay and to the capture
  alike, in setup and in hold. Hold at FF needs about 113 ps more and setup at SS has 125 ps to give, which no
  delay cell fits (HB4xp67 is 3.6 times as slow at SS as at FF, BUFx2 about 2.5 times). Without the window the
  hold slack of run top-r4's worst AXI path would be +37 ps with no added delay. An AXI master on the same divided clock sees the same divider
  delay, so a constraint that keeps the window only between ``core_clk`` and ``axi_clk`` fits the interface
  better. The plan states the window as source latency, so this needs a review of the plan first.
* Scan order. No chain should run from a register on an early branch (the tile clock enable registers) to one on
  the main tree. Putting those eight registers last in their chains, or on a chain of their own, removes the
  300 ps hold miss and the stall of hold repair.
* The OR of the ``phy_valid`` bits feeds the tiles' ``in_valid`` registers and the flag copies' enables. Its wire
  spans the tile row within one cycle of the 400 ps input budget, so its tree needs its own placement (an OR per
  pair of modules near their pins, then a short combine), or the plan's budget needs another look.
* Flat timing: the long deinterleave wires into the tiles need stronger drivers, since a BUFx2 left a 636 ps slew
  at a tile pin, which then slows the tile's own hold cell to 265 ps.
* Port skew and the leaf spread of the core tree, as in run top-r4.
* Drop. VDD reads 2.15% at the beat registers' clock leaves near (392, 26) um and VDD_FEC 2.28% at tile 7, both
  over 2.1%. VSS passes since the tiles' stacks stand under every strap.
