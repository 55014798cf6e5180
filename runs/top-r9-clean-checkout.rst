=====================================================
Run top-r9: both levels from a clean checkout
=====================================================

Run top-r9 is ``make signoff`` on a fresh clone of commit f6025be, with an empty build folder. The build folders
of the earlier runs were gone when it started, run top-r8's routed database with them, so run top-r8 never
reached its ECO and the top's present flow is first seen whole here. The run was started as a release candidate
with ``SIGNOFF_ARGS="--release --record"``, so that one run would give the release verdict and renew
``runs/signoff.csv``. signoff refuses that pair:

.. code-block:: text

    FAIL signoff-tile (1 s), last lines of build/release/signoff-tile.log:
        SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the committed record, so the record has to be renewed by an earlier run
of its own and committed first. ``scripts/signoff.sh`` went on with the top's layout, and its step
``signoff-top`` meets the same refusal. The tile's sign-off was then run by hand on the same build folder, and the
top's as described below.

Stage times on this machine (15 cores; the tile on six threads on CPUs 6 to 11, the top on four threads on CPUs
0 and 12 to 14 up to global route and on fifteen threads from detailed routing on)::

    tile to GDS                      1,809 s
    tile views (abstract)               61 s
    top synthesis                       97 s
    top floorplan                       96 s
    top placement                    1,398 s
    top tree                         1,350 s
    top global route and repair      about 1,560 s
    top detailed route               over 3.5 hours, not finished (from 20:25 UTC)

fec_tile
========

``signoff run signoff/fec_tile.toml --release -j 6`` on CPUs 1 to 7, on this run's tile, at 19:38 UTC::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stream_gbps=3712 bench_latency_cycles=6 synth_cells=9237 die_area_um2=3202.2
      core_area_um2=2943.5 cell_area_um2=1798.2 wire_length_um=73317 power_mw=8.3892 period_ns=0.88889
      setup_slack_ns=0.010652 hold_slack_ns=0.010954 timed_endpoints=11280 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS fec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile passes the release bars at commit f6025be, and its figures lie within 2% of the record of run top-r6
(setup +10.7 ps against +13.1 ps there, hold +11.0 ps against +8.7 ps, static drop 0.185% against 0.178%). The
tile was built on the same CPUs and thread count as in run top-r6, and the small differences have not been traced.

fec_top
=======

Placement
---------

Synthesis gave 42,123 own cells (5,900.8 um2), as in run top-r7. The placed timing (``place_timing.txt``, SS, func
mode, placement estimates)::

    setup WNS 0.8 ps, TNS 0.0 ps
    top own, ports to registers: 126.1 ps     registers to ports: 90.5 ps
    top to tile inputs: 46.7 ps               tile outputs to top: 51.4 ps
    hold WNS at fast: -101.6 ps
    own cells 54612, SLVT 115 (0.21%)

Tree
----

The designed tree of ``clock_tree.tcl`` with the endpoint hold cells of ``hold_cells.tcl`` as main has them (both
later fixes in). From ``cts_report.txt``::

    group                            pins      min     mean      max   spread
    slow core_clk beat               4182    781.0    803.9    845.4     64.4
    slow core_clk lane               2385    801.1    809.5    822.4     21.3
    slow core_clk stream             3729    786.2    805.2    815.9     29.7
    slow core_clk tile_clk_pins         8    538.5    545.6    552.9     14.4
    fast core_clk beat               4182    448.3    480.3    508.7     60.4
    fast core_clk tile_clk_pins         8    335.1    341.4    348.0     12.9

    slow core_clk: port registers up to 39.8 ps from the mean, 0 over 44.4 ps
    fast core_clk: port registers up to 36.2 ps from the mean, 0 over 44.4 ps
    slow axi_clk: port registers up to 17.0 ps from the mean, 0 over 44.4 ps
    worst clock pin slew 78.7 ps at u_seq.clock_enable_copy[0].held$_SDFF_PN0_/CLK
    slow max: worst slack -36.1 ps        setup TNS -346.1 ps
    fast min: worst slack +0.8 ps         slow min: worst slack +11.5 ps

The latest registers sit at 826.4 ps at SS below the lane counters' tap (run top-r8: 838.6 ps). The worst clock
pin slew is at a tile gate's enable register, which ``post_cts.tcl`` moves onto its gate's own clock net (here
the west tile branch, one BUFx24 over the four west gates), so that it launches the enable on the gate's edge. It
was 52.7 ps in run top-r8's tree stage. Sign-off limits clock slew
at TT, where this pin has not yet been read.

Global route
------------

No overflow (1,495,772 um). Repair at a 30% slew margin found 313 misses and put 579 buffers on 308 nets. Setup
repair took 69 endpoints to a WNS of +0.8 ps on the estimated wires, with no endpoint left below zero::

    final |  0 | 62 | 2 | 0 | 0 | +0.0% | 0.764 | -69143.3 | 0.0 | 0 | u_beat_in.module_slice\[1\].slice_data\[275\]$_DFF_P_/D

Beat clock gate trials
======================

Run top-r8 left the enables of the beat clock gates as the worst setup paths (-5.7 ps after global route, -36.2 ps
in flat timing), since a gate's clock pin leads its registers. On this run's tree-stage database the lead
averages 131.9 ps at SS over the 64 gates (164.0 ps at most), and the enables miss by up to -36.1 ps (21 of 64
below zero), read by a probe script that is not committed.

Three trials on this run's placement (CPUs 1 to 6, two threads each) took the beat gates' nets away from the tree
builder and let each gate drive buffers of its own, one per part of its registers, split in halves along their
longer extent:

