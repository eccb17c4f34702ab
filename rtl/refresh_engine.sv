// All-bank refresh interval counter
module refresh_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] interval,
  input  logic        refresh_issued,
  output logic        soon,
  output logic        due
);

  logic [15:0] cycles_left;
  logic [15:0] restart_value;
  logic        restart;
  logic        interval_over;
  logic        enabled_q;

  // The count restarts in the first cycle with refresh on, when the interval of the apply that
  // turned it on is in place, so the first refresh falls due REFRESH_INTERVAL cycles later.
  assign interval_over = cycles_left == 16'd0;
  assign restart = ~enable | ~enabled_q | interval_over;
  assign restart_value = interval - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enabled_q <= 1'b0;
    else
      enabled_q <= enable;
  end

  // Interval count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles_left[3:0] <= 4'd0;
    else if (restart)
      cycles_left[3:0] <= restart_value[3:0];
    else
      cycles_left[3:0] <= cycles_left[3:0] - 4'd1;
  end

  // The upper twelve bits load only at a restart or when the lower four wrap, so between
  // refreshes only four bits of the count are clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles_left[15:4] <= 12'd0;
    else if (restart)
      cycles_left[15:4] <= restart_value[15:4];
    else if (cycles_left[3:0] == 4'd0)
      cycles_left[15:4] <= cycles_left[15:4] - 12'd1;
  end

  // No ACT is sent in the last eight cycles before a refresh falls due, so that an ACT's
  // column command can follow it before the PREab closes the row.
  assign soon = enable & enabled_q & (cycles_left[15:3] == 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      due <= 1'b0;
    else if (~enable)
      due <= 1'b0;
    else if (interval_over)
      due <= 1'b1;
    else if (refresh_issued)
      due <= 1'b0;
  end

endmodule
