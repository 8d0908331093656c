Interface specification
=======================

The ring finder takes hits of one detector sector on four streams, sets them
into a 32 x 32 bitmap per event, scores every pixel as a ring centre for each
radius, and sends the rings that survive a 3 x 3 veto on one stream. A register
ring on its own clock loads the scoring masks and thresholds and runs memory
BIST. This document gives what is seen at the ports and registers of the top
(``ring_finder``) and of the scoring partition (``ring_scorer``), fully enough
to write a testbench from. Sizes are those of the package ``ring_finder_pkg``
with ``RADII`` = 10. Release 1.2 adds spare cells only, so everything here
holds for it as for release 1.1. Release 1.3 adds ``STATUS`` bit 12 and
changes nothing else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 12.5 ns. All stream ports are sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released after two
       ``clk`` edges.
   * - ``reg_ring_clk``
     - in
     - Register-ring clock, 50 ns, asynchronous to ``clk``.
   * - ``reg_ring_rst_n``
     - in
     - Register-ring reset, active low, asserted asynchronously, released after
       two ``reg_ring_clk`` edges.

A core reset alone clears the event slots, pointers, masks, thresholds,
``CONTROL`` and the BIST results, and empties the ring buffer. Afterwards the
core writes zeros into every bitmap word (256 cycles). The register ring keeps
running through it. A frame for a core register that reaches its node while
the core is in reset, or while a request posted before the reset is still
being returned, comes back refused. The hit streams stay not ready until the
host sets ``CONTROL.enable`` again, so the receivers can discard events that the
reset cut and restart all four streams at one new event.

In release 3.1 a core reset also clocks the SRAM macros. While the core's
synchronized reset is held in functional use and BIST, all twelve macro ports
are clocked at every ``clk`` edge with their chip selects off, so each macro
has registered a deselect when the reset ends. The synchronizer holds the
reset for two edges after the pin is released, so this holds even when
``clk`` starts only then. In release 3.0 a port whose access the reset cut
kept that access in the macro's input registers until its next access.
In test mode the pin resets the core directly and the tester changes it only
with the clocks stopped, so the reset alone gives the macros no edge, but a
capture pulse given while the reset is held clocks every port once. Their
chip selects are held off in test mode, and every shift clocks every port.
None of this is seen at the core's ports.

A register-ring reset alone drops every frame in flight and clears the ring
nodes and their ``RESULT`` registers. Scoring goes on with the masks and
thresholds it has. A request already posted to the core is executed at most
once, and its outcome is lost. A node refuses frames until the core side has
returned the acknowledge of that request.

Frames and stream words offered while their domain is in reset, or within the
two cycles of the reset synchronizer after release, are not taken. In test mode
(``test_mode`` = 1) both synchronizers are bypassed and the pins reset directly.
Registers with a synchronous reset, the ring nodes with their ``RESULT``
registers and the partitions, clear in test mode only at a clock edge while
the reset is held.

Hit streams
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hit0_valid`` to ``hit3_valid``
     - in
     - A word is offered.
   * - ``hit0_data[15:0]`` to ``hit3_data[15:0]``
     - in
     - Hit word.
   * - ``hit0_ready`` to ``hit3_ready``
     - out
     - The word is taken at a rising edge with valid and ready both high.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - pixel column (0 to 31)
   * - 9:5
     - pixel row (0 to 31)
   * - 14:10
     - event tag (0 to 31)
   * - 15
     - last flag

A word with the last flag clear sets the pixel (row, column) in the bitmap of
its event. Setting a pixel that is already set changes nothing. A word with the
last flag set closes the event on its stream and sets no pixel, whatever its
column and row are. An event is the union of the pixels sent with its tag on
all four streams, and it is complete once all four streams have closed it. The
four streams must send their events in the same order of tags. A stream that
has closed tag t sends tag t again only for a later event.

Every tag is an event slot with the states free, filling, complete, scoring
and clearing. The first word of a tag moves a free slot to filling. A stream's
word with tag t is held (not taken) while:

* the stream has closed t and slot t has not yet returned to free, or
* slot t is complete, scoring or clearing.

