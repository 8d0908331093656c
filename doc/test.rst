Scan chains and memory BIST
===========================

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan, and the chains are
stitched by location after the first global placement. A chain that passes
from one clock domain to the other does so through a lockup latch (``dlxtn``), which holds the last bit
of the earlier domain for half a cycle. In ``scan_shift`` both clocks run at
40 ns in phase, and the flow balances the two trees so that their mean
arrivals at the flops agree.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, scan out
     - Level
     - Flops
     - Lockup latches
   * - 4q, 4q + 1, 4q + 2 (q = 0 to 3)
     - ``scan_in[4q+2:4q]``, ``scan_out[4q+2:4q]``
     - partition ``u_scorer<q>``
     - 1,375 or 1,376 each
     - 1 on chain 4q + 2
   * - 4q + 3 (q = 0 to 3)
     - ``scan_in[4q+3]``, ``scan_out[4q+3]``
     - top
     - 844 or 845 each, 861 on chain 15 in release 1.1
     - 1 on chain 15

The counts are those of the final netlists (``RADII`` = 10) as traced by the
project's scan check (``make check-scan-shift``), which also shifts a random
pattern through all sixteen chains in simulation and finds each chain's length
equal to the traced one. All 19,886 scan flops of release 1.0 are on a chain,
and the longest chain holds 1,376 flops against the limit of 1,500. Release
1.1's ECO links its 16 new flops into chain 15 among its ``reg_ring_clk``
flops, so 19,902 flops are on the chains, and the chain map and the scan shift
run come from the ECO's netlist. Release 1.2 adds no flop to the chains. Its
284 spare flops (36 in each partition instance and 140 at the top) are held in
reset with scan enable and scan data tied low, and the scan check lists them
by name as flops that it does not shift, and would fail on one found on a
chain. Held in reset, they stay at 0 in every mode, so they add no shift
cycle and no fault coverage.

In test mode the reset synchronizers are bypassed, the SRAMs' chip selects are
held off, and every read-capture flop loads the registered write data of its
own macro, so no SRAM output reaches a capture flop. The project's check
``test-bypass`` finds no timed path from any of the 384 SRAM output pins
under the scan-capture constraints of the final top, and finds one from each
under the functional ones. Which data the capture flops load is checked by
the testbench through BIST, as described under Memory BIST below. The clock
gates of the partitions' mask registers take ``scan_en`` on their test enable.

No control or observe test points were inserted, in the popcount trees or
elsewhere. The DFT references put them on faults that pattern generation
leaves undetected, once its aborted searches have been given more effort, and
that are hard to control or observe (*Untestable, Aborted & Redundant Faults*,
sections 4 and 10; *DFT test point insertion: control/observe points that
remove coverage blind spots*, sections 1 and 2). No pattern generation has been
run on either level, so there is no fault coverage figure and no count of
undetected faults in the trees, and nothing shows that they resist scan. Their
structure does not suggest it. Registers cut each radius's tree into 18 counts
of 8 masked bits, three sums of six counts and one sum of three, so the widest
cone between scan flops has 24 inputs, and every register of the trees is on a
chain. Test points may be added to the trees if a later pattern run leaves
faults there undetected. None may go on a functional SRAM path (statement of work,
Known risks), since a control point puts a gate in series with the path it
controls (*DFT test point insertion*, section 4) and those paths must keep
their setup slack.

Memory BIST
-----------

``mbist_controller`` runs March C- on all six macros in parallel at 80 MHz and
reads both ports at each read step. The 512-word ring-buffer banks set the
length. A 256-word bank skips the upper half of the address sweep.

.. list-table::
   :header-rows: 1

   * - Macro number
     - Instance
     - Macro
     - Floorplan
   * - 0
     - ``u_bank0.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - west column, south, R0
   * - 1
     - ``u_bank1.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - west column, MX
   * - 2
     - ``u_bank2.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - west column, R0
   * - 3
     - ``u_bank3.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - west column, north, MX
   * - 4
     - ``u_ring_bank0.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - east column, south, R0
   * - 5
     - ``u_ring_bank1.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - east column, MX

The macro number is the bit of ``bist_fail_mask`` and ``BIST_INJECT``
(:doc:`interface`). Each wrapper compares the captured read data of both ports
against the expected background one cycle after capture and keeps a sticky
fail bit, which the controller collects into the mask.

