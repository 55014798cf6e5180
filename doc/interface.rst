=========
Interface
=========

``fec_top`` takes beats from the PHY on its south edge and sends the corrected stream out of its north edge.
Software controls it over AXI4-Lite from the west, where the block also asks the board regulator for VDD_FEC and
takes the test pins. Each of the eight ``fec_tile`` instances decodes two codewords per beat. The design behind the
ports is described in *Receive FEC adapter (fec_top)*.

A cycle is a ``core_clk`` cycle unless ``axi_clk`` is named. The names in capitals (LATENCY, DEBOUNCE and so on)
stand for the values in the table under Numbers at the end.

fec_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 7 51

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 888.889 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - ``core_clk`` divided by 2 outside, rising 0 to 150 ps after every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, synchronised on ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI reset, active low, synchronised on ``axi_clk``
   * - ``phy_data``
     - in
     - 4096
     - core
     - south
     - beat, module m at [512m +: 512], modules 0 to 7 from west to east
   * - ``phy_valid``
     - in
     - 8
     - core
     - south
     - one bit per module
   * - ``rx_data``
     - out
     - 3712
     - core
     - north
     - data byte j of codeword c at [232c + 8j +: 8]
   * - ``rx_poison``
     - out
     - 16
     - core
     - north
     - bit c set when codeword c is uncorrectable or its beat had a ``phy_valid`` mismatch
   * - ``rx_valid``
     - out
     - 1
     - core
     - north
     - a decoded beat is on ``rx_data`` and ``rx_poison``
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_awprot``
     - in
     - 1, 12, 3
     - axi
     - west
     - write address channel (``axi_awprot`` is ignored)
   * - ``axi_awready``
     - out
     - 1
     - axi
     - west
     - write address accepted
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - axi
     - west
     - write data channel
   * - ``axi_wready``
     - out
     - 1
     - axi
     - west
     - write data accepted, always equal to ``axi_awready``
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - axi
     - west
     - write response, ``axi_bresp`` always 2'b00
   * - ``axi_bready``
     - in
     - 1
     - axi
     - west
     - write response taken
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arprot``
     - in
     - 1, 12, 3
     - axi
     - west
     - read address channel (``axi_arprot`` is ignored)
   * - ``axi_arready``
     - out
     - 1
     - axi
     - west
     - read address accepted
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - axi
     - west
     - read data, ``axi_rresp`` always 2'b00
   * - ``axi_rready``
     - in
     - 1
     - axi
     - west
     - read data taken
   * - ``irq``
     - out
     - 1
     - axi
     - west
     - level interrupt, a register on ``axi_clk``
   * - ``pwr_fec_en``
     - out
     - 1
     - core
     - west
     - request to the VDD_FEC regulator, the sequencer's register ORed with ``scan_mode``
   * - ``pwr_fec_good``
     - in
     - 1
     - async
     - west
     - power-good of the VDD_FEC regulator, synchronised on ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan clock, 10 ns, selected for all registers while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - west
     - shift enable
   * - ``scan_in``
     - in
     - 27
     - scan
     - west
     - chain inputs: [15:0] tile t chain j at 2t+j, [25:16] top ``core_clk`` chains, [26] top ``axi_clk`` chain
   * - ``scan_out``
     - out
     - 27
     - scan
     - west
     - chain outputs in the same order, all 0 while ``scan_mode`` is 0

fec_tile ports
==============

