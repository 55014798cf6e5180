=================================================
Run top-r6: the closure changes at the tree stage
=================================================

Run top-r6 built the tile again to sign-off and took the top from synthesis to global route on commits be862e5 to
5b99c6d, with the build in a worktree so that the scripts could not change under it. It carried the first round of
closure changes from run top-r5's reports. The top was stopped in the timing repair of global route, before
detailed routing, because setup and hold were far from met. Its reports set the changes of run top-r7.

Changes
=======

- The OR of the eight ``phy_valid`` pins moved behind the flag registers. Each tile's ``in_valid`` is now the OR of
  its own eight flag copies after edge 1, ANDed with a copy of ``accept`` beside it, and the tile gives ``in_valid``
  the data's 550 ps budget. The tile has one input clock gate per 64 input registers.
- The tile's minimum input delay on ``in_data`` and ``in_valid`` is 30 ps. Run top-r5's arrivals at the tile pins
  at FF were at least 15 ps after the mean, and 3,986 of 4,104 at least 30 ps after it.
- The tile views give every input the kit's 320 ps slew limit and are characterised at 100 ps edges (60 ps at
  ``clk``), and each tile clock gate is placed at its tile's clock pin.
- ``axi_clk`` has a fixed 75 ps source latency with 102 ps and 83 ps of inter-clock uncertainty.
- Early-clocked enable registers end their scan chains, the clock muxes are held at their pins before the tree,
  global route is resistance-aware, and a routed ECO stage repairs slew on extracted wires.

Tile
====

The tile met every sign-off check but the record of its figures, since its power rose from 7.97 to 8.35 mW with
the eight input gates. Sign-off again with ``--record`` (commit e22c04f, same layout) gave SIGNOFF PASS with 27
checks passed, and ``runs/signoff.csv`` holds its figures. Sign-off of ``fec_tile`` on this run:

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-r4
     - this run
   * - setup slack at SS
     - +20.5 ps
     - +13.1 ps (``tile_id[1]`` to ``lane_q[3]``)
   * - hold slack at FF
     - +11.2 ps
     - +8.7 ps (shift), +11.0 ps (func)
   * - ``in_valid`` to the input clock gates at SS
     - not timed at 550 ps
     - +16.7 ps at the tree stage
   * - hold buffers
     - 586 (547 HB4 on the beat inputs)
     - 2 inserted at the tree stage
   * - static drop
     - 0.157%
     - 0.178% on VDD, 0.156% on VSS
   * - synthesis cells
     - 9,216
     - 9,237

Top at the tree stage
=====================

Synthesis gave 42,296 own cells (42,504 in run top-r5). Placement met setup with ideal clocks (WNS +0.4 ps). After
the tree the report read, on placement parasitics::

    slow core_clk   10477 pins  min 492.6  mean 834.1  max 929.4 ps
    fast core_clk   10477 pins  min 313.0  mean 494.6  max 559.3 ps
    slow max: worst slack -87.8 ps      setup TNS -8606.9 ps
    fast min: worst slack -47.1 ps      hold TNS -6653.6 ps

Holding the muxes at their pins brought the mean arrival at SS only from 858 to 834 ps. The failing endpoints fell
into these groups (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
     - cause
   * - beat module clock gates, ``phy_valid`` to ``ENA``
     - 3
     - -87.8 setup
     - one gate for 512 registers sits about 320 ps ahead of them on the tree
   * - beat registers ``slice_data``
     - 454 setup, 828 hold
     - -85.6 setup, -26.1 hold
     - registers up to about 100 ps from the mean arrival, so the 400 ps PHY budget does not fit
   * - ``u_csr`` registers from ``u_axi``
     - 26
     - -70.8 setup
     - AXI-to-core paths with the AXI sinks 75 ps late (below)
   * - ``u_axi.axi_rdata`` and AXI control
     - 28 hold
     - -47.1 hold
     - the balance lined up the trees without ``axi_clk``'s 75 ps source latency

Global route took 10.5 minutes with resistance-aware layers and ended with no overflow (1,374,122 um of wire).
Repair on its parasitics then read setup WNS -67.4 ps and TNS -73,342 ps over 1,580 endpoints, and the run was
stopped there.

Carried into run top-r7
=======================

- One clock gate per 64 beat registers, each ``phy_valid`` pin in the middle of its module.
- The ``axi_clk`` balance counts the source latency, so both clocks' sinks meet at the window's centre.
- The grid from the drop analysis of run top-r5's database (1.92 um mesh straps, two cut columns in the top's
  stacks, four rows in the tiles' stacks), which read 1.83% on VDD_FEC and 1.53% on VDD there.
- The routed ECO reads its extracted wires back as SPEF. Without that, timing saw none of them, and the 73 slew
  misses that sign-off counts on run top-r5 read as 0. On run top-r5's database the repair left 16 of them on
  estimated wires. Its hold repair ran past 1,300 rounds there without inserting a buffer and was left out.

Not done
========

The designed ``core_clk`` tree was not ready for this run, so the beat registers' spread is the tree builder's. No
detailed route, sign-off or flat timing of the top was run.
