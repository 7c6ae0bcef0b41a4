run,level,stage,core_clk_wns_ps,core_clk_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,slvt_pct,note
hs-s1,hbf_subarray,synth,-264,,,,,7169,52846,36.4,ideal clocks and no wires; Farrow coefficient sums too deep
hs-s1-lr,hbf_subarray,synth,-520,,,,,7154,52788,0.0,same RTL with LVT and RVT only
hs-f1,hbf_subarray,floorplan,-223,-41097,,,,,,,stock floorplan repair stopped after 2200 moves without progress
hs-s2,hbf_subarray,synth,-4.4,,,,,4907,34333,35.7,pipelined Farrow and TAPS 4; ideal clocks and no wires
hs-p1,hbf_subarray,detailed placement,-93.9,-942.8,0.0,,,4711,36021,31.5,setup repair before legalization only
hs-p2,hbf_subarray,detailed placement,-46.0,-7093.2,0.0,,,4699,36036,30.3,repair after legalization too and power recovery; dfe_clk -34.0
hs-ci1,hbf_subarray,global placement,,,,,,,,,CI checks; 3664 unconstrained endpoints at scan_en
