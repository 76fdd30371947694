  localparam int FRAME_SAMPLES = 128;
  localparam int FRAME_CYCLES = 652;
  localparam int RECORD_BEATS = 65;
  localparam int COEF_WORDS = 512;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_CONTEXTS = 256;
  localparam int CSR_WAIT = 400;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COEF_ADDR = 12'h008;
  localparam logic [11:0] COEF_DATA = 12'h00C;
  localparam logic [11:0] SLOT_SKIP = 12'h010;
  localparam logic [11:0] READ_SKIP = 12'h020;
  localparam logic [11:0] OVERRUN = 12'h030;
  localparam logic [11:0] FRAMES = 12'h040;

  logic             clk_core;
  logic             rst_core_n;
  logic             clk_csr;
  logic             rst_csr_n;
  logic [3:0][31:0] lane_iq;
  logic [3:0]       lane_valid;
  logic             lane_sync;
  logic             ctx_valid;
  logic             ctx_ready;
  logic [63:0]      ctx_data;
  logic             res_valid;
  logic             res_ready;
  logic [63:0]      res_data;
  logic             res_last;
  logic             csr_req;
  logic             csr_ack;
  logic             csr_write;
  logic [11:0]      csr_addr;
  logic [31:0]      csr_wdata;
  logic [31:0]      csr_rdata;
  logic [20:0]      scan_out;

  rssi_mapper dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .lane0_iq    (lane_iq[0]),
    .lane1_iq    (lane_iq[1]),
    .lane2_iq    (lane_iq[2]),
    .lane3_iq    (lane_iq[3]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .lane_sync   (lane_sync),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_data    (ctx_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  real    core_period_ns;
  real    csr_period_ns;
  longint cycle;
  longint watchdog_cycles;
  int     errors;
  logic   finished;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("check failed at cycle %0d: %s", cycle, message);
  endtask

  // clocks
  initial begin
    core_period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // the register port clock starts off the core clock's edges
  initial begin
    csr_period_ns = 50.0;
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    clk_csr = 1'b0;
    #3.1;
    forever #(csr_period_ns / 2.0) clk_csr = ~clk_csr;
  end

  // at each edge, cycle is the number of that edge
  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finished = 1'b1;
    end
  end

  task automatic core_tick();
    @(posedge clk_core);
    #(core_period_ns * 0.2);
  endtask

  task automatic csr_tick();
    @(posedge clk_csr);
    #(csr_period_ns * 0.2);
  endtask

  // sample stream: a sample every 652 / 128 cycles, which lane L takes L cycles after lane 0, or every
  // lane in the same cycle while the lanes are aligned
  logic [31:0]      prng [4];
  int               sample_shift;
  logic             streaming;
  logic             lanes_aligned;
  logic [3:0]       lanes_driven;
  longint           stream_index;
  longint           stream_limit;
  longint           stream_base_index;
  longint           stream_base_cycle;
  longint           sync_index;
  longint           frame_end_cycle [MAX_FRAMES];
  logic [3:0][31:0] pipe_iq [4];
  logic [3:0]       pipe_valid [4];
  logic [3:0]       pipe_sync [4];

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [31:0] sample_word(input logic [31:0] x);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    i_part = $signed(x[31:16]) >>> sample_shift;
    q_part = $signed(x[15:0]) >>> sample_shift;
    return {i_part, q_part};
  endfunction

  // the seeds of an epoch, as the expected results were made with
  function automatic logic [31:0] lane_seed(input int epoch, input int lane);
    logic [31:0] seed;
    seed = 32'h1234567 * (epoch + 1) + 32'h9E3779B9 * (lane + 1);
    return seed == 0 ? 32'd1 : seed;
  endfunction

  initial begin
    streaming = 1'b0;
    lanes_aligned = 1'b0;
    lanes_driven = 4'hF;
    stream_index = 0;
    stream_limit = 0;
    sync_index = -1;
    sample_shift = 4;
    for (int lane = 0; lane < 4; lane++) prng[lane] = lane_seed(0, lane);
    for (int frame = 0; frame < MAX_FRAMES; frame++) frame_end_cycle[frame] = -1;
  end

  // lane 3 takes a sample made at edge k at edge k + 4, or at edge k + 1 while the lanes are aligned
  always @(posedge clk_core) begin
    logic [3:0][31:0] iq;
    logic [3:0]       valid;
    logic             sync;
    iq = '0;
    valid = '0;
    sync = 1'b0;
    if (streaming
        && cycle >= stream_base_cycle + ((stream_index - stream_base_index) * FRAME_CYCLES) / FRAME_SAMPLES) begin
      for (int lane = 0; lane < 4; lane++) begin
        prng[lane] = xorshift(prng[lane]);
        iq[lane] = sample_word(prng[lane]);
      end
      valid = lanes_driven;
      sync = stream_index == sync_index;
      if (stream_index % FRAME_SAMPLES == FRAME_SAMPLES - 1 && stream_index / FRAME_SAMPLES < MAX_FRAMES)
        frame_end_cycle[stream_index / FRAME_SAMPLES] = cycle + 4;
      stream_index = stream_index + 1;
      if (stream_index >= stream_limit) streaming = 1'b0;
    end
    pipe_iq[0] <= iq;
    pipe_valid[0] <= valid;
    pipe_sync[0] <= {4{sync}};
    for (int stage = 1; stage < 4; stage++) begin
      pipe_iq[stage] <= pipe_iq[stage - 1];
      pipe_valid[stage] <= pipe_valid[stage - 1];
      pipe_sync[stage] <= pipe_sync[stage - 1];
    end
  end

  always_comb begin
    lane_sync = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      int stage;
      stage = lanes_aligned ? 0 : lane;
      lane_iq[lane] = pipe_iq[stage][lane];
      lane_valid[lane] = pipe_valid[stage][lane];
      lane_sync = lane_sync | pipe_sync[stage][lane];
    end
  end

  // every lane is driven with a sample in the first cycle after a core reset ends, the cycle that the
  // first clk_core edge after the rise of rst_core_n closes
  logic core_reset_ended;

  initial core_reset_ended = 1'b0;

  always @(posedge rst_core_n) core_reset_ended = 1'b1;

  always @(posedge clk_core) begin
    if (core_reset_ended) begin
      core_reset_ended = 1'b0;
      if (lane_valid !== 4'hF)
        fail($sformatf("lanes driven with valid %b in the first cycle after the core reset, expected 1111", lane_valid));
      else
        $display("lanes 0 to 3 driven with a sample in the first cycle after the core reset");
    end
  end

  // a stream of an epoch's samples from its seeds, sample 0 marked as sample zero; the lanes take them
  // apart again, so the stream must have stopped
  task automatic start_epoch(input int epoch, input longint samples);
    core_tick();
    if (streaming || pipe_valid[0] || pipe_valid[1] || pipe_valid[2] || pipe_valid[3])
      fail("an epoch's stream started while samples were still being sent");
    lanes_aligned = 1'b0;
    for (int lane = 0; lane < 4; lane++) prng[lane] = lane_seed(epoch, lane);
    for (int frame = 0; frame < MAX_FRAMES; frame++) frame_end_cycle[frame] = -1;
    stream_index = 0;
    stream_base_index = 0;
    stream_base_cycle = cycle + 1;
    sync_index = 0;
    stream_limit = samples;
    streaming = 1'b1;
  endtask

  task automatic stop_stream();
    streaming = 1'b0;
    repeat (8) core_tick();
  endtask

  // called just after an edge, with the core reset released just after the next edge: the stream goes
  // on, or starts and runs until stopped, so that every lane takes a sample at the edge after that one
  task automatic stream_across_release();
    stream_base_index = stream_index;
    stream_base_cycle = cycle;
    lanes_aligned = 1'b1;
    if (!streaming) begin
      stream_limit = stream_index + (longint'(1) << 40);
      streaming = 1'b1;
    end
  endtask

  // result stream against the expected beats; res_ready is high at edges with cycle mod period below high
  logic [64:0] expected_beats [MAX_BEATS];
  int          expected_next;
  int          expected_end;
  int          received_beats;
  int          wrong_record;
  int          ready_period;
  int          ready_high;
  longint      beat_cycle [MAX_BEATS];
  logic        held_valid;
  logic [64:0] held_beat;

  initial begin
    expected_next = 0;
    expected_end = 0;
    received_beats = 0;
    wrong_record = -1;
    for (int beat = 0; beat < MAX_BEATS; beat++) beat_cycle[beat] = -1;
    ready_period = 1;
    ready_high = 1;
    void'($value$plusargs("ready_period=%d", ready_period));
    void'($value$plusargs("ready_high=%d", ready_high));
    held_valid = 1'b0;
    res_ready = 1'b0;
  end

  always @(posedge clk_core) begin
    res_ready <= (cycle + 1) % ready_period < ready_high;

    if (res_valid && res_ready) begin
      if (expected_next >= expected_end) begin
        fail($sformatf("unexpected result beat: last %0b data %h", res_last, res_data));
      end else begin
        // one report for each record, at its first wrong beat
        if ({res_last, res_data} !== expected_beats[expected_next]) begin
          if (expected_next / RECORD_BEATS != wrong_record)
            fail($sformatf("record %0d beat %0d: last %0b data %h, expected last %0b data %h",
                           expected_next / RECORD_BEATS, expected_next % RECORD_BEATS, res_last, res_data,
                           expected_beats[expected_next][64], expected_beats[expected_next][63:0]));
          else
            errors++;
          wrong_record = expected_next / RECORD_BEATS;
        end
        beat_cycle[expected_next] = cycle;
        expected_next++;
      end
      received_beats++;
    end

    // a stalled beat stays as it is until taken, unless the core is reset
    if (held_valid && rst_core_n && !(res_valid && {res_last, res_data} === held_beat))
      fail("result beat changed or withdrawn while res_ready was low");
    held_valid <= rst_core_n && res_valid && !res_ready;
    held_beat <= {res_last, res_data};
  end

  // context link
  logic ctx_ready_seen;
  always @(posedge clk_core) ctx_ready_seen <= ctx_ready;

  task automatic ctx_send(input logic [63:0] word, output longint taken_cycle);
    int waited;
    ctx_valid = 1'b1;
    ctx_data = word;
    waited = 0;
    do begin
      core_tick();
      waited++;
    end while (!ctx_ready_seen && waited < 20000);
    if (!ctx_ready_seen) fail($sformatf("context write %h not taken", word));
    taken_cycle = cycle - 1;
    ctx_valid = 1'b0;
  endtask

  task automatic ctx_write(input logic [63:0] word);
    longint taken_cycle;
    core_tick();
    ctx_send(word, taken_cycle);
  endtask

  // register port; csr_access raises the request at once, so that a caller can place it in a given cycle,
  // and csr_ack_rise holds the time of the last rising csr_ack
  logic        csr_ack_seen;
  logic [31:0] csr_rdata_seen;
  realtime     csr_ack_rise;

  always @(posedge csr_ack) csr_ack_rise = $realtime;

  always @(posedge clk_csr) begin
    csr_ack_seen <= csr_ack;
    csr_rdata_seen <= csr_rdata;
  end

  task automatic csr_raise(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
  endtask

  task automatic csr_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      csr_tick();
      waited++;
    end while (!csr_ack_seen && waited < CSR_WAIT);
    if (!csr_ack_seen) fail($sformatf("no csr_ack for address %h", csr_addr));
    rdata = csr_rdata_seen;
  endtask

  task automatic csr_lower();
    int waited;
    csr_req = 1'b0;
    waited = 0;
    do begin
      csr_tick();
      waited++;
    end while (csr_ack_seen && waited < CSR_WAIT);
    if (csr_ack_seen) fail($sformatf("csr_ack stuck high for address %h", csr_addr));
  endtask

  task automatic csr_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    csr_raise(write, address, wdata);
    csr_wait_ack(rdata);
    csr_lower();
  endtask

  task automatic csr_write_word(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_tick();
    csr_access(1'b1, address, wdata, unused);
  endtask

  task automatic csr_read_word(input logic [11:0] address, output logic [31:0] rdata);
    csr_tick();
    csr_access(1'b0, address, 32'd0, rdata);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] value, input string when);
    logic [31:0] rdata;
    csr_read_word(address, rdata);
    if (rdata !== value) fail($sformatf("%s: register %h reads %h, expected %h", when, address, rdata, value));
  endtask

  logic [31:0] coef_words [COEF_WORDS];

  task automatic load_coefficients(input int first);
    csr_write_word(COEF_ADDR, first);
    for (int word = first; word < COEF_WORDS; word++) csr_write_word(COEF_DATA, coef_words[word]);
  endtask

  // inputs of a run
  string       case_prefix;
  logic [63:0] contexts [MAX_CONTEXTS];
  int          context_count;

  task automatic read_inputs();
    if (!$value$plusargs("case=%s", case_prefix)) begin
      fail("no +case=");
      case_prefix = "missing";
    end
    if (!$value$plusargs("contexts=%d", context_count)) context_count = 0;
    for (int word = 0; word < COEF_WORDS; word++) coef_words[word] = 'x;
    for (int beat = 0; beat < MAX_BEATS; beat++) expected_beats[beat] = 'x;
    for (int index = 0; index < MAX_CONTEXTS; index++) contexts[index] = 'x;
    $readmemh({case_prefix, ".coef.hex"}, coef_words);
    $readmemh({case_prefix, ".contexts.hex"}, contexts);
    $readmemh({case_prefix, ".beats.hex"}, expected_beats);
    if ($isunknown(coef_words[0]) || $isunknown(coef_words[COEF_WORDS - 1])) fail("no coefficients");
  endtask

  initial begin
    finished = 1'b0;
    errors = 0;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // both resets released apart, each a while after its clock starts; the samples that the lanes get from
  // the core's release on are ignored until CTRL.run is set
  task automatic release_resets();
    repeat (5) @(posedge clk_csr);
    #(csr_period_ns * 0.3);
    rst_csr_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period_ns * 0.2);
    stream_across_release();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask
