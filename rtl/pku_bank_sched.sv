// Bank scheduler

module pku_bank_sched
  import pku_pkg::*;
(
  input  logic [2:0]   slice_id,
  input  logic [5:0]   bank_op,
  input  logic [15:0]  bank_row,
  input  logic [15:0]  scale_mask,
  input  logic [1:0]   transpose_enable,
  input  logic [15:0]  transpose_row,
  input  logic [127:0] pack_word0,
  input  logic [127:0] pack_word1,
  input  logic [31:0]  scale_word,
  input  logic [127:0] noc_word,
  input  logic         noc_dirty,
  output logic [1:0]   ram_enable,
  output logic [1:0]   ram_write,
  output logic [15:0]  ram_address,
  output logic [255:0] ram_write_data
);

  // Execute each bank's command
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] op;
      op = bank_op[3*bank +: 3];
      ram_enable[bank] = 1'b0;
      ram_write[bank] = 1'b0;
      ram_address[8*bank +: 8] = bank_row[8*bank +: 8];
      ram_write_data[128*bank +: 128] = pack_word0;
      case (op)
        BANK_READ: begin
          ram_enable[bank] = 1'b1;
        end
        BANK_READ_TRANSPOSE: begin
          ram_enable[bank] = transpose_enable[bank];
          ram_address[8*bank +: 8] = transpose_row[8*bank +: 8];
        end
        BANK_WRITE_PACK0: begin
          ram_enable[bank] = 1'b1;
          ram_write[bank] = 1'b1;
        end
        BANK_WRITE_PACK1: begin
          ram_enable[bank] = 1'b1;
          ram_write[bank] = 1'b1;
          ram_write_data[128*bank +: 128] = pack_word1;
        end
        BANK_WRITE_SCALE: begin
          ram_enable[bank] = scale_mask[8*bank + int'(slice_id)];
          ram_write[bank] = 1'b1;
          ram_write_data[128*bank +: 128] = {96'd0, scale_word};
        end
        BANK_WRITE_NOC: begin
          ram_enable[bank] = noc_dirty;
          ram_write[bank] = 1'b1;
          ram_write_data[128*bank +: 128] = noc_word;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
