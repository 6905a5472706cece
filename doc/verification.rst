Dalby-SPC verification
======================

The self-checking testbench ``dalby_spc_tb`` (``tb/dalby_spc_tb.sv``) drives
``dalby_spc`` at its ports only. It runs clk_core at ``+period_ns`` (8.620 ns
by default) and clk_host at 20.833 ns, with a clk_host phase drawn from
``+seed``, so the two clocks keep a non-integer ratio and a random offset.
Three runs replay vector files that the bit-exact reference model writes. The
other three are directed runs, one for each reset, whose expected values
follow from the specification alone.

Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the case,
cycle and values that failed. A watchdog ends a run that hangs.

Running the bench
-----------------

``tb/run_bench.sh`` builds the RTL of ``design.json`` and the testbench with
Verilator 5 into ``build/bench/``. It uses the PDK's SRAM model
(``RM_IHPSG13_1P_512x32_c2_bm_bist`` with ``-DFUNCTIONAL``) and its
``sg13g2_slgcp_1`` model, so ``PDK_ROOT`` must be set. With no arguments it
runs all six runs. Name runs to run only those, and set ``SEED`` for another
random start::

   tb/run_bench.sh
   SEED=7 tb/run_bench.sh reset_core reset_both

It prints one line per run with its result and time, and exits non-zero
when any run fails. The log of each run is ``build/bench/RUN.log``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - What it checks
   * - workload
     - ``tests/cases/workload.vec``
     - 30 started servo samples at the 2,900-cycle sample period across a
       plate seam, every force command bit-exact against the model, and the
       worst strobe-to-force latency
   * - registers
     - ``tests/cases/registers.vec``
     - register map, reset values, refused writes and addresses, and the
       coefficient and map words at walking-one and walking-zero addresses
   * - review
     - ``tests/cases/review.vec``
     - the cases of the design review: silent heads, dropped samples, busy
       strobes, drop limit and fault
   * - reset_core
     - directed
     - rst_core_n alone, a core reset during a refused coefficient write,
       then head words during a core reset
   * - reset_host
     - directed
     - rst_host_n alone, then the sample sequence cases
   * - reset_both
     - directed
     - both resets, together and with a skew
   * - vectors, with ``+vectors=tests/cases/tracking.vec``
     - ``tests/cases/tracking.vec``
     - a slow move of 0.275 d_pose LSB per sample over 220 samples, in which
       the pose must follow the counts although every single solution
       rounds to zero

These checks are active in every run:

* Each force command is compared with the next expected command, and a
  force command that is not expected fails the run.
* The latency of each force command, from the strobe rise (the edge at which
  ``servo_strobe`` is first sampled 1) to the edge at which ``force_valid``
  is first sampled 1, must be at most 480 cycles.
* ``reg_ack`` is 0 through the third clk_host edge after ``rst_host_n``
  rises.
* ``reg_ack`` is exactly one cycle long, never comes without a request, and
  never rises while ``rst_host_n`` is asserted.
* ``sp_ready`` and ``force_valid`` are 0 while ``rst_core_n`` is asserted.
* ``force_cmd`` changes only at an edge at which ``force_valid`` is 1, or
  while ``rst_core_n`` is asserted.
* ``force_valid``, ``sp_ready``, ``reg_ack`` and ``reg_err`` are never
  unknown after their reset has been released.
* A map or coefficient access that no core reset meets ends within one
  sample (2,900 clk_core cycles) plus 20 clk_host cycles for the handshake.

Directed reset runs
-------------------

The directed runs load the coefficient macro so that heads 0 to 2 carry the
identity Jacobian and stand still, all weights are 1.0, and A, B and C are 0.
Every accepted sample then has d_pose = 0, the pose stays at the value that
the host wrote, and the force command is sat24(rnd12(D e)) with
e = sat25(sp - pose). The testbench computes this itself. Heads 3 to 7 move
and one of them is sometimes silent for an interval, which exercises the
head receivers and ``HEADS`` without changing the solve.

Background traffic runs during most phases. One process streams head words,
sends setpoints (some at the strobe edge), strobes every 2,900 to 3,050
cycles and checks ``HEADS``, ``STATUS``, ``LATENCY``, ``SAMPLES``,
``SETPOINT``, ``FORCE``, ``STATE`` and ``POSE`` after each sample. A second
process issues random register reads and writes (coefficients, free map
nodes, configuration, refused addresses and read-only registers) and checks
every read against a copy of the storage that the testbench keeps.

