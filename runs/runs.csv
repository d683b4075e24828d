run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,core area um2,cells
place-01,2026-12-20,0bf1812,placement constraints check (stopped),,,,,,68124,74628
place-02,2026-12-20,0bf1812,global and detailed placement,-7.7,-43.4,10.3,0.099,,68124,81183
place-03,2026-12-20,98b8ef9,global and detailed placement,-102.4,-87137,10.2,<0.10,,64992,66314
place-04,2026-12-20,98b8ef9,timing-driven global and detailed placement,-141.3,-67832,10.2,0.098,,64992,64636
place-05,2026-12-20,98b8ef9,second repair_timing pass on place-03,-69.4,-60475,,,,64992,
place-06,2026-12-20,98b8ef9,placement with two legalized setup repairs,-58.4,-39817,10.2,<0.10,,64992,66482
timing-01,2026-12-20,fd2e5f3,global and detailed placement,-111.2,-93825,10.2,0.099,,64992,66269
timing-02,2026-12-20,57b2027,global and detailed placement,-31.7,-384,10.1,0.099,,64992,66103
timing-03,2026-12-20,57b2027,global and detailed placement (trial RTL on 57b2027; not kept),-65.7,-7305,10.3,0.099,,64829,65557
place-07,2026-12-20,c075e09,placement with two legalized setup repairs,-4.0,-4.2,10.2,<0.10,,64992,66480
synth-d3,2026-12-20,5513a99,synthesis (INGRESS_DEPTH 3),,,,,,,53978
synth-d4,2026-12-20,98b8ef9,synthesis (INGRESS_DEPTH 4; the flow's run),,,,,,,57208
synth-d5,2026-12-20,5513a99,synthesis (INGRESS_DEPTH 5),,,,,,,60491
synth-d6,2026-12-20,5513a99,synthesis (INGRESS_DEPTH 6),,,,,,,61765
place-08,2026-12-20,87bc993,placement with two legalized setup repairs (INGRESS_DEPTH 3),-1.1,-1.6,9.7,0.0997,,64180,62973
cts-trials,2026-12-20,141140b,clock tree on the pre-scan placement (trials; runs/cts-01.rst),,,,,,64180,
groute-trial,2026-12-20,141140b,global route of the tree trial (reserve study; runs/groute-01.rst),,,,22,,64180,
place-09,2026-12-20,db7e408,scan netlist placed (runs/route-01.rst),-10.4,-38,15.6,,,65645,63638
cts-02,2026-12-20,db7e408,clock tree and hold repair in func bist shift (runs/route-01.rst),-136.9,-18427,8.9,,,65645,75660
groute-02,2026-12-20,e7e337e,global route in five overflow iterations (runs/route-01.rst),-396.5,-107669,-43.7,3638,,65645,75660
place-10,2026-12-20,364d870,scan netlist placed with the scan enable and ties repaired (runs/route-02.rst),-23.5,-1358,-8.0,,,65645,63152
cts-03,2026-12-20,ede4000,clock tree with electrical and hold repair in func bist shift (runs/route-02.rst),-135.0,-28630,8.0,,,65645,75195
groute-03,2026-12-20,a65ea2a,global route in twelve overflow iterations (runs/route-02.rst),-598.7,-261129,-81.1,47,,65645,75195
route-03,2026-12-20,a65ea2a,detailed route of groute-03 stopped after iteration 12 (runs/route-02.rst),,,,,180,65645,75195
route-04,2026-12-21,a0fb74d,detailed route of groute-03 to iteration 13 (end_iter 13 on a0fb74d) then lost at the filler step (runs/route-03.rst),,,,,160,65645,75195
route-05,2026-12-21,555d20f,detailed route of groute-03 to iteration 9 with filler (runs/route-03.rst),,,,,587,65645,75195
final-01,2026-12-21,555d20f,final database of route-05 on extracted parasitics (runs/route-03.rst),-818.0,-437931,-105.3,,587,65645,75195
eco-01,2026-12-21,2050c97,ECO repair of route-05 on reduced extracted parasitics; incremental routing stalled and was stopped (runs/eco-01.rst),-141.2,-10247,5.0,,,65645,
place-11,2026-12-21,a841b77,placement of the BIST netlist at density 0.6 (runs/place-11.rst),-95.8,-104455,15.7,,,65645,65692
cts-03,2026-12-21,a841b77+7ba025c tree stage,clock tree and repair of place-11 (runs/place-11.rst),-140.8,-133901,-0.8,,,65645,67754
groute-04,2026-12-21,a841b77+7ba025c tree stage,global route of cts-03 (runs/place-11.rst),-450.2,-515974,-185.1,747,,65645,67754
place-12,2026-12-21,7ba025c,placement at density 0.4 routability driven with the 16.2 um grid (runs/place-11.rst),-182.1,-298924,15.8,,,65645,67259
cts-04,2026-12-21,7ba025c,clock tree and repair of place-12 (runs/place-11.rst),-229.2,-373362,-0.8,,,65645,70225
groute-05,2026-12-21,7ba025c,global route of cts-04 without overflow (runs/place-11.rst),-336.2,-380084,-36.5,0,,65645,70225
place-13,2026-12-21,d6403ae+ee1bf33,placement of the registered way selects with SLVT tree buffers (runs/groute-06.rst),-198.2,-380772,15.8,,,65645,66150
place-14,2026-12-21,d6403ae+ee1bf33,as place-13 with timing-driven global placement (runs/groute-06.rst),-144.6,-230628,15.4,,,65645,68366
cts-05,2026-12-21,d6403ae+ee1bf33,clock tree and repair of place-13 (runs/groute-06.rst),-231.2,-445450,-0.1,,,65645,68634
groute-06,2026-12-21,d6403ae+ee1bf33,global route of cts-05 (runs/groute-06.rst),-350.8,-454244,-23.9,0,,65645,68634
groute-07,2026-12-21,83e6563,repair on groute-06's global-route parasitics and global route again; SS only (runs/groute-06.rst),-273.8,-426223,-10.1,,,65645,68793
place-15,2026-12-21,83e6e7b,placement of the registered free flags with timing-driven global placement (runs/groute-06.rst),-140.3,-146928,15.7,,,65645,68969
cts-06,2026-12-21,83e6e7b+2517af2,clock tree (runs/cts-03.rst) and repair of place-15; global routing stopped by the session end (runs/groute-06.rst),-202.5,-275000,-1.4,,,65645,
place-16,2026-12-21,76cf9fa,placement; repeats place-15 on a new machine (runs/groute-08.rst),-140.3,-146928,15.7,,,65645,
cts-07,2026-12-21,76cf9fa,clock tree and repair of place-16; repeats cts-06 (runs/groute-08.rst),-202.5,-275416,-1.4,,,65645,
groute-08,2026-12-21,76cf9fa,global route of cts-07; hold with SS and FF loaded (runs/groute-08.rst),-189.0,-196719,-104.7,0,,65645,
groute-09,2026-12-21,76cf9fa+cde78c1,two rounds of repair on global-route parasitics and global route again (runs/groute-08.rst),-180.0,-173782,-83.2,69,,65645,
place-17,2026-12-21,1c82bef,placement of the table's send decision from P2's registers; chain stopped after the tree for CPU (runs/groute-08.rst),-11.3,-33,15.8,,,65645,
place-18,2026-12-21,a1f5646,placement with the table's send decision from registers and its one-hot select (runs/groute-08.rst),0.0,0,15.5,,,65645,67666
cts-08,2026-12-21,a1f5646,clock tree and repair of place-18 (runs/groute-08.rst),-28.3,-2793,0.0,,,65645,
groute-10,2026-12-21,a1f5646,global route of cts-08; hold with SS and FF loaded (runs/groute-08.rst),-271.1,-9097,-47.6,0,,65645,70935
groute-11,2026-12-21,a1f5646,two rounds of repair on global-route parasitics of groute-10 and global route again (runs/groute-08.rst),-66.0,-2067,-20.0,0,,65645,71734
exp-r3,2026-12-21,a1f5646,two further repair rounds on a copy of groute-11; WNS -111.0 after round 3 (runs/groute-08.rst),-96.2,-1573,-19.7,0,,65645,
route-06,2026-12-22,a1f5646,detailed route of groute-11 on 8 threads; 5 violations after iteration 9 (runs/route-06.rst),,,,,5,65645,
final-02,2026-12-22,a1f5646,final stage on route-06; extracted parasitics (runs/route-06.rst),-147.3,-22241,-15.1,,,65645,
place-19,2026-12-22,0734c34,placement with the group write registers; 6 threads (runs/route-06.rst),0.0,0,15.7,,,65645,
cts-09,2026-12-22,0734c34,clock tree and repair of place-19 (runs/route-06.rst),-33.6,-37,-0.1,,,65645,
groute-12,2026-12-22,0734c34,global route of cts-09; hold with SS and FF loaded; repair stage not run (runs/route-06.rst),-408.5,-34282,-179.7,44,,65645,
place-20,2026-12-22,f24f875,placement with the write registers' early gate enable and the read hold rule; 6 threads (runs/route-06.rst),0.0,0,15.4,,,65645,
cts-10,2026-12-22,f24f875,clock tree and repair of place-20 (runs/route-06.rst),-19.1,-66,0.0,,,65645,
groute-13,2026-12-22,f24f875,global route of cts-10; hold with SS and FF loaded (runs/route-06.rst),-196.1,-14048,-161.2,11,,65645,
groute-14,2026-12-22,f24f875,two rounds of repair on global-route parasitics of groute-13 and global route again (runs/route-06.rst),-202.2,-1768,-129.2,15,,65645,
eqfix-01,2026-12-22,4e38ccb,the tree stage again on final-02's placement (place-18) with the scan stitch fix; signoff equiv passes on its tree database (runs/route-06.rst),,,,,,65645,
exp-r4,2026-12-22,f24f875,the repair stage on a copy of groute-13 with the router's estimates made before round 1 (runs/route-06.rst),-108.8,-183,-17.4,3,,65645,
exp-x,2026-12-22,96617b0,the chain of 96617b0 in the frozen outline through the repair stage; database lost with the machine (runs/cts-04.rst),-125.7,-240,-22.8,0,,65645,
exp-y,2026-12-22,96617b0+,channel hubs and ring tree and bist repair on exp-x's placement; database lost (runs/cts-04.rst),-16.5,-90,-24.5,1,,65645,
exp-z,2026-12-22,96617b0+,balanced ring tree and bist repair on exp-x's placement; database lost (runs/cts-04.rst),-112.6,-370,-24.6,0,,65645,
place-21,2026-12-22,96617b0,placement in the frozen outline on a new machine; 8 threads (runs/cts-04.rst),,,,,,65645,
cts-11,2026-12-22,96617b0+,channel hubs and unbalanced ring tree and bist repair on place-21; 7 threads (runs/cts-04.rst),-52.1,-509,-0.4,,,65645,
groute-15,2026-12-22,96617b0+,global route and repair stage of cts-11 (runs/cts-04.rst),-118.3,-205,-9.2,3,,65645,
cts-12,2026-12-22,96617b0+,as cts-11 with the ring tree balanced; 7 threads (runs/cts-04.rst),-52.1,-509,-0.4,,,65645,
groute-16,2026-12-22,96617b0+,global route and repair stage of cts-12 (runs/cts-04.rst),-63.4,-516,-15.3,0,,65645,
place-22,2026-12-22,6cb51d0,placement in the frozen outline on a new machine; repeats place-21; 8 threads (runs/route-07.rst),,,,,,65645,
cts-13,2026-12-22,6cb51d0,clock tree and repair of place-22; repeats cts-12 at 8 threads (runs/route-07.rst),-52.1,-509,-0.4,,,65645,
groute-17,2026-12-22,6cb51d0,global route and repair stage of cts-13; repeats groute-16 (runs/route-07.rst),-63.4,-516,-15.3,0,,65645,
exp-sram,2026-12-22,6cb51d0+,SRAM clock buffers fed beside a leaf balanced after the register branches; tree stage -31.7 ps; global route and repair stage of place-22 at 7 threads (runs/route-07.rst),-53.9,-179,-60.2,10,,65645,
route-07,2026-12-22,6cb51d0,detailed route of groute-17 on 14 threads; 5 violations after iteration 9; 45.4 GB peak (runs/route-07.rst),,,,,5,65645,
final-03,2026-12-22,6cb51d0,final stage on route-07; extracted parasitics; signoff groups (runs/route-07.rst),-109.7,-2405,-11.1,,,65645,
eco-02,2026-12-22,9e8b0ce,ECO repair session on route-07 (6 threads); estimate with wire-load models for the changed nets; its routing session stopped by the kernel at 22.7 GB in iteration 0 (runs/route-07.rst),-27.0,-207,0.0,,,65645,
eco-03,2026-12-23,9e8b0ce+,ECO repair session on route-07 with buffers (func and bist); its router stopped by us at 44.9 GB a fifth of the way through iteration 0 on 8 threads (runs/eco-03.rst),-27.0,-207,0.0,,,65645,
final-04,2026-12-23,abe4ddd,ECO by 404 threshold swaps on route-07 and final stage; extracted parasitics; full sign-off (runs/eco-03.rst),-40.0,-679,-11.1,,5,65645,
groute-18,2026-12-23,9f7baae+,synthesis that keeps every register; tree buffers that clock nothing removed; 20% slew and load margins in the repair stage; global route and repair stage at 6 threads beside sign-off (runs/eco-03.rst),-35.2,-135,-18.4,0,,65645,
route-08,2026-12-23,b6774d4,detailed route of groute-18 on 14 threads (18708 s); did not converge: 364 violations after iteration 8 in one hotspot at tag 1's read-data pins (runs/eco-04.rst),,,,,364,65645,
eco-04,2026-12-23,b6774d4+,setup slew and hold swaps (flow/eco_hold.tcl) on route-07 with final-04's setup swaps; the stage's own figures after the SPEF was read again; bist hold -19.0 ps; 396 slew misses (runs/eco-04.rst),-23.2,-84,-11.1,,5,65645,
final-05,2026-12-23,b2dacdb,final stage on route-07 after final-04's setup swaps and the swap stages of eco-04 (build of its own); extracted; not signed off (runs/eco-04.rst),-23.2,-84,-11.1,,5,65645,
final-05 groups,2026-12-23,999f1d2,signoff --only slack electrical clocks on final-05 (route-07 with swaps); 385 slew and 632 clock slew misses; no sign-off (runs/eco-05.rst),-23.2,-84,-11.1,,5,65645,
eco-05,2026-12-23,999f1d2+,eco-03's ECO route again with jemalloc on 8 threads; stopped by a watcher at 31 GB past 10% of iteration 0 (runs/eco-05.rst),,,,,,65645,
groute-19,2026-12-23,999f1d2+,rows cut before the tag read pins at the macro stage; first global route only; stopped in the repair stage at -318 ps (runs/eco-05.rst),-586.6,-23280,-79.3,189,,65645,
groute-20,2026-12-23,999f1d2+,rows cut before the tag read pins after global placement on groute-18's placement; global route and repair stage at 6 threads (runs/eco-05.rst),-175.4,-2052,-14.7,13,,65645,
eco-06,2026-12-23,999f1d2+,scratch-design ECO router on final-05 (138 buffers); 2712 violations after iteration 0 (25.3 GB); stopped by DRT-0300 before writing a database (runs/eco-05.rst),,,,,2712,65645,
groute-21,2026-12-23,999f1d2+,groute-20's first global route with the repair stage routing only changed nets again (incremental); 6 threads; 762 s; not routed in detail (runs/eco-05.rst),-9.5,-38,-0.2,0,,65645,
route-09,2026-12-23,5134064,detailed route of groute-21 on 14 threads; 38304 violations after iteration 0 and 10249 after iteration 1; stopped early in iteration 2 before landing (runs/eco-05.rst),,,,,10249,65645,
groute-22,2026-12-24,d0c74f7,new chain from synthesis (memory-write hand-back; BIST select free in bist; counted SRAM powers); global route and repair stage at 6 threads (runs/route-10.rst),-19.9,-49,0.3,0,,65645,
groute-23,2026-12-24,23ef948,groute-22's placement with the table's tree roots and upper levels moved off the tag pin edges; repair stage at 6 threads (runs/route-10.rst),-6.2,-14,-0.1,0,,65645,72533
route-10,2026-12-24,23ef948,detailed route of groute-23 on 14 threads; 541 violations after iteration 4 (534 under tag 1's read-data pins); stopped in iteration 5 (runs/route-10.rst),,,,,541,65645,72533
groute-24,2026-12-24,b72dace,groute-23's global placement with the read-data keep-out extended 6 um below each tag macro; repair stage at 6 threads (runs/route-10.rst),-7.9,-9,-0.3,0,,65645,72690
route-11,2026-12-24,b72dace,detailed route of groute-24 on 14 threads; 121 violations after iteration 9 (117 at tag 1's read-data loads); 5946 s; not converged (runs/route-10.rst),,,,,121,65645,72690
final-06,2026-12-24,b72dace,final stage on route-11 without the ECO stage in a scratch folder for power and ir only; extracted func setup and hold (runs/route-10.rst),-51.1,-486,-9.4,,121,65645,72690
groute-25,2026-12-24,cf1ca41,new chain with every synthesis buffer removed at floorplan (53.44%) and the read-data keep-outs blocked in global placement; stopped in the first global route after the tree stage read bist -172.3 ps (runs/route-12.rst),-38.3,-3715,,,,65645,
groute-26,2026-12-24,7a7834c,chain with the BIST registers' buffer trees kept at floorplan (53.57%) and the read-data keep-outs blocked in global placement; global route and repair stage at 6 threads (runs/route-12.rst),-11.1,-35,0.2,0,,65645,72662
route-12,2026-12-24,7a7834c,detailed route of groute-26 on 14 threads; 5 violations after iteration 9 (M4 spacing at the way columns' seams); 4031 s; 44.3 GB peak (runs/route-12.rst),,,,,5,65645,72662
final-07,2026-12-24,a055101,ECO stages (390 flavor swaps) and final stage on route-12 and GDS; full signoff run: SIGNOFF FAIL on slack, electrical, clocks and the goals row (runs/route-12.rst),-52.2,-549,-24.2,,5,65645,72662
fills-01,2026-12-24,15daeef,bench probe: memory fill rates of three workloads over seeds 1 to 32 (runs/fills-01.rst),,,,,,,
groute-27,2026-12-24,c68d953,chain from pdn.odb with a buffer at each scan output and a buffer per 16 mask pins on the directory mask selects; bist 0.0 ps after the tree stage; global route and repair stage at 6 threads (runs/route-13.rst),-14.2,-31,0.1,0,,65645,
groute-28,2026-12-24,c68d953 + trial tree stage,groute-27's placement with far-spread clock leaves split (7 leaves; 31 buffers); hold -5.9 ps; not taken (runs/route-13.rst),-14.6,-27,-5.9,,,65645,
route-13,2026-12-24,c68d953,detailed route of groute-27 on 14 threads; 4 violations after iteration 9 (M4 spacing at the way columns' seams); 3839 s (runs/route-13.rst),,,,,4,65645,72651
final-08,2026-12-24,4bedaa7,ECO stages (314 flavor swaps) and final stage on route-13 and GDS; full signoff run: SIGNOFF FAIL on electrical's stale port-buffer row; routing, slack, clocks and goals open (runs/route-13.rst),-54.2,-361,-13.5,,4,65645,72651
window-01,2026-12-25,7b7f670,bench case: BIST_CMD and array writes stepped across the cycle in which the bank goes live (runs/window-01.rst),,,,,,,
groute-29,2026-12-25,7b7f670,chain from synthesis for the BIST claim; bist -18.4 ps after the tree stage; global route and repair stage at 6 threads (runs/route-14.rst),-12.7,-39,-0.6,0,,65645,
route-14,2026-12-25,7b7f670,detailed route of groute-29 on 14 threads (a first attempt was killed out of memory with a Verilator build beside it); 4 violations after iteration 9 (M4 spacing at the way columns' seams); 3506 s (runs/route-14.rst),,,,,4,65645,75422
final-09,2026-12-25,7b7f670,ECO stages (313 flavor swaps) and final stage on route-14 and GDS; full signoff run at 33cb0f0: SIGNOFF FAIL on slack's stale output hold row; routing, clocks, electrical and goals open; bist setup -122.2 ps (runs/route-14.rst),-122.2,-1040,-9.3,,4,65645,75422
final-09b,2026-12-25,3556f83,second full signoff run of final-09 with the stale output hold row removed: SIGNOFF OPEN with 24 passed (runs/route-14.rst),-122.2,-1040,-9.3,,4,65645,75422
mutants-04,2026-12-26,c716e7c,bench cases: victim choice with a read of the LRU way queued in another set and array writes that keep bit 31 of the other words (runs/mutants-04.rst),,,,,,,
window-02,2026-12-26,8d0abfb,bench case: ARRAY_ADDR; ARRAY_DATA and BIST_CMD writes stepped across BIST's done pulse with HOLD set; 10 errors with the fix undone; test=bist passes in 711521 cycles (runs/window-02.rst),,,,,,,
groute-30,2026-12-26,8d0abfb,chain from synthesis for the done-pulse refusal; func -42.5 ps after the tree stage; repair stage ends at way 5's BIST compare; global route and repair stage at 6 threads (runs/route-15.rst),-87.7,-285,-0.2,0,,65645,
route-15,2026-12-26,8d0abfb,detailed route of groute-30 on 14 threads; 4 violations after iteration 9 (M4 spacing at the way columns' seams); 3419 s; 44.0 GB peak (runs/route-15.rst),,,,,4,65645,72643
final-10,2026-12-26,8d0abfb,ECO stages (407 flavor swaps) and final stage on route-15 and GDS; full signoff run: SIGNOFF FAIL on clocks' stale port skew row; routing; slack; electrical and goals open; setup -108.9 ps at way 5's BIST compare (runs/route-15.rst),-108.9,-191,-8.3,,4,65645,72643
final-10b,2026-12-26,56e6ca2,second full signoff run of final-10 with the stale port skew row removed: SIGNOFF OPEN with 24 passed (runs/route-15.rst),-108.9,-191,-8.3,,4,65645,72643
