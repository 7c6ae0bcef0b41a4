make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 7e1b479, with an empty
build folder, at 8 threads (``FULL_CORES``), next to other work on the same
machine. It took 4 hours 46 minutes (17,181 s) and ended with exit status 2,
because the top of that commit was not yet signed off. Its summary
(``build/signoff_summary.txt``)::

    make signoff started 2026-12-21 05:40:49 UTC
    partition to GDS: done 2026-12-21 07:47:09 UTC
    partition views: done 2026-12-21 07:48:55 UTC
    sign-off of hbf_subarray: SIGNOFF PASS hbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record 2026-12-21 08:06:03 UTC
    top to GDS: done 2026-12-21 08:49:36 UTC
    sign-off of bohol_hbf: SIGNOFF OPEN bohol_hbf (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record 2026-12-21 09:34:53 UTC
    checks-hbf_subarray: PASS (cell_mix, clock_tree, scan_shift, floorplan)
    bohol_hbf/cell_mix.rpt: FAIL: hold buffers 9.56% of cell area over 8.0%
    bohol_hbf/clock_tree.rpt: FAIL: core_clk skew 128.7 ps over 100; *u_weight_store*u_sram?*u_ram measured -81.5 to -52.4 ps against -60.0 planned
    checks-bohol_hbf: FAIL (scan_shift, floorplan, four_state_rtl, four_state_netlist pass)
    flat/timing_*.rpt: PASS in func and shift at SS, TT and FF
    flat/clock_tree.rpt: FAIL: core_clk skew 128.7 ps over 100; *u_weight_store*u_sram?*u_ram measured -107.0 to -77.9 ps against -60.0 planned
    checks-flat: FAIL
    make signoff ended 2026-12-21 10:27:10 UTC

Both sign-off runs recorded their figures with ``--record``, and
runs/signoff.csv of the clone was unchanged afterwards: the rebuilt
partition and top gave the figures of runs hs-e2 and top-r3 exactly, and
every own check gave the figures recorded for those runs. The chain at that
commit therefore reproduces the committed results from the sources.

The top's changes of runs top-r4 to top-r6 came after this commit. The
chain at the current commit has not been run from a clean checkout. Its top
steps were run one by one in runs top-r4 to top-r6. Its partition steps
are those of this run with two differences that were read, not run: the
partition's ECO gained two steps that act only on a level with schedule
rows or tree delay buffers, of which the partition has neither, and the new
step write_arrival.tcl writes the partition's mean register arrival for the
top (it was run on the routed partition of run hs-e2: 260.15 ps at SS).
