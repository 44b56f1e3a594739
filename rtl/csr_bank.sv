// Register bank

module csr_bank #(
  parameter int KERNELS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,

  // crossing from the reg_clk side
  input  logic            req,
  input  logic            hold_write,
  input  logic [15:2]     hold_addr,
  input  logic [31:0]     hold_wdata,
  output logic            ack,
  output logic [31:0]     read_data,

  // settings per band
  output logic [1:0]      bypass,
  output logic [1:0][3:0] kernel_en,
  output logic [1:0][4:0] align,
  output logic [1:0][1:0] tau_m1,
  output logic [1:0][3:0] decay,

  // bank swap per band
  output logic [1:0]      swap_arm,
  input  logic [1:0]      swap_pending,
  input  logic [1:0]      bank_active,
  input  logic [1:0]      loaded,
  input  logic [1:0]      clip,

  // table write port, common to both bands
  output logic [1:0]      table_we,
  output logic [1:0]      table_kernel,
  output logic [5:0]      table_entry,
  output logic            table_half,
  output logic [31:0]     table_wdata
);

  localparam logic [31:0] ID_VALUE = {24'h445044, 8'(KERNELS)};

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SWAP = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  localparam logic [1:0] FIELD_CTRL = 2'd0;
  localparam logic [1:0] FIELD_ALIGN = 2'd1;
  localparam logic [1:0] FIELD_TAU = 2'd2;
  localparam logic [1:0] FIELD_DECAY = 2'd3;

  logic        handshake_rst_n;
  logic        req_sync;
  logic        start;
  logic        active;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;

  logic [15:0] address;
  logic        write_now;
  logic        table_select;
  logic        table_band;
  logic        table_built;
  logic [1:0]  band_select;
  logic [1:0]  band_field;
  logic [1:0]  table_write_now;
  logic [1:0]  arm_now;
  logic        error_now;
  logic        reset_seen;
  logic        reset_seen_read;
  logic        address_named;
  logic        write_error;
  logic [1:0]  saturated;
  logic [31:0] read_value;
  logic [1:0][KERNELS-1:0] kernel_enable;

  // Reset the handshake with either side
  // A reg_clk reset ends any access in flight here too, so that no
  // acknowledge from before it can answer a later request.
  assign handshake_rst_n = rst_n & port_rst_n;

  // Synchronize the request
  // Either reset clears the request at once, so every high sample after
  // the handshake's reset comes from a request raised since.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(req),
    .q(req_sync)
  );

  // Start, perform and acknowledge
  assign start = req_sync & ~ack & ~active;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      active <= 1'b0;
      ack <= 1'b0;
    end else begin
      active <= start;
      if (active) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Capture the held request
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Decode the address
  assign address = {access_addr, 2'b00};
  assign write_now = active & access_write;
  assign table_select = address[15:12] == 4'h1;
  assign table_band = address[11];
  assign table_built = 32'(address[10:9]) < KERNELS;
  assign band_field = address[3:2];

  for (genvar band = 0; band < 2; band++) begin : g_band_select
    assign band_select[band] = address[15:6] == '0 && address[5:4] == 2'(band + 1);
  end

  assign address_named = address == ADDR_ID || address == ADDR_SWAP || address == ADDR_STATUS
                         || band_select[0] || band_select[1] || table_select;

  // Drop table writes, ALIGN writes and arms of a band with a swap pending
  always_comb begin
    table_write_now = '0;
    arm_now = '0;
    error_now = 1'b0;
    if (write_now && !address_named) begin
      error_now = 1'b1;
    end
    if (write_now && table_select && table_built) begin
      if (swap_pending[table_band]) begin
        error_now = 1'b1;
      end else begin
        table_write_now[table_band] = 1'b1;
      end
    end
    for (int band = 0; band < 2; band++) begin
      if (write_now && address == ADDR_SWAP && access_wdata[band]) begin
        if (swap_pending[band]) begin
          error_now = 1'b1;
        end else begin
          arm_now[band] = 1'b1;
        end
      end
      if (write_now && band_select[band] && band_field == FIELD_ALIGN && swap_pending[band]) begin
        error_now = 1'b1;
      end
    end
  end

  // Pulse table writes and arms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_we <= '0;
      swap_arm <= '0;
    end else begin
      table_we <= table_write_now;
      swap_arm <= arm_now;
    end
  end

  assign table_kernel = access_addr[10:9];
  assign table_entry = access_addr[8:3];
  assign table_half = access_addr[2];
  assign table_wdata = access_wdata;

  // Keep enables of built kernels only
  for (genvar band = 0; band < 2; band++) begin : g_kernel_en
    assign kernel_en[band] = 4'(kernel_enable[band]);
  end

  // Write the band settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= '1;
      kernel_enable <= '0;
      align <= '0;
      tau_m1 <= '0;
      decay <= {2{4'd4}};
    end else if (write_now) begin
      for (int band = 0; band < 2; band++) begin
        if (band_select[band] && band_field == FIELD_CTRL) begin
          bypass[band] <= access_wdata[0];
          kernel_enable[band] <= access_wdata[KERNELS+3:4];
        end
        if (band_select[band] && band_field == FIELD_ALIGN && !swap_pending[band]) begin
          align[band] <= access_wdata[4:0];
        end
        if (band_select[band] && band_field == FIELD_TAU) begin
          tau_m1[band] <= access_wdata[1:0];
        end
        if (band_select[band] && band_field == FIELD_DECAY) begin
          decay[band] <= access_wdata[3:0];
        end
      end
    end
  end

  // Note a STATUS read since the last reset
  // A clear is taken only after such a read, so that a clear replayed after
  // a dp_clk reset leaves the reset visible. Only a reset sets RESET_SEEN, so
  // every such read returned it as 1 while it was still set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_read <= 1'b0;
    end else if (active && !access_write && address == ADDR_STATUS) begin
      reset_seen_read <= 1'b1;
    end
  end

  // Set and clear the status flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      write_error <= 1'b0;
    end else begin
      if (write_now && address == ADDR_STATUS && access_wdata[0] && reset_seen_read) begin
        reset_seen <= 1'b0;
      end
      if (write_now && address == ADDR_STATUS && access_wdata[1]) begin
        write_error <= 1'b0;
      end else if (error_now) begin
        write_error <= 1'b1;
      end
    end
  end

  // Flag output saturation per band
  // A clip in the cycle of a clearing write keeps the flag, so that no event
  // is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        if (clip[band]) begin
          saturated[band] <= 1'b1;
        end else if (write_now && address == ADDR_STATUS && access_wdata[band+2]) begin
          saturated[band] <= 1'b0;
        end
      end
    end
  end

  // Check that RESET_SEEN is cleared only after a read returned it
  assert property (@(posedge clk) disable iff (!rst_n) $fell(reset_seen) |-> $past(reset_seen_read));

  // Check that no clip is lost, a clearing write included
  for (genvar band = 0; band < 2; band++) begin : g_saturation_check
    assert property (@(posedge clk) disable iff (!rst_n) clip[band] |=> saturated[band]);
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (address == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (address == ADDR_STATUS) begin
      read_value[0] = reset_seen;
      read_value[1] = write_error;
      read_value[3:2] = saturated;
      read_value[5:4] = loaded;
      read_value[9:8] = bank_active;
      read_value[13:12] = swap_pending;
    end
    for (int band = 0; band < 2; band++) begin
      if (band_select[band]) begin
        case (band_field)
          FIELD_CTRL: read_value[7:0] = {kernel_en[band], 3'b000, bypass[band]};
          FIELD_ALIGN: read_value[4:0] = align[band];
          FIELD_TAU: read_value[1:0] = tau_m1[band];
          default: read_value[3:0] = decay[band];
        endcase
      end
    end
  end

  // Hold the read data for the other side
  always_ff @(posedge clk) begin
    if (active && !access_write) begin
      read_data <= read_value;
    end
  end

  // Check the swap rules
  for (genvar band = 0; band < 2; band++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) swap_arm[band] |-> !swap_pending[band]);
    assert property (@(posedge clk) disable iff (!rst_n) table_we[band] |-> !swap_pending[band]);
    assert property (@(posedge clk) disable iff (!rst_n) swap_arm[band] |=> swap_pending[band]);
  end

endmodule
