// Shift testbench for the netlist that scripts/scan_netlist.tcl writes
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 100;
  localparam int LONGEST = 4096;

  logic         clock = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic [127:0] sym_data = '0;
  logic [127:0] chan_data = '0;
  logic [7:0]   ring_in_data = '0;
  logic [47:0]  llr_data;
  logic [7:0]   ring_out_data;
  logic         sym_ready;
  logic         chan_ready;
  logic         llr_valid;
  logic         llr_last;
  logic         ring_out_valid;

  // Both clocks run at the shift period of 10 ns. Chain 8 is the only one
  // on ring_clk, so sharing the waveform hides no crossing.
  always #5 clock = ~clock;

  // Both resets stay high for the whole shift (interface description,
  // section Scan test), which the shift constraints take as constants.
  mdet_ports dut (
    .clk            (clock),
    .ring_clk       (clock),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .sym_valid      (1'b0),
    .sym_data       (sym_data),
    .sym_ready      (sym_ready),
    .chan_valid     (1'b0),
    .chan_data      (chan_data),
    .chan_ready     (chan_ready),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .llr_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][LONGEST + MARGIN + 3];
  int observed [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int cycles;
  int seed = 1;
  int failures;
  int first_failure;
  logic expected;

  initial begin
    `include "chains.vh"

    // Pattern bit e is on scan_in before rising edge e, so after edge k the
    // chain end holds bit k - length + 1, inverted once per inverting link.
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > cycles) cycles = length[chain];
      observed[chain] = -1;
      for (int bit_index = 0; bit_index < LONGEST + MARGIN + 3; bit_index++) begin
        pattern[chain][bit_index] = $random(seed) & 1;
      end
    end
    cycles = cycles + MARGIN;
    if (cycles > LONGEST + MARGIN) begin
      $display("SHIFT FAIL: a chain is longer than %0d flops", LONGEST);
      $finish;
    end

    // Sample 1 ns before each rising edge and change scan_in 1 ns after it.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][1];
    #4;
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (observed[chain] < 0 && scan_out[chain] !== 1'bx) observed[chain] = edge_count;
        if (edge_count < length[chain]) begin
          expected = 1'bx;
        end else begin
          expected = pattern[chain][edge_count - length[chain] + 1] ^ invert[chain];
          checked[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edge_count, scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count + 2];
      #8;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, first known bit after %0d edges, %0d pattern bits out, %0d samples wrong",
               chain, length[chain], observed[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 && failures == 0) first_failure = chain;
      if (wrong[chain] != 0) failures++;
    end
    if (failures != 0) begin
      $display("SHIFT FAIL: %0d chains, first chain %0d with %0d samples wrong, first known bit after %0d edges for %0d flops",
               failures, first_failure, wrong[first_failure], observed[first_failure], length[first_failure]);
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
