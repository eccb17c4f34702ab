// Scheduling window of one bank: the oldest waiting requests in flops, the bank's open row
// and the age order. The outputs show the window as it stands after this cycle's decision
// from the issue register, so the picker never sees a request that has just been sent or a
// row-hit bit that a granted ACT or PRE has just changed.
module bank_window
  import sweetgum_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        write,
  input  header_t                     write_header,
  input  logic                        offer,
  input  logic [ROW_BITS-1:0]         offer_row,
  input  logic [ROW_BITS-1:0]         grant_row,
  input  logic                        grant_act,
  input  logic                        grant_column,
  input  logic                        close_row,
  input  logic [DEPTH-1:0]            grant_slot,
  output logic [4:0]                  count,
  output logic                        occupied_next,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0]            hit,
  output logic [DEPTH-1:0]            act_reserved,
  output header_t [DEPTH-1:0]         header,
  output logic [DEPTH-1:0][DEPTH-1:0] older_than,
  output logic                        open
);

  logic [DEPTH-1:0]    valid_q;
  logic [DEPTH-1:0]    hit_q;
  logic [DEPTH-1:0]    reserved_q;
  logic [DEPTH-1:0]    act_match_q;
  header_t [DEPTH-1:0] header_q;
  logic [4:0]          count_q;
  logic [4:0]          count_next;
  logic                open_q;
  logic [ROW_BITS-1:0] open_row_q;

  logic [DEPTH-1:0] write_slot;
  logic             match_open;
  logic             match_grant;
  logic             match_offer;
  logic             write_hit;

  // Lowest free slot
  always_comb begin
    logic free_below;
    free_below = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      write_slot[i] = write & !valid_q[i] & !free_below;
      free_below = free_below | !valid_q[i];
    end
  end

  // Row-hit bit of a new entry
  // The new row is compared with both rows the bank may have open next, so that only a
  // select follows the grant. Refill data arrives late in the cycle from the SRAM.
  assign match_open = write_header.row == open_row_q;
  assign match_grant = write_header.row == grant_row;
  assign match_offer = write_header.row == offer_row;
  assign write_hit = grant_act ? match_grant : (open_q & !close_row & match_open);

  // State after this cycle's grant
  assign open = grant_act | (open_q & !close_row);
  assign valid = valid_q & ~({DEPTH{grant_column}} & grant_slot);
  assign hit = grant_act ? act_match_q : (hit_q & ~{DEPTH{close_row}});
  assign act_reserved = reserved_q & ~({DEPTH{grant_act}} & grant_slot);
  assign header = header_q;

  // Occupancy
  assign count_next = count_q + 5'(write) - 5'(grant_column);
  assign occupied_next = count_next != 5'd0;
  assign count = count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= 5'd0;
      open_q <= 1'b0;
    end else begin
      valid_q <= valid | write_slot;
      count_q <= count_next;
      open_q <= open;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_act) begin
      open_row_q <= grant_row;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    hit_q <= (hit & ~write_slot) | ({DEPTH{write_hit}} & write_slot);
    reserved_q <= act_reserved | write_slot;
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        header_q[i] <= write_header;
      end
    end
  end

  // Row-hit bits for the offered candidate's row
  // They are computed while a candidate is offered and swapped in if its ACT is granted,
  // which keeps the row compare out of the pick that follows the grant.
  always_ff @(posedge clk) begin
    if (offer) begin
      for (int i = 0; i < DEPTH; i++) begin
        act_match_q[i] <= write_slot[i] ? match_offer : (header_q[i].row == offer_row);
      end
    end
  end

  // Age order
  // One flop per pair of slots holds whether the lower slot came first. A new entry is
  // younger than every entry present. Row i marks the entries older than entry i.
  for (genvar i = 0; i < DEPTH; i++) begin : age_row
    assign older_than[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : age_column
      logic lower_first_q;

      always_ff @(posedge clk) begin
        if (write_slot[i] | write_slot[j]) begin
          lower_first_q <= write_slot[j];
        end
      end

      assign older_than[j][i] = lower_first_q;
      assign older_than[i][j] = !lower_first_q;
    end
  end

endmodule
