// Register port, pin side

module csr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,

  // pins
  input  logic        csr_req,
  input  logic        csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // crossing to the dp_clk side
  output logic        req,
  output logic        hold_write,
  output logic [15:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] read_data
);

  logic ack_sync;
  logic req_sync;
  logic req_clear_n;
  logic pending;
  logic [1:0] pending_line;
  logic noted;
  logic accept;
  logic done;
  logic resend;

  // Synchronize the acknowledge
  // The acknowledge reads high in reset, so a request waits for a real low
  // sample and never meets the tail of an access from before the reset.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // Synchronize the request as the dp_clk side's reset leaves it
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // Decode the handshake
  // The request held in the acknowledge cycle is the old one, so it is not
  // taken. A request seen at an earlier edge is taken even if it has been
  // lowered since.
  assign accept = rst_n & (csr_req | noted) & ~pending & ~csr_ack & ~ack_sync;
  assign done = pending & ack_sync;

  // Raise the request again once a sample shows it cleared
  // The request sample is compared with the pending flag of the same edge,
  // so that the samples from before the request was raised are not taken
  // as a clear.
  assign resend = pending & pending_line[1] & ~req_sync & ~ack_sync;

  // Note a request that cannot be taken yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noted <= 1'b0;
    end else if (accept) begin
      noted <= 1'b0;
    end else if (csr_req && !pending && !csr_ack) begin
      noted <= 1'b1;
    end
  end

  // Hold the request for the other side
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write <= csr_write;
      hold_addr <= csr_addr[15:2];
      hold_wdata <= csr_wdata;
    end
  end

  // Keep the request until it is acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_line <= '0;
    end else begin
      pending_line <= {pending_line[0], pending};
    end
  end

  // Raise and lower the request
  // Either reset clears the request at once. The dp_clk side then takes only
  // a request raised after its reset, so a waiting one is raised again from
  // the held copy and nothing from before the reset is performed twice.
  assign req_clear_n = rst_n & dp_rst_n;

  always_ff @(posedge clk or negedge req_clear_n) begin
    if (!req_clear_n) begin
      req <= 1'b0;
    end else if (accept || resend) begin
      req <= 1'b1;
    end else if (done) begin
      req <= 1'b0;
    end
  end

  // Acknowledge with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= done;
      if (done && !hold_write) begin
        csr_rdata <= read_data;
      end else begin
        csr_rdata <= '0;
      end
    end
  end

  // Check the acknowledge pulse
  assert property (@(posedge clk) disable iff (!rst_n) csr_ack |=> !csr_ack);
  assert property (@(posedge clk) disable iff (!rst_n) !csr_ack |-> csr_rdata == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(pending && noted));

endmodule
