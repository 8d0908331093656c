Ring finder core: specification and plan
========================================

The ring finder is the ring-finding core of a RICH detector trigger ASIC in
sky130 (sky130hd cells, OpenRAM macros). The chip carries two cores, one per
detector sector, between the link receivers and an output serializer. Hits of
one sector arrive as pixel addresses on four streams from the west, are set
into a 32 x 32 bitmap per event, and are scored as ring centres for each radius
by four copies of one hardened partition, each owning a 16 x 16 quadrant of
centres. Rings that survive a 3 x 3 veto leave on one stream to the east. A
register ring on its own 20 MHz clock loads masks and thresholds and runs
memory BIST.

What is seen at the ports and registers is specified in :doc:`interface`. This
document gives the structure, clocks, floorplan and the budgets derived from
them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Estimate before synthesis
     - ``cells`` ceiling
   * - top
     - ``ring_finder``
     - 1
     - 13,300 of its own
     - 14,000
     - 28,000
   * - partition
     - ``ring_scorer``
     - 4 (``u_scorer0`` to ``u_scorer3``)
     - 11,400
     - 15,000
     - 23,000

The sizing parameter is ``RADII`` in ``ring_finder_pkg``. It was planned at 8
and may be set from 6 to 10 after the first synthesis. Throughput does not
depend on it. The partition is instantiated with no parameter override, so
both levels read the same package. The first synthesis gave 9,583 cells at 8
radii and 11,338 at 10, both short of the estimate of 15,000, so ``RADII`` is
set to 10, the top of its range. The counts are recorded in the runs table.

The planned sizes are those of synthesis with ``RADII`` = 10, about 11,400
cells for the partition and 13,300 for the top (11,360 and 13,287 in run 13).
The statement of work's 15,000 and 14,000 were estimates made before any
synthesis. No logic was added to reach them, and none was removed. The
``cells`` setting of each level's limits file is a ceiling, not the plan. It
is 23,000 for the partition and 28,000 for the top, each about twice the
planned size, and the sign-off command's size check allows a synthesized
netlist of up to 1.5 times the setting.

Placed cells
~~~~~~~~~~~~

The placed count of a level is every standard cell of its routed database
except taps, decap and fill cells. It includes what the flow adds to the
synthesized netlist: the clock trees, the buffers of port, design, setup, hold
and antenna repair, the gates that timing repair maps afresh, tie cells,
antenna diodes, scan lockup latches and, at the top, the buffers ahead of the
SRAM address drivers. The split below was counted by ``make cell-kinds``
(``scripts/cell_kinds.tcl``) on the routed databases of run 13
(``build/ring_scorer/final.odb`` and ``build/ring_finder/final.odb``), each
against its level's synthesized netlist, and its totals are the placed counts
of that run.

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
     - Core (top and four partitions)
   * - logic from synthesis, with its own buffers and inverters
     - 7,093
     - 9,285
     - 37,657
   * - flops, every one a scan flop
     - 4,127
     - 3,378
     - 19,886
   * - clock gates
     - 114
     - 0
     - 456
   * - SRAM address drivers (inverters from synthesis, buffers from the
       floorplan)
     - 0
     - 400
     - 400
   * - clock-tree buffers and inverters
     - 450
     - 321
     - 2,121
   * - repair buffers and inverters
     - 1,016
     - 3,736
     - 7,800
   * - gates mapped by timing repair
     - 14
     - 289
     - 345
   * - scan lockup latches
     - 1
     - 1
     - 5
   * - tie cells
     - 0
     - 34
     - 34
   * - antenna diodes
     - 6
     - 97
     - 121
   * - placed count
     - 12,821
     - 17,541
     - 68,825
   * - taps, not in the placed count
     - 4,437
     - 23,901
     - 41,649
   * - decap cells, not in the placed count
     - 13,952
     - 127,260
     - 183,068
   * - fill cells, not in the placed count
     - 5,423
     - 10,001
     - 31,693

The statement of work's estimate of 74,000 placed cells is 14,000 + 4 x 15,000,
with each partition counted four times. The same sum of the synthesized counts
is 58,727 (13,287 + 4 x 11,360). Repair removes 426 of those cells, 26 in each
partition and 322 at the top, and the flow adds 10,524, 1,487 in each partition
and 4,576 at the top, which gives the placed count of 68,825.

Data flow
---------

.. list-table:: Top units, west to east
   :header-rows: 1

   * - Unit
     - Job
   * - ``hit_ingest``
     - one-word input register per stream at the west pins, crossbar to the
       four banks by row modulo 4
   * - ``bitmap_fill``
     - per bank, read-modify-write of one row on port 0 with forwarding
       between hits to the same row, clear of a scored slot, clear of the
       whole bank after a core reset
   * - ``event_tracker``
     - slot state of the 32 tags, closed bit per stream, hold rules,
       completion order
   * - ``row_scheduler``
     - bank reads on port 1, four-way select, broadcast register, row schedule
       paced by the scoring counter, admission
   * - ``boundary_veto``
     - veto across the quadrant boundaries, ring and end words
   * - ``result_buffer``
     - 1,024-entry FIFO in two macros interleaved by address bit 0, admission
       reservations, drain
   * - ``core_control``
     - node 0 registers and the BIST start check
   * - ``mbist_controller``
     - March C- on all six macros in parallel
   * - ``reg_ring_node``
     - one ring hop with its handshake into ``clk`` (top and every partition)

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Job
   * - ``row_store``
     - 12-row sliding store of the current event and 12-row preload store of
       the next, 27 columns each
   * - ``window_shifter``
     - 12 x 27 window loaded at each centre row, shifted one column a cycle
   * - ``mask_bank``
     - ``RADII`` masks of 144 bits and thresholds behind clock gates, the
       partition's register decode
   * - ``radius_scorer``
     - one per radius, AND with the mask and a 144-input popcount over three
       register stages
   * - ``best_radius``
     - threshold and highest score, ties to the lower index
   * - ``peak_veto``
     - 3 x 3 veto inside the quadrant with line buffers of two centre rows

Row path
~~~~~~~~

The path from a bitmap read to the partition's row store is fixed at four
cycles and has no stall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - T0
     - bank macro
     - port 1 address latched (from the read-address register in the wrapper)
   * - T1
     - bank wrapper
     - read data captured beside the ``dout1`` pins
   * - T2
     - cluster centre channel
     - four-way bank select and broadcast register
   * - T3
     - each partition, at its pins
     - row input register
   * - T4
     - each partition
     - row store written

During centre row k of an event the scheduler sends global rows k + 6 and
k + 22 (those up to 31), and the next event's 18 preload rows (0 to 5 and 10
to 21). That is 43 rows an event against 256 cycles, so one row broadcast a
cycle leaves the bus mostly idle. A preload flag on the broadcast tells the
partitions which store a row belongs to, because the next event can carry the
same tag as the one being scored.

Events and slots
~~~~~~~~~~~~~~~~

An event's last word travels through every bank's fill pipeline as a marker
behind the stream's hits, and the event is complete only when the markers of
all four streams have passed the write stage of all four banks. A bank's port
1 therefore never reads a row that port 0 is still writing. Complete events
are admitted in completion order when the ring buffer has 257 entries free
beyond the unwritten part of the reservations of admitted events (256 rings
and one end word each), so the partitions never stall.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 12.5 ns (80 MHz), 40 ns in scan shift
     - core clock
   * - ``reg_ring_clk``
     - 50 ns (20 MHz)
     - asynchronous to ``clk``, in phase with it at 40 ns in scan shift

Both resets are asserted asynchronously and released through a two-flop
synchronizer at the top, which test mode bypasses. The partitions get the
released resets and use them synchronously. The effect of each reset alone is
given in :doc:`interface`. Every crossing between the two clocks is a
request/acknowledge handshake through two-flop synchronizers, and the data held
by the handshake is bounded by one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC name
     - ``clk``
     - Held by case analysis
   * - functional
     - ``func``
     - 12.5 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - scan shift
     - ``scan_shift``
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - scan capture
     - ``scan_capture``
     - 12.5 ns
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - memory BIST
     - ``mbist``
     - 12.5 ns
     - ``test_mode`` = 0, ``scan_en`` = 0

The partition has ``func``, ``scan_shift`` and ``scan_capture``. In
``scan_capture`` ``reg_ring_clk`` keeps its 50 ns and stays asynchronous to
``clk``. In ``scan_shift`` both clocks run at 40 ns in phase, and a chain
changes domain only through a lockup latch.

Timing is signed off for setup at ss 1.60 V 100 C with maximum RC and 5% OCV,
and for hold at ss and at ff 1.95 V -40 C with minimum RC. Setup uncertainty is
0.4 ns and hold uncertainty 50 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Copies
     - Port 0 (read-write)
     - Port 1 (read)
   * - bitmap banks 0 to 3
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - fill, clear, BIST
     - scoring reads, BIST
   * - ring buffer banks 0 and 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - result writes, BIST
     - drain reads, BIST

Bank b holds the rows with row modulo 4 equal to b, at address {tag, row / 4}.
Every macro stands in a wrapper with its input registers, the BIST collar
(input muxes, compare on the registered read data), the read-capture flops and
the scan bypass. ``wmask0`` is tied high.

Each address pin carries a slew limit of 0.04 ns, which the macros state from
10 to 90% of the swing. In the cells' 20 to 80% terms that is 0.030 ns. The
pin and its wire load the driver with 10 to 11 fF. At ss the strongest
inverter of the kit for a rising and a falling edge, ``clkinv_16``, gives
0.028 ns into that load from an input of 0.055 ns, and 0.031 ns from 0.08 ns,
so its input must be kept near 0.05 ns. Its own input is about 38 fF, which a
second ``clkinv_16`` drives in 0.055 ns from 0.08 ns. Each pin therefore has
a chain of three inverters (``clkinv_8``, ``clkinv_16``, ``clkinv_16``) fed by
a register that holds the complement, with a ``buf_12`` ahead of the chain.
The final stage is fixed within 15 um of its pin, and each earlier stage
beside the input it drives.

The macros have a typical Liberty view only. We derate it by the kit's own
ratios of slow and fast cells to typical ones: late x2.1 and early x0.9 at the
slow corner, late x1.1 and early x0.6 at the fast corner, and 10% each way at
typical. The 32 x 256 macro's 100 C view shows a 13-fold step that no cell of
the kit shows. We treat it as a characterization fault and carry it as a
risk. Every figure that rests on the macro views is an estimate.

