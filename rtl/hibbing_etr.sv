// -----------------------------------------------------------------------------
// hibbing_etr.sv
// CABAC-to-CAVLC entropy transcoder top level
// -----------------------------------------------------------------------------

module hibbing_etr #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    $error("hibbing_etr: LANES must be 1 to 3");
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic link_reset_n;
  logic core_busy;
  logic link_busy;
  logic core_hold;
  logic link_hold;
  logic core_run;
  logic link_run;
  logic core_flush;

  etr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  etr_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_reset_n)
  );

  // Each domain sees the other's reset only through a synchronizer, and
  // holds both bitstream buffer halves on its side empty meanwhile.
  etr_reset_bridge u_core_bridge (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .remote_busy (link_busy),
    .busy        (core_busy),
    .hold        (core_hold),
    .run         (core_run)
  );

  etr_reset_bridge u_link_bridge (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .remote_busy (core_busy),
    .busy        (link_busy),
    .hold        (link_hold),
    .run         (link_run)
  );

  // A link reset alone flushes the core pipeline and keeps its configuration
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_flush <= 1'b1;
    end else begin
      core_flush <= core_hold;
    end
  end

  // ===========================================================================
  // Input link and input buffer
  // ===========================================================================

  logic        ibuf_write_en;
  logic [8:0]  ibuf_write_addr;
  logic [31:0] ibuf_write_data;
  logic [9:0]  ibuf_write_gray;
  logic        ibuf_read_en;
  logic [8:0]  ibuf_read_addr;
  logic [31:0] ibuf_read_data;
  logic [9:0]  ibuf_read_gray;

  etr_link_rx u_link_rx (
    .clk             (link_clk),
    .rst_n           (link_reset_n),
    .buffer_hold     (link_hold),
    .buffer_run      (link_run),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .ibuf_en         (ibuf_write_en),
    .ibuf_addr       (ibuf_write_addr),
    .ibuf_wdata      (ibuf_write_data),
    .ibuf_write_gray (ibuf_write_gray),
    .ibuf_read_gray  (ibuf_read_gray)
  );

  etr_sram_2p_512x32 u_ibuf (
    .a_clk   (link_clk),
    .a_en    (ibuf_write_en),
    .a_addr  (ibuf_write_addr),
    .a_wdata (ibuf_write_data),
    .b_clk   (core_clk),
    .b_en    (ibuf_read_en),
    .b_addr  (ibuf_read_addr),
    .b_rdata (ibuf_read_data)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic [63:0] fe_window;
  logic [6:0]  fe_count;
  logic        fe_last;
  logic        fe_open;
  logic [2:0]  fe_align;
  logic [6:0]  fe_take;
  logic        fe_next;

  etr_front_end u_front_end (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .flush           (core_flush),
    .buffer_hold     (core_hold),
    .buffer_run      (core_run),
    .ibuf_en         (ibuf_read_en),
    .ibuf_addr       (ibuf_read_addr),
    .ibuf_rdata      (ibuf_read_data),
    .ibuf_read_gray  (ibuf_read_gray),
    .ibuf_write_gray (ibuf_write_gray),
    .fe_window       (fe_window),
    .fe_count        (fe_count),
    .fe_last         (fe_last),
    .fe_open         (fe_open),
    .fe_align        (fe_align),
    .fe_take         (fe_take),
    .fe_next         (fe_next)
  );

  // ===========================================================================
  // Sequencer and bin decoder
  // ===========================================================================

  logic         bin_busy;
  logic         slice_start;
  logic [1:0]   sl_type;
  logic [5:0]   sl_qp;
  logic [1:0]   sl_cabac_init_idc;
  logic         sl_field;
  logic [4:0]   sl_num_ref_l0;
  logic [4:0]   sl_num_ref_l1;
  logic         sl_transform_8x8;
  logic         sl_direct_8x8;
  logic [12:0]  sl_first_mb;
  logic [6:0]   sl_width_mbs;
  logic [13:0]  sl_size_mbs;
  logic         slice_done;
  logic         slice_error;
  logic         slice_empty;
  logic         bin_count_inc;

  logic [6:0]   seq_fe_take;
  logic         seq_fe_next;
  logic         seq_wr_valid;
  logic [31:0]  seq_wr_data;
  logic         seq_wr_commit;
  logic         seq_wr_rollback;
  logic [2:0]   seq_nbr_en;
  logic [2:0]   seq_nbr_we;
  logic [23:0]  seq_nbr_addr;
  logic [191:0] seq_nbr_wdata;

  logic [6:0]   bin_fe_take;
  logic         bin_fe_next;
  logic         bin_wr_valid;
  logic [31:0]  bin_wr_data;
  logic         bin_wr_commit;
  logic         bin_wr_rollback;
  logic [2:0]   bin_nbr_en;
  logic [2:0]   bin_nbr_we;
  logic [23:0]  bin_nbr_addr;
  logic [191:0] bin_nbr_wdata;

  logic         wr_ready;
  logic [191:0] nbr_rdata;

  etr_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .flush             (core_flush),
    .fe_window         (fe_window),
    .fe_count          (fe_count),
    .fe_last           (fe_last),
    .fe_open           (fe_open),
    .fe_align          (fe_align),
    .fe_take           (seq_fe_take),
    .fe_next           (seq_fe_next),
    .wr_valid          (seq_wr_valid),
    .wr_data           (seq_wr_data),
    .wr_ready          (wr_ready),
    .wr_commit         (seq_wr_commit),
    .wr_rollback       (seq_wr_rollback),
    .bin_busy          (bin_busy),
    .slice_start       (slice_start),
    .sl_type           (sl_type),
    .sl_qp             (sl_qp),
    .sl_cabac_init_idc (sl_cabac_init_idc),
    .sl_field          (sl_field),
    .sl_num_ref_l0     (sl_num_ref_l0),
    .sl_num_ref_l1     (sl_num_ref_l1),
    .sl_transform_8x8  (sl_transform_8x8),
    .sl_direct_8x8     (sl_direct_8x8),
    .sl_first_mb       (sl_first_mb),
    .sl_width_mbs      (sl_width_mbs),
    .sl_size_mbs       (sl_size_mbs),
    .slice_done        (slice_done),
    .slice_error       (slice_error),
    .bin_count_inc     (bin_count_inc),
    .bin_commit        (bin_wr_commit),
    .slice_empty       (slice_empty),
    .nbr_en            (seq_nbr_en),
    .nbr_we            (seq_nbr_we),
    .nbr_addr          (seq_nbr_addr),
    .nbr_wdata         (seq_nbr_wdata),
    .nbr_rdata         (nbr_rdata)
  );

  etr_bin_decoder u_bin_decoder (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .flush             (core_flush),
    .test_enable       (scan_en),
    .fe_window         (fe_window),
    .fe_count          (fe_count),
    .fe_last           (fe_last),
    .fe_open           (fe_open),
    .fe_align          (fe_align),
    .fe_take           (bin_fe_take),
    .fe_next           (bin_fe_next),
    .slice_start       (slice_start),
    .sl_type           (sl_type),
    .sl_qp             (sl_qp),
    .sl_cabac_init_idc (sl_cabac_init_idc),
    .sl_field          (sl_field),
    .sl_num_ref_l0     (sl_num_ref_l0),
    .sl_num_ref_l1     (sl_num_ref_l1),
    .sl_transform_8x8  (sl_transform_8x8),
    .sl_direct_8x8     (sl_direct_8x8),
    .sl_first_mb       (sl_first_mb),
    .sl_width_mbs      (sl_width_mbs),
    .sl_size_mbs       (sl_size_mbs),
    .slice_done        (slice_done),
    .slice_error       (slice_error),
    .bin_count_inc     (bin_count_inc),
    .wr_valid          (bin_wr_valid),
    .wr_data           (bin_wr_data),
    .wr_ready          (wr_ready),
    .wr_commit         (bin_wr_commit),
    .wr_rollback       (bin_wr_rollback),
    .nbr_en            (bin_nbr_en),
    .nbr_we            (bin_nbr_we),
    .nbr_addr          (bin_nbr_addr),
    .nbr_wdata         (bin_nbr_wdata),
    .nbr_rdata         (nbr_rdata)
  );

  // Window owner: the bin decoder from the cycle after slice_start through
  // the cycle of slice_done, the sequencer otherwise
  assign fe_take = bin_busy ? bin_fe_take : seq_fe_take;
  assign fe_next = bin_busy ? bin_fe_next : seq_fe_next;

  // ===========================================================================
  // Neighbor macros
  // ===========================================================================

  logic [2:0]   nbr_en;
  logic [2:0]   nbr_we;
  logic [23:0]  nbr_addr;
  logic [191:0] nbr_wdata;

  // The sequencer reaches its parameter sets only between slices
  assign nbr_en    = bin_busy ? bin_nbr_en    : seq_nbr_en;
  assign nbr_we    = bin_busy ? bin_nbr_we    : seq_nbr_we;
  assign nbr_addr  = bin_busy ? bin_nbr_addr  : seq_nbr_addr;
  assign nbr_wdata = bin_busy ? bin_nbr_wdata : seq_nbr_wdata;

  etr_sram_1p_256x64 u_nbr0 (
    .clk   (core_clk),
    .en    (nbr_en[0]),
    .we    (nbr_we[0]),
    .addr  (nbr_addr[7:0]),
    .wdata (nbr_wdata[63:0]),
    .rdata (nbr_rdata[63:0])
  );

  etr_sram_1p_256x64 u_nbr1 (
    .clk   (core_clk),
    .en    (nbr_en[1]),
    .we    (nbr_we[1]),
    .addr  (nbr_addr[15:8]),
    .wdata (nbr_wdata[127:64]),
    .rdata (nbr_rdata[127:64])
  );

  etr_sram_1p_256x64 u_nbr2 (
    .clk   (core_clk),
    .en    (nbr_en[2]),
    .we    (nbr_we[2]),
    .addr  (nbr_addr[23:16]),
    .wdata (nbr_wdata[191:128]),
    .rdata (nbr_rdata[191:128])
  );

  // ===========================================================================
  // Record buffer
  // ===========================================================================

  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_commit;
  logic        wr_rollback;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready;

  // A slice that fails before its first macroblock keeps its SLICE_END
  // uncommitted, so the sequencer can roll the whole unit back.
  assign wr_valid    = bin_busy ? bin_wr_valid    : seq_wr_valid;
  assign wr_data     = bin_busy ? bin_wr_data     : seq_wr_data;
  assign wr_commit   = bin_busy ? (bin_wr_commit && !slice_empty) : seq_wr_commit;
  assign wr_rollback = bin_busy ? bin_wr_rollback : seq_wr_rollback;

  etr_record_buffer u_record_buffer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .flush       (core_flush),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_commit   (wr_commit),
    .wr_rollback (wr_rollback),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready)
  );

  // ===========================================================================
  // Encoder and packer
  // ===========================================================================

  logic        chunk_valid;
  logic        chunk_ready;
  logic [1:0]  chunk_kind;
  logic [5:0]  chunk_length;
  logic [31:0] chunk_data;
  logic        ob_valid;
  logic [31:0] ob_data;
  logic        ob_ready;

  etr_cavlc_encoder #(
    .LANES (LANES)
  ) u_cavlc_encoder (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .flush        (core_flush),
    .test_enable  (scan_en),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_kind   (chunk_kind),
    .chunk_length (chunk_length),
    .chunk_data   (chunk_data)
  );

  etr_packer u_packer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .flush        (core_flush),
    .test_enable  (scan_en),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_kind   (chunk_kind),
    .chunk_length (chunk_length),
    .chunk_data   (chunk_data),
    .ob_valid     (ob_valid),
    .ob_data      (ob_data),
    .ob_ready     (ob_ready)
  );

  // ===========================================================================
  // Output buffer write half
  // ===========================================================================

  logic [9:0]  obuf_write_pointer;
  logic [9:0]  obuf_write_next;
  logic [9:0]  obuf_write_gray;
  logic [9:0]  obuf_read_sync;
  logic [9:0]  obuf_read_gray_late;
  logic [9:0]  obuf_read_pointer;
  logic [9:0]  obuf_read_gray;
  logic        obuf_word_valid;
  logic [31:0] obuf_word_data;
  logic        obuf_write_en;
  logic [10:0] obuf_occupancy;
  logic        obuf_read_en;
  logic [8:0]  obuf_read_addr;
  logic [31:0] obuf_read_data;

  function automatic logic [9:0] gray_to_binary (input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  etr_sync2 #(.WIDTH(10)) u_obuf_read_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (obuf_read_gray),
    .q     (obuf_read_sync)
  );

  // The third stage lets core_hold close the writer one edge before a
  // pointer cleared by a link reset can be used.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      obuf_read_gray_late <= '0;
      obuf_read_pointer   <= '0;
    end else begin
      obuf_read_gray_late <= obuf_read_sync;
      obuf_read_pointer   <= core_run ? gray_to_binary(obuf_read_gray_late) : '0;
    end
  end

  // A packer word is registered before it reaches the macro
  assign obuf_occupancy = {1'b0, obuf_write_pointer - obuf_read_pointer} + {10'd0, obuf_word_valid};
  assign ob_ready       = core_run && (obuf_occupancy < 11'd512);
  assign obuf_write_en  = obuf_word_valid && !core_hold;
  assign obuf_write_next = obuf_write_pointer + {9'd0, obuf_write_en};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      obuf_word_valid    <= 1'b0;
      obuf_write_pointer <= '0;
      obuf_write_gray    <= '0;
    end else if (core_hold) begin
      obuf_word_valid    <= 1'b0;
      obuf_write_pointer <= '0;
      obuf_write_gray    <= '0;
    end else begin
      obuf_word_valid    <= ob_valid && ob_ready;
      obuf_write_pointer <= obuf_write_next;
      obuf_write_gray    <= obuf_write_next ^ (obuf_write_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ob_valid && ob_ready) begin
      obuf_word_data <= ob_data;
    end
  end

  etr_sram_2p_512x32 u_obuf (
    .a_clk   (core_clk),
    .a_en    (obuf_write_en),
    .a_addr  (obuf_write_pointer[8:0]),
    .a_wdata (obuf_word_data),
    .b_clk   (link_clk),
    .b_en    (obuf_read_en),
    .b_addr  (obuf_read_addr),
    .b_rdata (obuf_read_data)
  );

  // ===========================================================================
  // Output link
  // ===========================================================================

  etr_link_tx u_link_tx (
    .clk             (link_clk),
    .rst_n           (link_reset_n),
    .buffer_hold     (link_hold),
    .buffer_run      (link_run),
    .obuf_en         (obuf_read_en),
    .obuf_addr       (obuf_read_addr),
    .obuf_rdata      (obuf_read_data),
    .obuf_read_gray  (obuf_read_gray),
    .obuf_write_gray (obuf_write_gray),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched by the flow after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
