Dalby-SPC interface
===================

This page describes what you see at the ports and registers of
``dalby_spc``. The behaviour behind them, with every number format, is in the
Dalby-SPC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - west
     - head_valid
     - in
     - 1
     - clk_core
     - head word valid, one word per cycle, no back-pressure
   * - west
     - head_tag
     - in
     - 3
     - clk_core
     - head number 0 to 7
   * - west
     - head_data
     - in
     - 64
     - clk_core
     - [31:0] axis A phase count, [63:32] axis B phase count
   * - north
     - servo_strobe
     - in
     - 1
     - clk_core
     - a rising level starts a sample
   * - north
     - sp_valid
     - in
     - 1
     - clk_core
     - setpoint valid
   * - north
     - sp_ready
     - out
     - 1
     - clk_core
     - setpoint ready, 1 outside reset
   * - north
     - sp_pose
     - in
     - 192
     - clk_core
     - x, y, z, rx, ry, rz from bit 0 up, 32 bits each
   * - east
     - force_valid
     - out
     - 1
     - clk_core
     - one cycle per command
   * - east
     - force_cmd
     - out
     - 144
     - clk_core
     - Fx, Fy, Fz, Tx, Ty, Tz from bit 0 up, 24 bits each
   * - south
     - reg_req, reg_we
     - in
     - 1, 1
     - clk_host
     - request and direction, held until reg_ack
   * - south
     - reg_addr
     - in
     - 16
     - clk_host
     - word address
   * - south
     - reg_wdata
     - in
     - 32
     - clk_host
     - write data
   * - south
     - reg_ack
     - out
     - 1
     - clk_host
     - one-cycle completion
   * - south
     - reg_err
     - out
     - 1
     - clk_host
     - access refused, valid with reg_ack
   * - south
     - reg_rdata
     - out
     - 32
     - clk_host
     - read data, valid with reg_ack
   * - south
     - clk_core, clk_host
     - in
     - 1 each
     -
     - clocks
   * - south
     - rst_core_n, rst_host_n
     - in
     - 1 each
     -
     - active-low resets, asynchronous assertion
   * - south
     - test_mode, scan_en
     - in
     - 1 each
     -
     - 0 in functional mode
   * - south
     - scan_in, scan_out
     - in, out
     - 9, 9
     -
     - chains 0 to 7 on clk_core, chain 8 on clk_host

Head stream
-----------

A word is taken at every clk_core edge at which ``head_valid`` is 1. Words
of one head may come at any rate up to one per cycle. A head's count must
move by less than 2^31 between two of its words.

Setpoint
--------

A setpoint transfers at a clk_core edge with ``sp_valid`` and ``sp_ready``
both 1. ``sp_ready`` is 1 whenever clk_core logic is out of reset. A new
setpoint replaces the one held, and the sample that starts at a strobe rise
uses the setpoint held at that edge, including one transferred at the same
edge.

Force command
-------------

``force_valid`` is 1 for one cycle per command and ``force_cmd`` is valid in
that cycle. ``force_cmd`` changes only with ``force_valid`` and keeps the
last command sent until the next one. The latency from a strobe rise (the
edge at which ``servo_strobe`` is first sampled 1) to the edge at which
``force_valid`` is first 1 is at most 600 cycles with three MAC lanes and
480 with four or five. The first sample after reset or enable sends no
command. A dropped sample sends the held command (``FORCE``) again, or zero
when it reaches the drop limit.

Register port
-------------

The host presents ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until the clk_host edge at which
``reg_ack`` is 1. ``reg_ack`` is 1 for exactly one cycle, with ``reg_err``
and, for a read without error, ``reg_rdata``. If ``reg_req`` is still 1 in
the cycle after ``reg_ack``, that is a new access. The host may lower
``reg_req`` before ``reg_ack`` only by resetting the clk_host domain.

An access that ends with ``reg_err`` changes nothing, with one exception:
a write that a core reset cuts short after the word was issued to its SRAM
ends with ``reg_err`` and leaves either the old or the new word.
``reg_rdata`` is 0 with ``reg_err``. What an access meets around a reset is
given under Where requests meet.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word address
     - Region
     - Access
   * - 0x0000 to 0x00FF
     - control and status registers
     - as listed below, others end with reg_err
   * - 0x1000 to 0x11FF
     - coefficient macro, word = address - 0x1000
     - read any time, write only while the servo is off
   * - 0x2000 + 0x400 p + 32 row + col
     - map of plate p (0 to 3), node (row, col), 0 to 31 each
     - read and write any time
   * - all others
     -
     - reg_err

