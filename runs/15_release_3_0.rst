Release 3.0: power recovery at 80 MHz
=====================================

Release 3.0 builds release 1.3's function again at 12.5 ns, as the levels
``ring_scorer_low_power`` and ``ring_finder_low_power``, with a clock gate on
every SRAM port, and must bring the top's sustained-workload power from
115.59 mW to at most 104.0 mW.

Run 36: trial
-------------

The trial builds nothing. It reads release 1.3's power from the outputs of
run 35 (sign-off of ``ring_finder_eco3`` and of its partition
``ring_scorer_eco2``, typical corner, the workload's activity over
290,578.1 ns), and counts each SRAM port's selected cycles in our own
simulations of the same workload. Every power figure below is from run 35
and rests on the SRAMs' typical views, so it is an estimate. Every count is
from the simulations.

Power by part
~~~~~~~~~~~~~

The sign-off command's figures at the top are internal 36.05 mW, switching 5.97 mW
and leakage 0.07 mW, which add up to the top's per-instance table
(42.09 mW), and by group clock 7.87 mW, sequential 11.58 mW, combinational
1.45 mW and macro 94.69 mW. The macro group holds the four partitions, the
six SRAMs' views and the 30 mW that the limits add (5 mW a macro). The
per-instance table lists the four partition instances at 0 W, and the top's
figure counts each copy at ``power_mw`` of the partition's own run,
10.875 mW.

.. list-table:: Release 1.3 by part (run 35, mW)
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - four partitions
     - 43.50
     - 37.6%
   * - six SRAMs, from their views
     - 21.19
     - 18.3%
   * - six SRAMs, added by the limits
     - 30.00
     - 26.0%
   * - the top's own cells
     - 20.90
     - 18.1%
   * - total (``power_mw``)
     - 115.59
     - 100%

``scripts/power_units.py`` sums a run's ``power/instances.tsv`` by unit. It
takes the unit from the first level of each instance's hierarchical name,
the clock trees, spares and address drivers by their names, and places the
cells that synthesis and repair named themselves (13,187 at the top, 8,123
in the partition) in the unit of their nearest named loads, or drivers, in
the run's final netlist. At the top, 286 such cells reach only partitions,
macros and ports. The script stops with a message on a missing file or
column, or on a line it cannot read, as it did on a copy of the top's table
cut short at 200,000 bytes (``instances.tsv:2208: 5 fields, header has
6``). We ran::

   python3 scripts/power_units.py SIGNOFF/ring_finder_eco3/power/instances.tsv \
     --partition ring_scorer=SIGNOFF/ring_scorer_eco2/report.json \
     --netlist build/ring_finder_eco3/final.v \
     --activity SIGNOFF/ring_finder_eco3/activity/activity.tcl
   python3 scripts/power_units.py SIGNOFF/ring_scorer_eco2/power/instances.tsv \
     --netlist build/ring_scorer_eco2/final.v

where ``SIGNOFF`` is run 35's sign-off folder. The top's own cells, from
the first run with units gathered into parts:

.. list-table:: The top's own cells (run 35)
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - clock tree of ``clk`` (``clkbuf_*_clk``)
     - 267
     - 7.50
   * - clock tree of ``reg_ring_clk``
     - 42
     - 0.20
   * - SRAM clock pin drivers (``clkbuf_sram_*``)
     - 12
     - 0.17
   * - boundary veto (``u_boundary_veto``)
     - 4,246
     - 3.56
   * - hit capture and bitmap fill (``u_ingest``, ``g_fill``)
     - 3,182
     - 2.26
   * - bank collars, without macros and address drivers (``u_bank0`` to
       ``u_bank3``, ``u_ring_bank0`` and ``u_ring_bank1``)
     - 3,061
     - 2.27
   * - event tracker (``u_tracker``)
     - 2,356
     - 1.59
   * - result buffer (``u_result_buffer``)
     - 1,025
     - 0.81
   * - row scheduler (``u_row_scheduler``)
     - 923
     - 0.55
   * - spare cells
     - 1,120
     - 0.47
   * - address drivers
     - 799
     - 0.45
   * - ring node (``u_node``)
     - 480
     - 0.34
   * - BIST controller (``u_mbist``)
     - 263
     - 0.23
   * - core control (``u_control``)
     - 320
     - 0.20
   * - buffers between partitions, macros and ports
     - 286
     - 0.18
   * - top-level registers and ECO cells
     - 201
     - 0.14
   * - reset synchronizers
     - 11
     - 0.01
   * - total
     - 18,594
     - 20.90

