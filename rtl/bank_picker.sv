// Candidate pick of one bank. Eligible row hits go first unless the selector or the streak
// limiter holds the bank to oldest first, and one age pick then takes the oldest of what
// is left. The pick is a one-hot vector and every candidate field is an AND-OR of it, so
// that the late eligibility bits pass through few gates. A candidate is registered in every
// cycle in which one is ready, before the decision on the last one is known; the selector
// refuses the one that follows a grant to this bank.
module bank_picker
  import sweetgum_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [DEPTH-1:0]            valid,
  input  logic [DEPTH-1:0]            hit,
  input  logic [DEPTH-1:0]            act_reserved,
  input  header_t [DEPTH-1:0]         header,
  input  logic [DEPTH-1:0][DEPTH-1:0] older_than,
  input  logic                        open,
  input  logic                        act_ready,
  input  logic [1:0]                  act_phase,
  input  logic                        column_ready,
  input  logic [1:0]                  column_phase,
  input  logic                        precharge_ready,
  input  logic [1:0]                  precharge_phase,
  input  logic [REQUESTORS-1:0]       eligible_hit,
  input  logic [REQUESTORS-1:0]       eligible_miss,
  input  logic                        oldest_first_hold,
  input  logic [3:0]                  streak_limit,
  input  logic                        grant_column,
  output candidate_t                  candidate
);

  // Streak limiter
  // The count holds column commands sent for hits while an older miss waited. It restarts
  // at a column command with no older miss, which in oldest-first order is the one for
  // the miss that the limit was waiting for.
  logic [3:0] streak_q;
  logic [3:0] streak_next;
  logic       candidate_older_miss_q;
  logic       older_miss_q;
  logic       limit_on;
  logic       at_limit;
  logic       step_reaches_limit;
  logic       oldest_first;

  assign limit_on = streak_limit != 4'd0;
  assign at_limit = limit_on & (streak_q >= streak_limit);
  assign step_reaches_limit = limit_on & ((5'(streak_q) + 5'd1) >= 5'(streak_limit));
  assign oldest_first = oldest_first_hold | (grant_column ? (older_miss_q & step_reaches_limit) : at_limit);

  always_comb begin
    streak_next = streak_q;
    if (grant_column) begin
      if (!older_miss_q) begin
        streak_next = 4'd0;
      end else if (streak_q != 4'hf) begin
        streak_next = streak_q + 4'd1;
      end
    end
  end

  // Eligible entries
  // Each entry's requestor is decoded into a hit mask or a miss mask ahead of the
  // eligibility bits, which then pass through one AND-OR.
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] hit_request;
  logic             any_hit_request;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic [REQUESTORS-1:0] requestor_select;
    logic [REQUESTORS-1:0] hit_mask;
    logic [REQUESTORS-1:0] miss_mask;

    assign requestor_select = REQUESTORS'(1) << header[i].requestor;
    assign hit_mask = (valid[i] & hit[i]) ? requestor_select : '0;
    assign miss_mask = (valid[i] & !hit[i]) ? requestor_select : '0;
    assign request[i] = |(hit_mask & eligible_hit) | |(miss_mask & eligible_miss);
  end

  assign hit_request = request & hit;
  assign any_hit_request = |hit_request;

  // Age pick
  logic [DEPTH-1:0] ranked;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] miss_older;

  assign ranked = (any_hit_request & !oldest_first) ? hit_request : request;

  for (genvar i = 0; i < DEPTH; i++) begin : age_pick
    assign pick[i] = ranked[i] & !(|(ranked & older_than[i]));
    assign miss_older[i] = |(valid & ~hit & older_than[i]);
  end

  // Candidate fields, AND-OR of the pick
  header_t    picked_header;
  logic       picked_hit;
  logic       picked_reserved;
  logic       picked_older_miss;
  logic [4:0] picked_entry;
  logic       picked_any;

  always_comb begin
    picked_header = '0;
    picked_hit = 1'b0;
    picked_reserved = 1'b0;
    picked_older_miss = 1'b0;
    picked_entry = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_header = picked_header | (pick[i] ? header[i] : '0);
      picked_hit = picked_hit | (pick[i] & hit[i]);
      picked_reserved = picked_reserved | (pick[i] & act_reserved[i]);
      picked_older_miss = picked_older_miss | (pick[i] & miss_older[i]);
      picked_entry = picked_entry | (pick[i] ? 5'(i) : 5'd0);
    end
  end

  assign picked_any = |pick;

  // Command and timer check
  command_t   picked_kind;
  logic       picked_ready;
  logic [1:0] picked_phase;
  logic       offer;

  always_comb begin
    if (picked_hit & picked_header.write) begin
      picked_kind = CMD_WR;
      picked_ready = column_ready;
      picked_phase = column_phase;
    end else if (picked_hit) begin
      picked_kind = CMD_RD;
      picked_ready = column_ready;
      picked_phase = column_phase;
    end else if (open) begin
      picked_kind = CMD_PRE;
      picked_ready = precharge_ready;
      picked_phase = precharge_phase;
    end else begin
      picked_kind = CMD_ACT;
      picked_ready = act_ready;
      picked_phase = act_phase;
    end
  end

  assign offer = picked_any & picked_ready;

  // Candidate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate.valid <= offer;
      if (offer) begin
        candidate.kind <= picked_kind;
        candidate.row <= picked_header.row;
        candidate.column <= picked_header.column;
        candidate.requestor <= picked_header.requestor;
        candidate.id <= picked_header.id;
        candidate.entry <= picked_entry;
        candidate.phase <= picked_phase;
        candidate.act_reserved <= picked_reserved;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_older_miss_q <= 1'b0;
      older_miss_q <= 1'b0;
      streak_q <= 4'd0;
    end else begin
      if (offer) begin
        candidate_older_miss_q <= picked_older_miss;
      end
      older_miss_q <= candidate_older_miss_q;
      streak_q <= streak_next;
    end
  end

endmodule
