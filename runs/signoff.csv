name,figure,value
positano_avg,bench_bins_per_kcycle,1000
positano_avg,bench_idle_from_ns,578081
positano_avg,bench_idle_to_ns,691021
positano_avg,bench_load_from_ns,402232
positano_avg,bench_load_to_ns,553017
positano_avg,cell_area_um2,1.19219e+06
positano_avg,core_area_um2,5.87408e+06
positano_avg,die_area_um2,5.95496e+06
positano_avg,die_aspect_ratio,1.49874
positano_avg,excepted_endpoints,17802
positano_avg,exceptions,18
positano_avg,hold_slack_ns,0.083288
positano_avg,max_delays_ns,78.2351
positano_avg,period_ns,9.4117
positano_avg,power_mw,258.136
positano_avg,setup_slack_ns,0.319949
positano_avg,synth_cells,72000
positano_avg,timed_endpoints,137242
positano_avg,wire_length_um,5.49054e+06
