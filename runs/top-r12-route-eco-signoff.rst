=====================================================================
Run top-r12: detailed routing, the routed ECO and sign-off of the top
=====================================================================

Run top-r12 routes run top-r11's tree and global route in detail, runs the routed ECO on it, and signs off both
levels with ``make signoff SIGNOFF_ARGS=--record`` on a clone of main in which every stage up to the route stage
was up to date by content (``fec_top synth`` to ``fec_top groute: up to date``). The tile is run top-r9's (commit
f6025be, its stages up to date). Detailed routing and the ECO ran on fifteen threads on CPUs 0 to 14, as the flow
sets them, with only the probes named below beside them.

Guides (commit c1a6649)
=======================

The global-route stage now routes its repaired database once more with half of M2 and 35% of M3 reserved
(``flow/fec_top/regroute.tcl``), as the guides of detailed routing. The database of the stage is run top-r11c's:
run top-r11b's repaired database, routed again by the same commands in a folder of its own (on one thread), then
copied into the build folder with the stage's stamp, since the stage's own commands had not changed and a new
global route would have taken about 80 minutes. ``5_1_regroute.log`` is that trial's log::

    [INFO GRT-0018] Total wirelength: 1630623 um
    [INFO GRT-0303] Global routing runtime = 00:52:49
    worst slack max -53.8
    worst slack min -27.7

No overflow on any layer. These slacks are on the platform's layer RC, since the script does not read the matched
RC of ``pre_global_route.tcl``.

Detailed routing
================

``make top-route`` (``5_2_route.log``), on fifteen threads, against run top-r9's second start of the same stage
(its times) and its first (its counts of passes 2 to 7):

.. list-table:: Violations and time by pass
   :header-rows: 1

   * - pass
     - run top-r9
     - run top-r12
   * - 0
     - 36,408 (38 min 12 s)
     - 25,336 (25 min 2 s)
   * - 1
     - 12,032 (53 min 39 s)
     - 5,289 (39 min 23 s)
   * - 2
     - 11,323
     - 4,467 (25 min 35 s)
   * - 3
     - 1,610
     - 193 (12 min 34 s)
   * - 4
     - 688
     - 12 (3 min 57 s)
   * - 5 to 7
     - 424, 281, 211
     - 1, 1, 0 (under a minute each)
   * - end
     - 1 violation after pass 17 (4 h 36 min)
     - 0 after pass 7 (1 h 47 min 53 s, 23 h 5 min of CPU, peak 37.3 GB)

The counts of passes 0 and 1 are the same as in run top-r11c's trial on fourteen threads. The router stopped at
zero violations after its eighth pass, and the stage took 6,658 s with fill. Wire length 1,436,798 um
(run top-r9: 1,361,126 um).

Detoured nets
=============

The slew repair of the ECO's first start left 275 of 278 misses on nets it could not buffer (RSZ-0075). A probe on
the route stage's database with the ECO's extraction at SS read 355 pins over 0.32 ns, up to 809 ps at
``u_tile4/in_data[354]``, 72 of them at tile 3's inputs and 49 at tile 6's. The net of that pin, from a NOR2x1 at
(352.0, 39.3) um to the pin at (382.5, 50.1) um, is 41 um apart and was routed over 229 um (91 um of M7, 58 um of
M5, 46 um of M3, 26 um of M4), with 41.3 fF of wire. The net of ``u_tile3/in_data[156]``, 39 um apart, carries
185 um of M7. The guides show why: the stage's own guides (``5_1_grt_repaired.odb``) take the second net 15 um
along M2 and 25 um up M3, while those routed again with the larger reserve take it up to M7 at (317, 50) um, north
over the tile row to y = 131 um, across, and back down to its driver at (332.7, 26.3) um.

A count on both routed databases (signal nets of at most four pins whose routed length is over twice their half
perimeter plus 30 um): 277 nets in run top-r12, with 48,211 um of detour, and none in run top-r9. With no bound on
the pin count the counts are 381 and 94, so larger nets were left out of the rule.

The guides with the larger reserve ended without overflow by sending these nets round the congestion of the south
band over the tile row; the 9% more global wire (1,630,623 um against 1,493,103) hid them. Commit 5d2dad6 makes the
ECO route every such net again, with the nets of its edits.

ECO
===