.. list-table::
   :header-rows: 1

   * - trial
     - buffers per gate
     - setup WNS at SS
     - setup TNS
     - worst clock pin slew
     - port registers from the mean (SS / FF)
   * - run top-r9 (tree builder)
     - one buffer, eight leaves
     - -36.1 ps
     - -346.1 ps
     - 78.7 ps
     - 39.8 / 36.2 ps
   * - A
     - 2 BUFx12f
     - -82.2 ps
     - -853.5 ps
     - 145.9 ps
     - 32.5 / 44.0 ps
   * - B
     - 4 BUFx6f
     - -98.7 ps
     - -1,202.6 ps
     - 95.5 ps
     - 34.5 / 40.9 ps
   * - C
     - 2 BUFx8
     - -101.7 ps
     - -1,213.9 ps
     - 172.5 ps
     - 35.2 / 45.8 ps (4 over)

A fourth trial (D) kept the tree builder's leaves but gave each gate three copies, one for each quarter of its
registers (split in halves along their longer extent twice), each at its quarter's centre and sharing the gate's
clock, enable and test enable:

.. code-block:: text

    D: 256 gates   setup WNS -59.3 ps (29 of 256 enables below zero), TNS -1,146.7 ps
                   hold WNS -19.4 ps at FF and -26.5 ps at SS (none before)
                   lead 106.6 ps on average (125.4 ps at most), against 131.9 (164.0) in run top-r9

The copies cut the lead by about 25 ps, but each enable now runs to four places along the band, and the longer
enable wires cost more than the lead gave back.

Each was worse, and the lead in trial A rose to 143.8 ps on average (234.5 ps at most). The cause is the spread
of a gate's registers: the 64 registers of one gate lie over 150 to 220 um in x (module 0's gates: x from 153 to
415 um, y from 14 to 46 um), because the placer puts each beat register near the tile that reads it. A tree over
200 um takes about as long whatever drives it, so the lead is set by the grouping of registers under a gate, not
by the leaf tree's cells. None of the trials was adopted.

The plan draws the input registers at the south edge, each module's under its own pins (each module takes one
eighth of the tile row, 48.75 um). A gate's 64 registers would then lie within a few um of each other and of
their ``phy_valid`` pin, and the deinterleave wires to the tiles would carry the distance instead, within the
tile's 550 ps input budget.

Trial E placed the top again from this run's floorplan with that placement: after global placement,
``post_global_place.tcl`` (trial version, not committed) put each module's 512 registers in a block under its own
pins (24 columns of 22 registers, column by column in bit order, on every other row) and each gate at the centre of
its 64, before the scan chains were stitched. The placed timing met, and the tree balanced far better, but the
enables got worse:

.. code-block:: text

                                   run top-r9     trial E
    placed setup WNS (SS)          +0.8 ps        0.0 ps
    own cells after placement      54,612         60,877 (repeaters on the deinterleave wires)
    SLVT after placement           0.21%          2.03%
    port registers from the mean   39.8 / 36.2    15.0 / 31.5 ps (SS / FF)
    beat bank spread at SS         64.4 ps        27.8 ps
    tree setup WNS / TNS (SS)      -36.1 / -346   -83.1 / -1,658 ps
    enables below zero             21 of 64       44 of 64
    gate lead at SS (mean)         131.9 ps       111.8 ps

Two causes show on the worst enable (module 0, group 0): the tree builder still puts two buffer levels below a gate
whose 64 registers lie within a few um, so the lead fell only to 112 ps; and ``phy_valid[0]`` reaches its gates at
the far end of a chain of five buffers that also carries the net on to the eight flag registers near the tiles,
243 ps from the port, where the gates sit beside the pin.

Trial F kept trial E's placement and let each gate drive two BUFx12f of its own, one per half of its registers,
instead of the tree builder's leaves::

    port registers from the mean   14.2 / 31.2 ps (SS / FF)
    beat bank spread at SS         21.9 ps
    tree setup WNS / TNS (SS)      -52.5 / -993.2 ps
    hold WNS                       +0.7 ps at FF

That recovered 30 ps of trial E's loss, but not the ``phy_valid`` chain. The plan also registers each module's
``phy_valid`` flags at its pins, so trial G placed again with the eight flag registers of each module beside its
``phy_valid`` pin as well, which leaves the port's net local to the pin, the gates and the flags, and then built
the tree as in trial F. Its placement met (setup 0.0 ps, 0.0 ps into the tiles, 61,011 own cells, 2.15% SLVT).
The setup repair after its tree ended at -54.5 ps on the same enable as before (module 0, group 0), about where
trial F ended, so the flags' placement did not remove that miss.

Trial G's tree stage was built again the next day from its saved placement (same scripts, four threads on CPUs 1
to 4), to read that enable's path, which the first attempt lost with the session. The repair ended at the same
-54.5 ps. The path at SS on placement estimates (``report_checks -format full_clock_expanded``, abridged)::

    phy_valid[0] (in)                          1285.3   input delay 400 ps after the mean arrival 879.5
    input4175/Y   BUFx6f   (180.0,  2.2)       1306.6
    place24992/Y  BUFx12f  (203.5, 16.7)       1336.9
    place24990/Y  BUFx12f  (312.0, 36.7)       1417.7   44.4 ps of wire, 135 ps of slew at its input
    wire31616/Y   BUFx16f  (297.4, 36.7)       1443.1
    wire31615/Y   BUFx16f  (224.4, 16.2)       1532.7   46.0 ps of wire
    group[0] ENA           (158.2,  6.8)       1549.9   arrival
    group[0] CLK                               1572.3   683 ps after the edge, 196 ps ahead of the mean
    required                                   1485.9   after 27.0 ps of uncertainty and 59.4 ps of setup
    slack                                       -64.0

