// Operand stream control

module pku_operand_stream
  import pku_pkg::*;
#(
  parameter logic OPERAND = 1'b0,
  parameter logic [4:0] START_CYCLE = 5'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,
  input  logic [4:0]  superframe,
  input  logic        issue_valid,
  input  logic        issue_transpose,
  input  logic [2:0]  issue_format,
  input  logic [8:0]  issue_start,
  output logic        job_valid,
  output logic        job_slot,
  input  logic [1:0]  slot_complete,
  output logic        release_valid,
  output logic        release_slot,
  output logic        read_want,
  output logic        read_bank,
  output logic [15:0] read_rows,
  output logic        read_two,
  input  logic        read_grant,
  output logic        load_valid,
  output logic        load_stage,
  output logic        load_bank,
  output logic        load_data,
  output logic [1:0]  load_buffer,
  output logic        load_second,
  output logic [1:0]  load_second_buffer,
  output logic        load_scale,
  output logic        load_scale_half,
  output logic        load_bypass,
  output logic        pair_want,
  output logic [5:0]  pair_address,
  input  logic        pair_grant,
  output logic        emit_valid,
  output logic [1:0]  emit_buffer,
  output logic [2:0]  emit_index,
  output logic [2:0]  emit_format,
  output logic        row_valid,
  output logic        row_last,
  output logic        done,
  input  logic        transfer
);

  localparam logic [2:0] CREDITS = 3'(OPERAND_FIFO_DEPTH);

  // Operations in flight
  // A transposed operation is read from staging as 16 row pairs, which the
  // lanes hold and emit like BF16 words, so its emission format is BF16
  // whatever the stored format. An operation is done once its last word
  // has been read, and it keeps a ring entry until its last row has been
  // emitted, so four operations in flight need more than four entries.
  localparam int RING = 8;

  logic [RING-1:0] op_valid;
  logic [RING-1:0] op_transpose;
  logic [2:0]      op_format [RING];
  logic [8:0]      op_start [RING];
  logic [RING-1:0] op_slot;
  logic [RING-1:0] op_read_done;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [2:0]      emit_pointer;
  logic            next_slot;

  // Hand a transposed operation to the rotation
  assign job_valid = issue_valid & issue_transpose;
  assign job_slot = next_slot;

  // Emission state, needed by the read engine
  logic [3:0]              rows_left [LANE_BUFFERS];
  logic [LANE_BUFFERS-1:0] settling;
  logic [1:0]              fill_buffer;
  logic [1:0]              fill_second;
  logic [1:0]              drain_buffer;
  logic                    lane_emit;

  // Step the buffer pointers around the ring
  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'(LANE_BUFFERS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  assign fill_second = next_buffer(fill_buffer);

  // Pick the next read of the operation at the read pointer
  // BF16 reads words 2j and 2j+1 together, FP8 one word, and MXFP4 reads
  // data word 0 with the scale word of rows 0 to 15 (word 5), data word 1,
  // the scale word of rows 16 to 31 (word 4) alone, then data words 2 and
  // 3. Each pair lies in the two banks. Word 4 lies in the bank of data
  // word 0 and loads in a cycle of its own.
  logic       read_active;
  logic       read_staged;
  logic [2:0] read_format;
  logic       read_mx;
  logic       read_fp8;
  logic [3:0] read_index;
  logic [3:0] read_last_index;
  logic       read_last;
  logic       read_pair;
  logic       read_scale_word;
  logic       read_scale_only;
  logic       read_data_word;
  logic [8:0] first_address;
  logic [8:0] second_address;
  logic [3:0] read_rows_each;
  logic       first_free;
  logic       second_free;
  logic       read_ready;
  logic       read_taken;

  assign read_active = op_valid[read_pointer] & !op_read_done[read_pointer];
  assign read_staged = op_transpose[read_pointer];
  assign read_format = op_format[read_pointer];
  assign read_mx = read_format == FORMAT_MXFP4;
  assign read_fp8 = is_fp8(read_format);
  assign read_last_index = read_staged ? 4'd15 : (read_mx ? 4'd4 : 4'd7);
  assign read_last = read_index == read_last_index;
  assign read_pair = !read_staged & !read_mx & !read_fp8;
  assign read_scale_word = !read_staged & read_mx & ((read_index == 4'd0) | (read_index == 4'd2));
  assign read_scale_only = !read_staged & read_mx & (read_index == 4'd2);
  assign read_data_word = !read_scale_only;
  assign read_rows_each = read_mx ? 4'd8 : (read_fp8 ? 4'd4 : 4'd2);

  always_comb begin
    if (read_mx) begin
      case (read_index)
        4'd0: begin
          first_address = op_start[read_pointer];
          second_address = op_start[read_pointer] + 9'd5;
        end
        4'd1: begin
          first_address = op_start[read_pointer] + 9'd1;
          second_address = first_address;
        end
        4'd2: begin
          first_address = op_start[read_pointer] + 9'd4;
          second_address = first_address;
        end
        4'd3: begin
          first_address = op_start[read_pointer] + 9'd2;
          second_address = first_address;
        end
        default: begin
          first_address = op_start[read_pointer] + 9'd3;
          second_address = first_address;
        end
      endcase
    end else if (read_fp8) begin
      first_address = op_start[read_pointer] + {5'd0, read_index};
      second_address = first_address + 9'd1;
    end else begin
      first_address = op_start[read_pointer] + {4'd0, read_index, 1'b0};
      second_address = op_start[read_pointer] + {4'd0, read_index, 1'b1};
    end
  end

  // A buffer may be reloaded in the cycle that emits its last row, since
  // the read data arrives after that row has left
  function automatic logic buffer_free(input logic [1:0] buffer);
    return (rows_left[buffer] == 4'd0)
         | ((rows_left[buffer] == 4'd1) & lane_emit & (drain_buffer == buffer));
  endfunction

  assign first_free = buffer_free(fill_buffer);
  assign second_free = buffer_free(fill_second);
  // Word 4 also waits for the buffer that it leaves to the next data word,
  // because the lane's second scale register still serves the data words of
  // the tile before until that buffer is free.
  assign read_ready = read_active & first_free & (!read_pair | second_free);

  // Read bank words, or staging row pairs once the rotation has filled the slot
  assign read_want = read_ready & !read_staged;
  assign read_bank = first_address[0];
  assign read_two = read_pair | (read_scale_word & !read_scale_only);
  always_comb begin
    if (first_address[0]) begin
      read_rows = {first_address[8:1], second_address[8:1]};
    end else begin
      read_rows = {second_address[8:1], first_address[8:1]};
    end
  end
  assign pair_want = read_ready & read_staged & slot_complete[op_slot[read_pointer]];
  assign pair_address = {OPERAND, op_slot[read_pointer], read_index};
  assign read_taken = read_grant | pair_grant;

  assign release_valid = pair_grant & read_last;
  assign release_slot = op_slot[read_pointer];
  assign done = read_taken & read_last;

  // Register the buffer loads for the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    load_stage <= read_staged;
    load_bank <= first_address[0] ^ read_scale_only;
    load_data <= read_data_word;
    load_buffer <= fill_buffer;
    load_second <= read_pair;
    load_second_buffer <= fill_second;
    load_scale <= read_scale_word;
    load_scale_half <= read_mx & ((read_index == 4'd1) | (read_index == 4'd4));
    load_bypass <= read_scale_word & !read_scale_only;
  end

  // Emit from the operation at the head
  // The first row of a tile leaves only in the stream's start cycle of the
  // superframe, which fixes the staging windows of the rotation and the
  // cycles of the plain reads. Back-to-back tiles keep it with ready high.
  logic [2:0] emit_op_format;
  logic       emit_mx;
  logic       emit_fp8;
  logic [4:0] emit_row;
  logic [2:0] credits_used;
  logic       credit_one;
  logic       emit_done;
  logic       start_now;

  assign emit_op_format = op_format[emit_pointer];
  assign emit_mx = emit_op_format == FORMAT_MXFP4;
  assign emit_fp8 = is_fp8(emit_op_format);
  assign start_now = (emit_row != 5'd0) | (superframe == START_CYCLE);

  // Count rows launched and not yet taken at the port. Launch nothing once
  // the reset pin has closed the port, because the FIFO and this count may
  // see a transfer at that edge differently.
  assign credit_one = ({1'b0, credits_used} + 4'd1) <= ({1'b0, CREDITS} + {3'd0, transfer});

  assign lane_emit = op_valid[emit_pointer] & (rows_left[drain_buffer] != 4'd0) & !settling[drain_buffer]
                   & credit_one & core_open & start_now;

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
        write_pointer <= write_pointer + 3'd1;
        if (issue_transpose) begin
          next_slot <= !next_slot;
        end
      end
      if (read_taken && read_last) begin
        op_read_done[read_pointer] <= 1'b1;
        read_pointer <= read_pointer + 3'd1;
      end
      if (emit_done) begin
        op_valid[emit_pointer] <= 1'b0;
        emit_pointer <= emit_pointer + 3'd1;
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

  // Step through the reads and rows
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
        if (read_taken && read_data_word && (fill_buffer == 2'(buffer))) begin
          rows_left[buffer] <= read_rows_each;
          settling[buffer] <= 1'b1;
        end else if (read_taken && read_pair && (fill_second == 2'(buffer))) begin
          rows_left[buffer] <= read_rows_each;
          settling[buffer] <= 1'b1;
        end else if (lane_emit && (drain_buffer == 2'(buffer))) begin
          rows_left[buffer] <= rows_left[buffer] - 4'd1;
        end
      end
      if (read_taken && read_data_word) begin
        fill_buffer <= read_pair ? next_buffer(fill_second) : fill_second;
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

  // Check nothing until rst_n has been low for eight cycles in a row, because
  // it comes from flops that start at any value and can fall for a few cycles
  // on their own. Only assertions read these flops, so synthesis removes
  // them.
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

  // Follow how long each operation has been issued and how long the FIFO has had room
  // The plan guarantees a tile's first row in its start cycle when the
  // stream has had room for 128 cycles and the operation issued early
  // enough for its case: a plain tile 8 cycles ahead, a transposed tile
  // after a transposed one 32 cycles ahead, and any transposed tile 90
  // cycles ahead, which four operations in flight give in the steady state.
  localparam int SETTLED = 128;
  localparam int LEAD_PLAIN = 8;
  localparam int LEAD_AFTER_STAGED = 32;
  localparam int LEAD_STAGED = 90;

  logic [6:0] op_age [RING];
  logic [7:0] room_age;
  logic       settled;
  logic       start_promised;
  logic [2:0] previous_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_age <= '0;
      for (int entry = 0; entry < RING; entry++) begin
        op_age[entry] <= '0;
      end
    end else begin
      room_age <= !credit_one ? 8'd0 : ((room_age == 8'hFF) ? room_age : room_age + 8'd1);
      for (int entry = 0; entry < RING; entry++) begin
        if (issue_valid && (write_pointer == 3'(entry))) begin
          op_age[entry] <= '0;
        end else if (op_age[entry] != 7'h7F) begin
          op_age[entry] <= op_age[entry] + 7'd1;
        end
      end
    end
  end

  assign settled = room_age >= 8'(SETTLED);
  assign previous_pointer = emit_pointer - 3'd1;

  always_comb begin
    if (!op_transpose[emit_pointer]) begin
      start_promised = int'(op_age[emit_pointer]) >= LEAD_PLAIN;
    end else if (op_transpose[previous_pointer]) begin
      start_promised = int'(op_age[emit_pointer]) >= LEAD_AFTER_STAGED;
    end else begin
      start_promised = int'(op_age[emit_pointer]) >= LEAD_STAGED;
    end
  end

  // Check the credit count, the requests and the plan
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credits_used <= CREDITS) else $error("operand %0d launched more rows than its FIFO holds", OPERAND);
      assert (!(read_grant && !read_want)) else $error("operand %0d read without a request", OPERAND);
      assert (!(pair_grant && !pair_want)) else $error("operand %0d staging read without a request", OPERAND);
      assert (!(issue_valid && op_valid[write_pointer])) else $error("operand %0d issued into a busy ring entry", OPERAND);
      assert (!(settled && op_valid[emit_pointer] && (emit_row != 5'd0) && credit_one && core_open && !lane_emit))
        else $error("operand %0d missed row %0d of its tile in the steady state", OPERAND, emit_row);
      assert (!(settled && op_valid[emit_pointer] && (emit_row == 5'd0) && (superframe == START_CYCLE)
                && start_promised && credit_one && core_open && !lane_emit))
        else $error("operand %0d missed the start cycle of a tile issued %0d cycles before", OPERAND,
                    op_age[emit_pointer]);
    end
  end

endmodule
