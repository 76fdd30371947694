`timescale 1ns/1ps

// counts the cycles of a clock gate's input clock and the pulses it lets through; the
// bench's model of the gate latches enable | scan_en while the clock is low, so a pulse
// marks a cycle in which that latched enable was high
module rssi_gate_activity (
  input logic clk,
  input logic gated_clk
);

  longint unsigned cycles;
  longint unsigned pulses;

  always @(posedge clk) cycles++;
  always @(posedge gated_clk) pulses++;

  final $display("GATE %m %0d %0d", cycles, pulses);

endmodule

bind rssi_clock_gate rssi_gate_activity u_activity (.clk(clk), .gated_clk(gated_clk));

// the locked testbench, unchanged, with the monitors beside it
module rssi_power_tb;

  rssi_mapper_tb tb ();

  longint unsigned core_cycles;

  always @(posedge tb.clk_core) core_cycles++;

  final $display("CYCLES clk_core %0d", core_cycles);

`ifdef POWER_FORCE_GATE
  // holds one gate open, to see the budget check fail
  initial force tb.dut.`POWER_FORCE_GATE.enable = 1'b1;
`endif

`ifdef POWER_GROUPS
  rssi_power_groups u_groups ();
`endif

endmodule
