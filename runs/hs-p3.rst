hs-p3: repair after legalization, no power recovery
===================================================

The same flow as hs-p2 without the power recovery: ``place_repair.tcl``
repairs setup on the global placement (resizing hook) and again on the
legal placement (detailed placement hook), each followed by an incremental
legalization. Eight threads; global placement took 4 minutes and the two
repair steps 3.5 and 2 minutes. Global placement ended at an overflow of
0.099, with a weighted routing congestion of 1.04 that the routability
mode could not bring to its target.

::

    clock         setup WNS (ps)  TNS (ps)
    dfe_clk               711.1       0.0
    core_clk              -49.3    -349.4
    failing setup endpoints by register (count, worst ps):
         5    -49.3  u_sample_path/u_rotator/product_q
         6    -44.6  u_sample_path/u_rotator/product_i
         2     -1.0  u_sample_path/u_farrow/sum_low
    standard cells 36033, area 4712 um2, SLVT 32.2%

.. list-table::
   :header-rows: 1

   * -
     - hs-p1
     - hs-p2
     - hs-p3
   * - core_clk WNS (ps)
     - -93.9
     - -46.0
     - -49.3
   * - core_clk TNS (ps)
     - -942.8
     - -7,093.2
     - -349.4
   * - failing endpoints
     - 19
     - 347
     - 13
   * - SLVT
     - 31.5%
     - 30.3%
     - 32.2%

The worst path is RTL-limited. In ``hbf_rotator`` the flop
``quadrature_cycle`` selects sine or cosine for both multipliers, and the
select, the 18 x 16 multiplication and the product register share one
cycle (about 1,030 ps of logic at SS before repair). Registering the
selected operands one cycle earlier, or splitting the multiplication,
would give back about 150 ps. Scan adds 24 ps to every such path, since
``SDFHx1`` needs 32.5 ps of setup where ``DFFHQNx1`` needs 8.5.

Not judged here: hold (clocks are ideal until the tree is built), routing,
and the SLVT share, which stays 4.2 points over the 28% limit. Scan chains
were not stitched in this run.
