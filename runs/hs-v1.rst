hs-v1: partition views with derates, early clock-to-output and budgets
======================================================================

The views of the routed partition (run hs-e2, unchanged) written again.
On the clean build of 43209e2 our view check failed at every corner, 983
of 1,206 figures at SS, for three reasons in ``write_timing_model``: it
leaves out the 5% derates, keeps only the late clock-to-output of each
output, and takes the clock's delay off the reset ports' bound, which
ignores clock latency. Left as they were, the views gave the top up to
28.9 ps of input setup and 21.1 ps of hold it does not have at SS, and an
earliest clock-to-output up to 103.6 ps too late.

The views step now times the layout and the uncorrected view under the
partition's constraints in both modes (``scripts/view_check.tcl`` with
``VC_MEASURE_ONLY``), and ``flow/scripts/view_patch.py`` moves each arc by
the difference. Checks take it as it is, delay arcs divided by the top's
derate (1.05 late, 0.95 early, read back from the view's own timing). Each
output gets an early arc with ``when`` on its clock pin, since OpenSTA keeps
only one of two unconditioned arcs between the same pins. The same step
writes the budget views for the top's flow from the port budgets that
``write_views.tcl`` measures (section Partition views and budgets of the
specification).

Corrections at SS, from ``build/hbf_subarray/views/view_patch_slow.rpt``
(ps; at TT and FF the same corrections are about 25% and 40% smaller):

==================  =====  ============================  ============================
arc                 count  least                         most
==================  =====  ============================  ============================
input setup         191    +5.6 (``scan_in[4]``)          +245.5 (``core_rst_n``, bound)
input hold          187    +5.7 (``scan_in[4]``)          +21.1 (``mod_smp_data[8]``)
late output         114    +0.2 (``lane_data[10]``)       +8.7 (``scan_out[4]``, port wire)
early output        114    -109.1 (``mod_re_valid``)      +1.1 (``scan_out[4]``)
tree, earliest      2      -10.0 (``core_clk``)           -2.8 (``dfe_clk``)
tree, latest        2      +3.1 (``dfe_clk``)             +13.4 (``core_clk``)
==================  =====  ============================  ============================

Check
-----

``scripts/view_check.tcl`` on sign-off's netlist and extraction of hs-e2
(the corrections were measured on the flow's own extraction)::

    SS: FIGURE view_compared_SS 1206, FIGURE view_differences_SS 0, PASS
    TT: FIGURE view_compared_TT 1206, FIGURE view_differences_TT 0, PASS
    FF: FIGURE view_compared_FF 1206, FIGURE view_differences_FF 0, PASS

Given the fast view at SS, the check fails as it should: 1,150 of 1,206
figures differ, the worst an output 207.4 ps early (``mod_re_valid``).

The check and the correction time the view at the same input slew and
output load, those of the partition's constraints, so its pass shows that
the corrected Liberty times as the layout there and that OpenSTA reads the
early arcs as intended. It does not show the views at the top's real loads,
where each table keeps the slope that ``write_timing_model`` gave it. The
flat run, on the partition's netlist, is what judges those.
