# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Routed dalby_spc, run route-14](runs/route-14.png)

The picture shows the routed block of run route-14 (Metal1 to Metal5 and
the TopMetal1 supply straps): the four grid-plate macro pairs in the
corners, the coefficient macro at the north centre, and the logic between
them.

**Status: not signed off as the specification asks; one correlation
target is open.** Run route-14, a `make signoff` of commit 1aff311 from an
empty build folder, ends SIGNOFF PASS (29 passed, DRC 0 errors): setup
+0.137 ns and hold +0.037 ns, with slew, capacitance, clocks, routing,
DRC, LVS, IR, equivalence, rtl, the bench, coverage, mutants and gate
simulation all passing. On the same run the project's own scripts meet
the layer RC target on every layer, the stage margin on sign-off's basis
and the SRAM clock lead. The global-route slack correlation target is not
met: the estimate is up to 1.162 ns pessimistic against extraction,
because it wires every pin to the centre of its 7.2 um global-route cell,
and no setting of the flow's OpenROAD changes that. Sign-off cannot check
reset-domain crossings, so `make reset-paths` stands in for that item
(see Open items). Release 1.3 goes out from route-14
(`runs/release-1.3.rst`): release 1.2's layout, with Liberty timing models
that no longer count the constraints' port driver into their arcs, and a
LEF with antenna data on every signal pin. Release 1.1 was route-13.

**RTL freeze.** The RTL was frozen at the state of run place-3, with the
outline for 56% at 1.4:1: a core of 2,187.36 x 1,561.14 um and a die of
2,207.36 x 1,581.14 um, fixed in the flow settings. Seven changes came
since, each with its reason in `doc/design_review.rst`: a copy of the
synchronous reset for each SRAM pair, `u_coef` and `u_csr` (row 17), the
setpoint taken one edge after the strobe rise (row 18), separate address
and write-data registers for each macro (row 29), the first-sample clear
one cycle earlier (row 32), `force_cmd` kept apart from the held command
(row 41), a re-enable during a first sample kept (row 42), and the servo
enable, fault bit, busy and the engine's SRAM requests on the synchronous
reset, from a seventh copy (row 43). The block has had no ECO or metal
change outside the flow, so no such script or patch stands in the tree.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, 0.26 ns uncertainty | slack >= 0 at 116 MHz (8.620 ns) | +0.137 ns in func, +0.779 ns in shift | route-14 |
| hold, slow and fast, 50 ps | slack >= 0 | +0.037 ns at fast | route-14 |
| slew and capacitance, slow | within the Liberty limits | every pin within | route-14 |
| clock-pin slew | 150 ps at typical | every pin within | route-14 |
| strobe-to-command latency | 600 cycles at 3 lanes | 464 cycles, worst sample | route-14 bench |
| size | plan 54,900 logic cells (hand-off estimate about 31,000) | 54,724 logic cells after synthesis, buffers and ties aside | route-14 |
| die area | at most 3,490,200 um2 | 2,207.36 x 1,581.14 um = 3,490,145 um2 | route-14 |
| utilization | 56% at 1.4:1 | netlist 56.10% of the frozen core; 58.13% placed cells and macros, fill left out | route-14 |
| global-route overflow | 0 | 0 | route-14 |
| antennas | 0 | 0 | route-14 |
| router's rules | clean | clean | route-14 |
| kit DRC | clean | 0 errors | route-14 |
| LVS | clean | clean | route-14 |
| static IR drop | 3% per rail | 7.00 mV on VDD (0.58%), 4.00 mV on VSS (0.33%) | route-14 |
| layer R and C before routing against extraction | within 5% | every layer within 5%: Metal1 C -0.3% of 0.1229 fF/um (+-0.7%), Metal4 C -2.2%, R within 2.7%, vias within 0.6% | route-14 |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | 1.162 ns at most in func (mean 0.500 ns) and 0.588 ns in shift, estimate pessimistic (not met) | route-14 |
| post-route WNS against post-CTS WNS | no worse than CTS WNS less 0.6 ns | met by 0.139 ns, the routed block timed as sign-off times it (1.12 times the extracted capacitance) | route-14 |
| SRAM clock lead | 0.4 ns within 0.15 ns | 0.365 to 0.536 ns after routing, slow corner | route-14 |
| scan chains | 8 clk_core + 1 clk_host, each shifts | all nine shift | route-14 |
| four-state after reset | no unknown control output | none unknown | route-14 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 7 runs pass, 96.7% lines, 94.4% branches, 30 of 30 and 19 of 20 mutants | route-14 |
| core reset paths into SRAM inputs and csr's decision | none (Resets in the specification) | none of 249 start registers cleared by the asynchronous reset (`make reset-paths`; sign-off cannot check it) | route-14 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | route-14 |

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
| `make place-units` | a picture of the placed block coloured by unit |
| `make units` | cell count per unit |
| `python3 model/gen_cases.py` | rewrites the test vectors from the model |
| `make final` | the flow to GDS: synthesis, floorplan, placement with scan stitching, clock tree, routing, repair on the extracted routed block, fill |
| `make views` | the hand-off views in `build/views`: Liberty and SPEF for each corner, LEF with antenna data, netlists, SDC for each mode and GDS; the Liberty timing models are written from the constraints without their port drivers |
| `make view-drivers` | the check that the constraints, read as the views read them, leave no input with a driving cell, on the routed block (CI runs it on the placed block) |
| `make lef-antenna` | the LEF antenna script on its bad input, and a probe top whose `check_antennas` must flag a long wire into the hand-off LEF's `clk_host` (CI runs the first on the placed block) |
| `make antenna-strict` | the antenna ratios of the routed GDS under a stricter copy of the kit's deck, a measurement of about 20 minutes |
| `make density` | the kit's density deck on the routed GDS, which holds no fill, a measurement of about 7 minutes |
| `make latency` | the clock latency table of the integration notes, from the views' SPEF, one corner to a session |
| `make signoff` | `make views`, the project's own checks and `signoff run --record`, which writes `runs/signoff.csv`; the target fails if any of them fails |
| `make scan-shift`, `make four-state` | the netlist simulations of the verification page |
| `make corr-rc`, `corr-slack`, `corr-stages`, `clock-skew`, `utilization` | the measurements of the correlation record |
| `make reset-paths` | the check that no register cleared by the asynchronous core reset reaches an SRAM input register or csr's decision in one cycle, on the routed block (CI runs it on the placed block) |

