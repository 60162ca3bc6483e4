// Lucca-PKU parameters

package pku_pkg;

  // Sizing
  localparam int PACK_LANES = 4;
  localparam int SLICES = 8;
  localparam int COLUMNS_PER_SLICE = 4;

  // Word buffers of each unpack lane
  localparam int LANE_BUFFERS = 3;

  // Queue and FIFO depths
  // A stream holds an operation from its acceptance to its completion
  // event, waiting for credit or issued. Nine a stream lets a master keep
  // eight outstanding on each without ever holding back another stream.
  localparam int STREAM_OPERATIONS = 9;
  localparam int UPDATE_QUEUE_DEPTH = 4;

  // Hold an event place for every operation in flight, nine on each
  // operand and two packs
  localparam int EVENT_FIFO_DEPTH = 2 * STREAM_OPERATIONS + 2;
  localparam int NOC_INPUT_DEPTH = 2;
  localparam int NOC_OUTPUT_DEPTH = 4;
  localparam int ROTATION_QUEUE_DEPTH = 4;

  // The operand FIFO covers the loop from a row's launch to the return of
  // its credit: command flop, slice command flop, slice output flop, FIFO
  // head, pin transfer and the registered transfer, so five rows.
  localparam int OPERAND_FIFO_DEPTH = 5;

  // Reset pipeline
  localparam int SPINE_RESET_STAGES = 2;
  localparam int SLICE_RESET_STAGES = 2;

  // Format codes
  localparam logic [2:0] FORMAT_BF16 = 3'd0;
  localparam logic [2:0] FORMAT_E4M3 = 3'd1;
  localparam logic [2:0] FORMAT_E5M2 = 3'd2;
  localparam logic [2:0] FORMAT_MXFP4 = 3'd3;
  localparam logic [2:0] FORMAT_MXFP8 = 3'd4;

  // Bank commands
  localparam logic [2:0] BANK_IDLE = 3'd0;
  localparam logic [2:0] BANK_READ = 3'd1;
  localparam logic [2:0] BANK_READ_TRANSPOSE = 3'd2;
  localparam logic [2:0] BANK_WRITE_PACK0 = 3'd3;
  localparam logic [2:0] BANK_WRITE_PACK1 = 3'd4;
  localparam logic [2:0] BANK_WRITE_SCALE = 3'd5;
  localparam logic [2:0] BANK_WRITE_NOC = 3'd6;

  // Transposed read address modes
  localparam logic [1:0] TRANSPOSE_BF16 = 2'd0;
  localparam logic [1:0] TRANSPOSE_FP8 = 2'd1;
  localparam logic [1:0] TRANSPOSE_MXFP4 = 2'd2;

  // Pack write timing, in sequencer cycles after the row's transfer edge.
  // A write decided at age 5 reaches its bank at the edge 7 cycles after
  // the transfer, which is the last edge inside the 8-cycle bound.
  localparam int PACK_DEADLINE_AGE = 5;
  localparam int PACK_LAND_AGE = (PACK_LANES == 4) ? 2 : 3;

  // Classify a stored format for unpack
  function automatic logic [2:0] unpack_source(input logic [2:0] format);
    return (format > FORMAT_MXFP8) ? FORMAT_BF16 : format;
  endfunction

  // Classify a stored format for pack
  function automatic logic [2:0] pack_destination(input logic [2:0] format);
    if (format > FORMAT_MXFP8) begin
      return FORMAT_BF16;
    end else if (format == FORMAT_MXFP4) begin
      return FORMAT_MXFP8;
    end else begin
      return format;
    end
  endfunction

  // Tell the eight-bit formats apart from BF16 and MXFP4
  function automatic logic is_fp8(input logic [2:0] format);
    return (format == FORMAT_E4M3) || (format == FORMAT_E5M2) || (format == FORMAT_MXFP8);
  endfunction

endpackage
