top-r9: no cell on the unstrapped rows, hold repair for sign-off
=================================================================

Run top-r8 with three changes, built from the top's floorplan on, with the
flow of commit 4ee86dd:

* The top's grid script puts placement blockages on the two rows beyond
  each partition's halo, between their taps, since the core grid's straps
  stop short of those rows' rails (runs top-r7 and top-r8 lost 117 and
  89 mV of VSS there)::

      [INFO FLW-0966] pdn: 4 rows beside the partitions take no cell (67 blockages between their taps)

* The second hold repair pass after the tree may buffer past the budget
  views' setup (``-allow_setup_violations``), because the modulator inputs'
  strip cannot meet both ends of the budget and hold is sign-off's.
* The ECO times the partitions by their sign-off views.

The constraints were read with the tree complete::

    [INFO FLW-0963] cts_repair: core_clk budgets count from u_weight_store/weight[0]$_SDFF_PP0_/CLK at 435.7 ps, registers' mean 437.9 ps

After the tree the flow read -83.4 ps of setup and +14.7 ps of hold on the
budget views. The ECO, on the sign-off views (``build/bohol_hbf/eco.rpt``)::

    before: setup 27.13 ps at slow (0 endpoints under 2 ps), hold 10.38 ps at fast (0 under 5 ps), 159200 instances
    after: setup 28.07 ps at slow (0 endpoints under 2 ps), hold 9.88 ps at fast (0 under 5 ps), 159200 instances

From the tree to GDS the run took 47 minutes at 8 threads.

Sign-off
--------

The whole run, with ``--record``, on the partition's corrected views::

    SIGNOFF PASS bohol_hbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===================  ==========================
figure                     top-r6 (old views)   top-r9 (corrected views)
=========================  ===================  ==========================
setup, func, SS            +35.6 ps             +30.2 ps
hold, FF                   +9.9 ps              +6.6 ps (``mod2_smp_data[19]``)
data slew, SS              301.0 ps             278.9 ps
clock-pin slew, TT         47.2 ps              40.8 ps
port registers to mean     39.0 ps              39.5 ps
IR drop VDD / VSS          1.82% / 1.64%        1.82% / 1.64%
cell area                  714.5 um2            745.2 um2
power                      177.7 mW             177.9 mW
=========================  ===================  ==========================

The worst VSS drop is now inside a partition (11.5 mV at ``u_subarray1``),
no longer on the row above the partitions. DRC and LVS are clean, mutants
96.7% and 95%.

Own checks
----------

``make checks-bohol_hbf`` on this run: clock tree, scan shift (23 of 23
chains), four-state reset, floorplan and the known-risk paths pass
(``fh_ready`` 41.5 ps the least setup). The top's ``core_clk`` registers
have 489.4 ps of insertion and 68.8 ps of skew, and the six weight SRAM
clocks sit -63.2 to -58.8 ps from them against the planned -60. The cell
mix fails::

    FIGURE bohol_hbf_hold_buffers 777
    FIGURE bohol_hbf_hold_buffer_area_pct 11.72
    FAIL: hold buffers 11.72% of cell area over 8.0%

Traced from each hold buffer to the first cell that is not a buffer, 411
feed the top's own logic, 282 the modulator output ports and 119 the
partitions' modulator inputs. The second hold pass may now buffer past the
budget views' setup, and the budget views ask for more hold than sign-off's
views do, because they take the partition pin's clock late for hold and
the partition's own minimum from its early arrival. Run top-r6, on the
uncorrected views, had 4.71%.

Flat hierarchy and budgets
--------------------------

``make checks-flat`` on this run's and hs-e2's sign-off exports. Flat
timing passes in both modes at SS, TT and FF (setup +7.4 ps at SS, hold
+6.4 ps at FF in func), ``core_clk`` reaches the hierarchy's registers with
489.4 ps of insertion and 92.2 ps of skew (56.3 ps in each partition), and
the weight SRAMs sit -57.0 to -52.6 ps from the hierarchy's mean. The known-
risk paths pass.

The correlation fails on the budgets. Each level's 20 worst endpoints agree
with the flat run within 6.2 ps in func mode. In shift mode two differ by
more than 10 ps, both the reset bound at a partition's ``core_rst_n``
(42.3 and 14.3 ps, flat worse, 634.0 ps of slack left). The view's reset
arc is a constant found at the partition constraints' input slew, and the
top's reset net reaches the pin far slower. Budgets, func mode, against
run top-r6:

===========  ======  ================  ================
group        budget  top-r6 used       top-r9 used
===========  ======  ================  ================
north in     500     515.6 (over)      475.6
north out    500     532.5 (over)      544.1 (over)
north out    0 hold  -7.5 (under)      33.5
mod in       500     498.3             489.5
mod in       0 hold  -1.3 (under)      -2.0 (under)
mod out      500     483.4             534.5 (over)
lane out     1050    1040.4            1039.1
scan in      500     579.1 (over)      463.5
===========  ======  ================  ================

The budget views moved the overruns from the inputs to the outputs. The
hold buffers on the partitions' outputs, put in for the budget views' early
arcs, now cost those outputs their setup share. The modulator inputs remain
2.0 ps under their hold minimum, the strip being short at both ends. What
is left needs the partition's budgets on these ports moved within its own
margin, which means a partition rebuild, and then a top whose hold repair
reads the partition's own hold and early arcs.
