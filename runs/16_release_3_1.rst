Release 3.1: a metal-only reset edge for the SRAM ports
=======================================================

Release 3.1 opens each of release 3.0's twelve SRAM port clock gates while
the core reset is held, so a reset that cuts an access still clocks a
deselect into the macro (design review F7). The change is made on release
3.0's final top from its spare cells, in metal and vias only, with release
3.0's partition unchanged. Its specification is :doc:`../doc/spec`, section
"Release 3.1: a metal-only reset edge for the SRAM ports".

Run 44: trial on a copy
-----------------------

The ECO script ran on release 3.0's final top into a folder of its own, to
measure the spares, distances, reroutes and antennas before the script and
the goals were settled.

Its first version stopped at once::

   eco: the wrappers' reset is inverted from _00941_

The test-mode bypass of ``u_core_reset`` was mapped to an inverting
multiplexer (``mux2i_2``), and the reset tree inverts once more before the
registers, so the source net carries the reset's complement. The script now
takes the polarity that the wrappers' ``RESET_B`` pins see and taps only
copies of the reset at that polarity. It still requires every ``RESET_B`` of
the wrappers' registers to lead back through buffers and inverters to one
net whose registers are ``u_core_reset``'s alone::

   eco: core reset _00941_ from {u_core_reset.release_stage[1]}, inverted 1 at the registers

