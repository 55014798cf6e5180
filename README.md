# Chiniot-FEC: receive FEC adapter for a raw-mode die-to-die link

This repository holds one block, the receive forward-error-correction adapter of one die-to-die port, in ASAP7 at
1.125 GHz. Eight PHY modules deliver a 4,096-bit beat per core cycle. The adapter splits it into sixteen RS(32,29)
codewords over GF(2^8), corrects one symbol and poisons what it cannot correct in each, and sends a 3,712-bit data
stream with sixteen poison bits north, six cycles after the beat arrived. Eight identical decode tiles (`fec_tile`)
sit on the switchable rail VDD_FEC. The always-on top (`fec_top`) registers the beats, deinterleaves them, clamps
every tile output, counts corrected symbols on each of the 128 lanes, sequences the tile power and serves its CSRs
over AXI4-Lite.

![fec_top of run top-r12 after routing, not signed off](runs/img/fec_top_r12_final.png)

*`fec_top` of run top-r12 (800 x 200 um, the eight tiles in the middle row), from the route stage's database with
fill, as its sign-off read it. It is not a release.*

**The design is not signed off, and release 1.0 has not been made.** `fec_tile` passes sign-off with the release
bars (`signoff run --release`, run top-r9, from a clean checkout of commit f6025be), and its sign-off passed again
in run top-r12. `fec_top` gave SIGNOFF FAIL in run top-r12 (commit 5d2dad6, `signoff run signoff/fec_top.toml
--record`, on the route stage's database with the final stage run by hand): DRC and LVS pass, the detailed router
left no violation, and slack, electrical, ir and clocks are open (on the pending list); routing and LVS report FAIL
only because their pending rows, which they no longer need, were still listed (removed since).
Run top-r12's detailed routing took 1 h 48 min to zero violations (run top-r9: 4 h 36 min to one), on guides
routed again after the repair with half of M2 and 35% of M3 reserved. Those guides sent 277 short nets of the
deinterleave round the congested south band, up to M7 over the tile row: they carry 353 of the slew misses (up
to 0.81 ns at tile inputs) and the setup misses into the tiles. The routed ECO stage, which repairs slew, setup
and hold on the extracted wires and routes the changed nets again, took hold from -85.1 to -9.8 ps, but its
routing of the detoured nets found the same detours, setup fell to -169.3 ps and its first routing round left five
violations, so its guards refused its database and `make signoff` still stops there on the top
(`runs/top-r12-route-eco-signoff.rst`). Each open item is listed below and in `signoff/pending` with its figure and
cause, and the runs are recorded in `runs/`.

## Targets and results

Figures of `fec_top` are from the sign-off of run top-r12 at commit 5d2dad6 unless the run column says otherwise;
those of `fec_tile` are from its `--release` sign-off in run top-r9 at commit f6025be.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.889 ps) | tile: setup +10.7 ps at SS, hold +11.0 ps at FF (rebuilt in run top-r13 on another machine: SIGNOFF PASS, +16.4 and +4.6 ps); top: setup -76.5 ps at SS (219 endpoints), hold -85.1 ps at SS and -62.2 ps at FF (open) | top-r9 (tile), top-r12 |
| latency, module beat to stream | at most 8 cycles, fixed | 6 (`FIGURE latency_cycles`) | bench `+test=sustained`, top-r9 sign-off |
| stream payload rate, beats on 8 of 9 cycles | at least 3,711 Gb/s | 3,711.9995 Gb/s (3712 as sign-off rounds it) | bench `+test=sustained` |
| tile size | 18,500 cells at most (about twice the synthesis count) | 9,237 cells at synthesis, 10,915 placed and routed (`LANES` = 2) | top-r6 |
| top's own size | 85,000 cells at most (about twice the synthesis count) | 42,123 cells at synthesis; sign-off's size check passes | top-r9 |
| tile outline and starting utilization | 1:2, 54% | 40.014 x 80.028 um, 53.6% | tile-r1 |
| channels between tiles | at most 10 um | 9.954 um | top-r1 |
| SLVT share | at most 25% per level | tile 0% of 10,919 routed instances; top 2.52% of 68,018 routed (`scripts/check_slvt.py`) | top-r9 (tile), top-r12 |
| static IR drop, tile share | 0.3% | 0.185% (1.29 mV, VDD) | top-r9 |
| static IR drop, top share | 2.1% on VDD and VDD_FEC | VDD 2.34% south of tile 4 (open), VDD_FEC 1.92%, VSS 1.61%; VDD_FEC with the tile's share 2.11% against 2.4%; at 1.25 times peak power (122.9 mW) VDD 2.92%, VDD_FEC 2.40% (`scripts/ir_maps.py`) | top-r12 |
| clock spread at the port registers | 44.4 ps from the mean | 57.2 ps at SS (102 of 7,897 over), TT and FF within (open) | top-r12 |
| clock slew | 60 ps at TT | within | top-r12 |
| slew | 0.32 ns | 353 pins over at SS, worst 0.81 ns at tile 4's inputs, on nets that global route detoured (open) | top-r12 |
| tile routing and DRC | no violation | 0 router violations; sign-off DRC and LVS pass | top-r9 |
| top routing, DRC and LVS | routed in all three modes, no violation | 0 router violations after pass 7 (1,436,798 um of wire); sign-off DRC passes, routing and LVS pass but for their pending rows (removed since) | top-r12 |
| clamps on every tile output | exit criterion 2 | every tile output clamped in the routed top's netlist (`scripts/check_clamps.py`) | top-r12, CI step `clamps` |
| power cycle with tile outputs unknown | exit criterion 3 | passes on the routed top's netlists of runs top-r4, top-r5, top-r9 and top-r12; `tests/reset_x` passes | top-r12 |
| scan shift on the final netlists | full scan | both levels pass: top 27 chains, 26,954 flops, the capture changed 9,254 | top-r12 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; tile 30 of 30 and 15 of 15 | CI at commit a97f2a8, top-r6 (tile) |
| coverage | 90% of lines and branches | top 99.3% of lines, 99.2% of branches; tile 100% of both | CI at commit a97f2a8, top-r6 (tile) |

