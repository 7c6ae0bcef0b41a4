Our own checks, each seen to fail
=================================

Each script of ``scripts/`` ends in ``PASS`` or ``FAIL`` with the reason, and
``mk/signoff.mk`` runs them on the routed levels. Each was run once on a bad
input or against a limit below its measured value, with these results:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``cell_mix.py``
     - the hs-r1 partition with ``--max-slvt-pct 20``
     - ``FAIL: SLVT 26.89% of cells over 20.0%``
   * - ``four_state_reset.py``
     - ``tests/cases/four_state_unknown_ready.v`` (``fh_ready`` from a flop
       that no reset reaches)
     - ``FAIL: control outputs unknown after reset: fh_ready``
   * - ``scan_shift.py``
     - the partition's sign-off netlist with
       ``tests/cases/scan_chains_wrong_parity.json``
     - chain 4 broken, ``FAIL: 1 of 5 chains do not shift``
   * - ``flat_timing.tcl``
     - the flat hierarchy read without ``constraints/bohol_hbf_flat.sdc``
     - ``FAIL: setup slack -817.4 ps on dfe_clk0; ...; hold slack -314.7 ps
       on core_clk``
   * - ``clock_tree_report.tcl``
     - the routed top of run top-r3
     - ``FAIL: core_clk skew 128.7 ps over 100; *u_weight_store*u_sram?*u_ram
       measured -81.5 to -52.4 ps against -60.0 planned``
   * - ``check_floorplan.py``
     - a copy of the partition's ``config.mk`` with ``MAX_ROUTING_LAYER``
       set to M7
     - ``FAIL: 1 failures, first: routing: MAX_ROUTING_LAYER is M7, the level
       routes to M6``
   * - ``handoff_compare.py``
     - a copy of the clean build's hand-off folder with one GDS coordinate
       moved by 1 nm
     - ``hbf_subarray/hbf_subarray.gds: layout changed: shapes or cells
       differ beyond the record dates``, ``FAIL: 1 difference not explained
       by a time stamp or header``
   * - ``handoff_manifest.py``
     - the same copy with the GDS record dates changed, against the clean
       build's sign-off reports
     - ``FAIL: hbf_subarray/hbf_subarray.gds is not the GDS that sign-off
       judged``
   * - ``handoff_sdc.tcl``
     - the partition's database given as the top
     - ``FAIL: the database holds hbf_subarray, not bohol_hbf``

The first four ran on the databases of runs hs-r1 and top-c2 while the
checks were brought up; the clock tree report's failure was a real miss of
run top-r3, mended in run top-r4. The hand-off scripts ran on the clean build
of 43209e2, with more bad inputs listed in runs/handoff.rst.
