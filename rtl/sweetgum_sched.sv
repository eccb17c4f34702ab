// LPDDR2 command scheduler with budget regulation, eight requestors and eight bank queues
module sweetgum_sched
  import sweetgum_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        clk_mc,
  input  logic        rst_mc_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [39:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [39:0] req1_data,
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [39:0] req2_data,
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [39:0] req3_data,
  input  logic        req4_valid,
  output logic        req4_ready,
  input  logic [39:0] req4_data,
  input  logic        req5_valid,
  output logic        req5_ready,
  input  logic [39:0] req5_data,
  input  logic        req6_valid,
  output logic        req6_ready,
  input  logic [39:0] req6_data,
  input  logic        req7_valid,
  output logic        req7_ready,
  input  logic [39:0] req7_data,
  output logic [19:0] dfi_address_p0,
  output logic [19:0] dfi_address_p1,
  output logic [19:0] dfi_address_p2,
  output logic [19:0] dfi_address_p3,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cs_n_p2,
  output logic        dfi_cs_n_p3,
  output logic        dfi_cke_p0,
  output logic        dfi_cke_p1,
  output logic        dfi_cke_p2,
  output logic        dfi_cke_p3,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic        dp_tag_valid,
  output logic [15:0] dp_tag,
  input  logic        dp_wr_ready,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [11:0] ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [11:0] ring_out_addr,
  output logic [15:0] ring_out_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic clk_mc_root;
  logic clk_fab_root;
  logic clk_ring_root;
  logic rst_mc_sync_n;
  logic rst_fab_sync_n;
  logic rst_ring_sync_n;
  logic rst_mc_fab_n;
  logic rst_port_n;

  logic [7:0]       request_valid;
  logic [7:0]       request_ready;
  logic [7:0][39:0] request_data;
  logic [7:0]       fifo_valid;
  fifo_word_t [7:0] fifo_word;
  logic [7:0]       fifo_pop;
  logic [7:0]       requestor_drained;

  logic             sched_enable;
  logic             refresh_enable;
  logic             cke;
  logic [15:0]      period;
  logic [7:0]       cost_act;
  logic [7:0]       cost_hit;
  logic [3:0]       streak_limit;
  logic [15:0]      refresh_interval;
  logic [7:0][15:0] refill;
  logic [7:0][2:0]  rank;
  logic             apply_pulse;
  logic             manual_pending;
  logic [1:0]       manual_command;
  logic [15:0]      manual_mrw;
  logic             manual_done;
  logic             init_complete;

  logic [7:0][15:0] budget;
  logic [7:0]       budget_raised;
  logic [7:0][15:0] reserved;
  logic [8:0]       cost_total;
  logic [7:0]       eligible_hit;
  logic [7:0]       eligible_miss;
  logic [7:0][7:0]  bank_eligible_hit;
  logic [7:0][7:0]  bank_eligible_miss;
  logic [7:0]       charge_act;
  logic [7:0]       charge_hit;

  logic             admit_valid;
  logic [2:0]       admit_bank;
  header_t          admit_header;
  logic             hold_set;
  logic [2:0]       hold_set_bank;
  logic [7:0]       hold_bank;
  candidate_t [7:0] candidate;
  logic [7:0]       bank_empty;
  issue_t           issue;

  logic [3:0][19:0] dfi_address;
  logic [3:0]       dfi_cs_n;
  logic             dfi_cke;
  logic             outputs_enabled;
  logic             write_credit;

  // Clock roots
  clock_mux u_clock_mux_mc (
    .functional_clk(clk_mc),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_mc_root)
  );

  clock_mux u_clock_mux_fab (
    .functional_clk(clk_fab),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_fab_root)
  );

  clock_mux u_clock_mux_ring (
    .functional_clk(clk_ring),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_ring_root)
  );

  // Resets
  reset_sync u_reset_sync_mc (
    .clk      (clk_mc_root),
    .rst_in_n (rst_mc_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_mc_sync_n)
  );

  reset_sync u_reset_sync_fab (
    .clk      (clk_fab_root),
    .rst_in_n (rst_fab_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fab_sync_n)
  );

  // The requestor ports close on either reset, so the clk_mc reset also enters on clk_fab
  reset_sync u_reset_sync_mc_fab (
    .clk      (clk_fab_root),
    .rst_in_n (rst_mc_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_mc_fab_n)
  );

  assign rst_port_n = rst_fab_sync_n & rst_mc_fab_n;

  reset_sync u_reset_sync_ring (
    .clk      (clk_ring_root),
    .rst_in_n (rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_sync_n)
  );

  // Requestor ports
  assign request_valid = {req7_valid, req6_valid, req5_valid, req4_valid, req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_data = {req7_data, req6_data, req5_data, req4_data, req3_data, req2_data, req1_data, req0_data};
  assign req0_ready = request_ready[0];
  assign req1_ready = request_ready[1];
  assign req2_ready = request_ready[2];
  assign req3_ready = request_ready[3];
  assign req4_ready = request_ready[4];
  assign req5_ready = request_ready[5];
  assign req6_ready = request_ready[6];
  assign req7_ready = request_ready[7];

  for (genvar index = 0; index < REQUESTORS; index++) begin : requestor
    request_fifo u_request_fifo (
      .clk_fab          (clk_fab_root),
      .rst_fab_n        (rst_fab_sync_n),
      .rst_port_n       (rst_port_n),
      .write_valid      (request_valid[index]),
      .write_ready      (request_ready[index]),
      .write_data       (request_data[index]),
      .clk_mc           (clk_mc_root),
      .rst_mc_n         (rst_mc_sync_n),
      .read_valid       (fifo_valid[index]),
      .read_word        (fifo_word[index]),
      .read_pop         (fifo_pop[index]),
      .requestor_drained(requestor_drained[index])
    );
  end

  // Admission
  admission_arbiter #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_admission_arbiter (
    .clk              (clk_mc_root),
    .rst_n            (rst_mc_sync_n),
    .fifo_valid       (fifo_valid),
    .fifo_word        (fifo_word),
    .fifo_pop         (fifo_pop),
    .requestor_drained(requestor_drained),
    .sched_enable     (sched_enable),
    .cost_act         (cost_act),
    .cost_hit         (cost_hit),
    .cost_total       (cost_total),
    .rank             (rank),
    .budget           (budget),
    .budget_raised    (budget_raised),
    .reserved         (reserved),
    .bank_empty       (bank_empty),
    .issue            (issue),
    .admit_valid      (admit_valid),
    .admit_bank       (admit_bank),
    .admit_header     (admit_header),
    .hold_set         (hold_set),
    .hold_bank        (hold_set_bank)
  );

  budget_regulator u_budget_regulator (
    .clk             (clk_mc_root),
    .rst_n           (rst_mc_sync_n),
    .apply_pulse     (apply_pulse),
    .period          (period),
    .refill          (refill),
    .cost_act        (cost_act),
    .cost_hit        (cost_hit),
    .charge_act      (charge_act),
    .charge_hit      (charge_hit),
    .reserved        (reserved),
    .requestor_drained(requestor_drained),
    .budget          (budget),
    .budget_raised   (budget_raised),
    .cost_total      (cost_total),
    .eligible_hit    (eligible_hit),
    .eligible_miss   (eligible_miss),
    .bank_eligible_hit (bank_eligible_hit),
    .bank_eligible_miss(bank_eligible_miss)
  );

  // Bank queues
  for (genvar index = 0; index < BANKS; index++) begin : bank
    bank_queue #(
      .WINDOW_DEPTH(WINDOW_DEPTH),
      .BANK        (3'(index))
    ) u_bank_queue (
      .clk              (clk_mc_root),
      .rst_n            (rst_mc_sync_n),
      .scan_en          (scan_en),
      .admit_valid      (admit_valid),
      .admit_bank       (admit_bank),
      .admit_header     (admit_header),
      .issue            (issue),
      .eligible_hit     (bank_eligible_hit[index]),
      .eligible_miss    (bank_eligible_miss[index]),
      .oldest_first_hold(hold_bank[index]),
      .streak_limit     (streak_limit),
      .candidate        (candidate[index]),
      .bank_empty       (bank_empty[index])
    );
  end

  // Command selection
  command_selector u_command_selector (
    .clk             (clk_mc_root),
    .rst_n           (rst_mc_sync_n),
    .sched_enable    (sched_enable),
    .refresh_enable  (refresh_enable),
    .cke             (cke),
    .init_complete   (init_complete),
    .refresh_interval(refresh_interval),
    .rank            (rank),
    .apply_pulse     (apply_pulse),
    .manual_pending  (manual_pending),
    .manual_command  (manual_command),
    .manual_mrw      (manual_mrw),
    .manual_done     (manual_done),
    .candidate       (candidate),
    .bank_empty      (bank_empty),
    .hold_bank       (hold_bank),
    .eligible_hit    (eligible_hit),
    .eligible_miss   (eligible_miss),
    .charge_act      (charge_act),
    .charge_hit      (charge_hit),
    .hold_set        (hold_set),
    .hold_set_bank   (hold_set_bank),
    .write_credit    (write_credit),
    .issue           (issue)
  );

  // DFI and data path
  dfi_command u_dfi_command (
    .clk              (clk_mc_root),
    .rst_n            (rst_mc_sync_n),
    .issue            (issue),
    .cke              (cke),
    .dfi_init_complete(dfi_init_complete),
    .dfi_address      (dfi_address),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_cke          (dfi_cke),
    .dfi_init_start   (dfi_init_start),
    .init_complete    (init_complete),
    .outputs_enabled  (outputs_enabled)
  );

  assign dfi_address_p0 = dfi_address[0];
  assign dfi_address_p1 = dfi_address[1];
  assign dfi_address_p2 = dfi_address[2];
  assign dfi_address_p3 = dfi_address[3];
  assign dfi_cs_n_p0 = dfi_cs_n[0];
  assign dfi_cs_n_p1 = dfi_cs_n[1];
  assign dfi_cs_n_p2 = dfi_cs_n[2];
  assign dfi_cs_n_p3 = dfi_cs_n[3];
  assign dfi_cke_p0 = dfi_cke;
  assign dfi_cke_p1 = dfi_cke;
  assign dfi_cke_p2 = dfi_cke;
  assign dfi_cke_p3 = dfi_cke;

  tag_output u_tag_output (
    .clk            (clk_mc_root),
    .rst_n          (rst_mc_sync_n),
    .outputs_enabled(outputs_enabled),
    .issue          (issue),
    .dp_wr_ready    (dp_wr_ready),
    .dp_tag_valid   (dp_tag_valid),
    .dp_tag         (dp_tag),
    .write_credit   (write_credit)
  );

  // Register ring
  config_registers u_config_registers (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (rst_ring_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .clk_mc          (clk_mc_root),
    .rst_mc_n        (rst_mc_sync_n),
    .sched_enable    (sched_enable),
    .refresh_enable  (refresh_enable),
    .cke             (cke),
    .period          (period),
    .cost_act        (cost_act),
    .cost_hit        (cost_hit),
    .streak_limit    (streak_limit),
    .refresh_interval(refresh_interval),
    .refill          (refill),
    .rank            (rank),
    .apply_pulse     (apply_pulse),
    .manual_pending  (manual_pending),
    .manual_command  (manual_command),
    .manual_mrw      (manual_mrw),
    .manual_done     (manual_done),
    .init_complete   (init_complete)
  );

  // The scan chains are stitched by the flow, which drives these ports.
  assign scan_out = 8'd0;

endmodule
