Correlation record
==================

Before detailed routing the flow times ``dalby_spc`` with estimated
parasitics. Placement and the clock-tree stage use the placement estimate,
and global route uses the global-route estimate. Both take per-layer
resistance and capacitance from the ``set_layer_rc`` lines of the technology
set-up (``setRC.tcl`` in the run-time platform). The specification bounds
how far these estimates may stray from the OpenRCX extraction of the routed
block, and it asks for a setup margin per pre-route stage that rests on
measured deltas. This page gives the method of each measurement, the figures
of the latest routed run, and what they mean for the technology set-up.

The results below come from run route-5, one ``make signoff`` from a clean
checkout (``5_1_grt.odb``, ``5_2_route_before_eco.odb`` and
``6_final.odb`` with ``6_final.spef`` of that run). The layer RC in force
for it was fitted to route-2 by the earlier, unweighted method. The
correlation scripts of the present method were run on route-5's databases
after the run. Timing is at the slow corner in functional mode unless a
line says otherwise.

Runs route-9 and route-10 hold route-5's weighted fit in their set-up.
Route-10 is route-9 rebuilt from the clock tree with the fixes of its
record. Their own scripts, run as part of each ``make signoff``, give:

.. list-table:: Route-9 and route-10
   :header-rows: 1

   * - Target
     - Measured in route-9
     - Measured in route-10
     - Result in route-10
   * - Layer R and C within 5%
     - C within 0.7% on Metal2, Metal3 and Metal5, Metal4 -5.1%; R within
       0.2%, vias within 0.3%; Metal1 -0.4% with an interval of +-3.1%,
       not determined. Read on a database whose wires had lost their
       router patches (see the route-9 record)
     - Metal1 C +10.9% against 0.1226 fF/um measured to +-0.8%; C within
       4.0% on Metal2 to Metal5; R within 2.5%, vias within 0.6%
     - FAIL (Metal1 C only)
   * - Global-route slack within 0.25 ns, 500 endpoints
     - largest difference 1.011 ns, mean 0.593 ns, mean signed -0.542 ns,
       443 endpoints above 0.25 ns
     - largest difference 1.024 ns, mean 0.524 ns, mean signed -0.499 ns,
       387 endpoints above 0.25 ns
     - FAIL
   * - Post-route WNS against post-CTS WNS less 0.6 ns
     - +0.301 ns (placement 0.729, tree 0.711, global route 0.073, routed
       0.412 ns)
     - +0.195 ns (placement 0.729, tree 0.711, global route 0.069, routed
       0.305 ns; global route +0.236 ns against a margin of 0)
     - PASS
   * - SRAM clock lead 0.4 ns within 0.15 ns
     - 0.371 to 0.419 ns after the tree, 0.288 to 0.489 ns after routing
       (slow corner)
     - 0.372 to 0.419 ns after the tree, 0.282 to 0.475 ns after routing
       (slow corner)
     - PASS

Route-10's layer RC figures are those of the present method, which
measures each layer on the extracted network, run on route-10's database
after the run. The fit of the net totals alone, in route-10's own
``make signoff``, read C within 0.8% on Metal2, Metal3 and Metal5, Metal4
-4.7%, R within 0.3%, vias within 0.2%, and Metal1 +1.4% with an interval
of +-4.1%, not determined.

Route-11 is a ``make signoff`` of route-10's commit from an empty build
folder, and its layout is route-10's bit for bit, so its figures are
route-10's. Route-12 takes Metal1's measured capacitance into the set-up
(0.1226 fF/um in place of 0.1359) and was placed and routed anew. Its own
scripts give:

.. list-table:: Route-12
   :header-rows: 1

   * - Target
     - Measured in route-12
     - Result
   * - Layer R and C within 5%
     - Metal1 C +0.2% against 0.1223 fF/um measured to +-0.8%; C within
       4.6% on Metal2 to Metal5 (Metal4 -4.6%); R within 2.5%, vias within
       0.6%. The fit of the net totals still reads Metal1 10.2% above the
       measurement, undetermined (+-3.8%), which the script prints as a
       warning
     - PASS
   * - Global-route slack within 0.25 ns, 500 endpoints
     - largest difference 1.085 ns, mean 0.514 ns, mean signed -0.481 ns,
       379 endpoints above 0.25 ns
     - FAIL
   * - Post-route WNS against post-CTS WNS less 0.6 ns
     - +0.362 ns (placement 0.729, tree 0.711, global route 0.075, routed
       0.473 ns)
     - PASS
   * - SRAM clock lead 0.4 ns within 0.15 ns
     - 0.372 to 0.419 ns after the tree, 0.286 to 0.471 ns after routing
       (slow corner)
     - PASS

Route-13 is a ``make signoff`` of main from an empty build folder. Its
flow gave route-12's databases up to the repair after routing, where one
more net was split, so its figures are route-12's except where the table
says otherwise:

.. list-table:: Route-13
   :header-rows: 1

   * - Target
     - Measured in route-13
     - Result
   * - Layer R and C within 5%
     - Metal1 C +0.1% against 0.1224 fF/um measured to +-0.8%, over 6,730
       nets and 51,711 um; Metal2 -1.5%, Metal3 +0.9%, Metal4 -4.6%,
       Metal5 +1.5%; R within 2.5%, vias within 0.6%
     - PASS
   * - Global-route slack within 0.25 ns, 500 endpoints
     - largest difference 1.085 ns, mean 0.514 ns, mean signed -0.481 ns,
       379 endpoints above 0.25 ns (as route-12)
     - FAIL
   * - Post-route WNS against post-CTS WNS less 0.6 ns
     - +0.362 ns on the extraction at nominal capacitance (placement
       +0.094 ns against its 0.35 ns, global route +0.398 ns against 0);
       +0.045 ns on sign-off's basis (1.12 times the capacitance, sign-off's
       setup of +0.156 ns)
     - PASS
   * - SRAM clock lead 0.4 ns within 0.15 ns
     - 0.372 to 0.419 ns after the tree, 0.286 to 0.472 ns after routing
       (slow corner)
     - PASS

Route-14 is a ``make signoff`` of main from an empty build folder, after
the RTL changes of design review rows 41 to 43, so it was synthesized,
placed and routed anew. It is the final run of this record:

.. list-table:: Route-14
   :header-rows: 1

   * - Target
     - Measured in route-14
     - Result
   * - Layer R and C within 5%
     - Metal1 C -0.3% against 0.1229 fF/um measured to +-0.7%, over 6,537
       nets and 46,994 um; Metal2 -1.0%, Metal3 +0.8%, Metal4 -2.2%,
       Metal5 -0.7%; R within 2.7%, vias within 0.6%
     - PASS
   * - Global-route slack within 0.25 ns, 500 endpoints
     - func: largest difference 1.162 ns, mean 0.500 ns, mean signed
       -0.495 ns, 469 endpoints above 0.25 ns; shift: 0.588 ns, mean
       0.415 ns, all 500 above 0.25 ns
     - FAIL
   * - Post-route WNS against post-CTS WNS less 0.6 ns
     - +0.139 ns on sign-off's basis (tree +0.597 ns, routed +0.137 ns at
       1.12 times the extracted capacitance; placement +0.448 ns against
       its 0.35 ns, global route +0.125 ns against 0)
     - PASS
   * - SRAM clock lead 0.4 ns within 0.15 ns
     - 0.421 to 0.448 ns after the tree, 0.365 to 0.536 ns after routing
       (slow corner)
     - PASS

The new Metal1 value moves the global-route slack correlation very little.
Timed on route-10's global-route database with only that value changed,
the largest difference went from 1.024 to 1.019 ns.

Route-8, the first run with the fit, read Metal2 to Metal5 within 4.4% and
Metal1 at -2.3% +- 2.8%, and a largest slack difference of 1.097 ns.

The detail below is route-5's, and its figures differ from route-10's by the
amounts above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
     - Measured in route-5
     - Result
   * - Layer R and C before routing against OpenRCX, Metal1 to Metal5
     - within 5%
     - ``scripts/rc_fit.tcl``
     - C in use +17.9% on Metal2, -7.1% on Metal3, within 4.3% on Metal4
       and Metal5; Metal1 not determined (+-3.4%); R and vias within 1.1%
     - FAIL
   * - Global-route slack against extracted slack, 500 worst endpoints
     - within 0.25 ns
     - ``scripts/slack_correlation.tcl``
     - largest difference 1.082 ns, mean 0.648 ns, the estimate
       pessimistic (mean signed -0.626 ns)
     - FAIL
   * - Post-route WNS against post-CTS WNS less the CTS margin (0.6 ns)
     - 0 ns or more
     - ``scripts/stage_margin.tcl``
     - +0.535 ns
     - PASS
   * - SRAM clock lead on the clk_core registers, slow corner
     - 0.4 ns, within 0.15 ns
     - ``scripts/clock_skew.tcl``
     - 0.29 to 0.45 ns after routing
     - PASS
   * - Die and core on the frozen outline, and the netlist at 56% of it
     - one site and one row; 56% within two points
     - ``scripts/utilization.tcl``
     - rows 2,186.88 x 1,557.36 um in the frozen 2,187.36 x 1,561.14 um
       core, netlist 55.76%
     - PASS