A run takes 5,125 cycles, against 12,000 allowed. This was measured on the RTL
by the testbench's ``bist`` run and on the final netlists of both levels by the
project's BIST check (``make check-bist-netlist CHECK_STAGE=final``, as ``make
signoff`` runs it), which also sets ``BIST_INJECT`` on macro 2 and reads back a
mask with only that bit set.

In test mode the flops that a read's compare looks at hold the write data of
the operation after the read, because the bypass is one cycle shorter than the
path through the macro. In elements 1 to 4 that operation writes the inverse
background, so a run with ``test_mode`` set throughout fails on every macro.
The testbench's ``bist_fault`` run checks this first, which shows that
``test_mode`` reaches all six wrappers. The reads of the last element (up r0)
follow one another on the zero background, and the run then raises
``test_mode`` only in that element, about 256 cycles before the run ends, in
two runs with ``BIST_INJECT`` at ``101010`` and then ``010101``. Every capture
flop of both ports of the six macros must load zero, except bit 0 of the
injected macros, and the fail mask must equal ``BIST_INJECT``. A bypass bit
stuck at 1 or inverted thus fails its macro. A bypass bit stuck at 0 is not
caught, since no element compares a one in test mode, and no other path brings
the bypass data to a port in a cycle that the bench can predict.

Release 1.3 bench runs
----------------------

