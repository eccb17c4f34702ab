// Reference model of what sweetgum_sched shows at its ports and registers.
//
// The package holds the address decode, the tag of each request, the DFI
// command codes, the LPDDR2 device with its bank states and timing rules, the
// budget account and the register map. Everything here follows the interface
// specification and nothing follows the RTL.
package sched_model;

  timeunit 1ns;
  timeprecision 1ps;

  // Failures
  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string reason);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d failed checks", error_count);
      $finish;
    end
  endfunction

  // Request word and address decode
  function automatic logic [13:0] row_of(logic [39:0] word);
    return word[28:15];
  endfunction

  function automatic logic [2:0] bank_of(logic [39:0] word);
    return word[7:5];
  endfunction

  function automatic logic [9:0] column_of(logic [39:0] word);
    return {word[14:8], word[4:2]};
  endfunction

  function automatic logic [3:0] id_of(logic [39:0] word);
    return word[38:35];
  endfunction

  function automatic logic write_of(logic [39:0] word);
    return word[34];
  endfunction

  function automatic logic critical_of(logic [39:0] word);
    return word[39];
  endfunction

  function automatic string direction(logic write);
    return write ? string'("write") : string'("read");
  endfunction

  // The channel bits and byte lanes are not decoded, so they are filled with
  // whatever the caller passes to show that.
  function automatic logic [39:0] make_request(logic critical, logic [3:0] id, logic write,
                                               logic [2:0] bank, logic [13:0] row, logic [9:0] column,
                                               logic [4:0] channel = '0, logic [1:0] lanes = '0);
    return {critical, id, write, channel, row, column[9:3], bank, column[2:0], lanes};
  endfunction

  function automatic logic [15:0] expected_tag(logic [39:0] word, int requestor, int phase);
    return {phase[1:0], write_of(word), bank_of(word), requestor[2:0], id_of(word), column_of(word)[2:0]};
  endfunction

  // DFI command codes
  typedef enum logic [3:0] {
    CMD_NONE, CMD_MRW, CMD_REFAB, CMD_ACT, CMD_WR, CMD_RD, CMD_PRE, CMD_PREAB, CMD_BAD
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    logic [2:0]    bank;
    logic [13:0]   row;
    logic [9:0]    column;
    logic [7:0]    ma;
    logic [7:0]    op;
  } dram_command_t;

  function automatic string kind_name(command_kind_t kind);
    case (kind)
      CMD_MRW:   return "MRW";
      CMD_REFAB: return "REFab";
      CMD_ACT:   return "ACT";
      CMD_WR:    return "WR";
      CMD_RD:    return "RD";
      CMD_PRE:   return "PRE";
      CMD_PREAB: return "PREab";
      CMD_NONE:  return "none";
      default:   return "unknown code";
    endcase
  endfunction

  function automatic string command_text(dram_command_t command);
    case (command.kind)
      CMD_ACT:          return $sformatf("ACT bank %0d row 0x%0h", command.bank, command.row);
      CMD_RD, CMD_WR:   return $sformatf("%s bank %0d column 0x%0h", kind_name(command.kind), command.bank, command.column);
      CMD_PRE:          return $sformatf("PRE bank %0d", command.bank);
      CMD_MRW:          return $sformatf("MRW MA %0d OP 0x%02h", command.ma, command.op);
      default:          return kind_name(command.kind);
    endcase
  endfunction

  // Bit i of each half is CAi, rising edge in [9:0] and falling edge in [19:10]
  function automatic logic [19:0] encode_command(dram_command_t command);
    logic [9:0] rise;
    logic [9:0] fall;
    rise = '0;
    fall = '0;
    case (command.kind)
      CMD_MRW: begin
        rise = {command.ma[5:0], 4'b0000};
        fall = {command.op, command.ma[7:6]};
      end
      CMD_REFAB: rise = 10'b00_0000_1100;
      CMD_ACT: begin
        rise = {command.bank, command.row[12:8], 2'b10};
        fall = {1'b0, command.row[13], command.row[7:0]};
      end
      CMD_WR, CMD_RD: begin
        rise = {command.bank, command.column[2:1], 2'b00, command.kind == CMD_RD, 2'b01};
        fall = {2'b00, command.column[9:3], 1'b0};
      end
      CMD_PRE:   rise = {command.bank, 7'b000_1011};
      CMD_PREAB: rise = 10'b000_001_1011;
      default: ;
    endcase
    return {fall, rise};
  endfunction

  // A code is accepted only when it encodes back to exactly the same bits, so
  // every reserved bit must be low.
  function automatic dram_command_t decode_command(logic [19:0] address);
    dram_command_t command;
    logic [9:0] rise;
    logic [9:0] fall;
    rise = address[9:0];
    fall = address[19:10];
    command = '0;
    command.kind = CMD_BAD;
    case (rise[1:0])
      2'b00: begin
        if (rise[3:2] == 2'b00) begin
          command.kind = CMD_MRW;
          command.ma = {fall[1:0], rise[9:4]};
          command.op = fall[9:2];
        end else if (rise[3:2] == 2'b11) begin
          command.kind = CMD_REFAB;
        end
      end
      2'b10: begin
        command.kind = CMD_ACT;
        command.bank = rise[9:7];
        command.row = {fall[8], rise[6:2], fall[7:0]};
      end
      2'b01: begin
        command.kind = rise[2] ? CMD_RD : CMD_WR;
        command.bank = rise[9:7];
        command.column = {fall[7:1], rise[6:5], 1'b0};
      end
      2'b11: begin
        if (rise[3:2] == 2'b10)
          command.kind = rise[4] ? CMD_PREAB : CMD_PRE;
        if (command.kind == CMD_PRE)
          command.bank = rise[9:7];
      end
    endcase
    if (command.kind != CMD_BAD && encode_command(command) != address)
      command.kind = CMD_BAD;
    return command;
  endfunction

  // Timing rules in memory clocks
  localparam int T_RCD = 6;
  localparam int T_RAS = 13;
  localparam int T_RC = 19;
  localparam int T_RRD = 3;
  localparam int T_FAW = 15;
  localparam int T_RP_BANK = 6;
  localparam int T_RP_ALL = 7;
  localparam int T_RD_PRE = 5;
  localparam int T_WR_PRE = 12;
  localparam int T_CCD = 4;
  localparam int T_WR_RD = 10;
  localparam int T_RD_WR = 10;
  localparam int T_RFC = 39;
  localparam int T_MRW = 5;

  localparam int MA_RESET = 63;

  // LPDDR2 device as seen on the DFI outputs
  class lpddr2_device;
    localparam longint NEVER = -1000;

    bit         open[8];
    logic [13:0] row[8];
    longint     last_act[8];
    longint     last_pre[8];
    longint     last_rd[8];
    longint     last_wr[8];
    longint     last_act_any;
    longint     last_column;
    longint     last_rd_any;
    longint     last_wr_any;
    longint     last_preab;
    longint     last_refab;
    longint     last_mrw;
    longint     act_history[$];
    bit         reset_pending;
    int unsigned count[command_kind_t];

    function new();
      for (int bank = 0; bank < 8; bank++) begin
        open[bank] = 0;
        row[bank] = '0;
        last_act[bank] = NEVER;
        last_pre[bank] = NEVER;
        last_rd[bank] = NEVER;
        last_wr[bank] = NEVER;
      end
      last_act_any = NEVER;
      last_column = NEVER;
      last_rd_any = NEVER;
      last_wr_any = NEVER;
      last_preab = NEVER;
      last_refab = NEVER;
      last_mrw = NEVER;
      reset_pending = 1;
    endfunction

    // The device keeps its state through a controller reset, but the
    // controller no longer knows it.
    function void controller_reset();
      reset_pending = 1;
    endfunction

    function bit any_open();
      foreach (open[bank])
        if (open[bank])
          return 1;
      return 0;
    endfunction

    local function void limit(ref longint earliest, ref string rule, input longint from, input int gap, input string name);
      if (from + gap > earliest) begin
        earliest = from + gap;
        rule = name;
      end
    endfunction

    // Earliest memory clock at which the command meets every rule
    function longint earliest(dram_command_t command, output string rule);
      longint result;
      int bank;
      result = NEVER;
      rule = "none";
      bank = command.bank;
      limit(result, rule, last_refab, T_RFC, "REFab to any command (tRFCab)");
      limit(result, rule, last_mrw, T_MRW, "MRW to any command (tMRW)");
      case (command.kind)
        CMD_ACT: begin
          limit(result, rule, last_act[bank], T_RC, "ACT to ACT, same bank (tRAS + tRP)");
          limit(result, rule, last_pre[bank], T_RP_BANK, "PRE to ACT (tRPpb)");
          limit(result, rule, last_preab, T_RP_ALL, "PREab to ACT (tRPab)");
          limit(result, rule, last_act_any, T_RRD, "ACT to ACT, any bank (tRRD)");
          if (act_history.size() >= 4)
            limit(result, rule, act_history[act_history.size() - 4], T_FAW, "four ACT in 15 (tFAW)");
        end
        CMD_RD, CMD_WR: begin
          limit(result, rule, last_act[bank], T_RCD, "ACT to RD or WR (tRCD)");
          limit(result, rule, last_column, T_CCD, "RD or WR to RD or WR (tCCD)");
          if (command.kind == CMD_RD)
            limit(result, rule, last_wr_any, T_WR_RD, "WR to RD (tWTR)");
          else
            limit(result, rule, last_rd_any, T_RD_WR, "RD to WR");
        end
        CMD_PRE: begin
          limit(result, rule, last_act[bank], T_RAS, "ACT to PRE (tRAS)");
          limit(result, rule, last_rd[bank], T_RD_PRE, "RD to PRE");
          limit(result, rule, last_wr[bank], T_WR_PRE, "WR to PRE");
        end
        CMD_PREAB: begin
          for (int each = 0; each < 8; each++) begin
            limit(result, rule, last_act[each], T_RAS, $sformatf("ACT to PREab, bank %0d (tRAS)", each));
            limit(result, rule, last_rd[each], T_RD_PRE, $sformatf("RD to PREab, bank %0d", each));
            limit(result, rule, last_wr[each], T_WR_PRE, $sformatf("WR to PREab, bank %0d", each));
          end
        end
        CMD_REFAB, CMD_MRW: begin
          limit(result, rule, last_preab, T_RP_ALL, "PREab to REFab or MRW (tRPab)");
          for (int each = 0; each < 8; each++)
            limit(result, rule, last_pre[each], T_RP_BANK, $sformatf("PRE of bank %0d to REFab or MRW (tRPpb)", each));
        end
        default: ;
      endcase
      return result;
    endfunction

    // Checks one command at memory clock `clock` and records it. Returns the
    // failures found, or an empty string.
    function string accept(dram_command_t command, longint clock);
      string problems;
      string rule;
      longint first_allowed;
      longint cycle_start;
      longint expected;
      int bank;
      problems = "";
      bank = command.bank;

      // Command code
      if (command.kind == CMD_BAD)
        return "a CA code that is not in the command table";
      count[command.kind]++;

      // First command after a controller reset
      if (reset_pending) begin
        if (command.kind == CMD_PREAB || (command.kind == CMD_MRW && command.ma == MA_RESET))
          reset_pending = 0;
        else
          problems = {problems, $sformatf("%s is the first command after a clk_mc reset, where PREab or the RESET MRW must come first; ", kind_name(command.kind))};
      end

      // Timing and phase
      first_allowed = earliest(command, rule);
      cycle_start = clock - clock % 4;
      expected = first_allowed > cycle_start ? first_allowed : cycle_start;
      if (clock < first_allowed)
        problems = {problems, $sformatf("breaks %s: at clock %0d, allowed from %0d; ", rule, clock, first_allowed)};
      else if (clock != expected)
        problems = {problems, $sformatf("sent in phase %0d where timing allowed phase %0d (%s); ", clock % 4, expected % 4, rule)};

      // Bank states
      case (command.kind)
        CMD_ACT: begin
          if (open[bank])
            problems = {problems, $sformatf("bank %0d already has row 0x%0h open; ", bank, row[bank])};
          open[bank] = 1;
          row[bank] = command.row;
          last_act[bank] = clock;
          last_act_any = clock;
          act_history.push_back(clock);
          if (act_history.size() > 4)
            void'(act_history.pop_front());
        end
        CMD_RD, CMD_WR: begin
          if (!open[bank])
            problems = {problems, $sformatf("bank %0d is precharged; ", bank)};
          last_column = clock;
          if (command.kind == CMD_RD) begin
            last_rd[bank] = clock;
            last_rd_any = clock;
          end else begin
            last_wr[bank] = clock;
            last_wr_any = clock;
          end
        end
        CMD_PRE: begin
          if (!open[bank])
            problems = {problems, $sformatf("bank %0d is already precharged; ", bank)};
          open[bank] = 0;
          last_pre[bank] = clock;
        end
        CMD_PREAB: begin
          foreach (open[each]) begin
            open[each] = 0;
            last_pre[each] = clock;
          end
          last_preab = clock;
        end
        CMD_REFAB: begin
          if (any_open())
            problems = {problems, "a bank is open; "};
          last_refab = clock;
        end
        // LPDDR2 takes an MRW, RESET included, only with every bank idle. A
        // RESET still closes every bank, so one fault is reported once.
        CMD_MRW: begin
          if (any_open())
            problems = {problems, "a bank is open; "};
          if (command.ma == MA_RESET)
            foreach (open[each])
              open[each] = 0;
          last_mrw = clock;
        end
        default: ;
      endcase
      return problems;
    endfunction
  endclass

  // Write credit patterns of the data path model
  typedef enum int {CREDIT_FLOOD, CREDIT_EXACT, CREDIT_TRICKLE, CREDIT_WITHHOLD, CREDIT_RANDOM} credit_mode_t;

  // Whether staged writes take effect: an apply in flight leaves this
  // unknown until STATUS shows APPLY_BUSY low.
  typedef enum int {APPLY_IDLE, APPLY_BUSY, APPLY_UNKNOWN} apply_state_t;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_APPLY = 12'h001;
  localparam logic [11:0] REG_PERIOD = 12'h002;
  localparam logic [11:0] REG_COST_ACT = 12'h003;
  localparam logic [11:0] REG_COST_HIT = 12'h004;
  localparam logic [11:0] REG_STREAK_LIMIT = 12'h005;
  localparam logic [11:0] REG_REFRESH_INTERVAL = 12'h006;
  localparam logic [11:0] REG_REFILL = 12'h010;
  localparam logic [11:0] REG_RANK = 12'h020;
  localparam logic [11:0] REG_MANUAL_CMD = 12'h030;
  localparam logic [11:0] REG_MANUAL_MRW = 12'h031;

  localparam int CONTROL_SCHED_ENABLE = 0;
  localparam int CONTROL_REFRESH_ENABLE = 1;
  localparam int CONTROL_CKE = 2;

  localparam int STATUS_APPLY_BUSY = 0;
  localparam int STATUS_MC_RESET = 1;
  localparam int STATUS_INIT_COMPLETE = 2;
  localparam int STATUS_MANUAL_BUSY = 3;

  localparam int MANUAL_NONE = 0;
  localparam int MANUAL_MRW = 1;
  localparam int MANUAL_PREAB = 2;
  localparam int MANUAL_REFAB = 3;

  function automatic bit is_staged(logic [11:0] address);
    return address inside {REG_CONTROL, REG_PERIOD, REG_COST_ACT, REG_COST_HIT, REG_STREAK_LIMIT,
                           REG_REFRESH_INTERVAL, REG_MANUAL_CMD, REG_MANUAL_MRW}
        || (address >= REG_REFILL && address < REG_REFILL + 8)
        || (address >= REG_RANK && address < REG_RANK + 8);
  endfunction

  function automatic logic [15:0] register_mask(logic [11:0] address);
    if (address == REG_CONTROL) return 16'h0007;
    if (address == REG_APPLY) return 16'h000f;
    if (address == REG_COST_ACT || address == REG_COST_HIT) return 16'h00ff;
    if (address == REG_STREAK_LIMIT) return 16'h000f;
    if (address >= REG_RANK && address < REG_RANK + 8) return 16'h0007;
    if (address == REG_MANUAL_CMD) return 16'h0003;
    if (is_staged(address)) return 16'hffff;
    return 16'h0000;
  endfunction

  // Staged configuration, in register order
  typedef struct packed {
    logic [2:0]        control;
    logic [15:0]       period;
    logic [7:0]        cost_act;
    logic [7:0]        cost_hit;
    logic [3:0]        streak_limit;
    logic [15:0]       refresh_interval;
    logic [7:0][15:0]  refill;
    logic [7:0][2:0]   rank;
    logic [1:0]        manual_cmd;
    logic [15:0]       manual_mrw;
  } config_t;

  function automatic config_t default_config();
    config_t result;
    result.control = 3'b000;
    result.period = 16'd1024;
    result.cost_act = 8'd3;
    result.cost_hit = 8'd1;
    result.streak_limit = 4'd8;
    result.refresh_interval = 16'd292;
    for (int requestor = 0; requestor < 8; requestor++) begin
      result.refill[requestor] = 16'hffff;
      result.rank[requestor] = requestor[2:0];
    end
    result.manual_cmd = 2'd0;
    result.manual_mrw = 16'h0000;
    return result;
  endfunction

  // The usual running configuration: scheduler, refresh and CKE on
  function automatic config_t running_config();
    config_t result;
    result = default_config();
    result.control = 3'b111;
    return result;
  endfunction

  function automatic logic [15:0] config_register(config_t settings, logic [11:0] address);
    if (address == REG_CONTROL) return {13'b0, settings.control};
    if (address == REG_PERIOD) return settings.period;
    if (address == REG_COST_ACT) return {8'b0, settings.cost_act};
    if (address == REG_COST_HIT) return {8'b0, settings.cost_hit};
    if (address == REG_STREAK_LIMIT) return {12'b0, settings.streak_limit};
    if (address == REG_REFRESH_INTERVAL) return settings.refresh_interval;
    if (address >= REG_REFILL && address < REG_REFILL + 8) return settings.refill[address[2:0]];
    if (address >= REG_RANK && address < REG_RANK + 8) return {13'b0, settings.rank[address[2:0]]};
    if (address == REG_MANUAL_CMD) return {14'b0, settings.manual_cmd};
    if (address == REG_MANUAL_MRW) return settings.manual_mrw;
    return 16'h0000;
  endfunction

  function automatic config_t config_with_register(config_t settings, logic [11:0] address, logic [15:0] value);
    config_t result;
    result = settings;
    if (address == REG_CONTROL) result.control = value[2:0];
    if (address == REG_PERIOD) result.period = value;
    if (address == REG_COST_ACT) result.cost_act = value[7:0];
    if (address == REG_COST_HIT) result.cost_hit = value[7:0];
    if (address == REG_STREAK_LIMIT) result.streak_limit = value[3:0];
    if (address == REG_REFRESH_INTERVAL) result.refresh_interval = value;
    if (address >= REG_REFILL && address < REG_REFILL + 8) result.refill[address[2:0]] = value;
    if (address >= REG_RANK && address < REG_RANK + 8) result.rank[address[2:0]] = value[2:0];
    if (address == REG_MANUAL_CMD) result.manual_cmd = value[1:0];
    if (address == REG_MANUAL_MRW) result.manual_mrw = value;
    return result;
  endfunction

  // Every staged address, in the order software writes them
  function automatic void staged_addresses(ref logic [11:0] list[$]);
    list = {REG_CONTROL, REG_PERIOD, REG_COST_ACT, REG_COST_HIT, REG_STREAK_LIMIT, REG_REFRESH_INTERVAL};
    for (int index = 0; index < 8; index++)
      list.push_back(REG_REFILL + index);
    for (int index = 0; index < 8; index++)
      list.push_back(REG_RANK + index);
    list.push_back(REG_MANUAL_CMD);
    list.push_back(REG_MANUAL_MRW);
  endfunction

  // Budget account
  //
  // Charges are kept per DFI cycle. The period's phase cannot be seen, so the
  // check accepts any period start inside the window in which the apply took
  // effect, widened by the output pipeline, that keeps every period of every
  // requestor within its budget. The budget of a period is REFILL, or more
  // where an apply left requests waiting that REFILL or the new costs no
  // longer cover (raise_budget). An ACT must also leave COST_HIT of the
  // budget for a column command.
  class budget_account;
    int      period;
    int      refill[8];
    int      cost_act;
    int      cost_hit;
    int      raised[8];
    longint  raised_until[8];
    longint  first_cycle;
    longint  anchor_low;
    longint  anchor_high;
    int      charges[8][longint];
    bit      activates[8][longint];
    int      total[8];
    bit      active;

    localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

    function new();
      active = 0;
    endfunction

    function void start(config_t settings, longint apply_low, longint apply_high, longint now);
      period = settings.period;
      cost_act = settings.cost_act;
      cost_hit = settings.cost_hit;
      for (int requestor = 0; requestor < 8; requestor++) begin
        refill[requestor] = settings.refill[requestor];
        raised[requestor] = refill[requestor];
        raised_until[requestor] = -1;
        charges[requestor].delete();
        activates[requestor].delete();
        total[requestor] = 0;
      end
      anchor_low = apply_low;
      anchor_high = apply_high + 4;
      first_cycle = now;
      active = 1;
    endfunction

    function void stop();
      active = 0;
    endfunction

    // At the apply's edge the budget of a requestor with requests waiting is
    // the largest of REFILL, its reservation and COST_ACT + COST_HIT. It stays
    // so at every boundary until those requests are served (raise_ends).
    function void raise_budget(int requestor, int reserved);
      int budget;
      budget = refill[requestor];
      if (reserved > budget)
        budget = reserved;
      if (cost_act + cost_hit > budget)
        budget = cost_act + cost_hit;
      raised[requestor] = budget;
      raised_until[requestor] = FOREVER;
    endfunction

    function void raise_ends(int requestor, longint cycle);
      raised_until[requestor] = cycle;
    endfunction

    function int budget_of(int requestor, longint period_start);
      return period_start <= raised_until[requestor] ? raised[requestor] : refill[requestor];
    endfunction

    function void charge(int requestor, longint cycle, int amount, bit activate = 0);
      if (!active)
        return;
      if (!charges[requestor].exists(cycle))
        charges[requestor][cycle] = 0;
      charges[requestor][cycle] += amount;
      if (activate)
        activates[requestor][cycle] = 1;
      total[requestor] += amount;
    endfunction

    // Largest overdraft over all periods for a period starting at `anchor`.
    // One command is sent per cycle, so the charges come in the order sent.
    function int worst_excess(longint anchor, output string where);
      int worst;
      worst = -1000000;
      where = "";
      for (int requestor = 0; requestor < 8; requestor++) begin
        int sums[longint];
        foreach (charges[requestor][cycle]) begin
          longint index;
          longint start;
          int budget;
          int excess;
          index = (cycle - anchor) >= 0 ? (cycle - anchor) / period : -((anchor - cycle + period - 1) / period);
          start = anchor + index * period;
          budget = budget_of(requestor, start);
          if (!sums.exists(index))
            sums[index] = 0;
          sums[index] += charges[requestor][cycle];
          excess = sums[index] - budget;
          if (excess > worst) begin
            worst = excess;
            where = $sformatf("requestor %0d received %0d in the period from cycle %0d (budget %0d, REFILL %0d)",
                              requestor, sums[index], start, budget, refill[requestor]);
          end
          if (activates[requestor].exists(cycle) && excess + cost_hit > worst) begin
            worst = excess + cost_hit;
            where = $sformatf("requestor %0d's ACT in cycle %0d left %0d of its budget of %0d in the period from cycle %0d, under COST_HIT %0d",
                              requestor, cycle, budget - sums[index], budget, start, cost_hit);
          end
        end
      end
      return worst;
    endfunction

    function string check();
      longint last;
      int best;
      string best_where;
      best = 1000000;
      best_where = "";
      last = anchor_high;
      if (last - anchor_low >= period)
        last = anchor_low + period - 1;
      for (longint anchor = anchor_low; anchor <= last; anchor++) begin
        string where;
        int excess;
        excess = worst_excess(anchor, where);
        if (excess <= 0)
          return "";
        if (excess < best) begin
          best = excess;
          best_where = where;
        end
      end
      return $sformatf("no period phase keeps every requestor within its budget; at best %s", best_where);
    endfunction
  endclass

endpackage
