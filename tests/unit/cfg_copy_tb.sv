// ============================================================================
// cfg_copy_tb.sv    Configuration copy across core and ring resets
// ============================================================================

`timescale 1ns/1ps

module cfg_copy_tb;

  localparam real CORE_HALF  = 0.5;
  localparam real RING_HALF  = 5.0;
  localparam real RING_START = 0.25;

  // The ring edges fall 0.25 ns before a core edge, so no edge of one clock
  // meets an edge of the other. From the ring edge that takes a write's data
  // byte into the port register, the node stores the write at the next ring
  // edge (10 core edges on), and the synchronized toggle changes at the
  // second core edge after that one.
  localparam int TOGGLE_EDGES = 12;

  // The ring reset cases drive ring_rst as the ring's reset synchronizer
  // does, just after ring edges a+1 and e_r+1. The core release edge, the
  // last one to sample rst high, is e+1.
  localparam real RESET_DELAY = 0.1;

  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_FRAME_BLOCKS = 8'h01;
  localparam logic [7:0] ADDR_NEC_STEP     = 8'h04;
  localparam logic [7:0] ADDR_SNAPSHOT     = 8'h08;
  localparam logic [7:0] ADDR_FLAGS        = 8'h20;

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst;
  logic        ring_rst;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_nec_enable;
  logic        cfg_nec_adapt;
  logic [7:0]  cfg_frame_blocks;
  logic [7:0]  cfg_set_frames;
  logic [2:0]  cfg_inv_shift;
  logic [2:0]  cfg_nec_step;

  int errors;

  ring_node dut (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_nec_enable    (cfg_nec_enable),
    .cfg_nec_adapt     (cfg_nec_adapt),
    .cfg_frame_blocks  (cfg_frame_blocks),
    .cfg_set_frames    (cfg_set_frames),
    .cfg_inv_shift     (cfg_inv_shift),
    .cfg_nec_step      (cfg_nec_step),
    .st_acc_writes     (32'd0),
    .st_frames_done    (16'd0),
    .st_frames_dropped (16'd0),
    .st_frames_aborted (16'd0),
    .st_passes_dropped (16'd0),
    .st_sets_done      (16'd0),
    .st_slips          (16'd0),
    .st_flags          ({3'd0, cfg_valid}),
    .st_sat_seen       (1'b0)
  );

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RING_START);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  task automatic fail(input string what);
    errors = errors + 1;
    $display("cfg_copy_tb: %s (at %0t)", what, $time);
  endtask

  // ==========================================================================
  // Configuration registers change only with a toggle flip
  // ==========================================================================

  string       watch_case = "";
  bit          watch_on = 1'b0;
  bit          ring_history = 1'b0;
  logic [24:0] ring_registers;

  assign ring_registers = {dut.reg_control, dut.reg_frame_blocks, dut.reg_set_frames, dut.reg_inv_shift,
                           dut.reg_nec_step};

  // The first ring edge has no earlier sample to compare with
  always @(posedge ring_clk) begin
    ring_history <= 1'b1;
  end

  // Reported at the ring edge after the change
  assert property (@(posedge ring_clk) ring_history && $changed(ring_registers) |-> $changed(dut.cfg_toggle))
    else fail($sformatf("%sconfiguration registers changed to %h at the last ring edge without a toggle flip",
                        watch_on ? {watch_case, ": "} : "", ring_registers));

  // ==========================================================================
  // Ring packets, driven on the falling ring edge
  // ==========================================================================

  int         out_index;
  logic [7:0] reply;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_index == 2) begin
        reply = ring_out_data;
      end
      out_index = out_index + 1;
    end
    else begin
      out_index = 0;
    end
  end

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  task automatic ring_bytes(input logic [7:0] head, input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] bytes [3];
    bytes = '{head, addr, data};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
    ring_bytes(8'h80, addr, data);
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] data);
    reply = 8'hxx;
    ring_bytes(8'h00, addr, 8'h00);
    ring_idle(4);
    data = reply;
  endtask

  task automatic snapshot_flags(output logic [7:0] flags);
    logic [7:0] busy;
    ring_write(ADDR_SNAPSHOT, 8'h01);
    busy = 8'h01;
    for (int poll = 0; poll < 20 && busy[0] !== 1'b0; poll++) begin
      ring_read(ADDR_SNAPSHOT, busy);
    end
    if (busy[0] !== 1'b0) begin
      fail("snapshot stays busy");
    end
    ring_read(ADDR_FLAGS, flags);
  endtask

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef logic [7:0] config_t [0:4];

  localparam config_t DEFAULTS = '{8'h07, 8'd32, 8'd1, 8'd4, 8'd3};

  config_t ring_config;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic string show(input config_t value);
    return $sformatf("%02h %0d %0d %0d %0d", value[0], value[1], value[2], value[3], value[4]);
  endfunction

  function automatic config_t core_config();
    config_t value;
    value[0] = {5'd0, cfg_nec_adapt, cfg_nec_enable, cfg_enable};
    value[1] = cfg_frame_blocks;
    value[2] = cfg_set_frames;
    value[3] = {5'd0, cfg_inv_shift};
    value[4] = {5'd0, cfg_nec_step};
    return value;
  endfunction

  task automatic check_config(input string when);
    if (core_config() !== ring_config) begin
      fail($sformatf("%s: core holds %s, ring holds %s", when, show(core_config()), show(ring_config)));
    end
  endtask

  task automatic configure(input config_t value);
    for (int address = 0; address < 5; address++) begin
      ring_write(8'(address), value[address]);
    end
    ring_config = value;
    ring_idle(2);
    core_wait(10);
    check_config("configuration before the core reset");
  endtask

  // Core edge of the last change of the synchronized toggle, seen on the
  // falling edge after it
  realtime toggle_time;
  logic    toggle_last;

  always @(negedge clk) begin
    if (dut.toggle_core !== toggle_last) begin
      toggle_time = $realtime - CORE_HALF;
    end
    toggle_last = dut.toggle_core;
  end

  // Releases the core reset on the falling edge after the core edge that is
  // offset core edges before the toggle change. The release edge is the last
  // one that samples rst high.
  task automatic check_placement(input int offset, input realtime release_time, input string when);
    realtime gap;
    gap = toggle_time - (release_time - CORE_HALF);
    if (gap < offset * 2 * CORE_HALF - 0.01 || gap > offset * 2 * CORE_HALF + 0.01) begin
      fail($sformatf("%s: toggle changed %0.3f ns after the release edge, not %0d cycles", when, gap, offset));
    end
  endtask

  // ==========================================================================
  // Ring reset around the core
  // ==========================================================================

  // Core edge count, and the core edge just after ring edge a+2 of the
  // last ring reset
  int   core_edge = 0;
  int   ring_reset_edge;
  logic ring_rst_seen;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1 && ring_rst_seen !== 1'b1) begin
      ring_reset_edge = core_edge + 1;
    end
    ring_rst_seen = ring_rst;
  end

  // Core edges at which CFG_VALID last rose and fell
  int   valid_rise;
  int   valid_fall;
  logic valid_last;

  always @(negedge clk) begin
    if (cfg_valid === 1'b1 && valid_last !== 1'b1) begin
      valid_rise = core_edge;
    end
    if (cfg_valid !== 1'b1 && valid_last === 1'b1) begin
      valid_fall = core_edge;
    end
    valid_last = cfg_valid;
  end

  // Holding register against the one or two values allowed at the time,
  // reported once a case
  config_t allowed [2];
  bit      watch_reported;

  always @(negedge clk) begin
    if (watch_on && !watch_reported && core_config() !== allowed[0] && core_config() !== allowed[1]) begin
      if (allowed[0] === allowed[1]) begin
        fail($sformatf("%s: core holds %s, not %s", watch_case, show(core_config()), show(allowed[0])));
      end
      else begin
        fail($sformatf("%s: core holds %s, neither %s nor %s", watch_case, show(core_config()), show(allowed[0]),
                       show(allowed[1])));
      end
      watch_reported = 1'b1;
    end
  end

  task automatic watch(input string when, input config_t first, input config_t second);
    if (when != watch_case) begin
      watch_reported = 1'b0;
    end
    watch_case = when;
    allowed[0] = first;
    allowed[1] = second;
    watch_on   = 1'b1;
  endtask

  // One more write of NEC_STEP when the toggle stands at the other value
  task automatic set_toggle(input logic value);
    if (dut.cfg_toggle !== value) begin
      ring_write(ADDR_NEC_STEP, ring_config[4]);
      ring_idle(2);
      core_wait(10);
    end
    if (dut.cfg_toggle !== value) begin
      fail($sformatf("toggle stands at %b, not %b", dut.cfg_toggle, value));
    end
  endtask

  // Ring reset from just after the next ring edge, which is a+1
  task automatic ring_reset_from_edge(input int cycles);
    @(posedge ring_clk);
    #(RESET_DELAY);
    ring_rst = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    #(RESET_DELAY);
    ring_rst = 1'b0;
  endtask

  function automatic string edge_name(input int offset);
    return $sformatf("e%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // CFG_VALID set at e+8 and held since
  task automatic check_valid(input int release_edge, input string when);
    if (valid_rise != release_edge + 7) begin
      fail($sformatf("%s: CFG_VALID set at core edge %s, not e+8", when,
                     edge_name(valid_rise - release_edge + 1)));
    end
    if (cfg_valid !== 1'b1 || valid_fall > valid_rise) begin
      fail($sformatf("%s: CFG_VALID fell after it was set", when));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    config_t    setup;
    config_t    core_seen;
    logic [7:0] control;
    logic [7:0] flags;
    realtime    release_time;
    string      when;
    config_t    written;
    config_t    expected;
    int         release_edge;
    int         fall_before;
    int         kept_count;
    int         defaults_count;

    errors        = 0;
    out_index     = 0;
    rst           = 1'b1;
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    ring_config   = DEFAULTS;

    // Both resets, then the defaults on both sides
    repeat (6) @(negedge ring_clk);
    ring_rst = 1'b0;
    core_wait(70);
    rst = 1'b0;
    ring_idle(4);
    if (cfg_valid !== 1'b1) begin
      fail("cfg_valid low after both resets");
    end
    check_config("after both resets");

    // Write to CONTROL during a core reset, toggle change from 3 core edges
    // before the release edge to 3 after it
    setup = '{8'h03, 8'd40, 8'd5, 8'd2, 8'd6};
    for (int offset = -3; offset <= 3; offset++) begin
      when = $sformatf("toggle change %0d core edges after the release edge", offset);
      configure(setup);

      @(negedge clk);
      rst = 1'b1;
      core_wait(40);
      ring_bytes(8'h80, ADDR_CONTROL, 8'h02);
      fork
        ring_idle(1);
        begin
          @(posedge ring_clk);
          repeat (TOGGLE_EDGES - offset) @(posedge clk);
          @(negedge clk);
          rst          = 1'b0;
          release_time = $realtime;
        end
      join
      ring_config[0] = 8'h02;

      core_wait(20);
      check_placement(offset, release_time, when);
      core_seen = core_config();
      ring_read(ADDR_CONTROL, control);
      snapshot_flags(flags);
      $display("cfg_copy_tb: %s: core %s, ring %s, CFG_VALID %b, CONTROL reads %02h, FLAGS %02h",
               when, show(core_seen), show(ring_config), cfg_valid, control, flags);
      if (cfg_valid !== 1'b1) begin
        fail($sformatf("%s: cfg_valid low 20 cycles after the release", when));
      end
      if (core_seen !== ring_config) begin
        fail($sformatf("%s: core holds %s, ring holds %s", when, show(core_seen), show(ring_config)));
      end

      // A wrong copy stays until the next toggle change, and any write to
      // 0x00 to 0x04 brings all five back
      core_wait(2000);
      check_config($sformatf("%s, 2000 cycles later", when));
      ring_write(8'h04, ring_config[4]);
      ring_idle(2);
      core_wait(10);
      check_config($sformatf("%s, after a write of NEC_STEP", when));
    end

    // The ring reset's own toggle flip on the release edge copies nothing,
    // but the ring then holds the defaults that the core holds as well
    configure(setup);
    @(negedge clk);
    rst = 1'b1;
    core_wait(20);
    @(negedge ring_clk);
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst = 1'b0;
    @(posedge ring_clk);
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst          = 1'b0;
    release_time = $realtime;
    ring_config  = DEFAULTS;
    core_wait(20);
    check_placement(0, release_time, "ring reset flip on the release edge");
    check_config("ring reset flip on the release edge");

    // Ring reset of minimum length at the core release, with ring edge a+2
    // from 15 core edges before e to 15 after it
    setup = '{8'h06, 8'd24, 8'd3, 8'd1, 8'd5};
    for (int toggle = 0; toggle < 2; toggle++) begin
      kept_count     = 0;
      defaults_count = 0;
      for (int offset = -15; offset <= 15; offset++) begin
        when = $sformatf("toggle %0d, ring edge a+2 at core edge %s", toggle, edge_name(offset));
        watch_on = 1'b0;
        configure(setup);
        set_toggle(toggle[0]);
        watch(when, setup, DEFAULTS);

        @(negedge clk);
        rst = 1'b1;
        core_wait(70);
        @(posedge ring_clk);
        fork
          begin
            @(posedge ring_clk);
            ring_reset_from_edge(4);
          end
          begin
            repeat (32 - offset) @(posedge clk);
            @(negedge clk);
            rst          = 1'b0;
            release_edge = core_edge;
            @(negedge clk);
            core_seen = core_config();
          end
        join

        ring_config = DEFAULTS;
        @(posedge ring_clk);
        core_wait(10);
        if (ring_reset_edge - release_edge + 1 != offset) begin
          fail($sformatf("%s: ring edge a+2 placed at core edge %s", when,
                         edge_name(ring_reset_edge - release_edge + 1)));
        end
        if (core_seen === setup) begin
          kept_count++;
        end
        else if (core_seen === DEFAULTS) begin
          defaults_count++;
        end
        check_valid(release_edge, when);
        check_config({when, ", after the ring release"});
      end
      $display("cfg_copy_tb: toggle %0d, ring reset at the core release, first copy old %0d times, defaults %0d times",
               toggle, kept_count, defaults_count);
      if (kept_count == 0 || defaults_count == 0) begin
        fail($sformatf("toggle %0d: ring reset sweep at the core release missed an outcome", toggle));
      end
    end

    // Long ring reset with the core running
    for (int toggle = 0; toggle < 2; toggle++) begin
      when = $sformatf("toggle %0d, long ring reset", toggle);
      watch_on = 1'b0;
      configure(setup);
      set_toggle(toggle[0]);
      watch(when, setup, setup);
      fall_before = valid_fall;
      ring_reset_from_edge(700);
      @(posedge ring_clk);
      watch(when, setup, DEFAULTS);
      ring_config = DEFAULTS;
      core_wait(10);
      check_config({when, ", after the release"});
      if (cfg_valid !== 1'b1 || valid_fall != fall_before) begin
        fail($sformatf("%s: CFG_VALID fell", when));
      end
    end

    // Core reset inside a ring reset
    for (int toggle = 0; toggle < 2; toggle++) begin
      when = $sformatf("toggle %0d, core reset inside a ring reset", toggle);
      watch_on = 1'b0;
      configure(setup);
      set_toggle(toggle[0]);
      watch(when, setup, setup);
      fork
        ring_reset_from_edge(20);
        begin
          repeat (4) @(posedge ring_clk);
          @(negedge clk);
          watch(when, setup, DEFAULTS);
          rst = 1'b1;
          core_wait(2);
          watch(when, DEFAULTS, DEFAULTS);
          core_wait(64);
          rst          = 1'b0;
          release_edge = core_edge;
        end
      join
      ring_config = DEFAULTS;
      @(posedge ring_clk);
      core_wait(10);
      check_valid(release_edge, when);
      check_config({when, ", after the ring release"});
    end

    // Ring reset from each ring cycle of a FRAME_BLOCKS write. The ring
    // stores the write from start 3 on, at edge a+1 in start 3.
    for (int toggle = 0; toggle < 2; toggle++) begin
      for (int start = 0; start < 6; start++) begin
        when = $sformatf("toggle %0d, ring reset from ring cycle %0d of a write", toggle, start);
        watch_on = 1'b0;
        configure(setup);
        set_toggle(toggle[0]);
        written    = setup;
        written[1] = 8'd21;
        watch(when, setup, written);
        fork
          ring_write(ADDR_FRAME_BLOCKS, written[1]);
          begin
            repeat (start + 1) @(negedge ring_clk);
            ring_reset_from_edge(20);
          end
        join
        expected = (start >= 3) ? written : setup;
        if (core_config() !== expected) begin
          fail($sformatf("%s: core holds %s at the end of the ring reset, not %s", when, show(core_config()),
                         show(expected)));
        end
        @(posedge ring_clk);
        watch(when, expected, DEFAULTS);
        ring_config = DEFAULTS;
        core_wait(10);
        check_config({when, ", after the ring release"});
      end
    end
    watch_on = 1'b0;

    if (errors == 0) begin
      $display("UNIT PASS cfg_copy");
      $finish;
    end
    else begin
      $display("UNIT FAIL cfg_copy: %0d errors", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #1ms;
    $display("UNIT FAIL cfg_copy: watchdog");
    $fatal(1);
  end

endmodule
