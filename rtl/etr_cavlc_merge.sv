// ----------------------------------------------------------------------------
// etr_cavlc_merge.sv
// Merges lane and header chunks in stream order
// ----------------------------------------------------------------------------

module etr_cavlc_merge #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic                        test_enable,
  input  logic                        order_valid,
  output logic                        order_ready,
  input  logic [1:0]                  order_source,
  input  logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_ready,
  input  logic [LANES-1:0][5:0]       lane_length,
  input  logic [LANES-1:0][31:0]      lane_data,
  input  logic [LANES-1:0]            lane_last,
  input  logic                        header_valid,
  output logic                        header_ready,
  input  logic [1:0]                  header_kind,
  input  logic [5:0]                  header_length,
  input  logic [31:0]                 header_data,
  input  logic                        header_last,
  output logic                        chunk_valid,
  input  logic                        chunk_ready,
  output logic [1:0]                  chunk_kind,
  output logic [5:0]                  chunk_length,
  output logic [31:0]                 chunk_data
);

  localparam logic [1:0] SOURCE_HEADER = 2'd3;

  logic       order_head_valid;
  logic       order_pop;
  logic [1:0] source;
  logic       selected_last;
  logic       empty;
  logic       selected_valid;

  etr_cavlc_fifo #(
    .WIDTH (2),
    .DEPTH (8)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (order_valid),
    .in_ready    (order_ready),
    .in_data     (order_source),
    .out_valid   (order_head_valid),
    .out_ready   (order_pop),
    .out_data    (source)
  );

  // Source selection
  always_comb begin
    selected_valid = 1'b0;
    chunk_kind = 2'd0;
    chunk_length = header_length;
    chunk_data = header_data;
    selected_last = header_last;
    if (order_head_valid && (source == SOURCE_HEADER)) begin
      selected_valid = header_valid;
      chunk_kind = header_kind;
    end else if (order_head_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(source) == lane) begin
          selected_valid = lane_valid[lane];
          chunk_length = lane_length[lane];
          chunk_data = lane_data[lane];
          selected_last = lane_last[lane];
        end
      end
    end
  end

  // The empty chunk that closes a group of header codes is dropped here
  assign empty = (chunk_kind == 2'd0) && (chunk_length == 6'd0);
  assign chunk_valid = selected_valid && !empty;
  assign order_pop = selected_valid && (chunk_ready || empty) && selected_last;

  always_comb begin
    header_ready = order_head_valid && (source == SOURCE_HEADER) && (chunk_ready || empty);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = order_head_valid && (int'(source) == lane) && (chunk_ready || empty);
    end
  end

endmodule
