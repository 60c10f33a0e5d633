run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,a190ab8,slc_slice,synthesis,,,,,,3376,26146,RETURN_DEPTH 4 kept; 2/3/5/6 give 24277/24977/27308/28470 cells
r01,a190ab8,bayberry_slc,synthesis,,,,,,4160,29807,slices as black boxes
r02,a190ab8,slc_slice,placement,-0.5,-0.5,-6.7,0,,9978,26302,ideal clock; scan flops in; outline 139.32 um square; 53% utilization
r03,a190ab8,bayberry_slc,placement,9.1,0.0,38.1,,,5423,40292,ideal clocks; slice timing model from r02; top scan chains not yet stitched
r04,19e405d,bayberry_slc,placement,8.4,0.0,40.6,,,,40906,top scan chains stitched (2472/2472/2471 on clk and 38 on pclk); scan_en timed over ten core periods in the flow's own mode
r05,99e9ff8,slc_slice,clock tree,6.2,0.0,6.0,,,,30028,setup and hold repaired at slow and fast corners with placement parasitics; skew 49.8 ps
r05,99e9ff8,slc_slice,global route,,,,76,,,,stopped: overflow at the south pin-channel mouth between bank lanes 1 and 2
r06,44e7a49,slc_slice,clock tree,4.3,0.0,9.3,,,,28922,14 um inner pin channels; chains by clock gate; north row mirrored; SRAM clock buffers beside leaves
r06,44e7a49,slc_slice,global route,-39.5,-529.5,7.5,0,,,30234,setup and hold repaired on global-route parasitics with the tree's own from a SPEF
r08,3182af0,slc_slice,detailed route,-75.4,-7998.7,6.9,0,2407,10389,30234,ten router passes; markers above the south bank row
r08,8f792f5,bayberry_slc,clock tree,-103.3,-2603.3,9.2,,,87552,44966,slices balanced by 3 delay buffers against views of the global-routed slice
r08,8f792f5,bayberry_slc,global route,-187.1,-6271.5,8.1,0,,,48193,one thread (empty thread count in the Makefile); gate taken to -200 ps
r08,3182af0,bayberry_slc,detailed route,-161.2,-28914.0,1.8,0,242,87552,48193,routed by hand with the stage scripts of 3182af0; slack with the final slice views
r09,c0f8f0e,slc_slice,sign-off,-75.4,,6.9,0,2394,10389,30234,signoff run: 21 checks pass and 7 fail; 232 DRC markers and 100 LVS shorts
r10,3514f74,bayberry_slc,sign-off,-161.2,,-114.2,0,216,,48193,signoff run: 17 checks pass and 12 fail; hold figure is rst_n removal in shift; IR 15.9%
r11,377cb17,slc_slice,detailed route,-75.4,-7998.7,6.9,0,2407,10389,30234,make signoff from a clean clone at eight threads; same as r08
r11,377cb17,bayberry_slc,clock tree,-105.2,-5654.9,9.2,,,,45419,make signoff from a clean clone; placement parasitics
r11,377cb17,bayberry_slc,global route,-348.5,-8064.2,-18.4,0,,,48542,stopped at the gate (bound -200 ps) on an unbuffered 460 ps wire from scan_in[8] to u_slice2
r12,f8b12c2,slc_slice,global route,-35.7,-1835.6,-3.5,0,,,31684,rebuild 1 at four threads: rows cut 3 um above and below the macros; port buffers and a scan_en tree
r12,f8b12c2,slc_slice,detailed route,-89.8,-21658.0,-1.4,0,2028,10536,31684,rebuild 1 at four threads
r12,904abcd,slc_slice,global route,-36.0,-314.1,1.1,0,,,31701,rebuild 2: hold repair keeps 40 ps of setup slack
r12,904abcd,slc_slice,detailed route,-103.9,-9122.8,-3.2,0,2596,10537,31701,rebuild 2
r12,5b28418,bayberry_slc,global route,-79.9,-5002.9,-27.4,0,,,48069,on the rebuild-1 slice; design slew limit; stopped on the hold gate (-20 ps)
r12,7c5f13a,bayberry_slc,global route,-555.7,,-6.9,0,,,,with the header register; setup repair removed the repeaters of a scan_in wire into u_slice3
r12,f16d66d,bayberry_slc,global route,-56.3,-1432.7,-21.0,0,,,50904,setup repair keeps repeaters; hold gate -50 ps
r12,f16d66d,bayberry_slc,detailed route,,,,0,5572,,,5195 markers around the eviction queue's header rows; slack not yet extracted
r13,e5465c0,slc_slice,clock tree,0.0,0.0,7.1,,,,30095,make signoff from a clean clone at eight threads; placement parasitics
r13,e5465c0,slc_slice,global route,-14.1,-30.1,-5.1,0,,,31740,
r13,e5465c0,slc_slice,detailed route,-67.3,-5778.2,-13.4,0,2414,10540,31740,ten router passes; markers above the south bank row
r13,e5465c0,slc_slice,sign-off,-74.1,,-13.4,0,2428,10540,31740,signoff run: 20 checks pass; record failed on the r09 figures; 7 open in signoff/pending
r13,e5465c0,bayberry_slc,clock tree,-89.7,-2899.7,9.5,,,,43146,make signoff from a clean clone; 12 delay buffers against a slice insertion of 342.7 ps; 4724 hold buffers
r13,e5465c0,bayberry_slc,global route,-106.7,-4744.0,-19.1,0,,,47008,8420 hold buffers
r13,e5465c0,bayberry_slc,detailed route,-40.6,-1737.3,-16.2,0,3032,87873,47008,2921 markers in front of the pin edge of u_evict.u_ram_beat1
r13,e5465c0,bayberry_slc,eco,-40.6,-1737.3,-16.2,,3032,87873,47008,second call with flow/eco.tcl of d4c3e1e; not taken: incremental global route ended with 3 overflows (GRT-0116); the first call stopped here
r13,e5465c0,bayberry_slc,sign-off,-40.6,,-16.2,0,3013,87873,47008,"signoff run after the second call: 17 checks pass; rtl, macros, clocks and sdc only had stale pending rows; 7 open"
r13,18e437f,slc_slice,detailed route,-74.3,-5419.4,-15.0,0,2318,10501,,partial rebuild at four threads from the r13 placement: far clock loads moved; latest clock pin 310.7 ps against 359.8 ps
r13,18e437f,bayberry_slc,global route,-154.8,-6938.8,-28.8,0,,,42711,partial rebuild at four threads on the views of the slice above; 4195 hold buffers
r13,18e437f,bayberry_slc,detailed route,-77.9,-4793.4,-30.3,0,321,,,partial rebuild at four threads; not filled or signed off
r14,2460d79,slc_slice,clock tree,0.0,0.0,8.7,,,,30141,make signoff from a clean clone in one call; view max_clock_tree_path 295.9 ps at SS
r14,2460d79,slc_slice,global route,-22.1,-147.2,-11.7,0,,,31216,2358 hold buffers
r14,2460d79,slc_slice,detailed route,-74.3,-5419.4,-15.0,0,2318,10501,31216,1689 of the sign-off's 2324 markers at the south bank row's top edge
r14,2460d79,slc_slice,sign-off,-74.3,,-15.0,0,2324,10501,31216,signoff run: 22 checks pass; routing ir drc lvs slack clocks electrical open and pending
r14,2460d79,bayberry_slc,clock tree,-114.6,-4513.1,9.3,,,,41472,12 delay buffers against a slice insertion of 295.9 ps; 3063 hold buffers
r14,2460d79,bayberry_slc,global route,-145.2,-6441.8,-38.8,0,,,42717,4195 hold buffers
r14,2460d79,bayberry_slc,detailed route,-64.9,-4105.2,-26.6,0,504,87561,42717,495 markers in front of the pin edge of u_evict.u_ram_beat1
r14,2460d79,bayberry_slc,eco,-64.9,-4105.2,-26.6,,504,87561,42717,not taken: incremental global route of 906 changed nets ended with 3 overflows (GRT-0116)
r14,2460d79,bayberry_slc,sign-off,-64.9,,-26.6,0,468,87561,42717,signoff run: 21 checks pass; record failed on r13's figures (now replaced) and clocks on a new port-skew miss (now listed)
r14,2460d79,slc_slice,global route,,,,11379,,,,partial run: capacity held back on M2 to M5 (0.5 0.4 0.3 0.2); stopped on overflow (GRT-0116)
r14,2460d79,slc_slice,detailed route,-117.4,-12812.1,-4.5,0,2759,,,partial run: pin channels at 25% density during global placement; global route setup -37.7 ps
r14,2460d79,bayberry_slc,detailed route,,,,0,139,,,partial run: r14 global route with up to 30 passes; stopped in the 16th
r14,2460d79,bayberry_slc,detailed route,-61.9,-3215.8,-9.0,0,467,87508,41083,partial run: HB1xp67 to HB4xp67 free for hold repair; 2571 hold buffers
r15,1e7c633,slc_slice,global route,-14.7,-54.7,8.7,0,,4200.2,29382,partial run S1: banks facing across their pin channels; 737 hold buffers
r15,1e7c633,slc_slice,detailed route,,,,0,1069,,,partial run S1: markers after ten passes (r13: 2414)
r15,1e7c633,slc_slice,global route,-15.6,-106.7,-23.5,0,,4240.8,29834,partial run S3: facing banks and ports in one band beside the street; stopped at the route gate
r15,1e7c633,bayberry_slc,clock tree,-55.8,-4285.0,9.5,,,6518.4,41049,partial run T0: r14 tree on earlier slice views; 1219 hold buffers
r15,f73709f,bayberry_slc,clock tree,-7.6,-37.9,-25.9,,,6468.6,40598,partial run T1: central slice trunk and queue SRAMs two levels up; 742 hold buffers
r15,f73709f,bayberry_slc,global route,-105.1,-4071.1,-17.8,0,,6387.9,39685,partial run TT: T1 flow on S1 views; 1131 hold buffers
r15,f73709f,slc_slice,global route,-24.8,-47.2,9.1,0,,4219.8,29562,make signoff; 894 hold buffers
r15,f73709f,slc_slice,detailed route,-76.7,-3468.0,9.9,0,249,4219.8,29562,make signoff; 20 router passes in 119 min; signoff run FAIL on record only (r14 figures) with 7 checks open
r15,f73709f,bayberry_slc,clock tree,-34.1,-482.1,9.5,,,,39091,make signoff; 746 hold buffers (r14: 3063)
r15,f73709f,bayberry_slc,global route,-108.0,-3019.0,-27.6,0,,,39749,make signoff; 1167 hold buffers (r14: 4195); detailed route at 86 markers after 16 passes when the work was landed
r15,f73709f,bayberry_slc,detailed route,-68.0,-2716.3,-13.8,0,63,6387.9,39685,"partial run TT: T1 flow on S1 views with 20 router passes; worst hold now into the ISP return FIFO, none at the queue SRAMs"
r16,7f85733,bayberry_slc,global route,-98.9,,-8.5,0,,,,partial run A: walk_done registered; 1000 hold buffers; r15 slice views
r16,8f01f20,bayberry_slc,global route,-44.6,-390.8,5.0,0,,,39536,partial run B: second tree balance on a trial route; 910 hold buffers; r15 slice views
r16,d246ab7,bayberry_slc,global route,-50.7,-439.0,-7.3,0,,,39532,partial run C: far-load copies fed through repeaters; worst register clock slew 46.9 ps
r16,094d9b5,slc_slice,global route,-11.9,-49.1,9.0,0,,4199.6,29368,make signoff; 697 hold buffers
r16,094d9b5,slc_slice,detailed route,-68.4,-4824.7,7.9,0,208,4199.6,29368,make signoff; 21 router passes in 134 min; signoff run OPEN with 7 checks open
r16,8f01f20,bayberry_slc,clock tree,-50.0,-715.5,-11.7,,,6306.0,39068,make signoff; 615 hold buffers
r16,8f01f20,bayberry_slc,global route,-47.8,-271.3,6.3,0,,6361.2,39560,make signoff; 918 hold buffers (r15: 1167)
r16,8f01f20,bayberry_slc,detailed route,-108.8,-1080.6,5.1,0,68,6361.2,39560,make signoff; 20 router passes in 140 min; ECO running when the work was landed
r16,5bb2999,slc_slice,global route,-5.0,-5.0,2.3,0,,,29125,partial run: hold repair on the route's parasitics; 464 hold buffers
r16,5bb2999,bayberry_slc,global route,-47.8,-119.4,-3.9,0,,,39295,partial run: hold repair on the route's parasitics; 653 hold buffers
r16,303fcb1,slc_slice,detailed route,-52.1,-1886.4,-6.1,0,525,4201.7,30001,partial run: fanout limit 24; 12 router passes; 23 slew pins
r17,b72bf66,slc_slice,global route,-16.6,-52.6,-10.9,0,,4200.1,29367,slice rebuild with the extra VSS strap; 697 hold buffers
r17,b72bf66,slc_slice,detailed route,-93.0,-2599.1,-5.8,0,304,4200.1,29367,slice rebuild; 21 router passes in 171 min at 4 threads; IR 0.425% and no DRC marker
r18,43e1756,slc_slice,global route,-0.7,-0.7,-1.0,0,,4176.1,29762,make signoff at 12 threads; hold repair on the route's parasitics and fanout limit 24 in a full run; 453 hold buffers
r18,11c18ad,slc_slice,detailed route,-50.6,-4718.1,-8.6,0,208,4176.1,29762,21 router passes in 119 min at 12 threads; hold -8.6 ps at SS and -5.5 ps at FF on input ports
r18,4453e40,slc_slice,ECO,5.0,0.0,-8.6,0,208,4176.1,29762,threshold swaps alone: 114 swaps; setup met; slew violations 27 to 13
r19,7aa698a,slc_slice,ECO,5.0,0.0,-1.6,0,208,4176.1,29762,"threshold-swap ECO with hold repair on r18's route: 124 swaps, 10 cells slowed for hold; sign-off hold met at SS and TT, -1.3 ps at FF on 2 endpoints"
r18,4453e40,bayberry_slc,global route,-49.0,-798.4,-16.3,0,,6333.2,39303,late stages at 15 threads on r18's slice views; 701 hold buffers
r18,4453e40,bayberry_slc,detailed route,-89.9,-856.6,-11.2,0,56,6333.2,39303,21 router passes in 121 min at 15 threads; worst path inside the eviction queue; hold miss on input cam_awburst[1]
r18,7aa698a,bayberry_slc,ECO,5.4,0.0,-11.1,0,56,6333.2,39303,threshold swaps alone: 45 swaps; slew violations 53 to 44; sign-off not run when the work was landed
r18,7aa698a,bayberry_slc,sign-off,7.6,,-17.7,0,6,6333.2,39303,signoff run on r18's final top (version 1.6d): 50 routing violations with 13 shorts; 7 LVS shorts; hold miss on cam_awburst[1]; port skew and clock slew met
r20,0ac049c,bayberry_slc,global route,-36.1,-372.5,1.9,0,,6376.4,39448,top alone on r19's slice; routability-driven placement; hold finish put in no cell; 669 hold buffers
r20,0ac049c,bayberry_slc,detailed route,-95.1,-1388.6,-6.0,0,50,6376.4,39448,21 router passes in 105 min at 15 threads
r20,0ac049c,bayberry_slc,ECO,-10.9,-10.9,-6.0,0,50,6376.4,39448,45 threshold swaps; dram_wready into a clock gate's enable left; slew violations 18 to 15
r20,0ac049c,bayberry_slc,sign-off,1.8,,-6.0,0,23,6376.4,39448,signoff run: 50 routing violations with 12 shorts; 3 LVS shorts; port skew 101.8 ps at the camera's AW skid registers
r20,12624c9,bayberry_slc,global route,-41.5,-311.1,8.9,0,,,,trial: slice views with an early derate of 0.88; 893 hold buffers; not routed
r21,8d084cd,slc_slice,global route,-56.6,,-33.1,0,,,,"trial on r19's synthesis: pin channels held to 25% at placement, held-back route capacity; gate stopped it"
r21,8d084cd,slc_slice,detailed route,-64.0,-974.3,-6.4,0,0,4204.1,30020,"trial, routed by hand from the stopped global route: 8 router passes in 20 minutes at 7 threads"
r21,8d084cd,slc_slice,ECO,-16.4,-22.4,-6.4,0,0,4204.1,30020,trial: 40 threshold swaps; 25 slew pins and 12 clock pins over 55 ps left
r21,8d084cd,slc_slice,global route,-241.6,,-31.1,0,,,,first full run: fresh routes after repair; stopped at the gate
r21,e618388,slc_slice,global route,-12.4,-99.0,10.3,0,,,29988,full run: incremental routes after repair; 10 hold delay cells
r21,e618388,slc_slice,detailed route,-8.9,-74.8,2.7,0,0,4200.9,29988,11 router passes in 17 minutes at 12 threads
r21,e618388,slc_slice,ECO,-8.7,-62.9,2.7,0,0,4200.9,29988,14 threshold swaps; waymask_load into the set pipeline left
r21,e618388,slc_slice,sign-off,-13.5,,-13.1,0,0,4200.9,29988,"signoff run: routing, DRC and LVS clean; output setup -13.5 ps, input hold -13.1 ps at FF, 3 clock pins at up to 63.8 ps, 11 slew pins"
r21,e618388,bayberry_slc,global route,-79.2,-1663.8,-7.5,0,,,40520,"45% placement, far-load moves for slew, on r21's slice; 1,183 hold buffers"
r21,e618388,bayberry_slc,detailed route,-83.2,-952.7,-12.1,0,0,6547.5,40520,"10 router passes, no marker left"
r21,e618388,bayberry_slc,ECO,-26.8,-185.7,-6.3,0,0,6547.5,40520,"55 threshold swaps, one trunk swap (slice gap -12.1 to +3.9 ps)"
r21,e618388,bayberry_slc,sign-off,-26.8,,-6.3,0,0,6547.5,40520,"signoff run: routing, DRC and LVS clean, port skew 37.9 ps and clock slew 58.5 ps met; 11 slew pins; IR by the check 3.75% and 3.97%, make ir-spread 1.01% and 0.97%"
r22,11a4bdb,slc_slice,global route,-181.7,-4955.8,10.2,0,,,30190,first full run: stages read the SDC on their parasitics; slew repair after the last route used an HB3 delay cell as a buffer; stopped at the gate
r22,4e544ad,slc_slice,global route,-16.3,-29.4,7.7,0,,,30239,"full run: delay cells kept out of slew repair, setup repaired after it; 192 hold delay cells"
r22,4e544ad,slc_slice,detailed route,-11.8,-133.1,-1.2,0,0,4232.5,30239,8 router passes in 10 minutes at 12 threads
r22,4e544ad,slc_slice,ECO,0.0,0.0,-1.1,0,0,4232.5,30239,24 threshold swaps; hold -1.1 ps at one SRAM input left
r22,4e544ad,slc_slice,sign-off,5.2,,-1.1,0,0,4232.5,30239,"signoff run: setup met at every corner, ports included; hold -1.1 ps at FF on one SRAM input; no slew pin; 4 clock pins at up to 66.3 ps"
r22,2c82d17,slc_slice,ECO,0.0,0.0,1.5,0,0,4232.5,30239,"trial: r22's ECO stage run again with the SRAM clock-buffer step; one swap, hold met"
r22,4e544ad,slc_slice,global route,-42.3,-56.2,-9.1,0,,,30457,trial at 3 threads from r22's placement: far-load moves that count the detour round macros
r22,4e544ad,slc_slice,detailed route,-29.2,-154.8,-9.0,0,0,,30457,trial: 8 router passes; no register clock pin over 54 ps at TT
r22,2c82d17,slc_slice,ECO,0.0,0.0,-1.2,0,0,,30457,"trial: 41 threshold swaps, 2 SRAM clock buffers; hold -1.2 ps at one SRAM input left"
r22,4e544ad,bayberry_slc,global route,-46.4,-676.7,0.2,0,,,40316,"on r22's slice views; 1,019 hold buffers"
r22,4e544ad,bayberry_slc,detailed route,-117.4,-1123.9,-1.1,0,0,6529.6,40316,"9 router passes in 38 minutes at 15 threads, no marker left"
r22,4e544ad,bayberry_slc,ECO,-20.1,-80.0,3.1,0,0,6529.6,40316,"111 threshold swaps, 3 trunk swaps (slice gap +17.9 to -6.1 ps)"
r22,4e544ad,bayberry_slc,sign-off,-17.7,,3.3,0,0,6529.6,40316,"signoff run: routing, DRC and LVS clean, hold met, port skew 38.7 ps; 3 clock pins at up to 62.7 ps; 8 slew pins; IR by the check 3.75% and 3.97%, make ir-spread 1.01% and 0.97%"
r23,be2808b,slc_slice,global route,-42.3,-176.2,-9.1,0,,,30661,"slice alone: far-load moves round macros (21), 321 hold delay cells and 199 at SRAM inputs"
r23,be2808b,slc_slice,detailed route,-37.6,-291.6,-10.2,0,0,4264.0,30661,6 router passes in 13 minutes at 12 threads
r23,be2808b,slc_slice,ECO,0.0,0.0,-2.7,0,0,4264.0,30661,"32 threshold swaps, 2 SRAM clock buffers to SLVT; hold -2.7 ps at one SRAM input left"
r23,be2808b,slc_slice,sign-off,5.2,,-2.7,0,0,4264.0,30661,"signoff run: 27 checks pass; clocks met (slew 32.0 ps, port skew 45.1 ps); hold -2.7 ps at FF on one SRAM input"
r24,198b448,bayberry_slc,CTS,-36.5,-944.0,8.1,,,,,r23's slice views; top stopped after global route
r24,198b448,bayberry_slc,GRT,-50.3,-1152.9,-2.0,0,,,40430,worst paths from dram_wready and dram_awready
r25,775a4e2,slc_slice,ECO,0.0,0.0,0.6,0,0,4264.0,30661,"34 threshold swaps, 2 launch-side clock buffers slower, 2 SRAM clock buffers faster"
r25,775a4e2,slc_slice,sign-off,5.2,,2.0,0,0,4264.0,30661,SIGNOFF PASS: 29 checks pass
r25,775a4e2,bayberry_slc,CTS,-20.5,-177.6,-2.4,,,6618.0,41166,"line gate to ICGx2, 78 leaves split, 8 balance buffers"
r25,775a4e2,bayberry_slc,GRT,-6.8,-11.4,-1.3,0,,6735.1,41983,slew repair at 40% margin: 633 buffers on 341 nets
r25,775a4e2,bayberry_slc,route,-84.4,-1526.3,-5.6,,5,6735.1,41983,"20 passes, 5 shorts left at one spot in the header FIFO"
r25,775a4e2,bayberry_slc,ECO,0.0,0.0,1.7,,5,6735.1,41983,"98 threshold swaps, 2 trunk swaps"
r25,775a4e2,bayberry_slc,sign-off,4.6,,-13.4,,5,6735.1,41983,"21 checks pass; fail routing, drc, lvs (5 shorts), goals (die 505.87 um), electrical and record (stale rows and figures); open ir (tool), slack (shift hold from rst_n), clocks (port skew 54.6 ps)"
r26,718394a,slc_slice,sign-off,5.2,,2.0,0,0,4264.0,30661,"r25's slice stages kept (inputs unchanged); SIGNOFF PASS: 29 checks pass"
r26,718394a,bayberry_slc,CTS,-45.5,-858.0,-16.8,,,6615.9,41474,"2 inner-net registers to a leaf, reset bypass 3 delay buffers, 8 balance buffers"
r26,718394a,bayberry_slc,GRT,-20.7,-45.0,8.1,0,,6740.9,42432,"new slice views with derated check tables; 1190 hold buffers"
r26,718394a,bayberry_slc,route,-89.6,-1395.6,2.5,,2,6740.9,42432,"20 passes and 2 repair rounds on the named nets: 2 markers left"
r26,718394a,bayberry_slc,ECO,0.0,0.0,2.5,,2,6740.9,42432,"118 threshold swaps, 4 trunk swaps"
r26,718394a,bayberry_slc,sign-off,4.8,,2.5,,2,6740.9,42432,"23 checks pass; open routing and lvs (2 markers, 1 short), ir (tool); drc, slack, clocks and goals failed only on stale pending rows, now removed"
r27,e47e55a,bayberry_slc,route,-89.7,-1394.5,2.5,,1,6740.9,42432,"r26's 20 passes repeated; windowed repair rounds 2 to 1, 2 and 3 markers (one spacing marker at u_ram_beat0, listed up to three times)"
r27,e47e55a,bayberry_slc,ECO,0.0,0.0,2.5,,1,6740.9,42432,"119 threshold swaps, 4 trunk swaps"
r27,e47e55a,bayberry_slc,sign-off,4.1,,2.5,,1,6740.9,42432,"23 checks pass; open routing (1 spacing marker), ir (tool); drc, lvs, slack, clocks and goals failed only on stale pending rows"
r28,f520e97,slc_slice,sign-off,5.2,,2.0,0,0,4264.0,30661,"empty build folder; slice netlist and views the same byte for byte as r25's; SIGNOFF PASS: 30 checks pass, rebuilt included"
r28,f520e97,bayberry_slc,CTS,-45.5,-858.0,-16.8,,,6615.9,41474,"same as r26"
r28,f520e97,bayberry_slc,GRT,-20.7,-45.0,8.1,0,,6740.9,42432,"database the same byte for byte as r26's"
r28,f520e97,bayberry_slc,route,-89.6,-1390.7,2.3,,0,6740.9,42432,"r26's 20 passes repeated (2 markers); repair round 1 moved wire1973 3 um off u_ram_beat0 and 16 more cells, 70 nets, 2 to 0 markers"
r28,f520e97,bayberry_slc,ECO,0.0,0.0,2.3,,0,6740.9,42432,"116 threshold swaps, 4 trunk swaps"
r28,f520e97,bayberry_slc,sign-off,4.1,,2.3,,0,6740.9,42432,"28 checks pass; open ir (tool); routing failed only on its stale pending row, now removed; rebuilt failed on the shift SDC and one slow Liberty arc of the views committed from r27"
r29,bb7f2a7,slc_slice,sign-off,5.2,,2.0,0,0,4264.0,30661,"empty build folder; final database the same byte for byte as r28's; SIGNOFF PASS: 30 checks, rebuilt included"
r29,bb7f2a7,bayberry_slc,sign-off,4.1,,2.3,,0,6740.9,42432,"final database the same byte for byte as r28's; 29 checks pass, rebuilt included; open ir (tool); routing failed only on the stale pending row"
r30,ccf4735,slc_slice,global route,,,,58,,,25936,"mended RTL; first placement overflowed on 53 gcell edges at the north channel mouth beside the tag column; detailed route not started"
r30,96426b2,slc_slice,sign-off,5.1,,3.9,0,0,4227.9,30189,"channel mouths held to 25%; 0 router markers after 8 passes; signoff run FAIL on clocks (port skew 47.4 ps) and record (r28 figures, since updated)"
r30,6538b68,bayberry_slc,finish,0.0,0.0,-11.7,0,0,6735.3,42329,"mended RTL; 0 router markers after 9 passes; ECO met setup, FF hold -11.7 ps on 24 endpoints; signoff run not made"
r31,20cd878,slc_slice,sign-off,4.0,,3.9,0,0,4227.9,30189,"ECO from r30's route; port register clock buffers clkbuf_far_3 and clkbuf_leaf_143 to SLVT; port skew 42.5 ps; signoff run PASS at 468a5fd"
r31,1c35ead,bayberry_slc,sign-off,5.4,0.0,1.0,0,0,6739.3,42395,"placed again on r31's slice views; 0 router markers after 15 passes; threshold swaps met setup and hold, hold ECO not run; signoff run FAIL on clock slew (84.0 ps at TT on 3 pins), ir open (tool); drc, routing and record not finished when recorded"
r32,3061033,slc_slice,sign-off,4.0,,3.9,0,0,4227.9,30189,"ECO run again from r31's route, the same database byte for byte; signoff run PASS at 3061033"
r32,ffabbf8,bayberry_slc,sign-off,5.4,0.0,1.0,0,0,6739.8,42397,"clock slew ECO from r31's route: 2 clock buffers, 9 pins over 55 ps to 0; signoff run OPEN on ir (tool) only, 29 passed, clock slew 49.6 ps at TT"
