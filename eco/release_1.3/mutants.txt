# Mutants of the release 1.3 register bank change, checked by scripts/eco_mutants.sh
# One a line, fields separated by tabs: file, original text, replacement, what it breaks
rtl/csr_bank.sv	reset_seen_read <= 1'b0;	reset_seen_read <= 1'b1;	a dp_clk reset arms the clear, so a clear without a read takes effect
rtl/csr_bank.sv	reset_seen_read <= 1'b0;	reset_seen_read <= reset_seen_read;	a dp_clk reset keeps a read from before it
rtl/csr_bank.sv	end else if (active && !access_write && address == ADDR_STATUS) begin	end else if (!access_write && address == ADDR_STATUS) begin	the fields of the last access arm the clear while no access is performed
rtl/csr_bank.sv	end else if (active && !access_write && address == ADDR_STATUS) begin	end else if (start && !access_write && address == ADDR_STATUS) begin	the start of the next access arms on the fields of the last one
rtl/csr_bank.sv	active && !access_write && address == ADDR_STATUS) begin	active && address == ADDR_STATUS) begin	a STATUS write arms the clear
rtl/csr_bank.sv	active && !access_write && address == ADDR_STATUS) begin	active && access_write && address == ADDR_STATUS) begin	only a STATUS write arms the clear
rtl/csr_bank.sv	active && !access_write && address == ADDR_STATUS) begin	active && !access_write) begin	a read of any address arms the clear
rtl/csr_bank.sv	active && !access_write && address == ADDR_STATUS) begin	active && !access_write && address == ADDR_SWAP) begin	a SWAP read arms the clear, a STATUS read does not
rtl/csr_bank.sv	active && !access_write && address == ADDR_STATUS) begin	active && !access_write && address == ADDR_STATUS && !reset_seen) begin	a read arms the clear only when RESET_SEEN reads 0
rtl/csr_bank.sv	access_wdata[0] && reset_seen_read) begin	access_wdata[0]) begin	a clear without a read takes effect, as in release 1.2
rtl/csr_bank.sv	access_wdata[0] && reset_seen_read) begin	access_wdata[0] && !reset_seen_read) begin	a clear takes effect only without a read
rtl/csr_bank.sv	access_wdata[0] && reset_seen_read) begin	access_wdata[0] || reset_seen_read) begin	a read alone clears RESET_SEEN
rtl/csr_bank.sv	address == ADDR_STATUS && access_wdata[0] && reset_seen_read	address == ADDR_STATUS && access_wdata[1] && reset_seen_read	the WRITE_ERROR bit clears RESET_SEEN
rtl/csr_bank.sv	write_now && address == ADDR_STATUS && access_wdata[0] && reset_seen_read	write_now && access_wdata[0] && reset_seen_read	bit 0 written to any address clears RESET_SEEN
rtl/csr_bank.sv	assign address_named = address == ADDR_ID || address == ADDR_SWAP	assign address_named = address == ADDR_SWAP	a write to ID sets WRITE_ERROR
rtl/csr_bank.sv	assign address_named = address == ADDR_ID || address == ADDR_SWAP	assign address_named = address[11:0] == ADDR_ID[11:0] || address == ADDR_SWAP	0x2000 is taken for ID and sets nothing
rtl/csr_bank.sv	address == ADDR_ID || address == ADDR_SWAP || address == ADDR_STATUS	address == ADDR_ID || address == ADDR_STATUS	a write to SWAP sets WRITE_ERROR
rtl/csr_bank.sv	address == ADDR_ID || address == ADDR_SWAP || address == ADDR_STATUS	address == ADDR_ID || address[14:0] == ADDR_SWAP[14:0] || address == ADDR_STATUS	0x8004 is taken for SWAP and sets nothing
rtl/csr_bank.sv	address == ADDR_SWAP || address == ADDR_STATUS	address == ADDR_SWAP	a STATUS write without bit 1 sets WRITE_ERROR
rtl/csr_bank.sv	address == ADDR_SWAP || address == ADDR_STATUS	address == ADDR_SWAP || address[7:0] == ADDR_STATUS[7:0]	0x4008 is taken for STATUS and sets nothing
rtl/csr_bank.sv	|| band_select[0] || band_select[1] || table_select;	|| band_select[1] || table_select;	a band 0 setting write sets WRITE_ERROR
rtl/csr_bank.sv	|| band_select[0] || band_select[1] || table_select;	|| band_select[0] || table_select;	a band 1 setting write sets WRITE_ERROR
rtl/csr_bank.sv	|| band_select[0] || band_select[1] || table_select;	|| band_select[0] || band_select[1];	a table write sets WRITE_ERROR
rtl/csr_bank.sv	|| band_select[1] || table_select;	|| band_select[1] || (table_select && table_built);	a table write to kernel 3 sets WRITE_ERROR
rtl/csr_bank.sv	if (write_now && !address_named) begin	if (active && !address_named) begin	a read of a hole sets WRITE_ERROR
rtl/csr_bank.sv	if (write_now && !address_named) begin	if (write_now && address_named) begin	named writes set WRITE_ERROR and holes do not
rtl/csr_bank.sv	if (write_now && !address_named) begin	if (1'b0) begin	a write to a hole sets nothing, as in release 1.2
