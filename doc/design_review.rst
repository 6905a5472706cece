Design review
=============

The plan was reviewed against the hand-off sheet before design work. Each
row gives a failing case that the review worked through, its severity, the
fix or the reason for none, and the test or run that covers it. Runs named
``workload``, ``registers``, ``review``, ``reset_core``, ``reset_host``,
``reset_both`` and ``tracking`` (the vectors run on ``tracking.vec``) are
the top-level testbench's runs (see the verification page), and place-2 is a run of the flow (see the run records).
The status column says whether that test or run has passed on the design as
it stands.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At the start of the normal equations the live words (16 dy, 8
       weights, 12 states, 6 C x, a Jacobian row with its products) exceed
       a 48-word operand file, and 16 dy loads through one port need 16
       cycles, not 12.
     - high
     - A separate state bank holds pose, references, setpoint, x and C x.
       The load phase is budgeted at 20 cycles.
     - live-word table of the reference model; ``workload``
     - passed
   * - 2
     - At three lanes with eight accumulators each, the 27 sums of the
       normal equations do not fit (24 accumulators).
     - high
     - Accumulators per lane = ceil((27 + LANES) / LANES).
     - trial synthesis at the chosen LANES in the run table; latency figure
       of ``workload``
     - passed
   * - 3
     - Cutting a computed 25-bit factor to 18 bits gives a fixed gain error
       that the accumulated pose carries in proportion to travel.
     - medium
     - Products of two computed values take two passes (high 18 bits, then
       the low 7). b is formed as h times (w dy).
     - solve error of the reference model against double precision;
       ``workload`` bit-exact against the model
     - passed
   * - 4
     - Reloading A, B, C and D takes about 55 us, so at least two samples
       would run with a mix of old and new matrices.
     - medium
     - Coefficient writes end with reg_err unless the servo is off.
     - ``registers``, ``review`` (write while enabled, read-back unchanged)
     - passed
   * - 5
     - A head that was silent resumes with a two-sample dy, and a dropped
       sample loses the motion latched in it.
     - high
     - References move only at accepted samples. Silent heads lose their
       valid bit (see row 12). A saturated active dy drops the sample.
     - ``review`` (silent head, dropped sample and recovery)
     - passed
   * - 6
     - The first sample after a reset starts from zero references, so every
       dy saturates and the command goes to full scale.
     - high
     - The first sample after a reset or an enable only loads references
       and sends no command.
     - ``review`` (first strobe after enable); ``reset_core``
     - passed
   * - 7
     - A host reset of 8 cycles during a queued SRAM write, then a read, is
       completed by the old access's acknowledge with stale data.
     - high
     - The clk_core half copies the access on acceptance, is reset by
       rst_host_n through its own synchronizer and drops a queued access.
       The minimum reset is 10 clk_host cycles.
     - ``reset_host`` (reset while an access waits for a busy SRAM, then a
       read in the first cycle after the reset)
     - passed
   * - 8
     - An asynchronous core reset near an SRAM clock edge drops A_MEN and
       A_WEN inside their hold window while the address has already
       cleared, so a stray word is written.
     - medium
     - SRAM enables are cleared by a reset whose assertion is synchronized
       too. Address, data, read-data and error hold registers have no reset.
     - ``reset_core`` (core reset at each cycle offset of a map write, then
       read-back of the neighbouring words)
     - passed; the four-state simulation of route-1 failed on scan_out
       only (chains ended on flip-flops without reset), with every reset
       released from an unknown start
   * - 9
     - A 60 um plate channel is 66% full with the pair's registers, delay
       cells and ties before any clock buffer, and the platform's 40 um
       halo leaves no row at all.
     - high
     - 90 um channels, A_BM tied high, one write-data register per plate,
       SRAM clocks about 0.4 ns early, halos set by the floorplan script.
     - placement run: channel check of the floorplan script; zero
       global-route overflow at the channel mouths
     - channel check passed; no global-route overflow in route-1, which
       routed with no router marker; SRAM clocks 0.26 to 0.40 ns ahead
       after the tree (route-1)
   * - 10
     - A ceiling of 62,000 cells lets the size check pass up to 93,000, and
       the latency figure comes from one run only.
     - low
     - The ceiling stays at twice the estimate. The planned size is held by
       the cell count at the first synthesis and the LANES rule. Every run
       asserts the latency bound on every sample.
     - cell count in the run table; latency assertion in every run
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 11
     - The stage moves 0.25 d_pose LSB per sample under eight equal heads.
       Each solution rounds to 0 while every reference loads its new count,
       so the pose never moves. The pose error grows without bound.
     - high
     - References are advanced by the Jacobian row times the rounded
       d_pose, with 8 fraction bits, so the remainder comes back in the next
       dy.
     - ``tracking`` (slow constant-velocity move over 220 samples);
       reference model drift figure
     - passed
   * - 12
     - Head 3 misses one interval. Its old count becomes its reference, and
       when it resumes it reports two samples of motion, which the solve
       spreads into the pose for good.
     - high
     - A head that was not seen loses its valid bit. It is loaded at the
       next accepted sample in which it was seen, with weight 0 in that
       sample.
     - ``review`` (silent head)
     - passed
   * - 13
     - A pivot that fails at a seam fails again at every later sample,
       because the weights come from the held pose. The stage is driven by
       a constant force with only a sticky bit set.
     - high
     - After DROP_LIMIT consecutive drops the command is zero, the servo is
       disabled and FAULT is set. Enabling again needs a pose write.
     - ``review`` (drop limit), ``registers`` (enable while FAULT)
     - passed
   * - 14
     - The first references take a correction computed at an old pose, so
       the next sample reads the map difference as motion.
     - high
     - The first sample computes weights and corrections at the current
       pose before it loads the references.
     - ``review`` (first strobe after enable at a pose with a non-zero
       correction)
     - passed
   * - 15
     - An asynchronous core reset clears the logic that feeds the SRAM
       input registers just before an edge, so the enables can capture a 1
       while the address is half cleared. A host reset can also damage the
       address that the clk_core half copies.
     - medium
     - Every clk_core register that feeds an SRAM input register is reset
       synchronously from the synchronizer that clears the enables. The
       host-side address, data and direction registers have no reset.
     - ``reset_core``, ``reset_host``; four-state simulation after reset
     - passed; four-state simulation not run
   * - 16
     - Clearing ENABLE 100 cycles after a strobe lets the host write a new
       pose and coefficients while the sample still runs, so the sample
       mixes old and new values.
     - medium
     - The servo is off only when ENABLE is 0 and the engine is idle
       (STATUS.IDLE). Pose and coefficient writes end with reg_err until
       then.
     - ``review`` (disable, pose write refused, then accepted once idle)
     - passed

