Release 1.2: spare cells in the base layers
===========================================

Release 1.2 adds clusters of spare cells to both levels, so that later
fixes can be metal-only. Its partition is release 1.0's after the
spare-cell ECO (``ring_scorer_eco2``), and its top is release 1.1's after
the same spare-cell ECO (``ring_finder_eco2``). Release 1.3 uses the same
partition.

The change is a placement ECO on each level's released routed database
(``flow/common/spares.tcl``, ``make eco2``). It puts a cluster of 16 spare
cells (two scan flops with clear, a mux, gates, a compare bit, inverters, a
``buf_4``, two antenna diodes and a tie) in every grid square of at most
150 um that holds registers, only on fill and decap sites clear of released
met1, ties every spare input low, and clocks each spare flop from a near
ungated leaf. No released cell moves, changes size or is removed, and the
ports, pins, outline and function are release 1.1's. Each level has its own
sign-off configuration with a ``[frozen]`` table and goals on the spare
count and the nets rerouted. The spare-cell maps are in ``doc/spares/``, and
``doc/integration.rst`` says how a fix uses them. A trial metal-only fix on a
copy of the partition (``make LEVEL=ring_scorer eco2-trial``) reached the
register farthest from its cluster with no diode and no cell change.

.. image:: ../figures/ring_finder_eco2_spares.png
   :width: 420
   :alt: Routed top level of release 1.2 with its four partitions, six SRAMs and its own spare cells in yellow

The partition with its spare clusters is drawn in
``doc/figures/ring_scorer_eco2_spares.png``.

Results
-------

Release 1.2's sign-off figures are those that run 26 gave for
``ring_scorer_eco2`` and ``ring_finder_eco2`` (:doc:`release_1_3`). Their
flat timing, SRAM slack and hop figures are those of run 20, since the
project checks run on the latest release. Figures that rest on the SRAMs'
typical views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition, releases 1.2 and 1.3
     - Top, release 1.2
   * - setup slack at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty, all modes
     - at least 0 at 80 MHz
     - +2.281 ns (release 1.0: +2.284 ns)
     - +1.177 ns, flat +0.917 ns
   * - hold slack at ss and ff, 50 ps uncertainty, all modes
     - at least 0
     - +0.069 ns (release 1.0: +0.069 ns)
     - +0.103 ns, flat +0.091 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - 135.6 ps
     - 131.8 ps
   * - cycles per event, hits at full rate
     - at most 256
     - 256 (bench ``workload``)
     - 256
   * - March C- on all six macros at 80 MHz
     - at most 12,000 cycles
     - not applicable
     - 5,125
   * - scan chains
     - 16 of at most 1,500 flops
     - 3 of 1,375 to 1,376
     - 4, chain 15 of 861, 284 spare flops off the chains
   * - spare-cell clusters of 16 cells
     - one in each 150 um grid square with registers, every register within
       150 um
     - 18 (288 cells), farthest register 146.8 um, none used
     - 70 (1,120 cells), farthest register 135.6 um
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
     - 0.005%
     - 0.35% (estimate)
   * - power on the workload
     - not specified
     - 10.88 mW
     - 115.60 mW (estimate)
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - not applicable
     - 2.536 ns routed (estimate)
   * - slew, capacitance and fanout
     - Liberty and SDC limits, 0.04 ns at the SRAM pins
     - met
     - as release 1.3
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - register-ring hop between two chained cores
     - within one 50 ns period at ss, hold at ff
     - not applicable
     - setup slack 29.7 ns, hold slack 0.595 ns
   * - cells after synthesis (``RADII`` = 10)
     - planned 11,400 a partition and 13,300 top (estimated at 15,000 and
       14,000 before synthesis), at most 1.5 times the ``cells`` ceilings of
       23,000 and 28,000
     - 11,360
     - 13,315 own
   * - placed cells, without taps, decap and fill
     - 74,000 estimated (14,000 + 4 x 15,000)
     - 13,109 with 288 spares
     - as release 1.3
   * - ECO size (goals of the ECO configurations)
     - cells added exactly the spare count as the frozen check counts it,
       nets rerouted at most 180 and 880
     - 252 cells added, 116 nets rerouted, no released cell moved, resized
       or removed
     - 980 cells added, 585 nets rerouted, no released cell moved, resized
       or removed
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 100% and 95%
     - 99.8%, 99.5%, 96.7% and 100%

Sign-off
--------

Release 1.2 was signed off in run 20 on commit ``f265b3f``
(``runs/12_release_1_2.rst``). The sign-off command gave SIGNOFF PASS with
the release bars at its configurations and the earlier ones, the trial fix
passed its ``frozen``, ``antenna``, ``routing`` and ``drc`` checks, every
project check passed on release 1.2's netlists, and its hand-off views were
built and read back. Run 26 gave ``ring_scorer_eco2`` and
``ring_finder_eco2`` SIGNOFF PASS with the release bars again, and the trial
its four checks. Its hand-off views are written by ``make handoff-views``
with the variables that ``doc/integration.rst`` gives.

Listed
------

* The plan put one spare flop on a leaf net. Some flops of both levels found
  no leaf within 120 um that way, so a leaf takes up to three where needed,
  and only leaves with slew to spare take one (``doc/spec.rst``).
* The plan cleared a spare's own met1 by a whole track. That left most of the
  partition's flops with no site within 150 um, so the clearance is the met1
  spacing rule, which keeps released wires off the spare's own tracks.
* Every register is within 150 um of a cluster's centre, but the spare flops
  stand up to 68 um from that centre, so a fix that needs a flop may reach
  farther.
* The trial detour took 0.97 ns at ss for the way out alone, against the
  plan's 0.6 ns for the round trip, so a detour needs about 1.5 ns of slack.
  Release 1.3's change is the first metal-only change at the top.
* One mutant survives at the top, and ``doc/spec.rst`` lists it with two
  weaknesses that no run catches: a test-mode bypass bit stuck at 0, and the
  hazard of design review finding E6 (a side-register stage cleared between
  clock edges), which no zero-delay simulation can show.
* Every timing exception is in the constraints with its written reason, and
  the sign-off configurations list the crossings, inserted scan ports and
  lockup latches with theirs.
* No control or observe test points were inserted, and no pattern
  generation has been run, so there is no stuck-at coverage figure
  (``doc/test.rst``).

Known risks, in every release:

* The hop between two cores has 0.595 ns of hold slack at ff with an ideal
  clock at both cores, which is all the skew that the chip's ring clock may
  add with the second core's clock later than the first's.
* The SRAM address pins keep 3.5% of their 0.04 ns slew limit at ss, on a
  typical-only view whose 100 C table for the 32 x 256 macro shows a step
  that no cell of the kit shows.
* A core mirrored about the x axis puts its met3 pins 0.08 um off the
  unmirrored tracks and its supply feeds 3.04 um off their heights. The
  integration notes advise mirroring about the y axis.
* The top's first global route reports 1,386 tracks over the adjusted
  capacity in the cluster channels. Detailed routing ends clean, but a change
  there has little room.

Building
--------

``make eco2`` builds release 1.2: the spare-cell ECO on both levels, with
the partition's views, in ``build/ring_scorer_eco2/`` and
``build/ring_finder_eco2/``. ``make LEVEL=ring_scorer eco2-trial`` builds
the trial fix on a copy of the partition in ``build/ring_scorer_trial/``.
