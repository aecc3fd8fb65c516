run,stage reached,core WNS ns,core TNS ns,hold ns,overflow,DRC count,area um2,note
S1,synthesis,-1.45,-392.8,not timed,n/a,n/a,2049970,"trial, LANES 6 to 12, no clock gating: 77,342 to 88,391 cells"
S2,synthesis,-1.31,-350.3,not timed,n/a,n/a,2026736,"LANES 8, clock gating: 74,675 cells, 13,996 registers"
P1,detailed placement,+0.974,0.000,not timed,not routed,not routed,2026736,"func, slow corner, scan flops, 5% derates; utilization over the L 51.7%"
R1,GDS and whole sign-off,+1.304,0.000,+0.042,69 tracks on 32 edges (free tracks left),0,2339247,"first route; tree with 100 um buffer distance: core insertion 3.07 ns and skew 0.84 ns at slow; sign-off FAIL on rtl, structure, record"
R2,GDS; sign-off stopped,+1.076,0.000,+0.058,71 tracks on 33 edges (free tracks left),0,2332207,"tree with skew bound 0.4 ns: core insertion 1.86 ns, skew 0.46 ns at slow; sign-off electrical failed on 2 pins over the slew limit"
R3,GDS and whole sign-off,+1.054,0.000,+0.078,73 tracks on 73 edges (free tracks left),0,2332467,"routed ECO: 2 slew and 33 hold buffers; SIGNOFF PASS; clock report, scan shift and floorplan checks pass"
X1,global route,+1.14,0.000,not timed,103 tracks on 57 edges (free tracks left),not routed,n/a,"u_fft0 moved 19.2 um east to widen the passage at its west end; overflow rose, placement kept as in R3"
R4,GDS and whole sign-off,+0.998,0.000,+0.072,69 tracks on 48 edges (free tracks left),0,2338634,"crossing bounds from their launching registers and a new synthesis; routed ECO mended one TopMetal1 spacing violation by widening a net's guides; make signoff from a clean checkout of 69749e6: SIGNOFF PASS, own scripts pass"
G1,"GDS; sign-off of slack, clocks, electrical and power",+0.985,0.000,+0.086,51 tracks on 24 edges (free tracks left),0,2189252,"release 1.1 RTL with 56 local clock gates, estimator not yet gated: 56,519 cells; gates moved to their registers' centroid; tree with buf_4 leaves and a skew bound of 0.3 ns: core insertion 1.812 ns and skew 0.276 ns at slow; power 42.1 mW, clock network 11.4 mW; utilization over the L 48.6%, floorplan check fails"
R5,GDS and whole sign-off,+1.022,0.000,+0.045,101 tracks on 70 edges (free tracks left),0,1381139,"release 1.1: 100 local clock gates (53,532 cells), gates moved to their registers' centroid, buf_4 leaves and a 0.3 ns skew bound, sample pins on the notch edges, metal and Activ fill to the density rules; power 24.2 mW; make signoff from a clean checkout of cf0c9ed: SIGNOFF PASS, own scripts pass; starting utilization 48.0% open"
O1,"GDS; sign-off of slack, clocks, electrical and placement",+1.028,0.000,+0.070,94 tracks on 58 edges (free tracks left),0,1384661,"release 1.1 netlist in a 2,720 x 1,566 um box, 53.0% over the L at the floorplan; skew 0.159 ns; density rules pass; chosen for release 1.2"
O2,"GDS; sign-off of slack, clocks, electrical and placement",+1.064,0.000,+0.040,225 tracks on 167 edges (free tracks left),0,1381100,"release 1.1 netlist in a 2,596 x 1,641 um box; skew 0.304 ns; M1Fil.h fails at 24.87% in the notch's corner window"
O3,"GDS; sign-off of slack, clocks, electrical and placement",+1.092,0.000,+0.084,120 tracks on 80 edges (free tracks left),0,1382466,"release 1.1 netlist in a 2,477 x 1,720 um box; core arrival 2.121 ns, skew 0.240 ns; M1Fil.h fails at 24.88% in the notch's corner window"
R6,GDS and whole sign-off,+0.898,0.000,+0.069,124 tracks on 89 edges (free tracks left),0,1385093,"release 1.2: outline O1 (2,720 x 1,566 um box), reset term in five configuration gates (53,564 cells), fill without skipped strips; 53.1% over the L at the floorplan; power 24.2 mW; make signoff from a clean checkout of c559d3d: SIGNOFF PASS with --record, own scripts pass; a trial build before the fill's correction failed M1Fil.h at 24.88%"
R7,GDS and whole sign-off,+1.062,0.000,+0.052,70 tracks on 38 edges (free tracks left),0,1396418,"release 1.3: release 1.2 netlist and outline, layout built and repaired at 7.692 ns with the routed ECO's fill margins; 130 MHz grade: setup +0.421 ns (+0.164 ns floating fill, +0.080 ns grounded), power 26.1 mW; at 120 MHz power 24.8 mW; make signoff from a clean checkout of 52857e1: SIGNOFF PASS with --record, own scripts pass; make signoff-grade on that build passes its checks, bench goals in its pending list; release run SIGNOFF PASS"
R8,GDS and whole sign-off,+1.062,0.000,+0.052,70 tracks on 38 edges (free tracks left; ECO incremental route 0),0,1396513,"release 1.4: R7 rebuilt byte for byte and the ECO on it (344 sorter entry flops reset, 55 buffers added, 61 tie cells removed, 138 nets rerouted); make signoff from a clean checkout of 87f3fe5: SIGNOFF PASS for the ECO and the 1.3 layout with --record, one sign-off at a time, own scripts pass (power-up bench 512 of 512 on the ECO); make signoff-grade on the same build: 11 passed, goals open on the bench goals only, grade checks pass (setup at 7.692 ns +0.421, +0.164 floating fill, +0.080 grounded); release runs SIGNOFF PASS for both configurations; two earlier clean runs lost the ECO sign-off to the out-of-memory killer"
R9,GDS and whole sign-off,+1.018,0.000,+0.044,102 tracks on 66 edges (free tracks left),0,1392300,"release 1.5: mended dwell sequencer, dwell port mask and held AGC gain, with the entry reset of release 1.4 in the RTL (53,286 cells), laid out again in the R7 outline and scripts; power 24.7 mW; make signoff from a clean checkout of 3255e42: SIGNOFF PASS, own scripts pass but the delivered SDC check (fast setup 5.4 ps off); at b9c4647 in the same build, with that item a listed miss: SIGNOFF PASS with --record, own scripts pass; make signoff-grade: 11 passed, goals open on the bench goals only, grade checks pass with one model difference of 0.01 ps listed (setup at 7.692 ns +0.377, +0.156 floating fill, +0.200 grounded); release run on the same build SIGNOFF PASS"
