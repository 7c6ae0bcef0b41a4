top-r3: the top from the clock tree on, with the fixes of top-r2
=================================================================

From the placement of run top-r2, with four changes: the far-register step
leaves clock gates where the tree builder put them, starts at 35 um and puts
a chain buffer every 40 um; hold repair works to 15 ps; and the ECO gives the
drivers of nets within 5% of the 320 ps slew limit their SLVT flavour.

::

    [INFO FLW-0958] cts_repair: 9 buffers for registers far from their leaf buffer
    [INFO FLW-0957] cts_repair: partitions' pins at 181.0, 180.7, 171.0, 170.7 ps, their registers at 410.2 ps mean (view 200.3 to 268.4); 7 delay buffers put the top's at 403.0
    [INFO RSZ-0032] Inserted 961 hold buffers.
    eco: before: setup 21.48 ps at slow (0 endpoints under 2 ps), hold 3.79 ps at fast (1 under 5 ps), 161348 instances
    eco: slew: 102 drivers to SLVT
    eco: after: setup 21.48 ps at slow (0 endpoints under 2 ps), hold 8.70 ps at fast (0 under 5 ps), 161348 instances

Global routing ended with no overflow and detailed routing with no
violation.

Sign-off
--------

The first whole run read ``levels`` as failed, because the partition's own
run was emptying and rewriting its folder when it started (``--only
levels`` passed alone a minute later); it also took one partition's power
for the block's. The second whole run, at 12 cores and 37 minutes, 33 of
them in drc::

    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_register_bus/_492_/B2 0.3297 ns (at most 0.32) [open: ...]
    PASS  slack, clocks, ir (1.82% VDD, 1.64% VSS at 177.6 mW), drc, lvs, gatesim, mutants, levels and 20 more
    SIGNOFF OPEN bohol_hbf (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +27.3 ps at SS, hold +7.9 ps at FF, clock-pin slew 49.4 ps at TT,
port registers within 42.1 ps of the mean. Flat timing of the hierarchy
(``make checks-flat``) meets setup and hold in both modes at SS, TT and FF:
setup +2.1 ps at SS and hold +9.0 ps at FF, both inside a partition.

Our own checks of the routed top (``make checks-bohol_hbf``)::

    cell_mix.rpt: FAIL: hold buffers 9.56% of cell area over 8.0%
    clock_tree.rpt: FAIL: core_clk skew 128.7 ps over 100; *u_weight_store*u_sram?*u_ram measured -81.5 to -52.4 ps against -60.0 planned
    scan_shift.rpt: PASS (23 of 23 chains)
    floorplan.rpt: PASS
    four_state_rtl.rpt: PASS
    four_state_netlist.rpt: PASS

.. list-table::
   :header-rows: 1

   * - top, extracted
     - top-r2
     - top-r3
   * - sign-off hold at FF
     - -5.0 ps (78 endpoints)
     - +7.9 ps
   * - clock-pin slew at TT
     - 60.78 ps (2 pins over 60)
     - 49.4 ps
   * - data slew at SS
     - 334.9 ps (2 pins over 320)
     - 329.7 ps (1 pin)
   * - hold buffers, share of the top's cell area
     - not measured
     - 9.56% (966)
   * - ``core_clk`` skew over the top's own registers
     - 115 ps (sign-off's figure)
     - 128.7 ps (our script, SS)

What is open after this run, each in signoff/pending:

* One data pin is 9.7 ps over the slew limit: ``cfg_rdata[115]`` runs 128 um
  from ``u_subarray3``'s pin to the register bus with no buffer of the top,
  so neither repair nor the flavour swap can drive it harder. A buffer beside
  each partition output pin is the fix.
* The far-register chains fix the clock slew but put their registers up to
  99 ps after the mean arrival, so the skew over the top's registers is
  128.7 ps. They need a tap earlier in the tree, so that the chain's delay
  replaces part of the tree's instead of adding to it.
* Hold repair to 15 ps left 9.56% of the top's cell area in hold buffers.
* One weight SRAM clock is 21.5 ps earlier than its planned 60 ps.
