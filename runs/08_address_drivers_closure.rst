Address drivers and closure
===========================

Run 12 left the top open on one item: the 100 SRAM address pins reached
0.048 ns of slew at ss against the macros' 0.04 ns. The pending row held that
no cell of the library meets the limit there. That rested on the data
inverters alone. The address driver was redesigned at the cause, the flow
gained a repair stage on the extracted routes, and both levels were rebuilt
and signed off in one ``make signoff`` from a clean checkout of commit
``17e8666`` (run 13).

Address drivers
---------------

The macros state the limit from 10 to 90% of the swing, so the timer scales a
cell's 20 to 80% slew by 4/3 at the pin, and the limit is 0.030 ns in the
cells' terms. We timed candidate chains at ss in a scratch session from the
kit's tables, into 8 to 10 fF with 2 to 4 fF between stages. The ``inv_12``
gave 0.034 to 0.037 ns (0.045 to 0.049 ns at the pin). A ``clkinv_16`` gave
0.027 to 0.029 ns, but only from an input near 0.055 ns. A ``buf_16`` driving
it gave 0.097 ns into its 38 fF input, too slow, while a second ``clkinv_16``
reaches 0.058 ns from anything sharper than 0.1 ns. Each ``address_driver``
now holds a ``clkinv_8``, a ``clkinv_16`` and a ``clkinv_16`` after its
complement register, which keeps the pin's polarity. The floorplan fixes every
final stage first, within 15 um of its pin, then each earlier stage beside the
input it drives, and keeps the ``buf_12`` ahead of the chain.

.. code-block:: text

   placed, estimated parasitics:   worst pin 0.0369 ns
   routed, flow's ss extraction:   worst pin 0.0390 ns, net 11.2 fF, final/A 0.055 ns
   sign-off electrical, run 13:    slew/func/ss_100C_1v60: 0 pins over; worst
                                   u_bank1.u_macro/addr1[7] 0.03858 ns (at most 0.04)

The margin at ss is 3.5%. The worst pins are those whose wire climbs to a
met4 pin on the macro's south edge.

Slew on the extracted routes
----------------------------

The first routed layout with the new drivers failed one more pin at ss in
every mode:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst ANTENNA_1/DIODE 1.529 ns (at most 1.5)

The net runs from a multiplexer of the top's ring node round a partition to
the node's output register, about 2,300 um of met4 and met5 for 575 um
between its ends. An antenna round had put a ``buf_16`` and a diode on it
after detailed routing. The repair on global routes keeps half of each limit
in hand and had passed it. The flow's own ss extraction showed eight such
misses on long nets over the partitions, up to 1.576 ns. The new stage
``8_eco`` reads the slow corner's extracted parasitics, written in a session
of its own because extraction drops the router's patches, repairs slew and
capacitance with only new and resized cells free to move, and routes the
changed nets again. At the top it inserted 4 buffers in 4 nets and left no
miss. The partition had none, and its stage passes the routed layout on.

Other classes
-------------

Hold, antennas, DRC, LVS, the clocks and the levels check pass at both
levels. Global routing of the top moved. Its first pass reports 1,386 tracks
over the adjusted capacity on 1,144 gcell edges, against 13 in run 10 (the
flow of run 10's commit, rebuilt here, gives 13 again). Every edge has free
tracks, and the crowded edges lie in the cluster channels, on the row
broadcast nets that timing repair buffered into the partitions. Detailed
routing still ends with no violation, so the layout was taken on, and the
figure stands in the runs table. The flow's checks after the ECO show no antenna
violation and no router DRC marker. Every project check passed, among them
flat timing across both levels (worst setup +0.916 ns, hold +0.089 ns).

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 10
     - Run 13
   * - worst SRAM address slew at ss
     - 0.0476 ns, 100 pins over
     - 0.0386 ns, none over
   * - other slew or capacitance misses at ss
     - none
     - none (one before the ECO stage)
   * - setup slack, all modes
     - +1.044 ns
     - +1.172 ns
   * - hold slack, all modes
     - +0.121 ns
     - +0.105 ns
   * - synthesized cells
     - 13,107
     - 13,287
   * - placed cells
     - 17,507
     - 17,541
   * - static IR drop
     - 0.35%
     - 0.35%
   * - power on the workload (estimate)
     - 114.4 mW
     - 114.1 mW

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``17e8666`` took 35 minutes. The partition's figures did not change.

.. code-block:: text

   SIGNOFF PASS ring_scorer: 27 passed; not applicable: lock, frozen, macros,
         rebuilt, levels, faults, record
   PASS  electrical   37 of 37 items passed
   PASS  slack        90 of 90 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ring_finder: 29 passed; not applicable: lock, frozen, rebuilt,
         faults, record
   CHECK reset-x PASS, scan-shift PASS, sram-slack PASS (worst 2.538 ns),
         test-bypass PASS, flat-timing PASS, bist-netlist PASS (5125 cycles),
         floorplan PASS, floorplan-top PASS

The ``lock`` check was not applicable in that clone, which had no locked
limits beside it to compare with, and the ``record`` check wrote the figures
into ``runs/signoff.csv`` instead of comparing them. Both apply in run 14.
