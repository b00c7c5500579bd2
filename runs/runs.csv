run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
000,synth (BIN_LANES 5),,,,,,1154105
001,place,-5.77,-1839.39,-0.62,,,1560076
002,place,-6.66,-2072.02,-0.64,,,1554032
003,place,-3.41,-2273.35,-0.64,,,1609768
004,grid (failed),,,,,,
005,place,-6.65,-2476.80,-0.61,,,1504014
006,place,-0.08,-0.10,-0.61,,,1503893
007,place,0.00,0.00,-0.65,,,1520556
008,place,-0.15,-0.36,-0.66,,,1593056
009,place,0.00,0.00,-0.66,,,1543853
010,place,0.00,0.00,-0.66,,,1543853
011,global route probe (no clock tree),,,,0,,1543853
012,clock tree trials on run 010's placement,0.00,0.00,0.08,,,
013,detailed route (lost before fill),,,,0,0,
014,sign-off of a clean checkout (both modes),-5.50,-142.40,0.014,0,0,1675400
015,clock tree trials on run 014's placement,,,,,,
016,sign-off without drc and mutants (clean checkout with run 015's tree; ECO routing stopped),-2.59,-76.17,-0.011,0,1,
017,global-route probe of the revised floorplan (func setup at global route; routing stopped),-0.604,-5.7,,0,,
018,clock zones at global route then routed (sign-off without drc and mutants),-0.104,-0.443,,0,0,
019,clean checkout make signoff; the ECO left eight trunk nets open,-0.916,-4.281,-0.102,0,0,
020,ECO with its three causes fixed on run 019 routed database (sign-off without drc and mutants),-0.653,-2.507,,0,0,
021,ECO without buf_1 and buf_2 on run 019 routed database (sign-off without drc and mutants),-0.783,-4.076,,0,0,
022,ECO with buf_4 as its weakest buffer on run 019 routed database (parasitics slack electrical clocks routing only),0.066,0,,0,0,
023,clean checkout make signoff (full flow and ECO) with --record; 28 checks pass incl. drc and lvs; electrical failed on 4 slew pins,0.029,0,0.030,0,0,
024,ECO with slew buffers from 80% of the limit on run 023 routed database (sign-off without drc and RTL checks),0.029,0,0.013,0,0,
025,clean checkout make signoff at bc8f5c1 (full flow and ECO with slew buffers) with --record; every check that ended passed; cut off in drc by a machine shutdown (no verdict),0.029,0,0.013,0,,
026,clean checkout make signoff at 2e13b3c with --record; SIGNOFF PASS (30 checks incl. drc 0 markers) and --release SIGNOFF PASS; release 1.0,0.029,0,0.013,0,0,
027,spares and decap (development): ECO database setup +0.058 hold -0.071 (3 endpoints); hold round setup +0.058 hold +0.052 (19 sign-off checks; drc and RTL checks not run),0.058,0,0.052,0,0,1700700
028,clean checkout make signoff at e7ddd4c (spares and decap and the new abstract; one ECO round) with --record; 27 checks pass incl. drc 0 markers and lvs; slack fails on hold (3 capture bank 0 address pins),0.058,0,-0.071,0,0,1700650
029,clean checkout make signoff at dc02677 (spares and decap and the new abstract; ECO and its hold round) with --record; SIGNOFF PASS (29 checks incl. drc 0 markers and lock) and --release SIGNOFF PASS (record 21 of 21 against run 029); release 1.1,0.058,0,0.052,0,0,1700740
030,release 1.2 ECO development on run 029 hold-round database (13 spare cells; 37 nets routed; attempt d): 18 sign-off checks pass incl. frozen equiv lvs gatesim slack; goals missed on the two renames (bounds now 2); drc and rtl and ir not run,0.058,0,0.052,0,0,1700700
031,clean checkout make signoff of both levels at b8e86b2 (made at a795a67; stopped after the first timing ECO round on a make variable clash; resumed with make -o eco) with --record; SIGNOFF PASS slss (29 checks) and slss_eco (30 checks incl. frozen 10 of 10 and goals 8 of 8 and drc 0 markers); release 1.2,0.0578,0,0.051689,0,0,1700740
032,probe of release 1.1 (dc02677) and of the same placement with its ungated spare flip-flops cut: insertion 2.633 and 2.570 ns; skew 0.591 and 0.516 ns; 8 and 9 clock nets over 8 loads,0.007,0,,0,,
033,release 1.3 tree at the probe on run 032's placement (attempt d): insertion 2.555 ns; skew 0.342 ns; no clock net over 8 loads,0.020,0,,0,,
034,release 1.3 sources with the reset tree and ties and run 033's tree stage (9e57093) at the probe: insertion 2.590 ns; skew 0.456 ns; no clock net over 8 loads; reset transitions 0.135 to 0.275 ns; detailed routing not ended at the record,-0.439,-0.8,,0,,
035,release 1.3 routed from run 034's global route at 09b6d39 and extracted by the sign-off command: clk_core insertion 2.399 ns; skew 0.386 ns; gate window 62 ps; no clock net over 8 loads; core reset 0.136 to 0.233 ns; then the post-route round with held wires (clean in round 3 of its second attempt; clock-wires PASS on 2285 clock nets) leaving setup -0.076 ns at 2 endpoints and 1 capacitance miss; figures of the round's database,-0.076,-0.088,0.054,0,0,
036,post-route round with registers barred from resizing and a 0.15 ns setup margin on release 1.3 rebuilt from 47a6697 (before the D1 to D5 mends): round clean in round 2; clock-wires PASS on 2285 clock nets; electrical 19 of 19; clocks 16 of 16; clk_core insertion 2.399 ns; skew 0.386 ns; core reset 0.136 to 0.233 ns; figures of the round's database,0.027,0,0.054,0,0,
037,release run of release 1.3 at ab509b0 (clean checkout; failed): round clean in round 3; clock-wires PASS on 2305 clock nets; clk_core insertion 2.406 ns; skew 0.442 ns; gate window 46 ps; core reset 0.132 to 0.202 ns; idle 10.12%; setup -0.017 ns at 1 endpoint and clk_scan without a port buffer fail sign-off,-0.017,-0.017,,0,0,
038,release run of release 1.3 at 77f9ec8 (clean checkout; stopped): clk_scan port buffer and 0.25 ns round margin; round clean in round 2; clock-wires PASS on 2313 clock nets; electrical 19 of 19; slack 42 of 42; clocks 16 of 16; own targets missed: clk_core insertion 2.452 ns (2.45) and skew 0.523 ns (0.45); gate window 27 ps; core reset 0.132 to 0.215 ns; idle 10.15%; stopped before macros power lvs ir gatesim mutants rtl drc,,,,0,0,
039,release run of release 1.3 at dd6d6e8 (clean checkout; failed): balance corrected by per-root offsets (target 2.301 ns of clk_demod_tree); round clean in round 3; clock-wires PASS on 2309 clock nets; clk_core insertion 2.376 ns; skew 0.318 ns; gate window 26 ps; core reset 0.129 to 0.214 ns; idle 10.14%; setup -0.026 ns at 2 endpoints and hold -0.016 ns at 1 SRAM address pin fail sign-off; die 3879737 um2 fails its goal; drc 3 of 3; a second round on its database passed slack with setup +0.103 and hold +0.057 ns (scratch trial),-0.026,-0.036,-0.016,0,0,
040,release run of release 1.3 at ed2de4f (clean checkout; stopped in the tree stage): fixed die of 447 rows (starting utilization 52.31%); a search zone shifted the zone numbers and the balance found no offset for clk_capture_tree_zone_capture_2; zones numbered by place at 1d1830b,,,,,,
041,release run of release 1.3 at 1d1830b (clean checkout; stopped in the first post-route round: faults at new places in each of three full reroutes) and resumed at bd3f307 from the routed database (not a release run): zones by place; balance target 2.285 ns; both rounds clean (4 and 3 routing rounds); clock-wires PASS on 2462 clock nets; clk_core insertion 2.394 ns; skew 0.342 ns; gate window 58 ps; core reset 0.138 to 0.153 ns; idle 9.68%; setup -0.139 ns at 4 decoder endpoints after the second round (a fanout buffer on a net of 8 loads and a diode) fails sign-off; the first round alone passed slack and electrical (scratch check),-0.139,-0.459,0.034,0,0,3846247
042,release run of release 1.3 at 230d089 (clean checkout beside the locked limits; SIGNOFF PASS; make release SIGNOFF PASS with record 21 of 21): placement and tree stage as run 041; first round clean in 4 routing rounds; the second round found every target met and changed nothing; clock-wires PASS on 2462 clock nets; clk_core insertion 2.394 ns; skew 0.342 ns; gate window 58 ps; core reset 0.138 to 0.153 ns; idle 9.68%; drc 3 of 3; goals 3 of 3,0.078,0,0.028,0,0,3846247
043,release run of release 1.4 at 9620f0f (clean checkout beside the locked limits; plain make signoff without RUN or RECORD; SIGNOFF PASS 30 checks with record 21 of 21 against run 042's figures; exit 0 and no FAIL line in the output): views named by the commit; tree balance report and clock groups as run 042; first round clean in 4 routing rounds; the second round changed nothing; clock-wires PASS on 2462 clock nets; clk_core insertion 2.394 ns; skew 0.342 ns; idle 9.68%; drc 3 of 3 in 9250 s; goals 3 of 3,0.078,0,0.028,0,0,3846247
044,release run of release 1.6 at 4d17e9d (clean checkout beside the locked limits; stopped in the first post-route round: a changed net over an antenna ratio left round 4 with no net to route) and continued at 551c20a from the routed database (not a release run): first round input setup -0.398 ns; clean in 3 routing rounds; -0.111 ns extracted (scan_en max_delay path); second round clean in 3 routing rounds; sign-off slack 42 of 42 and every other reported check passed; drc and goals not reported when the session ended; clk_core insertion 2.413 ns; skew 0.334 ns; idle 9.73%,0.224,,0.055,0,,3846247
045,release run of release 1.6 at 5246a02 (clean checkout beside the locked limits; stopped at 11:19 UTC in the flow's final report stage when commit bc31cb1 changed capture): placement; tree; routed and final databases byte for byte run 044's (SHA-256 in the run record); global route 0 overflow; no post-route round and no sign-off,,,,0,,3846247
046,trial of release 1.6's design at bc31cb1 and from the tree stage at 332fb7a (clean checkout beside the locked limits; FLOW_CORES=12; not a release run): tree stage first stopped on an unnamed far ungated root (mended in 332fb7a); global route 0 overflow; detailed route 0 violations; first round input setup -0.115 ns; clean in 4 routing rounds; +0.054 ns and hold +0.033 ns extracted; second round changed nothing; 20 sign-off checks passed and drc; lvs; gatesim; mutants and goals unreported when the session's results were committed; clk_core insertion 2.363 ns; skew 0.348 ns,0.054,,0.033,0,0,3846247
047,release run of release 1.6 at c993616 (clean checkout beside the locked limits; FLOW_CORES=12 CORES=12; RECORD): SIGNOFF PASS with 29 checks; placed; tree; routed and final databases byte for byte run 046's; global route 0 overflow; detailed route 0 violations; first round input setup -0.115 ns; clean in 4 routing rounds; second round changed nothing; drc 3 of 3 in 6396 s; every own check and view step passed; make release SIGNOFF PASS with 30 checks (record 21 of 21); clk_core insertion 2.363 ns; skew 0.348 ns; idle 9.78%,0.054,,0.033,0,0,3846247