The technology set-up now takes route-5's weighted fit, and the stage
margins state route-5's deltas (``flow/platform.tcl``). Timed again on
route-5's global-route database with those values, the largest slack
difference falls to 0.986 ns and the mean to 0.506 ns, still pessimistic.
The rest is the global-route estimate itself: on the worst endpoint (a
lane's ``addend[39]``, 40 gates deep) every stage reads 10 to 25 ps slower
than extracted, because the estimate runs each short net from its pins to
the centre of its global-route cell. The placement estimate of the same
database, with the same values, gives a largest difference of 0.792 ns and
a mean of 0.135 ns (mean signed +0.127 ns, optimistic), its largest
differences being the long operand nets whose coupling it leaves out. No
setting was found that changes the global-route estimate's pin wires, so
this target stays open.

.. list-table:: Earlier runs
   :header-rows: 1

   * - Run
     - Layer RC
     - Slack difference, largest and mean
     - Post-route against post-CTS less 0.6 ns
   * - route-1
     - kit values: R 45% to 1,139% high, C -100% to +8%
     - 4.031 ns, 1.254 ns
     - -6.104 ns
   * - route-3
     - fitted to route-2: Metal2 +15.4%, Metal3 -7.8%, Metal5 -7.4%
       (weighted method)
     - 1.200 ns, 0.302 ns (estimate optimistic on long operand nets)
     - +0.304 ns

Running the measurements
------------------------

Each script runs in the flow's environment from the project root, so that
the Liberty lists, ``RESULTS_DIR`` and ``PLATFORM_DIR`` are set. Settings
come from ``CORR_*`` variables, with the flow's results as defaults.
Output goes to ``build/corr/``::

   RUN="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$PWD/build/flow project-command PROJECT_COMMAND="
   $RUN"openroad -exit -no_init -no_splash scripts/rc_fit.tcl"
   $RUN"CORR_MODE=func openroad -exit -no_init -no_splash scripts/slack_correlation.tcl"
   $RUN"tclsh scripts/stage_margin.tcl"
   $RUN"openroad -exit -no_init -no_splash scripts/clock_skew.tcl"
   $RUN"openroad -exit -no_init -no_splash scripts/utilization.tcl"

Every script prints its progress with its own name first, ends with PASS or
FAIL, and exits non-zero on a failure or when it cannot read an input. The
useful settings are:

.. list-table::
   :header-rows: 1

   * - Variable
     - Scripts
     - Default
   * - ``CORR_DESIGN``
     - all but stage_margin
     - ``6_final.odb`` (rc_fit), ``5_2_route_before_eco.odb``
       (slack_correlation), ``4_cts.odb`` (clock_skew), ``3_place.odb``
       (utilization)
   * - ``CORR_ESTIMATE_DESIGN``
     - slack_correlation
     - ``5_1_grt.odb``, the database whose estimate is compared
   * - ``CORR_SPEF``
     - rc_fit, slack_correlation, stage_margin, clock_skew
     - ``6_final.spef``; for slack_correlation ``extract``, which extracts
       the routed database in its own session; for clock_skew none, which
       means the placement estimate. rc_fit always extracts for its
       measurement, fits and checks against this SPEF, and also takes
       ``extract``.
   * - ``CORR_RULES``
     - rc_fit
     - the platform's ``rcx_patterns.rules``
   * - ``CORR_SPREAD``
     - rc_fit
     - half of ``CORR_LIMIT`` (2.5%), the widest 95% interval of a value
       that still counts as determined
   * - ``CORR_THREADS``
     - slack_correlation
     - 2 threads for each of its two timing sessions
   * - ``CORR_SETRC``
     - rc_fit, slack_correlation, stage_margin
     - the platform's ``setRC.tcl``
   * - ``CORR_MODE``
     - slack_correlation, stage_margin, clock_skew
     - ``func``
   * - ``CORR_ESTIMATE``
     - slack_correlation
     - ``global_routing``, or ``placement``
   * - ``CORR_PLACE``, ``CORR_CTS``, ``CORR_GRT``, ``CORR_ROUTE``
     - stage_margin
     - ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``
   * - ``CORR_SLACKS``, ``CORR_STAGES``
     - slack_correlation, stage_margin
     - none; a saved list is judged without timing
   * - ``CORR_SYNTH``, ``CORR_SETTINGS``
     - utilization
     - ``1_synth.odb``; a file of ``KEY=VALUE`` lines that overrides the
       outline settings

Layer resistance and capacitance
--------------------------------

Method
~~~~~~

Wire resistance is proportional to length for a given cross-section, and
wire capacitance per unit length is set by the cross-section, the spacing
to neighbours and the layers above and below (On-chip interconnect RC
delay, sections "Wire resistance and the size effect" and "Wire
capacitance and the dielectric constant"). A routed net's total wire R and
C are therefore close to a sum over layers of length times a per-layer
value, where that value is an average over the neighbourhoods that this
block's routes actually see.

``rc_fit.tcl`` measures that average for each layer directly on the
extracted network. It extracts the routed database in its own session with
the platform's rules, and OpenRCX leaves the network in the database. Each
net has resistors (``dbRSeg``), nodes (``dbCapNode``) and coupling
capacitors (``dbCCSeg``). A resistor holds its own ground capacitance and
the id of the wire shape that it stands for, and each coupling capacitor
hangs on the target node of one resistor. The extraction runs with series
merging turned off (``-max_res 0 -no_merge_via_res``), so that every
resistor is exactly one wire segment or one via. With OpenRCX's defaults a
resistor runs from one branch point to the next through the vias between,
and cannot be given to a single layer.

The script then walks every signal net's wire with the wire decoder. It
sums the routed length per layer, Metal1 to Metal5, and counts the vias per
cut layer. Each resistor's R, its ground C and the full coupling C on its
target node are filed under the layer or cut of its shape. Coupling counts
in full on each of its two nets, because the estimator grounds it. The wire
must be read after the extraction, because OpenRCX rewrites each net's wire
in tree order and drops the router's patches, and the resistors' shape ids
refer to the rewritten wire.

A layer's measured C (or R) is its extracted C (or R) summed over the nets,
divided by its routed length summed over the same nets. A cut layer's
measured R is its extracted R over its via count. This is the average over
the block's routed nets that the specification names. The 95% interval, 1.96
standard errors in percent of the value, comes from the scatter of the nets
about the value (a ratio estimator with its variance clustered by net), so
it rests on the nets that carry the layer and on nothing else. The script
also prints the spread of a net's own value about the measured one (the
length-weighted standard deviation) and the number of nets. Note that a
coupling capacitor between two nets of the measurement counts on both, and
the interval treats the two nets as independent.

The network was checked against the SPEF before it was used. On route-10
the resistors of each net add up to the ``D_NET`` total C of that net
exactly, on all 73,198 nets. Their R adds up to the SPEF's within 0.001% in
sum, and 112 nets differ by more than 1% (by up to 15 ohm either way),
because the flow's merged network and the unmerged one sum a few branches
differently. Vias carry R only (20 ohm a cut) and no capacitance, and the
shape of every resistor was found in the wire. The SPEF writer puts half of
each resistor's ground C on each of its two nodes, and a node at a via joins
two layers, so the split by layer cannot be read back from the SPEF. The
script therefore reads the network in the database, and repeats these
checks on every run. It fails when the resistors miss the SPEF totals by
more than 0.1% in sum, when more than 1% of the nets miss their own totals
by more than 1%, or when more than 0.1% of the R or C sits on resistors
whose shape is not in the wire. The SPEF is ``6_final.spef`` unless
``CORR_SPEF`` names another, and with ``extract`` the script writes its own.
It must state ``PIN_CAP NONE``, so that no pin load is inside a total.

Not every net measures a layer cleanly, so the measurement leaves out:

* clock nets, which the clock-tree stage sizes apart from the signal nets,
* nets on an SRAM pin or a block port, whose pin shapes and off-grid access
  wires extract as wire that the decoder does not measure,
* nets whose ground and coupling parts miss their SPEF total by more than
  1%.

As a cross-check, R and C are also fitted on the SPEF's net totals, by the
method of the earlier runs. Capacitance is fitted on the five layer
lengths, and resistance on the lengths and the four via counts together.
Via resistance is a delay term of its own (Interconnect Scaling Challenges
Explained for Designers, section "How does interconnect scaling affect
resistance and delay?"), and the estimator gives each via the resistance of
its ``set_layer_rc -via`` line but no capacitance. Both fits are weighted
least squares in which each net is weighted by one over its routed length,
so every micrometre of wire counts the same, and the spread of each value
is the heteroscedasticity-consistent (sandwich) standard error. The fit
must separate the layers from totals in which they are mixed. A layer with
a small share of the wire is therefore poorly determined, and capacitance
that comes with a layer's presence on a net, rather than with its length,
is loaded onto that layer.

The measured values are judged, because they are the per-layer averages
that the target names, and each rests only on its own layer's wire. A
measured value counts as determined when its 95% interval is within half
the limit (2.5%, ``CORR_SPREAD``), so that sampling alone cannot move a
reading by more than half the limit. A determined value passes when the
value in use is within 5% of it, where the deviation is
(used - measured) / measured. A value that is not determined is printed as
NOT DETERMINED. It is not a pass, and the script fails, because the target
cannot be shown for that layer.

The fit must also agree with the measured value within 5%. Where the fit
determines its own value (its interval within 2.5%), a larger difference
fails the term, because it would point to capacitance filed under the wrong
layer. Where the fit does not determine its value, a larger difference is
printed as a WARNING, with the fitted value split by the layer whose
extracted part it comes from, and the final PASS or FAIL line names the
term. The parts of the split add up to the fitted value, because the fit
is linear in the net totals and each total is the sum of its layers'
parts.

For each layer the script prints the routed length and its share of the
wire, the nets behind the value, the measured value with its interval and
spread, the fitted value with its difference and interval, the value in use
with its deviation, and the verdict. It then prints extracted C over the
modelled C by net length for the measured, fitted and in-use values, the
totals, and the measured values in ``set_layer_rc`` form (kOhm/um and pF/um,
the units of the kit's Liberty), with an undetermined value as a comment.
The per-net table, with each net's R and C per layer, goes to
``build/corr/rc_fit_nets.csv``. On route-10 the script takes under 90 s at
one thread and 1.9 GB of memory.

Figures of route-10
~~~~~~~~~~~~~~~~~~~

Run route-10, ``6_final.odb`` with ``6_final.spef``, the layer RC in force
being route-5's weighted fit. The script of the present method was run on
route-10's database after the run, at one thread. The measurement and the
fit hold the same 73,198 signal nets. Left out were 3,348 clock nets, 1,683
nets on SRAM pins and 514 on block ports, and no net failed the SPEF check.
C is in fF/um and R in ohm/um. The measured values are given with their 95%
interval and, in brackets, the spread of a net's own value. The fitted
values are given with their interval and their difference from the
measured value.

.. list-table:: Layer R and C of route-10
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Nets
     - C measured
     - C fitted
     - C in use
     - C deviation
     - R measured
     - R fitted
     - R in use
     - R deviation
     - Result
   * - Metal1
     - 51,997 (1.1%)
     - 6,683
     - 0.1226 +-0.8% (13%)
     - 0.1341 +-4.1%, +9.4%
     - 0.1359
     - +10.9%
     - 0.7057 +-0.14% (2%)
     - 0.6877, -2.6%
     - 0.6882
     - -2.5%
     - FAIL
   * - Metal2
     - 1,287,153 (26.1%)
     - 69,190
     - 0.1588 +-0.2% (15%)
     - 0.1558 +-0.5%, -1.9%
     - 0.1565
     - -1.5%
     - 0.4550 +-0.06% (6%)
     - 0.4442, -2.4%
     - 0.4436
     - -2.5%
     - PASS
   * - Metal3
     - 2,006,549 (40.7%)
     - 49,819
     - 0.1861 +-0.3% (18%)
     - 0.1865 +-0.4%, +0.2%
     - 0.1880
     - +1.0%
     - 0.4472 +-0.02% (2%)
     - 0.4423, -1.1%
     - 0.4427
     - -1.0%
     - PASS
   * - Metal4
     - 741,577 (15.1%)
     - 6,320
     - 0.1646 +-0.9% (22%)
     - 0.1658 +-1.5%, +0.7%
     - 0.1580
     - -4.0%
     - 0.4380 +-0.16% (4%)
     - 0.4351, -0.6%
     - 0.4336
     - -1.0%
     - PASS
   * - Metal5
     - 839,762 (17.0%)
     - 2,513
     - 0.1733 +-1.3% (25%)
     - 0.1753 +-1.6%, +1.2%
     - 0.1764
     - +1.8%
     - 0.4408 +-0.01% (0.3%)
     - 0.4392, -0.4%
     - 0.4399
     - -0.2%
     - PASS

Every via of Via1 to Via4 (252,562, 216,337, 21,505 and 9,861 vias on
73,198, 50,039, 6,434 and 2,513 nets) measures 20.000 ohm, the cut
resistance of the technology LEF, with no spread. The fit gives 20.07,
20.03, 20.10 and 20.15 ohm, and the values in use are 0.4%, 0.1%, 0.5% and
0.6% above the measurement, so the vias pass. Measured wire R lies 0.4% to
2.6% above the fit. The resistor of a wire segment covers its drawn shape,
which reaches half a wire width past each end of its centreline, so the
measurement puts that end resistance into the layer, while the fit gives
most of it to the via terms. Both sets give back the extracted R of the
nets within 0.01%.

Metal1 is now determined, to +-0.8% on its 6,683 nets, and the value in use
is 10.9% above it, so the script fails on Metal1. The fit reads Metal1 9.4%
above the measurement, with an interval of 4.1%. Split by the layer whose
extracted C it comes from, the fitted 0.1341 fF/um is 0.1209 from Metal1's
own wire and 0.0131 from the other layers of the same nets (Metal2 0.0077,
Metal3 0.0029, Metal4 0.0020, Metal5 0.0005). On the nets that carry Metal1,
the other layers have 3% to 9% more C per micrometre than on the rest of the
block's nets (Metal2 0.1624 against 0.1576, Metal4 0.1773 against 0.1628
fF/um). The fit gives that excess to Metal1, because Metal1 length marks
these nets. The excess is capacitance of the other layers, so it does not
belong in Metal1's value. The value in use comes from the same kind of fit
on route-5. The script prints the Metal1 difference as a WARNING, because
the fit does not determine Metal1. To meet the target, the technology set-up
needs Metal1's measured capacitance below.

.. list-table:: Extracted C over modelled C by routed net length, route-10
   :header-rows: 1

   * - Net length (um)
     - Nets
     - Over measured values
     - Over fitted values
     - Over values in use
   * - below 20
     - 43,862
     - 0.994
     - 1.002
     - 0.996
   * - 20 to 100
     - 18,605
     - 0.978
     - 0.983
     - 0.977
   * - 100 to 300
     - 6,661
     - 0.981
     - 0.985
     - 0.982
   * - 300 to 1,000
     - 3,618
     - 1.036
     - 1.033
     - 1.038
   * - 1,000 and more
     - 452
     - 0.960
     - 0.953
     - 0.963

Over all nets the measured and the fitted values give back the extracted
851.9 pF exactly, and the values in use give 0.11% less. Measured values of
route-10 for the technology set-up (kOhm/um, pF/um)::

   set_layer_rc -layer Metal1 -resistance 7.05724E-04 -capacitance 1.22583E-04
   set_layer_rc -layer Metal2 -resistance 4.55038E-04 -capacitance 1.58811E-04
   set_layer_rc -layer Metal3 -resistance 4.47160E-04 -capacitance 1.86120E-04
   set_layer_rc -layer Metal4 -resistance 4.37960E-04 -capacitance 1.64646E-04
   set_layer_rc -layer Metal5 -resistance 4.40837E-04 -capacitance 1.73309E-04
   set_layer_rc -via Via1 -resistance 2.0000E-02
   set_layer_rc -via Via2 -resistance 2.0000E-02
   set_layer_rc -via Via3 -resistance 2.0000E-02
   set_layer_rc -via Via4 -resistance 2.0000E-02

The check was also run on route-10 with copies of the set-up in which only
the Metal1 capacitance was changed:

.. list-table:: Metal1 C in use and the result, route-10
   :header-rows: 1

   * - Metal1 C in use (fF/um)
     - Deviation
     - Result
   * - 0.1359 (the set-up of the run)
     - +10.9%
     - FAIL
   * - 0.1348 (measured value plus 10%)
     - +10.0%
     - FAIL
   * - 0.1226 (measured value)
     - 0.0%
     - PASS, with the Metal1 warning
   * - 0.1103 (measured value less 10%)
     - -10.0%
     - FAIL

Figures of route-3
~~~~~~~~~~~~~~~~~~

Run route-3, ``6_final.odb`` with ``6_final.spef``, the layer RC in force
being route-2's fit. The fit holds 73,598 signal nets. Left out were 3,001
clock nets, 1,545 nets on SRAM pins and 514 on block ports, and no net
failed the SPEF check. C is in fF/um and R in ohm/um, and the interval is
the 95% interval of the fitted value.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Nets with it, dominated by it
     - C fitted
     - C in use
     - C deviation
     - R fitted
     - R in use
     - R deviation
     - Result
   * - Metal1
     - 41,361 (0.8%)
     - 6,093, 609
     - 0.1192 +-4.6%
     - 0.1396
     - +17.2%
     - 0.690 +-0.2%
     - 0.693
     - +0.5%
     - not determined
   * - Metal2
     - 1,273,539 (24.8%)
     - 69,632, 36,787
     - 0.1598 +-0.5%
     - 0.1844
     - +15.4%
     - 0.445 +-0.1%
     - 0.439
     - -1.5%
     - FAIL
   * - Metal3
     - 1,922,489 (37.4%)
     - 50,232, 30,669
     - 0.1894 +-0.5%
     - 0.1746
     - -7.8%
     - 0.443 +-0.1%
     - 0.441
     - -0.3%
     - FAIL
   * - Metal4
     - 1,039,646 (20.2%)
     - 7,807, 1,534
     - 0.1671 +-1.4%
     - 0.1649
     - -1.3%
     - 0.435 +-0.2%
     - 0.435
     - 0.0%
     - PASS
   * - Metal5
     - 867,717 (16.9%)
     - 3,172, 1,239
     - 0.1944 +-1.7%
     - 0.1801
     - -7.4%
     - 0.439 +-0.1%
     - 0.438
     - -0.2%
     - FAIL

Via1 to Via4 (251,328, 223,667, 31,423 and 22,022 vias) fit to 20.07,
20.03, 20.12 and 20.22 ohm, each within 0.1%, and the values in use are
within 0.3% of them. The fitted values give back the extracted total of
914.9 pF exactly, and the values in use give 1.2% less. By net length the
values in use read short nets high and nets of 300 to 1,000 um low:

.. list-table:: Extracted C over modelled C by routed net length, route-3
   :header-rows: 1

   * - Net length (um)
     - Nets
     - Over fitted values
     - Over values in use
   * - below 20
     - 45,317
     - 1.018
     - 0.966
   * - 20 to 100
     - 16,369
     - 0.986
     - 0.975
   * - 100 to 300
     - 7,564
     - 1.005
     - 1.001
   * - 300 to 1,000
     - 3,830
     - 1.027
     - 1.056
   * - 1,000 and more
     - 518
     - 0.933
     - 0.978

Metal1 carries 0.8% of the wire, in pin-access pieces of about 5 um on
6,093 nets, and only 609 nets are mostly Metal1. Its 95% interval of 4.6%
is wider than the 2.5% that a determined value needs, and the same method
on route-2 gives 0.1349 fF/um, 11.6% higher, with an interval of 2.9%. The
capacitance of these pieces is set by the cell pins beside them more than
by the layer, so no value of this block's wire determines it. Its weight in
the estimate is small: the global-route estimate of route-3 puts 137 mm of
wire on Metal1, under 2% of its wire capacitance.

The weighting is what makes the figures repeat from run to run. Fitted on
the same nets of route-2 and route-3, the two methods give:

.. list-table:: Fitted C (fF/um) on route-2 and route-3
   :header-rows: 1

   * - Layer
     - Unweighted, route-2
     - Unweighted, route-3
     - Change
     - Weighted, route-2
     - Weighted, route-3
     - Change
   * - Metal1
     - 0.1396
     - 0.1073
     - -23.1%
     - 0.1349
     - 0.1192
     - -11.6%
   * - Metal2
     - 0.1844
     - 0.1787
     - -3.1%
     - 0.1605
     - 0.1598
     - -0.4%
   * - Metal3
     - 0.1746
     - 0.1745
     - -0.1%
     - 0.1894
     - 0.1894
     - 0.0%
   * - Metal4
     - 0.1649
     - 0.1617
     - -1.9%
     - 0.1679
     - 0.1671
     - -0.5%
   * - Metal5
     - 0.1801
     - 0.1849
     - +2.7%
     - 0.1901
     - 0.1944
     - +2.3%

The unweighted fit over all signal nets is the one that route-2 and
route-3 reported. It read Metal1 11.7% low on route-2 and 30.2% high on
route-3, on the same values, and its Metal1 interval on route-3 is 34%.
Resistance agrees within 0.2% between the runs in both methods.

Fitted values of route-3 for the technology set-up (kOhm/um, pF/um)::

   set_layer_rc -layer Metal2 -resistance 4.45379E-04 -capacitance 1.59772E-04
   set_layer_rc -layer Metal3 -resistance 4.42460E-04 -capacitance 1.89412E-04
   set_layer_rc -layer Metal4 -resistance 4.34653E-04 -capacitance 1.67076E-04
   set_layer_rc -layer Metal5 -resistance 4.38955E-04 -capacitance 1.94382E-04
   set_layer_rc -via Via1 -resistance 2.0071E-02
   set_layer_rc -via Via2 -resistance 2.0028E-02
   set_layer_rc -via Via3 -resistance 2.0116E-02
   set_layer_rc -via Via4 -resistance 2.0215E-02
   # not determined: set_layer_rc -layer Metal1 -resistance 6.89617E-04 -capacitance 1.19156E-04

Timed on route-3's global-route database, these values (with the Metal1
line taken as printed) move the global-route slack of the 500 worst
endpoints closer to the extraction: the largest difference falls from
1.200 to 0.996 ns and the mean from 0.302 to 0.268 ns. They do not meet the
slack target, for the reasons given under the slack correlation below.

Figures of route-1
~~~~~~~~~~~~~~~~~~

These figures were made before the fit was weighted and before nets on
SRAM pins and block ports were left out. They are an unweighted fit of the
net totals, and they state no spread.

Run route-1, ``6_final.odb`` with ``6_final.spef``: 76,898 signal nets in
the fit, 3,025 clock nets left out, no routed net missing from the SPEF. R is
in ohm/um (ohm per via) and C in fF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um) or vias
     - R fitted
     - R used
     - R deviation
     - C fitted
     - C used
     - C deviation
   * - Metal1
     - 49,225
     - 0.690
     - 8.546
     - +1,139%
     - 0.1233
     - 0.0000
     - -100%
   * - Metal2
     - 1,044,056
     - 0.438
     - 2.535
     - +479%
     - 0.1718
     - 0.1691
     - -1.6%
   * - Metal3
     - 1,713,209
     - 0.441
     - 1.543
     - +250%
     - 0.1688
     - 0.1828
     - +8.3%
   * - Metal4
     - 1,483,306
     - 0.435
     - 0.631
     - +45.1%
     - 0.1731
     - 0.1665
     - -3.9%
   * - Metal5
     - 1,422,272
     - 0.439
     - 0.684
     - +55.7%
     - 0.1969
     - 0.0857
     - -56.4%
   * - Via1
     - 256,288
     - 20.09
     - 2.00
     - -90.0%
     -
     -
     -
   * - Via2
     - 206,266
     - 20.06
     - 2.00
     - -90.0%
     -
     -
     -
   * - Via3
     - 44,624
     - 20.10
     - 2.00
     - -90.1%
     -
     -
     -
   * - Via4
     - 34,635
     - 20.19
     - 2.00
     - -90.1%
     -
     -
     -