Each directed run goes through these phases for its reset:

1. Reset in mid-traffic, at a random point and length, with a read presented
   at the release, the register reset values checked after a core reset, and
   the servo brought back up.
2. Minimum-length resets (10 clk_host cycles) from a random traffic state,
   each followed by a read at the release and a check of the reset values.
3. Six minimum resets at random phases, each with a read presented at the
   release. After every second core reset the read comes 56.5 ns after the
   release instead, just past the 56 ns bound, and must end normally.
4. The reset asserted at every clk_core cycle of a map access, write and read
   (the sweep covers the whole handshake). The written word is old or new,
   its neighbours and the word of the other macro of its plate are unchanged,
   and a read at the release returns its own data.
5. A final read-back of every word and register that the testbench knows.

The reads presented at a release go to the unused coefficient words and the
head offsets, whose values all differ, so a read that returns another word
fails.

``reset_core`` also asserts a minimum core reset during a coefficient write
that the enabled servo refuses. Each of 15 steps first writes a fresh value
to one of the unused words 0x1E4 to 0x1EF with the servo off. The servo
traffic then enables the servo and strobes, and up to 300 cycles after the
rise the inverted value is written to the word. The reset is asserted
0 to 14 clk_core periods after ``reg_req`` is presented, plus a fraction of a
period drawn from the seed, so the steps cover every clk_core cycle from the
request to past its decode. The write must end with ``reg_err``, and the word
must read its old value after the reset, because the reset may neither let a
refused write through nor write the word itself.

``reset_core`` and ``reset_both`` also hold the core domain in reset and
check that a read and a map write end with ``reg_err`` and that the word is
unchanged. ``reset_host`` also resets the host domain four times while a read
waits for an SRAM that the engine is using, then checks that a read presented
at the release returns its own data.

At its end ``reset_core`` streams words of head 7 alone through a minimum
core reset and stops them a cycle before the release. It then enables the
servo and starts a first sample with heads 0 to 6. ``HEADS`` must read
0x003FFF7F, because the receivers may take nothing that head 7 sent.

After that, ``reset_core`` checks that a strobe that is high when a core
reset ends is not a rise. Head 7 sends a word in every cycle from inside a
minimum core reset until the first to the fifth clk_core edge after the
release, once with the strobe low and once with it held high across the
release and lowered 20 cycles later. The servo is then enabled and a first
sample started. A rise taken from the high strobe would latch and clear the
seen bits of the first words after the release, so ``HEADS`` must read the
same in both. With seeds 1 to 3 head 7 is seen from the third edge on, both
ways.

The rules for an access that a reset cuts short are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Accepted outcome
   * - Host reset during an access
     - the access is dropped, and a write leaves the old or the new word
   * - Core reset during an access
     - ``reg_err`` with ``reg_rdata`` 0, or a normal end with the right data
   * - Read of a register that the core reset clears, presented before the
       reset
     - ``reg_err``, or a normal end with the value before or after the reset
   * - Write cut short by a core reset
     - ``reg_err`` with the old or the new word, or no error with the new
       word
   * - Read presented at the release of rst_core_n
     - ``reg_err``, or a normal end with the right data
   * - Read presented at the release of rst_host_n alone
     - the right data

A read can end normally with the value from before a core reset because the
clk_core half may finish it, with ``port_ack`` already high, just before the
reset arrives. Acknowledge and readiness cross to clk_host through separate
synchronizers, so clk_host can see the acknowledge before it sees the reset.
Such a read returns the value that the register held when it was read, which
the testbench accepts only for reads presented before the reset was asserted.

An access presented 56 ns or more after ``rst_core_n`` rises is judged as
ordinary traffic.

Sample sequence cases
---------------------

After its reset phases, ``reset_host`` stops the background traffic and runs
the cases of the interface description (Where requests meet) that concern
the strobe, the head stream, the setpoint and the engine registers. Each case
is judged at the ports and registers.

