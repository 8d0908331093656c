Runs
====

One row per run that reached a stage worth recording. Setup figures are at ss
1.60 V 100 C with 5% OCV and 0.4 ns uncertainty, hold at ff 1.95 V -40 C unless
a row says otherwise. Figures that rest on the SRAMs' derated typical views
are estimates. Area is the placed cell area without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``ring_scorer``
     - ``3ceacda``
     - detailed placement, ``RADII`` = 8
     - 0.000 (worst +1.287)
     - 0
     - not timed
     - not routed
     - not routed
     - 152,212
     - :doc:`01_partition_sizing`
   * - 2
     - ``ring_scorer``
     - ``263ee41``
     - synthesis, ``RADII`` = 10
     - -1.059 (estimate, unbuffered reset)
     - -761
     - not timed
     - not routed
     - not routed
     - 145,239
     - :doc:`01_partition_sizing`
   * - 3
     - ``ring_scorer``
     - ``e1b5a63``
     - GDS, whole sign-off run
     - +2.780
     - 0
     - +0.097
     - 0 real tracks short
     - 0
     - not recorded
     - :doc:`02_partition_scan_hold`
   * - 4
     - ``ring_finder``
     - ``33a84fa``
     - detailed placement
     - 0.000 (worst +0.474)
     - 0
     - not timed
     - 37 gcells over, cluster channel, trial route
     - not routed
     - 175,000
     - this table
   * - 5
     - ``ring_scorer``
     - ``f4e4a6c``
     - GDS, whole sign-off run
     - +1.310 (all modes)
     - 0
     - +0.085
     - none
     - 0
     - 183,346
     - :doc:`03_partition_signoff`
   * - 6
     - ``ring_finder``
     - ``5e3f31d`` and working layout
     - GDS, whole sign-off run
     - +1.790 (all modes)
     - 0
     - -0.050 (scan shift, ff)
     - none
     - 0
     - 188,797
     - :doc:`04_top_signoff`
   * - 7
     - both
     - routed layouts of runs 6
     - project checks on the final netlists
     - +1.944 (flat, ideal clocks)
     - 0
     - +0.165 (flat, ideal clocks)
     - none
     - not run
     - not recorded
     - :doc:`05_final_checks`
   * - 8
     - ``ring_finder``
     - ``6d5cac1``
     - GDS, layout and timing groups of sign-off
     - +1.547 (all modes)
     - 0
     - -0.109 (scan shift, tt)
     - 447 over adjusted capacity, none short of tracks
     - 0
     - 186,609
     - :doc:`06_top_reroute`
   * - 9
     - ``ring_scorer``
     - ``d6c122d``
     - GDS, whole sign-off run, PASS
     - +2.284 (all modes)
     - 0
     - +0.069
     - none
     - 0
     - 182,405
     - :doc:`07_both_levels_signoff`
   * - 10
     - ``ring_finder``
     - ``9d09780``
     - GDS, whole sign-off run, open on SRAM address slew at ss
     - +1.044 (all modes)
     - 0
     - +0.121
     - 13 over adjusted capacity, none short of tracks
     - 0
     - 188,190
     - :doc:`07_both_levels_signoff`
   * - 11
     - both
     - routed layouts of runs 9 and 10
     - project checks on the final netlists
     - +1.267 (flat)
     - 0
     - +0.117 (flat)
     - none
     - not run
     - not recorded
     - :doc:`07_both_levels_signoff`
   * - 12
     - both
     - ``b6eca23``
     - ``make signoff`` from a clean checkout: partition PASS, top open on
       SRAM address slew at ss, project checks pass
     - +2.284 and +1.044
     - 0
     - +0.069 and +0.121
     - as runs 9 and 10
     - 0
     - as runs 9 and 10
     - :doc:`07_both_levels_signoff`
   * - 13
     - both
     - ``17e8666``
     - ``make signoff`` from a clean checkout, PASS at both levels, project
       checks pass
     - +2.284 and +1.172
     - 0
     - +0.069 and +0.105
     - partition as run 9, top 1,386 over adjusted capacity at the first
       global route, none short of tracks
     - 0
     - 182,405 and 193,084
     - :doc:`08_address_drivers_closure`
   * - 14
     - both
     - ``761cffc``
     - release: ``make signoff`` with the release bars from a clean
       checkout, PASS at both levels, project checks, hand-off views and their
       read-back pass
     - +2.284 and +1.172
     - 0
     - +0.069 and +0.105
     - as run 13
     - 0
     - as run 13
     - :doc:`09_release`
   * - 15
     - ``ring_finder_eco1``
     - ``f7fa737`` to ``c5c220b``
     - release 1.1 ECO on run 13's final top, five versions of the script,
       then one sign-off trial of each group
     - +1.173 (sign-off trial)
     - 0
     - +0.105 (sign-off trial)
     - 47 nets routed again, overflow 8
     - 0
     - 193,706
     - :doc:`10_release_1_1_eco`
   * - 16
     - all three
     - ``edc0d0d``
     - ``make signoff`` with ``--record`` from a clean checkout, PASS at
       ``ring_scorer``, ``ring_finder`` and ``ring_finder_eco1``, project
       checks on release 1.1 and their bad inputs pass
     - +2.284, +1.172 and +1.173
     - 0
     - +0.069, +0.105 and +0.105
     - as run 13 and run 15
     - 0
     - 182,405, 193,084 and 193,706
     - :doc:`11_release_1_1`
   * - 17
     - all three
     - ``dc6e55d``
     - release 1.1: ``make signoff`` with the release bars from a clean
       checkout, PASS at all three, project checks, hand-off views and their
       read-back pass
     - as run 16
     - 0
     - as run 16
     - as run 16
     - 0
     - as run 16
     - :doc:`11_release_1_1`
   * - 18
     - ``ring_scorer_eco2``, ``ring_finder_eco2``
     - working tree before ``b0e9fe2``
     - release 1.2 ECO on release 1.0's partition and release 1.1's top,
       four versions of the script, the trial fix, then whole sign-off runs
       of both levels (all but ``record`` and the top's ``levels`` pass)
     - +2.281 and +1.177
     - 0
     - +0.069 and +0.103
     - 53 and 181 nets with new pins
     - 0
     - 185,220 and 204,654
     - :doc:`12_release_1_2`
   * - 19
     - all five
     - ``47bf2c6``
     - ``make signoff`` with ``--record`` from a clean checkout, with the
       trial fix and the project checks on release 1.2
     - +2.284, +1.172, +1.173, +2.281 and +1.177
     - 0
     - +0.069, +0.105, +0.105, +0.069 and +0.103
     - as run 18
     - 0
     - as run 18
     - :doc:`12_release_1_2`
   * - 20
     - all five
     - ``f265b3f``
     - release 1.2: ``make signoff`` with the release bars from a clean
       checkout, hand-off views and their read-back, bad inputs
     - as run 19
     - 0
     - as run 19
     - as run 18
     - 0
     - as run 18
     - :doc:`12_release_1_2`
   * - 21
     - ``ring_finder_eco1``
     - ``fc946bc``
     - ``make eco1`` from a clean checkout after release 1.1's script took
       the register names from the tools' make include: final DEF equal to
       run 20's
     - not timed
     - not timed
     - not timed
     - as run 15
     - not run
     - as run 15
     - :doc:`13_release_1_3`
   * - 22
     - ``ring_finder_eco3``
     - ``95b7b16`` and its working versions
     - release 1.3 ECO on release 1.2's top, five versions and the bad
       inputs, with sign-off trials of ``equiv``, ``rtl``, ``frozen``,
       ``antenna``, ``routing``, ``drc`` and ``slack``
     - +1.153 (sign-off trial)
     - 0
     - +0.103 (sign-off trial)
     - 27 nets with new pins, 2 released nets rerouted
     - 0
     - 204,654
     - :doc:`13_release_1_3`
   * - 23
     - ``ring_finder_eco3``
     - ``5fc58b0``
     - the sign-off command with ``--record`` on the working build: lvs and
       levels failed without the partition's own run, power recorded 43.5 mW
       low
     - +1.153
     - 0
     - +0.103
     - as run 22
     - 0
     - 204,654
     - :doc:`13_release_1_3`
   * - 24
     - all six
     - ``5f54575``
     - release run from a clean checkout, stopped during sign-off for run
       23's power figure; every release built, ``ring_scorer`` PASS
     - as run 25
     - 0
     - as run 25
     - as run 22
     - not reached
     - as run 22
     - :doc:`13_release_1_3`
   * - 25
     - ``ring_scorer_eco2``, ``ring_finder_eco3``
     - ``0857315``
     - the partition's configuration, then ``ring_finder_eco3`` with
       ``--record`` on the working build: SIGNOFF PASS at both
     - +2.281 and +1.153
     - 0
     - +0.069 and +0.103
     - as run 22
     - 0
     - 185,220 and 204,654
     - :doc:`13_release_1_3`
   * - 26
     - all six
     - ``6e9c676``
     - release 1.3: ``make signoff`` with the release bars from a clean
       checkout, hand-off views and their read-back, bad inputs
     - +2.284, +1.172, +1.173, +2.281, +1.177 and +1.153
     - 0
     - +0.069, +0.105, +0.105, +0.069, +0.103 and +0.103
     - as run 22
     - 0
     - as run 25
     - :doc:`13_release_1_3`
   * - 27
     - all six
     - ``6e9c676``
     - release 1.3 again, from a clean clone beside the locked limits:
       SIGNOFF PASS with ``lock`` at all six, checks, hand-off and bad inputs
       pass
     - as run 26
     - 0
     - as run 26
     - as run 22
     - 0
     - as run 25
     - :doc:`13_release_1_3`
   * - 28
     - all six
     - ``e1da5d9``
     - release 1.3 again on a replaced machine, from a clean clone beside the
       locked limits: SIGNOFF PASS with ``lock`` at all six, checks, hand-off
       and bad inputs pass
     - as run 26
     - 0
     - as run 26
     - as run 22
     - 0
     - as run 25
     - :doc:`13_release_1_3`
   * - 29
     - ``ring_scorer_100mhz``, ``ring_finder_100mhz``
     - ``bd8108f``
     - grade trial: synthesis at 10.0 ns and placement with repair, paths by
       class, ideal clocks
     - +0.499 and +0.617 (every class met)
     - 0
     - not timed
     - not routed
     - not routed
     - 176,880 and 2,932,901 with macros
     - :doc:`14_release_2_0`
   * - 30
     - both grade levels
     - ``bd8108f``
     - GDS without spares, sign-off command: partition 29 passed, top fails
       ``frozen`` (207 pins moved)
     - +0.441 and +0.260
     - 0
     - +0.077 and +0.096
     - none
     - 0
     - 182,840 and 198,630
     - :doc:`14_release_2_0`
   * - 31
     - ``ring_finder_100mhz``
     - ``bd8108f`` to ``4cf05ef``
     - pins from release 1.3's table, antenna rounds in the ECO stage, spare
       clusters before the clock trees
     - +0.162 (flow)
     - 0
     - +0.115 (flow)
     - none
     - 0
     - not recorded
     - :doc:`14_release_2_0`
   * - 32
     - both grade levels
     - ``4c4a5c2`` and the chain-end fix
     - flat-timing attempts, project checks, sign-off with ``--record``:
       partition SIGNOFF PASS, top 13 ps short on a scan input, flat 12 ps
       short
     - +0.321 and -0.013
     - 0
     - +0.058 and see record
     - none
     - 0
     - 185,590 and see record
     - :doc:`14_release_2_0`
   * - 33
     - all eight
     - ``f689c8d``
     - release run from a clean clone: every level built, stopped in the
       first sign-off run for run 34's fix
     - not reached
     - not reached
     - not reached
     - none
     - not reached
     - not recorded
     - :doc:`14_release_2_0`
   * - 34
     - ``ring_finder_100mhz``
     - the commit of this row
     - setup repair to 0.2 ns in the ECO stage, project checks, sign-off
       with ``--record``: SIGNOFF PASS, flat timing met
     - +0.039, flat +0.139
     - 0
     - +0.127, flat +0.113
     - none
     - 0
     - 210,700
     - :doc:`14_release_2_0`
   * - 35
     - all eight
     - ``ca203ea``
     - release run from a clean clone beside the locked limits: SIGNOFF PASS
       with the release bars at all eight configurations, the project checks
       on release 1.3 and on the grade, both hand-offs read back
     - release 1.3 as run 26; grade +0.321 and +0.039, flat +0.139
     - 0
     - grade +0.058 and +0.127, flat +0.113
     - none
     - 0
     - as run 34
     - :doc:`14_release_2_0`
   * - 36
     - ``ring_finder_eco3``
     - ``02f1cdf``
     - trial of release 3.0: release 1.3's power by part from run 35 and
       each SRAM port's selected cycles in simulation
     - as run 35
     - 0
     - as run 35
     - none
     - 0
     - as run 35
     - :doc:`15_release_3_0`
   * - 37
     - ``ring_scorer_low_power``, ``ring_finder_low_power``
     - ``d84a303``
     - both levels to GDS with the SRAM port clock gates alone, power,
       slack, electrical and clocks: 96.34 mW
     - +2.267 (flow), +1.363
     - 0
     - +0.097 (flow), +0.082
     - none
     - 0
     - 185,222 and not recorded
     - :doc:`15_release_3_0`
   * - 38
     - ``ring_scorer_low_power``, ``ring_finder_low_power``
     - ``e87f5f7``
     - sizing recovery alone: no saving that a changed placement does not
       give, 1.17 ns of the partition's setup, dropped
     - +1.093 (flow)
     - 0
     - +0.096 (flow)
     - none
     - 0
     - not recorded
     - :doc:`15_release_3_0`
   * - 39
     - ``ring_scorer_low_power``
     - ``03e93ab``
     - sink clusters of 40 within 80 um alone: -0.14 mW a copy, 23 ps of
       hold, dropped
     - +2.077 (flow)
     - 0
     - +0.074 (flow)
     - none
     - 0
     - not recorded
     - :doc:`15_release_3_0`
   * - 40
     - ``ring_finder_low_power``
     - ``03e93ab``
     - gates on 1,008 flops of enable register groups alone: -4.45 mW,
       every bar met, kept
     - +1.570
     - 0
     - +0.093
     - none
     - 0
     - not recorded
     - :doc:`15_release_3_0`
   * - 41
     - ``ring_scorer_low_power``, ``ring_finder_low_power``
     - ``c960a7f``, GDS merge of ``dabc0f9``
     - sign-off with ``--record`` on both levels, the project checks on
       release 3.0, the grade's SRAM slack at x2.65: 91.90 mW
     - +2.327 and +1.570, flat +1.732
     - 0
     - +0.090 and +0.093, flat +0.097
     - none
     - 0 after the hole fill
     - 185,222 and 202,701
     - :doc:`15_release_3_0`
   * - 43
     - ``ring_finder_low_power``
     - ``b863525``
     - the gated register groups proved equal to release 1.3's, the SRAM
       port clock-edge check on the surviving mutant
     - as run 41
     - 0
     - as run 41
     - none
     - 0
     - as run 41
     - :doc:`15_release_3_0`
   * - 42
     - all ten
     - ``1298346``
     - release run from a clean clone beside the locked limits: SIGNOFF PASS
       with the release bars at all ten configurations, the project checks
       on release 1.3, the grade and release 3.0, the three hand-offs read
       back, releases 1.0 to 2.0 byte for byte as run 35
     - release 3.0 +2.327 and +1.570, flat +1.732
     - 0
     - +0.090 and +0.093, flat +0.097
     - none
     - 0
     - as run 41
     - :doc:`15_release_3_0`
   * - 44
     - ``ring_finder_low_power_eco1``
     - ``130f14b``
     - trial of the metal-only ECO on a copy of release 3.0's top: 24
       spares, 59 nets rerouted, no antenna violation
     - +1.709 (own timing)
     - 0
     - +0.099 (own timing)
     - none
     - 0
     - 202,701 (spares rewired only)
     - :doc:`16_release_3_1`
   * - 45
     - ``ring_finder_low_power_eco1``
     - ``c0f8498``
     - the ECO in its own folder, byte-equal to run 44, with the project
       checks, the bench cases and the ECO's bad inputs
     - +1.568, flat +1.732
     - 0
     - +0.093, flat +0.097
     - none
     - 0
     - 202,701
     - :doc:`16_release_3_1`
   * - 46
     - ``ring_finder_low_power_eco1``
     - ``22c9dca``
     - sign-off with ``--record``: SIGNOFF PASS, 31 checks
     - +1.568
     - 0
     - +0.093
     - none
     - 0
     - 202,701
     - :doc:`16_release_3_1`
   * - 47
     - all eleven
     - ``91e85f5``
     - release run from a clean clone beside the locked limits: SIGNOFF PASS
       with the release bars at all eleven configurations, the project
       checks on releases 1.3, 2.0, 3.0 and 3.1, the four hand-offs read
       back, releases 1.0 to 3.0 byte for byte as run 42
     - release 3.1 +1.568, flat +1.732
     - 0
     - +0.093, flat +0.097
     - none
     - 0
     - 202,701
     - :doc:`16_release_3_1`
   * - 48
     - ``ring_finder`` RTL
     - ``43da090``
     - simulation: register-ring busy time over the clock phases, random
       hit loads of 280 to 400 hits an event and 1,000 events of 256 rings,
       releases 3.1 and 2.0
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - :doc:`17_interface_figures`
