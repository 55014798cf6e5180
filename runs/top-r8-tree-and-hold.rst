==============================================
Run top-r8: tree fixes, endpoint hold and ECO
==============================================

Run top-r8 took the top from synthesis towards the GDS in a worktree on a branch whose flow files equal those of
commit 15055e2 up to routing (the two later fixes to ``hold_cells.tcl``, be19113 and 423dd4e, came after its tree
stage) and of commit 28369cd for the ECO, with a local guard for an empty hold list. It used the tile of run top-r6,
which had signed off. Before it, four tree-stage trials (c1 to c4 below) ran on run top-r7's
placement, each with the tree scripts of the step named, so that only the tree and its repair changed between
them.

Causes found on run top-r7
==========================

- The trunk's last stage, the root, was placed on the stage before it, 80 um west of the middle of the tile
  row. The loop that spaces the stages compared the remaining length with the last span's length, and the
  rounding left the root with the previous point. Clock net repair then bridged the gap with two buffers, the
  east half of the tree was reached about 100 ps after the west half, and the west beat gates needed 8 to 10
  delay stages where the east ones needed 5 or 6. Those chains are twice as slow at SS as at FF, which gave the
  beat bank 71.6 ps of spread at FF.
- The root drove seven loads over about 450 um of wire (72 fF) and reached the east tile branch with 132 ps of
  slew.
- The tree script named every new net after its buffer. Sign-off's extraction wrote such a net's nodes as
  NET:INDEX, which the SPEF reader took for pins of the buffer, so 728 clock nets lost their parasitics, and
  Yosys refused the final netlist (see the sign-off section of the record of run top-r7).
- The stock hold repair judges the setup cost of a buffer by its delay at the hold corner. An HB4 cell adds
  43.8 ps at FF and 95.4 ps at SS, and the repair put two of them on PHY inputs that needed one::

      hold28699/Y (HB4xp67)   131.99   hold slack with both cells: FF +64.9 ps, SS +153.9 ps
      hold28700/Y (HB4xp67)   124.44   setup slack at SS: -17.6 ps

Changes
=======

- ``clock_tree.tcl``: the root at the end of the trunk, nets named ``BUFFER_net``, tile branches straight from the
  root, a hub beside the root for the beat halves and the north branch, beat quarters that share one delay chain,
  BUFx4 trims per beat gate within a quarter, and each tap on a feeder beside its point of the tree's top.
