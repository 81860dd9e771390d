module outflow_dec_regport_tb;

  localparam real REG_PERIOD = 8.13802;
  localparam int TRIALS = 264;
  localparam int NEVER = 1 << 30;

  localparam int KIND_COEF_READ = 0;
  localparam int KIND_BANK_READ = 1;
  localparam int KIND_CONTROL_READ = 2;
  localparam int KIND_COEF_WRITE = 3;
  localparam int KIND_CONTROL_WRITE = 4;

  localparam int BUS_IDLE = 0;
  localparam int BUS_WAIT = 1;
  localparam int BUS_CLOSE = 2;

  // ports
  logic clk_fs = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_fs_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0] tune_state = '0;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  real fs_period = 0.904225;
  real reg_shift = 0.0;
  int errors = 0;
  string first_error = "";
  string trial_name = "power-up";

  // words under test and their contents
  logic [11:0] coef_words [0:15];
  logic [11:0] bank_words [0:7];
  logic [11:0] control_words [0:7];
  logic [31:0] memory [int];
  int stamp = 0;

  // clk_reg edge bookkeeping
  int reg_edges = 0;
  int fall_edge = 0;
  int rise_edge = NEVER;
  logic sample_ack = 1'b0;
  logic [31:0] sample_rdata = '0;
  bit zero_hold = 1'b0;

  // request on the bus
  bit job_valid = 1'b0;
  bit job_write = 1'b0;
  logic [11:0] job_address = '0;
  logic [31:0] job_data = '0;
  bit job_either = 1'b0;
  logic [31:0] job_other = '0;
  int bus_state = BUS_IDLE;
  int bus_cycles = 0;
  logic [31:0] bus_rdata = '0;

  // request that an acknowledge answers
  bit current_open = 1'b0;
  bit current_withdrawn = 1'b0;
  bit current_write = 1'b0;
  logic [11:0] current_address = '0;
  logic [31:0] current_expect = '0;
  logic [31:0] current_other = '0;
  bit current_either = 1'b0;

  // outcome counts
  int acknowledges = 0;
  int withdrawn_reads = 0;
  int held_requests = 0;
  int writes_performed = 0;
  int writes_dropped = 0;
  int early_acknowledges = 0;

  task automatic fail(input string message);
    string line;
    line = $sformatf("at %0.3f ns, %s: %s", $realtime, trial_name, message);
    $display("ERROR %s", line);
    if (errors == 0)
      first_error = line;
    errors++;
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("regport: %0d trials, %0d acknowledges, %0d withdrawn reads, %0d requests held through the reset, %0d acknowledged before the reset was seen",
             TRIALS, acknowledges, withdrawn_reads, held_requests, early_acknowledges);
    $display("regport: interrupted writes %0d performed and %0d not performed", writes_performed, writes_dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, the first %s", errors, first_error);
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", fs_period));
    forever begin
      #(fs_period / 2.0);
      clk_fs = ~clk_fs;
    end
  end

  // a phase step only lengthens one low phase, so no clk_reg period is ever short
  initial begin
    #(2.93);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      if (reg_shift > 0.0) begin
        #(reg_shift);
        reg_shift = 0.0;
      end
    end
  end

  always @(negedge rst_reg_n) begin
    fall_edge = reg_edges;
    rise_edge = NEVER;
  end

  always @(posedge rst_reg_n)
    rise_edge = reg_edges;

  // output checks, 1 ns after each clk_reg edge
  always @(posedge clk_reg) begin
    reg_edges++;
    #(1.0);
    observe();
  end

  task automatic observe();
    int n;
    bit rose;
    n = reg_edges;
    if (n < 4) begin
      sample_ack = reg_ack;
      sample_rdata = reg_rdata;
      return;
    end
    if ($isunknown(reg_ack) || $isunknown(reg_rdata))
      fail($sformatf("reg_ack %b reg_rdata %h carry X or Z", reg_ack, reg_rdata));
    rose = (reg_ack === 1'b1 && sample_ack === 1'b0);

    if (n == fall_edge + 4) begin
      zero_hold = 1'b1;
      if (current_withdrawn)
        current_open = 1'b0;
    end

    if (rose && rst_reg_n !== 1'b1 && n >= fall_edge + 4)
      fail("reg_ack rose while rst_reg_n is low");
    if (rose && n > rise_edge && n < rise_edge + 8)
      fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_reg_n rose, before the 8th", n - rise_edge));

    if (zero_hold && !rose) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is high %0d clk_reg edges after rst_reg_n fell, with no acknowledge since", n - fall_edge));
      if (reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is %h %0d clk_reg edges after rst_reg_n fell, with no acknowledge since", reg_rdata, n - fall_edge));
        zero_hold = 1'b0;
      end
    end else if (!rose && reg_rdata !== sample_rdata) begin
      if (!(reg_rdata === 32'h0 && n > fall_edge && n < fall_edge + 4))
        fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", sample_rdata, reg_rdata));
    end

    if (rose) begin
      zero_hold = 1'b0;
      acknowledges++;
      if (n > fall_edge && n < fall_edge + 4 && rise_edge == NEVER)
        early_acknowledges++;
      if (!current_open)
        fail($sformatf("reg_ack rose with no request open, reg_rdata %h", reg_rdata));
      else if (current_write && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h at the acknowledge of the write of %h", reg_rdata, current_address));
      else if (!current_write && current_either && reg_rdata !== current_expect && reg_rdata !== current_other)
        fail($sformatf("the read of %h returned %h, expected %h or %h", current_address, reg_rdata, current_expect, current_other));
      else if (!current_write && !current_either && reg_rdata !== current_expect)
        fail($sformatf("the read of %h returned %h, expected %h", current_address, reg_rdata, current_expect));
      current_open = 1'b0;
    end

    sample_ack = reg_ack;
    sample_rdata = reg_rdata;
  endtask

  // requester, 2 ns after each clk_reg edge, so that an acknowledge sampled at 1 ns is judged
  // against the request that was open at the edge
  always @(posedge clk_reg) begin
    #(2.0);
    bus_step();
  end

  task automatic bus_step();
    case (bus_state)
      BUS_IDLE: begin
        if (job_valid && rst_reg_n === 1'b1 && sample_ack === 1'b0) begin
          reg_write = job_write;
          reg_addr = job_address;
          reg_wdata = job_write ? job_data : $urandom;
          reg_req = 1'b1;
          current_open = 1'b1;
          current_withdrawn = 1'b0;
          current_write = job_write;
          current_address = job_address;
          current_expect = memory[int'(job_address)];
          current_either = job_either;
          current_other = job_other;
          bus_cycles = 0;
          bus_state = BUS_WAIT;
        end
      end
      BUS_WAIT: begin
        bus_cycles++;
        if (sample_ack === 1'b1) begin
          bus_rdata = sample_rdata;
          if (job_write)
            memory[int'(job_address)] = job_data & mask_of(job_address);
          else if (job_either)
            memory[int'(job_address)] = sample_rdata;
          reg_req = 1'b0;
          reg_write = 1'($urandom);
          reg_addr = 12'($urandom);
          reg_wdata = $urandom;
          bus_cycles = 0;
          bus_state = BUS_CLOSE;
        end else if (bus_cycles > 400) begin
          fail($sformatf("no acknowledge for the %0s of %h", job_write ? "write" : "read", job_address));
          finish_run();
        end
      end
      BUS_CLOSE: begin
        bus_cycles++;
        if (sample_ack === 1'b0) begin
          job_valid = 1'b0;
          bus_state = BUS_IDLE;
        end else if (bus_cycles > 400) begin
          fail("reg_ack stays high after reg_req fell");
          finish_run();
        end
      end
    endcase
  endtask

  // the fields stay as they were, because the clk_d4 side may still load them
  task automatic withdraw();
    reg_req = 1'b0;
    current_withdrawn = 1'b1;
    job_valid = 1'b0;
    bus_state = BUS_IDLE;
  endtask

  function automatic logic [31:0] mask_of(input logic [11:0] address);
    return (address < 12'h100) ? 32'h000F_FFFF : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] fresh(input logic [11:0] address);
    stamp++;
    return {4'hA ^ 4'(stamp >> 16), address, 16'(stamp * 40503)} & mask_of(address);
  endfunction

  task automatic submit(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit either = 1'b0, input logic [31:0] other = '0);
    wait (!job_valid);
    job_write = write;
    job_address = address;
    job_data = data;
    job_either = either;
    job_other = other;
    job_valid = 1'b1;
  endtask

  task automatic settle();
    wait (!job_valid);
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    submit(1'b1, address, data);
    settle();
  endtask

  task automatic read_word(input logic [11:0] address);
    submit(1'b0, address, 32'h0);
    settle();
  endtask

  // a bank word is written through the staging register, low half first
  task automatic write_bank(input logic [11:0] address, input logic [31:0] data);
    write_word(address, data);
    write_word(address | 12'h001, 32'h0);
  endtask

  function automatic logic [11:0] pick(input int kind, input int index);
    case (kind)
      KIND_COEF_READ, KIND_COEF_WRITE: return coef_words[index % 16];
      KIND_BANK_READ: return bank_words[index % 8];
      default: return control_words[index % 8];
    endcase
  endfunction

  // unused coefficient words {s, 6} to {s, 15} of states 8 to 15, slot 3 of the sums,
  // and the tracking thresholds
  initial begin
    for (int k = 0; k < 16; k++)
      coef_words[k] = 12'h100 + 12'(256 * (k % 2)) + 12'(16 * (8 + k / 2)) + 12'(6 + (3 * k) % 10);
    for (int k = 0; k < 8; k++)
      bank_words[k] = 12'h800 + 12'(1024 * (k % 2)) + 12'(128 * k) + 12'(2 * (4 * ((5 * k + 1) % 16) + 3));
    control_words = '{12'h009, 12'h00A, 12'h00D, 12'h00E, 12'h011, 12'h012, 12'h015, 12'h016};
  end

  task automatic trial(input int i);
    real phases [0:6] = '{0.05, 0.31, 0.47, 0.58, 0.69, 0.83, 0.97};
    real lengths [0:7] = '{2.0, 2.0, 2.25, 2.6, 3.0, 3.5, 5.2, 8.7};
    int raise_delays [0:5] = '{0, 0, 0, 1, 3, 9};
    int kind;
    int next_kind;
    int delay;
    real phase;
    real offset;
    real length;
    bit hold;
    int raise_delay;
    logic [11:0] address;
    logic [11:0] next_address;
    logic [31:0] data;
    logic [31:0] old_data;
    bit write;
    bit withdrawn;
    string held;
    string next_access;

    kind = i % 5;
    delay = (i / 5) % 11;
    phase = phases[(3 * i + i / 11) % 7];
    length = lengths[(5 * i + i / 8) % 8];
    hold = (i % 4 == 3);
    raise_delay = raise_delays[(i + i / 6) % 6];
    next_kind = (i / 2 + 1) % 4;
    write = (kind == KIND_COEF_WRITE || kind == KIND_CONTROL_WRITE);
    address = pick(kind, i / 5);
    next_address = pick(next_kind, i / 5 + 3);
    if (next_address == address)
      next_address = pick(next_kind, i / 5 + 4);
    offset = (delay == 0) ? (phase + 0.3) * REG_PERIOD - 2.0 : (delay + phase) * REG_PERIOD - 2.0;
    held = hold ? ", request held" : "";
    next_access = (next_kind == KIND_COEF_WRITE) ? "write" : "read";
    trial_name = $sformatf("trial %0d (%0s of %h, rst_reg_n low %0.2f ns after the request for %0.2f clk_reg cycles%0s, then a %0s of %h %0d cycles after the rise)",
                           i, write ? "write" : "read", address, offset, length, held, next_access, next_address, raise_delay);

    // clk_reg is exactly 9 or 10 clk_fs periods, so its phase against clk_fs and clk_d4 moves only here
    reg_shift = 0.05 + 0.15 * ((7 * i) % 13);
    repeat (3) @(posedge clk_reg);

    // interrupted access
    old_data = memory[int'(address)];
    data = write ? fresh(address) : 32'h0;
    submit(write, address, data);
    wait (bus_state == BUS_WAIT);
    if (delay == 0)
      #(offset);
    else begin
      repeat (delay) @(posedge clk_reg);
      #(phase * REG_PERIOD);
    end
    rst_reg_n = 1'b0;
    withdrawn = 1'b0;
    if (hold && bus_state == BUS_WAIT)
      held_requests++;
    else if (bus_state == BUS_WAIT) begin
      withdraw();
      withdrawn = 1'b1;
      if (!write)
        withdrawn_reads++;
    end
    #(length * REG_PERIOD);
    rst_reg_n = 1'b1;

    // new request right after the rise, or a few cycles later
    repeat (raise_delay) @(posedge clk_reg);
    if (next_kind == KIND_COEF_WRITE)
      submit(1'b1, next_address, fresh(next_address));
    else
      submit(1'b0, next_address, 32'h0);
    settle();

    // an interrupted write is performed once or not at all
    if (write && withdrawn) begin
      submit(1'b0, address, 32'h0, 1'b1, data);
      settle();
      if (bus_rdata === data)
        writes_performed++;
      else
        writes_dropped++;
    end else if (write) begin
      read_word(address);
    end
    if (write && old_data === data)
      fail("a written value repeats the old one");
  endtask

  initial begin
    // both resets from power-up
    rst_fs_n = 1'b0;
    rst_reg_n = 1'b0;
    #(6.4 * REG_PERIOD);
    rst_reg_n = 1'b1;
    #(48.0 * fs_period + 0.3);
    rst_fs_n = 1'b1;
    #(120.0 * fs_period);

    // known contents
    trial_name = "setup";
    for (int k = 0; k < 16; k++)
      write_word(coef_words[k], fresh(coef_words[k]));
    for (int k = 0; k < 8; k++) begin
      write_bank(bank_words[k], fresh(bank_words[k]));
      write_word(control_words[k], fresh(control_words[k]));
    end
    for (int k = 0; k < 16; k++)
      read_word(coef_words[k]);
    for (int k = 0; k < 8; k++) begin
      read_word(bank_words[k]);
      read_word(control_words[k]);
    end

    for (int i = 0; i < TRIALS; i++)
      trial(i);

    trial_name = "end";
    repeat (4) @(posedge clk_reg);
    if (writes_performed == 0 || writes_dropped == 0)
      fail("the interrupted writes never showed both outcomes, so the trials miss the crossing");
    finish_run();
  end

  // watchdog
  initial begin
    #(400000.0);
    fail("watchdog");
    finish_run();
  end

endmodule
