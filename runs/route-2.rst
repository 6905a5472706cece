route-2: fitted wire RC, lighter derating and repair on the routed block
=========================================================================

Run route-2 is the first run with the technology set-up that route-1 called
for: layer and via RC fitted to route-1's extraction, global-route derating
of 0.45 on Metal2 and 0.35 on Metal3, and a repair of slew, capacitance,
setup and hold on the extracted routed block (``flow/post_route_eco.tcl``).
It ran ``make final`` with the flow files of commit ee9024d, except that
the lighter derating applied from global routing on, because placement had
already run with the old values. The scan stitch of this run is still the
one of route-1, so its chains end on the same flip-flops.

.. image:: route-2.png
   :width: 600

Flow
----

::

   post_cts: mean register clock arrival 3.089 ns over 11429 registers
   4_1_cts    worst slack max 0.096   worst slack min 0.030
   5_1_grt    Total wirelength: 7394558 um, overflow 0 / 0 / 0
   5_1_grt    setup repair final WNS -0.111, 51 hold buffers, hold 0.030
   5_2_route  Number of violations = 0, five antenna rounds
   eco: extracted timing before repair
   worst slack max -1.510   worst slack min -0.050   tns max -87.109
   [INFO RSZ-0038] Inserted 74 buffers in 131 nets.
   [INFO RSZ-0051] Resized 156 instances
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 2803 nets to route again
   5_2_route  Number of violations = 0, antenna 0 net violations

The repair on the routed block read -1.51 ns where route-1 had read
-8.25 ns at the same point, and left +0.001 ns on its own estimate. After
the changed nets were routed again the flow's final report read -0.70 ns,
on the test_mode path into the reset pins that only the flow constraints
time.

Sign-off
--------

``signoff run --record`` ran every check but drc, whose extra rules took
130 minutes on route-1; drc was not run on this layout. It ended::

   SIGNOFF PARTIAL dalby_spc (not signed off): 24 passed; open: rtl, slack,
   clocks, electrical; not applicable: record; not run: frozen, drc,
   rebuilt, levels, faults

and wrote the main figures to ``runs/signoff.csv`` (the sign-off command's
own record, which later runs are compared with). rtl failed as in route-1
(1,991 registers), and power read 52.0 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - route-1
     - route-2
   * - setup, func, slow
     - -8.25 ns, 685 endpoints, TNS -552 ns
     - -1.05 ns, 65 endpoints, TNS -7.0 ns (wb_s into a register-file clock
       gate's enable)
   * - hold, fast
     - -0.62 ns
     - -0.0034 ns, 2 endpoints
   * - recovery, shift, slow
     - passed
     - -1.24 ns, rst_core_n into the reset pins through the test-mode
       bypass, 932 of 2,256 endpoints, against the 8.62 ns bound on the
       reset
   * - slew, slow
     - 566 pins, worst 8.3 ns
     - 153 pins, worst 6.1 ns
   * - capacitance, slow
     - 228 pins, worst 889 fF
     - 58 pins, worst 971 fF (fanout buffers)
   * - clock-pin slew, typical
     - 1,904 ps, 298 pins over 150 ps
     - 235 ps, 172 pins over 150 ps (register-file gated branches)
   * - port buffers
     - passed
     - scan_in[3], [6], [7] and [8] reach logic with no buffer

The remaining checks are listed in ``signoff/pending`` with their figures.

The project's own scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - route-1
     - route-2
   * - ``rc_fit.tcl``, C per layer
     - -100% to +8% (kit values)
     - Metal1 -11.7%, Metal2 -6.8%, Metal3 -3.3%, Metal4 +5.0%,
       Metal5 +9.3%; R within 0.5%; total C -1.3% (FAIL)
   * - ``slack_correlation.tcl``, 500 endpoints
     - 4.031 ns at most, mean 1.254 ns
     - 0.812 ns at most, mean 0.306 ns, global route 0.225 ns optimistic
       on average (FAIL)
   * - ``stage_margin.tcl``
     - -6.104 ns
     - route WNS -0.386 ns against CTS WNS +0.096 ns less 0.6 ns:
       +0.118 ns (PASS)
   * - ``clock_skew.tcl`` after routing
     - register skew 1.38 ns
     - register skew 0.61 ns at slow, SRAM lead 0.32 to 0.45 ns (PASS)
   * - ``scan_shift.sh``
     - PASS
     - PASS, all nine chains
   * - ``four_state.sh``
     - FAIL, seven scan_out bits unknown
     - FAIL, the same seven bits (old stitch)
   * - ``utilization.tcl``
     - PASS
     - PASS

The layer capacitances moved because the lighter derating shifted wire from
Metal4 and Metal5 down to Metal2 and Metal3 (Metal2 1.39 m against 1.04 m),
where the neighbourhoods differ from route-1's. A fit that holds for both
routing styles needs the two runs' nets together.

What follows
------------

* The setup misses start at ``wb_s`` and end on register-file clock-gate
  enables. The gate's enable setup is the binding check there.
* The shift-mode recovery miss runs through the reset bypass's fanout tree
  against the reset's 8.62 ns bound, which holds in shift mode too. It
  passed in route-1, and its cause in route-2 has not been found yet.
* Four scan_in ports lost their port buffers between route-1 and route-2.
  This has not been traced yet.
* The stage margins can now rest on route-2's deltas: placement to route
  +4.3 ns (placement reads before repair), CTS to route -0.48 ns, global
  route to route -0.28 ns.
