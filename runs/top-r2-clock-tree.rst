fec_top run 2: placement on the routed tile, the clock trees and the clock-gate enables
======================================================================================

The top was rebuilt from synthesis on the routed tile's views (``make tile-abstract TILE_ABSTRACT_FROM=final``, one
corner a session, with no driving cell on the tile's clock port). The flow now reads ``flow/fec_top/flow.sdc``, which
frees ``scan_en`` and leaves its setup to the ``shift`` mode. In run 1 the placer had budgeted ``scan_en`` as a
``core_clk`` input and built a 10,000-pin tree in 140 ps for it, which cost the rest of the placement. Global routing
had also been run again on run 1's placement with a layer adjustment of 0.10 on M2 to M7 in place of the platform's
0.25. It left no overflow after two rip-up rounds (7 minutes, 1,349,598 um of wire), against 289 after ten rounds
before, so ``flow/fec_top/pre_global_route.tcl`` now sets it for the routing stage.

.. list-table::
   :header-rows: 1

   * - placed figure (SS, placement parasitics, ideal clocks)
     - run 1, last round
     - run 2
   * - setup WNS, all paths
     - -26.3 ps
     - -17.3 ps
   * - setup TNS
     - -78.5 ps
     - -65.8 ps
   * - top own, register to register
     - -1.4 ps
     - -3.4 ps
   * - top to tile inputs (R11)
     - +143.1 ps
     - +168.9 ps
   * - tile outputs to top
     - +704.5 ps (placed tile's views)
     - +11.7 ps (routed tile's views)
   * - hold WNS at FF, before any hold repair
     - -145.0 ps
     - -144.0 ps
   * - own cells, SLVT share
     - 55,714, 0.46%
     - 56,930, 0.30%

Clock trees
-----------

``clock_tree_synthesis`` put the eight tile clock gates, the 144 register clock gates and the tiles on one tree of 152
sinks and the 517 free registers on another, and gave each gated net a tree of its own. Its latency balancer then
inserted 67 BUFx24 delay buffers on ``core_clk``. Mean arrivals at SS (at FF in brackets), measured on the tree
before any repair, midway between early and late:

::

    free registers                 553 sinks   898 ps (520)
    stream registers, per gate     482-493     832-864 ps, gates at 674-704 ps
    beat registers, per gate       528-538     838-851 ps, gates at 632-667 ps
    lane counters, per gate        16          833-890 ps, gates at 738-791 ps
    tile clock pins                8           615-640 ps (349-369)

The tiles' pins thus lead the top's registers by about the tile's own insertion delay (221 ps at SS, 130 at FF),
as the tile views ask. The axi_clk tree, built apart, reached its registers about 615 ps (377 at FF) ahead of the
core registers at the crossings. ``flow/fec_top/post_cts.tcl`` closes that gap with a chain after the axi_clk mux.
A first version used BUFx24 stages alone, which are only 1.3 times as slow at SS as at FF because the wire dominates,
against 1.6 for the core tree, and left +42 ps at SS and -39 ps at FF. The chain now mixes BUFx2 stages at the mux,
2.6 times as slow at SS, with BUFx24 stages that each drive a wire of about 160 um. The log of this run:

::

    [INFO FLW-0703] axi_clk balance: a BUFx2 stage gives 29.2 ps at SS and 11.3 at FF, a BUFx24 stage 99.0 and
                    68.7, so 5.45 and 4.60 of them, 5 and 5
    [INFO FLW-0701] axi_clk balance, 10 stages: core_clk later by slow 15.9 ps, fast -16.1 ps
    [INFO FLW-0704] axi_clk balance: reach 164.4 um, SS and FF gaps add up to -0.2 ps

The rounding of the BUFx2 count leaves 16 ps at each corner, which is inside the 30 ps limit of
``scripts/axi_skew.tcl`` only if the spread of each tree at the crossing registers is small. That script has not run
on this tree.

Clock-gate enables
------------------

Timing repair after the tree started at -428 ps and 4,371 failing endpoints, and after 180 rounds (about ten
minutes) it still stood at -348 ps, so the run was stopped. The worst endpoints, before repair:

::

    END      8   -428.5 u_beat_in.module_slice[*].u_clock_gate.u_icg/ENA
    END      8   -302.3 u_stream.tile[*].u_clock_gate.u_icg/ENA
    END      1   -267.6 u_tile_clk_gate7.u_icg/ENA
    END   3327   -151.4 u_beat_in.module_slice[*].slice_data[*]
    END    127   -147.1 u_counters.lane[*].u_clock_gate.u_icg/ENA
    END    438   -127.4 u_stream.tile[*].data[*]
    END    322    -66.5 u_counters.lane[*].count[*]

Every clock gate sits ahead of its registers by the latency of its own tree, 160 to 220 ps for 500 registers, while
the logic that drives its enable was placed against an ideal clock. The three worst classes differ in cause:

* Beat gates. The enable is the OR of the eight ``phy_valid`` bits, which arrive 400 ps after the mean register
  clock. The gate is clocked 213 ps before that mean and needs about 90 ps of setup with a slow enable edge, which
  leaves under 200 ps for the OR tree across the south band. Placement built it in 447 ps.
* Stream gates. The enable comes from the sequencer's clamp registers through the valid clamps of all eight tiles,
  about 800 ps of logic, and the gate is clocked 365 ps before the register that launches it.
* Tile clock gates. ``u_seq.tile_clk_en`` sits on the free registers' tree at 987 ps, while the gates it enables sit
  on the tiles' tree about 500 ps earlier.

None of these can be mended by sizing, so the setup repair after the tree is now bounded to 300 rounds and hold
repair runs in full. The fixes need design changes: the tile gates' enable register clocked from the tiles' branch,
a stream enable formed a cycle earlier from registered valids, and smaller beat gate groups with a faster OR tree.
These are open, and ``signoff/pending`` lists the resulting slack misses.

The delays of this section come from ``report_checks`` on the tree before repair, on a copy of this run's placed
database with the same clock-tree step. The run's database after repair was not kept.
