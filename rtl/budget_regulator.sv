// Bandwidth budgets of the eight requestors and the regulation period.
// Every budget is set to its REFILL at each period boundary and at an apply, unless requests
// admitted before an apply need more, and a charge from the selector is written at the same
// edge as the issue register. Both charged values are
// computed ahead for every requestor, so the selector's one-hot charges only have to select one,
// and the eligibility bits, which are exact for the budget register as it stands, likewise.
module budget_regulator
  import sweetgum_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apply_pulse,
  input  logic [15:0]      period,
  input  logic [7:0][15:0] refill,
  input  logic [7:0]       cost_act,
  input  logic [7:0]       cost_hit,
  input  logic [7:0]       charge_act,
  input  logic [7:0]       charge_hit,
  input  logic [7:0][15:0] reserved,
  input  logic [7:0]       requestor_drained,
  output logic [7:0][15:0] budget,
  output logic [7:0]       budget_raised,
  output logic [8:0]       cost_total,
  output logic [7:0]       eligible_hit,
  output logic [7:0]       eligible_miss,
  output logic [7:0][7:0]  bank_eligible_hit,
  output logic [7:0][7:0]  bank_eligible_miss
);

  logic [15:0]     period_left;
  logic [15:0]     period_restart;
  logic            period_end;
  logic [8:0]      new_cost_total;
  logic [8:0]      two_hit;
  logic [9:0]      two_act_hit;
  logic [9:0]      act_two_hit;
  logic [2:0][9:0] threshold;
  logic [7:0][1:0] eligible;
  logic [7:0][1:0] eligible_next;
  logic [7:0]      account_load;

  // Period counter
  // The counter resets to zero, so the first cycle after a reset is a boundary and the budgets
  // take the REFILL defaults of the configuration.
  assign period_end = apply_pulse | (period_left == 16'd0);
  assign period_restart = period - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      period_left[3:0] <= 4'd0;
    else if (period_end)
      period_left[3:0] <= period_restart[3:0];
    else
      period_left[3:0] <= period_left[3:0] - 4'd1;
  end

  // The upper twelve bits load only at a boundary or when the lower four wrap, so within a
  // period only four bits of the counter are clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      period_left[15:4] <= 12'd0;
    else if (period_end)
      period_left[15:4] <= period_restart[15:4];
    else if (period_left[3:0] == 4'd0)
      period_left[15:4] <= period_left[15:4] - 12'd1;
  end

  // Cost sums
  // They only change at an apply, which also refills every budget, and a refill compares with
  // the single costs. A charge is never taken in that cycle, so a stale sum is never used.
  // The sums load only at a period boundary. Every apply and the first cycle after a reset are
  // boundaries, and the costs change at no other time.
  assign new_cost_total = {1'b0, cost_act} + {1'b0, cost_hit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_total <= 9'd0;
      two_hit <= 9'd0;
      two_act_hit <= 10'd0;
      act_two_hit <= 10'd0;
    end else if (period_end) begin
      cost_total <= new_cost_total;
      two_hit <= {cost_hit, 1'b0};
      two_act_hit <= {1'b0, cost_act, 1'b0} + {2'b00, cost_hit};
      act_two_hit <= {2'b00, cost_act} + {1'b0, cost_hit, 1'b0};
    end
  end

  // Compare thresholds
  // A charged budget covers a cost exactly when the budget before the charge covers both costs.
  // At a boundary the same compares take the starting budget and the costs of one command.
  assign threshold[0] = period_end ? {2'b00, cost_hit} : {1'b0, two_hit};
  assign threshold[1] = period_end ? {1'b0, new_cost_total} : two_act_hit;
  assign threshold[2] = act_two_hit;

  // Budgets and eligibility
  // The eligibility bits are registers, so the overdraft guard and the banks' picks start from
  // flops. Their next values are selected by the charge like the budget itself.
  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : account
    logic [15:0]     after_act;
    logic [15:0]     after_hit;
    logic [15:0]     owed;
    logic            raised;
    logic [15:0]     start_value;
    logic [15:0]     compared;
    logic [2:0]      covered;
    logic [1:0]      charged_act;
    logic [1:0]      charged_hit;

    assign after_act = budget[requestor] - {8'd0, cost_act};
    assign after_hit = budget[requestor] - {8'd0, cost_hit};

    // Budget at a boundary
    // An apply that lowers a REFILL or raises a cost while requests wait would leave them in
    // their windows with no budget, holding the windows and a write hold against the other
    // requestors. So the waiting requests keep their reservation, and at least the cost of one
    // request, and the requestor is not admitted while its budget is above its REFILL.
    always_comb begin
      owed = '0;
      if (!requestor_drained[requestor])
        owed = reserved[requestor] > 16'(new_cost_total) ? reserved[requestor] : 16'(new_cost_total);
    end

    assign raised = owed > refill[requestor];
    assign start_value = raised ? owed : refill[requestor];
    assign compared = period_end ? start_value : budget[requestor];

    // The cost sums fit in 10 bits, so the upper bits only need an OR.
    for (genvar index = 0; index < 3; index++) begin : compare
      assign covered[index] = (|compared[15:10]) | (compared[9:0] >= threshold[index]);
    end

    // Bits from high to low: covers ACT and column command, covers a column command
    assign charged_act = {covered[1], eligible_miss[requestor]};
    assign charged_hit = {covered[2], covered[0]};

    // A charge in the boundary cycle belongs to the period that ends, so the refill wins. The
    // charged values are an AND-OR of the precomputed ones, because a select between them lets
    // synthesis share one subtractor behind the late charge.
    assign account_load[requestor] = period_end | charge_act[requestor] | charge_hit[requestor];
    assign eligible_next[requestor] = period_end ? covered[1:0]
                                    : ({2{charge_act[requestor]}} & charged_act) | ({2{charge_hit[requestor]}} & charged_hit);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        budget[requestor] <= 16'd0;
        budget_raised[requestor] <= 1'b0;
        eligible[requestor] <= 2'b00;
      end else if (period_end) begin
        budget[requestor] <= start_value;
        budget_raised[requestor] <= raised;
        eligible[requestor] <= eligible_next[requestor];
      end else if (charge_act[requestor] | charge_hit[requestor]) begin
        budget[requestor] <= ({16{charge_act[requestor]}} & after_act) | ({16{charge_hit[requestor]}} & after_hit);
        eligible[requestor] <= eligible_next[requestor];
      end
    end

    assign eligible_hit[requestor] = eligible[requestor][0];
    assign eligible_miss[requestor] = eligible[requestor][1];
  end

  // Copies of the eligibility for the banks
  // Each bank gets its own registers, placed beside its window, so that neither the selector's
  // guard nor the banks' picks start from one flop that fans out across the die. The keep
  // attribute stops synthesis from merging the equal registers back into one.
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_eligible_hit[bank] <= 8'd0;
        bank_eligible_miss[bank] <= 8'd0;
      end else begin
        for (int requestor = 0; requestor < REQUESTORS; requestor++) begin
          if (account_load[requestor]) begin
            bank_eligible_hit[bank][requestor] <= eligible_next[requestor][0];
            bank_eligible_miss[bank][requestor] <= eligible_next[requestor][1];
          end
        end
      end
    end
  end

endmodule
