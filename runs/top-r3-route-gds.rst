fec_top run 3: clock trees, routing and GDS on the signed-off tile
=================================================================

The top was built again from synthesis on the views of the signed-off tile of run tile-r4 (``make top-final``, four
threads up to the tree and eight for routing). Placement came out better than in run 2, and the setup repair after
the tree and at global route is now bounded (``flow/fec_top/post_cts.tcl``, ``flow/fec_top/pre_global_route.tcl``)
because of the clock-gate enable misses described in run 2.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clocks)
     - after the tree and repair
     - global route, after repair
   * - setup WNS at SS
     - -7.1 ps
     - -339.6 ps
     - -352.4 ps
   * - setup TNS at SS (endpoints)
     - -23.2 ps
     - -52,417 ps
     - -148,585 ps
   * - failing setup endpoints
     - 
     - 1,881
     - 3,969
   * - hold WNS at FF
     - -144.6 ps (before repair)
     - -125.8 ps
     - not repaired
   * - top to tile inputs, tile outputs to top
     - +53.3 ps, +2.8 ps
     - 
     - 

Clock trees
-----------

``flow/fec_top/cts_report.tcl`` on the tree after repair (placement parasitics, midway between early and late):

::

    slow core_clk           10389 pins  min   664.8  mean   730.6  max   895.7 ps
    fast core_clk           10389 pins  min   412.6  mean   439.6  max   536.1 ps
    slow axi_clk               45 pins  min   959.2  mean   959.6  max   960.2 ps
    fast axi_clk               45 pins  min   604.1  mean   604.7  max   605.8 ps
    slow tile_clk_pins          8 pins  min   475.9  mean   498.9  max   510.1 ps
    fast tile_clk_pins          8 pins  min   305.1  mean   315.9  max   325.7 ps

The tile pins lead the mean of the top's registers by 232 ps at SS and 124 ps at FF, against the tile's own insertion
delay of 221 and 130 ps. The axi_clk arrivals include the 75 ps mean of its source latency window. The spread of
231 ps at SS over the core registers is the tree builder's, and it is the largest single cause of the register
misses below. The axi_clk chain came out as 7 BUFx2 and 4 BUFx24 stages:

::

    [INFO FLW-0703] axi_clk balance: a BUFx2 stage gives 26.0 ps at SS and 11.2 at FF, a BUFx24 stage 99.1 and
                    68.7, so 6.61 and 4.40 of them, 7 and 4
    [INFO FLW-0701] axi_clk balance, 11 stages: core_clk later by slow 11.4 ps, fast -11.1 ps
    [INFO FLW-0704] axi_clk balance: reach 163.4 um, SS and FF gaps add up to 0.3 ps

Repair
------

The hold repair after the tree left -125.8 ps at FF on the AXI inputs. The axi_clk source latency window of 0 to
150 ps counts against hold on every AXI input path, and the HB4xp67 delay cells that repair used for it are three to five
times as slow at SS as at FF (96 to 170 ps against 34 to 36 ps in these paths), so that the same paths then failed
setup at SS
(``axi_awvalid`` to ``u_axi.request_address[2]``, -174.7 ps). At global route the hold repair stalled at -145 ps on
``u_axi.write_ready`` after about 400 rounds and ran over 1,000 more with no gain, and ``-max_iterations`` does not
bound it, so it was left out of that stage. The setup repair there, bounded to 300 rounds, took 297 s.

Global route
------------

With the 0.10 adjustment the global route had no overflow in 3 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             3744615        424807           11.34%             0 /  0 /  0
    M6             3235321        224742            6.95%             0 /  0 /  0
    Total         23385325       2175690            9.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1382031 um

This confirms the L outline with H = 200 um for routing.

Detailed routing and GDS
------------------------

Detailed routing on eight threads converged to no violation, with about 22,000 after the first pass, 3,115 after the
second and 29, 1 and 1 in the last rounds. The routing stage took 7,164 s and the wire came to 1,255,110 um. The
finishing stage then stopped in the stock final report, which deletes every obstruction before it writes the final
DEF::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The 30 obstructions that OpenROAD makes over the notch of the L-shaped die on every layer are of that kind.
``flow/fec_top/layer_rc.tcl``, the hook ahead of that report, now keeps them, and the stage then wrote
``6_final.odb`` and the merged ``6_final.gds`` with the tiles' GDS in 765 s. The flow's own drop analysis (its
sources, at 0.63 V) read 56.0 mV worst on VDD and nothing on VDD_FEC, whose load sits inside the tiles. That is not
the sign-off figure, which uses the bump sources and the workload.

