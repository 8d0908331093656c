Partition sign-off
==================

The routed partition (``RADII`` = 10, RTL of commit ``bf792de``, bench of
commit ``f4e4a6c``) went through a whole run of the sign-off command. It
passed 24 checks and failed four:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   ERROR lvs          3 of 4 items passed
           error run: signoff itself failed (AttributeError("'NoneType' object has no attribute 'begin_shapes_rec'"))
   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row ring_scorer:power: remove the row
   FAIL  ir           2 of 3 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL ring_scorer (not signed off): 24 passed; failed: power, ir, lvs, record

Power, IR and record failed only because their pending rows were still
listed, and the rows were removed. The LVS error was raised inside the
sign-off command while it read the GDS, which was older than the final DEF
(streamed at 07:24, DEF written at 07:28). We did not find which shape it
stopped on. Streamed again from the final DEF, the GDS passed LVS (9 of 9
items) and DRC (3 of 3) in a run of those two checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, all modes, ss
     - +1.310 ns
   * - hold slack, all modes, ff
     - +0.085 ns
   * - cells after synthesis
     - 11,360
   * - placed cells, utilization
     - 12,666, 55.2%
   * - die
     - 423.2 x 837.8 um
   * - power on the workload
     - 10.6 mW
   * - static IR drop
     - 0.0085%, fed at the met4 pins
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught
     - 90% of 30, 90% of 20 in control logic

Five mutants survived: a popcount carry of one group of radius 8, one mask
word's write decode, one threshold bit, the ring node's settle counter after
a ring reset, and the condition that loads ``RESULT``. Each needs a better
test, which the bench is given in a later commit.

The IR figure is taken with the partition fed at all its met4 pins, which is
how the top joins them. The drop across the top's grid to those pins is the
top's share.

Second run
----------

A second whole run on the same partition layout, with the pending rows
cleaned and the GDS streamed again, gave:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail hold/scan_shift/ff_n40C_1v95: -0.005918 ns (at least 0), rst_n to
           u_reg_ring_node.u_core_reset_sync.capture$_DFF_P_/D; 1 of 8369 endpoints miss
   SIGNOFF FAIL ring_scorer (not signed off): 26 passed; failed: slack

LVS, DRC, power, IR, gate simulation, coverage and mutants all passed. The
first run had passed slack in all 45 items on what we took to be the same
layout, and we have not found why the one hold path moved by a few
picoseconds. The miss is a single input path of 6 ps, a case for a hold
buffer placed by an ECO on the routed database, and it stands in
``signoff/pending`` until then. The run's figures are in ``runs/signoff.csv``.
