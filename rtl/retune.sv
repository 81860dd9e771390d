module retune (
  input  logic        clk_fs,
  input  logic        rst_fs,
  input  logic        clk_d4,
  input  logic        rst_d4,
  input  logic [3:0]  tune_state,

  input  logic        retune_enable,
  input  logic        reload_i,
  input  logic        reload_q,
  input  logic        track_enable_i,
  input  logic        track_enable_q,
  input  logic        eld_step_i,
  input  logic        eld_up_i,
  input  logic        res_step_i,
  input  logic        res_up_i,
  input  logic        eld_step_q,
  input  logic        eld_up_q,
  input  logic        res_step_q,
  input  logic        res_up_q,

  output logic [47:0] loop_i,
  output logic [47:0] loop_q,
  output logic [95:0] tap_stage_i,
  output logic [95:0] tap_stage_q,
  output logic        tap_load_i,
  output logic        tap_load_q,
  output logic        settled_i,
  output logic [3:0]  state_i,
  output logic        settled_q,
  output logic [3:0]  state_q,
  output logic        track_clear_i,
  output logic        track_clear_q,
  output logic        loaded_i,
  output logic        loaded_q,
  output logic        busy_i,
  output logic        busy_q,
  output logic        state_valid_i,
  output logic        state_valid_q,
  output logic        eld_limit_event_i,
  output logic        res_limit_event_i,
  output logic        eld_limit_event_q,
  output logic        res_limit_event_q,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic        coef_stream,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_ACK
  } port_state_t;

  localparam logic [47:0] LOOP_RESET = 48'h808080808080;
  localparam logic [95:0] TAP_RESET = 96'h400;
  localparam logic [2:0]  LAST_WORD = 3'd5;
  localparam logic [2:0]  WORDS_DONE = 3'd6;
  localparam logic [3:0]  SETTLE_CYCLES = 4'd11;

  logic [3:0]  tune_q;
  port_state_t port_state;
  logic        port_waiting;

  // per stream, index 0 is I and 1 is Q
  logic        reload [2];
  logic        track_enable [2];
  logic        eld_step [2];
  logic        eld_up [2];
  logic        res_step [2];
  logic        res_up [2];

  logic        start [2];
  logic        retune_read [2];
  logic        write_back [2];
  logic        port_grant [2];
  logic        code_write [2];
  logic        step_allowed [2];

  logic        running [2];
  logic [2:0]  read_word [2];
  logic        data_pending [2];
  logic [2:0]  data_word [2];
  logic        tap_wait [2];
  logic        tap_request [2];
  logic [3:0]  state_in_force [2];
  logic        state_valid [2];
  logic        loaded [2];
  logic        stale [2];
  logic        reload_pending [2];
  logic        write_back_pending [2];
  logic [3:0]  settle_count [2];
  logic        settled [2];
  logic        track_clear [2];
  logic [31:0] code_low [2];
  logic [47:0] loop_code [2];
  logic [95:0] tap_stage [2];
  logic        request_seen [2];
  logic        tap_load [2];
  logic        eld_held [2];
  logic        res_held [2];
  logic        eld_limit_event [2];
  logic        res_limit_event [2];

  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [31:0] ram_write_data [2];
  logic [31:0] ram_read_data [2];

  assign reload[0] = reload_i;
  assign reload[1] = reload_q;
  assign track_enable[0] = track_enable_i;
  assign track_enable[1] = track_enable_q;
  assign eld_step[0] = eld_step_i;
  assign eld_step[1] = eld_step_q;
  assign eld_up[0] = eld_up_i;
  assign eld_up[1] = eld_up_q;
  assign res_step[0] = res_step_i;
  assign res_step[1] = res_step_q;
  assign res_up[0] = res_up_i;
  assign res_up[1] = res_up_q;

  always_ff @(posedge clk_d4) begin
    tune_q <= tune_state;
  end

  assign port_waiting = coef_req && port_state == PORT_IDLE;

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // start, restart on a new state, and coefficient ram port priority
    // a pending write-back delays a start by one cycle, so that a reload reads the stepped code
    always_comb begin
      start[s] = 1'b0;
      if (retune_enable && !write_back_pending[s]) begin
        if (running[s]) begin
          start[s] = tune_q != state_in_force[s];
        end else begin
          start[s] = !state_valid[s] || tune_q != state_in_force[s] || reload_pending[s];
        end
      end
    end

    assign retune_read[s] = start[s] || (running[s] && read_word[s] != WORDS_DONE);
    assign write_back[s] = write_back_pending[s] && !retune_read[s];
    assign port_grant[s] = port_waiting && coef_stream == 1'(s) && !retune_read[s] && !write_back_pending[s];
    assign code_write[s] = port_grant[s] && coef_write && coef_addr[7:4] == state_in_force[s] && coef_addr[3:1] == 3'd0;
    assign step_allowed[s] = track_enable[s] && state_valid[s] && !stale[s] && !running[s] && !start[s] && !code_write[s];

    always_comb begin
      ram_enable[s] = retune_read[s] || write_back[s] || port_grant[s];
      ram_write[s] = write_back[s] || (port_grant[s] && coef_write);
      ram_write_data[s] = write_back[s] ? loop_code[s][31:0] : coef_wdata;
      ram_address[s] = coef_addr;
      if (start[s]) begin
        ram_address[s] = {tune_q, 4'd0};
      end else if (retune_read[s]) begin
        ram_address[s] = {state_in_force[s], 1'b0, read_word[s]};
      end else if (write_back[s]) begin
        ram_address[s] = {state_in_force[s], 4'd0};
      end
    end

    // load sequence
    // words 0 and 1 are read first and all 48 loop-code bits change on one edge, then the taps follow
    always_ff @(posedge clk_d4) begin
      if (rst_d4) begin
        running[s] <= 1'b0;
        read_word[s] <= WORDS_DONE;
        data_pending[s] <= 1'b0;
        data_word[s] <= 3'd0;
        tap_wait[s] <= 1'b0;
        tap_request[s] <= 1'b0;
        state_in_force[s] <= 4'd0;
        state_valid[s] <= 1'b0;
        loaded[s] <= 1'b0;
        track_clear[s] <= 1'b0;
      end else if (start[s]) begin
        running[s] <= 1'b1;
        read_word[s] <= 3'd1;
        data_pending[s] <= 1'b1;
        data_word[s] <= 3'd0;
        tap_wait[s] <= 1'b0;
        tap_request[s] <= 1'b0;
        state_in_force[s] <= tune_q;
        state_valid[s] <= 1'b0;
        track_clear[s] <= 1'b1;
      end else begin
        track_clear[s] <= 1'b0;
        tap_request[s] <= 1'b0;
        data_pending[s] <= retune_read[s];
        data_word[s] <= read_word[s];
        if (retune_read[s]) begin
          read_word[s] <= read_word[s] + 3'd1;
        end
        if (data_pending[s] && data_word[s] == LAST_WORD) begin
          tap_request[s] <= 1'b1;
          tap_wait[s] <= 1'b1;
        end
        // the clk_fs side loads the taps two clk_fs edges after the request, before this edge
        if (tap_wait[s]) begin
          tap_wait[s] <= 1'b0;
          running[s] <= 1'b0;
          state_valid[s] <= 1'b1;
          loaded[s] <= 1'b1;
        end
      end
    end

    // loop codes and tap staging
    always_ff @(posedge clk_d4) begin
      if (rst_d4) begin
        code_low[s] <= 32'd0;
        loop_code[s] <= LOOP_RESET;
        tap_stage[s] <= TAP_RESET;
      end else if (!start[s] && data_pending[s]) begin
        case (data_word[s])
          3'd0: begin
            code_low[s] <= ram_read_data[s];
          end
          3'd1: begin
            loop_code[s] <= {ram_read_data[s][15:0], code_low[s]};
          end
          3'd2: begin
            tap_stage[s][23:0] <= {ram_read_data[s][27:16], ram_read_data[s][11:0]};
          end
          3'd3: begin
            tap_stage[s][47:24] <= {ram_read_data[s][27:16], ram_read_data[s][11:0]};
          end
          3'd4: begin
            tap_stage[s][71:48] <= {ram_read_data[s][27:16], ram_read_data[s][11:0]};
          end
          3'd5: begin
            tap_stage[s][95:72] <= {ram_read_data[s][27:16], ram_read_data[s][11:0]};
          end
          default: begin
          end
        endcase
      end else if (step_allowed[s]) begin
        if (eld_step[s] && eld_up[s] && loop_code[s][7:0] != 8'd255) begin
          loop_code[s][7:0] <= loop_code[s][7:0] + 8'd1;
        end
        if (eld_step[s] && !eld_up[s] && loop_code[s][7:0] != 8'd0) begin
          loop_code[s][7:0] <= loop_code[s][7:0] - 8'd1;
        end
        if (res_step[s] && res_up[s] && loop_code[s][15:8] != 8'd255) begin
          loop_code[s][15:8] <= loop_code[s][15:8] + 8'd1;
        end
        if (res_step[s] && !res_up[s] && loop_code[s][15:8] != 8'd0) begin
          loop_code[s][15:8] <= loop_code[s][15:8] - 8'd1;
        end
      end
    end

    // tracking write-back, reload request and stale flag
    // a firmware write of the codes in force marks them stale, and steps wait for the next load
    always_ff @(posedge clk_d4) begin
      if (rst_d4) begin
        write_back_pending[s] <= 1'b0;
        reload_pending[s] <= 1'b0;
        stale[s] <= 1'b0;
      end else begin
        write_back_pending[s] <= step_allowed[s] && (eld_step[s] || res_step[s]);
        reload_pending[s] <= reload[s] || (reload_pending[s] && !start[s]);
        if (start[s]) begin
          stale[s] <= 1'b0;
        end else if (code_write[s]) begin
          stale[s] <= 1'b1;
        end
      end
    end

    // held-back steps, marked at the step edge and reported at the end of the write-back cycle
    always_ff @(posedge clk_d4) begin
      eld_held[s] <= eld_step[s] && loop_code[s][7:0] == (eld_up[s] ? 8'd255 : 8'd0);
      res_held[s] <= res_step[s] && loop_code[s][15:8] == (res_up[s] ? 8'd255 : 8'd0);
    end

    assign eld_limit_event[s] = write_back_pending[s] && eld_held[s];
    assign res_limit_event[s] = write_back_pending[s] && res_held[s];

    // settled tag
    always_ff @(posedge clk_d4) begin
      if (rst_d4 || start[s] || running[s]) begin
        settle_count[s] <= 4'd0;
      end else if (state_valid[s] && settle_count[s] != SETTLE_CYCLES) begin
        settle_count[s] <= settle_count[s] + 4'd1;
      end
    end

    always_ff @(posedge clk_d4) begin
      if (rst_d4) begin
        settled[s] <= 1'b0;
      end else begin
        settled[s] <= state_valid[s] && !running[s] && !start[s] && settle_count[s] >= SETTLE_CYCLES - 4'd1;
      end
    end

    // one-cycle clk_fs tap load
    always_ff @(posedge clk_fs) begin
      if (rst_fs) begin
        request_seen[s] <= 1'b0;
        tap_load[s] <= 1'b0;
      end else begin
        request_seen[s] <= tap_request[s];
        tap_load[s] <= tap_request[s] && !request_seen[s];
      end
    end

  end

  // coefficient rams
  coef_ram u_coef_ram_i (
    .clk          (clk_d4),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  coef_ram u_coef_ram_q (
    .clk          (clk_d4),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  // firmware port
  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      port_state <= PORT_IDLE;
      coef_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_grant[0] || port_grant[1]) begin
            port_state <= PORT_READ;
          end
        end
        PORT_READ: begin
          coef_ack <= 1'b1;
          port_state <= PORT_ACK;
        end
        PORT_ACK: begin
          coef_ack <= 1'b0;
          port_state <= PORT_IDLE;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_d4) begin
    if (port_state == PORT_READ) begin
      coef_rdata <= coef_stream ? ram_read_data[1] : ram_read_data[0];
    end
  end

  // outputs
  assign loop_i = loop_code[0];
  assign loop_q = loop_code[1];
  assign tap_stage_i = tap_stage[0];
  assign tap_stage_q = tap_stage[1];
  assign tap_load_i = tap_load[0];
  assign tap_load_q = tap_load[1];
  assign settled_i = settled[0];
  assign settled_q = settled[1];
  assign state_i = state_in_force[0];
  assign state_q = state_in_force[1];
  assign track_clear_i = track_clear[0];
  assign track_clear_q = track_clear[1];
  assign loaded_i = loaded[0];
  assign loaded_q = loaded[1];
  assign busy_i = running[0];
  assign busy_q = running[1];
  assign state_valid_i = state_valid[0];
  assign state_valid_q = state_valid[1];
  assign eld_limit_event_i = eld_limit_event[0];
  assign res_limit_event_i = res_limit_event[0];
  assign eld_limit_event_q = eld_limit_event[1];
  assign res_limit_event_q = res_limit_event[1];

endmodule
