fec_tile run 4: rebuild from an empty build folder, slew margin, SIGNOFF PASS
=============================================================================

The tile was rebuilt from synthesis to GDS on an empty build folder (``make tile-final``, six threads on CPUs 6 to 11,
about 20 minutes) and signed off again with the scan-capture bench run and the varied capture beats in place. The
sign-off run passed every check but one::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 22 pins over; worst clone1952/A 0.3428 ns (at most 0.32), clone1951/A 0.3423 ns (at most 0.32)
        fail slew/func/FF: 27 pins over; worst clone1952/A 0.3618 ns (at most 0.32), clone1951/A 0.3613 ns (at most 0.32)

All 22 pins hang on ``net1316``, the branch of the scan enable that a BUFx24 (``load_slew1318``) drives to 84 SE pins
and three cloned buffers. The flow's own final report showed the same 22 misses, so the routed wire, not the
extraction, took the slew over Liberty's 0.32 ns: repair at global route had seen it below the limit. Run 3 had
passed with the same settings, so the margin had been thin all along. The tile's
repair now keeps a 20% slew margin (``SLEW_MARGIN`` in ``flow/fec_tile/config.mk``), and the rebuilt tile has no slew
miss in the flow's report and none at sign-off.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first rebuild
     - with the slew margin
   * - slew misses (SS, FF)
     - 22, 27
     - 0, 0 (worst 0.230 ns at SS)
   * - setup WNS at SS
     - +9.7 ps
     - +20.5 ps
   * - hold WNS at FF
     - +9.9 ps
     - +11.2 ps
   * - cell area
     - 1,775.8 um2
     - 1,780.9 um2
   * - wire length
     - 72,668 um
     - 73,124 um
   * - power at the workload (TT)
     - 7.97 mW
     - 7.97 mW
   * - static drop, worst net
     - not compared
     - 0.157% (VSS, 1.1 mV)

The whole run with the margin (``signoff run signoff/fec_tile.toml -j 3 --record``) gave::

    PASS  mutants      2 of 2 items passed, 1146 s
            note: control: the draw gave only 15 of 20 mutants that are not equivalent
    PASS  drc          3 of 3 items passed, 1152 s
            note: the deck ran on 36 of the die's 45 windows; --seed draws others
            note: 11038 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PASS fec_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutants now catch 30 of 30 in the main draw and 15 of 15 in the control draw, since the capture run reads the
tile outputs through the stream registers. Coverage is 100% of lines and branches. The project's own checks on this
run's final netlist::

    SCAN_SHIFT PASS (fec_tile, build/signoff/fec_tile/layout/final.v)      2 chains, 2,054 flops, longest 1,027
    check_slvt: PASS (SLVT 0.00% of 10864 instances, limit 25%)
    check_floorplan fec_tile: floorplan and scan targets met
    ir_maps: fec_tile VDD: worst static drop 1.09 mV (0.16% of 0.7 V)

The DRC deck ran on a sample of windows, as sign-off draws them, and the markers of the ten rules that stock blocks
also break were not judged. The top's views (``make tile-abstract TILE_ABSTRACT_FROM=final``) were written from this
database. The picture is ``runs/img/fec_tile_final.png`` and the drop map ``runs/img/ir_fec_tile_VDD.png``.
