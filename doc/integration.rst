Integration notes
=================

The chip carries two ring finder cores, one per detector sector. Each core
takes its sector's four link receivers on the west edge, drives the output
serializer from the east edge, and joins the chip's register ring on the
south edge. This note gives what the surrounding logic and the host must do.

Receivers
---------

* The four receivers of a sector tag every event alike and send their events
  in the same order of tags. Every stream closes every event with a last word,
  even when it has no hits for it.
* A receiver may run ahead of the others. It is held on a tag it has already
  closed until that slot is free again, so it needs no buffering of its own
  beyond its link FIFO.
* After a core reset the hit streams stay not ready until the host sets
  ``CONTROL.enable``. Before that, the receivers drop the events that the
  reset cut, and all four start again at one new event.
* The stream ports are timed with 5.0 ns of the period outside the core in
  both directions, which assumes receivers adjacent to the west edge.

Serializer
----------

* Ring words and end words leave on one valid/ready stream. The serializer
  may hold ``ring_ready`` low for any time. The core then stops admitting
  events once the buffer is short of room for a full event, and the hit
  streams back up.
* The port is timed with 6.0 ns of the period outside the core in both
  directions, since the serializer sits across the die.

Host
----

Power-up and core reset:

#. Release ``rst_n`` and ``reg_ring_rst_n``.
#. Read ``STATUS`` of node 0 until ``clearing`` is clear.
#. Set ``CONTROL.hold``, load the masks and thresholds of nodes 1 to 4 (the
   same values in each), and read ``RESULT`` after each write.
#. Write ``CONTROL`` with ``enable`` set and ``hold`` clear.

Changing masks: set ``hold``, wait for ``STATUS.idle``, load, clear ``hold``.

Memory BIST: wait for ``STATUS.empty`` and ``STATUS.idle`` (for example with
``enable`` clear and the ring stream drained), write ``CONTROL`` with
``bist_start`` set, read ``RESULT`` to see whether the start was accepted,
then poll ``STATUS`` until ``bist_done``. ``bist_fail_mask`` names the failing
macros, and ``BIST_CYCLES`` gives the run's length.

Clocks and resets
-----------------

* ``clk`` is 80 MHz, ``reg_ring_clk`` 20 MHz and asynchronous to it. In scan
  shift both run at 25 MHz in phase.
* Both resets may be asserted asynchronously and are released inside the core
  through two-flop synchronizers. Either may be pulsed alone. The effect of
  each is given in :doc:`interface`.
* In test mode the synchronizers are bypassed, so the resets must be held
  inactive during scan shift.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the core
   * - hit streams
     - west
     - 5.0 ns, ``clk``
   * - ring stream
     - east
     - 6.0 ns, ``clk``
   * - register ring
     - south
     - 20 ns, ``reg_ring_clk``
   * - clocks, resets, test
     - south
     - asynchronous resets, 40 ns in scan shift

The north-east corner of the core, a square of one fifth of the core width, is
kept free for the process monitor. The core uses only met4 and met5 there.

Power
-----

The core is fed at the ends of its horizontal met5 straps on the west and east
edges. Its static drop of at most 3% per rail is counted from those points,
2.0% in the top's grid and 1.0% inside a partition.
