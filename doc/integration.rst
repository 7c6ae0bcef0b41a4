Bohol-HBF integration notes
===========================

Bohol-HBF is a hardened ASAP7 block, ``bohol_hbf``, of 542.16 x 178.20 um
(the outline fixed at RTL freeze) with four hardened ``hbf_subarray``
partitions of 123.12 x 82.08 um inside. The radio unit carries two instances,
one per polarization. The block is described in the Bohol-HBF specification,
and its ports and registers in the Bohol-HBF interface.

The tables in these notes are written by ``scripts/integration_tables.py``
from a build and our checks on it, and each names the run that made it::

    make integration-tables BUILD=<build> CHECKS=<checks> TOP_RUN=top-rc3 PARTITION_RUN=hs-rc3

The tables shown come from runs top-rc3 and hs-rc3, the build of the
release 1.0.1 candidate, whose views are committed under handoff/
(runs/release-1.0.1.rst). That candidate is not released. The top's supply current is the current that leaves
its bump sources, which agrees with the power figure (254.0 mA against
254.3 mA on top-rc1). The generator stops with a message, and writes
nothing, when a file is missing or a line is not understood
(runs/integration-tables.rst).

Pins
----

Pins are grouped by edge. The fronthaul, weight and strobe pins sit at the
centre of the north edge with ``core_clk`` and ``core_rst_n``. The modulator
and lane pins of partition ``N``, with ``dfe_clkN`` and ``dfe_rst_nN``, sit on
the south edge under that partition. The register port with ``reg_clk`` and
``reg_rst_n`` is on the east edge and scan on the west edge. Positions run
from the south-west corner, along x on the north and south edges and along y
on the east and west edges. The supply pins are given under Power.

.. include:: integration_tables.rst
   :start-after: .. _integration-pins:
   :end-before: .. _integration-arrival:


Clocks and balancing
--------------------

=============================  ===============  ===========================
port                           functional mode  source
=============================  ===============  ===========================
``core_clk``                   1.0 GHz          radio PLL
``dfe_clk0`` to ``dfe_clk3``   491.52 MHz       each partition's sample PLL
``reg_clk``                    50 MHz           control processor
=============================  ===============  ===========================

The clocks are asynchronous to each other, and no phase relation is assumed.
In shift mode every clock runs at 200 MHz.

The port budgets do not count from the clock pin. Each level's SDC counts
them from the mean clock arrival at that level's own registers, as sign-off
measures it at each corner (the midpoint of early and late arrival, with the
SRAMs and partitions left out). A neighbouring block must therefore clock
its registers at the port that much after the edge at our clock pin, at
every corner, and the chip's tree is balanced to the table below. For
``core_clk`` and ``reg_clk`` that is the top's own registers' arrival. The
top has no ``dfe_clkN`` register of its own, so the lane budgets count from
the edge at the ``dfe_clkN`` pin, and the DFE's capture registers must see
that edge when it reaches our pin, with no insertion delay of their own.
For example, at SS a register of the fronthaul source is clocked at the
top's ``core_clk`` arrival of the table, and its ``fh_data`` must reach our
pin within the budget after that edge.

.. include:: integration_tables.rst
   :start-after: .. _integration-arrival:
   :end-before: .. _integration-tree:


Our own clock tree checks measure insertion delay, the latest register
arrival, at SS and FF with the late derate, across the top's own registers
and through the whole hierarchy. They do not run at TT, so no insertion
delay is measured there. Their mean differs from sign-off's by the late
derate, by the extraction and by the weight SRAMs' clock pins, which they
count as sinks. The limits are 600 ps for ``core_clk`` and 350 ps for a lane
clock.

.. include:: integration_tables.rst
   :start-after: .. _integration-tree:
   :end-before: .. _integration-budgets-bohol_hbf-func:


Port budgets
------------

Each budget is the part of the cycle that the outside path may use (max),
and the minimum delay that it must keep for hold (min), in ps at the port,
with the driver or load that timed it. A negative minimum on a partition
output is a hold time that the partition keeps after its edge, and on an
input it lets the data change that much before the edge. The resets carry
no budget. They are bounded to one ``core_clk`` period without clock latency
and have no hold check. The tables are the sign-off's constraints at SS for
each mode.

.. include:: integration_tables.rst
   :start-after: .. _integration-budgets-bohol_hbf-func:
   :end-before: .. _integration-budgets-hbf_subarray-func:


