Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through later. Each finding below was fixed in
the plan or in :doc:`interface`, and each has a test or a run that covers it.
Bench runs are named by their ``+test=`` argument in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A 12-row store per event cannot feed a quadrant that needs 27 rows.
       Rows 6 and 22 were never sent, so every event was scored on missing
       rows after its first centre row.
     - serious
     - Sliding 12-row store plus a 12-row preload store. The scheduler sends
       rows k + 6 and k + 22 during centre row k and the next event's 18
       preload rows, 43 rows an event.
     - bench ``rings``: back-to-back events with rings in every quadrant and
       across both boundaries, at full rate
   * - DR2
     - A hit in row 0 followed at once by its stream's last word. The event
       completed before the hit was written, and the scoring read came before
       or with the write.
     - serious
     - The last word passes through every bank's fill pipeline as a marker,
       and an event is complete only when all sixteen marker passages are
       done.
     - bench ``last_word``: last word directly behind a hit to the first row
       scored, on every stream and bank
   * - DR3
     - Two tied neighbouring centres each vetoed the other, and the ring was
       lost.
     - serious
     - A centre is kept when it is at least every earlier neighbour and
       greater than every later one in global raster order, at both veto
       stages.
     - bench ``rings``: ties inside a quadrant and on both boundaries
   * - DR4
     - With 257 entries free, an event was admitted while the previous one
       still had words to write, and results were lost.
     - serious
     - Admission counts reservations. An event is admitted only when free
       entries less reservations are at least 257.
     - bench ``backpressure``: ring stream held off with dense events, no
       word lost or repeated
   * - DR5
     - A mask load took over 1 us while events were scored with mixed masks.
     - serious
     - Mask and threshold writes are accepted only with ``hold`` set and the
       partition idle, and are refused otherwise.
     - bench ``mask_change``: write while scoring refused, then hold, idle,
       load and release with the new masks
   * - DR6
     - A stream sending only last words ran 32 events ahead and put its next
       words into an older event with the same tag.
     - serious
     - Closed bit per stream and slot. A stream is held on a tag it has
       closed until the slot is free.
     - bench ``mask_change``: one stream far ahead of the others
   * - DR7
     - BIST started with events in flight, overwrote them and drained March
       data as rings.
     - serious
     - The start is decided in ``clk`` after the streams and admission are
       stopped, and only with every slot free and the buffer empty. Slots and
       pointers return to reset values afterwards.
     - bench ``bist``: start refused while busy, accepted when idle, traffic
       correct after
   * - DR8
     - Pulsing ``reg_ring_clk`` with ``clk`` in scan capture put the 20 ns
       ring budgets on a 12.5 ns period.
     - serious
     - ``reg_ring_clk`` keeps 50 ns in ``scan_capture`` and stays
       asynchronous. Only ``scan_shift`` runs both clocks at 40 ns in phase,
       with lockup latches where a chain changes domain.
     - sign-off timing in ``scan_capture`` at both levels, scan shift
       simulation through every chain
   * - DR9
     - A 10% derate on the macros' typical views covers process alone and
       overstated the read slack.
     - serious
     - Derate by the kit's cell ratios (late x2.1, early x0.9 slow; late
       x1.1, early x0.6 fast). Macro figures are marked as estimates.
     - the SDC's derates, and the project's check of 0.5 ns slack on every
       functional macro path
   * - DR10
     - A BIST mux as the last cell before an address pin gave 0.05 to 0.15 ns
       of slew against a 0.04 ns limit.
     - serious
     - Each address pin has its own chain of three inverters ending in a
       ``clkinv_16`` within 15 um of the pin, fed by a register holding the
       complement through a ``buf_12``. ``wmask0`` is tied high.
     - sign-off ``electrical`` at the top, in all modes and corners. The first
       driver, one ``inv_12`` per pin fed through a ``buf_12``, met the limit
       at tt and ff but reached 0.048 ns at ss, since the macros state it from
       10 to 90% and the timer counts the inverter's 0.036 ns from 20 to 80%
       as 0.048 ns. The ``clkinv_16`` has the stronger pull-up, and with a
       sharp input gives at most 0.0386 ns at ss (run 13).
   * - DR11
     - The ring-buffer macros' ``addr1`` and ``csb1`` pins faced the die edge,
       and the lower macro's port 0 data faced the south boundary.
     - serious
     - A 60 um strip east of the ring-buffer macros and a 40 um strip under
       the lower one. The bank read-address registers sit beside ``addr1``.
     - the top's floorplan script and its global-route overflow
   * - R1
     - After a core reset in mid-traffic the closed bits were cleared while
       the streams stood at different events, so one tag mixed hits of
       different events from then on.
     - serious
     - After a core reset the hit streams stay not ready until ``enable`` is
       written over the ring. The receivers discard cut events and restart
       all four streams at one new event.
     - bench ``core_reset``
   * - R2
     - A frame leaves its node long before the core can accept or answer it,
       so a BIST start or a mask write was reported as accepted on a
       synchronized status that was already stale.
     - serious
     - The node only posts the request. The core decides in ``clk`` (a BIST
       start first stops the streams and admission, then checks), and the
       outcome and read data are returned in the node's ``RESULT`` register
       for a later frame.
     - bench ``bist`` (start posted with hits following at once) and
       ``registers`` (readback through ``RESULT``)
   * - R3
     - A tag reused at once: the next event's preload rows carried the tag of
       the event being scored, and a partition that selects its store by tag
       lost them.
     - serious
     - A preload flag on the row broadcast and the partition port selects the
       store.
     - bench ``last_word``: an event followed at once by the next with the
       same tag
   * - R4
     - A reset of one domain alone could create or repeat a register write
       through the handshake.
     - serious
     - A level request and acknowledge, with payload registers that have no
       reset. A request found high when the core leaves reset is acknowledged
       as refused, and a node refuses frames after a ring reset until the old
       acknowledge has dropped.
     - bench ``core_reset`` and ``ring_reset`` with writes in flight and
       readback, and ``core_reset_sweep`` with short core resets at every
       clk offset around posted reads and writes