In these cases heads 0 to 2 move as well. With the identity Jacobian of the
directed runs, unit weights and pivots of exactly 1.0, each d_pose_k equals
dy_k for k < 6. An accepted sample therefore moves pose_k by 16 times the
step of the latched count of axis k since the last accepted sample. The
testbench extends the count of every axis by the receivers' rule, copies the
counts and seen bits at each strobe rise, and derives from them the pose,
the references and valid bits, the force command sat24(rnd12(D e)) and the
controller state x_j = sat25(rnd12(sum of B_jk e_k)). B is loaded with random
values from -3,000 to 3,000 for this, and A and C stay 0. Pose x and y stay
within 1,000 counts of where a session started, so that no head's map node
or fraction changes. A session writes the pose back with the servo off,
enables the servo and starts a first sample.

Every case ends, once ``STATUS.BUSY`` is 0, with reads of ``CTRL``,
``STATUS``, ``STICKY``, ``SAMPLES``, ``DROPS``, ``IGNORED`` and ``HEADS``
against the testbench's values. Most cases also present one read of
``POSE``, ``SETPOINT``, ``FORCE`` or ``STATE`` at most 400 cycles after the
rise, while the engine is busy. That read must end after the sample's force
command and return the value after the sample's update.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Expected outcome
   * - A first sample right after the servo traffic's last command, with
       ``PIVOT_MIN`` at 1.0 written while it runs, then a sample that drops
     - ``force_cmd`` keeps the last command through the first sample, every
       ``FORCE`` register reads 0 after it, and the dropped sample sends a
       zero command
   * - A busy strobe 100 cycles into a first sample, after heads 0 to 2
       moved and the other heads stayed silent
     - ``HEADS`` keeps the seen and valid bits of the first rise
       (0x00FFFFFF), ``IGNORED`` and ``STICKY.STROBE_BUSY`` count the
       strobe, and the next sample takes its dy from the counts of the
       first rise
   * - A setpoint transferred at the rise, and at one and at two edges after
       it
     - the sample uses the setpoint held at the rise, also in ``SETPOINT``
       read while busy, and the next sample uses the later one
   * - A setpoint transferred while the sample runs
     - the running sample keeps its setpoint, and the next one takes the new
       one
   * - A word of head 0 at the edge of the rise
     - the latched count includes it
   * - A word of head 7 at the edge of the rise, head 7 silent otherwise
     - ``HEADS`` shows head 7 seen
   * - Six words of head 0 in consecutive cycles, out to 0.9 of a turn of
       both phases and back across the 2^32 wrap
     - each word extends the count that the word before it left, and the
       pose moves by +512 and -704 counts
   * - ``PIVOT_MIN`` at 1.0, then ``DROP_LIMIT`` at 1, each written while a
       sample runs
     - each acts from the next sample on: one sample accepted, one dropped
       and sent again, one dropped at the limit with a zero command, then
       ``STATUS`` 0x5, ``CTRL`` 0 and ``STICKY`` 0xA
   * - ``CTRL.ENABLE`` cleared and set again while the engine is busy
     - the running sample sends its command, the next started sample is a
       first sample, and ``SAMPLES`` counts only the others
   * - ``CTRL.ENABLE`` cleared and set again while a first sample runs, with
       ``STATUS.BUSY`` read as 1 after both writes
     - the next started sample is a first sample as well, so it sends no
       command and ``SAMPLES`` does not count it
   * - ``CTRL.ENABLE`` cleared while busy, then a busy strobe and a
       coefficient write, with ``STATUS.BUSY`` read as 1 before and after
       the write
     - the strobe counts in ``IGNORED`` and ``STICKY.STROBE_BUSY``, and the
       write ends with ``reg_err`` and leaves the word
   * - A strobe with the servo off and idle, then a session in which heads 6
       and 7 are silent
     - nothing starts or counts, and the first sample sees heads 0 to 5 only
   * - Ten samples, each with a read of ``STATUS`` around the rise, of
       ``IGNORED`` or ``STICKY`` around a busy strobe 60 cycles later, and of
       ``SAMPLES`` around the acceptance, registered one clk_core cycle later
       in each sample
     - each read returns the value from before or after the update, and
       each register shows both over the ten samples
   * - Eight writes of the node of head 0, 1 or 2 with the largest bilinear
       weight, presented from 14 to 7 cycles before the interpolator reads
       it, and one sample after them
     - the force command and the pose of the next sample match the result
       with the old or the new word, and both occur
   * - A map write timed to reach its macro in the cycle in which the
       interpolator reads the plate, with a host reset that reaches clk_core
       in that cycle, on plates 0 to 2
     - a read of another word of the macro at the release returns its data,
       and the written word reads old or new then and after the sample
   * - ``CTRL.ENABLE`` written to 1 around the drop-limit fault, 12 times
     - ``CTRL.ENABLE`` 0 and ``STATUS`` 0x5 after every write
   * - A write of 1 to ``STICKY.DROP_LIMIT`` that lands in the fault's
       cycle, and one that lands one cycle later
     - the first leaves the bit set, because the event wins, and the second
       clears it
   * - A ``STATE`` read while a first sample runs after an accepted sample
     - 0, because the first sample clears x