Release 1.3 adds ``STATUS.ring_wait`` (:doc:`interface`, section "Release
1.3: ring wait flag"). The testbench patch ``eco/ring_finder_eco3_tb.patch``
gives the bench's model the flag, checks the flag at the end of the workload
run and adds eleven directed runs. It applies after the RTL patch, on release
1.1's patched bench.

The model of the flag
~~~~~~~~~~~~~~~~~~~~~

Every ``STATUS`` read that a run makes of the core under test through the
bench's register accesses, and that the core executes, is held to the model's
flag, so bit 12 is checked wherever a run reads ``STATUS`` that way. The
model clears the flag at a core reset and at every ``CONTROL`` write with
``bist_start`` clear that the core accepted. It does not place ring waits to
the cycle. Instead it marks the flag unknown, and checks nothing, once a wait
has become possible: since the core last held no event, the ring stream was
not ready in some cycle or an event of 256 rings ended, and the outstanding
events hold more than 253 words not yet taken. A ring wait needs more than 767
committed entries outside every scoring window. The model allows for two
events whose windows have ended and whose reservations still count, so 1,024 - 3 x 257 =
253 unread words is the bound. A directed run that reads the flag tells the
model what it read. Each run prints how many reads were held to a known flag:
7 in ``workload``, 297 in ``bist+bist_fault`` and 164 in the release 1.3
entry.

Directed runs
~~~~~~~~~~~~~

The directed runs load a mask set in which radius 0 is the window's centre bit
alone with threshold 1 and no other radius qualifies, so every pixel without a
neighbour is one ring. After the core reset only its eight nonzero registers
are written. An event with one pixel in each 2 x 2 block gives 256 rings and
257 words, and three such events commit 771 entries, beyond the admission
limit of 767. Times are counted from the first ring word offered, after which
the events are scored back to back.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``ring_wait_set``
     - Ring stream held, five 256-ring events. The stream is released once
       the flag reads set.
     - The flag reads 1 while scoring stands idle with the fourth event
       waiting. ``STATUS.idle`` reads 0 in the first read after the release,
       so the fourth event was admitted after a few words had been taken,
       long before the buffer drained. All 1,285 words are taken once and
       match the model, and the flag still reads 1 after the drain.
     - set by a ring wait (C1)
   * - ``ring_wait_window``
     - Ring stream held, events of 255, 254, 0 and 1 rings. The 511 unread
       words and the empty event's reservation hold the last event back
       until the empty event's end word is written, after its window.
     - ``STATUS.idle`` reads 0 while the last event is scored with the stream
       still held, so it was admitted. Then ``ring_wait`` reads 1 and
       ``idle`` 1. All words are taken, and the flag reads 1 after the drain.
     - a wait before the last end word is written (C7)
   * - ``ring_wait_gap``
     - Events of 256, 2, 0, 1, 1, 1 and 1 rings, first with the stream
       always ready, then after a core reset with the stream held until 768
       cycles after the first ring word, about when the fourth event (A)
       starts.
       Then 260 words are unread and the empty event's end word is still to
       be written, so the fifth (B) waits for room while A is scored.
     - The end words of the events after A come within 2 cycles of their
       times in the ready run, where a preload gap would move them by about
       21. In the ready run, end words of back-to-back events are within 2
       cycles of 256 apart. The flag reads 0.
     - a deferral during a window, no scoring gap (C1, C8)
   * - ``ring_wait_late``
     - Ring stream held, two 256-ring events, then two 1-ring events sent
       after both have been scored. The first is admitted with scoring idle,
       and the second lacks room through the first's preload gap. The stream
       is released early in the first's window, 672 cycles after the first
       ring word.
     - The flag reads 0 once all events have ended, and all words are taken.
     - an event admitted and not yet started (C11)
   * - ``ring_wait_hold``
     - As ``ring_wait_set``, with ``hold`` set 544 cycles after the first
       ring word, while the third event is scored.
     - After the third event, ``ring_wait`` reads 0, ``idle`` 1 and
       ``empty`` 0. Clearing ``hold`` with the buffer full sets the flag, seen
       in the first read after the write, which shows that there was no
       room. Then as ``ring_wait_set``.
     - ``hold`` blocks admission
   * - ``ring_wait_bist``
     - A wait as in ``ring_wait_set``, then a BIST start. After the drain, a
       BIST run and a ``CONTROL`` write.
     - The start is refused, ``CONTROL`` reads 0001, and ``STATUS`` shows
       ``ring_wait`` and neither ``bist_busy`` nor ``bist_done``. Every
       ``STATUS`` poll during the later BIST run, and the read after it, shows
       ``ring_wait`` 1, and the write clears it.
     - BIST start in a wait (C6), BIST run and soft reset
   * - ``ring_wait_clear``
     - In a wait, a ``CONTROL`` write that sets ``hold``, refused writes to
       ``STATUS``, ``EVENTS`` and address 0x05, two ``BIST_INJECT`` writes,
       a refused BIST start, a ``CONTROL`` write with ``hold`` set, one that
       clears ``hold`` and one in the wait that resumes. One more after the
       drain.
     - ``ring_wait`` reads 1 after the write that sets ``hold``, since the
       write's cycle is a ring wait, and 1 after the refused writes, the
       ``BIST_INJECT`` writes and the refused start. It reads 0 after the
       accepted write with ``hold`` set, 1 once ``hold`` is cleared and after
       the write in the wait, 1 after the drain and 0 after the last write.
     - set and clear in one cycle, refused writes, clear by a write
   * - ``ring_wait_core_reset``
     - In a wait, a core reset. A ``STATUS`` read reaches the top node in the
       first ring cycle after the reset ends and is sent again. Then two
       events.
     - Every ``STATUS`` read that the core executes after the reset reads
       ``ring_wait`` 0. The first read is refused at its node, as the
       interface states for about two ring cycles after a core reset, and
       the second executes.
     - clear by a core reset, access after it
   * - ``ring_wait_ring_reset``
     - After a wait and the drain, with the flag set, a ring reset alone,
       then a ``CONTROL`` write and a second ring reset.
     - ``ring_wait`` reads 1 after the first ring reset, and 0 after the
       write and after the second.
     - ring reset alone
   * - ``ring_wait_ring_write``
     - With the flag set, ``hold`` clear and the buffer drained, a
       ``CONTROL`` write of 0003 cut by a ring reset at -10, 2, 22, 45 and
       170 ns from the edge at which the top node posts it. Whenever the
       write was executed, ``hold`` is cleared and a wait and the drain set
       the flag again before the next offset.
     - ``CONTROL`` reads 0001 or 0003, and ``ring_wait`` reads 0 exactly when
       it reads 0003. At -10 ns the frame is still on the node's input and
       must not be executed, and both outcomes must occur. The write was not
       executed at -10 ns and executed at the four later offsets.
     - a write posted before a ring reset (C13)
   * - ``ring_wait_bist_refused``
     - A wait and the drain, an accepted BIST start, and a ``CONTROL`` write
       of 0003 during the run. Another ``CONTROL`` write after the run.
     - The write during the run is refused, and the next read shows
       ``bist_busy`` and ``ring_wait``. Every poll during the run and the read
       after it show ``ring_wait`` 1, ``CONTROL`` still reads 0001, and the
       write after the run clears the flag.
     - a refused write during BIST (C14)
   * - ``workload``
     - Release 1.0's sustained workload with the ring stream always ready.
     - The model's flag stays known and clear, and ``STATUS`` reads
       ``ring_wait`` 0 at the end.
     - never set with the stream ready

The interface allows either outcome for a write within 3 cycles of a wait's
start or end, and for room in the last 25 cycles of a window or the first 3
after it. The runs keep clear of both. Every write in a wait falls in one
that a read has already seen and that goes on, apart from the write that sets
``hold``, whose outcome the interface fixes. A probe of the scheduler in the
RTL run, which is not part of the bench, showed ``hold`` rising 82 cycles
into the third window and 173 before its end, B's room coming 35 cycles into
A's window, the last event of ``ring_wait_window`` admitted 36 cycles after
the empty event's window, and room in ``ring_wait_late`` 187 cycles before
the window's end.

A ring reset takes down the top node's request only at the node's next
rising edge. A probe of the node's handshake, also outside the bench, showed
the core seeing the write of ``ring_wait_ring_write`` 16 ns after the posting
edge and executing it at 28 ns, the request taken down at 50 ns for the
offsets of 2, 22 and 45 ns, and the acknowledge setting ``RESULT`` at 150 ns,
before the bench's ``RESULT`` read reaches the node. So the four later offsets
fall before the core sees the write, during its execution, after it and
after the acknowledge.

The eleven runs share one entry of ``design.json``, and ``core_reset`` and
``core_reset_sweep`` now share another, so the bench keeps the sign-off
command's twelve runs.

RTL assertion
~~~~~~~~~~~~~

``core_control`` holds an assertion, outside synthesis, that fails when the
flag rises at the end of a cycle in which ``hold``, the BIST start check or
the BIST run blocked admission (C6). It comes with the RTL patch, so every RTL
run of the bench checks it, the sign-off command's included; the netlists
lack it. In the unchanged RTL the flag is already set whenever a BIST start
meets a wait, so no run brings the checked case about. The assertion was seen
to fail, in both simulators, on the RTL edit below that drops the admission
block from the set condition (``ring_wait_hold``).

Results
~~~~~~~

Before the runs for C13 and C14 were added, all twelve entries of
``design.json`` passed on the patched RTL in the four-state simulator and in
the sign-off command's two-state simulator, and on the ECO's first final
netlist (zero delay, from unknown) in the four-state simulator, with the same
property then compiled from a separate checker file bound into
``core_control``. With the assertion moved into ``core_control``,
``ring_wait_set``, ``ring_wait_hold`` and ``ring_wait_bist`` passed again in
the four-state simulator. The sign-off command's runs are in the release
1.3 run record.

With ``ring_wait_ring_write`` and ``ring_wait_bist_refused`` added, the
release 1.3 entry and ``workload`` passed on the patched RTL in the
four-state simulator, and all twelve entries passed in the two-state
simulator. In the two-state build the release 1.3 entry takes 56,102 cycles
(36,218 before) and 2.7 s, and all twelve entries 30 s, on a machine with a
load average of about four.

The sign-off command builds the bench with its functions split over several
files, and in that build the fork in ``power_on``, inlined into every test,
lost its synchronisation variable and did not compile. ``power_on`` now
releases both cores' ring resets in one task at the same edge, as the fork
did. With that, the sign-off command's ``bench`` (16 of 16 items, RTL and
both netlists), ``coverage`` (3 of 3) and ``mutants`` (2 of 2) passed on
``ring_finder_eco3``. The one mutant that survived is release 1.0's in
``boundary_veto`` (``!soft_reset`` stuck at 1 in the stage valid of the
centre), listed in :doc:`spec`.