The partition's budgets matter to the chip only through the top, which is
timed on the partition's views. Its north outputs leave the top 620 ps and
its modulator outputs 600 ps, both keep their data 35 ps after the edge,
its modulator inputs get 520 ps and may change 15 ps before it, its scan
ports get 540 ps and its lane outputs 1100 ps (Bohol-HBF specification,
Partition views and budgets). The tables below are of run hs-rc3, built
with them.

.. include:: integration_tables.rst
   :start-after: .. _integration-budgets-hbf_subarray-func:
   :end-before: .. _integration-scan:


Resets
------

``core_rst_n``, ``dfe_rst_nN`` and ``reg_rst_n`` are active low and
asynchronous, one per domain, and each may be used alone. A reset may be
asserted and released at any time, but its clock must run while it is low.
Hold each reset low for at least four cycles of every clock that samples it.
Note that ``core_rst_n`` also stops the lanes, so it counts ``dfe_clk``
cycles as well. What each reset clears is given in the Bohol-HBF interface,
Resets.

Programming
-----------

The beam of each partition is set by its shadow registers, which take effect
together at a release:

#. Write ``DELAY``, ``DELAY_STEP``, ``PHASE`` and ``PHASE_STEP`` of each
   partition that changes, at ``(N+1) * 0x100`` plus the offset.
#. Write 1 to ``CTRL`` (``COMMIT``).
#. The values apply in all four partitions at the next release, which clears
   ``COMMIT``. Read ``CTRL`` until it is 0 before the next change.

For example, a delay of 100.25 samples in partition 2 is written as 0x644000
to address 0x0300, and a phase of a quarter turn as 0x400000 to 0x0302. A
change in all four partitions takes 16 accesses, about 1.6 us. After a core
reset every register is at its reset value and must be written again.

The weight source sends one set of 396 beats for each slot, the first marked
by ``wt_first``. It must start slot k+1's set only after slot k's ``fh_slot``
pair has been accepted, and finish it before slot k+1's ``fh_slot`` pair. A
set that is not complete at that point leaves the old weights in use and sets
``SWAP_MISS``. ``wt_ready`` is high whenever the core is out of reset, so a
set takes 396 cycles at the full rate.

``RELEASE_LATENCY`` (64 after reset) is the number of core cycles from
``sym_strobe`` to the end of the count. With S the edge that samples
``sym_strobe`` high, the partitions sample the release at edge S +
``RELEASE_LATENCY`` + 5. The release must find the symbol's first sample
taken, or it is ignored and sets ``NO_START``, and the first window needs
about six samples (at 8 taps and zero delay). On the other hand the write side
stores fewer than 24 samples ahead of the read side and then holds the
modulator off with ``modN_smp_ready``. The release must therefore reach the
partitions 6 to 23 samples (12 to 45 ns) after the modulator returns the
symbol's first sample. Measure the modulator's delay from the strobe to that
sample and set ``RELEASE_LATENCY`` to it plus about 25 cycles. A release
later than that is held, and the read side stays as late, because every
later release is then held and the symbols follow each other. With one
release 85 samples late, for example, the modulator is held off by about 76
samples in every later symbol, and no sample is lost.

Scan
----

Every chain runs from ``scan_in[k]`` to ``scan_out[k]``, and chains never
cross clock domains. A partition's ``dfe_clk`` chain shifts on that
partition's ``dfe_clkN`` at the top. In shift mode ``scan_en`` is high and
every clock runs at 200 MHz. ``scan_en`` is also the clock gates' test
enable, so every gated register shifts. Each stage is an ``SDFHx*`` flop,
which has only an inverting output, so a chain inverts the data once per
stage.

Sign-off does not time ``scan_en``. Both of its modes hold the pin at a
constant, so no path from it is checked there. Only the flow bounds it, to
one core cycle from the pin to every scan flop and clock gate at the slow
corner. The tester must therefore hold ``scan_en`` steady for at least two
shift cycles (10 ns) before the first capture edge and after the last one.

.. include:: integration_tables.rst
   :start-after: .. _integration-scan:
   :end-before: .. _integration-power:


The flow writes each level's chain order and inversion count to
``build/LEVEL/scan/chains.json``, which ``scripts/scan_shift.py`` uses to
shift a pattern through every chain of the final netlist. Outside shift mode
the scan ports carry no data, and they keep a token budget so that every
chain end is a timed endpoint (Port budgets).

Power
-----

Partitions carry VDD and VSS on M6. The top routes signals up to M7 and
carries power on M8 and M9, joined to the partitions' M6 pins through M7.
The chip connects bumps to the top's M9 straps.