Every port takes an ``inv_2`` and a ``nand2_2`` of one cluster, the cluster
whose centre gives the least wire from the released OR cell to the gate and
to the nearest pin of the reset. Eight clusters serve the twelve ports, four
of them two ports each. The pair that shares a channel takes one cluster's
two inverters and two NANDs (bank 0 and 1 port 1, bank 2 and 3 port 1, bank 1
and 2 port 0, the two ring banks' port 1).

.. list-table:: The twelve ports (run 45; distances Manhattan to the cluster's centre, slacks in ``func``)
   :header-rows: 1

   * - Port
     - Cluster
     - OR cell to cluster (um)
     - cluster to gate (um)
     - reset tap (um)
     - new wire (um)
     - enable setup at ss (ns)
     - enable hold at ff (ns)
     - assertion at ss (ns)
   * - ``u_bank0`` port 0
     - ``spare_0_1``
     - 67.3
     - 52.1
     - 92.9 (``net4976``)
     - 70.3
     - 9.090 to 5.308
     - 0.306 to 0.485
     - 6.666
   * - ``u_bank0`` port 1
     - ``spare_3_4``
     - 34.9
     - 61.1
     - 29.3 (``net4971``)
     - 82.5
     - 9.040 to 8.701
     - 0.449 to 0.530
     - 3.663
   * - ``u_bank1`` port 0
     - ``spare_6_1``
     - 100.2
     - 94.6
     - 23.5 (``net2631``)
     - 95.1
     - 10.036 to 6.135
     - 0.279 to 0.485
     - 5.920
   * - ``u_bank1`` port 1
     - ``spare_3_4``
     - 23.3
     - 39.4
     - 29.3 (``net4971``)
     - 56.2
     - 9.337 to 8.746
     - 0.248 to 0.332
     - 3.634
   * - ``u_bank2`` port 0
     - ``spare_6_1``
     - 90.6
     - 91.9
     - 37.3 (``net2631``)
     - 111.0
     - 9.967 to 6.117
     - 0.282 to 0.473
     - 5.932
   * - ``u_bank2`` port 1
     - ``spare_9_4``
     - 47.5
     - 50.3
     - 38.4 (``net5571``)
     - 71.9
     - 9.368 to 5.323
     - 0.410 to 0.543
     - 6.609
   * - ``u_bank3`` port 0
     - ``spare_12_0``
     - 74.2
     - 89.0
     - 15.7 (``net4977``)
     - 81.6
     - 9.411 to 5.130
     - 0.450 to 0.606
     - 6.837
   * - ``u_bank3`` port 1
     - ``spare_9_4``
     - 23.1
     - 23.1
     - 33.5 (``net5571``)
     - 38.6
     - 9.601 to 5.381
     - 0.323 to 0.428
     - 6.570
   * - ``u_ring_bank0`` port 0
     - ``spare_3_12``
     - 280.6
     - 436.1
     - 6.9 (``net2625``)
     - 480.9
     - 8.980 to 7.659
     - 0.449 to 0.751
     - 4.527
   * - ``u_ring_bank0`` port 1
     - ``spare_3_17``
     - 88.8
     - 49.3
     - 55.1 (``net2648``)
     - 52.0
     - 9.521 to 6.396
     - 0.309 to 0.428
     - 5.558
   * - ``u_ring_bank1`` port 0
     - ``spare_6_12``
     - 118.3
     - 107.9
     - 47.2 (``net2644``)
     - 109.7
     - 10.083 to 6.409
     - 0.311 to 0.540
     - 5.506
   * - ``u_ring_bank1`` port 1
     - ``spare_3_17``
     - 48.5
     - 13.9
     - 58.8 (``net2648``)
     - 11.4
     - 9.506 to 6.476
     - 0.322 to 0.390
     - 5.505

Ring bank 0's port 0 is the outlier. Its gate stands beside the macro's
clock pin at the south edge, 155 um from its OR cell, and the nearest
cluster with a copy of the core reset close by is ``spare_3_12``, so its new
enable wire runs 481 um. Its slack is still 7.659 ns at ss.

The ECO added 2,169 um of wire, 1,261 um of it on the 24 new nets (1.4 to
460.9 um). Its pins changed on 52 nets: the twelve released enables, eight
reset nets that gained a NAND input, the eight clusters' tie nets and the 24
new nets. The router gave new wires to seven more released nets
(``_02950_``, ``_03179_``, ``g_fill[0].u_fill.in_column[0]``,
``u_result_buffer.read_pointer[3]``,
``u_ring_bank0.g_address[0].u_address0.complement_q``, ``net1179``,
``net1903``). The sign-off command's ``frozen`` check counted
``nets_rerouted`` = 59 and ``cells_added`` = 0, so the goal bounds
``nets_rerouted`` at 1.5 times this trial: 88.

``check_antennas`` over every net of the top found no violation, so no layer
jump and no diode was needed. The script now reports each changed net's
worst ratio as a share of its rule. The highest are the reset net
``net2644`` at 0.80 of the met3 side-area limit and ring bank 0's new enable
at 0.55 on met4; every other changed net is at 0.46 or below.

Timing before the layout is written, every register in every mode in a
session of its own on the extracted routes (``mode_timing.txt``):

.. list-table:: Worst slack of the top's own timing, release 3.0 against the ECO (ns)
   :header-rows: 1

   * - Mode
     - Setup at ss
     - Hold at ff
   * - ``func``
     - 1.710 to 1.709
     - 0.099 to 0.099
   * - ``mbist``
     - 1.710 to 1.709
     - 0.099 to 0.099
   * - ``scan_capture``
     - 1.710 to 1.709
     - 0.108 to 0.108
   * - ``scan_shift``
     - 8.759 to 8.759
     - 0.108 to 0.108

Each gate's enable now ends on the reset term, whose worst setup slack is
5.130 ns (bank 3 port 0) against 8.980 ns or more for the select registers
before. Its hold at ff rose at every gate, the reset term's worst being
0.751 ns. In ``scan_capture`` the term starts at the ``rst_n`` pin under the
reset bound, with 5.522 ns or more. The constraints time no hold from the
pin, as for every reset register.

.. list-table:: Recovery and removal through each reset net with a new load (worst register, ``func``, ns)
   :header-rows: 1

   * - Net
     - Registers
     - Wire before and after (um)
     - Recovery at ss
     - Removal at ff
   * - ``net2625``
     - 70
     - 572.1 to 560.6
     - 7.602 to 7.472
     - 0.529 to 0.521
   * - ``net2631``
     - 62
     - 293.7 to 339.2
     - 6.628 to 6.539
     - 1.113 to 1.125
   * - ``net2644``
     - 13
     - 214.5 to 263.3
     - 7.686 to 7.616
     - 1.029 to 1.039
   * - ``net2648``
     - 22
     - 273.4 to 346.2
     - 7.602 to 7.472
     - 1.040 to 1.057
   * - ``net4971``
     - 2
     - 269.8 to 270.3
     - 9.860 to 9.815
     - 0.390 to 0.398
   * - ``net4976``
     - 16
     - 830.2 to 937.5
     - 6.355 to 6.289
     - 1.419 to 1.435
   * - ``net4977``
     - 16
     - 787.7 to 811.2
     - 6.241 to 6.208
     - 1.460 to 1.466
   * - ``net5571``
     - 2
     - 138.7 to 175.8
     - 6.606 to 6.463
     - 1.478 to 1.501

Recovery fell at every net by 0.03 to 0.14 ns, since the new pins load the
nets. Removal rose at seven nets and fell at ``net2625`` by 8 ps, the one net
whose route got shorter (572.1 to 560.6 um). ``mbist`` gives the same figures
as ``func``.

Run 45: the ECO in its own folder
---------------------------------

``make low-power-eco1`` ran the same script into
``build/ring_finder_low_power_eco1``. Its log and its final DEF are equal to
the trial's, byte for byte. The cut of each gate's enable pin is made with
the gate's don't-touch cleared for the cut and set again at once, and the
kept-cell check of release 3.0's floorplan record passes at the ECO's save
and at the final stage (G1)::

   eco: cut u_bank3.u_port1_gate.u_cell/GATE from _02211_
   protected: 824 don't-touch cells and nets as recorded at 8_eco
   protected: 824 don't-touch cells and nets as recorded at final

The same script moved release 1.3's generic ECO steps (the released-state
record, the logic queries, the spare states, routing and antenna mending)
into ``flow/common/eco_lib.tcl``, which both ECOs now source. Release 1.3's
ECO rebuilt from release 1.2's top gives a final DEF byte-equal to run 42's,
and ``make test-eco3`` still stops on its four bad inputs.

The ECO stops on each of its own five bad inputs (``make
test-low-power-eco1``)::

   fails on a released cell moved by one site after routing: cells changed: _10776_
   fails on an unlisted spare input taken off its tie: spares left their released state: ...
   fails on a port clock gate left without don't-touch after its cut: 1 of 824 don't-touch cells and nets changed by 8_eco
   fails on a rerouted released net taken as failing the antenna rule: released net _02950_ fails the antenna rule with its released wire, ...
   fails on a changed net taken as failing the antenna rule: antenna violations remain after the layer jump and the diodes on net5571, ...

The reset's assertion reaches each gate's enable from the ``rst_n`` pin
through the synchronizer's clear arc in 3.63 to 6.84 ns at ss (the ECO's
timing report with the clear arcs on), against a gate clock at about 2.9 ns.
The shortest is at bank 1's port 1, the longest at bank 3's port 0. This
gave review finding G8: an assertion that close before an edge can miss
that edge at a far port.

