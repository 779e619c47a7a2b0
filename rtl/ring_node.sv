// ============================================================================
// ring_node.sv    Register ring node with its clock crossings
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_nec_enable,
  output logic        cfg_nec_adapt,
  output logic [7:0]  cfg_frame_blocks,
  output logic [7:0]  cfg_set_frames,
  output logic [2:0]  cfg_inv_shift,
  output logic [2:0]  cfg_nec_step,
  input  logic [31:0] st_acc_writes,
  input  logic [15:0] st_frames_done,
  input  logic [15:0] st_frames_dropped,
  input  logic [15:0] st_frames_aborted,
  input  logic [15:0] st_passes_dropped,
  input  logic [15:0] st_sets_done,
  input  logic [15:0] st_slips,
  input  logic [3:0]  st_flags,
  input  logic        st_sat_seen
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_FRAME_BLOCKS = 8'h01;
  localparam logic [7:0] ADDR_SET_FRAMES   = 8'h02;
  localparam logic [7:0] ADDR_INV_SHIFT    = 8'h03;
  localparam logic [7:0] ADDR_NEC_STEP     = 8'h04;
  localparam logic [7:0] ADDR_SNAPSHOT     = 8'h08;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_FLAGS        = 8'h20;

  localparam logic [2:0] RESET_CONTROL      = 3'h7;
  localparam logic [7:0] RESET_FRAME_BLOCKS = 8'd32;
  localparam logic [7:0] RESET_SET_FRAMES   = 8'd1;
  localparam logic [2:0] RESET_INV_SHIFT    = 3'd4;
  localparam logic [2:0] RESET_NEC_STEP     = 3'd3;

  localparam int STATUS_BITS = 133;

  // Status bytes 0x10 to 0x1F, little-endian, then the flags
  logic [STATUS_BITS-1:0] status_core;
  logic                   acc_sat_window;

  assign status_core = {acc_sat_window, st_flags, st_slips, st_sets_done, st_passes_dropped,
                        st_frames_aborted, st_frames_dropped, st_frames_done,
                        st_acc_writes};

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  logic                   in_valid;
  logic [7:0]             in_data;
  logic                   ring_rst_last;
  logic                   ring_release;
  logic [1:0]             byte_count;
  logic                   packet_exec;
  logic                   packet_write;
  logic [7:0]             packet_addr;
  logic [2:0]             reg_control;
  logic [7:0]             reg_frame_blocks;
  logic [7:0]             reg_set_frames;
  logic [2:0]             reg_inv_shift;
  logic [2:0]             reg_nec_step;
  logic                   cfg_toggle;
  logic                   snap_req;
  logic                   ack_ring;
  logic                   snap_busy;
  logic [STATUS_BITS-1:0] status_ring;
  logic                   ring_work;
  logic                   ring_gclk;
  logic                   exec_here;
  logic                   reg_write;
  logic                   cfg_write;
  logic                   snap_start;
  logic [7:0]             read_value;
  logic [7:0]             forward_data;

  logic                   toggle_core;
  logic                   toggle_seen;
  logic                   toggle_change;
  logic                   rst_last;
  logic                   ring_held;
  logic                   ring_held_last;
  logic                   held_end;
  logic                   copy_request;
  logic                   count_restart;
  logic                   req_core;
  logic                   snap_ack;
  logic [STATUS_BITS-1:0] snapshot;
  logic [2:0]             stable_count;
  logic                   core_work;
  logic                   core_gclk;

  // Port registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_data  <= 8'h00;
    end
    else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // Ring clock gate
  assign ring_work = ring_rst | ring_rst_last | in_valid | ring_out_valid | snap_req | ack_ring;

  clock_gate u_ring_gate (
    .clk     (ring_clk),
    .en      (ring_work),
    .scan_en (scan_en),
    .gclk    (ring_gclk)
  );

  // Packet decode
  assign exec_here  = ~in_data[6] & (in_data[5:0] == 6'd0);
  assign reg_write  = in_valid & (byte_count == 2'd2) & packet_exec & packet_write;
  assign cfg_write  = reg_write & (packet_addr <= ADDR_NEC_STEP);
  assign snap_busy  = snap_req | ack_ring;
  assign snap_start = reg_write & (packet_addr == ADDR_SNAPSHOT) & ~snap_busy;

  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      byte_count   <= 2'd0;
      packet_exec  <= 1'b0;
      packet_write <= 1'b0;
      packet_addr  <= 8'h00;
    end
    else if (!in_valid) begin
      byte_count <= 2'd0;
    end
    else begin
      case (byte_count)
        2'd0: begin
          byte_count   <= 2'd1;
          packet_exec  <= exec_here;
          packet_write <= in_data[7];
        end
        2'd1: begin
          byte_count  <= 2'd2;
          packet_addr <= in_data;
        end
        default: begin
          byte_count <= 2'd0;
        end
      endcase
    end
  end

  // Read mux
  always_comb begin
    read_value = 8'h00;
    case (packet_addr)
      ADDR_CONTROL:      read_value = {5'd0, reg_control};
      ADDR_FRAME_BLOCKS: read_value = reg_frame_blocks;
      ADDR_SET_FRAMES:   read_value = reg_set_frames;
      ADDR_INV_SHIFT:    read_value = {5'd0, reg_inv_shift};
      ADDR_NEC_STEP:     read_value = {5'd0, reg_nec_step};
      ADDR_SNAPSHOT:     read_value = {7'd0, snap_busy};
      ADDR_FLAGS:        read_value = {3'd0, status_ring[132:128]};
      default: begin
        if (packet_addr[7:4] == ADDR_STATUS[7:4]) begin
          read_value = status_ring[packet_addr[3:0]*8 +: 8];
        end
      end
    endcase
  end

  // Forwarded byte
  always_comb begin
    forward_data = in_data;
    if (byte_count == 2'd0) begin
      if (exec_here) begin
        forward_data = in_data | 8'h40;
      end
      else if (!in_data[6]) begin
        forward_data = in_data - 8'd1;
      end
    end
    else if ((byte_count == 2'd2) && packet_exec && !packet_write) begin
      forward_data = read_value;
    end
  end

  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end
    else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= forward_data;
    end
  end

  // Configuration registers. They keep their values through a ring reset and
  // take the defaults in its first cycle out, with the toggle flip, so that
  // they never change in a ring cycle that does not flip the toggle. They have
  // no power-on value until the ring first leaves reset.
  assign ring_release = ring_rst_last & ~ring_rst;

  always_ff @(posedge ring_gclk) begin
    if (ring_release) begin
      reg_control      <= RESET_CONTROL;
      reg_frame_blocks <= RESET_FRAME_BLOCKS;
      reg_set_frames   <= RESET_SET_FRAMES;
      reg_inv_shift    <= RESET_INV_SHIFT;
      reg_nec_step     <= RESET_NEC_STEP;
    end
    else if (reg_write && !ring_rst) begin
      case (packet_addr)
        ADDR_CONTROL:      reg_control      <= in_data[2:0];
        ADDR_FRAME_BLOCKS: reg_frame_blocks <= in_data;
        ADDR_SET_FRAMES:   reg_set_frames   <= in_data;
        ADDR_INV_SHIFT:    reg_inv_shift    <= in_data[2:0];
        ADDR_NEC_STEP:     reg_nec_step     <= in_data[2:0];
        default: ;
      endcase
    end
  end

  // Update toggle, also flipped once as the ring leaves reset so that the
  // core takes the defaults. The reset clears it from its second cycle on,
  // for a known power-on value, once ring_rst_last has told the core to
  // ignore that change.
  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      ring_rst_last <= 1'b1;
      if (ring_rst_last) begin
        cfg_toggle <= 1'b0;
      end
    end
    else begin
      ring_rst_last <= 1'b0;
      if (ring_rst_last || cfg_write) begin
        cfg_toggle <= ~cfg_toggle;
      end
    end
  end

  // Snapshot request and ring-side copy
  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
    end
    else if (snap_start) begin
      snap_req <= 1'b1;
    end
    else if (ack_ring) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_gclk) begin
    if (ring_rst) begin
      status_ring <= '0;
    end
    else if (snap_req && ack_ring) begin
      status_ring <= snapshot;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  sync_bit u_sync_toggle (
    .clk (clk),
    .d   (cfg_toggle),
    .q   (toggle_core)
  );

  sync_bit u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst_last),
    .q   (ring_held)
  );

  sync_bit u_sync_req (
    .clk (clk),
    .d   (snap_req),
    .q   (req_core)
  );

  sync_bit u_sync_ack (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (ack_ring)
  );

  // Core clock gate
  assign toggle_change = toggle_core ^ toggle_seen;
  assign core_work     = rst | toggle_change | held_end | ~cfg_valid | req_core | snap_ack;

  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_work),
    .scan_en (scan_en),
    .gclk    (core_gclk)
  );

  // Ring reset seen by the core. ring_rst_last rises a ring cycle after the
  // last write that the ring takes and a ring cycle before the toggle clear,
  // and falls with the defaults and the release flip. The core copies again
  // where it stops seeing the reset, since the flip may arrive before that.
  always_ff @(posedge clk) begin
    ring_held_last <= ring_held;
  end

  assign held_end = ring_held_last & ~ring_held;

  // Holding register. The first cycle out of reset copies the ring values
  // through rst_last, whatever the toggle does on the release edge. Nothing is
  // copied while the ring is seen in reset: its registers are undefined after
  // power-on until the release, and its toggle is cleared there without a
  // write.
  assign copy_request  = (toggle_change | rst_last | held_end) & ~ring_held;
  assign count_restart = copy_request | rst_last;

  always_ff @(posedge core_gclk) begin
    rst_last    <= rst;
    toggle_seen <= toggle_core;
  end

  always_ff @(posedge core_gclk) begin
    if (rst) begin
      cfg_enable       <= RESET_CONTROL[0];
      cfg_nec_enable   <= RESET_CONTROL[1];
      cfg_nec_adapt    <= RESET_CONTROL[2];
      cfg_frame_blocks <= RESET_FRAME_BLOCKS;
      cfg_set_frames   <= RESET_SET_FRAMES;
      cfg_inv_shift    <= RESET_INV_SHIFT;
      cfg_nec_step     <= RESET_NEC_STEP;
    end
    else if (copy_request) begin
      cfg_enable       <= reg_control[0];
      cfg_nec_enable   <= reg_control[1];
      cfg_nec_adapt    <= reg_control[2];
      cfg_frame_blocks <= reg_frame_blocks;
      cfg_set_frames   <= reg_set_frames;
      cfg_inv_shift    <= reg_inv_shift;
      cfg_nec_step     <= reg_nec_step;
    end
  end

  // Valid after six quiet cycles
  always_ff @(posedge core_gclk) begin
    if (rst) begin
      stable_count <= 3'd0;
      cfg_valid    <= 1'b0;
    end
    else if (!cfg_valid) begin
      if (count_restart) begin
        stable_count <= 3'd0;
      end
      else if (stable_count == 3'd5) begin
        cfg_valid <= 1'b1;
      end
      else begin
        stable_count <= stable_count + 3'd1;
      end
    end
  end

  // Snapshot acknowledge
  always_ff @(posedge core_gclk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end
    else begin
      snap_ack <= req_core;
    end
  end

  // Saturation since the last snapshot load. This register runs on the free
  // core clock, because the core gate stays closed between snapshots while
  // saturating writes go on.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_sat_window <= 1'b0;
    end
    else begin
      acc_sat_window <= st_sat_seen | (acc_sat_window & ~(req_core & ~snap_ack));
    end
  end

  // No reset here, so the ring can copy a stable word while the core is held
  always_ff @(posedge core_gclk) begin
    if (!rst && req_core && !snap_ack) begin
      snapshot <= status_core;
    end
  end

endmodule
