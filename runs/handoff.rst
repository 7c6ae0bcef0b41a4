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

The top's views against run top-r9
----------------------------------

Until now the top's timing models were handed off as ``write_timing_model``
wrote them. We compared them with their layout on run top-r9, the routed top of build_r9, with a copy of its
``6_final.odb``, ``.v``, ``.sdc`` and ``.spef`` in a scratch work folder and
the partition's sign-off views of the same build. ``write_top_views.tcl``
wrote the raw views as the hand-off writes them, one ORFS session a corner,
and ``scripts/view_check.tcl`` with ``VC_LEVEL=bohol_hbf`` timed the layout
and each view under ``constraints/bohol_hbf.sdc`` in ``func`` and ``shift``
modes, on the flow's netlist and extraction. It compares 2,972 figures at
each corner, and the raw views failed at all three::

    SS: FAIL: 2186 of 2972 figures differ by over 2% or 2 ps: 28 by bound (worst -148.3 ps,
        setup_func resets core_rst_n), 1392 by derates (worst -33.3 ps, setup_func wt wt_data[5]),
        764 by late only (worst 111.4 ps, output_min_func fh fh_ready), 2 by port wire (worst
        -9.7 ps, output_max_func scan scan_out[9])
    TT: FAIL: 2186 of 2972 figures differ by over 2% or 2 ps: 28 by bound (worst -121.4 ps, ...
    FF: FAIL: 2184 of 2972 figures differ by over 2% or 2 ps: 28 by bound (worst -106.6 ps, ...

The causes are the partition's three. ``write_timing_model`` leaves out the
5% derates, keeps only the late clock-to-output of each output, and takes
the clock's delay off the reset ports' bound. The scan outputs' port wire
adds up to 14.2 ps at FF (``scan_out[6]``). The views' clock tree paths of
``core_clk`` were also wrong. At TT and FF the earliest path was the
weight SRAMs' (``u_sram4`` at 246.8 ps at TT) rather than the partitions'
clock pins at 107.2 ps, which the SS view does count. At FF the latest
path, 102.3 ps, came out below the earliest, 201.6 ps, where the layout has
271.4 ps without derates. We did not find why.

Before the check could judge the top, two faults of its own were fixed.
``all_registers`` gives every clock pin of a register that a clock reaches,
so a partition's ``dfe_clk`` pin counted as a ``core_clk`` sink, and the
check now keeps only the pins that the clock itself reaches. At most four
paths were read at each endpoint, and the view's ``core_rst_n`` pin has
checks against five clocks, so one of them seemed to be missing from the
view. The check now reads up to 12 paths at the top.

Worst difference of each port group, view less layout, at SS / TT / FF in
ps. A negative input figure and a positive early output figure are
optimistic.

==========  ========================  =====================  =====================  ======================
group       input setup               input hold             output, late           output, early
==========  ========================  =====================  =====================  ======================
``fh``      -29.5 / -21.4 / -16.9     -27.6 / -20.3 / -16.7  -1.0 / -0.9 / -0.9     +111.4 / +90.3 / +79.0
``wt``      -33.3 / -23.9 / -18.7     -31.4 / -23.0 / -18.3  -0.9 / -0.9 / -0.9     +37.4 / +26.1 / +19.7
``sym``     -30.8 / -22.2 / -17.4     -30.3 / -22.0 / -17.8
``mod0``    -7.7 / -6.2 / -5.4        -7.9 / -6.4 / -5.5     -0.7 / -0.7 / -0.7     +108.7 / +81.9 / +68.0
``mod1``    -7.6 / -6.1 / -5.3        -7.7 / -6.2 / -5.4     -0.7 / -0.7 / -0.7     +108.4 / +81.7 / +67.8
``mod2``    -7.9 / -6.4 / -5.6        -8.1 / -6.5 / -5.7     -0.5 / -0.5 / -0.5     +108.9 / +82.0 / +68.0
``mod3``    -7.7 / -6.2 / -5.4        -7.8 / -6.3 / -5.5     -0.5 / -0.5 / -0.5     +108.7 / +81.8 / +67.8
``lane0``                                                    -0.9 / -0.8 / -0.7     +59.9 / +41.4 / +31.5
``lane1``                                                    -0.8 / -0.8 / -0.7     +59.7 / +41.2 / +31.4
``lane2``                                                    -1.0 / -0.9 / -0.9     +59.6 / +41.1 / +31.3
``lane3``                                                    -1.1 / -1.0 / -0.9     +59.7 / +41.2 / +31.4
``csr``     -16.0 / -11.0 / -8.3      -14.4 / -10.1 / -8.2   -2.1 / -2.0 / -1.9     +26.1 / +16.4 / +9.2
``scan``    -30.5 / -23.5 / -19.4     -31.3 / -24.0 / -19.7  -10.8 / -12.9 / -14.2  +28.4 / +20.1 / +15.2
``resets``  -148.3 / -121.4 / -106.6
==========  ========================  =====================  =====================  ======================

The clock ports' insertion, earliest and latest, in the same way:

============  ======================  ======================
clock         earliest                latest
============  ======================  ======================
``core_clk``  +6.6 / +144.9 / +112.5  -22.2 / -16.7 / -182.7
``dfe_clkN``  +1.2 / +0.9 / +0.8      -1.2 / -0.9 / -0.8
``reg_clk``   +6.1 / +4.5 / +3.6      -6.5 / -4.8 / -3.8
============  ======================  ======================

The hand-off now corrects the top's views as the views stage corrects the
partition's, without a budget view. For each corner, ``mk/handoff.mk``
writes the raw view to ``views/plain/``, times it and the layout with
``VC_MEASURE_ONLY``, corrects it with ``view_patch.py --level bohol_hbf``
and checks the corrected view in full. A failed check fails the target and
leaves no view. The three corners ran in 5 min 5 s at ``-j3`` and 4
threads each, about 30 s for the ORFS session, 2.5 min for the timings and
2.5 min for the check at each corner::

    make -j3 BUILD=<build_r9> HANDOFF_WORK=<scratch>/bohol_hbf HANDOFF_DIR=<scratch>/handoff \
      <scratch>/handoff/bohol_hbf/bohol_hbf_{slow,typ,fast}.lib <scratch>/handoff/bohol_hbf/bohol_hbf.lef

    view_check_typ.rpt: PASS
    view_check_slow.rpt: PASS
    view_check_fast.rpt: PASS

All three compare 2,972 figures with no difference over the tolerance, and
the worst difference is 0.0 ps in every group. That check reads the
netlist and extraction that the correction was measured on. On sign-off's
export and its extraction of each corner the corrected views gave the same
result, 0 of 2,972 at SS, TT and FF. Given the corrected slow view at FF,
the check failed as it should::

    FAIL: 2952 of 2972 figures differ by over 2% or 2 ps: 40 by derates (worst -13.4 ps,
      setup_func scan scan_in[13]), 2912 by not found (worst 367.2 ps, output_max_func scan scan_out[15])

The make target failed as it should, and left no view, when the check
could not run. With ``MACRO_LIBS`` empty the SRAMs had no Liberty, and the
layout session stopped::

    FAIL: layout session in func mode stopped: FAIL: 184 drivers of loaded nets have no parasitics, ...
    make: *** [mk/handoff.mk:68: .../views/bohol_hbf_fast.lib] Error 1

Run again as it should be, the FF target took 3 min 58 s alone and gave the
same corrected view byte for byte.

No compared path of the top passes through the weight SRAMs, whose view is
typical only. The partitions enter through their sign-off views, and
figures through them carry those views' own register-file estimates.

The partition's figures did not change. The check on build_r9's partition
at SS, sign-off's export and extraction and its sign-off view, gave the
same printout and the same timings before and after the change (1,206
figures, 0 differences, PASS). ``view_patch.py`` gave the same sign-off
views, budget views and reports from build_r9's timings at all three
corners.

We did not run ``make signoff`` or the whole of ``make handoff``, so the
top's hand-off SDC and the manifest were not rebuilt, and the rebuilt
views were not compared with committed ones. Within make, the check reads
the inputs that the correction was measured on, so a failed comparison
there was not seen, only a check that could not run. As with the partition, the corrections are constants at
the constraints' slew and load, and the views were not judged at the
chip's own loads. The top's clock tree paths end at the partitions' clock
pins, as ``write_timing_model`` counts them, and do not include the
partitions' own trees.
