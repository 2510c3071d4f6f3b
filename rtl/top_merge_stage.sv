module top_merge_stage #(
  parameter bit FIRST = 1'b0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              advance_next,

  input  logic              up_valid,
  input  logic [511:0]      up_data,
  input  logic [63:0]       up_keep,
  input  logic              up_last,
  input  logic [71:0]       up_user,

  input  logic [1:0]        out_valid,
  output logic [1:0]        out_ready,
  input  logic [1:0][511:0] out_data,
  input  logic [1:0][63:0]  out_keep,
  input  logic [1:0]        out_last,
  input  logic [1:0][71:0]  out_user,
  input  logic [1:0]        in_credit,
  input  logic [1:0]        key_ready,

  input  logic [1:0]        grant,
  output logic [1:0]        done,
  output logic [1:0]        credit_return,
  output logic [1:0]        key_ready_q,

  output logic              down_valid,
  output logic [511:0]      down_data,
  output logic [63:0]       down_keep,
  output logic              down_last,
  output logic [71:0]       down_user
);

  logic       advance;
  logic [1:0] enabled;
  logic [1:0] enabled_next;
  logic [1:0] last_taken;
  logic       select_valid;
  logic [648:0] select_beat;

  assign last_taken   = out_valid & out_ready & out_last;
  assign enabled_next = (enabled & ~last_taken) | grant;

  // beat select
  if (FIRST) begin : g_west_end
    // the west end has no upstream stage, so its beat takes slice 1 whenever
    // slice 0 is not enabled. the beat is then loaded without down_valid when
    // neither slice is enabled, which nothing downstream reads
    always_comb begin
      if (enabled[0]) begin
        select_valid = out_valid[0];
      end else begin
        select_valid = out_valid[1] & enabled[1];
      end
    end

    assign select_beat = enabled[0] ? {out_user[0], out_last[0], out_keep[0], out_data[0]}
                                    : {out_user[1], out_last[1], out_keep[1], out_data[1]};
  end else begin : g_chain
    // the upstream stage is empty whenever a slice here is enabled
    always_comb begin
      if (enabled[0]) begin
        select_valid = out_valid[0];
        select_beat  = {out_user[0], out_last[0], out_keep[0], out_data[0]};
      end else if (enabled[1]) begin
        select_valid = out_valid[1];
        select_beat  = {out_user[1], out_last[1], out_keep[1], out_data[1]};
      end else begin
        select_valid = up_valid;
        select_beat  = {up_user, up_last, up_keep, up_data};
      end
    end
  end

  // beat bank, moves with the whole chain
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    {down_user, down_last, down_keep, down_data} <= select_beat;
  end

  // out_ready is enabled & advance, held in its own register to drive the slice pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance       <= 1'b0;
      enabled       <= 2'b00;
      out_ready     <= 2'b00;
      done          <= 2'b00;
      down_valid    <= 1'b0;
      credit_return <= 2'b00;
      key_ready_q   <= 2'b00;
    end else begin
      advance       <= advance_next;
      enabled       <= enabled_next;
      out_ready     <= enabled_next & {2{advance_next}};
      done          <= last_taken;
      credit_return <= in_credit;
      key_ready_q   <= key_ready;
      if (advance) begin
        down_valid <= select_valid;
      end
    end
  end

endmodule
