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

Detailed route and finishing
----------------------------

Detailed routing took 77 minutes on eight threads, twice the time that
similar ASAP7 blocks took. The first pass left 9,698 violations and the
next two 1,123 and 721. Seven markers on M2 and M3 held through two
iterations before the sixth cleared them::

    [INFO DRT-0199]   Number of violations = 9698.
    [INFO DRT-0199]   Number of violations = 1123.
    [INFO DRT-0199]   Number of violations = 721.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The final report, from the extracted SPEF read once for both corners,
gave a setup WNS of -1.1 ps (one endpoint) and a hold WNS of +0.8 ps.
Setup came out 19 ps better than at global route. Its own static drop
estimate, with the stock activity and every M6 pin as a source, was
36.6 mV on VDD.

On ``6_final.odb`` and its SPEF, the project's scripts gave::

    FIGURE core_clk_insertion_ps 303.4
    FIGURE core_clk_skew_ps 56.6
    FIGURE core_clk_mean_arrival_ps 279.4
    FIGURE dfe_clk_insertion_ps 76.9
    FIGURE dfe_clk_skew_ps 2.0
    FIGURE offset_rows 0
    PASS

    FIGURE hbf_subarray_cells 39032
    FIGURE hbf_subarray_slvt_pct 26.89
    FIGURE hbf_subarray_hold_buffer_area_pct 3.39
    FIGURE hbf_subarray_utilization_pct 58.01
    PASS

The slow, typical and fast timing models and the abstract were then
written from ``6_final`` with its SPEF, one corner a session. Their
clock-to-output of ``lane_valid`` at the smallest load is 227, 161 and
122 ps, so no view took another corner's values.

``hbf_subarray_routed.png`` showed the routed partition's cells, coloured
as in ``hbf_subarray_placed.png``. It has since been replaced by the picture
of the clean rebuild, drawn with a legend of its own (runs/clean-build.rst).

Sign-off
--------

``signoff run signoff/hbf_subarray.toml`` on this GDS and database (six
cores, 28 minutes) ended::

    FAIL  slack        41 of 42 items passed, 211 s
            fail setup/func/SS: -0.00109 ns (at least 0), u_sample_path/u_farrow/second_half$_SDFF_PP0_/QN to u_sample_path/u_farrow/sum_low[28]$_DFF_P_/D; 1 of 7564 endpoints miss, by 0.00109 ns in all
    FAIL  gatesim      23 of 24 items passed, 1570 s
            fail synth/test=symbol_length: fails from seed3: BENCH FAIL, after: ERROR 2570.000 ns: lane output after a release with no symbol
    FAIL  structure    4 of 6 items passed, 67 s
            fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": cfg_rdata[25], cfg_rdata[26], cfg_rdata[27], cfg_rdata[28], cfg_rdata[29] and 2 more
            fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[25], cfg_wdata[26], cfg_wdata[27], cfg_wdata[28], cfg_wdata[29] and 2 more
    SIGNOFF FAIL hbf_subarray (not signed off): 25 passed; failed: gatesim, structure, slack, record

The setup miss is the Farrow's ``sum_low`` sum, 36 cells from
``second_half``, all SLVT but one OR3x1 in RVT. The gate simulation miss
is on the synthesized netlist from one random start, and the final netlist
passes every run. The structure items are register bus bits that the
partition does not use. The run was not recorded, since it failed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - -1.1
     - 178.8
     - 248.2
   * - setup slack, shift (ps)
     - 625.9
     - 753.7
     - 822.9
   * - hold slack, func and shift (ps)
     - 21.6
     - 15.5
     - 5.3
   * - core_clk mean arrival (ps)
     - 260.2
     - 189.9
     - 150.7

Clock skew 54.9 ps, port skew 24.3 ps, clock pin slew 31.5 ps, power
35.2 mW (19.1 mW in the register files), static drop 2.9 mV (0.42%), no
router or DRC marker (9,877 markers of rules that stock blocks break are
not judged), 39,032 placed cells and 58.4% utilization.
