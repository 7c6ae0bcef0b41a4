top-c1: clock tree of bohol_hbf
===============================

The top-p3 placement on the partition's clock tree views (hs-r1,
``4_cts.odb``), eight threads.

Stock tree first
----------------

With the partitions' pins left on ``core_clk``, the builder put them and the
nine clock gates on one macro tree and balanced the top's registers to the
views' insertion delay, the mean of the largest rise and fall (293 ps at SS).
On the partition's views it inserted 53 delay buffers and clocked the
partitions' pins at 271 to 298 ps and the top's registers at 583 ps. On the
older placement views (an unbuffered 812 fF clock pin and 405 ps of insertion)
it inserted 522 and clocked the registers at 3.4 ns. Either way the top
missed its share of the 600 ps budget, and the mean it balanced to is
45 ps later than the middle of the partition's registers.

Spine
-----

``cts_prepare.tcl`` is now used at the top unchanged, so every macro clock
pin leaves the net and the builder makes the tree of the top's own
registers and clock gates alone. ``cts_repair_bohol_hbf.tcl`` then:

* builds the spine. For each pair of partitions a BUFx12f beside the north
  port drives a BUFx12f above the pair, which drives a BUFx12f beside each
  partition's pin, and ``repair_clock_nets`` buffers the long wires;
* delays the register tree with BUFx12f between the port and the builder's
  tree, one at a time, until the registers' mean arrival reaches the
  partitions' pin arrival plus the middle of the view's clock tree path
  (214.8 to 280.5 ps);
* hangs each weight SRAM on a BUFx12f of its own, driven from the register
  tree net whose arrival comes nearest the scheduled 60 ps early offset;
* gives each DFE clock port a BUFx8, since its only sink is a partition's
  pin;
* reads the SDC again with the tree built and repairs setup and hold.

::

    [INFO FLW-0957] cts_repair: partitions' pins at 217.0, 216.6, 207.0, 206.7 ps, their registers at 459.4 ps mean (view 214.8 to 280.5); 11 delay buffers put the top's at 464.4
    [INFO FLW-0952] cts_repair: u_weight_store/u_sram0/u_ram from delaynet_10_core_clk at 413.1 ps, target 404.4 (registers 464.4, offset -60.0)
    [INFO RSZ-0032] Inserted 559 hold buffers.
    [INFO FLW-0953] cts_repair: u_subarray0/core_clk at 183.1 ps
    [INFO FLW-0953] cts_repair: u_subarray3/core_clk at 172.7 ps
    [INFO FLW-0954] cts_repair: u_weight_store/u_sram4/u_ram/clk at 404.9 ps
    [INFO FLW-0955] cts_repair: core_clk registers at 473.2 ps mean
    worst slack max -362.3
    worst slack min 9.7
    tns max -62137.8

Arrivals are at SS, midway between early and late, with the partition on
its views and clock wires on M5.

.. list-table::
   :header-rows: 1

   * -
     - stock tree
     - top-c1
   * - partition pins (ps)
     - 271 to 298
     - 173 to 183
   * - top's registers, mean (ps)
     - 583
     - 473
   * - partitions' registers from their views (ps)
     - 486 to 579
     - 388 to 464
   * - weight SRAM clocks against the top's mean (ps)
     - not built
     - -36 to -68
   * - delay buffers
     - 53
     - 11 and the builder's own for the clock gates
   * - hold buffers
     - 987 (on the top-p3a placement)
     - 559, 5.7% of cell area
   * - cells, area
     -
     - 4,931, 652 um2, SLVT 16.1%

The delay was chosen before legalization, which moved the spine buffers and
took the pins from 207 to 217 ps down to 173 to 183. The top's registers
therefore sit about 47 ps after the partitions' middle. Their spread from
the report below is not separated from the partitions, so the skew across
the hierarchy is not measured here. From the views it is at least 85 ps
(388 to 473 ps), within the 100 ps limit only if the top's own spread
stays under 15 ps on the late side. The delay step should follow the
legalization, or the spine buffers should be placed legally first.

The weight SRAMs came out 36 to 68 ps early against the planned 60, three of
them outside the 15 ps tolerance, because only whole levels of the tree
can be chosen. A buffer of a smaller drive, or ``insert_buffer -load_pins``
on the ones that are too early, would close the gap.

``scripts/clock_tree_report.tcl`` on ``4_cts.odb`` reads the partitions as
sinks at their pins and uses the platform's 51 ohm/um clock wires::

    FIGURE core_clk_insertion_ps 589.9
    FIGURE core_clk_skew_ps 351.0
    FIGURE reg_clk_insertion_ps 184.9
    FIGURE reg_clk_skew_ps 22.9
    FIGURE dfe_clk0_insertion_ps 37.7
    FAIL: core_clk skew 351.0 ps over 80; *u_weight_store*u_sram?*u_ram measured -92.4 to -7.0 ps against -60.0 planned

At the top that skew compares the partitions' pins with the top's registers,
so only the flat run of the whole hierarchy can judge it.

Setup
-----

Every setup miss after repair starts at a scan port: 595 at ``scan_en``
and 10 at ``scan_in``. The worst is ``scan_en`` into the partitions
(-362.3 ps at ``u_subarray3``), and the rest are the scan enables of the
weight registers, the register bus and the clock gates. The functional
paths meet, for example the weight register from the read buffer by
298.4 ps. The ``scan_en`` budget counts from the top's mean register
arrival, which is 290 ps after the partitions' pins, so the spine made those
paths worse by about that much. In sign-off ``scan_en`` is held at 0 in
``func`` and has 5 ns in ``shift``, so these misses belong to the flow's
mode only.

Global route
------------

Global routing to M7 had no overflow (4.1% of the resources, 192,160 um of
wire, 6,102 nets). Its repair then stalled on the same paths and was
stopped after 780 iterations::

     780* |       3 |      79 |       31 |      2 |     0 |    +0.0% | -406.568 |    -1396.7 |  -102490.9 |    619 | u_subarray2/scan_en

In the flow's mode ``constraints/bohol_hbf.sdc`` now checks setup from
``scan_en`` over five cycles, as shift mode does, with hold at the launch
edge. top-c2 starts again from the top-p3 placement with that constraint.
