Release 1.1 ECO
===============

Release 1.1 lets two cores share one register ring. It is a functional ECO on
release 1.0's final top, built by ``make eco1``: the RTL patch in ``eco/`` is
applied to a copy of the sources and synthesized as the reference, and
``flow/ring_finder_eco1/eco.tcl`` edits ``build/ring_finder/final.odb``. The
script went through five versions on that database (run 15, all in scratch
folders on 8 threads), each judged at its own reports before the next.

Size of the change
------------------

The patched RTL adds 16 flops (five 3-bit stages of the side register and the
output register's reset flop) and 11 gates: an OR of the two ``core`` bits and
three forcing ORs at the ring input, an OR of the arriving ``core`` bits,
three restoring multiplexers, an inverter and an XNOR at the output register,
and the test-mode multiplexer of the output register's reset. Synthesis of the
patched RTL gives 13,315 cells against release 1.0's 13,287.

The ECO changes the pins of 50 nets: 27 new ones, the five ring input nets
and the five output register inputs that gain or lose loads, the clock, scan
enable and reset leaf nets that the new flops join, two scan links and the
test-mode net. The router then rewires neighbouring nets where it clears the
violations that the new wires first make. We set the goals from this:

* ``cells_added`` at most 40: the 27 cells of the RTL, and up to 13 delay
  cells and diodes that hold and antenna repair may need on the new nets.
* ``nets_rerouted`` at most 400: the 50 changed nets and about seven
  neighbours for each, which is what the detailed router rewired around each
  changed net on this top (276 in all, below).

Versions of the script
----------------------

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Result
   * - a
     - repair commands on the new nets with every released cell and net
       dont-touch; fill removed 12 um round each new cell
     - 251 fill cells removed; 11 cells moved up to 443 um by legalization;
       the incremental global route removed the wires of 4,028 released
       nets and rerouted 7,328
   * - b
     - fill window 20 um, later side stages at the output register
     - 586 fill cells removed; 8 cells moved up to 361 um; still 3,877
       released nets stripped of their wires
   * - c
     - no repair command: the script times the new paths on placement
       estimates itself and places delay cells with ``insert_buffer``; fill
       window 30 um
     - 991 fill cells removed, no far move; 47 nets globally routed; the
       released fill beside tie cells failed the placement check's padding
   * - d
     - legality checked without the tie cells' padding, which binds only the
       cells placed here
     - routed clean, but 5 slew and capacitance misses at ss on the
       extracted routes: the ``or2_2`` forcing gate on the 1.2 mm ring input
       net (1.633 ns, 0.207 pF) and the first side stage, 450 um north at
       the top node's inputs, driving the scan link back south (0.116 pF)
   * - e
     - ``or2_4`` forcing gates; the first side stage takes the node field from
       the input ports' own buffers beside the output register, so all 16
       flops stand there
     - no miss; 3 delay cells for hold, 30 cells added, 50 nets routed
       again, 0 router violations, 0 antenna violations

Version a and b show the trap. Inside the router's incremental session, the
repair commands still touched released nets in their trials, although every
released cell and net was dont-touch, and the session then took those nets as
changed. Version e runs no repair command, so the session routes only the 50
nets whose pins changed.

.. code-block:: text

   version b:  Incremental routing of 6876 nets left an overflow of 2379.
               removed the detailed wires of 3877 net(s) whose global routes it kept
   version e:  eco: 16 flops linked into the chain between reg_ring_out_data[23] and reg_ring_out_data[0]
               eco: 1095 fill cells removed
               eco: 3 delay cells for hold
               eco: paths through the new cells on placement estimates: setup 7.681 ns, hold 0.204 ns
               eco: 30 cells added besides fill, 50 nets to route
               Incremental routing of 47 nets left an overflow of 8.

The script gives the same DEF, byte for byte, in two runs on 8 threads.

Sign-off trials
---------------

The sign-off command on ``ring_finder_eco1`` at version e, with the released
testbench, passed the logic, timing and layout groups but ``frozen``, which
failed only on its ``except`` list: the removed fill cells were not among the
changes it counts. Without the list it passed.

.. code-block:: text

   first trial:   FAIL  frozen   5 of 6 items passed
                        fail listed: 1 frozen.except names that match no change: FILLER_*
   second trial:  PASS  frozen   5 of 5 items passed
                  PASS  equiv    6 of 6 items passed
                  PASS  rtl      6 of 6 items passed
                  PASS  crossings 12 of 12 items passed
                  PASS  slack    90 of 90 items passed
                  PASS  clocks   32 of 32 items passed
   cells_added=30 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=276

The released testbench failed the workload on the ECO's netlist, since a frame
now returns with ``core`` = 3, as specified. The testbench patch followed.

The flow's own report of the final ECO layout, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at ss (flow constraints)
     - +0.916 ns
     - +0.916 ns
   * - hold at ss and ff
     - +0.319 and +0.109 ns
     - +0.229 and +0.088 ns
   * - slew, capacitance and fanout misses
     - 0
     - 0
   * - placed cells (without taps, decap and fill)
     - 17,541
     - 17,571
   * - top chain 15
     - 845 flops
     - 861 flops

The lower hold figures of the flow's report are removal checks from the free
``test_mode`` input through the new reset multiplexer to the later side
stages. Sign-off holds ``test_mode`` constant in every mode, where that path
does not exist.
