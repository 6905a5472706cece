route-12: Metal1 capacitance from the measurement
=================================================

Run route-12 is ``make signoff`` of commit 9ed21e9 in a fresh clone, at 8
threads. Its build folder took route-11's databases up to the clock tree.
The commit sets Metal1's capacitance to the value measured on route-10's
extracted network (0.1226 fF/um, 10.9% below the old fit), and makes the
stages depend on the run-time platform's files. With that dependency,
``make`` redid global placement and every later stage, and kept synthesis
and the floorplan. Placement changed, so the layout is new.

.. image:: route-12.png
   :width: 600

Flow
----

::

   5_1_grt     overflow 0, setup +0.058 ns, 81 hold buffers (route-11: +0.052 ns, 87)
   eco: round 1, worst slack max -0.037, min 0.001, 10 slew and 3 capacitance violations
                 5 nets split
   eco: round 2, worst slack max -0.001, min 0.020, 6 slew and 1 capacitance violations
                 2 nets split
   eco: round 3, worst slack max 0.026, min 0.050, 0 slew and 0 capacitance violations
   eco: nothing left to repair after round 2

Sign-off
--------

::

   PASS  lock design size structure equiv bench antenna placement coverage grid
         crossings parasitics slack corners macros gatesim exceptions clocks
         constrained sdc power mutants routing rtl ir lvs
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _193963_/Y 300.5 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _193963_/Y 300.5 fF (at most 300)
   PASS  drc      3 of 3 items passed, 5209 s (density not checked; the SRAMs are
                  black boxes)
   SIGNOFF FAIL dalby_spc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift, four-state, simulation-tests, corr-stages (+0.362 ns), clock-skew,
   utilization, corr-tests, check-tests: passed
   corr-rc: PASS every layer and via within 5.0%, with a warning: fit and
            measurement apart on Metal1 C, where the fit does not determine the value
   corr-slack: FAIL (largest difference 1.085 ns, mean 0.514 ns)

.. list-table::
   :header-rows: 1

   * - Check
     - route-11
     - route-12
   * - setup, slow, func
     - +0.039 ns
     - +0.156 ns
   * - hold, fast
     - +0.041 ns
     - +0.044 ns
   * - capacitance, slow
     - passed
     - 1 pin at 300.5 fF against 300 fF
   * - layer R and C against extraction
     - Metal1 C +10.9% (present method, run after the run)
     - every layer within 5%: Metal1 C +0.2% (+-0.8%), Metal4 C -4.6%
   * - global-route slack against extracted, 500 endpoints
     - 1.024 ns, mean 0.524 ns
     - 1.085 ns, mean 0.514 ns
   * - route WNS against CTS WNS less 0.6 ns
     - +0.195 ns
     - +0.362 ns
   * - SRAM clock lead, slow, after routing
     - 0.282 to 0.475 ns
     - 0.286 to 0.471 ns

Causes
------

The layer RC check passes on every layer and via. Metal1's value in use is
0.2% above its measured 0.1223 fF/um, whose 95% interval is 0.8%. The
setup slack after routing came out 0.117 ns better than route-11's, and the
repair took the same number of rounds.

The one capacitance miss is on ``_013124_``, an ``sg13g2_inv_1`` driving
eight loads over 281.3 fF of wire. The repair's last reading had the same
wire capacitance as sign-off (the same extraction, scaled by 1.12), and its
total of 300.5 fF is 0.5 fF over the limit. The repair stopped because
``sta::max_capacitance_violation_count`` gave 0 and ``report_check_types
-max_capacitance -violators`` listed nothing, while the same session's
``report_check_types -max_capacitance`` without ``-violators`` shows the
pin at -0.0005 pF (VIOLATED). The violator count leaves out an excess this
small, and sign-off does not. This was reproduced on route-12's database
after the run. The repair must therefore judge its reading by the worst
check slack. The repair on main now does so: a check slack below zero
counts as a violation, and the worst pin of each check joins the nets to
split. In a session like the repair's reading, on route-12's database with
its third-round SPEFs, it counted the pin and split ``_013124_``, and on
route-11's database it counted nothing. No run has used it yet.

Global-route slack stays up to 1.085 ns pessimistic against extraction,
so the slack correlation target is still open.

The recording sign-off wrote route-12's figures into the run's copy of
``runs/signoff.csv``. The committed record stays route-11's, because
release 1.0 is checked against it.
