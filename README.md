# Chiniot-FEC: receive FEC adapter for a raw-mode die-to-die link

This repository holds one block, the receive forward-error-correction adapter of one die-to-die port, in ASAP7 at
1.125 GHz. Eight PHY modules deliver a 4,096-bit beat per core cycle. The adapter splits it into sixteen RS(32,29)
codewords over GF(2^8), corrects one symbol and poisons what it cannot correct in each, and sends a 3,712-bit data
stream with sixteen poison bits north, six cycles after the beat arrived. Eight identical decode tiles (`fec_tile`)
sit on the switchable rail VDD_FEC. The always-on top (`fec_top`) registers the beats, deinterleaves them, clamps
every tile output, counts corrected symbols on each of the 128 lanes, sequences the tile power and serves its CSRs
over AXI4-Lite.

![fec_top of run top-r9 after routing, not signed off](runs/img/fec_top_r9_final.png)

*`fec_top` of run top-r9 (800 x 200 um, the eight tiles in the middle row), from the route stage's database with
fill, as its sign-off read it. It is not a release.*

**The design is not signed off, and release 1.0 has not been made.** `fec_tile` passes sign-off with the release
bars (`signoff run --release`, run top-r9, from a clean checkout of commit f6025be). `fec_top` gave SIGNOFF FAIL in
run top-r9 (commit 5a38a2d, `signoff run signoff/fec_top.toml --record`): 23 checks passed, DRC and the grid among
them; routing and LVS failed on one M2 short, and slack, clocks, electrical and ir are open (on the pending list).
That sign-off read the route stage's database. The routed ECO stage, which repairs setup, hold and slew on the
extracted wires and routes the changed nets again, stopped in run top-r9 with DRT-1231 (a pin without an access
point on a net it had not been asked to route). It now holds every other net as special wiring while it routes,
and in run top-r10 its routing no longer stopped on the same database, but its first round left 163 router
violations, and on the wires extracted after routing its setup fell to -399.5 ps against the route stage's
-97.4 ps; its worst paths run through cells that it added and had sized with no wire on their nets. The stage now fails when its routing
leaves a violation or its slack falls below the route stage's, so `make signoff` still stops there on the top.
Run top-r11 moved fixes ahead of routing: scan chains ordered by clock arrival, the `scan_mode` nets split into
local groups, the tile gates on one clock branch per quarter of the row, the clock root moved off the band's top
row, and global-route estimates matched to run top-r9's extraction. It went through the tree stage and global
route, and its detailed routing was tried but not finished (`runs/top-r11-tree-and-estimates.rst`). Each open item is
listed below and in `signoff/pending` with its figure and cause, and the runs are recorded in `runs/`.

## Targets and results

