=================
Integration notes
=================

``fec_top`` is one receive FEC adapter of a die-to-die port, an L-shaped block of 800 by 200 um less a 133.3 by 80
um notch in the south-east corner for the PHY's clock-forwarding block. It abuts the eight PHY modules on its south
edge, sends the corrected stream from its north edge, and has its control, clock, reset, regulator and test pins on
its west edge. The eight tiles inside are hardened once and sit on a switchable supply. The design and its floorplan
are in *Receive FEC adapter (fec_top)*, and the ports and registers in *Interface*.

Deliverables
============

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - tile abstract
     - ``fec_tile.lef`` (outline, pins on M3 and M5, supply pins ``VDD`` and ``VSS`` as M5 straps) and
       ``fec_tile_SS.lib``, ``fec_tile_TT.lib``, ``fec_tile_FF.lib``, one corner per file
   * - GDS
     - ``fec_tile`` and ``fec_top``
   * - UPF
     - PD_TOP and PD_TILE with their supplies, power states and the clamps as parent-side isolation
   * - netlists
     - final Verilog of both levels with the scan chains stitched, and the order of each chain
   * - SPEF
     - both levels at each corner
   * - SDC
     - ``fec_top`` in ``func``, ``fec_off`` and ``shift``, ``fec_tile`` in ``func`` and ``shift``
   * - IR maps
     - static drop on VDD and VDD_FEC, drawn by ``scripts/ir_maps.py`` from the sign-off ``ir`` results

The top is timed in sign-off with the tile's Liberty, which leaves out the paths inside the tile.
``scripts/flat_timing.tcl`` times both levels flat in all three modes at SS and FF, and the chip team should time
the block flat too.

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
     - always on, the top logic
   * - VDD_FEC
     - 0.7 V
     - the eight tiles, switched off the chip by the board regulator
   * - VSS
     - 0 V
     - common ground of both domains, joined in metal inside the block

The block takes its supplies from the package's 50 um bump array. The bumps sit at (25 + 50i, 25 + 50j) um from the
lower-left corner of the block, i = 0 to 15 and j = 0 to 3, none in the notch. A site with i + j even is a supply
bump and one with i + j odd is VSS. The supply bumps inside the tile row's bounding box (x = 155 to 545 um, y = 50
to 130 um) are VDD_FEC, and the others VDD. That gives 58 bumps: 8 VDD_FEC, 21 VDD and 29 VSS. The static drop
inside the block, from the bumps to the cells, is budgeted at 3% (21 mV) at 1.25 times peak power on each rail.
Drops in the package and the board come on top of it.

The regulator of VDD_FEC is driven by ``pwr_fec_en`` and answers with ``pwr_fec_good``. It must meet these rules:

* ``pwr_fec_good`` is high only while VDD_FEC is in regulation, and may be asynchronous to the block's clocks.
* After ``pwr_fec_en`` falls, ``pwr_fec_good`` must fall. The block does not reach its off state, and holds any
  new power-up request, until it does.
* ``pwr_fec_en`` comes from a register (ORed with ``scan_mode``) and is to be taken as a static level.

Clocks at the boundary and port budgets
=======================================

``core_clk`` runs at 888.889 ps (1.125 GHz). ``axi_clk`` is ``core_clk`` divided by 2 outside the block, and at the
block's pins it must rise 0 to 150 ps after every second ``core_clk`` rising edge. The two are timed as related
clocks, and the divider must keep that phase in all modes. ``scan_clk`` runs at 10 ns. Both functional clocks must
run while their resets are low.

Every port budget counts from the mean arrival of its clock at the block's port registers, not from the clock pin.
The boundary clock of a port is therefore its clock delayed by the block's mean insertion delay to those registers.
The constraints compute that delay with ``at_mean_arrival`` once the tree is built, and the runs record it. The PHY
must launch ``phy_*``, and the stream consumer capture ``rx_*``, on ``core_clk`` at that arrival. The AXI master
must drive and sample the AXI ports on ``axi_clk`` at its arrival at the AXI port registers, since a port on the
divided clock is timed against that clock and never against ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - ports
     - clock
     - delay outside
     - note
   * - ``phy_data``, ``phy_valid``
     - ``core_clk``
     - input 400 ps max, 0 min
     - the PHY abuts and the registers sit at the pins
   * - ``rx_data``, ``rx_poison``, ``rx_valid``
     - ``core_clk``
     - output 445 ps max, 0 min
     - registers at the pins
   * - ``axi_*``, ``irq``
     - ``axi_clk``
     - 890 ps each way, 0 min
     - outputs are registers
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk``
     - 2 ns each way
     - in scan shift only
   * - ``core_rst_n``, ``axi_rst_n``, ``pwr_fec_good``
     - none
     - asynchronous
     - each through a two-stage synchroniser
   * - ``pwr_fec_en``
     - none
     - static level
     - registered inside
   * - ``scan_mode``
     - none
     - static
     - 0 in mission mode, with ``scan_en``

