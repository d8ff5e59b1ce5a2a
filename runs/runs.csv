run,commit,stage_reached,ck_a_wns_ps,ck_a_tns_ps,hold_wns_ps,placement_overflow,drc_count,cell_area_um2,placed_cells
first_placement,,placed,3.8,0.0,-2.7,0.0998,,13348.3,79741
power_grid_via_stacks,,power grid (failed),,,,,,,
scan_si_tie,,placed,-5.0,-10.9,-2.4,0.0986,,14295.6,101172
synthesis_clock_legs_before,,placed,0.4,0.0,-2.8,0.0994,,13393.0,81523
synthesis_clock_legs_after,,placed,20.3,0.0,-2.7,0.0991,,13403.3,81586
clock_gating_off,72300ff,placed,39.9,0.0,0.4,0.0985,,13838.9,79008
clock_gating_on,72300ff,placed,111.2,0.0,-2.7,0.0995,,11142.8,49769
exch_depth_16,72300ff,placed,97.7,0.0,-2.7,0.0983,,10872.8,48837
exch_depth_48,72300ff,placed,68.7,0.0,-2.7,0.0990,,11394.8,50841
placed_equivalence,72300ff,placed and proved,111.2,0.0,-2.7,0.0995,,11142.8,49769
rtl_fixes,115fbdd,placed and proved,130.1,0.0,-2.7,0.0985,,11197.0,49938
exch_depth_16_rtl_fixes,115fbdd,placed,67.4,0.0,1.4,0.0994,,10975.7,48985
exch_depth_48_rtl_fixes,115fbdd,placed,124.8,0.0,-2.7,0.0984,,11459.0,51081
first_signoff,5d2eb23,routed (GDS),88.9,0.0,7.8,,0,11653.3,54831
layout_closure_start,beb1b75,routed (GDS),60.9,0.0,10.1,,0,,
layout_closure_exp3,7a3f6d5,routed (GDS),133.5,0.0,11.1,,0,,
layout_closure_exp6,7a3f6d5,routed (GDS),128.8,0.0,11.4,,0,12185.9,56687
final_signoff,7a3f6d5,routed (GDS) and signed off,128.8,0.0,11.0,0.0987,0,12185.9,56687
insertion_margin,7a3f6d5,clock tree (trial),,,,,,,
drc_coverage,7a3f6d5,routed (GDS) DRC seeds 1 to 9,,,,,0,,
mutant_tests,7a3f6d5,bench and mutants,,,,,,,
clock_switch_netlist,7a3f6d5,final netlist simulation,,,,,,,
handoff_views,7a3f6d5,hand-off views and their check,129.6,0.0,11.4,,,,
release_1_0,7a3f6d5,routed (GDS) and signed off for release,128.8,0.0,11.0,0.0987,0,12185.9,56687
gate_level_time,7a3f6d5,routed (GDS) and signed off after the gate-level split,128.8,0.0,11.0,0.0987,0,12185.9,56687
release_1_1,94b745b,ECO on the 1.0 layout; routed (GDS) and signed off for release,104.6,0.0,9.5,,0,12203.4,56850
release_1_2,26f7644,ECO on the 1.1 layout; routed (GDS) and signed off for release,71.7,0.0,9.5,,0,12244.3,57210
release_1_2_1,04a9ad1,bench change on the 1.2 layout; routed (GDS) and signed off for release,71.7,0.0,9.5,,0,12244.3,57210
release_2_0,672f277,new full layout; routed (GDS) and sign-off PASS,94.8,0.0,6.9,,0,12012.0,58792
release_2_0_1,c1d58bd,hand-off SDC by corner on the 2.0 layout; routed (GDS) and sign-off PASS,94.8,0.0,6.9,,0,12012.0,58792
clock_structures_2_0,641f389,tree stage of four core tree structures on the 2.0 placement (estimated wires; no slack taken),,,,,,,
release_2_1,dd06a57,new full layout from the 2.1 RTL; routed (GDS) and sign-off PASS,107.1,0.0,1.6,,0,12103.3,59801
