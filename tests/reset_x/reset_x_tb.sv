`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime FS_PERIOD = 0.904225;
  localparam realtime REG_PERIOD = 8.13802;
  localparam int FS_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 240;
  localparam int REPORTS = 10;

  // the sample ports are defined from the 12th clk_fs edge after rst_fs_n
  // falls, and the register port once rst_reg_n has passed its two
  // synchronizer flops and the port's own register
  localparam int FS_DEFINED_EDGES = 12;
  localparam int REG_DEFINED_EDGES = 3;

  logic        clk_fs = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_fs_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [15:0] mod_i_sample = '0;
  logic [15:0] mod_q_sample = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  tune_state = 4'd5;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [3:0]  mod_i_dither;
  wire  [3:0]  mod_q_dither;
  wire         mod_d4_phase;
  wire  [47:0] mod_i_loop;
  wire  [47:0] mod_q_loop;
  wire  [17:0] dfe_i;
  wire  [17:0] dfe_q;
  wire         dfe_valid;
  wire         dfe_clk;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  outflow_dec dut (
    .clk_fs       (clk_fs),
    .clk_reg      (clk_reg),
    .rst_fs_n     (rst_fs_n),
    .rst_reg_n    (rst_reg_n),
    .mod_i_sample (mod_i_sample),
    .mod_q_sample (mod_q_sample),
    .mod_i_dither (mod_i_dither),
    .mod_q_dither (mod_q_dither),
    .mod_d4_phase (mod_d4_phase),
    .mod_i_loop   (mod_i_loop),
    .mod_q_loop   (mod_q_loop),
    .dfe_i        (dfe_i),
    .dfe_q        (dfe_q),
    .dfe_valid    (dfe_valid),
    .dfe_clk      (dfe_clk),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tune_state   (tune_state),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(FS_PERIOD / 2) clk_fs = !clk_fs;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // known, changing samples
  logic [30:0] lfsr = 31'h2B1D_0F47;

  always @(negedge clk_fs) begin
    for (int step = 0; step < 32; step++) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
    mod_i_sample = lfsr[15:0];
    mod_q_sample = lfsr[30:15];
  end

  // every output port, on every falling clk_fs edge once it is defined
  logic fs_checking = 1'b0;
  logic reg_checking = 1'b0;
  int   checked_cycles = 0;
  int   errors = 0;
  int   valid_cycles = 0;

  task automatic check_port(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= REPORTS) begin
        $display("%s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk_fs) begin
    if (fs_checking) begin
      checked_cycles++;
      valid_cycles += dfe_valid === 1'b1;
      check_port("mod_i_dither", $isunknown(mod_i_dither));
      check_port("mod_q_dither", $isunknown(mod_q_dither));
      check_port("mod_d4_phase", $isunknown(mod_d4_phase));
      check_port("mod_i_loop", $isunknown(mod_i_loop));
      check_port("mod_q_loop", $isunknown(mod_q_loop));
      check_port("dfe_valid", $isunknown(dfe_valid));
      check_port("dfe_clk", $isunknown(dfe_clk));
      check_port("dfe_i", $isunknown(dfe_i));
      check_port("dfe_q", $isunknown(dfe_q));
      check_port("scan_out", $isunknown(scan_out));
    end
    if (reg_checking) begin
      check_port("reg_ack", $isunknown(reg_ack));
      check_port("reg_rdata", $isunknown(reg_rdata));
    end
  end

  initial begin
    repeat (FS_DEFINED_EDGES) @(posedge clk_fs);
    fs_checking = 1'b1;
  end

  initial begin
    repeat (REG_DEFINED_EDGES) @(posedge clk_reg);
    reg_checking = 1'b1;
  end

  task automatic read_register(input logic [11:0] address);
    int wait_cycles;

    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 64) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("no acknowledge for a read of 0x%03h", address);
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 64) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
  endtask

  task automatic fs_cycles(input int count);
    repeat (count) @(posedge clk_fs);
  endtask

  // resets from power-up, then again each alone in mid-traffic
  initial begin
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg) rst_reg_n = 1'b1;
      end
      begin
        fs_cycles(FS_RESET_CYCLES);
        @(negedge clk_fs) rst_fs_n = 1'b1;
      end
    join

    read_register(12'h002);
    fs_cycles(RUN_CYCLES / 2);

    @(negedge clk_fs) rst_fs_n = 1'b0;
    fs_cycles(FS_RESET_CYCLES);
    @(negedge clk_fs) rst_fs_n = 1'b1;
    fs_cycles(RUN_CYCLES / 4);
    @(negedge clk_reg) rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg) rst_reg_n = 1'b1;
    read_register(12'h002);
    valid_cycles = 0;
    fs_cycles(RUN_CYCLES / 2);

    if (valid_cycles == 0) begin
      errors++;
      $display("dfe_valid never rose after the second sample reset");
    end
    if (errors == 0) begin
      $display("reset_x PASS: no output unknown over %0d clk_fs cycles from the %0dth edge of the power-up reset, through one more reset of each kind",
        checked_cycles, FS_DEFINED_EDGES);
    end else begin
      $display("reset_x FAIL: %0d unknown port values or missed accesses", errors);
    end
    $finish;
  end

endmodule