`.ci/run` calls `make ci`. Every build goes to `build/`, which you may
make a link to a scratch folder. In route-14, `make final` took 2 h 7 min
on 8 threads from an empty build folder, and `signoff run` on the result
2 h 0 min, nearly all of it the kit's DRC decks, with other runs sharing
the machine. At 8 threads the flow repeats exactly: route-11 gave
route-10's layout bit for bit. `make ci` took about 20 minutes on a clean
clone.

Sign-off is the `signoff` command alone. Only SIGNOFF PASS signs the block
off. The project's own scripts cover what the command does not measure
(scan shift, four-state reset, correlation, SRAM clock lead, and the
hand-off views' port drivers and antenna data). One of them
stands in where the command cannot serve the design: sign-off's crossings
check does not judge reset-domain crossings, so `make reset-paths` checks
the core reset's paths into the SRAM input registers and csr's decision,
and the item stays open in `signoff/pending` as a `tool:` row.

## Open items

Open items with their figures stand in `signoff/pending`. The main ones:

- Global-route slack is up to 1.162 ns off the extracted slack in func
  mode and 0.588 ns in shift mode (route-14), the estimate pessimistic on
  short nets. The estimate wires
  each pin to the centre of its global-route cell, 3.66 um a pin on
  average, and reads nets under 5 um at 3.18 times their routed wire. No
  command or setting of this OpenROAD sets the cell size or the pin wires;
  a finer grid made by scaling the tracks did not converge (see
  `doc/correlation.rst`).
- `signoff run --release` leaves out the kit's extra DRC rules and density
  at this size. The recording runs ran the extra rules with 0 errors. The
  GDS holds no metal fill, and under the kit's density deck (`make
  density`, on route-14's GDS) Activ and every metal layer lie below their
  minimum density; fill is left to the SoC (see the integration notes).
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- Reset-domain crossings: sign-off cannot check them, and `make
  reset-paths` stands in (`tool:` row in `signoff/pending`). It reads one
  cycle of logic. The registers that the synchronous reset clears still
  take their next value from logic that the asynchronous reset clears, so
  a reset close to an edge can leave one of them metastable for that
  cycle, which then has a full cycle to settle before an SRAM input
  register samples it. No check covers that.
- No SoC timing has been run with the Liberty views, and the LEF's
  antenna data leaves out the vias' cut areas.
- A stricter copy of the kit's antenna deck, run once on route-14's GDS,
  marks three gates inside the block at cumulative ratios of 200.1 to
  201.8 against 200 (see the integration notes); sign-off passes them.
- Two parts of the interface rules cannot be seen at the ports and are not
  checked: whether a map write cut short by a host reset was still waiting,
  and the cycle of a `STICKY` event itself (see `doc/interface.rst`).
