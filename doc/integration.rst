Integration notes
=================

``dalby_spc`` is one flat hard block of 2,207.36 x 1,581.14 um with nine SRAM
macros inside, and the SoC carries one instance. It has two clocks, two
resets, one 1.2 V supply and the test controls for full scan. This page
gives what you must provide around it and what the hand-off views contain.
The behaviour at the ports and registers is in the Dalby-SPC interface
description. Figures come from run route-14 unless a row says otherwise.

Pins
----

Signal pins are 0.3 x 1.0 um shapes at the die edge, on Metal2 on the
north and south edges and on Metal3 on the west and east edges. Each group
sits on every fourth routing track, in name order (``lsort -dictionary``)
from its lower or left end. The floorplan script places and fixes them, so
every run has the same pins. Coordinates are pin centres in the block's
frame, with the origin at its lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - From
     - To
     - Pitch
     - Order, from the lower or left end
     - Neighbour
   * - west
     - Metal3
     - 68
     - y 733.74
     - y 846.30
     - 1.68 um
     - head_data[0] to [63], head_tag[0] to [2], head_valid
     - encoder head receiver, abutting the block
   * - north
     - Metal2
     - 195
     - x 474.72
     - x 847.20
     - 1.92 um
     - servo_strobe, sp_pose[0] to [191], sp_ready, sp_valid
     - trajectory generator and servo timer
   * - east
     - Metal3
     - 145
     - y 669.06
     - y 910.98
     - 1.68 um
     - force_cmd[0] to [143], force_valid
     - commutation block, across the die
   * - south
     - Metal2
     - 108
     - x 1,000.80
     - x 1,206.24
     - 1.92 um
     - clk_core, clk_host, reg_ack, reg_addr, reg_err, reg_rdata, reg_req,
       reg_wdata, reg_we, rst_core_n, rst_host_n, scan_en, scan_in[0] to
       [8], scan_out[0] to [8], test_mode
     - host bus bridge, clock and reset generation, test controller

The north group lies between the north-west macro pair and the
coefficient macro. The west, east and south groups are centred between the
macro stacks of their edge. The clocks are the two westmost south pins, at
x = 1,000.80 um (clk_core) and 1,002.72 um (clk_host).

Timing budgets
--------------

Every budget counts from the mean clock arrival at the block's registers
(see Clock latency below). An input budget is the time after that edge by
which your side must have the data at the pin. An output budget is the
time that your side needs after the pin before its own clock edge.
Sign-off times the block with these budgets, so your side of each path must
fit in them.

.. list-table:: Functional mode (``func``), clk_core 8.620 ns, clk_host 20.833 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min to max
     - Output delay, min to max
   * - head_valid, head_tag, head_data
     - clk_core
     - 0 to 3.0 ns
     -
   * - servo_strobe, sp_valid, sp_pose
     - clk_core
     - 0 to 3.9 ns
     -
   * - sp_ready
     - clk_core
     -
     - 0 to 3.9 ns
   * - force_valid, force_cmd
     - clk_core
     -
     - 0 to 4.7 ns
   * - reg_req, reg_we, reg_addr, reg_wdata
     - clk_host
     - 0 to 9.4 ns
     -
   * - reg_ack, reg_err, reg_rdata
     - clk_host
     -
     - 0 to 9.4 ns
   * - scan_in[7:0], scan_out[7:0]
     - clk_core
     - 0 to 4.31 ns
     - 0 to 4.31 ns
   * - scan_in[8], scan_out[8]
     - clk_host
     - 0 to 10.42 ns
     - 0 to 10.42 ns
   * - rst_core_n, rst_host_n
     - own domain
     - 0, then at most 8.62 ns to the synchronizers
     -
   * - test_mode, scan_en
     -
     - held at 0
     -

.. list-table:: Scan shift (``shift``), both clocks 40 ns
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min to max
     - Output delay, min to max
   * - every data input and output, scan ports included
     - its functional clock, scan_in[8] and scan_out[8] on clk_host
     - 0 to 20 ns
     - 0 to 20 ns
   * - rst_core_n, rst_host_n
     - own domain
     - 0, then at most 8.62 ns to every flip-flop of the domain
     -
   * - test_mode, scan_en
     -
     - held at 1
     -

In both modes every input is timed as driven by an ``sg13g2_buf_4`` and
every output with a 10 fF load. Setup uncertainty is 0.26 ns on clk_core
and 0.5 ns on clk_host, hold uncertainty 50 ps on both, and cell and net
delays carry a 5% on-chip variation derate. Hold (minimum delay 0 ns) is
checked at every port. The two clocks are asynchronous, and the block
synchronizes every signal between them, so you need no timing between
them. In route-14 the clk_core registers on port paths lay within 0.278 ns
of the register mean of the table below at the slow corner.

