module ntf_accum #(
  parameter int LAGS = 24
) (
  input  logic                   clk_d4,
  input  logic                   rst_d4,
  input  logic [2:0]             d4_phase,
  input  logic [LAGS * 12 - 1:0] snap,
  input  logic                   tag_settled,
  input  logic [3:0]             tag_state,
  input  logic                   track_enable,
  input  logic                   track_clear,
  input  logic [7:0]             track_interval,
  input  logic [4:0]             eld_lag,
  input  logic                   eld_polarity,
  input  logic [19:0]            eld_low,
  input  logic [19:0]            eld_high,
  input  logic [4:0]             res_lag,
  input  logic                   res_polarity,
  input  logic [19:0]            res_low,
  input  logic [19:0]            res_high,
  input  logic                   fw_req,
  input  logic                   fw_write,
  input  logic [2:0]             fw_bank,
  input  logic [5:0]             fw_word,
  input  logic [63:0]            fw_wdata,
  output logic                   eld_step,
  output logic                   eld_up,
  output logic                   res_step,
  output logic                   res_up,
  output logic                   sat_event,
  output logic                   fw_ack,
  output logic [63:0]            fw_rdata
);

  logic         dump_settled;
  logic [3:0]   dump_state;
  logic [1:0]   read_slot;
  logic [1:0]   write_slot;
  logic         rmw_read;
  logic         rmw_write;
  logic         capture_enable;
  logic         fw_window;
  logic         fw_go;
  logic         fw_reading;
  logic [7:0]   fw_read_select;
  logic [63:0]  fw_read_data;
  logic [5:0]   read_address;
  logic [5:0]   write_address;
  logic [95:0]  captured;
  logic [511:0] bank_data;
  logic [7:0]   bank_full;
  logic         track_dump;
  logic         track_live;
  logic         interval_end;
  logic [7:0]   track_count;
  logic [8:0]   interval_length;
  logic [4:0]   code_lag [2];
  logic         code_polarity [2];
  logic [19:0]  code_low [2];
  logic [19:0]  code_high [2];
  logic [1:0]   step_next;
  logic [1:0]   up_next;

  // dump tag, taken at the dump edge
  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      dump_settled <= 1'b0;
    end else if (d4_phase == 3'd7) begin
      dump_settled <= tag_settled;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (d4_phase == 3'd7) begin
      dump_state <= tag_state;
    end
  end

  // bank schedule
  // slot s is read and its snapshot captured at the edge that ends phase s,
  // and written back at the edge that ends phase s+1, so firmware gets the
  // edges that end phases 5, 6 and 7 to itself
  assign read_slot = d4_phase[1:0];
  assign write_slot = d4_phase[1:0] - 2'd1;
  assign rmw_read = dump_settled && !d4_phase[2];
  assign rmw_write = dump_settled && d4_phase >= 3'd1 && d4_phase <= 3'd4 && !rst_d4;
  assign capture_enable = rmw_read;
  assign fw_window = d4_phase >= 3'd5 && !rst_d4;
  assign read_address = fw_window ? fw_word : {dump_state, read_slot};
  assign write_address = fw_window ? fw_word : {dump_state, write_slot};

  // the snapshot paths into the capture registers are a 4/3 multicycle,
  // which is only safe while no capture falls on a dump edge
  snap_capture_window: assert property (@(posedge clk_d4) disable iff (rst_d4) !capture_enable || d4_phase != 3'd7);

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam logic [3:0] SLOT_USED = {24 + b < LAGS, 16 + b < LAGS, 8 + b < LAGS, b < LAGS};

    logic [11:0] slot_value [4];
    logic [11:0] slot_selected;
    logic [11:0] capture_value;
    logic [63:0] read_data;
    logic [63:0] updated;
    logic [63:0] write_data;
    logic        full;
    logic        slot_write;
    logic        read_enable;
    logic        write_enable;

    for (genvar s = 0; s < 4; s++) begin : g_slot
      if (8 * s + b < LAGS) begin : g_lag
        assign slot_value[s] = snap[12 * (8 * s + b) +: 12];
      end else begin : g_empty
        assign slot_value[s] = '0;
      end
    end

    // snapshot capture
    always_comb begin
      slot_selected = '0;
      for (int s = 0; s < 4; s++) begin
        slot_selected = slot_selected | (slot_value[s] & {12{read_slot == 2'(s)}});
      end
    end

    always_ff @(posedge clk_d4) begin
      if (capture_enable) begin
        capture_value <= slot_selected;
      end
    end

    // read-modify-write, count and sum saturate together
    assign full = &read_data[63:48];
    assign updated[63:48] = read_data[63:48] + 16'd1;
    assign updated[47:0] = read_data[47:0] + {{36{capture_value[11]}}, capture_value};
    assign slot_write = rmw_write && SLOT_USED[write_slot];
    assign read_enable = (rmw_read && SLOT_USED[read_slot]) || (fw_go && !fw_write && fw_bank == 3'(b));
    assign write_enable = (slot_write && !full) || (fw_go && fw_write && fw_bank == 3'(b));
    assign write_data = fw_window ? fw_wdata : updated;

    regfile_64x64 u_bank (
      .clk           (clk_d4),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    assign bank_full[b] = slot_write && full;
    assign captured[12 * b +: 12] = capture_value;
    assign bank_data[64 * b +: 64] = read_data;
  end

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= |bank_full;
    end
  end

  // firmware port
  assign fw_go = fw_req && fw_window && !fw_ack && !fw_reading;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      fw_reading <= 1'b0;
      fw_ack <= 1'b0;
    end else begin
      fw_reading <= fw_go && !fw_write;
      fw_ack <= (fw_go && fw_write) || fw_reading;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (fw_go) begin
      fw_read_select <= 8'd1 << fw_bank;
    end
  end

  // one-hot and-or select, much smaller here than a binary mux tree
  always_comb begin
    fw_read_data = '0;
    for (int b = 0; b < 8; b++) begin
      fw_read_data = fw_read_data | (bank_data[64 * b +: 64] & {64{fw_read_select[b]}});
    end
  end

  always_ff @(posedge clk_d4) begin
    if (fw_reading) begin
      fw_rdata <= fw_read_data;
    end
  end

  // tracking
  assign code_lag[0] = eld_lag;
  assign code_lag[1] = res_lag;
  assign code_polarity[0] = eld_polarity;
  assign code_polarity[1] = res_polarity;
  assign code_low[0] = eld_low;
  assign code_low[1] = res_low;
  assign code_high[0] = eld_high;
  assign code_high[1] = res_high;

  assign interval_length = {track_interval == 8'd0, track_interval};
  assign track_live = track_dump && track_enable && !track_clear;
  assign interval_end = track_live && d4_phase == 3'd5 && {1'b0, track_count} + 9'd1 >= interval_length;

  always_ff @(posedge clk_d4) begin
    if (rst_d4 || track_clear || !track_enable) begin
      track_dump <= 1'b0;
    end else if (d4_phase == 3'd7) begin
      track_dump <= tag_settled;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (rst_d4 || track_clear || !track_enable) begin
      track_count <= '0;
    end else if (interval_end) begin
      track_count <= '0;
    end else if (track_dump && d4_phase == 3'd5) begin
      track_count <= track_count + 8'd1;
    end
  end

  // tracked lag k sits in the capture register of bank k mod 8 during phase k div 8 + 1
  for (genvar c = 0; c < 2; c++) begin : g_code
    logic [7:0]         bank_select;
    logic [11:0]        value;
    logic               add;
    logic signed [19:0] total;
    logic               above;
    logic               below;

    assign bank_select = 8'd1 << code_lag[c][2:0];

    always_comb begin
      value = '0;
      for (int b = 0; b < 8; b++) begin
        value = value | (captured[12 * b +: 12] & {12{bank_select[b]}});
      end
    end

    assign add = track_dump && d4_phase == {1'b0, code_lag[c][4:3]} + 3'd1;

    // the total needs no saturation, since at most 256 dumps of magnitude
    // 1024 or less stay within half the 20-bit range
    always_ff @(posedge clk_d4) begin
      if (rst_d4 || track_clear || !track_enable || interval_end) begin
        total <= '0;
      end else if (add) begin
        total <= total + {{8{value[11]}}, value};
      end
    end

    assign above = total > $signed(code_high[c]);
    assign below = total < $signed(code_low[c]);
    assign step_next[c] = interval_end && (above || below);
    assign up_next[c] = interval_end && (above ? !code_polarity[c] : below && code_polarity[c]);
  end

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      eld_step <= 1'b0;
      eld_up <= 1'b0;
      res_step <= 1'b0;
      res_up <= 1'b0;
    end else begin
      eld_step <= step_next[0];
      eld_up <= up_next[0];
      res_step <= step_next[1];
      res_up <= up_next[1];
    end
  end

endmodule
