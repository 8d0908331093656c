Release 1.2: spare cells
========================

Run 18 is the development of release 1.2's ECO on the working build: the
script ``flow/common/spares.tcl`` on release 1.0's final partition and release
1.1's final top, each version followed by the final stage, the timing of every
mode and whole sign-off runs of ``ring_scorer_eco2`` and ``ring_finder_eco2``.
Its last version is the one committed as ``b0e9fe2``. Run 19 recorded the
figures from a clean clone of ``47bf2c6``, and run 20 is the release run.

Placement of the clusters
-------------------------

The first version cleared each spare's own met1 by a whole met1 track, as the
plan asked, and aimed each cluster at the centre of its square's registers.
The farthest register came out 148.5 um from a cluster centre only because the
clusters happened to spread evenly. Aimed at the point of least distance to
the square's farthest register, the same search put cluster (1, 1)'s two flops
150 and 173 um from their target, because no free run of 25 sites near it
was clear of released met1 on the flop's tracks, and the farthest register was
179 um away.

.. code-block:: text

   spares: cluster 1 1, 219 registers within 127.7 um of its target, cells centred 158.2 um off it
   spares: farthest register g_radius\[7\].u_radius_scorer.partial_sum_q\[0\]$_DFF_P_ at 179.0 um from a cluster centre
   Error: spares.tcl, 467 spares: a register lies farther than 150 um from every cluster

A released wire on the next track is legal by met1 spacing, so the clearance
became the met1 spacing rule, which still keeps released met1 off the spare's
own tracks. The search also aims off by the last trial's error until the centre
of the cluster's cells lands on its target.

.. list-table::
   :header-rows: 1

   * - Version
     - Clearance
     - Rejected places, partition / top
     - Farthest register, partition / top (um)
   * - 1
     - one track
     - 1,158 / 5,767
     - 148.5 / 175.7
   * - 2 (aimed at the farthest register, aim corrected)
     - one track
     - 1,472 / 6,017
     - 159.1 / 140.9
   * - 3 and later
     - met1 spacing
     - 558 / 3,239
     - 146.8 / 135.6

Clock of the spare flops
------------------------

Version 1 gave each cluster the clock of most registers in its square and
took for each flop the nearest free leaf, one flop a leaf. The top has about
as many ungated leaves as spare flops, so the clusters processed last found
only far leaves, up to 960 um away, and the reg_ring_clk leaves of the top node
took flops from clusters four squares off. Hold in scan shift at ff fell from
+0.116 to -0.001 ns on the crossing into the node's result register:

.. code-block:: text

   Startpoint: u_node.response_payload[3]$_DFFE_PP_ (clocked by clk)
   Endpoint: u_node.result_data[3]$_DFFE_PP_ (clocked by reg_ring_clk)
      1.511    clock network delay (propagated), launch
      1.816    clock network delay (propagated), capture
     -0.001    slack (VIOLATED)
   Error: mode_timing.tcl, 21 mode-timing: scan_shift at ff misses timing

The ECO's own timing stage stopped it before the GDS was written. Version 2
took the nearest leaf of either clock, with a second flop a leaf counted 50 um
farther, and still left flops 585 um from their leaf. Version 3 matches all
flops to leaves at once by augmenting paths, at the least reach for which
every flop finds a leaf with room:

.. list-table:: Least reach at the top, version 3
   :header-rows: 1

   * - Spare flops a leaf, at most
     - Farthest flop from a register of its leaf (um)
   * - 1
     - 451.0
   * - 2
     - 427.3
   * - 3
     - 115.9

Sign-off of version 3's partition failed ``clocks``, since a leaf that gains
a flop is slower:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
         fail slew/func/tt_025C_1v80: 160.32 ps (at most 150), spare_2_1_flop1/CLK; 14 of 4164 pins over

We measured every loaded leaf's slew at typical before and after. A flop a
few um from the leaf's registers added 7 to 9 ps, and a farther one about
0.6 ps an um behind a drive-4 buffer and about 1.1 behind the one drive-2
buffer. Removing the leaf's wires before routing made no difference, since the
branch itself is the load. Version 4 reads the released typical parasitics,
admits a flop to a leaf only where the released slew plus 10 ps plus that rate
stays under 140 ps, lets only a leaf at 110 ps or less take a second or third
flop, and keeps the released wires of every leaf. In the partition one flop a
leaf then left a flop 169 um from its leaf, so one leaf takes two. The ECO's
timing stage now also holds clock slew at typical to 150 ps.

