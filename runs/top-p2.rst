top-p2: bohol_hbf placed
========================

Changes from top-p1: the channels between partitions have no rows (a
partition halo of 5 um each side), the top grid keeps M5 and M6 out of the
channels, and global placement of the top runs at ``PLACE_DENSITY`` 0.55
with an initial density penalty of 1e-5 and without the routability mode.

Two tries on the way failed and were stopped. With rows gone from the
channels, pdngen stopped on the M6 straps left there::

    [WARNING PDN-0178] Remaining channel (136.0640, 12.2490) - (138.0400, 99.3210) on M6 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

and ``pdn_bohol_hbf.tcl`` now puts M5 and M6 obstructions over each
channel. At density 0.55 but still routability-driven, global placement
ran past 2,400 iterations, because each routability round set the density
penalty back to about 1e-13.

The placement itself took 8.5 minutes on 8 threads::

    Took 167 seconds: global_placement -density 0.55 ... -timing_driven ... -init_density_penalty 1e-5

    clock         setup WNS (ps)  TNS (ps)
    core_clk               98.5       0.0
    dfe_clk3              447.7       0.0
    reg_clk               518.8       0.0
    dfe_clk0              607.8       0.0
    dfe_clk2              640.7       0.0
    dfe_clk1              687.6       0.0
    standard cells 4258, area 596 um2, SLVT 16.5%

check_floorplan.py passed (M7 signals, supply to M9, SRAM pins facing the
centre, partitions upright, pins by interface and edge, each partition's
ports under it, three chains of 322, 322 and 88 flops).

.. list-table::
   :header-rows: 1

   * -
     - value
   * - die
     - 537.84 x 178.20 um (3.02:1)
   * - partitions
     - 122.04 x 82.08 um, 15.12 um above the south edge, 10 um channels
   * - weight SRAMs
     - 135.00 um up, buffer A at 158.76 to 229.0 um (MY), B at 308.9 to 379.1 um (R0)
   * - utilization at floorplan
     - 47.7%, partitions and SRAMs included
   * - top's own cells
     - 4,258 (596 um2), 732 scan flops, 6 clock gates

The worst core_clk path runs from the core reset synchronizer's output
flop through an inverter and a NOR gate in ``hbf_ingress`` to ``fh_ready``
(221.5 ps against 320 ps), so ``fh_ready`` is gated by the reset after its
flop. The partition is timed by its placement models (hs-p4), so these
slacks are estimates that leave out paths inside the partitions, and hold
is not judged before the tree. Colours in ``bohol_hbf_placed.png``: weight
store red, cells at the top's own level green, register bus yellow,
ingress blue, register port orange, symbol timing purple, top registers
cyan, partitions and SRAMs grey.
