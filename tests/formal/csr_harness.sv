// Formal harness of rssi_csr: both clocks as one-step pulses of the global clock, the reset
// synchronizers of rssi_mapper in functional mode, and a host that keeps the rules of
// "Interface of the RSSI/RSRQ interference mapper", section Register port. The jobs in
// jobs.txt select the properties and assumptions by define. rssi_csr's internal signals
// reach this module as ports through the expose pass. A flop clocked at step t takes its
// input of step t - 1, so the *_q registers below hold the values that an edge samples.
module csr_harness (
  input logic        core_edge,
  input logic        csr_edge,
  input logic        rst_core_in,
  input logic        rst_csr_in,
  input logic        csr_req,
  input logic        csr_write,
  input logic [11:0] csr_addr,
  input logic [31:0] csr_wdata,
  input logic        sweep_busy,
  input logic        history_refilled,
  input logic        timebase_valid,
  input logic        frame_decided,
  input logic [3:0]  slot_skip,
  input logic [3:0]  read_skip,
  input logic [3:0]  stat_overrun
);

  // each clock is high for one step at each rising edge
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;

  always @($global_clock) begin
    clk_core <= core_edge;
    clk_csr  <= csr_edge;
  end

  always @* begin
    assume (!(core_edge && clk_core));
    assume (!(csr_edge && clk_csr));
  end

  // 117.5 MHz over 20 MHz: 5 or 6 clk_core edges in the half-open interval from one clk_csr
  // edge to the next; MIN_CORE and MAX_CORE widen the range
  logic [2:0] core_count = 3'd0;
  logic       csr_started = 1'b0;
  logic [3:0] in_period;

  assign in_period = {1'b0, core_count} + {3'd0, clk_core};

  always @($global_clock) begin
    if (clk_csr) begin
      core_count  <= 3'd0;
      csr_started <= 1'b1;
    end else if (clk_core && core_count != 3'd7) begin
      core_count <= core_count + 3'd1;
    end
  end

`ifndef MIN_CORE
`define MIN_CORE 5
`endif
`ifndef MAX_CORE
`define MAX_CORE 6
`endif
  always @* if (clk_csr && csr_started) assume (in_period >= 4'd`MIN_CORE && in_period <= 4'd`MAX_CORE);

  // reset synchronizers as in rssi_mapper
  logic rst_core_n;
  logic rst_csr_n;

  rssi_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  // RAW_CSR_RESET drops the assumption that rst_csr_n comes through its synchronizer
`ifdef RAW_CSR_RESET
  assign rst_csr_n = rst_csr_in;
`else
  rssi_reset_sync u_reset_csr (
    .clk       (clk_csr),
    .rst_in_n  (rst_csr_in),
    .test_mode (1'b0),
    .rst_out_n (rst_csr_n)
  );
`endif

  // power-up: both resets low from the start, rst_csr_n low until a clk_csr edge has sampled
  // csr_req low, since the request flag has no reset
  logic first = 1'b1;
  logic powered = 1'b0;
  logic csr_req_q = 1'b0;
  logic csr_ack_q = 1'b0;
  logic rst_csr_n_q = 1'b0;

  always @($global_clock) begin
    first       <= 1'b0;
    csr_req_q   <= csr_req;
    csr_ack_q   <= csr_ack;
    rst_csr_n_q <= rst_csr_n;
    if (clk_csr && !csr_req_q) powered <= 1'b1;
  end

  always @* begin
    if (first) assume (!rst_core_in && !rst_csr_in);
    if (!powered) assume (!rst_csr_in);
  end

  // host rule, step 4: csr_req rises only after the host has seen csr_ack low;
  // NO_HOST_RULE drops it
`ifndef NO_HOST_RULE
  always @* if (csr_req && !csr_req_q) assume (!csr_ack_q);
`endif

  // HOST_HOLDS, steps 1 and 3: the host holds a request until it has seen csr_ack high for
  // it, unless the register port is in reset
  logic host_acked = 1'b0;

  always @($global_clock) begin
    if (csr_req && !csr_req_q) host_acked <= 1'b0;
    else if (csr_req_q && csr_ack_q) host_acked <= 1'b1;
  end

`ifdef HOST_HOLDS
  always @* if (!csr_req && csr_req_q) assume (host_acked || (csr_req_q && csr_ack_q) || !rst_csr_in || !rst_csr_n);
`endif

  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [3:0]  lane_active;
  logic        coef_write;
  logic [8:0]  coef_write_addr;
  logic [31:0] coef_write_data;
  logic        execute;
  logic        core_ack;
  logic        csr_alive;
  logic        request_seen;
  logic        accept;
  logic        request;
  logic        ack_seen;
  logic        core_alive;

  rssi_csr u_csr (
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_n),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .sweep_busy       (sweep_busy),
    .history_refilled (history_refilled),
    .timebase_valid   (timebase_valid),
    .frame_decided    (frame_decided),
    .slot_skip        (slot_skip),
    .read_skip        (read_skip),
    .stat_overrun     (stat_overrun),
    .lane_active      (lane_active),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data),
    .execute          (execute),
    .core_ack         (core_ack),
    .csr_alive        (csr_alive),
    .request_seen     (request_seen),
    .accept           (accept),
    .request          (request),
    .ack_seen         (ack_seen),
    .core_alive       (core_alive)
  );

