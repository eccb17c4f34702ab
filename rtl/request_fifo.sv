// Eight-entry request FIFO from a requestor port on clk_fab to the admission arbiter on clk_mc.
// Gray pointers cross through two-flop synchronizers, and the clk_mc side reads the head entry
// straight from the storage. A reset on either side flushes both sides by a request and
// acknowledge handshake, in which each side clears its own pointer on its own clock only while
// the other side has stopped, so no synchronizer ever samples a pointer in the middle of a jump.
module request_fifo
  import sweetgum_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        rst_port_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [39:0] write_data,
  input  logic        clk_mc,
  input  logic        rst_mc_n,
  output logic        read_valid,
  output fifo_word_t  read_word,
  input  logic        read_pop,
  input  logic        requestor_drained
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 33;

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  fifo_word_t [DEPTH-1:0] storage;
  fifo_word_t incoming;

  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] write_binary;
  logic [2:0] write_index;
  logic [3:0] read_gray_fab;
  logic       write_open;
  logic       write_full_next;
  logic       write_ready_next;
  logic       fab_request;
  logic       fab_ack;
  logic       mc_request_fab;
  logic       mc_ack_fab;
  logic       fab_clear;
  logic       fab_quiet;

  logic [3:0] read_gray;
  logic [3:0] read_binary;
  logic [DEPTH-1:0] read_select;
  logic       read_load;
  logic [3:0] write_gray_mc;
  logic       mc_running;
  logic       mc_request;
  logic       mc_ack;
  logic       fab_request_mc;
  logic       fab_ack_mc;
  logic       mc_clear;
  logic       mc_quiet;

  // Flush handshake levels
  // These synchronizers have no reset, so that a side in reset still sees the far side's request
  // and can clear its own pointer before its reset ends.
  sync_2ff #(
    .WIDTH(2)
  ) u_sync_fab_flush (
    .clk  (clk_mc),
    .rst_n(1'b1),
    .d    ({fab_request, fab_ack}),
    .q    ({fab_request_mc, fab_ack_mc})
  );

  sync_2ff #(
    .WIDTH(2)
  ) u_sync_mc_flush (
    .clk  (clk_fab),
    .rst_n(1'b1),
    .d    ({mc_request, mc_ack}),
    .q    ({mc_request_fab, mc_ack_fab})
  );

  // Pointer synchronizers
  sync_2ff #(
    .WIDTH(4)
  ) u_sync_write_gray (
    .clk  (clk_mc),
    .rst_n(rst_mc_n),
    .d    (write_gray),
    .q    (write_gray_mc)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_sync_read_gray (
    .clk  (clk_fab),
    .rst_n(rst_fab_n),
    .d    (read_gray),
    .q    (read_gray_fab)
  );

  // Write side handshake
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n)
      fab_request <= 1'b1;
    else if (mc_ack_fab)
      fab_request <= 1'b0;
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n)
      fab_ack <= 1'b0;
    else
      fab_ack <= mc_request_fab;
  end

  assign fab_clear = mc_request_fab | mc_ack_fab;
  assign fab_quiet = ~(fab_request | fab_ack | mc_request_fab | mc_ack_fab);

  // Write pointer
  // Neither pointer has a reset. Each is cleared on its own clock once the far side has stopped,
  // so a reset never moves a pointer that the far side may be sampling.
  assign write_binary = to_binary(write_gray);
  assign write_index = write_binary[2:0];

  always_comb begin
    write_gray_next = write_gray;
    if (fab_clear)
      write_gray_next = '0;
    else if (write_valid & write_ready)
      write_gray_next = to_gray(write_binary + 4'd1);
  end

  always_ff @(posedge clk_fab) begin
    write_gray <= write_gray_next;
  end

  // Port ready
  assign write_full_next = write_gray_next == {~read_gray_fab[3:2], read_gray_fab[1:0]};
  assign write_ready_next = fab_quiet & ~write_full_next;

  // The port closes at once on a reset of either side. The clk_mc reset reaches it through a
  // synchronizer of its own on clk_fab, as the handshake would only close it a few edges later.
  always_ff @(posedge clk_fab or negedge rst_port_n) begin
    if (!rst_port_n)
      write_ready <= 1'b0;
    else
      write_ready <= write_ready_next;
  end

  // The entry enable uses a copy of write_ready without the asynchronous reset. A reset that
  // asserts at a write edge can then stop the pointer step but never the entry write, so the
  // pointer never moves over an entry that was not written.
  always_ff @(posedge clk_fab) begin
    write_open <= write_ready_next;
  end

  // Storage
  assign incoming.critical = write_data[39];
  assign incoming.id = write_data[38:35];
  assign incoming.write = write_data[34];
  assign incoming.address = write_data[28:2];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk_fab) begin
      if (write_valid & write_open & (write_index == 3'(entry)))
        storage[entry] <= incoming;
    end
  end

  // Read side handshake
  // The acknowledge of a clk_fab reset stays up while requests of this requestor wait in the
  // banks, so that a restarted requestor cannot reuse an ID that is still in flight.
  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      mc_request <= 1'b1;
    else if (fab_ack_mc)
      mc_request <= 1'b0;
  end

  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      mc_ack <= 1'b0;
    else
      mc_ack <= fab_request_mc | (mc_ack & ~requestor_drained);
  end

  assign mc_clear = fab_request_mc | fab_ack_mc;
  assign mc_quiet = ~(mc_request | mc_ack | fab_request_mc | fab_ack_mc);

  always_ff @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n)
      mc_running <= 1'b0;
    else
      mc_running <= mc_quiet;
  end

  // Read pointer
  // The clear sits inside the load enable, so that the pointer and its one-hot copy get a clock
  // gate that stays closed while the FIFO is empty. A clear outside the enable would keep them
  // clocked in every cycle.
  assign read_binary = to_binary(read_gray);
  assign read_load = mc_clear | read_pop;

  always_ff @(posedge clk_mc) begin
    if (read_load) begin
      if (mc_clear)
        read_gray <= '0;
      else
        read_gray <= to_gray(read_binary + 4'd1);
    end
  end

  // One-hot copy of the read index, so that the head select starts at a flop and leaves the
  // arbiter most of its cycle
  always_ff @(posedge clk_mc) begin
    if (read_load) begin
      if (mc_clear)
        read_select <= DEPTH'(1);
      else
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  assign read_valid = mc_running & (read_gray != write_gray_mc);

  // Head entry
  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      read_word = read_word | (storage[entry] & {WORD_BITS{read_select[entry]}});
  end

endmodule
