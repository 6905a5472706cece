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
that cycle. ``force_cmd`` holds its value until the next command. The
latency from a strobe rise (the edge at which ``servo_strobe`` is first
sampled 1) to the edge at which ``force_valid`` is first 1 is at most 480
cycles with four MAC lanes. The first sample after reset or enable sends no
command. A dropped sample sends the previous command again, or zero when it
reaches the drop limit.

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
``reg_rdata`` is 0 with ``reg_err``. An access presented in the first two
clk_host cycles after ``rst_core_n`` rises can end with ``reg_err`` or
complete normally, because the release reaches clk_host through
synchronizers.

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
     - last force command, sign-extended
   * - 0x0040 + j
     - STATE_j
     - RO
     - 0
     - controller state x_j, j = 0 to 11, sign-extended

A write to a read-only register ends with reg_err. RW1C bits clear where a 1
is written. Writes to reserved bits are ignored and reserved bits read 0.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host SRAM access while the engine uses the macro
     - The engine goes first. The host access waits for a free cycle of that
       macro, at most one sample, then completes normally.
   * - Coefficient write while the servo is not off
     - reg_err, the word is unchanged. A sample never mixes old and new
       controller matrices.
   * - Pose write while the servo is not off
     - reg_err, the pose is unchanged.
   * - CTRL.ENABLE written to 1 while STATUS.FAULT is 1
     - reg_err, CTRL is unchanged.
   * - Read of POSE, SETPOINT, FORCE or STATE while BUSY
     - The read waits until the engine is no longer busy and returns the
       value after that sample's update.
   * - Map write to a node that the interpolator reads in the same sample
     - The order is free. Each node read returns the whole old or the whole
       new word.
   * - Head word sampled at the edge of a strobe rise
     - The word is included in the latched count.
   * - Setpoint transferred at the edge of a strobe rise
     - That setpoint is used by the sample.
   * - Strobe rise while the engine is busy
     - Ignored for the solve, counted in IGNORED and STICKY.STROBE_BUSY. The
       counts and seen bits are still latched and cleared.
   * - CSR write during a sample
     - CTRL.ENABLE, PIVOT_MIN and DROP_LIMIT are sampled at the strobe rise,
       so a write takes effect at the next sample. Clearing ENABLE lets the
       running sample and its between-sample work finish.
   * - Host reset while an access waits for a busy SRAM
     - The waiting access is dropped and never performed. A new access after
       the reset returns its own data.
   * - Core reset during a register access
     - The access ends with reg_err, or completes normally when the clk_core
       half had already finished it (a read then returns the value from
       before the reset). No SRAM word is written by the reset. A write
       already issued leaves the old or the new word.
   * - Engine event and a write of 1 to the same STICKY bit in one cycle
     - The event wins, so the bit stays set.
