Release 1.0 (hs-rc2, top-rc2)
=============================

Release 1.0 comes from ``make signoff`` in a fresh clone of commit 27a0311
with an empty build folder, at 8 threads, the partition's sign-off run at 6
beside the top's build. The partition of this build is run hs-rc2 and the
top run top-rc2. Both levels end in SIGNOFF PASS under ``--release`` and
every check of our own passes. Against the first attempt (below), this
build has the partition's shift-mode minimums equal to the functional ones
(8120d75) and the top's global route keeps the design repair's buffers and
repairs slew again after the timing repair (0360fad).

::

    make signoff started 2026-12-22 14:16:41 UTC
    partition to GDS: done 2026-12-22 15:05:23 UTC
    partition views: done 2026-12-22 15:08:28 UTC
    partition hand-off views: done 2026-12-22 15:10:50 UTC
    sign-off of hbf_subarray: SIGNOFF FAIL hbf_subarray (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record 2026-12-22 15:23:50 UTC
    checks-hbf_subarray: PASS 2026-12-22 15:33:42 UTC
    top to GDS: done 2026-12-22 15:35:50 UTC
    top hand-off views: done 2026-12-22 15:42:55 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 27 passed; failed: electrical, rebuilt, levels; not applicable: frozen, antenna, faults, record 2026-12-22 16:03:44 UTC
    checks-bohol_hbf checks-flat: PASS 2026-12-22 16:35:56 UTC
    make signoff ended 2026-12-22 16:35:56 UTC

The whole chain took 2 h 19 min on a machine with nothing else running
(the first attempt took about 5 h 30 min beside other work, and ran its
steps one after the other). The two FAIL verdicts of ``make signoff`` are
the order of a release and not of the design:

* ``rebuilt``: the views committed at 27a0311 were the first attempt's;
  this build's LEF files are the same, its Liberty and SDC files differ
  (the partition's layout and shift-mode constraints changed).
* ``electrical``: ``fail pending/slew/*/SS: nothing fails under the
  pending row bohol_hbf:electrical:slew/*/SS: remove the row``. No pin is
  over the slew limit at any corner; the worst at SS is
  ``u_register_bus/_592_/B``, 312.4 ps against 320.
* ``levels``: the top's run reads the partition's verdict, which was the
  ``rebuilt`` failure above.

Sign-off
--------

This build's LEF, Liberty and SDC views of both levels, its figures in
runs/signoff.csv, and signoff/pending without its two rows were committed
(4710413), and ``signoff run --release`` ran at that commit on the same
build, each level into its own sign-off folder, at 8 threads, one after
the other::

    SIGNOFF PASS hbf_subarray: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bohol_hbf: 31 passed; not applicable: frozen, antenna, faults

The partition's run took 10 min 21 s and the top's 20 min 41 s. Both
``rebuilt`` checks passed 6 of 6 views, both ``record`` checks 18 of 18
figures, and the top's ``levels`` check read the partition's PASS.

Figures
-------

The figures of the first attempt (hs-rc1, top-rc1), recorded in
runs/signoff.csv before this build, against this build's. The constraints
and the top's route stage changed between them, so these are two designs,
not a repeat: a repeat of one commit has not been run.

=====================  ===========  ===========  ==========  ==========
figure                 hs-rc1       hs-rc2       top-rc1     top-rc2
=====================  ===========  ===========  ==========  ==========
setup, SS              +10.17 ps    +4.46 ps     +41.63 ps   +24.66 ps
hold, FF               +10.01 ps    +10.02 ps    +9.06 ps    +13.19 ps
cell area              5,048.9 um2  5,049.4 um2  724.2 um2   740.3 um2
power                  35.18 mW     35.19 mW     177.78 mW   177.86 mW
wire length            135,799 um   135,810 um   182,191 um  182,832 um
static IR drop         0.42%        0.42%        1.91%       1.91%
=====================  ===========  ===========  ==========  ==========

The partition's worst setup endpoint is now
``u_sample_path/u_farrow/sum_low[28]`` (4.5 ps); the shift-mode hold
minimums of 35 ps at the outputs and 15 ps at the modulator inputs are
now repaired in both modes. The top's setup slack fell by the buffers that
the global route now keeps (cell area +16.2 um2), and its worst pin slew
at SS fell from 323.7 to 312.4 ps.

Own checks
----------

========================================  ====================  ====================
check                                     hs-rc1 / top-rc1      hs-rc2 / top-rc2
========================================  ====================  ====================
hold buffers, partition / top             3.45% / 7.09% (441)   3.45% / 6.41% (459)
SLVT share, partition / top               26.9% / 19.2%         26.9% / 20.3%
``core_clk`` insertion, hierarchy         464.9 ps              494.7 ps
skew, partition / hierarchy               56.6 / 70.0 ps        56.7 / 88.7 ps
weight SRAM clocks against -60 ps         -60.7 to -58.8 ps     -64.4 to -59.5 ps
views against layout, partition / top     0 of 1,206 / 2,972    0 of 1,206 / 2,972
flat setup at SS / hold at FF             +12.2 / +9.1 ps       +6.6 / +10.0 ps
known-risk paths, least setup             79.2 ps, fh_ready     21.4 ps, ``fh_ready`` flat
flat budget correlation                   FAIL (shift mod in)   PASS
scan chains, four-state, floorplan        pass                  pass
========================================  ====================  ====================

The flat run agrees with both levels: their 20 worst endpoints differ by
at most 6.1 ps in func mode. In shift mode one differs by 40.2 ps, the
reset bound at ``u_subarray0/core_rst_n`` (a ``set_max_delay`` without
clock latency; 647.3 ps of slack left flat), as in the first attempt. The
partition budgets, in ps, func mode (shift mode uses the same shares
against budgets of 2,000 ps):

===========  ======  ============  ============
group        budget  top-rc1 used  top-rc2 used
===========  ======  ============  ============
north in     500     493.2         480.7
north out    600     566.8         591.3
mod in       500     492.9         498.9
mod in hold  -15     -4.5          -1.5
mod out      600     481.3         485.1
lane out     1050    1039.7        1039.6
scan in      500     463.8         493.7
===========  ======  ============  ============

In shift mode the modulator inputs' earliest data is at -1.5 ps against
the minimum of -15 ps, where the first attempt failed on -4.5 against 0.

Hand-off
--------

``make handoff HANDOFF_RUNS='hbf_subarray=hs-rc2 bohol_hbf=top-rc2'`` at
4710413 wrote 24 files and the manifest (``24 files, commit 47104131ca1b``,
``PASS``; both runs named with sign-off PASS, the work tree clean), and
``make handoff-update`` copied the small views, skew tables and manifest
to ``handoff/`` (1670471): the LEF, Liberty and SDC files are byte for byte
those that the ``--release`` runs compared. ``make handoff-compare`` gave
``24 of 24 files identical``, ``PASS``, which compares the build with
itself. ``scripts/handoff_compare.py`` with the first attempt's committed
manifest against this build gave ``FAIL: 22 differences not explained by
a time stamp or header``: every GDS, netlist, SPEF, Liberty and SDC file
and the top's skew tables changed, as the inputs did; the two LEF files are
identical. A later clean build of this commit against this manifest is the
comparison that a repeat needs, and has not run.

First attempt (hs-rc1, top-rc1)
-------------------------------

``make signoff`` ran in a fresh clone with an empty build folder, at 8
threads, next to other work on the same machine. The clone started at commit
d540c41, the partition budgets of this milestone, and was moved to 23b783c
at 02:07, while the partition's flow was in synthesis. The commits between
change no input of the partition's flow and add the top's corrected views,
the bump sources of the top's IR check, the integration tables and
documents. The partition of this build is run hs-rc1 and the top run
top-rc1. It is not release 1.0: the top fails sign-off's slew check by
3.7 ps at two pins, and the flat run's budget check fails (below), so no
tag was made.

::

    make signoff started 2026-12-22 01:26:50 UTC
    partition to GDS: done 2026-12-22 03:28:24 UTC
    partition views: done 2026-12-22 03:35:17 UTC
    partition hand-off views: done 2026-12-22 03:41:03 UTC
    sign-off of hbf_subarray: SIGNOFF PASS hbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record 2026-12-22 03:59:30 UTC
    top to GDS: done 2026-12-22 04:54:14 UTC
    top hand-off views: done 2026-12-22 05:04:47 UTC
    sign-off of bohol_hbf: SIGNOFF FAIL bohol_hbf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record 2026-12-22 05:48:27 UTC
    checks-hbf_subarray: PASS (cell_mix, clock_tree, scan_shift, floorplan, view_check SS TT FF, risk_paths)
    checks-bohol_hbf: PASS (cell_mix, clock_tree, scan_shift, floorplan, four_state_rtl, four_state_netlist, bump_sources, risk_paths)
    checks-flat: FAIL (flat timing and clock tree at SS, TT and FF, risk paths pass; correlation fails on one budget)

``make signoff`` was stopped at 06:09 while it ran ``checks-bohol_hbf``, so
that ``checks-flat`` could run beside it (``make -j 2 checks-flat`` in the
same clone). From the start to the end of the last check took about 5 h
30 min (the flat checks ended at 06:55), against 5 h 06 min for the clean build of 43209e2.

Sign-off
~~~~~~~~

The hand-off views of both levels were committed from this build with
``[[rebuilt]]`` entries (583115e, c1c5724), and ``signoff run --release``
ran on each level from a worktree of those commits, with its own output
folder:

::

    SIGNOFF PASS hbf_subarray: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL bohol_hbf (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, antenna, faults

The ``rebuilt`` check passed at both levels (6 of 6 views each: LEF,
three Liberty corners and two SDC modes). The top's ``record`` failure is
that worktree's runs/signoff.csv, which still held top-r9's figures (cell
area 724.17 against 745.2 um2). The clone's ``--record`` run wrote the new
figures, which are committed with this record. The partition's --release
run took 35 min and the top's 85 min at 4 threads, beside the build.

The top's slew misses are on two long nets at SS::

    fail slew/func/SS: 2 pins over; worst u_register_bus/_710_/A 0.3237 ns (at most 0.32), u_symbol_timing/release_pipe[1]$_SDFF_PP0_/SI 0.3236 ns (at most 0.32)

The first is a 160 um net from ``place2990``, a ``BUFx6f_ASAP7_75t_SL``
that the ECO's slew step had already given its SLVT flavour. That step only
swaps flavours, so a driver that is already SLVT and still near the limit
needs a larger cell or a buffer, which the ECO does not place.

Figures
~~~~~~~

Against runs/signoff.csv as it stood (runs hs-e2 and top-r9), with
``--record``:

=====================  ===========  ===========  ==========  ==========
figure                 hs-e2        hs-rc1       top-r9      top-rc1
=====================  ===========  ===========  ==========  ==========
setup, SS              +5.35 ps     +10.17 ps    +30.16 ps   +41.63 ps
hold, FF               +10.00 ps    +10.01 ps    +6.61 ps    +9.06 ps
cell area              5,046.4 um2  5,048.9 um2  745.2 um2   724.2 um2
power                  35.18 mW     35.18 mW     177.95 mW   177.78 mW
wire length            135,730 um   135,799 um   183,778 um  182,191 um
static IR drop         0.42%        0.42%        1.82%       1.91%
=====================  ===========  ===========  ==========  ==========

The top's IR drop is now fed at the bumps (runs/ir-bumps.rst), VDD 1.91%
and VSS 1.79%. The partition's flow ended with 39,067 cells, 26.9% SLVT and
3.45% of its area in hold buffers.

Own checks
~~~~~~~~~~

========================================  ====================  ====================
check                                     hs-e2 / top-r9        hs-rc1 / top-rc1
========================================  ====================  ====================
hold buffers, partition / top             3.39% / 11.72%        3.45% / 7.09% (441)
SLVT share, partition / top               26.9% / 20.8%         26.9% / 19.2%
``core_clk`` insertion, hierarchy         489.4 ps              464.9 ps
skew, partition / hierarchy               56.3 / 92.2 ps        56.6 / 70.0 ps
weight SRAM clocks against -60 ps         -63.2 to -58.8 ps     -60.7 to -58.8 ps
top views against layout                  not checked           0 of 2,972 differ
flat setup at SS / hold at FF             +7.4 / +6.4 ps        +12.2 / +9.1 ps
known-risk paths, least setup             41.5 ps               79.2 ps (``fh_ready``)
scan chains, four-state, floorplan        pass                  pass
========================================  ====================  ====================

The flat run agrees with both levels: their 20 worst endpoints are within
5.5 ps in func mode. In shift mode one differs by 37.8 ps, the reset bound
at ``u_subarray0/core_rst_n`` (659.7 ps of slack left), whose view arc is a
constant at the partition constraints' input slew. The partition budgets,
func mode, in ps:

===========  ======  ===========  ===========
group        budget  top-r9 used  top-rc1 used
===========  ======  ===========  ===========
north in     500     475.6        493.2
north out    600     544.1 (500)  566.8
mod in       500     489.5        492.9
mod in hold  -15     -2.0 (0)     -4.5
mod out      600     534.5 (500)  481.3
lane out     1050    1039.1       1039.7
scan in      500     463.5        463.8
===========  ======  ===========  ===========

Every functional budget holds, and top-r9's three overruns are gone. The
check still fails in shift mode, where the modulator inputs' minimum
stayed 0 ps::

    mod_in (shift): mod_smp_data[23] in u_subarray0 is at -4.5 ps against its minimum 0 ps at FF

The top is built once for both modes, so its strip meets the functional
-15 ps and not the shift mode's 0. The shift-mode minimums must equal the
functional ones. The partition's flow repairs to the functional budgets
already, so this is a constraints change, which rebuilds both levels.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUNS='hbf_subarray=hs-rc1 bohol_hbf=top-rc1'`` in
the clone collected 24 files and wrote the manifest (``24 files, commit
23b783cbbc9a``, ``PASS``), and ``make handoff-update`` copied the small
views, the skew tables and the manifest to ``handoff/``. Its LEF, Liberty
and SDC files are byte for byte the ones committed before the ``--release``
runs. ``make handoff-compare`` on the same build gave ``24 of 24 files
identical``, ``PASS``. That compares the build with itself: the comparison
that a release needs, a later clean build against this manifest, has not
run. The manifest names top-rc1's sign-off verdict as it was, FAIL, and marks the commit as having uncommitted changes: the figures that ``--record`` had written to runs/signoff.csv, committed with this record.
