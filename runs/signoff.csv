name,figure,value
dibba_rsc,bench_re_cycles,32.201
dibba_rsc,bench_symbol_us,279.526
dibba_rsc,bench_turnaround_cycles_0,309134
dibba_rsc,bench_turnaround_us_0,279.526
dibba_rsc,cell_area_um2,12111.3
dibba_rsc,core_area_um2,49650.7
dibba_rsc,die_area_um2,50595.9
dibba_rsc,excepted_endpoints,194
dibba_rsc,exceptions,10
dibba_rsc,hold_slack_ns,0.00173
dibba_rsc,max_delays_ns,0.904224
dibba_rsc,period_ns,0.904224
dibba_rsc,power_mw,82.8808
dibba_rsc,setup_slack_ns,0.023944
dibba_rsc,synth_cells,63737
dibba_rsc,timed_endpoints,70452
dibba_rsc,turnaround_us,344.99
dibba_rsc,wire_length_um,835827
dibba_rsc_eco,bench_re_cycles,32.201
dibba_rsc_eco,bench_symbol_us,279.526
dibba_rsc_eco,bench_turnaround_cycles_0,309134
dibba_rsc_eco,bench_turnaround_us_0,279.526
dibba_rsc_eco,cell_area_um2,12305.1
dibba_rsc_eco,core_area_um2,49650.7
dibba_rsc_eco,die_area_um2,50595.9
dibba_rsc_eco,excepted_endpoints,194
dibba_rsc_eco,exceptions,10
dibba_rsc_eco,hold_slack_ns,0.004382
dibba_rsc_eco,max_delays_ns,0.904224
dibba_rsc_eco,period_ns,0.904224
dibba_rsc_eco,power_mw,83.7306
dibba_rsc_eco,setup_slack_ns,0.018618
dibba_rsc_eco,synth_cells,63737
dibba_rsc_eco,timed_endpoints,70452
dibba_rsc_eco,turnaround_us,344.99
dibba_rsc_eco,wire_length_um,846061
dibba_rsc_fast,bench_re_cycles,32.201
dibba_rsc_fast,bench_symbol_us,251.574
dibba_rsc_fast,bench_turnaround_cycles_0,309134
dibba_rsc_fast,bench_turnaround_us_0,251.574
dibba_rsc_fast,cell_area_um2,12336.3
dibba_rsc_fast,core_area_um2,49650.7
dibba_rsc_fast,die_area_um2,50595.9
dibba_rsc_fast,excepted_endpoints,194
dibba_rsc_fast,exceptions,10
dibba_rsc_fast,hold_slack_ns,0.00893
dibba_rsc_fast,max_delays_ns,0.813802
dibba_rsc_fast,period_ns,0.813802
dibba_rsc_fast,power_mw,94.0843
dibba_rsc_fast,setup_slack_ns,0.016042
dibba_rsc_fast,synth_cells,65408
dibba_rsc_fast,timed_endpoints,70454
dibba_rsc_fast,turnaround_us,289.086
dibba_rsc_fast,wire_length_um,842337