Whether a write to ``CTRL`` lands before, in or after the cycle of the fault
is not visible at the ports. The testbench therefore picks the clk_core edge
of each rise so that the clk_host edge that registers the write falls at a
chosen time after the rise, within about 1 ns, and halves the time between
the last write taken without ``reg_err`` and the first one refused. A write
registered one clk_core period later lands one cycle later, so once the two
are less than a period apart, the last write taken met the fault's cycle.
The run fails if the 12 writes do not get there. With seed 1 the write
registered 3,151.16 ns after the rise met the fault's cycle, and one at
3,152.02 ns was refused. Seeds 2 and 3 ended within 2.5 ns as well.

The same search places the ``STICKY`` writes. Every write registered after
the first refused time less one clk_core period, and no later than the last
taken time, lands in the fault's cycle. Every write registered from the
first refused time to one period after the last taken time lands one cycle
later. The testbench aims each ``STICKY`` write at the middle of its window
and fails the run if the write is registered outside it. The check assumes
that the drop limit sets ``STICKY.DROP_LIMIT`` in the cycle in which it sets
``STATUS.FAULT``, and that a write to ``STICKY`` takes as long as one to
``CTRL``. The ports show neither.

The status reads, the node writes and the waiting writes are timed from the
rise. A read or write is registered at the first clk_host edge after its
target time, and the sweep moves the target by one clk_core period from one
sample to the next. Each sweep must see both outcomes, or the run fails,
because a sweep that misses the update checks nothing. The node writes and
the waiting writes are timed for the interpolator's schedule with three
lanes, which reads the first nodes of head h 964 + 15 h cycles after the
rise of a normal sample. For a node write the testbench computes the
correction of the next sample with the old and with the new word, by the
interpolation rule of the specification. The force command must match one
of the two results, and the pose, read once the engine is idle, must match
the same one.