Read data leaves the macro after the falling edge. With the x2.1 derate it
arrives at about 7.0 ns, against about 11.6 ns required at the capture flop
beside the pins, which sits within 50 um behind only the scan-bypass mux. Every
functional macro path must keep 0.5 ns of setup slack in ``func``.

Budgets
-------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is derived from the synthesized netlist at 50% utilization, with
every flop counted at the area of its scan twin. The 11,360 cells of the last
synthesis need 171,080 um2, about 15 um2 a cell because 36% of them are flops,
so the core needs 342,160 um2. We make it twice as tall as wide so that two
partitions and a 40 um channel match the height of the bank column (four
macros of 397.5 um and their channels, about 1.7 mm). On the site grid the
core is 414.0 x 826.9 um (342,328 um2) and the die 423.2 x 837.8 um. The
floorplan check reads 51.6% with taps, and the routed layout 54.9% with the
cells that the flow adds. The estimate of 15,000 cells at about 12 um2 a cell
had given about 420 x 860 um.

Die
~~~

The three columns give the width: the bank column (480 um and its channels),
the cluster (two partitions of about 420 um and a 40 um channel), and the
ring-buffer column (683 um, the 60 um strip east of it and the drain channel),
with room for the capture strip and the east logic. That is about 2.45 mm by
1.9 mm. The north-east keep-out is a square of one fifth of the core width,
about 490 um, above the ring-buffer macros.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Partition's share
   * - row broadcast register to partition input register
     - 6.0 ns (input delay)
     - 6.1 ns less setup
   * - partition output register to ``boundary_veto``
     - 6.0 ns (output delay)
     - 6.1 ns less clock-to-output
   * - ring hop (``reg_ring_clk``)
     - 20 ns
     - 29.6 ns

The top's share covers its clock-to-output and the wire from the cluster
centre to each partition's pins on its inner edge. Both sides are register to pin,
so 0.4 ns of uncertainty leaves 6.1 ns inside the partition, which holds only a
buffer and a wire to the input register.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 2.0% for the top and
1.0% for a partition, because a partition's own drop adds to the drop of the
top's grid at its power pins. Each level's limits file carries its share
(``ir_drop_pct``), and the sign-off command's ``ir`` check holds that level's
drop on each supply net to it. Each macro is taken at 5 mW.

Floorplan
---------

The die is laid out in three columns that follow the data from west to east.

* West column. Hit pins and ``hit_ingest`` along the west edge. The four banks
  are stacked as two mirrored pairs, from the south R0, MX, R0, MX. Each pair
  faces its port 1 edges into a shared read channel where the read-capture
  flops and BIST compare sit, and its port 0 edges into the fill channels.
* Centre column. A capture and select strip, then the four partitions in a
  2 x 2 grid with 40 um channels. They are placed SW R0, SE MY, NW MX and
  NE R180, so the local east edge of the one abstract, where all its signal
  pins sit, faces the vertical cluster channel in every placement, and its
  north-east corner faces the cluster centre. The broadcast register, the
  partition clock feed and the ring hops sit in the centre channels.
* East column. The two ring-buffer macros, R0 at the south and MX above it,
  with their ``dout1`` edges facing a shared channel level with the ring-stream
  pins. A 60 um strip east of them holds the read-address registers, drivers
  and the output stage, and a 40 um strip under the lower macro carries its
  port 0 data. ``boundary_veto``, the result writes, ``mbist_controller`` and
  the top ring node fill the area between the macros and the keep-out.
* Keep-out. Placement blockage and routing blockage on met1 to met3 over the
  north-east square. Only met4 and met5 cross it.

The partitions route on met1 to met4, with met1 rails and vertical met4 straps
as their power pins. The top routes on met1 to met5, crosses the partitions
on met5 only, adds met4 and horizontal met5 straps, and is fed at the met5
strap ends on the west and east edges.

The partition's signal pins are spread over the whole east edge, clocks,
resets and the row broadcast nearest the north-east corner, then the results,
the ring link and the scan ports. The plan first kept them within 150 um of
the corner, on the north and east edges. The top's routes then crowded the
horizontal channel, which met5 cannot leave northward or southward over a
partition, and long nets detoured round the cluster with up to 3 ns of slew
(``runs/06_top_reroute.rst``). Spread along the vertical channel, each net
climbs to met5 at its own height and crosses a partition straight to the
logic west or east of the cluster.

Test
----

Sixteen scan chains of at most 1,500 flops: three in each partition
(``scan_in[4q+2:4q]`` to partition q) and four in the top. Flops are swapped
for scan flops after the floorplan and stitched by location after the first
global placement. In test mode every read-capture flop loads the registered
write data of its own macro, so no macro output reaches a capture flop, and the
macros' chip selects are held off. Clock gates take ``scan_en`` on their test
enable.

March C- runs on every macro, reading both ports at each read step. The
512-word macros set its length at about 5,200 cycles with all six in parallel,
against 12,000 allowed. The controller reports done, fail and a failing-macro
mask over the ring.

Verification
------------

The reference model is untimed SystemVerilog written from :doc:`interface`,
and the self-checking testbench uses it as its scoreboard. Its runs are a
sustained workload, random traffic with back-pressure, each reset alone in
mid-traffic with an access in the first cycle after it ends, register-ring
loads, readback and errors, BIST with and without an injected fault and with
``test_mode`` set, and a directed case for each design-review finding
(:doc:`design_review`). The workload prints ``FIGURE cycles_per_event``, which
must not exceed 256, and the BIST run prints ``FIGURE bist_cycles``, which
must not exceed 12,000.

The run ``core_reset_sweep`` checks the answers to requests cut by a short
core reset. Reads go to two partition nodes and writes to the other two, all
posted at the same ring edge, and a core reset of two ``clk`` cycles falls at
one ``clk`` offset from that edge, from 8 cycles before it to 16 after. A
request whose acknowledge rose before the reset must read done. The bench
times the first ``RESULT`` read that shows done in a run without a reset. The
acknowledge passes two synchronizer flops and the ``RESULT`` register before
that read, so it rose at least three ring cycles earlier, and every reset that
falls later than that must leave the request done. After each reset the
registers read zero and the nodes take requests again, and events are scored
after the last one.

Mutants that survive the bench:

* In the partition, bit 1 of the ring node's settle counter inverted. The
  mutant counts 0, 3, 2 after a ring reset where the design counts 0, 1, 2,
  and the node compares the count with 2 alone, so no output differs from
  any reset state. The sign-off command's proof did not finish in its time.
* At the top, the boundary veto's input stage ignoring the soft reset at the
  end of BIST. BIST starts only with the core empty and idle, so no centre
  word is valid when the pulse comes, and no port shows the difference.
* At the top, a bit of a test-mode bypass stuck at 0. None was drawn, but no
  run would catch one. The bench checks the bypass only on the zero
  background of the last March element, and no other path brings the bypass
  data to a port in a cycle that the bench can predict (:doc:`test`, section
  "Memory BIST").

The core reset clearing a raised acknowledge in the ring node of
``u_scorer0``, where the design keeps it, survived the other runs. The mutant
drops the acknowledge before the node has taken the outcome into ``RESULT``,
and the request is then acknowledged again as refused. A read or write whose
acknowledge rose up to two ring cycles before a core reset therefore reads
refused instead of done. The run ``core_reset_sweep`` kills it.

Bit 7 of the port 0 test-mode bypass of ``u_bank3`` stuck at 1 survived the
functional runs, which never set ``test_mode``. The run ``bist_fault`` now
catches it. It runs BIST three more times, first with ``test_mode`` set
throughout, where every macro must fail, and then twice with ``test_mode`` set
in the last March element only, where every capture flop of the six macros
must load the zero write data and the fail mask must equal ``BIST_INJECT``.
The run fails with that bit forced to 1 in all four banks, and with bit 29 of
the port 1 bypass forced to 1 in both ring-buffer banks. The sign-off
command's mutant check reports the drawn mutant caught by ``bist_fault``.

RTL freeze
----------

The RTL is frozen at commit ``bf792de``. Its last changes before the freeze
were the ring nodes' answers around resets, the sizing to ten radii, and the
removal of a lockstep assertion that fired in gate-level runs from a random
start. After the freeze, an RTL change needs a reason from a sign-off report,
a review finding or a failing test, named in its commit.

Release 1.1: two cores on one register ring
--------------------------------------------

