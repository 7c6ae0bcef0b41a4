run,level,stage,core_clk_wns_ps,core_clk_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,slvt_pct,note
hs-s1,hbf_subarray,synth,-264,,,,,7169,52846,36.4,ideal clocks and no wires; Farrow coefficient sums too deep
hs-s1-lr,hbf_subarray,synth,-520,,,,,7154,52788,0.0,same RTL with LVT and RVT only
hs-f1,hbf_subarray,floorplan,-223,-41097,,,,,,,stock floorplan repair stopped after 2200 moves without progress
hs-s2,hbf_subarray,synth,-4.4,,,,,4907,34333,35.7,pipelined Farrow and TAPS 4; ideal clocks and no wires
hs-p1,hbf_subarray,detailed placement,-93.9,-942.8,,,,4711,36021,31.5,setup repair before legalization only
hs-p2,hbf_subarray,detailed placement,-46.0,-7093.2,,,,4699,36036,30.3,repair after legalization too and power recovery; dfe_clk -34.0
hs-ci1,hbf_subarray,global placement,,,,,,,,,CI checks; 3664 unconstrained endpoints at scan_en
hs-p3,hbf_subarray,detailed placement,-49.3,-349.4,,0.099,,4712,36033,32.2,repair after legalization; no power recovery
hs-p4,hbf_subarray,detailed placement,-49.8,-273.7,,0.099,,4718,35977,31.7,as hs-p3 with chains stitched; views for the top
top-p1,bohol_hbf,detailed placement,,,,,,,,,stopped at DPL-0033: 1824 endcaps and taps under the channel blockages
top-p2,bohol_hbf,detailed placement,98.5,0.0,,0.100,,596,4258,16.5,partitions by their placement models; channels without rows