All tile ports are synchronous to ``clk`` (rising edge). Tile t is ``u_tile<t>`` with ``tile_id`` tied to t, and it
decodes the codewords 2t+k for k = 0, 1.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 12 52

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south, centre
     - ``core_clk`` through the tile's clock gate, or ``scan_clk`` in scan mode
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - synchronous reset, active low, from the sequencer
   * - ``tile_id``
     - in
     - 3
     - clk
     - south
     - strap, tied to t in the top
   * - ``in_valid``
     - in
     - 1
     - clk
     - south
     - a beat is on ``in_data``
   * - ``in_data``
     - in
     - 512
     - clk
     - south
     - symbol p of codeword 2t+k at [256k + 8p +: 8]
   * - ``out_valid``
     - out
     - 1
     - clk
     - north
     - a decoded beat is on the outputs
   * - ``out_data``
     - out
     - 464
     - clk
     - north
     - corrected data byte j (position j+3) of codeword 2t+k at [232k + 8j +: 8]
   * - ``out_poison``
     - out
     - 2
     - clk
     - north
     - bit k set when codeword 2t+k is uncorrectable
   * - ``out_fixed``
     - out
     - 2
     - clk
     - north
     - bit k set when one symbol of codeword 2t+k was corrected, check positions included
   * - ``out_lane``
     - out
     - 14
     - clk
     - north
     - lane number 16m + l of the corrected symbol of codeword 2t+k at [7k +: 7], 0 when ``out_fixed[k]`` is 0
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - shift enable, also the test enable of the tile's clock gates
   * - ``scan_in``
     - in
     - 2
     - clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - clk
     - north
     - chain outputs, tied to 0 in the RTL and connected by the stitch script

A beat with ``in_valid`` high leaves on the outputs TILE_LATENCY cycles later with ``out_valid`` high for one cycle.
With ``LANES`` = 2 the tile takes a beat in every cycle. For a fix at position p of codeword c = 2t+k the lane is 16
(p div 4) + ((c + 4 (p mod 4)) mod 16).

Between beats the output registers hold the last beat. With ``LANES`` = 1 the outputs of codeword 0 take the next
beat one cycle before ``out_valid`` rises. A reset clears ``out_valid``, ``out_poison``, ``out_fixed``, ``out_lane``
and the inner valid bits on the first ``clk`` edge with ``rst_n`` low, and the beats still in the pipeline are lost.
``out_poison``, ``out_fixed`` and ``out_lane`` then read 0 until the next beat leaves, also after ``rst_n`` rises.
``out_data`` has no reset, and on that first edge it may still take a beat that the reset drops. In functional
operation the top uses the outputs only while ``out_valid`` is 1, but in scan capture the stream registers show them
in every cycle (see *Receive FEC adapter (fec_top)*, section Scan).

Beats and the stream
====================

A beat is a cycle with any ``phy_valid`` bit set. Normally all eight bits are set. A beat presented in cycle n
leaves on ``rx_data`` and ``rx_poison`` in cycle n + LATENCY with ``rx_valid`` high for that one cycle. Beats may
come in every cycle. ``rx_data`` holds the corrected data, and an uncorrectable codeword passes unchanged with its
``rx_poison`` bit set. While ``rx_valid`` is 0, ``rx_data`` and ``rx_poison`` hold the values of the last beat, and
after a core reset they are 0 until the first beat leaves.

A beat is taken when the sequencer is in ON in the cycle it is presented. In any other state it is dropped. A
dropped beat never appears on ``rx_*``, adds one to ``DROP_COUNT`` and sets ``beat_dropped``. Every beat is
therefore either output once or counted as dropped, except the beats lost to a power-good fault or to a core reset
(those in the pipeline, and those presented from one cycle before the core registers enter reset until they leave
it), which are neither. The sequencer enters and leaves ON once per power cycle. Around each change the beats are
taken up to some cycle and dropped from it on, or the reverse, and never mixed.

A beat whose ``phy_valid`` bits disagree is taken or dropped like any other. The bytes of each module whose bit is 0
are taken as zero. If the beat is taken, it leaves after LATENCY cycles with ``rx_valid`` high and all ``rx_poison``
bits set, and ``rx_data`` is what the decoder makes of the zero-filled codewords (a codeword that then looks like a
single error is corrected but still poisoned). Its corrections are not counted in any ``LANE_COUNT``. Taken or
dropped, it adds one to ``MISMATCH_COUNT`` and sets ``valid_mismatch``. Every beat loads all eight module registers,
so this holds for the first beat after any reset too, and no earlier content ever reaches the decoders.

For each output beat without a mismatch, ``LANE_COUNT[n]`` gains the number of codewords of that beat corrected at a
symbol of lane n, which is 0 to 4. For a beat presented in cycle n, the counts and interrupt causes that it produces
are in their registers from cycle n + COUNT_DELAY on. The counters saturate at 0xFFFF.

AXI4-Lite slave
===============

