// ----------------------------------------------------------------------------
// etr_cavlc_fifo.sv
// Small register FIFO with registered status
// ----------------------------------------------------------------------------

module etr_cavlc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] slot [DEPTH];
  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;
  logic [AW:0]      count;
  logic             push;
  logic             pop;

  assign in_ready = (count != (AW+1)'(DEPTH));
  assign out_valid = (count != '0);
  assign out_data = slot[read_pointer];
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == AW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == AW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage, one clock gate a slot
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic             write_enable;
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    assign write_enable = push && (write_pointer == AW'(index));

    etr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= in_data;
    end

    assign slot[index] = stored;
  end

endmodule
