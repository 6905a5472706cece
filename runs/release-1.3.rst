Release 1.3
===========

Release 1.3 of ``dalby_spc`` goes out from run route-14, the layout of
release 1.2, with two hand-off views written again. It replaces release
1.2, whose views had two faults (design review rows 44 and 45):

* The Liberty timing models counted the constraints' port driver, an
  ``sg13g2_buf_4``, into every arc: ``write_timing_model`` takes an input's
  driving cell into its arcs, and ``set_drive 0`` did not take it off. The
  models now come from the functional constraints read without
  ``set_driving_cell`` (``flow/view_constraints.tcl``), and ``make
  view-drivers`` checks that no input keeps a driver.
* The LEF had no antenna data, so an SoC's ``check_antennas`` saw no gate
  behind the block's inputs. ``flow/lef_antenna.py`` now adds each signal
  pin's gate, diffusion and partial metal areas, and ``make lef-antenna``
  shows a probe top's ``check_antennas`` flagging a long wire into
  ``clk_host`` with the data and passing it without.

The layout, the GDS, the SPEF, the netlists and the SDC files are those of
release 1.2. The block is still not signed off as the specification asks:
the global-route slack correlation target, checked by the project's own
script, is open, and the reset-path item stands as a ``tool:`` row because
sign-off cannot check it.

Source
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout
     - 1aff311 (flow, constraints and RTL as on main at this release)
   * - Commit of the views
     - 47d1874 (``flow/views.tcl``, ``flow/view_constraints.tcl``,
       ``flow/lef_antenna.py``)
   * - Run
     - route-14: ``make signoff`` in a fresh clone with an empty build
       folder, at 8 threads; its views written again by ``make views`` at
       47d1874
   * - Verdict of the recording run
     - SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record
   * - ``6_final.gds`` and ``dalby_spc.gds``, sha256
     - 75fae2d708be5b02066b2372d8ef6b67f3e017c90308f4bfc0d7f92c060314b9
   * - ``6_final.odb``, sha256
     - 0c0850c533eeda0fafd10592f4b2ab3a6efcbe5f1192509001d7f0bd4e8dfe71
   * - ``dalby_spc.lef``, sha256
     - 7e2fe65e30df9988f46310cae28e532f9bd36c52fc54ba5f2847d3f2dc3b15ba
   * - ``dalby_spc_slow.lib``, sha256
     - c1357fa79b41ea6e6b1b2f5316a8d26e2f69705c824b79622c023240d9300269
   * - ``dalby_spc_typ.lib``, sha256
     - 2f190929595fcc8ff435deb08b1a351b884dd1db7a5ea439c737dc3580c0b884
   * - ``dalby_spc_fast.lib``, sha256
     - f38491816290e225c97edefec745b64363b23fef3434e1544cb546407ce96c1d

The files stay in the run's build folder and are not committed. ``make
signoff`` rebuilds them from the committed files. ``make views`` makes the
flow stream its GDS again, since the flow's merge rule depends on a check
that always runs. The file that ``make views`` streamed at d2103ed differed
from the one above only in the dates of its header records: with those
dates masked, the two files' records were equal. After each ``make views``
the signed-off file was copied back, so the release keeps it.

What changed in the views
-------------------------

``make views`` at 47d1874 on route-14's database wrote the SDC, SPEF and
netlists of release 1.2 again, byte for byte. ``make views`` at d2103ed,
before the LEF change, wrote the same three Liberty files, byte for byte.

The LEF gained 1,810 lines, all of them antenna statements: each of the
516 signal pins has its partial metal area on each metal layer, the 327
inputs a gate area of 0.1092 to 1.4508 um2 and the 189 outputs a
diffusion area of 0.7068 to 0.7086 um2. ``flow/lef_antenna.py`` read the
gate and diffusion areas back as written. ``make lef-antenna`` passed: the
probe top's ``check_antennas`` flagged its 3,500 um wire into ``clk_host``
at a ratio of 965 against 200 and passed the 10 um wire into
``clk_core``, and it flagged nothing with release 1.2's LEF.

