// Register ring, staged configuration and the apply to clk_mc.
// Four ring nodes pass accesses along on clk_ring and write the staged registers, which have no
// reset and keep their values through every reset. An apply copies all staged values into the
// clk_mc registers at one edge, by a request level on clk_ring and an acknowledge level on clk_mc,
// and the status bits come back to the ring through synchronizers.
module config_registers
  import sweetgum_pkg::*;
(
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic [11:0]      ring_in_addr,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic [11:0]      ring_out_addr,
  output logic [15:0]      ring_out_data,
  input  logic             clk_mc,
  input  logic             rst_mc_n,
  output logic             sched_enable,
  output logic             refresh_enable,
  output logic             cke,
  output logic [15:0]      period,
  output logic [7:0]       cost_act,
  output logic [7:0]       cost_hit,
  output logic [3:0]       streak_limit,
  output logic [15:0]      refresh_interval,
  output logic [7:0][15:0] refill,
  output logic [7:0][2:0]  rank,
  output logic             apply_pulse,
  output logic             manual_pending,
  output logic [1:0]       manual_command,
  output logic [15:0]      manual_mrw,
  input  logic             manual_done,
  input  logic             init_complete
);

  logic [4:0]        link_valid;
  logic [4:0]        link_write;
  logic [4:0][11:0]  link_addr;
  logic [4:0][15:0]  link_data;
  logic [3:0]        node_write;
  logic [3:0][3:0]   node_offset;
  logic [15:0]       control_block_value;
  logic [2:0]        refill_offset;
  logic [15:0]       refill_value;
  logic [2:0]        rank_offset;
  logic [15:0]       rank_value;
  logic [15:0]       manual_value;

  logic [2:0]        staged_control;
  logic [15:0]       staged_period;
  logic [7:0]        staged_cost_act;
  logic [7:0]        staged_cost_hit;
  logic [3:0]        staged_streak_limit;
  logic [15:0]       staged_refresh_interval;
  logic [7:0][15:0]  staged_refill;
  logic [7:0][2:0]   staged_rank;
  logic [1:0]        staged_manual_command;
  logic [15:0]       staged_manual_mrw;
  logic [3:0]        staged_open;
  logic [3:1]        apply_moving;

  logic              apply_request;
  logic              apply_start;
  logic              apply_busy;
  logic              apply_ack_ring;
  logic              mc_reset_ring;
  logic              init_complete_ring;
  logic              manual_busy_ring;
  logic [3:0]        status;

  logic              apply_request_mc;
  logic              apply_seen;
  logic              apply_edge;
  logic              apply_ack;
  logic              mc_reset;

  // Ring
  // The block at 0x000, which holds APPLY and STATUS, sits in the last node. Every staged write
  // that entered before a write of 1 to APPLY has then reached its register when the apply
  // request rises, and a read of STATUS that follows the APPLY write sees APPLY_BUSY.
  assign link_valid[0] = ring_in_valid;
  assign link_write[0] = ring_in_write;
  assign link_addr[0] = ring_in_addr;
  assign link_data[0] = ring_in_data;

  ring_node #(
    .BLOCK(8'h03),
    .USED (16'h0003)
  ) u_ring_node_0 (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .in_valid       (link_valid[0]),
    .in_write       (link_write[0]),
    .in_addr        (link_addr[0]),
    .in_data        (link_data[0]),
    .out_valid      (link_valid[1]),
    .out_write      (link_write[1]),
    .out_addr       (link_addr[1]),
    .out_data       (link_data[1]),
    .register_write (node_write[0]),
    .register_offset(node_offset[0]),
    .register_value (manual_value)
  );

  ring_node #(
    .BLOCK(8'h02),
    .USED (16'h00ff)
  ) u_ring_node_1 (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .in_valid       (link_valid[1]),
    .in_write       (link_write[1]),
    .in_addr        (link_addr[1]),
    .in_data        (link_data[1]),
    .out_valid      (link_valid[2]),
    .out_write      (link_write[2]),
    .out_addr       (link_addr[2]),
    .out_data       (link_data[2]),
    .register_write (node_write[1]),
    .register_offset(node_offset[1]),
    .register_value (rank_value)
  );

  ring_node #(
    .BLOCK(8'h01),
    .USED (16'h00ff)
  ) u_ring_node_2 (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .in_valid       (link_valid[2]),
    .in_write       (link_write[2]),
    .in_addr        (link_addr[2]),
    .in_data        (link_data[2]),
    .out_valid      (link_valid[3]),
    .out_write      (link_write[3]),
    .out_addr       (link_addr[3]),
    .out_data       (link_data[3]),
    .register_write (node_write[2]),
    .register_offset(node_offset[2]),
    .register_value (refill_value)
  );

  ring_node #(
    .BLOCK(8'h00),
    .USED (16'h007f)
  ) u_ring_node_3 (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .in_valid       (link_valid[3]),
    .in_write       (link_write[3]),
    .in_addr        (link_addr[3]),
    .in_data        (link_data[3]),
    .out_valid      (link_valid[4]),
    .out_write      (link_write[4]),
    .out_addr       (link_addr[4]),
    .out_data       (link_data[4]),
    .register_write (node_write[3]),
    .register_offset(node_offset[3]),
    .register_value (control_block_value)
  );

  assign ring_out_valid = link_valid[4];
  assign ring_out_write = link_write[4];
  assign ring_out_addr = link_addr[4];
  assign ring_out_data = link_data[4];

  // APPLY writes still on their way to the last node
  for (genvar link = 1; link < 4; link++) begin : g_link
    assign apply_moving[link] = link_valid[link] & link_write[link] & (link_addr[link] == 12'h001) & link_data[link][0];
  end

  // Staged registers
  // A staged write that follows a write of 1 to APPLY is ignored like one made while
  // APPLY_BUSY is 1, so the staged values seen by an apply follow the order of the accesses.
  assign staged_open[0] = ~apply_busy & ~(apply_moving[1] | apply_moving[2] | apply_moving[3]);
  assign staged_open[1] = ~apply_busy & ~(apply_moving[2] | apply_moving[3]);
  assign staged_open[2] = ~apply_busy & ~apply_moving[3];
  assign staged_open[3] = ~apply_busy;

  always_ff @(posedge clk_ring) begin
    if (staged_open[0] & node_write[0] & (node_offset[0] == 4'h0))
      staged_manual_command <= link_data[0][1:0];
    if (staged_open[0] & node_write[0] & (node_offset[0] == 4'h1))
      staged_manual_mrw <= link_data[0];
  end

  for (genvar requestor = 0; requestor < REQUESTORS; requestor++) begin : g_requestor
    always_ff @(posedge clk_ring) begin
      if (staged_open[1] & node_write[1] & (node_offset[1] == 4'(requestor)))
        staged_rank[requestor] <= link_data[1][2:0];
      if (staged_open[2] & node_write[2] & (node_offset[2] == 4'(requestor)))
        staged_refill[requestor] <= link_data[2];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h0))
      staged_control <= link_data[3][2:0];
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h2))
      staged_period <= link_data[3];
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h3))
      staged_cost_act <= link_data[3][7:0];
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h4))
      staged_cost_hit <= link_data[3][7:0];
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h5))
      staged_streak_limit <= link_data[3][3:0];
    if (staged_open[3] & node_write[3] & (node_offset[3] == 4'h6))
      staged_refresh_interval <= link_data[3];
  end

  // Read values
  assign status = {manual_busy_ring, init_complete_ring, mc_reset_ring, apply_busy};

  assign manual_value = ({16{node_offset[0] == 4'h0}} & {14'd0, staged_manual_command})
                      | ({16{node_offset[0] == 4'h1}} & staged_manual_mrw);

  assign rank_offset = node_offset[1][2:0];
  assign refill_offset = node_offset[2][2:0];

  always_comb begin
    rank_value = '0;
    refill_value = '0;
    for (int requestor = 0; requestor < REQUESTORS; requestor++) begin
      rank_value = rank_value | ({16{rank_offset == 3'(requestor)}} & {13'd0, staged_rank[requestor]});
      refill_value = refill_value | ({16{refill_offset == 3'(requestor)}} & staged_refill[requestor]);
    end
  end

  assign control_block_value = ({16{node_offset[3] == 4'h0}} & {13'd0, staged_control})
                             | ({16{node_offset[3] == 4'h1}} & {12'd0, status})
                             | ({16{node_offset[3] == 4'h2}} & staged_period)
                             | ({16{node_offset[3] == 4'h3}} & {8'd0, staged_cost_act})
                             | ({16{node_offset[3] == 4'h4}} & {8'd0, staged_cost_hit})
                             | ({16{node_offset[3] == 4'h5}} & {12'd0, staged_streak_limit})
                             | ({16{node_offset[3] == 4'h6}} & staged_refresh_interval);

  // Apply request
  // A write of 1 to APPLY while APPLY_BUSY is ignored, because a request raised before the
  // clk_mc side has dropped its acknowledge would be taken as already done.
  assign apply_busy = apply_request | apply_ack_ring;
  assign apply_start = staged_open[3] & node_write[3] & (node_offset[3] == 4'h1) & link_data[3][0];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n)
      apply_request <= 1'b0;
    else if (apply_start)
      apply_request <= 1'b1;
    else if (apply_ack_ring)
      apply_request <= 1'b0;
  end

  sync_2ff u_sync_apply_ack (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (apply_ack),
    .q    (apply_ack_ring)
  );

  // Status to the ring
  // No reset here, so that STATUS read right after a clk_ring reset shows the true levels.
  sync_2ff #(
    .WIDTH(3)
  ) u_sync_status (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    ({manual_pending, init_complete, mc_reset}),
    .q    ({manual_busy_ring, init_complete_ring, mc_reset_ring})
  );

  // Apply acknowledge
  // The request synchronizer is not reset by rst_mc_n. Reset, it would read 0 during the reset
  // and show a false rising edge two cycles after it. apply_seen is set in reset instead, so the
  // level found when the reset ends counts as already seen and is acknowledged without an apply.
  sync_2ff u_sync_apply_request (
    .clk  (clk_mc),
    .rst_n(1'b1),
    .d    (apply_request),
    .q    (apply_request_mc)
  );

  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      apply_seen <= 1'b1;
    else
      apply_seen <= apply_request_mc;
  end

  assign apply_edge = apply_request_mc & ~apply_seen;

  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n) begin
      apply_ack <= 1'b0;
      apply_pulse <= 1'b0;
    end else begin
      apply_ack <= apply_request_mc;
      apply_pulse <= apply_edge;
    end
  end

  // clk_mc copies
  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n) begin
      sched_enable <= 1'b0;
      refresh_enable <= 1'b0;
      cke <= 1'b0;
      period <= 16'd1024;
      cost_act <= 8'd3;
      cost_hit <= 8'd1;
      streak_limit <= 4'd8;
      refresh_interval <= 16'd292;
      manual_command <= MANUAL_NONE;
      manual_mrw <= '0;
      for (int requestor = 0; requestor < REQUESTORS; requestor++) begin
        refill[requestor] <= 16'hffff;
        rank[requestor] <= 3'(requestor);
      end
    end else if (apply_edge) begin
      sched_enable <= staged_control[0];
      refresh_enable <= staged_control[1];
      cke <= staged_control[2];
      period <= staged_period;
      cost_act <= staged_cost_act;
      cost_hit <= staged_cost_hit;
      streak_limit <= staged_streak_limit;
      refresh_interval <= staged_refresh_interval;
      manual_command <= staged_manual_command;
      manual_mrw <= staged_manual_mrw;
      refill <= staged_refill;
      rank <= staged_rank;
    end
  end

  // Manual command and reset status
  // An apply replaces a manual command that has not been sent, so manual_pending always
  // belongs to the MANUAL_CMD copy. An apply at the edge of manual_done queues its own command.
  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      manual_pending <= 1'b0;
    else if (apply_edge)
      manual_pending <= staged_manual_command != MANUAL_NONE;
    else if (manual_done)
      manual_pending <= 1'b0;
  end

  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      mc_reset <= 1'b1;
    else if (apply_edge)
      mc_reset <= 1'b0;
  end

endmodule