The port's net runs from the pin at x = 179.4 um out to x = 312 um and back to the gates beside the pin. Its far
end serves ``u_beat_in.status_copy[0].held``, the module's flag for the beat flags, which trial G left where the
placer had put it (281.6, 42.7), and the placement repair (``place24992``, ``place24990``) and the tree stage's
repair (``wire31616``, ``wire31615``) buffered the net along that detour. Module 3's gates, whose net stays near
its pin, meet with +103.0 ps (78 ps from the port to the enable). The same detour is in run top-r9's own
placement, where module 0's gates lie between x = 242 and 309 um beside their registers, and the status copy at
(280.9, 42.7). The same report also showed five ``axi_clk`` register paths in trial G between -12.2 and -73.0 ps,
which run top-r9's tree stage did not have (its worst path was a beat gate enable at -36.1 ps); their cause was not
read.

Trial H placed again from the floorplan as trial G did, with each module's status copy beside its pin as well (four
threads on CPUs 1 to 4, beside the detailed routing), and built the tree as in trial F::

    placement                       setup +0.1 ps, into the tiles +0.1 ps, 61,038 own cells, 2.25% SLVT
    port registers from the mean    17.1 / 36.1 ps (SS / FF), none over 44.4
    beat bank spread at SS          24.6 ps
    worst clock pin slew            42.5 ps at u_tile7/clk (run top-r9: 78.7 ps)
    tree setup WNS / TNS (SS)       -55.4 / -653.0 ps, at u_csr.lane_count[12]/D
    beat gate enables               lead 86.5 ps on average; 14 of 64 below zero, module 0 at -55.1 ps
    axi_clk worst                   -6.6 ps (trial G: -73.0 ps)

The status copy now sits at the pin (188.6, 13.0), but module 0's enable keeps the same path, through
``place24992`` at (203.5, 17.3) and ``place24990`` at (312.0, 36.5), and the latter's sibling ``place24991`` drives
nothing that the trace found. These buffers carry the same names and places as in run top-r9's own placement: they
come from the repair that timing-driven global placement keeps (``-keep_resize_below_overflow``), which runs before
the hook that moves the registers, so they stay where the old loads were. Moving the registers therefore also
needs those buffers taken out (or moved) in the same hook, so that placement repair buffers the nets again. The
new worst path, ``u_csr.lane_count[12]``, was not read.