The fill, tap and antenna cells (160,838) add nothing. One partition copy,
from the second run:

.. list-table:: One partition copy (run 35)
   :header-rows: 1

   * - Unit
     - mW
   * - clock tree of ``clk``
     - 3.67
   * - radius scorers (``g_radius``)
     - 3.50
   * - peak veto
     - 1.30
   * - window shifter
     - 1.17
   * - mask bank, with its 114 clock gates (0.25 mW)
     - 0.28
   * - partition-level registers
     - 0.25
   * - best radius, ring node, spares, row store
     - 0.63
   * - ``reg_ring_clk`` tree and the gated clocks' trees
     - 0.08
   * - total
     - 10.88

SRAM port cycles
~~~~~~~~~~~~~~~~

The counts come from the monitor of the SRAM port clock-edge check (``make
check-port-edges``), bound to both ports of every macro in the workload
bench at 12.5 ns, seed 1, the test and length of the sign-off power
run. The monitor counts from the first falling edge of ``clk`` after the
reset at which the chip select is known: 23,245 cycles, the same count of
``clk`` edges as run 35's activity. We ran it on release 1.3's RTL and final
netlists (those of run 35) and on release 3.0's RTL and on the first final
netlists of its flow (the top's ``final.v`` with MD5 prefix
``6733ad7428bb``, the partition's ``2340fd12555b``). Both releases give the
same selected cycles and runs on every port, and the bench passed in all
four runs. The release 1.3 runs set ``PORT_EDGES_NETLISTS`` to the RTL files
of ``designs/ring_finder_100mhz.json``, whose sources are release 1.3's, or
``TOP_BUILD`` and ``PARTITION_BUILD`` to ``build/ring_finder_eco3`` and
``build/ring_scorer_eco2``.

.. list-table:: Selected cycles and clock edges per port (workload, 23,245 cycles)
   :header-rows: 1

   * - Macro
     - Port
     - Selected
     - Share
     - Runs
     - Edges, release 1.3
     - Edges, release 3.0
   * - ``u_bank0.u_macro``
     - 0
     - 2,638
     - 11.35%
     - 584
     - 23,245
     - 3,222
   * - ``u_bank0.u_macro``
     - 1
     - 792
     - 3.41%
     - 648
     - 23,245
     - 1,440
   * - ``u_bank1.u_macro``
     - 0
     - 2,648
     - 11.39%
     - 610
     - 23,245
     - 3,258
   * - ``u_bank1.u_macro``
     - 1
     - 720
     - 3.10%
     - 576
     - 23,245
     - 1,296
   * - ``u_bank2.u_macro``
     - 0
     - 2,792
     - 12.01%
     - 537
     - 23,245
     - 3,329
   * - ``u_bank2.u_macro``
     - 1
     - 792
     - 3.41%
     - 576
     - 23,245
     - 1,368
   * - ``u_bank3.u_macro``
     - 0
     - 2,646
     - 11.38%
     - 582
     - 23,245
     - 3,228
   * - ``u_bank3.u_macro``
     - 1
     - 792
     - 3.41%
     - 576
     - 23,245
     - 1,368
   * - ``u_ring_bank0.u_macro``
     - 0
     - 173
     - 0.74%
     - 173
     - 23,245
     - 346
   * - ``u_ring_bank0.u_macro``
     - 1
     - 173
     - 0.74%
     - 173
     - 23,245
     - 346
   * - ``u_ring_bank1.u_macro``
     - 0
     - 173
     - 0.74%
     - 173
     - 23,245
     - 346
   * - ``u_ring_bank1.u_macro``
     - 1
     - 173
     - 0.74%
     - 173
     - 23,245
     - 346

Port 1 of a bitmap bank reads 11 rows an event (792 is 72 events times 11),
as the plan expects, but the run's share is lower than the plan's 4.2%
because the run also holds bring-up and the drain (72 events of 256 cycles
are 18,432 of its 23,245 cycles). The ring banks take 173 words each, half
of the 274 rings and 72 end words, and every access is a run of its own, so
the trailing edges double their clock edges. Port 0 of a bitmap bank is
selected in 11.4% to 12.0% of cycles, against the plan's 16%.

Estimated savings
~~~~~~~~~~~~~~~~~

The macros' typical views charge 9.589466 pJ on each rising and each
falling edge of ``clk0`` and ``clk1`` (32 x 256) and 13.80840 pJ (32 x 512),
selected or not. A cycle without an edge therefore saves 19.18 pJ or
27.62 pJ, and a port clocked on every cycle of the workload takes 1.534 mW
or 2.209 mW, which with leakage is run 35's 3.079 mW and 4.437 mW a macro.
Each saving below is the cycles without an edge times that energy over
290,578.1 ns.

.. list-table:: Measure 1, macro port clock gates (estimates)
   :header-rows: 1

   * - Ports
     - Release 1.3 (mW)
     - Saving with trailing edges (mW)
     - Saving without (mW)
   * - port 1 of the four bitmap banks
     - 6.14
     - 5.78
     - 5.93
   * - port 0 of the four bitmap banks
     - 6.14
     - 5.28
     - 5.43
   * - both ports of the two ring banks
     - 8.84
     - 8.70
     - 8.77
   * - all twelve ports
     - 21.11
     - 19.76
     - 20.13

The trailing edges cost 0.38 mW. The gates bring 12 ``sdlclkp_1`` cells
(2.16 uW each with the enable low, as the partition's mask-bank gates in
run 35) and 12 flops for the delayed selects, one a port (about 3.8 uW
each, as the banks' ``compare_stage`` flops), about 0.07 mW. The top should
then take about 115.59 - 19.76 + 0.07 = 95.90 mW, against the goal of
104.0 mW. (The trial first counted 24 delayed select flops and 0.12 mW; the
patch has 12.) The
saving is above the plan's 17 to 19 mW because port 0 is selected less often
than the plan assumed.

Measure 2, sizing recovery, can only lower the power of the cells it
resizes, which is mostly the combinational group: 1.45 mW at the top and
0.46 mW a partition copy, 3.30 mW over the core, with some of the flops'
output switching. The flops are already mostly the smallest size (3,236 of
the top's 3,534 flops). The plan's upper figure of 4 mW is therefore out of
reach, and only a recovered layout can tell which part of the 3.30 mW comes
back.

Measure 3, the clock trees, has the following share. The top's trees take
7.87 mW, 6.8% of the total: the ``clk`` tree 7.50 mW (159 leaf buffers
5.12 mW, the 108 buffers above them 2.38 mW), the ``reg_ring_clk`` tree
0.20 mW and the SRAM pin drivers 0.17 mW. Of the ``clk`` tree's 7.50 mW,
4.58 mW is switching on the wires and the 3,394 sink pins, and 2.93 mW is
the buffers' internal power. Each partition copy's clock group is 4.00 mW
(its tree 3.67 mW, its clock gates 0.25 mW and the rest 0.08 mW), 15.98 mW
over four. All trees together take 23.85 mW, 20.6% of the total. The data
gives no saving for a change of tree settings, which must be measured on a
clock-tree layout.

Measure 4 applies. Synthesis names the flops that it built with an enable,
and run 35's pin activity gives each flop's output changes a cycle, so a
group holds its value in at least one less the sum of its flops' changes.
Nineteen groups of 16 flops or more hold theirs in at least 90% of the
workload's cycles, 1,137 flops in all. The largest:

.. list-table:: Enable register groups of the top (run 35)
   :header-rows: 1

   * - Register
     - Flops
     - Flops' mW
     - Holds at least
   * - ``u_boundary_veto.store_score``
     - 256
     - 0.814
     - 99.7%
   * - ``u_tracker.order``
     - 160
     - 0.509
     - 99.7%
   * - ``u_boundary_veto.store_radius``
     - 128
     - 0.407
     - 99.9%
   * - ``u_result_buffer.queue_data``
     - 128
     - 0.407
     - 100.0%
   * - ``u_boundary_veto.late_entry``
     - 112
     - 0.356
     - 98.1%
   * - ``u_tracker.released``
     - 32
     - 0.121
     - 99.4%
   * - ``u_boundary_veto.store_peak``
     - 32
     - 0.102
     - 99.9%

The others are ``u_tracker.passed`` (96 flops, 90.3%),
``u_boundary_veto.held_score`` (32, 97.5%) and ten registers of 16 or 17
flops in the boundary veto, core control, BIST controller and ring node,
each holding in at least 98% of cycles. The nineteen groups' flops take
3.68 mW, and all but 16 of them are on ``clk``, a third of its tree's 3,394
sinks. If each group were gated in every cycle in which it holds, the flops'
power and their share of the tree's switching would save at most about
5.1 mW, less the gates' own power. This is an upper bound, not an estimate.
What the data lacks:

- The enables' duty on the workload. Synthesis merged each enable mux into
  the flop's D logic, so no pin in run 35's activity carries an enable, and
  an enable can be high in a cycle where the value does not change.
- The flops behind each enable. The store registers of the boundary veto
  share one enable for each column select (26 flops), but ``u_tracker.order``
  is loaded five flops an entry, so a gate there must take the OR of its
  entries' enables.

The partition has four such groups (17, 16, 25 and 16 flops, about
0.14 mW a copy), so measure 4 concerns the top alone.

Not checked by the trial: the gates' delay and the timing of their enables,
the effect of the gates on the tree, and any figure on a routed layout of
release 3.0.

Run 37: the port clock gates alone
----------------------------------

Both levels were built from sources to GDS with the port clock gates and
nothing else that saves power (commit ``d84a303``, the same flow steps as
the 100 MHz grade at 12.5 ns). The floorplan fixed the twelve gates each
within 7.4 um of its clock pin, and recorded 824 kept cells and nets: 100
address driver chains of four cells and four nets, and the twelve gates
with the nets they drive. Every later stage found them as recorded. After
the trees, each gate's clock input took a copy of the nearest register leaf
driver, eleven of them 12 to 70 um away and one 216 um away (the gate of
``u_ring_bank0`` port 0, at the bank's south-west corner).

Power is from ``signoff run --only power`` on each level, with the
workload's activity at the typical corner. A run with ``--only`` into a
folder of its own does not find the partition's run, so the top's figure
leaves the partitions out, and the table adds them.

.. list-table:: Power with the port gates alone (run 37) against release 1.3 (run 35), mW
   :header-rows: 1

   * - Part
     - Release 1.3
     - Run 37
   * - Four partitions
     - 43.50
     - 43.81
   * - SRAMs, from their views
     - 21.19
     - 1.43
   * - SRAMs, added by the limits
     - 30.00
     - 30.00
   * - The top's own cells
     - 20.90
     - 21.10
   * - Total
     - 115.59
     - 96.34

The gates take 19.76 mW off the SRAMs, the trial's estimate,
and cost the top's cells 0.20 mW (the gates, the second select registers
and the copies of the leaf drivers). The partition is the grade's steps at
12.5 ns and takes 10.953 mW against release 1.3's 10.875 mW. Sign-off's
slack, electrical and clocks checks passed on the top: setup +1.363 ns,
hold +0.082 ns. The flow's own report left one slew and one capacitance
miss on a buffer that the ECO stage's antenna round put at the far end of a
218 um wire (1.563 ns against 1.512 ns), which sign-off's extraction did
not find.

Run 38: sizing recovery alone
-----------------------------

The recovery margins come from gaps measured in earlier runs:

.. list-table:: Recovery margins
   :header-rows: 1

   * - Paths
     - Margin
     - Derivation
   * - Inside a level
     - 0.16 ns
     - flow against sign-off extraction, release 2.0's top (runs 31 to 34)
   * - Ports and paths into a partition
     - 0.31 ns
     - the level-to-flat gap of release 1.3's top (+1.153 against
       +0.917 ns, 0.236 ns), larger than the extraction gap, plus the
       0.066 ns of setup that release 2.0's later hold repair took
   * - SRAM endpoints
     - 0.66 ns
     - the 0.5 ns floor plus the extraction gap

The flow takes one margin a level, the largest of its path classes: 0.31 ns
for the partition, whose ports are all cross-level paths, and 0.66 ns for
the top. Both levels were built again from the floorplan in a worktree of
commit ``e87f5f7`` with ``recover_power_margin`` set, and measured as in
run 37.

.. list-table:: Sizing recovery (run 38) against run 37, mW
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Partition, power
     - 10.953
     - 10.673
   * - Partition, combinational
     - 0.458
     - 0.452
   * - Partition, clock
     - 4.078
     - 3.805
   * - Partition, worst setup in the flow
     - 2.267 ns
     - 1.093 ns
   * - Top without the partitions, power
     - 52.532
     - 52.935

Recovery resized 111 cells down and removed 21 buffers in the partition
(area -0.2%). The combinational power, on which sizing acts, moved by
6 uW. The 0.27 mW that the clock group lost comes from a tree built on a
changed placement, not from the resizing, and at the top the same step
added 0.40 mW. The partition's worst setup fell by 1.17 ns, to a clock gate
enable in ``u_row_store``, whose gate is clocked early once the tree is
built. Measure 2 saves nothing that can be told from a changed placement
and costs margin, so it is dropped. The step stays in the flow as a level
setting, unset in both levels of release 3.0.

Run 39: clock-tree settings alone
---------------------------------

The trial puts 23.85 mW in the trees (20.6% of the total), 4.08 mW a
partition copy and 7.87 mW at the top, most of it in the leaf nets into
the flops, which no tree setting removes. The one setting that can cut the
leaf wires is the sink clustering, so the partition was built again on run
37's placement with clusters of up to 40 sinks within 80 um
(``cts_options``, the tree step of commit ``03e93ab`` on ``e87f5f7``).

.. list-table:: Sink clusters of 40 within 80 um (run 39) against run 37
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 39
   * - Tree buffers
     - 426
     - 836
   * - Partition, power
     - 10.953 mW
     - 10.815 mW
   * - Partition, clock group
     - 4.078 mW
     - 3.939 mW
   * - Hold at ff in the flow
     - 0.097 ns
     - 0.074 ns
   * - Setup at ss in the flow
     - 2.267 ns
     - 2.077 ns

The 0.14 mW a copy is half of what a changed placement alone moved the
clock group in run 38, and it costs 23 ps of hold at ff. Measure 3 is
dropped, and the release keeps release 1.0's tree settings. The top was not
tried.

Run 40: enable register groups alone
------------------------------------

The trial found nineteen enable register groups of 16 flops or more that
hold on at least 90% of the workload's cycles, all at the top. The patch
was extended in a worktree of commit ``03e93ab`` with gates on the largest
of them, each enabled by exactly the condition under which its group
loaded, and the top was built again on run 37's partition and measured as
in run 37.

.. list-table:: Gates on enable register groups (run 40)
   :header-rows: 1

   * - Group
     - Gates
     - Flops a gate
     - Enable
   * - ``u_boundary_veto`` store, entries c and c+16
     - 16
     - 26
     - ``first_row && column_select[c]``
   * - ``u_boundary_veto.late_entry``
     - 4
     - 28
     - first or second push into the entry
   * - ``u_boundary_veto`` held candidate
     - 4
     - 16
     - ``candidate[q]``
   * - ``u_result_buffer.queue_data``
     - 4
     - 32
     - push into the entry
   * - ``u_tracker.order``
     - 1
     - 160
     - ``open_event``
   * - ``u_tracker.released``
     - 1
     - 32
     - release, clear or soft reset
   * - ``u_tracker`` stream counts of bank b
     - 4
     - 24
     - marker of bank b or soft reset

The rest (16 and 17 flop registers with mixed enables) were left as they
were.

.. list-table:: Enable register gates (run 40) against run 37, mW
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 40
   * - Top without the partitions, power
     - 52.532
     - 48.085
   * - Sequential
     - 11.628
     - 8.395
   * - Clock
     - 7.897
     - 6.827
   * - Combinational
     - 1.575
     - 1.432

The 34 gates take 0.075 mW and save 4.45 mW, near the trial's upper bound
of 5.1 mW. Synthesis gave 12,301 cells against 13,335, with the same 3,407
registers. Sign-off's slack, electrical and clocks checks passed (setup
+1.570 ns, hold +0.093 ns); the worst enable of a new gate keeps 2.717 ns
of setup at ss and 0.506 ns of hold at ff. The bench passed on the patched
RTL, coverage stayed at 100% of lines and branches, and mutants reached
96.7% (29 of 30) and 95% of control (19 of 20). The survivors:

- ``boundary_veto.sv:47``, ``!soft_reset`` stuck at 1 in ``stage_valid``,
  the survivor of release 1.3, in logic the patch does not touch.
- ``bitmap_bank.sv:117``, ``u_bank2.port1_select_qq`` inverted. This is the
  trailing register of a bitmap bank's port 1 gate, whose loss the bench
  can't see, since port 1 only reads. The locked bench can't take a better
  test. The SRAM port clock-edge check counts that port's edges, so it is
  the test for this fault class; run 43 runs it on this mutant.

Equivalence of the placed and final netlists with the patched RTL was
proved by hand-written jobs (scan outputs left out), and a placed netlist
with one queue gate's enable tied high was found not equivalent. The
project's ``make equivalence`` target does not run on the top: its
reference has no SRAM views and it can't take off the ``scan_out`` bus.
Sign-off's own ``equiv`` check covers the top. Measure 4 is kept.

Run 41: sign-off of both levels and the project checks
------------------------------------------------------

Both levels were built with the patch of commit ``c960a7f`` at eight
threads. The partition came out as in run 37 (its sources did not change),
and the top with the 46 gates. The sign-off command ran with ``--record``
on the partition and then on the top, and the project's checks ran on
release 3.0's final netlists and layouts.

::

  SIGNOFF PASS ring_scorer_low_power: 29 passed; not applicable: macros, rebuilt, levels, faults, record
  figures: ... power_mw=10.953 period_ns=12.5 setup_slack_ns=2.3271 hold_slack_ns=0.089534 ...
  FAIL  drc    fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (828.56, 1177.08) in ring_finder
  FAIL  levels fail ring_scorer: build/signoff/ring_scorer_low_power/report.json says PASS, but changed since: ...
  figures: ... power_mw=91.898 period_ns=12.5 setup_slack_ns=1.5702 hold_slack_ns=0.092929 ...
  SIGNOFF FAIL ring_finder_low_power (not signed off): 29 passed; failed: drc, levels

The ``levels`` failure is the order of the runs: the partition's report was
written before the top's patched sources, which its bench reads. The DRC
fault is a hole of 0.131 um2 in met4 at the west edge of ``u_scorer0``. A
signal net (``net1381``) comes up to met5 through a via at (828.25,
1176.28), turns back through a met3 jog 1.2 um above it, and goes down
again 0.6 um to the east, so the via's landing, the two met4 wires and the
jog's via landings close a hole below the rule. The router does not see
the rule. The GDS merge now fills every hole on met2 to met5 below the
kit's least enclosed area outside the macros, which can only widen one
piece of metal, and stops if any shape stands inside such a hole. It
filled this one hole and nothing on release 1.0's top, whose GDS came out
byte for byte the same as run 35's; release 1.0's partition and top, built
again with every change to the common stage scripts, gave run 35's final
DEFs.

.. list-table:: Project checks on release 3.0's final netlists (run 41)
   :header-rows: 1

   * - Check
     - Result
   * - reset-x
     - 46 gate enables and 6 control outputs known after both resets, RTL
       and netlist
   * - scan-shift
     - 16 chains, 19,915 scan flops, longest 1,376, shifted intact
   * - sram-slack
     - 2.416 ns out of ``dout`` (``u_bank1`` ``dout1[21]``), 8.975 ns into
       the macros
   * - flat-timing
     - setup +1.732 ns (``func`` ss), hold +0.097 ns at ff; on the placed
       netlists +2.662 and +0.057 ns
   * - bist-netlist
     - 5,125 cycles, injected macro 2 reported
   * - floorplans
     - 12 SRAM clock pins each on its own gate within 7.370 um, placed and
       final
   * - handoff
     - 43 files; LEF outline and 212 pins equal to release 1.3's
   * - ring-hop
     - setup 31.1 ns at ss, hold 0.823 ns at ff
   * - ring-chain, spare-map, test-bypass
     - pass; 18 and 76 clusters
   * - port-edges
     - 12 SRAM ports clocked only in their selected cycles and one after
       each run (23,245 cycles)

Every check failed on its bad input, and ``make test-protected`` stopped on
a resized address driver. The grade's SRAM slack with the macros' late
derate at x2.65 (``make grade-sram-derate``, on the grade's final top and
sign-off SPEF): 1.115 ns out of ``dout`` at ``u_bank1`` ``dout1[25]``
against 1.253 ns at x2.25, 5.774 ns into the macros at both.

Run 43: the gated groups against release 1.3, and the surviving mutant
----------------------------------------------------------------------

A review of the specification's release 3.0 section (rows F6 to F12 of the
design review) found that nothing compared the gated register groups with
release 1.3's loads, since sign-off's equivalence compares release 3.0's
netlists with its own RTL, and that the surviving mutant had not been run
through the clock-edge check. Two targets now do both (commit ``b863525``,
with the Makefile of ``ef75909``):

