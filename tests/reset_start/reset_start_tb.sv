`timescale 1ns/1ps

// The reset sequencer from every power-up state: each trial writes a state, a count, a divider count
// and both synchronizer stages into clock_reset, holds rst_fs_n low from power-up for a number of clk_fs
// edges (40, 44 or 57), and then judges edge R as the specification's Resets section and the interface's reset table
// give it: the first clk_d4 rising edge from the 4th clk_fs edge after the rise on, no earlier than
// the 40th edge after the fall (power-up counts as the fall), with rst_fs, rst_d2 and rst_d4 falling
// at R and every clk_d4 register seeing 8 or more edges in reset. The other registers of clock_reset
// start from a random draw of a fixed seed.
module reset_start_tb;

  localparam realtime PERIOD = 1.0;
  localparam int HOLD_COUNT = 3;
  localparam int LATE_LIMIT = 100;
  localparam int REPORTS = 10;

  logic clk_fs = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_fs_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  wire  clk_d2;
  wire  clk_d4;
  wire  clk_reg_int;
  wire  dfe_clk;
  wire  rst_fs;
  wire  rst_d2;
  wire  rst_d4;
  wire  [1:0] div_count;
  wire  [4:0] fs_phase;
  wire  [2:0] d4_phase;
  wire  mod_d4_phase;

  clock_reset dut (
    .clk_fs       (clk_fs),
    .clk_reg      (clk_reg),
    .rst_fs_n     (rst_fs_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .clk_d2       (clk_d2),
    .clk_d4       (clk_d4),
    .clk_reg_int  (clk_reg_int),
    .dfe_clk      (dfe_clk),
    .rst_fs       (rst_fs),
    .rst_d2       (rst_d2),
    .rst_d4       (rst_d4),
    .div_count    (div_count),
    .fs_phase     (fs_phase),
    .d4_phase     (d4_phase),
    .mod_d4_phase (mod_d4_phase)
  );

  int seed = 20261223;
  int trials = 0;
  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= REPORTS)
      $display("%s", text);
  endtask

  // one rising and one falling edge of clk_fs; the levels that the rising edge gave hold to its end
  task automatic edge_fs();
    #(PERIOD / 2.0);
    clk_fs = 1'b1;
    #(PERIOD / 4.0);
    #(PERIOD / 4.0);
    clk_fs = 1'b0;
  endtask

  task automatic trial(int state, int count, int div, int sync, int hold);
    int edge_number;
    int release_edge;
    int d4_reset_edges;
    bit d4_before;
    bit rst_d4_before;
    bit rst_fs_before;
    bit rst_d2_before;
    string start;
    int s;

    // power-up state, written while clk_fs is low
    dut.sequence_state = dut.sequence_state.first();
    for (s = 0; s < state; s++)
      dut.sequence_state = dut.sequence_state.next();
    dut.sequence_count = 5'(count);
    dut.div_count = 2'(div);
    dut.u_sync_fs_reset.stage1_q = sync[1];
    dut.u_sync_fs_reset.stage2_q = sync[0];
    dut.d2_q = 1'($random(seed));
    dut.d4_q = 1'($random(seed));
    dut.domain_reset_request = 1'($random(seed));
    dut.rst_fs = 1'($random(seed));
    dut.rst_d2 = 1'($random(seed));
    dut.rst_d4 = 1'($random(seed));
    dut.mod_d4_phase = 1'($random(seed));
    rst_fs_n = 1'b0;
    start = $sformatf("start state %0d count %0d div %0d sync %0d%0d, rst_fs_n low for %0d edges",
                      state, count, div, sync[1], sync[0], hold);
    trials++;

    release_edge = -1;
    d4_reset_edges = 0;
    edge_number = 0;
    while (release_edge < 0 && edge_number < hold + LATE_LIMIT) begin
      d4_before = clk_d4;
      rst_d4_before = rst_d4;
      rst_fs_before = rst_fs;
      rst_d2_before = rst_d2;
      edge_fs();
      edge_number++;
      if (!d4_before && clk_d4 && rst_d4_before)
        d4_reset_edges++;
      if (edge_number > hold && rst_fs_before && !rst_fs) begin
        release_edge = edge_number;
        if (!(!d4_before && clk_d4))
          fail($sformatf("%s: edge R %0d is not a clk_d4 rising edge", start, release_edge));
        if (!(rst_d4_before && !rst_d4))
          fail($sformatf("%s: rst_d4 did not fall at edge R %0d", start, release_edge));
        if (!(rst_d2_before && !rst_d2))
          fail($sformatf("%s: rst_d2 did not fall at edge R %0d", start, release_edge));
      end
      if (edge_number == hold)
        rst_fs_n = 1'b1;
    end

    if (release_edge < 0) begin
      fail($sformatf("%s: no release within %0d edges of the rise", start, LATE_LIMIT));
    end else begin
      if (release_edge < hold + 4 || release_edge < 40 || (release_edge >= hold + 8 && release_edge >= 44))
        fail($sformatf("%s: release edge R is %0d edges after the rise of rst_fs_n and %0d after power-up", start,
                       release_edge - hold, release_edge));
      if (d4_reset_edges < 8)
        fail($sformatf("%s: clk_d4 registers saw %0d edges in reset", start, d4_reset_edges));
    end

    // run on past R, so that the next trial's start is written while clk_fs is low
    repeat (4) edge_fs();
  endtask

  initial begin
    int state;
    int count;
    int div;
    int sync;
    int h;
    int holds [HOLD_COUNT];
    rst_reg_n = 1'b0;
    holds[0] = 40;
    holds[1] = 44;
    holds[2] = 57;
    for (h = 0; h < HOLD_COUNT; h++)
      for (state = 0; state < 4; state++)
        for (count = 0; count < 32; count++)
          for (div = 0; div < 4; div++)
            for (sync = 0; sync < 4; sync++)
              trial(state, count, div, sync, holds[h]);
    $display("reset_start: %0d power-up starts, %0d misses", trials, failures);
    if (failures == 0 && trials == HOLD_COUNT * 4 * 32 * 4 * 4)
      $display("reset_start PASS");
    else
      $display("reset_start FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("reset_start FAIL: watchdog");
    $finish;
  end

endmodule
