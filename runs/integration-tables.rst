Integration tables of runs top-r9 and hs-e2
===========================================

``scripts/integration_tables.py`` wrote ``doc/integration_tables.rst`` from
the build of runs top-r9 and hs-e2 and from our checks on it, read only::

    make integration-tables BUILD=<build of top-r9> CHECKS=<checks of top-r9> \
      TOP_RUN=top-r9 PARTITION_RUN=hs-e2

It read both levels' hand-off LEF (the top's as ``write_top_views.tcl``
wrote it in ``build/bohol_hbf/views``), sign-off's ``report.json``, the
effective SDC of each mode at SS and the ``ir/`` folder of each level, both
``scan/chains.json``, and the clock tree reports of ``checks-bohol_hbf`` and
``checks-flat`` at SS and FF. It took 7 s, most of it on the two levels'
current files, and the current it found through the cuts below each supply
layer is within 0.1% of sign-off's power over the supply voltage on every
rail.

We then pointed it at two bad inputs in a scratch folder. With chain 4
taken out of the partition's ``chains.json`` it stopped with::

    integration_tables: FAIL: hbf_subarray has 5 scan_in pins and 4 chains

and without the top's ``clock_tree_ff.rpt`` with::

    integration_tables: FAIL: <checks>/bohol_hbf/clock_tree_ff.rpt: missing or empty

Both ended with exit status 1 and wrote no table.

Two things came out of the figures. Sign-off fed every rail along its
top-layer pins, since ``signoff/*.toml`` names no bump sources, so the IR
drop was not checked against the specification's bump model. And hs-e2's
effective SDC still holds the partition budgets from before the head's
change to ``constraints/hbf_subarray.sdc``, so its budget tables are those of
the run and not of the head. Insertion delay at TT is not measured, since
our clock tree checks run at SS and FF only. Sign-off's mean arrival, which
the budgets count from, is given at all three corners.

Release build
-------------

doc/integration_tables.rst was written anew from the release 1.0 build
(runs top-rc2 and hs-rc2)::

    make integration-tables TOP_RUN=top-rc2 PARTITION_RUN=hs-rc2

It ended with ``wrote doc/integration_tables.rst``; the top's supply
current is now read as the current leaving its bump sources (27a0311).

Release 1.0.1 candidate
-----------------------

doc/integration_tables.rst was written anew from the first build of the
release 1.0.1 candidate (runs top-rc3 and hs-rc3), after its sign-off
runs with ``--release``::

    make integration-tables TOP_RUN=top-rc3 PARTITION_RUN=hs-rc3

It ended with ``wrote doc/integration_tables.rst``.
