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
hs-c1,hbf_subarray,clock tree,-45.5,-228.9,10.0,,,,,,register files on a leaf net; skew 95.4 ps (report); schedule rows for the partition removed
hs-c2,hbf_subarray,clock tree,-45.5,-228.1,10.0,,,5057,39568,31.2,own BUFx8 per register file one level up; skew 85.0 ps
hs-c3,hbf_subarray,clock tree,-45.5,-223.8,8.0,,,5039,39318,31.3,own BUFx12f two levels up; skew 65.1 ps; insertion 316.7 ps (report)
top-p3a,bohol_hbf,detailed placement,-1329.9,-614108.4,,,,606,4303,21.4,partition by its hs-r1 clock tree views; scan_en timed across unrelated clocks (-1.5 ns at reg_clk)
top-p3,bohol_hbf,detailed placement,-193.5,-11204.2,,0.099,,570,4163,18.3,hs-r1 clock tree views; die 542.16 x 178.20 um; scan_en false paths between clocks in the flow's mode
top-c1,bohol_hbf,clock tree,-362.3,-62137.8,9.7,0,,652,4931,16.1,own spine: partition pins 173-183 ps; top registers 473 ps; every setup miss from scan ports; global route repair stalled at -406.6 and stopped
top-c2,bohol_hbf,GDS,-104.3,-339.0,0.6,0,0,675,5060,15.9,spine pins 173-183 ps; top registers 423 ps against partitions' 426; SRAMs -35 to -65 ps; scan_en setup over five cycles in the flow's mode; misses are u_subarray3 scan ports; global route -120.2 ps; 72 slew misses after route; hierarchy skew 88.5 ps at SS from the views
hs-r1c,hbf_subarray,clock tree,-8.0,-44.9,9.5,,,,,,rotator select registered; scan_en timed; skew 67.2 ps insertion 339.1 ps (report estimate)
hs-r1g,hbf_subarray,global route,-19.7,-804.7,10.0,0,,,,27.0,vt_recover 1559 SLVT to LVT; first try stopped at FLW-0942 (stale worst slack)
hs-r1,hbf_subarray,routed,-1.1,-1.1,0.8,0,0,5046,39032,26.9,detailed route 77 min; extracted skew 56.6 ps insertion 303.4 ps; sign-off setup -1.09 ps at one endpoint
hs-e1,hbf_subarray,ECO (stopped),-1.1,-1.1,5.3,,,,,,routed hold ECO to 15 ps: repair met it but the router took the whole design and crashed after about 30 minutes (checkConnectivity break); nothing written
hs-e2,hbf_subarray,GDS,5.35,0,9.03,0,,5046,39032,26.9,flavour-only ECO on hs-r1: 86 cells slower for hold and 2 to SLVT for setup; no wire changed
top-s0,bohol_hbf,sign-off trial,47.6,,-4.3,,,675,5060,15.9,sign-off without drc on top-c2: slew 70 pins; hold -4.3 ps at FF on fh_data inputs; tied read-data bits unlisted; clock slew 11 pins; IR 3.84%
top-r1,bohol_hbf,detailed route (stopped),0.66,0,,0,805,,,,on hs-r1 routed views; far-register clock buffers; stopped in the second router pass for the power grid change
top-r2,bohol_hbf,GDS and sign-off,81.8,0,-5.0,0,0,716,5378,,denser top grid: IR 1.82%; sign-off FAIL on gatesim (assertions before reset), hold at fh_data inputs (ingress gate behind far buffers), 2 clock pins 60.78 ps at TT, 2 slew pins; drc 40 min clean
top-r3,bohol_hbf,GDS and sign-off,27.3,0,7.9,0,0,737,5659,14.9,clock gates kept in place; hold repair to 15 ps; ECO slew step (102 drivers); sign-off: slack and clocks pass, one slew pin 329.7 ps on a partition output net; hold buffers 9.56%; core_clk skew 128.7 ps; flat timing met everywhere
top-r4,bohol_hbf,GDS and sign-off,21.4,0,8.1,0,0,722,5195,16.3,far chains from the nearest arrival; partition output buffers (58); HB4xp67 hold buffers 5.81%; SRAM flavour trim in the ECO; sign-off PASS; top checks pass; flat setup -32.3 ps at SS on mod1_smp_first (top registers 40 ps before the partitions')
top-r5,bohol_hbf,GDS and sign-off,33.0,0,9.9,0,0,714,5114,16.6,register tree balanced to the partition's own mean arrival (write_arrival.tcl) and trimmed in the ECO; sign-off PASS; top checks pass (hold buffers 4.71%, skew 87.6 ps, SRAMs within 15 ps); flat timing met in every mode and corner (+7.4 ps SS, +7.8 ps FF); flat skew 100.4 ps
make-signoff,both,clean make signoff at 7e1b479,,,,,,,,,4 h 46 min at 8 threads; partition SIGNOFF PASS, top SIGNOFF OPEN (top-r3 figures reproduced exactly); checks-bohol_hbf and checks-flat FAIL as recorded for top-r3
top-r6,bohol_hbf,GDS and sign-off,35.6,0,9.9,0,0,714,5114,16.6,ECO sets the top's mean register arrival 10 ps before the partitions'; sign-off PASS; top checks pass; flat timing met everywhere (+7.4 ps SS, +7.1 ps FF); flat skew 88.0 ps, insertion 486.4 ps, SRAMs -63.2 to -53.0 ps (match)
clean-43209e2,both,clean make signoff at 43209e2,35.6,0,9.9,0,0,714,5114,16.6,5 h 06 min at 8 threads; both levels SIGNOFF PASS and every own check of that commit PASS; runs/signoff.csv unchanged (hs-e2 and top-r6 reproduced exactly); the later checks: view check FAIL (derates, early clock-to-output, reset bound), flat correlation agrees within 5.0 ps but five budget groups overrun, known-risk paths PASS
handoff-43209e2,both,hand-off views of the clean build,,,,,,,,,make handoff on the clean build of 43209e2 into a scratch folder: 24 files and their manifest; the plain SDC times as sign-off's within 1.2 ps; the manifest comparison PASS on the same build and FAIL on each bad input; no view committed
hs-v1,hbf_subarray,views,,,,,,,,,views of hs-e2 corrected from the layout (derates in checks, early clock-to-output arcs, reset bound): view check PASS at SS TT and FF (1206 figures each); budget views for the top's flow
top-r7,bohol_hbf,GDS; sign-off stopped,-65.1,,-2.6,0,,,,,top on the budget views (flow figures against them); lane outputs 65 ps short of the top's own lane budget; sign-off slack pass with the corrected views but electrical (one slew 359 ps) clocks (port register 51.9 ps from the mean) and ir (VSS 16.8% on the row above the partitions) fail; stopped after 30 min
top-r8,bohol_hbf,GDS and sign-off,25.7,0,-4.2,0,0,732,,,lane outputs out of the budget views; constraints read after the tree; flow on budget views -16.3 ps setup and -26.5 ps hold (modulator inputs); sign-off FAIL: hold 4.2 ps short at modulator inputs and VSS 12.7% on the row above the partitions; drc pass
top-r9,bohol_hbf,GDS and sign-off,30.2,0,6.6,0,0,745,5337,20.8,rows beside the partitions blocked; hold repair past the budget views' setup; ECO on sign-off views; sign-off PASS (29) on the corrected views; hold buffers 11.72% (over 8%); flat timing met (+7.4 ps SS +6.4 ps FF); budgets: north in and scan_in now within but north out 544.1/500 mod out 534.5/500 and mod in hold -2.0
top-b1,bohol_hbf,GDS; timing only,24.8,0,1.7,0,,724,,,trial of the moved partition budgets on hs-e2's layout (its final SDC edited to them): hold buffers 5.60% (394) against 11.72%; flat budgets: north out 610.0/600 over and mod in 5.0 ps under the shift-mode minimum; diagnostic
hs-rc1,hbf_subarray,GDS and sign-off,10.2,0,10.0,0,0,5049,39067,26.9,release 1.0 build from a clean checkout (d540c41 then 23b783c) with the moved budgets; SIGNOFF PASS 28 and with --release 30 (views committed and compared); hold buffers 3.45%
top-rc1,bohol_hbf,GDS and sign-off,41.6,0,9.1,0,0,724,5149,19.2,release 1.0 build on hs-rc1; SIGNOFF FAIL on electrical only (two nets 323.7 ps over 320 at SS); IR 1.91% fed at the bumps; hold buffers 7.09% (441); corrected top views 2972 figures a corner with no difference
hs-rc2,hbf_subarray,GDS and sign-off,4.5,0,10.0,0,0,5049,39073,26.9,release 1.0 build from a clean checkout (27a0311) with shift-mode minimums equal to the functional ones; SIGNOFF PASS 30 with --release at 4710413; hold buffers 3.45%
top-rc2,bohol_hbf,GDS and sign-off,24.7,0,13.2,0,0,740,5305,20.3,release 1.0 build on hs-rc2 with slew repaired after the global route's timing repair; SIGNOFF PASS 31 with --release at 4710413; worst slew 312.4 ps at SS; IR 1.91%; hold buffers 6.41% (459); flat budgets PASS
det-a,hbf_subarray,GDS,10.2,0,10.0,0,0,5049,,,clean build of 6a1e42d at 8 threads beside det-b; every stage output equals hs-rc1's (routed netlist and GDS checksums of the first release manifest)
det-b,hbf_subarray,GDS,4.5,0,10.0,0,0,5049,,,clean build of 6a1e42d at 8 threads beside det-a; same as det-a up to the clock tree and then hs-rc2's exactly; global route's timing repair diverged at iteration 80
hs-rc3,hbf_subarray,GDS and sign-off,2.1,0,9.0,0,0,5052,39106,27.0,release 1.0.1 first build of 59fac1f (global route on one thread; guard bands; budgets moved); ECO from -16.2 ps to +2.1 ps; checks PASS; SIGNOFF FAIL only on rebuilt before its views were committed
top-rc3,bohol_hbf,GDS and sign-off,21.3,0,12.4,0,0,749,5272,22.2,release 1.0.1 first build on hs-rc3; SIGNOFF FAIL only on rebuilt and levels before its views were committed; own checks FAIL: top register skew 117.5 ps (register bus access clock) and flat north inputs 522.1 of 500 ps
hs-rc4,hbf_subarray,GDS and sign-off,2.1,0,9.0,0,0,5052,39106,27.0,release 1.0.1 second build of 59fac1f; every stage output and view equal to hs-rc3's; SIGNOFF PASS 30 with --release at 03915b1 (rebuilt 6 of 6, record 18 of 18)
top-rc4,bohol_hbf,GDS and sign-off,21.3,0,12.4,0,0,749,5272,22.2,release 1.0.1 second build; every stage output and view equal to top-rc3's; SIGNOFF PASS 31 with --release at 03915b1
hs-rc5,hbf_subarray,global route (stopped),-27.0,,,,,,,,first build of the new RTL; vt_recover stopped the stage with WNS -25.1 to -27.0 ps; see runs/rtl-1.0.1.rst
hs-rc6,hbf_subarray,global route (stopped),-27.0,,,,,,,,clean build of bdd3848; vt_recover stopped the stage again with the same figures; cause: swapMaster leaves the swapped cells' nets without wire parasitics (fixed in ef7507d); see runs/rtl-1.0.1.rst
hs-rc6,hbf_subarray,GDS,16.9,0,8.8,0,,,,,hs-rc6 continued at ef7507d from global route (vt_recover fix); its sign-off was stopped for hs-rc7; used under the probe top-p6
top-p6,bohol_hbf,GDS and sign-off (probe),,,,,,695,,,probe of the top's clock gates on hs-rc6 at 4 and 6 threads: gates set after the tree gave core_clk skew 105.4 ps; set before it (ad81f33) 90.6 ps; sign-off failed only rebuilt, levels and record; see runs/rc7.rst
hs-rc7,hbf_subarray,GDS and sign-off,9.3,0,8.6,0,0,5094,39364,27.0,clean build of f9e3a4b (RTL a7ffed3); --release at fb18943 SIGNOFF FAIL on goals only (die 10172 um2 over 10106); checks FAIL: core_clk skew 93.9 ps over 80; see runs/rc7.rst
top-rc7,bohol_hbf,GDS and sign-off,43.2,0,5.9,0,0,702,,20.0,top of the same build with ad81f33's clock-tree stage; own core_clk skew 71.9 ps (was 117.5); see runs/rc7.rst
hs-rc8,hbf_subarray,CTS (stopped),,,,,,,,,make signoff of d54ba18: repair after the tree could not buffer a clock gate's scan enable that the step had marked do-not-touch (ODB-0370); 81ac947 leaves the gates free; see runs/rc8.rst
hs-rc8,hbf_subarray,GDS and sign-off,11.3,0,6.2,0,0,5033,38674,27.0,make signoff of 81ac947 at the frozen outline (die 10106 um2); --release at 38e9905 SIGNOFF PASS; core_clk skew 46.3 ps (was 93.9); see runs/rc8.rst
top-rc8,bohol_hbf,GDS and sign-off,28.9,0,11.4,0,0,773,5336,19.4,top of the same build; own skew 90.2 ps; flat skew 90.2 ps and north inputs 463.3 of 500 ps; u_sram1 clock -41.7 ps against -60 (checks FAIL); see runs/rc8.rst
top-t1,bohol_hbf,clock tree to ECO (trial),15.4,0,11.4,0,0,,,,trial of c0a8af7 on hs-rc8 and top-rc8's placement: clock tree; global and detailed route; ECO; SRAM branches of 4 to 6 buffers; SRAM clocks routed -46.5 to -61.4 ps; after the ECO -58.6 to -61.4 ps; setup and hold from the ECO's sign-off-view timing; not signed off; see runs/rc9.rst
hs-rc9,hbf_subarray,GDS and sign-off,11.3,0,6.2,0,0,5033,38674,27.0,make signoff of c0a8af7 from an empty build folder; hand-off views byte for byte those of hs-rc8; --release at c0a8af7 SIGNOFF PASS; see runs/rc9.rst
top-rc9,bohol_hbf,GDS and sign-off,22.0,0,11.2,0,0,779,5363,19.3,top of the same build; SRAM branches of 4 to 6 buffers; SRAM clocks -58.6 to -61.5 ps (flat -53.0 to -55.8) against -60; own skew 90.1 ps; flat skew 90.1 ps; all own checks PASS; see runs/rc9.rst
hs-rc10,hbf_subarray,GDS and sign-off,11.3,0,6.2,0,0,5033,,,make signoff-hbf_subarray of 73e8249 (partition's own bench and its fault) from an empty build folder; hand-off views byte for byte those committed; --release SIGNOFF PASS 31 checks with faults; own checks not run; see runs/hs-rc10.rst
