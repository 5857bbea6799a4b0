// CRC-32C signature of the masked field vector, two pipeline stages.
module port_rx_hash (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [51:0][7:0] fields,
  input  logic             kind_ipv4,
  input  logic             kind_ipv6,
  input  logic [3:0]       header_length,
  input  logic             transport_valid,
  input  logic             transport_tcp,
  input  logic             descriptor_event,
  input  logic             status_event,
  input  logic             status_bad,
  input  logic [3:0]       cfg_hash_mask,
  output logic             entry_valid,
  output logic [34:0]      entry            // descriptor, status, bad, signature
);

  localparam int VECTOR_BITS = 416;
  localparam int SPLIT = 208;
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  function automatic logic [31:0] shift_byte(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < 8; step++) begin
      result = result[0] ? (result >> 1) ^ POLYNOMIAL : result >> 1;
    end
    return result;
  endfunction

  // Row b (bits 416 b to 416 b + 415) holds the vector bits that feed
  // signature bit b. Vector byte k is followed by 51 - k bytes, so its bit i
  // reaches the end shifted 8 x (52 - k) times.
  function automatic logic [32*VECTOR_BITS-1:0] crc_rows();
    logic [32*VECTOR_BITS-1:0] rows;
    logic [8*32-1:0] columns;
    for (int i = 0; i < 8; i++) begin
      columns[32*i +: 32] = shift_byte(32'd1 << i);
    end
    for (int k = 51; k >= 0; k--) begin
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < 32; b++) begin
          rows[b * VECTOR_BITS + 8 * k + i] = columns[32 * i + b];
        end
        columns[32*i +: 32] = shift_byte(columns[32*i +: 32]);
      end
    end
    return rows;
  endfunction

  // Signature of the all-zero vector with initial value and final XOR
  function automatic logic [31:0] crc_zero();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int k = 0; k < 52; k++) begin
      state = shift_byte(state);
    end
    return state ^ 32'hFFFFFFFF;
  endfunction

  localparam logic [32*VECTOR_BITS-1:0] ROWS = crc_rows();
  localparam logic [31:0] ZERO_SIGNATURE = crc_zero();

  logic [3:0] hash_mask;
  logic [51:0][7:0] vector;
  logic [15:0] payload_length;
  logic [31:0] lower_partial;
  logic [31:0] upper_partial;
  logic [31:0] lower_next;
  logic [31:0] upper_next;
  logic descriptor_stage;
  logic status_stage;
  logic bad_stage;

  // MASK
  // The mask is synchronized a bit at a time, so the bits of one write can
  // arrive a cycle apart. Software changes it only while no traffic flows.
  rsync_sync #(.WIDTH(4), .STAGES(2)) u_mask_sync (
    .clk (clk),
    .d   (cfg_hash_mask),
    .q   (hash_mask)
  );

  // VECTOR ASSEMBLY
  assign payload_length = {fields[40], fields[41]} - {10'd0, header_length, 2'd0};

  always_comb begin
    vector = fields;
    vector[0] = kind_ipv4 ? 8'd4 : (kind_ipv6 ? 8'd6 : 8'd0);
    if (kind_ipv4) begin
      vector[40] = payload_length[15:8];
      vector[41] = payload_length[7:0];
    end
    if (!transport_valid) begin
      for (int k = 34; k <= 37; k++) begin
        vector[k] = 8'h00;
      end
    end
    if (!transport_valid || !transport_tcp) begin
      for (int k = 42; k <= 50; k++) begin
        vector[k] = 8'h00;
      end
    end
    if (hash_mask[0]) begin
      for (int k = 2; k <= 17; k++) begin
        vector[k] = 8'h00;
      end
    end
    if (hash_mask[1]) begin
      for (int k = 18; k <= 33; k++) begin
        vector[k] = 8'h00;
      end
    end
    if (hash_mask[2]) begin
      vector[34] = 8'h00;
      vector[35] = 8'h00;
    end
    if (hash_mask[3]) begin
      vector[36] = 8'h00;
      vector[37] = 8'h00;
    end
  end

  // PARTIAL SIGNATURES
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      lower_next[b] = ^(vector[SPLIT/8-1:0] & ROWS[b * VECTOR_BITS +: SPLIT]);
      upper_next[b] = ^(vector[51:SPLIT/8] & ROWS[b * VECTOR_BITS + SPLIT +: VECTOR_BITS - SPLIT]);
    end
  end

  always_ff @(posedge clk) begin
    lower_partial <= lower_next;
    upper_partial <= upper_next;
    bad_stage <= status_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_stage <= 1'b0;
      status_stage <= 1'b0;
    end
    else begin
      descriptor_stage <= descriptor_event;
      status_stage <= status_event;
    end
  end

  // FIFO ENTRY
  assign entry_valid = descriptor_stage | status_stage;
  assign entry = {descriptor_stage, status_stage, bad_stage, ZERO_SIGNATURE ^ lower_partial ^ upper_partial};

endmodule
