==============================
Receive FEC adapter (fec_top)
==============================

The adapter sits between the eight PHY modules of one die-to-die port and the receive path of the accelerator. The
link runs in raw mode, without the flit CRC and retry, and errors on the link must be corrected here or marked. In
each core cycle the PHY can deliver a 4,096-bit beat, 512 bits from each module, which holds sixteen Reed-Solomon
codewords. The adapter corrects one symbol in each codeword, poisons a codeword that it cannot correct, and sends
the 3,712 data bits and 16 poison bits north as a stream with a valid bit and no backpressure. It also counts the
corrected symbols of each lane for software. Each die has four of these adapters, one per port.

The block is built in two levels. The tile ``fec_tile`` decodes two codewords per beat. It is hardened once and
placed eight times on the switchable rail VDD_FEC. The top ``fec_top`` runs on the always-on rail VDD. It registers
the beats, deinterleaves them, clamps the tile outputs, registers the stream, counts errors per lane, sequences the
tile power and serves the CSRs over AXI4-Lite. The ports and registers are specified in *Interface*, and the
chip-level view is in *Integration notes*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - instance
     - module
     - function
   * - ``u_beat_in``
     - ``fec_beat_in``
     - module registers at the south edge, valid check, drop and mismatch pulses
   * - (wires only)
     - ``fec_deinterleave``
     - routes the symbols of each codeword from the module registers to the tile inputs
   * - ``u_tile0`` .. ``u_tile7``
     - ``fec_tile``
     - syndromes, location, decision, correction and lane number for codewords 2t and 2t+1
   * - ``u_clamps``
     - ``fec_clamp_bank``
     - one clamp per tile output bit, each tile's clamps placed directly north of it
   * - ``u_stream``
     - ``fec_stream_out``
     - stream registers at the north edge
   * - ``u_counters``
     - ``fec_lane_counters``
     - 128 saturating lane counters in two stages
   * - ``u_axi``
     - ``fec_axi_slave``
     - AXI4-Lite handshake on ``axi_clk``
   * - ``u_csr``
     - ``fec_csr``
     - registers, drop and mismatch counts, interrupt causes, read data register
   * - ``u_seq``
     - ``fec_power_seq``
     - tile power sequencer
   * - ``u_core_clk_mux``, ``u_axi_clk_mux``, ``u_tile_clk_gate0`` .. ``7``
     - ``fec_clock_mux``, ``fec_clock_gate``
     - clock selection for scan and the per-tile clock gates

Inside the tile, ``fec_decode_lane`` decodes one codeword per cycle from ``fec_syndrome``, ``fec_locate`` and
``fec_correct``, with the field arithmetic in ``fec_gf_pkg``. The kit cells that the RTL needs by name sit behind
four wrappers in ``rtl/cells``: ``fec_clock_gate`` (ICGx2), ``fec_clock_mux`` (INVx2 and AO22x2), ``fec_sync`` (two
DFFHQNx1 without reset) and ``fec_clamp`` (AND2x2, the output is the input AND pass). All clock gates, clock muxes,
synchronisers and clamps in the design are these, and no other RTL instantiates a kit cell.

Code and interleave
===================

The code is a shortened RS(32,29) code over GF(2^8) with the primitive polynomial 0x11D and alpha = 0x02. The
generator has the roots alpha^0, alpha^1 and alpha^2, which gives a minimum distance of 4. It corrects one symbol
and detects two. Symbol p of a codeword is the coefficient of x^p. Positions 0 to 2 hold the check symbols and
positions 3 to 31 the data, and data byte j of a codeword is position j+3.

Decoding
--------

The tile computes the three syndromes S_j = sum over p of r_p alpha^(j p), for j = 0, 1, 2. A single error of value
e at position i gives S0 = e, S1 = e alpha^i and S2 = e alpha^(2i). We test all 32 positions in parallel with
match[i] = (S1 == S0 alpha^i) and (S2 == S1 alpha^i). While S0 is non-zero at most one position can match.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - decision
     - condition
     - output
   * - clean
     - all three syndromes are zero
     - data unchanged, not poisoned
   * - fixed
     - a syndrome is non-zero and exactly one position matches
     - S0 added to the symbol at that position, the lane of that symbol reported
   * - poison
     - a syndrome is non-zero and no position matches
     - data unchanged, poison bit set

A fix at a check position (0 to 2) still counts as fixed and is counted on its lane, but it changes no output byte.
Three or more errors can look like a single one and be miscorrected, which the code cannot prevent.

Interleave
----------

