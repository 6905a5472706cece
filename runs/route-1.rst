route-1: first pass to GDS and the first sign-off run
=====================================================

Run route-1 took the RTL of place-3 through scan stitching, the clock tree,
global and detailed routing, antenna repair, fill and the GDS with the flow
settings of commit 19b418f (``make final``, 94 minutes on 8 threads), and
then ran ``signoff run`` on the result. It is the first run to show every
class of violation, and it is not signed off.

.. image:: route-1.png
   :width: 600

Flow
----

Scan stitching made eight clk_core chains of 1,410 or 1,411 flip-flops and
one clk_host chain of 144. The tree put the mean register clock arrival at
3.15 ns (slow corner), and the SRAM clocks moved to tree nets 0.26 to
0.40 ns ahead of it. The flow's own timing, on the flow constraints, read::

   post_cts: mean register clock arrival 3.153 ns over 11419 registers
   4_1_cts   worst slack max -0.060   worst slack min 0.030
   5_1_grt   Total 2044370 867 kDemand 42.41%  0 / 0 / 0 overflow
   5_1_grt   setup repair final WNS 0.011, 117 hold buffers, hold 0.030
   5_2_route Number of violations = 0, antenna 0 net violations
   6_report  worst slack max -6.76   tns max -1141.91

Setup closed at global route but read -6.76 ns once the routed block was
extracted. ``scripts/rc_fit.tcl`` found the cause in the technology set-up,
which still held the kit's wire RC: resistance 45% to 12 times above the
extraction, no capacitance on Metal1, Metal5 capacitance at 44% of the
extracted value and 2 ohm on a via that extracts at 20 ohm. Global route had
also detoured nets around the register file. With the Metal2 and Metal3
derating of 0.65 and 0.5 it needed 18 extra rounds to clear overflow, and a
six-load clock net of the register file came out at 0.69 pF.

Sign-off
--------

``signoff run`` (signoff 1.6d) ended with SIGNOFF FAIL: 24 checks passed
and rtl, slack, clocks, electrical, sdc and record failed. Its figures
include 52.0 mW of power in the workload and a die of 3.49 mm2. It passed lock, design, size, structure, bench,
antenna, crossings, placement, equiv, grid, coverage, macros, parasitics,
corners, mutants (one survivor, listed in the verification page), gatesim,
constrained, exceptions, power, routing, ir, lvs, drc (the kit's main and
extra rules, 0 markers, 130 minutes; density not checked) and goals
(latency 464 cycles). It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -8.25 ns at slow (685 endpoints, TNS -552 ns); hold -0.66 ns
       at slow, -0.62 ns at fast, on scan data pins of the register file
     - kit wire RC in every repair before routing, detoured nets, gated
       clock branches up to 1.1 ns late after routing
   * - electrical
     - 566 pins over the slew limit and 228 over the capacitance limit at
       slow, worst 8.3 ns and 889 fF
     - weak drivers on detoured operand nets, no repair after routing
   * - clocks
     - clock-pin slew up to 1,904 ps at typical, 298 of 11,429 pins over
       150 ps
     - detoured clock nets of the register file's gated branches
   * - sdc
     - no ``[[timing.port]]`` gives budgets for scan_in and scan_out in
       functional mode
     - the specification gives the scan ports no functional budget
   * - rtl
     - 1,959 of 11,472 registers and 148 of 1,404 macro inputs differ from
       the RTL
     - synthesis merges registers that hold equal values (a plate's even and
       odd address and write data) and recodes ``u_csr``'s state machine,
       so 258 RTL registers have no partner; gatesim passes all runs on the
       same netlist and equiv passes against the synthesized netlist
   * - record
     - no row for the block in ``runs/signoff.csv``
     - no run with ``--record`` had been made

The project's own scripts on the same run:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.sh``
     - all nine chains shift with their stitched lengths (PASS)
   * - ``scripts/four_state.sh``
     - FAIL: scan_out[0] and [2] to [7] unknown after reset, because those
       chains end on flip-flops without reset
   * - ``scripts/rc_fit.tcl``
     - FAIL: every layer outside 5% (kit RC)
   * - ``scripts/slack_correlation.tcl``
     - FAIL: 4.031 ns at most, 1.254 ns mean on the 500 worst endpoints
   * - ``scripts/stage_margin.tcl``
     - FAIL: post-route WNS -6.764 ns against -0.060 - 0.6 ns after the tree
   * - ``scripts/clock_skew.tcl``
     - SRAM lead 0.30 to 0.44 ns after the tree; after routing a gated
       branch 1.1 ns late and register skew 1.38 ns

Fixes that followed
-------------------

* The technology set-up takes the layer and via RC fitted to this
  extraction (commit ee9024d).
* Global-route derating on Metal2 and Metal3 went to 0.45 and 0.35. On this
  run's clock-tree database with the fitted RC, before repair, setup at
  global route went from -8.83 ns (TNS -836 ns) to -1.55 ns (TNS -57 ns),
  with 7.39 m of wire instead of 7.97 m.
* A stage after detailed routing extracts the block at both sign-off RC
  corners and repairs slew, capacitance, setup and hold on the extracted
  wires, then routes the changed nets again.
* The stitch buffers every scan_out port and ends each chain on a
  flip-flop with a functional reset.
