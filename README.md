# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Routed dalby_spc, run route-1](runs/route-1.png)

The picture shows the routed block of run route-1 (Metal1 to Metal5 and
the TopMetal1 supply straps): the four grid-plate macro pairs in the
corners, the coefficient macro at the north centre, and the logic between
them.

**Status: not signed off.** The block runs from RTL to GDS. The first full
sign-off run (route-1) passed 24 checks, DRC and LVS among them, and
failed slack, electrical, clocks, sdc, rtl and record. Its setup and slew misses came from the kit's wire RC
in every repair before routing and from detoured nets. The technology
set-up now carries RC fitted to this block's extraction, lighter
global-route derating and a repair on the extracted routed block; run
route-2 applies them. Every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at the state of run place-3. Measured by
`scripts/utilization.tcl` on the frozen netlist (after scan replacement,
without ABC's buffers), the outline for 56% at 1.4:1 is a core of
2,187.36 x 1,561.14 um and a die of 2,207.36 x 1,581.14 um. The flow's
rows give a core of 2,186.88 x 1,557.36 um. An RTL change now needs a
reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, 0.26 ns uncertainty | slack >= 0 at 116 MHz (8.620 ns) | -8.25 ns extracted at sign-off (685 endpoints) | route-1 |
| clk_host setup | 48 MHz (20.833 ns) | no failing endpoint | route-1 |
| hold, slow and fast, 50 ps | slack >= 0 | -0.66 ns slow, -0.62 ns fast, on register-file scan data pins | route-1 |
| strobe-to-command latency | 480 cycles (4 lanes), 600 (3 lanes) | 464 cycles, worst sample, LANES 3 | bench workload |
| size | about 31,000 cells | about 54,900 logic cells | place-3 |
| utilization | 56% at 1.4:1 | 56.0% at sizing; 58.4% placed, 61.6% routed (repair and hold buffers) | route-1 |
| global-route overflow | 0 | 0 | route-1 |
| detailed-route and DRC markers | 0 | 0 router markers; the kit's main and extra DRC rules pass (density not checked) | route-1 |
| LVS | clean | clean | route-1 |
| static IR drop | 3% per rail | passes the sign-off check (SoC feed model in `doc/integration.rst`) | route-1 |
| layer R and C before routing against extraction | within 5% | R 45% to 1,139% high, Metal1 C missing, Metal5 C -56% (kit values); now fitted | route-1 |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | 4.03 ns at most with kit RC, 0.955 ns with the fitted RC | route-1 |
| post-route WNS against post-CTS WNS | within the CTS margin (0.6 ns) | -6.76 ns against -0.06 ns | route-1 |
| SRAM clock lead | about 0.4 ns | 0.26 to 0.40 ns after the tree | route-1 |
| scan chains | 8 clk_core + 1 clk_host, each shifts | all 9 shift with their lengths | route-1 |
| four-state after reset | no unknown control output | scan_out[0], [2] to [7] unknown | route-1 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 7 runs pass on RTL and on the netlists; coverage passes; 30 of 30 and 19 of 20 mutants caught | route-1, CI |
| power, workload | | 52.0 mW | route-1 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks, sdc, rtl, record | route-1 |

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

- Setup, hold, slew, capacitance and clock slew miss at sign-off in run
  route-1, after repair on the kit's wire RC and detoured global routes.
  The fitted RC, lighter derating and the repair on the routed block are
  in the flow, and run route-2 is their first run.
- The rtl check fails, because synthesis merges registers that always hold
  equal values and recodes one state machine. gatesim passes every run on
  the final netlist and equiv passes against the synthesized netlist, but
  no proof ties the final netlist to the RTL.
- Seven scan chains ended on flip-flops without reset in route-1, so their
  scan_out is unknown after a functional reset. The stitch now ends each
  chain on a flip-flop with reset.
- The block has about 54,900 logic cells against a plan of 31,000. The
  operand register file and the state bank are most of the excess
  (runs synth-1 and place-3).
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- The stage setup margins still rest on figures reported for this kit,
  because route-1's deltas came from the kit's RC.
- The horizontal Metal5 straps run only over the SRAMs, because pdngen
  removes straps that cross a macro and then stops (PDN-0179).
- The clean-checkout `make signoff` has not been run as one command; route-1
  ran `make final` and then the checks and `signoff run` one by one.
