// DDR5 protocol checker of one sub-channel
module serpa_tb_protocol
  import serpa_tb_pkg::*;
#(
  parameter string NAME = "A",
  parameter int SIDE = 0
) (
  input  logic clk,
  input  int core_low_edges,
  input  int core_high_edges,
  input  logic [2047:0] registers,
  input  logic [8:0] ring_writing,
  input  longint config_edge,
  input  logic command_valid,
  input  command_t command,
  input  longint command_cycle,
  input  logic sampled_ready,
  input  logic train_armed,
  input  logic [2:0] train_rank,
  output logic init_done,
  output longint init_end,
  output logic train_hold_over,
  output longint commands_checked,
  output longint refreshes,
  output longint refresh_managements
);

  typedef enum int {INIT_IN_RESET, INIT_WAIT_PREA, INIT_WAIT_READY, INIT_RUN} init_state_t;
  typedef enum int {TRAIN_IDLE, TRAIN_ARMED, TRAIN_HOLD, TRAIN_EXIT} train_state_t;

  // bank table, indexed by {rank, group, bank}
  logic bank_open [256];
  logic bank_closing [256];
  longint bank_close_time [256];
  longint bank_activated [256];
  longint bank_closed [256];
  longint bank_read [256];
  longint bank_write [256];
  int bank_activates [256];

  // ranks
  longint act_group [8][8];
  longint act_history [8][4];
  longint read_group [8][8];
  longint write_group [8][8];
  longint mass_pre [8];
  longint refresh_end [8];
  longint bank_refresh_end [8][4];
  longint column_time [8];
  logic column_write [8];
  logic column_seen [8];
  logic prea_since_act [8];
  logic presb_since_act [8][4];
  longint last_refresh [8];
  longint refresh_deadline [8];
  int next_refsb_bank [8];
  longint rfm_deadline [8];
  logic rfm_after_refresh [8];
  logic reset_rfms [8];
  kind_t last_kind [8];
  longint last_time [8];

  // host bus
  logic host_seen;
  longint host_time;
  int host_rank;
  logic host_write;

  init_state_t init_state;
  longint rise_cycle;
  int prea_rank;
  train_state_t train_state;
  longint train_first_mrw;
  longint train_hold_end;
  logic rfm_quiet;
  logic [7:0] last_ctrl;
  int last_refi;
  longint ctrl_change;
  logic show;

  function automatic int reg8(input int address);
    return int'(registers[address*8 +: 8]);
  endfunction

  function automatic int rank_value(input int rank, input int offset);
    return reg8((SIDE == 0 ? REG_RANK_A : REG_RANK_B) + 8 * rank + offset);
  endfunction

  function automatic int wide(input int low_address);
    return reg8(low_address) + 256 * reg8(low_address + 1);
  endfunction

  function automatic int preamble(input int rank, input logic write);
    return rank_value(rank, write ? RANK_WR_PREPOST : RANK_RD_PREPOST) % 4;
  endfunction

  function automatic int postamble(input int rank, input logic write);
    return rank_value(rank, write ? RANK_WR_PREPOST : RANK_RD_PREPOST) / 4;
  endfunction

  function automatic int host_latency(input int rank, input logic write);
    return rank_value(rank, write ? RANK_HOST_WL : RANK_HOST_RL);
  endfunction

  function automatic int mdq_latency(input int rank, input logic write);
    return rank_value(rank, write ? RANK_MDQ_WL : RANK_MDQ_RL);
  endfunction

  function automatic logic refresh_enable();
    return registers[REG_CTRL*8];
  endfunction

  function automatic logic rfm_enable();
    return registers[REG_CTRL*8 + 1];
  endfunction

  function automatic logic same_bank_mode();
    return registers[REG_CTRL*8 + 2];
  endfunction

  function automatic int refresh_limit();
    return same_bank_mode() ? wide(REG_T_REFI_LO) / 4 + 128 : wide(REG_T_REFI_LO) + 128;
  endfunction

  task automatic fail(input longint t, input string text);
    error_at(t, {NAME, ": ", text});
  endtask

  task automatic need(input logic condition, input longint t, input string rule);
    if (!condition) begin
      fail(t, $sformatf("%s breaks %s", describe(command), rule));
    end
  endtask

  function automatic logic is_open(input int index, input longint t);
    return bank_open[index] && !(bank_closing[index] && bank_close_time[index] <= t);
  endfunction

  task automatic forget_state();
    for (int i = 0; i < 256; i++) begin
      bank_activates[i] = 0;
    end
    for (int r = 0; r < 8; r++) begin
      rfm_deadline[r] = NEVER;
      rfm_after_refresh[r] = 1'b0;
      reset_rfms[r] = 1'b0;
      next_refsb_bank[r] = 0;
      prea_since_act[r] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        presb_since_act[r][b] = 1'b0;
      end
    end
    train_state = TRAIN_IDLE;
    rfm_quiet = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      bank_open[i] = 1'b0;
      bank_closing[i] = 1'b0;
      bank_close_time[i] = NEVER;
      bank_activated[i] = NEVER;
      bank_closed[i] = NEVER;
      bank_read[i] = NEVER;
      bank_write[i] = NEVER;
    end
    for (int r = 0; r < 8; r++) begin
      for (int g = 0; g < 8; g++) begin
        act_group[r][g] = NEVER;
        read_group[r][g] = NEVER;
        write_group[r][g] = NEVER;
      end
      for (int k = 0; k < 4; k++) begin
        act_history[r][k] = NEVER;
        bank_refresh_end[r][k] = NEVER;
      end
      mass_pre[r] = NEVER;
      refresh_end[r] = NEVER;
      column_time[r] = NEVER;
      column_write[r] = 1'b0;
      column_seen[r] = 1'b0;
      last_refresh[r] = 0;
      refresh_deadline[r] = NEVER;
      last_kind[r] = KIND_NONE;
      last_time[r] = NEVER;
    end
    host_seen = 1'b0;
    host_time = NEVER;
    host_rank = 0;
    host_write = 1'b0;
    init_state = INIT_IN_RESET;
    rise_cycle = 0;
    prea_rank = 0;
    train_first_mrw = NEVER;
    last_ctrl = 8'h03;
    last_refi = 3120;
    ctrl_change = NEVER;
    show = $test$plusargs("show_commands");
    init_done = 1'b0;
    init_end = 0;
    train_hold_over = 1'b0;
    train_hold_end = NEVER;
    commands_checked = 0;
    refreshes = 0;
    refresh_managements = 0;
    forget_state();
  end

  // spacing rules that close a bank
  task automatic check_close(input int index, input longint t);
    need(t - bank_activated[index] >= reg8(REG_T_RAS), t, "T_RAS");
    need(t - bank_read[index] >= reg8(REG_T_RTP), t, "T_RTP");
    need(t - bank_write[index] >= reg8(REG_T_WRP), t, "T_WRP");
  endtask

  task automatic close_bank(input int index, input longint t);
    if (is_open(index, t)) begin
      check_close(index, t);
      bank_closed[index] = t;
    end
    bank_open[index] = 1'b0;
    bank_closing[index] = 1'b0;
  endtask

  task automatic lower_activates(input int index, input int amount);
    bank_activates[index] = (bank_activates[index] > amount) ? bank_activates[index] - amount : 0;
  endtask

  task automatic check_rules(input longint t);
    int rank;
    int index;
    int spacing;
    logic write;
    rank = command.rank;
    index = {command.rank, command.group, command.bank};

    // refresh busy times
    need(t >= refresh_end[rank], t, "T_RFC or T_RFM of the rank");
    case (command.kind)
      KIND_ACT, KIND_RD, KIND_WR, KIND_PRE, KIND_PRE_SB, KIND_REF_SB:
        need(t >= bank_refresh_end[rank][command.bank], t, "T_RFCSB");
      KIND_PRE_AB, KIND_REF_AB, KIND_RFM_AB:
        for (int b = 0; b < 4; b++) begin
          need(t >= bank_refresh_end[rank][b], t, "T_RFCSB");
        end
      default: ;
    endcase

    case (command.kind)
      KIND_ACT: begin
        need(!(bank_open[index] && !bank_closing[index]), t, "ACT to an open bank");
        need(t - bank_closed[index] >= reg8(REG_T_RP), t, "T_RP");
        for (int g = 0; g < 8; g++) begin
          if (g == command.group) begin
            need(t - act_group[rank][g] >= reg8(REG_T_RRD_L), t, "T_RRD_L");
          end else begin
            need(t - act_group[rank][g] >= reg8(REG_T_RRD_S), t, "T_RRD_S");
          end
        end
        need(t - act_history[rank][0] >= reg8(REG_T_FAW), t, "T_FAW");
        if (rfm_enable()) begin
          need(bank_activates[index] < reg8(REG_RAA_MMT), t,
               $sformatf("RAA_MMT %0d with the count at %0d", reg8(REG_RAA_MMT), bank_activates[index]));
        end
        bank_open[index] = 1'b1;
        bank_closing[index] = 1'b0;
        bank_activated[index] = t;
        act_group[rank][command.group] = t;
        for (int k = 0; k < 3; k++) begin
          act_history[rank][k] = act_history[rank][k+1];
        end
        act_history[rank][3] = t;
        bank_activates[index] = bank_activates[index] + 1;
        if (rfm_enable() && bank_activates[index] >= reg8(REG_RAA_IMT) && rfm_deadline[rank] == NEVER) begin
          rfm_deadline[rank] = t + 128;
        end
        prea_since_act[rank] = 1'b0;
        presb_since_act[rank][command.bank] = 1'b0;
      end

      KIND_RD, KIND_WR: begin
        write = (command.kind == KIND_WR);
        need(bank_open[index] && !bank_closing[index], t, "column command to a closed bank");
        need(t - bank_activated[index] >= reg8(REG_T_RCD), t, "T_RCD");
        for (int g = 0; g < 8; g++) begin
          if (g == command.group) begin
            need(t - read_group[rank][g] >= reg8(REG_T_CCD_L) && t - write_group[rank][g] >= reg8(REG_T_CCD_L), t,
                 "T_CCD_L");
          end else begin
            need(t - read_group[rank][g] >= 2 && t - write_group[rank][g] >= 2, t, "column spacing");
          end
          if (!write && g == command.group) begin
            need(t - write_group[rank][g] >= reg8(REG_T_WTR_L), t, "T_WTR_L");
          end else if (!write) begin
            need(t - write_group[rank][g] >= reg8(REG_T_WTR_S), t, "T_WTR_S");
          end else begin
            need(t - read_group[rank][g] >= reg8(REG_T_RTW), t, "T_RTW");
          end
          if (write && g == command.group) begin
            need(t - write_group[rank][g] >= reg8(REG_T_CCD_L_WR), t, "T_CCD_L_WR");
          end
        end

        // host bus, against the previous column command of the sub-channel
        if (host_seen) begin
          spacing = 0;
          if (host_rank != rank || host_write != write) begin
            spacing = postamble(host_rank, host_write) + preamble(rank, write) +
                      rank_value(rank, RANK_BUF_DELAY);
          end
          need(t + host_latency(rank, write) >= host_time + host_latency(host_rank, host_write) + 2 + spacing,
               t, "the host bus rule");
        end

        // MDQ bus, against the previous column command of the rank
        if (column_seen[rank]) begin
          spacing = 0;
          if (column_write[rank] != write) begin
            spacing = postamble(rank, column_write[rank]) + preamble(rank, write);
          end
          need(t + mdq_latency(rank, write) >= column_time[rank] + mdq_latency(rank, column_write[rank]) + 2 + spacing,
               t, "the MDQ bus rule");
        end

        host_seen = 1'b1;
        host_time = t;
        host_rank = rank;
        host_write = write;
        column_seen[rank] = 1'b1;
        column_time[rank] = t;
        column_write[rank] = write;
        if (write) begin
          bank_write[index] = t;
          write_group[rank][command.group] = t;
        end else begin
          bank_read[index] = t;
          read_group[rank][command.group] = t;
        end

        // auto-precharge counts as a PRE at the later of recovery and T_RAS
        if (command.auto_pre) begin
          bank_closing[index] = 1'b1;
          bank_close_time[index] = t + (write ? reg8(REG_T_WRP) : reg8(REG_T_RTP));
          if (bank_activated[index] + reg8(REG_T_RAS) > bank_close_time[index]) begin
            bank_close_time[index] = bank_activated[index] + reg8(REG_T_RAS);
          end
          bank_closed[index] = bank_close_time[index];
        end
      end

      KIND_PRE: begin
        need(bank_open[index] && !bank_closing[index], t, "PRE to a closed bank");
        close_bank(index, t);
      end

      KIND_PRE_AB, KIND_PRE_SB: begin
        for (int g = 0; g < 8; g++) begin
          for (int b = 0; b < 4; b++) begin
            if (command.kind == KIND_PRE_AB || b == command.bank) begin
              close_bank({rank[2:0], g[2:0], b[1:0]}, t);
            end
          end
        end
        mass_pre[rank] = t;
        if (command.kind == KIND_PRE_AB) begin
          prea_since_act[rank] = 1'b1;
          for (int b = 0; b < 4; b++) begin
            presb_since_act[rank][b] = 1'b1;
          end
        end else begin
          presb_since_act[rank][command.bank] = 1'b1;
        end
      end

      KIND_REF_AB, KIND_RFM_AB, KIND_REF_SB: begin
        need(t - mass_pre[rank] >= reg8(REG_T_RP), t, "T_RP after PREab or PREsb");
        for (int g = 0; g < 8; g++) begin
          for (int b = 0; b < 4; b++) begin
            if (command.kind != KIND_REF_SB || b == command.bank) begin
              need(!is_open({rank[2:0], g[2:0], b[1:0]}, t), t, "refresh of an open bank");
            end
          end
        end
        if (command.kind == KIND_REF_SB) begin
          need(presb_since_act[rank][command.bank], t, "REFsb without a PREsb ahead");
          bank_refresh_end[rank][command.bank] = t + reg8(REG_T_RFCSB);
          for (int g = 0; g < 8; g++) begin
            lower_activates({rank[2:0], g[2:0], command.bank}, reg8(REG_RAA_REF_DEC));
          end
        end else begin
          need(prea_since_act[rank], t, "refresh without a PREab ahead");
          refresh_end[rank] = t + (command.kind == KIND_REF_AB ? wide(REG_T_RFC_LO) : wide(REG_T_RFM_LO));
          for (int i = 0; i < 32; i++) begin
            lower_activates(rank * 32 + i, command.kind == KIND_REF_AB ? reg8(REG_RAA_REF_DEC) : reg8(REG_RAA_IMT));
          end
        end
        // Each REFab comes after a PREab, and each REFsb after a PREsb of its bank (interface,
        // "Bank table and refresh"). A refresh uses the precharge ahead of it, so the next one
        // needs its own; an RFMab leaves it standing.
        if (command.kind == KIND_REF_AB) begin
          prea_since_act[rank] = 1'b0;
          for (int b = 0; b < 4; b++) begin
            presb_since_act[rank][b] = 1'b0;
          end
        end else if (command.kind == KIND_REF_SB) begin
          prea_since_act[rank] = 1'b0;
          presb_since_act[rank][command.bank] = 1'b0;
        end
      end

      default: ;
    endcase
  endtask

  // refresh schedule and RFM deadlines
  task automatic check_refresh_command(input longint t);
    int rank;
    logic settled;
    logic left_high;
    longint latest;
    rank = command.rank;
    settled = (t > ctrl_change + 64) && ring_writing != {1'b1, 8'(REG_CTRL)};
    if (command.kind == KIND_RFM_AB) begin
      refresh_managements = refresh_managements + 1;
      rfm_deadline[rank] = NEVER;
      rfm_after_refresh[rank] = 1'b0;
      need(!rfm_quiet, t, "RFM_ENABLE, clear since the initialization");
    end

    // A refresh or RFMab that leaves a count at RAA_IMT or more owes the rank another RFMab. The
    // first refresh that goes ahead of an owed RFMab gives it until R + 128 cycles after that
    // refresh, since the RFMab must wait for T_RFC or T_RFCSB. Later refreshes give no more time,
    // or a rank refreshed over and over could put its RFMab off for good.
    if (rfm_enable() && (command.kind == KIND_RFM_AB || command.kind == KIND_REF_AB || command.kind == KIND_REF_SB)) begin
      left_high = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (bank_activates[rank * 32 + i] >= reg8(REG_RAA_IMT)) begin
          left_high = 1'b1;
        end
      end
      if (command.kind == KIND_RFM_AB) begin
        if (left_high) begin
          rfm_deadline[rank] = t + wide(REG_T_RFM_LO) + 128;
        end
      end else if ((left_high || rfm_deadline[rank] != NEVER) && !rfm_after_refresh[rank]) begin
        latest = t + (command.kind == KIND_REF_AB ? wide(REG_T_RFC_LO) : reg8(REG_T_RFCSB)) + 128;
        if (left_high && t + wide(REG_T_RFM_LO) + 128 > latest) begin
          latest = t + wide(REG_T_RFM_LO) + 128;
        end
        if (rfm_deadline[rank] == NEVER || latest > rfm_deadline[rank]) begin
          rfm_deadline[rank] = latest;
        end
        rfm_after_refresh[rank] = 1'b1;
      end
    end
    // The RFMabs that bring the counts below RAA_IMT after the initialization each restart the first
    // refresh interval, and the sequence ends at the rank's first ACT or refresh.
    if (command.kind == KIND_RFM_AB && reset_rfms[rank]) begin
      last_refresh[rank] = t;
      refresh_deadline[rank] = NEVER;
      reset_rfms[rank] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (bank_activates[rank * 32 + i] >= reg8(REG_RAA_IMT)) begin
          reset_rfms[rank] = 1'b1;
        end
      end
    end
    if (command.kind == KIND_ACT || command.kind == KIND_REF_AB || command.kind == KIND_REF_SB) begin
      reset_rfms[rank] = 1'b0;
    end

    if (command.kind == KIND_REF_AB || command.kind == KIND_REF_SB) begin
      refreshes = refreshes + 1;
      if (settled) begin
        need(refresh_enable(), t, "REFRESH_ENABLE clear");
        need(same_bank_mode() == (command.kind == KIND_REF_SB), t, "REFRESH_SAME_BANK");
      end
      if (command.kind == KIND_REF_SB) begin
        if (next_refsb_bank[rank] >= 0) begin
          need(command.bank == next_refsb_bank[rank], t, "the same-bank refresh order");
        end
        next_refsb_bank[rank] = (command.bank + 1) % 4;
      end
      last_refresh[rank] = t;
      refresh_deadline[rank] = NEVER;
    end
  endtask

  task automatic check_training(input longint t);
    if (command.kind == KIND_MRW) begin
      if (train_state == TRAIN_ARMED && command.rank == train_rank) begin
        need(command.mra == reg8(REG_TRAIN_BCW) && command.op == reg8(REG_TRAIN_MODE), t,
             "the first training MRW's MRA and OP");
        need(last_kind[command.rank] == KIND_PRE_AB, t, "training: a PREab ahead of the first MRW");
        need(t - last_time[command.rank] >= reg8(REG_T_RP), t, "T_RP before the first MRW");
        train_state = TRAIN_HOLD;
        train_first_mrw = t;
      end else if (train_state == TRAIN_HOLD && command.rank == train_rank) begin
        need(command.mra == reg8(REG_TRAIN_BCW) && command.op == 8'h00, t, "the second training MRW's MRA and OP");
        need(t - train_first_mrw >= 16 * reg8(REG_TRAIN_CYCLES), t, "the training hold time");
        train_state = TRAIN_EXIT;
        train_hold_end = t + 4;
      end else begin
        fail(t, $sformatf("MRW to rank %0d outside a training sequence", command.rank));
      end
    end else if ((train_state == TRAIN_HOLD || train_state == TRAIN_EXIT) && command.rank == train_rank) begin
      fail(t, $sformatf("%s inside the training hold", describe(command)));
    end
  endtask

  // The DRAM wait runs from the reset and the bank table clear from the last byte of the CONFIG
  // write.
  function automatic longint first_prea_latest();
    longint latest;
    latest = rise_cycle + INIT_WAIT;
    if (config_edge + INIT_CLEAR > latest) begin
      latest = config_edge + INIT_CLEAR;
    end
    return latest + INIT_SLACK;
  endfunction

  task automatic check_init(input longint t);
    if (init_state == INIT_WAIT_PREA) begin
      if (command.kind != KIND_PRE_AB || command.rank != prea_rank) begin
        fail(t, $sformatf("%s during initialization, PREab to rank %0d expected", describe(command), prea_rank));
      end else if (prea_rank == 0) begin
        if (config_edge == NEVER || t < config_edge + INIT_CLEAR) begin
          fail(t, "init PREab before CONFIG_VALID was set and the bank table cleared");
        end else if (t - rise_cycle < INIT_WAIT) begin
          fail(t, $sformatf("first init PREab %0d cycles after reset, at least %0d expected", t - rise_cycle, INIT_WAIT));
        end else if (t > first_prea_latest()) begin
          fail(t, $sformatf("first init PREab %0d cycles after reset and %0d after the CONFIG_VALID write",
                            t - rise_cycle, t - config_edge));
        end

        // The DRAM keeps its counts through a core reset, so ours start at the highest allowed.
        for (int i = 0; i < 256; i++) begin
          bank_activates[i] = reg8(REG_RAA_MMT);
        end

        // Nothing owes an RFMab while RFM_ENABLE stays clear from here on.
        rfm_quiet = !rfm_enable() && ring_writing != {1'b1, 8'(REG_CTRL)};
      end else if (t != last_time[prea_rank - 1] + 1) begin
        fail(t, $sformatf("init PREab to rank %0d is not in the cycle after rank %0d", prea_rank, prea_rank - 1));
      end
      prea_rank = prea_rank + 1;
      if (prea_rank == 8) begin
        init_state = INIT_WAIT_READY;
        init_end = t;
        for (int r = 0; r < 8; r++) begin
          last_refresh[r] = t;
          refresh_deadline[r] = NEVER;
          reset_rfms[r] = rfm_enable();
        end
      end
    end
  endtask

  always @(posedge clk) begin
    longint t;
    t = command_cycle;

    // reset
    if (core_low_edges >= 3) begin
      init_state = INIT_IN_RESET;
      init_done = 1'b0;
      train_hold_over = 1'b0;
      forget_state();
    end else if (init_state == INIT_IN_RESET && core_high_edges >= 1) begin
      init_state = INIT_WAIT_PREA;
      rise_cycle = t - core_high_edges + 1;
      prea_rank = 0;
    end

    // commands
    if (command_valid && init_state != INIT_IN_RESET) begin
      if (show) begin
        $display("%s %0d: %s row 0x%05x column 0x%03x", NAME, t, describe(command), command.row, command.column);
      end
      commands_checked = commands_checked + 1;
      check_init(t);
      check_rules(t);
      check_refresh_command(t);
      check_training(t);
      last_kind[command.rank] = command.kind;
      last_time[command.rank] = t;
    end

    // ready during and after initialization
    if (init_state == INIT_WAIT_PREA) begin
      if (sampled_ready) begin
        fail(t, "ready is high before initialization ends");
      end
      if (prea_rank == 0 && config_edge != NEVER && t > first_prea_latest()) begin
        fail(t, "no init PREab after reset");
        prea_rank = 8;
        init_state = INIT_WAIT_READY;
        init_end = t;
      end
    end else if (init_state == INIT_WAIT_READY) begin
      if (sampled_ready && t > init_end) begin
        init_state = INIT_RUN;
        init_done = 1'b1;
      end else if (sampled_ready) begin
        fail(t, "ready is high before the last init PREab");
      end else if (t > init_end + READY_AFTER_INIT) begin
        fail(t, $sformatf("ready is still low %0d cycles after the last init PREab", t - init_end));
        init_state = INIT_RUN;
        init_done = 1'b1;
      end
    end

    // training state
    if (train_state == TRAIN_IDLE && train_armed) begin
      train_state = TRAIN_ARMED;
      train_hold_over = 1'b0;
    end
    if (train_state == TRAIN_EXIT && t >= train_hold_end) begin
      train_state = TRAIN_IDLE;
      train_hold_over = 1'b1;
      last_refresh[train_rank] = train_hold_end;
      refresh_deadline[train_rank] = NEVER;
    end
    if (train_state == TRAIN_IDLE && !train_armed) begin
      train_hold_over = 1'b0;
    end

    if (rfm_enable() || ring_writing == {1'b1, 8'(REG_CTRL)}) begin
      rfm_quiet = 1'b0;
    end

    // Setting REFRESH_ENABLE, or a new REFRESH_SAME_BANK or T_REFI, gives the first refresh of each
    // rank twice the interval bound from the write. A write of RFM_ENABLE keeps the intervals
    // running. Our copy of the registers changes when the write's response is back, so the deadline
    // counts from a few ring cycles after the block took the write.
    if (reg8(REG_CTRL) != last_ctrl || wide(REG_T_REFI_LO) != last_refi) begin
      if (refresh_enable() != last_ctrl[0] || same_bank_mode() != last_ctrl[2]) begin
        ctrl_change = t;
      end

      // A core reset starts the same-bank order at bank 0 again, and no refresh runs before the
      // initialization ends, so a CTRL write made until then leaves the order known.
      if (reg8(REG_CTRL) != last_ctrl) begin
        for (int r = 0; r < 8; r++) begin
          if (init_state == INIT_RUN) begin
            next_refsb_bank[r] = -1;
          end
        end
      end

      // RFMabs already owed still go out with RFM_ENABLE clear, but without a deadline.
      if (last_ctrl[1] && !rfm_enable()) begin
        for (int r = 0; r < 8; r++) begin
          rfm_deadline[r] = NEVER;
          rfm_after_refresh[r] = 1'b0;
        end
      end

      if ((refresh_enable() && !last_ctrl[0]) || same_bank_mode() != last_ctrl[2] ||
          wide(REG_T_REFI_LO) != last_refi) begin
        for (int r = 0; r < 8; r++) begin
          refresh_deadline[r] = t + 2 * refresh_limit();
        end
      end
      last_ctrl = reg8(REG_CTRL);
      last_refi = wide(REG_T_REFI_LO);
    end

    // refresh intervals and RFM deadlines
    if (init_state == INIT_RUN) begin
      for (int r = 0; r < 8; r++) begin
        if (train_state != TRAIN_IDLE && r == train_rank) begin
          last_refresh[r] = t;
          refresh_deadline[r] = NEVER;
          if (rfm_deadline[r] != NEVER) begin
            rfm_deadline[r] = t + 128;
          end
        end
        if (refresh_enable() && (refresh_deadline[r] == NEVER ? t - last_refresh[r] > refresh_limit()
                                                               : t > refresh_deadline[r])) begin
          fail(t, $sformatf("rank %0d has had no refresh for %0d cycles", r, t - last_refresh[r]));
          last_refresh[r] = t;
          refresh_deadline[r] = NEVER;
        end
        if (rfm_deadline[r] != NEVER && t > rfm_deadline[r]) begin
          fail(t, $sformatf("no RFMab to rank %0d in time, with a count at RAA_IMT or more", r));
          rfm_deadline[r] = NEVER;
          rfm_after_refresh[r] = 1'b0;
        end
      end
    end
  end

endmodule