Other streams go on while one stream is held, so a stream may close up to 32
events ahead of the others, with one more word waiting in its input register.
``hitN_valid`` may fall before its word is taken, which withdraws the word. A stream is also held while ``CONTROL.enable`` is
clear, during a core reset and the bitmap clear after it, and while BIST runs or
is being started. Each stream has a one-word input register at its pins, so
``ready`` can be high while a word already taken waits in that register. The
order in which hits of different streams reach the bitmap is free. A last word
behind a hit on the same stream always counts after that hit.

Each bank fills one hit every two cycles when consecutive hits fall on
different rows, since every hit is a read-modify-write on the bank's one
read-write port, and one hit a cycle when they fall on the same row. An event
of up to 300 hits, with rows and streams at random, fills within the 256
cycles of scoring one event.

Complete events are scored in the order in which they completed. An event is
admitted to scoring only when the ring buffer can take all its rings
(at least 257 free entries beyond the unwritten part of the reservations of
admitted events), so the scoring never stalls. While the ring stream is held
off, admitted events still finish and further events wait as complete. Scoring takes 256 ``clk`` cycles
an event, and consecutive events are scored without a gap as long as the next
event is admitted at least the preload gap (about 21 cycles, see "Release 1.3:
ring wait flag") before the current one's scoring window ends. After scoring, the
slot's rows are cleared and it returns to free.

Scoring
-------

Let B(r, c) be pixel (row r, column c) of an event's bitmap, with B = 0 outside
rows and columns 0 to 31. For a centre (r, c) and radius index k (0 to
``RADII`` - 1), the score is

    S_k(r, c) = sum over i, j in 0..11 of B(r - 6 + i, c - 6 + j) AND M_k[12 i + j]

where M_k is the 144-bit mask of radius k (bit 12 i + j is window row i, column
j). The radius qualifies when S_k is not zero and S_k is at least the 8-bit
threshold T_k. The best radius of a centre is the qualifying radius with the
highest score, and the lower index among equal scores. A centre with a
qualifying radius is a candidate, and its score is that of its best radius. A
centre that is not a candidate has score 0.

A candidate (r, c) is a ring when its score is at least the score of every
neighbour (r', c') (the 8 centres with abs(r' - r) <= 1, abs(c' - c) <= 1 that
lie in the bitmap) that comes before it in raster order (r' < r, or r' = r and
c' < c), and greater than the score of every neighbour that comes after it. Two
equal neighbours therefore never both survive, and exactly one of them survives
when nothing else vetoes them. At most 256 rings come from one event.

Ring stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_valid``
     - out
     - A word is offered. Once high, it stays high with the word unchanged
       until the word is taken.
   * - ``ring_data[31:0]``
     - out
     - Ring word or end word.
   * - ``ring_ready``
     - in
     - The word is taken at a rising edge with valid and ready both high.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - centre column
   * - 9:5
     - centre row
   * - 13:10
     - radius index
   * - 21:14
     - score (member hits)
   * - 26:22
     - event tag
   * - 30:27
     - 0
   * - 31
     - 0

.. list-table:: End word
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - rings of the event (0 to 256)
   * - 21:9
     - 0
   * - 26:22
     - event tag
   * - 30:27
     - 0
   * - 31
     - 1

Every event that is scored gives its rings, each exactly once,
and then its end word. The order of rings within an event is free. Events
end in the order in which they were scored, but the rings of the next event may
come before the end word of the previous one. Every word carries its tag, and
a tag is not reused before its end word has been written to the buffer.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_ring_in_valid``
     - in
     - A frame enters the ring.
   * - ``reg_ring_in_data[31:0]``
     - in
     - Frame.
   * - ``reg_ring_out_valid``
     - out
     - A frame leaves the ring.
   * - ``reg_ring_out_data[31:0]``
     - out
     - Frame.

The ring has no flow control. Every node registers the frame once per
``reg_ring_clk`` cycle, and the ring runs top node (node 0), ``u_scorer0`` to
``u_scorer3`` (nodes 1 to 4) and the top's output register. A frame entering in
cycle n leaves in cycle n + 6. Frames may follow each other in every cycle.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - write (1) or read (0)
   * - 30:28
     - node (0 to 4)
   * - 27:20
     - register address
   * - 19:4
     - data
   * - 3:2
     - 0 in release 1.0, ``core`` in release 1.1
   * - 1
     - done
   * - 0
     - error

The host sends frames with done and error clear. A frame for another node
passes unchanged (in release 1.1 apart from ``core``), so a frame for node 5,
6 or 7 returns with both bits clear.
A node answers a frame for its own number whatever done and error already
hold, so in release 1.0 two cores must not be chained on one ring. The second
would post again every request that the first had answered. Release 1.1 adds
the ``core`` field for that case (see below).
At its own node a frame is answered in one of three ways:

.. list-table::
   :header-rows: 1

   * - Case
     - done
     - error
     - Effect
   * - Read of ``RESULT`` (address 0xFF)
     - 1 when the last posted request has finished
     - 1 when the last posted request was refused by the core
     - data is the last posted request's read data (0 for a write)
   * - Other address, node idle, core out of reset
     - 1
     - 0
     - the request is posted into ``clk``
   * - Other address, a request still in flight, or core in reset
     - 0
     - 1
     - nothing

A posted request is carried into ``clk`` by a level request and acknowledge
through two-flop synchronizers, with the request's fields held in registers that
have no reset. The core decides there whether to execute it or refuse it, and
the outcome and read data come back with the acknowledge into ``RESULT``. A
node is busy from posting until the acknowledge has returned and dropped again.
For a frame that reaches a node n ``reg_ring_clk`` cycles after that node
posted a request, the table gives the n from which a ``RESULT`` read reads
done and a new request is posted, whatever the phase of the two clocks. A
request at a smaller n may be refused.
The core answers a ``CONTROL`` write with ``bist_start`` set only after the
start check, so after such a write both are one cycle later.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - ``RESULT`` done from n
     - Next request posted from n
   * - 12.5 ns
     - 5 (6 after ``bist_start``)
     - 7 (8 after ``bist_start``)
   * - 10.0 ns (release 2.0)
     - 4 (5 after ``bist_start``)
     - 6 (7 after ``bist_start``)

A request that the core finds already raised when it leaves reset is
acknowledged as refused and not executed. The host reads ``RESULT`` of a node
after each request whose outcome or data it needs.

A posted or refused frame leaves its node with its data field unchanged.
Posting clears ``RESULT``, and so does a ring reset (done 0, error 0, data 0).
``RESULT`` data is 0 after a write and after a refused request. Reads of
``RESULT`` are answered in every cycle, also in the cycles right after a ring
reset.

Around the resets the nodes answer as follows.

* After ``reg_ring_rst_n`` is released, every node refuses frames (done 0,
  error 1) in its first two ``reg_ring_clk`` cycles, the time it takes to see an
  acknowledge left over from before the reset. The first frame sent after the
  release is therefore refused at nodes 0 and 1.
* A core reset reaches the nodes through a two-flop synchronizer. A frame that
  arrives up to three ring cycles after ``rst_n`` falls can still be posted.
  Its ``RESULT`` reads refused if the core is still in reset when the request
  reaches it. A request that reaches the core after a short reset has ended
  is executed, and a read then returns the register's reset value. Frames are
  refused for about two ring cycles after the core's reset is released.
* A request that the core executed in the cycles just before a core reset
  reads done if its acknowledge had been raised before the reset, and refused
  otherwise. A raised acknowledge is kept through the reset until the request
  drops. Either way the reset clears what the request wrote.

Release 1.1: cores on one ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 several cores can share one ring, with each core's
``reg_ring_out_*`` driving the next core's ``reg_ring_in_*`` and the last
core's outputs returning to the host. All cores of a ring run on the same
``reg_ring_clk``. A ring holds at most four cores. Frame bits 3:2 become
``core``. The host sets ``core`` to k, the number of cores that the frame
passes before the core it addresses, so 0 addresses the first core after the
host.

.. list-table:: What a core does with ``core``
   :header-rows: 1

   * - ``core`` on arrival
     - Inside the core
     - On leaving
   * - 0
     - The nodes see the frame as in release 1.0, and the node that it names
       answers it.
     - ``core`` becomes 3.
   * - 1, 2 or 3
     - The frame is hidden. Its five nodes see node 7 and pass it unchanged,
       and the original node field is restored before the frame leaves.
     - ``core`` is decremented by one.

So a frame is answered only in the core that it reaches with ``core`` = 0. On
a ring of n cores a frame sent with ``core`` = k is answered by exactly one
core when k < n, and by none when k >= n. Either way it returns to the host
with ``core`` = (k - n) mod 4, and an unanswered frame returns otherwise as it
was sent. On two cores, for example, ``core`` = 0 reaches the first core and
returns as 2, ``core`` = 1 reaches the second and returns as 3, and
``core`` = 2 or 3 is answered by neither and returns as 0 or 1. A frame for
node 5, 6 or 7 is answered by no core whatever its ``core``.

A frame takes six ``reg_ring_clk`` cycles through each core. One sent in cycle
n reaches core j (j = 0 for the first) in cycle n + 6j and returns in cycle
n + 6 from one core and n + 12 from two. Frames may still follow each other in
every cycle. The output register rewrites the node and ``core`` fields in every
cycle, also while ``reg_ring_out_valid`` is low, and its other bits follow the
frame as in release 1.0.

The host sets ``core`` on every frame that it sends. A returned frame carries
the ``core`` value that it left with, so a refused request is sent again with
its original ``core``, never as it came back. A frame that does not return
within 6n cycles of a ring of n cores was dropped by a ring reset on its way,
before or after it was answered, and its outcome is unknown. ``RESULT`` of its
node may still hold an earlier request's outcome, so the host reads the
register back or writes it again.

A single core answers every frame that it is sent, as in release 1.0, and
returns it with ``core`` = 3. A release 1.0 host that sends bits 3:2 clear sees
two changes. Bits 3:2 of every returned frame are both set, where they were
clear, so a request that it sends again as it came back is hidden and never
answered. And a frame on the output when ``reg_ring_rst_n`` falls is still
delivered, whole, at the next edge, where release 1.0 cleared it at once.

Each reset of one core acts on that core alone:

* A ring reset of one core drops every frame in flight in that core, whatever
  core the frame addresses, and frames offered to that core while its ring is
  in reset, or in the two cycles of its reset synchronizer after release, are
  not taken. The other core's frames are lost only where they pass through
  the core in reset. The core's output register changes only just after a
  ``reg_ring_clk`` edge, also when the ring reset is asserted: the frame on
  its output when the reset falls still reaches the next core whole, at the
  next edge, and the output is invalid from then until frames arrive again.
  After the release the nodes refuse frames for themselves for two cycles as
  above, but a frame hidden from them passes unchanged from the first cycle.
  So the first frame sent after the release of the first core's ring reset is
  refused at nodes 0 and 1 of that core, and a frame sent to the second core
  in the first cycle after the release of its own ring reset reaches it six
  cycles later and is answered.
* A core reset of one core refuses, as above, the frames that address that
  core. Frames for other cores pass it unchanged.

In test mode the output register's reset comes straight from
``reg_ring_rst_n``, as the other ring flops' does.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - read, write
     - bit 0 ``enable``: hit streams may accept. Bit 1 ``hold``: no event is
       admitted to scoring. Bit 2 ``bist_start``: write 1 to start BIST, reads 0.
   * - 0x01
     - ``STATUS``
     - read
     - bit 0 ``idle``: no event admitted or being scored. It rises once the
       end word of the last admitted event is written to the ring buffer. Bit 1 ``bist_busy``.
       Bit 2 ``bist_done``. Bit 3 ``bist_fail``. Bits 9:4 ``bist_fail_mask``.
       Bit 10 ``empty``: every slot free, input registers and fill pipelines
       empty, and the ring buffer empty. It reads 0 while ``clearing`` is
       set. Bit 11 ``clearing``: the bitmap clear after a core reset is
       running. Bit 12 ``ring_wait`` (release 1.3; 0 in
       releases 1.0 to 1.2): scoring has stood idle for lack of ring-buffer
       room, see below. Bits 15:13 read 0.
   * - 0x02
     - ``BIST_INJECT``
     - read, write
     - bits 5:0: BIST writes bit 0 of each word inverted into these macros, in
       every write element but the last, so they fail and still end at zero
   * - 0x03
     - ``BIST_CYCLES``
     - read
     - ``clk`` cycles of the last BIST run, from start to done. While BIST
       runs it reads the cycles counted so far.
   * - 0x04
     - ``EVENTS``
     - read
     - end words written since reset, modulo 65,536
   * - 0xFF
     - ``RESULT``
     - read
     - see above

Macro numbers in ``bist_fail_mask`` and ``BIST_INJECT``: 0 to 3 are bitmap banks
0 to 3, 4 and 5 are ring-buffer banks 0 and 1. A write or read of any other
address is refused, and so is a write to ``STATUS``, ``BIST_CYCLES``,
``EVENTS`` or ``RESULT`` (it is posted and the core refuses it). A write to
``CONTROL`` during the bitmap clear after a core reset is accepted, and the
streams stay not ready until the clear has ended. All fields reset to 0, and
only a core reset clears ``EVENTS``. Bits without a field are ignored on write
and read 0, at node 0 and in the partitions.

A write to ``CONTROL`` with ``bist_start`` clear sets ``enable`` and ``hold``.
A write with ``bist_start`` set first stops the hit streams and admission for
the check, and is then accepted only when ``STATUS.empty`` and ``STATUS.idle``
hold, no clear is running and BIST is not busy. Otherwise it is refused, and
``CONTROL`` is left unchanged. An accepted start writes ``enable`` and ``hold``
and runs March C- on all six macros (``bist_busy`` set, ``bist_done`` and the
results cleared). During BIST the hit streams are not ready and no event is
admitted. When it ends, ``bist_done`` and the results are set, the slots and
pointers are at their reset values, and every bitmap word is zero. A write to
``CONTROL`` or ``BIST_INJECT`` while BIST is busy is refused. The run takes at
most 12,000 cycles.

Release 1.3: ring wait flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.ring_wait`` tells the host that the trigger lost scoring time because
the ring stream was held off and the ring buffer had no room for another
event. It is sticky: once set it stays set until the host clears it. A set
flag means that at least one cycle of scoring time passed with an event
waiting for room. A clear flag does not prove that no time was lost (see the
preload gap below).

Terms. The *scoring window* of an event is the 256 ``clk`` cycles in which
the scheduler sends its rows. It begins 4 cycles before the event's
``row_start`` reaches the partitions, and its last cycle is the 251st after
that ``row_start``. An event
is *admitted and not yet started* from its admission until its scoring window
begins. An event holds its reservation in the ring buffer from its admission
until its end word is written, which comes some cycles after its scoring
window ends, so a ring wait can begin while the previous event's last rings
and end word are still being written. The ring buffer counts as used the words
not yet taken plus the unwritten part of each admitted event's reservation, and
an end word returns what its event left unused. The *preload gap* is the time
from an admission to the start of that event's scoring window when no other
event is being scored: 18 rows are read ahead before the first row, about 21 cycles.
The ring buffer holds 1,024 entries, and the ring stream takes at most one
word a cycle from it.

A ``clk`` cycle is a *ring wait* when all of the following hold in it:

* it lies in no event's scoring window,
* no event is admitted and not yet started,
* at least one complete event waits for admission,
* admission is not blocked: ``CONTROL.hold`` is clear, and no BIST start check
  or BIST run is in progress (``CONTROL.enable`` does not block admission),
* the ring buffer has fewer than 257 entries free beyond the unwritten part
  of the reservations of admitted events, so the next complete event is not
  admitted.

The flag is set at the ``clk`` edge that ends a ring wait cycle, and from then
on a read of ``STATUS`` returns bit 12 set.

These cases are not ring waits and never set the flag:

* An event deferred for room during another event's scoring window. If room
  comes at least the preload gap before that window ends, no scoring cycle is
  lost. If it comes later, the new event is admitted in the last cycles of
  the window or just after it, and a gap of up to the preload gap is lost
  without setting the flag.
* The preload gap after an admission, since the event is then admitted and
  not yet started.
* An event that waits while ``hold`` is set or while BIST is being started or
  run, whatever the ring buffer holds.
* An empty core, or one whose complete events are all admitted.

The flag is cleared:

* by a core reset. It reads 0 from the first cycle after the reset ends,
  until a ring wait occurs.
* at the ``clk`` edge that ends a cycle in which the core executes and accepts
  a write to ``CONTROL`` with ``bist_start`` clear, whatever values it writes
  to ``enable`` and ``hold``. A write that the core refuses, such as one while
  BIST is busy, does not clear it.

When a ring wait cycle and such a write fall in the same cycle, the flag is
set at the end of it: the write clears the waits seen before it, and the wait
that goes on is seen again. A host that clears the flag while the wait lasts
therefore reads it set again. A host that sets ``hold`` during a wait that
goes on finds the flag still set, since the write's cycle is a ring wait.

The flag is left unchanged by a register-ring reset alone, by a write to
``CONTROL`` with ``bist_start`` set (accepted or refused), by any other
refused write, by writes to ``BIST_INJECT``, by reads, and by a BIST run and
the soft reset at its end. A ``CONTROL`` write posted before a ring reset is
executed at most once (see "Clocks and resets"), and clears the flag exactly
when it is executed. A BIST start is accepted only with the core empty and
idle, so it is refused while a ring wait goes on, and the flag then stays
set.

Timing at the ports. The flag follows the internal cycles above exactly, but
a host or a bench sees them only through the ports. A word taken from the
ring stream counts as free room at admission one cycle later. A ``CONTROL``
write reaches the core through the register ring's crossing, so the host
cannot place it to the cycle: a write executed within 3 cycles of the start
or end of a ring wait may leave the flag either way as seen by the host.
Likewise, room that comes within the last 25 cycles of a scoring window or
the first 3 cycles after it may leave the flag either way. Directed tests
keep clear of these windows.

With the ring stream always ready and at most 255 rings an event on average,
two admitted events reserve at most 514 entries, below the admission limit of
767, and the buffer does not fill, so the flag is never set. A sustained run
of 256-ring events writes 257 words every 256 cycles, one more than the ring
stream can take, so it fills the buffer by one entry an event until the next
event is admitted within the preload gap of the window's end. Scoring then
runs at 257 cycles an event, and the flag stays clear, since the cycle lost
each event lies in the preload gap.

A host written for release 1.2 reads bit 12 as 0 unless a ring wait occurred.
One that ignores the ``STATUS`` bits it does not use needs no change; one that
compares whole ``STATUS`` words must mask bit 12.

Partition registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 16 k + w (k below ``RADII``, w 0 to 8)
     - ``MASK``
     - read, write
     - bits 15:0 of word w are mask bits 16 w + 15 to 16 w of radius k
   * - 0xE0
     - ``STATUS``
     - read
     - bit 0 ``idle``: the partition holds no event. Bit 1 ``hold``: the top's
       ``CONTROL.hold`` as seen by the partition.
   * - 0xF0 + k (k below ``RADII``)
     - ``THRESHOLD``
     - read, write
     - bits 7:0: T_k
   * - 0xFF
     - ``RESULT``
     - read
     - see above

A write to ``MASK`` or ``THRESHOLD`` is accepted only while ``CONTROL.hold`` is
set and the partition is idle, and is refused otherwise. Reads of ``MASK``,
``THRESHOLD`` and ``STATUS`` are always accepted, and any other access is
refused. Masks and thresholds reset to 0, so nothing qualifies after a core
reset until they are loaded. Every partition node must be loaded with the same
masks and thresholds for the scoring above to hold across quadrants.

To change masks the host sets ``hold``, waits for ``STATUS.idle`` of node 0,
writes the masks and thresholds of every partition, checks each ``RESULT``,
and clears ``hold``.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional use and BIST.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. Chains 4 q to 4 q + 2 run through partition q, and
       chain 4 q + 3 through the top.

In test mode the macros' chip selects are held off, every read-capture flop
loads the registered write data of its own macro, and the reset synchronizers
are bypassed.

Scoring partition
-----------------

The partition ``ring_scorer`` scores one quadrant of 16 x 16 centres.
Partition q (``quadrant`` = q, tied at the top) holds centre rows 16 q[1] to
16 q[1] + 15 and centre columns 16 q[0] to 16 q[0] + 15, and is ring node q + 1.
Local centre index i = 16 (r mod 16) + (c mod 16).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``reg_ring_clk``
     - in
     - Clocks.
   * - ``rst_n``, ``reg_ring_rst_n``
     - in
     - Resets, already synchronized at the top, used synchronously.
   * - ``quadrant[1:0]``
     - in
     - Bit 0: east half of the columns. Bit 1: south half of the rows.
   * - ``hold``
     - in
     - The top's ``CONTROL.hold``.
   * - ``row_valid``, ``row_preload``, ``row_event[4:0]``, ``row_index[4:0]``,
       ``row_data[31:0]``
     - in
     - Bitmap row broadcast. ``row_preload`` marks a row of the next event.
       Bit c of ``row_data`` is column c.
   * - ``row_start``
     - in
     - The event ``row_event`` starts scoring with the preloaded rows.
   * - ``center_valid``, ``center_event[4:0]``, ``center_index[7:0]``,
       ``center_score[7:0]``, ``center_radius[3:0]``, ``center_peak``
     - out
     - One word per centre: best score and radius (both 0 for a non-candidate),
       and ``center_peak`` when the candidate passes the veto against its
       neighbours inside the quadrant.
   * - ``reg_ring_in_*``, ``reg_ring_out_*``
     - in, out
     - Register ring hop.
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, out
     - Test ports.

The top drives the row broadcast by this schedule. Let P be the cycle in which
``row_start`` is at the partition's port.

* The preload rows of an event (rows 0 to 5 for the north quadrants, rows 10 to
  21 for the south ones, 18 rows in all) come with ``row_preload`` set, after
  the ``row_start`` of the previous event and before the event's own
  ``row_start``.
* Consecutive ``row_start`` pulses are at least 256 cycles apart.
* The rows for centre row k + 1 (k = 0 to 14) come with ``row_preload`` clear in
  cycles P + 16 k + 1 to P + 16 k + 12: global row k + 6 for the north quadrants
  and k + 22 for the south ones, while that is at most 31.

The partition scores centre i of the event in cycle P + 1 + i, and emits the
word of centre i in cycle P + L + i, with the latency L fixed by its pipeline
(the peak decision waits for the centre row below). All four partitions run in
lockstep. A partition is idle when it holds no preload row and no centre of an
event is still in its pipeline.

Release 2.0: 100 MHz grade
--------------------------

The 100 MHz grade has release 1.3's ports, register map, pin positions and
behaviour, and every latency above is the same number of ``clk`` cycles. With
``clk`` at 10.0 ns an event is scored every 2.56 us (0.39 events a
microsecond), each latency in nanoseconds is 0.8 times release 1.3's, and
March C- takes the same 5,125 cycles, 51.25 us. ``reg_ring_clk`` stays at
20 MHz, so register-ring frames take as long as before. The stream ports keep
their budgets in nanoseconds (5.0 ns on the hit streams, 6.0 ns on the ring
stream), and the chip's scan shift stays at 25 MHz. A host written for
release 1.3 needs no change beyond the faster ``clk``.

Release 3.0: low-power build
----------------------------

Release 3.0 has release 1.3's ports, register map, pin positions and
behaviour at the same ``clk`` of 12.5 ns, and every latency and cycle count
above is unchanged, March C- included at 5,125 cycles. The clock gates on
the SRAM ports and on the top's enable register groups are inside the core
and add no port, register or cycle, and every register loads in the same
cycles as in release 1.3. A host and a testbench written for release 1.3
need no change. Only the power on the workload differs (:doc:`spec`, section
"Release 3.0: power recovery at 80 MHz").

Release 3.1: reset edge for the SRAM ports
------------------------------------------

Release 3.1 has release 3.0's ports, register map, pin positions and
behaviour, and every latency and cycle count, March C- included. It changes
only how the SRAM ports are clocked while the core reset is held (see "Clocks
and resets"), which no port shows, so a host and a testbench written for
release 3.0 need no change.