Each of these edits to the patched RTL was simulated with ``workload`` and
the eleven new runs in the four-state simulator, and the runs named failed
on it:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Edit
     - Failing runs (``ring_wait_`` left out)
   * - set condition without the scoring term
     - ``gap``, ``late``, ``hold``
   * - set condition without the admitted-and-not-started term
     - ``gap``, ``late``, ``clear``
   * - set condition without the admission block
     - ``hold`` (and the assertion), ``clear``
   * - set condition with room instead of no room
     - ``workload``, ``gap``, ``late``, ``hold``, ``clear``, ``core_reset``
   * - scoring term replaced by no admitted event in flight, as
       ``STATUS.idle`` counts them
     - ``window``
   * - set condition never true
     - ``set``, ``window``, ``hold``, ``bist``, ``clear``, ``core_reset``,
       ``ring_reset``, ``ring_write``, ``bist_refused``
   * - clear taking priority over set
     - ``clear``
   * - no clear by a ``CONTROL`` write
     - ``bist``, ``clear``, ``ring_reset``, ``ring_write``, ``bist_refused``
   * - clear also by a write with ``bist_start`` set
     - ``bist``, ``clear``, ``bist_refused``
   * - clear by any write, refused or not
     - ``bist``, ``clear``, ``bist_refused``
   * - clear also by a refused ``CONTROL`` write with ``bist_start`` clear
     - ``bist_refused``
   * - clear by the soft reset at the end of BIST
     - ``bist``, ``bist_refused``
   * - flag kept through a core reset
     - ``core_reset``
   * - ``core_control`` also reset by the ring reset
     - ``ring_reset``, ``ring_write``
   * - flag alone cleared while the ring reset is asserted
     - ``ring_reset``, ``ring_write``
   * - bit 12 read inverted
     - ``workload`` and all eleven

