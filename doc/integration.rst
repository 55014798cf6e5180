=================
Integration notes
=================

``fec_top`` is the receive FEC adapter of one die-to-die port. It takes a 4,096-bit beat from the eight PHY modules
on its south edge in every ``core_clk`` cycle and sends the corrected 3,712-bit stream out of its north edge six
cycles later. Software reaches it over AXI4-Lite on the west edge, where the block also asks the board regulator
for the switchable supply VDD_FEC and takes its test pins. Eight hardened ``fec_tile`` instances inside decode the
codewords on VDD_FEC, and the rest of the block runs on the always-on VDD. The design is described in *Receive FEC
adapter (fec_top)* and the ports and registers in *Interface*. These notes give what the team placing the block
needs, with each figure taken from a named run. Run top-r9 built both levels from a clean checkout with the
present flow, and its top's sign-off (commit 5a38a2d) read the route stage's database, since the routed ECO stage did
not finish. Run top-r10 ran the ECO stage again on that database and was not signed off (see Open items). Figures named for run top-r5 come from the last run whose every stage and own check finished, with
``make signoff`` from a clean checkout. The block is not signed off yet (see Open items).

Outline and pins
================

The block is an L, 800 by 200 um less a notch of 133.28 by 80 um in its south-east corner that the PHY's
clock-forwarding block fills. Its corners, from the DIEAREA of the final DEF of run top-r5, are (0, 0), (0, 200),
(800, 200), (800, 80), (666.72, 80) and (666.72, 0) um. The tiles sit in one row from x = 155 to 545 um and
y = 50 to 130 um. Signals use M1 to M7, and M8 and M9 carry the supply mesh.

Every signal pin is on the west, north or south edge, and none is on the east edge or in the notch. The table is
taken from the final DEF of run top-r5 by ``scripts/handoff.py``, which writes every pin with its layer and
position into the hand-off folder (``pins/fec_top_pins.tsv``); the hand-off of run top-r9 gives the same counts by
side and layer. Positions run along the edge, in um from the
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 18 30

   * - side
     - ports
     - pins
     - layers
     - position
   * - south
     - ``phy_data``, ``phy_valid``
     - 4,104
     - M3, M5 and M7, 1,368 each
     - x = 155.1 to 545.0, module m from x = 155 + 48.75m
   * - north
     - ``rx_data``, ``rx_poison``, ``rx_valid``
     - 3,729
     - M3 and M5, 1,248 each, and M7, 1,233
     - x = 150.1 to 549.9, codeword c above tile c div 2
   * - west
     - scan ports
     - 57
     - M4 and M6
     - y = 10.4 to 59.6
   * - west
     - ``pwr_fec_good``, ``pwr_fec_en``, ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``, ``irq``
     - 7
     - M4 and M6
     - y = 91.5 to 108.6
   * - west
     - AXI4-Lite
     - 112
     - M4 and M6
     - y = 120.3 to 189.7

The west edge thus carries 176 pins, 89 on M4 and 87 on M6. The block has no supply pins in its DEF. Its
supplies come in only through the bumps over its M9 straps (see Supplies and bumps).

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - net
     - voltage
     - use
   * - VDD
     - 0.7 V
     - always on, all logic of the top
   * - VDD_FEC
     - 0.7 V
     - the eight tiles, switched off the die by the board regulator that ``pwr_fec_en`` drives
   * - VSS
     - 0 V
     - common ground of both domains, joined in metal inside the block

The block takes its supplies from the package's 50 um bump array. A bump sits at (25 + 50i, 25 + 50j) um from the
south-west corner, i = 0 to 15 and j = 0 to 3. A site with i + j even is a supply bump, and one with i + j odd is
VSS. A supply bump inside the tile row's bounding box is VDD_FEC, and any other is VDD. The six sites in the notch
have no bump, which leaves 58 bumps, 21 VDD, 8 VDD_FEC and 29 VSS. Tile t lies under column i = t + 3 with one
VDD_FEC and one VSS bump over it. The same rule is given in *Receive FEC adapter (fec_top)*, section Bump map.