A sign-off run of ``ring_finder_low_power_eco1`` without ``--record``, before
the bench patch, passed every check but ``record``, which had no row yet:
setup +1.568 ns, hold +0.093 ns, 91.907 mW. The mutants check left three
survivors: #24 (the boundary veto's ``soft_reset`` term, carried over from
release 1.3), #106 (the new reset term of ring bank 0's port 0 inverted) and
#107 (bank 2's ``port1_select_qq`` inverted). #106 and #107 change only which
edges reach a macro, which no port shows. The SRAM port clock-edge check
with the reset count is their better test
(``make test-port-edges-mutants-low-power-eco1``)::

   fails on the RTL with u_ring_bank0.u_port0_gate taking rst_n for ~rst_n: rtl: u_ring_bank0.u_macro port 0: 23237 clock edges, 354 expected
   fails on the RTL with u_bank2.port1_select_qq inverted: rtl: u_bank2.u_macro port 1: 22669 clock edges, 1376 expected

Bench cases
~~~~~~~~~~~

The bench patch was run before it met release 3.1, on release 3.0's RTL and
final netlist, where all six cases fail with a port's registered select
left on (F7), and then on release 3.1's RTL and ECO netlist, where all six
pass (``make test-bench-low-power-eco1``, ``make bench-low-power-eco1``).

.. list-table:: The bench's core reset cases (simulator, seed 1)
   :header-rows: 1

   * - Case
     - Cycle of the reset
     - Ports holding an access at the reset
     - Release 3.0: ports left selected
   * - fill write
     - 948
     - bank 1 to 3 port 0 write, bank 0 port 0 read
     - 4
   * - clear write
     - 1295
     - all four bitmap banks' port 0, zero writes of a slot clear
     - 4
   * - scoring read
     - 1009
     - bank 0 port 1 read, with fills on port 0
     - 4
   * - result write
     - 1047
     - ring bank 1 port 0 write, bank 0 port 1 read
     - 2
   * - drain read
     - 1117
     - ring bank 0 port 1 read
     - 1
   * - March C-
     - 1472
     - all twelve ports read
     - 12

For example, on release 3.0::

   u_bank0.u_macro port 0: registered select csb0_q is 0 with a read held in cycle 1 after the core reset, before the port's next access

On release 3.0 these selects stay on for 3 to 736 cycles, until each port's
next access. Sign-off's design check allows no reference into the design
from the bench, so the select monitor (``tb/checks/port_select_monitor.sv``
in the patch) is bound in by the make targets only. Under sign-off the six
cases time the reset from the ports and check traffic, the first access
after the reset and BIST, but not the selects. Sign-off allows twelve bench
runs, so the chain tests share one run there.

