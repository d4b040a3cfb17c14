// Request intake of one sub-channel: input register, read and write queues and their payload RAMs.
// A request enters the input register in C0 and takes a free slot of its queue. In C1 it reads its
// bank state, writes its payload, looks up the window of recent commands and names the youngest
// older request to its address. It becomes a queue entry at the end of C2, and from then on every
// issue record updates the bank state and countdowns of the entries it touches.
module serpa_intake
  import serpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // requests
  input  logic req_valid,
  input  logic [REQ_BITS-1:0] req_data,
  input  logic req_ready,
  output logic space_available,

  // bank-table lookup, issued in C1 and answered in C2
  output logic lookup_valid,
  output logic [2:0] lookup_rank,
  output logic [2:0] lookup_group,
  output logic [1:0] lookup_bank,
  output logic [17:0] lookup_row,
  input  logic [1:0] lookup_state,

  // configuration
  input  timing_cfg_t timing,

  // issue record of the previous grant (C4), with its command kind decoded
  input  issue_t issue,
  input  logic issue_from_entry,
  input  logic [ENTRY_BITS-1:0] issue_entry,
  input  logic issue_activate,
  input  logic issue_column,
  input  logic issue_write,
  input  logic issue_precharge,
  input  logic issue_precharge_same_bank,
  input  logic issue_precharge_all,
  input  logic issue_one_bank,

  // entries
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] entry_ready,
  output logic [ENTRIES-1:0] entry_dependent,
  output logic [ENTRIES-1:0][1:0] entry_state,
  output logic [ENTRIES-1:0][2:0] entry_rank,
  output logic [ENTRIES-1:0][2:0] entry_group,
  output logic [ENTRIES-1:0][1:0] entry_bank,
  output logic [ENTRIES-1:0][17:0] entry_row,
  output logic [ENTRIES-1:0] entry_auto_pre,

  // entries of the bank that the issue record names, which the pick holds back for a cycle
  output logic [ENTRIES-1:0] entry_shadowed,

  // entry written at the end of C2, one-hot
  output logic [ENTRIES-1:0] write_select,

  // payload of the column command issued in the previous cycle (C5), with the burst chop in place of
  // the auto-precharge bit
  output logic [PAYLOAD_BITS-1:0] granted_payload
);

  localparam int HISTORY = WINDOW + 1;
  localparam int COUNT_TREE = 64;
  localparam int AGE_TREE = 64;
  localparam logic [5:0] NO_MATCH = 6'd63;

  // T_RRD_L and T_CCD_L are 4-bit registers, so an ACT or column command older than this can't bind
  // them. Writes are looked up over the whole window for T_WTR_L and T_CCD_L_WR.
  localparam int GROUP_SPAN = 16;

  // window command kinds
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_ACT = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_READ_AUTO = 4'd3;
  localparam logic [3:0] KIND_WRITE = 4'd4;
  localparam logic [3:0] KIND_WRITE_AUTO = 4'd5;
  localparam logic [3:0] KIND_PRE = 4'd6;
  localparam logic [3:0] KIND_PRE_SAME_BANK = 4'd7;
  localparam logic [3:0] KIND_PRE_ALL = 4'd8;

  // bank state and countdowns of one entry, and its wait on an older request
  typedef struct packed {
    logic [1:0] state;
    logic [5:0] bank_wait;
    logic [3:0] activate_wait;
    logic [5:0] column_wait;
    logic dependent;
  } progress_t;

  // issue record as the entries see it, with the countdown values that depend on it alone
  typedef struct packed {
    logic activate;
    logic column;
    logic write;
    logic auto_pre;
    logic precharge;
    logic precharge_same_bank;
    logic precharge_all;
    logic [5:0] bank_near;
    logic [5:0] bank_far;
    logic [5:0] column_load;
    logic [5:0] column_load_write;
  } broadcast_t;

  // spacings less the two cycles that the pipeline covers
  typedef struct packed {
    logic [5:0] rcd;
    logic [5:0] ras;
    logic [5:0] rtp;
    logic [5:0] wrp;
    logic [5:0] rp;
    logic [5:0] read_auto;
    logic [5:0] write_auto;
    logic [3:0] rrd_l;
    logic [3:0] ccd_l;
    logic [5:0] write_to_read;
    logic [5:0] write_to_write;
  } spacing_t;

  // one command of the window
  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] rank;
    logic [2:0] group;
    logic [1:0] bank;
  } past_t;

  // youngest match of each kind in the window, as an age in cycles
  typedef struct packed {
    logic [5:0] bank_activate;
    logic [5:0] bank_read;
    logic [5:0] bank_write;
    logic [5:0] bank_precharge;
    logic [5:0] bank_auto;
    logic bank_auto_write;
    logic [5:0] group_activate;
    logic [5:0] group_column;
    logic [5:0] group_write;
  } ages_t;

  function automatic logic [5:0] count_down(input logic [5:0] value);
    return value == 6'd0 ? 6'd0 : value - 6'd1;
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return first > second ? first : second;
  endfunction

  function automatic logic [5:0] remaining(input logic [5:0] spacing, input logic [5:0] age);
    return spacing > age ? spacing - age : 6'd0;
  endfunction

  function automatic logic timing_clear(input progress_t progress);
    logic bank_clear;
    bank_clear = progress.bank_wait == 6'd0;
    case (progress.state)
      BANK_CLOSED: return bank_clear && progress.activate_wait == 4'd0;
      BANK_HIT: return bank_clear && progress.column_wait == 6'd0;
      default: return bank_clear;
    endcase
  endfunction

  // One cycle of an entry: countdowns run down, and the issue record sets the bank state and raises
  // the countdowns of the entries of its bank, group or rank. The values that depend on the record
  // alone come with it, so an entry only decides whether to load one, by one compare at most.
  function automatic progress_t advance(
    input progress_t current,
    input logic entry_write,
    input logic same_rank,
    input logic same_group,
    input logic same_bank,
    input logic same_bank_index,
    input logic same_row,
    input broadcast_t record,
    input spacing_t spacing
  );
    progress_t next;
    logic column_here;
    logic closes;
    logic raise_bank;
    logic activate_here;
    logic close_here;
    logic load_bank;
    logic load_column;

    // Group spacings. A write in the group loads the longest wait an entry can have, and a read
    // raises a read's wait to T_CCD_L only if that is longer than the wait running. A write's wait
    // can't be longer then, because a read comes T_WTR_L after the last write of its group.
    next = current;
    next.activate_wait = record.activate && same_group ? spacing.rrd_l
      : 4'(count_down({2'd0, current.activate_wait}));
    load_column = record.column && same_group
      && (entry_write || record.write || {2'd0, spacing.ccd_l} >= current.column_wait);
    if (load_column)
      next.column_wait = entry_write ? record.column_load_write : record.column_load;
    else
      next.column_wait = count_down(current.column_wait);

    // bank state; a raise loads the floor only if it ends later than the wait running
    column_here = record.column && same_bank;
    closes = (record.precharge && same_bank)
      || (record.precharge_same_bank && same_bank_index)
      || (record.precharge_all && same_rank);
    raise_bank = (column_here && !record.auto_pre && current.state == BANK_CONFLICT)
      || (closes && current.state == BANK_CLOSED);
    activate_here = record.activate && same_bank;
    close_here = (column_here && record.auto_pre) || closes;

    load_bank = raise_bank ? record.bank_near >= current.bank_wait : activate_here || close_here;
    if (!load_bank)
      next.bank_wait = count_down(current.bank_wait);
    else if (raise_bank || (activate_here && same_row))
      next.bank_wait = record.bank_near;
    else
      next.bank_wait = record.bank_far;

    if (!raise_bank && activate_here)
      next.state = same_row ? BANK_HIT : BANK_CONFLICT;
    else if (!raise_bank && close_here)
      next.state = BANK_CLOSED;

    return next;
  endfunction

  // Ready flag of a request written in C2, worked out from its countdowns being 1 or less and the
  // same events as advance(), so that no compare follows the C2 arithmetic.
  function automatic logic clear_after(
    input logic [1:0] state,
    input logic bank_low,
    input logic activate_low,
    input logic column_low,
    input logic entry_write,
    input logic same_rank,
    input logic same_group,
    input logic same_bank,
    input logic same_bank_index,
    input logic same_row,
    input broadcast_t record,
    input spacing_t spacing
  );
    logic column_here;
    logic closes;
    logic raise_bank;
    logic activate_here;
    logic close_here;
    logic bank_clear;
    logic activate_clear;
    logic column_clear;
    logic [1:0] next_state;

    column_here = record.column && same_bank;
    closes = (record.precharge && same_bank)
      || (record.precharge_same_bank && same_bank_index)
      || (record.precharge_all && same_rank);
    raise_bank = (column_here && !record.auto_pre && state == BANK_CONFLICT)
      || (closes && state == BANK_CLOSED);
    activate_here = record.activate && same_bank;
    close_here = (column_here && record.auto_pre) || closes;

    if (raise_bank)
      bank_clear = bank_low && record.bank_near == 6'd0;
    else if (activate_here && same_row)
      bank_clear = record.bank_near == 6'd0;
    else if (activate_here || close_here)
      bank_clear = record.bank_far == 6'd0;
    else
      bank_clear = bank_low;

    activate_clear = record.activate && same_group ? spacing.rrd_l == 4'd0 : activate_low;

    if (!(record.column && same_group))
      column_clear = column_low;
    else if (record.write)
      column_clear = (entry_write ? spacing.write_to_write : spacing.write_to_read) == 6'd0;
    else if (entry_write)
      column_clear = spacing.ccd_l == 4'd0;
    else
      column_clear = column_low && spacing.ccd_l == 4'd0;

    next_state = state;
    if (!raise_bank && activate_here)
      next_state = same_row ? BANK_HIT : BANK_CONFLICT;
    else if (!raise_bank && close_here)
      next_state = BANK_CLOSED;

    case (next_state)
      BANK_CLOSED: return bank_clear && activate_clear;
      BANK_HIT: return bank_clear && column_clear;
      default: return bank_clear;
    endcase
  endfunction

  // a spacing less an age is 1 or less
  function automatic logic low(input logic [5:0] spacing, input logic [5:0] age);
    return {1'b0, spacing} <= {1'b0, age} + 7'd1;
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] lowest_slot(input logic [QUEUE_DEPTH-1:0] bits);
    logic [QUEUE_DEPTH-1:0] seen;
    seen = bits;
    for (int shift = 1; shift < QUEUE_DEPTH; shift = shift * 2)
      seen = seen | (seen << shift);
    return bits & ~(seen << 1);
  endfunction

  // Age of the youngest match (NO_MATCH if none) and the mark it carries, by a tree of 2:1 selects
  function automatic logic [6:0] youngest(input logic [HISTORY-1:0] hits, input logic [HISTORY-1:0] marks);
    logic found [AGE_TREE];
    logic mark [AGE_TREE];
    logic [5:0] age [AGE_TREE];
    for (int k = 0; k < AGE_TREE; k++) begin
      found[k] = k < HISTORY ? hits[k] : 1'b0;
      mark[k] = k < HISTORY ? marks[k] : 1'b0;
      age[k] = 6'(k);
    end
    for (int width = AGE_TREE / 2; width >= 1; width = width / 2)
      for (int k = 0; k < width; k++) begin
        age[k] = found[2 * k] ? age[2 * k] : age[2 * k + 1];
        mark[k] = found[2 * k] ? mark[2 * k] : mark[2 * k + 1];
        found[k] = found[2 * k] || found[2 * k + 1];
      end
    return found[0] ? {mark[0], age[0]} : {1'b0, NO_MATCH};
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [QUEUE_DEPTH-1:0] one_hot);
    logic [SLOT_BITS-1:0] number;
    number = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (one_hot[k])
        number = number | SLOT_BITS'(k);
    return number;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_number(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_BITS-1:0] number;
    number = '0;
    for (int k = 0; k < ENTRIES; k++)
      if (one_hot[k])
        number = number | ENTRY_BITS'(k);
    return number;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_of(input logic write, input logic [SLOT_BITS-1:0] slot);
    return write ? ENTRY_BITS'(QUEUE_DEPTH) + ENTRY_BITS'(slot) : ENTRY_BITS'(slot);
  endfunction

  // three free slots or more, by a balanced tree of saturating counts
  function automatic logic three_free(input logic [QUEUE_DEPTH-1:0] free);
    logic [1:0] count [COUNT_TREE];
    logic [2:0] sum;
    for (int k = 0; k < COUNT_TREE; k++)
      count[k] = k < QUEUE_DEPTH ? {1'b0, free[k]} : 2'd0;
    for (int width = COUNT_TREE / 2; width >= 1; width = width / 2)
      for (int k = 0; k < width; k++) begin
        sum = {1'b0, count[2 * k]} + {1'b0, count[2 * k + 1]};
        count[k] = sum > 3'd3 ? 2'd3 : sum[1:0];
      end
    return count[0] == 2'd3;
  endfunction

  // Precomputed spacings. An auto-precharge is charged as if the bank's ACT came T_RCD before the
  // column command, the latest it can have come, so no entry needs to keep its ACT time.
  spacing_t spacing;
  logic [5:0] ras_after_rcd;

  assign ras_after_rcd = timing.t_ras - timing.t_rcd;

  always_ff @(posedge clk) begin
    spacing.rcd <= timing.t_rcd - 6'd2;
    spacing.ras <= timing.t_ras - 6'd2;
    spacing.rtp <= timing.t_rtp - 6'd2;
    spacing.wrp <= timing.t_wrp - 6'd2;
    spacing.rp <= timing.t_rp - 6'd2;
    spacing.read_auto <= larger(timing.t_rtp, ras_after_rcd) + timing.t_rp - 6'd2;
    spacing.write_auto <= larger(timing.t_wrp, ras_after_rcd) + timing.t_rp - 6'd2;
    spacing.rrd_l <= timing.t_rrd_l - 4'd2;
    spacing.ccd_l <= timing.t_ccd_l - 4'd2;
    spacing.write_to_read <= larger(timing.t_wtr_l, {2'd0, timing.t_ccd_l}) - 6'd2;
    spacing.write_to_write <= larger(timing.t_ccd_l_wr, {2'd0, timing.t_ccd_l}) - 6'd2;
  end

  // issue record
  broadcast_t record;
  logic [ENTRIES-1:0] granted;

  // The countdown values that come with the record are two bank waits and the column waits of a read
  // and a write of its group. The near bank wait is the floor that a column command or precharge
  // raises a waiting entry to, or T_RCD after an ACT to the entry's row. The far one is the wait of
  // an entry that the record closes, or T_RAS after an ACT to another row.
  always_comb begin
    record.activate = issue_activate;
    record.column = issue_column;
    record.write = issue_write;
    record.auto_pre = issue.auto_pre;
    record.precharge = issue_precharge;
    record.precharge_same_bank = issue_precharge_same_bank;
    record.precharge_all = issue_precharge_all;
    if (issue_column) begin
      record.bank_near = record.write ? spacing.wrp : spacing.rtp;
      record.bank_far = record.write ? spacing.write_auto : spacing.read_auto;
    end else if (issue_activate) begin
      record.bank_near = spacing.rcd;
      record.bank_far = spacing.ras;
    end else begin
      record.bank_near = spacing.rp;
      record.bank_far = spacing.rp;
    end
    record.column_load = record.write ? spacing.write_to_read : {2'd0, spacing.ccd_l};
    record.column_load_write = record.write ? spacing.write_to_write : {2'd0, spacing.ccd_l};
  end

  always_comb begin
    granted = '0;
    if (record.column && issue_from_entry)
      granted[issue_entry] = 1'b1;
  end

  // C0: input register
  logic accept;
  logic input_valid;
  logic [REQ_BITS-1:0] input_data;
  logic input_clk;

  assign accept = req_valid && req_ready;

  serpa_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk)
    input_data <= req_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  // slot allocation
  logic [QUEUE_DEPTH-1:0] read_allocated;
  logic [QUEUE_DEPTH-1:0] write_allocated;
  logic input_write;
  logic [QUEUE_DEPTH-1:0] new_slot;
  logic [QUEUE_DEPTH-1:0] read_freed;
  logic [QUEUE_DEPTH-1:0] write_freed;

  assign input_write = input_data[REQ_WRITE];
  assign new_slot = lowest_slot(input_write ? ~write_allocated : ~read_allocated);
  assign read_freed = granted[QUEUE_DEPTH-1:0];
  assign write_freed = granted[ENTRIES-1:QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_allocated <= '0;
      write_allocated <= '0;
    end else begin
      read_allocated <= (read_allocated | (input_valid && !input_write ? new_slot : '0)) & ~read_freed;
      write_allocated <= (write_allocated | (input_valid && input_write ? new_slot : '0)) & ~write_freed;
    end
  end

  assign space_available = three_free(~read_allocated) && three_free(~write_allocated);

  // C1 stage
  logic stage1_valid;
  logic [REQ_BITS-1:0] stage1_data;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic stage1_clk;

  serpa_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(input_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= input_data;
    stage1_slot <= slot_number(new_slot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= input_valid;
  end

  logic stage1_write;
  logic [2:0] stage1_rank;
  logic [2:0] stage1_group;
  logic [1:0] stage1_bank;
  logic [17:0] stage1_row;
  logic [6:0] stage1_column_high;

  assign stage1_write = stage1_data[REQ_WRITE];
  assign stage1_rank = stage1_data[REQ_RANK_HI:REQ_RANK_LO];
  assign stage1_group = stage1_data[REQ_GROUP_HI:REQ_GROUP_LO];
  assign stage1_bank = stage1_data[REQ_BANK_HI:REQ_BANK_LO];
  assign stage1_row = stage1_data[REQ_ROW_HI:REQ_ROW_LO];
  assign stage1_column_high = stage1_data[REQ_COL_HI:REQ_COL_LO+4];

  assign lookup_valid = stage1_valid;
  assign lookup_rank = stage1_rank;
  assign lookup_group = stage1_group;
  assign lookup_bank = stage1_bank;
  assign lookup_row = stage1_row;

  // Payload RAMs. The entry keeps the auto-precharge bit, so the RAM word carries the burst chop in
  // its place.
  logic [PAYLOAD_BITS-1:0] stage1_payload;
  logic [PAYLOAD_BITS-1:0] read_payload;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic [SLOT_BITS-1:0] granted_slot;
  logic granted_write;
  logic payload_from_write;

  assign stage1_payload = {stage1_data[PAYLOAD_BITS-1:1], stage1_data[REQ_CHOP]};
  assign granted_write = issue_entry >= ENTRY_BITS'(QUEUE_DEPTH);
  assign granted_slot = SLOT_BITS'(granted_write ? issue_entry - ENTRY_BITS'(QUEUE_DEPTH) : issue_entry);

  serpa_payload_ram u_read_payload (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(record.column && issue_from_entry && !granted_write),
    .read_address(granted_slot),
    .read_data(read_payload),
    .write_enable(stage1_valid && !stage1_write),
    .write_address(stage1_slot),
    .write_data(stage1_payload)
  );

  serpa_payload_ram u_write_payload (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(record.column && issue_from_entry && granted_write),
    .read_address(granted_slot),
    .read_data(write_payload),
    .write_enable(stage1_valid && stage1_write),
    .write_address(stage1_slot),
    .write_data(stage1_payload)
  );

  always_ff @(posedge clk)
    payload_from_write <= granted_write;

  assign granted_payload = payload_from_write ? write_payload : read_payload;

  // Window of the last WINDOW commands, slot 0 the most recent. The library flops have only an
  // inverted output, so every other slot holds the complement and the shift needs no inverters. Only
  // the command kinds are reset.
  localparam logic [4*WINDOW-1:0] KIND_RESET = (4 * WINDOW)'({((WINDOW + 1) / 2){~KIND_NONE, KIND_NONE}});

  logic [WINDOW-1:0][3:0] window_kind;
  logic [WINDOW-1:0][7:0] window_place;
  past_t [HISTORY-1:0] history;
  past_t latest;
  logic window_busy;
  logic window_clk;

  always_comb begin
    latest.rank = issue.rank;
    latest.group = issue.group;
    latest.bank = issue.bank;
    if (issue_activate)
      latest.kind = KIND_ACT;
    else if (issue_column && issue_write)
      latest.kind = issue.auto_pre ? KIND_WRITE_AUTO : KIND_WRITE;
    else if (issue_column)
      latest.kind = issue.auto_pre ? KIND_READ_AUTO : KIND_READ;
    else if (issue_precharge)
      latest.kind = KIND_PRE;
    else if (issue_precharge_same_bank)
      latest.kind = KIND_PRE_SAME_BANK;
    else if (issue_precharge_all)
      latest.kind = KIND_PRE_ALL;
    else
      latest.kind = KIND_NONE;
  end

  assign history[0] = latest;

  for (genvar k = 0; k < WINDOW; k++) begin : g_history
    if (k % 2 == 1) begin : g_inverted
      assign history[k + 1] = {~window_kind[k], ~window_place[k]};
    end else begin : g_plain
      assign history[k + 1] = {window_kind[k], window_place[k]};
    end
  end

  always_comb begin
    window_busy = 1'b0;
    for (int k = 1; k < HISTORY; k++)
      window_busy = window_busy || history[k].kind != KIND_NONE;
  end

  serpa_clock_gate u_window_gate (
    .clk(clk),
    .enable(latest.kind != KIND_NONE || window_busy || !rst_n),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n)
      window_kind <= KIND_RESET;
    else
      window_kind <= {~window_kind[WINDOW-2:0], latest.kind};
    window_place <= {~window_place[WINDOW-2:0], latest.rank, latest.group, latest.bank};
  end

  // C1: youngest command of each kind that binds this request. Only the youngest column command
  // with auto-precharge counts, because the bank's next ACT waited for the older one to end.
  ages_t ages;

  always_comb begin
    logic [HISTORY-1:0] bank_activate;
    logic [HISTORY-1:0] bank_read;
    logic [HISTORY-1:0] bank_write;
    logic [HISTORY-1:0] bank_precharge;
    logic [HISTORY-1:0] bank_auto;
    logic [HISTORY-1:0] write_auto;
    logic [HISTORY-1:0] group_activate;
    logic [HISTORY-1:0] group_column;
    logic [HISTORY-1:0] group_write;

    for (int k = 0; k < HISTORY; k++) begin
      logic same_rank;
      logic same_group;
      logic same_bank;
      logic same_bank_index;
      logic read;
      logic write;
      logic recent;

      same_rank = history[k].rank == stage1_rank;
      same_group = same_rank && history[k].group == stage1_group;
      same_bank_index = same_rank && history[k].bank == stage1_bank;
      same_bank = same_group && history[k].bank == stage1_bank;
      read = history[k].kind == KIND_READ || history[k].kind == KIND_READ_AUTO;
      write = history[k].kind == KIND_WRITE || history[k].kind == KIND_WRITE_AUTO;
      recent = k < GROUP_SPAN;

      bank_activate[k] = same_bank && history[k].kind == KIND_ACT;
      bank_read[k] = same_bank && read;
      bank_write[k] = same_bank && write;
      bank_precharge[k] = (same_bank && history[k].kind == KIND_PRE)
        || (same_bank_index && history[k].kind == KIND_PRE_SAME_BANK)
        || (same_rank && history[k].kind == KIND_PRE_ALL);
      bank_auto[k] = same_bank && (history[k].kind == KIND_READ_AUTO || history[k].kind == KIND_WRITE_AUTO);
      write_auto[k] = history[k].kind == KIND_WRITE_AUTO;
      group_activate[k] = recent && same_group && history[k].kind == KIND_ACT;
      group_column[k] = recent && same_group && (read || write);
      group_write[k] = same_group && write;
    end

    ages.bank_activate = 6'(youngest(bank_activate, '0));
    ages.bank_read = 6'(youngest(bank_read, '0));
    ages.bank_write = 6'(youngest(bank_write, '0));
    ages.bank_precharge = 6'(youngest(bank_precharge, '0));
    {ages.bank_auto_write, ages.bank_auto} = youngest(bank_auto, write_auto);
    ages.group_activate = 6'(youngest(group_activate, '0));
    ages.group_column = 6'(youngest(group_column, '0));
    ages.group_write = 6'(youngest(group_write, '0));
  end

  // C1: same-address compare against the tail of each address chain and the request in C2. Reads to
  // one address are chained as well, because a write must follow every older read but can name only
  // one of them.
  logic [ENTRIES-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0][6:0] entry_column_high;
  logic [ENTRIES-1:0] older_match;
  logic stage2_match;
  logic stage1_dependent;
  logic [ENTRY_BITS-1:0] stage1_predecessor;

  logic stage2_valid;
  logic [ENTRY_BITS-1:0] stage2_entry;
  logic stage2_write;
  logic [2:0] stage2_rank;
  logic [2:0] stage2_group;
  logic [1:0] stage2_bank;
  logic [17:0] stage2_row;
  logic [6:0] stage2_column_high;
  logic stage2_auto_pre;
  logic stage2_dependent;
  logic [ENTRY_BITS-1:0] stage2_predecessor;
  ages_t stage2_ages;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      older_match[i] = entry_valid[i] && entry_tail[i] && !granted[i]
        && entry_rank[i] == stage1_rank
        && entry_group[i] == stage1_group
        && entry_bank[i] == stage1_bank
        && entry_row[i] == stage1_row
        && entry_column_high[i] == stage1_column_high;
  end

  assign stage2_match = stage2_valid
    && stage2_rank == stage1_rank
    && stage2_group == stage1_group
    && stage2_bank == stage1_bank
    && stage2_row == stage1_row
    && stage2_column_high == stage1_column_high;

  // The request in C2 is the youngest of all, and the tail bit it clears is still set, so it wins.
  assign stage1_dependent = stage2_match || older_match != '0;
  assign stage1_predecessor = stage2_match ? stage2_entry : entry_number(older_match);

  // C2 stage
  logic stage2_clk;

  serpa_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_entry <= entry_of(stage1_write, stage1_slot);
    stage2_write <= stage1_write;
    stage2_rank <= stage1_rank;
    stage2_group <= stage1_group;
    stage2_bank <= stage1_bank;
    stage2_row <= stage1_row;
    stage2_column_high <= stage1_column_high;
    stage2_auto_pre <= stage1_data[REQ_AUTO_PRE];
    stage2_dependent <= stage1_dependent;
    stage2_predecessor <= stage1_predecessor;
    stage2_ages <= ages;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  // C2: countdowns for each bank state, each brought up to date with this cycle's issue record
  progress_t start_closed;
  progress_t start_hit;
  progress_t start_conflict;
  progress_t written_closed;
  progress_t written_hit;
  progress_t written_conflict;
  progress_t written;
  logic written_ready;
  logic activate_low;
  logic column_low;
  logic clear_closed;
  logic clear_hit;
  logic clear_conflict;
  logic stage2_same_rank;
  logic stage2_same_group;
  logic stage2_same_bank;
  logic stage2_same_bank_index;
  logic stage2_same_row;
  logic stage2_wait_ends;
  logic [5:0] start_closed_auto;

  // a wait carried into C2 ends with the column command of the request it names
  assign stage2_wait_ends = record.column && issue_from_entry && issue_entry == stage2_predecessor;

  assign start_closed_auto = stage2_ages.bank_auto_write ? spacing.write_auto : spacing.read_auto;
  assign stage2_same_rank = issue.valid && issue.rank == stage2_rank;
  assign stage2_same_group = stage2_same_rank && issue.group == stage2_group;
  assign stage2_same_bank = stage2_same_group && issue.bank == stage2_bank;
  assign stage2_same_bank_index = stage2_same_rank && issue.bank == stage2_bank;
  assign stage2_same_row = issue.row == stage2_row;

  always_comb begin
    progress_t common;
    logic [5:0] after_write;

    after_write = remaining(stage2_write ? spacing.write_to_write : spacing.write_to_read,
      stage2_ages.group_write);
    common.state = BANK_CLOSED;
    common.bank_wait = 6'd0;
    common.activate_wait = 4'(remaining({2'd0, spacing.rrd_l}, stage2_ages.group_activate));
    common.column_wait = larger(remaining({2'd0, spacing.ccd_l}, stage2_ages.group_column), after_write);
    common.dependent = stage2_dependent && !stage2_wait_ends;

    start_closed = common;
    start_closed.bank_wait = larger(
      remaining(spacing.rp, stage2_ages.bank_precharge),
      remaining(start_closed_auto, stage2_ages.bank_auto));

    start_hit = common;
    start_hit.state = BANK_HIT;
    start_hit.bank_wait = remaining(spacing.rcd, stage2_ages.bank_activate);

    start_conflict = common;
    start_conflict.state = BANK_CONFLICT;
    start_conflict.bank_wait = larger(
      remaining(spacing.ras, stage2_ages.bank_activate),
      larger(
        remaining(spacing.rtp, stage2_ages.bank_read),
        remaining(spacing.wrp, stage2_ages.bank_write)));
  end

  assign written_closed = advance(start_closed, stage2_write, stage2_same_rank, stage2_same_group,
    stage2_same_bank, stage2_same_bank_index, stage2_same_row, record, spacing);
  assign written_hit = advance(start_hit, stage2_write, stage2_same_rank, stage2_same_group,
    stage2_same_bank, stage2_same_bank_index, stage2_same_row, record, spacing);
  assign written_conflict = advance(start_conflict, stage2_write, stage2_same_rank, stage2_same_group,
    stage2_same_bank, stage2_same_bank_index, stage2_same_row, record, spacing);

  assign activate_low = low({2'd0, spacing.rrd_l}, stage2_ages.group_activate);
  assign column_low = low({2'd0, spacing.ccd_l}, stage2_ages.group_column)
    && low(stage2_write ? spacing.write_to_write : spacing.write_to_read, stage2_ages.group_write);

  assign clear_closed = clear_after(BANK_CLOSED,
    low(spacing.rp, stage2_ages.bank_precharge) && low(start_closed_auto, stage2_ages.bank_auto),
    activate_low, column_low, stage2_write, stage2_same_rank, stage2_same_group, stage2_same_bank,
    stage2_same_bank_index, stage2_same_row, record, spacing);
  assign clear_hit = clear_after(BANK_HIT, low(spacing.rcd, stage2_ages.bank_activate),
    activate_low, column_low, stage2_write, stage2_same_rank, stage2_same_group, stage2_same_bank,
    stage2_same_bank_index, stage2_same_row, record, spacing);
  assign clear_conflict = clear_after(BANK_CONFLICT,
    low(spacing.ras, stage2_ages.bank_activate) && low(spacing.rtp, stage2_ages.bank_read)
      && low(spacing.wrp, stage2_ages.bank_write),
    activate_low, column_low, stage2_write, stage2_same_rank, stage2_same_group, stage2_same_bank,
    stage2_same_bank_index, stage2_same_row, record, spacing);

  // The lookup result comes late in C2, so it only selects among finished alternatives.
  always_comb begin
    case (lookup_state)
      BANK_HIT: begin
        written = written_hit;
        written_ready = clear_hit;
      end
      BANK_CONFLICT: begin
        written = written_conflict;
        written_ready = clear_conflict;
      end
      default: begin
        written = written_closed;
        written_ready = clear_closed;
      end
    endcase
    written_ready = written_ready && !written.dependent;
  end

  always_comb begin
    write_select = '0;
    if (stage2_valid)
      write_select[stage2_entry] = 1'b1;
  end

  // Waits are kept as links from the named entry to the one that waits for it, so the column
  // command of an entry ends its successor's wait by the entry number, not by a compare in every
  // entry. An entry has a successor once its tail bit is clear.
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_successor;
  logic [ENTRIES-1:0] wait_ends;

  always_comb begin
    logic [ENTRY_BITS-1:0] successor;
    logic linked;

    successor = '0;
    linked = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (granted[i]) begin
        successor = successor | entry_successor[i];
        linked = linked | !entry_tail[i];
      end

    wait_ends = '0;
    if (linked)
      wait_ends[successor] = 1'b1;
  end

  // queue entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam logic ENTRY_WRITE = i >= QUEUE_DEPTH;

    logic valid;
    logic tail;
    logic ready;
    logic [2:0] rank;
    logic [2:0] group;
    logic [1:0] bank;
    logic [17:0] row;
    logic [6:0] column_high;
    logic auto_pre;
    logic [ENTRY_BITS-1:0] successor;
    progress_t progress;
    progress_t advanced;
    progress_t progress_next;
    logic write_here;
    logic tail_clear;
    logic counting;
    logic same_rank;
    logic same_group;
    logic same_bank;
    logic same_bank_index;
    logic same_row;
    logic static_clk;
    logic link_clk;
    logic dynamic_clk;

    assign write_here = write_select[i];
    assign tail_clear = stage2_valid && stage2_dependent && stage2_predecessor == ENTRY_BITS'(i);
    assign counting = progress.bank_wait != 6'd0 || progress.activate_wait != 4'd0
      || progress.column_wait != 6'd0;

    // matches with the issue record
    assign same_rank = issue.valid && issue.rank == rank;
    assign same_bank_index = same_rank && issue.bank == bank;
    assign same_group = same_rank && issue.group == group;
    assign same_bank = same_group && issue.bank == bank;
    assign same_row = issue.row == row;

    assign entry_shadowed[i] = issue_one_bank && same_bank;

    always_comb begin
      advanced = advance(progress, ENTRY_WRITE, same_rank, same_group, same_bank, same_bank_index,
        same_row, record, spacing);
      advanced.dependent = progress.dependent && !wait_ends[i];
    end

    assign progress_next = write_here ? written : advanced;

    // address and request bits, written once
    serpa_clock_gate u_static_gate (
      .clk(clk),
      .enable(write_here || !rst_n),
      .scan_en(scan_en),
      .gated_clk(static_clk)
    );

    always_ff @(posedge static_clk) begin
      rank <= stage2_rank;
      group <= stage2_group;
      bank <= stage2_bank;
      row <= stage2_row;
      column_high <= stage2_column_high;
      auto_pre <= stage2_auto_pre;
    end

    // the request that waits for this one
    serpa_clock_gate u_link_gate (
      .clk(clk),
      .enable(tail_clear || !rst_n),
      .scan_en(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk)
      successor <= stage2_entry;

    // State, countdowns and waits. Only the flags are reset, since an entry is written whole before
    // it becomes valid.
    serpa_clock_gate u_dynamic_gate (
      .clk(clk),
      .enable(write_here || (valid && (issue.valid || counting || tail_clear)) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(dynamic_clk)
    );

    always_ff @(posedge dynamic_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        tail <= 1'b0;
        ready <= 1'b0;
      end else if (write_here) begin
        valid <= 1'b1;
        tail <= 1'b1;
        ready <= written_ready;
      end else begin
        valid <= entry_pending[i];
        tail <= tail && !tail_clear;
        ready <= entry_pending[i] && !advanced.dependent && timing_clear(advanced);
      end
    end

    always_ff @(posedge dynamic_clk)
      progress <= progress_next;

    assign entry_valid[i] = valid;
    assign entry_tail[i] = tail;
    assign entry_successor[i] = successor;
    assign entry_ready[i] = ready;
    assign entry_pending[i] = valid && !granted[i];
    assign entry_dependent[i] = progress.dependent;
    assign entry_state[i] = progress.state;
    assign entry_rank[i] = rank;
    assign entry_group[i] = group;
    assign entry_bank[i] = bank;
    assign entry_row[i] = row;
    assign entry_column_high[i] = column_high;
    assign entry_auto_pre[i] = auto_pre;
  end

endmodule
