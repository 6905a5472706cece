Runs
====

Each row is one run of the flow. Slack is at the slow corner in functional
mode, before timing repair (hold: before hold repair) up to placement, and
as sign-off extracts it once the block is routed. Area is the cell area
without macros. An empty cell means that the figure was not measured.

The layout pictures (``route-*.png``) are made from each run's
``6_final.gds`` by ``flow/layout_picture.py`` in KLayout, with the kit's
layer colours::

   klayout -b -rd gds=build/flow/results/ihp-sg13g2/dalby_spc/base/6_final.gds \
       -rd layers=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
       -rd image=runs/route-14.png -rd width=800 -r flow/layout_picture.py

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - LANES 4, first engine
     - synthesis
     - 88,716
     - 
     - 
     - 
     - 
     - 
     - 1,383,700
     - synth-1.rst
   * - place-1
     - LANES 4, engine rework
     - placement
     - 65,337
     - -15.813
     - -22,392
     - -0.602
     - 0
     - 
     - 1,204,983
     - place-1.rst
   * - place-2
     - LANES 3, control words registered
     - placement
     - 56,392
     - -5.051
     - -2,347
     - -0.598
     - 0
     - 
     - 1,170,317
     - place-2.rst
   * - place-3
     - LANES 3, selects decoded ahead
     - placement
     - 54,900
     - -3.949 (0.016 after one repair)
     - -765 (0.000 after one repair)
     - -0.603
     - 0
     - 
     - 1,196,397
     - place-3.rst
   * - route-1
     - LANES 3, frozen
     - GDS and full sign-off
     - 54,900
     - -8.251 (sign-off, extracted)
     - -552 (sign-off, extracted)
     - -0.657 slow, -0.624 fast (sign-off)
     - 0
     - 0 router markers
     - 1,196,397 before repair; 61.6% utilization routed
     - route-1.rst
   * - route-2
     - LANES 3, frozen
     - GDS and sign-off without DRC
     - 54,900
     - -1.049 (sign-off, extracted)
     - -7.0 (sign-off, extracted)
     - -0.003 fast (sign-off)
     - 0
     - 0 router markers; DRC not run
     - 58.3% utilization placed; routed not measured
     - route-2.rst
   * - route-3
     - LANES 3, frozen; clean checkout, ``make signoff``
     - GDS and full sign-off, DRC included
     - 54,879
     - -0.992 (sign-off, extracted)
     - -5.8 (sign-off, extracted)
     - -0.005 fast (sign-off)
     - 0
     - 0 router markers; DRC 0 violations
     - 61.0% utilization routed
     - route-3.rst
   * - route-4
     - LANES 3, frozen; single-bit flip-flops, clock-leaf split
     - stopped in the repair after routing
     - 54,833
     - -4.93 placed; -0.022 after repair at global route
     - -1,144 placed
     - 0.030 at global route
     - 0
     - 
     - 62% utilization at global route
     - trial-1.rst (as its baseline)
   * - trial-1
     - reset copies
     - routed, repair after routing done
     - 54,643
     - +0.22 placed; -0.009 at global route; +0.134 extracted
     - 0 placed
     - -0.109 extracted, +0.006 after repair
     - 0
     - 0 router markers
     - 61% utilization at global route
     - trial-1.rst
   * - trial-2
     - reset copies
     - global route
     - 54,643
     - -1.07 placed; +0.011 after repair at global route
     - -17.7 placed
     - 0.030 at global route
     - 0
     - 
     - 60% utilization at global route
     - trial-2.rst
   * - trial-3
     - reset copies
     - global route (routing not ended in this record)
     - 54,643
     - -1.16 placed; +0.002 after repair at global route
     - 
     - 0.030 at global route
     - 0
     - 
     - 
     - trial-2.rst
   * - route-5
     - reset copies; clean checkout, ``make signoff``
     - GDS and full sign-off, DRC included
     - 54,643
     - +0.136 (sign-off, extracted)
     - 0 (sign-off)
     - -0.0007 fast (sign-off)
     - 0
     - 0 router markers; DRC 0 violations
     - 61% utilization routed
     - route-5.rst
   * - route-6
     - scan-stitch fix, registers by their pins, new grid; ``make signoff``
     - GDS; sign-off stopped in DRC
     - 
     - setup met (sign-off)
     - 
     - -0.018 fast (sign-off)
     - 0
     - DRC not finished
     - 
     - route-6.rst
   * - route-7
     - wrapper registers per macro; repair with margins
     - GDS and sign-off (DRC running at this record)
     - 
     - setup met (sign-off)
     - 0 (sign-off)
     - -0.008 fast (sign-off)
     - 0
     - DRC running
     - 
     - route-7.rst
   * - route-8
     - route-7 from the clock tree, leaf split fixed
     - GDS; sign-off, DRC unfinished when the machine stopped
     - 
     - +0.032 (sign-off, extracted)
     - 0 (sign-off)
     - +0.038 fast (sign-off)
     - 0
     - not finished
     - 61% utilization routed
     - route-8.rst
   * - route-9
     - first-sample clear; SRAM clocks measured, repair splits nets
     - GDS and sign-off; ``make signoff`` from an empty build folder
     - 
     - +0.034 (sign-off, extracted)
     - 0 (sign-off)
     - +0.036 fast (sign-off)
     - 0
     - 64,512 minimum area (no patches), 12 Metal2 width and spacing
     - 61% utilization routed
     - route-9.rst
   * - route-10
     - route-9 from the clock tree: trunk registers buffered, repair routes after its last reading
     - GDS and sign-off
     - 
     - +0.039 (sign-off, extracted)
     - 0 (sign-off)
     - +0.041 fast (sign-off)
     - 0
     - DRC 0 errors
     - 61% utilization routed
     - route-10.rst
   * - route-11
     - as route-10; ``make signoff`` of eb445d2 from an empty build folder
     - GDS and sign-off
     - 
     - +0.039 (sign-off, extracted)
     - 0 (sign-off)
     - +0.041 fast (sign-off)
     - 0
     - DRC 0 errors
     - 61% utilization routed; layout identical to route-10
     - route-11.rst
   * - route-12
     - as route-11, Metal1 C measured; placed and routed anew
     - GDS and sign-off
     - 
     - +0.156 (sign-off, extracted)
     - 0 (sign-off)
     - +0.044 fast (sign-off)
     - 0
     - DRC 0 errors
     - 58.21% of the core placed, fill left out
     - route-12.rst
   * - route-13
     - as route-12; ``make signoff`` of 93f46cb from an empty build folder
     - GDS and sign-off
     - 
     - +0.156 (sign-off, extracted)
     - 0 (sign-off)
     - +0.045 fast (sign-off)
     - 0
     - DRC 0 errors
     - 58.21% of the core placed, fill left out
     - route-13.rst
   * - route-14
     - three repairs (design review rows 41 to 43); ``make signoff`` of
       1aff311 from an empty build folder
     - GDS and sign-off
     - 54,724
     - +0.137 (sign-off, extracted)
     - 0 (sign-off)
     - +0.037 fast (sign-off)
     - 0
     - DRC 0 errors
     - 58.13% of the core placed, fill left out
     - route-14.rst
