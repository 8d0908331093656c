Both levels on one flow
=======================

The layout and timing groups of run 8 (:doc:`06_top_reroute`) left four items
open at the top and one at the partition. Each was traced to its cause, the
fix went into the flow, and both levels were rebuilt from their sources and
taken through whole sign-off runs. The layouts come from the flow of commit
``3200b00``. The partition's run had commit ``d6c122d`` checked out, with the
bench's eleven runs. The top's run had commit ``9d09780`` and a twelfth bench
run, ``core_reset_sweep``, which was committed after it. The partition takes
41 seconds from its sources to GDS on 8 threads.

Causes and fixes
----------------

* Scan-shift hold (partition 6 ps, top 109 ps). The flow's constraints kept
  the functional modes' hold false path on the synchronizers' first stages
  and on the handshake fields, so the flow never repaired paths that scan
  shift times in one domain. The flow now keeps those hold checks.
* Slew on long top nets, up to 3 ns. All partition pins sat within 150 um of
  the north-east corner, so the top's nets ran along the horizontal cluster
  channel, where only met5 could take them over a partition and only in the
  wrong direction. About 150 nets met a channel of about 140 tracks and the
  router led them round the cluster (one net 1,870 um long between points
  212 um apart). The pins are now spread over the whole east edge, and each
  net reaches met5 in the vertical channel and crosses a partition straight.
  Global routing went from 447 tracks over capacity to 13, and every long-net
  slew and capacitance miss is gone.
* SRAM address pins. The flops drove the inverter beside each pin with 0.6 to
  0.9 ns of slew. A buf_12 on the next site now drives each inverter, and the
  pins meet 0.04 ns at tt and ff. At ss they reach 0.048 ns. The macros give
  the limit from 10 to 90% of the swing, the cells from 20 to 80%, so the
  timer scales the inverter's own 0.036 ns by 4/3. The library's strongest
  inverter, from a sharp input at this load, gives 0.034 ns, or 0.045 ns in
  the macros' terms, so the miss stays open.
* Antennas. Two met5 nets across a partition into flop inputs exceeded the
  side-area ratio by more than any number of diodes can make up. The routing
  stage now puts a buf_16 before each gate that still fails after detailed
  routing, so that the larger input gate carries the wire. Eight nets were
  repaired so, and none is left.

Two faults in the project's own scripts came to light on the way. ``make
checks`` run from the partition's level exported the partition's top and
sources into the sub-make for the top, which synthesized the partition into
the top's build folder; the design's top, sources and constraints now follow
``LEVEL`` alone. Flat timing and the SRAM slack check read routed netlists
with ideal clocks and port budgets taken from a zero arrival; they now read
the parasitics first and propagate the clocks. That explains the flat hold
of +0.165 ns of run 7 against the sign-off command's -0.050 ns on the same
layout.

Sign-off
--------

.. code-block:: text

   ring_scorer (whole run)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ring_scorer: 27 passed; not applicable: frozen, macros, rebuilt,
         levels, goals, faults, record

   ring_finder (whole run)
   PASS  slack        90 of 90 items passed
   OPEN  electrical   33 of 37 items passed
         fail slew/func/ss_100C_1v60: 100 pins over; worst
         u_bank2.u_macro/addr1[7] 0.0476 ns (at most 0.04)
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN ring_finder (not signed off): 29 passed; open: electrical;
         not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_scorer``
     - ``ring_finder``
   * - setup slack, all modes, ss
     - +2.284 ns
     - +1.044 ns (``scan_in[2]`` into a partition pin)
   * - hold slack, all modes, ff
     - +0.069 ns (``row_data[30]`` to its register)
     - +0.121 ns (row scheduler, scan input)
   * - cells after synthesis
     - 11,360
     - 13,107
   * - placed cells
     - 12,821
     - 17,507, and 68,791 with the four partitions
   * - cell area, utilization
     - 182,405 um2, 54.9%
     - 188,190 um2, 61.1%
   * - power on the workload
     - 10.7 mW
     - 114.4 mW
   * - static IR drop
     - 0.01% of its 1.0% share
     - 0.35% of its 2.0% share (estimate)
   * - lines, branches covered
     - 100%, 100%
     - 99.8%, 98.3%
   * - mutants caught, all and control
     - 100%, 95%
     - 93%, 100%

