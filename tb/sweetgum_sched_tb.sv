// Self-checking testbench of sweetgum_sched
//
// Every run drives the block through its ports only and judges each output in
// every cycle against the interface specification, with a protocol checker on
// the DFI outputs, a scoreboard from each request to its column command and
// tag, a data path model for write credits and a ring driver for the
// registers. The run is chosen with +test=NAME and repeats for a given +seed=N.
module sweetgum_sched_tb;
  import sched_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Run selection. +trace prints every command, request served and reset.
  string   test_name = "workload";
  int      seed = 1;
  bit      trace = 0;
  real     period_mc = 13.333;

  // WINDOW_DEPTH of the block as built, 12 unless +window_depth=N says
  // otherwise. Only the runs that fill a window use it.
  int      window_depth = 12;

  // Clocks and resets
  localparam real PERIOD_FAB = 16.0;
  localparam real PERIOD_RING = 50.0;

  // The first edges are placed so that rising edges of clk_mc, clk_fab and
  // clk_ring do not meet within the first 213 us of a run.
  localparam real START_MC = 5.000;
  localparam real START_FAB = 7.667;
  localparam real START_RING = 28.334;

  localparam real RESET_MC_NS = 40.0;
  localparam real RESET_FAB_NS = 48.0;
  localparam real RESET_RING_NS = 150.0;

  logic clk_mc = 0;
  logic clk_fab = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  logic rst_mc_n = 0;
  logic rst_fab_n = 0;
  logic rst_ring_n = 0;

  // Requestor ports
  logic        req_valid[8];
  logic [39:0] req_data[8];
  wire         req_ready[8];

  // DFI and data path
  wire  [19:0] dfi_address_p0;
  wire  [19:0] dfi_address_p1;
  wire  [19:0] dfi_address_p2;
  wire  [19:0] dfi_address_p3;
  wire         dfi_cs_n_p0;
  wire         dfi_cs_n_p1;
  wire         dfi_cs_n_p2;
  wire         dfi_cs_n_p3;
  wire         dfi_cke_p0;
  wire         dfi_cke_p1;
  wire         dfi_cke_p2;
  wire         dfi_cke_p3;
  wire         dfi_init_start;
  logic        dfi_init_complete = 0;
  wire         dp_tag_valid;
  wire  [15:0] dp_tag;
  wire         dp_wr_ready;

  // Register ring
  wire         ring_in_valid;
  wire         ring_in_write;
  wire  [11:0] ring_in_addr;
  wire  [15:0] ring_in_data;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire  [11:0] ring_out_addr;
  wire  [15:0] ring_out_data;

  // Scan, held in functional mode
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Checking starts once every reset has acted
  logic        checking = 0;
  int          writes_waiting = 0;

  sweetgum_sched dut (
    .clk_mc            (clk_mc),
    .rst_mc_n          (rst_mc_n),
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .req0_valid        (req_valid[0]),
    .req0_ready        (req_ready[0]),
    .req0_data         (req_data[0]),
    .req1_valid        (req_valid[1]),
    .req1_ready        (req_ready[1]),
    .req1_data         (req_data[1]),
    .req2_valid        (req_valid[2]),
    .req2_ready        (req_ready[2]),
    .req2_data         (req_data[2]),
    .req3_valid        (req_valid[3]),
    .req3_ready        (req_ready[3]),
    .req3_data         (req_data[3]),
    .req4_valid        (req_valid[4]),
    .req4_ready        (req_ready[4]),
    .req4_data         (req_data[4]),
    .req5_valid        (req_valid[5]),
    .req5_ready        (req_ready[5]),
    .req5_data         (req_data[5]),
    .req6_valid        (req_valid[6]),
    .req6_ready        (req_ready[6]),
    .req6_data         (req_data[6]),
    .req7_valid        (req_valid[7]),
    .req7_ready        (req_ready[7]),
    .req7_data         (req_data[7]),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_address_p1    (dfi_address_p1),
    .dfi_address_p2    (dfi_address_p2),
    .dfi_address_p3    (dfi_address_p3),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cs_n_p1       (dfi_cs_n_p1),
    .dfi_cs_n_p2       (dfi_cs_n_p2),
    .dfi_cs_n_p3       (dfi_cs_n_p3),
    .dfi_cke_p0        (dfi_cke_p0),
    .dfi_cke_p1        (dfi_cke_p1),
    .dfi_cke_p2        (dfi_cke_p2),
    .dfi_cke_p3        (dfi_cke_p3),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dp_tag_valid      (dp_tag_valid),
    .dp_tag            (dp_tag),
    .dp_wr_ready       (dp_wr_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  dram_protocol_checker u_protocol (
    .clk_mc            (clk_mc),
    .rst_mc_n          (rst_mc_n),
    .enable            (checking),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_address_p1    (dfi_address_p1),
    .dfi_address_p2    (dfi_address_p2),
    .dfi_address_p3    (dfi_address_p3),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cs_n_p1       (dfi_cs_n_p1),
    .dfi_cs_n_p2       (dfi_cs_n_p2),
    .dfi_cs_n_p3       (dfi_cs_n_p3),
    .dfi_cke_p0        (dfi_cke_p0),
    .dfi_cke_p1        (dfi_cke_p1),
    .dfi_cke_p2        (dfi_cke_p2),
    .dfi_cke_p3        (dfi_cke_p3),
    .dfi_init_complete (dfi_init_complete)
  );

  datapath_model u_datapath (
    .clk_mc            (clk_mc),
    .rst_mc_n          (rst_mc_n),
    .enable            (checking),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_address_p1    (dfi_address_p1),
    .dfi_address_p2    (dfi_address_p2),
    .dfi_address_p3    (dfi_address_p3),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cs_n_p1       (dfi_cs_n_p1),
    .dfi_cs_n_p2       (dfi_cs_n_p2),
    .dfi_cs_n_p3       (dfi_cs_n_p3),
    .writes_waiting    (writes_waiting),
    .dp_wr_ready       (dp_wr_ready)
  );

  ring_driver u_ring (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .enable            (checking),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data)
  );

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_mc));
    high = $rtoi(period_mc * 500.0 + 0.5) / 1000.0;
    low = $rtoi(period_mc * 1000.0 + 0.5) / 1000.0 - high;
    #(START_MC);
    forever begin
      clk_mc = 1;
      #(high);
      clk_mc = 0;
      #(low);
    end
  end

  initial begin
    #(START_FAB);
    forever begin
      clk_fab = 1;
      #(PERIOD_FAB / 2);
      clk_fab = 0;
      #(PERIOD_FAB / 2);
    end
  end

  initial begin
    #(START_RING);
    forever begin
      clk_ring = 1;
      #(PERIOD_RING / 2);
      clk_ring = 0;
      #(PERIOD_RING / 2);
    end
  end

  // Edge counts and times
  longint  mc_edges = 0;
  realtime fab_edge_time = 0.0;
  realtime fab_reset_time = -1.0;

  always @(posedge clk_mc)
    mc_edges++;

  always @(posedge clk_fab)
    fab_edge_time = $realtime;

  always @(negedge rst_fab_n)
    fab_reset_time = $realtime;

  task automatic wait_mc(int cycles);
    repeat (cycles) @(posedge clk_mc);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // ---------------------------------------------------------------------
  // Requests and the scoreboard

  typedef enum logic [1:0] {PENDING, OPTIONAL, DROPPED} request_state_t;

  typedef struct packed {
    logic [31:0]    serial;
    logic [2:0]     requestor;
    logic [39:0]    word;
    logic [63:0]    take_edges;
    request_state_t state;
    logic [63:0]    drop_ps;
  } request_t;

  request_t    waiting[8][$];
  int          serial_count = 0;
  int          pending_count = 0;
  int          taken_count = 0;
  int          served_count = 0;
  int          requestor_taken[8];
  logic [15:0] write_ids_busy[8];

  // Flush state of each requestor port after a reset
  bit          mc_flush[8];
  bit          mc_flush_low_seen[8];
  bit          fab_purge[8];
  bit          requestor_ready_seen[8];

  function automatic longint time_ps(realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("request %0d of requestor %0d (%s id %0d bank %0d row 0x%0h column 0x%0h)",
                     request.serial, request.requestor, direction(write_of(request.word)),
                     id_of(request.word), bank_of(request.word), row_of(request.word), column_of(request.word));
  endfunction

  function automatic void release_request(request_t request);
    if (request.state == PENDING)
      pending_count--;
    if (write_of(request.word)) begin
      write_ids_busy[request.requestor][id_of(request.word)] = 0;
      writes_waiting--;
    end
  endfunction

  function automatic void take_request(int requestor, logic [39:0] word);
    request_t request;
    request.serial = serial_count++;
    request.requestor = requestor[2:0];
    request.word = word;
    request.take_edges = mc_edges;
    // A port taking a request while rst_mc_n is asserted fails at that
    // clk_fab edge, and the request is dropped with the rest.
    request.state = mc_flush[requestor] && !mc_flush_low_seen[requestor] ? DROPPED : PENDING;
    request.drop_ps = time_ps($realtime);
    if (request.state == PENDING) begin
      pending_count++;
      if (write_of(word))
        writes_waiting++;
    end else if (write_of(word)) begin
      write_ids_busy[requestor][id_of(word)] = 0;
    end
    taken_count++;
    requestor_taken[requestor]++;
    waiting[bank_of(word)].push_back(request);
    if (overtake_limit >= 0 && requestor == tracked_requestor)
      overtake_start[request.serial] = bank_columns_other[bank_of(word)];
    if (case_active)
      case_note_take(requestor, word);
  endfunction

  // rst_mc_n drops every request in the block. A command already chosen may
  // still leave at the first clk_mc edge after it, so the drop counts from
  // one period later.
  function automatic void drop_all(realtime at);
    for (int bank = 0; bank < 8; bank++)
      foreach (waiting[bank][index])
        if (waiting[bank][index].state != DROPPED) begin
          release_request(waiting[bank][index]);
          waiting[bank][index].state = DROPPED;
          waiting[bank][index].drop_ps = time_ps(at);
        end
  endfunction

  // rst_fab_n leaves each waiting request either served or dropped
  function automatic void make_optional_fab();
    for (int bank = 0; bank < 8; bank++)
      foreach (waiting[bank][index])
        if (waiting[bank][index].state == PENDING) begin
          pending_count--;
          waiting[bank][index].state = OPTIONAL;
        end
  endfunction

  // Once reqN_ready is back after rst_fab_n, no old request of N may follow
  function automatic void purge_requestor(int requestor, realtime at);
    for (int bank = 0; bank < 8; bank++)
      foreach (waiting[bank][index])
        if (waiting[bank][index].state == OPTIONAL && waiting[bank][index].requestor == requestor) begin
          release_request(waiting[bank][index]);
          waiting[bank][index].state = DROPPED;
          waiting[bank][index].drop_ps = time_ps(at);
        end
  endfunction

  // Dropped requests stay only as long as a command launched before the drop
  // can still be seen.
  function automatic void forget_dropped(realtime launched);
    for (int bank = 0; bank < 8; bank++)
      for (int index = waiting[bank].size() - 1; index >= 0; index--)
        if (waiting[bank][index].state == DROPPED && waiting[bank][index].drop_ps <= time_ps(launched))
          waiting[bank].delete(index);
  endfunction

  function automatic bit may_match(request_t request, realtime launched);
    return request.state != DROPPED || time_ps(launched) < request.drop_ps;
  endfunction

  function automatic bit request_for_row(int bank, logic [13:0] row, realtime launched);
    foreach (waiting[bank][index])
      if (may_match(waiting[bank][index], launched) && row_of(waiting[bank][index].word) == row)
        return 1;
    return 0;
  endfunction

  function automatic bit request_off_row(int bank, logic [13:0] row, realtime launched);
    foreach (waiting[bank][index])
      if (may_match(waiting[bank][index], launched) && row_of(waiting[bank][index].word) != row)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Request generators

  typedef enum int {GEN_OFF, GEN_SCRIPT, GEN_STREAM, GEN_RANDOM} generator_t;

  typedef struct packed {
    logic [7:0]  bank_mask;
    logic [7:0]  write_percent;
    logic [7:0]  critical_percent;
    logic [7:0]  gap_percent;
    logic [7:0]  repeat_percent;
    logic [13:0] row_base;
    logic [7:0]  row_count;
    logic        new_row_each;
  } profile_t;

  generator_t  generator[8];
  profile_t    profile[8];
  logic [39:0] script[8][$];
  logic [39:0] last_word[8];
  bit          have_last[8];
  int          stream_position[8];
  int          fresh_row[8];
  bit          traffic_on = 0;
  realtime     fab_drive_delay = 3.0;

  function automatic profile_t quiet_profile();
    profile_t result;
    result = '0;
    result.bank_mask = 8'hff;
    return result;
  endfunction

  function automatic int free_write_id(int requestor);
    int start;
    start = $urandom_range(0, 15);
    for (int step = 0; step < 16; step++)
      if (!write_ids_busy[requestor][(start + step) % 16])
        return (start + step) % 16;
    return -1;
  endfunction

  function automatic int pick_bank(logic [7:0] mask);
    int choices[$];
    for (int bank = 0; bank < 8; bank++)
      if (mask[bank])
        choices.push_back(bank);
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic bit next_request(int requestor, output logic [39:0] word);
    profile_t settings;
    logic [13:0] row;
    int bank;
    int id;
    bit write;
    settings = profile[requestor];
    word = '0;
    case (generator[requestor])
      GEN_SCRIPT: begin
        if (script[requestor].size() == 0)
          return 0;
        word = script[requestor][0];
        if (write_of(word) && write_ids_busy[requestor][id_of(word)])
          return 0;
        void'(script[requestor].pop_front());
      end
      GEN_STREAM: begin
        if (!traffic_on)
          return 0;
        bank = (requestor + stream_position[requestor]) % 8;
        stream_position[requestor]++;
        word = make_request(0, 4'($urandom), 0, bank[2:0], settings.row_base, 10'($urandom),
                            5'($urandom), 2'($urandom));
      end
      GEN_RANDOM: begin
        if (!traffic_on || $urandom_range(0, 99) < settings.gap_percent)
          return 0;
        write = $urandom_range(0, 99) < settings.write_percent;
        if (have_last[requestor] && $urandom_range(0, 99) < settings.repeat_percent) begin
          word = last_word[requestor];
          word[34] = write;
        end else begin
          bank = pick_bank(settings.bank_mask);
          if (settings.new_row_each)
            row = settings.row_base + 14'(fresh_row[requestor]++ % 1024);
          else
            row = settings.row_base + 14'($urandom_range(0, settings.row_count > 0 ? settings.row_count - 1 : 0));
          word = make_request($urandom_range(0, 99) < settings.critical_percent, 4'($urandom), write,
                              bank[2:0], row, 10'($urandom), 5'($urandom), 2'($urandom));
        end
        if (write) begin
          id = free_write_id(requestor);
          if (id < 0)
            return 0;
          word[38:35] = id[3:0];
        end else begin
          word[38:35] = 4'($urandom);
        end
      end
      default: return 0;
    endcase
    if (write_of(word))
      write_ids_busy[requestor][id_of(word)] = 1;
    last_word[requestor] = word;
    have_last[requestor] = 1;
    return 1;
  endfunction

  // One process per requestor port
  task automatic requestor_port(int requestor);
    logic [39:0] word;
    forever begin
      @(posedge clk_fab);
      if (checking && req_valid[requestor] && req_ready[requestor] === 1'b1 && rst_fab_n === 1'b1) begin
        take_request(requestor, req_data[requestor]);
        #(fab_drive_delay);
        req_valid[requestor] = 0;
      end else begin
        #(fab_drive_delay);
      end
      if (!req_valid[requestor] && next_request(requestor, word)) begin
        req_valid[requestor] = 1;
        req_data[requestor] = word;
      end
    end
  endtask

  for (genvar requestor = 0; requestor < 8; requestor++) begin : g_port
    initial begin
      req_valid[requestor] = 0;
      req_data[requestor] = '0;
      generator[requestor] = GEN_OFF;
      profile[requestor] = quiet_profile();
      write_ids_busy[requestor] = '0;
      requestor_taken[requestor] = 0;
      have_last[requestor] = 0;
      stream_position[requestor] = 0;
      fresh_row[requestor] = 0;
      mc_flush[requestor] = 0;
      mc_flush_low_seen[requestor] = 0;
      fab_purge[requestor] = 0;
      requestor_ready_seen[requestor] = 0;
      requestor_port(requestor);
    end
  end

  // Requests offered at a port or still waiting in a script
  function automatic bit presenting();
    foreach (req_valid[requestor])
      if (req_valid[requestor] || script[requestor].size() > 0)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Requestor port checks on clk_fab

  wire [7:0] ready_bus = {req_ready[7], req_ready[6], req_ready[5], req_ready[4],
                          req_ready[3], req_ready[2], req_ready[1], req_ready[0]};
  int fab_edges_since_release = 0;

  // reqN_ready comes from a register, so it moves only at a clk_fab edge or
  // when rst_fab_n or rst_mc_n asserts. Falling at once to zero under
  // rst_mc_n is checked below.
  always @(ready_bus)
    if (checking && $realtime != fab_edge_time && $realtime != fab_reset_time
        && !(rst_mc_n === 1'b0 && ready_bus === 8'h00))
      fail($sformatf("reqN_ready changed to %b %0.3f ns after a clk_fab edge", ready_bus, $realtime - fab_edge_time));
    else if (trace)
      $display("trace cycle %0d: ready %b", mc_edges, ready_bus);

  // No port takes a request while the clk_mc side is in reset
  always @(negedge rst_mc_n)
    if (checking) begin
      #(0.01);
      if (ready_bus !== 8'h00)
        fail($sformatf("reqN_ready is %b 10 ps after rst_mc_n asserted, where every port must close at once", ready_bus));
    end

  always @(posedge clk_fab) begin
    bit in_reset;
    if (!rst_fab_n)
      fab_edges_since_release = 0;
    else if (fab_edges_since_release < 3)
      fab_edges_since_release++;
    in_reset = !rst_fab_n || fab_edges_since_release <= 2;
    if (checking && rst_mc_n === 1'b0 && ready_bus !== 8'h00)
      fail($sformatf("reqN_ready is %b at a clk_fab edge while rst_mc_n is asserted", ready_bus));
    if (checking)
      for (int requestor = 0; requestor < 8; requestor++) begin
        if ($isunknown(req_ready[requestor]))
          fail($sformatf("req%0d_ready is unknown", requestor));
        if (in_reset && req_ready[requestor] === 1'b1)
          fail($sformatf("req%0d_ready is high while the clk_fab side is in reset", requestor));

        // After rst_mc_n the port stays closed for the flush
        if (mc_flush[requestor]) begin
          if (req_ready[requestor] === 1'b0)
            mc_flush_low_seen[requestor] = 1;
          else if (mc_flush_low_seen[requestor] && !in_reset)
            mc_flush[requestor] = 0;
        end

        if (!in_reset && !mc_flush[requestor] && req_ready[requestor] === 1'b1)
          requestor_ready_seen[requestor] = 1;
        if (fab_purge[requestor] && !in_reset && req_ready[requestor] === 1'b1) begin
          fab_purge[requestor] = 0;
          purge_requestor(requestor, $realtime);
        end
      end
  end

  // ---------------------------------------------------------------------
  // Configuration in effect on clk_mc, as far as the ports show it

  config_t config_now;
  config_t config_other;
  bit      config_other_valid = 0;
  config_t config_next;
  bit      config_next_open = 0;
  bit      config_next_crossed_reset = 0;
  bit      config_next_cut = 0;
  int      applies_noted = 0;
  int      apply_done_noted = 0;
  realtime mc_reset_time = 0.0;
  bit      scheduler_closed = 1;
  longint  apply_low_cycle = 0;
  longint  apply_high_cycle = 0;
  bit      mc_reset_active = 0;

  initial config_now = default_config();

  function automatic void config_resolved(config_t settings);
    config_now = settings;
    config_other_valid = 0;
    config_next_open = 0;
  endfunction

  // Values of CONTROL that the block may be using now
  function automatic logic [7:0] control_choices();
    logic [7:0] choices;
    choices = '0;
    choices[config_now.control] = 1;
    if (config_other_valid)
      choices[config_other.control] = 1;
    if (config_next_open)
      choices[config_next.control] = 1;
    return choices;
  endfunction

  // Follows the ring driver's applies
  always @(posedge clk_mc) begin
    if (u_ring.applies_started != applies_noted) begin
      applies_noted = u_ring.applies_started;
      config_next = u_ring.apply_settings;
      config_next_open = 1;
      config_next_crossed_reset = mc_reset_active;
      config_next_cut = 0;
      apply_low_cycle = mc_edges;
      if (trace)
        $display("trace cycle %0d: apply %0d with CONTROL %b enters the ring", mc_edges, applies_noted, config_next.control);
      if (config_next.control[CONTROL_SCHED_ENABLE])
        scheduler_closed = 0;
      control_seen_since_edge |= control_choices();
    end
    if (u_ring.applies_seen_done != apply_done_noted) begin
      apply_done_noted = u_ring.applies_seen_done;
      apply_high_cycle = mc_edges;
      if (trace)
        $display("trace cycle %0d: APPLY_BUSY low", mc_edges);
      if (config_next_open) begin
        if (config_next_crossed_reset || config_next_cut) begin
          config_other = config_next;
          config_other_valid = 1;
          config_next_open = 0;
        end else begin
          config_resolved(config_next);
        end
      end
    end
  end

  // rst_mc_n: defaults, and a pending apply may or may not survive
  always @(negedge rst_mc_n) begin
    mc_reset_time = $realtime;
    mc_reset_active = 1;
    // The first edge of the reset may still carry a command, and CKE as it was
    control_before_reset = control_choices();
    config_now = default_config();
    config_other_valid = 0;
    scheduler_closed = 1;
    if (config_next_open)
      config_next_crossed_reset = 1;
    control_seen_since_edge |= control_choices();
    if (checking) begin
      drop_all($realtime + period_mc);
      forget_ready();
      for (int requestor = 0; requestor < 8; requestor++) begin
        mc_flush[requestor] = 1;
        mc_flush_low_seen[requestor] = 0;
      end
    end
  end

  // An apply whose request reached the nodes well before rst_mc_n ended is
  // taken as already seen and never takes effect.
  localparam real APPLY_SETTLE_NS = 4 * PERIOD_RING + 4 * 13.333;

  always @(posedge rst_mc_n) begin
    mc_reset_active = 0;
    if (config_next_open && $realtime > u_ring.apply_entry_time + APPLY_SETTLE_NS)
      config_next_open = 0;
    if (config_next_open && config_next.control[CONTROL_SCHED_ENABLE])
      scheduler_closed = 0;
  end

  // rst_ring_n lets an apply in progress take effect in full or not at all,
  // and drops an APPLY still in the ring
  int applies_cut_noted = 0;

  always @(negedge rst_ring_n)
    if (config_next_open)
      config_next_cut = 1;

  always @(posedge clk_ring)
    if (u_ring.applies_cut != applies_cut_noted) begin
      applies_cut_noted = u_ring.applies_cut;
      config_next_cut = 1;
    end

  always @(negedge rst_fab_n)
    if (checking) begin
      make_optional_fab();
      forget_ready();
      for (int requestor = 0; requestor < 8; requestor++)
        fab_purge[requestor] = 1;
    end

  // ---------------------------------------------------------------------
  // PHY model

  bit phy_hold_low = 0;
  bit phy_restart_drops = 0;

  // Initializes on dfi_init_start, and after a clk_mc reset either keeps
  // dfi_init_complete high or initializes again.
  initial begin
    bit restart_seen;
    restart_seen = 0;
    forever begin
      @(posedge clk_mc);
      if (dfi_init_start !== 1'b1) begin
        restart_seen = 0;
      end else if (!restart_seen) begin
        restart_seen = 1;
        // Dropped only once the outputs must be idle, because a command
        // already chosen may still leave at the first edge of a reset
        if (dfi_init_complete && phy_restart_drops) begin
          repeat (2) @(posedge clk_mc);
          #2.0;
          dfi_init_complete = 0;
        end
        if (!dfi_init_complete) begin
          repeat ($urandom_range(6, 30)) @(posedge clk_mc);
          while (phy_hold_low)
            @(posedge clk_mc);
          #2.0;
          dfi_init_complete = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // clk_mc monitor: commands, tags, budgets, latency

  typedef enum int {ACCOUNT_OFF, ACCOUNT_BY_ROW} account_mode_t;

  budget_account account;
  account_mode_t account_mode = ACCOUNT_OFF;

  bit          bank_open[8];
  logic [13:0] bank_row[8];
  realtime     last_launch_time = 0.0;

  // Counts
  longint  column_commands = 0;
  longint  measure_from = -1;
  longint  measure_to = -1;
  longint  measured_columns = 0;
  int      command_counts[command_kind_t];
  int      mrw_expected_ma[$];
  int      mrw_expected_op[$];
  int      refab_manual_expected = 0;
  int      total_commands = 0;
  int      refab_seen = 0;
  longint  last_act_cycle = -1;
  int      preab_seen = 0;
  int      mrw_seen = 0;
  int      forbidden_requestor = -1;

  // Refresh schedule: the anchor is the cycle from which refreshes count
  bit      refresh_check = 0;
  int      refresh_interval = 292;
  longint  refresh_anchor_low = 0;
  longint  refresh_anchor_high = 0;
  int      refresh_index = 0;
  bit      refresh_relearn = 0;
  longint  refresh_relearn_by = 0;
  localparam int REFRESH_SLACK = 8;

  // Spans of cycles with dfi_init_complete low. The refresh count runs on
  // through them, and a refresh that falls due there is sent once commands
  // are allowed again, so each span that reaches its due time adds its length
  // and the cycles that the input's register and the select take to resume.
  longint  init_low_from[$];
  longint  init_low_to[$];
  localparam int RESUME_CYCLES = 3;

  // init_start
  int      init_complete_run = 0;
  bit      init_start_fallen = 0;
  int      mc_edges_since_release = 0;
  bit      mc_in_reset_at_launch = 1;
  bit      mc_first_reset_edge_at_launch = 0;
  logic    init_start_before = 1'b1;

  // CONTROL values allowed for the sample at each edge
  logic [7:0] control_seen_since_edge = '0;
  logic [7:0] control_before_reset = '0;
  logic [7:0] control_for_sample = '0;

  initial begin
    account = new();
    foreach (bank_columns_other[bank])
      bank_columns_other[bank] = 0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_open[bank] = 0;
      bank_row[bank] = '0;
    end
  end

  function automatic bit refresh_allowed(logic [7:0] control_allowed);
    for (int value = 0; value < 8; value++)
      if (control_allowed[value] && value[CONTROL_REFRESH_ENABLE] && value[CONTROL_CKE])
        return 1;
    return 0;
  endfunction

  function automatic int refresh_grace(longint due, longint now);
    int grace;
    grace = 0;
    foreach (init_low_from[index]) begin
      longint last;
      last = init_low_to[index] < 0 ? now : init_low_to[index];
      if (last + RESUME_CYCLES >= due && init_low_from[index] <= now)
        grace += int'(last - init_low_from[index]) + 1 + RESUME_CYCLES;
    end
    return grace;
  endfunction

  function automatic void note_init_complete(longint cycle, logic value);
    bit open;
    open = init_low_from.size() > 0 && init_low_to[$] < 0;
    if (value !== 1'b1 && !open) begin
      init_low_from.push_back(cycle);
      init_low_to.push_back(-1);
    end else if (value === 1'b1 && open) begin
      init_low_to[$] = cycle - 1;
    end
    while (init_low_from.size() > 0 && init_low_to[0] >= 0
           && init_low_to[0] + RESUME_CYCLES + 16 < refresh_anchor_low + longint'(refresh_index) * refresh_interval) begin
      void'(init_low_from.pop_front());
      void'(init_low_to.pop_front());
    end
  endfunction

  function automatic void refresh_start(longint low, longint high, int interval);
    refresh_check = 1;
    refresh_anchor_low = low;
    refresh_anchor_high = high;
    refresh_interval = interval;
    refresh_index = 1;
  endfunction

  // A REFab falls within REFRESH_SLACK cycles after anchor + k * interval
  function automatic void refresh_seen(longint cycle);
    longint low;
    longint high;
    int grace;
    if (refresh_relearn) begin
      refresh_relearn = 0;
      refresh_start(cycle - REFRESH_SLACK - refresh_grace(cycle - REFRESH_SLACK, cycle), cycle, refresh_interval);
      return;
    end
    if (!refresh_check)
      return;
    grace = refresh_grace(refresh_anchor_low + longint'(refresh_index) * refresh_interval, cycle);
    low = cycle - REFRESH_SLACK - grace - longint'(refresh_index) * refresh_interval;
    high = cycle - longint'(refresh_index) * refresh_interval;
    if (low > refresh_anchor_low)
      refresh_anchor_low = low;
    if (high < refresh_anchor_high)
      refresh_anchor_high = high;
    if (refresh_anchor_low > refresh_anchor_high)
      fail($sformatf("cycle %0d: REFab %0d is not within %0d cycles of its due time (interval %0d, %0d more for dfi_init_complete low)",
                     cycle, refresh_index, REFRESH_SLACK, refresh_interval, grace));
    refresh_index++;
    if (refresh_anchor_low > refresh_anchor_high) begin
      refresh_anchor_low = cycle - longint'(refresh_index - 1) * refresh_interval - REFRESH_SLACK;
      refresh_anchor_high = cycle - longint'(refresh_index - 1) * refresh_interval;
    end
  endfunction

  function automatic void refresh_overdue(longint cycle);
    if (refresh_relearn && cycle > refresh_relearn_by) begin
      fail($sformatf("cycle %0d: no REFab since the apply that kept refresh on", cycle));
      refresh_relearn = 0;
    end
    if (refresh_check && cycle > refresh_anchor_high + longint'(refresh_index) * refresh_interval + REFRESH_SLACK
                                 + refresh_grace(refresh_anchor_low + longint'(refresh_index) * refresh_interval, cycle)) begin
      fail($sformatf("cycle %0d: refresh %0d overdue (interval %0d)", cycle, refresh_index, refresh_interval));
      refresh_check = 0;
    end
  endfunction

  // A refresh falls due no later than its earliest REFab on the outputs less
  // the output pipeline, and a bank command leaves by the same pipeline. So
  // a bank command after anchor_high + k * interval was chosen while refresh
  // k was due, which the block must not do.
  //
  // An ACT in cycle c was chosen before refresh k fell due, so that refresh
  // is due in cycle c + 1 or later, and by anchor_high + k * interval at the
  // latest. An ACT within 8 cycles of that latest due time is therefore in
  // the 8 cycles before the refresh falls due for every start still allowed.
  localparam int NO_ACT_CYCLES = 8;

  function automatic void refresh_blocks(dram_command_t command, longint cycle);
    longint due;
    if (!refresh_check)
      return;
    due = refresh_anchor_high + longint'(refresh_index) * refresh_interval;
    if (cycle > due)
      fail($sformatf("cycle %0d: %s before REFab %0d, which was due by cycle %0d (interval %0d)", cycle, command_text(command),
                     refresh_index, due, refresh_interval));
    else if (command.kind == CMD_ACT && cycle + NO_ACT_CYCLES >= due)
      fail($sformatf("cycle %0d: %s in the %0d cycles before refresh %0d falls due, by cycle %0d (interval %0d)", cycle,
                     command_text(command), NO_ACT_CYCLES, refresh_index, due, refresh_interval));
  endfunction

  function automatic bit held_by_older(int bank, int position);
    for (int index = 0; index < position; index++)
      if (waiting[bank][index].state == PENDING && waiting[bank][index].requestor == waiting[bank][position].requestor
          && row_of(waiting[bank][index].word) == row_of(waiting[bank][position].word))
        return 1;
    return 0;
  endfunction

  // Column command: find its request and check its tag
  function automatic void column_command(dram_command_t command, int phase, longint cycle, realtime launched);
    int requestor;
    int id;
    int bank;
    int found;
    int pending;
    int optional;
    request_t request;
    bit write;

    bank = command.bank;
    write = command.kind == CMD_WR;
    column_commands++;
    if (cycle >= measure_from && cycle < measure_to)
      measured_columns++;

    if (dp_tag_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: %s without dp_tag_valid", cycle, command_text(command)));
      return;
    end
    if (dp_tag[15:14] != phase[1:0] || dp_tag[13] != write || dp_tag[12:10] != bank[2:0] || dp_tag[2:1] != command.column[2:1])
      fail($sformatf("cycle %0d: tag 0x%04h does not match %s in phase %0d", cycle, dp_tag, command_text(command), phase));
    requestor = dp_tag[9:7];
    id = dp_tag[6:3];
    if (!bank_open[bank])
      return;

    // Identical requests are told apart by taking the oldest one that must be
    // served, unless older requests of its requestor and row still wait, in
    // which case one that a reset may have dropped is taken instead.
    pending = -1;
    optional = -1;
    foreach (waiting[bank][index]) begin
      request = waiting[bank][index];
      if (may_match(request, launched) && request.requestor == requestor && id_of(request.word) == id
          && write_of(request.word) == write && row_of(request.word) == bank_row[bank]
          && column_of(request.word) == {command.column[9:1], dp_tag[0]}) begin
        if (request.state == PENDING && pending < 0)
          pending = index;
        else if (request.state != PENDING && optional < 0)
          optional = index;
      end
    end
    found = pending >= 0 && (optional < 0 || !held_by_older(bank, pending)) ? pending : optional;
    if (found < 0) begin
      fail($sformatf("cycle %0d: %s row 0x%0h with tag requestor %0d id %0d column 0x%0h matches no waiting request",
                     cycle, command_text(command), bank_row[bank], requestor, id, {command.column[9:1], dp_tag[0]}));
      return;
    end
    request = waiting[bank][found];

    // Same requestor, bank and row: in the order taken
    if (request.state == PENDING && held_by_older(bank, found))
      for (int index = 0; index < found; index++)
        if (waiting[bank][index].state == PENDING && waiting[bank][index].requestor == requestor
            && row_of(waiting[bank][index].word) == row_of(request.word))
          fail($sformatf("cycle %0d: %s sent ahead of the older %s", cycle, request_text(request), request_text(waiting[bank][index])));

    if (requestor == forbidden_requestor)
      fail($sformatf("cycle %0d: requestor %0d, whose REFILL is below COST_ACT + COST_HIT, was served", cycle, requestor));

    // A dropped request gave back its ID and write when it was dropped
    waiting[bank].delete(found);
    if (request.state != DROPPED)
      release_request(request);
    served_count++;
    on_serve(request, cycle, int'(cycle - longint'(request.take_edges)) - 2);
    if (account_mode != ACCOUNT_OFF)
      account.charge(requestor, cycle, config_now.cost_hit);
  endfunction

  always @(posedge clk_mc) begin
    logic [19:0]   address[4];
    logic          select_n[4];
    dram_command_t command;
    longint        cycle;
    realtime       launched;
    int            columns;
    logic [7:0]    control_allowed;

    cycle = mc_edges - 1;
    if (trace && cycle % 500 == 0)
      $display("trace cycle %0d: %0d taken, %0d served, %0d waiting, ready %b", cycle, taken_count, served_count,
               pending_count, ready_bus);
    launched = last_launch_time;
    last_launch_time = $realtime;
    address = '{dfi_address_p0, dfi_address_p1, dfi_address_p2, dfi_address_p3};
    select_n = '{dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3};

    // CONTROL at the launching edge, or changed by an event since then
    control_allowed = control_for_sample | control_seen_since_edge | control_choices();
    control_for_sample = control_choices();
    if (mc_reset_time >= launched)
      control_for_sample |= control_before_reset;
    control_seen_since_edge = '0;

    if (checking) begin
      // Tags and commands
      if ($isunknown(dp_tag_valid))
        fail($sformatf("cycle %0d: dp_tag_valid is unknown", cycle));
      columns = 0;
      for (int phase = 0; phase < 4; phase++) begin
        if (select_n[phase] !== 1'b0)
          continue;
        command = decode_command(address[phase]);
        command_counts[command.kind]++;
        total_commands++;
        if (trace)
          $display("trace cycle %0d phase %0d: %s", cycle, phase, command_text(command));
        if (command.kind inside {CMD_ACT, CMD_PRE, CMD_RD, CMD_WR})
          refresh_blocks(command, cycle);
        case (command.kind)
          CMD_ACT: begin
            if (scheduler_closed && launched > mc_reset_time + period_mc)
              fail($sformatf("cycle %0d: ACT while the scheduler has not been enabled since rst_mc_n", cycle));
            if (!request_for_row(command.bank, command.row, launched))
              fail($sformatf("cycle %0d: %s with no request waiting for that row", cycle, command_text(command)));
            bank_open[command.bank] = 1;
            bank_row[command.bank] = command.row;
            last_act_cycle = cycle;
            if (account_mode == ACCOUNT_BY_ROW)
              account.charge(command.row[13:11], cycle, config_now.cost_act, 1);
            on_act(command, cycle);
          end
          CMD_PRE: begin
            if (scheduler_closed && launched > mc_reset_time + period_mc)
              fail($sformatf("cycle %0d: PRE while the scheduler has not been enabled since rst_mc_n", cycle));
            if (!request_off_row(command.bank, bank_row[command.bank], launched))
              fail($sformatf("cycle %0d: PRE bank %0d with no request waiting for another row", cycle, command.bank));
            bank_open[command.bank] = 0;
          end
          CMD_RD, CMD_WR: begin
            columns++;
            if (scheduler_closed && launched > mc_reset_time + period_mc)
              fail($sformatf("cycle %0d: %s while the scheduler has not been enabled since rst_mc_n", cycle, kind_name(command.kind)));
            column_command(command, phase, cycle, launched);
            if (command.kind == CMD_WR)
              last_write_cycle = cycle;
          end
          CMD_PREAB: begin
            preab_seen++;
            foreach (bank_open[bank])
              bank_open[bank] = 0;
          end
          CMD_REFAB: begin
            refab_seen++;
            if (refab_manual_expected > 0)
              refab_manual_expected--;
            else if (!refresh_allowed(control_allowed) && launched > mc_reset_time + period_mc)
              fail($sformatf("cycle %0d: REFab with refresh disabled and no manual REFab applied", cycle));
            refresh_seen(cycle);
          end
          CMD_MRW: begin
            mrw_seen++;
            if (command.ma == MA_RESET)
              foreach (bank_open[bank])
                bank_open[bank] = 0;
            if (mrw_expected_ma.size() > 0 && mrw_expected_ma[0] == command.ma && mrw_expected_op[0] == command.op) begin
              void'(mrw_expected_ma.pop_front());
              void'(mrw_expected_op.pop_front());
            end else begin
              fail($sformatf("cycle %0d: %s that software did not apply", cycle, command_text(command)));
            end
          end
          default: ;
        endcase
      end
      if (dp_tag_valid === 1'b1 && columns == 0)
        fail($sformatf("cycle %0d: dp_tag_valid without a column command", cycle));
      note_init_complete(cycle, dfi_init_complete);
      refresh_overdue(cycle);

      // CKE as applied
      if (dfi_cke_p0 !== 1'b0 && dfi_cke_p0 !== 1'b1)
        fail($sformatf("cycle %0d: dfi_cke is unknown", cycle));
      else begin
        bit allowed;
        allowed = 0;
        for (int value = 0; value < 8; value++)
          if (control_allowed[value] && value[CONTROL_CKE] == dfi_cke_p0)
            allowed = 1;
        if (!allowed)
          fail($sformatf("cycle %0d: dfi_cke is %b, not CONTROL.CKE as applied", cycle, dfi_cke_p0));
        else if (config_now.control[CONTROL_CKE] != dfi_cke_p0 && !mc_in_reset_at_launch && mc_reset_time < launched) begin
          // A new CKE shows which of the possible settings took effect
          if (config_next_open && config_next.control[CONTROL_CKE] == dfi_cke_p0)
            config_resolved(config_next);
          else if (config_other_valid && config_other.control[CONTROL_CKE] == dfi_cke_p0)
            config_resolved(config_other);
        end
      end

      // dfi_init_start: high from the second edge of a clk_mc reset until
      // dfi_init_complete is seen
      if (dfi_init_start !== 1'b0 && dfi_init_start !== 1'b1)
        fail($sformatf("cycle %0d: dfi_init_start is unknown", cycle));
      else if (mc_first_reset_edge_at_launch) begin
        if (dfi_init_start !== init_start_before)
          fail($sformatf("cycle %0d: dfi_init_start changed at the first clk_mc edge after rst_mc_n asserted, where it goes high at the second",
                         cycle));
      end else if (mc_in_reset_at_launch || mc_reset_time > launched) begin
        if (mc_in_reset_at_launch && dfi_init_start !== 1'b1)
          fail($sformatf("cycle %0d: dfi_init_start is low during a clk_mc reset", cycle));
      end else if (dfi_init_start === 1'b1) begin
        if (init_start_fallen)
          fail($sformatf("cycle %0d: dfi_init_start rose again without a clk_mc reset", cycle));
        else if (init_complete_run >= 3)
          fail($sformatf("cycle %0d: dfi_init_start still high %0d cycles after dfi_init_complete", cycle, init_complete_run));
      end else begin
        if (!init_start_fallen && init_complete_run == 0)
          fail($sformatf("cycle %0d: dfi_init_start fell before dfi_init_complete was high", cycle));
        init_start_fallen = 1;
      end

      forget_dropped(launched);
    end

    // Reset and dfi_init_complete as the block sees them at this edge
    if (!rst_mc_n)
      mc_edges_since_release = 0;
    else if (mc_edges_since_release < 3)
      mc_edges_since_release++;
    mc_in_reset_at_launch = !rst_mc_n || mc_edges_since_release <= 2;
    mc_first_reset_edge_at_launch = !rst_mc_n && mc_reset_time > launched;
    init_start_before = dfi_init_start;
    if (mc_in_reset_at_launch) begin
      init_complete_run = 0;
      init_start_fallen = 0;
    end else if (dfi_init_complete) begin
      init_complete_run++;
    end else begin
      init_complete_run = 0;
    end
  end

  // dfi_init_start is a DFI output, so it moves only at a clk_mc edge, also
  // when rst_mc_n asserts
  always @(dfi_init_start)
    if (checking && $realtime != last_launch_time)
      fail($sformatf("dfi_init_start changed to %b %0.3f ns after a clk_mc edge", dfi_init_start, $realtime - last_launch_time));

  // ---------------------------------------------------------------------
  // Hooks that runs use to follow particular requests

  bit      track_latency = 0;
  int      tracked_requestor = -1;
  int      tracked_bank = -1;
  int      tracked_worst = 0;
  int      tracked_count = 0;
  int      tracked_limit = 7;
  string   tracked_name = "latency";
  int      tracked_after_write = 0;
  int      overtake_limit = -1;
  int      overtake_worst = 0;
  int      bank_columns_other[8];
  int      overtake_start[int];
  longint  last_write_cycle = -100;

  int      streak_miss_serial = -1;
  int      streak_younger_hits = 0;
  int      streak_bank = -1;
  logic [13:0] streak_hit_row = '0;

  bit      order_watch = 0;
  int      order_bank = -1;
  int      order_seen[$];

  logic [13:0] act_watch_row = '0;
  int      act_watch_bank = -1;
  int      act_watch_count = 0;

  bit      serve_log_on = 0;
  int      serve_log[8][$];

  function automatic void on_serve(request_t request, longint cycle, int latency);
    if (request.requestor != tracked_requestor)
      bank_columns_other[bank_of(request.word)]++;
    if (track_latency && request.requestor == tracked_requestor && !write_of(request.word)
        && (tracked_bank < 0 || bank_of(request.word) == tracked_bank)) begin
      tracked_count++;
      if (overtake_limit >= 0 && overtake_start.exists(request.serial)) begin
        int overtaken;
        overtaken = bank_columns_other[bank_of(request.word)] - overtake_start[request.serial];
        if (overtaken > overtake_worst)
          overtake_worst = overtaken;
        if (overtaken > overtake_limit)
          fail($sformatf("cycle %0d: %0d column commands of other requestors went ahead of %s in its bank, over %0d",
                         cycle, overtaken, request_text(request), overtake_limit));
      end
      if (cycle - last_write_cycle <= 4)
        tracked_after_write++;
      if (latency > tracked_worst)
        tracked_worst = latency;
      if (latency > tracked_limit)
        fail($sformatf("cycle %0d: %s had a %s of %0d cycles, over %0d", cycle, request_text(request),
                       tracked_name, latency, tracked_limit));
    end
    if (trace)
      $display("trace cycle %0d: served %s, latency %0d", cycle, request_text(request), latency);
    if (order_watch && bank_of(request.word) == order_bank)
      order_seen.push_back(request.requestor);
    if (serve_log_on)
      serve_log[bank_of(request.word)].push_back(int'(column_of(request.word)));
    if (streak_miss_serial >= 0 && bank_of(request.word) == streak_bank) begin
      if (request.serial == streak_miss_serial)
        streak_miss_serial = -1;
      else if (request.serial > streak_miss_serial && row_of(request.word) == streak_hit_row)
        streak_younger_hits++;
    end
  endfunction

  function automatic void on_act(dram_command_t command, longint cycle);
    if (command.bank == act_watch_bank && command.row == act_watch_row)
      act_watch_count++;
  endfunction

  // ---------------------------------------------------------------------
  // Common steps of the runs

  task automatic power_up();
    rst_mc_n = 0;
    rst_fab_n = 0;
    rst_ring_n = 0;
    #(RESET_RING_NS + 61.3);
    checking = 1;
    rst_ring_n = 1;
    #(7.1);
    rst_fab_n = 1;
    #(5.3);
    rst_mc_n = 1;
    wait_ring(4);
  endtask

  // The wait lets the clk_mc side note the apply before a run reads its window
  task automatic configure(config_t settings);
    u_ring.configure(settings);
    wait_mc(2);
  endtask

  task automatic start_running(config_t settings);
    settings.manual_cmd = MANUAL_NONE;
    configure(settings);
  endtask

  // Reads every staged register back to back; the ring driver compares each
  task automatic read_staged_back();
    logic [11:0] addresses[$];
    logic [31:0] serials[$];
    logic [15:0] value;
    bit dropped;
    staged_addresses(addresses);
    foreach (addresses[index])
      serials.push_back(u_ring.post(0, addresses[index], 16'($urandom)));
    foreach (serials[index])
      u_ring.wait_result(serials[index], value, dropped);
  endtask

  task automatic expect_status_bit(int bit_index, logic value, string what);
    logic [15:0] status;
    u_ring.read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS.%s is %b, expected %b", what, status[bit_index], value));
  endtask

  task automatic drain(int limit);
    int cycles;
    traffic_on = 0;
    cycles = 0;
    while ((pending_count > 0 || presenting()) && cycles < limit) begin
      @(posedge clk_mc);
      cycles++;
    end
    if (pending_count > 0 || presenting()) begin
      int shown;
      shown = 0;
      fail($sformatf("%0d requests not served %0d cycles after traffic stopped", pending_count, limit));
      if (presenting())
        fail("requests still offered at the ports when traffic stopped");
      for (int bank = 0; bank < 8; bank++)
        foreach (waiting[bank][index])
          if (waiting[bank][index].state == PENDING && shown < 6) begin
            fail($sformatf("not served: %s", request_text(waiting[bank][index])));
            shown++;
          end

      // Tells a write stuck for want of credits from one stuck in the block
      if (writes_waiting > 0 && u_datapath.mode != CREDIT_FLOOD) begin
        int stuck;
        stuck = pending_count;
        $display("%0d writes waiting with %0d unused credits; giving credits freely", writes_waiting, u_datapath.credits.size());
        u_datapath.mode = CREDIT_FLOOD;
        wait_mc(500);
        if (pending_count < stuck)
          fail($sformatf("%0d requests went out once credits were given freely, so the block had lost write credits",
                         stuck - pending_count));
      end
    end
    wait_mc(20);
  endtask

  // Every port must open again after a reset, though a full FIFO may close
  // it again afterwards.
  function automatic void forget_ready();
    for (int requestor = 0; requestor < 8; requestor++)
      requestor_ready_seen[requestor] = 0;
  endfunction

  task automatic wait_ready_all(int limit);
    int edges;
    bit all_seen;
    edges = 0;
    do begin
      @(posedge clk_fab);
      edges++;
      all_seen = 1;
      for (int requestor = 0; requestor < 8; requestor++)
        if (!requestor_ready_seen[requestor])
          all_seen = 0;
    end while (!all_seen && edges < limit);
    if (!all_seen)
      for (int requestor = 0; requestor < 8; requestor++)
        if (!requestor_ready_seen[requestor])
          fail($sformatf("req%0d_ready not back %0d clk_fab cycles after a reset, with %0d of its requests waiting",
                         requestor, limit, waiting_of(requestor)));
  endtask

  function automatic int waiting_of(int requestor);
    int total;
    total = 0;
    for (int bank = 0; bank < 8; bank++)
      foreach (waiting[bank][index])
        if (waiting[bank][index].state != DROPPED && waiting[bank][index].requestor == requestor)
          total++;
    return total;
  endfunction

  function automatic int waiting_among(logic [7:0] requestors);
    int total;
    total = 0;
    for (int requestor = 0; requestor < 8; requestor++)
      if (requestors[requestor])
        total += waiting_of(requestor);
    return total;
  endfunction

  // Waits until no request of the given requestors waits, at most `limit`
  // cycles, and returns the cycles waited
  task automatic wait_served(logic [7:0] requestors, int limit, string what, output int cycles);
    cycles = 0;
    while ((waiting_among(requestors) > 0 || presenting()) && cycles < limit) begin
      @(posedge clk_mc);
      cycles++;
    end
    if (waiting_among(requestors) > 0)
      fail($sformatf("%s: %0d requests not served within %0d cycles", what, waiting_among(requestors), limit));
  endtask

  task automatic wait_manual_done();
    logic [15:0] status;
    int polls;
    wait_ring(4);
    polls = 0;
    do begin
      u_ring.read_status(status);
      polls++;
    end while (status[STATUS_MANUAL_BUSY] !== 1'b0 && polls < 100);
    if (status[STATUS_MANUAL_BUSY] !== 1'b0)
      fail("STATUS.MANUAL_BUSY still set after 100 polls");
  endtask

  task automatic manual_command(int kind, logic [7:0] ma, logic [7:0] op, config_t settings);
    settings.manual_cmd = kind[1:0];
    settings.manual_mrw = {op, ma};
    if (kind == MANUAL_MRW) begin
      mrw_expected_ma.push_back(ma);
      mrw_expected_op.push_back(op);
    end
    if (kind == MANUAL_REFAB)
      refab_manual_expected++;
    configure(settings);
    wait_manual_done();
    if (kind == MANUAL_MRW && mrw_expected_ma.size() != 0)
      fail($sformatf("MRW MA %0d OP 0x%02h not on the DFI outputs when STATUS.MANUAL_BUSY was low", ma, op));
    if (kind == MANUAL_REFAB && refab_manual_expected != 0)
      fail("manual REFab not on the DFI outputs when STATUS.MANUAL_BUSY was low");
  endtask

  // Resets are moved off the clock edges so that their order is never a tie
  function automatic realtime away_from_edges(realtime at);
    realtime moved;
    moved = at;
    for (int step = 0; step < 20; step++) begin
      realtime mc_phase;
      realtime fab_phase;
      realtime ring_phase;
      mc_phase = (moved - START_MC) - $floor((moved - START_MC) / period_mc) * period_mc;
      fab_phase = (moved - START_FAB) - $floor((moved - START_FAB) / PERIOD_FAB) * PERIOD_FAB;
      ring_phase = (moved - START_RING) - $floor((moved - START_RING) / PERIOD_RING) * PERIOD_RING;
      if (mc_phase > 0.2 && mc_phase < period_mc - 0.2 && fab_phase > 0.2 && fab_phase < PERIOD_FAB - 0.2
          && ring_phase > 0.2 && ring_phase < PERIOD_RING - 0.2)
        return moved;
      moved += 0.31;
    end
    return moved;
  endfunction

  function automatic string reset_name(int which);
    case (which)
      0: return "rst_mc_n";
      1: return "rst_fab_n";
      default: return "rst_ring_n";
    endcase
  endfunction

  task automatic pulse_at(int which, realtime at, realtime length);
    realtime start;
    start = away_from_edges(at);
    if (start > $realtime)
      #(start - $realtime);
    if (trace)
      $display("trace cycle %0d: %s asserted at %0.3f ns", mc_edges, reset_name(which), $realtime);
    case (which)
      0: rst_mc_n = 0;
      1: rst_fab_n = 0;
      default: rst_ring_n = 0;
    endcase
    #(length);
    case (which)
      0: rst_mc_n = 1;
      1: rst_fab_n = 1;
      default: rst_ring_n = 1;
    endcase
  endtask

  function automatic void set_all(generator_t kind, profile_t settings);
    for (int requestor = 0; requestor < 8; requestor++) begin
      generator[requestor] = kind;
      profile[requestor] = settings;
    end
  endfunction

  // About 0.4 requests per cycle over all requestors, so that the banks
  // keep up on average while hits, misses and queues mix.
  function automatic profile_t random_profile();
    profile_t result;
    result = quiet_profile();
    result.write_percent = 35;
    result.critical_percent = 10;
    result.gap_percent = 94;
    result.repeat_percent = 15;
    result.row_base = 14'h0100;
    result.row_count = 3;
    return result;
  endfunction

  // Mixed traffic for the reset runs, with requestor 2 queueing in bank 5
  // so that its port must wait for old requests after rst_fab_n.
  task automatic reset_traffic();
    profile_t settings;
    set_all(GEN_RANDOM, random_profile());
    settings = random_profile();
    settings.bank_mask = 8'h20;
    settings.gap_percent = 70;
    settings.write_percent = 20;
    settings.row_count = 1;
    profile[2] = settings;
    traffic_on = 1;
  endtask

  // Polls APPLY_BUSY after rst_mc_n, checks MC_RESET and applies again
  task automatic mc_reset_recover();
    logic [15:0] status;
    u_ring.wait_apply_done(status);
    wait_mc(3);
    wait_ring(4);
    if (!config_other_valid && !config_next_open && config_now == default_config())
      expect_status_bit(STATUS_MC_RESET, 1, "MC_RESET");
    start_running(u_ring.staged);
    wait_ring(4);
    expect_status_bit(STATUS_MC_RESET, 0, "MC_RESET");
  endtask

  task automatic post_apply();
    int previous;
    previous = u_ring.applies_started;
    void'(u_ring.post(1, REG_APPLY, 16'h0001));
    while (u_ring.applies_started == previous)
      @(posedge clk_ring);
    @(posedge clk_ring);
  endtask

  // Writes only the staged registers that change, then applies
  task automatic apply_changes(config_t settings);
    logic [11:0] addresses[$];
    logic [31:0] last;
    logic [15:0] value;
    bit dropped;
    bit posted;
    staged_addresses(addresses);
    posted = 0;
    foreach (addresses[index])
      if (config_register(settings, addresses[index]) != config_register(u_ring.staged, addresses[index])) begin
        last = u_ring.post(1, addresses[index], config_register(settings, addresses[index]));
        posted = 1;
      end
    if (posted)
      u_ring.wait_result(last, value, dropped);
    u_ring.apply(value);
    wait_mc(2);
  endtask

  // With dfi_init_complete low no command is sent while admission goes on,
  // so the banks fill in an order that the bench sets. The PHY drops it only
  // while nothing is in flight, because the block sees the input a cycle late.
  task automatic stop_commands();
    wait_mc(10);
    @(posedge clk_mc);
    #2.0;
    dfi_init_complete = 0;
    wait_mc(3);
  endtask

  task automatic resume_commands();
    @(posedge clk_mc);
    #2.0;
    dfi_init_complete = 1;
  endtask

  // Waits until every scripted request is taken and then long enough for
  // each to be admitted
  task automatic settle_admission();
    while (presenting())
      @(posedge clk_fab);
    wait_mc(16);
  endtask

  task automatic wait_until_pending(int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (pending_count > count && cycles < limit) begin
      @(posedge clk_mc);
      cycles++;
    end
    if (pending_count > count)
      fail($sformatf("%s: %0d requests still waiting after %0d cycles, expected %0d", what, pending_count, limit, count));
  endtask

  function automatic void clear_serve_log();
    for (int bank = 0; bank < 8; bank++)
      serve_log[bank].delete();
  endfunction

  function automatic void check_serve_order(int bank, int expected[$], string what);
    if (serve_log[bank] != expected)
      fail($sformatf("%s: bank %0d served columns %p, expected %p", what, bank, serve_log[bank], expected));
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  localparam logic [13:0] WORKLOAD_ROW = 14'h0a5c;
  localparam int WARM_UP = 400;
  localparam int MEASURED = 3000;

  // All-row-hit reads over eight banks, budgets not binding
  task automatic run_workload();
    profile_t settings;
    real rate;
    power_up();
    start_running(running_config());
    refresh_start(apply_low_cycle, apply_high_cycle, 292);

    settings = quiet_profile();
    settings.row_base = WORKLOAD_ROW;
    set_all(GEN_STREAM, settings);
    u_datapath.mode = CREDIT_FLOOD;
    traffic_on = 1;

    wait_mc(WARM_UP);
    measure_from = mc_edges;
    measure_to = measure_from + MEASURED;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_mc(MEASURED + 1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(measured_columns) / MEASURED;
    $display("FIGURE column_rate %0.3f", rate);
    if (rate < 0.9)
      fail($sformatf("%0d column commands in %0d cycles of all-row-hit reads, a rate of %0.3f, under 0.9",
                     measured_columns, MEASURED, rate));
    drain(4000);
  endtask

  // The workload's configuration with no traffic
  task automatic run_idle();
    power_up();
    start_running(running_config());
    refresh_start(apply_low_cycle, apply_high_cycle, 292);
    wait_mc(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_mc(MEASURED);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (refab_seen < MEASURED / 292)
      fail($sformatf("%0d REFab in %0d idle cycles at an interval of 292", refab_seen, MEASURED + 100));
    if (command_counts[CMD_ACT] + command_counts[CMD_RD] + command_counts[CMD_WR] + command_counts[CMD_PRE] != 0)
      fail("bank commands with no traffic");
    long_counts();
  endtask

  // A RANK 0 row-hit read to an idle bank while banks 1 to 7 write
  localparam logic [13:0] LATENCY_ROW = 14'h0321;
  localparam int LATENCY_TRIALS = 12;

  task automatic run_latency();
    config_t settings;
    profile_t writes;
    power_up();

    // Refresh off, since the bound does not hold during a refresh
    settings = running_config();
    settings.control = 3'b101;
    start_running(settings);

    // Open the row of bank 0
    generator[0] = GEN_SCRIPT;
    script[0].push_back(make_request(0, 4'd1, 0, 3'd0, LATENCY_ROW, 10'h010));
    drain(400);

    writes = quiet_profile();
    writes.row_base = LATENCY_ROW;
    writes.write_percent = 100;
    for (int requestor = 1; requestor < 8; requestor++) begin
      writes.bank_mask = 8'(1 << requestor);
      generator[requestor] = GEN_RANDOM;
      profile[requestor] = writes;
    end
    u_datapath.mode = CREDIT_FLOOD;
    traffic_on = 1;
    wait_mc(150);

    track_latency = 1;
    tracked_requestor = 0;
    tracked_bank = 0;
    tracked_limit = 7;
    for (int trial = 0; trial < LATENCY_TRIALS; trial++) begin
      int previous;
      previous = tracked_count;
      script[0].push_back(make_request(trial % 2, 4'(trial), 0, 3'd0, LATENCY_ROW, 10'($urandom)));
      while (tracked_count == previous)
        @(posedge clk_mc);
      wait_mc($urandom_range(8, 30));
    end
    $display("FIGURE latency_cycles %0d", tracked_worst);
    if (tracked_after_write < LATENCY_TRIALS / 2)
      fail($sformatf("only %0d of %0d reads followed a write within 4 cycles", tracked_after_write, LATENCY_TRIALS));
    track_latency = 0;
    drain(3000);

    // The same bound against critical heads of requestors 1 to 7
    critical_heads_trials();
  endtask

  // Critical heads of the other requestors compete with a RANK 0 read at
  // admission. Requestors 1 to 7 each offer one critical read to a bank of
  // their own at the clk_fab edge that takes requestor 0's row-hit read to
  // the idle bank 0, so all eight heads reach admission in the same cycle.
  localparam int CRITICAL_TRIALS = 8;

  task automatic critical_heads_trials();
    tracked_worst = 0;
    for (int bank = 0; bank < 8; bank++) begin
      generator[bank] = GEN_SCRIPT;
      script[bank].push_back(make_request(0, 4'd0, 0, 3'(bank), bank == 0 ? LATENCY_ROW : 14'(bank), 10'h3f8));
    end
    drain(600);

    track_latency = 1;
    tracked_requestor = 0;
    tracked_bank = 0;
    tracked_limit = 7;
    for (int trial = 0; trial < CRITICAL_TRIALS; trial++) begin
      int previous;
      previous = tracked_count;
      @(posedge clk_fab);
      #5.0;
      for (int requestor = 1; requestor < 8; requestor++)
        script[requestor].push_back(make_request(1, 4'(trial), 0, 3'(requestor), 14'(requestor), 10'($urandom)));
      script[0].push_back(make_request(trial % 2, 4'(trial), 0, 3'd0, LATENCY_ROW, 10'($urandom)));
      while (tracked_count == previous)
        @(posedge clk_mc);
      drain(600);
      wait_mc($urandom_range(4, 12));
    end
    $display("FIGURE latency_critical_cycles %0d", tracked_worst);
    track_latency = 0;
  endtask

  // Column address and burst order. Reads and writes at every C2 to C0, and
  // the read at byte address 0x04, are compared bit by bit with the address
  // that the requestor sent: C1 and C2 on CA5 and CA6 at the rising edge, C3
  // to C9 on CA1 to CA7 at the falling edge, no C0 on the bus, and C2 to C0
  // in the tag.
  bit          column_watch = 0;
  logic [19:0] column_seen_address[$];
  logic [15:0] column_seen_tag[$];

  always @(posedge clk_mc)
    if (column_watch)
      for (int phase = 0; phase < 4; phase++) begin
        logic [19:0] address;
        logic        select_n;
        dram_command_t command;
        address = phase == 0 ? dfi_address_p0 : phase == 1 ? dfi_address_p1 : phase == 2 ? dfi_address_p2 : dfi_address_p3;
        select_n = phase == 0 ? dfi_cs_n_p0 : phase == 1 ? dfi_cs_n_p1 : phase == 2 ? dfi_cs_n_p2 : dfi_cs_n_p3;
        if (select_n === 1'b0) begin
          command = decode_command(address);
          if (command.kind == CMD_RD || command.kind == CMD_WR) begin
            column_seen_address.push_back(address);
            column_seen_tag.push_back(dp_tag);
          end
        end
      end

  task automatic column_step();
    logic [39:0] sent[$];
    int matched;
    credit_mode_t mode;
    mode = u_datapath.mode;
    u_datapath.mode = CREDIT_FLOOD;

    for (int column = 0; column < 8; column++) begin
      sent.push_back(make_request(0, 4'(column), 0, 3'd2, 14'h0155, {7'h25, 3'(column)}));
      sent.push_back(make_request(0, 4'(column), 1, 3'd2, 14'h0155, {7'h5a, 3'(column)}));
    end
    sent.push_back(make_request(0, 4'd8, 0, 3'd0, 14'd0, 10'd1));
    if (sent[$][33:0] != 34'h4)
      fail($sformatf("the bench built byte address 0x%0h for the read at 0x04", sent[$][33:0]));

    column_watch = 1;
    for (int index = 0; index < sent.size(); index++) begin
      int requestor;
      requestor = write_of(sent[index]) ? 1 : index == sent.size() - 1 ? 2 : 0;
      generator[requestor] = GEN_SCRIPT;
      script[requestor].push_back(sent[index]);
    end
    drain(2000);
    wait_mc(8);
    column_watch = 0;

    matched = 0;
    foreach (column_seen_address[index]) begin
      logic [19:0] address;
      logic [15:0] tag;
      bit found;
      address = column_seen_address[index];
      tag = column_seen_tag[index];
      found = 0;
      foreach (sent[other]) begin
        logic [33:0] byte_address;
        byte_address = sent[other][33:0];
        if (found || id_of(sent[other]) != tag[6:3] || write_of(sent[other]) != tag[13])
          continue;
        found = 1;
        if (address[5] != byte_address[3] || address[6] != byte_address[4])
          fail($sformatf("byte address 0x%0h: CA5 and CA6 at the rising edge are %b%b, expected C2 C1 = %b%b", byte_address,
                         address[6], address[5], byte_address[4], byte_address[3]));
        if (address[17:11] != byte_address[14:8] || address[10] != 1'b0 || address[19:18] != 2'b00)
          fail($sformatf("byte address 0x%0h: falling edge CA bits 0x%03h, expected C9 to C3 = 0x%02h and zero AP, C10, C11",
                         byte_address, address[19:10], byte_address[14:8]));
        if (tag[2:0] != byte_address[4:2])
          fail($sformatf("byte address 0x%0h: tag bits 2:0 are %b, expected C2 to C0 = %b", byte_address, tag[2:0], byte_address[4:2]));
        else
          matched++;
      end
      if (!found)
        fail($sformatf("column command 0x%05h with tag 0x%04h is not one of the run's requests", address, tag));
    end
    if (matched != sent.size() || column_seen_address.size() != sent.size())
      fail($sformatf("%0d column commands seen and %0d matched, for %0d requests", column_seen_address.size(), matched, sent.size()));
    $display("column step: %0d column commands with C2 to C0 as sent, the read at 0x04 among them", matched);
    u_datapath.mode = mode;
  endtask

  // Binding budgets. Each requestor uses rows of its own, so the top bits of
  // an ACT's row name the requestor that it is charged to.
  localparam int BUDGET_PERIOD = 800;
  localparam int CRITICAL_BOUND = BUDGET_PERIOD / 2;

  function automatic logic [13:0] own_row(int requestor, int offset);
    return {requestor[2:0], 11'(offset)};
  endfunction

  task automatic run_budget();
    config_t settings;
    profile_t traffic;
    string verdict;
    power_up();
    settings = running_config();
    settings.period = BUDGET_PERIOD;
    settings.refill[0] = 200;
    settings.refill[1] = 40;
    settings.refill[2] = 24;
    settings.refill[3] = 3;
    settings.refill[4] = 4;
    settings.refill[5] = 100;
    settings.refill[6] = 32;
    settings.refill[7] = 10;
    settings.streak_limit = 4;
    start_running(settings);
    account.start(settings, apply_low_cycle, apply_high_cycle, mc_edges);
    account_mode = ACCOUNT_BY_ROW;
    forbidden_requestor = 3;

    // Requestor 6 floods bank 3 with misses, requestor 3 is never admitted
    traffic = quiet_profile();
    for (int requestor = 1; requestor < 8; requestor++) begin
      traffic.bank_mask = 8'(1 << requestor);
      traffic.row_base = own_row(requestor, 0);
      traffic.row_count = 2;
      traffic.write_percent = 30;
      traffic.gap_percent = 10;
      traffic.new_row_each = 0;
      if (requestor == 3)
        traffic.bank_mask = 8'h40;
      if (requestor == 6) begin
        traffic.bank_mask = 8'h08;
        traffic.new_row_each = 1;
        traffic.write_percent = 0;
        traffic.gap_percent = 0;
      end
      generator[requestor] = GEN_RANDOM;
      profile[requestor] = traffic;
    end
    generator[0] = GEN_SCRIPT;
    u_datapath.mode = CREDIT_RANDOM;
    traffic_on = 1;

    // Critical reads of requestor 0 into bank 3
    track_latency = 1;
    tracked_requestor = 0;
    tracked_bank = 3;
    tracked_limit = CRITICAL_BOUND;
    tracked_name = "wait";
    overtake_limit = settings.refill[6] / (settings.cost_act + settings.cost_hit);
    for (int trial = 0; trial < 12; trial++) begin
      wait_mc($urandom_range(150, 300));
      script[0].push_back(make_request(1, 4'(trial), 0, 3'd3, own_row(0, 5), 10'($urandom)));
      if (trial % 3 == 0)
        script[0].push_back(make_request(0, 4'(trial), trial % 2, 3'd0, own_row(0, 9), 10'($urandom)));
    end
    wait_mc(300);
    if (tracked_count < 12)
      fail($sformatf("only %0d of 12 critical reads to bank 3 were served", tracked_count));
    $display("budget: worst wait of a critical read in bank 3 %0d cycles, behind %0d commands of others",
             tracked_worst, overtake_worst);
    overtake_limit = -1;

    // The account ends where the apply that lifts the budgets starts
    traffic_on = 0;
    account.stop();
    verdict = account.check();
    if (verdict != "")
      fail(verdict);
    for (int requestor = 0; requestor < 8; requestor++)
      $display("budget: requestor %0d charged %0d", requestor, account.total[requestor]);
    account_mode = ACCOUNT_OFF;
    forbidden_requestor = -1;
    track_latency = 0;
    start_running(running_config());
    u_datapath.mode = CREDIT_EXACT;
    drain(6000);

    // The defaults, and a shorter period and interval with dearer commands
    account_mode = ACCOUNT_BY_ROW;
    for (int set = 0; set < 2; set++)
      refresh_cut_pairs(set ? 12 : 6, set ? 5 : 3, set ? 3 : 1, set ? 300 : 1024, set ? 100 : 292);
    refresh_phase_lock();
    account_mode = ACCOUNT_OFF;

    high_refill_step();
  endtask

  // Requestor 2's write has its ACT right after the apply and waits for a
  // credit. Its read to another bank is taken after the first boundary,
  // where the budget less the write's reservation does not admit it, and a
  // refresh then closes the write's row before credits come. The apply
  // starts both the period and the refresh count. 2 PERIOD is 7
  // REFRESH_INTERVAL + 4 with the defaults and 6 REFRESH_INTERVAL with the
  // second set, so a refresh falls due at the second boundary and both
  // requests are misses with a full budget when its tRFCab ends. The budget covers two ACTs but
  // not two ACTs and a column command, and each period's refreshes close the
  // rows again before the next boundary. An ACT needs COST_ACT + COST_HIT,
  // so one request goes at the second boundary and the other at the third.
  // The bound allows a fourth.
  localparam int CUT_PERIODS = 3;

  task automatic refresh_cut_pairs(int refill, int cost_act, int cost_hit, int period, int interval);
    config_t settings;
    int      acts;
    int      refreshes;
    int      cycles;

    // No write credit left in the block
    u_datapath.mode = CREDIT_WITHHOLD;
    wait_mc(8);
    generator[7] = GEN_SCRIPT;
    for (int index = 0; index < u_datapath.credits.size(); index++)
      script[7].push_back(make_request(0, 4'(index), 1, 3'd7, own_row(7, 1), 10'(index * 8)));
    wait_served(8'h80, 600, "writes that use up the credits left", cycles);

    // Only an apply that turns refresh on fixes the start of its count
    refresh_check = 0;
    settings = running_config();
    settings.control = 3'b101;
    apply_changes(settings);
    settings.control = 3'b111;
    settings.period = 16'(period);
    settings.refresh_interval = 16'(interval);
    settings.cost_act = 8'(cost_act);
    settings.cost_hit = 8'(cost_hit);
    settings.refill[2] = 16'(refill);
    account_apply(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, interval);

    acts = command_counts[CMD_ACT];
    generator[2] = GEN_SCRIPT;
    script[2].push_back(make_request(0, 4'd1, 1, 3'd1, own_row(2, 40), 10'h010));
    for (cycles = 0; cycles < 100 && command_counts[CMD_ACT] == acts; cycles++)
      @(posedge clk_mc);
    if (command_counts[CMD_ACT] == acts)
      fail("requestor 2's write had no ACT within 100 cycles");

    while (mc_edges < apply_high_cycle + period + 20)
      @(posedge clk_mc);
    refreshes = refab_seen;
    script[2].push_back(make_request(0, 4'd2, 0, 3'd6, own_row(2, 60), 10'h020));
    for (cycles = 0; cycles < interval + 2 * REFRESH_SLACK && refab_seen == refreshes; cycles++)
      @(posedge clk_mc);
    if (refab_seen == refreshes)
      fail($sformatf("no REFab within %0d cycles at a REFRESH_INTERVAL of %0d", interval + 2 * REFRESH_SLACK, interval));

    u_datapath.mode = CREDIT_EXACT;
    wait_served(8'h04, CUT_PERIODS * period,
                $sformatf("requestor 2's write and read with REFILL %0d, COST_ACT %0d, COST_HIT %0d, PERIOD %0d and REFRESH_INTERVAL %0d",
                          refill, cost_act, cost_hit, period, interval), cycles);
    check_account();

    refresh_check = 0;
    start_running(running_config());
    drain(2000);
  endtask

  // A RANK 0 read of requestor 0, whose REFILL is exactly COST_ACT +
  // COST_HIT, to a closed and empty bank, with PERIOD equal to
  // REFRESH_INTERVAL. If its ACT leaves just before a refresh, the refresh
  // closes the row and the second ACT must wait for the next boundary. Where
  // the refresh falls due just after every boundary, the same happens in
  // every period, and the read's write hold keeps every write back with it.
  // No ACT in the 8 cycles before a refresh rules this out.
  //
  // The apply that turns refresh on starts the count and a period, and a
  // second apply exactly LOCK_RING_CYCLES clk_ring cycles later starts the
  // period again. Twenty clk_ring cycles are 75 clk_mc cycles and 25 ps, so
  // both applies cross into clk_mc at the same phase, and with an interval
  // of 75 + t a refresh falls due t cycles after each boundary, give or take
  // a fixed offset between the two rules. Trials t = 0 to 7 cover it. The
  // read and the writes are admitted while dfi_init_complete is low, and
  // commands resume so that the read's ACT would leave 2 cycles before the
  // next refresh's latest due time, using the delay from resuming to an ACT
  // that the first round measures.
  //
  // A block that keeps ACTs out of the 8 cycles sends the read's ACT after
  // that refresh with its budget untouched, so two periods leave a whole
  // boundary to spare.
  localparam int LOCK_RING_CYCLES = 20;
  localparam int LOCK_TRIALS = 8;
  localparam int LOCK_PERIODS = 2;

  task automatic refresh_phase_lock();
    config_t     settings;
    logic [15:0] status;
    longint      entry;
    longint      resumed;
    longint      due;
    int          delay;
    int          spacing;
    int          interval;
    int          acts;
    int          refreshes;
    int          cycles;
    int          read_cycles;
    int          bound;
    string       what;

    // The first round only measures the delay from resuming commands to the
    // ACT of a read waiting in a closed bank, with refresh off
    u_datapath.mode = CREDIT_EXACT;
    settings = running_config();
    spacing = $rtoi(LOCK_RING_CYCLES * PERIOD_RING / period_mc + 0.5);
    delay = 0;
    for (int trial = -1; trial <= LOCK_TRIALS; trial++) begin
      interval = spacing + trial;

      // Refresh off and every bank closed, which also ends the step
      refresh_check = 0;
      settings.control = 3'b101;
      settings.manual_cmd = MANUAL_PREAB;
      settings.refill[0] = 16'hffff;
      apply_changes(settings);
      wait_manual_done();
      wait_until_pending(0, 400, "requests left by the last phase lock trial");
      if (trial == LOCK_TRIALS)
        break;

      if (trial >= 0) begin
        settings.control = 3'b111;
        settings.manual_cmd = MANUAL_NONE;
        settings.period = 16'(interval);
        settings.refresh_interval = 16'(interval);
        settings.refill[0] = 16'(settings.cost_act + settings.cost_hit);
        refreshes = refab_seen;
        apply_changes(settings);
        refresh_start(apply_low_cycle, apply_high_cycle, interval);

        // The period moves and the refresh count does not. STATUS is polled
        // only after the trial, to leave time before the refresh.
        entry = u_ring.apply_entry_edge;
        while (u_ring.edges < entry + LOCK_RING_CYCLES - 2) begin
          @(posedge clk_ring);
          #1;
        end
        account.start(settings, 0, 0, mc_edges);
        u_ring.start_apply();

        // The first REFab of the count sets the due times
        for (cycles = 0; cycles < 2 * interval && refab_seen == refreshes; cycles++)
          @(posedge clk_mc);
      end

      // RANK 0 goes first, so the read is admitted ahead of the writes
      stop_commands();
      for (int other = 0; other < (trial >= 0 ? 8 : 1); other++) begin
        generator[other] = GEN_SCRIPT;
        script[other].push_back(other == 0 ? make_request(0, 4'(trial), 0, 3'd0, own_row(0, 50 + trial), 10'h010)
                                           : make_request(0, 4'(trial), 1, 3'(other), own_row(other, 50 + trial), 10'h020));
      end
      settle_admission();

      if (trial >= 0) begin
        due = refresh_anchor_high + longint'(refresh_index) * refresh_interval;
        if (mc_edges >= due - 2 - delay - 1)
          fail($sformatf("phase lock trial %0d: requests admitted too late to resume before cycle %0d", trial, due - 2 - delay));
        while (mc_edges < due - 2 - delay - 1) begin
          @(posedge clk_mc);
          #1;
        end
      end
      acts = command_counts[CMD_ACT];
      resume_commands();
      resumed = mc_edges;

      bound = LOCK_PERIODS * interval;
      read_cycles = -1;
      for (cycles = 0; cycles < bound && pending_count > 0; cycles++) begin
        @(posedge clk_mc);
        if (read_cycles < 0 && pending_count == writes_waiting)
          read_cycles = cycles + 1;
      end
      what = trial < 0 ? $sformatf("within %0d cycles of commands resuming, with refresh off", bound)
                       : $sformatf("within %0d cycles of commands resuming (%0d periods), with REFILL 4, COST_ACT 3, COST_HIT 1, PERIOD and REFRESH_INTERVAL %0d",
                                   bound, LOCK_PERIODS, interval);
      if (read_cycles < 0)
        fail($sformatf("phase lock trial %0d: requestor 0's RANK 0 read to closed bank 0 not served %s", trial, what));
      if (writes_waiting > 0)
        fail($sformatf("phase lock trial %0d: %0d writes of requestors 1 to 7 held behind that read not served %s", trial,
                       writes_waiting, what));

      if (trial < 0) begin
        if (command_counts[CMD_ACT] == acts)
          fail("no ACT for requestor 0's read to a closed bank after commands resumed");
        delay = int'(last_act_cycle - resumed);
      end else begin
        $display("budget: phase lock trial %0d, interval %0d: resumed for an ACT in cycle %0d, %0d ACT, read served %s, all served %s",
                 trial, interval, due - 2, command_counts[CMD_ACT] - acts,
                 read_cycles < 0 ? "never" : $sformatf("after %0d cycles", read_cycles),
                 pending_count > 0 ? "never" : $sformatf("after %0d cycles", cycles));
        u_ring.wait_apply_done(status);
        wait_mc(2);
        if (u_ring.apply_entry_edge != entry + LOCK_RING_CYCLES)
          fail($sformatf("phase lock trial %0d: the second apply entered the ring %0d clk_ring cycles after the first, not %0d",
                         trial, u_ring.apply_entry_edge - entry, LOCK_RING_CYCLES));
        account.anchor_low = apply_low_cycle;
        account.anchor_high = apply_high_cycle + 4;
        check_account();
      end
    end
  endtask

  // REFILL above 4096 for every requestor. Each reads one row of its own
  // bank right after the apply, an ACT and HIGH_READS column commands, 27
  // with the default costs. That is far inside the budget but more than the
  // REFILL's lower twelve bits (16), so a budget that lost bit 12 would hold
  // the rest back to the next boundary. The reads need about one cycle each,
  // 192 in all, well inside the period.
  localparam logic [15:0] HIGH_REFILL = 16'h1010;
  localparam int HIGH_PERIOD = 2000;
  localparam int HIGH_READS = 24;

  task automatic high_refill_step();
    config_t settings;
    longint  boundary;
    int      cycles;

    refresh_check = 0;
    settings = running_config();
    settings.control = 3'b101;
    settings.period = 16'(HIGH_PERIOD);
    for (int requestor = 0; requestor < 8; requestor++)
      settings.refill[requestor] = HIGH_REFILL;
    account_mode = ACCOUNT_BY_ROW;
    account_apply(settings);
    boundary = apply_low_cycle + HIGH_PERIOD;

    for (int requestor = 0; requestor < 8; requestor++) begin
      generator[requestor] = GEN_SCRIPT;
      for (int index = 0; index < HIGH_READS; index++)
        script[requestor].push_back(make_request(0, 4'(index), 0, 3'(requestor), own_row(requestor, 12), 10'(index * 8)));
    end

    // Every read before the earliest boundary
    while (mc_edges < boundary && (waiting_among(8'hff) > 0 || presenting()))
      @(posedge clk_mc);
    cycles = int'(mc_edges - apply_high_cycle);
    for (int requestor = 0; requestor < 8; requestor++) begin
      int left;
      left = waiting_of(requestor) + script[requestor].size() + int'(req_valid[requestor]);
      if (left > 0)
        fail($sformatf("requestor %0d: %0d of %0d row-hit reads not served in the period that the apply started (PERIOD %0d, REFILL 0x%04h)",
                       requestor, left, HIGH_READS, HIGH_PERIOD, HIGH_REFILL));
    end
    if (waiting_among(8'hff) == 0 && !presenting())
      $display("budget: REFILL 0x%04h, %0d reads of every requestor served %0d cycles after the apply",
               HIGH_REFILL, HIGH_READS, cycles);
    check_account();
    account_mode = ACCOUNT_OFF;

    start_running(running_config());
    drain(2000);
  endtask

  // Budgets that bind exactly, one round for each requestor with RANK 0.
  // After two writes that wait for credits, a stream of hits and a probe
  // read, the REFILL leaves budget less reservations at exactly
  // COST_ACT + COST_HIT, so the probe must be admitted at once and the reads
  // behind it must wait for the next period. A PREab then closes the write
  // rows under a REFILL of one ACT and one column command, so only one of
  // the two writes may have its ACT again in that period.
  localparam int STREAM_READS = 8;
  localparam int LATE_READS = 8;

  task automatic check_account();
    string verdict;
    account.stop();
    verdict = account.check();
    if (verdict != "")
      fail(verdict);
  endtask

  task automatic account_apply(config_t settings);
    account.start(settings, 0, 0, mc_edges);
    apply_changes(settings);
    account.anchor_low = apply_low_cycle;
    account.anchor_high = apply_high_cycle + 4;
  endtask

  task automatic reservation_round(int requestor, int cost_act, int cost_hit);
    config_t     settings;
    logic [13:0] open_row;
    logic [13:0] write_row;
    int          acts;
    int          cycles;
    int          previous;

    open_row = own_row(requestor, 1);
    write_row = own_row(requestor, 2);

    // Rows opened with budgets lifted
    settings = running_config();
    settings.control = 3'b101;
    settings.period = 16'hffff;
    settings.cost_act = 8'(cost_act);
    settings.cost_hit = 8'(cost_hit);
    for (int other = 0; other < 8; other++)
      settings.rank[other] = 3'((other - requestor + 8) % 8);
    apply_changes(settings);
    generator[requestor] = GEN_SCRIPT;
    script[requestor].push_back(make_request(0, 4'd0, 0, 3'(requestor), open_row, 10'h100));
    for (int offset = 3; offset <= 6; offset++)
      script[requestor].push_back(make_request(0, 4'd0, 0, 3'((requestor + offset) % 8), open_row, 10'h100));
    drain(600);

    // Writes use up any credit left over, so that the block holds none
    u_datapath.mode = CREDIT_WITHHOLD;
    wait_mc(8);
    for (int index = 0; index < u_datapath.credits.size(); index++)
      script[requestor].push_back(make_request(0, 4'(index), 1, 3'(requestor), open_row, 10'h180));
    drain(600);

    settings.refill[requestor] = 16'(3 * cost_act + (STREAM_READS + 3) * cost_hit);
    settings.period = 16'd3000;
    account_apply(settings);

    // Two writes, each with its ACT and then held for want of a credit
    acts = command_counts[CMD_ACT];
    script[requestor].push_back(make_request(0, 4'd1, 1, 3'((requestor + 1) % 8), write_row, 10'h010));
    script[requestor].push_back(make_request(0, 4'd2, 1, 3'((requestor + 2) % 8), write_row, 10'h020));
    for (cycles = 0; cycles < 300 && command_counts[CMD_ACT] < acts + 2; cycles++)
      @(posedge clk_mc);
    if (command_counts[CMD_ACT] < acts + 2)
      fail($sformatf("requestor %0d: no ACT for its two writes within 300 cycles", requestor));

    // Hits in four banks
    for (int index = 0; index < STREAM_READS; index++)
      script[requestor].push_back(make_request(0, 4'(index), 0, 3'((requestor + 3 + index % 4) % 8), open_row, 10'(index)));
    for (cycles = 0; cycles < 600 && (waiting_of(requestor) > 2 || presenting()); cycles++)
      @(posedge clk_mc);
    if (waiting_of(requestor) > 2)
      fail($sformatf("requestor %0d: %0d hits not served within 600 cycles with their budget reserved",
                     requestor, waiting_of(requestor) - 2));

    // The probe read to an idle bank
    track_latency = 1;
    tracked_requestor = requestor;
    tracked_bank = requestor;
    tracked_limit = 7;
    tracked_name = "latency with budget less reservations at COST_ACT + COST_HIT";
    previous = tracked_count;
    script[requestor].push_back(make_request(0, 4'd9, 0, 3'(requestor), open_row, 10'h200));
    for (cycles = 0; cycles < 200 && tracked_count == previous; cycles++)
      @(posedge clk_mc);
    if (tracked_count == previous)
      fail($sformatf("requestor %0d: probe read not served within 200 cycles, where its budget less reservations covered it",
                     requestor));
    track_latency = 0;

    // Reads that the budget no longer covers in this period
    for (int index = 0; index < LATE_READS; index++)
      script[requestor].push_back(make_request(0, 4'(index), 0, 3'(requestor), open_row, 10'(10'h300 + index)));
    wait_mc(60);
    check_account();

    settings.refill[requestor] = 16'(cost_act + cost_hit);
    settings.period = 16'd64;
    settings.manual_cmd = MANUAL_PREAB;
    account_apply(settings);
    wait_mc(140);
    check_account();

    // Budgets lifted to drain
    settings.refill[requestor] = 16'hffff;
    settings.period = 16'hffff;
    settings.manual_cmd = MANUAL_NONE;
    apply_changes(settings);
    u_datapath.mode = CREDIT_EXACT;
    drain(2000);
  endtask

  task automatic run_reservation();
    config_t settings;
    u_datapath.mode = CREDIT_EXACT;
    power_up();
    settings = running_config();
    settings.control = 3'b101;
    start_running(settings);
    account_mode = ACCOUNT_BY_ROW;
    for (int requestor = 0; requestor < 8; requestor++)
      if (requestor % 2 == 1 && requestor != 7)
        reservation_round(requestor, 5, 3);
      else
        reservation_round(requestor, 3, 1);
    u_datapath.mode = CREDIT_EXACT;
    for (int step = 0; step < 4; step++)
      unaffordable_step(step);
    account_mode = ACCOUNT_OFF;
  endtask

  // Applies that leave admitted requests without the budget they reserved:
  // a lower REFILL or higher costs while they wait. The requestor's budget
  // at the apply's edge is then the largest of REFILL, its reservation and
  // COST_ACT + COST_HIT, so neither a full window nor the write hold of a
  // RANK 0 read can stop the other requestors. Every step is set up with
  // dfi_init_complete low, so that the block sends nothing until the apply
  // has taken effect, and the budget account covers the apply.
  // Every request of a bank waiting when commands resume needs at most a
  // PRE, an ACT and its column command, which tRAS + tRP (19 nCK) space by
  // under 8 cycles. The 100 cycles cover the pipeline from
  // dfi_init_complete to the outputs and the last column command.
  function automatic int bank_bound(int requests);
    return 8 * requests + 100;
  endfunction

  // The 13 requests of a write hold each need one ACT and one column
  // command, and tFAW lets four ACTs go in 15 nCK, so 200 cycles leave ample
  // room.
  localparam int HOLD_WRITES = 12;
  localparam int HOLD_BOUND = 200;

  // Steps 0 and 1: requestor 3 holds bank 2's window, and requestor 5's four
  // reads wait behind in the backlog. The apply sets REFILL 3 to 0 (step 0,
  // WINDOW_DEPTH + 4 reads of requestor 3) or raises COST_ACT above REFILL 3
  // (step 1, WINDOW_DEPTH reads). With REFILL 0 the budget covers the whole
  // reservation, so requestor 3's reads are served as well. With the new
  // COST_ACT it covers one ACT and one column command of requestor 3 in the
  // period, which lets requestor 5's reads into the window.
  //
  // Steps 2 and 3: a read of requestor 0 (RANK 0) to an idle bank holds back
  // the writes of requestors 1 to 7, and the apply sets REFILL 0 to 0 (step
  // 2) or raises COST_HIT above REFILL 0 (step 3). The read is served with
  // the budget that the apply leaves it, and the writes after it.
  task automatic unaffordable_step(int step);
    config_t settings;
    bit      hold;
    bit      by_cost;
    int      requestor;
    int      reads;
    int      reserved;
    int      limit;
    int      cycles;
    int      behind;
    string   change;
    string   others;
    hold = step >= 2;
    by_cost = step % 2;
    requestor = hold ? 0 : 3;
    settings = running_config();
    settings.control = 3'b101;
    if (!hold)
      for (int other = 0; other < 8; other++)
        settings.rank[other] = 3'(1 + other % 7);
    reads = hold ? 1 : by_cost ? window_depth : window_depth + 4;
    if (by_cost)
      settings.refill[requestor] = hold ? 16'd8 : 16'(reads * (settings.cost_act + settings.cost_hit));
    apply_changes(settings);
    stop_commands();

    // The reads that the apply strands, four cycles apart
    generator[requestor] = GEN_SCRIPT;
    for (int index = 0; index < reads; index++) begin
      script[requestor].push_back(hold ? make_request(0, 4'd0, 0, 3'd0, own_row(0, 30), 10'h040)
                                       : make_request(0, 4'(index), 0, 3'd2, own_row(3, 10 + index % 3), 10'(index * 8)));
      wait_mc(4);
    end
    settle_admission();

    // Requestor 5's reads behind them, or the writes of requestors 1 to 7
    behind = hold ? HOLD_WRITES : 4;
    for (int index = 0; index < behind; index++) begin
      int other;
      other = hold ? 1 + index % 7 : 5;
      generator[other] = GEN_SCRIPT;
      script[other].push_back(hold ? make_request(0, 4'(index / 7), 1, 3'(other), own_row(other, 31), 10'(index / 7 * 8))
                                   : make_request(0, 4'(index), 0, 3'd2, own_row(5, 20), 10'(index * 8)));
    end
    settle_admission();

    reserved = reads * (settings.cost_act + settings.cost_hit);
    if (by_cost && hold) begin
      settings.cost_hit = 8'd10;
      change = $sformatf("COST_HIT rose to 10, above REFILL 0 of %0d", settings.refill[0]);
    end else if (by_cost) begin
      settings.cost_act = 8'(settings.refill[3] + 10);
      change = $sformatf("COST_ACT rose to %0d, above REFILL 3 of %0d", settings.cost_act, settings.refill[3]);
    end else begin
      settings.refill[requestor] = 16'd0;
      change = $sformatf("REFILL %0d fell to 0", requestor);
    end
    account_apply(settings);
    account.raise_budget(requestor, reserved);
    resume_commands();
    limit = hold ? HOLD_BOUND : bank_bound(by_cost ? 5 : reads + 4);
    others = hold ? string'("writes of requestors 1 to 7 held back by a RANK 0 read")
                  : $sformatf("requestor 5's reads in bank 2 behind %0d reads of requestor 3", reads);
    wait_served(hold ? 8'hfe : 8'h20, limit, {others, " after ", change}, cycles);
    if (hold || !by_cost) begin
      wait_served(8'(1 << requestor), limit - cycles,
                  $sformatf("requestor %0d's %s with the budget left it after %s", requestor,
                            hold ? string'("RANK 0 read") : string'("reads in bank 2"), change), cycles);
      if (waiting_of(requestor) == 0)
        account.raise_ends(requestor, mc_edges);
    end
    check_account();

    settings.refill[requestor] = 16'hffff;
    settings.cost_act = 8'd3;
    settings.cost_hit = 8'd1;
    apply_changes(settings);
    drain(2000);
  endtask

  // Refresh interval and regulation period above 4096 cycles, so that bit 12
  // of both counts is set. Refresh is turned off first, because only an apply
  // that turns it on fixes the start of the count. The budget of requestor 0
  // covers fewer reads than it sends, so some must wait for the boundary.
  localparam int LONG_INTERVAL = 4133;
  localparam int LONG_PERIOD = 4177;
  localparam int LONG_REFILL = 8;
  localparam int LONG_READS = 4;

  task automatic long_counts();
    config_t settings;
    int      refreshes;
    longint  boundary;
    longint  served;

    refresh_check = 0;
    settings = running_config();
    settings.control = 3'b101;
    apply_changes(settings);

    settings.control = 3'b111;
    settings.refresh_interval = 16'(LONG_INTERVAL);
    settings.period = 16'(LONG_PERIOD);
    settings.refill[0] = 16'(LONG_REFILL);
    account_mode = ACCOUNT_BY_ROW;
    account_apply(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, LONG_INTERVAL);
    refreshes = refab_seen;
    boundary = apply_low_cycle + LONG_PERIOD;

    // Reads of one row, more than REFILL covers
    generator[0] = GEN_SCRIPT;
    for (int index = 0; index < LONG_READS; index++)
      script[0].push_back(make_request(0, 4'(index), 0, 3'd0, own_row(0, 3), 10'(index * 8)));

    // Still waiting just before the earliest boundary
    while (mc_edges < boundary - 16)
      @(posedge clk_mc);
    if (waiting_of(0) == 0 && !presenting())
      fail($sformatf("all %0d reads of requestor 0 served in the first period of %0d cycles, with a REFILL of %0d",
                     LONG_READS, LONG_PERIOD, LONG_REFILL));

    // The rest go out after the boundary
    while (mc_edges < apply_high_cycle + 4 + LONG_PERIOD + 200 && (waiting_of(0) > 0 || presenting()))
      @(posedge clk_mc);
    if (waiting_of(0) > 0 || presenting())
      fail($sformatf("%0d reads of requestor 0 still waiting 200 cycles after the period boundary", waiting_of(0)));
    served = mc_edges - apply_high_cycle;
    check_account();
    account_mode = ACCOUNT_OFF;

    // One REFab, on time, and not overdue
    while (mc_edges < apply_high_cycle + LONG_INTERVAL + REFRESH_SLACK + 2)
      @(posedge clk_mc);
    if (refab_seen != refreshes + 1)
      fail($sformatf("%0d REFab in the first %0d cycles at an interval of %0d", refab_seen - refreshes,
                     LONG_PERIOD, LONG_INTERVAL));
    $display("idle: interval %0d and period %0d, last read of requestor 0 served %0d cycles after the apply",
             LONG_INTERVAL, LONG_PERIOD, served);
    drain(200);
  endtask

  function automatic config_t random_config();
    config_t settings;
    settings = running_config();
    settings.period = 16'($urandom_range(64, 2000));
    settings.cost_act = 8'($urandom_range(1, 6));
    settings.cost_hit = 8'($urandom_range(1, 3));
    settings.streak_limit = 4'($urandom_range(0, 15));
    settings.refresh_interval = 16'($urandom_range(64, 400));
    for (int requestor = 0; requestor < 8; requestor++) begin
      settings.rank[requestor] = 3'($urandom);
      settings.refill[requestor] = $urandom_range(0, 3) == 0 ? 16'hffff : 16'($urandom_range(300, 3000));
    end
    return settings;
  endfunction

  task automatic run_random();
    config_t settings;
    profile_t traffic;
    int old_interval;
    power_up();
    settings = random_config();
    start_running(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, settings.refresh_interval);
    set_all(GEN_RANDOM, random_profile());

    // Requestor 5 builds a backlog in bank 2 beyond the window, and
    // requestor 6 repeats addresses
    traffic = random_profile();
    traffic.bank_mask = 8'h04;
    traffic.gap_percent = 30;
    traffic.row_count = 1;
    profile[5] = traffic;
    profile[6].repeat_percent = 60;
    traffic_on = 1;

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: u_datapath.mode = CREDIT_RANDOM;
        1: u_datapath.mode = CREDIT_TRICKLE;
        2: u_datapath.mode = CREDIT_WITHHOLD;
        default: u_datapath.mode = CREDIT_EXACT;
      endcase
      wait_mc(900);
      if (phase == 0)
        profile[5] = random_profile();
      if (phase == 1) begin
        // An apply while requests wait. Whether the refresh count restarts
        // is left open, so the next REFab sets the schedule again.
        old_interval = settings.refresh_interval;
        refresh_check = 0;
        settings = random_config();
        start_running(settings);
        refresh_interval = settings.refresh_interval;
        refresh_relearn = 1;
        refresh_relearn_by = apply_high_cycle + REFRESH_SLACK + 2
                             + (old_interval > refresh_interval ? old_interval : refresh_interval);
      end
    end

    // Budgets lifted for the drain
    refresh_check = 0;
    refresh_relearn = 0;
    start_running(running_config());
    u_datapath.mode = CREDIT_FLOOD;
    drain(8000);
  endtask

  // Register ring, initialization by manual commands, and the apply rules
  task automatic run_ring();
    config_t settings;
    logic [11:0] addresses[$];
    logic [15:0] value;
    logic [31:0] serials[$];
    bit dropped;
    int commands_before;

    phy_hold_low = 1;
    power_up();

    // Status after power-up
    wait_ring(4);
    expect_status_bit(STATUS_MC_RESET, 1, "MC_RESET");
    expect_status_bit(STATUS_INIT_COMPLETE, 0, "INIT_COMPLETE");
    expect_status_bit(STATUS_APPLY_BUSY, 0, "APPLY_BUSY");
    expect_status_bit(STATUS_MANUAL_BUSY, 0, "MANUAL_BUSY");

    // Every staged register, unused bits set on the first pass, back to back
    staged_addresses(addresses);
    foreach (addresses[index])
      serials.push_back(u_ring.post(1, addresses[index], 16'($urandom) | ~register_mask(addresses[index])));
    foreach (addresses[index])
      serials.push_back(u_ring.post(0, addresses[index], 16'($urandom)));
    foreach (addresses[index])
      serials.push_back(u_ring.post(1, addresses[index], 16'($urandom)));
    foreach (addresses[index])
      serials.push_back(u_ring.post(0, addresses[index], 16'($urandom)));

    // Unused addresses return what entered
    foreach (addresses[index]) begin
      serials.push_back(u_ring.post(0, 12'h007 + 12'(index * 37), 16'($urandom)));
      serials.push_back(u_ring.post(1, 12'h040 + 12'(index * 53), 16'($urandom)));
    end
    serials.push_back(u_ring.post(0, 12'hfff, 16'hbeef));
    serials.push_back(u_ring.post(0, 12'h018, 16'h1234));
    serials.push_back(u_ring.post(0, 12'h028, 16'h5678));
    serials.push_back(u_ring.post(0, 12'h032, 16'h9abc));

    // APPLY written with bit 0 clear starts nothing
    serials.push_back(u_ring.post(1, REG_APPLY, 16'hfffe));
    serials.push_back(u_ring.post(0, REG_APPLY, 16'hffff));
    foreach (serials[index])
      u_ring.wait_result(serials[index], value, dropped);
    if (value[STATUS_APPLY_BUSY] !== 1'b0)
      fail("a write of 0 to APPLY started an apply");

    // RESET MRW applied while the PHY is not ready, so nothing may go out
    settings = default_config();
    settings.control = 3'b100;
    settings.manual_cmd = MANUAL_MRW;
    settings.manual_mrw = {8'h00, 8'(MA_RESET)};
    mrw_expected_ma.push_back(MA_RESET);
    mrw_expected_op.push_back(0);
    configure(settings);
    wait_ring(8);
    expect_status_bit(STATUS_MANUAL_BUSY, 1, "MANUAL_BUSY");
    expect_status_bit(STATUS_MC_RESET, 0, "MC_RESET");
    if (total_commands != 0)
      fail("a command was sent while dfi_init_complete was low");
    phy_hold_low = 0;
    wait_manual_done();
    if (mrw_expected_ma.size() != 0)
      fail("RESET MRW not sent after dfi_init_complete rose");
    expect_status_bit(STATUS_INIT_COMPLETE, 1, "INIT_COMPLETE");

    // ZQ calibration and mode registers, then the manual PREab and REFab
    settings.manual_cmd = MANUAL_NONE;
    wait_ring(20);
    manual_command(MANUAL_MRW, 8'd10, 8'hff, settings);
    manual_command(MANUAL_MRW, 8'd1, 8'h43, settings);
    manual_command(MANUAL_MRW, 8'd2, 8'h04, settings);
    manual_command(MANUAL_MRW, 8'd3, 8'h02, settings);
    commands_before = preab_seen;
    manual_command(MANUAL_PREAB, 8'd0, 8'd0, settings);
    if (preab_seen == commands_before)
      fail("manual PREab not on the DFI outputs when STATUS.MANUAL_BUSY was low");
    manual_command(MANUAL_REFAB, 8'd0, 8'd0, settings);
    manual_command(MANUAL_REFAB, 8'd0, 8'd0, settings);

    // A staged write in the cycle after APPLY is ignored
    begin
      logic [31:0] apply_serial;
      logic [31:0] write_serial;
      u_ring.write_register(REG_MANUAL_CMD, MANUAL_NONE);
      apply_serial = u_ring.post(1, REG_APPLY, 16'h0001);
      write_serial = u_ring.post(1, REG_STREAK_LIMIT, {12'h0, ~settings.streak_limit});
      u_ring.wait_result(write_serial, value, dropped);
      u_ring.wait_apply_done(value);
      read_staged_back();
    end

    // Running, with an MRW and a REFab while rows are open
    settings = running_config();
    settings.control = 3'b101;
    start_running(settings);
    set_all(GEN_RANDOM, random_profile());
    traffic_on = 1;
    wait_mc(200);
    manual_command(MANUAL_MRW, 8'd3, 8'h01, settings);
    manual_command(MANUAL_REFAB, 8'd0, 8'd0, settings);
    start_running(settings);
    wait_mc(100);
    drain(3000);

    // An apply that cannot finish while clk_mc is held in reset: staged
    // writes are ignored, and it does not take effect when the reset ends.
    // The PHY initializes again meanwhile, which STATUS must follow.
    commands_before = total_commands;
    phy_restart_drops = 1;
    phy_hold_low = 1;
    #(away_from_edges($realtime + 1.0) - $realtime);
    rst_mc_n = 0;
    wait_ring(2);
    u_ring.write_register(REG_APPLY, 16'h0001);
    wait_ring(2);
    u_ring.read_status(value);
    if (value[STATUS_APPLY_BUSY] !== 1'b1) begin
      fail("STATUS.APPLY_BUSY low while clk_mc is held in reset");
    end else begin
      u_ring.apply_state = APPLY_BUSY;
      u_ring.write_register(REG_CONTROL, 16'h0007);
      u_ring.write_register(REG_STREAK_LIMIT, 16'h0003);
      u_ring.write_register(REG_PERIOD, 16'h0100);
    end
    read_staged_back();
    expect_status_bit(STATUS_INIT_COMPLETE, 0, "INIT_COMPLETE");
    wait_ring(4);
    rst_mc_n = 1;
    u_ring.wait_apply_done(value);
    wait_ring(6);
    expect_status_bit(STATUS_MC_RESET, 1, "MC_RESET");
    phy_hold_low = 0;
    phy_restart_drops = 0;
    wait_mc(60);
    wait_ring(4);
    expect_status_bit(STATUS_INIT_COMPLETE, 1, "INIT_COMPLETE");
    if (total_commands != commands_before)
      fail("a command was sent after rst_mc_n before software applied again");
    start_running(settings);
    wait_ring(6);
    expect_status_bit(STATUS_MC_RESET, 0, "MC_RESET");

    // Refresh from the block at the shortest interval
    settings = running_config();
    settings.refresh_interval = 64;
    start_running(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, 64);
    traffic_on = 1;
    wait_mc(400);
    drain(3000);

    init_complete_drops();
  endtask

  // Brief drops of dfi_init_complete under light traffic, with a refresh
  // every 100 cycles. Refreshes stay on the grid of the apply that enabled
  // them, and one that falls due while commands are stopped goes out before
  // any bank command once they are allowed again. The first drops come every
  // 56 to 65 cycles, so they meet the grid at every phase. The last ones are
  // placed one per refresh, from 4 cycles before its latest due time to 3
  // after, so that some fall between a refresh's PREab and its REFab.
  localparam int DROP_INTERVAL = 100;
  localparam int DROPS = 40;
  localparam int PLACED_DROPS = 8;

  task automatic init_complete_drops();
    config_t  settings;
    profile_t traffic;
    refresh_check = 0;
    settings = running_config();
    settings.control = 3'b101;
    start_running(settings);
    settings.control = 3'b111;
    settings.refresh_interval = 16'(DROP_INTERVAL);
    start_running(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, DROP_INTERVAL);
    traffic = random_profile();
    traffic.gap_percent = 98;
    set_all(GEN_RANDOM, traffic);
    u_datapath.mode = CREDIT_RANDOM;
    traffic_on = 1;
    wait_mc(3 * DROP_INTERVAL);

    for (int drop = 0; drop < DROPS + PLACED_DROPS; drop++) begin
      int length;
      if (drop < DROPS) begin
        length = $urandom_range(1, 2);
        wait_mc($urandom_range(56, 65) - length);
      end else begin
        longint start;
        length = 2;
        start = refresh_anchor_high + longint'(refresh_index) * DROP_INTERVAL - 4 + (drop - DROPS);
        while (start <= mc_edges + 1)
          start += DROP_INTERVAL;
        while (mc_edges < start)
          @(posedge clk_mc);
      end
      #2.0;
      dfi_init_complete = 0;
      wait_mc(length);
      #2.0;
      dfi_init_complete = 1;
    end
    wait_mc(2 * DROP_INTERVAL);
    drain(3000);
    refresh_check = 0;
  endtask

  // Commands on all banks, and bank pipelines
  localparam logic [13:0] IDLE_ROW = 14'd200;

  task automatic read_and_wait(int requestor, int bank, logic [13:0] row, int count);
    generator[requestor] = GEN_SCRIPT;
    for (int index = 0; index < count; index++)
      script[requestor].push_back(make_request(0, 4'(index), 0, bank[2:0], row, 10'(index * 8 + 3)));
    drain(600);
  endtask

  task automatic admission_trial(ref config_t settings, input int trial);
    bit critical[8];
    int expected[$];
    for (int requestor = 0; requestor < 8; requestor++) begin
      settings.rank[requestor] = trial == 0 ? 3'd0 : 3'($urandom_range(0, 7));
      critical[requestor] = trial > 2 && $urandom_range(0, 2) == 0;
    end
    start_running(settings);
    read_and_wait(0, 4, 14'd30, 1);

    // Expected: RANK 0 first, then critical, then lower RANK, then lower
    // requestor number
    for (int requestor = 0; requestor < 8; requestor++)
      expected.push_back(requestor);
    expected.sort() with (((settings.rank[item] != 0 ? 16 : 0) + (critical[item] ? 0 : 8) + settings.rank[item]) * 8 + item);

    order_seen.delete();
    order_bank = 4;
    order_watch = 1;
    @(posedge clk_fab);
    #5.0;
    for (int requestor = 0; requestor < 8; requestor++) begin
      generator[requestor] = GEN_SCRIPT;
      script[requestor].push_back(make_request(critical[requestor], 4'(trial), 0, 3'd4, 14'd30, 10'(requestor * 8)));
    end
    drain(600);
    order_watch = 0;
    if (order_seen != expected)
      fail($sformatf("column commands of bank 4 in requestor order %p, expected admission order %p (RANK 7 to 0: %h, critical %p)",
                     order_seen, expected, settings.rank, critical));
  endtask

  task automatic fifo_depth_check();
    int taken[8];
    profile_t traffic;
    traffic = random_profile();
    traffic.gap_percent = 0;
    traffic.write_percent = 0;
    set_all(GEN_RANDOM, traffic);
    foreach (taken[requestor])
      taken[requestor] = requestor_taken[requestor];
    traffic_on = 1;
    wait_mc(150);
    traffic_on = 0;
    foreach (taken[requestor])
      if (requestor_taken[requestor] - taken[requestor] != 8)
        fail($sformatf("requestor %0d: %0d requests taken with SCHED_ENABLE 0, where its FIFO holds 8",
                       requestor, requestor_taken[requestor] - taken[requestor]));
  endtask

  // Picking order with every request waiting before the first command
  localparam int OLDER_HITS = 11;

  function automatic logic [13:0] pattern_row(int bank, bit other);
    return 14'(other ? 300 + bank : 280 + bank);
  endfunction

  task automatic open_pattern_rows();
    for (int bank = 0; bank < 8; bank++) begin
      generator[bank] = GEN_SCRIPT;
      script[bank].push_back(make_request(0, 4'd0, 0, 3'(bank), pattern_row(bank, 0), 10'h3f0));
    end
    drain(600);
  endtask

  // Eleven older hits, then a miss, then younger hits in every bank. Only
  // the younger hits pass an older miss, so exactly STREAK_LIMIT of them go
  // before it. Each step places one request per bank, from eight different
  // requestors, so every requestor lands in every window slot over the banks.
  task automatic streak_pattern(config_t settings, int limit, int younger, int offset);
    int expected[$];
    int ahead;
    settings.streak_limit = 4'(limit);
    start_running(settings);
    open_pattern_rows();
    stop_commands();
    clear_serve_log();
    serve_log_on = 1;
    for (int step = 0; step <= OLDER_HITS + younger; step++) begin
      for (int bank = 0; bank < 8; bank++)
        script[(step + 5 * bank + offset) % 8].push_back(
          make_request(0, 4'(step), 0, 3'(bank), pattern_row(bank, step == OLDER_HITS), 10'(step)));
      settle_admission();
    end
    resume_commands();
    drain(3000);
    serve_log_on = 0;

    ahead = (limit == 0 || limit > younger) ? younger : limit;
    for (int step = 0; step < OLDER_HITS; step++)
      expected.push_back(step);
    for (int index = 1; index <= ahead; index++)
      expected.push_back(OLDER_HITS + index);
    expected.push_back(OLDER_HITS);
    for (int index = ahead + 1; index <= younger; index++)
      expected.push_back(OLDER_HITS + index);
    for (int bank = 0; bank < 8; bank++)
      check_serve_order(bank, expected, $sformatf("STREAK_LIMIT %0d", limit));
  endtask

  // STREAK_LIMIT 15 with the older miss out of budget: twenty hits pass it
  // oldest first, and once the miss has budget again it goes ahead of the
  // hits that arrive later, because the bank still picks oldest first.
  //
  // Requests already admitted keep a budget after an apply: at its edge the
  // budget of requestor 0 becomes the largest of REFILL, its reservation and
  // COST_ACT + COST_HIT. So the apply sets REFILL 0 and a COST_ACT above the
  // reservation of the eight misses, which leaves budget for one of them.
  // Requestor 0 has RANK 0 and each miss came to an idle bank, so every bank
  // picks oldest first and the misses' candidates go first, by bank number.
  // Bank 0's miss takes the budget, and the other seven wait for the REFILL.
  localparam int SATURATION_HITS = 20;
  localparam int SATURATION_COST_ACT = 40;

  task automatic streak_saturation(config_t settings);
    int expected[$];
    settings.streak_limit = 4'd15;
    start_running(settings);
    open_pattern_rows();
    stop_commands();
    clear_serve_log();
    serve_log_on = 1;
    for (int bank = 0; bank < 8; bank++)
      script[0].push_back(make_request(0, 4'(bank), 0, 3'(bank), pattern_row(bank, 1), 10'd0));
    settle_admission();
    for (int step = 1; step <= SATURATION_HITS; step++) begin
      for (int bank = 0; bank < 8; bank++)
        script[1 + (bank + step) % 7].push_back(make_request(0, 4'(step), 0, 3'(bank), pattern_row(bank, 0), 10'(step)));
      settle_admission();
    end
    settings.refill[0] = 16'd0;
    settings.cost_act = 8'(SATURATION_COST_ACT);
    apply_changes(settings);
    resume_commands();
    wait_until_pending(7, 1500, "hits behind misses without budget");
    wait_mc(40);

    stop_commands();
    for (int step = SATURATION_HITS + 1; step <= SATURATION_HITS + 4; step++) begin
      for (int bank = 0; bank < 8; bank++)
        script[1 + (bank + step) % 7].push_back(make_request(0, 4'(step), 0, 3'(bank), pattern_row(bank, 0), 10'(step)));
      settle_admission();
    end
    settings.refill[0] = 16'hffff;
    settings.cost_act = 8'd3;
    apply_changes(settings);
    resume_commands();
    drain(2000);
    serve_log_on = 0;

    for (int bank = 0; bank < 8; bank++) begin
      expected.delete();
      if (bank == 0)
        expected.push_back(0);
      for (int step = 1; step <= SATURATION_HITS; step++)
        expected.push_back(step);
      if (bank != 0)
        expected.push_back(0);
      for (int step = SATURATION_HITS + 1; step <= SATURATION_HITS + 4; step++)
        expected.push_back(step);
      check_serve_order(bank, expected, "STREAK_LIMIT 15 after the older miss had no budget");
    end
  endtask

  // A read admitted to an idle bank holds its bank to oldest first only when
  // its requestor has RANK 0. Requestors 0 to 3 have RANK 0 here, and the
  // read in each even bank comes from one of them.
  task automatic hold_pattern(config_t settings);
    int expected[$];
    settings.streak_limit = 4'd0;
    for (int requestor = 0; requestor < 8; requestor++)
      settings.rank[requestor] = requestor < 4 ? 3'd0 : 3'(requestor - 3);
    start_running(settings);
    open_pattern_rows();
    stop_commands();
    clear_serve_log();
    serve_log_on = 1;
    for (int bank = 0; bank < 8; bank++)
      script[bank % 2 == 0 ? bank / 2 : 4 + bank / 2].push_back(
        make_request(0, 4'd0, 0, 3'(bank), pattern_row(bank, 1), 10'd0));
    settle_admission();
    for (int step = 1; step <= 3; step++) begin
      for (int bank = 0; bank < 8; bank++)
        script[(bank + step) % 8].push_back(make_request(0, 4'(step), 0, 3'(bank), pattern_row(bank, 0), 10'(step)));
      settle_admission();
    end
    resume_commands();
    drain(2000);
    serve_log_on = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank % 2 == 0)
        expected = '{0, 1, 2, 3};
      else
        expected = '{1, 2, 3, 0};
      check_serve_order(bank, expected, bank % 2 == 0 ? "read of a RANK 0 requestor to an idle bank"
                                                      : "read of a RANK 1 to 4 requestor to an idle bank");
    end
  endtask

  task automatic run_all_bank();
    config_t settings;
    int acts;
    int refreshes;
    power_up();
    settings = running_config();
    settings.control = 3'b101;
    settings.streak_limit = 2;
    start_running(settings);
    column_step();

    // An idle bank keeps row 200 open across a manual REFab
    read_and_wait(1, 3, IDLE_ROW, 3);
    wait_mc(80);
    act_watch_bank = 3;
    act_watch_row = IDLE_ROW;
    act_watch_count = 0;
    manual_command(MANUAL_REFAB, 8'd0, 8'd0, settings);
    read_and_wait(1, 3, IDLE_ROW, 2);
    if (act_watch_count != 1)
      fail($sformatf("%0d ACT to bank 3 row 200 after the refresh, expected 1", act_watch_count));

    // ... and across a refresh from the block
    settings.control = 3'b111;
    settings.refresh_interval = 64;
    start_running(settings);
    refresh_start(apply_low_cycle, apply_high_cycle, 64);
    wait_mc(40);
    read_and_wait(1, 3, IDLE_ROW, 2);
    acts = act_watch_count;
    refreshes = refab_seen;
    wait_mc(30);
    for (int cycles = 0; cycles < 400 && refab_seen == refreshes; cycles++)
      @(posedge clk_mc);
    wait_mc(30);
    read_and_wait(1, 3, IDLE_ROW, 2);
    if (refab_seen == refreshes)
      fail("no REFab within 400 cycles at a REFRESH_INTERVAL of 64");
    else if (act_watch_count != acts + 1)
      fail("a read after a refresh of an idle bank was sent without an ACT");
    refresh_check = 0;
    settings.control = 3'b101;
    start_running(settings);

    // Back-to-back hits to one bank from several requestors
    for (int requestor = 2; requestor < 6; requestor++) begin
      generator[requestor] = GEN_SCRIPT;
      for (int index = 0; index < 12; index++)
        script[requestor].push_back(make_request(0, 4'(index), requestor == 5, 3'd2, 14'd7,
                                                 10'((index % 3) * 16 + requestor)));
    end
    u_datapath.mode = CREDIT_FLOOD;
    drain(1500);

    // An older miss among hits: at most STREAK_LIMIT younger hits go first,
    // and the PRE leaves no hit on the old row behind.
    for (int trial = 0; trial < 3; trial++) begin
      generator[2] = GEN_SCRIPT;
      for (int index = 0; index < 3; index++)
        script[2].push_back(make_request(0, 4'(index), 0, 3'd2, 14'd7, 10'(index)));
      streak_bank = 2;
      streak_hit_row = 14'd7;
      streak_younger_hits = 0;
      streak_miss_serial = serial_count + 3;
      script[2].push_back(make_request(0, 4'd3, 0, 3'd2, 14'd9 + 14'(trial), 10'd64));
      for (int index = 0; index < 14; index++)
        script[2].push_back(make_request(0, 4'(index), 0, 3'd2, 14'd7, 10'(128 + index)));
      drain(1500);
      if (streak_miss_serial >= 0)
        fail("the older miss in bank 2 was not served");
      else if (streak_younger_hits > 2)
        fail($sformatf("%0d younger hits went ahead of an older miss with STREAK_LIMIT 2", streak_younger_hits));
      streak_miss_serial = -1;
      read_and_wait(2, 2, 14'd7, 1);
    end

    // Streak limit off: the same pattern is still served in full
    settings.streak_limit = 0;
    start_running(settings);
    generator[2] = GEN_SCRIPT;
    script[2].push_back(make_request(0, 4'd3, 0, 3'd2, 14'd12, 10'd64));
    for (int index = 0; index < 20; index++)
      script[2].push_back(make_request(0, 4'(index), 0, 3'd2, 14'd7, 10'(index)));
    drain(2000);

    // Admission: one hit from every requestor to bank 4, all taken at one
    // clk_fab edge. The bank sends hits oldest first, so its column commands
    // show the admission order.
    for (int trial = 0; trial < 6; trial++)
      admission_trial(settings, trial);

    // Each FIFO holds eight requests while nothing is admitted
    settings.control = 3'b100;
    start_running(settings);
    fifo_depth_check();
    settings.control = 3'b101;
    start_running(settings);
    drain(3000);

    // Every bank at once, with a manual PREab in the middle
    set_all(GEN_RANDOM, random_profile());
    traffic_on = 1;
    wait_mc(200);
    manual_command(MANUAL_PREAB, 8'd0, 8'd0, settings);
    wait_mc(200);
    drain(3000);

    // Picking order with full windows
    settings = running_config();
    settings.control = 3'b101;
    settings.period = 16'hffff;
    streak_pattern(settings, 2, 6, 0);
    streak_pattern(settings, 15, 17, 3);
    streak_saturation(settings);
    hold_pattern(settings);
  endtask

  // Admitted reads of every requestor when the ports reset, more than 32
  // each, so that the count of waiting requests passes 32 on its way down
  // while the ports must stay closed
  task automatic fab_reset_with_backlog(int reads);
    for (int requestor = 0; requestor < 8; requestor++)
      generator[requestor] = GEN_SCRIPT;
    stop_commands();
    for (int index = 0; index < reads; index++)
      for (int requestor = 0; requestor < 8; requestor++)
        script[requestor].push_back(make_request(0, 4'(index), 0, 3'(requestor), 14'h0123, 10'(index * 4)));
    settle_admission();
    wait_mc(100);
    pulse_at(1, $realtime + 1.0, RESET_FAB_NS);
    resume_commands();
    wait_ready_all(4000);
    drain(3000);
  endtask

  // rst_fab_n alone, swept across the transfer of a request between clocks
  task automatic run_reset_fab();
    power_up();
    start_running(running_config());
    fab_reset_with_backlog(40);
    fab_reset_with_backlog(41);
    reset_traffic();
    u_datapath.mode = CREDIT_RANDOM;
    wait_mc(300);
    for (int trial = 0; trial < 16; trial++) begin
      int requestor;
      int previous;
      requestor = trial % 8;
      previous = requestor_taken[requestor];
      while (requestor_taken[requestor] == previous)
        @(posedge clk_fab);
      pulse_at(1, $realtime + 0.4 + trial * 3.9, RESET_FAB_NS);
      wait_ready_all(4000);
      wait_mc($urandom_range(60, 150));
    end
    u_datapath.mode = CREDIT_EXACT;
    drain(6000);
  endtask

  // rst_mc_n alone in mid-traffic and across the apply handshake
  task automatic run_reset_mc();
    power_up();
    start_running(running_config());
    reset_traffic();
    u_datapath.mode = CREDIT_FLOOD;

    for (int trial = 0; trial < 4; trial++) begin
      wait_mc($urandom_range(150, 300));
      phy_restart_drops = trial % 2;
      pulse_at(0, $realtime + $urandom_range(0, 13000) / 1000.0, RESET_MC_NS);
      mc_reset_recover();
      wait_ready_all(4000);
    end

    // Each step moves the reset about one clk_mc cycle later in the handshake
    phy_restart_drops = 0;
    for (int trial = 0; trial < 22; trial++) begin
      wait_mc($urandom_range(40, 90));
      post_apply();
      pulse_at(0, $realtime + 0.3 + trial * 14.1, RESET_MC_NS);
      mc_reset_recover();
      wait_ready_all(4000);
    end
    u_datapath.mode = CREDIT_EXACT;
    wait_mc(200);
    drain(6000);

    // Credits offered while the reset holds the block, and on the two edges
    // that release it, are not taken, so the write afterwards has none
    u_datapath.mode = CREDIT_WITHHOLD;
    u_datapath.offer_in_reset = 1;
    pulse_at(0, $realtime + 3.3, RESET_MC_NS);
    mc_reset_recover();
    wait_ready_all(4000);
    u_datapath.offer_in_reset = 0;
    generator[1] = GEN_SCRIPT;
    script[1].push_back(make_request(0, 4'd5, 1, 3'd1, 14'h0042, 10'h044));
    wait_mc(150);
    u_datapath.mode = CREDIT_EXACT;
    drain(2000);

    init_start_sweep();
    ready_sweep();
    drain(2000);
  endtask

  // rst_mc_n alone at points spread over one clk_mc cycle while
  // dfi_init_start is low. The PHY keeps dfi_init_complete high, so
  // dfi_init_start falls again a few cycles after each reset ends, and the
  // bench checks that it moves only at clk_mc edges.
  localparam int INIT_START_TRIALS = 12;

  task automatic init_start_sweep();
    phy_restart_drops = 0;
    for (int trial = 0; trial < INIT_START_TRIALS; trial++) begin
      for (int cycles = 0; cycles < 100 && dfi_init_start !== 1'b0; cycles++)
        @(posedge clk_mc);
      if (dfi_init_start !== 1'b0)
        fail("dfi_init_start still high 100 cycles after a clk_mc reset, with dfi_init_complete high");
      wait_mc(3);
      pulse_at(0, $realtime + 0.3 + trial * (period_mc - 0.6) / (INIT_START_TRIALS - 1), RESET_MC_NS);
    end
    mc_reset_recover();
    wait_ready_all(4000);
  endtask

  // rst_mc_n alone at points spread over one clk_fab cycle while every port
  // offers a request and its FIFO has room: the reset follows the edge at
  // which every port is seen open again after the previous one. No port may
  // take a request from the assertion on.
  localparam int READY_TRIALS = 12;

  task automatic ready_sweep();
    traffic_on = 0;
    for (int trial = 0; trial < READY_TRIALS; trial++) begin
      int edges;
      for (int requestor = 0; requestor < 8; requestor++) begin
        generator[requestor] = GEN_SCRIPT;
        while (script[requestor].size() < 4)
          script[requestor].push_back(make_request(0, 4'(trial), 0, 3'(requestor), own_row(requestor, 50), 10'($urandom)));
      end
      edges = 0;
      do begin
        @(posedge clk_fab);
        edges++;
      end while (!(ready_bus === 8'hff && presenting_all()) && edges < 400);
      if (edges >= 400)
        fail("the ports did not all open with a request offered within 400 clk_fab cycles of a clk_mc reset");
      pulse_at(0, $realtime + 0.3 + trial * (PERIOD_FAB - 0.6) / (READY_TRIALS - 1), RESET_MC_NS);
    end
    mc_reset_recover();
    wait_ready_all(4000);
  endtask

  function automatic bit presenting_all();
    foreach (req_valid[requestor])
      if (!req_valid[requestor])
        return 0;
    return 1;
  endfunction

  // rst_ring_n alone in mid-traffic and across an apply carrying an MRW
  task automatic run_reset_ring();
    config_t settings;
    config_t carrying;
    logic [15:0] status;
    int mrw_before;
    power_up();
    settings = running_config();
    settings.control = 3'b101;
    start_running(settings);
    reset_traffic();
    u_datapath.mode = CREDIT_RANDOM;
    wait_mc(200);

    // Reads stream through the ring around each reset
    for (int trial = 0; trial < 3; trial++) begin
      for (int index = 0; index < 12; index++)
        void'(u_ring.post(0, REG_RANK + 12'(index % 8), 16'($urandom)));
      wait_ring(2 + trial);
      pulse_at(2, $realtime + 3.1 * trial, RESET_RING_NS);
      wait_ring(12);
      read_staged_back();
    end

    // The apply takes effect in full or not at all, and the reset itself
    // never applies.
    for (int trial = 0; trial < 14; trial++) begin
      carrying = settings;
      carrying.manual_cmd = MANUAL_MRW;
      carrying.manual_mrw = {8'(trial * 17 + 1), 8'h11};
      u_ring.write_config(carrying);
      mrw_expected_ma.push_back(8'h11);
      mrw_expected_op.push_back(trial * 17 + 1);
      mrw_before = mrw_seen;
      post_apply();
      pulse_at(2, $realtime + 0.3 + trial * 23.0, RESET_RING_NS);
      wait_ring(3);
      u_ring.wait_apply_done(status);
      wait_mc(60);
      read_staged_back();
      if (mrw_expected_ma.size() > 0) begin
        void'(mrw_expected_ma.pop_front());
        void'(mrw_expected_op.pop_front());
      end
      wait_mc(40);
      if (mrw_seen - mrw_before > 1)
        fail($sformatf("%0d MRW from one apply cut by rst_ring_n", mrw_seen - mrw_before));
    end
    start_running(settings);
    u_datapath.mode = CREDIT_EXACT;
    drain(6000);
  endtask

  // Asserts the three resets at their own offsets, each for its minimum length
  task automatic overlapping_resets(realtime start, realtime offset[3]);
    realtime at[6];
    realtime length[3];
    bit      done[6];
    length = '{RESET_MC_NS, RESET_FAB_NS, RESET_RING_NS};
    for (int which = 0; which < 3; which++) begin
      at[2 * which] = away_from_edges(start + offset[which]);
      at[2 * which + 1] = at[2 * which] + length[which];
    end
    done = '{default: 0};
    for (int step = 0; step < 6; step++) begin
      int next;
      next = -1;
      for (int event_index = 0; event_index < 6; event_index++)
        if (!done[event_index] && (next < 0 || at[event_index] < at[next]))
          next = event_index;
      done[next] = 1;
      if (at[next] > $realtime)
        #(at[next] - $realtime);
      if (trace)
        $display("trace cycle %0d: %s %s at %0.3f ns", mc_edges, reset_name(next / 2),
                 next % 2 ? string'("released") : string'("asserted"), $realtime);
      case (next)
        0: rst_mc_n = 0;
        1: rst_mc_n = 1;
        2: rst_fab_n = 0;
        3: rst_fab_n = 1;
        4: rst_ring_n = 0;
        default: rst_ring_n = 1;
      endcase
    end
  endtask

  // Every reset, together and overlapping, from random states
  task automatic run_reset_all();
    power_up();
    start_running(random_config());
    reset_traffic();
    u_datapath.mode = CREDIT_RANDOM;
    for (int trial = 0; trial < 8; trial++) begin
      realtime start;
      realtime offset[3];
      wait_mc($urandom_range(100, 400));
      if (trial % 3 == 1)
        void'(u_ring.post(1, REG_APPLY, 16'h0001));
      start = $realtime + 1.0;
      foreach (offset[which])
        offset[which] = trial == 0 ? 0.0 : $urandom_range(0, 120000) / 1000.0;
      overlapping_resets(start, offset);
      wait_ring(3);
      mc_reset_recover();
      wait_ready_all(4000);
    end
    start_running(running_config());
    u_datapath.mode = CREDIT_EXACT;
    wait_mc(300);
    drain(6000);
  endtask

  // ---------------------------------------------------------------------
  // Directed cases from the protocol models
  //
  // +case=FILE runs one counterexample of the Murphi models against the block.
  // Pipeline events are placed on clk_mc cycles counted from a period start, and
  // message events are applied in their order. Every expect line is judged after
  // the drain by a check of its own, and a line without one fails the case.

  class case_event;
    int    step;
    string kind;
    int    requestor;
    int    bank;
    int    row;
    bit    write;
  endclass

  class case_request;
    int     requestor;
    int     id;
    int     bank;
    int     row;
    bit     write;
    int     step;
    longint target = -1;
    longint cycle0 = -1;
    longint admitted = -1;
    longint column_cycle = -1;
    longint first_act = -1;
    int     reserved = 0;
  endclass

  class case_command;
    dram_command_t decoded;
    command_kind_t kind;
    int            bank;
    logic [13:0]   row;
    int            ma;
    longint        cycle;
    int            phase;
    int            requestor;
    int            id;
    bit            write;
  endclass

  // Case file
  string        case_path = "";
  string        case_name = "";
  string        case_model = "";
  case_event    case_events[$];
  string        case_expects[$];
  int           case_period = 0;
  int           case_cost_act = 3;
  int           case_cost_hit = 1;
  int           case_refill = 16'hffff;
  int           case_streak = 8;
  bit           case_has_streak = 0;

  // Run state
  bit           case_active = 0;
  longint       case_edges = 0;
  longint       case_start = 0;
  longint       case_reset_cycle = 0;
  longint       case_period_start = -1;
  longint       case_origin = 0;
  int           case_bench_period = 16;
  bit           case_cke_seen = 0;
  case_request  case_requests[$];
  case_command  case_log[$];
  int           case_next_id[8][$];
  int           case_usable_credits[longint];
  bit           case_hold_on = 0;
  longint       case_hold_on_cycle = -1;
  longint       case_hold_off_cycle = -1;
  int           case_hold_credits = 0;
  longint       case_fab_reset_cycle = -1;
  realtime      case_fab_reset_time = -1.0;
  realtime      case_ready_high[8][$];
  longint       case_stall_from[$];
  longint       case_stall_to[$];
  longint       case_preab_target = -1;
  bit           case_commands_stopped = 0;
  int           case_checked = 0;
  int           case_unchecked = 0;

  // Per-cycle budget account of the pipeline cases
  int           case_budget[8][longint];
  int           case_reserved[8][longint];

  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;
      character = line.getc(index);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word != "")
      words.push_back(word);
  endfunction

  function automatic bit number_word(string word, output int value);
    value = 0;
    if (word.len() == 0)
      return 0;
    for (int index = 0; index < word.len(); index++)
      if (word.getc(index) < "0" || word.getc(index) > "9")
        return 0;
    value = word.atoi();
    return 1;
  endfunction

  // "request R read|write bank B row W" and "stall bank B" and the like
  function automatic bit parse_event(string words[$], case_event item);
    int count;
    count = words.size();
    item.kind = "";
    if (count == 8 && words[1] == "request" && (words[3] == "read" || words[3] == "write")
        && words[4] == "bank" && words[6] == "row") begin
      item.kind = "request";
      item.write = words[3] == "write";
      return number_word(words[2], item.requestor) && number_word(words[5], item.bank)
             && number_word(words[7], item.row) && item.requestor < 8 && item.bank < 8;
    end
    if (count == 4 && words[1] == "stall" && words[2] == "bank") begin
      item.kind = "stall";
      return number_word(words[3], item.bank) && item.bank < 8;
    end
    if (count == 2 && words[1] == "end") begin
      item.kind = "end";
      return 1;
    end
    if (case_model == "pipeline") begin
      if (count == 2 && words[1] == "preab") begin
        item.kind = "preab";
        return 1;
      end
      return 0;
    end
    if (count == 7 && words[1] == "device" && words[2] == "bank" && words[4] == "open" && words[5] == "row") begin
      item.kind = "device";
      return number_word(words[3], item.bank) && number_word(words[6], item.row) && item.bank < 8;
    end
    if (count == 4 && words[1] == "idle" && words[2] == "bank") begin
      item.kind = "idle";
      return number_word(words[3], item.bank) && item.bank < 8;
    end
    if (count == 3 && words[1] == "manual" && (words[2] == "mrw" || words[2] == "mrw_reset")) begin
      item.kind = words[2] == "mrw" ? "manual_mrw" : "manual_mrw_reset";
      return 1;
    end
    if (count == 2 && words[1] == "refresh") begin
      item.kind = "refresh";
      return 1;
    end
    if (count == 3 && words[1] == "reset" && words[2] == "mc") begin
      item.kind = "reset_mc";
      return 1;
    end
    if (count == 4 && words[1] == "reset" && words[2] == "fab") begin
      item.kind = "reset_fab";
      return number_word(words[3], item.requestor) && item.requestor < 8;
    end
    if (count == 3 && words[1] == "write_hold" && (words[2] == "on" || words[2] == "off")) begin
      item.kind = words[2] == "on" ? "hold_on" : "hold_off";
      return 1;
    end
    return 0;
  endfunction

  // Reads the whole file; any line that the format does not allow fails
  function automatic bit read_case(string path);
    int     file;
    int     number;
    int     previous;
    string  line;
    string  words[$];
    bit     ended;
    bit     named;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open the file", path));
      return 0;
    end
    number = 0;
    previous = -1;
    ended = 0;
    named = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0].getc(0) == "#") begin
        if (case_model != "" || case_events.size() > 0) begin
          fail($sformatf("%s line %0d: comment after the case has started", path, number));
          return 0;
        end
        if (!named)
          foreach (words[index])
            if (index > 0)
              case_name = index == 1 ? words[index] : {case_name, " ", words[index]};
        named = 1;
        continue;
      end
      if (!named) begin
        fail($sformatf("%s line %0d: the file must start with a comment that names the case", path, number));
        return 0;
      end
      if (words[0] == "expect") begin
        if (!ended) begin
          fail($sformatf("%s line %0d: expect before the end event", path, number));
          return 0;
        end
        case_expects.push_back(line.substr(7, line.len() - 1));
        split_words(case_expects[$], words);
        case_expects[$] = "";
        foreach (words[index])
          case_expects[$] = index == 0 ? words[index] : {case_expects[$], " ", words[index]};
        continue;
      end
      if (ended) begin
        fail($sformatf("%s line %0d: only expect lines may follow the end event", path, number));
        return 0;
      end
      if (words[0] == "model") begin
        if (words.size() != 2 || !(words[1] inside {"pipeline", "messages"}) || case_model != "") begin
          fail($sformatf("%s line %0d: unknown model line \"%s\"", path, number, line));
          return 0;
        end
        case_model = words[1];
        continue;
      end
      if (case_model == "") begin
        fail($sformatf("%s line %0d: the model line must come first", path, number));
        return 0;
      end
      if (words[0] == "set") begin
        int value;
        if (words.size() != 3 || !number_word(words[2], value) || case_events.size() > 0) begin
          fail($sformatf("%s line %0d: bad setting \"%s\"", path, number, line));
          return 0;
        end
        case (words[1])
          "PERIOD":       case_period = value;
          "COST_ACT":     case_cost_act = value;
          "COST_HIT":     case_cost_hit = value;
          "REFILL":       case_refill = value;
          "STREAK_LIMIT": begin
            case_streak = value;
            case_has_streak = 1;
          end
          default: begin
            fail($sformatf("%s line %0d: unknown setting %s", path, number, words[1]));
            return 0;
          end
        endcase
        continue;
      end
      begin
        case_event item;
        item = new();
        if (!number_word(words[0], item.step) || !parse_event(words, item)) begin
          fail($sformatf("%s line %0d: unknown event \"%s\" for a %s case", path, number, line, case_model));
          return 0;
        end
        if (item.step < previous) begin
          fail($sformatf("%s line %0d: events out of time order", path, number));
          return 0;
        end
        previous = item.step;
        if (item.kind == "end")
          ended = 1;
        case_events.push_back(item);
      end
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s: no end event", path));
    else if (case_expects.size() == 0)
      fail($sformatf("%s: no expect line", path));
    return ended && case_expects.size() > 0;
  endfunction

  // Requests, tags and commands as the case sees them
  function automatic void case_note_take(int requestor, logic [39:0] word);
    foreach (case_requests[index])
      if (case_requests[index].cycle0 < 0 && case_requests[index].requestor == requestor
          && case_requests[index].id == id_of(word) && case_requests[index].write == write_of(word)
          && case_requests[index].bank == bank_of(word)) begin
        case_requests[index].cycle0 = mc_edges + 2;
        return;
      end
  endfunction

  always @(posedge clk_mc) begin
    logic [19:0] address[4];
    logic        select_n[4];
    case_edges++;
    if (case_active) begin
      address = '{dfi_address_p0, dfi_address_p1, dfi_address_p2, dfi_address_p3};
      select_n = '{dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3};

      // The period starts one edge before the edge that launches the new CKE
      if (!case_cke_seen && dfi_cke_p0 === 1'b1) begin
        case_cke_seen = 1;
        case_period_start = case_edges - 2;
      end

      for (int phase = 0; phase < 4; phase++)
        if (select_n[phase] === 1'b0) begin
          case_command entry;
          dram_command_t command;
          command = decode_command(address[phase]);
          entry = new();
          entry.decoded = command;
          entry.kind = command.kind;
          entry.bank = command.bank;
          entry.row = command.row;
          entry.ma = command.ma;
          entry.cycle = case_edges - 1;
          entry.phase = phase;
          entry.requestor = dp_tag[9:7];
          entry.id = dp_tag[6:3];
          entry.write = command.kind == CMD_WR;
          case_log.push_back(entry);
        end

      // Credits that a WR in the next cycle could use
      begin
        int usable;
        usable = 0;
        foreach (u_datapath.credits[index])
          if (u_datapath.credits[index] <= case_edges - 4)
            usable++;
        case_usable_credits[case_edges] = usable;
      end
    end
  end

  always @(posedge clk_fab)
    if (case_active)
      for (int requestor = 0; requestor < 8; requestor++)
        if (req_ready[requestor] === 1'b1 && rst_fab_n === 1'b1)
          case_ready_high[requestor].push_back($realtime);

  // Stalls are given as missing write credits. The data path decides at each
  // edge, so the mode for the next cycle is set half a cycle ahead.
  function automatic bit case_stalled(longint cycle);
    foreach (case_stall_from[index])
      if (cycle >= case_stall_from[index] && cycle <= case_stall_to[index])
        return 1;
    return 0;
  endfunction

  always @(negedge clk_mc)
    if (case_active && case_model == "pipeline")
      u_datapath.mode = case_stalled(case_edges + 1) ? CREDIT_WITHHOLD : CREDIT_EXACT;

  function automatic int case_free_id(int requestor);
    for (int id = 0; id < 16; id++) begin
      bit used;
      used = 0;
      foreach (case_next_id[requestor][index])
        if (case_next_id[requestor][index] == id)
          used = 1;
      if (!used)
        return id;
    end
    return 15;
  endfunction

  function automatic case_request new_case_request(case_event item);
    case_request request;
    request = new();
    request.requestor = item.requestor;
    request.bank = item.bank;
    request.row = item.row;
    request.write = item.write;
    request.step = item.step;
    request.id = case_free_id(item.requestor);
    case_next_id[item.requestor].push_back(request.id);
    case_requests.push_back(request);
    return request;
  endfunction

  function automatic logic [39:0] case_word(case_request request);
    return make_request(0, 4'(request.id), request.write, 3'(request.bank), 14'(request.row), 10'd0);
  endfunction

  // The block runs with the model's own PERIOD, so a model cycle is a bench
  // cycle and every event keeps its distance to the others and to the
  // period boundaries.
  function automatic longint case_cycle(int step);
    return case_origin + step;
  endfunction

  function automatic realtime mc_edge_time(longint edge_index);
    return START_MC + (edge_index - 1) * period_mc;
  endfunction

  function automatic realtime case_fab_edge(longint target);
    realtime after;
    after = mc_edge_time(target - 2);
    return START_FAB + ($floor((after - START_FAB) / PERIOD_FAB) + 1) * PERIOD_FAB;
  endfunction

  function automatic bit case_reachable(longint target);
    return case_fab_edge(target) < mc_edge_time(target - 1);
  endfunction

  // The request must be at the synchronized output from cycle `target`, so it
  // is taken at a clk_fab edge between mc edges target - 2 and target - 1. A
  // cycle without such an edge gets the request one cycle late.
  task automatic case_present(case_request request, longint target);
    realtime fab_edge;
    fab_edge = case_fab_edge(target);
    if (!case_reachable(target))
      $display("case: request of requestor %0d for cycle %0d can only reach cycle %0d", request.requestor,
               target - case_origin, target + 1 - case_origin);
    request.target = target;
    if (fab_edge - PERIOD_FAB + 1.0 < $realtime) begin
      fail($sformatf("case: request of requestor %0d for cycle %0d planned too late", request.requestor, target - case_origin));
      return;
    end
    fork
      begin
        #(fab_edge - PERIOD_FAB + 1.0 - $realtime);
        generator[request.requestor] = GEN_SCRIPT;
        script[request.requestor].push_back(case_word(request));
      end
    join_none
  endtask

  // Cycle 0 is placed about 12 periods of 16 cycles after the period start
  localparam int CASE_CYCLES_AHEAD = 192;

  task automatic run_pipeline_case();
    config_t settings;
    bit      has_preab;
    int      last_step;
    longint  last_cycle;

    has_preab = 0;
    last_step = 0;
    foreach (case_events[index]) begin
      if (case_events[index].kind == "preab") begin
        if (has_preab)
          fail("case: the bench gives only one preab per case, from the refresh engine");
        has_preab = 1;
      end
      last_step = case_events[index].step;
    end
    case_bench_period = case_period > 0 ? case_period : 16;

    // Refresh stands in for the PREab: it falls due REFRESH_INTERVAL cycles
    // after the apply, and its PREab is chosen in the cycle after that.
    settings = running_config();
    settings.control = has_preab ? 3'b111 : 3'b101;
    settings.period = 16'(case_bench_period);
    settings.cost_act = 8'(case_cost_act);
    settings.cost_hit = 8'(case_cost_hit);
    if (case_has_streak)
      settings.streak_limit = 4'(case_streak);
    for (int requestor = 0; requestor < 8; requestor++)
      settings.refill[requestor] = 16'(case_refill);
    case_origin = 0;
    foreach (case_events[index])
      if (case_events[index].kind == "preab") begin
        case_preab_target = case_cycle(case_events[index].step);
      end

    // The apply closes every bank with a manual PREab, so no PREab of the
    // block's own comes before the first ACT. An apply that leaves a request
    // without a clk_fab edge for its cycle is undone by CKE off and tried again.
    u_datapath.mode = CREDIT_EXACT;
    power_up();
    case_active = 1;
    for (int attempt = 0; attempt < 6; attempt++) begin
      config_t off;
      bit reachable;
      int ahead;
      ahead = (CASE_CYCLES_AHEAD + (attempt % 3) * 16 + case_bench_period - 1) / case_bench_period;
      if (case_preab_target >= 0)
        settings.refresh_interval = 16'(ahead * case_bench_period + case_preab_target);
      case_cke_seen = 0;
      settings.manual_cmd = MANUAL_PREAB;
      configure(settings);
      wait_manual_done();
      if (!case_cke_seen) begin
        fail("case: dfi_cke did not rise after the apply, so the period start is unknown");
        return;
      end
      case_origin = case_period_start + ahead * case_bench_period;
      reachable = 1;
      foreach (case_events[index])
        if (case_events[index].kind == "request" && !case_reachable(case_cycle(case_events[index].step)))
          reachable = 0;
      if (reachable || attempt == 5)
        break;
      off = settings;
      off.control[CONTROL_CKE] = 0;
      off.manual_cmd = MANUAL_NONE;
      configure(off);
      wait_mc(8);
      wait_ring(1 + attempt);
    end
    if (case_preab_target >= 0)
      case_preab_target += case_origin;
    $display("case: period start at cycle %0d, case cycle 0 at cycle %0d, bench period %0d", case_period_start,
             case_origin, case_bench_period);
    if (case_edges + 8 > case_origin) begin
      fail("case: the apply took too long to place cycle 0");
      return;
    end
    case_start = case_edges;

    // Stalls of one bank in consecutive model cycles make one window
    begin
      int last_stall[int];
      int window[int];
      foreach (case_events[index])
        if (case_events[index].kind == "stall") begin
          int bank;
          bank = case_events[index].bank;
          if (last_stall.exists(bank) && last_stall[bank] == case_events[index].step - 1) begin
            case_stall_to[window[bank]] = case_cycle(case_events[index].step);
          end else begin
            window[bank] = case_stall_from.size();
            case_stall_from.push_back(case_cycle(case_events[index].step));
            case_stall_to.push_back(case_cycle(case_events[index].step));
          end
          last_stall[bank] = case_events[index].step;
        end
    end
    foreach (case_stall_from[index]) begin
      // Credits given up to two cycles before a select cycle reach it
      case_stall_from[index] -= 2;
      case_stall_to[index] -= 2;
      $display("case: no write credit given in cycles %0d to %0d", case_stall_from[index] - case_origin,
               case_stall_to[index] - case_origin);
    end

    foreach (case_events[index])
      if (case_events[index].kind == "request")
        case_present(new_case_request(case_events[index]), case_cycle(case_events[index].step));

    last_cycle = case_cycle(last_step);
    while (case_edges <= last_cycle + 2)
      @(posedge clk_mc);
    foreach (case_stall_to[index])
      while (case_edges <= case_stall_to[index] + 2)
        @(posedge clk_mc);
    case_stall_from.delete();
    case_stall_to.delete();
    drain(2000);
    wait_mc(32);
  endtask

  // Message cases: commands are stopped while requests are placed, so that
  // each event meets the requests before it still waiting, and resumed where
  // an event needs the block to act.
  task automatic case_stop();
    if (!case_commands_stopped && pending_count == 0 && !presenting()) begin
      stop_commands();
      case_commands_stopped = 1;
      u_datapath.mode = CREDIT_WITHHOLD;
    end
  endtask

  task automatic case_resume();
    if (case_commands_stopped) begin
      resume_commands();
      case_commands_stopped = 0;
    end
    u_datapath.mode = case_hold_on ? CREDIT_WITHHOLD : CREDIT_EXACT;
  endtask

  task automatic case_reset_mc();
    case_resume();
    pulse_at(0, $realtime + 1.0, RESET_MC_NS);
    case_reset_cycle = case_edges;
    mc_reset_recover();
    wait_ready_all(4000);
  endtask

  localparam int CASE_HOLD_CYCLES = 100;

  task automatic run_messages_case();
    config_t settings;
    int      device_reads;

    settings = running_config();
    settings.control = 3'b101;
    settings.cost_act = 8'(case_cost_act);
    settings.cost_hit = 8'(case_cost_hit);
    if (case_has_streak)
      settings.streak_limit = 4'(case_streak);
    for (int requestor = 0; requestor < 8; requestor++)
      settings.refill[requestor] = 16'(case_refill);
    if (case_period > 0)
      settings.period = 16'(case_period);
    u_datapath.mode = CREDIT_EXACT;
    power_up();
    case_active = 1;
    start_running(settings);

    // Rows open in the device, then a clk_mc reset so that the block forgets them
    device_reads = 0;
    foreach (case_events[index])
      if (case_events[index].kind == "device") begin
        generator[7] = GEN_SCRIPT;
        script[7].push_back(make_request(0, 4'(device_reads), 0, 3'(case_events[index].bank),
                                         14'(case_events[index].row), 10'h3f8));
        device_reads++;
      end
    if (device_reads > 0) begin
      drain(600);
      wait_mc(20);
      case_reset_mc();
    end
    case_start = case_edges;
    case_stop();

    foreach (case_events[index]) begin
      case_event item;
      item = case_events[index];
      case (item.kind)
        "device": ;
        "request": begin
          case_request request;
          int edges;
          request = new_case_request(item);
          generator[item.requestor] = GEN_SCRIPT;
          script[item.requestor].push_back(case_word(request));
          edges = 0;
          while (request.cycle0 < 0 && edges < 4000) begin
            @(posedge clk_fab);
            edges++;
            // A port held closed by waiting requests opens only once they go
            if (edges == 40)
              case_resume();
          end
          if (request.cycle0 < 0)
            fail($sformatf("case: request of requestor %0d not taken", item.requestor));
          wait_mc(16);
        end
        "idle": begin
          case_resume();
          foreach (case_requests[other])
            for (int cycles = 0; cycles < 2000 && case_requests[other].bank == item.bank && waiting_of_case(case_requests[other]); cycles++)
              @(posedge clk_mc);
          wait_mc(40);
          case_stop();
        end
        "manual_mrw", "manual_mrw_reset": begin
          case_resume();
          manual_command(MANUAL_MRW, item.kind == "manual_mrw" ? 8'd2 : 8'(MA_RESET), item.kind == "manual_mrw" ? 8'h04 : 8'h00,
                         settings);
          start_running(settings);
          case_stop();
        end
        "refresh": begin
          int refreshes;
          case_resume();
          refreshes = refab_seen;
          settings.control = 3'b111;
          settings.refresh_interval = 64;
          start_running(settings);
          for (int cycles = 0; cycles < 200 && refab_seen == refreshes; cycles++)
            @(posedge clk_mc);
          settings.control = 3'b101;
          start_running(settings);
          case_stop();
        end
        "reset_mc": begin
          case_reset_mc();
          foreach (case_next_id[requestor])
            case_next_id[requestor].delete();
          case_stop();
        end
        "reset_fab": begin
          pulse_at(1, $realtime + 1.0, RESET_FAB_NS);
          case_fab_reset_time = $realtime;
          case_fab_reset_cycle = case_edges;
          // The requestors restart and forget the IDs they had out
          foreach (case_next_id[requestor])
            case_next_id[requestor].delete();
          foreach (case_ready_high[requestor])
            case_ready_high[requestor].delete();
          wait_mc(8);
        end
        "stall":
          fail("case: a message case's stall of one candidate cannot be given at the ports");
        "hold_on": begin
          case_hold_credits = u_datapath.credits.size();
          case_hold_on = 1;
          case_hold_on_cycle = case_edges;
          u_datapath.mode = CREDIT_WITHHOLD;
        end
        "hold_off": begin
          case_hold_on = 0;
          case_hold_off_cycle = case_edges;
          u_datapath.mode = CREDIT_EXACT;
        end
        "end": ;
        default:
          fail($sformatf("case: no way to apply event %s", item.kind));
      endcase
    end

    // After end: commands run, and a hold still on ends after a while
    case_resume();
    if (case_hold_on) begin
      wait_mc(CASE_HOLD_CYCLES);
      case_hold_on = 0;
      case_hold_off_cycle = case_edges;
      u_datapath.mode = CREDIT_EXACT;
    end
    drain(4000);
  endtask

  function automatic bit waiting_of_case(case_request request);
    return request.cycle0 >= 0 && request.column_cycle < 0 && !case_served(request);
  endfunction

  // Column commands are matched to the case's requests in order: oldest
  // waiting request with the tag's requestor and ID, the bank and its open row
  function automatic bit case_served(case_request request);
    match_case_log();
    return request.column_cycle >= 0;
  endfunction

  int case_log_matched = 0;
  logic [13:0] case_open_row[8];
  bit          case_bank_open[8];

  function automatic void match_case_log();
    for (; case_log_matched < case_log.size(); case_log_matched++) begin
      case_command entry;
      entry = case_log[case_log_matched];
      if (entry.cycle < case_start)
        continue;
      case (entry.kind)
        CMD_ACT: begin
          case_bank_open[entry.bank] = 1;
          case_open_row[entry.bank] = entry.row;
          foreach (case_requests[index])
            if (case_requests[index].bank == entry.bank && case_requests[index].row == entry.row
                && case_requests[index].cycle0 >= 0 && case_requests[index].cycle0 <= entry.cycle
                && case_requests[index].column_cycle < 0 && case_requests[index].first_act < 0)
              case_requests[index].first_act = entry.cycle;
        end
        CMD_PRE: case_bank_open[entry.bank] = 0;
        CMD_PREAB, CMD_MRW:
          if (entry.kind == CMD_PREAB || entry.ma == MA_RESET)
            foreach (case_bank_open[bank])
              case_bank_open[bank] = 0;
        CMD_RD, CMD_WR:
          foreach (case_requests[index])
            if (case_requests[index].column_cycle < 0 && case_requests[index].cycle0 >= 0
                && case_requests[index].cycle0 <= entry.cycle && case_requests[index].requestor == entry.requestor
                && case_requests[index].id == entry.id && case_requests[index].write == entry.write
                && case_requests[index].bank == entry.bank && case_requests[index].row == case_open_row[entry.bank]) begin
              case_requests[index].column_cycle = entry.cycle;
              break;
            end
        default: ;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------
  // Judging a case

  function automatic bit case_boundary(longint edge_index);
    return edge_index >= case_period_start && (edge_index - case_period_start) % case_bench_period == 0;
  endfunction

  function automatic longint case_next_boundary(longint cycle);
    longint next;
    next = cycle + 1;
    while (!case_boundary(next))
      next++;
    return next;
  endfunction

  function automatic int case_cost(command_kind_t kind);
    if (kind == CMD_ACT)
      return case_cost_act;
    if (kind == CMD_RD || kind == CMD_WR)
      return case_cost_hit;
    return 0;
  endfunction

  // An ACT is charged to the oldest request of its bank and row still waiting
  function automatic int case_owner(case_command entry);
    if (entry.kind != CMD_ACT)
      return entry.requestor;
    foreach (case_requests[index])
      if (case_requests[index].bank == entry.bank && case_requests[index].row == entry.row
          && case_requests[index].cycle0 >= 0 && case_requests[index].cycle0 <= entry.cycle
          && (case_requests[index].column_cycle < 0 || case_requests[index].column_cycle > entry.cycle))
        return case_requests[index].requestor;
    return -1;
  endfunction

  int     case_overdrafts = 0;
  int     case_commands_judged = 0;
  string  case_overdraft_text = "";

  // The budget of every requestor in every cycle from the period start, with
  // refills at the boundaries, charges at the edge after the choice (dropped at
  // a boundary), and reservations from the earliest cycle at which the
  // admission rule lets each request in.
  function automatic void build_case_account(longint last);
    int charges[8][longint];
    int budget[8];
    int reserved[8];
    for (int requestor = 0; requestor < 8; requestor++) begin
      budget[requestor] = 0;
      reserved[requestor] = 0;
    end
    foreach (case_log[index])
      if (case_log[index].cycle >= case_start && case_cost(case_log[index].kind) > 0) begin
        int owner;
        owner = case_owner(case_log[index]);
        if (owner >= 0) begin
          if (!charges[owner].exists(case_log[index].cycle - 1))
            charges[owner][case_log[index].cycle - 1] = 0;
          charges[owner][case_log[index].cycle - 1] += case_cost(case_log[index].kind);
        end
      end

    for (longint cycle = case_period_start; cycle <= last; cycle++) begin
      bit admitted_now;
      for (int requestor = 0; requestor < 8; requestor++)
        if (case_boundary(cycle))
          budget[requestor] = case_refill;
        else if (charges[requestor].exists(cycle))
          budget[requestor] -= charges[requestor][cycle];
      foreach (case_requests[index]) begin
        case_request request;
        request = case_requests[index];
        if (request.admitted >= 0 && request.admitted + 1 == cycle) begin
          request.reserved = case_cost_act + case_cost_hit;
          reserved[request.requestor] += request.reserved;
        end
        if (request.first_act >= 0 && request.first_act - 1 == cycle && request.reserved == case_cost_act + case_cost_hit) begin
          request.reserved -= case_cost_act;
          reserved[request.requestor] -= case_cost_act;
        end
        if (request.column_cycle >= 0 && request.column_cycle - 1 == cycle) begin
          reserved[request.requestor] -= request.reserved;
          request.reserved = 0;
        end
      end
      admitted_now = 0;
      foreach (case_requests[index]) begin
        case_request request;
        request = case_requests[index];
        if (!admitted_now && request.admitted < 0 && request.cycle0 >= 0 && request.cycle0 <= cycle
            && (request.first_act < 0 || request.first_act > cycle)
            && (request.column_cycle < 0 || request.column_cycle > cycle)
            && budget[request.requestor] - reserved[request.requestor] >= case_cost_act + case_cost_hit) begin
          request.admitted = cycle;
          admitted_now = 1;
        end
      end
      for (int requestor = 0; requestor < 8; requestor++) begin
        case_budget[requestor][cycle] = budget[requestor];
        case_reserved[requestor][cycle] = reserved[requestor];
      end
    end

    // No command while its requestor's budget, as it stands in the cycle of
    // the choice, is below its cost, and no ACT without COST_HIT left over
    foreach (case_log[index])
      if (case_log[index].cycle >= case_start && case_cost(case_log[index].kind) > 0) begin
        int owner;
        int needed;
        longint chosen;
        owner = case_owner(case_log[index]);
        chosen = case_log[index].cycle - 2;
        if (owner < 0 || !case_budget[owner].exists(chosen))
          continue;
        case_commands_judged++;
        needed = case_cost(case_log[index].kind) + (case_log[index].kind == CMD_ACT ? case_cost_hit : 0);
        if (case_budget[owner][chosen] < needed) begin
          case_overdrafts++;
          case_overdraft_text = $sformatf("%s in cycle %0d chosen with requestor %0d's budget at %0d, where it needs %0d",
                                          kind_name(case_log[index].kind), case_log[index].cycle - case_origin, owner,
                                          case_budget[owner][chosen], needed);
        end
      end
  endfunction

  function automatic case_request case_find(bit write, int nth);
    int seen;
    seen = 0;
    foreach (case_requests[index])
      if (case_requests[index].write == write) begin
        if (seen == nth)
          return case_requests[index];
        seen++;
      end
    return null;
  endfunction

  function automatic int case_count(command_kind_t kind, int bank, int row, longint from, longint to);
    int total;
    total = 0;
    foreach (case_log[index])
      if (case_log[index].kind == kind && case_log[index].cycle > from && case_log[index].cycle < to
          && (bank < 0 || case_log[index].bank == bank) && (row < 0 || case_log[index].row == row))
        total++;
    return total;
  endfunction

  function automatic int case_tags(int requestor, int id, int bank);
    int total;
    total = 0;
    foreach (case_log[index])
      if ((case_log[index].kind == CMD_RD || case_log[index].kind == CMD_WR) && case_log[index].cycle >= case_start
          && case_log[index].requestor == requestor && case_log[index].id == id && (bank < 0 || case_log[index].bank == bank))
        total++;
    return total;
  endfunction

  function automatic int case_first(command_kind_t kind, longint after);
    foreach (case_log[index])
      if (case_log[index].kind == kind && case_log[index].cycle > after)
        return index;
    return -1;
  endfunction

  function automatic int case_first_any(longint after);
    foreach (case_log[index])
      if (case_log[index].cycle > after)
        return index;
    return -1;
  endfunction

  function automatic bit case_bank_open_at(int bank, int row, longint cycle);
    bit open;
    open = 0;
    foreach (case_log[index])
      if (case_log[index].cycle >= case_start && case_log[index].cycle <= cycle) begin
        if (case_log[index].kind == CMD_ACT && case_log[index].bank == bank)
          open = case_log[index].row == row;
        if ((case_log[index].kind == CMD_PRE && case_log[index].bank == bank) || case_log[index].kind == CMD_PREAB
            || (case_log[index].kind == CMD_MRW && case_log[index].ma == MA_RESET))
          open = 0;
      end
    return open;
  endfunction

  function automatic bit case_bank_busy_at(case_request request);
    foreach (case_requests[index])
      if (case_requests[index] != request && case_requests[index].bank == request.bank && case_requests[index].cycle0 >= 0
          && case_requests[index].cycle0 <= request.cycle0
          && (case_requests[index].column_cycle < 0 || case_requests[index].column_cycle - 2 > request.cycle0))
        return 1;
    return 0;
  endfunction

  function automatic string case_served_text(case_request request);
    if (request == null)
      return "no such request in the case";
    if (request.cycle0 < 0)
      return $sformatf("requestor %0d's %s was never taken", request.requestor, direction(request.write));
    if (request.column_cycle < 0)
      return $sformatf("requestor %0d's %s was never served", request.requestor, direction(request.write));
    return "";
  endfunction

  function automatic void case_verdict(string sentence, bit checked, bit passed, string detail);
    if (!checked) begin
      case_unchecked++;
      fail($sformatf("case %s: expectation not checked: \"%s\": %s", case_path, sentence, detail));
    end else if (!passed) begin
      fail($sformatf("case %s: expectation not met: \"%s\": %s", case_path, sentence, detail));
    end else begin
      case_checked++;
      $display("case: expectation met: \"%s\": %s", sentence, detail);
    end
  endfunction

  // One check for each expectation that the cases use, taken word for word
  function automatic void judge_expectation(string sentence);
    case_request read;
    case_request second;
    case_request write;
    bit     checked;
    bit     passed;
    string  detail;
    longint origin;
    origin = case_origin;
    read = case_find(0, 0);
    second = case_find(0, 1);
    write = case_find(1, 0);
    checked = 1;
    passed = 0;
    detail = "";
    case (sentence)
      "no write hold is set, because the write was admitted to bank 0 first",
      "the write and then the read are served": begin
        detail = write == null ? "no write in the case" : case_served_text(write);
        if (detail == "")
          detail = case_served_text(read);
        if (detail == "") begin
          if (sentence.substr(0, 2) == "no " && !(write.cycle0 < read.cycle0 && write.bank == read.bank)) begin
            checked = 0;
            detail = "the write did not reach its FIFO's output ahead of the read to its bank";
          end else begin
            passed = write.column_cycle < read.column_cycle;
            detail = $sformatf("WR in cycle %0d, RD in cycle %0d", write.column_cycle - origin, read.column_cycle - origin);
          end
        end
      end

      "the read's RD goes before the ACT of bank 0": begin
        int act;
        detail = case_served_text(read);
        if (detail == "") begin
          act = case_first(CMD_ACT, read.cycle0 - 1);
          while (act >= 0 && case_log[act].bank != 0)
            act = case_first(CMD_ACT, case_log[act].cycle);
          if (read.requestor != 0 || case_bank_busy_at(read)) begin
            checked = 0;
            detail = $sformatf("the read did not arrive at an empty bank %0d, so no hold was set", read.bank);
          end else if (act < 0 || case_owner(case_log[act]) < 0) begin
            checked = 0;
            detail = "no ACT of bank 0 was waiting when the read arrived";
          end else begin
            passed = read.column_cycle < case_log[act].cycle;
            detail = $sformatf("RD in cycle %0d, ACT of bank 0 in cycle %0d", read.column_cycle - origin, case_log[act].cycle - origin);
          end
        end
      end

      "latency_cycles of the read within the bound": begin
        detail = case_served_text(read);
        if (detail != "")
          ;
        else if (read.requestor != 0) begin
          checked = 0;
          detail = "the read is not from the RANK 0 requestor";
        end else if (!case_bank_open_at(read.bank, read.row, read.cycle0)) begin
          checked = 0;
          detail = $sformatf("bank %0d did not have row %0d open when the read arrived in cycle %0d, so it is no row hit",
                             read.bank, read.row, read.cycle0 - origin);
        end else if (case_bank_busy_at(read)) begin
          checked = 0;
          detail = "another request waited in the read's bank";
        end else if (case_budget[0][read.cycle0] - case_reserved[0][read.cycle0] < case_cost_act + case_cost_hit) begin
          checked = 0;
          detail = "requestor 0 had no budget left over its reservations";
        end else if (case_count(CMD_PREAB, -1, -1, read.cycle0 - 14, read.column_cycle)
                     + case_count(CMD_REFAB, -1, -1, read.cycle0 - 14, read.column_cycle) > 0) begin
          checked = 0;
          detail = "a refresh sequence ran while the read waited";
        end else begin
          passed = read.column_cycle - read.cycle0 <= 7;
          detail = $sformatf("latency %0d cycles, bound 7", read.column_cycle - read.cycle0);
        end
      end

      "the write hold lasts until the read's column command, across the period boundary": begin
        bit credit;
        bit boundary;
        bit write_waits;
        detail = case_served_text(read);
        if (detail == "") begin
          credit = 0;
          boundary = 0;
          write_waits = 0;
          for (longint cycle = read.cycle0 + 3; cycle <= read.column_cycle; cycle++)
            if (case_usable_credits.exists(cycle) && case_usable_credits[cycle] > 0)
              credit = 1;
          for (longint cycle = read.cycle0 + 1; cycle <= read.column_cycle - 2; cycle++)
            if (case_boundary(cycle))
              boundary = 1;
          foreach (case_requests[index])
            if (case_requests[index].write && case_requests[index].cycle0 >= 0 && case_requests[index].cycle0 <= read.cycle0
                && (case_requests[index].column_cycle < 0 || case_requests[index].column_cycle > read.column_cycle))
              write_waits = 1;
          if (read.requestor != 0 || case_bank_busy_at(read)) begin
            checked = 0;
            detail = $sformatf("the read did not arrive at an empty bank %0d, so no hold was set", read.bank);
          end else if (!write_waits) begin
            checked = 0;
            detail = "no write waited through the read's hold";
          end else if (!credit) begin
            checked = 0;
            detail = "no write credit was free while the read waited, so the hold held nothing";
          end else if (!boundary) begin
            checked = 0;
            detail = "no period boundary fell between the read's admission and its RD";
          end else begin
            passed = case_count(CMD_WR, -1, -1, read.cycle0 + 2, read.column_cycle + 1) == 0;
            detail = $sformatf("no WR from cycle %0d to the RD in cycle %0d", read.cycle0 + 3 - origin, read.column_cycle - origin);
          end
        end
      end

      "the RD offered while the PREab is in the issue register is not sent",
      "the read is sent as ACT, RD again after the PREab",
      "the first read gets a second ACT, charged COST_ACT": begin
        int preab;
        detail = case_served_text(read);
        preab = case_first(CMD_PREAB, case_start);
        if (detail != "")
          ;
        else if (preab < 0 || read.first_act < 0 || !(read.first_act < case_log[preab].cycle && case_log[preab].cycle < read.column_cycle)) begin
          checked = 0;
          detail = preab < 0 ? "no PREab in the case"
                 : $sformatf("the PREab in cycle %0d did not fall between the read's ACT in cycle %0d and its RD in cycle %0d",
                             case_log[preab].cycle - origin, read.first_act - origin, read.column_cycle - origin);
        end else begin
          int after;
          after = case_count(CMD_ACT, read.bank, read.row, case_log[preab].cycle, read.column_cycle);
          passed = after == 1;
          detail = $sformatf("%0d ACT of bank %0d row %0d between the PREab in cycle %0d and the RD in cycle %0d", after,
                             read.bank, read.row, case_log[preab].cycle - origin, read.column_cycle - origin);
          // The REFab and tRFCab that follow the bench's PREab move the second
          // ACT periods away from the PREab, so the charge is looked for in the
          // period in which the second ACT is chosen: at least one more
          // command of the requestor there must have been held to it.
          if (sentence.substr(0, 8) == "the first") begin
            int later;
            int second_act;
            longint chosen;
            longint period_end;
            later = 0;
            second_act = case_first(CMD_ACT, case_log[preab].cycle);
            while (second_act >= 0 && !(case_log[second_act].bank == read.bank && case_log[second_act].row == read.row))
              second_act = case_first(CMD_ACT, case_log[second_act].cycle);
            if (second_act >= 0) begin
              chosen = case_log[second_act].cycle - 2;
              period_end = case_next_boundary(chosen);
              foreach (case_log[index])
                if (case_log[index].cycle - 2 >= chosen && case_log[index].cycle - 2 < period_end
                    && case_cost(case_log[index].kind) > 0 && case_owner(case_log[index]) == read.requestor)
                  later++;
            end
            if (passed && later < 2) begin
              checked = 0;
              detail = "no later command of the requestor in that period shows the charge";
            end else if (passed) begin
              passed = case_overdrafts == 0;
              detail = {detail, ", and the account with COST_ACT charged finds no overdraft"};
            end
          end
        end
      end

      "no command is sent while its requestor's budget is below its cost": begin
        checked = case_commands_judged > 0;
        passed = case_overdrafts == 0;
        detail = passed ? $sformatf("%0d commands within budget", case_commands_judged)
                        : $sformatf("%0d overdrafts, last %s", case_overdrafts, case_overdraft_text);
      end

      "both reads are served, the later one after a period boundary if the budget is short": begin
        detail = case_served_text(read);
        if (detail == "")
          detail = case_served_text(second);
        if (detail == "") begin
          bit     short;
          longint first;
          short = case_budget[second.requestor][second.cycle0] - case_reserved[second.requestor][second.cycle0]
                  < case_cost_act + case_cost_hit;
          first = second.first_act >= 0 ? second.first_act : second.column_cycle;
          passed = !short || first - 2 >= case_next_boundary(second.cycle0);
          detail = $sformatf("second read at cycle %0d with budget %s, first command in cycle %0d, next boundary at %0d",
                             second.cycle0 - origin, short ? "short" : "enough", first - origin,
                             case_next_boundary(second.cycle0) - origin);
        end
      end

      "the second read is not admitted until the reservation of the first leaves COST_ACT + COST_HIT": begin
        detail = case_served_text(second);
        if (detail == "") begin
          longint first;
          first = second.first_act >= 0 ? second.first_act : second.column_cycle;
          if (second.admitted <= second.cycle0) begin
            checked = 0;
            detail = "the first read's reservation did not hold the second back";
          end else begin
            passed = first >= second.admitted + 6;
            detail = $sformatf("second read at its FIFO output in cycle %0d, admissible from cycle %0d, first command in cycle %0d",
                               second.cycle0 - origin, second.admitted - origin, first - origin);
          end
        end
      end

      "no window entry of requestor 0 waits with a budget below its next command": begin
        int entries;
        int short;
        entries = 0;
        short = 0;
        foreach (case_requests[index])
          if (case_requests[index].requestor == 0 && case_requests[index].admitted >= 0 && case_requests[index].column_cycle >= 0) begin
            entries++;
            for (longint cycle = case_requests[index].admitted + 1; cycle < case_requests[index].column_cycle - 2; cycle++) begin
              int cost;
              cost = case_requests[index].first_act >= 0 && cycle < case_requests[index].first_act - 2
                   ? case_cost_act + case_cost_hit : case_cost_hit;
              if (case_budget[0][cycle] < cost)
                short++;
            end
          end
        checked = entries > 0;
        passed = short == 0;
        detail = $sformatf("%0d requests followed, %0d cycles with a waiting entry not covered", entries, short);
      end

      "the ACT picked in the cycle in which the ACT is granted is refused in the next cycle",
      "exactly one ACT and one RD for the request, and one tag": begin
        detail = case_served_text(read);
        if (detail != "")
          ;
        else if (sentence.substr(0, 6) == "the ACT" && case_bank_open_at(read.bank, read.row, read.cycle0)) begin
          checked = 0;
          detail = "the read found its row open, so no ACT was needed";
        end else begin
          int acts;
          int reads;
          int tags;
          acts = case_count(CMD_ACT, read.bank, read.row, case_start - 1, case_edges);
          reads = case_count(CMD_RD, read.bank, -1, case_start - 1, case_edges);
          tags = case_tags(read.requestor, read.id, -1);
          passed = acts == 1 && (sentence.substr(0, 6) == "the ACT" || (reads == 1 && tags == 1));
          detail = $sformatf("%0d ACT, %0d RD, %0d tags", acts, reads, tags);
        end
      end

      "the RD candidate offered in the cycle after the RD is granted is refused": begin
        detail = case_served_text(read);
        if (detail == "") begin
          passed = case_tags(read.requestor, read.id, read.bank) == 1 && case_count(CMD_RD, read.bank, -1, case_start - 1, case_edges) == 1;
          detail = $sformatf("%0d RD of bank %0d, the one in cycle %0d", case_count(CMD_RD, read.bank, -1, case_start - 1, case_edges),
                             read.bank, read.column_cycle - origin);
        end
      end

      "the first read is sent as PREab, ACT, RD": begin
        detail = case_served_text(read);
        if (detail == "") begin
          string kinds;
          int count;
          kinds = "";
          count = 0;
          foreach (case_log[index])
            if (case_log[index].cycle >= case_reset_cycle && case_log[index].cycle <= read.column_cycle) begin
              kinds = {kinds, count > 0 ? ", " : "", command_text(case_log[index].decoded)};
              count++;
            end
          passed = count == 3 && case_count(CMD_PREAB, -1, -1, case_reset_cycle - 1, read.column_cycle) == 1
                   && case_count(CMD_ACT, read.bank, read.row, case_reset_cycle - 1, read.column_cycle) == 1
                   && case_log[case_first_any(case_reset_cycle - 1)].kind == CMD_PREAB;
          detail = {"commands after the reset up to the RD: ", kinds};
        end
      end

      "the second read is sent as ACT, RD and never as RD alone": begin
        detail = case_served_text(read);
        if (detail == "")
          detail = case_served_text(second);
        if (detail == "") begin
          int reset;
          reset = case_first(CMD_MRW, read.column_cycle);
          if (reset < 0 || case_log[reset].ma != MA_RESET || case_log[reset].cycle > second.column_cycle) begin
            checked = 0;
            detail = "no MRW RESET between the two reads";
          end else begin
            passed = case_count(CMD_ACT, second.bank, second.row, case_log[reset].cycle, second.column_cycle) == 1;
            detail = $sformatf("MRW RESET in cycle %0d, RD in cycle %0d with %0d ACT of its row between", case_log[reset].cycle,
                               second.column_cycle, case_count(CMD_ACT, second.bank, second.row, case_log[reset].cycle, second.column_cycle));
          end
        end
      end

      "every read is served, each after an ACT of its row": begin
        int reset;
        int reads;
        reset = case_first(CMD_MRW, case_reset_cycle - 1);
        reads = 0;
        passed = 1;
        foreach (case_requests[index])
          if (!case_requests[index].write) begin
            string served;
            reads++;
            served = case_served_text(case_requests[index]);
            if (served != "") begin
              passed = 0;
              detail = {detail, served, "; "};
            end else if (!case_bank_open_at(case_requests[index].bank, case_requests[index].row, case_requests[index].column_cycle - 1)
                         || case_count(CMD_ACT, case_requests[index].bank, case_requests[index].row,
                                       reset >= 0 ? case_log[reset].cycle : case_reset_cycle - 1, case_requests[index].column_cycle) == 0) begin
              passed = 0;
              detail = {detail, $sformatf("read of bank %0d in cycle %0d without an ACT of its row after the reset; ",
                                          case_requests[index].bank, case_requests[index].column_cycle)};
            end
          end
        checked = reads > 0;
        if (passed)
          detail = $sformatf("%0d reads, each after an ACT of its row", reads);
      end

      "PREab, then MRW no earlier than tRPab after it": begin
        int first;
        int next;
        first = case_first_any(case_reset_cycle - 1);
        next = first >= 0 ? case_first_any(case_log[first].cycle) : -1;
        checked = next >= 0;
        if (checked) begin
          longint gap;
          gap = 4 * (case_log[next].cycle - case_log[first].cycle) + case_log[next].phase - case_log[first].phase;
          passed = case_log[first].kind == CMD_PREAB && case_log[next].kind == CMD_MRW && gap >= T_RP_ALL;
          detail = $sformatf("%s, then %s %0d nCK later", command_text(case_log[first].decoded), command_text(case_log[next].decoded), gap);
        end else begin
          detail = "fewer than two commands after the reset";
        end
      end

      "the write's column command comes before the read's",
      "the read is not sent while the write waits for the hold to end": begin
        detail = write == null ? "no write in the case" : case_served_text(write);
        if (detail == "")
          detail = case_served_text(read);
        if (detail != "")
          ;
        else if (sentence.substr(0, 8) == "the read " && (case_hold_on_cycle < 0 || case_hold_credits > 0
                                                         || write.column_cycle < case_hold_off_cycle)) begin
          checked = 0;
          detail = "the write did not wait for the hold to end";
        end else begin
          passed = write.column_cycle < read.column_cycle && (sentence.substr(0, 8) != "the read " || read.column_cycle > case_hold_off_cycle);
          detail = $sformatf("WR in cycle %0d, RD in cycle %0d, hold from cycle %0d to %0d", write.column_cycle, read.column_cycle,
                             case_hold_on_cycle, case_hold_off_cycle);
        end
      end

      "req0_ready stays low until the first read has its column command": begin
        detail = case_served_text(read);
        if (case_fab_reset_cycle < 0 || read == null || read.cycle0 < 0 || read.cycle0 > case_fab_reset_cycle) begin
          checked = 0;
          detail = "no clk_fab reset while requestor 0's first read waited";
        end else if (detail == "") begin
          if (read.column_cycle < case_fab_reset_cycle) begin
            checked = 0;
            detail = "the first read was served before the reset";
          end else begin
            int early;
            early = 0;
            foreach (case_ready_high[0][index])
              if (case_ready_high[0][index] > case_fab_reset_time && case_ready_high[0][index] < mc_edge_time(read.column_cycle - 1))
                early++;
            passed = early == 0;
            detail = $sformatf("req0_ready high at %0d clk_fab edges before the RD in cycle %0d", early, read.column_cycle);
          end
        end
      end

      "each request gets exactly one tag with its requestor and ID": begin
        passed = 1;
        foreach (case_requests[index]) begin
          int same;
          same = 0;
          foreach (case_requests[other])
            if (case_requests[other].requestor == case_requests[index].requestor && case_requests[other].id == case_requests[index].id)
              same++;
          if (case_served_text(case_requests[index]) != "" || case_tags(case_requests[index].requestor, case_requests[index].id, -1) != same)
            passed = 0;
          detail = {detail, $sformatf("requestor %0d ID %0d: %0d tags for %0d requests; ", case_requests[index].requestor,
                                      case_requests[index].id, case_tags(case_requests[index].requestor, case_requests[index].id, -1), same)};
        end
        checked = case_requests.size() > 0;
      end

      default: begin
        checked = 0;
        detail = "the bench has no check for this expectation";
      end
    endcase
    case_verdict(sentence, checked, passed, detail);
  endfunction

  task automatic run_model_case(string path);
    case_path = path;
    if (!read_case(path))
      return;
    $display("case %s: %s (%s model, %0d events, %0d expectations)", path, case_name, case_model, case_events.size(),
             case_expects.size());
    if (case_model == "pipeline")
      run_pipeline_case();
    else
      run_messages_case();
    match_case_log();
    if (case_model == "pipeline")
      build_case_account(case_edges);
    if (case_preab_target >= 0) begin
      int preab;
      preab = case_first(CMD_PREAB, case_start);
      // The refresh falls due in the event's cycle. Its PREab can be held
      // later by tRAS or tRPpb, which the model does not have, and the
      // refresh rule allows 8 cycles.
      if (preab < 0 || case_log[preab].cycle - 2 < case_preab_target || case_log[preab].cycle - 2 > case_preab_target + 8)
        fail($sformatf("case: the preab of cycle %0d was not chosen within 8 cycles of that cycle", case_preab_target - case_origin));
      else
        $display("case: PREab due in cycle %0d and chosen in cycle %0d", case_preab_target - case_origin,
                 case_log[preab].cycle - 2 - case_origin);
    end
    foreach (case_log[index])
      if (case_log[index].cycle >= case_start)
        $display("case: cycle %0d phase %0d: %s", case_log[index].cycle - case_origin, case_log[index].phase,
                 command_text(case_log[index].decoded));
    foreach (case_requests[index])
      $display("case: requestor %0d %s ID %0d bank %0d row %0d: FIFO output in cycle %0d (planned %0d), ACT %0d, column command %0d",
               case_requests[index].requestor, direction(case_requests[index].write), case_requests[index].id,
               case_requests[index].bank, case_requests[index].row, case_requests[index].cycle0 - case_origin,
               case_requests[index].target - case_origin, case_requests[index].first_act - case_origin,
               case_requests[index].column_cycle - case_origin);
    foreach (case_expects[index])
      judge_expectation(case_expects[index]);
    $display("case %s: %0d of %0d expectations checked and met, %0d not checked", path, case_checked, case_expects.size(),
             case_unchecked);
  endtask

  // ---------------------------------------------------------------------
  // Top

  localparam real WATCHDOG_NS = 200000.0;

  function automatic void conclude();
    $display("run %s: %0d requests taken, %0d served, %0d column commands, %0d ACT, %0d PRE, %0d PREab, %0d REFab, %0d MRW, %0d ring accesses checked",
             test_name, taken_count, served_count, column_commands, command_counts[CMD_ACT], command_counts[CMD_PRE],
             preab_seen, refab_seen, mrw_seen, u_ring.accesses_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in run %s", error_count, test_name);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCHDOG_NS));
    conclude();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_depth=%d", window_depth));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if ($value$plusargs("case=%s", case_path)) begin
      test_name = case_path;
      run_model_case(case_path);
    end else begin
      case (test_name)
        "workload":   run_workload();
        "idle":       run_idle();
        "latency":    run_latency();
        "budget":     run_budget();
        "random":     run_random();
        "reservation": run_reservation();
        "ring":       run_ring();
        "all_bank":   run_all_bank();
        "reset_fab":  run_reset_fab();
        "reset_mc":   run_reset_mc();
        "reset_ring": run_reset_ring();
        "reset_all":  run_reset_all();
        default:      fail($sformatf("no run named %s", test_name));
      endcase
    end
    wait_mc(4);
    conclude();
  end

endmodule
