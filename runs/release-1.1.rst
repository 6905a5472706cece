Release 1.1
===========

Release 1.1 of ``dalby_spc`` goes out from run route-13, a ``make signoff``
of commit 93f46cb from an empty build folder, whose sign-off ends SIGNOFF
PASS. It replaces release 1.0 (run route-10). Its technology set-up takes
Metal1's measured capacitance, and every layer's R and C is within 5% of
the extraction. The block is still not signed off as the specification
asks: the global-route slack correlation target, checked by the project's
own script, is open.

Source
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout
     - 93f46cb (flow, constraints and RTL as on main at this release)
   * - Run
     - route-13: ``make signoff`` in a fresh clone with an empty build
       folder, at 8 threads
   * - Verdict
     - SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record
   * - ``6_final.gds``, sha256
     - e3ea6f9e3ab09bbf3bb77471c2c9938be7553d6017a1ab43ac68c577ac6e7070
   * - ``6_final.odb``, sha256
     - 0b31addef29a99f05a472a24a2d41fe0a652dfb95fcc74589cb79764a52e2ed3

Both files stay in the run's build folder and are not committed. ``make
signoff`` rebuilds them, and the hand-off views in ``build/views``, from
the committed files. At 8 threads the flow repeats exactly (route-11
rebuilt route-10's layout bit for bit).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Route-13
   * - setup, slow corner
     - slack >= 0 at 8.620 ns
     - +0.156 ns in func, +1.437 ns in shift
   * - hold, fast corner
     - slack >= 0
     - +0.045 ns
   * - slew, capacitance, fanout
     - within the limits
     - passed
   * - clock-pin slew, typical
     - 150 ps
     - passed
   * - latency
     - 600 cycles
     - 464 cycles
   * - die area
     - at most 3,490,200 um2
     - 3,490,145 um2
   * - router's rules, antennas
     - clean
     - clean
   * - kit DRC
     - clean
     - 0 errors
   * - LVS
     - clean
     - clean
   * - static IR drop
     - 3% per rail
     - 5.75 mV on VDD (0.48%), 3.86 mV on VSS (0.32%)
   * - bench, coverage, mutants, gate simulation
     - every run passes, 90% lines and branches, 26 of 30 and 14 of 20
     - passed; 96.6% lines, 94.1% branches, 30 of 30 and 19 of 20
   * - scan shift, four-state
     - every chain shifts, no unknown control output
     - passed
   * - layer R and C against extraction
     - within 5%
     - every layer within 5%: Metal1 C +0.1% (measured to +-0.8%), Metal4
       C -4.6%, R within 2.5%, vias within 0.6%
   * - global-route slack against extraction, 500 endpoints
     - within 0.25 ns
     - 1.085 ns at most, mean 0.514 ns (open)
   * - route WNS against CTS WNS less its margin
     - >= 0
     - +0.362 ns
   * - SRAM clock lead
     - 0.4 ns within 0.15 ns
     - 0.286 to 0.472 ns

Release check
-------------

``signoff run signoff/dalby_spc.toml --release -j 4`` ran on route-13's
build, with the checkout at 93f46cb and route-13's figures in
``runs/signoff.csv``. The GDS and odb had the sha256 sums given above. It
took 26 minutes and ends like this::

   PASS  drc          3 of 3 items passed, 979 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  electrical   19 of 19 items passed, 1158 s
   PASS  slack        39 of 39 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1556 s
           note: survivor 97 (control): rtl/solve_seq.sv:609: u_solve_engine.u_seq.solve_live stuck at 1 in 'solve_live && cycle >= 10'(NE_OPS)', in the logic of u_solve_engine.u_seq.ne_issuing
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalby_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with route-13's recording run and
passed. In a release of this size the command leaves out the kit's extra
DRC rules and the density check. Route-13's recording run ran the extra
rules with 0 errors (7,570 s). Density was checked in neither run.

Open
----

* Global-route slack stays up to 1.085 ns pessimistic against extraction.
  The cause is the estimate's pin wires, which run from each pin to the
  centre of its 7.2 um global-route cell (see the correlation record).
* One mutant survives (``solve_live`` held at 1 in ``ne_issuing``), with no
  proof of equivalence.
* Density is checked by no run, and the GDS holds no metal fill.

Closed since release 1.0
------------------------

* Metal1's capacitance in the set-up is the value measured on the
  extracted network, so the layer RC target is met on every layer.
* The repair after routing counts a slew or capacitance excess that
  OpenSTA's violator count leaves out.
* The stages depend on the run-time platform's files, so a changed RC
  set-up rebuilds what it affects.

Main has moved on since: its RTL carries three repairs (design review rows
41 to 43), and run route-14 is a new layout that is not part of this
release. Release 1.2 (route-14) replaces this one.
