===========================================================
Run top-r10: the routed ECO with held nets, on run top-r9
===========================================================

Run top-r10 is the top's routed ECO stage (``make top-eco``) run again on run top-r9's routed database, in the
same build folder. Every stage up to the route stage was up to date by content (``fec_top synth`` to ``fec_top
route: up to date``), so the ECO started from the same database as in run top-r9. The tile is run top-r9's. The
ECO ran on fifteen threads on CPUs 0 to 14 (``TOP_ROUTE_CPUS=0-14 TOP_ROUTE_THREADS=15``), with nothing else on
the machine but the trials named below.

The run did not reach sign-off. Its routing left 163 router violations, and on the wires extracted after routing
its setup was worse than the route stage's. The sign-off of record stays run top-r9's (``runs/signoff.csv``, commit
5a38a2d, on the route stage's database). The final stage ran by hand on the ECO's database, without a stamp, and a
sign-off run that had started on it was stopped in its first check.

Held nets
=========

Run top-r9's ECO routing stopped twice in the router's third pass with DRT-1231 on pins of nets that it had not
been asked to route. From that pass on, the router rips up every net in a window, and those kept nets had no
access point at their pins. Commit 28bae91 holds every kept net as special wiring for the routing
(``flow/fec_top/held_nets.tcl``): each kept net's wire is copied, its shapes become special wires of the same net,
and after routing the special wires are removed and the copy is put back. Two further changes were needed, both
found in trials on the tile's routed database:

- The router stopped with a segmentation fault in ``dbITerm::setAccessPoint`` while writing its access points
  back. It ran to the end once the route stage's access points had been removed first.
- The router reads the guides of special nets too, and stopped on them with DRT-0218. Held nets' guides are
  cleared, and saved to a file for later rounds.

In the tile trial, 18 buffers were sized up, their 36 nets routed with 11,283 nets held, in 1 min 52 s on four
threads: 59 violations in the first pass, 0 after the fourth, and all 11,283 held wires came back unchanged.

The same commit splits the loads of nets that the slew repair leaves over the limit among BUFx6f buffers, and
shortens hold chains whose endpoints miss setup (see below).

ECO edits
=========

The edits are the same in both starts of this run. ``5_4_eco.log`` (SS, func mode; parasitics extracted from the
route stage's wires, none on new nets)::

    ECO before: 36 slew and 0 capacitance misses, setup WNS -97.4 ps, hold WNS -72.2 ps
    [INFO RSZ-0038] Inserted 160 buffers in 155 nets.
    ECO: loads of 2 nets over the slew limit split among 25 buffers
    ECO slew repaired: 0 slew and 0 capacitance misses, setup WNS -79.9 ps, hold WNS -72.2 ps
    [INFO RSZ-0051] Resized 205 instances: 26 up, 0 up match, 0 down, 179 VT
    ECO setup repaired: 0 slew and 0 capacitance misses, setup WNS -2.6 ps, hold WNS -72.2 ps
    Routed hold: 124 endpoints, 246 delay cells, 0 without room for hold and setup
    ECO hold cells: 0 slew and 0 capacitance misses, setup WNS -33.4 ps, hold WNS 0.1 ps
    ECO: hold chains shortened by 5 sizes and 0 cells in 2 rounds
    ECO hold chains shortened: 0 slew and 0 capacitance misses, setup WNS -2.6 ps, hold WNS 0.1 ps

The slew split took the lane counters' clock gate scan enables (one BUFx24 driving 52 SE pins) and one other net.
The check of each hold chain's setup cost (``shorten_hold_chains`` in ``eco.tcl``) stepped five cells down one
size each and took setup from -33.4 ps back to -2.6 ps, with hold still at +0.1 ps. The edits added 431 cells:
246 hold cells, 156 wire buffers and 4 load buffers of the slew repair, and 25 split buffers.

These figures count no wire on the nets that the edits made or changed: the ECO reads the route stage's
extraction and does not estimate the new nets. They proved optimistic (see Result on extracted wires).

Routing
=======

First start: one routing to the router's default end (commit 28bae91)
-----------------------------------------------------------------------

1,619 kept nets crossing a new or changed cell on M1 or M2 and the two nets of the route stage's violation
report were routed again with the nets of the changed cells, 2,715 nets in all, with 73,165 nets held
(1,695,912 shapes). No DRT-1231 came. The violations by pass::

    pass    0      1     2     3     4     5     6     7    8    9   10   11   12   13   14   15   16
          16739  5197  4869  2146  1668  1419  1224  1058  925  848  623  419  322  283  232  212  207
    pass   17    18    19    20    21    22    23    24   25   26   27   28   29   30   31
          206   189   180   163   164   162   162   153  159  151  150  147  147  ...

It was stopped by hand in pass 31 at about 150, where the count had stopped falling.

Second start: rounds (commit 3be1a05)
-------------------------------------

Round 1 is the same routing ending after pass 20, in 43 min 24 s (peak 27.9 GB). It gave the same counts and
left 163 violations on 151 signal nets::

    87 Short, 48 Lef58EolKeepOut, 14 Metal Spacing, 9 Lef58SpacingEndOfLine, 3 Cut Short, 2 Lef58CutSpacingTable

104 of them lie within x = 400 to 410 um, y = 20 to 30 um. That spot is the densest of the south band: 486 cells
with 83 um2 of area in 14 x 8 um (74%), 228 of them hold cells of the tree stage among the beat registers. The ECO
had put 11 cells there, nine wire buffers of its slew repair and two hold cells. The picture shows x = 380 to
420 um, y = 10 to 34 um, with the 431 cells that the ECO added highlighted (drawn by
``flow/fec_top/image_area.tcl`` from the final stage's database, with the list of cells in the ECO's database
that the route stage's does not hold):

.. image:: img/fec_top_r10_hotspot.png

Round 2 ran in a session of its own, since a second router call in one session wrote a wire onto a net that had
been made special after the first (FLW-0761 in a tile trial): the router keeps its view of the design from one
call to the next. It routed again the 151 nets that round 1's report named, on their saved guides, with every
other net held (195 nets routed, 75,729 held)::

    pass    0     1     2     3     4     5     6    7    8    9   10   11   12   13   14   15   16    17
          3472  1932  1841  1471  1291  1129  1036  964  924  895  790  721  682  652  601  591  575  2718
    pass   18    19   20   21   22   23   24
          1231   932  833  775  755  749  684

Routing only the named nets, with their neighbours held, made things worse than round 1. Round 2 was stopped by
hand in pass 24, and round 1's database was kept.

A wider round 2 (commit 4b224e3)
---------------------------------

Round 2 was then run again from round 1's database with the later rounds of commit 4b224e3, which route every
signal net of the cells within 2 um of each violation beside the nets named. The stopped round 2 had taken the
guides of the 60 kept nets among the named ones out of the guide file, so they were put back by hand from the
route stage's database before the start. It routed 3,750 nets (3,706 named or near a violation), with 72,174
held::

    pass    0      1      2     3     4     5     6     7     8     9    10    11    12    13    14    15
          23074  12012  11933  8391  7431  6619  6273  5946  5723  5382  3824  2772  2449  2152  1957  1944

It was stopped by hand in pass 16, about 80 minutes in (about 13 of them paused for a CI run and the guard
runs below), still far above round 1's 163. In the densest spot, routing all the nets around each violation again
starts from a nearly empty region and converges slowly; whether it ends below round 1 was not seen.

Result on extracted wires
=========================

``eco_finish.tcl``, run by hand on round 1's database (fill, supply connections, extraction)::

    ECO: 163 violations after routing round 1
    ECO after: 61 slew and 0 capacitance misses, setup WNS -399.5 ps, hold WNS -7.6 ps
    tns max -13001.3

The worst setup path (a probe on the same database and SPEF, SS)::

    phy_data[766] (in)                            1277.2
    wire14440/Y  BUFx12f                  14.4 fF   28.0 ps slew
    place24941/Y BUFx2                    30.5 fF  205.9 ps slew
    wire37898/Y  BUFx2 (ECO slew repair)  50.7 fF  339.4 ps slew
    hold_cell38080/A HB4 (ECO hold cell)          561.3 ps slew, 164.6 ps of wire
    hold_cell38080/Y                              1987.9  at module_slice[1].slice_data[254]/D
    required 1588.5, slack -399.5 ps

and into the tiles the flag copies' fanout still runs through a BUFx5 on 27 loads (58.8 fF, 159.5 ps of slew) and a
BUFx16f that the ECO's slew repair added (28 loads) to ``u_tile0/in_data[416]`` at -155.1 ps, against -97.4 ps
before the ECO. The edits were sized on wires that the new
nets did not have, and the routing with every other net held gave some changed nets long detours.

The final stage's database (round 1, filled), drawn by ``flow/fec_top/image.tcl``; it is not a release:

.. image:: img/fec_top_r10_final.png

The stage's guards
==================

``eco_finish.tcl`` now fails the stage, after writing its figures to the log, when the last round's report holds a
violation (FLW-0779) or when the worst setup or hold slack on the extracted wires is below the route stage's, as
``eco.tcl`` writes it before its edits (FLW-0780). Both were run on this run's round 1 database in a folder of their
own (``make TOP_WORK=...``, with the route stage's -97.4 and -72.2 ps written as the figures before)::

    [ERROR FLW-0779] ECO: 163 router violations remain after routing round 1; the database is not written

and, with round 1's violation report emptied by hand so that the second guard is reached::

    [ERROR FLW-0780] ECO: setup -399.5 ps and hold -7.6 ps against -97.4 and -72.2 ps before; the database is not written

Not run
=======

- Sign-off: not run on this database. A ``signoff run --record`` that had started on it was stopped within its
  first minute, so ``runs/signoff.csv`` is run top-r9's.
- The final stage ran by hand (``do-finish do-gds`` on the ECO's database) and wrote no stamp; the ECO stage wrote
  none either.
- Own checks, hand-off and the abstract check: not run on this run.

Findings and next
=================

- Held nets remove DRT-1231, and the ECO's routing now runs to its end; its first round on run top-r9's
  database leaves 163 violations, most in the densest spot of the south band.
- Main now routes later rounds on every net of the cells within 2 um of each violation (commit 4b224e3). A tile
  trial took 3 violations to 0 in one such round; at the top it stood at 1,944 violations after 16 passes when
  stopped. The rounds do not cure the hot spot; fewer cells there would.
- The ECO's sizing must count the wires of the nets it makes. In a probe on the tile's final database with its
  SPEF, a buffer that ``insert_buffer`` placed at (5, 5) um left its new net with no wire capacitance, with or
  without ``estimate_parasitics -placement`` before and after the insertion, so the repair commands see new nets
  as wireless once extracted parasitics are read. An ECO that routes its edits, extracts and repairs again, or
  that sizes on global-route estimates throughout, is the next step; the result is judged on extraction after
  routing by the stage's guards.
- Hold cells of the tree stage, counted on run top-r9's routed database (a probe that follows each hold cell's
  output to the register pin at the end of its chain): 10,338 cells. Their chains end at 3,899 beat register data
  pins behind the PHY inputs, 682 beat register scan inputs, 306 lane counter scan inputs, 209 stream register
  scan inputs and about 130 AXI and CSR pins. The PHY inputs' minimum delay is 0 ps from the mean arrival of the
  port registers' clock, so nearly every beat register needs delay in front of it, and those cells sit in the
  south band among the beat registers. The 228 in the hot spot include chains such as
  ``module_slice[6].slice_data[430]`` to ``module_slice[0].slice_data[344]/SI``, a scan hop between beat registers
  of different module slices, whose clock gates' clocks arrive apart.
- A tighter spread of the port registers' clocks (the clocks item) would shorten the PHY inputs' hold chains;
  chains ordered by clock gate group, or lock-up latches at group changes, would remove most scan-hop chains. Both
  are changes before routing and need a full run.
