// Register port, pin side

module csr_port (
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic        ready,
  input  logic [31:0] read_data
);

  logic ack_sync;
  logic ready_sync;
  logic retry;
  logic accept;
  logic done;
  logic dropped;
  logic resend;

  // Synchronize the acknowledge and the ready flag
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

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready),
    .q(ready_sync)
  );

  // Decode the handshake
  // The request held in the acknowledge cycle is the old one, so it is not taken.
  assign accept = rst_n & csr_req & ~req & ~retry & ~csr_ack & ~ack_sync & ready_sync;
  assign done = req & ack_sync;
  assign dropped = req & ~ack_sync & ~ready_sync;
  assign resend = retry & ~ack_sync & ready_sync;

  // Hold the request for the other side
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write <= csr_write;
      hold_addr <= csr_addr[15:2];
      hold_wdata <= csr_wdata;
    end
  end

  // Raise, drop and resend the request
  // A dp_clk reset drops ready while the request is up, so the request is
  // lowered and raised again from the held copy once that side is ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      retry <= 1'b0;
    end else if (accept || resend) begin
      req <= 1'b1;
      retry <= 1'b0;
    end else if (done) begin
      req <= 1'b0;
    end else if (dropped) begin
      req <= 1'b0;
      retry <= 1'b1;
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
  assert property (@(posedge clk) disable iff (!rst_n) !(req && retry));

endmodule
