top-s0: sign-off trial on the routed top of run top-c2
======================================================

Before rebuilding the top on the routed partition's views, we ran sign-off's
layout, logic and timing groups on the top of run top-c2 with the current
constraints (``--only`` without drc, bench, coverage, mutants and gatesim).
The partition's views were those of run hs-r1. The trial found four faults
that the flow's own reports had not shown::

    FAIL  electrical   fail slew/func/SS: 70 pins over; worst u_ingress/_581_/Y 0.4359 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.004268 ns (at least 0), fh_data[62] to u_ingress/ingress_data[62]$_DFFE_PP_/D; 44 of 2617 endpoints miss
    FAIL  crossings    fail unlisted/func: 28 crossings with no [[crossing]] entry: u_subarray0.cfg_rdata[31] (asynchronous) to u_register_bus.read_data[31] (core_clk) ...
    FAIL  clocks       fail slew/func/TT: 146.47 ps (at most 60), u_symbol_timing/sym_commit[2]$_DFF_P_/CLK; 11 of 736 pins over
    FAIL  sdc          fail input_delay/func: scan_in[0] ... [0, 0.1] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

    FAIL  ir           fail drop/VDD: 3.8429 % (at most 2), 26.9 mV at u_subarray1 (204.696, 54.897)
    FAIL  levels       fail hbf_subarray: build/signoff/hbf_subarray_full/report.json says FAIL

Thirteen checks passed: size, structure, parasitics, equiv, placement,
corners, constrained, exceptions, grid, macros, power, lvs and routing.
Levels failed only because the partition had no passing run yet.

Causes and what followed:

* The slew misses are long nets from the ingress and weight store to the
  four partitions, which gained slew once routed. The top's repair now keeps
  30% of the slew limit and 20% of the capacitance limit in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``).
* The hold misses are fronthaul inputs into the ingress registers, which sit
  a few ps after the mean clock arrival that the input's zero minimum delay
  counts from. The routed top now gets a timing ECO stage with 5 ps of hold
  margin at FF, as the partition does.
* Bits 31 to 25 of each partition's read data are tied low inside it, so its
  timing view gives them no clock and sign-off takes them for asynchronous
  inputs. They are now listed as a static crossing with that reason.
* The sdc miss was our own configuration: it still asked 500 ps outside for
  the scan ports in ``func`` mode after the constraints had moved to 100 ps
  (``u_subarray3``'s chain ends missed setup by 87 ps in run top-c2 with 500).
  The configuration now matches.
* The clock-pin slew misses are eleven registers of the top (reset
  synchronizer, register bus state, ``sym_commit`` and ``sym_release``) and
  are looked at on the rebuilt tree.
* The static drop was studied on copies of the database (sign-off's own
  script, varied). The check feeds each partition's 50 mA at one point, the
  partition's centre, into the middle of each of its M6 pins, and the M6 runs
  from there to the nearest top strap alone took 10.6 of the 26.9 mV. With
  the same current spread along the pins the partition pins sat at 1.05%, and
  the worst top cell, near the north edge above the last M8 strap, at 1.33%.
  The top's grid now has M7 at 5.4 um over the partitions and M8 at 10.8 um.
  On the study's copy that gave 1.82% on VDD and 1.64% on VSS by sign-off's
  measure, and with the load spread 0.3% at the partition pins and 0.75% at
  the worst top cell.

.. list-table::
   :header-rows: 1

   * - static drop, VDD
     - M7 10.8 um, M8 21.6 um
     - M7 5.4 um, M8 10.8 um
   * - sign-off's measure
     - 3.84%
     - 1.82%
   * - partition pins, load spread along them
     - 1.05%
     - 0.30%
   * - worst top cell
     - 1.33%
     - 0.75%

The grid figures come from the study's rebuilt copies, which were not
routed or checked for DRC. The routed top with the new grid is run top-r2.