Module m (0 to 7) carries ``phy_data[512m +: 512]``. Its lane l (0 to 15) is bits [32l +: 32] of that, and byte b of
the lane is bits [32l + 8b +: 8]. Symbol p of codeword c (0 to 15) is byte b = p mod 4 of lane l = (c + 4b) mod 16
of module m = p div 4. Each codeword thus takes four symbols from each module, each from a different lane, and a
failing lane costs any codeword one symbol at most. Because the low two bits of the lane always equal those of the
codeword, a lane carries one symbol of each of four codewords in every beat. The lane number used by the counters
and by ``out_lane`` is 16m + l (0 to 127). Tile t decodes the codewords 2t and 2t+1.

Worked example
--------------

Take codeword 5 with the data bytes 0x01, 0x02, ... 0x1D (data byte j is j+1). Solving the three syndrome equations
gives the check bytes r0 = 0x0F, r1 = 0xF7 and r2 = 0xF9. Position 10 holds data byte 7, which is 0x08. It travels
in module 2 (10 div 4) as byte 2 (10 mod 4) of lane (5 + 8) mod 16 = 13, that is in ``phy_data[1456 +: 8]``, and its
lane number is 32 + 13 = 45. Lane 13 of module 2 carries symbols 8 to 11 of the codewords 13, 9, 5 and 1 in its
bytes 0 to 3.

Suppose lane 45 corrupts the byte to 0x52, an error value of 0x5A. Tile 2 receives codeword 5 as its second codeword
(k = 1), with this byte at ``in_data[336 +: 8]``. The syndromes are S0 = 0x5A, S1 = 0x30 and S2 = 0x35. With
alpha^10 = 0x74 we get S0 alpha^10 = 0x30 and S1 alpha^10 = 0x35, so only match[10] is set. The tile writes 0x52 xor
0x5A = 0x08 to ``out_data[288 +: 8]`` (232 + 8 x 7), sets ``out_fixed[1]`` and puts 45 in ``out_lane[13:7]``. The
top sends the byte on ``rx_data[1216 +: 8]`` with ``rx_poison[5]`` at 0, and ``LANE_COUNT[45]`` (address 0x1B4) goes
up by one. If instead two symbols are hit (0x11 at position 4 and 0x22 at position 20), the syndromes are 0x33, 0x7B
and 0xC5, no position matches, ``rx_poison[5]`` is set and the data passes unchanged.

Pipeline
========

A beat on the ``phy_*`` pins in cycle n leaves on ``rx_*`` in cycle n+6, against a limit of eight. The latency is
fixed, with no stall and no backpressure. Edge k below is the rising edge of ``core_clk`` at the end of cycle n+k-1.

.. list-table::
   :header-rows: 1
   :widths: 8 16 60 16

   * - edge
     - where
     - registers loaded
     - beat held in
   * - 1
     - ``u_beat_in``
     - module registers, valid flag copies, ``accept`` copies
     - cycle n+1
   * - 2
     - tile
     - input registers, after the deinterleave wires
     - cycle n+2
   * - 3
     - tile
     - syndromes S0, S1, S2 of each decode lane
     - cycle n+3
   * - 4
     - tile
     - 32-bit match vector, non-zero flag, error value (S0)
     - cycle n+4
   * - 5
     - tile
     - decision, lane number, corrected data in the output registers
     - cycle n+5
   * - 6
     - ``u_stream``, ``u_counters``
     - stream registers, stage A of the lane counters
     - cycle n+6, on ``rx_*``
   * - 7
     - ``u_counters``
     - stage B, the 128 counters
     - cycle n+7

At edge 1 the 512 registers of module m load ``phy_data[m]`` through the module's own clock gate, whose enable is
``phy_valid[m]``, and hold otherwise. No logic stands between a ``phy_*`` pin and its register, since the 400 ps
input budget leaves no time for a wire along the tile row. Each module's ``phy_valid`` bit is registered at its pins
on every edge, in eight identical flag registers, one for each tile's share (``module_slice[m].flag_copy[t]``).
Each copy drives only that share's 64 ANDs, so a silent module gives zero bytes and never stale or unknown ones.
With one flag per module, the mask's buffer tree reached across the whole tile row and missed setup by 152 ps in
the flat timing of run top-r4.

In the cycle after edge 1, tile t's ``in_valid`` is the OR of its own eight flag copies, ANDed with
``accept_copy[t]``, a registered copy of the sequencer's ``accept``. The OR crosses up to about 350 um (module 0
to tile 7), as far as the data, so ``in_valid`` has the data's 550 ps budget at the tile pins. One more copy of each
flag and of ``accept`` (``status_copy``) gives the beat flags in the same cycle: the mismatch bit is
``(|flags) & ~(&flags)`` and the drop pulse ``(|flags) & ~accept``. The flags have no reset, so both wait for the
first edge with the core reset released. The mismatch bit then passes four registers so that it meets the tile
outputs at edge 6.

