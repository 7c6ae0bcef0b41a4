Hand-off views from the clean build
===================================

``make handoff`` ran on the clean build of 43209e2 (runs/clean-build.rst),
from the commit that adds this record, with its output sent to a scratch
folder::

    make BUILD=<clean build> HANDOFF_DIR=<scratch>/handoff HANDOFF_WORK=<scratch>/work/bohol_hbf \
      HANDOFF_RUNS='hbf_subarray=clean-43209e2 bohol_hbf=clean-43209e2' HANDOFF_COMMIT=43209e2 handoff

The top's views ran in a scratch work folder that held a copy of the top's
``6_final.odb``, ``.sdc`` and ``.spef``, so that their logs and objects stayed
out of the clean build, in which no file was written. The three sessions of
the top's views took about a minute together and each SDC about two
minutes, 8 min 38 s for the whole target at 4 threads. It collected 24
files, and the manifest ended::

    manifest.csv: 24 files, commit 43209e28431a
    PASS

The small views and the manifest come to 3.6 MB.

The second run wrote the top's timing models with the same arcs in another
order. ``write_timing_model`` lists a pin's timing groups (``core_rst_n``
against ``dfe_clk0`` to ``dfe_clk3`` and ``core_clk``, for example) in an
order of its own each session, so the comparison failed on all three::

    bohol_hbf/bohol_hbf_slow.lib: timing model changed, 50 lines differ, first at line 203:
      '        related_pin : "dfe_clk1";' against '        related_pin : "dfe_clk0";'

The sorted lines of the two files were equal. The hand-off copy of every
Liberty view now has each pin's timing groups sorted
(``scripts/handoff_liberty.py``, which fails if the lines change). Three
fresh sessions of the top's views afterwards gave files identical to the
run before, ``24 of 24 files identical``, ``PASS``. Each level's Liberty
views and LEFs read in sta, Yosys and OpenROAD with their header lines.
The top's views give each corner its own clock-to-output, for example
``fh_ready`` at 634.6, 466.2 and 371.3 ps (slow, typical, fast, least load).
The skew tables in the clean build's checks folder are of the older format,
one row per schedule entry, and the per-pin tables of runs/ were made later
in another folder.

Plain SDC against sign-off's
----------------------------

Each hand-off SDC was read alone in ``sta``, with no mode variable and no
helper, on the level's sign-off netlist and SPEF, and sign-off's
``effective.sdc`` of the same mode and corner was read by the same script
(in ns). That script was written for this trial and is not committed. With
the effective SDC it reproduces sign-off's own figures to 0.01 ps. Worst
slack in ps:

====================  ===============  ===============  ==============  ==============
level, mode, corner   setup, sign-off  setup, hand-off  hold, sign-off  hold, hand-off
====================  ===============  ===============  ==============  ==============
partition, func, SS   5.35             5.35             21.61           21.61
partition, shift, SS  625.93           625.93           21.61           21.61
partition, func, FF   248.20           249.08           10.00           10.00
partition, shift, FF  822.91           822.91           10.00           10.00
top, func, SS         35.61            34.42            38.01           38.01
top, shift, SS        547.85           547.85           38.01           38.01
top, func, FF         178.37           179.43           9.90            9.90
top, shift, FF        760.38           760.38           9.90            9.90
====================  ===============  ===============  ==============  ==============

The hand-off file names one register per clock for every corner, the one
nearest the mean at SS, TT and FF together, where sign-off names the nearest
at each corner. That moves the port paths by up to 1.2 ps here (the top's
func setup at SS is 1.19 ps tighter).

Comparison seen to fail
-----------------------

``scripts/handoff_compare.py`` compared a copy of the small views and the
manifest (as ``make handoff-update`` writes them) with the collected folder,
and then with altered copies of it:

.. list-table::
   :header-rows: 1

   * - rebuilt folder
     - result
   * - unchanged
     - ``24 of 24 files identical``, ``PASS``
   * - GDS record dates and the SPEF ``*DATE`` line changed
     - ``differs in time stamps only`` for both, ``PASS``
   * - one GDS coordinate moved by 1 nm
     - ``layout changed: shapes or cells differ beyond the record dates``,
       ``FAIL``
   * - one LEF pin rectangle widened
     - ``abstract changed ... first at line 18``, ``FAIL``
   * - the LEF's first line alone changed
     - ``first line only (generator header)``, ``PASS``
   * - the top's netlist left out
     - ``in the committed manifest, missing from the rebuilt one``, ``FAIL``
   * - the skew table deleted after its manifest
     - ``missing from`` the folder, ``FAIL``
   * - a comma of the committed manifest made a semicolon
     - ``line 8: unparsed (5 fields, not 6)``, ``FAIL``
   * - a committed Liberty edited without its manifest
     - ``not the one that its manifest lists``, ``FAIL``
   * - no committed manifest
     - ``cannot read``, ``FAIL``

``scripts/handoff_manifest.py`` failed on the dated GDS copy with the clean
build's sign-off reports (``is not the GDS that sign-off judged``) and when
a level had no run named. ``scripts/handoff_sdc.tcl`` failed with
``HS_MODE=flow`` and with the partition's database given as the top.

What was not run
----------------

No view is committed. For one trial the collected folder stood in
``build/handoff``, a copy of the small views in ``handoff/``, and
``[[rebuilt]]`` entries for LEF, Liberty and SDC in both sign-off
configurations, all removed afterwards. ``signoff run --only rebuilt`` then
paired every LEF, Liberty and SDC by name at both levels (``equals``, ``0
entries differ``). The release commit adds those entries together with the
views. ``make signoff`` with the two new hand-off steps has not run, and the
views of the release build do not exist yet. The partition's views have
since gained a header line and early clock-to-output arcs
(``flow/scripts/view_patch.py``), and ``scripts/handoff_liberty.py`` has not
been run on them.
