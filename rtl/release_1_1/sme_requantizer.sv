// Requantizer

module sme_requantizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [15:0] scale,
  input  logic [5:0]  shift,
  output logic [7:0]  out_data
);

  localparam int PRODUCT_BITS = 48;
  localparam int ROWS = 17;
  localparam int LEVELS = $clog2(PRODUCT_BITS);

  typedef logic [PRODUCT_BITS-1:0] row_t;

  // Full adder rows
  function automatic row_t csa_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(row_t a, row_t b, row_t c);
    row_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return majority << 1;
  endfunction

  logic              valid1;
  logic              valid2;
  logic              valid3;
  row_t              partial [ROWS];
  row_t              level1 [12];
  row_t              level2 [8];
  row_t              level3 [6];
  row_t              level4 [4];
  row_t              level5 [3];
  row_t              product_sum;
  row_t              product_carry;
  row_t              group_generate;
  row_t              group_propagate;
  row_t              previous_generate;
  row_t              previous_propagate;
  row_t              sum_next;
  row_t              product;
  row_t              shifted;
  logic              round_up;
  logic [7:0]        result;
  row_t              half_mask;
  row_t              low_mask;
  row_t              shifted_next;
  logic              guard_bit;
  logic              sticky_bit;
  logic              round_next;
  logic [7:0]        low_sum;
  logic              high_zero;
  logic              high_ones;
  logic [7:0]        result_next;
  logic              stage1_clk;
  logic              stage2_clk;
  logic              stage3_clk;
  logic              stage4_clk;

  // Valid pipeline for the clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Partial products with the sign bit inverted; row 16 holds the correction 2^47 + 2^31
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      partial[j] = row_t'({~(in_data[31] & scale[j]), in_data[30:0] & {31{scale[j]}}}) << j;
    end
    partial[16] = row_t'(1) << 47 | row_t'(1) << 31;
  end

  // Compress 17 rows to 2
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level1[2*k] = csa_sum(partial[3*k], partial[3*k+1], partial[3*k+2]);
      level1[2*k+1] = csa_carry(partial[3*k], partial[3*k+1], partial[3*k+2]);
    end
    level1[10] = partial[15];
    level1[11] = partial[16];

    for (int k = 0; k < 4; k++) begin
      level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      level3[2*k] = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      level4[2*k] = csa_sum(level3[3*k], level3[3*k+1], level3[3*k+2]);
      level4[2*k+1] = csa_carry(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // Stage 1 carry-save product
  sme_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    product_sum <= csa_sum(level5[0], level5[1], level5[2]);
    product_carry <= csa_carry(level5[0], level5[1], level5[2]);
  end

  // Prefix carry tree keeps the 48-bit add to log depth
  always_comb begin
    group_generate = product_sum & product_carry;
    group_propagate = product_sum ^ product_carry;
    for (int level = 0; level < LEVELS; level++) begin
      previous_generate = group_generate;
      previous_propagate = group_propagate;
      for (int i = 0; i < PRODUCT_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = previous_generate[i] | (previous_propagate[i] & previous_generate[((i >> level) << level) - 1]);
          group_propagate[i] = previous_propagate[i] & previous_propagate[((i >> level) << level) - 1];
        end
      end
    end
    sum_next = (product_sum ^ product_carry) ^ {group_generate[PRODUCT_BITS-2:0], 1'b0};
  end

  // Stage 2 product
  sme_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    product <= sum_next;
  end

  // Round masks from the static shift
  always_comb begin
    for (int i = 0; i < PRODUCT_BITS; i++) begin
      half_mask[i] = (shift == 6'(i + 1));
      low_mask[i] = (shift > 6'(i + 1));
    end
  end

  // Round half to even
  assign shifted_next = row_t'($signed(product) >>> shift);
  assign guard_bit = |(product & half_mask);
  assign sticky_bit = |(product & low_mask);
  assign round_next = guard_bit & (sticky_bit | shifted_next[0]);

  // Stage 3 shifted value and round bit
  sme_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    shifted <= shifted_next;
    round_up <= round_next;
  end

  // Saturate to INT8
  assign low_sum = shifted[7:0] + {7'd0, round_up};
  assign high_zero = ~|shifted[PRODUCT_BITS-1:7];
  assign high_ones = &shifted[PRODUCT_BITS-1:7];

  always_comb begin
    if ((high_zero & ~low_sum[7]) | high_ones) begin
      result_next = low_sum;
    end else if (shifted[PRODUCT_BITS-1]) begin
      result_next = 8'h80;
    end else begin
      result_next = 8'h7f;
    end
  end

  // Stage 4 result
  sme_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    result <= result_next;
  end

  assign out_data = result;

endmodule