The tile loads its input registers on ``in_valid`` through eight clock gates, one for each group of 64. The data registers of all stages have no
reset and load only with a valid beat, while all valid bits are reset. Stage 4 holds the match vector rather than
the decision, because the decision was estimated to miss the cycle at SS once the scan flops are in.

At edge 6 each tile output passes its clamp, whose pass input is ``~clamp | scan_mode`` with ``clamp`` the
sequencer's register. ``rx_valid`` takes the AND of the eight clamped ``out_valid`` bits. ``rx_data`` and
``rx_poison`` load through a clock gate per tile, enabled by that tile's clamped ``out_valid``, with
``rx_poison[c]`` set from the clamped ``out_poison`` bit or the delayed mismatch bit. The eight clamped
``out_valid`` bits are always equal, because every tile takes each beat in the same cycle through identical valid
and clamp register copies, so the stream registers load exactly when ``rx_valid`` is set. All stream registers
reset to 0.

The lane counters take two stages because one counter, with four lane compares, a popcount and a 16-bit saturating
add fed from tiles hundreds of micrometres away, does not fit one cycle. Stage A registers a hit count (0 to 4) for
each lane from the clamped ``out_fixed`` and ``out_lane``, when the clamped ``out_valid`` is set and the delayed
mismatch bit is clear. Stage B adds the counts into the saturating counters. A counter clear from the CSRs wins over
an increment in the same cycle.

Each tile has ``LANES`` decode lanes of one codeword per cycle each. We plan 2, and 1 is acceptable if the PHY runs
at 16 GT/s. With one lane, a tile decodes its two codewords on consecutive cycles, the result of codeword 0 reaches
the output registers one cycle before that of codeword 1, which comes with ``out_valid`` one cycle later than with
two lanes, and beats must be at least two cycles apart. The top's mismatch delay then takes one more register, and
the stream runs at half rate. ``LANES`` is set from the first synthesis, and this specification describes ``LANES``
= 2.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - period
     - source
   * - ``core_clk``
     - 888.889 ps (1.125 GHz)
     - chip clock
   * - ``axi_clk``
     - 1777.778 ps (562.5 MHz)
     - ``core_clk`` divided by 2 outside the block, rising 0 to 150 ps after every second ``core_clk`` rising edge
       at the pins
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - tester, on a separate pin

The SDC creates ``axi_clk`` on its own port, aligned with every second ``core_clk`` edge. The outside divider's 0
to 150 ps are split in two: a fixed source latency of 75 ps, the middle of the window, and 75 ps of uncertainty
between ``core_clk`` and ``axi_clk`` only, in both directions. OpenSTA takes an inter-clock uncertainty in place of
each clock's own, so the SDC writes the totals, 102 ps for setup and 83 ps for hold. The AXI master outside runs
on the same divided clock, so the AXI ports see a fixed latency and pay nothing for the window. A latency window
instead would be charged to launch and capture alike, and cost those ports about 150 ps of hold. The two clocks are
related, and the sign-off configuration declares them so. Paths between them are ordinary timed paths, with no
synchroniser.

Clock structure
---------------

::

    core_clk --+
               u_core_clk_mux --> core tree --+--> top core registers and unit clock gates
    scan_clk --+                              +--> u_tile_clk_gate0..7 --> u_tile0..7 clk

    axi_clk  --+
               u_axi_clk_mux --> balancing delay --> AXI tree --> u_axi registers, irq register
    scan_clk --+

Both muxes select ``scan_clk`` while ``scan_mode`` is 1. Each tile clock gate is enabled by its own pair of sequencer registers
(``clock_relay_copy[t]`` and then ``clock_enable_copy[t]``, both placed beside the gate) and opened by ``scan_mode``.
After the tree is built, the layout clocks the second register of each pair from the net that clocks its gate, on
the tiles' early branch, so that the enable leaves on the gate's own edge. The first register takes the long wire
from the sequencer on the main tree. The clock gates inside the top's units take ``test_enable =
scan_mode``. Those inside the tile take ``test_enable = scan_en``, and a tile capture cycle then still exercises the
gate enables.

OpenROAD builds one tree per clock and never balances two trees against each other. The core tree spans the whole
800 um block, while the AXI tree serves only the west region and would arrive several hundred picoseconds earlier.
The clock tree script therefore inserts a balancing delay between ``u_axi_clk_mux`` and the AXI tree, of BUFx2
stages and BUFx24 stages that drive long wires. The crossings are not balanced: ``scripts/axi_skew.tcl`` measures
the skew between the two clocks at the crossing registers, with no limit, and in run top-r9 the pairs stood up to
-177.2 and +205.1 ps apart at SS (-104.2 and +150.2 ps at FF). Sign-off times every crossing path with the
inter-clock uncertainty. The delay sits after the mux, so ``scan_clk`` passes it too.

