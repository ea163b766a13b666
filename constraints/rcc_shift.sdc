# SCAN SHIFT CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# MODE
# Shift mode holds the scan flops' SE pins at 1 and leaves the scan_en port and
# the clock gates' test enables free. OpenSTA passes no clock edge through a
# gate whose test enable is constant, so a constant on the port would leave
# every register behind a gate untimed. A netlist without scan flops has no
# shift mode of its own and is timed with scan_en free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_transition -clock_path 90 [get_clocks scan_clk]
set_max_fanout 32 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# WEST EDGE, INGRESS AND RESPONSE
set west_inputs  [get_ports {in_valid in_flit[*] rsp_ready}]
set west_outputs [get_ports {in_ready rsp_valid rsp_flit[*]}]
set_input_delay  {*}$outside -max 400 $west_inputs
set_input_delay  {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 420 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST EDGE, CROSSBAR REQUEST AND RETURN
set east_inputs  [get_ports {xreq_credit xret_valid xret_flit[*]}]
set east_outputs [get_ports {xreq_valid xreq_flit[*] xret_credit}]
set_input_delay  {*}$outside -max 560 $east_inputs
set_input_delay  {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 580 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SOUTH EDGE, SCAN
# The tester side of each chain gets 40% of the shift period, both into
# scan_in and out of scan_out, and the block keeps the rest.
set_input_delay  {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
set_input_delay 0 -clock scan_clk [get_ports rst_n]
# rst_n is asynchronous at the pin and feeds only the first stage of the reset
# synchronizer, so its path is bounded in length instead of timed to an edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# A change of rst_n close to the edge resolves in the synchronizer, so the first
# stage has no hold requirement against the pin.
set_false_path -hold -from [get_ports rst_n]