The fit reproduces the extraction. Summed over all nets, the fitted values
give 1,011.5 pF against 1,006.2 pF extracted (+0.53%) and 13,398.6 kOhm
against 13,395.7 kOhm (+0.02%). The kit's values give 858.7 pF (-14.7%).
Fitted resistance is the same on Metal1 to Metal5 within 2%, and the via
resistance is 20 ohm a cut, the cut resistance of the technology LEF. The
per-net capacitance also holds across net lengths:

.. list-table:: Extracted C over fitted C by routed net length
   :header-rows: 1

   * - Net length (um)
     - Nets
     - Extracted / fitted
   * - below 20
     - 46,705
     - 0.956
   * - 20 to 100
     - 17,813
     - 0.962
   * - 100 to 300
     - 7,695
     - 0.977
   * - 300 to 1,000
     - 3,920
     - 1.019
   * - 1,000 and more
     - 765
     - 1.003

The kit's Metal1 capacitance is a placeholder of 1e-10 pF/um, and its
Metal5 capacitance is less than half of what the block's Metal5 sees. The
kit's wire resistance is 1.5 to 12 times the extracted value, and its via
resistance a tenth. For the long nets that global route puts on Metal4 and
Metal5 the low capacitance outweighs the high resistance, which is why the
pre-route estimate is optimistic on the long SRAM and operand wires below.