Project checks
--------------

``make checks CHECK_STAGE=final`` on the same layouts, after the two script
fixes, passed all eight checks:

.. code-block:: text

   CHECK reset-x PASS  6 control outputs known for 400 clk cycles after both resets
   CHECK scan-shift PASS  16 of 16 chains traced, 19886 scan flops, longest 1376;
                          16 chains shifted 256 bits intact
   CHECK sram-slack PASS  worst 2.285 ns at u_bank1.u_macro/dout1[25], limit 0.5 ns
   CHECK flat-timing PASS  setup 1.267 ns (ss), hold 0.117 ns (ff), every mode
   CHECK bist-netlist PASS  BIST_CYCLES 5125 (limit 12000), injected fault found
   CHECK floorplan PASS  utilization 51.6% at the floorplan, 153 pins, 3 chains
   CHECK floorplan-top PASS  channels up to 39.560 um, keep-out 517.868 um
   CHECK ir-split PASS  ring_finder 0.35% of 2.0%, ring_scorer 0.01% of 1.0%

The test-mode bypass check, added after run 12 (commit ``27fdea5``), passes on
the same top layout: no timed path leaves the 384 SRAM output pins under the
scan-capture constraints. Under the functional ones it finds a path from each.

The flat worst hold lies inside a partition's peak veto, and the flat worst
setup of 1.267 ns is 0.22 ns better than the top's own figure, whose worst
path ends at a partition pin whose budget the flat run does not apply. The
worst paths that cross a partition boundary, from the same logs:

.. code-block:: text

   func ss        setup 5.029 ns  u_core_reset.release_stage[1] to a mask-bank clock gate
                                  in u_scorer0
   func ff        hold  0.342 ns  u_node.out_data[17] to
                                  u_scorer0/u_reg_ring_node.request_payload[13]
   scan_shift ff  hold  0.336 ns  scan_in[10] to a mask-bank scan flop in u_scorer2

The clock-tree lines were added to the flat timing script after run 12 (commit
``8ac7db4``) and read from the same layouts. Insertion delay is the late
arrival at the rising-edge registers, with the corner's derates:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Top registers
     - Partition registers
     - Spread over all
   * - ``clk``, ss
     - 3.794 to 4.199 ns (3,270)
     - 3.746 to 3.975 ns (16,176)
     - 0.453 ns
   * - ``clk``, ff
     - 1.399 to 1.546 ns
     - 1.398 to 1.484 ns
     - 0.148 ns
   * - ``reg_ring_clk``, ss
     - 4.048 to 4.213 ns (108)
     - 3.982 to 3.993 ns (332)
     - 0.231 ns
   * - ``reg_ring_clk``, ff
     - 1.443 to 1.518 ns
     - 1.442 to 1.449 ns
     - 0.076 ns

The partitions' registers, behind the top's tree to each partition's clock
pin and the partition's own tree, are clocked 0.15 ns before the top's on
average at ss, and 0.05 ns at ff. The flat setup and hold figures above include
that difference. The script fails on a register clock pin that no clock
reaches; no bad input exercises that branch yet, since a netlist with an open
clock pin fails earlier, on the unconnected pin.

From a clean checkout
---------------------

``make signoff NUM_THREADS=8`` on a fresh clone of commit ``b6eca23``, with
``build/`` empty, rebuilt both levels from their sources to GDS, ran the
sign-off command at each level and then the project's checks, in 31 minutes
18 seconds. It is run 12.

.. code-block:: text

   SIGNOFF PASS ring_scorer: 28 passed; not applicable: frozen, macros,
         rebuilt, levels, goals, faults
   SIGNOFF OPEN ring_finder (not signed off): 30 passed; open: electrical;
         not applicable: frozen, rebuilt, faults
   CHECK reset-x, scan-shift, sram-slack, flat-timing, bist-netlist,
         floorplan, floorplan-top, ir-split: PASS

The ``record`` check passed at both levels, so every main figure of runs 9
and 10 came out within 2% of the committed ``runs/signoff.csv``. The printed
figures are the same to the last digit. The bench now has its twelfth run,
``core_reset_sweep``, at both levels.