Clock latency
-------------

Balance your tree so that the registers on your side of each interface see
the clock together with the mean register arrival of the block. That
arrival, measured from the clock pin, is the latency that you must allow
for at the block's pin. The table gives it from run route-14, as ``make
latency`` measures it: the routed database with the views' SPEF of each
corner, which carry sign-off's RC scaling, timed one corner to a session,
without the derate and with no driver on the clock pins. It starts at an
ideal edge on the pin, as the Liberty views do, so your clock driver's
delay and the slew of your edge at the pin come on top. Sign-off times the
pins driven by an ``sg13g2_buf_4``, which adds to every arrival 0.23 to
0.25 ns on clk_core and 0.12 ns on clk_host at the slow corner, 0.12 to
0.13 ns and 0.07 ns at typical, and 0.06 to 0.07 ns and 0.04 ns at the
fast corner. The SRAM clock pins are left out, because their clock is
placed 0.34 to 0.53 ns ahead of the register mean at the slow corner by
design.

.. list-table:: Register clock arrival from the pin, run route-14
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (budget reference)
     - Earliest
     - Latest
   * - clk_core
     - slow, 1.08 V, 125 C
     - 11,430
     - 2.526 ns
     - 2.255 ns
     - 3.039 ns
   * - clk_core
     - typical, 1.20 V, 25 C
     - 11,430
     - 1.590 ns
     - 1.418 ns
     - 1.927 ns
   * - clk_core
     - fast, 1.32 V, -40 C
     - 11,430
     - 1.075 ns
     - 0.966 ns
     - 1.314 ns
   * - clk_host
     - slow
     - 143
     - 0.548 ns
     - 0.529 ns
     - 0.578 ns
   * - clk_host
     - typical
     - 143
     - 0.348 ns
     - 0.336 ns
     - 0.367 ns
   * - clk_host
     - fast
     - 143
     - 0.237 ns
     - 0.229 ns
     - 0.249 ns

The functional SDC view names the register nearest the mean at the slow
corner as the reference of every port delay. Each Liberty view carries a
minimum and a maximum clock tree path for each clock, and the maximum
equals the latest arrival of the table at that corner.

Resets
------

Both resets are active low and asynchronous in assertion, and you may
assert either at any time, alone or together and in any order. Hold each
for at least 10 clk_host cycles (208.33 ns, 24.2 clk_core cycles) with
both clocks running. That length clears both synchronizers of each domain,
the synchronous reset (three clk_core cycles) and the return of the
register-port handshake to idle. Release is synchronized inside the block,
so the two releases need no order. The SRAM contents survive either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - At the ports until it is released
   * - rst_core_n alone
     - head receivers, engine, pose, references, setpoint, controller
       state, configuration and status registers, servo enable and the
       force output
     - ``sp_ready`` is 0, head words are ignored, ``force_valid`` is 0 and
       every register access ends with ``reg_err``
   * - rst_host_n alone
     - the clk_host half of the register port and any access that the
       clk_core half holds but has not yet issued
     - ``reg_ack`` stays 0. The servo keeps running.
   * - both
     - both of the above
     - both of the above

The specification gives the full rules, including the access that a reset
cuts short and the first access after a release.

Scan test
---------

The block has full scan in nine chains, which the flow stitches after
global placement. The RTL ties every ``scan_out`` bit to 0 and leaves
``scan_in`` open, so only the netlist has the chains. Every chain begins
with a buffer at its ``scan_in`` pin and ends on a flip-flop with a
functional reset, driving ``scan_out`` through a buffer, so ``scan_out`` is
known after reset in functional mode. Each clk_core chain takes one of
eight vertical strips of the block with equal numbers of flip-flops. The
stitch writes the chain order to ``scan_chains.txt`` in the flow's report
folder.

.. list-table:: Scan chains, run route-9
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Input
     - Output
   * - 0 to 7
     - clk_core
     - 1,428 (chains 0, 1, 3, 4, 6), 1,429 (chains 2, 5, 7)
     - scan_in[0] to [7]
     - scan_out[0] to [7]
   * - 8
     - clk_host
     - 143
     - scan_in[8]
     - scan_out[8]

The scan-shift simulation of route-9 shifted 2,922 cycles at 40 ns through
the routed netlist, and every chain passed with its length.

.. list-table:: Test controls
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Resets
   * - functional
     - 0
     - 0
     - synchronized
   * - scan shift, both clocks at 40 ns
     - 1
     - 1
     - held high
   * - scan capture
     - 1
     - 0
     - driven by the pattern