Figures of `fec_top` are from the sign-off of run top-r9 at commit 5a38a2d unless the run column says otherwise;
those of `fec_tile` are from its `--release` sign-off in run top-r9 at commit f6025be.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.889 ps) | tile: setup +10.7 ps at SS, hold +11.0 ps at FF; top: setup -97.4 ps at SS (287 endpoints), hold -72.2 ps at SS and -59.1 ps at FF (open) | top-r9 |
| latency, module beat to stream | at most 8 cycles, fixed | 6 (`FIGURE latency_cycles`) | bench `+test=sustained`, top-r9 sign-off |
| stream payload rate, beats on 8 of 9 cycles | at least 3,711 Gb/s | 3,711.9995 Gb/s (3712 as sign-off rounds it) | bench `+test=sustained` |
| tile size | 18,500 cells at most (about twice the synthesis count) | 9,237 cells at synthesis, 10,915 placed and routed (`LANES` = 2) | top-r6 |
| top's own size | 85,000 cells at most (about twice the synthesis count) | 42,123 cells at synthesis; sign-off's size check passes | top-r9 |
| tile outline and starting utilization | 1:2, 54% | 40.014 x 80.028 um, 53.6% | tile-r1 |
| channels between tiles | at most 10 um | 9.954 um | top-r1 |
| SLVT share | at most 25% per level | tile 0% of 10,919 routed instances; top 2.19% of 68,221 routed (`scripts/check_slvt.py`) | top-r9 |
| static IR drop, tile share | 0.3% | 0.185% (1.29 mV, VDD) | top-r9 |
| static IR drop, top share | 2.1% on VDD and VDD_FEC | VDD 2.22% at the `core_clk` root (open), VDD_FEC 1.92%, VSS 1.67%; VDD_FEC with the tile's share 2.11% against 2.4% | top-r9 |
| clock spread at the port registers | 44.4 ps from the mean | 67.5 ps at SS (505 of 7,897 over), 50.0 ps at TT, FF within (open) | top-r9 |
| clock slew | 60 ps at TT | 70.2 ps at a tile gate's enable register, 4 pins over (open) | top-r9 |
| slew | 0.32 ns | 36 pins over at SS, worst 0.404 ns on the lane counters' clock gate scan enables (open) | top-r9 |
| tile routing and DRC | no violation | 0 router violations; sign-off DRC and LVS pass | top-r9 |
| top routing, DRC and LVS | routed in all three modes, no violation | one M2 short left by the router after its 17 passes (1,361,126 um of wire); sign-off DRC passes, LVS fails on that short (open) | top-r9 |
| clamps on every tile output | exit criterion 2 | every tile output clamped in the routed top's netlist (`scripts/check_clamps.py`) | top-r9, CI step `clamps` |
| power cycle with tile outputs unknown | exit criterion 3 | passes on the routed top's netlists of runs top-r4, top-r5 and top-r9 once the bench no longer uses Icarus's `$isunknown` on concatenations (see the records); `tests/reset_x` passes | top-r9 |
| scan shift on the final netlists | full scan | both levels pass: top 27 chains, 26,954 flops, the capture changed 8,919 | top-r9 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; tile 30 of 30 and 15 of 15 | CI at commit a97f2a8, top-r6 (tile) |
| coverage | 90% of lines and branches | top 99.3% of lines, 99.2% of branches; tile 100% of both | CI at commit a97f2a8, top-r6 (tile) |

## Open items