The slave runs on ``axi_clk``. Addresses are byte addresses of 12 bits, the registers are 32 bits wide and word
aligned, and address bits [1:0] are ignored.

A write is accepted in a cycle in which ``axi_awvalid`` and ``axi_wvalid`` are both high. ``axi_awready`` and
``axi_wready`` are high together, for exactly one cycle per accepted write, and never while only one of the two
valid bits is high. A read is accepted in a cycle in which ``axi_arvalid`` is high, and ``axi_arready`` is high for
exactly one cycle per accepted read. Both ready outputs are registers, gated by the reset flags.

The slave holds one transfer at a time. After accepting one, it accepts no other until that transfer's response has
been taken (``axi_bvalid`` and ``axi_bready``, or ``axi_rvalid`` and ``axi_rready``). A transfer presented once the
previous response has been taken, with both resets inactive, is accepted within AXI_ACCEPT cycles. If a write and a
read are presented in the same cycle, the write is accepted first and the read after the write's response has been
taken, so the read sees the write.

Each access is performed in the core domain in one core cycle between its acceptance and its response (the
``counter_clear`` of a CTRL write acts one cycle later). A read returns the registers as they stood at the start of
that core cycle, before any hardware update on its closing edge. Reads have no side effects. The response
(``axi_bvalid``, or ``axi_rvalid`` with ``axi_rdata``) follows within AXI_RESPONSE cycles of the acceptance and is
held, with ``axi_rdata`` stable, until it is taken. ``axi_bresp`` and ``axi_rresp`` are always 2'b00 (OKAY).
``axi_rdata`` is defined only while ``axi_rvalid`` is 1.

``axi_wstrb`` is honoured per byte, and a register bit changes only if the strobe of its byte is set. Every writable
bit is in byte 0, and a write with ``axi_wstrb[0]`` at 0 changes nothing, and it is answered like any other. Writes
to read-only registers and reserved bits are ignored, and reserved bits read 0. An address outside the map reads 0
and ignores writes.

Registers
=========

The registers sit in the core domain and are reset by ``core_rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 16 36

   * - address
     - name
     - access
     - reset value
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x0FEC0001
     - identifies the block
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - power request and counter clear
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000007, bit 5 as power-good
     - sequencer state and supply status
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - interrupt causes
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - interrupt enables
   * - 0x014
     - ``DROP_COUNT``
     - RO
     - 0x00000000
     - beats dropped while the tiles were not taking beats
   * - 0x018
     - ``MISMATCH_COUNT``
     - RO
     - 0x00000000
     - beats whose ``phy_valid`` bits disagreed, taken or dropped
   * - 0x100 + 4n, n = 0 to 127
     - ``LANE_COUNT[n]``
     - RO
     - 0x00000000
     - corrected symbols on lane n = 16m + l

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - register
     - bits
     - access
     - reset
     - meaning
   * - ``CTRL``
     - 0
     - RW
     - 0
     - ``fec_on``, the requested tile power state. Hardware clears it on a power-good fault.
   * - ``CTRL``
     - 1
     - W
     - 0
     - ``counter_clear``. Writing 1 clears all ``LANE_COUNT``, ``DROP_COUNT`` and ``MISMATCH_COUNT``. Reads 0.
   * - ``STATUS``
     - 3:0
     - RO
     - 7
     - sequencer state code (0 OFF, 1 UP_WAIT, 2 UP_RESET, 3 UP_CLEAR, 4 ON, 5 DOWN_DRAIN, 6 DOWN_STOP,
       7 DOWN_WAIT)
   * - ``STATUS``
     - 4
     - RO
     - 0
     - ``tiles_on``, 1 in state ON
   * - ``STATUS``
     - 5
     - RO
     - pin
     - ``power_good``, the synchronised ``pwr_fec_good``
   * - ``STATUS``
     - 6
     - RO
     - 0
     - ``pwr_fec_en``, the sequencer's register before the OR with ``scan_mode``
   * - ``IRQ_STATUS``
     - 0
     - RW1C
     - 0
     - ``pg_fault``, power-good fell in UP_RESET, UP_CLEAR, ON or DOWN_DRAIN
   * - ``IRQ_STATUS``
     - 1
     - RW1C
     - 0
     - ``beat_dropped``, a beat was counted in ``DROP_COUNT``
   * - ``IRQ_STATUS``
     - 2
     - RW1C
     - 0
     - ``valid_mismatch``, a beat was counted in ``MISMATCH_COUNT``
   * - ``IRQ_STATUS``
     - 3
     - RW1C
     - 0
     - ``power_done``, the sequencer entered ON or OFF
   * - ``IRQ_ENABLE``
     - 3:0
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - ``DROP_COUNT``, ``MISMATCH_COUNT``, ``LANE_COUNT[n]``
     - 15:0
     - RO
     - 0
     - saturating count