Own checks on the final netlist (``6_final.v``)::

    tile outputs: 3880 expected, 0 not clamped; 3864 data clamps and 16 scan_out clamps reached
    check_clamps: PASS
    check_slvt: PASS (SLVT 4.36% of 65284 instances, limit 25%)
    POWER_CYCLE PASS (build/fec_top/results/asap7/fec_top/base/6_final.v)
    RESET_X PASS (build/fec_top/results/asap7/fec_top/base/6_final.v)

The clamp check first failed on this netlist on one bit, ``u_tile0/out_valid``, which reached its valid clamp on
pin B: timing repair had swapped the AND's inputs. The check now takes the tile bit on either pin and judges the pass
on the other, and it still fails its bad inputs (a clamp taken out, unparsed text, no tile). A partial sign-off run on this
database (``signoff run signoff/fec_top.toml --only placement,macros,grid,routing,structure,size``) passed
placement, macros, grid and size::

    PASS  size         2 of 2 items passed, 23 s
    OPEN  structure    4 of 6 items passed, 38 s
            fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_bresp[1], axi_rdata[16], ...
            fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_arprot[0], ...
    placement, macros, grid: every item passed but the pending rows, which are now removed

The structure misses are bits that the interface defines as constant or ignored, and they still need their
``[[allow]]`` entries with reasons. The routing check had not finished when this record was written. No whole
``signoff run`` has judged this database yet, and the scan shift, flat timing, axi_skew and IR maps have not run on
it. The picture of
the final database is ``runs/img/fec_top_final.png``.

Own checks on the tree's netlist
--------------------------------

With no final netlist yet, the project's checks ran on the netlist that ``tests/scan_shift/write_netlist.tcl`` wrote
from ``4_cts.odb`` (after the tree, the balancing chain and repair), with the tiles as RTL or as the netlist of run
tile-r4:

::

    check_clamps: tile outputs: 3880 expected, 0 not clamped; 3864 data clamps and 16 scan_out clamps reached
    check_clamps: PASS
    check_slvt: PASS (SLVT 3.01% of 65161 instances, limit 25%)
    10434 always-on flops probed at the end, 0 unknown
    beats sent 540, checked at the output 239, of them sent while on 213
    POWER_CYCLE PASS (build/scan_sta/fec_top_4_cts.v)
    RESET_X PASS both
    scan_shift: 27 chains, 26866 flops, longest 1039, shifting 1103 bits, seed 1
    scan_shift: the capture changed 9284 flops; every chain length matches its file
    SCAN_SHIFT PASS (fec_top, build/scan_sta/fec_top_4_cts.v)

These are not the sign-off of the final netlist, which the pending list still asks for. The pictures of this run are
``runs/img/fec_top_place.png`` (placed) and ``runs/img/fec_top_cts.png`` (after the tree).

Next
----

The routed top will not meet timing until the clock gates get their enables in time. The changes this run points to,
in order of their share of the misses:

* Clock the tile clock-gate enable register from the tiles' branch of the tree. A trial on this run's tree
  database, with ``u_seq.tile_clk_en`` moved by hand onto the net that clocks ``u_tile_clk_gate0``, took the gate
  enables of tiles 0, 3 and 7 from -36, -140 and -238 ps to +229, +88 and -29 ps at SS, and the register's own input
  from +274 to -10 ps (hold +46 ps at FF). One copy of the register beside each tile gate, each on its own tile's
  branch, would leave none of them short. The trial was not kept.
* Form the stream clock-gate enables a cycle ahead from registered valids, rather than through the eight valid clamps
  in the same cycle.
* Split each beat clock gate into smaller groups, so that its tree is shallower, and build the OR of ``phy_valid``
  near the gates.
* Balance the core tree's groups after the tree builder, which leaves 231 ps of spread at SS.
* Fix AXI hold with BUFx2 chains rather than HB cells, whose SS delay takes the setup margin.
