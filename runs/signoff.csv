name,figure,value
mantis_chip,bench_bist_cycles,10248
mantis_chip,bench_block_cycles,37536
mantis_chip,bench_early_header_cycles,5077
mantis_chip,bench_march_header_cycles,5021
mantis_chip,bench_scan_header_cycles,4977
mantis_chip,cell_area_um2,2.11541e+06
mantis_chip,core_area_um2,8.47334e+06
mantis_chip,die_area_um2,1.33371e+07
mantis_chip,excepted_endpoints,64164
mantis_chip,exceptions,23
mantis_chip,hold_slack_ns,0.160512
mantis_chip,max_delays_ns,34.523
mantis_chip,period_ns,9.523
mantis_chip,power_mw,48.6929
mantis_chip,setup_slack_ns,0.535384
mantis_chip,synth_cells,100300
mantis_chip,timed_endpoints,214031
mantis_chip,wire_length_um,9.17231e+06
