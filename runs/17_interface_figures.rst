Register-ring busy time, hit load and sustained 256-ring events
===============================================================

Three figures in :doc:`../doc/interface` were corrected: how long a
register-ring node stays busy after posting, the hit load that fills within
one scoring window, and what a sustained run of 256-ring events does to the
ring buffer and ``STATUS.ring_wait``. Each was traced in the RTL and measured
in run 48, RTL simulations from the bench of commit ``43da090`` with three
tasks and a plusarg for the ring clock's phase added for the run. No RTL, constraint or layout changed.

Register-ring busy time
-----------------------

The interface said that a node is busy for at most 5 ``reg_ring_clk``
cycles. We traced the handshake in ``reg_ring_node.sv`` with the core's
registered answer one ``clk`` cycle after ``request_valid`` (node 0 and the
partitions alike). The request level crosses two flops into ``clk``, the core
answers, and the acknowledge crosses two flops back, then the same again for
the fall. The worst case at 12.5 ns puts a ``clk`` edge just after each ring
edge R0, R1, and so on:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - R0
     - request posted, its level rises too late for the ``clk`` edge at R0 + 0.1 ns
   * - R0 + 12.6, R0 + 25.1
     - request synchronizer, ``request_valid``
   * - R0 + 37.6, R0 + 50.1
     - core answer registered, acknowledge rises just after R1
   * - R2, R3
     - acknowledge synchronizer, acknowledge seen
   * - R4
     - request level falls, ``RESULT`` done
   * - R4 + 37.6
     - acknowledge falls
   * - R5, R6
     - acknowledge seen low only after R6

A request that reaches the node at R6 is refused, one at R7 is posted, and a
``RESULT`` read at R5 reads done. With ``clk`` at 10.0 ns four ``clk``
periods end before R1 whatever the phase, so everything comes one ring cycle
earlier (posted from R6, done from R4). A ``CONTROL`` write with
``bist_start`` set is answered after the start check's settle count, five
``clk`` cycles later, which moves the acknowledge past one more ring edge at
either clock: posted from R8 and done from R6 at 12.5 ns, posted from R7 and
done from R5 at 10.0 ns. The interface now gives these in a table.

On release 3.1's RTL, run 48 posted a read at node 0 and at node 1 and a
``CONTROL`` write with ``bist_start`` at node 0, then sent a second request or a ``RESULT`` read n
ring cycles later, for n from 3 to 9. The ring clock's first edge was moved
in steps of 0.4 ns across a whole ``clk`` period, 32 phases at 12.5 ns and 25
at 10.0 ns, and onto the ``clk`` edges. The simulator has no clock-to-output
delay, so coincident edges stand in for a ``clk`` edge that comes just after
the ring edge.

.. list-table:: Least n at which RESULT reads done and a request is posted (run 48)
   :header-rows: 1

   * - ``clk`` period, phase
     - read, RESULT
     - read, request
     - ``bist_start``, RESULT
     - ``bist_start``, request
   * - 12.5 ns, coincident edges
     - 5
     - 7
     - 6
     - 8
   * - 12.5 ns, every other phase
     - 4
     - 6
     - 6
     - 8
   * - 10.0 ns, every phase
     - 4
     - 6
     - 5
     - 7

Nodes 0 and 1 gave the same figures, every larger n was posted or done, and
every first request was posted.

Run 48: hit load
----------------

The interface said that an event of up to about 400 hits fills within the
256 cycles of scoring one event. Run 48 put random events through release
3.1's RTL. Each event holds distinct pixels drawn at random, each sent on
one of the four streams at random, with the streams never idle, the ring
stream always ready and the workload's masks and thresholds::

   while (ev.pixel_count() < hits) begin
     row = random_below(GRID);
     column = random_below(GRID);
     ev.set_pixel(row, column);
   end
   ev.spread(0, 4'b1111);

The run counted the cycles between consecutive ``row_start`` pulses of the
scheduler. The end words on the ring stream, which the workload's figure
uses, moved by a cycle in a few runs where scoring held 256 cycles.

.. list-table:: Scoring starts more than 256 cycles apart (clk 12.5 ns, one seed a run)
   :header-rows: 1

   * - Hits an event
     - Runs of 40 events
     - Runs of 80 events
     - Longest gap (cycles)
     - Worst mean (cycles an event)
   * - 280
     - 0 of 64
     - not run
     - 256
     - 256.00
   * - 290
     - not run
     - 0 of 128
     - 256
     - 256.00
   * - 300
     - 0 of 64
     - 0 of 128
     - 256
     - 256.00
   * - 310
     - not run
     - 1 of 128
     - 266
     - 256.13
   * - 320
     - 1 of 64
     - 2 of 128
     - 268
     - 256.15
   * - 340
     - 3 of 64
     - not run
     - 275
     - 256.49
   * - 380
     - 12 of 64
     - 35 of 128
     - 334
     - 257.95
   * - 400
     - 46 of 64
     - not run
     - 344
     - 262.95

At 10.0 ns, 300 hits gave no gap over 256 in 128 runs of 80 events on
release 3.1's RTL and in 128 on release 2.0's, and 380 hits lost cycles in 4
of 32 runs on release 2.0's (longest gap 278). In the runs of 80 events the
lost cycles at 310 and 320 hits fell between the first two events after the
core was idle, and at 380 hits up to the eighteenth. The per-bank rates of the interface hold as
long-run rates, but a stream whose next hit waits for its bank holds back
the hits behind it, so 300 hits is the load stated.

Run 48: sustained 256-ring events
---------------------------------

The interface said that a sustained run of 256-ring events sets the flag
after several hundred events. The same bench ran 1,000 events of 256 rings
(one pixel in every 2 x 2 block, the directed runs' centre mask) with the
ring stream always ready, on release 3.1's RTL at 12.5 and 10.0 ns and on
release 2.0's at 10.0 ns. All three gave the same cycles::

   SCRATCH 1000 row starts, first spacing other than 256 at start 697, room_wait cycles 0, most committed 1023
   SCRATCH start 697: 257 after the one before, admitted 24 cycles before it
   SCRATCH STATUS after 1000 full events: 0401, ring_wait 0

Scoring started every 256 cycles up to event 696 while the buffer filled by
one entry an event. From event 697 on, each event was admitted 24 cycles
before its ``row_start``, inside the preload gap, and scoring ran at 257
cycles an event. The scheduler's ``room_wait`` was never high, and
``STATUS`` read empty and idle with ``ring_wait`` clear.

Not checked
-----------

* The three tasks of run 48 are not bench tests and no make target runs
  them. The code above and the settings given repeat the run.
* The hit load is a statistical figure. 300 hits held in 448 runs with rows
  and streams at random. An event whose hits fall on fewer banks or come on
  fewer streams can take longer.
* The register-ring worst case rests on coincident edges in a simulation
  without delays, and was not run on a netlist with timing.