Fitted values for the technology set-up (kOhm/um, pF/um)::

   set_layer_rc -layer Metal1 -resistance 6.89640E-04 -capacitance 1.23267E-04
   set_layer_rc -layer Metal2 -resistance 4.37714E-04 -capacitance 1.71812E-04
   set_layer_rc -layer Metal3 -resistance 4.40955E-04 -capacitance 1.68833E-04
   set_layer_rc -layer Metal4 -resistance 4.35028E-04 -capacitance 1.73126E-04
   set_layer_rc -layer Metal5 -resistance 4.39460E-04 -capacitance 1.96877E-04
   set_layer_rc -via Via1 -resistance 2.0085E-02
   set_layer_rc -via Via2 -resistance 2.0062E-02
   set_layer_rc -via Via3 -resistance 2.0101E-02
   set_layer_rc -via Via4 -resistance 2.0187E-02

Until a run has been made with these values, the target stays unmet: the
5% check compares the values that a run used with the extraction of that
same run.

Global-route slack against extracted slack
------------------------------------------

Method
~~~~~~

``slack_correlation.tcl`` times the two databases that the flow itself
timed before and after detailed routing, each in a session of its own, at
one corner and in one mode:

* the global-route database (``5_1_grt.odb``) with the estimate from its
  stored routes, which is the estimate that the repair at global route
  worked on,
* the routed database from before the repair after routing
  (``5_2_route_before_eco.odb``), extracted with OpenRCX and the platform's
  rules as ``flow/post_route_eco.tcl`` does, at nominal capacitance.

The repair after routing buffers and resizes cells on extracted wires, so
the final database holds a netlist that global route never saw, and its
paths are the ones that the repair has already mended. The script lists
the cells that differ between its two databases. Detailed routing adds
antenna diodes, which are expected, and their load is part of what the
estimate misses. Fill and decap cells are ignored. Any other difference
ends the script with FAIL, so a final database cannot be paired with the
global-route estimate by mistake.

Every endpoint's setup slack is paired by name, and the 500 endpoints with
the worst extracted slack are compared. The script prints the largest and
mean absolute difference, the mean signed difference (estimate minus
extraction), the count above the limit, the ten largest differences and
the register groups (names without bit indices) that carry most of the
difference, and fails above 0.25 ns. The paired list and each side's log
are kept in ``build/corr/``. With ``CORR_ESTIMATE=placement`` the
placement estimate of the global-route database is compared instead, and
with ``CORR_SETRC`` another set of layer values can be tried.

