Dalby-SPC specification
=======================

Dalby-SPC turns the phase counts of eight two-axis grating encoder heads
into a six-degree-of-freedom stage pose and a six-axis force command, once
per 40 kHz servo sample. It is one flat block, ``dalby_spc``, on IHP SG13G2
at 116 MHz, with nine 512x32 single-port SRAMs. This document is the
specification that you verify against. The ports, the register port and the
register map are in the Dalby-SPC interface description.

Operation
---------

The eight heads share one 64-bit stream (``head_valid``, ``head_tag``,
``head_data``) at one word per cycle. Each word carries the 32-bit phase
counts of one head's two axes. The head receivers extend every count to 40
bits and latch all sixteen at the rising level of ``servo_strobe``.

A strobe starts a sample when the servo is enabled and the engine is idle.
The engine forms one measurement per head axis from the latched count, the
grid-plate correction of that head and the axis reference. It solves the
weighted least-squares problem for the pose increment, accumulates the pose,
and runs the 12-state feedback. The force command leaves on ``force_valid``
and ``force_cmd`` at most 600 cycles after the strobe with three MAC lanes
and 480 with four or five.

Between samples the engine updates the controller state, moves the axis
references, and prepares the weights and corrections of the next sample from
the new pose. That work ends at most 2,000 cycles after the strobe, well
inside the 2,900-cycle sample period.

The measurement index is i = 2h + a, where h is the head (0 to 7) and a is
the axis (0 for ``head_data[31:0]``, 1 for ``head_data[63:32]``). The pose
index k runs over x, y, z, rx, ry, rz (0 to 5).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - clk_core
     - 8.620 ns (116 MHz)
     - everything except the protocol side of the register port
   * - clk_host
     - 20.833 ns (48 MHz)
     - register port, asynchronous to clk_core

The block has two modes. In ``func`` both clocks run at their rates and
``test_mode`` and ``scan_en`` are 0. In ``shift`` both clocks run at 40 ns,
``test_mode`` and ``scan_en`` are 1, and every flip-flop shifts. Scan chains
never mix the two domains. Clock gates are ``sg13g2_slgcp_1`` cells behind
the ``clock_gate`` wrapper, with ``scan_en`` on the test enable.

Port budgets count from the mean clock arrival at the registers. In
``func`` they are those of the interface description, and the scan ports
get half the period of their chain's clock (``scan_in[7:0]`` and
``scan_out[7:0]`` on clk_core, ``scan_in[8]`` and ``scan_out[8]`` on
clk_host). In ``shift`` every port gets half the 40 ns period (20 ns) in
and out. ``test_mode`` and ``scan_en`` are static in both modes.

Resets
~~~~~~

Each domain has an active-low reset. Clocks run during reset.

* ``rst_core_n`` is asserted asynchronously and released through a two-flop
  reset synchronizer in clk_core. A second two-flop synchronizer takes both
  edges of ``rst_core_n`` into clk_core, and one register for each map
  plate, one for the coefficient macro, one for ``csr`` and one for the
  engine's SRAM requests copy its output at the next edge. These copies are
  the synchronous reset. At the same edge they clear:

  * the SRAM enables
  * the engine's SRAM read requests (the interpolator's map reads, the
    coefficient reads of the solve sequencer and the handover sequencer,
    and the handover sequencer's read address)
  * the host access path in ``csr`` (its state and acknowledge)
  * ``CTRL.ENABLE``, ``STATUS.FAULT`` and ``STATUS.BUSY``, from which
    ``csr`` decides a host access

  An asynchronous core reset therefore changes neither an SRAM input nor the
  decision and grant of ``csr`` between clock edges, and a host access that
  the asynchronous reset catches is judged against the servo enable, fault
  and busy that held before the reset. The copies follow ``rst_core_n`` at the third
  clk_core edge after it changes, so the synchronous reset releases one
  clk_core cycle after the rest of clk_core.
* ``rst_host_n`` is asserted asynchronously and released through a two-flop
  reset synchronizer in clk_host. It also reaches the clk_core half of the
  register port through its own synchronizer. clk_host logic leaves reset at
  the second rising clk_host edge after ``rst_host_n`` rises, and
  ``reg_req`` is registered before it is decoded, so ``reg_ack`` is 1 at the
  fourth rising clk_host edge after the release at the earliest.