Trial I placed again from the floorplan as trial H did, and in the same hook took out the buffers between each
``phy_valid`` pin's input buffer and its loads (11 of them over the eight nets), joining their loads to the net
that fed them, so that the repair after the hook buffers the nets on the moved cells. The stock ``remove_buffers``
could not do this: given the eleven instances, it took out every buffer of the design (12,009 in a first attempt
of this trial, stopped; 12,968 on trial H's database in a probe), so the hook edits the database. Its tree was
built with one BUFx16f per gate (the script's default) where trials F to H had two BUFx12f. Four threads on CPUs
11 to 14, beside the detailed routing below::

                                    run top-r9       trial H          trial I
    placement setup (SS)            +0.8 ps          +0.1 ps          +0.4 ps
    port registers from the mean    39.8 / 36.2      17.1 / 36.1      14.3 / 36.6 ps (SS / FF)
    beat bank spread at SS          64.4 ps          24.6 ps          24.2 ps
    worst clock pin slew (SS)       78.7 ps          42.5 ps          50.1 ps
    tree setup WNS / TNS (SS)       -36.1 / -346.1   -55.4 / -653.0   -20.3 / -39.2 ps
    beat gate enables               21 of 64 < 0     14 of 64 < 0     none below zero, worst +36.1 ps
    tree hold WNS (FF)              +0.8 ps          -2.5 ps          -1.9 ps

Every beat gate enable met, with 79.3 ps of lead on average. Trial I's worst setup paths at the tree stage are
others: ``reset_copy[0]`` to ``u_seq.clock_enable_copy[7]`` (-20.3 ps; the tile gate's enable register sits on
the east tile branch, clocked 406 ps before the reset copy, and the path crosses about 300 um) and the same reset
copy to ``u_axi.core_accepting`` across the clock crossing (-10.6 ps, through a 139 ps hold cell). Trial H's worst
path, now read, was of the same kind: ``u_csr.word[0]`` on the lane counters' tap (clocked at 874.6 ps) to
``u_csr.lane_count[12]`` on the west stream tap (763.4 ps), over a 161 ps wire.

Trial I's global route did not finish. The first route needed 27 extra congestion passes and 88 minutes (run top-r9:
11 passes, 13 minutes) to reach zero overflow, with 1,866,784 um of wire against 1,495,772 um (+25%), and the
router then stopped in the repair after it::

    [ERROR GRT-0183] Net net23093: heap underflow during 3D maze routing.

Its congestion reports place the overflow in horizontal edges at x = 250 to 300 um over the whole height from
y = 0 to 120 um (4,802 edges after the tenth pass, 404 after the fifteenth, 10 after the twentieth), among the
``phy_data`` and ``module_data`` nets: with each module's 512 registers in a block under its pins, the
deinterleave wires run east or west to their tiles and cross there, where the placer had put those registers
near the tiles that read them. So placing the beat registers under their pins fixes the enables and the clock balance
but costs a quarter more wire and a route that this flow cannot finish, and it was not adopted. The repair's
routing error was not looked into further.

Trial J kept the placer's beat registers and gates where it puts them, as in run top-r9, and changed only what
lies on ``phy_valid``: in the hook after global placement, each module's eight flag copies and its status copy go
beside their pin, and the buffers below each pin's input buffer are taken out as in trial I. The tree is the
flow's. It ran on the flow of commit a40a388 with that hook (four threads on CPUs 11 to 14)::

                                    run top-r9       trial J
    placement setup (SS)            +0.8 ps          0.0 ps, 54,768 own cells, 0.47% SLVT
    port registers from the mean    39.8 / 36.2      31.4 / 36.9 ps (SS / FF), none over 44.4
    worst clock pin slew (SS)       78.7 ps          76.0 ps, at the same tile gate enable register
    tree setup WNS / TNS (SS)       -36.1 / -346.1   -15.8 / -42.8 ps
    tree hold WNS (FF)              +0.8 ps          +2.8 ps
    beat gate enables               21 of 64 < 0     none below zero, worst +5.0 ps, lead 132.1 ps on average

Module 0's input buffer now drives its nine flag registers beside the pin and its eight gates about 110 um east
directly, and every enable met, with the gates' lead as large as in run top-r9. The worst paths after its tree
are others: ``u_csr.word[0]`` to ``u_csr.lane_count[12]`` (-15.8 ps, between two taps of the tree, as in trial H),
``u_seq.clock_enable_copy[7]`` (-7.7 ps, the tile gate enable register as in trial I), two CSR counters (-6.9 and
-0.5 ps), two tile inputs (-3.2 and -1.6 ps), and ``axi_awvalid`` to ``u_axi.state[2]`` (-6.4 ps) through three
HB4 hold cells that the PHY-window hold repair put on that AXI input. The same report shows the last stage of the
``axi_clk`` balancing delay, a BUFx2, driving 31.7 fF with 259 ps of slew at SS into ``axi_clock_tap`` and the
AXI read clock gate; trial I shows the same stage at 260 ps. That stage in run top-r9's own tree, and whether
sign-off's clock slew limit (60 ps at TT) reaches it, have not been read.

Trial J's global route (four threads, beside the ECO stage below) reached zero overflow after 12 extra congestion
passes, with 1,500,400 um of wire (run top-r9: 11 passes, 1,495,772 um), so it routes as run top-r9 does. But its
setup repair on the global routes ended at -23.6 ps, with 16 endpoints below zero, the worst the enable of module
1's fourth beat clock gate (``group[3]``), where run top-r9's ended at +0.8 ps. On global-route estimates the
gates' 132 ps lead is back in charge, so trial J does not beat run top-r9 at both stages and was not adopted.

The trial versions of ``post_global_place.tcl`` (trial G's; trial E ran it without the flag registers) and ``clock_tree.tcl`` (trials A to C and F,
sized by the variables ``BEAT_LEAVES`` and ``BEAT_LEAF_CELL``) are kept as patches against the flow files of commit
f6025be, written by ``git diff``: ``runs/patches/top-r9-trial-e-beat-placement.patch`` and
``runs/patches/top-r9-trial-f-beat-leaves.patch``; trial H's ``post_global_place.tcl``, written the same way, is
``runs/patches/top-r9-trial-h-beat-placement.patch``; trial I's, the same way, is
``runs/patches/top-r9-trial-i-beat-placement.patch``; trial J's, against commit a40a388, is
``runs/patches/top-r9-trial-j-valid-flags.patch``. None is part of the flow.

Flat timing at global route
===========================

``scripts/flat_timing.tcl`` on a copy of the global-route database (named ``5_grt.odb`` so that the script takes
its clocks as propagated) with the tile's final database, both on placement estimates::

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold  no RC
    func     SS         -29.6     -410.3     -11.4      -19.7       -19.5      155.3       -16.8       91.6      0
    fec_off  SS         -29.6     -373.8     -11.4      -19.7       -19.5      155.3           -          -      0
    shift    SS         730.9        0.0     -18.3      -44.8      6515.0      148.3      7108.9       91.6      0
    func     FF         139.3        0.0     -14.3      -69.4       379.5       41.3       408.4       16.9      0
    fec_off  FF         139.3        0.0     -14.3      -69.4       379.5       41.3           -          -      0
    shift    FF         808.8        0.0     -18.5     -117.7      7084.2       41.3      7460.8       16.9      0

Against run top-r8 at the same stage (setup -36.2 ps, TNS -959.0 ps, hold -17.7 ps at FF) each figure is smaller,
and every worst path starts or ends at a port:

- setup at SS: ``phy_valid[0]`` to the enable of a beat clock gate (-29.6 ps). The gate's clock pin is reached at
  603.3 ps and the reference register at 864.9 ps.
- hold at FF: ``phy_data[996]`` to its beat register (-14.3 ps), and at SS the same path (-11.4 ps).
- hold in shift at FF: the register behind ``axi_arready`` to its port, timed against ``scan_clk`` (-18.5 ps).

Each of these paths lies in the top alone, and the global-route repair met every path at SS on its own wire
estimates. Flat timing estimates the top's wires from placement (``estimate_parasitics -placement`` on the
database), not from its global routes, so its figures at this stage are a placement-estimate view of the routed
top. The routed figures come from sign-off's extraction.

Run top-r8's record listed a weakness of the script: its port budgets count from a mean arrival that includes the
tiles' registers, since the tiles are flat there. A probe version of the script (not committed) computed the mean
over the top's own registers beside the mean over all, in each mode and corner on this database::

    core_clk at SS   own 10,477 registers 805.5 ps   all 26,909 registers 805.5 ps
    core_clk at FF   own 488.1 ps                    all 485.4 ps
    axi_clk  at SS   own 772.5 ps (45 registers, the tiles have none)
    scan_clk at SS   own 865.8 ps                    all 866.1 ps

