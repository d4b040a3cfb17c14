// Register ring master and monitor
module serpa_tb_ring_master
  import serpa_tb_pkg::*;
(
  input  logic ring_clk,
  input  longint ring_cycle,
  input  int ring_low_edges,
  input  int ring_high_edges,
  input  logic core_held,
  input  int core_resets,
  input  longint core_cycle,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [7:0] ring_out_data,
  output logic [2047:0] registers,
  output logic [8:0] writing,
  output longint accesses,
  output longint forwarded,
  output longint answered_in_reset
);

  localparam int WINDOW = 64;
  localparam int RESPONSE_LIMIT = 64;

  // per address: flags (bit 24 present, bit 25 writable), write mask, reset value, bits that read 0
  // core cycle of the ring_clk edge that took the last byte of the latest frame
  longint last_byte_cycle;

  logic [31:0] register_map [256];
  logic [7:0] mirror [256];
  logic unknown [256];

  logic expect_valid [WINDOW];
  logic [7:0] expect_data [WINDOW];
  logic awaiting;
  int response_count;
  logic [7:0] response_byte [4];
  longint response_cycle [4];
  logic quiet;
  logic was_quiet;
  int ring_resets;
  int seen_core_resets;
  logic core_held_seen;
  logic [31:0] gap_state;
  logic gaps;
  logic show;
  string map_path;

  function automatic logic [2047:0] packed_mirror();
    logic [2047:0] value;
    for (int a = 0; a < 256; a++) begin
      value[a*8 +: 8] = mirror[a];
    end
    return value;
  endfunction

  task automatic reset_mirror();
    for (int a = 0; a < 256; a++) begin
      mirror[a] = register_map[a][15:8];
      unknown[a] = 1'b0;
    end
    registers = packed_mirror();
  endtask

  // The next read of the address is taken as its value. For an access that met a core reset,
  // where the value tells whether it was made before or after the reset.
  task automatic forget(input int address);
    unknown[address] = 1'b1;
  endtask

  initial begin
    for (int a = 0; a < 256; a++) begin
      register_map[a] = '0;
    end
    if (!$value$plusargs("registers=%s", map_path)) begin
      map_path = "tests/cases/registers.hex";
    end
    $readmemh(map_path, register_map);
    if (register_map[REG_ID][24] !== 1'b1) begin
      error_at(0, {map_path, " did not load"});
    end
    reset_mirror();
    for (int k = 0; k < WINDOW; k++) begin
      expect_valid[k] = 1'b0;
      expect_data[k] = '0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    writing = '0;
    accesses = 0;
    forwarded = 0;
    answered_in_reset = 0;
    awaiting = 1'b0;
    response_count = 0;
    quiet = 1'b0;
    was_quiet = 1'b0;
    ring_resets = 0;
    seen_core_resets = 0;
    core_held_seen = 1'b0;
    gap_state = 32'h2545_f491;
    last_byte_cycle = 0;
    gaps = 1'b0;
    show = $test$plusargs("show_ring");
    for (int k = 0; k < 4; k++) begin
      response_byte[k] = '0;
      response_cycle[k] = 0;
    end
  end

  task automatic idle_gaps(input logic enable, input logic [31:0] seed);
    gaps = enable;
    gap_state = seed | 32'h1;
  endtask

  // outputs, forwarding and reset windows
  always @(negedge ring_clk) begin
    int k;
    k = int'(ring_cycle % WINDOW);
    if (core_resets != seen_core_resets) begin
      seen_core_resets = core_resets;
      reset_mirror();
    end
    if (core_held) begin
      core_held_seen = 1'b1;
    end

    // From edge 3 after the fall to edge 2 after the rise the ring is quiet.
    was_quiet = quiet;
    if (ring_low_edges >= 3) begin
      quiet = 1'b1;
    end else if (ring_high_edges > 2) begin
      quiet = 1'b0;
    end
    if (quiet && !was_quiet) begin
      ring_resets = ring_resets + 1;
    end

    if (quiet) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
        error_at(ring_cycle, "ring: output not idle during ring reset");
      end
    end else if (ring_resets > 0) begin
      if (ring_out_valid !== 1'b1 && ring_out_data !== 8'h00) begin
        error_at(ring_cycle, $sformatf("ring: data 0x%02x while valid is low", ring_out_data));
      end
      if (expect_valid[k]) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== expect_data[k]) begin
          error_at(ring_cycle, $sformatf("ring: forwarded byte 0x%02x expected, valid %b data 0x%02x",
                                         expect_data[k], ring_out_valid, ring_out_data));
        end else begin
          forwarded = forwarded + 1;
        end
      end else if (ring_out_valid === 1'b1) begin
        if (awaiting && response_count < 4) begin
          response_byte[response_count] = ring_out_data;
          response_cycle[response_count] = ring_cycle;
          response_count = response_count + 1;
        end else begin
          error_at(ring_cycle, $sformatf("ring: unexpected byte 0x%02x", ring_out_data));
        end
      end
    end
    expect_valid[k] = 1'b0;
  end

  // One byte offered in this cycle; a byte that the block takes outside the
  // reset window comes back in the cycle after it was taken when it is forwarded.
  task automatic send_byte(input logic [7:0] value, input logic forward, input logic [7:0] forwarded_value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    if (forward && !quiet && !(ring_low_edges > 0)) begin
      expect_valid[int'((ring_cycle + 2) % WINDOW)] = 1'b1;
      expect_data[int'((ring_cycle + 2) % WINDOW)] = forwarded_value;
    end
  endtask

  task automatic send_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic send_frame(input logic [31:0] frame, input logic forward, input logic [31:0] out_frame);
    for (int i = 0; i < 4; i++) begin
      send_byte(frame[31 - 8*i -: 8], forward, out_frame[31 - 8*i -: 8]);
      if (gaps && i < 3) begin
        gap_state = xorshift(gap_state);
        if (gap_state[2:0] == 3'd0) begin
          send_idle(1 + int'(gap_state[4:3]));
        end
      end
    end
    @(posedge ring_clk);
    last_byte_cycle = core_cycle;
    send_idle(1);
  endtask

  // a frame for another node: forwarded with the hop count lowered, or unchanged if a response
  task automatic pass_through(input logic [31:0] frame);
    logic [31:0] out_frame;
    out_frame = frame;
    if (!frame[31]) begin
      out_frame[29:24] = frame[29:24] - 6'd1;
    end
    send_frame(frame, 1'b1, out_frame);
    send_idle(2);
  endtask

  // Register access with hop count 0. lost is set when a ring reset cuts it.
  task automatic access(input logic write, input int address, input int data, output int read_data,
                        output int status, output logic lost);
    int resets_before;
    int core_before;
    logic held_at_start;
    logic in_reset_seen;
    longint last_byte;
    logic [7:0] expected;
    logic [7:0] value_before;
    logic [7:0] value_at_reset;
    logic known_before;
    resets_before = ring_resets;
    core_before = core_resets;
    value_before = register_map[address][24] ? mirror[address] : 8'h00;
    value_at_reset = register_map[address][24] ? register_map[address][15:8] : 8'h00;
    known_before = !unknown[address];
    held_at_start = core_held;
    core_held_seen = core_held;
    response_count = 0;
    awaiting = 1'b1;
    writing = {write, address[7:0]};
    read_data = 0;
    status = -1;
    lost = 1'b0;
    send_frame({frame_head(1'b0, write, 0), address[7:0], write ? data[7:0] : 8'h00, 8'h00}, 1'b0, '0);
    last_byte = ring_cycle;
    while (response_count < 4 && ring_cycle < last_byte + RESPONSE_LIMIT + 4 && ring_resets == resets_before) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    awaiting = 1'b0;
    writing = '0;
    in_reset_seen = core_held_seen || core_resets != core_before;
    if (ring_resets != resets_before || ring_low_edges > 0) begin
      lost = 1'b1;
    end else if (response_count < 4) begin
      error_at(ring_cycle, $sformatf("ring: no response to the access of 0x%02x", address));
    end else begin
      accesses = accesses + 1;
      read_data = response_byte[2];
      status = response_byte[3];
      if (show) begin
        $display("ring %0d: %s 0x%02x data 0x%02x status 0x%02x", ring_cycle, write ? "write" : "read ", address,
                 read_data, status);
      end
      if (response_cycle[3] != response_cycle[0] + 3) begin
        error_at(ring_cycle, "ring: response bytes are not on consecutive cycles");
      end
      if (response_cycle[3] > last_byte + RESPONSE_LIMIT) begin
        error_at(ring_cycle, $sformatf("ring: response %0d cycles after the request", response_cycle[3] - last_byte));
      end
      if (response_byte[0] != frame_head(1'b1, write, 0) || response_byte[1] != address[7:0]) begin
        error_at(ring_cycle, $sformatf("ring: response head 0x%02x 0x%02x to access of 0x%02x",
                                       response_byte[0], response_byte[1], address));
      end

      if (status == STATUS_IN_RESET) begin
        answered_in_reset = answered_in_reset + 1;
        if (!in_reset_seen) begin
          error_at(ring_cycle, $sformatf("ring: status 0x01 to 0x%02x with the core out of reset", address));
        end
        if (read_data != 0) begin
          error_at(ring_cycle, "ring: data byte not 0 under status 0x01");
        end
      end else if (held_at_start && core_held) begin
        error_at(ring_cycle, $sformatf("ring: status 0x%02x with the core in reset", status));
      end else if (register_map[address][24]) begin
        if (status != STATUS_DONE) begin
          error_at(ring_cycle, $sformatf("ring: status 0x%02x from register 0x%02x", status, address));
        end
      end else if (status != STATUS_NO_REGISTER) begin
        error_at(ring_cycle, $sformatf("ring: status 0x%02x from empty address 0x%02x", status, address));
      end

      if (status == STATUS_DONE || status == STATUS_NO_REGISTER) begin
        if (write) begin
          if (read_data != (data & 8'hff)) begin
            error_at(ring_cycle, $sformatf("ring: write response data 0x%02x, 0x%02x written", read_data, data));
          end
          // CONFIG_VALID holds until the next core reset
          if (status == STATUS_DONE && core_resets == core_before && register_map[address][25] &&
              !(address == REG_CONFIG && mirror[REG_CONFIG][0])) begin
            mirror[address] = data[7:0] & register_map[address][23:16] & ~register_map[address][7:0];
            registers = packed_mirror();
          end
        end else begin
          expected = register_map[address][24] ? mirror[address] : 8'h00;
          if (unknown[address] && status == STATUS_DONE && core_resets == core_before) begin
            mirror[address] = read_data[7:0];
            unknown[address] = 1'b0;
            registers = packed_mirror();
          end else if (address != REG_STATUS && read_data != expected && core_resets == core_before) begin
            error_at(ring_cycle, $sformatf("ring: read 0x%02x from 0x%02x, 0x%02x expected", read_data, address,
                                           expected));

          // A read that a core reset met carries the value before the reset, or after it if the frame
          // ended after the fall.
          end else if (address != REG_STATUS && core_resets != core_before && known_before &&
                       read_data != value_before && read_data != value_at_reset) begin
            error_at(ring_cycle, $sformatf("ring: read 0x%02x from 0x%02x with status 0x%02x across a core reset, 0x%02x before it or 0x%02x after it expected",
                                           read_data, address, status, value_before, value_at_reset));
          end
        end
      end
    end
  endtask

endmodule
