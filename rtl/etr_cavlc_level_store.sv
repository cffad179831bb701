// ----------------------------------------------------------------------------
// etr_cavlc_level_store.sv
// Four-bank level store of one encoder lane
// ----------------------------------------------------------------------------

module etr_cavlc_level_store #(
  parameter int DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic                           test_enable,
  input  logic [1:0]                     write_valid,
  input  logic [1:0][$clog2(DEPTH)-1:0]  write_address,
  input  logic [1:0][15:0]               write_level,
  input  logic [$clog2(DEPTH)-1:0]       read_pointer,
  input  logic [1:0]                     take,
  output logic [2:0]                     head_valid,
  output logic [15:0]                    head_level,
  output logic [2:0]                     head_one,
  output logic [2:0]                     head_sign
);

  localparam int AW = $clog2(DEPTH);
  localparam int RW = AW - 2;
  localparam int ROWS = DEPTH / 4;

  // Four consecutive entries always sit in four different banks, so the
  // lane sees three heads and the reader writes two levels a cycle
  logic [1:0]  start;
  logic [3:0]  bank_valid;
  logic [15:0] bank_level [4];
  logic [3:0]  bank_one;
  logic [3:0]  bank_sign;

  assign start = read_pointer[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic [1:0] BANK = bank;

    logic          write;
    logic [RW-1:0] write_row;
    logic [15:0]   write_data;
    logic [RW-1:0] read_row;
    logic [1:0]    offset;
    logic          taken;
    logic [ROWS-1:0] occupied;
    logic [15:0]   row_level [ROWS];

    // Write port, fed by whichever of the two levels falls in this bank
    always_comb begin
      write = 1'b0;
      write_row = write_address[0][AW-1:2];
      write_data = write_level[0];
      if (write_valid[1] && (write_address[1][1:0] == BANK)) begin
        write = 1'b1;
        write_row = write_address[1][AW-1:2];
        write_data = write_level[1];
      end
      if (write_valid[0] && (write_address[0][1:0] == BANK)) begin
        write = 1'b1;
        write_row = write_address[0][AW-1:2];
        write_data = write_level[0];
      end
    end

    // Read row: the entry of this bank among the four from the pointer on
    assign offset = BANK - start;
    assign read_row = RW'((read_pointer + {{(AW-2){1'b0}}, offset}) >> 2);
    assign bank_valid[bank] = occupied[read_row];
    assign bank_level[bank] = row_level[read_row];
    assign bank_one[bank] = (row_level[read_row] == 16'h0001) || (row_level[read_row] == 16'hffff);
    assign bank_sign[bank] = row_level[read_row][15];
    assign taken = (offset < take);

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic        write_enable;
      logic        gated_clk;
      logic [15:0] stored;

      assign write_enable = write && (write_row == RW'(row));

      etr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= write_data;
      end

      assign row_level[row] = stored;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          occupied[row] <= 1'b0;
        end else if (flush) begin
          occupied[row] <= 1'b0;
        end else if (write_enable) begin
          occupied[row] <= 1'b1;
        end else if (taken && (read_row == RW'(row))) begin
          occupied[row] <= 1'b0;
        end
      end
    end
  end

  // Only the first head needs its level, the next two give trailing-ones
  // flags and signs
  assign head_valid[0] = bank_valid[start];
  assign head_valid[1] = bank_valid[start + 2'd1];
  assign head_valid[2] = bank_valid[start + 2'd2];
  assign head_one[0] = bank_one[start];
  assign head_one[1] = bank_one[start + 2'd1];
  assign head_one[2] = bank_one[start + 2'd2];
  assign head_sign[0] = bank_sign[start];
  assign head_sign[1] = bank_sign[start + 2'd1];
  assign head_sign[2] = bank_sign[start + 2'd2];

  assign head_level = bank_level[start];

endmodule
