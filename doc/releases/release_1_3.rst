Release 1.3: a metal-only status bit
====================================

Release 1.3 adds ``STATUS.ring_wait``, a flag for scoring time lost to a
held-off ring stream, made from twelve of release 1.2's spare cells in
``mcon``, metal and vias only. Its top is release 1.2's after the
metal-only ECO (``ring_finder_eco3``), on release 1.2's partition, which is
release 1.0's after the spare-cell ECO (``ring_scorer_eco2``).

The change adds ``STATUS`` bit 12, ``ring_wait``, set when scoring stands
idle because the ring stream was held off and the ring buffer has no room
for the next event, and cleared by an accepted ``CONTROL`` write or a core
reset (``doc/interface.rst``). The RTL and testbench changes are patches in
``eco/``, applied after release 1.1's, and the bench adds eleven directed
runs and an assertion in the RTL.

The layout change is a metal-only ECO on release 1.2's routed top
(``flow/ring_finder_eco3/``, ``make eco3``). It finds every tapped net by
query, builds the flag from twelve spare cells of two clusters, cuts two
released connections, puts the flag on scan chain 11, and routes only the
changed nets. Its configuration ``ring_finder_eco3`` keeps ``base_layers``,
ports, pins, pin order and outline from release 1.2's top with no
exception, and holds ``cells_added`` at 0. The project's checks ran on
release 1.3's netlists with its list of used spares, and the mask-layer
check shows which masks the chip team must replace
(``doc/integration.rst``).

.. image:: ../figures/ring_finder_eco3_spares.png
   :width: 420
   :alt: Routed top level of release 1.3 with its four partitions, six SRAMs, its spare cells in yellow and the twelve used for the ring wait flag in magenta

The change itself is drawn in ``doc/figures/ring_finder_eco3_change.png``.

Results
-------

The figures come from run 26, one ``make signoff`` with the release bars
from a clean checkout of commit ``6e9c676`` (``runs/13_release_1_3.rst``).
Run 27 repeated it beside the locked limits with the same figures, and run
28 repeated it on a replaced machine from commit ``e1da5d9``, again with
the same figures. The partition is release 1.2's, and :doc:`release_1_2`
gives its figures. Figures that rest on the SRAMs' typical views are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Top, release 1.3
   * - setup slack at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty, all modes
     - at least 0 at 80 MHz
     - +1.153 ns, flat +0.917 ns
   * - hold slack at ss and ff, 50 ps uncertainty, all modes
     - at least 0
     - +0.103 ns, flat +0.092 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - 131.8 ps
   * - cycles per event, hits at full rate
     - at most 256
     - 256
   * - March C- on all six macros at 80 MHz
     - at most 12,000 cycles
     - 5,125 (RTL and final netlist)
   * - scan chains
     - 16 of at most 1,500 flops
     - 4, chain 11 of 845 with the flag, chain 15 of 861; all 16 shifted on
       the final netlists, 283 spare flops off the chains
   * - spare-cell clusters of 16 cells
     - one in each 150 um grid square with registers, every register within
       150 um
     - 70 (1,120 cells), 12 used, farthest register 135.6 um
   * - metal-only change (release 1.3)
     - cells and every layer below ``mcon`` as release 1.2
     - 0 cells added, removed, moved or resized; ``mcon``, ``met1`` to
       ``met5`` and ``via`` to ``via4`` differ, ``li1`` and below equal
       (check ``mask-layers``); LEF the same as release 1.2's
   * - die area
     - top at most 4,960,000 um2
     - 4,958,202 um2
   * - channels between partitions
     - at most 40 um
     - up to 39.56 um
   * - north-east keep-out
     - square of one fifth of the core width, nothing below met4
     - 517.87 um square, placement and met1 to met3 blockage
   * - static IR drop (5 mW per SRAM)
     - top 2.0%
     - 0.35% (estimate)
   * - power on the workload
     - not specified
     - 115.59 mW (estimate)
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - 2.533 ns routed (estimate)
   * - slew, capacitance and fanout
     - Liberty and SDC limits, 0.04 ns at the SRAM pins
     - met, SRAM address pins at most 0.0386 ns at ss (estimate)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - register-ring hop between two chained cores
     - within one 50 ns period at ss, hold at ff
     - setup slack 29.7 ns with a 5.0 ns wire allowance, hold slack
       0.595 ns (check ``ring-hop``)
   * - cells after synthesis (``RADII`` = 10)
     - planned 13,300 top (estimated at 14,000 before synthesis), at most
       1.5 times the ``cells`` ceiling of 28,000
     - 13,272 own (the reference of the patched RTL)
   * - placed cells, without taps, decap and fill
     - 74,000 estimated (14,000 + 4 x 15,000)
     - 18,691 own with 1,120 spares, 71,127 with four partitions
   * - ECO size (goals of the ECO configuration)
     - no cell added, nets rerouted at most 44
     - 0 cells added, 29 nets rerouted (27 with new pins and 2 released
       neighbours)
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 96.7% and 100%

Sign-off
--------

Release 1.3 is **signed off**. In run 26 the sign-off command gave SIGNOFF
PASS with the release bars at ``ring_scorer``, ``ring_finder``,
``ring_finder_eco1``, ``ring_scorer_eco2``, ``ring_finder_eco2`` and
``ring_finder_eco3``, the trial fix of release 1.2 passed its four checks,
every project check passed on release 1.3's netlists, the ECO failed on each
of its four bad inputs, ``make handoff`` built release 1.3's views and maps
and their read-back passed, and ``make test-checks`` saw each project check
fail on its bad input. Run 27 repeated the same release run from a clone
beside the locked limits, where ``lock`` also passed at all six
configurations, with the same figures, and run 28 on a replaced machine
gave the same. ``signoff/pending`` is empty.

At that point ``make signoff`` rebuilt every level and the ECOs of releases
1.1, 1.2 and 1.3 from a clean checkout in about an hour on 8 threads, with
the same figures (76 minutes in run 26).

Listed
------

* The antenna mending steps (a layer jump, a spare diode, a released net's
  wire restored) never ran on a real failure, since the routes had none. The
  ECO's bad inputs run them on injected failures (``make test-eco3``).
  ``complete_valid``'s met3 antenna ratio is at 0.95 of the limit.
* The equivalence check proves the ECO netlist against the patched RTL with
  all 3,395 registers matched, but names no pairing of the spare flop with
  ``u_control.ring_wait``.
* A sustained run of 256-ring events is not among the bench's runs. Run 48
  ran 1,000 of them on the RTL: the buffer fills until the next event is
  admitted within the preload gap, scoring then takes 257 cycles an event,
  and the flag stays clear (``doc/test.rst``).
* By its definition the flag misses a gap of up to the preload gap (about
  21 cycles) when room comes in the last cycles of a scoring window, and the
  interface allows either outcome there, so no run makes one
  (``doc/interface.rst``, design review C8).

Building
--------

``make eco3`` builds release 1.3: the sources with release 1.3's patches,
their synthesis and the metal-only ECO on release 1.2's top, in
``build/ring_finder_eco3/``. ``make test-eco3`` runs the ECO on its bad
inputs.
