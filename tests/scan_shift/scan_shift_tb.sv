`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORTS = 3;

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
  logic [3:0]  tune_state = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // QN of every scan flop, in the order of the scan order file
  `include "stages.svh"

  int                chain_length [CHAINS];
  logic              chain_inverts [CHAINS];
  int                stage_chain [STAGES];
  int                stage_position [STAGES];
  string             stage_name [STAGES];
  logic              stage_polarity [STAGES];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [30:0]       pattern [CHAINS];
  int                port_errors [CHAINS];
  int                stage_errors [CHAINS];
  int                reports [CHAINS];
  int                errors = 0;

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    index;
    string clock;
    int    length;
    string parity;

    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift FAIL: cannot read %s", path);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %s %d %s", index, clock, length, parity) == 4 && index >= 0 && index < CHAINS) begin
        chain_length[index] = length;
        chain_inverts[index] = parity == "odd";
      end
    end
    $fclose(file);
  endtask

  task automatic read_order(input string path);
    int    file;
    int    chain;
    string name;
    int    count = 0;
    int    filled [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      filled[c] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift FAIL: cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s", chain, name) == 2) begin
      if (count < STAGES && chain >= 0 && chain < CHAINS) begin
        stage_chain[count] = chain;
        stage_position[count] = filled[chain];
        stage_name[count] = name;
        filled[chain]++;
      end
      count++;
    end
    $fclose(file);
    if (count != STAGES) begin
      $display("scan_shift FAIL: %0d flops in %s, %0d in the netlist references", count, path, STAGES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (filled[c] != chain_length[c] || filled[c] == 0) begin
        $display("scan_shift FAIL: chain %0d has %0d flops in the order and %0d in the chain table", c, filled[c], chain_length[c]);
        $finish;
      end
    end
  endtask

  function automatic logic next_bit(int chain);
    pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
    return pattern[chain][0];
  endfunction

  task automatic report(input int chain, input string message);
    errors++;
    if (reports[chain] < REPORTS) begin
      $display("chain %0d: %s", chain, message);
    end
    reports[chain]++;
  endtask

  initial begin
    string chains_path;
    string order_path;
    int    longest;
    int    cycles;
    int    position;
    logic  relation;

    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("order=%s", order_path)) begin
      $display("scan_shift FAIL: +chains= and +order= are required");
      $finish;
    end
    read_chains(chains_path);
    read_order(order_path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = chain_length[c] > longest ? chain_length[c] : longest;
      pattern[c] = 31'h1234567 * (c + 1) + 31'd1;
      port_errors[c] = 0;
      stage_errors[c] = 0;
      reports[c] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // shift: the bit sent before edge n is captured by stage k at edge n + k
    #10;
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[n][c] = next_bit(c);
      end
      scan_in = sent[n];
      #5 clk_fs = 1'b1;
      #2;

      for (int c = 0; c < CHAINS; c++) begin
        if (n >= chain_length[c] - 1 && scan_out[c] !== (sent[n - chain_length[c] + 1][c] ^ chain_inverts[c])) begin
          port_errors[c]++;
          report(c, $sformatf("scan_out is %b after edge %0d, expected the bit sent before edge %0d%s",
            scan_out[c], n, n - chain_length[c] + 1, chain_inverts[c] ? " inverted" : ""));
        end
      end

      // a stage in the wrong place or cut off loses its fixed relation to the pattern
      for (int i = 0; i < STAGES; i++) begin
        position = stage_position[i];
        if (n >= position) begin
          relation = stage_qn[i] ^ sent[n - position][stage_chain[i]];
          if (n == position && !$isunknown(relation)) begin
            stage_polarity[i] = relation;
          end else if ($isunknown(relation) || relation !== stage_polarity[i]) begin
            stage_errors[stage_chain[i]]++;
            report(stage_chain[i], $sformatf("stage %0d (%s) does not hold the bit sent before edge %0d",
              position, stage_name[i], n - position));
          end
        end
      end
      #3 clk_fs = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (port_errors[c] != 0 || stage_errors[c] != 0) begin
        $display("chain %0d: %0d flops, %0d scan_out mismatches, %0d flop mismatches",
          c, chain_length[c], port_errors[c], stage_errors[c]);
      end
    end
    if (errors == 0) begin
      $display("scan_shift PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, STAGES, cycles);
    end else begin
      $display("scan_shift FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
