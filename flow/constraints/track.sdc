# Release 1.2: false paths into the tracked-frequency mux
#
# The mux reads each column's next F at its register input, and that net
# also carries the column's enable load and the core reset. Neither can pass
# the mux: a column's first-source select needs it enabled in the active
# configuration, while its enable load (column_reset) needs it disabled
# there, and every tracking select is gated by ~core_reset. Both exclusions
# are combinational (tests/formal/track_exclusion.ys proves them on the
# release 1.2 RTL). The source's own F recurrence through the mux stays timed.
set track_data [get_pins {eco_track_low_*/A1 eco_track_low_*/B1 eco_track_low_*/C1
                          eco_track_mid_*/A1 eco_track_mid_*/B1 eco_track_mid_*/C1
                          eco_track_high_*/A1 eco_track_high_*/B1}]
set_false_path -through [get_nets {column_reset*}] -through $track_data
set_false_path -through [get_nets {u_loop_engine/load_frequency*}] -through $track_data
set_false_path -from [get_cells {u_core_reset_sync/data_out*}] -through $track_data
set_false_path -from [get_ports {core_rst_n test_mode}] -through $track_data
