top-c2: spine balanced after the port's load moves
==================================================

As top-c1, from the top-p3 placement, with two changes:

* in the flow's mode, setup from ``scan_en`` is checked over five cycles of
  its clock (``constraints/bohol_hbf.sdc``);
* the register tree delay is chosen with the partitions' pins measured again
  after each delay buffer, and each buffer legalized first.

A first attempt at the second change legalized the spine but still measured
the pins once, before the delay buffers. It put the pins at 207 to 217 ps and
the registers at 465.5 ps, and was stopped. Once the builder's tree sits
behind the first delay buffer, the port drives only the spine roots and the
pins come 35 ps earlier, which is what moved them in top-c1.

Clock tree
----------

::

    [INFO FLW-0957] cts_repair: partitions' pins at 183.2, 182.8, 173.2, 172.8 ps, their registers at 425.6 ps mean (view 214.8 to 280.5); 8 delay buffers put the top's at 418.1
    [INFO FLW-0952] cts_repair: u_weight_store/u_sram3/u_ram from delaynet_10_core_clk by BUFx8_ASAP7_75t_L at 357.1 ps, target 358.1 (registers 418.1, offset -60.0)
    [INFO RSZ-0032] Inserted 591 hold buffers.
    [INFO FLW-0955] cts_repair: core_clk registers at 422.6 ps mean
    worst slack max -87.2
    worst slack min 10.2
    tns max -208.8

.. list-table::
   :header-rows: 1

   * - at SS, M5 clock wires (ps)
     - top-c1
     - top-c2
   * - port to partition pins
     - 173 to 183
     - 173 to 183
   * - partitions' registers from their views
     - 388 to 464, mean 426
     - 388 to 464, mean 426
   * - top's registers, mean
     - 473
     - 423
   * - weight SRAM clocks against the top's mean
     - -36 to -68
     - -35 to -65
   * - setup WNS / TNS after the tree
     - -362.3 / -62138
     - -87.2 / -209
   * - hold WNS after the tree
     - 9.7
     - 10.2
   * - hold buffers
     - 559
     - 591

The top's register mean is now 3 ps from the partitions' middle. With the
partitions' own spread of 66 ps from their views, the skew across the
hierarchy stays under 100 ps if the top's registers fall within about 20 ps
of their mean on the early side and 40 ps on the late side. Insertion
through a partition is 183 + 280.5 = 464 ps at SS before derating, against
600.

The setup misses left are the scan ports of ``u_subarray3``, at the east end
of the row, with the chain ports on the west edge::

    SETUP -87.2 scan_in[18] -> u_subarray3/scan_in[3]
    SETUP -83.7 scan_in[17] -> u_subarray3/scan_in[2]
    SETUP -28.7 u_subarray3/scan_out[0] -> scan_out[15]

These keep 500 ps in ``func`` mode at sign-off too, so they are real.

Global route
------------

No overflow (4.1% of the resources, 192,255 um, 6,119 nets). Repair took
13 s::

    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    globalroute__timing__setup__ws -120.224
    globalroute__timing__setup__tns -468.03
    globalroute__timing__hold__ws 10.0046
    globalroute__timing__drv__max_slew 56

``scripts/cell_mix.py`` on ``5_1_grt.odb`` passes: 5,060 cells, 674.7 um2,
SLVT 15.9%, hold buffers 5.9% of cell area, utilization 47.7%.

The slew misses are led by the weight SRAMs' clock buffers. All six hang on
``delaynet_10_core_clk``, driven by one BUFx8 at (308, 147) um, and the
westmost buffer at (181, 175) um sees 374 ps against a limit of 320::

    clkbuf_sram_11357/A                   320.0  373.7  -53.7 (VIOLATED)

Detailed route
--------------

Detailed routing to M7 took 32 minutes on eight threads (577% CPU, 18 GB
peak) and ended clean::

    [INFO DRT-0199]   Number of violations = 1665.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 118.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 89.       (iteration 2)
    [INFO DRT-0199]   Number of violations = 2.        (iteration 4)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 5)
    Total wire length = 181423 um.
    Total number of vias = 51564.

With ``final_prepare.tcl`` giving M8 and M9 their resistance, the final
report's drop analysis ran (no PSM-0021)::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Worstcase IR drop: 6.03e-03 V
    Percentage drop  : 0.96 %

That figure takes the flow's own sources and the partitions by their
abstracts, so it is not the sign-off drop.

GDS
---

The partition's ``6_final.gds`` (the routed hs-r1 partition, whose clock tree
views the top was built on) existed by then, and the merge took it::

    [INFO] GDS_ALLOW_EMPTY=fake.*
    [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

Routed timing
-------------

``6_final.odb`` with ``6_final.spef`` read for each corner, clocks
propagated, the partitions by their clock tree views:

.. list-table::
   :header-rows: 1

   * -
     - SS
     - FF
   * - setup WNS / TNS (ps)
     - -104.3 / -339.0
     - met
   * - hold WNS (ps), core_clk / reg_clk
     - 29.7 / 24.9
     - 0.6 / 4.9
   * - port to partition pins (ps)
     - 159.2 to 179.5
     - 107.4 to 123.8
   * - top's core_clk registers (ps)
     - 379.0 to 462.5, mean 403.8
     - 233.5 to 290.9, mean 247.2
   * - partitions' registers from their views (ps)
     - 374.0 to 460.0
     - 232.9 to 292.1
   * - skew across the hierarchy (ps)
     - 88.5
     - 59.2
   * - weight SRAM clocks against the top's mean (ps)
     - -43.5 to -70.5
     - -18.4 to -43.6
   * - reg_clk registers (ps)
     - 144.0 to 158.3
     - 82.0 to 90.6

Arrivals are midway between early and late. The figures across the
hierarchy take the partition's views from its placement estimate, not its
routed tree, and no flat run of the whole hierarchy has been made. The six
setup misses are the scan ports of ``u_subarray3``, worst
``u_subarray3/scan_out[3]`` to ``scan_out[18]``. The ORFS final report,
which reads the SPEF once, gives -104.3 ps setup and -2.6 ps hold.

72 nets miss the 320 ps slew limit, worst ``u_ingress/_587_/Y`` at 437.6 ps.
Global route repair left 56 of them, and nothing repairs them after it.
At SS ``u_sram0`` is 16.5 ps short of its scheduled 60 ps, just outside
the 15 ps tolerance, and the other five are within it. The cells pass
``scripts/cell_mix.py`` (5,060 cells, 674.7 um2, SLVT 15.9%, hold buffers
5.9% of cell area).

Still to do
-----------

The top's registers spread 83.5 ps at SS. Which branches set the late end
was not examined. The routed views of the
partition will move its pins and latencies, and the top has to be built
again on them, from the floorplan if its outline or pins change.

``cts_repair_bohol_hbf.tcl`` now feeds each SRAM's buffer from a tap buffer
beside the driver of the chosen net, so that the tree net sees six short
loads. Its POST_CTS_TCL alone was tried on the top-p3a clock tree, one
thread, where it put the SRAMs 49 to 67 ps before the registers' mean of
426.1 ps, all six within 15 ps of the schedule. Its slew was not checked,
and it has not been through a full run.


