name,figure,value
mantis_chip,bench_bist_cycles,10248
mantis_chip,bench_block_cycles,38820
mantis_chip,cell_area_um2,1.8959e+06
mantis_chip,core_area_um2,8.47334e+06
mantis_chip,die_area_um2,1.33371e+07
mantis_chip,excepted_endpoints,54736
mantis_chip,exceptions,23
mantis_chip,hold_slack_ns,0.152439
mantis_chip,max_delays_ns,34.523
mantis_chip,period_ns,9.523
mantis_chip,power_mw,45.3987
mantis_chip,setup_slack_ns,0.076316
mantis_chip,synth_cells,91807
mantis_chip,timed_endpoints,183145
mantis_chip,wire_length_um,8.80016e+06