| item | figure | cause and state |
|---|---|---|
| routed ECO stage (`make top-eco`) | run top-r10: first routing round (2,715 changed nets, 73,165 held) 163 violations after pass 20, 104 of them within x = 400 to 410, y = 20 to 30 um; setup -399.5 ps and hold -7.6 ps on the wires extracted after it, against -97.4 and -72.2 ps before the ECO | Holding the kept nets removed run top-r9's DRT-1231. The violations sit in the densest spot of the south band (486 cells in 14 x 8 um, 228 of them the tree stage's hold cells on scan hops between beat registers of different module slices), where the ECO put 11 cells. A second round on the 151 named nets alone ended worse (684 when stopped); later rounds now route every net of the cells within 2 um of each violation, and such a round stood at 1,944 violations after 16 passes when stopped. The timing loss comes from sizing without wires on the new nets: the worst path runs through an ECO wire buffer driving 50.7 fF and an ECO hold cell with 561 ps of input slew. The ECO now loads each net that it makes with its half perimeter at 0.2 fF/um and repairs again (commit d334ed1); that has been tried only on a probe buffer, not on a routed run. |
| top setup and hold (`fec_top:slack`) | run top-r9 sign-off: setup -97.4 ps at SS (287 endpoints), hold -72.2 ps at SS, -59.1 ps at FF (153 endpoints), -72.8 ps in shift, `axi_arready` -49.1 ps in shift at TT | The setup misses run from the flag copies through weak fanout buffers (a BUFx5 driving 35 loads with 237 ps of slew) into tiles 0 and 1. Before routing, the ECO's setup repair read -2.6 ps and its 246 delay cells +0.1 ps of hold; the cells first cost -33.4 ps of setup at `u_csr.irq_status[2]`, since `hold_cells.tcl` judges a cell's setup cost from one sample endpoint (132 ps charged, 194 ps there), and the ECO now shortens each chain whose endpoint misses setup (five sizes in run top-r10). Those figures count no wire on the new nets; after routing they were -399.5 and -7.6 ps (run top-r10). |
| top clocks (`fec_top:clocks`) | run top-r9 sign-off: port registers up to 67.5 ps from the mean at SS (505 over 44.4 ps), 50.0 ps at TT; clock slew 70.2 ps at TT (4 pins) | The tree stage read 39.8 ps and 78.7 ps of slew at SS on estimated wires. On extracted wires the worst register's clock ends in two BUFx24 levels below its beat gate, the last taking 75 ps to 11 registers spread along the band, the spread that also gives the gates their lead. The slew sits at the tile gates' enable registers on the west tile branch. |
| top slew (`fec_top:electrical`) | run top-r9 sign-off: 36 pins over 0.32 ns at SS, worst 0.404 ns | The worst are the scan enable pins of the lane counters' clock gates, on a net where one BUFx24 drives 52 gate SE pins spread over 34 x 47 um. The ECO's repair on extracted wires leaves 34 misses on two nets; in run top-r10 the ECO split their loads among 25 BUFx6f (0 misses before routing), and after its routing the extracted wires showed 61 misses, not read one by one and not judged by sign-off. |
| top static drop (`fec_top:ir`) | run top-r9 sign-off: VDD 2.22% (limit 2.1%) | The worst point is at the `core_clk` tree's root near (350.8, 45.6) um, where its four BUFx24 sit among 187 NOR2x1 and 181 BUFx3 of the deinterleave's gating (within 10 um) that the placer packed south of tile 4; VDD_FEC (1.92%) and VSS (1.67%) pass on the new grid. No fix has been run. |
| top routing and LVS (`fec_top:routing`, `fec_top:lvs`) | run top-r9 sign-off: one M2 short, net36991 to net4098 | The M2 short that the router left after its last pass. The ECO routes those nets again; in run top-r10 its routing left 163 other violations (see the routed ECO stage above). |
| flat timing (`scripts/flat_timing.tcl`) | run top-r9 (sign-off's netlists and parasitics): setup -134.9 ps at SS into the tiles, -51.8 ps out of them; hold -72.2 ps at SS, -59.1 ps at FF, -76.0 ps in shift at FF | The same hold misses as sign-off, which the ECO's delay cells meet; 37.5 ps more setup miss into the tiles than sign-off reads on the tile's views (see the tile abstract). |
| beat clock gate enables (part of `fec_top:slack`) | run top-r9 tree stage: -36.1 ps at SS, 21 of 64 gates below zero | Each gate leads its registers, spread along the south band, by 132 ps on average. Trials E to J placed registers or flags under their pins; trial I met every enable but took 25% more wire and stopped in global route (GRT-0183), trial J missed by -23.6 ps after global route. None adopted (run top-r9's record). Their slack on the extracted wires was not read from the sign-off. |
| tile abstract (`make abstract-check`) | run top-r9: the views read 12 to 38 ps better than flat timing on setup into the tiles and 16 to 36 ps better on hold at the tile pins (up to 93.1 ps at one pin) | The views are characterised at realistic edges, each corner in a session of its own and without a driving cell, which brought run top-r5's 171.5 ps down; they still fold the tile's input paths and clock tree into scalar checks. The top's timing at the tile pins is to be judged flat. |
| release 1.0 (`signoff run --release`, `make handoff`) | tile: SIGNOFF PASS with `--release` (run top-r9, commit f6025be); top: SIGNOFF FAIL (run top-r9) | A release takes `make signoff SIGNOFF_ARGS=--record` from a clean checkout, a commit of `runs/signoff.csv` and `make signoff SIGNOFF_ARGS=--release` at that commit. It waits on the items above. `make handoff` built every view from run top-r9 (32 files, its manifest names the top's sign-off FAIL). |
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
    make top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final
    signoff run signoff/fec_tile.toml
    signoff run signoff/fec_top.toml

The tile abstract comes from the placed tile unless `TILE_ABSTRACT_FROM=final` is given, so that CI can place the top
without routing the tile. Both levels from a clean checkout to GDS, sign-off at both levels and the project's own
checks on the final netlists (`scripts/signoff.sh`, about eight hours on this machine's 15 cores, of
them about four and a half in the top's detailed routing; a stopped run goes on from the last stage it saved):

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
hold slack on the extracted wires falls below the route stage's. Run top-r10's result fails on both counts (see
Open items), so `make signoff` does not yet get past it on the top. The hand-off views of both levels, with their manifest, and the check of the tile abstract against
flat timing:

    make handoff
    make abstract-check

`build/` may be a link to a folder that survives between checkouts.