Each new check was seen to fail once on a bad input: a copy of the RTL with
one change, the RTL of an earlier release, or a testbench whose expectation
was made wrong. Each row is one run with seed 1 (``reset_host`` unless
stated):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - First failure
   * - the clear of x, C x and the held command one edge after ``busy``
       falls (the RTL of release 1.0)
     - a ``STATE_10`` read presented 9 cycles after the rise of a first
       sample returns 0x00A11966, the x_10 of the sample before
   * - ``force_cmd`` cleared with the held command at the end of a first
       sample (the RTL of release 1.1; ``review`` fails too)
     - the ``force_cmd`` monitor, 273 cycles after the rise of the case
       "first sample after a command"
   * - the end of a first sample drops the request for another first sample
       (the RTL of release 1.1, with the ``force_cmd`` monitor only
       reporting)
     - an unexpected force command 464 cycles after the rise of the sample
       after the enable was set again in a first sample
   * - the servo enable, ``busy`` and the engine's SRAM requests cleared by
       the asynchronous core reset (the RTL of release 1.1, ``reset_core``)
     - the unused coefficient word reads the refused value after a core
       reset 45.37 ns after the request (51.14 ns and 47.40 ns with seeds 2
       and 3)
   * - ``latch_hold`` never set (the mutant of the ``IDLE`` case item)
     - ``HEADS`` after the busy strobe in a first sample reads 0x00003F07
   * - the setpoint sample register loads one or two edges late
     - the force command of the sample with a setpoint at the rise + 1
   * - a setpoint transfer also loads the running sample's setpoint
     - the force command of the sample with a setpoint at the rise + 1
   * - a head word at the edge of the rise dropped
     - the force command of the sample with a word of head 0 at the rise
   * - no forwarding between consecutive words of one head
     - the sample after the six consecutive words is dropped, and a zero
       command comes instead of the expected one
   * - reads of engine registers that do not wait for the engine, from the
       start of the sequence cases (the background reads of the earlier
       phases catch it sooner)
     - the first read while busy returns 0x000120D9 instead of the
       setpoint
   * - ``PIVOT_MIN`` and ``DROP_LIMIT`` taken in every cycle
     - the force command of the sample during which ``PIVOT_MIN`` is written
   * - ``CTRL.ENABLE`` set again while busy not making a first sample
     - an unexpected force command from the next started sample
   * - a busy strobe counted only with ``CTRL.ENABLE`` at 1
     - ``STICKY`` reads 0 instead of 0x4 after the busy strobe with the
       servo disabled
   * - coefficient writes let through with ``CTRL.ENABLE`` at 0 while busy
     - the coefficient write while busy ended without ``reg_err``
   * - a ``CTRL`` write that wins over the fault in the same cycle
     - ``CTRL`` reads 1 after the write that met the fault's cycle
   * - seen bits without reset (``reset_core``)
     - ``HEADS`` after head 7 sent only during a core reset
   * - core readiness reported four cycles late (``reset_core``,
       ``reset_both``)
     - the read presented 56.5 ns after a core release ended with
       ``reg_err``
   * - a one-sample bound of 100 cycles instead of 2,900
     - a coefficient read in ``reset_host`` took 2,854 ns
   * - the seen bits assumed kept by a strobe with the servo off
     - ``HEADS`` of the first sample after it
   * - a ``STICKY`` write that wins over an event in the same cycle
     - ``STICKY`` reads 0x2 instead of 0xA after the write of 1 to
       ``STICKY.DROP_LIMIT`` in the fault's cycle
   * - a strobe history that resets to 0 (``reset_core``)
     - ``HEADS`` reads 0x00000000 after the strobe was held high across the
       release, 0x00C00080 with the strobe low (head 7 words up to the third
       edge)
   * - ``SAMPLES`` expected one above its value after the update
     - a read of ``SAMPLES`` registered 24.31 ns before the command's edge
       returned 0x25, the value after the update, where 0x24 or 0x26 was
       expected
   * - node writes judged with the old word only
     - the force command of the sample after the first node write (rise at
       clk_core edge 171731), which used the new word
   * - a map write that a host reset cut short taken as performed
     - the word of the first waiting write read 0x5DC841C2, the old word,
       where the new 0xCF3F5489 was expected

A wrong vector file
-------------------

``tests/cases/bad_force.vec`` shows that the bench catches a wrong result.
It is the first three samples of the workload with bit 0 of one expected
force word (Fz of the first command) inverted, and
``model/gen_cases.py`` writes it with the other vector files. The run
``vectors`` replays the file that ``+vectors`` names, and it must end with
``BENCH FAIL`` and the force mismatch::

   VECTORS=tests/cases/bad_force.vec tb/run_bench.sh vectors

The expected result is this line. The command that ``dalby_spc`` sent, which
is the model's, comes first and the altered expectation second::

   BENCH FAIL vectors: force command fffefd ffff52 00000e 000066 00006c fffff9,
   expected fffefd ffff52 00000f 000066 00006c fffff9 (tests/cases/bad_force.vec
   line 560, ...)

The file is not one of the seven runs of sign-off.

Run time
--------

The seven runs must take less than 40 seconds together, because gate-level
simulation and mutation testing repeat them. The testbench itself costs
little. It reads one vector line per command and formats text only for
progress lines and failures. Nearly all of the time goes to simulating the
RTL, so the runs are kept to what adds coverage. The workload has 30 started
samples, the register run checks the memories at walking-one and
walking-zero addresses instead of at every word, and the directed reset runs
read the storage back once, at their end.

In route-14's sign-off bench run, beside the kit's DRC decks on the same
machine, the seven runs took 18.1 s together by Verilator's wall-clock
figures. ``reset_host`` took 3.1 s of that for its 80 sample sequence cases,
and the vector run 8.7 s.

Vector format
-------------