The chip has one register-ring host port for its two cores, so release 1.1
lets cores share a ring (:doc:`interface`, section "Release 1.1: cores on one
ring"). Only the top's own logic changes. The partitions keep their release
1.0 sources, netlist, abstract and GDS, since a frame for node 7 already
passes them unchanged.

The change sits at the two ends of the top's part of the ring:

* At the ring input, a frame whose ``core`` field (bits 3:2) is not zero has
  its node field (bits 30:28) forced to 7 before the top node sees it. An OR of
  the two ``core`` bits drives the three forcing gates.
* A side register of five 3-bit stages on ``reg_ring_clk`` carries the
  original node field beside the frame, one stage per node hop. Its first
  stage is cleared by the released ring reset, as the top node is. The other
  four are cleared with the output register, so nothing that the output
  register reads changes between edges when the reset is asserted (a clear
  of the last stage just before an edge would otherwise reach the output
  register while its own reset waits for the edge). The first stage feeds the
  second only at the next edge, and the first frame after the release is
  taken by the top node and the first stage at the same edge.
* At the ring output register, the node field is taken from the last side
  stage when the arriving ``core`` field is not zero, and ``core`` is
  decremented by one, in every cycle.
* The output register's reset comes from a new ``reg_ring_clk`` flop that
  samples the released ring reset, so its assertion follows a clock edge and
  the outputs change only just after an edge. The flop is a third stage
  behind the ring reset synchronizer, so it sees the reset's assertion as the
  top node's synchronous reset does, and its release reaches the output
  register and the later side stages one cycle after the top node's, in time
  for the first frame, which reaches the second side stage one cycle after
  the top node takes it. Release 1.0 cleared this
  register with the released reset itself, at any point of the cycle, so the
  next core could capture a frame with some of its 33 bits cleared. In test
  mode a multiplexer takes the reset from the synchronizer's output, which is
  then the pin, as the synchronizers' bypass does, so a shift never toggles a
  reset.

That is 16 flops and about a dozen gates, with no new port. The 16 flops are
scan flops on top chain 15, among its ``reg_ring_clk`` flops at the scan-out
end, so the chain needs no new lockup latch and grows from 845 to 861 flops,
against the limit of 1,500.

The new paths are short: the forcing gates add two gate levels on the ring
input at 50 ns with a 20 ns budget, the output multiplexers one gate ahead of
the output register, and the side register runs from stage to stage beside the
nodes. The new flop's path to the output register's clear pins is held by the
recovery and removal checks of sign-off at ss and ff. The timer does not
follow clear arcs to outputs by default, so the project's flat timing check
times the path on from the clear pins through the output register to
``reg_ring_out_*`` with those arcs enabled, against the 20 ns output budget.
The hop between two cores is a chip-level path, and :doc:`integration` gives
its budget.

ECO
~~~

Release 1.1 is a functional ECO on release 1.0's routed top. The released
RTL and flow scripts stay as they are, so ``make`` still builds release 1.0.
The RTL and testbench changes are a patch in ``eco/`` that ``make`` applies to
a copy of the released sources, and the patched RTL is synthesized on its own
as the reference for equivalence. A script on the released final database
then:

#. finds the ring input, the top node's inputs, the last partition's ring
   outputs, the output register, the released ring reset, the ``reg_ring_clk``
   leaf nets and chain 15 by query,
#. adds the new flops and gates with their register names from the patched
   RTL, and rewires the changed pins,
#. places the new cells in free sites beside their pins, with every
   released cell locked. The top's free area is filled with decap and fill
   cells, so those within a small window round each new cell are removed and
   filled again at the end,
#. hooks the new flops to the nearest leaf nets of the ``reg_ring_clk`` tree
   and links them into chain 15,
#. repairs setup, hold, slew and capacitance on the new nets only, with every
   released cell and net marked dont-touch,
#. routes only the nets whose pins changed, inserts fill again, and writes
   the final database, netlist and GDS.

The ECO has its own sign-off configuration, ``signoff/ring_finder_eco1.toml``.
It includes the locked limits of ``ring_finder`` unchanged, takes the
patched RTL and its synthesis, and adds a ``[frozen]`` table against release
1.0's final top layout, which keeps ports, pins, pin order, outline and
placement, with goals on the cells added and the nets rerouted. Equivalence,
the chain and BIST map, flat timing across both levels, the scan shift check
and the BIST netlist check run on the ECO's netlist, and so does the
four-state reset check, since the output register is now cleared only at the
first ``reg_ring_clk`` edge under reset.

Release 1.1 runs
~~~~~~~~~~~~~~~~

The sign-off command's testbench takes the design once, so its release 1.1
runs chain the core under test, first and then second, to a second core that
the testbench models from :doc:`interface`, and check every frame at the hop
between the cores and at the host. ``chain`` writes and reads every node of
both cores, with ``RESULT`` and refusals on each, refused requests sent again
with their original ``core``, frames for nodes 5 to 7 and with ``core`` past
the last core, and frames back to back in every cycle. ``chain_reset``
asserts the first core's ring reset at six offsets within one
``reg_ring_clk`` period during back-to-back writes for the second, where every
frame that reaches the second core must be whole or absent, and then resets
each domain of each core alone in mid-traffic with an access to either core
in the first cycle after the reset ends. ``chain_bist`` runs BIST on one core
while the other scores, and reads both results back over the ring. A monitor
fails any change of ``reg_ring_out_*`` away from a ``reg_ring_clk`` edge
outside test mode. Release 1.0's runs expect ``core`` = 3 on return, and
three pairs of them share a run (``bist+bist_fault``, ``rings+last_word``,
``backpressure+mask_change``) to stay within the command's twelve.

The project check ``ring-chain`` runs two real cores on one ring, both from
the patched RTL and then both from the ECO's netlists, against a model of the
ring written from :doc:`interface`, with the same kinds of frames, resets and
BIST. It fails on release 1.0's RTL, where the second core answers again the
frames that the first has answered.

Zero-delay simulation cannot show the hazard of finding E6 (a side stage
cleared between edges), since the corrupted value is cleared at the edge that
captures it. A clear of the later side stages straight from the ring reset
passed every run of the sign-off command's testbench. The design avoids it by structure, and no
check would catch its return.

Release 1.2: spare cells in the base layers
-------------------------------------------

Releases 1.0 and 1.1 have no spare cells, so any fix after the base masks are
made would need a new full mask set. Release 1.2 revises the base layers of
both levels to add clusters of spare cells, so that later fixes can be
metal-only. Function, RTL, ports, pins and outlines stay as in release 1.1, and
every released cell keeps its place, size and name. The partition's release
1.2 starts from release 1.0's routed partition, and the top's from release
1.1's routed top, which then takes release 1.2's partition.

Clusters
~~~~~~~~

Each cluster holds 16 cells, about 58 um of row and 156 um2:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``flop``
     - ``sdfrtp_1``
     - 2
     - a register with a clear, or with an enable through its scan input
   * - ``mux``
     - ``mux2_2``
     - 1
     - a select or an enable
   * - ``nand``, ``nor``
     - ``nand2_2``, ``nor2_2``
     - 2 each
     - two-input gates
   * - ``aoi``, ``oai``
     - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``xnor``
     - ``xnor2_2``
     - 1
     - a compare bit
   * - ``inv``
     - ``inv_2``
     - 2
     - an inversion
   * - ``buf``
     - ``buf_4``
     - 1
     - one buffered longer net
   * - ``diode``
     - ``diode_2``
     - 2
     - antenna diodes for a fix's new wires, which a metal-only change
       cannot add
   * - ``tie``
     - ``conb_1``
     - 1
     - the cluster's own tie

A cell is named ``spare_<row>_<col>_<kind><n>`` from its cluster's place on
the grid (row from the south, column from the west, both from 0) and its count
within the kind, for example ``spare_3_1_nand1``, so that a later ECO finds it
by query. Every spare input is tied low by the net ``spare_<row>_<col>_low``
from the cluster's ``conb_1``, including each flop's ``D``, ``SCD``, ``SCE``
and ``RESET_B``. A spare flop is therefore held in reset with ``Q`` at 0, and a
four-state simulation sees no unknown. Outputs, the tie's ``HI`` and the
diodes' pins are left open.

Clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

A flop with a tied clock pin is an unclocked register to the timer. Each spare
flop's ``CLK`` therefore joins a leaf net of an ungated tree of ``clk`` or
``reg_ring_clk``, one reached from the clock port through clock buffers and
inverters alone. A leaf behind a clock gate, such as those of the mask and
threshold registers, is never used, since its clock stops during scoring and a
fix that used the flop on the score path would fail. At the top, 21 spare
flops in the centre channels, where the register ring passes between the
partitions, take ``reg_ring_clk`` leaves because those are the nearest, and in
the partition all 36 take ``clk``. The spare flops are on no scan chain. Their scan enable and scan data are tied low, and
the scan shift check lists them by name as flops that it does not shift.

A spare flop loads its leaf, and sign-off bounds the clock slew at register
pins at 150 ps at the typical corner. In the first trial (run 18) a spare flop
raised its leaf's slew at typical by 7 to 9 ps when it stood a few um from the
leaf's registers, and by about 0.6 ps for each um farther behind a drive-4
buffer, twice that behind a drive-2 one. A released leaf at 129 ps with a
flop 54 um away reached 167 ps. The ECO therefore reads the released layout's
typical parasitics, and a flop may join a leaf only where the released slew,
10 ps and the distance at that rate stay under 140 ps.

Flops are then matched to leaves so that the farthest one is as near as
possible. A leaf takes one spare flop where every flop then finds a leaf within
120 um of the leaf's registers. Where not, a leaf whose released slew is at
most 110 ps may take up to three, and as few leaves as possible take more than
one. One flop a leaf fails that bound on both levels, since the near leaves of
many clusters are gated or too slow. In the partition (run 18) 34 leaves take one
spare flop and one takes two, and no spare flop is more than 99 um from a
register on its leaf. The top has only 175 ungated leaves for its 140 spare
flops. There 89 leaves take one, 15 take two and 7 take three, and no spare
flop is more than 116 um from a register on its leaf. With at most two a leaf,
some top flops would have had to reach 430 um, and in a trial with one a leaf
such a long extension on a ``reg_ring_clk`` leaf of the top node cost 0.117 ns
of hold in scan shift at ff.

Density and placement
~~~~~~~~~~~~~~~~~~~~~

Clusters stand on a grid of squares of at most 150 um over each level's core,
one in each square that holds registers. The partition's core of 414 x 827 um
has 3 x 6 squares of 138 um, all holding registers, so 18 clusters (288 cells,
2% of its placed cells) in each of the four instances. The top's core has 18 x
13 squares of 144 um, of which 70 hold registers, so 70 clusters (1,120
cells). No cluster lies over a macro, a partition or the keep-out, since their
areas have no free sites.

Each cluster is aimed at the point of least Manhattan distance to the
farthest register in its square. The plan costed a fix that reaches the
farthest register and comes back at about 0.6 ns at ss with OCV (0.2 ns for
the released driver's extra 150 um, 0.1 ns for a spare gate, 0.29 ns for a
``buf_4`` driving 150 um back). The trial fix below measured 0.97 ns for the
way out alone, since the released ``sdfxtp_1`` driving 165 um reaches the
spare gate with a slow edge, so only a path with about 1.5 ns of slack can
take such a detour without other changes. Every released register must be
within 150 um of the centre of a cluster's cells. The ECO fails otherwise, and the farthest is 146.8
um in the partition and 135.6 um at the top (run 18). The bound is kept for the
centre, not for each kind of cell. The spare flops need the widest free runs
clear of released met1, and some stand up to 64 um from their cluster's
centre in the partition and 68 um at the top, so a fix that needs a spare flop
may reach farther than 150 um.

.. figure:: figures/ring_scorer_eco2_spares.png
   :width: 300
   :alt: The partition's routed layout with its 18 spare clusters marked

   The partition of release 1.2 with its spare cells in yellow (run 19). The
   flops, the widest spares, stand up to 64 um from their cluster's centre,
   where the released met1 left them room.

A spare is placed only on sites that hold fill or decap, and never where a
released signal wire or via on met1 comes within the met1 spacing rule of the
cell's own met1 shapes. ``sdfrtp_1`` and ``xnor2_2`` have met1 inside, and a
released wire on their tracks would short to them, while the other cells have
met1 only in their rails. A released wire may still pass on the next track. A
clearance of one whole track was tried first, but then most partition flops
found no site within 150 um of their squares' centres. The ECO counts the
candidate places that it rejects (558 in the partition, 3,239 at the top in
run 18) and takes the next free site. The tie cell keeps one free site on
each side (rule npc.2). The sites are chosen by the script itself, so no
released cell is moved, and the legality check runs after the fill and decap
under the spares are removed. Fill comes back round the spares before routing.

Routing and timing
~~~~~~~~~~~~~~~~~~

The new tie nets are routed, and each leaf net that gained a spare flop keeps
its released wires while the router adds the branch to the new pin, so the
released clock routes stay in place. The router also rewires neighbouring nets
where its first wires conflict, so released nets may be rerouted, but no
released net changes its pins. The ECO adds no diode and runs no repair,
since the goals allow no cell besides the spares, and it stops on any router or
antenna violation. Before the layout is written, the final stage extracts it, and every
register of the level is timed in every mode at ss and at ff, each in a session
of its own with the mode's constraints, and the clock slew at register pins is
held to 150 ps at typical. The GDS is written only when all pass.

The partition's ECO gives a new partition netlist, SPEF, GDS and Liberty
views. Its LEF is unchanged, since pins, outline and obstructions are, and the
make target compares the new abstract with release 1.0's byte for byte.

ECO and sign-off
~~~~~~~~~~~~~~~~

The ECO is ``flow/common/spares.tcl``, run by ``make eco2`` on each level's
released final database (``flow/eco2.mk``). Both levels have their own
sign-off configuration, ``signoff/ring_scorer_eco2.toml`` and
``signoff/ring_finder_eco2.toml``, which include the locked limits of their
level unchanged. The partition's takes release 1.0's RTL and synthesis, and
the top's release 1.1's. Each ``[frozen]`` table starts from the level's
released final layout and keeps ports, pins, pin order, outline, placement and
logic, with the spare cells (``spare*``) excepted because they are the change.
The goals hold ``cells_added`` to the spare count of the built map as the
frozen check counts it. That check counts neither fill nor diodes as added
cells, so the partition's 288 spares count as 252 and the top's 1,120 as 980.
``nets_rerouted`` is bounded by a figure derived from the measured trial (run
18).

Equivalence holds against the released RTL, since the spares reach no
compared point. Power rises only by the spare flops' clock pins, about 5 uW
each at 80 MHz. On the workload in sign-off (run 18) it rose by 0.19 mW a
partition, 0.77 mW for the four, and by 0.68 mW more for the top's 140.

Trial fix
~~~~~~~~~

Before release 1.2 is released, a trial of a metal-only fix on a copy of the
partition's database (``make LEVEL=ring_scorer eco2-trial``) takes the
register farthest from its cluster through a spare ``nand2_2``, whose other
input moves to the tie cell's ``HI``, and the spare ``buf_4`` to a spare
flop's ``D``. Only pins are rewired and only the changed nets are routed. A
net that breaks the antenna rule would take one of the cluster's diodes, and
the script stops if any cell changes. The trial is judged by the sign-off
command's ``frozen`` check with ``base_layers`` against release 1.2's
partition, and by its ``antenna``, ``routing`` and ``drc`` checks, which
``make signoff`` runs on it.

In run 18 the register was ``u_mask_bank.g_radius[7].g_word[2].word[9]``,
146.8 um from its cluster's centre. The fix added 202 um of wire on five nets,
needed no diode, and passed all four checks with no cell added, removed,
moved or resized. From the register's clock pin to the spare flop's ``D`` it
took 1.815 ns at ss, of which 0.97 ns is the detour against the register's
own clock to output. The register's released paths lost 0.54 ns of setup at
ss, to 5.875 ns, and gained hold at ff.

Release 1.3: a metal-only status bit
------------------------------------

The change
~~~~~~~~~~

Release 1.3 adds ``STATUS`` bit 12, ``ring_wait``, which tells the host that
scoring stood idle because the ring stream was held off and the ring buffer
had no room for the next event: dead time that the experiment must account
for. The Interface specification, section "Release 1.3: ring wait flag",
defines it. In RTL terms the set term is
``!scoring && !next_valid && complete_valid && !admit_block && !admit_room``
in ``row_scheduler``, and the flag's next state is the set term, or the flag
and not the clear, where the clear is an accepted ``CONTROL`` write with
``bist_start`` clear (``control_write && !start_request`` in
``core_control``, where ``control_write`` is already false for a write that
the core refuses). The flag is reset by the core's synchronized reset of
``core_control`` only.

The RTL change is ``eco/ring_finder_eco3_rtl.patch``, applied after release
1.1's patches: ``row_scheduler`` gains an output for the wait condition,
``core_control`` a register for the flag and bit 12 of ``STATUS``, and
``ring_finder`` the wiring. ``eco/ring_finder_eco3_tb.patch`` adds the bench
runs of the Test document and the reference model's bit.

Metal-only method
~~~~~~~~~~~~~~~~~

The layout change is ``flow/ring_finder_eco3/``, run by ``make eco3`` on
release 1.2's final top. Every cell of the top, fill and decap included,
keeps its master, place, orientation and name, the partitions are release
1.2's, and ports, pins and outline stay. Only pins are rewired to spare cells
of release 1.2's clusters, and only wires and vias change:

* The flag register is a spare ``sdfrtp_1`` of a cluster between the
  scheduler's admission logic and ``core_control``'s response register. Its
  ``RESET_B`` moves from the tie to the synchronized core reset net of
  ``core_control``, its ``CLK`` stays on the ungated ``clk`` leaf that
  release 1.2 gave it, and its ``D`` takes the next-state function from
  spare gates. The reset net is the one that drives ``RESET_B`` of
  ``core_control``'s own registers, found by query from those pins: it is
  taken after the test-mode bypass of the reset synchronizer, so no scan
  flop drives it in shift. The flop keeps its spare name, and equivalence
  pairs it with the RTL's ``ring_wait`` register by its function.
* The set and clear terms are taken from released nets where synthesis left
  them, found by query from the registers and ports of their RTL names, and
  built from spare gates where it merged them into larger cells. Bit 12 of
  the ``STATUS`` read joins the released read path in front of
  ``response_data[12]`` through spare gates, cutting one released connection.
  The function at every cut is shown by equivalence of the whole ECO netlist
  against the patched RTL.
* The flag register joins a top scan chain of ``clk`` flops: the chain is cut
  between two flops near the spare flop, the spare's scan data input takes
  the first flop's output, its output feeds the second flop's scan data
  input, and its scan enable moves from the tie to the scan enable net. That
  chain grows by one flop, and the chain and BIST map and the scan shift
  check follow the ECO's netlist. If shift hold at ff could not be met with
  spare buffers, the register would stay off the chains, and the scan check
  and the Test document would list it with that reason.
* The changed nets are routed, with the released wires kept where the router
  allows. The router may reroute released nets, which keep their pins, up to
  the bound on ``nets_rerouted``. Every net of the top is checked for
  antennas after routing. A failing ratio is mended by a layer jump near the
  gate first and by an open ``diode_2`` of any cluster within reach of the
  failing gate second, never by a new diode. A released net that fails gets
  its released route back; where that route would conflict with a new wire,
  the released route is kept and the new net is routed round it. If neither
  mends the ratio, the ECO stops and names the net: that is a failed run, not
  a waiver.
* Before the layout is written, every flop of the top is timed in every mode
  at ss and ff on the new routes, and the clock slew at typical is held to
  the specification's 150 ps, as in release 1.2.

Every signal pin of the kit's cells is on ``li1``, and release 1.2 left the
spares' outputs and diode pins open, so the change needs new ``mcon`` cuts as
well as metal and vias. A metal-only release of this core therefore replaces
the ``mcon``, ``met1`` to ``met5`` and ``via`` to ``via4`` masks, and ``li1``
and every layer below it stay as released. A layer-by-layer comparison of the
two releases' top GDS, every layer and datatype of the whole layout with the
partitions and SRAMs in it, lists each layer that differs with the count of
differing shapes. It fails if any layer outside ``mcon``, ``met1`` to
``met5`` and ``via`` to ``via4`` (with their pin and label datatypes)
differs, so a change to ``li1`` or below is a failure, and it was seen to
fail on a copy with one cell moved. Its result stands in the integration
notes.

The spare cells keep their names, since only wires change. The ECO writes the
list of the spares it used with the role of each. The scan check and the
spare-cell map accept exactly the listed cells off their tie nets or on a
chain, so an unlisted spare still fails them.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``signoff/ring_finder_eco3.toml`` includes the top's locked limits unchanged,
names release 1.2's partition, and compares ``equiv`` and ``rtl`` against
the patched RTL (release 1.1's patches and release 1.3's). Its ``[frozen]``
table starts from release 1.2's final top and keeps ``base_layers``, ports,
pins, pin order and outline, with no ``except``. The goals hold
``cells_added`` at 0 and bound ``nets_rerouted`` by 1.5 times the count of a
measured trial, which the run record derives. The partitions keep
``ring_scorer_eco2`` as their sign-off.

Release 1.3's views are the top's GDS, LEF, netlist, SPEF per corner,
Liberty per corner and SDC per mode and corner, with release 1.2's partition
views. The LEF is written from release 1.3's database and compared with
release 1.2's, since rewiring a port's net changes its antenna figures. If it
differs, the new LEF is handed off and the integration notes name the
change. The spare-cell map marks the spares that the change used and what
each does.

As built
~~~~~~~~

The ECO on release 1.2's top (runs 22 to 24, :doc:`../runs/13_release_1_3`)
uses twelve spare cells of clusters 6_5 and 5_5: ``spare_6_5_flop0`` as the
flag register, six gates of cluster 6_5 for the set term, two for the held
flag, its ``mux2_2`` for the next state, its tie's ``HI`` for a constant 1,
and the ``mux2_2`` of cluster 5_5 for bit 12 of the ``STATUS`` read. Every
term was found as a released net, so no spare rebuilds a merged gate. Two
released connections are cut: ``u_control.response_data[12]``'s ``D`` and the
scan input of ``u_control.quiesce``, since the flag joins chain 11 between
``u_control.state[1]`` and ``u_control.quiesce`` on the same ``clk`` leaf
(844 to 845 flops). No diode was needed, no antenna ratio failed, and shift
hold at ff met without a spare buffer. The router gave new wires to the 27
nets whose pins changed and to two released neighbours.

.. figure:: figures/ring_finder_eco3_change.png
   :width: 50%

   Release 1.3's change on the top (run 24): the used spares of clusters 6_5
   and 5_5 in magenta, the other spares in yellow, the new nets in cyan, the
   released nets with new pins in orange and the two rerouted released nets
   in white, with cluster 6_5 three times larger in the inset.

Release 2.0: the 100 MHz grade
------------------------------

Release 2.0 is a faster speed grade of release 1.3: ``clk`` at 10.0 ns
(100 MHz), one event every 2.56 us, with release 1.3's function, ports,
register map, outline and pin positions, so that the chip takes it in place
of release 1.3 without a change to its floorplan. Releases 1.0 to 1.3 stay as
they are.

Levels and sources
~~~~~~~~~~~~~~~~~~

The grade has two levels of its own, ``ring_scorer_100mhz`` (module
``ring_scorer``, four copies) and ``ring_finder_100mhz`` (module
``ring_finder``), each with its own flow settings, constraints, build folder
and sign-off configuration. Clocks, modes, instance names and port prefixes
are release 1.3's.

The sources are a copy of release 1.0's with release 1.1's and release 1.3's
patches applied by make (``make grade-sources``), so ``ring_wait`` is an
ordinary register here, built by synthesis. A patch for timing,
``eco/ring_finder_100mhz_*.patch``, would be applied after those, but the
trial found no path that the flow could not close (see "Closure" below), so
the grade has none. Cycles per event stay 256, the row path stays four cycles from
bank read to window load, and every latency in cycles is release 1.3's. The
bench and its release 1.1 and release 1.3 patches run unchanged, with
``+period_ns=10.0``.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``scan_capture``, ``mbist``
     - ``scan_shift``
   * - ``clk``
     - 10.0 ns
     - 40 ns
   * - ``reg_ring_clk``
     - 50 ns, asynchronous
     - 40 ns, in phase with ``clk``

Uncertainty (0.4 ns setup, 50 ps hold), 5% OCV and the corners are release
1.3's. Scan capture and BIST run at the grade's clock. The constraints in
``constraints/ring_scorer_100mhz`` and ``constraints/ring_finder_100mhz`` set
the grade's period and derate and then read release 1.3's clock and
interface files, so every exception and its reason is shared with the
release. The crossings' held data is bounded by one ``clk`` period, now
10.0 ns. A request is taken by a core register after the two ``clk`` flops of
its synchronizer and one more ``clk`` edge, at least 20 ns after it is
posted, and a response after two ``reg_ring_clk`` periods, at least 100 ns,
so the 10 ns bound keeps its margin on both sides. The resets are bounded by
one ``clk`` period, now 10.0 ns, and the scan ports by half of it in scan
capture (5.0 ns at the top, 6.0 ns at the partition's pins), which leaves the
top 1.0 ns from its scan pin to a partition's. In scan shift both are taken
at 40 ns, as before.

Port budgets
~~~~~~~~~~~~

The port budgets are the neighbours' own delays (an adjacent receiver, the
wire across the die to the serializer), which do not shrink with the period.
They stay in nanoseconds, counted from the mean clock arrival at the core's
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 10.0 ns
   * - hit streams
     - 5.0 ns
     - 4.6 ns
   * - ring stream
     - 6.0 ns
     - 3.6 ns
   * - register ring
     - 20 ns of 50 ns
     - 29.6 ns

Partition pins
~~~~~~~~~~~~~~

The partition's pin budgets are derived again from release 1.3's routed top
at ss (run 28's layout). The worst row broadcast bit arrives at its
partition pin 8.69 ns after the clock edge at ``clk``'s port. That
partition's ``clk`` pin sees the edge at 1.97 ns, and the partition's own
tree adds 2.25 ns on average (release 1.2's partition), so the bit arrives
4.47 ns after the mean clock arrival at the partition's registers. On the
output side, ``center_score`` leaves the partition at 5.80 ns and the top
needs 2.42 ns to the ``boundary_veto`` register, whose required time is
16.07 ns. The pin may therefore switch up to 13.65 ns, and the partition's
next mean clock arrival is at 16.72 ns (1.97 + 2.25 + 12.5), so the top uses
3.07 ns after the pin. Both figures are wires and the top's own registers,
which do not shrink with the period, so the top keeps its 6.0 ns share each
way, with 1.5 ns and 2.9 ns of margin over the measured use:

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Partition's share at 10.0 ns
   * - row broadcast register to partition input register
     - 6.0 ns (input delay)
     - 3.6 ns less setup
   * - partition output register to ``boundary_veto``
     - 6.0 ns (output delay)
     - 3.6 ns less clock-to-output
   * - ring hop (``reg_ring_clk``)
     - 20 ns
     - 29.6 ns

Inside the partition a row input passes one buffer and a wire to its input
register, and a centre output leaves a register through one buffer, so 3.6 ns
is ample. The grade's own top is measured again by the flat timing check
across both levels.

SRAM paths
~~~~~~~~~~

At the one slew and load that the kit's typical and slow libraries share
(0.01 ns, 0.5 fF), the ratio of slow to typical delay is 2.32 for ``mux2_1``,
2.19 for ``nand2_1`` and 2.10 for ``dfxtp_1``'s clock to output, and 108 of
401 cells exceed 2.25, up to 2.65 (``a311oi_1``). All are above the 2.1 that
releases 1.0 to 1.3 take. The grade derates the macros' typical views late
by x2.25 at ss, as planned, and keeps the other derates (early x0.9 at ss,
late x1.1 and early x0.6 at ff, 10% each way at typical). The macros' read
path is a sense amplifier and output driver, which no single cell of the kit
stands for, so the derate remains an estimate. At x2.65 the 32 x 512 read
would take 1.40 ns, 0.21 ns more than at x2.25, which the ``dout`` paths'
slack (see "Closure") covers with room above the 0.5 ns floor. Read data leaves the
macro after the falling edge at 5.0 ns, 0.339 to 0.484 ns later in the
typical view of the 32 x 256 macro and 0.383 to 0.529 ns in that of the
32 x 512 macro, so 0.76 to 1.19 ns later at ss. The first flop behind each
``dout`` pin therefore gets about 1.25 ns less than at 80 MHz, and release
1.3's worst ``dout`` slack of 2.53 ns would become about 1.1 ns against the
0.5 ns floor. Macro inputs are launched at the rising edge and lose the whole
2.5 ns. Both directions of every macro are reported by the SRAM slack check.

Outline and footprint
~~~~~~~~~~~~~~~~~~~~~

The top keeps release 1.3's die, core, pins, keep-out, power grid, macro
places and cluster. Its signal pins are placed from a table of release 1.3's
final pins (``flow/ring_finder_100mhz/pins.txt``, written by
``make grade-pin-table``), since the pin placer's result follows the
placement. The partition keeps release 1.0's outline and pins (die 423.2 x
837.76 um, 354,540 um2), with one abstract for all four placements, while the
floorplan utilization stays within 50% +- 3 points. It reads 51.6%, so the
outline holds. Had it missed, the partition would have grown in height alone
with the pins kept at the inner corner, which takes a new die size in its
settings, a ``[frozen]`` table without the outline and the cluster placed
again in the same top die. The top's core is 1,878.24 um high and the cluster
needs 14 um (the tap distance) to the core edge at each end and a 38.08 um
channel, so a partition die may be at most 906 um high, 383,400 um2, and the
grade's die-area goal is 383,000 um2.

Spare cells
~~~~~~~~~~~

Both levels carry spare clusters by release 1.2's rules (cell mix, names,
ties, every register within 150 um of a cluster centre). The flow places them
at the end of placement, before clock-tree synthesis, and joins each spare
flop to the clock net of the nearest ungated registers of its clock, so the
tree builder balances the spare flops with the rest. The spare cells stay
movable, since the tree builder gave up its buffer tree for one of inverters
when fixed cells stood in the partition's rows. Release 1.2's bound of three
spare flops on one leaf does not apply, because the tree builder sizes the
leaves with the spare flops on them, and the sign-off bound on clock slew
still holds every leaf. Each level has its spare-cell map.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock, to about 1.25 times release 1.3's
115.6 mW, about 145 mW on the workload. Each macro is taken at 6.25 mW, the
80 MHz figure of 5 mW scaled to 100 MHz. The static drop keeps the split of
2.0% for the top and 1.0% for a partition.

Closure
~~~~~~~

The trial at placement (run 29) met every path class of both levels at 10.0 ns
with synthesis at the new target and the flow's sizing and buffering, so no
RTL change and no pipeline stage was needed. On the routed layouts four
changes to the top's flow closed it, each found from the paths and reports
of runs 30 to 34 (:doc:`../runs/14_release_2_0`):

* The signal pins are placed from release 1.3's pin table, since the pin
  placer's result follows the placement.
* The ECO stage runs the route stage's antenna rounds, and slew is repaired
  once more behind the route's hold repair, after a hold buffer at the near
  end of a long wire led to a small gate failing the antenna rule.
* The ECO stage repairs setup on the routed layout's extraction to 0.2 ns,
  since the sign-off command's own extraction read a scan input feedthrough
  from the south edge to the north-west partition 13 ps short where the
  flow read it 0.05 ns clear.
* The flow keeps 0.15 ns more hold on the register ring's inputs. Flat
  timing across both levels counts their budget from a mean ``reg_ring_clk``
  arrival that includes the partitions' ring nodes, which the top alone does
  not see, and found them 24 ps short at ff. A larger hold margin
  everywhere instead padded the hit streams' ready outputs, which are
  combinational from the ingest state and use about 4.2 ns of their 4.6 ns.

The ``dout`` paths keep 1.253 ns at ss against the 0.5 ns floor. With the
macros' late derate raised to x2.65 (``make grade-sram-derate``, on the
grade's final top and its sign-off SPEF) they keep 1.115 ns, at ``u_bank1``
``dout1[25]``, and the macro inputs keep 5.774 ns at both derates.

Test
~~~~

Sixteen chains of at most 1,500 flops shift at 25 MHz, no SRAM output reaches
a capture flop in scan capture, and March C- runs at 100 MHz within 12,000
cycles (5,125 measured). The project's checks run on the grade's final
netlists and views: scan shift through every chain, four-state reset, BIST on
the netlist, flat timing across both levels at 10.0 ns, SRAM slack both ways,
the test bypass, ``ring-hop``, ``ring-chain``, the spare maps and the
floorplan checks. The IR split is held by the sign-off command's ``ir`` check
at each level, against 2.0% at the top and 1.0% in a partition.

Release 3.0: power recovery at 80 MHz
-------------------------------------

The chip's power budget leaves at most 104.0 mW a core on the sustained
workload at 80 MHz, and release 1.3 takes 115.59 mW (run 35, an estimate on
the SRAMs' typical views). Release 3.0 is release 1.3's function at 12.5 ns,
built again from the sources with that power recovered, as a drop-in for
release 1.3: the same ports, register map, cycle counts, outline, pins, pin
order and budgets. It takes 91.90 mW in run 41 (an estimate). Releases 1.0
to 2.0 stay as they are. The runs are recorded in :doc:`../runs/15_release_3_0`.

Levels and sources
~~~~~~~~~~~~~~~~~~

The release has two levels, ``ring_scorer_low_power`` (module
``ring_scorer``, four copies) and ``ring_finder_low_power`` (module
``ring_finder``), each with its own flow settings, constraints, build folder
and sign-off configuration. Clocks, modes, periods, corners, derates (late
x2.1 on the SRAMs at ss), instance names and port prefixes are release
1.3's. The constraints in ``constraints/ring_scorer_low_power`` read release
1.0's partition files, and those in ``constraints/ring_finder_low_power``
read release 1.3's top files.

The sources are release 1.0's with release 1.1's and release 1.3's patches
and then ``eco/ring_finder_low_power_rtl.patch``, applied by make to a copy
in ``build/low_power/src`` (``make low-power-sources``). The patch puts a
clock gate on every port of the two SRAM wrappers, ``bitmap_bank`` and
``ring_bank``, and on the enable register groups of ``boundary_veto``,
``event_tracker`` and ``result_buffer``, and passes ``scan_en`` to all five
from ``ring_finder``. The partition's RTL is release 1.0's. The bench and its
release 1.1 and release 1.3 patches run unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The trial (run 36) read release 1.3's power by part from the sign-off run of
run 35, at the typical corner with the workload's activity. Run 37 is the
first build of both levels, with the port clock gates alone, and run 41 is
the release as built.

.. list-table:: Power on the workload by part (mW, estimates)
   :header-rows: 1

   * - Part
     - Release 1.3 (run 35)
     - Share
     - Port gates alone (run 37)
     - Release 3.0 (run 41)
   * - four partitions
     - 43.50
     - 37.6%
     - 43.81
     - 43.81
   * - six SRAMs, from their views
     - 21.19
     - 18.3%
     - 1.43
     - 1.43
   * - six SRAMs, added by the limits (5 mW a macro)
     - 30.00
     - 26.0%
     - 30.00
     - 30.00
   * - the top's own cells
     - 20.90
     - 18.1%
     - 21.10
     - 16.65
   * - total
     - 115.59
     - 100%
     - 96.34
     - 91.90

The 30 mW that the limits add is counted in every release and cannot be
recovered. The macros' views charge energy on the clock pins alone, on every
rising and falling edge, whether the port is selected or not: 9.59 pJ an
edge for the 32 x 256 macro and 13.81 pJ for the 32 x 512 macro. A port
clocked in every cycle thus takes 1.534 mW or 2.209 mW at 80 MHz, while the
ports are selected in few cycles of the workload (23,245 cycles, counted in
simulation for run 36):

.. list-table:: SRAM ports on the workload (run 36)
   :header-rows: 1

   * - Ports
     - Selected cycles
     - Release 1.3 (mW)
     - Saving with gates, estimate (mW)
   * - port 1 of the four bitmap banks
     - 3.1% to 3.4%
     - 6.14
     - 5.78
   * - port 0 of the four bitmap banks
     - 11.4% to 12.0%
     - 6.14
     - 5.28
   * - both ports of the two ring banks
     - 0.74%
     - 8.84
     - 8.70
   * - all twelve ports
     -
     - 21.11
     - 19.76

The saving counts one trailing edge after each run of selected cycles (see
"Port clock gates"), which costs 0.38 mW. The clock trees take 23.85 mW
(20.6%), 7.87 mW at the top and 4.00 mW in each partition copy, most of it in
the leaf nets and the flops' clock pins. Combinational cells take 1.45 mW at
the top and 0.46 mW in a partition copy, 3.30 mW over the core, which bounds
what sizing can recover.

Measures
~~~~~~~~

Each measure was built and measured alone with the workload's activity, and
is kept only where its saving stands clear of what a changed placement alone
moves.

*Port clock gates.* Every SRAM port's clock comes through its own clock gate,
described below. In run 37 the gates took 19.76 mW off the SRAMs, as the
trial estimated, and added 0.20 mW to the top's cells (the gates, the delayed
select registers and the clock cells that feed the gates). The release keeps
them.

*Sizing recovery.* After placement's repair, and again on the routed layout
in the ECO stage, the flow can downsize cells on paths whose setup slack
exceeds a recovery margin (``recover_power_margin``, a level setting derived
below). In run 38 the partition fell from 10.953 to 10.673 mW, but its
combinational power moved only from 0.458 to 0.452 mW. The rest came from
the clock group (4.078 to 3.805 mW), which recovery does not size, through a
tree built on a changed placement. At the top the step added 0.40 mW. It also
took the partition's worst setup in the flow from 2.267 to 1.093 ns, at a
clock gate enable in ``u_row_store``. The measure is dropped, and the step
stays in the flow, unset in both levels.

*Clock trees.* No tree setting removes the leaf nets and clock pins, and the
one setting that can shorten the leaf wires is sink clustering. With clusters
of up to 40 sinks within 80 um (run 39, the partition on run 37's placement)
the tree grew from 426 to 836 buffers, and the partition fell by 0.14 mW (its
clock group from 4.078 to 3.939 mW), half of what a changed placement alone
moved in run 38. Hold at ff fell from 0.097 to 0.074 ns. The measure is
dropped, the top was not tried, and both levels keep release 1.0's tree
settings.

*Enable register groups.* The trial found nineteen register groups of 16
flops or more at the top that hold their value in at least 90% of the
workload's cycles, 1,137 flops in all. The partition's four such groups take
about 0.14 mW a copy and are left alone. The patch puts the largest groups
behind 34 clock gates, 1,008 flops in ``u_boundary_veto``, ``u_tracker`` and
``u_result_buffer`` (see "Register group gates"), and leaves the registers
of 16 and 17 flops with mixed enables as they were. Run 40 built the top
again with these gates on run 37's partition:

.. list-table:: The top without the partitions, with and without the register group gates (mW)
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 40
   * - total
     - 52.532
     - 48.085
   * - sequential
     - 11.628
     - 8.395
   * - clock
     - 7.897
     - 6.827
   * - combinational
     - 1.575
     - 1.432

The gates save 4.45 mW, near the trial's upper bound of 5.1 mW, and take
0.075 mW themselves. Synthesis keeps the same 3,407 registers. The release
keeps them.

The spare flops stay on ungated leaves by release 1.2's rule, since a spare
behind a gate would run only while that gate is open. They cost 1.45 mW over
the core in run 18.

Port clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper holds two ``clock_gate`` wrappers (``u_port0_gate`` and
``u_port1_gate``, on the kit's ``sdlclkp_1``), which drive the macro's
``clk0`` and ``clk1``. A gate's enable is the port's select register
(``port0_select_q`` or ``port1_select_q``, which drives the chip select) OR a
second register that holds the select one cycle later (``port0_select_qq``
or ``port1_select_qq``). Its test enable is ``scan_en``, as on the
partitions' mask-bank gates. The twelve delayed select registers, one a
port, are reset by the core reset, as the select registers are, and are
scan flops on the top's chains.

The macro registers its chip select, write enable, address and data on its
own clock. A port whose clock stopped right after an access would keep that
access in its registers, and the bench's SRAM models return unknown data for
a port 1 read of the word that port 0 last wrote. That read comes on every
event of the workload, when the end word is written to a ring bank and read
on port 1 one cycle later (finding F1 in :doc:`design_review`). The delayed
select gives the port one trailing edge, at which the macro registers the
deselect, and no cycle is added. For a single access that the macro takes at
edge e:

.. list-table::
   :header-rows: 1

   * - Edge
     - Select register
     - Delayed select
     - Gate
     - Macro port
   * - e
     - 1
     - 0
     - open
     - registers the access
   * - e + 1
     - 0
     - 1
     - open
     - registers the deselect
   * - e + 2
     - 0
     - 0
     - closed
     - no edge

The register values are those in the cycle before the edge. A run of n
selected cycles gets n + 1 edges. BIST drives the same select registers
through the collar's multiplexers, so the ports see the same clocks in BIST
and March C- keeps its 5,125 cycles.

.. list-table:: The gates by mode
   :header-rows: 1

   * - Mode or state
     - Gate
     - Macros
   * - ``func``
     - enabled by the select registers
     - clocked in the selected cycles and once after each run
   * - ``mbist``
     - enabled by the select registers, which BIST drives
     - as in ``func``
   * - ``scan_shift``
     - held open by ``scan_en``
     - clocked at every edge, with the chip selects held off by
       ``test_mode``
   * - ``scan_capture``
     - enabled by the shifted values of the select registers
     - chip selects held off, and the read-capture flops load the bypass, so
       no captured value depends on a macro edge
   * - core reset asserted
     - closes at the next falling edge of ``clk``, without a glitch
     - no edge

A core reset clears both registers at once, so a port whose access it cuts
gets no trailing edge. The gate stops the clock before the deselect is
registered, and the macro's input registers keep that access (``csb_q`` = 0
with its address, and the write enable of a write) until the port's next
access. In release 1.3 the free-running clock registered the deselect at the
next edge. The macro does nothing without a clock edge, so the held access
neither writes nor reads. The bench's SRAM model, however, would flag a later
port 1 read of the word that port 0 was writing as a collision and return
unknown data. The design makes no such read. After a core reset the bitmap
clear writes every bitmap word on port 0 and the ring buffer's pointers
restart, so port 1 reads only words written since the reset, and each of
those writes gives port 0 a new access and its trailing edge. No test of
release 3.0 covers a core reset inside an access. Release 3.1 keeps every
port clocked while the core reset is held, so the macro registers the
deselect (F7, section "Release 3.1: a metal-only reset edge for the SRAM
ports").

Register group gates
~~~~~~~~~~~~~~~~~~~~

The 34 gates of the register groups use the same ``clock_gate`` wrapper.
Each is enabled by exactly the condition under which its group loaded in
release 1.3, so every flop takes the same value in every cycle.

.. list-table:: Gated register groups of the top
   :header-rows: 1

   * - Group
     - Gates
     - Flops a gate
     - Enable
   * - ``u_boundary_veto`` store (``store_score``, ``store_radius``,
       ``store_peak``), entries c and c + 16
     - 16
     - 26
     - ``first_row && column_select[c]``
   * - ``u_boundary_veto.late_entry``, one entry
     - 4
     - 28
     - the first or second push into the entry
   * - ``u_boundary_veto`` held candidate (``held_column``, ``held_score``,
       ``held_radius``) of quadrant q
     - 4
     - 16
     - ``candidate[q]``
   * - ``u_tracker.order``
     - 1
     - 160
     - ``open_event``
   * - ``u_tracker.released``
     - 1
     - 32
     - ``release_valid || clear_start || soft_reset``
   * - ``u_tracker.passed``, the four stream counts of bank b
     - 4
     - 24
     - ``marker_valid[b] || soft_reset``
   * - ``u_result_buffer.queue_data``, one entry
     - 4
     - 32
     - ``queue_push`` at that entry

``released`` and ``passed`` keep their asynchronous core reset and are
cleared by a soft reset, so their gates also open on ``soft_reset``. The
other groups have no reset, as in release 1.3. Every gate takes ``scan_en``
on its test enable, so in scan shift every gated flop shifts at each edge
and the chains are unchanged. Every enable is known after both resets, and
the four-state reset check takes all 46 enables, the twelve port gates' and
these 34, as control outputs.

The gates stand in the tree above the flops they clock, so once the tree is
built a gate is clocked earlier than the registers that launch its enable,
and the enable's setup loses the insertion delay below the gate. The enables
keep ample slack after that loss: in run 40 the worst enable of a new gate
keeps 2.717 ns of setup at ss and 0.506 ns of hold at ff. Flat timing at
placement runs with ideal clocks and does not see the loss, so the recovery
margins treat gate enables as a class of their own (F9).

Timing of the gates
~~~~~~~~~~~~~~~~~~~

*Clock tree.* The floorplan fixes each port gate at the free site nearest its
macro clock pin, within 30 um, and keeps the gate and the net it drives from
every repair (see "Kept cells"). Releases 1.0 to 2.0 take every macro clock
pin off the tree while it is built and then give it a copy of the nearest
register leaf driver, found by the clock on the pin's net. Behind a gate that
net is the gate's output, so the step would stop, or, matched more widely,
would wire the pin to an ungated copy and lose the saving without an error
(F4). Here the gate's clock input takes the pin's place: it is held off the
tree and then gets the copy, and the gate still drives the pin. In run 37 the
gates stand within 7.4 um of their pins, eleven copies stand 12 to 70 um from
their gates, and one 216 um, from the gate of ``u_ring_bank0`` port 0 at the
bank's south-west corner. The floorplan checks of the placed and final top
fail if a macro clock pin is not driven by a gate of its own within that
reach, or if a gate's clock does not come from ``clk`` through buffers and
inverters alone. In run 41 they find the twelve gates within 7.370 um of
their pins, each clocked 10 to 12 cells from ``clk`` at the final stage.

The step does not tell gated leaf drivers from ungated ones, and 64 of the
top's 269 leaf drivers sit behind register group gates. In run 41 all twelve
copies are of ungated leaves. A copy of a gated leaf would put a port gate
behind another gate, which the final floorplan check fails, so such a pick
stops the release rather than passing. Release 3.1 corrects the step (F8):
it takes only a leaf driver whose path to the clock port has buffers and
inverters alone, and stops with a message otherwise.

*Read data.* The gate adds its delay to the macro's clock. Read data leaves
the macro after the falling edge of that clock, while the read-capture flop
beside the pins is clocked from a register leaf, so the gate's delay comes
off the half-cycle ``dout`` path, which must keep 0.5 ns in ``func``. In run
41 the worst ``dout`` slack is 2.416 ns (``u_bank1`` ``dout1[21]``), against
release 1.3's 2.533 ns (run 26). Both are estimates on the macros' typical
views.

*Inputs.* A later macro clock adds setup to the macro inputs (8.975 ns at
worst in run 41, ``u_ring_bank0`` ``din0[18]``, an estimate) and takes hold
at ff. The address drivers leave no room for a hold buffer after the final
stage and are kept from repair, so hold repair on an address path adds its
delay ahead of the pre-driver.

*Enable.* The enable comes from two registers of the same wrapper through one
OR gate, a full-cycle path to the gate's latch. The timer takes the enable's
setup and hold checks from the gate cell's view in every mode and corner, so
the gated clocks need no definitions of their own.

In run 41 sign-off's slack check passed with +1.570 ns of setup and
+0.093 ns of hold at the top, and +2.327 and +0.090 ns in the partition.

Recovery margins
~~~~~~~~~~~~~~~~

Sizing recovery was dropped, but a level that sets ``recover_power_margin``
must keep margins that cover the gaps between the flow's timing and the
timing that signs the design off (F3). They were derived from gaps measured
in earlier runs:

.. list-table::
   :header-rows: 1

   * - Paths
     - Margin
     - Derivation
   * - inside a level
     - 0.16 ns
     - the flow's extraction against the sign-off command's, up to 0.16 ns
       on release 2.0's top (runs 31 to 34)
   * - ports and paths into a partition
     - 0.31 ns
     - the larger of that and the gap from the level's own timing to flat
       timing across both levels, 0.236 ns at release 1.3's top (+1.153
       against +0.917 ns), plus 0.066 ns of setup that release 2.0's later
       hold repair took
   * - SRAM endpoints
     - 0.66 ns
     - the 0.5 ns floor plus the extraction gap
   * - clock gate enables
     - the insertion delay below the gate, plus the extraction gap
     - the enable is captured at a gate above the leaves, so after the trees
       it loses the insertion delay below that gate, which flat timing at
       placement, with ideal clocks, cannot see (the partition's worst setup
       after recovery in run 38, 1.093 ns, was at such an enable in
       ``u_row_store``)

The flow takes one margin a level, the largest of its path classes, and the
gate enables' class must come from the level's own tree. No layout of the
release carries a margin, since recovery is dropped, and sign-off's slack on
the routed layouts covers the enables (run 41). The address drivers and the
gates are kept from recovery as from every repair. Flat timing across both
levels runs on the placed layout before routing (``make
flat-timing-low-power-placed``). On run 41's placed netlists, with ideal
clocks and no parasitics, every mode passes at both corners, with 2.662 ns
of setup and 0.057 ns of hold at ff. On the final layouts the gap from the
top's own timing to flat timing moves with the layout: flat timing reads
+0.804 ns against the top's +1.363 ns in run 37 (at the hit stream output
``hit2_ready``), and +1.732 against +1.570 ns in run 41. A level that sets
the margin again must therefore take this gap from its own layouts.

Kept cells
~~~~~~~~~~

The address paths have about 8 ns of setup slack, and the flow's copies of
the macro views leave out the 0.04 ns slew limit of the address pins, so
sizing recovery would downsize the address drivers first and the worst pin
(0.0386 ns in release 1.3) would exceed the limit at sign-off (F2). Hold
repair would also put its buffer after the final stage. The floorplan
therefore marks as don't-touch, before any repair, every cell and net of the
100 address driver chains (the ``buf_12`` pre-driver and the three
inverters, with the four nets they drive) and the twelve port gates with the
nets they drive, 824 cells and nets in all. It records the master, place and
orientation of each cell and the pins on each net in ``protected.txt`` in
the level's build folder. Every later stage compares the layout it saves
with the record and stops with the count of don't-touch cells and nets that
changed, and every stage of runs 37 and 41 found them as recorded. On a
placed top with one final stage resized to ``clkinv_8`` the check stops with
"1 of 824 don't-touch cells and nets changed" (``make test-protected``).

Footprint
~~~~~~~~~

The top keeps release 1.3's die (2609.58 x 1900.00 um), core, keep-out,
power grid, macro places and cluster. Its signal pins are placed from the
100 MHz grade's table of release 1.3's final pins. The partition keeps
release 1.0's outline and pins (die 423.2 x 837.76 um, 354,540 um2) with one
abstract for all four placements, and its floorplan utilization is 51.6%,
within 50% +- 3 points. The ``[frozen]`` tables start from release 1.3's
final top and release 1.0's final partition and keep ports, pins, pin order
and outline. In run 41 the top's LEF has release 1.3's outline, 212 pins and
obstructions, and differs only in the antenna figures of 187 pins.

Synthesis gives 12,291 cells at the top and 11,360 in the partition, and the
top places 17,916 cells of its own (run 41). Both levels carry spare
clusters by release 1.2's rules, placed at the end of placement before the
clock trees, as in the 100 MHz grade. In run 41 each partition copy has 18
clusters (288 cells) and the top 76 (1,216 cells), and each level has its
spare-cell map.

Power and IR drop
~~~~~~~~~~~~~~~~~

Run 41 gives 91.90 mW on the workload against the goal of at most 104.0 mW
and release 1.3's 115.59 mW (estimates on the SRAMs' typical views). The
top's sign-off run counts each partition copy at the partition's own run,
10.953 mW against release 1.3's 10.875 mW, since the partition is built
again with the 100 MHz grade's steps at 12.5 ns. The saving of 23.69 mW is
that of the port gates (19.76 mW off the SRAMs, run 37) and of the register
group gates (4.45 mW off the top's cells, run 40), less the 0.20 mW that the
port gates add to the top's cells and 0.31 mW more in the four partition
copies.

The static drop keeps the split of 2.0% for the top and 1.0% for a
partition. In run 41 it is 0.31% at the top and 0.006% in a partition,
against release 1.3's 0.35% and 0.005% (run 26). The top's drop is an
estimate, because the SRAMs' current rests on their typical views and on the
5 mW a macro that the limits assume.

Sign-off and tests
~~~~~~~~~~~~~~~~~~

``signoff/ring_scorer_low_power.toml`` and
``signoff/ring_finder_low_power.toml`` include their locked limits, the
80 MHz limits of each level, with the partition's die-area goal of
366,000 um2 and, at the top, a goal of at most 104.0 mW on ``power_mw``. The
partition has no power goal, because the top counts each partition copy at
its own run's power. The top names ``ring_scorer_low_power`` as its
partition, and ``equiv`` and ``rtl`` compare with the patched RTL. The bench
is locked as at release 1.3, so the power figure comes from the same
workload as release 1.3's.

In run 41 both levels were built from commit ``c960a7f`` and the sign-off
command ran with ``--record`` on the partition and then on the top. The
partition gave SIGNOFF PASS. At the top every check passed but two. The
``drc`` check found a met4 hole of 0.131 um2 that the router left, and the
``levels`` check found the partition's report older than the patched
sources, which the partition's bench reads. The GDS merge now fills every
hole on met2 to met5 below the kit's least enclosed area outside the macros,
which leaves release 1.0's top GDS byte for byte as it was, and the ``drc``
check then passed. Release 3.0 was signed off in run 42, one ``make
signoff`` with the release bars from a clean checkout, which gave SIGNOFF
PASS at all ten configurations with run 41's figures to the last digit
(:doc:`../runs/15_release_3_0`).

In run 41 sign-off's ``bench``, ``coverage`` and ``mutants`` checks passed
at both levels. On the top's patched RTL (run 40) coverage stayed at 100% of
lines and branches, and the mutant check reached 96.7% (29 of 30) and 95% of
control (19 of 20). Two mutants survive:

* ``!soft_reset`` stuck at 1 in ``stage_valid`` of the boundary veto,
  already listed for release 1.3, in logic that the patch does not touch.
* ``u_bank2.port1_select_qq`` inverted, which clocks that port in its idle
  cycles and drops the edge after each run. Port 1 only reads, so the
  locked bench cannot see it. The SRAM port clock-edge check is the test for
  this class, and ``make test-port-edges-mutant`` runs it on this mutant
  (F10).

A gate whose enable is stuck on changes no function, only power, so neither
the bench nor the mutant check can see it (F5). The SRAM port clock-edge
check (``make check-port-edges``) runs the workload on the final netlists
with a monitor on both ports of every macro, and fails unless each port's
clock pin sees its selected cycles and one trailing edge after each run. It
passes on run 41's final netlists (23,245 cycles) and fails on a top netlist
with the enable of ``u_ring_bank1.u_port0_gate`` tied high (23,245 edges
against 346). Sign-off's equivalence compares release 3.0's netlists with
its own RTL, so ``make check-gated-groups`` compares each gated group with
release 1.3's enable logic (F10). Every other project check runs on the
release's netlists and views (``make checks-low-power``), as listed in
:doc:`test`.

Release 3.1: a metal-only reset edge for the SRAM ports
-------------------------------------------------------

Release 3.0 enables each SRAM port's clock gate with the port's select
register OR its delayed copy. A core reset clears both at once, so a port
whose access the reset cuts gets no trailing edge, and the macro's input
registers keep that access (``csb`` low, its address and, for a write, the
write enable) until the port's next access (F7). Release 3.1 removes that
case on release 3.0's base layers, in metal and vias only. Ports, register
map, cycle counts, BIST, scan and the partitions are release 3.0's.

The change
~~~~~~~~~~

Each of the twelve port gates is also open while the core reset is held. Its
enable becomes ``select_q | select_qq | ~rst_n``, where ``rst_n`` is the
wrapper's reset input, ``core_rst_n`` out of ``u_core_reset`` (the
``reset_sync`` of ``ring_finder``, bypassed to the pin in test mode). The
ring node's ``u_core_reset_sync`` is another clock's copy of the core reset
and must not be used. ``eco/ring_finder_low_power_eco1_rtl.patch``, applied
after release 3.0's patches (``make low-power-eco1-sources``), changes these
enables in ``bitmap_bank`` and ``ring_bank`` and nothing else. In release
3.0's final netlist each ``GATE`` pin is driven by an ``or2_0`` or ``or2_1``
of the two select registers. The ECO keeps that cell, adds a spare ``inv_2``
on its output and a spare ``nand2_2`` of the inverter and the wrapper's reset
net, and moves ``GATE`` to the ``nand2_2``, since NAND(NOT(OR), ``rst_n``) is
the patched enable.