`ifdef ACCEPT_NO_CSR_ACK
  // The mutant differs from rssi_csr only in accept, which only clk_csr flops read. If both
  // agree at every clk_csr edge, the mutant's state and ports equal rssi_csr's. shadow.svh
  // holds the mutant's accept, taken from the mutated copy of the RTL with accept renamed.
  logic accept_m;
  logic accept_differs_q = 1'b0;

`include "shadow.svh"

  always @($global_clock) accept_differs_q <= accept_m != accept;

  always @* if (clk_csr) a_accept_same: assert (!accept_differs_q);
`endif

`ifdef CORE_CLEAR_WHILE_ALIVE
  // The mutant differs from rssi_csr only in core_ack's clear condition. core_ack reaches
  // the rest of the design through execute, which only clk_core flops and the latches of
  // clock gates, open while clk_core is low, read, and through u_ack_sync, which samples it
  // at clk_csr edges and is held clear while rst_csr_n is low.
  // If execute agrees at every clk_core edge and core_ack at every clk_csr edge out of the
  // port's reset, the mutant's ports equal rssi_csr's. shadow.svh holds the mutant's execute
  // and core_ack flop, taken from the mutated copy of the RTL with both renamed.
  logic core_ack_m;
  logic execute_m;
  logic execute_differs_q = 1'b0;
  logic ack_differs_q = 1'b0;

`include "shadow.svh"

  always @($global_clock) begin
    execute_differs_q <= execute_m != execute;
    ack_differs_q     <= core_ack_m != core_ack;
  end

  always @* begin
    if (clk_core) a_execute_same: assert (!execute_differs_q);
    if (clk_csr && rst_csr_n && rst_csr_n_q) a_ack_sample_same: assert (!ack_differs_q);
  end

  // the mutant's acknowledge does differ inside: the proof is not about dead logic
`ifdef COVERS
  always @* c_core_ack_differs: cover (core_ack_m && !core_ack && powered);
`endif
`endif

