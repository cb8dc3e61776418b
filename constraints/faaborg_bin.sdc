# Times in ps, loads in fF.

if {![info exists core_period]} { set core_period 888.9 }

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds every flop on its data input and every clock gate on
# its enable. Shift mode holds every flop on its scan input and every clock
# gate open. The layout flow reads this file with scan_en free, so that shift
# paths get hold repair too.
if {[info exists scan_shift]} {
  set_case_analysis $scan_shift [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT ELECTRICAL
set_load 2 [get_ports {prim_ready apb_prdata* apb_pready apb_pslverr}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awid axi_awlen* axi_awsize* axi_awburst* \
  axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_load 4 $axi_outputs
set_load 4 [get_ports scan_out*]

# Timing views are written without the driver, because the abstract would count
# the clock port's driving cell into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set apb_ref [at_mean_arrival apb_clk]

# The flat timing run of the unit reads the slices' registers too. It gives
# ::port_reference_pins, the register nearest the mean arrival at the unit's
# own registers for each clock, so that its port budgets count from the same
# point as the top's sign-off and the hand-off SDC view.
if {[info exists ::port_reference_pins]} {
  set core_ref [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference_pins core_clk]]]
  set apb_ref [list -clock apb_clk -reference_pin [get_pins [dict get $::port_reference_pins apb_clk]]]
}

# The layout flow repairs hold on input ports against an earlier minimum
# arrival (port_hold_margin), because its estimates read these paths better
# than sign-off does. Unset, the minimum input delay is 0.
if {[info exists ::port_hold_margin]} {
  set input_min [expr {-$::port_hold_margin}]
} else {
  set input_min 0
}

# Synthesis sees no clock tree. On the routed top the 5% derates over about
# 500 ps of tree cost a port path some 50 ps against the mean arrival (run 039:
# axi_wready into u_axi.outstanding_q[7], -0.6 ps at SS), so synthesis adds
# port_setup_margin to the core clock's -max port delays. Unset, it is 0.
if {[info exists ::port_setup_margin]} {
  set port_margin $::port_setup_margin
} else {
  set port_margin 0
}

# PRIMITIVE LINK
set_input_delay {*}$core_ref -max [expr {320 + $port_margin}] [get_ports {prim_valid prim_data*}]
set_input_delay {*}$core_ref -min $input_min [get_ports {prim_valid prim_data*}]
set_output_delay {*}$core_ref -max [expr {320 + $port_margin}] [get_ports prim_ready]
set_output_delay {*}$core_ref -min 0 [get_ports prim_ready]

# AXI4 WRITE MASTER
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid axi_bresp*}]
set_input_delay {*}$core_ref -max [expr {400 + $port_margin}] $axi_inputs
set_input_delay {*}$core_ref -min $input_min $axi_inputs
set_output_delay {*}$core_ref -max [expr {445 + $port_margin}] $axi_outputs
set_output_delay {*}$core_ref -min 0 $axi_outputs

# APB SLAVE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_ref -max 4000 $apb_inputs
set_input_delay {*}$apb_ref -min $input_min $apb_inputs
set_output_delay {*}$apb_ref -max 4000 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs

# SCAN
# In func mode the scan ports carry no function. They keep 300 ps outside the
# block, so that the slices' own 450 ps leave room for the wire between a
# slice's scan pins and the top's.
if {$core_period > 5000} {
  set scan_delay 3000
} else {
  set scan_delay 300
}
# The top's first chain holds the APB domain's flops, so its ports count
# against apb_clk.
set apb_scan_in [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set port 1} {$port < [llength [get_ports scan_in*]]} {incr port} {
  lappend core_scan_in "scan_in\[$port\]"
  lappend core_scan_out "scan_out\[$port\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_ref -max $scan_delay $core_scan_in
set_input_delay {*}$core_ref -min $input_min $core_scan_in
set_output_delay {*}$core_ref -max $scan_delay $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$apb_ref -max $scan_delay $apb_scan_in
set_input_delay {*}$apb_ref -min $input_min $apb_scan_in
set_output_delay {*}$apb_ref -max $scan_delay $apb_scan_out
set_output_delay {*}$apb_ref -min 0 $apb_scan_out

# Both modes hold scan_en constant, so its paths exist only in the layout flow,
# which reads this file with scan_en free. It switches in shift mode alone,
# whose 10 ns period leaves 7 ns after its input delay. Eight core periods less
# the 300 ps input delay give 6.8 ns, so the flow never times these paths looser
# than shift mode would, and hold stays on the launch edge. The flow has no
# clock groups, so the paths into the asynchronous apb_clk are left out.
if {![info exists scan_shift]} {
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# RESETS
# The three reset pins are asynchronous. Each is caught by a two-flop
# synchronizer, so only the wire to the first stage is bounded, to one core
# period, and has no hold check.
set_input_delay {*}$core_ref 0 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$apb_ref 0 [get_ports apb_rst_n]

set reset_stages [get_cells {
  u_reset.u_core_sync.sync_stage1_reg*
  u_reset.u_fabric_sync.sync_stage1_reg*
  u_reset.u_apb_sync.sync_stage1_reg*
  u_reset.u_apb_to_core.sync_stage1_reg*
}]
# Pin to first stage: one core period, no hold check
set_max_delay $core_period -ignore_clock_latency \
  -from [get_ports {core_rst_n fabric_rst_n apb_rst_n}] -to $reset_stages
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n apb_rst_n}] -to $reset_stages

# The core reset flop is seen in the APB domain through its own synchronizer.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks core_clk] -to [get_cells u_reset.u_core_to_apb.sync_stage1_reg*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_reset.u_core_to_apb.sync_stage1_reg*]

# APB BRIDGE
# Request and acknowledge each cross through a two-flop synchronizer. The wire
# to the first stage is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks apb_clk] -to [get_cells u_bridge.u_request_sync.sync_stage1_reg*]
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells u_bridge.u_request_sync.sync_stage1_reg*]
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks core_clk] -to [get_cells u_bridge.u_ack_sync.sync_stage1_reg*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_bridge.u_ack_sync.sync_stage1_reg*]

# The command is held from the request until the acknowledge returns, and the
# response from the acknowledge until the request drops. Each is sampled at
# least two cycles of the capturing clock after its handshake edge, so one core
# period bounds the skew between data and handshake, and hold can't fail.
set command_registers [get_cells {u_bridge.reg_write* u_bridge.reg_addr* u_bridge.reg_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $command_registers
set_false_path -hold -from [get_clocks apb_clk] -to $command_registers

set response_registers [get_cells {u_bridge.cmd_rdata* u_bridge.cmd_error*}]
# Response held from the acknowledge: one core period, no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $response_registers
set_false_path -hold -from [get_clocks core_clk] -to $response_registers
