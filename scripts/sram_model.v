// Behavioural model of the backlog SRAM for the project's own netlist checks
// Port 0 registers its inputs at the rising edge and reads or writes after the falling edge,
// as the macro does. Port 1 is unused in the design and only returns unknown data.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] memory [0:255];
  reg        select;
  reg        write;
  reg [3:0]  mask;
  reg [7:0]  address;
  reg [31:0] data;
  integer    lane;

  assign dout1 = 32'bx;

  always @(posedge clk0) begin
    select <= !csb0;
    write <= !web0;
    mask <= wmask0;
    address <= addr0;
    data <= din0;
  end

  always @(negedge clk0) begin
    if (select && write) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (mask[lane])
          memory[address][8 * lane +: 8] <= data[8 * lane +: 8];
    end
    if (select && !write)
      dout0 <= memory[address];
  end

endmodule
