// -----------------------------------------------------------------------------
// etr_bin_ctx_store.sv
// Context stores, initialization and register file load
// -----------------------------------------------------------------------------

module etr_bin_ctx_store
  import etr_bin_pkg::*;
  import etr_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        start,
  input  logic [1:0]  slice_type,
  input  logic [1:0]  cabac_init_idc,
  input  logic [5:0]  qp,
  input  logic        field,
  output logic        ready,

  output logic        load,
  output logic [6:0]  load_step,
  output logic [15:0] load_a,
  output logic [15:0] load_b
);

  localparam logic [7:0] LAST_WORD = 8'd229;
  localparam logic [6:0] LAST_STEP = 7'd74;

  typedef enum logic [1:0] {
    CS_IDLE,
    CS_INIT,
    CS_LOAD,
    CS_READY
  } phase_t;

  phase_t      phase_q;
  logic [1:0]  valid_q;
  logic [7:0]  key_q [2];
  logic        recent_q;
  logic        store_q;
  logic [7:0]  key_new_q;
  logic [1:0]  type_q;
  logic        field_q;
  logic [7:0]  word_q;
  logic        fill_q;
  logic [7:0]  fill_word_q;
  logic [15:0] mn_even_q;
  logic [15:0] mn_odd_q;
  logic [6:0]  step_q;
  logic        issue_q;
  logic [1:0]  flight_q;
  logic [6:0]  flight_step_q [2];

  logic [1:0]  init_table;
  logic [7:0]  key_new;
  logic        hit0;
  logic        hit1;
  logic        issue;
  logic        fill_write;
  logic [15:0] fill_data;
  logic [7:0]  pair_a;
  logic [7:0]  pair_b;
  logic [7:0]  read_addr_a;
  logic [7:0]  read_addr_b;
  logic [15:0] rdata_a [2];
  logic [15:0] rdata_b [2];

  // ---- Store selection --------------------------------------------------------

  // Each store keeps the table and SliceQPY it was filled with. Nothing is
  // written back during a slice, so a store stays valid for every later slice
  // with the same key, and only a miss refills the least recently used one.
  assign init_table = (slice_type == SLICE_I) ? 2'd0 : cabac_init_idc + 2'd1;
  assign key_new    = {init_table, qp};
  assign hit0       = valid_q[0] && (key_q[0] == key_new);
  assign hit1       = valid_q[1] && (key_q[1] == key_new);

  // ---- Initialization ---------------------------------------------------------

  function automatic logic [6:0] init_state (input logic [15:0] mn, input logic [5:0] slice_qp);
    logic signed [7:0]  m;
    logic signed [7:0]  n;
    logic signed [14:0] product;
    logic signed [10:0] pre;
    logic [6:0]         clipped;
    m       = mn[15:8];
    n       = mn[7:0];
    product = m * $signed({1'b0, slice_qp});
    pre     = 11'(product >>> 4) + 11'(n);
    if (pre < 11'sd1) begin
      clipped = 7'd1;
    end else if (pre > 11'sd126) begin
      clipped = 7'd126;
    end else begin
      clipped = pre[6:0];
    end
    if (clipped <= 7'd63) begin
      return {1'b0, 6'(7'd63 - clipped)};
    end
    return {1'b1, 6'(clipped - 7'd64)};
  endfunction

  assign fill_write = fill_q;
  assign fill_data  = {1'b0, init_state(mn_odd_q, key_new_q[5:0]), 1'b0, init_state(mn_even_q, key_new_q[5:0])};

  // ---- Register file load -------------------------------------------------------

  // The last word of a fill is written in the first load cycle, so reads wait
  // one cycle and never meet the write on port A.
  assign issue       = (phase_q == CS_LOAD) && issue_q && !fill_q;
  assign pair_a      = {step_q, 1'b0};
  assign pair_b      = {step_q, 1'b1};
  assign read_addr_a = ctx_pair_word(pair_a, type_q, field_q);
  assign read_addr_b = ctx_pair_word(pair_b, type_q, field_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q     <= CS_IDLE;
      valid_q     <= '0;
      key_q[0]    <= '0;
      key_q[1]    <= '0;
      recent_q    <= 1'b0;
      store_q     <= 1'b0;
      key_new_q   <= '0;
      type_q      <= '0;
      field_q     <= 1'b0;
      word_q      <= '0;
      fill_q      <= 1'b0;
      fill_word_q <= '0;
      mn_even_q   <= '0;
      mn_odd_q    <= '0;
      step_q      <= '0;
      issue_q     <= 1'b0;
      flight_q    <= '0;
    end else if (flush) begin
      phase_q  <= CS_IDLE;
      fill_q   <= 1'b0;
      issue_q  <= 1'b0;
      flight_q <= '0;
    end else begin
      fill_q   <= 1'b0;
      flight_q <= {flight_q[0], issue};
      case (phase_q)
        CS_INIT: begin
          mn_even_q   <= ctx_init_mn({word_q, 1'b0}, key_new_q[7:6]);
          mn_odd_q    <= ctx_init_mn({word_q, 1'b1}, key_new_q[7:6]);
          fill_word_q <= word_q;
          fill_q      <= 1'b1;
          word_q      <= word_q + 8'd1;
          if (word_q == LAST_WORD) begin
            phase_q <= CS_LOAD;
            step_q  <= '0;
            issue_q <= 1'b1;
          end
        end
        CS_LOAD: begin
          if (fill_q) begin
            valid_q[store_q] <= 1'b1;
            key_q[store_q]   <= key_new_q;
          end
          if (issue) begin
            step_q <= step_q + 7'd1;
            if (step_q == LAST_STEP) begin
              issue_q <= 1'b0;
            end
          end else if (!issue_q && (flight_q == 2'b00)) begin
            phase_q  <= CS_READY;
            recent_q <= store_q;
          end
        end
        default: begin
        end
      endcase
      if (start) begin
        key_new_q <= key_new;
        type_q    <= slice_type;
        field_q   <= field;
        word_q    <= '0;
        step_q    <= '0;
        if (hit0 || hit1) begin
          phase_q <= CS_LOAD;
          store_q <= hit1;
          issue_q <= 1'b1;
        end else begin
          phase_q          <= CS_INIT;
          store_q          <= !recent_q;
          valid_q[!recent_q] <= 1'b0;
          issue_q          <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_step_q[0] <= step_q;
    flight_step_q[1] <= flight_step_q[0];
  end

  assign ready     = (phase_q == CS_READY);
  assign load      = flight_q[1];
  assign load_step = flight_step_q[1];
  assign load_a    = rdata_a[store_q];
  assign load_b    = rdata_b[store_q];

  // ---- Macros -----------------------------------------------------------------

  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = fill_write && !store_q;
  assign write1 = fill_write && store_q;
  assign read0  = issue && !store_q;
  assign read1  = issue && store_q;

  etr_sram_2p_256x16 u_ctx0 (
    .clk     (clk),
    .a_en    (write0 || read0),
    .a_we    (write0),
    .a_addr  (write0 ? fill_word_q : read_addr_a),
    .a_wdata (fill_data),
    .a_rdata (rdata_a[0]),
    .b_en    (read0),
    .b_we    (1'b0),
    .b_addr  (read_addr_b),
    .b_wdata (16'd0),
    .b_rdata (rdata_b[0])
  );

  etr_sram_2p_256x16 u_ctx1 (
    .clk     (clk),
    .a_en    (write1 || read1),
    .a_we    (write1),
    .a_addr  (write1 ? fill_word_q : read_addr_a),
    .a_wdata (fill_data),
    .a_rdata (rdata_a[1]),
    .b_en    (read1),
    .b_we    (1'b0),
    .b_addr  (read_addr_b),
    .b_wdata (16'd0),
    .b_rdata (rdata_b[1])
  );

endmodule
