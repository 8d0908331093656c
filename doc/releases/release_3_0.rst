Release 3.0: power recovery at 80 MHz
=====================================

Release 3.0 is release 1.3's function at 80 MHz, built again from the
sources as ``ring_scorer_low_power`` and ``ring_finder_low_power``
(``make low-power``), as a drop-in with release 1.3's ports, register map,
cycle counts, outline, pins, pin order and budgets. It puts a clock gate on
every SRAM port and on the top's idle register groups, and takes about
92 mW on the sustained workload against release 1.3's 115.59 mW.

Its RTL patch (``eco/ring_finder_low_power_rtl.patch``, applied after
release 1.1's and 1.3's) puts a clock gate beside every SRAM port's clock
pin, enabled by the port's select register or that register one cycle
later, so that the macro registers its deselect before the clock stops, and
34 clock gates on the top's register groups that hold their value on most
cycles. The floorplan fixes each SRAM port's gate within 7.4 um of its pin
and keeps the gates and the address drivers from every repair. Every stage
stops if one of them changed.

``doc/spec.rst`` has where the power goes, each measure and its saving, the
gates' behaviour and timing, ``doc/interface.rst`` and
``doc/integration.rst`` what a host and the chip see differently, and
``doc/design_review.rst`` the rows of the release.

.. image:: ../figures/ring_finder_low_power.png
   :width: 420
   :alt: Routed top level of release 3.0 with its four partitions and six SRAMs, the twelve SRAM port clock gates ringed in magenta

Results
-------

Release 3.0's figures come from run 42, one ``make signoff`` with the
release bars from a clean clone of commit ``1298346`` beside the locked
limits, which gave run 41's figures to the last digit and rebuilt releases
1.0 to 2.0 with their final DEFs unchanged (``runs/15_release_3_0.rst``).
Figures that rest on the SRAMs' typical views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition, release 3.0
     - Top, release 3.0
   * - setup slack at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty, all modes
     - at least 0 at 80 MHz
     - +2.327 ns
     - +1.570 ns, flat +1.732 ns
   * - hold slack at ss and ff, 50 ps uncertainty, all modes
     - at least 0
     - +0.090 ns
     - +0.093 ns, flat +0.097 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - 134.1 ps
     - 114.6 ps
   * - cycles per event, hits at full rate
     - at most 256
     - 256 (bench ``workload``)
     - 256
   * - March C- on all six macros at 80 MHz
     - at most 12,000 cycles
     - not applicable
     - 5,125 (RTL and final netlist)
   * - scan chains
     - 16 of at most 1,500 flops
     - 3 of 1,375 to 1,376, 36 spare flops off the chains
     - 4, all 16 shifted on the final netlists, 296 spare flops off the chains
   * - spare-cell clusters of 16 cells
     - one in each 150 um grid square with registers, every register within
       150 um
     - 18 (288 cells), farthest register 133.2 um, placed before the clock trees
     - 76 (1,216 cells), farthest register 131.9 um, placed before the clock trees
   * - drop-in for release 1.3
     - release 1.3's ports, pins, pin order and outline
     - not applicable
     - not applicable; release 1.3's ports, pins, pin order and outline (``frozen``)
   * - partition utilization
     - 50%
     - 51.6% at the floorplan, 55.7% routed
     - not applicable
   * - die area
     - partition at most 366,000 um2, top at most 4,960,000 um2
     - 354,540 um2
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
     - 0.006%
     - 0.31% (estimate)
   * - power on the workload
     - not specified
     - 10.95 mW
     - 91.90 mW (estimate), goal at most 104.0 mW
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - not applicable
     - 2.416 ns out of ``dout`` and 8.975 ns or more into the macros (estimate)
   * - slew, capacitance and fanout
     - Liberty and SDC limits, 0.04 ns at the SRAM pins
     - met
     - met; address drivers and SRAM clock gates kept from every repair
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean; one met4 hole filled by the GDS merge
   * - register-ring hop between two chained cores
     - within one 50 ns period at ss, hold at ff
     - not applicable
     - setup slack 31.1 ns, hold slack 0.823 ns at ff (check ``ring-hop``)
   * - cells after synthesis (``RADII`` = 10)
     - planned 11,400 a partition and 13,300 top (estimated at 15,000 and
       14,000 before synthesis), at most 1.5 times the ``cells`` ceilings of
       23,000 and 28,000
     - 11,360
     - 12,291 own, with 46 clock gates
   * - placed cells, without taps, decap and fill
     - 74,000 estimated (14,000 + 4 x 15,000)
     - 13,089 with 288 spares
     - 17,916 own with 1,216 spares
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 100% and 95%
     - 100%, 100%, 96.7% and 95%

