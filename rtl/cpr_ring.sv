// Register ring slice: shift register, hold registers and the request to the core.
module cpr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  output logic [62:0] hold,
  output logic        request,
  input  logic        core_ack,
  input  logic [4:0]  core_status   // {defaults, refused, short_block, overflow, late_pilot}
);

  // CORE SIGNALS INTO THE RING DOMAIN
  logic       ack_seen;
  logic [4:0] status_seen;

  cpr_sync #(
    .WIDTH (6)
  ) u_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in ({core_ack, core_status}),
    .sync_out ({ack_seen, status_seen})
  );

  // UPDATE HANDSHAKE
  logic update_accept;
  logic update_refused;
  logic refused_local;  // update while a request was open

  assign update_accept = ring_update & ~ring_rst & ~request & ~ack_seen;
  assign update_refused = ring_update & (request | ack_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      refused_local <= 1'b0;
    end else begin
      if (update_accept) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      if (update_refused) begin
        refused_local <= 1'b1;
      end
    end
  end

  // HOLD REGISTERS
  // The hold registers have no reset, because a ring reset must keep them,
  // so their clock gate leaves the reset out of its enable.
  logic hold_clk;

  cpr_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (update_accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [68:0] shift_reg;

  always_ff @(posedge hold_clk) begin
    hold <= shift_reg[62:0];
  end

  // SHIFT REGISTER
  logic [5:0] status;

  assign status = {status_seen[4], request, status_seen[3] | refused_local, status_seen[2:0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shift_reg <= '0;
    end else if (ring_capture) begin
      shift_reg <= {status, hold};
    end else if (ring_shift) begin
      shift_reg <= {ring_in, shift_reg[68:1]};
    end
  end

  assign ring_out = shift_reg[0];

endmodule
