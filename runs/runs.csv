run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
P1,dmp_part,placed,0.0,0.0,not recorded,0.0986,not routed,4557,runs/P1.rst
P2,dmp_part,placed,0.0,0.0,-8.7,0.0986,not routed,4481,runs/P2.rst
P3,dmp_part,placed,0.0,0.0,-8.7,0.1000,not routed,4615,runs/P3.rst
T1,dmp_top,placed,-634.5,-8617.5,-8.2,not recorded,not routed,not recorded,runs/T1.rst
T2,dmp_top,placed,-44.1,-3066.9,-8.2,0.0994,not routed,8656,runs/T2.rst
T3,dmp_top,placed,0.0,0.0,-8.2,0.0987,not routed,8327,runs/T3.rst
T4,dmp_top,placed,0.0,0.0,-8.2,0.0983,not routed,5932,runs/T4.rst
R1,dmp_part,routed,0.0,0.0,-21.6,0,0,4859,runs/R1.rst
R2,dmp_part,routed,0.0,0.0,-20.9,0,0,4829,runs/R2.rst
R3,dmp_part,routed,0.0,0.0,-16.6,0,0,4848,runs/R3.rst
R4,dmp_part,routed,0.0,0.0,4.7,0,0,4851,runs/R4.rst
T5,dmp_top,routed,-56.4,-212.3,-53.8,0,0,5996,runs/T5.rst
T6,dmp_top,routed,-188.7,-421.2,-5.9,0,0,6032,runs/T6.rst
T7,dmp_top,routed,-195.7,-461.2,-2.4,0,0,6129,runs/T7.rst
T8,dmp_top,routed,-175.7,-216.9,10.5,0,0,6149,runs/T8.rst
T9,dmp_top,routed,0.0,0.0,10.0,12 tracks (global),0,6168,runs/T9.rst
ST1,dmp_top,sign-off,+42.0,0,+10.1,12 tracks (global),DRC pass,6168,runs/ST1.rst
SP1,dmp_part,sign-off,+3.3,0,+4.7,0,DRC pass,4851,runs/SP1.rst
R5,dmp_part,routed,0.0,0.0,4.1,1 track (global),0,4853,runs/R5.rst
SP2,dmp_part,sign-off,+4.3,0,+4.1,1 track (global),DRC pass,4853,runs/SP2.rst
T10,dmp_top,routed,0.0,0.0,9.9,1 track (global),0,6135,runs/T10.rst
ST2,dmp_top,sign-off,+40.7,0,+9.9,1 track (global),DRC pass,6135,runs/ST2.rst
SF1,both,sign-off (make signoff),+4.3 / +40.7,0,+4.1 / +9.9,1 track (global),DRC pass,4853 / 6135,runs/SF1.rst
R6,dmp_part,routed,0.0,0.0,5.1,4 tracks (global),0,4918,runs/R6.rst
T11,dmp_top,routed,0.0,0.0,4.0,2 tracks (global),0,not recorded,runs/T11.rst
T12,dmp_top,routed,0.0,0.0,3.5,1 track (global),0,5932,runs/T12.rst
SR3,both,sign-off figures (--only --record),+4.6 / +32.0,0,+5.0 / +3.5,4 / 1 tracks (global),not run,4918 / 5932,runs/SR3.rst
SF2,both,sign-off (make signoff),+4.6 / not reached,0,+5.0 / not reached,4 tracks / not reached (global),DRC pass,4918 / not reached,runs/SF2.rst
RL1,both,release sign-off (make signoff --release),+4.6 / +32.0,0,+5.0 / +3.5,4 / 1 tracks (global),DRC pass,4918 / 5932,runs/RL1.rst
E1,dmp_top,metal-only ECO on RL1 (make top-eco),+27.4 (flow report),0,+3.4,not run (incremental),0 violations,5932,runs/E1.rst
RL2,both,release 1.1 sign-off (make signoff --release),+4.6 / +32.0,0,+5.0 / +3.5,4 / 1 tracks (global base),DRC pass (3 draws at the top),4918 / 5932,runs/RL2.rst
G1,dmp_part_1250,clock tree (flow report),+0.4 (shift hold -18.4),0,-18.4,not recorded,not routed (fill stopped),not recorded,runs/G1.rst
G2,dmp_part_1250,final (flow report),+19.3,0,+5.3,not recorded,sign-off drc pass,4852,runs/G2.rst
G3,dmp_top_1250,final (flow report; flat -0.8),+16.8,0,+3.3,not recorded,not judged,5975,runs/G3.rst
G4,dmp_top_1250,final (flow report),-0.1,-0.1,+4.2,not recorded,not judged,5978,runs/G4.rst
G5,dmp_top_1250,final (flow report),+24.3,0,+4.1,not recorded,not judged,6080,runs/G5.rst
G6,both 1250,final (flow report),+11.1 / +25.4,0,+5.8 / +6.9,not recorded,partition sign-off drc pass,4852 / 6015,runs/G6.rst
G7,dmp_part_1250,final (flow report; L and R only),+12.7,0,+5.6,not recorded,not judged,4994,runs/G7.rst
G8,both 1250,final (flow report),+12.7 / +24.9,0,+5.6 / +6.0,not recorded,not judged,4994 / 6024,runs/G8.rst
RL3,both,release 1.2 block (make signoff --release; top sign-off killed for memory),+4.6 / not judged,0,+5.0 / not judged,not recorded,partition DRC pass,4918 / 5932,runs/RL3.rst
RL4,both 1250,release 1.2 grade (make GRADE=1250 signoff; sign-off in runs of their own),+17.9 / +31.5 (sign-off),0,+5.4 / +5.6 (sign-off),not recorded,DRC pass (both levels),4994 / 6024,runs/RL4.rst
RL5,both,release 1.2 block (make signoff --release on 979283a),+4.6 / +32.0 (sign-off),0,+5.0 / +3.5 (sign-off),not recorded,DRC pass (both levels),4918 / 5932,runs/RL5.rst
RL6,both 1250,release 1.2 grade (make GRADE=1250 signoff --release on 979283a),+17.9 / +31.5 (sign-off),0,+5.4 / +5.6 (sign-off),not recorded,DRC pass (both levels),4994 / 6024,runs/RL6.rst
DP1,dmp_part_c60,final (first pass; make DERIVATIVE=c60 at 7 threads),+12.6 (flow SS),0,+5.2 (flow FF),0,0 router violations,4159,runs/DS1.rst
DT1,dmp_top_c60,final (first pass; make DERIVATIVE=c60 at 7 threads),+16.3 (flow SS),0,+2.4 (flow FF),0,0 router violations,5896,runs/DS1.rst
DS1,both c60,first whole sign-off of the derivative (make DERIVATIVE=c60 signoff on 5079602),+20.1 / +19.7 (sign-off),0,+2.4 / -1.3 (sign-off),0,DRC pass (both levels),4159 / 5896,runs/DS1.rst
RC1,both and both 1250,block and grade rebuilt on 5079602 and 49d8604 (DEF sums),not recorded,not recorded,not recorded,not recorded,not run,not recorded,runs/RC1.rst
DS2,both c60,second whole sign-off of the derivative (make DERIVATIVE=c60 signoff --record on b2c25d9),+20.1 / +19.7 (sign-off),0,+2.4 / +2.3 (sign-off),0,DRC pass (both levels),4159 / 5897,runs/DS2.rst
HG1,dmp_top_c60,final (DS1's top rebuilt with a 2 ps routed hold margin on d437358; --only slack runs on DS1's and DS2's layouts),+19.7 (sign-off SS),0,-1.3 (DS1) / +2.3 (DS2) (sign-off FF),0,not run,5896,runs/HG1.rst
HM1,dmp_part_c60,source checks (--only design bench coverage mutants on b13fb62),not run,not run,not run,not run,not run,not recorded,runs/RL7.rst
HM2,dmp_part_c60,source checks (--only design bench coverage mutants with the corners run's egress hold),not run,not run,not run,not run,not run,not recorded,runs/RL7.rst
RC2,both and both 1250,block and grade rebuilt on 64f1e5a (netlist and DEF sums),not recorded,not recorded,not recorded,not recorded,not run,not recorded,runs/RC2.rst
RL7,both c60,release 1.3 derivative (make DERIVATIVE=c60 signoff --release on 64f1e5a),+20.1 / +19.7 (sign-off),0,+2.4 / +2.3 (sign-off),0,DRC pass (both levels; 36 of 77 and 245 of 1225 windows),4159 / 5897,runs/RL7.rst
LB1,both,power breakdown of the released block (--only power on RL5's layouts; idle run of the project's own),not run,not run,not run,not run,not run,4918 / 5932,runs/LB1.rst
LP1,both lp,final (macro clock gates; whole sign-off of both levels on 3953c5e and 08337b1),+4.6 / +25.5 (sign-off SS),0,+5.0 / +3.3 (sign-off FF),0,DRC pass (both levels),4918 / 5955,runs/LP1.rst
LP2,dmp_top_lp,final (top logic gated; --only source checks and power),+12.2 (flow SS),0,+3.3 (flow FF),0,0 router violations,5909,runs/LP2.rst
RC3,both and both 1250 and both c60,block and grade and derivative rebuilt on 972300b (netlist and DEF sums),not recorded,not recorded,not recorded,not recorded,not run,not recorded,runs/RC3.rst
RL8,both lp,release 1.4 low-power revision (make REVISION=lp signoff --release on 972300b; top sign-off run again after a full disk),+4.6 / +20.6 (sign-off),0,+5.0 / +3.1 (sign-off),0,DRC pass (both levels),4918 / 5909,runs/RL8.rst
FX1,all four designs,release 1.5 repairs: every level to GDS in the project's build (grade's top repaired on extracted wires; partition's entries banked for power),+6.6 / +28.1 (flow SS; grade +4.2),0,+1.9 / +2.6 (flow FF),0,0 router violations,5448 / 5937,runs/FX1.rst
RV1,dmp_top and dmp_top_c60 RTL,review probe of the ingress FIFO depth on be39ebd (testbench copy with a fill probe),not applicable,not applicable,not applicable,not applicable,not run,not applicable,runs/RV1.rst
RL9,both,release 1.5 block (clean clone of 0563172 forward to 7ed6b08; partition FAIL on control mutants 13 of 20; top FAIL on levels and on the recorded power),+5.9 / +34.4 (sign-off),0,+2.7 / +2.9 (sign-off),0,DRC pass (both levels),5448 / 5937,runs/RL9.rst
RL10,both lp,release 1.5 low-power revision (clean clone of 0563172 forward to dcdc27c; partition FAIL on control mutants 13 of 20; top FAIL on levels alone; power goals met),+5.9 / +34.2 (sign-off),0,+2.7 / +3.4 (sign-off),0,DRC pass (both levels),5448 / 5965,runs/RL10.rst
RL11,both,release 1.5 block signed off (RL9's layouts; clone forward to e280ad7; partition and top PASS; control mutants 14 of 20 with the workload run's full-FIFO case),+5.9 / +34.4 (sign-off),0,+2.7 / +2.9 (sign-off),0,DRC pass (both levels),5448 / 5937,runs/RL11.rst
RL12,both lp,release 1.5 low-power revision signed off (RL10's layouts; clone forward to e280ad7; partition and top PASS; power goals met; own checks views and drop-in passed but utilization),+5.9 / +34.2 (sign-off),0,+2.7 / +3.4 (sign-off),0,DRC pass (both levels),5448 / 5965,runs/RL12.rst
RL14,both c60,release 1.5 derivative (FX1 layouts; clone forward to 79abbb4 for the partition and a3596f0 for the top after the top's power was recorded with partitions; partition and top PASS; own flat func timing -35.0 ps on a reset bound),+5.9 / +29.2 (sign-off),0,+0.4 / +2.2 (sign-off),0,DRC pass (both levels),4740 / 6038,runs/RL14.rst
RL13,both 1250,release 1.5 grade (FX1 layouts; clone forward to 79abbb4 then afb096a during the run for the top's recorded wire length; partition PASS; top FAIL on record alone: excepted endpoints 456 against the 1.2 row of 440),+20.0 / +23.9 (sign-off),0,+3.8 / +3.7 (sign-off),0,DRC pass (both levels),5480 / 5969,runs/RL13.rst
UT1,dmp_part and dmp_part_c60,synthesis attempts at the outline (area goal; small drives; clock gates): block 64.5% to 58.7% of core; derivative 65.7% to 60.1%,-196.1 (estimate),not recorded,not recorded,not routed,not routed,4525 / 3916 (scan netlist),runs/UT1.rst
RL15,both,release 1.5 block on its second layout (a9c017f; partition and top PASS; own checks all pass; utilization 58.7% / 61.8% placed),+4.4 / +29.9 (sign-off),0,+3.7 / +1.9 (sign-off),0,DRC pass (both levels),5096 / 5984,runs/RL15.rst
RL16,both c60,release 1.5 derivative on its second layout (a9c017f then c378ee5 for the partition's routed setup repair; partition and top PASS; utilization 60.1% / 63.6% missed; flat timing passes),+0.4 / +40.8 (sign-off),0,+2.4 / +1.4 (sign-off),0,DRC pass (both levels),4463 / 6035,runs/RL16.rst
RL17,both lp,release 1.5 low-power revision on its second layout (a9c017f; partition and top PASS; own checks views and drop-in pass),+4.4 / +29.4 (sign-off),0,+3.7 / +1.8 (sign-off),0,DRC pass (both levels),5096 / 5943,runs/RL17.rst
RL18,both 1250,release 1.5 grade on its second layout (a9c017f; partition PASS; own checks views and drop-in pass; top record run passed; top release runs 1 to 3 ended by the out-of-memory killer or the machine stop; run 4 PASS),+18.1 / +22.2 (sign-off),0,+3.3 / +3.2 (sign-off),0,DRC pass (both levels),5154 / 6201,runs/RL18.rst
IP1,dmp_top and dmp_top_lp,idle power of release 1.5 (--only power on RL15's and RL17's layouts; idle run of the project's own): 79.15 and 32.34 mW,not run,not run,not run,not run,not run,5984 / 5943,runs/IP1.rst
