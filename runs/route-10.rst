route-10: route-9 from the clock tree, with the patch and trunk-register fixes
==============================================================================

Run route-10 is ``make signoff`` in a fresh clone of commit dfe02d7 whose
build folder took route-9's databases up to placement. Synthesis, floorplan
and placement inputs are the same in both commits, so ``make`` rebuilt
everything from the clock tree on, at 8 threads. Before the route stage
began, the clone was brought to commit ad99422 and its flow inputs were
copied again; that commit adds only the last detailed route of the repair.
Between route-9's commit 4cc6b36 and ad99422 only three flow files differ:

* ``flow/clock_leaves.tcl`` gives a register more than 200 um down a trunk
  net a leaf buffer (eight here),
* ``flow/post_route_eco.tcl`` runs repair_design in the first round only,
  and routes once more after the last extracted reading,
* a comment in ``flow/config.mk``.

.. image:: route-10.png
   :width: 600

Flow
----

::

   clock_leaves: 98 leaves split under 332 buffers
   clock_leaves: 8 registers far down a trunk net get their own buffer
   post_cts: SRAM clocks 0.368 to 0.415 ns ahead of the registers' mean
   5_1_grt     overflow 0
   eco: round 1, worst slack max 0.114, min -0.006, 9 slew and 5 capacitance violations
                 6 nets split, 200 hold buffers, 597 + 50 + 3 + 1 diodes
   eco: round 2, worst slack max 0.047, min  0.023, 6 slew and 2 capacitance violations
                 3 nets split, 8 hold buffers, 5 diodes
   eco: round 3, worst slack max 0.039, min  0.050, 0 slew and 0 capacitance violations
   eco: nothing left to repair after round 2

The clock tree took 5 min, global route 5 min, and routing with the repair,
its antenna rounds and the last route 1 h 37 min. Without repair_design after
the first round, the repair needed two rounds where route-9 needed four.

Sign-off
--------

::

   PASS  lock design size structure crossings placement equiv bench coverage
         antenna grid macros parasitics electrical corners gatesim mutants
         power exceptions constrained clocks sdc routing rtl ir
   PASS  slack: setup +0.039 ns (func, slow), +1.421 ns (shift, slow);
         hold +0.041 ns (fast)
   PASS  lvs
   PASS  drc      3 of 3 items passed, 7479 s (density not checked; the SRAMs are
                  black boxes)
   SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift, four-state, simulation-tests, corr-stages, clock-skew, utilization: passed
   corr-rc: FAIL (Metal1 not determined, +-4.1%)
   corr-slack: FAIL (largest difference 1.024 ns, mean 0.524 ns)

.. list-table::
   :header-rows: 1

   * - Check
     - route-9
     - route-10
   * - setup, slow, func
     - +0.034 ns
     - +0.039 ns
   * - hold, fast
     - +0.036 ns
     - +0.041 ns
   * - slew and capacitance, slow
     - passed
     - passed
   * - clock-pin slew, typical
     - 1 pin, 300.94 ps
     - passed
   * - router's rules
     - 19,391 markers
     - passed
   * - kit DRC
     - 64,512 minimum area, 12 Metal2 width and spacing
     - 0 errors
   * - layer C against extraction
     - Metal4 -5.1%, Metal1 not determined
     - Metal2 to Metal5 within 4.7%, Metal1 not determined (+-4.1%)
   * - global-route slack against extracted, 500 endpoints
     - 1.011 ns, mean 0.593 ns
     - 1.024 ns, mean 0.524 ns
   * - route WNS against CTS WNS less 0.6 ns
     - +0.301 ns
     - +0.195 ns
   * - SRAM clock lead, slow, after routing
     - 0.288 to 0.489 ns
     - 0.282 to 0.475 ns

Causes
------

Both of route-9's sign-off failures outside DRC are gone. With the last
detailed route after the repair's final reading, every wire keeps its
patches, and the routing check passes. With the trunk registers given their
own buffers, every register clock pin is within 150 ps at typical.

The repair is shorter too. In route-9 the second round's repair_design
buffered 39 nets that only diodes put over the fanout limit, and two
rounds went to mending that. Here the second round split three nets and
added eight hold buffers, and the third reading was clean.

Layer capacitance is within 5% of the fit on Metal2 to Metal5 (Metal4
-4.7%). Metal1's 95% interval widened to 4.1% on 52 mm of wire, so it is
still not determined by this block. Global-route slack is still up to
1.0 ns off, the estimate pessimistic.

The kit's DRC decks found no error, so route-9's twelve Metal2 width
and spacing errors came with its missing patches too. The sign-off run
took 2 h 5 min, 2 h 0 min of it the longest deck part, and wrote
``runs/signoff.csv``. Route-10 is not a ``make signoff`` from an empty
build folder: it took route-9's databases up to placement, and its
checkout moved from dfe02d7 to ad99422 before the route stage.
