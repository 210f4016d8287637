name,figure,value
velourite_llx,bench_cycles,6611
velourite_llx,bench_link_rx_gbytes_per_s,64
velourite_llx,bench_link_tx_gbytes_per_s,64
velourite_llx,bench_rx_gbytes_per_s,71.04
velourite_llx,bench_tx_gbytes_per_s,71.04
velourite_llx,cell_area_um2,15934
velourite_llx,core_area_um2,58311.5
velourite_llx,die_area_um2,58838.8
velourite_llx,excepted_endpoints,794
velourite_llx,exceptions,24
velourite_llx,hold_slack_ns,0.007612
velourite_llx,max_delays_ns,0.8
velourite_llx,period_ns,0.9009
velourite_llx,power_mw,315.071
velourite_llx,setup_slack_ns,0.064151
velourite_llx,synth_cells,85321
velourite_llx,timed_endpoints,88826
velourite_llx,wire_length_um,924163
velourite_llx-lp,bench_cycles,6611
velourite_llx-lp,bench_link_rx_gbytes_per_s,64
velourite_llx-lp,bench_link_tx_gbytes_per_s,64
velourite_llx-lp,bench_rx_gbytes_per_s,71.04
velourite_llx-lp,bench_tx_gbytes_per_s,71.04
velourite_llx-lp,cell_area_um2,15972
velourite_llx-lp,core_area_um2,58311.5
velourite_llx-lp,die_area_um2,58838.8
velourite_llx-lp,excepted_endpoints,794
velourite_llx-lp,exceptions,24
velourite_llx-lp,hold_slack_ns,0.008692
velourite_llx-lp,max_delays_ns,0.8
velourite_llx-lp,period_ns,0.9009
velourite_llx-lp,power_mw,237.793
velourite_llx-lp,setup_slack_ns,0.057032
velourite_llx-lp,synth_cells,84585
velourite_llx-lp,timed_endpoints,88958
velourite_llx-lp,wire_length_um,919876
velourite_llx_1g25,bench_cycles,7460
velourite_llx_1g25,bench_link_rx_gbytes_per_s,64
velourite_llx_1g25,bench_link_tx_gbytes_per_s,64
velourite_llx_1g25,bench_rx_gbytes_per_s,80
velourite_llx_1g25,bench_tx_gbytes_per_s,80
velourite_llx_1g25,cell_area_um2,15854.4
velourite_llx_1g25,core_area_um2,58311.5
velourite_llx_1g25,die_area_um2,58838.8
velourite_llx_1g25,excepted_endpoints,794
velourite_llx_1g25,exceptions,24
velourite_llx_1g25,hold_slack_ns,0.009732
velourite_llx_1g25,max_delays_ns,0.7
velourite_llx_1g25,period_ns,0.8
velourite_llx_1g25,power_mw,243.356
velourite_llx_1g25,setup_slack_ns,0.036979
velourite_llx_1g25,synth_cells,84196
velourite_llx_1g25,timed_endpoints,88958
velourite_llx_1g25,wire_length_um,917161