Release 1.1
-----------

The change that lets two cores share one register ring (:doc:`spec`, section
"Release 1.1: two cores on one register ring") was reviewed in the same way,
on the requirements and the plan alone, before its patch was written. Rows
E1 to E4 are the findings of a first review, on the outline of the change, and
E5 to E12 those of a second one, on the specification as written here. Two
cores are A (first after the host) and B. The bench runs named here are those
of release 1.1's testbench, whose second core is modelled, and the project
check ``ring-chain`` runs two real cores (:doc:`spec`, section "Release 1.1
runs").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frames for B back to back through A, and A's ring reset asserted
       0.1 ns before an edge. A's output register took the reset
       asynchronously, so its 33 outputs fell at different times inside B's
       setup window, and B could capture a partly cleared frame as a write,
       or execute again a request that A had answered.
     - serious
     - The output register is cleared from a new ``reg_ring_clk`` flop behind
       the ring reset synchronizer, so its outputs change only just after an
       edge, and the frame on the output at the assertion reaches B whole.
       Test mode bypasses the flop.
     - sign-off of ``ring_finder_eco1`` (recovery and removal at the output
       register's clear pins) and the flat timing check's clear-arc path to
       ``reg_ring_out_*``; bench ``chain_reset``: A's ring reset at six
       offsets within one period during back-to-back frames for B, and
       ``ring_reset``: the frame on the output delivered whole; check
       ``ring-chain``
   * - E2
     - A may take 29.6 ns from ``reg_ring_clk`` to ``reg_ring_out_data`` and
       B 29.6 ns from ``reg_ring_in_data`` to its first register, each within
       the 20 ns budgets, so the hop needed about 59 ns plus the wire in a
       50 ns period. Hold across the hop was checked nowhere.
     - moderate
     - :doc:`integration` gives the hop's budget: A's clock to output, the
       wire and B's input to register within 49.6 ns at ss, hold at ff from
       A's earliest clock to output.
     - project check ``ring-hop``: two chained instances of the top's
       Liberty view with a stated wire allowance, setup at ss and hold at
       ss and ff
   * - E3
     - On two cores a frame sent with ``core`` = 2 left A with 1 and returned
       from B with 0, answered by neither. The plan said every frame is
       answered by exactly one core.
     - moderate
     - At most one core answers, exactly one when ``core`` is less than the
       number of cores. Any other frame returns unanswered with ``core`` =
       (k - n) mod 4.
     - bench ``chain`` (two cores) and ``registers`` (one core), and check
       ``ring-chain``: frames with ``core`` past the last core
   * - E4
     - The side register adds at least 15 scan flops to one top chain, which
       grows and changes order, so a shift from the released chain map is 15
       cycles short.
     - moderate
     - The chain and BIST map and the scan shift run are regenerated from
       the ECO netlist, with the new chain length against 1,500.
     - project check ``scan-shift`` on the ECO netlist, and the chain table
       of :doc:`integration`
   * - E5
     - Same as E2, seen from the budgets in force: both cores pass their own
       20 ns budgets and the hop still misses, and hold leaves no allowance
       for skew between the two cores' clocks.
     - serious
     - As E2. The budgets stay the specification's, and the notes state the
       skew that the hop's hold slack allows.
     - as E2
   * - E6
     - The side register was cleared at once by the ring reset, the output
       register only after the next edge. A reset just before an edge that
       the new flop missed let a cleared last stage reach the output register
       through the restoring multiplexer, and B took a frame with its node
       field zeroed, such as a mask write turned into a ``CONTROL`` write.
     - moderate
     - The side register's later four stages are cleared with the output
       register. Only the first stage takes the ring reset, and it reaches
       the output register four edges later.
     - the structure alone. Zero-delay simulation cannot show the hazard,
       and the sign-off command does not judge reset-domain crossings, so no
       check would catch its return (a listed weakness)
   * - E7
     - A returned frame carries its new ``core``, so a host that sends a
       refused request again as it came back misaddresses it: on one core it
       is hidden and never answered, on three cores it writes the second.
     - moderate
     - :doc:`interface` states that the host sets ``core`` on every frame and
       sends a refused request again with its original ``core``, and lists
       this among what a release 1.0 host sees.
     - bench ``chain``: refused requests sent again with their original
       ``core``, each write checked in the addressed core only
   * - E8
     - A write for B dropped inside A by A's ring reset left B's ``RESULT``
       with an earlier request's outcome, which the host took for this one.
     - moderate
     - :doc:`interface`: a frame that does not return within 6n cycles has an
       unknown outcome, and the host reads the register back or writes it
       again.
     - bench ``chain_reset`` and check ``ring-chain``: ring resets of A with
       frames for B inside A and of B with answered frames for A inside B,
       registers read back
   * - E9
     - ECO room: the top's free area is filled with decap and fill cells, so
       no free sites lay beside the pins while every released cell was locked.
     - moderate
     - Decap and fill cells within a window round each new cell are removed
       and placed again after the ECO. The ``[frozen]`` table has no
       ``except`` list: the sign-off check counts no fill or decap cell, and a
       trial with ``except = ["FILLER_*"]`` failed on names that match no
       change.
     - ECO run record: distance of each new cell from its target, placement
       check, and sign-off ``frozen``
   * - E10
     - No release 1.1 runs were planned, and the first access after a reset
       depends on the core's place on the ring.
     - moderate
     - :doc:`spec` lists the release 1.1 runs, and :doc:`interface` gives the
       cycle in which a frame reaches core j and the first access after each
       core's ring reset.
     - bench ``chain``, ``chain_reset`` and ``chain_bist``, and check
       ``ring-chain``
   * - E11
     - The output register is no longer cleared by the reset itself, so
       ``reg_ring_out_valid`` is unknown until the first ``reg_ring_clk`` edge
       under reset. A release 1.0 host also receives the frame that is on the
       output when the ring reset falls.
     - minor
     - The four-state reset check runs on the ECO's RTL and netlist with the
       ring clock running during reset, and :doc:`interface` lists the
       delivered frame among what a release 1.0 host sees.
     - project check ``reset-x`` on release 1.1, and bench ``ring_reset``
   * - E12
     - The plan did not name the checks on the new flop's path to the output
       register's clear pins, and the timer does not follow clear arcs to
       outputs by default.
     - minor
     - :doc:`spec` names them: recovery and removal at ss and ff in sign-off,
       and the clear-arc path to ``reg_ring_out_*`` in the flat timing check.
     - as E1

Release 1.2
-----------

The spare-cell release (:doc:`spec`, section "Release 1.2: spare cells in the
base layers") was reviewed in the same way, on the requirements and the plan
alone, with cases worked through the spare clusters against the released
layouts, the kit's views and the sign-off checks. Its findings were fixed in
the plan before the ECO was written. Run 18 is the ECO's first whole run on
both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Fill and decap have met1 only in their rails, so the released router
       ran signal met1 across the sites that the ECO frees. ``sdfrtp_1`` has
       met1 bars on the tracks at y = 1.19 and 1.87 um, and ``xnor2_2`` one
       at 2.21 um. A released wire crossing a freed gap would short to the
       spare, and only a move of a released net could clear it. A
       ``conb_1`` beside some cells breaks npc.2.
     - serious
     - Spares go only on fill and decap sites where no released signal met1
       comes within the met1 spacing of the cell's met1 shapes, found by
       query, with the rejected places counted in the ECO's log. The plan
       asked for a whole track of clearance, which left most partition flops
       with no site within 150 um, so :doc:`spec` keeps the spacing rule and
       lets a released wire pass on the next track. The tie cell keeps one
       free site each side.
     - sign-off ``routing`` and ``drc`` of ``ring_scorer_eco2`` and
       ``ring_finder_eco2``, and the rejected places in the run 18 record
   * - B2
     - The nearest released flop is often a mask or threshold register
       (1,520 in a partition), whose clock gate opens only for ring writes. A
       spare flop on that leaf never clocks during scoring, so a fix that
       used it on the score path would fail, and moving its ``CLK`` is a
       clock-net change.
     - serious
     - Spare flops join only ungated leaves of ``clk`` or ``reg_ring_clk``.
       The spare-cell map records each flop's clock and leaf, and its script
       fails on a gated or unclocked spare flop. With one spare flop a leaf,
       as the plan had it, some flops on both levels found no leaf within
       120 um, since many near leaves are gated or too slow, so a leaf may
       take up to three where needed (:doc:`spec`).
     - project check ``spare-map`` on both levels, seen to fail on a spare
       flop moved behind a clock gate (``test-check-spare-map``); sign-off
       ``power`` on the workload, where every spare flop draws the internal
       power of its clock's rate (run 18 record)
   * - B3
     - No cluster had an antenna diode, and a metal-only release cannot add
       one. With met2's ratio of 400, a spare flop's ``D`` takes about 82 um
       of met2 reached only through met3, and a 100 um leg gives 486.
       Antenna repair inserts diodes, which ``base_layers`` rejects.
     - serious
     - Two ``diode_2`` with open pins in each cluster, and a trial fix on a
       copy of the release 1.2 database, from the farthest register to a
       spare flop's ``D``, before release.
     - trial fix through sign-off ``frozen`` (``base_layers``) and
       ``antenna``, in the run 18 record
   * - B4
     - The cluster list held 14 cells, not 15 (151 um2, not 160), so a
       ``cells_added`` goal from 270 a partition would fail, and refilled
       fill may count as added.
     - moderate
     - The list is 16 cells with the diodes, 156 um2. Goals come from the
       spare count of the built map as the frozen check counts it, which
       leaves out fill and diodes (252 in the partition, 980 at the top).
     - sign-off ``goals`` of both eco2 configurations
   * - B5
     - The plan costed a detour at 0.2 ns. From the slow Liberty it is about
       0.6 ns with OCV (the released driver's extra 150 um 0.2 ns, a spare
       ``nand2_2`` 0.1 ns, a ``buf_4`` driving 150 um back 0.29 ns).
     - moderate
     - The plan states about 0.6 ns a detour, so only paths with that slack
       above their floor can take one without other changes. The trial
       measured 0.97 ns for the way out alone, so :doc:`spec` asks for about
       1.5 ns of slack.
     - timing of the trial fix in the run 18 record
   * - B6
     - The detailed router also rewires neighbours and clock trunks, whatever
       dont-touch or fixed wires say, so a bound of 54 rerouted nets a
       partition fails, and a moved trunk shifts leaves that the ECO did not
       time, against +0.069 ns of partition hold.
     - moderate
     - Released nets may be rerouted but keep their pins, the bound on
       ``nets_rerouted`` comes from a measured trial, and every register is
       timed in every mode at ss and ff before the layout is written.
     - sign-off ``frozen`` figures and ``slack`` of both eco2
       configurations, and the ECO's own timing stage
   * - B7
     - The power sentence counted one partition's spare flops. At about
       5 uW a flop, the four instances' 144 give 0.72 mW before the top's.
     - minor
     - Corrected in the plan.
     - sign-off ``power`` on the workload of ``ring_finder_eco2`` against
       ``ring_finder_eco1``

The review found these sound: the partition grid (3 x 6 squares,
18 clusters, 36 flops), the 150 um bound, clocking the spare flops rather than
tying ``CLK``, tying ``RESET_B`` low, the tie load on ``conb_1``, utilization
rising from 54.9% to about 55.7%, the few picoseconds one spare flop adds to a
leaf, the unchanged partition LEF, and scan chains, BIST and resets, which the
spares do not touch.

Release 1.3
-----------

The metal-only status bit (:doc:`spec`, section "Release 1.3: a metal-only
status bit") was reviewed twice. The plan's review read the requirements and
the plan, and worked cases through the released RTL, the release 1.2 run
record, the top's spare-cell map, the project's checks and the kit's views,
with no database or netlist at hand (C1 to C6). Its findings were fixed in
the plan. The specification's section, in :doc:`interface` ("Release 1.3:
ring wait flag" and ``STATUS``) and :doc:`spec`, was then reviewed on the
requirements, the plan and the specification alone, with no RTL, bench or
flow script read (C7 to C18). Its findings were fixed in the specification
before the ECO script was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ring stream is held until 260 words are unread, and event A starts
       while Z's end word is still in the pipeline: 260 + 257 + 257 = 774
       committed entries against the limit of 767, so B is deferred and the
       flag would be set, although B is then admitted within about 8 cycles
       and starts with no gap.
     - serious
     - The set term gains ``!scoring``: the flag marks a cycle in which
       scoring stands idle while an event waits for room. A deferral during
       scoring and the preload gap are not flagged.
     - bench runs ``ring_wait_gap`` (ring stream held until about 260 words
       are unread and released as an event starts: flag 0, 256 cycles an
       event) and ``ring_wait_set`` (held until scoring idles: flag 1)
   * - C2
     - A rerouted released neighbour broke met3's antenna ratio in release
       1.2's trial (501 against 400), which no cluster diode could mend, and
       the plan checked new wires only.
     - moderate
     - Changed nets routed with released wires kept where the router allows,
       every net checked after routing, a layer jump first and a cluster
       diode second, and a failing released neighbour's route restored.
     - the ECO log's antenna check over all nets, and sign-off ``antenna`` of
       ``ring_finder_eco3``
   * - C3
     - The used flop keeps its spare name and leaves its tie, so the scan
       check (no spare flop on a chain) and the spare-map check (every spare
       input on its tie) would both fail on the planned netlist.
     - moderate
     - The ECO writes the list of used spares and their roles, and both
       checks accept exactly the listed cells.
     - ``make test-checks`` with an unlisted spare flop stitched into a chain
       (must fail), and ``scan-shift`` and ``spare-map`` on release 1.3
   * - C4
     - Every signal pin of the kit's cells is on ``li1``, and the spares'
       outputs and diode pins are open, so connecting them needs new ``mcon``
       cuts; the plan left ``mcon`` open.
     - moderate
     - A metal-only release of this core replaces ``mcon``, ``met1`` to
       ``met5`` and ``via`` to ``via4``; ``li1`` and below stay.
     - the layer-by-layer GDS comparison of releases 1.2 and 1.3
   * - C5
     - The top's LEF carries antenna figures from the routed database, and
       release 1.1's differed from release 1.0's after the router rewired a
       port's net, so "the LEF is release 1.2's" is an assumption.
     - minor
     - The LEF is written from release 1.3's database, compared with release
       1.2's, and handed off new if it differs.
     - ``make handoff`` and its LEF read-back, with the comparison in
       :doc:`integration`
   * - C6
     - A BIST start is accepted only with the core empty and idle, so no
       event waits during a run, and "not set while BIST blocks admission"
       cannot be observed.
     - minor
     - A BIST start written during a wait is refused and leaves the flag set,
       and an assertion in the RTL run checks that the flag never rises while
       admission is blocked; ``hold``'s case stays.
     - bench run ``ring_wait_bist`` and the assertion in ``core_control``
   * - C7
     - "No event is being scored" read two ways: ``STATUS.idle`` counts an
       event until its end word is written, the flag only its 256-cycle
       window. With the ring stream held and events of 255, 254 and 0 rings
       and a fourth waiting, the window reading sets the flag and the
       ``idle`` reading does not.
     - serious
     - :doc:`interface` defines the scoring window against ``row_start`` and
       says that the previous event's reservation counts until its end word
       is written, so a wait can begin before it.
     - bench run ``ring_wait_window`` (events of 255, 254, 0 and 1 rings)
   * - C8
     - Room that comes in the last ~21 cycles of a window leaves an
       unflagged gap of up to the preload gap, so "room before that event
       ends costs no scoring cycle" and "scored without a gap" were false.
     - moderate
     - :doc:`interface` says that a set flag means time was lost but a clear
       flag does not prove none was, and qualifies "without a gap".
     - bench run ``ring_wait_gap`` (room during the window: no gap, flag 0).
       An unflagged gap needs room in the last cycles of a window, where
       :doc:`interface` allows either outcome, so no run makes one.
   * - C9
     - A sustained run of 256-ring events writes 257 words every 256 cycles
       against one word a cycle out, so the buffer fills even with the
       stream always ready.
     - moderate
     - :doc:`interface` states the buffer size and drain rate and limits the
       "never set" claim to at most 255 rings an event on average. A run of
       256-ring events fills the buffer until the next event is admitted
       within the preload gap, then scores at 257 cycles an event with the
       flag clear.
     - the workload run (flag 0). Run 48: 1,000 events of 256 rings, flag 0,
       outside the bench's runs (:doc:`test`).
   * - C10
     - The interface gave no cycle figures tying the internal wait to the
       ports, so outcomes 1 to 3 cycles round a window's end or a clearing
       write were undecided.
     - moderate
     - :doc:`interface` gives the window against ``row_start``, the room
       delay, the preload gap, and the windows in which either outcome is
       allowed; directed tests keep clear of them.
     - the directed bench runs, placed clear of those windows (:doc:`test`,
       section "Release 1.3 bench runs")
   * - C11
     - "Waiting for its first row" stops holding once preload rows go out,
       which contradicts ``!next_valid``.
     - minor
     - Reworded: "admitted and not yet started".
     - bench run ``ring_wait_late`` (flag 0)
   * - C12
     - A host that compares whole ``STATUS`` words sees bit 12, and the
       interface's introduction did not mention release 1.3.
     - minor
     - The host sentence gains that condition, and the introduction names
       release 1.3's one change.
     - :doc:`interface`
   * - C13
     - A ``CONTROL`` write posted before a ring reset is executed at most
       once; whether it clears the flag was not stated.
     - minor
     - It clears the flag exactly when it is executed.
     - bench run ``ring_wait_ring_write`` (ring reset at five offsets from
       the posting edge)
   * - C14
     - The clear term did not say that refused writes are excluded, and no
       test covered the flag across a BIST run or a refused ``CONTROL`` write
       during BIST.
     - minor
     - :doc:`interface` and :doc:`spec` say that only an executed, accepted
       write clears it.
     - bench runs ``ring_wait_bist`` (the flag across a BIST run) and
       ``ring_wait_bist_refused`` (a refused write during BIST)
   * - C15
     - The GDS comparison had no pass or fail rule, so a release with a
       changed ``li1`` would still go out; a changed LEF's fate was unstated.
     - moderate
     - :doc:`spec` states the rule: any layer outside ``mcon``, metal and
       via layers that differs fails it; a differing LEF is handed off new.
     - the mask-layer check and its bad input (one cell moved)
   * - C16
     - Restoring a failing neighbour's released route can conflict with the
       new wire that displaced it, and "the cluster's diode" named no
       cluster for a far neighbour.
     - moderate
     - The released route is kept and the new net routed round it; a diode
       may come from any cluster within reach; otherwise the ECO stops.
     - the ECO log's antenna check, sign-off ``antenna`` and ``frozen``
   * - C17
     - :doc:`spec` left out the scan fallback and the chain map following
       the ECO netlist, said "only the changed nets are routed" against a
       non-zero ``nets_rerouted``, and named a clock slew check without its
       limit.
     - minor
     - All four corrected in :doc:`spec`.
     - scan shift on release 1.3, sign-off ``frozen`` figures, the ECO's
       timing stage
   * - C18
     - The flag's reset net was not said to be the one after the test-mode
       bypass, and how equivalence pairs the renamed spare flop with the RTL
       register was not stated.
     - minor
     - :doc:`spec` names the net by query from ``core_control``'s own
       ``RESET_B`` pins and says that equivalence pairs the flop by
       function.
     - four-state reset and scan shift on release 1.3, sign-off ``equiv``

The second review found these sound: set and clear in one cycle, a core
reset in mid-wait and the first read after it, a ring reset alone, a BIST
start refused during a wait, a BIST run, ``hold`` with the buffer full, the
C1 case, the sustained workload at up to 255 rings an event, the preload gap,
refused writes, reads, ``CONTROL`` writes with ``bist_start`` set, two cores
on one ring, and the method and sign-off text against the plan apart from
C15 to C17.

Release 2.0
-----------

The 100 MHz grade (:doc:`spec`, section "Release 2.0: the 100 MHz grade")
was reviewed from the requirements, the plan and the grade's limits, with the
path classes, the SRAM views and the kit's cell views worked through at
10.0 ns. D1 to D4 are that review's findings. D5 to D11 are those of a second
review, of the grade's section of :doc:`spec` as written, against the same
documents, the grade's constraints and settings and the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The partition could grow in height past 53% utilization while a
       die-area goal of 366,000 um2 allowed only about 6.9% of height, so a
       floorplan at 57% (a core about 889 um high) failed ``goals``. Each
       partition's growth also makes the cluster twice as much taller in a
       die that must not change, and no bound was set.
     - serious
     - The bound comes from the top's die: core 1,878.24 um, 14 um tap
       distance at each end, 38.08 um channel, so at most 906 um a partition
       die, 383,400 um2. The grade's die-area goal is 383,000 um2. Cells are
       recovered at synthesis before anything else moves.
     - the grade's partition floorplan check (51.6%, release 1.0's
       outline), ``goals`` at ``ring_scorer_100mhz``, the top's floorplan
       check, the top's ``[frozen]`` outline and pins against release 1.3
   * - D2
     - The sign-off command lets synthesis hold 1.5 times ``cells``, so
       ceilings of 23,000 and 28,000 admit three times the corrected plan.
       A partition swollen to 30,000 cells would pass ``size``.
     - moderate
     - Not changed: the ceilings stay at twice each level's estimate. The
       partition's floorplan check holds its area to its cells, and the
       run record gives the cells after synthesis against the plan.
     - the partition's floorplan check; the cells row of the README's table
       (11,528 and 13,965 against about 11,400 and 13,300)
   * - D3
     - The plan quoted the read at 0.7 to 1.0 ns after the falling edge,
       leaving out the 32 x 512 macros, and took the kit's ss ratio as at
       most 2.1, while ``mux2_1`` reaches 2.23.
     - minor
     - The grade derates the macros' typical views late by x2.25 at ss and
       quotes 0.76 to 1.19 ns and about 1.1 ns of ``dout`` slack.
     - the SRAM slack check at 10.0 ns on the grade, both directions of
       every macro, with the x2.25 derate
   * - D4
     - An event-rate goal from ``period_ns`` takes the first clock in the
       design file, which for ``reg_ring_clk`` first gives 0.078 and fails a
       design that meets the rate.
     - minor
     - The goal uses ``period_clk_ns``.
     - ``goals`` at ``ring_finder_100mhz`` (``event_rate_mhz`` 0.39062)
   * - D5
     - At the one slew and load that the kit's typical and slow libraries
       share, ``mux2_1`` reaches 2.32, not 2.23, and 108 of 401 cells exceed
       2.25, up to 2.65 (``a311oi_1``), so x2.25 does not bound the kit.
     - moderate
     - :doc:`spec` quotes the measured ratios, keeps x2.25 as planned for the
       macros' read path, which no one cell stands for, and gives the
       ``dout`` slack at x2.65 as well.
     - the SRAM slack check on the grade, 1.253 ns at x2.25 and 1.115 ns at
       x2.65 (``make grade-sram-derate``)
   * - D6
     - The section let the partition grow in height while its settings fix
       release 1.0's die and its ``[frozen]`` table keeps the outline, so any
       growth would fail ``frozen``.
     - moderate
     - :doc:`spec` says that growth would take a new die size, a
       ``[frozen]`` table without the outline and the cluster placed again;
       the grade's partition reads 51.6% and keeps the outline.
     - the partition's floorplan check, ``frozen`` at ``ring_scorer_100mhz``
   * - D7
     - The output side of the partition budget took a 2.06 ns partition
       tree where the input side took 2.25 ns, giving 2.88 ns for the top's
       use instead of 3.07 ns.
     - minor
     - Both sides count 2.25 ns; the margin is 2.9 ns.
     - flat timing across both levels on the grade
   * - D8
     - The crossing argument counted two ``reg_ring_clk`` edges as 20 ns; the
       request side is two ``clk`` periods (20 ns) and the response side two
       ``reg_ring_clk`` periods (100 ns).
     - minor
     - :doc:`spec` corrected.
     - sign-off ``crossings`` and ``exceptions`` at both grade levels
   * - D9
     - "see Closure" named no section.
     - minor
     - :doc:`spec` has a "Closure" section with the runs.
     - runs 29 to 32
   * - D10
     - The section left out the IR split among the checks, the scan budgets
       of 5.0 and 6.0 ns in scan capture, which leave the top 1.0 ns from its
       scan pin to a partition's, and the reset bound of 10.0 ns.
     - minor
     - :doc:`spec` states all three.
     - sign-off ``ir`` at both levels, ``slack`` in ``scan_capture``
   * - D11
     - The interface specification and the integration notes said nothing of
       the grade.
     - minor
     - Both have a section on the grade.
     - the hand-off read-back on the grade's views

Release 3.0
-----------

Release 3.0 (:doc:`spec`, section "Release 3.0: power recovery at 80 MHz")
was reviewed from the requirements and the plan, with the released RTL, the
bench's SRAM models, the flow's clock-tree and macro-view scripts, the run
records of releases 1.3 and 2.0 and the Liberty views of the macros and the
kit. Nothing was run for the review. F1 to F5 are its findings. F6 to F12
are those of a second review, of the release's section of :doc:`spec` against
the patched RTL, the bench's SRAM models, the constraints, the flow steps and
the run record as built. F7 and F8 were left open in release 3.0 and are
fixed in release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The macro registers its select, write enable and address on its own
       clock. The end word is written to a ring bank at edge c + 2 and read
       on port 1 at c + 3 with port 0's clock gated off, so the bench's model
       still holds the write, flags a collision and returns unknown
       ``ring_data`` on every event of the workload. In release 1.3 the
       ungated edge at c + 3 loaded the deselect.
     - serious
     - Each gate is enabled by the select register OR that register one
       cycle later, so the port gets one trailing edge that registers the
       deselect. The bench and its models stay unchanged.
     - the bench's workload on the patched RTL and both netlists (every event
       writes and then reads a ring-bank word), passed in sign-off's
       ``bench`` at both levels and in the port edge check on run 41's final
       netlists; BIST on run 41's final netlists, 5,125 cycles
   * - F2
     - The flow's copies of the macro views leave out the 0.04 ns slew limit
       of the address pins, and nothing kept the three inverters of each
       address driver. With about 8 ns of setup slack these are the first
       cells that sizing recovery downsizes, and the worst pin (0.0386 ns in
       release 1.3) would exceed the limit at sign-off. Hold repair would put
       its buffer after the final stage.
     - serious
     - The address driver chains and the gates, with the nets they drive, are
       don't-touch from the floorplan on, 824 cells and nets, and every
       later stage stops if one changed. Hold repair on a macro input goes
       ahead of the pre-driver.
     - sign-off ``electrical`` at ``ring_finder_low_power`` (passed in runs
       37 and 41); ``make test-protected``, which stops on a placed top with
       one final stage resized to ``clkinv_8``
   * - F3
     - The recovery margin covered only the gap between the flow's extraction
       and the sign-off command's (about 0.16 ns). Flat timing reads port and
       cross-level paths lower than the top alone (+0.917 against +1.153 ns
       at release 1.3), so paths recovered to that margin fail flat timing by
       up to about 0.24 ns. The margin was also below the 0.5 ns SRAM floor.
     - serious
     - Port and cross-level paths keep the larger of the extraction gap and
       the level-to-flat gap, plus the setup that hold repair takes (0.31 ns).
       SRAM endpoints keep 0.5 ns plus the extraction gap (0.66 ns). Flat
       timing runs on the recovered layout before routing. Recovery was then
       dropped for saving nothing that a changed placement does not move.
     - flat timing on the placed netlists (``make
       flat-timing-low-power-placed``, 2.662 ns setup, 0.057 ns hold, run
       41); the SRAM slack check both ways (2.416 ns out, 8.975 ns in, run
       41, estimates); the margins' derivation in run 38's record
   * - F4
     - After the clock trees the flow gives each macro clock pin a copy of the
       nearest register leaf driver, matched by the pin's net to a clock
       port's net. Behind a gate that net is the gate's output, so the stage
       stops with no clock found, or, matched more widely, wires the pin to
       an ungated copy and loses the saving without an error.
     - moderate
     - The gate's clock input takes the leaf copy and the gate drives the
       macro pin. The placed and final floorplan checks fail if a macro clock
       pin is not driven by a gate of its own.
     - the floorplan checks of the placed and final top (runs 37 and 41,
       gates within 7.370 um), failing on the final top with
       ``u_ring_bank0.u_macro/clk1`` wired past its gate
   * - F5
     - A gate whose enable is stuck on changes no function. The mutant check
       leaves out assertions and drops a mutant that costs only power as
       equivalent, and the planned assertion was vacuous, since the enable
       was the select register. One ring bank left open costs 2.2 mW and the
       total still meets 104 mW, so every check passes.
     - moderate
     - No claim is made for the mutants. A project check counts each macro
       port's clock edges in the workload on the final netlist against its
       selected cycles, with one trailing edge for each run of them.
     - ``make check-port-edges`` on run 41's final netlists (23,245 cycles),
       failing on a top netlist with the enable of
       ``u_ring_bank1.u_port0_gate`` tied high (23,245 edges against 346)
   * - F6
     - The section described the RTL without the register group gates of
       measure 4 (34 gates over 1,008 flops of the boundary veto, the event
       tracker and the result buffer), gave the four-state reset check
       twelve enables where the patch has 46, and gave run 37's power for
       the release.
     - serious
     - :doc:`spec` describes the register group gates, their enables, reset,
       scan and timing, and gives run 41's figures.
     - runs 40 and 41
   * - F7
     - A core reset inside an access clears the select and delayed select
       registers at once, so the gate stops the port's clock before the
       deselect is registered and the macro's input registers stay selected
       (``csb_q`` = 0 with the address). In release 1.3 the free-running
       clock registered the deselect at the next edge. The bench's SRAM model
       would flag a later port 1 read of a word that port 0 was writing as a
       collision. The section said only a held write mattered.
     - moderate
     - Left open in release 3.0, whose design makes no such read: after a
       core reset the bitmap clear writes every bitmap word on port 0 and
       the ring buffer's pointers restart, so port 1 reads only words
       written since. Fixed in release 3.1: each gate's enable also takes
       the inverted core reset, so every port is clocked while the reset is
       held and registers the deselect (see "Release 3.1" below). The reset
       value of 1 on the delayed selects needs a set flop, which the spare
       clusters lack.
     - release 3.1's bench patch (a core reset inside each kind of access),
       which must fail on release 3.0's RTL and final netlist and pass on
       release 3.1's RTL and ECO netlist; the clock-edge check on release
       3.1's ECO netlist
   * - F8
     - After the trees, the step that gives each port gate's clock input a
       copy of the nearest register leaf driver can pick a leaf behind one of
       the 34 register group gates (64 of the top's 269 leaf drivers are
       gated). In run 41 all twelve copies are of ungated leaves.
     - moderate
     - Left open in release 3.0, where the floorplan check at the final
       stage fails if a gate's clock input does not reach ``clk`` through
       buffers and inverters alone, so such a pick stops the release. Fixed
       in release 3.1: the step takes only a leaf driver whose path to the
       clock port has buffers and inverters alone, and stops with a message
       otherwise.
     - ``make check-floorplans`` at the final stage (run 41); ``make
       test-leaf-copy``, in which the corrected step takes twelve ungated
       leaves on release 3.0's clock-tree database and stops with its
       message once one gate's nearest leaf is put behind a clock gate
   * - F9
     - The recovery margins left out clock gate enables, which lose the
       tree's insertion delay below the gate once the trees are built (the
       class of the partition's worst path after recovery in run 38) and
       which flat timing at placement, with ideal clocks, cannot see.
     - minor
     - The margins table in :doc:`spec` has that class, with its reason.
       Recovery is dropped, so no layout carries a margin.
     - sign-off ``slack`` on run 41's routed top; the new gates' enables in
       run 40 (2.717 ns setup at ss, 0.506 ns hold at ff)
   * - F10
     - Nothing compared the gated groups with release 1.3's loads, since
       sign-off's equivalence compares release 3.0's netlists with release
       3.0's RTL, and the surviving mutant that inverts
       ``u_bank2.port1_select_qq`` was never run through the SRAM port
       clock-edge check.
     - minor
     - ``make check-gated-groups`` compares the three modules with release
       1.3's, and ``make test-port-edges-mutant`` passes only when the edge
       check fails on that mutant.
     - run 43: ``make check-gated-groups``, six proofs equal, and its two
       bad copies found not equal; ``make test-port-edges-mutant``, 22,669
       clock edges against 1,368 on the mutant's port
   * - F11
     - The simulator warns that ``u_tracker.passed`` has several writers,
       since four ``always_ff`` blocks each write one bank's bits.
     - minor
     - Listed, not changed. Synthesis, equivalence and the bench are not
       affected.
     - the bench on the patched RTL and sign-off ``equiv`` at
       ``ring_finder_low_power`` (run 41)
   * - F12
     - Small errors: the SRAM slacks were not marked as estimates, the IR
       drop was said to be unmeasured, the trial counted 24 delayed select
       flops where there are twelve, one a port, and no sign-off status was
       given.
     - minor
     - Fixed in the documents.
     - run 41

Release 3.1
-----------

Release 3.1 (:doc:`spec`, section "Release 3.1: a metal-only reset edge for
the SRAM ports") was reviewed from the requirements and the plan, with the
released RTL and patches, the reset synchronizers, the gate wrapper, release
3.0's flow scripts and bench, the constraints and the crossing entries.
Nothing was run for the review, so spare distances, rerouted nets and the
slack of the new term were estimates. G1 to G6 are its findings, and none is
serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 3.0 keeps the twelve gate cells don't-touch from the
       floorplan on and checks them at every save. Cutting a gate's enable
       pin disconnects and connects a pin of a don't-touch instance, which
       the router's database refuses, so the ECO stops at the first gate.
     - moderate
     - The ECO releases each gate cell for its cut and sets don't-touch
       again before saving. The kept-cell check against release 3.0's
       floorplan record then finds each gate's master, place, orientation
       and clock output net unchanged.
     - the ECO's log and the kept-cell check at its save; sign-off
       ``frozen`` at ``ring_finder_low_power_eco1``
   * - G2
     - From the clock-edge check's first counted edge the workload holds the
       ``rst_n`` pin low over six ``clk`` edges, and the synchronizer keeps
       the wrappers' reset low for two more, so the check sees eight reset
       edges a port (nine in all, one before counting starts). A count taken
       from the pin expects six and fails on a correct netlist.
     - minor
     - The count takes the edges while the wrapper's ``rst_n``, the
       synchronizer's output, is low.
     - the clock-edge check on release 3.1's ECO netlist, and its failures
       on release 3.0's final netlist and on a copy with one gate's enable
       tied high
   * - G3
     - The plan named ``u_core_reset_sync``, the register ring node's
       synchronizer of the core reset into ``reg_ring_clk``. Wired from that
       name, the gate enables would take an unsynchronized crossing from
       another clock. The core's own synchronizer is ``u_core_reset``.
     - minor
     - The plan and :doc:`spec` name ``u_core_reset`` and warn against the
       other.
     - sign-off ``equiv``, ``rtl`` and ``crossings`` at
       ``ring_finder_low_power_eco1``
   * - G4
     - In test mode the synchronizer is bypassed and the tester changes the
       reset only with the clocks stopped, so the claim of at least two reset
       edges does not hold there. It is harmless, because ``test_mode``
       holds the chip selects off and the next shift opens every gate.
     - minor
     - The claim is made for ``func`` and ``mbist`` only, and
       :doc:`integration` gives the macros' clocking during a core reset in
       each mode.
     - the scan shift check on release 3.1's ECO netlist; :doc:`integration`
   * - G5
     - A core held in reset now clocks all twelve ports in every cycle,
       about 21.1 mW from the views' clock-pin energies against about 0 in
       release 3.0. A chip that holds its second core in reset would not
       know.
     - minor
     - :doc:`integration` gives the figure. It does not bear on the
       workload's power goal.
     - :doc:`integration`, section "Release 3.1: a reset edge for the SRAM
       ports"
   * - G6
     - The plan said that the added loads take slack from recovery and
       removal. A later release of the reset costs recovery and adds
       removal, and removal is lost only where a reroute makes a reset net
       faster.
     - minor
     - The plan and :doc:`spec` state it so, and the run record gives
       recovery and removal before and after for each rerouted reset net.
     - sign-off ``slack`` at ``ring_finder_low_power_eco1``, with the run
       record's table

A second reviewer, who had no part in the section, then read :doc:`spec`,
section "Release 3.1: a metal-only reset edge for the SRAM ports", with the
interface and integration notes, and worked its cases through the patched
RTL, the kit's model of the gate cell, the bench's SRAM model, the ECO's log
and timing report (run 45) and the constraints, with short wrapper
simulations and timing sessions on the ECO's layout. G7 to G10 are its
findings. None is serious, and each changed the text of :doc:`spec` or
:doc:`interface`, not the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - The specification said that in test mode a reset gives the macros no
       edge. With ``test_mode`` high, ``scan_en`` low and the clocks
       stopped, a tester that holds ``rst_n`` low and gives one capture
       pulse clocks both ports of every wrapper once, since the bypassed
       reset opens every gate. The integration notes already said so, and
       the chip selects are off, so the edge is harmless.
     - minor
     - :doc:`spec` and :doc:`interface` say that in test mode the ports are
       clocked by every shift and by a capture pulse given while the reset
       is held, with their chip selects off.
     - ``make check-wrapper-reset`` (the capture case); :doc:`integration`
   * - G8
     - The specification counted reset edges from the pin (at least k + 2
       for a pin low over k edges). The assertion reaches the gates' enables
       3.6 to 6.8 ns after the pin at ss, against a gate clock at about
       2.9 ns, so a pin asserted less than that before an edge can miss
       that edge at a far port, and only k + 1 are certain.
     - minor
     - :doc:`spec` counts at the gate and gives at least k + 1 from the pin.
       The synchronizer's two release edges are always whole.
     - the ECO's timing report, with the assertion delay of each gate
       (``eco_timing.txt``, run 45)
   * - G9
     - The specification said that the short edge an assertion at a rising
       edge can give cannot start an access. At a port whose access begins
       at that edge, the select register's clear (about 0.7 ns after the
       reset term at ``u_bank2.u_port1``) lands at its own clock edge with
       its data at 1, so the macro may take that access.
     - minor
     - :doc:`spec` says that such an access may be taken whole, in part or
       not at all, as a cut access. No later read uses its word.
     - none; a zero-delay simulation can't show it, and the text rests on
       the timing figures of the run record
   * - G10
     - The specification promised recovery and removal before and after for
       every register on a rerouted reset net. The ECO's timing gives the
       worst register of each net.
     - minor
     - :doc:`spec` says the worst register on each net, as G6 asks.
     - ``eco_timing.txt`` and the run record's table
