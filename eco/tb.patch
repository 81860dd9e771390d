--- a/tb/outflow_dec_tb.sv
+++ b/tb/outflow_dec_tb.sv
@@ -169,6 +169,15 @@
   int trk_log_n [0:1][0:1] = '{'{0, 0}, '{0, 0}};
   longint trk_log_t [0:1][0:1][0:255];
   int trk_log_d [0:1][0:1][0:255];
+  int trk_pol [0:1][0:1] = '{'{0, 0}, '{0, 0}};
+  int trk_events [0:1] = '{0, 0};
+  longint trk_last_t [0:1] = '{0, 0};
+
+  // limit flags, bit 2s+c for code c of stream s
+  logic [3:0] limit_model = 4'h0;
+  int limit_cases [0:1][0:1] = '{'{0, 0}, '{0, 0}};
+  int limit_quiet = 0;
+  longint bus_idle_t = 0;
 
   // coefficient mirror and stays
   logic [31:0] coef [0:1][0:255];
@@ -653,6 +662,19 @@
         end
       end
     end
+
+    // a code left at its end beside a step was held back
+    for (int c = 0; c < 2; c++)
+      if (new_codes[8 * c +: 8] === old_codes[8 * c +: 8]
+          && ((trk_dir[s][c] == 1 && old_codes[8 * c +: 8] == 8'd255) || (trk_dir[s][c] == -1 && old_codes[8 * c +: 8] == 8'd0))) begin
+        limit_model[2 * s + c] = 1'b1;
+        limit_cases[s][c] |= 1 << (2 * int'(trk_dir[s][c] > 0) + trk_pol[s][c]);
+        if (!bus_go && cur_t() - bus_idle_t >= 64)
+          limit_quiet++;
+      end
+    trk_events[s]++;
+    trk_last_t[s] = cur_t();
+    coef[s][tune_now * 16] = new_codes[31:0];
   endtask
 
   // waits
@@ -766,6 +788,7 @@
           break;
         end
       end
+      bus_idle_t = cur_t();
       bus_go = 1'b0;
     end
   end
@@ -1749,12 +1772,16 @@
       if (loop_seen[s][15:0] !== ((s == 0) ? {8'd0, 8'd255} : {8'd255, 8'd0}))
         fail($sformatf("stream %0d codes %h, expected saturated ELD and resonator codes", s, loop_seen[s][15:0]));
 
+    // every code has since been held back at its end
+    reg_check(STATUS, 32'h00F0_0000, 32'h00F0_0000);
+
     // totals inside the window
     for (int s = 0; s < 2; s++)
       for (int c = 0; c < 2; c++)
         trk_window(s, c, 0, 0);
     trk_expect(0, 0, 0, 0);
     trk_retune(3);
+    reg_wr(STATUS, 32'h00F0_0000);
     wait_until_t(cur_t() + 32 * 30);
 
     // back to state 1: the stepped codes return
@@ -1829,6 +1856,7 @@
     wait_until_t(cur_t() + 32 * 10);
     trk_on[0] = 1'b0;
     trk_on[1] = 1'b0;
+    reg_check(STATUS, 32'h0, 32'h00F0_0000);
 
     // predicted steps on real totals
     begin
@@ -1906,6 +1934,7 @@
             $display("stream %0d %s: %0d steps over %0d settled dumps match the predicted totals", s, c ? "resonator" : "ELD", seen, count);
         end
       end
+      reg_check(STATUS, 32'h0, 32'h00F0_0000);
     end
   endtask
 
@@ -2142,6 +2171,638 @@
     end
   endtask
 
+  // tracking limits
+  localparam int LIMIT_INTERVAL = 8;
+  localparam int LIMIT_PERIOD = 32 * LIMIT_INTERVAL;
+  localparam int STATE_A = 5;
+  localparam int STATE_B = 9;
+
+  int limit_direction [0:1][0:1];
+  int limit_polarity [0:1][0:1];
+  int limit_code [0:1][0:1];
+  realtime reg_rise = 0;
+  realtime reg_step = 0;
+
+  always @(posedge clk_reg) begin
+    reg_step = $realtime - reg_rise;
+    reg_rise = $realtime;
+  end
+
+  function automatic logic [31:0] limit_status();
+    return status_of_load(tune_now, tune_now) | (32'(limit_model) << 20);
+  endfunction
+
+  function automatic int limit_other();
+    return (tune_now == STATE_A) ? STATE_B : STATE_A;
+  endfunction
+
+  task automatic limit_check(input string where);
+    logic [31:0] data;
+    int events [0:1];
+    events = trk_events;
+    reg_rd(STATUS, data);
+    if (trk_events[0] != events[0] || trk_events[1] != events[1])
+      fail($sformatf("%s: a tracking step came during the STATUS read", where));
+    else if (data !== limit_status())
+      fail($sformatf("%s: STATUS reads %h, expected %h", where, data, limit_status()));
+  endtask
+
+  task automatic limit_clear(input logic [3:0] bits);
+    reg_wr(STATUS, 32'(bits) << 20);
+    limit_model &= ~bits;
+  endtask
+
+  // windows around a zero total
+  task automatic limit_window(input int s, input int c);
+    int raw;
+    raw = limit_polarity[s][c] ? -limit_direction[s][c] : limit_direction[s][c];
+    trk_pol[s][c] = limit_polarity[s][c];
+    if (raw > 0)
+      trk_config(s, c, 0, limit_polarity[s][c], -2, -1);
+    else if (raw < 0)
+      trk_config(s, c, 0, limit_polarity[s][c], 1, 2);
+    else
+      trk_config(s, c, 0, limit_polarity[s][c], -1, 1);
+  endtask
+
+  // windows, then codes through a reload
+  task automatic limit_configure();
+    reg_wr(CTRL, 32'h1);
+    trk_on[0] = 1'b0;
+    trk_on[1] = 1'b0;
+    for (int s = 0; s < 2; s++)
+      for (int c = 0; c < 2; c++)
+        limit_window(s, c);
+    for (int s = 0; s < 2; s++) begin
+      coef_wr(s, tune_now, 0, {coef[s][tune_now * 16][31:16], 8'(limit_code[s][1]), 8'(limit_code[s][0])});
+      expect_loop(s, loop_of(s, tune_now), 80, 1'b0);
+    end
+    reg_wr(RELOAD, 32'h3);
+    settle_loops();
+    wait_d4(12);
+  endtask
+
+  task automatic limit_track(input logic [31:0] control = 32'h7);
+    trk_expect(limit_direction[0][0], limit_direction[0][1], limit_direction[1][0], limit_direction[1][1]);
+    trk_clear_counts();
+    trk_on[0] = control[1];
+    trk_on[1] = control[2];
+    reg_wr(CTRL, control);
+  endtask
+
+  task automatic limit_steps(input int n, input logic [1:0] streams = 2'b11);
+    int start [0:1];
+    longint t0;
+    start = trk_events;
+    t0 = cur_t();
+    while ((streams[0] && trk_events[0] < start[0] + n) || (streams[1] && trk_events[1] < start[1] + n)) begin
+      @(posedge clk_fs);
+      if (cur_t() > t0 + 32 * (LIMIT_INTERVAL + 6) * n) begin
+        fail($sformatf("%0d and %0d of %0d tracking steps seen in %0d dumps", trk_events[0] - start[0], trk_events[1] - start[1], n,
+                       (LIMIT_INTERVAL + 6) * n));
+        break;
+      end
+    end
+    #(fs_period * 0.5);
+  endtask
+
+  // held-back steps, both ends and polarities
+  task automatic limit_phases();
+    int start [0:3] = '{254, 1, 254, 1};
+    int direction [0:3] = '{1, -1, 1, -1};
+    int polarity [0:3] = '{0, 1, 1, 0};
+    for (int p = 0; p < 8; p++) begin
+      int held;
+      int k;
+      held = p / 4;
+      k = p % 4;
+      for (int s = 0; s < 2; s++) begin
+        limit_code[s][held] = (s == 0) ? start[k] : 255 - start[k];
+        limit_direction[s][held] = (s == 0) ? direction[k] : -direction[k];
+        limit_polarity[s][held] = (s == 0) ? polarity[k] : 1 - polarity[k];
+        limit_code[s][1 - held] = ((k + s) % 2 == 0) ? 0 : 255;
+        limit_direction[s][1 - held] = ((k + s) % 2 == 0) ? 1 : -1;
+        limit_polarity[s][1 - held] = (p + s) % 2;
+      end
+      limit_configure();
+      limit_clear(4'hF);
+      limit_check($sformatf("phase %0d with tracking off", p));
+      limit_track();
+
+      // step onto the end
+      limit_steps(1);
+      limit_check($sformatf("phase %0d after the step onto the end", p));
+
+      // held-back steps, port idle
+      limit_steps(2);
+      limit_check($sformatf("phase %0d after two held-back steps", p));
+
+      // codes at their ends, no step
+      reg_wr(CTRL, 32'h1);
+      trk_on[0] = 1'b0;
+      trk_on[1] = 1'b0;
+      for (int s = 0; s < 2; s++) begin
+        limit_direction[s][held] = 0;
+        limit_polarity[s][held] = k / 2;
+        limit_window(s, held);
+      end
+      limit_clear(4'hF);
+      limit_track();
+      limit_steps(2);
+      limit_check($sformatf("phase %0d with codes at their ends and no step", p));
+    end
+  endtask
+
+  task automatic limit_all_four();
+    int order [0:3] = '{0, 2, 1, 3};
+    limit_code = '{'{255, 100}, '{100, 0}};
+    limit_direction = '{'{1, 1}, '{-1, -1}};
+    limit_polarity = '{'{1, 0}, '{0, 1}};
+    limit_configure();
+    limit_clear(4'hF);
+    limit_track();
+    limit_steps(1);
+    limit_code = '{'{255, 0}, '{255, 0}};
+    limit_direction = '{'{-1, -1}, '{1, 1}};
+    limit_polarity = '{'{0, 1}, '{1, 0}};
+    limit_configure();
+    limit_check("flags through a reload");
+    limit_track();
+    limit_steps(1);
+    reg_wr(CTRL, 32'h1);
+    trk_on[0] = 1'b0;
+    trk_on[1] = 1'b0;
+    wait_d4(4);
+    limit_check("all four flags");
+    if (limit_model != 4'hF)
+      fail($sformatf("only flags %b were set", limit_model));
+
+    // write 1 to clear, one bit at a time
+    reg_wr(STATUS, 32'hFF0F_FFFF);
+    limit_check("STATUS write of ones beside the flags");
+    reg_wr(STATUS, 32'h0);
+    limit_check("STATUS write of 0");
+    foreach (order[i]) begin
+      limit_clear(4'(1 << order[i]));
+      limit_check($sformatf("flag %0d cleared alone", 20 + order[i]));
+    end
+  endtask
+
+  // stale codes
+  task automatic limit_stale();
+    for (int round = 0; round < 2; round++) begin
+      for (int s = 0; s < 2; s++) begin
+        limit_code[s][round] = (s == 0) ? 255 : 0;
+        limit_direction[s][round] = (s == 0) ? 1 : -1;
+        limit_polarity[s][round] = (round + s) % 2;
+        limit_code[s][1 - round] = 100;
+        limit_direction[s][1 - round] = (s == 0) ? -1 : 1;
+        limit_polarity[s][1 - round] = round;
+      end
+      limit_configure();
+      limit_clear(4'hF);
+      limit_track();
+      limit_steps(1);
+      coef_wr(0, tune_now, round, coef[0][tune_now * 16 + round]);
+      coef_wr(1, tune_now, 1 - round, coef[1][tune_now * 16 + 1 - round]);
+      trk_expect(0, 0, 0, 0);
+      limit_clear(4'hF);
+      wait_until_t(cur_t() + 3 * LIMIT_PERIOD);
+      limit_check($sformatf("stale round %0d", round));
+
+      // reload ends the stale state
+      reg_wr(RELOAD, 32'h3);
+      wait_d4(12);
+      trk_expect(limit_direction[0][0], limit_direction[0][1], limit_direction[1][0], limit_direction[1][1]);
+      limit_steps(1);
+      limit_check($sformatf("stale round %0d after the reload", round));
+    end
+  endtask
+
+  // word 0 of the other state, away from the pins
+  task automatic limit_prepare(input int held [0:1]);
+    int x;
+    int code;
+    logic [31:0] word;
+    x = limit_other();
+    for (int s = 0; s < 2; s++) begin
+      code = int'(loop_seen[s][8 * (1 - held[s]) +: 8]);
+      word = coef[s][x * 16];
+      word[8 * held[s] +: 8] = 8'(limit_code[s][held[s]]);
+      word[8 * (1 - held[s]) +: 8] = 8'((code < 128) ? code + 60 : code - 60);
+      coef_wr(s, x, 0, word);
+    end
+  endtask
+
+  // loads around a held-back step
+  task automatic limit_loads();
+    int offsets [0:5] = '{-6, -2, -1, 0, 1, 2};
+    int held [0:1];
+    for (int round = 0; round < 2; round++) begin
+      held[0] = round;
+      held[1] = 1 - round;
+      for (int s = 0; s < 2; s++) begin
+        limit_code[s][held[s]] = (s == 0) ? 255 : 0;
+        limit_direction[s][held[s]] = (s == 0) ? 1 : -1;
+        limit_polarity[s][held[s]] = 1 - round;
+        limit_code[s][1 - held[s]] = 100;
+        limit_direction[s][1 - held[s]] = (round == s) ? 1 : -1;
+        limit_polarity[s][1 - held[s]] = s;
+      end
+      limit_configure();
+      limit_prepare(held);
+      limit_clear(4'hF);
+      limit_track();
+      for (int i = 0; i < 6; i++) begin
+        longint step_t;
+        logic [47:0] old_pins [0:1];
+        logic [47:0] stepped;
+        bit applied;
+        int x;
+        x = limit_other();
+        limit_steps(1);
+        limit_clear(4'hF);
+        step_t = trk_last_t[0] + LIMIT_PERIOD;
+        if (trk_last_t[1] != trk_last_t[0])
+          fail($sformatf("the streams stepped at R+%0d and R+%0d after a common load", trk_last_t[0], trk_last_t[1]));
+        trk_on[0] = 1'b0;
+        trk_on[1] = 1'b0;
+        loop_locked[0] = 1'b0;
+        loop_locked[1] = 1'b0;
+
+        // the load starts at the second clk_d4 edge after the change
+        fork
+          begin
+            wait_until_t(step_t - 1);
+            old_pins = loop_seen;
+          end
+          set_tune_at(x, step_t + 4 * offsets[i] - 8);
+        join
+        wait_until_t(step_t + 1);
+        for (int s = 0; s < 2; s++) begin
+          int c;
+          c = 1 - held[s];
+          stepped = old_pins[s];
+          stepped[8 * c +: 8] = 8'(int'(old_pins[s][8 * c +: 8]) + limit_direction[s][c]);
+          applied = loop_seen[s] === stepped;
+          if (applied != (offsets[i] >= 1))
+            fail($sformatf("stream %0d step at R+%0d %0s with a load starting %0d clk_d4 edges after it", s, step_t,
+                           applied ? "applied" : "dropped", offsets[i]));
+          else if (!applied && loop_seen[s] !== old_pins[s] && loop_seen[s] !== loop_of(s, x))
+            fail($sformatf("stream %0d codes %h at R+%0d, neither %h nor the codes of state %0d", s, loop_seen[s], step_t, old_pins[s], x));
+          if (applied) begin
+            limit_model[2 * s + held[s]] = 1'b1;
+            coef[s][tune_now * 16] = stepped[31:0];
+          end
+          expect_loop(s, loop_of(s, x), 40, 1'b0);
+        end
+        settle_loops();
+        tune_now = x;
+        wait_d4(10);
+        limit_check($sformatf("load %0d clk_d4 edges after a step edge", offsets[i]));
+        limit_prepare(held);
+        trk_on[0] = 1'b1;
+        trk_on[1] = 1'b1;
+      end
+      reg_wr(CTRL, 32'h1);
+      trk_on[0] = 1'b0;
+      trk_on[1] = 1'b0;
+    end
+  endtask
+
+  // writes raised around a held-back step
+  task automatic limit_sweep(input bit coefficient);
+    int leads [0:5] = '{12, 16, 20, 24, 28, 32};
+    int applied = 0;
+    int dropped = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int s = 0; s < 2; s++) begin
+        limit_code[s][(round + s) % 2] = (s == 0) ? 255 : 0;
+        limit_direction[s][(round + s) % 2] = (s == 0) ? 1 : -1;
+        limit_polarity[s][(round + s) % 2] = round;
+        limit_code[s][(round + s + 1) % 2] = 100;
+        limit_direction[s][(round + s + 1) % 2] = (s == 0) ? -1 : 1;
+        limit_polarity[s][(round + s + 1) % 2] = s;
+      end
+      limit_configure();
+      for (int i = 0; i < 12; i++) begin
+        int s;
+        int word;
+        longint step_t;
+        s = i % 2;
+        word = (i / 2) % 2;
+        limit_track();
+        limit_steps(1);
+        limit_clear(4'hF);
+        step_t = trk_last_t[s] + LIMIT_PERIOD;
+        wait_until_t(step_t - leads[i / 2] - 4 * coefficient);
+        if (coefficient)
+          coef_wr(s, tune_now, word, coef[s][tune_now * 16 + word]);
+        else
+          reg_wr(CTRL, 32'h7 & ~(32'h2 << s));
+        wait_until_t(step_t + 1);
+        if (trk_last_t[1 - s] != step_t)
+          fail($sformatf("stream %0d did not step at R+%0d", 1 - s, step_t));
+        if (trk_last_t[s] == step_t)
+          applied++;
+        else
+          dropped++;
+        reg_wr(CTRL, 32'h1);
+        trk_on[0] = 1'b0;
+        trk_on[1] = 1'b0;
+        wait_d4(4);
+        limit_check($sformatf("%0s %0d clk_fs cycles before a step edge of stream %0d",
+                              coefficient ? $sformatf("write of word %0d", word) : "tracking disabled", leads[i / 2], s));
+        if (coefficient) begin
+          reg_check(coef_addr(s, tune_now, word), coef[s][tune_now * 16 + word]);
+          expect_loop(s, loop_of(s, tune_now), 60, 1'b0);
+          reg_wr(RELOAD, 32'(1 << s));
+          settle_loops();
+          wait_d4(12);
+        end
+      end
+    end
+    $display("%0s before a held-back step: %0d steps applied, %0d dropped", coefficient ? "code word writes" : "tracking disabled",
+             applied, dropped);
+    if (applied == 0 || dropped == 0)
+      fail("the sweep did not reach both sides of the step edge");
+  endtask
+
+  // flag edge against the load of Q
+  // Q's load starts on the edge that sets the flag, so every STATUS read must show both or neither.
+  // A clear raised one clk_d4 period before a read that saw both lands in the cycle of the set.
+  task automatic limit_probe();
+    int leads [0:3] = '{0, 2, 4, 6};
+    realtime fs_step;
+    realtime d4_step;
+    realtime exact_low;
+    realtime exact_high;
+    realtime read_delta [0:35];
+    int exact_n;
+    int before_n;
+    int keep_n;
+    int clear_n;
+    longint step_t;
+    exact_low = 1.0e9;
+    exact_high = -1.0e9;
+    exact_n = 0;
+    keep_n = 0;
+    clear_n = 0;
+
+    // stream I tracks alone
+    limit_code = '{'{255, 100}, '{int'(loop_seen[1][7:0]), int'(loop_seen[1][15:8])}};
+    limit_direction = '{'{1, 1}, '{0, 0}};
+    limit_polarity = '{'{0, 0}, '{0, 1}};
+    limit_configure();
+    coef_wr(0, limit_other(), 0, {coef[0][limit_other() * 16][31:16], 8'd100, 8'd255});
+    limit_clear(4'hF);
+    limit_track(32'h3);
+    limit_steps(1, 2'b01);
+    limit_clear(4'hF);
+    trk_on[0] = 1'b0;
+    @(posedge clk_fs);
+    fs_step = $realtime;
+    @(posedge clk_fs);
+    fs_step = $realtime - fs_step;
+    d4_step = 4.0 * fs_step;
+    step_t = trk_last_t[0] + LIMIT_PERIOD;
+
+    for (int j = 0; j < 63; j++) begin
+      int x;
+      int mode;
+      realtime t_step;
+      realtime raise;
+      logic [31:0] data;
+      logic [47:0] old_pins;
+      logic [47:0] new_pins;
+      x = limit_other();
+      loop_locked[0] = 1'b0;
+      loop_locked[1] = 1'b0;
+      t_step = fs_edge_time + real'(step_t - cur_t()) * fs_step;
+
+      // read and write times
+      mode = 0;
+      raise = 0;
+      if (j < 36) begin
+        mode = 1;
+        raise = t_step - leads[j % 4] * d4_step;
+      end else if (exact_n > 0 && (keep_n < 3 || clear_n < 3)) begin
+        for (int k = 1; k < 60 && mode == 0; k++) begin
+          realtime r;
+          r = reg_rise + k * reg_step + 1.0;
+          if (keep_n < 3 && r > t_step + exact_low - d4_step + 0.05 && r < t_step + exact_high - d4_step - 0.05)
+            mode = 2;
+          else if (clear_n < 3 && r > t_step + exact_low + 0.05 && r < t_step + exact_high - 0.05)
+            mode = 3;
+          if (mode > 1)
+            raise = r;
+        end
+      end
+
+      fork
+        set_tune_at(x, step_t - 4);
+        begin
+          if (raise > $realtime)
+            #(raise - $realtime);
+          if (mode == 1) begin
+            @(posedge clk_reg);
+            #(1.0);
+          end
+          raise = $realtime;
+          if (mode == 1)
+            reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
+          else if (mode > 1)
+            reg_access(1'b1, STATUS, 32'h0010_0000, data, 1'b1);
+        end
+        begin
+          wait_until_t(step_t - 1);
+          old_pins = loop_seen[0];
+          wait_until_t(step_t + 1);
+          new_pins = loop_seen[0];
+        end
+      join
+      if (new_pins !== {old_pins[47:16], old_pins[15:8] + 8'd1, old_pins[7:0]})
+        fail($sformatf("probe %0d: stream I codes %h after R+%0d, expected a resonator step from %h", j, new_pins, step_t, old_pins));
+      limit_model[0] = 1'b1;
+      coef[0][tune_now * 16] = new_pins[31:0];
+      expect_loop(0, loop_of(0, x), 40, 1'b0);
+      expect_loop(1, loop_of(1, x), 40, 1'b0);
+      settle_loops();
+      tune_now = x;
+      wait_d4(8);
+
+      if (mode == 1) begin
+        bit flag;
+        bit q_new;
+        bit i_new;
+        flag = data[20];
+        q_new = data[15:12] == 4'(x);
+        i_new = data[11:8] == 4'(x);
+        read_delta[j] = raise - t_step;
+        if (data[23:21] !== 3'b0 || data[1:0] !== 2'b0)
+          fail($sformatf("probe %0d: STATUS reads %h", j, data));
+        else if (flag !== q_new || (i_new && !q_new))
+          fail($sformatf("probe %0d: STATUS read raised %0.3f ns from step edge R+%0d reads %h, not the flag and Q's new state together",
+                         j, read_delta[j], step_t, data));
+        if (flag && !i_new) begin
+          exact_n++;
+          if (read_delta[j] < exact_low)
+            exact_low = read_delta[j];
+          if (read_delta[j] > exact_high)
+            exact_high = read_delta[j];
+        end
+      end else if (mode > 1) begin
+        limit_model[0] = (mode == 2);
+        limit_check($sformatf("clear raised %0.3f ns from step edge R+%0d, in the %0s cycle", raise - t_step, step_t,
+                              (mode == 2) ? "same" : "next"));
+        if (mode == 2)
+          keep_n++;
+        else
+          clear_n++;
+      end
+      limit_clear(4'h1);
+      step_t = step_t + 32 * (LIMIT_INTERVAL + 3);
+    end
+
+    before_n = 0;
+    for (int j = 0; j < 36; j++)
+      if (read_delta[j] > exact_low - d4_step && read_delta[j] < exact_high - d4_step)
+        before_n++;
+    $display("flag edge: %0d reads in the cycle after the set (raised %0.3f to %0.3f ns from the step edge), %0d in its cycle",
+             exact_n, exact_low, exact_high, before_n);
+    $display("flag edge: %0d clears in the cycle of the set, %0d in the cycle after it", keep_n, clear_n);
+    if (exact_n == 0 || before_n == 0 || keep_n == 0 || clear_n == 0)
+      fail("the probe did not reach the cycle of the set and the cycle after it");
+    reg_wr(CTRL, 32'h1);
+    wait_d4(4);
+  endtask
+
+  // register-port reset across a step
+  task automatic limit_register_reset();
+    logic [31:0] data;
+    longint step_t;
+    limit_code = '{'{255, 100}, '{100, 0}};
+    limit_direction = '{'{1, -1}, '{1, -1}};
+    limit_polarity = '{'{0, 1}, '{1, 0}};
+    limit_configure();
+    limit_clear(4'hF);
+    limit_track();
+    limit_steps(1);
+    limit_clear(4'h1);
+    step_t = trk_last_t[0] + LIMIT_PERIOD;
+    wait_until_t(step_t - 64);
+    @(posedge clk_reg);
+    #(1.0);
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = STATUS;
+    reg_wdata = 32'h0;
+    repeat (2) @(posedge clk_reg);
+    #(0.35 * reg_period);
+    rst_reg_n = 1'b0;
+    reg_req = 1'b0;
+    repeat (12) @(posedge clk_reg);
+    #(0.5);
+    rst_reg_n = 1'b1;
+    if (trk_last_t[0] != step_t)
+      fail($sformatf("no step at R+%0d during the register-port reset", step_t));
+    reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
+    if (data !== limit_status())
+      fail($sformatf("STATUS reads %h after rst_reg_n, expected %h", data, limit_status()));
+  endtask
+
+  // sample resets with flags set
+  task automatic limit_sample_reset();
+    logic [31:0] data;
+    for (int trial = 0; trial < 2; trial++) begin
+      if (trial == 1) begin
+        expect_loop(0, loop_of(0, tune_now), 120, 1'b0);
+        expect_loop(1, loop_of(1, tune_now), 120, 1'b0);
+        reg_wr(CTRL, 32'h1);
+        settle_loops();
+        limit_configure();
+        limit_clear(4'hF);
+        limit_track();
+        limit_steps(1);
+        limit_check("held-back steps after a sample reset");
+      end
+      if (limit_model == 4'h0)
+        fail("no flag set before the sample reset");
+      wait_until_t(trk_last_t[0] + 2);
+      trk_on[0] = 1'b0;
+      trk_on[1] = 1'b0;
+      fork
+        begin
+          @(posedge clk_fs);
+          #(0.3);
+          rst_fs_n = 1'b0;
+          expect_loop(0, LOOP_RESET, 40, 1'b0);
+          expect_loop(1, LOOP_RESET, 40, 1'b0);
+          wait_fs(40);
+          #(0.3);
+          rst_fs_n = 1'b1;
+          if (trial == 1)
+            reg_access(1'b0, STATUS, 32'h0, data, 1'b1);
+        end
+        begin
+          if (trial == 0) begin
+            wait_fs(2);
+            reg_rd(STATUS, data);
+          end
+        end
+      join
+      wait_release();
+      limit_model = 4'h0;
+      if (data !== 32'h0)
+        fail($sformatf("STATUS reads %h after the sample reset, expected 0", data));
+    end
+  endtask
+
+  task automatic test_limits();
+    stim_kind = STIM_NONE;
+    sums_zero = 1'b1;
+    power_up(STATE_A);
+    reg_check(STATUS, 32'h0);
+    for (int s = 0; s < 2; s++) begin
+      program_state(s, STATE_A, TAPS_IDENT, default_codes(s, STATE_A));
+      program_state(s, STATE_B, TAPS_IDENT, default_codes(s, STATE_B));
+    end
+
+    // clear the sums so that no dump sets sat_i or sat_q
+    all_lags();
+    for (int s = 0; s < 2; s++) begin
+      clear_lags(s, STATE_A);
+      clear_lags(s, STATE_B);
+    end
+    reg_wr(TRK_INTERVAL, 32'(LIMIT_INTERVAL * 257));
+    expect_loop(0, loop_of(0, STATE_A), 120, 1'b0);
+    expect_loop(1, loop_of(1, STATE_A), 120, 1'b0);
+    reg_wr(CTRL, 32'h1);
+    settle_loops();
+    enter_first(STATE_A);
+    wait_d4(10);
+    limit_check("after the first load");
+
+    limit_phases();
+    limit_all_four();
+    limit_stale();
+    limit_loads();
+    limit_sweep(1'b0);
+    limit_sweep(1'b1);
+    limit_probe();
+    limit_register_reset();
+    limit_sample_reset();
+
+    for (int s = 0; s < 2; s++)
+      for (int c = 0; c < 2; c++)
+        if (limit_cases[s][c] != 4'hF)
+          fail($sformatf("flag %0d saw held-back steps of kinds %b only (up with polarity 1 and 0, down with 1 and 0)", 20 + 2 * s + c,
+                         4'(limit_cases[s][c])));
+    $display("%0d held-back steps came while the register port was idle", limit_quiet);
+    if (limit_quiet == 0)
+      fail("no held-back step came while the register port was idle");
+  endtask
+
   // watchdog
   initial begin
     real limit;
@@ -2155,6 +2816,7 @@
       "dump_phase": limit = 110000.0;
       "saturation": limit = 60000.0;
       "resets": limit = 40000.0;
+      "limits": limit = 250000.0;
       default: limit = 1000.0;
     endcase
     #(limit);
@@ -2187,6 +2849,7 @@
       "dump_phase": test_dump_phase();
       "saturation": test_saturation();
       "resets": test_resets();
+      "limits": test_limits();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_d4(8);
