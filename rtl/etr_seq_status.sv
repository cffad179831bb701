// -----------------------------------------------------------------------------
// etr_seq_status.sv
// Configuration registers, status counters and packet fields
// -----------------------------------------------------------------------------

module etr_seq_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_transcoded,
  input  logic        count_forwarded,
  input  logic        count_dropped,
  input  logic        count_truncated,
  input  logic        count_config,
  input  logic        bin_count_inc,

  input  logic        apply,
  input  logic        ctrl_written,
  input  logic        enable_value,
  input  logic        clear_value,
  input  logic        interval_written,
  input  logic [15:0] interval_value,

  input  logic        slice_counted,
  output logic        status_due,

  input  logic [3:0]  chunk_index,
  output logic [15:0] chunk
);

  logic        status_enable;
  logic [15:0] status_interval;
  logic [15:0] interval_count;
  logic [16:0] interval_next;
  logic [16:0] interval_limit;
  logic        clear;
  logic        count_transcoded_q;
  logic        count_forwarded_q;
  logic        count_dropped_q;
  logic        count_truncated_q;
  logic        count_config_q;
  logic        apply_q;

  logic [31:0] slices_transcoded;
  logic [31:0] slices_forwarded;
  logic [31:0] slices_dropped;
  logic [31:0] slices_truncated;
  logic [31:0] config_packets;
  logic [31:0] bins_decoded;
  logic [2:0]  transcoded_ones_q;
  logic [2:0]  forwarded_ones_q;
  logic [2:0]  dropped_ones_q;
  logic [2:0]  truncated_ones_q;
  logic [2:0]  config_ones_q;

  // ---- Registered events ----------------------------------------------------

  // Events take effect one cycle late to keep the counter carries off the sequencer's
  // decode. The packet reads the counters several cycles later, and the written values
  // stay stable until the next unit starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_transcoded_q <= 1'b0;
      count_forwarded_q  <= 1'b0;
      count_dropped_q    <= 1'b0;
      count_truncated_q  <= 1'b0;
      count_config_q     <= 1'b0;
      apply_q            <= 1'b0;
    end else begin
      count_transcoded_q <= count_transcoded;
      count_forwarded_q  <= count_forwarded;
      count_dropped_q    <= count_dropped;
      count_truncated_q  <= count_truncated;
      count_config_q     <= count_config;
      apply_q            <= apply;
    end
  end

  // ---- Configuration registers ----------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_enable   <= 1'b0;
      status_interval <= 16'd1;
    end else if (apply_q) begin
      if (ctrl_written) begin
        status_enable <= enable_value;
      end
      if (interval_written) begin
        status_interval <= interval_value;
      end
    end
  end

  // ---- Status interval ------------------------------------------------------

  // An interval of 0 acts as 1, and a lowered interval takes effect at the next slice.
  // Every write of CTRL restarts the count.
  assign interval_next  = {1'b0, interval_count} + 17'd1;
  assign interval_limit = (status_interval == 16'd0) ? 17'd1 : {1'b0, status_interval};
  assign status_due     = status_enable && (interval_next >= interval_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (!status_enable || (apply_q && ctrl_written)) begin
      interval_count <= '0;
    end else if (slice_counted) begin
      if (status_due) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_next[15:0];
      end
    end
  end

  // ---- Counters -------------------------------------------------------------

  // Each bit toggles under the AND of every bit below it, which synthesis
  // builds as a tree. A plain adder maps to a 32-stage ripple here.
  function automatic logic [31:0] increment (input logic [31:0] value);
    logic [31:0] toggle;
    for (int i = 0; i < 32; i++) begin
      toggle[i] = &(value | ~((32'd1 << i) - 32'd1));
    end
    return value ^ toggle;
  endfunction

  // The slice and packet counters carry across bytes from flags registered a
  // cycle ahead, because a 32-bit carry chain placed over the sequencer missed
  // the clock by 0.68 ns (placement of cb0c653). A count event never comes in
  // the cycle after a change of its counter, so the flags are always current
  // when they are used. The assertions below hold this.
  function automatic logic [2:0] byte_ones (input logic [23:0] value);
    return {&value[23:16], &value[15:8], &value[7:0]};
  endfunction

  function automatic logic [31:0] increment_by_bytes (input logic [31:0] value,
                                                      input logic [2:0]  ones);
    logic [31:0] toggle;
    logic        lower;
    for (int i = 0; i < 32; i++) begin
      lower = 1'b1;
      for (int k = 0; k < i / 8; k++) begin
        lower = lower & ones[k];
      end
      toggle[i] = lower & (&(value[8 * (i / 8) +: 8] | ~((8'd1 << (i % 8)) - 8'd1)));
    end
    return value ^ toggle;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transcoded_ones_q <= '0;
      forwarded_ones_q  <= '0;
      dropped_ones_q    <= '0;
      truncated_ones_q  <= '0;
      config_ones_q     <= '0;
    end else begin
      transcoded_ones_q <= byte_ones(slices_transcoded[23:0]);
      forwarded_ones_q  <= byte_ones(slices_forwarded[23:0]);
      dropped_ones_q    <= byte_ones(slices_dropped[23:0]);
      truncated_ones_q  <= byte_ones(slices_truncated[23:0]);
      config_ones_q     <= byte_ones(config_packets[23:0]);
    end
  end

  // A packet that clears the counters is counted after the clear, so it reads 1.
  assign clear = apply_q && ctrl_written && clear_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_transcoded <= '0;
      slices_forwarded  <= '0;
      slices_dropped    <= '0;
      slices_truncated  <= '0;
      config_packets    <= '0;
    end else if (clear) begin
      slices_transcoded <= '0;
      slices_forwarded  <= '0;
      slices_dropped    <= '0;
      slices_truncated  <= '0;
      config_packets    <= {31'd0, count_config_q};
    end else begin
      if (count_transcoded_q) begin
        slices_transcoded <= increment_by_bytes(slices_transcoded, transcoded_ones_q);
      end
      if (count_forwarded_q) begin
        slices_forwarded <= increment_by_bytes(slices_forwarded, forwarded_ones_q);
      end
      if (count_dropped_q) begin
        slices_dropped <= increment_by_bytes(slices_dropped, dropped_ones_q);
      end
      if (count_truncated_q) begin
        slices_truncated <= increment_by_bytes(slices_truncated, truncated_ones_q);
      end
      if (count_config_q) begin
        config_packets <= increment_by_bytes(config_packets, config_ones_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_decoded <= '0;
    end else if (clear) begin
      bins_decoded <= '0;
    end else if (bin_count_inc) begin
      bins_decoded <= increment(bins_decoded);
    end
  end

  // ---- Packet fields --------------------------------------------------------

  always_comb begin
    case (chunk_index)
      4'd0:    chunk = 16'h4845;
      4'd1:    chunk = 16'h5452;
      4'd2:    chunk = 16'd24;
      4'd3:    chunk = slices_transcoded[31:16];
      4'd4:    chunk = slices_transcoded[15:0];
      4'd5:    chunk = slices_forwarded[31:16];
      4'd6:    chunk = slices_forwarded[15:0];
      4'd7:    chunk = slices_dropped[31:16];
      4'd8:    chunk = slices_dropped[15:0];
      4'd9:    chunk = slices_truncated[31:16];
      4'd10:   chunk = slices_truncated[15:0];
      4'd11:   chunk = config_packets[31:16];
      4'd12:   chunk = config_packets[15:0];
      4'd13:   chunk = bins_decoded[31:16];
      4'd14:   chunk = bins_decoded[15:0];
      default: chunk = 16'h8000;
    endcase
  end


  // ---- Counter flag checks ----------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      if (count_transcoded_q) begin
        assert (transcoded_ones_q == byte_ones(slices_transcoded[23:0]))
          else $error("etr_seq_status: stale byte flags of slices_transcoded");
      end
      if (count_forwarded_q) begin
        assert (forwarded_ones_q == byte_ones(slices_forwarded[23:0]))
          else $error("etr_seq_status: stale byte flags of slices_forwarded");
      end
      if (count_dropped_q) begin
        assert (dropped_ones_q == byte_ones(slices_dropped[23:0]))
          else $error("etr_seq_status: stale byte flags of slices_dropped");
      end
      if (count_truncated_q) begin
        assert (truncated_ones_q == byte_ones(slices_truncated[23:0]))
          else $error("etr_seq_status: stale byte flags of slices_truncated");
      end
      if (count_config_q) begin
        assert (config_ones_q == byte_ones(config_packets[23:0]))
          else $error("etr_seq_status: stale byte flags of config_packets");
      end
    end
  end

endmodule