Not covered:

* A sustained run of 256-ring events with the stream always ready is not
  among the bench's runs. Run 48 ran 1,000 such events on the RTL outside
  them: scoring settles at 257 cycles an event and the flag stays clear. The
  model marks the flag unknown once such an event ends.
* Where the model has marked the flag unknown, as it does when a run holds
  the ring stream with many words outstanding, the release 1.0 and 1.1 runs
  do not check it until an accepted ``CONTROL`` write finds no wait possible
  or the core resets.
* Set winning over clear is seen only through the write that sets ``hold``.
  A clearing write in a wait that goes on reads set either way.
* That B in ``ring_wait_gap`` and the second event in ``ring_wait_late``
  waited for room was seen only with the probe. The runs check the outcome.
* The earliest ``STATUS`` read that the core executes after a core reset is
  the one sent again, since the first is refused at its node.
* A ``CONTROL`` write that the top node has posted and that a ring reset
  withdraws before the core executes it, which the interface allows, does
  not occur in the RTL, since the core executes the write before the node's
  next edge. Every offset after the posting edge in ``ring_wait_ring_write``
  found the write executed, and the outcome with the flag left set comes only
  from a frame dropped before its node posted it.

Release 2.0 grade
-----------------

The 100 MHz grade runs the bench and its release 1.1 and release 1.3 patches
unchanged, with ``+period_ns=10.0``, on its RTL and on its netlists, through
the sign-off command at both grade levels. The grade's partition has three
chains of 1,375 to 1,376 flops and the top's sixteen chains hold 19,903 scan
flops in all, with 294 spare flops off the chains. The reset synchronizers'
first stages are kept off the chain ends, since a chain's last flop also
drives its scan output. March C- takes 5,125 cycles, 51.25 us at 100 MHz.
The project's check benches (scan shift, four-state reset, BIST on the
netlist, two chained cores) run at their own 12.5 ns period, since they take
no period option. They simulate with unit delays, where the period does not
change what they check.

Release 3.0
-----------

Release 3.0 runs the bench and its release 1.1 and release 1.3 patches
unchanged, on the patched RTL and on both levels' netlists, through the
sign-off command at both levels. Its workload writes the end word of every
event to a ring bank and reads it on port 1 in the next cycle, so every event
depends on the SRAM ports' trailing edges (:doc:`spec`, section "Port clock
gates").

In run 40, on the patched RTL with all 46 gates, coverage stayed at 100% of
lines and branches, and the mutant check reached 96.7% (29 of 30) and 95% of
control (19 of 20). Two mutants survive:

* ``!soft_reset`` stuck at 1 in the boundary veto's ``stage_valid``, already
  listed for release 1.3, in logic that the patch does not touch.
