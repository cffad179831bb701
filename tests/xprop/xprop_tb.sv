// -----------------------------------------------------------------------------
// xprop_tb.sv
// Unknown values at the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD  = 8.333;
  localparam real LINK_PERIOD  = 12.345;
  localparam int  RESET_CYCLES = 20;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  DRAIN_CYCLES = 2000;
  localparam int  STREAM_WORDS = 4096;
  localparam int  WATCHDOG     = 60000;
  localparam int  REPORT_LIMIT = 8;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) link_clk = ~link_clk;

  logic [31:0] stream [STREAM_WORDS];
  int          stream_words;
  bit          checking;
  int          samples;
  int          unknown;
  int          reported;
  int          words_out;
  int          idle;

  // Annex B bytes, four to a word with the first in bits 31:24, closed by a start code
  task automatic load_stream(input string path);
    int file;
    int value;
    int bytes;
    logic [31:0] word;
    file = $fopen(path, "rb");
    if (file == 0) begin
      $display("XPROP ERROR cannot open %s", path);
      $finish;
    end
    bytes = 0;
    word = '0;
    stream_words = 0;
    value = $fgetc(file);
    while (value >= 0) begin
      word = {word[23:0], value[7:0]};
      bytes++;
      if (bytes % 4 == 0) begin
        stream[stream_words++] = word;
        word = '0;
      end
      value = $fgetc(file);
    end
    $fclose(file);
    if (bytes % 4 != 0) begin
      stream[stream_words++] = word << (8 * (4 - bytes % 4));
    end
    stream[stream_words++] = 32'h0000_0001;
    $display("XPROP STREAM %0d bytes %0d words", bytes, stream_words);
  endtask

  // Every output, sampled on both clocks
  task automatic sample(input string clock);
    logic [41:0] outputs;
    outputs = {in_ready, out_valid, out_data, scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("XPROP UNKNOWN at %0.3f ns (%s) in_ready %b out_valid %b out_data %h scan_out %b",
                 $realtime, clock, in_ready, out_valid, out_data, scan_out);
      end
    end
  endtask

  always @(negedge link_clk) begin
    if (checking) begin
      sample("link_clk");
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      sample("core_clk");
    end
  end

  always @(posedge link_clk) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      words_out++;
    end
  end

  initial begin
    string path;
    int cycle;

    if (!$value$plusargs("stream=%s", path)) begin
      $display("XPROP ERROR no +stream");
      $finish;
    end
    load_stream(path);
    checking = 1'b0;
    samples = 0;
    unknown = 0;
    reported = 0;
    words_out = 0;

    // Both resets applied, then released one after the other
    repeat (RESET_CYCLES) @(posedge link_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    checking = 1'b1;

    // Idle with the inputs held
    repeat (IDLE_CYCLES) @(posedge link_clk);

    // One small stream
    for (int word = 0; word < stream_words; word++) begin
      @(negedge link_clk);
      in_data  = stream[word];
      in_valid = 1'b1;
      cycle = 0;
      @(posedge link_clk);
      while (in_ready !== 1'b1) begin
        cycle++;
        if (cycle > WATCHDOG) begin
          $display("XPROP ERROR input stalled at word %0d", word);
          $finish;
        end
        @(posedge link_clk);
      end
    end
    @(negedge link_clk);
    in_valid = 1'b0;
    in_data  = '0;

    // Drain until the output has been quiet for a while
    idle = 0;
    cycle = 0;
    while (idle < DRAIN_CYCLES && cycle < WATCHDOG) begin
      @(posedge link_clk);
      idle = (out_valid === 1'b1) ? 0 : idle + 1;
      cycle++;
    end

    $display("XPROP SAMPLES %0d unknown %0d words_out %0d", samples, unknown, words_out);
    if (unknown == 0 && words_out > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
