run,commit,stage reached,WNS func slow (ns),TNS (ns),hold,overflow,DRC count,core area (um2),logic cells,record
first placement,29c57fa,global placement,-0.83,-34.92,not run,not run,not run,4104999,36070,first_placement.rst
second placement,87bfaa6,global placement,+0.15,0.00,not run,not run,not run,4104999,36048,second_placement.rst
scan and clock tree,34fc91c,clock tree,-0.022,-0.02,met at slow and fast (msg_clk_div aside),not run,not run,4104999,36048,scan_and_clock_tree.rst
first route,34fc91c,GDS,0.000,0.00,-0.801 slow / -0.365 fast,0,0,4104999,36048,first_route.rst
sign-off timing,34fc91c,GDS (signoff timing only),-2.84,-313.2,-1.48 slow (removal -1.80),0,0,4104999,36048,first_signoff_timing.rst
CI placement,399b0ed,global placement,+0.22,0.00,not run,not run,not run,4104999,38209,README.md (CI on a clean clone)
release route,d1f69e9,GDS (signoff: setup -2.82 hold -2.09),-0.292,-0.29,-1.091 slow / -0.515 fast,0,0,4104999,38209,release_route.rst
clock tree trial,d1f69e9,detailed route (signoff timing only),-3.36,-1068,-1.92 slow (164 endpoints),0,0,4104999,38209,clock_tree_repair.rst
repair stage trial,d1f69e9,detailed route and repair (signoff timing only),-2.68,-721.3,-0.68 slow (17 endpoints),0,0,4104999,38209,clock_tree_repair.rst
first full pass,685ef22,GDS and full sign-off,-0.565,-2.66,-1.563 slow / -0.779 fast,0,18662,4104999,38347,first_full_pass.rst
second full pass,de70829,GDS and full sign-off,-0.501,-3.40,+0.064 slow / +0.003 fast,0,18660,4104999,38325,second_full_pass.rst
third full pass,26d8883,GDS and full sign-off,-0.375,-0.82,+0.049 slow / +0.022 fast,0,0,4104999,38310,third_full_pass.rst
fourth full pass,9ce961e,GDS and full sign-off,-0.180,-0.80,-0.0002 slow / -0.049 fast,0,0,4104999,38310,fourth_full_pass.rst
fifth full pass,ef00c58,GDS and full sign-off,-0.529,-2.89,+0.045 slow / -0.022 fast,0,0,4104999,38310,fifth_full_pass.rst
second repair trial 4,20aaf86,second repair stage (partial sign-off),-0.060,-0.11,+0.020,0,,4104999,38310,fifth_full_pass.rst
run of 20aaf86,20aaf86,GDS and partial sign-off (no DRC or LVS),-0.023,-0.05,-0.056 fast,0,,4104999,38310,fifth_full_pass.rst
run of 46d1649,46d1649,GDS and partial sign-off (slack clocks electrical),-0.059,-0.14,-0.446 slow in shift and capture (1 endpoint),0,,4104999,38310,sixth_full_pass.rst
sixth full pass,a186e8a,GDS and full sign-off,-0.022,-0.02,+0.043 (met in every mode and corner),0,0,4104999,38310,sixth_full_pass.rst
seventh full pass,61bf8bc,GDS and full sign-off (SIGNOFF PASS),0.000 (latch borrowing; registers +0.005),0.00,+0.044 (met in every mode and corner),0,0,4104999,38310,seventh_full_pass.rst
eighth full pass (clean rebuild),a43429b,GDS and sign-off (slack fails; DRC and LVS not finished),-0.037,-0.04,met (slack check),0,,4104999,38310,eighth_full_pass.rst
ninth full pass (clean rebuild),7c01249,GDS and full sign-off (SIGNOFF OPEN: slack),-0.037,-0.04,+0.041 (met in every mode and corner),0,0,4104999,38310,ninth_full_pass.rst
ninth full pass,a27bbb5,GDS and full sign-off (SIGNOFF PASS),0.000 (latch borrowing; registers +0.128),0.00,+0.047 (met in every mode and corner),0,0,4104999,38310,ninth_full_pass.rst
tenth full pass (one clean run),2dc8cd3,GDS and full sign-off (SIGNOFF PASS; lock compared; own scripts pass),0.000 (latch borrowing; registers +0.128),0.00,+0.047 (met in every mode and corner),0,0,4105000,38310,tenth_full_pass.rst
release 1.0 (signoff run --release on the tenth pass databases),33f89f5,full sign-off with release bars (SIGNOFF PASS; lock compared; record 22 of 22),0.000 (latch borrowing; registers +0.128),0.00,+0.047 (met in every mode and corner),0,0,4105000,38310,release_1_0.rst
clock structure trials (clock tree stage and global route on the tenth pass scan database; one validation to sign-off checks),73c4d27 to d1078fb,clock tree stage and global route; one run to GDS and signoff --only slack clocks electrical power,-0.160 (validation; mixer paths),,+0.075 (validation),,,4105000,38310,clock_structure_trials.rst
eleventh full pass (one clean run),d1078fb,GDS and full sign-off (SIGNOFF FAIL: clocks and electrical; lock compared),0.000 (latch borrowing; registers +0.104),0.00,+0.054 (met in every mode and corner),0,0,4105000,38310,eleventh_full_pass.rst
validation of e48a694 (second and last repairs to GDS from the 5692a02 validation's first repair; signoff --only slack clocks electrical power),e48a694,second repair to GDS and signoff --only slack clocks electrical power (all four PASS),0.000 (latch borrowing; registers +0.107),0.00,+0.013 (met in every mode and corner),,,4105000,38310,clock_structure_trials.rst
twelfth full pass (one clean run),e48a694,GDS and full sign-off (SIGNOFF PASS; lock compared; own scripts pass),0.000 (latch borrowing; registers +0.107),0.00,+0.013 (met in every mode and corner),0,0,4105000,38310,twelfth_full_pass.rst
release 1.1 (signoff run --release on the twelfth pass databases),97f6215,full sign-off with release bars (SIGNOFF PASS; lock compared; record 22 of 22),0.000 (latch borrowing; registers +0.107),0.00,+0.013 (met in every mode and corner),0,0,4105000,38310,release_1_1.rst
trial of 90daaad with fb64608's reset tree step (from release 1.1's placed database; signoff --only clocks slack electrical power),90daaad,GDS and signoff --only clocks slack electrical power (all four PASS); databases and GDS equal to the thirteenth pass's,0.000 (latch borrowing; registers +0.151),0.00,+0.075 (met in every mode and corner),,,4105000,38310,thirteenth_full_pass.rst
thirteenth full pass (one clean run),fb64608,GDS and full sign-off (SIGNOFF PASS; lock compared; own scripts pass),0.000 (latch borrowing; registers +0.151),0.00,+0.075 (met in every mode and corner),0,0,4105000,38310,thirteenth_full_pass.rst
metal-only trial round 7 (make metal of 2c53713 on the thirteenth pass final database; signoff/dongola_eco.toml without --record),2c53713,GDS of the metal-only change and full sign-off (30 checks pass; record has no row yet),0.000 (latch borrowing; registers at least +0.1 in the flow extraction),0.00,+0.075 (met in every mode and corner),0,0,4105000,38310,metal_trial_round.rst
release 1.3 trial 1 (flow of 75ae3a3 from synthesis; signoff --only sdc constrained exceptions slack clocks electrical),75ae3a3,GDS; final timing check failed; electrical slack clocks failed,-3.715 (scan path from scan_lockup_0_17 into the sample interface),-3.71,+0.028 (fast),,,4105000,,release_1_3_trials.rst
release 1.3 trial 2 (eco-final finish final-timing of 28dea59 on trial 1's second repair database; same sign-off checks),28dea59,GDS; final timing check failed; slack clocks failed,-0.186 (sample bank 3 from bist_active),-0.64,-0.237 (shift and capture),,,4105000,,release_1_3_trials.rst
release 1.3 trial 3 (eco-final finish final-timing with dummy loads moved on slow clock nets only),28dea59 with the dummy load step of c15a698,GDS; final timing check failed at +0.0996 ns,0.000 (latch borrowing; registers +0.0996),0.00,+0.051 (fast; flow extraction),,,4105000,,release_1_3_trials.rst
release 1.3 trial 4 (eco-final finish final-timing of c15a698 on trial 1's second repair database; full signoff run without --record),c15a698,GDS and full sign-off (slack fails in capture by 0.088 ns; exceptions fails on the lockup-output bound; the other finished checks pass),0.000 (latch borrowing; registers at least +0.1 in the flow extraction),0.00,+0.056 (fast; flow extraction),0,,4105000,,release_1_3_trials.rst
release 1.3 trial 5 (eco-final finish final-timing of f5493b4 on trial 1's second repair database; signoff --only slack clocks electrical exceptions),f5493b4,GDS; final timing check and the four checks pass,0.000 (latch borrowing; registers at least +0.1 in the flow extraction),0.00,+0.028 (met in every mode and corner),0,,4105000,,release_1_3_trials.rst
fourteenth full pass (one clean run; release 1.3),b7f18f0,GDS and full sign-off (SIGNOFF PASS; lock compared; own scripts pass; the final timing check failed on its 0.1 ns margin at +0.080 ns),0.000 (latch borrowing; registers +0.080),0.00,+0.064 (met in every mode and corner),0,0,4105000,38301,fourteenth_full_pass.rst
release 1.3 trial 6 (after the release: eco-final finish final-timing on the fourteenth pass second repair database with the lockup latches left out of the last setup repairs; change not kept),b7f18f0 with a trial change to flow/eco_final.tcl,GDS; final timing check failed at +0.07 ns (weight_q[6]),0.000 (latch borrowing; registers +0.07),0.00,+0.076 (fast; flow extraction),,,4105000,38301,release_1_3_trials.rst
