synth-1: first synthesis and the LANES decision
===============================================

The whole block was synthesized at full size with the flow's settings (ABC
area script, slow and fast corners loaded) and counted per unit with
``make units``, which keeps the hierarchy and leaves out ABC's buffers.
LANES was 4.

The first count was 88,716 logic cells, almost three times the planned
31,000. The engine alone was 75,800, with the operand register file at
27,500 and the state bank at 14,500. The netlist was read per module. Three
causes stood out: Yosys's default 25x18 multiplier (about 3,300 cells each),
register-file words that every lane and the load port could write, and
enable multiplexers on the state-bank words. Booth multipliers, write and
read ports cut to the words that the schedule uses, and clock gates in place
of enable multiplexers brought the engine to 52,500 at four lanes.

.. list-table:: Logic cells (ABC buffers left out)
   :header-rows: 1

   * - Unit
     - Plan
     - First count (LANES 4)
     - After the engine rework (LANES 4)
   * - operand_rf
     - 7,000
     - 27,534
     - 16,375
   * - mac_lane, each
     - 2,700
     - 5,488
     - 4,273
   * - state_bank
     - 2,000
     - 14,523
     - 9,414
   * - solve_seq
     - 3,000
     - 5,058
     - 4,139
   * - rsqrt_unit
     - 1,500
     - 4,245
     - 3,476
   * - head_rx
     - 2,600
     - 3,799
     - 3,799
   * - grid_interp
     - 2,500
     - 3,741
     - 3,741
   * - handover_seq
     - 1,500
     - 2,018
     - 2,000
   * - csr and host_if
     - 2,500
     - 2,567
     - 2,567
   * - whole block
     - 31,000
     - 88,716
     - 65,337

The engine at three lanes is 45,688 cells and at five 59,491. With
LANES = 3 the whole block counts 58,696 logic cells (operand_rf 13,958,
three lanes 13,185, state_bank 9,469, solve_seq 3,950, rsqrt_unit 3,538),
which stays under the size check's ceiling of 1.5 times 62,000. The rule of
the plan sets LANES to the value whose count comes nearest 31,000, which is
3. Its worst latency in the workload run is 462 cycles, inside both the
specification's bound for three lanes (600) and the 480-cycle goal.

What stays open: the block is about twice its planned size at any LANES
value. Most of the excess is the operand register file, whose read ports
reach nearly every word because the between-sample stream rotates over the
lanes and the Cholesky updates read any column. Getting near 7,000 needs a
new word map and schedule (banks per lane with one broadcast read), which
is an architecture change that needs its own review. The outline grows with
the area, since utilization stays at 56%.
