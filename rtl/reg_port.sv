module reg_port #(
  parameter int LAGS = 24
) (
  input  logic        clk_reg_int,
  input  logic        rst_reg,
  input  logic        clk_d4,
  input  logic        rst_d4,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        retune_enable,
  output logic        reload_i,
  output logic        reload_q,
  output logic        track_enable_i,
  output logic        track_enable_q,
  output logic [7:0]  track_interval_i,
  output logic [4:0]  eld_lag_i,
  output logic        eld_polarity_i,
  output logic [19:0] eld_low_i,
  output logic [19:0] eld_high_i,
  output logic [4:0]  res_lag_i,
  output logic        res_polarity_i,
  output logic [19:0] res_low_i,
  output logic [19:0] res_high_i,
  output logic [7:0]  track_interval_q,
  output logic [4:0]  eld_lag_q,
  output logic        eld_polarity_q,
  output logic [19:0] eld_low_q,
  output logic [19:0] eld_high_q,
  output logic [4:0]  res_lag_q,
  output logic        res_polarity_q,
  output logic [19:0] res_low_q,
  output logic [19:0] res_high_q,

  input  logic        sat_event_i,
  input  logic        sat_event_q,
  input  logic        loaded_i,
  input  logic        loaded_q,
  input  logic        busy_i,
  input  logic        busy_q,
  input  logic [3:0]  state_i,
  input  logic [3:0]  state_q,
  input  logic        state_valid_i,
  input  logic        state_valid_q,
  input  logic        eld_limit_event_i,
  input  logic        res_limit_event_i,
  input  logic        eld_limit_event_q,
  input  logic        res_limit_event_q,

  output logic        fw_i_req,
  output logic        fw_i_write,
  output logic [2:0]  fw_i_bank,
  output logic [5:0]  fw_i_word,
  output logic [63:0] fw_i_wdata,
  input  logic        fw_i_ack,
  input  logic [63:0] fw_i_rdata,
  output logic        fw_q_req,
  output logic        fw_q_write,
  output logic [2:0]  fw_q_bank,
  output logic [5:0]  fw_q_word,
  output logic [63:0] fw_q_wdata,
  input  logic        fw_q_ack,
  input  logic [63:0] fw_q_rdata,

  output logic        coef_req,
  output logic        coef_write,
  output logic        coef_stream,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata
);

  typedef enum logic [2:0] {
    RECOVERING,
    READY,
    REQUESTING,
    ACKNOWLEDGED,
    CLOSING,
    WITHDRAWN
  } request_state_t;

  typedef enum logic [1:0] {
    WAITING,
    DECODING,
    ACCESSING,
    ACKNOWLEDGING
  } access_state_t;

  // register addresses
  localparam logic [7:0] ADDR_CTRL             = 8'h00;
  localparam logic [7:0] ADDR_RELOAD           = 8'h01;
  localparam logic [7:0] ADDR_STATUS           = 8'h02;
  localparam logic [7:0] ADDR_INFO             = 8'h03;
  localparam logic [7:0] ADDR_TRK_INTERVAL     = 8'h04;
  localparam logic [7:0] ADDR_TRK_I_ELD_CFG    = 8'h08;
  localparam logic [7:0] ADDR_TRK_I_ELD_LOW    = 8'h09;
  localparam logic [7:0] ADDR_TRK_I_ELD_HIGH   = 8'h0A;
  localparam logic [7:0] ADDR_TRK_I_RES_CFG    = 8'h0C;
  localparam logic [7:0] ADDR_TRK_I_RES_LOW    = 8'h0D;
  localparam logic [7:0] ADDR_TRK_I_RES_HIGH   = 8'h0E;
  localparam logic [7:0] ADDR_TRK_Q_ELD_CFG    = 8'h10;
  localparam logic [7:0] ADDR_TRK_Q_ELD_LOW    = 8'h11;
  localparam logic [7:0] ADDR_TRK_Q_ELD_HIGH   = 8'h12;
  localparam logic [7:0] ADDR_TRK_Q_RES_CFG    = 8'h14;
  localparam logic [7:0] ADDR_TRK_Q_RES_LOW    = 8'h15;
  localparam logic [7:0] ADDR_TRK_Q_RES_HIGH   = 8'h16;

  localparam logic [19:0] WINDOW_LOW_RESET  = 20'hFFC00;
  localparam logic [19:0] WINDOW_HIGH_RESET = 20'h003FF;
  localparam logic [7:0]  INTERVAL_RESET    = 8'd8;

  request_state_t request_state;
  logic [2:0]     recover_count;
  logic           req_level;
  logic           request_write;
  logic [11:0]    request_addr;
  logic [31:0]    request_wdata;
  logic           ack_synced;
  logic           busy_synced;

  access_state_t  access_state;
  logic           req_synced;
  logic           ack_level;
  logic           busy_level;
  logic           field_write;
  logic [11:0]    field_addr;
  logic [31:0]    field_wdata;
  logic [31:0]    read_data;

  logic           is_control;
  logic           is_coef;
  logic           is_sum;
  logic           sum_stream;
  logic           sum_bank_access;
  logic           local_write;
  logic [31:0]    local_read_data;
  logic           access_ack;
  logic [31:0]    access_read_data;

  logic           sat_i;
  logic           sat_q;
  logic           sat_clear_i;
  logic           sat_clear_q;
  logic [3:0]     limit_event;
  logic [3:0]     limit_clear;
  logic [3:0]     limit_flags;
  logic [31:0]    sum_capture_i;
  logic [31:0]    sum_capture_q;
  logic [31:0]    sum_stage_i;
  logic [31:0]    sum_stage_q;

  // clk_reg side
  always_ff @(posedge clk_reg_int) begin
    if (rst_reg) begin
      request_state <= RECOVERING;
      recover_count <= 3'd0;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (request_state)
        // after a reset, a request already taken by the clk_d4 side must have raised busy before idle is trusted
        RECOVERING: begin
          if (recover_count != 3'd4) begin
            recover_count <= recover_count + 3'd1;
          end else if (!busy_synced && !ack_synced) begin
            request_state <= READY;
          end
        end
        READY: begin
          if (reg_req) begin
            req_level <= 1'b1;
            request_state <= REQUESTING;
          end
        end
        REQUESTING: begin
          if (!reg_req) begin
            request_state <= WITHDRAWN;
          end else if (ack_synced) begin
            reg_rdata <= read_data;
            reg_ack <= 1'b1;
            request_state <= ACKNOWLEDGED;
          end
        end
        // only a reset of the requester drops a request before its acknowledge, and rst_reg arrives two edges
        // after the pin, so the acknowledge is never raised where a request made after a short pulse could take it
        WITHDRAWN: begin
          if (ack_synced) begin
            req_level <= 1'b0;
            request_state <= CLOSING;
          end
        end
        ACKNOWLEDGED: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            req_level <= 1'b0;
            request_state <= CLOSING;
          end
        end
        CLOSING: begin
          if (!busy_synced && !ack_synced) begin
            request_state <= READY;
          end
        end
        default: begin
          request_state <= RECOVERING;
          recover_count <= 3'd0;
        end
      endcase
    end
  end

  // request fields, not reset
  always_ff @(posedge clk_reg_int) begin
    if (!rst_reg && request_state == READY && reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // handshake synchronizers
  sync_2ff u_sync_req (
    .clk (clk_d4),
    .d   (req_level),
    .q   (req_synced)
  );

  sync_2ff u_sync_ack (
    .clk (clk_reg_int),
    .d   (ack_level),
    .q   (ack_synced)
  );

  sync_2ff u_sync_busy (
    .clk (clk_reg_int),
    .d   (busy_level),
    .q   (busy_synced)
  );

  // clk_d4 side
  assign is_control = field_addr[11:8] == 4'h0;
  assign is_coef = field_addr[11:8] == 4'h1 || field_addr[11:8] == 4'h2;
  assign is_sum = field_addr[11];
  assign sum_stream = field_addr[10];
  // a low-half read and a high-half write go to the bank, the other two stay local
  assign sum_bank_access = is_sum && field_write == field_addr[0];
  assign local_write = access_state == DECODING && field_write && is_control;
  assign access_ack = coef_ack || fw_i_ack || fw_q_ack;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      access_state <= WAITING;
      ack_level <= 1'b0;
      busy_level <= req_synced;
      coef_req <= 1'b0;
      fw_i_req <= 1'b0;
      fw_q_req <= 1'b0;
    end else begin
      busy_level <= req_synced || access_state != WAITING;
      case (access_state)
        WAITING: begin
          if (req_synced) begin
            access_state <= DECODING;
          end
        end
        DECODING: begin
          if (is_coef) begin
            coef_req <= 1'b1;
            access_state <= ACCESSING;
          end else if (sum_bank_access) begin
            fw_i_req <= !sum_stream;
            fw_q_req <= sum_stream;
            access_state <= ACCESSING;
          end else begin
            ack_level <= 1'b1;
            access_state <= ACKNOWLEDGING;
          end
        end
        ACCESSING: begin
          if (access_ack) begin
            coef_req <= 1'b0;
            fw_i_req <= 1'b0;
            fw_q_req <= 1'b0;
            ack_level <= 1'b1;
            access_state <= ACKNOWLEDGING;
          end
        end
        ACKNOWLEDGING: begin
          if (!req_synced) begin
            ack_level <= 1'b0;
            access_state <= WAITING;
          end
        end
        default: begin
          access_state <= WAITING;
        end
      endcase
    end
  end

  // fields are sampled once the synchronized request is seen, by then they have been stable for two clk_d4 cycles
  always_ff @(posedge clk_d4) begin
    if (!rst_d4 && access_state == WAITING && req_synced) begin
      field_write <= request_write;
      field_addr <= request_addr;
      field_wdata <= request_wdata;
    end
  end

  // read data, held while ack_level is high
  always_comb begin
    access_read_data = coef_rdata;
    if (fw_i_req) begin
      access_read_data = fw_i_rdata[31:0];
    end else if (fw_q_req) begin
      access_read_data = fw_q_rdata[31:0];
    end
  end

  always_ff @(posedge clk_d4) begin
    if (!rst_d4 && access_state == DECODING && !is_coef && !sum_bank_access) begin
      read_data <= field_write ? 32'd0 : local_read_data;
    end else if (!rst_d4 && access_state == ACCESSING && access_ack) begin
      read_data <= field_write ? 32'd0 : access_read_data;
    end
  end

  // sum capture and staging
  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      sum_capture_i <= 32'd0;
      sum_capture_q <= 32'd0;
      sum_stage_i <= 32'd0;
      sum_stage_q <= 32'd0;
    end else begin
      if (access_state == ACCESSING && fw_i_ack && !field_write) begin
        sum_capture_i <= fw_i_rdata[63:32];
      end
      if (access_state == ACCESSING && fw_q_ack && !field_write) begin
        sum_capture_q <= fw_q_rdata[63:32];
      end
      if (access_state == DECODING && is_sum && field_write && !field_addr[0] && !sum_stream) begin
        sum_stage_i <= field_wdata;
      end
      if (access_state == DECODING && is_sum && field_write && !field_addr[0] && sum_stream) begin
        sum_stage_q <= field_wdata;
      end
    end
  end

  // bank and coefficient ports
  assign fw_i_write = field_write;
  assign fw_i_bank = field_addr[9:7];
  assign fw_i_word = field_addr[6:1];
  assign fw_i_wdata = {field_wdata, sum_stage_i};
  assign fw_q_write = field_write;
  assign fw_q_bank = field_addr[9:7];
  assign fw_q_word = field_addr[6:1];
  assign fw_q_wdata = {field_wdata, sum_stage_q};

  assign coef_write = field_write;
  assign coef_stream = field_addr[9];
  assign coef_addr = field_addr[7:0];
  assign coef_wdata = field_wdata;

  // control registers
  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      retune_enable <= 1'b0;
      track_enable_i <= 1'b0;
      track_enable_q <= 1'b0;
      reload_i <= 1'b0;
      reload_q <= 1'b0;
      track_interval_i <= INTERVAL_RESET;
      track_interval_q <= INTERVAL_RESET;
      eld_lag_i <= 5'd0;
      eld_polarity_i <= 1'b0;
      eld_low_i <= WINDOW_LOW_RESET;
      eld_high_i <= WINDOW_HIGH_RESET;
      res_lag_i <= 5'd0;
      res_polarity_i <= 1'b0;
      res_low_i <= WINDOW_LOW_RESET;
      res_high_i <= WINDOW_HIGH_RESET;
      eld_lag_q <= 5'd0;
      eld_polarity_q <= 1'b0;
      eld_low_q <= WINDOW_LOW_RESET;
      eld_high_q <= WINDOW_HIGH_RESET;
      res_lag_q <= 5'd0;
      res_polarity_q <= 1'b0;
      res_low_q <= WINDOW_LOW_RESET;
      res_high_q <= WINDOW_HIGH_RESET;
    end else begin
      reload_i <= 1'b0;
      reload_q <= 1'b0;
      if (local_write) begin
        case (field_addr[7:0])
          ADDR_CTRL: begin
            retune_enable <= field_wdata[0];
            track_enable_i <= field_wdata[1];
            track_enable_q <= field_wdata[2];
          end
          ADDR_RELOAD: begin
            reload_i <= field_wdata[0];
            reload_q <= field_wdata[1];
          end
          ADDR_TRK_INTERVAL: begin
            track_interval_i <= field_wdata[7:0];
            track_interval_q <= field_wdata[15:8];
          end
          ADDR_TRK_I_ELD_CFG: begin
            eld_lag_i <= field_wdata[4:0];
            eld_polarity_i <= field_wdata[8];
          end
          ADDR_TRK_I_ELD_LOW: begin
            eld_low_i <= field_wdata[19:0];
          end
          ADDR_TRK_I_ELD_HIGH: begin
            eld_high_i <= field_wdata[19:0];
          end
          ADDR_TRK_I_RES_CFG: begin
            res_lag_i <= field_wdata[4:0];
            res_polarity_i <= field_wdata[8];
          end
          ADDR_TRK_I_RES_LOW: begin
            res_low_i <= field_wdata[19:0];
          end
          ADDR_TRK_I_RES_HIGH: begin
            res_high_i <= field_wdata[19:0];
          end
          ADDR_TRK_Q_ELD_CFG: begin
            eld_lag_q <= field_wdata[4:0];
            eld_polarity_q <= field_wdata[8];
          end
          ADDR_TRK_Q_ELD_LOW: begin
            eld_low_q <= field_wdata[19:0];
          end
          ADDR_TRK_Q_ELD_HIGH: begin
            eld_high_q <= field_wdata[19:0];
          end
          ADDR_TRK_Q_RES_CFG: begin
            res_lag_q <= field_wdata[4:0];
            res_polarity_q <= field_wdata[8];
          end
          ADDR_TRK_Q_RES_LOW: begin
            res_low_q <= field_wdata[19:0];
          end
          ADDR_TRK_Q_RES_HIGH: begin
            res_high_q <= field_wdata[19:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky saturation, a new event wins over a clear in the same cycle
  assign sat_clear_i = local_write && field_addr[7:0] == ADDR_STATUS && field_wdata[0];
  assign sat_clear_q = local_write && field_addr[7:0] == ADDR_STATUS && field_wdata[1];

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      sat_i <= 1'b0;
      sat_q <= 1'b0;
    end else begin
      sat_i <= sat_event_i || (sat_i && !sat_clear_i);
      sat_q <= sat_event_q || (sat_q && !sat_clear_q);
    end
  end

  // sticky tracking limits, bits 23:20 of STATUS, cleared by the sample reset only
  assign limit_event = {res_limit_event_q, eld_limit_event_q, res_limit_event_i, eld_limit_event_i};
  assign limit_clear = {4{local_write && field_addr[7:0] == ADDR_STATUS}} & field_wdata[23:20];

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      limit_flags <= 4'd0;
    end else begin
      limit_flags <= limit_event | (limit_flags & ~limit_clear);
    end
  end

  // local read data
  always_comb begin
    local_read_data = 32'd0;
    if (is_sum) begin
      local_read_data = sum_stream ? sum_capture_q : sum_capture_i;
    end else if (is_control) begin
      case (field_addr[7:0])
        ADDR_CTRL: begin
          local_read_data[0] = retune_enable;
          local_read_data[1] = track_enable_i;
          local_read_data[2] = track_enable_q;
        end
        ADDR_STATUS: begin
          local_read_data[0] = sat_i;
          local_read_data[1] = sat_q;
          local_read_data[2] = loaded_i;
          local_read_data[3] = loaded_q;
          local_read_data[4] = busy_i;
          local_read_data[5] = busy_q;
          local_read_data[11:8] = state_i;
          local_read_data[15:12] = state_q;
          local_read_data[16] = state_valid_i;
          local_read_data[17] = state_valid_q;
          local_read_data[23:20] = limit_flags;
        end
        ADDR_INFO: begin
          local_read_data[5:0] = 6'(LAGS);
        end
        ADDR_TRK_INTERVAL: begin
          local_read_data[7:0] = track_interval_i;
          local_read_data[15:8] = track_interval_q;
        end
        ADDR_TRK_I_ELD_CFG: begin
          local_read_data[4:0] = eld_lag_i;
          local_read_data[8] = eld_polarity_i;
        end
        ADDR_TRK_I_ELD_LOW: begin
          local_read_data[19:0] = eld_low_i;
        end
        ADDR_TRK_I_ELD_HIGH: begin
          local_read_data[19:0] = eld_high_i;
        end
        ADDR_TRK_I_RES_CFG: begin
          local_read_data[4:0] = res_lag_i;
          local_read_data[8] = res_polarity_i;
        end
        ADDR_TRK_I_RES_LOW: begin
          local_read_data[19:0] = res_low_i;
        end
        ADDR_TRK_I_RES_HIGH: begin
          local_read_data[19:0] = res_high_i;
        end
        ADDR_TRK_Q_ELD_CFG: begin
          local_read_data[4:0] = eld_lag_q;
          local_read_data[8] = eld_polarity_q;
        end
        ADDR_TRK_Q_ELD_LOW: begin
          local_read_data[19:0] = eld_low_q;
        end
        ADDR_TRK_Q_ELD_HIGH: begin
          local_read_data[19:0] = eld_high_q;
        end
        ADDR_TRK_Q_RES_CFG: begin
          local_read_data[4:0] = res_lag_q;
          local_read_data[8] = res_polarity_q;
        end
        ADDR_TRK_Q_RES_LOW: begin
          local_read_data[19:0] = res_low_q;
        end
        ADDR_TRK_Q_RES_HIGH: begin
          local_read_data[19:0] = res_high_q;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