## Open items

| item | figure | cause and state |
|---|---|---|
| guides of detailed routing (`make top-regroute`) | run top-r13 (both levels rebuilt on a new machine): the route with half of M2 and 35% of M3 reserved ended with 14 tracks over in 13 cells (GRT-0116) after 60 congestion iterations, at the middle of the south band; 20% on M3 left 11 | This placement has more wire across the middle than run top-r9's. The stage now routes with `-allow_congestion` and fails above 100 tracks over, and gives short nets that it detours the stage's own guides back (commits of run top-r13); neither has run on the top yet. The top was not routed in run top-r13, so the sign-off of record stays run top-r12's. Run top-r13's tree read 97.8 ps of clock pin slew at SS and -46.1 ps of hold at FF (`runs/top-r13-rebuild-regroute.rst`). |
| routed ECO stage (`make top-eco`) | run top-r12: 2,929 nets routed again with 72,813 held, 5 violations after round 1's pass 20; on the wires extracted after it setup -169.3 ps and hold -9.8 ps at SS against -76.5 and -85.1 ps before, 254 slew misses | Its edits (221 slew buffers, 14 split buffers, 237 cells resized, 216 hold cells) read setup -3.7 ps and hold +0.1 ps before routing, with new nets loaded at 0.2 fF/um of their half perimeter (commit d334ed1). It also routes again the 277 detoured nets (commit 5d2dad6), but its incremental global route sent 206 of them round the same congestion, so the slew misses and the setup misses behind them stayed. A second round (674 nets) was stopped at 24 violations after pass 24, above round 1's 5. Its guards refused the database (FLW-0780), so `make signoff` stops at the top's layout step and does not sign off the top. Run top-r10: 163 violations, setup -399.5 ps. |
| top setup and hold (`fec_top:slack`) | run top-r12 sign-off (route stage's database): setup -76.5 ps at SS (219 endpoints, -4.488 ns in all), hold -85.1 ps at SS, -62.2 ps at FF (117 endpoints), -85.7 ps in shift, `axi_arready` -67.9 ps in shift at TT | The setup misses run from the flag copies into tiles 2 to 6 over the detoured nets (a NOR2x1 driving 229 um of wire to a tile pin 41 um away). The hold misses are those that the ECO's delay cells meet (+0.1 ps before its routing, -9.8 ps after). Run top-r9: -97.4 and -72.2 ps. |
| top clocks (`fec_top:clocks`) | run top-r12 sign-off: port registers up to 57.2 ps from the mean at SS (102 of 7,897 over 44.4 ps), the worst `u_beat_in.module_slice[6].slice_data[81]`; TT and FF within; clock slew within 60 ps at TT | Run top-r11's tree (scan order, quarter tile branches, root moved) read 35.5 ps on estimated wires; extracted, the spread grows as in run top-r9 (39.8 ps estimated, 67.5 ps with 505 over extracted). The clock slew miss of run top-r9 (70.2 ps at the tile gates' enable registers) is gone with the quarter branches. The spread on extracted wires has not been traced register by register. |
| top slew (`fec_top:electrical`) | run top-r12 sign-off: 353 pins over 0.32 ns at SS, worst 0.81 ns at `u_tile4/in_data[354]`; 1 pin over its capacitance limit (48.1 fF against 46.1) | The detoured nets of the guides made with the larger M2 and M3 reserve (277 nets of up to four pins routed over twice their half perimeter plus 30 um; none in run top-r9). Run top-r9: 36 pins, worst 0.404 ns, on the lane counters' clock gate scan enables, which the split of the `scan_mode` nets in run top-r11's tree stage took out. |
| top static drop (`fec_top:ir`) | run top-r12 sign-off: VDD 2.34% (16.4 mV) at (370.5, 48.3) um (limit 2.1%) | The worst point moved with the trunk, root and hub (12 um below the tile row since run top-r11) to just south of tile 4, among the deinterleave's gating cells. Run top-r9: 2.22% at the root near (350.8, 45.6) um. No fix of the grid itself has been run. |
| top routing and LVS (`fec_top:routing`, `fec_top:lvs`) | run top-r12 sign-off: routing and LVS pass but for their pending rows, which sign-off asked to remove (removed since) | Run top-r9's M2 short is gone: the route stage ended with no violation. The row stays here until a sign-off with the rows removed shows them passing. |
| flat timing (`scripts/flat_timing.tcl`) | run top-r12 (sign-off's netlists and parasitics): setup -275.7 ps at SS into the tiles, -33.2 ps out of them; hold -85.1 ps at SS, -62.2 ps at FF, -92.3 ps in shift at FF | The setup miss into the tiles lies on the detoured nets (slew up to 0.81 ns at the tile pins), which the tile's views read with less cost; the hold misses are sign-off's. Run top-r9: -134.9 ps into the tiles. |
| beat clock gate enables (part of `fec_top:slack`) | run top-r9 tree stage: -36.1 ps at SS, 21 of 64 gates below zero | Each gate leads its registers, spread along the south band, by 132 ps on average. Trials E to J placed registers or flags under their pins; trial I met every enable but took 25% more wire and stopped in global route (GRT-0183), trial J missed by -23.6 ps after global route. None adopted (run top-r9's record). Their slack on the extracted wires was not read from the sign-off. |
| tile abstract (`make abstract-check`) | run top-r9: the views read 12 to 38 ps better than flat timing on setup into the tiles and 16 to 36 ps better on hold at the tile pins (up to 93.1 ps at one pin) | The views are characterised at realistic edges, each corner in a session of its own and without a driving cell, which brought run top-r5's 171.5 ps down; they still fold the tile's input paths and clock tree into scalar checks. The top's timing at the tile pins is to be judged flat. |
| release 1.0 (`signoff run --release`, `make handoff`) | tile: SIGNOFF PASS with `--release` (run top-r9, commit f6025be); top: SIGNOFF FAIL (run top-r12, commit 5d2dad6) | A release takes `make signoff SIGNOFF_ARGS=--record` from a clean checkout, a commit of `runs/signoff.csv` and `make signoff SIGNOFF_ARGS=--release` at that commit. It waits on the items above. `make handoff` built every view from run top-r9 (32 files, its manifest names the top's sign-off FAIL). |
| insertion delay (plan, not a sign-off check) | 838.6 ps at SS in run top-r8, 826.4 ps in run top-r9's tree stage, against about 450 | The trunk reaches the root at about 375 ps, and the lane counters, the stream banks and the tiles (through their own 249 ps) all come in near 830 ps. |

## Outlines and RTL freeze

RTL freeze was declared at commit 49ff71c, whose RTL run top-r5 built with `make signoff` from a clean checkout.
Since then an RTL change needs a reason from a report, a review or a failing test. Three changes followed, each
with its reason in the commit: no logic between a `phy_*` pin and its register (run top-r5's setup miss of 145 ps),
one tile input clock gate per 64 registers for the later `in_valid` (its new 550 ps budget), and one beat clock gate
per 64 registers (run top-r6's tree stage, -88 ps on the gates' enables). The outlines:

| level | die outline | die_area_um2 (sign-off) |
|---|---|---|
| `fec_tile` | 40.014 x 80.028 um | 3,202.24 |
| `fec_top` | 800 x 200 um, L-shaped, with a 133.28 x 80 um notch in the south-east corner (149,337.6 um2 inside the L) | 160,000 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, CSRs and every collision), verification, design review table, integration notes |
| `model/` | Python reference model with its self-test, and the generator of `tests/cases/codewords.hex` |
| `rtl/cells`, `rtl/tile`, `rtl/top` | SystemVerilog, one module per file; kit cells only behind the wrappers in `rtl/cells` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC of each level by mode (tile `func`, `shift`; top `func`, `fec_off`, `shift`) |
| `upf/` | power intent of both domains |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan, clock and hook scripts of each level |
| `scripts/`, `tests/` | the project's own checks, each with a bad input in `tests/cases/` that it is seen to fail on |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's EDA installation and makes no copy of it: OpenROAD and OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME` with its asap7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make, and `signoff`, the sign-off command of this machine. Only a SIGNOFF PASS from `signoff` counts as
signed off. The pictures in `runs/img` are drawn with ImageMagick (`magick`), which is not needed for the checks.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the bad inputs of the project's own checks, `signoff run --only
lock,design,bench,mutants,coverage` at both levels beside the tile flow through global placement with its stage
checks and the floorplan and scan targets, `signoff run --early` on the placed tile and on the synthesized top, and
the clamp check on the synthesized top.

The flow, stage by stage (each stage saves its database and runs again only when the content of its inputs changes):

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final
    make tile-abstract TILE_ABSTRACT_FROM=final
    make top-synth top-floorplan top-place top-cts top-groute top-regroute top-route top-eco top-final
    signoff run signoff/fec_tile.toml
    signoff run signoff/fec_top.toml

The tile abstract comes from the placed tile unless `TILE_ABSTRACT_FROM=final` is given, so that CI can place the top
without routing the tile. Both levels from a clean checkout to GDS, sign-off at both levels and the project's own
checks on the final netlists (`scripts/signoff.sh`, about seven hours on this machine's 15 cores, of
them 1 h 48 min in the top's detailed routing in run top-r12; a stopped run goes on from the last stage it saved):

    make signoff

The tile's sign-off runs beside the top's layout, and the project's own checks run side by side once the top's
sign-off is done. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` from the run, and
`bash scripts/signoff.sh --own-checks` runs only the project's checks on the sign-off results already in `build/`.

A release takes two sign-off runs, since a release compares its figures with the committed record and `signoff`
refuses `--release` together with `--record` (seen in run top-r9): `make signoff SIGNOFF_ARGS=--record`, then
commit `runs/signoff.csv`, then `make signoff SIGNOFF_ARGS=--release` at that commit. The second finds every
layout stage up to date, since only the record changed, and runs the sign-offs and the own checks again.

`top-eco` repairs slew, setup and hold on the extracted wires of the routed top and routes the changed nets
again, with every other net held as special wiring, in up to four rounds, each in an OpenROAD session of its own
(`eco.tcl`, `eco_route.tcl`, `eco_finish.tcl`). It fails when its routing leaves a violation or its worst setup or
hold slack on the extracted wires falls below the route stage's. Run top-r12's result fails the slack guard (see
Open items), so `make signoff` does not yet get past it on the top, and then does not sign off the top. The hand-off views of both levels, with their manifest, and the check of the tile abstract against
flat timing:

    make handoff
    make abstract-check

`build/` may be a link to a folder that survives between checkouts.
