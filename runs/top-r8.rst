top-r8: lane outputs out of the budget views, constraints read after the tree
==============================================================================

Run top-r7 with two changes. The budget views keep the lane outputs' arcs
(``VIEW_BUDGET_KEEP``), since the top's lane budget counts from the clock
port and no lane output could meet both budgets. And the top reads its
constraints again just before repair, once the spine and the register
tree's delay are built, so that the reference registers of its port budgets
are chosen on the final tree::

    [INFO FLW-0963] cts_repair: core_clk budgets count from u_weight_store/weight[135]$_SDFF_PP0_/CLK at 444.7 ps, registers' mean 445.5 ps

Flow
----

From the ECO, on the budget views (``build/bohol_hbf/eco.rpt``)::

    before: setup -76.08 ps at slow (230 endpoints under 2 ps), hold -28.76 ps at fast (151 under 5 ps), 160951 instances
    after: setup -16.30 ps at slow (162 endpoints under 2 ps), hold -26.52 ps at fast (145 under 5 ps), 160951 instances

Our own sta session on the routed top with its extraction and the flow's
constraints, on the budget views, left only the modulator inputs and one
clock gate enable (ps)::

    setup  124  -20.0  modN_smp_*, modN_re_ready -> u_subarrayN
    setup    2  -16.3  u_subarray3/re_stall -> u_ingress clock gate enables
    hold   140  -23.4  modN_smp_*, modN_re_ready -> u_subarrayN

The north ports, ``scan_in`` and the register bus now meet their budgets in
the flow. The modulator inputs cannot meet both ends. The top's modulator
budget is 450 ps and the partition's 500 ps, which leaves the south strip
50 ps for its buffer and wire at SS. The partition also asks for the data to
hold until its mean arrival at FF. Checked as the top checks the view, with
the partition's clock pin early for setup and late for hold, the strip has
no delay that meets both.

Sign-off
--------

Sign-off, on the corrected views (``-j 6``)::

    FAIL  slack        hold/func/FF: -0.00418 ns (at least 0), mod1_smp_data[19] to u_subarray1/mod_smp_data[19]; 10 of 2617 endpoints miss, by 0.02169 ns in all
    FAIL  ir           drop/VSS: 12.742 % (at most 2), 89.2 mV at clkbuf_2_3_0_core_clk_regs (336.204, 98.28)

The run ended ``SIGNOFF FAIL bohol_hbf (not signed off): 27 passed;
failed: ir, slack, record``. Record failed because the cell area, 731.62
um2, lay beyond the 2% bar from run top-r6's recorded 714.46 um2 in a run
without ``--record``. Electrical, clocks, setup, drc and the rest passed. The hold repair after the
tree reached only 3.5 ps on the budget views, where the same paths also
missed setup, and the ECO, also on the budget views, kept the fast flavours
of those paths because they looked short of setup. The IR drop is the
unstrapped row above the partitions found in run top-r7.

The same ECO on this run's routed database with the sign-off views took
hold from -20.13 to -14.62 ps in its own session. That session reads these
ports 16 ps worse than sign-off did (-4.18 ps). Each session chooses its own
reference register for the port budgets, with both corners loaded in the
flow and one in sign-off, which we take to be the cause; it was not
measured apart.

Fixes that followed
-------------------

Run top-r9 has the blockage on the unstrapped rows, a hold repair pass
after the tree that may buffer past the budget views' setup, and an ECO
that reads the partitions' sign-off views.
