Project checks on the routed layouts
====================================

The project's own checks ran with ``CHECK_STAGE=final`` on the routed top of
:doc:`04_top_signoff` and the partition routed at 07:28 that it merges, each
with its extracted parasitics per corner, from the scripts of commit
``8474063``.

.. code-block:: text

   CHECK flat-timing PASS func ss: setup 1.944 ns, hold 0.587 ns; func ff: setup 4.736 ns,
     hold 0.165 ns; scan_shift ss: setup 12.464 ns, hold 0.587 ns; scan_shift ff: setup 17.463 ns,
     hold 0.165 ns; scan_capture and mbist as func
   CHECK sram-slack PASS worst 2.833 ns at u_bank2.u_macro/dout1[16], limit 0.5 ns (func, ss_100C_1v60,
     SPEF final_ss.spef)
   CHECK scan-shift PASS connections: 16 of 16 chains traced, 19886 of 19886 scan flops on them,
     longest 1376; shift: 16 chains shifted 256 bits intact, longest 1376 flops
   CHECK bist-netlist PASS BIST_CYCLES 5125 (limit 12000), injected macro 2 reported as 000100
   CHECK reset-x PASS rtl: 6 control outputs known for 400 clk cycles after both resets; final: 6
     control outputs known for 400 clk cycles after both resets

Flat timing reads both levels' netlists as one design, with each partition's
SPEF under its instance path, and finds no setup or hold miss in any mode.
The sign-off command, which times the top against the partition's Liberty
views, found a hold miss of 0.050 ns in scan shift at ff on three paths that
lie entirely in the top (the top node's request payload into
``core_control``). Sign-off extracts its own parasitics, while the flat
script reads the flow's SPEF, and the flat script's 0.165 ns against
sign-off's -0.050 ns is a difference we have not explained yet. Until it is, the sign-off figure stands, and the
miss stays open in ``signoff/pending``.

The SRAM path figure rests on the macros' typical views derated as the plan
states, so it is an estimate. The IR split check read the top's report of
:doc:`04_top_signoff` and the partition's second report of
:doc:`03_partition_signoff`, which belongs to the later partition layout of
10:38:

.. code-block:: text

   CHECK ir-split PASS ring_finder: 0.17% within its 2.0% share, ring_scorer: 0.01% within its 1.0% share

Both IR figures take the macros' and partitions' power as the configuration
states it, so they are estimates.