The tree balances the tiles' registers to the top's, so the two means differ by 2.7 ps at most, and the weakness
does not account for the misses above. The probe's change to the script was not kept.

Detailed route
==============

Detailed routing started on fifteen threads at 20:25 UTC, beside the trials above (on up to six of the same
CPUs). Violations after each pass, against runs top-r8 and top-r7::

    pass      0       1      2      3     4     5     6     7    8    9   10   11   12   13   14
    top-r9  36408   12032  11323  1610   688   424   281   211  186  139   54   26   21   21    2
    top-r8  28504    9726   8848   983   288   155   143    77   (lost with its build folder)
    top-r7  28131    9068   7826   458   ...                      0 (in the eighth)

    Total wire length = 1360977 um, vias 988245 (after pass 7)

The first two passes took 31 and about 40 minutes, the later ones 5 to 10. That routing ended with the session
after its fifteenth pass (2 violations), before it wrote a database.

Detailed routing was started again the next day from the saved global-route database (``5_1_grt.odb`` and its
guides), by the flow's own ``do-5_2_route`` and the later route steps on the same fifteen threads, at 00:40 UTC,
with nothing else running beside it until about 04:15. Every pass up to the fifteenth gave the same violation count as
above, so the router repeats exactly at a fixed thread count. Pass times were 50 and 34 minutes for the second and
third passes, then 6 to 10 minutes, and 2 to 5 minutes from the fourteenth on, when the load stood at one core::

    pass     14   15   16   17   18   19   20   21
    count     2    2    1    1    1    1    1    1

The last one is an M2 short between ``module_data[2458]`` and ``net36991`` at (344.2, 20.9) um; the other, until
pass 15, was an M3 spacing miss between ``net24942`` and VDD at the same x. The router goes on to its limit of 64
passes unless it clears them. Since the ECO stage routes only the nets it touches and takes the guides off every
other net, such a short would stay through it, so the ECO stage now also routes again every signal net that the
route stage's final report names (commit bac0690; its parsing was run on this route's report of pass 15, where it
took the three nets, and it stops on a missing report and on a name that the database lacks).

The second start ended with that session at 06:05 UTC, during pass 43, still at the one M2 short, and again
before it wrote a database. Pass times from the fourteenth pass on were 1 to 7 minutes, so passes 17 to 42 took
2 hours 30 minutes without a change in the count.

Detailed routing was started a third time at 06:23 UTC the day after, from the same global-route database, on the
same fifteen threads, with the route stage now stopping at an end iteration of 17 (``flow/fec_top/route.mk``,
commit a40a388; ``DETAILED_ROUTE_END_ITERATION=17``), which the router takes as passes 0 to 17. Since it repeats
exactly at this thread count, the route ends where the second start stood after pass 17, and the ECO stage routes
the nets of its last violation again. The route stage's defaults are now fifteen threads on CPUs 0 to 14, as run
here, so that a clean build repeats this route. Its first four passes ran beside trial I above (four threads) and
took 38, 54, 37 and 22 minutes, against 34, 50, 34 and 23 in the second start; the counts of every pass were the
same as in the second start. The route wrote its database at 11:04 UTC::

    detailed_route: 4 h 35 min 58 s elapsed, 38 h 52 min of CPU, peak 35.9 GB
    total wire length 1,361,126 um, 988,964 vias
    antenna check: 0 net and 0 pin violations
    5_route_drc.rpt: one violation
        Short, net4098 against net36991, (344.155, 20.898) - (344.237, 20.916) um on M2

ECO
===

The chain in the build folder then ran ``make top-final`` on fifteen threads, which found every stage up to the
route up to date. Its ECO stage stopped at once on its first top database, since ``eco.tcl`` read
``TOP_FLOW_DIR`` from the environment, which the flow's ``run`` target does not export; it now sources
``hold_cells.tcl`` beside ``flow.sdc`` as ``post_cts.tcl`` does (commit d108f08). The same commit corrected
``route.mk``'s comment on the pass count. That changed the route stage's input hash, so the route stamp was written
again by hand from the committed inputs, without routing again: the comment is the only change, and routing again
takes four and a half hours.

The ECO stage, started again at 11:11 UTC, on the routed database's extracted wires (``5_4_eco.log``)::

    ECO before:   36 slew and 0 capacitance misses, setup WNS -97.4 ps, hold WNS -72.2 ps
    ECO repaired: 34 slew and 0 capacitance misses, setup WNS -79.9 ps, hold WNS 0.1 ps
    Routed hold: 124 endpoints, 246 delay cells, 0 without room for hold and setup
    1,169 kept nets cross a new or changed cell on M1 or M2
    2 nets of the route stage's violation report routed again
    1,851 nets routed again, NDR cleared on 436 kept nets

Its detailed routing of those nets counted 22,441 violations after its first pass (17 minutes, 38.1 GB at peak)
and 1,477 after its second, and it was stopped at the end of that session, during its third pass.

The next session started the stage again three times, each from the routed database and on the same fifteen
threads:

1. With the setup misses written to the log (commit 76d95ff). After the hold cells, setup stood at -79.9 ps with
   a total of -5,591.9 ps, nearly all of it on the deinterleave paths into tiles 0 and 1. The worst starts at
   module 4's flag copy ``u_beat_in.module_slice[4].flag_copy[1].held`` and runs through a BUFx5
   (``place24651``) that drives 35 loads (58.9 fF, 237.5 ps of slew at SS) and a NOR2x1 with 158 ps of slew to
   ``u_tile1/in_data[139]``::

       u_tile1/in_data[139]            -79.9 ps
       u_tile1/in_data[132]            -77.0 ps
       u_tile1/in_data[130]            -71.2 ps
       u_counters.lane[117].hits[0]    -56.4 ps
       u_tile0/in_data[255]            -54.9 ps
       u_beat_in.module_slice[2].slice_data[357]   -43.7 ps
       u_axi.state[1]                   -2.2 ps (core_clk to axi_clk, through three HB4 hold cells)

   The stock repair sizes such drivers, so this start was stopped in its routing and the stage given a setup
   repair on the extracted wires ahead of its hold cells (commit 453d61a).