::

              i = 0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
     y = 175      S  D  S  D  S  D  S  D  S  D  S  D  S  D  S  D
     y = 125      D  S  D  S  F  S  F  S  F  S  F  S  D  S  D  S
     y =  75      S  D  S  F  S  F  S  F  S  F  S  D  S  .  .  .
     y =  25      D  S  D  S  D  S  D  S  D  S  D  S  D  .  .  .

     D = VDD, F = VDD_FEC, S = VSS, . = notch (no bump)

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - source
   * - ``core_clk``
     - 888.889 ps (1.125 GHz)
     - chip clock
   * - ``axi_clk``
     - 1,777.778 ps (562.5 MHz)
     - ``core_clk`` divided by 2 outside the block
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - tester, on its own pin, used only while ``scan_mode`` is 1

The divider outside the block makes ``axi_clk`` rise 0 to 150 ps after every second rising edge of ``core_clk``,
as seen at the block's pins, and it must keep that phase in every mode. The two clocks are timed as related clocks,
so the paths between them are ordinary timed paths with no synchroniser. The constraints give ``axi_clk`` a fixed
source latency of 75 ps, the middle of the window, because the AXI master outside runs on the same divided clock
and sees the same divider delay. The other 75 ps are charged only to paths between ``core_clk`` and ``axi_clk``,
as uncertainty between the two clocks. OpenSTA uses such an inter-clock uncertainty in place of each clock's own,
so the constraints write it as totals of 102 ps for setup (27 + 75) and 83 ps for hold (8 + 75). Note that run
top-r5 was still constrained with the whole window as source latency, 0 ps early and 150 ps late, on every
``axi_clk`` path.

Each port budget counts from the mean arrival of its clock at the block's port registers, not from the clock pin.
The constraints find that arrival with ``at_mean_arrival`` once the clock tree is built, and they place each port
delay on the register nearest the mean. Sign-off measured these arrivals in run top-r5. In run top-r9's sign-off
the ``core_clk`` mean over the 7,897 port registers was 782.1 ps at SS and 584.3 ps at TT, with registers up to
67.5 ps and 50.0 ps from it (505 and 7 over the 44.4 ps limit, which FF met); the other figures of the table were
not read from that run.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 34

   * - clock
     - port registers
     - mean arrival at SS
     - mean arrival at FF
     - spread at SS
   * - ``core_clk``
     - 7,899
     - 780 ps
     - 449 ps
     - up to 86 ps from the mean (limit 44 ps, open)
   * - ``axi_clk``
     - 44
     - 834 ps
     - 533 ps
     - 2 ps

The ``axi_clk`` figures include its 75 ps of source latency. The clock of a port's boundary is therefore its clock
at the pin, delayed by about 780 ps at SS for ``core_clk``. An outside register that launches into the block or
captures from it must be clocked at that arrival, or the difference comes out of the budgets below.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 12 26 32

   * - ports
     - clock
     - delay outside, max and min
     - inside the block
   * - ``phy_data``, ``phy_valid``
     - ``core_clk``
     - 400 ps, 0 ps
     - a register at the pins, no logic before it
   * - ``rx_data``, ``rx_poison``, ``rx_valid``
     - ``core_clk``
     - 445 ps, 0 ps
     - a register at the pins
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 890 ps, 0 ps
     - about 860 ps left inside
   * - AXI4-Lite outputs, ``irq``
     - ``axi_clk``
     - 890 ps, 0 ps
     - a register, about 860 ps left inside
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk``
     - 2 ns each way
     - in scan shift only
   * - ``core_rst_n``, ``axi_rst_n``, ``pwr_fec_good``
     - none
     - asynchronous
     - a two-stage synchroniser each, at most one core cycle of wire before it
   * - ``pwr_fec_en``
     - none
     - static level
     - a register ORed with ``scan_mode``, at most one core cycle to the pin
   * - ``scan_mode``
     - none
     - static
     - 0 in mission mode

The constraints drive every input with a BUFx2_ASAP7_75t_R and load every output with 5 fF. The PHY meets its budget
by launching ``phy_*`` on ``core_clk`` at the block's mean arrival, so that every bit reaches the block's pins
within 400 ps of that edge and does not change before it. Since the PHY abuts the south edge, the 400 ps cover its
own clock-to-output and its output drive. The stream consumer meets its budget by capturing ``rx_*`` on ``core_clk``
at the same arrival, with at most 445 ps of wire and setup outside. For example, at SS in run top-r5 a bit that the
PHY launches on a ``core_clk`` edge must reach the block's pins within 1,180 ps of that edge at the block's clock
pin, and must not change earlier than 780 ps after it. The AXI master drives and samples its ports on ``axi_clk``,
never on ``core_clk``, at the arrival of ``axi_clk`` at the AXI port registers. Two of its 890 ps budgets together
exceed the 1,778 ps period, so every AXI output is a register, gated by the reset flags.

