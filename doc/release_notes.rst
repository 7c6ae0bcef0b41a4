Bohol-HBF release notes
=======================

Release 1.0
-----------

Release 1.0 is the ``bohol_hbf`` block, 542.16 x 178.20 um in ASAP7, with
four hardened ``hbf_subarray`` partitions of 123.12 x 82.08 um, at a 1.0 GHz
``core_clk``, tagged ``v1.0``. One ``make signoff`` and ``make handoff`` of a
clean checkout built it (runs hs-rc2 and top-rc2, runs/release-1.0.rst),
and ``signoff run --release`` gave SIGNOFF PASS at both levels, with every
check of our own passing, the flat run's among them. The first release
build (runs hs-rc1 and top-rc1) is not released: the top missed the slew
limit at two pins and one shift-mode partition budget was over.

Hand-off contents
~~~~~~~~~~~~~~~~~

The small views are committed under ``handoff/``, and ``make handoff``
writes all of them to ``build/handoff/``. GDS, netlists and SPEF are not
committed, and the committed ``handoff/manifest.csv`` identifies them by
size and SHA-256.

=======================================  ===========================================  =========
file, per level (``LEVEL`` is            content                                      committed
``bohol_hbf`` or ``hbf_subarray``)
=======================================  ===========================================  =========
``LEVEL.gds``                            layout, the partitions merged into the top   no
``LEVEL.lef``                            abstract with pins and supply straps         yes
``LEVEL_slow.lib``, ``_typ.lib``,        timing models at SS, TT and FF, corrected    yes
``_fast.lib``                            from the routed layout and checked against
                                         it
``LEVEL.v``                              routed netlist with scan                     no
``LEVEL_SS.spef``, ``_TT``, ``_FF``      sign-off's extraction                        no
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  constraints of each mode as plain SDC        yes
``skew_table.csv``,                      every clock pin with a scheduled offset,     yes
``skew_table_flat.csv`` (top)            against the top's registers and the
                                         hierarchy
``manifest.csv``                         each file's size and SHA-256, the commit     yes
                                         and the runs
=======================================  ===========================================  =========

The Bohol-HBF integration notes give the pins, the clock balancing that the
port budgets rest on, the budgets of both modes, resets, scan chains and
the power connection.

Known limits
~~~~~~~~~~~~

* The SRAM and register-file views are typical only. Their delays take a
  10% derate each way in every SDC, and the power and IR drop figures that
  rest on them are estimates.
* Static IR drop is judged with the bump array of the specification (each
  rail's bumps 35 um apart, modelled as points across a 16 um pad). The
  chip's own drop up to the bumps comes on top.
* The timing models' corrections are constants found at the constraints'
  input slew and output load. At other slews and loads the tables keep the
  shape that ``write_timing_model`` gave them.
* The top's timing models give clock tree paths to the partitions' clock
  pins, not to the registers inside them.
* Our own clock tree checks run at SS and FF. Insertion at TT is not
  measured, while the mean register arrival that the budgets count from is
  given at every corner.
* Two mutant equivalence proofs leave out part of the interface's legal
  inputs (runs/mutants.rst).

Open
~~~~

signoff/pending has no row. A repeat of the clean build at the release
commit, compared with the committed manifest, has not run.
