run,date,commit,stage,wns_func_ss_ps,tns_func_ss_ps,wns_shift_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,notes
r01,2026-12-22,44bbd2c,synthesis,,,,,,,,"LANES 3/4/6 gave 44,860/47,769/53,158 cells; LANES = 6 chosen"
r02,2026-12-22,ebc58aa,detail_place,6.0,0,,,0,,8900,"density 0.58, ideal clocks; clk_fe +605.9 ps, clk_apb +3928 ps; trial global route 14.0% of tracks"
bench2,2026-12-22,1e88935,bench,,,,,,,,"sign-off bench check at LANES = 6: symbol_cycles 7964, latency_cycles 13516, EST_CYCLES 7961"
mut2,2026-12-22,53617ac,mutants,,,,,,,,"29 of 30 and 17 of 20 caught; survivors in canceller_out port_load and the sequencer's framers"
cov1,2026-12-22,53617ac,coverage,,,,,,,,"lines 99.697%, branches 99.339%"
r03,2026-12-23,0d69c63,signoff,16.9,0,3498,9.9,3,0,8931.6,"routed; whole sign-off: all checks pass but ir (6.44% VDD, 5.65% VSS against 3%); hold buffers 2.94%, SLVT 10.42%, insertion 267.9 ps, skew 15.8 ps at SS; 7 of 11 offsets more than 15 ps from plan"
r03-record,2026-12-23,0d69c63,signoff,16.9,0,3498,9.9,3,0,8931.6,"whole sign-off with --record: SIGNOFF OPEN, 27 passed, ir open (6.44% VDD, 5.65% VSS)"
r04,2026-12-23,c27ce57,signoff,21.3,0,3347.0,7.0,1,,8894.6,"r03's flow with the offset ECO from a clean checkout: every scheduled offset within 4.3 ps of plan; sign-off run only for power and ir: 6.44% VDD, 5.65% VSS; slack and hold from the flow's own final report"
mut4,2026-12-23,433f422,mutants,,,,,,,,"30 of 30 and 18 of 20 caught; survivors 97 and 100 reached by no input sequence (tb/README.rst)"
r05,2026-12-23,b3865c3,signoff,27.7,0,3456.3,10.2,5,2,8997.6,"new power grid: ir 1.59% VDD, 1.28% VSS; whole sign-off with --record: SIGNOFF FAIL on 2 DRC markers of V0.M1.AUX.3 at M1 jogs across pins"
r06,2026-12-23,e9d8987,signoff,26.8,0,3464.0,10.2,5,0,8997.9,"signals routed from M2 up: no M1 wire; whole sign-off with --record: SIGNOFF PASS, 28 passed; ir 1.59% VDD, 1.28% VSS; hold buffers 3.72%, SLVT 10.37%, insertion 280.2 ps, every offset within 3.8 ps of plan"
scan1,2026-12-23,b87e9f3,cts_repair,25.2,0,3453.7,8.0,,,8899,"chains balanced at 1,296/1,297 flops (was up to 1,625) with lockup latches scan_lockup_6 and scan_lockup_7; placed checks, scan-sim, equiv and early passed; latch hold in shift at least 35.9 ps (FF); not routed"
mut5,2026-12-23,cb3a95c,mutants,,,,,,,,"simplified RTL with the late-partner bench: 30 of 30 and 20 of 20 caught, no survivor; lines 99.7%, branches 99.3%; bench 12 of 12, latency 13516, symbol_cycles 7964"
r07a,2026-12-23,ec86bf4,finish,22.2,0,3578.0,8.2,4,,8605.7,"simplified RTL (49,837 cells) and balanced chains of 1,266 flops with two lockup latches; routed clean; clock report failed two pins: kernel memory 2 ps late against a 25 ps plan (no trunk net within two stages early enough), observation FIFO write clock 31 ps after the clk_fe mean"
r07,2026-12-23,43c65c3,signoff,26.1,0,4402.7,9.9,1,0,8711.0,"macro clock chains up to three stages: every scheduled offset within 5.9 ps of plan; FIFO write clocks unscheduled (obs 31 ps late, clk_fe spread 34 ps); whole sign-off with --record: SIGNOFF FAIL on the faults check only (stale clock report sessions hid the planted offset fault), fixed; ir 1.58% VDD, 1.22% VSS; hold buffers 3.33%, SLVT 12.28%, insertion 269.1 ps; chains 8 x 1,266"
r07-release,2026-12-23,43c65c3,signoff,26.1,0,4402.7,9.9,1,0,8711.0,"release run (--release) on the r07 database after the fault fix: SIGNOFF PASS, 30 passed, faults 5 of 5, record 19 of 19"
v1.0-clone,2026-12-23,20dbed8,signoff,26.1,0,4402.7,9.9,1,0,8711.0,"fresh clone of tag v1.0 built from nothing by make signoff: final DEF identical to r07, own checks passed, SIGNOFF PASS 29 passed, record 19 of 19; make handoff built every view and its checks passed"
r08,2026-12-23,c361344,signoff,19.6,0,3546.5,9.9,0,0,8760.1,"release 1.1 by ECO on r07: delta 70 registers + 284 logic cells, 84 removed, 102 nets reused (proved); 6 lockup latches, 13 scan buffers, chains 1,274-1,275; frozen 7 of 7, cells added 428, moved 0, nets rerouted 916; clk_core skew 18.4/18.8/21.1 ps, insertion 269.3 ps; whole sign-off of sic_clip with --record: SIGNOFF PASS, 29 passed; equivalence check EQUIVALENT"
r08-release,2026-12-23,c361344,signoff,19.6,0,3546.5,9.9,0,0,8760.1,"release run (--release) of sic_clip on the r08 database: SIGNOFF PASS, 30 passed, record 19 of 19, goals 8 of 8 (cells added 428 of 500, nets rerouted 916 of 1,316)"
r08-clone,2026-12-23,7854293,signoff,19.6,0,3546.5,9.9,0,0,8760.1,"fresh clone of 7854293 built from nothing by make signoff: release 1.0 SIGNOFF PASS 29 passed, record 19 of 19; release 1.1 final DEF identical to r08, own checks passed, sign-off failed only record (no release 1.1 row at that commit); the clone at 1957f6d: SIGNOFF PASS sic_clip 29 passed, record 19 of 19"
r09,2026-12-24,56e6240,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"release 1.2, the 1.2 GHz grade of release 1.1's RTL: synthesis at 833.3 ps 49,889 cells, placed +6.7 ps ideal clocks at 51.9%, pins of r08; mean arrivals within 5.6 ps of r08's; skew 21.0/13.9/14.0 ps, insertion 280.4 ps, offsets within 4.4 ps of plan; hold buffers 3.31%, SLVT 20.68%; ir 1.70/1.32%, 77.7 mW; own checks passed; whole sign-off with --record: SIGNOFF OPEN, 26 passed, bench runs reset_transfer and partner fail on the bench's 1.125 GHz pass-through deadline (tb/pending)"
r09-release,2026-12-24,c3716a8,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"release run (--release) of sic_1200 on the r09 database: SIGNOFF FAIL, 27 passed, record 19 of 19, goals 4 of 4, faults 1 of 1; failed bench, gatesim, coverage and mutants, the open rows of tb/pending, which a release run does not accept"
r09-clone,2026-12-24,29dd3ac,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"fresh clone of 29dd3ac, no build, make signoff: release 1.0 SIGNOFF PASS 30 passed, release 1.1 SIGNOFF PASS 30 passed, both final DEFs equal to runs/released_defs.sha256, the grade's final DEF equal to r09's, its own checks passed, SIGNOFF OPEN sic_1200 27 passed (record 19 of 19), open bench, coverage, mutants, gatesim"
r10-releases,2026-12-24,4473a5b,signoff,26.1,0,4402.7,9.9,1,0,8711.0,"releases 1.0 and 1.1 signed off again with the corrected bench (receive line from the clock periods, deadline 2,337 at 1.125 GHz as released, worst margin 110 cycles): sic whole 29 passed and failed only faults on the new fault's bench item name, then --only faults 5 of 5 with the name corrected; sic_clip SIGNOFF PASS 30 passed, record 19 of 19 (release 1.1's figures: setup +19.6 ps, shift +3,546.5 ps, 8,760.1 um2); final DEFs equal to runs/released_defs.sha256; the figures here are release 1.0's"
r10,2026-12-24,ec15916,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"release 1.2 signed off from r09's layout (final DEF aed3a2f8...): bench at 0.833333 ns 12 of 12 runs (deadline 2,458, worst margin 110 cycles, -11 before), gatesim 24 of 24, coverage 99.697% lines and 99.342% branches, mutants 30 of 30 and 20 of 20, equivalence checker EQUIVALENT on the placed netlist, own checks passed, faults 2 of 2 (late pass-through, inverted scan enable); --record SIGNOFF PASS sic_1200 30 passed, runs/signoff.csv unchanged; abstract 72 within 0.64 ps, LEF equal to release 1.1's"
r10-release,2026-12-24,ec15916,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"release run (--release) of sic_1200 on the r09 database with the corrected bench: SIGNOFF PASS, 31 passed, record 19 of 19, goals 4 of 4, faults 2 of 2, frozen 4 of 4, nothing open; release 1.2 is commit ec15916"
r10-clone,2026-12-24,ec15916,signoff,26.1,0,3447.7,10.5,0,0,8780.4,"fresh clone of ec15916, no build, make signoff THREADS=8 in 6,080 s: SIGNOFF PASS sic 30 passed, SIGNOFF PASS sic_clip 30 passed, all three final DEFs equal to runs/released_defs.sha256 (the grade's to r09's), own checks passed, SIGNOFF PASS sic_1200 31 passed, record 19 of 19 each"
r11,2026-12-24,c3e4768,signoff,18.8,0,3546.4,9.9,0,0,8850.6,"release 1.3: 44 spare groups of 18 cells (26 on the lattice, 18 by query; 792 cells, 1.25% of cells, 1.01% of cell area) by ECO on release 1.1's routed database, no released cell moved, 73 nets rerouted; spare report passed (reach 24.92 um, clock reach 3.50 um); own checks passed, equivalence checker EQUIVALENT; --record SIGNOFF PASS sic_spare 30 passed; a first build with 16-cell groups (no AND-OR gate) was rebuilt before its sign-off"
r11-release,2026-12-24,e388e83,signoff,18.8,0,3546.4,9.9,0,0,8850.6,"release run (--release) of sic_spare on the r11 database: SIGNOFF PASS, 31 passed, record 19 of 19, goals 9 of 9, faults 2 of 2 (untied spare flop, inner group removed), nothing open; views in build/views_spare, 72 abstract comparisons within 0.69 ps, LEF equal to release 1.1's"
r11-trial,2026-12-24,2e95f8f,metal_eco,18.8,0,3546.4,9.9,0,0,8850.6,"metal-only ECO trial on release 1.3, not released: two spare inverters of g24 in series on _017666_, no cell changed, 4 nets rerouted; scratch sign-off equiv, frozen (base layers), slack and routing passed; a list with a released cell as new driver refused"
r11-clone,2026-12-24,e388e83,signoff,18.8,0,3546.4,9.9,0,0,8850.6,"fresh clone of e388e83, no build, make signoff THREADS=8 in 6,919 s: SIGNOFF PASS sic 30, sic_clip 30, sic_1200 31, sic_spare 31 passed, own checks passed, all four final DEFs equal to runs/released_defs.sha256; the figures here are release 1.3's"
r12,2026-12-24,fcfa7e3,signoff,18.0,0,3541.4,9.9,0,0,8850.6,"release 1.4: CLIP_BINS stops at 0xFFFF and INFO.REV = 2 by 17 spares of g40, g11 and g24 wired in metal on release 1.3 (eco/clip_sat.tsv), no cell added, removed, resized or moved, 48 edited nets and 2 neighbours rerouted; edit list's netlist EQUIVALENT before routing and the final netlist after; layers M2-M7 and V1-V6 changed, M1 and below unchanged; spare report passed; own checks passed; --record SIGNOFF PASS sic_sat 30 passed, faults 7 of 7; a first list that tapped the count registers' QN slowed the ripple 4 ps in the layout tool and was dropped"
r12-tools,2026-12-24,13d1f5e,signoff,18.8,0,3546.4,9.9,0,0,8850.6,"fresh clone of 13d1f5e (router commands behind procedures of tools/layout_route.tcl), no build, make signoff THREADS=8 in 7,696 s: SIGNOFF PASS sic 30, sic_clip 30, sic_1200 31, sic_spare 31 passed, all four final DEFs equal to runs/released_defs.sha256; the figures here are release 1.3's"
r12-release,2026-12-24,134643f,signoff,18.0,0,3541.4,9.9,0,0,8850.6,"release run (--release) of sic_sat on the r12 database: SIGNOFF PASS, 31 passed, record 19 of 19, goals 9 of 9, faults 7 of 7, nothing open; views in build/views_sat, LEF equal to release 1.3's"
r12-clone,2026-12-24,134643f,signoff,18.0,0,3541.4,9.9,0,0,8850.6,"fresh clone of 134643f, no build, make signoff THREADS=8 in 9,054 s: SIGNOFF PASS sic 30, sic_clip 30, sic_1200 31, sic_spare 31, sic_sat 31 passed, own checks passed, all five final DEFs equal to runs/released_defs.sha256; the figures here are release 1.4's"
r13-fp1,2026-12-24,uncommitted,detail_place,-7.9,-13.9,,,10,,,"release 2.0's first floorplan in the 224.748 x 149.85 um slot (hub west channel 7.56 um, observation FIFO flush south, no window register region): placed 70.2% outside the keep-out, ideal clocks; trial global route 10 overflowing gcells, tightest 102% in the channel between bank 0's and bank 2's pins; observation pins pushed 60 um from their FIFO; bank 2's read data 49.4 um from the window register"
r13-fp2,2026-12-24,98c70d2,global_route,16.7,0,3433.0,8.3,4,,,"observation FIFO raised over its pins, west channel 8.64 um, window register region in the hub: placed +1.5 ps, ring read reach 39.2 um; global route 4 edges one track over, tightest 112% at bank 2's pin edge"
r13-fp3,2026-12-24,4c47e94,finish,19.4,0,,8.6,9,0,,"west channel 9.72 um: global route 9 edges over, detailed route 0 violations; the spare stage found no free site (the incremental session clears fill around a region), and with the region removed its report failed the clock reach (no group in u_status_hs); the placement picture showed the region's 1,400 um2 of hub empty"
r13-fp4a,2026-12-24,25db3e0,signoff,16.3,0,3313.9,10.5,12,0,,"region for the first of two placement passes, spare group by unit: own checks passed; sign-off with --record stopped after its timing checks had failed electrical on the port buffers (timing repair removed ul_tready's input buffer); figures are the layout tool's"
r13,2026-12-25,2b99805,signoff,24.0,0,3456.4,10.3,14,0,8918.8,"release 2.0: port nets held with their buffers; 39 spare groups (702 cells); global route 14 edges one track over, detailed route 0 violations; ring read reach 39.2 um; clk_core insertion 263.5 ps, skew 20.5 ps at SS, offsets within 7.7 ps of plan; hold buffers 3.36%, SLVT 12.06%; 72.79 mW, drop 2.05/1.47%; own checks passed, equivalence checker EQUIVALENT on the final netlist; --record SIGNOFF PASS sic_dense 29 passed, faults 6 of 6"
r13-release,2026-12-25,2249c17,signoff,24.0,0,3456.4,10.3,14,0,8918.8,"release run (--release) of sic_dense on the r13 database: SIGNOFF PASS, 30 passed, record 19 of 19, goals 4 of 4, faults 6 of 6, nothing open; views in build/views_dense, 72 abstract comparisons within 0.63 ps, LEF check passed"
r13-clone,2026-12-25,2b99805,signoff,24.0,0,3456.4,10.3,14,0,8918.8,"fresh clone of 2b99805, no build, make signoff THREADS=8 in 11,397 s: SIGNOFF PASS sic 30, sic_clip 30, sic_1200 31, sic_spare 31, sic_sat 31 passed, own checks passed, five DEFs equal to their hashes; release 2.0's DEF equal to the hash recorded later (cdc2e21a...), its sign-off SIGNOFF FAIL on the record check alone (29 passed) since the commit held no record of sic_dense; the figures here are release 2.0's"
r13-final-clone,2026-12-25,348c1e5,signoff,24.0,0,3456.4,10.3,14,0,8918.8,"fresh clone of 348c1e5, no build, make signoff THREADS=8 in 10,549 s with no other run: SIGNOFF PASS sic 30, sic_clip 30, sic_1200 31, sic_spare 31, sic_sat 31 and sic_dense 30 passed (record 19 of 19, faults 6 of 6), own checks passed, all six final DEFs equal to their hashes (release 2.0's cdc2e21a...); the figures here are release 2.0's"
r14a,2026-12-25,uncommitted,finish,15.4,0,3431.8,10.6,17,0,,"release 2.1's first design (context requests served oldest first, the stale timer for waiting partners) laid out in release 2.0's floorplan after two stopped tries (unconstrained reset endpoints at global placement; constraints that synthesis could not read): layout tool's final figures, detailed route 0 violations; a sign-off run of the checks that need no bench passed slack, crossings, LVS and eight more before it was stopped; replaced once the bench showed one late leakage keeping later leakages late under load"
r14,2026-12-25,d96d99c,signoff,24.7,0,3611.7,4.4,15,0,8810.8,"release 2.1: partner data 0 to 7 indices behind the last receive start dropped and counted, pairing kept while CTRL.EN is 0, two-flop reset synchronizers asserting on a clock edge, INFO.REV = 4; 50,449 cells, 70.0% at first placement; global route 15 edges one track over, detailed route 0 violations; clk_core insertion 273.3 ps, skew 30.4/22.8/20.3 ps; 41 spare groups (738 cells); own checks passed, reset edge simulation passed; whole sign-off with --record: SIGNOFF PASS, 29 passed, faults 9 of 9; final DEF 7d5c6ea3..., the same from a second build after the RTL assertions' change"
r14-release,2026-12-25,d96d99c,signoff,24.7,0,3611.7,4.4,15,0,8810.8,"release run (--release) of sic_dense21 on the r14 database: SIGNOFF PASS, 30 passed, record 19 of 19, goals 4 of 4, faults 9 of 9, nothing open; views in build/views_dense21, 72 abstract comparisons within 0.76 ps, LEF check passed; placed setup +17.4 ps with ideal clocks (make dense21-timing)"
r14-clone,2026-12-25,a0108c4,signoff,24.7,0,3611.7,4.4,15,0,8810.8,"fresh clone of a0108c4, no build, make dense21-signoff THREADS=8 in 3,473 s: own checks passed, SIGNOFF PASS sic_dense21 30 passed, record 19 of 19, faults 9 of 9, final DEF 7d5c6ea3... as released; a second clone of a0108c4 rebuilt release 2.0 (make dense-gds) to its recorded DEF cdc2e21a...; a clone of 1f5c046 running make signoff for all seven releases reached SIGNOFF PASS for sic (30) and sic_clip (30) and was stopped during release 1.2 for want of time"
r15a,2026-12-25,uncommitted,finish,25.6,0,3554.3,8.8,12,0,,"release 2.2's first rule (partner floors held to 12 below the receive position, joins only at the exact position) laid out in release 2.0's floorplan: layout tool's final figures, detailed route 0 violations; replaced after a review of the rule and a bench run showed a partner of a repeated index joining the receive symbol 16 later when it came after that one had started"
r15b,2026-12-25,uncommitted,finish,26.6,0,3698.9,10.4,14,0,,"second rule (partners also join the oldest live context with their index down to 32 below the receive position): layout tool's final figures, detailed route 0 violations; replaced after a second review showed a waiting partner start placed again when the receive position jumped, and a join across an fe reset's receive idle"
r15,2026-12-25,d3dbb16,signoff,23.7,0,3606.8,2.7,15,0,8925.5,"release 2.2: partner data placed by stream order (positions modulo 128, floors held while a start waits, join floor one past the receive position during idle), INFO.REV = 5; 51,565 cells, 70.4% at first placement; global route 15 edges one track over, detailed route 0 violations; clk_core insertion 272.4 ps, skew 22.0/19.8/21.1 ps; 39 spare groups (702 cells); own checks passed; a first --record run failed the design check alone on 15 bench runs (at most 12), and after the scenarios moved into the twelve the whole sign-off with --record gave SIGNOFF PASS, 29 passed, faults 14 of 14, mutants 30/30 and 20/20; final DEF 62c8c20f..."
r15-release,2026-12-25,abddeb4,signoff,23.7,0,3606.8,2.7,15,0,8925.5,"release run (--release) of sic_dense22 on the r15 database: SIGNOFF PASS, 30 passed, record 19 of 19, goals 4 of 4, faults 14 of 14, nothing open; views in build/views_dense22, 72 abstract comparisons within 0.71 ps, LEF check passed; placed setup +8.1 ps with ideal clocks (make dense22-timing); CI (.ci/run, empty HOME) passed on a clean clone of abddeb4 in 947 s beside the record run"
r15-clone,2026-12-26,1cac0ee,signoff,23.7,0,3606.8,2.7,15,0,8925.5,"fresh clone of 1cac0ee, no build, make dense22-signoff THREADS=8 in 2,615 s: own checks passed, SIGNOFF PASS sic_dense22 30 passed, record 19 of 19, faults 14 of 14, final DEF 62c8c20f... as released; CI on another clean clone of 1cac0ee passed in 998 s"
r16a,2026-12-26,uncommitted,finish,19.3,0,3501.1,10.3,18,0,,"release 2.3's first form (symbols ended at their count, a partner rest giving back its place and closing a context that only it had opened, a receive symbol decided at once when its partner stream had passed it) laid out in release 2.0's floorplan: layout tool's final figures, 51,776 cells, detailed route 0 violations; replaced after the bench showed a partner rest waiting 15,556 cycles for a context and partners of skipped receive symbols placed 16 too high"
r16b,2026-12-26,uncommitted,finish,16.1,0,3658.3,7.3,,0,,"second form (a partner symbol that may be a rest dropped, the last receive gap kept): layout tool's final figures, 52,132 cells, detailed route 0 violations; replaced after a reading of the RTL showed a receive rest clearing a pending gap, a gap never forgotten, and saved floors given back after a receive idle"
r16,2026-12-26,1736611,signoff,32.9,0,3656.1,10.4,10,0,9095.3,"release 2.3: every symbol ended at its count, a partner symbol that may be a rest dropped and its place given back when it ends short, the last receive gap kept and put back after a receive rest, INFO.REV = 6; 52,128 cells, 70.7% at first placement; global route 10 edges one track over, detailed route 0 violations; clk_core insertion 272.8 ps, skew 23.0/17.0/16.2 ps; 39 spare groups (702 cells); own checks passed; sign-off with --record SIGNOFF PASS, 29 passed, faults 19 of 19, mutants 29/30 (survivor 28 in the gap's comparison with the join floor) and 20/20, coverage 99.7%/98.8%"
r16-release,2026-12-26,b45e5f4,signoff,32.9,0,3656.1,10.4,10,0,9095.3,"release run (--release) of sic_dense23 on the r16 database: SIGNOFF PASS, 30 passed, record 19 of 19, goals 4 of 4, faults 19 of 19, nothing open; views in build/views_dense23, 72 abstract comparisons within 0.71 ps, LEF check passed; placed setup +5.2 ps with ideal clocks (make dense23-timing); CI (.ci/run, empty HOME) passed on a clean clone of b45e5f4 in 1,364 s beside the release run"
r16-clone,2026-12-26,6487acf,signoff,32.9,0,3656.1,10.4,10,0,9095.3,"fresh clone of 6487acf, no build, make dense23-signoff THREADS=8 in 3,569 s: own checks passed, SIGNOFF PASS sic_dense23 29 passed (lock not applicable outside the project's folder), record 19 of 19, faults 19 of 19, final DEF 9c5bd0c6... as released"
