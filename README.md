# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Routed dalby_spc, run route-13](runs/route-13.png)

The picture shows the routed block of run route-13 (Metal1 to Metal5 and
the TopMetal1 supply straps): the four grid-plate macro pairs in the
corners, the coefficient macro at the north centre, and the logic between
them.

**Status: not signed off as the specification asks; one correlation
target is open.** Run route-13, a `make signoff` of commit 93f46cb from an
empty build folder, ends SIGNOFF PASS (29 passed, DRC 0 errors): setup
+0.156 ns and hold +0.045 ns, with slew, capacitance, clocks, routing,
DRC, LVS, IR, equivalence, rtl, the bench, coverage, mutants and gate
simulation all passing. On the same run the project's own scripts meet
the layer RC target on every layer, the stage margin and the SRAM clock
lead. The global-route slack correlation target is not met: the estimate
is up to 1.085 ns pessimistic against extraction, because it wires every
pin to the centre of its 7.2 um global-route cell, and no setting of the
flow's OpenROAD changes that. Release 1.1 goes out from route-13
(`runs/release-1.1.rst`); release 1.0 was route-10.

**RTL freeze.** The RTL was frozen at the state of run place-3, with the
outline for 56% at 1.4:1: a core of 2,187.36 x 1,561.14 um and a die of
2,207.36 x 1,581.14 um, fixed in the flow settings. Four changes came
since, each with its reason in `doc/design_review.rst`: a copy of the
synchronous reset for each SRAM pair, `u_coef` and `u_csr` (row 17), the
setpoint taken one edge after the strobe rise (row 18), separate address
and write-data registers for each macro (row 29), and the first-sample
clear one cycle earlier (row 32).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, 0.26 ns uncertainty | slack >= 0 at 116 MHz (8.620 ns) | +0.156 ns in func, +1.437 ns in shift | route-13 |
| hold, slow and fast, 50 ps | slack >= 0 | +0.045 ns at fast | route-13 |
| slew and capacitance, slow | within the Liberty limits | every pin within (route-12: one pin 0.5 fF over 300 fF) | route-13 |
| clock-pin slew | 150 ps at typical | every pin within | route-13 |
| strobe-to-command latency | 600 cycles at 3 lanes | 464 cycles, worst sample | route-13 bench |
| size | plan 54,900 logic cells (hand-off estimate about 31,000) | 54,643 logic cells after synthesis before the per-macro wrapper registers (148 flip-flops more since) | route-5 |
| die area | at most 3,490,200 um2 | 2,207.36 x 1,581.14 um = 3,490,145 um2 | route-13 |
| utilization | 56% at 1.4:1 | netlist 56.15% of the frozen core; 58.21% placed cells and macros, fill left out | route-13 |
| global-route overflow | 0 | 0 | route-13 |
| antennas | 0 | 0 | route-13 |
| router's rules | clean | clean | route-13 |
| kit DRC | clean | 0 errors | route-13 |
| LVS | clean | clean | route-13 |
| static IR drop | 3% per rail | 5.75 mV on VDD (0.48%), 3.86 mV on VSS (0.32%) | route-13 |
| layer R and C before routing against extraction | within 5% | every layer within 5%: Metal1 C +0.1% of 0.1224 fF/um (+-0.8%), Metal4 C -4.6%, R within 2.5%, vias within 0.6% | route-13 |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | 1.085 ns at most, mean 0.514 ns, estimate pessimistic (not met) | route-13 |
| post-route WNS against post-CTS WNS | no worse than CTS WNS less 0.6 ns | met by 0.362 ns | route-13 |
| SRAM clock lead | 0.4 ns within 0.15 ns | 0.286 to 0.472 ns after routing, slow corner | route-13 |
| scan chains | 8 clk_core + 1 clk_host, each shifts | all nine shift | route-13 |
| four-state after reset | no unknown control output | none unknown | route-13 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 7 runs pass, 96.6% lines, 94.1% branches, 30 of 30 and 19 of 20 mutants | route-13 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | route-13 |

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
| `make views` | the hand-off views in `build/views`: Liberty and SPEF for each corner, LEF, netlists, SDC for each mode and GDS |
| `make signoff` | `make views`, the project's own checks and `signoff run --record`, which writes `runs/signoff.csv`; the target fails if any of them fails |
| `make scan-shift`, `make four-state` | the netlist simulations of the verification page |
| `make corr-rc`, `corr-slack`, `corr-stages`, `clock-skew`, `utilization` | the measurements of the correlation record |

`.ci/run` calls `make ci`. Every build goes to `build/`, which you may
make a link to a scratch folder. In route-11, `make final` took 2 h 14 min (route-13: 2 h 13 min)
on 8 threads from an empty build folder, and `signoff run` on the result
1 h 48 min, nearly all of it the kit's DRC decks, with other runs sharing
the machine. At 8 threads the flow repeats exactly: route-11 gave
route-10's layout bit for bit. `make ci` took about 20 minutes on a clean
clone.

Sign-off is the `signoff` command alone. Only SIGNOFF PASS signs the block
off. The project's own scripts cover what the command does not measure
(scan shift, four-state reset, correlation, SRAM clock lead), and none of
them stands in for a sign-off check.

## Open items

Open items with their figures stand in `signoff/pending`. The main ones:

- Global-route slack is up to 1.085 ns off the extracted slack
  (route-13), the estimate pessimistic on short nets. The estimate wires
  each pin to the centre of its global-route cell, 3.66 um a pin on
  average, and reads nets under 5 um at 3.18 times their routed wire. No
  command or setting of this OpenROAD sets the cell size or the pin wires;
  a finer grid made by scaling the tracks did not converge (see
  `doc/correlation.rst`).
- `signoff run --release` leaves out the kit's extra DRC rules and density
  at this size. The recording runs ran the extra rules with 0 errors; no
  run has checked density, and the GDS holds no metal fill.
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- Two parts of the interface rules cannot be seen at the ports and are not
  checked: whether a map write cut short by a host reset was still waiting,
  and the cycle of a `STICKY` event itself (see `doc/interface.rst`).