* ``test_mode`` bypasses the reset synchronizers, so that the reset pins
  drive the asynchronous reset of every flip-flop during scan test. The
  registers that the synchronous reset clears still take it from the
  clocked copies.

The minimum assertion of either reset is 10 clk_host cycles (208.33 ns,
24.2 clk_core cycles). That covers both synchronizers of each domain, the
synchronous reset path (three clk_core cycles, with its copy registers) and
the return of the register-port handshake to idle.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - rst_core_n alone
     - head counts and seen bits, the engine and its state (pose, references
       and their valid bits, controller state, setpoint), configuration and
       status registers, servo enable, force output
     - SRAM contents, the clk_host half of the register port. A register
       access in progress ends with reg_err, unless the clk_core half had
       already finished it.
   * - rst_host_n alone
     - the clk_host half of the register port, and any access that the
       clk_core half holds but has not yet issued
     - everything in clk_core, including an access already issued to an
       SRAM or a register, which completes
   * - both
     - both of the above
     - SRAM contents

No port accepts a transfer while the logic behind it is in reset:
``sp_ready`` is 0, head words are ignored, and ``reg_ack`` stays low while
clk_host logic is in reset. While clk_core logic is in reset, a register
access ends with ``reg_err``.

Sample sequence
---------------

Strobe
~~~~~~

``servo_strobe`` passes an input register. A strobe rise is the first
clk_core edge at which the strobe is sampled 1 after being sampled 0. A head
word and a strobe rise sampled at the same edge: the word is counted in the
latched value. At every strobe rise, processed or not, the head receivers
latch the sixteen counts and the seen bits (seen_h is 1 when head h sent a
word since the previous strobe rise), and clear the seen bits. The engine
starts a sample at a strobe rise when the servo is enabled (``CTRL.ENABLE``
sampled at that edge) and the engine is idle. A strobe rise while the engine
is busy is ignored for the solve, sets ``STICKY.STROBE_BUSY`` and counts in
``IGNORED``, whatever ``CTRL.ENABLE`` is. A strobe rise with the servo disabled starts nothing. Strobe rises less than
32 cycles apart are outside this specification. A strobe that is high when a core
reset ends is not a rise until it has been sampled 0 once.

The setpoint port is always ready outside reset. The last setpoint accepted
at or before the strobe rise is used by the sample, and the previous one is
used again when none arrived.

First sample
~~~~~~~~~~~~

The first started sample after a core reset, or after ``CTRL.ENABLE`` goes
from 0 to 1, only sets up the references and sends no command:

1. The counts are latched as for every strobe.
2. The weights and corrections are computed from the current pose (the pose
   that the host wrote while the servo was off).
3. Every axis reference is loaded, ref_i = m_i (defined below), and
   valid_i = seen_h.
4. The controller state x, the stored product C x, the held force command
   and the consecutive-drop count are cleared. Nothing is sent, and the
   sample counts neither in ``SAMPLES`` nor in ``DROPS``.

Normal sample
~~~~~~~~~~~~~

1. For each head that was not seen, both axis valid bits are cleared.
2. Axis i is active when valid_i is 1 and its weight w_i is not 0. Inactive
   axes take part with weight 0 and dy 0.
3. dy_i is formed for every active axis. If any active dy saturates, the
   sample is dropped (``STICKY.DY_SAT``). A saturated dy takes precedence
   over a pivot failure, and only ``STICKY.DY_SAT`` is set. A saturated
   solve result also drops the sample (see Arithmetic).
4. The normal equations, the Cholesky factorization and the back
   substitution give d_pose. If any pivot is not above ``PIVOT_MIN``, the
   sample is dropped (``STICKY.PIVOT``).
5. An accepted sample adds d_pose to the pose, forms the error, sends the
   force command, and clears the consecutive-drop count.
6. Between samples, after an accepted sample: the controller state is
   updated and C x is formed; each valid reference is advanced by its
   Jacobian row times d_pose; each axis that is not valid but whose head was
   seen is loaded, ref_i = m_i, and becomes valid.
7. After every started sample, accepted or dropped, the weights and
   corrections of the next sample are computed from the pose.

