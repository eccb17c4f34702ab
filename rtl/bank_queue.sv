// Queue of one DRAM bank. Admitted requests land in a two-entry buffer on the free-running
// clock, go straight into the window while the SRAM backlog is empty, and otherwise queue
// in the backlog until a refill read moves them up, so window entries are always older
// than backlog entries. The window, picker, timers and SRAM run on the bank's own clock
// gate, which is open only while the bank holds work, a timer runs, or a command on all
// banks must be taken.
module bank_queue
  import sweetgum_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16,
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  admit_valid,
  input  logic [2:0]            admit_bank,
  input  header_t               admit_header,
  input  issue_t                issue,
  input  logic [REQUESTORS-1:0] eligible_hit,
  input  logic [REQUESTORS-1:0] eligible_miss,
  input  logic                  oldest_first_hold,
  input  logic [3:0]            streak_limit,
  output candidate_t            candidate,
  output logic                  bank_empty
);

  logic bank_clk;
  logic gate_enable;
  logic busy_q;

  // Decision in the issue register
  // A granted command is the candidate offered in the previous cycle. The candidate register
  // already holds the next one by then, so kind, slot and row come from the issue register.
  logic                    own_grant;
  logic                    all_banks;
  logic                    precharge_all;
  logic                    grant_act;
  logic                    grant_precharge;
  logic                    grant_read;
  logic                    grant_write;
  logic                    grant_column;
  logic                    close_row;
  logic [WINDOW_DEPTH-1:0] grant_slot;

  assign own_grant = issue.valid & issue.from_bank & (issue.bank == BANK);
  assign precharge_all = issue.valid & (issue.kind == CMD_PREAB);
  assign all_banks = issue.valid & ((issue.kind == CMD_PREAB) | (issue.kind == CMD_REFAB) | (issue.kind == CMD_MRW));
  assign grant_act = own_grant & (issue.kind == CMD_ACT);
  assign grant_precharge = own_grant & (issue.kind == CMD_PRE);
  assign grant_read = own_grant & (issue.kind == CMD_RD);
  assign grant_write = own_grant & (issue.kind == CMD_WR);
  assign grant_column = grant_read | grant_write;
  assign close_row = grant_precharge | all_banks;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      grant_slot[i] = issue.entry == 5'(i);
    end
  end

  // Landing buffer
  logic [1:0]    landing_valid;
  logic [1:0]    landing_valid_next;
  header_t [1:0] landing_data;
  logic          landing_write_pointer;
  logic          landing_read_pointer;
  logic          landing_arrive;
  logic          landing_take;
  logic          landing_any;
  logic          landing_full;
  header_t       landing_head;

  assign landing_arrive = admit_valid & (admit_bank == BANK);
  assign landing_any = |landing_valid;
  assign landing_full = &landing_valid;
  assign landing_head = landing_data[landing_read_pointer];

  always_comb begin
    landing_valid_next = landing_valid;
    if (landing_take) begin
      landing_valid_next[landing_read_pointer] = 1'b0;
    end
    if (landing_arrive) begin
      landing_valid_next[landing_write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_valid <= 2'b00;
      landing_write_pointer <= 1'b0;
      landing_read_pointer <= 1'b0;
    end else begin
      landing_valid <= landing_valid_next;
      landing_write_pointer <= landing_write_pointer ^ landing_arrive;
      landing_read_pointer <= landing_read_pointer ^ landing_take;
    end
  end

  always_ff @(posedge clk) begin
    if (landing_arrive) begin
      landing_data[landing_write_pointer] <= admit_header;
    end
  end

  // Backlog and SRAM port
  // A refill read has the port unless the landing buffer is full, so the buffer never
  // takes a third request. Admissions to one bank must be at least two cycles apart,
  // because a landing buffer kept full by back-to-back admissions starves the refill
  // reads, and the bank credit then lets the backlog pass 256.
  logic [8:0]  backlog_count;
  logic [8:0]  backlog_count_next;
  logic [7:0]  backlog_write_address;
  logic [7:0]  backlog_read_address;
  logic        refill_pending;
  logic        refill_staged;
  header_t     refill_header;
  logic        backlog_empty;
  logic [4:0]  window_count;
  logic        window_room;
  logic        refill_room;
  logic        refill;
  logic        direct;
  logic        spill;
  logic        sram_select;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;

  assign backlog_empty = backlog_count == 9'd0;
  assign window_room = window_count < 5'(WINDOW_DEPTH);
  assign refill_room = (window_count + 5'(refill_pending) + 5'(refill_staged)) < 5'(WINDOW_DEPTH);
  assign refill = !backlog_empty & refill_room & !landing_full;
  assign direct = landing_any & backlog_empty & !refill_pending & !refill_staged & window_room;
  assign spill = landing_any & !direct & !refill;
  assign landing_take = direct | spill;

  assign backlog_count_next = backlog_count + 9'(spill) - 9'(refill);
  assign sram_select = refill | spill;
  assign sram_address = spill ? backlog_write_address : backlog_read_address;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_count <= 9'd0;
      backlog_write_address <= 8'd0;
      backlog_read_address <= 8'd0;
      refill_pending <= 1'b0;
      refill_staged <= 1'b0;
    end else begin
      backlog_count <= backlog_count_next;
      backlog_write_address <= backlog_write_address + 8'(spill);
      backlog_read_address <= backlog_read_address + 8'(refill);
      refill_pending <= refill;
      refill_staged <= refill_pending;
    end
  end

  sram_256x32 u_backlog (
    .clk       (bank_clk),
    .select    (sram_select),
    .write     (spill),
    .address   (sram_address),
    .write_data(landing_head),
    .read_data (sram_read_data)
  );

  // Refill staging
  // SRAM data comes after the falling edge, late with the derate on the macro's typical
  // view, so it is registered before the row compares of the window write.
  always_ff @(posedge bank_clk) begin
    if (refill_pending) begin
      refill_header <= header_t'(sram_read_data);
    end
  end

  // Window
  logic                               window_write;
  header_t                            window_write_header;
  logic                               window_occupied_next;
  logic [WINDOW_DEPTH-1:0]            entry_valid;
  logic [WINDOW_DEPTH-1:0]            entry_hit;
  logic [WINDOW_DEPTH-1:0]            entry_reserved;
  header_t [WINDOW_DEPTH-1:0]         entry_header;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older_than;
  logic                               row_open;

  assign window_write = refill_staged | direct;
  assign window_write_header = refill_staged ? refill_header : landing_head;

  bank_window #(
    .DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk          (bank_clk),
    .rst_n        (rst_n),
    .write        (window_write),
    .write_header (window_write_header),
    .offer        (candidate.valid),
    .offer_row    (candidate.row),
    .grant_row    (issue.row),
    .grant_act    (grant_act),
    .grant_column (grant_column),
    .close_row    (close_row),
    .grant_slot   (grant_slot),
    .count        (window_count),
    .occupied_next(window_occupied_next),
    .valid        (entry_valid),
    .hit          (entry_hit),
    .act_reserved (entry_reserved),
    .header       (entry_header),
    .older_than   (entry_older_than),
    .open         (row_open)
  );

  // Timers
  logic       act_ready;
  logic [1:0] act_phase;
  logic       column_ready;
  logic [1:0] column_phase;
  logic       precharge_ready;
  logic [1:0] precharge_phase;
  logic       timers_running;

  bank_timers u_timers (
    .clk            (bank_clk),
    .rst_n          (rst_n),
    .grant_act      (grant_act),
    .grant_precharge(grant_precharge),
    .grant_read     (grant_read),
    .grant_write    (grant_write),
    .precharge_all  (precharge_all),
    .issue_phase    (issue.phase),
    .act_ready      (act_ready),
    .act_phase      (act_phase),
    .column_ready   (column_ready),
    .column_phase   (column_phase),
    .precharge_ready(precharge_ready),
    .precharge_phase(precharge_phase),
    .running        (timers_running)
  );

  // Picker
  bank_picker #(
    .DEPTH(WINDOW_DEPTH)
  ) u_picker (
    .clk              (bank_clk),
    .rst_n            (rst_n),
    .valid            (entry_valid),
    .hit              (entry_hit),
    .act_reserved     (entry_reserved),
    .header           (entry_header),
    .older_than       (entry_older_than),
    .open             (row_open),
    .act_ready        (act_ready),
    .act_phase        (act_phase),
    .column_ready     (column_ready),
    .column_phase     (column_phase),
    .precharge_ready  (precharge_ready),
    .precharge_phase  (precharge_phase),
    .eligible_hit     (eligible_hit),
    .eligible_miss    (eligible_miss),
    .oldest_first_hold(oldest_first_hold),
    .streak_limit     (streak_limit),
    .grant_column     (grant_column),
    .candidate        (candidate)
  );

  // Clock gate
  // A candidate always has its entry in the window, so window occupancy also covers the
  // cycle in which its decision comes back.
  logic work_next;

  assign work_next = window_occupied_next | (backlog_count_next != 9'd0) | refill | refill_pending;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= work_next | timers_running;
    end
  end

  assign gate_enable = landing_any | busy_q | all_banks;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Empty flag
  // It is clocked on every edge. With the gate closed the bank's own state cannot change,
  // so its next-state terms then equal the present state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_empty <= 1'b1;
    end else begin
      bank_empty <= !(|landing_valid_next) & !work_next;
    end
  end

endmodule
