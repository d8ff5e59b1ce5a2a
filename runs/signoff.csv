name,figure,value
beryl_fcx,bench_both_rx_words_per_kcycle,785
beryl_fcx,bench_both_tx_words_per_kcycle,785
beryl_fcx,bench_port1_tx_words_per_kcycle_flowing,394
beryl_fcx,bench_port1_tx_words_per_kcycle_port0_stalled,394
beryl_fcx,bench_rx_words_per_kcycle,788
beryl_fcx,bench_tx_words_per_kcycle,783
beryl_fcx,cell_area_um2,12103.3
beryl_fcx,core_area_um2,28261.3
beryl_fcx,die_area_um2,28261.3
beryl_fcx,excepted_endpoints,6672
beryl_fcx,exceptions,22
beryl_fcx,hold_slack_ns,0.001573
beryl_fcx,max_delays_ns,0.941
beryl_fcx,period_ns,0.941
beryl_fcx,power_mw,61.7634
beryl_fcx,setup_slack_ns,0.107111
beryl_fcx,synth_cells,45916
beryl_fcx,timed_endpoints,138282
beryl_fcx,wire_length_um,381414
beryl_fcx_eco1,bench_both_rx_words_per_kcycle,785
beryl_fcx_eco1,bench_both_tx_words_per_kcycle,785
beryl_fcx_eco1,bench_port1_tx_words_per_kcycle_flowing,394
beryl_fcx_eco1,bench_port1_tx_words_per_kcycle_port0_stalled,394
beryl_fcx_eco1,bench_rx_words_per_kcycle,788
beryl_fcx_eco1,bench_tx_words_per_kcycle,783
beryl_fcx_eco1,cell_area_um2,12203.4
beryl_fcx_eco1,core_area_um2,28261.3
beryl_fcx_eco1,die_area_um2,28261.3
beryl_fcx_eco1,excepted_endpoints,6672
beryl_fcx_eco1,exceptions,22
beryl_fcx_eco1,hold_slack_ns,0.009533
beryl_fcx_eco1,max_delays_ns,0.941
beryl_fcx_eco1,period_ns,0.941
beryl_fcx_eco1,power_mw,63.6156
beryl_fcx_eco1,setup_slack_ns,0.108862
beryl_fcx_eco1,synth_cells,45924
beryl_fcx_eco1,timed_endpoints,138198
beryl_fcx_eco1,wire_length_um,390069
beryl_fcx_eco2,bench_both_rx_words_per_kcycle,785
beryl_fcx_eco2,bench_both_tx_words_per_kcycle,785
beryl_fcx_eco2,bench_port1_tx_words_per_kcycle_flowing,394
beryl_fcx_eco2,bench_port1_tx_words_per_kcycle_port0_stalled,394
beryl_fcx_eco2,bench_rx_words_per_kcycle,788
beryl_fcx_eco2,bench_tx_words_per_kcycle,783
beryl_fcx_eco2,cell_area_um2,12244.3
beryl_fcx_eco2,core_area_um2,28261.3
beryl_fcx_eco2,die_area_um2,28261.3
beryl_fcx_eco2,excepted_endpoints,6672
beryl_fcx_eco2,exceptions,22
beryl_fcx_eco2,hold_slack_ns,0.009533
beryl_fcx_eco2,max_delays_ns,0.941
beryl_fcx_eco2,period_ns,0.941
beryl_fcx_eco2,power_mw,63.6419
beryl_fcx_eco2,setup_slack_ns,0.071681
beryl_fcx_eco2,synth_cells,46014
beryl_fcx_eco2,timed_endpoints,138228
beryl_fcx_eco2,wire_length_um,396172
