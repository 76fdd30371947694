`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int  expected [CHAINS];
  int  longest;
  int  cycles;
  int  failures;
  bit  stream [CHAINS][$];
  logic seen [CHAINS][$];

  // a chain's own runs of ones and zeros, long runs among them
  function automatic void runs_pattern(int chain, int length);
    bit [31:0] state;
    bit        value;
    int        run;
    state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    value = chain[0];
    stream[chain].delete();
    while (stream[chain].size() < length) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      run = state[4:0] == 0 ? 48 + state[10:5] : 1 + state[3:0];
      repeat (run) stream[chain].push_back(value);
      value = !value;
    end
  endfunction

  // ones through the whole chain, then runs of zeros that pass every flop, the
  // reset synchronizers' among them, against a background that a reset would clear
  function automatic void zeros_pattern(int chain, int length);
    int zero_runs [5] = '{1, 2, 7, 24, 96};
    stream[chain].delete();
    repeat (longest + 8) stream[chain].push_back(1'b1);
    foreach (zero_runs[index]) begin
      repeat (zero_runs[index]) stream[chain].push_back(1'b0);
      repeat (16) stream[chain].push_back(1'b1);
    end
    while (stream[chain].size() < length) stream[chain].push_back(1'b1);
  endfunction

  function automatic bit delayed_by(int chain, int delay);
    if (delay >= cycles) return 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== logic'(stream[chain][cycle - delay])) return 0;
    return 1;
  endfunction

  task automatic shift(string name);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int unknown;
      measured = -1;
      if (delayed_by(chain, expected[chain])) begin
        measured = expected[chain];
      end else begin
        for (int delay = 0; delay < cycles / 2 && measured < 0; delay++)
          if (delayed_by(chain, delay)) measured = delay;
      end
      unknown = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++)
        if ($isunknown(seen[chain][cycle])) unknown++;
      if (measured == expected[chain]) begin
        $display("scan %s chain %0d length %0d unchanged", name, chain, measured);
      end else if (measured >= 0) begin
        failures++;
        $error("scan %s chain %0d length %0d, traced %0d", name, chain, measured, expected[chain]);
      end else begin
        int first;
        first = expected[chain];
        while (first < cycles && seen[chain][first] === logic'(stream[chain][first - expected[chain]])) first++;
        failures++;
        $error("scan %s chain %0d changes the pattern: cycle %0d gives %b for %b, %0d unknown of %0d",
               name, chain, first, seen[chain][first], stream[chain][first - expected[chain]], unknown,
               cycles - expected[chain]);
      end
      seen[chain].delete();
    end
  endtask

  initial begin
    string lengths;
    int    handle;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("lengths=%s", lengths)) $fatal(1, "scan: no +lengths file");
    handle = $fopen(lengths, "r");
    if (handle == 0) $fatal(1, "scan: cannot read %s", lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d", expected[chain]) != 1) $fatal(1, "scan: %s lists fewer than %0d chains", lengths, CHAINS);
      if (expected[chain] > longest) longest = expected[chain];
    end
    $fclose(handle);
    cycles = 2 * longest + 256;

    for (int chain = 0; chain < CHAINS; chain++) runs_pattern(chain, cycles);
    shift("runs");
    for (int chain = 0; chain < CHAINS; chain++) zeros_pattern(chain, cycles);
    shift("zeros");

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
