module txeq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import txeq_model::*;

  localparam int RING = 1 << 17;
  localparam int MASK = RING - 1;

  // feedback channel delay in input samples, whole so that feedback instants meet reference instants
  localparam int CHANNEL_DELAY = 48;

  // limits and lengths from the specification
  localparam int MAX_SAMPLE_LATENCY = 13;
  localparam int MAX_PROFILE_LATENCY = 5;
  localparam int STAGES_AFTER_PRODUCTS = 4;
  localparam int FLAG_WINDOW = 208;
  localparam int CONFIG_DEADLINE = 40;
  localparam int TX_RESET_CYCLES = 16;
  localparam int FB_RESET_CYCLES = 8;
  localparam int H_RESET_CYCLES = 4;
  localparam int TX_ACCEPT_MAX = 4;

  // a clock phase at the far flops counts as whole down to 48% of its period, which allows for the
  // tree's duty-cycle distortion (about 3 ps at SS) and the simulator's rounding
  localparam real MIN_PHASE_SHARE = 0.48;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_DC_OFFSET = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_CAPTURE = 16'h0010;
  localparam logic [15:0] REG_ALIGN = 16'h0014;
  localparam logic [15:0] REG_LMS_CTRL = 16'h0018;
  localparam logic [15:0] REG_LMS_START = 16'h001C;
  localparam logic [15:0] REG_STAGE0 = 16'h0020;
  localparam logic [15:0] REG_COMMIT = 16'h002C;
  localparam logic [15:0] REG_CAPTURE_INFO = 16'h0030;
  localparam logic [15:0] REG_RESULT0 = 16'h0034;
  localparam logic [15:0] BUFFER_BASE = 16'h1000;
  localparam int REF_A = 0;
  localparam int REF_B = 1;
  localparam int FB_LOW = 2;
  localparam int FB_HIGH = 3;

  // status bits
  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_DONE = 1;
  localparam int CAPTURE_ABORTED = 2;
  localparam int ALIGN_FRESH = 3;
  localparam int LMS_BUSY = 4;
  localparam int UPDATE_WRITTEN = 5;
  localparam int UPDATE_DISCARDED = 6;
  localparam int UPDATE_CANCELLED = 7;
  localparam int COMMIT_BUSY = 8;
  localparam int CONFIG_BUSY = 9;
  localparam int TX_IN_RESET = 10;
  localparam int FB_IN_RESET = 11;
  localparam logic [31:0] BUSY_BITS = 32'h0000_0311;

  // bench states
  localparam int ROW_UNKNOWN = 0;
  localparam int ROW_STABLE = 1;
  localparam int ROW_PENDING = 2;
  localparam int ROW_PENDING_NEW = 3;

  localparam int EVENT_STROBE = 0;
  localparam int EVENT_PENDING = 1;
  localparam int EVENT_STABLE = 2;
  localparam int EVENT_RESET = 3;
  localparam int EVENT_UNSURE = 4;
  localparam int EVENT_CONFIRM = 5;

  localparam int DOMAIN_TX = 0;
  localparam int DOMAIN_FB = 1;
  localparam int DOMAIN_H = 2;
  localparam int DOMAIN_ALL = 3;

  localparam int OP_CAPTURE = 0;
  localparam int OP_CONFIG = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_READ = 3;
  localparam int OP_LMS = 4;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;

  // ports
  logic         tx_clk;
  logic         fb_clk;
  logic         hclk;
  logic         scan_clk;
  logic         tx_rst_n;
  logic         fb_rst_n;
  logic         hresetn;
  logic [127:0] wave_data;
  logic         wave_valid;
  logic [6:0]   prof_sel;
  logic         prof_strobe;
  logic [47:0]  dac_a_data;
  logic [47:0]  dac_b_data;
  logic [1:0]   dac_a_mode;
  logic [1:0]   dac_b_mode;
  logic [111:0] fb_data;
  logic         fb_valid;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic         test_tx_capture;
  logic         test_fb_capture;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  txeq dut (
    .tx_clk          (tx_clk),
    .fb_clk          (fb_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .tx_rst_n        (tx_rst_n),
    .fb_rst_n        (fb_rst_n),
    .hresetn         (hresetn),
    .wave_data       (wave_data),
    .wave_valid      (wave_valid),
    .prof_sel        (prof_sel),
    .prof_strobe     (prof_strobe),
    .dac_a_data      (dac_a_data),
    .dac_b_data      (dac_b_data),
    .dac_a_mode      (dac_a_mode),
    .dac_b_mode      (dac_b_mode),
    .fb_data         (fb_data),
    .fb_valid        (fb_valid),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_tx_capture (test_tx_capture),
    .test_fb_capture (test_fb_capture),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  int ahb_violations;
  int ahb_error_responses;
  int ahb_set_aside;

  // test mode on a netlist with stitched scan chains: a shift replaces every register's state with
  // its chain neighbour's, where the RTL, whose flops have no scan input, goes on as in func. The
  // checks of function in test mode then cannot hold, so their misses are set aside while scan_judging
  // is set, and judged when the run leaves test mode: kept where scan_out never toggled (the RTL ties
  // it low), dropped with a note where it toggled in test mode.
  bit    scan_judging;
  bit    scan_chains_seen;
  logic [7:0] scan_out_last;
  string scan_misses [$];

  initial begin
    scan_judging = 1'b0;
    scan_chains_seen = 1'b0;
  end

  // bit by bit and known values only, since a netlist with delays can shift x out of some chains
  always @(scan_out) begin
    for (int i = 0; i < 8; i++) begin
      if (!$isunknown(scan_out[i])) begin
        if (scan_judging && !scan_chains_seen && !$isunknown(scan_out_last[i]) && scan_out[i] != scan_out_last[i]) begin
          scan_chains_seen = 1'b1;
          $display("note: scan_out[%0d] toggled to %b at %0t: the scan chains are stitched", i, scan_out[i], $time);
        end
        scan_out_last[i] = scan_out[i];
      end
    end
  end

  txeq_ahb_monitor ahb_monitor (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .set_aside       (scan_judging),
    .violations      (ahb_violations),
    .error_responses (ahb_error_responses),
    .set_aside_count (ahb_set_aside)
  );

  // pin drives, copied to the pins by the processes below
  logic        bus_select;
  logic [15:0] bus_address;
  logic [1:0]  bus_trans;
  logic        bus_write;
  logic [2:0]  bus_size;
  logic [31:0] bus_wdata;
  logic        tx_reset_drive;
  logic        fb_reset_drive;
  logic        h_reset_drive;

  assign scan_in = '0;

  // test mode: the scan run asks for each scan_clk pulse, and drives the data pins itself while
  // pins_by_scan_run is set
  bit           scan_clock_by_run;
  bit           scan_pulse_wanted;
  bit           pins_by_scan_run;
  logic         scan_en_drive;
  logic         test_mode_drive;
  logic         tx_capture_drive;
  logic         fb_capture_drive;
  logic [127:0] scan_wave_drive;
  logic [111:0] scan_fb_drive;
  logic         scan_fb_valid_drive;

  // run state
  string test_name;
  string activity;
  string reset_name;
  int    errors;
  int    checks;
  int    taps;
  real   period_ns;
  real   tick_ns;
  int    tx_edge;
  int    fb_edge;
  int    h_edge;
  logic [63:0] stimulus_state;
  logic [63:0] main_state;

  // watchdog
  real watchdog_ns;

  // input words, as the input register takes them
  logic [127:0] word_log [RING];
  logic [127:0] driven_word_log [RING];
  logic         driven_valid_log [RING];
  logic         strobe_log [RING];
  int           stimulus_mode;
  int           valid_percent;
  int           full_scale_percent;
  int           tx_low_edge;
  int           tx_release_edge;
  bit           drive_in_reset;
  bit           drive_after_release;
  bit           strobes_to_checker;
  int           strobe_edges [$];
  int           strobe_rows [$];

  // feedback converter: a channel of known delay and unit gain
  logic [127:0] fb_log [RING];
  logic         fb_valid_log [RING];
  logic [99:0]  dac_log [RING];
  int           fb_valid_percent;
  bit           fb_valid_force_low;

  // profile rows as the bench knows them
  logic [95:0] row_old [128];
  logic [95:0] row_new [128];
  logic [95:0] row_alt [128];
  bit          row_alt_valid [128];
  int          row_state [128];
  logic [95:0] row_content [128];
  bit          row_known [128];

  // tap events in word order, applied by the checker
  typedef struct {
    int          index;
    int          kind;
    int          row;
    logic [95:0] data;
  } tap_event_t;

  tap_event_t tap_events [$];
  int         checked_word;
  int         strobe_lag;
  int         latency;
  int         profile_latency;

  // formatter configuration versions, in DAC-edge order
  logic [27:0] config_value [$];
  int          config_from [$];
  int          config_deadline [$];
  bit          config_valid [$];
  bit          config_used [$];
  int          config_current;
  logic [27:0] h_config;
  int          config_resets;
  int          tx_reset_h_edge;
  int          tx_reset_version;
  int          tx_reload_deadline;

  // checker state
  bit          check_enabled;
  int          check_from_word;
  int          active_row;
  bit          active_unity;
  logic [95:0] taps_log [RING];
  int          row_log [RING];
  bit          taps_sure_log [RING];
  bit          row_seen_new [128];
  int          zero_from_edge;
  int          zero_to_edge;
  longint      window_words;
  int          window_from;
  int          window_to;

  // AHB-Lite master, one bus process at a time
  logic [15:0] transfer_address [16];
  logic        transfer_write [16];
  logic [31:0] transfer_data [16];
  logic [2:0]  transfer_size [16];
  int          transfer_gap [16];
  logic [31:0] transfer_read [16];
  int          transfer_response [16];
  int          transfer_waits [16];
  int          transfer_version [16];
  logic [27:0] transfer_previous [16];
  bit          ahb_start_now;

  // capture bookkeeping
  int          capture_trigger_tx;
  int          capture_trigger_fb;
  int          capture_reference_start;
  int          capture_feedback_start;
  int          capture_row;
  logic [95:0] capture_raw;
  bit          capture_flag;

  // LMS model state, mirroring the engine's update
  gradient_t   model_gradient;
  int          model_passes_done;
  int          model_passes;
  int          model_mu;
  int          model_row;
  logic [95:0] model_raw;
  bit          model_discard;
  bit          model_cancel;
  logic [95:0] result_raw;

  // one high phase of hclk held for an extra fb_clk period, which moves the hclk edges onto the fb_clk
  // edges between those they met before
  bit          hclk_stretch;
  bit          stretch_before_commit;

  // test state
  int          last_strobed_row;
  int          last_pass_cycles;
  bit          background_running;
  logic [63:0] stable_ref;
  logic [63:0] stable_fb;
  logic [95:0] stable_result;

  // test mode: the word and feedback marker that each domain took at each of its edges
  logic [127:0] scan_words [$];
  int           scan_markers [$];
  int           scan_step;
  bit           scan_feedback_on;
  logic [95:0]  scan_raw;
  logic [27:0]  scan_settings;
  int           window_marker [$];
  int           window_fb_edges [$];
  string        window_name [$];

  // reset sweep: transfer classes, and what each sweep trial saw
  localparam int SWEEP_CTRL_WRITE = 0;
  localparam int SWEEP_DC_WRITE = 1;
  localparam int SWEEP_CTRL_READ = 2;
  localparam int SWEEP_CAPTURE = 3;
  localparam int SWEEP_CAPTURE_ZERO = 4;
  localparam int SWEEP_LMS = 5;
  localparam int SWEEP_COMMIT = 6;
  localparam int SWEEP_BUFFER = 7;
  localparam int SWEEP_CLASSES = 8;

  realtime     h_rise_time;
  realtime     h_edge_times [64];
  int          sweep_delay [2][36];
  int          sweep_waits [SWEEP_CLASSES][2];
  int          sweep_fall_edge [3];
  int          sweep_fall_tick [3];
  int          sweep_rise_edge [3];
  int          sweep_pending;
  int          sweep_trials;
  int          sweep_release [2][36];
  int          sweep_outcomes [4];

  // resets aimed to the tick
  localparam int NO_AIM = 1000;

  event        aim_fall;
  int          aim_domain;
  realtime     aim_fall_time;
  int          ack_edge_trials;
  int          ack_edge_hits [2];

  // fb resets at the end of an update: discarded with the old row, discarded with the new row, written
  localparam int WRITEBACK_OLD = 0;
  localparam int WRITEBACK_NEW = 1;
  localparam int WRITEBACK_WRITTEN = 2;
  localparam int WRITEBACK_ROW = 9;
  localparam int EVICT_ROW = 10;
  localparam int WRITEBACK_LEAD = 14;

  int          writeback_outcomes [3];

  initial begin
    sweep_trials = 0;
    sweep_pending = 0;
    sweep_outcomes = '{0, 0, 0, 0};
    ack_edge_trials = 0;
    ack_edge_hits = '{0, 0};
    writeback_outcomes = '{0, 0, 0};
    for (int d = 0; d < 3; d++) begin
      sweep_fall_edge[d] = -1000;
      sweep_fall_tick[d] = 0;
      sweep_rise_edge[d] = -1000;
    end
    for (int d = 0; d < 2; d++)
      for (int t = 0; t < 36; t++) begin
        sweep_delay[d][t] = 0;
        sweep_release[d][t] = 0;
      end
    for (int k = 0; k < SWEEP_CLASSES; k++)
      for (int phase = 0; phase < 2; phase++)
        sweep_waits[k][phase] = -1;
  end

  // clock pins of flops near the far end of each tree. A netlist run defines TXEQ_FAR_FLOPS and
  // names them in a generated include; the RTL has no such pins, so its runs count none.
`ifdef TXEQ_FAR_FLOPS
  `include "txeq_far_flops.svh"
`else
  localparam int FAR_FLOPS = 0;
  wire   far_clock_pin [1];
  int    far_flop_domain [1] = '{DOMAIN_TX};
  string far_flop_name [1] = '{""};
`endif
  localparam int FAR_SLOTS = FAR_FLOPS > 0 ? FAR_FLOPS : 1;

  // edges and narrowest phases at those pins while pulse_window is set
  bit      pulse_window;
  int      pulses_at_speed;
  int      far_edges [FAR_SLOTS];
  realtime far_high_min [FAR_SLOTS];
  realtime far_low_min [FAR_SLOTS];

  for (genvar i = 0; i < FAR_FLOPS; i++) begin : g_far_flop
    realtime last_rise;
    realtime last_fall;
    always @(far_clock_pin[i]) begin
      if (pulse_window && far_clock_pin[i] === 1'b1) begin
        if (far_edges[i] > 0 && $realtime - last_fall < far_low_min[i])
          far_low_min[i] = $realtime - last_fall;
        far_edges[i]++;
      end
      if (pulse_window && far_clock_pin[i] === 1'b0 && far_edges[i] > 0 && $realtime - last_rise < far_high_min[i])
        far_high_min[i] = $realtime - last_rise;
      if (far_clock_pin[i] === 1'b1)
        last_rise = $realtime;
      else
        last_fall = $realtime;
    end
  end

  // bench steps, as static methods so that each is built once
  class bench;

    static function logic [31:0] next_random(inout logic [63:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(next_random(main_state) % 32'(high - low + 1));
    endfunction

    static function void fail(string message);
      string text;
      text = $sformatf("%s (tx edge %0d, during %s)", message, tx_edge, activity);
      if (scan_judging) begin
        scan_misses.push_back(text);
        if (scan_misses.size() <= 5)
          $display("held for the test-mode verdict: %s", text);
        return;
      end
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL %s", text);
    endfunction

    // the end of the checks of function in test mode: their misses count unless chains were seen
    static function void scan_judge();
      scan_judging = 1'b0;
      if (scan_chains_seen) begin
        $display("note: scan chains stitched: %0d misses of the checks of function in test mode and %0d bus protocol misses there are left out; the run checks entry, exit, the resets after test mode and operation after them",
                 scan_misses.size(), ahb_set_aside);
      end else begin
        errors += ahb_set_aside;
        foreach (scan_misses[i]) begin
          errors++;
          if (errors <= 40)
            $display("BENCH FAIL %s", scan_misses[i]);
        end
      end
      scan_misses.delete();
    endfunction

    static function void check(logic condition, string message);
      checks++;
      if (condition !== 1'b1)
        fail(message);
    endfunction

    static function void check_now(logic condition, string message);
      checks++;
      if (condition !== 1'b1) begin
        errors++;
        if (errors <= 40)
          $display("BENCH FAIL %s (tx edge %0d, during %s)", message, tx_edge, activity);
      end
    endfunction

    static task finish_run();
      errors += ahb_violations;
      if (errors == 0 && checks > 0) begin
        $display("checks %0d, tx cycles %0d", checks, tx_edge);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
        $error("txeq_tb: %0d errors", errors);
      end
      $finish;
    endtask

    static function logic [127:0] random_word();
      logic [127:0] word;
      logic [31:0] bits;
      bit full;
      full = (next_random(stimulus_state) % 100) < 32'(full_scale_percent);
      for (int i = 0; i < 8; i++) begin
        bits = next_random(stimulus_state);
        if (full)
          word[16 * i +: 16] = bits[15:0];
        else
          word[16 * i +: 16] = 16'(signed'(bits[14:0]) >>> 1);
      end
      return word;
    endfunction

    static task strobe_at(int edge_number, int row);
      int position;
      position = strobe_edges.size();
      for (int i = 0; i < strobe_edges.size(); i++)
        if (strobe_edges[i] == edge_number) begin
          strobe_rows[i] = row;
          return;
        end else if (strobe_edges[i] > edge_number) begin
          position = i;
          break;
        end
      strobe_edges.insert(position, edge_number);
      strobe_rows.insert(position, row);
    endtask

    static function int dac_value(int instant_half);
      int tx_word;
      int offset;
      int lane;
      int path;
      logic [99:0] entry;
      logic [11:0] value;
      tx_word = instant_half >>> 4;
      offset = instant_half - 16 * tx_word;
      if (offset % 4 > 1)
        return int'(next_random(stimulus_state) % 32'd1024) - 512;
      path = offset % 4;
      lane = offset / 4;
      if (tx_word < 0 || tx_word <= tx_edge - RING + 16)
        return 0;
      entry = dac_log[tx_word & MASK];
      value = entry[48 * path + 12 * lane +: 12];
      if ($isunknown(value))
        return 0;
      return int'(signed'(value));
    endfunction

    static function void push_tap_event(int index, int kind, int row, logic [95:0] data);
      tap_event_t item;
      int position;
      if (index <= checked_word)
        index = checked_word + 1;
      item.index = index;
      item.kind = kind;
      item.row = row;
      item.data = data;
      position = tap_events.size();
      for (int i = 0; i < tap_events.size(); i++)
        if (tap_events[i].index > index) begin
          position = i;
          break;
        end
      tap_events.insert(position, item);
    endfunction

    static function void push_config(logic [27:0] value, int from_edge, int deadline_edge);
      config_value.push_back(value);
      config_from.push_back(from_edge);
      config_deadline.push_back(deadline_edge);
      config_valid.push_back(1'b1);
      config_used.push_back(1'b0);
    endfunction

    // a CTRL or DC_OFFSET write may reach tx from its data phase on, unless it ends in ERROR
    static function void config_sent(int slot);
      transfer_version[slot] = -1;
      if (transfer_size[slot] != 3'd2 || (transfer_address[slot] != REG_CTRL && transfer_address[slot] != REG_DC_OFFSET))
        return;
      transfer_previous[slot] = h_config;
      if (transfer_address[slot] == REG_CTRL)
        h_config[3:0] = transfer_data[slot][3:0];
      else
        h_config[27:4] = {transfer_data[slot][27:16], transfer_data[slot][11:0]};

      // a write while tx is in reset reaches it only through the reload, and one soon after the
      // release is sent after the reload, so it gets its margin from there
      if (tx_rst_n !== 1'b1 || tx_reset_drive !== 1'b1)
        push_config(h_config, tx_edge, tx_edge + RING);
      else
        push_config(h_config, tx_edge, tx_edge + CONFIG_DEADLINE > tx_reload_deadline + CONFIG_DEADLINE ?
                                       tx_edge + CONFIG_DEADLINE : tx_reload_deadline + CONFIG_DEADLINE);
      transfer_version[slot] = config_value.size() - 1;
    endfunction

    // a tx reset neither refuses nor clears a CTRL or DC_OFFSET write
    static function void config_taken(int slot);
      checks++;
    endfunction

    static function void config_refused(int slot);
      int version;
      version = transfer_version[slot];
      if (version < 0 || !transfer_write[slot])
        return;
      config_valid[version] = 1'b0;
      if (config_used[version])
        fail($sformatf("settings of a write refused with ERROR reached the DAC pins (version %0d)", version));
      h_config = transfer_previous[slot];
    endfunction

    static function logic [1:0] config_mode(logic [27:0] value, int path);
      return value[2 * path +: 2];
    endfunction

    static function logic [11:0] config_dc(logic [27:0] value, int path);
      return value[4 + 12 * path +: 12];
    endfunction

    static function logic [47:0] expected_path(int word, int path, logic [95:0] raw,
                                                  logic [27:0] settings);
      return reference::dac_word(word_log[(word - 2) & MASK], word_log[(word - 1) & MASK],
                      word_log[word & MASK], word_log[(word + 1) & MASK], path,
                      reference::recode_path(raw[48 * path +: 48]), taps, config_mode(settings, path),
                      config_dc(settings, path));
    endfunction

    static function string lanes(logic [47:0] data);
      return $sformatf("%0d %0d %0d %0d", signed'(data[11:0]), signed'(data[23:12]),
                       signed'(data[35:24]), signed'(data[47:36]));
    endfunction

    static function void apply_tap_events(int word);
      tap_event_t item;
      while (tap_events.size() > 0 && tap_events[0].index <= word) begin
        item = tap_events.pop_front();
        case (item.kind)
          EVENT_STROBE: begin
            if (!row_known[item.row])
              fail($sformatf("bench: strobe of row %0d, never written", item.row));
            active_row = item.row;
            active_unity = 1'b0;
          end
          EVENT_PENDING: begin
            if (row_state[item.row] == ROW_PENDING_NEW)
              row_old[item.row] = row_new[item.row];
            row_new[item.row] = item.data;
            row_state[item.row] = ROW_PENDING;
          end
          EVENT_STABLE: begin
            if (row_state[item.row] == ROW_PENDING || row_state[item.row] == ROW_PENDING_NEW)
              row_old[item.row] = row_new[item.row];
            if (item.row == active_row)
              active_unity = 1'b0;
            row_state[item.row] = ROW_STABLE;
            row_alt_valid[item.row] = 1'b0;
          end
          EVENT_UNSURE: begin
            if (row_state[item.row] == ROW_PENDING_NEW)
              row_old[item.row] = row_new[item.row];
            if (row_state[item.row] != ROW_UNKNOWN)
              row_state[item.row] = ROW_STABLE;
            row_alt[item.row] = item.data;
            row_alt_valid[item.row] = 1'b1;
          end
          EVENT_RESET: begin
            active_row = 0;
            active_unity = 1'b1;
          end
          EVENT_CONFIRM: begin
            if (row_alt_valid[item.row])
              row_old[item.row] = row_alt[item.row];
            row_alt_valid[item.row] = 1'b0;
          end
          default: ;
        endcase
      end
    endfunction

    // taps the active row may give: the old row, a second possible old row after a dropped
    // write, and the new row while a write is in flight
    static function int tap_candidates(output logic [95:0] candidate [3], output bit is_new [3],
                                       output bit is_alt [3]);
      int count;
      for (int i = 0; i < 3; i++) begin
        candidate[i] = '0;
        is_new[i] = 1'b0;
        is_alt[i] = 1'b0;
      end
      if (row_state[active_row] == ROW_PENDING_NEW) begin
        candidate[0] = row_new[active_row];
        is_new[0] = 1'b1;
        return 1;
      end

      // after a tx reset row 0 is active with unity taps until a strobe or a hand-over of row 0
      candidate[0] = active_unity ? reference::unity_row() : row_old[active_row];
      count = 1;
      if (row_alt_valid[active_row]) begin
        candidate[count] = row_alt[active_row];
        is_alt[count] = 1'b1;
        count++;
      end
      if (row_state[active_row] == ROW_PENDING) begin
        candidate[count] = row_new[active_row];
        is_new[count] = 1'b1;
        count++;
      end
      return count;
    endfunction

    static function void check_dac(int dac_edge);
      int word;
      logic [95:0] candidate [3];
      bit is_new [3];
      bit is_alt [3];
      int count;
      logic [99:0] seen;
      logic [47:0] expected;
      int last;
      bit all_ok;

      word = dac_edge - latency;
      if (word < check_from_word)
        return;
      apply_tap_events(word);
      checked_word = word;

      // deadlines force the configuration forward
      last = config_value.size() - 1;
      for (int v = config_current + 1; v <= last; v++)
        if (config_deadline[v] <= dac_edge && config_valid[v])
          config_current = v;

      count = tap_candidates(candidate, is_new, is_alt);
      row_log[word & MASK] = active_row;
      taps_log[word & MASK] = candidate[0];
      taps_sure_log[word & MASK] = count == 1;
      seen = dac_log[dac_edge & MASK];

      // after a tx reset the pins carry zero from the first edge
      if (dac_edge >= zero_from_edge && dac_edge <= zero_to_edge) begin
        checks++;
        if (seen !== '0)
          fail($sformatf("dac at edge %0d, in tx reset: a %s mode %0d, b %s mode %0d, expected 0 with mode 0",
                         dac_edge, lanes(seen[47:0]), seen[97:96], lanes(seen[95:48]), seen[99:98]));
        return;
      end

      checks++;
      for (int c = 0; c < count; c++)
        for (int version = config_current; version <= last; version++) begin
          if (config_from[version] > dac_edge)
            break;
          if (!config_valid[version])
            continue;
          all_ok = 1'b1;
          for (int path = 0; path < 2; path++)
            if (expected_path(word, path, candidate[c], config_value[version]) !== seen[48 * path +: 48]
                || config_mode(config_value[version], path) !== seen[96 + 2 * path +: 2])
              all_ok = 1'b0;
          if (all_ok) begin
            config_current = version;
            config_used[version] = 1'b1;
            if (is_new[c] || is_alt[c])
              row_seen_new[active_row] = 1'b1;
            if (is_new[c] && row_state[active_row] == ROW_PENDING)
              row_state[active_row] = ROW_PENDING_NEW;
            taps_log[word & MASK] = candidate[c];
            taps_sure_log[word & MASK] = 1'b1;
            if (word >= window_from && word <= window_to)
              window_words++;
            return;
          end
        end

      for (int path = 0; path < 2; path++) begin
        expected = expected_path(word, path, candidate[0], config_value[config_current]);
        if (expected !== seen[48 * path +: 48] || config_mode(config_value[config_current], path) !== seen[96 + 2 * path +: 2])
          fail($sformatf("dac %s at edge %0d (word sampled at edge %0d, row %0d, %0d tap candidates, config %0d of %0d): expected %s mode %0d, seen %s mode %0d",
                         path == 0 ? "a" : "b", dac_edge, word, active_row, count, config_current, last,
                         lanes(expected), config_mode(config_value[config_current], path),
                         lanes(seen[48 * path +: 48]), seen[96 + 2 * path +: 2]));
      end
    endfunction

    static task bus_idle();
      bus_select = 1'b0;
      bus_trans = 2'b00;
      bus_write = 1'b0;
      bus_size = 3'd2;
      bus_address = '0;
    endtask

    // runs transfers 0..count-1 back to back, each after its gap of idle cycles
    static task ahb_run(int count);
      int next;
      int address_slot;
      int data_slot;
      int gap;
      int guard;
      logic ready;
      logic response;
      logic [31:0] read_data;
      next = 0;
      address_slot = -1;
      data_slot = -1;
      gap = (count > 0) ? transfer_gap[0] : 0;
      guard = 0;
      if (!ahb_start_now)
        @(negedge hclk);
      ahb_start_now = 1'b0;
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      forever begin
        if (h_reset_drive !== 1'b1) begin
          if (address_slot >= 0)
            transfer_response[address_slot] = RESPONSE_ABORTED;
          if (data_slot >= 0)
            transfer_response[data_slot] = RESPONSE_ABORTED;
          for (int i = next; i < count; i++)
            transfer_response[i] = RESPONSE_ABORTED;
          bus_idle();
          return;
        end
        if (address_slot < 0 && next < count && gap == 0) begin
          transfer_version[next] = -1;
          bus_select = 1'b1;
          bus_trans = 2'b10;
          bus_address = transfer_address[next];
          bus_write = transfer_write[next];
          bus_size = transfer_size[next];
          transfer_waits[next] = 0;
          address_slot = next;
          next++;
          if (next < count)
            gap = transfer_gap[next];
        end else if (address_slot < 0) begin
          bus_idle();
          if (gap > 0)
            gap--;
        end
        @(negedge hclk);
        guard++;

        // a rising edge with hresetn low ends every transfer on the bus
        if (hresetn !== 1'b1) begin
          if (address_slot >= 0)
            transfer_response[address_slot] = RESPONSE_ABORTED;
          if (data_slot >= 0) begin
            transfer_response[data_slot] = RESPONSE_ABORTED;
            if (transfer_write[data_slot] && transfer_version[data_slot] >= 0)
              config_valid[transfer_version[data_slot]] = 1'b0;
          end
          for (int i = next; i < count; i++)
            transfer_response[i] = RESPONSE_ABORTED;
          bus_idle();
          return;
        end
        if (guard > 2000) begin
          fail($sformatf("ahb: transfer to 0x%04h never completed", transfer_address[data_slot < 0 ? 0 : data_slot]));
          bus_idle();
          return;
        end
        if (ready === 1'b1) begin
          if (data_slot >= 0) begin
            transfer_response[data_slot] = response ? RESPONSE_ERROR : RESPONSE_OKAY;
            transfer_read[data_slot] = read_data;
            if (response)
              config_refused(data_slot);
            else
              config_taken(data_slot);
          end
          data_slot = address_slot;
          address_slot = -1;
          if (data_slot >= 0 && transfer_write[data_slot]) begin
            bus_wdata = transfer_data[data_slot];
            config_sent(data_slot);
          end
          if (data_slot < 0 && next >= count) begin
            bus_idle();
            return;
          end
        end else if (data_slot >= 0) begin
          transfer_waits[data_slot]++;
        end
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
      end
    endtask

    static task ahb_write(logic [15:0] address, logic [31:0] data, output int response);
      transfer_address[0] = address;
      transfer_write[0] = 1'b1;
      transfer_data[0] = data;
      transfer_size[0] = 3'd2;
      transfer_gap[0] = 0;
      ahb_run(1);
      response = transfer_response[0];
    endtask

    static task ahb_read(logic [15:0] address, output logic [31:0] data, output int response);
      transfer_address[0] = address;
      transfer_write[0] = 1'b0;
      transfer_size[0] = 3'd2;
      transfer_gap[0] = 0;
      ahb_run(1);
      data = transfer_read[0];
      response = transfer_response[0];
    endtask

    static function string response_name(int response);
      return response == RESPONSE_OKAY ? "OKAY" : response == RESPONSE_ERROR ? "ERROR" : "no response";
    endfunction

    static task write_okay(logic [15:0] address, logic [31:0] data);
      int response;
      ahb_write(address, data, response);
      check(response == RESPONSE_OKAY,
            $sformatf("ahb write 0x%04h = 0x%08h: %s, expected OKAY", address, data, response_name(response)));
    endtask

    static task read_okay(logic [15:0] address, output logic [31:0] data);
      int response;
      ahb_read(address, data, response);
      check(response == RESPONSE_OKAY,
            $sformatf("ahb read 0x%04h: %s, expected OKAY", address, response_name(response)));
      check(!$isunknown(data), $sformatf("ahb read 0x%04h: unknown data %h", address, data));
    endtask

    static task write_error(logic [15:0] address, logic [31:0] data, string reason);
      int response;
      ahb_write(address, data, response);
      check(response == RESPONSE_ERROR,
            $sformatf("ahb write 0x%04h (%s): %s, expected ERROR", address, reason, response_name(response)));
    endtask

    static task read_error(logic [15:0] address, string reason);
      int response;
      logic [31:0] data;
      ahb_read(address, data, response);
      check(response == RESPONSE_ERROR,
            $sformatf("ahb read 0x%04h (%s): %s, expected ERROR", address, reason, response_name(response)));
    endtask

    static task read_status(output logic [31:0] status);
      read_okay(REG_STATUS, status);
    endtask

    // waits until none of the bits in mask is set, or fails
    static task wait_status_clear(logic [31:0] mask, real timeout_ns, string what,
                                     output logic [31:0] status);
      real limit;
      limit = $realtime + timeout_ns;
      forever begin
        read_status(status);
        if ((status & mask) == 0)
          return;
        if ($realtime > limit) begin
          fail($sformatf("%s: status 0x%08h still busy after %0.0f ns", what, status, timeout_ns));
          return;
        end
      end
    endtask

    static task wait_tx(int cycles);
      repeat (cycles) @(negedge tx_clk);
    endtask

    static task wait_h(int cycles);
      repeat (cycles) @(negedge hclk);
    endtask

    // registers

    static task write_config(logic [1:0] mode_a, logic [1:0] mode_b, logic [11:0] dc_a,
                                logic [11:0] dc_b);
      int response;
      logic [31:0] status;
      ahb_write(REG_CTRL, {28'd0, mode_b, mode_a}, response);
      check(response == RESPONSE_OKAY, $sformatf("CTRL write: %s", response_name(response)));
      ahb_write(REG_DC_OFFSET, {4'd0, dc_b, 4'd0, dc_a}, response);
      check(response == RESPONSE_OKAY, $sformatf("DC_OFFSET write: %s", response_name(response)));

      // once config_busy reads 0, every DAC word that leaves the pins uses these settings
      wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "configuration transfer", status);
      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
    endtask

    static task stage_row(logic [95:0] raw);
      for (int i = 0; i < 3; i++)
        write_okay(REG_STAGE0 + 16'(4 * i), raw[32 * i +: 32]);
    endtask

    // commit a staged row, with old or new taps allowed until the block reports it done
    static task commit_row(int row, logic [95:0] raw, bit wait_done);
      stage_row(raw);
      write_okay(REG_COMMIT, 32'(row));
      push_tap_event(tx_edge - 8, EVENT_PENDING, row, raw);
      row_content[row] = raw;
      row_known[row] = 1'b1;
      if (wait_done)
        commit_settle(row);
    endtask

    static task commit_settle(int row);
      logic [31:0] status;
      wait_status_clear(32'd1 << COMMIT_BUSY, 4000.0, $sformatf("commit of row %0d", row), status);
      push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, row, '0);
    endtask

    static function logic [95:0] random_row(int spread);
      logic [95:0] raw;
      int value;
      for (int path = 0; path < 2; path++)
        for (int t = 0; t < 4; t++) begin
          if (t == 0)
            value = random_range(600, 1500) * ((random_range(0, 3) == 0) ? -1 : 1);
          else
            value = random_range(-spread, spread);
          raw[48 * path + 12 * t +: 12] = 12'(value);
        end
      return raw;
    endfunction

    // buffer readback

    static function logic [15:0] buffer_address(int buffer, int word, int half);
      return BUFFER_BASE + 16'(buffer * 1024 + 8 * word + 4 * half);
    endfunction

    static task read_buffer_word(int buffer, int word, output logic [63:0] data, output int response);
      logic [31:0] low;
      logic [31:0] high;
      int response_high;
      ahb_read(buffer_address(buffer, word, 0), low, response);
      ahb_read(buffer_address(buffer, word, 1), high, response_high);
      if (response == RESPONSE_OKAY)
        response = response_high;
      data = {high, low};
    endtask

    static function logic [63:0] expected_buffer(int buffer, int reference_start, int feedback_start,
                                                    int word);
      int n;
      n = reference_start + word;
      case (buffer)
        REF_A: return reference::prefilter_a(word_log[n & MASK]);
        REF_B: return reference::prefilter_b(word_log[(n - 1) & MASK], word_log[n & MASK], word_log[(n + 1) & MASK]);
        FB_LOW: return fb_log[(feedback_start + word) & MASK][63:0];
        default: return fb_log[(feedback_start + word) & MASK][127:64];
      endcase
    endfunction

    // the trigger is sent during the write's wait states, so the search for word 0 starts before them
    static task start_capture(output int response);
      capture_trigger_tx = tx_edge;
      capture_trigger_fb = fb_edge;
      ahb_write(REG_CAPTURE, 32'd1, response);
    endtask

    // finds the capture's first reference and feedback words from buffer word 0
    static task locate_capture(output bit found);
      logic [63:0] ref_word [2];
      logic [63:0] fb_word [2];
      int response;
      int match_count;
      found = 1'b0;
      for (int w = 0; w < 2; w++) begin
        read_buffer_word(REF_A, w, ref_word[w], response);
        check(response == RESPONSE_OKAY, $sformatf("REF_A word %0d read: %s", w, response_name(response)));
        read_buffer_word(FB_LOW, w, fb_word[w], response);
        check(response == RESPONSE_OKAY, $sformatf("FB_LO word %0d read: %s", w, response_name(response)));
      end
      capture_reference_start = -1;
      match_count = 0;
      for (int n = capture_trigger_tx - 8; n < capture_trigger_tx + 200 && n < tx_edge - 2; n++)
        if (reference::prefilter_a(word_log[n & MASK]) === ref_word[0]
            && reference::prefilter_a(word_log[(n + 1) & MASK]) === ref_word[1]) begin
          if (match_count == 0)
            capture_reference_start = n;
          match_count++;
        end
      capture_feedback_start = -1;
      for (int j = capture_trigger_fb - 4; j < capture_trigger_fb + 200 && j < fb_edge; j++)
        if (fb_log[j & MASK][63:0] === fb_word[0] && fb_log[(j + 1) & MASK][63:0] === fb_word[1]
            && fb_valid_log[j & MASK]) begin
          capture_feedback_start = j;
          break;
        end
      check(capture_reference_start >= 0,
            $sformatf("REF_A word 0 (%h) matches no prefilter output after the trigger at tx edge %0d",
                      ref_word[0], capture_trigger_tx));
      check(capture_feedback_start >= 0,
            $sformatf("FB_LO word 0 (%h) matches no valid feedback word after the trigger at fb edge %0d",
                      fb_word[0], capture_trigger_fb));
      if (match_count > 1)
        $display("note: REF_A start ambiguous (%0d matches), first taken", match_count);
      found = capture_reference_start >= 0 && capture_feedback_start >= 0;
    endtask

    // the lag that the channel gives for this capture
    static function int true_lag();
      return 8 * capture_reference_start + CHANNEL_DELAY + 8 * latency - 12 * capture_feedback_start;
    endfunction

    // flag_mode 0: the flag must match the strobes seen in the window, 1: must be set, 2: not checked
    static task capture(int flag_mode, output bit ok);
      int response;
      logic [31:0] status;
      logic [31:0] info;
      bit found;
      bit unsure;
      int start;
      ok = 1'b0;
      start_capture(response);
      check(response == RESPONSE_OKAY, $sformatf("CAPTURE write: %s", response_name(response)));
      if (response != RESPONSE_OKAY)
        return;
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      check(status[CAPTURE_DONE] == 1'b1, $sformatf("capture_done not set after a capture, status 0x%08h", status));
      check(status[CAPTURE_ABORTED] == 1'b0, $sformatf("capture_aborted set after a clean capture, status 0x%08h", status));
      write_okay(REG_STATUS, 32'd1 << CAPTURE_DONE);
      read_status(status);
      check(status[CAPTURE_DONE] == 1'b0, "capture_done not cleared by writing 1");
      locate_capture(found);
      if (!found)
        return;
      start = capture_reference_start;
      capture_row = row_log[(start - 2) & MASK];
      capture_raw = taps_log[(start - 2) & MASK];
      unsure = 1'b0;
      for (int n = start - 6; n <= start + 2; n++)
        if (taps_log[n & MASK] !== capture_raw || row_log[n & MASK] != capture_row || !taps_sure_log[n & MASK])
          unsure = 1'b1;
      capture_flag = 1'b0;
      for (int n = start - 2; n <= start + FLAG_WINDOW; n++)
        if (strobe_log[n & MASK])
          capture_flag = 1'b1;
      for (int n = start - 8; n <= start + 2; n++)
        if (strobe_log[n & MASK])
          unsure = 1'b1;
      for (int n = start + FLAG_WINDOW - 8; n <= start + FLAG_WINDOW + 8; n++)
        if (strobe_log[n & MASK])
          unsure = 1'b1;
      if (flag_mode == 0 && unsure)
        fail($sformatf("bench: strobe or tap change too close to the capture start or window end (words from %0d)", start));
      read_okay(REG_CAPTURE_INFO, info);
      if (flag_mode != 2 || !unsure)
        check(info[6:0] == 7'(capture_row),
              $sformatf("CAPTURE_INFO row %0d, expected %0d", info[6:0], capture_row));
      if (flag_mode == 0)
        check(info[8] == capture_flag, $sformatf("CAPTURE_INFO flag %0d, expected %0d", info[8], capture_flag));
      else if (flag_mode == 1)
        check(info[8] == 1'b1, "CAPTURE_INFO flag not set after a strobe in the capture window");
      capture_flag = info[8];
      check(info[10] == 1'b0, "CAPTURE_INFO aborted set after a clean capture");
      ok = 1'b1;
    endtask

    // read words of each buffer and compare with the model
    static task check_buffers(int words_ref, int words_fb);
      logic [63:0] data;
      logic [63:0] expected;
      int response;
      int mismatches;
      mismatches = 0;
      for (int buffer = 0; buffer < 4; buffer++)
        for (int w = 0; w < ((buffer < 2) ? words_ref : words_fb); w++) begin
          read_buffer_word(buffer, w, data, response);
          expected = expected_buffer(buffer, capture_reference_start, capture_feedback_start, w);
          checks++;
          if (response != RESPONSE_OKAY || data !== expected) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("buffer %0d word %0d: %s %h, expected %h (reference start edge %0d, feedback start edge %0d)",
                             buffer, w, response_name(response), data, expected,
                             capture_reference_start, capture_feedback_start));
          end
        end
    endtask

    // lag search from readback: the lag whose pairs give the largest squared correlation
    // between path samples and feedback samples, summed over the two paths
    static task find_lag(int words_ref, int words_fb, output int lag);
      buffer_t ref_a;
      buffer_t ref_b;
      buffer_t fb_low;
      buffer_t fb_high;
      logic [63:0] data;
      int response;
      int m;
      int path;
      int pairs;
      real sample;
      real feedback;
      real product;
      real energy_ref;
      real energy_fb;
      real score;
      real best;
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        ref_a[w] = '0;
        ref_b[w] = '0;
        fb_low[w] = '0;
        fb_high[w] = '0;
      end
      for (int buffer = 0; buffer < 4; buffer++)
        for (int w = 0; w < ((buffer < 2) ? words_ref : words_fb); w++) begin
          read_buffer_word(buffer, w, data, response);
          check(response == RESPONSE_OKAY && data === expected_buffer(buffer, capture_reference_start, capture_feedback_start, w),
                $sformatf("buffer %0d word %0d readback %s %h, expected %h", buffer, w, response_name(response), data,
                          expected_buffer(buffer, capture_reference_start, capture_feedback_start, w)));
          case (buffer)
            REF_A: ref_a[w] = data;
            REF_B: ref_b[w] = data;
            FB_LOW: fb_low[w] = data;
            default: fb_high[w] = data;
          endcase
        end
      best = 0.0;
      lag = 0;
      for (int candidate = CHANNEL_DELAY + 8 * latency - 160; candidate <= CHANNEL_DELAY + 8 * latency + 160; candidate++) begin
        score = 0.0;
        for (int which = 0; which < 2; which++) begin
          product = 0.0;
          energy_ref = 0.0;
          energy_fb = 0.0;
          pairs = 0;
          for (int k = 0; k < 8 * words_fb; k++) begin
            path = reference::pair_path(k, candidate, taps, m);
            if (path == which && m < 4 * words_ref) begin
              sample = real'(reference::buffer_sample(path == 0 ? ref_a : ref_b, m));
              feedback = real'(reference::feedback_sample(fb_low, fb_high, k));
              product += sample * feedback;
              energy_ref += sample * sample;
              energy_fb += feedback * feedback;
              pairs++;
            end
          end
          if (pairs >= 16 && energy_ref > 0.0 && energy_fb > 0.0)
            score += product * product / (energy_ref * energy_fb);
        end
        if (score > best) begin
          best = score;
          lag = candidate;
        end
      end
    endtask

    static function void model_capture_buffers(output buffer_t ref_a, output buffer_t ref_b,
                                                  output buffer_t fb_low, output buffer_t fb_high);
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        ref_a[w] = expected_buffer(REF_A, capture_reference_start, capture_feedback_start, w);
        ref_b[w] = expected_buffer(REF_B, capture_reference_start, capture_feedback_start, w);
        fb_low[w] = expected_buffer(FB_LOW, capture_reference_start, capture_feedback_start, w);
        fb_high[w] = expected_buffer(FB_HIGH, capture_reference_start, capture_feedback_start, w);
      end
    endfunction

    // one model pass; returns 1 when this pass ends the update
    static function bit model_pass(int lag, int mu, int passes, output bit written,
                                      output logic [95:0] updated);
      buffer_t ref_a;
      buffer_t ref_b;
      buffer_t fb_low;
      buffer_t fb_high;
      int pairs [2];
      int expected_pairs;
      written = 1'b0;
      updated = '0;
      if (model_passes_done == 0) begin
        for (int path = 0; path < 2; path++)
          for (int t = 0; t < MAX_TAPS; t++)
            model_gradient[path][t] = 0;
        model_row = capture_row;
        model_raw = capture_raw;
        model_mu = mu;
        model_passes = (passes == 0) ? 1 : passes;
        model_discard = 1'b0;
        model_cancel = 1'b0;
      end else if (capture_row != model_row) begin
        model_discard = 1'b1;
      end
      if (capture_flag)
        model_discard = 1'b1;
      model_capture_buffers(ref_a, ref_b, fb_low, fb_high);
      reference::lms_pass(ref_a, ref_b, fb_low, fb_high, lag, taps, model_gradient, pairs);
      for (int path = 0; path < 2; path++) begin
        expected_pairs = reference::pair_count(lag, taps, path);
        checks++;
        if (pairs[path] != expected_pairs || pairs[path] < 160 || pairs[path] > 172)
          fail($sformatf("model: %0d pairs on path %0d at lag %0d, expected about 171", pairs[path], path, lag));
      end
      model_passes_done++;
      if (model_passes_done < model_passes)
        return 1'b0;
      model_passes_done = 0;
      written = !model_discard && !model_cancel;
      updated = reference::row_update(model_raw, model_gradient, model_mu, taps);
      return 1'b1;
    endfunction

    static task read_result(output logic [95:0] raw);
      logic [31:0] data;
      for (int i = 0; i < 3; i++) begin
        read_okay(REG_RESULT0 + 16'(4 * i), data);
        raw[32 * i +: 32] = data;
      end
    endtask

    static function string raw_text(logic [95:0] raw);
      return $sformatf("A %0d %0d %0d %0d B %0d %0d %0d %0d", reference::raw_tap(raw, 0, 0), reference::raw_tap(raw, 0, 1),
                       reference::raw_tap(raw, 0, 2), reference::raw_tap(raw, 0, 3), reference::raw_tap(raw, 1, 0), reference::raw_tap(raw, 1, 1),
                       reference::raw_tap(raw, 1, 2), reference::raw_tap(raw, 1, 3));
    endfunction

    // one LMS pass on the last capture, checked against the model; commit_mode 1 commits
    // commit_row_number commit_delay hclk cycles into the pass, and 2 does the same near the end of
    // the pass, where the commit may come before or after the write-back request
    static task lms_pass_checked(int lag, int mu, int passes, int commit_mode, int commit_row_number,
                                 logic [95:0] commit_raw, int commit_delay, bit hammer);
      int response;
      logic [31:0] status;
      logic [95:0] updated;
      logic [95:0] result;
      logic [63:0] data;
      bit final_pass;
      bit written;
      bit late;
      int start_edge;
      int passes_before;
      write_okay(REG_LMS_CTRL, {21'd0, 3'(passes), 2'd0, 6'(mu)});
      write_okay(REG_ALIGN, 32'(lag) & 32'h0000_0fff);
      read_status(status);
      check(status[ALIGN_FRESH] == 1'b1, "align_fresh not set by an ALIGN write");
      passes_before = model_passes_done;
      final_pass = model_pass(lag, mu, passes, written, updated);
      late = commit_mode == 2 && commit_row_number == model_row && final_pass && written;
      if (commit_mode == 1 && commit_row_number == model_row) begin
        model_cancel = 1'b1;
        written = 1'b0;
      end
      if (late)
        push_tap_event(tx_edge - 8, EVENT_UNSURE, model_row, updated);
      else if (written)
        push_tap_event(tx_edge - 8, EVENT_PENDING, model_row, updated);
      ahb_write(REG_LMS_START, 32'd1, response);
      check(response == RESPONSE_OKAY, $sformatf("LMS_START after a fresh alignment: %s", response_name(response)));
      start_edge = h_edge;
      read_status(status);
      check(status[ALIGN_FRESH] == 1'b0, "align_fresh still set after LMS_START");
      check(status[LMS_BUSY] == 1'b1, "lms_busy not set by LMS_START");
      if (passes_before > 0)
        check(status[15:12] == 4'(passes_before),
              $sformatf("passes done %0d at the start of pass %0d of an update", status[15:12], passes_before + 1));
      write_error(REG_LMS_START, 32'd1, "LMS_START while the engine is busy");

      // triggers in every phase of the pass are refused, and buffer reads are served
      if (hammer) begin
        for (int i = 0; status[LMS_BUSY]; i++) begin
          write_error(REG_CAPTURE, 32'd1, $sformatf("capture trigger %0d hclk cycles into an LMS pass", h_edge - start_edge));
          read_buffer_word(i % 4, (7 * i) % BUFFER_WORDS, data, response);
          check(response == RESPONSE_OKAY && data === expected_buffer(i % 4, capture_reference_start, capture_feedback_start,
                                                                      (7 * i) % BUFFER_WORDS),
                $sformatf("buffer %0d word %0d read during an LMS pass: %s %h", i % 4, (7 * i) % BUFFER_WORDS,
                          response_name(response), data));
          wait_h(i % 7);
          read_status(status);
        end
      end else begin
        write_error(REG_CAPTURE, 32'd1, "capture trigger during an LMS pass");
      end

      if (commit_mode != 0) begin
        if (stretch_before_commit) begin
          hclk_stretch = 1'b1;
          wait_h(2);
        end
        while (h_edge < start_edge + commit_delay)
          wait_h(1);
        commit_row(commit_row_number, commit_raw, 1'b0);
      end
      wait_status_clear(32'd1 << LMS_BUSY, 20000.0, "LMS pass", status);
      last_pass_cycles = h_edge - start_edge;
      if (commit_mode != 0)
        commit_settle(commit_row_number);
      if (written && !late) begin
        push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, model_row, '0);
        row_content[model_row] = updated;
      end
      read_result(result);
      read_status(status);
      if (late) begin
        check((status[UPDATE_WRITTEN] && !status[UPDATE_CANCELLED] && result === updated)
              || (!status[UPDATE_WRITTEN] && status[UPDATE_CANCELLED] && result === result_raw),
              $sformatf("commit near the end of the last pass: status 0x%08h, RESULT %s, model %s", status,
                        raw_text(result), raw_text(updated)));
        $display("commit %0d hclk cycles into a pass of %0d: update %s", commit_delay, last_pass_cycles,
                 status[UPDATE_WRITTEN] ? "written, then the commit" : "cancelled");
        if (status[UPDATE_WRITTEN])
          result_raw = updated;
        write_okay(REG_STATUS, 32'h0000_00e0);
      end else if (final_pass) begin
        check(status[UPDATE_WRITTEN] == written,
              $sformatf("update_written %0d, model %0d (status 0x%08h)", status[UPDATE_WRITTEN], written, status));
        check(status[UPDATE_DISCARDED] == (model_discard && !model_cancel),
              $sformatf("update_discarded %0d, model %0d (status 0x%08h)", status[UPDATE_DISCARDED],
                        model_discard && !model_cancel, status));
        check(status[UPDATE_CANCELLED] == model_cancel,
              $sformatf("update_cancelled %0d, model %0d (status 0x%08h)", status[UPDATE_CANCELLED], model_cancel, status));
        if (written) begin
          check(result === updated, $sformatf("RESULT %s, model %s", raw_text(result), raw_text(updated)));
          result_raw = updated;
        end else begin
          check(result === result_raw, $sformatf("RESULT changed to %s without a written update", raw_text(result)));
        end
        check(status[15:12] == 4'(model_passes),
              $sformatf("passes done %0d after the last pass of an update of %0d", status[15:12], model_passes));
        write_okay(REG_STATUS, 32'h0000_00e0);
      end else begin
        check(status[15:12] == 4'(model_passes_done),
              $sformatf("passes done %0d, model %0d", status[15:12], model_passes_done));
        check(result === result_raw, "RESULT changed before the last pass of an update");
      end
    endtask

    // one capture, readback, lag search and alignment, then a pass
    static task adapt_step(int words_ref, int words_fb, int mu, int passes);
      bit ok;
      int lag;
      capture(0, ok);
      if (!ok)
        return;
      find_lag(words_ref, words_fb, lag);
      check(lag == true_lag(), $sformatf("lag found %0d, channel gives %0d", lag, true_lag()));
      lms_pass_checked(true_lag(), mu, passes, 0, 0, '0, 0, 1'b0);
    endtask

    // resets

    static task pulse_reset(int domain, int cycles);
      case (domain)
        DOMAIN_TX: begin
          @(negedge tx_clk);
          tx_reset_drive = 1'b0;
          note_tx_reset();
          repeat (cycles) @(negedge tx_clk);
          tx_reset_drive = 1'b1;
          note_tx_release();
        end
        DOMAIN_FB: begin
          @(negedge fb_clk);
          fb_reset_drive = 1'b0;
          repeat (cycles) @(negedge fb_clk);
          fb_reset_drive = 1'b1;
        end
        default: begin
          @(negedge hclk);
          h_reset_drive = 1'b0;
          note_h_reset();
          repeat (cycles) @(negedge hclk);
          h_reset_drive = 1'b1;
        end
      endcase
    endtask

    // the tx side restarts from unity taps and a cleared shadow, and CTRL and DC_OFFSET keep their values
    static function void note_tx_reset();
      int reset_edge;
      reset_edge = tx_edge + 1;
      push_tap_event(reset_edge, EVENT_RESET, 0, '0);
      push_config('0, reset_edge, reset_edge + 12);
      tx_reset_version = config_value.size() - 1;
      zero_from_edge = reset_edge;
      zero_to_edge = reset_edge + 12;
      tx_reset_h_edge = h_edge;
      config_resets++;
      model_passes_done = 0;
    endfunction

    // the shadow is reloaded from CTRL and DC_OFFSET after the release, and from E28 on every DAC
    // word uses them. A write while tx was in reset reaches tx only through that reload.
    static function void note_tx_release();
      int first_edge;
      first_edge = tx_edge + 1;
      for (int v = tx_reset_version + 1; v < config_value.size(); v++)
        config_valid[v] = 1'b0;
      push_config(h_config, first_edge, first_edge + 27);
      tx_reload_deadline = first_edge + 27;
    endfunction

    static function void note_h_reset();
      config_resets++;
      h_config = '0;
      push_config('0, tx_edge, tx_edge + 16);
      result_raw = '0;
      model_passes_done = 0;
    endfunction

    static task reset_all_domains();
      fork
        begin
          tx_reset_drive = 1'b0;
          repeat (TX_RESET_CYCLES) @(negedge tx_clk);
          tx_reset_drive = 1'b1;
        end
        begin
          fb_reset_drive = 1'b0;
          repeat (FB_RESET_CYCLES) @(negedge fb_clk);
          fb_reset_drive = 1'b1;
        end
        begin
          h_reset_drive = 1'b0;
          repeat (H_RESET_CYCLES) @(negedge hclk);
          h_reset_drive = 1'b1;
        end
      join
    endtask

    // latency and profile timing

    static function bit word_matches(int word, int dac_edge, logic [95:0] raw, logic [27:0] settings);
      logic [99:0] seen;
      seen = dac_log[dac_edge & MASK];
      for (int path = 0; path < 2; path++)
        if (expected_path(word, path, raw, settings) !== seen[48 * path +: 48]
            || config_mode(settings, path) !== seen[96 + 2 * path +: 2])
          return 1'b0;
      return 1'b1;
    endfunction

    static task find_latency(int first_word);
      int found;
      found = -1;
      for (int d = 1; d <= 24 && found < 0; d++) begin
        bit all;
        all = 1'b1;
        for (int n = first_word; n < first_word + 24; n++)
          if (!word_matches(n, n + d, reference::unity_row(), '0))
            all = 1'b0;
        if (all)
          found = d;
      end
      if (found < 0) begin
        fail($sformatf("no latency from 1 to 24 cycles gives the model's DAC words (unity taps) for words from edge %0d",
                       first_word));
        for (int n = first_word; n < first_word + 4; n++)
          $display("  word %0d: model a %s, dac at +8: a %s", n,
                   lanes(expected_path(n, 0, reference::unity_row(), '0)), lanes(dac_log[(n + 8) & MASK][47:0]));
        latency = 8;
      end else begin
        latency = found;
      end
      check(latency <= MAX_SAMPLE_LATENCY, $sformatf("sample latency %0d cycles exceeds %0d", latency, MAX_SAMPLE_LATENCY));
    endtask

    // first word after a strobe at edge that uses the new taps, relative to the strobe edge
    static function int strobe_offset(int strobe_edge, logic [95:0] old_raw, logic [95:0] new_raw,
                                         logic [27:0] settings);
      int first_new;
      first_new = -99;
      for (int n = strobe_edge - 6; n <= strobe_edge + 12; n++) begin
        bit old_ok;
        bit new_ok;
        old_ok = word_matches(n, n + latency, old_raw, settings);
        new_ok = word_matches(n, n + latency, new_raw, settings);
        if (first_new == -99) begin
          if (new_ok && !old_ok)
            first_new = n;
          else if (!old_ok)
            return -98;
        end else if (!new_ok) begin
          return -97;
        end
      end
      return first_new == -99 ? -99 : first_new - strobe_edge;
    endfunction

    // start of every run: reset, rows, latency and strobe timing, then the checker
    static task start_run();
      logic [31:0] data;
      logic [31:0] status;
      int strobe_edge;
      int offset;
      int first_word;
      bit found;

      activity = "start-up";
      bus_select = 1'b0;
      bus_trans = 2'b00;
      bus_write = 1'b0;
      bus_size = 3'd2;
      bus_address = '0;
      bus_wdata = '0;
      tx_reset_drive = 1'b0;
      fb_reset_drive = 1'b0;
      h_reset_drive = 1'b0;
      @(posedge tx_clk);
      reset_all_domains();
      wait_h(6);

      read_okay(REG_ID, data);
      check(data[31:16] == 16'h5458, $sformatf("ID 0x%08h", data));
      taps = int'(data[3:0]);
      check(taps >= 2 && taps <= 4, $sformatf("TAPS %0d from ID out of 2..4", taps));
      if (taps < 2 || taps > 4)
        taps = 3;
      $display("TAPS %0d", taps);
      wait_status_clear(32'h0000_0e00, 400.0, "domains leaving reset and the settings reloaded", status);
      check((status & 32'h0000_ffff) == 0, $sformatf("STATUS after reset 0x%08h", status));
      read_okay(REG_LMS_CTRL, data);
      check(data[5:0] == 6'd32 && data[10:8] == 3'd3, $sformatf("LMS_CTRL reset value 0x%08h", data));
      read_okay(REG_CTRL, data);
      check(data == 0, $sformatf("CTRL reset value 0x%08h", data));

      stimulus_mode = 1;
      first_word = tx_edge + 12;
      for (int r = 1; r <= 8; r++)
        commit_row(r, random_row(300), 1'b1);
      while (tx_edge < first_word + 24 + 30)
        wait_tx(1);
      find_latency(first_word);

      // strobe timing from the first strobe
      activity = "strobe timing from the first strobe";
      strobe_edge = tx_edge + 6;
      strobe_at(strobe_edge, 1);
      while (tx_edge < strobe_edge + latency + 20)
        wait_tx(1);
      offset = strobe_offset(strobe_edge, reference::unity_row(), row_content[1], '0);
      if (offset < -90) begin
        fail($sformatf("strobe at edge %0d: no single switch from unity to row 1 taps (code %0d)", strobe_edge, offset));
        offset = 0;
      end
      strobe_lag = offset;
      profile_latency = offset + latency - STAGES_AFTER_PRODUCTS;
      $display("sample latency %0d cycles, strobe acts on the word sampled %0d cycles after it, profile latency %0d",
               latency, strobe_lag, profile_latency);
      check(profile_latency <= MAX_PROFILE_LATENCY,
            $sformatf("profile latency %0d cycles exceeds %0d", profile_latency, MAX_PROFILE_LATENCY));

      active_row = 1;
      active_unity = 1'b0;
      checked_word = tx_edge - latency;
      check_from_word = checked_word + 1;
      strobes_to_checker = 1'b1;
      check_enabled = 1'b1;
    endtask

    static task init_state();
      errors = 0;
      checks = 0;
      taps = 3;
      stimulus_state = 64'h2545_f491_4f6c_dd1d;
      main_state = 64'h9e37_79b9_7f4a_7c15;
      stimulus_mode = 0;
      valid_percent = 100;
      full_scale_percent = 5;
      tx_low_edge = 0;
      tx_release_edge = 0;
      drive_in_reset = 1'b0;
      drive_after_release = 1'b0;
      strobes_to_checker = 1'b0;
      fb_valid_percent = 100;
      fb_valid_force_low = 1'b0;
      ahb_start_now = 1'b0;
      checked_word = -1000;
      strobe_lag = 0;
      latency = 8;
      profile_latency = 0;
      check_enabled = 1'b0;
      check_from_word = 0;
      active_row = 0;
      active_unity = 1'b1;
      zero_from_edge = -1000;
      zero_to_edge = -1000;
      window_words = 0;
      window_from = 0;
      window_to = -1;
      h_config = '0;
      config_resets = 0;
      tx_reset_h_edge = -1000;
      tx_reset_version = 0;
      tx_reload_deadline = -1000;
      config_current = 0;
      push_config('0, -1000, -1000);
      capture_flag = 1'b0;
      capture_row = 0;
      capture_raw = reference::unity_row();
      model_passes_done = 0;
      model_discard = 1'b0;
      model_cancel = 1'b0;
      result_raw = '0;
      for (int r = 0; r < 128; r++) begin
        row_old[r] = '0;
        row_new[r] = '0;
        row_state[r] = ROW_UNKNOWN;
        row_content[r] = '0;
        row_known[r] = 1'b0;
        row_alt[r] = '0;
        row_alt_valid[r] = 1'b0;
        row_seen_new[r] = 1'b0;
      end
      for (int i = 0; i < RING; i++) begin
        word_log[i] = '0;
        driven_word_log[i] = '0;
        driven_valid_log[i] = 1'b0;
        strobe_log[i] = 1'b0;
        fb_log[i] = '0;
        fb_valid_log[i] = 1'b0;
        dac_log[i] = '0;
        taps_log[i] = '0;
        row_log[i] = 0;
        taps_sure_log[i] = 1'b0;
      end
    endtask

    static function int random_known_row();
      int row;
      row = random_range(1, 8);
      return row;
    endfunction

    static task random_config();
      write_config(2'(random_range(0, 3)), 2'(random_range(0, 3)), 12'(random_range(-300, 300)),
                   12'(random_range(-300, 300)));
    endtask

    // strobes at random times while background_running
    static task strobe_traffic(int per_thousand);
      int next;
      while (background_running) begin
        @(negedge tx_clk);
        if (random_range(0, 999) < per_thousand) begin
          next = tx_edge + 3;
          strobe_at(next, random_known_row());
          if (random_range(0, 3) == 0)
            strobe_at(next + 1, random_known_row());
        end
      end
    endtask

    static task check_config_registers();
      logic [31:0] data;
      read_okay(REG_CTRL, data);
      check(data == {28'd0, h_config[3:0]}, $sformatf("CTRL read 0x%08h, written 0x%01h", data, h_config[3:0]));
      read_okay(REG_DC_OFFSET, data);
      check(data == {4'd0, h_config[27:16], 4'd0, h_config[15:4]},
            $sformatf("DC_OFFSET read 0x%08h, written dc_a %0d dc_b %0d", data, signed'(h_config[15:4]),
                      signed'(h_config[27:16])));
    endtask

    static task wait_checker(int word);
      while (checked_word < word)
        wait_tx(1);
    endtask

    // workload: sustained random waveform, strobes and register traffic

    static task run_workload();
      logic [31:0] data;
      logic [31:0] status;
      int window;
      bit ok;
      real samples_per_cycle;
      watchdog_ns = $realtime + 30000.0;
      activity = "sustained workload";
      window = 4000;
      valid_percent = 100;
      full_scale_percent = 5;
      window_from = tx_edge + 2;
      window_to = window_from + window - 1;
      window_words = 0;
      background_running = 1'b1;
      fork
        strobe_traffic(12);
        begin
          while (tx_edge < window_to) begin
            case (random_range(0, 11))
              0, 1, 2: random_config();
              3: check_config_registers();
              4: begin
                read_okay(REG_ID, data);
                read_status(status);
              end
              5: commit_row(random_range(1, 8), random_row(300), 1'b1);
              6: begin
                capture(2, ok);
                if (ok)
                  check_buffers(2, 2);
              end
              default: wait_h(random_range(1, 30));
            endcase
          end
          background_running = 1'b0;
        end
      join
      wait_checker(window_to);
      samples_per_cycle = 8.0 * real'(window_words) / real'(window);
      check(window_words == window, $sformatf("%0d of %0d DAC words in the window matched the model", window_words, window));

      // gaps in the input and full-scale words
      activity = "gaps in the input and full-scale words";
      valid_percent = 70;
      full_scale_percent = 50;
      background_running = 1'b1;
      fork
        strobe_traffic(20);
        begin
          repeat (6)
            random_config();
          wait_tx(300);
          background_running = 1'b0;
        end
      join
      valid_percent = 100;
      full_scale_percent = 5;
      wait_tx(latency + 10);
      $display("FIGURE dac_samples_per_cycle %0.3f", samples_per_cycle);
      $display("FIGURE sample_latency_cycles %0d", latency);
      $display("FIGURE profile_latency_cycles %0d", profile_latency);
    endtask

    static task strobe_and_measure(int edge_number, int row, logic [27:0] settings, string what);
      logic [95:0] old_raw;
      int offset;
      old_raw = row_content[last_strobed_row];
      strobe_at(edge_number, row);
      while (tx_edge < edge_number + latency + 16)
        wait_tx(1);
      offset = strobe_offset(edge_number, old_raw, row_content[row], settings);
      check(offset == strobe_lag,
            $sformatf("%s: strobe of row %0d at edge %0d took effect on the word %0d cycles after it, expected %0d",
                      what, row, edge_number, offset, strobe_lag));
      last_strobed_row = row;
    endtask

    static task run_profiles();
      int edge_number;
      int row;
      logic [95:0] raw;
      logic [95:0] staged;
      logic [31:0] status;
      watchdog_ns = $realtime + 40000.0;
      last_strobed_row = 1;

      // each phase of the 12-edge pattern that tx_clk, fb_clk and hclk repeat
      activity = "each phase of the 12-edge pattern that tx_clk, fb_clk and hclk repeat";
      for (int phase = 0; phase < 12; phase++) begin
        edge_number = tx_edge + 6;
        while (edge_number % 12 != phase)
          edge_number++;
        row = 2 + phase % 7;
        if (row == last_strobed_row)
          row = 1;
        strobe_and_measure(edge_number, row, '0, $sformatf("phase %0d", phase));
      end

      // strobes in consecutive cycles, in order
      activity = "strobes in consecutive cycles, in order";
      edge_number = tx_edge + 6;
      for (int i = 0; i < 24; i++)
        strobe_at(edge_number + i, random_known_row());
      strobe_at(edge_number + 24, 3);
      wait_tx(60);
      last_strobed_row = 3;

      // strobes of a row during its write-back read the handed-over copy
      activity = "strobes of a row during its write-back read the handed-over copy";
      for (int variant = 0; variant < 3; variant++) begin
        row = 5 + variant;
        strobe_at(tx_edge + 4, row);
        wait_tx(20);
        raw = random_row(300);
        stage_row(raw);
        row_seen_new[row] = 1'b0;
        background_running = 1'b1;
        fork
          begin
            int k;
            k = 0;
            while (background_running) begin
              @(negedge tx_clk);
              k++;
              if (variant == 0 || k % 3 != 0)
                strobe_at(tx_edge + 3, row);
              else
                strobe_at(tx_edge + 3, 2);
            end
          end
          begin
            write_okay(REG_COMMIT, 32'(row));
            push_tap_event(tx_edge - 8, EVENT_PENDING, row, raw);
            row_content[row] = raw;
            wait_status_clear(32'd1 << COMMIT_BUSY, 4000.0, "commit under strobes", status);
            push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, row, '0);
            background_running = 1'b0;
          end
        join
        wait_tx(latency + 8);
        check(row_seen_new[row], $sformatf("row %0d: no word used the new taps before its commit completed", row));
        strobe_at(tx_edge + 4, 1);
        wait_tx(20);
      end

      // a commit to the active row takes effect without a strobe
      activity = "a commit to the active row takes effect without a strobe";
      for (int variant = 0; variant < 2; variant++) begin
        row = 2 + variant;
        strobe_at(tx_edge + 4, row);
        wait_tx(30);
        row_seen_new[row] = 1'b0;
        commit_row(row, random_row(300), 1'b1);
        wait_tx(latency + 8);
        check(row_seen_new[row], $sformatf("commit to active row %0d: taps did not change before the commit completed", row));
      end
      wait_tx(40);
    endtask

    static task run_adapt();
      bit ok;
      int lag;
      int pairs;
      int row;
      int distance_before;
      int distance_after;
      logic [95:0] raw;
      watchdog_ns = $realtime + 300000.0;
      row = 2;
      raw = '0;
      raw[11:0] = 12'd880;
      raw[23:12] = 12'd60;
      raw[35:24] = -12'sd30;
      raw[47:36] = 12'd10;
      raw[59:48] = 12'd1180;
      raw[71:60] = -12'sd90;
      raw[83:72] = 12'd40;
      raw[95:84] = -12'sd20;

      // pair count per capture, for every TAPS and every lag from 0 to 511
      activity = "pair count per capture";
      for (int count_taps = 2; count_taps <= 4; count_taps++)
        for (int candidate = 0; candidate < 512; candidate++)
          for (int path = 0; path < 2; path++) begin
            pairs = reference::pair_count(candidate, count_taps, path);
            if (pairs < 169 || pairs > 171)
              fail($sformatf("model: %0d pairs on path %0d at lag %0d with %0d taps, expected 169 to 171", pairs, path,
                             candidate, count_taps));
          end
      checks++;

      // refused before any capture
      activity = "refused before any capture";
      write_okay(REG_ALIGN, 32'd100);
      write_error(REG_LMS_START, 32'd1, "LMS_START before any capture since reset");
      commit_row(row, raw, 1'b1);
      strobe_at(tx_edge + 4, row);
      wait_tx(40);

      // first capture: the four buffers in full, then refused passes
      activity = "first capture: the four buffers in full, then refused passes";
      capture(0, ok);
      if (!ok)
        return;
      check_buffers(BUFFER_WORDS, BUFFER_WORDS);
      write_error(REG_LMS_START, 32'd1, "LMS_START without an alignment written after the capture");
      find_lag(32, 32, lag);
      check(lag == true_lag(), $sformatf("lag found %0d, channel gives %0d", lag, true_lag()));
      write_okay(REG_ALIGN, 32'(lag));
      capture(0, ok);
      write_error(REG_LMS_START, 32'd1, "LMS_START with an alignment written before the last capture");
      find_lag(32, 32, lag);
      check(lag == true_lag(), $sformatf("lag found %0d, channel gives %0d", lag, true_lag()));

      // an update at the default three passes, the row written back and used after a strobe
      activity = "an update at the default three passes, the row written back and used after a strobe";
      lms_pass_checked(lag, 26, 3, 0, 0, '0, 0, 1'b0);
      adapt_step(32, 32, 26, 3);
      adapt_step(32, 32, 26, 3);
      strobe_at(tx_edge + 4, 3);
      wait_tx(30);
      strobe_at(tx_edge + 4, row);
      wait_tx(40);

      // twenty captures at random trigger times, two passes an update
      activity = "twenty captures at random trigger times, two passes an update";
      distance_before = tap_distance(row_content[row]);
      for (int i = 0; i < 20; i++) begin
        wait_h(random_range(0, 40));
        adapt_step(24, 32, 25, 2);
      end
      distance_after = tap_distance(row_content[row]);
      $display("distance from unity taps: %0d before, %0d after twenty captures", distance_before, distance_after);
      check(distance_after * 4 < distance_before,
            $sformatf("taps did not converge: distance %0d before, %0d after", distance_before, distance_after));
    endtask

    // requests that meet during adaptation
    static task run_collisions();
      bit ok;
      int lag;
      int response;
      logic [31:0] status;
      logic [31:0] info;
      logic [95:0] raw;
      logic [95:0] staged;
      int row;
      int pass_length;
      bit gap;
      watchdog_ns = $realtime + 300000.0;
      row = 2;
      raw = '0;
      raw[11:0] = 12'd900;
      raw[23:12] = 12'd60;
      raw[35:24] = -12'sd30;
      raw[59:48] = 12'd1150;
      raw[71:60] = -12'sd40;
      raw[83:72] = 12'd20;
      commit_row(row, raw, 1'b1);
      strobe_at(tx_edge + 4, row);
      wait_tx(40);

      // a strobe in a capture window discards the update
      activity = "a strobe in a capture window discards the update";
      capture_with_strobe(row, row, ok);
      find_lag(32, 32, lag);
      lms_pass_checked(lag, 26, 2, 0, 0, '0, 0, 1'b1);
      adapt_step(32, 32, 26, 2);

      // a change of row between passes discards the update
      activity = "a change of row between passes discards the update";
      adapt_step(32, 32, 26, 2);
      strobe_at(tx_edge + 4, 3);
      wait_tx(40);
      adapt_step(32, 32, 26, 2);
      strobe_at(tx_edge + 4, row);
      wait_tx(40);

      // a commit of the active row during a capture flags it, as a strobe would
      activity = "a commit of the active row during a capture flags it, as a strobe would";
      capture_with_commit(row, ok);
      find_lag(32, 32, lag);
      lms_pass_checked(lag, 26, 1, 0, 0, '0, 0, 1'b0);

      // a commit to the adapted row between passes cancels the update
      activity = "a commit to the adapted row between passes cancels the update";
      adapt_step(32, 32, 26, 2);
      raw[11:0] = 12'd950;
      commit_row(row, raw, 1'b1);
      model_cancel = 1'b1;
      adapt_step(32, 32, 26, 2);

      // a commit during the first and during the last pass cancels it as well
      activity = "a commit during the first and during the last pass cancels it as well";
      capture(0, ok);
      find_lag(32, 32, lag);
      raw[23:12] = 12'd30;
      lms_pass_checked(lag, 26, 1, 1, row, raw, 40, 1'b0);
      adapt_step(32, 32, 26, 2);
      capture(0, ok);
      find_lag(32, 32, lag);
      raw[23:12] = 12'd40;
      lms_pass_checked(lag, 26, 2, 1, row, raw, 40, 1'b0);

      // a commit to another row leaves the update alone
      activity = "a commit to another row leaves the update alone";
      adapt_step(32, 32, 26, 2);
      capture(0, ok);
      find_lag(32, 32, lag);
      lms_pass_checked(lag, 26, 2, 1, 6, random_row(200), 40, 1'b0);

      // a commit to the captured row after its capture and before the first pass is not seen, so
      // the update starts from the taps latched at that capture, not from the committed ones
      activity = "a commit to the captured row before the first pass";
      adapt_step(32, 32, 26, 1);
      capture(0, ok);
      find_lag(32, 32, lag);
      raw = row_content[row];
      raw[23:12] = raw[23:12] + 12'd37;
      raw[71:60] = raw[71:60] - 12'd29;
      commit_row(row, raw, 1'b1);
      wait_tx(40);
      lms_pass_checked(lag, 26, 3, 0, 0, '0, 0, 1'b0);
      adapt_step(32, 32, 26, 3);
      adapt_step(32, 32, 26, 3);

      // a commit of another row that reaches fb with the write-back request is served first, then
      // the write-back; hclk is stretched once in each pass so that the commit's arrival moves onto
      // the fb_clk edges that an hclk-aligned write cannot otherwise reach
      activity = "a commit of another row that meets the write-back request";
      capture(0, ok);
      find_lag(32, 32, lag);
      lms_pass_checked(lag, 26, 1, 0, 0, '0, 0, 1'b0);
      pass_length = last_pass_cycles;
      stretch_before_commit = 1'b1;
      for (int delay = pass_length - 44; delay <= pass_length - 20; delay++)
        lms_pass_checked(lag, 26, 1, 1, 6, random_row(200), delay, 1'b0);
      stretch_before_commit = 1'b0;

      // commits near the end of the last pass, before or after its write-back request
      activity = "commits near the end of the last pass, before or after its write-back request";
      for (int i = 0; i < 6; i++) begin
        capture(0, ok);
        find_lag(32, 32, lag);
        raw[35:24] = 12'(-40 - i);
        lms_pass_checked(lag, 26, 1, 2, row, raw, last_pass_cycles - 2 - 3 * i, 1'b0);
      end

      // a row is unchanged until its commit, whatever was staged
      activity = "a row is unchanged until its commit, whatever was staged";
      staged = random_row(300);
      for (int i = 0; i < 3; i++) begin
        write_okay(REG_STAGE0 + 16'(4 * i), staged[32 * i +: 32]);
        strobe_at(tx_edge + 4, 5);
        strobe_at(tx_edge + 9, 4);
        wait_tx(30);
      end
      write_okay(REG_COMMIT, 32'd4);
      push_tap_event(tx_edge - 8, EVENT_PENDING, 4, staged);
      row_content[4] = staged;
      commit_settle(4);
      strobe_at(tx_edge + 4, 5);
      strobe_at(tx_edge + 12, 4);
      wait_tx(40);
      strobe_at(tx_edge + 4, row);
      wait_tx(40);

      // the feedback capture waits for valid data and records gaps
      activity = "the feedback capture waits for valid data and records gaps";
      fb_valid_force_low = 1'b1;
      start_capture(response);
      check(response == RESPONSE_OKAY, "CAPTURE write with feedback invalid");
      repeat (40) @(negedge fb_clk);
      fb_valid_percent = 90;
      fb_valid_force_low = 1'b0;
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture with feedback gaps", status);
      check(status[CAPTURE_DONE], "capture with feedback gaps did not finish");
      locate_capture(ok);
      fb_valid_percent = 100;
      if (ok) begin
        check(capture_feedback_start > capture_trigger_fb + 36,
              $sformatf("feedback capture started at fb edge %0d, before valid data at %0d", capture_feedback_start,
                        capture_trigger_fb + 40));
        gap = 1'b0;
        for (int j = capture_feedback_start; j < capture_feedback_start + BUFFER_WORDS; j++)
          if (!fb_valid_log[j & MASK])
            gap = 1'b1;
        read_okay(REG_CAPTURE_INFO, info);
        check(info[9] == gap, $sformatf("CAPTURE_INFO fb_gap %0d, expected %0d", info[9], gap));
        check_buffers(8, BUFFER_WORDS);
      end
      write_okay(REG_STATUS, 32'h0000_00e6);
    endtask

    // a capture with a strobe of strobe_row (or, for capture_with_commit, a commit of the active
    // row) well inside its flag window
    static task capture_with_strobe(int row, int strobe_row, output bit ok);
      int response;
      logic [31:0] status;
      logic [31:0] info;
      bit found;
      ok = 1'b0;
      start_capture(response);
      check(response == RESPONSE_OKAY, "CAPTURE write");
      strobe_at(tx_edge + 60, strobe_row);
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      locate_capture(found);
      if (!found)
        return;
      capture_row = row;
      capture_raw = row_content[row];
      capture_flag = 1'b1;
      read_okay(REG_CAPTURE_INFO, info);
      check(info[8] == 1'b1, "CAPTURE_INFO flag not set after a strobe inside the capture window");
      check(info[6:0] == 7'(row), $sformatf("CAPTURE_INFO row %0d, expected %0d", info[6:0], row));
      write_okay(REG_STATUS, 32'd1 << CAPTURE_DONE);
      ok = 1'b1;
    endtask

    static task capture_with_commit(int row, output bit ok);
      int response;
      logic [31:0] status;
      logic [31:0] info;
      logic [95:0] raw;
      bit found;
      ok = 1'b0;
      raw = row_content[row];
      raw[47:36] = raw[47:36] + 12'd3;
      stage_row(raw);
      capture_raw = row_content[row];
      start_capture(response);
      check(response == RESPONSE_OKAY, "CAPTURE write");
      write_okay(REG_COMMIT, 32'(row));
      push_tap_event(tx_edge - 8, EVENT_PENDING, row, raw);
      row_content[row] = raw;
      commit_settle(row);
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      locate_capture(found);
      if (!found)
        return;
      capture_row = row;
      capture_flag = 1'b1;
      read_okay(REG_CAPTURE_INFO, info);
      check(info[8] == 1'b1, "CAPTURE_INFO flag not set after a commit of the active row inside the capture window");
      write_okay(REG_STATUS, 32'd1 << CAPTURE_DONE);
      ok = 1'b1;
    endtask

    // squared distance of a row's taps from unity
    static function int tap_distance(logic [95:0] raw);
      int sum;
      sum = 0;
      for (int path = 0; path < 2; path++)
        for (int t = 0; t < taps; t++)
          sum += (reference::raw_tap(raw, path, t) - (t == 0 ? 1024 : 0)) ** 2;
      return sum;
    endfunction

    // AHB responses

    static task raw_cycle(logic select, logic [1:0] trans, logic write, logic [15:0] address, logic [31:0] data);
      @(negedge hclk);
      bus_select = select;
      bus_trans = trans;
      bus_write = write;
      bus_address = address;
      bus_size = 3'd2;
      @(negedge hclk);
      bus_select = 1'b0;
      bus_trans = 2'b00;
      bus_wdata = data;
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("htrans %b hsel %b: response hreadyout %b hresp %b, expected OKAY without wait", trans,
                      select, hreadyout, hresp));
      @(negedge hclk);
    endtask

    static task run_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [15:0] address;
      int response;
      bit ok;
      logic [15:0] unmapped [12];
      logic [95:0] result;
      int start_edge;
      watchdog_ns = $realtime + 60000.0;

      // unmapped addresses
      activity = "unmapped addresses";
      unmapped = '{16'h0040, 16'h0044, 16'h00fc, 16'h0100, 16'h0400, 16'h0800, 16'h0ffc, 16'h2000,
                   16'h4000, 16'h8000, 16'hc000, 16'hfffc};
      foreach (unmapped[i]) begin
        read_error(unmapped[i], "unmapped");
        write_error(unmapped[i], 32'hffff_ffff, "unmapped");
      end

      // unaligned and narrow transfers
      activity = "unaligned and narrow transfers";
      write_okay(REG_STAGE0, 32'h1234_5678);
      for (int offset = 1; offset < 4; offset++) begin
        read_error(REG_ID + 16'(offset), "unaligned");
        write_error(REG_STAGE0 + 16'(offset), 32'hdead_beef, "unaligned");
        read_error(BUFFER_BASE + 16'(offset), "unaligned buffer read");
      end
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          transfer_address[0] = REG_STAGE0;
          transfer_write[0] = 1'b1;
          transfer_data[0] = 32'hcafe_f00d;
          transfer_size[0] = 3'(size);
          transfer_gap[0] = 0;
          ahb_run(1);
          check(transfer_response[0] == RESPONSE_ERROR, $sformatf("write of size %0d: %s, expected ERROR", size,
                                                                 response_name(transfer_response[0])));
          transfer_write[0] = 1'b0;
          transfer_address[0] = (size % 2 == 0) ? REG_ID : BUFFER_BASE;
          ahb_run(1);
          check(transfer_response[0] == RESPONSE_ERROR, $sformatf("read of size %0d: %s, expected ERROR", size,
                                                                 response_name(transfer_response[0])));
        end
      read_okay(REG_STAGE0, data);
      check(data == 32'h1234_5678, $sformatf("STAGE0 0x%08h after refused writes, expected 0x12345678", data));

      // idle, busy and deselected transfers
      activity = "idle, busy and deselected transfers";
      raw_cycle(1'b1, 2'b00, 1'b1, REG_STAGE0, 32'h0);
      raw_cycle(1'b1, 2'b01, 1'b1, REG_STAGE0, 32'h0);
      raw_cycle(1'b0, 2'b10, 1'b1, REG_STAGE0, 32'h0);
      read_okay(REG_STAGE0, data);
      check(data == 32'h1234_5678, $sformatf("STAGE0 0x%08h after idle, busy and deselected writes", data));

      // write-only registers read as zero, read-write registers keep their fields
      activity = "write-only registers read as zero, read-write registers keep their fields";
      read_okay(REG_CAPTURE, data);
      check(data == 0, $sformatf("CAPTURE reads 0x%08h", data));
      read_okay(REG_LMS_START, data);
      check(data == 0, $sformatf("LMS_START reads 0x%08h", data));
      read_okay(REG_COMMIT, data);
      check(data == 0, $sformatf("COMMIT reads 0x%08h", data));
      for (int i = 0; i < 3; i++) begin
        write_okay(REG_STAGE0 + 16'(4 * i), 32'hffff_ffff);
        read_okay(REG_STAGE0 + 16'(4 * i), data);
        check(data == 32'hffff_ffff, $sformatf("STAGE%0d 0x%08h", i, data));
        write_okay(REG_STAGE0 + 16'(4 * i), 32'h0);
      end
      write_okay(REG_LMS_CTRL, 32'hffff_ffff);
      read_okay(REG_LMS_CTRL, data);
      check(data == 32'h0000_073f, $sformatf("LMS_CTRL 0x%08h after writing ones", data));
      write_okay(REG_LMS_CTRL, 32'h0000_0320);
      write_okay(REG_ALIGN, 32'hffff_ffff);
      read_okay(REG_ALIGN, data);
      check(data == 32'h0000_0fff, $sformatf("ALIGN 0x%08h after writing ones", data));
      write_config(2'd3, 2'd3, 12'hfff, 12'hfff);
      check_config_registers();
      write_config(2'd0, 2'd0, 12'd0, 12'd0);

      // W1C and read-only status bits
      activity = "W1C and read-only status bits";
      capture(2, ok);
      start_capture(response);
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      check(status[CAPTURE_DONE], "capture_done not set");
      write_okay(REG_STATUS, 32'hffff_fffd);
      read_status(status);
      check(status[CAPTURE_DONE], "capture_done cleared by writing 0 to it");
      write_okay(REG_STATUS, 32'd1 << CAPTURE_DONE);
      read_status(status);
      check(!status[CAPTURE_DONE], "capture_done not cleared by writing 1");
      locate_capture(ok);

      // wait states of each class, and a CTRL write while a bundle crosses
      activity = "wait states of each class, and a CTRL write while a bundle crosses";
      read_okay(buffer_address(REF_B, 3, 1), data);
      check(transfer_waits[0] >= 9 && transfer_waits[0] <= 10,
            $sformatf("buffer read after %0d wait states, expected 9 or 10", transfer_waits[0]));
      write_okay(REG_CAPTURE, 32'h0000_0002);
      check(transfer_waits[0] == 1, $sformatf("CAPTURE write of 0 after %0d wait states, expected 1", transfer_waits[0]));
      start_capture(response);
      check(response == RESPONSE_OKAY && transfer_waits[0] >= 5 && transfer_waits[0] <= 6,
            $sformatf("CAPTURE write: %s after %0d wait states, expected OKAY after 5 or 6", response_name(response),
                      transfer_waits[0]));
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      write_okay(REG_STATUS, 32'h0000_00e6);
      locate_capture(ok);
      write_okay(REG_LMS_CTRL, 32'h0000_0120);
      write_okay(REG_ALIGN, 32'(true_lag()));
      write_okay(REG_LMS_START, 32'h0000_0000);
      check(transfer_waits[0] == 1, $sformatf("LMS_START write of 0 after %0d wait states, expected 1", transfer_waits[0]));
      begin
        bit written;
        logic [95:0] updated;
        model_passes_done = 0;
        void'(model_pass(true_lag(), 32, 1, written, updated));
        if (written)
          push_tap_event(tx_edge - 8, EVENT_PENDING, model_row, updated);
        write_okay(REG_LMS_START, 32'd1);
        check(transfer_waits[0] >= 5 && transfer_waits[0] <= 6,
              $sformatf("LMS_START write after %0d wait states, expected 5 or 6", transfer_waits[0]));
        wait_status_clear(32'd1 << LMS_BUSY, 20000.0, "LMS pass", status);
        if (written) begin
          push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, model_row, '0);
          row_content[model_row] = updated;
          result_raw = updated;
        end
        write_okay(REG_STATUS, 32'h0000_00e0);
        write_okay(REG_LMS_CTRL, 32'h0000_0320);
      end
      start_edge = tx_edge;
      for (int i = 0; i < 2; i++) begin
        transfer_address[i] = REG_CTRL;
        transfer_write[i] = 1'b1;
        transfer_data[i] = 32'(i + 1);
        transfer_size[i] = 3'd2;
        transfer_gap[i] = 0;
      end
      ahb_run(2);
      check(transfer_response[0] == RESPONSE_OKAY && transfer_response[1] == RESPONSE_OKAY,
            "back-to-back CTRL writes refused");
      check(transfer_waits[0] == 0 && transfer_waits[1] == 0,
            $sformatf("back-to-back CTRL writes after %0d and %0d wait states, expected none", transfer_waits[0],
                      transfer_waits[1]));
      read_okay(REG_CTRL, data);
      check(data == 32'd2, $sformatf("CTRL 0x%08h after two writes", data));
      write_config(2'd0, 2'd0, 12'd0, 12'd0);
      wait_tx(60);

      // accesses to a domain in reset
      activity = "accesses to a domain in reset";
      @(negedge tx_clk);
      tx_reset_drive = 1'b0;
      note_tx_reset();
      wait_h(6);
      read_status(status);
      check(status[TX_IN_RESET], $sformatf("tx_in_reset clear while tx_rst_n is low (0x%08h)", status));
      write_okay(REG_CTRL, 32'd3);
      check(transfer_waits[0] == 0, "CTRL write while tx is in reset had wait states");
      write_okay(REG_DC_OFFSET, 32'h0005_fff0);
      check(transfer_waits[0] == 0, "DC_OFFSET write while tx is in reset had wait states");
      check_config_registers();
      write_error(REG_CAPTURE, 32'd1, "CAPTURE while tx is in reset");
      stage_row(random_row(100));
      write_error(REG_COMMIT, 32'd6, "COMMIT while tx is in reset");
      read_okay(REG_ID, data);
      @(negedge tx_clk);
      tx_reset_drive = 1'b1;
      note_tx_release();
      wait_status_clear(32'd1 << TX_IN_RESET, 500.0, "tx leaving reset", status);
      wait_status_clear(32'd1 << CONFIG_BUSY, 500.0, "settings reloaded after tx reset", status);
      check_config_registers();
      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
      wait_tx(latency + 8);
      write_config(2'd0, 2'd0, 12'd0, 12'd0);
      wait_tx(20);
      strobe_at(tx_edge + 4, 2);
      wait_tx(20);

      @(negedge fb_clk);
      fb_reset_drive = 1'b0;
      note_fb_reset();
      wait_h(6);
      read_status(status);
      check(status[FB_IN_RESET], $sformatf("fb_in_reset clear while fb_rst_n is low (0x%08h)", status));
      read_error(buffer_address(REF_A, 0, 0), "buffer read while fb is in reset");
      read_error(buffer_address(FB_HIGH, 9, 1), "buffer read while fb is in reset");
      write_error(REG_CAPTURE, 32'd1, "CAPTURE while fb is in reset");
      write_error(REG_LMS_START, 32'd1, "LMS_START while fb is in reset");
      write_error(REG_COMMIT, 32'd6, "COMMIT while fb is in reset");
      @(negedge fb_clk);
      fb_reset_drive = 1'b1;
      wait_status_clear(32'd1 << FB_IN_RESET, 500.0, "fb leaving reset", status);
      read_okay(buffer_address(REF_A, 0, 0), data);
      check(data === expected_buffer(REF_A, capture_reference_start, capture_feedback_start, 0)[31:0],
            "buffer content changed by an fb reset");
      check(ahb_error_responses > 0, "no ERROR response seen by the monitor");

      // read-only registers ignore writes, and a write with bit 0 at 0 starts nothing
      activity = "read-only registers ignore writes, and a write with bit 0 at 0 starts nothing";
      read_okay(REG_CAPTURE_INFO, data);
      write_okay(REG_CAPTURE_INFO, ~data);
      read_okay(REG_CAPTURE_INFO, status);
      check(status == data, "CAPTURE_INFO changed by a write");
      write_okay(REG_ID, 32'h0);
      read_okay(REG_ID, data);
      check(data[31:16] == 16'h5458, "ID changed by a write");
      read_result(stable_result);
      for (int i = 0; i < 3; i++)
        write_okay(REG_RESULT0 + 16'(4 * i), 32'hffff_ffff);
      read_result(result);
      check(result === stable_result, "RESULT changed by a write");
      write_okay(REG_CAPTURE, 32'h0000_0002);
      start_capture(response);
      // a refused command is refused whatever its data
      write_error(REG_CAPTURE, 32'h0000_0002, "CAPTURE with bit 0 at 0 while a capture runs");
      wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
      write_okay(REG_STATUS, 32'h0000_00e6);
      write_error(REG_LMS_START, 32'h0000_0002, "LMS_START with bit 0 at 0 and no fresh alignment");
      write_okay(REG_ALIGN, 32'd5);
      write_okay(REG_LMS_START, 32'h0000_0002);
      read_status(status);
      check(!status[CAPTURE_BUSY] && !status[LMS_BUSY] && status[ALIGN_FRESH],
            $sformatf("CAPTURE or LMS_START written with bit 0 at 0 started something (status 0x%08h)", status));

      first_cycles_after(DOMAIN_H);
    endtask

    static task run_capture();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] info;
      int response;
      bit ok;
      int high_rows [5];
      watchdog_ns = $realtime + 60000.0;
      high_rows = '{37, 64, 101, 127, 32};

      // a buffer is locked from the trigger's own cycle
      activity = "a buffer is locked from the trigger's own cycle";
      for (int buffer = 0; buffer < 4; buffer++)
        for (int delay = 0; delay < 8; delay++) begin
          transfer_address[0] = REG_CAPTURE;
          transfer_write[0] = 1'b1;
          transfer_data[0] = 32'd1;
          transfer_size[0] = 3'd2;
          transfer_gap[0] = 0;
          transfer_address[1] = buffer_address(buffer, 5 + delay, delay % 2);
          transfer_write[1] = 1'b0;
          transfer_size[1] = 3'd2;
          transfer_gap[1] = delay;
          capture_trigger_tx = tx_edge;
          capture_trigger_fb = fb_edge;
          ahb_run(2);
          check(transfer_response[0] == RESPONSE_OKAY, $sformatf("CAPTURE write: %s", response_name(transfer_response[0])));
          check(transfer_response[1] == RESPONSE_ERROR,
                $sformatf("read of buffer %0d, %0d idle cycles after the trigger: %s, expected ERROR", buffer, delay,
                          response_name(transfer_response[1])));
          if (delay == 3) begin
            write_error(REG_CAPTURE, 32'd1, "trigger while a capture runs");
            write_error(REG_ALIGN, 32'd7, "ALIGN write while a capture runs");
            read_error(buffer_address(buffer, 0, 0), "buffer read while a capture runs");
          end
          wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
          check(status[CAPTURE_DONE], "capture_done not set");
          write_okay(REG_STATUS, 32'd1 << CAPTURE_DONE);
        end
      locate_capture(ok);
      if (ok)
        check_buffers(4, 4);

      // CAPTURE_INFO reports rows from the whole range
      activity = "CAPTURE_INFO reports rows from the whole range";
      foreach (high_rows[i]) begin
        commit_row(high_rows[i], random_row(300), 1'b1);
        strobe_at(tx_edge + 4, high_rows[i]);
        wait_tx(40);
        capture(0, ok);
        check(ok, $sformatf("capture with row %0d active", high_rows[i]));
      end
      strobe_at(tx_edge + 4, 1);
      wait_tx(40);

      // a capture ended by a reset of tx or fb is aborted, and the next one is clean
      activity = "a capture ended by a reset of tx or fb is aborted, and the next one is clean";
      for (int domain = DOMAIN_TX; domain <= DOMAIN_FB; domain++) begin
        start_capture(response);
        check(response == RESPONSE_OKAY, "CAPTURE write");
        wait_tx(60);
        pulse_domain(domain);
        wait_status_clear(32'd1 << CAPTURE_BUSY | 32'h0000_0c00, 2000.0, "aborted capture", status);
        check(status[CAPTURE_ABORTED], $sformatf("capture_aborted not set by a %s reset during a capture (0x%08h)",
                                                 domain == DOMAIN_TX ? "tx" : "fb", status));
        read_okay(REG_CAPTURE_INFO, info);
        check(info[10] == 1'b1 && info[8] == 1'b0 && info[6:0] == 7'd0,
              $sformatf("CAPTURE_INFO 0x%08h after an aborted capture", info));
        write_okay(REG_ALIGN, 32'd5);
        read_status(status);
        check(status[CAPTURE_ABORTED], "capture_aborted cleared by a write to ALIGN");
        write_error(REG_LMS_START, 32'd1, "LMS_START with no capture available after an abort");

        // capture_aborted is cleared only by a STATUS write with bit 2 at 1
        write_okay(REG_STATUS, 32'h0000_00e2);
        read_status(status);
        check(status[CAPTURE_ABORTED], $sformatf("capture_aborted cleared by a STATUS write of 0x000000e2 (0x%08h)", status));
        write_okay(REG_STATUS, 32'h0000_0004);
        read_status(status);
        check(!status[CAPTURE_ABORTED], $sformatf("capture_aborted not cleared by writing 1 to STATUS bit 2 (0x%08h)", status));
        write_okay(REG_STATUS, 32'h0000_00e6);
        if (domain == DOMAIN_TX) begin
          strobe_at(tx_edge + 12, 2);
          wait_tx(30);
        end
        capture(0, ok);
        check(ok, "capture after an aborted one");
        check_buffers(16, 16);
      end
    endtask

    // resets

    static function void note_fb_reset();
      model_passes_done = 0;
    endfunction

    static function int domain_period_cycles(int domain);
      return domain == DOMAIN_TX ? TX_RESET_CYCLES : domain == DOMAIN_FB ? FB_RESET_CYCLES : H_RESET_CYCLES;
    endfunction

    static task wait_domain(int domain, int cycles);
      case (domain)
        DOMAIN_TX: repeat (cycles) @(negedge tx_clk);
        DOMAIN_FB: repeat (cycles) @(negedge fb_clk);
        default: repeat (cycles) @(negedge hclk);
      endcase
    endtask

    static task pulse_domain(int domain);
      if (domain == DOMAIN_FB || domain == DOMAIN_ALL)
        note_fb_reset();
      if (domain == DOMAIN_ALL)
        fork
          pulse_reset(DOMAIN_TX, TX_RESET_CYCLES);
          pulse_reset(DOMAIN_FB, FB_RESET_CYCLES);
          pulse_reset(DOMAIN_H, H_RESET_CYCLES);
        join
      else
        pulse_reset(domain, domain_period_cycles(domain));
    endtask

    // word 0 of a capture that the last trigger started
    static function bit started_after(logic [63:0] word, bit reference_side);
      if (reference_side) begin
        for (int n = capture_trigger_tx - 8; n < capture_trigger_tx + 60; n++)
          if (reference::prefilter_a(word_log[n & MASK]) === word)
            return 1'b1;
      end else begin
        for (int j = capture_trigger_fb - 4; j < capture_trigger_fb + 40; j++)
          if (fb_log[j & MASK][63:0] === word && fb_valid_log[j & MASK])
            return 1'b1;
      end
      return 1'b0;
    endfunction

    static task snapshot(output logic [63:0] ref_word, output logic [63:0] fb_word, output logic [95:0] result);
      int response;
      read_buffer_word(REF_A, 0, ref_word, response);
      check(response == RESPONSE_OKAY, "REF_A read after recovery");
      read_buffer_word(FB_LOW, 0, fb_word, response);
      check(response == RESPONSE_OKAY, "FB_LO read after recovery");
      read_result(result);
    endtask

    // after a reset: nothing busy, then a quiet window in which nothing happens without a cause
    static task recover(int domain, int op, string what);
      logic [31:0] status;
      logic [31:0] info;
      logic [63:0] ref_word;
      logic [63:0] fb_word;
      logic [95:0] result;
      while (tx_rst_n !== 1'b1 || fb_rst_n !== 1'b1 || hresetn !== 1'b1)
        wait_h(1);
      wait_h(4);
      wait_status_clear(BUSY_BITS | 32'h0000_0c00, 8000.0, {what, ": recovery"}, status);
      wait_h((op == OP_LMS && (domain == DOMAIN_H || domain == DOMAIN_ALL)) ? 800 : op == OP_CAPTURE ? 200 : 40);
      read_status(status);
      if (status[CAPTURE_ABORTED]) begin
        read_okay(REG_CAPTURE_INFO, info);
        check(info[10] == 1'b1 && info[8] == 1'b0 && info[6:0] == 7'd0,
              $sformatf("%s: CAPTURE_INFO 0x%08h after an aborted capture", what, info));
      end
      write_okay(REG_STATUS, 32'h0000_00e6);
      snapshot(stable_ref, stable_fb, stable_result);

      // the buffers hold the last capture, or one started by this trial's own trigger
      check(stable_ref === expected_buffer(REF_A, capture_reference_start, capture_feedback_start, 0)
            || (op == OP_CAPTURE && started_after(stable_ref, 1'b1)),
            $sformatf("%s: REF_A word 0 %h is from no trigger", what, stable_ref));
      check(stable_fb === expected_buffer(FB_LOW, capture_reference_start, capture_feedback_start, 0)
            || (op == OP_CAPTURE && started_after(stable_fb, 1'b0)),
            $sformatf("%s: FB_LO word 0 %h is from no trigger", what, stable_fb));
      wait_h(160);
      read_status(status);
      check((status & 32'h0000_03f7) == 0,
            $sformatf("%s: status 0x%08h in a quiet window after recovery", what, status));
      snapshot(ref_word, fb_word, result);
      check(ref_word === stable_ref && fb_word === stable_fb,
            $sformatf("%s: buffers changed with no trigger (REF_A %h to %h, FB_LO %h to %h)", what, stable_ref,
                      ref_word, stable_fb, fb_word));
      check(result === stable_result, $sformatf("%s: RESULT changed with no update", what));
    endtask

    static task reset_trial(int domain, int op, int offset);
      int response;
      bit ok;
      bit reset_done;
      int row;
      logic [95:0] raw;
      logic [31:0] data;
      string what;
      what = $sformatf("%s reset %0d cycles into %s", domain_name(domain), offset, op_name(op));
      activity = what;

      // the ring of input words holds the last capture's words only for RING edges
      if (tx_edge - capture_reference_start > RING / 2) begin
        capture(2, ok);
        check(ok, "capture before a reset trial");
      end
      row = 1 + offset % 3;
      raw = random_row(300);
      case (op)
        OP_COMMIT: begin
          // the row is made active first, so that its swap shows when the hand-over reaches tx
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 8);
          stage_row(raw);
          row_seen_new[row] = 1'b0;
        end
        OP_LMS: begin
          capture(2, ok);
          write_okay(REG_LMS_CTRL, 32'h0000_0120);
          write_okay(REG_ALIGN, 32'(true_lag()));
          model_passes_done = 0;
        end
        default: ;
      endcase
      reset_done = 1'b0;
      fork
        begin
          wait_domain(domain, offset);
          pulse_domain(domain);
          reset_done = 1'b1;
        end
      join_none
      case (op)
        OP_CAPTURE: start_capture(response);
        OP_CONFIG: ahb_write(REG_CTRL, 32'(random_range(0, 15)), response);
        OP_COMMIT: begin
          ahb_write(REG_COMMIT, 32'(row), response);
          if (response != RESPONSE_ERROR)
            push_tap_event(tx_edge - 8, EVENT_UNSURE, row, raw);
        end
        OP_READ: begin
          ahb_read(buffer_address(REF_B, 7, 1), data, response);
          if (response == RESPONSE_OKAY)
            check(data === expected_buffer(REF_B, capture_reference_start, capture_feedback_start, 7)[63:32],
                  $sformatf("%s: read returned %h", what, data));
        end
        default: begin
          bit written;
          logic [95:0] updated;
          void'(model_pass(true_lag(), 32, 1, written, updated));
          ahb_write(REG_LMS_START, 32'd1, response);
          if (response != RESPONSE_ERROR && written)
            push_tap_event(tx_edge - 8, EVENT_UNSURE, model_row, updated);
          model_passes_done = 0;
        end
      endcase
      while (!reset_done)
        wait_h(1);
      recover(domain, op, what);

      // a hand-over that reached tx is kept through an fb or h reset, so the row now gives the new taps
      if (op == OP_COMMIT && (domain == DOMAIN_FB || domain == DOMAIN_H) && response != RESPONSE_ERROR) begin
        wait_tx(latency + 4);
        if (row_seen_new[row]) begin
          push_tap_event(tx_edge + 1 - latency, EVENT_CONFIRM, row, '0);
          strobe_at(tx_edge + 4, row == 1 ? 2 : 1);
          strobe_at(tx_edge + 12, row);
          wait_tx(latency + 24);
        end
      end

      // the block works again
      case (op)
        OP_CAPTURE: begin
          capture(2, ok);
          check(ok, {what, ": no clean capture afterwards"});
        end
        OP_CONFIG: random_config();
        OP_COMMIT, OP_LMS: begin
          row = (op == OP_LMS) ? model_row : row;
          if (row < 1)
            row = 1;
          commit_row(row, random_row(300), 1'b1);
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 10);
        end
        default: begin
          read_okay(buffer_address(REF_B, 7, 1), data);
          check(data === expected_buffer(REF_B, capture_reference_start, capture_feedback_start, 7)[63:32],
                {what, ": buffer read afterwards"});
        end
      endcase
      if (domain == DOMAIN_H || domain == DOMAIN_ALL)
        write_okay(REG_LMS_CTRL, 32'h0000_0320);
    endtask

    // an access in each of the first cycles after a reset ends
    static task first_cycles_after(int domain);
      logic [31:0] data;
      logic [31:0] status;
      int first_okay;
      int response;
      bit found;
      case (domain)
        DOMAIN_H: begin
          activity = "write and read-back in each of the first four cycles after hresetn rises";
          for (int delay = 0; delay < 4; delay++) begin
            @(negedge hclk);
            h_reset_drive = 1'b0;
            note_h_reset();
            repeat (H_RESET_CYCLES - 1) @(negedge hclk);
            @(negedge hclk);
            h_reset_drive = 1'b1;
            transfer_address[0] = REG_STAGE0 + 16'(4 * (delay % 3));
            transfer_write[0] = 1'b1;
            transfer_data[0] = 32'h5a00_0000 + 32'(delay);
            transfer_size[0] = 3'd2;
            transfer_gap[0] = delay;
            transfer_address[1] = transfer_address[0];
            transfer_write[1] = 1'b0;
            transfer_size[1] = 3'd2;
            transfer_gap[1] = 0;
            ahb_start_now = 1'b1;
            ahb_run(2);
            check(transfer_response[0] == RESPONSE_OKAY && transfer_response[1] == RESPONSE_OKAY,
                  $sformatf("write %0d cycles after hresetn rises: %s, read-back %s", delay,
                            response_name(transfer_response[0]), response_name(transfer_response[1])));
            check(transfer_read[1] == transfer_data[0],
                  $sformatf("write %0d cycles after hresetn rises was lost: read back 0x%08h", delay, transfer_read[1]));
          end

          // a CTRL write is served from the first edge, a CAPTURE write is refused for the first three,
          // and STATUS reads its reset value there
          activity = "CTRL, CAPTURE and STATUS in each of the first edges after hresetn rises";
          for (int delay = 0; delay < 5; delay++) begin
            @(negedge hclk);
            h_reset_drive = 1'b0;
            note_h_reset();
            repeat (H_RESET_CYCLES - 1) @(negedge hclk);
            @(negedge hclk);
            h_reset_drive = 1'b1;
            transfer_address[0] = REG_CTRL;
            transfer_write[0] = 1'b1;
            transfer_data[0] = 32'(delay);
            transfer_size[0] = 3'd2;
            transfer_gap[0] = delay;
            ahb_start_now = 1'b1;
            ahb_run(1);
            check(transfer_response[0] == RESPONSE_OKAY && transfer_waits[0] == 0,
                  $sformatf("CTRL write %0d cycles after hresetn rises: %s after %0d wait states, expected OKAY without",
                            delay, response_name(transfer_response[0]), transfer_waits[0]));
            wait_status_clear(32'h0000_0e00, 500.0, "settings after hresetn", status);
            config_deadline[config_deadline.size() - 1] = tx_edge + 1;

            @(negedge hclk);
            h_reset_drive = 1'b0;
            note_h_reset();
            repeat (H_RESET_CYCLES - 1) @(negedge hclk);
            @(negedge hclk);
            h_reset_drive = 1'b1;
            transfer_address[0] = REG_CAPTURE;
            transfer_write[0] = 1'b1;
            transfer_data[0] = 32'h0000_0002;
            transfer_size[0] = 3'd2;
            transfer_gap[0] = delay;
            ahb_start_now = 1'b1;
            ahb_run(1);
            if (delay < 3)
              check(transfer_response[0] == RESPONSE_ERROR && transfer_waits[0] == 1,
                    $sformatf("CAPTURE write %0d cycles after hresetn rises: %s, expected ERROR without wait states",
                              delay, response_name(transfer_response[0])));
            else
              check(transfer_response[0] == RESPONSE_OKAY,
                    $sformatf("CAPTURE write %0d cycles after hresetn rises: %s, expected OKAY", delay,
                              response_name(transfer_response[0])));

            @(negedge hclk);
            h_reset_drive = 1'b0;
            note_h_reset();
            repeat (H_RESET_CYCLES - 1) @(negedge hclk);
            @(negedge hclk);
            h_reset_drive = 1'b1;
            transfer_address[0] = REG_STATUS;
            transfer_write[0] = 1'b0;
            transfer_size[0] = 3'd2;
            transfer_gap[0] = delay;
            ahb_start_now = 1'b1;
            ahb_run(1);
            if (delay < 3)
              check(transfer_read[0] === 32'h0000_0e00,
                    $sformatf("STATUS 0x%08h %0d cycles after hresetn rises, expected 0x00000e00", transfer_read[0], delay));
            else
              check((transfer_read[0] & 32'hffff_fdff) === 32'h0000_0000,
                    $sformatf("STATUS 0x%08h %0d cycles after hresetn rises, expected 0 but for config_busy",
                              transfer_read[0], delay));
            wait_status_clear(32'h0000_0e00, 500.0, "settings after hresetn", status);
            config_deadline[config_deadline.size() - 1] = tx_edge + 1;
            wait_h(20);
          end
        end
        DOMAIN_TX: begin
          // input words from the first edge after the release
          activity = "input words from the first edge after the release";

          // the shadow is reloaded after the release, so the words are compared with zero settings
          write_config(2'd0, 2'd0, 12'd0, 12'd0);
          check_enabled = 1'b0;
          drive_after_release = 1'b1;
          @(negedge tx_clk);
          tx_reset_drive = 1'b0;
          note_tx_reset();
          repeat (TX_RESET_CYCLES) @(negedge tx_clk);
          tx_reset_drive = 1'b1;
          note_tx_release();
          wait_tx(latency + 40);
          drive_after_release = 1'b0;
          find_tx_cut();

          // CTRL written while tx is in reset and again in the first hclk cycle after the release: the
          // first from E28 on at the latest, the second once config_busy reads 0
          activity = "CTRL writes before and right after the tx release";
          write_config(2'd1, 2'd2, 12'd40, -12'sd40);
          @(negedge tx_clk);
          tx_reset_drive = 1'b0;
          note_tx_reset();
          wait_h(2);
          write_okay(REG_CTRL, 32'h0000_000b);
          check(transfer_waits[0] == 0, "CTRL write while tx is in reset had wait states");
          wait (tx_edge >= zero_from_edge + TX_RESET_CYCLES - 1);
          @(negedge tx_clk);
          tx_reset_drive = 1'b1;
          note_tx_release();
          @(negedge hclk);
          ahb_start_now = 1'b1;
          ahb_write(REG_CTRL, 32'h0000_0006, response);
          check(response == RESPONSE_OKAY && transfer_waits[0] == 0,
                $sformatf("CTRL write in the first hclk cycle after the tx release: %s after %0d wait states",
                          response_name(response), transfer_waits[0]));
          read_okay(REG_CTRL, data);
          check(data == 32'd6, $sformatf("CTRL 0x%08h after the write right after tx reset", data));
          wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "CTRL write right after tx reset", status);
          config_deadline[config_deadline.size() - 1] = tx_edge + 1;
          wait_tx(latency + 20);
        end
        default: begin
          @(negedge fb_clk);
          fb_reset_drive = 1'b0;
          note_fb_reset();
          repeat (FB_RESET_CYCLES) @(negedge fb_clk);
          fb_reset_drive = 1'b1;
          first_okay = -1;
          for (int i = 0; i < 12 && first_okay < 0; i++) begin
            start_capture(response);
            if (response == RESPONSE_OKAY)
              first_okay = i;
          end
          check(first_okay >= 0, "CAPTURE writes after fb reset: none accepted in twelve tries");
          if (first_okay >= 0) begin
            wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture after fb reset", status);
            check(status[CAPTURE_DONE], "capture accepted right after fb reset did not complete");
            locate_capture(found);
            if (found)
              check_buffers(4, 4);
            write_okay(REG_STATUS, 32'h0000_00e6);
          end
        end
      endcase
    endtask

    // words right after a tx reset: taken from one edge on, never at the first three edges
    static task find_tx_cut();
      int release_edge;
      int cut;
      bit all;
      release_edge = tx_release_edge;
      cut = -1;
      for (int candidate = release_edge; candidate <= release_edge + TX_ACCEPT_MAX && cut < 0; candidate++) begin
        for (int e = release_edge; e < release_edge + TX_ACCEPT_MAX; e++)
          word_log[e & MASK] = (e >= candidate && driven_valid_log[e & MASK]) ? driven_word_log[e & MASK] : '0;
        all = 1'b1;
        for (int n = release_edge - 2; n < release_edge + 16; n++)
          if (!word_matches(n, n + latency, reference::unity_row(), '0))
            all = 1'b0;
        if (all)
          cut = candidate;
      end
      check(cut >= 0, $sformatf("words after tx reset (first edge with tx_rst_n high %0d): no first taken edge fits the DAC",
                                release_edge));
      if (cut >= 0) begin
        $display("tx reset: first word taken at edge E%0d after the release", cut - release_edge + 1);
        check(cut - release_edge >= 3 && cut - release_edge <= 4,
              $sformatf("first word after tx reset taken at E%0d, expected E4 or E5", cut - release_edge + 1));
      end
      resume_checker();
    endtask

    static task resume_checker();
      int word;
      word = tx_edge - latency + 1;
      apply_tap_events(word - 1);
      for (int v = config_current + 1; v < config_value.size(); v++)
        if (config_from[v] <= tx_edge)
          config_current = v;
      checked_word = word - 1;
      check_from_word = word;
      check_enabled = 1'b1;
    endtask

    static task midtraffic_resets(int domain, int count);
      bit ok;
      activity = "resets in mid-traffic";
      for (int i = 0; i < count; i++) begin
        background_running = 1'b1;
        fork
          strobe_traffic(8);
          begin
            random_config();
            wait_h(random_range(2, 20));
            pulse_domain(domain);
            recover(domain, OP_CONFIG, $sformatf("reset %0d in mid-traffic", i));
            random_config();
            background_running = 1'b0;
          end
        join
        capture(2, ok);
        check(ok, "capture after a reset in mid-traffic");
      end
    endtask

    static task run_reset(int domain);
      bit ok;
      int ops [$];
      int length;
      int last;
      watchdog_ns = $realtime + 1000000.0;
      capture(2, ok);
      midtraffic_resets(domain, 3);

      // strobes and input words while the tx side is in reset are dropped
      activity = "strobes and input words while the tx side is in reset are dropped";
      if (domain == DOMAIN_TX) begin
        drive_in_reset = 1'b1;
        fork
          pulse_domain(DOMAIN_TX);
          begin
            wait_tx(4);
            strobe_at(tx_edge + 3, 5);
            strobe_at(tx_edge + 6, 6);
          end
        join
        drive_in_reset = 1'b0;
        wait_tx(latency + 20);
      end

      // every cycle of the opening handshakes, and of the closing ones up to just after they close
      case (domain)
        DOMAIN_TX: ops = '{OP_CAPTURE, OP_CONFIG, OP_COMMIT, OP_LMS};
        DOMAIN_FB: ops = '{OP_CAPTURE, OP_COMMIT, OP_READ, OP_LMS};
        default: ops = '{OP_CAPTURE, OP_CONFIG, OP_COMMIT, OP_READ, OP_LMS};
      endcase
      foreach (ops[i]) begin
        op_length(domain, ops[i], length);
        last = -1;
        for (int offset = 0; offset <= length + 6; offset++)
          if (offset < 16 || offset >= length - 24 || (ops[i] == OP_COMMIT && offset < 64)) begin
            reset_trial(domain, ops[i], offset);
            last = offset;
          end
        $display("%s reset: %0d cycles to the end of %s, trials up to offset %0d", domain_name(domain), length,
                 op_name(ops[i]), last);
      end
      if (domain == DOMAIN_H) begin
        reset_sweep_h();
      end else begin
        reset_sweep(domain);
        ack_edge_sweep(domain);
        if (domain == DOMAIN_FB)
          writeback_sweep();
        sweep_first_access(domain);
      end
      first_cycles_after(domain);
      capture(2, ok);
      check(ok, "capture at the end of the reset run");
    endtask

    static function string domain_name(int domain);
      return domain == DOMAIN_TX ? "tx" : domain == DOMAIN_FB ? "fb" : domain == DOMAIN_H ? "h" : "every";
    endfunction

    static function string op_name(int op);
      return op == OP_CAPTURE ? "a capture" : op == OP_CONFIG ? "a configuration write" :
             op == OP_COMMIT ? "a commit" : op == OP_READ ? "a buffer read" : "an LMS pass";
    endfunction

    // cycles of the domain's clock from the start of an operation to its end seen in STATUS
    static task op_length(int domain, int op, output int cycles);
      bit ok;
      int response;
      int start;
      logic [31:0] status;
      logic [31:0] data;
      logic [95:0] raw;
      case (op)
        OP_LMS: begin
          capture(2, ok);
          write_okay(REG_LMS_CTRL, 32'h0000_0120);
          write_okay(REG_ALIGN, 32'(true_lag()));
        end
        OP_COMMIT: begin
          raw = random_row(300);
          stage_row(raw);
        end
        default: ;
      endcase
      start = h_edge;
      case (op)
        OP_CAPTURE: begin
          start_capture(response);
          wait_status_clear(32'd1 << CAPTURE_BUSY, 5000.0, "capture", status);
          write_okay(REG_STATUS, 32'h0000_00e6);
          cycles = (h_edge - start) * (domain == DOMAIN_TX ? 3 : domain == DOMAIN_FB ? 2 : 1);
          locate_capture(ok);
          return;
        end
        OP_CONFIG: begin
          ahb_write(REG_CTRL, {28'd0, h_config[3:0]}, response);
          wait_status_clear(32'd1 << CONFIG_BUSY, 2000.0, "configuration", status);
        end
        OP_COMMIT: begin
          write_okay(REG_COMMIT, 32'd8);
          push_tap_event(tx_edge - 8, EVENT_PENDING, 8, raw);
          row_content[8] = raw;
          commit_settle(8);
        end
        OP_READ: read_okay(buffer_address(REF_B, 7, 1), data);
        default: begin
          bit written;
          logic [95:0] updated;
          model_passes_done = 0;
          void'(model_pass(true_lag(), 32, 1, written, updated));
          if (written)
            push_tap_event(tx_edge - 8, EVENT_PENDING, model_row, updated);
          write_okay(REG_LMS_START, 32'd1);
          wait_status_clear(32'd1 << LMS_BUSY, 20000.0, "LMS pass", status);
          if (written) begin
            push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, model_row, '0);
            row_content[model_row] = updated;
            result_raw = updated;
          end
          write_okay(REG_STATUS, 32'h0000_00e6);
        end
      endcase
      cycles = (h_edge - start) * (domain == DOMAIN_TX ? 3 : domain == DOMAIN_FB ? 2 : 1);
    endtask

    // resets of all three domains together
    static task run_reset_all();
      bit ok;
      int length;
      watchdog_ns = $realtime + 300000.0;
      activity = "all resets together in mid-traffic";
      capture(2, ok);
      for (int i = 0; i < 6; i++) begin
        background_running = 1'b1;
        fork
          strobe_traffic(8);
          begin
            int response;
            if (i % 3 == 0)
              start_capture(response);
            else if (i % 3 == 1)
              random_config();
            else begin
              stage_row(random_row(300));
              ahb_write(REG_COMMIT, 32'd7, response);
              if (response != RESPONSE_ERROR)
                push_tap_event(tx_edge - 8, EVENT_UNSURE, 7, row_content[7]);
            end
            wait_h(i);
            note_fb_reset();
            fork
              pulse_reset(DOMAIN_TX, TX_RESET_CYCLES);
              pulse_reset(DOMAIN_FB, FB_RESET_CYCLES);
              pulse_reset(DOMAIN_H, H_RESET_CYCLES);
            join
            recover(DOMAIN_H, OP_CAPTURE, $sformatf("all resets together, case %0d", i));
            background_running = 1'b0;
          end
        join
        if (i % 3 == 2) begin
          commit_row(7, random_row(300), 1'b1);
          strobe_at(tx_edge + 4, 7);
        end
        write_okay(REG_LMS_CTRL, 32'h0000_0320);
        random_config();
        capture(2, ok);
        check(ok, "capture after all resets");
      end

      // overlapping resets in turn
      activity = "overlapping resets in turn";
      for (int i = 0; i < 3; i++) begin
        note_fb_reset();
        fork
          pulse_reset(DOMAIN_TX, TX_RESET_CYCLES);
          begin
            wait_tx(5 + 4 * i);
            pulse_reset(DOMAIN_FB, FB_RESET_CYCLES);
          end
          begin
            wait_tx(9 - 3 * i);
            pulse_reset(DOMAIN_H, H_RESET_CYCLES);
          end
        join
        recover(DOMAIN_H, OP_CONFIG, $sformatf("overlapping resets, case %0d", i));
        write_okay(REG_LMS_CTRL, 32'h0000_0320);
        random_config();
        capture(2, ok);
        check(ok, "capture after overlapping resets");
      end

      // all three together in the opening and closing cycles of each operation
      activity = "all resets together during an operation";
      for (int op = OP_CAPTURE; op <= OP_LMS; op++) begin
        op_length(DOMAIN_ALL, op, length);
        for (int offset = 0; offset <= length + 3; offset++)
          if (offset < 8 || offset >= length - 8)
            reset_trial(DOMAIN_ALL, op, offset);
      end

      reset_sweep_both();
      first_cycles_after(DOMAIN_H);
      first_cycles_after(DOMAIN_TX);
      first_cycles_after(DOMAIN_FB);
    endtask

    // reset sweep

    static function string sweep_class_name(int kind);
      case (kind)
        SWEEP_CTRL_WRITE: return "CTRL write";
        SWEEP_DC_WRITE: return "DC_OFFSET write";
        SWEEP_CTRL_READ: return "CTRL read";
        SWEEP_CAPTURE: return "CAPTURE write of 1";
        SWEEP_CAPTURE_ZERO: return "CAPTURE write of 0";
        SWEEP_LMS: return "LMS_START write of 1";
        SWEEP_COMMIT: return "COMMIT write";
        default: return "buffer read";
      endcase
    endfunction

    static function string sweep_domains_name(int domains);
      case (domains)
        1: return "tx_rst_n";
        2: return "fb_rst_n";
        3: return "tx_rst_n and fb_rst_n";
        5: return "hresetn and tx_rst_n";
        6: return "hresetn and fb_rst_n";
        default: return "no reset";
      endcase
    endfunction

    // a domain in reset refuses these classes in their first data-phase cycle
    static function bit sweep_needs(int kind, int domain);
      case (kind)
        SWEEP_CAPTURE, SWEEP_CAPTURE_ZERO, SWEEP_COMMIT: return 1'b1;
        SWEEP_LMS, SWEEP_BUFFER: return domain == DOMAIN_FB;
        default: return 1'b0;
      endcase
    endfunction

    // and these wait for its acknowledge or answer
    static function bit sweep_waits_for(int kind, int domain);
      case (kind)
        SWEEP_CAPTURE: return 1'b1;
        SWEEP_LMS, SWEEP_BUFFER: return domain == DOMAIN_FB;
        default: return 1'b0;
      endcase
    endfunction

    // wait states of the class without a reset, from the table under Register interface
    static function void sweep_wait_range(int kind, output int low, output int high);
      case (kind)
        SWEEP_CAPTURE, SWEEP_LMS: begin
          low = 5;
          high = 6;
        end
        SWEEP_CAPTURE_ZERO: begin
          low = 1;
          high = 1;
        end
        SWEEP_BUFFER: begin
          low = 9;
          high = 10;
        end
        default: begin
          low = 0;
          high = 0;
        end
      endcase
    endfunction

    // 0 while the hclk edges fall on tx_clk edges, 1 after an odd number of stretches
    static function int hclk_phase();
      longint tick;
      tick = longint'(h_rise_time / tick_ns);
      return (tick % 12 == 0) ? 0 : 1;
    endfunction

    static task sweep_set_phase(int phase);
      if (hclk_phase() != phase) begin
        hclk_stretch = 1'b1;
        wait_h(3);
      end
    endtask

    // the reset of a domain at its minimum length, the pin falling in the hclk cycle that ends at
    // cycle_edge. For tx and fb, position picks the domain's falling clock edge in that cycle, and
    // the pin falls one tick after it. An aim other than NO_AIM places the fall that many ticks
    // from cycle_edge instead.
    static task sweep_drop(int domain, int cycle_edge, int position, int aim = NO_AIM);
      int period_ticks;
      int ticks;
      longint fall_tick;
      realtime start;
      if (domain != DOMAIN_H && aim != NO_AIM) begin
        if (h_edge >= cycle_edge - 1)
          fail($sformatf("bench: aimed reset for edge %0d scheduled at edge %0d", cycle_edge, h_edge));
        while (h_edge < cycle_edge - 1)
          @(posedge hclk);

        // the clock generator's own arithmetic, so that an aim of 0 lands on the edge itself
        fall_tick = longint'($realtime / tick_ns) + 36 + aim;
        #(real'(fall_tick) * tick_ns - $realtime);
        aim_domain = domain;
        aim_fall_time = $realtime;
        -> aim_fall;
        if (domain == DOMAIN_TX) begin
          tx_reset_drive = 1'b0;
          note_tx_reset();
        end else begin
          fb_reset_drive = 1'b0;
          note_fb_reset();
        end
        sweep_fall_edge[domain] = aim >= 0 ? cycle_edge + 1 : cycle_edge;
        sweep_fall_tick[domain] = (36 + aim) % 36;

        // one more edge than usual, since the fall comes between the driver's edges
        if (domain == DOMAIN_TX) begin
          repeat (TX_RESET_CYCLES + 1) @(negedge tx_clk);
          tx_reset_drive = 1'b1;
          note_tx_release();
        end else begin
          repeat (FB_RESET_CYCLES + 1) @(negedge fb_clk);
          fb_reset_drive = 1'b1;
        end
        sweep_rise_edge[domain] = h_edge + 1;
        sweep_pending--;
        return;
      end
      if (domain == DOMAIN_H) begin
        if (h_edge >= cycle_edge - 1)
          fail($sformatf("bench: hresetn drop for cycle %0d scheduled at edge %0d", cycle_edge, h_edge));
        do
          @(negedge hclk);
        while (h_edge < cycle_edge - 1);
        h_reset_drive = 1'b0;
        note_h_reset();
        sweep_fall_edge[domain] = cycle_edge;
        repeat (H_RESET_CYCLES) @(negedge hclk);
        h_reset_drive = 1'b1;
        sweep_rise_edge[domain] = h_edge + 1;
      end else begin
        period_ticks = domain == DOMAIN_TX ? 12 : 18;
        if (h_edge >= cycle_edge - 2)
          fail($sformatf("bench: reset drop for cycle %0d scheduled at edge %0d", cycle_edge, h_edge));
        while (h_edge < cycle_edge - 2)
          @(posedge hclk);
        start = $realtime;

        // half a tick before the next hclk edge, where no clock has an edge
        #((35.5 + real'(position * period_ticks)) * tick_ns);
        if (domain == DOMAIN_TX) begin
          tx_reset_drive = 1'b0;
          @(negedge tx_clk);
          note_tx_reset();
        end else begin
          fb_reset_drive = 1'b0;
          @(negedge fb_clk);
          note_fb_reset();
        end

        // where the pin falls, in ticks from the hclk edge before it
        ticks = int'(($realtime + tick_ns - start) / tick_ns);
        sweep_fall_edge[domain] = cycle_edge - 1 + ticks / 36;
        sweep_fall_tick[domain] = ticks % 36;
        if (domain == DOMAIN_TX) begin
          repeat (TX_RESET_CYCLES) @(negedge tx_clk);
          tx_reset_drive = 1'b1;
          note_tx_release();
        end else begin
          repeat (FB_RESET_CYCLES) @(negedge fb_clk);
          fb_reset_drive = 1'b1;
        end
        sweep_rise_edge[domain] = h_edge + 1;
      end
      sweep_pending--;
    endtask

    // one transfer with its address phase at address_edge, seen at the middle of each cycle as the
    // master sees it at the next edge
    static task sweep_transfer(int kind, int address_edge, logic [15:0] address, logic [31:0] data,
                               output int response, output int waits, output logic [31:0] read_data,
                               output bit shape_ok, output int end_edge);
      bit error_cycle;
      logic ready;
      logic resp;
      shape_ok = 1'b1;
      waits = 0;
      read_data = '0;
      response = RESPONSE_ABORTED;
      end_edge = -1;
      error_cycle = 1'b0;
      transfer_version[15] = -1;
      if (h_edge >= address_edge - 1)
        fail($sformatf("bench: transfer for edge %0d started at edge %0d", address_edge, h_edge));
      do
        @(negedge hclk);
      while (h_edge < address_edge - 1);
      transfer_address[15] = address;
      transfer_write[15] = !(kind == SWEEP_CTRL_READ || kind == SWEEP_BUFFER);
      transfer_data[15] = data;
      transfer_size[15] = 3'd2;
      bus_select = 1'b1;
      bus_trans = 2'b10;
      bus_address = address;
      bus_write = transfer_write[15];
      bus_size = 3'd2;
      @(negedge hclk);
      bus_idle();
      bus_wdata = data;
      if (hresetn === 1'b1 && transfer_write[15])
        config_sent(15);
      for (int cycle = 1; cycle < 400; cycle++) begin
        if (hresetn !== 1'b1) begin
          if (transfer_write[15] && transfer_version[15] >= 0)
            config_valid[transfer_version[15]] = 1'b0;
          return;
        end
        ready = hreadyout;
        resp = hresp;
        if (ready === 1'b1) begin
          read_data = hrdata;
          end_edge = address_edge + cycle;
          if (resp === 1'b1) begin
            response = RESPONSE_ERROR;
            shape_ok = error_cycle;
            if (transfer_write[15])
              config_refused(15);
          end else begin
            response = RESPONSE_OKAY;
            shape_ok = shape_ok && !error_cycle;
          end
          return;
        end
        if (resp === 1'b1) begin
          if (error_cycle)
            shape_ok = 1'b0;
          error_cycle = 1'b1;
        end else begin
          if (error_cycle || ready !== 1'b0)
            shape_ok = 1'b0;
          waits++;
        end
        @(negedge hclk);
      end
      fail($sformatf("%s at edge %0d never completed", sweep_class_name(kind), address_edge));
    endtask

    // the response that the interface document gives for resets of the domains in the mask
    static function void sweep_expect(int kind, int domains, int address_edge, int normal_waits,
                                      output int response, output int waits, output bit sent, output int active);
      int seen;
      int first;
      int ack_edge;
      ack_edge = address_edge + normal_waits - 1;
      for (int d = 0; d < 2; d++)
        if (sweep_release[d][sweep_fall_tick[d]] > 0
            && sweep_rise_edge[d] + sweep_release[d][sweep_fall_tick[d]] <= address_edge)
          domains[d] = 1'b0;
      active = domains;
      for (int d = 0; d < 2; d++)
        if (domains[d] && sweep_needs(kind, d)
            && sweep_fall_edge[d] + sweep_delay[d][sweep_fall_tick[d]] <= address_edge) begin
          response = RESPONSE_ERROR;
          waits = 0;
          sent = 1'b0;
          return;
        end
      first = 1 << 30;
      for (int d = 0; d < 2; d++)
        if (domains[d] && sweep_waits_for(kind, d) && sweep_fall_edge[d] <= ack_edge) begin
          seen = sweep_fall_edge[d] + sweep_delay[d][sweep_fall_tick[d]];
          if (seen < first)
            first = seen;
        end
      sent = 1'b1;
      if (first < (1 << 30)) begin
        response = RESPONSE_ERROR;
        waits = first - address_edge;
      end else begin
        response = RESPONSE_OKAY;
        waits = normal_waits;
      end
    endfunction

    // a reset aimed near the edge at which its domain's acknowledge is registered: ERROR before that
    // edge, once STATUS shows the reset at the second or third edge after the fall, OKAY after it,
    // and either at the edge itself. Gives the allowed outcome nearest to the one seen.
    static function void ack_edge_expect(int aim, int normal, int response, int waits,
                                         output int expected_response, output int expected_waits);
      if (aim > 0 || (aim == 0 && response == RESPONSE_OKAY)) begin
        expected_response = RESPONSE_OKAY;
        expected_waits = normal;
      end else begin
        expected_response = RESPONSE_ERROR;
        expected_waits = waits == normal + 1 ? normal + 1 : normal;
      end
    endfunction

    static task sweep_random_traffic();
      int response;
      logic [31:0] data;
      repeat (random_range(0, 3))
        case (random_range(0, 4))
          0: ahb_write(REG_CTRL, 32'(random_range(0, 15)), response);
          1: ahb_write(REG_DC_OFFSET, {4'd0, 12'(random_range(-300, 300)), 4'd0, 12'(random_range(-300, 300))}, response);
          2: ahb_write(REG_STAGE0 + 16'(4 * random_range(0, 2)), next_random(main_state), response);
          3: ahb_read(REG_STATUS, data, response);
          default: strobe_at(tx_edge + 3, random_known_row());
        endcase
      wait_h(random_range(0, 4));
    endtask

    // polls STATUS until nothing is busy and no domain is in reset, checking the rules that hold
    // on the way: the buffer lock while capture_busy, config_busy while tx is in reset, and a
    // commit that stays waiting until it is written
    static task sweep_settle(string what, bit probe_lock, bit commit_open, output logic [31:0] status);
      logic [31:0] data;
      int response;
      bit commit_cleared;
      realtime limit;
      limit = $realtime + 6000.0;
      commit_cleared = 1'b0;
      forever begin
        if (probe_lock)
          ahb_read(buffer_address(REF_A, 0, 0), data, response);
        read_status(status);
        if (probe_lock && status[CAPTURE_BUSY])
          check(response == RESPONSE_ERROR,
                $sformatf("%s: buffer read answered %s while capture_busy", what, response_name(response)));
        if (status[TX_IN_RESET])
          check(status[CONFIG_BUSY], $sformatf("%s: config_busy 0 while tx_in_reset (0x%08h)", what, status));
        if (commit_open) begin
          if (!status[COMMIT_BUSY])
            commit_cleared = 1'b1;
          else
            check(!commit_cleared, $sformatf("%s: commit_busy set again (0x%08h)", what, status));
        end
        if ((status & (BUSY_BITS | 32'h0000_0c00)) == 0 && sweep_pending == 0)
          break;
        if ($realtime > limit) begin
          fail($sformatf("%s: status 0x%08h still busy after the resets", what, status));
          break;
        end
      end
      config_deadline[config_deadline.size() - 1] = tx_edge + 1;
    endtask

    // one trial: random start, the transfer at edge A, resets of the domains in the mask falling in
    // the cycle that ends at A + offset, or aim ticks from edge A + offset, then the response and
    // the effect against the document
    static task sweep_trial(int kind, int domains, int offset, int position_tx, int position_fb, int phase,
                            int aim = NO_AIM);
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [31:0] expected_data;
      logic [31:0] status;
      logic [31:0] info;
      logic [95:0] raw;
      logic [95:0] result_before;
      logic [63:0] ref_before;
      logic [63:0] fb_before;
      logic [63:0] word;
      int response;
      int waits;
      int end_edge;
      int expected_response;
      int expected_waits;
      int normal;
      int low;
      int high;
      int address_edge;
      int row;
      int buffer;
      int buffer_word;
      int half;
      bit shape_ok;
      bit sent;
      bit ok;
      int unknown;
      int active;
      string what;

      // random start, then what the class needs
      if (tx_edge - capture_reference_start > RING / 2) begin
        capture(2, ok);
        check(ok, "capture before a sweep trial");
      end
      sweep_random_traffic();
      if (phase < 0)
        phase = random_range(0, 1);
      sweep_set_phase(phase);
      write_okay(REG_STATUS, 32'h0000_00e6);
      data = '0;
      row = 0;
      raw = '0;
      expected_data = '0;
      case (kind)
        SWEEP_CTRL_WRITE: begin
          address = REG_CTRL;
          data = 32'(random_range(0, 15));
        end
        SWEEP_DC_WRITE: begin
          address = REG_DC_OFFSET;
          data = {4'd0, 12'(random_range(-300, 300)), 4'd0, 12'(random_range(-300, 300))};
        end
        SWEEP_CTRL_READ: begin
          address = REG_CTRL;
          expected_data = {28'd0, h_config[3:0]};
        end
        SWEEP_CAPTURE, SWEEP_CAPTURE_ZERO: begin
          address = REG_CAPTURE;
          data = kind == SWEEP_CAPTURE ? 32'h0000_0001 : 32'h0000_0006;
          read_buffer_word(REF_A, 0, ref_before, response);
          read_buffer_word(FB_LOW, 0, fb_before, response);
        end
        SWEEP_LMS: begin
          capture(2, ok);
          write_okay(REG_LMS_CTRL, 32'h0000_0120);
          write_okay(REG_ALIGN, 32'(true_lag()));
          model_passes_done = 0;
          read_result(result_before);
          address = REG_LMS_START;
          data = 32'h0000_0001;
        end
        SWEEP_COMMIT: begin
          row = random_known_row();
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 8);
          raw = random_row(300);
          stage_row(raw);
          address = REG_COMMIT;
          data = 32'(row);
        end
        default: begin
          buffer = random_range(0, 3);
          buffer_word = random_range(0, BUFFER_WORDS - 1);
          half = random_range(0, 1);
          address = buffer_address(buffer, buffer_word, half);
          word = expected_buffer(buffer, capture_reference_start, capture_feedback_start, buffer_word);
          expected_data = word[32 * half +: 32];
        end
      endcase

      // the transfer and the resets
      @(negedge hclk);
      address_edge = h_edge + 16;
      if (aim == NO_AIM)
        what = $sformatf("%s in cycle %0d of a %s (edge %0d, hclk phase %0d, positions %0d %0d)",
                         sweep_domains_name(domains), offset, sweep_class_name(kind), address_edge, phase,
                         position_tx, position_fb);
      else
        what = $sformatf("%s %0d ticks from edge %0d of a %s (edge %0d, hclk phase %0d)",
                         sweep_domains_name(domains), aim, offset, sweep_class_name(kind), address_edge, phase);
      activity = what;
      sweep_pending = 0;
      for (int d = 0; d < 3; d++)
        if (domains[d]) begin
          sweep_pending++;
          fork
            automatic int domain = d;
            sweep_drop(domain, address_edge + offset, domain == DOMAIN_TX ? position_tx : position_fb, aim);
          join_none
        end
      if (kind == SWEEP_CAPTURE) begin
        capture_trigger_tx = tx_edge + 3 * (address_edge - h_edge);
        capture_trigger_fb = fb_edge + 2 * (address_edge - h_edge);
      end
      sweep_transfer(kind, address_edge, address, data, response, waits, read_data, shape_ok, end_edge);
      if (kind == SWEEP_COMMIT && response == RESPONSE_OKAY) begin
        push_tap_event(tx_edge - 8, EVENT_PENDING, row, raw);
        row_content[row] = raw;

        // the staged row is copied at the write, so a resend must not take these
        stage_row(~raw);
      end
      wait (sweep_pending == 0);
      sweep_trials++;

      // calibration: the edge after the fall at which STATUS shows the reset, from a CAPTURE write of
      // 0 with the fall in the cycle before its address phase
      normal = sweep_waits[kind][phase];
      unknown = -1;
      for (int d = 0; d < 2; d++)
        if (domains[d] && sweep_delay[d][sweep_fall_tick[d]] == 0) begin
          unknown = d;
          if (kind != SWEEP_CAPTURE_ZERO || offset != -1 || domains != (1 << d))
            continue;
          unknown = -1;
          sweep_delay[d][sweep_fall_tick[d]] = response == RESPONSE_ERROR ? 1 : 2;
          $display("%s reset falling %0d ticks into an hclk cycle: seen at the %s hclk edge after it",
                   domain_name(d), sweep_fall_tick[d], response == RESPONSE_ERROR ? "second" : "third");
          check(response == RESPONSE_ERROR || sweep_fall_tick[d] >= 27,
                $sformatf("%s: STATUS shows the reset at the third edge after a fall %0d ticks into the cycle",
                          what, sweep_fall_tick[d]));
        end
      if (normal < 0) begin
        sweep_wait_range(kind, low, high);
        check(response == RESPONSE_OKAY && waits >= low && waits <= high,
              $sformatf("%s: %s after %0d wait states with the reset after the data phase, expected OKAY after %0d to %0d",
                        what, response_name(response), waits, low, high));
        sweep_waits[kind][phase] = waits;
        normal = waits;
        $display("%s without a reset in hclk phase %0d: %0d wait states", sweep_class_name(kind), phase, waits);
      end

      // the response
      if (aim != NO_AIM) begin
        ack_edge_expect(aim, normal, response, waits, expected_response, expected_waits);
        sent = 1'b1;
        active = domains;
      end else if (unknown >= 0) begin
        int other_response;
        int other_waits;
        bit other_sent;
        sweep_delay[unknown][sweep_fall_tick[unknown]] = 1;
        sweep_expect(kind, domains, address_edge, normal, expected_response, expected_waits, sent, active);
        sweep_delay[unknown][sweep_fall_tick[unknown]] = 2;
        sweep_expect(kind, domains, address_edge, normal, other_response, other_waits, other_sent, active);
        sweep_delay[unknown][sweep_fall_tick[unknown]] = 0;
        if (other_response != expected_response || other_waits != expected_waits) begin
          fail($sformatf("bench: %s: no calibration for a fall %0d ticks into the hclk cycle", what,
                         sweep_fall_tick[unknown]));
          return;
        end
      end else begin
        sweep_expect(kind, domains, address_edge, normal, expected_response, expected_waits, sent, active);
      end
      check(shape_ok, $sformatf("%s: response shape broken (%s after %0d wait states)", what,
                                response_name(response), waits));
      check(response == expected_response && waits == expected_waits,
            $sformatf("%s: %s after %0d wait states, expected %s after %0d (fall at the edge %0d, %0d ticks before it)",
                      what, response_name(response), waits, response_name(expected_response), expected_waits,
                      sweep_fall_edge[domains[0] ? 0 : 1], 36 - sweep_fall_tick[domains[0] ? 0 : 1]));
      if (aim != NO_AIM) begin
        int measured;
        measured = int'((aim_fall_time - h_edge_times[(address_edge + offset) & 63]) / tick_ns);
        check(measured == aim, $sformatf("bench: %s: the reset fell %0d ticks from the edge", what, measured));
        ack_edge_trials++;
        $display("%s %0d ticks from the acknowledge edge, hclk phase %0d: %s after %0d wait states",
                 sweep_domains_name(domains), measured, phase, response_name(response), waits);
        if (measured == 0)
          ack_edge_hits[response == RESPONSE_OKAY ? 0 : 1]++;
      end
      if (response == RESPONSE_OKAY && waits > 0)
        sweep_outcomes[0]++;
      else if (response == RESPONSE_OKAY)
        sweep_outcomes[1]++;
      else if (waits > 0)
        sweep_outcomes[2]++;
      else
        sweep_outcomes[3]++;
      if (kind == SWEEP_CTRL_READ || (kind == SWEEP_BUFFER && response == RESPONSE_OKAY))
        check(read_data === expected_data, $sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, expected_data));

      // the effect, once every domain is out of reset
      sweep_settle(what, kind == SWEEP_CAPTURE, kind == SWEEP_COMMIT && response == RESPONSE_OKAY, status);
      case (kind)
        SWEEP_CTRL_WRITE, SWEEP_DC_WRITE, SWEEP_CTRL_READ: begin
          check_config_registers();
          wait_tx(latency + 8);
        end
        SWEEP_CAPTURE: begin
          if (active == 0) begin
            check(response == RESPONSE_OKAY && status[CAPTURE_DONE] && !status[CAPTURE_ABORTED],
                  $sformatf("%s: capture after the release did not complete (0x%08h)", what, status));
            locate_capture(ok);
            if (ok)
              check_buffers(2, 2);
          end else if (sent) begin
            check(status[CAPTURE_ABORTED], $sformatf("%s: capture_aborted not set (0x%08h)", what, status));
            if (domains == 1)
              check(status[CAPTURE_DONE], $sformatf("%s: capture_done not set after a tx reset (0x%08h)", what, status));
            if (domains == 2)
              check(!status[CAPTURE_DONE], $sformatf("%s: capture_done set after an fb reset (0x%08h)", what, status));
            read_okay(REG_CAPTURE_INFO, info);
            check(info == 32'h0000_0400, $sformatf("%s: CAPTURE_INFO 0x%08h after the abort", what, info));
            write_okay(REG_ALIGN, 32'd3);
            write_error(REG_LMS_START, 32'd1, {what, ": LMS_START after an aborted capture"});
          end else begin
            check((status & 32'h0000_0007) == 0, $sformatf("%s: capture flags 0x%08h after a refused trigger", what, status));
            read_buffer_word(REF_A, 0, word, response);
            check(word === ref_before, $sformatf("%s: REF_A changed by a refused trigger", what));
            read_buffer_word(FB_LOW, 0, word, response);
            check(word === fb_before, $sformatf("%s: FB_LO changed by a refused trigger", what));
          end
          write_okay(REG_STATUS, 32'h0000_00e6);
          if (sent && active != 0) begin
            capture(2, ok);
            check(ok, {what, ": no clean capture after the abort"});
          end
        end
        SWEEP_CAPTURE_ZERO: begin
          check((status & 32'h0000_0007) == 0, $sformatf("%s: capture flags 0x%08h after a CAPTURE write of 0", what, status));
          read_buffer_word(REF_A, 0, word, response);
          check(word === ref_before, $sformatf("%s: REF_A changed by a CAPTURE write of 0", what));
          read_buffer_word(FB_LOW, 0, word, response);
          check(word === fb_before, $sformatf("%s: FB_LO changed by a CAPTURE write of 0", what));
        end
        SWEEP_LMS: begin
          check(!status[UPDATE_WRITTEN] && status[UPDATE_DISCARDED] == (response == RESPONSE_OKAY)
                && status[ALIGN_FRESH] == (response != RESPONSE_OKAY) && status[15:12] == 4'd0,
                $sformatf("%s: STATUS 0x%08h after the fb reset", what, status));
          read_result(raw);
          check(raw === result_before, $sformatf("%s: RESULT changed by a pass that an fb reset ended", what));
          write_okay(REG_ALIGN, 32'(true_lag()));
          write_error(REG_LMS_START, 32'd1, {what, ": LMS_START on a capture taken before an fb reset"});
          write_okay(REG_STATUS, 32'h0000_00e6);
          write_okay(REG_LMS_CTRL, 32'h0000_0320);
        end
        SWEEP_COMMIT: begin
          if (response == RESPONSE_OKAY)
            push_tap_event(tx_edge + 1 - latency, EVENT_STABLE, row, '0);
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 12);
        end
        default: begin
          ahb_read(address, read_data, response);
          check(response == RESPONSE_OKAY && read_data === expected_data,
                $sformatf("%s: read afterwards %s 0x%08h, expected 0x%08h", what, response_name(response), read_data,
                          expected_data));
        end
      endcase
    endtask

    // every class that needs the domain, with the reset falling in each hclk cycle from two before
    // the address phase to three after the data phase, at each of the domain's clock edges there
    static task reset_sweep(int domain);
      int classes [$];
      int low;
      int high;
      int positions;
      int first_trial;
      watchdog_ns = $realtime + 2000000.0;
      positions = domain == DOMAIN_TX ? 3 : 2;
      first_trial = sweep_trials;
      sweep_outcomes = '{0, 0, 0, 0};

      // calibration first, in both hclk phases
      activity = $sformatf("%s reset sweep calibration", domain_name(domain));
      for (int phase = 0; phase < 2; phase++)
        for (int position = 0; position < positions; position++)
          for (int offset = 5; offset >= -2; offset--)
            sweep_trial(SWEEP_CAPTURE_ZERO, 1 << domain, offset, position, position, phase);
      if (domain == DOMAIN_TX)
        classes = '{SWEEP_CTRL_WRITE, SWEEP_DC_WRITE, SWEEP_CTRL_READ, SWEEP_CAPTURE, SWEEP_COMMIT, SWEEP_BUFFER};
      else
        classes = '{SWEEP_CAPTURE, SWEEP_LMS, SWEEP_COMMIT, SWEEP_BUFFER};
      foreach (classes[i]) begin
        sweep_wait_range(classes[i], low, high);
        if (classes[i] == SWEEP_BUFFER) begin
          bit ok;
          capture(2, ok);
        end
        for (int offset = high + 4; offset >= -2; offset--)
          for (int position = 0; position < positions; position++)
            sweep_trial(classes[i], 1 << domain, offset, position, position,
                        offset == high + 4 ? position % 2 : -1);
      end
      $display("%s reset sweep: %0d trials, %0d OKAY after wait states, %0d OKAY without, %0d ERROR after wait states, %0d ERROR without",
               domain_name(domain), sweep_trials - first_trial, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2],
               sweep_outcomes[3]);
    endtask

    // the reset falling 3 ticks before to 3 ticks after the edge at which the domain's acknowledge
    // of a CAPTURE write is registered, which is the edge that begins the last wait state in the
    // runs without a reset. A tx reset is aimed only in hclk phase 1, where that edge meets a
    // falling edge of tx_clk, because a fall on a rising edge leaves the first zero DAC word open.
    static task ack_edge_sweep(int domain);
      int phases [$];
      int first_trial;
      int hits [2];
      first_trial = ack_edge_trials;
      hits = ack_edge_hits;
      activity = $sformatf("%s reset at the acknowledge edge", domain_name(domain));
      if (domain == DOMAIN_TX)
        phases = '{1};
      else
        phases = '{0, 1};
      foreach (phases[i]) begin
        if (sweep_waits[SWEEP_CAPTURE][phases[i]] < 0) begin
          fail($sformatf("bench: no CAPTURE wait states measured in hclk phase %0d", phases[i]));
          return;
        end
        for (int aim = -3; aim <= 3; aim++)
          sweep_trial(SWEEP_CAPTURE, 1 << domain, sweep_waits[SWEEP_CAPTURE][phases[i]] - 1, 0, 0, phases[i], aim);
      end
      hits[0] = ack_edge_hits[0] - hits[0];
      hits[1] = ack_edge_hits[1] - hits[1];
      $display("%s reset at the acknowledge edge of a CAPTURE write: %0d trials, %0d with the fall on the edge (%0d OKAY, %0d ERROR)",
               domain_name(domain), ack_edge_trials - first_trial, hits[0] + hits[1], hits[0], hits[1]);
      check(hits[0] + hits[1] == phases.size(), $sformatf("%s reset at the acknowledge edge: %0d of %0d trials fell on it",
                                                          domain_name(domain), hits[0] + hits[1], phases.size()));
    endtask

    // a row of known taps made active and captured, for a one-pass update of that row
    static task writeback_prepare(int row);
      bit ok;
      commit_row(row, random_row(300), 1'b1);
      strobe_at(tx_edge + 4, row);
      wait_tx(latency + 8);
      capture(2, ok);
      check(ok && capture_row == row && !capture_flag,
            $sformatf("capture of row %0d before an update: row %0d, flag %0d", row, capture_row, capture_flag));
      write_okay(REG_LMS_CTRL, 32'h0000_0120);
      write_okay(REG_ALIGN, 32'(true_lag()));
      model_passes_done = 0;
    endtask

    // an fb reset falling in the hclk cycle that ends fall_cycle edges after LMS_START completes.
    // The update is written, or discarded with RESULT unchanged, and passes_done is 0 either way.
    static task writeback_trial(int fall_cycle, int position, output int outcome);
      int row;
      int response;
      int start_edge;
      bit written;
      bit new_taps;
      logic [31:0] status;
      logic [95:0] updated;
      logic [95:0] result;
      logic [95:0] result_before;
      string what;
      row = WRITEBACK_ROW;
      what = $sformatf("fb_rst_n %0d hclk cycles after LMS_START (position %0d)", fall_cycle, position);
      activity = what;
      writeback_prepare(row);
      read_result(result_before);
      void'(model_pass(true_lag(), 32, 1, written, updated));
      check(written && updated !== row_content[row],
            $sformatf("bench: %s: the model gives no change to row %0d", what, row));
      push_tap_event(tx_edge - 8, EVENT_UNSURE, row, updated);
      ahb_write(REG_LMS_START, 32'd1, response);
      check(response == RESPONSE_OKAY, $sformatf("%s: LMS_START %s", what, response_name(response)));
      start_edge = h_edge;
      sweep_pending = 1;
      fork
        sweep_drop(DOMAIN_FB, start_edge + fall_cycle, position);
      join_none
      wait (sweep_pending == 0);
      wait_status_clear(BUSY_BITS | 32'h0000_0c00, 8000.0, {what, ": recovery"}, status);
      read_result(result);
      check(status[15:12] == 4'd0 && !status[UPDATE_CANCELLED] && status[UPDATE_WRITTEN] != status[UPDATE_DISCARDED],
            $sformatf("%s: STATUS 0x%08h, expected update_written or update_discarded and passes_done 0", what, status));
      if (status[UPDATE_WRITTEN])
        check(result === updated, $sformatf("%s: RESULT %s after update_written, model %s", what, raw_text(result),
                                            raw_text(updated)));
      else
        check(result === result_before, $sformatf("%s: RESULT changed to %s by a discarded update", what,
                                                  raw_text(result)));

      // tx keeps a handed-over copy through an fb reset, so another row's hand-over replaces it
      // before the row is read from the macro
      commit_row(EVICT_ROW, random_row(300), 1'b1);
      strobe_at(tx_edge + 4, EVICT_ROW);
      wait_tx(latency + 8);
      row_seen_new[row] = 1'b0;
      strobe_at(tx_edge + 4, row);
      wait_tx(latency + 24);
      new_taps = row_seen_new[row];
      push_tap_event(tx_edge + 1 - latency, new_taps ? EVENT_CONFIRM : EVENT_STABLE, row, '0);
      if (status[UPDATE_WRITTEN])
        check(new_taps, $sformatf("%s: row %0d holds its old taps after update_written", what, row));
      if (new_taps)
        row_content[row] = updated;
      if (status[UPDATE_WRITTEN])
        result_raw = updated;
      outcome = status[UPDATE_WRITTEN] ? WRITEBACK_WRITTEN : new_taps ? WRITEBACK_NEW : WRITEBACK_OLD;
      writeback_outcomes[outcome]++;
      $display("%s: %s", what, outcome == WRITEBACK_WRITTEN ? "update written" :
               outcome == WRITEBACK_NEW ? "discarded, row holds the new taps" : "discarded, row holds the old taps");
      write_okay(REG_STATUS, 32'h0000_00e6);
    endtask

    // fb resets from WRITEBACK_LEAD to 1 hclk cycles before the end of a one-pass update, at both
    // fb_clk falling edges of each cycle. The end is where STATUS first reads lms_busy at 0 in the
    // same update without a reset, and the write-back and the last pass-done come before it.
    static task writeback_sweep();
      int end_cycles;
      int outcome;
      int last;
      int outcomes [3];
      outcomes = writeback_outcomes;
      last = WRITEBACK_OLD;
      activity = "update without a reset, to find its end";
      writeback_prepare(WRITEBACK_ROW);
      lms_pass_checked(true_lag(), 32, 1, 0, 0, '0, 0, 1'b0);
      end_cycles = last_pass_cycles;
      $display("update of one pass: lms_busy reads 0 %0d hclk cycles after LMS_START completes", end_cycles);

      // a later reset never finds less done: old row, then new row, then written
      for (int lead = WRITEBACK_LEAD; lead >= 1; lead--)
        for (int position = 0; position < 2; position++) begin
          writeback_trial(end_cycles - lead, position, outcome);
          check(outcome >= last, $sformatf("fb reset %0d hclk cycles before the end of an update (position %0d) found less done than an earlier one",
                                           lead, position));
          last = outcome;
        end
      for (int k = 0; k < 3; k++)
        outcomes[k] = writeback_outcomes[k] - outcomes[k];
      $display("fb reset at the end of an update: %0d trials, %0d discarded with the old row, %0d discarded with the new row, %0d written",
               outcomes[0] + outcomes[1] + outcomes[2], outcomes[0], outcomes[1], outcomes[2]);
      check(outcomes[WRITEBACK_NEW] > 0, "fb reset at the end of an update: no trial fell between the row write and pass-done");
    endtask

    // edges from the first hclk edge after a release to the one at which STATUS shows it, from
    // CAPTURE writes of 0 after the release
    static task sweep_release_calibrate(int domain, int position, int phase, output int lead);
      int response;
      int waits;
      int end_edge;
      int first;
      logic [31:0] read_data;
      logic [31:0] status;
      bit shape_ok;
      first = -1;
      lead = 0;
      activity = $sformatf("%s release calibration", domain_name(domain));
      for (int j = 1; j <= 6; j++) begin
        sweep_set_phase(phase);
        @(negedge hclk);
        sweep_pending = 1;
        fork
          sweep_drop(domain, h_edge + 4, position);
        join_none
        wait (sweep_pending == 0);
        lead = sweep_rise_edge[domain] - sweep_fall_edge[domain];
        sweep_transfer(SWEEP_CAPTURE_ZERO, sweep_rise_edge[domain] + j, REG_CAPTURE, 32'h0000_0002, response, waits,
                       read_data, shape_ok, end_edge);
        check(shape_ok && (response == RESPONSE_ERROR && waits == 0 || response == RESPONSE_OKAY && waits == 1),
              $sformatf("CAPTURE write of 0 at edge %0d after a %s release: %s after %0d wait states", j,
                        domain_name(domain), response_name(response), waits));
        if (first < 0 && response == RESPONSE_OKAY)
          first = j;
        if (first >= 0)
          check(response == RESPONSE_OKAY, $sformatf("CAPTURE write of 0 at edge %0d after a %s release refused after one at edge %0d was taken",
                                                     j, domain_name(domain), first));
        wait_status_clear(BUSY_BITS | 32'h0000_0c00, 4000.0, "after a release", status);
        config_deadline[config_deadline.size() - 1] = tx_edge + 1;
      end
      $display("%s reset falling %0d ticks into an hclk cycle: released at the hclk edge %0d after the pin rises",
               domain_name(domain), sweep_fall_tick[domain], first + 1);
      check(first == 3 || first == 4, $sformatf("%s release: STATUS shows it at hclk edge %0d after the pin rises, expected 4 or 5",
                                                domain_name(domain), first + 1));
      sweep_release[domain][sweep_fall_tick[domain]] = first < 0 ? 7 : first;
    endtask

    // each class that needs the domain, with its address phase at the last edge at which STATUS
    // shows the domain in reset and at the first at which it does not
    static task sweep_first_access(int domain);
      int classes [$];
      int lead;
      int first;
      for (int phase = 0; phase < 2; phase++) begin
        sweep_release_calibrate(domain, phase, phase, lead);
        first = sweep_release[domain][sweep_fall_tick[domain]];
        if (domain == DOMAIN_TX)
          classes = '{SWEEP_CTRL_WRITE, SWEEP_CAPTURE, SWEEP_COMMIT};
        else
          classes = '{SWEEP_CAPTURE, SWEEP_COMMIT, SWEEP_BUFFER};
        foreach (classes[i]) begin
          if (classes[i] == SWEEP_BUFFER) begin
            bit ok;
            capture(2, ok);
          end
          for (int j = first - 1; j <= first + 1; j++)
            sweep_trial(classes[i], 1 << domain, -lead - j, phase, phase, phase);
        end
      end
    endtask

    // tx_rst_n and fb_rst_n together, at their minimum lengths, in each cycle of the transfers that
    // need both or fb
    static task reset_sweep_both();
      int classes [$];
      int low;
      int high;
      int first_trial;
      watchdog_ns = $realtime + 2000000.0;
      first_trial = sweep_trials;
      sweep_outcomes = '{0, 0, 0, 0};
      for (int domain = 0; domain < 2; domain++) begin
        activity = $sformatf("%s reset sweep calibration", domain_name(domain));
        for (int phase = 0; phase < 2; phase++)
          for (int position = 0; position < (domain == DOMAIN_TX ? 3 : 2); position++) begin
            sweep_trial(SWEEP_CAPTURE_ZERO, 1 << domain, 5, position, position, phase);
            sweep_trial(SWEEP_CAPTURE_ZERO, 1 << domain, -1, position, position, phase);
          end
      end
      classes = '{SWEEP_CAPTURE, SWEEP_COMMIT, SWEEP_LMS, SWEEP_BUFFER};
      foreach (classes[i]) begin
        sweep_wait_range(classes[i], low, high);
        if (classes[i] == SWEEP_BUFFER) begin
          bit ok;
          capture(2, ok);
        end
        for (int offset = high + 4; offset >= -2; offset--)
          for (int sample = 0; sample < 2; sample++)
            sweep_trial(classes[i], 3, offset, random_range(0, 2), random_range(0, 1),
                        offset == high + 4 ? sample : -1);
      end
      $display("tx and fb reset sweep: %0d trials, %0d OKAY after wait states, %0d OKAY without, %0d ERROR after wait states, %0d ERROR without",
               sweep_trials - first_trial, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2], sweep_outcomes[3]);
    endtask

    // hresetn with tx_rst_n or fb_rst_n, both at their minimum lengths and falling in one hclk cycle
    // of a transfer: the block answers the transfer as for the partner alone if it ends before
    // hresetn is sampled, and then starts from its reset values
    static task sweep_h_trial(int kind, int partner, int offset);
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      logic [95:0] raw;
      int response;
      int waits;
      int end_edge;
      int expected_response;
      int expected_waits;
      int address_edge;
      int row;
      int op;
      int active;
      bit shape_ok;
      bit sent;
      bit ok;
      string what;
      sweep_random_traffic();
      sweep_set_phase(random_range(0, 1));
      write_okay(REG_STATUS, 32'h0000_00e6);
      row = 0;
      raw = '0;
      case (kind)
        SWEEP_CTRL_WRITE: begin
          address = REG_CTRL;
          data = 32'(random_range(1, 15));
          op = OP_CONFIG;
        end
        SWEEP_CAPTURE: begin
          address = REG_CAPTURE;
          data = 32'd1;
          op = OP_CAPTURE;
        end
        default: begin
          row = random_known_row();
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 8);
          raw = random_row(300);
          stage_row(raw);
          address = REG_COMMIT;
          data = 32'(row);
          op = OP_COMMIT;
        end
      endcase
      @(negedge hclk);
      address_edge = h_edge + 16;
      what = $sformatf("%s in cycle %0d of a %s (edge %0d, hclk phase %0d)", sweep_domains_name(4 + (1 << partner)),
                       offset, sweep_class_name(kind), address_edge, hclk_phase());
      activity = what;
      sweep_pending = 2;
      fork
        sweep_drop(DOMAIN_H, address_edge + offset, 0);
        sweep_drop(partner, address_edge + offset, random_range(0, partner == DOMAIN_TX ? 2 : 1));
      join_none
      if (kind == SWEEP_CAPTURE) begin
        capture_trigger_tx = tx_edge + 3 * (address_edge - h_edge);
        capture_trigger_fb = fb_edge + 2 * (address_edge - h_edge);
      end
      sweep_transfer(kind, address_edge, address, data, response, waits, read_data, shape_ok, end_edge);

      // a commit taken before hresetn may have been handed to tx, which then completes it
      if (kind == SWEEP_COMMIT && response != RESPONSE_ERROR)
        push_tap_event(tx_edge - 8, EVENT_UNSURE, row, raw);
      wait (sweep_pending == 0);
      sweep_trials++;
      if (response != RESPONSE_ABORTED) begin
        sweep_expect(kind, 1 << partner, address_edge, sweep_waits[kind][hclk_phase()], expected_response,
                     expected_waits, sent, active);
        check(shape_ok && response == expected_response && waits == expected_waits,
              $sformatf("%s: %s after %0d wait states, expected %s after %0d", what, response_name(response), waits,
                        response_name(expected_response), expected_waits));
      end
      recover(DOMAIN_H, op, what);
      check_config_registers();
      write_okay(REG_LMS_CTRL, 32'h0000_0320);

      // the block works again
      case (kind)
        SWEEP_CTRL_WRITE: random_config();
        SWEEP_CAPTURE: begin
          capture(2, ok);
          check(ok, {what, ": no clean capture afterwards"});
        end
        default: begin
          commit_row(row, random_row(300), 1'b1);
          strobe_at(tx_edge + 4, row);
          wait_tx(latency + 10);
        end
      endcase
    endtask

    static task reset_sweep_h();
      int classes [$];
      int low;
      int high;
      int first_trial;
      watchdog_ns = $realtime + 2000000.0;
      first_trial = sweep_trials;
      for (int domain = 0; domain < 2; domain++) begin
        activity = $sformatf("%s reset sweep calibration", domain_name(domain));
        for (int phase = 0; phase < 2; phase++)
          for (int position = 0; position < (domain == DOMAIN_TX ? 3 : 2); position++) begin
            sweep_trial(SWEEP_CAPTURE_ZERO, 1 << domain, 5, position, position, phase);
            sweep_trial(SWEEP_CAPTURE_ZERO, 1 << domain, -1, position, position, phase);
          end
      end
      classes = '{SWEEP_CTRL_WRITE, SWEEP_CAPTURE, SWEEP_COMMIT};
      foreach (classes[i]) begin
        sweep_wait_range(classes[i], low, high);
        for (int phase = 0; phase < 2; phase++)
          if (sweep_waits[classes[i]][phase] < 0)
            sweep_trial(classes[i], 1, high + 4, 0, 0, phase);
        for (int partner = 0; partner < 2; partner++)
          for (int offset = high + 4; offset >= -2; offset--)
            sweep_h_trial(classes[i], partner, offset);
      end
      $display("hresetn with a partner reset: %0d trials", sweep_trials - first_trial);
    endtask

    // test mode

    // one tester cycle of 10 ns, from one tick after a fall of scan_clk, so that no clock edge meets a
    // change of a pin; the clock process gives the pulse 5 ns into the cycle when asked
    static task scan_cycle(bit pulse);
      scan_pulse_wanted = pulse;
      #(12.0 * period_ns);
    endtask

    static function logic [111:0] feedback_marker(int marker);
      logic [111:0] data;
      for (int i = 0; i < 8; i++)
        data[14 * i +: 14] = 14'(8 * marker + i);
      return data;
    endfunction

    static function logic [63:0] marker_half(int marker, int high);
      logic [63:0] data;
      for (int i = 0; i < 4; i++)
        data[16 * i +: 16] = {14'(8 * marker + 4 * high + i), 2'b00};
      return data;
    endfunction

    // new data for the edges to come, set at the start of a cycle
    static function void scan_next_data();
      scan_step++;
      scan_wave_drive = random_word();
      scan_fb_drive = feedback_marker(scan_step);
    endfunction

    static function void scan_count(int tx_edges, int fb_edges);
      repeat (tx_edges)
        scan_words.push_back(scan_wave_drive);
      if (scan_feedback_on)
        repeat (fb_edges)
          scan_markers.push_back(scan_step);
    endfunction

    // DAC pins after the given number of tx-domain edges, from the words taken in test mode
    static function bit scan_dac_expected(int edges, output logic [99:0] expected);
      int j;
      j = edges - latency - 1;
      expected = '0;
      if (j < 2 || j + 1 >= scan_words.size())
        return 1'b0;
      for (int path = 0; path < 2; path++) begin
        expected[48 * path +: 48] = reference::dac_word(scan_words[j - 2], scan_words[j - 1], scan_words[j],
                                                        scan_words[j + 1], path,
                                                        reference::recode_path(scan_raw[48 * path +: 48]), taps,
                                                        config_mode(scan_settings, path),
                                                        config_dc(scan_settings, path));
        expected[96 + 2 * path +: 2] = config_mode(scan_settings, path);
      end
      return 1'b1;
    endfunction

    static function logic [99:0] dac_pins();
      return {dac_b_mode, dac_a_mode, dac_b_data, dac_a_data};
    endfunction

    static function void scan_check_dac(string what);
      logic [99:0] expected;
      logic [99:0] seen;
      if (!scan_dac_expected(scan_words.size(), expected))
        return;
      seen = dac_pins();
      checks++;
      if (seen !== expected)
        fail($sformatf("%s, %0d tx-domain edges: dac a %s b %s, expected a %s b %s", what, scan_words.size(),
                       lanes(seen[47:0]), lanes(seen[95:48]), lanes(expected[47:0]), lanes(expected[95:48])));
    endfunction

    // steps that the tx pipeline advanced since the last counted edge, found from the DAC pins
    static function int scan_advance();
      logic [99:0] expected;
      int counted;
      counted = scan_words.size();
      for (int k = 0; k <= 4; k++)
        if (scan_dac_expected(counted + k, expected) && expected === dac_pins())
          return k;
      return -1;
    endfunction

    static task scan_shift(int cycles);
      repeat (cycles) begin
        scan_next_data();
        scan_cycle(1'b1);
        scan_count(1, 1);
        scan_check_dac("shift");
      end
    endtask

    // edges at the far flops' clock pins, from the start of C0 to the end of the window
    static function void far_window_open();
      for (int i = 0; i < FAR_FLOPS; i++) begin
        far_edges[i] = 0;
        far_high_min[i] = 1.0e6;
        far_low_min[i] = 1.0e6;
      end
      pulse_window = 1'b1;
    endfunction

    // exactly two edges at speed on a selected domain and the scan_clk pulse, or none, on the
    // other, with no high or low phase narrower than half the period of the clock that gave it.
    // These hold on a stitched netlist too, so they count at once and not at the test-mode verdict.
    static function void far_window_close(string what, bit tx_select, bit fb_select, bit slow_pulse);
      pulse_window = 1'b0;
      for (int domain = DOMAIN_TX; domain <= DOMAIN_FB; domain++) begin
        bit      selected;
        int      expected;
        int      flops;
        realtime min_phase_ns;
        realtime narrowest;
        string   counts;
        selected = domain == DOMAIN_TX ? tx_select : fb_select;
        expected = selected ? pulses_at_speed : int'(slow_pulse);
        min_phase_ns = (selected ? (domain == DOMAIN_TX ? 12.0 : 18.0) : 144.0) * tick_ns * MIN_PHASE_SHARE;
        flops = 0;
        narrowest = 1.0e6;
        counts = "";
        for (int i = 0; i < FAR_FLOPS; i++) begin
          if (far_flop_domain[i] != domain)
            continue;
          flops++;
          counts = {counts, $sformatf(" %0d", far_edges[i])};
          if (far_high_min[i] < narrowest)
            narrowest = far_high_min[i];
          if (far_low_min[i] < narrowest)
            narrowest = far_low_min[i];
          check_now(far_edges[i] == expected, $sformatf("%s: %0d edges at the clock pin of %s, expected %0d", what,
                                                        far_edges[i], far_flop_name[i], expected));
          check_now(far_high_min[i] >= min_phase_ns && far_low_min[i] >= min_phase_ns,
                    $sformatf("%s: a phase of %0.3f ns at the clock pin of %s, at least %0.3f ns expected", what,
                              far_high_min[i] < far_low_min[i] ? far_high_min[i] : far_low_min[i], far_flop_name[i],
                              min_phase_ns));
        end
        if (flops > 0)
          $display("%s: %s far flops, edges%s (expected %0d), narrowest phase %s", what,
                   domain == DOMAIN_TX ? "tx" : "fb", counts, expected,
                   narrowest < 1.0e5 ? $sformatf("%0.3f ns", narrowest) : "none");
      end
    endfunction

    // C0 lowers scan_en, C1 stays low for the controllers' pulses, C2 has one scan_clk pulse or
    // none, and C3 raises scan_en again
    static task scan_window(bit tx_select, bit fb_select, bit slow_pulse);
      int tx_edges;
      int fb_edges;
      int advance;
      string what;
      what = $sformatf("capture window with test_tx_capture %0d, test_fb_capture %0d, %0d scan_clk pulses in C2",
                       tx_select, fb_select, slow_pulse);
      activity = what;
      tx_edges = tx_select ? 2 : int'(slow_pulse);
      fb_edges = fb_select ? 2 : int'(slow_pulse);

      // the selects change in shift, in a cycle with scan_clk low, and a shift pulse follows so
      // that each controller's scan_select takes the new value before scan_en falls
      tx_capture_drive = tx_select;
      fb_capture_drive = fb_select;
      scan_cycle(1'b0);
      scan_shift(1);

      scan_next_data();
      far_window_open();
      scan_en_drive = 1'b0;
      scan_cycle(1'b0);
      scan_cycle(1'b0);
      scan_cycle(slow_pulse);

      advance = scan_advance();
      check(advance == tx_edges, $sformatf("%s: tx pipeline advanced %0d steps, expected %0d", what, advance, tx_edges));
      $display("%s: tx advanced %0d steps", what, advance);
      scan_count(tx_edges, fb_edges);
      window_marker.push_back(scan_step);
      window_fb_edges.push_back(fb_edges);
      window_name.push_back(what);
      scan_en_drive = 1'b1;
      scan_cycle(1'b0);
      far_window_close(what, tx_select, fb_select, slow_pulse);
    endtask

    // feedback words recorded in test mode, read back in func: one word per fb-domain edge
    static task scan_check_feedback();
      logic [63:0] data [2];
      int response;
      int count;
      int mismatches;
      int words;
      int marker [$];
      words = scan_markers.size() + 1;
      if (words > BUFFER_WORDS)
        words = BUFFER_WORDS;
      mismatches = 0;
      for (int w = 0; w < words; w++) begin
        read_buffer_word(FB_LOW, w, data[0], response);
        check(response == RESPONSE_OKAY, $sformatf("FB_LO word %0d read after test mode: %s", w, response_name(response)));
        read_buffer_word(FB_HIGH, w, data[1], response);
        check(response == RESPONSE_OKAY, $sformatf("FB_HI word %0d read after test mode: %s", w, response_name(response)));
        marker.push_back(-1);
        for (int m = 1; m <= scan_step; m++)
          if (data[0] === marker_half(m, 0) && data[1] === marker_half(m, 1))
            marker[w] = m;
        if (w < scan_markers.size()) begin
          checks++;
          if (marker[w] != scan_markers[w]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("feedback word %0d recorded in test mode: marker %0d (%h %h), expected %0d", w, marker[w],
                             data[1], data[0], scan_markers[w]));
          end
        end
      end

      // the word after the exit capture's two is from func, never a third exit word
      if (words > scan_markers.size())
        check(marker[words - 1] != scan_markers[scan_markers.size() - 1],
              $sformatf("feedback word %0d repeats the exit capture's marker", words - 1));

      foreach (window_marker[i]) begin
        count = 0;
        foreach (marker[w])
          if (marker[w] == window_marker[i])
            count++;
        check(count == window_fb_edges[i], $sformatf("%s: fb domain took %0d words, expected %0d", window_name[i],
                                                     count, window_fb_edges[i]));
        $display("%s: fb took %0d words", window_name[i], count);
      end
    endtask

    static task run_scan_capture();
      int response;
      int advance;
      logic [31:0] status;
      bit ok;
      watchdog_ns = $realtime + 60000.0;

      // a feedback capture armed in func waits for valid data, and then records one word at each
      // fb-domain edge in test mode
      activity = "scan: feedback capture armed in func";
      fb_valid_force_low = 1'b1;
      wait_h(4);
      start_capture(response);
      check(response == RESPONSE_OKAY, $sformatf("CAPTURE write before test mode: %s", response_name(response)));
      wait_tx(500);
      read_status(status);
      check(status[CAPTURE_BUSY] == 1'b1, $sformatf("capture ended without valid feedback (status 0x%08h)", status));
      check(checked_word > tx_edge - latency - 4 && taps_sure_log[checked_word & MASK],
            "bench: DAC checker not settled before test mode");

      // the tester takes the pins, with scan_clk low
      scan_raw = taps_log[checked_word & MASK];
      scan_settings = config_value[config_current];
      check_enabled = 1'b0;
      scan_step = 0;
      scan_feedback_on = 1'b0;
      scan_words.delete();
      scan_markers.delete();
      scan_fb_valid_drive = 1'b0;
      scan_next_data();
      @(negedge scan_clk);
      scan_clock_by_run = 1'b1;
      pins_by_scan_run = 1'b1;
      #(tick_ns);

      // entry: both selects at 1 and one scan_clk pulse in func, which clears each controller's
      // scan_select, then test_mode up, one cycle for the gates to close, then scan_en up
      activity = "scan: entry";
      scan_judging = 1'b1;
      tx_capture_drive = 1'b1;
      fb_capture_drive = 1'b1;
      scan_cycle(1'b0);
      scan_cycle(1'b1);
      test_mode_drive = 1'b1;
      scan_cycle(1'b0);
      scan_cycle(1'b0);
      scan_en_drive = 1'b1;
      scan_cycle(1'b0);

      // shift: every domain advances one step per scan_clk pulse
      activity = "scan: shift";
      scan_fb_valid_drive = 1'b1;
      scan_feedback_on = 1'b1;
      scan_shift(latency + 6);

      // each capture-select pair, with and without the slow pulse in C2
      for (int variant = 7; variant >= 0; variant--) begin
        scan_window(variant[2], variant[1], variant[0]);
        scan_shift(latency + 2);
      end

      // exit: both selects at 1 in the last shift, a last capture of two pulses each, then
      // test_mode down with scan_clk low
      activity = "scan: exit";
      tx_capture_drive = 1'b1;
      fb_capture_drive = 1'b1;
      scan_cycle(1'b0);
      scan_shift(1);
      scan_next_data();
      far_window_open();
      scan_en_drive = 1'b0;
      scan_cycle(1'b0);
      scan_cycle(1'b0);
      far_window_close("exit capture", 1'b1, 1'b1, 1'b0);
      advance = scan_advance();
      check(advance == 2, $sformatf("exit capture: tx pipeline advanced %0d steps, expected 2", advance));
      scan_count(2, 2);
      test_mode_drive = 1'b0;
      pins_by_scan_run = 1'b0;
      scan_cycle(1'b0);
      scan_cycle(1'b0);
      scan_clock_by_run = 1'b0;

      // every domain is reset before functional use
      activity = "scan: reset after test mode";
      pulse_domain(DOMAIN_ALL);
      fb_valid_force_low = 1'b0;
      wait_h(4);
      wait_status_clear(32'h0000_0e00, 400.0, "domains leaving reset after test mode", status);
      check((status & 32'h0000_ffff) == 0, $sformatf("STATUS after the resets that end test mode 0x%08h", status));

      activity = "scan: feedback words recorded in test mode";
      scan_check_feedback();
      scan_judge();

      // func again: DAC words from unity taps, a committed and strobed row, and a clean capture
      activity = "scan: functional operation after test mode";
      wait_tx(latency + 16);
      resume_checker();
      wait_tx(60);
      commit_row(9, random_row(300), 1'b1);
      strobe_at(tx_edge + 4, 9);
      wait_tx(40);
      random_config();
      wait_tx(40);
      capture(0, ok);
      check(ok, "capture after test mode");
      if (ok)
        check_buffers(8, 8);
    endtask

    // work of the processes below at each edge, with the pins passed as arguments so that the
    // simulator sees the order of reads and writes

    static function void drive_tx(input logic reset_pin, output logic [127:0] word, output logic valid,
                                  output logic strobe, output logic [6:0] sel);
      int edge_next;
      logic quiet;
      edge_next = tx_edge + 1;
      quiet = !reset_pin || (edge_next <= tx_low_edge + 8 && !drive_after_release);
      valid = stimulus_mode != 0 && (next_random(stimulus_state) % 100) < 32'(valid_percent);
      if (quiet && !(drive_in_reset && !reset_pin))
        valid = 1'b0;
      strobe = 1'b0;
      sel = 7'(next_random(stimulus_state));
      while (strobe_edges.size() > 0 && strobe_edges[0] < edge_next) begin
        fail($sformatf("bench: strobe for edge %0d missed", strobe_edges[0]));
        void'(strobe_edges.pop_front());
        void'(strobe_rows.pop_front());
      end
      if (strobe_edges.size() > 0 && strobe_edges[0] == edge_next) begin
        strobe = 1'b1;
        sel = 7'(strobe_rows[0]);
        void'(strobe_edges.pop_front());
        void'(strobe_rows.pop_front());
      end

      // a strobe at E4 after a tx release may be taken or not, so none is driven up to there
      if (strobe && edge_next <= tx_low_edge + TX_ACCEPT_MAX && !drive_in_reset)
        strobe = 1'b0;
      word = random_word();
    endfunction

    static function void log_tx(logic reset_pin, logic [127:0] word, logic valid, logic strobe,
                                logic [6:0] sel);
      logic accepted;
      if (reset_pin !== 1'b1)
        tx_low_edge = tx_edge;
      else if (tx_low_edge == tx_edge - 1)
        tx_release_edge = tx_edge;
      accepted = reset_pin === 1'b1 && tx_edge > tx_low_edge + TX_ACCEPT_MAX;
      driven_word_log[tx_edge & MASK] = word;
      driven_valid_log[tx_edge & MASK] = valid && reset_pin === 1'b1;
      word_log[tx_edge & MASK] = (valid && accepted) ? word : '0;
      strobe_log[tx_edge & MASK] = strobe && accepted;
      if (strobe && accepted && strobes_to_checker)
        push_tap_event(tx_edge + strobe_lag, EVENT_STROBE, int'(sel), '0);
    endfunction

    static function void drive_fb(output logic [111:0] data, output logic valid);
      int edge_next;
      logic [127:0] padded;
      int value;
      edge_next = fb_edge + 1;
      for (int i = 0; i < 8; i++) begin
        value = 4 * dac_value(24 * edge_next + 3 * i - 2 * CHANNEL_DELAY);
        data[14 * i +: 14] = 14'(value);
        padded[16 * i +: 16] = {14'(value), 2'b00};
      end
      valid = !fb_valid_force_low && (next_random(stimulus_state) % 100) < 32'(fb_valid_percent);
      fb_log[edge_next & MASK] = padded;
      fb_valid_log[edge_next & MASK] = valid;
    endfunction

    static function void monitor_dac(logic [99:0] pins);
      dac_log[tx_edge & MASK] = pins;
      if (check_enabled)
        check_dac(tx_edge);
    endfunction

    static function void bus_pins(output logic select, output logic [15:0] address, output logic [1:0] trans,
                                  output logic write, output logic [2:0] size, output logic [31:0] data,
                                  output logic reset_n);
      select = bus_select;
      address = bus_address;
      trans = bus_trans;
      write = bus_write;
      size = bus_size;
      data = bus_wdata;
      reset_n = h_reset_drive;
    endfunction

    static function logic reset_pin(int domain);
      return domain == DOMAIN_TX ? tx_reset_drive : domain == DOMAIN_FB ? fb_reset_drive : h_reset_drive;
    endfunction

  endclass

  // every pin the bench drives is written here, shortly after the falling edge of its clock
  initial begin
    tx_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    wave_data = '0;
    wave_valid = 1'b0;
    prof_sel = '0;
    prof_strobe = 1'b0;
    fb_data = '0;
    fb_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_tx_capture = 1'b0;
    test_fb_capture = 1'b0;
    scan_clock_by_run = 1'b0;
    scan_pulse_wanted = 1'b0;
    pins_by_scan_run = 1'b0;
    hclk_stretch = 1'b0;
    stretch_before_commit = 1'b0;
    scan_en_drive = 1'b0;
    test_mode_drive = 1'b0;
    tx_capture_drive = 1'b0;
    fb_capture_drive = 1'b0;
    scan_wave_drive = '0;
    scan_fb_drive = '0;
    scan_fb_valid_drive = 1'b0;
  end

  // test pins, and the data pins in test mode, change one tick after a fall of hclk, where no
  // clock has an edge. They are written here and not in the bench's methods, because Verilator
  // then missed scan_clk edges behind the controller muxes.
  always @(negedge hclk) begin : test_pin_driver
    #(tick_ns);
    scan_en = scan_en_drive;
    test_mode = test_mode_drive;
    test_tx_capture = tx_capture_drive;
    test_fb_capture = fb_capture_drive;
    if (pins_by_scan_run) begin
      wave_data = scan_wave_drive;
      wave_valid = 1'b1;
      prof_strobe = 1'b0;
      fb_data = scan_fb_drive;
      fb_valid = scan_fb_valid_drive;
    end
  end

  always @(negedge hclk) begin : bus_driver
    logic select;
    logic [15:0] address;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [31:0] data;
    logic reset_n;
    #(tick_ns);
    bench::bus_pins(select, address, trans, write, size, data, reset_n);
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hwdata = data;
    hresetn = reset_n;
  end

  always @(negedge tx_clk) begin : tx_reset_driver
    #(tick_ns);
    tx_rst_n = bench::reset_pin(DOMAIN_TX);
  end

  always @(negedge fb_clk) begin : fb_reset_driver
    #(tick_ns);
    fb_rst_n = bench::reset_pin(DOMAIN_FB);
  end

  always @(negedge tx_clk) begin : tx_driver
    logic [127:0] word;
    logic valid;
    logic strobe;
    logic [6:0] sel;
    if (!pins_by_scan_run) begin
      bench::drive_tx(tx_rst_n, word, valid, strobe, sel);
      wave_data = word;
      wave_valid = valid;
      prof_strobe = strobe;
      prof_sel = sel;
    end
  end

  always @(posedge tx_clk)
    bench::log_tx(tx_rst_n, wave_data, wave_valid, prof_strobe, prof_sel);

  always @(negedge fb_clk) begin : fb_driver
    logic [111:0] data;
    logic valid;
    if (!pins_by_scan_run) begin
      bench::drive_fb(data, valid);
      fb_data = data;
      fb_valid = valid;
    end
  end

  always @(posedge hclk) begin
    h_rise_time = $realtime;
    h_edge_times[h_edge & 63] = $realtime;
  end

  // an aimed fall is written here, like the other pin drives; the domain's driver holds the pin low
  // from its next edge on
  always @(aim_fall) begin : aimed_reset_driver
    if (aim_domain == DOMAIN_TX)
      tx_rst_n = 1'b0;
    else
      fb_rst_n = 1'b0;
  end

  // The DAC pins are sampled one tick before the rising edge and not at the falling edge, because
  // they are only sure to be valid once the output delay's budget has passed after the port
  // registers' clock edge. With routed delays they still change after the falling edge.
  always @(negedge tx_clk) begin : dac_monitor
    #(5 * tick_ns);
    bench::monitor_dac({dac_b_mode, dac_a_mode, dac_b_data, dac_a_data});
  end

  // clocks from one reference: a tick is a twelfth of the tx_clk period

  initial begin
    longint tick;
    period_ns = 0.833333;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("tx_clk period %0.6f ns", period_ns);
    tick_ns = period_ns / 12.0;
    tx_clk = 1'b0;
    fb_clk = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    tx_edge = -1;
    fb_edge = -1;
    h_edge = -1;
    tick = 0;
    forever begin
      #((real'(tick) + 36.0) * tick_ns - $realtime);
      if (tick % 6 == 0) begin
        if (!tx_clk)
          tx_edge++;
        tx_clk = !tx_clk;
      end
      if (tick % 9 == 0) begin
        if (!fb_clk)
          fb_edge++;
        fb_clk = !fb_clk;
      end
      if (tick % 18 == 0) begin
        if (hclk && hclk_stretch) begin
          hclk_stretch = 1'b0;
        end else begin
          if (!hclk)
            h_edge++;
          hclk = !hclk;
        end
      end
      if (tick % 72 == 0) begin
        if (!scan_clock_by_run || scan_clk) begin
          scan_clk = !scan_clk;
        end else if (scan_pulse_wanted) begin
          scan_clk = 1'b1;
          scan_pulse_wanted = 1'b0;
        end
      end
      tick++;
      while (tick % 6 != 0 && tick % 9 != 0)
        tick++;
    end
  end

  initial begin
    watchdog_ns = 400000.0;
    #1;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    bench::fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    bench::finish_run();
  end

  initial begin
    bench::init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    pulse_window = 1'b0;
    if (!$value$plusargs("pulses_at_speed=%d", pulses_at_speed))
      pulses_at_speed = 2;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        stimulus_state = stimulus_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
        main_state = main_state ^ (64'(seed) * 64'h0000_0001_0000_0193);
      end
    end
    $display("run %s", test_name);
    bench::start_run();
    case (test_name)
      "workload": bench::run_workload();
      "profiles": bench::run_profiles();
      "adapt": bench::run_adapt();
      "collisions": bench::run_collisions();
      "capture": bench::run_capture();
      "registers": bench::run_registers();
      "scan_capture": bench::run_scan_capture();
      "resets": begin
        if (!$value$plusargs("reset=%s", reset_name))
          reset_name = "all";
        case (reset_name)
          "tx": bench::run_reset(DOMAIN_TX);
          "fb": bench::run_reset(DOMAIN_FB);
          "h": bench::run_reset(DOMAIN_H);
          default: bench::run_reset_all();
        endcase
      end
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_tx(latency + 20);
    bench::finish_run();
  end

endmodule
