# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Routed dalby_spc, run route-2](runs/route-2.png)

The picture shows the routed block of run route-2 (Metal1 to Metal5 and
the TopMetal1 supply straps): the four grid-plate macro pairs in the
corners, the coefficient macro at the north centre, and the logic between
them.

**Status: not signed off.** The block runs from RTL to GDS. The first full
sign-off run (route-1) passed 24 checks, DRC and LVS among them, and
failed slack, electrical, clocks, sdc, rtl and record. Run route-2, with
layer RC fitted to route-1's extraction, lighter global-route derating and
a repair on the extracted routed block, cut setup from -8.25 ns to
-1.05 ns and hold from -0.66 ns to -0.003 ns at sign-off. Slack,
electrical, clocks and rtl still fail there, and the kit's DRC was not run
on route-2. Every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at the state of run place-3. Measured by
`scripts/utilization.tcl` on the frozen netlist (after scan replacement,
without ABC's buffers), the outline for 56% at 1.4:1 is a core of
2,187.36 x 1,561.14 um and a die of 2,207.36 x 1,581.14 um. The flow's
rows give a core of 2,186.88 x 1,557.36 um. An RTL change now needs a
reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, 0.26 ns uncertainty | slack >= 0 at 116 MHz (8.620 ns) | -1.05 ns at sign-off (65 endpoints, TNS -7.0 ns); -8.25 ns in route-1 | route-2 |
| clk_host setup | 48 MHz (20.833 ns) | no failing endpoint | route-2 |
| hold, slow and fast, 50 ps | slack >= 0 | -0.0034 ns at fast (2 endpoints) | route-2 |
| reset recovery in shift | slack >= 0 | -1.24 ns through the test-mode bypass | route-2 |
| strobe-to-command latency | 480 cycles (4 lanes), 600 (3 lanes) | 464 cycles, worst sample, LANES 3 | bench workload |
| size | about 31,000 cells | about 54,900 logic cells | place-3 |
| utilization | 56% at 1.4:1 | 56.0% at sizing; 58.4% placed, 61.6% routed (repair and hold buffers) | route-1 |
| global-route overflow | 0 | 0 | route-2 |
| router markers and antennas | 0 | 0 and 0 | route-2 |
| kit DRC, LVS | clean | DRC clean on route-1 (not run on route-2); LVS clean | route-1 |
| static IR drop | 3% per rail | passes the sign-off check (SoC feed model in `doc/integration.rst`) | route-1 |
| layer R and C before routing against extraction | within 5% | R within 0.5%; C -11.7% to +9.3% by layer, Metal3 only within 5% | route-2 |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | 0.812 ns at most, mean 0.306 ns | route-2 |
| post-route WNS against post-CTS WNS | no worse than CTS WNS less 0.6 ns | -0.386 ns against +0.096 ns: met by 0.118 ns | route-2 |
| SRAM clock lead | about 0.4 ns | 0.32 to 0.45 ns after routing | route-2 |
| clock-pin slew | 150 ps at typical | 235 ps, 172 pins over | route-2 |
| scan chains | 8 clk_core + 1 clk_host, each shifts | all 9 shift with their lengths | route-2 |
| four-state after reset | no unknown control output | scan_out[0], [2] to [7] unknown (stitch fixed after route-2) | route-2 |
| power, workload | | 52.0 mW | route-1 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 7 runs pass on RTL and on the netlists; coverage passes; 30 of 30 and 19 of 20 mutants caught | route-2, CI |
| sign-off | SIGNOFF PASS | route-1: SIGNOFF FAIL; route-2: slack, electrical, clocks, rtl open | route-1, route-2 |

The run records in `runs/` give the cause and fix behind each figure, and
`doc/correlation.rst` the correlation measurements.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, reference model |
| `rtl/` | SystemVerilog, one module per file, top `dalby_spc` |
| `tb/` | self-checking top-level testbench and its runner |
| `model/` | bit-exact reference model and the generator of `tests/cases/*.vec` |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow |
| `flow/` | technology set-up, flow settings and hooks (floorplan, grid, scan stitching, clock tree, routing, repair on the routed block, views) |
| `scripts/` | checks of the placed design and the flow settings, scan-shift and four-state simulations, correlation, clock skew and utilization measurements, SoC feed points |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | vectors from the model and the bad inputs on which each check must fail |

## Using it

You need these tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with `openroad` and Yosys
with `read_slang`, Verilator 5, Python 3.11, and KLayout for the pictures.
The IHP SG13G2 PDK must be installed in `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement with its checks, and the early sign-off of the placed database |
| `make bench` | the testbench on the RTL with the project's own runner |
| `make place-report` | the flow through placement, with timing, congestion and a picture |
| `make units` | cell count per unit |
| `python3 model/gen_cases.py` | rewrites the test vectors from the model |
| `make final` | the flow to GDS: synthesis, floorplan, placement with scan stitching, clock tree, routing, repair on the extracted routed block, fill |
| `make views` | the hand-off views in `build/views`: Liberty for each corner, LEF, netlist, SDC, SPEF and GDS |
| `make signoff` | `make views`, the project's own checks and `signoff run`; the target fails if any of them fails |
| `make scan-shift`, `make four-state` | the netlist simulations of the verification page |
| `make corr-rc`, `corr-slack`, `corr-stages`, `clock-skew`, `utilization` | the measurements of the correlation record |

`.ci/run` calls `make ci`. Every build goes to `build/`, which you may
make a link to a scratch folder. `make final` takes about 95 minutes on 8
threads and 20 GB, and `signoff run` on the result about 15 minutes plus
the kit's DRC decks, whose extra rules run for over an hour.

Sign-off is the `signoff` command alone. Only SIGNOFF PASS signs the block
off. The project's own scripts cover what the command does not measure
(scan shift, four-state reset, correlation, SRAM clock lead), and none of
them stands in for a sign-off check.

## Open items

Open items with their figures stand in `signoff/pending`. The main ones:

- Setup (-1.05 ns), hold (-3 ps), shift-mode reset recovery (-1.24 ns),
  slew, capacitance and clock-pin slew still miss at sign-off in run
  route-2, and four scan_in ports have no buffer.
- The rtl check fails, because synthesis merges registers that always hold
  equal values and recodes one state machine. gatesim passes every run on
  the final netlist and equiv passes against the synthesized netlist, but
  no proof ties the final netlist to the RTL.
- Seven scan chains ended on flip-flops without reset in route-1 and
  route-2, so their scan_out is unknown after a functional reset. The
  stitch now ends each chain on a flip-flop with reset, which no run has
  used yet.
- The layer capacitances fitted to route-1 miss route-2's extraction by up
  to 11.7%, and global-route slack is up to 0.81 ns off the extracted
  slack, because the lighter derating moved wire between layers.
- The block has about 54,900 logic cells against a plan of 31,000. The
  operand register file and the state bank are most of the excess
  (runs synth-1 and place-3).
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- The stage setup margins still rest on figures reported for this kit.
  route-2 measured the deltas (CTS to route -0.48 ns, global route to
  route -0.28 ns) that they can now rest on.
- The horizontal Metal5 straps run only over the SRAMs, because pdngen
  removes straps that cross a macro and then stops (PDN-0179).
- `make signoff` has not been run from a clean checkout as one command.
  route-1 and route-2 ran `make final` in a working checkout and then the
  checks and `signoff run` one by one, and route-2 left out the kit's DRC.