* ``u_bank2.port1_select_qq`` inverted, which clocks that port in its idle
  cycles and drops the edge after each run. Port 1 only reads, so the locked
  bench cannot see it. The SRAM port clock-edge check counts that port's
  edges, and ``make test-port-edges-mutant`` runs the check on this mutant.

Scan and BIST
~~~~~~~~~~~~~

On run 41's final netlists the scan check traced sixteen chains with 19,915
scan flops: three of 1,375 to 1,376 flops in each partition, and four of 851
to 852 at the top, which gains the twelve delayed select registers of the
port gates. The 1,008 flops behind the register group gates were already on
the chains. All sixteen chains shifted a random pattern intact, and 296 spare
flops are off the chains. In scan shift ``scan_en`` holds all 46 gates open,
so every gated flop shifts at each edge, and the macros' chip selects are
held off, so the macros take no access. In scan capture the port gates follow
the shifted select registers, and the test-bypass check finds no timed path
from any of the 384 SRAM output pins under the scan-capture constraints, so
no captured value depends on whether a macro was clocked. BIST on run 41's
final netlists took 5,125 cycles and reported the injected macro 2 alone
(``000100``).

Checks of the gates
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Result on run 41
     - Bad input that fails it
   * - SRAM port clock edges (``make check-port-edges``)
     - every port clocked in its selected cycles and once after each run
       on the final netlists, 23,245 cycles (346 to 3,329 edges a port)
     - the top's netlist with the enable of ``u_ring_bank1.u_port0_gate``
       tied high (``tests/cases/port_edges/tie_gate_enable.tcl``): 23,245
       edges against 346
   * - four-state reset, with the gate enables (``RESET_X_GATES=1``)
     - all 46 enables, twelve of the port gates and 34 of the register
       groups, known for 399 ``clk`` cycles after both resets, and the six
       control outputs for 400, on the RTL and on the final netlist
     - the RTL with the port 1 delayed select register of the ring banks
       left without its reset (``tests/cases/reset_x_gate_enable.patch``)
   * - floorplan checks of the placed and final top
     - twelve SRAM clock pins on gates of their own within 7.370 um, each
       gate's clock from ``clk`` through buffers and inverters alone (10 to
       12 cells at the final stage)
     - the final top with ``u_ring_bank0.u_macro/clk1`` wired past its gate
       (``tests/cases/floorplan_gate_bypass.tcl``)
   * - kept cells at every stage
     - the 824 don't-touch cells and nets as recorded at the floorplan
     - the placed top with one address driver's final stage resized to
       ``clkinv_8`` (``make test-protected``)

The edge check runs the workload with a monitor bound to both ports of every
macro. The monitor counts from the first falling edge of ``clk`` after the
reset at which the chip select is known, and a port passes only with no
unknown chip select or clock edge and with as many clock edges as selected
cycles plus one for each run of them, less one if the simulation ends
inside a run.
The check exists because a gate stuck open changes no function, so the bench
and the mutant check cannot see it. The other bad inputs of release 3.0's
checks are run by ``make test-checks-low-power``.

Two more checks answer finding F10 of :doc:`design_review`. Sign-off's
equivalence compares release 3.0's netlists with release 3.0's own RTL, so
``make check-gated-groups`` compares the boundary veto, the event tracker
and the result buffer of release 3.0 with those of release 1.3, and
``make test-check-gated-groups`` passes only when that check fails on a bad
copy of one of them. Each module of release 3.0 is synthesized alone and
proved equal both to release 1.3's module and to its own RTL, with every
register paired by name, ``scan_en`` low and ``clk`` the only clock. In run
43 all six proofs passed in about a second each, and the target failed as it
should on a released-set gate without its soft reset and on late entries
loaded on the first push only. The proofs look for no glitches on clocks or
resets, and scan mode is not covered.
``make test-port-edges-mutant`` runs the edge check on the release's RTL,
where it must pass, and on a copy with ``u_bank2.port1_select_qq`` inverted,
where it must fail on that port. On release 3.0's RTL the target passes, and
the mutant's port 1 of ``u_bank2`` sees 22,669 clock edges against 1,368.

Not covered:

* A core reset inside an access leaves the macro port's input registers
  selected, since the gate stops the clock before the deselect is
  registered. The bench's SRAM model would flag a later port 1 read of a
  word that port 0 was writing as a collision, but the design makes none,
  because the bitmap clear and the ring buffer's restarted pointers give
  port 0 a new access first. No run resets the core inside an access.