The constraints drive the inputs with BUFx2_ASAP7_75t_R and load the outputs with 5 fF.

Resets
======

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles.
Either can be asserted alone. A core reset powers the tiles down, so software must power them up again after it. An
AXI reset leaves the tiles and the stream running.

Power-up and power-down by software
===================================

Power-up:

#. Clear ``power_done`` and ``pg_fault`` by writing 0x9 to ``IRQ_STATUS``. To use the interrupt, set bits 0 and 3
   of ``IRQ_ENABLE``.
#. Write 0x1 to ``CTRL``.
#. Wait for ``power_done`` and read ``STATUS``. With ``tiles_on`` (bit 4) set, beats are decoded from then on.
#. If ``pg_fault`` is set instead, the regulator lost power-good during power-up. The block has cleared
   ``fec_on`` and powers down by itself. Wait for ``STATUS`` to show state 0 (OFF), then start again.

The power-up takes at least 33 core cycles (about 29 ns) plus the regulator's ramp. Beats that the PHY sends before
``tiles_on`` are dropped and counted in ``DROP_COUNT``.

Power-down (park):

#. Stop the PHY traffic, or the beats that follow are dropped and counted.
#. Clear ``power_done`` and write 0x0 to ``CTRL``.
#. Wait for ``power_done`` with ``STATUS`` showing state 0 (OFF). Only then is VDD_FEC off for certain.

The power-down takes at least 14 core cycles (about 12 ns) and then as long as the regulator needs to pull
power-good low. A power-up request written during a power-down is held and carried out once OFF is reached, so
``power_done`` is then set twice, at OFF and at ON. Software should therefore check ``tiles_on`` rather than rely on
the interrupt alone. After a core reset the block reaches OFF by itself, which also sets ``power_done``.

To clear the counters, write ``CTRL`` with bit 1 set and bit 0 at its current value (0x3 while the tiles are on).

Scan hookup
===========

``scan_mode`` is held at 1 for the whole test. It selects ``scan_clk`` for all registers, opens all clamps and clock
gates, and holds ``pwr_fec_en`` high. VDD_FEC must be up before shifting starts, and the tester waits for the
regulator after raising ``scan_mode``. ``scan_en`` is the shift enable. There are 27 chains, each with one
``scan_in`` and one ``scan_out`` bit.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - bits
     - chains
     - length (estimate)
   * - [15:0]
     - tile t, chain j at bit 2t+j
     - about 1,030 flops each
   * - [25:16]
     - top, ``core_clk`` domain
     - about 1,040 flops each
   * - [26]
     - top, ``axi_clk`` domain
     - the AXI slave's registers

The scan flops have only an inverted output, and values invert along a chain. The stitch script writes the order of
each chain, and that file goes with the netlist. While ``scan_mode`` is 0 all ``scan_out`` bits read 0 and
``scan_in`` is ignored. ``scan_en`` is not ignored, because it drives the scan select of all flops and the test
enable of the tile clock gates directly, so it must be held at 0 in mission mode, as must ``scan_mode``.

Status
======

The design is not signed off yet. The sizes, the floorplan figures and the IR figures in the specification rest on
estimates until the runs replace them, and the results of each run (stage reached, timing, overflow, DRC count and
area) are in ``runs/``. Items still open are listed in ``signoff/pending``. The delivered views are preliminary
until one full ``make signoff`` run gives SIGNOFF PASS at both levels and the project's checks pass:
``scripts/flat_timing.tcl``, ``scripts/axi_skew.tcl``, ``scripts/check_clamps.py``, ``scripts/check_slvt.py``,
``scripts/ir_maps.py``, ``tests/scan_shift``, ``tests/power_cycle`` and ``tests/reset_x``.

Note that the sign-off command does not judge the UPF, which supply a cell is on, missing clamps, or behaviour
with a domain off. In this project those are covered by ``scripts/check_clamps.py`` and ``tests/power_cycle``, and
the power-intent checks of the chip should cover them again at chip level.
