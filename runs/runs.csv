run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01A,4e82fea,detailed route,60.7,0.0,10.0,4,2022,10624.9,Flow not yet committed. RULES = 8 on the earlier placement with global-route slack. The router did not close at six macro pin edges.
01B,4e82fea,detailed route,63.7,0.0,10.0,25,742,10005.0,Flow not yet committed. RULES = 6 rebuilt from the floorplan with global-route slack. Two trace FIFO pin edges failed.
01C,ec16d5d,final,134.5,0.0,7.1,0,0,10008.0,Macros on one track phase. Extracted slack with hold at the fast corner. Sign-off subset passed.
02D,ec16d5d,final,70.4,0.0,0.9,0,0,9961.2,Lead measured against the launching register in a scratch folder and not kept.
03E,ec16d5d,final,59.0,0.0,-0.0,3,0,10094.1,Netlist of 49807 cells. Three M2 tracks over capacity and one end at -0.0 ps of hold.
03F,81b3950,final,61.1,0.0,6.8,0,0,10152.6,Same netlist with overflow stop and repair after routing. Sign-off reads +67.2 ps setup and +3.3 ps hold.
04G,101b8bc,final,75.2,0.0,9.0,0,0,10048.3,Netlist of 49889 cells with the scan_mux wrapper. Hold leaves out two gating checks of scan_mode that the layout constraints leave free. Sign-off reads +83.5 ps setup and -12.9 ps hold in shift. This is build/layout.
04ECO,101b8bc,eco,83.5,0.0,5.0,0,0,10065.3,ECO round on run G from the sign-off slack tables. Slack is sign-off's. This is build/eco.
S0,0800c94,signoff,80.2,0.0,5.5,0,0,10036.8,Whole sign-off of build/layout from the flow of 0800c94 and the netlist of 50468 cells. FAIL on sdc since the scan ports had no functional budget and on record with no runs/signoff.csv yet. Slack is sign-off's and overflow is the flow's.
S1,7f12e9a,signoff,80.2,0.0,5.5,0,0,10036.8,Same layout rebuilt from the same sources with a nominal 100 ps scan port budget. SIGNOFF PASS with --record. Slack is sign-off's and overflow is the flow's.
07A,538ffdb,final,80.2,0.0,5.5,0,0,10036.8,Clean export of 538ffdb in build/capture with the capture mode added to sign-off only. Every DEF equal to that of S1. Capture hold +13.5 ps at SS and +5.5 ps at FF. Slack is sign-off's.
07T,538ffdb,clock tree,9.5,0.0,-208.0,,,,Trial of the tree step with -no_insertion_delay on the placement of 07A. The pclk tree came 342 ps ahead of clk_h on scan_clk and hold repair added 11709 cells and still missed by 313 ps at SS. Slack is the flow's. Not routed.
07B,94e4128,final,80.2,0.0,5.5,0,0,10036.8,Flow and constraints of 94e4128 on the netlist of 07A. Every DEF equal to 07A. Sign-off timing passes in func shift and capture and the crossing check passes with the capture reset entry. Slack is sign-off's.
S2,c23edbc,signoff,74.1,0.0,4.9,0,0,10149.0,Whole sign-off of a fresh clone of c23edbc with an empty build folder (make signoff THREADS=8 SIGNOFF_FLAGS=--record): read-out pause in the RTL (51249 cells) and the capture mode in sign-off. SIGNOFF PASS with 29 checks and every own check passed. Slack is sign-off's and overflow is the flow's.
13A,3617c4d,sign-off timing,-14.8,-36.3,4.9,0,0,10149.0,Layout of S2 (c23edbc) timed by the sign-off timing check of the 1250 grade (800 ps). Setup fails at 8 trace FIFO write data pins through hold cells on the write data mux. Slack is sign-off's.
13B,a50d8fa,final,50.0,0.0,3.4,0,0,10133.5,Write data select change and the flow closed at 800 ps in a build folder of its own. Sign-off timing passes at both grades (+138.9 ps setup at 1125). Slack is sign-off's at 1250 and overflow is the flow's.
S3,a157738,signoff,50.0,0.0,3.4,0,0,10133.5,Whole run from a fresh clone with the layout of 13B. Grade 1250 failed power and IR on the workload run's name and passed its other 27 checks. Stopped during the 1125 run.
S4,82ae805,signoff,50.0,0.0,3.4,0,0,10133.5,Whole sign-off of both grades from a fresh clone of 82ae805 with an empty build folder (make signoff THREADS=8 SIGNOFF_FLAGS=--record). SIGNOFF PASS at 1250 and at 1125 (29 checks each) on one layout and every own check passed at both. Setup is +50.0 ps at 1250 and +138.9 ps at 1125. Slack is sign-off's and overflow is the flow's.
16A,uncommitted,signoff (partial),50.0,0.0,8.7,0,,10184.0,ECO stage without the spares on the layout of S4 (404 cells added). equiv rtl structure crossings and slack passed at grade 1250. The frozen check could not read the start database and was pointed at its DEF.
16B,uncommitted,signoff (partial),50.0,0.0,8.7,0,0,10184.0,Layout of 16A. Frozen placement grid LVS DRC routing clocks sdc constrained and exceptions passed at grade 1250. Power and IR failed because the release bench rejects PARAM bit 8.
16C,uncommitted,signoff (partial),50.0,0.0,8.3,0,0,10265.1,ECO stage with the spares (980 cells added; DEF equal to that of S5). Whole run at grade 1250 stopped after 24 passing checks to free cores for S5.
16D,uncommitted,signoff,138.9,0.0,8.3,0,0,10265.1,Layout of 16C at grade 1125. 29 checks passed. Faults failed because its clean bench compile was stopped by a process clean-up of S5 and record had no row yet.
S5,1ec8c10,signoff,50.0,0.0,8.3,0,0,10265.1,Fresh clone with an empty build folder. Release 1.1 rebuilt (DEF equal to S4) and signed off at both grades (SIGNOFF PASS 29 each). The ECO pair stopped on --release with --record and ran by hand at b42d360 with --record: SIGNOFF PASS 30 each at 1250 and 1125. Worst hold +8.3 ps at FF in every mode. Own checks of both layouts passed after the clock check accepted tied spare clocks (ae5525a).
R4,b40d33b,release,50.0,0.0,8.3,0,0,10265.1,make release on the clone of S5: grade 1250 ECO configuration with the release bars. SIGNOFF PASS (31 passed) and the record check within 2% of the figures S5 wrote.
R5,b40d33b,release,138.9,0.0,8.3,0,0,10265.1,make release on the clone of S5: grade 1125 ECO configuration with the release bars beside R4. SIGNOFF PASS (31 passed).
S6,49a1e56,signoff,50.0,0.0,8.3,0,0,10265.1,make signoff THREADS=8 SIGNOFF_FLAGS=--record once from start to end in a fresh clone with an empty build folder (2 h 49 min). SIGNOFF PASS at all four configurations (29 29 30 30 passed). Release and ECO DEFs and netlists equal to S5's by SHA-256; every report figure equal to S5's except run times; own checks of both layouts passed on their first run.
R6,49a1e56,release,50.0,0.0,8.3,0,0,10265.1,make release on the clone of S6: grade 1250 ECO configuration with the release bars. SIGNOFF PASS (31 passed) and the record check within 2%.
R7,49a1e56,release,138.9,0.0,8.3,0,0,10265.1,make release on the clone of S6: grade 1125 ECO configuration with the release bars beside R6. SIGNOFF PASS (31 passed).
T2,beef5fd,metal-only ECO,37.7,0.0,9.5,0,0,10265.1,make eco2 eco2-mask-diff on release 1.2's routed layout of run S6 (copied build): 74 pin moves on 20 spare cells; 47 nets changed (20 new) with branches on M2 to M4 only; router DRC 0; M5 to M9 and V4 to V9 unchanged; no cell or fill changed; slack from the stage's own final report (slow setup, fast hold).
S7,785b954,signoff,50.0,0.0,8.3,0,0,10265.1,signoff run of flit_tracer_1250_eco2 and flit_tracer_eco2 with --record side by side on T2's layout in the build copied from S6. SIGNOFF PASS (30 passed each); grade 1125 setup +138.9 ps; frozen 0 cells changed and 47 nets rerouted; new APB paths +25.5 ps or more at FF; own checks O7 passed.
R8,346e361,release,50.0,0.0,8.3,0,0,10265.1,make release on S7's build: grade 1250 release 1.3 configuration with the release bars. SIGNOFF PASS (31 passed).
R9,346e361,release,138.9,0.0,8.3,0,0,10265.1,make release on S7's build: grade 1125 release 1.3 configuration with the release bars beside R8. SIGNOFF PASS (31 passed) and the record check within 2%.
S8,dbdc4a4,signoff,50.0,0.0,8.3,0,0,10265.1,make signoff SIGNOFF_FLAGS=--record once from start to end in a fresh clone with an empty build folder (4 h 32 min). SIGNOFF PASS at all six configurations (29 29 30 30 30 30 passed). Synthesized netlists and the DEF netlist and SPEF of all three layouts equal to S6 and S7 by SHA-256; every report figure equal but run times and the release 1.3 control mutants (20 of 20 for 19 of 20); own checks of the three layouts passed on their first run.
R10,dbdc4a4,release,50.0,0.0,8.3,0,0,10265.1,make release on the clone of S8: grade 1250 release 1.3 configuration with the release bars. SIGNOFF PASS (31 passed) and the record check within 2%.
R11,dbdc4a4,release,138.9,0.0,8.3,0,0,10265.1,make release on the clone of S8: grade 1125 release 1.3 configuration with the release bars beside R10. SIGNOFF PASS (31 passed) and the record check within 2%.
L1,uncommitted,detailed route,31.1,0.0,6.0,0,0,10241.5,make final on the RTL of releases 1.2 and 1.3 applied to rtl/ with the reset sequencing repair and the spare groups in the place stage; routed hold aim 3 ps. Slack and hold on the router's extraction; hold at FF under the 8 ps goal on the trace FIFO write data.
L2,b9e7408,detailed route,31.1,0.0,12.0,0,0,10363.0,make final with the routed hold aim at 12 ps: 2094 more cells than L1. Slack and hold on the router's extraction.
Q1,b9e7408,signoff (partial),45.4,0.0,9.1,0,0,10363.0,signoff run --only slack and electrical at grade 1250 on L2's layout: both passed. Slack and hold are sign-off's.
S9,6c46fc8,signoff,45.4,0.0,9.1,0,0,10363.0,make signoff SIGNOFF_FLAGS=--record once from start to end in a fresh clone with an empty build folder (1 h 16 min). SIGNOFF PASS at both grades (29 passed each) and every own check passed. Synthesized netlist and final DEF equal to L2's by SHA-256. Grade 1125 setup +134.3 ps.
R12,6c46fc8,release,45.4,0.0,9.1,0,0,10363.0,make release on the clone of S9: grade 1250 configuration with the release bars. SIGNOFF PASS (30 passed) and the record check within 2%.
R13,6c46fc8,release,134.3,0.0,9.1,0,0,10363.0,make release on the clone of S9: grade 1125 configuration with the release bars beside R12. SIGNOFF PASS (30 passed) and the record check within 2%.
B13,93a50d1,signoff (partial),,,,,,,signoff run --only lock design bench and faults at grade 1125 in the working build: all four passed. Bench 12 of 12 runs with the APB register map sweep; faults 9 of 9 caught. No layout figures.
S10,93a50d1,signoff,45.4,0.0,9.1,0,0,10363.0,make signoff once from start to end in a fresh clone with an empty build folder without --record (1 h 16 min). SIGNOFF PASS at both grades (30 passed each; record within 2% of S9) and every own check passed. Grade 1125 setup +134.3 ps.
