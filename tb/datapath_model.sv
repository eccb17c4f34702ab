// Write credits of the data path, and the check that every write has one
module datapath_model
  import sched_model::*;
(
  input  logic        clk_mc,
  input  logic        rst_mc_n,
  input  logic        enable,
  input  logic [19:0] dfi_address_p0,
  input  logic [19:0] dfi_address_p1,
  input  logic [19:0] dfi_address_p2,
  input  logic [19:0] dfi_address_p3,
  input  logic        dfi_cs_n_p0,
  input  logic        dfi_cs_n_p1,
  input  logic        dfi_cs_n_p2,
  input  logic        dfi_cs_n_p3,
  input  int          writes_waiting,
  output logic        dp_wr_ready
);

  localparam int MOST_UNUSED = 255;
  localparam int CREDIT_DELAY = 4;

  credit_mode_t mode = CREDIT_FLOOD;
  bit           offer_in_reset = 0;
  realtime      drive_delay = 2.0;
  longint       edges = 0;
  longint       cycle = 0;
  longint       credits[$];
  int           edges_since_release = 0;
  int           trickle_wait = 0;

  initial dp_wr_ready = 0;

  // The block's credits are cleared by the reset, so the bench's are too,
  // once a write already chosen, which may leave at the first edge after
  // the reset asserts, has been counted.
  realtime      reset_edge = -1.0;
  bit           reset_unseen = 0;
  realtime      launch_time = 0.0;

  always @(negedge rst_mc_n) begin
    reset_unseen = 1;
    reset_edge = -1.0;
  end

  always @(posedge clk_mc) begin
    logic [19:0]   address[4];
    logic          select_n[4];
    dram_command_t command;
    bit            give;
    realtime       launched;

    launched = launch_time;
    launch_time = $realtime;
    if (reset_unseen && reset_edge < 0.0)
      reset_edge = $realtime;
    edges++;
    cycle = edges - 1;
    address = '{dfi_address_p0, dfi_address_p1, dfi_address_p2, dfi_address_p3};
    select_n = '{dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3};

    // Reset as the block sees it at this edge
    if (!rst_mc_n)
      edges_since_release = 0;
    else if (edges_since_release < 3)
      edges_since_release++;

    // Credit of the cycle that ends here
    if (dp_wr_ready && rst_mc_n && edges_since_release > 2) begin
      credits.push_back(cycle);
    end

    // A write in cycle c uses a credit given in cycle c - 4 or earlier
    if (enable)
      for (int phase = 0; phase < 4; phase++)
        if (select_n[phase] === 1'b0) begin
          command = decode_command(address[phase]);
          if (command.kind == CMD_WR) begin
            if (credits.size() == 0 || credits[0] > cycle - CREDIT_DELAY)
              fail($sformatf("cycle %0d phase %0d: WR bank %0d without a write credit given by cycle %0d (%0d unused, newest from cycle %0d)",
                             cycle, phase, command.bank, cycle - CREDIT_DELAY, credits.size(),
                             credits.size() ? credits[$] : -1));
            else
              void'(credits.pop_front());
          end
        end

    if (reset_unseen && launched >= reset_edge) begin
      reset_unseen = 0;
      credits.delete();
    end

    // Credits are held back while the block is in reset and on the two edges
    // that release it, where they would be lost, unless a run offers them
    // there on purpose to see that they are not counted.
    give = 0;
    case (mode)
      CREDIT_FLOOD:    give = 1;
      CREDIT_EXACT:    give = credits.size() < writes_waiting;
      CREDIT_TRICKLE: begin
        if (trickle_wait > 0) begin
          trickle_wait--;
        end else if (credits.size() < writes_waiting) begin
          give = 1;
          trickle_wait = 4 + $urandom_range(0, 14);
        end
      end
      CREDIT_WITHHOLD: give = 0;
      CREDIT_RANDOM:   give = credits.size() <= writes_waiting && $urandom_range(0, 1);
    endcase
    if (!rst_mc_n || edges_since_release < 2)
      give = offer_in_reset;
    if (credits.size() >= MOST_UNUSED)
      give = 0;
    dp_wr_ready <= #(drive_delay) give;
  end

endmodule
