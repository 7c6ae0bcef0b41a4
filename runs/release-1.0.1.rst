Release 1.0.1
=============

Release 1.0's views did not rebuild from its own commit. A clean
``make signoff`` of 6a1e42d, whose flow inputs equal those of 27a0311,
gave a partition equal in every figure to the first release build hs-rc1
and not to the released hs-rc2, and ``rebuilt`` failed at both levels:

=====================================  ==========  =================  ===========================
figure                                 hs-rc1      hs-rc2 (released)  clean build of 6a1e42d
=====================================  ==========  =================  ===========================
partition setup, SS                    +10.17 ps   +4.46 ps           +10.17 ps
partition hold, FF                     +10.01 ps   +10.02 ps          +10.01 ps
partition cell area                    5,048.9     5,049.4 um2        5,048.94 um2
partition wire length                  135,799     135,810 um         135,798.8 um
top setup / hold (top-rc1, top-rc2)    +41.6 / +9.1  +24.7 / +13.2 ps  +33.8 / +10.3 ps
=====================================  ==========  =================  ===========================

The same build failed the flat budget check on ``mod_re_ready`` (500.7 ps
of its 500 ps budget), where top-rc2 had used 498.9 ps.

Why hs-rc2 differs
------------------

hs-rc2's build folder was gone with the machine it ran on, so we built the
partition twice more from clean clones of 6a1e42d on one machine, side by
side, each at 8 threads (``make NUM_CORES=8 .../stamps/final.done``, runs
det-a and det-b, 23:02 to 00:15 UTC on 2026-12-22/23), and compared every
stage's output by content (``scripts/stage_compare.py``, which blanks the
GDS dates)::

    hbf_subarray  synthesis           1_2_yosys.v       c73bf14726556e66 c73bf14726556e66 same
    hbf_subarray  synthesis           1_synth.odb       5c6b88c778d0bfa0 5c6b88c778d0bfa0 same
    hbf_subarray  floorplan           2_floorplan.odb   ede470e0f1653caa ede470e0f1653caa same
    hbf_subarray  global placement    3_3_place_gp.odb  1db178da3cb8251c 1db178da3cb8251c same
    hbf_subarray  detailed placement  3_place.odb       011c1d9613725e58 011c1d9613725e58 same
    hbf_subarray  clock tree          4_cts.odb         51f6c6da76f94c45 51f6c6da76f94c45 same
    hbf_subarray  global route        5_1_grt.odb       656340c836e6ab17 42844579fd41c30e DIFFERS
    hbf_subarray  detailed route      5_2_route.odb     d278a79a5b547cf2 f7ac10c56361e404 DIFFERS
    hbf_subarray  ECO                 5_route.odb       f62256a320f21821 62d7fa1d808495e1 DIFFERS
    hbf_subarray  final               6_final.v         acaed519122c6fc7 9d08ba632f7dac5d DIFFERS
    hbf_subarray  final               6_final.gds       e8839439fc394586 934a8337cdd2e9d3 DIFFERS
    hbf_subarray first differs at global route (5_1_grt.odb)

Each of the two is one of the earlier builds. det-a's routed netlist and
GDS have the checksums that the first release manifest gives for hs-rc1
(``acaed519...`` and ``e8839439...``), and det-b's those of the release
1.0 manifest for hs-rc2 (``9d08ba63...`` and ``934a8337...``). Their final
reports give +10.17 and +4.46 ps of setup. So one commit on one machine
builds either partition, and the released views are those of the second
outcome, which the clean rebuild did not happen to take.

The two logs of the global route stage agree line for line up to the
timing repair on global route parasitics. Its first 70 iterations made the
same moves with the same slacks, and at iteration 80 the total negative
slack of the violating endpoints differs in the last digit::

    det-a   80* |  1 |  60 |  22 |  3 |  6 | +0.1% | -30.902 | -7720.4 | -3102.3 | 239
    det-b   80* |  1 |  60 |  22 |  3 |  6 | +0.1% | -30.902 | -7720.4 | -3103.0 | 239