* The simulator warns that ``u_tracker.passed`` has several writers, since
  each bank's gated block writes its own bits. Synthesis, equivalence and the
  bench are not affected, and the code is left as it is.
* No pattern generation has been run, as in the earlier releases, so there
  is no fault coverage figure for the gates or the delayed select registers.

Release 3.1
-----------

Release 3.1 also opens each SRAM port's clock gate while the core reset is
held (:doc:`spec`, section "Release 3.1: a metal-only reset edge for the SRAM
ports"). The project's checks run on its ECO netlist with release 3.0's
partition (``make checks-low-power-eco1``).

SRAM port clock edges
~~~~~~~~~~~~~~~~~~~~~

For release 3.1 the edge check also counts the reset edges
(``PORT_EDGES_RESET=1``). A port must see its selected cycles, one trailing
edge after each run of them and every edge at which the wrapper's synchronized
reset (``core_rst_n`` out of ``u_core_reset``, not the ``rst_n`` pin) is low.
An edge with that reset low counts once, as a reset edge, whatever the chip
select. The reset clears both select registers, so a run that it cuts has no
trailing edge of its own, and the run's next edge is a reset edge. A cut run is
therefore counted once, among the reset edges. Each port must also see exactly
8 reset edges on the workload, as derived in the release's section of
:doc:`spec`, and a count taken from the pin would fall two short. The check
finds the synchronized reset in the RTL or netlist before the run and fails
where it cannot.

On release 3.1's RTL every port passes, with 23,245 cycles, 8 reset edges and
no cut run a port, and 354 to 3,337 clock edges. On release 3.0's RTL under the
same count all twelve ports fail, each missing its 8 reset edges and nothing
else.
``make test-checks-low-power-eco1`` runs the check's bad inputs on release
3.1's files: the top with the enable of ``u_bank0.u_port0_gate`` tied high,
the top with the synchronizer's flops renamed, and release 3.0's final
netlists, on which every port must miss its reset edges alone.

Mutants
~~~~~~~

Sign-off's mutant check on release 3.1's RTL
(``signoff/ring_finder_low_power_eco1.toml``) caught 29 of 30 mutants of the
whole draw and 18 of 20 of the control draw, with one set aside and two of the
control draw equivalent. Three survive:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why the bench passes
     - Test that catches it
   * - 24, ``!soft_reset`` stuck at 1 in the boundary veto's ``stage_valid``
       (``boundary_veto.sv`` line 47)
     - no centre word is valid when the soft reset at the end of BIST comes,
       listed since release 1.3 (:doc:`spec`, section "Verification"), in
       logic that release 3.1 does not touch
     - none, listed as in releases 1.3 and 3.0
   * - 106, the reset term of ``u_ring_bank0.u_port0_gate``'s enable
       inverted (``ring_bank.sv`` line 126)
     - the gate is shut while the reset is held and open in every cycle
       after it, with the chip select off in every added cycle, so no access
       changes
     - ``make test-port-edges-mutants-low-power-eco1``
   * - 107, ``u_bank2.port1_select_qq`` inverted (``bitmap_bank.sv``
       line 118)
     - the port is clocked in its idle cycles and loses the edge after each
       run, and port 1 only reads
     - ``make test-port-edges-mutants-low-power-eco1``, and
       ``make test-port-edges-mutant`` on release 3.0's RTL

``make test-port-edges-mutants-low-power-eco1`` runs the edge check with
release 3.1's count on the release's RTL, where it must pass, and then on two
copies of it, each with one of mutants 106 and 107 alone, where it must fail
on the mutated port. It passes on release 3.1's RTL, and each mutated port is
the only one that fails:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing port
     - Clock edges
     - Expected
   * - 106
     - ``u_ring_bank0.u_macro`` port 0
     - 23,237
     - 354
   * - 107
     - ``u_bank2.u_macro`` port 1
     - 22,669
     - 1,376

Mutant 106's port takes no edge in the reset and one at every cycle after it.
The mutants are made in the RTL by ``tests/cases/port_edges/ring_bank_mutant.tcl``
and ``tests/cases/port_edges/bitmap_bank_mutant.tcl``, and neither target runs
on a netlist.