Power
-----

Power on the workload at the typical corner, in mW (estimates on the
SRAMs' typical views; release 1.3 from run 35, release 3.0 from run 42):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 3.0
   * - four partitions
     - 43.50
     - 43.81
   * - six SRAMs, from their views
     - 21.19
     - 1.43
   * - six SRAMs, 5 mW each from the limits
     - 30.00
     - 30.00
   * - the top's own cells
     - 20.90
     - 16.65
   * - total
     - 115.59
     - 91.90

The SRAM port gates saved 19.76 mW and the register-group gates 4.45 mW,
each measured alone (runs 37 and 40). Sizing recovery and a change of the
clock trees' sink clusters were measured alone too (runs 38 and 39), saved
less than a changed placement moves the clock power and cost margin, and
are dropped.

Sign-off
--------

Release 3.0 is **signed off**. In run 42, one ``make signoff`` with the
release bars from a clean clone of ``1298346`` (8,060 s), the sign-off
command gave SIGNOFF PASS at all ten configurations (releases 1.0 to 2.0 as
before, ``ring_scorer_low_power`` and ``ring_finder_low_power``), with
``lock`` and ``record`` at each. Every project check passed on release
1.3's, the grade's and release 3.0's netlists, the new SRAM port clock-edge
check included, and each failed on its bad input. ``make handoff`` built
the three sets of views and their read-back passed. CI passed 21 of 21
steps in 836 s on ``991f62e``. ``signoff/pending`` is empty.

On the way the sign-off command found a met4 hole of 0.131 um2 that the
router left (run 41). The GDS merge now fills such holes, and earlier
releases' GDS are unchanged. The commits after ``1298346`` add documents,
records, tool notes and the three targets of run 43, which change no
layout.

Listed
------

* The mutant that inverts ``u_bank2.port1_select_qq`` survives the locked
  bench, which can't see a bitmap bank's port 1 run without its trailing
  edge. The SRAM port clock-edge check fails on it (``make
  test-port-edges-mutant``, run 43).
* The boundary veto's ``soft_reset`` survivor of release 1.3 remains.
* The gated register groups are proved equal to release 1.3's loads
  (``make check-gated-groups``, run 43).
* Two findings of the review of the release's specification are open
  (design review F7 and F8). A core reset inside an SRAM access leaves that
  port's input registers selected until its next access, which the macro
  ignores without a clock edge but the bench's SRAM model would take for a
  collision if port 1 read that word first, which the design never does.
  The step that gives each SRAM gate a copy of a register leaf driver after
  the trees could take a leaf behind a register-group gate, which none of
  the twelve does and which the final floorplan check would stop.
* The simulator warns that ``u_tracker.passed`` has several writers.
* ``make equivalence`` runs on the partition only. At the top its reference
  lacks the SRAMs' views and it can't take the ``scan_out`` bus off, so the
  top's equivalence rests on the sign-off command's ``equiv`` check.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make low-power``, ``make low-power-picture``
     - release 3.0: its patched sources, the partition
       ``ring_scorer_low_power`` to GDS with its views and the top
       ``ring_finder_low_power`` to GDS, in ``build/ring_scorer_low_power/``
       and ``build/ring_finder_low_power/``, and the top's picture with the
       SRAM port clock gates ringed
   * - ``make checks-low-power``, ``make test-checks-low-power``
     - release 3.0's hand-off views in ``build/handoff_low_power/`` and the
       project's own checks on it (all but the mask layers, with the SRAM
       port clock edges), and the bad inputs of the checks that its settings
       change or add
   * - ``make test-protected``, ``make flat-timing-low-power-placed``
     - the kept cells' check of every stage on a placed top with one address
       driver resized, and flat timing on release 3.0's placed netlists