Sign-off findings
-----------------

These rows do not come from a review of the plan. Row 18 comes from a
simulation of the interface rules on the RTL, the others from reading the
sign-off and the records of run route-3; rows 44 and 45 from reading the
hand-off views against the sign-off command's notes on the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 17
     - The reset synchronizer drives the SRAM control registers of nine
       macros from one flop. Its output (u_core_sync_reset.q) also clears
       the state, port_ack and port_ready of u_csr, and reaches the four
       plate pairs in the corners, u_coef at the north edge and u_csr in the
       centre. In route-3 setup fails at the slow corner by 0.99 ns, worst
       on the path to u_coef.read_enable (33 endpoints, TNS -5.8 ns).
     - high
     - Seven registers in the top (map0_srst_n to map3_srst_n,
       coef_srst_n, csr_srst_n and engine_srst_n) copy the synchronized
       reset at the same edge, one for each plate pair, one for u_coef, one
       for u_csr and one for the engine's SRAM requests, so that each can be
       placed beside its users. Everything that the synchronous reset clears
       (Resets in the specification) still clears in the same cycle. The synchronous reset acts one clk_core
       cycle later, well inside the minimum reset of 24.2 clk_core cycles.
     - ``reset_core``, ``reset_host``, ``reset_both``; four-state
       simulation of the synthesized netlist; setup at the slow corner of
       the next routed run
     - reset runs passed; setup at the slow corner passes in run route-5
       (the path to u_coef.read_enable no longer fails)
   * - 18
     - A setpoint transferred at either of the two clk_core edges after a
       strobe rise is used by the sample that the rise starts, although the
       specification uses the last setpoint accepted at or before the rise
       edge. sp_sample is loaded from sp_hold when the engine starts, three
       edges after the rise, and sp_hold takes every transfer at once.
     - medium
     - The head receivers pass the rise to the solve sequencer before it is
       registered (strobe_edge). The sequencer accepts the rise in the cycle
       after the rise edge when the servo is enabled and the engine is not
       busy. At the next edge sp_sample loads from sp_hold and busy is set,
       while a setpoint accepted at that same edge enters sp_hold and is
       held for the next sample. The sample starts two edges later as
       before, and the latency is unchanged. A rise while busy or with the
       servo disabled does not load sp_sample. CTRL.ENABLE, PIVOT_MIN and
       DROP_LIMIT are now taken with the acceptance, one edge after the rise
       edge instead of three. An enable cleared after the rise edge
       therefore no longer stops the sample, and a rise is ignored when the
       engine is busy at the rise edge. No register is added.
     - ``reset_core``, ``reset_host``, ``reset_both`` (transfers at the
       rise edge). Transfers at the two edges after the rise, around a
       busy strobe, and an enable cleared just after the rise edge are not
       checked yet.
     - all seven runs passed on the changed RTL; the edges after the rise
       not checked yet
   * - 19
     - The closure was done after detailed routing. Global route ended at
       +0.002 ns and the first extracted round read -3.150 ns, and the repair
       after routing did not converge: it counted antenna diodes as fanout
       loads, buffered those nets with cells that it judged without wires,
       and took 95 minutes because every SRAM net is routed again in a round.
     - high
     - Timing-driven global placement, the reset copies of row 17, antenna
       repair moved behind the last timing change, and a repair round that
       changes no net stops before rerouting.
     - runs trial-1 and route-5
     - first extraction of route-5 +0.134 ns setup, -0.109 ns hold; sign-off
       setup passes; hold -0.0006 ns at one endpoint, 2 slew and 6
       capacitance pins open
   * - 20
     - Metal1 capacitance moved from -11.7% (route-2) to +30.2% (route-3)
       against extraction, on under 1% of the wire, so the measurement did
       not determine the layer.
     - medium
     - rc_fit weights every micrometre of wire once, leaves out nets on macro
       and block pins, and gives each layer a 95% interval; a layer with an
       interval over 2.5% is reported as not determined. The technology set-
       up takes the weighted route-3 fit.
     - rc_fit on route-2, route-3 and route-5
     - Metal2 to Metal5 now move at most 2.3% between runs; Metal1 is not
       determined (+-4.6%) and stays open
   * - 21
     - Global-route slack was up to 0.861 ns off extracted slack.
     - medium
     - slack_correlation now compares the global-route database with the
       routed one before its repair, on one netlist. The difference sits on
       lane operand registers, whose long, parallel operand nets carry 56%
       coupling that the estimate misses, offset by short nets that it
       overstates. Buffering those nets before routing is the fix found; it
       is not yet in the flow.
     - slack_correlation on route-3 and route-5
     - open: 1.155 ns at most on route-5
   * - 22
     - A global-route margin of 0 rested on the repair after routing, not on
       a measured delta.
     - medium
     - Each stage margin states route-5's measured delta: -0.467 ns from the
       tree to the extracted routed block, +0.143 ns from global route to it.
     - stage_margin on route-5
     - passes by 0.535 ns
   * - 23
     - Clock-pin slew reached 244 ps at typical on register-file gated leaves
       up to 900 um wide.
     - medium
     - Register clock leaves wider than 300 um are split after the tree under
       buffers of their own (90 leaves under 275 buffers in route-5).
     - sign-off clocks check, route-5
     - passed
   * - 24
     - GPL_TIMING_DRIVEN was 0 under a note that scan flip-flops need it,
       with no run showing why.
     - low
     - Placement runs timing-driven. Trial-1 showed no error or warning from
       the placer, so the note did not hold for this flow.
     - run trial-1
     - placement +0.22 ns against -4.93 ns
   * - 25
     - The power grid had no derivation, and Metal5 straps ran only over the
       SRAMs.
     - medium
     - The specification derives the straps from the workload's current and
       the 36 mV budget (2.2 um TopMetal1 at 151.2 um a net). Metal5 stays a
       signal layer over the logic, because PDN-0179 comes from Metal5 straps
       beside the Metal1 rails, and straps on the rails cut every Metal2 and
       Metal4 track of their row.
     - run trial-3 (grid at global route), floorplan grid test
     - overflow 0 at global route; IR and DRC of the new grid not yet
       measured on a routed run
   * - 26
     - The pre-floorplan hook sized the core from the synthesized netlist, so
       any netlist change moved the frozen outline.
     - medium
     - DIE_AREA and CORE_AREA hold the frozen outline in the flow settings;
       the utilization check holds the netlist to 56% of it.
     - utilization check, route-5
     - passed, netlist at 55.76% of the frozen core
   * - 27
     - The block has about 54,900 logic cells against the hand-off estimate
       of 31,000.
     - low
     - The specification's plan is now the measured count, with the estimate
       beside it and the per-unit derivation (register file and state bank).
     - specification, Planned size
     - done; no logic added or removed
   * - 28
     - No picture showed whether placement follows the data flow. The east
       plates' capture registers sat up to 1.65 mm from their macros.
     - medium
     - flow/unit_picture.py draws placement by unit. The floorplan hook fixes
       every wrapper register and reset copy beside its macro pins, and
       check_floorplan holds each capture register within 100 um of its pin.
     - runs trial-1 and trial-2, check_floorplan
     - capture registers a median 11.1 um and at most 46.0 um from their pins
       in trial-2
   * - 29
     - Synthesis merged the even and odd map wrappers' write-data and low
       address registers, which hold equal values. One flip-flop then drove
       two macros' pins, two SRAM address pins missed their slew limit, and
       the rtl check found the registers missing (route-5).
     - medium
     - ``keep`` on the wrappers' address and data registers gives each macro
       its own (148 flip-flops more).
     - rtl and electrical checks, route-7
     - rtl passed; no SRAM pin among the slew and capacitance violators
   * - 30
     - The repair after routing left a hold miss of 0.7 ps (route-5), and a
       clock-gate enable and four nets over their limits that a resize within
       the cell's footprint cannot mend (route-7).
     - medium
     - The repair aims 0.05 ns past hold and 5% under slew and capacitance,
       may change footprints, runs up to three rounds and passes a little
       global-route overflow to the detailed router.
     - slack and electrical checks, route-7 to route-10
     - hold passed in route-8 (+0.038 ns); slew and capacitance failed on
       9 pins each, from the last round's new repeaters and the antenna
       repair after it (route-8), and passed in route-9 and route-10 after
       row 34's fix
   * - 31
     - A register-file clock leaf of 616 um kept one buffer, because the tree
       builder had hung a dummy load on it and the leaf split took only
       leaves of registers alone. Its clock pins reached 165 ps at typical
       (route-6).
     - medium
     - The split leaves dummy loads on the leaf's own net and splits the
       registers.
     - clocks check, route-8
     - passed
   * - 32
     - A ``STATE`` or ``FORCE`` read presented while a first sample runs
       returns the value from before the sample, where the specification
       gives the cleared value. The sequencer lowers busy and raises the
       clear at one edge, and the csr takes the read before the clear lands.
     - high
     - The sequencer raises the clear one cycle earlier, so that it acts at
       the edge at which busy falls.
     - ``reset_host`` (sample sequence cases)
     - passed on the RTL; no layout run has the fix yet
   * - 33
     - The SRAM clock lead of plate 0's pair was 0.248 ns after the tree
       and 0.24 ns after routing, against 0.4 ns within 0.15 ns, and one
       SRAM led by 0.572 ns after routing (slow corner, route-8; earlier
       records quoted the fast corner's 0.10 to 0.21 ns as routed figures).
       The tree nets that the SRAM clocks move to lie up to 305 um from the
       pins, and their wire delay is not counted when a net is chosen.
     - medium
     - Each SRAM tries the nearest tree nets, measures its clock pin's
       arrival with the wire on each, and keeps the one nearest 0.4 ns
       ahead. The move follows the leaf split and averages the clk_core
       registers alone, as the check does.
     - clock_skew, route-9
     - passed: 0.371 to 0.419 ns after the tree, 0.288 to 0.489 ns after
       routing
   * - 34
     - The repair after routing left nets over the slew and capacitance
       limits at sign-off (route-8: 9 pins each). Without estimated
       parasitics (EST-0027) repair_design only resized the nets that
       extraction put over a limit, the last round's new repeaters were
       read only afterwards, and the antenna repair after the last reading
       added diodes and rerouted nets that no reading saw.
     - medium
     - Each net that extraction puts over a limit is split behind a buffer.
       The antenna repair ends every round, so the next reading holds its
       diodes. Up to four rounds run, and a last reading follows.
     - slack and electrical checks, route-9
     - passed (setup +0.034 ns, hold +0.036 ns, no slew or capacitance
       violation); route-10, with repair_design in the first round only,
       clean at its third reading (setup +0.039 ns, hold +0.041 ns)
   * - 35
     - The last extracted reading of the repair came after its last
       detailed route, and extract_parasitics drops the router's patches,
       so the routed database had none (route-9: 19,374 minimum-area
       markers in the routing check).
     - high
     - The repair routes once more after its last reading.
     - routing check and DRC, route-10
     - routing check passed; DRC 0 errors
   * - 36
     - The tree builder hung a register 390 um down a trunk net that
       drives six leaf buffers, and its clock pin reached 301 ps at typical
       against 150 ps (route-9).
     - medium
     - The leaf split gives each register more than 200 um down a trunk
       net a buffer beside it (eight in route-9's placement).
     - clocks check, route-10
     - passed
   * - 37
     - The Metal1 capacitance in the RC set-up came from a fit of net
       totals that cannot separate Metal1 (1.1% of the wire) from the
       other layers. It was not determined (+-4.1% on route-10), and
       measured on the extracted network it is 10.9% below the value in
       use, because the fit loads the other layers' denser coupling on nets
       with Metal1 pins onto Metal1.
     - low
     - rc_fit measures each layer on the extracted network and keeps the
       fit as a cross-check. The set-up takes Metal1's measured value.
     - rc_fit, route-12
     - passed: Metal1 C +0.2% against 0.1223 fF/um +-0.8%, every layer
       and via within 5% (Metal4 C -4.6%)
   * - 38
     - No stage depended on the run-time platform's files, so in a kept
       build folder a changed RC set-up, track or layer-capacity script
       rebuilt nothing.
     - medium
     - Synthesis depends on the platform's settings, the floorplan on its
       track and capacity scripts, and global placement on its RC
       set-up. The platform script rewrites a file only when its text
       changes.
     - route-12
     - global placement and every later stage were redone after the RC
       change, the stages before it were not
   * - 39
     - The testbench runner's Verilator build did not finish in 30 minutes
       on two busy cores. It compiled one 30 MB file at -Os.
     - low
     - The runner splits Verilator's output and compiles at -O1.
     - ``tb/run_bench.sh registers``
     - built in 633 s on two busy cores, run passed
   * - 40
     - The repair after routing stopped with one pin 0.5 fF over its 300 fF
       limit (route-12). Its reading had sign-off's wire capacitance, but
       OpenSTA's violator count and violator list leave out so small an
       excess, and sign-off counts it.
     - medium
     - A negative worst check slack counts as a violation, and the worst
       pin of each check joins the nets to split.
     - session on route-12's routed database with its last reading; run
       route-13
     - the session counted and split ``_013124_`` and counted nothing on
       route-11's database; route-13's third round counted the pin and
       split the net, and sign-off's electrical check passed
   * - 41
     - ``force_cmd`` was also the held command, so the first sample's clear
       set it to zero without ``force_valid``.
     - medium
     - ``held_zero`` marks the held command as zero, ``force_cmd`` changes
       only at a send, and ``FORCE`` reads the held command.
     - the ``force_cmd`` monitor of every run; reset_host, review
     - fails on the RTL of release 1.1, passes since (seeds 1 to 3)
   * - 42
     - ``CTRL.ENABLE`` written 0 and then 1 during a first sample was lost,
       because the end of that sample cleared ``first_pending``.
     - medium
     - ``first_pending`` is cleared at the acceptance, where
       ``first_sample`` takes it.
     - reset_host (enable set again in a first sample)
     - fails on the RTL of release 1.1, passes since (seeds 1 to 3)
   * - 43
     - The asynchronous core reset cleared ``CTRL.ENABLE``, ``busy`` and the
       engine's SRAM requests while ``csr`` and the SRAM wrappers ran on
       until the synchronous reset, so a coefficient write refused while
       the servo was on could still be issued, and the requests changed
       SRAM inputs between clock edges.
     - high
     - The synchronous reset clears the servo enable, the fault bit,
       ``busy`` and the engine's SRAM requests, from a seventh copy
       (``engine_srst_n``) for the engine.
     - reset_core (a core reset at every clk_core cycle of a refused
       write); ``make reset-paths``; run route-14
     - the write got through on the RTL of release 1.1 and no longer does
       (seeds 1 to 3); ``make reset-paths`` finds 17 asynchronously reset
       start registers on that RTL and none on route-14
   * - 44
     - The Liberty views of release 1.2 counted the constraints'
       ``sg13g2_buf_4`` port driver into every arc: ``write_timing_model``
       takes an input's driving cell into its arcs, and ``set_drive 0``
       did not take it off. Clock tree paths were up to 0.247 ns too long
       at the slow corner and 0.066 ns at the fast one, so an SoC would
       count its drivers twice and read hold better than it is.
     - high
     - The models are written from the functional constraints read with
       ``set_driving_cell`` made a no-op (``flow/view_constraints.tcl``),
       and each mode's SDC, which keeps the drivers, from a session of its
       own.
     - ``make view-drivers``; ``make latency``; release 1.3's views of
       route-14
     - the check passes on route-14 and fails on its bad input; each
       model's maximum clock tree path equals the latest register arrival
       with no driver (3.039, 1.927, 1.314 ns for clk_core)
   * - 45
     - The hand-off LEF had no antenna data, so an SoC's
       ``check_antennas`` saw no gate behind the block's inputs and passed
       any wire into them.
     - medium
     - ``flow/lef_antenna.py`` adds each signal pin's gate, diffusion and
       partial metal areas from the routed database.
     - ``make lef-antenna`` (probe top); release 1.3's views of route-14
     - the probe's 3,500 um wire into ``clk_host`` is flagged with the data
       (ratio 965 against 200) and passed without it
