// Backlog memory: one sky130 SRAM macro used through port 0 only
module sram_256x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 is deselected and its inputs tied, since only port 0 faces the logic.
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0  (clk),
    .csb0  (~select),
    .web0  (~write),
    .wmask0(4'hf),
    .addr0 (address),
    .din0  (write_data),
    .dout0 (read_data),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 ()
  );

endmodule