.. code-block:: text

   ring_scorer   spares: with 2 spare flops a leaf, every flop finds a leaf within 99.2 um
   ring_scorer   spares: 34 leaf nets with 1 spare flops, 1 with 2
   ring_finder   spares: with 3 spare flops a leaf, every flop finds a leaf within 115.9 um
   ring_finder   spares: 89 leaf nets with 1 spare flops, 15 with 2, 7 with 3
   mode-timing func tt setup 3.749 hold 0.166 clock-slew 0.141     (ring_scorer)
   mode-timing func tt setup 3.599 hold 0.208 clock-slew 0.141     (ring_finder)

Goals
-----

The frozen check counts neither fill nor diodes as added cells. The
partition's first trial measured 252 cells added for its 288 spares, and the
top 980 for 1,120, so both goals hold ``cells_added`` to exactly that. The
router also rewires neighbours of the new nets. Version 3's sign-off runs
measured 116 rerouted nets in the partition (for 54 nets with new pins) and
585 at the top (for 181), and the bounds are 1.5 times these, rounded up to
ten: 180 and 880. Version 4 keeps the leaves' wires and rerouted 117 and 585.

Trial fix
---------

``make LEVEL=ring_scorer eco2-trial`` on the final partition of version 4:

.. code-block:: text

   fix: farthest register u_mask_bank.g_radius\[7\].g_word\[2\].word\[9\]$_SDFF_PP0_ at 146.8 um from the centre of spare_1_0
   fix: spares spare_1_0_nand1, spare_1_0_buf0, spare_1_0_flop0, tie spare_1_0_tie0
   fix: antenna violations after routing: 0 nets
   fix: diodes used: none
   trial-timing after ss setup detour: 1.815 ns from ...word\[9\]$_SDFF_PP0_/CLK to spare_1_0_flop0/D, slack 9.567 ns
   SIGNOFF PARTIAL ring_scorer_trial: 4 passed (frozen, antenna, routing, drc)

.. list-table:: Trial fix at ss with OCV (ns), extracted
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - register clock to Q, rise
     - 0.849
     - 1.209
   * - spare ``nand2_2``
     - not used
     - 0.276
   * - spare ``buf_4`` driving 50.6 um to the spare flop
     - not used
     - 0.324
   * - worst setup slack of the register's released paths
     - 6.410
     - 5.875
   * - worst hold slack of those paths at ff
     - 0.205
     - 0.324

The detour costs 0.97 ns against the register's own clock to output, before
any wire back to a released endpoint, where the plan costed the whole round
trip at 0.6 ns. The register is a ``sdfxtp_1``, and its Q net grew from 34 to
165 um, so its edge at the spare gate is 0.71 ns slow. The plan and the
integration notes now ask for about 1.5 ns of slack for such a detour. The
frozen check measured no cell added, removed, resized or moved, and 5 nets
rerouted, which are exactly the changed ones. An earlier version of the
script, with a wrong loop variable, took a cluster 600 um away, and there the
router rerouted a released neighbour that then broke the met3 antenna rule
(501 against 400), which the cluster's diodes could not have mended. The
script now checks every net after routing.

Sign-off in run 18
------------------

.. code-block:: text

   SIGNOFF FAIL ring_scorer_eco2 (not signed off): 29 passed; failed: record
   SIGNOFF FAIL ring_finder_eco2 (not signed off): 30 passed; failed: levels, record

``record`` fails until the first ``--record`` run writes the new
configurations' rows, and ``levels`` fails at the top because it reads the
partition's report. Every other check passed: ``frozen`` (7 of 7 at both
levels), ``goals``, ``equiv`` against release 1.0's RTL and release 1.1's,
``routing``, ``drc``, ``lvs``, ``antenna``, ``clocks`` and ``slack``.

