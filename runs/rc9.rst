Build with buffered SRAM branches: hs-rc9 and top-rc9
=====================================================

This is the build of both levels at c0a8af7, which gives each weight SRAM
a buffered clock branch of its own and lets the timing ECO move every
buffer of it. The RTL is that of a7ffed3 and the outlines are the frozen
ones. ``make signoff`` ran at 8 threads in a fresh checkout of c0a8af7
with an empty build folder, once, from start to end.

Timeline::

    make signoff started 2026-12-24 04:01:39 UTC
    partition to GDS: done 2026-12-24 05:19:55 UTC
    partition views: done 2026-12-24 05:24:28 UTC
    partition hand-off views: done 2026-12-24 05:27:28 UTC
    sign-off of hbf_subarray: SIGNOFF PASS hbf_subarray: 29 passed; not applicable: frozen, antenna, levels, faults, record 2026-12-24 05:46:28 UTC
    checks-hbf_subarray: PASS 2026-12-24 05:59:19 UTC
    top to GDS: done 2026-12-24 06:01:04 UTC
    top hand-off views: done 2026-12-24 06:10:26 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record 2026-12-24 06:37:05 UTC
    checks-bohol_hbf checks-flat: PASS 2026-12-24 07:14:13 UTC
    make signoff ended 2026-12-24 07:14:13 UTC

The partition's six hand-off views came out byte for byte those of hs-rc8,
committed at 38e9905, and its layout picture is the same file, so its
``rebuilt`` check passed in the build and nothing of it was committed
again: the partition stages, whose inputs c0a8af7 does not change, repeat
exactly. ``rebuilt`` failed at the top by design, since the committed
views were top-rc8's. With the top's views and figures committed at
66b6e34, ``signoff run --release`` gave:

* ``hbf_subarray`` at c0a8af7 (``--out build/signoff/release_hbf_subarray``):
  SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults.
* ``bohol_hbf`` at 66b6e34 (``--out build/signoff/release_bohol_hbf``):
  SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults.
  ``rebuilt`` 6 of 6 and ``record`` 18 of 18 pass.
* Both again at b933545, which adds this record and the documents
  (``--out build/signoff/release2_LEVEL``): ``hbf_subarray`` SIGNOFF PASS,
  30 passed; ``bohol_hbf`` SIGNOFF PASS, 31 passed.

``make handoff`` with those two verdicts wrote 24 files and a manifest
naming 66b6e34 and both PASS verdicts; ``make handoff-update`` changed only
the manifest and the two skew tables, committed with this record. The top's
layout pictures in runs/ are this build's; the partition's are unchanged.

The miss it mends
-----------------

In top-rc8 each weight SRAM was clocked from a tap buffer beside the
driver of a register tree net, through one wire to a buffer beside the
SRAM's clock pin. The tree step chose the tap net and the buffer on
placement estimates. The six offsets from the register mean at SS, from
top-rc8's tree step log (its estimates against its register mean of 436.0
ps), its ECO report and its skew table, with the distances read from its
routed database, were:

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap to SRAM buffer
     - after the tree step
     - routed, before the ECO
     - after the ECO (skew table)
   * - ``u_sram0``
     - 127 um across, 17 um up
     - -57.2 ps
     - -24.3 ps
     - -58.3 ps
   * - ``u_sram1``
     - 125 um across, 25 um up
     - -47.2 ps
     - -24.4 ps
     - -41.7 ps
   * - ``u_sram2``
     - 98 um across, 26 um up
     - -60.7 ps
     - -64.2 ps
     - -63.7 ps
   * - ``u_sram3``
     - 25 um across, 25 um up
     - -67.6 ps
     - -64.1 ps
     - -64.1 ps
   * - ``u_sram4``
     - 14 um across, 43 um up
     - -56.6 ps
     - -58.7 ps
     - -58.7 ps
   * - ``u_sram5``
     - 28 um across, 26 um up
     - -66.3 ps
     - -61.8 ps
     - -61.8 ps

``u_sram0``'s and ``u_sram1``'s branches came out 33 and 23 ps later
than the tree step's estimate, the other four within 5 ps, ``u_sram2``'s
with 124 um of wire among them. The ECO could swap only the
flavours of the tap and the SRAM buffer, and ``u_sram1``'s two, both
BUFx12f, reached SLVT at -41.7 ps, 18.3 ps short of the plan.

``cts_repair_bohol_hbf.tcl`` now builds each branch with a buffer at
least every 40 um of its way (``SRAM_HOP``) and at least three segments
(``SRAM_SEGMENTS``), all LVT. The way runs from the tap down to a
channel below the SRAM row, along it and up the gap beside the pin, so
that no buffer lands on a macro. ``eco_timing.tcl`` finds the branch from
the pin up (every buffer whose output net has that one load) and moves
it one flavour step of one buffer at a time, taking at each turn the
step that brings the offset nearest the plan, until none does. One step
moved an offset by 4 to 7 ps here, so even a branch of four buffers can
move its offset some 16 ps or more either way.

Trial top-t1
------------

