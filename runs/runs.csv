run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
p1,405fcb1,ha_slice,placed,9.6,0,,,,,52.1,p1-first-placement.rst
p1,405fcb1,ha_order,placed,-0.6,-0.6,,,,,52.2,p1-first-placement.rst
p1,405fcb1,ha_top,placed,-373.5,-10711,,,,,71.0,p1-first-placement.rst
r1,405fcb1,ha_slice,routed and signoff run,-52.2,-379.1,11.1,0,0,5120.5,55.0,r1-slice-first-route.rst
p2,0a0a937,ha_slice,placed,40.0,0,,,,,52.1,p2-resized-placement.rst
p2,0a0a937,ha_order,placed,6.1,0,,,,,51.8,p2-resized-placement.rst
p2,0a0a937,ha_top,placed,-17.7,-66.8,,,,,70.0,p2-resized-placement.rst
r2,fba6b6e,ha_slice,routed and signoff run,17.9,0,10.4,0,0,4328.9,55.7,r2-first-full-pass.rst
r2,fba6b6e,ha_order,routed and signoff run,-22.9,-146.6,5.5,0,0,6472.1,57.3,r2-first-full-pass.rst
r2,fba6b6e,ha_top,clock tree,,,,,,,,r2-first-full-pass.rst
r3,f937c4e,ha_slice,routed and signoff run,16.8,0,5.3,0,0,4239.0,52.0,r3-frozen-rtl.rst
r3,f937c4e,ha_order,global route,0.5,0,15.0,0,,,,r3-frozen-rtl.rst
r4,6961c48,ha_slice,routed and signoff run,24.3,0,11.9,0,0,4264.6,52.3,r4-routed-agent.rst
r4,6961c48,ha_order,routed and signoff run before the ECO,-14.3,-76.8,9.7,0,0,6274.0,51.6,r4-routed-agent.rst
r4,6961c48,ha_top,global route,-0.3,-0.3,15.0,0,,,,r4-routed-agent.rst
r4,45d5607,ha_order,ECO and signoff run,5.3,0,9.7,0,0,6274.0,51.6,r4-routed-agent.rst
r5,9534407,ha_order,ECO (strap move and Vt swaps) and signoff run,6.2,0,4.9,0,0,6274.0,51.6,r5-agent-signoff.rst
r5,6006259,ha_top,ECO (Vt swaps) and signoff run,8.3,0,-5.9,0,0,3651.3,,r5-agent-signoff.rst
b1,45bb631,ha_slice,placed at two threads (stamps),15.7,0,,,,4829,50,b1-resumable-builds.rst
a1,3ea4162,ha_slice,A1 ECO (17 spare gates and 3 spare flops) and signoff run,11.1,0,11.9,0,3,4264.6,52.3,a1-slice-eco.rst
r6,aa113d2,ha_top,global route,2.2,0,25.0,0,,,,r6-top-rebuild.rst
r6,aa113d2,ha_top,detailed route and ECO (11 Vt swaps); IR and equivalence runs,9.6,0,2.1,0,3,,,r6-top-rebuild.rst
r6,34f90f7,ha_slice,signoff run at this commit's benches,24.3,0,11.9,0,0,4264.6,52.3,r6-top-rebuild.rst
r6,34f90f7,ha_order,signoff run at this commit's benches,6.2,0,4.9,0,0,6274.0,51.6,r6-top-rebuild.rst
a1,458c9c5,ha_slice,A1 ECO with the held wires as COREWIRE and signoff run,4.8,0,11.9,0,0,4264.6,52.3,a1-slice-eco.rst
a1,6e6ea4d,ha_top,A1 ECO on a copy of R6: patch and edit; route stopped with 26 markers,,,,,26,,,a1-top-eco.rst
r7,41f2fcb,ha_top,make from the fixed grid; signoff run: routing 2 markers and parasitics and slew fail,0.1,0,8.3,19,2,,73.2,r7-top-rebuild.rst
r8,203f10e,ha_slice,make from an empty build folder; signoff run,24.3,0,11.9,0,0,4264.6,52.3,r8-rebuild.rst
r8,9e3fb5a,ha_order,make from an empty build folder; signoff run,6.2,0,4.9,0,0,6274.0,51.6,r8-rebuild.rst
r8,203f10e,ha_slice,A1 ECO on the R8 slice (17 spare gates and 3 spare flops) and signoff run,4.8,0,11.9,0,0,4264.6,52.3,r8-rebuild.rst
r8,203f10e,ha_top,global route,-2.0,-7.6,24.7,19,,,,r8-rebuild.rst
r8,203f10e,ha_top,detailed route (12 threads),,,,19,3,,,r8-rebuild.rst
r9,b4e688e,ha_slice,signoff run again on the R8 slice,24.3,0,11.9,0,0,4264.6,52.3,r9-top-signoff.rst
r9,cbfd029,ha_order,signoff run again on the R8 ha_order,6.2,0,4.9,0,0,6274.0,51.6,r9-top-signoff.rst
r9,cbfd029,ha_slice,A1 ECO on the R8 slice again and signoff run,4.8,0,11.9,0,0,4264.6,52.3,r9-top-signoff.rst
r9,b4e688e,ha_top,ECO stage (slew split; reroute at 12 threads; 84 Vt swaps),17.3,0,8.7,,3,,,r9-top-signoff.rst
r9,3308b8d,ha_top,finish (edge route and 13 flat swaps; R9b),25.1,0,8.7,,0,,,r9-top-signoff.rst
r9,e65d01b,ha_top,signoff run on R9b (finish of 3308b8d),21.3,0,8.7,,0,4669.3,,r9-top-signoff.rst
r9,e65d01b,agent,flat timing of R9b (make flat-timing),6.2,0,4.9,,,,,r9-top-signoff.rst
r10,08f9b2d,ha_slice,make from an empty build folder (stages at 57ee3a4); signoff run,24.3,0,11.9,0,0,4264.6,52.3,r10-closing-run.rst
r10,08f9b2d,ha_order,make from an empty build folder (stages at 57ee3a4); signoff run,6.2,0,4.9,0,0,6274.0,51.6,r10-closing-run.rst
r10,08f9b2d,ha_slice,A1 ECO (17 spare gates and 3 spare flops; A1 stages by content at ac21726) and signoff run,4.8,0,11.9,0,0,4264.6,52.3,r10-closing-run.rst
r10,57ee3a4,ha_top,global route,-1.6,-4.7,24.4,20,,,,r10-closing-run.rst
r10,aecaf0b,ha_top,detailed route (12 threads),,,,20,5,,,r10-closing-run.rst
r10,aecaf0b,ha_top,ECO stage: DRT-1231 retry routed the whole top; finish stopped,25.0,0,1.3,,211,,,r10-closing-run.rst
r10,48991e0,ha_top,ECO stage again: four slew splits; DRT-1231 retried in a new session,24.5,0,2.1,,5,,,r10-closing-run.rst
r10,e32cf88,ha_top,finish (edge route of 2 nets; 6 flat swaps); signoff run --only electrical and slack,24.5,0,2.1,,0,,,r10-closing-run.rst
r10,e32cf88,agent,flat setup in the finish stage's swaps (func at SS),-7.8,,0.9,,,,,r10-closing-run.rst
r11,96631fb,ha_slice,make from an empty build folder (stages at 1ec0333); signoff run and signoff run --release,24.3,0,11.9,0,0,4264.6,52.3,r11-closing-run.rst
r11,96631fb,ha_order,make from an empty build folder (stages at 1ec0333); signoff run and signoff run --release,6.2,0,4.9,0,0,6274.0,51.6,r11-closing-run.rst
r11,96631fb,ha_slice,A1 ECO (17 spare gates and 3 spare flops); signoff run and signoff run --release,4.8,0,11.9,0,0,4264.6,52.3,r11-closing-run.rst
r11,540ed84,ha_top,global route with a 40 ps setup margin,31.5,0,24.4,20,,,,r11-closing-run.rst
r11,540ed84,ha_top,detailed route (12 threads),,,,20,2,,,r11-closing-run.rst
r11,540ed84,ha_top,ECO stage: four slew splits; DRT-1231 retried in a new session; one Vt swap,27.8,0,1.9,,2,,,r11-closing-run.rst
r11,1ec0333,agent,flat timing after the first finish run (one resize; func at SS and FF),6.2,,-0.3,,,,,r11-closing-run.rst
r11,96631fb,ha_top,finish again (flat hold swap); signoff run,35.1,0,1.9,,0,4671.3,,r11-closing-run.rst
r11,96631fb,agent,flat timing of the final databases (make flat-timing; both modes),6.2,0,1.9,,,,,r11-closing-run.rst
r11,96631fb,ha_top,A1 ECO (44 spare gates and 8 spare flops; incremental route 0 markers); signoff run fails frozen outline and axi_wdata slew,,,,,0,,,r11-closing-run.rst
r12,8211cd1,ha_slice,make -k signoff from an empty build folder; signoff run (identical to R11 byte for byte),24.3,0,11.9,,0,4264.6,52.3,r12-release-run.rst
r12,8211cd1,ha_order,make -k signoff from an empty build folder; signoff run (identical to R11 byte for byte),6.2,0,4.9,,0,6274.0,51.6,r12-release-run.rst
r12,8211cd1,ha_slice_a1,A1 ECO (17 spare gates and 3 spare flops); signoff run,4.8,0,11.9,,0,4264.6,,r12-release-run.rst
r12,8211cd1,ha_top,route; ECO stage (DRT-1231 retried); finish (one resize; one hold swap); signoff run,36.2,0,2.0,,0,4671.3,,r12-release-run.rst
r12,8211cd1,ha_top,A1 ECO (44 spare gates and 8 spare flops; 24 spares in port chains; incremental route 0 markers); signoff run fails electrical slew on 5 pins,35.4,0,2.0,,0,4671.3,,r12-release-run.rst
r12,8211cd1,agent,flat timing A1 (make flat-timing-a1; both modes),6.2,0,4.8,,,,,r12-release-run.rst
r12,8211cd1,agent,flat timing of the final databases (make flat-timing; both modes),6.2,0,2.0,,,,,r12-release-run.rst
r13,512981d,ha_slice,make -k signoff from an empty build folder; signoff run (identical to R12 byte for byte),24.3,0,11.9,,0,4264.6,52.3,r13-release-run.rst
r13,512981d,ha_order,make -k signoff from an empty build folder; signoff run (identical to R12 byte for byte),6.2,0,4.9,,0,6274.0,51.6,r13-release-run.rst
r13,512981d,ha_slice_a1,A1 ECO (17 spare gates and 3 spare flops; views with the kit's via resistance); signoff run,4.8,0,11.9,,0,4264.6,,r13-release-run.rst
r13,512981d,ha_top,route; ECO stage (DRT-1231 retried); finish (one resize; one hold swap); signoff run,35.1,0,1.9,,0,4671.3,,r13-release-run.rst
r13,512981d,ha_top,A1 ECO (44 gates; 8 flops; 24 chain and 5 buffer spares); route stage stopped by its slew reading (branch_997/A 326.2 then 333.9 ps on A0 net net2987),,,,,,,,r13-release-run.rst
r13,512981d,agent,flat timing of the final databases (make flat-timing; both modes),6.2,0,1.9,,,,,r13-release-run.rst
r14,8a611af,ha_slice,repaired RTL (slice built at 0e407e6; slew margin 20%); signoff run FAIL electrical (6 pins up to 328.4 ps at SS) and record,43.1,0,9.0,,0,4292.3,,r14-repair-run.rst
r14,7137873,ha_order,repaired RTL (slew margin 20%); route; ECO 23 Vt swaps (-27.3 to +12.1 ps); flow report: 3 pins over the slew limit (328.0 ps); stopped before sign-off,12.6,0,6.7,,0,,,r14-repair-run.rst
r14,7137873,ha_slice,slew margin 35%; signoff run FAIL record (setup moved 23.4 ps); signoff run --record SIGNOFF PASS (record written),0.9,0,11.4,,0,4306.6,52.7,r14-repair-run.rst
r14,d02fae0,ha_slice,make -k signoff (same layout as at 7137873); signoff run SIGNOFF PASS (29 checks),0.9,0,11.4,,0,4306.6,52.7,r14-repair-run.rst
r14,d02fae0,ha_slice_a1,A1 ECO (25 spare gates and 3 spare flops; held route); signoff run FAIL slack (change-1 path) and record,-142.5,-324.3,11.4,,0,4306.6,,r14-repair-run.rst
r15,11edbc8,ha_slice_a1,A1 ECO with a1_patch.py --factor-late (26 spare gates and 3 spare flops; held route; one spare given up); signoff run --record SIGNOFF PASS,0.5,0,11.4,,0,4306.6,,r15-closing-run.rst
r15,63afbd6,ha_slice,make signoff-ha_slice own-ha_slice on R14's slice (adopted at 11edbc8); signoff run SIGNOFF PASS (29 checks),0.9,0,11.4,,0,4306.6,52.7,r15-closing-run.rst
r15,11edbc8,ha_order,ECO stage: 8 SRAM clock buffers moved under straps; 14 Vt swaps; reroute retried once after DRT-1231,6.4,,3.2,,0,,,r15-closing-run.rst
r15,63afbd6,ha_order,finish; signoff run --record FAIL slack (setup -0.2 ps on the fwd0_valid budget path),-0.2,-0.2,1.7,,0,,,r15-closing-run.rst
r15,907590f,ha_order,finish with Vt swaps to a 12 ps margin (one swap); signoff run --record SIGNOFF PASS,7.9,0,1.7,,0,6445.0,52.6,r15-closing-run.rst
r15,50dbe86,ha_top,route; ECO (31 slew cells; 22 Vt swaps); finish; signoff run --record FAIL structure/equiv/rtl/constrained (split of partition-driven scan nets) and electrical (12 pins up to 415.5 ps),25.8,0,4.8,,0,4678.1,,r15-closing-run.rst
r16,c671e87,ha_top,ECO from R15's route (HB* barred from slew repair: 17 BUFx2 and 14 split buffers; slew after reroute 0 pins over 272 ps; 7 Vt swaps); finish,26.0,0,4.8,,0,,,r16-closing-run.rst
r16,14a2b32,ha_top,signoff run --record SIGNOFF PASS (29 checks); own checks pass,24.4,0,4.8,,0,4678.3,,r16-closing-run.rst
r16,14a2b32,ha_top_a1,A1 ECO on R16's top (44 gates and 8 flops; 130 nets routed with 0 markers; no pin over the slew limit),26.0,0,4.8,,0,,,r16-closing-run.rst
r16,1cbd41d,ha_top_a1,signoff run --record SIGNOFF PASS (30 checks); XOR 17 layers clean; scan shift pass,24.2,0,4.8,,0,4678.3,,r16-closing-run.rst
