top-r4: far-register chains from the nearest arrival, buffered partition outputs, hold buffers
==============================================================================================

From the placement of run top-r3, with four changes in the clock-tree
stage and one in the ECO stage:

* each far-register chain is tried from its leaf net and from each buffered
  net above it, and the chain that ends nearest the leaf driver's own
  arrival is kept (nine chains, ends within 12 ps of their leaf driver);
* each partition output net whose farthest load lies over 50 um from the
  pin gets a buffer beside the pin (58 nets);
* hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which it
  bars otherwise; it chose HB4xp67 (357 of them) and a second pass with
  plain buffers finished 59 endpoints (61 buffers);
* the buffer beside each weight SRAM is tried in LVT and RVT as well;
* after routing, the ECO sets the flavours of each weight SRAM's two clock
  buffers from the extracted arrivals.

::

    eco: before: setup 16.67 ps at slow (0 endpoints under 2 ps), hold 8.54 ps at fast (0 under 5 ps), 160766 instances
    eco: schedule: u_weight_store/u_sram1/u_ram/clk -76.3 ps from the register mean, planned -60.0; BUFx12f_ASAP7_75t_R and BUFx12f_ASAP7_75t_R give -68.1
    eco: slew: 101 drivers to SLVT
    eco: after: setup 16.67 ps at slow (0 endpoints under 2 ps), hold 8.54 ps at fast (0 under 5 ps), 160766 instances

Global routing ended with no overflow (4.14% of the resources) and detailed
routing with no violation.

Sign-off
--------

The whole run took 46 minutes at 7 cores, most of it in drc::

    SIGNOFF PASS bohol_hbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.4 ps at SS, hold +8.1 ps at FF, data slew 300.9 ps at SS (320
allowed), clock-pin slew 47.1 ps at TT, port registers within 38.7 ps of the
mean at SS, IR drop 1.82% on VDD and 1.64% on VSS at 177.6 mW, no DRC.
A first whole run was stopped once ``electrical`` had failed only on the
pending row of top-r3, which no longer matched a miss; the row was removed
and the run started again.

Our own checks of the routed top (``make checks-bohol_hbf``)::

    cell_mix.rpt: PASS (hold buffers 5.81% of cell area, 433 cells; SLVT 16.28%)
    clock_tree.rpt: PASS (core_clk insertion 457.3 ps, skew 87.6 ps; weight SRAMs -68.4 to -58.2 ps against -60)
    scan_shift.rpt: PASS (23 of 23 chains)
    floorplan.rpt: PASS
    four_state_rtl.rpt: PASS
    four_state_netlist.rpt: PASS

``floorplan.rpt`` failed first: its scan trace followed buffers and
inverters only, and a hold buffer of the HB family now sits ahead of one
scan input. The trace follows HB cells too since this run.

Flat timing of the hierarchy (``make checks-flat``) fails in one of six
mode and corner pairs::

    timing_func_SS.rpt: FAIL: setup slack -32.3 ps on core_clk
    clock_tree.rpt: FAIL: *u_weight_store*u_sram?*u_ram measured -91.0 to -80.7 ps against -60.0 planned

    Startpoint: mod1_smp_first (input port clocked by core_clk)
    Endpoint: u_subarray1/u_sample_path/u_write/write_index[7]$_SDFF_PP0_
      450.0  884.7 v input external delay           (reference register inside u_subarray1, 434.7 ps)
    106.8  994.9 v hold3618/Y (HB4xp67_ASAP7_75t_R)
    -32.3 slack (VIOLATED)

Core_clk skew across the hierarchy is 98.0 ps and insertion 467.6 ps. The
cause of both failures is one: the top's own registers sit about 40 ps
before the partitions' registers. The top balances its register tree to
the partition pin's arrival plus the middle of the view's earliest and
latest register (234.4 ps), while the partition's mean register arrival is
260.1 ps (its sign-off run, SS). Alone, the top times its input budgets
from its own registers' mean (383.7 ps at SS); flat, they count from the
hierarchy's mean, about 50 ps later, so the hold buffer that the top needed
on ``mod1_smp_first`` costs setup in the hierarchy, and the SRAM offsets
read against a later mean. The next run balances the top's registers to
the partition's mean arrival itself.
