name,figure,value
fte_lane,bench_cycles_per_column,1836
fte_lane,bench_cycles_per_column_half_rate,1836
fte_lane,bench_full_load_end_ns,1.30469e+06
fte_lane,bench_full_load_start_ns,1.20454e+06
fte_lane,cell_area_um2,290783
fte_lane,core_area_um2,1.02657e+06
fte_lane,die_area_um2,1.04376e+06
fte_lane,excepted_endpoints,8762
fte_lane,exceptions,9
fte_lane,hold_slack_ns,0.027352
fte_lane,max_delays_ns,48.333
fte_lane,multicycles,5
fte_lane,period_ns,8.333
fte_lane,power_mw,36.0936
fte_lane,setup_slack_ns,0.111129
fte_lane,synth_cells,17585
fte_lane,timed_endpoints,21655
fte_lane,wire_length_um,1.07786e+06
fte_top,bench_cycles_per_column,1836
fte_top,bench_cycles_per_column_half_rate,1836
fte_top,bench_full_load_end_ns,1.30469e+06
fte_top,bench_full_load_start_ns,1.20454e+06
fte_top,cell_area_um2,638600
fte_top,core_area_um2,5.64701e+06
fte_top,die_area_um2,5.68699e+06
fte_top,excepted_endpoints,17061
fte_top,exceptions,21
fte_top,hold_slack_ns,0.042012
fte_top,max_delays_ns,98.333
fte_top,period_ns,8.333
fte_top,power_mw,196.734
fte_top,setup_slack_ns,0.145023
fte_top,synth_cells,38151
fte_top,timed_endpoints,54684
fte_top,wire_length_um,2.98527e+06
fte_top_taps,bench_cycles_per_column,1836
fte_top_taps,bench_cycles_per_column_half_rate,1836
fte_top_taps,bench_full_load_end_ns,1.30469e+06
fte_top_taps,bench_full_load_start_ns,1.20454e+06
fte_top_taps,cell_area_um2,656720
fte_top_taps,core_area_um2,5.6597e+06
fte_top_taps,die_area_um2,5.69971e+06
fte_top_taps,excepted_endpoints,25881
fte_top_taps,exceptions,23
fte_top_taps,hold_slack_ns,0.022275
fte_top_taps,max_delays_ns,98.333
fte_top_taps,multicycles,5
fte_top_taps,period_ns,8.333
fte_top_taps,power_mw,200.123
fte_top_taps,setup_slack_ns,0.038473
fte_top_taps,synth_cells,39540
fte_top_taps,timed_endpoints,59491
fte_top_taps,wire_length_um,3.14977e+06