The ECO stage ran inside ``make signoff SIGNOFF_ARGS=--record`` (``scripts/signoff.sh``), twice. The first start
was stopped by hand in its first routing round when the detoured nets had been found (above). The second start,
at commit 5d2dad6, made the same edits. ``5_4_eco.log`` (SS, func mode, on the route stage's extracted wires, new
nets loaded at 0.2 fF/um of their half perimeter)::

    ECO before: 354 slew and 1 capacitance misses, setup WNS -76.5 ps, hold WNS -85.1 ps
    [INFO RSZ-0038] Inserted 221 buffers in 428 nets.
    ECO: loads of 7 nets over the slew limit split among 14 buffers
    ECO: 235 new nets loaded as 11344 um of wire
    ECO slew repaired: 278 slew and 1 capacitance misses, setup WNS -76.5 ps, hold WNS -85.1 ps
    [INFO RSZ-0051] Resized 237 instances: 29 up, 0 up match, 0 down, 208 VT
    ECO setup repaired: 275 slew and 1 capacitance misses, setup WNS -3.7 ps, hold WNS -85.1 ps
    Routed hold: 108 endpoints, 216 delay cells, 0 without room for hold and setup
    ECO hold cells: 275 slew and 1 capacitance misses, setup WNS -15.6 ps, hold WNS 0.1 ps
    ECO: hold chains shortened by 4 sizes and 0 cells in 1 rounds
    ECO repaired: 275 slew and 1 capacitance misses, setup WNS -3.7 ps, hold WNS 0.1 ps
    ECO: 1490 kept nets cross a new or changed cell on M1 or M2
    ECO: 180 nets of at most four pins routed over twice their half perimeter plus 30 um, routed again
    ECO: 2885 nets routed again
    ECO: routing round 1 routes 2929 nets, up to pass 20
    ECO: 72813 kept nets held as special wiring (1628245 shapes)

The other 97 detoured nets were among the nets of the edits. The slew figures before routing still count the
detoured wires, since their nets are routed again only after the edits.

Routing rounds
--------------

Round 1 routed 2,929 nets with 72,813 held, in 38 min 53 s::

    pass    0      1     2    3    4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20
          12914  2103  1848  336  143  87  85  71  60  54  42  42  13  12  12  12   6   6   5   5   5

and left 5 violations on 8 signal nets (``5_eco_drc_1.rpt``): three M2 and M3 shorts between signal nets and one
M3 short to VDD, all within x = 339 to 345 um, y = 22 to 30 um, one M2 short at (400.5, 23.0) um, and one M3
spacing miss to VDD at (344.0, 185.5) um. Round 2 routed the 8 named nets and every net of the cells within 2 um of
each violation again (674 nets, 75,068 held)::

    pass    0      1    2    3    4    5    6    7    8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23  24
          3260  1071  895  461  327  239  149  131  115  99  73  56  52  51  37  36  36  36  35  35  32  31  29  28  24

It was stopped by hand in pass 25, 35 minutes in, still above round 1's 5, for the session's time: rounds 3 and 4
may run to passes 40 and 64, and a sign-off takes about 75 minutes after them. Round 1's database was kept, as in
run top-r10.

Result on extracted wires
-------------------------

``eco_finish.tcl`` on round 1's database, run by hand from a copy in which the router violations give a warning
in place of FLW-0779, so that the figures of the second guard could be read (``5_4_eco_finish.log``)::

    ECO: 5 violations after routing round 1
    ECO after: 254 slew and 0 capacitance misses, setup WNS -169.3 ps, hold WNS -9.8 ps
    tns max -11459.5
    [ERROR FLW-0780] ECO: setup -169.3 ps and hold -9.8 ps against -76.5 and -85.1 ps before; the database is not written

The guard held, so the ECO's database was not written and did not go to sign-off. Hold came from -85.1 to -9.8 ps,
but setup fell to -169.3 ps, the worst at the flag registers behind the PHY valid inputs
(``u_beat_in.module_slice[7].flag_copy[4].held`` at -169.3 ps, ``status_copy[7]`` at -153.8 ps) and at tile 0's
``in_data`` pins (-118.4 ps). The same count of detoured nets on round 1's database gives 242 (40,606 um of
detour), 206 of them among the 277 of the route stage: ``module_data[2140]`` runs 210 um against 208 um before.
The ECO's incremental global route sent them round the same congestion again, so routing them again did not cure
them, and the slew misses stayed (254).

Final stage and sign-off database
=================================

With the ECO's database refused, the final stage was run by hand on the route stage's database, as in run top-r9:
``5_route_routed.odb`` copied to ``5_route.odb``, then ``clean_finish``, ``do-finish`` and ``do-gds`` with the
stage's settings (``6_final.gds`` with the tiles' GDS, about 20 minutes in all). No stamp was written for the ECO or
the final stage, so ``make signoff`` would run the ECO again. The layout picture of that database, drawn by
``flow/fec_top/image.tcl``:

.. image:: img/fec_top_r12_final.png

Sign-off
========