2. With that repair: 272 endpoints found, 205 cells resized (26 up, 179 to a faster Vt), one pin swap and no
   buffer, setup -97.4 to -2.6 ps on the parasitics that the resizer then holds (a resized driver's net is
   extracted again only after routing). The hold cells that followed took setup back to -33.4 ps, total
   -72.3 ps, on four CSR registers::

       ECO setup repaired: 34 slew and 0 capacitance misses, setup WNS -2.6 ps, hold WNS -72.2 ps
       ECO repaired:       34 slew and 0 capacitance misses, setup WNS -33.4 ps, hold WNS 0.1 ps
       u_csr.irq_status[2]     -33.4 ps   (HB4 and HB3 at its D pin, 194 ps)
       u_csr.request_delay[0]  -12.0 ps
       u_csr.irq_enable[0]     -10.0 ps
       u_csr.fec_on             -8.0 ps
       five beat clock gate enables of modules 0 and 2, -2.6 to -0.1 ps

   At ``u_csr.irq_status[2]`` the two hold cells take 194 ps on the setup path, against the 132 ps that
   ``hold_cells.tcl`` charged them from its one sample endpoint, so the sample misjudges the setup cost at an
   endpoint whose data arrives with another slew. The routing of its 2,611 nets (1,542 of them kept nets over new
   cells) stopped in its third pass, 12 minutes in, with DRT-1231 (no access point) on
   ``u_beat_in.module_slice[2].slice_data[342]/SE``, a pin of a net that it had not been asked to route, a
   stop that the sign-off command's closing notes (section asap7, at 20,000 cells and more) describe.
3. With the signal nets of every cell within 1 um of a new or changed cell routed again too (commit 5a38a2d,
   7,942 more nets, 10,552 in all): the first pass took 29 minutes (62,152 violations), the second 31 minutes
   (6,013), and the third stopped 11 minutes in with DRT-1231 on ``u_stream.tile[3].data[319]/SI``, another
   pin of a kept net, this one not beside a new cell.

Both stops came in the third pass, whose workers rip up every net in their windows: a kept net there has no
guides and its pins have no access point, so the router stops as soon as it must route one again. Routing the
nets beside the new cells does not reach them, since the windows cover any kept net near a violation. The same
notes (sections asap7 at size, and ECOs) give two ways out: route every net again on its guides (about four and a
half hours here), or route the changed nets in a session where every other net is special, with its shapes as
special wires, and splice the result back. Neither fitted in this session, and the ECO stage has not finished on a
top database.

Final stage and sign-off on the route stage's database
======================================================

