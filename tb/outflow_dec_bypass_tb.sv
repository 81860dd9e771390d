module outflow_dec_bypass_tb;

  // test mode: every register runs from clk_fs; clk_reg is held high, so a mux that
  // let it through would stop the register port
  logic clk_fs = 1'b0;
  logic clk_reg = 1'b1;
  logic rst_fs_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0] tune_state = '0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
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

  real period = 0.904225;
  int failures = 0;
  int fs_edges = 0;
  int dfe_edges = 0;

  outflow_dec dut (
    .clk_fs(clk_fs),
    .clk_reg(clk_reg),
    .rst_fs_n(rst_fs_n),
    .rst_reg_n(rst_reg_n),
    .mod_i_sample(16'h0),
    .mod_q_sample(16'h0),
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
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk_fs = ~clk_fs;
    end
  end

  always @(posedge clk_fs) fs_edges++;
  always @(posedge dfe_clk) dfe_edges++;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("ERROR: %s", message);
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    @(negedge clk_fs);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_fs);
      cycles++;
    end
    check(reg_ack === 1'b1, $sformatf("no acknowledge for address %h with clk_reg held", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_fs);
      cycles++;
    end
    repeat (8) @(negedge clk_fs);
  endtask

  initial begin
    logic [31:0] data;
    int start;

    // resets, released on clk_fs alone
    repeat (20) @(negedge clk_fs);
    rst_fs_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (80) @(negedge clk_fs);

    // the divided clocks and dfe_clk follow clk_fs
    start = fs_edges - dfe_edges;
    repeat (16) @(negedge clk_fs);
    check(fs_edges - dfe_edges == start, $sformatf("dfe_clk gave %0d edges in %0d clk_fs edges", dfe_edges, fs_edges));

    // the register port runs from clk_fs
    access(1'b1, 12'h004, 32'h0000_2A15, data);
    access(1'b0, 12'h004, 32'h0, data);
    check(data == 32'h0000_2A15, $sformatf("TRK_INTERVAL reads %h", data));
    access(1'b0, 12'h003, 32'h0, data);
    check(data == 32'd24, $sformatf("INFO reads %h", data));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(3000.0);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