- ``hold_cells.tcl`` (new), run in ``post_cts.tcl`` ahead of the stock hold repair: every PHY input, then every
  other endpoint that misses hold, gets the one- or two-cell delay chain that leaves the most slack over hold at
  SS and FF (with the flow's 10 ps margin) and setup at SS. The cell delays are measured on the design::

      PHY hold: HB2xp67 adds 23.2 ps at FF and 51.4 ps at SS, costs 51.4 ps of setup
      PHY hold: HB4xp67 adds 43.8 ps at FF and 95.4 ps at SS, costs 95.6 ps of setup
      PHY hold: 4232 endpoints, 7565 delay cells, 0 without room for hold and setup

- ``eco.tcl``: each wire is copied before extraction and put back after it, only the touched nets keep their
  guides, hold misses get endpoint cells on the extracted wires, unchanged cells stay locked while the new ones
  are legalised, and detailed routing runs only when a net changed.
- ``pre_global_route.tcl``: repair at global route aims 30% under the slew limit, since run top-r7's sign-off
  found 42 long-net pins up to 0.357 ns where that repair had aimed 20% under 0.32 ns.

Tree-stage trials
=================

All on run top-r7's placement, from ``cts_report.tcl`` on placement parasitics. c1 fixed the root and shared
one chain per beat quarter, c2 added the hub, feeders, trims and a 40 ps lead of the beat quarters over the
other sinks, c3 dropped the lead and added the PHY hold cells, and c4 added the hold cells at the other
endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-r7
     - c1
     - c2
     - c3
     - c4
   * - latest sinks at SS
     - 919.9 ps (tile 7)
     - 887.4 ps (tile 7)
     - 839.4 ps (lane tap)
     - 839.4 ps
     - 839.4 ps
   * - beat registers at SS, spread
     - 48.6 ps
     - 68.4 ps
     - 88.0 ps
     - 70.1 ps
     - 70.7 ps
   * - port registers, worst offset at SS and FF
     - 25.2 and 43.7 ps
     - 39.2 and 39.2 ps
     - 59.6 and 46.5 ps (179 over)
     - 35.6 and 32.1 ps
     - 35.7 and 32.4 ps
   * - setup WNS and TNS at SS
     - -30.0 ps, -17,145 ps
     - -34.3 ps, -27,625 ps
     - -33.7 ps, -3,062 ps
     - -44.6 ps, -149.8 ps
     - -64.2 ps, -251.3 ps
   * - hold WNS at FF and SS
     - -52.8 and -83.1 ps
     - -43.9 and -63.2 ps
     - -13.6 and -59.3 ps
     - -13.6 and +1.7 ps
     - -13.6 and +0.8 ps

The 40 ps lead of c2 moved the hold window of the PHY inputs onto what their wires give, but it pushed beat
registers 59.6 ps from the mean, over the 44 ps that the plan allows, so c3 removed it and sized the PHY delays
instead. Every PHY input then meets hold at both corners by 10 ps, and what is left at the tree stage is::

    u_axi.core_accepting/D     setup -64.2 ps at SS   (core_clk to axi_clk, HB4 and HB2 on the path)
    u_beat_in.module_slice[0].group[5].u_clock_gate.u_icg/ENA   setup -14.4 ps at SS
    u_csr.word[0]/D            hold -13.6 ps at FF

In c4 the other endpoints' cells took setup below zero on 25 AXI crossings where no chain fits the window, so the
cells are now used only where setup stays positive, and the stock repair is left with those endpoints. That
version is what run top-r8 ran. The beat bank's spread of about 70 ps at SS comes from the gates of modules 0
to 2, whose registers spread 24 to 39 ps under one gate, and from BUFx4 trims of about 30 ps.

A fifth trial (c5) gave the leaf trees a buffer every 40 um of wire. It cut the beat bank's spread at SS from
70.7 to 49.1 ps but raised it at FF from 53.1 to 62.9 ps, and the beat gates' enables lost 17 ps (-31.5 ps),
since the path from a gate to its registers grew. It was not adopted. That path is the cause of the enable
misses: in run top-r8 a gate's clock pin leads its registers by 176 ps at SS, of which the gate takes 38 ps and
the leaf tree's first buffer drives 49.6 fF of wire to eight leaf buffers, which then see 91 ps of slew. A probe on
run top-r8's tree-stage database (in memory, not saved) took that first buffer out and let an ICGx4 drive the
eight leaves: the enables got worse (-71.0 ps, 46 of 64 negative against -16.6 ps, 11 of 64), since the larger
gates load the ``phy_valid`` nets and their own clock nets.

Tile tree trial
===============

A shallower tile tree was tried in a separate worktree: each clock gate at the centroid of its registers and
swapped to its LVT twin, one BUFx16f at the pin, a repeater for the north gates, a south buffer for the input
groups, and the builder only below the gates. On the tile's tree-stage database it gave a mean register arrival
of 167.7 ps at SS (296.8 before) and 100.9 ps at FF, and the views' clock-path midpoint fell from 249.4 to
142.9 ps at SS. Sign-off of timing alone on its routed database failed hold in shift mode at the beat inputs
(-5.6 ps at SS, -9.7 ps at TT, -9.5 ps at FF), because the flow repairs func mode only and the early input
groups lose the 30 ps minimum input delay of func mode in shift, and its own tree nets hit the same naming
defect. Since the top's latest sinks are now the lane counters and not the tiles, the trial was not adopted.

ECO on the tile
===============

The ECO's routing was tried on the tile's routed database with 23 inserted buffers (46 touched nets). Extraction
had rewritten all 11,320 wires in place (each wire's order flag set, the router's patches dropped), which
``drt::check_drc`` showed as 63,822 or more violations before routing started, against 134 on the routed input.
With the wires copied and put back, and guides kept only on the touched nets, the router read 519 guides in place
of 95,130 and its passes ended at 185, 107, 105 and 105 violations, with 39 of 11,297 untouched wires changed.

The 105 were M1 and M2 spacing between the supply rails and kept clock nets that carry the tree's double-spacing
rule (103), and two M2 shorts where kept M2 wires ran over new buffers' pins. The ECO now clears the rule on the
kept nets for its route and puts it back after, and routes again every kept net whose M1 or M2 wire crosses a new
or changed cell. The committed script, with the tile's SDC and the same 23 buffers as its only changes, then
stopped with STA-0511 because the tile had no hold miss and the endpoint list was empty; with a guard for that
(now in ``hold_cells.tcl``) it ran to the end::

    ECO: 45 kept nets cross a new or changed cell on M1 or M2
    ECO: 91 nets routed again
    ECO: NDR cleared on 39 kept nets
    Number of guides:     1876
    violations by pass: 451, 7, 1, 0
    ECO: detailed route changed 40 of 11252 wires it was not asked to route
    ECO after: 0 slew and 0 capacitance misses, setup WNS 15.4 ps, hold WNS 4.2 ps

The 40 changed wires are the 39 clock nets, whose wire records lost their rule entries (their points and vias are
the same), and one net with one added patch. The hold cells of the ECO have not yet run on any routed database,
and sign-off has not read the tile's ECO result.

Run top-r8
==========

Run top-r8 placed the top afresh (42,123 cells at synthesis) and built the tree with the scripts of the last
trial. Its tree stage, on placement parasitics::

    latest registers at 838.6 ps at SS, below core_clock_lane_tap
    PHY hold: 4232 endpoints, 7569 delay cells, 0 without room for hold and setup
    Other hold: 1449 endpoints, 2852 delay cells, 24 without room for hold and setup
    slow core_clk: port registers up to 35.1 ps from the mean, 0 over 44.4 ps
    fast core_clk: port registers up to 32.7 ps from the mean, 0 over 44.4 ps
    worst clock pin slew 52.7 ps
    slow max: worst slack -32.2 ps     (u_axi.rvalid, an AXI crossing)
    fast min: worst slack -3.2 ps      (u_csr.word[0])
    slow min: worst slack +3.1 ps
    setup TNS -151.4 ps, hold TNS -4.0 ps

The endpoint cells of this run still kept the last of several path groups' slacks at an endpoint rather than the
worst, which was fixed after its tree stage had run (commit be19113).

Global route took 12.2 minutes with no overflow (1,471,527 um). Its repair, aiming 30% under the slew limit,
found 367 slew misses and put 704 buffers on 364 nets, and setup repair left two endpoints::

    final | ... | WNS -5.692 | ... | 2 | u_beat_in.module_slice[0].group[5].u_clock_gate.u_icg/ENA

Flat timing (``scripts/flat_timing.tcl``) ran on the global-route database with the tile's final database, both
on placement estimates, every loaded net now with an estimate (the tree's nets no longer clash with their
buffers' names)::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold  no RC
    func     SS         -36.2     -959.0     -16.0      -35.5       -18.6      128.0       -12.5      111.5      0
    shift    SS         721.4        0.0     -16.0      -35.5      6425.7      128.0      7121.0      111.5      0
    func     FF         142.7        0.0     -17.7     -162.9       387.4       36.8       389.6       20.2      0
    shift    FF         802.4        0.0     -19.6     -187.0      7047.2       36.8      7465.2       20.2      0

Against run top-r7 at the same stage (setup -148.7 ps at SS, of it -68.8 ps into the tiles, and hold -129.8 ps
at FF), the miss into the tiles is 50 ps smaller and the hold miss about 110 ps smaller. The worst setup path is
``phy_valid[0]`` to the enable of a beat clock gate (-36.2 ps, -5.7 ps in the top's own timing on the tile's
views), and the worst hold path runs along a scan chain between beat registers of modules 1 and 4 (-17.7 ps at
FF).

Detailed routing started on fifteen threads at 15:43 and was still running when this record was written
(18:17), two passes longer than run top-r7's took to converge::

    pass      0       1      2     3     4     5     6     7
    top-r8  28504   9726   8848   983   288   155   143    77
    top-r7  28131   9068   7826   458   ...                 0 (in the eighth)

    Total wire length = 1341211 um (after pass 6; run top-r7 ended at 1,335,019 um)
    Total number of vias = 974431

A script left in the run's folder starts the ECO and final stages when routing ends. No ECO, GDS, routed timing or
sign-off of run top-r8 had been read at this point.

Next
====

- Run top-r8's routed database stays in its build folder. Its ECO, final and sign-off stages take about two and a
  half hours, and they show whether the tree's net names, the endpoint cells and the new grid pass sign-off.
- The beat gates' enables: a faster leaf tree under each gate, since the gate leads its registers by 176 ps.
- A release run must start at the beginning of a session: it takes about six hours from a clean checkout.