The three Liberty files changed as follows (new less old, in ns):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow
     - Typical
     - Fast
   * - minimum and maximum clock tree paths
     - -0.247 to -0.100
     - -0.131 to -0.053
     - -0.066 to -0.029
   * - clock to output (5,292 table values)
     - -0.247 to 0
     - -0.131 to 0
     - -0.066 to 0
   * - setup constraints (647)
     - -0.044 to +0.229
     - -0.023 to +0.121
     - -0.010 to +0.061
   * - hold constraints (642)
     - -0.229 to +0.044
     - -0.121 to +0.023
     - -0.060 to +0.010

The maximum clock tree path of clk_core is now 3.039, 1.927 and 1.314 ns
at the slow, typical and fast corners, where it was 3.271, 2.050 and 1.377
ns, and equals the latest register arrival that ``make latency`` measures
with no driver on the clock pin. An SoC timed with release 1.2's models
counted its own clock and data drivers and the block's ``sg13g2_buf_4`` as
well. The integration notes' latency table is restated on the new basis.

Targets
-------

The layout and its sign-off are release 1.2's, so every target of that
record stands as it is there, from route-14's recording run: setup +0.137
ns in func and +0.779 ns in shift at the slow corner, hold +0.037 ns at
the fast corner, DRC 0 errors, LVS clean, IR drop 0.58% on VDD and 0.33% on
VSS, latency 464 cycles, and the global-route slack correlation open at
1.162 ns.

Release check
-------------

``signoff run signoff/dalby_spc.toml --release -j 4`` ran on route-14's
build with the checkout at e205265, after the Liberty change and before
the LEF change (sign-off reads neither view), route-14's figures in
``runs/signoff.csv``, and the GDS and odb with the sums above. It ran
beside a CI run on the same machine, took 33 minutes and ends like this::

   PASS  drc          3 of 3 items passed, 1189 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  electrical   19 of 19 items passed, 1282 s
   PASS  slack        39 of 39 items passed, 1284 s
   PASS  mutants      2 of 2 items passed, 1947 s
           note: survivor 97 (control): rtl/solve_seq.sv:629: u_solve_engine.u_seq.solve_live stuck at 1 in 'solve_live && cycle >= 10'(NE_OPS)', in the logic of u_solve_engine.u_seq.ne_issuing
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalby_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with route-14's recording run and
passed. In a release of this size the command leaves out the kit's extra
DRC rules and the density check. Route-14's recording run ran the extra
rules with 0 errors (7,063 s). Density was checked in neither run; ``make
density`` on the same build found Activ and every metal layer below their
minimum, as a GDS without fill must be (see the integration notes). On the
same build ``make view-drivers``, ``make lef-antenna``, ``make latency``
and ``make reset-paths`` passed, the last in release 1.2's record.
``make antenna-strict`` (1,051 s) marked three gates inside the block at
cumulative ratios of 200.1, 200.4 and 201.8 against 200 under the stricter
copy of the kit's antenna deck; sign-off's DRC and ``check_antennas`` pass
them.

Open
----

* Global-route slack stays up to 1.162 ns pessimistic against extraction.
  The cause is the estimate's pin wires, which run from each pin to the
  centre of its 7.2 um global-route cell (see the correlation record).
* Sign-off does not judge reset-domain crossings. ``make reset-paths``
  stands in, and reads one cycle of logic only.
* One mutant survives (``solve_live`` held at 1 in ``ne_issuing``), with no
  proof of equivalence.
* The GDS holds no fill, and Activ and every metal layer lie below their
  minimum density (``make density``); fill is left to the SoC.
* Three gates inside the block stand at antenna ratios of 200.1 to 201.8
  against 200 under the stricter deck (``make antenna-strict``).
* The LEF's antenna data leaves out the vias' cut areas, and this
  OpenROAD's ``check_antennas`` does not read its partial metal areas.
* No SoC timing has been run with the views.

Closed since release 1.2
------------------------

* The Liberty timing models carry no port driver, and ``make
  view-drivers`` checks it in CI and in ``make signoff``.
* The LEF carries each signal pin's gate, diffusion and partial metal
  areas, and ``make lef-antenna`` probes them with a top's
  ``check_antennas``.
* ``make latency`` measures the integration notes' latency table, on the
  views' basis.
