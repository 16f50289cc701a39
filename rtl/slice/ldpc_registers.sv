// Register block

module ldpc_registers (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        grid_start,
  output logic [3:0]  lane_en,
  output logic        freeze_en,
  output logic        cg_force,
  output logic [3:0]  freeze_level,
  output logic [3:0]  mark_level,
  output logic [8:0]  frame_len,
  output logic [11:0] timeout,
  input  logic [3:0]  lane_sync,
  input  logic [3:0]  skew,
  input  logic [31:0] lost,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [29:0] bist_fail,
  output logic        bist_start
);

  localparam logic [15:0] ADDRESS_ID        = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDRESS_LEVELS    = 16'h0008;
  localparam logic [15:0] ADDRESS_FRAME     = 16'h000C;
  localparam logic [15:0] ADDRESS_TIMEOUT   = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST      = 16'h0014;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS    = 16'h001C;
  localparam logic [15:0] ADDRESS_LOST      = 16'h0020;

  localparam logic [31:0] IDENTIFIER = 32'h4C44_5043;

  // Configuration word: timeout, frame_len, mark_level, freeze_level, cg_force, freeze_en, lane_en
  localparam int          CONFIG_BITS  = 35;
  localparam logic [34:0] CONFIG_RESET = {12'd512, 9'd295, 4'd4, 4'd8, 1'b0, 1'b1, 4'hF};

  // Status word: BIST start echo, bist_fail, bist_refused, bist_done, bist_busy, lost, skew, lane_sync
  localparam int STATUS_BITS = 74;

  logic                   served;
  logic                   accept;
  logic                   write_access;
  logic                   config_write;
  logic [31:0]            read_value;
  logic [CONFIG_BITS-1:0] programmed;
  logic [CONFIG_BITS-1:0] programmed_next;
  logic                   dirty;
  logic                   load_toggle;
  logic                   load_idle;
  logic                   launch;
  logic [CONFIG_BITS-1:0] hold;
  logic                   bist_toggle;
  logic                   both_reset_reg;
  logic                   load_done_reg;
  logic                   reload_needed_reg;
  logic                   core_ready_reg;
  logic                   status_toggle_reg;
  logic                   status_seen;
  logic [2:0]             copy_wait;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   bist_in_flight;
  logic                   load_pending;

  logic                   load_done;
  logic                   reload_needed;
  logic                   core_ready;
  logic                   status_toggle;
  logic [STATUS_BITS-1:0] status_hold;
  logic                   bist_seen_core;
  logic                   load_toggle_core;
  logic                   register_ready_core;
  logic                   bist_toggle_core;
  logic                   status_seen_core;
  logic                   both_reset_core;
  logic [2:0]             register_ready_delay;
  logic                   clear_window;
  logic                   load_toggle_last;
  logic                   load_cleared;
  logic                   load;
  logic [5:0]             capture_wait;
  logic                   capture;

  // Register domain

  // Take a request on its first cycle out of reset only. The BIST toggle
  // ignores rst_reg_n on its own, so a request held across the end of the
  // reset must not reach it before the reset has ended.
  assign accept       = rst_reg_n & reg_req & ~served;
  assign write_access = accept & reg_write;
  assign config_write = write_access & (reg_addr == ADDRESS_CONTROL || reg_addr == ADDRESS_LEVELS ||
                                        reg_addr == ADDRESS_FRAME || reg_addr == ADDRESS_TIMEOUT);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      served  <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      served  <= reg_req;
      reg_ack <= accept;
    end
  end

  // apply a write to the programmed copy, with the clamps
  always_comb begin
    programmed_next = programmed;
    if (write_access && reg_addr == ADDRESS_CONTROL) begin
      programmed_next[5:0] = reg_wdata[5:0];
    end
    if (write_access && reg_addr == ADDRESS_LEVELS) begin
      programmed_next[9:6]   = reg_wdata[3:0];
      programmed_next[13:10] = reg_wdata[11:8];
    end
    if (write_access && reg_addr == ADDRESS_FRAME) begin
      programmed_next[22:14] = (reg_wdata[8:0] < 9'd4) ? 9'd4 : reg_wdata[8:0];
    end
    if (write_access && reg_addr == ADDRESS_TIMEOUT) begin
      programmed_next[34:23] = (reg_wdata[11:0] < 12'd128) ? 12'd128 : reg_wdata[11:0];
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      programmed <= CONFIG_RESET;
    end else begin
      programmed <= programmed_next;
    end
  end

  // Launch a load with the write itself when no load is in flight, else
  // remember it and launch once the core has taken the previous one. The
  // request toggle and the holding register ignore rst_reg_n on its own, so a
  // load in flight still completes with the data that was written. Only a
  // reset of both domains at once clears the toggle.
  assign both_reset_reg = ~rst_reg_n & ~core_ready_reg;
  assign load_idle      = load_toggle == load_done_reg;
  assign launch         = rst_reg_n & load_idle & (config_write | dirty | reload_needed_reg);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      dirty <= 1'b0;
    end else begin
      dirty <= (dirty | config_write) & ~launch;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (both_reset_reg) begin
      load_toggle <= 1'b0;
    end else if (launch) begin
      load_toggle <= ~load_toggle;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (launch) begin
      hold <= programmed_next;
    end
  end

  // Toggle once for each BIST start. A reset of the register domain alone
  // must not flip it, or the core would see a start.
  always_ff @(posedge clk_reg) begin
    if (both_reset_reg) begin
      bist_toggle <= 1'b0;
    end else if (write_access && reg_addr == ADDRESS_BIST && reg_wdata[0]) begin
      bist_toggle <= ~bist_toggle;
    end
  end

  // synchronise the core's handshake levels
  ldpc_sync u_sync_load_done (
    .clk (clk_reg),
    .d   (load_done),
    .q   (load_done_reg)
  );

  ldpc_sync u_sync_reload_needed (
    .clk (clk_reg),
    .d   (reload_needed),
    .q   (reload_needed_reg)
  );

  ldpc_sync u_sync_core_ready (
    .clk (clk_reg),
    .d   (core_ready),
    .q   (core_ready_reg)
  );

  ldpc_sync u_sync_status_toggle (
    .clk (clk_reg),
    .d   (status_toggle),
    .q   (status_toggle_reg)
  );

  // copy the status word on each toggle from the core
  always_ff @(posedge clk_reg) begin
    status_seen <= status_toggle_reg;
  end

  // Skip the copies for 5 cycles after the toggles were cleared. A word that
  // the core took before it had seen the cleared BIST toggle arrives within 4
  // cycles, and its old start echo would read as a start in flight.
  always_ff @(posedge clk_reg) begin
    if (both_reset_reg) begin
      copy_wait <= 3'd5;
    end else if (copy_wait != 3'd0) begin
      copy_wait <= copy_wait - 3'd1;
    end
  end

  // Clear the copy only when both domains are in reset, so that reads after
  // power-up are defined and a reset of one domain keeps the last copy.
  always_ff @(posedge clk_reg) begin
    if (both_reset_reg) begin
      status_copy <= '0;
    end else if (copy_wait == 3'd0 && status_toggle_reg != status_seen) begin
      status_copy <= status_hold;
    end
  end

  // Report a BIST start as busy until a status word taken after the core saw
  // it arrives, so a read never shows the previous run's result.
  assign bist_in_flight = bist_toggle != status_copy[73];
  assign load_pending   = dirty | ~load_idle | reload_needed_reg;

  // select the read data
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_CONTROL: begin
        read_value[5:0] = programmed[5:0];
      end
      ADDRESS_LEVELS: begin
        read_value[3:0]  = programmed[9:6];
        read_value[11:8] = programmed[13:10];
      end
      ADDRESS_FRAME: begin
        read_value[8:0] = programmed[22:14];
      end
      ADDRESS_TIMEOUT: begin
        read_value[11:0] = programmed[34:23];
      end
      ADDRESS_BIST: begin
        read_value[0] = bist_in_flight | status_copy[40];
        read_value[1] = ~bist_in_flight & status_copy[41];
        read_value[2] = ~bist_in_flight & status_copy[42];
      end
      ADDRESS_BIST_FAIL: begin
        read_value[29:0] = status_copy[72:43];
      end
      ADDRESS_STATUS: begin
        read_value[3:0] = status_copy[3:0];
        read_value[7:4] = status_copy[7:4];
        read_value[8]   = core_ready_reg;
        read_value[9]   = load_pending;
      end
      ADDRESS_LOST: begin
        read_value = status_copy[39:8];
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // return read data with the acknowledge, zero otherwise
  always_ff @(posedge clk_reg) begin
    reg_rdata <= (rst_reg_n && accept && !reg_write) ? read_value : 32'd0;
  end

  // Core domain

  // synchronise the register domain's levels
  ldpc_sync u_sync_load_toggle (
    .clk (clk_core),
    .d   (load_toggle),
    .q   (load_toggle_core)
  );

  ldpc_sync u_sync_register_ready (
    .clk (clk_core),
    .d   (rst_reg_n),
    .q   (register_ready_core)
  );

  ldpc_sync u_sync_bist_toggle (
    .clk (clk_core),
    .d   (bist_toggle),
    .q   (bist_toggle_core)
  );

  ldpc_sync u_sync_status_seen (
    .clk (clk_core),
    .d   (status_seen),
    .q   (status_seen_core)
  );

  assign both_reset_core = ~rst_core_n & ~register_ready_core;

  // The register side changes its toggles only for a request while out of
  // reset, and only to clear them while in reset. A change seen while the
  // register reset, delayed by 3 cycles, is active is therefore a clear, and
  // it is taken as seen without acting on it. The delay keeps a request made
  // at the edge where the reset falls outside the window and a clear made at
  // the edge where it rises inside, either way round the two synchronisers
  // resolve.
  always_ff @(posedge clk_core) begin
    register_ready_delay <= {register_ready_delay[1:0], register_ready_core};
  end

  assign clear_window = ~register_ready_delay[2];

  always_ff @(posedge clk_core) begin
    load_toggle_last <= load_toggle_core;
  end

  assign load_cleared = clear_window & (load_toggle_core != load_toggle_last);

  // Take the holding register at a grid boundary. The first load after a core
  // reset is taken at once, because no step has started yet and the datapath
  // must not run long on reset values.
  assign load = rst_core_n & ~load_cleared & (grid_start | reload_needed) & (load_toggle_core != load_done);

  // A core reset answers a load in flight without taking it, and the reload
  // that follows the reset brings the programmed copy instead.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || load || load_cleared) begin
      load_done <= load_toggle_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      {timeout, frame_len, mark_level, freeze_level, cg_force, freeze_en, lane_en} <= CONFIG_RESET;
    end else if (load) begin
      {timeout, frame_len, mark_level, freeze_level, cg_force, freeze_en, lane_en} <= hold;
    end
  end

  // ask for a reload after each core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reload_needed <= 1'b1;
      core_ready    <= 1'b0;
    end else begin
      if (load) begin
        reload_needed <= 1'b0;
      end
      core_ready <= 1'b1;
    end
  end

  // pulse bist_start once for each toggle
  always_ff @(posedge clk_core) begin
    bist_seen_core <= bist_toggle_core;
  end

  assign bist_start = (bist_toggle_core ^ bist_seen_core) & ~clear_window;

  // Hold the captures for 63 cycles after the toggle was cleared. The clear
  // can undo a toggle that the register side has yet to copy, and that copy
  // lands within 4 clk_reg cycles, so the word must not change before then.
  always_ff @(posedge clk_core) begin
    if (both_reset_core) begin
      capture_wait <= 6'd63;
    end else if (capture_wait != 6'd0) begin
      capture_wait <= capture_wait - 6'd1;
    end
  end

  // Capture the status word whenever the register domain has taken the last
  // one. The handshake also runs during a core reset alone, so the copy shows
  // the reset values of the counters.
  assign capture = ~both_reset_core & (capture_wait == 6'd0) & (status_seen_core == status_toggle);

  always_ff @(posedge clk_core) begin
    if (both_reset_core) begin
      status_toggle <= 1'b0;
    end else if (capture) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      status_hold <= {bist_seen_core, bist_fail, bist_refused, bist_done, bist_busy, lost, skew, lane_sync};
    end
  end

endmodule