The earlier version of the script routed the final database again and
compared that estimate with ``6_final.spef`` in one session. On route-3
it reported 0.861 ns and 0.323 ns, on a netlist that differs from the
global-route database in 313 cells beyond antenna diodes.

Figures of route-3
~~~~~~~~~~~~~~~~~~

.. list-table:: Run route-3, 500 worst endpoints by extracted slack, slow corner
   :header-rows: 1

   * - Mode
     - WNS, estimate and extracted (ns)
     - Largest difference (ns)
     - Mean absolute (ns)
     - Mean signed (ns)
     - Above 0.25 ns
   * - func
     - -1.756, -2.234
     - 1.200
     - 0.302
     - -0.008
     - 254
   * - shift
     - 0.499, 1.164
     - 0.688
     - 0.572
     - -0.572
     - 500

The two databases differ by 112 ``sg13g2_antennanp`` diodes that detailed
routing added. The extracted WNS is at nominal capacitance, without the
1.12 scaling of the slow corner. In func mode the differences fall into two
groups of opposite sign. The lanes' operand registers read optimistic with
the estimate (``g_lane[].u_lane.a_reg[]``, 25 endpoints, mean +0.716 ns,
and ``b_reg[]``, 46 endpoints, mean +0.653 ns). Deep paths of short nets
read pessimistic (``u_rf.g_word[].stored[]``, 189 endpoints, mean
-0.144 ns, ``u_seq.op_a_word[]``, 109 endpoints, mean -0.240 ns, and
``u_rsqrt``, ``u_handover_seq`` and ``u_grid_interp`` down to -0.65 ns).

Breakdown of the worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 largest func-mode differences were broken down once by hand, and no
script of the project repeats it. For each endpoint the worst extracted
path was timed on the same pins in both sessions with ``report_checks``.
Each stage's net was then measured in both databases: the estimate's
global-route segments per layer (the debug output of
``estimate_parasitics``), its Steiner length (the placement estimate), the
routed wire per layer and its vias, and R and C from both SPEFs. A stage's
change in delay was split over the change in its load in proportion to the
parts below, using that stage's own delay per fF.

* Coupling and neighbourhood: extracted C less the routed length per layer
  times the layer values in use.
* Length: routed length less global-route length, times the estimate's C
  per um.
* Layer: the routed layer mix against the estimate's, at the values in use.
* Pins and diodes: load at the pins, which includes diodes added by
  detailed routing.
* Other: R and vias, slew carried from stage to stage, and what the linear
  split leaves.

.. list-table:: Estimate minus extraction (ns) on the worst extracted path, route-3, func
   :header-rows: 1

   * - Endpoint (``u_solve_engine.``)
     - Total
     - Clock
     - Setup
     - Coupling
     - Length
     - Layer
     - Pins, diodes
     - Other
     - Largest stage
   * - ``g_lane[0].u_lane.a_reg[12]``
     - +1.200
     - +0.059
     - +0.026
     - +1.347
     - -0.259
     - -0.007
     - 0.000
     - +0.033
     - inv_1, 575 um, +29 fF, +0.278
   * - ``g_lane[0].u_lane.a_reg[8]``
     - +1.124
     - +0.036
     - +0.066
     - +1.009
     - -0.048
     - +0.045
     - +0.017
     - -0.001
     - nand4_1, 625 um, +30 fF, 1 diode, +0.452
   * - ``g_lane[0].u_lane.a_reg[5]``
     - +1.006
     - +0.056
     - +0.049
     - +0.947
     - -0.041
     - -0.009
     - 0.000
     - +0.004
     - nand4_1, 616 um, +24 fF, +0.337
   * - ``g_lane[0].u_lane.a_reg[14]``
     - +0.944
     - +0.058
     - +0.025
     - +0.987
     - -0.114
     - -0.014
     - +0.001
     - +0.001
     - inv_1, 1,525 um, +36 fF, +0.332
   * - ``g_lane[0].u_lane.a_reg[0]``
     - +0.916
     - +0.055
     - +0.054
     - +0.982
     - -0.172
     - -0.011
     - +0.002
     - +0.006
     - nand4_1, 558 um, +26 fF, +0.347
   * - ``g_lane[2].u_lane.a_reg[21]``
     - +0.883
     - +0.038
     - +0.003
     - +0.879
     - -0.045
     - -0.008
     - +0.001
     - +0.015
     - inv_1, 769 um, +24 fF, +0.236
   * - ``g_lane[0].u_lane.a_reg[24]``
     - +0.870
     - -0.008
     - +0.023
     - +0.932
     - -0.085
     - -0.010
     - +0.002
     - +0.016
     - inv_1, 1,525 um, +36 fF, +0.270
   * - ``g_lane[0].u_lane.b_reg[3]``
     - +0.868
     - +0.038
     - +0.032
     - +1.200
     - -0.407
     - -0.007
     - +0.001
     - +0.011
     - nor2_1, 573 um, +28 fF, +0.251
   * - ``g_lane[2].u_lane.a_reg[15]``
     - +0.854
     - +0.031
     - +0.016
     - +1.117
     - -0.316
     - -0.008
     - +0.001
     - +0.012
     - buf_1, 1,125 um, +57 fF, +0.300
   * - ``g_lane[1].u_lane.a_reg[9]``
     - +0.870
     - +0.051
     - +0.006
     - +0.936
     - -0.105
     - -0.015
     - +0.001
     - -0.004
     - inv_1, 1,298 um, +49 fF, +0.363
   * - ``g_lane[2].u_lane.b_reg[12]``
     - +0.851
     - +0.021
     - +0.004
     - +0.987
     - -0.186
     - -0.003
     - +0.006
     - +0.022
     - inv_1, 722 um, +30 fF, 1 diode, +0.240
   * - ``g_lane[2].u_lane.b_reg[16]``
     - +0.845
     - +0.045
     - +0.005
     - +0.998
     - -0.192
     - -0.001
     - +0.004
     - -0.013
     - nand2_1, 206 um, +13 fF, +0.159
   * - ``g_lane[0].u_lane.a_reg[15]``
     - +1.110
     - +0.045
     - +0.013
     - +1.352
     - -0.289
     - -0.010
     - 0.000
     - 0.000
     - inv_1, 575 um, +29 fF, +0.262
   * - ``g_lane[1].u_lane.b_reg[1]``
     - +0.805
     - +0.042
     - -0.005
     - +0.997
     - -0.255
     - -0.007
     - -0.003
     - +0.035
     - buf_1, 927 um, +42 fF, +0.187
   * - ``g_lane[2].u_lane.a_reg[23]``
     - +0.798
     - +0.021
     - +0.023
     - +1.082
     - -0.305
     - -0.003
     - 0.000
     - -0.020
     - buf_1, 1,125 um, +57 fF, +0.270
   * - ``g_lane[0].u_lane.b_reg[13]``
     - +0.791
     - -0.025
     - +0.032
     - +1.157
     - -0.399
     - -0.008
     - +0.001
     - +0.033
     - nor2_1, 573 um, +28 fF, +0.251
   * - ``g_lane[0].u_lane.b_reg[15]``
     - +0.787
     - +0.039
     - +0.025
     - +1.038
     - -0.312
     - -0.015
     - -0.002
     - +0.013
     - nand4_1, 362 um, +9 fF, +0.197
   * - ``g_lane[0].u_lane.b_reg[12]``
     - +0.773
     - -0.026
     - +0.021
     - +1.193
     - -0.423
     - -0.010
     - +0.002
     - +0.015
     - nor2_1, 573 um, +28 fF, +0.251
   * - ``g_lane[2].u_lane.b_reg[9]``
     - +0.762
     - +0.048
     - +0.023
     - +0.882
     - -0.174
     - -0.007
     - +0.002
     - -0.013
     - buf_1, 655 um, +36 fF, +0.156
   * - ``g_lane[2].u_lane.a_reg[8]``
     - +0.762
     - +0.035
     - +0.026
     - +0.827
     - -0.086
     - -0.011
     - 0.000
     - -0.028
     - inv_1, 769 um, +24 fF, +0.236

The totals are those of the extracted worst path timed on the same pins.
For ``a_reg[15]``, ``a_reg[9]`` and ``b_reg[1]`` the estimate's own worst
path to the endpoint is another one, so their differences in the slack
list are +0.809, +0.854 and +0.803 ns. Every path starts at a register of
the sequencer's ``op_a_word`` or ``op_b_addr``, not at an SRAM. The map
SRAMs' read data (``u_map[0-3]_even/odd.rdata[]``, 66 of the 500
endpoints) stay within 0.232 ns.

The lane paths pass through 63 nets of 300 um or more. On them the
estimate misses the following:

* Coupling. Extracted C per um is 1.22 times the estimate's (median, 0.86
  to 1.32), 0.214 against 0.174 fF/um. Coupling is 56% of their C against
  42% for the block, and 81% of their wire is on Metal4 and Metal5. These
  are parallel operand bits fanned out to the lanes, so most of their
  length has a neighbour on each side. One value per layer cannot carry
  that, because the layer average is dominated by wire in less crowded
  places (Interconnect Scaling Challenges Explained for Designers, section
  "Why do capacitance and signal integrity become harder to control?").
