module lag_array #(
  parameter int LAGS = 24
) (
  input  logic                                     clk_fs,
  input  logic                                     rst_fs,
  input  logic [4:0]                               fs_phase,
  input  logic [((LAGS + 7) / 8) * 16 - 1:0]       lag_sample,
  input  logic [LAGS + 3 * ((LAGS + 7) / 8) - 1:0] lag_dither,
  output logic [LAGS * 12 - 1:0]                   snap
);

  localparam int GROUPS = (LAGS + 7) / 8;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COUNT = (LAGS - 8 * g < 8) ? LAGS - 8 * g : 8;

    logic group_reset;
    logic group_dump;

    // reset and dump strobe, fanned out in two register levels
    // the unit reset follows rst_fs two edges late, which is harmless because
    // only zeros reach the accumulators in the first two cycles after release
    (* keep *)
    always_ff @(posedge clk_fs) begin
      group_reset <= rst_fs;
      if (rst_fs) begin
        group_dump <= 1'b0;
      end else begin
        group_dump <= fs_phase == 5'd29;
      end
    end

    for (genvar l = 0; l < COUNT; l++) begin : g_lag
      logic       unit_reset;
      logic       unit_dump;
      logic [3:0] dither;

      (* keep *)
      always_ff @(posedge clk_fs) begin
        unit_reset <= group_reset;
        unit_dump <= group_dump;
      end

      // the multicycle path into the banks needs every snapshot load on an
      // edge where div_count returns to 0
      snap_on_d4_edge: assert property (@(posedge clk_fs) disable iff (rst_fs) !unit_dump || fs_phase == 5'd31);

      // dither bit of sample j at lag 8g+l
      for (genvar j = 0; j < 4; j++) begin : g_sample
        assign dither[j] = lag_dither[11 * g + 3 - j + l];
      end

      lag_unit u_lag (
        .clk_fs (clk_fs),
        .rst_fs (unit_reset),
        .dump   (unit_dump),
        .sample (lag_sample[16 * g +: 16]),
        .dither (dither),
        .snap   (snap[12 * (8 * g + l) +: 12])
      );
    end
  end

endmodule
