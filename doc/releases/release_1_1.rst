Release 1.1: two cores on one register ring
===========================================

Release 1.1 adds a ``core`` field to the register ring's frames, so that the
chip's two cores can share one ring. It is a functional ECO on release 1.0's
routed top (``ring_finder_eco1``), with its RTL and testbench changes as
patches in ``eco/``. The partition is release 1.0's. Two release 1.0 cores
must not share a register ring.

The sign-off command's testbench takes the design once, so its two-core
runs chain the core under test to a second core that the testbench models,
and the project check ``ring-chain`` runs two real cores.

.. image:: ../figures/ring_finder_eco1.png
   :width: 420
   :alt: Routed top level of release 1.1 with its four partitions and six SRAMs

Results
-------

Release 1.1's sign-off figures are those that run 26 gave for
``ring_finder_eco1`` (:doc:`release_1_3`). Its flat timing, SRAM slack and
hop figures are those of run 17, since the project checks run on the latest
release. Figures that rest on the SRAMs' typical views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Top, release 1.1
   * - setup slack at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty, all modes
     - at least 0 at 80 MHz
     - +1.173 ns, flat +0.916 ns
   * - hold slack at ss and ff, 50 ps uncertainty, all modes
     - at least 0
     - +0.105 ns, flat +0.090 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - met
   * - cycles per event, hits at full rate
     - at most 256
     - 256
   * - March C- on all six macros at 80 MHz
     - at most 12,000 cycles
     - 5,125
   * - scan chains
     - 16 of at most 1,500 flops
     - 4, no spare flops
   * - spare-cell clusters of 16 cells
     - one in each 150 um grid square with registers, every register within
       150 um (from release 1.2)
     - none
   * - die area
     - top at most 4,960,000 um2
     - 4,958,202 um2
   * - channels between partitions
     - at most 40 um
     - up to 39.56 um
   * - north-east keep-out
     - square of one fifth of the core width, nothing below met4
     - as release 1.3
   * - static IR drop (5 mW per SRAM)
     - top 2.0%
     - 0.35% (estimate)
   * - power on the workload
     - not specified
     - 114.15 mW (estimate)
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - 2.540 ns routed (estimate)
   * - slew, capacitance and fanout
     - Liberty and SDC limits, 0.04 ns at the SRAM pins
     - as release 1.3
   * - DRC, LVS, antennas
     - clean
     - clean
   * - register-ring hop between two chained cores
     - within one 50 ns period at ss, hold at ff
     - setup slack 29.7 ns, hold slack 0.594 ns
   * - cells after synthesis (``RADII`` = 10)
     - planned 13,300 top (estimated at 14,000 before synthesis), at most
       1.5 times the ``cells`` ceiling of 28,000
     - 13,315 own
   * - placed cells, without taps, decap and fill
     - 74,000 estimated (14,000 + 4 x 15,000)
     - 17,571 own, 68,855 with four partitions
   * - ECO size
     - goals of 40 cells added and 400 nets rerouted
       (``runs/10_release_1_1_eco.rst``)
     - 30 cells added, 276 nets rerouted
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.8%, 99.5%, 96.7% and 100%

Sign-off
--------

Release 1.1 was signed off in run 17 on commit ``dc6e55d``
(``runs/11_release_1_1.rst``). ``make`` still builds it, and run 26 gave it
SIGNOFF PASS with the release bars again. Its views are written by ``make
handoff-views`` as :doc:`release_1_0` describes.

Building
--------

``make eco1`` builds release 1.1: both levels of release 1.0, the patched
sources, their synthesis and the ECO on the released top, in
``build/ring_finder_eco1/``.