Everything that the core updates (counters, status, interrupt causes) lives in the core domain. The AXI slave only
carries requests and responses, and read data crosses from a core-domain register beside the slave, so no one-cycle
core event ever has to be caught on ``axi_clk``. The clock insertion delay inside the tile is taken from its
Liberty, and the top's tree reaches the tile clock pins that much earlier.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each passes a ``fec_sync`` in its
domain, and all reset logic inside is synchronous, because the kit has no scan flop with an asynchronous reset. Both
clocks must run while their reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it resets
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - CSRs, all counters, the accept copies behind the beat valid bits, the mismatch delay (not the flags), the
       stream registers, the core side of the AXI
       handshake and the sequencer
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI slave and the ``irq`` register

Four cycles are enough because the synchroniser can lose at most the first edge to metastability, which still leaves
three edges with the inside reset asserted, and one edge is enough for any register with a reset. An AXI reset of
four ``axi_clk`` cycles holds the request to the core low for at least six core cycles, so the core side always sees
it fall. No pipeline has to be flushed, because the valid bits are reset directly and the data registers load only
with a valid beat. The tile reset does not come from ``core_rst_n``. The sequencer makes it and holds it for
TILE_RESET cycles (see Power sequencer) with the tile clock running on each power-up.

Core reset alone
----------------

The sequencer starts in DOWN_WAIT, where the clamps are set, the tile reset is asserted, the tile clock stops,
``pwr_fec_en`` falls and ``accept`` is 0. Starting there rather than in OFF means that a power-good that is still
high from before the reset is never taken for a new one (finding S1 in *Design review*). The sequencer first waits
SETTLE cycles for the synchroniser to refill from the pin, then for power-good to read low. The beats in the
pipeline are lost, ``rx_valid`` is 0 and the tiles are off until software powers them up again. The tile registers
keep their state while their clock is stopped and are reset on the next power-up. The AXI slave keeps its state but
accepts nothing while the core is in reset, and a transfer that it already holds is completed by the time the core
has left reset.

AXI reset alone
---------------

The slave returns to idle and drops any response not yet given. A write whose request had reached the core domain is
still performed, because the core side acts on the rising edge of the request. The core side of the handshake sees
the request fall and returns to idle too. Nothing else changes. The tiles stay on and the stream goes on.

No AXI transfer is accepted while either reset is active. With both resets together the block behaves as under each
of them at once. The exact outcomes for transfers in flight are given in *Interface*, section Where requests meet.

Power intent
============

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - domain
     - contents
     - supply
     - states
   * - PD_TOP
     - everything but the tiles
     - VDD, VSS
     - always on
   * - PD_TILE
     - ``u_tile0`` .. ``u_tile7``
     - VDD_FEC, VSS
     - on or off, switched by the board regulator

Both rails are 0.7 V and need no level shifter. VDD_FEC is cut off the chip by the board regulator when the
accelerator parks the port. The block asks for it with ``pwr_fec_en`` and learns that it is up from the asynchronous
``pwr_fec_good``. There is no power switch and no retention on the chip, and the tiles start from reset on each
power-up.

Each tile output, including ``scan_out``, goes through a ``fec_clamp`` in PD_TOP that drives 0 while clamped. The
UPF describes these clamps as the isolation of PD_TILE on the parent side, with clamp value 0. The data clamps are
controlled by the sequencer's clamp register (opened by ``scan_mode``), and the clamps on the tile ``scan_out`` pins
pass only while ``scan_mode`` is 1. Inputs into PD_TILE need no isolation. ``scripts/check_clamps.py`` checks on the
final netlist that no tile output reaches always-on logic or a port except through a clamp.

Power sequencer
---------------