``signoff run signoff/fec_top.toml --record -j 12`` at commit 5d2dad6 (SIGNOFF 1.6d), started at 08:01 UTC beside
the own checks and a CI dry run (``.ci/run`` on a clone of main at the same commit: 11 passed, 0 failed, 23 min 31 s
at the lowest priority)::

    SIGNOFF FAIL fec_top (not signed off): 23 passed; failed: routing, lvs;
                 open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  lock, size, design, structure, bench, equiv, placement, coverage, crossings, rtl, macros, gatesim,
          mutants, power, grid, parasitics, corners, drc, exceptions, constrained, sdc, levels, goals
    FAIL  routing      6 of 7: nothing fails under the pending row fec_top:routing (removed since)

    OPEN  slack        31 of 45: setup -76.5 ps at SS, u_beat_in.module_slice[6].flag_copy[2].held/QN to
                       u_tile2/in_data[461], 219 of 25,355 endpoints, -4.488 ns in all; hold -85.1 ps at SS (29),
                       -71.4 ps at TT (35), -62.2 ps at FF (117), u_axi.request_wdata[1] to u_csr.counter_clear;
                       shift: hold -85.7 ps at SS, axi_arready output hold -40.4 ps at SS and -67.9 ps at TT
    OPEN  electrical   1 of 19: slew 353 pins over at SS (worst u_tile4/in_data[354] 0.8095 ns), 229 at TT,
                       193 at FF; capacitance 1 pin at SS (48.11 fF against 46.08)
    OPEN  clocks       19 of 21: port registers up to 57.2 ps from the mean at SS (102 of 7,897 over 44.4 ps),
                       u_beat_in.module_slice[6].slice_data[81]; TT, FF and the clock slew pass
    OPEN  ir           2 of 3: VDD 2.3377% (16.4 mV) at place22065 (370.548, 48.33) um against 2.1%
    FAIL  lvs          7 of 8: nothing fails under the pending row fec_top:lvs (removed since)
    PASS  drc          3 of 3

Against run top-r9's sign-off: setup -76.5 ps against -97.4, hold -85.1 ps against -72.2 at SS, port clock spread
57.2 ps (102 over) against 67.5 ps (505 over), clock slew now within, LVS clean where run top-r9 had one short,
slew misses 353 against 36, VDD drop 2.34% against 2.22%.

Own checks
==========

``bash scripts/signoff.sh --own-checks`` on the sign-off's netlists and parasitics, started while sign-off was still
running its later checks (``build/release/steps.txt``)::

    PASS clamps, slvt-tile, slvt-top, floorplan-tile, floorplan-top, scan-shift-tile (117 s), axi-skew (178 s),
         power-cycle (612 s), reset-x (988 s), scan-shift-top (1,497 s)
    FAIL flat-timing (717 s), ir-maps (8 s: the top's sign-off report was not yet written)

``scripts/flat_timing.tcl``::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold
    func     SS        -275.7   -29682.6     -85.1    -1001.3      -275.7      128.9       -33.2      133.0
    fec_off  SS        -275.7   -29506.1     -85.1    -1001.3      -275.7      128.9           -          -
    shift    SS         775.8        0.0     -85.7    -1301.5      6481.6       88.2      7139.5      133.0
    func     FF         132.6        0.0     -62.2    -1377.7       222.3       17.9       390.7       55.4
    fec_off  FF         132.6        0.0     -62.2    -1377.7       222.3       17.9           -          -
    shift    FF         831.0        0.0     -92.3    -3243.4      7043.1       17.9      7466.6       55.4

``scripts/ir_maps.py``, run again by hand once the sign-off report was written (IR_MAPS PASS)::

    fec_top VDD:     16.364 mV (2.3377%) at (370.49, 48.33) um, at 1.25 x peak 20.45 mV (2.92%), peak 122.90 mW
    fec_top VDD_FEC: 13.445 mV (1.9207%) at u_tile7, at 1.25 x peak 16.81 mV (2.40%)
    fec_top VSS:     11.273 mV (1.6104%) at (331.67, 23.76) um, at 1.25 x peak 14.09 mV (2.01%)
    fec_tile VDD:    1.292 mV (0.1846%); VSS 1.245 mV (0.1779%)

With the tile's own 0.185%, VDD_FEC totals 2.11% against the 2.4% that 3% at 1.25 times peak power leaves. The maps
are ``runs/img/ir_VDD.png``, ``ir_VDD_FEC.png``, ``ir_VSS.png`` and the tile's ``ir_fec_tile_VDD.png`` and
``ir_fec_tile_VSS.png``.

Not run
=======

- ``make abstract-check`` and ``make handoff`` on this run's databases.
- The ECO's rounds 3 and 4: round 2 was stopped in pass 25. The ECO and final stages wrote no stamp.
- ``make signoff`` did not run to its end: its top layout step was stopped in the ECO, and the sign-off and own
  checks above were run by hand on the final stage made by hand, so ``runs/signoff.csv`` comes from that sign-off.

Findings and next
=================

- The larger reserve on M2 and M3 cut detailed routing from 4 h 36 min to 1 h 48 min and left no violation, but
  its global route bought that with 277 detours of short deinterleave nets over the tile row. A count of routed
  length against half perimeter catches them (commit 5d2dad6); routing them again in the ECO does not cure them
  while global route sees the same congestion. The next attempt is at the guides: keep the stage's own guides for
  the nets that the larger reserve detours, or route again only with the reserve on M2 and keep M3 at 10%, and
  count the detours before detailed routing.
- The ECO's edits before routing met hold (+0.1 ps) and setup (-3.7 ps) on loaded new nets, but on the wires
  extracted after its routing setup was -169.3 ps: the detoured nets and the nets of its edits around them.
- Clock spread on extracted wires improved to 57.2 ps (102 over) with run top-r11's tree, still over 44.4 ps; the
  clock slew miss is gone.
- The VDD drop peak moved with the root and did not fall; the grid over the south band is the next place to look.