The reference loads of step 6 and the seen bits reported in ``HEADS`` use
the counts, corrections and seen bits of the strobe rise that started the
sample. A later strobe rise, ignored because the engine is busy, does not
change them.

A dropped sample holds the pose, the references, their valid bits (apart from
step 1), the controller state and C x, and sends the held force command
again with ``force_valid``. It increments ``DROPS`` and the consecutive-drop
count.

The consecutive-drop count saturates at 15. When the count after a drop is
at or above ``DROP_LIMIT`` (a value of 0 acts as 1), the force command of
that sample is zero, ``CTRL.ENABLE`` is cleared and ``STATUS.FAULT`` is
set. The servo can be enabled again only after the host writes the pose,
because any accepted write to a ``POSE`` register clears ``STATUS.FAULT``.
A drop does not clear by itself, because the weights and the valid bits
cannot change while the pose is held. Without the limit a pivot
that fails at a seam would fail at every later sample, and the stage would be
driven by a constant force.

The servo is off (``STATUS.IDLE``) when ``CTRL.ENABLE`` is 0 and the engine
has finished the sample and the between-sample work that were running when
the enable was cleared. Pose writes and coefficient-macro writes end with
``reg_err`` unless the servo is off.

Arithmetic
----------

Every value is a two's complement integer with an implied scale, given as
the weight of its least significant bit (LSB). Two operations are used
throughout:

* rnd_s(v) = floor((v + 2^(s-1)) / 2^s) for s > 0, and v for s = 0
  (round half up, computed without overflow).
* sat_n(v) clamps v to [-2^(n-1), 2^(n-1) - 1].

A dot product is accumulated exactly in 48-bit two's complement, wrapping at
2^48, and the order of its terms is free. Every write-back of an engine
result is sat25(rnd_s(acc)) for the shift s given below. The engine's
products are exact. A product of two computed 25-bit values (c a factor of
the pair) is formed in two passes on the 25x18 lanes:
a * c = (a * (c >>> 7)) * 2^7 + a * (c & 127), which is the exact product.

Counts and measurements
~~~~~~~~~~~~~~~~~~~~~~~

Each head receiver keeps a 40-bit count per axis, cleared by core reset. A
word with 32-bit value p updates the count c to
c + sext40((p - c[31:0]) mod 2^32).

The correction corr_i (16 bits, LSB 1/16 count) comes from the grid-error
interpolator. The measurement, in units of 2^-8 count and modulo 2^48, is::

   m_i = (L_i * 2^8 - corr_i * 2^4) mod 2^48

where L_i is the latched count. The reference ref_i is a 48-bit word in the
same units and modulo. The increment, LSB 1/16 count, is::

   diff_i = signed48((m_i - ref_i) mod 2^48)
   dy_i   = sat25(rnd_4(diff_i))

dy_i saturates when rnd_4(diff_i) lies outside the 25-bit range.

Weighted normal equations
~~~~~~~~~~~~~~~~~~~~~~~~~

H_ik is the Jacobian (18-bit signed, LSB 2^-16) from the coefficient macro.
w_i is the weight of its head for active axes and 0 otherwise. The weight
is bits 16:0 of the ramp word, used as they are (0 to 131,071, LSB 2^-16).

.. list-table::
   :header-rows: 1

   * - Result
     - Accumulated sum
     - Shift
     - LSB
   * - wdy_i
     - w_i * dy_i
     - 16
     - 2^-4
   * - g_il
     - w_i * H_il
     - 10
     - 2^-22
   * - N_kl (k <= l)
     - sum over i of H_ik * g_il
     - 20
     - 2^-18
   * - b_k
     - sum over i of H_ik * wdy_i
     - 16
     - 2^-4

N_lk equals N_kl.

Cholesky factorization and back substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factor L (LSB 2^-20) is kept below the diagonal. Its diagonal is not
stored; the reciprocal r_j = 1/L_jj (LSB 2^-20) is used instead. For
j = 0 to 5, in order:

.. list-table::
   :header-rows: 1

   * - Result
     - Accumulated sum
     - Shift
     - LSB
   * - d_j
     - N_jj * 2^22 - sum over k < j of L_jk * L_jk
     - 22
     - 2^-18
   * - r_j
     - rsqrt(d_j), defined below
     -
     - 2^-20
   * - u_ij (i > j)
     - N_ij * 2^22 - sum over k < j of L_ik * L_jk
     - 22
     - 2^-18
   * - L_ij (i > j)
     - u_ij * r_j
     - 18
     - 2^-20
   * - v_j
     - b_j * 2^20 - sum over k < j of L_jk * z_k
     - 20
     - 2^-4
   * - z_j
     - v_j * r_j
     - 20
     - 2^-4

If d_j is not above ``PIVOT_MIN`` or not above 0 (signed compares), the
sample is dropped at that column. Back substitution then runs for i = 5 down to 0:

.. list-table::
   :header-rows: 1

   * - Result
     - Accumulated sum
     - Shift
     - LSB
   * - q_i
     - z_i * 2^20 - sum over k > i of L_ki * x_k
     - 20
     - 2^-4
   * - x_i = d_pose_i
     - q_i * r_i
     - 20
     - 2^-4

The products L * L, L * z, L * x, u * r, v * r and q * r are two-pass
products.

If every pivot passes but the write-back of any b_k, v_j, z_j, q_i or x_i
saturated, the sample is dropped and ``STICKY.DY_SAT`` is set, as for a
saturated dy. A pivot failure takes precedence. With the
Jacobian of a typical head layout this happens only above about 2^20 / N_kk
counts of motion in one sample, far above the stage's speed, but a
saturated solve must never be accepted.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

rsqrt takes d (25-bit, 1 or more, LSB 2^-18) and returns r (LSB 2^-20):

1. Normalize. Let n be the bit index of the leading one of d (0 to 23), and
   s = (23 - n) rounded down to an even number. m = d * 2^s lies in
   [2^22, 2^24).
2. Seed. idx = m[23:18] (16 to 63) and f = m[17:10].
   y0 = T[idx] - floor(D[idx] * f / 2^8), where
   T[j] = round(2^16 / sqrt(j / 64)) and D[j] = T[j] - round(2^16 /
   sqrt((j + 1) / 64)), rounding half up. y0 approximates 2^16 / sqrt(m /
   2^24).
3. Newton step, all divisions by a power of two rounding down::

      p1 = floor(y0 * y0 / 2^16)
      q  = floor(floor(m / 2^6) * p1 / 2^18)
      t  = 3 * 2^16 - q
      y1 = floor(y0 * t / 2^17)

4. Scale. r = sat25(y1 * 2^(s/2 + 1)).

The unit has its own multiplier and a latency of 12 cycles at most.

Pose, error and controller
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pose is six 48-bit words (LSB 2^-4 unit), where a translation unit is
one count and a rotation unit is 2^-27 rad. An accepted sample adds
sext48(x_k) to pose_k, wrapping at 2^48. The setpoint sp_k is 32 bits with
the same LSB. The error is e_k = sat25(sext48(sp_k) - pose_k) (LSB 2^-4),
formed from the updated pose. The difference is formed exactly (49 bits)
before it is saturated.

A (12x12), B (12x6), C (6x12) and D (6x6) are 18-bit signed coefficients
(LSB 2^-12). The state x (12 words) and the stored product cx (6 words) are
25-bit.

.. list-table::
   :header-rows: 1

   * - Result
     - Accumulated sum
     - Shift
     - LSB
     - When
   * - force_m
     - cx_m * 2^8 + sum over k of D_mk * e_k
     - 12, then sat24
     - 2^-4
     - after the solve
   * - x_j (new)
     - sum over l of A_jl * x_l + sum over k of B_jk * e_k
     - 12
     - 2^-4
     - between samples, from the old x
   * - cx_m
     - sum over j of C_mj * x_j (new)
     - 8
     - 2^-8
     - between samples

force_m = sat24(rnd_12(acc)) goes out as ``force_cmd[24m +: 24]``.

Reference advance
~~~~~~~~~~~~~~~~~

After an accepted sample, every valid reference moves by its Jacobian row
times the rounded d_pose, keeping fraction bits::

   ref_i = (ref_i + rnd_12(sum over k of H_ik * x_k)) mod 2^48

The rounded sum is not saturated. It is added as a sign-extended 48-bit
value.
The rounding remainder of d_pose therefore comes back in the next dy, so the
pose error stays bounded instead of drifting by the discarded remainder of
every sample.

Handover and grid-error interpolation
-------------------------------------

Four grid plates tile the plane around the origin. A head's plate position
is its offset (coefficient words, 32-bit signed, counts) added to the pose
translation in counts::

   X_h = (pose_0 >>> 4) + off_x_h
   Y_h = (pose_1 >>> 4) + off_y_h

Rotation is not applied to the offsets. The head is on a plate when both
coordinates lie in [-2^27, 2^27). The plate is p = 2 * (Y_h < 0) +
(X_h >= 0): plate 0 north-west, 1 north-east, 2 south-west, 3 south-east.
The local coordinates are u = X_h[26:0] and v = Y_h[26:0].

Weight
~~~~~~

The distance to the nearest plate edge, seam or outer edge, is
dist = min(u, 2^27 - 1 - u, v, 2^27 - 1 - v). The ramp index is
min(floor(dist / 2^16), 63), and w_h is bits 16:0 of the ramp word at that
index (see Weighted normal equations). A head off every plate has weight 0.
Both axes of a head get its weight, before the activity rule of the sample
sequence.

Correction
~~~~~~~~~~

Each plate holds 32x32 nodes, 2^22 counts apart. A node word holds the
axis-A correction in bits 15:0 and the axis-B correction in bits 31:16, both
signed, LSB 1/16 count. Row r of plate p lies in the plate's even macro for
even r and in its odd macro for odd r, at word (r >> 1) * 32 + c.

col = min(u[26:22], 30), and fx = u[21:14], or 255 when u[26:22] is 31.
row and fy follow from v in the same way. The four nodes n_rc with r in
{row, row + 1} and c in {col, col + 1} are read (two cycles, because the two
rows lie in different macros). With wx = 256 - fx for c = col and fx
otherwise, and wy likewise from fy::

   corr = sat16(rnd_16(sum over the four nodes of n_rc * wx * wy))

for each axis. A head off every plate has corrections of 0.

Memories
--------

All nine memories are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind the
``sram_512x32`` wrapper. The wrapper registers the address, enables and
write data, and registers ``A_DOUT`` beside the macro, because the
macro's clock-to-output at the slow corner is 6.45 ns of the 8.62 ns
period. A read request presented in cycle t returns its word in cycle t + 3.
``A_BM`` is tied high (whole-word writes), the BIST pins are tied off and
``A_DLY`` is tied to 1.

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
   * - map0_even, map0_odd to map3_even, map3_odd
     - grid-plate maps, even and odd node rows of plates 0 to 3
   * - coef
     - Jacobian, weight ramp, head offsets and controller matrices

.. list-table:: Coefficient macro
   :header-rows: 1

   * - Words
     - Contents
     - Format
   * - 0x000 to 0x05F
     - H, word 6i + k
     - 18-bit signed, LSB 2^-16
   * - 0x060 to 0x09F
     - weight ramp, 64 entries
     - 17-bit unsigned, LSB 2^-16
   * - 0x0A0 to 0x12F
     - A, word 12j + l
     - 18-bit signed, LSB 2^-12
   * - 0x130 to 0x177
     - B, word 6j + k
     - 18-bit signed, LSB 2^-12
   * - 0x178 to 0x1BF
     - C, word 12m + j
     - 18-bit signed, LSB 2^-12
   * - 0x1C0 to 0x1E3
     - D, word 6m + k
     - 18-bit signed, LSB 2^-12
   * - 0x1F0 to 0x1FF
     - head offsets, off_x_h at 0x1F0 + 2h, off_y_h at 0x1F1 + 2h
     - 32-bit signed, counts

Bits above a field's width are ignored by the engine, and a read returns
the whole word as written. Words 0x1E4 to 0x1EF are unused.

The engine has priority on every macro. A host access waits for a free
cycle of its macro, at most one sample.

Sizes and budgets
-----------------

Latency schedule
~~~~~~~~~~~~~~~~

