Clean build at 43209e2 and the hand-off checks
==============================================

``make signoff`` ran in a fresh clone of commit 43209e2 (the flow of runs
hs-e2 and top-r6 with the outline goals in the limits), with an empty build
folder, at 8 threads, next to other work on the same machine. It ended with
exit status 0 after 18,362 s (5 h 06 min)::

    make signoff started 2026-12-21 12:53:52 UTC
    partition to GDS: done 2026-12-21 14:56:32 UTC
    partition views: done 2026-12-21 14:59:25 UTC
    sign-off of hbf_subarray: SIGNOFF PASS hbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record 2026-12-21 15:21:32 UTC
    top to GDS: done 2026-12-21 16:20:51 UTC
    sign-off of bohol_hbf: SIGNOFF PASS bohol_hbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record 2026-12-21 17:06:27 UTC
    checks-hbf_subarray: PASS (cell_mix, clock_tree, scan_shift, floorplan)
    checks-bohol_hbf: PASS (cell_mix, clock_tree, scan_shift, floorplan, four_state_rtl, four_state_netlist)
    flat/timing_*.rpt: PASS in func and shift at SS, TT and FF
    flat/clock_tree.rpt: PASS
    checks-flat: PASS
    make signoff ended 2026-12-21 17:59:54 UTC

Both sign-off runs recorded their figures with ``--record``, and
runs/signoff.csv of the clone was unchanged afterwards, so the rebuild gave
the figures of runs hs-e2 and top-r6 exactly, the two outline goals
included (10,105.7 um2 against 10,106 and 96,612.9 um2 against 96,613). The
own checks gave the figures recorded for those runs (hold buffers 3.39% and
4.71%, SLVT 26.9% and 16.6%, flat setup +7.4 ps at SS and hold +7.1 ps at
FF, insertion 486.4 ps, skew 88.0 ps).

The checks added after that commit ran on the same databases, from the
commit that adds this record, with ``make BUILD=... CHECKS=...`` pointed
at the clean build. The flow files they read are those of 43209e2.

Skew table
----------

The table now has one row per offset clock pin, with setup at SS and hold
from a run at FF (``make checks-bohol_hbf``). runs/skew_table.csv is its
output. Each of the six weight SRAM clocks is within 15 ps of its -60 ps
plan against the mean of the top's registers:

.. list-table::
   :header-rows: 1

   * - pin
     - measured (ps)
     - setup slack, SS (ps)
     - hold slack, FF (ps)
     - hold bought at FF (ps)
   * - ``u_sram0/u_ram/clk``
     - -60.2
     - 263.2
     - 36.6
     - 27.5
   * - ``u_sram1/u_ram/clk``
     - -67.9
     - 259.6
     - 50.1
     - 43.5
   * - ``u_sram2/u_ram/clk``
     - -68.5
     - 318.9
     - 26.2
     - 49.1
   * - ``u_sram3/u_ram/clk``
     - -58.7
     - 304.4
     - 9.9
     - 39.3
   * - ``u_sram4/u_ram/clk``
     - -58.3
     - 251.3
     - 42.0
     - 44.2
   * - ``u_sram5/u_ram/clk``
     - -59.0
     - 244.7
     - 37.1
     - 37.6

Each early clock costs its SRAM's inputs setup equal to the offset, which
they can spare, and buys the hold that would otherwise take buffers. A
table that lacks a pin's FF row stops the check with FAIL (seen with a
table cut to its first two pins).

Known-risk paths
----------------

``scripts/risk_paths.tcl`` passed all 12 reports (partition, top and flat
hierarchy, func and shift, SS and FF). The figures are in the
specification (Clock tree and scheduled skew). It failed as it should on a
renamed accumulator register (group matched nothing), on a 600 ps period
(accumulator setup -89.2 ps), with the FIFO's max-delay lines removed, and
on the top at 900 ps (``fh_ready`` -44.9 ps).

