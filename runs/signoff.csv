name,figure,value
halftone_engine,bench_page_rate_mpix_s,119.63
halftone_engine,cell_area_um2,1.22031e+06
halftone_engine,core_area_um2,4.66537e+06
halftone_engine,die_area_um2,4.70237e+06
halftone_engine,excepted_endpoints,9156
halftone_engine,exceptions,11
halftone_engine,hold_slack_ns,0.080289
halftone_engine,max_delays_ns,28.333
halftone_engine,period_ns,8.333
halftone_engine,power_mw,65.8817
halftone_engine,setup_slack_ns,1.52367
halftone_engine,synth_cells,48671
halftone_engine,timed_endpoints,63250
halftone_engine,wire_length_um,3.83207e+06
halftone_engine_140,bench_page_rate_mpix_s,139.55
halftone_engine_140,cell_area_um2,1.22031e+06
halftone_engine_140,core_area_um2,4.66537e+06
halftone_engine_140,die_area_um2,4.70237e+06
halftone_engine_140,excepted_endpoints,9156
halftone_engine_140,exceptions,11
halftone_engine_140,hold_slack_ns,0.080289
halftone_engine_140,max_delays_ns,27.143
halftone_engine_140,period_ns,7.143
halftone_engine_140,power_mw,76.8519
halftone_engine_140,setup_slack_ns,0.333671
halftone_engine_140,synth_cells,48671
halftone_engine_140,timed_endpoints,63250
halftone_engine_140,wire_length_um,3.83207e+06
halftone_engine_eco,bench_page_rate_mpix_s,119.63
halftone_engine_eco,cell_area_um2,1.17343e+06
halftone_engine_eco,core_area_um2,4.66537e+06
halftone_engine_eco,die_area_um2,4.70237e+06
halftone_engine_eco,excepted_endpoints,8976
halftone_engine_eco,exceptions,12
halftone_engine_eco,hold_slack_ns,0.069344
halftone_engine_eco,max_delays_ns,28.333
halftone_engine_eco,period_ns,8.333
halftone_engine_eco,power_mw,64.0907
halftone_engine_eco,setup_slack_ns,0.896625
halftone_engine_eco,synth_cells,48493
halftone_engine_eco,timed_endpoints,51913
halftone_engine_eco,wire_length_um,3.63093e+06
