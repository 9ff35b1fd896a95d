// SEC-DED (72,64) decoder

module imem_secded_dec
  import imem_pkg::*;
(
  input  logic [HALF_W-1:0]  code,
  output logic [FIELD_W-1:0] data,
  output logic               corrected,
  output logic               uncorrectable
);

  localparam int SYNDROME_W = HALF_W - FIELD_W - 1;

  // Hamming position of a data bit: the non-powers of two from 3 upwards
  function automatic logic [SYNDROME_W-1:0] data_position(input int index);
    int count;
    logic [SYNDROME_W-1:0] position;
    count = 0;
    position = '0;
    for (int candidate = 3; candidate < HALF_W; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = SYNDROME_W'(candidate);
        end
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by one check bit
  function automatic logic [FIELD_W-1:0] check_mask(input int check);
    logic [FIELD_W-1:0] mask;
    for (int index = 0; index < FIELD_W; index++) begin
      mask[index] = |(data_position(index) & (SYNDROME_W'(1) << check));
    end
    return mask;
  endfunction

  logic [FIELD_W-1:0]    received;
  logic [SYNDROME_W-1:0] syndrome;
  logic                  parity_error;
  logic                  beyond_code;

  assign received = code[FIELD_W-1:0];

  // syndrome and overall parity
  for (genvar check = 0; check < SYNDROME_W; check++) begin : g_check
    localparam logic [FIELD_W-1:0] MASK = check_mask(check);

    assign syndrome[check] = code[FIELD_W + check] ^ (^(received & MASK));
  end

  assign parity_error = ^code;

  // correct a single data-bit error
  for (genvar index = 0; index < FIELD_W; index++) begin : g_bit
    localparam logic [SYNDROME_W-1:0] POSITION = data_position(index);

    assign data[index] = received[index] ^ (parity_error && syndrome == POSITION);
  end

  // classify
  assign beyond_code = syndrome >= SYNDROME_W'(HALF_W);
  assign corrected = parity_error && !beyond_code;
  assign uncorrectable = parity_error ? beyond_code : (syndrome != '0);

endmodule
