// DFI data path with SEC-DED

module dmc_dfi_data (
  input logic ck_work,
  input logic rst_core,
  input logic rst_quarter,

  input logic wr_data_start,
  input logic [5:0] wr_data_slot,
  input logic wr_data_poison,
  input logic [255:0] wbuf_read_data0,
  input logic [255:0] wbuf_read_data1,
  output logic [1:0] wbuf_access,
  output logic [5:0] wbuf_address0,
  output logic [5:0] wbuf_address1,
  output logic wbuf_release,
  output logic [5:0] wbuf_release_slot,
  output logic [3:0] dfi_wrdata_en,
  output logic [319:0] dfi_wrdata,

  input logic [319:0] dfi_rddata,
  input logic [3:0] dfi_rddata_valid,
  input logic read_expected,
  input logic [5:0] read_line,
  output logic [1:0] rbuf_access,
  output logic [5:0] rbuf_address,
  output logic [255:0] rbuf_write_data,
  output logic line_done,
  output logic line_poison,

  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count,
  output logic busy
);

  logic write1_q;
  logic write2_q;
  logic [5:0] slot1_q;
  logic poison1_q;
  logic poison2_q;
  logic [255:0] encode_data;
  logic encode_poison;
  logic [319:0] encoded;
  logic [319:0] wrdata_q;
  logic [3:0] wrdata_en_q;

  logic [319:0] rddata_q;
  logic rdvalid_q;
  logic read_accept;
  logic second_q;
  logic decode_valid_q;
  logic decode_half_q;
  logic [255:0] decoded;
  logic [7:0] corrected;
  logic [7:0] uncorrectable;
  logic first_poison_q;
  logic count_valid_q;
  logic [7:0] corrected_flags_q;
  logic [7:0] uncorrectable_flags_q;
  logic [3:0] corrected_sum;
  logic [3:0] uncorrectable_sum;
  logic [16:0] corrected_total;
  logic [16:0] uncorrectable_total;
  logic [15:0] corrected_count_q;
  logic [15:0] uncorrectable_count_q;

  // Sequence the write burst
  // Half 0 is read in the start cycle and half 1 one cycle later. The slot is free again once
  // its second read has been issued.
  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      write1_q <= 1'b0;
      write2_q <= 1'b0;
    end else begin
      write1_q <= wr_data_start;
      write2_q <= write1_q;
    end
  end

  always_ff @(posedge ck_work) begin
    slot1_q <= wr_data_slot;
    poison1_q <= wr_data_poison;
    poison2_q <= poison1_q;
  end

  assign wbuf_access = {write1_q, wr_data_start};
  assign wbuf_address0 = wr_data_slot;
  assign wbuf_address1 = slot1_q;
  assign wbuf_release = write1_q;
  assign wbuf_release_slot = slot1_q;

  // Encode eight beats
  assign encode_data = write2_q ? wbuf_read_data1 : wbuf_read_data0;
  assign encode_poison = write2_q ? poison2_q : poison1_q;

  for (genvar beat = 0; beat < 8; beat++) begin : g_encode
    dmc_secded_enc u_enc (
      .data(encode_data[32 * beat +: 32]),
      .poison(encode_poison),
      .beat(encoded[40 * beat +: 40])
    );
  end

  // Register the beats at the south pins
  always_ff @(posedge ck_work) begin
    if (write1_q || write2_q) begin
      wrdata_q <= encoded;
    end
  end

  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      wrdata_en_q <= 4'b0000;
    end else begin
      wrdata_en_q <= {4{write1_q || write2_q}};
    end
  end

  assign dfi_wrdata = wrdata_q;
  assign dfi_wrdata_en = wrdata_en_q;

  // Capture read data at the pins, zero while its phase is not valid
  // The bus is undefined between bursts, and these beats feed the decoders directly.
  for (genvar phase = 0; phase < 4; phase++) begin : g_capture
    always_ff @(posedge ck_work) begin
      rddata_q[80 * phase +: 80] <= dfi_rddata[80 * phase +: 80] & {80{dfi_rddata_valid[phase]}};
    end
  end

  // Check that an invalid phase reaches the decoders as zero
  for (genvar phase = 0; phase < 4; phase++) begin : g_capture_check
    property invalid_phase_zero;
      @(posedge ck_work) disable iff (rst_core)
        !$past(dfi_rddata_valid[phase]) |-> rddata_q[80 * phase +: 80] == 80'd0;
    endproperty

    assert property (invalid_phase_zero)
      else $error("dfi data: read beats of phase %0d not zero while invalid", phase);
  end

  // Take data only while a read is outstanding
  // A burst from before a ck_core reset can still arrive after the reset ends, and it must
  // not land in a free line.
  assign read_accept = rdvalid_q && read_expected;

  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      rdvalid_q <= 1'b0;
      second_q <= 1'b0;
      decode_valid_q <= 1'b0;
      decode_half_q <= 1'b0;
    end else begin
      rdvalid_q <= dfi_rddata_valid[0];
      decode_valid_q <= read_accept;
      decode_half_q <= second_q;
      if (read_accept) begin
        second_q <= !second_q;
      end
    end
  end

  // Decode over two stages
  for (genvar beat = 0; beat < 8; beat++) begin : g_decode
    dmc_secded_dec u_dec (
      .clk(ck_work),
      .beat(rddata_q[40 * beat +: 40]),
      .data(decoded[32 * beat +: 32]),
      .corrected(corrected[beat]),
      .uncorrectable(uncorrectable[beat])
    );
  end

  // Write the corrected half into the read-return buffer
  assign rbuf_access = {decode_valid_q && decode_half_q, decode_valid_q && !decode_half_q};
  assign rbuf_address = read_line;
  assign rbuf_write_data = decoded;

  // Poison the line on any uncorrectable beat
  always_ff @(posedge ck_work) begin
    if (decode_valid_q && !decode_half_q) begin
      first_poison_q <= |uncorrectable;
    end
  end

  assign line_done = decode_valid_q && decode_half_q;
  assign line_poison = first_poison_q || (|uncorrectable);

  // Count corrected and uncorrectable beats
  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= decode_valid_q;
    end
  end

  always_ff @(posedge ck_work) begin
    corrected_flags_q <= decode_valid_q ? corrected : 8'd0;
    uncorrectable_flags_q <= decode_valid_q ? uncorrectable : 8'd0;
  end

  always_comb begin
    corrected_sum = 4'd0;
    uncorrectable_sum = 4'd0;
    for (int beat = 0; beat < 8; beat++) begin
      corrected_sum = corrected_sum + 4'(corrected_flags_q[beat]);
      uncorrectable_sum = uncorrectable_sum + 4'(uncorrectable_flags_q[beat]);
    end
    corrected_total = 17'(corrected_count_q) + 17'(corrected_sum);
    uncorrectable_total = 17'(uncorrectable_count_q) + 17'(uncorrectable_sum);
  end

  // Saturate at the top of the 16-bit range
  always_ff @(posedge ck_work) begin
    if (rst_quarter) begin
      corrected_count_q <= 16'd0;
      uncorrectable_count_q <= 16'd0;
    end else begin
      corrected_count_q <= corrected_total[16] ? 16'hFFFF : corrected_total[15:0];
      uncorrectable_count_q <= uncorrectable_total[16] ? 16'hFFFF : uncorrectable_total[15:0];
    end
  end

  assign corrected_count = corrected_count_q;
  assign uncorrectable_count = uncorrectable_count_q;
  assign busy = write1_q || write2_q || (wrdata_en_q != 4'b0000) || rdvalid_q || decode_valid_q
    || count_valid_q;

  // Check burst framing
  always_ff @(posedge ck_work) begin
    if (!rst_core) begin
      assert (!(wr_data_start && write1_q))
        else $error("dfi data: write bursts closer than two cycles");
      assert ((dfi_rddata_valid == 4'b0000) || (dfi_rddata_valid == 4'b1111))
        else $error("dfi data: read data valid on part of a cycle");
    end
  end

endmodule
