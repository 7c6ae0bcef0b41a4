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

The other fifteen checks it ran passed (size, structure, parasitics, equiv,
placement, corners, constrained, exceptions, grid, macros, routing, power,
ir, lvs and levels were in the run; levels needs the partition's own passing
run and is judged again on the real one).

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
