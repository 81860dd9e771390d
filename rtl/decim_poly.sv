module decim_poly (
  input  logic        clk_fs,
  input  logic        rst_fs,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  fs_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [51:0] pf_out,
  output logic [33:0] pair_out
);

  localparam int WIDTH = 21;
  localparam int ROWS = 13;
  localparam int LAYERS = 6;

  // the thirteen term rows carry inverted sign bits, and the complemented row
  // of coefficient 31 lacks its +1. The constant that corrects both has bits 0
  // and 14 to 19 only, so it is merged into free bits of rows 0 and 1.
  localparam logic [WIDTH-1:0] SIGN_BIAS = WIDTH'(1 - (2 * 2 ** 13 + 2 * 2 ** 14 + 3 * 2 ** 15 + 2 * 2 ** 16 + 2 * 2 ** 17 + 2 * 2 ** 18));
  localparam logic [WIDTH-1:0] HIGH_BIAS = SIGN_BIAS & ~WIDTH'(2 ** 14 - 1);
  localparam logic [WIDTH-1:0] LOW_BIAS = SIGN_BIAS & WIDTH'(3);

  // pf history, u[k] is pf[4t + 3 - k]
  logic [3:0][12:0] pf_last_q;
  logic [3:0][12:0] pf_older_q;
  logic [12:0]      pf_oldest_q;
  logic [12:0][12:0] u;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      pf_last_q <= '0;
      pf_older_q <= '0;
      pf_oldest_q <= '0;
    end else begin
      pf_last_q <= pf_out;
      pf_older_q <= pf_last_q;
      pf_oldest_q <= pf_older_q[3];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_history
    assign u[3 - j] = pf_out[13 * j +: 13];
    assign u[7 - j] = pf_last_q[j];
    assign u[11 - j] = pf_older_q[j];
  end

  assign u[12] = pf_oldest_q;

  // symmetric pre-add
  logic [5:0][13:0] pair_sum;
  logic [5:0][13:0] pair_sum_q;
  logic [12:0]      center_q;

  for (genvar k = 0; k < 6; k++) begin : g_pre_add
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] wide_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign wide_sum = prefix_add(WIDTH'(signed'(u[k])), WIDTH'(signed'(u[12 - k])));
    assign pair_sum[k] = wide_sum[13:0];
  end

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      pair_sum_q <= '0;
      center_q <= '0;
    end else begin
      pair_sum_q <= pair_sum;
      center_q <= u[6];
    end
  end

  // coefficient rows: 1, 4, 10, 20, 31, 40 on the pair sums, 44 on the center
  logic [5:0][13:0] biased;
  logic [12:0]      center_biased;
  logic [13:0]      complement;

  for (genvar k = 0; k < 6; k++) begin : g_bias
    assign biased[k] = {~pair_sum_q[k][13], pair_sum_q[k][12:0]};
  end

  assign center_biased = {~center_q[12], center_q[11:0]};
  assign complement = {pair_sum_q[4][13], ~pair_sum_q[4][12:0]};

  logic [ROWS-1:0][WIDTH-1:0] term_row;
  assign term_row[0] = WIDTH'(biased[0]) | HIGH_BIAS;
  assign term_row[1] = (WIDTH'(biased[1]) << 2) | LOW_BIAS;
  assign term_row[2] = WIDTH'(biased[2]) << 3;
  assign term_row[3] = WIDTH'(biased[2]) << 1;
  assign term_row[4] = WIDTH'(biased[3]) << 4;
  assign term_row[5] = WIDTH'(biased[3]) << 2;
  assign term_row[6] = WIDTH'(biased[4]) << 5;
  assign term_row[7] = WIDTH'(complement);
  assign term_row[8] = WIDTH'(biased[5]) << 5;
  assign term_row[9] = WIDTH'(biased[5]) << 3;
  assign term_row[10] = WIDTH'(center_biased) << 5;
  assign term_row[11] = WIDTH'(center_biased) << 3;
  assign term_row[12] = WIDTH'(center_biased) << 2;

  // five 3:2 layers: 13 rows to 9, 6, 4, 3, 2
  logic [WIDTH-1:0] tree [LAYERS][ROWS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[l][r] = '0;
      end
    end

    for (int r = 0; r < ROWS; r++) begin
      tree[0][r] = term_row[r];
    end

    for (int l = 1; l < LAYERS; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < row_count(l - 1) / 3) begin
          tree[l][2 * g] = tree[l - 1][3 * g] ^ tree[l - 1][3 * g + 1] ^ tree[l - 1][3 * g + 2];
          tree[l][2 * g + 1] = majority(tree[l - 1][3 * g], tree[l - 1][3 * g + 1], tree[l - 1][3 * g + 2]) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * (row_count(l - 1) / 3) && r < row_count(l - 1)) begin
          tree[l][r - row_count(l - 1) / 3] = tree[l - 1][r];
        end
      end
    end
  end

  logic [1:0][WIDTH-1:0] partial_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      partial_q <= '0;
    end else begin
      partial_q[0] <= tree[LAYERS - 1][0];
      partial_q[1] <= tree[LAYERS - 1][1];
    end
  end

  // final add, v = sum >>> 4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = prefix_add(partial_q[0], partial_q[1]);

  // output and pair for clk_d2
  // the pair loads on odd edges after release, so it is stable across
  // the clk_d2 edge in the middle of its two cycles
  logic [16:0] result_q;
  logic [16:0] result_last_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      result_q <= '0;
      result_last_q <= '0;
      pair_out <= '0;
    end else begin
      result_q <= total[WIDTH-1:4];
      result_last_q <= result_q;
      if (!fs_phase[0]) begin
        pair_out <= {result_q, result_last_q};
      end
    end
  end

  function automatic int row_count(int layer);
    int count;

    count = ROWS;
    for (int l = 0; l < layer; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // sklansky parallel-prefix adder written out as gates, because a plain +
  // is mapped to a ripple carry that does not fit the cycle
  function automatic logic [WIDTH-1:0] prefix_add(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;

    for (int level = 0; (1 << level) < WIDTH; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end

    return propagate_bits ^ {group_generate[WIDTH-2:0], 1'b0};
  endfunction

  function automatic logic [WIDTH-1:0] majority(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