From there the repair picks other moves. It reroutes each changed net by
incremental global routing and times it with 8 threads, and the two
sessions, started from identical databases, did not see the same delays.
The cause is therefore thread scheduling in one stage. The repository's
inputs, an input outside it, the host and a reused stage are ruled out for
this pair, which ran one commit on one machine, from empty folders. Every
other stage repeated exactly, at 8 threads as well.

Fix
---

Global route runs on one thread at both levels (``GRT_CORES`` in the
Makefile). All other stages keep the 8 threads that they repeat at. The
pin access at the start of the stage then takes about 12 minutes in place
of 2 at the partition.

To show that one thread repeats, the stage ran again from det-a's clock
tree database, three times on one thread and once on eight, each in a copy
of the build folder:

===========  =======  ==========================  ==========  ============
run          threads  ``5_1_grt.odb`` (sha256)    pin access  timing repair
===========  =======  ==========================  ==========  ============
det-a        8        ``656340c836e6ab17``        1 min 51 s  339 s
det-b        8        ``42844579fd41c30e``        1 min 49 s  339 s
grt-8        8        ``e7cbd6e223835e20``        1 min 48 s  407 s
grt-1a       1        ``27230f652883e7a0``        12 min 59 s 518 s
grt-1b       1        ``27230f652883e7a0``        13 min 0 s  512 s
grt-1c       1        ``27230f652883e7a0``        12 min 42 s 519 s
===========  =======  ==========================  ==========  ============

Three runs at 8 threads gave three databases, and three on one thread gave
one. The stage takes about 22 minutes on one thread against 9 on eight. The
ECO, which also times after each change, repeated at 8 threads: two more
runs of it from det-a's routed database wrote det-a's ``5_route.odb``
(``f62256a320f21821``) both times.

Each stage of a build now also writes its host and tools
(``scripts/build_environment.py``: CPU model, vector flags, kernel, libc,
tool versions with the checksums of their binaries, the flow scripts and
the platform), and the hand-off manifest lists them, so that a later
difference can be traced to the machine or the tools as well.

Release builds
--------------

