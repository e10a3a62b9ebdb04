run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,record
001,ra_lane,synthesis RECORDS=3,,,,,,4750,,001_trial_synthesis.rst
001,ra_lane,synthesis RECORDS=2,,,,,,3790,,001_trial_synthesis.rst
001,lewes_ra,synthesis,,,,,,17950,,001_trial_synthesis.rst
002,ra_lane,global placement,1.040,0.000,,,,,,002_trial_placement.rst
002,ra_lane,detailed placement,1.268,0.000,,,,6851,638930,002_trial_placement.rst
002,lewes_ra,global placement,0.263,0.000,,,,,,002_trial_placement.rst
002,lewes_ra,detailed placement,1.028,0.000,,,,25233,4925000,002_trial_placement.rst
003,ra_lane,sign-off (routed; slow corner setup / fast hold),0.138,0.000,0.106,0,0,8015,646478,003_first_full_pass.rst
003,lewes_ra,sign-off (routed; slow corner setup / fast hold),0.504,0.000,0.070,0,0,27027,4898292,003_first_full_pass.rst
003,flat,flat timing of the top with four lanes,0.039,0.000,0.032,,,59087,4898292,003_first_full_pass.rst
004,both,own checks on bad inputs,,,,,,,,004_own_checks_bad_inputs.rst
005,ra_lane,sign-off (routed; slow corner setup / fast hold),0.726,0.000,0.103,0,0,7795,,005_global_route_overflow.rst
005,lewes_ra,global route and partial sign-off (routed),0.808,0.000,0.070,0,0,26123,,005_global_route_overflow.rst
006,both,extra DRC rules on the top and strict antenna deck on both levels,,,,,0,,,006_extra_drc_decks.rst
007,ra_lane,release sign-off (routed; slow corner setup / fast hold),0.726,0.000,0.103,0,0,7845,646478,007_release_1.0.rst
007,lewes_ra,release sign-off (routed; slow corner setup / fast hold),0.808,0.000,0.070,0,0,26943,4898292,007_release_1.0.rst
007,flat,flat timing of the top with four lanes (kit library),0.634,0.000,0.067,,,58323,4898292,007_release_1.0.rst
008,lewes_ra_eco,trial sign-off of the ECO on a working build (routed; slow corner setup / fast hold),0.473,0.000,0.070,0,0,27061,4898292,008_release_1.1_eco.rst
009,ra_lane,release sign-off (routed; slow corner setup / fast hold),0.726,0.000,0.103,0,0,7845,646478,009_release_1.1.rst
009,lewes_ra,release sign-off of release 1.0's top (routed; slow corner setup / fast hold),0.808,0.000,0.070,0,0,26943,4898292,009_release_1.1.rst
009,lewes_ra_eco,release sign-off of release 1.1's top (routed; slow corner setup / fast hold),0.473,0.000,0.070,0,0,27061,4898292,009_release_1.1.rst
009,flat,flat timing of release 1.1's top with four lanes (kit library),0.232,0.000,0.067,,,58441,4898292,009_release_1.1.rst
010,ra_lane_150,slack at sign-off only (first build; nominal parasitics in the last repair),0.037,0.000,0.113,0,,,,010_grade_150_first_builds.rst
010,ra_lane_150,slack at sign-off only (scaled parasitics in the last repair),0.253,0.000,0.113,0,,,,010_grade_150_first_builds.rst
010,lewes_ra_150,slack at sign-off only (first build),0.165,0.000,0.072,0,,,,010_grade_150_first_builds.rst
011,ra_lane_150,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.182,0.000,0.095,0,0,8178,646478,011_grade_150_signoff.rst
011,lewes_ra_150,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.295,0.000,0.071,0,0,27664,4898292,011_grade_150_signoff.rst
011,flat,flat timing of the grade's top with four lanes (kit library),0.057,0.000,0.068,,,60376,4898292,011_grade_150_signoff.rst
012,ra_lane_150,release sign-off of release 1.2's lane (routed; slow corner setup / fast hold),0.182,0.000,0.095,0,0,8178,646478,012_release_1.2.rst
012,lewes_ra_150,release sign-off of release 1.2's top (routed; slow corner setup / fast hold),0.295,0.000,0.071,0,0,27664,4898292,012_release_1.2.rst
013,lewes_ra_150_eco,recorded sign-off of release 1.3's metal-only ECO on a working build (routed; slow corner setup / fast hold),0.295,0.000,0.071,0,0,27664,4898292,013_release_1.3_eco.rst
013,flat,flat timing of release 1.3's top with four lanes (kit library),0.057,0.000,0.068,,,60376,4898292,013_release_1.3_eco.rst
014,lewes_ra_150_eco,release sign-off of release 1.3's top (routed; slow corner setup / fast hold),0.295,0.000,0.071,0,0,27664,4898292,014_release_1.3.rst
014,flat,flat timing of release 1.3's top with four lanes (kit library),0.057,0.000,0.068,,,60376,4898292,014_release_1.3.rst
015,ra_lane_150b,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.181,0.000,0.074,0,0,8359,646478,015_release_1.4.rst
015,lewes_ra_150b,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.326,0.000,0.069,0,0,28075,4898292,015_release_1.4.rst
015,flat,flat timing of release 1.4's top with four lanes (kit library),0.097,0.000,0.066,,,61511,4898292,015_release_1.4.rst
016,ra_lane_150b,release sign-off of release 1.4's lane (routed; slow corner setup / fast hold),0.181,0.000,0.074,0,0,8359,646478,016_release_1.4.rst
016,lewes_ra_150b,release sign-off of release 1.4's top (routed; slow corner setup / fast hold),0.326,0.000,0.069,0,0,28075,4898292,016_release_1.4.rst
016,flat,flat timing of release 1.4's top with four lanes (kit library),0.097,0.000,0.066,,,61511,4898292,016_release_1.4.rst
017,ra_lane_150b2,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.429,0.000,0.061,0,0,8697,668234,017_release_1.5.rst
017,lewes_ra_150b2,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.356,0.000,0.073,0,0,28097,4898292,017_release_1.5.rst
017,flat,flat timing of release 1.5's top with four lanes (kit library),0.296,0.000,0.072,,,62885,4898292,017_release_1.5.rst
017,ra_lane_150b2,placement draw of seed 2 (routed; sign-off timing alone),0.424,0.000,0.068,0,0,8573,668234,017_release_1.5.rst
017,ra_lane_150b2,placement draw of seed 3 (routed; sign-off timing alone),0.347,0.000,0.098,0,0,8568,668234,017_release_1.5.rst
018,ra_lane_150b2,release sign-off of release 1.5's lane (routed; slow corner setup / fast hold),0.429,0.000,0.061,0,0,8697,668234,018_release_1.5.rst
018,lewes_ra_150b2,release sign-off of release 1.5's top (routed; slow corner setup / fast hold),0.356,0.000,0.073,0,0,28097,4898292,018_release_1.5.rst
018,flat,flat timing of release 1.5's top with four lanes (kit library),0.296,0.000,0.072,,,62885,4898292,018_release_1.5.rst
019,lewes_ra_150q,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.384,0.000,0.072,0,0,29285,4245696,019_release_1.6.rst
019,flat,flat timing of the derivative's top with four lanes two of them turned (kit library),0.339,0.000,0.072,,,64073,4245696,019_release_1.6.rst
020,ra_lane_150b2,release sign-off of release 1.5's lane for derivative Q (routed; slow corner setup / fast hold),0.429,0.000,0.061,0,0,8697,668234,020_release_1.6.rst
020,lewes_ra_150q,release sign-off of derivative Q's top (routed; slow corner setup / fast hold),0.384,0.000,0.072,0,0,29285,4245696,020_release_1.6.rst
020,flat,flat timing of derivative Q's top with four lanes two of them turned (kit library),0.339,0.000,0.072,,,64073,4245696,020_release_1.6.rst
021,ra_lane_150r2,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.549,0.000,0.073,0,0,6604,475534,021_release_1.7.rst
021,lewes_ra_150r2,recorded sign-off on a working build (routed; slow corner setup / fast hold),0.283,0.000,0.067,0,0,28875,3446946,021_release_1.7.rst
021,flat,flat timing of derivative R2's top with four lanes (kit library),0.239,0.000,0.066,,,55291,3446946,021_release_1.7.rst
022,ra_lane_150r2,release sign-off of derivative R2's lane (routed; slow corner setup / fast hold),0.549,0.000,0.073,0,0,6604,475534,022_release_1.7.rst
022,lewes_ra_150r2,release sign-off of derivative R2's top (routed; slow corner setup / fast hold),0.283,0.000,0.067,0,0,28875,3446946,022_release_1.7.rst
023,flat,flat timing of release 1.4's top with four lanes (kit library; skew 0.415 ns against 0.60 ns),0.097,0.000,0.066,,,,,023_own_check_bands.rst
023,flat,flat timing of release 1.5's top with four lanes (kit library; setup limit +0.10 ns; skew 0.336 ns against 0.60 ns),0.296,0.000,0.072,,,,,023_own_check_bands.rst
023,flat,flat timing of derivative Q's top with four lanes (kit library; limits +0.10 and +0.05 ns; skew 0.411 ns against 0.60 ns),0.339,0.000,0.072,,,,,023_own_check_bands.rst
023,flat,flat timing of derivative R2's top with four lanes (kit library; limits +0.10 and +0.05 ns; skew 0.358 ns against 0.60 ns),0.239,0.000,0.066,,,,,023_own_check_bands.rst
