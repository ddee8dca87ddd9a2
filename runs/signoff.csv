name,figure,value
chitina_dcs,bench_fit_latency_cycles,637
chitina_dcs,bench_frame_cycles,512
chitina_dcs,cell_area_um2,864218
chitina_dcs,core_area_um2,5.05638e+06
chitina_dcs,die_area_um2,5.15391e+06
chitina_dcs,excepted_endpoints,16
chitina_dcs,exceptions,9
chitina_dcs,hold_slack_ns,0.078433
chitina_dcs,max_delays_ns,6
chitina_dcs,period_ns,12
chitina_dcs,power_mw,116.106
chitina_dcs,setup_slack_ns,0.475066
chitina_dcs,synth_cells,69898
chitina_dcs,timed_endpoints,42864
chitina_dcs,wire_length_um,4.06778e+06
