route-13: main from an empty build folder, with the repair's capacitance count
==============================================================================

Run route-13 is ``make signoff`` of commit 93f46cb in a fresh clone with an
empty build folder, at 8 threads. The commit differs from route-12's in the
repair after routing (a negative worst slew or capacitance check slack now
counts as a violation, and that pin's net is split) and in
``signoff/pending``. Synthesis, floorplan, placement, clock tree, global
route and detailed routing gave route-12's databases; the repair's third
round is where the two runs part.

.. image:: route-13.png
   :width: 600

Flow
----

The flow took 2 h 13 min from the empty build folder to ``6_final.odb``
and 2 h 22 min to the views; sign-off took 2 h 6 min more::

   5_1_grt     overflow 0, 81 hold buffers (as route-12)
   eco: round 1, worst slack max -0.037, min 0.001, 10 slew and 3 capacitance violations
                 5 nets split
   eco: round 2, worst slack max -0.001, min 0.020, 6 slew and 1 capacitance violations
                 2 nets split
   eco: round 3, worst slack max 0.026, min 0.050, 0 slew and 1 capacitance violations
                 _013124_ split, 4 of 8 loads behind eco_split_7
   eco: round 4, worst slack max 0.029, min 0.050, 0 slew and 0 capacitance violations
   eco: nothing left to repair after round 3

In route-12 the third round counted nothing and the repair stopped there,
which left ``_193963_/Y`` (net ``_013124_``) at 300.5 fF against 300 fF.

Sign-off
--------

::

   PASS  lock design size structure antenna crossings bench equiv placement
         coverage parasitics electrical slack corners grid gatesim macros
         mutants power exceptions constrained clocks sdc routing rtl ir lvs goals
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 7570 s (density not checked; the SRAMs are
                      black boxes)
   SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift, four-state, simulation-tests, corr-rc, corr-stages (+0.362 ns),
   clock-skew, utilization, corr-tests, check-tests: passed
   corr-rc: PASS every layer and via within 5.0%, with a warning: fit and
            measurement apart on Metal1 C, where the fit does not determine the value
   corr-slack: FAIL (largest difference 1.085 ns, mean 0.514 ns)

``make signoff`` exits with an error, because corr-slack fails. The
recording sign-off wrote route-13's figures into ``runs/signoff.csv``,
which is now the committed record (setup 0.1564 ns, hold 0.0447 ns, power
52.49 mW).

.. list-table::
   :header-rows: 1

   * - Check
     - route-12
     - route-13
   * - setup, slow, func
     - +0.156 ns
     - +0.156 ns (shift +1.437 ns)
   * - hold, fast
     - +0.044 ns
     - +0.045 ns
   * - capacitance, slow
     - 1 pin at 300.5 fF against 300 fF
     - passed (19 of 19 electrical items)
   * - layer R and C against extraction
     - every layer within 5%: Metal1 C +0.2%, Metal4 C -4.6%
     - every layer within 5%: Metal1 C +0.1% (+-0.8%), Metal4 C -4.6%, R
       within 2.5%, vias within 0.6%
   * - global-route slack against extracted, 500 endpoints
     - 1.085 ns, mean 0.514 ns
     - 1.085 ns, mean 0.514 ns, mean signed -0.481 ns, 379 above 0.25 ns
   * - route WNS against CTS WNS less 0.6 ns
     - +0.362 ns
     - +0.362 ns (placement +0.094 ns against 0.35, global route +0.398 ns
       against 0)
   * - SRAM clock lead, slow
     - 0.286 to 0.471 ns after routing
     - 0.372 to 0.419 ns after the tree, 0.286 to 0.472 ns after routing
   * - static IR drop
     - passed
     - 5.75 mV on VDD (0.48%), 3.86 mV on VSS (0.32%) at 52.5 mW
   * - kit DRC
     - 0 errors, 5,209 s
     - 0 errors, 7,570 s

Causes
------

The repair's new count did what it was made for: in round 3 it counted the
0.5 fF excess that OpenSTA's violator count leaves out, split the net, and
round 4 read no slew or capacitance violation. Sign-off's electrical check
passed every item. The global-route database and the routed database
before the repair are route-12's, so the slack correlation figures are
route-12's to the last digit. Their cause is in the correlation record
(the global-route estimate's pin wires, 3.66 um a pin to the centre of the
7.2 um global-route cell), and no setting of the flow's OpenROAD changes
it. The slack correlation target stays open.