Bits not listed are reserved. A write to ``CTRL`` always writes ``fec_on`` too, so software that only wants to clear
the counters writes bit 0 with its current value. An interrupt cause is set again by each new event, even while its
counter is saturated. Note that the first entry to OFF after a core reset sets ``power_done``.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered on ``axi_clk``. It follows a change of either register
within IRQ_DELAY ``axi_clk`` cycles and falls when the cause is cleared or its enable removed. An AXI reset clears
the ``irq`` register, after which it follows the registers again.

Power control
=============

``pwr_fec_en`` and the clamps follow the sequencer states below. ``pwr_fec_good`` is seen SYNC cycles after it
changes at the pin, and the sequencer acts on a change of ``CTRL.fec_on`` on the next edge.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 12 56

   * - code
     - state
     - ``pwr_fec_en``
     - beats
     - lasts
   * - 0
     - OFF
     - 0
     - dropped
     - until ``fec_on`` reads 1
   * - 1
     - UP_WAIT
     - 1
     - dropped
     - until power-good has read high for DEBOUNCE consecutive cycles, or ``fec_on`` reads 0
   * - 2
     - UP_RESET
     - 1
     - dropped
     - TILE_RESET cycles, tile clock running, tile reset asserted
   * - 3
     - UP_CLEAR
     - 1
     - dropped
     - CLEAR cycles, tile reset released, clamps still set
   * - 4
     - ON
     - 1
     - taken
     - until ``fec_on`` reads 0, clamps open
   * - 5
     - DOWN_DRAIN
     - 1
     - dropped
     - DRAIN cycles, clamps open while the pipeline empties
   * - 6
     - DOWN_STOP
     - 1
     - dropped
     - STOP cycles, clamps set, tile reset asserted
   * - 7
     - DOWN_WAIT
     - 0
     - dropped
     - at least SETTLE cycles, and until power-good reads low

The clamps are set in all states but ON and DOWN_DRAIN, and ``rx_valid`` is 0 from the cycle after they are set.
``scan_mode`` at 1 holds ``pwr_fec_en`` high and opens all clamps. It is not a functional mode, and the rest of this
document assumes ``scan_mode`` and ``scan_en`` at 0.

Power-good is acted on as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - synchronised power-good
   * - UP_WAIT
     - A low cycle restarts the debounce count, with no fault and no interrupt.
   * - UP_RESET, UP_CLEAR, ON, DOWN_DRAIN
     - A low cycle is a fault. The clamps are set on the next edge and beats are dropped from then on.
       ``pg_fault`` is set, ``CTRL.fec_on`` is cleared, and the sequencer goes to DOWN_STOP, then DOWN_WAIT and
       OFF.
   * - DOWN_WAIT
     - The sequencer waits for it to read low.
   * - OFF, DOWN_STOP
     - Ignored.

After a fault in ON, ``rx_valid`` reads 0 from the PG_CLAMP-th ``core_clk`` edge after the pin falls. The beats that
leave before that are correct, and the beats that would have left later are lost, and counted only in
``MISMATCH_COUNT`` when their ``phy_valid`` bits disagreed. Only a new write of ``fec_on`` = 1 starts a power-up
again.

Resets
======

``core_rst_n`` must be held low for at least CORE_RESET_MIN cycles and ``axi_rst_n`` for at least AXI_RESET_MIN
``axi_clk`` cycles, with both clocks running. Either may be asserted alone or both together.