* Weak drivers. Their drivers are ``sg13g2_buf_1``, ``inv_1``,
  ``nand2_1``, ``nand3_1``, ``nand4_1``, ``nor2_1`` and ``or3_1``, with
  extracted slews of 0.5 to 2.0 ns. A stage's delay moves by 5.5 ps per fF
  (median, up to 22). A long net carries 28 fF more (median, 4 to 49 fF
  for 90% of them), which costs 0.16 ns per stage (median, up to 0.45) and
  0.7 to 1.1 ns per path. The kit has no larger ``nand3`` or
  ``nand4``, so only a buffer can strengthen those stages.
* Not the length, the layers or R. The global-route length is within 1% of
  the routed length (median, 0.91 to 1.06), and the layer mix is the same,
  so detours and layer assignment add nothing here. The length column is
  negative because the short nets on the same paths are read long (below).
  The estimate's R is within 3% of the extracted R (median), and the
  global route has 1,745 vias where the routed nets have 2,286, which
  changes a stage's wire delay by less than 0.05 ns.
* Detour against the Steiner estimate. The routed length is 1.07 times the
  Steiner length (median, up to 2.76). Global route already contains this
  detour, so it matters for the step from placement to global route, not
  for this target.
* Clock and setup. The clock tree's estimate moves skew by -0.03 to
  +0.06 ns, and the larger extracted slew at the register input raises the
  setup time by up to 0.07 ns.
* Diodes. Two of the 20 paths have a diode that detailed routing added, on
  one stage each, worth 0.017 ns or less.

The pessimistic group has the opposite cause. The estimate runs a wire
from every pin to the centre of its global-route cell, so a short net reads
long. Over 73,489 signal nets the global-route length is 2.18 times the
routed length below 20 um, 1.27 times from 20 to 100 um, and 1.01 to 1.09
times above 100 um. On the six most pessimistic paths, which were broken down
the same way (``u_rsqrt.base_reg[2]``, ``u_rsqrt.part_sum[20]``,
``u_seq.op_a_word[38]`` and ``[44]``, ``u_rf.g_word[29].stored[10]`` and
``u_rf.g_word[0].stored[10]``), the short nets read 1.8 times their
extracted C (median) and 6 to 17 stages lose 0.02 to 0.09 ns each, -0.39
to -0.68 ns in all. The same holds in shift mode. The worst
endpoints there are reset pins behind the ``rst_core_n`` fan-out tree of
``sg13g2_buf_1`` on short nets, which reads 0.48 ns slow with the
estimate, and the register clock pin that the reset's input delay refers
to arrives 0.19 ns later with the estimate.

What would remove it
~~~~~~~~~~~~~~~~~~~~

Layer values alone cannot meet the target. On route-3's global-route
database, with the routed block's extraction as reference:

.. list-table:: Layer C tried in the estimate (fF/um), route-3, func
   :header-rows: 1

   * - Layer C, Metal1 to Metal5
     - Largest difference (ns)
     - Mean absolute (ns)
     - Mean signed (ns)
   * - in use: 0.140, 0.184, 0.175, 0.165, 0.180
     - 1.200
     - 0.302
     - -0.008
   * - weighted fit: 0.119, 0.160, 0.189, 0.167, 0.194
     - 0.996
     - 0.268
     - -0.050
   * - fitted to global-route length: 0.086, 0.105, 0.186, 0.171, 0.196
     - 1.155
     - 0.274
     - +0.244
   * - the same, Metal4 and Metal5 15% higher
     - 0.686
     - 0.158
     - -0.024

The best trial still misses by 0.44 ns, and its Metal2 value is 34% below
the extraction, which breaks the layer RC target. The two targets pull
apart because the estimate's wire on short nets is not the routed wire.
The changes that attack the causes are:

* Buffer long nets before routing. With a ``sg13g2_buf_8`` put at the
  driver of each of the 63 long nets in route-3's global-route database,
  the slack that the 20 endpoints lose when Metal4 and Metal5 C rises by
  20% fell from 0.725 to 0.457 ns on average (largest 0.963 to 0.687 ns),
  and their slack rose by 0.3 to 2.9 ns. Repeaters also turn the square
  law of a long wire into a linear one (On-chip interconnect RC delay,
  section "Ways to reduce wire delay"). In the flow this is
  ``repair_design -max_wire_length`` with a tighter slew limit before
  global route. A whole-block trial of ``repair_design -max_wire_length
  400`` with a 0.6 ns slew limit did not finish in 20 minutes on one thread
  and was stopped.
* Adopt the weighted layer values above.
* Space the operand buses. Wider spacing or a non-default rule on the
  ``op_a_word`` and ``op_b`` fan-out to the lanes lowers their coupling
  toward the layer average (the same reference, same section). This was
  not tried.

The short-net pessimism is in how the estimate reaches pins, and no
setting of the estimate was found that changes it. It costs slack at
global route but does not hide a violation.

A finer global-route grid was tried on route-6's global-route database,
against route-6's routed database before the repair. The router sizes its
cells at 15 times the coarser of the Metal2 and Metal3 track steps (7.2 um
here) and ignores a grid stored in the database, so the finer grids were
made by scaling those two track steps, with the layer adjustments raised to
keep each layer's capacity per micrometre. Each was routed from a copy of
the database without repair.

.. list-table:: Global-route grid against extraction, route-6, func, 500 endpoints
   :header-rows: 1

   * - Grid cell
     - Congestion iterations
     - Route time
     - Overflow
     - Largest / mean / mean signed difference (ns)
     - Short nets' estimated C over extracted
   * - 7.2 um (the flow's)
     - 30
     - 60 s
     - 0
     - 1.010 / 0.617 / -0.586
     - 2.08 (3.20 under 5 um)
   * - 3.36 um
     - 30
     - stopped after 2 h 7 min
     - never 0
     - not timed
     -
   * - 2.4 um
     - 30
     - stopped after 1 h 57 min
     - 15,000 to 21,000
     - not timed
     -
   * - 7.2 um
     - 0
     - 5 s
     - 9,293
     - 1.376 / 0.493 / -0.458
     - 2.08
   * - 3.36 um
     - 0
     - 16 s
     - 24,292
     - 1.432 / 0.306 / -0.210
     - 1.55 (2.13 under 5 um)
   * - 2.4 um
     - 0
     - 27 s
     - 29,334
     - 1.488 / 0.238 / -0.121
     - 1.45 (1.93 under 5 um)

The routes without congestion iterations still overflow, so their slacks
show only the trend. A finer grid lowers the short nets' excess C and
halves the mean pessimism, but nets under 5 um still read 1.9 times their
extracted C, 231 of the 500 endpoints stay more than 0.25 ns off, and with
congestion iterations the finer grids did not converge. The flow keeps the
router's own grid.

The pin wires, measured on route-12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-12's global-route database was timed again in sessions of their own,
after the run, with the estimator's debug output on
(``set_debug_level EST est_rc 1``). No script of the project repeats this.

* **How the estimate wires a pin.** Each pin gets a wire from its access
  point to the centre of its global-route cell, on Metal2 for 94% of the
  257,648 pins. Over all nets the mean of these wires is 3.66 um a pin,
  which is what a point spread evenly over a 7.2 um cell gives. It does not
  fall with the net's length.
* **Nets by routed length.** The estimate's wire (global route plus pin
  wires) against the routed wire per net:

  .. list-table:: Route-12, signal nets by routed length
     :header-rows: 1

     * - Routed length
       - Nets
       - Routed (um)
       - Global route (um)
       - Pin wires (um)
       - Estimate over routed
     * - under 5 um
       - 19,312
       - 68,819
       - 76,262
       - 142,647
       - 3.18
     * - 5 to 20 um
       - 22,306
       - 217,942
       - 215,114
       - 193,308
       - 1.87
     * - 20 to 100 um
       - 11,913
       - 599,213
       - 576,806
       - 182,299
       - 1.27
     * - 100 to 300 um
       - 5,266
       - 850,428
       - 820,980
       - 120,028
       - 1.11
     * - 300 um and more
       - 2,818
       - 1,909,157
       - 1,888,171
       - 57,692
       - 1.02

* **A pin can be wired to the wrong cell.** On net ``_094322_`` the
  driver's access point lies in one global-route cell and its pin shape in
  the next. The estimate routes 7.2 um between the two cells and adds pin
  wires of 3.98 and 8.49 um, 19.7 um in all, for pins 3.4 um apart. In 0.9%
  of pins the pin wire is longer than the 7.2 um cell.
* **What the pin wires cost in slack.** OpenROAD's
  ``estimate_parasitics -spef_file`` writes the estimate without the half of
  each pin wire's C that sits on the pin node (``_094322_``: 2.1 fF in the
  file, 3.1 fF in the session, and the difference is half of the 12.5 um of
  pin wire). Timed from that file, the same global route reads a largest
  difference of 0.804 ns, a mean of 0.276 ns and a mean signed difference of
  -0.216 ns, against 1.085, 0.514 and -0.481 ns. Half of the pin wires'
  C thus carries 0.27 ns of the mean pessimism. If the effect is linear,
  the whole of it carries about 0.53 ns, which is all of the mean. This was
  not timed, since no setting removes the pin wires.
* **What is left is on long nets.** The rest of the largest differences
  comes from long nets whose extracted C per um is far from their layer's
  mean. The 250 um Metal5 net ``_094406_`` on the path to
  ``u_head_rx.count[599]`` reads 47.9 fF in the estimate and 21.0 fF
  extracted (0.084 fF/um against 0.176 in the set-up), because it runs with
  no neighbours. Metal5's per-net C has a spread of 25% (sd) about its mean.
  That stage alone gives 0.36 ns of the path's 1.06 ns.
