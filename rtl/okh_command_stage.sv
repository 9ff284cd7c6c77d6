// Sparing command stage beside a partition

module okh_command_stage (
  input logic ck_root,
  input logic reset,

  input logic send,
  input logic [3:0] op_in,
  input logic way_in,
  input logic [4:0] bank_in,
  input logic [15:0] row_in,
  input logic [7:0] index_in,
  input logic [31:0] data_in,
  output logic taken,

  output logic spr_cmd_valid,
  output logic [3:0] spr_cmd_op,
  output logic spr_cmd_way,
  output logic [4:0] spr_cmd_bank,
  output logic [15:0] spr_cmd_row,
  output logic [7:0] spr_cmd_index,
  output logic [31:0] spr_cmd_data,
  input logic spr_ready
);

  logic valid_q;
  logic taken_q;
  logic [3:0] op_q;
  logic way_q;
  logic [4:0] bank_q;
  logic [15:0] row_q;
  logic [7:0] index_q;
  logic [31:0] data_q;

  // Copy the command register in every cycle
  // The controller changes it only after this stage has reported the take of the last command, so
  // the copy holds still while the valid bit is set.
  always_ff @(posedge ck_root) begin
    op_q <= op_in;
    way_q <= way_in;
    bank_q <= bank_in;
    row_q <= row_in;
    index_q <= index_in;
    data_q <= data_in;
  end

  // Hold the command until the partition takes it, then report the take
  always_ff @(posedge ck_root) begin
    if (reset) begin
      valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= valid_q && spr_ready;
      if (send) begin
        valid_q <= 1'b1;
      end else if (spr_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

  // Check that a command never arrives while the last one waits
  always_ff @(posedge ck_root) begin
    if (!reset) begin
      assert (!(send && valid_q))
        else $error("command stage: command sent while the last one waits");
    end
  end

  assign taken = taken_q;
  assign spr_cmd_valid = valid_q;
  assign spr_cmd_op = op_q;
  assign spr_cmd_way = way_q;
  assign spr_cmd_bank = bank_q;
  assign spr_cmd_row = row_q;
  assign spr_cmd_index = index_q;
  assign spr_cmd_data = data_q;

endmodule
