Reference model
===============

The reference model in ``model/`` is a bit-exact Python description of
``dalby_spc`` at the level of events: head words, setpoints, strobe rises and
register accesses. It follows the Dalby-SPC specification and the Dalby-SPC
interface description, and it is the source of every expected value in the
test vectors. It needs Python 3.11 and its standard library. Only
``model/solve_error.py`` uses NumPy, for the double-precision comparison.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/spc_model.py``
     - the model (class ``SpcModel``) and the arithmetic of every unit as
       functions that you can call on their own
   * - ``model/stage.py``
     - the stage of the test cases: head offsets, Jacobian, weight ramp,
       controller, grid-plate maps and a plant that turns a pose into head
       counts
   * - ``model/gen_cases.py``
     - writes ``tests/cases/*.vec``
   * - ``model/solve_error.py``
     - solve error against double precision, and live words per phase

Using the model
---------------

``SpcModel`` holds the nine memories, the head receivers, the engine state
and the registers. A strobe rise is processed at once, including the
between-sample work, and the engine then counts as busy for 2,000 cycles of
model time (``wait``), the specification's bound. The vectors never depend on
where inside that window the real engine finishes.

.. list-table::
   :header-rows: 1

   * - Method
     - Port event
   * - ``head_word(h, a, b)``
     - one word of head h on the head stream
   * - ``setpoint(words)``
     - one setpoint transfer
   * - ``strobe()``
     - a strobe rise, returns an ``Event`` with the command sent, if any
   * - ``reg_read(address)``, ``reg_write(address, data)``
     - a register access, returning reg_err (and the read data)
   * - ``wait(cycles)``, ``reset_core()``
     - time, and a core reset
   * - ``sram_dump(name)``
     - the contents of ``map0_even`` to ``map3_odd`` or ``coef``

The units can be checked one at a time against these functions:

.. list-table::
   :header-rows: 1

   * - Function
     - Unit
   * - ``extend_count``, ``measurement``, ``increment``
     - head receiver, measurement and dy
   * - ``head_weight``, ``interpolate``
     - handover sequencer, grid-error interpolator (also returns the nodes
       read)
   * - ``normal_equations``, ``cholesky``, ``back_substitution``, ``solve``
     - the solve, with every intermediate value in ``SolveResult``
   * - ``rsqrt``, ``two_pass``, ``write_back``
     - reciprocal square root, two-pass product, lane write-back
   * - ``controller_force``, ``controller_update``, ``reference_advance``
     - feedback and reference advance

For example, ``solve(dy, w, H, 0x400)`` takes 16 dy values (LSB 1/16
count), 16 weights, the 16 x 6 Jacobian as 18-bit integers and PIVOT_MIN,
and returns N, b, the pivots, r, L, z and d_pose.

Test vectors
------------

You regenerate every vector file from the repository root with::

   python3 model/gen_cases.py

Name runs to write only some of them (``python3 model/gen_cases.py review``).
The generator prints each file with its number of started samples and an
estimate of its length, taken at 40 clk_core cycles a register access.

.. list-table::
   :header-rows: 1

   * - File
     - Started samples
     - Cycles (estimate)
     - Contents
   * - ``workload.vec``
     - 40
     - 141,600
     - eight heads, two of them crossing the seam at x = 0 with their
       weights ramping through 0, non-flat maps, a 12-state controller,
       a setpoint every sample, strobes 2,900 cycles apart
   * - ``registers.vec``
     - 3
     - 119,700
     - reset values, every reserved control address, writes to read-only
       registers, read-write patterns, every coefficient word, two diagonals
       of every map, addresses outside the regions, pose and coefficient
       writes while enabled, a busy strobe, FAULT after DROP_LIMIT drops,
       enable refused while FAULT, RW1C
   * - ``review.vec``
     - 21
     - 87,600
     - first strobe after enable at a pose with non-zero corrections, a
       silent head and its return, a busy strobe while a returning head is
       loaded, a coefficient write while enabled, a dy saturation and a pivot
       failure each with recovery, ENABLE cleared just after a strobe with a
       refused and then a taken pose write, drops up to DROP_LIMIT with the
       zero command and FAULT
   * - ``tracking.vec``
     - 221
     - 666,400
     - equal weights, the stage moving 0.0172 counts (0.275 d_pose LSB) a
       sample, where the pose must follow the counts through the rounding
       remainder of every sample

Every run loads the coefficient words that the engine reads and exactly the
map nodes that it reads (found by a first pass of the model over full maps),
so that no unwritten SRAM word reaches the engine. The model raises an error
if one would.

The generator checks its own cases and stops with an error message and exit
code 1 when one is inconsistent: a head count step of 2^31 or more, a strobe
closer than 2,900 cycles to the last started one, a busy strobe outside 100
to 300 cycles, a refused write later than 100 cycles after a strobe, a
register access between 100 and 2,200 cycles after a strobe, an outcome
other than the one the case asks for, or a pose that drifts from the stage.
You can also describe a case in JSON (see ``tests/cases/bad_step.json``) and
generate it with ``--case FILE``. ``python3 model/gen_cases.py --self-test``
generates every ``tests/cases/bad_*.json`` and passes only if each is
refused::

   self-test: bad_step.json refused as expected: head 2 axis 1 moves by 2147483648, 2^31 or more
   self-test: PASS

Solve error
-----------

``python3 model/solve_error.py`` runs the model over a scan of 4,000 samples
in which x sweeps 84 million counts across two seams and y 33 million counts
onto a third, with z and the tilts moving, so that 1,190 samples have a
ramping weight. All samples are accepted. For every sample the fixed-point
d_pose is compared with a double-precision weighted least-squares solve of
the same dy and weights.

.. list-table:: d_pose error, LSB of d_pose (1/16 count, 2^-31 rad)
   :header-rows: 1

   * - Axis
     - Mean
     - RMS
     - Largest
     - Largest d_pose
   * - x
     - -1.85
     - 2.97
     - 9.85
     - 527,794
   * - y
     - -0.95
     - 1.45
     - 6.93
     - 263,908
   * - z
     - 1.03
     - 1.45
     - 4.11
     - 541
   * - rx
     - -0.01
     - 1.04
     - 5.28
     - 81
   * - ry
     - 0.02
     - 1.13
     - 5.63
     - 64
   * - rz
     - 0.04
     - 0.61
     - 2.46
     - 94

The error of a fast axis grows with its increment (-8 ppm of d_pose in x).
Two thirds of it comes from the specified rsqrt, which is accurate to about
1.6e-5: with a correctly rounded rsqrt (``--exact-rsqrt``) the largest x
error is 2.10 LSB. The error does not accumulate, because the reference
advance returns it in the next dy. The same loop run in double precision on
the same counts stays close to the model:

.. list-table:: Accumulated pose, counts (x, y, z) and rotation units of 2^-27 rad
   :header-rows: 1

   * - Axis
     - Model minus double loop, end of scan
     - Largest during the scan
     - Largest against the stage
   * - x
     - 0.022
     - 0.598
     - 1.19
   * - y
     - -0.119
     - 0.457
     - 0.81
   * - z
     - -0.015
     - 0.204
     - 1.34
   * - rx
     - 0.201
     - 0.340
     - 5.29
   * - ry
     - -0.090
     - 0.326
     - 6.89
   * - rz
     - 0.149
     - 0.286
     - 4.63

The error against the stage also contains the integer head counts and the
corrections taken at the previous pose. It is the same for the double loop.

Live words
----------

``model/solve_error.py`` also prints the words live in each phase. They are
found from the data flow of the sample: every operation names the values it
defines and uses, a value lives from its definition to its last use, and a
result may take the word of an operand that dies in the same operation. The
table gives the largest count inside each phase of a second sample, so that
values carried over the strobe are included. The weights and corrections are
held in the operand register file from the handover work until dy is formed.
The state bank holds pose (6), references (16), setpoint (6), controller
state (12) and C x (6).

.. list-table::
   :header-rows: 1

   * - Phase
     - Register file
     - State bank
     - Register-file words at the peak
   * - latch, dy
     - 24
     - 46
     - corrections 15, weights 8, dy 1
   * - normal equations
     - 36
     - 46
     - dy 15, weights 8, Jacobian row 6, g 6, w dy 1
   * - Cholesky
     - 27
     - 46
     - N 20, b 6, pivot 1
   * - back substitution
     - 27
     - 46
     - L 15, r 6, z 5, q 1
   * - pose, error
     - 12
     - 46
     - d_pose 6, e 6
   * - force
     - 12
     - 45
     - d_pose 6, e 6
   * - state update, C x
     - 23
     - 46
     - new state 11, d_pose 6, e 6
   * - reference advance
     - 6
     - 46
     - d_pose 6
   * - handover, interpolation
     - 24
     - 46
     - corrections 16, weights 8

The largest count is 36 words, at the first measurement of the normal
equations, inside the 48-word register file. The new controller state needs
words of its own, because every row of A x uses the whole old state. C x
is dead between the force command and its next formation, so the state bank
drops to 45 entries there.

Known weaknesses
----------------

* The right-hand side b has the LSB and width of dy but is about N_kk times
  larger, so it saturates at a step of 2^20 / N_kk counts in one sample
  (about 210,000 counts with the test geometry, where N_xx = 5.0). The
  sample is then dropped with ``STICKY.DY_SAT``. A 1 m/s stage with a 2 nm
  count moves 12,500 counts a sample.
* A pivot failure does not clear by itself, because the weights come from
  the held pose and a silent head is reloaded only at an accepted sample.
  Only the drop limit ends it. ``review.vec`` shows the too-few-heads case
  ending in FAULT.
* A strobe rise that hits the busy engine latches new counts and seen bits
  before the between-sample work loads the references of returning heads.
  The model loads them from the counts of the started sample, and
  ``review.vec`` has a busy strobe in exactly that sample.
* ``tracking.vec`` needs about 666,000 cycles, more than the 150,000 that a
  run of the full design should take, because 200 samples at 2,900 cycles
  cannot be shorter. The other three files stay below 150,000 cycles at 40
  cycles a register access.
* LATENCY depends on the engine's schedule, so the vectors check it only
  before the first command (0). The vectors were not run on the RTL here.