Resets
======

Both resets are active low, asynchronous at the pins and synchronised inside. Each needs its clock running while it
is low.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - registers, counters and the stream to their reset values, ``pwr_fec_en`` low, tiles powered down
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI slave to idle and ``irq`` low, with the tiles and the stream left running

Either reset may be asserted alone. After a core reset the tiles stay off until software powers them up again. The
outcomes for AXI transfers in flight are given in *Interface*, section Where requests meet.

Power sequence
==============

The block asks for VDD_FEC by raising ``pwr_fec_en`` and learns that it is up from ``pwr_fec_good``. The regulator
must meet these rules.

* ``pwr_fec_good`` is high only while VDD_FEC is in regulation. It may change at any time relative to the block's
  clocks.
* After ``pwr_fec_en`` falls, ``pwr_fec_good`` must fall. The block does not reach its off state, and holds any new
  power-up request, until it does.
* ``pwr_fec_en`` is a register ORed with ``scan_mode`` and is to be taken as a static level.

Software powers the tiles up as follows.

#. Clear ``power_done`` and ``pg_fault`` by writing 0x9 to ``IRQ_STATUS``. To use the interrupt, set bits 0 and 3
   of ``IRQ_ENABLE``.
#. Write 0x1 to ``CTRL``.
#. Wait for ``power_done`` and read ``STATUS``. With ``tiles_on`` (bit 4) set, beats are decoded from then on.
#. If ``pg_fault`` is set instead, power-good fell during power-up. The block has cleared ``fec_on`` and powers
   down by itself. Wait for ``STATUS`` to show state 0 (OFF) and start again.

A power-up takes at least 33 core cycles (about 29 ns) plus the regulator's ramp and two or three cycles of
synchroniser. Beats sent before ``tiles_on`` are dropped and counted in ``DROP_COUNT``.

To park the tiles, software stops the PHY traffic, clears ``power_done`` and writes 0x0 to ``CTRL``. VDD_FEC is off
for certain only once ``power_done`` is set and ``STATUS`` shows state 0 (OFF). A power-down takes at least 14 core
cycles (about 12 ns) and then as long as the regulator needs to pull power-good low. A power-up written during a
power-down is held and carried out from OFF, so ``power_done`` is then set twice, and software should check
``tiles_on`` rather than count interrupts. To clear the counters, write ``CTRL`` with bit 1 set and bit 0 at its
current value (0x3 while the tiles are on). The states and their timing are given in *Interface*, section Power
control.

While the tiles are off
=======================

Every tile output, ``scan_out`` included, passes a clamp in the always-on top that drives 0 while it is closed.
The clamps close in every sequencer state but ON and DOWN_DRAIN, before VDD_FEC falls and until the tiles have been
reset on the next power-up. While they are closed ``rx_valid`` reads 0, ``rx_data`` and ``rx_poison`` hold the last
beat (or 0 after a core reset), no lane count changes, and every beat is dropped and counted. The top keeps
driving the tile inputs from VDD, with the tile clock stopped low, the tile reset asserted and ``in_valid`` at 0.
The UPF describes the clamps as parent-side isolation of PD_TILE with clamp value 0, on VDD. Inputs into PD_TILE
have no isolation.

``scripts/check_clamps.py`` finds every tile output clamped in the final netlist of run top-r5, and the power-cycle
test of that netlist passed with no always-on register unknown. The sign-off command does not judge the UPF, which
supply a cell is on or behaviour with a domain off, so the chip's own power-intent checks should cover these again.

Scan
====

