// ============================================================================
// otdr_tb.sv    Self-checking top-level testbench of otdr
// ============================================================================

`timescale 1ns / 1ps

module otdr_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  STIM_DEPTH        = 1 << 18;
  localparam int  EXPECT_DEPTH      = 1 << 14;
  localparam int  EVENT_DEPTH       = 4096;
  localparam int  CONFIG_DEPTH      = 256;
  localparam int  STATUS_BYTES      = 17;
  localparam int  SET_WORDS         = 512;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.7;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  FRAME_GAP_CYCLES  = 1280;
  localparam int  BUSY_POLLS        = 40;
  localparam int  REPLY_TIMEOUT     = 16;
  localparam int  SLOT_SETTLE_CYCLES = 800;
  localparam int  SNAP_TRAIN_SLIPS   = 80;

  // Register map
  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_FRAME_BLOCKS   = 8'h01;
  localparam logic [7:0] REG_SET_FRAMES     = 8'h02;
  localparam logic [7:0] REG_INV_SHIFT      = 8'h03;
  localparam logic [7:0] REG_NEC_STEP       = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT       = 8'h08;
  localparam logic [7:0] REG_ACC_WRITES     = 8'h10;
  localparam logic [7:0] REG_FRAMES_DONE    = 8'h14;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h16;
  localparam logic [7:0] REG_FRAMES_ABORTED = 8'h18;
  localparam logic [7:0] REG_PASSES_DROPPED = 8'h1A;
  localparam logic [7:0] REG_SETS_DONE      = 8'h1C;
  localparam logic [7:0] REG_SLIPS          = 8'h1E;
  localparam logic [7:0] REG_FLAGS          = 8'h20;

  // Packet heads
  localparam logic [7:0] HEAD_READ  = 8'h00;
  localparam logic [7:0] HEAD_WRITE = 8'h80;
  localparam logic [7:0] DONE_BIT   = 8'h40;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts 3.7 ns late so that its edges never meet a core edge.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  longint core_cycle;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        ref_valid;
  logic [7:0]  ref_i;
  logic [7:0]  ref_q;
  logic        bs_valid;
  logic        bs_frame;
  logic [11:0] bs_i;
  logic [11:0] bs_q;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [31:0] res_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  otdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .bs_valid       (bs_valid),
    .bs_frame       (bs_frame),
    .bs_i           (bs_i),
    .bs_q           (bs_q),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors;
  string run_name;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 25)
      $display("[%t] MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", run_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Bit above each value marks a line that the file did not fill.
  logic [32:0] info        [0:15];
  logic [16:0] config_list [0:CONFIG_DEPTH-1];
  logic [44:0] stim        [0:STIM_DEPTH-1];
  logic [64:0] events      [0:EVENT_DEPTH-1];
  logic [32:0] expect_main [0:EXPECT_DEPTH-1];
  logic [32:0] expect_alt  [0:EXPECT_DEPTH-1];
  logic [8:0]  status_main [0:STATUS_BYTES-1];
  logic [8:0]  status_alt  [0:STATUS_BYTES-1];

  int  stim_cycles;
  int  drain_cycles;
  int  expect_count;
  int  event_count;
  int  config_count;
  int  sample_cycles;
  int  frames_done_expected;
  bit  check_status;
  bit  has_alt;
  int  expect_alt_count;

  function automatic int filled(input int width, input logic [64:0] value);
    return (value[width] == 1'b0) ? 1 : 0;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (info[i]) info[i] = {1'b1, 32'h0};
    foreach (config_list[i]) config_list[i] = {1'b1, 16'h0};
    foreach (events[i]) events[i] = {1'b1, 64'h0};
    foreach (status_main[i]) status_main[i] = {1'b1, 8'h0};
    foreach (status_alt[i]) status_alt[i] = {1'b1, 8'h0};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {1'b1, 44'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_main[i] = {1'b1, 32'h0};
      expect_alt[i] = {1'b1, 32'h0};
    end

    $readmemh({folder, "info.hex"}, info);
    for (int i = 0; i < 8; i++)
      if (info[i][32]) begin
        fail($sformatf("%sinfo.hex is missing or has no line %0d", folder, i));
        finish_run();
      end

    stim_cycles = int'(info[0][31:0]);
    drain_cycles = int'(info[1][31:0]);
    expect_count = int'(info[2][31:0]);
    event_count = int'(info[3][31:0]);
    config_count = int'(info[4][31:0]);
    sample_cycles = int'(info[5][31:0]);
    frames_done_expected = int'(info[6][31:0]);
    check_status = (info[7][31:0] != 0);

    if (stim_cycles > STIM_DEPTH || expect_count > EXPECT_DEPTH || event_count > EVENT_DEPTH ||
        config_count > CONFIG_DEPTH) begin
      fail($sformatf("%s exceeds the bench's storage", name));
      finish_run();
    end

    if (config_count > 0) $readmemh({folder, "config.hex"}, config_list);
    if (stim_cycles > 0) $readmemh({folder, "stim.hex"}, stim);
    if (event_count > 0) $readmemh({folder, "events.hex"}, events);
    if (expect_count > 0) $readmemh({folder, "expect.hex"}, expect_main);
    $readmemh({folder, "status.hex"}, status_main);

    // A file shorter or longer than info.hex says fails the run.
    if (config_count > 0 && (config_list[config_count-1][16] || (config_count < CONFIG_DEPTH && !config_list[config_count][16])))
      fail("config.hex does not hold info[4] lines");
    if (stim_cycles > 0 && (stim[stim_cycles-1][44] || (stim_cycles < STIM_DEPTH && !stim[stim_cycles][44])))
      fail("stim.hex does not hold info[0] lines");
    if (event_count > 0 && (events[event_count-1][64] || (event_count < EVENT_DEPTH && !events[event_count][64])))
      fail("events.hex does not hold info[3] lines");
    if (expect_count > 0 && (expect_main[expect_count-1][32] || (expect_count < EXPECT_DEPTH && !expect_main[expect_count][32])))
      fail("expect.hex does not hold info[2] lines");
    if (check_status && status_main[STATUS_BYTES-1][8])
      fail("status.hex does not hold 17 bytes");
    for (int i = 1; i < event_count; i++)
      if (events[i][63:32] < events[i-1][63:32])
        fail("events.hex is not in cycle order");

    // Second outcome, where info[8] allows one
    if (!info[8][32] && info[8][31:0] != 0) begin
      $readmemh({folder, "expect_alt.hex"}, expect_alt);
      $readmemh({folder, "status_alt.hex"}, status_alt);
    end
    has_alt = !info[8][32] && info[8][31:0] != 0;
    expect_alt_count = 0;
    while (expect_alt_count < EXPECT_DEPTH && !expect_alt[expect_alt_count][32])
      expect_alt_count++;
    if (has_alt && check_status && status_alt[STATUS_BYTES-1][8])
      fail("status_alt.hex does not hold 17 bytes");
    if (has_alt && expect_alt_count == 0 && expect_count != 0)
      fail("expect_alt.hex is missing");

    if (errors != 0) finish_run();
    $display("case %s: %0d cycles, %0d drain, %0d words, %0d events, %0d writes, %0d outcomes",
             name, stim_cycles, drain_cycles, expect_count, event_count, config_count, has_alt ? 2 : 1);
  endtask

  // ==========================================================================
  // Ring host: driver
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t ring_tx [$];
  bit         ring_fill;

  // Inputs change on the falling ring edge, half a period from the sampling edge.
  always @(negedge ring_clk) begin
    if (ring_tx.size() > 0) begin
      ring_byte_t next_byte;
      next_byte = ring_tx.pop_front();
      ring_in_valid = next_byte.valid;
      ring_in_data = next_byte.data;
    end else if (ring_fill) begin
      // Read packets of CONTROL, which the node must ignore while in reset
      ring_in_valid = 1'b1;
      ring_in_data = 8'h00;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  // A packet asked for while ring_clk is low and the ring is idle starts at the next rising edge.
  function automatic void ring_send(input logic [7:0] head, input logic [7:0] address,
                                    input logic [7:0] data);
    if (!ring_clk && ring_tx.size() == 0 && !ring_in_valid && !ring_fill) begin
      ring_in_valid = 1'b1;
      ring_in_data = head;
    end else begin
      ring_tx.push_back({1'b1, head});
    end
    ring_tx.push_back({1'b1, address});
    ring_tx.push_back({1'b1, data});
    ring_tx.push_back({1'b0, 8'h00});
  endfunction

  task automatic ring_wait_idle();
    do @(posedge ring_clk);
    while (ring_tx.size() != 0 || ring_in_valid);
  endtask

  // ==========================================================================
  // Ring host: reference node and monitor
  // ==========================================================================

  // The model holds the node's port flop, output flop, byte count and
  // configuration registers, and the ring reset synchronizer, cycle for cycle.
  logic       node_sync1;
  logic       node_sync2;
  logic       node_in_valid;
  logic [7:0] node_in_data;
  logic       node_out_valid;
  logic [7:0] node_out_data;
  logic       node_out_reply;
  logic [7:0] node_out_address;
  logic [1:0] node_count;
  logic [7:0] node_head;
  logic [7:0] node_address;
  logic       node_execute;
  logic [7:0] node_config [0:4];
  bit         ring_checking;

  typedef struct packed {
    logic [7:0] address;
    logic [7:0] data;
  } ring_reply_t;

  ring_reply_t ring_replies [$];

  function automatic logic [7:0] config_default(input int index);
    case (index)
      0: return 8'h07;
      1: return 8'd32;
      2: return 8'd1;
      3: return 8'd4;
      default: return 8'd3;
    endcase
  endfunction

  function automatic logic [7:0] config_mask(input int index);
    return (index == 1 || index == 2) ? 8'hFF : 8'h07;
  endfunction

  function automatic void check_reply(input logic [7:0] address, input logic [7:0] expected,
                                      input logic [7:0] data);
    if (address <= REG_NEC_STEP) begin
      if (data !== (expected & config_mask(int'(address))))
        fail($sformatf("ring read of 0x%02h gave 0x%02h, expected 0x%02h", address, data, expected));
    end else if (address == REG_SNAPSHOT) begin
      if (data[7:1] !== 7'd0 || $isunknown(data[0]))
        fail($sformatf("ring read of SNAPSHOT gave 0x%02h", data));
    end else if (address < REG_ACC_WRITES || address > REG_FLAGS) begin
      if (data !== 8'h00)
        fail($sformatf("ring read of unmapped 0x%02h gave 0x%02h", address, data));
    end else if ($isunknown(data)) begin
      fail($sformatf("ring read of 0x%02h gave unknown bits", address));
    end
    ring_replies.push_back({address, data});
  endfunction

  always @(posedge ring_clk) begin : ring_reference
    logic reset_now;
    reset_now = node_sync2;

    // Output flop against the design
    if (ring_checking) begin
      if (ring_out_valid !== node_out_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, node_out_valid));
      else if (node_out_valid && node_out_reply)
        check_reply(node_out_address, node_out_data, ring_out_data);
      else if (node_out_valid && ring_out_data !== node_out_data)
        fail($sformatf("ring_out_data 0x%02h, expected 0x%02h", ring_out_data, node_out_data));
    end

    // Output flop
    node_out_reply = 1'b0;
    if (reset_now) begin
      node_out_valid = 1'b0;
      node_count = 2'd0;
      for (int i = 0; i < 5; i++) node_config[i] = config_default(i);
    end else if (!node_in_valid) begin
      node_out_valid = 1'b0;
      node_count = 2'd0;
    end else begin
      node_out_valid = 1'b1;
      node_out_data = node_in_data;
      case (node_count)
        2'd0: begin
          node_head = node_in_data;
          node_execute = !node_in_data[6] && node_in_data[5:0] == 6'd0;
          if (node_execute)
            node_out_data = node_in_data | DONE_BIT;
          else if (!node_in_data[6])
            node_out_data = {node_in_data[7:6], node_in_data[5:0] - 6'd1};
          node_count = 2'd1;
        end
        2'd1: begin
          node_address = node_in_data;
          node_count = 2'd2;
        end
        default: begin
          if (node_execute && node_head[7]) begin
            if (node_address <= REG_NEC_STEP)
              node_config[node_address[2:0]] = node_in_data;
          end else if (node_execute) begin
            node_out_reply = 1'b1;
            node_out_address = node_address;
            node_out_data = (node_address <= REG_NEC_STEP) ? node_config[node_address[2:0]] : 8'h00;
          end
          node_count = 2'd0;
        end
      endcase
    end

    // Port flop and reset synchronizer
    node_in_valid = reset_now ? 1'b0 : ring_in_valid;
    node_in_data = ring_in_data;
    node_sync2 = node_sync1;
    node_sync1 = !ring_rst_n;
  end

  // ==========================================================================
  // Ring host: transactions
  // ==========================================================================

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_send(HEAD_WRITE, address, data);
    ring_wait_idle();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    int waited;
    ring_replies.delete();
    ring_send(HEAD_READ, address, 8'h00);
    waited = 0;
    while (ring_replies.size() == 0 && waited < REPLY_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_replies.size() == 0) begin
      fail($sformatf("no reply to a ring read of 0x%02h", address));
      data = 8'hFF;
    end else begin
      ring_reply_t reply;
      reply = ring_replies.pop_front();
      if (reply.address != address)
        fail($sformatf("reply for 0x%02h to a read of 0x%02h", reply.address, address));
      data = reply.data;
    end
    ring_wait_idle();
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected,
                             input string where);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h read 0x%02h, expected 0x%02h", where, address, data, expected));
  endtask

  // Status snapshot: request, poll BUSY until the four-phase handshake is over
  task automatic snapshot(input string where);
    logic [7:0] data;
    int polls;
    ring_write(REG_SNAPSHOT, 8'h01);
    ring_read(REG_SNAPSHOT, data);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: BUSY not set after a SNAPSHOT write", where));
    polls = 1;
    while (data[0] !== 1'b0 && polls < BUSY_POLLS) begin
      ring_read(REG_SNAPSHOT, data);
      polls++;
    end
    if (data[0] !== 1'b0)
      fail($sformatf("%s: BUSY still set after %0d polls", where, polls));
  endtask

  task automatic read_status(output logic [7:0] status [0:STATUS_BYTES-1]);
    for (int i = 0; i < STATUS_BYTES; i++)
      ring_read(REG_ACC_WRITES + 8'(i), status[i]);
  endtask

  function automatic longint status_field(input logic [7:0] status [0:STATUS_BYTES-1],
                                          input logic [7:0] address, input int bytes);
    longint value;
    value = 0;
    for (int i = bytes - 1; i >= 0; i--)
      value = (value << 8) | longint'(status[int'(address - REG_ACC_WRITES) + i]);
    return value;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins are low from time zero: a power-on reset of both domains together at
  // the minimum lengths. With +verilator+rand+reset+2 every register starts random.
  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Returns on the falling edge before the first clock edge that samples rst_n high.
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Result stream monitor
  // ==========================================================================

  logic        core_sync1;
  logic        core_sync2;
  logic        core_reset_before;
  bit          result_checking;
  int          word_count;
  int          last_errors;
  logic [31:0] words [$];
  int          mismatch_main;
  int          mismatch_alt;
  string       first_main;
  string       first_alt;
  logic        hold_pending;
  logic [31:0] hold_data;
  logic        hold_last;

  always @(posedge clk) begin : result_monitor
    if (result_checking) begin
      if (core_reset_before && res_valid !== 1'b0)
        fail("res_valid is high while the core is in reset");
      if (hold_pending && !core_reset_before &&
          (res_valid !== 1'b1 || res_data !== hold_data || res_last !== hold_last))
        fail($sformatf("result word %0d changed while res_ready was low", word_count));
      if ($isunknown(res_valid))
        fail("res_valid is unknown");

      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        logic last_expected;
        last_expected = (word_count % SET_WORDS) == SET_WORDS - 1;
        if (res_last !== last_expected) last_errors++;
        words.push_back(res_data);
        if (word_count >= expect_count || res_data !== expect_main[word_count][31:0] ||
            res_last !== last_expected) begin
          if (mismatch_main == 0)
            first_main = (word_count >= expect_count) ?
                $sformatf("extra word %0d: 0x%08h", word_count, res_data) :
                $sformatf("word %0d (range bin %0d): 0x%08h last %b, expected 0x%08h last %b",
                          word_count, word_count % SET_WORDS, res_data, res_last,
                          expect_main[word_count][31:0], last_expected);
          mismatch_main++;
        end
        if (has_alt && (word_count >= expect_alt_count || res_data !== expect_alt[word_count][31:0] ||
            res_last !== last_expected)) begin
          if (mismatch_alt == 0)
            first_alt = $sformatf("word %0d: 0x%08h", word_count, res_data);
          mismatch_alt++;
        end
        word_count++;
      end

      hold_pending = res_valid === 1'b1 && res_ready === 1'b0;
      hold_data = res_data;
      hold_last = res_last;
    end

    core_reset_before = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = !rst_n;
  end

  // ==========================================================================
  // Core inputs
  // ==========================================================================

  task automatic core_idle();
    ref_valid = 1'b0;
    ref_i = 8'h00;
    ref_q = 8'h00;
    bs_valid = 1'b0;
    bs_frame = 1'b0;
    bs_i = 12'h000;
    bs_q = 12'h000;
  endtask

  // One port cycle of samples, driven on the falling edge before it
  task automatic core_sample(input logic with_ref, input logic with_bs, input logic marker);
    @(negedge clk);
    core_idle();
    ref_valid = with_ref;
    ref_i = 8'h11;
    ref_q = 8'hEE;
    bs_valid = with_bs;
    bs_frame = marker;
    bs_i = 12'h123;
    bs_q = 12'hEDC;
    @(negedge clk);
    core_idle();
  endtask

  task automatic core_sample_values(input logic [7:0] reference_i, input logic [7:0] reference_q,
                                   input logic [11:0] backscatter_i, input logic [11:0] backscatter_q,
                                   input logic marker);
    @(negedge clk);
    ref_valid = 1'b1;
    ref_i = reference_i;
    ref_q = reference_q;
    bs_valid = 1'b1;
    bs_frame = marker;
    bs_i = backscatter_i;
    bs_q = backscatter_q;
    @(negedge clk);
    core_idle();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  // The ring carries read packets up to the last ring edge of its reset and the core
  // gets a lone sample in the last cycle of its reset. Neither may be taken. The first
  // cycle after each reset then makes an access: a read of CONTROL on the ring, and,
  // with core_probes, a marker with a reference that must be paired and dropped.
  task automatic power_on(input bit core_probes);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_fill = 1'b1;
    fork
      begin
        ring_reset_pulse(RING_RESET_CYCLES);
        ring_checking = 1'b1;
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_fill = 1'b0;
        ring_send(HEAD_READ, REG_CONTROL, 8'h00);
        ring_wait_idle();
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        result_checking = 1'b1;
        if (core_probes) core_first_cycle();
      end
    join
  endtask

  // Called on the falling edge before the first edge with rst_n high
  task automatic core_first_cycle();
    @(negedge clk);
    core_idle();
    bs_valid = 1'b1;
    bs_frame = 1'b1;
    @(negedge clk);
    ref_valid = 1'b1;
    ref_i = 8'h22;
    ref_q = 8'hDD;
    @(negedge clk);
    core_idle();
  endtask

  // ==========================================================================
  // Model case run
  // ==========================================================================

  int core_reset_left;
  int ready_low_left;
  int probes_done;

  task automatic apply_event(input logic [63:0] entry);
    logic [7:0]  kind;
    logic [7:0]  a;
    logic [15:0] b;
    kind = entry[31:24];
    a = entry[23:16];
    b = entry[15:0];
    case (kind)
      8'd1: ring_send(HEAD_WRITE, a, b[7:0]);
      8'd2: core_reset_left = int'(b);
      8'd3: fork ring_reset_then_read(int'(b)); join_none
      8'd4: ready_low_left = int'(b);
      8'd5: fork flags_probe(a, b[7:0]); join_none
      default: fail($sformatf("unknown event kind %0d", kind));
    endcase
  endtask

  // A ring reset from the case, then a read of CONTROL in the first cycle after it
  task automatic ring_reset_then_read(input int cycles);
    ring_reset_pulse(cycles);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_send(HEAD_READ, REG_CONTROL, 8'h00);
  endtask

  // A snapshot in mid-traffic, with the flags under mask expected as the case gives them
  task automatic flags_probe(input logic [7:0] mask, input logic [7:0] expected);
    logic [7:0] flags;
    snapshot("flags probe");
    ring_read(REG_FLAGS, flags);
    probes_done++;
    if ((flags & mask) !== (expected & mask))
      fail($sformatf("flags probe: FLAGS 0x%02h, expected 0x%02h under mask 0x%02h", flags, expected, mask));
  endtask

  task automatic run_case(input string name);
    logic [7:0] status [0:STATUS_BYTES-1];
    int event_next;
    int total;
    int probes_expected;
    bit main_ok;
    bit alt_ok;
    string first_status_main;
    string first_status_alt;

    // Configuration, read back
    for (int i = 0; i < config_count; i++)
      ring_write(config_list[i][15:8], config_list[i][7:0]);
    for (int i = 0; i < config_count; i++) begin
      logic [7:0] data;
      ring_read(config_list[i][15:8], data);
    end

    // Idle status after reset and configuration
    snapshot("before the stimulus");
    read_status(status);
    for (int i = 0; i < STATUS_BYTES - 1; i++)
      if (status[i] !== 8'h00)
        fail($sformatf("before the stimulus: status 0x%02h is 0x%02h", REG_ACC_WRITES + 8'(i), status[i]));
    if (status[STATUS_BYTES-1] !== 8'h01)
      fail($sformatf("before the stimulus: FLAGS 0x%02h, expected CFG_VALID alone", status[STATUS_BYTES-1]));

    // Stimulus and drain, one core cycle per line
    event_next = 0;
    probes_done = 0;
    probes_expected = 0;
    core_reset_left = 0;
    ready_low_left = 0;
    total = stim_cycles + drain_cycles;
    for (int cycle = 0; cycle < total; cycle++) begin
      logic [43:0] line;
      @(negedge clk);
      while (event_next < event_count && int'(events[event_next][63:32]) == cycle) begin
        apply_event(events[event_next][63:0]);
        event_next++;
      end

      rst_n = core_reset_left == 0;
      if (core_reset_left > 0) core_reset_left--;
      res_ready = ready_low_left == 0;
      if (ready_low_left > 0) ready_low_left--;

      line = (cycle < stim_cycles) ? stim[cycle][43:0] : 44'h0;
      ref_valid = line[42];
      ref_i = line[41:34];
      ref_q = line[33:26];
      bs_valid = line[25];
      bs_frame = line[24];
      bs_i = line[23:12];
      bs_q = line[11:0];
    end
    if (event_next != event_count)
      fail($sformatf("%0d events lie beyond the stimulus and drain", event_count - event_next));
    for (int i = 0; i < event_count; i++)
      if (events[i][31:24] == 8'd5) probes_expected++;
    core_idle();
    res_ready = 1'b1;
    ring_wait_idle();
    if (probes_done != probes_expected)
      fail($sformatf("%0d of %0d flags probes finished", probes_done, probes_expected));

    // Final status
    snapshot("after the drain");
    read_status(status);
    $display("status: ACC_WRITES %0d FRAMES_DONE %0d DROPPED %0d ABORTED %0d PASSES_DROPPED %0d SETS_DONE %0d SLIPS %0d FLAGS 0x%02h",
             status_field(status, REG_ACC_WRITES, 4), status_field(status, REG_FRAMES_DONE, 2),
             status_field(status, REG_FRAMES_DROPPED, 2), status_field(status, REG_FRAMES_ABORTED, 2),
             status_field(status, REG_PASSES_DROPPED, 2), status_field(status, REG_SETS_DONE, 2),
             status_field(status, REG_SLIPS, 2), status[STATUS_BYTES-1]);

    // Results and status against one outcome, never a mix of the two
    main_ok = mismatch_main == 0 && word_count == expect_count;
    alt_ok = has_alt && mismatch_alt == 0 && word_count == expect_alt_count;
    first_status_main = "";
    first_status_alt = "";
    if (check_status) begin
      for (int i = STATUS_BYTES - 1; i >= 0; i--) begin
        if (status[i] !== status_main[i][7:0]) begin
          first_status_main = $sformatf("status 0x%02h is 0x%02h, expected 0x%02h",
                                        REG_ACC_WRITES + 8'(i), status[i], status_main[i][7:0]);
          main_ok = 1'b0;
        end
        if (has_alt && status[i] !== status_alt[i][7:0]) begin
          first_status_alt = $sformatf("status 0x%02h is 0x%02h, expected 0x%02h",
                                       REG_ACC_WRITES + 8'(i), status[i], status_alt[i][7:0]);
          alt_ok = 1'b0;
        end
      end
    end
    if (!check_status && status_field(status, REG_FRAMES_DONE, 2) != longint'(frames_done_expected))
      fail($sformatf("FRAMES_DONE %0d, info.hex gives %0d", status_field(status, REG_FRAMES_DONE, 2),
                     frames_done_expected));
    if (has_alt)
      $display("%0d result words, %0d expected (second outcome %0d)", word_count, expect_count, expect_alt_count);
    else
      $display("%0d result words, %0d expected", word_count, expect_count);
    if (!main_ok && !alt_ok) begin
      fail($sformatf("expect.hex: %0d of %0d words received, %0d differ%s%s", word_count, expect_count, mismatch_main,
                     mismatch_main != 0 ? {", first ", first_main} : "",
                     first_status_main != "" ? {", ", first_status_main} : ""));
      if (has_alt)
        fail($sformatf("expect_alt.hex: %0d of %0d words received, %0d differ%s%s", word_count, expect_alt_count, mismatch_alt,
                       mismatch_alt != 0 ? {", first ", first_alt} : "",
                       first_status_alt != "" ? {", ", first_status_alt} : ""));
    end else if (!main_ok) begin
      $display("results and status match the second outcome");
    end

    // Throughput
    if (name == "workload") begin
      longint acc_writes;
      acc_writes = status_field(status, REG_ACC_WRITES, 4);
      if (sample_cycles <= 0)
        fail("info[5] gives no sample cycles");
      else
        $display("FIGURE macs_per_cycle %0.4f", real'(acc_writes) / real'(sample_cycles));
      if (status_field(status, REG_FRAMES_DROPPED, 2) != 0 ||
          status_field(status, REG_FRAMES_ABORTED, 2) != 0 ||
          status_field(status, REG_PASSES_DROPPED, 2) != 0)
        fail("the workload lost frames or passes");
    end
  endtask

  // ==========================================================================
  // Reset run (no model case)
  // ==========================================================================

  // Counters that the bench predicts
  int     expect_dropped;
  int     expect_aborted;
  int     expect_slips;
  longint expect_acc_writes;
  bit     acc_writes_known;
  int     expect_frames_done;
  int     expect_words;
  longint last_accept_cycle;

  task automatic check_counters(input string where, input logic [7:0] flags = 8'h01);
    logic [7:0] status [0:STATUS_BYTES-1];
    longint acc_writes;
    snapshot(where);
    read_status(status);
    acc_writes = status_field(status, REG_ACC_WRITES, 4);
    if (acc_writes_known && acc_writes != expect_acc_writes)
      fail($sformatf("%s: ACC_WRITES %0d, expected %0d", where, acc_writes, expect_acc_writes));
    if (!acc_writes_known && acc_writes > longint'(expect_aborted) * 1024 * 32)
      fail($sformatf("%s: ACC_WRITES %0d after %0d aborted frames", where, acc_writes, expect_aborted));
    if (status_field(status, REG_FRAMES_DONE, 2) != longint'(expect_frames_done) ||
        status_field(status, REG_SETS_DONE, 2) != longint'(expect_frames_done) ||
        status_field(status, REG_PASSES_DROPPED, 2) != 0)
      fail($sformatf("%s: FRAMES_DONE %0d SETS_DONE %0d PASSES_DROPPED %0d, expected %0d, %0d, 0", where,
                     status_field(status, REG_FRAMES_DONE, 2), status_field(status, REG_SETS_DONE, 2),
                     status_field(status, REG_PASSES_DROPPED, 2), expect_frames_done, expect_frames_done));
    if (status_field(status, REG_FRAMES_DROPPED, 2) != longint'(expect_dropped))
      fail($sformatf("%s: FRAMES_DROPPED %0d, expected %0d", where,
                     status_field(status, REG_FRAMES_DROPPED, 2), expect_dropped));
    if (status_field(status, REG_FRAMES_ABORTED, 2) != longint'(expect_aborted))
      fail($sformatf("%s: FRAMES_ABORTED %0d, expected %0d", where,
                     status_field(status, REG_FRAMES_ABORTED, 2), expect_aborted));
    if (status_field(status, REG_SLIPS, 2) != longint'(expect_slips))
      fail($sformatf("%s: SLIPS %0d, expected %0d", where, status_field(status, REG_SLIPS, 2), expect_slips));
    if (status[STATUS_BYTES-1] !== flags)
      fail($sformatf("%s: FLAGS 0x%02h, expected 0x%02h", where, status[STATUS_BYTES-1], flags));
  endtask

  task automatic counters_after_core_reset();
    expect_dropped = 1;
    expect_aborted = 0;
    expect_slips = 0;
    expect_acc_writes = 0;
    acc_writes_known = 1'b1;
    expect_frames_done = 0;
    last_accept_cycle = -1;
  endtask

  // A marker that must be accepted: the open frame then misses its next sample and
  // aborts. Its first slot has started and runs to its end, 1,024 accumulator writes,
  // which the bench waits for when asked to settle.
  task automatic accepted_marker(input bit settle);
    if (last_accept_cycle >= 0)
      while (core_cycle - last_accept_cycle < FRAME_GAP_CYCLES + 16) @(negedge clk);
    core_sample(1'b1, 1'b1, 1'b1);
    last_accept_cycle = core_cycle;
    core_wait(8);
    expect_aborted++;
    if (settle) begin
      core_wait(SLOT_SETTLE_CYCLES);
      expect_acc_writes += 1024;
    end else begin
      acc_writes_known = 1'b0;
    end
  endtask

  // An accepted frame of continuous samples, with a snapshot taken while it is open
  task automatic open_frame(input int samples);
    if (last_accept_cycle >= 0)
      while (core_cycle - last_accept_cycle < FRAME_GAP_CYCLES + 16) @(negedge clk);
    fork
      for (int n = 0; n < samples; n++) begin
        core_sample(1'b1, 1'b1, n == 0);
        core_wait(2);
      end
      begin
        core_wait(100);
        acc_writes_known = 1'b0;
        check_counters("inside an open frame", 8'h03);
      end
    join
    last_accept_cycle = core_cycle;
    core_wait(8 + SLOT_SETTLE_CYCLES);
    expect_aborted++;
    expect_acc_writes += 1024 * ((samples + 31) / 32);
    acc_writes_known = 1'b1;
  endtask

  task automatic slips(input int count);
    repeat (count) begin
      core_sample(1'b0, 1'b1, 1'b0);
      core_wait(1);
    end
    expect_slips += count;
  endtask

  // The ring reset pin goes low on a falling ring edge, offset rising edges after the call.
  task automatic ring_reset_after(input int offset);
    repeat (offset) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_pulse(RING_RESET_CYCLES);
  endtask

  // Called on the falling edge before the first edge with ring_rst_n high: returns
  // just after the edge before the first one that may carry a byte.
  task automatic ring_after_reset();
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // A ring write and a core reset, the reset starting offset core cycles after the
  // write is sent (before it when negative), with first-cycle probes after the reset.
  task automatic write_with_core_reset(input logic [7:0] address, input logic [7:0] data,
                                       input int offset, input bit second_write);
    fork
      begin
        core_wait(offset < 0 ? -offset : 0);
        ring_send(HEAD_WRITE, address, data);
        ring_wait_idle();
        if (second_write) ring_write(REG_FRAME_BLOCKS, 8'd18);
      end
      begin
        core_wait(offset > 0 ? offset : 0);
        core_reset_pulse(CORE_RESET_CYCLES);
        core_first_cycle();
      end
    join
  endtask

  // A snapshot under a train of slips, one every 4 core cycles, so that SLIPS in the
  // status dates the load. A second packet follows back to back: a SNAPSHOT write,
  // or a read of BUSY, which must be 1 where that write lands.
  task automatic snapshot_pair(input bit second_write, output int slips_loaded, output int polls);
    logic [7:0] data;
    logic [7:0] low;
    logic [7:0] high;
    int         slips_before;
    slips_before = expect_slips;
    @(posedge ring_clk);
    fork
      begin
        ring_replies.delete();
        ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        if (second_write)
          ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        else
          ring_send(HEAD_READ, REG_SNAPSHOT, 8'h00);
        ring_wait_idle();
        repeat (4) @(posedge ring_clk);
        if (!second_write && (ring_replies.size() == 0 || ring_replies[0].data[0] !== 1'b1))
          fail("BUSY not set where the second SNAPSHOT write lands");
        polls = 0;
        do begin
          ring_read(REG_SNAPSHOT, data);
          polls++;
        end while (data[0] !== 1'b0 && polls < BUSY_POLLS);
        if (data[0] !== 1'b0)
          fail("BUSY stuck after a SNAPSHOT write while busy");
      end
      repeat (SNAP_TRAIN_SLIPS) begin
        core_sample(1'b0, 1'b1, 1'b0);
        core_wait(2);
      end
    join
    expect_slips += SNAP_TRAIN_SLIPS;
    ring_read(REG_SLIPS, low);
    ring_read(REG_SLIPS + 8'd1, high);
    slips_loaded = int'({high, low}) - slips_before;
  endtask

  task automatic run_resets();
    logic [7:0] data;
    int         slips_reference;
    int         slips_second;
    int         polls_reference;
    int         polls_second;

    counters_after_core_reset();
    check_counters("power-on");

    // --------------------------------------------------------------------------
    // Ring registers, forwarding, unmapped and read-only addresses
    // --------------------------------------------------------------------------
    ring_write(REG_FRAME_BLOCKS, 8'd17);
    ring_write(REG_SET_FRAMES, 8'd3);
    ring_write(REG_INV_SHIFT, 8'd6);
    ring_write(REG_NEC_STEP, 8'd1);
    ring_write(REG_CONTROL, 8'h05);
    for (int address = 0; address <= 4; address++) ring_read(8'(address), data);
    ring_write(8'h05, 8'h5A);
    ring_write(REG_ACC_WRITES, 8'hA5);
    ring_write(REG_FLAGS, 8'hFF);
    ring_expect(8'h05, 8'h00, "unmapped");
    ring_expect(8'h21, 8'h00, "unmapped");
    ring_expect(8'hFF, 8'h00, "unmapped");
    ring_expect(REG_ACC_WRITES, 8'h00, "read-only");
    ring_expect(REG_FRAMES_DROPPED, 8'h01, "read-only");

    // Packets for other nodes and answered packets pass unchanged and do nothing here.
    ring_send(8'h83, REG_FRAME_BLOCKS, 8'd99);
    ring_wait_idle();
    ring_send(HEAD_WRITE | DONE_BIT, REG_FRAME_BLOCKS, 8'd98);
    ring_wait_idle();
    ring_send(8'h01, REG_FRAME_BLOCKS, 8'h77);
    ring_wait_idle();
    ring_send(DONE_BIT, REG_SET_FRAMES, 8'h66);
    ring_wait_idle();
    ring_read(REG_FRAME_BLOCKS, data);

    // Back-to-back packets, and a partial packet cut by a valid-low cycle
    @(posedge ring_clk);
    ring_tx.push_back({1'b1, HEAD_WRITE});
    ring_tx.push_back({1'b1, REG_NEC_STEP});
    ring_tx.push_back({1'b1, 8'd5});
    ring_tx.push_back({1'b1, HEAD_READ});
    ring_tx.push_back({1'b1, REG_NEC_STEP});
    ring_tx.push_back({1'b1, 8'h00});
    ring_tx.push_back({1'b1, HEAD_WRITE});
    ring_tx.push_back({1'b1, REG_NEC_STEP});
    ring_tx.push_back({1'b0, 8'h00});
    ring_tx.push_back({1'b1, 8'd2});
    ring_tx.push_back({1'b0, 8'h00});
    ring_wait_idle();
    ring_read(REG_NEC_STEP, data);
    if (data[2:0] !== 3'd5)
      fail($sformatf("NEC_STEP 0x%02h after back-to-back and partial packets", data));
    ring_write(REG_CONTROL, 8'h07);
    ring_write(REG_NEC_STEP, 8'd3);

    // Pairing FIFO: four references wait, a fifth is dropped
    repeat (5) begin
      core_sample(1'b1, 1'b0, 1'b0);
    end
    expect_slips += 1;
    repeat (4) begin
      core_sample(1'b0, 1'b1, 1'b0);
      core_wait(1);
    end
    slips(1);
    check_counters("pairing FIFO");

    // A SNAPSHOT write while BUSY must change nothing, so the run with it must
    // match the same run with a BUSY read in its place, in SLIPS and in the time
    // BUSY takes to clear.
    snapshot_pair(1'b0, slips_reference, polls_reference);
    snapshot_pair(1'b1, slips_second, polls_second);
    if (slips_reference <= 0 || slips_reference >= SNAP_TRAIN_SLIPS)
      fail($sformatf("snapshot load after %0d of %0d train slips, outside the train", slips_reference,
                     SNAP_TRAIN_SLIPS));
    if (slips_second != slips_reference || polls_second != polls_reference)
      fail($sformatf("SNAPSHOT write while BUSY not ignored: %0d slips in the status and %0d BUSY polls, %0d and %0d without it",
                     slips_second, polls_second, slips_reference, polls_reference));
    check_counters("after a SNAPSHOT write while busy");

    // Configuration reaches frame acceptance
    ring_write(REG_CONTROL, 8'h06);
    ring_wait_idle();
    core_wait(40);
    core_sample(1'b1, 1'b1, 1'b1);
    expect_dropped++;
    ring_write(REG_CONTROL, 8'h07);
    ring_wait_idle();
    core_wait(40);
    accepted_marker(1'b1);
    check_counters("ENABLE");
    open_frame(300);
    check_counters("after an open frame");

    // --------------------------------------------------------------------------
    // Ring reset in each cycle of a ring write
    // --------------------------------------------------------------------------
    for (int offset = 0; offset < 10; offset++) begin
      @(posedge ring_clk);
      fork
        begin
          repeat (2) @(posedge ring_clk);
          ring_send(HEAD_WRITE, REG_FRAME_BLOCKS, 8'h55);
        end
        ring_reset_after(offset);
      join
      ring_after_reset();
      ring_read(REG_FRAME_BLOCKS, data);
      ring_expect(REG_FRAMES_DROPPED, 8'h00, $sformatf("status copy after ring reset %0d", offset));
      snapshot($sformatf("after ring reset %0d in a write", offset));
      ring_expect(REG_FRAMES_DROPPED, 8'(expect_dropped), "status after ring reset");
    end

    // --------------------------------------------------------------------------
    // Ring reset in each cycle of a status snapshot
    // --------------------------------------------------------------------------
    slips(2);
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge ring_clk);
      fork
        ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        ring_reset_after(offset);
      join
      ring_after_reset();
      if (offset % 2 == 0) begin
        ring_read(REG_SLIPS, data);
        if (data !== 8'h00)
          fail($sformatf("status copy not cleared by ring reset %0d in a snapshot", offset));
      end else begin
        ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        ring_wait_idle();
        for (int poll = 0; poll < BUSY_POLLS; poll++) begin
          ring_read(REG_SNAPSHOT, data);
          if (data[0] === 1'b0) break;
        end
        if (data[0] !== 1'b0)
          fail($sformatf("BUSY stuck after ring reset %0d in a snapshot", offset));
        ring_expect(REG_SLIPS, 8'(expect_slips), $sformatf("snapshot taken first after ring reset %0d", offset));
      end
      snapshot($sformatf("after ring reset %0d in a snapshot", offset));
      ring_expect(REG_SLIPS, 8'(expect_slips), $sformatf("snapshot after ring reset %0d", offset));
      ring_expect(REG_FLAGS, 8'h01, $sformatf("snapshot after ring reset %0d", offset));
    end

    // --------------------------------------------------------------------------
    // Ring reset in each cycle of a configuration transfer
    // --------------------------------------------------------------------------
    // The core holds ENABLE = 1. A write of ENABLE = 0 races a ring reset, which must
    // bring the defaults back to the core, so the next marker is accepted.
    for (int offset = 0; offset < 11; offset++) begin
      @(posedge ring_clk);
      fork
        begin
          repeat (2) @(posedge ring_clk);
          ring_send(HEAD_WRITE, REG_CONTROL, 8'h06);
          if (offset == 10) begin
            ring_wait_idle();
            ring_write(REG_FRAME_BLOCKS, 8'd20);
          end
        end
        ring_reset_after(offset == 10 ? 12 : offset);
      join
      ring_after_reset();
      ring_read(REG_CONTROL, data);
      ring_wait_idle();
      core_wait(20);
      accepted_marker(1'b1);
    end
    check_counters("ring resets in configuration transfers");

    // --------------------------------------------------------------------------
    // Core reset in each cycle of a configuration transfer
    // --------------------------------------------------------------------------
    // The ring holds ENABLE = 0 when the core leaves reset, so after the copy the core
    // drops markers. The reset starts from 90 core cycles before the write is sent to
    // 50 after it, one cycle apart. The last pass writes twice before the reset.
    for (int offset = -90; offset <= 51; offset++) begin
      ring_write(REG_CONTROL, 8'h07);
      core_wait(30);
      write_with_core_reset(REG_CONTROL, 8'h06, offset == 51 ? 150 : offset, offset == 51);
      counters_after_core_reset();
      core_wait(40);
      core_sample(1'b1, 1'b1, 1'b1);
      expect_dropped++;
      snapshot($sformatf("core reset %0d in a configuration write", offset));
      ring_expect(REG_FRAMES_DROPPED, 8'(expect_dropped), $sformatf("core reset %0d in a configuration write", offset));
      ring_expect(REG_FRAMES_ABORTED, 8'h00, $sformatf("core reset %0d in a configuration write", offset));
      ring_expect(REG_SLIPS, 8'h00, $sformatf("core reset %0d in a configuration write", offset));
    end
    ring_write(REG_CONTROL, 8'h07);
    core_wait(30);
    accepted_marker(1'b1);
    check_counters("after the configuration sweep");

    // --------------------------------------------------------------------------
    // Core reset in each cycle of a status snapshot
    // --------------------------------------------------------------------------
    // The snapshot holds either the counters from before the reset or those after it
    // (zero, with the first-cycle marker's drop counted or not yet, and CFG_VALID set
    // or not yet).
    for (int offset = -90; offset <= 100; offset++) begin
      logic [7:0] slip_count;
      logic [7:0] drop_count;
      logic [7:0] abort_count;
      logic [7:0] flags;
      int         slips_before;
      int         dropped_before;
      int         aborted_before;
      core_wait(20);
      accepted_marker(1'b0);
      slips(3);
      core_wait(4);
      slips_before = expect_slips;
      dropped_before = expect_dropped;
      aborted_before = expect_aborted;
      write_with_core_reset(REG_SNAPSHOT, 8'h01, offset, 1'b0);
      for (int poll = 0; poll < BUSY_POLLS; poll++) begin
        ring_read(REG_SNAPSHOT, data);
        if (data[0] === 1'b0) break;
      end
      if (data[0] !== 1'b0)
        fail($sformatf("BUSY stuck after core reset %0d in a snapshot", offset));
      ring_read(REG_SLIPS, slip_count);
      ring_read(REG_FRAMES_DROPPED, drop_count);
      ring_read(REG_FRAMES_ABORTED, abort_count);
      ring_read(REG_FLAGS, flags);
      if (!(slip_count === 8'(slips_before) && drop_count === 8'(dropped_before) &&
            abort_count === 8'(aborted_before) && flags === 8'h01) &&
          !(slip_count === 8'd0 && drop_count <= 8'd1 && abort_count === 8'd0 && flags <= 8'h01))
        fail($sformatf("core reset %0d in a snapshot: SLIPS %0d DROPPED %0d ABORTED %0d FLAGS 0x%02h",
                       offset, slip_count, drop_count, abort_count, flags));
      counters_after_core_reset();
      snapshot($sformatf("after core reset %0d in a snapshot", offset));
      ring_expect(REG_SLIPS, 8'h00, $sformatf("after core reset %0d in a snapshot", offset));
      ring_expect(REG_FRAMES_DROPPED, 8'h01, $sformatf("after core reset %0d in a snapshot", offset));
      ring_expect(REG_FRAMES_ABORTED, 8'h00, $sformatf("after core reset %0d in a snapshot", offset));
      ring_expect(REG_FLAGS, 8'h01, $sformatf("after core reset %0d in a snapshot", offset));
    end

    // --------------------------------------------------------------------------
    // Both resets together in each cycle of a status snapshot
    // --------------------------------------------------------------------------
    for (int offset = 0; offset < 12; offset++) begin
      slips(2);
      @(posedge ring_clk);
      fork
        ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        ring_reset_after(offset);
        begin
          repeat (offset) @(posedge ring_clk);
          @(negedge ring_clk);
          core_reset_pulse(CORE_RESET_CYCLES);
          core_first_cycle();
        end
      join
      counters_after_core_reset();
      ring_expect(REG_SLIPS, 8'h00, $sformatf("status copy after both resets %0d", offset));
      core_wait(20);
      check_counters($sformatf("after both resets %0d", offset));
      ring_expect(REG_CONTROL, 8'h07, "CONTROL after both resets");
    end

    // --------------------------------------------------------------------------
    // CFG_VALID after a core reset
    // --------------------------------------------------------------------------
    // With the ring quiet, markers at e+2 to e+7 are dropped and the one at e+8 is
    // accepted, e being the first edge that samples rst_n high.
    core_reset_pulse(CORE_RESET_CYCLES);
    @(negedge clk);
    for (int edge_index = 2; edge_index <= 8; edge_index++) begin
      @(negedge clk);
      ref_valid = 1'b1;
      bs_valid = 1'b1;
      bs_frame = 1'b1;
    end
    @(negedge clk);
    core_idle();
    counters_after_core_reset();
    expect_dropped = 6;
    core_wait(8);
    expect_aborted = 1;
    acc_writes_known = 1'b0;
    check_counters("markers from e+2 to e+8");

    // A write, or the flip at a ring reset's release, stored at ring edge r while
    // CFG_VALID is 0 gives CFG_VALID by r + 10 core cycles, or by e+8 if later. The
    // marker comes at the first edge of that bound, with r moved across e in 1 ns steps.
    // Rows 0 to 3 write, rows 4 and 5 reset the ring; r - e runs from -24 to +15 ns.
    for (int row = 0; row < 6; row++) begin
      for (int core_delay = 0; core_delay < 10; core_delay++) begin
        realtime reset_release;
        realtime stored;
        realtime bound;
        bit      ring_reset;
        logic [7:0] count;
        ring_reset = row >= 4;
        @(posedge ring_clk);
        fork
          begin
            core_wait(core_delay + (row == 5 ? 10 : 0));
            core_reset_pulse(CORE_RESET_CYCLES);
            reset_release = $realtime + period_ns / 2.0;
          end
          begin
            if (ring_reset) begin
              @(negedge ring_clk);
              ring_reset_pulse(RING_RESET_CYCLES);
              stored = $realtime + RING_PERIOD_NS / 2.0 + 2.0 * RING_PERIOD_NS;
            end else begin
              repeat (1 + row) @(posedge ring_clk);
              ring_send(HEAD_WRITE, REG_CONTROL, 8'h07);
              stored = $realtime + 4.0 * RING_PERIOD_NS;
            end
          end
        join
        bound = reset_release + 8.0 * period_ns;
        if (stored + 10.0 * period_ns > bound) bound = stored + 10.0 * period_ns;
        do @(negedge clk);
        while ($realtime + period_ns / 2.0 < bound);
        ref_valid = 1'b1;
        bs_valid = 1'b1;
        bs_frame = 1'b1;
        @(negedge clk);
        core_idle();
        core_wait(8);
        ring_wait_idle();
        snapshot("marker at the CFG_VALID bound");
        ring_read(REG_FRAMES_ABORTED, count);
        if (count !== 8'd1 && ring_reset)
          fail($sformatf("marker at the CFG_VALID bound, ring reset flip %0.1f ns after e: not accepted",
                         stored - reset_release));
        if (count !== 8'd1 && !ring_reset)
          fail($sformatf("marker at the CFG_VALID bound, write stored %0.1f ns after e: not accepted",
                         stored - reset_release));
      end
    end
    counters_after_core_reset();
    expect_dropped = 0;
    expect_aborted = 1;
    core_wait(SLOT_SETTLE_CYCLES);
    expect_acc_writes = 1024;
    check_counters("after the CFG_VALID bounds");

    // --------------------------------------------------------------------------
    // Configuration write in each cycle around a marker
    // --------------------------------------------------------------------------
    // FRAME_BLOCKS goes from 24 to 23 or back while a frame of 24 blocks of samples
    // arrives. The blocks that the frame used show in ACC_WRITES, 1,024 for each slot.
    // A torn copy gives another length or an abort. The distance is from the edge that
    // samples the data byte to the marker.
    ring_write(REG_FRAME_BLOCKS, 8'd24);
    for (int distance = -10; distance <= 40; distance++) begin
      logic [7:0] status [0:STATUS_BYTES-1];
      logic [7:0] old_blocks;
      logic [7:0] new_blocks;
      longint     acc_before;
      longint     blocks_used;
      old_blocks = (distance % 2 == 0) ? 8'd24 : 8'd23;
      new_blocks = (distance % 2 == 0) ? 8'd23 : 8'd24;
      while (core_cycle - last_accept_cycle < FRAME_GAP_CYCLES + 16) @(negedge clk);
      snapshot("before a write at a marker");
      read_status(status);
      acc_before = status_field(status, REG_ACC_WRITES, 4);
      @(posedge ring_clk);
      fork
        ring_send(HEAD_WRITE, REG_FRAME_BLOCKS, new_blocks);
        begin
          // The data byte is sampled 30 ns after this edge and the marker distance + 29.8 ns after it.
          core_wait(distance + 29);
          for (int n = 0; n < 768; n++) begin
            core_sample(1'b1, 1'b1, n == 0);
            core_wait(2);
          end
        end
      join
      last_accept_cycle = core_cycle;
      core_wait(2600);
      snapshot("after a write at a marker");
      read_status(status);
      blocks_used = (status_field(status, REG_ACC_WRITES, 4) - acc_before) / 1024;
      expect_frames_done++;
      expect_words += SET_WORDS;
      if ((status_field(status, REG_ACC_WRITES, 4) - acc_before) % 1024 != 0 ||
          (distance >= 28 && blocks_used != longint'(new_blocks)) ||
          (distance <= 0 && blocks_used != longint'(old_blocks)) ||
          (blocks_used != longint'(old_blocks) && blocks_used != longint'(new_blocks)))
        fail($sformatf("write %0d ns before a marker: the frame used %0d blocks, written %0d then %0d",
                       distance, blocks_used, old_blocks, new_blocks));
      if (status_field(status, REG_FRAMES_DONE, 2) != longint'(expect_frames_done) ||
          status_field(status, REG_SETS_DONE, 2) != longint'(expect_frames_done) ||
          status_field(status, REG_FRAMES_ABORTED, 2) != longint'(expect_aborted))
        fail($sformatf("write %0d ns before a marker: FRAMES_DONE %0d SETS_DONE %0d ABORTED %0d", distance,
                       status_field(status, REG_FRAMES_DONE, 2), status_field(status, REG_SETS_DONE, 2),
                       status_field(status, REG_FRAMES_ABORTED, 2)));
      expect_acc_writes = status_field(status, REG_ACC_WRITES, 4);
    end
    check_counters("after the writes at markers");

    // --------------------------------------------------------------------------
    // Canceller off: identical frames give identical sets
    // --------------------------------------------------------------------------
    // The taps hold whatever the frames above adapted them to. With NEC_ENABLE = 0
    // they neither act nor adapt, so two frames of the same samples give the same
    // set. A third frame with the canceller on must differ, or the frames could not
    // show a canceller left on.
    ring_write(REG_FRAME_BLOCKS, 8'd17);
    ring_write(REG_NEC_STEP, 8'd7);
    ring_write(REG_CONTROL, 8'h05);
    for (int frame = 0; frame < 3; frame++) begin
      logic [15:0] lfsr;
      logic [7:0]  previous_i;
      logic [7:0]  previous_q;
      int          first_word;
      if (frame == 2) ring_write(REG_CONTROL, 8'h07);
      while (core_cycle - last_accept_cycle < FRAME_GAP_CYCLES + 16) @(negedge clk);
      // A write is certain to reach a marker only from 2 ring cycles and 8 core cycles on.
      core_wait(40);
      first_word = word_count;
      lfsr = 16'hACE1;
      previous_i = 8'h00;
      previous_q = 8'h00;
      for (int n = 0; n < 17 * 32; n++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        core_sample_values(lfsr[7:0], lfsr[15:8], {previous_i[7], previous_i, 3'b000},
                           {previous_q[7], previous_q, 3'b000}, n == 0);
        previous_i = lfsr[7:0];
        previous_q = lfsr[15:8];
        core_wait(2);
      end
      last_accept_cycle = core_cycle;
      if (frame == 0) begin
        // The pass needs 1,024 input cycles and must end its input within the
        // 1,280-cycle gap, so it is running 600 cycles after the last sample.
        core_wait(600);
        ring_send(HEAD_WRITE, REG_SNAPSHOT, 8'h01);
        core_wait(2000);
        ring_wait_idle();
        ring_expect(REG_FLAGS, 8'h09, "600 cycles after a frame's last sample");
      end else if (frame == 1) begin
        // A finished set stays unread while res_ready is low.
        @(negedge clk);
        res_ready = 1'b0;
        core_wait(2600);
        snapshot("set unread");
        ring_expect(REG_FLAGS, 8'h05, "a finished set with res_ready low");
        ring_expect(REG_FRAMES_DONE, 8'(expect_frames_done + 1), "a finished set with res_ready low");
        ring_expect(REG_SETS_DONE, 8'(expect_frames_done), "a finished set with res_ready low");
        @(negedge clk);
        res_ready = 1'b1;
      end
      core_wait(2600);
      expect_frames_done++;
      expect_words += SET_WORDS;
      expect_acc_writes += 17 * 1024;
      if (word_count != first_word + SET_WORDS) begin
        fail($sformatf("canceller frame %0d gave %0d words", frame, word_count - first_word));
      end else if (frame > 0) begin
        int differ;
        differ = 0;
        for (int i = 0; i < SET_WORDS; i++)
          if (words[first_word + i] !== words[first_word - SET_WORDS * frame + i]) differ++;
        if (frame == 1 && differ != 0)
          fail($sformatf("canceller off: %0d of 512 words differ between two identical frames", differ));
        if (frame == 2 && differ == 0)
          fail("canceller on: the set equals the set with the canceller off");
      end
    end
    check_counters("after the canceller frames");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    string case_name;
    string test_name;
    real   watchdog_ns;

    $timeformat(-9, 1, " ns", 10);
    errors = 0;
    core_cycle = 0;
    word_count = 0;
    last_errors = 0;
    expect_words = 0;
    mismatch_main = 0;
    mismatch_alt = 0;
    has_alt = 1'b0;
    expect_count = 0;
    expect_alt_count = 0;
    hold_pending = 1'b0;
    result_checking = 1'b0;
    ring_checking = 1'b0;
    ring_fill = 1'b0;
    core_sync1 = 1'b1;
    core_sync2 = 1'b1;
    core_reset_before = 1'b1;
    node_sync1 = 1'b1;
    node_sync2 = 1'b1;
    node_in_valid = 1'b0;
    node_out_valid = 1'b0;
    node_out_reply = 1'b0;
    node_count = 2'd0;
    for (int i = 0; i < 5; i++) node_config[i] = config_default(i);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    core_idle();

    case_name = "";
    test_name = "";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    run_name = (case_name != "") ? case_name : test_name;

    if (case_name != "") begin
      load_case(case_name);
      watchdog_ns = real'(stim_cycles + drain_cycles) * period_ns + 200000.0;
    end else if (test_name == "resets") begin
      watchdog_ns = 2000000.0;
    end else begin
      fail("no +case=NAME or +test=resets given");
      finish_run();
    end

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", run_name, watchdog_ns));
        finish_run();
      end
    join_none

    power_on(test_name == "resets");
    if (case_name != "") begin
      run_case(case_name);
    end else begin
      run_resets();
      if (word_count != expect_words || last_errors != 0)
        fail($sformatf("%0d result words, expected %0d; res_last wrong on %0d", word_count,
                       expect_words, last_errors));
    end

    ring_wait_idle();
    finish_run();
  end

endmodule