Resetting the delayed select registers to 1, as F7 proposed, needs a flop
with a set, and the clusters hold only ``sdfrtp_1``, which the reset clears.
In metal it would store an inverted value in the released flop. The reset
term needs two combinational spares a port and leaves every register as
released.

Edges during and after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the wrapper's reset is low the select registers are clear, so both chip
selects are off and every edge that the open gate passes registers a
deselect. The gate's cell (``sdlclkp_1``) latches its enable while ``clk`` is
low and passes ``clk`` while the latch holds 1.

.. list-table:: Macro port edges while the wrapper's reset is low
   :header-rows: 1

   * - Case
     - Edges
   * - ``rst_n`` pin low over k ``clk`` edges in ``func`` or ``mbist``
     - every edge at which the reset has reached the gate, at least k + 1,
       since the synchronizer holds the reset two edges past the pin and
       the pin's assertion reaches the gates 3.6 to 6.8 ns after the pin at
       ss (run 45), so an edge that soon after the assertion can be missed
   * - ``clk`` started only after the pin is released
     - the synchronizer's two edges
   * - ring reset alone, or the soft reset that ends BIST
     - none, since neither reaches the wrappers' selects, and each run
       keeps its trailing edge
   * - test mode
     - none from the reset alone, since the synchronizer is bypassed and the
       tester changes the reset with the clocks stopped. A capture pulse
       given while the reset is held clocks every port once, and every shift
       opens every gate through ``scan_en``. ``test_mode`` holds the chip
       selects off, so these edges register deselects.

