// Admits at most one FIFO head per cycle into the admission register, which every bank sees.
// A head is eligible while the scheduler is enabled, its bank has a credit, and its budget less
// the reservations of its waiting requests covers one more request at the worst cost, unless
// the budget was raised above REFILL for requests admitted before an apply. RANK 0
// heads go first, then critical heads, then the lower RANK, then the lower requestor number,
// so that a RANK 0 read keeps its latency bound against other requestors' critical traffic.
// Credits, reservations and the counts of waiting requests are given back as commands pass
// the issue register.
module admission_arbiter
  import sweetgum_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // FIFO heads
  input  logic [7:0]       fifo_valid,
  input  fifo_word_t [7:0] fifo_word,
  output logic [7:0]       fifo_pop,
  output logic [7:0]       requestor_drained,

  // Configuration and budgets
  input  logic             sched_enable,
  input  logic [7:0]       cost_act,
  input  logic [7:0]       cost_hit,
  input  logic [8:0]       cost_total,
  input  logic [7:0][2:0]  rank,
  input  logic [7:0][15:0] budget,
  input  logic [7:0]       budget_raised,
  output logic [7:0][15:0] reserved,

  // Banks and selector
  input  logic [7:0]       bank_empty,
  input  issue_t           issue,
  output logic             admit_valid,
  output logic [2:0]       admit_bank,
  output header_t          admit_header,
  output logic             hold_set,
  output logic [2:0]       hold_bank
);

  localparam int CREDITS = BACKLOG_DEPTH + WINDOW_DEPTH;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int WAITING_BITS = $clog2(BANKS * CREDITS + 1);

  logic [7:0][2:0]  head_bank;
  logic [7:0][7:0]  head_bank_select;
  header_t [7:0]    head_header;
  logic [7:0]       head_critical;
  logic [7:0]       headroom;
  logic [7:0]       bank_has_credit;
  logic [7:0]       bank_idle;
  logic [7:0]       eligible;
  logic [7:0][7:0]  ahead;
  logic [7:0]       grant;
  logic [2:0]       admit_bank_next;
  header_t          admit_header_next;
  logic [7:0]       hold_candidate;
  logic [7:0]       bank_taken;
  logic [7:0]       bank_returned;
  logic [7:0]       in_flight;
  logic [7:0]       last_admitted;
  logic [7:0]       previous_admitted;
  logic             issue_column;
  logic [7:0]       issue_requestor_select;
  logic [8:0]       release_amount;
  logic [7:0]       column_done;
  logic [7:0]       last_done;
  logic [7:0][16:0] reserved_with_new;
  logic [15:0]      releasing_reserved;
  logic [17:0]      released_difference;
  logic [17:0]      released_with_new_difference;
  logic [15:0]      released_kept;
  logic [15:0]      released_with_new_kept;

  // Issue register
  assign issue_column = issue.valid & issue.from_bank & ((issue.kind == CMD_RD) | (issue.kind == CMD_WR));
  assign issue_requestor_select = issue.valid & issue.from_bank ? 8'd1 << issue.requestor : 8'd0;

  always_comb begin
    release_amount = 9'd0;
    if ((issue.kind == CMD_ACT) & issue.release_act)
      release_amount = {1'b0, cost_act};
    else if ((issue.kind == CMD_RD) | (issue.kind == CMD_WR))
      release_amount = issue.release_act ? cost_total : {1'b0, cost_hit};
  end

  // Head decode
  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : head
    fifo_word_t word;

    assign word = fifo_word[requestor];
    assign head_critical[requestor] = word.critical;
    assign head_bank[requestor] = word.address[5:3];
    assign head_bank_select[requestor] = 8'd1 << head_bank[requestor];
    assign head_header[requestor].row = word.address[26:13];
    assign head_header[requestor].column = {word.address[12:6], word.address[2:0]};
    assign head_header[requestor].requestor = 3'(requestor);
    assign head_header[requestor].id = word.id;
    assign head_header[requestor].write = word.write;

    assign bank_idle[requestor] = |(head_bank_select[requestor] & bank_empty & ~in_flight);
    assign hold_candidate[requestor] = ~word.write & (rank[requestor] == 3'd0) & bank_idle[requestor];

    // A bank takes no admission in the cycle after one, because back-to-back admissions keep its
    // landing buffer full and the refill reads off the SRAM port.
    assign eligible[requestor] = fifo_valid[requestor] & sched_enable & headroom[requestor]
                               & |(head_bank_select[requestor] & bank_has_credit & ~last_admitted);
  end

  // Priority
  // ahead[i][j] is set when head i goes before head j: RANK 0, then critical, then RANK, then number.
  for (genvar first = 0; first < REQUESTORS; first++) begin : order
    for (genvar second = 0; second < REQUESTORS; second++) begin : versus
      logic rank_ahead;
      logic critical_ahead;
      logic first_top;
      logic second_top;

      if (first < second) begin : lower_number
        assign rank_ahead = rank[first] <= rank[second];
      end else begin : higher_number
        assign rank_ahead = rank[first] < rank[second];
      end

      assign critical_ahead = (head_critical[first] & ~head_critical[second])
                            | (~(head_critical[second] & ~head_critical[first]) & rank_ahead);
      assign first_top = rank[first] == 3'd0;
      assign second_top = rank[second] == 3'd0;
      assign ahead[first][second] = (first_top & ~second_top) | (~(second_top & ~first_top) & critical_ahead);
    end
  end

  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : choice
    logic [7:0] beaten;

    assign beaten = eligible & ~ahead[requestor] & ~(8'd1 << requestor);
    assign grant[requestor] = eligible[requestor] & ~|beaten;
  end

  assign fifo_pop = grant;

  // Admission register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
      hold_set <= 1'b0;
    end else begin
      admit_valid <= |grant;
      hold_set <= |(grant & hold_candidate);
    end
  end

  always_comb begin
    admit_bank_next = '0;
    admit_header_next = '0;
    for (int requestor = 0; requestor < REQUESTORS; requestor++) begin
      admit_bank_next = admit_bank_next | ({3{grant[requestor]}} & head_bank[requestor]);
      admit_header_next = admit_header_next | ({32{grant[requestor]}} & head_header[requestor]);
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      admit_bank <= admit_bank_next;
      admit_header <= admit_header_next;
    end
  end

  assign hold_bank = admit_bank;

  // Admissions not yet seen in bank_empty
  // bank_empty is registered behind the landing buffer, so a request is missing from it while it
  // is in the admission register and for one cycle after. Those two count as waiting requests.
  assign last_admitted = admit_valid ? 8'd1 << admit_bank : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_admitted <= '0;
    else
      previous_admitted <= last_admitted;
  end

  assign in_flight = last_admitted | previous_admitted;

  // Bank credits
  always_comb begin
    bank_taken = '0;
    for (int requestor = 0; requestor < REQUESTORS; requestor++)
      bank_taken = bank_taken | ({8{grant[requestor]}} & head_bank_select[requestor]);
  end

  assign bank_returned = issue_column ? 8'd1 << issue.bank : 8'd0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : credit
    logic [CREDIT_BITS-1:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count <= CREDIT_BITS'(CREDITS);
      else if (bank_taken[bank] != bank_returned[bank])
        count <= bank_taken[bank] ? count - 1'b1 : count + 1'b1;
    end

    assign bank_has_credit[bank] = |count;
  end

  // Waiting requests
  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : waiting
    logic [WAITING_BITS-1:0] count;

    assign column_done[requestor] = issue_column & issue_requestor_select[requestor];
    assign last_done[requestor] = count == WAITING_BITS'(column_done[requestor]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count <= '0;
      else if (grant[requestor] != column_done[requestor])
        count <= grant[requestor] ? count + 1'b1 : count - 1'b1;
    end

    assign requestor_drained[requestor] = count == '0;
  end

  // Reservations
  // Only the requestor in the issue register releases, so its new reservation is worked out
  // once. Releases are taken at the costs in force when the command issues, and after an apply
  // that changes the costs they can differ from what was reserved, so the result is floored at
  // zero and cleared whenever the requestor has nothing waiting. A sum after an admission fits
  // in 16 bits, because the admission needed a budget at least as large.
  always_comb begin
    releasing_reserved = '0;
    for (int requestor = 0; requestor < REQUESTORS; requestor++)
      releasing_reserved = releasing_reserved | ({16{issue_requestor_select[requestor]}} & reserved[requestor]);
  end

  assign released_difference = {2'b00, releasing_reserved} - {9'd0, release_amount};
  assign released_with_new_difference = {2'b00, releasing_reserved} + {9'd0, cost_total} - {9'd0, release_amount};
  assign released_kept = released_difference[17] ? 16'd0 : released_difference[15:0];
  assign released_with_new_kept = released_with_new_difference[17] ? 16'd0 : released_with_new_difference[15:0];

  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : reservation
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        reserved[requestor] <= '0;
      else if (grant[requestor] & issue_requestor_select[requestor])
        reserved[requestor] <= released_with_new_kept;
      else if (grant[requestor])
        reserved[requestor] <= reserved_with_new[requestor][15:0];
      else if (last_done[requestor]) begin
        // Cleared only when not already clear, so that in idle, where every requestor is
        // drained, the reservations hold and their clock gates stay closed.
        if (reserved[requestor] != '0)
          reserved[requestor] <= '0;
      end
      else if (issue_requestor_select[requestor])
        reserved[requestor] <= released_kept;
    end

    assign reserved_with_new[requestor] = {1'b0, reserved[requestor]} + {8'd0, cost_total};
    assign headroom[requestor] = ~budget_raised[requestor] & ({1'b0, budget[requestor]} >= reserved_with_new[requestor]);
  end

endmodule