Static IR drop is limited to 3% per rail, split as 2% in the top and 1% in a
partition, so the chip's own drop up to the bumps comes on top. The split
assumes each rail's bumps about 35 um apart over the partition row along the
south edge, where the eight delay-line SRAMs put the highest power density,
with each bump modelled as points across a 16 um pad on the straps
(Bohol-HBF specification, Power grid and IR drop). Sign-off feeds the top
at that bump array, 80 bumps a rail on the M9 straps, which
``scripts/bump_sources.py`` writes to ``signoff/bohol_hbf_bumps.toml``; a
partition is fed at its M6 pins. The current per rail is the current
through the cuts below that layer, and the top's includes its four
partitions. Power and IR drop rest on the SRAMs' typical-only view and are
estimates.

.. include:: integration_tables.rst
   :start-after: .. _integration-power:
   :end-before: .. _integration-derates:


SRAM views
----------

The weight SRAMs (``fakeram_256x64``, six in the top) and the delay-line
register files (``fakeregfile_128x64``, two in each partition) have only a
typical Liberty view, which every corner reads. Each level's SDC therefore
derates their cell delays beyond the 5% on-chip variation of the rest, on
the macro's lib cell. A chip that times the block's netlists flat must keep
the same derates. Their power is taken from the
specification's figure for each macro, so every power and IR drop figure is
an estimate.

.. include:: integration_tables.rst
   :start-after: .. _integration-derates:


Hand-off views
--------------

Both levels are handed off as the views below. After ``make signoff``,
``make handoff`` collects them in ``build/handoff/LEVEL/`` with a manifest,
``build/handoff/manifest.csv``, which gives each file's size and SHA-256, the
commit that was built and, for each level, its run and sign-off verdict. The
small views and the manifest are committed under ``handoff/`` from the release
build. GDS, netlists and SPEF are not committed, so the manifest's checksums
identify them. Each file that we generate names its generator in its first
line.

==========  ===============================================  =============================================
view        files in ``LEVEL/``                              written by
==========  ===============================================  =============================================
GDS         ``LEVEL.gds``                                    the flow's final stage
LEF         ``LEVEL.lef``                                    the views session of the routed level
Liberty     ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``  one views session per corner (SS, TT, FF)
netlist     ``LEVEL.v``, routed, with scan                   sign-off's export of the routed database
SPEF        ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``    sign-off's extraction
SDC         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``          ``scripts/handoff_sdc.tcl``
skew table  ``skew_table.csv``, ``skew_table_flat.csv``      ``make checks-bohol_hbf`` and ``checks-flat``
==========  ===============================================  =============================================

The timing models of both levels carry their 5% derates in their checks, and
each output has a late and an early clock-to-output arc. The early arc has
``when`` on its clock pin, which holds after the rising edge, so that a
reader keeps both arcs (Bohol-HBF specification, Partition views and
budgets). The budget views in ``build/hbf_subarray/views/budget/`` hold the
partition's ports to their budgets for the top's own flow and are not for
integration.

The skew tables list every clock pin of the top with a scheduled offset, its
offset, the setup slack it buys and the hold slack it costs, against the top's
own registers and across the whole hierarchy.

Our own SDC in ``constraints/`` selects the mode by a variable and counts the
port budgets from the mean clock arrival by a helper of our sign-off tool. The
hand-off SDC has both resolved, one file a mode. Each port delay names, by
``-reference_pin``, the register whose clock arrival is nearest the mean at
SS, TT and FF together. Times are in ps and loads in fF. The timing models are
written without the SDC's driving cells, because the model would count them
into every arc. The chip's drivers take their place at the model's input slew.

Once the release commits them, sign-off compares the committed LEF, Liberty
and SDC with the ones that the build has just written. ``make handoff-compare`` compares the committed
manifest with a rebuilt one and explains each difference. A time stamp in a
GDS or SPEF header is accepted, and any other change fails.

Sign-off
--------

The project signs off with the machine's ``signoff`` command, which is
installed on the build machine and is not part of this repository. It reads
``signoff/hbf_subarray.toml`` and ``signoff/bohol_hbf.toml``, and
``make signoff`` runs it on both levels after a clean build. The build also
needs OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
its slang front end, Verilator and Icarus Verilog.

Open items
----------

The views are those of runs hs-rc9 and top-rc9 (runs/rc9.rst), which
pass sign-off at both levels and every check of our own; signoff/pending
is empty. The six weight SRAM clocks lie -58.6 to -61.5 ps from the top's
register mean against the scheduled -60 ps (-53.0 to -55.8 ps in the flat
run). These limits stay open:

#. Insertion delay at TT is not measured by our checks.
