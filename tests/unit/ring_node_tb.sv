// ============================================================================
// ring_node_tb.sv    Unit testbench of the register ring node
// ============================================================================

`timescale 1ns/1ps

module ring_node_tb;

  localparam real CORE_HALF = 0.5;
  localparam real RING_HALF = 5.007;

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
  logic [31:0] st_acc_writes;
  logic [15:0] st_frames_done;
  logic [15:0] st_frames_dropped;
  logic [15:0] st_frames_aborted;
  logic [15:0] st_passes_dropped;
  logic [15:0] st_sets_done;
  logic [15:0] st_slips;
  logic [3:0]  st_flags;

  int errors;
  int checked_bytes;
  int valid_delay;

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
    .st_acc_writes     (st_acc_writes),
    .st_frames_done    (st_frames_done),
    .st_frames_dropped (st_frames_dropped),
    .st_frames_aborted (st_frames_aborted),
    .st_passes_dropped (st_passes_dropped),
    .st_sets_done      (st_sets_done),
    .st_slips          (st_slips),
    .st_flags          (st_flags)
  );

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #0.31;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ring_node_tb: %s (at %0t)", what, $time);
    end
  endtask

  // ==========================================================================
  // Reference model of the node, fed with every byte at the port
  // ==========================================================================

  logic [7:0]   model_reg [0:4];
  logic [131:0] model_status;
  logic         model_status_known;
  int           model_count;
  logic         model_exec;
  logic         model_write;
  logic [7:0]   model_addr;
  int           model_writes;
  logic [7:0]   last_read;
  logic         last_read_seen;

  // Model pipeline: port register, then output register
  logic       model_on;
  logic       port_valid;
  logic [7:0] port_data;
  logic       out_valid;
  logic [7:0] out_data;
  logic       out_any;
  logic       out_read;

  function automatic logic [7:0] model_read(input logic [7:0] addr);
    if (addr <= 8'h04) begin
      return model_reg[addr];
    end
    if (addr >= 8'h10 && addr <= 8'h1f) begin
      return model_status[(addr - 8'h10) * 8 +: 8];
    end
    if (addr == 8'h20) begin
      return {4'd0, model_status[131:128]};
    end
    return 8'h00;
  endfunction

  task automatic model_defaults();
    model_reg[0]       = 8'h07;
    model_reg[1]       = 8'd32;
    model_reg[2]       = 8'd1;
    model_reg[3]       = 8'd4;
    model_reg[4]       = 8'd3;
    model_status       = '0;
    model_status_known = 1'b1;
    model_count        = 0;
  endtask

  // Checker and model step on the rising ring edge, before the design updates
  always @(posedge ring_clk) begin
    logic [7:0] forward;
    logic       any;
    logic       is_read;

    if (model_on) begin
      if (ring_out_valid !== out_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, out_valid));
      end
      else if (ring_out_valid && !out_any && ring_out_data !== out_data) begin
        fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, out_data));
      end
      else if (ring_out_valid) begin
        checked_bytes = checked_bytes + 1;
      end
      if (ring_out_valid && out_read) begin
        last_read      = ring_out_data;
        last_read_seen = 1'b1;
      end
    end

    forward = port_data;
    any     = 1'b0;
    is_read = 1'b0;
    if (ring_rst === 1'b1) begin
      model_on   = 1'b1;
      out_valid  = 1'b0;
      port_valid = 1'b0;
      model_defaults();
    end
    else begin
      out_valid = port_valid;
      if (!port_valid) begin
        model_count = 0;
      end
      else if (model_count == 0) begin
        model_exec  = !port_data[6] && (port_data[5:0] == 6'd0);
        model_write = port_data[7];
        if (model_exec) begin
          forward = port_data | 8'h40;
        end
        else if (!port_data[6]) begin
          forward = port_data - 8'd1;
        end
        model_count = 1;
      end
      else if (model_count == 1) begin
        model_addr  = port_data;
        model_count = 2;
      end
      else begin
        if (model_exec && model_write) begin
          if (model_addr <= 8'h04) begin
            model_reg[model_addr] = port_data & ((model_addr == 8'h01 || model_addr == 8'h02) ? 8'hff : 8'h07);
            model_writes = model_writes + 1;
          end
        end
        else if (model_exec) begin
          is_read = 1'b1;
          forward = model_read(model_addr);
          any     = (model_addr == 8'h08) || !model_status_known;
        end
        model_count = 0;
      end
      port_valid = ring_in_valid;
      port_data  = ring_in_data;
    end
    out_data = forward;
    out_any  = any;
    out_read = is_read;
  end

  // ==========================================================================
  // Ring stimulus, driven on the falling edge
  // ==========================================================================

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = $urandom();
    end
  endtask

  task automatic ring_bytes(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input int count);
    logic [7:0] bytes [3];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
    ring_bytes(8'h80, addr, data, 3);
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] data);
    last_read_seen = 1'b0;
    ring_bytes(8'h00, addr, 8'h5a, 3);
    ring_idle(3);
    if (!last_read_seen) begin
      fail($sformatf("read of %02h returned nothing", addr));
    end
    data = last_read;
  endtask

  task automatic check_reads();
    logic [7:0] value;
    for (int a = 0; a <= 8'h22; a++) begin
      ring_read(a[7:0], value);
    end
  endtask

  // ==========================================================================
  // Core-side checks
  // ==========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_config(input string when);
    if (cfg_enable !== model_reg[0][0] || cfg_nec_enable !== model_reg[0][1] || cfg_nec_adapt !== model_reg[0][2]
        || cfg_frame_blocks !== model_reg[1] || cfg_set_frames !== model_reg[2]
        || cfg_inv_shift !== model_reg[3][2:0] || cfg_nec_step !== model_reg[4][2:0]) begin
      fail($sformatf("%s: core configuration %b%b%b %0d %0d %0d %0d, ring %02h %0d %0d %0d %0d", when,
                     cfg_nec_adapt, cfg_nec_enable, cfg_enable, cfg_frame_blocks, cfg_set_frames, cfg_inv_shift,
                     cfg_nec_step, model_reg[0], model_reg[1], model_reg[2], model_reg[3], model_reg[4]));
    end
  endtask

  // A write is applied within two ring cycles and eight core cycles
  task automatic write_and_check(input logic [7:0] addr, input logic [7:0] data);
    ring_bytes(8'h80, addr, data, 3);
    @(posedge ring_clk);
    @(posedge ring_clk);
    core_wait(8);
    check_config($sformatf("write %02h=%02h", addr, data));
  endtask

  // Core reset of a given length, then the valid flag timing
  task automatic core_reset(input int cycles);
    int valid_after;
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      if (cfg_valid !== 1'b0 && cycles > 1) begin
        fail("cfg_valid high during core reset");
      end
    end
    rst         = 1'b0;
    valid_after = 0;
    while (cfg_valid !== 1'b1 && valid_after < 100) begin
      @(negedge clk);
      valid_after = valid_after + 1;
    end
    if (cycles == 64 && valid_after != valid_delay) begin
      $display("ring_node_tb: cfg_valid rose %0d cycles after core reset", valid_after);
      valid_delay = valid_after;
    end
    if (valid_after < 7 || valid_after > 12) begin
      fail($sformatf("cfg_valid rose %0d cycles after core reset", valid_after));
    end
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  // Snapshot: request, wait for BUSY low, then expect the status bytes
  task automatic snapshot(input logic [131:0] status);
    logic [7:0] busy;
    int         polls;
    model_status_known = 1'b0;
    ring_write(8'h08, 8'h01);
    polls = 0;
    busy  = 8'h01;
    while (busy[0] && polls < 50) begin
      ring_read(8'h08, busy);
      polls = polls + 1;
    end
    if (busy[0]) begin
      fail("snapshot stays busy");
    end
    model_status       = status;
    model_status_known = 1'b1;
  endtask

  task automatic read_status(output logic [131:0] status);
    logic [7:0] value;
    for (int a = 0; a < 16; a++) begin
      ring_read(8'h10 + a[7:0], value);
      status[a*8 +: 8] = value;
    end
    ring_read(8'h20, value);
    status[131:128] = value[3:0];
  endtask

  task automatic set_status(input logic [131:0] status);
    @(negedge clk);
    {st_flags, st_slips, st_sets_done, st_passes_dropped, st_frames_aborted, st_frames_dropped,
     st_frames_done, st_acc_writes} = status;
  endtask

  function automatic logic [131:0] random_status();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [131:0] status_a;
    logic [131:0] status_b;
    logic [131:0] status_c;
    logic [7:0]   value;

    errors             = 0;
    checked_bytes      = 0;
    model_writes       = 0;
    model_status_known = 1'b1;
    model_on           = 1'b0;
    rst           = 1'b1;
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    set_status('0);
    model_defaults();

    // Both resets, then defaults on both sides
    repeat (6) @(negedge ring_clk);
    ring_rst = 1'b0;
    core_wait(70);
    rst = 1'b0;
    ring_idle(4);
    if (cfg_valid !== 1'b1) begin
      fail("cfg_valid low after both resets");
    end
    check_config("after both resets");
    check_reads();

    // Writes, read back and applied
    write_and_check(8'h00, 8'h05);
    write_and_check(8'h01, 8'd17);
    write_and_check(8'h02, 8'd200);
    write_and_check(8'h03, 8'hfe);
    write_and_check(8'h04, 8'h01);
    write_and_check(8'h01, 8'h00);
    ring_write(8'h05, 8'h33);
    ring_write(8'h10, 8'h33);
    ring_write(8'h20, 8'h33);
    check_reads();

    // Hops, DONE, partial packets and back-to-back packets
    ring_bytes(8'h83, 8'h01, 8'h44, 3);
    ring_bytes(8'hc0, 8'h01, 8'h45, 3);
    ring_bytes(8'hff, 8'h02, 8'h46, 3);
    ring_bytes(8'h3f, 8'h02, 8'h47, 3);
    ring_idle(1);
    ring_bytes(8'h80, 8'h01, 8'h48, 2);
    ring_idle(1);
    ring_bytes(8'h80, 8'h01, 8'h49, 1);
    ring_idle(2);
    ring_bytes(8'h80, 8'h02, 8'h4a, 3);
    ring_bytes(8'h00, 8'h02, 8'h00, 3);
    ring_bytes(8'h80, 8'h03, 8'h02, 3);
    ring_bytes(8'h01, 8'h03, 8'h00, 3);
    ring_idle(2);
    check_reads();
    core_wait(20);
    check_config("after mixed packets");

    // Status snapshot and its hold
    status_a = random_status();
    set_status(status_a);
    snapshot(status_a);
    check_reads();
    status_b = random_status();
    set_status(status_b);
    ring_idle(10);
    check_reads();
    snapshot(status_b);
    check_reads();

    // Snapshot asked during a core reset completes after it
    status_a = random_status();
    set_status(status_a);
    @(negedge clk);
    rst = 1'b1;
    model_status_known = 1'b0;
    ring_write(8'h08, 8'h01);
    ring_idle(10);
    ring_read(8'h08, value);
    if (!value[0]) begin
      fail("snapshot finished while the core was in reset");
    end
    status_b = random_status();
    set_status(status_b);
    @(negedge clk);
    rst = 1'b0;
    ring_idle(10);
    ring_read(8'h08, value);
    if (value[0]) begin
      fail("snapshot still busy after core reset");
    end
    model_status       = status_b;
    model_status_known = 1'b1;
    check_reads();
    core_wait(20);

    // Core reset soon after the acknowledge. Once the acknowledge has been
    // high for a whole ring cycle the ring must copy the word loaded before
    // the reset; before that it may copy the one loaded after it.
    for (int delay = 0; delay < 40; delay += 2) begin
      status_a = random_status();
      status_b = random_status();
      set_status(status_a);
      model_status_known = 1'b0;
      ring_write(8'h08, 8'h01);
      wait (dut.snap_ack === 1'b1);
      core_wait(delay);
      rst = 1'b1;
      set_status(status_b);
      ring_idle(8);
      @(negedge clk);
      rst = 1'b0;
      ring_idle(6);
      ring_read(8'h08, value);
      if (value[0]) begin
        fail("snapshot busy after a core reset during its acknowledge");
      end
      read_status(status_c);
      if (status_c !== status_a && (delay < 12 ? status_c !== status_b : 1'b1)) begin
        fail($sformatf("core reset %0d cycles after the acknowledge: status %h, taken %h, after reset %h",
                       delay, status_c, status_a, status_b));
      end
      model_status       = status_c;
      model_status_known = 1'b1;
    end

    // Core reset after one and after two writes takes the ring values
    write_and_check(8'h01, 8'd40);
    core_reset(64);
    check_config("core reset after one write");
    write_and_check(8'h01, 8'd41);
    write_and_check(8'h02, 8'd9);
    core_reset(64);
    check_config("core reset after two writes");

    // Ring reset after one and after two writes gives the defaults
    write_and_check(8'h03, 8'd2);
    ring_reset(4);
    ring_idle(3);
    core_wait(8);
    check_config("ring reset after one write");
    check_reads();
    write_and_check(8'h00, 8'h02);
    write_and_check(8'h04, 8'h06);
    ring_reset(4);
    ring_idle(3);
    core_wait(8);
    check_config("ring reset after two writes");

    // A write during ring reset is ignored, one in the first cycle after it is taken
    write_and_check(8'h02, 8'd77);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_bytes(8'h80, 8'h01, 8'h99, 3);
    @(negedge ring_clk);
    ring_rst      = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h80;
    ring_bytes(8'h02, 8'h66, 8'h00, 2);
    ring_idle(3);
    core_wait(8);
    check_config("write in the first cycle after ring reset");
    check_reads();

    // Core reset in every phase of a ring write
    for (int phase = 0; phase < 40; phase++) begin
      fork
        ring_write(8'h01, 8'(phase + 20));
        begin
          core_wait(phase);
          core_reset(64);
        end
      join
      ring_idle(2);
      core_wait(4);
      check_config($sformatf("core reset at phase %0d of a write", phase));
    end

    // Both resets together at minimum length
    write_and_check(8'h01, 8'd50);
    fork
      ring_reset(4);
      core_reset(64);
    join
    ring_idle(3);
    core_wait(10);
    check_config("both resets");
    check_reads();

    if (checked_bytes < 500) begin
      fail($sformatf("only %0d bytes checked", checked_bytes));
    end
    if (errors == 0) begin
      $display("ring_node_tb: %0d bytes checked, %0d writes", checked_bytes, model_writes);
      $display("UNIT PASS ring_node");
      $finish;
    end
    else begin
      $display("UNIT FAIL ring_node: %0d errors", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("UNIT FAIL ring_node: watchdog");
    $fatal(1);
  end

endmodule
