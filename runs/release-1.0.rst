Release 1.0 build, first attempt (hs-rc1, top-rc1)
=================================================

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
--------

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
-------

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
----------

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
--------

``make handoff HANDOFF_RUNS='hbf_subarray=hs-rc1 bohol_hbf=top-rc1'`` in
the clone collected 24 files and wrote the manifest (``24 files, commit
23b783cbbc9a``, ``PASS``), and ``make handoff-update`` copied the small
views, the skew tables and the manifest to ``handoff/``. Its LEF, Liberty
and SDC files are byte for byte the ones committed before the ``--release``
runs. ``make handoff-compare`` on the same build gave ``24 of 24 files
identical``, ``PASS``. That compares the build with itself: the comparison
that a release needs, a later clean build against this manifest, has not
run. The manifest names top-rc1's sign-off verdict as it was, FAIL, and marks the commit as having uncommitted changes: the figures that ``--record`` had written to runs/signoff.csv, committed with this record.
