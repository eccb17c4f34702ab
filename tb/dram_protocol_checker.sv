// LPDDR2 protocol checker on the DFI command outputs
module dram_protocol_checker
  import sched_model::*;
(
  input logic        clk_mc,
  input logic        rst_mc_n,
  input logic        enable,
  input logic [19:0] dfi_address_p0,
  input logic [19:0] dfi_address_p1,
  input logic [19:0] dfi_address_p2,
  input logic [19:0] dfi_address_p3,
  input logic        dfi_cs_n_p0,
  input logic        dfi_cs_n_p1,
  input logic        dfi_cs_n_p2,
  input logic        dfi_cs_n_p3,
  input logic        dfi_cke_p0,
  input logic        dfi_cke_p1,
  input logic        dfi_cke_p2,
  input logic        dfi_cke_p3,
  input logic        dfi_init_complete
);

  lpddr2_device device;
  longint       edges = 0;
  longint       cycle = 0;
  realtime      edge_time = 0.0;
  int           edges_since_release = 0;
  bit           reset_at_launch = 1;
  bit           init_low_before[2] = '{1, 1};

  initial device = new();

  // The device is not reset, so only the controller forgets its rows. A
  // command already chosen may still leave at the first edge after rst_mc_n
  // asserts, so that edge still counts as before the reset.
  realtime reset_edge = -1.0;
  bit      reset_unseen = 0;

  always @(negedge rst_mc_n) begin
    reset_unseen = 1;
    reset_edge = -1.0;
  end

  always @(posedge clk_mc)
    edge_time = $realtime;

  // Registered outputs move only at a clk_mc edge, also when rst_mc_n asserts
  always @(dfi_address_p0 or dfi_address_p1 or dfi_address_p2 or dfi_address_p3 or
           dfi_cs_n_p0 or dfi_cs_n_p1 or dfi_cs_n_p2 or dfi_cs_n_p3)
    if (enable && $realtime != edge_time)
      fail($sformatf("DFI command outputs changed %0.3f ns after a clk_mc edge", $realtime - edge_time));

  realtime launch_time = 0.0;

  always @(posedge clk_mc) begin
    logic [19:0]   address[4];
    logic          select_n[4];
    logic          cke[4];
    int            commands;
    dram_command_t command;
    string         problems;
    realtime       launched;

    launched = launch_time;
    launch_time = $realtime;
    if (reset_unseen && reset_edge < 0.0)
      reset_edge = $realtime;
    edges++;
    cycle = edges - 1;
    address = '{dfi_address_p0, dfi_address_p1, dfi_address_p2, dfi_address_p3};
    select_n = '{dfi_cs_n_p0, dfi_cs_n_p1, dfi_cs_n_p2, dfi_cs_n_p3};
    cke = '{dfi_cke_p0, dfi_cke_p1, dfi_cke_p2, dfi_cke_p3};

    if (enable) begin
      if (cke[1] !== cke[0] || cke[2] !== cke[0] || cke[3] !== cke[0] || $isunknown(cke[0]))
        fail($sformatf("cycle %0d: dfi_cke differs between phases (%b%b%b%b)", cycle, cke[3], cke[2], cke[1], cke[0]));

      commands = 0;
      for (int phase = 0; phase < 4; phase++) begin
        if (select_n[phase] === 1'b1) begin
          if (address[phase] !== '0)
            fail($sformatf("cycle %0d phase %0d: address 0x%05h without a command", cycle, phase, address[phase]));
        end else if (select_n[phase] === 1'b0) begin
          commands++;
          command = decode_command(address[phase]);
          if (reset_at_launch)
            fail($sformatf("cycle %0d phase %0d: %s while clk_mc is in reset", cycle, phase, command_text(command)));
          if (cke[phase] !== 1'b1)
            fail($sformatf("cycle %0d phase %0d: %s while CKE is 0", cycle, phase, command_text(command)));
          // The input is registered at the pin, so a command may still
          // leave in the cycle in which it falls and in the next one.
          if (dfi_init_complete !== 1'b1 && init_low_before[0] && init_low_before[1])
            fail($sformatf("cycle %0d phase %0d: %s in the third cycle or later of dfi_init_complete low", cycle, phase,
                           command_text(command)));
          problems = device.accept(command, 4 * cycle + phase);
          if (problems != "")
            fail($sformatf("cycle %0d phase %0d: %s (CA 0x%05h): %s", cycle, phase, command_text(command), address[phase], problems));
        end else begin
          fail($sformatf("cycle %0d phase %0d: dfi_cs_n is unknown", cycle, phase));
        end
      end
      if (commands > 1)
        fail($sformatf("cycle %0d: %0d commands in one cycle", cycle, commands));
    end
    if (reset_unseen && launched >= reset_edge) begin
      reset_unseen = 0;
      device.controller_reset();
    end
    init_low_before[1] = init_low_before[0];
    init_low_before[0] = dfi_init_complete !== 1'b1;

    // Reset as the block sees it at this edge, which launches the next sample
    if (!rst_mc_n)
      edges_since_release = 0;
    else if (edges_since_release < 3)
      edges_since_release++;
    reset_at_launch = (!rst_mc_n || edges_since_release <= 2) && $realtime != reset_edge;
  end

endmodule
