module flow_hash (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  decap_pkg::extract_t extract_in,
  output logic [511:0] record,
  output logic record_valid
);

  import decap_pkg::*;

  localparam int KEY_BYTES = 52;
  localparam int KEY_BITS = 8 * KEY_BYTES;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // each row lists the key bits that one crc bit depends on, with the constant of
  // the all-ones start in its top bit, found by running the reflected serial
  // update on symbols instead of values
  typedef logic [31:0][KEY_BITS:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t state;
    logic [KEY_BITS:0] feedback;
    for (int row = 0; row < 32; row++)
      state[row] = {1'b1, {KEY_BITS{1'b0}}};
    for (int b = 0; b < KEY_BYTES; b++) begin
      for (int i = 0; i < 8; i++)
        state[i][8 * b + i] = ~state[i][8 * b + i];
      for (int i = 0; i < 8; i++) begin
        feedback = state[0];
        for (int row = 0; row < 31; row++)
          state[row] = state[row + 1] ^ (POLYNOMIAL[row] ? feedback : '0);
        state[31] = POLYNOMIAL[31] ? feedback : '0;
      end
    end
    return state;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  logic [1:0] phase;
  logic key_clock;
  logic valid_q;
  extract_t extract_q;

  // slot phase
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else if (phase == 2'd2)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // extractor results, registered at the end of cycle 1
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else if (phase == 2'd1)
      valid_q <= extract_in.valid;
  end

  clock_gate key_gate (
    .clk(clk),
    .enable(phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    extract_q <= extract_in;
  end

  // key, byte 0 first
  logic [KEY_BYTES-1:0][7:0] key;
  logic [KEY_BITS-1:0] key_bits;
  logic [31:0] hash;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      key[i] = extract_q.source_address[127 - 8 * i -: 8];
      key[16 + i] = extract_q.destination_address[127 - 8 * i -: 8];
    end
    key[32] = extract_q.source_port[15:8];
    key[33] = extract_q.source_port[7:0];
    key[34] = extract_q.destination_port[15:8];
    key[35] = extract_q.destination_port[7:0];
    key[36] = extract_q.protocol;
    key[37] = {extract_q.ipv6, extract_q.esp, extract_q.fragment, 1'b0, extract_q.depth};
    for (int slot = 0; slot < 3; slot++) begin
      for (int i = 0; i < 4; i++)
        key[38 + 4 * slot + i] = extract_q.id[slot][31 - 8 * i -: 8];
    end
    key[50] = {1'b0, extract_q.id_kind[0], 1'b0, extract_q.id_kind[1]};
    key[51] = {1'b0, extract_q.id_kind[2], 4'b0000};
  end

  // crc-32, one xor tree for each bit, final inversion folded in
  assign key_bits = key;

  always_comb begin
    for (int j = 0; j < 32; j++)
      hash[j] = ~(^(key_bits & CRC_MATRIX[j][KEY_BITS-1:0]) ^ CRC_MATRIX[j][KEY_BITS]);
  end

  // record layout
  always_comb begin
    record = '0;
    record[31:0] = hash;
    record[32] = extract_q.flag;
    record[33] = extract_q.tuple;
    record[34] = extract_q.ports;
    record[35] = extract_q.ipv6;
    record[36] = extract_q.esp;
    record[37] = extract_q.fragment;
    record[38] = extract_q.id_overflow;
    record[39] = extract_q.capture_port;
    record[43:40] = extract_q.reason;
    record[47:44] = extract_q.depth;
    record[55:48] = extract_q.protocol;
    record[63:56] = extract_q.length;
    record[191:64] = extract_q.source_address;
    record[319:192] = extract_q.destination_address;
    record[335:320] = extract_q.source_port;
    record[351:336] = extract_q.destination_port;
    record[383:352] = extract_q.id[0];
    record[415:384] = extract_q.id[1];
    record[447:416] = extract_q.id[2];
    record[450:448] = extract_q.id_kind[0];
    record[454:452] = extract_q.id_kind[1];
    record[458:456] = extract_q.id_kind[2];
    record[471:464] = extract_q.ip_offset;
    record[479:472] = extract_q.l4_offset;
  end

  assign record_valid = valid_q;

endmodule
