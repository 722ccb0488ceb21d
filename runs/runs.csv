run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,command
first_placement,global placement,-125.13,-1203.66,not run,0.0988,not routed,37495.9,41c1dc4 (work tree),make detail BUILD=build/flow/real
first_placement,detailed placement,63.35,0,not run,0.0988,not routed,37495.9,41c1dc4 (work tree),make detail BUILD=build/flow/real
equivalence,equivalence (no answer),,,,,,37433.5,85627e1 (work tree),make eq
equivalence,equivalence (equivalent),,,,,,37756.5,85627e1,make eq
ci_placement,global placement,-195.34,-195.34,not run,0.0996,not routed,35966.1,25b52f2,bash .ci/run
ci_placement,detailed placement,59.96,0,not run,0.0996,not routed,35966.1,25b52f2,bash .ci/run
late_clock_tree,clock tree,56.16,0,12.00,not routed,not routed,,a34b781 (work tree),make cts PLACED=build/late/placed SYNTH_NETLIST=build/late/synth_source.v
late_route,finish (global-route estimate),54.33,0,8.64,0,12,40806,a34b781 (work tree),make finish PLACED=build/late/placed SYNTH_NETLIST=build/late/synth_source.v
late_signoff,sign-off (first full run),118.68,0,1.00,0,6,39281,5af71a4 (work tree),make signoff BUILD=build/late/front
late_signoff,sign-off,48.33,0,8.37,0,6,39103,db5320a (work tree),make signoff BUILD=build/late/front SIGNOFF_FLAGS=--record
eco_800,first base at 1.25 ns (sign-off slack only),-0.37,-0.37,8.37,0,not run,39103,9cf31a1 (work tree),signoff run on a copy of signoff/omu_eco.toml pointing at the base --only slack
eco_800,round 1 on the first base (sign-off slack),29.07,0,8.37,0,12,39103,072d603,make eco-try
eco_800,rebuilt base at 1.25 ns (own extraction),-13.33,-72.56,9.86,0,0,39224,b51d04c,make eco (report before the repair)
eco_800,round 1 on the rebuilt base (sign-off slack),26.8,0,9.9,0,0,39224,b51d04c,make eco-try
late_grid,finish (global-route estimate),35.37,0,9.86,0,0,39224,072d603 (work tree),make finish BUILD=build/grid/front LATE=build/grid
late_grid,sign-off,49.12,0,9.88,0,0,39224,ba199b3,make signoff BUILD=build/late/front
final_signoff,sign-off,48.54,0,9.66,0,1,38874,75279fa,make finish BUILD=build/late/front; signoff run signoff/omu.toml --record
eco_800,round 1 on the final base (sign-off slack),26.67,0,9.66,0,0,38874,75279fa,make eco eco-eq eco-count eco-try
drc_v0_m1,sign-off,55.08,0,3.10,0,0,38830,bbe25ef,make finish; signoff run signoff/omu.toml --record
base_signoff,sign-off,55.26,0,8.80,0,0,38841,9a3919c,make signoff SIGNOFF_FLAGS=--record
eco_800,sign-off on the rebuilt base,9.49,0,8.80,0,0,38841,9a3919c,make signoff SIGNOFF_FLAGS=--record
release,release run of the base,55.26,0,8.80,0,0,38841,0c570b7,signoff run signoff/omu.toml --release
release,release run of the ECO,9.49,0,8.80,0,0,38841,9a38cf6,signoff run signoff/omu_eco.toml --release
spares,release run of the base with spares,53.13,0,8.91,0,0,38992,1ec2875,make signoff SIGNOFF_FLAGS=--release
fix_reset,release run of the base with the metal-only fix,53.13,0,8.91,0,0,38992,1ec2875,make signoff SIGNOFF_FLAGS=--release
eco_800,release run of the 800 MHz round on the fixed base,26.51,0,8.91,0,0,38992,1ec2875,make signoff SIGNOFF_FLAGS=--release
grade_900,fixed base timed at 1.1111 ns (routed; tree and own extraction),-141.5,-22889.45,not run,0,0,38992,3049d3e (work tree),OMU_TREE=1 flow/path_groups.tcl in a layout session (the same as make path-groups GROUPS_TREE=1 today)
grade_900,synthesis at 1.1111 ns (own estimate),2.05,,not run,,,36050.0,da9d23e,make g900-synth
grade_900,first grade global placement,-235.45,-948.75,not run,,not routed,,da9d23e,make g900-detail
grade_900,first grade detailed placement,50.38,0,not run,,not routed,,da9d23e,make g900-detail
grade_900,first grade routed (own extraction),36.85,0,10.15,0,0,39433,da9d23e,make g900-finish
grade_900,grade global placement,-292.92,-2065.57,not run,,not routed,,d2afc6e,make g900-detail
grade_900,grade detailed placement,43.52,0,not run,,not routed,,d2afc6e,make g900-detail
grade_900,grade routed (own extraction),46.44,0,10.66,0,0,39372,d2afc6e,make g900-finish
grade_900,grade sign-off with --record,53.32,0,9.52,0,0,39372,d2afc6e,signoff run signoff/omu_900.toml --record
release_1_2,release run of the base,53.13,0,8.91,0,0,38992,8c7e2b1,make signoff SIGNOFF_FLAGS=--release
release_1_2,release run of the base with the metal-only fix,53.13,0,8.91,0,0,38992,8c7e2b1,make signoff SIGNOFF_FLAGS=--release
release_1_2,release run of the 800 MHz round on the fixed base,26.51,0,8.91,0,0,38992,8c7e2b1,make signoff SIGNOFF_FLAGS=--release
release_1_2,release run of the 900 MHz grade,53.32,0,9.52,0,0,39021,8c7e2b1,make signoff SIGNOFF_FLAGS=--release
compact,synthesis at 1.25 ns (own estimate),9,,not run,,,35987.3,e336eba,make compact-synth
compact,first route (pin boxes turned; work tree),,,,0,400 router markers,,e336eba (work tree),make compact-finish
compact,first derivative global placement,-144.34,-939.52,not run,,not routed,,e336eba,make compact-detail
compact,first derivative detailed placement,26.35,0,not run,,not routed,,e336eba,make compact-detail
compact,first derivative sign-off (frozen and record could not run),51.52,0,3.25,0,0,38963,e336eba,make signoff-compact
compact,second derivative routed (spare clusters 17.6 to 25.4 um off),93.40,0,16.25,0,0,,4991c66,make signoff-compact SIGNOFF_FLAGS=--record
compact,third derivative global placement,-70.04,-324.31,not run,,not routed,,ac6ec19,make compact-detail
compact,third derivative detailed placement,35.95,0,not run,,not routed,,ac6ec19,make compact-detail
compact,third derivative sign-off with --record,44.39,0,9.87,0,0,39713,ac6ec19,make signoff-compact SIGNOFF_FLAGS=--record
release_1_3,release run of the base,53.13,0,8.91,0,0,38992,9b127c0,make signoff SIGNOFF_FLAGS=--release
release_1_3,release run of the base with the metal-only fix,53.13,0,8.91,0,0,38992,9b127c0,make signoff SIGNOFF_FLAGS=--release
release_1_3,release run of the 800 MHz round on the fixed base,26.51,0,8.91,0,0,38992,9b127c0,make signoff SIGNOFF_FLAGS=--release
release_1_3,release run of the 900 MHz grade,53.32,0,9.52,0,0,39021,9b127c0,make signoff SIGNOFF_FLAGS=--release
release_1_3,release run of the compact derivative,44.39,0,9.87,0,0,39713,9b127c0,make signoff SIGNOFF_FLAGS=--release
compact,fourth derivative sign-off with --record (hold fix),32.08,0,11.00,0,0,38978.1,81f47fb (work tree),make compact-signoff SIGNOFF_FLAGS=--record
dense,synthesis at 1.25 ns and capacity 192 (own estimate),-1,,not run,,,37807.9,cf2d5c9,make dense-synth
dense,first layout global placement,-170.89,-9306.52,not run,0.0986,not routed,,cf2d5c9,make dense-place
dense,first layout detailed placement,53.24,0,not run,0.0986,not routed,,cf2d5c9,make dense-detail
dense,first layout partial sign-off (slack electrical clocks),73.33,0,9.06,0 (4 M6 edges at reduced capacity),0,,cf2d5c9,make dense-try
dense,first layout sign-off (record had no row yet),73.33,0,9.06,0 (4 M6 edges at reduced capacity),0,42008.8,6709cba,make dense-signoff
dense,second layout sign-off with --record (compact hold fix),62.51,0,7.12,0 (4 M6 edges at reduced capacity),0,41184.2,1d0af95,make dense-signoff SIGNOFF_FLAGS=--record
release_1_4,release run of the base,53.13,0,8.91,0,0,38992,9cc34e2,make signoff SIGNOFF_FLAGS=--release
release_1_4,release run of the base with the metal-only fix,53.13,0,8.91,0,0,38992,9cc34e2,make signoff SIGNOFF_FLAGS=--release
release_1_4,release run of the 800 MHz round on the fixed base,26.51,0,8.91,0,0,38992,9cc34e2,make signoff SIGNOFF_FLAGS=--release
release_1_4,release run of the 900 MHz grade,53.32,0,9.52,0,0,39021,9cc34e2,make signoff SIGNOFF_FLAGS=--release
release_1_4,release run of the compact derivative (hold fix),32.08,0,11.00,0,0,38978.1,9cc34e2,make signoff SIGNOFF_FLAGS=--release
release_1_4,release run of the dense derivative,62.51,0,7.12,0 (4 M6 edges at reduced capacity),0,41184.2,9cc34e2,make signoff SIGNOFF_FLAGS=--release
grade_1000,900 MHz grade of release 1.4 timed at 1.0 ns (routed; tree and own extraction),-64.66,-6630.15,not run,0,0,,2e068cc (work tree),make g1000-groups G1000_STAGE=final on the 900 MHz grade's database
grade_1000,trial synthesis at 1.0 ns (own estimate),5,,not run,,,36078.1,0e281ad,make g1000-synth
grade_1000,trial global placement,-312.96,-1378.91,not run,,not routed,,0e281ad,make g1000-groups G1000_STAGE=place
grade_1000,trial detailed placement,40.22,0,not run,,not routed,,0e281ad,make g1000-groups G1000_STAGE=detail
grade_1000,trial routed (own extraction),17.92,0,9.66,2 (one M5 edge),0,,0e281ad,make g1000-finish
grade_1000,trial partial sign-off (slack electrical clocks),19.40,0,9.38,2 (one M5 edge),0,,0e281ad,make g1000-try
grade_1000,second layout routed (port-register leaves fed from higher up; dropped),22.91,0,3.20,,0,,7b0e1a4,make g1000-finish
grade_1000,third layout routed (memory clock buffers on their leaves),22.29,0,6.67,0,0,,e2dfa55,make g1000-finish
grade_1000,third layout partial sign-off (slack electrical clocks),31.94,0,9.15,0,0,,e2dfa55,make g1000-try
grade_1000,first whole sign-off (bench watchdog in the reset sweep; stopped),,,,0,,,e2dfa55 (work tree),signoff run signoff/omu_1000.toml --record
grade_1000,sign-off with --record (third layout),31.94,0,9.15,0,0,,2f09c40 (work tree),signoff run signoff/omu_1000.toml --record
release_1_5,release run of the base (three lanes),53.1,0,8.9,0,0,,953eafa,make signoff SIGNOFF_FLAGS=--release
release_1_5,release run of the fixed base (rerun after its routing check was killed),53.1,0,8.9,0,0,,953eafa,make fix-signoff SIGNOFF_FLAGS="--release -j 7"
release_1_5,release run of the 900 MHz grade (rerun after its sign-off was killed),53.3,0,9.5,0,0,,953eafa,make signoff-lane-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
release_1_5,release run of the compact derivative,32.1,0,11.0,0,0,,953eafa,make signoff SIGNOFF_FLAGS=--release
release_1_5,release run of the dense derivative,62.5,0,7.1,0 (4 M6 edges at reduced capacity),0,,953eafa,make signoff SIGNOFF_FLAGS=--release
release_1_5,release run of the 1 GHz grade (second lane again),31.9,0,9.2,0,0,,953eafa,make signoff-lane-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=4
metal_fix_frozen,fixed base (metal-only fix) with the frozen check by name,53.1,0,8.9,0,0,,cf1748b,make fix-signoff SIGNOFF_FLAGS="-j 7"
bounds_wrap,first layout of the fixed base (spare cell stage stopped),not run,not run,not run,not routed,not routed,,5ff7f0e (work tree),make fix-finish
bounds_wrap,record run of the fixed base (gate-level runs failed on the bench's uncleared info word),,,,,,,5ff7f0e,make fix-signoff SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the fixed base,60.7,0,7.5,0,0,,55ddd20,make fix-signoff SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the 800 MHz round,26.5,0,7.5,0,0,,55ddd20,make eco-signoff SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the 900 MHz grade,46.9,0,4.4,0 (1 edge at reduced capacity),0,,55ddd20,make signoff-900 SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the 1 GHz grade,49.6,0,8.2,0 (3 edges at reduced capacity),0,,55ddd20,make signoff-1000 SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the compact derivative (failed clocks: port skew 63.4 ps),,,,0,0,,55ddd20,make signoff-compact SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,own checks of the dense derivative (chain trace stopped; sign-off not run),,,,,,,55ddd20,make signoff-dense SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the compact derivative,30.5,0,11.0,0,0,,d15276e,make signoff-compact SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,record run of the dense derivative (failed design: 13 bench runs),42.2,0,10.4,0 (4 edges at reduced capacity),0,,d15276e,make signoff-dense SIGNOFF_FLAGS="--record -j 7"
bounds_wrap,release run of the fixed base,60.7,0,7.5,0,0,,ea9bb36,make fix-signoff SIGNOFF_FLAGS="--release -j 7"
bounds_wrap,release run of the 800 MHz round,26.5,0,7.5,0,0,,ea9bb36,make eco-signoff SIGNOFF_FLAGS="--release -j 7"
bounds_wrap,release run of the compact derivative,30.5,0,11.0,0,0,,ea9bb36,make signoff-compact SIGNOFF_FLAGS="--release -j 7"
bounds_wrap,release run of the 900 MHz grade,46.9,0,4.4,0 (1 edge at reduced capacity),0,,ea9bb36,make signoff-900 SIGNOFF_FLAGS="--release -j 7"
bounds_wrap,release run of the 1 GHz grade,49.6,0,8.2,0 (3 edges at reduced capacity),0,,ea9bb36,make signoff-1000 SIGNOFF_FLAGS="--release -j 7"
bounds_wrap,release run of the dense derivative,42.2,0,10.4,0 (4 edges at reduced capacity),0,,ea9bb36,make signoff-dense SIGNOFF_FLAGS="--release -j 7"
