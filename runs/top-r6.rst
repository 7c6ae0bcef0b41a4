top-r6: the ECO sets the top's registers 10 ps before the partitions'
======================================================================

The clock-tree, routing and finishing stages of run top-r5, with one
change in the ECO stage: the delay buffers of the top's register tree are
set so that the top's mean register arrival at SS lies 10 ps before the
partitions' (``ECO_TREE_OFFSET``). In run top-r5 the two means were equal,
and since the top's registers spread over 87.6 ps of late arrival and the
partitions' over 56.3 ps, the top's latest register came 100.4 ps after the
partitions' earliest. The weight SRAM taps hang below the delay buffers, so
they move with the registers and keep their offset from them.

From the ECO (``build/bohol_hbf/eco.rpt``)::

    before: setup 30.29 ps at slow (0 endpoints under 2 ps), hold 9.48 ps at fast (0 under 5 ps), 160658 instances
    tree: top registers 2.8 ps from their target of 412.3 ps; 1 delay buffer flavour steps leave -1.3
    after: setup 30.91 ps at slow (0 endpoints under 2 ps), hold 9.90 ps at fast (0 under 5 ps), 160658 instances

Our own checks of the routed top (``make checks-bohol_hbf``), all PASS:
hold buffers 4.71% of cell area, SLVT 16.62%, ``core_clk`` insertion
486.4 ps and skew 87.6 ps over the top's registers, weight SRAMs -68.5 to
-58.3 ps against -60 (match), 23 of 23 scan chains, four-state reset clean.

Sign-off
--------

The whole run took 44 minutes at 8 cores::

    SIGNOFF PASS bohol_hbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +35.6 ps at SS, hold +9.9 ps at FF, data slew 301.0 ps at SS,
clock-pin slew 47.2 ps at TT, port registers within 39.0 ps of the mean at
SS, mean register arrival 411.3 ps at SS, IR drop 1.82% on VDD and 1.64% on
VSS at 177.7 mW, no DRC, mutants 96.7% and 95%.

Flat hierarchy
--------------

``make checks-flat`` on this run's sign-off netlists and parasitics and
those of run hs-e2, every report PASS::

    timing_func_SS.rpt: setup +7.4 ps, hold +23.6 ps on core_clk
    timing_func_TT.rpt: setup +129.4 ps, hold +15.6 ps
    timing_func_FF.rpt: setup +175.0 ps, hold +7.1 ps
    timing_shift_*.rpt: setup +643.6 ps at SS, hold +7.1 ps at FF
    clock_tree.rpt: core_clk insertion 486.4 ps, skew 88.0 ps across the hierarchy,
                    56.3 ps in each partition; dfe_clk 102.0 ps;
                    weight SRAMs -63.2 to -53.0 ps against -60 (match)

The worst setup path at SS lies inside each partition (``window_taps[20]``
to ``sum_low[28]`` of the Farrow filter, +7.4 ps), as in run top-r5.
