Release 1.0
===========

Release 1.0 is the ring finder as planned, built from the RTL in ``rtl/`` as
two levels: the partition ``ring_scorer`` and the top ``ring_finder`` with
four copies of it and six SRAMs, at 80 MHz. The RTL is frozen at commit
``bf792de``. After it, the address driver changed for the reason given in
design review DR10, and releases 1.1 and 1.3 change the top as patches.

.. image:: ../figures/ring_finder.png
   :width: 420
   :alt: Routed top level of release 1.0 with its four partitions and six SRAMs

The routed partition is drawn in ``doc/figures/ring_scorer.png`` (run 9's
layout).

Results
-------

The figures are those of the release run 14 (``runs/09_release.rst``), whose
layouts equal run 13's byte for byte, with the top's cells, power and
mutants as ``runs/11_release_1_1.rst`` compares them with release 1.1.

The SRAMs have a typical Liberty view only, derated by the kit's ratios of
slow and fast cells to typical ones. Every figure of a path, pin or supply
that touches them is an estimate in every release: the SRAM path slack, the
SRAM address slew, the top's power and IR drop, and the setup and hold of
paths through the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack at ss, all modes
     - +2.284 ns
     - +1.172 ns, flat +0.916 ns
   * - hold slack, all modes
     - +0.069 ns
     - +0.105 ns, flat +0.089 ns
   * - SRAM path setup slack in ``func``
     - not applicable
     - 2.538 ns (estimate)
   * - March C- on all six macros on the final netlist
     - not applicable
     - 5,125 cycles
   * - scan chains
     - longest 1,376 flops
     - all 16 shifted on the final netlists, longest top chain 845 flops
   * - cells after synthesis, placed
     - not listed here
     - 13,287 and 17,541
   * - power on the workload, IR drop
     - not listed here
     - 114.13 mW, 0.346% (estimates)
   * - mutants caught
     - not listed here
     - 29 of 30, 20 of 20

Sign-off
--------

Release 1.0 was signed off in run 14 on commit ``761cffc``
(``runs/09_release.rst``). ``make`` still builds it, and run 26 gave both
levels SIGNOFF PASS with the release bars again.

An earlier release's views are written by ``make handoff-views`` with
``HANDOFF_TOP_BUILD``, ``HANDOFF_PARTITION_BUILD``, ``HANDOFF_MAPS=`` and
another ``HANDOFF_DIR`` (``doc/integration.rst``).

Listed
------

* No pattern generation was run, so there is no stuck-at coverage figure.
* The hand-off views were read back by the project's check and the timer,
  not by a chip-level flow.
* Two release 1.0 cores must not share a register ring (release 1.1 adds
  that).

Building
--------

``make LEVEL=ring_scorer gds abstract`` builds the partition from RTL to GDS,
LEF and one Liberty view per corner, and ``make LEVEL=ring_finder gds
picture`` the top from RTL to GDS, with the partition's views.
