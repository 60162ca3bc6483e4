// Pack path of slice 0 from row to bank write

module pack_writes
  import pku_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         issue_offer,
  input  logic [8:0]   issue_start,
  input  logic [2:0]   stored_format,
  input  logic         port_open,
  input  logic         row_offer,
  input  logic [127:0] row_data,
  input  logic [7:0]   row_exponent,
  output logic [7:0]   slice_exponent,
  output logic [1:0]   ram_enable,
  output logic [1:0]   ram_write,
  output logic [15:0]  ram_address,
  output logic [255:0] ram_write_data,
  output logic         done,
  output logic         lemma_word1_fresh
);

  // Issue at most two pack operations that are not yet done
  // The command unit gives pack two operations in flight and maps the stored
  // format to a pack destination when it issues. The count lets an issue
  // meet a done at two, which covers either rule for that cycle.
  logic       issue_valid;
  logic [2:0] issue_format;
  logic [1:0] in_flight;

  assign issue_valid = issue_offer & ((in_flight < 2'd2) | done);
  assign issue_format = pack_destination(stored_format);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(issue_valid) - 2'(done);
    end
  end

  // Take rows as the port register of the top does, only while ready
  logic ready_if_idle;
  logic ready_if_taken;
  logic ready_q;
  logic take;
  logic row_valid;

  assign take = row_offer & ready_q & port_open & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      ready_q <= take ? ready_if_taken : ready_if_idle;
      row_valid <= take;
    end
  end

  // Pack control of the sequencer
  logic        land_valid;
  logic        land_register;
  logic [1:0]  land_position;
  logic        land_first;
  logic [2:0]  land_format;
  logic [4:0]  land_row;
  logic [1:0]  write_valid;
  logic [5:0]  write_op;
  logic [15:0] write_row;
  logic [15:0] write_scale_mask;

  pku_pack_control u_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_start     (issue_start),
    .issue_format    (issue_format),
    .row_valid       (row_valid),
    .ready_if_idle   (ready_if_idle),
    .ready_if_taken  (ready_if_taken),
    .land_valid      (land_valid),
    .land_register   (land_register),
    .land_position   (land_position),
    .land_first      (land_first),
    .land_format     (land_format),
    .land_row        (land_row),
    .write_valid     (write_valid),
    .write_op        (write_op),
    .write_row       (write_row),
    .write_scale_mask(write_scale_mask),
    .done            (done)
  );

  // Give the banks to pack writes alone
  // Other streams never send the pack operation codes, so a bank that pack
  // leaves is idle here.
  logic [5:0] bank_op;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_op[3*bank +: 3] = write_valid[bank] ? write_op[3*bank +: 3] : BANK_IDLE;
    end
  end

  // Register the commands in the sequencer and again in the slice
  logic [5:0]  op_stage [2];
  logic [15:0] row_stage [2];
  logic [15:0] mask_stage [2];
  logic        land_stage [2];
  logic        register_stage [2];
  logic [1:0]  position_stage [2];
  logic        first_stage [2];
  logic [2:0]  format_stage [2];
  logic [4:0]  land_row_stage [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_stage[0] <= '0;
      op_stage[1] <= '0;
      land_stage[0] <= 1'b0;
      land_stage[1] <= 1'b0;
    end else begin
      op_stage[0] <= bank_op;
      op_stage[1] <= op_stage[0];
      land_stage[0] <= land_valid;
      land_stage[1] <= land_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    row_stage[0] <= write_row;
    row_stage[1] <= row_stage[0];
    mask_stage[0] <= write_scale_mask;
    mask_stage[1] <= mask_stage[0];
    register_stage[0] <= land_register;
    register_stage[1] <= register_stage[0];
    position_stage[0] <= land_position;
    position_stage[1] <= position_stage[0];
    first_stage[0] <= land_first;
    first_stage[1] <= first_stage[0];
    format_stage[0] <= land_format;
    format_stage[1] <= format_stage[0];
    land_row_stage[0] <= land_row;
    land_row_stage[1] <= land_row_stage[0];
  end

  // Pack lane and bank schedule of slice 0
  logic [127:0] word0;
  logic [127:0] word1;
  logic [31:0]  scale_word;

  pku_pack_lane u_pack_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .slice_id      (3'd0),
    .row_in_valid  (row_valid),
    .row_in_data   (row_data),
    .slice_exponent(slice_exponent),
    .row_exponent  (row_exponent),
    .land_valid    (land_stage[1]),
    .land_register (register_stage[1]),
    .land_position (position_stage[1]),
    .land_first    (first_stage[1]),
    .land_format   (format_stage[1]),
    .land_row      (land_row_stage[1]),
    .word0         (word0),
    .word1         (word1),
    .scale_word    (scale_word)
  );

  pku_bank_sched u_bank_sched (
    .slice_id         (3'd0),
    .bank_op          (op_stage[1]),
    .bank_row         (row_stage[1]),
    .scale_mask       (mask_stage[1]),
    .transpose_address(9'd0),
    .pack_word0       (word0),
    .pack_word1       (word1),
    .scale_word       (scale_word),
    .noc_word         ('0),
    .noc_dirty        (1'b0),
    .ram_enable       (ram_enable),
    .ram_write        (ram_write),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data)
  );

  // Check that word 1 is written only with its own rows since its first row
  // A landing in word 0 after the first row of word 1 marks word 1 as
  // passed, and the next first row of word 1 clears the mark.
  logic word1_passed;

  always_ff @(posedge clk) begin
    if (land_stage[1] && !register_stage[1]) begin
      word1_passed <= 1'b1;
    end else if (land_stage[1] && register_stage[1] && first_stage[1]) begin
      word1_passed <= 1'b0;
    end
  end

  assign lemma_word1_fresh = !word1_passed
                           || ((op_stage[1][2:0] != BANK_WRITE_PACK1) && (op_stage[1][5:3] != BANK_WRITE_PACK1));

endmodule
