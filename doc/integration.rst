Bohol-HBF integration notes
===========================

Bohol-HBF is a hardened ASAP7 block, ``bohol_hbf``, of 542.16 x 178.20 um
(the outline fixed at RTL freeze) with four hardened ``hbf_subarray``
partitions of 123.12 x 82.08 um inside. The radio unit carries two instances, one per polarization.
The block is described in the Bohol-HBF specification, and its ports and
registers in the Bohol-HBF interface.

Pins are grouped by edge. The fronthaul, weight and strobe pins sit at the
centre of the north edge with ``core_clk`` and ``core_rst_n``. The modulator
and lane pins of partition ``N``, with ``dfe_clkN`` and ``dfe_rst_nN``, sit on
the south edge under that partition. The register port with ``reg_clk`` and
``reg_rst_n`` is on the east edge and scan on the west edge.

Hand-off views
--------------

view        content, for ``bohol_hbf`` and ``hbf_subarray``
==========  ============================================================================
GDS         final layout
LEF         abstract with pins and obstructions
Liberty     timing model at the slow, typical and fast corners, one corner a file, with the
            partition's derates in its checks and a late and an early clock-to-output arc for
            each output (the early one has ``when`` on its clock pin)
netlist     routed Verilog netlist with scan
SPEF        extracted parasitics for each corner
SDC         constraints for the ``func`` and ``shift`` modes, from ``constraints/``
skew table  every clock endpoint with a scheduled offset, its offset, the setup slack it
            buys and the hold slack it costs
==========  ============================================================================
=======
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

The partition's timing models carry its 5% derates in their checks, and each
output has a late and an early clock-to-output arc. The early arc has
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

Clocks and resets
-----------------

==============================================  ========================  ================================
port                                            functional mode           source
==============================================  ========================  ================================
``core_clk``                                    1.0 GHz                   radio PLL
``dfe_clk0`` to ``dfe_clk3``                    491.52 MHz                each partition's sample PLL
``reg_clk``                                     50 MHz                    control processor
``core_rst_n``, ``dfe_rst_nN``, ``reg_rst_n``   active low, asynchronous  one per domain, usable alone
==============================================  ========================  ================================

The clocks are asynchronous to each other, and no phase relation is assumed.
In shift mode every clock runs at 200 MHz. A reset may be asserted and
released at any time, but its clock must run while it is low. Hold each reset
low for at least four cycles of every clock that samples it. Note that
``core_rst_n`` also stops the lanes, so it counts ``dfe_clk`` cycles as well.
What each reset clears is given in the Bohol-HBF interface, Resets.

Port budgets
------------

===================  ==============  ============  ==========  ===========
interface            ports           clock         input (ps)  output (ps)
===================  ==============  ============  ==========  ===========
fronthaul RE stream  ``fh_*``        ``core_clk``  650         650
weight stream        ``wt_*``        ``core_clk``  500         500
symbol strobe        ``sym_strobe``  ``core_clk``  450
modulator ``N``      ``modN_*``      ``core_clk``  450         450
DFE lane ``N``       ``laneN_*``     ``dfe_clkN``              1000
register port        ``csr_*``       ``reg_clk``   8000        8000
===================  ==============  ============  ==========  ===========

Each budget is the part of the cycle that the outside path may use, with a
minimum delay of 0 for hold. It is timed with a ``BUFx2_ASAP7_75t_R`` driver
and a 5 fF load. The budgets count from the mean clock arrival at the block's
port registers, not from the clock pin. The neighbouring blocks must
therefore have their own clock arrive at that same time, so the integrator
balances their trees to the block's insertion delay. The flow reports that
delay once the tree is built. We plan about 440 ps for ``core_clk`` against a
limit of 600 ps, and a lane clock may take at most 350 ps. For example, ``fh_data`` may reach its pin up to 650 ps
after the clock edge as the block's port registers see it, and must not
change before that edge.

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
``sym_strobe`` to the end of the count, and the release reaches the
partitions 4 cycles later. The release must find the symbol's first sample
stored, or it is ignored and sets ``NO_START``, and the first window needs
about six samples (at 8 taps and zero delay). On the other hand the write side
stores fewer than 24 samples ahead of the read side and then holds the
modulator off with ``modN_smp_ready``. The release should therefore reach the
partitions about 6 to 23 samples (12 to 45 ns) after the modulator returns the
symbol's first sample. Measure the modulator's delay from the strobe to that
sample and set ``RELEASE_LATENCY`` to it plus about 25 cycles.

Scan
----

There are 23 chains on ``scan_in[22:0]`` and ``scan_out[22:0]``: four on
``core_clk`` and one on ``dfe_clk`` in each partition, and two on
``core_clk`` and one on ``reg_clk`` in the top. Chains never cross clock
domains. In shift mode ``scan_en`` is high and every clock runs at 200 MHz.
``scan_en`` is also the clock gates' test enable, so every gated register
shifts. Each stage is an ``SDFHx*`` flop, which has only an inverting output,
so a chain inverts the data once per stage.

.. list-table::
   :header-rows: 1

   * - port bits
     - clock
     - chains
   * - ``5N`` to ``5N+3``
     - ``core_clk``
     - partition N, about 887 flops each (run hs-p4)
   * - ``5N+4``
     - ``dfe_clkN``
     - partition N, 59 flops
   * - 20, 21
     - ``core_clk``
     - the top's own flops
   * - 22
     - ``reg_clk``
     - the top's register port flops

The flow writes each level's chain order and inversion count to
``build/LEVEL/scan/chains.json``, which ``scripts/scan_shift.py`` uses to
shift a pattern through every chain of the final netlist.

Outside shift mode the scan ports carry no data. They keep a budget of
100 ps outside, with a minimum delay of 0, so that every chain end is a
timed endpoint. In shift mode every port has 1500 ps.

Power
-----

The top carries VDD and VSS on M8 and M9 and routes signals only up to M7.
The chip connects bumps on M9, with each rail's bumps about 35 um apart over
the partition row along the south edge, where the eight delay-line SRAMs put
the highest power density. Of the 3% static drop per rail, the block uses 2%
in the top and 1% in a partition, so the chip's own drop up to the bumps comes
on top. The SRAMs account for about 50 mW (3 mW per weight SRAM and 4 mW per
delay-line SRAM). Sign-off's power check on the workload run gives 35.2 mW
for a partition (run hs-e2); the whole block's figure comes from the top's
sign-off run.

Sign-off
--------

The project signs off with the machine's ``signoff`` command, which is
installed on the build machine and is not part of this repository. It reads
``signoff/hbf_subarray.toml`` and ``signoff/bohol_hbf.toml``, and
``make signoff`` runs it on both levels after a clean build. The build also
needs OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
its slang front end, Verilator and Icarus Verilog.
