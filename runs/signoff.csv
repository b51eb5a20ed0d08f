name,figure,value
cdm_demod,bench_bist_cycles,2575
cdm_demod,cell_area_um2,486168
cdm_demod,core_area_um2,1.08167e+06
cdm_demod,die_area_um2,1.15722e+06
cdm_demod,excepted_endpoints,0
cdm_demod,exceptions,4
cdm_demod,hold_slack_ns,0.017589
cdm_demod,period_ns,7.3
cdm_demod,power_mw,34.2378
cdm_demod,setup_slack_ns,0.401333
cdm_demod,synth_cells,32143
cdm_demod,timed_endpoints,28324
cdm_demod,wire_length_um,1.10561e+06
cdm_demod-deskew,bench_bist_cycles,2575
cdm_demod-deskew,cell_area_um2,492798
cdm_demod-deskew,core_area_um2,1.08167e+06
cdm_demod-deskew,die_area_um2,1.15722e+06
cdm_demod-deskew,excepted_endpoints,0
cdm_demod-deskew,exceptions,4
cdm_demod-deskew,hold_slack_ns,0.016536
cdm_demod-deskew,period_ns,7.3
cdm_demod-deskew,power_mw,35.3355
cdm_demod-deskew,setup_slack_ns,0.18602
cdm_demod-deskew,synth_cells,32305
cdm_demod-deskew,timed_endpoints,28330
cdm_demod-deskew,wire_length_um,1.18086e+06
cdm_top,bench_bist_cycles,2586
cdm_top,bench_clocks_per_byte,8
cdm_top,cell_area_um2,433429
cdm_top,core_area_um2,6.88494e+06
cdm_top,die_area_um2,6.98719e+06
cdm_top,excepted_endpoints,16
cdm_top,exceptions,10
cdm_top,hold_slack_ns,0.04235
cdm_top,max_delays_ns,7.3
cdm_top,period_ns,7.3
cdm_top,power_mw,192.037
cdm_top,setup_slack_ns,0.207536
cdm_top,synth_cells,15809
cdm_top,timed_endpoints,29245
cdm_top,wire_length_um,1.86535e+06
cdm_top-deskew,bench_bist_cycles,2586
cdm_top-deskew,bench_clocks_per_byte,8
cdm_top-deskew,cell_area_um2,444283
cdm_top-deskew,core_area_um2,6.88494e+06
cdm_top-deskew,die_area_um2,6.98719e+06
cdm_top-deskew,excepted_endpoints,12
cdm_top-deskew,exceptions,10
cdm_top-deskew,hold_slack_ns,0.002956
cdm_top-deskew,max_delays_ns,7.3
cdm_top-deskew,period_ns,7.3
cdm_top-deskew,power_mw,196.935
cdm_top-deskew,setup_slack_ns,0.054568
cdm_top-deskew,synth_cells,15819
cdm_top-deskew,timed_endpoints,29183
cdm_top-deskew,wire_length_um,1.99927e+06