* **The other global router.** ``global_route -use_cugr`` on the same
  database gave a largest difference of 3.217 ns and a mean of 0.993 ns
  (estimate optimistic), against 1.089 and 0.512 ns for the flow's router
  routed again the same way. It is not used.

No command or setting of this OpenROAD version sets the size of the
global-route cells or the place where a pin wire ends. The pessimism on
short nets is therefore in the estimator, as this version builds it. The
layer values cannot take it up without breaking the layer RC target,
because the same Metal2 value serves the pin wires and 26% of the routed
wire.

Figures of route-1
~~~~~~~~~~~~~~~~~~

These figures come from the earlier version of the script, which routed
the final database again.

.. list-table:: Run route-1, 500 worst endpoints by extracted slack
   :header-rows: 1

   * - Mode
     - Estimate and layer RC
     - Largest difference (ns)
     - Mean absolute (ns)
     - Mean signed (ns)
   * - func
     - global route, kit values (the target)
     - 4.031
     - 1.254
     - +1.253
   * - func
     - placement, kit values
     - 7.212
     - 1.478
     - +1.478
   * - func
     - global route, fitted values
     - 0.955
     - 0.190
     - +0.032
   * - shift
     - global route, kit values
     - 0.708
     - 0.447
     - -0.447
   * - shift
     - global route, fitted values
     - 0.852
     - 0.639
     - -0.639

With the kit's values, the worst functional endpoint reads -2.733 ns with
the global-route estimate and -6.764 ns extracted::

   slack_correlation:   -2.733    -6.764    +4.031  u_solve_engine.g_lane[1].u_lane.b_reg[12]$_SDFF_PN0_/D
   slack_correlation:    1.109    -1.523    +2.632  u_solve_engine.g_lane[0].u_lane.a_reg[9]$_DFF_P_/D
   slack_correlation:    0.825    -1.797    +2.622  u_solve_engine.g_lane[0].u_lane.a_reg[12]$_DFF_P_/D

The path runs from the sequencer's ``op_b_addr`` through a buffer tree into
the lanes' operand registers. Its last net has 0.373 pF with the estimate
and 0.541 pF extracted, and it is driven by a ``sg13g2_nand3_1`` whose
output slew reaches 7.3 ns. With the fitted values the estimate follows the
extraction on average (mean signed +0.032 ns), but single endpoints still
differ by up to 0.955 ns::

   slack_correlation:   -2.299    -1.344    -0.955  u_solve_engine.u_rf.g_word[13].u_gate.u_cell/GATE
   slack_correlation:   -0.201    -1.082    +0.881  u_solve_engine.g_lane[2].u_lane.b_reg[8]$_DFF_P_/D
   slack_correlation:   -0.401     0.202    -0.603  u_csr.port_rdata[28]$_DFFE_PP_/D

Because the fitted capacitance holds within 5% for nets of every length,
the remaining differences are taken to come from the routes themselves,
where the detailed route of a net is longer or shorter than its global
route around the register file and the plate channels. Layer values cannot
remove them. The paths concerned are weak drivers on long nets, which
buffering would make far less sensitive to the route. In shift mode the
worst endpoints are reset pins of the test-mode reset bypass, which the
estimate reads 0.7 to 0.85 ns pessimistic. Its cause has not been found.

Stage margins
-------------

Method
~~~~~~

``stage_margin.tcl`` times each stage's database in a session of its own,
four sessions side by side, at the slow corner in functional mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Parasitics
     - Clocks
   * - place
     - ``3_place.odb``
     - placement estimate
     - ideal
   * - cts
     - ``4_cts.odb``
     - placement estimate
     - propagated
   * - grt
     - ``5_1_grt.odb``
     - global-route estimate from the stored guides
     - propagated
   * - route
     - ``6_final.odb``
     - the slow view's SPEF (``build/views/dalby_spc_slow.spef``), which is
       the extraction with 1.12 times its capacitance, as sign-off and the
       repair after routing read it
     - propagated

It prints the WNS step from each stage to the next and judges the
specification's target, routed WNS - (post-CTS WNS - CTS margin) >= 0. The
same figure is printed for placement and global route against their own
margins, marked as not a target. Margins are read from the run-time
platform's ``config.mk``, and the stage list is kept in
``build/corr/stage_margin.txt``.

Figures
~~~~~~~

Run route-14 is the first with the route stage on sign-off's basis:

.. list-table:: Run route-14, setup WNS at the slow corner, func mode
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Step to the next stage (ns)
   * - place
     - +0.039
     - +0.559
   * - cts
     - +0.597
     - -0.585
   * - grt
     - +0.012
     - +0.125
   * - route (1.12 times the extracted capacitance)
     - +0.137
     -

::

   stage_margin: route WNS - (cts WNS - CTS margin 0.600) = +0.139 ns PASS
   stage_margin: route WNS - (grt WNS - GRT margin 0.000) = +0.125 ns PASS (not a target)

The CTS margin of 0.6 ns now rests on route-14's drop of 0.460 ns from
the tree to the routed block, both on the slow corner's parasitics as
sign-off reads them, with 0.140 ns to spare. Route-13's route stage, timed
on ``6_final.spef`` at nominal capacitance, read +0.473 ns where its
sign-off read +0.156 ns. On sign-off's basis its drop from the tree was
0.555 ns, and the target was met by 0.045 ns, not by the 0.362 ns that the
nominal reading gave.

.. list-table:: Run route-1, setup WNS at the slow corner, func mode
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Step to the next stage (ns)
   * - place
     - -3.988
     - -741.9
     - +3.928
   * - cts
     - -0.060
     - -0.06
     - -2.672
   * - grt
     - -2.733
     - -5.0
     - -4.031
   * - route
     - -6.764
     - -213.8
     -

::

   stage_margin: route WNS - (cts WNS - CTS margin 0.600) = -6.104 ns FAIL
   stage_margin: route WNS - (grt WNS - GRT margin 0.000) = -4.031 ns FAIL (not a target)

The placed WNS is before any setup repair, since the flow repairs setup
only after the tree, so the placement step contains the repair and cannot
set the placement margin. The steps after the tree are dominated by the
operand-register paths above and by the kit's layer values. In this run the
margins of the technology set-up (PLACE 0.35, CTS 0.6, GRT 0.0 ns) cannot be
derived from measured deltas, because the estimate that the margins must
cover is not yet the one that the fitted layer values will give. The margins
should be set from the steps of the first run made with the fitted values.

Clock insertion delay and skew
------------------------------

Method
~~~~~~

``clock_skew.tcl`` runs once per corner, each corner in a session of its
own, since a clock's latency mixes corners when several are loaded. It
reads the functional constraints after ``set ::clock_tree_built 1`` with
propagated clocks, and takes each clock pin's latest rising arrival. The
pins are grouped per clock: every register, registers behind a clock gate
(gated) and the others (free), the port registers, which are those that
timing paths from data inputs end at or that paths to outputs start from,
and the nine SRAM clock pins. For each group it prints the minimum, mean and
maximum arrival, the skew (maximum minus minimum) and the largest distance
from the group's mean. It judges each SRAM clock's lead on the clk_core
registers' mean at the slow corner against 0.4 ns within 0.15 ns, the window
that the clock-tree hook uses.

Figures
~~~~~~~

.. list-table:: clk_core, arrival in ns, run route-1
   :header-rows: 1

   * - Database
     - Corner
     - Group
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - ``4_cts.odb``, placement estimate
     - slow
     - registers
     - 11,285
     - 3.005
     - 3.188
     - 3.401
     - 0.396
   * - ``4_cts.odb``, placement estimate
     - slow
     - port registers
     - 427
     - 3.049
     - 3.124
     - 3.317
     - 0.268
   * - ``4_cts.odb``, placement estimate
     - slow
     - SRAM
     - 9
     - 2.750
     - 2.826
     - 2.891
     - 0.141
   * - ``4_cts.odb``, placement estimate
     - fast
     - registers
     - 11,285
     - 1.358
     - 1.476
     - 1.600
     - 0.242
   * - ``6_final.odb``, extracted
     - slow
     - registers
     - 11,285
     - 2.861
     - 3.134
     - 4.245
     - 1.384
   * - ``6_final.odb``, extracted
     - slow
     - free
     - 5,677
     - 2.911
     - 3.158
     - 3.552
     - 0.641
   * - ``6_final.odb``, extracted
     - slow
     - gated
     - 5,608
     - 2.861
     - 3.110
     - 4.245
     - 1.384
   * - ``6_final.odb``, extracted
     - slow
     - port registers
     - 427
     - 2.944
     - 3.038
     - 3.264
     - 0.321
   * - ``6_final.odb``, extracted
     - slow
     - SRAM
     - 9
     - 2.680
     - 2.800
     - 2.910
     - 0.229
   * - ``6_final.odb``, extracted
     - fast
     - registers
     - 11,285
     - 1.259
     - 1.372
     - 2.369
     - 1.110

clk_host has 144 registers with a skew of 35 ps at the slow corner after the
tree and 44 ps after routing. After the tree every SRAM clock leads the
registers by 0.30 to 0.44 ns at the slow corner (0.16 to 0.23 ns at the
fast corner). After routing a gated branch arrives up to 1.1 ns after the
registers' mean. Its latest register is
``u_solve_engine.u_rf.g_word[40].stored[0]`` (4.245 ns). Its scan input
was also the worst hold endpoint, at -0.854 ns, when the flow repaired hold
after global route. The
late branch widens the register skew from 0.40 to 1.38 ns and moves the
mean, so the leads of ``u_coef``, ``u_map1_even`` and
``u_map1_odd`` drop to 0.22 to 0.25 ns and fail the window. The port
registers stay within 0.23 ns of their mean at the slow corner.

