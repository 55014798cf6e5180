=============
Design review
=============

The findings below were raised on the design as planned, before any RTL was written. Each was worked through a
concrete case, and each fix is now part of *Receive FEC adapter (fec_top)* and *Interface*. R1 to R11 were found in
the first pass, and S1 to S4 in a second pass after the fixes had changed the architecture. R12 to R18 come from
the reports of the routed top of run top-r5 and from a reading of the plan as changed after it. The last column names the bench run, script or sign-off check that covers the finding. Bench runs are
``+test=NAME`` of ``tb/fec_top_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 26

   * - finding and failing case
     - severity
     - fix
     - covered by
   * - R1. The core and AXI trees are built apart and the outside divider is untimed. The core tree spans the
       800 um block (about 450 to 650 ps at SS) and the AXI tree only the west region (100 to 150 ps), so a read of
       a far counter is about 390 ps short of setup and every AXI-to-core bit needs about 330 ps of hold delay. A
       generated clock on a port gets no source latency, which leaves the divider's 40 to 170 ps out of timing. A
       one-cycle core event sampled on ``axi_clk`` is missed every other time.
     - high
     - ``axi_clk`` is created on its port and declared related to ``core_clk``. The divider's window is modelled as
       R12 gives it. A balancing delay is inserted after ``u_axi_clk_mux``; the crossings are not balanced,
       and sign-off times each crossing path with the inter-clock uncertainty. State that the core updates
       stays in the core domain, read data is registered beside the slave, and the counters sit in the west
       region.
     - sign-off timing of ``fec_top`` in ``func`` and ``fec_off`` at SS and FF, ``scripts/flat_timing.tcl``,
       ``scripts/axi_skew.tcl`` (a measurement of the tree skew at the crossing registers, with no limit)
   * - R2. Scan moves the clamps and ``pwr_fec_en``. The sequencer's clamp and ``pwr_fec_en`` registers are on a
       chain, so shifting closes the clamps on about half the cycles, zeroing the tile ``scan_out`` bits, and
       toggles ``pwr_fec_en`` at up to 50 MHz. In functional mode an open clamp would pass an unreset tile flop to
       ``scan_out``, which reads unknown after a power cycle.
     - high
     - ``scan_mode`` opens every data clamp and clock gate and holds ``pwr_fec_en`` high. The tile ``scan_out``
       clamps pass only with ``scan_mode``, so all ``scan_out`` bits are 0 outside scan mode.
     - ``tests/scan_shift`` (every chain, random top patterns), ``tests/power_cycle`` (every ``scan_out`` port),
       ``scan_out`` checked in each bench run
   * - R3. Power-up trusts a stale or unsteady power-good. A power-up asked for 36 ns after a park finds power-good
       still high and opens the clamps about 22 ns later. If the regulator then finishes its off cycle, unknown tile
       outputs reach ``rx_data`` and the counters for the synchroniser's three cycles. A glitch during the ramp
       starts the sequence early.
     - high
     - OFF is entered only after the synchronised power-good reads low, and power-up needs DEBOUNCE consecutive
       high cycles. A fall while on clamps at once, holds ``rx_valid`` low, sets ``pg_fault`` and raises ``irq``.
     - ``+test=power`` (request during power-down, glitch during debounce, late fall, fall while on),
       ``tests/power_cycle``
   * - R4. Stage 4 is full at SS. The poison decision in stage 4 was estimated at 825 ps against 831 ps required,
       before placement and with a faster flop than the scan flop, whose setup is about 40 ps.
     - medium
     - Stage 4 registers the match vector, the non-zero flag and the error value. Stage 5 forms fixed, poison and
       the lane number beside the correction. The latency stays 6.
     - placed timing of ``fec_tile`` at SS with scan flops (within 5% of the period), then sign-off timing of
       ``fec_tile``
   * - R5. A ``phy_valid`` mismatch lets unknown or stale data in. The first beat after reset arrives with
       ``phy_valid`` = 8'hFE. Module 0's register is gated off and has no reset, so the syndromes, ``rx_data`` and
       each counter that takes the increment turn unknown. On silicon the stale bytes would give a false
       correction on about 0.8% of such beats.
     - medium
     - Silent modules give zeros: each module has a valid flag, reset to 0 and loaded on every beat, that masks
       its registers' outputs (one copy of the flag for each tile's share). A mismatch bit travels with the beat, poisons all sixteen codewords, blocks the
       beat's counter increments, and is counted in ``MISMATCH_COUNT``.
     - ``+test=mismatch`` (every single-module and random pattern, also as the first beat after each reset),
       ``tests/reset_x``
   * - R6. The lane counters are large and slow. One counter (four lane compares, a popcount and a 16-bit
       saturating add) is estimated at about 96 cells and 790 ps register to register at SS, fed from tiles up to
       675 um away. 128 of them add about 12,000 cells, so the top's own count is near 25,000 rather than 15,500.
     - medium
     - Per-lane hit counts are registered near the tiles and added into the counters a cycle later. The top's
       planned size is restated from the first synthesis, neither padded nor cut.
     - first synthesis of ``fec_top`` (sign-off size check), placed timing of the counter paths at SS,
       ``+test=saturate``
   * - R7. The first definition of ``stream_gbps`` fails a correct design or measures nothing. Timed from the first
       input to the last output, 1,000 beats give 3,695.6 and fail the goal of 3,711. Timed between outputs they
       give 3,715.3, more than the PHY can deliver, and counting ``rx_valid`` alone only repeats the stimulus.
     - medium
     - The figure counts the payload bits of output beats whose data and poison match the model, over whole
       9-cycle frames at the output, divided by the window's cycles times the period (3,711.9995 at 888.889 ps).
     - ``+test=sustained`` (``FIGURE stream_gbps``) with the sign-off goals, and the sign-off mutants, where a
       mutant that drops a beat must fail it
   * - R8. One decode lane with bursts breaks the latency limit. With ``LANES`` = 1, beats in cycles 0 to 3 (allowed
       by 8 of 9) need eight lane-cycles, and the fourth beat leaves at latency 10.
     - medium
     - With one lane, beats must be at least two cycles apart, and the bench asserts it.
     - the spacing assertion of the bench in every run, and a ``LANES`` = 1 run only if that setting is chosen
   * - R9. The tile edges have too few M5 pin slots. A bare 50 um tile edge has about 505 M5 slots for the 521
       south pins, before the supply straps take theirs.
     - medium
     - The tile pins use M3 and M5.
     - the tile floorplan stage, ``scripts/check_floorplan.py`` (pin sides and layers, in CI)
   * - R10. The IR split gave the tile about three times what its grid needs (about 0.2%) and left the top no
       margin. The top's VDD_FEC mesh over the tile row, at about 0.4 ohm per square on M8 and M9 and about 10 mW
       per bump, reaches about 1.6% only with footprint sources and 20% coverage, and 2.2 to 4.4% with one point
       source per bump.
     - medium
     - The tile gets 0.3% and the top 2.1%, 2.4% in all at peak power (3% at 1.25 times peak). Bumps are fed over
       their footprints, M8 and M9 cover at least 20% per net over the tile row, and the via stacks to M5 sit under
       only some straps.
     - sign-off ``ir`` of ``fec_tile`` and ``fec_top`` with the bump sources, ``scripts/ir_maps.py``
   * - R11. The top's share of the top-to-tile cycle misses on M4 with RVT repeaters. The best repeated M4 wire is
       about 71 ps per 100 um at SS, so a 600 um net takes 591 ps with derate against a 550 ps share. ``in_valid``,
       which drives the tile input clock gates, has only about 65 ps of slack at that share.
     - medium
     - The beat pins sit under the tile row, which keeps the wires within about 400 um. Long nets go on M6 or get
       LVT repeaters. ``in_valid`` had an earlier 400 ps budget of its own until R14.
     - placed timing of the top-to-tile paths at SS, ``scripts/flat_timing.tcl``
   * - S1. A core reset alone while the tiles are on reset the sequencer to OFF and dropped ``pwr_fec_en`` while
       the regulator's power-good was still high. A power-up request right after would pass the stale power-good
       and restart the tiles on a collapsing rail.
     - high
     - The sequencer resets into DOWN_WAIT, which it leaves only after SETTLE cycles have refilled the synchroniser
       and power-good reads low.
     - ``+test=power`` (core reset while on, immediate power-up request), ``tests/power_cycle``
   * - S2. Power-good lost during power-up after the debounce was ignored, so the clamps would open on an
       unpowered tile, and no state was defined after a fall while on.
     - high
     - From the end of the debounce a low power-good clamps at once, clears ``fec_on``, flags ``pg_fault`` and
       powers down. Only a full new power-up opens the clamps again.
     - ``+test=power`` (fall during UP_RESET, UP_CLEAR and ON), ``tests/power_cycle``
   * - S3. The PHY and stream port budgets left out the core clock insertion delay at the port registers.
     - medium
     - Port delays count from the mean clock arrival at the port registers (``at_mean_arrival`` in each SDC), so
       the 400 and 445 ps budgets apply to clocks that carry that latency. *Integration notes* give the boundary
       clocks.
     - the timing check of the sign-off run at both levels, ``scripts/flat_timing.tcl``
   * - S4. Scan capture was timed in no mode, and a balancing delay before the clock mux would race the
       AXI-to-core paths on ``scan_clk``.
     - medium
     - The balancing delay sits after the clock mux. The ``shift`` mode holds only ``scan_mode`` by case analysis
       and leaves ``scan_en`` free, so shift and capture are both timed.
     - sign-off timing of mode ``shift``, ``scripts/axi_skew.tcl`` (a measurement of the tree skew at the crossing
       registers, with no limit)
   * - R12. The ``axi_clk`` window was charged to launch and capture alike. With a 0 to 150 ps source latency on
       ``axi_clk`` and the AXI port delays counted from it, hold took the early latency at the outside master and
       the late one at the register, although both run on the same divided clock. 972 AXI inputs missed hold at
       FF by up to 117.6 ps in run top-r5.
     - high
     - ``axi_clk`` gets a fixed 75 ps source latency, and the other 75 ps go into the uncertainty between
       ``core_clk`` and ``axi_clk`` only, in both directions. OpenSTA uses an inter-clock uncertainty in place of
       the clocks' own, so the SDC writes the totals, 102 ps for setup and 83 ps for hold. The 30 ps skew target at
       the crossing registers is dropped, since sign-off times every crossing path.
     - sign-off timing of ``fec_top`` in ``func`` and ``fec_off`` at SS and FF, with one path each way and the
       worst AXI port path in the run record
   * - R13. The eight ``phy_valid`` pins were ORed ahead of the valid-flag registers, a wire along the tile row
       behind the 400 ps input budget. Setup missed by 145 ps at SS on 310 endpoints in run top-r5.
     - high
     - No logic stands between a ``phy_*`` pin and its edge-1 register. The OR of the eight registered flags is
       formed after edge 1.
     - sign-off slack of ``fec_top`` at SS, ``+test=mismatch`` and the other bench runs, mutants and equivalence
       on the changed RTL
   * - R14. Once the OR follows edge 1 it misses the tile's 400 ps ``in_valid`` budget. Module 0's flag lies
       about 350 um from tile 7's pin, which at 70 ps per 100 um is 245 ps, and with the flop, the OR and the launch
       skew about 410 ps, or 430 ps with the derate.
     - high
     - ``in_valid`` takes the 550 ps budget of ``in_data``, which crosses the same distance in the same cycle. The
       tile's input clock gate is split into eight, one beside each group of 64 input registers, so that each gate
       sits later on the tile's tree and its enable has more time. The flag wires are routed with
       resistance-aware layer assignment.
     - sign-off of ``fec_tile`` with the new budget, ``scripts/flat_timing.tcl`` in all modes at SS and FF
   * - R15. With no logic ahead of edge 1, a silent module's registers keep beat n-1's bytes, and a plain
       deinterleave would hand every codeword four stale symbols that a tile may "correct".
     - medium
     - The AND after edge 1, driven by the module's registered flag copies, zeroes those bytes. It has been in the
       RTL since run top-r4.
     - ``+test=mismatch`` against the model
   * - R16. The tree builder's defaults gave the top's ``core_clk`` tree a mean arrival of 858 ps at SS over 10,469
       sinks, dragged the clock mux 264 um into the die, and left port registers up to 86 ps from the mean against
       44 ps (2,737 of 7,899 over).
     - medium
     - The mux is held at its pin. The tree is built by design: a trunk to a root near the middle of the south
       band and a balanced branch per register bank, aiming at about 450 ps of insertion at SS.
     - sign-off's clocks check of ``fec_top`` at every corner, and the tree report per bank at SS and FF
   * - R17. The restated sizes did not add up. Eight tiles of 9,216 cells and the top's 42,504 make 116,232 cells
       at synthesis, not the 152,000 first written, and the top's limit was not about twice its count.
     - low
     - The specification states about 116,000 cells at synthesis and about 152,000 placed instances with taps,
       repeaters, hold buffers and trees. The ``cells`` limits are about twice the synthesis counts.
     - sign-off's size check
   * - R18. VDD_FEC dropped 2.28% at tile 7 and VDD 2.15% near the beat clock leaves in run top-r5, against the
       top's 2.1%. With the tile's own 0.157%, VDD_FEC reaches 2.44% at workload power, over the 2.4% that the 3%
       target at 1.25 times peak power leaves.
     - high
     - The drop is located along its path (bump feed, M9 and M8 mesh, stacks down to the tiles' M5 and their cuts)
       and the grid is strengthened where it sits. The split of 0.3% for the tile and 2.1% for the top stays.
     - sign-off's ``ir`` check at both levels and ``scripts/ir_maps.py`` for both rails
