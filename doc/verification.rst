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
   * - 26
     - ``u_seq.clamp_copy[7].held`` resets to 0 rather than 1 (``fec_power_seq``)
     - seen at no port, see below
   * - 29
     - the clock gate of lane counter 86 enabled in every cycle (``fec_lane_counters``, ``hits != 3'd0`` stuck at 1)
     - seen at no port, see below
   * - 103
     - the clock gate of lane counter 20 enabled in every cycle (``fec_lane_counters``, ``!rst_n`` stuck at 1)
     - seen at no port, see below
   * - 107
     - the tile reset never clears ``stage_valid`` in ``u_tile1`` (``fec_tile``)
     - caught by ``+test=capture``: ``scan capture 2 after the fault: rx_data codeword 2 changed``

With mutant 107 the tile reset in DOWN_STOP does not clear the valid bits of tile 1, so the bits of the beats in
flight are still set when the tile clock stops. They move on during capture, and the data registers of tile 1 load
those beats. In functional operation the mutant cannot be seen. Every power-up runs the tile clock for TILE_RESET
+ CLEAR = 16 cycles with ``in_valid`` low before the clamps open, which flushes the four valid bits anyway.

Clamp copy 7 reset open (26)
----------------------------

While the core reset is held, the clamps of tile 7 pass its outputs instead of driving 0. The only loads of the
clamped outputs are the stream registers and stage A of the lane counters. They take their reset from copies of
the same reset register as the sequencer, so they load 0 on the same edges. On the first edge after the reset the
other seven clamps are still set. The AND of the clamped ``out_valid`` bits is thus 0, and neither the stream nor
the hit counts load. The copy is set again on that same edge, because the sequencer leaves reset in DOWN_WAIT. In
scan mode the clamps pass whatever the register holds, and the tile ``scan_out`` clamps do not use it. Note that
the fault is a real one on silicon. A core reset drops ``pwr_fec_en``, and if VDD_FEC then goes down, the clamp
gates of tile 7 see floating inputs while the rail is off. Only a look at the clamp register itself can catch it,
which the bench may not do, and ``scripts/check_clamps.py`` only checks the netlist's structure.

Lane counter clock gate always on (29 and 103)
----------------------------------------------

Both mutants tie the enable of one counter's clock gate to 1, so the 16-bit counter is clocked in every cycle.
When the original gate would be closed, the hit count is 0 and no clear or reset is pending. The counter then
loads its own value plus 0, which never sets the carry, so it keeps its value. Reset and clear open the gate in
the original too. The only cost is the clock power of one counter. The equivalence proof of sign-off did not
replace these two, so they stay survivors.
