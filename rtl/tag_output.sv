// Tag of every column command, aligned with the DFI outputs, and the write credit input register
module tag_output
  import sweetgum_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        outputs_enabled,
  input  issue_t      issue,
  input  logic        dp_wr_ready,
  output logic        dp_tag_valid,
  output logic [15:0] dp_tag,
  output logic        write_credit
);

  logic        column_command;
  logic [15:0] tag_next;

  // Tag
  // The tag takes its reset through the DFI stage's output enable, so that a tag and its
  // command always leave in the same cycle.
  assign column_command = outputs_enabled & issue.valid & issue.from_bank
                        & ((issue.kind == CMD_RD) | (issue.kind == CMD_WR));

  always_ff @(posedge clk) begin
    dp_tag_valid <= column_command;
  end

  assign tag_next = {issue.phase, issue.kind == CMD_WR, issue.bank, issue.requestor, issue.id, issue.column[2:0]};

  always_ff @(posedge clk) begin
    if (column_command | ~outputs_enabled)
      dp_tag <= column_command ? tag_next : 16'd0;
  end

  // Write credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_credit <= 1'b0;
    else
      write_credit <= dp_wr_ready;
  end

endmodule
