# Chiniot-FEC: receive FEC adapter for a raw-mode die-to-die link

This repository holds one block, the receive forward-error-correction adapter of one die-to-die port, in ASAP7 at
1.125 GHz. Eight PHY modules deliver a 4,096-bit beat per core cycle. The adapter splits it into sixteen RS(32,29)
codewords over GF(2^8), corrects one symbol and poisons what it cannot correct in each, and sends a 3,712-bit data
stream with sixteen poison bits north, six cycles after the beat arrived. Eight identical decode tiles (`fec_tile`)
sit on the switchable rail VDD_FEC. The always-on top (`fec_top`) registers the beats, deinterleaves them, clamps
every tile output, counts corrected symbols on each of the 128 lanes, sequences the tile power and serves its CSRs
over AXI4-Lite.

![fec_tile after routing](runs/img/fec_tile_final.png)

**The design is not signed off.** `fec_tile` passes sign-off with the release bars (`signoff run --release`, run
top-r9, from a clean checkout of commit f6025be); `fec_top` does not yet. The open items are listed below and in
`signoff/pending`, each with its figure, and the runs are recorded in `runs/`. The top's recorded sign-off figures
in the table are still those of run top-r5. Run top-r9 built both levels from a clean checkout with the present
flow; its top passed global route with no overflow and +0.8 ps of setup on estimated wires, and its detailed
routing, now stopped after pass 17, ended with one M2 short in 4 h 36 min on 15 threads. On the routed database's
extracted wires the ECO stage found setup at -97.4 ps and hold at -72.2 ps, repaired hold to +0.1 ps and setup
to -79.9 ps (paths not yet read), and was still routing its 1,851 changed nets again when this was written
(22,441 violations after the first pass, 1,477 after the second). The top's sign-off has not run on it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.889 ps) | tile: setup +10.7 ps at SS, hold +11.0 ps at FF, extracted; top: setup -145.0 ps at SS, hold -125.8 ps at SS and -117.6 ps at FF, extracted (open) | top-r9 (tile), top-r5 (top) |
| latency, module beat to stream | at most 8 cycles, fixed | 6 (`FIGURE latency_cycles`) | bench `+test=sustained` |
| stream payload rate, beats on 8 of 9 cycles | at least 3,711 Gb/s | 3,711.9995 Gb/s (3712 as sign-off rounds it) | bench `+test=sustained` |
| tile size | 18,500 cells at most (about twice the synthesis count) | 9,237 cells at synthesis, 10,915 placed and routed (`LANES` = 2) | top-r6 |
| top's own size | 85,000 cells at most (about twice the synthesis count) | 42,123 cells at synthesis (about 9,400 of them inverters behind QN-only flops); run top-r5 routed 65,424 instances | top-r7, top-r5 |
| tile outline and starting utilization | 1:2, 54% | 40.014 x 80.028 um, 53.6% | tile-r1 |
| channels between tiles | at most 10 um | 9.954 um | top-r1 |
| SLVT share | at most 25% per level | tile 0% of 10,864 routed instances (run tile-r4); top 3.98% of 65,424 routed | tile-r4, top-r5 |
| static IR drop, tile share | 0.3% | 0.185% (1.29 mV, VDD) | top-r9 |
| static IR drop, top share | 2.1% on VDD and VDD_FEC | 2.15% on VDD and 2.28% on VDD_FEC (both open), 1.98% on VSS | top-r5 |
| tile routing and DRC | no violation | 0 router violations; sign-off DRC and LVS pass | top-r9 |
| top routing and GDS | routed in all three modes | run top-r5: routed with no detailed-route violation (1,247,468 um) and a GDS, sign-off routing, DRC and traced LVS pass; run top-r7: routed with no detailed-route violation (1,335,019 um), GDS, and sign-off DRC, traced LVS, routing and grid checks pass on the new grid | top-r5, top-r7 |
| clamps on every tile output | exit criterion 2 | every tile output clamped in the routed top's netlist (`scripts/check_clamps.py`) | top-r5, CI step `clamps` |
| power cycle with tile outputs unknown | exit criterion 3 | passes on the routed top's netlists of runs top-r4 and top-r5 once the bench no longer uses Icarus's `$isunknown` on concatenations (see the records); `tests/reset_x` passes | top-r4, top-r5 |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 19 of 20; tile 30 of 30 and 15 of 15 | CI at commit a97f2a8, top-r6 (tile) |
| coverage | 90% of lines and branches | top 99.3% of lines, 99.2% of branches; tile 100% of both | CI at commit a97f2a8, top-r6 (tile) |

