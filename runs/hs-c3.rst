hs-c3: register file buffers two levels above the leaves
========================================================

Each register file's buffer is now the largest of ``CTS_BUF_LIST``
(BUFx12f) and is driven from two levels above the nearest leaf
(``clknet_2_1_0_core_clk_regs`` for both banks)::

    [INFO FLW-0932] cts_repair: u_sample_path/u_bank0/u_ram clocked by clkbuf_macro_38031 from clknet_2_1_0_core_clk_regs, beside clkbuf_leaf_32_core_clk_regs
    [INFO FLW-0932] cts_repair: u_sample_path/u_bank1/u_ram clocked by clkbuf_macro_38032 from clknet_2_1_0_core_clk_regs, beside clkbuf_leaf_49_core_clk_regs
    [INFO RSZ-0032] Inserted 2309 hold buffers.
    worst slack max -45.5
    worst slack min 8.0
    tns max -223.8

The register files are now clocked at 271 to 273 ps at SS (M5 clock
wires), inside the flops' 249 to 309 ps and near their mean of 280, and the
project's clock tree report passes on ``4_cts.odb``::

    FIGURE core_clk_insertion_ps 316.7
    FIGURE core_clk_skew_ps 65.1
    FIGURE core_clk_mean_arrival_ps 285.4
    FIGURE dfe_clk_insertion_ps 89.9
    FIGURE dfe_clk_skew_ps 2.4
    FIGURE offset_rows 0
    PASS

.. list-table::
   :header-rows: 1

   * -
     - hs-c1
     - hs-c2
     - hs-c3
   * - register files clocked from
     - leaf net
     - own BUFx8, one level up
     - own BUFx12f, two levels up
   * - register file clock at SS, M5 wires (ps)
     - 339 to 347
     - 331 to 336
     - 271 to 273
   * - core_clk skew, report (ps)
     - 95.4
     - 85.0
     - 65.1
   * - core_clk insertion, report (ps)
     - 347.1
     - 336.6
     - 316.7
   * - hold buffers inserted
     - 2,701
     - 2,560
     - 2,309
   * - setup WNS / TNS (ps)
     - -45.5 / -228.9
     - -45.5 / -228.1
     - -45.5 / -223.8

The report estimates clock wires at the platform's 51 ohm/um, so its
insertion delay is above the M5 figure. Either way the partition's tree
takes about 280 ps to the mean flop, against the plan's 220. The 59 clock
gates set it: a gated branch is the gate's tree (three levels, 99 um of
average sink wire), the gate and its own two levels, and the builder pads
the ungated tree with three delay buffers (about 75 ps) to match. With no
late offset in the partition's schedule, 220 ps at the top, 280 here and
half the 80 ps skew still come to 540 ps of the 600 ps limit.

The hold slack ended at 8.0 ps against the 10 ps margin, on a scan shift
path. SLVT is 31.3% of 39,318 cells (``scripts/cell_mix.py``), and hold
buffers are 2.95% of cell area.

The rotator's sine or cosine select was given its own register stage after
these runs, so the partition was built again from synthesis with this flow
(hs-r1).
