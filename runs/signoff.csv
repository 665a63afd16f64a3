name,figure,value
shimmy_csi,bench_lanes,3
shimmy_csi,bench_report_cycles_per_instance,48688
shimmy_csi,cell_area_um2,19971.3
shimmy_csi,core_area_um2,88468.2
shimmy_csi,die_area_um2,91110.8
shimmy_csi,excepted_endpoints,404
shimmy_csi,exceptions,12
shimmy_csi,hold_slack_ns,0.005108
shimmy_csi,max_delays_ns,1
shimmy_csi,period_ns,1
shimmy_csi,power_mw,196.288
shimmy_csi,report_cycles_per_instance_4_lanes,36516
shimmy_csi,setup_slack_ns,0.000143
shimmy_csi,synth_cells,110827
shimmy_csi,timed_endpoints,55499
shimmy_csi,wire_length_um,1.41717e+06
