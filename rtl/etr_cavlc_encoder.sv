// ----------------------------------------------------------------------------
// etr_cavlc_encoder.sv
// CAVLC encoder: record reader, header writer, block lanes
// ----------------------------------------------------------------------------

module etr_cavlc_encoder #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_ready,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [1:0]  chunk_kind,
  output logic [5:0]  chunk_length,
  output logic [31:0] chunk_data
);

  // One lane must hold a whole 8x8 block, two or more lanes share it
  localparam int DEPTH = (LANES == 1) ? 64 : 32;
  localparam int AW = $clog2(DEPTH);

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    $error("etr_cavlc_encoder: LANES must be 1 to 3");
  end

  logic                            cmd_valid;
  logic                            cmd_ready;
  logic [3:0]                      cmd_op;
  logic [4:0]                      cmd_param;
  logic [23:0]                     cmd_value;
  logic                            order_valid;
  logic                            order_ready;
  logic [1:0]                      order_source;
  logic [LANES-1:0]                desc_valid;
  logic [LANES-1:0]                desc_ready;
  logic [25:0]                     desc_data;
  logic [LANES-1:0][AW:0]          alloc_base;
  logic [LANES-1:0][AW:0]          read_position;
  logic [1:0]                      write_valid;
  logic [1:0][1:0]                 write_lane;
  logic [1:0][AW-1:0]              write_address;
  logic [1:0][15:0]                write_level;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                lane_ready;
  logic [LANES-1:0][5:0]           lane_length;
  logic [LANES-1:0][31:0]          lane_data;
  logic [LANES-1:0]                lane_last;
  logic [LANES-1:0]                table_turn;
  logic [LANES-1:0][9:0]           token_request;
  logic [LANES-1:0][8:0]           zeros_request;
  logic [20:0]                     token_entry;
  logic [13:0]                     zeros_entry;
  logic                            header_valid;
  logic                            header_ready;
  logic [1:0]                      header_kind;
  logic [5:0]                      header_length;
  logic [31:0]                     header_data;
  logic                            header_last;

  // Record reader
  etr_cavlc_dispatch #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .test_enable   (test_enable),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_param     (cmd_param),
    .cmd_value     (cmd_value),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_source  (order_source),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .alloc_base    (alloc_base),
    .read_position (read_position),
    .write_valid   (write_valid),
    .write_lane    (write_lane),
    .write_address (write_address),
    .write_level   (write_level)
  );

  // Header elements
  etr_cavlc_header u_header (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .test_enable  (test_enable),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_param    (cmd_param),
    .cmd_value    (cmd_value),
    .chunk_valid  (header_valid),
    .chunk_ready  (header_ready),
    .chunk_kind   (header_kind),
    .chunk_length (header_length),
    .chunk_data   (header_data),
    .chunk_last   (header_last)
  );

  // Block lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] lane_write;

    assign lane_write[0] = write_valid[0] && (write_lane[0] == 2'(lane));
    assign lane_write[1] = write_valid[1] && (write_lane[1] == 2'(lane));

    etr_cavlc_lane #(
      .DEPTH (DEPTH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush         (flush),
      .test_enable   (test_enable),
      .desc_valid    (desc_valid[lane]),
      .desc_ready    (desc_ready[lane]),
      .desc_data     (desc_data),
      .alloc_base    (alloc_base[lane]),
      .read_position (read_position[lane]),
      .write_valid   (lane_write),
      .write_address (write_address),
      .write_level   (write_level),
      .table_turn    (table_turn[lane]),
      .token_request (token_request[lane]),
      .zeros_request (zeros_request[lane]),
      .token_entry   (token_entry),
      .zeros_entry   (zeros_entry),
      .chunk_valid   (lane_valid[lane]),
      .chunk_ready   (lane_ready[lane]),
      .chunk_length  (lane_length[lane]),
      .chunk_data    (lane_data[lane]),
      .chunk_last    (lane_last[lane])
    );
  end

  // Tables shared by the lanes
  etr_cavlc_table_share #(
    .LANES (LANES)
  ) u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .token_request (token_request),
    .zeros_request (zeros_request),
    .turn          (table_turn),
    .token_entry   (token_entry),
    .zeros_entry   (zeros_entry)
  );

  // Stream order
  etr_cavlc_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .test_enable   (test_enable),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_source  (order_source),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_length   (lane_length),
    .lane_data     (lane_data),
    .lane_last     (lane_last),
    .header_valid  (header_valid),
    .header_ready  (header_ready),
    .header_kind   (header_kind),
    .header_length (header_length),
    .header_data   (header_data),
    .header_last   (header_last),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_kind    (chunk_kind),
    .chunk_length  (chunk_length),
    .chunk_data    (chunk_data)
  );

endmodule
