============
Verification
============

``fec_top`` is verified by one self-checking testbench, ``tb/fec_top_tb.sv``. It drives the ports of the block and
checks them against its own model of the pipeline, the sequencer, the CSRs and the counters. The model follows
every depth that the reset and power-good synchronisers may have, as separate readings, and drops a reading as
soon as the design disagrees with it. The bench looks only at the ports, because sign-off does not let a bench
reach inside the design. The sign-off of ``fec_tile`` runs the same bench, with the tile inside the top.

Runs
====

The bench has twelve runs, selected by ``+test=NAME``, and sign-off runs all of them. Twelve is also the most that
sign-off takes, so a new check has to go into one of these runs. In every run the stream (``rx_valid``,
``rx_data``, ``rx_poison``) and ``pwr_fec_en`` are compared with the model on each core edge outside scan capture,
every AXI response and the ``irq`` line are checked, and ``scan_out`` must read 0 outside scan mode.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives
   * - ``sustained``
     - beats on 8 of 9 cycles for 200 frames, which gives ``FIGURE stream_gbps`` and ``FIGURE latency_cycles``
   * - ``workload``
     - a beat with one error per codeword in each of 3,000 cycles, the power workload
   * - ``errors``
     - the reference model's codewords, one error at every position, double and triple errors, and a correction
       count that is different for every lane
   * - ``mismatch``
     - every single-module and random ``phy_valid`` pattern, and the first beat after each kind of reset
   * - ``csr``
     - reset values, strobes, read-only and unmapped addresses, causes against their clear, the counter clear
       against increments
   * - ``saturate``
     - the drop, mismatch and lane counters up to 65,535 and their clear
   * - ``power``
     - drops while off, parks in each up state, power-good glitches and falls, requests during power-down, a
       core reset while on, ``scan_mode`` holding ``pwr_fec_en``
   * - ``reset_core``, ``reset_axi``, ``reset_both``
     - each reset at every offset of a transfer in mid-traffic, and the core or AXI reset across a CTRL write
   * - ``random +seed=1``
     - a random mix of traffic, CSR accesses, power-good faults and resets
   * - ``capture``
     - scan capture after a power-good fault with beats in flight, and after a power cycle that follows poisoned
       beats

The ``capture`` run is the only way the bench sees the tiles' own reset, because the clamps hide it in functional
operation (*Receive FEC adapter (fec_top)*, section Capture). The fault is taken with a different beat in every
cycle. ``rx_data`` must then hold from the first capture edge on, and after the power cycle it must also equal the
last beat of the stream.

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic. The table lists the survivors of the
draw on ``fec_top`` and what answers each of them. A survivor gets a better test where some port can show it. The
others are explained below, and they stay survivors. These explanations are reasoning about the RTL, and no proof
was run for them.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - outcome
   * - 28
     - the clock gate of lane counter 86 enabled in every cycle (``fec_lane_counters``, ``hits != 3'd0`` stuck at 1)
     - seen at no port, see below
   * - 107
     - the clock gate of lane counter 20 enabled in every cycle (``fec_lane_counters``, ``!rst_n`` stuck at 1)
     - seen at no port, see below

The draw above is that of the RTL with the valid flags registered at the pins and one clock gate per 64 beat
registers (the CI run of commit a97f2a8), and it caught 29 of 30 and 19 of 20. Mutant 12 was set aside by
sign-off, and mutant 100 was proved equivalent. The draw on the RTL with one valid flag copy per tile gave the
same two survivors as 28 and 104. Earlier draws had two more survivors. On the RTL with a single enable register,
mutant 26 (below) survived, and a mutant that kept tile 1's valid bits through the tile reset survived until the
``capture`` run caught it. On the RTL with one enable register per tile and no relay, mutant 22 (below) survived.

With that mutant the tile reset in DOWN_STOP does not clear the valid bits of tile 1, so the bits of the beats in
flight are still set when the tile clock stops. They move on during capture, and the data registers of tile 1 load
those beats. In functional operation the mutant cannot be seen. Every power-up runs the tile clock for TILE_RESET
+ CLEAR - 2 = 14 cycles with ``in_valid`` low before the clamps open, which flushes the four valid bits anyway.

Tile 6 clocked in UP_WAIT (earlier draw, 22)
--------------------------------------------

The mutant starts the clock of tile 6 as soon as the sequencer leaves OFF, DEBOUNCE or more cycles before the other
tiles. In UP_WAIT the tile reset is asserted and the clamps are set, so nothing that tile 6 does in those cycles
reaches a port, and its registers are reset again in UP_RESET. The only cost is the clock power of one tile while
the regulator ramps. The bench sees the ports alone and cannot tell, so it stays a survivor.

Clamp copy 7 reset open (earlier draw, 26)
------------------------------------------

While the core reset is held, the clamps of tile 7 pass its outputs instead of driving 0. The only loads of the
clamped outputs are the stream registers and stage A of the lane counters. They take their reset from copies of
the same reset register as the sequencer, so they load 0 on the same edges. On the first edge after the reset the
other seven clamps are still set. The AND of the clamped ``out_valid`` bits is thus 0, so ``rx_valid`` stays low
and the hit counts do not load. The copy is set again on that same edge, because the sequencer leaves reset in
DOWN_WAIT. Since the stream clock gates open on each tile's own clamped valid bit, the mutant can now be seen in one
case. If tile 7 still shows ``out_valid`` on the first edge after the core reset, its stream registers load its
outputs while ``rx_valid`` stays 0, and ``rx_data`` no longer holds. The bench never resets the core while a beat
is at the tile outputs, so it would not catch this mutant either. In scan mode the clamps pass whatever the register holds, and the tile ``scan_out`` clamps do not use it. Note that
the fault is a real one on silicon. A core reset drops ``pwr_fec_en``, and if VDD_FEC then goes down, the clamp
gates of tile 7 see floating inputs while the rail is off. Only a look at the clamp register itself can catch it,
which the bench may not do, and ``scripts/check_clamps.py`` only checks the netlist's structure.

Lane counter clock gate always on (28 and 107)
----------------------------------------------

Both mutants tie the enable of one counter's clock gate to 1, so the 16-bit counter is clocked in every cycle.
When the original gate would be closed, the hit count is 0 and no clear or reset is pending. The counter then
loads its own value plus 0, which never sets the carry, so it keeps its value. Reset and clear open the gate in
the original too. The only cost is the clock power of one counter. The equivalence proof of sign-off did not
replace these two, so they stay survivors.