``test_mode`` bypasses the reset synchronizers, so that the reset pins
reach every asynchronous reset directly. The registers that the synchronous
reset clears still take it from the clocked copies. The tester must change
the reset pins only while the scan clocks are stopped, because no
synchronizer stands between them and the flip-flops then. ``scan_en`` selects the scan input of every
flip-flop and opens every clock gate. Hold both static in functional mode.
Only the functional and shift modes are timed. Capture with ``test_mode``
at 1 is not timed as a mode of its own. Its register-to-register paths are
those of functional mode, and its reset paths through the bypass are those
of shift mode. The SRAM test pins are tied off inside the block, so the
memories can be tested only through the register port.

Power
-----

The block has one supply, VDD at 1.2 V and VSS. Its supply pins are its
vertical TopMetal1 straps, 2.2 um wide on a 151.2 um pitch per net, with
VDD and VSS alternating every 75.6 um, centred on the core and running the
core's height. The 15 VSS straps lie at x = 45.12 to 2,161.92 um and the 14
VDD straps at x = 120.72 to 2,086.32 um (centres). The specification
derives the pitch from the block's current and the 36 mV budget. The SRAM array supply joins VDD inside the block.
TopMetal2 is left free for the SoC's supply, which must connect down to
every TopMetal1 strap.

The static IR-drop limit of 3% per rail (36 mV) is the block's share of the
SoC budget. Because the drops of the levels add, the drop of your grid down
to the feed points must fit in the rest of the SoC budget. The block's drop
is measured against this model of the SoC feed:

* Horizontal TopMetal2 straps, one VDD and VSS pair every 150 um of height,
  from 75 um above the block's lower edge.
* Each strap connects down to every TopMetal1 strap of its net that it
  crosses, and each crossing is one feed point (140 on VDD, 150 on VSS).
* The grid above the feed points is ideal.

``make power-sources`` writes these points from the block's grid into
``signoff/power_sources.toml``. On this grid (140 feed points on VDD and
150 on VSS) and at route-14's sign-off power of 52.3 mW, the worst
static drop was 7.00 mV on VDD (0.58%) and 4.00 mV on VSS (0.33%). The
specification estimates about 2.6 mV from the mean current density, and the
measured drop is higher where the cells draw more than the mean. If your
grid differs, for example with a wider strap pitch, the
block's drop must be measured again with your feed points.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` with
``flow/views.tcl`` from the routed database (``6_final.odb``) and its
OpenRCX extraction (``6_final.spef``). Each corner is written in an
OpenROAD session of its own, because a session with several corners loaded
gives the fast timing model the slow corner's clock-to-output delays. The
corner-free views come from the slow session. Each mode's SDC comes from
one more session, because the timing model is read from the constraints
without their port drivers and the SDC keeps them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Use it for
     - Not for
   * - GDS
     - ``dalby_spc.gds``
     - the flow's final GDS, with the kit's cell and SRAM layouts merged
       in, top cell ``dalby_spc``; the flow streams it again at each ``make
       views``, which changes only the dates in its header
     - merging into the SoC, DRC and LVS
     - a density check of the block alone, since it holds no fill
   * - LEF
     - ``dalby_spc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with antenna data
       added to each signal pin by ``flow/lef_antenna.py``
     - floorplan, placement and routing of the SoC, antenna checks of
       your nets at the block's pins
     - cut-layer antenna checks (no cut areas)
   * - Liberty
     - ``dalby_spc_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model`` in functional mode on the built clock tree,
       with the corner's SPEF, from the functional constraints read without
       ``set_driving_cell`` (``flow/view_constraints.tcl``)
     - SoC timing in functional mode
     - shift mode, the test controls, power
   * - netlist
     - ``dalby_spc.v``, ``dalby_spc.pg.v``
     - ``write_verilog`` without fill cells, the second with the supply
       pins
     - gate-level simulation with the kit's models, timing with the SPEF,
       LVS (``.pg.v``)
     - delays on their own, since no SDF is delivered
   * - SPEF
     - ``dalby_spc_slow.spef``, ``_typ``, ``_fast``
     - the OpenRCX extraction with its capacitance unit scaled by 1.12, 1
       and 0.88, as sign-off scales it per corner
     - timing of the block's netlist at each corner
     - a different netlist, since the names are the routed netlist's
   * - SDC
     - ``dalby_spc_func.sdc``, ``dalby_spc_shift.sdc``
     - ``write_sdc`` after reading the mode's constraints on the built
       tree, at the slow corner
     - timing of the block's netlist in each mode
     - SoC constraints, since it names the block's own instances

The LEF has the block's size, its 516 signal pins and its VDD and VSS
straps as TopMetal1 pins. Its obstructions cover the whole outline on
Metal1 to Metal5 and on TopMetal1, so your signals cannot cross the block
below TopMetal2. It has no TopMetal2 shape.