Release 1.0.1 comes from two clean builds of 59fac1f, each in a fresh
clone with an empty build folder and an empty HOME, side by side on one
machine (Intel Xeon at 2.60 GHz, 15 cores, as each stage's record gives).
The first is runs hs-rc3 and top-rc3, the second hs-rc4 and top-rc4. Besides
the fix above, 59fac1f carries the guard bands and budget moves of
5c81777 (Bohol-HBF specification, Guard bands and Partition views and
budgets).

The first build's ``make signoff`` was stopped by mistake at 01:36, as the
top's synthesis began, and started again at 01:46. Its stamps follow their
inputs' content, so the partition was taken as built and nothing of it ran
again::

    make signoff started 2026-12-23 00:18:23 UTC
    partition to GDS: done 2026-12-23 01:30:43 UTC
    partition views: done 2026-12-23 01:33:56 UTC
    partition hand-off views: done 2026-12-23 01:36:06 UTC
    (stopped; make signoff started again 2026-12-23 01:46:42 UTC)
    partition to GDS: done 2026-12-23 01:46:42 UTC
    top to GDS: done 2026-12-23 02:16:02 UTC
    sign-off of hbf_subarray: SIGNOFF FAIL hbf_subarray (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record 2026-12-23 01:59:41 UTC
    top hand-off views: done 2026-12-23 02:22:20 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 28 passed; failed: rebuilt, levels; not applicable: frozen, antenna, faults, record 2026-12-23 02:41:54 UTC
    checks-hbf_subarray: PASS 2026-12-23 02:09:30 UTC
    bohol_hbf/clock_tree.rpt: FAIL: core_clk skew 117.5 ps over 100
    flat/clock_tree.rpt: FAIL: core_clk skew 117.5 ps over 100
    flat/correlation.rpt: FAIL: 1 failures, first: north_in (func): cfg_wdata[14] in u_subarray0 uses 522.1 ps of its 500 ps budget at SS
    checks-bohol_hbf checks-flat: FAIL 2026-12-23 03:08:07 UTC
    make signoff ended 2026-12-23 03:08:07 UTC

Both verdicts are those of a build whose views are not yet committed:
``rebuilt`` compared them with release 1.0's, and the top's ``levels``
read the partition's FAIL. The second build ran the same chain to the
partition's hand-off views (00:18 to 01:36), and then only the top's build
and hand-off views (01:36 to 02:09), leaving its sign-off for the release
commit.

The two builds have the same output at every stage of both levels::

    $ python3 scripts/stage_compare.py /var/cache/bohol-hbf/rel-a /var/cache/bohol-hbf/rel-b
    hbf_subarray  global route        5_1_grt.odb       08339b7e362718c8 08339b7e362718c8 same
    hbf_subarray  final               6_final.gds       55238654f095a139 55238654f095a139 same
    hbf_subarray: every stage output the same
    bohol_hbf     global route        5_1_grt.odb       d26afb6e00192631 d26afb6e00192631 same
    bohol_hbf     final               6_final.gds       fc1720683bd47bf5 fc1720683bd47bf5 same
    bohol_hbf: every stage output the same
    PASS

and their twelve hand-off views (LEF, three Liberty files and two SDC
files a level) are the same byte for byte.

Sign-off
~~~~~~~~

The first build's views and figures were committed at 03915b1, and
``signoff run --release`` ran at that commit on each build, the partition
first and then the top, at 8 threads. On the second build it gave::

    SIGNOFF PASS hbf_subarray: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bohol_hbf: 31 passed; not applicable: frozen, antenna, faults

with ``rebuilt`` 6 of 6 at each level (every Liberty file with 0 entries
differing, LEF and SDC equal) and ``record`` 18 of 18 against the first
build's figures. The partition's run took 9 min 53 s and the top's 20 min
1 s. On the first build, after its own checks had finished, the same runs
gave the same verdicts (partition 12 min 14 s, top 25 min 4 s)::

    SIGNOFF PASS hbf_subarray: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bohol_hbf: 31 passed; not applicable: frozen, antenna, faults

Figures
~~~~~~~

==========================  ============  ============  ============  ============
figure                      hs-rc2        hs-rc3/hs-rc4 top-rc2       top-rc3/top-rc4
==========================  ============  ============  ============  ============
setup, SS                   +4.46 ps      +2.09 ps      +24.66 ps     +21.29 ps
hold, FF                    +10.02 ps     +9.00 ps      +13.19 ps     +12.42 ps
worst data slew, SS         287 ps        289.6 ps      312.4 ps      312.1 ps
cell area                   5,049.4 um2   5,052.0 um2   740.3 um2     749.1 um2
wire length                 135,810 um    135,866 um    182,832 um    182,253 um
power (estimate)            35.19 mW      35.17 mW      177.86 mW     177.67 mW
static IR drop              0.42%         0.42%         1.91%         1.91%
hold buffers                3.45%         3.48%         6.41% (459)   7.70% (519)
SLVT share                  26.9%         27.0%         20.3%         22.2%
==========================  ============  ============  ============  ============

The partition's ECO found setup at -16.2 ps and hold at 4.8 ps on the
routed database, and ended at +2.09 and +9.00 ps, with 56 cells to SLVT
and 118 to a slower flavour. The worst setup paths, the Farrow
coefficient sums, were SLVT but for a few cells, so the 10 ps guard band
was not reached. No path from the modulator inputs, now at 520 ps, is under
the partition's worst of +2.09 ps. The top's ECO gave 86 drivers SLVT for slew,
and one pin still ends at 312.1 ps (``place2760/A``), inside the bar and
over the ECO's 304 ps.

Own checks
~~~~~~~~~~

Every check of ``checks-hbf_subarray`` passed. Two of the top's failed,
and the flat run's budget check with them:

* The top's own ``core_clk`` registers spread over 117.5 ps at SS against
  100 ps. Their mean arrival is 439.7 ps, and the latest, at 508.8 ps,
  are the register bus's ``cfg_wdata`` and ``access_address`` flops, all
  on ``clkbuf_2_2_0_u_register_bus/access_clk`` behind the bus's access
  clock gate. The tree repair balances the register tree's mean to the
  partitions' mean (6.7 ps off, 0.3 ps after the ECO's delay buffer
  steps), but not a gated branch within it. Top-rc2 had 71.3 ps in all. The clock path
  of ``cfg_wdata[14]`` at SS shows where the branch loses its time::

      319.1 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
      412.0 ^ u_register_bus/u_access_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)   92.9 ps, 91.5 ps slew
      462.5 ^ clkbuf_0_u_register_bus/access_clk/Y (BUFx8_ASAP7_75t_L)
      496.9 ^ clkbuf_2_0_0_u_register_bus/access_clk/Y (BUFx12f_ASAP7_75t_L)
      499.8 ^ u_register_bus/cfg_wdata[14]$_DFF_P_/CLK

  The gate is the smallest RVT one, and its slow edge costs the branch
  about 60 ps over a buffer. A larger or SLVT gate, placed where the
  tree repair or the ECO can size it, is the fix to try first.
