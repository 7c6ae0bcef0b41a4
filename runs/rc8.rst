Build at the frozen outline: hs-rc8 and top-rc8
================================================

This is the build of both levels on the RTL of a7ffed3 with the floorplan
held to the outlines fixed at RTL freeze, the partition's clock tree
balanced after the builder, and the top's broadcast register-port
registers placed above the middle of the partition row. ``make signoff``
ran at 8 threads in a fresh checkout with an empty build folder.

The first start, at d54ba18 (22:58 UTC on 2026-12-23), stopped in the
partition's clock-tree step: repair after the tree tried to buffer the
scan enable of a lane FIFO clock gate, which the step had marked
do-not-touch (ODB-0370). 81ac947 leaves the clock gates free, and
``make signoff`` started again at 81ac947 at 23:28 UTC; synthesis,
floorplan and placement were reused by content from the first start,
whose inputs are the same. 81ac947 holds every flow input of the later
commits, which add only views, records and documents. The views and
figures were committed at 38e9905 (partition) and 255069c (top).

Timeline::

    make signoff started 2026-12-23 23:28:56 UTC
    partition to GDS: done 2026-12-24 00:30:32 UTC
    partition hand-off views: done 2026-12-24 00:36:45 UTC
    sign-off of hbf_subarray: SIGNOFF FAIL hbf_subarray (not signed off): 27 passed; failed: rebuilt, goals 2026-12-24 00:53:40 UTC
    checks-hbf_subarray: PASS 2026-12-24 01:05:20 UTC
    top to GDS: done 2026-12-24 01:09:08 UTC
    top hand-off views: done 2026-12-24 01:16:27 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 28 passed; failed: rebuilt, levels 2026-12-24 01:41:20 UTC
    checks-bohol_hbf checks-flat: FAIL 2026-12-24 02:15:56 UTC

In that run ``rebuilt`` fails by design, since the committed views were
those of hs-rc7 and top-rc7. ``goals`` failed only because the pending row
of the die area no longer had a failure under it (the die is 10,106 um2),
and ``levels`` read that partition verdict. With the views, figures and
pending rows committed, ``signoff run --release`` gave:

* ``hbf_subarray`` at 38e9905 (``--out build/signoff/release_hbf_subarray``):
  SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults.
* ``hbf_subarray`` at 255069c (default folder, which the top's ``levels``
  reads): SIGNOFF PASS, 30 passed.
* ``bohol_hbf`` at 8ae221a (``--out build/signoff/release_bohol_hbf``):
  SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults.
  ``rebuilt`` 6 of 6 and ``record`` 18 of 18 pass.

``make handoff`` with those verdicts wrote 24 files and a manifest naming
8ae221a and both PASS verdicts; ``make handoff-update`` left the committed
views as they were and changed only the manifest and the two skew tables.

Causes and fixes
----------------

Outline. ``floorplan.py`` derived the partition's outline from each
netlist at 54% utilization, so the repairs' 42 um2 of cells made hs-rc7's
die two rows taller. It now writes the frozen core of 120.96 x 79.92 um
(die 123.12 x 82.08 um, 10,105.7 um2) and the top's die of 542.16 x 178.20
um, and stops if the netlist fills more than 57% of the core. The netlist
fills 54.4% of it at floorplan (``check_floorplan.py`` PASS) and 58.2%
once routed.

