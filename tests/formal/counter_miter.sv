// -----------------------------------------------------------------------------
// counter_miter.sv
// Status counters against plain 32-bit counts, as the status packet reads them
// -----------------------------------------------------------------------------

module counter_miter (
  input  logic        clk,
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
  input  logic [3:0]  chunk_index
);

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        status_due;
  logic [15:0] chunk;

  etr_seq_status u_status (
    .clk              (clk),
    .rst_n            (started),
    .count_transcoded (count_transcoded),
    .count_forwarded  (count_forwarded),
    .count_dropped    (count_dropped),
    .count_truncated  (count_truncated),
    .count_config     (count_config),
    .bin_count_inc    (bin_count_inc),
    .apply            (apply),
    .ctrl_written     (ctrl_written),
    .enable_value     (enable_value),
    .clear_value      (clear_value),
    .interval_written (interval_written),
    .interval_value   (interval_value),
    .slice_counted    (slice_counted),
    .status_due       (status_due),
    .chunk_index      (chunk_index),
    .chunk            (chunk)
  );

  // Plain counts of the same events, one cycle late as in the unit, with
  // the clear of section 6 of the interface document: a packet that clears
  // the counters is counted after the clear
  logic        event_q [5];
  logic [31:0] count_q [6];
  logic        clear;
  logic [4:0]  events;

  assign events = {count_config, count_truncated, count_dropped, count_forwarded, count_transcoded};
  assign clear  = u_status.apply_q && ctrl_written && clear_value;

  always_ff @(posedge clk) begin
    if (!started) begin
      for (int k = 0; k < 5; k++) begin
        event_q[k] <= 1'b0;
      end
      for (int k = 0; k < 6; k++) begin
        count_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 5; k++) begin
        event_q[k] <= events[k];
      end
      if (clear) begin
        for (int k = 0; k < 4; k++) begin
          count_q[k] <= '0;
        end
        count_q[4] <= {31'd0, event_q[4]};
        count_q[5] <= '0;
      end else begin
        for (int k = 0; k < 5; k++) begin
          if (event_q[k]) begin
            count_q[k] <= count_q[k] + 32'd1;
          end
        end
        if (bin_count_inc) begin
          count_q[5] <= count_q[5] + 32'd1;
        end
      end
    end
  end

  // Packet field of each chunk index, in the order of the status packet
  logic [15:0] expected;

  always @* begin
    case (chunk_index)
      4'd0:    expected = 16'h4845;
      4'd1:    expected = 16'h5452;
      4'd2:    expected = 16'd24;
      4'd3:    expected = count_q[0][31:16];
      4'd4:    expected = count_q[0][15:0];
      4'd5:    expected = count_q[1][31:16];
      4'd6:    expected = count_q[1][15:0];
      4'd7:    expected = count_q[2][31:16];
      4'd8:    expected = count_q[2][15:0];
      4'd9:    expected = count_q[3][31:16];
      4'd10:   expected = count_q[3][15:0];
      4'd11:   expected = count_q[4][31:16];
      4'd12:   expected = count_q[4][15:0];
      4'd13:   expected = count_q[5][31:16];
      4'd14:   expected = count_q[5][15:0];
      default: expected = 16'h8000;
    endcase
  end

  // The sequencer raises a count event of a counter at most once in two
  // cycles, and never together with the clear, so each event meets byte
  // flags of the counter's current value (the rule the unit's own
  // assertions check in every bench run). No other input is constrained.
  always @* begin
    if (started) begin
      for (int k = 0; k < 5; k++) begin
        assume (!(events[k] && (event_q[k] || clear)));
      end

      // The packet's fields, every bit of every counter
      assert (chunk == expected);

      // The unit's counters, so that induction need not start from reset
      assert (u_status.slices_transcoded == count_q[0]);
      assert (u_status.slices_forwarded == count_q[1]);
      assert (u_status.slices_dropped == count_q[2]);
      assert (u_status.slices_truncated == count_q[3]);
      assert (u_status.config_packets == count_q[4]);
      assert (u_status.bins_decoded == count_q[5]);
      assert (u_status.count_transcoded_q == event_q[0]);
      assert (u_status.count_forwarded_q == event_q[1]);
      assert (u_status.count_dropped_q == event_q[2]);
      assert (u_status.count_truncated_q == event_q[3]);
      assert (u_status.count_config_q == event_q[4]);
    end
  end

endmodule