The engine schedules the lanes statically. The strobe-to-command latency
measured by the testbench is 408 cycles with four lanes and 464 with three,
against bounds of 480 and 600. The engine accepts a strobe rise one
cycle after the edge that first samples it, from ``CTRL.ENABLE``,
``PIVOT_MIN``, ``DROP_LIMIT`` and its own idle state. It takes the setpoint
then and is busy from then on. It starts three cycles after that edge,
behind the pin register, the rise detector and the head receivers'
two-stage count update. The accumulators per lane,
ceil((27 + LANES) / LANES), are 10 at three lanes and 8 at four, enough for
the 21 sums of N, the 6 of b and one product in flight per lane.

Planned size
~~~~~~~~~~~~

LANES is set to 3, the lowest value that the specification accepts. It is
the value whose cell count comes nearest the original estimate of 31,000
logic cells (run synth-1 in the run records), and its latency still meets
the 480-cycle goal.

The planned size is 54,900 logic cells (ABC buffers left out), which is the
count of the flat synthesized block in run place-3. The original estimate of
31,000 cannot be reached by changing LANES, since three lanes is already the
lowest setting. Most of the excess is in two units. The register file and
the state bank take 21,700 cells where the estimate allowed 9,000, mostly in
the register file's six 25-bit read multiplexers and write selects and in
the state bank's 48-bit adders, dy formation and load selector. The table
gives the corrected plan per unit and what sets each figure. Flip-flops are
counted before scan replacement.

.. list-table:: Cell budget per unit at LANES 3 (logic cells, ABC buffers left out)
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - Unit
     - Estimate
     - Plan
     - Flip-flops
     - What sets the size
   * - operand_rf
     - 7,000
     - 13,175
     - 1,150
     - 46 words of 25 bits, each behind its own clock gate, with a write
       select of up to four sources per word. Each lane has a one-hot read
       port and an addressed read port over the words that the schedule
       sends it. These six 25-bit read multiplexers are most of the count.
   * - mac_lane (3)
     - 8,100
     - 14,178
     - 2,724
     - Per lane, a 25x18 Booth multiplier in two stages, ten 48-bit
       accumulators with their select and adder, and the shift, round and
       saturation of the write-back.
   * - state_bank
     - 2,000
     - 8,490
     - 2,352
     - Six pose and 16 reference words of 48 bits, x and C x, four 192-bit
       setpoint stages, the 48-bit pose and reference adders, the dy
       formation and the load selector over 640 latched count bits.
   * - solve_seq
     - 3,000
     - 4,489
     - 858
     - Microprogram counters, registered control words and the selects
       that are decoded a cycle ahead.
   * - head_rx
     - 2,600
     - 4,176
     - 1,544
     - 16 running 40-bit counts, their 16 latched copies and the two-stage
       count update with forwarding.
   * - grid_interp
     - 2,500
     - 3,774
     - 559
     - Node addresses, the weight products and the bilinear sum of both
       axes.
   * - rsqrt_unit
     - 1,500
     - 3,483
     - 270
     - Normalization, the 64-entry seed table with its interpolation, and
       the Newton step on its own multipliers.
   * - handover_seq
     - 1,500
     - 2,022
     - 457
     - Plate coordinates, edge distances and ramp index for eight heads.
   * - csr and host_if
     - 2,500
     - 2,580
     - 527
     - Configuration and status registers, the readback multiplexer and the
       register-port handshake.
   * - force_out, engine top, wrappers and the rest
     - 1,900
     - 2,796
     - 1,158
     - Output saturation and registers, the SRAM wrappers' registers, clock
       gates and synchronizers.
   * - sum of the units
     - 32,600
     - 59,163
     - 11,599
     -
   * - whole block, flat
     - 31,000
     - 54,900
     -
     - Run place-3.

The unit counts come from ``make units`` on the RTL of runs place-3 and
route-3, which keeps the hierarchy. Flat synthesis optimizes across the
module boundaries, so the whole block comes out about 4,300 cells below the
sum of its units.

Outline
~~~~~~~

Utilization is (cell area + macro area) / core area, counted after scan
replacement as the flow's CORE_UTILIZATION does. The nine macros take
9 x 416.64 x 191.34 um = 0.717 mm2. The core is sized for 56% and an aspect
ratio of 1.4:1 (landscape), so its width is sqrt(1.4 A / 0.56) for a total
area A of cells and macros. The floorplan script computes this from the
synthesized netlist, so the outline follows the logic. The plan's
1,880 x 1,340 um assumed 0.6 to 0.77 mm2 of cells. The block as built is
larger, and the outline with it. In run place-3 the cells take 1.196 mm2
after scan replacement and the core is 2,187.4 x 1,561.1 um at 56.0%, with
a 10 um margin to the die edge.

