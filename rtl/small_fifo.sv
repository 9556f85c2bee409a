// Small FIFO
module small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] pop_data,
  output logic empty,
  output logic full
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] count;
  logic [INDEX_W:0] count_next;
  logic do_push;
  logic do_pop;

  assign do_push = push && !full;
  assign do_pop = pop && !empty;

  // Count entries
  always_comb begin
    count_next = count;
    if (do_push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !do_push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (do_push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
      full <= count_next == (INDEX_W + 1)'(DEPTH);
    end
  end

  // Store words
  always_ff @(posedge clk) begin
    if (do_push) begin
      entries[write_index] <= push_data;
    end
  end

  assign pop_data = entries[read_index];

endmodule
