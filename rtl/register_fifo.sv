// ============================================================================
// register_fifo.sv : register FIFO with clock-gated entries
// ============================================================================
module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ------------------------------------------------------------- pointers
  // Both pointers are one-hot, so an entry's write enable and the head
  // select need no decoder.
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = count == '0;
  assign full  = count == COUNT_BITS'(DEPTH);

  // -------------------------------------------------------------- entries
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    bpm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // ---------------------------------------------------------- head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data |= entry[i] & {WIDTH{read_select[i]}};
    end
  end

endmodule
