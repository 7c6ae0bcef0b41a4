hs-p2: repair after legalization, with power recovery
=====================================================

``place_repair.tcl`` ran in both the resizing and the detailed placement
hooks. After the second repair the worst slack was -41.6 ps. The script
then ran ``repair_timing -recover_power 100`` to move cells with spare slack
to a higher Vt, since SLVT was above its 28% share. Recovery resized 2,361
cells and gave back slack on every path down to the worst one::

    [INFO RSZ-0141] Resized 2361 instances.
    clock         setup WNS (ps)  TNS (ps)
    dfe_clk               -34.0    -230.3
    core_clk              -46.0   -7093.2
    standard cells 36036, area 4699 um2, SLVT 30.3%

The lane FIFO's read path, which had 712 ps to spare under its 1 ns bound,
now failed by 34 ps, and 333 core_clk endpoints failed where hs-p1 had 16.
SLVT fell by only 1.2 points. Power recovery was taken out of the
placement step (hs-p3). The SLVT share is left to a Vt swap by slack once
the clock tree is built and the RTL paths meet timing.

.. list-table::
   :header-rows: 1

   * -
     - hs-p1
     - hs-p2
   * - core_clk WNS (ps)
     - -93.9
     - -46.0
   * - core_clk TNS (ps)
     - -942.8
     - -7,093.2
   * - dfe_clk WNS (ps)
     - 711.7
     - -34.0
   * - SLVT
     - 31.5%
     - 30.3%