``u_seq`` runs on ``core_clk``. Its parameters are SETTLE = 4, DEBOUNCE = 16, TILE_RESET = 8, CLEAR = 8 and DRAIN =
8 cycles. Its outputs are registers that change on the same edge as the state, and they hold for the cycles that the
state lasts. The tile clock enable is the exception. It passes two more registers on its way to the tile clock
gates (see Clock structure), so the tile clock starts two cycles into UP_RESET. Its decode already drops at DOWN_STOP, so
the tile clock still stops exactly as DOWN_WAIT begins.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 9 9 9 9 34

   * - code
     - state
     - ``pwr_fec_en``
     - clamps
     - tile reset
     - tile clock
     - ``accept``
     - leaves
   * - 0
     - OFF
     - 0
     - set
     - asserted
     - off
     - 0
     - to UP_WAIT when ``fec_on`` is 1
   * - 1
     - UP_WAIT
     - 1
     - set
     - asserted
     - off
     - 0
     - to UP_RESET after DEBOUNCE consecutive cycles with power-good high (a low cycle restarts the count), to
       DOWN_WAIT when ``fec_on`` is 0
   * - 2
     - UP_RESET
     - 1
     - set
     - asserted
     - on from the third cycle
     - 0
     - to UP_CLEAR after TILE_RESET cycles
   * - 3
     - UP_CLEAR
     - 1
     - set
     - released
     - on
     - 0
     - to ON after CLEAR cycles
   * - 4
     - ON
     - 1
     - open
     - released
     - on
     - 1
     - to DOWN_DRAIN when ``fec_on`` is 0
   * - 5
     - DOWN_DRAIN
     - 1
     - open
     - released
     - on
     - 0
     - to DOWN_STOP after DRAIN cycles
   * - 6
     - DOWN_STOP
     - 1
     - set
     - asserted
     - on
     - 0
     - to DOWN_WAIT after 2 cycles
   * - 7
     - DOWN_WAIT
     - 0
     - set
     - asserted
     - off
     - 0
     - to OFF once SETTLE cycles have passed since entry and power-good reads low (reset state)

Power-up raises ``pwr_fec_en``, waits for a steady power-good, starts the tile clock with the tile reset held,
releases the reset, lets the pipeline settle with the clamps still set, and then opens the clamps and starts taking
beats. From OFF it takes at least 1 + DEBOUNCE + TILE_RESET + CLEAR = 33 cycles (29 ns), plus the regulator's ramp
and two or three cycles of synchroniser.

Power-down stops taking beats and waits DRAIN cycles. The last beat taken reaches the stream registers five cycles
after ``accept`` falls, which leaves three cycles spare. DOWN_STOP then sets the clamps and asserts the tile reset
with the clock still running for two cycles, which clears the tile valid bits before the clock stops. DOWN_WAIT
drops ``pwr_fec_en`` and waits for the regulator. The whole power-down takes at least DRAIN + 2 + SETTLE = 14 cycles
(12.4 ns), and as long as the regulator needs to pull power-good low.

``CTRL.fec_on`` is the requested state. A park during power-up (``fec_on`` cleared) goes from UP_WAIT to DOWN_WAIT
and from UP_RESET or UP_CLEAR to DOWN_STOP, so the clamps never open. A power-up request made during power-down is
held, with ``fec_on`` staying 1, and acted on from OFF. Where events meet in one cycle, a power-good fault comes
first, then ``fec_on`` at 0, then the end of a count. The sequencer sets the interrupt cause ``power_done`` on each
entry to ON or OFF.

Power-good is watched in UP_WAIT for the debounce and in DOWN_WAIT for the fall. From the end of the debounce
until the clamps are set again (UP_RESET, UP_CLEAR, ON and DOWN_DRAIN) a low power-good sets the clamps at once,
drops ``accept``, sets ``pg_fault``, clears ``CTRL.fec_on`` and goes to DOWN_STOP. Only a complete new power-up from
software opens the clamps again (finding S2). The beats in flight during the synchroniser's cycles and in the
pipeline are lost and are not counted. DOWN_DRAIN is included because the clamps are still open while the pipeline
drains. Power-good is ignored in OFF and DOWN_STOP, where the clamps are already set.

``scan_mode`` overrides the sequencer. It opens all data clamps and clock gates and holds ``pwr_fec_en`` high. Scan
test thus runs with VDD_FEC on, and shifting does not move the regulator.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - mode
     - levels
     - case analysis
     - timed
   * - ``func``
     - top, tile
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - everything on ``core_clk`` and ``axi_clk``
   * - ``fec_off``
     - top
     - as ``func``, with the sequencer's clamp register held set
     - the always-on logic, with the tile outputs held by the clamps
   * - ``shift``
     - top, tile
     - ``scan_mode`` = 1, ``scan_en`` left free
     - shift and capture on ``scan_clk``

In ``shift`` the case analysis holds only ``scan_mode``, so both the shift paths and the capture paths on
``scan_clk`` are timed (finding S4).

Floorplan
=========

The top is an L, a 4:1 rectangle along the PHY less a notch in the south-east corner for the PHY's clock-forwarding
block. The beats enter on the south edge, the stream leaves on the north edge, and the control and test pins sit on
the west edge. All eight tiles sit in one row west of the notch.

