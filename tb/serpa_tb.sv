// SERPA-SCH self-checking top-level testbench
module serpa_tb;
  import serpa_tb_pkg::*;

  // clocks and cycle counts
  real period_ns;
  logic clk;
  logic ring_clk;
  longint cycle;
  longint ring_cycle;
  longint watchdog_limit;

  // resets, counted in rising edges of their own clock
  logic rst_n;
  logic ring_rst_n;
  int core_low_edges;
  int core_high_edges;
  int ring_low_edges;
  int ring_high_edges;
  int core_resets;
  logic core_held;
  logic core_checking;

  // ports
  logic req_a_valid;
  logic [55:0] req_a_data;
  logic req_a_ready;
  logic req_b_valid;
  logic [55:0] req_b_data;
  logic req_b_ready;
  logic [13:0] dfi_a_address_p0;
  logic [13:0] dfi_a_address_p1;
  logic [13:0] dfi_a_address_p2;
  logic [13:0] dfi_a_address_p3;
  logic [7:0] dfi_a_cs_p0;
  logic [7:0] dfi_a_cs_p1;
  logic [7:0] dfi_a_cs_p2;
  logic [7:0] dfi_a_cs_p3;
  logic [13:0] dfi_b_address_p0;
  logic [13:0] dfi_b_address_p1;
  logic [13:0] dfi_b_address_p2;
  logic [13:0] dfi_b_address_p3;
  logic [7:0] dfi_b_cs_p0;
  logic [7:0] dfi_b_cs_p1;
  logic [7:0] dfi_b_cs_p2;
  logic [7:0] dfi_b_cs_p3;
  logic rret_a_valid;
  logic [15:0] rret_a_tag;
  logic rret_b_valid;
  logic [15:0] rret_b_tag;
  logic wpull_a_valid;
  logic [15:0] wpull_a_tag;
  logic wpull_b_valid;
  logic [15:0] wpull_b_tag;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // checker connections
  logic [2047:0] registers;
  logic [8:0] ring_writing;
  logic accept_a_valid;
  logic [55:0] accept_a_word;
  logic [55:0] accept_a_words;
  longint accept_a_edge;
  longint accepted_a;
  int queued_a;
  logic accept_b_valid;
  logic [55:0] accept_b_word;
  logic [55:0] accept_b_words;
  longint accept_b_edge;
  longint accepted_b;
  int queued_b;
  logic command_a_valid;
  command_t command_a;
  longint command_a_cycle;
  logic command_b_valid;
  command_t command_b;
  longint command_b_cycle;
  logic ready_a_sample;
  logic ready_b_sample;
  logic rret_a_sample;
  logic [15:0] rret_a_tag_sample;
  logic rret_b_sample;
  logic [15:0] rret_b_tag_sample;
  logic wpull_a_sample;
  logic [15:0] wpull_a_tag_sample;
  logic wpull_b_sample;
  logic [15:0] wpull_b_tag_sample;
  longint monitor_a_cycles;
  longint monitor_b_cycles;
  logic init_a_done;
  logic init_b_done;
  longint init_a_end;
  longint init_b_end;
  logic train_a_over;
  logic train_b_over;
  longint protocol_a_commands;
  longint protocol_b_commands;
  longint refreshes_a;
  longint refreshes_b;
  longint rfms_a;
  longint rfms_b;
  int pending_a;
  int pending_b;
  int in_flight_a;
  int in_flight_b;
  longint reads_a;
  longint reads_b;
  longint writes_a;
  longint writes_b;
  longint returns_a;
  longint returns_b;
  longint pulls_a;
  longint pulls_b;
  longint activates_a;
  longint activates_b;
  longint precharges_a;
  longint precharges_b;
  longint columns_a;
  longint columns_b;
  longint last_command_a;
  longint last_command_b;
  longint idle_hits_a;
  longint idle_hits_b;
  int idle_latency_a;
  int idle_latency_b;
  longint turnaround_checks_a;
  longint turnaround_checks_b;
  int turnaround_wait_a;
  int turnaround_wait_b;
  longint refresh_columns_a;
  longint refresh_columns_b;
  longint held_refreshes_a;
  longint held_refreshes_b;
  int most_reads_a;
  int most_reads_b;
  int most_writes_a;
  int most_writes_b;
  longint bank_wait_checks_a;
  longint bank_wait_checks_b;
  int bank_wait_longest_a;
  int bank_wait_longest_b;
  longint ring_accesses;
  longint ring_forwarded;
  longint ring_in_reset;

  // training started through TRAIN_CTRL and not yet over
  logic train_a_armed;
  logic train_b_armed;
  logic [2:0] train_a_rank;
  logic [2:0] train_b_rank;
  longint trainings;

  string test;
  string stream_path;
  logic [31:0] random_state;
  int seed;
  logic [15:0] next_tag [2];

  // clocks
  initial begin
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk runs at 100 MHz with a phase of its own
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    core_resets = 0;
    core_checking = 1'b0;
    train_a_armed = 1'b0;
    train_b_armed = 1'b0;
    train_a_rank = '0;
    train_b_rank = '0;
    trainings = 0;
    watchdog_limit = 400000;
  end

  // A pulse caught at one or two edges resets the core like a longer one, so the count runs on to 3
  // after it. For a reset of three edges or more it is the plain count of low edges.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= (!rst_n || (core_low_edges > 0 && core_low_edges < 3)) ? core_low_edges + 1 : 0;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    if (core_low_edges == 2) begin
      core_resets <= core_resets + 1;
      core_checking <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    ring_high_edges <= ring_rst_n ? ring_high_edges + 1 : 0;
  end

  assign core_held = core_low_edges >= 3;

  // The outputs show the reset one edge after ready does (edge 4).
  logic core_outputs_held;

  initial begin
    core_outputs_held = 1'b0;
  end

  always @(posedge clk) begin
    core_outputs_held <= core_held;
  end

  // cycle of the ring_clk edge that took the last byte of the CONFIG_VALID write, since the last core reset
  longint config_edge;

  initial begin
    config_edge = NEVER;
  end

  always @(negedge rst_n) begin
    config_edge = NEVER;
  end

  // first cycle with ready high after each core reset
  longint ready_a_rise;
  logic ready_a_seen;

  initial begin
    ready_a_rise = 0;
    ready_a_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (core_low_edges >= 3) begin
      ready_a_seen = 1'b0;
    end else if (!ready_a_seen && ready_a_sample) begin
      ready_a_seen = 1'b1;
      ready_a_rise = command_a_cycle;
    end
  end

  // Consecutive commands of one sub-channel to two banks of one bank group. Kinds: 0 read after
  // read, 1 write after write, 2 write after read, 3 read after write, 4 ACT after ACT.
  longint group_pairs [2][5];
  longint group_closest [2][5];
  command_t last_column [2];
  longint last_column_time [2];
  command_t last_act [2];
  longint last_act_time [2];

  initial begin
    for (int side = 0; side < 2; side++) begin
      for (int kind = 0; kind < 5; kind++) begin
        group_pairs[side][kind] = 0;
        group_closest[side][kind] = 1000;
      end
      last_column[side] = '0;
      last_column_time[side] = NEVER;
      last_act[side] = '0;
      last_act_time[side] = NEVER;
    end
  end

  function automatic logic other_bank_of_group(input command_t first, input command_t second);
    return first.rank == second.rank && first.group == second.group && first.bank != second.bank;
  endfunction

  task automatic note_pair(input int side, input logic valid, input command_t command, input longint t);
    int kind;
    if (valid && (command.kind == KIND_RD || command.kind == KIND_WR)) begin
      if (last_column_time[side] != NEVER && other_bank_of_group(last_column[side], command)) begin
        if (last_column[side].kind == KIND_RD) begin
          kind = (command.kind == KIND_RD) ? 0 : 2;
        end else begin
          kind = (command.kind == KIND_WR) ? 1 : 3;
        end
        group_pairs[side][kind] = group_pairs[side][kind] + 1;
        if (t - last_column_time[side] < group_closest[side][kind]) begin
          group_closest[side][kind] = t - last_column_time[side];
        end
      end
      last_column[side] = command;
      last_column_time[side] = t;
    end
    if (valid && command.kind == KIND_ACT) begin
      if (last_act_time[side] != NEVER && other_bank_of_group(last_act[side], command)) begin
        group_pairs[side][4] = group_pairs[side][4] + 1;
        if (t - last_act_time[side] < group_closest[side][4]) begin
          group_closest[side][4] = t - last_act_time[side];
        end
      end
      last_act[side] = command;
      last_act_time[side] = t;
    end
  endtask

  // RFMabs of each rank from the initialization to its first ACT, and its first refresh
  longint reset_rfm_last [2][8];
  int reset_rfm_count [2][8];
  logic reset_activated [2][8];
  longint reset_refresh_first [2][8];

  task automatic forget_reset_refreshes();
    for (int side = 0; side < 2; side++) begin
      for (int r = 0; r < 8; r++) begin
        reset_rfm_last[side][r] = NEVER;
        reset_rfm_count[side][r] = 0;
        reset_activated[side][r] = 1'b0;
        reset_refresh_first[side][r] = NEVER;
      end
    end
  endtask

  initial begin
    forget_reset_refreshes();
  end

  // max(1, RAA_MMT / RAA_IMT)
  function automatic int reset_rfms_owed();
    int owed;
    owed = registers[REG_RAA_MMT*8 +: 8] / registers[REG_RAA_IMT*8 +: 8];
    return owed > 1 ? owed : 1;
  endfunction

  task automatic note_reset_refresh(input int side, input logic valid, input command_t command, input longint t);
    if (valid && reset_refresh_first[side][command.rank] == NEVER) begin
      case (command.kind)
        KIND_ACT: reset_activated[side][command.rank] = 1'b1;
        KIND_RFM_AB:
          if (!reset_activated[side][command.rank] && reset_rfm_count[side][command.rank] < reset_rfms_owed()) begin
            reset_rfm_count[side][command.rank] = reset_rfm_count[side][command.rank] + 1;
            reset_rfm_last[side][command.rank] = t;
          end
        KIND_REF_AB, KIND_REF_SB: reset_refresh_first[side][command.rank] = t;
        default: ;
      endcase
    end
  endtask

  always @(posedge clk) begin
    note_pair(0, command_a_valid, command_a, command_a_cycle);
    note_pair(1, command_b_valid, command_b, command_b_cycle);
    if (core_held) begin
      forget_reset_refreshes();
    end
    note_reset_refresh(0, command_a_valid, command_a, command_a_cycle);
    note_reset_refresh(1, command_b_valid, command_b, command_b_cycle);
  end

  // a training sequence is over once its hold has ended or the core is reset
  always @(posedge clk) begin
    if (core_low_edges >= 3) begin
      train_a_armed = 1'b0;
      train_b_armed = 1'b0;
    end
    if (train_a_over) begin
      train_a_armed = 1'b0;
    end
    if (train_b_over) begin
      train_b_armed = 1'b0;
    end
  end

