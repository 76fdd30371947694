`timescale 1ns/1ps

module rssi_drain_tb;

  `include "mapper_ports.svh"

  int          records;
  int          frames;
  logic [31:0] record_frame [MAX_BEATS / RECORD_BEATS];
  logic        polling;
  int          polls;
  logic        detail;

  // skip counters and status, read over and over from the start of the run until the last record has left
  task automatic poll_counters();
    logic [31:0] value;
    logic [3:0] slot_reported;
    logic [3:0] read_reported;
    slot_reported = '0;
    read_reported = '0;
    while (polling) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        csr_read_word(SLOT_SKIP + 12'(4 * carrier), value);
        if (value !== 32'd0 && !slot_reported[carrier]) begin
          fail($sformatf("SLOT_SKIP[%0d] reads %0d", carrier, value));
          slot_reported[carrier] = 1'b1;
        end
        csr_read_word(READ_SKIP + 12'(4 * carrier), value);
        if (value !== 32'd0 && !read_reported[carrier]) begin
          fail($sformatf("READ_SKIP[%0d] reads %0d", carrier, value));
          read_reported[carrier] = 1'b1;
        end
      end

      // running, history refilled and timebase valid once the first record has come
      csr_read_word(STATUS, value);
      if (expected_next > 0 && value !== 32'hE)
        fail($sformatf("STATUS reads %h during the drain, expected e", value));
      polls++;
    end
  endtask

  // records that complete with one decision leave as a burst; its times count from the edge at which
  // the last lane took the last sample of that decision's frame
  task automatic report_bursts();
    int first;
    first = 0;
    while (first < records) begin
      int last;
      longint reference;
      last = first;
      while (last + 1 < records && record_frame[last + 1] == record_frame[first]) last++;
      reference = frame_end_cycle[record_frame[first]];
      if (detail) begin
        for (int record = first; record <= last; record++)
          $display("drain record %0d: beats %0d to %0d", record, beat_cycle[record * RECORD_BEATS] - reference,
                   beat_cycle[record * RECORD_BEATS + RECORD_BEATS - 1] - reference);
      end
      if (reference < 0) begin
        fail($sformatf("frame %0d never ended", record_frame[first]));
      end else if (beat_cycle[first * RECORD_BEATS] < 0 || beat_cycle[last * RECORD_BEATS + RECORD_BEATS - 1] < 0) begin
        fail($sformatf("the records of frame %0d did not all leave", record_frame[first]));
      end else begin
        $display("DRAIN frame=%0d records=%0d first=%0d last=%0d", record_frame[first], last - first + 1,
                 beat_cycle[first * RECORD_BEATS] - reference,
                 beat_cycle[last * RECORD_BEATS + RECORD_BEATS - 1] - reference);
      end
      first = last + 1;
    end
  endtask

  initial begin
    longint limit;

    read_inputs();
    detail = $test$plusargs("detail");
    if (!$value$plusargs("records=%d", records)) fail("no +records=");
    if (!$value$plusargs("frames=%d", frames)) fail("no +frames=");
    for (int record = 0; record < MAX_BEATS / RECORD_BEATS; record++) record_frame[record] = 'x;
    $readmemh({case_prefix, ".frames.hex"}, record_frame);
    expected_end = records * RECORD_BEATS;
    $display("drain run: %0d records expected, res_ready high %0d of every %0d cycles", records, ready_high,
             ready_period);

    release_resets();
    load_coefficients(0);
    csr_expect(COEF_ADDR, 32'd0, "after the coefficients");
    for (int index = 0; index < context_count; index++) ctx_write(contexts[index]);
    stop_stream();
    csr_write_word(CTRL, 32'hF1);
    start_epoch(0, longint'(frames) * FRAME_SAMPLES);

    polling = 1'b1;
    polls = 0;
    fork
      poll_counters();
      begin
        limit = cycle + longint'(frames + 20) * FRAME_CYCLES;
        while ((streaming || expected_next < expected_end) && cycle < limit) core_tick();
        polling = 1'b0;
      end
    join
    if (expected_next < expected_end)
      fail($sformatf("%0d of %0d result beats received", expected_next, expected_end));

    // the quiet end: no further beat, counters and frame count
    repeat (2000) core_tick();
    if (received_beats != expected_end)
      fail($sformatf("%0d result beats in all, expected %0d", received_beats, expected_end));
    csr_expect(FRAMES, frames, "at the end");
    for (int carrier = 0; carrier < 4; carrier++) begin
      csr_expect(SLOT_SKIP + 12'(4 * carrier), 32'd0, "at the end");
      csr_expect(READ_SKIP + 12'(4 * carrier), 32'd0, "at the end");
      csr_expect(OVERRUN + 12'(4 * carrier), 32'd0, "at the end");
    end
    $display("drain counters read %0d times during the run", polls);
    if (polls == 0) fail("the counters were never read during the drain");
    report_bursts();
    finished = 1'b1;
  end

  initial begin
    @(posedge finished);
    if (errors == 0) $display("DRAIN PASS");
    else $display("DRAIN FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