A vector file (``tests/cases/NAME.vec``) is plain text with one command per
line. Fields are separated by single spaces and numbers are hexadecimal
without ``0x`` unless stated. Lines that start with ``#`` are comments. The
commands run in order, each one blocking until it is done, while the head
stream and the force monitor run in the background.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``hw ADDR DATA``
     - host write, expect ``reg_err`` = 0
   * - ``hwe ADDR DATA``
     - host write, expect ``reg_err`` = 1
   * - ``hr ADDR DATA``
     - host read, expect ``reg_err`` = 0 and ``reg_rdata`` = DATA
   * - ``hrm ADDR DATA MASK``
     - host read, expect ``reg_err`` = 0 and (``reg_rdata`` & MASK) = DATA
   * - ``hre ADDR``
     - host read, expect ``reg_err`` = 1
   * - ``heads MASK A0 B0 ... A7 B7``
     - the heads in MASK send words, round-robin at one word a cycle, until
       the next strobe, and head h carries Ah and Bh in its last word
   * - ``sp P0 P1 P2 P3 P4 P5``
     - transfer one setpoint on ``sp_valid`` and ``sp_ready``
   * - ``strobe``
     - wait until every head in MASK has sent its target, then raise
       ``servo_strobe`` for 8 clk_core cycles
   * - ``force F0 F1 F2 F3 F4 F5``
     - expect the next force command (six 24-bit words), written right after
       the strobe that causes it
   * - ``wait N``
     - wait N (decimal) clk_core cycles
   * - ``end``
     - every expected force command must have arrived, and no other

A head moves from its previous word to its target in one to six words, so
the head receivers see intermediate counts. Between two targets a head's
count moves by less than 2^31.

The model keeps to these timing rules, so that its results do not depend on
the engine's exact cycle counts. Strobes that start a sample are at least
2,900 cycles apart. A strobe meant to hit a busy engine comes 100 to 300
cycles after a started one. Pose and coefficient writes that must be refused
come within 100 cycles after a started strobe. Reads of ``POSE``, ``STATE``,
``FORCE`` and ``SETPOINT`` come at least 2,200 cycles after a strobe.

A strobe counts as the start of a sample, for the latency, when no other
strobe rise came in the 2,000 cycles before it.

Figures
-------

The workload run prints ``FIGURE latency_cycles N`` before ``BENCH PASS``,
with N the worst latency of the run. Sign-off reads it as
``bench_latency_cycles``, whose bound is 480. Every run ends with a summary
line that gives the number of force commands, register accesses, head words
and resets, and the worst latency.

Mutation testing
----------------

The sign-off command's mutation check runs in CI. The figures below come
from route-14's sign-off run. It caught all 30 mutants drawn over all
modules, with two more replaced as proved equivalent, and 19 of 20 in
control logic, with one more proved equivalent. The bars are 85% and 70%.
The same run measured 96.7% line and 94.4% branch coverage.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``solve_live`` stuck at 1 in ``ne_issuing`` of ``solve_seq``
     - survives, changes no port or register in any run, equivalence not
       proved (see below)
   * - the ``IDLE`` case item inverted in the logic of ``latch_hold`` of
       ``solve_seq`` (line 418)
     - caught by ``reset_host`` since the sample sequence cases (see below)

Before that run, the same check on the previous testbench caught 30 of 30
mutants over all modules and 18 of 20 in control logic, and both mutants in
the table survived.

The latch_hold mutant
~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the match of the ``IDLE`` case item in the logic of
``latch_hold`` only. In the ``IDLE`` phase the item no longer matches, so
the set at the sample start (``latch_hold <= 1``, which needs ``start`` and
so the ``IDLE`` phase) never acts, and in every other phase the item's body
changes nothing. ``latch_hold`` therefore stays at its reset value 0, and the
head receivers latch their counts and seen bits at every strobe rise.

``latch_hold`` holds the latched values from the start of a sample to solve
cycle 40, after the measurement loads. In a normal sample that window ends
44 cycles after the rise, so only a busy strobe 32 to 41 cycles after the
rise meets it. In a first sample it also covers the handover and
interpolation set-up, about 270 cycles. No run had a busy strobe in either
window, since the review vectors bring theirs after normal samples, 100 to
300 cycles after the rise. By the specification (Sample sequence), a strobe rise that
the busy engine ignores must not change the counts, corrections and seen
bits of the running sample, and ``HEADS`` reports the seen bits of the rise
that started it.

