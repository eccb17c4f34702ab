// Chooses at most one DRAM command per cycle and writes it into the issue register.
// A manual command goes first, then the refresh engine and the PREab owed after a reset, and
// only while none of these waits are the bank candidates considered. A candidate is refused
// when its bank was granted in the previous cycle, when its requestor's budget register does
// not cover it (for an ACT, together with one column command), when it is a write without a
// credit or during a write hold, when it is an ACT in the eight cycles before a refresh falls
// due, or when the rank timers push it past phase 3, and among the rest the lower RANK of the
// requestor wins, then the lower bank. The charge leaves as one-hot ACT and column vectors, so that the regulator
// writes the budget at the same edge as the issue register.
module command_selector
  import sweetgum_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic             sched_enable,
  input  logic             refresh_enable,
  input  logic             cke,
  input  logic             init_complete,
  input  logic [15:0]      refresh_interval,
  input  logic [7:0][2:0]  rank,
  input  logic             apply_pulse,
  input  logic             manual_pending,
  input  logic [1:0]       manual_command,
  input  logic [15:0]      manual_mrw,
  output logic             manual_done,

  // Banks
  input  candidate_t [7:0] candidate,
  input  logic [7:0]       bank_empty,
  output logic [7:0]       hold_bank,

  // Regulator and arbiter
  input  logic [7:0]       eligible_hit,
  input  logic [7:0]       eligible_miss,
  output logic [7:0]       charge_act,
  output logic [7:0]       charge_hit,
  input  logic             hold_set,
  input  logic [2:0]       hold_set_bank,

  // Data path
  input  logic             write_credit,

  output issue_t           issue
);

  logic             issue_all_banks;
  logic             issue_write;
  logic [7:0]       issue_bank_select;
  logic [7:0]       bank_open;
  logic [7:0]       bank_open_next;
  logic             any_open;
  logic             rows_known;
  logic [6:0]       blocked;
  logic [6:0][2:0]  earliest;
  logic             refresh_allowed;
  logic             refresh_issued;
  logic             refresh_due;
  logic             refresh_soon;
  logic             manual_issued;
  logic             manual_active;
  logic             manual_needs_preab;
  command_t         manual_kind;
  logic             startup_preab;
  logic             system_wanted;
  command_t         system_kind;
  logic             system_go;
  logic [1:0]       system_phase;
  logic             commands_allowed;
  logic             banks_allowed;
  logic [7:0]       credits;
  logic             issue_read;
  logic             hold_update;
  logic             credit_available;
  logic             write_allowed;
  logic [7:0]       offer_ok;
  logic [7:0][2:0]  offer_rank;
  logic [7:0][1:0]  offer_phase;
  logic [7:0][7:0]  offer_requestor;
  logic [7:0]       offer_act;
  logic [7:0]       offer_pre;
  logic [7:0]       offer_column;
  logic [7:0][7:0]  ahead;
  logic [7:0]       grant;
  issue_t           issue_next;
  logic [2:0]       issue_kind_next;

  function automatic logic [1:0] phase_of(input logic [2:0] thermometer);
    return {thermometer[1], thermometer[2] | (thermometer[0] & ~thermometer[1])};
  endfunction

  // Issue register contents
  assign issue_all_banks = issue.valid & ((issue.kind == CMD_PREAB) | (issue.kind == CMD_REFAB) | (issue.kind == CMD_MRW));
  assign issue_write = issue.valid & issue.from_bank & (issue.kind == CMD_WR);
  assign issue_bank_select = issue.valid & issue.from_bank ? 8'd1 << issue.bank : 8'd0;

  // Open banks
  // Every bank counts as possibly open after a reset, until the first command on all banks.
  always_comb begin
    bank_open_next = bank_open;
    if (issue_all_banks)
      bank_open_next = '0;
    else if (issue.kind == CMD_ACT)
      bank_open_next = bank_open | issue_bank_select;
    else if (issue.kind == CMD_PRE)
      bank_open_next = bank_open & ~issue_bank_select;
  end

  assign any_open = |bank_open_next;

  // Both registers only change with a command in the issue register, so they load only then
  // and their clock gate stays closed while the block idles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '1;
      rows_known <= 1'b0;
    end else if (issue.valid) begin
      bank_open <= bank_open_next;
      rows_known <= rows_known | issue_all_banks;
    end
  end

  // Timers and refresh
  rank_timers u_rank_timers (
    .clk     (clk),
    .rst_n   (rst_n),
    .issue   (issue),
    .blocked (blocked),
    .earliest(earliest)
  );

  // The count runs while dfi_init_complete is low, so that refreshes keep their grid, and a
  // refresh that falls due then waits in commands_allowed like any other command.
  assign refresh_allowed = refresh_enable & cke;
  assign refresh_issued = issue.valid & (issue.kind == CMD_REFAB);

  refresh_engine u_refresh_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (refresh_allowed),
    .interval      (refresh_interval),
    .refresh_issued(refresh_issued),
    .soon          (refresh_soon),
    .due           (refresh_due)
  );

  // Manual command
  // manual_pending stays up in the cycle in which the command is in the issue register, so
  // manual_issued masks it for that cycle.
  assign manual_active = manual_pending & (manual_command != MANUAL_NONE) & ~manual_issued;
  assign manual_needs_preab = any_open & ((manual_command == MANUAL_MRW) | (manual_command == MANUAL_REFAB));

  always_comb begin
    case (manual_command)
      MANUAL_MRW:
        manual_kind = CMD_MRW;
      MANUAL_REFAB:
        manual_kind = CMD_REFAB;
      default:
        manual_kind = CMD_PREAB;
    endcase
    if (manual_needs_preab)
      manual_kind = CMD_PREAB;
  end

  // Commands on all banks
  // After a reset the device's open rows are unknown, so bank traffic waits for a PREab. The
  // rows are known only once that PREab has left the issue register, so it must not be chosen
  // again while it sits there.
  assign commands_allowed = cke & init_complete;
  assign startup_preab = ~rows_known & ~issue_all_banks & sched_enable & ~&bank_empty;
  assign system_wanted = manual_active | refresh_due | startup_preab;

  always_comb begin
    if (manual_active)
      system_kind = manual_kind;
    else if (refresh_due & ~any_open)
      system_kind = CMD_REFAB;
    else
      system_kind = CMD_PREAB;
  end

  assign system_go = system_wanted & commands_allowed & ~blocked[system_kind];
  assign system_phase = phase_of(earliest[system_kind]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      manual_issued <= 1'b0;
    else
      manual_issued <= system_go & manual_active & ~manual_needs_preab;
  end

  // An apply that takes effect at the edge at which the command enters the issue register has
  // already queued its own MANUAL_CMD, so that one must not be marked done.
  assign manual_done = manual_issued & ~apply_pulse;

  // Write credits
  // The count takes a write from the issue register, one cycle after its choice, so a write in
  // the issue register is subtracted before the next write is allowed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 8'd0;
    else if (write_credit != issue_write)
      credits <= write_credit ? credits + 8'd1 : credits - 8'd1;
  end

  assign credit_available = (credits > 8'd1) | ((credits == 8'd1) & ~issue_write);

  // Write hold
  // A hold ends only with its read's column command. The read is its bank's oldest request, its
  // bank picks oldest first and goes before the other banks, and its budget is reserved, so the
  // hold always ends; ending it earlier, at a period boundary, let writes in ahead of the read.
  // The eight bits share one load enable, so that they share one clock gate.
  assign issue_read = issue.valid & issue.from_bank & (issue.kind == CMD_RD);
  assign hold_update = hold_set | issue_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : hold
    logic read_issued;
    logic hold_next;

    assign read_issued = issue_bank_select[bank] & (issue.kind == CMD_RD);
    assign hold_next = (hold_set & (hold_set_bank == 3'(bank))) | (hold_bank[bank] & ~read_issued);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hold_bank[bank] <= 1'b0;
      else if (hold_update)
        hold_bank[bank] <= hold_next;
    end
  end

  assign write_allowed = credit_available & ~hold_set & ~|hold_bank;

  // Bank candidates
  assign banks_allowed = sched_enable & commands_allowed & rows_known & ~manual_active & ~refresh_due & ~issue_all_banks;

  for (genvar bank = 0; bank < BANKS; bank++) begin : offer
    candidate_t offered;
    logic       is_act;
    logic       is_pre;
    logic       is_read;
    logic       is_write;
    logic       budget_ok;
    logic       timing_ok;
    logic [2:0] limit;

    assign offered = candidate[bank];
    assign is_act = offered.kind == CMD_ACT;
    assign is_pre = offered.kind == CMD_PRE;
    assign is_read = offered.kind == CMD_RD;
    assign is_write = offered.kind == CMD_WR;
    assign offer_requestor[bank] = 8'd1 << offered.requestor;

    // Overdraft guard on the budget register as it stands
    // An ACT must leave a column command's cost. A row that a refresh closed takes a second ACT
    // with no reservation behind it, and two such ACTs could otherwise spend the budget that the
    // column commands need in every period.
    assign budget_ok = is_pre
                     | (is_act & |(offer_requestor[bank] & eligible_miss))
                     | ((is_read | is_write) & |(offer_requestor[bank] & eligible_hit));

    assign timing_ok = ~((is_act & (blocked[CMD_ACT] | refresh_soon)) | (is_pre & blocked[CMD_PRE])
                       | (is_read & blocked[CMD_RD]) | (is_write & blocked[CMD_WR]));

    // A bank picks its next candidate before it learns whether the last one was granted,
    // so the candidate that follows a grant to the same bank is stale and is refused.
    assign offer_ok[bank] = offered.valid & banks_allowed & ~issue_bank_select[bank] & budget_ok & timing_ok
                          & (~is_write | write_allowed);

    assign limit = ({3{is_act}} & earliest[CMD_ACT]) | ({3{is_pre}} & earliest[CMD_PRE])
                 | ({3{is_read}} & earliest[CMD_RD]) | ({3{is_write}} & earliest[CMD_WR]);
    assign offer_phase[bank] = phase_of(limit | {&offered.phase, offered.phase[1], |offered.phase});

    assign offer_act[bank] = is_act;
    assign offer_pre[bank] = is_pre;
    assign offer_column[bank] = is_read | is_write;

    always_comb begin
      offer_rank[bank] = '0;
      for (int requestor = 0; requestor < REQUESTORS; requestor++)
        offer_rank[bank] = offer_rank[bank] | ({3{offer_requestor[bank][requestor]}} & rank[requestor]);
    end
  end

  // Choice among banks
  // ahead[i][j] is set when bank i goes before bank j: a held bank first, then lower RANK, then
  // lower bank.
  for (genvar first = 0; first < BANKS; first++) begin : order
    logic [7:0] beaten;

    for (genvar second = 0; second < BANKS; second++) begin : versus
      logic [3:0] first_key;
      logic [3:0] second_key;

      assign first_key = {~hold_bank[first], offer_rank[first]};
      assign second_key = {~hold_bank[second], offer_rank[second]};

      if (first < second) begin : lower_bank
        assign ahead[first][second] = first_key <= second_key;
      end else begin : higher_bank
        assign ahead[first][second] = first_key < second_key;
      end
    end

    assign beaten = offer_ok & ~ahead[first] & ~(8'd1 << first);
    assign grant[first] = offer_ok[first] & ~|beaten;
  end

  // Charge
  always_comb begin
    charge_act = '0;
    charge_hit = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      charge_act = charge_act | ({8{grant[bank] & offer_act[bank]}} & offer_requestor[bank]);
      charge_hit = charge_hit | ({8{grant[bank] & offer_column[bank]}} & offer_requestor[bank]);
    end
  end

  // Next issue register
  // At most one source is selected, so the fields are an AND-OR of the sources.
  always_comb begin
    issue_next = '0;
    issue_next.valid = system_go | |grant;
    issue_kind_next = system_go ? system_kind : 3'd0;
    issue_next.phase = system_go ? system_phase : 2'd0;
    issue_next.mrw = manual_mrw;
    for (int bank = 0; bank < BANKS; bank++) begin
      issue_kind_next = issue_kind_next | ({3{grant[bank]}} & candidate[bank].kind);
      issue_next.from_bank = issue_next.from_bank | grant[bank];
      issue_next.bank = issue_next.bank | ({3{grant[bank]}} & 3'(bank));
      issue_next.row = issue_next.row | ({14{grant[bank]}} & candidate[bank].row);
      issue_next.column = issue_next.column | ({10{grant[bank]}} & candidate[bank].column);
      issue_next.requestor = issue_next.requestor | ({3{grant[bank]}} & candidate[bank].requestor);
      issue_next.id = issue_next.id | ({4{grant[bank]}} & candidate[bank].id);
      issue_next.entry = issue_next.entry | ({5{grant[bank]}} & candidate[bank].entry);
      issue_next.phase = issue_next.phase | ({2{grant[bank]}} & offer_phase[bank]);
      issue_next.release_act = issue_next.release_act | (grant[bank] & ~offer_pre[bank] & candidate[bank].act_reserved);
    end
    issue_next.kind = command_t'(issue_kind_next);
  end

  // Issue register
  // The valid bit is cleared synchronously, so that the DFI stage never sees it change between
  // clock edges while the reset asserts. The other fields are only read with it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue.valid <= 1'b0;
    else
      issue.valid <= issue_next.valid;
  end

  always_ff @(posedge clk) begin
    if (issue_next.valid) begin
      issue.kind <= issue_next.kind;
      issue.from_bank <= issue_next.from_bank;
      issue.bank <= issue_next.bank;
      issue.row <= issue_next.row;
      issue.column <= issue_next.column;
      issue.requestor <= issue_next.requestor;
      issue.id <= issue_next.id;
      issue.entry <= issue_next.entry;
      issue.phase <= issue_next.phase;
      issue.mrw <= issue_next.mrw;
      issue.release_act <= issue_next.release_act;
    end
  end

endmodule
