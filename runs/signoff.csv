name,figure,value
natron_vca,bench_cycles,49629
natron_vca,bench_dense_pixels_per_cycle,16
natron_vca,bench_pixels_per_cycle,16
natron_vca,bench_window_end_ns,79565.6
natron_vca,bench_window_start_ns,71840.6
natron_vca,cell_area_um2,3456.89
natron_vca,core_area_um2,109000
natron_vca,die_area_um2,110461
natron_vca,excepted_endpoints,1628
natron_vca,exceptions,7
natron_vca,hold_slack_ns,0.004273
natron_vca,max_delays_ns,0.943
natron_vca,period_ns,0.943
natron_vca,power_mw,234.875
natron_vca,setup_slack_ns,0.003026
natron_vca,synth_cells,22089
natron_vca,timed_endpoints,17288
natron_vca,wire_length_um,215818
natron_vca_revision_b,bench_clustered_pixels_per_cycle,12.564
natron_vca_revision_b,bench_cycles,49629
natron_vca_revision_b,bench_dense_pixels_per_cycle,16
natron_vca_revision_b,bench_pixels_per_cycle,16
natron_vca_revision_b,bench_window_end_ns,79565.6
natron_vca_revision_b,bench_window_start_ns,71840.6
natron_vca_revision_b,cell_area_um2,3463.25
natron_vca_revision_b,core_area_um2,109000
natron_vca_revision_b,die_area_um2,110461
natron_vca_revision_b,excepted_endpoints,1628
natron_vca_revision_b,exceptions,7
natron_vca_revision_b,hold_slack_ns,0.000398
natron_vca_revision_b,max_delays_ns,0.943
natron_vca_revision_b,period_ns,0.943
natron_vca_revision_b,power_mw,234.846
natron_vca_revision_b,setup_slack_ns,0.016173
natron_vca_revision_b,synth_cells,22295
natron_vca_revision_b,timed_endpoints,17280
natron_vca_revision_b,wire_length_um,215949
natron_vca_revision_c,bench_clustered_pixels_per_cycle,12.564
natron_vca_revision_c,bench_cycles,49629
natron_vca_revision_c,bench_dense_pixels_per_cycle,16
natron_vca_revision_c,bench_pixels_per_cycle,16
natron_vca_revision_c,bench_window_end_ns,79565.6
natron_vca_revision_c,bench_window_start_ns,71840.6
natron_vca_revision_c,cell_area_um2,3466.03
natron_vca_revision_c,core_area_um2,109000
natron_vca_revision_c,die_area_um2,110461
natron_vca_revision_c,excepted_endpoints,1632
natron_vca_revision_c,exceptions,7
natron_vca_revision_c,hold_slack_ns,0.000424
natron_vca_revision_c,max_delays_ns,0.943
natron_vca_revision_c,period_ns,0.943
natron_vca_revision_c,power_mw,234.85
natron_vca_revision_c,setup_slack_ns,0.016265
natron_vca_revision_c,synth_cells,22282
natron_vca_revision_c,timed_endpoints,17292
natron_vca_revision_c,wire_length_um,216584
vca_stripe,bench_cycles,49629
vca_stripe,bench_dense_pixels_per_cycle,16
vca_stripe,bench_pixels_per_cycle,16
vca_stripe,bench_window_end_ns,79565.6
vca_stripe,bench_window_start_ns,71840.6
vca_stripe,cell_area_um2,5456.35
vca_stripe,core_area_um2,18187.1
vca_stripe,die_area_um2,18825.1
vca_stripe,excepted_endpoints,0
vca_stripe,exceptions,1
vca_stripe,hold_slack_ns,0.00249
vca_stripe,period_ns,0.943
vca_stripe,power_mw,53.9107
vca_stripe,setup_slack_ns,0.042364
vca_stripe,synth_cells,33089
vca_stripe,timed_endpoints,31032
vca_stripe,wire_length_um,214092
vca_stripe_revision_b,bench_clustered_pixels_per_cycle,12.564
vca_stripe_revision_b,bench_cycles,49629
vca_stripe_revision_b,bench_dense_pixels_per_cycle,16
vca_stripe_revision_b,bench_pixels_per_cycle,16
vca_stripe_revision_b,bench_window_end_ns,79565.6
vca_stripe_revision_b,bench_window_start_ns,71840.6
vca_stripe_revision_b,cell_area_um2,5457.28
vca_stripe_revision_b,core_area_um2,18187.1
vca_stripe_revision_b,die_area_um2,18825.1
vca_stripe_revision_b,excepted_endpoints,0
vca_stripe_revision_b,exceptions,1
vca_stripe_revision_b,hold_slack_ns,0.002457
vca_stripe_revision_b,period_ns,0.943
vca_stripe_revision_b,power_mw,53.909
vca_stripe_revision_b,setup_slack_ns,0.042364
vca_stripe_revision_b,synth_cells,33087
vca_stripe_revision_b,timed_endpoints,31032
vca_stripe_revision_b,wire_length_um,214410
vca_stripe_revision_c,bench_clustered_pixels_per_cycle,12.564
vca_stripe_revision_c,bench_cycles,49629
vca_stripe_revision_c,bench_dense_pixels_per_cycle,16
vca_stripe_revision_c,bench_pixels_per_cycle,16
vca_stripe_revision_c,bench_window_end_ns,79565.6
vca_stripe_revision_c,bench_window_start_ns,71840.6
vca_stripe_revision_c,cell_area_um2,5457.28
vca_stripe_revision_c,core_area_um2,18187.1
vca_stripe_revision_c,die_area_um2,18825.1
vca_stripe_revision_c,excepted_endpoints,0
vca_stripe_revision_c,exceptions,1
vca_stripe_revision_c,hold_slack_ns,0.002457
vca_stripe_revision_c,period_ns,0.943
vca_stripe_revision_c,power_mw,53.909
vca_stripe_revision_c,setup_slack_ns,0.042364
vca_stripe_revision_c,synth_cells,33087
vca_stripe_revision_c,timed_endpoints,31032
vca_stripe_revision_c,wire_length_um,214410
