// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int MAX_CYCLES = 8192;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // chain list, by scan port
  bit               listed [PORTS];
  int               length [PORTS];
  bit               invert [PORTS];
  string            domain [PORTS];

  bit               stimulus [PORTS][MAX_CYCLES];
  logic             response [PORTS][MAX_CYCLES];

  // Both domains shift at 10 ns. Inputs change on the falling edge.
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  `SCAN_LEVEL dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    string       file_name;
    int          file;
    int          port;
    int          chain_length;
    int          chain_invert;
    string       chain_domain;
    int          longest = 0;
    int          window;
    int          cycles;
    int          failed = 0;
    logic [15:0] lfsr;

    // read the expected chains
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan-shift: no +chains= file given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan-shift: cannot read %s", file_name);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s\n", port, chain_length, chain_invert, chain_domain) == 4) begin
      if (port < 0 || port >= PORTS) begin
        $display("scan-shift: chain %0d is outside scan_in[%0d:0]", port, PORTS - 1);
        failed++;
        continue;
      end
      listed[port] = 1'b1;
      length[port] = chain_length;
      invert[port] = chain_invert[0];
      domain[port] = chain_domain;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);
    for (int k = 0; k < PORTS; k++) begin
      if (!listed[k]) begin
        $display("scan-shift: scan_in[%0d] has no entry in the chain list", k);
        failed++;
      end
    end

    // Build each stimulus from a flush of zeros, a walking one, an alternating
    // pattern and a pseudo-random stretch that differs between ports, so that
    // two swapped chains of equal length are still told apart.
    window = longest + 16;
    cycles = 5 * window;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    for (int k = 0; k < PORTS; k++) begin
      lfsr = 16'hace1 ^ 16'(k * 16'h1f35);
      for (int t = 0; t < cycles; t++) begin
        if (t < window) begin
          stimulus[k][t] = 1'b0;
        end else if (t < 2 * window) begin
          stimulus[k][t] = t == window;
        end else if (t < 3 * window) begin
          stimulus[k][t] = t[0];
        end else if (t < 4 * window) begin
          stimulus[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stimulus[k][t] = 1'b0;
        end
      end
    end
    $display("scan-shift: %0d scan ports, longest chain %0d flops, shifting %0d cycles with scan_en high",
             PORTS, longest, cycles);

    // shift, sampling the outputs just ahead of each rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int k = 0; k < PORTS; k++) scan_in[k] = stimulus[k][t];
      #4;
      for (int k = 0; k < PORTS; k++) response[k][t] = scan_out[k];
      if ((t + 1) % 1000 == 0) $display("scan-shift: %0d of %0d cycles shifted", t + 1, cycles);
    end

    // Measure each chain: the flush shows its polarity, the walking one its length.
    for (int k = 0; k < PORTS; k++) begin
      int   measured_length;
      logic measured_invert;
      int   mismatches;
      bit   pass;

      if (!listed[k]) continue;
      measured_invert = response[k][window - 1];
      measured_length = -1;
      for (int t = window; t < 2 * window; t++) begin
        if (response[k][t] !== measured_invert) begin
          measured_length = t - window;
          break;
        end
      end

      // compare every cycle after the flush with the stimulus delayed by the listed length
      mismatches = 0;
      for (int t = window; t < cycles; t++) begin
        if (t - length[k] >= 0 && response[k][t] !== (stimulus[k][t - length[k]] ^ invert[k])) mismatches++;
      end

      pass = measured_length == length[k] && measured_invert === invert[k] && mismatches == 0;
      if (!pass) failed++;
      $display("scan-shift: chain %2d  %-20s listed %4d %s, measured %4d %s, %0d bits differ  %s", k, domain[k],
               length[k], invert[k] ? "inverting" : "true     ", measured_length,
               measured_invert === 1'b1 ? "inverting" : measured_invert === 1'b0 ? "true     " : "unknown  ",
               mismatches, pass ? "pass" : "FAIL");
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan-shift: %0d chains failed", failed);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
