Release 2.0: the 100 MHz grade
==============================

Release 2.0 builds release 1.3's function again with ``clk`` at 10.0 ns, as
the levels ``ring_scorer_100mhz`` and ``ring_finder_100mhz``
(:doc:`../doc/spec`, section "Release 2.0: the 100 MHz grade"). Run 29 is
the trial at placement on both levels, run 30 the first routed build.

Trial at placement (run 29)
---------------------------

Run 29 is ``make LEVEL=ring_scorer_100mhz place``, the partition's views
from that placement (``make LEVEL=ring_scorer_100mhz abstract
ABSTRACT_STAGE=5_2_place``) and ``make LEVEL=ring_finder_100mhz place`` on
``bd8108f``, with 7 threads. Synthesis targets 10.0 ns, the floorplans are
release 1.0's partition outline and release 1.3's top, and placement
includes the scan flops, the clock gates, 5% OCV, 0.4 ns of setup
uncertainty and the flow's timing repair. The SRAMs' typical views are
derated late by 2.25 at ss. Slacks are at ss with ideal clocks and
placement parasitics (``make path-classes CLASS_STAGE=5_2_place``).

Cells after synthesis against the corrected plan:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Release at 12.5 ns
     - Grade at 10.0 ns
   * - ``ring_scorer``
     - about 11,400
     - 11,360
     - 11,528
   * - ``ring_finder``
     - about 13,300
     - 13,282 (release 1.3's RTL)
     - 13,965

The partition's synthesized cell area (145,189 um2) is release 1.0's within
0.1%, and the floorplan check reads 51.6% utilization, as release 1.0's. The
outline therefore holds (die 423.2 x 837.76 um, 354,540 um2, against 50% +-
3 points and the 383,000 um2 goal), and so do the cluster and the top's die.
Synthesis reported -3.54 ns at the partition, on ``rst_n`` to the mask
bank's synchronous clears, with the reset net still unbuffered; placement's
repair buffers it.

Worst path of each class at placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack (ns)
     - Worst path
   * - partition
     - popcount
     - +1.781
     - ``partial_sum_q`` to ``score`` in ``g_radius[6]``
   * - partition
     - mask bank
     - +0.947
     - ring node request to ``u_mask_bank.response_data``
   * - partition
     - best radius
     - +0.800
     - ``pair_score`` to ``best_score``
   * - partition
     - veto
     - +1.690
     - ``rst_n`` to ``u_peak_veto.valid_line``
   * - partition
     - row and window
     - +1.068
     - ``quadrant[1]`` to ``u_window_shifter.columns``
   * - partition
     - ring node, ports in
     - +0.499
     - ``quadrant[1]`` to the ring node's request (a ``clk`` input into
       ``reg_ring_clk``)
   * - partition
     - ports out
     - +2.097
     - ``u_peak_veto.center_event`` to ``center_event``
   * - top
     - admission
     - +0.676
     - ``hit3_data[10]`` to ``u_ingest.held``
   * - top
     - bitmap fill
     - +1.967
     - ``u_ingest.word`` to the fill's column
   * - top
     - row broadcast
     - +2.631
     - ``delay_row`` to ``row_data`` in the scheduler
   * - top
     - veto
     - +0.756
     - ``stage_column`` to ``decided_payload``
   * - top
     - result write
     - +0.617
     - ``ring_ready`` to ``u_result_buffer.queue_data``
   * - top
     - tracker
     - +0.691
     - fill address to ``u_tracker.order``
   * - top
     - control and BIST
     - +0.683
     - ``u_mbist.element`` to ``u_mbist.address``
   * - top
     - SRAM drivers
     - +2.677
     - ``bist_active`` to a ring bank's write data register
   * - top
     - ports out
     - +0.627
     - ``u_ingest.word`` to ``hit1_ready``

Both directions of every SRAM at placement:

.. list-table::
   :header-rows: 1

   * - Macro
     - Into the macro (ns)
     - Out of ``dout`` (ns)
   * - ``u_bank0``
     - +6.653 (``din0``)
     - +1.843 (``dout0``)
   * - ``u_bank1``
     - +7.669 (``addr0``)
     - +1.768 (``dout1``)
   * - ``u_bank2``
     - +7.758 (``addr0``)
     - +1.484 (``dout1``)
   * - ``u_bank3``
     - +6.555 (``din0``)
     - +1.795 (``dout0``)
   * - ``u_ring_bank0``
     - +6.249 (``din0``)
     - +2.214 (``dout1``)
   * - ``u_ring_bank1``
     - +6.822 (``din0``)
     - +2.159 (``dout1``)

