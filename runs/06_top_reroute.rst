Top rerouted with the committed flow
====================================

The first routed top (:doc:`04_top_signoff`) came from a working flow state.
The top was then rebuilt from synthesis with the flow of commit ``6d5cac1``,
which rebuilds the partition unchanged, in 6 minutes 52 seconds on 8 threads.

At the planned width of 2450 um the global route overflowed by about 33,000
tracks in the west strip, the capture strip and the cluster channels. The die
width is now the sum of its columns, 2609.58 um, with the height of 1900 um
kept. With soft blockages over the cluster channels and lighter layer
adjustments, the global route ended with 447 tracks over the adjusted
capacity on 333 edges, all at the cluster centre, and none short of free
tracks. Detailed routing finished with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 13,101 cells
   * - placement
     - WNS 0, worst +1.97 ns at ss, utilization 60.7%
   * - clock tree
     - setup +1.93 ns, hold +0.09 ns (estimated wires)
   * - detailed route
     - 0 violations, antenna nets 13 before repair and 4 after
   * - final, extracted
     - setup +1.437 ns at ss, hold +0.115 ns at ff, 17,428 cells, 186,609 um2

A sign-off run of the layout and timing groups on this layout gave:

.. code-block:: text

   PASS  placement, macros, grid, routing, clocks (clock-pin slew 103 ps at tt,
         skew 0.267 ns; failed only on its stale pending row)
   FAIL  slack       setup +1.547 ns and functional hold +0.132 ns pass;
                     hold/scan_shift -0.053 (ss), -0.109 (tt), -0.077 ns (ff),
                     u_node.request_level to u_request_sync.capture/D
   FAIL  electrical  126 slew pins over at ss, worst 3.014 ns (at most 1.5);
                     13 capacitance pins over; SRAM address pins up to 0.0611 ns at ff
   FAIL  antenna     4 nets, long met5 wires into small gates

The clock slew at the bitmap banks' write-data registers is now met. The
scan-shift hold miss lies on the top node's request into its synchronizer's
first stage. The constraints set a hold false path on the synchronizers'
first stages, and the flow's constraints do too, so hold repair never sees
the path, while sign-off times it in scan shift, where both clocks run in
phase. The slew misses sit on nets that
detour round the cluster centre, where about 150 nets have to cross a
horizontal channel of about 140 tracks. A repair round after routing cut the
misses from 52 to 18 but cost 0.55 ns of setup and was left out.

Next: take the request synchronizer's first stage out of that false path in
the flow's shift timing, move the partition's ring pins or reorder the ring so
that only one hop crosses the cluster centre, and then repair slew after
routing. DRC, LVS, power and the function checks were not rerun on this
layout.
