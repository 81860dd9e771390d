module capture #(
  parameter int STREAM = 0,
  parameter int LAGS = 24
) (
  input  logic                                     clk_fs,
  input  logic                                     rst_fs,
  input  logic [15:0]                              sample_in,
  output logic [3:0]                               dither_out,
  output logic [15:0]                              pf_sample,
  output logic [((LAGS + 7) / 8) * 16 - 1:0]       lag_sample,
  output logic [LAGS + 3 * ((LAGS + 7) / 8) - 1:0] lag_dither
);

  localparam int GROUPS = (LAGS + 7) / 8;
  localparam logic [22:0] SEED = (STREAM == 0) ? 23'h5F3A1C : 23'h2C91E7;

  logic [15:0]     in_q;
  logic [22:0]     lfsr;
  logic [22:0]     lfsr_next;
  logic [3:0]      dither_next;
  logic [LAGS+2:0] dither_line;
  logic [LAGS+2:4] dither_history;

  // input register
  // cleared in reset so that the sample taken at the release edge is 0
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      in_q <= '0;
    end else begin
      in_q <= sample_in;
    end
  end

  // dither lfsr, x^23 + x^18 + 1, four steps per cycle
  assign dither_next = {lfsr[19], lfsr[20], lfsr[21], lfsr[22]};
  assign lfsr_next = {lfsr[18:0], lfsr[22] ^ lfsr[17], lfsr[21] ^ lfsr[16], lfsr[20] ^ lfsr[15], lfsr[19] ^ lfsr[14]};

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      lfsr <= SEED;
      dither_out <= '0;
    end else begin
      lfsr <= lfsr_next;
      dither_out <= dither_next;
    end
  end

  // dither history, newest bit first
  // bit m of the line belongs to sample 4t+3-m while dither_out holds cycle t
  assign dither_line[3:0] = {dither_out[0], dither_out[1], dither_out[2], dither_out[3]};
  assign dither_line[LAGS+2:4] = dither_history;

  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      dither_history <= '0;
    end else begin
      dither_history <= dither_line[LAGS-2:0];
    end
  end

  // post-filter copy
  (* keep *)
  always_ff @(posedge clk_fs) begin
    pf_sample <= in_q;
  end

  // lag group copies
  // each group of 8 lags gets its own registers to split the fanout, and keep
  // stops synthesis from merging the identical flops back into one
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = (LAGS - 8 * g < 8) ? LAGS - 8 * g + 3 : 11;

    logic [15:0]      sample_copy;
    logic [WIDTH-1:0] dither_copy;

    (* keep *)
    always_ff @(posedge clk_fs) begin
      sample_copy <= in_q;
      dither_copy <= dither_line[8 * g +: WIDTH];
    end

    assign lag_sample[16 * g +: 16] = sample_copy;
    assign lag_dither[11 * g +: WIDTH] = dither_copy;
  end

endmodule
