hs-ci1: CI checks on the globally placed partition
==================================================

``make ci-flow`` takes hbf_subarray through global placement and runs
``flow/scripts/check_placed.tcl`` and ``scripts/check_floorplan.py`` on
``3_3_place_gp.odb``. Both were run on the hs-p1 database, and each was
also run on a bad input to see it fail.

check_placed.tcl, with the committed SDC, failed::

    [INFO FLW-0910] check_placed: 2 macros, 0 unconnected supply pins
    FAIL timing: Warning: There are 3664 unconstrained endpoints.

The endpoints are the SE pins of the 3,605 scan flops and 59 clock gates.
``scan_en`` has no input delay in the flow's mode of
``constraints/hbf_subarray.sdc``, so nothing reaches those pins from a
clock. The constraints need an input delay on ``scan_en`` (from core_clk,
and from dfe_clk with ``-add_delay``); with such lines added to a copy of
the SDC under ``build/`` the check passed. The committed SDC still fails
this check.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - committed SDC
     - FAIL, 3,664 unconstrained endpoints
   * - copy with scan_en delays
     - PASS
   * - that copy plus ``set_false_path -to [get_ports no_such_port]``
     - FAIL, ``[WARNING STA-0366] port 'no_such_port' not found.``
   * - database with bank 1 moved onto bank 0
     - FAIL, ``macros u_sample_path/u_bank0/u_ram and u_sample_path/u_bank1/u_ram overlap``

On an earlier dry run of the flow the supply check failed on 3,288 supply
pins of buffers that timing-driven global placement had added
(``place2379/VDD not on a POWER net``). The stock flow joins new cells to
the supplies only in its final report, so ``supply_connect.tcl`` now runs
``global_connect`` after global placement and ``place_repair.tcl`` after
each repair.

check_floorplan.py passed on hs-p1::

    utilization at floorplan 54.4% of a 119.88 x 79.92 um core
    scan: 3605 scan flops, SE from scan_en; chains are not stitched yet
    check_floorplan: PASS

and failed on a copy of the level's config.mk with ``MAX_ROUTING_LAYER = M7``::

    FAIL routing: MAX_ROUTING_LAYER is M7, the level routes to M6
    check_floorplan: 1 failures

``signoff run signoff/hbf_subarray.toml --early`` on the same database
passed lock, placement (taps), exceptions, constrained and sdc, for a
verdict of SIGNOFF PARTIAL. Its modes hold ``scan_en`` by case analysis,
so it does not see the flow mode's unconstrained SE pins.

check_floorplan.py's first version also held globally placed cells to the macro halos and
failed on 72 and 67 cells there. Global placement does not keep cells on
rows, so cells are now held to the halos only once they are legalized; the
rows themselves are checked at every stage. Scan chains are not stitched
yet, so the chain rule is not checked.