*Assertion near an edge.* The cases below take the reset as it arrives at
the gate's enable, not at the pin. An assertion in either phase of ``clk``
leaves the next rising edge whole, because the latch is closed in the high phase and the
gated clock is low in the low phase. Only an assertion at a rising edge meets
the latch as it closes. An idle port can then take a short edge, with its chip
select off before and after, and the whole edges that follow register the
deselect. A port whose access begins at that edge may take that access
whole, in part or not at all, because its select register is cleared in the
same instant; the outcome is that of a cut access below. At a selected port the
select registers' clear and the reset term race to the gate, which costs at
most that edge. The access cut there may be taken whole, in part or not at
all, as at any register under an asynchronous reset, and no later read uses
its word, since the bitmap clear writes every bitmap word and the ring
buffer's pointers restart.

*Release.* The wrapper's reset rises just after the synchronizer's second
edge, at which the gate is still open. From the next edge the enable is
release 3.0's, so a run of n selected cycles gets n + 1 edges, an access in
the first cycle after the reset is clocked as any other, and March C- keeps
its 5,125 cycles.

Timing of the new term
~~~~~~~~~~~~~~~~~~~~~~

The reset's release reaches ``GATE`` on a full-cycle path from
``u_core_reset.release_stage[1]`` through the test-mode multiplexer, the
reset buffers and the two spares, checked by the gate's setup and hold in
``func`` and ``mbist`` at ss and ff. Its assertion is asynchronous, as at
every register of the core. In test mode the term starts at the ``rst_n``
pin, under the released reset bound of one ``clk`` period with no hold check.
A detour through a cluster needs about 1.5 ns of slack at ss (release 1.2's
trial), and the path has 12.5 ns less the reset tree. The new pins and wires
load the reset nets that they tap, so the reset is released later at the
registers on those nets, which costs recovery slack and adds removal slack.
Removal is lost only where the router's reroute makes a reset net faster. The
run record gives the slacks, with recovery and removal before and after at
the worst register on each rerouted reset net. The top is timed in every mode at ss
and ff on the new routes before it is written.

