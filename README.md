# Dalby-SPC

Dalby-SPC is the wafer-stage position calculator and servo controller of a
lithography motion-control SoC. Once per 40 kHz servo sample it turns the
phase counts of eight two-axis grating encoder heads into a six-axis stage
pose, by weighted least squares with grid-plate corrections and seam
handover, and runs a 12-state feedback to a six-axis force command. The
block, `dalby_spc`, is one flat hard block on IHP SG13G2 at 116 MHz with
nine 512x32 SRAMs, built with OpenROAD-flow-scripts.

![Routed dalby_spc, run route-8](runs/route-8.png)

The picture shows the routed block of run route-8 (Metal1 to Metal5 and
the TopMetal1 supply straps): the four grid-plate macro pairs in the
corners, the coefficient macro at the north centre, and the logic between
them.

**Status: not signed off.** The latest layout run is route-8, a
`make signoff` of commit f58c0f9 that reused route-7's databases up to
placement and rebuilt the rest, with the testbench and pending list of
commit f7afa85. Setup and hold pass at every corner in both modes (setup
+0.032 ns, hold +0.038 ns), and so do clocks, structure, equivalence,
crossings, constrained endpoints, the scan shift through all nine chains
and the four-state simulation. Slew and capacitance are still over their
limits on 9 pins each. The testbench's new sample-sequence cases found a
design miss, a `STATE` or `FORCE` read during a first sample returning the
old value, so bench, coverage, mutants and gate simulation were open in
route-8. The RTL fix (commit 2607518) passes every bench run, coverage and
mutants, but no layout run has it yet. DRC of route-8 had not finished when
this page was written, so route-8 has no verdict line and
`runs/signoff.csv` still holds route-5's figures. rtl, routing,
LVS and IR pass too. Every open item stands
in `signoff/pending`.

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
| clk_core setup, slow corner, OCV, 0.26 ns uncertainty | slack >= 0 at 116 MHz (8.620 ns) | +0.032 ns in func, +1.173 ns in shift | route-8 |
| hold, slow and fast, 50 ps | slack >= 0 | +0.038 ns at fast | route-8 |
| slew and capacitance, slow | within the Liberty limits | 9 pins over the slew limit (worst 2.95 ns, limit 2.507 ns), 9 over the capacitance limit (worst 455.8 fF, limit 300 fF) | route-8 |
| clock-pin slew | 150 ps at typical | every pin within | route-8 |
| strobe-to-command latency | 600 cycles at 3 lanes | 464 cycles, worst sample | bench workload |
| size | plan 54,900 logic cells (hand-off estimate about 31,000) | 54,643 logic cells after synthesis before the per-macro wrapper registers (148 flip-flops more since) | route-5 |
| die area | at most 3,490,200 um2 | 2,207.36 x 1,581.14 um = 3,490,145 um2 | route-8 |
| utilization | 56% at 1.4:1 | netlist 56.16% of the frozen core; 58.19% placed cells and macros, fill left out | route-8 |
| global-route overflow | 0 | 0 | route-8 |
| antennas | 0 | 0 | route-8 |
| kit DRC | clean | not finished in route-8; in route-7, with the same grid, 8 of 9 deck parts ended with no violation and 1 was still running; route-5, on the earlier grid, 0 violations | route-7, route-5 |
| LVS | clean | clean | route-8 |
| static IR drop | 3% per rail | passed | route-8 |
| layer R and C before routing against extraction | within 5% | C within 4.4% on Metal2 to Metal5, R within 0.6%; Metal1 not determined (+-2.8%) | route-8 |
| global-route slack against extracted slack, 500 endpoints | within 0.25 ns | 1.097 ns at most, mean 0.586 ns, estimate pessimistic | route-8 |
| post-route WNS against post-CTS WNS | no worse than CTS WNS less 0.6 ns | met by 0.558 ns | route-8 |
| SRAM clock lead | 0.4 ns within 0.15 ns | 0.11 to 0.21 ns after routing | route-8 |
| scan chains | 8 clk_core + 1 clk_host, each shifts | all nine shift | route-8 |
| four-state after reset | no unknown control output | none unknown | route-8 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | with the first-sample fix: all 7 runs pass, 96.6% lines, 94.1% branches, 30 of 30 and 19 of 20 mutants | RTL of 2607518 |
| sign-off | SIGNOFF PASS | no verdict: DRC had not finished; electrical open | route-8 |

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
make a link to a scratch folder. In route-5, `make final` took 1 h 55 min
on 8 threads, and `signoff run` on the result 2 h 6 min, most of it the
kit's DRC decks. `make ci` took about 20 minutes on a clean clone.

Sign-off is the `signoff` command alone. Only SIGNOFF PASS signs the block
off. The project's own scripts cover what the command does not measure
(scan shift, four-state reset, correlation, SRAM clock lead), and none of
them stands in for a sign-off check.

## Open items

Open items with their figures stand in `signoff/pending`. The main ones:

- No layout run has the RTL of main's head. The next step is one
  `make signoff` from a clean checkout, which takes about four hours with
  DRC.
- Slew and capacitance after routing. The repair's last round adds
  repeaters whose nets it reads only afterwards, and the antenna repair that
  follows it reroutes nets and adds diodes that the repair never saw. In
  route-8 the round exit test compared the hold slack in seconds with a
  bound in nanoseconds, so every run took all three rounds. That test is
  corrected on main without a run; the other two faults of
  `flow/post_route_eco.tcl` are not fixed yet.
- The SRAM clock lead at the slow corner is 0.24 to 0.57 ns after routing,
  against 0.4 ns within 0.15 ns, with plate 0's pair at 0.24 ns, because
  the tree nets that the SRAM clocks move to lie up to 305 um away and their
  wire delay is not counted (route-7, route-8).
- Layer capacitance is within 5% on Metal2 to Metal5 in route-8, but
  Metal1's value is not determined by this block's wire (Metal4 read -5.4%
  in route-6). Global-route slack is up to 1.1 ns off the extracted slack, the estimate
  pessimistic on short nets. A finer global-route grid halves the mean
  difference but does not converge (see `doc/correlation.rst`).
- One mutant survives: the sequencer's `solve_live` held at 1 in
  `ne_issuing`, which shows at no port (see the verification page).
- Five rules of the interface where requests meet are not checked by any
  testbench run (listed in `doc/interface.rst`).