## Open items

| item | figure | cause and state |
|---|---|---|
| top setup and hold (`fec_top:slack`) | run top-r5 sign-off: setup -145.0 ps at SS, hold -125.8 ps at SS and -117.6 ps at FF; run top-r7 sign-off (728 clock nets without parasitics): setup -97.3 ps, hold -191.2 ps; run top-r8 tree stage: setup -32.2 ps at SS (TNS -151 ps), hold -3.2 ps at FF, and -5.7 ps of setup after global route; run top-r9 (clean checkout) tree stage: setup -36.1 ps at SS, hold +0.8 ps at FF, and +0.8 ps of setup after global route | The PHY window is met at the tree stage by endpoint delay cells sized at SS and FF, which replaced the stock hold repair there (it counted its buffers' setup cost at FF and left two HB4 where one was needed). What is left at the tree stage are the beat clock gates' enables (see below). Not yet signed off. |
| top clocks (`fec_top:clocks`) | run top-r5: port registers up to 86 ps from the mean (limit 44), clock slew 69.2 ps (limit 60); run top-r7 sign-off: 99.3 ps, counted without the tree's wires | Run top-r8's tree stage: 35.1 ps at SS, 32.7 ps at FF, none over, 52.7 ps of slew, on estimated wires. Run top-r9's: 39.8 and 36.2 ps, none over, 78.7 ps of slew at SS at a tile gate's enable register, which hangs on the west tile branch. |
| clock tree net names | run top-r7 sign-off: 728 nets without parasitics, netlist refused by Yosys | The tree script named each net after its buffer, which SPEF cannot tell apart. Fixed since run top-r8; the fix is seen only once a run with it is signed off (run top-r8's build folder was lost before its sign-off, run top-r9 carries the fix). |
| top slew (`fec_top:electrical`) | run top-r5: 73 pins over 0.32 ns at SS, worst 0.395 ns; run top-r7 sign-off: 42 pins, worst 0.357 ns | Repair at global route aims 30% under the limit since run top-r8 (367 misses found, 704 buffers). |
| routed ECO stage (`make top-eco`) | run top-r7: its detailed route reached 2,103,729 violations at 30% of the first pass and was stopped; tile trial of the present script: 91 nets routed again, 0 violations in four passes; run top-r9: 1,851 nets routed again (1,169 of them kept nets over new cells), 22,441 violations after the first pass and 1,477 after the second | Extraction rewrote every wire in place, every net kept its guides, kept clock wires carried a double-spacing rule that the incremental route flagged against the rails, and kept wires ran over new cells' pins. All four are handled, and the ECO routes only when a net changed. It has not yet finished on a top database: on run top-r9 it first stopped on an unexported variable (fixed in commit d108f08), and its second start was still routing when this was written. |
| top static drop (`fec_top:ir`) | run top-r5: VDD_FEC 2.28%, VDD 2.15% (limit 2.1%) | The new grid read 1.83% and 1.53% on run top-r5's database. Run top-r7's sign-off passed DRC, LVS and the grid checks on it, but could not compute its drop, since the power check failed on the netlist. |
| flat timing (`scripts/flat_timing.tcl`) | run top-r5: setup -180.7 ps at SS, hold -125.8 ps at SS and -117.6 ps at FF; run top-r7 at global route (estimates): setup -148.7 ps at SS, hold -129.8 ps at FF; run top-r8 at global route (estimates): setup -36.2 ps at SS, hold -17.7 ps at FF, into the tiles -18.6 ps | Slew limits at the tile pins and no tile hold buffers on the beat inputs since run top-r6; the new tree and the endpoint hold cells since run top-r8. Run top-r9 at global route (placement estimates): setup -29.6 ps at SS (a beat gate's enable), hold -14.3 ps at FF (a PHY input) and -18.5 ps in shift (`axi_arready`). The mean that its port budgets count from includes the tiles' registers, but lies within 2.7 ps of the top's own mean (probe in run top-r9), so that is not the cause. |
| beat clock gate enables (part of `fec_top:slack`) | run top-r9 tree stage: -36.1 ps at SS, 21 of 64 gates below zero; a gate's clock pin leads its registers by 131.9 ps on average | Each gate's 64 registers lie over 150 to 220 um of the south band, near the tiles that read them. Four tree trials on that placement were worse: gates driving their own leaf buffers (three sizes, -82.2 to -101.7 ps) and four copies of each gate (-59.3 ps, with new hold misses). Placing each module's registers (and then also its flag registers) under its own pins, as the plan draws them, cut the spread at the port registers to 15 ps at SS but left the enables at -52.5 to -83.1 ps in three more trials (run top-r9's record). In the last of them (G), module 0's enable net runs 130 um east to the module's status flag register, which stayed where the placer put it, and back to the gates beside the pin (270 ps from the port against 78 ps on module 3). A trial with that register beside the pin too (H) kept the detour, because the net's buffers come from timing-driven global placement, before the hook that moves the registers, and stay where the old loads were; its tree stage ended at -55.4 ps (a CSR path between two taps of the tree) with 42.5 ps of clock slew. Trial I also took those buffers out in the hook: every enable met at its tree stage (worst setup -20.3 ps, on a reset copy to a tile gate's enable register), but its global route needed 25% more wire and 88 minutes to clear its overflow and then stopped with a router error (GRT-0183), since the deinterleave wires now run from the pins to the tiles. Not adopted. Trial J took out only those buffers and put the flags beside the pins, with the placer's own register placement: every enable met at its tree stage (-15.8 ps worst, elsewhere), but after global route its repair ended at -23.6 ps on a beat gate's enable, where run top-r9 met. Not adopted; run top-r9's sign-off will show the routed figure of these enables. |
| tile abstract (`make abstract-check`) | run top-r5: views up to 171.5 ps better than flat timing | The views are characterised at realistic edges since run top-r6; not checked since. |
| release 1.0 (`signoff run --release`, `make handoff`) | tile: SIGNOFF PASS with `--release` (run top-r9, commit f6025be); top: not run | Run top-r9 was started as a release candidate, but `signoff` refuses `--release` together with `--record`, so a release takes a recording run and then a release run (see Commands). The top has not passed sign-off on the present flow, and `make handoff` has not yet built its views from a run on the present constraints. |
| insertion delay (plan, not a sign-off check) | 838.6 ps at SS in run top-r8 (919.9 in run top-r7) against about 450 | The trunk reaches the root at about 375 ps, and the lane counters, the stream banks and the tiles (through their own 249 ps) all come in near 830 ps. A shallower tile tree (143 ps) was tried and not adopted: it failed shift-mode hold at the tile's beat inputs, and the tiles no longer set the latest arrival. |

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
    make top-synth top-floorplan top-place top-cts top-route top-eco top-final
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

`top-eco` repairs slew on the extracted wires of the routed top and routes the changed nets again. The hand-off
views of both levels, with their manifest, and the check of the tile abstract against flat timing:

    make handoff
    make abstract-check

`build/` may be a link to a folder that survives between checkouts.
