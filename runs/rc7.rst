Build of the RTL repairs: hs-rc7 and top-rc7
============================================

This is the one build of both levels on the RTL of a7ffed3
(runs/rtl-1.0.1.rst). ``make signoff`` ran at 8 threads from a clean
checkout of f9e3a4b with an empty build folder, starting at 18:37 UTC on
2026-12-23. Before the top's clock tree the checkout was moved to ad81f33,
which changes only the top's clock-tree stage (the clock gates are set to
ICGx2 SLVT before the tree is built, below), so the partition is of
f9e3a4b's inputs and the top of ad81f33's. The views and figures were
committed at fb18943 (partition) and c5a4a43 (top), and ``signoff run
--release`` ran at those commits.

Timeline::

    make signoff started 2026-12-23 18:37:11 UTC
    partition to GDS: done 2026-12-23 19:52:01 UTC
    partition hand-off views: done 2026-12-23 19:59:44 UTC
    sign-off of hbf_subarray: SIGNOFF FAIL hbf_subarray (not signed off): 27 passed; failed: rebuilt, goals 2026-12-23 20:17:10 UTC
    checks-hbf_subarray: FAIL 2026-12-23 20:27:30 UTC
    top to GDS: done 2026-12-23 20:30:05 UTC
    top hand-off views: done 2026-12-23 20:38:16 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 28 passed; failed: rebuilt, levels 2026-12-23 21:05:04 UTC

``rebuilt`` fails there by design, since the committed views were those of
the earlier candidate. With this build's views and figures committed:

* ``signoff run signoff/hbf_subarray.toml --release`` at fb18943: SIGNOFF
  FAIL, 29 passed, failed: ``goals`` (``die_area_um2``: 10172, at most
  10106). ``rebuilt`` 6 of 6 and ``record`` 18 of 18 pass.
* ``signoff run signoff/bohol_hbf.toml --release`` at c5a4a43: SIGNOFF
  FAIL, 30 passed, failed: ``levels`` (the partition's verdict is FAIL).
  ``rebuilt`` 6 of 6 and ``record`` pass.

Earlier attempts
----------------

hs-rc5 and hs-rc6 stopped at the partition's global route in
``vt_recover.tcl`` (runs/rtl-1.0.1.rst). hs-rc6 went on from there with
ef7507d's fix, and its partition reached GDS with setup +16.9 ps and hold
+8.8 ps after the ECO. Its partition sign-off was stopped to give the
clean build of the restart fix the cores, and its top was built at 4 and 6
threads as a probe (top-p6) of the top's clock gates.

The probe showed that setting the gates to ICGx2 SLVT after the tree had
fixed one branch and broken another. The register bus's access-gated
flops, 70 ps after the mean in top-rc3, were at the mean, but the weight
registers came 25 to 47 ps before it, and the top's core_clk skew at SS
was 105.4 ps against 100. The builder had balanced every gated branch for
the ICGx1 RVT cell, and the faster cell left the lightly loaded branches
early. With the gates set before the tree (ad81f33) the same probe gave
90.6 ps. The probe's top sign-off passed every check but ``rebuilt``,
``levels`` and ``record``, which a probe cannot pass. Its crossings list 28
static crossings, bits 25 to 31 of each partition's ``cfg_rdata``, all
under the entry ``u_subarray*.cfg_rdata[25]``, and no other bit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hs-rc4 / top-rc4 (e17dcfa's RTL)
     - hs-rc7 / top-rc7
   * - partition setup SS / hold FF
     - +2.1 / +9.0 ps
     - +9.3 / +8.6 ps
   * - partition cell area, synthesized cells
     - 5,052.0 um2, 34,581
     - 5,093.7 um2, 34,817
   * - partition die
     - 10,105.7 um2
     - 10,172.2 um2 (goal 10,106)
   * - partition power, IR drop
     - 35.17 mW, 0.42%
     - 35.27 mW, 0.42%
   * - partition core_clk skew (checks)
     - 59.1 ps
     - 93.9 ps (limit 80)
   * - top setup SS / hold FF
     - +21.3 / +12.4 ps
     - +43.2 / +5.9 ps
   * - top cell area, power, IR drop
     - 749.1 um2, 177.7 mW, 1.91%
     - 701.5 um2, 178.0 mW, 1.91%
   * - top core_clk skew (checks)
     - 117.5 ps
     - 71.9 ps

Our own checks (make signoff, 20:17 to 21:40 UTC): checks-hbf_subarray
FAIL on the partition's skew alone (cell mix, scan 5 of 5 chains,
floorplan, view checks at SS, TT and FF, risk paths PASS).
checks-bohol_hbf PASS (cell mix with 6.69% hold buffers, clock tree 71.9
ps and the six SRAM clocks -57.2 to -62.5 ps against -60, scan 23 of 23,
four-state, floorplan, bump sources, risk paths). checks-flat FAIL: timing
is met in both modes at SS, TT and FF, but the flat tree has 119.6 ps of
skew (93.8 ps in each partition), and the correlation finds the north
inputs using 511.9 ps of 500::

    flat/correlation.rpt: FAIL: 1 failures, first: north_in (func): cfg_wdata[5] in u_subarray0 uses 511.9 ps of its 500 ps budget at SS; over: cfg_wdata[5] by 11.9

The other groups are within: modulator inputs 513.4 of 520, north
outputs 570.0 of 620, modulator outputs 478.0 of 600, lane outputs 1040.4
of 1100, scan inputs 496.4 of 540 ps.

The partition's skew
--------------------

The partition's tree came out with 55 sinks of ``u_sine`` and
``u_farrow`` at about 207 ps, against a mean of 274.3 ps and a latest
sink at 301.3 ps, so its core_clk skew is 93.9 ps against 80. hs-rc6,
with the same flow on the RTL of aa61cc7, had 62.8 ps. The flow did not
change between them, so the difference comes with the tree built for the
new netlist. We have not analysed it further, and it was found after the
top had been built on this partition. It needs a new
clock tree of the partition, and so a new build of both levels.

Not run
-------

A second build of the same commit was not run, so the repeat of this
build is not shown. ``make handoff`` wrote 24 files and a manifest that names c5a4a43 and both FAIL verdicts; the committed views equal the rebuilt ones. The
integration tables were not regenerated from this build.