Plate channels
~~~~~~~~~~~~~~

Each plate's two macros face a 90 um channel. Each macro has its own
wrapper registers (address, write data, enables and capture, 76 flip-flops),
although the two macros of a plate share their write data and the low
address bits. Shared registers would leave one flip-flop driving the pins of
both macros. The pair's 152 flip-flops with their tie cells, one hold buffer
for each of about 45 input pins, and the clock buffers need about
18,100 um2. A 60 um channel beside a 416.64 um macro offers 25,000 um2 of
rows, 72% full before routing space. At 90 um the same cells fill about
48%, which leaves the pin edges free for routing.

SRAM pins
~~~~~~~~~

At the slow corner the macro's clock-to-output is 6.45 ns. With the 8.62 ns
period and 0.26 ns of uncertainty, 1.9 ns remain for the wire and the setup
of the capture register, which therefore sits beside the macro with no logic
between. The address hold time is 0.85 ns at the slow corner. The macro
clock is placed about 0.4 ns ahead of its wrapper registers, so that one
delay cell a pin closes hold while setup of the input registers keeps
several nanoseconds of slack.

Power grid
~~~~~~~~~~

The grid has four parts:

* Metal1 rails, 0.44 um wide, on every row boundary.
* Vertical TopMetal1 straps, 2.2 um wide on a 151.2 um pitch per net, so
  that VDD and VSS alternate every 75.6 um. They are the block's supply
  pins. The grid script centres them on the core.
* A via stack from every rail to every TopMetal1 strap of its net that it
  crosses.
* Horizontal Metal5 straps over the SRAMs only, 2.2 um wide on a 12.6 um
  pitch, which cross the macros' Metal4 supply pins and reach the
  TopMetal1 straps above. VDD! covers only the 38.8 um band at the pin
  edge, and this pitch puts at least two VDD straps across it.

TopMetal2 is left to the SoC, and VDDARRAY! joins VDD. The SoC feeds the
block where its TopMetal2 straps cross the TopMetal1 straps, as the
integration notes describe (one VDD and VSS pair every 150 um of height).
Static IR drop must stay within 36 mV (3% of 1.2 V) on each net.

The figures below come from the kit: the SG13G2 Process Specification
(Rev. 1.2, sections 2.13 to 2.15), the SG13G2 Layout Rules (Rev. 0.4,
sections 5.21 to 5.24) and the DCCURRENTDENSITY values of the kit's
technology LEF, which agree with section 2.15. Sheet resistances are the
process maximum at 25 C, raised by their temperature coefficient to
125 C.

.. list-table:: Kit figures used for the grid
   :header-rows: 1

   * - Layer
     - Resistance, 25 C maximum
     - At 125 C
     - DC current limit (11 years at 105 C)
   * - Metal1
     - 0.135 ohm/sq
     - 0.181 ohm/sq (3,400 ppm/K)
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 0.103 ohm/sq
     - 0.139 ohm/sq (3,500 ppm/K)
     - 2 mA per um of width
   * - TopMetal1
     - 0.021 ohm/sq
     - 0.0288 ohm/sq (3,700 ppm/K)
     - 15 mA per um of width
   * - Via1 to Via4
     - 20 ohm per cut
     -
     - 0.4 mA per cut
   * - TopVia1
     - 4 ohm per cut
     -
     - 1.4 mA per cut
   * - TopVia2
     - 2.2 ohm per cut
     -
     - 10 mA per cut

**Current.** The workload draws 51.8 mW at 1.2 V in run route-3, which is
43.2 mA on each net. The whole current is put on the 2.70 mm2 of core
outside the macros, a mean density J of 16.0 nA/um2. A Metal1 rail serves
one row height (3.78 um), so it carries 60.5 nA per um of length, and a
TopMetal1 strap serves a column of one pitch, 2.42 uA per um of height. At
125 C a 2.2 um strap has 0.0131 ohm and a rail 0.411 ohm per um of length.