Utilization and outline
-----------------------

``utilization.tcl`` counts utilization as the flow does, cell and macro
area over core area. Fill cells are left out. Tie, antenna and decap cells
count as cells, and the kit has no tap or end-cap cells. The die and core
are fixed in the flow settings (``DIE_AREA``, ``CORE_AREA``) to the outline
frozen at RTL freeze, so a netlist change cannot move them. The script
holds the built die to that outline and the rows to the frozen core within
one site and one row, because the floorplan snaps the core's corner up to
the site and row grid inside the margin. In a session of its own it counts
the synthesized netlist's area as the floorplan stage does, after scan
replacement, without ABC's buffers and with one tie cell for each tied pin,
and fails when that area fills the frozen core more than two points off
the 56% target (``OUTLINE_UTILIZATION``). It also prints the outline that
the netlist alone would give, for comparison.

The outline was frozen on the figures of run route-1:

.. list-table:: Run route-1
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area, macros
     - 1,438,451 um2, 717,479 um2
   * - Cell area as the floorplan counts it
     - 1,196,397 um2
   * - Derived core and die at 56%
     - 2,187.36 x 1,561.14 um, 2,207.36 x 1,581.14 um
   * - Outline from the raw synthesized area, for comparison
     - core 2,321.76 x 1,659.42 um
   * - Built core and die
     - 2,186.88 x 1,557.36 um (1.404:1), 2,207.36 x 1,581.14 um
   * - Utilization at ``3_place.odb``
     - 58.39%
   * - Utilization at ``4_cts.odb``
     - 61.29%
   * - Utilization at ``6_final.odb`` (359,005 fill cells left out)
     - 61.61%

Checks on bad inputs
--------------------

Each script fails on a bad input kept in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Script and settings
     - Failure
   * - ``bad_corr_setrc.tcl``, the route-1 values with Metal3 C 20% high
     - rc_fit, ``CORR_SETRC``, on route-1
     - ``Metal3 ... 20.0 FAIL``
   * - ``bad_corr_rc_fit.tcl``, the route-3 values of the weighted fit with
       Metal3 C 20% high
     - rc_fit, ``CORR_SETRC``, on route-3's ``6_final.odb``
     - ``Metal3 ... +20.0 ... FAIL``, with Metal2, Metal4, Metal5 and the
       vias at PASS and Metal1 NOT DETERMINED
   * - route-3's ``6_final.odb`` and ``6_final.spef`` against its
       ``5_1_grt.odb``
     - slack_correlation, ``CORR_DESIGN``, ``CORR_SPEF``
     - ``313 cells differ ... beyond antenna diodes``
   * - ``bad_corr_slacks.txt``, one endpoint 0.41 ns off
     - slack_correlation, ``CORR_SLACKS``, ``CORR_COUNT=10``
     - ``largest difference 0.410 ns is above 0.250 ns``
   * - ``bad_corr_stages.txt``, routed WNS 0.24 ns beyond the CTS margin
     - stage_margin, ``CORR_STAGES``
     - ``= -0.240 ns FAIL``
   * - ``bad_skew_lead.env``, a 1.0 ns SRAM lead target
     - clock_skew, on ``4_cts.odb``
     - ``an SRAM clock lead is more than 0.15 ns from 1.00 ns``
   * - ``bad_util_settings.env``, 70% utilization
     - utilization, ``CORR_SETTINGS``, on ``4_cts.odb``
     - ``core 2186.88 x 1557.36 um is not the derived 1956.48 x 1398.60 um``

The slack and stage lists are judged by ``tclsh`` alone. A missing database,
SPEF or setting ends every script with FAIL.

Technology set-up after route-1
-------------------------------

``flow/platform.tcl`` now writes the fitted values of this page for Metal1
to Metal5 and Via1 to Via4, and the mean of Metal2 and Metal3 as the plain
wire RC that placement uses. The top vias keep the kit's values, because no
signal net uses them.

The same run showed nets detoured in global routing. With the fitted RC on
route-1's clock-tree database and before repair, the global-route
derating of 0.65 on Metal2 and 0.5 on Metal3 gave -8.83 ns of setup slack
(TNS -836 ns) and 7.97 m of wire, and 0.45 and 0.35 gave -1.55 ns
(TNS -57 ns) and 7.39 m, both with no overflow. The set-up takes 0.45 and
0.35.

The routed block is now repaired once more on its own extraction, scaled to
the sign-off RC corners (capacitance times 1.12 at slow and 0.88 at fast),
before fill. The stage margins stay as they were until a run with the fitted
RC measures the deltas.

Figures of route-2
------------------

Run route-2 was the first flow run with the fitted values and the lighter
derating (see the run records). The same scripts on its databases gave:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in route-2
     - Result
   * - Layer R and C before routing against OpenRCX
     - within 5%
     - R within 0.5% on every layer and via; C Metal1 -11.7%, Metal2 -6.8%,
       Metal3 -3.3%, Metal4 +5.0%, Metal5 +9.3%; total C -1.3%
     - FAIL
   * - Global-route slack against extracted slack, 500 worst endpoints
     - within 0.25 ns
     - largest difference 0.812 ns, mean 0.306 ns, global route 0.225 ns
       optimistic on average
     - FAIL
   * - Post-route WNS against post-CTS WNS less the CTS margin (0.6 ns)
     - 0 ns or more
     - -0.386 ns against +0.096 ns, +0.118 ns
     - PASS
   * - SRAM clock lead after routing, slow corner
     - 0.4 ns, within 0.15 ns
     - 0.32 to 0.45 ns; register skew 0.61 ns
     - PASS

The capacitance per layer moved because the lighter derating moved wire
from Metal4 and Metal5 to Metal2 and Metal3 (Metal2 1.39 m against 1.04 m
in route-1), where the neighbours differ. The stage deltas of route-2 are
+4.80 ns from placement (before repair) to the tree, -0.205 ns from the tree
to global route and -0.277 ns from global route to the routed block, at
the slow corner in functional mode (``build/corr/stage_margin.txt``).

Technology set-up after route-2
-------------------------------

The layer, via and plain-wire values in ``flow/platform.tcl`` are now
route-2's fit, since that run has the derating that the flow keeps:

.. list-table::
   :header-rows: 1

   * - Layer
     - R (kOhm/um)
     - C (pF/um)
   * - Metal1
     - 6.93201E-04
     - 1.39643E-04
   * - Metal2
     - 4.38773E-04
     - 1.84439E-04
   * - Metal3
     - 4.40973E-04
     - 1.74567E-04
   * - Metal4
     - 4.34722E-04
     - 1.64880E-04
   * - Metal5
     - 4.38117E-04
     - 1.80064E-04
   * - plain wire (mean of Metal2 and Metal3)
     - 4.39873E-04
     - 1.79503E-04

Via1 to Via4 take 20.07, 20.09, 20.11 and 20.25 ohm. The stage margins keep
their values, and each now states the route-2 delta that it rests on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Basis in route-2
   * - Placement
     - 0.35
     - Placement does not repair setup. The tree's repair took the block from
       -4.70 to +0.10 ns, so the margin binds nothing.
   * - Clock tree
     - 0.6
     - 0.482 ns was lost from the tree to the routed block, so 0.6 leaves
       0.12 ns.
   * - Global route
     - 0.0
     - 0.277 ns was lost from global route to the routed block. That loss is
       left to the repair on extracted wires, because repair at global route
       is slow and route-2's stopped at -0.110 ns.

The repair on the routed block now runs in up to two rounds, and the
second round extracts again. In route-2 the single round made fanout
buffers whose new nets it judged without wires, and sign-off found 153 slew
and 58 capacitance misses on them. The capacitance of each round's SPEF is
scaled by 1.12 and 0.88 in the written file, because after ``adjust_rc`` a
second extraction in the same session read 1.27 times too high.

What was not measured
---------------------

* The figures with fitted values in the route-1 sections are a trial on the
  route-1 database. Route-2 is the flow run with those values, and it
  misses the 5% and 0.25 ns targets.
* The route-2 fit has not been through a flow run yet, so how close it
  comes to the 5% target on a new route is not known.
* The global-route margin of 0 rests on the repair after routing, not on
  the measured delta.
* Slack correlation was measured at the slow corner only. Hold was not
  compared.
* The extraction is OpenRCX with the flow's rules at their single corner.
  The sign-off command extracts afresh with its own corner scaling, which
  this page does not compare.
* The shift-mode differences of route-1 on the reset bypass were not
  traced. On route-3 they are the reset fan-out tree's short nets (see the
  slack correlation).
* The route-3 layer values, the trial layer values and the buffers at the
  long nets' drivers were timed on route-3's global-route database only.
  None of them has been through a flow run, so their effect on a new route
  is not known.
* The breakdown of the worst endpoints was made once, on route-3 in func
  mode, and no script repeats it. The split of a stage's delay over its
  load changes is linear and does not separate slew carried between
  stages.
* Metal1 capacitance is not determined by this block's wire, so the 5%
  target cannot be shown for it with any set-up.
