// Command and credit unit

module pku_cmd_unit
  import pku_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,

  input  logic        ptr_in_op_valid,
  output logic        ptr_in_op_ready,
  input  logic [1:0]  ptr_in_op_kind,
  input  logic [1:0]  ptr_in_op_cb,
  input  logic        ptr_in_op_transpose,
  input  logic        ptr_in_upd_valid,
  output logic        ptr_in_upd_ready,
  input  logic [1:0]  ptr_in_upd_cb,
  input  logic        ptr_in_upd_pop,
  input  logic [5:0]  ptr_in_upd_tiles,
  output logic        ptr_out_valid,
  input  logic        ptr_out_ready,
  output logic [1:0]  ptr_out_kind,
  output logic [1:0]  ptr_out_cb,

  input  logic [35:0] cb_base,
  input  logic [11:0] cb_format,
  input  logic [23:0] cb_depth,
  input  logic [19:0] cb_stride,
  input  logic [3:0]  cb_conf_written,
  output logic [2:0]  busy,
  output logic [23:0] cb_occupancy,
  output logic [19:0] cb_read_slot,
  output logic [19:0] cb_write_slot,

  input  logic [15:0] noc_accepted,
  input  logic        noc_accept_now,
  input  logic [15:0] noc_written,
  output logic        noc_flush,

  output logic [2:0]  issue_valid,
  output logic        issue_transpose,
  output logic [2:0]  issue_format,
  output logic [8:0]  issue_start,
  input  logic        pack_done,
  input  logic        srca_done,
  input  logic        srcb_done
);

  localparam int QUEUE_COUNT_BITS = $clog2(STREAM_OPERATIONS + 1);
  localparam int UPDATE_COUNT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_FIFO_DEPTH + 1);

  // Operations in flight
  // An unpack stream reads four operations at a time, so that a transposed
  // tile behind plain ones starts its rotation three tiles early. While its
  // operand reads plain tiles the rotation gets four block steps in 32
  // cycles and needs that lead. At most two of the four are transposed, one
  // per staging slot. An unpack leaves its stream's ring with its own last
  // read and then waits only for the unpacks accepted before it on its
  // buffer, so a stream can issue every operation that it holds.
  localparam int UNPACK_FLIGHT = 4;
  localparam int PACK_FLIGHT = 2;
  localparam int STAGED_FLIGHT = 2;
  localparam int FLIGHT_BITS = $clog2(STREAM_OPERATIONS + 1);
  localparam int READING_BITS = $clog2(UNPACK_FLIGHT + 1);
  localparam int RING_BITS = $clog2(UNPACK_FLIGHT);
  localparam int RING_DEPTH = 1 << RING_BITS;

  // Give the ring pointers one bit above the entry index, so that a full
  // ring and an empty one differ in the pointers as in the flight count
  localparam int POINTER_BITS = RING_BITS + 1;

  // Size the unpack numbers of a buffer to span every operation that both
  // operands can hold on it, so that accepted minus freed is never ambiguous
  localparam int AHEAD = 2 * STREAM_OPERATIONS;
  localparam int SEQUENCE_BITS = $clog2(AHEAD + 1);
  localparam int BUFFER_FLIGHT = AHEAD;
  localparam int BUFFER_FLIGHT_BITS = $clog2(BUFFER_FLIGHT + 1);

  // Take transfers only while the port is open
  logic op_ready_q;
  logic update_ready_q;
  logic op_take;
  logic update_take;

  assign ptr_in_op_ready = op_ready_q & core_open;
  assign ptr_in_upd_ready = update_ready_q & core_open;
  assign op_take = ptr_in_op_valid & ptr_in_op_ready;
  assign update_take = ptr_in_upd_valid & ptr_in_upd_ready;

  // Number the unpack operations of each buffer as they arrive
  // Operand A and B share a buffer's read slot, so the operation that
  // arrives first takes the first tile whichever stream it belongs to. The
  // number travels with the operation, and its slot follows at issue from
  // its distance to the oldest operation not yet issued, so that one
  // operand's operations can issue while the other's wait for room.
  logic [SEQUENCE_BITS-1:0] unpack_accepted [4];
  logic [SEQUENCE_BITS-1:0] take_sequence;

  assign take_sequence = unpack_accepted[ptr_in_op_cb];

  // Queue the operations of each stream, kind 3 is dropped
  localparam int ENTRY_BITS = 3 + SEQUENCE_BITS;

  logic [2:0]                  queue_push;
  logic [2:0]                  queue_valid;
  logic [2:0]                  queue_pop;
  logic [ENTRY_BITS-1:0]       queue_head [3];
  logic [QUEUE_COUNT_BITS-1:0] queue_count [3];

  for (genvar stream = 0; stream < 3; stream++) begin : g_queue
    assign queue_push[stream] = op_take & (ptr_in_op_kind == 2'(stream));

    pku_skid_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(STREAM_OPERATIONS)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (queue_push[stream]),
      .push_data({take_sequence, ptr_in_op_transpose, ptr_in_op_cb}),
      .pop_valid(queue_valid[stream]),
      .pop_ready(queue_pop[stream]),
      .pop_data (queue_head[stream]),
      .count    (queue_count[stream])
    );
  end

  // Queue the pointer updates with the NoC write count they must wait for
  logic                         update_valid;
  logic                         update_apply;
  logic [25:0]                  update_head;
  logic [UPDATE_COUNT_BITS-1:0] update_count;
  logic [1:0]                   update_cb;
  logic                         update_pop;
  logic [5:0]                   update_tiles;
  logic [15:0]                  update_stamp;
  logic                         update_after_beat;
  logic signed [15:0]           written_ahead;
  logic                         update_ready_now;
  logic                         update_current;

  pku_skid_fifo #(
    .WIDTH(26),
    .DEPTH(UPDATE_QUEUE_DEPTH)
  ) u_updates (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (update_take),
    .push_data({noc_accept_now, noc_accepted, ptr_in_upd_tiles, ptr_in_upd_pop, ptr_in_upd_cb}),
    .pop_valid(update_valid),
    .pop_ready(update_apply),
    .pop_data (update_head),
    .count    (update_count)
  );

  assign update_cb = update_head[1:0];
  assign update_pop = update_head[2];
  assign update_tiles = update_head[8:3];
  assign update_stamp = update_head[24:9];
  assign update_after_beat = update_head[25];

  // Count the queued updates of each buffer and the stale ones among them
  // A push can wait in the queue for its NoC beats past a CBn_CONF write of
  // its buffer, and a later update waits behind it. Every update that is
  // queued when the write lands is stale, because the write has already
  // cleared the occupancy it was meant for. A buffer's updates leave in
  // order, so its stale ones are the next to reach the head, and each is
  // dropped there. An update taken in the cycle of the clear belongs after
  // it. The counts cannot wrap, whatever the number of writes.
  logic [UPDATE_COUNT_BITS-1:0] queued_updates [4];
  logic [UPDATE_COUNT_BITS-1:0] stale_updates [4];

  assign update_current = stale_updates[update_cb] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int cb = 0; cb < 4; cb++) begin
        queued_updates[cb] <= '0;
        stale_updates[cb] <= '0;
      end
    end else begin
      for (int cb = 0; cb < 4; cb++) begin
        logic arriving;
        logic leaving;
        arriving = update_take && (ptr_in_upd_cb == 2'(cb));
        leaving = update_apply && (update_cb == 2'(cb));
        queued_updates[cb] <= queued_updates[cb] + UPDATE_COUNT_BITS'(arriving) - UPDATE_COUNT_BITS'(leaving);
        if (cb_conf_written[cb]) begin
          stale_updates[cb] <= queued_updates[cb] - UPDATE_COUNT_BITS'(leaving);
        end else if (leaving && (stale_updates[cb] != '0)) begin
          stale_updates[cb] <= stale_updates[cb] - UPDATE_COUNT_BITS'(1);
        end
      end
    end
  end

  // A push waits until the NoC has written every beat accepted before it
  assign written_ahead = noc_written - update_stamp - {15'd0, update_after_beat};
  assign update_ready_now = written_ahead >= 0;
  assign update_apply = update_valid & (update_pop | update_ready_now);
  assign noc_flush = update_valid & !update_pop & !update_ready_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ready_q <= 1'b0;
    end else begin
      update_ready_q <= (int'(update_count) + int'(update_take) - int'(update_apply)) < UPDATE_QUEUE_DEPTH;
    end
  end

  // Limit the depth to the 32 slots that the 5-bit slot numbers reach
  logic [5:0] depth [4];

  for (genvar cb = 0; cb < 4; cb++) begin : g_depth
    assign depth[cb] = cb_depth[6*cb + 5] ? 6'd32 : cb_depth[6*cb +: 6];
  end

  // Step the arrival numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int cb = 0; cb < 4; cb++) begin
        unpack_accepted[cb] <= '0;
      end
    end else begin
      for (int cb = 0; cb < 4; cb++) begin
        if (op_take && (ptr_in_op_kind[1] == 1'b0) && (ptr_in_op_cb == 2'(cb))) begin
          unpack_accepted[cb] <= unpack_accepted[cb] + SEQUENCE_BITS'(1);
        end
      end
    end
  end

  // Buffer state
  logic [5:0]                    occupancy [4];
  logic [4:0]                    read_slot [4];
  logic [4:0]                    write_slot [4];
  logic [BUFFER_FLIGHT_BITS-1:0] unpack_flight [4];
  logic [1:0]                    pack_flight [4];

  // Track the oldest unpack of each buffer not yet issued
  // An operation that issues ahead of an older one of the other operand
  // sets its bit, and the oldest number steps past issued operations one a
  // cycle. Its slot is the read slot plus its distance, which credit keeps
  // below the depth.
  logic [SEQUENCE_BITS-1:0] unissued_oldest [4];
  logic [AHEAD-1:0]         unissued_ahead [4];
  logic [AHEAD-1:0]         unissued_next [4];

  for (genvar cb = 0; cb < 4; cb++) begin : g_state
    assign cb_occupancy[6*cb +: 6] = occupancy[cb];
    assign cb_read_slot[5*cb +: 5] = read_slot[cb];
    assign cb_write_slot[5*cb +: 5] = write_slot[cb];
  end

  // Streams in flight, with the buffer of each operation in issue order
  // An unpack holds its ring entry from issue to its last read, a pack from
  // issue to completion.
  logic [FLIGHT_BITS-1:0]  stream_flight [3];
  logic [READING_BITS-1:0] stream_reading [2];
  logic [POINTER_BITS-1:0] stream_read_head [2];
  logic [1:0]              stream_staged [2];
  logic [1:0]              stream_cb [3][RING_DEPTH];
  logic                    stream_transposed [2][RING_DEPTH];
  logic [POINTER_BITS-1:0] stream_tail [3];
  logic [POINTER_BITS-1:0] pack_head;

  // Count the unpack operations of each buffer as they issue and complete
  // The two operands finish their tiles independently, but occupancy only
  // counts tiles, so a completion is counted only when every unpack that
  // arrived before it on the buffer has completed. Otherwise the freed count
  // would point a pack or a NoC refill at a slot that is still being read.
  logic [SEQUENCE_BITS-1:0] unpack_issued [4];
  logic [SEQUENCE_BITS-1:0] unpack_freed [4];
  logic [SEQUENCE_BITS-1:0] stream_sequence [2][RING_DEPTH];
  logic [1:0]               pack_head_cb;

  // Mark the read unpacks of each buffer by distance from the oldest not done
  // Bit i stands for the unpack numbered unpack_freed plus i, and its
  // operand bit says which stream read it.
  logic [AHEAD-1:0]         read_waiting [4];
  logic [AHEAD-1:0]         read_operand [4];
  logic [AHEAD-1:0]         read_waiting_next [4];
  logic [AHEAD-1:0]         read_operand_next [4];
  logic [1:0]               read_cb [2];
  logic [SEQUENCE_BITS-1:0] read_behind [2];

  for (genvar stream = 0; stream < 3; stream++) begin : g_busy
    assign busy[stream] = stream_flight[stream] != '0;
  end

  // Reserve an event place for every operation in flight
  localparam int EVENT_SUM_BITS = EVENT_COUNT_BITS + 1;

  logic [EVENT_COUNT_BITS-1:0] event_count;
  logic [EVENT_COUNT_BITS-1:0] reserved;
  logic                        event_room;

  assign event_room = (EVENT_SUM_BITS'(reserved) + EVENT_SUM_BITS'(event_count)) < EVENT_SUM_BITS'(EVENT_FIFO_DEPTH);

  // Offer issue to one stream per cycle in turn
  logic [1:0] turn;
  logic       turn_valid;
  logic [1:0] turn_cb;
  logic       turn_transpose;
  logic       turn_credit;
  logic       turn_room;
  logic [SEQUENCE_BITS-1:0] turn_sequence;
  logic [4:0]               turn_slot;
  logic [SEQUENCE_BITS-1:0] turn_behind;
  logic [5:0]               turn_slot_sum;
  logic [SEQUENCE_BITS-1:0] turn_ahead;
  logic       issue_now;
  logic [6:0] pack_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else begin
      turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
    end
  end

  assign turn_valid = queue_valid[turn];
  assign turn_cb = queue_head[turn][1:0];
  assign turn_transpose = queue_head[turn][2] & (turn != 2'd2);
  assign turn_sequence = queue_head[turn][3 +: SEQUENCE_BITS];
  assign turn_behind = SEQUENCE_BITS'(turn_sequence - unissued_oldest[turn_cb]);
  assign turn_slot_sum = {1'b0, read_slot[turn_cb]} + 6'(turn_behind);
  assign turn_slot = (turn_slot_sum >= depth[turn_cb]) ? 5'(turn_slot_sum - depth[turn_cb]) : 5'(turn_slot_sum);
  assign pack_need = {1'b0, occupancy[turn_cb]} + {5'd0, pack_flight[turn_cb]};

  always_comb begin
    if (turn == 2'd2) begin
      turn_credit = {1'b0, depth[turn_cb]} > pack_need;
    end else begin
      turn_credit = occupancy[turn_cb] > 6'(turn_ahead);
    end
  end

  always_comb begin
    if (turn == 2'd2) begin
      turn_room = stream_flight[2] != FLIGHT_BITS'(PACK_FLIGHT);
    end else begin
      turn_room = (stream_reading[turn[0]] != READING_BITS'(UNPACK_FLIGHT))
                & !(turn_transpose & (stream_staged[turn[0]] == 2'(STAGED_FLIGHT)));
    end
  end

  // Hold issue on a buffer in the cycle of its CBn_CONF clear
  // The new depth is already in place in that cycle, and the clear would
  // override the slot step of an operation that issued in it.
  assign issue_now = turn_valid & turn_credit & turn_room & event_room & !cb_conf_written[turn_cb];

  // Step the oldest unissued number past issued operations
  always_comb begin
    for (int cb = 0; cb < 4; cb++) begin
      unissued_next[cb] = unissued_ahead[cb];
      if (issue_now && (turn != 2'd2) && (turn_cb == 2'(cb))) begin
        unissued_next[cb][turn_behind[$clog2(AHEAD)-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int cb = 0; cb < 4; cb++) begin
        unissued_oldest[cb] <= '0;
        unissued_ahead[cb] <= '0;
      end
    end else begin
      for (int cb = 0; cb < 4; cb++) begin
        if (unissued_next[cb][0]) begin
          unissued_oldest[cb] <= unissued_oldest[cb] + SEQUENCE_BITS'(1);
          unissued_ahead[cb] <= unissued_next[cb] >> 1;
        end else begin
          unissued_ahead[cb] <= unissued_next[cb];
        end
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    queue_pop[turn] = issue_now;
  end

  // Serve one completion per cycle, unpacks of a buffer in slot order
  // A buffer's unpack completes once the oldest one not done has been read,
  // whichever operand read it. The choice steps the counts at once and
  // reaches the buffer state and the event FIFO a cycle later, to keep the
  // choice off the occupancy adder.
  logic [PACK_FLIGHT-1:0] pack_waiting;
  logic                   done_now;
  logic [1:0]             done_stream;
  logic [1:0]             done_cb;
  logic [2:0]             done_arrive;

  assign done_arrive = {pack_done, srcb_done, srca_done};

  always_comb begin
    done_now = pack_waiting != '0;
    done_stream = 2'd2;
    done_cb = pack_head_cb;
    for (int cb = 3; cb >= 0; cb--) begin
      if (read_waiting[cb][0]) begin
        done_now = 1'b1;
        done_stream = {1'b0, read_operand[cb][0]};
        done_cb = 2'(cb);
      end
    end
  end

  // Place each last read by its distance from the buffer's oldest unpack not done
  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      read_cb[stream] = stream_cb[stream][stream_read_head[stream][RING_BITS-1:0]];
      read_behind[stream] = SEQUENCE_BITS'(stream_sequence[stream][stream_read_head[stream][RING_BITS-1:0]]
                                           - unpack_freed[read_cb[stream]]);
    end
  end

  always_comb begin
    for (int cb = 0; cb < 4; cb++) begin
      read_waiting_next[cb] = read_waiting[cb];
      read_operand_next[cb] = read_operand[cb];
      for (int stream = 0; stream < 2; stream++) begin
        if (done_arrive[stream] && (read_cb[stream] == 2'(cb))) begin
          read_waiting_next[cb][read_behind[stream][$clog2(AHEAD)-1:0]] = 1'b1;
          read_operand_next[cb][read_behind[stream][$clog2(AHEAD)-1:0]] = 1'(stream);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int cb = 0; cb < 4; cb++) begin
        read_waiting[cb] <= '0;
      end
    end else begin
      for (int cb = 0; cb < 4; cb++) begin
        if (done_now && (done_stream != 2'd2) && (done_cb == 2'(cb))) begin
          read_waiting[cb] <= read_waiting_next[cb] >> 1;
        end else begin
          read_waiting[cb] <= read_waiting_next[cb];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cb = 0; cb < 4; cb++) begin
      if (done_now && (done_stream != 2'd2) && (done_cb == 2'(cb))) begin
        read_operand[cb] <= read_operand_next[cb] >> 1;
      end else begin
        read_operand[cb] <= read_operand_next[cb];
      end
    end
  end

  // Keep ready high while no stream holds nine operations after this edge
  // Every stream counts its operations from acceptance to completion, so
  // one that waits for credit never holds back another's.
  logic op_room;

  always_comb begin
    op_room = 1'b1;
    for (int stream = 0; stream < 3; stream++) begin
      int next_held;
      next_held = int'(queue_count[stream]) + int'(stream_flight[stream]) + int'(queue_push[stream])
                - int'(done_now && (done_stream == 2'(stream)));
      if (next_held >= STREAM_OPERATIONS) begin
        op_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready_q <= 1'b0;
    end else begin
      op_ready_q <= op_room;
    end
  end

  logic       taken_valid;
  logic [1:0] taken_stream;
  logic [1:0] taken_cb;

  // Measure the distance from the oldest tile that the occupancy still counts,
  // since a completion reaches the occupancy a cycle after the freed count
  logic freeing_turn_cb;

  assign freeing_turn_cb = taken_valid & (taken_cb == turn_cb) & (taken_stream != 2'd2);
  assign turn_ahead = SEQUENCE_BITS'(turn_sequence - unpack_freed[turn_cb] + SEQUENCE_BITS'(freeing_turn_cb));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= done_now;
    end
  end

  always_ff @(posedge clk) begin
    taken_stream <= done_stream;
    taken_cb <= done_cb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_waiting <= '0;
    end else begin
      pack_waiting <= pack_waiting + PACK_FLIGHT'(done_arrive[2]) - PACK_FLIGHT'(done_now && (done_stream == 2'd2));
    end
  end

  // Send the completion events
  logic event_valid;
  logic [3:0] event_head;

  pku_skid_fifo #(
    .WIDTH(4),
    .DEPTH(EVENT_FIFO_DEPTH)
  ) u_events (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (taken_valid),
    .push_data({taken_stream, taken_cb}),
    .pop_valid(event_valid),
    .pop_ready(ptr_out_ready & core_open),
    .pop_data (event_head),
    .count    (event_count)
  );

  assign ptr_out_valid = event_valid & core_open;
  assign ptr_out_kind = event_head[3:2];
  assign ptr_out_cb = event_head[1:0];

  // Apply issue, completion and updates to the buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      for (int cb = 0; cb < 4; cb++) begin
        occupancy[cb] <= '0;
        read_slot[cb] <= '0;
        write_slot[cb] <= '0;
        unpack_flight[cb] <= '0;
        pack_flight[cb] <= '0;
        unpack_issued[cb] <= '0;
        unpack_freed[cb] <= '0;
      end
      for (int stream = 0; stream < 3; stream++) begin
        stream_flight[stream] <= '0;
        stream_tail[stream] <= '0;
      end
      pack_head <= '0;
      stream_staged[0] <= '0;
      stream_staged[1] <= '0;
      stream_reading[0] <= '0;
      stream_reading[1] <= '0;
      stream_read_head[0] <= '0;
      stream_read_head[1] <= '0;
    end else begin
      reserved <= reserved + EVENT_COUNT_BITS'(issue_now) - EVENT_COUNT_BITS'(taken_valid);

      for (int cb = 0; cb < 4; cb++) begin
        logic [5:0] change;
        logic [4:0] depth_slot;
        change = 6'd0;
        if (update_apply && update_current && (update_cb == 2'(cb))) begin
          change = update_pop ? -update_tiles : update_tiles;
        end
        if (taken_valid && (taken_cb == 2'(cb))) begin
          change = change + ((taken_stream == 2'd2) ? 6'd1 : 6'h3F);
        end
        depth_slot = 5'(depth[cb] - 6'd1);

        if (cb_conf_written[cb]) begin
          occupancy[cb] <= '0;
          read_slot[cb] <= '0;
          write_slot[cb] <= '0;
        end else begin
          occupancy[cb] <= occupancy[cb] + change;
          if (unissued_next[cb][0]) begin
            read_slot[cb] <= (read_slot[cb] >= depth_slot) ? 5'd0 : read_slot[cb] + 5'd1;
          end
          if (issue_now && (turn_cb == 2'(cb)) && (turn == 2'd2)) begin
            write_slot[cb] <= (write_slot[cb] >= depth_slot) ? 5'd0 : write_slot[cb] + 5'd1;
          end
        end

        unpack_flight[cb] <= unpack_flight[cb]
                           + BUFFER_FLIGHT_BITS'(issue_now && (turn_cb == 2'(cb)) && (turn != 2'd2))
                           - BUFFER_FLIGHT_BITS'(taken_valid && (taken_cb == 2'(cb)) && (taken_stream != 2'd2));
        pack_flight[cb] <= pack_flight[cb]
                         + ((issue_now && (turn_cb == 2'(cb)) && (turn == 2'd2)) ? 2'd1 : 2'd0)
                         - ((taken_valid && (taken_cb == 2'(cb)) && (taken_stream == 2'd2)) ? 2'd1 : 2'd0);

        if (issue_now && (turn_cb == 2'(cb)) && (turn != 2'd2)) begin
          unpack_issued[cb] <= unpack_issued[cb] + SEQUENCE_BITS'(1);
        end
        if (done_now && (done_cb == 2'(cb)) && (done_stream != 2'd2)) begin
          unpack_freed[cb] <= unpack_freed[cb] + SEQUENCE_BITS'(1);
        end
      end

      for (int stream = 0; stream < 3; stream++) begin
        logic issued;
        logic finished;
        issued = issue_now && (turn == 2'(stream));
        finished = done_now && (done_stream == 2'(stream));
        stream_flight[stream] <= stream_flight[stream] + FLIGHT_BITS'(issued) - FLIGHT_BITS'(finished);
        if (issued) begin
          stream_tail[stream] <= stream_tail[stream] + POINTER_BITS'(1);
        end
      end
      if (done_now && (done_stream == 2'd2)) begin
        pack_head <= pack_head + POINTER_BITS'(1);
      end

      // Count the operations of each operand still being read, and the transposed ones
      for (int stream = 0; stream < 2; stream++) begin
        logic issued;
        logic issued_staged;
        logic read_staged;
        issued = issue_now && (turn == 2'(stream));
        issued_staged = issued && turn_transpose;
        read_staged = done_arrive[stream] && stream_transposed[stream][stream_read_head[stream][RING_BITS-1:0]];
        stream_reading[stream] <= stream_reading[stream] + READING_BITS'(issued) - READING_BITS'(done_arrive[stream]);
        stream_read_head[stream] <= stream_read_head[stream] + POINTER_BITS'(done_arrive[stream]);
        stream_staged[stream] <= stream_staged[stream] + (issued_staged ? 2'd1 : 2'd0) - (read_staged ? 2'd1 : 2'd0);
      end
    end
  end

  // Keep the buffer of the oldest pack in a flop for the completion choice,
  // taking a pack that issues into an empty stream straight from the issue
  always_ff @(posedge clk) begin
    logic [POINTER_BITS-1:0] next_head;
    next_head = pack_head + POINTER_BITS'(done_now && (done_stream == 2'd2));
    if (issue_now && (turn == 2'd2) && (stream_tail[2] == next_head)) begin
      pack_head_cb <= turn_cb;
    end else begin
      pack_head_cb <= stream_cb[2][next_head[RING_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      stream_cb[turn][stream_tail[turn][RING_BITS-1:0]] <= turn_cb;
      if (turn != 2'd2) begin
        stream_transposed[turn[0]][stream_tail[turn][RING_BITS-1:0]] <= turn_transpose;
        stream_sequence[turn[0]][stream_tail[turn][RING_BITS-1:0]] <= turn_sequence;
      end
    end
  end

  // Capture the buffer configuration of the issued operation
  logic       captured_valid;
  logic [1:0] captured_stream;
  logic       captured_transpose;
  logic [2:0] captured_format;
  logic [8:0] captured_base;
  logic [4:0] captured_stride;
  logic [4:0] captured_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      captured_stream <= turn;
      captured_transpose <= turn_transpose;
      captured_format <= cb_format[3*turn_cb +: 3];
      captured_base <= cb_base[9*turn_cb +: 9];
      captured_stride <= cb_stride[5*turn_cb +: 5];
      captured_slot <= (turn == 2'd2) ? write_slot[turn_cb] : turn_slot;
    end
  end

  // Find the tile's first word and hand the operation to the sequencer
  logic [8:0] captured_offset;

  assign captured_offset = 9'(captured_slot * captured_stride);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= captured_valid ? (3'd1 << captured_stream) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_transpose <= captured_transpose;
    issue_format <= (captured_stream == 2'd2) ? pack_destination(captured_format) : unpack_source(captured_format);
    issue_start <= captured_base + captured_offset;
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

  // Check the queues and reservations
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (reserved <= EVENT_COUNT_BITS'(EVENT_FIFO_DEPTH)) else $error("more events reserved than the FIFO holds");
      for (int stream = 0; stream < 3; stream++) begin
        assert (!(done_arrive[stream] && (stream_flight[stream] == '0))) else $error("stream %0d done with nothing in flight", stream);
        if (stream < 2) begin
          assert (!(done_arrive[stream] && (stream_reading[stream] == '0)))
            else $error("stream %0d read its last word with nothing being read", stream);
        end
      end
      for (int cb = 0; cb < 4; cb++) begin
        assert (BUFFER_FLIGHT_BITS'(unpack_issued[cb] - unpack_freed[cb])
                + BUFFER_FLIGHT_BITS'(taken_valid && (taken_cb == 2'(cb)) && (taken_stream != 2'd2))
                == unpack_flight[cb]) else $error("cb%0d unpack numbers out of step", cb);
      end
    end
  end

  // Check the flight counts against the widths that hold them
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (int'(reserved) + int'(event_count) <= EVENT_FIFO_DEPTH)
        else $error("%0d events reserved or waiting, more than the FIFO holds", int'(reserved) + int'(event_count));
      for (int stream = 0; stream < 3; stream++) begin
        assert (int'(queue_count[stream]) + int'(stream_flight[stream]) <= STREAM_OPERATIONS)
          else $error("stream %0d holds more than %0d operations", stream, STREAM_OPERATIONS);
        assert (int'(stream_flight[stream]) <= ((stream == 2) ? PACK_FLIGHT : STREAM_OPERATIONS))
          else $error("stream %0d has %0d operations in flight", stream, stream_flight[stream]);
      end
      assert (POINTER_BITS'(stream_tail[2] - pack_head) == POINTER_BITS'(stream_flight[2]))
        else $error("pack ring pointers out of step with its flight count");
      assert (int'(pack_waiting) + int'(done_arrive[2]) <= int'(stream_flight[2]))
        else $error("pack has more completions than operations in flight");
      for (int stream = 0; stream < 2; stream++) begin
        int marked;
        marked = 0;
        for (int cb = 0; cb < 4; cb++) begin
          for (int i = 0; i < AHEAD; i++) begin
            marked += int'(read_waiting[cb][i] && (read_operand[cb][i] == 1'(stream)));
          end
        end
        assert (marked + int'(stream_reading[stream]) == int'(stream_flight[stream]))
          else $error("operand %0d has %0d read and %0d reading, but %0d in flight", stream, marked, stream_reading[stream],
                      stream_flight[stream]);
        if (done_arrive[stream]) begin
          assert (int'(read_behind[stream]) < AHEAD)
            else $error("operand %0d read an unpack %0d behind the oldest of cb%0d", stream, read_behind[stream], read_cb[stream]);
          assert (!read_waiting[read_cb[stream]][read_behind[stream][$clog2(AHEAD)-1:0]])
            else $error("operand %0d read an unpack of cb%0d that is already marked read", stream, read_cb[stream]);
        end
      end
      for (int stream = 0; stream < 2; stream++) begin
        assert (int'(stream_reading[stream]) <= UNPACK_FLIGHT)
          else $error("operand %0d reads %0d operations at once", stream, stream_reading[stream]);
        assert (POINTER_BITS'(stream_tail[stream] - stream_read_head[stream]) == POINTER_BITS'(stream_reading[stream]))
          else $error("operand %0d read pointer out of step with its count", stream);
        assert (int'(stream_staged[stream]) <= STAGED_FLIGHT)
          else $error("operand %0d has %0d transposed operations in flight", stream, stream_staged[stream]);
      end
      for (int cb = 0; cb < 4; cb++) begin
        assert (int'(unpack_flight[cb]) <= BUFFER_FLIGHT)
          else $error("cb%0d has %0d unpack operations in flight, more than %0d", cb, unpack_flight[cb], BUFFER_FLIGHT);
        assert (int'(SEQUENCE_BITS'(unpack_issued[cb] - unpack_freed[cb])) <= BUFFER_FLIGHT)
          else $error("cb%0d unpack numbers %0d apart, more than %0d", cb, SEQUENCE_BITS'(unpack_issued[cb] - unpack_freed[cb]),
                      BUFFER_FLIGHT);
      end
    end
  end

endmodule
