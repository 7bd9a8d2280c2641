// Row store pointers, bypass decision and bank read issue.
module uoq_row_fifo (
  input  wire       clk,
  input  wire       clear,
  input  wire       row_valid,
  input  wire       stage_keeps_two,   // both staging entries stay full over this edge
  input  wire       stage_keeps_none,  // staging is empty after this edge
  output wire       bypass,
  output wire       row_write_enable,
  output wire [5:0] row_write_address,
  output wire       row_read_enable,
  output wire [5:0] row_read_address,
  output reg        read_in_flight,
  output reg        ready_state
);

  reg [6:0] row_count;
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;

  // BYPASS AND READ ISSUE
  // A row goes to staging two edges after its read is issued. Staging has
  // room then if the rows that stay in it over this edge, plus a read
  // already in flight, leave at least one entry free.
  wire store_empty = (row_count == 7'd0);

  assign bypass           = row_valid & store_empty & ~read_in_flight & ~stage_keeps_two;
  assign row_write_enable = row_valid & ~bypass;
  assign row_read_enable  = ~store_empty & ~stage_keeps_two & (stage_keeps_none | ~read_in_flight);

  assign row_write_address = write_pointer;
  assign row_read_address  = read_pointer;

  // POINTERS
  always @(posedge clk) begin
    if (clear) begin
      row_count      <= 7'd0;
      write_pointer  <= 6'd0;
      read_pointer   <= 6'd0;
      read_in_flight <= 1'b0;
    end else begin
      row_count      <= row_count + {6'd0, row_write_enable} - {6'd0, row_read_enable};
      write_pointer  <= write_pointer + {5'd0, row_write_enable};
      read_pointer   <= read_pointer + {5'd0, row_read_enable};
      read_in_flight <= row_read_enable;
    end
  end

  // DECODE READY
  // Room is kept for the row in the input register, the group that can be
  // accepted on the coming edge and one more, because ready is registered.
  always @(posedge clk) begin
    if (clear)
      ready_state <= 1'b0;
    else
      ready_state <= ({1'b0, row_count} + {7'd0, row_valid}) <= 8'd62;
  end

endmodule
