// Bank state of one sub-channel, with the open flags in flops and the open rows and activate
// counts (RAA) in four single-port RAMs, RAM k holding bank k of every bank group at address
// {rank, group}. ACTs reach the RAMs through a four-word update buffer per RAM, written back by a
// read and a write in cycles without a lookup of that RAM, and the C2 lookup takes the row from the
// buffer when it holds the word. A REF or RFM marks its banks for a sweep that brings their eight
// words through the same buffer, once the rank has no word left in the buffers, so a decrement
// never meets a buffered word, and decrement_pending holds the rank's ACTs until then. When
// RFM_ENABLE, RAA_IMT or RAA_MMT changes, a scan reads every count back and compares it again,
// with ACTs held from each rank until its words have been read.
module serpa_bank_table
  import serpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  timing_cfg_t timing,
  input  issue_t issue,

  // lookup, address in C1 and state in C2
  input  logic lookup_valid,
  input  logic [2:0] lookup_rank,
  input  logic [2:0] lookup_group,
  input  logic [1:0] lookup_bank,
  input  logic [17:0] lookup_row,
  output bank_state_t lookup_state,

  input  logic clear_start,
  input  logic [8:0] raa_restart,
  input  logic [RANKS-1:0] rfm_chain,
  output logic clear_done,

  output logic rfm_request_valid,
  output logic [2:0] rfm_request_rank,
  output logic [RANKS-1:0] raa_block,
  output logic [RANKS-1:0] raa_pending,
  output logic [RANKS-1:0][BANKS-1:0] decrement_pending,
  output logic activate_hold,
  output logic buffer_nearly_full
);

  localparam int WORDS = 4;
  localparam logic [2:0] STARVE_LIMIT = 3'd4;
  localparam logic [5:0] SWEEP_LATE = 6'd32;
  localparam logic [8:0] RAA_MAX = 9'd511;

  // Until a word is loaded from its RAM, count holds the number of ACTs since it entered the
  // buffer, and decrement marks a sweep word whose refresh decrement comes before them. Swept
  // marks a word that the sweep brought in, until it leaves.
  typedef struct packed {
    logic valid;
    logic swept;
    logic [2:0] rank;
    logic [2:0] group;
    logic row_known;
    logic [17:0] row;
    logic loaded;
    logic activated;
    logic decrement;
    logic [8:0] count;
  } update_t;

  function automatic logic [8:0] saturate(input logic [9:0] sum);
    return sum > {1'b0, RAA_MAX} ? RAA_MAX : sum[8:0];
  endfunction

  logic flush;

  assign flush = !rst_n || clear_start;

  // issue record
  logic issue_activate;
  logic issue_close;
  logic issue_close_bank;
  logic issue_close_rank;
  logic issue_decrement_rank;
  logic issue_decrement_bank;
  logic issue_rfm;

  assign issue_activate = issue.valid && issue.command == CMD_ACT;
  assign issue_close = issue.valid && (issue.command == CMD_PRE
    || ((issue.command == CMD_RD || issue.command == CMD_WR) && issue.auto_pre));
  assign issue_close_bank = issue.valid && issue.command == CMD_PRE_SB;
  assign issue_close_rank = issue.valid && issue.command == CMD_PRE_ALL;
  assign issue_rfm = issue.valid && issue.command == CMD_RFM_ALL;
  assign issue_decrement_rank = (issue_rfm && !rfm_chain[issue.rank])
    || (issue.valid && issue.command == CMD_REF_ALL);
  assign issue_decrement_bank = issue.valid && issue.command == CMD_REF_SB;

  // open flags, bit {group, bank} of each rank
  logic [RANKS-1:0][GROUPS*BANKS-1:0] bank_open;

  for (genvar r = 0; r < RANKS; r++) begin : g_open
    logic open_enable;
    logic open_clk;
    logic [GROUPS*BANKS-1:0] flags;
    logic [GROUPS*BANKS-1:0] flags_next;

    assign open_enable = flush || (issue.rank == 3'(r) && (issue_activate || issue_close
      || issue_close_bank || issue_close_rank));

    always_comb begin
      flags_next = flags;
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < BANKS; k++) begin
          if (issue.group == 3'(g) && issue.bank == 2'(k)) begin
            if (issue_activate)
              flags_next[g * BANKS + k] = 1'b1;
            if (issue_close)
              flags_next[g * BANKS + k] = 1'b0;
          end
          if ((issue_close_bank && issue.bank == 2'(k)) || issue_close_rank)
            flags_next[g * BANKS + k] = 1'b0;
        end
    end

    serpa_clock_gate u_open_gate (
      .clk(clk),
      .enable(open_enable),
      .scan_en(scan_en),
      .gated_clk(open_clk)
    );

    always_ff @(posedge open_clk) begin
      if (flush)
        flags <= '0;
      else
        flags <= flags_next;
    end

    assign bank_open[r] = flags;
  end

  // clear after reset
  logic clearing;
  logic [5:0] clear_address;
  logic clear_clk;

  serpa_clock_gate u_clear_gate (
    .clk(clk),
    .enable(!rst_n || clear_start || clearing),
    .scan_en(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clearing <= clear_address != '1;
      clear_address <= clear_address + 6'd1;
      clear_done <= clear_address == '1;
    end
  end

  // RAM ports
  logic [BANKS-1:0] ram_enable;
  logic [BANKS-1:0] ram_write;
  logic [BANKS-1:0][5:0] ram_address;
  logic [BANKS-1:0][27:0] ram_write_data;
  logic [BANKS-1:0][27:0] ram_read_data;

  serpa_bank_ram u_bank_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  serpa_bank_ram u_bank_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  serpa_bank_ram u_bank_ram2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(ram_write_data[2]),
    .read_data(ram_read_data[2])
  );

  serpa_bank_ram u_bank_ram3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(ram_write_data[3]),
    .read_data(ram_read_data[3])
  );

  // update buffers and sweeps
  update_t [BANKS-1:0][WORDS-1:0] buffer;
  update_t [BANKS-1:0][WORDS-1:0] buffer_next;
  logic [BANKS-1:0][WORDS-1:0] buffer_enable;
  logic [BANKS-1:0][RANKS-1:0] sweep_pending;
  logic [BANKS-1:0][RANKS-1:0] sweep_pending_next;
  logic [BANKS-1:0] sweeping;
  logic [BANKS-1:0] sweeping_next;
  logic [BANKS-1:0][2:0] sweep_rank;
  logic [BANKS-1:0][2:0] sweep_rank_next;
  logic [BANKS-1:0][2:0] sweep_group;
  logic [BANKS-1:0][2:0] sweep_group_next;
  logic [RANKS-1:0] decrement_imt;
  logic [BANKS-1:0] loading;
  logic [BANKS-1:0][1:0] loading_word;
  logic [BANKS-1:0] loading_next;
  logic [BANKS-1:0][1:0] loading_word_next;
  logic [BANKS-1:0][7:0] loading_amount;
  logic [BANKS-1:0][7:0] loading_amount_next;
  logic [BANKS-1:0][2:0] starve;
  logic [BANKS-1:0][2:0] starve_next;
  logic [BANKS-1:0] load_check;
  logic [BANKS-1:0][8:0] load_count;
  logic [BANKS-1:0][2:0] load_rank;
  logic [BANKS-1:0][2:0] room_spare;
  logic [BANKS-1:0] room_write;
  logic [BANKS-1:0][1:0] write_word;
  logic [BANKS-1:0] sweep_waiting;
  logic [BANKS-1:0] sweep_busy;
  logic [BANKS-1:0][5:0] sweep_age;
  logic [BANKS-1:0][5:0] sweep_age_next;

  // threshold scan, one address of all four RAMs at a time
  logic scan_active;
  logic [5:0] scan_address;
  logic [BANKS-1:0] scan_done;
  logic [BANKS-1:0] scan_wanted;
  logic [BANKS-1:0] scan_read;
  logic [BANKS-1:0] scan_reading;
  logic [2:0] scan_read_rank;
  logic [BANKS-1:0] wrote;
  logic [BANKS-1:0] wrote_next;
  logic [BANKS-1:0][1:0] write_last;
  logic [BANKS-1:0][1:0] write_last_next;

  assign scan_wanted = scan_active ? ~scan_done : '0;

  // Owed decrements. A REF or RFMab issues whatever its rank has buffered, so that neither waits
  // for the write-backs. Its decrement waits here, with the ACTs to its banks held, and its sweep
  // starts once no buffered word could meet it. An owed RFMab's sweep starts once the rank has no
  // word in any buffer, ahead of refresh sweeps. A refresh's sweep of RAM k starts once RAM k holds
  // no word of the rank and no other sweep of the rank runs or waits to load, so ACTs to the other
  // banks of a same-bank refresh cannot hold it off. The amount of every loaded word of the rank
  // then follows decrement_imt. RFMs are not offered while an RFM decrement is owed or swept, so
  // at most one of those waits.
  logic [RANKS-1:0][BANKS-1:0] owed;
  logic [RANKS-1:0][BANKS-1:0] owed_next;
  logic [RANKS-1:0] owed_rfm;
  logic [RANKS-1:0] owed_rfm_next;
  logic [RANKS-1:0] owed_start;
  logic [RANKS-1:0] owed_start_rfm;
  logic [RANKS-1:0] rank_busy;
  logic [BANKS-1:0][RANKS-1:0] sweep_start;

  always_comb begin
    logic [RANKS-1:0] rank_loaded;
    logic [RANKS-1:0] rank_swept;
    logic [BANKS-1:0][RANKS-1:0] ram_loaded;
    logic [RANKS-1:0][BANKS-1:0] start_by_rank;
    logic [BANKS-1:0] issue_banks;

    // Rows are copied to vectors before a bit is picked, as the four-state simulator takes no
    // two variable indices on one packed array.
    rank_loaded = '0;
    rank_swept = '0;
    for (int k = 0; k < BANKS; k++) begin
      update_t [WORDS-1:0] words;
      logic [RANKS-1:0] loaded_row;

      words = buffer[k];
      loaded_row = '0;
      for (int e = 0; e < WORDS; e++)
        if (words[e].valid) begin
          loaded_row[words[e].rank] = 1'b1;
          if (words[e].swept)
            rank_swept[words[e].rank] = 1'b1;
        end
      ram_loaded[k] = loaded_row;
      rank_loaded = rank_loaded | loaded_row;
      rank_swept = rank_swept | sweep_pending[k];
    end
    rank_loaded = rank_loaded | rank_swept;

    owed_next = owed;
    owed_rfm_next = owed_rfm;
    for (int r = 0; r < RANKS; r++) begin
      logic [BANKS-1:0] owed_row;
      logic [BANKS-1:0] go;

      owed_row = owed[r];
      go = '0;
      owed_start_rfm[r] = owed_rfm[r] && !rank_loaded[r];
      owed_start[r] = owed_start_rfm[r];
      if (owed_start_rfm[r]) begin
        go = '1;
        owed_rfm_next[r] = 1'b0;
      end else if (!owed_rfm[r] && !rank_swept[r]) begin
        for (int k = 0; k < BANKS; k++) begin
          logic [RANKS-1:0] loaded_row;

          loaded_row = ram_loaded[k];
          go[k] = owed_row[k] && !loaded_row[r];
        end
        owed_next[r] = owed_row & ~go;
        owed_start[r] = go != '0;
      end
      start_by_rank[r] = go;
    end

    for (int k = 0; k < BANKS; k++) begin
      logic [RANKS-1:0] start_row;

      for (int r = 0; r < RANKS; r++) begin
        logic [BANKS-1:0] go;

        go = start_by_rank[r];
        start_row[r] = go[k];
      end
      sweep_start[k] = start_row;
    end

    for (int k = 0; k < BANKS; k++)
      issue_banks[k] = issue_decrement_bank && issue.bank == 2'(k) || issue.command == CMD_REF_ALL;
    if (issue.valid && issue_rfm)
      owed_rfm_next[issue.rank] = owed_rfm_next[issue.rank] || issue_decrement_rank;
    else if (issue.valid)
      owed_next[issue.rank] = owed_next[issue.rank] | issue_banks;

    if (flush) begin
      owed_next = '0;
      owed_rfm_next = '0;
    end
  end

  logic owed_clk;

  serpa_clock_gate u_owed_gate (
    .clk(clk),
    .enable(flush || issue_decrement_rank || issue_decrement_bank || owed != '0 || owed_rfm != '0),
    .scan_en(scan_en),
    .gated_clk(owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    owed <= owed_next;
    owed_rfm <= owed_rfm_next;
  end

  // ACT to a buffered word, found in all four RAMs at once. The row is taken in this cycle, for
  // the lookup, and the count is raised in the next one by an incrementer that serves every word,
  // because at most one word matches.
  logic [BANKS-1:0][WORDS-1:0] issue_hit;
  logic bump_valid;
  logic [1:0] bump_bank;
  logic [1:0] bump_word;
  logic bump_valid_next;
  logic [1:0] bump_bank_next;
  logic [1:0] bump_word_next;
  logic [BANKS-1:0][WORDS-1:0] bump;
  logic [8:0] raised_count;
  logic merge_check;
  logic [2:0] merge_rank;

  always_comb begin
    bump_valid_next = 1'b0;
    bump_bank_next = '0;
    bump_word_next = '0;
    for (int k = 0; k < BANKS; k++) begin
      update_t [WORDS-1:0] words;
      logic [WORDS-1:0] hit;

      words = buffer[k];
      for (int e = 0; e < WORDS; e++) begin
        hit[e] = issue_activate && issue.bank == 2'(k) && words[e].valid && words[e].rank == issue.rank
          && words[e].group == issue.group;
        if (hit[e]) begin
          bump_valid_next = 1'b1;
          bump_bank_next = bump_bank_next | 2'(k);
          bump_word_next = bump_word_next | 2'(e);
        end
      end
      issue_hit[k] = hit;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      bump_valid <= 1'b0;
    else
      bump_valid <= bump_valid_next;
    bump_bank <= bump_bank_next;
    bump_word <= bump_word_next;
  end

  always_comb begin
    update_t [WORDS-1:0] words;
    update_t target;

    for (int k = 0; k < BANKS; k++) begin
      logic [WORDS-1:0] marked;

      for (int e = 0; e < WORDS; e++)
        marked[e] = bump_valid && bump_bank == 2'(k) && bump_word == 2'(e);
      bump[k] = marked;
    end
    words = buffer[bump_bank];
    target = words[bump_word];
    raised_count = saturate({1'b0, target.count} + 10'd1);
    merge_check = bump_valid && target.loaded;
    merge_rank = target.rank;
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      update_t [WORDS-1:0] words;
      update_t [WORDS-1:0] words_next;
      update_t captured;
      logic [WORDS-1:0] word_enable;
      logic [RANKS-1:0] pending;
      logic [27:0] read_word;
      logic activate_here;
      logic [WORDS-1:0] word_hit;
      logic [WORDS-1:0] word_bump;
      logic [WORDS-1:0] free;
      logic [WORDS-1:0] load_wanted;
      logic [WORDS-1:0] write_wanted;
      logic [1:0] load_choice;
      logic [1:0] write_choice;
      logic [1:0] low_free;
      logic [1:0] high_free;
      logic [2:0] free_count;
      logic [2:0] other_count;
      logic [2:0] swept_count;
      logic lookup_here;
      logic port_free;
      logic do_load;
      logic do_write;
      logic scan_match;
      logic scan_go;
      logic activate_allocate;
      logic sweep_allocate;
      logic [2:0] first_pending;
      logic [10:0] lowered;
      logic [10:0] load_sum;
      logic floored;

      words = buffer[k];
      pending = sweep_pending[k];
      read_word = ram_read_data[k];
      activate_here = issue_activate && issue.bank == 2'(k);
      word_hit = issue_hit[k];
      word_bump = bump[k];

      // buffer occupancy
      free_count = '0;
      other_count = '0;
      swept_count = '0;
      low_free = '0;
      high_free = '0;
      load_choice = '0;
      for (int e = WORDS - 1; e >= 0; e--) begin
        free[e] = !words[e].valid;
        load_wanted[e] = words[e].valid && !words[e].loaded
          && !(loading[k] && loading_word[k] == 2'(e));
        write_wanted[e] = words[e].valid && words[e].loaded && !word_bump[e];
        free_count = free_count + 3'(free[e]);
        other_count = other_count + 3'(words[e].valid && !words[e].swept);
        swept_count = swept_count + 3'(words[e].valid && words[e].swept);
        if (free[e])
          low_free = 2'(e);
        if (load_wanted[e])
          load_choice = 2'(e);
      end
      for (int e = 0; e < WORDS; e++)
        if (free[e])
          high_free = 2'(e);

      // Write-backs are taken in turn after the last one, or new words in the low slots could keep
      // a loaded word, and the raa_pending of its rank, waiting for ever.
      write_choice = write_last[k];
      for (int i = WORDS - 1; i >= 1; i--)
        if (write_wanted[write_last[k] + 2'(i)])
          write_choice = write_last[k] + 2'(i);

      // The scan reads an address only while no buffered word holds it, so the RAM has the count.
      scan_match = 1'b0;
      for (int e = 0; e < WORDS; e++)
        if (words[e].valid && {words[e].rank, words[e].group} == scan_address)
          scan_match = 1'b1;

      // Port: clear, then the lookup, then loads, then the scan and write-backs in turn. Behind
      // write-backs alone, the scan could wait for ever on ACT traffic to ranks already read.
      lookup_here = lookup_valid && lookup_bank == 2'(k);
      port_free = !clearing && !lookup_here;
      scan_go = scan_wanted[k] && !scan_match && load_wanted == '0 && (write_wanted == '0 || wrote[k]);
      do_load = port_free && load_wanted != '0;
      do_write = port_free && load_wanted == '0 && write_wanted != '0 && !scan_go;
      scan_read[k] = port_free && scan_go;

      // The enable and the address behind the lookup are formed without it, to keep the lookup
      // path short.
      ram_enable[k] = clearing || lookup_here || load_wanted != '0 || write_wanted != '0 || scan_go;
      ram_write[k] = clearing || do_write;
      if (clearing)
        ram_address[k] = clear_address;
      else if (lookup_here)
        ram_address[k] = {lookup_rank, lookup_group};
      else if (load_wanted != '0)
        ram_address[k] = {words[load_choice].rank, words[load_choice].group};
      else if (scan_go)
        ram_address[k] = scan_address;
      else
        ram_address[k] = {words[write_choice].rank, words[write_choice].group};
      // Bit 27, the open flag of the word, is written 0 and never read, as the flags are in flops.
      // The DRAM keeps its own counts through a core reset, so the clear starts every count at
      // RAA_MMT, less what the RFMs after initialization take off when they are enabled.
      if (clearing)
        ram_write_data[k] = {1'b0, 18'd0, timing.rfm_enable ? raa_restart : {1'b0, timing.raa_mmt}};
      else
        ram_write_data[k] = {1'b0, words[write_choice].row, words[write_choice].count};

      wrote_next[k] = do_write || (wrote[k] && !scan_read[k]);
      write_last_next[k] = do_write ? write_choice : write_last[k];
      loading_next[k] = !flush && do_load;
      loading_word_next[k] = load_choice;
      if (load_wanted == '0 || !words[load_choice].decrement)
        loading_amount_next[k] = '0;
      else if (decrement_imt[words[load_choice].rank])
        loading_amount_next[k] = timing.raa_imt;
      else
        loading_amount_next[k] = timing.raa_ref_dec;

      starve_next[k] = starve[k];
      if (flush || do_load || do_write || scan_read[k] || (free_count == 3'(WORDS) && !scan_wanted[k]))
        starve_next[k] = '0;
      else if (starve[k] != STARVE_LIMIT)
        starve_next[k] = starve[k] + 3'd1;

      // count of the word loaded in this cycle
      captured = words[loading_word[k]];

      // The buffered part of the sum is formed from flops while the RAM is read, so only one add
      // follows the RAM output. A word whose count is raised in its load cycle drops the load and
      // is loaded again. A scan read takes the count as it is.
      lowered = {2'b00, scan_reading[k] ? 9'd0 : captured.count} - {3'b000, loading_amount[k]};
      floored = read_word[8:0] < {1'b0, loading_amount[k]};
      if (floored)
        load_sum = {2'b00, captured.count};
      else
        load_sum = {2'b00, read_word[8:0]} + lowered;
      load_count[k] = load_sum > 11'(RAA_MAX) ? RAA_MAX : load_sum[8:0];
      load_check[k] = (loading[k] && (captured.activated || captured.decrement) && !word_bump[loading_word[k]])
        || scan_reading[k];
      load_rank[k] = scan_reading[k] ? scan_read_rank : captured.rank;

      // new words: an ACT to a word not in the buffer, and the next word of a sweep
      activate_allocate = activate_here && word_hit == '0;
      sweep_allocate = sweeping[k] && free_count >= 3'd3;

      // While a sweep runs, ACTs are held as long as one of their words is in the buffer, and once
      // SWEEP_LATE cycles pass without a rank's sweep taking its last word, until one does. Under
      // back-to-back sweeps the count starts again at each rank, so ACTs are never held for good. A
      // sweep gives up the port to lookups for one cycle at most before ready drops.
      sweep_waiting[k] = (sweeping[k] && other_count != '0)
        || ((sweeping[k] || sweep_pending[k] != '0) && sweep_age[k] >= SWEEP_LATE);
      sweep_busy[k] = sweeping[k] || swept_count != '0;

      room_spare[k] = free_count - 3'(sweep_allocate);
      room_write[k] = do_write;
      write_word[k] = write_choice;

      // sweeps, one rank at a time in group order, the pending ranks taken in turn
      first_pending = sweep_rank[k];
      for (int i = RANKS - 1; i >= 1; i--)
        if (pending[sweep_rank[k] + 3'(i)])
          first_pending = sweep_rank[k] + 3'(i);
      sweeping_next[k] = sweeping[k];
      sweep_rank_next[k] = sweep_rank[k];
      sweep_group_next[k] = sweep_group[k] + 3'(sweep_allocate);
      if (!sweeping[k] && pending != '0) begin
        sweeping_next[k] = 1'b1;
        sweep_rank_next[k] = first_pending;
        sweep_group_next[k] = '0;
      end
      if (sweep_allocate && sweep_group[k] == 3'(GROUPS - 1)) begin
        sweeping_next[k] = 1'b0;
        pending[sweep_rank[k]] = 1'b0;
      end
      pending = pending | sweep_start[k];
      if (flush) begin
        pending = '0;
        sweeping_next[k] = 1'b0;
        sweep_rank_next[k] = '0;
      end
      sweep_pending_next[k] = pending;
      if ((!sweeping[k] && sweep_pending[k] == '0) || (sweep_allocate && sweep_group[k] == 3'(GROUPS - 1)))
        sweep_age_next[k] = '0;
      else
        sweep_age_next[k] = sweep_age[k] + 6'(sweep_age[k] != '1);

      for (int e = 0; e < WORDS; e++) begin
        update_t word;
        logic capture;
        logic write_now;
        logic allocate_activate;
        logic allocate_sweep;

        word = words[e];
        capture = loading[k] && loading_word[k] == 2'(e) && !word_bump[e];
        write_now = do_write && write_choice == 2'(e);
        allocate_activate = activate_allocate && free[e] && low_free == 2'(e);
        allocate_sweep = sweep_allocate && free[e] && high_free == 2'(e);

        // A word written back in the cycle of an ACT to it stays, and is written again.
        if (write_now && !word_hit[e])
          word.valid = 1'b0;

        if (word_bump[e])
          word.count = raised_count;

        if (word_hit[e]) begin
          word.row = issue.row;
          word.row_known = 1'b1;
          word.activated = !word.loaded;
        end

        if (capture) begin
          if (!word.row_known)
            word.row = read_word[26:9];
          word.row_known = 1'b1;
          word.count = load_count[k];
          word.loaded = 1'b1;
          word.activated = 1'b0;
          word.decrement = 1'b0;
        end

        // A sweep word leaves its row as it was until the load brings the row from the RAM.
        if (allocate_activate || allocate_sweep) begin
          word.valid = 1'b1;
          word.swept = allocate_sweep;
          word.loaded = 1'b0;
          word.row_known = allocate_activate;
          word.activated = allocate_activate;
          word.decrement = allocate_sweep;
          word.count = 9'(allocate_activate);
        end

        if (allocate_activate) begin
          word.rank = issue.rank;
          word.group = issue.group;
          word.row = issue.row;
        end

        if (allocate_sweep) begin
          word.rank = sweep_rank[k];
          word.group = sweep_group[k];
        end

        // Only the valid bit is cleared, as nothing reads a word that is not valid.
        if (flush)
          word.valid = 1'b0;

        words_next[e] = word;
        word_enable[e] = flush || word_hit[e] || word_bump[e] || capture || write_now || allocate_activate
          || allocate_sweep;
      end
      buffer_next[k] = words_next;
      buffer_enable[k] = word_enable;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_ram
    for (genvar e = 0; e < WORDS; e++) begin : g_word
      logic word_enable;
      logic word_clk;
      update_t word_next;
      update_t held;

      assign word_enable = buffer_enable[k][e];
      assign word_next = buffer_next[k][e];

      serpa_clock_gate u_word_gate (
        .clk(clk),
        .enable(word_enable),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk)
        held <= word_next;

      assign buffer[k][e] = held;
    end
  end

  // sweep state
  logic sweep_clk;

  serpa_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(flush || sweep_start != '0 || sweeping != '0 || sweep_pending != '0),
    .scan_en(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_pending <= sweep_pending_next;
    sweeping <= sweeping_next;
    sweep_rank <= sweep_rank_next;
    sweep_group <= sweep_group_next;
    sweep_age <= flush ? '0 : sweep_age_next;
  end

  // loads in flight, port turns and starved buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
      loading_word <= '0;
      loading_amount <= '0;
      starve <= '0;
      wrote <= '0;
      write_last <= '0;
    end else begin
      wrote <= wrote_next;
      write_last <= write_last_next;
      loading <= loading_next;
      loading_word <= loading_word_next;
      loading_amount <= loading_amount_next;
      starve <= starve_next;
    end
  end

  // kind of the pending decrement per rank, RAA_IMT after an RFMab
  logic decrement_kind_clk;

  serpa_clock_gate u_decrement_kind_gate (
    .clk(clk),
    .enable(flush || owed_start != '0),
    .scan_en(scan_en),
    .gated_clk(decrement_kind_clk)
  );

  always_ff @(posedge decrement_kind_clk) begin
    if (flush) begin
      decrement_imt <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++)
        if (owed_start[r])
          decrement_imt[r] <= owed_start_rfm[r];
    end
  end

  // Threshold scan. A count is otherwise compared only when it changes, so a new RAA_IMT or
  // RAA_MMT, or RFM_ENABLE set over counts raised while it was clear, would go unchecked. The scan
  // starts again on every change, and waits for the clear after a core reset, which writes counts
  // that fit the registers of that moment.
  logic table_cleared;
  logic last_rfm_enable;
  logic [7:0] last_raa_imt;
  logic [7:0] last_raa_mmt;
  logic threshold_changed;
  logic [RANKS-1:0] scan_hold;
  logic [RANKS-1:0] scan_held;
  logic scan_clk;

  assign threshold_changed = table_cleared && (timing.rfm_enable != last_rfm_enable
    || timing.raa_imt != last_raa_imt || timing.raa_mmt != last_raa_mmt);

  // ranks whose words have not all been read
  always_comb begin
    for (int r = 0; r < RANKS; r++)
      scan_hold[r] = scan_active && scan_address[5:3] <= 3'(r);
  end

  serpa_clock_gate u_scan_gate (
    .clk(clk),
    .enable(flush || threshold_changed || scan_active || scan_reading != '0 || scan_held != '0),
    .scan_en(scan_en),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (flush) begin
      table_cleared <= rst_n;
      last_rfm_enable <= timing.rfm_enable;
      last_raa_imt <= timing.raa_imt;
      last_raa_mmt <= timing.raa_mmt;
      scan_active <= 1'b0;
      scan_address <= '0;
      scan_done <= '0;
      scan_reading <= '0;
      scan_read_rank <= '0;
      scan_held <= '0;
    end else begin
      last_rfm_enable <= timing.rfm_enable;
      last_raa_imt <= timing.raa_imt;
      last_raa_mmt <= timing.raa_mmt;
      scan_reading <= scan_read;
      scan_read_rank <= scan_address[5:3];
      scan_held <= scan_hold;
      if (threshold_changed) begin
        scan_active <= timing.rfm_enable;
        scan_address <= '0;
        scan_done <= '0;
      end else if ((scan_done | scan_read) == '1) begin
        scan_active <= scan_address != '1;
        scan_address <= scan_address + 6'd1;
        scan_done <= '0;
      end else begin
        scan_done <= scan_done | scan_read;
      end
    end
  end

  // RAA thresholds, checked in the cycle after an ACT, a refresh decrement or the scan reaches the
  // count. A count left at RAA_IMT by a decrement, as after a core reset, asks for one more RFM. A
  // count seen while the rank's RFM decrement is owed asks for none, since the RFMab came after
  // its ACT and the sweep checks every count of the rank again once the decrement is taken.
  logic [BANKS:0] check_valid;
  logic [BANKS:0][8:0] check_count;
  logic [BANKS:0][2:0] check_rank;
  logic [RANKS-1:0] imt_reached;
  logic [RANKS-1:0] mmt_reached;

  always_ff @(posedge clk) begin
    if (flush)
      check_valid <= '0;
    else
      check_valid <= {merge_check, load_check};
    check_count <= {raised_count, load_count};
    check_rank <= {merge_rank, load_rank};
  end

  always_comb begin
    imt_reached = '0;
    mmt_reached = '0;
    for (int i = 0; i <= BANKS; i++)
      if (check_valid[i] && timing.rfm_enable) begin
        if (check_count[i] != 9'd0 && !owed_rfm[check_rank[i]]
            && (check_count[i] >= {1'b0, timing.raa_imt} || check_count[i] >= {1'b0, timing.raa_mmt}))
          imt_reached[check_rank[i]] = 1'b1;
        if (check_count[i] >= {1'b0, timing.raa_mmt})
          mmt_reached[check_rank[i]] = 1'b1;
      end
  end

  // RFM requests, one rank at a time, the waiting ranks taken in turn
  logic [RANKS-1:0] rfm_wanted;
  logic [RANKS-1:0] rfm_wanted_next;
  logic [2:0] rfm_first;
  logic [2:0] rfm_last;
  logic [RANKS-1:0] rfm_sent;

  always_comb begin
    rfm_first = rfm_last;
    for (int i = RANKS - 1; i >= 1; i--)
      if (rfm_wanted[rfm_last + 3'(i)])
        rfm_first = rfm_last + 3'(i);
    rfm_sent = rfm_wanted != '0 ? RANKS'(1) << rfm_first : '0;
    rfm_wanted_next = (rfm_wanted & ~rfm_sent) | imt_reached;
  end

  // ACT stop. A rank stays blocked from a count at RAA_MMT or more until a REFab or RFMab issued
  // after it has been swept with no such count left. ACTs also wait while the scan has not read
  // the rank's words, from the cycle after a threshold changes.
  logic [RANKS-1:0] mmt_block;
  logic [RANKS-1:0] mmt_block_next;
  logic [RANKS-1:0] block_lift;
  logic [RANKS-1:0] block_lift_next;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      logic lifted;

      lifted = block_lift[r] && !rank_busy[r];
      mmt_block_next[r] = mmt_reached[r] || (mmt_block[r] && !lifted);
      block_lift_next[r] = (issue_decrement_rank && issue.rank == 3'(r))
        || (block_lift[r] && !mmt_reached[r] && !lifted);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      rfm_wanted <= '0;
      rfm_last <= '0;
      rfm_request_valid <= 1'b0;
      rfm_request_rank <= '0;
      mmt_block <= '0;
      block_lift <= '0;
      raa_block <= '0;
    end else begin
      rfm_wanted <= rfm_wanted_next;
      rfm_last <= rfm_first;
      rfm_request_valid <= rfm_wanted != '0;
      rfm_request_rank <= rfm_first;
      mmt_block <= mmt_block_next;
      block_lift <= block_lift_next;
      raa_block <= (mmt_block_next | scan_hold | scan_held | {RANKS{threshold_changed}})
        & {RANKS{timing.rfm_enable}};
    end
  end

  // pending ranks and buffer room, from the buffer as it is and the issue record
  logic [RANKS-1:0] rank_busy_next;
  logic [RANKS-1:0] raa_pending_next;
  logic [RANKS-1:0][BANKS-1:0] decrement_pending_next;
  logic [BANKS-1:0][RANKS-1:0] sweeps_due;
  logic hold_next;
  logic starved_next;

  always_comb begin
    rank_busy_next = rfm_wanted | imt_reached;
    hold_next = 1'b0;
    starved_next = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      update_t [WORDS-1:0] words;
      logic [WORDS-1:0] hits;
      logic activate_here;
      logic allocated;
      logic freed;
      logic tight;

      words = buffer[k];
      activate_here = issue_activate && issue.bank == 2'(k);
      rank_busy_next = rank_busy_next | sweep_pending[k];
      for (int e = 0; e < WORDS; e++)
        if (words[e].valid)
          rank_busy_next[words[e].rank] = 1'b1;
      sweeps_due[k] = sweep_pending[k] | sweep_start[k];

      // The hold is decided for the next cycle and must leave room for the ACTs granted in this
      // cycle and the next, so it rises with one free word left. The room is compared for each
      // outcome of the issue record, which then only selects.
      hits = issue_hit[k];
      allocated = activate_here && hits == '0;
      freed = room_write[k] && !hits[write_word[k]];
      if (allocated == freed)
        tight = room_spare[k] <= 3'd1;
      else if (allocated)
        tight = room_spare[k] <= 3'd2;
      else
        tight = room_spare[k] == 3'd0;
      if (tight)
        hold_next = 1'b1;
      if (starve_next[k] == STARVE_LIMIT || (sweep_busy[k] && starve_next[k] != '0))
        starved_next = 1'b1;
    end
    if (issue_activate || issue_decrement_rank || issue_decrement_bank)
      rank_busy_next[issue.rank] = 1'b1;
    for (int r = 0; r < RANKS; r++)
      if (owed_next[r] != '0 || owed_rfm_next[r])
        rank_busy_next[r] = 1'b1;

    // An RFMab waits only for the RFM requests in flight and for the decrement of the last one,
    // not for write-backs or refresh sweeps, which its own decrement waits for instead.
    raa_pending_next = rfm_wanted | imt_reached | owed_rfm_next | owed_start_rfm;
    for (int r = 0; r < RANKS; r++) begin
      for (int k = 0; k < BANKS; k++) begin
        logic [RANKS-1:0] pending_row;

        pending_row = sweep_pending[k];
        if (pending_row[r] && decrement_imt[r])
          raa_pending_next[r] = 1'b1;
      end
      if (issue_rfm && issue_decrement_rank && issue.rank == 3'(r))
        raa_pending_next[r] = 1'b1;
    end
  end

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      logic [BANKS-1:0] banks;

      for (int k = 0; k < BANKS; k++) begin
        logic [RANKS-1:0] pending;

        pending = sweeps_due[k];
        banks[k] = pending[r];
      end
      decrement_pending_next[r] = banks | owed_next[r] | {BANKS{owed_rfm_next[r]}};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      raa_pending <= '0;
      rank_busy <= '0;
      decrement_pending <= '0;
      activate_hold <= 1'b0;
      buffer_nearly_full <= 1'b0;
    end else begin
      raa_pending <= raa_pending_next;
      rank_busy <= rank_busy_next;
      decrement_pending <= decrement_pending_next;
      activate_hold <= hold_next || sweep_waiting != '0;
      buffer_nearly_full <= hold_next || starved_next;
    end
  end

  // Lookup. The open flag and any buffered row of the word are picked in C1 from the state that
  // C2 will see, so only the RAM output, the row compare and two gates remain in C2. The lookup
  // keeps its RAM from writing back in C1, so a buffered word can only gain a row then, from an
  // ACT in the issue record. A sweep word that loads its row in C1 gives the row that C2 reads.
  logic lookup_clk;
  logic lookup_valid_c2;
  logic lookup_open_c2;
  logic lookup_buffered_c2;
  logic [17:0] lookup_buffered_row_c2;
  logic [1:0] lookup_bank_c2;
  logic [17:0] lookup_row_c2;
  logic lookup_open;
  logic lookup_buffered;
  logic [17:0] lookup_buffered_row;

  always_comb begin
    logic [GROUPS*BANKS-1:0] rank_open;
    update_t [WORDS-1:0] words;

    rank_open = bank_open[lookup_rank];
    lookup_open = rank_open[{lookup_group, lookup_bank}];
    if (issue.rank == lookup_rank) begin
      if (issue.group == lookup_group && issue.bank == lookup_bank) begin
        if (issue_activate)
          lookup_open = 1'b1;
        if (issue_close)
          lookup_open = 1'b0;
      end
      if ((issue_close_bank && issue.bank == lookup_bank) || issue_close_rank)
        lookup_open = 1'b0;
    end
    words = buffer[lookup_bank];
    lookup_buffered = 1'b0;
    lookup_buffered_row = '0;
    for (int e = 0; e < WORDS; e++)
      if (words[e].valid && words[e].row_known && words[e].rank == lookup_rank
          && words[e].group == lookup_group) begin
        lookup_buffered = 1'b1;
        lookup_buffered_row = lookup_buffered_row | words[e].row;
      end
    if (issue_activate && issue.rank == lookup_rank && issue.group == lookup_group && issue.bank == lookup_bank) begin
      lookup_buffered = 1'b1;
      lookup_buffered_row = issue.row;
    end
  end

  serpa_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_open_c2 <= lookup_open;
    lookup_buffered_c2 <= lookup_buffered;
    lookup_buffered_row_c2 <= lookup_buffered_row;
    lookup_bank_c2 <= lookup_bank;
    lookup_row_c2 <= lookup_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid_c2 <= 1'b0;
    else
      lookup_valid_c2 <= lookup_valid;
  end

  always_comb begin
    logic [27:0] read_word;
    logic [17:0] open_row;

    read_word = ram_read_data[lookup_bank_c2];
    open_row = lookup_buffered_c2 ? lookup_buffered_row_c2 : read_word[26:9];
    if (!lookup_valid_c2 || !lookup_open_c2)
      lookup_state = BANK_CLOSED;
    else if (open_row == lookup_row_c2)
      lookup_state = BANK_HIT;
    else
      lookup_state = BANK_CONFLICT;
  end

endmodule
