run,stage reached,timing from,setup WNS (ps),setup TNS (ps),hold WNS (ps),global route overflow (tracks),router markers,DRC (sign-off),design area (um2),record
1,cts (global route stopped: 1031 macro pins without access),flow estimate after the tree,+22.3,0,+10.0,,,,,layout_1.rst
2,route (639 router markers; final extraction stopped),flow extraction,+29.8,0,+8.2,0,639,,8063,layout_2.rst
3,gds,sign-off whole run,+20.9,0,-4.5,0,0,pass,8066,signoff_1.rst
4,gds (hold ECO),sign-off timing and layout groups,met,0,met,0,0,pass,8070,signoff_1.rst
5,gds (one macro clock pin a leaf),sign-off timing and layout groups,+35.8,0,+9.6,0,0,pass,8052,signoff_1.rst
6,gds (run 5 with the func scan input budget),sign-off timing groups,+35.8,0,+9.6,0,0,,8052,signoff_1.rst
7,gds (new RTL; a buffer for each macro clock pin),sign-off whole run,+37.8,0,+12.2,0,0,pass,8004,signoff_2.rst
8,gds (scan_en slew in the ECO),sign-off timing layout and decks,+37.8,0,+12.2,0,0,pass,8004,signoff_2.rst
9,gds (M8 at the feed points; wider macro straps),sign-off whole run,+34.8,0,+11.3,0,0,pass,7998,signoff_3.rst
10,gds (feedback macros inside the core),sign-off whole run,+36.0,0,+12.8,0,0,pass,8014,signoff_3.rst
11,gds (a buffer before each scan output),sign-off whole run,+23.5,0,+13.2,0,0,pass,8004,signoff_3.rst
12,final (outline and pins fixed from the pin plan),sign-off slack and clocks groups,+28.9,0,+10.9,0,0,,7981,layout_3.rst
13,gds (new controllers and register block; sign-off sdc and record failed),sign-off whole run,+34.4,0,+12.9,1 (free tracks),0,pass,7989,layout_4.rst
14,gds (capture select budgets from scan_select),sign-off whole run,+37.8,0,+13.0,4 (free tracks),0,pass,7993,layout_4.rst
15,gds (clean rebuild for release 1.0; the same DEF as run 14),sign-off whole run,+37.8,0,+13.0,4 (free tracks),0,pass,7993,release_1.rst
16,gds (shared write-mask ties; sign-off record failed on run 12 and was rewritten by run 13),sign-off whole run,+33.0,0,+11.4,4 (free tracks),0,pass,7993,layout_5.rst
17,gds (clean rebuild at be72fca; the same DEF as run 16),sign-off whole run,+33.0,0,+11.4,4 (free tracks),0,pass,7993,release_2.rst
18,gds (clean rebuild for release 1.1 at 2c751b7; the same DEF as run 16),sign-off whole run,+33.0,0,+11.4,4 (free tracks),0,pass,7993,release_2.rst
19,gds (ECO 1 on run 18's routed database; synchronizer stages of the hresetn clear on the chains),sign-off whole run,+33.3,0,+9.9,,0,pass,8004,eco1.rst
20,gds (ECO 1 as released: 71 cells added, none moved; sign-off run 18 with --record),sign-off whole run,+33.3,0,+9.9,,0,pass,8004,eco1.rst
21,gds (clean rebuild at ec483bf: release 1.1's DEF of run 18 and ECO 1's DEF of run 20 again),sign-off whole run,+33.3,0,+9.9,,0,pass,8004,release_3.rst
22,cts (1400 grade trial on release 1.1's outline and floorplan; starting utilization 52.88%),flow estimate after the tree,+16.1,0,+10.0,,,,,g1400_layout_1.rst
23,grt (1400 grade with bands at 58%; stopped on overflow at the band boundary),flow estimate at global route,+9.8,0,+10.0,184,,,,g1400_layout_1.rst
24,gds (1400 grade with bands at 50% and a channel; sign-off run 23 failed clocks and electrical),sign-off whole run,+9.8,0,+12.7,40,0,pass,8190,g1400_layout_1.rst
25,gds (1400 grade with the controller registers on a buffer; sign-off run 24 SIGNOFF PASS),sign-off whole run,+13.9,0,+9.8,46,0,pass,8157,g1400_layout_1.rst
26,gds (1400 grade with the hclk test mux beside its pin; sign-off run 25 SIGNOFF PASS with --record),sign-off whole run,+20.3,0,+13.3,103,0,pass,8253,g1400_layout_1.rst
27,gds (clean rebuild at c7411fc: release 1.1 and ECO 1 byte for byte and the 1400 grade as run 26; sign-off SIGNOFF PASS for all three),sign-off whole run,+20.3,0,+13.3,103,0,pass,8253,release_4.rst
28,gds (slot grade: 1400 grade in release 1.1's outline at 52.26%; sign-off run 26 failed electrical and ir),sign-off whole run,+6.2,0,+12.1,59,0,pass,,g1400_slot_layout_1.rst
29,gds (slot grade with the rail rows blocked and the input port nets kept from repair; sign-off run 27 SIGNOFF PASS with --record),sign-off whole run,+20.1,0,+9.6,59,0,pass,8080,g1400_slot_layout_1.rst
30,gds (clean rebuild at 329ed13: releases 1.1 to 1.3 byte for byte and the slot grade as run 29; sign-off PASS for three, the slot grade's record check failed on the clone's missing row),sign-off whole run,+20.1,0,+9.6,59,0,pass,8080,release_5.rst
31,floorplan (release 1.5 flow on release 1.2's RTL: 52.15%; the feedback macros' lower halo connects the rail below them),flow floorplan,,,,,,,,lp_layout_1.rst
32,cts (gated RTL; LMS engine in three places; macro gates behind ICGx1 150 ps late: insertion 384.2 and 448.5 ps),flow estimate after the tree,+5.7,,+9.9,,,,,lp_layout_1.rst
33,cts (LMS engine and reference capture under the macro row; macro gates sized and hung at leaf depth),flow estimate after the tree,+23.6,,+10.1,,,,,lp_layout_1.rst
34,grt (one-bit handshakes free; hclk port registers -88.3/+55.7 ps; fb controller mux out of its fence),flow estimate at global route,+12.6,,+10.0,22,,,,lp_layout_1.rst
35,grt (mux back in its fence; hclk port registers -76.8/+41.5 ps),flow estimate at global route,+42.5,,+10.0,29,,,,lp_layout_1.rst
36,cts (group gates ICGx1 at 52.40%; group gates raised before and after repair; tree skew bound 40 ps),flow estimate after the tree,+14.3,,+10.0,,,,,lp_layout_1.rst
37,gds (routed; sign-off run 34 failed placement (macro gate fences) and sdc (scan_en's shift budget)),sign-off whole run,+34.4,0,+10.6,324,0,pass,,lp_layout_1.rst
38,gds (fences removed before the tree; scan_en's shift budget from the mean arrival; sign-off run 35 SIGNOFF PASS with --record at 33.29 mW),sign-off whole run,+24.0,0,+10.5,39,0,pass,,lp_layout_1.rst
39,gds (clean rebuild of releases 1.1 to 1.4 at cb741c5: all four final DEFs byte for byte; sign-off runs 30 to 33 SIGNOFF PASS),sign-off whole run,,,,,,pass,,release_6.rst
40,gds (release 1.5.1: shift constraints corrected; placement kept from run 38; sign-off run 36 SIGNOFF PASS with --record at 33.28 mW; hand-off read in shift 109.5 s),sign-off whole run,+31.0,0,+9.9,11,0,pass,,lp_shift_1.rst
41,gds (clean rebuild of releases 1.1 to 1.5.1 at e8bb58b: all five final DEFs as released or as layout run 40; sign-off runs 38 to 42 SIGNOFF PASS),sign-off whole run,+31.0,0,+9.9,,0,pass,,release_7.rst
42,gds (release 1.6 at 714 ps in release 1.1's outline; start 52.50%; sign-off run 43 stopped when the layout was rebuilt under it; sign-off run 44 SIGNOFF PASS with --record at 38.84 mW),sign-off whole run,+23.9,0,+3.1,20,0,pass,,lp1400_layout_1.rst
43,gds (clean rebuild of releases 1.1 to 1.6 at 06ba69d: all five released final DEFs byte for byte and release 1.6's as layout run 42; sign-off runs 46 to 51 SIGNOFF PASS),sign-off whole run,+23.9,0,+3.1,,0,pass,,release_8.rst
44,gds (clean rebuild of releases 1.1 to 1.6 at accc6a6 with one flow, constraints and Makefile: all six final DEFs byte for byte; sign-off runs 52 to 57 SIGNOFF PASS; release run 59 SIGNOFF PASS with lock),sign-off whole run,+23.9,0,+3.1,,0,pass,,release_9.rst
45,gds (releases 1.1.1 to 1.6.2 first built at 13dc5f9 with the repaired RTL; stopped in the sign-off of release 1.1.1; the balanced synthesis started releases 1.4.1 and 1.6.2 at 52.78% and 53.03% by the floorplan; the final DEFs of the other four equal to layout run 46),not judged,,,,,,,,release_10.rst
46,gds (releases 1.1.1 to 1.6.2 at 7502917: make signoff on a fresh clone built all six layouts in 16 min; sign-off runs 61 to 66 SIGNOFF PASS with --record; release run 67 SIGNOFF PASS with lock; slot grades with the synthesis area goal; starts 52.50 52.59 52.07 52.47 52.44 52.76%),sign-off whole run,+15.3,0,+9.8,,0,pass,,release_10.rst