`ifdef HANDSHAKE
`ifndef RISE_LIMIT
`define RISE_LIMIT 6
`endif
`ifndef FALL_LIMIT
`define FALL_LIMIT 6
`endif
`ifndef FALL_MIN
`define FALL_MIN 0
`endif
  // The handshake of section Register port, counted in windows with neither reset nor sweep:
  // csr_ack rises only at an edge that samples csr_req high; it rises within RISE_LIMIT
  // clk_csr cycles of the first edge that samples a request high, and falls within
  // FALL_LIMIT cycles of the first edge that samples it low; the core executes each request
  // exactly once, before csr_ack rises, and never between requests; with FALL_MIN, csr_ack
  // stays high for at least FALL_MIN edges from the first edge that samples csr_req low,
  // since it falls only once the core has seen the request fall (step 4).
  logic       sampled_req = 1'b0;
  logic       clean;
  logic       rise_open = 1'b0;
  logic       rise_dirty = 1'b0;
  logic [2:0] rise_count = 3'd0;
  logic [1:0] executions = 2'd0;
  logic       fall_open = 1'b0;
  logic       fall_dirty = 1'b0;
  logic [2:0] fall_count = 3'd0;
  logic       idle_clean = 1'b0;
  logic       execute_q = 1'b0;
  logic       bad_rise_edge = 1'b0;
  logic       bad_rise_time = 1'b0;
  logic       bad_fall_time = 1'b0;
  logic       bad_count = 1'b0;
  logic       bad_idle = 1'b0;
  logic       bad_fall_early = 1'b0;
  logic [3:0] quiet = 4'd0;
  logic       normal;

  // NORMAL_ONLY counts only windows that open 8 clk_csr edges or more after the last reset
  // or sweep
`ifdef NORMAL_ONLY
  assign normal = quiet >= 4'd8;
`else
  assign normal = 1'b1;
`endif

  assign clean = rst_core_in && rst_csr_in && rst_core_n && rst_csr_n && !sweep_busy;

  always @($global_clock) begin
    execute_q <= execute;

    if (csr_ack && !csr_ack_q && !(clk_csr && csr_req_q)) bad_rise_edge <= 1'b1;

    if (!clean) begin
      quiet <= 4'd0;
    end else if (clk_csr && quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end

    if (!clean) begin
      rise_dirty <= 1'b1;
      fall_dirty <= 1'b1;
      idle_clean <= 1'b0;
    end

    // executions at clk_core edges
    if (clk_core && execute_q && rst_core_n) begin
      if (rise_open && executions != 2'd3) executions <= executions + 2'd1;
      if (!rise_open && idle_clean && clean) bad_idle <= 1'b1;
    end

    if (clk_csr) begin
      sampled_req <= csr_req_q;

      // request window, from the first edge that samples it high to csr_ack
      if (csr_req_q && !sampled_req && powered) begin
        rise_open  <= !csr_ack;
        rise_dirty <= !clean || !normal;
        rise_count <= 3'd0;
        executions <= 2'd0;
        idle_clean <= 1'b0;
        if (csr_ack && clean) bad_count <= 1'b1;
      end else if (rise_open) begin
        if (!csr_req_q) rise_dirty <= 1'b1;
        if (csr_ack) begin
          rise_open <= 1'b0;
          idle_clean <= clean && !rise_dirty && csr_req_q;
          if (clean && !rise_dirty && csr_req_q && executions + (clk_core && execute_q) != 2'd1) bad_count <= 1'b1;
        end else begin
          rise_count <= rise_count + 3'd1;
          if (clean && !rise_dirty && csr_req_q && rise_count == 3'(`RISE_LIMIT - 1)) bad_rise_time <= 1'b1;
        end
      end

      // acknowledge window, from the first edge that samples the request low to csr_ack low
      if (!csr_req_q && sampled_req && csr_ack_q && powered) begin
        fall_open  <= csr_ack;
        fall_dirty <= !clean || !normal;
        fall_count <= 3'd0;
        if (!csr_ack && clean && normal && `FALL_MIN > 0) bad_fall_early <= 1'b1;
      end else if (fall_open) begin
        if (!csr_ack) begin
          fall_open <= 1'b0;
          if (clean && !fall_dirty && 4'(fall_count) + 4'd1 < 4'(`FALL_MIN)) bad_fall_early <= 1'b1;
        end else begin
          fall_count <= fall_count + 3'd1;
          if (clean && !fall_dirty && fall_count == 3'(`FALL_LIMIT - 1)) bad_fall_time <= 1'b1;
        end
      end
    end
  end

  always @* begin
    a_rise_edge:  assert (!bad_rise_edge);
    a_rise_time:  assert (!bad_rise_time);
    a_fall_time:  assert (!bad_fall_time);
    a_count:      assert (!bad_count);
    a_idle:       assert (!bad_idle);
    a_fall_early: assert (!bad_fall_early);
  end
`endif

endmodule
