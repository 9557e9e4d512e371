name,figure,value
halftone_engine,bench_page_rate_mpix_s,119.63
halftone_engine,cell_area_um2,1.17068e+06
halftone_engine,core_area_um2,4.66537e+06
halftone_engine,die_area_um2,4.70237e+06
halftone_engine,excepted_endpoints,8930
halftone_engine,exceptions,12
halftone_engine,hold_slack_ns,0.069523
halftone_engine,max_delays_ns,28.333
halftone_engine,period_ns,8.333
halftone_engine,power_mw,63.9646
halftone_engine,setup_slack_ns,0.924108
halftone_engine,synth_cells,48337
halftone_engine,timed_endpoints,51786
halftone_engine,wire_length_um,3.60778e+06
