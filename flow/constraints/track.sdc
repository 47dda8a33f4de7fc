# Release 1.2: false paths into the tracked-frequency mux
#
# The mux reads each column's next F at its register input, and that net
# also carries the column's enable load and the core reset. Neither can pass
# the mux: a column's first-source select needs it enabled in the active
# configuration, while its enable load (column_reset) needs it disabled
# there, and every tracking select is gated by ~core_reset. The release 1.2
# loop engine asserts in every bench run that no tracking source is enabled
# in an enable load's cycle or the cycle after (enable_load_not_source,
# enable_load_then_not_source), and that no column tracks in the first cycle
# after the core reset (no_track_after_reset); the fault
# tests/faults/track_source_in_enable_load.patch makes the first one fire.
# The source's own F recurrence through the mux stays timed.
set track_data [get_pins {eco_track_low_*/A1 eco_track_low_*/B1 eco_track_low_*/C1
                          eco_track_mid_*/A1 eco_track_mid_*/B1 eco_track_mid_*/C1
                          eco_track_high_*/A1 eco_track_high_*/B1}]
set_false_path -through [get_nets {column_reset*}] -through $track_data
set_false_path -through [get_nets {u_loop_engine/load_frequency*}] -through $track_data
set_false_path -from [get_cells {u_core_reset_sync/data_out*}] -through $track_data
set_false_path -from [get_ports {core_rst_n test_mode}] -through $track_data
