# Scan shift mode constraints

# Speed grade
# Shift mode times no dp_clk path, and reads the grade so that a run with
# an unknown one stops here as in functional mode.
source constraints/grade.tcl

# scan_clk
# In shift mode scan_clk drives every tree root through the clock muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# test_mode high selects scan_clk at every clock mux and holds the
# synchronized resets inactive. scan_en high makes every scan flop load SI
# and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped during shift, so the muxes see no
# transition on their functional side.
set_case_analysis 0 [get_ports {dp_clk obs_clk reg_clk}]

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
set outside [at_mean_arrival scan_clk]

# Scan chains, north
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The tester drives and strobes the functional ports on scan_clk too, with
# the same budget as the chains, so that no path is left untimed in shift.
set functional_inputs [get_ports {in_band0* in_band1* in_frame obs_in* csr_req csr_write csr_addr* csr_wdata*}]
set functional_outputs [get_ports {out_band0* out_band1* obs_out* csr_ack csr_rdata*}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min $input_min $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets
# The raw resets still reach the clear pins of their synchronizers, which
# run on scan_clk in this mode. Each is bounded by one scan_clk period and
# has no hold check, as in functional mode.
set resets [get_ports {dp_rst_n reg_rst_n}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets

# Register port crossings
# Every flop loads its scan input while scan_en is high, so the functional
# inputs of the crossing registers capture nothing in this mode, and each
# chain stays inside one tree. The crossings keep the bounds of functional
# mode, on scan_clk, without hold. The scan shift simulation checks every
# bit that each chain shifts out while the functional inputs of its flops
# carry the chain's own data, so a register here that loaded its functional
# input in shift would fail it.
set request_sync [get_cells u_csr_bank.u_req_sync.first_stage*]
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_csr_port.req*] -to $request_sync
set_false_path -hold -from [get_cells u_csr_port.req*] -to $request_sync
set held_request [get_cells {u_csr_port.hold_write* u_csr_port.hold_addr* u_csr_port.hold_wdata*}]
set_max_delay -ignore_clock_latency 10000 -from $held_request -to [get_cells u_csr_bank.access_*]
set_false_path -hold -from $held_request -to [get_cells u_csr_bank.access_*]
set response_sync [get_cells u_csr_port.u_ack_sync.first_stage*]
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_csr_bank.ack*] -to $response_sync
set_false_path -hold -from [get_cells u_csr_bank.ack*] -to $response_sync
set held_response [get_cells u_csr_bank.read_data*]
set_max_delay -ignore_clock_latency 10000 -from $held_response -to [get_cells u_csr_port.csr_rdata*]
set_false_path -hold -from $held_response -to [get_cells u_csr_port.csr_rdata*]
