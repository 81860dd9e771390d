module halfband_d4 (
  input  logic        clk_d4,
  input  logic        rst_d4,
  input  logic [35:0] pair_in,
  output logic [17:0] sample_out,
  output logic        valid
);

  localparam int WIDTH = 28;
  localparam int ROWS = 11;
  localparam int LAYERS = 6;

  // output r = 12 is the first one loaded with valid high, on the 18th
  // clk_d4 edge after release
  localparam logic [4:0] FILL_EDGES = 5'd17;

  // inverted sign bits of the ten term rows, 16 + 8 + 1 for the
  // complemented rows of coefficient -25, and 128 for rounding
  localparam logic [WIDTH-1:0] SIGN_BIAS = WIDTH'(25 + 128 - (2 * 2 ** 18 + 2 * 2 ** 19 + 2 ** 20 + 2 ** 21 + 2 * 2 ** 22 + 2 * 2 ** 25));

  // input pair and history
  // odd_q[k] holds w[2r + 1 - 2k], even_q[k] holds w[2r - 2k]
  logic [5:0][17:0] odd_q;
  logic [2:0][17:0] even_q;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      odd_q <= '0;
      even_q <= '0;
    end else begin
      odd_q <= {odd_q[4:0], pair_in[35:18]};
      even_q <= {even_q[1:0], pair_in[17:0]};
    end
  end

  // symmetric pre-add and coefficient rows: 3, -25, 150 on the pair sums, 256 on the center
  logic [2:0][18:0]  pair_sum;
  logic [18:0]       outer_biased;
  logic [18:0]       middle_complement;
  logic [18:0]       inner_biased;
  logic [17:0]       center_biased;

  for (genvar k = 0; k < 3; k++) begin : g_pre_add
    assign pair_sum[k] = {odd_q[k][17], odd_q[k]} + {odd_q[5 - k][17], odd_q[5 - k]};
  end

  assign outer_biased = {~pair_sum[0][18], pair_sum[0][17:0]};
  assign middle_complement = {pair_sum[1][18], ~pair_sum[1][17:0]};
  assign inner_biased = {~pair_sum[2][18], pair_sum[2][17:0]};
  assign center_biased = {~even_q[2][17], even_q[2][16:0]};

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

  // final add, round and saturate
  logic [WIDTH-1:0] total;
  logic             overflow;
  logic [17:0]      result;

  assign total = prefix_add(tree[LAYERS - 1][0], tree[LAYERS - 1][1]);
  assign overflow = (total[WIDTH-1] != total[25]) || (total[26] != total[25]);
  assign result = overflow ? {total[WIDTH-1], {17{~total[WIDTH-1]}}} : total[25:8];

  // output register and fill count
  logic [4:0] fill_count_q;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      fill_count_q <= '0;
      valid <= 1'b0;
      sample_out <= '0;
    end else begin
      if (fill_count_q != FILL_EDGES) begin
        fill_count_q <= fill_count_q + 5'd1;
      end
      valid <= fill_count_q == FILL_EDGES;
      sample_out <= (fill_count_q == FILL_EDGES) ? result : '0;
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
  // is mapped to a ripple carry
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
