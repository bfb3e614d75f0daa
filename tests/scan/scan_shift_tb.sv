// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 16384;
  localparam int Margin = 256;
  localparam int MinCompared = 64;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  int               stitched [Chains];
  int               inverters [Chains];
  logic [Chains-1:0] sent [MaxCycles];
  logic [Chains-1:0] seen [MaxCycles];
  logic [30:0]      pattern [Chains];
  int               cycles;
  int               failures;

  // Leave the functional ports open: with scan_en high no flop samples them
  mds dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock at 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Read the stitched lengths
  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inverting;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < Chains; i++) begin
      stitched[i] = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverting) == 3) begin
      stitched[chain] = flops;
      inverters[chain] = inverting;
    end
    $fclose(file);
  endtask

  // Find the delay at which a chain's output repeats its input
  // Gives -1 if no delay leaves at least MinCompared bits that all match.
  task automatic measure(input int chain, output int measured, output logic inverted);
    measured = -1;
    inverted = 1'b0;
    for (int delay = 1; delay <= cycles - MinCompared; delay++) begin
      logic polarity;
      bit   match;
      polarity = seen[delay][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if ((seen[t][chain] ^ sent[t - delay][chain]) !== polarity) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        measured = delay;
        inverted = polarity;
        return;
      end
    end
  endtask

  initial begin
    int longest;

    read_chains();
    longest = 0;
    for (int i = 0; i < Chains; i++) begin
      if (stitched[i] < 1) begin
        $display("SHIFT FAIL: no stitched length for chain %0d", i);
        $finish;
      end
      longest = stitched[i] > longest ? stitched[i] : longest;
    end
    cycles = longest + Margin;
    if (cycles > MaxCycles) begin
      $display("SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MaxCycles);
      $finish;
    end

    // Seed one sequence a chain, none of them zero
    for (int i = 0; i < Chains; i++) begin
      pattern[i] = 31'h1234567 * (i + 1) + 31'h55;
    end

    // Enter shift mode with the reset released
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan-shift: shifting %0d cycles at 100 MHz, longest chain %0d flops", cycles, longest);

    // Shift, driving and sampling at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int i = 0; i < Chains; i++) begin
        pattern[i] = {pattern[i][29:0], pattern[i][30] ^ pattern[i][27]};
        scan_in[i] = pattern[i][0];
      end
      sent[t] = scan_in;
      if ((t + 1) % 500 == 0) begin
        $display("scan-shift: %0d of %0d cycles", t + 1, cycles);
      end
    end

    // Compare every chain with its stitched length and inversion
    failures = 0;
    for (int i = 0; i < Chains; i++) begin
      int   measured;
      logic inverted;
      logic expected;
      measure(i, measured, inverted);
      expected = (stitched[i] + inverters[i]) % 2 == 1;
      if (measured < 0) begin
        $display("scan-shift: chain %0d FAIL: scan_out[%0d] never repeats scan_in[%0d], stitched %0d flops",
                 i, i, i, stitched[i]);
        failures++;
      end else if (measured != stitched[i] || inverted != expected) begin
        $display("scan-shift: chain %0d FAIL: measured %0d flops %0s, stitched %0d flops %0s",
                 i, measured, inverted ? "inverting" : "not inverting",
                 stitched[i], expected ? "inverting" : "not inverting");
        failures++;
      end else begin
        $display("scan-shift: chain %0d measured %0d flops, stitched %0d, %0s, %0d bits compared",
                 i, measured, stitched[i], inverted ? "inverting" : "not inverting", cycles - measured);
      end
    end

    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains broken", failures, Chains);
    end
    $finish;
  end

endmodule
