Release 2.0: the 100 MHz grade
==============================

Release 2.0 is a 100 MHz speed grade of release 1.3 (``clk`` at 10.0 ns,
one event every 2.56 us), a drop-in with release 1.3's function, ports,
register map, outline, pins and pin order. Both levels are built again from
the sources at the new period as their own levels, ``ring_scorer_100mhz``
and ``ring_finder_100mhz`` (``make grade``). The sources are release 1.0's
with release 1.1's and release 1.3's patches. The trial at placement met
every path class, so the grade has no RTL change of its own and every
latency in cycles is release 1.3's. Both levels carry spare clusters by
release 1.2's rules, placed before the clock trees. The top takes release
1.3's pins from a table of its final DEF.

``doc/spec.rst`` has the grade's clocks, budgets, SRAM derate (x2.25 at ss),
outline and closure, ``doc/interface.rst`` and ``doc/integration.rst`` what
a host and the chip see differently, and ``doc/design_review.rst`` rows D1
to D11.

.. image:: ../figures/ring_finder_100mhz.png
   :width: 420
   :alt: Routed top level of the 100 MHz grade with its four partitions and six SRAMs

Results
-------

Release 2.0's figures come from run 35, one ``make signoff`` with the
release bars from a clean checkout of commit ``ca203ea`` beside the locked
limits, which also rebuilt releases 1.0 to 1.3 with the figures of
:doc:`release_1_3` and their final DEFs unchanged
(``runs/14_release_2_0.rst``). Figures that rest on the SRAMs' typical
views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition, release 2.0
     - Top, release 2.0
   * - setup slack at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty, all modes
     - at least 0 at 100 MHz
     - +0.321 ns
     - +0.039 ns, flat +0.139 ns
   * - hold slack at ss and ff, 50 ps uncertainty, all modes
     - at least 0
     - +0.058 ns
     - +0.127 ns, flat +0.113 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - 137.0 ps
     - 101.0 ps
   * - cycles per event, hits at full rate
     - at most 256
     - 256 (bench ``workload``)
     - 256, 0.39062 events a microsecond at 10.0 ns
   * - March C- on all six macros at 100 MHz
     - at most 12,000 cycles
     - not applicable
     - 5,125 cycles at 100 MHz (RTL and final netlist)
   * - scan chains
     - 16 of at most 1,500 flops
     - 3 of 1,375 to 1,376, 36 spare flops off the chains
     - 4, all 16 shifted on the final netlists, 294 spare flops off the chains
   * - spare-cell clusters of 16 cells
     - one in each 150 um grid square with registers, every register within
       150 um
     - 18 (288 cells), farthest register 135.4 um, placed before the clock trees
     - 75 (1,200 cells), farthest register 135.6 um, placed before the clock trees
   * - drop-in for release 1.3
     - release 1.3's ports, pins, pin order and outline
     - not applicable
     - not applicable; release 1.3's ports, pins, pin order and outline (``frozen``)
   * - partition utilization
     - 50%
     - 51.6% at the floorplan, 55.8% routed
     - not applicable
   * - die area
     - partition at most 366,000 um2, top at most 4,960,000 um2
     - 354,540 um2 (goal at most 383,000 um2)
     - 4,958,202 um2
   * - channels between partitions
     - at most 40 um
     - not applicable
     - up to 39.56 um
   * - north-east keep-out
     - square of one fifth of the core width, nothing below met4
     - not applicable
     - as release 1.3
   * - static IR drop (5 mW per SRAM)
     - partition 1.0%, top 2.0%
     - 0.012% (6.25 mW per SRAM at the top)
     - 0.43% (estimate)
   * - power on the workload
     - not specified
     - 13.30 mW
     - 142.91 mW (estimate)
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - not applicable
     - 1.253 ns out of ``dout`` and 5.774 ns or more into the macros at x2.25 (estimate)
   * - slew, capacitance and fanout
     - Liberty and SDC limits, 0.04 ns at the SRAM pins
     - met
     - met
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - register-ring hop between two chained cores
     - within one 50 ns period at ss, hold at ff
     - not applicable
     - setup slack 33.5 ns, hold slack 0.563 ns at ff (check ``ring-hop``)
   * - cells after synthesis (``RADII`` = 10)
     - planned 11,400 a partition and 13,300 top (estimated at 15,000 and
       14,000 before synthesis), at most 1.5 times the ``cells`` ceilings of
       23,000 and 28,000
     - 11,528 (first synthesis at 10.0 ns)
     - 13,965 at the first synthesis, 13,803 in the release
   * - placed cells, without taps, decap and fill
     - 74,000 estimated (14,000 + 4 x 15,000)
     - 13,135 with 288 spares
     - 19,806 own with 1,200 spares
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 100% and 95%
     - 100%, 100%, 96.7% and 100%

Sign-off
--------

Release 2.0 is **signed off**. In run 35, one ``make signoff`` with the
release bars from a clean clone of ``ca203ea``, the sign-off command gave
SIGNOFF PASS at all eight configurations (``ring_scorer``, ``ring_finder``,
``ring_finder_eco1``, ``ring_scorer_eco2``, ``ring_finder_eco2``,
``ring_finder_eco3``, ``ring_scorer_100mhz`` and ``ring_finder_100mhz``),
with ``lock`` and ``record`` at each. Every project check passed on release
1.3's netlists and on the grade's, flat timing across both levels at
+0.139 ns setup and +0.113 ns hold included, and ``make handoff`` built both
sets of views, whose read-back passed. CI passed 17 of 17 steps on the same
commit. ``signoff/pending`` is empty.

Closing the top took four changes to its flow, each found from the paths of
runs 30 to 34:

* pins from release 1.3's table
* the antenna rounds in the ECO stage
* 0.15 ns more hold on the ring inputs in the flow's constraints
* a setup repair on the routed layout in the ECO stage to 0.2 ns, which
  covers the difference between the flow's extraction and the sign-off
  command's

Three attempts in the flow before that (a larger hold margin, a setup
repair margin at placement, stricter output budgets) made the port paths
worse and are recorded.

Releases 1.0 to 1.3 rebuild unchanged. Release 1.0's partition and top,
rebuilt after the changes to the common stage scripts, gave the same final
DEFs.

Listed
------

* The x2.25 derate does not bound every cell of the kit (up to 2.65 at one
  slew and load). With the SRAMs' late derate at x2.65 the SRAM slack check
  on the grade's final top gives 1.115 ns out of ``dout`` (``u_bank1``
  ``dout1[25]``) and 5.774 ns into the macros, above the 0.5 ns floor
  (``make grade-sram-derate``, run 41).
* The hit streams' ready outputs are combinational from the ingest state
  and use about 4.2 ns of their 4.6 ns.
* The check benches run at their fixed 12.5 ns period.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make grade``
     - the 100 MHz grade (release 2.0): its patched sources, the partition
       ``ring_scorer_100mhz`` to GDS with its views and the top
       ``ring_finder_100mhz`` to GDS, in ``build/ring_scorer_100mhz/`` and
       ``build/ring_finder_100mhz/``
   * - ``make checks-grade``, ``make test-checks-grade``
     - the grade's hand-off views in ``build/handoff_100mhz/`` and the
       project's own checks on the grade (all but the mask layers), and the
       bad inputs of the checks that the grade's settings change
   * - ``make grade-sram-derate``
     - the SRAM slack check on the grade's final top with the SRAMs' late
       derate at x2.65
