Release 1.0
===========

Run 14 is the release run. In a clean clone of commit ``761cffc``, beside the
locked limits, we ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release``,
then ``make handoff`` and ``make test-checks``. The flow rebuilt both levels
from their sources to the same layouts as run 13, byte for byte, so the
figures of run 13 stand and the ``record`` check compared every main figure
with ``runs/signoff.csv``. ``make signoff`` took 36 minutes, ``make
test-checks`` a minute and a half.

Sign-off
--------

.. code-block:: text

   ring_scorer, --release
   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ring_scorer: 29 passed; not applicable: frozen, macros, rebuilt,
         levels, faults

   ring_finder, --release
   PASS  lock         2 of 2 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        90 of 90 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ring_finder: 31 passed; not applicable: frozen, rebuilt, faults

   CHECK reset-x PASS, scan-shift PASS (16 of 16 chains, longest 1376),
         sram-slack PASS (worst 2.538 ns), test-bypass PASS,
         flat-timing PASS (func ss setup 0.916 ns, func ff hold 0.089 ns),
         bist-netlist PASS (5125 cycles), floorplan PASS, floorplan-top PASS,
         handoff PASS

Hand-off views
--------------

``make handoff`` wrote the top's GDS, its LEF with the north-east keep-out
cut from the obstructions on every layer up to met3, its Liberty view at ss,
tt and ff (one session each, 210 pins and 418 timing groups), both levels'
netlists and SPEF per corner, and 21 standalone SDC files, one per level,
mode and corner. The read-back ran in sessions outside the flow:

.. code-block:: text

   CHECK handoff PASS current: 9 copies equal the final files;
         sdc ring_finder func ss: all objects matched, all endpoints and
         registers timed (2 by path delays alone); ... 21 SDC files in all;
         lef: 210 signal pins (104 south met2, 72 west met3, 34 east met3),
         keep-out free below met4;
         view ss: view within 0.020 ns of flat timing in 8 port groups,
         largest -0.007 ns (ring_out setup), resets not compared
         view tt: ... largest -0.005 ns (scan_out setup)
         view ff: ... largest -0.002 ns (scan_out hold)

The view's port timing is compared with flat timing of both netlists in eight
port groups, setup and hold, at each corner. The check allows 0.02 ns, since
the view's tables are interpolated between its slew and load points. The
largest difference was 0.007 ns at ss (ring stream output setup), 0.005 ns at
tt and 0.002 ns at ff, each on the pessimistic side. The resets are timed but
not compared, because their bound ignores clock latency, which the view
folds into its arcs.

Each SDC has the budget reference resolved to numbers. The clock arrival at
the reference register that the timer uses for each check is added to the
input delays and taken from the output delays, 4.10 to 4.56 ns at ss, 2.25 to
2.50 ns at tt and 1.49 to 1.67 ns at ff at the top. Re-timed against the
project's own constraints, the inputs give the same slack and the outputs up
to 0.40 ns less at ss, because a number cannot carry the credit for the
clock path that an output register shares with the reference register.

Bad inputs
----------

.. code-block:: text

   CHECK test-reset-x PASS fails on tests/cases/reset_x_ring_valid.patch
   CHECK test-scan-shift PASS fails on a top netlist with one chain cut
   CHECK test-sram-slack PASS fails on tests/cases/sram_slack_fast_clock.sdc
   CHECK test-test-bypass PASS fails on constraints/ring_finder/func.sdc
   CHECK test-flat-timing PASS fails on a top netlist with u_scorer1/row_valid open
   CHECK test-bist-netlist PASS fails on tests/cases/bist_stuck_bit.patch
   CHECK test-floorplan PASS, test-floorplan-top PASS
   CHECK test-handoff PASS fails on tests/cases/handoff_unknown_port.sdc appended
         to the func SDC at ss: STA-0366 port hit4_valid not found
   CHECK test-handoff PASS fails on a partition netlist changed after the hand-off
   CHECK test-handoff-paths PASS fails on constraints/ring_finder/interfaces.sdc,
         which names /opt/signoff/sdc.tcl

What was not run
----------------

No pattern generation was run, so there is no stuck-at coverage figure. The
hand-off views were read back by the project's check and the timer, not by a
chip-level flow.
