module clock_reset (
  input  logic       clk_fs,
  input  logic       clk_reg,
  input  logic       rst_fs_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic       clk_d2,
  output logic       clk_d4,
  output logic       clk_reg_int,
  output logic       dfe_clk,
  output logic       rst_fs,
  output logic       rst_d2,
  output logic       rst_d4,
  output logic       rst_reg,
  output logic [1:0] div_count,
  output logic [4:0] fs_phase,
  output logic [2:0] d4_phase,
  output logic       mod_d4_phase
);

  typedef enum logic [1:0] {
    RUNNING,
    CLEARING,
    HOLDING,
    RELEASING
  } sequence_state_t;

  logic            fs_released;
  logic            reg_released;
  sequence_state_t sequence_state;
  sequence_state_t state_next;
  logic [4:0]      sequence_count;
  logic [4:0]      count_next;
  logic            clear;
  logic [1:0]      div_next;
  logic            d2_q;
  logic            d4_q;
  logic            domain_reset_request;
  logic [2:0]      dump_count;

  // reset synchronizers
  sync_2ff u_sync_fs_reset (
    .clk (clk_fs),
    .d   (rst_fs_n),
    .q   (fs_released)
  );

  sync_2ff u_sync_reg_reset (
    .clk (clk_reg_int),
    .d   (rst_reg_n),
    .q   (reg_released)
  );

  assign rst_reg = !reg_released;

  // reset sequencer
  always_comb begin
    state_next = sequence_state;
    count_next = sequence_count;
    case (sequence_state)
      RUNNING: begin
        if (!fs_released) begin
          state_next = CLEARING;
          count_next = 5'd0;
        end
      end
      CLEARING: begin
        count_next = sequence_count + 5'd1;
        // at or above 3, so that a count from power-up ends the clear within 4 cycles and not after a wrap
        if (sequence_count >= 5'd3) begin
          state_next = HOLDING;
          count_next = 5'd0;
        end
      end
      HOLDING: begin
        if (sequence_count != 5'd31) begin
          count_next = sequence_count + 5'd1;
        end
        // the cycle with count 2 ends one clk_fs edge before a clk_d4 rising edge
        if (sequence_count == 5'd31 && fs_released && div_count == 2'd2) begin
          state_next = RELEASING;
        end
      end
      RELEASING: begin
        state_next = RUNNING;
      end
      default: begin
        state_next = CLEARING;
        count_next = 5'd0;
      end
    endcase
  end

  always_ff @(posedge clk_fs) begin
    sequence_state <= state_next;
    sequence_count <= count_next;
    rst_fs <= state_next != RUNNING;
    // raised only once the clear holds the divided clocks low, so no divided edge samples it as it changes
    domain_reset_request <= sequence_state == CLEARING || state_next == HOLDING;
  end

  // the divided domains take the request one clk_fs cycle before edge R
  always_ff @(posedge clk_d2) begin
    rst_d2 <= domain_reset_request;
  end

  always_ff @(posedge clk_d4) begin
    rst_d4 <= domain_reset_request;
  end

  // divider
  // the clear holds both clocks low for four clk_fs cycles, so no clk_d4 period is ever short
  assign clear = sequence_state == CLEARING;
  assign div_next = clear ? 2'd3 : div_count + 2'd1;

  always_ff @(posedge clk_fs) begin
    div_count <= div_next;
    d2_q <= !clear && !div_next[0];
    d4_q <= !clear && !div_next[1];
    mod_d4_phase <= div_next == 2'd3 && state_next != CLEARING;
  end

  // clock muxes
  clock_mux u_mux_d2 (
    .clk_a  (d2_q),
    .clk_b  (clk_fs),
    .select (test_mode),
    .clk    (clk_d2)
  );

  clock_mux u_mux_d4 (
    .clk_a  (d4_q),
    .clk_b  (clk_fs),
    .select (test_mode),
    .clk    (clk_d4)
  );

  clock_mux u_mux_reg (
    .clk_a  (clk_reg),
    .clk_b  (clk_fs),
    .select (test_mode),
    .clk    (clk_reg_int)
  );

  clock_buffer u_dfe_buffer (
    .clk     (clk_d4),
    .clk_out (dfe_clk)
  );

  // phases
  always_ff @(posedge clk_fs) begin
    if (rst_fs) begin
      dump_count <= 3'd0;
    end else if (div_count == 2'd3) begin
      dump_count <= dump_count + 3'd1;
    end
  end

  assign fs_phase = {dump_count, div_count};

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      d4_phase <= 3'd0;
    end else begin
      d4_phase <= d4_phase + 3'd1;
    end
  end

endmodule
