name,figure,value
azimuthal_integrator,bench_contributions_per_cycle,2.9871
azimuthal_integrator,bench_cycles,67010
azimuthal_integrator,bench_holdoff_cycles,1017
azimuthal_integrator,bench_stall_cycles,0
azimuthal_integrator,cell_area_um2,558995
azimuthal_integrator,core_area_um2,4.2197e+06
azimuthal_integrator,die_area_um2,4.28047e+06
azimuthal_integrator,excepted_endpoints,8
azimuthal_integrator,exceptions,6
azimuthal_integrator,hold_slack_ns,0.091454
azimuthal_integrator,max_delays_ns,4.85
azimuthal_integrator,period_ns,9.7087
azimuthal_integrator,power_mw,78.899
azimuthal_integrator,setup_slack_ns,1.54237
azimuthal_integrator,synth_cells,25702
azimuthal_integrator,timed_endpoints,21260
azimuthal_integrator,wire_length_um,1.81198e+06
azimuthal_integrator_120,bench_contributions_per_cycle,2.9871
azimuthal_integrator_120,bench_cycles,67010
azimuthal_integrator_120,bench_holdoff_cycles,1017
azimuthal_integrator_120,bench_stall_cycles,0
azimuthal_integrator_120,cell_area_um2,531585
azimuthal_integrator_120,core_area_um2,4.2197e+06
azimuthal_integrator_120,die_area_um2,4.28047e+06
azimuthal_integrator_120,excepted_endpoints,8
azimuthal_integrator_120,exceptions,6
azimuthal_integrator_120,hold_slack_ns,0.083157
azimuthal_integrator_120,max_delays_ns,4.85
azimuthal_integrator_120,period_ns,8.3333
azimuthal_integrator_120,power_mw,83.9241
azimuthal_integrator_120,setup_slack_ns,0.186052
azimuthal_integrator_120,synth_cells,22552
azimuthal_integrator_120,timed_endpoints,21348
azimuthal_integrator_120,wire_length_um,1.66984e+06
azimuthal_integrator_bins512,bench_contributions_per_cycle,2.9846
azimuthal_integrator_bins512,bench_cycles,50450
azimuthal_integrator_bins512,bench_holdoff_cycles,505
azimuthal_integrator_bins512,bench_stall_cycles,0
azimuthal_integrator_bins512,cell_area_um2,542691
azimuthal_integrator_bins512,core_area_um2,2.35832e+06
azimuthal_integrator_bins512,die_area_um2,2.4038e+06
azimuthal_integrator_bins512,excepted_endpoints,8
azimuthal_integrator_bins512,exceptions,6
azimuthal_integrator_bins512,hold_slack_ns,0.095384
azimuthal_integrator_bins512,max_delays_ns,4.85
azimuthal_integrator_bins512,period_ns,9.7087
azimuthal_integrator_bins512,power_mw,69.6271
azimuthal_integrator_bins512,setup_slack_ns,1.5871
azimuthal_integrator_bins512,synth_cells,22060
azimuthal_integrator_bins512,timed_endpoints,21332
azimuthal_integrator_bins512,wire_length_um,1.66544e+06
azimuthal_integrator_bins512_power,bench_contributions_per_cycle,2.9846
azimuthal_integrator_bins512_power,bench_cycles,50450
azimuthal_integrator_bins512_power,bench_holdoff_cycles,505
azimuthal_integrator_bins512_power,bench_stall_cycles,0
azimuthal_integrator_bins512_power,bench_stream_end_ns,335708
azimuthal_integrator_bins512_power,bench_stream_start_ns,7723.71
azimuthal_integrator_bins512_power,cell_area_um2,546993
azimuthal_integrator_bins512_power,core_area_um2,2.35832e+06
azimuthal_integrator_bins512_power,die_area_um2,2.4038e+06
azimuthal_integrator_bins512_power,excepted_endpoints,8
azimuthal_integrator_bins512_power,exceptions,6
azimuthal_integrator_bins512_power,hold_slack_ns,0.089408
azimuthal_integrator_bins512_power,max_delays_ns,4.85
azimuthal_integrator_bins512_power,period_ns,9.7087
azimuthal_integrator_bins512_power,power_mw,65.1885
azimuthal_integrator_bins512_power,setup_slack_ns,1.6168
azimuthal_integrator_bins512_power,synth_cells,22296
azimuthal_integrator_bins512_power,timed_endpoints,21334
azimuthal_integrator_bins512_power,wire_length_um,1.75848e+06
azimuthal_integrator_compact,bench_contributions_per_cycle,2.9871
azimuthal_integrator_compact,bench_cycles,67010
azimuthal_integrator_compact,bench_holdoff_cycles,1017
azimuthal_integrator_compact,bench_stall_cycles,0
azimuthal_integrator_compact,cell_area_um2,533617
azimuthal_integrator_compact,core_area_um2,3.58429e+06
azimuthal_integrator_compact,die_area_um2,3.64033e+06
azimuthal_integrator_compact,excepted_endpoints,8
azimuthal_integrator_compact,exceptions,6
azimuthal_integrator_compact,hold_slack_ns,0.069519
azimuthal_integrator_compact,max_delays_ns,4.85
azimuthal_integrator_compact,period_ns,9.7087
azimuthal_integrator_compact,power_mw,72.4889
azimuthal_integrator_compact,setup_slack_ns,1.55699
azimuthal_integrator_compact,synth_cells,22251
azimuthal_integrator_compact,timed_endpoints,21348
azimuthal_integrator_compact,wire_length_um,1.67757e+06
azimuthal_integrator_eco,bench_contributions_per_cycle,2.9871
azimuthal_integrator_eco,bench_cycles,67010
azimuthal_integrator_eco,bench_holdoff_cycles,1017
azimuthal_integrator_eco,bench_stall_cycles,0
azimuthal_integrator_eco,cell_area_um2,559274
azimuthal_integrator_eco,core_area_um2,4.2197e+06
azimuthal_integrator_eco,die_area_um2,4.28047e+06
azimuthal_integrator_eco,excepted_endpoints,8
azimuthal_integrator_eco,exceptions,6
azimuthal_integrator_eco,hold_slack_ns,0.091454
azimuthal_integrator_eco,max_delays_ns,4.85
azimuthal_integrator_eco,period_ns,9.7087
azimuthal_integrator_eco,power_mw,78.9161
azimuthal_integrator_eco,setup_slack_ns,1.54237
azimuthal_integrator_eco,synth_cells,25643
azimuthal_integrator_eco,timed_endpoints,21278
azimuthal_integrator_eco,wire_length_um,1.81675e+06
azimuthal_integrator_metal,bench_contributions_per_cycle,2.9871
azimuthal_integrator_metal,bench_cycles,67020
azimuthal_integrator_metal,bench_holdoff_cycles,1017
azimuthal_integrator_metal,bench_stall_cycles,0
azimuthal_integrator_metal,cell_area_um2,551518
azimuthal_integrator_metal,core_area_um2,3.58429e+06
azimuthal_integrator_metal,die_area_um2,3.64033e+06
azimuthal_integrator_metal,excepted_endpoints,8
azimuthal_integrator_metal,exceptions,6
azimuthal_integrator_metal,hold_slack_ns,0.080733
azimuthal_integrator_metal,max_delays_ns,4.85
azimuthal_integrator_metal,metal_nets_rerouted,67
azimuthal_integrator_metal,period_ns,9.7087
azimuthal_integrator_metal,power_mw,73.4278
azimuthal_integrator_metal,setup_slack_ns,1.50764
azimuthal_integrator_metal,synth_cells,22279
azimuthal_integrator_metal,timed_endpoints,21546
azimuthal_integrator_metal,wire_length_um,1.72661e+06
azimuthal_integrator_power,bench_contributions_per_cycle,2.9871
azimuthal_integrator_power,bench_cycles,67010
azimuthal_integrator_power,bench_holdoff_cycles,1017
azimuthal_integrator_power,bench_stall_cycles,0
azimuthal_integrator_power,cell_area_um2,538801
azimuthal_integrator_power,core_area_um2,4.2197e+06
azimuthal_integrator_power,die_area_um2,4.28047e+06
azimuthal_integrator_power,excepted_endpoints,8
azimuthal_integrator_power,exceptions,6
azimuthal_integrator_power,hold_slack_ns,0.091913
azimuthal_integrator_power,max_delays_ns,4.85
azimuthal_integrator_power,period_ns,9.7087
azimuthal_integrator_power,power_mw,72.658
azimuthal_integrator_power,setup_slack_ns,1.1213
azimuthal_integrator_power,synth_cells,22251
azimuthal_integrator_power,timed_endpoints,21348
azimuthal_integrator_power,wire_length_um,1.68624e+06
azimuthal_integrator_spares,bench_contributions_per_cycle,2.9871
azimuthal_integrator_spares,bench_cycles,67010
azimuthal_integrator_spares,bench_holdoff_cycles,1017
azimuthal_integrator_spares,bench_stall_cycles,0
azimuthal_integrator_spares,cell_area_um2,551518
azimuthal_integrator_spares,core_area_um2,3.58429e+06
azimuthal_integrator_spares,die_area_um2,3.64033e+06
azimuthal_integrator_spares,excepted_endpoints,8
azimuthal_integrator_spares,exceptions,6
azimuthal_integrator_spares,hold_slack_ns,0.080749
azimuthal_integrator_spares,max_delays_ns,4.85
azimuthal_integrator_spares,period_ns,9.7087
azimuthal_integrator_spares,power_mw,73.431
azimuthal_integrator_spares,setup_slack_ns,1.50792
azimuthal_integrator_spares,synth_cells,22251
azimuthal_integrator_spares,timed_endpoints,21540
azimuthal_integrator_spares,wire_length_um,1.7202e+06