::

  CHECK gated-groups PASS boundary_veto against release 1.3: equal, registers paired, in 2 s; ...;
    event_tracker against release 1.3: equal, ...; result_buffer against release 1.3: equal, registers paired, in 1 s; ...
  CHECK test-gated-groups PASS fails on tests/cases/gated_groups/released_gate_soft_reset.patch:
    event_tracker against release 1.3: not equivalent: the designs differ at clear_start in frame 6
  CHECK test-gated-groups PASS fails on tests/cases/gated_groups/late_entry_second_push.patch:
    boundary_veto against release 1.3: not equivalent: the designs differ at end_tag[2] in frame 12
  CHECK test-port-edges-mutant PASS fails on the RTL with u_bank2.port1_select_qq inverted:
    rtl: u_bank2.u_macro port 1: 22669 clock edges, 1368 expected

Each module of release 3.0 is synthesized alone and proved equal to release
1.3's module and to its own RTL, with registers paired by name, so each
group loads exactly when release 1.3's enable mux did. The proofs hold
``scan_en`` low and leave out glitches on clocks and resets. On the mutant
the bench still passes and the other eleven ports match; only ``u_bank2``
port 1 fails, clocked in its idle cycles.

The review's other findings are rows F6 to F12. F7 (a core reset inside an
access leaves a port's input registers selected) and F8 (the leaf copy
could take a gated leaf, which the final floorplan check would stop) are
open, with their fixes proposed for a later release. F11 (the simulator's
several-writers warning on ``u_tracker.passed``) is listed.

