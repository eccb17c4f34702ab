// LPDDR2 CA encoding of the issue register into the four DFI phases, and the PHY status
module dfi_command
  import sweetgum_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  issue_t           issue,
  input  logic             cke,
  input  logic             dfi_init_complete,
  output logic [3:0][19:0] dfi_address,
  output logic [3:0]       dfi_cs_n,
  output logic             dfi_cke,
  output logic             dfi_init_start,
  output logic             init_complete,
  output logic             outputs_enabled
);

  logic [9:0]  rising;
  logic [9:0]  falling;
  logic [19:0] command_word;
  logic [3:0]  phase_select;
  logic [2:0]  bank;
  logic [13:0] row;
  logic [9:0]  column;
  logic [7:0]  mode_address;
  logic [7:0]  mode_data;

  // Output enable
  // The reset reaches the DFI and tag registers through this register only, and those have
  // no asynchronous reset. Their inputs then change only at clock edges, so a reset that asserts
  // in the middle of a cycle cannot leave half a command on the CA bus.
  always_ff @(posedge clk) begin
    outputs_enabled <= rst_n;
  end

  // CA bits
  assign bank = issue.bank;
  assign row = issue.row;
  assign column = issue.column;
  assign mode_address = issue.mrw[7:0];
  assign mode_data = issue.mrw[15:8];

  always_comb begin
    rising = 10'd0;
    falling = 10'd0;
    case (issue.kind)
      CMD_MRW: begin
        rising = {mode_address[5:0], 4'b0000};
        falling = {mode_data, mode_address[7:6]};
      end
      CMD_REFAB: begin
        rising = 10'b00_0000_1100;
      end
      CMD_ACT: begin
        rising = {bank, row[12:8], 2'b10};
        falling = {1'b0, row[13], row[7:0]};
      end
      CMD_WR: begin
        rising = {bank, column[2:1], 5'b00001};
        falling = {2'b00, column[9:3], 1'b0};
      end
      CMD_RD: begin
        rising = {bank, column[2:1], 5'b00101};
        falling = {2'b00, column[9:3], 1'b0};
      end
      CMD_PRE: begin
        rising = {bank, 7'b000_1011};
      end
      CMD_PREAB: begin
        rising = 10'b00_0001_1011;
      end
      default: begin
        rising = 10'd0;
      end
    endcase
  end

  assign command_word = {falling, rising};

  // Phase registers
  // An address register loads only for a command in its phase and in the cycle after one, to
  // return to zero, so the stage is clock-gated while no command passes.
  for (genvar phase = 0; phase < 4; phase++) begin : lane
    assign phase_select[phase] = outputs_enabled & issue.valid & (issue.phase == 2'(phase));

    always_ff @(posedge clk) begin
      dfi_cs_n[phase] <= ~phase_select[phase];
    end

    always_ff @(posedge clk) begin
      if (phase_select[phase] | ~dfi_cs_n[phase] | ~outputs_enabled)
        dfi_address[phase] <= phase_select[phase] ? command_word : 20'd0;
    end
  end

  // One register drives CKE in all four phases, so the phases always agree. It takes the
  // configuration bit through a register of its own, because that bit clears at once when the
  // reset asserts, while a command chosen before the reset can still go out at the next edge
  // and must go out with CKE high.
  logic cke_held;

  always_ff @(posedge clk) begin
    cke_held <= cke;
  end

  always_ff @(posedge clk) begin
    dfi_cke <= outputs_enabled & cke_held;
  end

  // PHY status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      init_complete <= 1'b0;
    else
      init_complete <= dfi_init_complete;
  end

  // dfi_init_start is a DFI output like the others, so it takes the reset at an edge too
  always_ff @(posedge clk) begin
    if (!outputs_enabled)
      dfi_init_start <= 1'b1;
    else if (init_complete)
      dfi_init_start <= 1'b0;
  end

endmodule
