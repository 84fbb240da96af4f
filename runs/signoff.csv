name,figure,value
mantis_chip,bench_bist_cycles,10248
mantis_chip,bench_block_cycles,38820
mantis_chip,cell_area_um2,1.88927e+06
mantis_chip,core_area_um2,8.47334e+06
mantis_chip,die_area_um2,1.33371e+07
mantis_chip,excepted_endpoints,54724
mantis_chip,exceptions,23
mantis_chip,hold_slack_ns,0.161671
mantis_chip,max_delays_ns,34.523
mantis_chip,period_ns,9.523
mantis_chip,power_mw,45.3427
mantis_chip,setup_slack_ns,0.249016
mantis_chip,synth_cells,91850
mantis_chip,timed_endpoints,183106
mantis_chip,wire_length_um,8.72085e+06