No class misses at placement. The plan's estimates of -0.22 ns at the
partition and -1.58 ns flat came from release 1.3's layouts, which were
synthesized and repaired for 12.5 ns. Synthesis and repair at 10.0 ns
close every class at placement, so no class gets an RTL change, no pipeline
stage is added and the latencies stay as release 1.3's. What remains to be
seen is the clock tree (the top's registers are clocked up to about 2 ns
after the partitions' pins), the routing and the spare cells. The fix chosen
for each class is therefore the flow as it stands (synthesis at the new
target, sizing and buffering by the repair, timing-driven placement), to be
judged on the routed build. The ``dout`` paths are the SRAM direction with
the least margin, at +1.48 ns against the 0.5 ns floor. The inputs of the
macros keep more than 6 ns.

First routed build (run 30)
---------------------------

Run 30 took both levels through GDS on ``bd8108f`` without spare cells
(``make LEVEL=ring_scorer_100mhz gds abstract``, then the top), and ran the
sign-off command on both. Every class met at ss in ``func`` on the extracted
routes. The partition's worst path was ``quadrant[1]`` into the ring node
(+0.359 ns, a ``clk`` input tied at the top into a ``reg_ring_clk``
register), the top's the hit streams' ready outputs (+0.204 ns) and
admission (+0.211 ns), and the ``dout`` paths kept +1.007 ns. The partition
passed 29 checks, with only ``record`` failing for want of a recorded row.
The top passed 29 and failed ``frozen``: 207 signal pins had moved, because
the pin placer follows the placement, and the grade must keep release 1.3's
pins.

.. code-block:: text

   figures: ... synth_cells=11528 die_area_um2=3.5454e+05 power_mw=13.295 period_ns=10 setup_slack_ns=0.44095 hold_slack_ns=0.076556   (ring_scorer_100mhz)
   figures: ... power_mw=142.5 period_ns=10 setup_slack_ns=0.25995 hold_slack_ns=0.095904 event_rate_mhz=0.39062   (ring_finder_100mhz)
   fail pins: 207 changes: clk (was met2 1087.6 0.0 1087.74 0.485, is met2 1072.88 0.0 1073.02 0.485), ...

Closure of the top (run 31)
---------------------------

Run 31 is the top's development from ``bd8108f`` to ``4cf05ef``, each step
restarted from the stage that changed, with the findings and fixes in order:

* Pins. ``scripts/pin_table.tcl`` writes release 1.3's signal pins from its
  final DEF into ``flow/ring_finder_100mhz/pins.txt``, and the grade's
  floorplan places each pin on exactly that rectangle. A first version
  placed them by centre and size, which rounded the half-unit centres of the
  met2 pins and left 210 off-grid markers after routing; the table now holds
  the rectangles in database units. ``frozen`` then found 104 pins 2 nm off,
  from the same rounding, and none after the change.
* Antennas. The route stage's hold repair put a ``clkbuf_1`` at the near end
  of a 450 um wire across the cluster. The ECO stage split it for slew with a
  ``buf_1`` at the far end, whose small gate then failed the met5 side-area
  ratio (5,237 against 2,910), and the diodes could not mend it. The route
  stage's antenna rounds (a ``buf_16`` before each failing gate) now run in
  the ECO stage too (``flow/common/antennas.tcl``), and the grade's top
  repairs slew and capacitance once more behind the route's hold repair.
  The final layout has no antenna, slew or capacitance violation.
* Spare cells. Both levels place release 1.2's clusters at the end of
  placement (18 clusters at the partition, 74 at the top), with each spare
  flop on the clock net of the nearest ungated register of its clock, so the
  trees take them in. The partition's worst setup at ss moved from +0.308 ns
  to +0.248 ns with them.

Closure of flat timing (run 32)
-------------------------------

Run 32 ran the project's checks on the grade's layouts and the sign-off
command with ``--record``. Flat timing across both levels found what each
level alone could not see: the register ring's and the hit streams' port
budgets count from the mean clock arrival of every register, the
partitions' included, which the top's own timing, with the partitions as
views, does not take in.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Top alone, ``func`` ss setup
     - Flat ``func`` ss setup
     - Flat hold at ff
     - Result
   * - hold margin 0.1 ns (release 1.3's flow)
     - +0.162 ns
     - +0.007 ns
     - -0.024 ns, ``reg_ring_in_*`` into ``u_node.request_payload``
     - fails hold
   * - hold margin 0.2 ns everywhere
     - +0.096 ns
     - -0.037 ns, ``u_ingest.held[3]`` to ``hit3_ready``
     - +0.113 ns
     - fails setup
   * - hold margin 0.2 ns and setup repair aiming at 0.3 ns
     - -0.456 ns, ``hit0_ready`` behind a hold buffer
     - not run
     - not run
     - worse, dropped
   * - setup repair aiming at 0.3 ns alone
     - -0.400 ns
     - -0.448 ns
     - not run
     - worse, dropped
   * - 0.15 ns more hold kept on the ring inputs in the flow's constraints
     - +0.107 ns
     - +0.069 ns
     - +0.110 ns
     - passes

The hit streams' ready outputs are combinational from the ingest and fill
state, about 4.2 ns of the 4.6 ns that the port budget leaves, and their
registers see the clock about 0.5 ns after the mean arrival that flat timing
counts from. A larger hold margin everywhere padded their paths, and a setup
margin made the repair pad more, so both were dropped. The fix that holds is
a flow-only constraint (``constraints/ring_finder_100mhz/flow.sdc``) that
makes the ring inputs' hold 0.15 ns stricter, so the repair pads only those
paths. The sign-off modes keep the locked budgets.

The sign-off command on that top then failed ``crossings``: the scan
stitcher had put the ring reset synchronizer's first stage
(``u_ring_reset.release_stage[0]``) last on chain 15, where it also drives
``scan_out[15]``. The stitcher already kept ``*capture*`` stages off the
chain ends; it now takes a list of patterns, and the grade's top adds the
reset synchronizers' first stages. With the chains stitched again, the top
alone came out at +0.051 ns in the flow, flat timing at -0.012 ns (hit
stream input ``hit3_data[11]`` into ``u_ingest.held[3]``), and the sign-off
command's ``slack`` at -0.013 ns in ``func``, ``scan_capture`` and ``mbist``
at ss, on ``scan_in[2]`` to ``u_scorer0/scan_in[2]``, a chain of buffers from
the south edge to the north-west partition. Timing the scan inputs 0.3 ns
stricter in the flow made the longest one worse (-0.252 ns on ``scan_in[4]``
to ``u_scorer1``), as the stricter outputs had, so that was dropped as well.

Both misses were listed in ``signoff/pending`` with these figures at
``f689c8d``. Each of the three flow-wide attempts moved the port paths by
more than the miss, in the wrong direction, which we read as the repair
spending the placement's room on the stricter paths and pushing their
neighbours out. Run 34 below closed both on the routed layout instead
(``cf0c2be0`` is the md5 of run 32's final DEF).

The project's checks on this layout (``make checks-grade``):

.. code-block:: text

   CHECK reset-x PASS rtl: 6 control outputs known for 400 clk cycles after both resets; final: ...
   CHECK scan-shift PASS connections: 16 of 16 chains traced, 19903 of 19903 scan flops on them, longest 1376, 294 spare flops not shifted; ...
   CHECK sram-slack PASS worst 1.254 ns at u_bank1.u_macro/dout1[25], limit 0.5 ns (func, ss_100C_1v60, ...)
   CHECK test-bypass PASS no timed path leaves the SRAM outputs (scan_capture.sdc, 384 SRAM output pins)
   CHECK flat-timing FAIL func ss: setup WNS -0.012 ns and 2 more
   CHECK bist-netlist PASS BIST_CYCLES 5125 (limit 12000), injected macro 2 reported as 000100
   CHECK floorplan PASS floorplan passes (utilization 51.6%, ...), placed passes (..., 36 spare flops off the chains)
   CHECK floorplan-top PASS passes (layers met1 to met5, macro orientations, 4 partitions, channels up to 39.560 um, ...)
   CHECK handoff PASS current: 13 copies equal the final files; complete: all 43 hand-off files made; ...
   CHECK ring-hop PASS ss: setup 33.510 ns at core_b/reg_ring_in_data[22] ...
   CHECK ring-chain PASS rtl: 6182 frames as modelled, ...; final: 6186 frames as modelled, ...
   CHECK spare-map PASS ring_scorer: 18 clusters, 288 spare cells, 36 spare flops on 23 leaf nets, ...

Release 1.0's partition and top, rebuilt in the working build after the
changes to the common stage scripts (the antenna rounds, the hook for the
spares, the constraints' settings), gave final DEFs equal to those built
from ``de9678f`` before any change (``db2bb1f7`` and ``26596251``), with
release 1.0's top taking the ECO stage's repair path.

Closure by the ECO stage (runs 33 and 34)
-----------------------------------------

Run 33, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of ``f689c8d``, built every level of releases 1.0 to 1.3 and the grade
in about ten minutes and was stopped in its first sign-off run, when run 34
found the fix below.

The sign-off command's ``slack`` read the scan input feedthrough
``scan_in[2]`` to ``u_scorer0`` 13 ps short, where the flow's own timing of
the same routed layout read it 0.05 ns clear: the command extracts the
layout itself. The flow's ECO stage, which already repairs slew and
capacitance on the routed layout's extraction with only new cells free to
move, now also repairs setup to a margin where a level's settings give one
(``eco_setup_margin``), and the grade's top gives 0.2 ns. Run 34 took the
working build's top through that stage:

.. list-table::
   :header-rows: 1

   * - ECO setup margin
     - Nets rerouted by the ECO
     - Flow, ss setup
     - Sign-off ``slack``, ss setup
     - Flat ``func`` ss setup
   * - none (run 32)
     - 2
     - +0.051 ns
     - -0.013 ns, ``scan_in[2]`` to ``u_scorer0``
     - -0.012 ns
   * - 0.1 ns
     - 363
     - +0.116 ns
     - -0.012 ns, ``ring_ready`` to ``u_result_buffer.unread[1]``
     - +0.053 ns
   * - 0.2 ns
     - 475
     - +0.139 ns
     - met in every mode and corner
     - +0.139 ns

With 0.2 ns both misses are gone, so the rows in ``signoff/pending`` were
removed, and the top's whole sign-off run was recorded again with
``--record``.

Release run (run 35)
--------------------

Run 35 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of ``ca203ea`` beside the locked limits, followed by ``make handoff``,
``make check-handoff``, ``make check-handoff-grade``, ``make test-checks
CHECK_STAGE=final`` and ``make test-checks-grade``. The sign-off took 6,274 s:

.. code-block:: text

   SIGNOFF PASS ring_scorer: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ring_finder_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ring_scorer_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ring_finder_eco3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ring_scorer_100mhz: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder_100mhz: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL ring_scorer_trial (not signed off): 4 passed (frozen, antenna, routing, drc)
   figures: ... power_mw=142.91 period_ns=10 setup_slack_ns=0.038935 hold_slack_ns=0.12723 ... event_rate_mhz=0.39062   (ring_finder_100mhz)
   figures: ... synth_cells=11528 die_area_um2=3.5454e+05 power_mw=13.303 period_ns=10 setup_slack_ns=0.32084 hold_slack_ns=0.057563   (ring_scorer_100mhz)
   CHECK flat-timing PASS func ss: setup 0.139 ns, hold 0.447 ns, ...   (grade)
   CHECK sram-slack PASS worst 1.253 ns at u_bank1.u_macro/dout1[25], limit 0.5 ns ... (into the macros worst 5.774 ns ...)   (grade)

``lock`` and ``record`` passed at every configuration, so releases 1.0 to
1.3 built with their recorded figures and the grade with run 34's. Release
1.3's figures are run 28's (setup +1.1531 ns, hold +0.10255 ns, power
115.59 mW). Every final DEF of releases 1.0 to 1.3 equals the one built from
``de9678f`` before this work, byte for byte (``db2bb1f7``, ``26596251``,
``4ead4000``, ``3527a6e1``, ``e8978430``, ``4262dc1c``), and the grade's
partition DEF equals the working build's (``c0cf64f4``). All twelve project
checks passed on release 1.3's netlists, with the same figures as run 28, and
all eleven of the grade's passed on its netlists, flat timing at +0.139 ns
setup and +0.113 ns hold. The ECO of release 1.3 failed on each of its four
bad inputs. Both hand-offs were built and read back, and ``make
test-checks`` and ``make test-checks-grade`` saw every check fail on its bad
inputs (6,560 s for the whole run). CI on ``ca203ea`` (clean
clone, empty HOME, four threads) passed 17 of 17 steps in 727 s beside the
release run.

Open
----

* The x2.25 derate does not bound every cell of the kit (up to 2.65); the
  ``dout`` slack at x2.65 is computed from the check's figure, not run.
* The hit streams' ready outputs are combinational from the ingest and fill
  state, where the plan took them as registered; they use about 4.2 ns of
  their 4.6 ns.
* The check benches run at their fixed 12.5 ns period, since they take no
  period option; in unit-delay simulation the period does not change what
  they check.
* The flow's timing and the sign-off command's differ by up to about 0.1 ns
  on the top's long port paths, because each extracts the layout itself; the
  ECO stage's 0.2 ns margin covers that difference here.
