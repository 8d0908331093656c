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
