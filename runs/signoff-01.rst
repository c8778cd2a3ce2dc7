First full sign-off run
=======================

``signoff run signoff/rfe.toml -j 8`` (through ``make signoff-only``) judged the routed block of
route-cm3-01 (commit 2cd9ccb and the configuration beside it), in both modes at SS, TT and FF. It
took 43 minutes. The verdict was ``SIGNOFF FAIL``: 23 checks passed, five failed, mutants were
open, and five were not applicable.

What the tool said
------------------

::

   FAIL  structure    5 of 6 items passed, 61 s
           fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": tap_cmd_data[16], ... tap_cmd_data[20]
   FAIL  electrical   10 of 13 items passed, 880 s
           fail slew/func/SS: 2 pins over; worst place5095/A 0.3233 ns (at most 0.32), place5091/A 0.3214 ns (at most 0.32)
           fail port_buffers: 14 ports meet logic with no buffer or pad between: core_rst_n, ring_in_data[0], ring_in_ready, ring_in_valid, ring_out_ready and 9 more
   PASS  slack        42 of 42 items passed, 886 s
   FAIL  clocks       14 of 16 items passed, 1952 s
           fail slew/func/TT: 75.951 ps (at most 60), u_xspec.bank_wdata[39]$_DFFE_PP_/CLK; 485 of 13454 pins over
   FAIL  sdc          19 of 21 items passed, 1953 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns ...
   PASS  drc          3 of 3 items passed, 2296 s
   PASS  routing      6 of 6 items passed, 2305 s
   OPEN  mutants      1 of 2 items passed, 2338 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rfe: run once with --record, and commit it

Passed: lock, size, design, bench, coverage, crossings, equiv, placement, lvs, grid, parasitics,
slack, corners, power, gatesim, macros, ir, exceptions, constrained, drc, routing, rtl, goals.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS / TT / FF (ps)
     - 40.1 / 182.3 / 252.4
     - 234.2 / 316.3 / 364.1
   * - hold slack at SS / TT / FF (ps)
     - 13.5 / 7.5 / 2.7
     - 13.5 / 7.5 / 2.7

Other figures: static IR drop 4.5 mV (0.64%), power 71.1 mW at the workload (58.7 mW of it the
macros' estimate), clock latency 350 ps at SS, port skew 42 ps, 0 DRC violations in 85 of 425
windows (28,685 markers in rules that stock blocks break too), 0 router violations, 590,263 um of
wire.

Diagnosis
---------

* The five constant outputs are bits 20:16 of the tap command word, which the interface guide
  fixes at zero. They are now listed under ``[[allow]]``.
* The flow never ran ``buffer_ports``, so 14 ports reach logic directly: the reset inputs, the
  reset-gated handshake outputs ``ring_in_ready`` and ``ring_out_valid``, and inputs that synthesis
  had left on a gate. The two slew misses are the loads of one BUFx2 (``place5096``) driving 16 pins.
* All 485 clock pins over 60 ps at TT sit behind the BUFx2 that delay the port and read registers
  of banks C0, C1, A0 to A2 and S0 to S3 at the tree stage. Each drives 20 to 28 flops.
* The scan ports had budgets in the functional SDC but no ``[[timing.port]]`` entry for that mode.
  They now have one each, at the SDC's figures.
* The record check needs a first run with ``--record``.

Open
----

The port buffers, the slew and the clock slew go into an ECO stage on the routed database,
``flow/eco.tcl``, which runs between detailed routing and fill. Its first attempt extracted
parasitics in the routing session, which drops the router's patches, and the following detailed
route broke the connectivity of about 10,000 nets. Extraction now runs in a session of its own.
