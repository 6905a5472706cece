route-7: wrapper registers per macro, repair after routing with margins
=======================================================================

Run route-7 is one ``make signoff`` from a fresh clone of commit 728a261,
with an empty build folder and 8 threads, started beside route-6. It adds
two changes to route-6. Each SRAM wrapper keeps its own address and
write-data registers, and the repair after routing aims 0.05 ns past hold
and 5% under the slew and capacitance limits, in up to three rounds.

The merge
---------

Route-5's rtl check found the low five address bits of each even map
wrapper missing from the netlist. Synthesis had merged them with the odd
wrapper's equal registers, and the same happened to all 32 write-data bits
of each plate, since the two macros of a plate share their write data.
One flip-flop then drove the pins of two macros, and the floorplan hook
placed it between them: route-5's two SRAM address pins over their slew
limit were such nets. ``(* keep *)`` on the wrappers' address and data
registers gives each macro its own 41 (148 flip-flops more, 11,570 in
all). In route-7's netlist every macro's ``A_ADDR`` and ``A_DIN`` come from
its own wrapper, and no SRAM pin is among the slew and capacitance
violators after routing.

First attempt
-------------

The first attempt stopped in the second round of the repair after routing:

::

   eco: round 1, worst slack max -0.024, min 0.003, 2 slew and 4 capacitance violations
   [INFO RSZ-0032] Inserted 119 hold buffers.
   eco: round 2, worst slack max 0.315, min 0.048, 8 slew and 3 capacitance violations
   [ERROR GRT-0116] Global routing finished with congestion.

Its round 1 violators were a clock-gate enable (``_173944_/Y`` into
``u_rf.g_word[42].u_gate``, 2.630 ns against 2.507) and four nets up to
0.671 pF against 0.600. The repair held each resize to the cell's
footprint, the platform's setting, and could not mend them. One of them,
``place26121``, is a ``sg13g2_buf_1`` from placement that drives the
address register of ``u_map3_even`` 1 mm away.

The repair now resizes across footprints, since every net on a changed
cell is routed again, and its incremental global route passes a little
overflow to the detailed router. Route-7 was then restarted at detailed
routing from commit 0443e1e, which changes only the repair hook.

Second attempt
--------------

::

   eco: round 1, worst slack max -0.024, min 0.003, 2 slew and 4 capacitance violations
   eco: round 2, worst slack max 0.315, min 0.048, 8 slew and 3 capacitance violations
   eco: round 3, worst slack max 0.315, min 0.051, 0 slew and 1 capacitance violations
   eco: round 4, worst slack max 0.314, min 0.048, 0 slew and 0 capacitance violations
   [INFO GRT-0015] Inserted 572 diodes.

Each round rerouted about 2,200 nets, most of them the SRAM nets that are
routed again in every round. The third round's six buffers mended
``place26121``.

The hook's exit test compares the worst hold slack, which OpenSTA gives in
seconds, against 0.01 as if in nanoseconds, so it never passes. Every run
therefore takes all three rounds, and the last line reads "round 3 left
violations" even where round 4 found none, as here. The fix, one unit
conversion, came after route-8, which was already routing with this hook;
no run has used it yet.

Route-7's tree still leaves wide clock leaves that carry a dummy load
unsplit (five of them, up to 830 um), which route-6 showed to break the
clock-pin slew limit. Route-8 repeats route-7 from the clock tree with the
split fixed.

Sign-off
--------

Route-7's sign-off judged the testbench and pending rows of commit 18cc9f1
(pulled into its checkout before the sign-off step; the flow had been built
from 728a261 and 0443e1e). Its own clock-leaf code is route-6's.

::

   PASS  lock design size structure crossings placement equiv antenna grid macros
         parasitics corners exceptions clocks constrained sdc power rtl ir lvs
   OPEN  electrical  4 pins over the capacitance limit, worst place27639/X 323.5 fF
   FAIL  slack       hold -0.008 ns at fast, u_map0_even.address[7] to A_ADDR[7]
   OPEN  bench, coverage, mutants, gatesim   reset_host: STATE read during a first sample
   clock-skew: FAIL (SRAM clock lead 0.247 to 0.496 ns after the tree at the
   slow corner, plate 0's pair under 0.25 ns); scan-shift, four-state,
   corr-stages, utilization: passed

The flow's own final report shows the same hold miss, so it arose between
the repair's last reading (+0.048 ns) and the final database, in the
antenna repair. Three of its diodes sit on the clock net that feeds both
macros of plate 0. When this record was written, eight of the nine parts of
the kit's DRC decks (front, back, wells and five of the six extra parts)
had ended with no violation on this layout, the first with the derived
power grid; the last was still running.