With the ECO out of reach in this session, the final stage (fill, final report, GDS with the tiles' own) ran by
hand on the route stage's database, with the flow's ``do-finish do-gds`` on fifteen threads (12 minutes), and
without writing the final stamp, so the build folder still holds no ECO or final stage of its own. Sign-off then
ran with ``--record`` (``signoff run signoff/fec_top.toml --record -j 12`` on CPUs 0 to 13, 74 minutes, commit
5a38a2d)::

    SIGNOFF FAIL fec_top (not signed off): 23 passed; failed: routing, lvs;
                 open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  size, design, structure, equiv, placement, bench, crossings, coverage, gatesim, rtl, mutants,
          parasitics, corners, macros, power, grid, drc (3 of 3), exceptions, constrained, sdc, levels, goals
    FAIL  routing  rules/Short/M2: net36991 and net4098 at (344.196, 20.907) um
    FAIL  lvs      6 of 7: 1 short, net36991 to net4098
    OPEN  slack    31 of 45: setup -97.4 ps at SS, u_beat_in.module_slice[5].flag_copy[0].held to
                   u_tile0/in_data[421], 287 of 25,355 endpoints, -6.915 ns in all;
                   hold -72.2 ps at SS (25 endpoints), -64.7 ps at TT (40), -59.1 ps at FF (153), from
                   u_axi.request_wdata[1] to u_csr.counter_clear; shift: hold -72.8 ps at SS (68),
                   output hold at axi_arready -5.9 ps at SS and -49.1 ps at TT
    OPEN  clocks   14 of 21: port registers up to 67.5 ps from the mean at SS (505 of 7,897 over 44.4 ps) and
                   50.0 ps at TT (7 over), at u_beat_in.module_slice[2].slice_data[117]; clock slew 70.2 ps at
                   TT at u_seq.clock_enable_copy[0].held (4 of 10,522 pins over 60 ps)
    OPEN  electrical  10 of 19: slew 36 pins over 0.32 ns at SS (31 at TT, 34 at FF), worst 0.404 ns at
                   u_counters.lane[88].u_clock_gate.u_icg/SE
    OPEN  ir       2 of 3: VDD 2.22% (15.5 mV) at core_clock_root (350.784, 45.63) um, against 2.1%

    figures: synth_cells 42,123, cell_area 9,737.8 um2, core_area 157,676 um2, wire 1,361,130 um,
             power 121.87 mW, setup -0.097424 ns, hold -0.072811 ns, 93,826 timed endpoints

The clock crossing, from sign-off's path reports of ``func`` (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``), with the inter-clock uncertainty that OpenSTA applied::

    core_clk to axi_clk, setup at SS: u_csr.acknowledge to u_axi.state[1], -2.2 ps
        launch 888.9 + 841.5 ps, through three HB4 hold cells; capture 1,777.8 + 646.8 ps,
        inter-clock uncertainty -102.0 ps, library setup -27.9 ps
    axi_clk to core_clk, hold at FF: u_axi.request_wdata[1] to u_csr.counter_clear, -59.1 ps
        launch at 357.6 ps (75 ps source latency and the balancing delay), arrival 470.6 ps;
        capture at 445.4 ps, inter-clock uncertainty +83.0 ps, library hold +1.3 ps

The AXI hold misses at FF run from the AXI request registers into the CSRs (``counter_clear``, ``irq_enable``,
``irq_status``), 43 to 59 ps short, and are among the endpoints that the ECO's delay cells met. The last stage of
the ``axi_clk`` balancing delay, a BUFx2, drives 28.5 fF with 233 ps of slew at SS on these paths.
``scripts/axi_skew.tcl``, run among the own checks below as a measurement without a limit, gives the clock
arrivals at the crossing registers: core_clk to axi_clk pairs differ by -177.2 ps at worst at SS (34 pairs) and
-104.2 ps at FF, axi_clk to core_clk pairs by 205.1 ps at SS (32 pairs) and 150.2 ps at FF.

The drop of the other rails, from sign-off's own logs (``ir/NET.log``): VDD_FEC 1.92% (13.4 mV), VSS 1.67%
(11.7 mV). With the tile's own 0.185%, VDD_FEC totals 2.11% at workload power against the 2.4% that the 3% at
1.25 times peak power leaves. The grid of commit 0f590b6 is thus seen on a routed top for the first time, and it
takes VDD_FEC from 2.28% (run top-r5) to 1.92% and VSS from 1.98% to 1.67%. VDD's worst point moved from the beat
clock leaves (2.15% in run top-r5) to the root of the designed ``core_clk`` tree. A query of the final database
(``read_db`` and the cells whose centres lie near that point, a script not committed) found 61 cells within 3 um
of it: the tree's root, hub and their two feed buffers (four BUFx24 and a BUFx16f, switching every cycle), 26
NOR2x1 and 23 BUFx3 of the deinterleave and its poison gating on the way into the tiles; within 10 um, 187
NOR2x1, 181 BUFx3 and 24 HB4 hold cells among 495 cells. The drop thus sits where the placer packed the
deinterleave gates for the middle tiles beside the root buffers, south of tile 4. Spreading those gates or the
root's buffers, or a denser mesh there, is the fix to try; none was run.

The worst slew pins are the scan enable inputs of the lane counters' clock gates. A query of the final database
(not committed) found their net, ``net26702``, driven by one BUFx24 (``wire26712`` at (343.8, 143.1) um) to 52
ICGx2 SE pins spread over x = 343.2 to 377.0 um and y = 141.8 to 188.7 um, so the far gates, 45 um north near the
top edge, see the wire's RC rather than a weak driver. Splitting such a net into clusters, each with its own
buffer, is the fix to try; repair at global route, at 30% under the limit on estimated wires, did not split it.

The clock path of the worst port register, ``u_beat_in.module_slice[2].slice_data[117]``, was read in a probe
session (OpenROAD with the SS libraries and the tile's SS view, the final database, sign-off's SS parasitics and
the ``func`` SDC, not committed; OpenSTA's own figures, without sign-off's derates): the trunk reaches the root at
377 ps, the hub at 447, the west beat branch at 680 ps after three delay stages, a trim buffer (68 ps) and module
2's fourth beat gate at 779 ps, and then two BUFx24 levels below the gate, the last one driving 11 registers
(27 fF) in 75 ps, with 11.7 ps of wire to this pin: 911 ps at the register. The leaves below each beat gate reach
registers spread along the band, the same spread that gives the gates their lead over their registers, and their
wires are slower extracted than estimated. Placing each gate's registers together, as trials E to I did, is what
removes both.

Every figure here describes the route stage's database, so the slack and the slew are those that the ECO had
repaired on its way (setup -97.4 to -33.4 ps, hold -72.2 to +0.1 ps, slew 36 to 34 misses, before routing). The
one short is the router's last violation, which the ECO routes again. The clock figures are new: the tree stage
read 39.8 ps of spread and 78.7 ps of slew at SS on estimated wires, and on extracted wires the spread is 67.5 ps
at SS. In the same sign-off the last stage of the ``axi_clk`` balancing delay, a BUFx2 driving 28.5 fF, shows
233 ps of slew at SS on the hold path of ``u_axi.core_accepting``; the clocks check names other pins as its worst
at TT, and why it does not count that stage has not been read.

``scripts/ir_maps.py`` drew the drop maps of this sign-off (and of the tile's); they are kept as
``runs/img/ir_r9_VDD.png``, ``ir_r9_VDD_FEC.png``, ``ir_r9_VSS.png``, ``ir_r9_fec_tile_VDD.png`` and
``ir_r9_fec_tile_VSS.png``, since the script's own names hold run top-r5's maps. The VDD map shows the drop along
the south band under the tile row, greatest just south of tile 4 at the tree's root; the VDD_FEC map gives each
tile the drop at its pin node, tile 7 the worst at (524.5, 90.0) um.

``runs/signoff.csv`` is renewed from this run (the ``fec_tile`` rows are those of its earlier record). The layout
picture of this database is ``runs/img/fec_top_r9_final.png``.

Own checks, hand-off and abstract check
=======================================

``bash scripts/signoff.sh --own-checks`` ran on the sign-off results of this run (from 16:15 UTC, beside the
hand-off and the abstract check, which were started by hand on CPUs 0 to 6 and 7 to 13)::

    PASS clamps, slvt-tile, slvt-top, floorplan-tile, floorplan-top, scan-shift-tile, ir-maps, axi-skew,
         power-cycle (304 s), reset-x (576 s), scan-shift-top (1,030 s)
    FAIL flat-timing (498 s)
    signoff: 11 passed, 1 failed

    mode     corner setup WNS  setup TNS  hold WNS   hold TNS  into setup  into hold   out setup   out hold
    func     SS        -134.9   -19839.6     -72.2     -539.6      -134.9      153.2       -51.8      123.7
    fec_off  SS        -134.9   -18786.3     -72.2     -539.6      -134.9      153.2           -          -
    shift    SS         775.8        0.0     -72.8     -656.1      6480.2      102.4      7165.0      123.7
    func     FF         157.6        0.0     -59.1    -1365.7       292.5       28.3       380.2       42.9
    fec_off  FF         157.6        0.0     -59.1    -1365.7       292.5       28.3           -          -
    shift    FF         831.0        0.0     -76.0    -2632.3      7032.5       28.3      7486.5       42.9

Flat timing thus reads the same hold misses as sign-off, and 37.5 ps more setup miss into the tiles than sign-off's
-97.4 ps on the tile's views. The top's scan shift simulation on its final netlist: 27 chains, 26,954 flops, longest 1,048,
shifting 1,112 bits; the capture changed 8,919 flops, and every chain length matches its file (``SCAN_SHIFT
PASS``). ``check_slvt.py``: SLVT 2.19% of 68,221 top instances and 0% of the tile's 10,919.

``make handoff HANDOFF_RUN=top-r9`` built every view (``HANDOFF PASS: 32 files``) from this build folder: the
tile's LEF and Liberty at SS, TT and FF, the GDS of both levels, the UPF, both levels' netlists with and without
supply pins and their scan chain orders, the SPEF of both levels, the SDC of every mode, the drop maps with
``drop.tsv`` and ``supply_current.tsv``, and the pin tables. The manifest records run top-r9, commit 5a38a2d with
a modified tree (the build checkout held the renewed ``runs/signoff.csv`` and the drop maps that the own checks
had just drawn), the tile's sign-off PASS and the top's FAIL, and that the tile's Liberty gives VDD and VSS as
plain input pins. Nothing of it is committed.

``make abstract-check ABSTRACT_CHECK_RUN=top-r9`` compared the tile's views with flat timing through every tile
pin at SS and FF, and fails, with 23 pairs of port and check over its 10 ps tolerance. The worst, in ps (abstract slack less flat
slack at the worst pin of each port, positive where the abstract is optimistic)::

    SS  in_data   setup  -97.4 against -134.9, up to 93.1 optimistic at one pin
    SS  in_data   hold   194.7 against 158.8, up to 46.8
    SS  in_valid  setup   -9.0 against -28.3, up to 32.0
    SS  out_lane  hold   243.0 against 214.5, up to 56.9
    SS  out_data  setup  396.0 against 412.5, 7.2 optimistic to 40.3 pessimistic
    FF  in_data   setup  315.8 against 292.5, up to 55.0
    FF  out_lane  hold   123.7 against 106.5, up to 44.4
    FF  out_valid hold   164.2 against 139.6, up to 24.5

The views characterised at realistic edges (since run top-r6) read 12 to 38 ps better than flat timing on setup
into the tiles at the worst pin of each port (run top-r5: up to 171.5 ps), and 1 to 17 ps pessimistic
on setup out of the tiles. Hold into and out of the tiles reads 16 to 36 ps better at the worst pin of each port,
and up to 56.9 ps at one pin, so the top's hold at the tile pins is to be judged flat, as the integration notes
say.

Not run
=======

- The ECO stage did not finish on any of its five starts, so no ECO or final stamp was written, and the top's
  sign-off read the route stage's database with fill. The ECO's figures above are on the parasitics it held
  before its routing, not extracted again.
- The tile's sign-off ran with ``--release`` only; its figures lie within 2% of the committed record, so the
  record was not renewed.
- Trials G to J were judged on placement estimates at the tree stage; only trials I and J reached global route.

Next
====

- The ECO's routing: route the changed nets in a session where every other net is special with its shapes as
  special wires, and splice the result back, or route every net again on its guides (about four and a half hours
  on fifteen threads). Bound the ECO's detailed route with an end iteration as the route stage does.
- ``hold_cells.tcl``: check each endpoint's setup slack after its chain is inserted, and step down to a shorter
  chain where the sample's cost was too low (``u_csr.irq_status[2]``: 132 ps charged, 194 ps taken).
- Setup into tiles 0 and 1: the flag copies' fanout buffers (BUFx5 on 35 loads) need sizing before routing, so
  that the route stage's database does not carry -97 ps; the ECO's repair showed that sizing alone reaches -2.6 ps.
- Clocks: trace the port spread on extracted wires (67.5 ps at SS against 39.8 ps on estimates), the tile gate
  enable registers' slew (70.2 ps at TT), and the ``axi_clk`` balancing delay's last BUFx2 (233 ps at SS).
- VDD: spread the ``core_clk`` root's buffers or strengthen the mesh under them (2.22% against 2.1%).
- Slew: the scan enable nets of the lane counters' clock gates (0.404 ns).
- A release: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, commit ``runs/signoff.csv``, then ``make
  signoff SIGNOFF_ARGS=--release`` at that commit.
