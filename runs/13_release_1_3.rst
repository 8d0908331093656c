Release 1.3: a metal-only status bit
====================================

Release 1.3 adds ``STATUS.ring_wait`` to release 1.2's routed top in
``mcon``, metal and vias only (:doc:`../doc/spec`, section "Release 1.3: a
metal-only status bit"). Run 21 is a clean rebuild of release 1.1 after
three corrections to its script and documents. Run 22 is the development of
the ECO on the working build, with sign-off checks run on each result. Run 23
is the sign-off command on the whole ``ring_finder_eco3`` configuration of
the working build, whose recorded power was wrong. Run 24, a release run from
a clean checkout, was stopped for that. Run 25 recorded the figures again,
and run 26 is the release run.

Corrections to release 1.1 (run 21)
-----------------------------------

Release 1.1's ECO script took the synthesis naming of registers from the
tools' make include instead of spelling it out, and now says why its hold fix
keeps 0.1 ns. Design review row E9 now says that the ``[frozen]`` table of
``ring_finder_eco1`` has no ``except`` list, as run 10 found. None of this
changes the layout. ``make eco1`` from a clean clone of ``fc946bc`` took
222 s, and its final DEF, release 1.0's top and partition DEFs and release
1.1's final netlist equal run 20's byte for byte:

.. code-block:: text

   4ead40005dd732106b002ee3f920e26c  run 21  build/ring_finder_eco1/final.def
   4ead40005dd732106b002ee3f920e26c  run 20  build/ring_finder_eco1/final.def

Specification and reviews
-------------------------

The specification's section was written from the plan and committed
(``5eaf263``) with the rows of both reviews before the ECO script was
written. Its review found twelve faults (C7 to C18 in
:doc:`../doc/design_review`), the serious one that "no event is being
scored" read two ways. All were fixed in the specification first: the
scoring window is defined against ``row_start``, the windows in which either
outcome is allowed are stated, and the method text gained the scan fallback,
the rule for a failing released net and the mask check's pass rule.

Development of the ECO (run 22)
-------------------------------

``flow/ring_finder_eco3/eco.tcl`` finds every object by query: registers by
RTL name through the tools' register-name pattern, the ``CONTROL``, ``STATUS``
and ``BIST_CYCLES`` address selects by their truth table over
``u_node.request_payload[23:16]``, and the polarity of each tapped gate from
the kit's Liberty function. On release 1.2's top it found:

.. code-block:: text

   eco: address selects CONTROL _06543_, STATUS _06549_ _06550_, BIST_CYCLES _06601_
   eco: CONTROL write _06545_ from _16154_ (sky130_fd_sc_hd__nand3_1), inverted 1
   eco: load term _06548_, STATUS load _06551_, inverted 1
   eco: admission gate _11304_, admit_room net3487 (inverted 0), complete_valid net3591 at _11305_
   eco: flag in spare_6_5, 253.8 um from the scheduler, core_control and the response register; read path in spare_5_5, 15.3 um from u_control.response_data\[12\]$_DFFE_PP0P_
   eco: core_control reset net2998 of u_control.bist_start$_DFF_PP0_, from _02094_ driven by _11912_ (sky130_fd_sc_hd__mux2i_1)
   eco: cut u_control.response_data\[12\]$_DFFE_PP0P_/D from _06647_
   eco: chain link u_control.state\[1\]$_DFFE_PP0P_ -> u_control.quiesce$_DFFE_PP0P_ on clknet_leaf_9_clk
   eco: cut u_control.quiesce$_DFFE_PP0P_/SCD from u_control.state\[1\]
   eco: antenna check 1: 0 nets failing
   eco: 2 released nets besides the changed ones got new wires: u_control.enable net3168
   eco: 12 spares used, 2 released connections cut

The reset net is the one after the test-mode bypass mux of the core reset
synchronizer, which drives every ``RESET_B`` of ``core_control``. The set
term needs no gate that synthesis merged away: hold, quiesce, scoring,
next_valid, complete_valid and admit_room all exist as nets. The ``STATUS``
read takes one ``mux2_2``, since the released next value of bit 12 under a
``STATUS`` load is 0.

.. list-table:: Versions of the ECO
   :header-rows: 1

   * - Version
     - Change
     - Result
   * - 1
     - first whole script, routing as the trial of release 1.2 (incremental
       global route, wires destroyed on the nets whose pins changed,
       detailed route)
     - passed its own checks, final, timing of every mode and the GDS;
       ``equiv``, ``rtl`` and ``frozen`` PASS, ``antenna``, ``routing`` and
       ``drc`` PASS, ``slack`` PASS
   * - 2
     - the set and clear nets written for the timing report
     - same netlist and routes as version 1
   * - timing report, versions 1 to 3
     - stages read from Q missed the clock to output (the chain link read
       0.000 ns); read from the launching CLK, the ``reg_ring_clk``
       crossings read -2.7 ns from the other clock's edge; now from CLK only
       where the offset to Q is 0 to 2 ns
     - kept the third
   * - 3
     - the tie cell whose ``HI`` the change uses is listed as used, which the
       spare-map check failed without
     - same layout
   * - 4
     - a released net that fails the antenna rule gets its released wire
       back: every signal and clock net's wire is decoded before routing
       (18,253 nets in 0.3 s; re-encoding all gave a byte-equal DEF), and the
       failing net's wire is encoded again
     - the first try only restored the wire and routed again, and the router
       moved ``net3168`` straight back to its ECO path; now the restored net
       is special during that route, so its shapes stand as obstructions, and
       must equal its released shapes afterwards
   * - 5
     - the address-decode search builds its truth tables once
     - the stage took 6 to 8 s instead of about 2 minutes, with the same
       output; rebuilt, the final DEF has the same checksum
       (``4262dc1ce46139c5a7cfc965293039a4``)

``make test-eco3`` runs the stage on four bad inputs, each into a scratch
folder, and sees each stop with its reason:

.. code-block:: text

   CHECK test-eco3 PASS fails on an unlisted spare input taken off its tie (ECO3_FAULT=unlisted_spare): spares left their released state: spare_6_5_xnor0/A is on spare_6_5_room_wait, not on spare_6_5_low, and spare_6_5_xnor0 is not listed as used
   CHECK test-eco3 PASS fails on a released cell moved by one site after routing (ECO3_FAULT=moved_cell): cells changed: _11304_
   CHECK test-eco3 PASS fails on a rerouted released net taken as failing the antenna rule (ECO3_FAULT=released_antenna): released net net3168 fails the antenna rule with its released wire, ... after: net3168 wire equals its released wire after routing: yes
   CHECK test-eco3 PASS fails on a changed net taken as failing the antenna rule (ECO3_FAULT=changed_antenna): antenna violations remain after the layer jump and the diodes on net3591, ... after: spare_6_5_diode0 joins net3591, 4.8 um from spare_6_5_nand1/A, in spare_6_5, the nearest cluster with an open diode_2 (centre 13.2 um away)

The last two inject a pretend violation, since the real routes have none. In
a trial where the pretend violation held for the first check only, the run
passed, with 12 released nets rerouted instead of 2.

Timing
~~~~~~

Every mode at ss and ff before the GDS was written, on extracted parasitics
(``reports/mode_timing.txt``), worst setup and hold in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.2
     - Release 1.3
   * - func, ss
     - 0.917 / 0.329
     - 0.917 / 0.329
   * - func, ff
     - 4.422 / 0.119
     - 4.424 / 0.119
   * - scan_shift, ss
     - 6.367 / 0.329
     - 6.373 / 0.329
   * - scan_shift, ff
     - 15.640 / 0.119
     - 15.642 / 0.119
   * - func, tt
     - 3.599 / 0.208
     - 3.601 / 0.208, clock slew 0.141

``scan_capture`` and ``mbist`` read as ``func``. The ECO's timing report
(``reports/eco_timing.txt``) gives the released paths through each tapped
net, before and after, in func:

.. list-table:: Released paths through the tapped nets (ns)
   :header-rows: 1

   * - Tapped net
     - Setup at ss, before
     - after
     - Hold at ff, before
     - after
   * - ``u_control.hold``
     - 1.948
     - 1.620
     - 0.386
     - 0.473
   * - ``u_control.quiesce``
     - 1.679
     - 1.503
     - 0.325
     - 0.374
   * - ``u_row_scheduler.scoring``
     - 7.179
     - 6.990
     - 0.358
     - 0.398
   * - ``u_row_scheduler.next_valid``
     - 1.851
     - 1.791
     - 0.366
     - 0.382
   * - admit_room (``net3487``)
     - 1.644
     - 1.521
     - 1.188
     - 1.222
   * - complete_valid (``net3591``)
     - 1.034
     - 1.003
     - 1.084
     - 1.101
   * - ``CONTROL`` write (``_06545_``)
     - 5.638
     - 5.161
     - 0.527
     - 0.613
   * - ``u_node.request_payload[2]``
     - 7.386
     - 7.110
     - 0.278
     - 0.332
   * - ``STATUS`` load (``_06551_``)
     - 5.896
     - 5.254
     - 0.607
     - 0.651
   * - read path of ``response_data[12]`` (``_06647_``)
     - 6.212
     - 5.161
     - 0.322
     - 0.421
   * - core reset (``net2998``), recovery and removal
     - 9.270
     - 9.234
     - 0.495
     - 0.501
   * - chain link (``u_control.state[1]``)
     - 6.407
     - 5.883
     - 0.279
     - 0.399

The largest loss is 0.33 ns, on ``u_control.hold`` into
``u_result_buffer.admit_room``, which keeps 1.620 ns. No hold slack fell.

.. list-table:: New paths, after (ns)
   :header-rows: 1

   * - Path
     - Setup at ss
     - Hold at ff
     - Delay at ss
   * - set term to the flag's ``D``
     - 8.283
     - 0.554
     - 2.881 from ``u_result_buffer.admit_room``'s Q
   * - clear term to the flag's ``D``
     - 7.090
     - 0.431
     - 4.076 from ``u_node.request_payload[21]``'s Q (a ``reg_ring_clk``
       register, under the crossing's maximum delay)
   * - flag to ``response_data[12]``'s ``D``
     - 9.615
     - 0.327
     - 1.689
   * - chain link into the flag, scan shift
     - 37.877
     - 0.290
     - 0.227
   * - chain link out of the flag, scan shift
     - 37.717
     - 0.376
     - 0.291

Shift hold at ff needed no spare buffer. The set term's slowest input is
admit_room, whose register stands about 1,600 um (Manhattan) from cluster
6_5: 2.88 ns from its Q to the flag's ``D``, of which the three spare gates
and the mux take 1.07 ns. The flag's paths have at least 7 ns to spare.

Wires, antennas and reroutes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change added 1,046 um of wire. The twelve new nets are 1.8 to 143.5 um
long, the longest the flag's output to the read mux and the chain. Of the
tapped nets admit_room's grew most, from 1,205.6 to 1,521.7 um, and
complete_valid's from 307.8 to 404.3 um. ``check_antennas`` over every net
of the top found no violation. Measured against the rule, complete_valid's
met3 side area came to 378.3 of 400 (0.95 of the limit; 0.08 before), the
flag's net to 0.57 and admit_room's to 0.44, and every other changed net
stayed under 0.2.

Besides the 27 nets whose pins changed (15 released, tie nets included, and
12 new), the router gave new wires to two released nets, ``u_control.enable``
and ``net3168``. The sign-off command's ``frozen`` check counted
``nets_rerouted`` = 29 and ``cells_added`` = 0, with no base-layer change. The
goal bounds ``nets_rerouted`` by 1.5 times this measured trial: 44.

Bench
-----

The sign-off command's first ``bench`` run on the patched sources did not
compile. It builds the bench with its functions split over several files,
and the fork in the bench's ``power_on`` task, which every new test inlines,
lost its synchronisation variable:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 46 s
           error run: make exited with 2: Vbench___024root__22.cpp:1642:81: error: '__Vfork_17__sync' was not declared in this scope

``power_on`` now releases both cores' ring resets in one task at the same
edge. The command then passed ``bench`` (16 of 16), ``coverage`` (3 of 3)
and ``mutants`` (2 of 2, the one survivor release 1.0's in
``boundary_veto``).

Sign-off of the working build (runs 23 and 25)
----------------------------------------------

``signoff run signoff/ring_finder_eco3.toml --record`` on the working build
at ``5fc58b0`` passed 29 checks, ``frozen``, ``goals``, ``equiv`` and ``rtl``
against the patched RTL, ``antenna``, ``routing``, ``drc``, ``slack`` and
``clocks`` among them, and wrote the configuration's figures to
``runs/signoff.csv``. It failed ``lvs`` and ``levels`` only because that
build had no sign-off run of release 1.2's partition of its own, which
``make signoff`` runs first:

.. code-block:: text

   ERROR lvs          12 of 13 items passed
           error inside/ring_scorer: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
           fail ring_scorer: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=72.093 period_ns=12.5 setup_slack_ns=1.1531 hold_slack_ns=0.10255 ...

The project checks on release 1.3's netlists passed on the same build, and
the hand-off views were written and read back:

.. code-block:: text

   CHECK scan-shift PASS connections: 16 of 16 chains traced, 19903 of 19903 scan flops on them, longest 1376, 1 listed spare flops shifted, 283 spare flops not shifted; shift: 16 chains shifted 256 bits intact, longest 1376 flops
   CHECK flat-timing PASS func ss: setup 0.917 ns, hold 0.329 ns, ... func ff: setup 4.431 ns, hold 0.092 ns, ...
   CHECK bist-netlist PASS BIST_CYCLES 5125 (limit 12000), injected macro 2 reported as 000100
   CHECK ring-hop PASS ss: setup 29.696 ns ... ff: ... hold 0.595 ns at core_b/reg_ring_in_data[3] ...
   CHECK spare-map PASS ... ring_finder: 70 clusters, 1120 spare cells (12 used), 140 spare flops on 111 leaf nets, ...
   CHECK mask-layers PASS 10 metal-only layers differ: mcon (67/44) 50, met1 (68/20) 150, via (68/44) 176, met2 (69/20) 143, via2 (69/44) 95, met3 (70/20) 83, via3 (70/44) 68, met4 (71/20) 33, via4 (71/44) 2, met5 (72/20) 1; no base layer differs

The top's LEF written from release 1.3's database equals release 1.2's line
for line.

Run 23's power figure, 72.09 mW, was 43.5 mW below release 1.2's 115.60 mW
with every other power figure equal: the command counts each partition copy
with the power of the partition's own sign-off run, and with no such run in
that build it left the four copies out (``macro_power_mw`` 51.19 against
94.69). The recorded row would have failed ``record`` in any build that has
the partition's run. Run 24, ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of ``5f54575``, had built every
release, with release 1.3's final DEF equal to the working build's, and
passed ``ring_scorer``, when it was stopped for this. CI on the same commit
passed 13 of 13 steps in about 10 minutes.

Run 25 ran the partition's configuration ``ring_scorer_eco2`` on the working
build first, then ``ring_finder_eco3`` with ``--record`` again.

Release run (run 26)
--------------------

Run 26 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of ``6e9c676``, followed by ``make handoff``, ``make check-handoff`` and
``make test-checks CHECK_STAGE=final``. The sign-off took 4,552 s (76
minutes), and the rest under 4 minutes:

.. code-block:: text

   SIGNOFF PASS ring_scorer: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ring_finder_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS ring_scorer_eco2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder_eco2: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS ring_finder_eco3: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PARTIAL ring_scorer_trial (not signed off): 4 passed (frozen, antenna, routing, drc)
   figures: ... power_mw=115.59 period_ns=12.5 setup_slack_ns=1.1531 hold_slack_ns=0.10255 ...   (ring_finder_eco3)
   CHECK mask-layers PASS 10 metal-only layers differ: mcon (67/44) 50, met1 (68/20) 150, via (68/44) 176, met2 (69/20) 143, via2 (69/44) 95, met3 (70/20) 83, via3 (70/44) 68, met4 (71/20) 33, via4 (71/44) 2, met5 (72/20) 1; no base layer differs
   CHECK test-eco3 PASS ... (all four bad inputs)

``record`` passed at all six configurations, so releases 1.0, 1.1 and 1.2
built with their recorded figures, and release 1.3's final DEF equals the
working build's. All twelve project checks passed on release 1.3's
netlists, as in run 25, with the flat timing at +0.917 ns setup and
+0.092 ns hold, the SRAM slack at 2.533 ns and the hop's hold at 0.595 ns.
The hand-off's read-back passed, and ``make test-checks`` saw every check
fail on its bad inputs, the new ones included (an unlisted spare flop on a
chain, an unlisted spare off its tie, no GDS named, one cell moved).

The clone stood in a cache folder, where the locked limits do not lie beside
it, so the command found ``lock`` not applicable there. Run 27 repeated the
release run from a clone of the same commit beside the locked limits: SIGNOFF
PASS at all six configurations with ``lock`` passing at each (29 to 32
checks), the trial's four checks, the project checks, the ECO's bad inputs,
the hand-off and its read-back and ``make test-checks`` all passed, in
4,433 s for the sign-off, and release 1.3's final DEF equals run 26's.

Run 28 repeated the release run on a replaced machine (Debian 13, the same
tool versions as ``tools/README.rst`` lists), from a clean clone of
``e1da5d9`` beside the locked limits, with ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release``, then ``make handoff``, ``make check-handoff`` and
``make test-checks CHECK_STAGE=final``. The sign-off took 2 h 17 min, since
CI ran beside it for its first 25 minutes. SIGNOFF PASS at all six
configurations with ``lock`` and ``record`` passing at each (29 to 32
checks), the trial's four checks passed, and release 1.3's figures came out
as run 26's (setup +1.1531 ns, hold +0.10255 ns, power 115.59 mW, flat timing
+0.917 ns and +0.092 ns, SRAM slack 2.533 ns, mask layers as above). All
project checks, the ECO's four bad inputs, the hand-off and its read-back
and ``make test-checks`` passed. CI on ``e1da5d9`` on the same machine, with
an empty HOME and four threads, passed 13 of 13 steps in 919 s, beside the
sign-off.

Open
----

* The layer jump of the antenna mending has run only on a pretend
  violation, where it found nothing to mend, so its effect on a real failure
  is unseen. The route-back and diode branches ran only on injected
  failures.
* A released net that the change taps, and whose pins therefore changed,
  goes the layer-jump and diode way if it fails, not the route-back way.
* complete_valid's met3 antenna ratio is at 0.95 of the limit.
* The equivalence check proves the ECO netlist against the patched RTL but
  its log names no pairing of ``spare_6_5_flop0`` with
  ``u_control.ring_wait``; it reports all 3,395 registers matched.
