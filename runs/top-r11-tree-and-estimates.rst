=========================================================================
Run top-r11: scan order, test-mode nets and wire estimates before routing
=========================================================================

Run top-r11 takes the fixes that run top-r10's record pointed at ahead of routing, on run top-r9's placement
(``fec_top place: up to date``, the tile of run top-r9). It went through the tree stage and global route and
into trials of detailed routing. It did not reach the ECO, the final stage or sign-off, so the sign-off of record
stays run top-r9's. The tree stage ran through ``make top-cts`` on four threads (CPUs 0 and 12 to 14); the
global-route and detailed-route trials are listed with their thread counts below.

Tree stage
==========

Four changes went into the tree stage (commits 116a99d, c0fd0fc and 3313e5c):

- Scan chains are ordered again by clock arrival once the tree is built (``scan_order.tcl``). Each chain keeps
  its registers, head and tail. Its registers are grouped by arrival at SS in 20 ps steps and chained from the
  latest group to the earliest, nearest neighbour first within a group, so that a hop seldom goes to a later
  register. The registers on each side of the tile row stay together, and the side that ends earlier goes last,
  since the tiles' enable registers on the early branch would otherwise start a hop of up to 360 ps across the
  row (seen in a first trial on run top-r9's tree). The chain file is written again in the new order for the shift
  simulation.
- The nets of the ``scan_mode`` tree are split into groups of at most 12 loads within 20 um, each with a BUFx6f
  (``split_nets.tcl``, shared with the ECO), before the tree's repair.
- The tile gates hang from one BUFx24 per quarter of the row, since one per half drove four gates and their
  enable registers over 150 um.
- The trunk, root and hub run 12 um below the tile row, the hub 8 um from the root, since run top-r9's VDD drop
  peaked where they sat together in the band's top row.

``4_1_cts.log`` and ``cts_report.txt``::

    [INFO FLW-0761] scan chains ordered by arrival in steps of 20 ps: 6 hops to a register over a step later,
                    the worst 42.8 ps later at SS
    [INFO FLW-0763] scan_mode tree: loads of 13 nets split among 108 BUFx6f
    [INFO FLW-0791] PHY hold: 4232 endpoints, 7652 delay cells, 5 without room for hold and setup
    [INFO FLW-0791] Other hold: 824 endpoints, 1622 delay cells, 18 without room for hold and setup
    slow core_clk: port registers up to 35.5 ps from the mean (u_beat_in.module_slice[1].slice_data[299]...), 0 over 44.4 ps
    fast core_clk: port registers up to 33.2 ps from the mean (u_beat_in.status_copy[2].held...), 0 over 44.4 ps
    worst clock pin slew 61.2 ps at u_beat_in.module_slice[1].slice_data[501]$_DFF_P_/CLK
    slow max: worst slack -33.1698 ps
    fast min: worst slack -2.983058 ps

.. list-table:: Tree stage, placement estimates
   :header-rows: 1

   * - figure
     - before
     - run top-r11
   * - delay cells for hold at scan inputs and other endpoints
     - 2,852 at 1,449 endpoints (run top-r8, same hold scripts)
     - 1,622 at 824 endpoints
   * - delay cells at the PHY inputs
     - 7,569 (run top-r8)
     - 7,652
   * - port registers from the mean arrival, SS / FF
     - 39.8 / 36.2 ps (run top-r9)
     - 35.5 / 33.2 ps
   * - worst clock pin slew at SS
     - 78.7 ps (run top-r9, a tile enable register)
     - 61.2 ps (a beat register)
   * - setup / hold WNS
     - -36.1 / +0.8 ps (run top-r9)
     - -33.2 / -3.0 ps

A trial of the ordering on run top-r9's tree database, with that tree's hold cells on the old hops taken out,
left 660 scan inputs below the 10 ps hold margin, needing 5.8 ns of delay in all (worst -50.3 ps, at a hop across
the row), where that tree had put 1,215 chains of delay cells in front of scan inputs. The PHY inputs' delay cells
did not change: each PHY path needs about 45 ps at FF against the mean arrival (``post_cts.tcl``), and that part
comes from the budget, not from the order.

The first start of the stage stopped in ``post_cts.tcl`` on a Tcl error in the new ``scan_mode`` walk (a missing
bracket, ``STA-0566``); the stage was run again after the fix. That second start, before the root moved (commit 3313e5c), ended with
1,652 delay cells at 839 other endpoints, 7,677 at the PHY inputs, 36.7 ps of spread at SS and -34.7 ps of setup;
the stage was then run a third time with the root moved, which gave the figures above. The picture of the tree
stage:

.. image:: img/fec_top_r11_cts.png

Wire estimates against extraction
=================================

Run top-r9's sign-off read setup at -97.4 ps where its global-route stage had read +0.8 ps. The estimates of run
top-r9's global-route database were compared with its sign-off extraction at SS, net by net, on the 5,792
signal nets of 50 um or more (clock nets left out; OpenROAD's ``estimate_parasitics -global_routing`` written as
SPEF, against sign-off's ``SS.spef``):

.. list-table:: Extracted against estimated, median of long nets by their main layer
   :header-rows: 1

   * - main layer
     - nets
     - wire capacitance
     - resistance
     - wire delay
   * - M2
     - 1,190
     - 1.04
     - 0.77
     - 0.94
   * - M3
     - 413
     - 1.07
     - 0.93
     - 1.22
   * - M4
     - 2,244
     - 1.19
     - 1.02
     - 1.35
   * - M6
     - 1,770
     - 1.33
     - 1.03
     - 1.60

All long nets together: capacitance 1.185 at the median (0.85 at the 10th percentile, 1.39 at the 90th). The
worst nets are single-sink deinterleave wires of 60 to 114 um on M6, with 68 to 85% of their capacitance in
coupling to their neighbours (``net20271``: 29.5 fF extracted against 18.7 estimated). Commit 58f26e7 sets M2's
resistance to 0.70 times the platform's, M4's capacitance to 1.24 and its resistance to 1.08 times, and M6's
capacitance to 1.46 times, in the global-route stage only. With these values the median long net's capacitance
read 1.005 times the estimate and its resistance 1.03. The wire delay (an Elmore delay of each SPEF's RC tree,
computed by a script of the trial, not by OpenSTA) stayed 1.21 times the estimate at the median; that was not
corrected. Only SS was compared, and coupling was taken as grounded.

Global route
============

Reserve on M2 and M3 (commit f915d09)
-------------------------------------

Run top-r9's detailed router started from 36,408 violations at 10% global usage and took 4 h 36 min. A trial on
run top-r9's tree database with half of M2 and 35% of M3 reserved routed globally without overflow after 24
extra rounds (42 min, 1,791,745 um before repair, where run top-r9's stage ended at 1,495,772 after its repair). On this run's tree the global route also ended without
overflow::

    [INFO GRT-0018] Total wirelength: 1628240 um
    [INFO GRT-0303] Global routing runtime = 00:52:48

but the repair that follows it crawled: 22,000 of 74,717 nets in 25 minutes, where the same repair on guides
with 10% reserved finished all of them in 15 minutes. It was stopped. The guides with the larger reserve are
tried below as guides for detailed routing only, made after the repair.

Global route as in run top-r9, with the new estimates (run top-r11b)
--------------------------------------------------------------------

The stage with 10% on every layer and the matched estimates ran in a folder of its own on four threads, from a
copy of ``pre_global_route.tcl`` without the two reserve lines::

    [INFO GRT-0018] Total wirelength: 1493103 um
    [INFO GRT-0303] Global routing runtime = 00:11:34
    [INFO RSZ-0034] Found 660 slew violations.
    [INFO RSZ-0038] Inserted 1386 buffers in 656 nets.
    repair_timing ... -setup -max_iterations 300
          0* | ... |  -64.386 | ... |  236 | u_tile1/in_data[161]
       final | ... |  -21.904 | ... |    8 | u_beat_in.module_slice\[0\].group\[1\].u_clock_gate.u_icg/ENA

On the matched estimates setup reads -64.4 ps before repair, on the same paths into tiles 0 and 1 where run
top-r9's sign-off missed, and -21.9 ps after it. Run top-r9's stage had read +0.8 ps on the platform's values.

The global-route database of run top-r11b was copied into the build folder as the output of the new
``top-groute`` stage (commit b9603d3), with the stamp that its inputs at commit 6199ddf give, since that commit's
``pre_global_route.tcl`` holds the same commands as the copy that ran. It ran on four threads where the stage
uses fifteen. The next ``make top-route`` starts detailed routing from it.

Detailed routing
================

Both trials ran the flow's detailed-route step (``do-5_2_route``) in their own folders on fourteen threads (CPUs
0 to 13), against run top-r9's fifteen, and were stopped by hand for lack of time in the session.

Run top-r11b's guides
---------------------

.. list-table:: Violations and time by pass
   :header-rows: 1

   * - pass
     - run top-r9
     - run top-r11b
   * - 0
     - 36,408 (38 min 12 s, 7 h 52 min of CPU)
     - 36,296 (22 min 49 s, 4 h 52 min of CPU)
   * - 1
     - 12,032 (53 min 39 s, 11 h 4 min of CPU)
     - 11,782 (41 min 31 s, 8 h 46 min of CPU)

The counts hardly moved, but each pass took 38% and 21% less CPU time. The trial was stopped in pass 2.

Guides with half of M2 and 35% of M3 reserved (run top-r11c)
-------------------------------------------------------------

Run top-r11b's repaired database was routed globally again with the larger reserve, after its repair, as guides
for detailed routing only (52 min 49 s, no overflow, 1,630,623 um against 1,493,103). On these guides the
estimates read setup at -53.8 ps (TNS -731.3 ps) and hold at -27.7 ps, against -21.9 ps (TNS -112.7 ps) and
-22.4 ps on run top-r11b's own (read afterwards in a session of its own; hold is repaired after the tree and in
the ECO, not at global route)::

    [INFO DRT-0199]   Number of violations = 25336.
    [INFO DRT-0267] cpu time = 05:11:48, elapsed time = 00:24:22, memory = 29899.52 (MB), peak = 34216.81 (MB)
    [INFO DRT-0199]   Number of violations = 5289.
    [INFO DRT-0267] cpu time = 07:54:42, elapsed time = 00:37:20, memory = 30983.27 (MB), peak = 35902.66 (MB)

.. list-table:: Violations by pass, same netlist, fourteen threads
   :header-rows: 1

   * - pass
     - run top-r11b's guides
     - guides with the larger reserve
   * - 0
     - 36,296 (22 min 49 s)
     - 25,336 (24 min 22 s)
   * - 1
     - 11,782 (41 min 31 s)
     - 5,289 (37 min 20 s)

The larger reserve left 30% fewer violations after pass 0 and 55% fewer after pass 1. Run top-r9's third pass
had still ended at 1,610, so this points to a shorter detailed route, at the cost of 9% more wire and about 32 ps
more setup miss on the estimates, which the ECO would have to take back. The trial was stopped in pass 2, so its
total time is not known.

Next
====

- Route from guides with the larger reserve, made after the repair at global route (as in run top-r11c), if the
  flow can take the longer wires; otherwise from run top-r11b's stamped database with ``make top-route``. Then the
  ECO, the final stage and sign-off, in one session.
- Clock spread and the VDD drop at the root were judged here on placement estimates only. Run top-r9's spread
  grew from 39.8 to 67.5 ps once extracted, so run top-r11's 35.5 ps says little about the sign-off figure.
- The ECO's wire load on new nets was tried only on a probe buffer on run top-r9's routed database (a buffer
  moved far from its load read 0 fF of wire before and 43.4 fF after), not in a routed run.

Not run
=======

The ECO, the final stage, sign-off, the flat timing script and the shift simulation on this run's netlists. The
detailed-routing trials ran on fourteen threads and were stopped after one or two passes.