Run 42: release run
-------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit ``1298346`` beside the locked limits (8,060 s). It built
every level from the sources, the ECOs of releases 1.1 to 1.3, the trial
fix, the 100 MHz grade and release 3.0, and ran the sign-off command with
the release bars on all ten configurations:

::

  SIGNOFF PASS ring_scorer: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS ring_finder: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS ring_finder_eco1: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS ring_scorer_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS ring_finder_eco2: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS ring_finder_eco3: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS ring_scorer_100mhz: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS ring_finder_100mhz: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS ring_scorer_low_power: 30 passed; not applicable: macros, rebuilt, levels, faults
  SIGNOFF PASS ring_finder_low_power: 32 passed; not applicable: rebuilt, faults

``lock`` and ``record`` passed at every configuration. Release 3.0's
figures are run 41's to the last digit (power 91.8975 mW, setup +1.570172
ns, hold +0.092929 ns at the top; 10.953 mW, +2.327141 and +0.089534 ns at
the partition), since both levels' final DEFs are run 41's byte for byte.
The final DEFs of releases 1.0 to 2.0 equal run 35's byte for byte. The
trial passed its four checks, every project check passed on release 1.3,
on the grade and on release 3.0, and release 1.3's ECO failed on its four
bad inputs. After it:

- ``make handoff`` built the views of release 1.3, the grade and release
  3.0, and ``check-handoff``, ``check-handoff-grade`` and
  ``check-handoff-low-power`` passed.
- ``make test-checks``, ``test-checks-grade`` and ``test-checks-low-power``
  passed: every check failed on its bad input (24, 16 and 20 cases).
- ``make flat-timing-low-power-placed``: +2.662 ns setup, +0.057 ns hold on
  the placed netlists, every mode at both corners.
- ``make grade-sram-derate``: 1.115 ns out of ``dout`` at ``u_bank1``
  ``dout1[25]``, 5.774 ns into the macros, at x2.65.

The whole script took 8,542 s. The commits after ``1298346`` add the
documents, these records, the tool notes and the three targets of run 43,
which ``make signoff`` now also runs; they change no stage script, setting,
constraint or source, so no layout.
