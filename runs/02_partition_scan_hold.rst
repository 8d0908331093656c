Partition scan-shift hold and timing views
==========================================

The first routed partition (``RADII`` = 10, flow of commit ``e1b5a63`` before
its last fix) went through a whole sign-off run, which ended in
``SIGNOFF FAIL``. Its slack check failed in ``scan_shift`` alone:

.. code-block:: text

   setup/hold scan_shift ss   -1.064 ns   607 of 7343 endpoints, -93.8 ns total
   hold scan_shift tt         -0.663 ns
   hold scan_shift ff         -0.471 ns
   output_hold scan_out[2]    -0.67 / -0.45 / -0.33 ns (ss / tt / ff)

In scan shift both clocks run in phase at 40 ns, so the paths between
``reg_ring_clk`` and ``clk`` flops are timed as ordinary single-clock paths
there, while the flow's constraints had treated them as crossings. The ring
clock's tree had 0.54 ns of insertion against 2.3 ns for the core clock, so
every shift path from a ring flop into a core flop missed hold by the
difference. The clock-tree stage now delays the ring clock's root with
balancing buffers until the two mean arrivals match (2.12 ns against
2.08 ns). A rerun of ``slack,clocks,electrical,crossings`` on the new layout
passed slack in all 45 items, with setup +2.925 ns and hold +0.085 ns.

The same run showed that the partition's Liberty views were written with ideal
clocks and placement estimates. The clock-to-output of ``center_valid`` read
1.08 ns instead of 3.23 ns, which would have hidden hold and overstated setup at
the top. The views of a routed stage are now written with propagated clocks and
the extracted parasitics of their corner.

Still failing in that run, and open: ``crossings`` (chain 2 ended on a ring
node payload register), ``structure`` (the lockup latch not listed, and
``test_mode`` unread in the partition), ``exceptions`` (six exceptions matched
no path), ``rtl`` (51 registers of ``u_peak_veto`` not paired), and the bench,
gate simulation, coverage, mutants, power and IR checks, which could not run
because the bench did not compile in Verilator and a simulation was killed for
memory.
