route-11: main from an empty build folder
=========================================

Run route-11 is ``make signoff`` in a fresh clone of commit eb445d2, with an
empty build folder and 8 threads. No database came from an earlier run.
Its flow, constraints and RTL are route-10's, whose checkout was brought
from dfe02d7 to ad99422 before its route stage and whose build took
route-9's databases up to placement.

The layout is route-10's, bit for bit. ``2_floorplan.odb`` to
``5_2_route_before_eco.odb`` have the same sha256 as route-10's, and so do
``6_final.def`` and ``6_final.v``. ``6_final.spef`` differs only in its
``*DATE`` line, and ``6_final.gds`` only in the dates of its library and
cell headers (the GDS records were compared one by one with those dates
left out). The picture is therefore route-10's.

.. image:: route-10.png
   :width: 600

Flow
----

The flow log repeats route-10's repair: round 1 split 6 nets, round 2
split 3, and the third reading found nothing left to repair. The clock tree
was done 19 minutes after the start, global route 7 minutes later, and
routing with the repair at 16:53, 2 h 10 min after the start. The GDS was
written 2 h 14 min after the start. Other runs shared the machine for the
whole time.

Sign-off
--------

::

   PASS  lock design size structure crossings placement equiv bench coverage
         antenna grid parasitics electrical slack corners macros gatesim power
         mutants routing clocks constrained exceptions sdc rtl ir lvs
   PASS  drc      3 of 3 items passed, 6491 s (density not checked; the SRAMs are
                  black boxes)
   SIGNOFF PASS dalby_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift (9 chains, 2,922 cycles), four-state, simulation-tests,
   corr-stages (+0.195 ns), clock-skew, utilization, corr-tests, check-tests: passed
   corr-rc: FAIL (Metal1 not determined, +-4.1%)
   corr-slack: FAIL (largest difference 1.024 ns, mean 0.524 ns)

Setup slack is +0.039 ns (func, slow) and hold slack +0.041 ns (fast), as
in route-10. ``runs/signoff.csv`` was written again by this run's recording
sign-off and came out byte for byte as route-10's. The sign-off run took
1 h 48 min, nearly all of it the kit's DRC. ``make signoff`` exits with an
error, because corr-rc and corr-slack fail.

The layer RC check of this run is the fit of the net totals that commit
eb445d2 carries. Its present method, which measures each layer on the
extracted network, was run on route-11's routed database after the run::

   rc_fit: extracted network against the SPEF, C 851.9 pF against 851.9 pF (-0.000%), R 12219.9 kOhm against 12219.8 kOhm (+0.001%)
   rc_fit: Metal1      51997   1.1%   6683 |   0.1226   0.8    13   0.1341   4.1   +9.4   0.1359  +10.9 | ... | FAIL
   rc_fit: WARNING Metal1 C fitted 0.1341 and measured 0.1226 are more than 5.0% apart, and the fit does not determine it
   rc_fit: FAIL Metal1 C more than 5.0% from extraction, with a warning: fit and measurement apart on Metal1 C, where the fit does not determine the value

Metal1 capacitance is determined now (+-0.8%), and the value in use is
10.9% above it. Metal2 to Metal5 are within 4.0%, resistance within 2.5%
and vias within 0.6%.

Result
------

A ``make signoff`` of main from an empty build folder reproduces route-10
exactly at 8 threads. The open targets are those of route-10: the layer
capacitance of Metal1 and the global-route slack correlation, which the
project's own scripts check.
