# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Placed dalby_spc, run place-3](runs/place-3.png)

The picture shows the placed block of run place-3: the four grid-plate
macro pairs in the corners with their pins facing 90 um channels, the
coefficient macro at the north centre, and the logic between them.

**Status: not signed off.** The design runs through placement. Placed setup
slack at the slow corner is +0.016 ns after one pass of the flow's setup
repair (-3.95 ns before it), and the block is about 1.8 times its planned
size. Scan stitching, clock tree, routing, GDS, the correlation
measurements and the full sign-off run have not been done. RTL freeze is
not declared.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup after placement, slow corner, OCV, 0.26 ns uncertainty | WNS no worse than -0.43 ns at 116 MHz (8.620 ns) | +0.016 ns after one repair_timing pass, -3.949 ns before | place-3 |
| clk_host setup | 48 MHz (20.833 ns) | no failing endpoint after placement | place-3 |
| hold, slow and fast, 50 ps | slack >= 0 | -0.603 ns at slow before hold repair; fast not read | place-3 |
| strobe-to-command latency | 480 cycles (4 lanes), 600 (3 lanes) | 464 cycles, worst sample, LANES 3 | bench workload |
| size | about 31,000 cells | about 54,900 logic cells | place-3 |
| utilization | 56% at 1.4:1 | 56.0%, core 2,187.4 x 1,561.1 um | place-3 |
| global-route overflow | 0 | 0 (estimate on the placed design) | place-3 |
| static IR drop | 3% per rail | not measured | |
| layer R and C before routing against extraction | within 5% | not measured (no routed database) | |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | not measured | |
| post-route WNS against post-CTS WNS | within the CTS margin | not measured | |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 7 runs pass; coverage passes; 30 of 30 and 19 of 20 mutants caught | CI |
| sign-off | SIGNOFF PASS | only lock, design, bench, coverage, mutants and the early checks run (SIGNOFF PARTIAL) | CI |

The run records in `runs/` give the cause and fix behind each figure.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, reference model |
| `rtl/` | SystemVerilog, one module per file, top `dalby_spc` |
| `tb/` | self-checking top-level testbench and its runner |
| `model/` | bit-exact reference model and the generator of `tests/cases/*.vec` |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow |
| `flow/` | technology set-up, flow settings and hooks (floorplan, grid, scan, placement) |
| `scripts/` | checks of the placed design and the flow settings |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures |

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

`.ci/run` calls `make ci`. Every build goes to `build/`, which you may
make a link to a scratch folder.

## Open items

Open items with their figures stand in `signoff/pending`. The main ones:

- Placed timing meets the target only after the flow's setup repair. Before
  it, the sequencer's decode into its operation registers misses by
  3.95 ns, and `csr` has decode paths of -1 to -2 ns (run place-3).
- The block has about 54,900 logic cells against a plan of 31,000. The
  operand register file and the state bank are most of the excess
  (runs synth-1 and place-3).
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- Scan chains are replaced but not stitched. The clock tree, routing, GDS,
  the correlation measurements and the full sign-off run have not been run.
- The horizontal Metal5 straps run only over the SRAMs, because pdngen
  removes straps that cross a macro and then stops (PDN-0179).
