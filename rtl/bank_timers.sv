// Same-bank DRAM timers of one bank
module bank_timers
  import sweetgum_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       grant_act,
  input  logic       grant_precharge,
  input  logic       grant_read,
  input  logic       grant_write,
  input  logic       precharge_all,
  input  logic [1:0] issue_phase,
  output logic       act_ready,
  output logic [1:0] act_phase,
  output logic       column_ready,
  output logic [1:0] column_phase,
  output logic       precharge_ready,
  output logic [1:0] precharge_phase,
  output logic       running
);

  // Each wait is the earliest phase for a candidate offered in the current cycle, which
  // reaches the issue register one cycle later. A bank's next command is therefore at
  // least two cycles (8 nCK) behind the one that set the wait.
  localparam int NEXT_ISSUE = 8;

  function automatic logic [3:0] wait_after(input logic [1:0] phase, input int spacing);
    int remaining;
    remaining = int'(phase) + spacing - NEXT_ISSUE;
    return (remaining > 0) ? 4'(remaining) : 4'd0;
  endfunction

  function automatic logic [3:0] one_cycle_later(input logic [3:0] remaining);
    return (remaining > 4'd4) ? remaining - 4'd4 : 4'd0;
  endfunction

  logic [3:0] act_wait_q;
  logic [3:0] column_wait_q;
  logic [3:0] precharge_wait_q;
  logic [3:0] act_wait_next;
  logic [3:0] column_wait_next;
  logic [3:0] precharge_wait_next;
  logic [3:0] precharge_decayed;
  logic [3:0] precharge_set;

  // PRE or PREab to ACT
  always_comb begin
    act_wait_next = one_cycle_later(act_wait_q);
    if (grant_precharge) begin
      act_wait_next = wait_after(issue_phase, T_RP_PB);
    end else if (precharge_all) begin
      act_wait_next = wait_after(issue_phase, T_RP_AB);
    end
  end

  // ACT to RD or WR
  always_comb begin
    column_wait_next = one_cycle_later(column_wait_q);
    if (grant_act) begin
      column_wait_next = wait_after(issue_phase, T_RCD);
    end
  end

  // ACT, RD or WR to PRE
  // A RD soon after its ACT can leave less than tRAS, so the larger wait is kept.
  always_comb begin
    precharge_decayed = one_cycle_later(precharge_wait_q);
    precharge_set = 4'd0;
    if (grant_act) begin
      precharge_set = wait_after(issue_phase, T_RAS);
    end else if (grant_read) begin
      precharge_set = wait_after(issue_phase, T_RD_TO_PRE);
    end else if (grant_write) begin
      precharge_set = wait_after(issue_phase, T_WR_TO_PRE);
    end
    precharge_wait_next = (precharge_set > precharge_decayed) ? precharge_set : precharge_decayed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_wait_q <= 4'd0;
      column_wait_q <= 4'd0;
      precharge_wait_q <= 4'd0;
    end else begin
      act_wait_q <= act_wait_next;
      column_wait_q <= column_wait_next;
      precharge_wait_q <= precharge_wait_next;
    end
  end

  // Waits for the next offer
  assign act_ready = act_wait_next < 4'd4;
  assign act_phase = act_wait_next[1:0];
  assign column_ready = column_wait_next < 4'd4;
  assign column_phase = column_wait_next[1:0];
  assign precharge_ready = precharge_wait_next < 4'd4;
  assign precharge_phase = precharge_wait_next[1:0];
  assign running = |{act_wait_next, column_wait_next, precharge_wait_next};

endmodule