The wrapper reset check (``make check-wrapper-reset``) runs one bitmap bank
and one ring bank behind the reset synchronizer, with the kit's gate cell:
13 cases pass on release 3.1's RTL, and on release 3.0's RTL 11 fail, all
eight cut accesses with a select left on. Its capture case (one capture pulse
with the reset held in test mode clocks each port once) covers G7.

Project checks
~~~~~~~~~~~~~~

Every project check passed on release 3.1's ECO netlist and layout with
release 3.0's partition (``make checks-low-power-eco1``), and each failed on
its bad input (``make test-checks-low-power-eco1``, 32 cases).

.. list-table:: Project checks on release 3.1 (run 45)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 of 16 chains, 19,915 scan flops, the longest 1,376, no listed
       spare flop shifted
   * - BIST on the netlist
     - 5,125 cycles, an injected fault in macro 2 reported as ``000100``
   * - flat timing across both levels
     - setup +1.732 ns at ss, hold +0.097 ns at ff, in ``func`` and
       ``mbist``
   * - SRAM slack
     - 8.974 ns into the macros (``u_ring_bank0.u_macro/din0[18]``),
       2.406 ns out of ``dout`` (``u_bank1.u_macro/dout1[21]``)
   * - ring hop
     - setup 31.067 ns at ss, hold 0.823 ns at ff
   * - SRAM port clock edges
     - 12 ports, 8 reset edges each, over 23,245 cycles
   * - mask layers against release 3.0's top
     - ``mcon`` 178, ``met1`` 373, ``via`` 357, ``met2`` 398, ``via2`` 104,
       ``met3`` 77, ``via3`` 39 and ``met4`` 18 shapes differ; ``via4``,
       ``met5``, ``li1`` and every layer below are equal
   * - hand-off LEF against release 3.0's
     - outline and all 212 pins equal, no antenna figure changed
   * - spare map
     - the 24 listed spares off their ties and no other; it fails with the
       first listed spare left out, and with an unused spare listed

The leaf-copy step after the clock trees now stops when the nearest leaf of
a gate's clock is gated (F8). ``make test-leaf-copy`` sees it stop on release
3.0's CTS database with one gate's nearest leaf put behind a clock gate, and
releases 1.0, 2.0 and 3.0, rebuilt from their placed databases through the
changed step, gave final DEFs byte-equal to run 42's.

Run 46: sign-off record
-----------------------

With the bench patch in, ``signoff run
signoff/ring_finder_low_power_eco1.toml --record`` gave SIGNOFF PASS with 31
checks and wrote the configuration's rows to ``runs/signoff.csv``::

   figures: bench_cycles_per_event=256 bench_bist_cycles=5125 synth_cells=12249 ... power_mw=91.907 period_ns=12.5 setup_slack_ns=1.5682 hold_slack_ns=0.092929 ...
   SIGNOFF PASS ring_finder_low_power_eco1: 31 passed; not applicable: rebuilt, faults, record

The mutants check drew the same three survivors as run 45.

Run 47: release run
-------------------

A clean clone of ``91e85f5`` beside the locked limits ran ``make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in 8,210 s, then the hand-offs, their
read-backs and the bad inputs of every release's checks (8,813 s in all).

* SIGNOFF PASS at all eleven configurations, release 3.1's with 32 checks::

     SIGNOFF PASS ring_finder_low_power: 32 passed; not applicable: rebuilt, faults
     SIGNOFF PASS ring_finder_low_power_eco1: 32 passed; not applicable: rebuilt, faults

* Every project check passed on release 1.3, the grade, release 3.0 and
  release 3.1, and every bad input failed as it should; ``make signoff``
  exited 0.
* ``make handoff`` built the four sets of views, and ``check-handoff``,
  ``check-handoff-grade``, ``check-handoff-low-power`` and
  ``check-handoff-low-power-eco1`` passed.
* The bench cases failed on release 3.0's RTL and netlist with the selects
  left on and passed on release 3.1's::

     BENCH test-bench-low-power-eco1 PASS base-netlist reset_march fails with 12 selects left on: ...

* The final DEFs of releases 1.0 to 3.0 are byte-equal to run 42's, so the
  changed leaf-copy step and the shared ECO library moved no layout, and
  release 3.1's is byte-equal to run 45's.

CI (``.ci/run``, empty HOME, 4 threads) passed 23 of 23 steps in 859 s on
``91e85f5``.
