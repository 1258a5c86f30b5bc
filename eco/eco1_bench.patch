diff -ruN a/model/txeq_model.sv b/model/txeq_model.sv
--- a/model/txeq_model.sv	2026-12-23 19:07:17.912974662 +0000
+++ b/model/txeq_model.sv	2026-12-23 19:07:17.915775936 +0000
@@ -155,7 +155,8 @@
 
     // formatter
 
-    static function logic [47:0] format_path(logic [119:0] acc, logic [1:0] mode, logic [11:0] dc);
+    static function logic [47:0] format_path(logic [119:0] acc, logic [1:0] mode, logic [11:0] dc,
+                                             logic code);
       logic [47:0] data;
       longint value;
       for (int l = 0; l < 4; l++) begin
@@ -164,17 +165,23 @@
         value = saturate(value, 12);
         if (mode == 2'd3 || (mode == 2'd2 && l % 2 == 1))
           value = saturate(-value, 12);
-        data[12 * l +: 12] = 12'(value);
+        data[12 * l +: 12] = 12'(value) ^ {code, 11'd0};
       end
       return data;
     endfunction
 
+    // mid-scale of a path at rest
+
+    static function logic [47:0] mid_scale(logic code);
+      return {4{code, 11'd0}};
+    endfunction
+
     // one DAC word of a path from the words around it
 
     static function logic [47:0] dac_word(logic [127:0] older, logic [127:0] previous,
                                           logic [127:0] word, logic [127:0] next, int path,
                                           logic [59:0] codes, int taps, logic [1:0] mode,
-                                          logic [11:0] dc);
+                                          logic [11:0] dc, logic code);
       logic [63:0] samples_previous;
       logic [63:0] samples;
       if (path == 0) begin
@@ -184,7 +191,7 @@
         samples_previous = prefilter_b(older, previous, word);
         samples = prefilter_b(previous, word, next);
       end
-      return format_path(equalize(samples_previous, samples, codes, taps), mode, dc);
+      return format_path(equalize(samples_previous, samples, codes, taps), mode, dc, code);
     endfunction
 
     // pair mapping: feedback sample k meets path A or B at lag L
diff -ruN a/tb/txeq_tb.sv b/tb/txeq_tb.sv
--- a/tb/txeq_tb.sv	2026-12-23 19:07:17.913299841 +0000
+++ b/tb/txeq_tb.sv	2026-12-23 19:07:17.916051472 +0000
@@ -294,14 +294,15 @@
   int         latency;
   int         profile_latency;
 
-  // formatter configuration versions, in DAC-edge order
-  logic [27:0] config_value [$];
+  // formatter configuration versions, in DAC-edge order, each as CTRL[5:0], dc_a and dc_b
+  logic [29:0] config_value [$];
   int          config_from [$];
   int          config_deadline [$];
   bit          config_valid [$];
   bit          config_used [$];
+  bit          config_by_h [$];
   int          config_current;
-  logic [27:0] h_config;
+  logic [29:0] h_config;
   int          config_resets;
   int          tx_reset_h_edge;
   int          tx_reset_version;
@@ -332,7 +333,7 @@
   int          transfer_response [16];
   int          transfer_waits [16];
   int          transfer_version [16];
-  logic [27:0] transfer_previous [16];
+  logic [29:0] transfer_previous [16];
   bit          ahb_start_now;
 
   // capture bookkeeping
@@ -374,7 +375,7 @@
   int           scan_step;
   bit           scan_feedback_on;
   logic [95:0]  scan_raw;
-  logic [27:0]  scan_settings;
+  logic [29:0]  scan_settings;
   int           window_marker [$];
   int           window_fb_edges [$];
   string        window_name [$];
@@ -622,12 +623,13 @@
       tap_events.insert(position, item);
     endfunction
 
-    static function void push_config(logic [27:0] value, int from_edge, int deadline_edge);
+    static function void push_config(logic [29:0] value, int from_edge, int deadline_edge, bit by_h = 1'b0);
       config_value.push_back(value);
       config_from.push_back(from_edge);
       config_deadline.push_back(deadline_edge);
       config_valid.push_back(1'b1);
       config_used.push_back(1'b0);
+      config_by_h.push_back(by_h);
     endfunction
 
     // a CTRL or DC_OFFSET write may reach tx from its data phase on, unless it ends in ERROR
@@ -637,9 +639,9 @@
         return;
       transfer_previous[slot] = h_config;
       if (transfer_address[slot] == REG_CTRL)
-        h_config[3:0] = transfer_data[slot][3:0];
+        h_config[5:0] = transfer_data[slot][5:0];
       else
-        h_config[27:4] = {transfer_data[slot][27:16], transfer_data[slot][11:0]};
+        h_config[29:6] = {transfer_data[slot][27:16], transfer_data[slot][11:0]};
 
       // a write while tx is in reset reaches it only through the reload, and one soon after the
       // release is sent after the reload, so it gets its margin from there
@@ -667,20 +669,34 @@
       h_config = transfer_previous[slot];
     endfunction
 
-    static function logic [1:0] config_mode(logic [27:0] value, int path);
+    static function logic [1:0] config_mode(logic [29:0] value, int path);
       return value[2 * path +: 2];
     endfunction
 
-    static function logic [11:0] config_dc(logic [27:0] value, int path);
-      return value[4 + 12 * path +: 12];
+    static function logic config_code(logic [29:0] value, int path);
+      return value[4 + path];
+    endfunction
+
+    static function logic [11:0] config_dc(logic [29:0] value, int path);
+      return value[6 + 12 * path +: 12];
+    endfunction
+
+    static function logic [29:0] settings(logic [1:0] mode_a, logic [1:0] mode_b, logic [11:0] dc_a,
+                                          logic [11:0] dc_b, logic code_a, logic code_b);
+      return {dc_b, dc_a, code_b, code_a, mode_b, mode_a};
+    endfunction
+
+    // mode 0 and each path's mid-scale
+    static function logic [99:0] rest_pins(logic [29:0] value);
+      return {4'd0, reference::mid_scale(config_code(value, 1)), reference::mid_scale(config_code(value, 0))};
     endfunction
 
     static function logic [47:0] expected_path(int word, int path, logic [95:0] raw,
-                                                  logic [27:0] settings);
+                                                  logic [29:0] settings);
       return reference::dac_word(word_log[(word - 2) & MASK], word_log[(word - 1) & MASK],
                       word_log[word & MASK], word_log[(word + 1) & MASK], path,
                       reference::recode_path(raw[48 * path +: 48]), taps, config_mode(settings, path),
-                      config_dc(settings, path));
+                      config_dc(settings, path), config_code(settings, path));
     endfunction
 
     static function string lanes(logic [47:0] data);
@@ -774,7 +790,7 @@
       bit is_alt [3];
       int count;
       logic [99:0] seen;
-      logic [47:0] expected;
+      logic [99:0] expected;
       int last;
       bit all_ok;
 
@@ -796,12 +812,24 @@
       taps_sure_log[word & MASK] = count == 1;
       seen = dac_log[dac_edge & MASK];
 
-      // after a tx reset the pins carry zero from the first edge
+      // in a tx reset the pins carry mode 0 and mid-scale in the coding that tx keeps, from the first edge
       if (dac_edge >= zero_from_edge && dac_edge <= zero_to_edge) begin
         checks++;
-        if (seen !== '0)
-          fail($sformatf("dac at edge %0d, in tx reset: a %s mode %0d, b %s mode %0d, expected 0 with mode 0",
-                         dac_edge, lanes(seen[47:0]), seen[97:96], lanes(seen[95:48]), seen[99:98]));
+        for (int version = config_current; version <= last; version++) begin
+          if (config_from[version] > dac_edge)
+            break;
+          if (config_valid[version] && seen === rest_pins(config_value[version])) begin
+            config_current = version;
+            config_used[version] = 1'b1;
+            return;
+          end
+        end
+        expected = rest_pins(config_value[config_current]);
+        fail($sformatf("dac at edge %0d, in tx reset%s: a %s mode %0d, b %s mode %0d, expected a %s b %s with mode 0",
+                       dac_edge, config_by_h[config_current] ? string'(" and after hresetn") : string'(""),
+                       hex_lanes(seen[47:0]),
+                       seen[97:96], hex_lanes(seen[95:48]), seen[99:98],
+                       hex_lanes(expected[47:0]), hex_lanes(expected[95:48])));
         return;
       end
 
@@ -833,12 +861,14 @@
         end
 
       for (int path = 0; path < 2; path++) begin
-        expected = expected_path(word, path, candidate[0], config_value[config_current]);
-        if (expected !== seen[48 * path +: 48] || config_mode(config_value[config_current], path) !== seen[96 + 2 * path +: 2])
-          fail($sformatf("dac %s at edge %0d (word sampled at edge %0d, row %0d, %0d tap candidates, config %0d of %0d): expected %s mode %0d, seen %s mode %0d",
+        expected[47:0] = expected_path(word, path, candidate[0], config_value[config_current]);
+        if (expected[47:0] !== seen[48 * path +: 48] || config_mode(config_value[config_current], path) !== seen[96 + 2 * path +: 2])
+          fail($sformatf("dac %s at edge %0d (word sampled at edge %0d, row %0d, %0d tap candidates, config %0d of %0d%s): expected %s mode %0d code %0d, seen %s mode %0d",
                          path == 0 ? "a" : "b", dac_edge, word, active_row, count, config_current, last,
-                         lanes(expected), config_mode(config_value[config_current], path),
-                         lanes(seen[48 * path +: 48]), seen[96 + 2 * path +: 2]));
+                         config_by_h[config_current] ? string'(", reset values from hresetn") : string'(""),
+                         lanes(expected[47:0]), config_mode(config_value[config_current], path),
+                         config_code(config_value[config_current], path), lanes(seen[48 * path +: 48]),
+                         seen[96 + 2 * path +: 2]));
       end
     endfunction
 
@@ -1034,10 +1064,10 @@
     // registers
 
     static task write_config(logic [1:0] mode_a, logic [1:0] mode_b, logic [11:0] dc_a,
-                                logic [11:0] dc_b);
+                                logic [11:0] dc_b, logic code_a = 1'b0, logic code_b = 1'b0);
       int response;
       logic [31:0] status;
-      ahb_write(REG_CTRL, {28'd0, mode_b, mode_a}, response);
+      ahb_write(REG_CTRL, {26'd0, code_b, code_a, mode_b, mode_a}, response);
       check(response == RESPONSE_OKAY, $sformatf("CTRL write: %s", response_name(response)));
       ahb_write(REG_DC_OFFSET, {4'd0, dc_b, 4'd0, dc_a}, response);
       check(response == RESPONSE_OKAY, $sformatf("DC_OFFSET write: %s", response_name(response)));
@@ -1525,12 +1555,25 @@
       endcase
     endtask
 
-    // the tx side restarts from unity taps and a cleared shadow, and CTRL and DC_OFFSET keep their values
+    // the tx side restarts from unity taps and a shadow of NRZ and zero offset that keeps its coding,
+    // and CTRL and DC_OFFSET keep their values
     static function void note_tx_reset();
       int reset_edge;
+      int first;
+      logic [1:0] codes [$];
       reset_edge = tx_edge + 1;
       push_tap_event(reset_edge, EVENT_RESET, 0, '0);
-      push_config('0, reset_edge, reset_edge + 12);
+
+      // a bundle still crossing may have reached the shadow or not, so each coding it may hold is allowed
+      first = config_current;
+      for (int v = config_current + 1; v < config_value.size(); v++)
+        if (config_valid[v] && config_deadline[v] <= reset_edge)
+          first = v;
+      for (int v = first; v < config_value.size(); v++)
+        if ((v == first || config_valid[v]) && (codes.size() == 0 || codes[codes.size() - 1] != config_value[v][5:4]))
+          codes.push_back(config_value[v][5:4]);
+      foreach (codes[i])
+        push_config({24'd0, codes[i], 4'd0}, reset_edge, i == 0 ? reset_edge : reset_edge + RING);
       tx_reset_version = config_value.size() - 1;
       zero_from_edge = reset_edge;
       zero_to_edge = reset_edge + 12;
@@ -1545,15 +1588,19 @@
       int first_edge;
       first_edge = tx_edge + 1;
       for (int v = tx_reset_version + 1; v < config_value.size(); v++)
-        config_valid[v] = 1'b0;
+        if (!config_by_h[v])
+          config_valid[v] = 1'b0;
       push_config(h_config, first_edge, first_edge + 27);
       tx_reload_deadline = first_edge + 27;
     endfunction
 
+    // hresetn falls one tick after this falling edge of hclk. The shadow takes the reset values,
+    // two's complement included, at the third or fourth tx_clk edge after the fall, and the DAC pins
+    // show them two edges later.
     static function void note_h_reset();
       config_resets++;
       h_config = '0;
-      push_config('0, tx_edge, tx_edge + 16);
+      push_config('0, tx_edge + 5, tx_edge + 6, 1'b1);
       result_raw = '0;
       model_passes_done = 0;
     endfunction
@@ -1580,7 +1627,7 @@
 
     // latency and profile timing
 
-    static function bit word_matches(int word, int dac_edge, logic [95:0] raw, logic [27:0] settings);
+    static function bit word_matches(int word, int dac_edge, logic [95:0] raw, logic [29:0] settings);
       logic [99:0] seen;
       seen = dac_log[dac_edge & MASK];
       for (int path = 0; path < 2; path++)
@@ -1617,7 +1664,7 @@
 
     // first word after a strobe at edge that uses the new taps, relative to the strobe edge
     static function int strobe_offset(int strobe_edge, logic [95:0] old_raw, logic [95:0] new_raw,
-                                         logic [27:0] settings);
+                                         logic [29:0] settings);
       int first_new;
       first_new = -99;
       for (int n = strobe_edge - 6; n <= strobe_edge + 12; n++) begin
@@ -1658,6 +1705,10 @@
       h_reset_drive = 1'b0;
       @(posedge tx_clk);
       reset_all_domains();
+
+      // by the end of the power-up reset the pins rest at mode 0 and two's complement mid-scale
+      for (int e = tx_edge - 4; e < tx_edge; e++)
+        check(dac_log[e & MASK] === '0, $sformatf("DAC pins 0x%025h at edge %0d, in the power-up reset", dac_log[e & MASK], e));
       wait_h(6);
 
       read_okay(REG_ID, data);
@@ -1784,7 +1835,7 @@
 
     static task random_config();
       write_config(2'(random_range(0, 3)), 2'(random_range(0, 3)), 12'(random_range(-300, 300)),
-                   12'(random_range(-300, 300)));
+                   12'(random_range(-300, 300)), 1'(random_range(0, 1)), 1'(random_range(0, 1)));
     endtask
 
     // strobes at random times while background_running
@@ -1804,11 +1855,11 @@
     static task check_config_registers();
       logic [31:0] data;
       read_okay(REG_CTRL, data);
-      check(data == {28'd0, h_config[3:0]}, $sformatf("CTRL read 0x%08h, written 0x%01h", data, h_config[3:0]));
+      check(data == {26'd0, h_config[5:0]}, $sformatf("CTRL read 0x%08h, written 0x%02h", data, h_config[5:0]));
       read_okay(REG_DC_OFFSET, data);
-      check(data == {4'd0, h_config[27:16], 4'd0, h_config[15:4]},
-            $sformatf("DC_OFFSET read 0x%08h, written dc_a %0d dc_b %0d", data, signed'(h_config[15:4]),
-                      signed'(h_config[27:16])));
+      check(data == {4'd0, h_config[29:18], 4'd0, h_config[17:6]},
+            $sformatf("DC_OFFSET read 0x%08h, written dc_a %0d dc_b %0d", data, signed'(h_config[17:6]),
+                      signed'(h_config[29:18])));
     endtask
 
     static task wait_checker(int word);
@@ -1882,7 +1933,7 @@
       $display("FIGURE profile_latency_cycles %0d", profile_latency);
     endtask
 
-    static task strobe_and_measure(int edge_number, int row, logic [27:0] settings, string what);
+    static task strobe_and_measure(int edge_number, int row, logic [29:0] settings, string what);
       logic [95:0] old_raw;
       int offset;
       old_raw = row_content[last_strobed_row];
@@ -2372,8 +2423,14 @@
       write_okay(REG_ALIGN, 32'hffff_ffff);
       read_okay(REG_ALIGN, data);
       check(data == 32'h0000_0fff, $sformatf("ALIGN 0x%08h after writing ones", data));
-      write_config(2'd3, 2'd3, 12'hfff, 12'hfff);
+      write_config(2'd3, 2'd3, 12'hfff, 12'hfff, 1'b1, 1'b1);
       check_config_registers();
+      write_okay(REG_CTRL, 32'hffff_ffff);
+      read_okay(REG_CTRL, data);
+      check(data == 32'h0000_003f, $sformatf("CTRL 0x%08h after writing ones, expected 0x0000003f", data));
+      write_okay(REG_CTRL, 32'hffff_ffe0);
+      read_okay(REG_CTRL, data);
+      check(data == 32'h0000_0020, $sformatf("CTRL 0x%08h after writing 0xffffffe0, expected 0x00000020", data));
       write_config(2'd0, 2'd0, 12'd0, 12'd0);
 
       // W1C and read-only status bits
@@ -2454,7 +2511,7 @@
       wait_h(6);
       read_status(status);
       check(status[TX_IN_RESET], $sformatf("tx_in_reset clear while tx_rst_n is low (0x%08h)", status));
-      write_okay(REG_CTRL, 32'd3);
+      write_okay(REG_CTRL, 32'h0000_0023);
       check(transfer_waits[0] == 0, "CTRL write while tx is in reset had wait states");
       write_okay(REG_DC_OFFSET, 32'h0005_fff0);
       check(transfer_waits[0] == 0, "DC_OFFSET write while tx is in reset had wait states");
@@ -2616,6 +2673,285 @@
       end
     endtask
 
+    // DAC words from from_edge to to_edge: the earlier settings, then the middle ones in a stretch of
+    // their own or not at all, then the later ones, each word formatted whole with one of them. Gives
+    // the edges of the first word without the earlier settings and of the first with the later ones.
+    static function void settings_switch(logic [29:0] earlier, logic [29:0] middle, logic [29:0] later,
+                                         int from_edge, int to_edge, string what, output int leave,
+                                         output int first);
+      int stage;
+      int word;
+      logic [95:0] raw;
+      leave = -1;
+      first = -1;
+      stage = 0;
+      for (int e = from_edge; e <= to_edge; e++) begin
+        word = e - latency;
+        raw = taps_log[word & MASK];
+        checks++;
+        if (!taps_sure_log[word & MASK]) begin
+          fail($sformatf("bench: %s: taps of the word at edge %0d not known", what, e));
+          return;
+        end
+        if (stage == 0 && word_matches(word, e, raw, earlier))
+          continue;
+        if (leave < 0)
+          leave = e;
+        if (word_matches(word, e, raw, later)) begin
+          if (stage < 2)
+            first = e;
+          stage = 2;
+          continue;
+        end
+        if (stage <= 1 && word_matches(word, e, raw, middle)) begin
+          stage = 1;
+          continue;
+        end
+        fail($sformatf("%s: DAC word at edge %0d (a %s mode %0d, b %s mode %0d) is formatted with none of the settings 0x%08h, 0x%08h, 0x%08h in turn",
+                       what, e, hex_lanes(dac_log[e & MASK][47:0]), dac_log[e & MASK][97:96],
+                       hex_lanes(dac_log[e & MASK][95:48]), dac_log[e & MASK][99:98], earlier, middle, later));
+        return;
+      end
+    endfunction
+
+    static function string hex_lanes(logic [47:0] data);
+      return $sformatf("%03h %03h %03h %03h", data[11:0], data[23:12], data[35:24], data[47:36]);
+    endfunction
+
+    // one CTRL write in mid-traffic, seen at the pins from the first word that uses it
+    static task coding_change(logic [5:0] control, string what);
+      logic [29:0] earlier;
+      logic [31:0] status;
+      int write_edge;
+      int leave;
+      int first;
+      activity = what;
+      earlier = h_config;
+      write_edge = tx_edge;
+      write_okay(REG_CTRL, {26'd0, control});
+      wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, what, status);
+      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+      wait_tx(latency + 4);
+      settings_switch(earlier, earlier, h_config, write_edge, tx_edge - 2, what, leave, first);
+      check(first > write_edge && leave == first,
+            $sformatf("%s: no single word boundary to the new settings (first word at edge %0d)", what, first));
+      $display("%s: first word with the new settings at edge %0d, %0d cycles after the write", what, first,
+               first - write_edge);
+    endtask
+
+    // A tx reset with the given coding. The pins rest at its mid-scale from the first edge of the reset
+    // until a word taken after the release can reach them (E11), and the reloaded settings then take
+    // over at one word, by E28. Variant 1 writes CTRL and DC_OFFSET during the reset, variant 2 writes
+    // CTRL in the first hclk cycle after the release and reads it back in the second.
+    static task coding_tx_reset(logic [1:0] code, int variant);
+      logic [29:0] kept;
+      logic [29:0] reloaded;
+      logic [31:0] status;
+      int reset_edge;
+      int leave;
+      int first;
+      string what;
+      what = $sformatf("tx reset with code_a %0d, code_b %0d (variant %0d)", code[0], code[1], variant);
+      activity = what;
+      write_config(2'd2, 2'd3, 12'd150, -12'sd90, code[0], code[1]);
+      wait_tx(20);
+      kept = settings(2'd0, 2'd0, 12'd0, 12'd0, code[0], code[1]);
+      @(negedge tx_clk);
+      tx_reset_drive = 1'b0;
+      note_tx_reset();
+      reset_edge = zero_from_edge;
+      if (variant == 1) begin
+        wait_h(3);
+        write_okay(REG_CTRL, {26'd0, ~code, 4'b0110});
+        write_okay(REG_DC_OFFSET, {4'd0, -12'sd44, 4'd0, 12'd33});
+      end
+      reloaded = h_config;
+      wait (tx_edge >= reset_edge + TX_RESET_CYCLES - 1);
+      @(negedge tx_clk);
+      tx_reset_drive = 1'b1;
+      note_tx_release();
+      if (variant == 2) begin
+        @(negedge hclk);
+        transfer_address[0] = REG_CTRL;
+        transfer_write[0] = 1'b1;
+        transfer_data[0] = {26'd0, ~code, 4'b1001};
+        transfer_size[0] = 3'd2;
+        transfer_gap[0] = 0;
+        transfer_address[1] = REG_CTRL;
+        transfer_write[1] = 1'b0;
+        transfer_size[1] = 3'd2;
+        transfer_gap[1] = 0;
+        ahb_start_now = 1'b1;
+        ahb_run(2);
+        check(transfer_response[0] == RESPONSE_OKAY && transfer_waits[0] == 0 && transfer_response[1] == RESPONSE_OKAY
+              && transfer_waits[1] == 0 && transfer_read[1] === transfer_data[0],
+              $sformatf("%s: CTRL write %s after %0d wait states and read %s 0x%08h in the first cycles after the release",
+                        what, response_name(transfer_response[0]), transfer_waits[0],
+                        response_name(transfer_response[1]), transfer_read[1]));
+      end
+      wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, {what, ": reload"}, status);
+      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+      wait_tx(latency + 8);
+      for (int e = reset_edge; e <= tx_release_edge + 10; e++) begin
+        checks++;
+        if (dac_log[e & MASK] !== rest_pins(kept)) begin
+          fail($sformatf("%s: DAC at edge %0d (E%0d after the release): a %s mode %0d, b %s mode %0d, expected a %s b %s mode 0",
+                         what, e, e - tx_release_edge + 1, hex_lanes(dac_log[e & MASK][47:0]),
+                         dac_log[e & MASK][97:96], hex_lanes(dac_log[e & MASK][95:48]), dac_log[e & MASK][99:98],
+                         hex_lanes(rest_pins(kept)[47:0]), hex_lanes(rest_pins(kept)[95:48])));
+          break;
+        end
+      end
+      settings_switch(kept, reloaded, h_config, tx_release_edge, tx_edge - 2, what, leave, first);
+      check(leave >= 0 && leave <= tx_release_edge + 27 && first >= leave,
+            $sformatf("%s: the settings left the reset values at E%0d, the last ones from E%0d, expected by E28", what,
+                      leave - tx_release_edge + 1, first - tx_release_edge + 1));
+      $display("%s: reset values to E%0d, written settings from E%0d", what, leave - tx_release_edge,
+               first - tx_release_edge + 1);
+    endtask
+
+    static task run_coding();
+      logic [29:0] spot_settings [6];
+      logic [47:0] spot_a [6];
+      logic [47:0] spot_b [6];
+      logic [29:0] earlier;
+      logic [31:0] status;
+      logic [99:0] seen;
+      int version;
+      int start_edge;
+      int fall_edge;
+      int leave;
+      int first;
+      watchdog_ns = $realtime + 80000.0;
+
+      // zero samples come out as the DC offset, so the lanes below are worked out by hand
+      activity = "coding of zero samples with fixed offsets";
+      spot_settings[0] = settings(2'd0, 2'd0, 12'd0, 12'd0, 1'b1, 1'b0);
+      spot_settings[1] = settings(2'd1, 2'd1, 12'h800, 12'h7ff, 1'b1, 1'b1);
+      spot_settings[2] = settings(2'd2, 2'd2, 12'd100, 12'd100, 1'b1, 1'b0);
+      spot_settings[3] = settings(2'd3, 2'd3, 12'h800, 12'd0, 1'b1, 1'b1);
+      spot_settings[4] = settings(2'd3, 2'd0, 12'h7ff, 12'h800, 1'b0, 1'b1);
+      spot_settings[5] = settings(2'd2, 2'd3, 12'hfff, 12'd1, 1'b0, 1'b1);
+      spot_a = '{{4{12'h800}}, {4{12'h000}}, {12'h79c, 12'h864, 12'h79c, 12'h864}, {4{12'hfff}}, {4{12'h801}},
+                 {12'h001, 12'hfff, 12'h001, 12'hfff}};
+      spot_b = '{{4{12'h000}}, {4{12'hfff}}, {12'hf9c, 12'h064, 12'hf9c, 12'h064}, {4{12'h800}}, {4{12'h000}},
+                 {4{12'h7ff}}};
+      stimulus_mode = 0;
+      wait_tx(latency + 4);
+      foreach (spot_settings[i]) begin
+        write_config(config_mode(spot_settings[i], 0), config_mode(spot_settings[i], 1), config_dc(spot_settings[i], 0),
+                     config_dc(spot_settings[i], 1), config_code(spot_settings[i], 0), config_code(spot_settings[i], 1));
+        wait_tx(4);
+        seen = dac_log[(tx_edge - 1) & MASK];
+        check(seen === {config_mode(spot_settings[i], 1), config_mode(spot_settings[i], 0), spot_b[i], spot_a[i]},
+              $sformatf("settings 0x%08h, zero samples: a %s mode %0d, b %s mode %0d, expected a %s b %s", spot_settings[i],
+                        hex_lanes(seen[47:0]), seen[97:96], hex_lanes(seen[95:48]), seen[99:98], hex_lanes(spot_a[i]),
+                        hex_lanes(spot_b[i])));
+      end
+      stimulus_mode = 1;
+
+      // every mode with both codings on each path, half the words at full scale so that they saturate
+      activity = "every mode with both codings on each path";
+      full_scale_percent = 50;
+      for (int mode = 0; mode < 4; mode++)
+        for (int code = 0; code < 4; code++) begin
+          write_config(2'(mode), 2'(3 - mode), 12'(random_range(-300, 300)), 12'(random_range(-300, 300)), code[0],
+                       code[1]);
+          version = config_value.size() - 1;
+          wait_tx(latency + 24);
+          check(config_used[version], $sformatf("no DAC word matched the settings 0x%08h", config_value[version]));
+        end
+      full_scale_percent = 5;
+
+      // coding changes in mid-traffic, alone and with a change of mode
+      write_config(2'd2, 2'd1, 12'd120, -12'sd80);
+      wait_tx(20);
+      coding_change(6'b01_0110, "path A to offset binary");
+      coding_change(6'b11_0110, "path B to offset binary");
+      coding_change(6'b10_1100, "path A to two's complement and NRZ, path B to inverted");
+      coding_change(6'b01_0101, "both codings and both modes");
+      coding_change(6'b00_0101, "both paths back to two's complement");
+
+      // a second CTRL write while the first one's bundle is crossing
+      activity = "two CTRL writes back to back";
+      earlier = h_config;
+      for (int i = 0; i < 2; i++) begin
+        transfer_address[i] = REG_CTRL;
+        transfer_write[i] = 1'b1;
+        transfer_data[i] = i == 0 ? 32'h0000_0026 : 32'h0000_0019;
+        transfer_size[i] = 3'd2;
+        transfer_gap[i] = 0;
+      end
+      start_edge = tx_edge;
+      ahb_run(2);
+      wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "two CTRL writes", status);
+      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+      wait_tx(latency + 4);
+      settings_switch(earlier, {earlier[29:6], 6'h26}, h_config, start_edge, tx_edge - 2, activity, leave, first);
+      check(first > 0, "two CTRL writes back to back: the second never reached the pins");
+
+      // tx resets under each coding
+      coding_tx_reset(2'b00, 0);
+      coding_tx_reset(2'b01, 0);
+      coding_tx_reset(2'b10, 1);
+      coding_tx_reset(2'b11, 2);
+
+      // hresetn returns both paths to two's complement until CTRL is written again
+      activity = "hresetn with offset binary on both paths";
+      write_config(2'd2, 2'd1, 12'd77, -12'sd55, 1'b1, 1'b1);
+      wait_tx(20);
+      earlier = h_config;
+      @(negedge hclk);
+      h_reset_drive = 1'b0;
+      note_h_reset();
+      fall_edge = tx_edge + 1;
+      repeat (H_RESET_CYCLES - 1) @(negedge hclk);
+      @(negedge hclk);
+      h_reset_drive = 1'b1;
+      transfer_address[0] = REG_CTRL;
+      transfer_write[0] = 1'b0;
+      transfer_size[0] = 3'd2;
+      transfer_gap[0] = 0;
+      ahb_start_now = 1'b1;
+      ahb_run(1);
+      check(transfer_response[0] == RESPONSE_OKAY && transfer_waits[0] == 0 && transfer_read[0] === 32'd0,
+            $sformatf("CTRL read in the first cycle after hresetn: %s after %0d wait states, 0x%08h, expected OKAY 0",
+                      response_name(transfer_response[0]), transfer_waits[0], transfer_read[0]));
+      wait_status_clear(32'h0000_0e00, 500.0, "settings after hresetn", status);
+      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+      wait_tx(40);
+      settings_switch(earlier, earlier, '0, fall_edge - 4, tx_edge - 2, activity, leave, first);
+      check(first == fall_edge + 4 || first == fall_edge + 5,
+            $sformatf("hresetn: first word with the reset settings %0d edges after the first tx_clk edge after the fall, expected 4 or 5",
+                      first - fall_edge));
+      $display("hresetn: first word with the reset settings %0d edges after the first tx_clk edge after the fall",
+               first - fall_edge);
+      write_config(2'd2, 2'd1, 12'd77, -12'sd55, 1'b1, 1'b1);
+      wait_tx(20);
+
+      // CTRL in the first hclk cycle after an fb reset, which leaves the DAC words alone
+      activity = "CTRL in the first cycle after an fb reset";
+      pulse_domain(DOMAIN_FB);
+      @(negedge hclk);
+      for (int i = 0; i < 2; i++) begin
+        transfer_address[i] = REG_CTRL;
+        transfer_write[i] = i == 0;
+        transfer_data[i] = 32'h0000_0027;
+        transfer_size[i] = 3'd2;
+        transfer_gap[i] = 0;
+      end
+      ahb_start_now = 1'b1;
+      ahb_run(2);
+      check(transfer_response[0] == RESPONSE_OKAY && transfer_waits[0] == 0 && transfer_response[1] == RESPONSE_OKAY
+            && transfer_read[1] === 32'h0000_0027,
+            $sformatf("CTRL write %s after %0d wait states and read %s 0x%08h in the first cycles after an fb reset",
+                      response_name(transfer_response[0]), transfer_waits[0], response_name(transfer_response[1]),
+                      transfer_read[1]));
+      wait_status_clear(32'h0000_0e00, 500.0, "fb leaving reset", status);
+      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+      wait_tx(40);
+    endtask
+
     // resets
 
     static function void note_fb_reset();
@@ -2753,7 +3089,7 @@
       join_none
       case (op)
         OP_CAPTURE: start_capture(response);
-        OP_CONFIG: ahb_write(REG_CTRL, 32'(random_range(0, 15)), response);
+        OP_CONFIG: ahb_write(REG_CTRL, 32'(random_range(0, 63)), response);
         OP_COMMIT: begin
           ahb_write(REG_COMMIT, 32'(row), response);
           if (response != RESPONSE_ERROR)
@@ -2862,7 +3198,7 @@
             h_reset_drive = 1'b1;
             transfer_address[0] = REG_CTRL;
             transfer_write[0] = 1'b1;
-            transfer_data[0] = 32'(delay);
+            transfer_data[0] = 32'(delay) | 32'(delay % 4) << 4;
             transfer_size[0] = 3'd2;
             transfer_gap[0] = delay;
             ahb_start_now = 1'b1;
@@ -2872,6 +3208,7 @@
                             delay, response_name(transfer_response[0]), transfer_waits[0]));
             wait_status_clear(32'h0000_0e00, 500.0, "settings after hresetn", status);
             config_deadline[config_deadline.size() - 1] = tx_edge + 1;
+            check_config_registers();
 
             @(negedge hclk);
             h_reset_drive = 1'b0;
@@ -2940,12 +3277,12 @@
           // CTRL written while tx is in reset and again in the first hclk cycle after the release: the
           // first from E28 on at the latest, the second once config_busy reads 0
           activity = "CTRL writes before and right after the tx release";
-          write_config(2'd1, 2'd2, 12'd40, -12'sd40);
+          write_config(2'd1, 2'd2, 12'd40, -12'sd40, 1'b0, 1'b1);
           @(negedge tx_clk);
           tx_reset_drive = 1'b0;
           note_tx_reset();
           wait_h(2);
-          write_okay(REG_CTRL, 32'h0000_000b);
+          write_okay(REG_CTRL, 32'h0000_001b);
           check(transfer_waits[0] == 0, "CTRL write while tx is in reset had wait states");
           wait (tx_edge >= zero_from_edge + TX_RESET_CYCLES - 1);
           @(negedge tx_clk);
@@ -2953,12 +3290,12 @@
           note_tx_release();
           @(negedge hclk);
           ahb_start_now = 1'b1;
-          ahb_write(REG_CTRL, 32'h0000_0006, response);
+          ahb_write(REG_CTRL, 32'h0000_0036, response);
           check(response == RESPONSE_OKAY && transfer_waits[0] == 0,
                 $sformatf("CTRL write in the first hclk cycle after the tx release: %s after %0d wait states",
                           response_name(response), transfer_waits[0]));
           read_okay(REG_CTRL, data);
-          check(data == 32'd6, $sformatf("CTRL 0x%08h after the write right after tx reset", data));
+          check(data == 32'h0000_0036, $sformatf("CTRL 0x%08h after the write right after tx reset", data));
           wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "CTRL write right after tx reset", status);
           config_deadline[config_deadline.size() - 1] = tx_edge + 1;
           wait_tx(latency + 20);
@@ -3144,7 +3481,7 @@
           return;
         end
         OP_CONFIG: begin
-          ahb_write(REG_CTRL, {28'd0, h_config[3:0]}, response);
+          ahb_write(REG_CTRL, {26'd0, h_config[5:0]}, response);
           wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "configuration", status);
         end
         OP_COMMIT: begin
@@ -3554,7 +3891,7 @@
       logic [31:0] data;
       repeat (random_range(0, 3))
         case (random_range(0, 4))
-          0: ahb_write(REG_CTRL, 32'(random_range(0, 15)), response);
+          0: ahb_write(REG_CTRL, 32'(random_range(0, 63)), response);
           1: ahb_write(REG_DC_OFFSET, {4'd0, 12'(random_range(-300, 300)), 4'd0, 12'(random_range(-300, 300))}, response);
           2: ahb_write(REG_STAGE0 + 16'(4 * random_range(0, 2)), next_random(main_state), response);
           3: ahb_read(REG_STATUS, data, response);
@@ -3651,7 +3988,7 @@
       case (kind)
         SWEEP_CTRL_WRITE: begin
           address = REG_CTRL;
-          data = 32'(random_range(0, 15));
+          data = 32'(random_range(0, 63));
         end
         SWEEP_DC_WRITE: begin
           address = REG_DC_OFFSET;
@@ -3659,7 +3996,7 @@
         end
         SWEEP_CTRL_READ: begin
           address = REG_CTRL;
-          expected_data = {28'd0, h_config[3:0]};
+          expected_data = {26'd0, h_config[5:0]};
         end
         SWEEP_CAPTURE, SWEEP_CAPTURE_ZERO: begin
           address = REG_CAPTURE;
@@ -4184,7 +4521,7 @@
       case (kind)
         SWEEP_CTRL_WRITE: begin
           address = REG_CTRL;
-          data = 32'(random_range(1, 15));
+          data = 32'(random_range(1, 63));
           op = OP_CONFIG;
         end
         SWEEP_CAPTURE: begin
@@ -4328,7 +4665,8 @@
                                                         scan_words[j + 1], path,
                                                         reference::recode_path(scan_raw[48 * path +: 48]), taps,
                                                         config_mode(scan_settings, path),
-                                                        config_dc(scan_settings, path));
+                                                        config_dc(scan_settings, path),
+                                                        config_code(scan_settings, path));
         expected[96 + 2 * path +: 2] = config_mode(scan_settings, path);
       end
       return 1'b1;
@@ -4921,6 +5259,7 @@
       "capture": bench::run_capture();
       "registers": bench::run_registers();
       "scan_capture": bench::run_scan_capture();
+      "coding": bench::run_coding();
       "resets": begin
         if (!$value$plusargs("reset=%s", reset_name))
           reset_name = "all";
