place-1: first placement at full size
=====================================

The LANES = 4 netlist of synth-1 (after the engine rework, 65,337 logic
cells) was taken through floorplan, grid, scan replacement and global
placement with ``make place-report``.

.. image:: place-1.png
   :width: 600

The outline came to a core of 2,191.7 x 1,561.1 um at 56.3% utilization
(cells 1,204,983 um2, macros 717,479 um2), larger than the plan's
1,880 x 1,340 um because the logic is larger. The four plate pairs sit in
the corners with their pins facing the 90 um channels, and the coefficient
macro at the north centre.

Timing at the slow corner in functional mode, with scan flip-flops, clock
gates, 5% derates and uncertainty, before any timing repair::

   worst slack max -15.813
   tns max -22392.021
   worst slack min -0.602
   place_report: 3989 setup endpoints below zero slack on clk_core
   place_report: 0 setup endpoints below zero slack on clk_host

The worst path runs from ``u_solve_engine.u_seq.column[0]`` to the operand
register ``a_reg`` of lane 2, through about 36 logic cells and 17 fanout
buffers. The sequencer's counters are decoded into register-file read
selects and operand multiplexers in the same cycle. The fix is in the RTL:
control words computed a cycle ahead and registered, and read data
registered before arithmetic.

The global-route estimate on the placed design showed no overflow::

   Metal1           36217         14740           40.70%             0 /  0 /  0
   Metal2          246245        132117           53.65%             0 /  0 /  0
   Metal3          432306        213218           49.32%             0 /  0 /  0
   Metal4          609941        169314           27.76%             0 /  0 /  0
   Metal5          731858        134386           18.36%             0 /  0 /  0

Not done in this run: timing repair, scan stitching, the clock tree and
routing. The horizontal Metal5 straps run only over the SRAMs, because
pdngen removes straps that cross a macro and then stops (PDN-0179).
