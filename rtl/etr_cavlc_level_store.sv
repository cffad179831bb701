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
  logic [3:0][ROWS-1:0]  occupied;
  logic [3:0][ROWS-1:0][15:0] entry;
  logic [3:0]            bank_write;
  logic [3:0][RW-1:0]    bank_row;
  logic [3:0][15:0]      bank_data;
  logic [3:0][RW-1:0]    read_row;
  logic [3:0]            bank_valid;
  logic [3:0][15:0]      bank_level;
  logic [3:0]            bank_one;
  logic [1:0]            start;
  logic [3:0]            taken;

  // Write ports by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_row[bank] = write_address[0][AW-1:2];
      bank_data[bank] = write_level[0];
      if (write_valid[1] && (int'(write_address[1][1:0]) == bank)) begin
        bank_write[bank] = 1'b1;
        bank_row[bank] = write_address[1][AW-1:2];
        bank_data[bank] = write_level[1];
      end
      if (write_valid[0] && (int'(write_address[0][1:0]) == bank)) begin
        bank_write[bank] = 1'b1;
        bank_row[bank] = write_address[0][AW-1:2];
        bank_data[bank] = write_level[0];
      end
    end
  end

  // Read rows: banks before the start bank hold entries of the next row
  assign start = read_pointer[1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank] = read_pointer[AW-1:2] + RW'(bank < int'(start));
      bank_valid[bank] = occupied[bank][read_row[bank]];
      bank_level[bank] = entry[bank][read_row[bank]];
    end
  end

  // Only the first head needs its level, the next two give trailing-ones
  // flags and signs
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_one[bank] = (bank_level[bank] == 16'h0001) || (bank_level[bank] == 16'hffff);
    end
    for (int i = 0; i < 3; i++) begin
      head_valid[i] = bank_valid[2'(int'(start) + i)];
      head_one[i] = bank_one[2'(int'(start) + i)];
      head_sign[i] = bank_level[2'(int'(start) + i)][15];
    end
    head_level = bank_level[start];
  end

  // Entries taken this cycle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      taken[bank] = (2'(bank - int'(start)) < take);
    end
  end

  // Entries and their valid bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic        write_enable;
      logic        gated_clk;
      logic [15:0] stored;

      assign write_enable = bank_write[bank] && (bank_row[bank] == RW'(row));

      etr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= bank_data[bank];
      end

      assign entry[bank][row] = stored;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          occupied[bank][row] <= 1'b0;
        end else if (flush) begin
          occupied[bank][row] <= 1'b0;
        end else if (write_enable) begin
          occupied[bank][row] <= 1'b1;
        end else if (taken[bank] && (read_row[bank] == RW'(row))) begin
          occupied[bank][row] <= 1'b0;
        end
      end
    end
  end

endmodule
