// Configuration and status registers, reached from the ring node by a level
// handshake. We capture the access fields in the cycle after the synchronized
// request rises, make the access in the next cycle, and hold the acknowledge
// until the request falls. Every register has its own clock gate, opened by a
// write to its address or by reset.
module serpa_regs
  import serpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ring handshake, request and ring_ready synchronized into clk
  input  logic access_request,
  input  logic ring_ready,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [7:0] access_write_data,
  output logic access_acknowledge,
  output logic core_ready,
  output logic [7:0] access_read_data,
  output logic access_no_register,

  // configuration
  output timing_cfg_t timing,
  output rank_table_t ranks_a,
  output rank_table_t ranks_b,

  // training
  output logic train_start,
  output logic train_subch,
  output logic [2:0] train_rank,
  output logic [7:0] train_mode,
  output logic [7:0] train_bcw,
  output logic [7:0] train_cycles,

  // set by the ring once the configuration is loaded
  output logic config_valid,

  // activate count that the bank tables start from after a core reset
  output logic [8:0] raa_restart,

  // status
  input  logic init_done_a,
  input  logic init_done_b,
  input  logic train_busy,
  input  logic train_done
);

  localparam logic [7:0] ID = 8'h5c;
  localparam logic [7:0] TRAIN_CTRL = 8'h1b;
  localparam logic [7:0] CONFIG = 8'h21;

  // implemented bits of each address, zero where no register is kept
  function automatic logic [7:0] field_mask(input logic [7:0] address);
    if (address[7:6] == 2'b01 || address[7:6] == 2'b10) begin
      case (address[2:0])
        3'd0, 3'd1, 3'd2, 3'd3: return 8'h3f;
        3'd4: return 8'h07;
        3'd5, 3'd6: return 8'h0f;
        default: return 8'h00;
      endcase
    end
    case (address)
      8'h01: return 8'h07;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07: return 8'h3f;
      8'h08, 8'h09: return 8'h0f;
      8'h0a: return 8'h3f;
      8'h0b: return 8'h0f;
      8'h0c, 8'h0d, 8'h0e: return 8'h3f;
      8'h0f, 8'h11, 8'h13, 8'h14: return 8'hff;
      8'h10, 8'h12: return 8'h03;
      8'h15: return 8'h3f;
      8'h16, 8'h17, 8'h18, 8'h19: return 8'hff;
      8'h1a: return 8'h0f;
      8'h1b: return 8'h1e;
      8'h1c, 8'h1d, 8'h1e: return 8'hff;
      8'h1f: return 8'h3f;
      8'h20: return 8'hff;
      8'h21: return 8'h01;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] reset_value(
    input logic [7:0] address,
    input timing_cfg_t timing_default,
    input rank_cfg_t rank_default
  );
    if (address[7:6] == 2'b01 || address[7:6] == 2'b10) begin
      case (address[2:0])
        3'd0: return 8'(rank_default.host_rl);
        3'd1: return 8'(rank_default.host_wl);
        3'd2: return 8'(rank_default.mdq_rl);
        3'd3: return 8'(rank_default.mdq_wl);
        3'd4: return 8'(rank_default.buffer_delay);
        3'd5: return 8'({rank_default.rd_post, rank_default.rd_pre});
        3'd6: return 8'({rank_default.wr_post, rank_default.wr_pre});
        default: return 8'h00;
      endcase
    end
    case (address)
      8'h01: return 8'({timing_default.refresh_same_bank, timing_default.rfm_enable, timing_default.refresh_enable});
      8'h03: return 8'(timing_default.t_rcd);
      8'h04: return 8'(timing_default.t_rp);
      8'h05: return 8'(timing_default.t_ras);
      8'h06: return 8'(timing_default.t_rtp);
      8'h07: return 8'(timing_default.t_wrp);
      8'h08: return 8'(timing_default.t_rrd_s);
      8'h09: return 8'(timing_default.t_rrd_l);
      8'h0a: return 8'(timing_default.t_faw);
      8'h0b: return 8'(timing_default.t_ccd_l);
      8'h0c: return 8'(timing_default.t_wtr_s);
      8'h0d: return 8'(timing_default.t_wtr_l);
      8'h0e: return 8'(timing_default.t_rtw);
      8'h0f: return timing_default.t_rfc[7:0];
      8'h10: return 8'(timing_default.t_rfc[9:8]);
      8'h11: return timing_default.t_rfm[7:0];
      8'h12: return 8'(timing_default.t_rfm[9:8]);
      8'h13: return timing_default.t_rfcsb;
      8'h14: return timing_default.t_refi[7:0];
      8'h15: return 8'(timing_default.t_refi[13:8]);
      8'h16: return timing_default.turnaround_limit;
      8'h17: return timing_default.raa_imt;
      8'h18: return timing_default.raa_mmt;
      8'h19: return timing_default.raa_ref_dec;
      8'h1a: return 8'(timing_default.pull_lead);
      8'h1c: return 8'h01;
      8'h1e: return 8'h04;
      8'h1f: return 8'(timing_default.t_ccd_l_wr);
      8'h20: return timing_default.bank_wait_limit;
      default: return 8'h00;
    endcase
  endfunction

  // handshake
  logic request_seen;
  logic access_start;
  logic access_valid;

  assign request_seen = access_request && ring_ready;
  assign access_start = request_seen && core_ready && !access_acknowledge && !access_valid;

  // core_ready stays low for 32 cycles after reset, four ring_clk cycles, so
  // the ring node samples it low even after a reset of one cycle and refuses
  // what it raised before. A request raised on the stale level arrives
  // within those cycles and keeps core_ready low until it falls.
  logic [4:0] ready_hold;
  logic ready_hold_done;

  assign ready_hold_done = &ready_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_hold <= 5'd0;
    else
      ready_hold <= ready_hold + {4'd0, !ready_hold_done};
  end

  // core_ready rises only once the request has been seen low after reset, so
  // a request left high across a core reset is never taken as a new access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      access_valid <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      core_ready <= core_ready || (ready_hold_done && !request_seen);
      access_valid <= access_start;
      access_acknowledge <= access_valid || (access_acknowledge && request_seen);
    end
  end

  // access fields, captured from the ring side
  logic capture_clk;
  logic write;
  logic [7:0] address;
  logic [7:0] write_data;

  serpa_clock_gate u_capture_gate (
    .clk(clk),
    .enable(access_start || !rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      address <= 8'd0;
      write_data <= 8'd0;
    end else begin
      write <= access_write;
      address <= access_address;
      write_data <= access_write_data;
    end
  end

  // register file
  logic [7:0] page [256];
  logic [7:0] status;
  logic register_write;

  // A start written while training runs changes nothing, TRAIN_CTRL included.
  assign register_write = access_valid && write && !(address == TRAIN_CTRL && write_data[0] && train_busy);

  assign status = {4'd0, train_done, train_busy, init_done_b, init_done_a};

  for (genvar a = 0; a < 256; a++) begin : g_address
    if (a == 0) begin : g_id
      assign page[a] = ID;
    end else if (a == 2) begin : g_status
      assign page[a] = status;
    end else if (field_mask(8'(a)) != 8'h00) begin : g_register
      logic register_clk;
      logic [7:0] value;

      serpa_clock_gate u_gate (
        .clk(clk),
        .enable((register_write && address == 8'(a)) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(register_clk)
      );

      // CONFIG_VALID is kept once set, until the next core reset.
      always_ff @(posedge register_clk) begin
        if (!rst_n)
          value <= reset_value(8'(a), TIMING_RESET, RANK_RESET);
        else if (8'(a) == CONFIG)
          value <= value | (write_data & field_mask(8'(a)));
        else
          value <= write_data & field_mask(8'(a));
      end

      assign page[a] = value;
    end else begin : g_none
      assign page[a] = 8'h00;
    end
  end

  // read data and status
  logic response_clk;
  logic known;

  assign known = address <= 8'h21 || ((address[7:6] == 2'b01 || address[7:6] == 2'b10) && address[2:0] != 3'd7);

  // The response fields have no reset and change only with an access. The ring can still see the
  // acknowledge for two ring_clk cycles after a core reset drops it, and takes the fields then.
  serpa_clock_gate u_response_gate (
    .clk(clk),
    .enable(access_valid),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    access_read_data <= page[address];
    access_no_register <= !known;
  end

  // training start
  always_ff @(posedge clk) begin
    if (!rst_n)
      train_start <= 1'b0;
    else
      train_start <= register_write && address == TRAIN_CTRL && write_data[0];
  end

  assign train_subch = page[TRAIN_CTRL][1];
  assign train_rank = page[TRAIN_CTRL][4:2];
  assign train_mode = page[8'h1c];
  assign train_bcw = page[8'h1d];
  assign train_cycles = page[8'h1e];
  assign config_valid = page[CONFIG][0];

  // timing configuration
  assign timing.refresh_enable = page[8'h01][0];
  assign timing.rfm_enable = page[8'h01][1];
  assign timing.refresh_same_bank = page[8'h01][2];
  assign timing.t_rcd = page[8'h03][5:0];
  assign timing.t_rp = page[8'h04][5:0];
  assign timing.t_ras = page[8'h05][5:0];
  assign timing.t_rtp = page[8'h06][5:0];
  assign timing.t_wrp = page[8'h07][5:0];
  assign timing.t_rrd_s = page[8'h08][3:0];
  assign timing.t_rrd_l = page[8'h09][3:0];
  assign timing.t_faw = page[8'h0a][5:0];
  assign timing.t_ccd_l = page[8'h0b][3:0];
  assign timing.t_ccd_l_wr = page[8'h1f][5:0];
  assign timing.t_wtr_s = page[8'h0c][5:0];
  assign timing.t_wtr_l = page[8'h0d][5:0];
  assign timing.t_rtw = page[8'h0e][5:0];
  assign timing.t_rfc = {page[8'h10][1:0], page[8'h0f]};
  assign timing.t_rfm = {page[8'h12][1:0], page[8'h11]};
  assign timing.t_rfcsb = page[8'h13];
  assign timing.t_refi = {page[8'h15][5:0], page[8'h14]};
  assign timing.turnaround_limit = page[8'h16];
  assign timing.bank_wait_limit = page[8'h20];
  assign timing.raa_imt = page[8'h17];
  assign timing.raa_mmt = page[8'h18];
  assign timing.raa_ref_dec = page[8'h19];
  assign timing.pull_lead = page[8'h1a][3:0];

  // After a core reset the counts start at RAA_MMT, and every rank gets RFMs until they are below
  // RAA_IMT. Those RFMs are not swept into the bank RAMs, so the clear writes what they leave:
  // RAA_MMT mod RAA_IMT, or 0 when RAA_IMT is larger. The remainder is found by restoring division,
  // one quotient bit a cycle, while a sub-channel initializes.
  logic divide_clk;
  logic [3:0] divide_step;
  logic [7:0] dividend;
  logic [8:0] remainder;
  logic [8:0] shifted;

  assign shifted = {remainder[7:0], dividend[7]};

  serpa_clock_gate u_divide_gate (
    .clk(clk),
    .enable(!init_done_a || !init_done_b || !rst_n),
    .scan_en(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (!rst_n || divide_step == 4'd8) begin
      divide_step <= 4'd0;
      dividend <= timing.raa_mmt;
      remainder <= 9'd0;
    end else begin
      divide_step <= divide_step + 4'd1;
      dividend <= {dividend[6:0], 1'b0};
      remainder <= shifted >= {1'b0, timing.raa_imt} ? shifted - {1'b0, timing.raa_imt} : shifted;
    end
  end

  always_ff @(posedge divide_clk)
    if (divide_step == 4'd8)
      raa_restart <= timing.raa_imt != 8'd0 && timing.raa_mmt < timing.raa_imt ? 9'd0 : remainder;

  // rank tables, rank r of A at 0x40 + 8r and of B at 0x80 + 8r
  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    assign ranks_a[r].host_rl = page[8'h40 + 8 * r][5:0];
    assign ranks_a[r].host_wl = page[8'h41 + 8 * r][5:0];
    assign ranks_a[r].mdq_rl = page[8'h42 + 8 * r][5:0];
    assign ranks_a[r].mdq_wl = page[8'h43 + 8 * r][5:0];
    assign ranks_a[r].buffer_delay = page[8'h44 + 8 * r][2:0];
    assign ranks_a[r].rd_pre = page[8'h45 + 8 * r][1:0];
    assign ranks_a[r].rd_post = page[8'h45 + 8 * r][3:2];
    assign ranks_a[r].wr_pre = page[8'h46 + 8 * r][1:0];
    assign ranks_a[r].wr_post = page[8'h46 + 8 * r][3:2];

    assign ranks_b[r].host_rl = page[8'h80 + 8 * r][5:0];
    assign ranks_b[r].host_wl = page[8'h81 + 8 * r][5:0];
    assign ranks_b[r].mdq_rl = page[8'h82 + 8 * r][5:0];
    assign ranks_b[r].mdq_wl = page[8'h83 + 8 * r][5:0];
    assign ranks_b[r].buffer_delay = page[8'h84 + 8 * r][2:0];
    assign ranks_b[r].rd_pre = page[8'h85 + 8 * r][1:0];
    assign ranks_b[r].rd_post = page[8'h85 + 8 * r][3:2];
    assign ranks_b[r].wr_pre = page[8'h86 + 8 * r][1:0];
    assign ranks_b[r].wr_post = page[8'h86 + 8 * r][3:2];
  end

endmodule
