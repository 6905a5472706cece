route-8: route-7 from the clock tree, with the clock-leaf split fixed
=====================================================================

Run route-8 is ``make signoff`` in a fresh clone of commit f58c0f9, whose
build folder took route-7's databases up to placement (same RTL, same
placement inputs) and rebuilt everything from the clock tree on, at 8
threads. Before its sign-off step the clone was brought to commit f7afa85,
which adds the testbench's sample-sequence cases and changes pending rows
and documents only, so sign-off judged the testbench and pending list of
f7afa85 on the layout of f58c0f9. Main has one RTL change since (the
first-sample clear, commit 2607518), which no layout run has.

.. image:: route-8.png
   :width: 600

Flow
----

::

   clock_leaves: 74 leaves split under 257 buffers
   5_1_grt    setup repair final WNS 0.073, hold 0.030, 56 hold buffers, overflow 0
   eco: round 1, worst slack max -0.004, min -0.006, 0 slew and 5 capacitance violations
   [INFO RSZ-0032] Inserted 117 hold buffers.
   eco: round 2, worst slack max 0.138, min 0.044, 8 slew and 6 capacitance violations
   eco: round 3, worst slack max 0.132, min 0.046, 0 slew and 4 capacitance violations
   eco: round 4, worst slack max 0.132, min 0.049, 4 slew and 5 capacitance violations
   [INFO GRT-0015] Inserted 575 diodes.   (then 30, 3 and 1)
   6_report   worst slack max 0.54, tns max 0.00, 61% utilization

The clock tree took 4 min, global route 5 min, and routing with the repair
and antenna rounds 1 h 52 min, on a machine shared with route-7's
sign-off.

Sign-off
--------

At the time of this record sign-off had reported every check except drc
and the record. The kit's DRC decks take about
two hours on this block, so no verdict line and no ``runs/signoff.csv`` come
from route-8; ``runs/signoff.csv`` still holds route-5's figures.

::

   PASS  lock design size structure crossings placement equiv antenna grid
         parasitics corners macros exceptions clocks constrained sdc
   PASS  slack: setup +0.032 ns (func, slow), hold +0.038 ns (fast)
   OPEN  electrical  9 pins over the slew limit, worst place26818/A 2.95 ns (limit 2.507)
                     9 pins over the capacitance limit, worst wire32731/X 455.8 fF (limit 300)
   OPEN  bench, coverage, mutants, gatesim   reset_host: STATE read during a first sample
   FAIL  slack       nothing failed under the pending row dalby_spc:slack (removed since)
   PASS  power routing rtl ir lvs
   scan-shift, four-state, simulation-tests, corr-stages, utilization, corr-tests, check-tests: passed
   corr-rc: FAIL (Metal1 not determined; Metal2 to Metal5 within 4.4%)
   corr-slack: FAIL (largest difference 1.097 ns, mean 0.586 ns)
   clock-skew: FAIL (SRAM clock lead 0.248 to 0.496 ns after the tree at the
   slow corner, plate 0's pair under 0.25 ns; the check then stopped, and
   the routed database, measured afterwards, gives 0.239 to 0.572 ns)

.. list-table::
   :header-rows: 1

   * - Check
     - route-5
     - route-7
     - route-8
   * - setup, slow, func
     - +0.136 ns
     - passed
     - +0.032 ns
   * - hold, fast
     - -0.0007 ns
     - -0.008 ns (SRAM address pin)
     - +0.038 ns
   * - clock-pin slew, typical
     - passed
     - passed
     - passed
   * - slew, slow
     - 2 pins
     - passed
     - 9 pins, worst 2.95 ns
   * - capacitance, slow
     - 6 pins, worst 321.6 fF
     - 4 pins, worst 323.5 fF
     - 9 pins, worst 455.8 fF
   * - structure, equiv, constrained, crossings
     - failed
     - passed
     - passed
   * - rtl
     - 31 registers
     - passed
     - passed
   * - scan shift, four-state
     - failed
     - passed
     - passed
   * - LVS, IR
     - passed
     - passed
     - passed

Causes
------

Setup and hold now pass at every corner in both modes. The capacitance
misses come from the repair itself. ``wire32731`` is a repeater that the
third round inserted; its net is extracted only by the reading after that
round, which found 0.470 pF, and no round was left to mend it. The slew
misses sit on a long net whose loads include an antenna diode
(``ANTENNA_4``) that the repair after routing did not see, since antenna
repair follows it. Setup fell from +0.132 ns in the repair's last reading to
+0.032 ns at sign-off over the same step. Two fixes follow: the round exit
test must compare nanoseconds (see route-7), and the antenna repair must be
followed by one more extraction and repair round, or the rounds must end
with a reading that repairs nothing new.

The layer RC fit of route-5, first used by this run, holds Metal2 to Metal5
within 4.4% (Metal4 -4.4%, where route-6 read -5.4%), and Metal1 stays
undetermined. The stage margins pass: the routed WNS lies 0.558 ns above the
tree's WNS less its 0.6 ns margin.

Not measured here: DRC had not finished when this record was written, so the
run has no verdict line.