A map node lies in the even macro of its plate for an even row and in the
odd macro for an odd row, at word (row >> 1) * 32 + col.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x0D5C0100
     - block identifier
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x0002
     - STATUS
     - RO
     - 0x1
     - [0] IDLE, [1] BUSY, [2] FAULT
   * - 0x0003
     - STICKY
     - RW1C
     - 0
     - [0] DY_SAT, [1] PIVOT, [2] STROBE_BUSY, [3] DROP_LIMIT
   * - 0x0004
     - PIVOT_MIN
     - RW
     - 0x400
     - [24:0] smallest accepted pivot, LSB 2^-18
   * - 0x0005
     - DROP_LIMIT
     - RW
     - 4
     - [3:0] consecutive drops that stop the servo, 0 acts as 1
   * - 0x0006
     - SAMPLES
     - RO
     - 0
     - accepted samples, wrapping at 2^32 (the first sample after reset or
       enable does not count)
   * - 0x0007
     - DROPS
     - RO
     - 0
     - [15:0] dropped samples, wrapping
   * - 0x0008
     - IGNORED
     - RO
     - 0
     - [15:0] strobe rises ignored while busy, wrapping
   * - 0x0009
     - LATENCY
     - RO
     - 0
     - [15:0] cycles from strobe rise to force_valid of the last command,
       [31:16] largest since reset
   * - 0x000A
     - HEADS
     - RO
     - 0
     - [7:0] seen bits of the last started sample, [23:8] reference valid
       bits of axes 0 to 15
   * - 0x0010 + 2k
     - POSE_k_LO
     - RW
     - 0
     - pose_k[31:0], k = 0 to 5
   * - 0x0011 + 2k
     - POSE_k_HI
     - RW
     - 0
     - [15:0] pose_k[47:32], read sign-extended
   * - 0x0020 + k
     - SETPOINT_k
     - RO
     - 0
     - setpoint of the last started sample
   * - 0x0030 + m
     - FORCE_m
     - RO
     - 0
     - held force command, the one that a dropped sample sends again,
       sign-extended. It reads 0 after reset and after a first sample.
   * - 0x0040 + j
     - STATE_j
     - RO
     - 0
     - controller state x_j, j = 0 to 11, sign-extended

A write to a read-only register ends with reg_err. RW1C bits clear where a 1
is written. Writes to reserved bits are ignored and reserved bits read 0.

The engine updates ``SAMPLES``, ``DROPS``, ``LATENCY``, ``HEADS``,
``STICKY`` and ``STATUS.FAULT`` for a sample before ``STATUS.BUSY`` falls,
and ``IGNORED`` and ``STICKY.STROBE_BUSY`` within 16 cycles of an ignored
rise. The exact cycle is free.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one
address, register or memory, or says that their order is free. The last
column names the testbench run that checks each rule (workload, registers,
review, reset_core, reset_host, reset_both and tracking, described in the
Dalby-SPC verification), or says that no run checks it.

.. list-table:: Register port against the engine
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Outcome
     - Checked by
   * - Host access to a map or coefficient macro while the engine uses
       that macro
     - The engine goes first. The host access waits for a free cycle of
       that macro, at most one sample, and then completes normally with its
       own data.
     - reset_core, reset_host, reset_both (background coefficient reads,
       map reads and map writes during samples, each read compared with
       the testbench's copy). In every run, each map or coefficient
       access that no core reset meets must end within one sample plus 20
       clk_host cycles.
   * - Map write to a node that the interpolator reads for the same sample
     - The order is free. Each node read returns the whole old or the whole
       new word.
     - reset_host (eight writes of the heaviest node of head 0, 1 or 2,
       swept over the cycles around the interpolator's read of it; each
       force command and the pose must match the result with the old or
       the new word, and both must occur)
   * - Coefficient write while the servo is not off (``CTRL.ENABLE`` is 1
       or the engine is busy)
     - reg_err, and the word is unchanged, so a sample never mixes old and
       new coefficients.
     - registers, review (with ``CTRL.ENABLE`` at 1, word read back);
       reset_core, reset_host, reset_both (background writes); reset_host
       (with ``CTRL.ENABLE`` at 0 while ``STATUS.BUSY`` reads 1 before and
       after the write, word read back); reset_core (a core reset at every
       clk_core cycle of the write, word read back)
   * - Pose write while the servo is not off
     - reg_err, and the pose is unchanged.
     - registers (``CTRL.ENABLE`` at 1), review (``CTRL.ENABLE`` cleared
       just after a strobe: refused while busy, taken once idle)
   * - Read of ``POSE``, ``SETPOINT``, ``FORCE`` or ``STATE`` while
       ``STATUS.BUSY`` is 1
     - The read waits until the engine is no longer busy and returns the
       value after that sample's update.
     - reset_host (one read of ``POSE``, ``SETPOINT``, ``FORCE`` or
       ``STATE`` in most sample sequence cases, presented at most 400
       cycles after the rise, while the pose and x move)
   * - Read of a status register or counter in the cycle in which the
       engine updates it
     - The order is free. The read returns the value from before or after
       the update.
     - reset_host (``STATUS`` around a rise, ``IGNORED`` or ``STICKY``
       around a busy strobe and ``SAMPLES`` around the acceptance, one
       cycle later from one sample to the next over ten samples; every read
       must return one of the two values, and each register must show both)
   * - Engine event and a write of 1 to the same ``STICKY`` bit in one
       cycle
     - The event wins, so the bit stays set.
     - reset_host (a write of 1 to ``STICKY.DROP_LIMIT`` registered where
       the ``CTRL`` writes land in the fault's cycle leaves the bit set,
       and one registered a cycle later clears it)
   * - ``CTRL.ENABLE`` written to 1 while ``STATUS.FAULT`` is 1
     - reg_err, and ``CTRL`` is unchanged.
     - registers, review
   * - ``CTRL.ENABLE`` written to 1 in the cycle in which the drop limit
       sets ``STATUS.FAULT``
     - The fault wins. The write ends without reg_err, ``CTRL.ENABLE``
       stays 0 and ``STATUS.FAULT`` is 1.
     - reset_host (12 writes that close in on the fault's cycle, ``CTRL``
       and ``STATUS`` read after each)

.. list-table:: Head stream, strobe and setpoint
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Outcome
     - Checked by
   * - Head word sampled at the edge of a strobe rise
     - The word is included in the latched count.
     - reset_host (a word of head 0 at the rise, seen in the pose and
       force command, and a word of head 7 only at the rise, seen in
       ``HEADS``)
   * - Two words of one head in consecutive cycles
     - Both are counted in order, and the second extends the count that
       the first left.
     - reset_host (six words of head 0 in consecutive cycles, out to 0.9
       of a turn of both phases and back across the 2^32 wrap, seen in the
       pose)
   * - Setpoint transferred at the edge of a strobe rise
     - That setpoint is used by the sample. A setpoint transferred at any
       later edge, including the two edges before the engine starts, is
       held for the next sample.
     - reset_core, reset_host, reset_both (a quarter of the samples
       transfer at the rise, and every command is checked); reset_host
       (transfers at the rise and at each of the two edges after it, with
       ``SETPOINT`` read while busy)
   * - Setpoint transferred while a sample runs
     - It replaces the setpoint held for the next sample and does not
       change the running one.
     - reset_host
   * - Strobe rise while the engine is busy
     - Ignored for the solve, and counted in ``IGNORED`` and
       ``STICKY.STROBE_BUSY`` whatever ``CTRL.ENABLE`` is. The running
       sample keeps its counts, corrections and seen bits. The seen bits
       are cleared at this rise, so the next sample's seen bits cover only
       the words after it.
     - review, registers (with ``CTRL.ENABLE`` at 1, then ``IGNORED``,
       ``HEADS`` and ``STICKY`` read); reset_host (with ``CTRL.ENABLE`` at
       0, and 100 cycles into a first sample while heads move)
   * - Strobe rise while ``CTRL.ENABLE`` is 0 and the engine is idle
     - Nothing starts and nothing is counted. The seen bits are cleared.
     - reset_host
   * - Strobe that is high when a core reset ends
     - It is not a rise until it has been sampled 0 once.
     - reset_core (head 7 sends until the first to fifth clk_core edge
       after a minimum core reset, with the strobe low or held high across
       the release; ``HEADS`` of the first sample after it must be the same
       both ways)

.. list-table:: Configuration during a sample
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Outcome
     - Checked by
   * - ``PIVOT_MIN`` or ``DROP_LIMIT`` written during a sample
     - The engine samples both, with ``CTRL.ENABLE``, when it sees the
       strobe rise, one clk_core cycle after the edge that first samples the
       strobe. A later write takes effect at the next sample.
     - reset_host (``PIVOT_MIN`` at 1.0 and ``DROP_LIMIT`` at 1, each
       written while a sample runs)
   * - ``CTRL.ENABLE`` cleared during a sample
     - The running sample sends its command, and it and its between-sample
       work finish. ``STATUS.IDLE`` is 1 after that.
     - review
   * - ``CTRL.ENABLE`` set to 1 again before the engine is idle
     - The next started sample is a first sample and sends no command.
     - reset_host (during a normal and during a first sample)

.. list-table:: Resets
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Outcome
     - Checked by
   * - Core reset during a register access
     - The access ends with reg_err, or completes normally when the
       clk_core half had already finished it (a read then returns the
       value from before the reset). No SRAM word is written by the reset,
       and a write already issued leaves the old or the new word.
     - reset_core, reset_both (the reset at every clk_core cycle of a map
       write and of a map read, then the word and its neighbours read
       back, and resets in mid-traffic)
   * - Register access while the core domain is in reset
     - reg_err with ``reg_rdata`` 0, and nothing changes.
     - reset_core, reset_both
   * - Access presented just after ``rst_core_n`` rises
     - An access whose ``reg_req`` is presented less than 4 clk_core cycles
       plus one clk_host cycle (56 ns) after ``rst_core_n`` rises can end
       with reg_err or complete normally, because the release reaches
       clk_host through synchronizers. A later access completes normally.
     - reset_core, reset_both (a read presented 56.5 ns after the release
       of every second minimum reset, and any access presented 56 ns or
       more after a release, must complete normally)
   * - Host reset while an access waits for a busy SRAM
     - The waiting access is dropped and never performed. A new access
       after the reset returns its own data.
     - reset_host (waiting reads; three map writes, each timed to reach
       its macro in the cycle in which the interpolator reads the plate,
       with the host reset reaching clk_core in that cycle; another word of
       the same macro read at the release, and the written word read after
       it and again after the sample)
   * - Host reset during any other access
     - The access gets no ``reg_ack``. If the clk_core half has already
       issued it, it completes, otherwise it is dropped, so a write leaves
       the old or the new word.
     - reset_host, reset_both (the reset at every clk_core cycle of a map
       write and of a map read)
   * - Access presented at the release of ``rst_host_n``
     - An access presented before clk_host logic leaves reset (the second
       rising clk_host edge after ``rst_host_n`` rises) counts as presented
       at that edge. ``reg_ack`` is 1 at the fourth rising clk_host edge
       after the release at the earliest. Unless a core-reset rule above
       applies, the access completes with its own data.
     - reset_host, reset_both (edge count, in every run with a host reset);
       reset_host (data)
   * - Core reset during a sample
     - The sample is abandoned and sends no command. ``force_valid`` and
       ``sp_ready`` are 0 while ``rst_core_n`` is asserted, and the engine's
       registers read their reset values after the release.
     - reset_core, reset_both
   * - Head word during a core reset
     - Ignored.
     - reset_core (head 7 sends only during a minimum core reset, and the
       first sample after it must not see head 7)
   * - Host reset during a sample
     - The servo runs on, and every command is sent as without the reset.
     - reset_host

Two parts of these rules cannot be seen at the ports, so no run checks
them:

* Whether a map write that a host reset cuts short was still waiting for its
  macro or had already been issued. ``reset_host`` therefore accepts the old
  or the new word after the reset, but the word must keep that value and
  the next access must return its own data. A waiting write that is
  performed anyway is not caught. The timing of these cases rests on the
  interpolator's schedule with three lanes. With seed 1, a copy of the RTL
  with a probe showed each of the three writes dropped while it waited.
* The cycle of a ``STICKY`` event itself. The check takes the set of
  ``STICKY.DROP_LIMIT`` to be in the cycle in which the drop limit sets
  ``STATUS.FAULT``, which the ``CTRL`` writes locate.
