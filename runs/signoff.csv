name,figure,value
c2c_slice,bench_cycles_per_vector,11
c2c_slice,cell_area_um2,8870.75
c2c_slice,core_area_um2,20989.7
c2c_slice,die_area_um2,21622.8
c2c_slice,excepted_endpoints,308
c2c_slice,exceptions,18
c2c_slice,hold_slack_ns,0.004411
c2c_slice,max_delays_ns,11.8827
c2c_slice,period_ns,0.678
c2c_slice,power_mw,127.355
c2c_slice,setup_slack_ns,0.007913
c2c_slice,synth_cells,41239
c2c_slice,timed_endpoints,52600
c2c_slice,wire_length_um,537031
c2c_top,bench_cycles_per_vector,11
c2c_top,cell_area_um2,1388.25
c2c_top,core_area_um2,143265
c2c_top,die_area_um2,143883
c2c_top,excepted_endpoints,99
c2c_top,exceptions,7
c2c_top,hold_slack_ns,0.003739
c2c_top,max_delays_ns,11.8827
c2c_top,period_ns,0.678
c2c_top,power_mw,449.03
c2c_top,setup_slack_ns,0.026439
c2c_top,synth_cells,2575
c2c_top,timed_endpoints,23045
c2c_top,wire_length_um,60196
c2c_top8,bench_cycles_per_vector,11
c2c_top8,cell_area_um2,1785.01
c2c_top8,core_area_um2,191205
c2c_top8,die_area_um2,192009
c2c_top8,excepted_endpoints,129
c2c_top8,exceptions,7
c2c_top8,hold_slack_ns,0.001834
c2c_top8,max_delays_ns,11.8827
c2c_top8,period_ns,0.678
c2c_top8,power_mw,598.791
c2c_top8,setup_slack_ns,0.012001
c2c_top8,synth_cells,2603
c2c_top8,timed_endpoints,29651
c2c_top8,wire_length_um,82506.7
