Release 3.1: a metal-only reset edge for the SRAM ports
=======================================================

Release 3.1 is release 3.0 with each of its twelve SRAM port clock gates
also open while the core reset is held, so that a core reset which cuts an
SRAM access still clocks a deselect into the macro (design review F7). The
change is a metal-only ECO on release 3.0's final top
(``make low-power-eco1``, configuration ``ring_finder_low_power_eco1``):
each gate's enable is cut from the released OR of the port's select
registers and taken from a spare ``nand2_2`` of that OR, inverted by a spare
``inv_2``, and the nearest copy of the core's synchronized reset. It uses 24
spare cells from eight clusters, adds no cell, and changes ``mcon``,
``met1`` to ``met4`` and ``via`` to ``via3`` alone. The partition is release
3.0's. Ports, register map, cycle counts, BIST, scan, outline, pins and pin
order are release 3.0's, so release 3.1 is a drop-in for release 3.0 and for
release 1.3.

Its RTL patch (``eco/ring_finder_low_power_eco1_rtl.patch``, applied after
release 3.0's patches) adds ``~rst_n`` to the twelve gate enables in
``bitmap_bank`` and ``ring_bank`` and nothing else. Its bench patch
(``eco/ring_finder_low_power_eco1_tb.patch``) cuts an access of each kind of
port with the core reset, and fails on release 3.0's RTL and final netlist
and passes on release 3.1's. ``doc/spec.rst`` has the ports' edges during
and after a core reset in each mode and the timing of the new term,
``doc/interface.rst`` and ``doc/integration.rst`` what a host and the chip
see, and ``doc/design_review.rst`` rows G1 to G10. The ECO also corrects the
leaf-copy step after the clock trees (F8), which now stops on a gated leaf.

.. image:: ../figures/ring_finder_low_power_eco1.png
   :width: 420
   :alt: Routed top level of release 3.1, the 24 spare cells that the change uses in magenta and its new nets in cyan

The picture is the whole die from ``make low-power-eco1``
(``build/ring_finder_low_power_eco1/ring_finder_low_power_eco1.png``,
written by ``flow/common/spare_picture.py``), with the used spares and the
new and changed nets marked.

Results
-------

Release 3.1's figures come from run 47, one ``make signoff`` with
the release bars from a clean clone of commit ``91e85f5`` beside the
locked limits (``runs/16_release_3_1.rst``). Figures that rest on the SRAMs'
typical views are estimates. Where a figure equals release 3.0's, the
change did not reach it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 3.0
     - Release 3.1
   * - setup slack at ss, all modes
     - at least 0
     - +1.570 ns, flat +1.732 ns
     - +1.568 ns, flat +1.732 ns
   * - hold slack at ss and ff, all modes
     - at least 0
     - +0.093 ns, flat +0.097 ns
     - +0.093 ns, flat +0.097 ns
   * - clock slew at register pins, typical corner
     - at most 150 ps
     - 114.6 ps
     - 114.6 ps
   * - power on the workload
     - at most 104.0 mW
     - 91.90 mW (estimate)
     - 91.91 mW (estimate)
   * - static IR drop, top
     - 2.0%
     - 0.31% (estimate)
     - 0.31% (estimate)
   * - SRAM path setup slack in ``func``
     - at least 0.5 ns
     - 2.416 ns out of ``dout``, 8.975 ns or more into the macros
     - 2.406 ns out of ``dout``, 8.974 ns or more into the macros (estimate)
   * - metal-only change
     - ``cells_added`` 0, base layers as release 3.0
     - not applicable
     - 0 cells added, 24 spares rewired, base layers equal (``frozen``)
   * - nets rerouted
     - at most 1.5 times the trial's 59: 88
     - not applicable
     - 59
   * - new enable path, worst setup at ss and hold at ff
     - at least 0
     - 8.980 ns and 0.248 ns (select registers alone)
     - 5.130 ns and 0.332 ns
   * - reset edges a port on the workload
     - every edge with the synchronized reset low
     - none
     - 8 counted of 9 (SRAM port clock-edge check)
   * - masks
     - ``li1`` and below as release 3.0
     - not applicable
     - ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` differ
   * - hand-off LEF
     - release 3.0's outline and pins
     - not applicable
     - equal, no line differs
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 96.7% and 95%
     - 100%, 100%, 96.7% and 90%

The mutants check leaves three survivors. #106 (the new reset term of ring
bank 0's port 0 inverted) and #107 (bank 2's ``port1_select_qq`` inverted)
change only which edges reach a macro, and the SRAM port clock-edge check
fails on each (``make test-port-edges-mutants-low-power-eco1``). #24, the
boundary veto's ``soft_reset`` term, is carried over from release 1.3.

A core held in reset now clocks all twelve ports at every edge, about
21.1 mW from the macros' views, against about 0 in release 3.0. The
workload's reset adds nine edges a port, 0.01 mW.

Sign-off
--------

Release 3.1 is **signed off**. In run 47, one ``make signoff`` with the
release bars from a clean clone of ``91e85f5`` (8,210 s), the sign-off
command gave SIGNOFF PASS at all eleven configurations, ``lock`` and
``record`` at each. Every project check passed on release 1.3's, the
grade's, release 3.0's and release 3.1's netlists and failed on its bad
input, the ECO stopped on its five bad inputs, the bench cases failed on
release 3.0 and passed on release 3.1, ``make handoff`` built the four sets
of views and their read-back passed. The final DEFs of releases 1.0 to 3.0
are byte-equal to run 42's, and release 3.1's to run 45's. CI passed 23 of
23 steps in 859 s on ``91e85f5``. ``signoff/pending`` is empty.

Listed
------

* The bench cases check the registered selects only through a monitor that
  the make targets bind into the SRAM models, since sign-off's bench may
  not reach into the design. Under sign-off they check traffic, the first
  access after the reset and BIST.
* Each bench case cuts one access at one phase and seed, and no case
  sweeps the reset across a run of accesses.
* Design review G9: an access that begins at the edge where the reset
  arrives may be taken whole, in part or not at all. It rests on the timing
  figures, since no zero-delay simulation can show it.
* Ring bank 0's port 0 takes its spares 436 um from its gate, the nearest
  cluster with the core reset close by; its new enable path keeps 7.659 ns.
* The boundary veto's ``soft_reset`` survivor of release 1.3 remains.
