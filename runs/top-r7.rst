top-r7: the top on the partition's budget views
===============================================

The top rebuilt from synthesis on the views of run hs-v1. Its flow read
the budget views, in which every partition port is held to the budget that
the partition was signed off with. Sign-off read the corrected views. The
flow and constraints were otherwise those of run top-r6. The run was
stopped after sign-off had shown three failures, and its findings went into
runs top-r8 and top-r9.

Timing in the flow
------------------

Global placement with ideal clocks ended at -11.2 ps, and after the tree
and its repair 310 endpoints missed setup at SS by up to 67.9 ps (the
flow's own report). On the routed top, our own sta session on
``6_final.odb`` with its extraction and the flow's constraints gave these
groups at SS (setup, ps)::

    136  -65.1  u_subarrayN/lane_data[*], lane_valid -> laneN_data[*], laneN_valid
      1  -21.7  u_subarray0/cfg_rvalid -> u_register_bus read gate enable
    124  -13.6  modN_smp_data[*] -> u_subarrayN/mod_smp_data[*]
     44   -7.4  u_subarray2/mod_re_data[*] -> mod2_re_data[*]

and at FF (hold), the modulator inputs by up to 18.7 ps
(``mod1_re_ready``). Three causes were found in these paths:

* The lane outputs go straight to the top's lane ports. The top has no
  register on ``dfe_clkN``, so its lane budget counts from the clock port's
  edge, while the partition's counts from its registers' mean, 94 ps later
  at SS. Held to the partition's budget, no lane output can meet the top's.
* ``re_stall`` and ``cfg_rvalid`` end at clock gate enables, whose clock
  comes about 100 ps before the registers'. These paths use more of the
  partition's 500 ps than a register would.
* The south strip has 50 ps between the top's modulator budgets (450 ps)
  and the partition's (500 ps). The budget views take the partition's
  clock pin early for setup and late for hold, as the top's own checks do,
  which costs about 5% of the pin's 180 ps insertion on each side.

The top's constraints were also read before its spine and register-tree
delay were built, so the reference register of its port budgets was chosen
on a tree that changed afterwards. In this run it still ended close to the
mean (``u_weight_store/weight[94]``, 434.8 ps late at SS on the final
extraction, against a mean of about 411 ps midway between early and late).

After routing and the ECO (``build/bohol_hbf/eco.rpt``)::

    after: setup -65.12 ps at slow (281 endpoints under 2 ps), hold -2.64 ps at fast (96 under 5 ps), 160795 instances

Sign-off
--------

With the corrected views, these checks failed. Sign-off was stopped after
30 minutes, once the finding was clear, so drc and mutants did not run::

    FAIL  electrical   slew/func/SS: 1 pins over; worst place3128/A 0.3593 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.051851 ns (at most 0.05), u_core_reset/rst$_DFF_P_/CLK at 0.47, mean 0.4181
    FAIL  ir           drop/VSS: 16.774 % (at most 2), 117 mV at clkbuf_2_3_0_core_clk_regs (342.9, 98.28)

Setup and hold (slack), lvs, routing, bench, gatesim, power, coverage and
the rest passed. The IR drop comes from the grid. The core grid's M5 straps
stop at y = 98.649 um, 1.45 um above the partitions, so the VSS rail at
y = 98.28 um has vias only at the die's two edges. In run top-r6 that row
had almost no current, and the drop there was 1.6 mV. In this run the
repair put buffers and a clock buffer on it, and 765 cells on the row read
over 5 mV. The same holds for the two rows below the partitions, where the
straps end 1.6 um short.

Fixes that followed
-------------------

* Run top-r8: the budget views keep the lane outputs' arcs
  (``VIEW_BUDGET_KEEP``), and the top reads its constraints again, with the
  tree complete, just before repair (``cts_repair_bohol_hbf.tcl``).
* Run top-r9: a placement blockage on the two rows beyond each partition's
  halo (``pdn_bohol_hbf.tcl``).