::

     y=200 +-------------------------------------------------------------------------+
           | AXI   |   north band: clamps, stream registers, VDD bump row at y=175   |
           | CSR   +------+  +------+  +------+        +------+                      |
           | seq   | tile |  | tile |  | tile |  ....  | tile |   VDD grid and       |
           | lane  |  0   |  |  1   |  |  2   |        |  7   |   routing            |
           | count +------+  +------+  +------+        +------+                      |
           |       |   south band: input registers, deinterleave, VDD row at y=25    +----------+
     y=0   +-------+------- beat pins, modules 0 to 7 under the tile row ------------+  notch   |
           x=0     x=155                                        x=545           x=667      x=800

Tile outline
------------

The tile is estimated at 1,620 um2 of cells. At the 54% starting utilization that needs 3,000 um2, which as a 1:2
rectangle is 38.7 by 77.5 um. We round it up to 40 by 80 um (3,200 um2, 51% at the estimate). With a 10 um channel,
the widest allowed, tile plus channel is then 50 um, the bump pitch. Each tile then sits under one bump column and
sees the same grid. The pitch holds for a tile from 40 um up to just under 50 um wide, with the channel taking up
the difference. A narrower tile would need a channel wider than 10 um, which makes 40 um the smallest width we use.
The channels carry routing only and no cell rows, since rows that narrow get no taps. The row is 8 x 40 + 7 x 10 =
390 um long. The outline is an estimate and is restated from the first synthesis after the scan swap, to start at
54%.

A tile has 521 pins on the south edge (512 data, ``in_valid``, ``rst_n``, three ``tile_id``, ``scan_en``, two
``scan_in`` and ``clk``) and 485 on the north edge. Taking half of the tracks as pin slots, a 40 um edge has about
416 slots on M5 and 555 on M3. M5 alone cannot hold the south pins, and the pins use M3 and M5 on both edges.

Height and width
----------------

Two things set the height H. First, M8 and M9 are as thin as the lower layers in this kit, so a VDD band cannot be
fed sideways. The band south of the tile row and the band north of it each need a bump row, with the tile row
between them. Second, each tile reads 64 bits from each module. Each of the four western modules sends 64 bits to
each of the four eastern tiles and the reverse, so 2 x 4 x 4 x 64 = 2,048 signals cross the middle of the row. They
run on M6 over the tiles and on M4 and M6 in the south band, with repeaters in the south band only. The horizontal
track pitch is 48 nm on M4 and 64 nm on M6.

.. list-table::
   :header-rows: 1
   :widths: 10 45 25 20

   * - H
     - bump rows and tile position
     - raw horizontal tracks
     - crossing load
   * - 150 um
     - VDD at y = 25 and 125, VDD_FEC at 75, tile from about 35 to 115 um
     - 1,250 over the tiles + 1,280 in a 35 um south band = about 2,500
     - 82%, too tight
   * - 200 um
     - VDD at y = 25 and 175, VDD_FEC at 75 and 125, tile from 50 to 130 um
     - 1,250 over the tiles + 1,820 in a 50 um south band = about 3,000
     - 67%

H is the smallest multiple of 50 um that meets both, which is 200 um, and W = 4H = 800 um. The notch is W/6 by 0.4H,
that is 133.3 by 80 um (x from 666.7 um, y below 80 um). A smaller H would be taken only if its global route showed
no overflow.

Placement
---------

Tile t is centred on the bump column x = 25 + 50(t + 3) = 175 + 50t um and spans x = 155 + 50t to 195 + 50t, so the
row runs from 155 to 545 um, from y = 50 to 130 um. The 155 um west of the row holds the AXI slave, the CSRs, the
lane counters, the sequencer and the clock muxes beside the west pins. The area east of the row, above the notch,
carries the VDD grid and routing. The row ends 122 um short of the notch, and no tile is pushed away from the PHY
edge. The south band (y = 0 to 50 um) holds the module registers at the pins and the deinterleave repeaters. The
north band (y = 130 to 200 um) holds each tile's clamps directly north of it and the stream registers at the pins.

The beat pins sit under the tile row, module m from x = 155 + 48.75m to 155 + 48.75(m + 1) um with module 0 at the
west end. Module m to tile t is then about 50|m - t| um across, at most 350 um, which keeps the deinterleave wires
within about 400 um. The stream pins of codeword c sit above tile c div 2. There are 4,104 south pins and 3,729
north pins over the 390 um row. At half the tracks this edge has about 5,400 slots on M3, 4,100 on M5 and 3,000 on
M7. With the pins spread over the three layers, each is about a third full.

Bump map
--------

