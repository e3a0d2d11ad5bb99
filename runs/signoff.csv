name,figure,value
gilia_acq,bench_offset_cycles,4093.62
gilia_acq,bench_pipeline_latency,26
gilia_acq,cell_area_um2,1.05079e+06
gilia_acq,core_area_um2,4.67281e+06
gilia_acq,die_area_um2,4.73956e+06
gilia_acq,excepted_endpoints,0
gilia_acq,exceptions,2
gilia_acq,hold_slack_ns,0.04901
gilia_acq,period_ns,10
gilia_acq,power_mw,78.6792
gilia_acq,setup_slack_ns,0.680069
gilia_acq,synth_cells,46199
gilia_acq,timed_endpoints,41750
gilia_acq,wire_length_um,2.87174e+06
