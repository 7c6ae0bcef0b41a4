hs-r1: the partition from synthesis to GDS
==========================================

The rotator now registers its sine or cosine select a cycle ahead of the
multipliers, and the flow's SDC times ``scan_en``, so the partition was
built again from synthesis with the clock tree flow of hs-c3 and the
routing stages. Eight threads throughout.

Placement and clock tree
------------------------

Synthesis gave 3,676 scan flops in five chains. Placement ended at -2.0 ps
(TNS -8.4 ps) with ideal clocks, so the rotator fix took the 50 ps of
hs-p4 away. After the tree and its repair::

    [INFO FLW-0932] cts_repair: u_sample_path/u_bank0/u_ram clocked by clkbuf_macro_37111 from clknet_2_0_0_core_clk_regs, beside clkbuf_leaf_0_core_clk_regs
    [INFO FLW-0932] cts_repair: u_sample_path/u_bank1/u_ram clocked by clkbuf_macro_37112 from clknet_2_1_0_core_clk_regs, beside clkbuf_leaf_67_core_clk_regs
    [INFO RSZ-0032] Inserted 2752 hold buffers.
    worst slack max -8.0
    worst slack min 9.5
    tns max -44.9

and ``scripts/clock_tree_report.tcl`` on ``4_cts.odb``::

    FIGURE core_clk_insertion_ps 339.1
    FIGURE core_clk_skew_ps 67.2
    FIGURE core_clk_mean_arrival_ps 309.9
    FIGURE dfe_clk_insertion_ps 87.5
    FIGURE dfe_clk_skew_ps 1.5
    PASS

Global route
------------

No overflow on any layer (M2 41% used, M3 28%, M4 12%), 190,144 um of
wire. Repair with global-route parasitics took nine minutes and ended at
-20.0 ps (68 endpoints, TNS -805 ps), with 36 more hold buffers.
``route_prepare.tcl`` sets the setup margin to zero for this step, since
the level's -1000 ps (meant for the floorplan) would otherwise let hold
repair spend setup slack that is not there.

``vt_recover.tcl`` then moves SLVT cells with slack to spare back to LVT.
Its first version stopped the stage::

    [INFO FLW-0941] vt_recover: above 300 ps, 1560 to LVT, 0 of them back; SLVT 27.0%, WNS -690.6 ps
    [ERROR FLW-0942] vt_recover: WNS went from -19.7 to -690.6 ps

OpenSTA's running worst slack is not updated by ``swapMaster``. The same
swaps on the clock tree database read -690.4 ps in the session, while
``report_checks`` found no path below -100 ps and a fresh session of the
written database read -17.8 ps, as before the swaps. The script now takes
its worst slack from a path search, and the second run gave::

    [INFO FLW-0940] vt_recover: 12054 SLVT of 38873 cells (31.0%), 10495 allowed, WNS -19.7 ps
    [INFO FLW-0941] vt_recover: above 300 ps, 1559 to LVT, 0 of them back; SLVT 27.0%, WNS -19.7 ps
