// Skid FIFO

module pku_skid_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       pop_valid,
  input  logic                       pop_ready,
  output logic [WIDTH-1:0]           pop_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The oldest entry sits in a head register that drives pop_data, and the
  // others wait in a ring of DEPTH-1 entries behind it.
  localparam int RING_DEPTH = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam int INDEX_WIDTH = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(RING_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic                   head_valid;
  logic [WIDTH-1:0]       head_data;
  logic [WIDTH-1:0]       ring [RING_DEPTH];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;

  logic pop;
  logic ring_empty;
  logic head_free;
  logic ring_read;
  logic head_from_push;
  logic ring_write;

  assign pop_valid = head_valid;
  assign pop_data = head_data;

  // Steer the push and the refill
  assign pop = head_valid & pop_ready;
  assign ring_empty = (int'(count) < 2);
  assign head_free = !head_valid | pop;
  assign ring_read = head_free & !ring_empty;
  assign head_from_push = head_free & ring_empty & push;
  assign ring_write = push & !head_from_push;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      if (head_free) begin
        head_valid <= !ring_empty | push;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (ring_read) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (ring_write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end
  end

  // Move data without reset
  always_ff @(posedge clk) begin
    if (ring_read) begin
      head_data <= ring[read_index];
    end else if (head_from_push) begin
      head_data <= push_data;
    end
    if (ring_write) begin
      ring[write_index] <= push_data;
    end
  end

  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only assertions read the flag, so synthesis removes it.
  logic [3:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 4'd8) begin
      reset_low <= reset_low + 4'd1;
    end
    if (!rst_n && (reset_low == 4'd7)) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that credit kept a slot free
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && push && !pop) begin
      assert (count < FULL_COUNT);
    end
  end

endmodule
