Top sign-off on the first routed top
====================================

The first routed top that extracted without faults (routed at 08:52, RTL of
commit ``bf792de``, bench of commit ``f4e4a6c``, partition views and GDS of the
partition routed at 07:28) went through a whole run of the sign-off command.
The run was made in a clean checkout of commit ``5e3f31d`` with those layouts,
the top's working make settings and the GDS merge of commit ``50dc0e4`` copied
in, since the working build was being rerouted at the time. The flow
that made this layout was a working state between the committed flows, so
the layout is not rebuilt exactly by any commit.

.. code-block:: text

   SIGNOFF FAIL ring_finder (not signed off): 20 passed; failed: gatesim, power,
   ir, drc, slack, record; open: antenna, lvs, clocks, electrical, levels

   FAIL  slack   hold/scan_shift/ff_n40C_1v95: -0.049771 ns, u_node.request_payload[4]
                 to u_control.bist_inject[4]; 3 of 7371 endpoints miss
   OPEN  electrical  slew/func/tt_025C_1v80: 100 pins over; worst u_bank2.u_macro/addr1[7]
                 0.0841 ns (at most 0.04)
                 slew/func/ss_100C_1v60: 136 pins over; worst antload180/A 2.554 ns (at most 1.5)
   OPEN  clocks  slew/func/tt_025C_1v80: 341.18 ps (at most 150),
                 u_bank3.port0_wdata_q[7]/CLK; 15 of 3379 pins over
   OPEN  antenna 3 nets break an antenna rule
   OPEN  lvs     inside/ring_scorer: nothing shows that this macro is clean

Gate simulation, power, IR drop, DRC and record failed only because their
pending rows were still listed: each of them passed, and the rows were
removed. DRC found no marker in the merged GDS of the top with its four
partitions and six macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, all modes, ss
     - +1.790 ns
   * - hold slack, worst
     - -0.050 ns (scan shift, ff, 3 endpoints)
   * - die
     - 2609.58 x 1900 um
   * - top's own cells after synthesis, placed
     - 13,091, 17,860
   * - utilization with macros
     - 61.1%
   * - power on the workload
     - 71.3 mW, 51.2 mW of it in the macros as stated in the configuration
   * - static IR drop, fed at the met5 strap ends
     - 0.174% (estimate: macro and partition power as stated)
   * - clock skew, port skew
     - 0.427 ns, 0.358 ns
   * - mutants caught
     - pass, with four survivors listed below

What is open, and the next step for each:

* The SRAM address pins see up to 0.084 ns of slew at typical against their
  0.04 ns limit although each has its own ``inv_12``. At placement the
  inverters sat within 13 um of their pins, so the slew comes from the pin's
  own load and the routed wire, which we have not yet measured apart. We have not yet tried ``inv_16`` or a shorter route.
* 136 pins on long top nets, most of them antenna-diode loads on met5, exceed
  1.5 ns at ss. Those nets need buffering after the antenna repair.
* The scan-shift hold misses and the clock slew at the bitmap banks'
  write-data registers are small and local, and suit an ECO on the routed
  database.
* LVS and the levels check need a whole passing run of the partition on the
  same GDS that the top merges.

Mutants that survived at the top: the soft reset of the boundary veto's input
stage after BIST, one bit of the test-mode bypass of one bank, one bit of the
stored boundary scores, and the core-reset branch of the acknowledge in a
partition's ring node.
