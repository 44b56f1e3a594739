# Dual-band DPD actuator sign-off, what both speed grades share

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Port drive and load, and budgets of the scan ports
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req", "u_csr_bank.ack"]
reason = "four-phase request and acknowledge of the register port, each through sync_2ff"

[[crossing]]
scheme = "other"
from = ["u_dp_reset_sync.second_stage"]
to = ["u_csr_port.req"]
modes = ["func"]
reason = "the dp_clk side's synchronized reset clears the request flop at once; both sides read the request only through sync_2ff, and a release that meets a reg_clk edge leaves the flop at its old value or at a resend, either of which the port takes; the bench's reset cases test it"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_write", "u_csr_port.hold_addr", "u_csr_port.hold_wdata"]
reason = "request holding registers, stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bank.read_data"]
reason = "read data holding register, stable while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["dp_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through reset_sync in its own domain, and reg_rst_n through a second one in the dp_clk domain for the register port's handshake"

# Structure
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so the two low bits select nothing"
