run,record,window_depth,stage,cells,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc
synth-depth2,first_synthesis.rst,2,synthesis,71073,11876,-,-,-,-,-,-
synth-depth3,first_synthesis.rst,3,synthesis,85183,13599,-,-,-,-,-,-
wd2,first_placement.rst,2,placement,69273,-,53.7,37.7,0,-,-,-
wd2fast,first_placement.rst,2,placement,72715,-,-,-489.2,-514700,-,-,-
wd2,trial_clock_tree.rst,2,clock tree,71548,-,-,-,-,-,-,-
wd2ctsb,trial_clock_tree.rst,2,clock tree,71527,-,-,-,-,-,-,-
scan1,scan_stitching.rst,2,placement,69283,-,53.7,30.8,0,-,-,-
cts4,clock_tree_split_gates.rst,2,clock tree,71459,10825,-,2.5,0,-18.9,-,-
r1,first_full_pass_r1.rst,2,global route,72303,-,-,-316.7,-220887,-,0,-
p2,placement_p2.rst,2,placement,70154,-,54,-45.9,-564,-,-,-
f1a,scan_enable_tree.rst,2,global placement (stopped),-,-,-,-,-,-,-,-
f1,full_pass_f1.rst,2,sign-off (routed),76136,11262,57.2,-23.7,-222.2,4.3,0,0
f1_eco,eco_f1.rst,2,sign-off (routed ECO),76136,11262,57.2,10.2,0,3.5,-,0
f1_eco_reroute,eco_reroute_f1.rst,2,ECO detailed routing (stopped),-,-,-,-,-,-,-,-
bs1,bank_slices_trial.rst,2,clock tree (failed DPL-0036),-,-,-,-,-,-,-,-
bs2,bank_slices_trial.rst,2,global placement (stopped),-,-,-,-,-,-,-,-
bs3c,bank_slices_trial.rst,2,placement,71078,-,54,-84.2,-1664.0,-,0,-
bs3,bank_slices_trial.rst,2,placement,71078,-,54,-70.0,-1558.7,-,0,-
bs4,bank_slices_trial.rst,2,placement (global route report timed out),-,-,-,-,-,-,-,-
p1,pick_loop_rtl.rst,2,global route (trial; RTL patch not applied),77435,11373,-,30.1,0,-,0,-
f2,full_pass_f3.rst,2,global route (lost in detailed routing with its machine),-,-,-,30.1,0,15.0,0,-
f3,full_pass_f3.rst,2,routed (flow extraction),78110,11418,57.8,21.1,0,4.5,0,0
f3_eco,full_pass_f3.rst,2,sign-off (routed ECO; no edit),78110,11418,57.8,21.1,0,4.8,0,0
f3_eco_skew,eco_f3.rst,2,ECO trial (clock Vt step; flow extraction),-,-,-,21.1,0,4.5,-,-
f3_eco_trial,eco_f3.rst,2,ECO trial (repair_timing crashed),-,-,-,-,-,-,-,-
f3_eco2,eco_f3.rst,2,sign-off FAIL (routed ECO with clock skew step: routing; drc; lvs),-,-,-,21.1,0,5.2,0,-
f4,clock_balance.rst,2,clock tree (trial; first tap rule),-,-,-,-,-,-,-,-
f4b,clock_balance.rst,2,clock tree (trial; committed clock balance),-,-,-,-,-,-,-,-
f5,port_buffers.rst,2,placement (trial; port buffers at their pins),74728,-,-,-37.4,-146.6,-,-,-
rel1,release_1.0.rst,2,routed (flow extraction; one corner at a time),77930,11416,57.8,24.4,0,7.5,0,0
rel1_eco,release_1.0.rst,2,sign-off (routed ECO; no edit; release 1.0),77930,11416,57.8,24.4,0,4.1,0,0
rel1_eco (1.0.1),release_1.0.1.rst,2,sign-off (clean rebuild of c1baed3; release 1.0.1; equal to rel1_eco),77930,11416,57.8,24.4,0,4.1,0,0
rel1_eco_route,eco_reroute_cause.rst,2,routed ECO (flow extraction; one corner at a time; no edit through the held-net routing step; SIGNOFF PASS),77930,11416,57.8,24.4,0,7.5,-,0
rel11,release_1.1.rst,2,sign-off (functional ECO on rel1_eco; release 1.1; SIGNOFF PASS record and release; repeated byte for byte by make signoff from a clean checkout of bead45b),78393,11462,-,24.5,0,4.4,-,0
rel12,release_1.2.rst,2,routed (flow extraction; one corner at a time; clean clone of e80cda9),-,-,55.1,4.7,0,3.8,0,0
rel12_eco,release_1.2.rst,2,sign-off (timing ECO of fbb7a3f: 13 SLVT swaps, 3 Vt twins for hold, one clock pin connected; SIGNOFF PASS record),-,11667,55.1,18.1,0,1.2,0,0
rel13,release_1.3.rst,2,routed (flow extraction; one corner at a time; outline 187.164 x 134.460 um; M7 straps at 10.8 um),-,-,54.0,13.2,0,4.9,0,0
rel13_eco,release_1.3.rst,2,sign-off (timing ECO of 4ac7e62: no swaps, one clock pin connected; SIGNOFF FAIL on ir: 3.70% VSS drop),-,11634,54.0,13.2,0,2.0,0,0
rel13b,release_1.3.rst,2,routed (flow extraction; one corner at a time; commit 8df0f0b: M7 straps at 5.4 um),-,-,54.0,4.0,0,5.7,0,0
rel13b_eco,release_1.3.rst,2,sign-off (timing ECO of 2fb900b: 15 SLVT swaps, fe_req_rst clock pin moved onto a leaf net; SIGNOFF PASS record and release),-,11626,54.0,22.1,0,3.3,0,0
