route-14: three RTL repairs, laid out anew from an empty build folder
=====================================================================

Run route-14 is ``make signoff`` of commit 1aff311 in a fresh clone with an
empty build folder, at 8 threads. Before sign-off started, the checkout
moved to 19e6c91, which adds the bench cases, the reset-path check and
documents; none of these is an input of the layout. The RTL differs from
route-13's in three repairs (design review rows 41 to 43), so the block
was synthesized, placed and routed anew. The flow settings, constraints and
technology set-up are route-13's.

.. image:: route-14.png
   :width: 600

The three repairs
-----------------

Three bench cases fail on the RTL of release 1.1 (seed 1; seeds 2 and 3
alike)::

   BENCH FAIL reset_host: force_cmd changed from cfe131 00b863 383178 800000
   ff7e57 00cb2e to 000000 000000 000000 000000 000000 000000 without
   force_valid at edge 99959, 273 cycles after the strobe rise at edge 99686
   (case first sample after a command)
   BENCH FAIL reset_host: unexpected force command cfb66e 04f4eb 19629f
   800000 05a71d a06ae6 at edge 149516, 464 cycles after the strobe rise at
   edge 149052 (case first sample after the enable was set again in a first
   sample)
   BENCH FAIL reset_core: core reset 45.37 ns after a refused write of
   0x96609ccf: read of 0x11e8 returned 0x96609ccf, expected 0x699f6330

The second line comes from a build whose ``force_cmd`` monitor only
reports, since the monitor stops the run before that case.

* ``force_cmd`` was also the held command that a dropped sample sends
  again, and the first sample's clear loaded zero into it through the
  command clock gate. ``held_zero`` now marks the held command as zero, so
  ``force_cmd`` changes only at a send and ``FORCE`` reads 0 after a first
  sample.
* The end of a first sample wrote ``first_pending`` from ``CTRL.ENABLE``
  and so overwrote the 1 that a cleared enable had set during the sample.
  It is now cleared at the acceptance, where ``first_sample`` takes it.
* The asynchronous core reset cleared ``CTRL.ENABLE`` and ``busy`` at once,
  while ``csr`` and the SRAM wrappers follow only the synchronous reset,
  three clk_core edges later. ``csr`` then decoded a waiting coefficient
  write with the servo off, granted it and the wrapper issued it. The
  engine's SRAM requests, also cleared asynchronously, reached ``grant``,
  ``sram_en``, ``sram_we`` and the address select with no register
  between. The servo enable, the fault bit, ``busy`` and the engine's SRAM
  requests now take the synchronous reset, from a seventh copy
  (``engine_srst_n``) for the engine.

``make reset-paths`` finds 17 start registers cleared by the asynchronous
reset in the fan-in of the SRAM input registers and of ``csr``'s decision on
the synthesized netlist of release 1.1 (``cfg_enable``, ``fault``, ``busy``,
the eight ``map_rd_en``, both ``coef_rd_en`` and the handover's
``coef_rd_addr``), and none on route-14::

   reset_paths: 401 registers match 13 patterns
   reset_paths: 249 source registers read, 0 of them cleared by the asynchronous core reset
   reset_paths: PASS

Flow
----

The flow took 2 h 7 min from the empty build folder to ``6_final.odb``,
with 1 h 0 min of it in the repair after routing::

   4_1_cts     post-tree repair: worst slack +0.597 ns, 926 hold buffers
   5_1_grt     overflow 0; repair at global route from -0.487 to +0.037 ns,
               13 hold buffers
   5_2_route   detailed routing 0 violations
   eco: round 1, worst slack max 0.079, min -0.047, 18 slew and 8 capacitance violations
                 13 nets split, 645 nets changed, 2,840 nets routed again
   eco: round 2, worst slack max 0.117, min 0.037, 0 slew and 0 capacitance violations
   eco: nothing left to repair after round 1

Sign-off
--------

