Release 1.0
===========

Release 1.0 of ``dalby_spc`` goes out from run route-10, whose sign-off ends
SIGNOFF PASS. The block is not signed off as the specification asks: two
of its correlation targets, checked by the project's own scripts, are
open. Route-10 took route-9's databases up to placement, and route-11, a
run of the same commit from an empty build folder, gave the same layout.

Source
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout
     - ad99422 (flow, constraints and RTL as on main at this release)
   * - Run
     - route-10: ``make signoff`` in a fresh clone, whose build folder took
       route-9's databases up to placement (route-9 is ``make signoff`` of
       4cc6b36 from an empty build folder; no synthesis, floorplan or
       placement input differs between the two commits)
   * - Verdict
     - SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record
   * - ``6_final.gds``, sha256
     - 712d9245aca873fc9a4a044c47cf95311fcfe228402634d6b042adeaee23ba37
   * - ``6_final.odb``, sha256
     - bf92f6427e531d0343e19216845d79c3bf8ef97d16a554c91db30ab6136c454c

Both files stay in the run's build folder and are not committed. ``make
signoff`` rebuilds them, and the hand-off views in ``build/views``, from
the committed files.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Route-10
   * - setup, slow corner
     - slack >= 0 at 8.620 ns
     - +0.039 ns in func, +1.421 ns in shift
   * - hold, fast corner
     - slack >= 0
     - +0.041 ns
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
     - passed
   * - bench, coverage, mutants, gate simulation
     - every run passes, 90% lines and branches, 26 of 30 and 14 of 20
     - passed; 96.6% lines, 94.1% branches, 30 of 30 and 19 of 20
   * - scan shift, four-state
     - every chain shifts, no unknown control output
     - passed
   * - layer R and C against extraction
     - within 5%
     - by the present method, run on the database after the run: Metal1 C
       +10.9% (measured to +-0.8%); Metal2 to Metal5 within 4.0%, R within
       2.5%, vias within 0.6%
   * - global-route slack against extraction, 500 endpoints
     - within 0.25 ns
     - 1.024 ns at most, mean 0.524 ns
   * - route WNS against CTS WNS less its margin
     - >= 0
     - +0.195 ns
   * - SRAM clock lead
     - 0.4 ns within 0.15 ns
     - 0.282 to 0.475 ns

Release check
-------------

``signoff run signoff/dalby_spc.toml --release -j 4`` ran on route-10's
build, with the checkout at eb445d2 (route-10's flow, and its figures in
``runs/signoff.csv``). The GDS and odb had the sha256 sums given above. It
took 32 minutes and ends like this::

   PASS  drc          3 of 3 items passed, 1595 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  slack        39 of 39 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 1920 s
           note: survivor 97 (control): rtl/solve_seq.sv:609: u_solve_engine.u_seq.solve_live stuck at 1 in 'solve_live && cycle >= 10'(NE_OPS)', in the logic of u_solve_engine.u_seq.ne_issuing
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalby_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with route-10's recording run and
passed. In a release of this size the command leaves out the kit's extra
DRC rules and the density check. Route-10's recording run ran the extra
rules with 0 errors. Density was checked in neither run, and the GDS holds
no metal fill.

Reproduction
------------

Run route-11 is ``make signoff`` of commit eb445d2, whose flow,
constraints and RTL are ad99422's, from an empty build folder. Its
``6_final.def`` and ``6_final.v`` have the same sha256 as route-10's, and
its ``6_final.gds`` differs only in the dates of the library and cell
headers. Its sign-off ended SIGNOFF PASS (29 passed, DRC 0 errors) and
wrote ``runs/signoff.csv`` byte for byte as route-10's. The release's
layout therefore rebuilds from the committed files.

Main has moved on since: it takes Metal1's measured capacitance, and its
runs route-12 and route-13 are a new layout that is not part of this
release. Release 1.1 (route-13) replaces this one.

Open
----

* The layer capacitance of Metal1 in this release's set-up is 10.9% above
  its value measured on the extracted network.
* Global-route slack stays up to 1.0 ns pessimistic against extraction.
* One mutant survives (``solve_live`` held at 1 in ``ne_issuing``), with no
  proof of equivalence.

Closed since route-8
--------------------

* The first-sample clear (RTL) is in the layout.
* Slew and capacitance after routing, by the split of over-limit nets and
  antenna repair inside each repair round.
* The SRAM clock lead, by measuring each SRAM's arrival on candidate nets.
* The router's patches, by a last detailed route after the last reading.
* The clock-pin slew of registers far down trunk nets.
* The five interface rules that no testbench run checked.
