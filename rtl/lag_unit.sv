module lag_unit (
  input  logic        clk_fs,
  input  logic        rst_fs,
  input  logic        dump,
  input  logic [15:0] sample,
  input  logic [3:0]  dither,
  output logic [11:0] snap
);

  logic [3:0]  negate;
  logic [6:0]  flipped [4];
  logic [6:0]  product_next;
  logic [6:0]  product;
  logic [11:0] accumulator;
  logic [11:0] total;
  logic        snap_load;
  logic [11:0] snap_next;

  // signed product
  // a sample paired with dither 0 is negated as its complement plus one
  assign negate = ~dither;

  for (genvar j = 0; j < 4; j++) begin : g_sample
    assign flipped[j] = {{3{sample[4 * j + 3]}}, sample[4 * j +: 4]} ^ {7{negate[j]}};
  end

  assign product_next = flipped[0] + flipped[1] + flipped[2] + flipped[3] + {6'd0, negate[0]} + {6'd0, negate[1]} + {6'd0, negate[2]} + {6'd0, negate[3]};

  // pre-accumulator
  assign total = accumulator + {{5{product[6]}}, product};

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      product <= '0;
      accumulator <= '0;
    end else if (dump) begin
      product <= product_next;
      accumulator <= '0;
    end else begin
      product <= product_next;
      accumulator <= total;
    end
  end

  // snapshot
  // reset is folded into the load enable so that synthesis can gate the
  // clock of all twelve flops with one cell
  assign snap_load = rst_fs || dump;
  assign snap_next = rst_fs ? '0 : total;

  always_ff @(posedge clk_fs) begin
    if (snap_load) begin
      snap <= snap_next;
    end
  end

endmodule