Bumps sit on a 50 um grid at (25 + 50i, 25 + 50j) um from the lower-left corner of the die, i = 0 to 15 and j = 0 to
3. A site is a supply bump where i + j is even and VSS where it is odd. The supply is VDD_FEC for a site inside the
bounding box of the tile row (x = 155 to 545 um, y = 50 to 130 um) and VDD elsewhere. The six sites in the notch are
left out, which leaves 58 bumps: 8 VDD_FEC, 21 VDD and 29 VSS. Each tile has one VDD_FEC and one VSS bump over it.
``scripts/bumps.py`` computes the sites for the power grid and for sign-off.

::

              i = 0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
     y = 175      S  D  S  D  S  D  S  D  S  D  S  D  S  D  S  D
     y = 125      D  S  D  S  F  S  F  S  F  S  F  S  D  S  D  S
     y =  75      S  D  S  F  S  F  S  F  S  F  S  D  S  .  .  .
     y =  25      D  S  D  S  D  S  D  S  D  S  D  S  D  .  .  .

     D = VDD, F = VDD_FEC, S = VSS, . = notch (no bump), tile t under column i = t + 3

Power grid and IR budget
========================

The tiles use M1 to M5, with M1 and M2 rails and M4 and M5 straps, and their supply pins ``VDD`` and ``VSS`` are the
M5 straps. The tile's ``VDD`` connects to VDD_FEC in the top. The top routes signals up to M7 and uses M8 and M9 for
its mesh, with VDD_FEC and VSS straps over the tile row and VDD and VSS elsewhere. The mesh joins the tiles' M5
straps through M6 and M7 vias under only some of the M8 straps, so that M6 over the tiles stays open for the
deinterleave. Sign-off feeds each bump over its 16 um footprint on the M9 straps that cross it, and M8 and M9 cover
at least 20% of the area per net over the tile row.

The limit is a static drop of 3% (21 mV) on VDD and on VDD_FEC at 1.25 times peak power. Static drop scales with
current, and that is 2.4% (16.8 mV) at the peak workload's power, which is what sign-off measures. The drops of the
two levels add, and we split the 2.4% as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - share at peak
     - estimate
   * - ``fec_tile``
     - 0.3% (2.1 mV)
     - about 0.2% for the grid inside the tile
   * - ``fec_top``
     - 2.1% (14.7 mV)
     - about 1.6% for the VDD_FEC mesh over the tile row, with footprint sources and 20% coverage

The top's share applies to each supply net. Both figures are rough estimates and are replaced by the sign-off ``ir``
results of each level. The peak workload is the bench run ``+test=workload``, with every beat valid, a random
payload and one correctable error per codeword.

Timing budgets
==============

