name,figure,value
acq_channel,bench_power_from_ns,10113.1
acq_channel,bench_power_to_ns,526733
acq_channel,bench_sample_rate_msps,499.25
acq_channel,cell_area_um2,413966
acq_channel,core_area_um2,1.18258e+06
acq_channel,die_area_um2,1.19702e+06
acq_channel,excepted_endpoints,428
acq_channel,exceptions,8
acq_channel,hold_slack_ns,0.070926
acq_channel,max_delays_ns,6.01
acq_channel,period_ns,6.01
acq_channel,power_mw,37.8995
acq_channel,setup_slack_ns,0.514548
acq_channel,synth_cells,15066
acq_channel,timed_endpoints,16283
acq_channel,wire_length_um,1.41874e+06
acq_top,bench_power_from_ns,10113.1
acq_top,bench_power_to_ns,526733
acq_top,bench_sample_rate_msps,499.25
acq_top,cell_area_um2,1.08707e+06
acq_top,core_area_um2,6.74171e+06
acq_top,die_area_um2,6.78731e+06
acq_top,excepted_endpoints,580
acq_top,exceptions,16
acq_top,hold_slack_ns,0.094475
acq_top,max_delays_ns,6.01
acq_top,period_ns,6.01
acq_top,power_mw,201.026
acq_top,setup_slack_ns,0.366537
acq_top,synth_cells,36545
acq_top,timed_endpoints,44196
acq_top,wire_length_um,4.57424e+06
acq_top_irq,bench_power_from_ns,10232.2
acq_top_irq,bench_power_to_ns,526849
acq_top_irq,bench_sample_rate_msps,499.25
acq_top_irq,cell_area_um2,1.14924e+06
acq_top_irq,core_area_um2,7.40251e+06
acq_top_irq,die_area_um2,7.45029e+06
acq_top_irq,excepted_endpoints,580
acq_top_irq,exceptions,16
acq_top_irq,hold_slack_ns,0.123227
acq_top_irq,max_delays_ns,7.142
acq_top_irq,period_ns,7.142
acq_top_irq,power_mw,289.16
acq_top_irq,setup_slack_ns,0.233537
acq_top_irq,synth_cells,40619
acq_top_irq,timed_endpoints,42684
acq_top_irq,wire_length_um,4.75817e+06
