// Register ring driver, with the check of every access that leaves the ring
module ring_driver
  import sched_model::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        enable,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [11:0] ring_in_addr,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic [11:0] ring_out_addr,
  input  logic [15:0] ring_out_data
);

  localparam int LATENCY = 3;
  localparam int POLL_LIMIT = 200;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [15:0] data;
  } access_t;

  typedef struct packed {
    logic [63:0] edge_index;
    logic [31:0] serial;
    access_t     access;
    logic [15:0] expected;
    logic [15:0] compare;
    logic        dropped;
  } flight_t;

  realtime      drive_delay = 5.0;
  longint       edges = 0;
  int           edges_since_release = 0;
  bit           reset_at_edge = 1;

  access_t      to_send[$];
  logic [31:0]  to_send_serial[$];
  flight_t      in_flight[$];
  logic [31:0]  next_serial = 1;
  logic [15:0]  result_data[logic [31:0]];
  bit           result_dropped[logic [31:0]];

  // Shadow of the staged registers
  config_t      staged;
  bit           known[logic [11:0]];
  apply_state_t apply_state = APPLY_IDLE;
  longint       busy_until_edge = -1;

  // Applies, for the bench's model of the clk_mc configuration
  int           applies_started = 0;
  longint       apply_entry_edge = 0;
  realtime      apply_entry_time = 0.0;
  config_t      apply_settings;
  int           applies_seen_done = 0;
  int           applies_cut = 0;
  int unsigned  accesses_checked = 0;

  initial begin
    staged = default_config();
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  function automatic logic [31:0] post(bit write, logic [11:0] address, logic [15:0] data);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    to_send.push_back(access);
    to_send_serial.push_back(next_serial);
    next_serial++;
    return next_serial - 1;
  endfunction

  task automatic wait_result(logic [31:0] serial, output logic [15:0] data, output bit dropped);
    while (!result_data.exists(serial))
      @(posedge clk_ring);
    data = result_data[serial];
    dropped = result_dropped[serial];
    result_data.delete(serial);
    result_dropped.delete(serial);
  endtask

  task automatic write_register(logic [11:0] address, logic [15:0] data);
    logic [15:0] ignored;
    bit dropped;
    wait_result(post(1, address, data), ignored, dropped);
  endtask

  task automatic read_register(logic [11:0] address, output logic [15:0] data, output bit dropped);
    wait_result(post(0, address, $urandom), data, dropped);
  endtask

  task automatic read_status(output logic [15:0] data);
    bit dropped;
    do
      read_register(REG_APPLY, data, dropped);
    while (dropped);
  endtask

  // Writes every staged register of `settings`, back to back
  task automatic write_config(config_t settings);
    logic [11:0] addresses[$];
    logic [31:0] last;
    logic [15:0] ignored;
    bit dropped;
    staged_addresses(addresses);
    foreach (addresses[index])
      last = post(1, addresses[index], config_register(settings, addresses[index]));
    wait_result(last, ignored, dropped);
  endtask

  // Starts an apply. The STATUS read that follows it in the next cycle must
  // already show APPLY_BUSY.
  task automatic start_apply();
    logic [31:0] apply_serial;
    logic [31:0] status_serial;
    logic [15:0] status;
    bit dropped;
    apply_serial = post(1, REG_APPLY, 16'h0001);
    status_serial = post(0, REG_APPLY, $urandom);
    wait_result(apply_serial, status, dropped);
    wait_result(status_serial, status, dropped);
    if (!dropped && status[STATUS_APPLY_BUSY] !== 1'b1)
      fail("STATUS.APPLY_BUSY is not set in the cycle after a write to APPLY");
  endtask

  // Polls STATUS until APPLY_BUSY is low
  task automatic wait_apply_done(output logic [15:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_APPLY_BUSY] !== 1'b0 && polls < POLL_LIMIT);
    if (status[STATUS_APPLY_BUSY] !== 1'b0)
      fail($sformatf("STATUS.APPLY_BUSY still set after %0d polls", polls));
    apply_state = APPLY_IDLE;
    applies_seen_done++;
  endtask

  task automatic apply(output logic [15:0] status);
    start_apply();
    wait_apply_done(status);
  endtask

  task automatic configure(config_t settings);
    logic [15:0] status;
    write_config(settings);
    apply(status);
  endtask

  // Entry of an access into the ring, in order, as the nodes see it
  function automatic flight_t enter(access_t access, logic [31:0] serial, longint edge_index);
    flight_t flight;
    flight.edge_index = edge_index;
    flight.serial = serial;
    flight.access = access;
    flight.dropped = 0;
    flight.expected = access.data;
    flight.compare = 16'hffff;
    if (access.write) begin
      // The access right behind an APPLY meets APPLY_BUSY for certain
      if (is_staged(access.address) && edge_index > busy_until_edge) begin
        if (apply_state == APPLY_IDLE) begin
          staged = config_with_register(staged, access.address, access.data & register_mask(access.address));
          known[access.address] = 1;
        end else if (apply_state == APPLY_UNKNOWN) begin
          known[access.address] = 0;
        end
      end else if (access.address == REG_APPLY && access.data[0]) begin
        apply_settings = staged;
        apply_state = APPLY_UNKNOWN;
        busy_until_edge = edge_index + 1;
        applies_started++;
        apply_entry_edge = edge_index;
        apply_entry_time = $realtime + 60.0;
      end
    end else if (is_staged(access.address)) begin
      flight.expected = config_register(staged, access.address);
      flight.compare = known.exists(access.address) && known[access.address] ? 16'hffff : 16'h0000;
    end else if (access.address == REG_APPLY) begin
      flight.expected = 16'h0000;
      flight.compare = 16'hfff0;
    end
    return flight;
  endfunction

  // A write lost in the ring may or may not have reached its node
  function automatic void drop(int index);
    if (in_flight[index].dropped)
      return;
    in_flight[index].dropped = 1;
    if (in_flight[index].access.write && is_staged(in_flight[index].access.address))
      known[in_flight[index].access.address] = 0;
    if (in_flight[index].access.write && in_flight[index].access.address == REG_APPLY && in_flight[index].access.data[0])
      applies_cut++;
  endfunction

  function automatic void complete(flight_t flight, logic [15:0] data, bit dropped);
    result_data[flight.serial] = data;
    result_dropped[flight.serial] = dropped;
  endfunction

  always @(negedge rst_ring_n)
    foreach (in_flight[index])
      drop(index);

  always @(posedge clk_ring) begin
    flight_t expected;
    bit      expecting;

    edges++;
    // Time of the edge at which the ring samples the last APPLY, estimated
    // late until that edge
    if (edges == apply_entry_edge)
      apply_entry_time = $realtime;
    if (!rst_ring_n)
      edges_since_release = 0;
    else if (edges_since_release < 3)
      edges_since_release++;
    reset_at_edge = !rst_ring_n || edges_since_release <= 2;

    // Accesses in the ring, and the one entering at this edge, are lost
    // while any node is in reset.
    if (reset_at_edge)
      foreach (in_flight[index])
        drop(index);

    // The outputs seen now were launched at the previous edge, by the access
    // that entered LATENCY edges before that.
    expecting = 0;
    while (in_flight.size() > 0 && in_flight[0].edge_index <= edges - 1 - LATENCY) begin
      expected = in_flight.pop_front();
      if (expected.edge_index == edges - 1 - LATENCY && !expected.dropped)
        expecting = 1;
      else
        complete(expected, 16'h0000, 1);
    end

    if (enable) begin
      if (!expecting) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b with no access due to leave the ring", ring_out_valid));
      end else begin
        accesses_checked++;
        if (ring_out_valid !== 1'b1)
          fail($sformatf("%s of 0x%03h did not leave the ring %0d clk_ring cycles after it entered",
                         direction(expected.access.write), expected.access.address, LATENCY));
        else if (ring_out_write !== expected.access.write || ring_out_addr !== expected.access.address)
          fail($sformatf("ring access left as %s of 0x%03h, entered as %s of 0x%03h",
                         direction(ring_out_write), ring_out_addr,
                         direction(expected.access.write), expected.access.address));
        else if ((ring_out_data & expected.compare) !== (expected.expected & expected.compare))
          fail($sformatf("%s of 0x%03h left the ring with data 0x%04h, expected 0x%04h under mask 0x%04h",
                         direction(expected.access.write), expected.access.address,
                         ring_out_data, expected.expected, expected.compare));
      end
    end
    if (expecting)
      complete(expected, ring_out_data, 0);

    // Next access, sampled at the next edge
    if (to_send.size() > 0) begin
      access_t access;
      flight_t flight;
      access = to_send.pop_front();
      flight = enter(access, to_send_serial.pop_front(), edges + 1);
      in_flight.push_back(flight);
      ring_in_valid <= #(drive_delay) 1'b1;
      ring_in_write <= #(drive_delay) access.write;
      ring_in_addr <= #(drive_delay) access.address;
      ring_in_data <= #(drive_delay) access.data;
    end else begin
      // Idle cycles carry noise that the ring must ignore
      ring_in_valid <= #(drive_delay) 1'b0;
      ring_in_write <= #(drive_delay) 1'($urandom);
      ring_in_addr <= #(drive_delay) 12'($urandom_range(0, 3));
      ring_in_data <= #(drive_delay) 16'($urandom);
    end
  end

endmodule
