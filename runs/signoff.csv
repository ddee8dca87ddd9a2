name,figure,value
chitina_dcs,bench_fit_latency_cycles,637
chitina_dcs,bench_frame_cycles,512
chitina_dcs,cell_area_um2,858049
chitina_dcs,core_area_um2,5.05638e+06
chitina_dcs,die_area_um2,5.15391e+06
chitina_dcs,excepted_endpoints,8
chitina_dcs,exceptions,9
chitina_dcs,hold_slack_ns,0.083562
chitina_dcs,max_delays_ns,6
chitina_dcs,period_ns,12
chitina_dcs,power_mw,110.426
chitina_dcs,setup_slack_ns,0.230035
chitina_dcs,synth_cells,69993
chitina_dcs,timed_endpoints,42942
chitina_dcs,wire_length_um,4.04733e+06
