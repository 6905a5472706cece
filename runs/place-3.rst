place-3: selects decoded ahead, with one setup repair
=====================================================

place-2 left decode paths in the state bank, the register file, the head
receivers and the sequencer. The RTL now registers the state bank's host
and load selects one-hot a cycle ahead, gives register-file port A and the
load port registered one-hot word selects, registers the step decodes of
``grid_interp`` and ``rsqrt_unit``, and updates the head counts in two
stages with forwarding. The head receivers' strobe rise moved one cycle
later, and the latency in the workload run became 464 cycles (463 before).
Every testbench run still passes.

.. image:: place-3.png
   :width: 600

``make place-report`` now also runs one pass of the flow's setup repair on
its own copy of the placed design, before the congestion estimate::

   worst slack max -3.949
   tns max -765.149
   place_report: 582 setup endpoints below zero slack on clk_core
   place_report: 0 setup endpoints below zero slack on clk_host
   [INFO RSZ-0059] Removed 7 buffers.
   [INFO RSZ-0040] Inserted 52 buffers.
   [INFO RSZ-0051] Resized 97 instances: 97 up, 0 up match, 0 down, 0 VT
   place_report: setup after repair_timing, slow corner, functional mode
   worst slack max 0.016
   tns max 0.000

.. list-table:: Slow corner, functional mode
   :header-rows: 1

   * - Run
     - WNS before repair (ns)
     - TNS before repair (ns)
     - WNS after one repair (ns)
   * - place-2
     - -5.051
     - -2,347
     - -0.025
   * - place-3
     - -3.949
     - -765
     - 0.016

The target of -0.43 ns is met after the repair. Before it, the worst paths
run from the sequencer's ``cycle`` and ``phase`` counters into the operation
registers (``op_b_const``, ``op_a_word``), through fanout trees of buf_1
cells that placement builds without timing repair. A second decode stage in
the sequencer would take them out at the cost of about one cycle of latency.

The netlist has about 54,900 logic cells (114,904 cells, of which 59,997
are buffers). The core is 2,187.4 x 1,561.1 um at 56.0% utilization. The
global-route estimate shows no overflow, with Metal2 the fullest at 54.9%.
Hold at the slow corner is -0.603 ns before hold repair, which comes after
the clock tree. The fast corner was not read.
