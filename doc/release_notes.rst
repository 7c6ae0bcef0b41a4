Bohol-HBF release notes
=======================

Not released: the RTL repairs
-----------------------------

The committed views are of one build of the RTL of a7ffed3 at the
frozen outline, from one commit (c0a8af7; runs hs-rc9 and top-rc9,
runs/rc9.rst): the partition's as committed at 38e9905, which this build
repeated byte for byte, and the top's at 66b6e34. Sign-off passes with
``--release`` at both levels and every check of our own passes. They are
not a release: no release has been cut from them. Changes since the 1.0.1
candidate:

* A lane reset restarts its lane at the same distance from the release as
  the lanes never reset, whenever it falls (Bohol-HBF interface, Resets
  and DFE lanes).
* Delay-line taps before the first sample stored since a core reset read
  as zero until the line has wrapped (Bohol-HBF interface, Returned
  samples and the delay line).
* A register read that a core reset interrupts after the acknowledge is
  acknowledged again with the held data, not served again.
* The top's static crossing names the 28 constant read-data bits, and
  ``scan_en`` is stated as untimed at sign-off, with the tester's hold
  around capture (Bohol-HBF integration notes, Scan).
* The top's clock gates are ICGx2 SLVT, set before the tree is built.
* The floorplan holds the outlines fixed at RTL freeze; the partition's
  clock tree is balanced after the builder, and its buffers and inverters
  are left as they are by later repairs; the top's registers that
  broadcast to the partitions' ``cfg_*`` pins sit above the middle of the
  partition row.
* Each weight SRAM is clocked through a buffered branch of its own, and
  the timing ECO steps the flavour of every buffer of it towards the
  scheduled offset.

Release 1.0.1
-------------

Release 1.0.1 is not cut. Its candidate is built from 59fac1f, and its
views and figures are committed at 03915b1. Two separate clean builds of
59fac1f (runs hs-rc3/top-rc3 and hs-rc4/top-rc4) had the same output at
every stage of both levels and the same hand-off views byte for byte, and
``signoff run --release`` on the second gave SIGNOFF PASS at both levels,
with ``rebuilt`` and ``record`` against the first. Two of our own checks
fail on that design: the top's own ``core_clk`` registers spread over
117.5 ps against 100, and in the flat run the north inputs use 522.1 ps of
their 500 ps budget. Both come from the register bus's gated access clock,
about 70 ps after the register tree's mean, and both stand in
signoff/pending (runs/release-1.0.1.rst).

Changes since 1.0, in the candidate:

* Global routing runs on one thread. At 8 threads its timing repair came
  out differently from one database in each of three runs, so a build
  gave one of several partitions.
* The flow closes setup, hold and slew with guard bands over the bars
  (Bohol-HBF specification, Guard bands).
* Four partition budgets moved to the partition's side: modulator inputs
  520 ps, north outputs 620 ps, scan ports 540 ps and lane outputs 1100 ps.
  The partition's Liberty and SDC views change with them.
* Each build stage records its host and tools, and the manifest lists
  them.

Release 1.0's views do not rebuild from its commit, 6a1e42d. A clean build
of it gave the partition of the first release build hs-rc1 (setup +10.17
ps, cell area 5,048.94 um2, 135,798.8 um of wire) and not the released
hs-rc2 (+4.46 ps, 5,049.4 um2, 135,810 um), and the top +33.8 / +10.3 ps
of setup and hold against top-rc2's +24.7 / +13.2 ps. ``rebuilt`` failed at
both levels and the flat budget check failed on ``mod_re_ready`` (500.7 ps
of 500). Release 1.0's views are those of one of the outcomes of the
unsteady global route, so they repeat only by chance. The tag ``v1.0``
named in release 1.0's documents did not land with it.

Release 1.0
-----------

Release 1.0 is the ``bohol_hbf`` block, 542.16 x 178.20 um in ASAP7, with
four hardened ``hbf_subarray`` partitions of 123.12 x 82.08 um, at a 1.0 GHz
``core_clk``, at commit 6a1e42d. One ``make signoff`` and ``make handoff`` of a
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
``manifest.csv``                         each file's size and SHA-256, the commit,    yes
                                         the runs, and from 1.0.1 on the host and
                                         tools of each build stage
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

Release 1.0 has no open row, and its views do not rebuild (above). The
release 1.0.1 candidate has two open rows in signoff/pending, the top's
register skew and the north inputs' budget. Its views repeat on machines
of the kind that the manifest's host rows name; a build on another kind
of machine has not been compared.