The first sample sequence case therefore brings a busy strobe 101 cycles
into a first sample, after heads 0 to 2 moved and heads 3 to 7 sent nothing.
``HEADS`` must read 0x00FFFFFF. With the mutant the references, valid bits
and seen bits come from the busy rise, and ``HEADS`` reads 0x00003F07. The
sample after it would also send another force command, because its dy
starts from the counts of the busy rise. Three builds were run:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_host``, seed 1
   * - the design
     - passes
   * - a copy with ``latch_hold`` never set
     - ``HEADS`` read 0x00003F07, expected 0x00FFFFFF, at clk_core cycle
       100185
   * - the sign-off's own mutated netlist with mutant 92
     - the same failure at the same cycle

The ne_issuing survivor
~~~~~~~~~~~~~~~~~~~~~~~

Without ``solve_live``, ``ne_issuing`` is true from solve cycle 5 whenever
``op_window`` is below 17. The window counters advance only in the ``SOLVE``
phase, so the mutant acts only in a first sample, up to solve cycle 40, and
in the idle cycle after it. In that time the lanes receive the
normal-equation operations of windows 0 to 2. These are the products w dy,
written to register-file words 38 and 45, and sums into accumulators 0 to 8
that are never written back. A sum acts on a target or a check only at its
write-back, and the products have neither, so no pose, reference, force,
status or sticky bit changes. The next normal sample writes words 38 and 45
(at solve cycles 17 and 29) before it reads them, and it clears every
accumulator before it adds to it.

You can see this in simulation. Both RTLs, with and without the mutant, were
run with a copy of the testbench that adds a trace of every change at the
output ports and of every register-port response. The trace stays out of
``tb/dalby_spc_tb.sv`` because a sign-off bench must not write files. The
bench's own checks passed in every run with the mutant.

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - Lane operations added by the mutant
     - Port and register trace
   * - workload, registers, vectors with ``tracking.vec``
     - 1
     - 59 in each run
     - identical
   * - review
     - 1 to 5
     - 177 in each run
     - identical
   * - reset_core, reset_host, reset_both
     - 1 to 5
     - 59 to 413 in each run
     - identical

The 23 runs hold 88 first samples (59 added operations each with three
lanes), 507 force commands and 50,182 register-port responses, and no force
command, register value, ``sp_ready`` change or cycle count differs.

A proof of equivalence was tried with yosys and SymbiYosys. The miter holds
two copies of ``solve_engine`` on shared inputs. ``state_bank`` and
``force_out`` are cut out, so their outputs become shared inputs and their
inputs are compared with every other output. Each clock gate is modelled as
a flip-flop enable, and every register starts at zero. The same miter with
``solve_live`` stuck at 1 in ``ne_reading`` instead, which reads the
coefficient macro in every phase, fails at once, so the miter does find an
observable mutant::

   SBY 15:55:33 [neg_bmc] summary: engine_0 (smtbmc yices) returned FAIL
   SBY 15:55:33 [neg_bmc] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_9795 at  step 2

No engine proved the survivor equivalent:

.. list-table::
   :header-rows: 1

   * - Engine
     - Setting
     - Result
   * - smtbmc with yices, bounded
     - 40 cycles
     - no difference, but 40 cycles do not reach a normal sample after a
       first sample
   * - smtbmc with yices, induction
     - depth 40
     - no verdict after 42 minutes
   * - abc pdr
     - none
     - no verdict after 47 minutes (frame 73)
   * - abc scorr, then pdr
     - none
     - no verdict after 90 minutes (frame 127), time-out
   * - smtbmc with yices, induction with 290 invariants
     - depth 9
     - fails from a state that cannot be reached
   * - smtbmc with yices, induction with an earlier, weaker set of
       invariants
     - depth 12
     - no verdict after 90 minutes

The invariants state that both copies agree in every register apart from
the window counters, the lane operations and pipelines, the accumulators and
words 38 and 45. These may differ only between a first sample and the
accumulator clears of the next normal sample, and only in the way that the
mutant causes. The induction at depth 9 ends like this::

   SBY 21:21:39 [proof5_k9] engine_0.induction: ##   0:33:14  Status: failed
   SBY 21:21:39 [proof5_k9] engine_0.induction: Status returned by engine for induction: FAIL