Before the build, c0a8af7's clock tree step, global and detailed route
and ECO ran on hs-rc8's partition and top-rc8's placement (8 threads, 1
for global route). The branches have 4 to 6 buffers. Detailed route
ended with 0 violations, and the ECO read setup +15.4 ps at SS and hold
+11.4 ps at FF on the extracted parasitics with the sign-off views. The
build's top (top-rc9) repeated the trial's tree step and ECO figure for
figure, since its partition and placement are the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hs-rc8 / top-rc8
     - hs-rc9 / top-rc9
   * - partition
     - die 10,105.7 um2, setup +11.3 / hold +6.2 ps, 5,032.7 um2, 35.08 mW,
       IR 0.42%, skew 46.3 ps, SLVT 27.0%, hold buffers 3.31%
     - the same: identical views, layout picture and sign-off figures
   * - top setup SS / hold FF
     - +28.9 / +11.4 ps
     - +22.0 / +11.2 ps
   * - top cell area, power, IR drop
     - 773.4 um2, 177.3 mW, 1.90%
     - 779.1 um2, 177.4 mW, 1.90%
   * - top's own core_clk skew (checks)
     - 90.2 ps
     - 90.1 ps (insertion 477.3 ps)
   * - top SLVT, hold buffers
     - 19.4%, 5.11% (391)
     - 19.3%, 5.07% (391)
   * - top port registers against the mean, clock-pin slew at TT
     - 33.7 ps, 45.9 ps
     - 34.8 ps, 47.3 ps
   * - weight SRAM clocks against -60 ps, top
     - -58.3 to -64.1 ps, and ``u_sram1`` -41.7 ps (no)
     - -60.0, -61.0, -61.2, -58.6, -60.1, -61.5 ps (``u_sram0`` to
       ``u_sram5``), all yes
   * - the same in the flat run
     - -53.2 to -59.0 ps, and ``u_sram1`` -36.6 ps (no)
     - -54.3, -55.4, -55.6, -53.0, -54.4, -55.8 ps, all yes
   * - flat core_clk skew, setup SS / hold FF
     - 90.2 ps, +13.9 / +7.0 ps
     - 90.1 ps, +13.9 / +7.0 ps
   * - flat port budgets used
     - north in 463.3/500, north out 576.9/620, modulator in 487.8/520,
       modulator out 483.5/600, lane out 1039.1/1100, scan in 472.8/540 ps
     - north in 437.8/500, north out 595.7/620, modulator in 484.3/520,
       modulator out 481.7/600, lane out 1039.3/1100, scan in 519.7/540 ps
   * - known-risk paths, least setup
     - 52.0 ps (``fh_ready``, top)
     - 54.4 ps (``fh_ready``, flat); 57.3 ps at the top

Power and IR drop rest on the SRAMs' typical-only view and are estimates.
The ECO's schedule lines of top-rc9 (its report, ``eco.rpt``)::

    tree: top registers 6.4 ps from their target of 402.8 ps; 2 delay buffer flavour steps leave 0.0
    schedule: u_weight_store/u_sram0/u_ram/clk -55.9 ps from the register mean, planned -60.0; 1 flavour steps over its 6 buffers (L L L SL L L) give -60.0
    schedule: u_weight_store/u_sram1/u_ram/clk -54.2 ps from the register mean, planned -60.0; 1 flavour steps over its 6 buffers (SL L L L L L) give -61.0
    schedule: u_weight_store/u_sram2/u_ram/clk -53.0 ps from the register mean, planned -60.0; 2 flavour steps over its 5 buffers (SL SL L L L) give -61.2
    schedule: u_weight_store/u_sram3/u_ram/clk -46.5 ps from the register mean, planned -60.0; 3 flavour steps over its 4 buffers (SL L SL SL) give -58.6
    schedule: u_weight_store/u_sram4/u_ram/clk -55.6 ps from the register mean, planned -60.0; 1 flavour steps over its 4 buffers (SL L L L) give -60.1
    schedule: u_weight_store/u_sram5/u_ram/clk -61.4 ps from the register mean, planned -60.0; 0 flavour steps over its 4 buffers (L L L L) give -61.4

The tree step's own estimates (``FLW-0954``, placement parasitics, against
its register mean of 436.1 ps) were -61.1, -57.9, -55.4, -49.4, -57.1 and
-65.2 ps; routed, before the ECO, the offsets came 1.5 to 5.2 ps later,
where top-rc8's long branches had come 23 and 33 ps later. The largest
error before the ECO, ``u_sram3``'s 13.5 ps, is the tree step's own
choice among tap nets and sizes (10.6 ps off in its estimate); the ECO
took it to -58.6 ps in three steps. The flat run's offsets lie 5.6 to 5.7
ps later than the top's, each against its own reference mean (the
hierarchy's unscheduled sinks there); that difference was not traced
further.

Our own checks (make signoff): checks-hbf_subarray PASS (cell mix, clock
tree 46.3 ps, scan 5 of 5 chains, floorplan, view checks at SS, TT and FF,
risk paths); checks-bohol_hbf PASS (cell mix, clock tree with the skew
table six of six, scan 23 of 23, four-state, floorplan, bump sources,
risk paths); checks-flat PASS (timing in both modes at SS, TT and FF,
clock tree with the skew table six of six, risk paths, correlation).

Not run
-------

The integration tables were not regenerated from this build. No second
build of c0a8af7 was run; the trial top-t1 ran the same top stages on the
same placement with the same figures, and the partition repeated hs-rc8.
