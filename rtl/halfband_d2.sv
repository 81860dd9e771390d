module halfband_d2 (
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic [33:0] pair_in,
  output logic [35:0] pair_out
);

  localparam int WIDTH = 26;
  localparam int ROWS = 11;
  localparam int LAYERS = 6;

  // inverted sign bits of the ten term rows, plus 16 + 8 + 1 for the
  // complemented rows of coefficient -25
  localparam logic [WIDTH-1:0] SIGN_BIAS = WIDTH'(25 - (2 * 2 ** 17 + 2 * 2 ** 18 + 2 ** 19 + 2 ** 20 + 2 * 2 ** 21 + 2 * 2 ** 24));

  // input pair and history
  // odd_q[k] holds v[2q + 1 - 2k], even_q[k] holds v[2q - 2k]
  logic [5:0][16:0] odd_q;
  logic [2:0][16:0] even_q;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      odd_q <= '0;
      even_q <= '0;
    end else begin
      odd_q <= {odd_q[4:0], pair_in[33:17]};
      even_q <= {even_q[1:0], pair_in[16:0]};
    end
  end

  // symmetric pre-add and coefficient rows: 3, -25, 150 on the pair sums, 256 on the center
  logic [2:0][17:0]  pair_sum;
  logic [17:0]       outer_biased;
  logic [17:0]       middle_complement;
  logic [17:0]       inner_biased;
  logic [16:0]       center_biased;

  for (genvar k = 0; k < 3; k++) begin : g_pre_add
    assign pair_sum[k] = {odd_q[k][16], odd_q[k]} + {odd_q[5 - k][16], odd_q[5 - k]};
  end

  assign outer_biased = {~pair_sum[0][17], pair_sum[0][16:0]};
  assign middle_complement = {pair_sum[1][17], ~pair_sum[1][16:0]};
  assign inner_biased = {~pair_sum[2][17], pair_sum[2][16:0]};
  assign center_biased = {~even_q[2][16], even_q[2][15:0]};

  // five 3:2 layers: 11 rows to 8, 6, 4, 3, 2
  logic [WIDTH-1:0] tree [LAYERS][ROWS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[l][r] = '0;
      end
    end

    tree[0][0] = WIDTH'(outer_biased) << 1;
    tree[0][1] = WIDTH'(outer_biased);
    tree[0][2] = WIDTH'(middle_complement) << 4;
    tree[0][3] = WIDTH'(middle_complement) << 3;
    tree[0][4] = WIDTH'(middle_complement);
    tree[0][5] = WIDTH'(inner_biased) << 7;
    tree[0][6] = WIDTH'(inner_biased) << 4;
    tree[0][7] = WIDTH'(inner_biased) << 2;
    tree[0][8] = WIDTH'(inner_biased) << 1;
    tree[0][9] = WIDTH'(center_biased) << 8;
    tree[0][10] = SIGN_BIAS;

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

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      partial_q <= '0;
    end else begin
      partial_q[0] <= tree[LAYERS - 1][0];
      partial_q[1] <= tree[LAYERS - 1][1];
    end
  end

  // final add, w = sum >>> 8
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]      result_q;
  logic [17:0]      result_last_q;

  assign total = partial_q[0] + partial_q[1];

  // phase_q is low in the clk_d2 cycles that start on a clk_d4 edge. The pair
  // loads at the end of those cycles, half way between two clk_d4 edges, so it
  // is stable across the clk_d4 edge that reads it.
  logic phase_q;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      phase_q <= 1'b0;
      result_q <= '0;
      result_last_q <= '0;
      pair_out <= '0;
    end else begin
      phase_q <= ~phase_q;
      result_q <= total[WIDTH-1:8];
      result_last_q <= result_q;
      if (!phase_q) begin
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

  function automatic logic [WIDTH-1:0] majority(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