The GDS holds no fill of any layer. ``make density`` runs the kit's
density deck on it. On route-14's GDS (413 s) Activ and every metal layer
lie below their minimum, so your fill must bring them up over the block:

.. list-table:: Density of route-14's GDS without fill, kit's density deck
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 31.80%
     - 35% to 55%
   * - GatPoly
     - 18.68%
     - at least 15%
   * - Metal1
     - 28.44%
     - 35% to 60%
   * - Metal2
     - 16.87%
     - 35% to 60%
   * - Metal3
     - 21.40%
     - 35% to 60%
   * - Metal4
     - 14.33%
     - 35% to 60%
   * - Metal5
     - 11.99%
     - 35% to 60%
   * - TopMetal1
     - 2.85%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%

The deck marks one item each under the global rules AFil.g, M1.j to M5.j,
TM1.c and TM2.c, and 15 windows each under M2Fil.h to M5Fil.h (under 25%
in an 800 x 800 um window). All of them are minimum-density rules; no
maximum is broken.

Each signal pin of the LEF carries the antenna data of its net inside the
block, from the routed database: ``ANTENNAGATEAREA`` (under
``ANTENNAMODEL OXIDE1``) sums the kit's gate areas of the cell inputs on
the net, ``ANTENNADIFFAREA`` the kit's diffusion areas of its drivers and
diodes, and ``ANTENNAPARTIALMETALAREA`` gives the pin's shapes and the
net's routed wires on each metal layer. Vias' cut areas are not given. In
route-14's LEF the 327 inputs have gate areas of 0.1092 to 1.4508 um2 and
no diffusion, and the 189 outputs diffusion areas of 0.7068 to 0.7086 um2.
The script reads the LEF back into OpenROAD and fails unless the gate and
diffusion areas read back as written, every input has a gate area and
every output a diffusion area. This OpenROAD has no getter for a pin's
partial metal area, so those lines are not read back, and its
``check_antennas`` does not use them: it counts your wires against the
block's gate area only.

``make lef-antenna`` runs a probe top (``tests/cases/lef_antenna_probe.def``)
with the LEF: a 3,500 um Metal2 wire into ``clk_host`` and a 10 um one into
``clk_core``. ``check_antennas`` must flag the first (a ratio of 965
against 200 on route-14's LEF) and pass the second, and it must flag
nothing once the antenna lines are taken out of the LEF. The script
itself must fail on ``tests/cases/bad_lef_antenna.lef``, whose pin is no
port of the block. CI runs that last case on the placed block, without the
probe, since CI builds no LEF.

Inside the block, sign-off's antenna check and the kit's DRC deck pass
every net. ``make antenna-strict`` runs a stricter copy of the kit's
antenna deck, made from it at run time, which counts a driver or diode
only from the metal layer at which it joins a gate's net. On route-14's
GDS (1,051 s) it marks three gates (six gate polygons) with cumulative
ratios of 200.1, 200.4 and 201.8 against the limit of 200, at (1509.3,
807.2), (660.2, 1157.2) and (1990.9, 904.0) um. No run has repaired them.

Each Liberty file has a setup and a hold constraint for every clocked input
against its clock, a clock-to-output table over the load for every output,
and the minimum and maximum clock tree path of clk_core and clk_host. The
reset pins have a setup arc only (``rst_host_n`` against both clocks,
because it also enters clk_core), from their bounded paths to the
synchronizers. ``test_mode`` and ``scan_en`` have no arcs, because functional
mode holds them. The model is written with no driver on any input, because
``write_timing_model`` would count a driving cell into every arc of its
input, and your analysis times your own drivers. The setup and hold
constraints are therefore single values for an ideal input edge, so the
delay of your slow edge through the block's input buffer is not in them,
and the clock tree paths start at an ideal edge on the clock pin. The arcs
carry no on-chip variation derate, so derate them as one cell in your
analysis.

``make view-drivers`` checks that the functional constraints, read as the
views read them, leave no input with a driving cell. It reads them on the
routed block (CI on the placed block) and must fail on
``tests/cases/bad_view_drivers.sdc``, which sets a driver on ``clk_core``
past the reader.

The SDC files resolve every exception and reference to the routed
netlist's instance names. They keep the constraints' drivers and loads.

Run route-14's views
~~~~~~~~~~~~~~~~~~~~

The views of route-14's routed database were written with the present
``flow/views.tcl`` for release 1.3. The maximum clock tree path of each
Liberty file equals the latest register arrival of the table above (3.039,
1.927 and 1.314 ns for clk_core, 0.578, 0.367 and 0.249 ns for clk_host).
The minimum for clk_core is an SRAM clock pin's arrival, since the SRAMs
are clocked ahead of the registers. The fast corner's session, run twice,
wrote the same Liberty file byte for byte. No SoC timing has been run with
the views.