`ifdef SERPA_TB_REPLAY
  serpa_tb_replay dut (
`else
  serpa_sch dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .req_a_valid(req_a_valid),
    .req_a_data(req_a_data),
    .req_a_ready(req_a_ready),
    .req_b_valid(req_b_valid),
    .req_b_data(req_b_data),
    .req_b_ready(req_b_ready),
    .dfi_a_address_p0(dfi_a_address_p0),
    .dfi_a_address_p1(dfi_a_address_p1),
    .dfi_a_address_p2(dfi_a_address_p2),
    .dfi_a_address_p3(dfi_a_address_p3),
    .dfi_a_cs_p0(dfi_a_cs_p0),
    .dfi_a_cs_p1(dfi_a_cs_p1),
    .dfi_a_cs_p2(dfi_a_cs_p2),
    .dfi_a_cs_p3(dfi_a_cs_p3),
    .dfi_b_address_p0(dfi_b_address_p0),
    .dfi_b_address_p1(dfi_b_address_p1),
    .dfi_b_address_p2(dfi_b_address_p2),
    .dfi_b_address_p3(dfi_b_address_p3),
    .dfi_b_cs_p0(dfi_b_cs_p0),
    .dfi_b_cs_p1(dfi_b_cs_p1),
    .dfi_b_cs_p2(dfi_b_cs_p2),
    .dfi_b_cs_p3(dfi_b_cs_p3),
    .rret_a_valid(rret_a_valid),
    .rret_a_tag(rret_a_tag),
    .rret_b_valid(rret_b_valid),
    .rret_b_tag(rret_b_tag),
    .wpull_a_valid(wpull_a_valid),
    .wpull_a_tag(wpull_a_tag),
    .wpull_b_valid(wpull_b_valid),
    .wpull_b_tag(wpull_b_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // sub-channel A
  serpa_tb_driver #(.NAME("A")) u_driver_a (
    .clk(clk), .cycle(cycle), .ready(req_a_ready), .valid(req_a_valid), .data(req_a_data),
    .accept_valid(accept_a_valid), .accept_word(accept_a_word), .accept_words(accept_a_words),
    .accept_edge(accept_a_edge), .accepted(accepted_a), .queued(queued_a)
  );

  serpa_tb_dfi_monitor #(.NAME("A")) u_monitor_a (
    .clk(clk), .cycle(cycle), .checking(core_checking), .in_reset(core_held), .outputs_in_reset(core_outputs_held),
    .address_p0(dfi_a_address_p0), .address_p1(dfi_a_address_p1),
    .address_p2(dfi_a_address_p2), .address_p3(dfi_a_address_p3),
    .cs_p0(dfi_a_cs_p0), .cs_p1(dfi_a_cs_p1), .cs_p2(dfi_a_cs_p2), .cs_p3(dfi_a_cs_p3),
    .ready(req_a_ready), .rret_valid(rret_a_valid), .rret_tag(rret_a_tag),
    .wpull_valid(wpull_a_valid), .wpull_tag(wpull_a_tag),
    .command_valid(command_a_valid), .command(command_a), .command_cycle(command_a_cycle),
    .sampled_ready(ready_a_sample), .sampled_rret_valid(rret_a_sample), .sampled_rret_tag(rret_a_tag_sample),
    .sampled_wpull_valid(wpull_a_sample), .sampled_wpull_tag(wpull_a_tag_sample),
    .cycles_checked(monitor_a_cycles)
  );

  serpa_tb_protocol #(.NAME("A"), .SIDE(0)) u_protocol_a (
    .clk(clk), .core_low_edges(core_low_edges), .core_high_edges(core_high_edges),
    .registers(registers), .ring_writing(ring_writing), .config_edge(config_edge),
    .command_valid(command_a_valid), .command(command_a),
    .command_cycle(command_a_cycle), .sampled_ready(ready_a_sample),
    .train_armed(train_a_armed), .train_rank(train_a_rank),
    .init_done(init_a_done), .init_end(init_a_end), .train_hold_over(train_a_over),
    .commands_checked(protocol_a_commands), .refreshes(refreshes_a), .refresh_managements(rfms_a)
  );

  serpa_tb_scoreboard #(.NAME("A"), .SIDE(0)) u_scoreboard_a (
    .clk(clk), .checking(core_checking), .core_low_edges(core_low_edges), .registers(registers),
    .command_valid(command_a_valid), .command(command_a), .command_cycle(command_a_cycle),
    .sampled_rret_valid(rret_a_sample), .sampled_rret_tag(rret_a_tag_sample),
    .sampled_wpull_valid(wpull_a_sample), .sampled_wpull_tag(wpull_a_tag_sample),
    .accept_valid(accept_a_valid), .accept_word(accept_a_word), .accept_words(accept_a_words),
    .accept_edge(accept_a_edge), .pending(pending_a), .in_flight(in_flight_a), .reads(reads_a),
    .writes(writes_a), .returns(returns_a), .pulls(pulls_a), .activates(activates_a),
    .precharges(precharges_a), .columns(columns_a), .last_command(last_command_a),
    .idle_hits(idle_hits_a), .idle_hit_latency(idle_latency_a), .turnaround_checks(turnaround_checks_a),
    .turnaround_wait(turnaround_wait_a), .refresh_columns(refresh_columns_a), .held_refreshes(held_refreshes_a),
    .most_reads(most_reads_a), .most_writes(most_writes_a), .bank_wait_checks(bank_wait_checks_a),
    .bank_wait_longest(bank_wait_longest_a)
  );

  // sub-channel B
  serpa_tb_driver #(.NAME("B")) u_driver_b (
    .clk(clk), .cycle(cycle), .ready(req_b_ready), .valid(req_b_valid), .data(req_b_data),
    .accept_valid(accept_b_valid), .accept_word(accept_b_word), .accept_words(accept_b_words),
    .accept_edge(accept_b_edge), .accepted(accepted_b), .queued(queued_b)
  );

  serpa_tb_dfi_monitor #(.NAME("B")) u_monitor_b (
    .clk(clk), .cycle(cycle), .checking(core_checking), .in_reset(core_held), .outputs_in_reset(core_outputs_held),
    .address_p0(dfi_b_address_p0), .address_p1(dfi_b_address_p1),
    .address_p2(dfi_b_address_p2), .address_p3(dfi_b_address_p3),
    .cs_p0(dfi_b_cs_p0), .cs_p1(dfi_b_cs_p1), .cs_p2(dfi_b_cs_p2), .cs_p3(dfi_b_cs_p3),
    .ready(req_b_ready), .rret_valid(rret_b_valid), .rret_tag(rret_b_tag),
    .wpull_valid(wpull_b_valid), .wpull_tag(wpull_b_tag),
    .command_valid(command_b_valid), .command(command_b), .command_cycle(command_b_cycle),
    .sampled_ready(ready_b_sample), .sampled_rret_valid(rret_b_sample), .sampled_rret_tag(rret_b_tag_sample),
    .sampled_wpull_valid(wpull_b_sample), .sampled_wpull_tag(wpull_b_tag_sample),
    .cycles_checked(monitor_b_cycles)
  );

  serpa_tb_protocol #(.NAME("B"), .SIDE(1)) u_protocol_b (
    .clk(clk), .core_low_edges(core_low_edges), .core_high_edges(core_high_edges),
    .registers(registers), .ring_writing(ring_writing), .config_edge(config_edge),
    .command_valid(command_b_valid), .command(command_b),
    .command_cycle(command_b_cycle), .sampled_ready(ready_b_sample),
    .train_armed(train_b_armed), .train_rank(train_b_rank),
    .init_done(init_b_done), .init_end(init_b_end), .train_hold_over(train_b_over),
    .commands_checked(protocol_b_commands), .refreshes(refreshes_b), .refresh_managements(rfms_b)
  );

  serpa_tb_scoreboard #(.NAME("B"), .SIDE(1)) u_scoreboard_b (
    .clk(clk), .checking(core_checking), .core_low_edges(core_low_edges), .registers(registers),
    .command_valid(command_b_valid), .command(command_b), .command_cycle(command_b_cycle),
    .sampled_rret_valid(rret_b_sample), .sampled_rret_tag(rret_b_tag_sample),
    .sampled_wpull_valid(wpull_b_sample), .sampled_wpull_tag(wpull_b_tag_sample),
    .accept_valid(accept_b_valid), .accept_word(accept_b_word), .accept_words(accept_b_words),
    .accept_edge(accept_b_edge), .pending(pending_b), .in_flight(in_flight_b), .reads(reads_b),
    .writes(writes_b), .returns(returns_b), .pulls(pulls_b), .activates(activates_b),
    .precharges(precharges_b), .columns(columns_b), .last_command(last_command_b),
    .idle_hits(idle_hits_b), .idle_hit_latency(idle_latency_b), .turnaround_checks(turnaround_checks_b),
    .turnaround_wait(turnaround_wait_b), .refresh_columns(refresh_columns_b), .held_refreshes(held_refreshes_b),
    .most_reads(most_reads_b), .most_writes(most_writes_b), .bank_wait_checks(bank_wait_checks_b),
    .bank_wait_longest(bank_wait_longest_b)
  );

  // register ring
  serpa_tb_ring_master u_ring (
    .ring_clk(ring_clk), .ring_cycle(ring_cycle), .ring_low_edges(ring_low_edges),
    .ring_high_edges(ring_high_edges), .core_held(core_held), .core_resets(core_resets), .core_cycle(cycle),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data), .registers(registers), .writing(ring_writing), .accesses(ring_accesses),
    .forwarded(ring_forwarded), .answered_in_reset(ring_in_reset)
  );

  serpa_tb_watchdog u_watchdog (
    .clk(clk), .cycle(cycle), .limit(watchdog_limit)
  );

  // resets and waits

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Sets CONFIG_VALID, again while the core still answers that it is in reset.
  task automatic load_config();
    int read_data;
    int status;
    logic lost;
    longint previous;
    status = STATUS_IN_RESET;
    for (int attempt = 0; attempt < 20 && status != STATUS_DONE; attempt++) begin
      previous = u_ring.last_byte_cycle;

      // The clear can start before the response is back.
      fork
        u_ring.access(1'b1, REG_CONFIG, 8'h01, read_data, status, lost);
        begin
          wait (u_ring.last_byte_cycle != previous);
          config_edge = u_ring.last_byte_cycle;
        end
      join
      if (status != STATUS_DONE || core_held) begin
        config_edge = NEVER;
      end
    end
    if (status != STATUS_DONE) begin
      error_at(cycle, "CONFIG_VALID could not be written");
    end
  endtask

  task automatic wait_init();
    longint limit;
    if (config_edge == NEVER && test != "replay") begin
      load_config();
    end
    limit = cycle + INIT_WAIT + INIT_SLACK + 200;
    while (!(init_a_done && init_b_done) && cycle < limit) begin
      @(posedge clk);
    end
    if (!(init_a_done && init_b_done)) begin
      error_at(cycle, "initialization did not end");
    end
  endtask

  function automatic logic drained();
    return (queued_a == 0 || u_driver_a.at_barrier) && (queued_b == 0 || u_driver_b.at_barrier) &&
           pending_a == 0 && pending_b == 0 && in_flight_a == 0 && in_flight_b == 0;
  endfunction

  task automatic wait_drain(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!drained() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!drained()) begin
      final_error(cycle, $sformatf("requests not finished after %0d cycles (%0d and %0d pending)", limit,
                                   pending_a, pending_b));
      u_scoreboard_a.report_pending();
      u_scoreboard_b.report_pending();
    end
    wait_cycles(4);
  endtask

  // both sub-channels idle: nothing pending and no command in the last 64 cycles
  task automatic wait_idle();
    longint deadline;
    wait_drain(20000);
    deadline = cycle + 2000;
    while ((cycle - last_command_a <= 70 || cycle - last_command_b <= 70) && cycle < deadline) begin
      @(posedge clk);
    end
    if (cycle >= deadline) begin
      error_at(cycle, "the sub-channels did not become idle");
    end
  endtask

  task automatic release_barriers();
    u_driver_a.release_barrier();
    u_driver_b.release_barrier();
  endtask

  function automatic logic stream_done();
    return queued_a == 0 && queued_b == 0;
  endfunction

  // register ring

  task automatic write_register(input int address, input int data);
    int read_data;
    int status;
    logic lost;
    logic armed_here;
    armed_here = 1'b0;

    // Arm the checker before the frame leaves, since the MRW can come before the response.
    if (address == REG_TRAIN_CTRL && data[0] && !train_a_armed && !train_b_armed && !core_held) begin
      armed_here = 1'b1;
      trainings = trainings + 1;
      if (data[1]) begin
        train_b_rank = data[4:2];
        train_b_armed = 1'b1;
      end else begin
        train_a_rank = data[4:2];
        train_a_armed = 1'b1;
      end
    end
    u_ring.access(1'b1, address, data, read_data, status, lost);
    if (lost) begin
      error_at(cycle, $sformatf("ring write of 0x%02x lost", address));
    end
    if (armed_here && status != STATUS_DONE) begin
      train_a_armed = 1'b0;
      train_b_armed = 1'b0;
    end
  endtask

  task automatic read_register(input int address, output int data);
    int status;
    logic lost;
    u_ring.access(1'b0, address, 0, data, status, lost);
    if (lost) begin
      error_at(cycle, $sformatf("ring read of 0x%02x lost", address));
    end
  endtask

  // Timing registers change only while both sub-channels are idle, so
  // refresh is stopped first and CTRL is written back afterwards.
  task automatic stop_for_config();
    write_register(REG_CTRL, 8'h00);
    wait_idle();
  endtask

  task automatic resume(input int ctrl);
    write_register(REG_CTRL, ctrl);
  endtask

  task automatic expect_register(input int address, input int expected, input int mask);
    int data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      error_at(cycle, $sformatf("register 0x%02x reads 0x%02x, 0x%02x expected under mask 0x%02x", address,
                                data, expected, mask));
    end
  endtask

  task automatic write_wide(input int low_address, input int value);
    write_register(low_address, value & 8'hff);
    write_register(low_address + 1, value >> 8);
  endtask

  task automatic write_rank(input int side, input int rank, input int offset, input int value);
    write_register((side == 0 ? REG_RANK_A : REG_RANK_B) + 8 * rank + offset, value);
  endtask

  // requests

  function automatic logic [55:0] make_request(input int side, input logic write, input int rank, input int group,
                                               input int bank, input int row, input int column,
                                               input logic auto_pre, input logic chop);
    request_t request;
    request.write = write;
    request.rank = rank[2:0];
    request.group = group[2:0];
    request.bank = bank[1:0];
    request.chop = chop;
    request.tag = next_tag[side];
    request.row = row[17:0];
    request.column = column[10:0];
    request.auto_pre = auto_pre;
    next_tag[side] = next_tag[side] + 16'd1;
    return pack_request(request);
  endfunction

  // A run that holds several tests starts each one from its own seed, as it would run alone.
  task automatic reseed(input int value);
    random_state = 32'h9e37_79b9 ^ value;
  endtask

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic int row_of(input int side, input int rank, input int group, input int bank, input int variant);
    return 'h100 * (rank + 1) + 'h20 * variant + 4 * group + bank + 'h20000 * side;
  endfunction

  // random traffic over the ranks in rank_mask, rows from a few per bank
  task automatic random_traffic(input int side, input int count, input logic [7:0] rank_mask, input int rows,
                                input int write_percent, input int gap_limit, input int auto_pre_percent);
    int rank;
    int group;
    int bank;
    logic [55:0] word;
    for (int i = 0; i < count; i++) begin
      rank = random_below(8);
      while (!rank_mask[rank]) begin
        rank = random_below(8);
      end
      group = random_below(8);
      bank = random_below(4);
      word = make_request(side, random_below(100) < write_percent, rank, group, bank,
                          row_of(side, rank, group, bank, random_below(rows)), random_below(2048),
                          random_below(100) < auto_pre_percent, random_below(8) == 0);
      if (side == 0) begin
        u_driver_a.push(word, 1 + random_below(gap_limit));
      end else begin
        u_driver_b.push(word, 1 + random_below(gap_limit));
      end
    end
  endtask

  task automatic send(input int side, input logic [55:0] word, input int gap);
    if (side == 0) begin
      u_driver_a.push(word, gap);
    end else begin
      u_driver_b.push(word, gap);
    end
  endtask

  // random traffic to one rank, over the bank groups in group_mask
  task automatic group_traffic(input int side, input int count, input int rank, input logic [7:0] group_mask,
                               input int rows, input int write_percent, input int gap_limit);
    int group;
    int bank;
    for (int i = 0; i < count; i++) begin
      group = random_below(8);
      while (!group_mask[group]) begin
        group = random_below(8);
      end
      bank = random_below(4);
      send(side, make_request(side, random_below(100) < write_percent, rank, group, bank,
                              row_of(side, rank, group, bank, random_below(rows)), random_below(2048),
                              random_below(100) < 5, random_below(8) == 0), 1 + random_below(gap_limit));
    end
  endtask

  task automatic load_stream(input string path);
    logic [127:0] lines [8192];
    int count;
    for (int i = 0; i < 8192; i++) begin
      lines[i] = '0;
    end
    $readmemh(path, lines);
    count = 0;
    for (int i = 0; i < 8192 && lines[i][127:124] != 4'd0; i++) begin
      count = count + 1;
      if (lines[i][127:124] == 4'd2) begin
        u_driver_a.push_barrier();
        u_driver_b.push_barrier();
      end else if (lines[i][123:120] == 4'd0) begin
        u_driver_a.push_checked(lines[i][111:56], lines[i][55:0], int'(lines[i][119:112]));
      end else begin
        u_driver_b.push_checked(lines[i][111:56], lines[i][55:0], int'(lines[i][119:112]));
      end
    end
    if (count == 0) begin
      error_at(cycle, {"no records in ", path});
    end
    $display("stream %s: %0d records", path, count);
  endtask

  // runs a stream to its next barrier; returns 0 once the stream is over
  task automatic next_barrier(output logic more);
    wait_drain(40000);
    more = !stream_done();
    release_barriers();
  endtask

  // decoder and encoder against the model's vectors
  task automatic check_encodings();
    logic [127:0] vectors [512];
    command_t command;
    command_t decoded;
    int count;
    for (int i = 0; i < 512; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/encoding.hex", vectors);
    count = 0;
    for (int i = 0; i < 512 && vectors[i][127:124] != 4'd0; i++) begin
      command = '0;
      command.kind = kind_t'(vectors[i][127:124]);
      command.rank = vectors[i][123:121];
      command.group = vectors[i][120:118];
      command.bank = vectors[i][117:116];
      command.row = vectors[i][115:98];
      command.column = vectors[i][97:87];
      command.chop = vectors[i][86];
      command.auto_pre = vectors[i][85];
      command.mra = vectors[i][84:77];
      command.op = vectors[i][76:69];
      decoded = decode(vectors[i][68:55], vectors[i][54:41], command.rank);
      if (encode(command) != vectors[i][68:41] || decoded.kind != command.kind ||
          encode(decoded) != vectors[i][68:41] || vectors[i][40:33] != ~(8'd1 << command.rank)) begin
        error_at(0, $sformatf("encoding vector %0d: %s differs from the model", i, describe(command)));
      end
      count = count + 1;
    end
    if (count < 100) begin
      error_at(0, "tests/cases/encoding.hex did not load");
    end
  endtask

  task automatic expect_status(input int expected);
    expect_register(REG_STATUS, expected, 8'h0f);
  endtask

  // tests

  task automatic test_workload();
    longint start_a;
    longint start_b;
    longint window_start [2];
    longint window_end [2];
    longint base [2];
    int measured;
    real interval [2];
    real worst;
    longint power_start;
    measured = 600;

    // open every bank of one rank per sub-channel
    for (int side = 0; side < 2; side++) begin
      for (int group = 0; group < 8; group++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (side == 0) begin
            u_driver_a.push(make_request(0, 1'b0, 0, group, bank, row_of(0, 0, group, bank, 0), 0, 1'b0, 1'b0), 1);
          end else begin
            u_driver_b.push(make_request(1, 1'b0, 5, group, bank, row_of(1, 5, group, bank, 0), 0, 1'b0, 1'b0), 1);
          end
        end
      end
    end
    wait_drain(4000);

    // Row hits spread over the bank groups, both queues kept full. Refresh is
    // off here, since a refresh closes the rows and stops the rank for T_RFC.
    write_register(REG_CTRL, 8'h02);
    power_start = cycle;
    base[0] = columns_a;
    base[1] = columns_b;
    for (int i = 0; i < measured + 100; i++) begin
      int group;
      int bank;
      group = random_below(8);
      bank = random_below(4);
      u_driver_a.push(make_request(0, 1'b0, 0, group, bank, row_of(0, 0, group, bank, 0), random_below(2048),
                                   1'b0, 1'b0), 1);
      group = random_below(8);
      bank = random_below(4);
      u_driver_b.push(make_request(1, 1'b0, 5, group, bank, row_of(1, 5, group, bank, 0), random_below(2048),
                                   1'b0, 1'b0), 1);
    end
    fork
      begin
        wait (columns_a >= base[0] + 40);
        window_start[0] = last_command_a;
        wait (columns_a >= base[0] + 40 + measured);
        window_end[0] = last_command_a;
      end
      begin
        wait (columns_b >= base[1] + 40);
        window_start[1] = last_command_b;
        wait (columns_b >= base[1] + 40 + measured);
        window_end[1] = last_command_b;
      end
    join
    wait_drain(8000);
    worst = 0.0;
    for (int side = 0; side < 2; side++) begin
      interval[side] = real'(window_end[side] - window_start[side]) / real'(measured);
      if (interval[side] > worst) begin
        worst = interval[side];
      end
    end
    $display("column interval: A %0.3f, B %0.3f over %0d column commands", interval[0], interval[1], measured);
    $display("FIGURE column_interval %0.3f", worst);
    if (worst > 2.0) begin
      error_at(cycle, $sformatf("column interval %0.3f is above 2", worst));
    end

    // mixed traffic for the power activity
    write_register(REG_CTRL, 8'h03);
    random_traffic(0, 1200, 8'h0f, 3, 30, 2, 5);
    random_traffic(1, 1200, 8'hf0, 3, 30, 2, 5);
    wait_drain(20000);
    $display("FIGURE workload_start_ns %0d", longint'(real'(power_start) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(cycle) * period_ns));
  endtask

  task automatic test_idle_hit();
    logic more;
    load_stream("tests/cases/idle_hit.hex");
    more = 1'b1;
    while (more) begin
      wait_idle();
      next_barrier(more);
    end
    $display("idle row hits: A %0d, B %0d", idle_hits_a, idle_hits_b);
    $display("FIGURE idle_hit_latency %0d", idle_latency_a > idle_latency_b ? idle_latency_a : idle_latency_b);
    if (idle_hits_a + idle_hits_b < 8) begin
      error_at(cycle, "too few idle row hits were measured");
    end
  endtask

  task automatic run_stream(input string name);
    logic more;
    load_stream({"tests/cases/", name, ".hex"});
    more = 1'b1;
    while (more) begin
      next_barrier(more);
    end
  endtask

  task automatic test_bank_group();
    int rank [2];
    int group;
    logic first_write;
    logic second_write;
    rank[0] = 2;
    rank[1] = 5;

    // banks 0 to 3 of groups 0 to 3, opened in order, so that ACTs meet in each group
    for (int g = 0; g < 4; g++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int side = 0; side < 2; side++) begin
          send(side, make_request(side, 1'b0, rank[side], g, bank, row_of(side, rank[side], g, bank, 0), 0, 1'b0,
                                  1'b0), 1);
        end
      end
    end
    wait_drain(4000);

    // hit pairs in every direction order, the second one or two cycles behind the first
    for (int round = 0; round < 16; round++) begin
      group = round % 4;
      first_write = round[2];
      second_write = round[3];
      for (int side = 0; side < 2; side++) begin
        send(side, make_request(side, first_write, rank[side], group, round[0] ? 0 : 2,
                                row_of(side, rank[side], group, round[0] ? 0 : 2, 0), random_below(2048), 1'b0, 1'b0), 1);
        send(side, make_request(side, second_write, rank[side], group, round[0] ? 1 : 3,
                                row_of(side, rank[side], group, round[0] ? 1 : 3, 0), random_below(2048), 1'b0, 1'b0),
             1 + round[1]);
        if (round[1]) begin
          send(side, make_request(side, second_write, rank[side], (group + 4) % 8, 0,
                                  row_of(side, rank[side], (group + 4) % 8, 0, 0), random_below(2048), 1'b0, 1'b0), 1);
        end
      end
      wait_drain(2000);
    end

    // mixed traffic crowded into two groups, hits first and then misses
    for (int side = 0; side < 2; side++) begin
      group_traffic(side, 120, rank[side], 8'h03, 1, 40, 2);
      group_traffic(side, 120, rank[side], 8'h0c, 3, 40, 2);
    end
    wait_drain(20000);

    // longer group spacings than at reset
    stop_for_config();
    write_register(REG_T_CCD_L, 7);
    write_register(REG_T_CCD_L_WR, 23);
    write_register(REG_T_RRD_L, 6);
    write_register(REG_T_WTR_L, 25);
    resume(8'h03);
    for (int side = 0; side < 2; side++) begin
      group_traffic(side, 150, rank[side], 8'h30, 2, 50, 2);
      group_traffic(side, 60, (rank[side] + 1) % 8, 8'h81, 2, 50, 1);
    end
    wait_drain(20000);

    for (int side = 0; side < 2; side++) begin
      $display("%s bank-group pairs (count, closest): RD-RD %0d %0d, WR-WR %0d %0d, RD-WR %0d %0d, WR-RD %0d %0d, ACT-ACT %0d %0d",
               side == 0 ? "A" : "B", group_pairs[side][0], group_closest[side][0], group_pairs[side][1],
               group_closest[side][1], group_pairs[side][2], group_closest[side][2], group_pairs[side][3],
               group_closest[side][3], group_pairs[side][4], group_closest[side][4]);
      for (int kind = 0; kind < 5; kind++) begin
        if (group_pairs[side][kind] == 0) begin
          error_at(cycle, $sformatf("no back-to-back pair of kind %0d in one bank group", kind));
        end
      end
    end
  endtask

  // Row conflicts in bank k of every rank and bank-group pair, one a cycle, with the rows that
  // they close asked for again a few requests behind. Refresh falls inside the bursts.
  task automatic test_update_buffer();
    int bank;
    int lag;
    int old_row;
    stop_for_config();
    write_wide(REG_T_RFC_LO, 90);
    write_wide(REG_T_REFI_LO, 700);
    resume(8'h03);
    for (int round = 0; round < 3; round++) begin
      bank = round;
      lag = 1 + 3 * round;
      for (int side = 0; side < 2; side++) begin
        old_row = 'h1000 + 2 * round + 'h10000 * side;
        for (int i = 0; i < 64; i++) begin
          send(side, make_request(side, 1'b0, i % 8, (i / 8 + i) % 8, bank, old_row, random_below(2048), 1'b0, 1'b0),
               1);
        end
      end
      wait_drain(8000);
      wait_cycles(30);
      for (int side = 0; side < 2; side++) begin
        old_row = 'h1000 + 2 * round + 'h10000 * side;
        for (int i = 0; i < 64 + lag; i++) begin
          if (i < 64) begin
            send(side, make_request(side, random_below(3) == 0, i % 8, (i / 8 + i) % 8, bank, old_row + 1,
                                    random_below(2048), 1'b0, 1'b0), 1);
          end
          if (i >= lag) begin
            send(side, make_request(side, random_below(3) == 0, (i - lag) % 8, ((i - lag) / 8 + i - lag) % 8, bank,
                                    old_row, random_below(2048), 1'b0, 1'b0), 1);
          end
        end
      end
      wait_drain(20000);
    end
    $display("update buffer rounds done; refreshes: A %0d, B %0d", refreshes_a, refreshes_b);
    if (refreshes_a == 0 || refreshes_b == 0) begin
      error_at(cycle, "no refresh fell inside the conflict bursts");
    end
  endtask

  // An old row conflict behind younger hits to the open row, and an old hit behind a younger conflict
  task automatic test_starvation();
    int rank [2];
    int spacing [3];
    rank[0] = 3;
    rank[1] = 6;
    spacing[0] = 30;
    spacing[1] = 12;
    spacing[2] = 45;
    stop_for_config();
    write_register(REG_TURNAROUND_LIMIT, 32);
    write_wide(REG_T_REFI_LO, 3120);
    resume(8'h03);

    // read X to row 2, then writes to open row 1 of its bank
    for (int round = 0; round < 3; round++) begin
      for (int side = 0; side < 2; side++) begin
        send(side, make_request(side, 1'b0, rank[side], round, 1, row_of(side, rank[side], round, 1, 1), 0, 1'b0, 1'b0),
             1);
      end
      wait_idle();
      for (int side = 0; side < 2; side++) begin
        send(side, make_request(side, 1'b0, rank[side], round, 1, row_of(side, rank[side], round, 1, 2), 8, 1'b0, 1'b0),
             1);
        for (int k = 0; k < 9; k++) begin
          send(side, make_request(side, 1'b1, rank[side], round, 1, row_of(side, rank[side], round, 1, 1),
                                  random_below(2048), 1'b0, 1'b0), k == 0 ? 1 : spacing[round]);
        end
      end
      wait_drain(20000);
    end

    // An older write hit waits for its slot behind reads to another rank, and a younger read
    // conflict to its bank comes in meanwhile. The bank hold starts long before the turnaround hold.
    // Refresh is off, since a refresh of rank 0 would let the write through early.
    stop_for_config();
    write_register(REG_TURNAROUND_LIMIT, 255);
    write_register(REG_BANK_WAIT_LIMIT, 16);
    resume(8'h02);
    for (int side = 0; side < 2; side++) begin
      for (int group = 0; group < 8; group++) begin
        send(side, make_request(side, 1'b0, 0, group, 0, row_of(side, 0, group, 0, 0), 0, 1'b0, 1'b0), 1);
      end
      send(side, make_request(side, 1'b0, rank[side], 5, 2, row_of(side, rank[side], 5, 2, 1), 0, 1'b0, 1'b0), 1);
    end
    wait_idle();
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 8; k++) begin
        send(side, make_request(side, 1'b0, 0, k, 0, row_of(side, 0, k, 0, 0), random_below(2048), 1'b0, 1'b0), 1);
      end
      send(side, make_request(side, 1'b1, rank[side], 5, 2, row_of(side, rank[side], 5, 2, 1), 16, 1'b0, 1'b0), 1);
      for (int k = 0; k < 200; k++) begin
        send(side, make_request(side, 1'b0, 0, k % 8, 0, row_of(side, 0, k % 8, 0, 0), random_below(2048), 1'b0, 1'b0),
             1);
        if (k == 6) begin
          send(side, make_request(side, 1'b0, rank[side], 5, 2, row_of(side, rank[side], 5, 2, 2), 24, 1'b0, 1'b0), 1);
        end
      end
    end
    wait_drain(20000);

    // a longer limit, with random traffic crowding a few banks
    stop_for_config();
    write_register(REG_TURNAROUND_LIMIT, 32);
    write_register(REG_BANK_WAIT_LIMIT, 150);
    resume(8'h03);
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < 80; i++) begin
        send(side, make_request(side, random_below(3) == 0, rank[side], random_below(2), random_below(2),
                                row_of(side, rank[side], 0, 0, random_below(3)), random_below(2048), 1'b0, 1'b0),
             1 + random_below(6));
      end
    end
    wait_drain(40000);
    $display("bank waits: A %0d checked, longest %0d cycles; B %0d checked, longest %0d cycles", bank_wait_checks_a,
             bank_wait_longest_a, bank_wait_checks_b, bank_wait_longest_b);
    if (bank_wait_longest_a < 64 || bank_wait_longest_b < 64) begin
      error_at(cycle, "no oldest request waited long enough to need the bank hold");
    end
  endtask

  // A write (A first with auto-precharge, B first without) to an open bank, then a request to
  // another row of that bank 2 to 59 cycles later, so that the write is seen at every depth of
  // the command window. Each trial has a bank of its own.
  task automatic window_sweep();
    int rank;
    int group;
    int bank;
    for (int side = 0; side < 2; side++) begin
      for (int trial = 0; trial < 56; trial++) begin
        send(side, make_request(side, 1'b0, trial % 7, trial / 7, 2, row_of(side, trial % 7, trial / 7, 2, 0), 0, 1'b0,
                                1'b0), 1);
      end
    end
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      for (int trial = 0; trial < 56; trial++) begin
        rank = trial % 7;
        group = trial / 7;
        bank = 2;
        for (int side = 0; side < 2; side++) begin
          send(side, make_request(side, 1'b1, rank, group, bank, row_of(side, rank, group, bank, pass),
                                  random_below(2048), side == pass, 1'b0), 1);
          send(side, make_request(side, 1'b0, rank, group, bank, row_of(side, rank, group, bank, pass + 1),
                                  random_below(2048), 1'b0, 1'b0), 2 + trial);
        end
      end
      wait_drain(20000);
    end
  endtask

  // A column command with auto-precharge to an open bank, and a request to another row of that
  // bank offered 0 to 55 cycles after the command left the pins, so that the ACT it needs meets
  // the command at every depth of the command window. Writes (WRA) in the first pass, reads (RDA)
  // in the second. Each trial has a bank of its own.
  task automatic auto_precharge_sweep();
    for (int side = 0; side < 2; side++) begin
      for (int trial = 0; trial < 56; trial++) begin
        send(side, make_request(side, 1'b0, trial % 7, trial / 7, 1, row_of(side, trial % 7, trial / 7, 1, 0), 0, 1'b0,
                                1'b0), 1);
      end
    end
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      for (int trial = 0; trial < (pass == 0 ? 56 : 32); trial++) begin
        fork
          auto_precharge_trial(0, pass, trial);
          auto_precharge_trial(1, pass, trial);
        join
      end
      wait_drain(20000);
    end
  endtask

  task automatic auto_precharge_trial(input int side, input int pass, input int delay);
    int rank;
    int group;
    longint issued;
    rank = delay % 7;
    group = delay / 7;
    send(side, make_request(side, pass == 0, rank, group, 1, row_of(side, rank, group, 1, pass), random_below(2048), 1'b1,
                            1'b0), 1);
    wait_column(side, rank, group, 1, issued);
    wait_cycles(delay);
    send(side, make_request(side, 1'b0, rank, group, 1, row_of(side, rank, group, 1, pass + 1), random_below(2048), 1'b0,
                            1'b0), 1);
  endtask

  // cycle of the next column command of one sub-channel to the given bank
  task automatic wait_column(input int side, input int rank, input int group, input int bank, output longint issued);
    longint deadline;
    command_t command;
    logic seen;
    deadline = cycle + 2000;
    seen = 1'b0;
    issued = NEVER;
    while (!seen && cycle < deadline) begin
      @(posedge clk);
      command = side == 0 ? command_a : command_b;
      if ((side == 0 ? command_a_valid : command_b_valid) && (command.kind == KIND_RD || command.kind == KIND_WR) &&
          command.rank == rank && command.group == group && command.bank == bank) begin
        seen = 1'b1;
        issued = side == 0 ? command_a_cycle : command_b_cycle;
      end
    end
    if (!seen) begin
      error_at(cycle, $sformatf("no column command to rank %0d group %0d bank %0d", rank, group, bank));
    end
  endtask

  // Two misses to one bank group of a quiet sub-channel, behind none to three row hits, so that the
  // second lands in each of the first queue slots. With T_RRD_L at its largest, the second ACT
  // waits past the first request's column command, after which no other command comes. Refresh is
  // off, so the wait must end by itself.
  task automatic activate_pairs();
    int group;
    int bank;
    int lead;
    logic write;
    stop_for_config();
    write_register(REG_T_RRD_L, 15);
    resume(8'h02);
    for (int side = 0; side < 2; side++) begin
      for (int g = 4; g < 8; g++) begin
        send(side, make_request(side, 1'b0, 7, g, 3, row_of(side, 7, g, 3, 0), 0, 1'b0, 1'b0), 1);
      end
    end
    for (int trial = 0; trial < 8; trial++) begin
      wait_idle();
      lead = trial % 4;
      group = trial % 4;
      bank = trial < 4 ? 0 : 2;
      write = trial >= 4;
      for (int side = 0; side < 2; side++) begin
        for (int k = 0; k < lead; k++) begin
          send(side, make_request(side, write, 7, 4 + k, 3, row_of(side, 7, 4 + k, 3, 0), random_below(2048), 1'b0, 1'b0),
               1);
        end
        send(side, make_request(side, 1'b0, 7, group, bank, row_of(side, 7, group, bank, 1), random_below(2048), 1'b0,
                                1'b0), 1);
        send(side, make_request(side, write, 7, group, bank + 1, row_of(side, 7, group, bank + 1, 1), random_below(2048),
                                1'b0, 1'b0), 1);
      end
      wait_drain(1000);
    end
    stop_for_config();
    write_register(REG_T_RRD_L, 4);
    resume(8'h03);
  endtask

  task automatic test_bank_contention();
    write_wide(REG_T_RFC_LO, 100);
    write_wide(REG_T_REFI_LO, 500);
    run_stream("bank_contention");
    $display("refreshes under full intake: A %0d, B %0d", refreshes_a, refreshes_b);
    if (refreshes_a == 0 || refreshes_b == 0) begin
      error_at(cycle, "no refresh under full intake");
    end
  endtask

  task automatic test_tracker();
    logic more;
    int barrier;
    load_stream("tests/cases/tracker.hex");
    barrier = 0;
    more = 1'b1;
    while (more) begin
      wait_drain(40000);
      barrier = barrier + 1;
      if (barrier == 2) begin
        stop_for_config();
        write_rank(0, 0, RANK_HOST_RL, 16);
        write_rank(1, 2, RANK_HOST_RL, 16);
        resume(8'h03);
      end
      if (barrier == 3) begin
        stop_for_config();
        write_rank(0, 1, RANK_HOST_RL, 17);
        write_rank(1, 3, RANK_HOST_RL, 17);
        write_rank(0, 1, RANK_HOST_WL, 15);
        write_rank(1, 3, RANK_HOST_WL, 13);
        write_register(REG_PULL_LEAD, 3);
        resume(8'h03);
      end
      more = !stream_done();
      release_barriers();
    end

    // ranks 4 to 7 with latencies, gaps and bus delays of their own, mixed with ranks 0 to 3
    stop_for_config();
    for (int side = 0; side < 2; side++) begin
      for (int rank = 4; rank < 8; rank++) begin
        write_rank(side, rank, rank % 2 ? RANK_HOST_RL : RANK_BUF_DELAY, rank % 2 ? 20 : 4);
        write_rank(side, rank, rank < 6 ? RANK_RD_PREPOST : RANK_WR_PREPOST, 8'hd);
      end

      // rank 1 turns its MDQ bus later than its host bus
      write_rank(side, 1, RANK_MDQ_RL, 22);
      write_rank(side, 1, RANK_MDQ_WL, 5);
    end
    resume(8'h03);
    random_traffic(0, 250, 8'hff, 3, 40, 2, 5);
    random_traffic(1, 250, 8'hff, 3, 40, 2, 5);
    wait_drain(20000);
    $display("returns: A %0d, B %0d; pulls: A %0d, B %0d", returns_a, returns_b, pulls_a, pulls_b);
  endtask

  task automatic test_turnaround();
    logic more;
    int barrier;
    load_stream("tests/cases/turnaround.hex");
    barrier = 0;
    more = 1'b1;
    while (more) begin
      wait_drain(40000);
      barrier = barrier + 1;
      if (barrier == 2) begin
        write_register(REG_TURNAROUND_LIMIT, 8);
      end
      if (barrier == 4) begin
        stop_for_config();
        write_wide(REG_T_REFI_LO, 600);
        resume(8'h03);
      end
      more = !stream_done();
      release_barriers();
    end

    // Writes to rank 1 wait while a read stream to rank 2 keeps the read queue full, so that the
    // oldest write moves through the upper write entries and the oldest read through every read entry.
    // Refresh is off, since it would break the stream.
    stop_for_config();
    write_register(REG_TURNAROUND_LIMIT, 32);
    resume(8'h02);
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < 336; i++) begin
        int group;
        int bank;
        logic write;
        group = random_below(8);
        bank = random_below(4);
        write = i >= 20 && i < 36;
        send(side, make_request(side, write, write ? 1 : 2, group, bank, 'h900 + 4 * group + bank, random_below(2048),
                                1'b0, 1'b0), 1);
      end
    end
    wait_drain(40000);
    resume(8'h03);

    // the reverse: reads to rank 1 wait among many others behind a write stream to rank 0
    for (int i = 0; i < 300; i++) begin
      for (int side = 0; side < 2; side++) begin
        int group;
        int bank;
        group = random_below(8);
        bank = random_below(4);
        if (i % 3 == 1) begin
          send(side, make_request(side, 1'b0, 1, group, bank, 'h900 + 4 * group + bank, random_below(2048), 1'b0, 1'b0), 1);
        end else begin
          send(side, make_request(side, 1'b1, 0, group, bank, 'h900 + 4 * group + bank, random_below(2048), 1'b0, 1'b0), 1);
        end
      end
    end
    wait_drain(40000);
    turnaround_spacings();
    $display("turnaround: %0d and %0d checked, longest wait %0d and %0d cycles", turnaround_checks_a,
             turnaround_checks_b, turnaround_wait_a, turnaround_wait_b);
    $display("refreshes of a rank that held the others: A %0d, B %0d; column commands late in them: A %0d, B %0d",
             held_refreshes_a, held_refreshes_b, refresh_columns_a, refresh_columns_b);
    if (turnaround_checks_a == 0 || turnaround_checks_b == 0 || held_refreshes_a + held_refreshes_b == 0) begin
      error_at(cycle, "the turnaround bound or its release was not exercised");
    end
    if ((held_refreshes_a > 0 && refresh_columns_a == 0) || (held_refreshes_b > 0 && refresh_columns_b == 0)) begin
      error_at(cycle, "other ranks stood still while the held rank was refreshed");
    end
  endtask

  // Reads and writes mixed on two ranks, so that the oldest column command keeps meeting a turnaround
  task automatic mixed_directions(input int count);
    for (int i = 0; i < count; i++) begin
      for (int side = 0; side < 2; side++) begin
        int group;
        int bank;
        group = random_below(4);
        bank = random_below(4);
        send(side, make_request(side, random_below(3) != 0, random_below(2), group, bank, 'h900 + 4 * group + bank,
                                random_below(2048), 1'b0, 1'b0), 1);
      end
    end
    wait_drain(40000);
  endtask

  task automatic show_turnaround(input string label);
    $display("turnaround at %s: %0d and %0d checked, longest wait so far %0d and %0d cycles, bound %0d and %0d",
             label, turnaround_checks_a, turnaround_checks_b, turnaround_wait_a, turnaround_wait_b,
             u_scoreboard_a.turnaround_bound(), u_scoreboard_b.turnaround_bound());
  endtask

  // The turnaround bound grows with the longest column spacing. First T_WTR_L alone at 30, then every
  // turnaround spacing, preamble, postamble and BUF_DELAY at its largest supported value.
  // Turnaround spacings of both sub-channels, and the buffer delay and the
  // preamble and postamble of every rank, with the scheduler stopped.
  task automatic write_spacings(input int wtr_l, input int ccd_l_wr, input int wtr_s, input int rtw, input int ccd_l,
                                input int buf_delay, input int prepost);
    stop_for_config();
    write_register(REG_T_WTR_L, wtr_l);
    write_register(REG_T_CCD_L_WR, ccd_l_wr);
    write_register(REG_T_WTR_S, wtr_s);
    write_register(REG_T_RTW, rtw);
    write_register(REG_T_CCD_L, ccd_l);
    for (int side = 0; side < 2; side++) begin
      for (int rank = 0; rank < 8; rank++) begin
        write_rank(side, rank, RANK_BUF_DELAY, buf_delay);
        write_rank(side, rank, RANK_RD_PREPOST, prepost);
        write_rank(side, rank, RANK_WR_PREPOST, prepost);
      end
    end
  endtask

  task automatic turnaround_spacings();
    stop_for_config();
    write_register(REG_T_WTR_L, 30);
    resume(8'h03);
    mixed_directions(500);
    show_turnaround("T_WTR_L 30");

    write_spacings(30, 30, 63, 63, 15, 7, 8'h0f);
    resume(8'h03);
    mixed_directions(500);
    show_turnaround("largest spacings");

    // back to the reset values for the runs that follow
    write_spacings(23, 16, 17, 4, 4, 1, 8'h05);
    resume(8'h03);
  endtask

  // Requests to a few rows of ranks 0, 1 and 5 (A) and 6 and 7 (B), so that
  // their activate counts rise quickly.
  task automatic hot_bank_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      u_driver_a.push(make_request(0, random_below(4) == 0, random_below(3) == 2 ? 5 : random_below(2), random_below(2),
                                   random_below(2), 'h300 + random_below(6), random_below(2048), 1'b0, 1'b0),
                      1 + random_below(2));
      u_driver_b.push(make_request(1, random_below(4) == 0, 6 + random_below(2), random_below(2),
                                   random_below(2), 'h300 + random_below(6), random_below(2048), 1'b0, 1'b0),
                      1 + random_below(2));
    end
  endtask

  task automatic test_refresh();
    int same_bank_rfm;
    longint rfms_before;
    longint refreshes_before;

    // all-bank refresh under traffic, refresh times longer than the command window
    write_wide(REG_T_RFC_LO, 120);
    write_wide(REG_T_REFI_LO, 520);
    random_traffic(0, 300, 8'hff, 4, 30, 3, 5);
    random_traffic(1, 300, 8'hff, 4, 30, 3, 5);
    wait_drain(20000);
    $display("all-bank refreshes: A %0d, B %0d", refreshes_a, refreshes_b);

    // refresh management on a few hot banks
    stop_for_config();
    write_wide(REG_T_REFI_LO, 3120);
    write_register(REG_RAA_IMT, 4);
    write_register(REG_RAA_MMT, 8);
    write_register(REG_RAA_REF_DEC, 2);
    write_wide(REG_T_RFM_LO, 80);
    resume(8'h03);
    hot_bank_traffic(300);
    wait_drain(20000);
    $display("RFMab: A %0d, B %0d", rfms_a, rfms_b);
    if (rfms_a == 0 || rfms_b == 0) begin
      error_at(cycle, "no RFMab was issued");
    end

    // Same-bank refresh with RFMs on hot banks, at the edge of the supported range: T_RFM is
    // T_REFI / 8 + 40 and T_RFCSB + T_RFM is T_REFI / 4 + 40. +same_bank_rfm= sets another T_RFM,
    // to see the interval check fail outside the range.
    stop_for_config();
    same_bank_rfm = 105;
    void'($value$plusargs("same_bank_rfm=%d", same_bank_rfm));
    write_wide(REG_T_REFI_LO, 520);
    write_register(REG_T_RFCSB, 65);
    write_wide(REG_T_RFM_LO, same_bank_rfm);
    resume(8'h07);
    rfms_before = rfms_a + rfms_b;
    refreshes_before = refreshes_a + refreshes_b;
    random_traffic(0, 300, 8'hff, 4, 30, 3, 5);
    random_traffic(1, 300, 8'hff, 4, 30, 3, 5);
    hot_bank_traffic(300);
    wait_drain(20000);
    $display("same-bank refresh at T_REFI 520, T_RFCSB 65, T_RFM %0d: %0d REFsb, %0d RFMab", same_bank_rfm,
             refreshes_a + refreshes_b - refreshes_before, rfms_a + rfms_b - rfms_before);
    if (rfms_a + rfms_b == rfms_before) begin
      error_at(cycle, "no RFMab met the same-bank refresh");
    end
    stop_for_config();
    write_register(REG_T_RFCSB, 104);
    resume(8'h03);

    // an RFM threshold above the count that stops ACTs
    stop_for_config();
    write_register(REG_RAA_IMT, 12);
    write_register(REG_RAA_MMT, 6);
    resume(8'h03);
    for (int i = 0; i < 70; i++) begin
      for (int side = 0; side < 2; side++) begin
        send(side, make_request(side, random_below(4) == 0, 4 * side + 1, random_below(2), 3, 'h500 + random_below(3),
                                random_below(2048), 1'b0, 1'b0), 1 + random_below(3));
      end
    end
    wait_drain(20000);

    // refresh off
    stop_for_config();
    resume(8'h02);
    random_traffic(0, 150, 8'hff, 4, 30, 3, 0);
    random_traffic(1, 150, 8'hff, 4, 30, 3, 0);
    wait_drain(20000);
    $display("refreshes: A %0d, B %0d", refreshes_a, refreshes_b);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int data;
    int ring_data;
    int status;
    logic lost;
    longint accepted_before;

    // core reset in mid-traffic, cutting a ring write
    random_traffic(0, 300, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 300, 8'hff, 3, 30, 2, 5);
    wait_cycles(400);
    fork
      u_ring.access(1'b1, REG_TRAIN_BCW, 8'h15, ring_data, status, lost);
      begin
        repeat (2) @(posedge ring_clk);
        assert_core_reset();
      end
    join
    u_driver_a.flush();
    u_driver_b.flush();

    // a ring access with the core in reset, and a request waiting for ready
    u_ring.access(1'b0, REG_ID, 0, ring_data, status, lost);
    if (status != STATUS_IN_RESET) begin
      error_at(cycle, $sformatf("ring status 0x%02x with the core in reset", status));
    end
    u_driver_a.push(make_request(0, 1'b0, 3, 2, 1, 'h55, 8, 1'b0, 1'b0), 1);
    u_driver_b.push(make_request(1, 1'b1, 4, 6, 0, 'h66, 16, 1'b0, 1'b0), 1);
    accepted_before = accepted_a;
    release_core_reset();
    wait_cycles(200);
    expect_status(8'h00);
    wait_init();

    // taken at the first edge that ready allows
    while (accepted_a == accepted_before && cycle < init_a_end + 100) begin
      @(posedge clk);
    end
    if (accepted_a == accepted_before || accept_a_edge != ready_a_rise + 1) begin
      error_at(cycle, $sformatf("request taken at edge %0d, ready rose in cycle %0d", accept_a_edge, ready_a_rise));
    end
    expect_status(8'h03);
    write_register(REG_CONFIG, 8'h00);
    expect_register(REG_CONFIG, 8'h01, 8'hff);
    expect_register(REG_TRAIN_BCW, 8'h00, 8'hff);
    for (int address = REG_ID; address <= REG_CONFIG; address++) begin
      read_register(address, data);
    end
    for (int address = REG_RANK_B + 56; address < REG_RANK_B + 64; address++) begin
      read_register(address, data);
    end

    // a second reset while training holds a rank and reads are returning
    write_register(REG_TRAIN_CYCLES, 60);
    random_traffic(0, 200, 8'h0f, 3, 10, 1, 0);
    random_traffic(1, 200, 8'hf0, 3, 10, 1, 0);
    write_register(REG_TRAIN_CTRL, 8'h01 | (1 << 1) | (5 << 2));
    expect_status(8'h07);
    wait_cycles(100 + random_below(40));
    assert_core_reset();
    wait_cycles(30);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();
    wait_init();
    expect_status(8'h03);

    // traffic after the reset, then a reset during initialization
    random_traffic(0, 300, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 300, 8'hff, 3, 30, 2, 5);
    wait_drain(20000);
    assert_core_reset();
    wait_cycles(4);
    release_core_reset();
    wait_cycles(40);
    load_config();
    wait_cycles(300);
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_init();
    random_traffic(0, 200, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 200, 8'hff, 3, 30, 2, 5);
    wait_drain(20000);

    reset_in_training_hold();
    reset_before_config();
    short_core_resets();
    core_reset_edges();
    reset_in_same_bank_order();
    rfms_before_first_refresh(1'b0, 392, 120);
    rfms_before_first_refresh(1'b1, 1568, 236);
    $display("core resets: %0d, ring answers in reset: %0d", core_resets, ring_in_reset);
  endtask

  // Writes a register once the core answers again after a reset.
  task automatic write_after_reset(input int address, input int data);
    int read_data;
    int status;
    logic lost;
    status = STATUS_IN_RESET;
    for (int attempt = 0; attempt < 20 && status != STATUS_DONE; attempt++) begin
      u_ring.access(1'b1, address, data, read_data, status, lost);
    end
    if (status != STATUS_DONE) begin
      error_at(cycle, $sformatf("register 0x%02x could not be written after the reset", address));
    end
  endtask

  // Refresh management with low thresholds, so that a few hot banks need RFMs
  task automatic hot_raa_settings();
    write_after_reset(REG_RAA_IMT, 6);
    write_after_reset(REG_RAA_MMT, 16);
    write_after_reset(REG_RAA_REF_DEC, 4);
    write_after_reset(REG_T_RFM_LO, 60);
    write_after_reset(REG_T_RFM_HI, 0);
  endtask

  task automatic hot_banks(input int count);
    for (int i = 0; i < count; i++) begin
      for (int side = 0; side < 2; side++) begin
        send(side, make_request(side, random_below(4) == 0, 2 + side, random_below(2), 1, 'h700 + random_below(4),
                                random_below(2048), 1'b0, 1'b0), 1 + random_below(3));
      end
    end
  endtask

  // A core reset while rank 7 of B is held for training, which also holds the RFMs owed to it
  // since the initialization. With RFM_ENABLE cleared before CONFIG_VALID, no RFMab may follow
  // the next initialization. A plain reset then brings back the reset values.
  task automatic reset_in_training_hold();
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();
    write_after_reset(REG_TRAIN_CYCLES, 60);
    write_register(REG_TRAIN_CTRL, 8'h01 | (1 << 1) | (7 << 2));
    load_config();
    wait_init();

    // past the first RFMab of the rank and its T_RFM, well inside the hold
    wait_cycles(500);
    expect_status(8'h07);
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    write_after_reset(REG_CTRL, 8'h00);
    load_config();
    wait_init();
    wait_cycles(400);

    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    wait_init();
  endtask

  // A core reset in mid-traffic, after which the host takes its time to load the rank tables
  // and the RFM thresholds. Nothing may start before CONFIG_VALID, and the activate counts must
  // start from RAA_MMT, because the DRAM kept its own through the reset.
  task automatic reset_before_config();
    longint accepted_before;
    longint rfms_before;
    stop_for_config();
    hot_raa_settings();
    resume(8'h03);
    hot_banks(120);
    wait_cycles(400);
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();

    // requests offered all along, and nothing past the DRAM wait
    accepted_before = accepted_a + accepted_b;
    send(0, make_request(0, 1'b0, 2, 0, 1, 'h700, 0, 1'b0, 1'b0), 1);
    send(1, make_request(1, 1'b1, 3, 1, 1, 'h701, 8, 1'b0, 1'b0), 1);
    wait_cycles(INIT_WAIT + 100);
    expect_register(REG_CONFIG, 8'h00, 8'hff);
    expect_status(8'h00);

    // the host's own configuration, then CONFIG_VALID
    write_rank(0, 2, RANK_HOST_RL, 18);
    write_rank(0, 2, RANK_BUF_DELAY, 2);
    write_rank(1, 3, RANK_HOST_WL, 16);
    write_rank(1, 3, RANK_BUF_DELAY, 2);
    hot_raa_settings();

    // a training start that has to wait for the initialization
    write_register(REG_TRAIN_CTRL, 8'h01 | (0 << 1) | (2 << 2));
    if (accepted_a + accepted_b != accepted_before) begin
      error_at(cycle, "a request was accepted before CONFIG_VALID was set");
    end
    rfms_before = rfms_a + rfms_b;
    load_config();
    wait_init();
    hot_banks(120);
    wait_drain(40000);
    $display("RFMab after the reset: %0d", rfms_a + rfms_b - rfms_before);
    if (rfms_a + rfms_b - rfms_before < 2) begin
      error_at(cycle, "no RFMab after a core reset that left the counts unknown");
    end
  endtask

  // Core resets of four cycles that fall between two ring_clk edges, from two edges before the
  // last byte of a ring write to its response. The access is under way when rst_n falls after the
  // ring_clk edge that takes the last byte. It must then be refused or made before the reset, which
  // clears the register again. A write whose last byte comes after the fall is refused or made
  // after the reset. Either way the access ends with a response.
  task automatic short_core_resets();
    int ring_data;
    int status;
    logic lost;
    int value;
    int refused;
    int made_before;
    int made_after;
    longint previous;
    realtime last_byte_time;
    realtime fall_time;
    logic under_way;
    refused = 0;
    made_before = 0;
    made_after = 0;
    for (int trial = 0; trial < 6; trial++) begin
      @(posedge ring_clk);
      previous = u_ring.last_byte_cycle;
      fork
        u_ring.access(1'b1, REG_TRAIN_BCW, 8'h60 + trial, ring_data, status, lost);
        begin
          repeat (2 + trial) @(posedge ring_clk);
          #0.4;
          assert_core_reset();
          fall_time = $realtime;
          repeat (4) @(posedge clk);
          release_core_reset();
        end
        begin
          wait (u_ring.last_byte_cycle != previous);
          last_byte_time = $realtime;
        end
      join
      under_way = fall_time > last_byte_time;
      wait_init();
      expect_register(REG_ID, 8'h5c, 8'hff);
      u_ring.forget(REG_TRAIN_BCW);
      read_register(REG_TRAIN_BCW, value);
      if (status == STATUS_IN_RESET && value == 0) begin
        refused = refused + 1;
      end else if (status == STATUS_DONE && value == 0 && under_way) begin
        made_before = made_before + 1;
      end else if (status == STATUS_DONE && value == 8'h60 + trial && !under_way) begin
        made_after = made_after + 1;
      end else if (status == STATUS_DONE && value == 8'h60 + trial) begin
        error_at(cycle, "a ring write under way when a short core reset came was made after the reset");
      end else begin
        error_at(cycle, $sformatf("ring write that met a short core reset: status 0x%02x, register then 0x%02x",
                                  status, value));
      end
    end
    $display("short core resets around a ring write: %0d refused, %0d made before the reset, %0d after it", refused,
             made_before, made_after);
    if (refused == 0) begin
      error_at(cycle, "no ring access that met a short core reset was refused");
    end
  endtask

  // Core resets at chosen edges. Each trial drops rst_n a fraction of a period before edge 1 and
  // holds it for a number of edges, while a watcher checks ready and the outputs in every cycle.
  longint reset_fall;
  longint reset_release;
  logic reset_watching;
  logic [55:0] reset_offered [2];
  logic reset_offering;
  longint reset_offer_accept [2];
  longint reset_first_accept [2];
  longint reset_ready_rise [2];
  int reset_dropped_early [2];
  longint reset_trials_dropped;

  // returns a tenth of a period into cycle target
  task automatic run_to_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  // Reads a register once the core answers again, so that a refusal cannot pass for a 0.
  task automatic expect_after_reset(input int address, input int expected, input int mask);
    int data;
    int status;
    logic lost;
    status = STATUS_IN_RESET;
    data = 0;
    for (int attempt = 0; attempt < 20 && status == STATUS_IN_RESET; attempt++) begin
      u_ring.access(1'b0, address, 0, data, status, lost);
    end
    if (status != STATUS_DONE || (data & mask) != (expected & mask)) begin
      error_at(cycle, $sformatf("register 0x%02x reads 0x%02x with status 0x%02x after the reset, 0x%02x expected",
                                address, data, status, expected));
    end
  endtask

  // Sampled mid-cycle, so the values are those of cycle c. Edge n counts from the fall of rst_n.
  task automatic watch_core_reset();
    longint c;
    longint n;
    longint init_end;
    longint edge_number;
    logic ready;
    logic quiet;
    logic idle;
    logic initialized;
    logic return_valid;
    logic [15:0] return_tag;
    logic pull_valid;
    logic [15:0] pull_tag;
    logic accepted;
    longint accept_edge;
    logic [55:0] accept_word;
    logic command_valid;
    command_t command;
    request_t item;
    logic [15:0] tag;
    logic live [2][256];
    logic [15:0] live_tags [2][16];
    int live_count [2];
    logic [55:0] dropped [2][16];
    longint dropped_edge [2][16];
    int dropped_count [2];
    logic known;
    string name;

    for (int side = 0; side < 2; side++) begin
      for (int b = 0; b < 256; b++) begin
        live[side][b] = 1'b0;
      end
      live_count[side] = 0;
      dropped_count[side] = 0;
      reset_offer_accept[side] = NEVER;
      reset_first_accept[side] = NEVER;
      reset_ready_rise[side] = NEVER;
      reset_dropped_early[side] = 0;
    end

    while (reset_watching) begin
      @(negedge clk);
      #(period_ns * 0.05);
      c = cycle;
      n = c - reset_fall;
      quiet = n >= 4 && (reset_release == NEVER || c < reset_release + 1 + INIT_WAIT || config_edge == NEVER ||
                         c < config_edge + INIT_CLEAR);
      for (int side = 0; side < 2; side++) begin
        name = side == 0 ? "A" : "B";
        if (side == 0) begin
          ready = req_a_ready;
          init_end = init_a_end;
          return_valid = rret_a_valid;
          return_tag = rret_a_tag;
          pull_valid = wpull_a_valid;
          pull_tag = wpull_a_tag;
          accepted = accept_a_valid;
          accept_edge = accept_a_edge;
          accept_word = accept_a_word;
          command_valid = command_a_valid;
          command = command_a;
          idle = {dfi_a_address_p0, dfi_a_address_p1, dfi_a_address_p2, dfi_a_address_p3} === '0 &&
                 {dfi_a_cs_p0, dfi_a_cs_p1, dfi_a_cs_p2, dfi_a_cs_p3} === '1;
        end else begin
          ready = req_b_ready;
          init_end = init_b_end;
          return_valid = rret_b_valid;
          return_tag = rret_b_tag;
          pull_valid = wpull_b_valid;
          pull_tag = wpull_b_tag;
          accepted = accept_b_valid;
          accept_edge = accept_b_edge;
          accept_word = accept_b_word;
          command_valid = command_b_valid;
          command = command_b;
          idle = {dfi_b_address_p0, dfi_b_address_p1, dfi_b_address_p2, dfi_b_address_p3} === '0 &&
                 {dfi_b_cs_p0, dfi_b_cs_p1, dfi_b_cs_p2, dfi_b_cs_p3} === '1;
        end
        initialized = init_end > reset_fall && c > init_end;

        // ready from edge 3 until the last init PREab
        if (n >= 3 && !initialized && ready !== 1'b0) begin
          error_at(c, $sformatf("%s: ready high in cycle %0d, edge %0d after rst_n fell, before the last init PREab",
                                name, c, n));
        end
        if (initialized && ready === 1'b1 && reset_ready_rise[side] == NEVER) begin
          reset_ready_rise[side] = c;
        end

        // outputs from edge 4 until the first init PREab may come
        if (quiet && (!idle || return_valid !== 1'b0 || return_tag !== 16'd0 || pull_valid !== 1'b0 ||
                      pull_tag !== 16'd0)) begin
          error_at(c, $sformatf("%s: outputs not in reset in cycle %0d, edge %0d after rst_n fell: DFI %s, return %b %04x, pull %b %04x",
                                name, c, n, idle ? "idle" : "busy", return_valid, return_tag, pull_valid,
                                pull_tag));
        end

        // requests taken up to edge 3 are dropped, and none is taken later before initialization ends
        if (accepted) begin
          edge_number = accept_edge - reset_fall;
          item = unpack_request(accept_word);
          if (reset_offering && accept_word == reset_offered[side]) begin
            reset_offer_accept[side] = accept_edge;
          end
          if (edge_number <= 3) begin
            if (dropped_count[side] < 16) begin
              dropped[side][dropped_count[side]] = accept_word;
              dropped_edge[side][dropped_count[side]] = edge_number;
              dropped_count[side] = dropped_count[side] + 1;
            end
            if (edge_number >= 1) begin
              reset_dropped_early[side] = reset_dropped_early[side] + 1;
            end
          end else if (!initialized) begin
            error_at(c, $sformatf("%s: request accepted at edge %0d after rst_n fell, cycle %0d, before the init",
                                  name, edge_number, accept_edge));
          end else begin
            live[side][{item.rank, item.group, item.bank}] = 1'b1;
            if (live_count[side] < 16) begin
              live_tags[side][live_count[side]] = item.tag;
              live_count[side] = live_count[side] + 1;
            end
            if (reset_first_accept[side] == NEVER) begin
              reset_first_accept[side] = accept_edge;
            end
          end
        end

        // nothing of a dropped request from edge 4 on
        if (n >= 4 && command_valid &&
            (command.kind inside {KIND_ACT, KIND_RD, KIND_WR, KIND_PRE}) &&
            !live[side][{command.rank, command.group, command.bank}]) begin
          known = 1'b0;
          for (int i = 0; i < dropped_count[side]; i++) begin
            item = unpack_request(dropped[side][i]);
            if (!known && {item.rank, item.group, item.bank} == {command.rank, command.group, command.bank}) begin
              known = 1'b1;
              error_at(c, $sformatf("%s: %s in cycle %0d, edge %0d after rst_n fell, for tag 0x%04x dropped at edge %0d",
                                    name, describe(command), c, n, item.tag, dropped_edge[side][i]));
            end
          end
          if (!known) begin
            error_at(c, $sformatf("%s: %s in cycle %0d, edge %0d after rst_n fell, to a bank with no new request",
                                  name, describe(command), c, n));
          end
        end
        for (int kind = 0; kind < 2; kind++) begin
          if (n >= 4 && (kind == 0 ? return_valid : pull_valid) === 1'b1) begin
            tag = kind == 0 ? return_tag : pull_tag;
            known = 1'b0;
            for (int i = 0; i < live_count[side]; i++) begin
              known = known || live_tags[side][i] == tag;
            end
            for (int i = 0; i < dropped_count[side]; i++) begin
              item = unpack_request(dropped[side][i]);
              if (!known && item.tag == tag) begin
                known = 1'b1;
                error_at(c, $sformatf("%s: %s of tag 0x%04x in cycle %0d, edge %0d after rst_n fell, dropped at edge %0d",
                                      name, kind == 0 ? "return" : "pull", tag, c, n, dropped_edge[side][i]));
              end
            end
            if (!known) begin
              error_at(c, $sformatf("%s: %s of tag 0x%04x in cycle %0d, edge %0d after rst_n fell, of no new request",
                                    name, kind == 0 ? "return" : "pull", tag, c, n));
            end
          end
        end
      end
    end
  endtask

  // One trial. offer_edge 0 to 4 offers a request on each sub-channel at that edge after the fall,
  // -1 leaves the edges to the traffic already queued. CONFIG_VALID comes late, so that ready and
  // the DFI bus must wait for it.
  task automatic core_reset_trial(input int offer_edge, input int low_edges, input real lead, input int number);
    longint deadline;
    write_register(REG_TRAIN_BCW, 8'h30 + number);
    @(posedge clk);
    #(period_ns * 0.1);
    reset_fall = cycle + 3;
    reset_release = NEVER;
    reset_watching = 1'b1;
    reset_offering = offer_edge >= 0;
    reset_offered[0] = make_request(0, number % 2 == 1, 5, number % 8, 2, 'h3a00 + number, 8 * number, 1'b0, 1'b0);
    reset_offered[1] = make_request(1, number % 2 == 0, 5, number % 8, 2, 'h3b00 + number, 8 * number, 1'b0, 1'b0);
    fork
      watch_core_reset();
      begin
        if (offer_edge >= 0) begin
          run_to_cycle(reset_fall + offer_edge - 1);
          send(0, reset_offered[0], 1);
          send(1, reset_offered[1], 1);
        end
      end
      begin
        run_to_cycle(reset_fall);
        #(period_ns * (0.9 - lead));
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        reset_release = cycle;
        run_to_cycle(reset_fall + 5);
        if (offer_edge < 0) begin
          u_driver_a.flush();
          u_driver_b.flush();
        end

        // waiting for ready while the core is reset
        send(0, make_request(0, 1'b0, 6, 7, 3, 'h3c00 + number, 'h40, 1'b0, 1'b0), 1);
        send(1, make_request(1, 1'b1, 6, 7, 3, 'h3d00 + number, 'h48, 1'b0, 1'b0), 1);
        wait_cycles(200);
        expect_after_reset(REG_STATUS, 8'h00, 8'h0f);
        expect_after_reset(REG_CONFIG, 8'h00, 8'hff);
        expect_after_reset(REG_TRAIN_BCW, 8'h00, 8'hff);
        run_to_cycle(reset_release + INIT_WAIT + 100);
        load_config();
        wait_init();

        // the first request is taken at the edge after ready rises and then completes
        deadline = cycle + 200;
        while ((reset_first_accept[0] == NEVER || reset_first_accept[1] == NEVER) && cycle < deadline) begin
          @(posedge clk);
        end
        for (int side = 0; side < 2; side++) begin
          if (reset_first_accept[side] == NEVER || reset_ready_rise[side] == NEVER ||
              reset_first_accept[side] != reset_ready_rise[side] + 1) begin
            error_at(cycle, $sformatf("%s: first request after the reset taken at edge %0d, ready rose in cycle %0d",
                                      side == 0 ? "A" : "B", reset_first_accept[side], reset_ready_rise[side]));
          end
        end
        expect_status(8'h03);
        wait_drain(20000);
        wait_cycles(100);
        reset_watching = 1'b0;
      end
    join

    // the offer must have met ready up to edge 3, or the trial tested nothing
    for (int side = 0; side < 2; side++) begin
      if (offer_edge >= 0 && offer_edge <= 3 && reset_offer_accept[side] != reset_fall + offer_edge) begin
        error_at(cycle, $sformatf("%s: request offered at edge %0d after rst_n fell was accepted at edge %0d",
                                  side == 0 ? "A" : "B", offer_edge, reset_offer_accept[side] - reset_fall));
      end
    end
    if (offer_edge < 0) begin
      reset_trials_dropped = reset_trials_dropped + reset_dropped_early[0] + reset_dropped_early[1];
    end
    $display("core reset of %0d edges, %.2f period before edge 1, offer at edge %0d: taken at edges 1 to 3 %0d and %0d",
             low_edges, lead, offer_edge, reset_dropped_early[0], reset_dropped_early[1]);
  endtask

  // Requests offered at each edge from the fall to edge 4 on an idle block, then resets of one,
  // two and three edges in mid-traffic.
  task automatic core_reset_edges();
    reset_offering = 1'b0;
    reset_trials_dropped = 0;
    wait_drain(20000);
    for (int offer_edge = 0; offer_edge <= 4; offer_edge++) begin
      core_reset_trial(offer_edge, 6, 0.1, offer_edge);
    end
    for (int low_edges = 1; low_edges <= 3; low_edges++) begin
      random_traffic(0, 300, 8'h1f, 3, 30, 2, 5);
      random_traffic(1, 300, 8'h1f, 3, 30, 2, 5);
      wait_cycles(300);
      core_reset_trial(-1, low_edges, low_edges == 1 ? 0.1 : (low_edges == 2 ? 0.45 : 0.85), 4 + low_edges);
    end
    if (reset_trials_dropped == 0) begin
      error_at(cycle, "no request was accepted at edges 1 to 3 of the resets in mid-traffic");
    end
  endtask

  // A core reset, after which same-bank refresh runs every 130 cycles with RFM off
  task automatic restart_with_same_bank_refresh();
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    write_after_reset(REG_T_REFI_LO, 520 & 8'hff);
    write_after_reset(REG_T_REFI_HI, 520 >> 8);
    write_after_reset(REG_CTRL, 8'h05);
    load_config();
    wait_init();
  endtask

  // Same-bank refreshes leave every rank part way through its bank order, and a core reset then
  // starts the order again at bank 0. The protocol checker holds the first REFsb of each rank to
  // bank 0, so every rank must get one after the second reset.
  task automatic reset_in_same_bank_order();
    restart_with_same_bank_refresh();

    // at least one REFsb per rank and fewer than four, so that no rank is back at bank 0
    wait_cycles(200);
    stop_for_config();

    // past T_RFCSB of the last REFsb, so the reset finds every rank at rest
    wait_cycles(64);
    restart_with_same_bank_refresh();
    wait_cycles(200);
    for (int r = 0; r < 8; r++) begin
      if (u_protocol_a.last_refresh[r] <= init_a_end || u_protocol_b.last_refresh[r] <= init_b_end) begin
        error_at(cycle, $sformatf("no REFsb to rank %0d on one sub-channel since the reset", r));
      end
    end
  endtask

  // With RFM_ENABLE set, each rank takes max(1, RAA_MMT / RAA_IMT) RFMabs after the initialization,
  // T_RFM apart, before its first ACT. With T_RFM at its reset value of 236 the range allows T_REFI
  // down to 392 (1568 for same-bank refresh), and three RFMabs then outlast the refresh interval of
  // 520 cycles, so the first refresh counts from the last of them. +reset_rfm= sets another T_RFM,
  // to see the check fail outside the range.
  task automatic rfms_before_first_refresh(input logic same_bank, input int refi, input int recovery);
    int rfm;
    int limit;
    int owed;
    int from_rfm;
    int from_init;
    longint ends [2];
    longint deadline;
    longint start;
    logic waiting;

    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();
    rfm = 236;
    void'($value$plusargs("reset_rfm=%d", rfm));
    write_after_reset(REG_T_REFI_LO, refi & 8'hff);
    write_after_reset(REG_T_REFI_HI, refi >> 8);
    if (same_bank) begin
      write_after_reset(REG_T_RFCSB, recovery);
    end else begin
      write_after_reset(REG_T_RFC_LO, recovery & 8'hff);
      write_after_reset(REG_T_RFC_HI, recovery >> 8);
    end
    write_after_reset(REG_T_RFM_LO, rfm & 8'hff);
    write_after_reset(REG_T_RFM_HI, rfm >> 8);
    write_after_reset(REG_CTRL, same_bank ? 8'h07 : 8'h03);
    load_config();
    wait_init();

    // every first refresh, or the latest time it may come
    limit = same_bank ? refi / 4 + 128 : refi + 128;
    owed = reset_rfms_owed();
    ends[0] = init_a_end;
    ends[1] = init_b_end;
    deadline = (init_a_end > init_b_end ? init_a_end : init_b_end) + owed * (rfm + 128) + limit + 64;
    waiting = 1'b1;
    while (waiting && cycle < deadline) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int side = 0; side < 2; side++) begin
        for (int r = 0; r < 8; r++) begin
          waiting = waiting || reset_refresh_first[side][r] == NEVER;
        end
      end
    end

    // From the last RFMab, and from the end of initialization for comparison. The findings are
    // printed even after many errors, since the protocol checker reports the same intervals first.
    for (int side = 0; side < 2; side++) begin
      from_rfm = 0;
      from_init = 0;
      for (int r = 0; r < 8; r++) begin
        start = reset_rfm_last[side][r] > ends[side] ? reset_rfm_last[side][r] : ends[side];
        if (reset_refresh_first[side][r] == NEVER) begin
          final_error(cycle, $sformatf("%s: no refresh of rank %0d within %0d cycles of the end of initialization",
                                       side == 0 ? "A" : "B", r, deadline - ends[side]));
        end else if (reset_refresh_first[side][r] - start > limit) begin
          final_error(reset_refresh_first[side][r],
                      $sformatf("%s: first refresh of rank %0d %0d cycles after its last RFMab, at most %0d allowed",
                                side == 0 ? "A" : "B", r, reset_refresh_first[side][r] - start, limit));
        end
        if (reset_rfm_count[side][r] < owed) begin
          final_error(cycle, $sformatf("%s: rank %0d had %0d RFMabs before its first refresh, not the %0d of the case",
                                       side == 0 ? "A" : "B", r, reset_rfm_count[side][r], owed));
        end
        if (reset_refresh_first[side][r] - start > from_rfm) begin
          from_rfm = reset_refresh_first[side][r] - start;
        end
        if (reset_refresh_first[side][r] - ends[side] > from_init) begin
          from_init = reset_refresh_first[side][r] - ends[side];
        end
      end
      $display("%s: first %s after a core reset at T_REFI %0d, T_RFM %0d: %0d RFMabs per rank, at most %0d cycles after the last RFMab and %0d after the end of initialization, bound %0d",
               side == 0 ? "A" : "B", same_bank ? "REFsb" : "REFab", refi, rfm, owed, from_rfm, from_init, limit);
    end
  endtask

  task automatic test_ring_reset();
    int data;
    int ring_data;
    int status;
    logic lost;

    // register map read while traffic runs, and frames for other nodes
    random_traffic(0, 400, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 400, 8'hff, 3, 30, 2, 5);
    for (int address = REG_ID; address <= 8'h22; address++) begin
      read_register(address, data);
    end
    for (int address = 0; address < 8; address++) begin
      read_register(REG_RANK_A + address, data);
    end
    read_register(8'h3f, data);
    read_register(REG_RANK_B + 31, data);
    read_register(8'hc0, data);
    read_register(8'hff, data);
    u_ring.pass_through({frame_head(1'b0, 1'b0, 1), 8'h03, 8'h00, 8'h00});
    u_ring.pass_through({frame_head(1'b0, 1'b1, 63), 8'h05, 8'hff, 8'h00});
    u_ring.pass_through({frame_head(1'b1, 1'b0, 0), 8'h00, 8'h5c, 8'h00});
    u_ring.pass_through({frame_head(1'b1, 1'b1, 9), 8'h07, 8'h12, 8'h02});
    u_ring.idle_gaps(1'b1, 32'h600d_f00d + seed);
    wait_drain(20000);

    // write masks of the registers narrower than a byte, with refresh off while timing registers
    // hold other values
    stop_for_config();
    for (int address = REG_T_RCD; address <= REG_BANK_WAIT_LIMIT; address++) begin
      if (address != REG_TRAIN_CTRL && u_ring.register_map[address][23:16] != 8'hff) begin
        write_register(address, 8'hff);
        read_register(address, data);
        write_register(address, u_ring.register_map[address][15:8]);
      end
    end
    write_register(REG_TRAIN_CTRL, 8'hfe);
    read_register(REG_TRAIN_CTRL, data);
    write_register(REG_TRAIN_CTRL, 8'h00);
    write_register(REG_ID, 8'h00);
    write_register(REG_STATUS, 8'hff);
    expect_status(8'h03);
    expect_register(REG_ID, 8'h5c, 8'hff);
    for (int offset = 0; offset < 8; offset++) begin
      write_rank(0, 7, offset, 8'hff);
      read_register(REG_RANK_A + 56 + offset, data);
      write_rank(0, 7, offset, u_ring.register_map[REG_RANK_A + 56 + offset][15:8]);
    end
    for (int offset = 4; offset < 8; offset++) begin
      write_rank(1, 0, offset, 8'hff);
      read_register(REG_RANK_B + offset, data);
      write_rank(1, 0, offset, u_ring.register_map[REG_RANK_B + offset][15:8]);
    end
    resume(8'h07);
    read_register(REG_CTRL, data);
    resume(8'h03);
    write_register(REG_TRAIN_MODE, 8'h44);

    // ring reset in mid-access while traffic runs
    random_traffic(0, 500, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 500, 8'hff, 3, 30, 2, 5);
    wait_cycles(300);
    fork
      u_ring.access(1'b1, REG_TRAIN_BCW, 8'h2a, ring_data, status, lost);
      begin
        repeat (3) @(negedge ring_clk);
        #1.7;
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        #2.4;
        ring_rst_n = 1'b1;
      end
    join

    // an access whose first byte is taken at the first edge after the reset ends
    while (ring_high_edges < 1) begin
      @(negedge ring_clk);
    end
    write_register(REG_TRAIN_BCW, 8'h33);
    expect_register(REG_TRAIN_BCW, 8'h33, 8'hff);
    expect_register(REG_TRAIN_MODE, 8'h44, 8'hff);
    wait_cycles(200);
    expect_register(REG_TRAIN_BCW, 8'h33, 8'hff);

    // a ring reset that cuts a response
    fork
      u_ring.access(1'b0, REG_ID, 0, ring_data, status, lost);
      begin
        repeat (8) @(negedge ring_clk);
        #3.1;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
      end
    join
    while (ring_high_edges < 2) begin
      @(negedge ring_clk);
    end
    for (int address = REG_ID; address <= REG_STATUS; address++) begin
      read_register(address, data);
    end
    for (int address = REG_TRAIN_MODE; address <= REG_CONFIG; address++) begin
      read_register(address, data);
    end
    ring_resets_around_last_byte();
    wait_drain(20000);
  endtask

  // Ring resets of four ring_clk cycles, from two edges before the last byte of a ring write to its
  // response. A write is under way when ring_rst_n falls after the ring_clk edge that takes its last
  // byte, and is then made once or not at all. A write whose last byte comes after the fall is never
  // made.
  task automatic ring_resets_around_last_byte();
    int ring_data;
    int status;
    logic lost;
    int value;
    int made;
    int not_made;
    longint previous;
    realtime last_byte_time;
    realtime fall_time;
    logic under_way;
    made = 0;
    not_made = 0;
    u_ring.idle_gaps(1'b0, 0);
    for (int trial = 0; trial < 8; trial++) begin
      write_register(REG_TRAIN_BCW, 8'h10 + trial);
      @(posedge ring_clk);
      previous = u_ring.last_byte_cycle;
      fork
        u_ring.access(1'b1, REG_TRAIN_BCW, 8'h50 + trial, ring_data, status, lost);
        begin
          repeat (2 + trial) @(posedge ring_clk);
          #0.4;
          ring_rst_n = 1'b0;
          fall_time = $realtime;
          repeat (4) @(posedge ring_clk);
          #2.4;
          ring_rst_n = 1'b1;
        end
        begin
          wait (u_ring.last_byte_cycle != previous);
          last_byte_time = $realtime;
        end
      join
      under_way = fall_time > last_byte_time;
      while (ring_high_edges < 2) begin
        @(negedge ring_clk);
      end
      u_ring.forget(REG_TRAIN_BCW);
      read_register(REG_TRAIN_BCW, value);
      if (value == 8'h10 + trial) begin
        not_made = not_made + 1;
      end else if (value == 8'h50 + trial && under_way) begin
        made = made + 1;
      end else if (value == 8'h50 + trial) begin
        error_at(cycle, "a ring write whose last byte came after the ring reset started was made");
      end else begin
        error_at(cycle, $sformatf("ring write that met a ring reset: register then 0x%02x", value));
      end
    end
    $display("ring resets around a ring write: %0d made, %0d not made", made, not_made);
    if (made == 0 || not_made == 0) begin
      error_at(cycle, "ring resets around the last byte did not show both outcomes");
    end
  endtask

  task automatic test_training();
    longint start_cycle;
    longint columns_before;

    write_register(REG_TRAIN_CYCLES, 40);
    write_register(REG_TRAIN_MODE, 8'h5a);
    write_register(REG_TRAIN_BCW, 8'h35);

    // rank 1 of A trained while both sub-channels carry traffic
    random_traffic(0, 900, 8'h0f, 3, 30, 2, 0);
    random_traffic(1, 900, 8'h0f, 3, 30, 2, 0);
    wait_cycles(200);
    columns_before = columns_a;
    write_register(REG_TRAIN_CTRL, 8'h01 | (0 << 1) | (1 << 2));
    expect_status(8'h07);

    // a second start while one runs changes nothing
    write_register(REG_TRAIN_CTRL, 8'h01 | (1 << 1) | (2 << 2));
    while (train_a_armed) begin
      @(posedge clk);
    end
    if (columns_a - columns_before < 20) begin
      error_at(cycle, "other ranks of A stood still during training");
    end
    expect_status(8'h0b);

    // rank 3 of B, with a shorter hold; TRAIN_DONE clears as it starts
    write_register(REG_TRAIN_CYCLES, 16);
    write_register(REG_TRAIN_CTRL, 8'h01 | (1 << 1) | (3 << 2));
    expect_status(8'h07);
    start_cycle = cycle;
    while (train_b_armed && cycle < start_cycle + 20000) begin
      @(posedge clk);
    end
    expect_status(8'h0b);
    wait_drain(40000);
    $display("training sequences: %0d", trainings);
  endtask

  task automatic test_backpressure();
    // reads and writes crowding a few banks, and junk offered while ready is low
    u_driver_a.offer_junk(1'b1);
    u_driver_b.offer_junk(1'b1);
    for (int i = 0; i < 700; i++) begin
      u_driver_a.push(make_request(0, 1'b0, random_below(2), 0, random_below(2), 'h40 + random_below(8),
                                   random_below(2048), 1'b0, 1'b0), 1);
      u_driver_b.push(make_request(1, 1'b1, random_below(2), 1, random_below(2), 'h80 + random_below(8),
                                   random_below(2048), 1'b0, 1'b0), 1);
    end
    wait_drain(60000);
    random_traffic(0, 800, 8'hff, 4, 50, 1, 5);
    random_traffic(1, 800, 8'hff, 4, 50, 1, 5);
    wait_drain(60000);
    $display("largest queues: A %0d reads %0d writes, B %0d reads %0d writes; junk offers %0d and %0d",
             most_reads_a, most_writes_a, most_reads_b, most_writes_b, u_driver_a.junk_offers,
             u_driver_b.junk_offers);
    if (most_reads_a < 24 || most_writes_b < 24 || u_driver_a.junk_offers == 0 || u_driver_b.junk_offers == 0) begin
      error_at(cycle, "the queues were not filled");
    end
  endtask

  // Refresh and RFM bounds under load, and progress of the requests

  // A core reset with the case's registers loaded ahead of CONFIG_VALID, so that the activate
  // counts and the refresh schedule start from the initialization with the case's values
  task automatic restart_refresh_case(input int ctrl, input int refi, input int rfc, input int rfm, input int imt,
                                      input int mmt, input int decrement);
    int address [10];
    int value [10];
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();
    address = '{REG_T_REFI_LO, REG_T_REFI_HI, REG_T_RFC_LO, REG_T_RFC_HI, REG_T_RFM_LO, REG_T_RFM_HI, REG_RAA_IMT,
                REG_RAA_MMT, REG_RAA_REF_DEC, REG_CTRL};
    value = '{refi & 8'hff, refi >> 8, rfc & 8'hff, rfc >> 8, rfm & 8'hff, rfm >> 8, imt, mmt, decrement, ctrl};
    for (int i = 0; i < 10; i++) begin
      write_after_reset(address[i], value[i]);
    end
    load_config();
    wait_init();
  endtask

  // Right after the driver hands over its last request, the scoreboard has not taken it yet and
  // wait_drain can see nothing pending, so the driver queues are emptied first.
  task automatic drain_case(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((queued_a != 0 || queued_b != 0) && cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(2);
    wait_drain(deadline > cycle ? int'(deadline - cycle) : 1);
  endtask

  // Requests of one sub-channel until cycle stop, with the driver queue kept a few deep, so that a
  // gap_limit of 1 keeps the block's queues full. 30% are writes. Patterns: 0 bank 1 of random
  // ranks and groups over rows 0 to 3, 1 row misses over 8 rows to 32 banks, 2 half row hits to
  // 48 banks, 3 row misses over 8 rows to 64 banks, 4 half row hits to 64 banks. Bank k is
  // rank k % 8, group k / 8.
  logic case_traffic_stop;

  task automatic refresh_case_traffic(input int side, input int pattern, input longint stop, input int gap_limit,
                                      input int auto_pre_percent);
    int slot;
    int rank;
    int group;
    int bank;
    int variant;
    int current [64];
    for (int k = 0; k < 64; k++) begin
      current[k] = 0;
    end
    while (cycle < stop && !case_traffic_stop) begin
      if ((side == 0 ? queued_a : queued_b) < 4) begin
        slot = random_below(pattern == 1 ? 32 : (pattern == 2 ? 48 : 64));
        rank = slot % 8;
        group = slot / 8;
        bank = slot % 4;
        case (pattern)
          0: begin
            rank = random_below(8);
            group = random_below(8);
            bank = 1;
            variant = random_below(4);
          end
          2, 4: begin
            if (random_below(2) == 1) begin
              current[slot] = (current[slot] + 1 + random_below(3)) % 4;
            end
            variant = current[slot];
          end
          default: variant = random_below(8);
        endcase
        send(side, make_request(side, random_below(100) < 30, rank, group, bank,
                                row_of(side, rank, group, bank, variant), random_below(2048),
                                random_below(100) < auto_pre_percent, 1'b0), 1 + random_below(gap_limit));
      end
      @(posedge clk);
    end
  endtask

  // Longest refresh interval of each sub-channel, from the second refresh of a rank on, and the
  // latest RFMab against the protocol checker's deadline (0 or less is in time)
  logic case_watching;
  longint case_interval [2];
  longint case_rfm_late [2];

  task automatic watch_refresh_case();
    longint last_refresh [2][8];
    longint seen [2][8];
    longint owed [2][8];
    longint deadline;
    longint time_of;
    kind_t kind;
    for (int side = 0; side < 2; side++) begin
      case_interval[side] = 0;
      case_rfm_late[side] = NEVER;
      for (int r = 0; r < 8; r++) begin
        last_refresh[side][r] = NEVER;
        seen[side][r] = side == 0 ? u_protocol_a.last_time[r] : u_protocol_b.last_time[r];
        owed[side][r] = NEVER;
      end
    end

    // The checkers take each command at a rising edge, so their state is read at the falling one.
    while (case_watching) begin
      @(negedge clk);
      for (int side = 0; side < 2; side++) begin
        for (int r = 0; r < 8; r++) begin
          kind = side == 0 ? u_protocol_a.last_kind[r] : u_protocol_b.last_kind[r];
          time_of = side == 0 ? u_protocol_a.last_time[r] : u_protocol_b.last_time[r];
          deadline = side == 0 ? u_protocol_a.rfm_deadline[r] : u_protocol_b.rfm_deadline[r];
          if (time_of != seen[side][r]) begin
            seen[side][r] = time_of;
            if (kind == KIND_REF_AB || kind == KIND_REF_SB) begin
              if (last_refresh[side][r] != NEVER && time_of - last_refresh[side][r] > case_interval[side]) begin
                case_interval[side] = time_of - last_refresh[side][r];
              end
              last_refresh[side][r] = time_of;
            end
            if (kind == KIND_RFM_AB) begin
              if (owed[side][r] != NEVER && time_of - owed[side][r] > case_rfm_late[side]) begin
                case_rfm_late[side] = time_of - owed[side][r];
              end
              owed[side][r] = NEVER;
            end
          end

          // A refresh that goes first can move a deadline later, and the checker drops one once it
          // has reported it, so the last one seen is kept here.
          if (deadline != NEVER) begin
            owed[side][r] = deadline;
          end
        end
      end
    end
  endtask

  // One case of the bounds run: traffic on both sub-channels for span cycles, then the drain.
  // The protocol checkers hold every REFab interval to T_REFI + 128 and every RFMab to its deadline.
  task automatic refresh_bounds_case(input string name, input int pattern, input int span, input int gap_limit,
                                     input int auto_pre_percent, input logic need_refresh, input logic need_rfm);
    int errors_before;
    longint refreshes_before [2];
    longint rfms_before [2];
    longint stop;
    errors_before = error_count;
    refreshes_before[0] = refreshes_a;
    refreshes_before[1] = refreshes_b;
    rfms_before[0] = rfms_a;
    rfms_before[1] = rfms_b;
    stop = cycle + span;
    case_traffic_stop = 1'b0;
    case_watching = 1'b1;
    fork
      watch_refresh_case();
      begin
        fork
          refresh_case_traffic(0, pattern, stop, gap_limit, auto_pre_percent);
          refresh_case_traffic(1, pattern, stop, gap_limit, auto_pre_percent);
        join
        drain_case(8000);
        case_watching = 1'b0;
      end
    join
    $display("case %s: REFab %0d and %0d, longest interval %0d and %0d cycles against %0d", name,
             refreshes_a - refreshes_before[0], refreshes_b - refreshes_before[1], case_interval[0], case_interval[1],
             u_protocol_a.refresh_limit());
    if (case_rfm_late[0] != NEVER || case_rfm_late[1] != NEVER) begin
      $display("case %s: RFMab %0d and %0d, the latest %0d and %0d cycles from its deadline (0 or less is in time)", name,
               rfms_a - rfms_before[0], rfms_b - rfms_before[1], case_rfm_late[0], case_rfm_late[1]);
    end
    $display("case %s: %0d errors", name, error_count - errors_before);
    if (need_refresh && (refreshes_a == refreshes_before[0] || refreshes_b == refreshes_before[1])) begin
      error_at(cycle, $sformatf("case %s: no REFab under the traffic", name));
    end
    if (need_rfm && (rfms_a == rfms_before[0] || rfms_b == rfms_before[1])) begin
      error_at(cycle, $sformatf("case %s: no RFMab under the traffic", name));
    end
  endtask

  // REFab intervals and RFMab deadlines, each case from a core reset with its own registers:
  // A refresh only, with full queues on bank 1 of every rank and group;
  // B RFM only, at RAA_IMT 2, with full queues of row misses over 32 banks;
  // C both, at 50% load with half row hits over 48 banks.
  task automatic test_refresh_bounds();
    restart_refresh_case(8'h01, 300, 20, 236, 32, 96, 32);
    refresh_bounds_case("A", 0, 3000, 1, 50, 1'b1, 1'b0);
    restart_refresh_case(8'h02, 3120, 236, 19, 2, 6, 32);
    refresh_bounds_case("B", 1, 3000, 1, 50, 1'b0, 1'b1);
    restart_refresh_case(8'h03, 310, 34, 195, 51, 166, 185);
    refresh_bounds_case("C", 2, 3000, 3, 0, 1'b1, 1'b1);
  endtask

  // Progress bound of the oldest request. The interface bounds its wait by the bank wait bound
  // unless its rank is refreshed or given an RFMab meanwhile. We add one full refresh interval,
  // one T_RFC and one T_RFM to that, which is 3,839 cycles at the reset values with T_RFM 19.
  // The turnaround bound B in it is taken from above, with the column spacing S no less than
  // the largest spacing register and the spread of all latencies plus the largest gap (postamble
  // 3, preamble 3 and BUF_DELAY 7). That keeps the scoreboard's pairwise search out of this
  // function, which costs much code wherever it is called. B is still 64 at the reset values.
  function automatic int progress_bound();
    int spacing;
    int lowest;
    int highest;
    int latency;
    int spacings [5];
    spacings = '{REG_T_WTR_L, REG_T_WTR_S, REG_T_RTW, REG_T_CCD_L, REG_T_CCD_L_WR};
    spacing = 2;
    foreach (spacings[k]) begin
      if (registers[spacings[k]*8 +: 8] > spacing) begin
        spacing = registers[spacings[k]*8 +: 8];
      end
    end
    lowest = 255;
    highest = 0;
    for (int i = 0; i < 64; i++) begin
      latency = registers[(REG_RANK_A + 8 * (i / 4) + i % 4)*8 +: 8];
      lowest = latency < lowest ? latency : lowest;
      highest = latency > highest ? latency : highest;
    end
    if (highest - lowest + 15 > spacing) begin
      spacing = highest - lowest + 15;
    end
    return u_protocol_a.refresh_limit() + u_protocol_a.wide(REG_T_RFC_LO) + u_protocol_a.wide(REG_T_RFM_LO) +
           registers[REG_BANK_WAIT_LIMIT*8 +: 8] + 208 +
           (registers[REG_TURNAROUND_LIMIT*8 +: 8] > registers[REG_T_RCD*8 +: 8] ?
            registers[REG_TURNAROUND_LIMIT*8 +: 8] : registers[REG_T_RCD*8 +: 8]) + spacing + 9;
  endfunction

  // The oldest pending request of a sub-channel must be issued within progress_bound() of becoming
  // the oldest (as "Bank wait" defines it), and a sub-channel with requests pending must issue a
  // column command at least that often. With at most 48 requests pending, every request is then
  // finished within 48 bounds of its acceptance.
  logic progress_watching;
  int progress_errors;
  int progress_limit;

  task automatic watch_progress();
    longint since [2];
    longint reported [2];
    logic starved [2];
    int senior;
    longint senior_since;
    longint senior_serial;
    logic valid;
    command_t command;
    for (int side = 0; side < 2; side++) begin
      since[side] = cycle;
      reported[side] = -1;
      starved[side] = 1'b0;
    end
    progress_limit = progress_bound();
    while (progress_watching) begin
      @(posedge clk);
      for (int side = 0; side < 2; side++) begin
        valid = side == 0 ? command_a_valid : command_b_valid;
        command = side == 0 ? command_a : command_b;
        if ((side == 0 ? pending_a : pending_b) == 0 || (valid && command.kind inside {KIND_RD, KIND_WR})) begin
          since[side] = cycle;
          starved[side] = 1'b0;
        end else if (cycle - since[side] > progress_limit && !starved[side]) begin
          error_at(cycle, $sformatf("%s: no column command for %0d cycles with %0d requests pending, bound %0d",
                                    side == 0 ? "A" : "B", cycle - since[side], side == 0 ? pending_a : pending_b,
                                    progress_limit));
          starved[side] = 1'b1;
          progress_errors = progress_errors + 1;
        end

        senior = side == 0 ? u_scoreboard_a.senior : u_scoreboard_b.senior;
        senior_since = side == 0 ? u_scoreboard_a.senior_since : u_scoreboard_b.senior_since;
        senior_serial = side == 0 ? u_scoreboard_a.senior_serial : u_scoreboard_b.senior_serial;
        if (senior >= 0 && cycle - senior_since > progress_limit && senior_serial != reported[side]) begin
          error_at(cycle, $sformatf("%s: oldest request waits %0d cycles since it became the oldest, bound %0d: %s",
                                    side == 0 ? "A" : "B", cycle - senior_since, progress_limit,
                                    side == 0 ? u_scoreboard_a.request_text(senior) :
                                                u_scoreboard_b.request_text(senior)));
          reported[side] = senior_serial;
          progress_errors = progress_errors + 1;
        end
      end
    end
  endtask

  // Requests that a rank's refresh or RFM must not hold for ever:
  // A RAA_IMT 1, where every ACT makes an RFMab due, and a single read, then a write;
  // B T_RFM + T_RFC at 486 against T_REFI + 40 at 533, with row misses at 20% load on B.
  // The watch works out its bound as it starts, so the drains wait for a cycle first.
  task automatic test_refresh_progress();
    longint stop;
    longint refreshes_before;
    progress_errors = 0;
    restart_refresh_case(8'h02, 3120, 236, 19, 1, 3, 32);
    progress_watching = 1'b1;
    fork
      watch_progress();
      begin
        @(posedge clk);
        send(0, make_request(0, 1'b0, 2, 3, 1, row_of(0, 2, 3, 1, 0), 'h40, 1'b0, 1'b0), 1);
        drain_case(progress_limit + 200);
        if (drained()) begin
          send(0, make_request(0, 1'b1, 2, 3, 1, row_of(0, 2, 3, 1, 1), 'h48, 1'b0, 1'b0), 1);
          drain_case(progress_limit + 200);
        end
        progress_watching = 1'b0;
      end
    join
    $display("case A: %0d progress errors", progress_errors);

    // The traffic stops at the first progress error, since the block does not recover.
    restart_refresh_case(8'h03, 493, 236, 250, 32, 96, 32);
    wait_cycles(2400);
    refreshes_before = refreshes_b;
    progress_errors = 0;
    case_traffic_stop = 1'b0;
    progress_watching = 1'b1;
    stop = cycle + 20000;
    fork
      watch_progress();
      begin
        @(posedge clk);
        fork
          refresh_case_traffic(1, 3, stop, 9, 0);
          begin
            wait (progress_errors > 0 || cycle >= stop);
            case_traffic_stop = 1'b1;
          end
        join
        drain_case(progress_limit + 200);
        progress_watching = 1'b0;
      end
    join
    $display("case B: %0d progress errors, %0d REFab on B", progress_errors, refreshes_b - refreshes_before);

    // A block left stuck is reset, so that the end of the run does not wait for it.
    if (!drained()) begin
      restart_refresh_case(8'h03, 3120, 236, 236, 32, 96, 32);
    end
  endtask

  // Ring reads met by a core reset of eight cycles that falls 21 to 36 cycles after the ring_clk
  // edge that takes the last byte, so that the reset reaches the core while the acknowledge
  // crosses back to the ring. Each read must be made before the reset, with the value held then,
  // or refused. BANK_WAIT_LIMIT is read at its reset value and at 0x5a, and 0x47 has no register.
  task automatic test_ring_read_reset();
    int refused;
    int made;
    random_traffic(0, 60, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 60, 8'hff, 3, 30, 2, 5);
    wait_drain(20000);
    refused = 0;
    made = 0;
    for (int delay = 21; delay <= 36; delay++) begin
      ring_read_reset_trial(REG_BANK_WAIT_LIMIT, 8'h40, delay, 0.3, refused, made);
      ring_read_reset_trial(8'h47, 8'h00, delay, 0.55, refused, made);
      write_register(REG_BANK_WAIT_LIMIT, 8'h5a);
      ring_read_reset_trial(REG_BANK_WAIT_LIMIT, 8'h5a, delay, 0.8, refused, made);
    end
    $display("ring reads met by a core reset: %0d made before it, %0d refused, %0d wrong", made, refused,
             48 - made - refused);
  endtask

  task automatic ring_read_reset_trial(input int address, input int value, input int delay, input real phase,
                                       inout int refused, inout int made);
    int data;
    int status;
    logic lost;
    longint previous;
    longint last_byte;
    @(posedge ring_clk);
    previous = u_ring.last_byte_cycle;
    fork
      u_ring.access(1'b0, address, 0, data, status, lost);
      begin
        wait (u_ring.last_byte_cycle != previous);
        last_byte = u_ring.last_byte_cycle;
        run_to_cycle(last_byte + delay);
        #(period_ns * phase);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        release_core_reset();
      end
    join

    // The ring master has already checked the status against the address and the data against
    // the values before and after the reset. A read made after the reset is wrong as well here.
    if (lost) begin
      error_at(cycle, $sformatf("ring read of 0x%02x lost across a core reset", address));
    end else if (status == STATUS_IN_RESET && data == 0) begin
      refused = refused + 1;
    end else if (status == (address == 8'h47 ? STATUS_NO_REGISTER : STATUS_DONE) && data == value) begin
      made = made + 1;
    end else begin
      error_at(cycle, $sformatf("ring read of 0x%02x holding 0x%02x, met by a core reset %0d cycles after its last byte: response {0x80, 0x%02x, 0x%02x, 0x%02x}",
                                address, value, delay, address, data, status));
    end
    wait_init();
  endtask

  // Activate counts at or above RAA_MMT. Default traffic comes first, so that every kind of work
  // is seen, and each case then starts from a core reset with its own settings ahead of CONFIG_VALID.
  task automatic test_raa_limit();
    random_traffic(0, 60, 8'hff, 3, 30, 2, 5);
    random_traffic(1, 60, 8'hff, 3, 30, 2, 5);
    wait_drain(20000);
    raa_count_kept_while_off();
    raa_thresholds_lowered();
  endtask

  task automatic restart_core();
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    u_driver_a.flush();
    u_driver_b.flush();
  endtask

  // Refresh on and RFM off from the initialization, where every count starts at RAA_MMT (96).
  // 51 RDAs to rank 5, group 3, bank 3 of A each take an ACT, so the count reaches 147. Once
  // RFM_ENABLE is set, reads to other rows of that bank may take their ACTs only after RFMabs or
  // refreshes have brought the count below RAA_MMT, and they must then be served.
  task automatic raa_count_kept_while_off();
    restart_core();
    write_after_reset(REG_CTRL, 8'h01);
    load_config();
    wait_init();
    for (int i = 0; i < 51; i++) begin
      send(0, make_request(0, 1'b0, 5, 3, 3, i % 2, 8 * i, 1'b1, 1'b0), 1);
    end
    wait_idle();
    $display("A: count of rank 5 group 3 bank 3 at %0d before RFM_ENABLE is set, RAA_MMT %0d",
             u_protocol_a.bank_activates[{3'd5, 3'd3, 2'd3}], registers[REG_RAA_MMT*8 +: 8]);
    write_register(REG_CTRL, 8'h03);
    for (int i = 0; i < 4; i++) begin
      send(0, make_request(0, 1'b0, 5, 3, 3, 2 + i % 2, 8 * i, 1'b1, 1'b0), 1);
    end

    // The limit spans several refresh intervals, since two REFabs at RAA_REF_DEC 32 would also
    // bring the count below RAA_MMT.
    wait_drain(20000);
  endtask

  function automatic logic initial_rfms_done();
    for (int side = 0; side < 2; side++) begin
      for (int r = 0; r < 8; r++) begin
        if (reset_rfm_count[side][r] < reset_rfms_owed()) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // With RAA_IMT 24 and RAA_MMT 105, the four RFMabs after the initialization leave every count at 9.
  // RAA_IMT and RAA_MMT are then lowered to 2 and 4 on an idle block, with refresh off, and a read
  // to rank 2, group 3, bank 1 of A must wait for RFMabs that bring its count below 4.
  task automatic raa_thresholds_lowered();
    longint deadline;
    restart_core();
    write_after_reset(REG_CTRL, 8'h02);
    write_after_reset(REG_RAA_IMT, 24);
    write_after_reset(REG_RAA_MMT, 105);
    write_after_reset(REG_RAA_REF_DEC, 0);
    load_config();
    wait_init();

    // Four RFMabs per rank after the initialization, with T_RFM quiet gaps between them that would
    // pass for idle. Each comes within T_RFM + 128 cycles of the one before.
    deadline = cycle + 4 * (registers[REG_T_RFM_LO*8 +: 8] + 256 * registers[REG_T_RFM_HI*8 +: 8] + 128) + 200;
    while (!initial_rfms_done() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!initial_rfms_done()) begin
      error_at(cycle, "the RFMabs after the initialization did not end");
    end
    wait_idle();
    $display("A: count of rank 2 group 3 bank 1 at %0d on the idle block",
             u_protocol_a.bank_activates[{3'd2, 3'd3, 2'd1}]);
    write_register(REG_RAA_IMT, 2);
    write_register(REG_RAA_MMT, 4);
    send(0, make_request(0, 1'b0, 2, 3, 1, 'h10, 0, 1'b0, 1'b0), 1);

    // Four RFMabs at most T_RFM + 128 apart, and then the bank wait bound
    wait_drain(5000);
  endtask

  // Refresh meeting RFMabs at the edge of the supported range, each case from a core reset with
  // its own registers. The protocol checkers hold every REFab interval and RFMab deadline.
  task automatic test_refresh_rfm();
    rfm_edge_progress();
    rfm_sweep_intervals();
    rfm_enable_mid_interval();
  endtask

  // Traffic on both sub-channels under the progress watch, stopped at the first progress error,
  // then the drain.
  task automatic watched_traffic(input int pattern, input longint stop, input int gap_limit, input int drain);
    progress_errors = 0;
    case_traffic_stop = 1'b0;
    progress_watching = 1'b1;
    case_watching = 1'b1;
    fork
      watch_progress();
      watch_refresh_case();
      begin
        @(posedge clk);
        fork
          refresh_case_traffic(0, pattern, stop, gap_limit, 0);
          refresh_case_traffic(1, pattern, stop, gap_limit, 0);
          begin
            wait (progress_errors > 0 || cycle >= stop);
            case_traffic_stop = 1'b1;
          end
        join
        drain_case(drain);
        progress_watching = 1'b0;
        case_watching = 1'b0;
      end
    join
  endtask

  // T_REFI 600, T_RFC 320, T_RFM 320, RAA_IMT 1 and RAA_MMT 3, so T_RFM + T_RFC is P + 40. With
  // every ACT owing an RFMab, a rank takes one ACT in each interval, once T_RFC has run, and the
  // ACT's column command must go ahead of the RFMab's PREab. The row misses come about every 100
  // cycles on each sub-channel, a little below what the eight ranks can take. The oldest request
  // must get its column command within the progress bound, here 728 + 320 + 320 + 336 = 1,704
  // cycles (one interval, T_RFC, T_RFM and the bank wait bound), so a request accepted behind n
  // others is finished within n + 1 bounds.
  task automatic rfm_edge_progress();
    longint stop;
    restart_refresh_case(8'h03, 600, 320, 320, 1, 3, 32);
    stop = cycle + 8000;
    watched_traffic(3, stop, 200, 4 * progress_limit);
    $display("edge case: %0d progress errors against %0d cycles, longest REFab interval %0d and %0d against %0d",
             progress_errors, progress_limit, case_interval[0], case_interval[1], u_protocol_a.refresh_limit());
  endtask

  // T_REFI 600, T_RFC 120 and T_RFM 20, with full queues of row misses over 64 banks on both
  // sub-channels. The RFMabs of all ranks queue their sweeps in the bank table, and a due REFab
  // must not wait for them. A REFab that does wait misses its interval only a few times in this
  // span, so the traffic has a seed of its own and does not depend on the case before.
  task automatic rfm_sweep_intervals();
    restart_refresh_case(8'h03, 600, 120, 20, 1, 3, 32);
    reseed(11);
    refresh_bounds_case("sweeps", 3, 12000, 1, 0, 1'b1, 1'b1);
  endtask

  // CTRL from 0x01 to 0x03 at the reset values, with RAA_IMT 8. The counts start at RAA_MMT (96)
  // and two REFabs of each rank leave them at 32, so RFM_ENABLE then brings four RFMabs to every
  // rank. The write must not restart the intervals, and each rank's next REFab must still come
  // within T_REFI + 128 of its last one.
  task automatic rfm_enable_mid_interval();
    longint refreshes_before [2];
    longint rfms_before [2];
    longint deadline;
    restart_core();
    write_after_reset(REG_CTRL, 8'h01);
    write_after_reset(REG_RAA_IMT, 8);
    load_config();
    wait_init();
    refreshes_before[0] = refreshes_a;
    refreshes_before[1] = refreshes_b;
    case_watching = 1'b1;
    fork
      watch_refresh_case();
      begin
        deadline = cycle + 3 * u_protocol_a.refresh_limit();
        while ((refreshes_a < refreshes_before[0] + 16 || refreshes_b < refreshes_before[1] + 16) &&
               cycle < deadline) begin
          @(posedge clk);
        end
        if (cycle >= deadline) begin
          error_at(cycle, "the REFabs before RFM_ENABLE did not come");
        end
        rfms_before[0] = rfms_a;
        rfms_before[1] = rfms_b;
        write_register(REG_CTRL, 8'h03);
        wait_cycles(u_protocol_a.refresh_limit() + 200);
        case_watching = 1'b0;
      end
    join
    $display("RFM_ENABLE set mid-interval: RFMab %0d and %0d, longest REFab interval %0d and %0d against %0d",
             rfms_a - rfms_before[0], rfms_b - rfms_before[1], case_interval[0], case_interval[1],
             u_protocol_a.refresh_limit());
    if (rfms_a == rfms_before[0] || rfms_b == rfms_before[1]) begin
      error_at(cycle, "no RFMab after RFM_ENABLE was set");
    end
  endtask

  // core reset with its own refresh registers, a timing value below 0 keeping the reset value
  task automatic policy_restart(input int ctrl, input int refi, input int rfc, input int rfcsb, input int rfm,
                                input int imt, input int mmt, input int rcd, input int ras, input int rp,
                                input int rtp, input int wrp);
    int address [16];
    int value [16];
    restart_core();
    address = '{REG_T_REFI_LO, REG_T_REFI_HI, REG_T_RFC_LO, REG_T_RFC_HI, REG_T_RFM_LO, REG_T_RFM_HI, REG_T_RFCSB,
                REG_RAA_IMT, REG_RAA_MMT, REG_RAA_REF_DEC, REG_T_RCD, REG_T_RAS, REG_T_RP, REG_T_RTP, REG_T_WRP,
                REG_CTRL};
    value = '{refi & 8'hff, refi >> 8, rfc < 0 ? -1 : rfc & 8'hff, rfc < 0 ? -1 : rfc >> 8,
              rfm < 0 ? -1 : rfm & 8'hff, rfm < 0 ? -1 : rfm >> 8, rfcsb, imt, mmt, 32, rcd, ras, rp, rtp, wrp, ctrl};
    for (int i = 0; i < 16; i++) begin
      if (value[i] >= 0) begin
        write_after_reset(address[i], value[i]);
      end
    end
    load_config();
    wait_init();
  endtask

  // An RFMab that a refresh went ahead of, at the edge of the supported range with T_RP at 54:
  // after the refresh the RFMab needs R and T_RP, past the stop point, and must still go before
  // the next refresh. A read to rank 2 every 300 cycles, each owing an RFMab (RAA_IMT 1).
  task automatic policy_reads();
    for (int i = 0; i < 12; i++) begin
      send(0, make_request(0, 1'b0, 2, i % 8, 1, row_of(0, 2, i % 8, 1, i % 4), 8 * i, 1'b0, 1'b0), 300);
    end
    wait_drain(12000);
  endtask

  task automatic test_refresh_policy();
    // all-bank: T_REFI 600, T_RFC 319, T_RFM 321, so T_RFM + T_RFC is P + 40 and the stop is 375
    policy_restart(8'h03, 600, 319, -1, 321, 1, 3, 2, 2, 54, 2, 2);
    policy_reads();

    // same-bank: T_REFI 520, T_RFCSB 71, T_RFM 99, so T_RFM + T_RFCSB is P + 40 and the stop is 127
    policy_restart(8'h07, 520, -1, 71, 99, 1, 3, 2, 2, 54, 2, 2);
    policy_reads();
    $display("refresh policy: RFMab A %0d, B %0d", rfms_a, rfms_b);
  endtask

  // RAA blocks, the stop point and the RFM turn, each case from a core reset with its own registers
  task automatic test_raa_ranks();
    mmt_block_lifted();
    refresh_ahead_at_stop();
    rfm_turns();
  endtask

  // next command of either kind to a rank of one sub-channel, NEVER if none within the limit
  task automatic wait_rank_command(input int side, input int rank, input kind_t first, input kind_t second,
                                   input int limit, output kind_t kind, output longint issued);
    longint deadline;
    logic valid;
    command_t command;
    deadline = cycle + limit;
    kind = KIND_NONE;
    issued = NEVER;
    while (issued == NEVER && cycle < deadline) begin
      @(posedge clk);
      valid = side == 0 ? command_a_valid : command_b_valid;
      command = side == 0 ? command_a : command_b;
      if (valid && command.rank == rank && (command.kind == first || command.kind == second)) begin
        kind = command.kind;
        issued = side == 0 ? command_a_cycle : command_b_cycle;
      end
    end
  endtask

  // RFM only, with RAA_IMT and RAA_MMT both 1 and T_RFM 60, so that every ACT takes its bank to
  // RAA_MMT and blocks it until an RFMab brings the count back to 0. Three rounds of three reads
  // and a write to four banks of rank 2 on A and rank 5 on B, each to a closed bank, so every
  // request needs an ACT that is possible only once the RFMab of the ACT before has lifted the
  // block. The oldest request must get its column command within the progress bound.
  task automatic mmt_block_lifted();
    int rank;
    restart_refresh_case(8'h02, 3120, 236, 60, 1, 1, 32);
    progress_errors = 0;
    progress_watching = 1'b1;
    fork
      watch_progress();
      begin
        @(posedge clk);
        for (int round = 0; round < 3 && drained(); round++) begin
          for (int k = 0; k < 4; k++) begin
            for (int side = 0; side < 2; side++) begin
              rank = side == 0 ? 2 : 5;
              send(side, make_request(side, k == 3, rank, 2 * k + round % 2, k,
                                      row_of(side, rank, 2 * k + round % 2, k, round), 8 * k, 1'b0, 1'b0), 1);
            end
          end
          drain_case(4 * progress_limit);
        end
        progress_watching = 1'b0;
      end
    join
    $display("RAA_MMT block: %0d progress errors against %0d cycles", progress_errors, progress_limit);

    // A block left stuck is reset, so that the end of the run does not wait for it.
    if (!drained()) begin
      restart_refresh_case(8'h03, 3120, 236, 236, 32, 96, 32);
    end
  endtask

  // T_REFI 600, T_RFC 120, T_RFM 320 and RAA_IMT 1, so every ACT owes an RFMab and a rank's stop
  // point is 376 cycles (P + 96 - T_RFM) after its last REFab, within 8 either way. A read to a
  // rank offered 400 to 480 cycles after its REFab takes its ACT past the stop point, so the
  // REFab must go ahead of the owed RFMab and come within T_REFI + 128 of the last one. Had the
  // RFMab gone first, it would hold the rank for T_RFM and the REFab would come near 800.
  task automatic refresh_ahead_at_stop();
    restart_refresh_case(8'h03, 600, 120, 320, 1, 1, 32);
    fork
      stop_point_trial(0, 1, 400);
      stop_point_trial(0, 4, 440);
      stop_point_trial(0, 6, 480);
      stop_point_trial(1, 3, 400);
      stop_point_trial(1, 0, 440);
      stop_point_trial(1, 7, 480);
    join
    drain_case(4000);
  endtask

  task automatic stop_point_trial(input int side, input int rank, input int offset);
    string name;
    int stop;
    int limit;
    longint refreshed;
    longint activated;
    longint next_time;
    kind_t kind;
    name = $sformatf("%s rank %0d", side == 0 ? "A" : "B", rank);

    // stop point, and the step of eight it is counted in
    stop = 600 + 96 - 320 + 8;
    limit = u_protocol_a.refresh_limit();
    wait_rank_command(side, rank, KIND_REF_AB, KIND_REF_AB, 3 * limit, kind, refreshed);
    if (refreshed == NEVER) begin
      error_at(cycle, $sformatf("stop point, %s: no REFab", name));
      return;
    end
    while (cycle < refreshed + offset) begin
      @(posedge clk);
    end
    send(side, make_request(side, 1'b0, rank, rank, 2, row_of(side, rank, rank, 2, 1), 'h80, 1'b0, 1'b0), 1);
    wait_rank_command(side, rank, KIND_ACT, KIND_REF_AB, limit, kind, activated);
    if (kind != KIND_ACT || activated - refreshed < stop) begin
      error_at(cycle, $sformatf("stop point, %s: the ACT did not come between the stop point and the REFab", name));
      return;
    end
    wait_rank_command(side, rank, KIND_REF_AB, KIND_RFM_AB, limit, kind, next_time);
    $display("stop point, %s: REFab at 0, ACT at %0d, then %s at %0d", name, activated - refreshed,
             kind_name(kind, 1'b0), next_time - refreshed);
    if (kind != KIND_REF_AB) begin
      error_at(next_time, $sformatf("stop point, %s: the RFMab owed from the ACT went ahead of the refresh", name));
    end else if (next_time - refreshed > limit) begin
      error_at(next_time, $sformatf("stop point, %s: REFab interval %0d cycles, bound %0d", name,
                                    next_time - refreshed, limit));
    end
  endtask

  // RFM only, with RAA_IMT and RAA_MMT 1 and T_RFM 20. Each ACT takes its bank's count to 1, which
  // asks for one RFMab to the rank within 128 cycles, and the RFMab takes the count back to 0, so
  // every RFMab after the initialization answers an ACT of its rank. The bank table takes the
  // ranks that ask in turn from the last one served. A walk of single reads moves the request from
  // every rank to every other rank, over each offset of the turn, and then reads offered to three
  // ranks at once make several ranks ask together, at every rotation.
  task automatic rfm_turns();
    longint deadline;
    restart_refresh_case(8'h02, 3120, 236, 20, 1, 1, 32);
    deadline = cycle + 2000;
    while (!initial_rfms_done() && cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(60);
    rfm_answers_watching = 1'b1;
    fork
      watch_rfm_answers();
      begin
        fork
          rfm_turn_traffic(0);
          rfm_turn_traffic(1);
        join
        drain_case(4000);
        rfm_answers_watching = 1'b0;
      end
    join
    $display("RFM turns: RFMab %0d and %0d, %0d and %0d without an ACT ahead", rfm_answers[0], rfm_answers[1],
             rfm_unasked[0], rfm_unasked[1]);
  endtask

  // RFMabs with no ACT of their rank since its last RFMab, counted for each sub-channel
  logic rfm_answers_watching;
  longint rfm_answers [2];
  longint rfm_unasked [2];

  task automatic watch_rfm_answers();
    logic asked [2][8];
    logic valid;
    command_t command;
    for (int side = 0; side < 2; side++) begin
      rfm_answers[side] = 0;
      rfm_unasked[side] = 0;
      for (int r = 0; r < 8; r++) begin
        asked[side][r] = 1'b0;
      end
    end
    while (rfm_answers_watching) begin
      @(posedge clk);
      for (int side = 0; side < 2; side++) begin
        valid = side == 0 ? command_a_valid : command_b_valid;
        command = side == 0 ? command_a : command_b;
        if (valid && command.kind == KIND_ACT) begin
          asked[side][command.rank] = 1'b1;
        end
        if (valid && command.kind == KIND_RFM_AB) begin
          rfm_answers[side] = rfm_answers[side] + 1;
          if (!asked[side][command.rank]) begin
            rfm_unasked[side] = rfm_unasked[side] + 1;
            error_at(side == 0 ? command_a_cycle : command_b_cycle,
                     $sformatf("%s: RFMab to rank %0d with every count of the rank below RAA_IMT",
                               side == 0 ? "A" : "B", command.rank));
          end
          asked[side][command.rank] = 1'b0;
        end
      end
    end
  endtask

  // One read to a closed bank of a rank, and the wait for the rank's RFMab
  task automatic rfm_turn_step(input int side, input int rank, input int step);
    kind_t kind;
    longint issued;
    send(side, make_request(side, 1'b0, rank, step % 8, step % 4, row_of(side, rank, step % 8, step % 4, step % 8),
                            8 * (step % 64), 1'b0, 1'b0), 1);
    wait_rank_command(side, rank, KIND_RFM_AB, KIND_RFM_AB, 1000, kind, issued);
    if (issued == NEVER) begin
      error_at(cycle, $sformatf("%s: no RFMab to rank %0d after its ACT", side == 0 ? "A" : "B", rank));
    end
  endtask

  // The walk goes round each coset of the ranks at each offset, so that every rank follows every
  // other one. Then ranks r, r + 3 and r + 5 ask at once, offered in three orders.
  task automatic rfm_turn_traffic(input int side);
    int cosets;
    int step;
    int ranks [3];
    step = 0;
    for (int offset = 1; offset < 8; offset++) begin
      cosets = offset % 2 == 1 ? 1 : (offset == 4 ? 4 : 2);
      for (int first = 0; first < cosets; first++) begin
        for (int k = 0; k <= 8 / cosets; k++) begin
          rfm_turn_step(side, (first + offset * k) % 8, step);
          step = step + 1;
        end
      end
    end

    for (int r = 0; r < 8; r++) begin
      ranks = '{r, (r + 3) % 8, (r + 5) % 8};
      for (int i = 0; i < 3; i++) begin
        send(side, make_request(side, 1'b0, ranks[(i + r) % 3], i, r % 4,
                                row_of(side, ranks[(i + r) % 3], i, r % 4, step % 8), 0, 1'b0, 1'b0), 1);
      end
      step = step + 1;
      drain_case(2000);
      wait_cycles(40);
    end
  endtask

  // A WR to bank 0 of rank 2, group 6, row 5 on an idle sub-channel, then a RD or WR to bank 1 or
  // bank 0 of that group, offered 30 to 62 cycles after the WR left the pins. T_WTR_L and
  // T_CCD_L_WR are 63 in the first pass and 61 in the second, beyond the bank spacings that the
  // supported range allows. Refresh is off.
  task automatic test_write_spacing();
    stop_for_config();
    write_register(REG_T_WTR_L, 63);
    write_register(REG_T_CCD_L_WR, 63);
    for (int side = 0; side < 2; side++) begin
      for (int bank = 0; bank < 2; bank++) begin
        send(side, make_request(side, 1'b0, 2, 6, bank, 5, 0, 1'b0, 1'b0), 1);
      end
    end
    wait_idle();
    write_spacing_pass(1);
    stop_for_config();
    write_register(REG_T_CCD_L_WR, 61);
    write_register(REG_T_WTR_L, 61);
    write_spacing_pass(0);
  endtask

  task automatic write_spacing_pass(input int second_bank);
    for (int delay = 30; delay <= 62; delay++) begin
      for (int second_write = 0; second_write < 2; second_write++) begin
        fork
          write_spacing_trial(0, second_write, second_bank, delay);
          write_spacing_trial(1, second_write, second_bank, delay);
        join
        wait_idle();
      end
    end
  endtask

  task automatic write_spacing_trial(input int side, input logic second_write, input int second_bank,
                                     input int delay);
    longint first;
    longint second;
    int spacing;
    string rule;
    string name;
    string kind;
    send(side, make_request(side, 1'b1, 2, 6, 0, 5, 16 * delay, 1'b0, 1'b0), 1);
    wait_column(side, 2, 6, 0, first);
    wait_cycles(delay);
    send(side, make_request(side, second_write, 2, 6, second_bank, 5, 16 * delay + 1024, 1'b0, 1'b0), 1);
    wait_column(side, 2, 6, second_bank, second);
    if (second_write) begin
      rule = "T_CCD_L_WR";
      kind = "WR";
      spacing = registers[REG_T_CCD_L_WR*8 +: 8];
    end else begin
      rule = "T_WTR_L";
      kind = "RD";
      spacing = registers[REG_T_WTR_L*8 +: 8];
    end
    name = side == 0 ? "A" : "B";
    if (second - first < spacing) begin
      error_at(second, $sformatf("%s: %s to rank 2 group 6 bank %0d in cycle %0d, %0d cycles after the WR to bank 0, offered %0d cycles after it; %s is %0d",
                                 name, kind, second_bank, second, second - first, delay, rule, spacing));
    end
  endtask

  // Same-bank refresh cases, each from a core reset with its own registers

  // CTRL 0x05 with T_REFI 270, T_RFC 13 and T_RFCSB 17, the shortest interval that the supported
  // range allows with that T_RFC (P 67, bound 195). Each REFsb holds the requests to its banks
  // until the bank table has swept its decrement, so a rank that falls due again right after its
  // REFsb can starve them. Reads and writes at 10% load, half row hits over 64 banks, must all be
  // served within the progress bound. The traffic stops at the first progress error.
  task automatic test_same_bank_short_interval();
    int address [6];
    int value [6];
    longint refreshes_before [2];
    longint stop;
    restart_core();
    address = '{REG_T_RFC_LO, REG_T_RFC_HI, REG_T_RFCSB, REG_T_REFI_LO, REG_T_REFI_HI, REG_CTRL};
    value = '{13, 0, 17, 270 & 8'hff, 270 >> 8, 8'h05};
    for (int i = 0; i < 6; i++) begin
      write_after_reset(address[i], value[i]);
    end
    load_config();
    wait_init();
    wait_cycles(1500);

    refreshes_before[0] = refreshes_a;
    refreshes_before[1] = refreshes_b;
    stop = cycle + 6000;
    watched_traffic(4, stop, 19, 4000);
    $display("short same-bank interval: %0d progress errors against %0d cycles, REFsb %0d and %0d, longest interval %0d and %0d against %0d",
             progress_errors, progress_limit, refreshes_a - refreshes_before[0], refreshes_b - refreshes_before[1],
             case_interval[0], case_interval[1], u_protocol_a.refresh_limit());

    // A block left stuck is reset, so that the end of the run does not wait for it.
    if (!drained()) begin
      restart_refresh_case(8'h03, 3120, 236, 236, 32, 96, 32);
    end
  endtask

  // CTRL 0x05 with T_REFI 1,325 (P 331, bound 459) and T_RFCSB 90, and short bank timings, so
  // that full queues to the 32 banks of rank 7 alone send a command to the rank in nearly every
  // cycle. A due REFsb must still go first, and the protocol checkers hold every interval.
  task automatic test_same_bank_busy_rank();
    int address [15];
    int value [15];
    longint refreshes_before [2];
    longint stop;
    restart_core();
    address = '{REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_RTP, REG_T_WRP, REG_T_FAW, REG_T_CCD_L, REG_T_WTR_S,
                REG_T_WTR_L, REG_T_RTW, REG_T_CCD_L_WR, REG_T_RFCSB, REG_T_REFI_LO, REG_T_REFI_HI, REG_CTRL};
    value = '{5, 2, 6, 2, 10, 9, 2, 2, 5, 5, 5, 90, 1325 & 8'hff, 1325 >> 8, 8'h05};
    for (int i = 0; i < 15; i++) begin
      write_after_reset(address[i], value[i]);
    end
    load_config();
    wait_init();
    wait_cycles(1000);

    refreshes_before[0] = refreshes_a;
    refreshes_before[1] = refreshes_b;
    stop = cycle + 3000;
    case_watching = 1'b1;
    fork
      watch_refresh_case();
      begin
        fork
          busy_rank_traffic(0, stop);
          busy_rank_traffic(1, stop);
        join
        drain_case(8000);
        case_watching = 1'b0;
      end
    join
    $display("busy rank: REFsb %0d and %0d, longest interval %0d and %0d against %0d",
             refreshes_a - refreshes_before[0], refreshes_b - refreshes_before[1], case_interval[0],
             case_interval[1], u_protocol_a.refresh_limit());
    if (refreshes_a == refreshes_before[0] || refreshes_b == refreshes_before[1]) begin
      error_at(cycle, "busy rank: no REFsb under the traffic");
    end
  endtask

  // Full rate to rank 7, two rows a bank: 69% reads, 29% to the row last asked of the bank and
  // 5% with auto-precharge
  task automatic busy_rank_traffic(input int side, input longint stop);
    int group;
    int bank;
    int current [32];
    for (int k = 0; k < 32; k++) begin
      current[k] = 0;
    end
    while (cycle < stop) begin
      if ((side == 0 ? queued_a : queued_b) < 4) begin
        group = random_below(8);
        bank = random_below(4);
        if (random_below(100) >= 29) begin
          current[4 * group + bank] = 1 - current[4 * group + bank];
        end
        send(side, make_request(side, random_below(100) >= 69, 7, group, bank,
                                row_of(side, 7, group, bank, current[4 * group + bank]), random_below(2048),
                                random_below(100) < 5, 1'b0), 1);
      end
      @(posedge clk);
    end
  endtask

  // end of run

  task automatic require_work(input string what, input longint count);
    if (count == 0) begin
      error_at(cycle, {"no work seen: ", what});
    end
  endtask

  task automatic finish_run();
    wait_drain(40000);
    wait_cycles(80);
    u_scoreboard_a.report_pending();
    u_scoreboard_b.report_pending();
    if (train_a_armed || train_b_armed) begin
      error_at(cycle, "a training sequence did not end");
    end
    $display("A: %0d cycles monitored, %0d commands checked, %0d ACT, %0d PRE, %0d reads, %0d writes, %0d returns, %0d pulls, %0d refreshes, %0d RFMab",
             monitor_a_cycles, protocol_a_commands, activates_a, precharges_a, reads_a, writes_a, returns_a,
             pulls_a, refreshes_a, rfms_a);
    $display("B: %0d cycles monitored, %0d commands checked, %0d ACT, %0d PRE, %0d reads, %0d writes, %0d returns, %0d pulls, %0d refreshes, %0d RFMab",
             monitor_b_cycles, protocol_b_commands, activates_b, precharges_b, reads_b, writes_b, returns_b,
             pulls_b, refreshes_b, rfms_b);
    $display("accepted: A %0d, B %0d; ring: %0d accesses, %0d bytes forwarded", accepted_a, accepted_b,
             ring_accesses, ring_forwarded);
    require_work("DFI monitor A", monitor_a_cycles);
    require_work("DFI monitor B", monitor_b_cycles);
    require_work("protocol checker A", protocol_a_commands);
    require_work("protocol checker B", protocol_b_commands);
    require_work("scoreboard A reads", reads_a);
    require_work("scoreboard B reads", reads_b);
    require_work("scoreboard A returns", returns_a);
    require_work("scoreboard B returns", returns_b);
    if (test != "replay") begin
      require_work("ring master", ring_accesses);
    end
    if (test != "tracker" && test != "idle_hit") begin
      require_work("scoreboard A pulls", pulls_a);
      require_work("scoreboard B pulls", pulls_b);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test = "workload";
    seed = 1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    next_tag[0] = 16'h0001;
    next_tag[1] = 16'h8001;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    check_encodings();

    // The replay run offers its stream from the start, as the trace expects.
    if (test == "replay") begin
      if (!$value$plusargs("stream=%s", stream_path)) begin
        error_at(0, "replay needs +stream=");
      end
      load_stream(stream_path);
    end
    power_up();
    if (test == "replay") begin
      config_edge = 0;
    end
    wait_init();
    if (test != "replay") begin
      expect_status(8'h03);
    end

    case (test)
      "workload": begin
        test_workload();
        test_idle_hit();
      end
      "idle_hit": test_idle_hit();
      "same_address": run_stream("same_address");
      "bank_contention": begin
        test_bank_contention();
        reseed(43);
        test_same_bank_busy_rank();
      end
      "miss_then_hit": begin
        run_stream("miss_then_hit");
        window_sweep();
        auto_precharge_sweep();
        activate_pairs();
      end
      "refresh": begin
        test_refresh();
        reseed(5);
        test_refresh_bounds();
        reseed(7);
        test_refresh_progress();
        reseed(19);
        test_raa_limit();
        reseed(23);
        test_refresh_rfm();
      end
      "core_reset": test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        reseed(17);
        write_register(REG_BANK_WAIT_LIMIT, 8'h40);
        test_ring_read_reset();
      end
      "training": begin
        test_training();
        reseed(29);
        test_refresh_policy();
      end
      "tracker": begin
        test_tracker();
        reseed(37);
        test_same_bank_short_interval();
      end
      "turnaround": begin
        test_turnaround();
        test_starvation();
      end
      "backpressure": begin
        test_backpressure();
        test_update_buffer();
      end
      "bank_group": begin
        test_bank_group();
        test_write_spacing();
        test_raa_ranks();
      end
      "refresh_bounds": test_refresh_bounds();
      "refresh_progress": test_refresh_progress();
      "update_buffer": test_update_buffer();
      "starvation": test_starvation();
      "ring_read_reset": test_ring_read_reset();
      "raa_limit": test_raa_limit();
      "refresh_rfm": test_refresh_rfm();
      "refresh_policy": test_refresh_policy();
      "write_spacing": test_write_spacing();
      "raa_ranks": test_raa_ranks();
      "same_bank_short_interval": test_same_bank_short_interval();
      "same_bank_busy_rank": test_same_bank_busy_rank();
      "replay": ;
      default: error_at(0, {"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