.. list-table:: Run 18 against release 1.1 (run 17)
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, 1.2
     - Top, 1.1
     - Top, 1.2
   * - setup slack (ns)
     - +2.284
     - +2.281
     - +1.173
     - +1.177
   * - hold slack (ns)
     - +0.069
     - +0.069
     - +0.105
     - +0.103
   * - power on the workload (mW)
     - 10.68
     - 10.88
     - 114.15
     - 115.60
   * - utilization, routed
     - 54.9%
     - 55.7%
     - 61.2%
     - 61.4%

The partition's power rose by 0.19 mW, and the top's by 1.45 mW, which holds
the four partitions' 0.77 mW and 0.68 mW for the top's 140 spare flops. That
is about 5 uW a spare flop, as the plan expected. The command's power report
lists each instance. Every one of the 36 spare flops of the partition and the
119 ``clk`` spare flops of the top draws 3.77 to 3.79 uW of internal power,
and the top's 21 ``reg_ring_clk`` spare flops 0.94 to 0.95 uW, a quarter of
that at a quarter of the clock rate, so every spare clock pin toggles on the
workload. The other spare cells draw leakage alone, and the rest of the rise
is the switching of the longer leaf nets. The project checks all
passed on release 1.2's netlists once flat timing left open antenna diode
pins out of its count of unconnected inputs: the scan check listed 284 spare
flops not shifted, the hop check gave 29.690 ns of setup slack at ss and
0.595 ns of hold at ff, and the spare-cell map check passed at both levels.

Runs 19 and 20
--------------

Run 19 started from a clean clone of ``47bf2c6`` beside the locked limits:
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` (57 minutes). It rebuilt
release 1.0 at both levels, release 1.1's ECO, release 1.2's ECO on both levels
and the trial fix, and every final DEF equals, byte for byte, that of run 18's
last version. The record wrote the rows of the two new configurations to
``runs/signoff.csv``, and those of the three earlier ones came out as before.

.. code-block:: text

   run 19, --record
   SIGNOFF PASS ring_scorer: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ring_finder: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ring_finder_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS ring_scorer_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS ring_finder_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PARTIAL ring_scorer_trial (not signed off): 4 passed; not run: lock, design, bench, ...
   CHECK spare-map PASS ring_scorer: 18 clusters, 288 spare cells, 36 spare flops on 35 leaf nets, ...
   CHECK scan-shift PASS connections: 16 of 16 chains traced, 19902 of 19902 scan flops on them, longest 1376, 284 spare flops not shifted; ...

``frozen`` measured, for ``ring_scorer_eco2`` and ``ring_finder_eco2``, 252
and 980 cells added, none removed, resized or moved, and 117 and 585 nets
rerouted, and for the trial no cell changed and 5 nets rerouted. Every
project check passed on release 1.2's netlists.

Run 20 is the release run, from a clean clone of ``f265b3f``, which adds the
record of run 19: ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` (67
minutes), then ``make handoff``, ``make check-handoff`` and ``make test-checks
CHECK_STAGE=final`` (9, 25 and 80 seconds). Its final DEF files equal run
19's byte for byte, so ``make handoff`` found every view current, and with the
release bars every configuration passed ``record`` against
``runs/signoff.csv`` (17 of 17 items each). ``make test-checks`` saw each
project check fail on its bad input, the spare-cell map on a spare flop moved
behind a clock gate among them. CI (``.ci/run`` with an empty ``HOME``, in a
clean clone of the same commit) passed 11 of 11 steps in 9 minutes beside
run 20.

.. code-block:: text

   run 20, --release
   SIGNOFF PASS ring_scorer: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ring_finder_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ring_scorer_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL ring_scorer_trial (not signed off): 4 passed; not run: lock, design, bench, ...

The trial is judged by its four checks alone, which all passed. In run 20
release 1.2's top drew 115.60 mW on the workload with an IR drop of 0.351%,
against release 1.1's 114.15 mW and 0.346%.

Not run or not checked
----------------------

* The trial fix covers one detour in the partition. No trial was run at the
  top, and no fix through a spare flop's clear or scan input.
* The estimate of slew for a spare flop's leaf rests on the partition's 36
  leaves of version 3. Sign-off's ``clocks`` check is what holds it.
* The 150 um bound is checked against each cluster's centre. The spare flops
  stand up to 64 um from that centre in the partition and 68 um at the top,
  so no check bounds the distance from a register to the nearest spare flop.
