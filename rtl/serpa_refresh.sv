// Refresh and refresh management of the eight ranks of one sub-channel. Each rank counts the
// cycles since its last refresh and falls due a lead before the interval ends, and the bank
// table asks for an RFMab when an ACT count reaches RAA_IMT. A due rank gets a PREab (a PREsb for
// a same-bank refresh) and, once T_RP has passed, its REF or RFM. An owed RFMab goes ahead of a
// due refresh until the stop, from which the refresh goes first. The rank or bank then reports
// busy for T_RFC, T_RFM or T_RFCSB. After initialization every rank gets RFMs back to back until
// its counts, which restart at RAA_MMT, are below RAA_IMT.
module serpa_refresh
  import serpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  timing_cfg_t timing,
  input  issue_t issue,
  input  logic enable,
  input  logic init_end,
  input  logic [RANKS-1:0] train_hold,
  input  logic rfm_request_valid,
  input  logic [2:0] rfm_request_rank,
  input  logic [RANKS-1:0] raa_pending,
  input  logic [RANKS-1:0][BANKS-1:0] decrement_pending,
  input  logic [RANKS-1:0] precharge_all_ready,
  input  logic [RANKS-1:0][BANKS-1:0] precharge_same_bank_ready,

  output logic refresh_valid,
  output command_t refresh_command,
  output logic [2:0] refresh_rank,
  output logic [1:0] refresh_bank,
  output logic [RANKS-1:0] rank_busy,
  output logic [RANKS-1:0] activate_block,
  output logic [RANKS-1:0][BANKS-1:0] bank_busy,

  // ranks in the RFMs after initialization, whose decrements are not swept
  output logic [RANKS-1:0] rfm_chain
);

  typedef enum logic [1:0] {
    WAIT_PRECHARGE = 2'd0,
    WAIT_RANK = 2'd1,
    WAIT_BANK = 2'd2
  } wait_kind_t;

  // A refresh falls due 72 cycles before the interval ends, which covers its PREab after the
  // grace, T_RP and the step of the interval count. Below 288 cycles the lead is a quarter of the
  // interval instead, or short same-bank intervals would fall due again just after their refresh
  // and refresh each rank several times per interval. An owed RFMab goes ahead of a due refresh,
  // which then waits for its T_RFM, so from T_RFM + 32 cycles before the interval's end plus 128
  // (the stop) an owed RFMab makes the refresh due and follows it instead.
  localparam logic [13:0] DUE_LEAD = 14'd72;
  localparam logic [13:0] STOP_SLACK = 14'd96;

  // issue record, by rank
  logic [RANKS-1:0] issue_rank;
  logic issue_precharge_all;
  logic issue_precharge_bank;
  logic issue_refresh_all;
  logic issue_refresh_bank;
  logic issue_rfm;
  logic issue_activate;
  logic issue_spends;

  always_comb begin
    for (int r = 0; r < RANKS; r++)
      issue_rank[r] = issue.valid && issue.rank == 3'(r);
  end

  assign issue_precharge_all = issue.command == CMD_PRE_ALL;
  assign issue_precharge_bank = issue.command == CMD_PRE_SB;
  assign issue_refresh_all = issue.command == CMD_REF_ALL;
  assign issue_refresh_bank = issue.command == CMD_REF_SB;
  assign issue_rfm = issue.command == CMD_RFM_ALL;
  assign issue_activate = issue.command == CMD_ACT;
  assign issue_spends = issue_refresh_all || issue_refresh_bank || issue.command == CMD_MRW;

  // Interval points, in steps of eight cycles, registered as they change only with the registers
  logic running;
  logic [13:0] refresh_period;
  logic [13:0] due_point;
  logic [14:0] stop_point;
  logic [10:0] first;
  logic [10:0] stop;
  logic [4:0] grace_length;
  logic same_bank_seen;

  assign running = enable && timing.refresh_enable;

  always_comb begin
    refresh_period = timing.refresh_same_bank ? {2'd0, timing.t_refi[13:2]} : timing.t_refi;
    due_point = refresh_period >= {DUE_LEAD[11:0], 2'b00} ? refresh_period - DUE_LEAD
      : refresh_period - {2'd0, refresh_period[13:2]};
    stop_point = {1'b0, refresh_period} + {1'b0, STOP_SLACK};
    stop_point = stop_point > 15'(timing.t_rfm) ? stop_point - 15'(timing.t_rfm) : '0;
  end

  always_ff @(posedge clk) begin
    first <= due_point[13:3];
    stop <= stop_point[13:3];
    grace_length <= 5'((7'(timing.t_rcd) + 7'd7) >> 2) + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      same_bank_seen <= 1'b0;
    else
      same_bank_seen <= timing.refresh_same_bank;
  end

  // steps of eight cycles for the intervals and of four for the grace
  logic [2:0] prescale;
  logic step8;
  logic step4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prescale <= '0;
    else
      prescale <= prescale + 3'd1;
  end

  assign step8 = prescale == 3'd7;
  assign step4 = prescale[1:0] == 2'd3;

  // Refresh intervals. A rank counts the steps since its last REF, or since the last RFMab after
  // initialization. When refresh starts, changes kind or gets a new period, the rank in place p of
  // the order 0, 2, 4, 6, 1, 3, 5, 7 reaches its due point after (p + 1) / 8 of it, which puts ranks
  // with neighbouring numbers half an interval apart, so traffic spread over two such ranks finds
  // one of them free. A new T_RFM moves only the stop, which is compared with the count as it runs,
  // so it needs no restart.
  logic restart;
  logic [RANKS-1:0][10:0] elapsed;
  logic [RANKS-1:0] past_due;
  logic [RANKS-1:0] past_stop;

  // The restart comes a cycle after the change, once the due point holds the new setting.
  logic setting_changed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      setting_changed <= 1'b0;
    else
      setting_changed <= same_bank_seen != timing.refresh_same_bank || due_point[13:3] != first;
  end

  assign restart = !running || setting_changed;

  logic [RANKS-1:0][10:0] stagger;

  always_comb begin
    logic [10:0] eighth;
    logic [10:0] three;
    logic [10:0] five;
    logic [10:0] seven;

    eighth = {3'd0, first[10:3]};
    three = eighth + {eighth[9:0], 1'b0};
    five = eighth + {eighth[8:0], 2'b00};
    seven = {eighth[7:0], 3'b000} - eighth;
    for (int r = 0; r < RANKS; r++) begin
      case ({r[0], r[2:1]})
        3'd0: stagger[r] = seven;
        3'd1: stagger[r] = {three[9:0], 1'b0};
        3'd2: stagger[r] = five;
        3'd3: stagger[r] = {eighth[8:0], 2'b00};
        3'd4: stagger[r] = three;
        3'd5: stagger[r] = {eighth[9:0], 1'b0};
        3'd6: stagger[r] = eighth;
        default: stagger[r] = '0;
      endcase
    end
  end

  for (genvar r = 0; r < RANKS; r++) begin : g_interval
    always_ff @(posedge clk) begin
      if (restart || (issue_rank[r] && issue_rfm && rfm_chain[r]))
        elapsed[r] <= stagger[r];
      else if (issue_rank[r] && (issue_refresh_all || issue_refresh_bank))
        elapsed[r] <= '0;
      else if (step8 && elapsed[r] != '1)
        elapsed[r] <= elapsed[r] + 11'd1;
    end

    assign past_due[r] = running && elapsed[r] >= first;
    assign past_stop[r] = running && elapsed[r] >= stop;
  end

  // Rows opened just before a PREab falls due are still read or written, or with RAA_IMT at 1 each
  // ACT would be closed again by the PREab before its column command. The grace runs at least
  // T_RCD + 4 cycles from the last ACT of the rank, in steps of four. ACTs stop while a PREab is
  // wanted, so the grace is not renewed, and the PREab waits T_RAS after the ACT anyway.
  logic [RANKS-1:0][4:0] grace;
  logic [RANKS-1:0][4:0] grace_next;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      if (issue_rank[r] && issue_activate)
        grace_next[r] = grace_length;
      else if (step4 && grace[r] != '0)
        grace_next[r] = grace[r] - 5'd1;
      else
        grace_next[r] = grace[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      grace <= '0;
    else
      grace <= grace_next;
  end

  // rank state
  typedef struct packed {
    logic refresh_due;
    logic rfm_due;
    logic rfm_passed;
    logic closed_all;
    logic closed_bank;
    logic [1:0] closed_bank_index;
    logic [1:0] next_bank;
    logic [9:0] wait_count;
    wait_kind_t wait_kind;
    logic [8:0] rfm_level;
  } rank_state_t;

  rank_state_t [RANKS-1:0] state;
  rank_state_t [RANKS-1:0] state_next;
  logic [8:0] imt;
  logic [RANKS-1:0] wait_done;
  logic [RANKS-1:0] rank_enable;

  assign imt = {1'b0, timing.raa_imt};

  // wait started by a refresh-side command in the issue record
  logic wait_load;
  logic [9:0] wait_load_count;
  wait_kind_t wait_load_kind;
  logic wait_load_done;

  always_comb begin
    wait_load = 1'b1;
    wait_load_count = 10'(timing.t_rp);
    wait_load_kind = WAIT_PRECHARGE;
    case (issue.command)
      CMD_PRE_ALL, CMD_PRE_SB: ;
      CMD_REF_ALL: begin
        wait_load_count = timing.t_rfc;
        wait_load_kind = WAIT_RANK;
      end
      CMD_REF_SB: begin
        wait_load_count = 10'(timing.t_rfcsb);
        wait_load_kind = WAIT_BANK;
      end
      CMD_RFM_ALL: begin
        wait_load_count = timing.t_rfm;
        wait_load_kind = WAIT_RANK;
      end
      default:
        wait_load = 1'b0;
    endcase
    wait_load_done = wait_load_count <= 10'd2;
  end

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_state_t next;
      logic counting;
      logic done;
      logic [8:0] lowered;

      // The done test reads the count before its decrement, to keep the borrow chain off the path
      // to the offers.
      next = state[r];
      counting = next.wait_count != '0;
      done = next.wait_count <= 10'd3;
      if (counting)
        next.wait_count = next.wait_count - 10'd1;

      // RFMs after initialization start the interval again and never bring the refresh forward.
      if (past_due[r] || (past_stop[r] && next.rfm_due && !rfm_chain[r]))
        next.refresh_due = 1'b1;
      if (rfm_request_valid && rfm_request_rank == 3'(r))
        next.rfm_due = 1'b1;

      // Every count of the rank is rfm_level while the RFMs after initialization run, so the next
      // one is owed at once. The bank table leaves these RFMs out of its sweeps. No RFMab issues
      // in the cycle that initialization ends, so the level after an RFMab is formed from the
      // flops, off the path from init_end.
      lowered = next.rfm_level > imt ? next.rfm_level - imt : 9'd0;
      if (init_end && timing.rfm_enable) begin
        next.rfm_due = 1'b1;
        next.rfm_level = {1'b0, timing.raa_mmt};
      end

      // A precharge counts until an ACT could have reopened the banks it closed, or a REF or a
      // training MRW has used it. Column commands and PREs to the other banks of a same-bank
      // refresh leave it standing, or traffic to those banks would repeat the PREsb for ever, and
      // so does an RFMab, which lets the REF that it delayed follow without a second precharge.
      if (issue_rank[r]) begin
        if (issue_activate || issue_spends)
          next.closed_all = 1'b0;
        if (issue_spends || (issue_activate && issue.bank == next.closed_bank_index))
          next.closed_bank = 1'b0;
        if (issue_precharge_all || issue_precharge_bank) begin
          next.closed_all = issue_precharge_all;
          next.closed_bank = issue_precharge_bank;
          next.closed_bank_index = issue.bank;
        end
        if (issue_refresh_all || issue_refresh_bank) begin
          next.refresh_due = 1'b0;
          next.rfm_passed = next.rfm_due;
        end
        if (issue_refresh_bank)
          next.next_bank = issue.bank + 2'd1;
        if (issue_rfm) begin
          next.rfm_passed = 1'b0;
          next.rfm_due = lowered >= imt && imt != 9'd0;
          next.rfm_level = next.rfm_due ? lowered : 9'd0;
        end
        if (wait_load) begin
          next.wait_count = wait_load_count;
          next.wait_kind = wait_load_kind;
          done = wait_load_done;
        end
      end

      state_next[r] = next;
      wait_done[r] = done;
      rank_enable[r] = !rst_n || issue_rank[r] || counting
        || past_due[r] || past_stop[r] || rfm_request_valid || init_end;
    end
  end

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    logic rank_clk;
    rank_state_t held;

    serpa_clock_gate u_rank_gate (
      .clk(clk),
      .enable(rank_enable[r]),
      .scan_en(scan_en),
      .gated_clk(rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      if (!rst_n)
        held <= '0;
      else
        held <= state_next[r];
    end

    assign state[r] = held;
    assign rfm_chain[r] = held.rfm_level != 9'd0;
  end

  // blocks and busy bits, from the state after this cycle's issue record
  logic [RANKS-1:0] rank_quiet;
  logic [RANKS-1:0] rank_busy_next;
  logic [RANKS-1:0] activate_block_next;
  logic [RANKS-1:0][BANKS-1:0] bank_busy_next;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_state_t next;
      logic refresh_wanted;
      logic refresh_ahead;
      logic whole_rank;
      logic one_bank;
      logic closed;
      logic precharge_wanted;
      logic grace_open;
      logic [1:0] busy_bank;
      logic [BANKS-1:0] bank_busy_rank;
      logic [BANKS-1:0] sweep_banks;

      // A refresh left due when REFRESH_ENABLE is cleared waits until it is set again. From the
      // stop a due refresh goes ahead of an owed RFMab, except during the RFMs after
      // initialization and for an RFMab that the last refresh went ahead of, which goes next
      // whatever the stop. Reading the flops keeps the level's compare and the issue record off
      // the path, and a flag a cycle late only delays the hold by a cycle.
      next = state_next[r];
      refresh_wanted = next.refresh_due && timing.refresh_enable;
      refresh_ahead = refresh_wanted
        && (!next.rfm_due || (past_stop[r] && !rfm_chain[r] && !state[r].rfm_passed));
      whole_rank = (next.rfm_due && !refresh_ahead) || (refresh_ahead && !timing.refresh_same_bank);
      one_bank = refresh_ahead && timing.refresh_same_bank;
      closed = next.closed_all
        || (one_bank && next.closed_bank && next.closed_bank_index == next.next_bank);
      precharge_wanted = (whole_rank || one_bank) && !closed;

      rank_busy_next[r] = next.wait_kind == WAIT_RANK && !wait_done[r];
      activate_block_next[r] = next.rfm_due || whole_rank || (one_bank && closed);
      grace_open = whole_rank && grace_next[r] != '0;

      // Entries of a due rank are held off until its precharge, or row hits could delay it
      // without bound, apart from the grace after an ACT. The hold gives way to training, whose
      // PREab waits for bank_busy. While a same-bank refresh offers its PREsb or REFsb, every entry
      // of the rank is held: the pick refuses an offer in the cycle after a grant to its rank, so
      // traffic to the rank's other banks could keep the offer out for good.
      busy_bank = next.next_bank - 2'd1;
      sweep_banks = decrement_pending[r];
      for (int k = 0; k < BANKS; k++)
        bank_busy_rank[k] = (next.wait_kind == WAIT_BANK && !wait_done[r] && busy_bank == 2'(k))
          || (precharge_wanted && !train_hold[r] && !grace_open && (whole_rank || next.next_bank == 2'(k)))
          || rank_quiet[r] || sweep_banks[k] || (issue_rank[r] && (issue_refresh_all || issue_rfm
          || (issue_refresh_bank && issue.bank == 2'(k))));
      bank_busy_next[r] = bank_busy_rank;
    end
  end

  // wanted commands, from the registered state
  logic [RANKS-1:0] precharge_offer;
  logic [RANKS-1:0] refresh_offer;
  logic [RANKS-1:0] rank_sequence;
  logic [RANKS-1:0] bank_sequence;
  logic [RANKS-1:0] rfm_wanted;
  logic [RANKS-1:0] refresh_ahead;
  logic [RANKS-1:0][1:0] target_bank;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      rank_state_t now;
      logic refresh_wanted;
      logic closed;
      logic waited;
      logic precharge_ready;
      logic [BANKS-1:0] bank_ready;

      // A count holds its full spacing from two cycles after its command's grant, and an offer
      // formed now is granted a cycle later at the earliest, so a count of 3 or less has run out.
      // A refresh does not wait for the sweep of an earlier RFMab, which the bank table queues.
      now = state[r];
      refresh_wanted = now.refresh_due && timing.refresh_enable;
      refresh_ahead[r] = refresh_wanted && (!now.rfm_due || (past_stop[r] && !rfm_chain[r] && !now.rfm_passed));
      rfm_wanted[r] = now.rfm_due;
      target_bank[r] = now.next_bank;
      rank_sequence[r] = (now.rfm_due && !refresh_ahead[r]) || (refresh_ahead[r] && !timing.refresh_same_bank);
      bank_sequence[r] = refresh_ahead[r] && timing.refresh_same_bank;
      closed = now.closed_all
        || (bank_sequence[r] && now.closed_bank && now.closed_bank_index == now.next_bank);
      waited = now.wait_count <= 10'd3;
      bank_ready = precharge_same_bank_ready[r];
      precharge_ready = rank_sequence[r] ? precharge_all_ready[r] : bank_ready[now.next_bank];

      precharge_offer[r] = (rank_sequence[r] || bank_sequence[r]) && !closed && waited && precharge_ready
        && !train_hold[r];
      refresh_offer[r] = (rank_sequence[r] || bank_sequence[r]) && closed && waited
        && !train_hold[r] && (refresh_ahead[r] || !raa_pending[r]);
    end
  end

  assign rank_quiet = (precharge_offer | refresh_offer) & bank_sequence;

  // one offer, RFM sequences first, then the ranks in turn from the one after the last served
  logic [RANKS-1:0] offer;
  logic [RANKS-1:0] available;
  logic [RANKS-1:0] urgent;
  logic [RANKS-1:0] candidates;
  logic [RANKS-1:0] rotated;
  logic [2:0] turn;
  logic [2:0] step;
  logic offer_valid;
  logic [2:0] offer_rank;
  logic [1:0] offer_bank;
  command_t offer_command;
  command_t [RANKS-1:0] rank_command;

  // The issue record of this cycle has not reached the state yet, so a rank in it offers nothing.
  assign offer = precharge_offer | refresh_offer;
  assign available = offer & ~issue_rank;
  assign urgent = available & rfm_wanted;
  assign candidates = urgent != '0 ? urgent : available;
  assign rotated = (candidates >> turn) | (candidates << (3'(RANKS) - turn));
  assign offer_valid = candidates != '0;

  always_comb begin
    step = '0;
    for (int r = RANKS - 1; r >= 0; r--)
      if (rotated[r])
        step = 3'(r);
    offer_rank = turn + step;
  end

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      if (precharge_offer[r] && rank_sequence[r])
        rank_command[r] = CMD_PRE_ALL;
      else if (precharge_offer[r])
        rank_command[r] = CMD_PRE_SB;
      else if (!refresh_ahead[r])
        rank_command[r] = CMD_RFM_ALL;
      else if (bank_sequence[r])
        rank_command[r] = CMD_REF_SB;
      else
        rank_command[r] = CMD_REF_ALL;
    end
    offer_bank = target_bank[offer_rank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else if (issue.valid && (issue_precharge_all || issue_precharge_bank || issue_refresh_all
        || issue_refresh_bank || issue_rfm))
      turn <= issue.rank + 3'd1;
  end

  always_comb begin
    if (offer_valid)
      offer_command = command_t'(rank_command[offer_rank]);
    else
      offer_command = CMD_NONE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= 1'b0;
      refresh_command <= CMD_NONE;
      refresh_rank <= '0;
      refresh_bank <= '0;
      rank_busy <= '0;
      activate_block <= '0;
      bank_busy <= '0;
    end else begin
      refresh_valid <= offer_valid;
      refresh_command <= offer_command;
      refresh_rank <= offer_rank;
      refresh_bank <= offer_bank;
      rank_busy <= rank_busy_next;
      activate_block <= activate_block_next;
      bank_busy <= bank_busy_next;
    end
  end

endmodule
