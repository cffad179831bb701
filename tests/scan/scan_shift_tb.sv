// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 8;
  localparam int MAX_BITS  = 4096;
  localparam real PERIOD   = 40.0;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hibbing_etr dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) link_clk = ~link_clk;

  int          length   [CHAINS];
  int          inverted [CHAINS];
  logic [31:0] lfsr     [CHAINS];
  logic [MAX_BITS-1:0] sent [CHAINS];
  logic [MAX_BITS-1:0] seen [CHAINS];
  int          cycles;
  int          failures;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Smallest lag at which the output repeats the input with no unknown bit
  function automatic int lag_of(input int chain);
    logic match;
    for (int lag = 0; lag < cycles - 64; lag++) begin
      match = 1'b1;
      for (int k = lag; k < cycles && match; k++) begin
        if (seen[chain][k] !== (sent[chain][k - lag] ^ inverted[chain][0])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int value;
    longest = 0;
    failures = 0;

    // Chain lengths from the database
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    cycles = longest + 256;
    if (cycles > MAX_BITS) begin
      $display("SCAN ERROR chains longer than %0d bits", MAX_BITS - 256);
      $finish;
    end

    // Shift: drive and sample between rising edges
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        sent[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    // The output must repeat the input exactly chain-length cycles later
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int lag;
      errors = 0;
      for (int k = length[chain]; k < cycles; k++) begin
        if (seen[chain][k] !== (sent[chain][k - length[chain]] ^ inverted[chain][0])) begin
          errors++;
        end
      end
      lag = lag_of(chain);
      $display("SCAN CHAIN %0d length %0d lag %0d errors %0d of %0d", chain, length[chain], lag, errors,
               cycles - length[chain]);
      if (errors != 0 || lag != length[chain]) begin
        failures++;
      end
    end
    $display("SCAN CYCLES %0d", cycles);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
