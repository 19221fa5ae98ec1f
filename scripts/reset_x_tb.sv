// Four-state reset testbench for a gate-level mdet (wrapper mdet_ports)
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 60;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         running = 1'b0;
  logic         ring_running = 1'b0;
  logic [8:0]   scan_out;
  logic [47:0]  llr_data;
  logic [7:0]   ring_out_data;
  logic         sym_ready;
  logic         chan_ready;
  logic         llr_valid;
  logic         llr_last;
  logic         ring_out_valid;
  logic         float_rst_n = 1'b0;
  logic         float_ring_rst_n = 1'b0;
  int           unknown = 0;
  string        names [14];
  int           count [14];
  int           first [14];
  string        undriven;

  // core at 1.01725 ns, ring at 10 ns from an odd offset
  always #0.508625 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Every input but the resets is held low.
  mdet_ports dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (float_rst_n ? 1'bz : rst_n),
    .ring_rst_n     (float_ring_rst_n ? 1'bz : ring_rst_n),
    .sym_valid      (1'b0),
    .sym_data       (128'b0),
    .sym_ready      (sym_ready),
    .chan_valid     (1'b0),
    .chan_data      (128'b0),
    .chan_ready     (chan_ready),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .llr_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  task automatic look(input int index, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (count[index] == 0) first[index] = cycle;
      count[index]++;
      unknown++;
    end
  endtask

  // core outputs, sampled before each rising edge of clk
  initial begin
    wait (running);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      look(0, sym_ready, cycle);
      look(1, chan_ready, cycle);
      look(2, llr_valid, cycle);
      look(3, llr_last, cycle);
      for (int chain = 0; chain < 9; chain++) look(5 + chain, scan_out[chain], cycle);
    end
  end

  // ring output, sampled before each rising edge of ring_clk
  initial begin
    wait (ring_running);
    for (int cycle = 0; ; cycle++) begin
      @(negedge ring_clk);
      look(4, ring_out_valid, cycle);
    end
  end

  initial begin
    names[0] = "sym_ready";
    names[1] = "chan_ready";
    names[2] = "llr_valid";
    names[3] = "llr_last";
    names[4] = "ring_out_valid";
    for (int chain = 0; chain < 9; chain++) names[5 + chain] = $sformatf("scan_out[%0d]", chain);

    if ($value$plusargs("undriven=%s", undriven)) begin
      if (undriven == "rst_n") float_rst_n = 1'b1;
      else if (undriven == "ring_rst_n") float_ring_rst_n = 1'b1;
      else $fatal(1, "RESET X FAIL: unknown reset %s", undriven);
      $display("%s is left undriven", undriven);
    end

    // Both resets are low from the start, through several edges of each
    // clock, and released after a falling edge of their own clock.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_running = 1'b1;

    repeat (RUN_CYCLES + 2) @(negedge clk);
    for (int index = 0; index < 14; index++) begin
      if (count[index] != 0) begin
        $display("%s unknown in %0d samples, first in cycle %0d after the release", names[index], count[index], first[index]);
      end
    end
    if (unknown != 0) $display("RESET X FAIL: %0d unknown samples", unknown);
    else $display("RESET X PASS");
    $finish;
  end

endmodule
