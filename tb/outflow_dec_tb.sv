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
      if (((epoch > 0 && fs_edge - fall_edge >= 12) || reset_ticks >= 24) && dfe_valid !== 1'b0)
        fail("dfe_valid high on a dfe_clk edge during the sample reset");
      if (dfe_valid === 1'b0 && (dfe_i !== 18'h0 || dfe_q !== 18'h0))
        fail("dfe data not 0 while dfe_valid is low");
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

    // totals inside the window
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 2; c++)
        trk_window(s, c, 0, 0);
    trk_expect(0, 0, 0, 0);
    trk_retune(3);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_d4(8);
    finish_run();
  end

endmodule
