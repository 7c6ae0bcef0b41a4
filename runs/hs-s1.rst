hs-s1: first synthesis of hbf_subarray
======================================

The first complete partition RTL was synthesized with the flow's settings
(SS libraries, empty adder map, ``-noabc``, ``ASAP7_USE_VT = LVT RVT SLVT``,
clock gates inferred before flop mapping, hierarchy kept). Yosys reported::

       52846 7.17E+03 hbf_subarray
       18209 2.24E+03   hbf_farrow$hbf_subarray.u_sample_path.u_farrow
        6305  793.035 hbf_weighting$hbf_subarray.u_weighting
    Chip area for top module '\hbf_subarray': 7169.273180

That is 2.2 times the planned 24,000 cells, and 4,493 flops against 3,500.
Timing of the netlist alone, with ideal clocks and no wires, failed by
264 ps::

    u_sample_path/u_window/win_taps[3]$_DFFE_PP_/CLK
    ... 38 cells of constant-coefficient products and their sum ...
    u_sample_path/u_farrow/sum_low[92]$_DFF_P_/D
              -263.5   slack (VIOLATED)

Of 175 failing endpoints, 137 were the Farrow coefficient sums (``sum_low``,
``sum_high``), 27 the coefficients and 4 the rotator products. The window
select, six constant multiplications and a three-term sum share one cycle.

We also synthesized the same RTL with ``ASAP7_USE_VT = LVT RVT`` (hs-s1-lr)
to see what the SLVT cells buy.

.. list-table::
   :header-rows: 1

   * - run
     - Vt
     - cells
     - area (um2)
     - SLVT
     - WNS, ideal (ps)
   * - hs-s1
     - LVT RVT SLVT
     - 52,846
     - 7,169
     - 36.4%
     - -264
   * - hs-s1-lr
     - LVT RVT
     - 52,788
     - 7,154
     - 0%
     - -520

Without SLVT the worst path doubles, so the flow keeps all three flavours
and the SLVT share is judged after placement. The Farrow's sums went back
to the RTL for another pipeline stage (hs-s2). The floorplan of this
netlist is in hs-f1.
