// Sweep state logic added to the release layout

module amc_status_state (
  input  logic        clk,
  input  logic        reset_local_qn,
  input  logic        retune_valid_qn,
  input  logic        retune_accept_qn,
  input  logic        cfg_write_qn,
  input  logic        pending_qn,
  input  logic        dwell_open_qn,
  input  logic [2:0]  dwell_qn,
  input  logic [15:0] settle_qn,
  input  logic [3:1]  snap_start,
  input  logic [3:1]  snap_hold,
  output logic [3:1]  snap_next
);

  // The inputs are the inverted outputs of the release's scan flops.
  logic        reset_local_n;
  logic        retune_valid;
  logic        retune_accept;
  logic        cfg_write;
  logic        pending;
  logic        dwell_open;
  logic [2:0]  dwell;
  logic [15:0] settle;
  logic [15:0] settle_length;

  logic        valid_q;
  logic        state_command;
  logic [15:0] settle_left;
  logic        settle_open;
  logic        state_settle;
  logic        state_sweep;

  assign reset_local_n = !reset_local_qn;
  assign retune_valid = !retune_valid_qn;
  assign retune_accept = !retune_accept_qn;
  assign cfg_write = !cfg_write_qn;
  assign pending = !pending_qn;
  assign dwell_open = !dwell_open_qn;
  assign dwell = ~dwell_qn;
  assign settle = ~settle_qn;
  assign settle_length = (settle < 16'd16) ? 16'd16 : settle;

  // Sweep state registers
  always_ff @(posedge clk) begin
    valid_q <= retune_valid;
    state_command <= valid_q;
    settle_left <= retune_accept ? settle_length : settle_left - 16'd1;
    state_settle <= settle_open && !cfg_write;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      settle_open <= 1'b0;
      state_sweep <= 1'b0;
    end else begin
      settle_open <= retune_accept || (settle_open && settle_left != 16'd1 && !cfg_write);
      state_sweep <= (state_sweep || (dwell_open && dwell == 3'd0)) && !valid_q && !(cfg_write && !pending);
    end
  end

  // Snapshot bits 3:1, where the release loads 0 at a packet start
  assign snap_next = snap_hold | (snap_start & {state_sweep, state_settle, state_command});

endmodule