Its counterexample starts in a first sample while operations of an earlier
sample are still in the lane pipeline, which the handover phases make
impossible. Ruling it out needs invariants on the pipeline timing across
those phases, or a depth of about 12, which did not finish. The proof runs
used the RTL from before the change to strobe acceptance, which does not
touch ``ne_issuing``, ``solve_live`` or the lanes. The simulations were
repeated on the current RTL.

No stated rule was found that the mutant breaks. The specification's
"First sample" section lists what a first sample does and that it sends no
command, and the mutant changes none of those results. The unmutated
design also uses the lanes in a first sample (it loads weights and dy into
register-file words 0 to 31), so a rule of no lane operation in a first
sample would be taken from the RTL and not from a document. A white-box
check cannot serve either: the sign-off bench must not reach inside the
design (the design check counts such places), and the mutant runs simulate
a flat netlist in which ``ne_issuing`` and ``solve_live`` no longer exist.

The mutant therefore stays a survivor. It changes nothing at the ports or in
the registers, so the specification offers no check that can catch it, and
its equivalence is not proved.

Netlist simulations
-------------------

Two short Icarus runs check the routed netlist where the testbench does
not reach. Both read the kit's cell and SRAM models with ``-DFUNCTIONAL``
from the PDK and copy the cell models into the build folder, where every
flip-flop output gets a delay of 100 ps. Without that delay Icarus loses bits
behind the clock tree, because the models have no other delays. Shift hold
timing is therefore left to static timing. A physical-only cell without a
model gets an empty stub only if none of its instances is connected.

``make scan-shift`` runs ``scripts/scan_shift.sh`` on ``6_final.v`` and the
chain order that the stitch writes (``scan_chains.txt``). Both clocks run at
40 ns with ``test_mode`` and ``scan_en`` at 1. Each chain takes its own
stretch of a pseudo-random sequence for twice the longest chain plus 64
cycles. A chain passes only if ``scan_out`` repeats its sequence after
exactly the chain's length, every unloaded bit is right, and every
flip-flop holds the right bit after each of the last 32 edges. The script
also checks the chain file against the netlist: nine chains, the right
domain for each, and every scan flip-flop on exactly one chain.

``make four-state`` runs ``scripts/four_state.sh``. Every flip-flop starts
unknown, both clocks run at their functional periods, and both resets are
held for 10 clk_host cycles and released. Forty clk_host cycles later the
host reads ``ID`` as the first access. ``force_valid``, ``sp_ready``,
``force_cmd``, ``reg_ack``, ``reg_err`` and every ``scan_out`` bit must be
known in every cycle after the release, and ``reg_rdata`` whenever
``reg_ack`` is high.

``make simulation-tests`` shows each run failing on a bad input. The scan
self-test ties the scan data input of ``u_host_if.pin_wdata[25]`` to 0 with
``tests/cases/bad_scan_cut_host_chain.sed``, and the clk_host chain must
fail while the other eight pass. The four-state self-test never asserts
``rst_host_n`` (``tests/cases/bad_four_state_no_host_reset.args``), and
``reg_ack`` must be unknown.

The four-state run is idle apart from the one read. It sends no strobe,
sample or SRAM traffic and does not exercise each reset alone, which the
testbench's reset runs cover on the RTL.

Reset paths
-----------

Zero-delay simulation cannot show an asynchronous core reset that changes a
net between two clock edges. ``make reset-paths`` runs
``scripts/reset_paths.tcl`` on the routed block in functional mode (CI runs
it on the placed block). It follows the fan-in of the ``D`` pin of every
SRAM wrapper's enable, address and write-data register, and of the state,
acknowledge and error registers of the host access in ``csr``, back to the
registers where those paths start. It fails if any start register has the
core reset synchronizer or ``rst_core_n`` in the fan-in of its ``RESET_B``
pin. The check must also fail with ``tests/cases/bad_reset_targets.env``,
which adds the register port's read data, whose counters the asynchronous
reset clears. The sign-off command does not judge reset-domain crossings,
so this check stands in for it.

The check reads one cycle of logic. The registers that the synchronous
reset clears (see Resets in the specification) still take their next value
from logic that the asynchronous reset clears, so a reset close to an edge
can leave one of them metastable for that cycle. It then has a full cycle
to settle before an SRAM input register samples it. No check covers that
settling.
