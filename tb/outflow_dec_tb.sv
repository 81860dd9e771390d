module outflow_dec_tb;

  localparam int LAGS = 24;
  localparam int SAMPLES = 4096;
  localparam int SAT_SAMPLES = 1024;
  localparam int DITHER_LEN = 4192;
  localparam int DUMPS = 131;
  localparam int DFE_LEN = 1048;
  localparam int SAT_DFE_LEN = 280;
  localparam longint NEVER = 64'd1 << 40;

  localparam int FS_RESET = 0;
  localparam int FS_WAIT = 1;
  localparam int FS_RUN = 2;

  localparam int STIM_NONE = 0;
  localparam int STIM_MAIN = 1;
  localparam int STIM_SAT = 2;

  localparam int TAPS_UNKNOWN = 0;
  localparam int TAPS_IDENT = 1;
  localparam int TAPS_A = 2;
  localparam int TAPS_B = 3;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] RELOAD = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] INFO = 12'h003;
  localparam logic [11:0] TRK_INTERVAL = 12'h004;
  localparam logic [47:0] LOOP_RESET = 48'h8080_8080_8080;
  localparam logic [22:0] SEED_I = 23'h5F3A1C;
  localparam logic [22:0] SEED_Q = 23'h2C91E7;

  // ports
  logic clk_fs = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_fs_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [15:0] mod_i_sample = '0;
  logic [15:0] mod_q_sample = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0] tune_state = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [3:0] mod_i_dither;
  wire [3:0] mod_q_dither;
  wire mod_d4_phase;
  wire [47:0] mod_i_loop;
  wire [47:0] mod_q_loop;
  wire [17:0] dfe_i;
  wire [17:0] dfe_q;
  wire dfe_valid;
  wire dfe_clk;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  outflow_dec dut (
    .clk_fs(clk_fs),
    .clk_reg(clk_reg),
    .rst_fs_n(rst_fs_n),
    .rst_reg_n(rst_reg_n),
    .mod_i_sample(mod_i_sample),
    .mod_q_sample(mod_q_sample),
    .mod_i_dither(mod_i_dither),
    .mod_q_dither(mod_q_dither),
    .mod_d4_phase(mod_d4_phase),
    .mod_i_loop(mod_i_loop),
    .mod_q_loop(mod_q_loop),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .dfe_valid(dfe_valid),
    .dfe_clk(dfe_clk),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tune_state(tune_state),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] samples_mem [0:SAMPLES-1];
  logic [31:0] sat_samples_mem [0:SAT_SAMPLES-1];
  logic [7:0] dither_mem [0:DITHER_LEN-1];
  logic [11:0] snap_mem [0:DUMPS*2*LAGS-1];
  logic [31:0] taps_a_mem [0:7];
  logic [31:0] taps_b_mem [0:7];
  logic [39:0] dfe_ident_mem [0:DFE_LEN-1];
  logic [39:0] dfe_taps_mem [0:DFE_LEN-1];
  logic [39:0] dfe_sat_mem [0:SAT_DFE_LEN-1];
  longint prefix [0:1][0:LAGS-1][0:DUMPS];

  // run state
  string test_name = "";
  int errors = 0;
  real fs_period = 0.904225;
  real reg_period = 8.13802;
  longint fs_edge = 0;
  realtime fs_edge_time = 0;

  // sample domain tracking
  int fs_state = FS_RESET;
  bit r_known = 1'b0;
  longint r_edge = 0;
  realtime r_time = 0;
  realtime reset_start = 0;
  int reset_ticks = 0;
  int zero_run = 0;
  int wait_ticks = 0;
  int epoch = 0;
  logic [22:0] lfsr_i = SEED_I;
  logic [22:0] lfsr_q = SEED_Q;
  bit d4_level = 1'b0;
  bit d4_rise = 1'b0;
  bit d4_rise_prev = 1'b0;
  bit phase_held = 1'b0;
  longint d4_count = 0;
  realtime d4_last_rise = -1.0;
  longint fall_edge = 0;
  longint rise_edge = 0;

  // stimulus
  int stim_kind = STIM_NONE;
  longint stim_t0 = 32;
  bit sums_zero = 1'b1;

  // dfe checking
  int dfe_tapset [0:1] = '{TAPS_IDENT, TAPS_IDENT};
  int dfe_tapset_next [0:1] = '{TAPS_IDENT, TAPS_IDENT};
  longint dfe_hold [0:1] = '{0, 0};
  bit dfe_started = 1'b0;
  longint dfe_r = 0;
  longint dfe_lat = -1;
  longint rate_valid = 0;
  longint rate_cycles = 0;
  longint compared [0:2] = '{0, 0, 0};

  // loop codes
  logic [47:0] loop_seen [0:1] = '{48'h0, 48'h0};
  logic [47:0] loop_before [0:1] = '{48'h0, 48'h0};
  longint loop_change_t [0:1] = '{0, 0};
  bit loop_pending [0:1] = '{1'b0, 1'b0};
  logic [47:0] loop_expect [0:1] = '{48'h0, 48'h0};
  logic [47:0] loop_alt [0:1] = '{48'h0, 48'h0};
  bit loop_alt_ok [0:1] = '{1'b0, 1'b0};
  int loop_count [0:1] = '{0, 0};
  int loop_limit [0:1] = '{0, 0};
  bit loop_measure [0:1] = '{1'b0, 1'b0};
  bit loop_locked [0:1] = '{1'b0, 1'b0};
  longint loop_resolve_t [0:1] = '{0, 0};
  int latency_min = 99;
  int latency_max = 0;
  int latency_count = 0;

  // tracking step checks
  bit trk_on [0:1] = '{1'b0, 1'b0};
  int trk_dir [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  int trk_steps [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  int trk_log_n [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  longint trk_log_t [0:1][0:1][0:255];
  int trk_log_d [0:1][0:1][0:255];
  int trk_pol [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  int trk_events [0:1] = '{0, 0};
  longint trk_last_t [0:1] = '{0, 0};

  // limit flags, bit 2s+c for code c of stream s
  logic [3:0] limit_model = 4'h0;
  int limit_cases [0:1][0:1] = '{'{0, 0}, '{0, 0}};
  int limit_quiet = 0;
  longint bus_idle_t = 0;

  // coefficient mirror and stays
  logic [31:0] coef [0:1][0:255];
  int state_taps [0:1][0:15];
  longint enter_l [0:1][0:15];
  longint leave_l [0:1][0:15];
  longint leave_pin [0:1][0:15];
  int tune_now = 0;
  int tune_prev = 0;
  longint tune_edge_t = 0;

  // register access records
  longint acc_req_t = 0;
  longint acc_ack_t = 0;
  realtime acc_ack_time = 0;
  realtime ack_fall_time = 0;

  always @(negedge reg_ack)
    ack_fall_time = $realtime;

  // lag scratch
  int lag_n = 0;
  int lag_list [0:LAGS-1];
  int lag_count [0:LAGS-1];
  longint lag_sum [0:LAGS-1];

  function automatic int sext12(input logic [11:0] v);
    return int'($signed(v));
  endfunction

  function automatic int sext18(input logic [17:0] v);
    return int'($signed(v));
  endfunction

  function automatic longint wrap48(input longint v);
    return (v <<< 16) >>> 16;
  endfunction

  function automatic longint cur_t();
    return fs_edge - r_edge;
  endfunction

  function automatic longint ceil_div(input longint a, input longint b);
    if (a >= 0)
      return (a + b - 1) / b;
    return -((-a) / b);
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    if (a >= 0)
      return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic int snap_value(input int s, input int k, input longint m);
    if (m < 1 || m > DUMPS)
      return 0;
    return sext12(snap_mem[(m - 1) * 2 * LAGS + s * LAGS + k]);
  endfunction

  function automatic longint clip_dump(input longint m);
    if (m < 0)
      return 0;
    if (m > DUMPS)
      return DUMPS;
    return m;
  endfunction

  function automatic longint psum(input int s, input int k, input longint first, input longint count);
    if (count <= 0 || sums_zero)
      return 0;
    return prefix[s][k][clip_dump(first + count - 1)] - prefix[s][k][clip_dump(first - 1)];
  endfunction

  function automatic logic [11:0] coef_addr(input int s, input int st, input int w);
    return 12'h100 + 12'(s * 256 + st * 16 + w);
  endfunction

  function automatic logic [11:0] bank_addr(input int s, input int b, input int w, input int half);
    return 12'h800 | 12'(s << 10) | 12'(b << 7) | 12'(w << 1) | 12'(half);
  endfunction

  function automatic logic [11:0] lag_addr(input int s, input int st, input int k, input int half);
    return bank_addr(s, k % 8, st * 4 + k / 8, half);
  endfunction

  function automatic logic [47:0] loop_of(input int s, input int st);
    return {coef[s][st * 16 + 1][15:0], coef[s][st * 16]};
  endfunction

  function automatic logic [47:0] default_codes(input int s, input int st);
    logic [47:0] codes;
    for (int c = 0; c < 6; c++)
      codes[8 * c +: 8] = 8'(st * 13 + s * 7 + c * 37 + 5);
    return codes;
  endfunction

  function automatic logic [31:0] tap_word(input int s, input int taps, input int w);
    case (taps)
      TAPS_A: return taps_a_mem[s * 4 + w];
      TAPS_B: return taps_b_mem[s * 4 + w];
      default: return (w == 0) ? 32'h0000_0400 : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] status_of_load(input int state_i, input int state_q);
    return 32'h0003_000C | (32'(state_i) << 8) | (32'(state_q) << 12);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns (test %s): %s", $realtime, test_name, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("summary: %0d errors, %0d clk_fs cycles, %0d dfe outputs compared (main %0d, sat %0d, none %0d)",
             errors, fs_edge, compared[0] + compared[1] + compared[2], compared[STIM_MAIN], compared[STIM_SAT], compared[STIM_NONE]);
    if (latency_count > 0)
      $display("loop-code latency after tune_state changes: %0d measured, %0d to %0d clk_d4 cycles", latency_count, latency_min, latency_max);
    $display("FIGURE cycles %0d", fs_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [26:0] lfsr_step4(input logic [22:0] r);
    logic [3:0] bits;
    logic [22:0] next;
    next = r;
    for (int j = 0; j < 4; j++) begin
      bits[j] = next[22];
      next = {next[21:0], next[22] ^ next[17]};
    end
    return {bits, next};
  endfunction

  // vector files
  task automatic load_vectors();
    logic [22:0] check_i;
    logic [22:0] check_q;
    logic [26:0] step_i;
    logic [26:0] step_q;
    $readmemh("tests/cases/samples.hex", samples_mem);
    $readmemh("tests/cases/samples_sat.hex", sat_samples_mem);
    $readmemh("tests/cases/dither.hex", dither_mem);
    $readmemh("tests/cases/snap.hex", snap_mem);
    $readmemh("tests/cases/taps.hex", taps_a_mem);
    $readmemh("tests/cases/taps_sat.hex", taps_b_mem);
    $readmemh("tests/cases/dfe_ident.hex", dfe_ident_mem);
    $readmemh("tests/cases/dfe_taps.hex", dfe_taps_mem);
    $readmemh("tests/cases/dfe_sat.hex", dfe_sat_mem);
    if ($isunknown(samples_mem[SAMPLES-1]) || $isunknown(dither_mem[DITHER_LEN-1]) || $isunknown(snap_mem[DUMPS*2*LAGS-1])
        || $isunknown(dfe_ident_mem[DFE_LEN-1]) || $isunknown(dfe_taps_mem[DFE_LEN-1]) || $isunknown(dfe_sat_mem[SAT_DFE_LEN-1])
        || $isunknown(sat_samples_mem[SAT_SAMPLES-1]) || $isunknown(taps_a_mem[7]) || $isunknown(taps_b_mem[7]))
      fail("a vector file in tests/cases is short or missing");
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < LAGS; k++) begin
        prefix[s][k][0] = 0;
        for (int m = 1; m <= DUMPS; m++)
          prefix[s][k][m] = prefix[s][k][m - 1] + snap_value(s, k, m);
      end

    // the generator continues the dither beyond the file, so it must match the file
    check_i = SEED_I;
    check_q = SEED_Q;
    for (int t = 1; t <= DITHER_LEN; t++) begin
      step_i = lfsr_step4(check_i);
      step_q = lfsr_step4(check_q);
      check_i = step_i[22:0];
      check_q = step_q[22:0];
      if (dither_mem[t - 1] !== {step_q[26:23], step_i[26:23]}) begin
        fail($sformatf("dither.hex entry %0d disagrees with the specified generator", t - 1));
        break;
      end
    end
    if (dither_mem[0][3:0] == 4'h0)
      fail("the first I dither nibble is 0, so the release edge cannot be found from it");
    for (int e = DFE_LEN - 8; e < DFE_LEN; e++)
      if (dfe_ident_mem[e] != 0 || dfe_taps_mem[e] != 0)
        fail("dfe vector tail is not zero");
    for (int e = SAT_DFE_LEN - 4; e < SAT_DFE_LEN; e++)
      if (dfe_sat_mem[e] != 0)
        fail("saturating dfe vector tail is not zero");
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", fs_period));
    forever begin
      #(fs_period / 2.0);
      clk_fs = 1'b1;
      fs_edge = fs_edge + 1;
      fs_edge_time = $realtime;
      #(fs_period / 2.0);
      clk_fs = 1'b0;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(negedge rst_fs_n)
    fall_edge = fs_edge;

  always @(posedge rst_fs_n)
    rise_edge = fs_edge;

  // clk_d4 spacing, on every run
  always @(posedge dfe_clk) begin
    if (fs_edge > 12) begin
      if (d4_last_rise >= 0.0 && $realtime - d4_last_rise < 4.0 * fs_period - 0.01)
        fail($sformatf("dfe_clk rose %0.3f ns after its previous rising edge, less than 4 clk_fs periods", $realtime - d4_last_rise));
      if ($realtime - fs_edge_time > 0.001)
        fail("dfe_clk rose away from a clk_fs rising edge");
    end
    d4_last_rise = $realtime;
  end

  // sampling point
  always @(posedge clk_fs) begin
    #(fs_period * 0.25);
    sample_tick();
  end

  task automatic sample_tick();
    bit level;
    longint t;
    logic [26:0] step_i;
    logic [26:0] step_q;
    logic [7:0] dither_expected;
    logic [31:0] drive;
    level = dfe_clk;
    d4_rise_prev = d4_rise;
    d4_rise = level && !d4_level;
    d4_level = level;

    // phase strobe
    if (fs_edge > 12 && phase_held !== d4_rise)
      fail($sformatf("mod_d4_phase was %0b in the clk_fs cycle ending on edge %0d, where clk_d4 %0s", phase_held, fs_edge,
                     d4_rise ? "rose" : "did not rise"));
    phase_held = mod_d4_phase;
    if (epoch > 0 && $isunknown({mod_d4_phase, mod_i_dither, mod_q_dither, mod_i_loop, mod_q_loop, dfe_valid, dfe_i, dfe_q}))
      fail("an output is X or Z");

    // sample domain reset and release edge
    if (!rst_fs_n && fs_state == FS_RUN) begin
      fs_state = FS_RESET;
      r_known = 1'b0;
      reset_ticks = 0;
      zero_run = 0;
      reset_start = $realtime;
      dfe_started = 1'b0;
    end
    if (fs_state != FS_RUN) begin
      reset_ticks++;
      if (epoch > 0) begin
        if (fs_edge - fall_edge >= 4 && fs_edge - fall_edge <= 7 && level)
          fail($sformatf("dfe_clk high at edge %0d after the fall of rst_fs_n, inside the hold", fs_edge - fall_edge));
        if (fs_edge - fall_edge == 8 && !d4_rise)
          fail("clk_d4 did not rise at the 8th edge after the fall of rst_fs_n");
      end
      if (epoch > 0 && fs_edge - fall_edge >= 12 && (mod_i_loop !== LOOP_RESET || mod_q_loop !== LOOP_RESET))
        fail($sformatf("loop codes not at their reset value at edge %0d after the fall of rst_fs_n", fs_edge - fall_edge));
      if (fs_state == FS_RESET && rst_fs_n) begin
        fs_state = FS_WAIT;
        wait_ticks = 0;
      end
      if (fs_state == FS_WAIT)
        wait_ticks++;
      if (mod_i_dither == 4'h0 && mod_q_dither == 4'h0) begin
        zero_run++;
      end else if (zero_run >= 8 && fs_state == FS_WAIT) begin
        if (zero_run < 36)
          fail($sformatf("the sample reset was held for only %0d clk_fs cycles", zero_run));
        if (!d4_rise_prev)
          fail("the sample domains left reset on an edge that is not a clk_d4 rising edge");
        r_edge = fs_edge - 1;
        if (r_edge < rise_edge + 4 || r_edge < fall_edge + 40
            || (r_edge >= rise_edge + 8 && r_edge >= fall_edge + 44))
          fail($sformatf("release edge R is %0d edges after the rise of rst_fs_n and %0d after its fall", r_edge - rise_edge,
                         r_edge - fall_edge));
        r_time = fs_edge_time - fs_period;
        r_known = 1'b1;
        fs_state = FS_RUN;
        epoch++;
        lfsr_i = SEED_I;
        lfsr_q = SEED_Q;
      end else if (zero_run >= 8) begin
        fail("dither left 0 while rst_fs_n was low");
        zero_run = 0;
      end else begin
        if (epoch > 0 && fs_edge - fall_edge >= 4)
          fail($sformatf("dither not 0 at edge %0d after the fall of rst_fs_n", fs_edge - fall_edge));
        zero_run = 0;
      end
      if (fs_state == FS_WAIT && wait_ticks > 150) begin
        fail("the sample domains did not leave reset");
        wait_ticks = 0;
      end
    end

    // dither
    t = cur_t();
    if (fs_state == FS_RUN) begin
      step_i = lfsr_step4(lfsr_i);
      step_q = lfsr_step4(lfsr_q);
      lfsr_i = step_i[22:0];
      lfsr_q = step_q[22:0];
      dither_expected = (t <= DITHER_LEN) ? dither_mem[t - 1] : {step_q[26:23], step_i[26:23]};
      if ({mod_q_dither, mod_i_dither} !== dither_expected)
        fail($sformatf("dither after edge R+%0d is %h, expected %h", t, {mod_q_dither, mod_i_dither}, dither_expected));
    end

    if (d4_rise) begin
      d4_count++;
      if (fs_state == FS_RUN && t % 4 != 0)
        fail($sformatf("clk_d4 rose at edge R+%0d", t));
      dfe_tick();
    end
    loop_tick(0, mod_i_loop);
    loop_tick(1, mod_q_loop);

    // samples for the next edge
    drive = 32'h0;
    if (fs_state == FS_RUN && stim_kind != STIM_NONE && t + 1 >= stim_t0) begin
      if (stim_kind == STIM_MAIN && t + 1 - stim_t0 < SAMPLES)
        drive = samples_mem[t + 1 - stim_t0];
      if (stim_kind == STIM_SAT && t + 1 - stim_t0 < SAT_SAMPLES)
        drive = sat_samples_mem[t + 1 - stim_t0];
    end
    mod_i_sample = drive[15:0];
    mod_q_sample = drive[31:16];
  endtask

  function automatic bit dfe_expect(input int s, input longint r, output int z);
    longint index;
    logic [39:0] entry;
    z = 0;
    if (d4_count < dfe_hold[s])
      return 1'b0;
    if (stim_kind == STIM_NONE)
      return 1'b1;
    index = r - (stim_t0 - 32) / 4;
    if (index < 0)
      return 1'b1;
    if (stim_kind == STIM_MAIN) begin
      if (index >= DFE_LEN)
        return 1'b1;
      if (dfe_tapset[s] == TAPS_IDENT)
        entry = dfe_ident_mem[index];
      else if (dfe_tapset[s] == TAPS_A)
        entry = dfe_taps_mem[index];
      else
        return 1'b0;
    end else begin
      if (index >= SAT_DFE_LEN)
        return 1'b1;
      if (dfe_tapset[s] != TAPS_B)
        return 1'b0;
      entry = dfe_sat_mem[index];
    end
    z = (s == 0) ? sext18(entry[17:0]) : sext18(entry[35:18]);
    return 1'b1;
  endfunction

  task automatic dfe_tick();
    int expected;
    int got;
    longint lat;
    if (fs_state != FS_RUN) begin
      // outputs are judged only once the reset has reached them, since a random start may clock the
      // output registers before it does
      if ((epoch > 0 && fs_edge - fall_edge >= 12) || reset_ticks >= 24) begin
        if (dfe_valid !== 1'b0)
          fail("dfe_valid high on a dfe_clk edge during the sample reset");
        else if (dfe_i !== 18'h0 || dfe_q !== 18'h0)
          fail("dfe data not 0 while dfe_valid is low");
      end
      return;
    end
    if (dfe_valid !== 1'b1) begin
      if (dfe_started)
        fail($sformatf("dfe_valid fell after output %0d", dfe_r));
      if (dfe_i !== 18'h0 || dfe_q !== 18'h0)
        fail("dfe data not 0 while dfe_valid is low");
    end else begin
      if (!dfe_started) begin
        dfe_started = 1'b1;
        dfe_r = 12;
        rate_valid = 0;
        rate_cycles = 0;
        lat = cur_t() - (4 * 12 + 3);
        if (dfe_lat < 0) begin
          dfe_lat = lat;
          $display("first dfe output of epoch %0d leaves at edge R+%0d and is taken by the DFE at R+%0d", epoch, cur_t(), cur_t() + 4);
        end else if (lat != dfe_lat)
          fail($sformatf("dfe latency %0d differs from %0d seen before", lat, dfe_lat));
        if (lat + 4 != 25)
          fail($sformatf("output 12 leaves at edge R+%0d, so the DFE takes z[r] at R+4r+3+%0d instead of R+4r+3+25", cur_t(), lat + 4));
      end else begin
        dfe_r++;
      end
      rate_valid++;
      for (int s = 0; s < 2; s++)
        if (dfe_expect(s, dfe_r, expected)) begin
          got = (s == 0) ? sext18(dfe_i) : sext18(dfe_q);
          if (got != expected)
            fail($sformatf("dfe_%s output r=%0d is %0d, expected %0d (taps %0d, stimulus %0d from t=%0d)", s ? "q" : "i", dfe_r, got,
                           expected, dfe_tapset[s], stim_kind, stim_t0));
          else
            compared[stim_kind]++;
        end
    end
    if (dfe_started)
      rate_cycles++;
  endtask

  task automatic loop_tick(input int s, input logic [47:0] pins);
    if (pins !== loop_seen[s]) begin
      if (fs_edge > 12 && !d4_rise)
        fail($sformatf("loop codes of stream %0d changed away from a clk_d4 edge", s));
      loop_before[s] = loop_seen[s];
      loop_seen[s] = pins;
      loop_change_t[s] = cur_t();
      dfe_tapset[s] = (fs_state == FS_RUN) ? dfe_tapset_next[s] : TAPS_IDENT;
      dfe_hold[s] = d4_count + 40;
      if (trk_on[s])
        step_check(s, loop_before[s], pins);
      else if (!loop_pending[s] && loop_locked[s])
        fail($sformatf("loop codes of stream %0d changed from %h to %h with no cause", s, loop_before[s], pins));
    end
    if (loop_pending[s]) begin
      if (d4_rise)
        loop_count[s]++;
      if (pins === loop_expect[s] || (loop_alt_ok[s] && pins === loop_alt[s])) begin
        loop_pending[s] = 1'b0;
        loop_locked[s] = 1'b1;
        loop_resolve_t[s] = loop_change_t[s];
        if (loop_measure[s]) begin
          if (loop_count[s] < 4 || loop_count[s] > 5)
            fail($sformatf("loop codes of stream %0d changed on clk_d4 edge %0d after the tune_state change, not the 4th (5th after a write-back)",
                           s, loop_count[s]));
          latency_count++;
          if (loop_count[s] < latency_min)
            latency_min = loop_count[s];
          if (loop_count[s] > latency_max)
            latency_max = loop_count[s];
        end
      end else if (loop_count[s] >= loop_limit[s]) begin
        fail($sformatf("loop codes of stream %0d are %h, expected %h within %0d clk_d4 cycles", s, pins, loop_expect[s], loop_limit[s]));
        loop_pending[s] = 1'b0;
        loop_locked[s] = 1'b0;
      end
    end
  endtask

  task automatic step_check(input int s, input logic [47:0] old_codes, input logic [47:0] new_codes);
    int delta;
    if (old_codes[47:16] !== new_codes[47:16])
      fail($sformatf("tracking step on stream %0d changed an untracked code: %h to %h", s, old_codes, new_codes));
    for (int c = 0; c < 2; c++) begin
      delta = int'(new_codes[8 * c +: 8]) - int'(old_codes[8 * c +: 8]);
      if (delta != 0) begin
        if (trk_dir[s][c] == 0)
          fail($sformatf("stream %0d %s code stepped from %0d to %0d where no step is allowed", s, c ? "resonator" : "ELD",
                         old_codes[8 * c +: 8], new_codes[8 * c +: 8]));
        else if ((trk_dir[s][c] == 2) ? (delta != 1 && delta != -1) : (delta != trk_dir[s][c]))
          fail($sformatf("stream %0d %s code stepped from %0d to %0d, expected a step of %0d", s, c ? "resonator" : "ELD",
                         old_codes[8 * c +: 8], new_codes[8 * c +: 8], trk_dir[s][c]));
        trk_steps[s][c]++;
        if (trk_log_n[s][c] < 256) begin
          trk_log_t[s][c][trk_log_n[s][c]] = cur_t();
          trk_log_d[s][c][trk_log_n[s][c]] = delta;
          trk_log_n[s][c]++;
        end
      end
    end

    // a code left at its end beside a step was held back
    for (int c = 0; c < 2; c++)
      if (new_codes[8 * c +: 8] === old_codes[8 * c +: 8]
          && ((trk_dir[s][c] == 1 && old_codes[8 * c +: 8] == 8'd255) || (trk_dir[s][c] == -1 && old_codes[8 * c +: 8] == 8'd0))) begin
        limit_model[2 * s + c] = 1'b1;
        limit_cases[s][c] |= 1 << (2 * int'(trk_dir[s][c] > 0) + trk_pol[s][c]);
        if (!bus_go && cur_t() - bus_idle_t >= 64)
          limit_quiet++;
      end
    trk_events[s]++;
    trk_last_t[s] = cur_t();
    coef[s][tune_now * 16] = new_codes[31:0];
  endtask

  // waits
  task automatic wait_fs(input int n);
    repeat (n) @(posedge clk_fs);
  endtask

  task automatic wait_d4(input int n);
    repeat (n) @(posedge dfe_clk);
  endtask

  task automatic wait_until_t(input longint t);
    while (!r_known || cur_t() < t)
      @(posedge clk_fs);
  endtask

  task automatic wait_release();
    @(posedge clk_fs);
    #(fs_period * 0.5);
    while (fs_state != FS_RUN) begin
      @(posedge clk_fs);
      #(fs_period * 0.5);
    end
  endtask

  // loop-code expectations
  task automatic expect_loop(input int s, input logic [47:0] value, input int limit, input bit measure,
                             input logic [47:0] alternative = 48'h0, input bit alternative_ok = 1'b0);
    loop_expect[s] = value;
    loop_alt[s] = alternative;
    loop_alt_ok[s] = alternative_ok;
    loop_limit[s] = limit;
    loop_count[s] = 0;
    loop_measure[s] = measure;
    loop_locked[s] = 1'b0;
    loop_pending[s] = 1'b1;
  endtask

  task automatic settle_loops();
    while (loop_pending[0] || loop_pending[1])
      @(posedge clk_fs);
    #(fs_period * 0.5);
  endtask

  // register port
  // one process serves every access, so its body is generated once instead of at each call.
  bit bus_go = 1'b0;
  bit bus_write = 1'b0;
  bit bus_at_once = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata = '0;
  int bus_waited = 0;

  initial begin
    int cycles;
    forever begin
      wait (bus_go);
      if (!bus_at_once) begin
        @(posedge clk_reg);
        #(1.0);
      end
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < 600) begin
        @(posedge clk_reg);
        #(1.0);
        cycles++;
      end
      bus_waited = cycles;
      reg_req = 1'b1;
      reg_write = bus_write;
      reg_addr = bus_addr;
      reg_wdata = bus_wdata;
      acc_req_t = cur_t();
      cycles = 0;
      forever begin
        @(posedge clk_reg);
        #(1.0);
        if ($isunknown(reg_ack))
          fail("reg_ack is X or Z");
        if (reg_ack === 1'b1)
          break;
        cycles++;
        if (cycles > 600) begin
          fail($sformatf("no acknowledge for the %0s of address %h", bus_write ? "write" : "read", bus_addr));
          break;
        end
      end
      bus_rdata = reg_rdata;
      acc_ack_t = cur_t();
      acc_ack_time = $realtime;
      if (fs_state != FS_RUN && $realtime - reset_start > 4.0 * reg_period + 12.0 * fs_period)
        fail($sformatf("access to %h acknowledged while the sample domains are in reset", bus_addr));
      if (!bus_write && $isunknown(bus_rdata))
        fail($sformatf("read data of %h is X or Z", bus_addr));
      if (bus_write && bus_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h during the acknowledge of a write", bus_rdata));
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
      cycles = 0;
      while (reg_ack === 1'b1) begin
        if (!bus_write && reg_rdata !== bus_rdata)
          fail("reg_rdata changed while reg_ack was high");
        @(posedge clk_reg);
        #(1.0);
        cycles++;
        if (cycles > 600) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end
      bus_idle_t = cur_t();
      bus_go = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata,
                            input bit at_once = 1'b0);
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    bus_at_once = at_once;
    bus_go = 1'b1;
    wait (!bus_go);
    rdata = bus_rdata;
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_rd(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic coef_wr(input int s, input int st, input int w, input logic [31:0] data);
    reg_wr(coef_addr(s, st, w), data);
    coef[s][st * 16 + w] = data;
  endtask

  task automatic program_state(input int s, input int st, input int taps, input logic [47:0] codes);
    coef_wr(s, st, 0, codes[31:0]);
    coef_wr(s, st, 1, {16'h0, codes[47:32]});
    for (int w = 0; w < 4; w++)
      coef_wr(s, st, 2 + w, tap_word(s, taps, w));
    state_taps[s][st] = taps;
  endtask

  task automatic sum_rd(input int s, input int b, input int w, output int count, output longint sum);
    logic [31:0] low;
    logic [31:0] high;
    longint req_t;
    longint ack_t;
    reg_rd(bank_addr(s, b, w, 0), low);
    req_t = acc_req_t;
    ack_t = acc_ack_t;
    reg_rd(bank_addr(s, b, w, 1), high);
    count = int'(high[31:16]);
    sum = longint'($signed({high[15:0], low}));
    acc_req_t = req_t;
    acc_ack_t = ack_t;
  endtask

  task automatic sum_wr(input int s, input int b, input int w, input int count, input longint sum);
    logic [47:0] bits;
    bits = 48'(sum);
    reg_wr(bank_addr(s, b, w, 0), bits[31:0]);
    reg_wr(bank_addr(s, b, w, 1), {16'(count), bits[47:32]});
  endtask

  // lag clears, one staging write for all
  task automatic clear_lags(input int s, input int st);
    reg_wr(bank_addr(s, 0, 0, 0), 32'h0);
    for (int i = 0; i < lag_n; i++)
      reg_wr(lag_addr(s, st, lag_list[i], 1), 32'h0);
  endtask

  task automatic read_lags(input int s, input int st);
    int count;
    longint sum;
    for (int i = 0; i < lag_n; i++) begin
      sum_rd(s, lag_list[i] % 8, st * 4 + lag_list[i] / 8, count, sum);
      lag_count[i] = count;
      lag_sum[i] = sum;
    end
  endtask

  task automatic all_lags();
    lag_n = LAGS;
    for (int k = 0; k < LAGS; k++)
      lag_list[k] = k;
  endtask

  task automatic bank_lags(input int st);
    lag_n = 8;
    for (int b = 0; b < 8; b++)
      lag_list[b] = b + 8 * ((b + st) % ((LAGS - b + 7) / 8));
  endtask

  // sample reset and tuning state
  task automatic power_up(input int state);
    tune_state = 4'(state);
    tune_now = state;
    rst_fs_n = 1'b0;
    rst_reg_n = 1'b0;
    expect_loop(0, LOOP_RESET, 40, 1'b0);
    expect_loop(1, LOOP_RESET, 40, 1'b0);
    wait_fs(48);
    @(posedge clk_reg);
    #(1.0);
    rst_reg_n = 1'b1;
    wait_fs(5);
    #(0.3);
    rst_fs_n = 1'b1;
    wait_release();
  endtask

  task automatic sample_reset(input int cycles, input real offset = 0.3);
    @(posedge clk_fs);
    #(offset);
    rst_fs_n = 1'b0;
    expect_loop(0, LOOP_RESET, 40, 1'b0);
    expect_loop(1, LOOP_RESET, 40, 1'b0);
    wait_fs(cycles);
    #(offset);
    rst_fs_n = 1'b1;
    wait_release();
  endtask

  task automatic set_tune(input int st);
    @(posedge dfe_clk);
    tune_edge_t = cur_t();
    #(1.8);
    tune_state = 4'(st);
  endtask

  task automatic set_tune_at(input int st, input longint edge_t);
    wait_until_t(edge_t - 2);
    forever begin
      @(posedge dfe_clk);
      if (cur_t() >= edge_t)
        break;
    end
    if (cur_t() != edge_t)
      fail($sformatf("bench could not reach edge R+%0d", edge_t));
    tune_edge_t = cur_t();
    #(1.8);
    tune_state = 4'(st);
  endtask

  task automatic tune_expect(input int st, input int limit);
    tune_prev = tune_now;
    tune_now = st;
    for (int s = 0; s < 2; s++) begin
      leave_pin[s][tune_prev] = tune_edge_t;
      dfe_tapset_next[s] = state_taps[s][st];
      expect_loop(s, loop_of(s, st), limit, limit == 7);
    end
  endtask

  task automatic tune_to(input int st);
    for (int s = 0; s < 2; s++)
      dfe_tapset_next[s] = state_taps[s][st];
    set_tune(st);
    tune_expect(st, 7);
  endtask

  task automatic settle_tune();
    settle_loops();
    for (int s = 0; s < 2; s++) begin
      leave_l[s][tune_prev] = loop_resolve_t[s];
      enter_l[s][tune_now] = loop_resolve_t[s];
      leave_l[s][tune_now] = NEVER;
      leave_pin[s][tune_now] = NEVER;
    end
  endtask

  task automatic enter_first(input int st);
    for (int s = 0; s < 2; s++) begin
      enter_l[s][st] = loop_resolve_t[s];
      leave_l[s][st] = NEVER;
      leave_pin[s][st] = NEVER;
    end
    tune_now = st;
  endtask

  // enable written during a sample reset
  task automatic reset_and_enable(input int st, input logic [31:0] control);
    for (int s = 0; s < 2; s++)
      dfe_tapset_next[s] = state_taps[s][st];
    fork
      begin
        sample_reset(40);
        expect_loop(0, loop_of(0, st), 120, 1'b0);
        expect_loop(1, loop_of(1, st), 120, 1'b0);
      end
      begin
        wait_fs(16);
        if (tune_state != 4'(st))
          set_tune(st);
        reg_wr(CTRL, control);
      end
    join
    settle_loops();
    enter_first(st);
  endtask

  task automatic check_info();
    logic [31:0] data;
    reg_rd(INFO, data);
    if (data !== 32'(LAGS))
      fail($sformatf("INFO reads %h; the vectors are made for %0d lags", data, LAGS));
  endtask

  // stay check
  bit stay_go = 1'b0;
  int stay_s = 0;
  int stay_st = 0;
  longint stay_m0 = 0;
  int stay_count = 0;

  initial begin
    forever begin
      wait (stay_go);
      stay_check();
      stay_go = 1'b0;
    end
  end

  task automatic stay_check();
    int s;
    int st;
    longint m0_found;
    int count;
    longint enter_t;
    longint leave_t;
    longint pin_t;
    longint m_low;
    longint m_high;
    longint first_required;
    longint last_required;
    int hits;
    bit covered;
    bit ok;
    s = stay_s;
    st = stay_st;
    stay_m0 = 0;
    stay_count = lag_count[0];
    enter_t = enter_l[s][st];
    leave_t = leave_l[s][st];
    pin_t = leave_pin[s][st];
    count = lag_count[0];
    m0_found = 0;
    for (int i = 1; i < lag_n; i++)
      if (lag_count[i] != count)
        fail($sformatf("stream %0d state %0d: lag %0d has %0d dumps, lag %0d has %0d", s, st, lag_list[0], count, lag_list[i], lag_count[i]));
    // a load starts 2 clk_d4 edges before its codes show and ends 5 edges after, and a dump needs 12 more.
    m_low = ceil_div(enter_t - 8 + 28 + 48, 32);
    if (m_low < 1)
      m_low = 1;
    m_high = floor_div((leave_t < NEVER) ? leave_t - 8 : cur_t(), 32);
    first_required = m_low;
    last_required = floor_div((pin_t < NEVER) ? pin_t + 4 : cur_t() - 64, 32);
    if (count == 0) begin
      for (int i = 0; i < lag_n; i++)
        if (lag_sum[i] != 0)
          fail($sformatf("stream %0d state %0d lag %0d: no dumps but sum %0d", s, st, lag_list[i], lag_sum[i]));
      if (last_required >= first_required)
        fail($sformatf("stream %0d state %0d: no dumps added, settled dumps %0d..%0d expected", s, st, first_required, last_required));
      return;
    end
    hits = 0;
    covered = 1'b0;
    for (longint m0 = m_low; m0 + count - 1 <= m_high; m0++) begin
      ok = 1'b1;
      for (int i = 0; i < lag_n && ok; i++)
        if (wrap48(lag_sum[i]) != wrap48(psum(s, lag_list[i], m0, count)))
          ok = 1'b0;
      if (ok) begin
        if (hits == 0)
          m0_found = m0;
        hits++;
        if (last_required < first_required || (m0 <= first_required && m0 + count - 1 >= last_required)) begin
          covered = 1'b1;
          m0_found = m0;
        end
      end
    end
    if (hits == 0) begin
      fail($sformatf("stream %0d state %0d: %0d dumps, sums match no run of settled dumps m0 >= %0d ending by %0d (loop codes in at R+%0d, out at R+%0d)",
                     s, st, count, m_low, m_high, enter_t, leave_t));
      for (longint m0 = 1; m0 + count - 1 <= DUMPS + 8; m0++) begin
        ok = 1'b1;
        for (int i = 0; i < lag_n && ok; i++)
          if (wrap48(lag_sum[i]) != wrap48(psum(s, lag_list[i], m0, count)))
            ok = 1'b0;
        if (ok) begin
          $display("  the sums would match dumps %0d..%0d", m0, m0 + count - 1);
          break;
        end
      end
    end else if (!covered) begin
      fail($sformatf("stream %0d state %0d: dumps %0d..%0d added, but settled dumps %0d..%0d expected", s, st, m0_found,
                     m0_found + count - 1, first_required, last_required));
    end else begin
      $display("stream %0d state %0d: dumps %0d..%0d added (%0d lags checked%0s)", s, st, m0_found, m0_found + count - 1, lag_n,
               hits > 1 ? ", not unique" : "");
    end
    stay_m0 = m0_found;
  endtask

  task automatic read_and_check_stay(input int s, input int st, output longint m0, output int count);
    read_lags(s, st);
    stay_s = s;
    stay_st = st;
    stay_go = 1'b1;
    wait (!stay_go);
    m0 = stay_m0;
    count = stay_count;
  endtask

  // workload
  task automatic test_workload();
    int states [0:2] = '{6, 11, 2};
    longint m0;
    int count;
    realtime start_ns;
    power_up(0);
    check_info();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 3; i++)
        program_state(s, states[i], TAPS_A, default_codes(s, states[i]));
    all_lags();
    for (int s = 0; s < 2; s++) begin
      clear_lags(s, states[0]);
      clear_lags(s, states[1]);
    end

    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    sums_zero = 1'b0;
    reset_and_enable(states[0], 32'h1);
    start_ns = r_time + 32.0 * fs_period;
    $display("tap set A in force from edge R+%0d (I) and R+%0d (Q) by the loop-code change; dfe checked from 40 outputs later",
             enter_l[0][states[0]], enter_l[1][states[0]]);
    reg_check(STATUS, status_of_load(states[0], states[0]), 32'hFFFF_FFCF);

    wait_until_t(DITHER_LEN + 64);
    tune_to(states[1]);
    settle_tune();
    wait_until_t(cur_t() + 32 * 20);
    tune_to(states[2]);
    settle_tune();
    wait_d4(16);
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 2; s++)
        read_and_check_stay(s, states[i], m0, count);
    if (compared[STIM_MAIN] < 2 * 900)
      fail($sformatf("only %0d dfe outputs compared", compared[STIM_MAIN]));
    $display("FIGURE stimulus_start_ns %0.1f", start_ns);
    $display("FIGURE stimulus_end_ns %0.1f", r_time + DITHER_LEN * fs_period);
    $display("FIGURE output_rate_pct %0d", (rate_valid * 100) / rate_cycles);
    if (rate_valid != rate_cycles)
      fail($sformatf("%0d valid outputs in %0d clk_d4 cycles", rate_valid, rate_cycles));
  endtask

  // filter chain
  task automatic test_dsp();
    longint k;
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    power_up(4);
    for (int s = 0; s < 2; s++)
      program_state(s, 4, TAPS_B, default_codes(s, 4));
    wait_until_t(4 * (DFE_LEN + 16) + 64);
    if (compared[STIM_MAIN] < 2 * (DFE_LEN - 12))
      fail($sformatf("only %0d identity outputs compared", compared[STIM_MAIN]));

    dfe_tapset_next[0] = TAPS_B;
    dfe_tapset_next[1] = TAPS_B;
    expect_loop(0, loop_of(0, 4), 120, 1'b0);
    expect_loop(1, loop_of(1, 4), 120, 1'b0);
    reg_wr(CTRL, 32'h1);
    settle_loops();
    wait_d4(48);
    k = ceil_div(cur_t() + 64 - 32, 4);
    stim_t0 = 32 + 4 * k;
    stim_kind = STIM_SAT;
    wait_until_t(stim_t0 + 4 * SAT_DFE_LEN + 256);
    if (compared[STIM_SAT] < 2 * SAT_DFE_LEN)
      fail($sformatf("only %0d saturating outputs compared", compared[STIM_SAT]));
  endtask

  // register map
  task automatic test_registers();
    logic [11:0] rw_addr [0:12];
    logic [31:0] rw_mask [0:12];
    logic [31:0] rw_reset [0:12];
    logic [11:0] unmapped [0:13] = '{12'h005, 12'h006, 12'h007, 12'h00B, 12'h00F, 12'h013, 12'h017, 12'h018, 12'h0FF,
                                      12'h300, 12'h4A5, 12'h7FF, 12'h0C0, 12'h01F};
    logic [31:0] patterns [0:3] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] word_low;
    logic [31:0] word_high;
    int states [0:11] = '{5, 9, 12, 1, 14, 7, 2, 11, 4, 8, 15, 6};
    int ks [0:1][0:2] = '{'{0, 13, 26}, '{0, 21, 7}};
    int sp;
    int sq;
    int count;
    longint sum;
    longint m0 [0:1];
    int dumps [0:1];

    rw_addr[0] = TRK_INTERVAL;
    rw_mask[0] = 32'h0000_FFFF;
    rw_reset[0] = 32'h0000_0808;
    for (int i = 0; i < 4; i++) begin
      rw_addr[1 + 3 * i] = 12'h008 + 12'(4 * i);
      rw_mask[1 + 3 * i] = 32'h0000_011F;
      rw_reset[1 + 3 * i] = 32'h0;
      rw_addr[2 + 3 * i] = 12'h009 + 12'(4 * i);
      rw_mask[2 + 3 * i] = 32'h000F_FFFF;
      rw_reset[2 + 3 * i] = 32'h000F_FC00;
      rw_addr[3 + 3 * i] = 12'h00A + 12'(4 * i);
      rw_mask[3 + 3 * i] = 32'h000F_FFFF;
      rw_reset[3 + 3 * i] = 32'h0000_03FF;
    end

    power_up(0);

    // capture registers start at 0
    reg_check(bank_addr(0, 3, 17, 1), 32'h0);
    reg_check(bank_addr(1, 6, 40, 1), 32'h0);

    // reset values
    reg_check(CTRL, 32'h0);
    reg_check(RELOAD, 32'h0);
    reg_check(STATUS, 32'h0);
    reg_check(INFO, 32'(LAGS));
    for (int i = 0; i < 13; i++)
      reg_check(rw_addr[i], rw_reset[i]);
    for (int i = 0; i < 14; i++)
      reg_check(unmapped[i], 32'h0);

    // patterns
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 13; i++)
        reg_wr(rw_addr[i], patterns[p]);
      for (int i = 0; i < 13; i++)
        reg_check(rw_addr[i], patterns[p] & rw_mask[i]);
    end
    for (int i = 0; i < 13; i++)
      reg_wr(rw_addr[i], 32'h1357_9BDF * (i + 3) ^ 32'(i << 8));
    reg_wr(CTRL, 32'hFFFF_FFFE);
    reg_check(CTRL, 32'h6);
    reg_wr(CTRL, 32'h0);
    reg_check(CTRL, 32'h0);
    reg_wr(RELOAD, 32'h0000_0003);
    reg_check(RELOAD, 32'h0);
    reg_wr(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'h0);
    reg_wr(INFO, 32'h0);
    reg_check(INFO, 32'(LAGS));
    for (int i = 0; i < 14; i++)
      reg_wr(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 13; i++)
      reg_check(rw_addr[i], (32'h1357_9BDF * (i + 3) ^ 32'(i << 8)) & rw_mask[i]);
    for (int i = 0; i < 14; i++)
      reg_check(unmapped[i], 32'h0);
    reg_check(CTRL, 32'h0);
    for (int i = 0; i < 13; i++)
      reg_wr(rw_addr[i], rw_reset[i]);

    // every coefficient word
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 256; a++) begin
        value = {8'(a), 8'(~a), 7'(a * 3 + 1), 1'(s), 8'(a ^ 8'h5A)};
        coef_wr(s, a / 16, a % 16, value);
      end
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 256; a++)
        reg_check(coef_addr(s, a / 16, a % 16), coef[s][a]);
    for (int s = 0; s < 2; s++)
      for (int st = 0; st < 16; st++)
        state_taps[s][st] = TAPS_UNKNOWN;

    // bank words of every bank
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 64; w += 21) begin
          word_low = {8'(b), 8'(w), 8'(s), 8'hC3} ^ 32'h9E37_79B9;
          word_high = {8'(w), 8'(b), 8'(~s), 8'h5A} ^ 32'h7F4A_7C15;
          reg_wr(bank_addr(s, b, w, 0), word_low);
          reg_wr(bank_addr(s, b, w, 1), word_high);
        end
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 64; w += 21) begin
          reg_check(bank_addr(s, b, w, 0), {8'(b), 8'(w), 8'(s), 8'hC3} ^ 32'h9E37_79B9);
          reg_check(bank_addr(s, b, w, 1), {8'(w), 8'(b), 8'(~s), 8'h5A} ^ 32'h7F4A_7C15);
        end

    // low-half writes only stage, per stream
    reg_wr(bank_addr(0, 2, 21, 0), 32'hDEAD_0001);
    reg_wr(bank_addr(1, 2, 21, 0), 32'hBEEF_0002);
    reg_check(bank_addr(0, 2, 21, 0), {8'd2, 8'd21, 8'd0, 8'hC3} ^ 32'h9E37_79B9);
    reg_wr(bank_addr(0, 5, 42, 1), 32'h0123_4567);
    reg_check(bank_addr(0, 5, 42, 0), 32'hDEAD_0001);
    reg_check(bank_addr(0, 5, 42, 1), 32'h0123_4567);
    reg_wr(bank_addr(1, 7, 0, 1), 32'h89AB_CDEF);
    reg_check(bank_addr(1, 7, 0, 0), 32'hBEEF_0002);
    reg_check(bank_addr(1, 7, 0, 1), 32'h89AB_CDEF);

    // high-half reads return the stream's capture register
    reg_check(bank_addr(0, 1, 63, 0), {8'd1, 8'd63, 8'd0, 8'hC3} ^ 32'h9E37_79B9);
    reg_check(bank_addr(1, 4, 21, 0), {8'd4, 8'd21, 8'd1, 8'hC3} ^ 32'h9E37_79B9);
    reg_check(bank_addr(0, 6, 42, 1), {8'd63, 8'd1, 8'hFF, 8'h5A} ^ 32'h7F4A_7C15);
    reg_check(bank_addr(1, 0, 0, 1), {8'd21, 8'd4, 8'hFE, 8'h5A} ^ 32'h7F4A_7C15);
    reg_wr(bank_addr(0, 1, 63, 1), 32'h1111_2222);
    reg_check(bank_addr(0, 1, 63, 1), {8'd63, 8'd1, 8'hFF, 8'h5A} ^ 32'h7F4A_7C15);
    reg_check(bank_addr(0, 1, 63, 0), 32'hDEAD_0001);
    reg_check(bank_addr(0, 1, 63, 1), 32'h1111_2222);

    // retune from the pattern contents
    set_tune(3);
    tune_now = 3;
    expect_loop(0, loop_of(0, 3), 120, 1'b0);
    expect_loop(1, loop_of(1, 3), 120, 1'b0);
    reg_wr(CTRL, 32'h1);
    settle_loops();
    reg_check(CTRL, 32'h1);
    reg_check(STATUS, status_of_load(3, 3), 32'hFFFF_FFCC);

    // coefficient write against a retune read
    for (int i = 0; i < 12; i++) begin
      int s;
      int w;
      int st;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [47:0] old_codes;
      logic [47:0] new_codes;
      s = i % 2;
      w = (i / 2) % 2;
      st = states[i];
      old_word = coef[s][st * 16 + w];
      new_word = old_word ^ ((w == 0) ? 32'h3C5A_A53C : 32'h0000_C33C);
      old_codes = loop_of(s, st);
      new_codes = old_codes;
      if (w == 0)
        new_codes[31:0] = new_word;
      else
        new_codes[47:32] = new_word[15:0];
      @(posedge clk_reg);
      fork
        begin
          coef_wr(s, st, w, new_word);
        end
        begin
          wait_d4(i);
          set_tune(st);
          tune_expect(st, 7);
          expect_loop(s, new_codes, 7, 1'b1, old_codes, 1'b1);
        end
      join
      settle_tune();
      reg_check(coef_addr(s, st, w), new_word);
      reg_check(coef_addr(1 - s, states[(i + 5) % 12], 3), coef[1 - s][states[(i + 5) % 12] * 16 + 3]);
      if (loop_seen[s] !== new_codes) begin
        expect_loop(s, new_codes, 120, 1'b0);
        reg_wr(RELOAD, 32'(1 << s));
        settle_loops();
      end else begin
        reg_wr(RELOAD, 32'(1 << s));
        wait_d4(30);
      end
    end

    // register access while a retune runs
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_reg);
      fork
        begin
          reg_check(coef_addr(i % 2, states[i], 4), coef[i % 2][states[i] * 16 + 4]);
          reg_check(TRK_INTERVAL, 32'h0808);
          reg_check(coef_addr(1 - i % 2, states[i + 1], 0), coef[1 - i % 2][states[i + 1] * 16]);
        end
        begin
          wait_d4(i);
          tune_to(states[(i + 3) % 12]);
        end
      join
      settle_tune();
    end

    // bank access against dump updates
    sp = 13;
    sq = 10;
    tune_to(sq);
    settle_tune();
    for (int s = 0; s < 2; s++) begin
      reg_wr(bank_addr(s, 0, 0, 0), 32'h0);
      for (int i = 0; i < 3; i++)
        reg_wr(lag_addr(s, sp, ks[s][i], 1), 32'h0);
    end
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    sums_zero = 1'b0;
    begin
      int log_n;
      int log_s [0:63];
      int log_kind [0:63];
      int log_count [0:63];
      longint log_sum [0:63];
      longint log_req [0:63];
      longint log_ack [0:63];
      int written_count [0:63];
      longint written_sum [0:63];
      longint written_req [0:63];
      longint written_ack [0:63];
      logic [31:0] staged [0:1];
      log_n = 0;
      reset_and_enable(sp, 32'h1);
      staged[0] = 32'h1234_5678;
      staged[1] = 32'hFEDC_BA98;
      for (int s = 0; s < 2; s++)
        reg_wr(lag_addr(s, sp, ks[s][2], 0), staged[s]);
      for (int it = 0; cur_t() < DITHER_LEN - 300 && log_n < 60; it++) begin
        int s;
        logic [15:0] high_sum;
        s = it % 2;
        if (it % 4 < 2) begin
          sum_rd(s, ks[s][1] % 8, sp * 4 + ks[s][1] / 8, count, sum);
          log_s[log_n] = s;
          log_kind[log_n] = 0;
          log_count[log_n] = count;
          log_sum[log_n] = sum;
          log_req[log_n] = acc_req_t;
          log_ack[log_n] = acc_ack_t;
          log_n++;
        end
        high_sum = 16'($urandom);
        written_count[log_n] = 16'h4000 + 16'(it * 16'h0111);
        written_sum[log_n] = longint'($signed({high_sum, staged[s]}));
        reg_wr(lag_addr(s, sp, ks[s][2], 1), {16'(written_count[log_n]), high_sum});
        written_req[log_n] = acc_req_t;
        written_ack[log_n] = acc_ack_t;
        sum_rd(s, ks[s][2] % 8, sp * 4 + ks[s][2] / 8, count, sum);
        log_s[log_n] = s;
        log_kind[log_n] = 1;
        log_count[log_n] = count;
        log_sum[log_n] = sum;
        log_req[log_n] = acc_req_t;
        log_ack[log_n] = acc_ack_t;
        log_n++;
      end
      wait_until_t(DITHER_LEN + 64);
      tune_to(sq);
      settle_tune();
      lag_n = 1;
      for (int s = 0; s < 2; s++) begin
        lag_list[0] = ks[s][0];
        read_and_check_stay(s, sp, m0[s], dumps[s]);
      end
      for (int i = 0; i < log_n; i++) begin
        int s;
        int k;
        longint first;
        longint last;
        longint window_req;
        longint window_ack;
        longint base;
        int added;
        bit found;
        s = log_s[i];
        k = ks[s][1 + log_kind[i]];
        if (log_kind[i] == 0) begin
          added = log_count[i];
          base = 0;
          window_req = -NEVER;
          window_ack = -NEVER;
        end else begin
          added = log_count[i] - written_count[i];
          base = written_sum[i];
          window_req = written_req[i];
          window_ack = written_ack[i];
        end
        found = 1'b0;
        if (added < 0 || added > dumps[s])
          fail($sformatf("stream %0d lag %0d: read count %0d after write of count %0d", s, k, log_count[i], written_count[i]));
        else
          for (first = m0[s]; first <= m0[s] + dumps[s] && !found; first++) begin
            bit ok;
            last = first + added - 1;
            ok = (last <= m0[s] + dumps[s] - 1);
            if (log_kind[i] == 0 && first != m0[s])
              ok = 1'b0;
            if (wrap48(base + psum(s, k, first, added)) != wrap48(log_sum[i]))
              ok = 1'b0;
            for (longint m = m0[s]; m <= m0[s] + dumps[s] - 1 && ok; m++) begin
              if (32 * m > window_ack && 32 * m + 40 < log_req[i] && (m < first || m > last))
                ok = 1'b0;
              if (m >= first && m <= last && (32 * m + 40 <= window_req || 32 * m >= log_ack[i]))
                ok = 1'b0;
            end
            found = ok;
          end
        if (!found)
          fail($sformatf("stream %0d lag %0d: %0s read between R+%0d and R+%0d gives count %0d sum %0d, which no ordering of the dumps explains",
                         s, k, log_kind[i] ? "write and" : "", log_req[i], log_ack[i], log_count[i], log_sum[i]));
      end
      $display("%0d bank reads checked against the dumps around them", log_n);
    end
  endtask

  // retune
  task automatic test_retune();
    int order [0:5] = '{5, 3, 12, 7, 10, 0};
    logic [47:0] fresh;
    longint k;
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    power_up(0);
    for (int s = 0; s < 2; s++) begin
      loop_locked[s] = 1'b1;
      for (int st = 0; st < 16; st++)
        state_taps[s][st] = TAPS_IDENT;
    end

    // no loads while retune is disabled
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < 2; s++)
        program_state(s, order[i], TAPS_IDENT, default_codes(s, order[i]));
      set_tune(order[(i + 2) % 6]);
    end
    set_tune(0);
    tune_now = 0;
    wait_d4(30);
    reg_check(STATUS, 32'h0);
    wait_until_t(4 * (DFE_LEN + 16));
    if (compared[STIM_MAIN] < 2 * (DFE_LEN - 12))
      fail($sformatf("only %0d identity outputs compared", compared[STIM_MAIN]));

    // enable with tune_state 0, the state in force after reset
    expect_loop(0, loop_of(0, 0), 120, 1'b0);
    expect_loop(1, loop_of(1, 0), 120, 1'b0);
    reg_wr(CTRL, 32'h1);
    settle_loops();
    enter_first(0);
    reg_check(STATUS, status_of_load(0, 0), 32'hFFFF_FFCC);

    // tune_state changes
    for (int i = 0; i < 5; i++) begin
      tune_to(order[i]);
      settle_tune();
      wait_d4(8 + 3 * i);
    end
    reg_check(STATUS, status_of_load(order[4], order[4]), 32'hFFFF_FFCC);

    // a change while the previous retune runs
    for (int d = 1; d <= 7; d++) begin
      set_tune(order[d % 6]);
      tune_expect(order[d % 6], 60);
      wait_d4(d - 1);
      tune_to(order[(d + 2) % 6]);
      settle_tune();
      wait_d4(20);
    end

    // enable cleared around a load
    for (int d = 0; d < 6; d++) begin
      int from;
      int to;
      logic [31:0] status;
      from = tune_now;
      to = order[(d + 4) % 6];
      loop_locked[0] = 1'b0;
      loop_locked[1] = 1'b0;
      @(posedge clk_reg);
      fork
        reg_wr(CTRL, 32'h0);
        begin
          wait_d4(2 + 2 * d);
          set_tune(to);
        end
      join
      tune_now = to;
      wait_d4(16);
      reg_rd(STATUS, status);
      for (int s = 0; s < 2; s++) begin
        int shown;
        if (loop_seen[s] !== loop_of(s, to) && loop_seen[s] !== loop_of(s, from))
          fail($sformatf("retune_enable cleared around a load: stream %0d codes %h are neither state %0d nor state %0d", s, loop_seen[s],
                         from, to));
        loop_locked[s] = 1'b1;
        shown = (loop_seen[s] === loop_of(s, to)) ? to : from;
        if (status[8 + 4 * s +: 4] != 4'(shown) || status[16 + s] !== 1'b1 || status[4 + s] !== 1'b0)
          fail($sformatf("retune_enable cleared around a load: stream %0d shows the codes of state %0d but STATUS is %h", s, shown, status));
      end
      $display("tune_state changed %0d clk_d4 cycles after the write clearing retune_enable was raised: %0s", 2 + 2 * d,
               (loop_seen[0] === loop_of(0, from)) ? "no load" : "the load ran to its end");
      if (loop_seen[0] === loop_of(0, from)) begin
        for (int s = 0; s < 2; s++)
          expect_loop(s, loop_of(s, to), 120, 1'b0);
        reg_wr(CTRL, 32'h1);
        settle_loops();
      end else begin
        reg_wr(CTRL, 32'h1);
        wait_d4(20);
      end
    end

    // reload after a firmware write of the codes in force
    fresh = default_codes(0, tune_now) ^ 48'h5555_AAAA_3C3C;
    coef_wr(0, tune_now, 0, fresh[31:0]);
    coef_wr(0, tune_now, 1, {16'h0, fresh[47:32]});
    wait_d4(40);
    expect_loop(0, fresh, 60, 1'b0);
    reg_wr(RELOAD, 32'h1);
    settle_loops();
    wait_d4(20);

    // reload with tap set A
    for (int s = 0; s < 2; s++) begin
      fresh = default_codes(s, tune_now) ^ 48'h0F0F_F0F0_6666;
      program_state(s, tune_now, TAPS_A, fresh);
      dfe_tapset_next[s] = TAPS_A;
    end
    wait_d4(20);
    expect_loop(0, loop_of(0, tune_now), 60, 1'b0);
    expect_loop(1, loop_of(1, tune_now), 60, 1'b0);
    reg_wr(RELOAD, 32'h3);
    settle_loops();
    wait_d4(44);
    k = ceil_div(cur_t() + 64 - 32, 4);
    stim_t0 = 32 + 4 * k;
    compared[STIM_MAIN] = 0;
    wait_until_t(stim_t0 + 4 * DFE_LEN + 64);
    if (compared[STIM_MAIN] < 2 * DFE_LEN)
      fail($sformatf("only %0d outputs compared against tap set A", compared[STIM_MAIN]));

    // enable after a sample reset
    stim_kind = STIM_NONE;
    fork
      sample_reset(50);
      begin
        wait_fs(16);
        set_tune(5);
      end
    join
    tune_now = 5;
    for (int s = 0; s < 2; s++)
      dfe_tapset_next[s] = TAPS_IDENT;
    wait_d4(24);
    reg_check(STATUS, 32'h0, 32'hFFFF_FFFC);
    reg_check(CTRL, 32'h0);
    expect_loop(0, loop_of(0, 5), 120, 1'b0);
    expect_loop(1, loop_of(1, 5), 120, 1'b0);
    reg_wr(CTRL, 32'h1);
    settle_loops();
    enter_first(5);
    reg_check(STATUS, status_of_load(5, 5), 32'hFFFF_FFCC);
    tune_to(3);
    settle_tune();
    wait_d4(20);
    tune_to(12);
    settle_tune();
    wait_d4(20);
  endtask

  // tracking
  task automatic trk_config(input int s, input int c, input int lag, input int polarity, input int low, input int high);
    logic [11:0] base;
    base = 12'h008 + 12'(8 * s + 4 * c);
    reg_wr(base, 32'(lag) | 32'(polarity << 8));
    reg_wr(base + 1, 32'(low) & 32'h000F_FFFF);
    reg_wr(base + 2, 32'(high) & 32'h000F_FFFF);
  endtask

  task automatic trk_window(input int s, input int c, input int low, input int high);
    logic [11:0] base;
    base = 12'h008 + 12'(8 * s + 4 * c);
    reg_wr(base + 1, 32'(low) & 32'h000F_FFFF);
    reg_wr(base + 2, 32'(high) & 32'h000F_FFFF);
  endtask

  task automatic trk_expect(input int eld_i, input int res_i, input int eld_q, input int res_q);
    trk_dir[0][0] = eld_i;
    trk_dir[0][1] = res_i;
    trk_dir[1][0] = eld_q;
    trk_dir[1][1] = res_q;
  endtask

  task automatic trk_clear_counts();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 2; c++) begin
        trk_steps[s][c] = 0;
        trk_log_n[s][c] = 0;
      end
  endtask

  function automatic int clamp_code(input int v);
    if (v < 0)
      return 0;
    if (v > 255)
      return 255;
    return v;
  endfunction

  task automatic trk_retune(input int st);
    trk_on[0] = 1'b0;
    trk_on[1] = 1'b0;
    tune_to(st);
    settle_tune();
    trk_clear_counts();
    trk_on[0] = 1'b1;
    trk_on[1] = 1'b1;
  endtask

  task automatic test_tracking();
    int dirs [0:1][0:1] = '{'{1, -1}, '{-1, 1}};
    logic [47:0] codes;
    logic [47:0] final_codes [0:1];
    logic [31:0] data;
    longint m0;
    int count;
    int expected_steps;
    stim_kind = STIM_NONE;
    sums_zero = 1'b1;
    power_up(0);
    for (int s = 0; s < 2; s++) begin
      program_state(s, 1, TAPS_IDENT, {8'h11 + 8'(s), 8'h22, 8'h33, 8'h44, 8'd100, 8'd100});
      program_state(s, 2, TAPS_IDENT, (s == 0) ? {32'h5566_7788, 8'd2, 8'd253} : {32'h5566_7788, 8'd253, 8'd2});
      program_state(s, 3, TAPS_IDENT, {8'h99 - 8'(s), 8'hAA, 8'hBB, 8'hCC, 8'd100, 8'd100});
      program_state(s, 6, TAPS_IDENT, {8'h12 + 8'(s), 8'h34, 8'h56, 8'h78, 8'd100, 8'd100});
      program_state(s, 7, TAPS_IDENT, default_codes(s, 7));
      reg_wr(bank_addr(s, 0, 0, 0), 32'h0);
      reg_wr(lag_addr(s, 1, 0, 1), 32'h0);
      reg_wr(lag_addr(s, 6, 0, 1), 32'h0);
    end

    // window edges on a zero total
    reg_wr(TRK_INTERVAL, 32'h0303);
    trk_config(0, 0, 0, 0, -2, -1);
    trk_config(0, 1, 5, 1, -2, -1);
    trk_config(1, 0, LAGS - 1, 0, 1, 2);
    trk_config(1, 1, 17, 1, 1, 2);
    trk_expect(1, -1, -1, 1);
    set_tune(1);
    expect_loop(0, loop_of(0, 1), 120, 1'b0);
    expect_loop(1, loop_of(1, 1), 120, 1'b0);
    reg_wr(CTRL, 32'h7);
    settle_loops();
    enter_first(1);
    trk_clear_counts();
    trk_on[0] = 1'b1;
    trk_on[1] = 1'b1;
    wait_until_t(cur_t() + 32 * 40);
    trk_retune(2);
    final_codes[0] = loop_before[0];
    final_codes[1] = loop_before[1];

    // step count and write-back
    lag_n = 1;
    lag_list[0] = 0;
    for (int s = 0; s < 2; s++) begin
      read_and_check_stay(s, 1, m0, count);
      for (int c = 0; c < 2; c++) begin
        expected_steps = count / 3;
        if (int'(final_codes[s][8 * c +: 8]) != 100 + dirs[s][c] * expected_steps
            && !(count % 3 == 0 && int'(final_codes[s][8 * c +: 8]) == 100 + dirs[s][c] * (expected_steps - 1)))
          fail($sformatf("stream %0d %s code left state 1 at %0d after %0d settled dumps in intervals of 3", s, c ? "resonator" : "ELD",
                         final_codes[s][8 * c +: 8], count));
      end
      reg_rd(coef_addr(s, 1, 0), data);
      if (data !== final_codes[s][31:0])
        fail($sformatf("stream %0d loop-code word of state 1 reads %h, the last codes at the pins were %h", s, data, final_codes[s][31:0]));
      coef[s][16] = data;
    end

    // saturation at 0 and 255
    wait_until_t(cur_t() + 32 * 24);
    for (int s = 0; s < 2; s++)
      if (loop_seen[s][15:0] !== ((s == 0) ? {8'd0, 8'd255} : {8'd255, 8'd0}))
        fail($sformatf("stream %0d codes %h, expected saturated ELD and resonator codes", s, loop_seen[s][15:0]));

    // every code has since been held back at its end
    reg_check(STATUS, 32'h00F0_0000, 32'h00F0_0000);

    // totals inside the window
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 2; c++)
        trk_window(s, c, 0, 0);
    trk_expect(0, 0, 0, 0);
    trk_retune(3);
    reg_wr(STATUS, 32'h00F0_0000);
    wait_until_t(cur_t() + 32 * 30);

    // back to state 1: the stepped codes return
    trk_on[0] = 1'b0;
    trk_on[1] = 1'b0;
    tune_to(1);
    settle_tune();
    trk_on[0] = 1'b1;
    trk_on[1] = 1'b1;
    wait_until_t(cur_t() + 32 * 8);

    // stale codes
    trk_expect(1, -1, -1, 1);
    reg_wr(TRK_INTERVAL, 32'h0101);
    trk_window(0, 0, -2, -1);
    trk_window(0, 1, -2, -1);
    trk_window(1, 0, 1, 2);
    trk_window(1, 1, 1, 2);
    trk_clear_counts();
    wait_until_t(cur_t() + 32 * 6);
    if (trk_steps[0][0] == 0 || trk_steps[1][1] == 0)
      fail("no steps with one-dump intervals");
    for (int i = 0; i < 4; i++) begin
      logic [15:0] first_codes;
      first_codes = loop_seen[0][15:0];
      reg_rd(coef_addr(0, 1, 0), data);
      if (data[7:0] < first_codes[7:0] || data[7:0] > loop_seen[0][7:0] || data[15:8] > first_codes[15:8]
          || data[15:8] < loop_seen[0][15:8] || data[31:16] !== loop_seen[0][31:16])
        fail($sformatf("loop-code word read %h while the pins stepped from %h to %h", data, first_codes, loop_seen[0][15:0]));
    end
    codes = {coef[0][17][15:0], 32'h4D4E_3C32};
    coef_wr(0, 1, 0, codes[31:0]);
    trk_dir[0][0] = 0;
    trk_dir[0][1] = 0;
    trk_clear_counts();
    wait_until_t(cur_t() + 32 * 10);
    if (trk_steps[1][0] == 0)
      fail("stream Q stopped stepping when stream I went stale");
    reg_check(coef_addr(0, 1, 0), codes[31:0]);
    trk_on[0] = 1'b0;
    expect_loop(0, codes, 80, 1'b0);
    reg_wr(RELOAD, 32'h1);
    settle_loops();
    trk_dir[0][0] = 1;
    trk_dir[0][1] = -1;
    trk_clear_counts();
    trk_on[0] = 1'b1;
    wait_until_t(cur_t() + 32 * 10);
    if (trk_steps[0][0] == 0 || trk_steps[0][1] == 0)
      fail("stream I did not step again after the reload");

    // a reload restarts the intervals of its own stream only
    reg_wr(TRK_INTERVAL, 32'h0404);
    wait_until_t(cur_t() + 32 * 10);
    for (int s = 0; s < 2; s++) begin
      trk_clear_counts();
      wait_until_t(cur_t() + 32 * 10);
      reg_wr(RELOAD, 32'(2 >> s));
      wait_until_t(cur_t() + 32 * 20);
      if (trk_log_n[s][0] < 6)
        fail($sformatf("stream %0d stepped only %0d times in 30 dumps of intervals of 4", s, trk_log_n[s][0]));
      for (int j = 1; j < trk_log_n[s][0]; j++)
        if (trk_log_t[s][0][j] - trk_log_t[s][0][j - 1] != 128)
          fail($sformatf("stream %0d steps at R+%0d and R+%0d around a reload of the other stream, not 4 dumps apart", s,
                         trk_log_t[s][0][j - 1], trk_log_t[s][0][j]));
    end

    // tracking disabled
    reg_wr(CTRL, 32'h1);
    wait_d4(6);
    trk_expect(0, 0, 0, 0);
    wait_until_t(cur_t() + 32 * 10);
    trk_on[0] = 1'b0;
    trk_on[1] = 1'b0;
    reg_check(STATUS, 32'h0, 32'h00F0_0000);

    // predicted steps on real totals
    begin
      int cfg_lag [0:1][0:1] = '{'{0, 5}, '{LAGS - 1, 17}};
      int cfg_pol [0:1][0:1] = '{'{0, 1}, '{1, 0}};
      int cfg_low [0:1][0:1] = '{'{-40, -100}, '{0, -60}};
      int cfg_high [0:1][0:1] = '{'{40, 0}, '{60, 100}};
      int interval;
      longint off_t;
      stim_kind = STIM_MAIN;
      stim_t0 = 32;
      sums_zero = 1'b0;
      interval = 4;
      fork
        sample_reset(40);
        begin
          wait_fs(16);
          set_tune(6);
        end
      join
      tune_now = 6;
      reg_wr(TRK_INTERVAL, 32'h0404);
      for (int s = 0; s < 2; s++)
        for (int c = 0; c < 2; c++)
          trk_config(s, c, cfg_lag[s][c], cfg_pol[s][c], cfg_low[s][c], cfg_high[s][c]);
      trk_expect(2, 2, 2, 2);
      expect_loop(0, loop_of(0, 6), 120, 1'b0);
      expect_loop(1, loop_of(1, 6), 120, 1'b0);
      reg_wr(CTRL, 32'h7);
      settle_loops();
      enter_first(6);
      trk_clear_counts();
      trk_on[0] = 1'b1;
      trk_on[1] = 1'b1;
      wait_until_t(DITHER_LEN - 32);
      trk_on[0] = 1'b0;
      trk_on[1] = 1'b0;
      off_t = cur_t();
      tune_to(7);
      settle_tune();
      lag_n = 1;
      lag_list[0] = 0;
      for (int s = 0; s < 2; s++) begin
        read_and_check_stay(s, 6, m0, count);
        for (int c = 0; c < 2; c++) begin
          int predicted;
          int seen;
          int code;
          seen = 0;
          code = 100;
          for (int j = 0; (j + 1) * interval <= count; j++) begin
            longint total;
            longint end_t;
            int step;
            total = psum(s, cfg_lag[s][c], m0 + j * interval, interval);
            step = (total > cfg_high[s][c]) ? 1 : (total < cfg_low[s][c]) ? -1 : 0;
            if (cfg_pol[s][c] == 1)
              step = -step;
            if (step == 0)
              continue;
            end_t = 32 * (m0 + (j + 1) * interval - 1);
            if (seen < trk_log_n[s][c] && trk_log_d[s][c][seen] == step && trk_log_t[s][c][seen] > end_t
                && trk_log_t[s][c][seen] <= end_t + 96) begin
              seen++;
              code += step;
            end else if (end_t + 96 <= off_t) begin
              fail($sformatf("stream %0d %s: interval %0d (dumps %0d..%0d, total %0d) should step %0d near R+%0d", s, c ? "resonator" : "ELD",
                             j, m0 + j * interval, m0 + (j + 1) * interval - 1, total, step, end_t));
              break;
            end
          end
          if (seen != trk_log_n[s][c])
            fail($sformatf("stream %0d %s: %0d steps seen, %0d explained by the totals", s, c ? "resonator" : "ELD", trk_log_n[s][c], seen));
          else
            $display("stream %0d %s: %0d steps over %0d settled dumps match the predicted totals", s, c ? "resonator" : "ELD", seen, count);
        end
      end
      reg_check(STATUS, 32'h0, 32'h00F0_0000);
    end
  endtask

  // dump phase
  task automatic test_dump_phase();
    longint m0;
    int count;
    longint change_t;
    power_up(0);
    check_info();
    for (int st = 1; st <= 10; st++)
      for (int s = 0; s < 2; s++)
        program_state(s, st, TAPS_IDENT, default_codes(s, st));
    for (int st = 1; st <= 9; st++) begin
      bank_lags(st);
      for (int s = 0; s < 2; s++) begin
        if (st == 1)
          reg_wr(bank_addr(s, 0, 0, 0), 32'h0);
        for (int i = 0; i < lag_n; i++)
          reg_wr(lag_addr(s, st, lag_list[i], 1), 32'h0);
      end
    end
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    sums_zero = 1'b0;
    reset_and_enable(1, 32'h1);
    for (int p = 0; p < 8; p++) begin
      change_t = 32 * (ceil_div(cur_t(), 32) + 12) + 4 * p;
      set_tune_at(p + 2, change_t);
      tune_expect(p + 2, 7);
      settle_tune();
    end
    wait_until_t(cur_t() + 32 * 12);
    tune_to(10);
    settle_tune();
    for (int st = 1; st <= 9; st++) begin
      bank_lags(st);
      for (int s = 0; s < 2; s++)
        read_and_check_stay(s, st, m0, count);
    end
  endtask

  // dump count saturation
  task automatic test_saturation();
    longint m0;
    int count;
    longint sum;
    logic [31:0] data;
    longint start_sum [0:3] = '{64'h0000_0012_3456_789A, -64'd4096, 64'h0000_7FFF_0000_0001, -64'h0000_0001_0000_0000};
    power_up(0);
    check_info();
    for (int st = 1; st <= 3; st++)
      for (int s = 0; s < 2; s++)
        program_state(s, st, TAPS_IDENT, default_codes(s, st));

    // clear every reachable word
    all_lags();
    for (int s = 0; s < 2; s++)
      for (int st = 1; st <= 3; st++)
        clear_lags(s, st);
    for (int s = 0; s < 2; s++) begin
      int st;
      st = 2 + s;
      sum_wr(s, 0, st * 4, 65534, start_sum[0]);
      sum_wr(s, 1, st * 4, 65535, start_sum[1]);
      sum_wr(s, 1, st * 4 + 1, 65533, start_sum[2]);
      sum_wr(s, 3, st * 4 + 2, 0, 0);
      sum_wr(s, 7, st * 4 + (LAGS - 1) / 8, 65535, start_sum[3]);
    end
    reg_check(STATUS, 32'h0, 32'h3);
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    sums_zero = 1'b0;
    reset_and_enable(1, 32'h1);
    reg_check(STATUS, 32'h0, 32'h3);

    for (int s = 0; s < 2; s++) begin
      int st;
      st = 2 + s;
      wait_until_t(cur_t() + 32 * 4);
      tune_to(st);
      settle_tune();
      wait_until_t(cur_t() + 32 * 12);
      tune_to(1);
      settle_tune();
      reg_check(STATUS, 32'(1 << s), 32'h3);

      lag_n = 1;
      lag_list[0] = 19;
      read_and_check_stay(s, st, m0, count);
      if (count < 3)
        fail($sformatf("only %0d settled dumps in state %0d", count, st));
      sum_rd(s, 0, st * 4, count, sum);
      if (count != 65535 || wrap48(sum) != wrap48(start_sum[0] + snap_value(s, 0, m0)))
        fail($sformatf("stream %0d lag 0 from count 65534: count %0d sum %0d, expected 65535 and %0d", s, count, sum,
                       wrap48(start_sum[0] + snap_value(s, 0, m0))));
      sum_rd(s, 1, st * 4, count, sum);
      if (count != 65535 || wrap48(sum) != wrap48(start_sum[1]))
        fail($sformatf("stream %0d lag 1 at count 65535 changed: count %0d sum %0d", s, count, sum));
      sum_rd(s, 1, st * 4 + 1, count, sum);
      if (count != 65535 || wrap48(sum) != wrap48(start_sum[2] + psum(s, 9, m0, 2)))
        fail($sformatf("stream %0d lag 9 from count 65533: count %0d sum %0d, expected 65535 and %0d", s, count, sum,
                       wrap48(start_sum[2] + psum(s, 9, m0, 2))));
      sum_rd(s, 7, st * 4 + (LAGS - 1) / 8, count, sum);
      if (count != 65535 || wrap48(sum) != wrap48(start_sum[3]))
        fail($sformatf("stream %0d lag %0d at count 65535 changed: count %0d sum %0d", s, 7 + 8 * ((LAGS - 1) / 8), count, sum));

      // sticky bit and write-one-to-clear
      reg_wr(STATUS, 32'(2 >> s) | 32'hFFFF_FFFC);
      reg_check(STATUS, 32'(1 << s), 32'h3);
      reg_wr(STATUS, 32'h0);
      reg_check(STATUS, 32'(1 << s), 32'h3);
      wait_until_t(cur_t() + 32 * 6);
      reg_check(STATUS, 32'(1 << s), 32'h3);
      reg_wr(STATUS, 32'(1 << s));
      reg_check(STATUS, 32'h0, 32'h3);
      wait_until_t(cur_t() + 32 * 6);
      reg_check(STATUS, 32'h0, 32'h3);
    end
  endtask

  // resets
  task automatic test_resets();
    logic [31:0] data;
    int length [0:3] = '{3, 40, 9, 25};
    real offset [0:3] = '{0.1, 0.55, 0.8, 0.3};
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    power_up(0);

    // sample reset in mid-traffic
    for (int i = 0; i < 4; i++) begin
      longint compared_before;
      wait_until_t(600 + 101 * i);
      reg_wr(12'h009, 32'h0000_0055 + 32'(i));
      compared_before = compared[STIM_MAIN];
      fork
        begin
          @(posedge clk_fs);
          #(offset[i]);
          rst_fs_n = 1'b0;
          expect_loop(0, LOOP_RESET, 40, 1'b0);
          expect_loop(1, LOOP_RESET, 40, 1'b0);
          wait_fs(length[i]);
          #(offset[i]);
          rst_fs_n = 1'b1;
          if (i % 2 == 0)
            reg_access(1'b1, TRK_INTERVAL, 32'h0000_3A00 + 32'(i), data, 1'b1);
        end
        begin
          if (i % 2 == 1) begin
            wait_fs(2);
            reg_wr(TRK_INTERVAL, 32'h0000_3A00 + 32'(i));
          end
        end
      join
      wait_release();
      reg_check(TRK_INTERVAL, 32'h0000_3A00 + 32'(i));
      reg_check(12'h009, 32'h000F_FC00);
      wait_until_t(4 * 40 + 100);
      if (compared[STIM_MAIN] - compared_before < 2 * 20)
        fail("dfe outputs did not resume after the sample reset");
    end

    // register-port reset during an access
    reg_wr(TRK_INTERVAL, 32'h0000_2B2B);
    for (int i = 0; i < 24; i++) begin
      bit write;
      int delay;
      real phase;
      int length_reg;
      int s;
      int word;
      int other_word;
      logic [31:0] first;
      logic [31:0] second;
      realtime released;
      string trial;
      write = (i % 2 == 0);
      delay = i / 2;
      phase = 0.2 + 0.7 * ((i * 5 % 8) / 8.0);
      length_reg = (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 6;
      s = (i / 2) % 2;
      word = i % 16;
      other_word = (i + 3) % 16;
      trial = $sformatf("register-port reset trial %0d: %0s held %0d clk_reg cycles, reset %0.2f cycles after it for %0d edges", i,
                        write ? "write" : "read", delay + 1, delay + phase, length_reg);
      first = 32'hA000_0000 + 32'(i);
      second = 32'h5000_0000 + 32'(i * 3);
      coef_wr(s, 14, word, 32'h1111_0000 + 32'(i));
      coef_wr(1 - s, 15, other_word, 32'h2222_0000 + 32'(i));

      // interrupted access
      @(posedge clk_reg);
      #(1.0);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = coef_addr(s, 14, word);
      reg_wdata = first;
      repeat (delay) @(posedge clk_reg);
      #(phase * reg_period);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      for (int e = 1; e <= length_reg; e++) begin
        @(posedge clk_reg);
        #(0.5);
        if (e >= 4 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
          fail($sformatf("%s: reg_ack %b reg_rdata %h while rst_reg_n is low", trial, reg_ack, reg_rdata));
      end
      #(0.5);

      // the next request still waits for reg_ack low, since a one-cycle pulse can leave the old
      // acknowledge up and the handshake forbids a request before it falls.
      rst_reg_n = 1'b1;
      released = $realtime;
      reg_access(write, write ? coef_addr(s, 14, word) : coef_addr(1 - s, 15, other_word), second, data, 1'b1);
      $display("%s: new %0s raised %0d clk_reg cycles after the reset ended and acknowledged %0.1f ns after it", trial,
               write ? "write" : "read", bus_waited, acc_ack_time - released);
      if (acc_ack_time - released < 8.0 * reg_period - 1.0)
        fail($sformatf("%s: a request was taken before the 8th clk_reg edge after the reset", trial));
      if (write) begin
        coef[s][14 * 16 + word] = second;
        wait_d4(20);
        reg_rd(coef_addr(s, 14, word), data);
        if (data !== second)
          fail($sformatf("%s: the write after the reset was lost (word reads %h, the interrupted write had %h)", trial, data, first));
      end else if (data !== coef[1 - s][15 * 16 + other_word]) begin
        fail($sformatf("%s: the read after the reset returned %h, expected %h (the interrupted read was of %h)", trial, data,
                       coef[1 - s][15 * 16 + other_word], coef_addr(s, 14, word)));
      end
      reg_check(coef_addr(s, 14, word), coef[s][14 * 16 + word]);
      reg_check(coef_addr(1 - s, 15, other_word), coef[1 - s][15 * 16 + other_word]);
      reg_check(TRK_INTERVAL, 32'h0000_2B2B);
    end
  endtask

  // tracking limits
  localparam int LIMIT_INTERVAL = 8;
  localparam int LIMIT_PERIOD = 32 * LIMIT_INTERVAL;
  localparam int STATE_A = 5;
  localparam int STATE_B = 9;

  int limit_direction [0:1][0:1];
  int limit_polarity [0:1][0:1];
  int limit_code [0:1][0:1];
  realtime reg_rise = 0;
  realtime reg_step = 0;

  always @(posedge clk_reg) begin
    reg_step = $realtime - reg_rise;
    reg_rise = $realtime;
  end

  function automatic logic [31:0] limit_status();
    return status_of_load(tune_now, tune_now) | (32'(limit_model) << 20);
  endfunction

  function automatic int limit_other();
    return (tune_now == STATE_A) ? STATE_B : STATE_A;
  endfunction

  task automatic limit_check(input string where);
    logic [31:0] data;
    int events [0:1];
    events = trk_events;
    reg_rd(STATUS, data);
    if (trk_events[0] != events[0] || trk_events[1] != events[1])
      fail($sformatf("%s: a tracking step came during the STATUS read", where));
    else if (data !== limit_status())
      fail($sformatf("%s: STATUS reads %h, expected %h", where, data, limit_status()));
  endtask

  task automatic limit_clear(input logic [3:0] bits);
    reg_wr(STATUS, 32'(bits) << 20);
    limit_model &= ~bits;
  endtask

  // windows around a zero total
  task automatic limit_window(input int s, input int c);
    int raw;
    raw = limit_polarity[s][c] ? -limit_direction[s][c] : limit_direction[s][c];
    trk_pol[s][c] = limit_polarity[s][c];
    if (raw > 0)
      trk_config(s, c, 0, limit_polarity[s][c], -2, -1);
    else if (raw < 0)
      trk_config(s, c, 0, limit_polarity[s][c], 1, 2);
    else
      trk_config(s, c, 0, limit_polarity[s][c], -1, 1);
  endtask

  // windows, then codes through a reload
  task automatic limit_configure();
    reg_wr(CTRL, 32'h1);
    trk_on[0] = 1'b0;
    trk_on[1] = 1'b0;
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 2; c++)
        limit_window(s, c);
    for (int s = 0; s < 2; s++) begin
      coef_wr(s, tune_now, 0, {coef[s][tune_now * 16][31:16], 8'(limit_code[s][1]), 8'(limit_code[s][0])});
      expect_loop(s, loop_of(s, tune_now), 80, 1'b0);
    end
    reg_wr(RELOAD, 32'h3);
    settle_loops();
    wait_d4(12);
  endtask

  task automatic limit_track(input logic [31:0] control = 32'h7);
    trk_expect(limit_direction[0][0], limit_direction[0][1], limit_direction[1][0], limit_direction[1][1]);
    trk_clear_counts();
    trk_on[0] = control[1];
    trk_on[1] = control[2];
    reg_wr(CTRL, control);
  endtask

  task automatic limit_steps(input int n, input logic [1:0] streams = 2'b11);
    int start [0:1];
    longint t0;
    start = trk_events;
    t0 = cur_t();
    while ((streams[0] && trk_events[0] < start[0] + n) || (streams[1] && trk_events[1] < start[1] + n)) begin
      @(posedge clk_fs);
      if (cur_t() > t0 + 32 * (LIMIT_INTERVAL + 6) * n) begin
        fail($sformatf("%0d and %0d of %0d tracking steps seen in %0d dumps", trk_events[0] - start[0], trk_events[1] - start[1], n,
                       (LIMIT_INTERVAL + 6) * n));
        break;
      end
    end
    #(fs_period * 0.5);
  endtask

  // held-back steps, both ends and polarities
  task automatic limit_phases();
    int start [0:3] = '{254, 1, 254, 1};
    int direction [0:3] = '{1, -1, 1, -1};
    int polarity [0:3] = '{0, 1, 1, 0};
    for (int p = 0; p < 8; p++) begin
      int held;
      int k;
      held = p / 4;
      k = p % 4;
      for (int s = 0; s < 2; s++) begin
        limit_code[s][held] = (s == 0) ? start[k] : 255 - start[k];
        limit_direction[s][held] = (s == 0) ? direction[k] : -direction[k];
        limit_polarity[s][held] = (s == 0) ? polarity[k] : 1 - polarity[k];
        limit_code[s][1 - held] = ((k + s) % 2 == 0) ? 0 : 255;
        limit_direction[s][1 - held] = ((k + s) % 2 == 0) ? 1 : -1;
        limit_polarity[s][1 - held] = (p + s) % 2;
      end
      limit_configure();
      limit_clear(4'hF);
      limit_check($sformatf("phase %0d with tracking off", p));
      limit_track();

      // step onto the end
      limit_steps(1);
      limit_check($sformatf("phase %0d after the step onto the end", p));

      // held-back steps, port idle
      limit_steps(2);
      limit_check($sformatf("phase %0d after two held-back steps", p));

      // codes at their ends, no step
      reg_wr(CTRL, 32'h1);
      trk_on[0] = 1'b0;
      trk_on[1] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        limit_direction[s][held] = 0;
        limit_polarity[s][held] = k / 2;
        limit_window(s, held);
      end
      limit_clear(4'hF);
      limit_track();
      limit_steps(2);
      limit_check($sformatf("phase %0d with codes at their ends and no step", p));
    end
  endtask

  task automatic limit_all_four();
    int order [0:3] = '{0, 2, 1, 3};
    limit_code = '{'{255, 100}, '{100, 0}};
    limit_direction = '{'{1, 1}, '{-1, -1}};
    limit_polarity = '{'{1, 0}, '{0, 1}};
    limit_configure();
    limit_clear(4'hF);
    limit_track();
    limit_steps(1);
    limit_code = '{'{255, 0}, '{255, 0}};
    limit_direction = '{'{-1, -1}, '{1, 1}};
    limit_polarity = '{'{0, 1}, '{1, 0}};
    limit_configure();
    limit_check("flags through a reload");
    limit_track();
    limit_steps(1);
    reg_wr(CTRL, 32'h1);
    trk_on[0] = 1'b0;
    trk_on[1] = 1'b0;
    wait_d4(4);
    limit_check("all four flags");
    if (limit_model != 4'hF)
      fail($sformatf("only flags %b were set", limit_model));

    // write 1 to clear, one bit at a time
    reg_wr(STATUS, 32'hFF0F_FFFF);
    limit_check("STATUS write of ones beside the flags");
    reg_wr(STATUS, 32'h0);
    limit_check("STATUS write of 0");
    foreach (order[i]) begin
      limit_clear(4'(1 << order[i]));
      limit_check($sformatf("flag %0d cleared alone", 20 + order[i]));
    end
  endtask

  // stale codes
  task automatic limit_stale();
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 2; s++) begin
        limit_code[s][round] = (s == 0) ? 255 : 0;
        limit_direction[s][round] = (s == 0) ? 1 : -1;
        limit_polarity[s][round] = (round + s) % 2;
        limit_code[s][1 - round] = 100;
        limit_direction[s][1 - round] = (s == 0) ? -1 : 1;
        limit_polarity[s][1 - round] = round;
      end
      limit_configure();
      limit_clear(4'hF);
      limit_track();
      limit_steps(1);
      coef_wr(0, tune_now, round, coef[0][tune_now * 16 + round]);
      coef_wr(1, tune_now, 1 - round, coef[1][tune_now * 16 + 1 - round]);
      trk_expect(0, 0, 0, 0);
      limit_clear(4'hF);
      wait_until_t(cur_t() + 3 * LIMIT_PERIOD);
      limit_check($sformatf("stale round %0d", round));

      // reload ends the stale state
      reg_wr(RELOAD, 32'h3);
      wait_d4(12);
      trk_expect(limit_direction[0][0], limit_direction[0][1], limit_direction[1][0], limit_direction[1][1]);
      limit_steps(1);
      limit_check($sformatf("stale round %0d after the reload", round));
    end
  endtask

  // word 0 of the other state, away from the pins
  task automatic limit_prepare(input int held [0:1]);
    int x;
    int code;
    logic [31:0] word;
    x = limit_other();
    for (int s = 0; s < 2; s++) begin
      code = int'(loop_seen[s][8 * (1 - held[s]) +: 8]);
      word = coef[s][x * 16];
      word[8 * held[s] +: 8] = 8'(limit_code[s][held[s]]);
      word[8 * (1 - held[s]) +: 8] = 8'((code < 128) ? code + 60 : code - 60);
      coef_wr(s, x, 0, word);
    end
  endtask

  // first step after a load, in clk_fs edges from the codes' load edge L
  // the load ends 5 clk_d4 edges after L (words 2 to 5, then the tap transfer), the tag is settled
  // from the dump edge after 11 more clk_d4 cycles, and the step ends d4_phase 6 of the last dump
  function automatic longint limit_first_delay(input longint load_t);
    longint first_dump;
    first_dump = 32 * ceil_div(load_t + 4 * 5 + 4 * 12, 32);
    return first_dump + 32 * (LIMIT_INTERVAL - 1) + 4 * 7 - load_t;
  endfunction

  task automatic limit_first_step(input int events [0:1], output longint step_t [0:1], output logic [47:0] pins [0:1]);
    bit seen [0:1] = '{1'b0, 1'b0};
    longint t0;
    t0 = cur_t();
    step_t = '{0, 0};
    pins = '{48'h0, 48'h0};
    while (!seen[0] || !seen[1]) begin
      @(posedge clk_fs);
      #(fs_period * 0.5);
      for (int s = 0; s < 2; s++)
        if (!seen[s] && trk_events[s] != events[s]) begin
          seen[s] = 1'b1;
          step_t[s] = trk_last_t[s];
          pins[s] = loop_seen[s];
        end
      if (cur_t() > t0 + 32 * (LIMIT_INTERVAL + 6)) begin
        fail($sformatf("no first step of the loaded state within %0d dumps of its load (streams seen %b%b)", LIMIT_INTERVAL + 6,
                       seen[1], seen[0]));
        break;
      end
    end
  endtask

  // loads around a held-back step
  task automatic limit_loads();
    int offsets [0:5] = '{-6, -2, -1, 0, 1, 2};
    int held [0:1];
    int events [0:1];
    longint first_t [0:1];
    logic [47:0] first_pins [0:1];
    logic [47:0] loaded [0:1];
    longint delay_min = NEVER;
    longint delay_max = 0;
    int judged = 0;
    for (int round = 0; round < 2; round++) begin
      held[0] = round;
      held[1] = 1 - round;
      for (int s = 0; s < 2; s++) begin
        limit_code[s][held[s]] = (s == 0) ? 255 : 0;
        limit_direction[s][held[s]] = (s == 0) ? 1 : -1;
        limit_polarity[s][held[s]] = 1 - round;
        limit_code[s][1 - held[s]] = 100;
        limit_direction[s][1 - held[s]] = (round == s) ? 1 : -1;
        limit_polarity[s][1 - held[s]] = s;
      end
      limit_configure();
      limit_prepare(held);
      limit_clear(4'hF);
      limit_track();
      for (int i = 0; i < 6; i++) begin
        longint step_t;
        logic [47:0] old_pins [0:1];
        logic [47:0] stepped;
        bit applied;
        int x;
        x = limit_other();
        limit_steps(1);
        limit_clear(4'hF);
        step_t = trk_last_t[0] + LIMIT_PERIOD;
        if (trk_last_t[1] != trk_last_t[0])
          fail($sformatf("the streams stepped at R+%0d and R+%0d after a common load", trk_last_t[0], trk_last_t[1]));
        trk_on[0] = 1'b0;
        trk_on[1] = 1'b0;
        loop_locked[0] = 1'b0;
        loop_locked[1] = 1'b0;

        // the load starts at the second clk_d4 edge after the change
        fork
          begin
            wait_until_t(step_t - 1);
            old_pins = loop_seen;
          end
          set_tune_at(x, step_t + 4 * offsets[i] - 8);
        join
        wait_until_t(step_t + 1);
        for (int s = 0; s < 2; s++) begin
          int c;
          c = 1 - held[s];
          stepped = old_pins[s];
          stepped[8 * c +: 8] = 8'(int'(old_pins[s][8 * c +: 8]) + limit_direction[s][c]);
          applied = loop_seen[s] === stepped;
          if (applied != (offsets[i] >= 1))
            fail($sformatf("stream %0d step at R+%0d %0s with a load starting %0d clk_d4 edges after it", s, step_t,
                           applied ? "applied" : "dropped", offsets[i]));
          else if (!applied && loop_seen[s] !== old_pins[s] && loop_seen[s] !== loop_of(s, x))
            fail($sformatf("stream %0d codes %h at R+%0d, neither %h nor the codes of state %0d", s, loop_seen[s], step_t, old_pins[s], x));
          if (applied) begin
            limit_model[2 * s + held[s]] = 1'b1;
            coef[s][tune_now * 16] = stepped[31:0];
          end
          expect_loop(s, loop_of(s, x), 40, 1'b0);
        end
        settle_loops();
        tune_now = x;

        // steps of the loaded state are judged from here on, whatever the accesses below take
        loaded = loop_seen;
        events = trk_events;
        trk_on[0] = 1'b1;
        trk_on[1] = 1'b1;
        fork
          begin
            wait_d4(10);
            limit_check($sformatf("load %0d clk_d4 edges after a step edge", offsets[i]));
            limit_prepare(held);
          end
          limit_first_step(events, first_t, first_pins);
        join
        for (int s = 0; s < 2; s++) begin
          logic [47:0] expected;
          int c;
          c = 1 - held[s];
          expected = loaded[s];
          expected[8 * c +: 8] = 8'(int'(expected[8 * c +: 8]) + limit_direction[s][c]);
          if (first_t[s] - loop_resolve_t[s] != limit_first_delay(loop_resolve_t[s]))
            fail($sformatf("stream %0d first step of state %0d at R+%0d, %0d clk_fs edges after its codes loaded at R+%0d, expected %0d",
                           s, x, first_t[s], first_t[s] - loop_resolve_t[s], loop_resolve_t[s], limit_first_delay(loop_resolve_t[s])));
          judged++;
          if (first_t[s] - loop_resolve_t[s] < delay_min)
            delay_min = first_t[s] - loop_resolve_t[s];
          if (first_t[s] - loop_resolve_t[s] > delay_max)
            delay_max = first_t[s] - loop_resolve_t[s];
          if (first_pins[s] !== expected)
            fail($sformatf("stream %0d first step of state %0d gave codes %h, expected %h", s, x, first_pins[s], expected));
          if (!limit_model[2 * s + held[s]])
            fail($sformatf("stream %0d first step of state %0d was not held back at code %0d", s, x, limit_code[s][held[s]]));
        end
        limit_check($sformatf("first step after the load %0d clk_d4 edges after a step edge", offsets[i]));
      end
      reg_wr(CTRL, 32'h1);
      trk_on[0] = 1'b0;
      trk_on[1] = 1'b0;
    end
    $display("first steps after a load: %0d judged, %0d to %0d clk_fs edges after the codes loaded", judged, delay_min, delay_max);
    if (judged != 24)
      fail($sformatf("%0d first steps judged after the loads, expected 24", judged));
  endtask

  // writes raised around a held-back step
  task automatic limit_sweep(input bit coefficient);
    int leads [0:5] = '{12, 16, 20, 24, 28, 32};
    int applied = 0;
    int dropped = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 2; s++) begin
        limit_code[s][(round + s) % 2] = (s == 0) ? 255 : 0;
        limit_direction[s][(round + s) % 2] = (s == 0) ? 1 : -1;
        limit_polarity[s][(round + s) % 2] = round;
        limit_code[s][(round + s + 1) % 2] = 100;
        limit_direction[s][(round + s + 1) % 2] = (s == 0) ? -1 : 1;
        limit_polarity[s][(round + s + 1) % 2] = s;
      end
      limit_configure();
      for (int i = 0; i < 12; i++) begin
        int s;
        int word;
        longint step_t;
        s = i % 2;
        word = (i / 2) % 2;
        limit_track();
        limit_steps(1);
        limit_clear(4'hF);
        step_t = trk_last_t[s] + LIMIT_PERIOD;
        wait_until_t(step_t - leads[i / 2] - 4 * coefficient);
        if (coefficient)
          coef_wr(s, tune_now, word, coef[s][tune_now * 16 + word]);
        else
          reg_wr(CTRL, 32'h7 & ~(32'h2 << s));
        wait_until_t(step_t + 1);
        if (trk_last_t[1 - s] != step_t)
          fail($sformatf("stream %0d did not step at R+%0d", 1 - s, step_t));
        if (trk_last_t[s] == step_t)
          applied++;
        else
          dropped++;
        reg_wr(CTRL, 32'h1);
        trk_on[0] = 1'b0;
        trk_on[1] = 1'b0;
        wait_d4(4);
        limit_check($sformatf("%0s %0d clk_fs cycles before a step edge of stream %0d",
                              coefficient ? $sformatf("write of word %0d", word) : "tracking disabled", leads[i / 2], s));
        if (coefficient) begin
          reg_check(coef_addr(s, tune_now, word), coef[s][tune_now * 16 + word]);
          expect_loop(s, loop_of(s, tune_now), 60, 1'b0);
          reg_wr(RELOAD, 32'(1 << s));
          settle_loops();
          wait_d4(12);
        end
      end
    end
    $display("%0s before a held-back step: %0d steps applied, %0d dropped", coefficient ? "code word writes" : "tracking disabled",
             applied, dropped);
    if (applied == 0 || dropped == 0)
      fail("the sweep did not reach both sides of the step edge");
  endtask

  // flag edge against the load of Q
  // Q's load starts on the edge that sets the flag, so every STATUS read must show both or neither.
  // A clear raised one clk_d4 period before a read that saw both lands in the cycle of the set.
  task automatic limit_probe();
    int leads [0:3] = '{0, 2, 4, 6};
    realtime fs_step;
    realtime d4_step;
    realtime exact_low;
    realtime exact_high;
    realtime read_delta [0:35];
    int exact_n;
    int before_n;
    int keep_n;
    int clear_n;
    longint step_t;
    exact_low = 1.0e9;
    exact_high = -1.0e9;
    exact_n = 0;
    keep_n = 0;
    clear_n = 0;

    // stream I tracks alone
    limit_code = '{'{255, 100}, '{int'(loop_seen[1][7:0]), int'(loop_seen[1][15:8])}};
    limit_direction = '{'{1, 1}, '{0, 0}};
    limit_polarity = '{'{0, 0}, '{0, 1}};
    limit_configure();
    coef_wr(0, limit_other(), 0, {coef[0][limit_other() * 16][31:16], 8'd100, 8'd255});
    limit_clear(4'hF);
    limit_track(32'h3);
    limit_steps(1, 2'b01);
    limit_clear(4'hF);
    trk_on[0] = 1'b0;
    @(posedge clk_fs);
    fs_step = $realtime;
    @(posedge clk_fs);
    fs_step = $realtime - fs_step;
    d4_step = 4.0 * fs_step;
    step_t = trk_last_t[0] + LIMIT_PERIOD;

    for (int j = 0; j < 63; j++) begin
      int x;
      int mode;
      realtime t_step;
      realtime raise;
      logic [31:0] data;
      logic [47:0] old_pins;
      logic [47:0] new_pins;
      x = limit_other();
      loop_locked[0] = 1'b0;
      loop_locked[1] = 1'b0;
      t_step = fs_edge_time + real'(step_t - cur_t()) * fs_step;

      // read and write times
      mode = 0;
      raise = 0;
      if (j < 36) begin
        mode = 1;
        raise = t_step - leads[j % 4] * d4_step;
      end else if (exact_n > 0 && (keep_n < 3 || clear_n < 3)) begin
        for (int k = 1; k < 60 && mode == 0; k++) begin
          realtime r;
          r = reg_rise + k * reg_step + 1.0;
          if (keep_n < 3 && r > t_step + exact_low - d4_step + 0.05 && r < t_step + exact_high - d4_step - 0.05)
            mode = 2;
          else if (clear_n < 3 && r > t_step + exact_low + 0.05 && r < t_step + exact_high - 0.05)
            mode = 3;
          if (mode > 1)
            raise = r;
        end
      end

      fork
        set_tune_at(x, step_t - 4);
        begin
          if (raise > $realtime)
            #(raise - $realtime);
          if (mode == 1) begin
            @(posedge clk_reg);
            #(1.0);
          end
          raise = $realtime;
          if (mode == 1)
            reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
          else if (mode > 1)
            reg_access(1'b1, STATUS, 32'h0010_0000, data, 1'b1);
        end
        begin
          wait_until_t(step_t - 1);
          old_pins = loop_seen[0];
          wait_until_t(step_t + 1);
          new_pins = loop_seen[0];
        end
      join
      if (new_pins !== {old_pins[47:16], old_pins[15:8] + 8'd1, old_pins[7:0]})
        fail($sformatf("probe %0d: stream I codes %h after R+%0d, expected a resonator step from %h", j, new_pins, step_t, old_pins));
      limit_model[0] = 1'b1;
      coef[0][tune_now * 16] = new_pins[31:0];
      expect_loop(0, loop_of(0, x), 40, 1'b0);
      expect_loop(1, loop_of(1, x), 40, 1'b0);
      settle_loops();
      tune_now = x;
      wait_d4(8);

      if (mode == 1) begin
        bit flag;
        bit q_new;
        bit i_new;
        flag = data[20];
        q_new = data[15:12] == 4'(x);
        i_new = data[11:8] == 4'(x);
        read_delta[j] = raise - t_step;
        if (data[23:21] !== 3'b0 || data[1:0] !== 2'b0)
          fail($sformatf("probe %0d: STATUS reads %h", j, data));
        else if (flag !== q_new || (i_new && !q_new))
          fail($sformatf("probe %0d: STATUS read raised %0.3f ns from step edge R+%0d reads %h, not the flag and Q's new state together",
                         j, read_delta[j], step_t, data));
        if (flag && !i_new) begin
          exact_n++;
          if (read_delta[j] < exact_low)
            exact_low = read_delta[j];
          if (read_delta[j] > exact_high)
            exact_high = read_delta[j];
        end
      end else if (mode > 1) begin
        limit_model[0] = (mode == 2);
        limit_check($sformatf("clear raised %0.3f ns from step edge R+%0d, in the %0s cycle", raise - t_step, step_t,
                              (mode == 2) ? "same" : "next"));
        if (mode == 2)
          keep_n++;
        else
          clear_n++;
      end
      limit_clear(4'h1);
      step_t = step_t + 32 * (LIMIT_INTERVAL + 3);
    end

    before_n = 0;
    for (int j = 0; j < 36; j++)
      if (read_delta[j] > exact_low - d4_step && read_delta[j] < exact_high - d4_step)
        before_n++;
    $display("flag edge: %0d reads in the cycle after the set (raised %0.3f to %0.3f ns from the step edge), %0d in its cycle",
             exact_n, exact_low, exact_high, before_n);
    $display("flag edge: %0d clears in the cycle of the set, %0d in the cycle after it", keep_n, clear_n);
    if (exact_n == 0 || before_n == 0 || keep_n == 0 || clear_n == 0)
      fail("the probe did not reach the cycle of the set and the cycle after it");
    reg_wr(CTRL, 32'h1);
    wait_d4(4);
  endtask

  // register-port reset across a step
  task automatic limit_register_reset();
    logic [31:0] data;
    longint step_t;
    limit_code = '{'{255, 100}, '{100, 0}};
    limit_direction = '{'{1, -1}, '{1, -1}};
    limit_polarity = '{'{0, 1}, '{1, 0}};
    limit_configure();
    limit_clear(4'hF);
    limit_track();
    limit_steps(1);
    limit_clear(4'h1);
    step_t = trk_last_t[0] + LIMIT_PERIOD;
    wait_until_t(step_t - 64);
    @(posedge clk_reg);
    #(1.0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STATUS;
    reg_wdata = 32'h0;
    repeat (2) @(posedge clk_reg);
    #(0.35 * reg_period);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (12) @(posedge clk_reg);
    #(0.5);
    rst_reg_n = 1'b1;
    if (trk_last_t[0] != step_t)
      fail($sformatf("no step at R+%0d during the register-port reset", step_t));
    reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
    if (data !== limit_status())
      fail($sformatf("STATUS reads %h after rst_reg_n, expected %h", data, limit_status()));
  endtask

  // sample resets with flags set
  task automatic limit_sample_reset();
    logic [31:0] data;
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1) begin
        expect_loop(0, loop_of(0, tune_now), 120, 1'b0);
        expect_loop(1, loop_of(1, tune_now), 120, 1'b0);
        reg_wr(CTRL, 32'h1);
        settle_loops();
        limit_configure();
        limit_clear(4'hF);
        limit_track();
        limit_steps(1);
        limit_check("held-back steps after a sample reset");
      end
      if (limit_model == 4'h0)
        fail("no flag set before the sample reset");
      wait_until_t(trk_last_t[0] + 2);
      trk_on[0] = 1'b0;
      trk_on[1] = 1'b0;
      fork
        begin
          @(posedge clk_fs);
          #(0.3);
          rst_fs_n = 1'b0;
          expect_loop(0, LOOP_RESET, 40, 1'b0);
          expect_loop(1, LOOP_RESET, 40, 1'b0);
          wait_fs(40);
          #(0.3);
          rst_fs_n = 1'b1;
          if (trial == 1)
            reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
        end
        begin
          if (trial == 0) begin
            wait_fs(2);
            reg_rd(STATUS, data);
          end
        end
      join
      wait_release();
      limit_model = 4'h0;
      if (data !== 32'h0)
        fail($sformatf("STATUS reads %h after the sample reset, expected 0", data));
    end
  endtask

  task automatic test_limits();
    stim_kind = STIM_NONE;
    sums_zero = 1'b1;
    power_up(STATE_A);
    reg_check(STATUS, 32'h0);
    for (int s = 0; s < 2; s++) begin
      program_state(s, STATE_A, TAPS_IDENT, default_codes(s, STATE_A));
      program_state(s, STATE_B, TAPS_IDENT, default_codes(s, STATE_B));
    end

    // clear the sums so that no dump sets sat_i or sat_q
    all_lags();
    for (int s = 0; s < 2; s++) begin
      clear_lags(s, STATE_A);
      clear_lags(s, STATE_B);
    end
    reg_wr(TRK_INTERVAL, 32'(LIMIT_INTERVAL * 257));
    expect_loop(0, loop_of(0, STATE_A), 120, 1'b0);
    expect_loop(1, loop_of(1, STATE_A), 120, 1'b0);
    reg_wr(CTRL, 32'h1);
    settle_loops();
    enter_first(STATE_A);
    wait_d4(10);
    limit_check("after the first load");

    limit_phases();
    limit_all_four();
    limit_stale();
    limit_loads();
    limit_sweep(1'b0);
    limit_sweep(1'b1);
    limit_probe();
    limit_register_reset();
    limit_sample_reset();

    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 2; c++)
        if (limit_cases[s][c] != 4'hF)
          fail($sformatf("flag %0d saw held-back steps of kinds %b only (up with polarity 1 and 0, down with 1 and 0)", 20 + 2 * s + c,
                         4'(limit_cases[s][c])));
    $display("%0d held-back steps came while the register port was idle", limit_quiet);
    if (limit_quiet == 0)
      fail("no held-back step came while the register port was idle");
  endtask

  // test mode clock selection
  // The bench judges dfe_clk and mod_d4_phase as func-mode clocks from the 13th clk_fs edge on, so
  // test_mode stays high only over the first edges and is later raised between two clk_fs edges
  // at which clk_d4 keeps the level it has in func.
  task automatic clocks_static();
    test_mode = 1'b1;
    for (int e = 1; e <= 4; e++) begin
      @(posedge clk_fs);
      #(fs_period * 0.2);
      if (dfe_clk !== 1'b1)
        fail($sformatf("dfe_clk is %b after clk_fs edge %0d with test_mode high, expected the clk_fs port's 1", dfe_clk, e));
      @(negedge clk_fs);
      #(fs_period * 0.2);
      if (dfe_clk !== 1'b0)
        fail($sformatf("dfe_clk is %b after clk_fs fell in cycle %0d with test_mode high, expected the clk_fs port's 0", dfe_clk, e));
    end
    test_mode = 1'b0;
  endtask

  // one register clock edge from the clk_fs port
  // The edge is the clk_fs edge R+4i inside a clk_reg high phase. clk_d2 and clk_d4 rise on it as
  // they do in func, while the register side gets an edge that clk_reg does not give.
  task automatic clocks_register_edge(input logic [11:0] address, input logic [31:0] expected);
    realtime high_end;
    longint edge_t;
    int cycles;
    bit done;
    @(posedge clk_reg);
    #(1.0);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 100) begin
      @(posedge clk_reg);
      #(1.0);
      cycles++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for the read of %h before test_mode", address));
    else if (reg_rdata !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, reg_rdata, expected));

    done = 1'b0;
    while (!done) begin
      @(posedge clk_reg);
      high_end = $realtime + reg_period / 2.0;
      forever begin
        @(posedge clk_fs);
        if ($realtime + 1.4 * fs_period > high_end)
          break;
        if (fs_state == FS_RUN && cur_t() % 4 == 3 && cur_t() % 32 != 31) begin
          #(fs_period * 0.1);
          reg_req = 1'b0;
          #(fs_period * 0.45);
          test_mode = 1'b1;
          @(posedge clk_fs);
          edge_t = cur_t();
          #(fs_period * 0.15);
          test_mode = 1'b0;
          #(0.05);
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack is still high after edge R+%0d, which test_mode gave the register side with reg_req low; expected it to fall there",
                           edge_t));
          done = 1'b1;
          break;
        end
      end
    end

    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 20) begin
      @(posedge clk_reg);
      #(1.0);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after reg_req fell");
    repeat (6) @(posedge clk_reg);
  endtask

  // one clk_d2 edge from the clk_fs port
  // In the cycle after R+4i+1, clk_d2 is low and clk_d4 high, so a test_mode pulse inside the high
  // phase of clk_fs gives clk_d2 one rising edge and leaves clk_d4 and the register clock as they
  // are. halfband_d2 then loads its pairs half a clk_d4 cycle away from where func loads them.
  task automatic clocks_d2_edge(input int outputs, output int differ, output int checked);
    longint edge_t;
    int r;
    differ = 0;
    checked = 0;
    forever begin
      @(posedge clk_fs);
      if (fs_state == FS_RUN && cur_t() % 4 == 1 && !bus_go && reg_ack === 1'b0)
        break;
    end
    edge_t = cur_t();
    #(fs_period * 0.05);
    test_mode = 1'b1;
    #(fs_period * 0.15);
    test_mode = 1'b0;

    // outputs once the new pairing reaches the pins
    wait_d4(16);
    repeat (outputs) begin
      @(posedge dfe_clk);
      #(fs_period * 0.5);
      r = int'(dfe_r) - (stim_t0 - 32) / 4;
      if (dfe_valid === 1'b1 && r >= 0 && r < DFE_LEN) begin
        checked++;
        if (sext18(dfe_i) != sext18(dfe_ident_mem[r][17:0]) || sext18(dfe_q) != sext18(dfe_ident_mem[r][35:18]))
          differ++;
      end
    end
    $display("clk_d2 edge from test_mode after R+%0d: %0d of %0d outputs left the func-mode values", edge_t, differ, checked);
  endtask

  task automatic test_clocks();
    int differ;
    int checked;
    longint compared_before;
    logic [31:0] data;
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    clocks_static();
    power_up(0);
    check_info();
    reg_wr(12'h00D, 32'h0005_A5A5);
    reg_wr(TRK_INTERVAL, 32'h0000_1C3E);
    wait_until_t(4 * 20 + 100);
    compared_before = compared[STIM_MAIN];

    // register clock
    clocks_register_edge(INFO, 32'(LAGS));
    clocks_register_edge(12'h00D, 32'h0005_A5A5);
    clocks_register_edge(TRK_INTERVAL, 32'h0000_1C3E);
    clocks_register_edge(12'h00A, 32'h0000_03FF);
    reg_check(TRK_INTERVAL, 32'h0000_1C3E);
    reg_wr(12'h00E, 32'h0001_2345);
    reg_check(12'h00E, 32'h0001_2345);
    if (compared[STIM_MAIN] - compared_before < 2 * 40)
      fail($sformatf("only %0d dfe outputs compared across the register clock edges, expected 80 or more", compared[STIM_MAIN] - compared_before));

    // clk_d2
    dfe_tapset[0] = TAPS_UNKNOWN;
    dfe_tapset[1] = TAPS_UNKNOWN;
    clocks_d2_edge(32, differ, checked);
    if (checked < 32)
      fail($sformatf("only %0d outputs checked after the clk_d2 edge, expected 32", checked));
    else if (differ < checked / 2)
      fail($sformatf("%0d of %0d outputs after a clk_d2 edge from test_mode still match the func-mode pairing, expected most to move",
                     checked - differ, checked));

    // a sample reset restores the phase
    sample_reset(40);
    dfe_tapset[0] = TAPS_IDENT;
    dfe_tapset[1] = TAPS_IDENT;
    compared_before = compared[STIM_MAIN];
    wait_until_t(4 * 60 + 100);
    if (compared[STIM_MAIN] - compared_before < 2 * 40)
      fail($sformatf("only %0d dfe outputs compared after the sample reset, expected 80 or more", compared[STIM_MAIN] - compared_before));
    reg_rd(INFO, data);
    if (data !== 32'(LAGS))
      fail($sformatf("INFO reads %h after test_mode, expected %h", data, 32'(LAGS)));
  endtask

  // register port watch, 0.5 ns after each clk_reg edge
  // watch_fall and watch_rise hold the count of clk_reg edges seen when rst_reg_n last fell and rose.
  bit watch_on = 1'b0;
  int watch_edges = 0;
  int watch_fall = -100;
  int watch_rise = -1;
  int watch_acks = 0;

  task automatic port_watch();
    logic ack_seen;
    logic [31:0] rdata_seen;
    bit zero_hold;
    bit rose;
    int after_fall;
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
    zero_hold = 1'b0;
    while (watch_on) begin
      @(posedge clk_reg);
      watch_edges++;
      #(0.5);
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail($sformatf("reg_ack %b reg_rdata %h carry X or Z", reg_ack, reg_rdata));
        ack_seen = reg_ack;
        rdata_seen = reg_rdata;
        continue;
      end
      after_fall = watch_edges - watch_fall;
      rose = reg_ack === 1'b1 && ack_seen === 1'b0;

      // a reset of two clk_reg cycles or more has reached reg_ack and reg_rdata by its 4th edge
      if (after_fall == 4)
        zero_hold = 1'b1;

      if (rose) begin
        if (rst_reg_n === 1'b0 && after_fall >= 4)
          fail($sformatf("reg_ack rose %0d clk_reg edges after rst_reg_n fell, while it is still low", after_fall));
        if (watch_rise >= 0 && watch_edges > watch_rise && watch_edges - watch_rise < 8)
          fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_reg_n rose, expected no acknowledge before the 8th", watch_edges - watch_rise));
        watch_rise = -1;
        zero_hold = 1'b0;
        watch_acks++;
      end else if (zero_hold) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
          fail($sformatf("reg_ack %b reg_rdata %h at clk_reg edge %0d after rst_reg_n fell, with no acknowledge since; expected 0 and 0",
                         reg_ack, reg_rdata, after_fall));
          zero_hold = 1'b0;
        end
      end else if (reg_rdata !== rdata_seen && !(reg_rdata === 32'h0 && after_fall >= 1 && after_fall <= 3)) begin
        fail($sformatf("reg_rdata changed from %h to %h with no acknowledge", rdata_seen, reg_rdata));
      end
      ack_seen = reg_ack;
      rdata_seen = reg_rdata;
    end
  endtask

  // requests driven by hand, sampled 1 ns after each clk_reg edge
  task automatic port_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic port_wait_ack(input int limit, output bit acked);
    int cycles;
    cycles = 0;
    acked = 1'b0;
    while (cycles < limit) begin
      @(posedge clk_reg);
      #(1.0);
      cycles++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
    end
    acc_ack_t = cur_t();
    acc_ack_time = $realtime;
  endtask

  task automatic port_close();
    int cycles;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 20) begin
      @(posedge clk_reg);
      #(1.0);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic port_wait_low();
    int cycles;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 20) begin
      @(posedge clk_reg);
      #(1.0);
      cycles++;
    end
  endtask

  // bank word against the dumps since a base write
  // The dumps added form one run; every dump whose update ends after the base write and before
  // the read is in it, and none whose update ends before the base request or that comes after the read.
  function automatic bit sum_follows(input int s, input int k, input int count, input longint sum, input int base_count,
                                     input longint base_sum, input longint base_req, input longint base_ack,
                                     input longint read_req, input longint read_ack);
    int added;
    bit ok;
    added = count - base_count;
    if (added < 0 || added > 2048)
      return 1'b0;
    for (longint first = floor_div(base_req - 40, 32); first <= ceil_div(read_ack, 32) + 1; first++) begin
      longint last;
      last = first + added - 1;
      ok = wrap48(base_sum + psum(s, k, first, added)) == wrap48(sum);
      for (longint m = floor_div(base_req - 40, 32); m <= ceil_div(read_ack, 32) + 1 && ok; m++) begin
        if (32 * m > base_ack && 32 * m + 40 < read_req && (m < first || m > last))
          ok = 1'b0;
        if (m >= first && m <= last && (32 * m + 40 <= base_req || 32 * m >= read_ack))
          ok = 1'b0;
      end
      if (ok)
        return 1'b1;
      if (added == 0)
        break;
    end
    return 1'b0;
  endfunction

  // register-port reset against an access
  localparam int PORT_STATE = 6;
  localparam int PORT_OTHER = 11;

  logic [31:0] port_control [0:7];
  logic [31:0] port_stage [0:1];
  logic [31:0] port_capture [0:1];
  logic [31:0] port_spare [0:1][0:7];
  logic [31:0] port_spare_high [0:1][0:7];
  int port_performed = 0;
  int port_dropped = 0;

  function automatic logic [11:0] threshold_addr(input int i);
    return 12'h009 + 12'(4 * (i / 2) + i % 2);
  endfunction

  // slot 3 words, which dumps never update at LAGS 24
  function automatic logic [11:0] spare_addr(input int s, input int b, input int half);
    return bank_addr(s, b, PORT_OTHER * 4 + 3, half);
  endfunction

  function automatic logic [31:0] port_fresh(input int i, input int salt);
    return 32'h9E37_79B9 * 32'(i * 8 + salt + 1) ^ 32'(salt << 28);
  endfunction

  task automatic reg_reset_trial(input int i);
    real delays [0:8] = '{0.35, 0.75, 1.2, 1.6, 2.1, 2.5, 3.0, 3.6, 4.4};
    real short_lengths [0:3] = '{2.0, 2.3, 2.7, 3.5};
    string kinds [0:6] = '{"control read", "control write", "coefficient read", "coefficient write", "sum high-half write",
                           "sum low-half write", "sum low-half read"};
    string modes [0:2] = '{"a new request raised while rst_reg_n is low", "the request held through the reset",
                           "a new request raised as rst_reg_n rises"};
    int kind;
    int mode;
    int s;
    int k;
    int b;
    real delay;
    real length;
    bit write;
    bit seen;
    bit acked;
    bit performed;
    int raise_edge;
    realtime fall_time;
    longint raise_t;
    longint follow_ack_t;
    realtime follow_ack_time;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [11:0] follow_address;
    logic [31:0] follow_expected;
    logic [31:0] value;
    logic [31:0] high;
    int old_count;
    longint old_sum;
    longint old_req;
    longint old_ack;
    int count;
    longint sum;
    string trial;

    kind = i % 7;
    mode = (i / 7) % 3;
    s = (i / 2) % 2;
    k = 2 + 7 * (i % 3) + (i / 3) % 2;
    b = (i * 3) % 8;
    delay = delays[(i + 4 * (i / 7)) % 9];
    length = (mode == 0) ? 5.5 + 0.5 * (i % 3) : short_lengths[(i + i / 4) % 4];
    write = kind == 1 || kind == 3 || kind == 4 || kind == 5;
    trial = $sformatf("register-port reset trial %0d (%0s, rst_reg_n low %0.2f clk_reg cycles after the request for %0.2f cycles, %0s)", i,
                      kinds[kind], delay, length, modes[mode]);

    // the word under test
    data = port_fresh(i, 0);
    case (kind)
      0, 1: begin
        address = threshold_addr(i % 8);
        old_value = port_control[i % 8];
        data = data & 32'h000F_FFFF;
        expected = write ? 32'h0 : old_value;
      end
      2, 3: begin
        address = coef_addr(s, 8 + i % 4, 6 + (i / 4) % 4);
        old_value = coef[s][(8 + i % 4) * 16 + 6 + (i / 4) % 4];
        expected = write ? 32'h0 : old_value;
      end
      4: begin
        address = lag_addr(s, PORT_STATE, k, 1);
        old_count = 16'h1000 + 16'(i * 16);
        old_sum = longint'($signed({16'(i * 97), port_fresh(i, 1)}));
        reg_wr(lag_addr(s, PORT_STATE, k, 0), 32'(old_sum));
        reg_wr(address, {16'(old_count), 16'(old_sum >>> 32)});
        old_req = acc_req_t;
        old_ack = acc_ack_t;
        port_stage[s] = port_fresh(i, 2);
        reg_wr(lag_addr(s, PORT_STATE, k, 0), port_stage[s]);
        data = {16'h6000 + 16'(i * 16), 16'(data)};
        expected = 32'h0;
      end
      5: begin
        address = spare_addr(s, b, 0);
        old_value = port_stage[s];
        expected = 32'h0;
      end
      default: begin
        address = spare_addr(s, b, 0);
        old_value = port_capture[s];
        expected = port_spare[s][b];
        high = port_spare_high[s][b];
      end
    endcase

    // the request that answers after the reset
    follow_address = (i % 2 == 0) ? coef_addr(1 - s, 8 + (i + 1) % 4, 6 + (i / 4 + 2) % 4) : threshold_addr((i + 3) % 8);
    follow_expected = (i % 2 == 0) ? coef[1 - s][(8 + (i + 1) % 4) * 16 + 6 + (i / 4 + 2) % 4] : port_control[(i + 3) % 8];
    if (follow_address == address) begin
      follow_address = INFO;
      follow_expected = 32'(LAGS);
    end

    // interrupted access, raised once the port is idle or, in every fourth trial, as soon as reg_ack is low
    port_wait_low();
    repeat ((i % 4 == 3) ? 1 : 4) @(posedge clk_reg);
    #(1.0);
    raise_edge = watch_edges;
    raise_t = cur_t();
    port_raise(write, address, data);
    #(delay * reg_period);
    fall_time = $realtime;
    watch_fall = watch_edges;
    watch_rise = -1;
    rst_reg_n = 1'b0;
    seen = watch_edges > raise_edge;
    if (mode != 1)
      reg_req = 1'b0;
    if (mode == 0) begin
      repeat (4) @(posedge clk_reg);
      #(1.0);
      port_raise(1'b0, follow_address, 32'h0);
    end
    #(fall_time + length * reg_period - $realtime);
    watch_rise = watch_edges;
    rst_reg_n = 1'b1;
    if (mode == 2) begin
      port_wait_low();
      port_raise(1'b0, follow_address, 32'h0);
    end

    // the request standing after the reset
    port_wait_ack(100, acked);
    follow_ack_t = acc_ack_t;
    follow_ack_time = acc_ack_time;
    if (!acked)
      fail($sformatf("%s: no acknowledge for the request after the reset", trial));
    else if (mode == 1 && reg_rdata !== expected)
      fail($sformatf("%s: the request held through the reset returned %h, expected %h", trial, reg_rdata, expected));
    else if (mode != 1 && reg_rdata !== follow_expected)
      fail($sformatf("%s: the read of %h after the reset returned %h, expected %h", trial, follow_address, reg_rdata, follow_expected));
    port_close();

    // outcome of the interrupted access
    performed = 1'b0;
    case (kind)
      1, 3: begin
        reg_rd(address, value);
        performed = value === data;
        if (value !== data && value !== old_value)
          fail($sformatf("%s: the written register reads %h, expected the old %h or the new %h", trial, value, old_value, data));
        if (performed) begin
          if (kind == 1)
            port_control[i % 8] = data;
          else
            coef[s][(8 + i % 4) * 16 + 6 + (i / 4) % 4] = data;
        end
      end
      4: begin
        sum_rd(s, k % 8, PORT_STATE * 4 + k / 8, count, sum);
        port_capture[s] = {16'(count), 16'(sum >>> 32)};
        performed = sum_follows(s, k, count, sum, int'(data[31:16]), longint'($signed({data[15:0], port_stage[s]})), raise_t,
                                follow_ack_t, acc_req_t, acc_ack_t);
        if (!performed && !sum_follows(s, k, count, sum, old_count, old_sum, old_req, old_ack, acc_req_t, acc_ack_t))
          fail($sformatf("%s: lag %0d of stream %0d reads count %0d sum %0d, which neither the old word (count %0d) nor the new one (count %0d) and the dumps since explain",
                         trial, k, s, count, sum, old_count, data[31:16]));
      end
      5: begin
        high = port_fresh(i, 3);
        reg_wr(spare_addr(s, (b + 1) % 8, 1), high);
        reg_rd(spare_addr(s, (b + 1) % 8, 0), value);
        port_capture[s] = high;
        port_spare[s][(b + 1) % 8] = value;
        port_spare_high[s][(b + 1) % 8] = high;
        performed = value === data;
        if (value !== data && value !== old_value)
          fail($sformatf("%s: the staging register holds %h, expected the old %h or the new %h", trial, value, old_value, data));
        port_stage[s] = value;
      end
      6: begin
        reg_rd(spare_addr(s, 0, 1), value);
        performed = value === high;
        if (value !== high && value !== old_value)
          fail($sformatf("%s: the capture register holds %h, expected the old %h or %h from the read", trial, value, old_value, high));
        port_capture[s] = value;
      end
      default: begin
      end
    endcase

    $display("%s: %0s, acknowledged %0.1f ns after the reset ended", trial,
             (kind == 0 || kind == 2) ? "read" : performed ? "performed" : "not performed", follow_ack_time - (fall_time + length * reg_period));

    // a request no clk_reg edge saw is not performed, and one held through the reset is taken again
    if (kind == 1 || kind == 3 || kind >= 4) begin
      if (mode == 1 && !performed)
        fail($sformatf("%s: the request held through the reset was not performed", trial));
      else if (mode != 1 && !seen && performed)
        fail($sformatf("%s: performed, though no clk_reg edge saw the request before rst_reg_n fell", trial));
      if (mode != 1) begin
        if (performed)
          port_performed++;
        else
          port_dropped++;
      end
    end
  endtask

  task automatic test_reg_reset();
    power_up(0);
    check_info();
    fork
      begin
        watch_on = 1'b1;
        port_watch();
      end
    join_none

    // known contents
    for (int s = 0; s < 2; s++) begin
      for (int st = 8; st < 12; st++)
        for (int w = 6; w < 10; w++)
          coef_wr(s, st, w, 32'hC000_0000 ^ 32'(s << 24) ^ 32'(st << 12) ^ 32'(w * 32'h0101));
      program_state(s, PORT_STATE, TAPS_IDENT, default_codes(s, PORT_STATE));
      for (int b = 0; b < 8; b++) begin
        reg_wr(spare_addr(s, b, 0), port_fresh(2000 + s * 8 + b, 5));
        reg_wr(spare_addr(s, b, 1), port_fresh(1000 + s * 8 + b, 4));
        port_spare[s][b] = port_fresh(2000 + s * 8 + b, 5);
        port_spare_high[s][b] = port_fresh(1000 + s * 8 + b, 4);
      end
    end

    // dumps run into the sums of the state in force
    stim_kind = STIM_MAIN;
    stim_t0 = 32;
    sums_zero = 1'b0;
    reset_and_enable(PORT_STATE, 32'h1);
    port_stage = '{32'h0, 32'h0};
    port_capture = '{32'h0, 32'h0};
    for (int i = 0; i < 8; i++) begin
      port_control[i] = 32'h0003_0000 + 32'(i * 32'h1111);
      reg_wr(threshold_addr(i), port_control[i]);
    end

    for (int i = 0; i < 42; i++)
      reg_reset_trial(i);
    $display("interrupted accesses: %0d performed, %0d not performed", port_performed, port_dropped);
    if (port_performed == 0 || port_dropped == 0)
      fail($sformatf("the interrupted writes gave %0d performed and %0d not performed, expected both outcomes", port_performed, port_dropped));

    // requests first raised while rst_reg_n is low
    for (int i = 0; i < 3; i++) begin
      bit acked;
      realtime fall_time;
      port_wait_low();
      @(posedge clk_reg);
      #(1.0);
      fall_time = $realtime;
      watch_fall = watch_edges;
      watch_rise = -1;
      rst_reg_n = 1'b0;
      repeat (1 + 3 * i) @(posedge clk_reg);
      #(1.0);
      port_raise(1'b0, threshold_addr(i + 4), 32'h0);
      #(fall_time + (7.5 + i) * reg_period - $realtime);
      watch_rise = watch_edges;
      rst_reg_n = 1'b1;
      port_wait_ack(100, acked);
      if (!acked)
        fail($sformatf("no acknowledge for the read raised %0d clk_reg edges after rst_reg_n fell", 1 + 3 * i));
      else if (reg_rdata !== port_control[i + 4])
        fail($sformatf("the read raised %0d clk_reg edges after rst_reg_n fell returned %h, expected %h", 1 + 3 * i, reg_rdata,
                       port_control[i + 4]));
      port_close();
    end

    reg_check(TRK_INTERVAL, 32'h0000_0808);
    repeat (4) @(posedge clk_reg);
    watch_on = 1'b0;
    $display("%0d acknowledges watched", watch_acks);
  endtask

  // sample reset against register traffic
  localparam int FS_SPARE = 13;

  logic [11:0] fs_control [0:13] = '{12'h000, 12'h004, 12'h008, 12'h009, 12'h00A, 12'h00C, 12'h00D, 12'h00E, 12'h010, 12'h011, 12'h012,
                                     12'h014, 12'h015, 12'h016};
  logic [31:0] fs_reset_value [0:13] = '{32'h0, 32'h0000_0808, 32'h0, 32'h000F_FC00, 32'h0000_03FF, 32'h0, 32'h000F_FC00, 32'h0000_03FF,
                                         32'h0, 32'h000F_FC00, 32'h0000_03FF, 32'h0, 32'h000F_FC00, 32'h0000_03FF};
  logic [31:0] fs_mask [0:13] = '{32'h0000_0007, 32'h0000_FFFF, 32'h0000_011F, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_011F, 32'h000F_FFFF,
                                  32'h000F_FFFF, 32'h0000_011F, 32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_011F, 32'h000F_FFFF, 32'h000F_FFFF};

  // slot 3 words of a state that is never loaded, so no dump changes them
  function automatic logic [11:0] fs_word(input int s, input int b, input int half);
    return bank_addr(s, b, FS_SPARE * 4 + 3, half);
  endfunction

  // every control register away from its reset value, retune left off
  task automatic fs_scatter(input int salt);
    logic [31:0] value;
    for (int i = 1; i < 14; i++) begin
      value = (32'h5A5A_5A5A ^ 32'(salt * 32'h0101_0101) ^ 32'(i << 4)) & fs_mask[i];
      if (value == fs_reset_value[i])
        value ^= 32'h1;
      reg_wr(fs_control[i], value);
    end
    reg_wr(CTRL, 32'h6);
  endtask

  task automatic fs_check_reset(input string where, input int skip = -1);
    logic [31:0] data;
    for (int i = 0; i < 14; i++)
      if (i != skip) begin
        reg_rd(fs_control[i], data);
        if (data !== fs_reset_value[i])
          fail($sformatf("%s: register %h reads %h, expected its reset value %h", where, fs_control[i], data, fs_reset_value[i]));
      end
    reg_rd(STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("%s: STATUS reads %h, expected 0", where, data));
  endtask

  // sample reset while a request is held, checked at each clk_reg edge
  task automatic fs_hold_through(input string what, input real offset, input logic [31:0] rdata);
    bit done;
    done = 1'b0;
    fork
      begin
        sample_reset(40, offset);
        wait_d4(24);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(posedge clk_reg);
          #(1.0);
          if (reg_ack !== 1'b1 || reg_rdata !== rdata) begin
            fail($sformatf("%s: reg_ack %b reg_rdata %h while the request is held through the sample reset, expected 1 and %h",
                           what, reg_ack, reg_rdata, rdata));
            break;
          end
        end
      end
    join
  endtask

  // request acknowledged before a sample reset and held through it
  task automatic fs_held_request(input string what, input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] rdata, input real offset);
    bit acked;
    @(posedge clk_reg);
    #(1.0);
    port_raise(write, address, data);
    port_wait_ack(100, acked);
    if (!acked || reg_rdata !== rdata)
      fail($sformatf("%s before the sample reset: reg_ack %b reg_rdata %h, expected 1 and %h", what, reg_ack, reg_rdata, rdata));
    fs_hold_through(what, offset, rdata);
    port_close();
  endtask

  // request raised while rst_fs_n is low, answered after R
  task automatic fs_raise_in_reset(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata,
                                   input real offset = 0.3);
    fork
      sample_reset(40, offset);
      begin
        wait_fs(16);
        reg_access(write, address, data, rdata, 1'b1);
      end
    join
    if (acc_ack_time < r_time)
      fail($sformatf("the %0s of %h raised while rst_fs_n was low was acknowledged %0.1f ns before R", write ? "write" : "read", address,
                     r_time - acc_ack_time));
  endtask

  task automatic test_fs_reset();
    logic [31:0] data;
    int early;
    int late;
    int repeated;
    int undone;
    int edge_hits;
    real offsets [0:5] = '{0.1, 0.3, 0.55, 0.8, 0.2, 0.65};
    power_up(0);
    check_info();
    fork
      begin
        watch_on = 1'b1;
        port_watch();
      end
    join_none
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 8; b++) begin
        reg_wr(fs_word(s, b, 0), 32'hA0A0_0000 ^ 32'(s << 12 | b << 8 | b));
        reg_wr(fs_word(s, b, 1), 32'h0B0B_0000 ^ 32'(s << 12 | b << 8 | b));
      end
    for (int w = 6; w < 10; w++)
      coef_wr(1, FS_SPARE, w, 32'h7E00_0000 | 32'(w * 32'h0003_0507));

    // write acknowledged, then held through the reset
    fs_scatter(1);
    fs_held_request("write of 011", 1'b1, 12'h011, 32'h0002_468A, 32'h0, offsets[0]);
    reg_check(12'h011, 32'h0002_468A);
    fs_check_reset("after a write held through the sample reset", 9);

    // read acknowledged, then held through the reset
    fs_scatter(2);
    reg_wr(TRK_INTERVAL, 32'h0000_1A2B);
    fs_held_request("read of TRK_INTERVAL", 1'b0, TRK_INTERVAL, 32'h0, 32'h0000_1A2B, offsets[1]);
    repeat (3) @(posedge clk_reg);
    #(1.0);
    if (reg_rdata !== 32'h0000_1A2B)
      fail($sformatf("reg_rdata is %h after the held read closed, expected 00001a2b until the next acknowledge", reg_rdata));
    fs_check_reset("after a read held through the sample reset");

    // sum high-half write held through the reset is repeated with the staging register at 0
    reg_wr(fs_word(0, 2, 0), 32'h1234_5678);
    fs_held_request("sum high-half write", 1'b1, fs_word(0, 2, 1), 32'h0042_0042, 32'h0, offsets[2]);
    reg_check(fs_word(0, 2, 0), 32'h0);
    reg_check(fs_word(0, 2, 1), 32'h0042_0042);

    // sum low-half read held through the reset is repeated and loads the capture register again
    fs_held_request("sum low-half read", 1'b0, fs_word(1, 3, 0), 32'h0, 32'hA0A0_0000 ^ 32'h1303, offsets[3]);
    reg_check(fs_word(1, 0, 1), 32'h0B0B_0000 ^ 32'h1303);

    // requests raised while rst_fs_n is low
    fs_scatter(3);
    reg_wr(TRK_INTERVAL, 32'h0000_2C2C);
    fs_raise_in_reset(1'b0, TRK_INTERVAL, 32'h0, data);
    if (data !== 32'h0000_0808)
      fail($sformatf("TRK_INTERVAL read raised during the sample reset returned %h, expected the reset value 00000808", data));
    fs_raise_in_reset(1'b1, 12'h012, 32'h0007_1357, data, 0.7);
    reg_check(12'h012, 32'h0007_1357);
    fs_check_reset("after a write raised during the sample reset", 10);
    fs_raise_in_reset(1'b1, fs_word(0, 6, 0), 32'hCAFE_0006, data, 0.15);
    reg_wr(fs_word(0, 7, 1), 32'h0077_0077);
    reg_check(fs_word(0, 7, 0), 32'hCAFE_0006);
    reg_wr(fs_word(1, 1, 0), 32'h8765_4321);
    fs_raise_in_reset(1'b1, fs_word(1, 4, 1), 32'h0044_0044, data, 0.45);
    reg_check(fs_word(1, 4, 0), 32'h0);
    reg_check(fs_word(1, 4, 1), 32'h0044_0044);
    fs_raise_in_reset(1'b0, fs_word(0, 1, 0), 32'h0, data, 0.75);
    if (data !== (32'hA0A0_0000 ^ 32'h0101))
      fail($sformatf("low-half read raised during the sample reset returned %h, expected %h", data, 32'hA0A0_0000 ^ 32'h0101));
    reg_check(fs_word(0, 5, 1), 32'h0B0B_0000 ^ 32'h0101);
    fs_raise_in_reset(1'b0, coef_addr(1, FS_SPARE, 8), 32'h0, data, 0.35);
    if (data !== coef[1][FS_SPARE * 16 + 8])
      fail($sformatf("coefficient read raised during the sample reset returned %h, expected %h", data, coef[1][FS_SPARE * 16 + 8]));
    fs_raise_in_reset(1'b0, STATUS, 32'h0, data, 0.6);
    if (data !== 32'h0)
      fail($sformatf("STATUS read raised during the sample reset returned %h, expected 0", data));

    // reads raised around the fall of rst_fs_n
    early = 0;
    late = 0;
    // One acknowledged before R returns the value from before the reset, and one answered after R is
    // performed from the start there and returns the reset value.
    for (int i = 0; i < 8; i++) begin
      int c;
      real lead;
      logic [31:0] value;
      realtime raise_time;
      realtime fall_time;
      bit before_r;
      c = 3 + i;
      lead = 4.5 * real'(i) - 4.0;
      value = (32'h0009_0000 + 32'(i * 32'h0000_1357)) & fs_mask[c];
      reg_wr(fs_control[c], value);
      fork
        begin
          @(posedge clk_reg);
          #(40.0 - lead);
          raise_time = $realtime;
          reg_access(1'b0, fs_control[c], 32'h0, data, 1'b1);
        end
        begin
          @(posedge clk_reg);
          #(40.0);
          fall_time = fs_edge_time + fs_period + offsets[i % 6];
          sample_reset(40, offsets[i % 6]);
        end
      join
      before_r = acc_ack_time < r_time;
      if (before_r && data !== value)
        fail($sformatf("read of %h raised %0.1f ns before rst_fs_n fell and acknowledged before R returned %h, expected %h", fs_control[c],
                       fall_time - raise_time, data, value));
      else if (!before_r && data !== fs_reset_value[c])
        fail($sformatf("read of %h raised %0.1f ns before rst_fs_n fell and acknowledged after R returned %h, expected the reset value %h",
                       fs_control[c], fall_time - raise_time, data, fs_reset_value[c]));
      if (before_r)
        early++;
      else
        late++;
      $display("read of %h raised %0.1f ns before rst_fs_n fell: acknowledged %0s R", fs_control[c], fall_time - raise_time,
               before_r ? "before" : "after");
    end
    if (early == 0 || late == 0)
      fail($sformatf("reads around the fall of rst_fs_n were acknowledged %0d times before R and %0d times after, expected both", early, late));

    // writes raised around the fall of rst_fs_n
    // The clk_d4 side sees the request through two flops, so a write whose reg_ack is still high at the
    // clk_d4 edge before R counts as held at R and is performed again after it. One whose handshake has
    // closed by then is undone by the reset, and one whose reg_ack falls on that edge may go either way.
    repeated = 0;
    undone = 0;
    edge_hits = 0;
    for (int i = 0; i < 12; i++) begin
      int c;
      real lead;
      logic [31:0] value;
      logic [31:0] written;
      realtime raise_time;
      realtime fall_time;
      realtime boundary;
      realtime ack_fall;
      bit held;
      bit on_edge;
      c = 3 + i % 11;
      lead = 3.0 * real'(i) - 4.0;
      value = (32'h0005_0000 + 32'(i * 32'h0000_2468)) & fs_mask[c];
      written = value ^ (32'h0000_0111 & fs_mask[c]);
      reg_wr(fs_control[c], value);
      fork
        begin
          @(posedge clk_reg);
          #(40.0 - lead);
          raise_time = $realtime;
          reg_access(1'b1, fs_control[c], written, data, 1'b1);
        end
        begin
          @(posedge clk_reg);
          #(40.0);
          fall_time = fs_edge_time + fs_period + offsets[i % 6];
          sample_reset(40, offsets[i % 6]);
        end
      join
      boundary = r_time - 4.0 * fs_period;
      ack_fall = ack_fall_time;
      held = ack_fall > boundary;
      on_edge = ack_fall > boundary - 0.05 && ack_fall < boundary + 0.05;
      reg_rd(fs_control[c], data);
      if (on_edge ? (data !== written && data !== fs_reset_value[c]) : (data !== (held ? written : fs_reset_value[c])))
        fail($sformatf("write of %h raised %0.1f ns before rst_fs_n fell, reg_ack fell %0.3f ns from the clk_d4 edge before R: reads %h, expected %h",
                       fs_control[c], fall_time - raise_time, ack_fall - boundary, data, held ? written : fs_reset_value[c]));
      if (on_edge)
        edge_hits++;
      else if (held)
        repeated++;
      else
        undone++;
      $display("write of %h raised %0.1f ns before rst_fs_n fell: reg_ack fell %0.3f ns from the clk_d4 edge before R, %0s", fs_control[c],
               fall_time - raise_time, ack_fall - boundary,
               on_edge ? "on the edge" : held ? "performed again after R" : "undone by the reset");
    end
    if (repeated == 0 || undone == 0)
      fail($sformatf("writes around the fall of rst_fs_n: %0d performed again after R and %0d undone by the reset, expected both",
                     repeated, undone));

    repeat (4) @(posedge clk_reg);
    watch_on = 1'b0;
  endtask

  // watchdog
  initial begin
    real limit;
    #(1.0);
    case (test_name)
      "workload": limit = 90000.0;
      "dsp": limit = 15000.0;
      "registers": limit = 300000.0;
      "retune": limit = 40000.0;
      "tracking": limit = 40000.0;
      "dump_phase": limit = 110000.0;
      "saturation": limit = 60000.0;
      "resets": limit = 40000.0;
      "limits": limit = 250000.0;
      "clocks": limit = 20000.0;
      "reg_reset": limit = 60000.0;
      "fs_reset": limit = 40000.0;
      default: limit = 1000.0;
    endcase
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 256; a++)
        coef[s][a] = 32'h0;
    for (int s = 0; s < 2; s++)
      for (int st = 0; st < 16; st++) begin
        state_taps[s][st] = TAPS_IDENT;
        enter_l[s][st] = 0;
        leave_l[s][st] = NEVER;
        leave_pin[s][st] = NEVER;
      end
    void'($value$plusargs("period_ns=%f", fs_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors();
    $display("test %s, clk_fs period %0.6f ns, clk_reg period %0.5f ns", test_name, fs_period, reg_period);
    case (test_name)
      "workload": test_workload();
      "dsp": test_dsp();
      "registers": test_registers();
      "retune": test_retune();
      "tracking": test_tracking();
      "dump_phase": test_dump_phase();
      "saturation": test_saturation();
      "resets": test_resets();
      "limits": test_limits();
      "clocks": test_clocks();
      "reg_reset": test_reg_reset();
      "fs_reset": test_fs_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_d4(8);
    finish_run();
  end

endmodule
