name,figure,value
chimaera_ecc,bench_cycles_per_codeword,583
chimaera_ecc,bench_lanes,64
chimaera_ecc,capture_against_func_arrival_slow_ns,0
chimaera_ecc,cell_area_um2,1.10997e+06
chimaera_ecc,codeword_interval_128_lanes,291.5
chimaera_ecc,core_area_um2,3.51515e+06
chimaera_ecc,core_aspect_ratio,1.56091
chimaera_ecc,die_area_um2,3.59752e+06
chimaera_ecc,excepted_endpoints,9294
chimaera_ecc,exceptions,21
chimaera_ecc,hold_slack_ns,0.029413
chimaera_ecc,max_delays_ns,7
chimaera_ecc,period_ns,7
chimaera_ecc,power_mw,92.0064
chimaera_ecc,setup_slack_ns,0.152494
chimaera_ecc,synth_cells,107513
chimaera_ecc,timed_endpoints,67954
chimaera_ecc,wire_length_um,6.02741e+06
chimaera_ecc_clear,bench_cycles_per_codeword,583
chimaera_ecc_clear,bench_lanes,64
chimaera_ecc_clear,cell_area_um2,1.17914e+06
chimaera_ecc_clear,codeword_interval_128_lanes,291.5
chimaera_ecc_clear,core_area_um2,3.51515e+06
chimaera_ecc_clear,core_aspect_ratio,1.56091
chimaera_ecc_clear,die_area_um2,3.59752e+06
chimaera_ecc_clear,excepted_endpoints,9284
chimaera_ecc_clear,exceptions,22
chimaera_ecc_clear,hold_slack_ns,0.019815
chimaera_ecc_clear,max_delays_ns,7
chimaera_ecc_clear,period_ns,7
chimaera_ecc_clear,power_mw,126.956
chimaera_ecc_clear,setup_slack_ns,0.043269
chimaera_ecc_clear,synth_cells,107092
chimaera_ecc_clear,timed_endpoints,67948
chimaera_ecc_clear,wire_length_um,6.1214e+06
