// One stage of the register ring, serving the registers of one 16-address block
module ring_node #(
  parameter logic [7:0]  BLOCK = 8'h00,
  parameter logic [15:0] USED = 16'h0000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [11:0] in_addr,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic [11:0] out_addr,
  output logic [15:0] out_data,
  output logic        register_write,
  output logic [3:0]  register_offset,
  input  logic [15:0] register_value
);

  logic in_block;
  logic read_hit;

  // Address decode
  assign in_block = in_valid & (in_addr[11:4] == BLOCK);
  assign register_offset = in_addr[3:0];
  assign register_write = in_block & in_write;
  assign read_hit = in_block & ~in_write & USED[in_addr[3:0]];

  // Access stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_addr <= '0;
      out_data <= '0;
    end else if (in_valid) begin
      out_write <= in_write;
      out_addr <= in_addr;
      out_data <= read_hit ? register_value : in_data;
    end
  end

endmodule
