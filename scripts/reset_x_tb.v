// Four-state check that no control output is unknown after the resets
`timescale 1ns/1ps
module reset_x_tb;

  reg clk_mc = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_mc_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_ring_n = 1'b0;

  always #6.6665 clk_mc = ~clk_mc;
  always #8.0 clk_fab = ~clk_fab;
  always #25.0 clk_ring = ~clk_ring;
  always #20.0 scan_clk = ~scan_clk;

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
  wire [7:0] scan_out;

  // Inputs idle at zero, as a chip holds them in reset
  sweetgum_sched dut (
    .clk_mc(clk_mc), .rst_mc_n(rst_mc_n), .clk_fab(clk_fab), .rst_fab_n(rst_fab_n),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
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
    .scan_clk(scan_clk), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // scan_out carries the last flop of each chain, which may hold data without a reset
  wire [27:0] control = {ready, cs_n, cke, init_start, tag_valid, ring_out_valid, ring_out_write};
  integer checked = 0;
  integer unknown = 0;

  // Resets at their minimum lengths, all together
  initial begin
    #150.0;
    rst_fab_n = 1'b1;
    rst_mc_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    repeat (40) begin
      @(negedge clk_mc);
      checked = checked + 1;
      if (^control === 1'bx || ^address === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown at %0t ns: control %b address %h", $time, control, address);
      end
    end
    if (checked == 40 && unknown == 0)
      $display("RESET_X PASS: %0d cycles, no control output unknown", checked);
    else
      $display("RESET_X FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule
