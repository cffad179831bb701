// -----------------------------------------------------------------------------
// handoff_top.v
// Chip-level stand-in that instantiates the hardened block
// -----------------------------------------------------------------------------

module handoff_top (core_clk, link_clk, core_rst_n, link_rst_n, in_data, in_valid, in_ready,
                    out_data, out_valid, out_ready, scan_en, scan_mode, scan_in, scan_out);
  input         core_clk;
  input         link_clk;
  input         core_rst_n;
  input         link_rst_n;
  input  [31:0] in_data;
  input         in_valid;
  output        in_ready;
  output [31:0] out_data;
  output        out_valid;
  input         out_ready;
  input         scan_en;
  input         scan_mode;
  input  [7:0]  scan_in;
  output [7:0]  scan_out;

  hibbing_etr u_etr (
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
endmodule
