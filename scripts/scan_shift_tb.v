// Shift check of the eight scan chains of a netlist
`timescale 1ns/1ps
module scan_shift_tb;

  reg scan_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [7:0] ready;
  wire [3:0] cs_n;
  wire [3:0] cke;
  wire [79:0] address;
  wire init_start;
  wire tag_valid;
  wire [15:0] tag;
  wire ring_out_valid;
  wire ring_out_write;
  wire [11:0] ring_out_addr;
  wire [15:0] ring_out_data;

  always #20.0 scan_clk = ~scan_clk;

  // Shift mode: every root takes scan_clk, resets are held inactive at the pins
  sweetgum_sched dut (
    .clk_mc(1'b0), .rst_mc_n(1'b1), .clk_fab(1'b0), .rst_fab_n(1'b1),
    .clk_ring(1'b0), .rst_ring_n(1'b1),
    .req0_valid(1'b0), .req0_ready(ready[0]), .req0_data(40'd0),
    .req1_valid(1'b0), .req1_ready(ready[1]), .req1_data(40'd0),
    .req2_valid(1'b0), .req2_ready(ready[2]), .req2_data(40'd0),
    .req3_valid(1'b0), .req3_ready(ready[3]), .req3_data(40'd0),
    .req4_valid(1'b0), .req4_ready(ready[4]), .req4_data(40'd0),
    .req5_valid(1'b0), .req5_ready(ready[5]), .req5_data(40'd0),
    .req6_valid(1'b0), .req6_ready(ready[6]), .req6_data(40'd0),
    .req7_valid(1'b0), .req7_ready(ready[7]), .req7_data(40'd0),
    .dfi_address_p0(address[19:0]), .dfi_address_p1(address[39:20]),
    .dfi_address_p2(address[59:40]), .dfi_address_p3(address[79:60]),
    .dfi_cs_n_p0(cs_n[0]), .dfi_cs_n_p1(cs_n[1]), .dfi_cs_n_p2(cs_n[2]), .dfi_cs_n_p3(cs_n[3]),
    .dfi_cke_p0(cke[0]), .dfi_cke_p1(cke[1]), .dfi_cke_p2(cke[2]), .dfi_cke_p3(cke[3]),
    .dfi_init_start(init_start), .dfi_init_complete(1'b0),
    .dp_tag_valid(tag_valid), .dp_tag(tag), .dp_wr_ready(1'b0),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr(12'd0), .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Pattern and expected output
  integer length [0:7];
  integer longest;
  integer cycle;
  integer chain;
  integer mismatches [0:7];
  integer compared [0:7];
  integer failed;
  integer value;
  reg [7:0] sent [0:8191];

  initial begin
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // A pseudo-random pattern twice the longest chain, then the comparison of what comes out
    for (cycle = 0; cycle < 2 * longest + 16; cycle = cycle + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + longest + 16) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== sent[cycle - length[chain]][chain])
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
      sent[cycle] = $random;
      scan_in = sent[cycle];
    end

    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN_SHIFT FAIL");
    else
      $display("SCAN_SHIFT PASS: every bit came out of every chain after its length");
    $finish;
  end

endmodule
