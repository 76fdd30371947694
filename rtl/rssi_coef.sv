module rssi_coef (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_active,
  input  logic            sweep_busy,
  input  logic [3:0]      stat_ready,
  input  logic [3:0][1:0] stat_sync,
  input  logic            coef_write,
  input  logic [8:0]      coef_write_addr,
  input  logic [31:0]     coef_write_data,
  output logic            step,
  output logic            step_last,
  output logic [1:0]      step_sync,
  output logic [3:0]      coef_step,
  output logic [3:0][31:0] coef_data,
  input  logic            scan_en
);

  // cycles from one step to the earliest next one
  localparam int STEP_GAP = 10;

  logic [3:0]       active_q;
  logic [3:0]       ready_q;
  logic [3:0][1:0]  sync_q;
  logic             write_q;
  logic [8:0]       write_addr_q;
  logic [31:0]      write_data_q;

  logic [3:0]       gap;
  logic             go;
  logic [5:0]       pair;
  logic [5:0]       read_pair;
  logic [2:0]       tap;
  logic             reading;
  logic [1:0]       first_sync;
  logic [7:0]       sync_wait;

  logic             mem_req;
  logic             mem_write;
  logic [8:0]       mem_addr;
  logic [31:0]      mem_wdata;
  logic [31:0]      mem_rdata;
  logic [31:0]      read_word;
  logic             step_pins;

  logic [3:0]       near_step;
  logic [3:0][31:0] near_data;
  logic             read_done;
  logic             near_load;
  logic             far_load;

  logic             write_clk;
  logic             wdata_clk;
  logic             word_clk;

  // lane status and register inputs, registered where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 4'd0;
      ready_q  <= 4'd0;
      sync_q   <= '0;
      write_q  <= 1'b0;
    end else begin
      active_q <= lane_active;
      ready_q  <= stat_ready;
      sync_q   <= stat_sync;
      write_q  <= coef_write;
    end
  end

  // the write address and data are read only in the cycle after coef_write
  rssi_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (coef_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= coef_write_addr;
    write_data_q <= coef_write_data;
  end

  // step control
  assign go = (|active_q) & ~sweep_busy & (&(ready_q | ~active_q)) & (gap == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 4'd0;
    end else if (go) begin
      gap <= 4'(STEP_GAP - 1);
    end else if (gap != 4'd0) begin
      gap <= gap - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 6'd0;
    end else if (go) begin
      pair <= pair + 6'd1;
    end
  end

  // sample zero is taken from the lowest enabled lane
  always_comb begin
    first_sync = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (active_q[lane]) begin
        first_sync = sync_q[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step      <= go;
      step_last <= go & (pair == 6'd63);
    end
  end

  // a lane shows the sync flags of a step one edge after it takes coef_step; they are taken one cycle later than that needs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_wait <= 8'd0;
      step_sync <= 2'd0;
    end else begin
      sync_wait <= {sync_wait[6:0], go};
      if (sync_wait[7]) begin
        step_sync <= first_sync;
      end
    end
  end

  // coefficient reads, tap t at word t * 64 + q; writes only happen while no lane runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      tap       <= 3'd0;
      read_pair <= 6'd0;
    end else if (go) begin
      reading   <= 1'b1;
      tap       <= 3'd1;
      read_pair <= pair;
    end else if (reading) begin
      reading   <= (tap != 3'd7);
      tap       <= tap + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req   <= 1'b0;
      mem_write <= 1'b0;
      mem_addr  <= 9'd0;
    end else if (go) begin
      mem_req   <= 1'b1;
      mem_write <= 1'b0;
      mem_addr  <= {3'd0, pair};
    end else if (reading) begin
      mem_req   <= 1'b1;
      mem_write <= 1'b0;
      mem_addr  <= {tap, read_pair};
    end else if (write_q) begin
      mem_req   <= 1'b1;
      mem_write <= 1'b1;
      mem_addr  <= write_addr_q;
    end else begin
      mem_req   <= 1'b0;
      mem_write <= 1'b0;
    end
  end

  rssi_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_q),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= write_data_q;
  end

  rssi_sram_sp512x32 u_memory (
    .clk   (clk),
    .req   (mem_req),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // read data flops at the memory pins, loaded in the cycle after a read, the only cycle their input changes
  // the broadcast stages follow one cycle apart; no reset, so that a read just before a reset still reaches coef_data
  always_ff @(posedge clk) begin
    read_done <= mem_req & ~mem_write;
    near_load <= read_done;
    far_load  <= near_load;
  end

  rssi_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= mem_rdata;
  end

  // coef_step runs one stage ahead of its tap 0 word through the same stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pins <= 1'b0;
      near_step <= 4'd0;
      coef_step <= 4'd0;
    end else begin
      step_pins <= step;
      near_step <= {4{step_pins}};
      coef_step <= near_step;
    end
  end

  // broadcast, two stages for every lane, each stage gated beside its registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic near_clk;
    logic far_clk;

    rssi_clock_gate u_near_gate (
      .clk       (clk),
      .enable    (near_load),
      .scan_en   (scan_en),
      .gated_clk (near_clk)
    );

    rssi_clock_gate u_far_gate (
      .clk       (clk),
      .enable    (far_load),
      .scan_en   (scan_en),
      .gated_clk (far_clk)
    );

    always_ff @(posedge near_clk) begin
      near_data[lane] <= read_word;
    end

    always_ff @(posedge far_clk) begin
      coef_data[lane] <= near_data[lane];
    end
  end

endmodule
