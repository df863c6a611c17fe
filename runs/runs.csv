run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_serial_crc,detailed placement,-1767.2,-56731.3,,,,9484
place_matrix_crc,detailed placement,-154.4,-914.3,,,,9948
place_band_free,detailed placement,8.3,0.0,,,,9967
cts_first_tree,clock tree,-40.4,-675.0,-21.3,,,
cts_branches_balanced,clock tree,3.0,0.0,-4.4,,,11370
cts_post_test_controls,clock tree,1.6,0.0,7.3,,,11525
grt_unbuffered_enable,global route,,,,,,11370
grt_incremental_hold,global route,-76.5,-3549.5,-56.8,0,,11525
grt_setup_only,global route,0.5,0.0,-56.8,0,,11525
grt_balanced_trial,global route,-6.3,-23.7,10.0,0,,11525
route_trial_density62,detailed route (2 iterations),,,,0,9326,11525
signoff_trial,sign-off on the trial layout,-116.6,-15417.6,-51.3,,9326,11450
clone_density50,global route (8 rip-up rounds),-336.9,-38006.5,-53.7,3484,,10355
clone_b1bb77b,final (extracted),-103.8,-9696.3,-25.2,11,4,11945
closure_first,final (extracted) and sign-off,4.1,0,-8.8,0,35529,11708
closure2_grt_attempt_a,global route (hold after balance; stopped in slew repair),-33.3,-118.7,-35.0,,,
closure2_grt_attempt_b,global route (second hold pass and slew repair on placement estimates),-77.2,-1189.0,-5.5,0,,
closure2_grt_repair,repair on the global routes (attempt C),28.3,0,4.0,,,
closure_second,final (extracted) and sign-off,28.3,0,-0.3,0,0,12176
release_1.0,make signoff and signoff --release at d2440ba (layout reused from closure_second),28.3,0,-0.3,0,0,12176
routed_buffers_a,routed buffers; detailed route retried in the same session (982 markers left; not used),,,,,982,
routed_buffers_b,routed buffers; detailed route in sessions of its own; hand-run swaps and final stage,28.0,0,4.2,0,0,
closure_third,final (extracted) and sign-off at 05b0774 (stages from the routed buffers on built at be3e723),28.0,0,4.2,0,0,12182
release_1.1,make signoff and signoff --release at dc5fa57 (layout reused from closure_third),28.0,0,4.2,0,0,12182
closure_fourth_trial_1,routed buffers with the straight root net at 4004248; hold selection under 1 ps (stopped in sign-off),32.8,0,-4.8,0,0,
closure_fourth_trial_2,hold selection under 10 ps and a second split at 473a8d0 (stopped in the views; 2 slew pins),33.2,0,5.1,0,0,
closure_fourth,final (extracted) and sign-off at 33037d2 (stages from the routed buffers on),33.3,0,4.9,0,0,12191
closure_fifth_wide_rule_all,global route with the wide clock rule on all 361 nets above the leaves (stopped by hand; first route not ended after 40 min),,,,,,
closure_fifth_hold_20,global route at 89c60f0 with 20 ps of hold margin on placement estimates (stopped on RSZ-0060 after 7863 buffers),-146.1,-22762.0,-40.3,,,
closure_fifth_grt,global-route repair at 31a5dd3 (clock rows and wide rule on 54 nets; 18 ps hold on the routes),29.3,0.0,11.2,0,,
closure_fifth_route,detailed route in one session (12 threads) at 31a5dd3; extracted before the routed repair,6.1,0.0,-4.9,0,0,
closure_fifth_rerouted,routed buffers and their detailed route in one session at 31a5dd3 (17 hold endpoints; 7 markers left),,,,,7,
closure_fifth_rerouted_check,sign-off routing check of the routed-buffer database at 31a5dd3 (51 M6 spacing and 1 M2 spacing; 2 M6 minimum area; 1 open),,,,,54,
closure_fifth_marker_rounds,routed-buffer route at b9258c7 with the marker nets routed again in the session (6 threads; 7 markers, then 8 held from the 4th to the 18th round of the second route; stopped by hand),,,,,8,
closure_sixth_grt,global-route repair at 2f107b9 (spaced rule on 53 nets; 18 ps hold on the routes),27.5,0.0,-3.3,0,,
closure_sixth_route,detailed route in one session (8 threads) at 2f107b9; extracted before the routed repair,26.3,0.0,-3.5,0,3,
closure_sixth_rerouted,routed buffers and their detailed route in one session at 2f107b9 (3 hold endpoints; 35 buffers),,,,,3,
closure_sixth_cleared_m2,marker stage at 4832294 (M2 strip along the SRAM edge),,,,,4,
closure_sixth_cleared,marker stage at 347a0c9 (M2 and M3 strips),,,,,0,
closure_sixth_final,threshold swaps and final stage at 347a0c9 (port registers -23.2 to +56.7 ps at SS),27.0,0.0,5.2,,0,
release_1_3_grt,global-route repair at 357583a (spaced rule on 69 nets; 30 hold buffers),1.2,0.0,9.7,0,,
release_1_3_route,detailed route in one session (8 threads) at 357583a; extracted before the routed repair,25.1,0.0,1.1,0,0,
release_1_3_rerouted,routed buffers and their detailed route in one session at 357583a (1 hold endpoint and 31 slew nets; 32 buffers),,,,,0,
release_1_3_final,threshold swaps and final stage at 357583a (port registers -23.6 to +23.8 ps at SS),25.2,0.0,6.9,,0,