Partition tree. In hs-rc7 the builder put the 59 clock gates on a tree of
their own and balanced it against the register tree from its own estimate
of each gated branch: after the tree, with placement parasitics, the
sinks spread over 87.2 ps, the gates of ``u_sine`` and of one Farrow
stage early and the lane FIFO's entries late. The global route's repair
then swapped three tree buffers to SLVT (the root, one half and one
leaf), and hs-rc7 came out at 93.9 ps routed; with those three swapped
back on its routed database it read 86.7 ps. ``cts_repair.tcl`` now
delays each group of sinks (below one clock gate, or else on one leaf
net) whose earliest sink is more than 45 ps before the latest, and marks
the tree's buffers and inverters do-not-touch. On hs-rc7's placement it
put in 25 buffers and left 42.9 ps after the tree; on this build's, 19
buffers in three rounds, sinks 278.3 to 323.2 ps in the step's own
estimate (M5 clock wires), 61.1 ps in the clock report's estimate after
the step (the platform's clock wire resistance), and 46.3 ps routed.

North inputs. The top's register bus registers that broadcast write data
and address sat beside the register port at the east edge, and the top's
flow ended 27.7 ps short on them against the partition's budget view
(its ECO times the sign-off views, which have no budgets). The new
``place_bohol_hbf.tcl`` moves the 36 such registers and their 123
inverters and buffers to rows above the middle of the partition row
after global placement. On this build the path to ``u_subarray0``'s
``cfg_wdata[5]`` has 112.2 ps against the budget view at SS, and the flat
run finds the north inputs at 463.3 ps of 500.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hs-rc7 / top-rc7
     - hs-rc8 / top-rc8
   * - partition die
     - 10,172.2 um2
     - 10,105.7 um2 (goal 10,106)
   * - partition setup SS / hold FF
     - +9.3 / +8.6 ps
     - +11.3 / +6.2 ps
   * - partition cell area, power, IR drop
     - 5,093.7 um2, 35.27 mW, 0.42%
     - 5,032.7 um2, 35.08 mW, 0.42%
   * - partition core_clk skew (checks)
     - 93.9 ps
     - 46.3 ps (insertion 302.4 ps)
   * - partition SLVT, hold buffers
     - 27.0%, 3.39%
     - 26.98%, 3.31%
   * - top setup SS / hold FF
     - +43.2 / +5.9 ps
     - +28.9 / +11.4 ps
   * - top cell area, power, IR drop
     - 701.5 um2, 178.0 mW, 1.91%
     - 773.4 um2, 177.3 mW, 1.90%
   * - top's own core_clk skew (checks)
     - 71.9 ps
     - 90.2 ps
   * - top SLVT, hold buffers
     - 20.0%, 6.69%
     - 19.4%, 5.11% (391)
   * - flat core_clk skew
     - 119.6 ps
     - 90.2 ps
   * - flat north inputs
     - 511.9 of 500 ps
     - 463.3 of 500 ps
   * - weight SRAM clocks against -60 ps (top)
     - -57.2 to -62.5 ps
     - -58.3 to -64.1 ps, and ``u_sram1`` -41.7 ps

Power and IR drop rest on the SRAMs' typical-only view and are estimates.

Our own checks (make signoff): checks-hbf_subarray PASS (cell mix, clock
tree 46.3 ps, scan 5 of 5 chains, floorplan, view checks at SS, TT and FF,
risk paths). checks-bohol_hbf FAIL only on the clock tree's schedule: the
top's own registers spread over 90.2 ps against 100, but ``u_sram1``'s
clock is measured 41.7 ps before the register mean against the planned 60
ps, outside the 15 ps match (cell mix, scan 23 of 23, four-state, floorplan,
bump sources and risk paths PASS). checks-flat FAIL on the same row (36.6
ps in the flat run); flat timing in both modes at SS, TT and FF, the
flat skew of 90.2 ps, the risk paths and the correlation PASS. The
correlation's port budgets: north inputs 463.3 of 500, north outputs
576.9 of 620, modulator inputs 487.8 of 520, modulator outputs 483.5 of
600, lane outputs 1039.1 of 1100, scan inputs 472.8 of 540 ps.

The SRAM clock
--------------

The tree step tapped ``u_sram1``'s buffer at 381.7 ps against a target of
373.9 ps, and measured its pin 47 ps before the register mean with
placement parasitics. Routed, it came 24.4 ps before it, and the ECO's
flavour swaps of its two buffers, now both BUFx12f SLVT, reached 41.6 ps.
The other five came within 4.1 ps of the plan. Sign-off's setup and hold
pass at the SRAM's pins, so the miss is one of the schedule that our check
holds, not of timing. The fix is an earlier tap for that buffer, which
changes the top's tree and routing; it has not been made, and the row is
in signoff/pending.

Not run
-------

A second build of the same commit was not run, so the repeat of this
build is not shown. The integration tables were not regenerated from this
build.
