run,commit,stage,wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow,drc,area_um2,note
r01-trial-synthesis,eb58c83,synthesis,,,,,,,1683781,94706 logic cells at 17 columns; MATCH_COLUMNS stays 17
r02-first-placement,284d95d,placement,0.576,0.000,-0.538,-0.230,0,,2807278,hold before the tree only on SRAM inputs
r03-first-clock-tree,eb4d282 (earlier settings),clock tree,-1.32,-5.76,-1.23,,,,,reset bound broken by the tree's mean arrival; axi_clk 1.5 ns early
r04-first-route,eb4d282 (earlier settings),detailed route,1.063,0.000,0.064,0.029,0,0,2853497,hold repaired on placement estimates only
r05-route-balanced,eb4d282,detailed route,0.998,0.000,0.107,0.015,1 edge,0,2861689,axi_clk balanced on a trial global route
r06-release-flow,2b24576,GDS,0.998,0.000,0.107,0.015,1 edge,0,2861689,clean build in 2 min 14 s on 6 threads; input of the first whole sign-off run
r07-mutants-on-netlist,2b24576,mutation check,,,,,,,,29 of 30 and 15 of 20 mutants caught after the part-select fix
r08-first-whole-signoff,2b24576,sign-off,1.000,0.000,0.143,0.026,1 edge,0,2861689,20 checks passed; electrical and structure failed; function checks errored on vector files changed during the run
r09-electrical-fixes,5111641,sign-off slack and electrical,1.056,0.000,0.195,0.080,4 edges,0,2863922,electrical 19 of 19 and slack 36 of 36 after repair under both modes and port buffers
r10-function-rerun,bbb89dd,sign-off function and power,,,,,,,,bench 11 runs; coverage; gatesim 22 of 22; power 125.9 mW; ir 0.065%; structure and goals pass
r11-whole-signoff,7947d2f,sign-off,1.056,0.000,0.195,0.080,4 edges,0,2863922,29 checks passed; record failed only on its stale pending row; figures recorded in runs/signoff.csv
r12-signoff-pass,ffaae8b,sign-off,1.056,0.000,0.195,0.080,4 edges,0,2863922,SIGNOFF PASS with 30 checks on the layout of r11; own checks pass; record compared with r11
r13-eco-room-trial,c12db9c with a placement group,sign-off (trial; figures from the flow),1.021,0.000,0.095,0.052,0,0,2853422,warp's last stage held in the ECO room: density 33.7%; electrical failed on the axi_rst_n port buffer; not adopted
r14-base-closure,f739c1b,sign-off,0.888,0.000,0.189,0.062,0,0,2860883,SIGNOFF PASS with 29 checks and --record; every port behind its own held buffer; the last stage in the ECO room at 26.4%; own checks pass
r15-base-without-record,9f4ce25,sign-off (failed run),,,,,,,,"ended by the kernel for lack of memory in its DRC, beside two other sign-off runs; no verdict (record r20-release)"
r16-congestion,f739c1b with trials,global route trials,,,,,0 edges,,,"trials from r14: Metal5 straps on the rails close 8,833 gcells to vertical wiring; open gaps 197 edges; no halos 9; half of every layer kept 42; port buffers before timed placement 0 (6 on r12's script)"
r17-four-columns,4552aeb (MATCH_COLUMNS=4),synthesis and RTL bench,,,,,,,1357804,"tile pair 106,278 cycles (at most 110,000) and fit 683 at 4 columns; 74,600 logic cells against 94,849 at 17; not laid out"
r18-eco1,2e80a80,ECO and sign-off without decks (--record),0.888,0.000,0.189,0.062,0,0,2861306,41 cells added and none moved; 28 in the ECO room; last stage 4.911 ns at 27.2%; equivalence proved; 24 checks passed
r19-eco2,2e80a80,ECO and sign-off without decks (--record),0.888,0.000,0.189,0.062,0,0,2861640,40 cells added and none moved; new flops on eco leaves of 2 and 5 sinks; equivalence proved; 24 checks passed
r20-release,cb2219c,sign-off with the release bars,0.888,0.000,0.189,0.062,0,0,2860883,"base SIGNOFF PASS (30 checks) and eco2 SIGNOFF PASS (31); eco1 ended by the kernel for lack of memory, and its rerun alone (r21) by the machine's shutdown after DRC; own checks pass on all three layouts"
r21-eco1-alone,cb2219c,sign-off with the release bars (failed run),,,,,,,,"eco1 run again alone on r20's build; passed DRC, then ended by the machine's shutdown with no verdict (record r20-release)"
r22-release,327eaec,sign-off with the release bars,0.888,0.000,0.189,0.062,0,0,2860883,"release 1.0: SIGNOFF PASS on base (30 checks), eco1 (31) and eco2 (31) from one make signoff on a clean checkout; own checks pass on all three layouts"
r24-release-clocks,327eaec,clock and crossing figures on the release layouts,,,,,,,,"one corner a session on base, eco1 and eco2: mean arrival clk 1.618 and 0.721 ns, axi_clk 1.605 and 0.687 ns at slow and fast in all three; worst crossing hold at fast +0.202 ns (clk to axi_clk) and +0.243 ns (axi_clk to clk, eco2)"
r25-drop-estimate,327eaec with trials,drop estimate trials on the release base,,,,,,,,"the estimate read Liberty, so the grid analysis added the timer's 307 mW to sign-off's 123.2 mW (358 against 103 mA); without it every pin gives sign-off's 0.755 and 0.689 mV, chip straps every 200 um 0.864 and 0.756 mV"
r26-grade-first-layout,34051cb,speed grade: synthesis to routing and sign-off timing,0.417,0.000,0.237,0.080,0,0,2855714,"100386 cells at 7.0 ns (0.3% over the base at 8.0 ns); every class of path met after the tree; registers' clk arrival 0.135 ns early at slow against eco2's, over DR-10's 0.1 ns"
r27-grade-insertion,34051cb with trials,speed grade: tree stage trials,,,,,,,,"a stage beside the clk pin took 0.19 to 0.55 ns and one beside the root 0.10 ns; with it clk and axi_clk came within 0.04 ns of eco2's but the SRAM lead rose to 1.10 ns, which a stage ahead of the SRAM tree brought back to 0.89 to 0.99 ns"
r28-grade-layout,e0af44e,speed grade: routed layout and sign-off without decks (--record),0.339,0.000,0.190,0.060,0,0,2857138,"pins placed from the base floorplan after the frozen check found 227 moved; 22 checks passed with frozen 6 of 6; 100376 synthesized and 113957 placed cells; 139.5 mW at 7.0 ns; every own check passes"
r29-grade-clocks,e0af44e,clock and crossing figures on the speed grade,,,,,,,,"one corner a session on the layout of r28: mean arrival clk 1.577 and 0.706 ns, axi_clk 1.615 and 0.689 ns at slow and fast; crossings with 7.0 ns of budget: setup +2.603 and +3.329 ns, hold at fast +0.166 ns (clk to axi_clk) and +0.262 ns (axi_clk to clk)"
r23-extra-rules,327eaec,the kit's extra DRC rules on eco1 (failed run),,,,,,,,"main rules and extra jobs 1 to 5 without a marker; extra job 0 ended by the kernel for lack of memory after 3 h 24 min beside the release run; peak 20.4 GB on 6 cores"
r30-release,e0af44e,sign-off of the four levels with the release bars,0.339,0.000,0.190,0.060,0,0,2857138,"release 1.1 (slack and area columns are the grade's): SIGNOFF PASS on base (30 checks), eco1 (31), eco2 (31) and cherkasy_reg_143 (31) from one make signoff on a clean checkout in 3 h 18 min, peaks 20.0 to 25.0 GB a run; the 1.0 netlists and DEFs equal r22's byte for byte; own checks pass on all four layouts"
r31-extra-rules,78ecbd3,"the kit's extra DRC rules on the base, eco2 and the grade",,,,,,0,,"862 rules with no marker on the released base, eco2 and grade layouts, 3.5 h and 16.2 GB a run on 3 cores; eco1 ended by hand at the start (four runs would not fit), and a guard ended the grade's first run when three ran side by side"
r32-extra-rules-eco1,a5d5dc7,the kit's extra DRC rules on eco1,,,,,,0,,"862 rules with no marker on eco1's release layout, run alone in 3 h 34 min and 16.2 GB on 3 cores; job 0 finished in 12,386 s, so every level that ships is judged on the extra rules"
r33-stepping-layouts,599b59a,"eco3 and eco4: spare insertion, netlist patches, mapping onto spares and the metal-only stage",1.032,0.000,0.129,0.065,0,0,2872942,"98 spare modules of 13 cells and the revision code in eco3 (1,379 cells added to eco2, bound 1,386, none moved); eco4 in 21 connections on Metal1 to Metal5 and Via1 to Via4, no cell added; spare check 30 of 30 on both; read data setup down by up to 0.61 ns to +3.665 ns, block figures as eco2"
r34-stepping-signoff,4464828,sign-off of eco3 and eco4 with the release bars,0.888,0.000,0.189,0.062,0,0,2075742,"every check of both passes but the record, which has no row (SIGNOFF FAIL, 30 passed on each); frozen 7 of 7 and 8 of 8 with base_layers; 1,281 and 0 cells added; DRC and LVS clean; own checks pass on both; 4,231 and 4,076 s, peaks 20.8 and 25.5 GB; a first attempt failed on a tie cell and net of one name"
r35-stepping-record,4464828,the figures of eco3 and eco4 recorded,0.888,0.000,0.189,0.062,,,2075742,"15 figures a variant written to runs/signoff.csv with --record on the figure checks alone, from a checkout of its own each; equal to r34's"
r36-stepping-release,3a578fd,release runs of eco3 and eco4 after the record,0.888,0.000,0.189,0.062,0,0,2075742,"SIGNOFF PASS with --release on eco3 (31 checks, 3,901 s, 21.7 GB) and eco4 (31 checks, 4,098 s, 20.9 GB); eco4's first run was ended by the kernel for lack of memory beside a CI run and passed when run again"
r37-register-mends,9382b70,"eco3's register mends: netlist patch with removed registers, ECO stage with emptied leaves, a second fanout level and the resizer; eco4 on the new eco3",1.031,0.000,0.129,0.065,0,0,2872922,"each event brings its own flags and the LAST registers take a record's values together; record_events_tb fails 37 of 3,584 checks on eco2's sources and passes on eco3 and eco4; eco3 adds 2,256 cells (bound 2,276 with the diodes left out), removes 713 with 37 flops, moves none; setup first -0.620 ns on the LAST registers, +0.625 ns with a 0.1 ns repair margin, +1.031 ns with 1.0 ns; eco4 in 9 nets, 9 layers, no cell"
r38-mends-signoff,9382b70,sign-off of eco3 and eco4 after the register mends,0.888,0.000,,0.062,0,0,2075720,"every check of the release bars passes on both but the record (SIGNOFF FAIL, 30 passed each): wire length 3.0% over r35's row; frozen 8 of 8 on both, the 43 flops of the mends listed on eco3; 2,306 s each, peaks 20.9 and 20.2 GB"
r39-mends-record,9382b70,the figures of eco3 and eco4 recorded again,0.888,0.000,0.189,0.062,,,2075720,"15 figures a variant written to runs/signoff.csv in place of r35's with --record on the figure checks alone, from a checkout of its own each; 674 and 696 s, 12.6 and 12.9 GB"
r40-mends-release,fce7ae4,release runs of eco3 and eco4 after the register mends,0.888,0.000,0.189,0.062,0,0,2075720,"SIGNOFF PASS with --release on eco3 (31 checks, 2,233 s, 21.4 GB; 2,158 cells added of at most 2,276, none moved) and eco4 (31 checks, 2,179 s, 20.2 GB; frozen with base_layers, no cell added); own checks pass on both"
r41-six-level-signoff,89f9c96,make signoff of all six levels on a clean checkout,0.888,0.000,0.189,0.062,0,0,2075720,"SIGNOFF PASS with --release on base, eco1, eco2, cherkasy_reg_143, eco3 and eco4 in three pairs, lock not applicable without the locked folder; every own check passes on the six layouts; 7,491 s in all, peaks 18.9 to 25.2 GB; the figures are those of the 125 MHz stepping (eco3), the grade's in its own rows"
