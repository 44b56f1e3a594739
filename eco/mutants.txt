# Mutants of the output saturation flags, checked by scripts/eco_mutants.sh
# One a line, fields separated by tabs: file, original text, replacement, what it breaks
rtl/csr_bank.sv	saturated[band] <= 1'b1;	saturated[band] <= 1'b0;	a clip never sets the flag
rtl/csr_bank.sv	access_wdata[band+2]	access_wdata[band]	SAT cleared by the RESET_SEEN and WRITE_ERROR bits
rtl/csr_bank.sv	access_wdata[band+2]	access_wdata[3-band]	each SAT bit clears the other band
rtl/csr_bank.sv	access_wdata[band+2]	(|access_wdata[3:2])	either SAT bit clears both bands
rtl/csr_bank.sv	access_wdata[band+2]	!access_wdata[band+2]	a SAT bit written as 0 clears
rtl/csr_bank.sv	write_now && address == ADDR_STATUS && access_wdata[band+2]	write_now && access_wdata[band+2]	a write to any address clears
rtl/csr_bank.sv	write_now && address == ADDR_STATUS && access_wdata[band+2]	active && address == ADDR_STATUS && access_wdata[band+2]	a STATUS read clears with its idle data bits
rtl/csr_bank.sv	saturated <= '0;	saturated <= '1;	reset value 1
rtl/csr_bank.sv	saturated <= '0;	saturated <= saturated;	a dp_clk reset keeps the flags
rtl/csr_bank.sv	read_value[3:2] = saturated;	read_value[3:2] = {saturated[0], saturated[1]};	bands swapped in the read
rtl/csr_bank.sv	read_value[3:2] = saturated;	read_value[4:3] = saturated;	read one bit too high
rtl/kernel.sv	assign out_clip = out_valid & ~out_bypass & (	assign out_clip = out_valid & (	bypass gating dropped
rtl/kernel.sv	& ~out_bypass &	& out_bypass &	flag only in bypass
rtl/kernel.sv	(clips_output(sum_i) | clips_output(sum_q))	clips_output(sum_i)	Q clip dropped
rtl/kernel.sv	(clips_output(sum_i) | clips_output(sum_q))	clips_output(sum_q)	I clip dropped
rtl/kernel.sv	clips_output = (rounded > 21'sd32767)	clips_output = (rounded > 21'sd32766)	positive rail one step low, 32767 clips
rtl/kernel.sv	clips_output = (rounded > 21'sd32767)	clips_output = (rounded > 21'sd32768)	positive rail one step high, 32768 does not clip
rtl/kernel.sv	(rounded < -21'sd32768);	(rounded < -21'sd32767);	negative rail one step high, -32768 clips
rtl/kernel.sv	(rounded < -21'sd32768);	(rounded < -21'sd32769);	negative rail one step low, -32769 does not clip
rtl/dpd_actuator.sv	.clip(clip),	.clip({clip[0], clip[1]}),	bands swapped into the register bank
rtl/dpd_actuator.sv	.out_clip(clip[0]),	.out_clip(),	band 0 flag input left open
rtl/dpd_band.sv	.out_clip      (out_clip)	.out_clip      ()	band output flag left open
rtl/csr_bank.sv	if (clip[band]) begin	if (clip[band] && !(write_now && address == ADDR_STATUS && access_wdata[band+2])) begin	a clearing write wins over a clip in the same cycle
rtl/kernel.sv	assign out_clip = out_valid & ~out_bypass & (	assign out_clip = ~out_bypass & (	valid gating dropped, an invalid sample sets the flag
