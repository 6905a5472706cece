place-2: three lanes, control words registered
==============================================

LANES was set to 3 (synth-1), and the RTL was changed at the causes that
place-1 showed. Every lane operation, its B operand and the state-bank load
requests now leave registers in the sequencer. The lanes align the product
in a register before the accumulate, so one 48-bit add is left per stage.
The state bank registers its pose and reference word before the 48-bit add.
The head tag is decoded to one-hot at the pin.

.. image:: place-2.png
   :width: 600

.. list-table:: Slow corner, functional mode, before timing repair
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - LANES 3, as in synth-1
     - -11.801
     - -19,749
     - 3,827
   * - registered control words and selects
     - -5.051
     - -2,347
     - 1,531

The netlist has 56,392 logic cells (10,933 flip-flops). The core is
2,172.5 x 1,553.6 um at 55.9% utilization, and the latency in the workload
run is 463 cycles. The global-route estimate shows no overflow (Metal2 at
51.9%, the fullest).

The flow's ABC area script maps without a delay target, so a long cone in
one place slows the mapping of every other cone to match. The first fixes
therefore also sped up logic that they did not touch, such as the lanes'
product adders. The worst paths that remain::

   place_report:   -5.051 u_csr.copy_addr[0]$_DFFE_PP_/Q   u_solve_engine.u_bank.s0_plus[41]$_SDFF_PN0_/D
   place_report: 1531 setup endpoints below zero slack on clk_core
   place_report: 0 setup endpoints below zero slack on clk_host

They run from the host address copied in ``csr`` through the state bank's
read selects (-5.05 ns), from the register-file read address to the lane
operands (-4.15 ns), through the head count update (-3.9 ns) and from the
sequencer counters to the operation registers (-3.3 ns). Each needs its
select decoded a cycle earlier. Hold (-0.598 ns) is left to hold repair
after the clock tree.

One pass of the flow's setup repair (``repair_timing``, as the clock-tree
stage runs it) was then applied to the placed database in a separate
session::

   [INFO RSZ-0094] Found 1531 endpoints with setup violations.
   [INFO RSZ-0059] Removed 33 buffers.
   [INFO RSZ-0040] Inserted 47 buffers.
   [INFO RSZ-0051] Resized 347 instances: 347 up, 0 up match, 0 down, 0 VT
   after repair
   worst slack max -0.025
   tns max -0.025

So the misses before repair come from unsized cells and the buf_1 fanout
trees that placement builds, not from logic depth. The worst endpoint after
repair is ``u_solve_engine.g_lane[1].u_lane.a_reg[23]`` (-0.02 ns), within
the -0.43 ns target. The placement report now runs this repair on its own
copy after the figures before repair.
