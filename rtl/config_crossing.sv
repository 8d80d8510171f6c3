// ============================================================
// config_crossing.sv  Frame start and status between HCLK and core
// ============================================================

module config_crossing (
  input  logic         HCLK,
  input  logic         HRESETn,
  input  logic         start_hclk,
  input  logic [181:0] config_hclk,
  output logic         busy_hclk,
  output logic         core_ready_hclk,
  output logic         done_hclk,
  output logic         aborted_hclk,
  output logic         exchange_error_hclk,
  output logic         framing_error_hclk,
  input  logic         core_clk,
  input  logic         core_rst,
  output logic [181:0] config_core,
  output logic         frame_start_core,
  input  logic         frame_busy_core,
  input  logic         exchange_error_core,
  input  logic         framing_error_core
);

  // ------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------

  // HCLK to core
  logic request_hclk;
  logic done_ack_hclk;
  logic exchange_ack_hclk;
  logic framing_ack_hclk;

  logic request_seen;
  logic done_ack_seen;
  logic exchange_ack_seen;
  logic framing_ack_seen;

  sync_cell u_sync_request      (.clk(core_clk), .d(request_hclk),      .q(request_seen));
  sync_cell u_sync_done_ack     (.clk(core_clk), .d(done_ack_hclk),     .q(done_ack_seen));
  sync_cell u_sync_exchange_ack (.clk(core_clk), .d(exchange_ack_hclk), .q(exchange_ack_seen));
  sync_cell u_sync_framing_ack  (.clk(core_clk), .d(framing_ack_hclk),  .q(framing_ack_seen));

  // Core to HCLK
  logic ready_core;
  logic taken_core;
  logic frame_core;
  logic done_core;
  logic exchange_core;
  logic framing_core;

  logic ready_seen;
  logic taken_seen;
  logic frame_seen;
  logic done_seen;
  logic exchange_seen;
  logic framing_seen;

  sync_cell u_sync_ready    (.clk(HCLK), .d(ready_core),    .q(ready_seen));
  sync_cell u_sync_taken    (.clk(HCLK), .d(taken_core),    .q(taken_seen));
  sync_cell u_sync_frame    (.clk(HCLK), .d(frame_core),    .q(frame_seen));
  sync_cell u_sync_done     (.clk(HCLK), .d(done_core),     .q(done_seen));
  sync_cell u_sync_exchange (.clk(HCLK), .d(exchange_core), .q(exchange_seen));
  sync_cell u_sync_framing  (.clk(HCLK), .d(framing_core),  .q(framing_seen));

  // ------------------------------------------------------------
  // HCLK side: owned frame
  // ------------------------------------------------------------

  typedef enum logic [1:0] {
    OWNED_IDLE    = 2'd0,
    OWNED_REQUEST = 2'd1,
    OWNED_RUNNING = 2'd2
  } owned_state_t;

  owned_state_t owned_state;
  logic         owned_since_reset;
  logic         start_taken;
  logic         owned_active;
  logic         owned_counts;

  // Event edges
  logic done_edge;
  logic exchange_edge;
  logic framing_edge;

  assign done_edge     = done_seen & ~done_ack_hclk;
  assign exchange_edge = exchange_seen & ~exchange_ack_hclk;
  assign framing_edge  = framing_seen & ~framing_ack_hclk;

  // Events in the cycle that sees the take already belong to the new frame,
  // because the core raises none of them until after frame_start_core.
  assign start_taken  = (owned_state == OWNED_REQUEST) & request_hclk & taken_seen;
  assign owned_active = (owned_state != OWNED_IDLE);
  assign owned_counts = (owned_state == OWNED_RUNNING) | start_taken;

  assign done_hclk           = owned_counts & done_edge;
  assign aborted_hclk        = owned_active & ~ready_seen & ~done_hclk;
  assign exchange_error_hclk = owned_counts & exchange_edge;
  assign framing_error_hclk  = owned_counts & framing_edge;

  // A frame left running by an HRESETn keeps BUSY up until the core ends it.
  assign busy_hclk       = owned_active | (~owned_since_reset & frame_seen);
  assign core_ready_hclk = ready_seen;

  // The request is raised only while the previous take has cleared.
  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      owned_state       <= OWNED_IDLE;
      request_hclk      <= 1'b0;
      owned_since_reset <= 1'b0;
    end else begin
      case (owned_state)
        OWNED_IDLE: begin
          if (start_hclk) begin
            owned_state       <= OWNED_REQUEST;
            request_hclk      <= ~taken_seen;
            owned_since_reset <= 1'b1;
          end
        end
        OWNED_REQUEST: begin
          if (aborted_hclk || done_hclk) begin
            owned_state  <= OWNED_IDLE;
            request_hclk <= 1'b0;
          end else if (start_taken) begin
            owned_state  <= OWNED_RUNNING;
            request_hclk <= 1'b0;
          end else if (!taken_seen) begin
            request_hclk <= 1'b1;
          end
        end
        default: begin
          if (aborted_hclk || done_hclk)
            owned_state <= OWNED_IDLE;
        end
      endcase
    end
  end

  // Acknowledges follow the synchronized requests
  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      done_ack_hclk     <= 1'b0;
      exchange_ack_hclk <= 1'b0;
      framing_ack_hclk  <= 1'b0;
    end else begin
      done_ack_hclk     <= done_seen;
      exchange_ack_hclk <= exchange_seen;
      framing_ack_hclk  <= framing_seen;
    end
  end

  // Holding registers have no reset, so an HRESETn that cuts the request short
  // still leaves the core a whole copy. They load only in the idle state,
  // after the core has taken the previous copy.
  logic [181:0] holding;

  always_ff @(posedge HCLK) begin
    if (HRESETn && start_hclk && owned_state == OWNED_IDLE)
      holding <= config_hclk;
  end

  // ------------------------------------------------------------
  // Core side: frame tracking
  // ------------------------------------------------------------

  // DONE follows the last error pulse by at least DRAIN_CYCLES + 1 quiet
  // cycles, so an error up to four cycles after frame_busy_core falls is
  // still raised ahead of DONE and reported with its frame.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       take;
  logic       errors_quiet;
  logic       errors_settled;
  logic       draining;
  logic [1:0] drain_count;

  logic exchange_pending;
  logic framing_pending;
  logic exchange_launch;
  logic framing_launch;

  assign errors_settled = ~exchange_pending & ~exchange_error_core &
                          ~framing_pending & ~framing_error_core;

  assign errors_quiet = errors_settled & ~exchange_core & ~exchange_ack_seen &
                        ~framing_core & ~framing_ack_seen;

  // Every handshake of the previous frame must be closed before a take,
  // so that no late edge can be counted against the new frame.
  assign take = request_seen & ~taken_core & ~frame_core & ~done_ack_seen & errors_quiet;

  // HCLK reads these levels only through the sync_cell synchronizers above,
  // so they take the core reset synchronously: a reset edge inside their
  // setup window can make only a synchronizer's first stage metastable.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_core <= 1'b0;
      taken_core <= 1'b0;
      frame_core <= 1'b0;
      done_core  <= 1'b0;
    end else begin
      ready_core <= 1'b1;
      taken_core <= take | (taken_core & request_seen);

      if (take)
        frame_core <= 1'b1;
      else if (done_core && done_ack_seen)
        frame_core <= 1'b0;

      if (draining && errors_settled && drain_count == 2'd0)
        done_core <= 1'b1;
      else if (!draining && done_core && done_ack_seen)
        done_core <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_start_core <= 1'b0;
      draining         <= 1'b0;
      drain_count      <= '0;
    end else begin
      frame_start_core <= take;

      if (frame_core && !frame_start_core && !draining && !done_core && !frame_busy_core) begin
        draining    <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end else if (draining) begin
        if (!errors_settled)
          drain_count <= DRAIN_CYCLES;
        else if (drain_count != 2'd0)
          drain_count <= drain_count - 2'd1;
        else
          draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      config_core <= '0;
    else if (take)
      config_core <= holding;
  end

  // ------------------------------------------------------------
  // Core side: error events
  // ------------------------------------------------------------

  // A pulse waits in its pending flag while the previous handshake closes
  assign exchange_launch = (exchange_pending | exchange_error_core) & ~exchange_core & ~exchange_ack_seen;
  assign framing_launch  = (framing_pending | framing_error_core) & ~framing_core & ~framing_ack_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      exchange_pending <= 1'b0;
      framing_pending  <= 1'b0;
    end else begin
      exchange_pending <= (exchange_pending | exchange_error_core) & ~exchange_launch;
      framing_pending  <= (framing_pending | framing_error_core) & ~framing_launch;
    end
  end

  // HCLK reads these two levels through synchronizers, as the ones above
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      exchange_core <= 1'b0;
      framing_core  <= 1'b0;
    end else begin
      exchange_core <= exchange_launch | (exchange_core & ~exchange_ack_seen);
      framing_core  <= framing_launch | (framing_core & ~framing_ack_seen);
    end
  end

endmodule