A core reset sets the registers to their reset values, clears the counters, sets ``rx_valid``, ``rx_data`` and
``rx_poison`` to 0, drops ``pwr_fec_en``, sets the clamps and starts the sequencer in DOWN_WAIT. The beats in the
pipeline are lost. The sequencer reaches OFF once SETTLE cycles have passed and power-good reads low, and the tiles
stay off until software writes ``fec_on`` = 1. ``irq`` falls, because both interrupt registers are cleared.

An AXI reset returns the slave to idle, drops any response not yet given and clears ``irq``. It changes no register
and leaves the tiles and the stream running.

A transfer can still be accepted up to RESET_ACCEPT ``axi_clk`` edges after either reset pin falls. After that no
transfer is accepted until the pin has risen again. A transfer presented from the rise of the later pin on is
accepted within RESET_RECOVER ``axi_clk`` cycles of that rise.

Where requests meet
===================

The table gives the outcome, or states that the order is free, wherever two requests meet on one register, counter
or state. No access has a side effect beyond its own write, so an access performed twice cannot be told from one
performed once after the later event.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - counter increment and ``counter_clear`` in one core cycle
     - The clear wins, and the increments of that cycle are lost. Counts from beats presented between COUNT_DELAY
       cycles before the write's acceptance and its response may fall on either side of the clear, each
       independently.
   * - ``IRQ_STATUS`` set by hardware and cleared by a write in one core cycle
     - The set wins and the bit reads 1. A write clears only the bits written with 1.
   * - ``CTRL.fec_on`` cleared by a power-good fault and written in one core cycle
     - The fault wins and ``fec_on`` reads 0. The ``counter_clear`` bit of that write still acts.
   * - two sequencer events in one core cycle
     - A power-good fault comes first, then ``fec_on`` at 0, then the end of a count. A fault in the cycle in which
       ``fec_on`` is cleared in ON still sets ``pg_fault``. ``fec_on`` cleared in the cycle in which the debounce
       completes ends in DOWN_WAIT, and cleared in the last cycle of UP_RESET or UP_CLEAR it ends in DOWN_STOP.
       The clamps never open.
   * - write and read of one address
     - Transfers are performed in the order accepted, so a read accepted after a write's response returns the
       written value, and a read whose response came before the write was accepted returns the old one.
   * - read of a register that hardware updates
     - The value at the core cycle of the access. A counter read while beats flow lies between its value when the
       read was accepted and its value when the response was given. The 16 bits are read together.
   * - read and write presented in the same cycle
     - The write is accepted and performed first, and the read returns the state after it.
   * - park during power-up (``fec_on`` written 0)
     - From UP_WAIT the sequencer goes to DOWN_WAIT, and ``pwr_fec_en`` falls on the next edge. From UP_RESET or
       UP_CLEAR it goes to DOWN_STOP, then DOWN_WAIT. The clamps never open, no beat is taken, ``pg_fault`` is not
       set, and ``power_done`` is set on reaching OFF.
   * - power-up request during power-down (``fec_on`` written 1 in DOWN_DRAIN, DOWN_STOP or DOWN_WAIT)
     - The power-down completes in full. ``fec_on`` keeps reading 1, OFF is entered and sets ``power_done``, and
       the sequencer goes to UP_WAIT on the next edge.
   * - power-good falls in UP_WAIT, before the debounce ends
     - The count restarts, ``pwr_fec_en`` stays high and the power-up goes on once power-good is steady again.
       No fault.
   * - power-good falls in UP_RESET or UP_CLEAR, after the debounce
     - A fault, with the clamps still set, as in the power-good table above. No beat is taken.
   * - power-good falls in ON
     - A fault, as in the power-good table above.
   * - power-good falls late, after ``pwr_fec_en`` has fallen
     - The sequencer stays in DOWN_WAIT until it reads low. A power-up request made meanwhile is held.
   * - power-good falls in DOWN_DRAIN, with the clamps still open
     - A fault, as in the power-good table above.
   * - power-good changes in OFF or DOWN_STOP
     - Ignored.
   * - ``phy_valid`` bits disagree, including on the first beat after a reset
     - The beat is taken or dropped by the sequencer state, with zeros for the silent modules, all sixteen
       ``rx_poison`` bits set if taken, no lane counts, and ``MISMATCH_COUNT`` and ``valid_mismatch`` in either
       case. After a core reset the tiles are off, and such a beat is dropped and counted in both counters.
   * - beats while the tiles are not on (any state but ON)
     - Dropped, counted in ``DROP_COUNT``, ``beat_dropped`` set, ``rx_valid`` stays 0.
   * - core reset alone while the tiles are on
     - The clamps are set and ``pwr_fec_en`` falls at once, and the sequencer waits in DOWN_WAIT until SETTLE
       cycles have passed and power-good reads low, even if it is still high from before. A ``fec_on`` = 1 written
       right after the reset is held until OFF, and a normal power-up follows. No fault is flagged.
   * - core reset alone during an AXI transfer
     - The slave keeps the transfer and gives it one OKAY response, within AXI_RESPONSE cycles after the later of
       its acceptance and the rise of ``core_rst_n``. Its access is performed before the reset takes effect, after
       the reset ends, or both. The order is free, so a written register ends with the written value or its reset
       value, and a read returns the value from before or after the reset.
   * - AXI reset alone during an AXI transfer
     - No response is given, and a response already pending is dropped. A write is performed or not, the order
       against the reset being free, and no read has an effect. The next transfer after the reset is served
       normally.
   * - core and AXI reset together during an AXI transfer
     - No response is given. All registers end at their reset values, except that the target of a write in flight
       may hold the written value. The tiles are off as after a core reset.

