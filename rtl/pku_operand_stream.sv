// Operand stream control

module pku_operand_stream
  import pku_pkg::*;
#(
  parameter logic OPERAND = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_open,
  input  logic       issue_valid,
  input  logic       issue_transpose,
  input  logic [2:0] issue_format,
  input  logic [8:0] issue_start,
  output logic       job_valid,
  output logic       job_slot,
  output logic [1:0] job_entry,
  output logic [1:0] read_position,
  input  logic [1:0] slot_complete,
  output logic       release_valid,
  output logic       release_slot,
  output logic       read_want,
  output logic       read_urgent,
  output logic       read_critical,
  output logic       read_bank,
  output logic [7:0] read_row,
  input  logic       read_grant,
  output logic       load_valid,
  output logic       load_stage,
  output logic       load_bank,
  output logic       load_scale,
  output logic [1:0] load_buffer,
  output logic       load_scale_half,
  output logic       pair_want,
  output logic [5:0] pair_address,
  input  logic       pair_grant,
  output logic       emit_valid,
  output logic [1:0] emit_buffer,
  output logic [2:0] emit_index,
  output logic [2:0] emit_format,
  output logic       row_valid,
  output logic       row_last,
  output logic       done,
  input  logic       transfer
);

  localparam logic [2:0] CREDITS = 3'(OPERAND_FIFO_DEPTH);

  // Operations in flight
  // A transposed operation is read from staging as 16 row pairs, which
  // the lanes hold and emit like BF16 words, so its emission format is
  // BF16 whatever the stored format. An operation is done once its last
  // word has been read, and it keeps a ring entry until its last row has
  // been emitted, so three operations in flight need four entries.
  localparam int RING = 4;

  logic [RING-1:0] op_valid;
  logic [RING-1:0] op_transpose;
  logic [RING-1:0] op_read_done;
  logic [2:0]      op_format [RING];
  logic [8:0]      op_start [RING];
  logic [RING-1:0] op_slot;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [1:0]      emit_pointer;
  logic            next_slot;

  // Hand a transposed operation to the rotation
  assign job_valid = issue_valid & issue_transpose;
  assign job_slot = next_slot;
  assign job_entry = write_pointer;
  assign read_position = read_pointer;

  // Emission state, needed by the read engine
  logic [3:0]              rows_left [LANE_BUFFERS];
  logic [LANE_BUFFERS-1:0] settling;
  logic [1:0]              fill_buffer;
  logic [1:0]              drain_buffer;
  logic                    lane_emit;

  // Pick the next word of the operation being read
  logic       read_active;
  logic       read_staged;
  logic [2:0] read_format;
  logic       read_mx;
  logic       read_fp8;
  logic [3:0] read_index;
  logic [3:0] read_last_index;
  logic [3:0] read_offset;
  logic       read_is_scale;
  logic [3:0] read_rows;
  logic [8:0] read_address;
  logic       buffer_free;
  logic [4:0] rows_ahead;
  logic       read_last;
  logic       read_ready;
  logic       read_taken;

  assign read_active = op_valid[read_pointer] & !op_read_done[read_pointer];
  assign read_staged = op_transpose[read_pointer];
  assign read_format = op_format[read_pointer];
  assign read_mx = read_format == FORMAT_MXFP4;
  assign read_fp8 = is_fp8(read_format);
  assign read_last_index = read_mx ? 4'd5 : (read_fp8 ? 4'd7 : 4'd15);
  assign read_last = read_index == read_last_index;

  // An MXFP4 tile is read as scale word 5, data 0 and 1, scale word 4, data 2 and 3
  always_comb begin
    read_is_scale = 1'b0;
    read_offset = read_index;
    if (read_mx) begin
      case (read_index)
        4'd0: begin
          read_is_scale = 1'b1;
          read_offset = 4'd5;
        end
        4'd1: read_offset = 4'd0;
        4'd2: read_offset = 4'd1;
        4'd3: begin
          read_is_scale = 1'b1;
          read_offset = 4'd4;
        end
        4'd4: read_offset = 4'd2;
        default: read_offset = 4'd3;
      endcase
    end
  end

  assign read_rows = read_mx ? 4'd8 : (read_fp8 ? 4'd4 : 4'd2);
  assign read_address = op_start[read_pointer] + {5'd0, read_offset};

  // A buffer may be reloaded in the cycle that emits its last row, since
  // the read data arrives after that row has left.
  assign buffer_free = (rows_left[fill_buffer] == 4'd0)
                     | ((rows_left[fill_buffer] == 4'd1) & lane_emit & (drain_buffer == fill_buffer));
  always_comb begin
    rows_ahead = '0;
    for (int buffer = 0; buffer < LANE_BUFFERS; buffer++) begin
      rows_ahead = rows_ahead + {1'b0, rows_left[buffer]};
    end
  end
  assign read_ready = read_active & (read_is_scale | buffer_free);

  // Read bank words, or staging row pairs once the rotation has filled the slot
  assign read_want = read_ready & !read_staged;
  // A read at cycle d can be emitted from d+2, so it is due once only two
  // rows are left to cover the wait. It goes ahead of the rotation two
  // cycles before that, because a held scale write can take its bank in
  // the cycle after it was held.
  assign read_urgent = rows_ahead <= 5'd4;
  assign read_critical = rows_ahead <= 5'd2;
  assign read_bank = read_address[0];
  assign read_row = read_address[8:1];
  assign pair_want = read_ready & read_staged & slot_complete[op_slot[read_pointer]];
  assign pair_address = {OPERAND, op_slot[read_pointer], read_index};
  assign read_taken = read_grant | pair_grant;

  assign release_valid = pair_grant & read_last;
  assign release_slot = op_slot[read_pointer];
  assign done = read_taken & read_last;

  // Register the buffer load for the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    load_stage <= read_staged;
    load_bank <= read_address[0];
    load_scale <= read_is_scale;
    load_buffer <= fill_buffer;
    load_scale_half <= read_offset[0];
  end

  // Emit from the operation at the head
  logic [2:0] emit_op_format;
  logic       emit_mx;
  logic       emit_fp8;
  logic [4:0] emit_row;
  logic [2:0] credits_used;
  logic       credit_one;
  logic       emit_done;

  assign emit_op_format = op_format[emit_pointer];
  assign emit_mx = emit_op_format == FORMAT_MXFP4;
  assign emit_fp8 = is_fp8(emit_op_format);

  // Count rows launched and not yet taken at the port. Launch nothing once
  // the reset pin has closed the port, because the FIFO and this count may
  // see a transfer at that edge differently.
  assign credit_one = ({1'b0, credits_used} + 4'd1) <= ({1'b0, CREDITS} + {3'd0, transfer});

  assign lane_emit = op_valid[emit_pointer] & (rows_left[drain_buffer] != 4'd0) & !settling[drain_buffer]
                   & credit_one & core_open;

  always_comb begin
    if (emit_mx) begin
      emit_index = emit_row[2:0];
    end else if (emit_fp8) begin
      emit_index = {1'b0, emit_row[1:0]};
    end else begin
      emit_index = {2'd0, emit_row[0]};
    end
  end

  assign emit_done = lane_emit & (emit_row == 5'd31);

  assign emit_valid = lane_emit;
  assign emit_buffer = drain_buffer;
  assign emit_format = emit_op_format;
  assign row_valid = lane_emit;
  assign row_last = emit_done;

  // Update the operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_read_done <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      emit_pointer <= '0;
      next_slot <= 1'b0;
    end else begin
      if (issue_valid) begin
        op_valid[write_pointer] <= 1'b1;
        op_read_done[write_pointer] <= 1'b0;
        write_pointer <= write_pointer + 2'd1;
        if (issue_transpose) begin
          next_slot <= !next_slot;
        end
      end
      if (read_taken && read_last) begin
        op_read_done[read_pointer] <= 1'b1;
        read_pointer <= read_pointer + 2'd1;
      end
      if (emit_done) begin
        op_valid[emit_pointer] <= 1'b0;
        emit_pointer <= emit_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      op_transpose[write_pointer] <= issue_transpose;
      op_format[write_pointer] <= issue_transpose ? FORMAT_BF16 : issue_format;
      op_start[write_pointer] <= issue_start;
      op_slot[write_pointer] <= next_slot;
    end
  end

  // Step the buffer pointers around the ring
  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'(LANE_BUFFERS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  // Step through the words and rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      for (int buffer = 0; buffer < LANE_BUFFERS; buffer++) begin
        rows_left[buffer] <= '0;
      end
      settling <= '0;
      fill_buffer <= '0;
      drain_buffer <= '0;
      emit_row <= '0;
      credits_used <= '0;
    end else begin
      if (read_taken) begin
        read_index <= read_last ? 4'd0 : read_index + 4'd1;
      end

      settling <= '0;
      for (int buffer = 0; buffer < LANE_BUFFERS; buffer++) begin
        if (read_taken && !read_is_scale && (fill_buffer == 2'(buffer))) begin
          rows_left[buffer] <= read_rows;
          settling[buffer] <= 1'b1;
        end else if (lane_emit && (drain_buffer == 2'(buffer))) begin
          rows_left[buffer] <= rows_left[buffer] - 4'd1;
        end
      end
      if (read_taken && !read_is_scale) begin
        fill_buffer <= next_buffer(fill_buffer);
      end
      if (lane_emit && (rows_left[drain_buffer] == 4'd1)) begin
        drain_buffer <= next_buffer(drain_buffer);
      end

      if (lane_emit) begin
        emit_row <= emit_row + 5'd1;
      end

      credits_used <= credits_used + (lane_emit ? 3'd1 : 3'd0) - (transfer ? 3'd1 : 3'd0);
    end
  end

  // Check nothing until a reset has acted, because rst_n comes from a flop
  // that starts at any value. Only assertions read the flag, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the credit count and the requests
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credits_used <= CREDITS) else $error("operand %0d launched more rows than its FIFO holds", OPERAND);
      assert (!(read_grant && !read_want)) else $error("operand %0d read without a request", OPERAND);
      assert (!(pair_grant && !pair_want)) else $error("operand %0d staging read without a request", OPERAND);
      assert (!(issue_valid && op_valid[write_pointer])) else $error("operand %0d issued into a busy ring entry", OPERAND);
    end
  end

endmodule