::

   PASS  lock design size structure crossings equiv bench placement coverage
         antenna grid parasitics electrical slack corners macros gatesim
         mutants power exceptions constrained clocks sdc routing rtl ir lvs goals
   PASS  slack        39 of 39 items passed; setup 0.13684 ns (func, slow),
                      hold 0.037337 ns (shift, fast), shift setup 0.778974 ns
   PASS  drc          3 of 3 items passed, 7063 s (density not checked; the SRAMs are
                      black boxes)
   PASS  mutants      30 of 30 caught, 19 of 20 in control logic
   SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift, four-state, simulation-tests, corr-rc, corr-stages (+0.139 ns),
   clock-skew, utilization, corr-tests, check-tests: passed
   reset-paths (run by hand on the same databases): passed
   corr-slack: FAIL (func: largest difference 1.162 ns, mean 0.500 ns)

``make signoff`` exits with an error, because corr-slack fails. Sign-off
took 2 h 0 min after the views, 7,063 s of it in DRC. The recording
sign-off wrote route-14's figures into ``runs/signoff.csv``, which is now
the committed record (setup 0.1368 ns, hold 0.0373 ns, power 52.32 mW).

.. list-table::
   :header-rows: 1

   * - Check
     - route-13
     - route-14
   * - setup, slow
     - +0.156 ns (shift +1.437 ns)
     - +0.137 ns (shift +0.779 ns)
   * - hold, fast
     - +0.045 ns
     - +0.037 ns
   * - layer R and C against extraction
     - Metal1 C +0.1%, Metal4 C -4.6%, R within 2.5%, vias within 0.6%
     - Metal1 C -0.3% (+-0.7%), Metal2 -1.0%, Metal3 +0.8%, Metal4 -2.2%,
       Metal5 -0.7%, R within 2.7%, vias within 0.6%
   * - global-route slack against extracted, 500 endpoints
     - func 1.085 ns, mean 0.514 ns; shift not run
     - func 1.162 ns, mean 0.500 ns, mean signed -0.495 ns, 469 above
       0.25 ns; shift 0.588 ns, mean 0.415 ns, all 500 above 0.25 ns
   * - route WNS against CTS WNS less 0.6 ns, on sign-off's basis
     - +0.045 ns (tree +0.711, sign-off +0.156 ns)
     - +0.139 ns (tree +0.597, routed +0.137 ns at 1.12 times C)
   * - SRAM clock lead, slow
     - 0.286 to 0.472 ns after routing
     - 0.421 to 0.448 ns after the tree, 0.365 to 0.536 ns after routing
   * - static IR drop
     - 5.75 mV on VDD, 3.86 mV on VSS at 52.5 mW
     - 7.00 mV on VDD (0.58%), 4.00 mV on VSS (0.33%) at 52.3 mW
   * - kit DRC
     - 0 errors, 7,570 s
     - 0 errors, 7,063 s
   * - core reset paths (``make reset-paths``)
     - not run
     - 0 of 249 start registers

The stage-margin check now times the routed block on the slow view's
parasitics, 1.12 times the extracted capacitance, as sign-off does. Its
routed WNS of +0.137 ns equals sign-off's setup slack.
Route-13's +0.362 ns came from the extraction at nominal capacitance.

Not checked or not met
----------------------

* The global-route slack correlation is not met in either mode. Its cause
  is in the correlation record.
* ``make signoff`` stopped corr-slack after its func mode. The shift-mode
  figure above was run by hand on route-14's databases, and the target now
  runs both modes.
* The reset-path check ran by hand on route-14's databases, since the
  checkout's ``make signoff`` had read its list of checks before the check
  was added.
* Density was not checked, and the GDS holds no metal fill.

Views written again
-------------------

Route-14's Liberty views counted the constraints' port driver into every
arc, and its LEF had no antenna data (design review rows 44 and 45).
``make views`` at 47d1874 wrote them again from the same database for
release 1.3; its record gives the changes.