Spares and masks
~~~~~~~~~~~~~~~~

``flow/ring_finder_low_power_eco1/`` runs on release 3.0's final top and
writes into ``build/ring_finder_low_power_eco1/``. It finds each gate from
its macro clock pin, checks that its enable is the OR of the port's select
registers, and takes an ``inv_2`` and a ``nand2_2`` from the nearest cluster
that still holds both. A cluster holds two of each, so the 24 spares come
from at least six clusters. The database refuses to rewire a don't-touch
cell, so the script releases each gate for its cut and sets it again before
saving, and the kept-cell check then finds each gate's master, place,
orientation and output net as release 3.0 recorded them (G1).

The ECO lists each used spare with its role in ``used_spares.txt``, the
top's spare-cell map in ``doc/spares/`` marks them, and the scan and
spare-map checks accept exactly the listed cells off their ties. Routing and
antennas follow release 1.3's rules, and the reset nets that gain a load keep
their released pins. Distances and the count of rerouted nets are measured
in the run record. The change may replace the ``mcon``, ``met1`` to
``met5`` and ``via`` to ``via4`` masks, and ``li1`` and every layer below
must stay as released. In run 45 ``via4`` and ``met5`` stayed as released
too.

Sign-off and tests
~~~~~~~~~~~~~~~~~~

