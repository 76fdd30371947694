module rssi_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_busy,
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [63:0] ctx_data,
  input  logic        store_busy,
  output logic        write_claim,
  input  logic [63:0] cell_hold,
  input  logic [63:0] clear_busy,
  input  logic        read,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data,
  output logic [63:0] cell_known,
  output logic        written,
  output logic [5:0]  written_index,
  input  logic        scan_en
);

  logic        take;
  logic        held;
  logic [63:0] held_data;
  logic [5:0]  held_index;
  logic [63:0] clear_busy_q;
  logic        apply;

  logic        write_req;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic        mem_req;
  logic [5:0]  mem_addr;
  logic [63:0] mem_rdata;
  logic        read_done;

  logic        held_clk;
  logic        busy_clk;
  logic        apply_clk;
  logic        read_clk;

  // link register, one beat
  assign take       = ctx_valid & ctx_ready;
  assign held_index = held_data[5:0];

  rssi_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= ctx_data;
  end

  // read only while a beat is held, so it follows clear_busy from the take on
  // gates of flops with a reset also open in reset, so that a reset held low from the start reaches them in simulation too
  rssi_clock_gate u_busy_gate (
    .clk       (clk),
    .enable    (take | held | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q <= 64'd0;
    end else begin
      clear_busy_q <= clear_busy;
    end
  end

  // a beat is applied while the gate does not read the store, and when its cell owes no done and has no clear to finish
  assign apply       = held & ~store_busy & ~sweep_busy & ~cell_hold[held_index] & ~clear_busy_q[held_index];
  assign write_claim = apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (take) begin
      held <= 1'b1;
    end else if (apply) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ready <= 1'b0;
    end else begin
      ctx_ready <= ~sweep_busy & ~take & ~(held & ~apply);
    end
  end

  // context-valid flags and the notice to the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written       <= 1'b0;
      write_req     <= 1'b0;
    end else begin
      written       <= apply;
      write_req     <= apply;
    end
  end

  rssi_clock_gate u_apply_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_known    <= 64'd0;
      written_index <= 6'd0;
      write_addr    <= 6'd0;
    end else begin
      cell_known[held_index] <= 1'b1;
      written_index          <= held_index;
      write_addr             <= held_index;
    end
  end

  always_ff @(posedge apply_clk) begin
    write_data <= held_data;
  end

  // the gate starts no read while a write is claimed
  assign mem_req  = write_req | read;
  assign mem_addr = write_req ? write_addr : read_index;

  rssi_sram_sp64x64 u_memory (
    .clk   (clk),
    .req   (mem_req),
    .write (write_req),
    .addr  (mem_addr),
    .wdata (write_data),
    .rdata (mem_rdata)
  );

  // read data flops at the memory pins, loaded in the cycle after a read, the only cycle their input changes
  // no reset, so that a read just before a reset still reaches read_data
  always_ff @(posedge clk) begin
    read_done <= mem_req & ~write_req;
  end

  rssi_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mem_rdata;
  end

endmodule
