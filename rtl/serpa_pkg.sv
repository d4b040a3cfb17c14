// Shared sizes, field positions, command codes and configuration records
package serpa_pkg;

  // sizing
  parameter int QUEUE_DEPTH = 24;
  parameter int ENTRIES = 2 * QUEUE_DEPTH;
  parameter int SLOT_BITS = $clog2(QUEUE_DEPTH);
  parameter int ENTRY_BITS = $clog2(ENTRIES);
  parameter int RANKS = 8;
  parameter int GROUPS = 8;
  parameter int BANKS = 4;
  parameter int PAIRS = 2 * RANKS;

  // A command binds a new request only while its age in C1 is at most its spacing less 4, so a
  // window of 59 commands covers T_WTR_L and T_CCD_L_WR at 63.
  parameter int WINDOW = 59;

  // request word
  parameter int REQ_BITS = 56;
  parameter int PAYLOAD_BITS = 46;
  parameter int REQ_WRITE = 55;
  parameter int REQ_RANK_HI = 54;
  parameter int REQ_RANK_LO = 52;
  parameter int REQ_GROUP_HI = 51;
  parameter int REQ_GROUP_LO = 49;
  parameter int REQ_BANK_HI = 48;
  parameter int REQ_BANK_LO = 47;
  parameter int REQ_CHOP = 46;
  parameter int REQ_TAG_HI = 45;
  parameter int REQ_TAG_LO = 30;
  parameter int REQ_ROW_HI = 29;
  parameter int REQ_ROW_LO = 12;
  parameter int REQ_COL_HI = 11;
  parameter int REQ_COL_LO = 1;
  parameter int REQ_AUTO_PRE = 0;

  // DFI command bus
  parameter int CA_BITS = 14;

  // command kinds, as granted by the pick and encoded by the formatter
  typedef enum logic [3:0] {
    CMD_NONE = 4'd0,
    CMD_ACT = 4'd1,
    CMD_RD = 4'd2,
    CMD_WR = 4'd3,
    CMD_PRE = 4'd4,
    CMD_PRE_SB = 4'd5,
    CMD_PRE_ALL = 4'd6,
    CMD_REF_ALL = 4'd7,
    CMD_REF_SB = 4'd8,
    CMD_RFM_ALL = 4'd9,
    CMD_MRW = 4'd10
  } command_t;

  // DRAM timing registers, shared by both sub-channels, in core cycles
  typedef struct packed {
    logic [5:0] t_rcd;
    logic [5:0] t_rp;
    logic [5:0] t_ras;
    logic [5:0] t_rtp;
    logic [5:0] t_wrp;
    logic [3:0] t_rrd_s;
    logic [3:0] t_rrd_l;
    logic [5:0] t_faw;
    logic [3:0] t_ccd_l;
    logic [5:0] t_ccd_l_wr;
    logic [5:0] t_wtr_s;
    logic [5:0] t_wtr_l;
    logic [5:0] t_rtw;
    logic [9:0] t_rfc;
    logic [9:0] t_rfm;
    logic [7:0] t_rfcsb;
    logic [13:0] t_refi;
    logic [7:0] turnaround_limit;
    logic [7:0] bank_wait_limit;
    logic [7:0] raa_imt;
    logic [7:0] raa_mmt;
    logic [7:0] raa_ref_dec;
    logic [3:0] pull_lead;
    logic refresh_enable;
    logic rfm_enable;
    logic refresh_same_bank;
  } timing_cfg_t;

  // one rank's data-path latencies and bus gaps, in core cycles
  typedef struct packed {
    logic [5:0] host_rl;
    logic [5:0] host_wl;
    logic [5:0] mdq_rl;
    logic [5:0] mdq_wl;
    logic [2:0] buffer_delay;
    logic [1:0] rd_pre;
    logic [1:0] rd_post;
    logic [1:0] wr_pre;
    logic [1:0] wr_post;
  } rank_cfg_t;

  typedef rank_cfg_t [RANKS-1:0] rank_table_t;

  // reset values (DDR5-6400, 16 Gb dies, quarter rate), in field order
  localparam timing_cfg_t TIMING_RESET = '{
    6'd13,  // t_rcd
    6'd13,  // t_rp
    6'd26,  // t_ras
    6'd6,  // t_rtp
    6'd39,  // t_wrp
    4'd2,  // t_rrd_s
    4'd4,  // t_rrd_l
    6'd8,  // t_faw
    4'd4,  // t_ccd_l
    6'd16,  // t_ccd_l_wr
    6'd17,  // t_wtr_s
    6'd23,  // t_wtr_l
    6'd4,  // t_rtw
    10'd236,  // t_rfc
    10'd236,  // t_rfm
    8'd104,  // t_rfcsb
    14'd3120,  // t_refi
    8'd32,  // turnaround_limit
    8'd64,  // bank_wait_limit
    8'd32,  // raa_imt
    8'd96,  // raa_mmt
    8'd32,  // raa_ref_dec
    4'd4,  // pull_lead
    1'b1,  // refresh_enable
    1'b1,  // rfm_enable
    1'b0  // refresh_same_bank
  };

  localparam rank_cfg_t RANK_RESET = '{
    6'd15,  // host_rl
    6'd14,  // host_wl
    6'd13,  // mdq_rl
    6'd12,  // mdq_wl
    3'd1,  // buffer_delay
    2'd1,  // rd_pre
    2'd1,  // rd_post
    2'd1,  // wr_pre
    2'd1  // wr_post
  };

  // command granted by the pick, broadcast in the cycle after the grant (C4)
  typedef struct packed {
    logic valid;
    command_t command;
    logic [2:0] rank;
    logic [2:0] group;
    logic [1:0] bank;
    logic [17:0] row;
    logic auto_pre;
  } issue_t;

  // bank state as classified at C2
  typedef enum logic [1:0] {
    BANK_CLOSED = 2'd0,
    BANK_HIT = 2'd1,
    BANK_CONFLICT = 2'd2
  } bank_state_t;

  // training command, from serpa_train to one sub-channel
  typedef struct packed {
    logic valid;
    logic prea;
    logic [2:0] rank;
    logic [7:0] address;
    logic [7:0] data;
  } train_cmd_t;

endpackage