Views against the layout
------------------------

``scripts/view_check.tcl`` fails at every corner::

    FAIL: 983 of 1206 figures differ by over 2% or 2 ps: 8 by bound (worst -245.5 ps, setup_func resets core_rst_n), 752 by derates (worst -28.9 ps, setup_func south mod_smp_first), 221 by late only (worst 103.6 ps, output_min_func south mod_re_valid), 1 by late only and port wire (worst 9.6 ps, output_min_shift scan scan_out[3]), 1 by port wire (worst -9.1 ps, output_max_shift scan scan_out[4])

With the derates taken out of both sides, setup, hold and insertion agree
to 0.00 ps and clock-to-output to 1.15 ps, so the timing model itself is
sound. The differences are what ``write_timing_model`` leaves out:

.. list-table::
   :header-rows: 1

   * - cause
     - figures
     - worst at SS, TT, FF (ps)
     - effect at the top
   * - the SDC's 5% derates are not in the view's arcs
     - 752
     - -28.9, -21.0, -16.6
     - input setup and hold optimistic
   * - only the late clock-to-output is written
     - 218 to 221
     - 103.6, 78.0, 64.8
     - hold after partition outputs optimistic
   * - the reset ports' ``set_max_delay -ignore_clock_latency`` bound
     - 8
     - -245.5, -185.0, -150.9
     - reset recovery optimistic
   * - the port wire of ``scan_out[3]`` and ``scan_out[4]``
     - 2 to 6
     - -9.1, -10.7, -12.0
     - scan output delay optimistic

The FF view checked against the SS layout failed on 1,152 of 1,206 figures,
as a bad input should. The flat run times the hierarchy on the partition's
netlist and meets setup and hold in both modes at every corner, so the
built block is not affected; the views handed to integration are. The miss
stands in signoff/pending (``hbf_subarray_views``) until the views are
written with derated arcs, an early clock-to-output and the reset bound.

Flat against hierarchical timing
--------------------------------

``scripts/flat_correlation.py`` compared each level's 20 worst setup (SS)
and hold (FF) endpoints of sign-off with the flat run. They agree: the
largest difference is 2.6 ps for the partition (setup, u_subarray3's
weighting products) and 5.0 ps for the top, with none over 10 ps in either
mode. The level sessions, on sign-off's netlist, SPEF and constraints as
read, reproduce sign-off's slack to 0.00 ps. A run of the 100 worst
endpoints (func only) reaches the top's endpoints at the partition's view
pins from rank 68 on, and 14 of them differ by over 10 ps, the flat run
worse by up to 29.9 ps (``mod_smp_first``, still 52.0 ps of slack flat).
That is the derate that the views leave out (above). The partition's port budgets do not hold on the other side in five
groups:

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - used in the flat run (ps)
     - worst port
   * - north inputs, setup
     - 500
     - 515.6
     - ``cfg_wdata[9]`` of u_subarray0
   * - north outputs, setup
     - 500
     - 532.5
     - ``cfg_rvalid`` of u_subarray0
   * - north outputs, hold
     - 0
     - -7.5
     - ``cfg_rdata[19]`` of u_subarray2
   * - modulator inputs, hold
     - 0
     - -1.3
     - ``mod_smp_data[7]`` of u_subarray0
   * - scan inputs in func mode, setup
     - 500
     - 579.1
     - ``scan_in[2]`` of u_subarray3

The top is timed on the view, whose arcs hold the partition's own path, so
the top's repair closed each of these paths across the hierarchy and never
saw the partition's budget. Every one has slack in the flat run, taken from
the partition's internal margin. The top's flow needs the budgets as
constraints on its paths to and from the partition pins. The check stands
in signoff/pending (``bohol_hbf_flat_budgets``) until a top run meets them.

What was not run
----------------

The added checks were not run by ``make signoff`` itself, since the clean
clone predates them. No part of the flow was changed in this work, so no
new layout was made.
