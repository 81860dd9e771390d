module post_filter (
  input  logic        clk_fs,
  input  logic        rst_fs,
  input  logic [15:0] pf_sample,
  input  logic [95:0] tap_stage,
  input  logic        tap_load,
  output logic [51:0] pf_out
);

  localparam int WIDTH = 19;
  localparam int TAPS = 8;
  localparam int ROWS = 2 * TAPS;
  localparam int LAYERS = 5;

  // every product row has its sign bit inverted, and this constant restores
  // the sign extension of all sixteen rows. It fits in the free upper bits of row 0.
  localparam logic [WIDTH-1:0] SIGN_BIAS = WIDTH'(-TAPS * (2 ** 12 + 2 ** 14));

  // tap registers, reset to a single unit tap h[0] = 1024
  localparam logic [TAPS*12-1:0] TAP_RESET = (TAPS * 12)'(1024);

  logic [TAPS-1:0][11:0] tap_q;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      tap_q <= TAP_RESET;
    end else if (tap_load) begin
      tap_q <= tap_stage;
    end
  end

  // radix-4 booth digits of the incoming samples
  // per sample: {high negative, high two, high one, low negative, low two, low one}
  // the two fill flops clear the samples that were captured before release
  logic [1:0]      fill_q;
  logic [3:0][3:0] sample_new;
  logic [3:0][5:0] digit_new;

  assign sample_new = fill_q[1] ? pf_sample : '0;

  for (genvar k = 0; k < 4; k++) begin : g_digit
    assign digit_new[k][0] = sample_new[k][0];
    assign digit_new[k][1] = sample_new[k][1] & ~sample_new[k][0];
    assign digit_new[k][2] = sample_new[k][1];
    assign digit_new[k][3] = sample_new[k][2] ^ sample_new[k][1];
    assign digit_new[k][4] = (sample_new[k][3] & ~sample_new[k][2] & ~sample_new[k][1]) | (~sample_new[k][3] & sample_new[k][2] & sample_new[k][1]);
    assign digit_new[k][5] = sample_new[k][3];
  end

  // digit history, window position p holds sample 4t + p - 8 of the cycle in flight
  logic [3:0][5:0] digit_q;
  logic [3:0][5:0] digit_last_q;
  logic [3:1][5:0] digit_older_q;
  logic [11:1][5:0] window;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      fill_q <= '0;
      digit_q <= '0;
      digit_last_q <= '0;
      digit_older_q <= '0;
    end else begin
      fill_q <= {fill_q[0], 1'b1};
      digit_q <= digit_new;
      digit_last_q <= digit_q;
      digit_older_q <= digit_last_q[3:1];
    end
  end

  assign window = {digit_q, digit_last_q, digit_older_q};

  // negative sample count per output window
  // the high booth digit of a negative sample is complemented without its +1,
  // so the count of negative samples in the window is added as an extra row
  logic [3:0][3:0] negative_count;

  for (genvar j = 0; j < 4; j++) begin : g_count
    logic [3:0][1:0] pair_count;
    logic [1:0][2:0] quad_count;

    for (genvar k = 0; k < 4; k++) begin : g_pair
      assign pair_count[k] = {1'b0, window[1 + j + 2 * k][5]} + {1'b0, window[2 + j + 2 * k][5]};
    end

    assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
    assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
    assign negative_count[j] = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  end

  // products and four 3:2 layers per output: 16 rows, 11 + count row, 8, 6, 4
  logic [3:0][3:0][WIDTH-1:0] partial_q;

  for (genvar j = 0; j < 4; j++) begin : g_output
    logic [WIDTH-1:0] tree [LAYERS][ROWS];
    logic [TAPS-1:0][12:0] magnitude_low;
    logic [TAPS-1:0][12:0] magnitude_high;
    logic [TAPS-1:0][12:0] product_low;
    logic [TAPS-1:0][12:0] product_high;
    logic [ROWS-1:0][WIDTH-1:0] product_row;
    logic [WIDTH-1:0] count_row;

    assign count_row = WIDTH'({negative_count[j], 2'b00});

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      assign magnitude_low[i] = ({13{window[8 + j - i][0]}} & {tap_q[i][11], tap_q[i]}) | ({13{window[8 + j - i][1]}} & {tap_q[i], 1'b0});
      assign magnitude_high[i] = ({13{window[8 + j - i][3]}} & {tap_q[i][11], tap_q[i]}) | ({13{window[8 + j - i][4]}} & {tap_q[i], 1'b0});
      assign product_low[i] = magnitude_low[i] ^ {13{window[8 + j - i][2]}};
      assign product_high[i] = magnitude_high[i] ^ {13{window[8 + j - i][5]}};
      assign product_row[2 * i] = WIDTH'({~product_low[i][12], product_low[i][11:0]});
      assign product_row[2 * i + 1] = WIDTH'({~product_high[i][12], product_high[i][11:0], 1'b0, window[8 + j - i][2]});
    end

    always_comb begin
      for (int l = 0; l < LAYERS; l++) begin
        for (int r = 0; r < ROWS; r++) begin
          tree[l][r] = '0;
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        tree[0][r] = product_row[r];
      end
      tree[0][0] = tree[0][0] | SIGN_BIAS;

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
        if (l == 1) begin
          tree[l][row_count(l) - 1] = count_row;
        end
      end
    end

    always_ff @(posedge clk_fs) begin
      if (rst_fs) begin
        partial_q[j] <= '0;
      end else begin
        partial_q[j] <= {tree[LAYERS - 1][3], tree[LAYERS - 1][2], tree[LAYERS - 1][1], tree[LAYERS - 1][0]};
      end
    end
  end

  // two more layers and the final add, pf = y >>> 6
  logic [3:0][12:0] pf_next;

  for (genvar j = 0; j < 4; j++) begin : g_finish
    logic [WIDTH-1:0] middle_sum;
    logic [WIDTH-1:0] middle_carry;
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign middle_sum = partial_q[j][0] ^ partial_q[j][1] ^ partial_q[j][2];
    assign middle_carry = majority(partial_q[j][0], partial_q[j][1], partial_q[j][2]) << 1;
    assign sum_row = middle_sum ^ middle_carry ^ partial_q[j][3];
    assign carry_row = majority(middle_sum, middle_carry, partial_q[j][3]) << 1;
    assign total = prefix_add(sum_row, carry_row);
    assign pf_next[j] = total[WIDTH-1:6];
  end

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      pf_out <= '0;
    end else begin
      pf_out <= pf_next;
    end
  end

  function automatic int row_count(int layer);
    int count;

    count = ROWS;
    for (int l = 0; l < layer; l++) begin
      count = count - count / 3;
      if (l == 0) begin
        count = count + 1;
      end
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