Timing is closed at SS, 0.63 V and 100 C, with 5% OCV derates, and hold also at FF. The clock uncertainty is 27 ps
for setup and 8 ps for hold. Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` in each SDC). They apply to a boundary clock that carries the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - interface
     - budget
     - what is left
   * - ``phy_*`` inputs
     - 400 ps outside, 0 minimum
     - 462 ps for the input buffer and the register setup, so the module registers sit at the pins
   * - top module register to tile ``in_data``
     - arrives 550 ps after the clock at the tile pins
     - wires up to about 400 um on M6 (about 70 ps per 100 um repeated) or LVT repeaters on M4, and 312 ps inside
       the tile
   * - tile ``in_valid``
     - arrives 550 ps after the clock, at least 30 ps after it
     - as ``in_data``, because the OR of the flag copies crosses the same distance. Each group of 64 input
       registers has its own clock gate, late enough on the tile's tree to take the enable.
   * - tile ``in_data``, minimum
     - at least 30 ps after the clock at the tile pins
     - the top's register and wire delay every beat input. The top's hold repair covers the few that arrive
       earlier, so the tile needs no hold buffer on them.
   * - tile ``rst_n``
     - arrives 400 ps after the clock
     - earlier than the data because it drives the flag registers' clock gate
   * - tile ``tile_id``
     - arrives 550 ps after the clock
     - as ``in_data``, a strap
   * - tile ``out_*``
     - valid 250 ps after the clock at the tile pins
     - 612 ps in the top for the clamp, the wire north and the stream register
   * - ``rx_*`` outputs
     - 445 ps outside, 0 minimum
     - 417 ps for clock to output, so the stream registers sit at the pins
   * - ``axi_*``, ``irq``
     - 890 ps each way on ``axi_clk``
     - two budgets exceed the 1,778 ps period, so the AXI outputs are registers, gated by the reset flags, with about 860 ps left inside
       each way
   * - scan ports
     - 2 ns each way on ``scan_clk``
     - in ``shift`` only
   * - ``core_rst_n``, ``axi_rst_n``, ``pwr_fec_good``
     - asynchronous
     - a maximum delay to the synchroniser's first stage, with no hold check

Scan
====

Each flop is replaced by a muxed scan flop (SDFH of the same drive) after the floorplan and stitched by location
after global placement, by scripts of the project, because the scan commands of the flow do not work with this kit.
A chain stays within one power domain and one clock domain, holds at most about 1,100 flops, and never ends on a
synchroniser's first stage. SDFH has only an inverted output and the values invert along a chain. The stitch script
writes the order of each chain for the shift simulation in ``tests/scan_shift``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - chains
     - ports
     - clock
     - flops per chain (estimate)
   * - 16, two per tile
     - ``scan_in[2t+j]``, ``scan_out[2t+j]``
     - tile clock
     - about 1,030 (2,060 tile flops)
   * - 10 in the top
     - ``scan_in[25:16]``, ``scan_out[25:16]``
     - ``core_clk``
     - about 1,040 (10,400 flops, of which 4,096 module, 3,729 stream and 2,432 counter registers)
   * - 1 in the top
     - ``scan_in[26]``, ``scan_out[26]``
     - ``axi_clk``
     - the AXI slave's registers

That makes 27 scan inputs and 27 scan outputs. The tile ``scan_in`` pins come straight from the top's
``scan_in[2t+j]``, and the tile ``scan_out`` pins reach ``scan_out[2t+j]`` through clamps that pass only with
``scan_mode``. The tails of the top chains reach ``scan_out[16]`` to ``scan_out[26]`` through the clamps
``u_scan_out_gate16`` to ``u_scan_out_gate26``, whose inputs are tied to 0 in the RTL and connected by the stitch
script. All ``scan_out`` bits read 0 while ``scan_mode`` is 0. Note that ``scan_en`` drives the scan select of all
flops and the test enable of the tile clock gates directly, so it must be 0 in functional operation.

Capture
-------

A capture cycle is a ``scan_clk`` edge with ``scan_mode`` at 1 and ``scan_en`` at 0. Every register then takes its
functional input. The clamps, the tile clock gates and the clock gates of the top's units are open in every sequencer
state, so the registers behind those gates load on every edge, while the clock gates inside the tile still follow
their enables. The sequencer has no clock gate and works as in functional operation, so it still drives the tile
reset. The stream registers load the tile outputs on every edge, and not only with a beat.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - register
     - functional
     - capture
   * - ``rx_valid``
     - AND of the clamped ``out_valid`` bits
     - AND of the ``out_valid`` bits
   * - ``rx_data``
     - clamped ``out_data``, when that AND is 1
     - ``out_data``, on every edge
   * - ``rx_poison``
     - clamped ``out_poison`` OR the delayed mismatch bit, when that AND is 1
     - ``out_poison`` OR the delayed mismatch bit, on every edge

Capture thus shows the tile's own reset, which the clamps hide in functional operation. Take a power-good fault in
ON with beats in flight, or a power cycle after a poisoned beat. Once the tile reset has acted, and while no beat
arrives and the delayed mismatch bit is clear, every capture edge loads ``rx_valid`` and ``rx_poison`` with 0, and
``rx_data`` keeps the data of the last beat that the tiles decoded.

Sizes
=====

The first estimates were 21,000 instances for the tile and 15,500 for the top's own logic. Synthesis of the frozen
RTL restates them, and the ``cells`` settings of the limits are about twice the restated counts. Neither level is
padded or cut to meet an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 14 16

   * - level
     - first estimate
     - cells at synthesis of the frozen RTL
     - ``cells`` limit
     - die area goal
   * - ``fec_tile``
     - 21,000
     - 9,216 (``LANES`` = 2)
     - 18,500
     - 3,210 um2
   * - ``fec_top`` own
     - 15,500
     - 42,504
     - 85,000
     - 160,000 um2

The block thus holds about 116,000 cells at synthesis, and run top-r5 placed about 152,000 instances once taps,
repeaters, hold buffers and the clock trees were in. The top alone comes to about 4,100 module registers,
3,700 stream registers, 3,900 clamps, the CSRs and the 128 lane counters (about 96 cells each, with four lane
compares, a popcount and a saturating add). ASAP7's flops have only an inverted output, so synthesis adds about
9,400 inverters behind them.

Two decode lanes come nearest the tile estimate, so ``LANES`` is 2 (one lane gives 6,602 cells). The tile's
outline is solved from 1,576 um2 of cells with scan flops at 54%, which gives 39.8 um and is raised to the 40 um
minimum width, so the tile is 40.014 by 80.028 um (3,202 um2). The top is the 800 by 200 um L less its 133.28 by
80 um notch, which covers 149,338 um2 of its 160,000 um2 bounding box.