**Strap width.** TopMetal1 must be at least 1.64 um wide. Each via stack
ends in two TopVia1 cuts side by side, which need 2 x 0.42 + 0.42 +
2 x 0.42 = 2.10 um of TopMetal1, and one TopVia2 of the SoC feed needs
0.90 + 2 x 0.50 = 1.90 um. The straps are 2.2 um wide. Current and drop
on them are far below the limits, so nothing else sets the width.

**Strap pitch.** Every SRAM (416.64 um wide) and every rail between macros
(about 447 um beside the coefficient macro) must meet at least two straps of
each net, so the pitch per net can be at most 208 um. Each strap costs
signal tracks, because the via stacks under it stand on every rail and block
about five Metal2 and five Metal4 tracks along the whole height of the core.
At 151.2 um the 29 straps cut about 160 of the 4,549 vertical tracks on each
of these layers (3.5%). The pitch of 75.6 um per net that run route-3 used
cuts twice as many. The drop at 151.2 um follows.

.. list-table:: Static drop and current at a 151.2 um pitch, mean current density
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
     - Limit
   * - current into one SoC feed point
     - 43.2 mA / 140 feed points
     - 0.31 mA
     - 10 mA (one TopVia2)
   * - strap current between two feed points
     - 2.42 uA/um x 150 um
     - 0.36 mA, at most 0.18 mA in the strap
     - 33 mA (2.2 um of TopMetal1)
   * - strap current above the top feed point
     - 2.42 uA/um x 144 um
     - 0.35 mA
     - 33 mA
   * - drop along a strap between feed points
     - 2.42 uA/um x (150 um)^2 / 8 x 0.0131 ohm/um
     - 0.09 mV
     -
   * - drop along the strap end above the top feed point
     - 2.42 uA/um x (144 um)^2 / 2 x 0.0131 ohm/um
     - 0.33 mV
     -
   * - rail drop between two straps of its net
     - 60.5 nA/um x (151.2 um)^2 / 8 x 0.411 ohm/um
     - 0.07 mV
     -
   * - rail drop from a macro edge to the first strap (136 um)
     - 60.5 nA/um x (136 um)^2 / 2 x 0.411 ohm/um
     - 0.23 mV
     -
   * - via stack at a rail end (1 x 5 cuts on Via1 to Via4, 1 x 2 on
       TopVia1), fed by the end and half a span
     - 60.5 nA/um x 211.6 um x (4 x 20 / 5 + 4 / 2) ohm
     - 0.23 mV
     - 2 mA on each via level
   * - rail current at a via stack
     - 60.5 nA/um x 136 um
     - 8.2 uA
     - 0.44 mA (0.44 um of Metal1)

The worst path (strap end, rail end and via stack in series) drops about
0.8 mV at the mean density. The same arithmetic for the 75.6 um pitch gives
0.37 mV, where run route-3 measured 1.2 mV (0.10%), because the workload
concentrates its current. Scaled by that ratio, the drop at 151.2 um is
about 2.6 mV, 7% of the 36 mV budget. At that density every current stays
at least ten times below its limit. The sign-off IR check measures the drop
again on the next routed run.

**Metal5 over the logic.** Metal5 carries signals over the logic and no
straps. It runs parallel to the rails, so a Metal5 strap either lies beside
a rail or on top of one. Beside a rail it blocks the Metal5 pad of every
via stack from that rail, which leaves the rail with no connection upward,
and pdngen stops with PDN-0179 (unable to repair all channels). This
happens whether or not the strap crosses a macro. On top of a rail of its
own net it builds, but pdngen then joins the two with one via array along
the whole rail, which cuts every Metal2 and Metal4 track at that row. A
strap pair every 75.6 um would also take about 14 of every 180 Metal5
tracks (8%). It would not lower the drop, because every rail already
reaches TopMetal1 at each strap crossing. Over the SRAMs, where Metal1 to
Metal4 are blocked, the straps take about 45% of the Metal5 tracks.

**Checks.** After pdngen the grid must connect every SRAM supply pin and
every rail. ``check_power_grid`` must pass on VDD and VSS, and every rail
between macros must reach at least two via stacks. The flow's check on the
placed design fails on an unconnected supply pin or a grid that does not
reach every row and macro.
