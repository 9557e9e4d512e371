name,figure,value
halftone_engine,bench_page_rate_mpix_s,119.63
halftone_engine,cell_area_um2,1.24098e+06
halftone_engine,core_area_um2,4.66537e+06
halftone_engine,die_area_um2,4.70237e+06
halftone_engine,excepted_endpoints,8730
halftone_engine,exceptions,12
halftone_engine,hold_slack_ns,0.064087
halftone_engine,max_delays_ns,28.333
halftone_engine,period_ns,8.333
halftone_engine,power_mw,89.4876
halftone_engine,setup_slack_ns,0.803268
halftone_engine,synth_cells,60353
halftone_engine,timed_endpoints,51245
halftone_engine,wire_length_um,3.82659e+06
