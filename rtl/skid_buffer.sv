// Input skid buffer
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic open_next,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entries [2];
  logic write_index;
  logic read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic take;
  logic give;

  assign take = in_valid && in_ready;
  assign give = out_pop && out_valid;
  assign out_valid = count != 2'd0;
  assign out_data = entries[read_index];

  // Count entries
  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count + 2'd1;
    end else if (give && !take) begin
      count_next = count - 2'd1;
    end
  end

  // Raise ready only with a free entry for the next cycle, so that ready
  // comes straight from this flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (take) begin
        write_index <= ~write_index;
      end
      if (give) begin
        read_index <= ~read_index;
      end
      count <= count_next;
      in_ready <= open_next && count_next != 2'd2;
    end
  end

  // Capture beats
  always_ff @(posedge clk) begin
    if (take) begin
      entries[write_index] <= in_data;
    end
  end

endmodule
