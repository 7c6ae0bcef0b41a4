top-r2: the top with the denser power grid, routed, and its first whole sign-off run
====================================================================================

As top-r1, with M7 at 5.4 um over the partitions and M8 at 10.8 um (run
top-s0 gives the reason), on the views of the signed-off partition (run
hs-e2). Global routing ended with no overflow (4.13% of the resources) and
+9.93 ps in the flow's mode, and detailed routing with no violation. The
ECO stage found 6 hold misses at FF and mended them with 6 flavour swaps::

    eco: before: setup 72.49 ps at slow (0 endpoints under 2 ps), hold -5.80 ps at fast (6 under 5 ps), 161051 instances
    eco: after: setup 72.49 ps at slow (0 endpoints under 2 ps), hold 5.53 ps at fast (0 under 5 ps), 161051 instances

The whole sign-off run took 48 minutes at 10 cores, 40 of them in drc::

    SIGNOFF FAIL bohol_hbf (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - what followed
   * - ir
     - pass, 1.82% on VDD (3.84% in top-s0)
     - the denser grid
     -
   * - drc, lvs, routing
     - pass
     -
     -
   * - levels
     - pass, on the partition's run hs-e2
     -
     -
   * - gatesim
     - every run failed on the synthesized netlist
     - at the top each partition is simulated as its RTL, from random or all-ones
       registers, and its read side's invariant fired at the first clock edge,
       before the reset had reached it
     - the bench turns assertions on when the resets are released
   * - slack
     - hold -5.0 ps at FF, ``fh_data[7]`` into ``u_ingress/ingress_data[7]``,
       78 of 2,617 endpoints
     - the far-register step had moved the ingress clock gate behind two
       buffers, so the fronthaul port registers were clocked 50 ps after the
       mean arrival that the input delay counts from
     - clock gates keep their place; hold repair to 15 ps
   * - clocks
     - clock-pin slew 60.78 ps at TT on two registers (60 allowed)
     - a far-register branch of 50 um on their leaf net
     - far registers from 35 um, a chain buffer every 40 um
   * - electrical
     - slew 334.9 ps at SS on two pins (320 allowed)
     - router detours after repair had kept 30% in hand
     - the top's ECO gives the drivers of nets within 5% of the limit their
       SLVT flavour

Other figures of the run: setup +81.8 ps at SS, hold +10.9 ps at SS,
177.5 mW, 2,736 logic cells and 5,378 placed cells of the top's own,
clock latency 392 ps and skew 115 ps over the top's own registers, port
registers within 26.5 ps of the mean. The fixes went into run top-r3, from
the clock tree on.
