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
  logic        st_sat_seen;

  int errors;
  int sweep_errors;
  bit sweep_on;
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
    .st_flags          (st_flags),
    .st_sat_seen       (st_sat_seen)
  );

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #0.31;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // A reset sweep prints its own first errors, so that failures earlier in
  // the run do not hide them
  task automatic fail(input string what);
    errors = errors + 1;
    if (sweep_on) begin
      sweep_errors = sweep_errors + 1;
    end
    if (errors <= 20 || (sweep_on && sweep_errors <= 10)) begin
      $display("ring_node_tb: %s (at %0t)", what, $time);
    end
  endtask

  // ==========================================================================
  // Configuration registers change only with a toggle flip
  // ==========================================================================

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
    else fail($sformatf("configuration registers changed to %h at the last ring edge without a toggle flip",
                        ring_registers));

  // ==========================================================================
  // Reference model of the node, fed with every byte at the port
  // ==========================================================================

  logic [7:0]   model_reg [0:4];
  logic [132:0] model_status;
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
      return {3'd0, model_status[132:128]};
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
  task automatic snapshot(input logic [132:0] status);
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

  task automatic read_status(output logic [132:0] status);
    logic [7:0] value;
    for (int a = 0; a < 16; a++) begin
      ring_read(8'h10 + a[7:0], value);
      status[a*8 +: 8] = value;
    end
    ring_read(8'h20, value);
    status[132:128] = value[4:0];
  endtask

  // ACC_SAT is an event, so it stays 0 here and the window stays empty
  task automatic set_status(input logic [132:0] status);
    @(negedge clk);
    {st_flags, st_slips, st_sets_done, st_passes_dropped, st_frames_aborted, st_frames_dropped,
     st_frames_done, st_acc_writes} = status[131:0];
  endtask

  function automatic logic [132:0] random_status();
    return {1'b0, 4'($urandom()), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ==========================================================================
  // Accumulator writes seen by the node, and the ACC_SAT window
  // ==========================================================================

  // A lane write of cycle w raises st_sat_seen in w+1 when it saturated and
  // enters ACC_WRITES in w+2. The window of a snapshot is the set of writes
  // that its ACC_WRITES counts and the previous one's did not.
  typedef struct {
    int unsigned count;
    int          cycle;
  } sat_event_t;

  bit          writes_on;
  bit          writes_dense;
  int          random_sat_odds;
  int          core_cycle;
  int          writes_now;
  int unsigned write_count;
  int unsigned window_start;
  sat_event_t  sat_events [$];
  bit          sat_plan [int];
  int          cycle_of_count [int unsigned];
  int          writes_in_cycle [int];
  int          boundary_hits [6];
  int          boundary_sat  [6];
  int          sat_snapshots;

  // Drive on the falling edge, the count of the writes up to the last cycle
  always @(negedge clk) begin
    if (writes_on) begin
      st_sat_seen = sat_plan.exists(core_cycle)
                    || (random_sat_odds > 0 && $urandom_range(random_sat_odds - 1) == 0);
      writes_now  = writes_dense ? $urandom_range(8, 1) : $urandom_range(8);
      if (st_sat_seen && writes_now == 0) begin
        writes_now = 1;
      end
      st_acc_writes = write_count;
    end
  end

  // Record on the rising edge, as the node samples
  always @(posedge clk) begin
    if (writes_on) begin
      if (rst === 1'b1) begin
        write_count  = 0;
        window_start = 0;
        sat_events.delete();
        cycle_of_count.delete();
        writes_in_cycle.delete();
      end
      else begin
        write_count = write_count + writes_now;
        writes_in_cycle[core_cycle] = writes_now;
        if (writes_now > 0) begin
          cycle_of_count[write_count] = core_cycle;
        end
        if (st_sat_seen) begin
          sat_events.push_back('{count: write_count, cycle: core_cycle});
        end
      end
      sat_plan.delete(core_cycle);
    end
    core_cycle = core_cycle + 1;
  end

  // Wait for the snapshot, then read ACC_WRITES and FLAGS. The other
  // status fields hold still and are checked by the byte model.
  task automatic sat_collect(input int intended, input string when);
    logic [7:0]  busy;
    logic [7:0]  value;
    int          polls;
    int unsigned count;
    logic        expected;
    int          load;
    int          offset;

    polls = 0;
    busy  = 8'h01;
    while (busy[0] && polls < 50) begin
      ring_read(8'h08, busy);
      polls = polls + 1;
    end
    if (busy[0]) begin
      fail($sformatf("%s: snapshot stays busy", when));
    end
    for (int a = 0; a < 4; a++) begin
      ring_read(8'h10 + a[7:0], value);
      count[a*8 +: 8] = value;
    end
    ring_read(8'h20, value);

    if (count < window_start || count > write_count) begin
      fail($sformatf("%s: ACC_WRITES %0d outside %0d to %0d", when, count, window_start, write_count));
    end
    expected = 1'b0;
    foreach (sat_events[i]) begin
      if (sat_events[i].count > window_start && sat_events[i].count <= count) begin
        expected = 1'b1;
      end
    end
    if (intended >= 0 && expected !== intended[0]) begin
      fail($sformatf("%s: stimulus gives ACC_SAT %b, meant %0d", when, expected, intended));
    end
    if (value[4] !== expected || value[3:0] !== st_flags || value[7:5] !== 3'd0) begin
      fail($sformatf("%s: FLAGS %02h, expected ACC_SAT %b over writes %0d to %0d", when, value, expected,
                     window_start + 1, count));
    end

    // Load cycle L, known when writes ran in L-1 and L. Write w = s-1 for a
    // flag seen in s, and the writes of L-2 and earlier are in the snapshot.
    if (cycle_of_count.exists(count)) begin
      load = cycle_of_count[count] + 1;
      if (writes_in_cycle.exists(load) && writes_in_cycle[load] > 0) begin
        foreach (sat_events[i]) begin
          offset = sat_events[i].cycle - 1 - load;
          if (sat_events[i].count > window_start && offset >= -3 && offset <= 2) begin
            boundary_hits[offset + 3]++;
            if (sat_events[i].count <= count) begin
              boundary_sat[offset + 3]++;
            end
            if ((sat_events[i].count <= count) != (offset <= -2)) begin
              fail($sformatf("%s: write in cycle %s taken %b", when, load_name(offset),
                             sat_events[i].count <= count));
            end
          end
        end
      end
    end

    while (sat_events.size() > 0 && sat_events[0].count <= count) begin
      void'(sat_events.pop_front());
    end
    window_start  = count;
    sat_snapshots = sat_snapshots + 1;

    model_status       = {value[4], st_flags, st_slips, st_sets_done, st_passes_dropped, st_frames_aborted,
                          st_frames_dropped, st_frames_done, count};
    model_status_known = 1'b1;
  endtask

  task automatic sat_snapshot(input int intended, input string when);
    model_status_known = 1'b0;
    ring_write(8'h08, 8'h01);
    sat_collect(intended, when);
  endtask

  function automatic string load_name(input int offset);
    if (offset == 0) begin
      return "L";
    end
    return $sformatf("L%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  task automatic plan_sat(input int delay);
    sat_plan[core_cycle + delay] = 1'b1;
  endtask

  // Core reset with flags seen before it, in each of its cycles, and
  // optionally in the first cycle after it
  task automatic sat_core_reset(input bit first_cycle);
    plan_sat(3);
    core_wait(5);
    plan_sat(1);
    core_wait(1);
    rst = 1'b1;
    for (int i = 1; i < 64; i++) begin
      plan_sat(1);
      core_wait(1);
    end
    if (first_cycle) begin
      plan_sat(1);
    end
    core_wait(1);
    rst = 1'b0;
  endtask

  // ==========================================================================
  // Snapshot handshake cut by a reset
  // ==========================================================================

  localparam int CORE_STARTS = 70;
  localparam int RING_STARTS = 8;

  // Load and copy seen inside the node, only to count the outcomes of a ring
  // reset, which clears the status and so hides them from the ports
  bit handshake_watch;
  bit handshake_loaded;
  bit handshake_copied;

  always @(posedge clk) begin
    if (handshake_watch && rst === 1'b0 && dut.req_core === 1'b1 && dut.snap_ack === 1'b0) begin
      handshake_loaded = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (handshake_watch && ring_rst === 1'b0 && dut.snap_req === 1'b1 && dut.ack_ring === 1'b1) begin
      handshake_copied = 1'b1;
    end
  end

  // Wait for BUSY low, then read ACC_WRITES, FRAMES_DONE and FLAGS
  task automatic read_copy(input string when, output int unsigned count, output logic [15:0] frames,
                           output logic [7:0] flags);
    logic [7:0] busy;
    int         polls;
    polls = 0;
    busy  = 8'h01;
    while (busy[0] && polls < 50) begin
      ring_read(8'h08, busy);
      polls = polls + 1;
    end
    if (busy[0]) begin
      fail($sformatf("%s: snapshot stays busy", when));
    end
    for (int a = 0; a < 4; a++) begin
      ring_read(8'h10 + a[7:0], busy);
      count[a*8 +: 8] = busy;
    end
    for (int a = 0; a < 2; a++) begin
      ring_read(8'h14 + a[7:0], busy);
      frames[a*8 +: 8] = busy;
    end
    ring_read(8'h20, flags);
  endtask

  // Ring reset of minimum length from this falling edge, then a FLAGS read
  // in its first cycle out
  task automatic ring_reset_read_flags(input string when);
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst       = 1'b0;
    last_read_seen = 1'b0;
    ring_in_valid  = 1'b1;
    ring_in_data   = 8'h00;
    ring_bytes(8'h20, 8'h5a, 8'h00, 2);
    ring_idle(3);
    if (!last_read_seen || last_read !== 8'h00) begin
      fail($sformatf("%s: FLAGS %02h in the first ring cycle after the ring reset", when, last_read));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [132:0] status_a;
    logic [132:0] status_b;
    logic [132:0] status_c;
    logic [7:0]   value;
    string        when;
    int unsigned  store_count;
    int unsigned  reset_count;
    int unsigned  copied_count;
    logic [15:0]  copied_frames;
    logic [7:0]   copied_flags;
    logic [15:0]  frames_before;
    logic         in_flight;
    int           last_in_flight;
    int           core_copies;
    int           core_copies_busy;
    int           core_reloads;
    int           ring_copies;
    int           ring_cancels;
    int           ring_unloaded;

    errors             = 0;
    sweep_errors       = 0;
    sweep_on           = 1'b0;
    checked_bytes      = 0;
    model_writes       = 0;
    model_status_known = 1'b1;
    writes_on          = 1'b0;
    core_cycle         = 0;
    write_count        = 0;
    window_start       = 0;
    sat_snapshots      = 0;
    foreach (boundary_hits[i]) begin
      boundary_hits[i] = 0;
      boundary_sat[i]  = 0;
    end
    model_on           = 1'b0;
    rst           = 1'b1;
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    st_sat_seen   = 1'b0;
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

    // ACC_SAT: a flag, then an empty window
    set_status(random_status());
    writes_on       = 1'b1;
    writes_dense    = 1'b1;
    random_sat_odds = 0;
    sat_core_reset(1'b0);
    ring_idle(2);
    sat_snapshot(0, "flags before and during a core reset");
    plan_sat(5);
    core_wait(10);
    sat_snapshot(1, "one flag");
    sat_snapshot(0, "empty window after a reported one");

    // Flag near the load cycle, in steps of one core cycle and then from a
    // random phase of the ring clock
    for (int delay = 0; delay < 350; delay++) begin
      plan_sat(delay % 70 + 20);
      if (delay >= 70) begin
        core_wait($urandom_range(9));
      end
      sat_snapshot(-1, $sformatf("flag %0d cycles after the request", delay % 70 + 20));
      sat_snapshot(-1, $sformatf("snapshot after a flag at %0d cycles", delay % 70 + 20));
    end
    for (int offset = -2; offset <= 1; offset++) begin
      $display("ring_node_tb: flag of a write in cycle %-3s seen %2d times, in that snapshot %2d times",
               load_name(offset), boundary_hits[offset + 3], boundary_sat[offset + 3]);
      if (boundary_hits[offset + 3] == 0) begin
        fail($sformatf("no flag of a write in cycle %s", load_name(offset)));
      end
    end

    // Flag in the first cycle after a core reset
    sat_core_reset(1'b1);
    sat_snapshot(1, "flag in the first cycle after a core reset");
    sat_snapshot(0, "after the flag of the first cycle");

    // Snapshot asked during a core reset loads in the first cycle after it,
    // so the flag of that cycle goes to the next snapshot
    plan_sat(1);
    core_wait(1);
    rst                = 1'b1;
    model_status_known = 1'b0;
    fork
      ring_write(8'h08, 8'h01);
      for (int i = 1; i < 100; i++) begin
        plan_sat(1);
        core_wait(1);
      end
    join
    plan_sat(1);
    core_wait(1);
    rst = 1'b0;
    sat_collect(0, "snapshot loaded in the first cycle after a core reset");
    sat_snapshot(1, "flag of the load cycle after a core reset");

    // Ring reset clears the copy but not the window. The second snapshot
    // is written in the first ring cycle after a ring reset.
    plan_sat(3);
    core_wait(5);
    sat_snapshot(1, "flag before a ring reset");
    plan_sat(2);
    ring_reset(4);
    ring_idle(3);
    ring_read(8'h20, value);
    if (value !== 8'h00) begin
      fail($sformatf("FLAGS %02h after a ring reset", value));
    end
    check_reads();
    @(negedge ring_clk);
    ring_rst      = 1'b1;
    ring_in_valid = 1'b0;
    plan_sat(15);
    repeat (4) @(negedge ring_clk);
    ring_rst           = 1'b0;
    model_status_known = 1'b0;
    ring_in_valid      = 1'b1;
    ring_in_data       = 8'h80;
    ring_bytes(8'h08, 8'h01, 8'h00, 2);
    ring_idle(1);
    sat_collect(1, "snapshot written in the first ring cycle after a ring reset");
    sat_snapshot(0, "after the snapshot that followed a ring reset");

    // Random flags, sparse writes and random spacing
    writes_dense    = 1'b0;
    random_sat_odds = 60;
    for (int i = 0; i < 30; i++) begin
      ring_idle($urandom_range(30));
      sat_snapshot(-1, $sformatf("random window %0d", i));
    end
    check_reads();

    // Both resets together empty the window and the copy
    fork
      ring_reset(4);
      sat_core_reset(1'b0);
    join
    random_sat_odds = 0;
    ring_idle(3);
    check_reads();
    sat_snapshot(-1, "first snapshot after both resets");
    sat_snapshot(0, "second snapshot after both resets");

    // Core reset of minimum length from each core cycle of a snapshot
    // handshake, with a saturating write in the window. FRAMES_DONE marks the
    // snapshot loaded before the reset, and the counters are 0 after it.
    writes_dense     = 1'b1;
    sweep_on         = 1'b1;
    sweep_errors     = 0;
    core_copies      = 0;
    core_copies_busy = 0;
    core_reloads     = 0;
    last_in_flight   = -1;
    for (int start = 0; start < CORE_STARTS; start++) begin
      when          = $sformatf("core reset from core cycle %0d of the handshake", start);
      frames_before = 16'($urandom_range(65535, 1));
      @(negedge clk);
      st_frames_done = frames_before;
      plan_sat(3);
      core_wait(8);
      if (sat_events.size() == 0) begin
        fail($sformatf("%s: no saturating write in the window", when));
      end
      model_status_known = 1'b0;
      ring_write(8'h08, 8'h01);
      @(posedge ring_clk);
      store_count = write_count;

      core_wait(start + 1);
      in_flight = dut.snap_busy | dut.req_core | dut.snap_ack;
      if (in_flight) begin
        last_in_flight = start;
      end
      if ((start == 0 && !in_flight) || (start == CORE_STARTS - 1 && in_flight)) begin
        fail($sformatf("%s: sweep does not span the handshake", when));
      end
      reset_count    = write_count;
      rst            = 1'b1;
      st_frames_done = 16'd0;
      core_wait(64);
      rst = 1'b0;

      read_copy(when, copied_count, copied_frames, copied_flags);
      if (copied_frames === frames_before) begin
        core_copies      = core_copies + 1;
        core_copies_busy = core_copies_busy + int'(in_flight);
        if (copied_flags[4] !== 1'b1 || copied_count < store_count || copied_count > reset_count) begin
          fail($sformatf("%s: snapshot from before the reset with ACC_SAT %b and ACC_WRITES %0d, expected 1 and %0d to %0d",
                         when, copied_flags[4], copied_count, store_count, reset_count));
        end
      end
      else if (copied_frames === 16'd0) begin
        core_reloads = core_reloads + 1;
        if (copied_flags[4] !== 1'b0 || copied_count > write_count) begin
          fail($sformatf("%s: snapshot from after the reset with ACC_SAT %b and ACC_WRITES %0d, expected 0 and 0 to %0d",
                         when, copied_flags[4], copied_count, write_count));
        end
        window_start = copied_count;
      end
      else begin
        fail($sformatf("%s: FRAMES_DONE %0d, neither %0d from before the reset nor 0", when, copied_frames,
                       frames_before));
      end
      if (copied_flags[3:0] !== st_flags || copied_flags[7:5] !== 3'd0) begin
        fail($sformatf("%s: FLAGS %02h, expected %h in bits 3:0", when, copied_flags, st_flags));
      end
      model_status       = {copied_flags[4], st_flags, st_slips, st_sets_done, st_passes_dropped, st_frames_aborted,
                            st_frames_dropped, copied_frames, copied_count};
      model_status_known = 1'b1;

      sat_snapshot(0, {when, ", next snapshot"});
    end
    $display("ring_node_tb: core reset in the handshake, copy from before it %0d times (%0d in flight), from after it %0d times",
             core_copies, core_copies_busy, core_reloads);
    $display("ring_node_tb: core reset in the handshake, handshake busy at starts 0 to %0d", last_in_flight);
    if (core_copies_busy == 0 || core_reloads == 0) begin
      fail("core reset sweep missed an outcome");
    end
    $display("ring_node_tb: core reset in the handshake, %0d errors", sweep_errors);

    // Ring reset of minimum length from each ring cycle of a snapshot
    // handshake, from two random core phases
    sweep_errors   = 0;
    ring_copies    = 0;
    ring_cancels   = 0;
    ring_unloaded  = 0;
    last_in_flight = -1;
    for (int round = 0; round < 2; round++) begin
      for (int start = 0; start < RING_STARTS; start++) begin
        when = $sformatf("ring reset from ring cycle %0d of the handshake", start);
        plan_sat(3);
        core_wait(8 + $urandom_range(9));
        model_status_known = 1'b0;
        ring_write(8'h08, 8'h01);
        @(posedge ring_clk);
        store_count      = write_count;
        handshake_loaded = 1'b0;
        handshake_copied = 1'b0;
        handshake_watch  = 1'b1;

        repeat (start + 1) @(negedge ring_clk);
        in_flight = dut.snap_busy | dut.req_core | dut.snap_ack;
        if (in_flight) begin
          last_in_flight = (start > last_in_flight) ? start : last_in_flight;
        end
        if ((start == 0 && !in_flight) || (start == RING_STARTS - 1 && in_flight)) begin
          fail($sformatf("%s: sweep does not span the handshake", when));
        end
        ring_reset_read_flags(when);
        handshake_watch = 1'b0;

        // A load empties the window whether or not the ring copies it
        if (handshake_copied) begin
          ring_copies = ring_copies + 1;
        end
        else if (handshake_loaded) begin
          ring_cancels = ring_cancels + 1;
        end
        else begin
          ring_unloaded = ring_unloaded + 1;
        end
        if (handshake_loaded) begin
          while (sat_events.size() > 0 && sat_events[0].count <= store_count) begin
            void'(sat_events.pop_front());
          end
          window_start = store_count;
        end
        sat_snapshot(handshake_loaded ? 0 : 1, {when, ", next snapshot"});
      end
    end
    $display("ring_node_tb: ring reset in the handshake, copied %0d times, cancelled %0d times, not loaded %0d times",
             ring_copies, ring_cancels, ring_unloaded);
    $display("ring_node_tb: ring reset in the handshake, handshake busy at starts 0 to %0d", last_in_flight);
    if (ring_cancels == 0) begin
      fail("ring reset sweep never cancelled a copy");
    end
    $display("ring_node_tb: ring reset in the handshake, %0d errors", sweep_errors);
    sweep_on = 1'b0;
    check_reads();
    writes_on = 1'b0;
    $display("ring_node_tb: %0d ACC_SAT snapshots", sat_snapshots);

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