* Those flops launch ``cfg_wdata`` to the partitions, so the north inputs
  use 522.1 ps of their 500 ps budget in the flat run (``cfg_wdata[14]``
  in ``u_subarray0``, then ``cfg_wdata[11]`` by 10.6 and ``cfg_wdata[13]``
  by 7.8 ps). The top's own sign-off times these paths against the
  partition's sign-off views, which leave the partition's own slack at
  its inputs to the top, and finds no path under +21.3 ps. Only the flat
  run holds the top to the budget, and the top's ECO, which times the
  sign-off views too, did not see the overrun.

The moved budgets held in the flat run: modulator inputs 515.1 of 520 ps
(earliest 5.6 ps against -15), north outputs 551.0 of 620, lane outputs
1039.7 of 1100 and scan inputs 496.6 of 540. Scan shift (23 chains), the
four-state reset (19 outputs), the timing views against the layout (1,206
and 2,972 figures a corner) and the known-risk paths passed.

On the second build, ``make -k -j 2 checks-bohol_hbf checks-flat`` gave
22 reports PASS and the same three FAIL lines with the same figures
(117.5 ps twice, 522.1 ps). ``checks-hbf_subarray`` was not run on the
second build, whose partition equals the first's at every stage.

Hand-off
~~~~~~~~

``make handoff`` at 03915b1 collected 24 files in each build, the first
with ``HANDOFF_RUNS='hbf_subarray=hs-rc3 bohol_hbf=top-rc3'`` and the
second with hs-rc4 and top-rc4. Both manifests name the commit ``HEAD,
clean``, both levels' ``--release`` PASS, and the same 14 host and tool
rows. ``make handoff-update`` copied the first build's small views, skew
tables and manifest to handoff/, and the second build's hand-off against
them gave::

    environment: the same 14 host and tool rows
    bohol_hbf/bohol_hbf.gds: differs in time stamps only (81402352 and 81402352 bytes)
    hbf_subarray/hbf_subarray.gds: differs in time stamps only (52604006 and 52604006 bytes)
    (the six SPEF files likewise)
    16 of 24 files identical
    PASS

The manifest is committed so that the views and their checksums stay
together. It is not a release: our own checks above fail.

Verdict
~~~~~~~

Release 1.0.1 is not cut. The build repeats exactly, and sign-off passes
at both levels with ``--release``, but two of our own checks fail on the
design, and every own check passing is a condition of the release. Both
failures stand in signoff/pending. The register bus's gated branch needs
to reach the register tree's mean in the top's tree repair, and two clean
builds must then run again.

