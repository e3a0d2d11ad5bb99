name,figure,value
gilia_acq,bench_offset_cycles,4093.62
gilia_acq,bench_pipeline_latency,26
gilia_acq,cell_area_um2,1.0245e+06
gilia_acq,core_area_um2,4.67281e+06
gilia_acq,die_area_um2,4.73956e+06
gilia_acq,excepted_endpoints,0
gilia_acq,exceptions,1
gilia_acq,hold_slack_ns,0.054803
gilia_acq,period_ns,10
gilia_acq,power_mw,77.7688
gilia_acq,setup_slack_ns,0.736858
gilia_acq,synth_cells,46199
gilia_acq,timed_endpoints,41677
gilia_acq,wire_length_um,2.82661e+06
