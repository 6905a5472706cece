route-9: the first-sample fix, SRAM clocks by measured arrival, repair rounds with antennas
===========================================================================================

Run route-9 is ``make signoff`` in a fresh clone of commit 4cc6b36 with an
empty build folder, at 8 threads. It is the first layout of the RTL with the
first-sample clear (design review row 32). Before its sign-off step the
clone was brought to commit 0288513, which changes the testbench, the
pending list and documents only, so sign-off judged the layout of 4cc6b36
with the testbench and pending list of 0288513. No flow, constraint or RTL
file differs between the two commits.

.. image:: route-9.png
   :width: 600

Flow
----

::

   1_2_yosys   57 s
   clock_leaves: 98 leaves split under 332 buffers
   post_cts: SRAM clocks 0.368 to 0.415 ns ahead of the registers' mean
   5_1_grt     overflow 0, worst slack max 0.07, 63 hold buffers
   eco: round 1, worst slack max -0.114, min -0.001, 10 slew and 1 capacitance violations
                 3 nets split, 236 hold buffers, 603 + 28 + 3 + 2 diodes
   eco: round 2, worst slack max  0.030, min  0.035, 0 slew and 1 capacitance violations
                 [INFO RSZ-0035] Found 36 fanout violations.
                 [INFO RSZ-0038] Inserted 57 buffers in 39 nets.
   eco: round 3, worst slack max -0.629, min  0.050, 96 slew and 18 capacitance violations
                 18 nets split, 10 resized, 8 buffers
   eco: round 4, worst slack max -0.556, min  0.050, 0 slew and 2 capacitance violations
   eco: round 5, worst slack max  0.033, min  0.050, 0 slew and 0 capacitance violations
   eco: nothing left to repair after round 4

Synthesis to placement took 8 minutes, the clock tree 7, global route 6,
and routing with the repair 1 h 59 min, of which the four repair rounds
with their antenna repair took 1 h 25 min.

Sign-off
--------

The sign-off run took 1 h 28 min, most of it the DRC decks, and wrote
``runs/signoff.csv``. Its verdict::

   SIGNOFF FAIL dalby_spc (not signed off): 26 passed; failed: routing, drc, clocks

::

   PASS  lock design size structure crossings placement equiv bench antenna
         coverage grid parasitics electrical corners macros exceptions
         constrained sdc gatesim power mutants rtl ir lvs
   PASS  slack: setup +0.034 ns (func, slow), hold +0.036 ns (fast)
   FAIL  clocks   slew/typ: 300.94 ps (at most 150), u_map3_odd.write_data[31]$_DFF_P_/CLK; 1 of 11570 pins over
   FAIL  drc      rule/M2.d: 56059, M3.d: 6339, M4.d: 2114 (minimum area);
                  M2.a: 4, M2.b: 8; 3 of 8 items passed, 5257 s
   FAIL  routing  rules/Min_Area/Metal2: 16856, Metal3: 1872, Metal4: 646;
                  Metal_Spacing/Metal2: 16; NS_Metal/Metal2: 1
                  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   scan-shift, four-state, simulation-tests, corr-stages, clock-skew, utilization, corr-tests, check-tests: passed
   corr-rc: FAIL (Metal1 not determined; Metal4 -5.1%)
   corr-slack: FAIL (largest difference 1.011 ns)

.. list-table::
   :header-rows: 1

   * - Check
     - route-8
     - route-9
   * - setup, slow, func
     - +0.032 ns
     - +0.034 ns
   * - hold, fast
     - +0.038 ns
     - +0.036 ns
   * - slew, slow
     - 9 pins, worst 2.95 ns
     - passed
   * - capacitance, slow
     - 9 pins, worst 455.8 fF
     - passed
   * - clock-pin slew, typical
     - passed
     - 1 pin, 300.94 ps
   * - router's rules
     - passed
     - 19,391 markers, nearly all minimum area
   * - bench, coverage, mutants, gatesim
     - failed (first-sample read)
     - passed (76 sample sequence cases)
   * - SRAM clock lead, slow, after routing
     - 0.239 to 0.572 ns
     - 0.288 to 0.489 ns

Causes
------

**Slew and capacitance pass.** Each net that the extraction put over a
limit was split behind a buffer, and the antenna repair ran at the end of
each round, so the last reading held every diode and every rerouted net. The
repair stopped at its fifth reading with no violation, and sign-off agrees
within 1 ps of setup slack.

**The repair took a detour.** Round 2's repair_design counted the first
round's 603 antenna diodes as fanout loads and buffered 39 nets that only
the diodes put over the fanout limit of 8. Sign-off leaves diodes out of
fanout. repair_design judged its new buffers without wires (EST-0027), and
they drove up to 6.5 ns of slew and took setup to -0.629 ns at the next
reading. Rounds 3 and 4 mended that. The repair now runs repair_design in
the first round only, before any diode exists (commit 9b859df).

**Routing and the minimum-area rules.** The last extracted reading came
after the last detailed route, and ``extract_parasitics`` drops the router's
patches from the wires. The database written after it had no patch, so
19,374 minimum-area markers and 17 spacing and width markers around them
followed. In route-8 the antenna repair routed after the last reading and
put the patches back. The repair now routes once more after its last
reading (commit ad99422). The rc_fit figures of this run were read from the
same database without patches.

**One register's clock pin.** The tree builder hung
``u_map3_odd.write_data[31]`` directly on a trunk net that drives six leaf
buffers, 390 um from its driver, and its clock pin reached 301 ps at
typical. In this tree 36 registers sit on such trunk nets, 21 of them
within 100 um of the driver and 8 more than 200 um from it. The leaf split now gives each register more than 200 um down a
trunk net a buffer of its own (commit dfe02d7; eight in this placement).

**SRAM clock lead passes.** The SRAM clock move measured each candidate net
with its wire and chose within 0.05 ns of the 0.4 ns target. After routing
the leads are 0.288 to 0.489 ns at the slow corner, within 0.4 +- 0.15 ns.

**DRC.** The kit's decks found the same missing patches, as 64,512
minimum-area errors on Metal2 to Metal4. Twelve Metal2 width and spacing
errors stand at four places: (14.45, 216.05) um, which the router's check
also marks (NS_Metal on ``net519``), (331.1, 799.5), (394.25, 1287.3) and
(1812.8, 1287.3) um. Whether these come from the missing patches too is not
known; the next run's DRC shows it.
