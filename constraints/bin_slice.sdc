# Times in ps, loads in fF.

if {![info exists core_period]} { set core_period 888.9 }

# CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set near_outputs [get_ports {lw_* dq_*}]
set far_outputs [get_ports {pkt_credit flush_done perf_* scan_out*}]
set_load 4 $near_outputs
set_load 10 $far_outputs

# Timing views are written without the driver, because the abstract would count
# the clock port's driving cell into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# broadcast beats and reset copy from the row
# The minimum budgets are what the row delivers at FF. In flat timing of top
# run 052 the earliest broadcast or reset bit reached a slice 65.9 ps after
# that slice's mean clock arrival (slice 7's core_rst_n; slice 0's pkt_data at
# 66.9 ps), and the earliest drain notice 84.7 ps after it. A budget of 0 had
# the slice pad every input for skew that its own tree adds.
set_input_delay {*}$core_ref -max 450 [get_ports {pkt_valid pkt_first pkt_data* core_rst_n}]
set_input_delay {*}$core_ref -min 45 [get_ports {pkt_valid pkt_first pkt_data* core_rst_n}]

# The top ties slice_id to constants, so it never switches; it gets only a token
# launch time in place of a budget.
set_input_delay {*}$core_ref -max 10 [get_ports slice_id*]
set_input_delay {*}$core_ref -min 0 [get_ports slice_id*]

# free notices from the drain engines above
set_input_delay {*}$core_ref -max 250 [get_ports {da_valid* da_block*}]
set_input_delay {*}$core_ref -min 60 [get_ports {da_valid* da_block*}]

# list writes into the macros above and drain requests
set_output_delay {*}$core_ref -max 250 $near_outputs
set_output_delay {*}$core_ref -min 0 $near_outputs

# credits, flush and counters back to the west end of the row
set_output_delay {*}$core_ref -max 450 [get_ports {pkt_credit flush_done perf_*}]
set_output_delay {*}$core_ref -min 0 [get_ports {pkt_credit flush_done perf_*}]

# SCAN
if {$core_period > 5000} {
  set scan_delay 3000
} else {
  set scan_delay 450
}
set_input_delay {*}$core_ref -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_ref -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out*]