``scan_mode`` is held at 1 for the whole test. It selects ``scan_clk`` for every register, opens all clamps and
clock gates, and holds ``pwr_fec_en`` high, so VDD_FEC must be up before shifting starts. The tester raises
``scan_mode`` and then waits for the regulator. ``scan_en`` is the shift enable. Shift runs at 100 MHz, and the scan
ports have 2 ns outside on each side. Outside test both ``scan_mode`` and ``scan_en`` must be held at 0, because
``scan_en`` drives the scan select of every flop and the test enable of the tile clock gates directly. While
``scan_mode`` is 0 every ``scan_out`` bit reads 0 and ``scan_in`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - flops per chain (run top-r9)
   * - [15:0]
     - tile t, chain j at bit 2t + j, on the tile clock
     - 1,027
   * - [25:16]
     - top, ``core_clk`` domain
     - 1,047 or 1,048
   * - [26]
     - top, ``axi_clk`` domain
     - 45

That makes 27 chains and 26,954 flops (26,946 in run top-r5). The scan flops have only an inverted output, so a
value inverts at each step along a chain. The order of every chain comes with the netlists. From run top-r11 on,
the top's chains are ordered again by clock arrival once its clock tree is built (latest first), so a top chain
no longer follows the placement's order. The shift simulation
of both levels passed on the final netlists of run top-r5 and of run top-r9 (in run top-r9 the capture changed
8,919 flops of the top).

Static drop
===========

The limit is a static drop of 3% (21 mV) on each supply at 1.25 times peak power. Static drop scales with current,
so that is 2.4% (16.8 mV) at the peak workload's power, which is what sign-off measures, and the drops of the two
levels add. The tile's own grid gets 0.3% and the top's mesh 2.1% of each net. The parent must hold every bump at
0.7 V, since the budget covers only the path from the bumps to the cells. Drops in the package and the board come on
top of it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 20 20 22

   * - level
     - net
     - budget at workload
     - run top-r9 at workload
     - at 1.25 x peak
     - worst at
   * - ``fec_tile``
     - VDD
     - 0.3%
     - 0.185% (1.29 mV)
     - 0.231% (1.61 mV)
     - not read
   * - ``fec_top``
     - VDD
     - 2.1%
     - 2.22% (15.5 mV, open)
     - 2.77% (19.4 mV)
     - the ``core_clk`` tree's root near (350.8, 45.6)
   * - ``fec_top``
     - VDD_FEC
     - 2.1%
     - 1.92% (13.4 mV)
     - 2.39% (16.8 mV)
     - ``u_tile7``, at (524.5, 90.0)
   * - ``fec_top``
     - VSS
     - 2.1%
     - 1.67% (11.7 mV)
     - 2.09% (14.6 mV)
     - not read

A tile's supply thus sees 2.11% at workload on VDD_FEC (2.63% at 1.25 times peak), within the 2.4% of the
budget, on the grid of commit 0f590b6, which run top-r9 is the first to sign off on a routed top. VDD misses the
top's 2.1% at the tree's root, where the root's buffers sit among the densely placed gates of the
deinterleave; at 1.25 times peak it stays within the 3% of the whole
path. The drops are sign-off's, on the route stage's database of run top-r9, and the 1.25
times figures are those drops scaled by 1.25. In run top-r5, on the earlier grid, the drops were VDD 2.15%,
VDD_FEC 2.28% and VSS 1.98%.

The currents below come from sign-off's power of the workload run at TT in run top-r9 (121.87 mW), with each
tile counted at the 8.389 mW of its own run on VDD_FEC and the rest on VDD, at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - net
     - power at workload
     - current at workload
     - current at 1.25 x peak
   * - VDD
     - 54.8 mW
     - 78.2 mA (3.7 mA per bump)
     - 97.8 mA
   * - VDD_FEC
     - 67.1 mW
     - 95.9 mA (12.0 mA per bump)
     - 119.8 mA
   * - VSS
     - 121.9 mW
     - 174.1 mA (6.0 mA per bump)
     - 217.6 mA

Tile abstract
=============

The top is placed, routed and signed off with the tile as a hard block whose views are a LEF (outline, signal
pins on M3 and M5, supply pins ``VDD`` and ``VSS`` as M5 straps, blockages) and a Liberty cell for each of SS, TT
and FF. The tile's ``VDD`` connects to VDD_FEC in the top. ``scripts/abstract_check.tcl`` (``make
abstract-check``) checks these views by use. It times the final top netlist with the sign-off parasitics in
``func`` twice at each corner, once with ``fec_tile`` as its Liberty cell and once flat with the tile's netlist and
parasitics under every instance, and it compares the worst slack through every tile pin. A difference is the
abstract's slack less the flat one, so a positive difference means that the abstract is optimistic. The check
fails if any pin is more than 10 ps optimistic.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 14 18 18

   * - port
     - check
     - abstract at SS
     - flat at SS
     - abstract at FF
     - flat at FF
     - most optimistic pin, SS and FF
   * - ``in_data``
     - setup
     - -97.4
     - -134.9
     - 315.8
     - 292.5
     - 93.1, 55.0
   * - ``in_data``
     - hold
     - 194.7
     - 158.8
     - 88.9
     - 62.0
     - 46.8, 30.9
   * - ``in_valid``
     - setup
     - -9.0
     - -28.3
     - 407.8
     - 395.6
     - 32.0, 14.3
   * - ``in_valid``
     - hold
     - 186.8
     - 153.2
     - 54.3
     - 34.8
     - 34.9, 22.2
   * - ``rst_n``
     - setup
     - 120.7
     - 87.5
     - 497.7
     - 483.4
     - 33.8, 17.9
   * - ``out_valid``
     - setup
     - -36.0
     - -29.5
     - 405.1
     - 412.9
     - -6.0, -7.7
   * - ``out_lane``
     - setup
     - -56.4
     - -51.8
     - 379.0
     - 380.2
     - -2.0, 4.1
   * - ``out_lane``
     - hold
     - 243.0
     - 214.5
     - 123.7
     - 106.5
     - 56.9, 44.4
   * - ``out_data``
     - setup
     - 396.0
     - 412.5
     - 631.5
     - 641.9
     - 7.2, 1.7
   * - ``out_data``
     - hold
     - 156.5
     - 123.7
     - 62.3
     - 42.9
     - 38.0, 22.0

The table gives the worst slack in ps over all eight tiles, from run top-r9 (its sign-off's final netlists and
parasitics, on the route stage's database). ``scan_in``, ``scan_en``, ``tile_id`` and ``scan_out`` are constant in
``func`` and have no timed path in either view, and the check writes the other ports (``out_fixed`` and
``out_poison`` too) and every pin into its own tables. On run top-r9 the check fails. Setup into the tiles reads
12 to 38 ps better on the abstract than flat at the worst pin of each port, and hold into and out of the tiles 16
to 36 ps better; setup out of the tiles reads 1 to 17 ps worse. On run top-r5, with views written at ideal edges,
the abstract read about 50 ps better at SS and 20 ps better at FF on nearly every port, up to 171.5 ps.

The abstract leaves out these effects, each of which was seen in run top-r5.

* The slew at the tile pins. The views were written with ideal input edges, and their setup and hold values are
  scalars. In the top the clock pin of ``u_tile7`` sees 210 ps of slew at SS, and its clock pin to ``out_valid``
  then takes 442 ps flat against 394 ps in the Liberty. One ``in_data`` pin of ``u_tile0`` sees 636 ps, after which
  the tile's hold cell takes 265 ps.
* The on-chip variation inside the tile on paths through its pins. The setup and hold values fold the tile's
  input paths and clock tree into one constant, which the top's 5% derates do not reach.
* The paths inside the tile and their hold margins, which only the tile's own sign-off times (setup +10.7 ps at SS
  and hold +11.0 ps at FF, SIGNOFF PASS with the release bars in run top-r9).
* Crosstalk. Neither view nor the flat timing has coupling delay or noise.
* The supply current and the tile's own drop. The Liberty has no power data, and it gives ``VDD`` and ``VSS`` as
  plain input pins without ``pg_pin`` groups.
* Scan shift. The views were written from the functional constraints only, and the top's ``shift`` mode uses them
  unchanged.

The chip team should therefore time the block flat, as ``scripts/flat_timing.tcl`` does, rather than trust the
tile's Liberty at the tile pins.

Hand-off views
==============

``make handoff`` builds every view into one folder (``HANDOFF_DIR``, by default ``build/handoff``) from the
databases that ``make signoff`` leaves, and writes ``manifest.tsv`` with the size and sha256 of each file, the run
(``HANDOFF_RUN``, by default the commit), the commit and whether the tree was clean. It fails with a message if a
view cannot be built, and then writes no manifest. It also fails if a view or a constraint file differs from the
one that sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - folder
     - contents
   * - ``abstract``
     - ``fec_tile.lef`` and ``fec_tile_SS.lib``, ``fec_tile_TT.lib``, ``fec_tile_FF.lib``
   * - ``gds``
     - ``fec_tile.gds``, and ``fec_top.gds`` with the tile's layout merged in
   * - ``upf``
     - ``fec_top.upf``, which loads ``upf/fec_top_domains.upf`` from the folder's root
   * - ``netlist``
     - both levels without supply pins (the flow's final netlist) and with them (``.pg.v``, written by OpenROAD
       from the final database), and the order of every scan chain. The top's supplies enter at its bumps, so its
       ``.pg.v`` gets a port for each of VDD, VDD_FEC and VSS.
   * - ``spef``
     - the extraction that sign-off timed, one file for each level, since the kit gives one set of rules and the
       same wires serve SS, TT and FF (it equals the flow's own final SPEF)
   * - ``sdc``
     - every mode of both levels read on the final database at SS and written back with the mean-arrival
       reference pins and every value resolved
   * - ``ir``
     - the drop maps drawn by ``scripts/ir_maps.py``, the drop of each net at workload and at 1.25 times peak
       power, and the supply current of each net
   * - ``pins``
     - every pin of both levels with its side, layer and position, and a summary by port

Open items
==========

The block is not signed off. ``fec_tile`` passes sign-off with the release bars in run top-r9 (a clean checkout
of commit f6025be). ``fec_top`` gave SIGNOFF FAIL in run top-r9's sign-off (commit 5a38a2d), which read the route
stage's database because the routed ECO stage stopped in its routing (run top-r10's ECO, below, was not
adopted): 23 checks passed, DRC and the grid among
them, routing and LVS failed on one M2 short, and slack, clocks, electrical and ir are open. The README keeps the
current list with each figure.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - state in run top-r9's sign-off (and run top-r10 where named)
     - cause and what is known
   * - routed ECO
     - did not finish in run top-r9: its incremental routing stopped twice in its third pass with DRT-1231, on
       a pin of a net it had not been asked to route. Run top-r10 holds every other net as special wiring: its
       first routing round left 163 violations, and on the wires extracted after it setup read -399.5 ps and
       hold -7.6 ps
     - most of run top-r10's violations lie in the densest spot of the south band (x = 400 to 410, y = 20 to
       30 um). Its edits were sized with no wire on the nets they made; the worst path runs through an ECO wire
       buffer driving 50.7 fF and an ECO hold cell with 561 ps of input slew. The stage now fails when its
       routing leaves a violation or its slack falls below the route stage's
   * - setup and hold of the top
     - setup -97.4 ps at SS (287 endpoints); hold -72.2 ps at SS, -59.1 ps at FF, -72.8 ps in shift, and
       ``axi_arready`` -49.1 ps in shift at TT
     - setup: weak fanout buffers of the flag copies on the deinterleave paths into tiles 0 and 1. Hold: the
       misses that the ECO's delay cells meet
   * - clock spread at the port registers and clock slew
     - 67.5 ps from the mean at SS (505 of 7,897 over 44.4 ps), 50.0 ps at TT; 70.2 ps of clock slew at TT at
       a tile gate's enable register (4 pins over 60 ps)
     - the tree stage read 39.8 ps and 78.7 ps at SS on estimated wires; the rise on extracted wires has not
       been traced
   * - slew
     - 36 pins over 0.32 ns at SS, worst 0.404 ns at the lane counters' clock gates' scan enables
     - the ECO's repair leaves 34 misses on two nets; run top-r10's ECO split their loads (0 misses before its
       routing, 61 on the wires extracted after it, not read one by one)
   * - static drop
     - VDD 2.22% against 2.1%; VDD_FEC 1.92% and VSS 1.67% pass, VDD_FEC with the tile's share 2.11%
       against 2.4%
     - VDD's worst point lies at the ``core_clk`` tree's root near (350.8, 45.6) um
   * - routing and LVS
     - one M2 short, net36991 to net4098, at (344.2, 20.9) um
     - the detailed router's last violation after its 17 passes; the ECO routes those nets again
   * - flat timing and tile abstract
     - see the sections above; the checks on run top-r9's final database are in its record
     - the tables above are from run top-r5 unless they say otherwise
   * - constraints
     - run top-r5 was constrained with the ``axi_clk`` window as source latency and with the tile's earlier
       ``in_valid`` budget, so ``make handoff`` refuses its views
     - run top-r9 is built and signed off on the present constraints