``signoff/ring_finder_low_power_eco1.toml`` includes the locked limits of
``ring_finder_low_power`` unchanged (at most 104.0 mW), names release 3.0's
partition and compares ``equiv`` and ``rtl`` with the patched RTL. Its
``[frozen]`` table starts from release 3.0's final top and keeps
``base_layers``, ports, pins, pin order and outline, with no ``except``. The
goals hold ``cells_added`` at 0 and ``nets_rerouted`` at most 1.5 times the
count of a measured trial.

Nothing changes at the ports, and the workload's nine reset edges a port add
under 0.01 mW. A core held in reset, however, now clocks all twelve ports in
every cycle, about 21.1 mW from the views' clock-pin energies (8 x 1.534 +
4 x 2.209 mW) against about 0 in release 3.0.

The bench patch ``eco/ring_finder_low_power_eco1_tb.patch`` asserts the core
reset inside a bitmap bank's fill write and clear write on port 0 and
scoring read on port 1, a ring bank's result write on port 0 and drain read
on port 1, and a March C- access. After each it checks that every port's
registered select in the bench's SRAM model is off from the first cycle after
the reset until that port's next access, and that traffic and BIST are
correct afterwards. It must fail on release 3.0's RTL and final netlist and
pass on release 3.1's RTL and ECO netlist.

The SRAM port clock-edge check runs the workload on the ECO netlist and
expects, for every port, its selected cycles, one trailing edge for each run
of them and every edge at which the wrapper's ``rst_n`` (the synchronizer's
output, not the pin) is low, exactly. A run that the reset cuts has its
trailing edge among the reset edges, where it is counted once. Counting
starts at the first falling edge of ``clk`` with the chip select and the
reset known. The workload's pin is low over seven rising edges, the first
before that, and the synchronizer holds the reset two more, so each port is
clocked nine times in the reset and the check counts eight (G2). The check
must fail on release 3.0's final netlist and on a copy with one enable tied
high. Equivalence of the ECO netlist with the patched RTL shows the function
at every cut, the four-state reset check takes the new enables, and every
project check runs on release 3.1's netlist and views.
