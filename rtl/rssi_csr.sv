module rssi_csr (
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sweep_busy,
  input  logic        history_refilled,
  input  logic        timebase_valid,
  input  logic        frame_decided,
  input  logic [3:0]  slot_skip,
  input  logic [3:0]  read_skip,
  input  logic [3:0]  stat_overrun,
  output logic [3:0]  lane_active,
  output logic        coef_write,
  output logic [8:0]  coef_write_addr,
  output logic [31:0] coef_write_data
);

  localparam logic [9:0] WORD_CTRL      = 10'h000;
  localparam logic [9:0] WORD_STATUS    = 10'h001;
  localparam logic [9:0] WORD_COEF_ADDR = 10'h002;
  localparam logic [9:0] WORD_COEF_DATA = 10'h003;
  localparam logic [9:0] WORD_FRAMES    = 10'h010;

  logic        core_alive;
  logic        rst_core_csr_n;
  logic        ack_reset_n;
  logic        ack_seen;
  logic        request;
  logic        accept;
  logic        hold_write;
  logic [9:0]  hold_word;
  logic [31:0] hold_wdata;

  logic        request_seen;
  logic        csr_alive;
  logic        core_ack;
  logic        execute;
  logic        write_now;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic        run;
  logic [3:0]  lane_enable;
  logic [8:0]  coef_addr;
  logic [3:0]  overrun_seen;
  logic [3:0]  slot_skip_seen;
  logic [3:0]  read_skip_seen;
  logic        frame_seen;

  logic [3:0]        slot_skip_clear;
  logic [3:0]        read_skip_clear;
  logic [3:0]        overrun_clear;
  logic [3:0][31:0]  slot_skip_count;
  logic [3:0][31:0]  read_skip_count;
  logic [3:0][31:0]  overrun_count;
  logic [31:0]       frame_count;
  logic              running;
  logic              write_clk;
  logic              read_clk;

  // register port side
  rssi_sync u_core_alive (
    .clk   (clk_csr),
    .rst_n (rst_csr_n),
    .d     (rst_core_n),
    .q     (core_alive)
  );

  // the core reset clears the acknowledge synchronizer at once and is released in this domain,
  // so that an acknowledge or read word that the reset undoes never reaches the port
  rssi_reset_sync u_core_reset (
    .clk       (clk_csr),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_csr_n)
  );

  assign ack_reset_n = rst_csr_n & rst_core_csr_n;

  rssi_sync u_ack_sync (
    .clk   (clk_csr),
    .rst_n (ack_reset_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // a new request waits until the core has dropped the last acknowledge, and until both
  // synchronizers of this side hold valid values again after a register-port reset
  assign accept = csr_req & ~request & ~csr_ack & ~ack_seen & core_alive;

  // the request flag survives a register-port reset: it has no reset and follows csr_req at
  // every edge, so that a request held through the reset stays the one that the core has
  // executed, and a request lowered during the reset ends there; no request is accepted while
  // rst_csr_n is low, since core_alive and ack_seen are then held at 0
  always_ff @(posedge clk_csr) begin
    if (accept) begin
      request <= 1'b1;
    end else if (!csr_req) begin
      request <= 1'b0;
    end
  end

  // the acknowledge rises only while the request is still high, so that a request that the
  // host lowered after a register-port reset is not acknowledged a second time
  always_ff @(posedge clk_csr or negedge rst_csr_n) begin
    if (!rst_csr_n) begin
      csr_ack <= 1'b0;
    end else if (request && ack_seen && csr_req) begin
      csr_ack <= 1'b1;
    end else if (!ack_seen) begin
      csr_ack <= 1'b0;
    end
  end

  // core read data is stable while its acknowledge is high
  always_ff @(posedge clk_csr or negedge rst_csr_n) begin
    if (!rst_csr_n) begin
      csr_rdata <= 32'd0;
    end else if (request && ack_seen && !csr_ack) begin
      csr_rdata <= read_data;
    end
  end

  // held request, frozen from acceptance until the core has seen the request fall
  always_ff @(posedge clk_csr) begin
    if (accept) begin
      hold_write <= csr_write;
      hold_word  <= csr_addr[11:2];
      hold_wdata <= csr_wdata;
    end
  end

  // core side
  rssi_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  rssi_sync u_csr_alive (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_csr_n),
    .q     (csr_alive)
  );

  // no request is executed while the register port is in reset; the acknowledge of an
  // executed request stays high through that reset and falls only when the request does
  assign execute   = request_seen & csr_alive & ~core_ack & ~sweep_busy;
  assign write_now = execute & hold_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else if (execute) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run         <= 1'b0;
      lane_enable <= 4'd0;
    end else if (write_now && hold_word == WORD_CTRL) begin
      run         <= hold_wdata[0];
      lane_enable <= hold_wdata[7:4];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_active <= 4'd0;
    end else begin
      lane_active <= lane_enable & {4{run}};
    end
  end

  // coefficient writes, ignored while running
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      coef_addr <= 9'd0;
    end else if (write_now && hold_word == WORD_COEF_ADDR) begin
      coef_addr <= hold_wdata[8:0];
    end else if (write_now && hold_word == WORD_COEF_DATA && !run) begin
      coef_addr <= coef_addr + 9'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= write_now & (hold_word == WORD_COEF_DATA) & ~run;
    end
  end

  rssi_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    coef_write_addr <= coef_addr;
    coef_write_data <= hold_wdata;
  end

  // event inputs, registered where they arrive
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_seen   <= 4'd0;
      slot_skip_seen <= 4'd0;
      read_skip_seen <= 4'd0;
      frame_seen     <= 1'b0;
    end else begin
      overrun_seen   <= stat_overrun;
      slot_skip_seen <= slot_skip;
      read_skip_seen <= read_skip;
      frame_seen     <= frame_decided;
    end
  end

  // counters
  for (genvar lane = 0; lane < 4; lane++) begin : g_counter
    assign slot_skip_clear[lane] = write_now & (hold_word == 10'h004 + 10'(lane));
    assign read_skip_clear[lane] = write_now & (hold_word == 10'h008 + 10'(lane));
    assign overrun_clear[lane]   = write_now & (hold_word == 10'h00C + 10'(lane));

    rssi_csr_counter u_slot_skip (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .clear     (slot_skip_clear[lane]),
      .increment (slot_skip_seen[lane]),
      .scan_en   (scan_en),
      .count     (slot_skip_count[lane])
    );

    rssi_csr_counter u_read_skip (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .clear     (read_skip_clear[lane]),
      .increment (read_skip_seen[lane]),
      .scan_en   (scan_en),
      .count     (read_skip_count[lane])
    );

    rssi_csr_counter u_overrun (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .clear     (overrun_clear[lane]),
      .increment (overrun_seen[lane]),
      .scan_en   (scan_en),
      .count     (overrun_count[lane])
    );
  end

  rssi_csr_counter #(
    .SATURATE (1'b0)
  ) u_frames (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .clear     (1'b0),
    .increment (frame_seen),
    .scan_en   (scan_en),
    .count     (frame_count)
  );

  // read data
  assign running = run & (|lane_enable) & ~sweep_busy;

  always_comb begin
    read_value = 32'd0;
    case (hold_word)
      WORD_CTRL:      read_value = {24'd0, lane_enable, 3'd0, run};
      WORD_STATUS:    read_value = {28'd0, timebase_valid, history_refilled, running, 1'b0};
      WORD_COEF_ADDR: read_value = {23'd0, coef_addr};
      10'h004:        read_value = slot_skip_count[0];
      10'h005:        read_value = slot_skip_count[1];
      10'h006:        read_value = slot_skip_count[2];
      10'h007:        read_value = slot_skip_count[3];
      10'h008:        read_value = read_skip_count[0];
      10'h009:        read_value = read_skip_count[1];
      10'h00A:        read_value = read_skip_count[2];
      10'h00B:        read_value = read_skip_count[3];
      10'h00C:        read_value = overrun_count[0];
      10'h00D:        read_value = overrun_count[1];
      10'h00E:        read_value = overrun_count[2];
      10'h00F:        read_value = overrun_count[3];
      WORD_FRAMES:    read_value = frame_count;
      default:        read_value = 32'd0;
    endcase
  end

  // a write returns zero on csr_rdata
  rssi_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (execute | ~rst_core_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= hold_write ? 32'd0 : read_value;
    end
  end

endmodule
