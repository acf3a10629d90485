name,figure,value
junco_drw,bench_backlog_beats_per_cycle,1
junco_drw,bench_backlog_rotation_breaks,0
junco_drw,bench_backlog_wait_beats_slice0,6
junco_drw,bench_backlog_wait_beats_slice1,6
junco_drw,bench_backlog_wait_beats_slice2,6
junco_drw,bench_backlog_wait_beats_slice3,6
junco_drw,bench_backlog_wait_beats_slice4,6
junco_drw,bench_backlog_wait_beats_slice5,6
junco_drw,bench_backtoback_tiles_across_jobs,3
junco_drw,bench_bist_cycles,20844
junco_drw,bench_cycles,3640
junco_drw,bench_eviction_raw_tiles_pass0,107
junco_drw,bench_eviction_raw_tiles_pass1,115
junco_drw,bench_flat_surface_beats,144
junco_drw,bench_ingest_bytes_per_cycle,64
junco_drw,bench_ingest_ready_low_cycles,0
junco_drw,bench_slots_mirror_rows,6
junco_drw,bench_workload_end_ns,3434
junco_drw,bench_workload_job_end_cycles,197
junco_drw,bench_workload_start_ns,435
junco_drw,bench_workload_window_cycles,3000
junco_drw,bench_workload_write_beats_per_cycle,1
junco_drw,cell_area_um2,6127.1
junco_drw,core_area_um2,217954
junco_drw,die_area_um2,218372
junco_drw,excepted_endpoints,729
junco_drw,exceptions,23
junco_drw,hold_slack_ns,0.008183
junco_drw,max_delays_ns,3
junco_drw,period_ns,1
junco_drw,power_mw,234.541
junco_drw,setup_slack_ns,0.020018
junco_drw,synth_cells,25916
junco_drw,timed_endpoints,55756
junco_drw,wire_length_um,517267
junco_slice,bench_backlog_beats_per_cycle,1
junco_slice,bench_backlog_rotation_breaks,0
junco_slice,bench_backlog_wait_beats_slice0,6
junco_slice,bench_backlog_wait_beats_slice1,6
junco_slice,bench_backlog_wait_beats_slice2,6
junco_slice,bench_backlog_wait_beats_slice3,6
junco_slice,bench_backlog_wait_beats_slice4,6
junco_slice,bench_backlog_wait_beats_slice5,6
junco_slice,bench_backtoback_tiles_across_jobs,3
junco_slice,bench_bist_cycles,20844
junco_slice,bench_cycles,3640
junco_slice,bench_eviction_raw_tiles_pass0,107
junco_slice,bench_eviction_raw_tiles_pass1,115
junco_slice,bench_flat_surface_beats,144
junco_slice,bench_ingest_bytes_per_cycle,64
junco_slice,bench_ingest_ready_low_cycles,0
junco_slice,bench_slots_mirror_rows,6
junco_slice,bench_workload_end_ns,3434
junco_slice,bench_workload_job_end_cycles,197
junco_slice,bench_workload_start_ns,435
junco_slice,bench_workload_window_cycles,3000
junco_slice,bench_workload_write_beats_per_cycle,1
junco_slice,cell_area_um2,13492.9
junco_slice,core_area_um2,30026
junco_slice,die_area_um2,30799.3
junco_slice,excepted_endpoints,0
junco_slice,exceptions,2
junco_slice,hold_slack_ns,0.006994
junco_slice,period_ns,1
junco_slice,power_mw,35.6019
junco_slice,setup_slack_ns,0.029183
junco_slice,synth_cells,66880
junco_slice,timed_endpoints,73462
junco_slice,wire_length_um,867134
