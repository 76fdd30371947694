`timescale 1ns/1ps

module rssi_mapper_extra_host (
  output logic             clk_core,
  output logic             rst_core_n,
  output logic             clk_csr,
  output logic             rst_csr_n,
  output logic [3:0][31:0] lane_iq,
  output logic [3:0]       lane_valid,
  output logic             lane_sync,
  output logic             ctx_valid,
  input  logic             ctx_ready,
  output logic [63:0]      ctx_data,
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [63:0]      res_data,
  input  logic             res_last,
  output logic             csr_req,
  input  logic             csr_ack,
  output logic             csr_write,
  output logic [11:0]      csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [31:0]      csr_rdata,
  output logic             finished,
  output int               errors
);

  localparam int PROGRAM_WORDS = 4096;
  localparam int RESULT_WORDS = 16384;
  localparam int COEF_WORDS = 512;
  localparam int FRAME_CYCLES = 652;
  localparam int FRAME_SAMPLES = 128;
  localparam int SWEEP_CYCLES = 512;
  localparam int RESUME_CYCLES = 520;
  localparam logic [31:0] MAGIC = 32'h52535349;

  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_SEED = 8'h01;
  localparam logic [7:0] OP_LEVEL = 8'h02;
  localparam logic [7:0] OP_PRESENT = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_STREAM = 8'h05;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h06;
  localparam logic [7:0] OP_CTX = 8'h07;
  localparam logic [7:0] OP_CSR_WRITE = 8'h08;
  localparam logic [7:0] OP_CSR_READ = 8'h09;
  localparam logic [7:0] OP_COEF_LOAD = 8'h0A;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h0B;
  localparam logic [7:0] OP_CHECK_BEATS = 8'h0C;
  localparam logic [7:0] OP_READY = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET = 8'h0F;
  localparam logic [7:0] OP_CSR_RESET = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_CSR_RANGE = 8'h12;
  localparam logic [7:0] OP_PACE = 8'h13;
  localparam logic [7:0] OP_DELAY = 8'h14;
  localparam logic [7:0] OP_RESET_REQUEST = 8'h15;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h008;
  localparam logic [11:0] ADDR_COEF_DATA = 12'h00C;
  localparam logic [11:0] ADDR_SLOT_SKIP = 12'h010;
  localparam logic [11:0] ADDR_READ_SKIP = 12'h020;
  localparam logic [11:0] ADDR_FRAMES = 12'h040;

  logic [127:0] program_words [PROGRAM_WORDS];
  logic [64:0]  expected_beats [RESULT_WORDS];
  logic [31:0]  coef_words [COEF_WORDS];

  string test_name;
  string case_dir;
  real   core_period_ns;
  real   csr_period_ns;
  longint watchdog_cycles;
  longint cycle;

  // clocks
  initial begin
    core_period_ns = 8.51;
    csr_period_ns = 50.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    clk_core = 1'b0;
    clk_csr = 1'b0;
  end

  always begin
    #(core_period_ns / 2.0);
    clk_core = ~clk_core;
  end

  always begin
    #(csr_period_ns / 2.0);
    clk_csr = ~clk_csr;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("check failed at cycle %0d: %s", cycle, message);
  endtask

  // sample stream
  logic [31:0] prng [4];
  logic [5:0]  level [4];
  logic [3:0]  present;
  int          frame_cycles;
  longint      stream_index;
  longint      stream_limit;
  longint      stream_base_index;
  longint      stream_base_cycle;
  longint      sync_index;
  longint      sync_span;
  logic        streaming;
  longint      first_sample_cycle;
  longint      last_sample_cycle;
  logic [3:0][31:0] gen_iq;
  logic [3:0]  gen_valid;
  logic        gen_sync;
  logic [3:0][31:0] delay_iq [4];
  logic [3:0]  delay_valid [4];
  logic [3:0]  delay_sync [4];

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // level 16 and above is silence; bit 5 gives a square wave of period 8 on I, which the
  // generator uses to put energy into known bins
  function automatic logic [31:0] sample_word(input logic [31:0] x, input logic [5:0] level,
                                              input longint index);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    logic [4:0] shift;
    shift = level[4:0];
    if (shift >= 5'd16) return 32'd0;
    if (level[5]) begin
      i_part = 16'sh7FFF >>> shift;
      if (index[2]) i_part = ~i_part;
      return {i_part, 16'd0};
    end
    i_part = $signed(x[31:16]) >>> shift;
    q_part = $signed(x[15:0]) >>> shift;
    return {i_part, q_part};
  endfunction

  initial begin
    streaming = 1'b0;
    frame_cycles = FRAME_CYCLES;
    stream_index = 0;
    stream_limit = 0;
    sync_index = -1;
    sync_span = 1;
    present = 4'hF;
    first_sample_cycle = -1;
    last_sample_cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      prng[lane] = 32'h1 + lane;
      level[lane] = 6'd4;
    end
  end

  always @(posedge clk_core) begin
    gen_valid <= '0;
    gen_sync <= 1'b0;
    if (streaming && cycle >= stream_base_cycle + ((stream_index - stream_base_index) * frame_cycles) / FRAME_SAMPLES) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] next;
        next = xorshift(prng[lane]);
        prng[lane] = next;
        gen_iq[lane] <= sample_word(next, level[lane], stream_index);
        gen_valid[lane] <= present[lane];
      end
      gen_sync <= (stream_index >= sync_index && stream_index < sync_index + sync_span);
      if (present != 4'h0) begin
        if (first_sample_cycle < 0) first_sample_cycle = cycle;
        last_sample_cycle = cycle;
      end
      stream_index = stream_index + 1;
      if (stream_index >= stream_limit) streaming = 1'b0;
    end
  end

  // lane L sees the stream L cycles late, so the lanes never present a sample in the same cycle
  always @(posedge clk_core) begin
    delay_iq[0] <= gen_iq;
    delay_valid[0] <= gen_valid;
    delay_sync[0] <= {4{gen_sync}};
    for (int stage = 1; stage < 4; stage++) begin
      delay_iq[stage] <= delay_iq[stage - 1];
      delay_valid[stage] <= delay_valid[stage - 1];
      delay_sync[stage] <= delay_sync[stage - 1];
    end
  end

  always_comb begin
    lane_sync = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_iq[lane] = delay_iq[lane][lane];
      lane_valid[lane] = delay_valid[lane][lane];
      lane_sync = lane_sync | delay_sync[lane][lane];
    end
  end

  // result stream
  int received_beats;
  int last_wrong_result = -1;
  int expected_total;
  int ready_mode;
  int ready_count;
  longint ready_release;
  int ready_beats;
  logic [31:0] ready_prng;
  logic held_valid;
  logic [64:0] held_beat;

  initial begin
    received_beats = 0;
    ready_mode = 0;
    ready_count = 0;
    ready_prng = 32'h2545F491;
    res_ready = 1'b1;
    held_valid = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid && res_ready) begin
      if (received_beats >= expected_total) begin
        fail($sformatf("unexpected result beat %0d: %h", received_beats, res_data));
      end else if ({res_last, res_data} !== expected_beats[received_beats + 1]) begin
        // one report for each result, at its first wrong beat
        if (received_beats / 65 != last_wrong_result)
          fail($sformatf("result %0d beat %0d: got last %0b data %h, expected last %0b data %h",
                         received_beats / 65, received_beats % 65, res_last, res_data,
                         expected_beats[received_beats + 1][64], expected_beats[received_beats + 1][63:0]));
        else
          errors++;
        last_wrong_result = received_beats / 65;
      end
      if (received_beats % 65 == 0)
        $display("result %0d at cycle %0d: cell %0d, %0d windows, %0d frames", received_beats / 65, cycle,
                 res_data[5:0], res_data[15:8], res_data[27:16]);
      received_beats++;
    end

    // a stalled beat must stay as it is until taken
    if (rst_core_n && held_valid && !(res_valid && {res_last, res_data} == held_beat))
      fail("result beat changed or withdrawn while res_ready was low");
    held_valid <= rst_core_n && res_valid && !res_ready;
    held_beat <= {res_last, res_data};

    // ready modes: 0 always, 1 random stalls, 2 stalled up to a sample index, 3 stalled from a beat count on
    case (ready_mode)
      0: res_ready <= 1'b1;
      2: begin
        res_ready <= 1'b0;
        if (stream_index >= ready_release) begin
          res_ready <= 1'b1;
          ready_mode = 0;
        end
      end
      3: begin
        res_ready <= 1'b1;
        if (received_beats >= ready_beats) begin
          res_ready <= 1'b0;
          ready_mode = 2;
        end
      end
      default: begin
        if (ready_count == 0) begin
          ready_prng = xorshift(ready_prng);
          res_ready <= ~res_ready;
          ready_count <= res_ready ? 300 + ready_prng[10:0] : 20 + ready_prng[7:0];
        end else begin
          ready_count <= ready_count - 1;
        end
      end
    endcase
  end

  // no transfer while the core is in reset
  logic core_reset_seen;
  logic res_data_reported;

  initial core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    core_reset_seen <= !rst_core_n;
    if (core_reset_seen && !rst_core_n) begin
      if (ctx_ready) fail("ctx_ready high during core reset");
      if (res_valid) fail("res_valid high during core reset");
      if (res_last) fail("res_last high during core reset");
      if (res_data !== 64'd0 && !res_data_reported)
        fail($sformatf("res_data %h during core reset, expected its reset value 0", res_data));
      res_data_reported = res_data !== 64'd0;
    end else begin
      res_data_reported = 1'b0;
    end
  end

  // the core has left reset and its clear sweep
  longint core_release_cycle;
  logic   core_settled;

  initial core_release_cycle = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_release_cycle <= cycle + 1;
  end

  assign core_settled = rst_core_n && (cycle > core_release_cycle + SWEEP_CYCLES + 8);

  // csr_ack rises only for a request, within six clk_csr cycles of it once the core is settled, and
  // falls within six of the request's end; csr_ack and csr_rdata are 0 while the port is in reset
  logic csr_ack_last;
  logic request_undisturbed;
  int   request_edges;
  int   release_edges;
  int   csr_reset_edges;

  initial csr_reset_edges = 0;

  // the port's reset acts at the first edge, through its synchronizer
  always @(posedge clk_csr) begin
    csr_ack_last <= csr_ack;
    if (!rst_csr_n) begin
      csr_reset_edges++;
      if (csr_reset_edges > 1 && (csr_ack !== 1'b0 || csr_rdata !== 32'd0))
        fail($sformatf("register port in reset shows csr_ack %b csr_rdata %h", csr_ack, csr_rdata));
      request_edges = 0;
      release_edges = 0;
      request_undisturbed = 1'b0;
    end else begin
      csr_reset_edges = 0;
      if (csr_ack && !csr_ack_last && !csr_req) fail("csr_ack rose with no request");
      if (csr_req && !csr_ack) begin
        if (request_edges == 0) request_undisturbed = core_settled;
        request_edges++;
        if (!core_settled) request_undisturbed = 1'b0;
        if (request_undisturbed && request_edges > 7)
          fail($sformatf("csr_ack not raised within 6 clk_csr cycles of the request to %h", csr_addr));
      end else begin
        request_edges = 0;
      end
      if (!csr_req && csr_ack) begin
        release_edges++;
        if (release_edges > 7) fail("csr_ack not lowered within 6 clk_csr cycles of the request's end");
      end else begin
        release_edges = 0;
      end
    end
  end

  // the program drives a fifth of a period after each edge and reads what the edge sampled
  logic        ctx_ready_sampled;
  logic        csr_ack_sampled;
  logic [31:0] csr_rdata_sampled;

  always @(posedge clk_core) ctx_ready_sampled <= ctx_ready;

  always @(posedge clk_csr) begin
    csr_ack_sampled <= csr_ack;
    csr_rdata_sampled <= csr_rdata;
  end

  task automatic core_tick();
    @(posedge clk_core);
    #(core_period_ns * 0.2);
  endtask

  task automatic csr_tick();
    @(posedge clk_csr);
    #(csr_period_ns * 0.2);
  endtask

  // context link
  task automatic ctx_write(input logic [63:0] data, output longint accepted_cycle);
    core_tick();
    ctx_valid = 1'b1;
    ctx_data = data;
    do begin
      core_tick();
    end while (!ctx_ready_sampled);
    accepted_cycle = cycle;
    ctx_valid = 1'b0;
  endtask

  // register port
  logic [31:0] ctrl_shadow;
  logic        ack_seen;
  longint      ack_rise_cycle;

  always @(posedge clk_csr) begin
    ack_seen <= csr_ack;
    if (csr_ack && !ack_seen) ack_rise_cycle = cycle;
  end

  task automatic csr_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    csr_tick();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    waited = 0;
    do begin
      csr_tick();
      waited++;
    end while (!csr_ack_sampled && waited < 4000);
    if (!csr_ack_sampled) fail($sformatf("no csr_ack for address %h", addr));
    rdata = csr_rdata_sampled;
    csr_req = 1'b0;
    waited = 0;
    do begin
      csr_tick();
      waited++;
    end while (csr_ack_sampled && waited < 4000);
    if (csr_ack_sampled) fail($sformatf("csr_ack stuck high for address %h", addr));
  endtask

  task automatic csr_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
    if (addr[11:2] == ADDR_CTRL[11:2]) ctrl_shadow = wdata;
  endtask

  task automatic csr_read_word(input logic [11:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, 32'd0, rdata);
  endtask

  // resets
  task automatic core_reset(input int hold_cycles, input logic ctx_after, input logic [63:0] ctx_word,
                            input logic request_during);
    longint release_cycle;
    longint ack_cycle;
    longint accepted_cycle;
    logic [31:0] coef_address;

    core_tick();
    rst_core_n = 1'b0;
    ctrl_shadow = 32'd0;
    ack_cycle = -1;
    accepted_cycle = -1;
    fork
      if (request_during) begin
        logic [31:0] unused;
        csr_access(1'b1, ADDR_COEF_DATA, coef_words[0], unused);
        ack_cycle = ack_rise_cycle;
      end
      begin
        repeat (hold_cycles) @(posedge clk_core);
        #(core_period_ns * 0.4);
        rst_core_n = 1'b1;
        #(core_period_ns * 0.1);
        release_cycle = cycle;
        if (ctx_after) ctx_write(ctx_word, accepted_cycle);
      end
    join

    if (request_during) begin
      if (ack_cycle < release_cycle + SWEEP_CYCLES)
        fail($sformatf("register request acknowledged %0d cycles after core reset, within the clear sweep",
                       ack_cycle - release_cycle));
      csr_read_word(ADDR_COEF_ADDR, coef_address);
      if (coef_address != 32'd1)
        fail($sformatf("request held through core reset ran %0d times, expected once", coef_address));
    end
    if (ctx_after && accepted_cycle < release_cycle + SWEEP_CYCLES)
      fail($sformatf("context accepted %0d cycles after core reset, within the clear sweep",
                     accepted_cycle - release_cycle));

    if (ctx_after)
      $display("core reset: context accepted %0d cycles after the release", accepted_cycle - release_cycle);

    // ctx_ready must be high within the resume time, so the write held from the release is
    // transferred at the edge after it at the latest
    if (ctx_after && accepted_cycle > release_cycle + RESUME_CYCLES + 1)
      fail($sformatf("context accepted %0d cycles after core reset, expected within %0d",
                     accepted_cycle - release_cycle, RESUME_CYCLES + 1));
  endtask

  // phase 1 and 5 reset before the acknowledge is seen, 2 with both levels high, 3 with the
  // request low and the acknowledge still high, 4 when idle
  task automatic csr_reset_in_phase(input int phase, input logic data_write, input logic [31:0] value);
    logic [31:0] old_address;
    logic [31:0] new_address;
    logic [31:0] read_value;
    logic [11:0] address;
    logic [31:0] wdata;
    int waited;

    csr_read_word(ADDR_COEF_ADDR, old_address);
    address = data_write ? ADDR_COEF_DATA : ADDR_COEF_ADDR;
    wdata = data_write ? coef_words[old_address[8:0]] : value;
    if (data_write) new_address = ctrl_shadow[0] ? old_address : {23'd0, old_address[8:0] + 9'd1};
    else new_address = {23'd0, value[8:0]};

    csr_tick();
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = address;
    csr_wdata = wdata;
    if (phase == 5) begin
      csr_tick();
    end
    if (phase >= 2 && phase <= 4) begin
      waited = 0;
      do begin
        csr_tick();
        waited++;
      end while (!csr_ack_sampled && waited < 4000);
      if (!csr_ack_sampled) fail("no csr_ack before the register-port reset");
      if (phase >= 3) csr_req = 1'b0;
      if (phase == 4) begin
        do begin
          csr_tick();
        end while (csr_ack_sampled);
      end
    end
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    csr_req = 1'b0;
    repeat (3) @(negedge clk_csr);
    rst_csr_n = 1'b1;

    // an access in the first cycle after the reset
    csr_read_word(ADDR_COEF_ADDR, read_value);
    if (phase == 1 || phase == 5) begin
      if (read_value != old_address && read_value != new_address)
        fail($sformatf("register-port reset in phase %0d: COEF_ADDR %h, expected %h or %h",
                       phase, read_value, old_address, new_address));
    end else if (read_value != new_address) begin
      fail($sformatf("register-port reset in phase %0d: COEF_ADDR %h, expected %h",
                     phase, read_value, new_address));
    end
    csr_read_word(ADDR_CTRL, read_value);
    if (read_value != ctrl_shadow)
      fail($sformatf("register-port reset in phase %0d changed CTRL to %h from %h", phase, read_value, ctrl_shadow));
  endtask

  // a core reset that falls a given time after the clk_csr edge that follows the capture of a write;
  // the host lowers csr_req as soon as it sees csr_ack, so an acknowledge given into the reset loses
  // the write
  task automatic reset_against_request(input int offset_ns, input int hold_cycles, input logic coef_write,
                                       input logic [31:0] value);
    logic [11:0] address;
    logic [31:0] read_value;
    logic        released;
    longint      release_cycle;
    longint      fall_cycle;
    int          waited;

    address = coef_write ? ADDR_COEF_DATA : ADDR_CTRL;
    released = 1'b0;
    release_cycle = 0;
    csr_tick();
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = address;
    csr_wdata = coef_write ? coef_words[0] : value;
    fork
      begin
        waited = 0;
        do begin
          csr_tick();
          waited++;
        end while (!csr_ack_sampled && waited < 4000);
        if (!csr_ack_sampled) fail($sformatf("no csr_ack for address %h held through a core reset", address));
        csr_req = 1'b0;
        waited = 0;
        do begin
          csr_tick();
          waited++;
        end while (csr_ack_sampled && waited < 4000);
      end
      begin
        logic ack_allowed;
        logic reported;

        // the capture edge, then the next
        @(posedge clk_csr);
        @(posedge clk_csr);
        #(real'(offset_ns));
        rst_core_n = 1'b0;
        fall_cycle = cycle;
        ctrl_shadow = 32'd0;
        ack_allowed = csr_ack;
        reported = 1'b0;
        fork
          begin
            repeat (hold_cycles) @(posedge clk_core);
            #(core_period_ns * 0.4);
            rst_core_n = 1'b1;
            #(core_period_ns * 0.1);
            release_cycle = cycle;
            released = 1'b1;
          end
          begin
            // an acknowledge high at the fall may stay until it falls, and none may rise before the sweep ends
            while (!released || cycle < release_cycle + SWEEP_CYCLES) begin
              @(posedge clk_csr);
              if (!csr_ack) ack_allowed = 1'b0;
              else if (!ack_allowed && !reported) begin
                fail($sformatf("csr_ack for %h high %0d cycles after a core reset fell %0d ns after the edge that followed the capture",
                               address, cycle - fall_cycle, offset_ns));
                reported = 1'b1;
              end
            end
          end
        join
      end
    join

    if (coef_write) begin
      csr_read_word(ADDR_COEF_ADDR, read_value);
      if (read_value != 32'd1)
        fail($sformatf("COEF_ADDR %h after a COEF_DATA write held through a core reset %0d ns after the edge, expected 1",
                       read_value, offset_ns));
    end else begin
      csr_read_word(ADDR_CTRL, read_value);
      if (read_value != value)
        fail($sformatf("CTRL %h after a write of %h held through a core reset %0d ns after the edge",
                       read_value, value, offset_ns));
      ctrl_shadow = value;
    end
  endtask

  // program
  logic [127:0] word;
  logic [31:0]  event_time;
  logic [7:0]   opcode;
  logic [23:0]  argument;
  logic [63:0]  data;
  int           pc;

  initial begin
    logic [31:0] read_value;
    longint accepted_cycle;
    int waited;

    finished = 1'b0;
    errors = 0;
    cycle = 0;
    expected_total = 0;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    ctrl_shadow = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";

    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '0;
    for (int i = 0; i < RESULT_WORDS; i++) expected_beats[i] = '0;
    for (int i = 0; i < COEF_WORDS; i++) coef_words[i] = '0;
    $readmemh({case_dir, "/", test_name, ".program.hex"}, program_words);
    $readmemh({case_dir, "/", test_name, ".results.hex"}, expected_beats);
    $readmemh({case_dir, "/coef.hex"}, coef_words);
    if (program_words[0][95:88] != OP_HEADER || program_words[0][63:32] != MAGIC)
      fail($sformatf("no program for test %s in %s", test_name, case_dir));
    if (expected_beats[0][63:32] != MAGIC)
      fail($sformatf("no expected results for test %s in %s", test_name, case_dir));
    expected_total = program_words[0][31:0];
    watchdog_cycles = 1000 * longint'(program_words[0][87:64]);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (expected_beats[0][31:0] != expected_total)
      fail("program and expected results disagree on the number of beats");
    if (coef_words[COEF_WORDS - 1] == 32'd0 && coef_words[0] == 32'd0)
      fail("no coefficients");

    // both resets, released apart
    repeat (5) @(posedge clk_csr);
    #(csr_period_ns * 0.3);
    rst_csr_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;

    pc = 1;
    while (pc < PROGRAM_WORDS) begin
      word = program_words[pc];
      event_time = word[127:96];
      opcode = word[95:88];
      argument = word[87:64];
      data = word[63:0];
      pc++;
      if (opcode == OP_END) break;
      if (opcode == OP_HEADER) begin
        fail($sformatf("program ends without END at word %0d", pc - 1));
        break;
      end
      while (stream_index < event_time) core_tick();

      case (opcode)
        OP_SEED: prng[argument[1:0]] = data[31:0];
        OP_LEVEL: level[argument[1:0]] = data[5:0];
        OP_PRESENT: present[argument[1:0]] = data[0];
        OP_SYNC: begin
          sync_index = data;
          sync_span = argument == 0 ? 1 : longint'(argument);
        end
        OP_DELAY: repeat (int'(data)) core_tick();
        OP_RESET_REQUEST: reset_against_request(int'(argument[7:0]), int'(argument[15:8]), argument[16], data[31:0]);
        OP_PACE: frame_cycles = int'(data);
        OP_STREAM: begin
          stream_limit = data;
          if (!streaming && stream_index < stream_limit) begin
            core_tick();
            stream_base_index = stream_index;
            stream_base_cycle = cycle + 1;
            streaming = 1'b1;
          end
        end
        OP_WAIT_STREAM: begin
          while (streaming) core_tick();
          repeat (8) core_tick();
        end
        OP_CTX: ctx_write(data, accepted_cycle);
        OP_CSR_WRITE: begin
          longint requested;
          requested = cycle;
          csr_write_word(argument[11:0], data[31:0]);
          if (argument[23])
            $display("register %h written with %h: requested %0d cycles and acknowledged %0d cycles after the last sample",
                     argument[11:0], data[31:0], requested - last_sample_cycle, ack_rise_cycle - last_sample_cycle);
        end
        OP_CSR_READ: begin
          csr_read_word(argument[11:0], read_value);
          if ((read_value & data[63:32]) != (data[31:0] & data[63:32]))
            fail($sformatf("register %h read %h, expected %h under mask %h",
                           argument[11:0], read_value, data[31:0], data[63:32]));
        end
        OP_CSR_RANGE: begin
          csr_read_word(argument[11:0], read_value);
          if (read_value < data[31:0] || read_value > data[63:32])
            fail($sformatf("register %h read %0d, expected %0d to %0d",
                           argument[11:0], read_value, data[31:0], data[63:32]));
        end
        OP_COEF_LOAD: begin
          csr_write_word(ADDR_COEF_ADDR, 32'd0);
          for (int i = 0; i < COEF_WORDS; i++) csr_write_word(ADDR_COEF_DATA, coef_words[i]);
        end
        OP_WAIT_RESULTS: begin
          waited = 0;
          while (received_beats < int'(data) && waited < int'(argument) * 1000) begin
            core_tick();
            waited++;
          end
          if (received_beats < int'(data))
            fail($sformatf("%0d result beats after waiting, expected %0d", received_beats, data));
        end
        OP_CHECK_BEATS: begin
          if (data[63:32] == 32'd0 && received_beats != int'(data[31:0]))
            fail($sformatf("%0d result beats, expected %0d at this point", received_beats, data[31:0]));
          if (data[63:32] != 32'd0 && (received_beats < int'(data[31:0]) || received_beats > int'(data[63:32])))
            fail($sformatf("%0d result beats, expected %0d to %0d at this point", received_beats,
                           data[31:0], data[63:32]));
        end
        OP_READY: begin
          ready_release = longint'(data[63:32]);
          ready_beats = int'(argument);
          ready_mode = int'(data[7:0]);
        end
        OP_CORE_RESET: core_reset(int'(argument[15:0]), argument[16], data, argument[17]);
        OP_CSR_RESET: csr_reset_in_phase(int'(argument[2:0]), argument[4], data[31:0]);
        OP_FIGURES: begin
          logic [31:0] frames;
          logic [31:0] skipped;
          longint span;
          csr_read_word(ADDR_FRAMES, frames);
          skipped = 0;
          for (int lane = 0; lane < 4; lane++) begin
            csr_read_word(ADDR_SLOT_SKIP + 12'(4 * lane), read_value);
            skipped += read_value;
            csr_read_word(ADDR_READ_SKIP + 12'(4 * lane), read_value);
            skipped += read_value;
          end
          span = last_sample_cycle - first_sample_cycle;
          if (frames == 0) begin
            fail("FRAMES is 0 after the workload");
          end else begin
            $display("FIGURE frame_cycles %0d", (span + frames - 1) / frames);
          end
          $display("FIGURE skipped_windows %0d", skipped);
          if (frames != 32'(data)) fail($sformatf("FRAMES %0d, expected %0d", frames, data));
        end
        default: fail($sformatf("unknown opcode %h at word %0d", opcode, pc - 1));
      endcase
    end

    // quiet period, then the count
    waited = 0;
    while (waited < int'(data)) begin
      core_tick();
      waited++;
    end
    if (received_beats != expected_total)
      fail($sformatf("%0d result beats in all, expected %0d", received_beats, expected_total));
    finished = 1'b1;
  end

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: program stopped at word %0d, stream at sample %0d, %0d result beats",
                     pc - 1, stream_index, received_beats));
      finished = 1'b1;
    end
  end

endmodule
