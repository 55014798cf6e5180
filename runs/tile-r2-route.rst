fec_tile run 2: clock tree and routing
======================================

The first global route of the placed tile failed with an overflow of 313, all within 10 um of the south edge. About
1,960 BUFx2 hold buffers sat at the inputs there and had pushed that band to 92% density. Each input needed about
45 ps of hold delay at FF, because its minimum input delay of 0 counts from the mean clock arrival with 5% derate on
both clock paths. The flow's own SDC also gave ``scan_en`` a 400 ps budget, and repair churned on its 2,000-pin tree.

The fix was to give ``scan_en`` the whole cycle in the flow SDC, let hold repair use the HB4xp67 delay cell, allow the
SDFH flops to be resized, and set the global-route layer adjustment to 0.10 in the pre-route hook only. The next run
needed 544 hold cells, the band came down to 82%, and detailed routing ended clean.

::

    [INFO DRT-0199]   Number of violations = 3979.     (first attempt, 3rd iteration, stopped after the 6th)
    [INFO DRT-0199]   Number of violations = 4.        (after the fix)
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - after the fix
   * - global-route overflow
     - 313
     - 0
   * - hold cells
     - about 1,960
     - 544
   * - detailed-route violations
     - 3,279 after 6 iterations (stopped)
     - 0 after 5 iterations
   * - setup WNS at SS, extracted
     - not reached
     - +10.1 ps
   * - hold WNS at FF, extracted
     - not reached
     - +8.4 ps
   * - cells, utilization
     - 
     - 10,830, 60.4%

The hold margin of 8.4 ps is thin. Hold inside a block can read a few picoseconds worse in flat timing, which
``scripts/flat_timing.tcl`` is there to show.
