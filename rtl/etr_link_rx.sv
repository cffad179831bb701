// -----------------------------------------------------------------------------
// etr_link_rx.sv
// Input link and input buffer write half
// -----------------------------------------------------------------------------

module etr_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        buffer_hold,
  input  logic        buffer_run,

  // Input link
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // Input buffer write port
  output logic        ibuf_en,
  output logic [8:0]  ibuf_addr,
  output logic [31:0] ibuf_wdata,
  output logic [9:0]  ibuf_write_gray,
  input  logic [9:0]  ibuf_read_gray
);

  localparam logic [10:0] DEPTH = 11'd512;

  logic [9:0]  read_sync;
  logic [9:0]  read_gray_late;
  logic [9:0]  read_pointer;
  logic [9:0]  write_pointer;
  logic [9:0]  write_next;
  logic        word_valid;
  logic [31:0] word_data;
  logic        accept;
  logic [10:0] occupancy;

  function automatic logic [9:0] gray_to_binary (input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---- Read pointer from the core side --------------------------------------

  etr_sync2 #(.WIDTH(10)) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ibuf_read_gray),
    .q     (read_sync)
  );

  // The third stage lets buffer_hold close the port one edge before a
  // pointer cleared by a core reset can be used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_late <= '0;
      read_pointer   <= '0;
    end else begin
      read_gray_late <= read_sync;
      read_pointer   <= buffer_run ? gray_to_binary(read_gray_late) : '0;
    end
  end

  // ---- Port register --------------------------------------------------------

  // A word taken from the link is written to the macro one cycle later, so
  // the link's input delay never meets the macro's setup time.
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept && !buffer_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= in_data;
    end
  end

  // ---- Write pointer --------------------------------------------------------

  assign ibuf_en    = word_valid && !buffer_hold;
  assign ibuf_addr  = write_pointer[8:0];
  assign ibuf_wdata = word_data;
  assign write_next = write_pointer + {9'd0, ibuf_en};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      ibuf_write_gray <= '0;
    end else if (buffer_hold) begin
      write_pointer   <= '0;
      ibuf_write_gray <= '0;
    end else begin
      write_pointer   <= write_next;
      ibuf_write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // ---- Ready ----------------------------------------------------------------

  // Occupancy against the last read pointer seen
  assign occupancy = {1'b0, write_next - read_pointer} + {10'd0, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= buffer_run && (occupancy < DEPTH);
    end
  end

endmodule
