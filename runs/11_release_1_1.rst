Release 1.1
===========

Run 16 recorded release 1.1's figures and run 17 is its release run. Each
started from a clean clone beside the locked limits: ``make signoff
NUM_THREADS=8`` with ``--record`` on commit ``edc0d0d`` (33 minutes), then
``--release`` on commit ``dc6e55d``, which adds only the record and the
picture, followed by ``make handoff`` and ``make test-checks`` (31 minutes,
4 seconds and one minute). Both runs rebuilt release 1.0 at both levels,
applied the patches and the ECO, and ran the command on ``ring_scorer``,
``ring_finder`` and ``ring_finder_eco1``. Run 17's final DEF files of all
three equal run 16's byte for byte, so ``make handoff`` found every view up to
date, and with the release bars every configuration passed ``record`` against
``runs/signoff.csv`` (17 of 17 items each).

.. code-block:: text

   run 17, --release
   SIGNOFF PASS ring_scorer: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ring_finder: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ring_finder_eco1: 32 passed; not applicable: rebuilt, faults

Release 1.0 came out as before. Run 16's final DEF of the top and of the
partition equal, byte for byte, those of the working build of release 1.0, and
the ``--record`` run wrote the same figures as run 13 for both levels, so only
``ring_finder_eco1``'s rows were new in ``runs/signoff.csv``.
Release 1.1's final DEF equals that of the ECO's last version in run 15.

Sign-off
--------

.. code-block:: text

   ring_finder_eco1, run 16 (--record, so record is not compared)
   PASS  lock         1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        90 of 90 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ring_finder_eco1: 31 passed; not applicable: rebuilt, faults, record

   SIGNOFF PASS ring_scorer: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ring_finder: 30 passed; not applicable: frozen, rebuilt, faults, record

``frozen`` measured 30 cells added, none removed, resized or moved, and 276
nets rerouted, against the goals of 40 and 400 that
:doc:`10_release_1_1_eco` derives. The command timed the new reset flop's
path to the output register's clear pins by its recovery and removal checks,
which pass in ``slack``, and the reg_ring_clk port registers stayed within
0.050 ns of their mean arrival at ss (103 registers, 1.5 ns allowed).

Project checks on release 1.1
-----------------------------

.. code-block:: text

   CHECK scan-shift PASS 16 of 16 chains traced, 19902 of 19902 scan flops on them, longest 1376;
                    16 chains shifted 256 bits intact
   CHECK flat-timing PASS func ss: setup 0.916 ns, hold 0.318 ns, ring output clear setup 25.004 ns,
                    hold 3.120 ns; func ff: setup 4.430 ns, hold 0.090 ns, ring output clear setup
                    28.221 ns, hold 0.906 ns; ...
   CHECK bist-netlist PASS BIST_CYCLES 5125 (limit 12000), injected macro 2 reported as 000100
   CHECK ring-hop PASS ss: setup 29.704 ns at core_b/reg_ring_in_data[2] (clock to output 5.786,
                    wire 5.250, setup 8.860); ff: hold 0.594 ns at core_b/reg_ring_in_data[3]
                    (clock to output 1.856, wire 0.000, hold 1.212), 33 of 33 hop endpoints timed
   CHECK ring-chain PASS rtl: 6182 frames as modelled, 10 refusal pairs, 2000 in every cycle,
                    BIST on each core while the other scored, 16 resets in traffic,
                    46 ring resets at offsets; final: 6186 frames as modelled, ...
   CHECK reset-x PASS, sram-slack PASS (worst 2.540 ns), test-bypass PASS, floorplan PASS,
         floorplan-top PASS, handoff PASS (view within 0.007 ns of flat timing at ss)

``make test-checks`` then saw every project check fail on its bad input,
among them ``ring-hop`` on a 50 ns wire allowance (setup -17.546 ns) and on a
view with one input checked against ``clk``, ``ring-chain`` on release 1.0's
RTL, whose second core answers again what the first has answered, and
``flat-timing`` on release 1.1 under constraints that set test mode, where
the ring output clear reaches none of the 33 outputs.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.0
     - Release 1.1
   * - setup and hold slack, sign-off
     - +1.172 and +0.105 ns
     - +1.173 and +0.105 ns
   * - flat setup and hold across both levels
     - +0.916 and +0.089 ns
     - +0.916 and +0.090 ns
   * - cells after synthesis, placed
     - 13,287 and 17,541
     - 13,315 and 17,571
   * - power on the workload, IR drop
     - 114.13 mW, 0.346%
     - 114.15 mW, 0.346%
   * - longest top chain
     - 845 flops
     - 861 flops (chain 15)
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Not run or not checked: no pattern generation, as before. The hop's hold
slack assumes an ideal clock at both cores, and the chip's skew was not
timed. No run shows the hazard of finding E6 in simulation (``doc/spec.rst``
lists it).
