top-r5: the top's registers balanced to the partitions' mean arrival
=====================================================================

From the placement of run top-r3 with the changes of run top-r4, and one
more: the top's register tree is delayed to each partition pin's arrival
plus the partition's own mean register arrival, which
``flow/scripts/write_arrival.tcl`` measures on the routed partition the way
the port budgets do (260.15 ps at SS), in place of the middle of the view's
earliest and latest register (234.4 ps). The ECO then sets the delay
buffers' flavours from the extracted arrivals before it trims the weight
SRAM clocks.

From the clock-tree stage::

    cts_repair: partitions' pins at 181.0, 180.7, 171.0, 170.7 ps, their registers at 436.0 ps mean (260.1 from the pin); 9 delay buffers put the top's at 435.3
    RSZ-0046 Found 293 endpoints with hold violations.   (279 HB4xp67, then 60 plain buffers)
    worst slack max 22.4, min 15.0

Global routing ended with no overflow (4.14% of the resources), setup
+11.1 ps and hold +15.0 ps, and detailed routing with no violation. The
ECO (``build/bohol_hbf/eco.rpt``)::

    before: setup 30.29 ps at slow (0 endpoints under 2 ps), hold 9.48 ps at fast (0 under 5 ps), 160658 instances
    tree: top registers -7.2 ps from the partitions' mean of 422.1 ps; 1 delay buffer flavour steps leave -0.0
    schedule: u_weight_store/u_sram1/u_ram/clk -75.9 ps from the register mean, planned -60.0; BUFx12f_ASAP7_75t_R and BUFx12f_ASAP7_75t_R give -67.8
    slew: 102 drivers to SLVT
    after: setup 28.32 ps at slow (0 endpoints under 2 ps), hold 9.90 ps at fast (0 under 5 ps), 160658 instances

Our own checks of the routed top (``make checks-bohol_hbf``), all PASS::

    cell_mix.rpt: hold buffers 4.71% of cell area (350 cells), SLVT 16.60%, utilization 47.71%
    clock_tree.rpt: core_clk insertion 498.4 ps, skew 87.6 ps; weight SRAMs -68.5 to -58.3 ps against -60 (match)
    scan_shift.rpt: 23 of 23 chains
    floorplan.rpt, four_state_rtl.rpt, four_state_netlist.rpt: PASS

Sign-off
--------

The whole run took 53 minutes at 7 cores, most of it in drc::

    SIGNOFF PASS bohol_hbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +33.0 ps at SS, hold +9.9 ps at FF, data slew 301.0 ps at SS (320
allowed), clock-pin slew 47.2 ps at TT, port registers within 39.0 ps of the
mean at SS (50 allowed), mean register arrival 422.0 ps at SS, IR drop
1.82% on VDD and 1.64% on VSS at 177.6 mW, no DRC, mutants 96.7% and 95%.

Flat hierarchy
--------------

``make checks-flat`` on this run's sign-off netlists and parasitics and
those of run hs-e2::

    timing_func_SS.rpt: PASS (setup +7.4 ps, hold +22.6 ps on core_clk)
    timing_func_TT.rpt: PASS (setup +129.4 ps, hold +15.6 ps)
    timing_func_FF.rpt: PASS (setup +178.7 ps, hold +7.8 ps)
    timing_shift_SS.rpt, timing_shift_TT.rpt, timing_shift_FF.rpt: PASS (setup +643.6 ps at SS, hold +7.8 ps at FF)
    clock_tree.rpt: FAIL: core_clk skew 100.4 ps over 100; *u_weight_store*u_sram?*u_ram measured -51.3 to -41.0 ps against -60.0 planned

The input path that failed flat in run top-r4 (``mod1_smp_first``) now
passes: hold repair reads the inputs against the same mean as the
hierarchy does, and 279 hold buffers of HB4xp67 were enough where top-r4
took 357. ``core_clk`` insertion is 498.4 ps through the hierarchy, skew
56.3 ps inside each partition and 100.4 ps across it, the top's latest
register at 498.4 ps against the partitions' earliest at about 398 ps. The
weight SRAMs read 17 ps later against the hierarchy's mean (436.9 ps, by
each sink's late arrival) than against the top's own registers (454.1 ps),
which the schedule is set from. Both items were listed in signoff/pending
and mended in run top-r6.
