top-r1: the top on the routed partition's views, stopped in detailed routing
===========================================================================

The top was synthesized and placed again on the views of the routed
partition (run hs-r1), with the constraints and settings that followed the
sign-off trial (run top-s0): scan ports at 100 ps outside shift mode, no
multicycle from ``scan_en``, and 30% slew and 20% capacitance margins in
repair.

The first tree left registers far from their leaf buffers. A probe of the
clock pins at SS after global routing found 35 over 60 ps, the worst
``u_symbol_timing/sym_commit[3]`` at 221.9 ps, on a leaf net whose driver
sat 126 um from some of its sinks. The tree step now gives such registers a
buffer of their own, fed through a chain with a buffer every 60 um at most::

    [INFO FLW-0958] cts_repair: 9 buffers for registers far from their leaf buffer
    [INFO FLW-0957] cts_repair: partitions' pins at 181.0, 180.7, 171.0, 170.7 ps, their registers at 410.2 ps mean (view 200.3 to 268.4); 8 delay buffers put the top's at 406.3

.. list-table::
   :header-rows: 1

   * - clock pins at SS, global route
     - first tree
     - far buffers
     - far buffers in chains
   * - over 60 ps
     - 35
     - 20
     - 15
   * - worst
     - 221.9 ps
     - 108.3 ps
     - 64.5 ps

At SS the limit is not judged (sign-off allows 60 ps at TT), and the worst
pin after the chains is 64.5 ps.

Global routing ended with no overflow and the flow's mode met (+0.66 ps
WNS, no TNS), with 128 slew repairs and 19 hold buffers. Detailed routing
reached 805 violations in its second pass when the run was stopped for the
top's power grid (the IR study in run top-s0's follow-up, recorded in
run top-r2), which changes the floorplan stage.
