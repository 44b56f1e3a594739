# Functional mode constraints

# Speed grade
# The constraints are read from the project's root, where every tool runs.
source constraints/grade.tcl

# dp_clk
create_clock -name dp_clk -period $dp_period [get_ports dp_clk]
set_clock_uncertainty -setup 25 [get_clocks dp_clk]
set_clock_uncertainty -hold 10 [get_clocks dp_clk]

# obs_clk
create_clock -name obs_clk -period 2034.5 [get_ports obs_clk]
set_clock_uncertainty -setup 60 [get_clocks obs_clk]
set_clock_uncertainty -hold 10 [get_clocks obs_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Clock relations
# The three clocks come from unrelated sources. Only the register port
# crosses between them, so the groups allow paths and its crossings keep
# the bounds set further down, which the groups would otherwise remove.
set_clock_groups -asynchronous -allow_paths -name functional_clocks -group dp_clk -group obs_clk -group reg_clk

# Mode
# Functional operation holds test_mode low, so every clock mux passes its
# functional clock, and holds scan_en low, so the scan flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester keeps scan_clk and the scan inputs low outside test, so the
# scan side of the muxes and flops carries no transition.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The flow repairs the inputs' hold to 8 ps more than inside the block,
# for the driving cell above, whose delay the hand-off views leave out.
# It sets input_hold_extra while it repairs, and sign-off reads none.
set input_min [expr {[info exists ::input_hold_extra] ? -$::input_hold_extra : 0}]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The register file macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Band inputs and frame strobe, west
set outside [at_mean_arrival dp_clk]
set band_inputs [get_ports {in_band0* in_band1* in_frame}]
set_input_delay {*}$outside -max 325 $band_inputs
set_input_delay {*}$outside -min $input_min $band_inputs

# Band outputs, east
set band_outputs [get_ports {out_band0* out_band1*}]
set_output_delay {*}$outside -max 405 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Capture bus, south in and north out
set outside [at_mean_arrival obs_clk]
set_input_delay {*}$outside -max 1120 [get_ports obs_in*]
set_input_delay {*}$outside -min $input_min [get_ports obs_in*]
set_output_delay {*}$outside -max 915 [get_ports obs_out*]
set_output_delay {*}$outside -min 0 [get_ports obs_out*]

# Register port, north
set outside [at_mean_arrival reg_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$outside -max 4000 $csr_inputs
set_input_delay {*}$outside -min $input_min $csr_inputs
set_output_delay {*}$outside -max 4000 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# Scan outputs
# Each scan output carries the last flop of its chain, so it is timed on
# that chain's clock with the budget of the data outputs on that clock.
# Chains 0 to 12 are on dp_clk, 13 and 14 on obs_clk and 15 on reg_clk.
set chain_clocks {}
for {set chain 0} {$chain < 13} {incr chain} {
    lappend chain_clocks $chain dp_clk 405
}
lappend chain_clocks 13 obs_clk 915 14 obs_clk 915 15 reg_clk 4000
foreach {chain clock budget} $chain_clocks {
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget $scan_output
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_output
}

# Resets
# Each reset is asserted asynchronously and reaches only the clear pins of
# its reset synchronizer. Its input delay names the domain, and a bound of
# one period of that domain keeps the wire short enough for release at the
# second edge. Hold has no meaning for an asynchronous assertion.
set_input_delay -clock dp_clk 0 [get_ports dp_rst_n]
set_max_delay -ignore_clock_latency $dp_period -from [get_ports dp_rst_n]
set_false_path -hold -from [get_ports dp_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# reg_rst_n also resets the register port's handshake on the dp_clk side,
# through a synchronizer of that clock, so its wire there has a dp_clk
# period.
set_max_delay -ignore_clock_latency $dp_period -from [get_ports reg_rst_n] -to [get_cells u_port_reset_sync.*]

# Register port, reg_clk to dp_clk
# The request enters a two-flop synchronizer. Its wire is bounded by one
# dp_clk period, so that the first stage always has a full period to
# resolve. Hold is not checked on an asynchronous input.
set request_sync [get_cells u_csr_bank.u_req_sync.first_stage*]
set_max_delay -ignore_clock_latency $dp_period -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# The holding registers are stable from before the request is raised until
# the acknowledge returns, and the dp_clk side loads them only after the
# synchronized request. One dp_clk period bounds their skew against the
# request.
set held_request [get_cells {u_csr_port.hold_write* u_csr_port.hold_addr* u_csr_port.hold_wdata*}]
set_max_delay -ignore_clock_latency $dp_period -from $held_request -to [get_clocks dp_clk]
set_false_path -hold -from $held_request -to [get_clocks dp_clk]

# Register port, dp_clk to reg_clk
# The acknowledge enters a two-flop synchronizer on reg_clk, bounded by one
# reg_clk period for the same reason as the request.
set response_sync [get_cells u_csr_port.u_ack_sync.first_stage*]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks dp_clk] -to $response_sync
set_false_path -hold -from [get_clocks dp_clk] -to $response_sync
# The read data register is loaded before the acknowledge rises and holds
# until the next access, and the pin side reads it only after the
# synchronized acknowledge. One reg_clk period bounds it.
set held_response [get_cells u_csr_bank.read_data*]
set_max_delay -ignore_clock_latency 10000 -from $held_response -to [get_clocks reg_clk]
set_false_path -hold -from $held_response -to [get_clocks reg_clk]
# The dp_clk side's reset clears the request flop at once. Its release is
# asynchronous to reg_clk, and the flop then keeps its value or takes a
# resend, which the port reads through its own synchronizer either way. One
# reg_clk period bounds it, and removal has no meaning for it.
set request_clear [get_cells u_dp_reset_sync.second_stage*]
set_max_delay -ignore_clock_latency 10000 -from $request_clear -to [get_cells u_csr_port.req*]
set_false_path -hold -from $request_clear -to [get_cells u_csr_port.req*]