Numbers
=======

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - name
     - value
     - meaning
   * - LATENCY
     - 6 cycles
     - from a beat on ``phy_*`` to its output on ``rx_*``
   * - TILE_LATENCY
     - 4 cycles (5 with ``LANES`` = 1)
     - from ``in_valid`` at the tile pins to ``out_valid``
   * - COUNT_DELAY
     - 7 cycles for ``LANE_COUNT``, 2 for ``DROP_COUNT``, ``MISMATCH_COUNT`` and their causes
     - from a beat to its counts and interrupt causes in their registers
   * - CORE_RESET_MIN
     - 4 ``core_clk`` cycles
     - shortest ``core_rst_n`` low time
   * - AXI_RESET_MIN
     - 4 ``axi_clk`` cycles
     - shortest ``axi_rst_n`` low time
   * - SYNC
     - 2 or 3 edges
     - from a change at an asynchronous pin to its synchronised value, counted in edges of the pin's clock
   * - SETTLE
     - 4 cycles
     - shortest stay in DOWN_WAIT
   * - DEBOUNCE
     - 16 cycles
     - consecutive power-good high cycles needed in UP_WAIT
   * - TILE_RESET
     - 8 cycles
     - length of UP_RESET
   * - CLEAR
     - 8 cycles
     - length of UP_CLEAR
   * - DRAIN
     - 8 cycles
     - length of DOWN_DRAIN
   * - STOP
     - 2 cycles
     - length of DOWN_STOP
   * - PG_CLAMP
     - 5 edges
     - from a power-good fall at the pin in ON to ``rx_valid`` held at 0
   * - AXI_ACCEPT
     - 8 ``axi_clk`` cycles
     - longest wait for acceptance of a transfer presented to a free slave
   * - AXI_RESPONSE
     - 8 ``axi_clk`` cycles
     - longest wait from acceptance to the response
   * - IRQ_DELAY
     - 2 ``axi_clk`` cycles
     - longest delay from a change of ``IRQ_STATUS & IRQ_ENABLE`` to ``irq``
   * - RESET_LAG
     - 2 to 8 ``core_clk`` edges
     - from a change of ``core_rst_n`` at the pin to the same change at every core register, on the same edge for
       all of them (the design takes 4 or 5: the synchroniser, then two register stages that fan the reset out)
   * - SEQ_CAUSE_DELAY
     - 0 or 1 ``core_clk`` edge
     - from the sequencer's state change to its interrupt cause (``pg_fault``, ``power_done``) in ``IRQ_STATUS``
   * - RESET_ACCEPT
     - 4 ``axi_clk`` edges
     - after a reset pin falls, the last edge on which a transfer can still be accepted
   * - RESET_RECOVER
     - 8 ``axi_clk`` cycles
     - longest wait for acceptance after the later reset pin rises
