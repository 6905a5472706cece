Release 1.2
===========

Release 1.2 of ``dalby_spc`` goes out from run route-14, a ``make signoff``
of commit 1aff311 from an empty build folder, whose sign-off ends SIGNOFF
PASS. It replaces release 1.1 (run route-13). Its RTL carries three repairs
(design review rows 41 to 43): ``force_cmd`` changes only with
``force_valid``, a re-enable during a first sample is kept, and the
asynchronous core reset reaches no SRAM input and no host-access decision
between clock edges. The block is still not signed off as the
specification asks: the global-route slack correlation target, checked by
the project's own script, is open, and the reset-path item stands as a
``tool:`` row because sign-off cannot check it.

Source
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the layout
     - 1aff311 (flow, constraints and RTL as on main at this release)
   * - Run
     - route-14: ``make signoff`` in a fresh clone with an empty build
       folder, at 8 threads
   * - Verdict
     - SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record
   * - ``6_final.gds``, sha256
     - 75fae2d708be5b02066b2372d8ef6b67f3e017c90308f4bfc0d7f92c060314b9
   * - ``6_final.odb``, sha256
     - 0c0850c533eeda0fafd10592f4b2ab3a6efcbe5f1192509001d7f0bd4e8dfe71

Both files stay in the run's build folder and are not committed. ``make
signoff`` rebuilds them, and the hand-off views in ``build/views``, from
the committed files. At 8 threads the flow repeats exactly (route-11
rebuilt route-10's layout bit for bit).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Route-14
   * - setup, slow corner
     - slack >= 0 at 8.620 ns
     - +0.137 ns in func, +0.779 ns in shift
   * - hold, fast corner
     - slack >= 0
     - +0.037 ns
   * - slew, capacitance, fanout
     - within the limits
     - passed
   * - clock-pin slew, typical
     - 150 ps
     - passed
   * - latency
     - 600 cycles
     - 464 cycles
   * - die area
     - at most 3,490,200 um2
     - 3,490,145 um2
   * - router's rules, antennas
     - clean
     - clean
   * - kit DRC
     - clean
     - 0 errors
   * - LVS
     - clean
     - clean
   * - static IR drop
     - 3% per rail
     - 7.00 mV on VDD (0.58%), 4.00 mV on VSS (0.33%)
   * - bench, coverage, mutants, gate simulation
     - every run passes, 90% lines and branches, 26 of 30 and 14 of 20
     - passed; 96.7% lines, 94.4% branches, 30 of 30 and 19 of 20
   * - scan shift, four-state
     - every chain shifts, no unknown control output
     - passed
   * - layer R and C against extraction
     - within 5%
     - every layer within 5%: Metal1 C -0.3% (measured to +-0.7%), Metal4
       C -2.2%, R within 2.7%, vias within 0.6%
   * - global-route slack against extraction, 500 endpoints
     - within 0.25 ns
     - 1.162 ns at most in func (mean 0.500 ns), 0.588 ns in shift (open)
   * - route WNS against CTS WNS less its margin, on sign-off's basis
     - >= 0
     - +0.139 ns
   * - SRAM clock lead
     - 0.4 ns within 0.15 ns
     - 0.365 to 0.536 ns
   * - core reset paths into SRAM inputs and csr's decision
     - none
     - none (``make reset-paths``; sign-off cannot check it)

Release check
-------------

``signoff run signoff/dalby_spc.toml --release -j 4`` ran on route-14's
build, with the checkout at 19e6c91 and route-14's figures in
``runs/signoff.csv``, beside a CI run on the same machine. The GDS and odb
had the sha256 sums given above. It took 31 minutes and ends like this::

   PASS  drc          3 of 3 items passed, 1039 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  electrical   19 of 19 items passed, 1467 s
   PASS  slack        39 of 39 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1836 s
           note: survivor 97 (control): rtl/solve_seq.sv:629: u_solve_engine.u_seq.solve_live stuck at 1 in 'solve_live && cycle >= 10'(NE_OPS)', in the logic of u_solve_engine.u_seq.ne_issuing
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dalby_spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with route-14's recording run and
passed. In a release of this size the command leaves out the kit's extra
DRC rules and the density check. Route-14's recording run ran the extra
rules with 0 errors (7,063 s). Density was checked in neither run.
``make reset-paths`` passed on route-14's routed block, and the project's
own correlation checks are those of the targets table.

Open
----

* Global-route slack stays up to 1.162 ns pessimistic against extraction.
  The cause is the estimate's pin wires, which run from each pin to the
  centre of its 7.2 um global-route cell (see the correlation record).
* Sign-off does not judge reset-domain crossings. ``make reset-paths``
  stands in, and reads one cycle of logic only.
* One mutant survives (``solve_live`` held at 1 in ``ne_issuing``), with no
  proof of equivalence.
* Density is checked by no run, and the GDS holds no metal fill.

Closed since release 1.1
------------------------

* ``force_cmd`` changes only with ``force_valid``. ``FORCE`` reads the held
  command, which is 0 after a first sample.
* ``CTRL.ENABLE`` written 0 and then 1 during a first sample makes the next
  started sample a first sample.
* A core reset never lets a refused coefficient write through, and the
  engine's SRAM requests and ``csr``'s decision change only at clock edges.
* The stage-margin check times the routed block as sign-off does, and the
  CTS margin's reason rests on that basis.
* The documents close eight open points of the interface and the
  specification and correct three statements.

Release 1.3 replaces this one. It has the same layout. Its Liberty timing
models no longer count the constraints' ``sg13g2_buf_4`` port driver into
every arc, as this release's did (clock tree paths up to 0.247 ns too long
at the slow corner), and its LEF carries antenna data, which this
release's lacked (see release 1.3).
