Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, in ps; overflow is the global
route's; DRC counts detailed-route violations (the sign-off DRC is in the record). Each row has its record beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-r1
     - fec_tile
     - detailed placement
     - +24.5
     - 0
     - not timed
     - not run
     - not run
     - 1,654
     - tile-r1-synthesis-placement.rst
   * - tile-r2a
     - fec_tile
     - global route (failed)
     - +4.6 (tree)
     - 0
     - +10.2 (tree)
     - 313
     - not run
     - not recorded
     - tile-r2-route.rst
   * - tile-r2b
     - fec_tile
     - GDS
     - +10.1
     - 0
     - +8.4
     - 0
     - 0
     - 1,777
     - tile-r2-route.rst
   * - tile-r3
     - fec_tile
     - GDS, whole sign-off run
     - +11.7
     - 0
     - +9.2
     - 0
     - 0
     - 1,780
     - tile-r3-grid-signoff.rst
   * - top-r1
     - fec_top
     - detailed placement
     - -92.7
     - -635.4
     - -145.0 (ideal clocks)
     - 289
     - not run
     - 6,039 (own cells, synthesis)
     - top-r1-floorplan-placement.rst
   * - top-r2
     - fec_top
     - clock tree (repair stopped)
     - -428.5 (tree, before repair)
     - -246,482 (endpoints, before repair)
     - not recorded
     - 0 (run 1's placement, adjustment 0.10)
     - not run
     - 6,039 (own cells, synthesis)
     - top-r2-clock-tree.rst
   * - tile-r4
     - fec_tile
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +20.5
     - 0
     - +11.2
     - 0
     - 0
     - 1,781
     - tile-r4-rebuild-signoff.rst
   * - top-r3
     - fec_top
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -340.3 (sign-off)
     - -79,770 (sign-off)
     - -153.8 (sign-off)
     - 0
     - 0 (router), 26 sign-off markers
     - 9,286 (sign-off)
     - top-r3-route-gds.rst, top-r3-signoff.rst
   * - top-r4
     - fec_top
     - GDS, whole sign-off run
     - -124.4 (sign-off)
     - -11,090 (sign-off)
     - -113.4 (sign-off)
     - 0
     - 0 (router), 38 sign-off markers
     - 9,453 (sign-off)
     - top-r4-clock-gates.rst
   * - top-r5
     - fec_top
     - make signoff: GDS, whole sign-off runs of both levels
     - -145.0 (sign-off)
     - -11,350 (sign-off)
     - -117.6 (sign-off)
     - 0
     - 0 (router), 0 sign-off markers
     - 9,460 (sign-off)
     - top-r5-make-signoff.rst
   * - top-r6
     - fec_tile
     - GDS and sign-off, SIGNOFF PASS
     - +13.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 (router), 0 sign-off markers
     - 1,795 (sign-off)
     - top-r6-tree-stage.rst
   * - top-r6
     - fec_top
     - global route, stopped in its timing repair
     - -87.8 (tree), -67.4 (global route)
     - -8,607 (tree), -73,342 (global route)
     - -47.1 (tree)
     - 0
     - not run
     - not recorded
     - top-r6-tree-stage.rst
   * - top-r7
     - fec_top
     - GDS without the ECO (its routing diverged), whole sign-off run: SIGNOFF FAIL, 728 clock nets without
       parasitics
     - -30.0 (tree), +0.004 (global route, after removing hold buffers), -97.3 (sign-off)
     - -17,145 (tree)
     - -52.8 (tree), -191.2 (sign-off, shift at SS)
     - 0
     - 0 (router), 0 sign-off markers
     - not recorded
     - top-r7-designed-tree.rst
   * - top-r8
     - fec_top
     - tree trials c1 to c5 on run top-r7's placement, then placement, tree and global route; detailed route
       at 77 violations after its seventh pass when recorded
     - -32.2 (tree), -5.7 (global route)
     - -151 (tree)
     - -3.2 (tree)
     - 0
     - 77 (router, seventh pass)
     - not recorded
     - top-r8-tree-and-hold.rst
   * - top-r9
     - both
     - ``make signoff`` from a clean checkout of f6025be; tile SIGNOFF PASS with ``--release``; top through
       global route, then detailed routing from the saved global-route database, stopped after pass 17 (one
       M2 short, 4 h 36 min); beat gate trials A to J; ECO stage stopped in its routing (DRT-1231, twice);
       final stage and sign-off (``--record``, commit 5a38a2d) on the route stage's database: SIGNOFF FAIL,
       23 passed, routing and LVS failed on the short, slack, clocks, electrical and ir open
     - -36.1 (tree), +0.8 (global route), -29.6 (flat timing at global route, placement estimates), -97.4
       (sign-off, SS); the ECO reached -2.6 after its setup repair and -33.4 after its hold cells, unrouted
     - -346 (tree), -6,915 (sign-off, SS)
     - +0.8 (tree), -14.3 (flat timing at FF), -72.2 (sign-off, SS), -72.8 (sign-off, shift at SS); +0.1 in
       the ECO, unrouted
     - 0
     - 1 (router, after pass 17; sign-off routing and LVS: the same M2 short), DRC 0
     - 9,737.8 (top, sign-off)
     - top-r9-clean-checkout.rst
   * - top-r10
     - fec_top
     - the ECO stage again on run top-r9's routed database (commits 28bae91, 3be1a05 and 4b224e3), with every
       kept net held as special wiring: no DRT-1231; one routing stopped at pass 31 (about 150 violations), then
       round 1 of the rounds (163 violations after pass 20), round 2 on the named nets stopped at pass 24 (684),
       a wider round 2 stopped at pass 16 (1,944); final stage by hand on round 1's database; no sign-off
     - -2.6 in the ECO before routing (no wire on new nets); -399.5 on wires extracted after round 1
     - -13,001 (after round 1, extracted)
     - +0.1 in the ECO before routing; -7.6 after round 1, extracted (worst of SS and FF)
     - not run (global route of the route stage: 0)
     - 163 (router, round 1)
     - not recorded
     - top-r10-eco-rounds.rst
   * - top-r11
     - fec_top
     - tree stage on run top-r9's placement (scan chains by clock arrival, ``scan_mode`` nets split, quarter tile
       branches, root moved), global route with estimates matched to extraction (r11b: 10% reserve; a 50% M2
       reserve stopped in its repair), detailed-routing trials stopped after pass 1 (r11b) and pass 0 (r11c)
     - -33.2 (tree), -21.9 (global route, matched estimates)
     - -278 (tree)
     - -3.0 (tree), -22.4 (global route, matched estimates)
     - 0
     - 11,782 (router, r11b after pass 1)
     - not recorded
     - top-r11-tree-and-estimates.rst
   * - top-r12
     - fec_top
     - detailed routing of run top-r11's tree on guides routed again with half of M2 and 35% of M3 reserved (0
       violations after pass 7, 1 h 48 min), the routed ECO (round 1: 5 violations; round 2 stopped; refused by
       its guard at -169.3 ps of setup), final stage by hand on the route stage's database, sign-off
     - -76.5 (sign-off); -169.3 on the ECO's extracted wires
     - -4,488 (sign-off)
     - -62.2 (sign-off); -9.8 at SS on the ECO's extracted wires
     - 0
     - 0 (router); sign-off routing: 0 (routing and LVS pass but for their pending rows)
     - not recorded
     - top-r12-route-eco-signoff.rst
   * - top-r13
     - fec_tile, fec_top
     - both levels rebuilt on a new machine: tile to GDS and sign-off (PASS); top through the tree and the global
       route stage, whose guides routed again with half of M2 and 35% of M3 reserved ended with overflow
       (GRT-0116, 14 tracks over); trials of the reserve
     - tile +16.4 (sign-off); top +0.011 after repair at global route, -24.9 after the tree
     - 0 at global route
     - tile +4.6 (sign-off); top -46.1 after the tree
     - 0 (stage's own route); 14 with the larger reserve
     - not run on the top
     - tile 1,797
     - top-r13-rebuild-regroute.rst
