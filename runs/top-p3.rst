top-p3: bohol_hbf placed on the partition's clock tree views
============================================================

top-p2 was placed on the views of the hs-p4 partition. The partition has
since been built again from synthesis (hs-r1), and its outline grew from
122.04 to 123.12 um, with 319 of its 322 pins moved. A top on the old views
could not take the routed partition, so the top was synthesized, floorplanned
and placed again on views written from the partition's ``4_cts.odb``. They
were written one corner a session, as ``write_views.tcl`` does, but with the
clocks propagated and clock wires on M5, into
``build/bohol_hbf/partition_views/cts`` (the partition's own build was not
touched). The views give a core_clk pin of 9.4 fF in place of 811.8 fF, and
a clock tree path from the pin of 214.8 to 280.5 ps at SS::

    # top cells 452 um2 (flops at scan size), partition 123.12 x 82.08 um
    export DIE_AREA  = 0 0 542.160 178.200

The ORFS steps were run directly with ``PARTITION`` set to those views, since
``make place-bohol_hbf`` would have written the partition's placement views
again.

scan_en between clocks
----------------------

A first placement (top-p3a) stopped its setup repair at -1.5 ns::

    Startpoint: scan_en (input port clocked by dfe_clk0)
    Endpoint: u_csr_port/_403_ (rising clock gating-check end-point clocked by reg_clk)
                     0.0 1059974.5 1059974.5   clock dfe_clk0 (rise edge)
                     0.0 1060000.0 1060000.0   clock reg_clk (rise edge)
                            -1553.2   slack (VIOLATED)

In the flow's own mode ``scan_en`` has an input delay from every clock, so
that the shift paths of every domain are repaired. Each delay also reached
the registers of the other clocks, and the timer paired edges 25 ps apart
across clocks with no common period. ``constraints/bohol_hbf.sdc`` now sets a
false path through ``scan_en`` between each pair of these clocks, in the
flow's mode only, and the top was placed again from synthesis.

Result
------

.. list-table::
   :header-rows: 1

   * -
     - top-p3a
     - top-p3
   * - core_clk setup WNS / TNS (ps)
     - -1329.9 / -614108
     - -193.5 / -11204
   * - reg_clk setup WNS (ps)
     - -1555.2
     - 598.7
   * - dfe_clk0 to 3 setup WNS (ps)
     - -867.9 to -1180.7
     - 646.9 to 744.2
   * - standard cells, area
     - 4,303, 606 um2
     - 4,163, 570 um2
   * - SLVT
     - 21.4%
     - 18.3%

Global placement took 165 s and ended at an overflow of 0.099. The worst
paths left are ``scan_en`` into the partitions (-193.5 ps at
``u_subarray3``), which the flow's mode gives 500 ps while the partition's
view asks for its own distribution of the enable, and the register bus
(-86.7 ps). Neither mode of sign-off times ``scan_en`` at the core period,
since ``func`` holds it at 0 and ``shift`` runs at 5 ns. The top-p3
placement is the start of top-c1.
