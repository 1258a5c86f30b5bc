module link_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths, in cycles of each domain's own clock
  localparam int TX_RESET = 16;
  localparam int FB_RESET = 8;
  localparam int H_RESET  = 4;

  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_CAPTURE      = 16'h0010;
  localparam logic [15:0] REG_STAGE0       = 16'h0020;
  localparam logic [15:0] REG_STAGE1       = 16'h0024;
  localparam logic [15:0] REG_STAGE2       = 16'h0028;
  localparam logic [15:0] REG_COMMIT       = 16'h002C;
  localparam logic [15:0] REG_CAPTURE_INFO = 16'h0030;

  localparam logic [31:0] CAPTURE_BUSY    = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_DONE    = 32'h0000_0002;
  localparam logic [31:0] CAPTURE_ABORTED = 32'h0000_0004;
  localparam logic [31:0] COMMIT_BUSY     = 32'h0000_0100;
  localparam logic [31:0] CONFIG_BUSY     = 32'h0000_0200;
  localparam logic [31:0] TX_IN_RESET     = 32'h0000_0400;
  localparam logic [31:0] FB_IN_RESET     = 32'h0000_0800;
  localparam logic [31:0] W1C_BITS        = 32'h0000_00E6;
  localparam logic [31:0] INFO_ABORTED    = 32'h0000_0400;

  // bounds of the checks
  localparam realtime ABORT_BOUND   = 100.0;
  localparam realtime RELEASE_BOUND = 60.0;
  localparam realtime COMMIT_BOUND  = 200.0;
  localparam realtime CAPTURE_BOUND = 2000.0;

  // clocks: tx from the design file, fb at 3:2 and hclk at 1:3 of it
  realtime tx_period = 0.833333;
  realtime fb_period;
  realtime h_period;
  realtime tx_start;
  realtime fb_start;
  realtime h_start;
  bit      clocks_set;

  logic         tx_clk      = 1'b0;
  logic         fb_clk      = 1'b0;
  logic         hclk        = 1'b0;
  logic         tx_rst_n    = 1'b1;
  logic         fb_rst_n    = 1'b1;
  logic         hresetn     = 1'b1;
  logic [127:0] wave_data   = '0;
  logic         wave_valid  = 1'b0;
  logic [6:0]   prof_sel    = '0;
  logic         prof_strobe = 1'b0;
  wire  [47:0]  dac_a_data;
  wire  [1:0]   dac_a_mode;
  wire  [47:0]  dac_b_data;
  wire  [1:0]   dac_b_mode;
  logic [111:0] fb_data     = '0;
  logic         fb_valid    = 1'b0;
  logic         hsel        = 1'b0;
  logic [15:0]  haddr       = '0;
  logic [1:0]   htrans      = 2'b00;
  logic         hwrite      = 1'b0;
  logic [2:0]   hsize       = 3'd2;
  logic [31:0]  hwdata      = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [7:0]   scan_out;

  txeq dut (
    .tx_clk          (tx_clk),
    .fb_clk          (fb_clk),
    .hclk            (hclk),
    .scan_clk        (1'b0),
    .tx_rst_n        (tx_rst_n),
    .fb_rst_n        (fb_rst_n),
    .hresetn         (hresetn),
    .wave_data       (wave_data),
    .wave_valid      (wave_valid),
    .prof_sel        (prof_sel),
    .prof_strobe     (prof_strobe),
    .dac_a_data      (dac_a_data),
    .dac_a_mode      (dac_a_mode),
    .dac_b_data      (dac_b_data),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .test_tx_capture (1'b0),
    .test_fb_capture (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // the block is the only slave on the bus
  assign hready = hreadyout;

  // trial settings come from a generator of their own, apart from the stimulus
  int unsigned draw_state = 32'h1234_5678;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic real draw_unit();
    return real'(draw() % 1000000) / 1000000.0;
  endfunction

  function automatic int draw_tap();
    return int'(draw() % 801) - 400;
  endfunction

  // clocks, each edge placed from its own start so that the ratios hold exactly
  initial begin
    wait (clocks_set);
    for (longint m = 0; m >= 0; m++) begin
      #(tx_start + m * tx_period - $realtime);
      tx_clk = 1'b1;
      #(tx_start + (m + 0.5) * tx_period - $realtime);
      tx_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_set);
    for (longint m = 0; m >= 0; m++) begin
      #(fb_start + m * fb_period - $realtime);
      fb_clk = 1'b1;
      #(fb_start + (m + 0.5) * fb_period - $realtime);
      fb_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_set);
    for (longint m = 0; m >= 0; m++) begin
      #(h_start + m * h_period - $realtime);
      hclk = 1'b1;
      #(h_start + (m + 0.5) * h_period - $realtime);
      hclk = 1'b0;
    end
  end

  // time of the first edge of a clock after t, and the offset of t before it
  function automatic realtime next_edge(realtime start, realtime period, realtime t);
    longint m;
    m = longint'($floor((t - start) / period)) + 1;
    if (m < 0) begin
      m = 0;
    end
    return start + m * period;
  endfunction

  function automatic int phase_ps(realtime start, realtime period, realtime t);
    return int'((next_edge(start, period, t) - t) * 1000.0);
  endfunction

  // input words, recorded at the edge that samples them; the DAC word of an edge is read just after it
  logic [127:0] words [64];
  int           tx_edges;
  int           strobe_row = -1;
  int           strobe_edge;

  // candidate tap sets for the DAC words: raw taps of path A and path B
  int    candidate_taps [4][2][4];
  string candidate_name [4];
  int    candidates;
  bit    watching;
  bit    traffic;
  int    watch_words;
  int    watch_unmatched;
  int    watch_matches [4];
  int    watch_first [4];
  int    watch_last [4];
  int    watch_unmatched_first;
  int    watch_unmatched_last;
  string watch_note;

  function automatic int sample_at(int clock_edge, int index);
    logic [127:0] word;
    while (index < 0) begin
      index += 8;
      clock_edge--;
    end
    while (index > 7) begin
      index -= 8;
      clock_edge++;
    end
    word = words[clock_edge & 63];
    return int'($signed(word[16 * index +: 16]));
  endfunction

  function automatic longint path_sample(int path, int clock_edge, int lane);
    longint value;
    while (lane < 0) begin
      lane += 4;
      clock_edge--;
    end
    if (path == 0) begin
      return sample_at(clock_edge, 2 * lane);
    end
    value = -sample_at(clock_edge, 2 * lane - 1) + 9 * sample_at(clock_edge, 2 * lane) + 9 * sample_at(clock_edge, 2 * lane + 1)
            - sample_at(clock_edge, 2 * lane + 2) + 8;
    value = value >>> 4;
    if (value > 32767) begin
      value = 32767;
    end else if (value < -32768) begin
      value = -32768;
    end
    return value;
  endfunction

  // DAC lane of the word sampled at an edge, NRZ, zero offset, two's complement
  function automatic logic [11:0] model_lane(int path, int clock_edge, int lane, int set);
    longint acc;
    longint y;
    acc = 0;
    for (int t = 0; t < 4; t++) begin
      acc += longint'(candidate_taps[set][path][t]) * path_sample(path, clock_edge, lane - t);
    end
    y = (acc + 8192) >>> 14;
    if (y > 2047) begin
      y = 2047;
    end else if (y < -2048) begin
      y = -2048;
    end
    return y[11:0];
  endfunction

  function automatic bit model_match(int clock_edge, int set);
    for (int lane = 0; lane < 4; lane++) begin
      if (dac_a_data[12 * lane +: 12] !== model_lane(0, clock_edge - 8, lane, set)) begin
        return 1'b0;
      end
      if (dac_b_data[12 * lane +: 12] !== model_lane(1, clock_edge - 8, lane, set)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string model_word(int clock_edge, int set);
    string text;
    text = "";
    for (int lane = 3; lane >= 0; lane--) begin
      text = {text, $sformatf("%h", model_lane(0, clock_edge - 8, lane, set))};
    end
    text = {text, "/"};
    for (int lane = 3; lane >= 0; lane--) begin
      text = {text, $sformatf("%h", model_lane(1, clock_edge - 8, lane, set))};
    end
    return text;
  endfunction

  // first and last words are kept for words that only one row explains
  function automatic void classify(int clock_edge);
    bit matched [4];
    int count;
    count = 0;
    watch_words++;
    for (int set = 0; set < candidates; set++) begin
      matched[set] = model_match(clock_edge, set);
      if (matched[set]) begin
        count++;
        watch_matches[set]++;
      end
    end
    for (int set = 0; set < candidates; set++) begin
      if (matched[set] && count == 1) begin
        if (watch_first[set] < 0) begin
          watch_first[set] = clock_edge;
        end
        watch_last[set] = clock_edge;
      end
    end
    if (count == 0) begin
      watch_unmatched++;
      watch_unmatched_last = clock_edge;
      if (watch_unmatched == 1) begin
        watch_unmatched_first = clock_edge;
        watch_note = $sformatf("DAC word at tx edge %0d reads %h/%h", clock_edge, dac_a_data, dac_b_data);
        for (int set = 0; set < candidates; set++) begin
          watch_note = {watch_note, $sformatf(", %s row gives %s", candidate_name[set], model_word(clock_edge, set))};
        end
      end
    end
  endfunction

  // words are random only around the DAC words that are compared, because each register input
  // that carries a delay costs the simulator far more than one without
  task automatic watch_start();
    if (!traffic) begin
      traffic = 1'b1;
      repeat (10) @(posedge tx_clk);
    end
    watch_begin();
  endtask

  // the model needs the 10 words before the first one compared
  task automatic watch_later(realtime from);
    fork
      begin
        realtime on;
        if (from - 10.5 * tx_period > $realtime) begin
          #(from - 10.5 * tx_period - $realtime);
        end
        traffic = 1'b1;
        on = $realtime + 10.5 * tx_period;
        #((from > on ? from : on) - $realtime);
        watch_begin();
      end
    join_none
  endtask

  function automatic void watch_begin();
    watch_words = 0;
    watch_unmatched = 0;
    watch_note = "";
    for (int set = 0; set < 4; set++) begin
      watch_matches[set] = 0;
      watch_first[set] = -1;
      watch_last[set] = -1;
    end
    watching = 1'b1;
  endfunction

  task automatic watch_stop();
    watching = 1'b0;
  endtask

  task automatic quiet();
    watching = 1'b0;
    traffic = 1'b0;
  endtask

  // tx port traffic, changed a tenth of a cycle after each edge
  initial begin
    forever begin
      @(posedge tx_clk);
      tx_edges++;
      words[tx_edges & 63] = wave_valid ? wave_data : '0;
      #(0.1 * tx_period);
      if (watching) begin
        classify(tx_edges);
      end
      if (traffic) begin
        for (int i = 0; i < 8; i++) begin
          wave_data[16 * i +: 16] = 16'($urandom_range(32766, 0) - 16383);
        end
        wave_valid = $urandom_range(7, 0) != 0;
      end else begin
        wave_data  = '0;
        wave_valid = 1'b0;
      end
      if (strobe_row >= 0) begin
        prof_strobe = 1'b1;
        prof_sel    = 7'(strobe_row);
        strobe_edge = tx_edges + 1;
        strobe_row  = -1;
      end else begin
        prof_strobe = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge fb_clk);
      #(0.1 * fb_period);
      for (int i = 0; i < 4; i++) begin
        fb_data[28 * i +: 28] = 28'($urandom);
      end
      fb_valid = 1'b1;
    end
  end

  task automatic tx_wait(int edges);
    repeat (edges) @(posedge tx_clk);
  endtask

  // the strobe is sampled at strobe_edge; words from there on use the row
  task automatic strobe(int row);
    int requested;
    requested = tx_edges;
    strobe_row = row;
    wait (strobe_row < 0 && strobe_edge > requested);
    wait (tx_edges >= strobe_edge);
  endtask

  // AHB-Lite master, one transfer at a time, inputs driven a tenth of a cycle after an edge
  realtime done_time;
  bit      bus_hung;

  task automatic h_drive_point();
    realtime t;
    t = next_edge(h_start, h_period, $realtime - 0.1 * h_period) + 0.1 * h_period;
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    h_drive_point();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'd2;
    @(posedge hclk);
    #(0.1 * h_period);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    forever begin
      @(negedge hclk);
      read_data = hrdata;
      error     = hresp;
      if (hreadyout === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        bus_hung = 1'b1;
        error = 1'b1;
        $display("transfer to %h still waiting after %0d cycles at %0.3f ns", address, waits, $realtime);
        break;
      end
    end
    @(posedge hclk);
    done_time = $realtime;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
  endtask

  // reads STATUS until the masked bits are all 0, for at most bound ns
  task automatic poll_clear(input logic [31:0] mask, input realtime bound, output logic [31:0] status,
                            output bit cleared);
    realtime limit;
    limit = $realtime + bound;
    cleared = 1'b0;
    do begin
      read_reg(REG_STATUS, status);
      if ((status & mask) === 32'd0) begin
        cleared = 1'b1;
        return;
      end
    end while ($realtime < limit && !bus_hung);
  endtask

  task automatic clear_status();
    logic error;
    write_reg(REG_STATUS, W1C_BITS, error);
  endtask

  // all three resets together, longer than each minimum, then until STATUS shows the links released
  task automatic full_reset();
    logic [31:0] status;
    bit          cleared;
    h_drive_point();
    tx_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    hresetn  = 1'b0;
    #(TX_RESET * tx_period + FB_RESET * fb_period + H_RESET * h_period);
    h_drive_point();
    hresetn  = 1'b1;
    tx_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    bus_hung = 1'b0;
    poll_clear(TX_IN_RESET | FB_IN_RESET | CONFIG_BUSY, 200.0, status, cleared);
    if (!cleared) begin
      $display("start-up: STATUS %h after the resets", status);
    end
  endtask

  // tap rows: raw taps of path A and path B, staged and committed
  task automatic draw_row(output int taps [2][4]);
    for (int path = 0; path < 2; path++) begin
      for (int t = 0; t < 4; t++) begin
        taps[path][t] = draw_tap();
      end
    end
  endtask

  task automatic set_candidate(int set, string name, int taps [2][4]);
    candidate_name[set] = name;
    for (int path = 0; path < 2; path++) begin
      for (int t = 0; t < 4; t++) begin
        candidate_taps[set][path][t] = taps[path][t];
      end
    end
  endtask

  function automatic string row_text(int taps [2][4]);
    return $sformatf("A %0d %0d %0d %0d, B %0d %0d %0d %0d", taps[0][0], taps[0][1], taps[0][2], taps[0][3],
                     taps[1][0], taps[1][1], taps[1][2], taps[1][3]);
  endfunction

  task automatic commit(input int row, input int taps [2][4], output bit okay);
    logic [95:0] staged;
    logic        error;
    bit          failed;
    for (int t = 0; t < 4; t++) begin
      staged[12 * t +: 12]      = 12'(taps[0][t]);
      staged[48 + 12 * t +: 12] = 12'(taps[1][t]);
    end
    failed = 1'b0;
    write_reg(REG_STAGE0, staged[31:0], error);
    failed |= error;
    write_reg(REG_STAGE1, staged[63:32], error);
    failed |= error;
    write_reg(REG_STAGE2, staged[95:64], error);
    failed |= error;
    write_reg(REG_COMMIT, 32'(row), error);
    failed |= error;
    okay = !failed;
  endtask

  task automatic commit_and_wait(input int row, input int taps [2][4], output bit okay);
    logic [31:0] status;
    bit          cleared;
    commit(row, taps, okay);
    if (okay) begin
      poll_clear(COMMIT_BUSY, COMMIT_BOUND, status, cleared);
      okay = cleared;
    end
  endtask

  // results
  string check_names [4] = '{"capture_abort_tx", "capture_abort_h", "handover_tx", "handover_fb"};
  int    check_trials [4];
  int    check_failures [4];
  string check_failed_at [4];
  bit    check_run [4];

  function automatic void record(int check, int trial, string where, string failure);
    check_trials[check]++;
    if (failure == "") begin
      $display("pass: %s trial %0d, %s", check_names[check], trial, where);
      return;
    end
    check_failures[check]++;
    $display("FAIL: %s trial %0d, %s: %s", check_names[check], trial, where, failure);
    if (check_failures[check] <= 12) begin
      check_failed_at[check] = {check_failed_at[check], check_failed_at[check] == "" ? "" : "; ", where};
    end
  endfunction

  function automatic void note(inout string failure, input string text);
    failure = failure == "" ? text : {failure, "; ", text};
  endfunction

  // waits until t, which may have passed already
  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // a capture after the reset, which must be taken and must complete; the tx bundle leaves 208
  // tx_clk cycles after the reference capture starts, so no capture ends sooner
  task automatic next_capture(inout string failure);
    logic [31:0] status;
    logic [31:0] info;
    logic        error;
    bit          cleared;
    realtime     start;
    clear_status();
    h_drive_point();
    start = $realtime;
    write_reg(REG_CAPTURE, 32'd1, error);
    if (error !== 1'b0) begin
      read_reg(REG_STATUS, status);
      note(failure, $sformatf("the next CAPTURE got ERROR (STATUS %h)", status));
      return;
    end
    poll_clear(CAPTURE_BUSY, CAPTURE_BOUND, status, cleared);
    read_reg(REG_CAPTURE_INFO, info);
    if (!cleared) begin
      note(failure, $sformatf("the next capture did not finish (STATUS %h)", status));
    end else if ((status & (CAPTURE_DONE | CAPTURE_ABORTED)) !== CAPTURE_DONE || (info & INFO_ABORTED) !== 0) begin
      note(failure, $sformatf("the next capture ended with STATUS %h, CAPTURE_INFO %h", status, info));
    end else if (done_time - start < 208 * tx_period) begin
      note(failure, $sformatf("the next capture ended %0.1f ns after its CAPTURE write began", done_time - start));
    end
  endtask

  // check 1: tx_rst_n alone inside an open capture
  task automatic capture_abort_tx(int trials);
    for (int trial = 0; trial < trials; trial++) begin
      logic [31:0] status;
      logic [31:0] info;
      logic        error;
      bit          cleared;
      int          target;
      realtime     delta;
      realtime     fall;
      realtime     rise;
      realtime     seen;
      string       where;
      string       failure;

      target  = 2 + draw() % 110;
      delta = (trial % 8 + draw_unit()) / 8.0 * 0.5 * tx_period;
      failure = "";

      clear_status();
      write_reg(REG_CAPTURE, 32'd1, error);
      if (error !== 1'b0) begin
        record(0, trial, "before the reset", "CAPTURE got ERROR with every domain up");
        full_reset();
        continue;
      end
      fall = next_edge(fb_start, fb_period, done_time) + (target - 1) * fb_period - delta;
      where = $sformatf("fb edge +%0d after the CAPTURE's OKAY, fall %0d ps before it (%0d ps before a tx edge)",
                        target, int'(delta * 1000.0), phase_ps(tx_start, tx_period, fall));
      wait_until(fall);
      tx_rst_n = 1'b0;
      rise = fall + TX_RESET * tx_period;
      fork
        begin
          #(rise - $realtime);
          tx_rst_n = 1'b1;
        end
      join_none

      poll_clear(CAPTURE_BUSY, ABORT_BOUND, status, cleared);
      seen = $realtime - fall;
      if (!cleared) begin
        note(failure, $sformatf("capture_busy still 1 %0.1f ns after the fall (STATUS %h)", seen, status));
      end else if ((status & (CAPTURE_DONE | CAPTURE_ABORTED)) !== (CAPTURE_DONE | CAPTURE_ABORTED)) begin
        note(failure, $sformatf("capture ended %0.1f ns after the fall with STATUS %h, not marked done and aborted",
                                seen, status));
      end else begin
        read_reg(REG_CAPTURE_INFO, info);
        if ((info & INFO_ABORTED) === 32'd0) begin
          note(failure, $sformatf("CAPTURE_INFO %h after the abort", info));
        end
      end
      wait fork;

      // a later capture once tx is out of reset
      poll_clear(TX_IN_RESET, RELEASE_BOUND, status, cleared);
      if (!cleared) begin
        note(failure, $sformatf("tx_in_reset still 1 after the release (STATUS %h)", status));
      end
      next_capture(failure);
      if (failure != "") begin
        full_reset();
      end
      record(0, trial, where, failure);
    end
  endtask

  // check 2: hresetn alone inside an open capture
  task automatic capture_abort_h(int trials);
    for (int trial = 0; trial < trials; trial++) begin
      logic [31:0] status;
      logic        error;
      bit          cleared;
      int          target;
      realtime     offset;
      realtime     fall;
      string       where;
      string       failure;

      target   = 2 + draw() % 60;
      offset = 0.05 + (trial % 8 + draw_unit()) / 8.0 * 0.95;
      failure = "";

      clear_status();
      write_reg(REG_CAPTURE, 32'd1, error);
      if (error !== 1'b0) begin
        record(1, trial, "before the reset", "CAPTURE got ERROR with every domain up");
        full_reset();
        continue;
      end
      fall = done_time + target * h_period + offset;
      where = $sformatf("hclk edge +%0d after the CAPTURE's OKAY, fall %0d ps before an fb edge, %0d ps before a tx edge",
                        target, phase_ps(fb_start, fb_period, fall), phase_ps(tx_start, tx_period, fall));
      wait_until(fall);
      hresetn = 1'b0;
      #((H_RESET - 1) * h_period + 0.05 + draw_unit() * 0.95);
      @(posedge hclk);
      #(0.05 + draw_unit() * 0.95);
      hresetn = 1'b1;

      read_reg(REG_STATUS, status);
      if ((status & (CAPTURE_BUSY | CAPTURE_DONE | CAPTURE_ABORTED)) !== 32'd0) begin
        failure = $sformatf("STATUS %h after the release", status);
      end
      if (failure == "") begin
        poll_clear(TX_IN_RESET | FB_IN_RESET, RELEASE_BOUND, status, cleared);
        if (!cleared) begin
          failure = $sformatf("links still in reset (STATUS %h)", status);
        end
      end
      if (failure == "") begin
        next_capture(failure);
      end
      if (failure != "") begin
        full_reset();
      end
      record(1, trial, where, failure);
    end
  endtask

  // hand-over timing without a reset, measured at the ports
  int      take_tx_edge;
  int      clear_tx_edges;
  int      clear_fb_edges;
  int      next_row = 1;

  function automatic int row_for_trial();
    int row;
    row = next_row;
    next_row = next_row % 120 + 1;
    return row;
  endfunction

  task automatic calibrate(output bit okay);
    int          old_taps [2][4];
    int          new_taps [2][4];
    int          row;
    int          okay_edge;
    logic [31:0] status;
    bit          cleared;
    bit          done;
    realtime     okay_time;

    row = row_for_trial();
    draw_row(old_taps);
    draw_row(new_taps);
    commit_and_wait(row, old_taps, done);
    strobe(row);
    tx_wait(12);
    set_candidate(0, "old", old_taps);
    set_candidate(1, "new", new_taps);
    candidates = 2;
    watch_start();
    commit(row, new_taps, done);
    okay_time = done_time;
    okay_edge = tx_edges;
    poll_clear(COMMIT_BUSY, COMMIT_BOUND, status, cleared);
    clear_tx_edges = int'($ceil((done_time - okay_time) / tx_period));
    clear_fb_edges = int'($ceil((done_time - okay_time) / fb_period));
    tx_wait(24);
    quiet();

    // the active taps are swapped at the edge 5 before the first DAC word that uses them
    take_tx_edge = watch_first[1] - 5 - okay_edge;
    okay = done && cleared && watch_unmatched == 0 && watch_first[1] > 0 && watch_last[0] < watch_first[1]
           && watch_matches[0] > 0;
    $display("calibration: row %0d, commit_busy read 0 %0.1f ns after the COMMIT's OKAY (%0d fb, %0d tx edges), %s",
             row, done_time - okay_time, clear_fb_edges, clear_tx_edges,
             watch_first[1] > 0 ? $sformatf("active taps swapped at tx edge +%0d", take_tx_edge) : "no swap seen");
    if (!okay) begin
      $display("calibration FAIL: %0d words, %0d old, %0d new, %0d unmatched; %s", watch_words, watch_matches[0],
               watch_matches[1], watch_unmatched, watch_note);
    end
  endtask

  // check 3: tx_rst_n alone during a hand-over, swept over the fb edges of the commit
  task automatic handover_tx(int phases);
    int trial;
    trial = 0;
    for (int target = 1; target <= clear_fb_edges + 1; target++) begin
      for (int phase = 0; phase < phases; phase++) begin
        int          old_taps [2][4];
        int          new_taps [2][4];
        int          unity [2][4];
        int          row;
        logic [31:0] status;
        bit          cleared;
        bit          done;
        realtime     delta;
        realtime     fall;
        realtime     released;
        string       where;
        string       failure;

        row   = row_for_trial();
        delta = (phase + draw_unit()) / phases * 0.5 * tx_period;
        draw_row(old_taps);
        draw_row(new_taps);
        unity = '{'{1024, 0, 0, 0}, '{1024, 0, 0, 0}};
        failure = "";

        commit_and_wait(row, old_taps, done);
        if (!done) begin
          record(2, trial++, "before the reset", "the first commit did not finish");
          full_reset();
          continue;
        end
        commit(row, new_taps, done);
        if (!done) begin
          note(failure, "the COMMIT of the new taps got ERROR");
        end
        fall = next_edge(fb_start, fb_period, done_time) + (target - 1) * fb_period - delta;
        where = $sformatf("fb edge +%0d after the COMMIT's OKAY, fall %0d ps before it", target, int'(delta * 1000.0));
        wait_until(fall);
        tx_rst_n = 1'b0;
        #(TX_RESET * tx_period);
        tx_rst_n = 1'b1;

        poll_clear(TX_IN_RESET, RELEASE_BOUND, status, cleared);
        released = $realtime;
        if (!cleared) begin
          note(failure, $sformatf("tx_in_reset still 1 after the release (STATUS %h)", status));
        end
        poll_clear(COMMIT_BUSY, COMMIT_BOUND, status, cleared);
        if (!cleared) begin
          note(failure, $sformatf("commit_busy still 1 %0.1f ns after tx_in_reset read 0", $realtime - released));
        end

        // unity taps on row 0 after the reset, then the committed row by strobe
        set_candidate(0, "unity", unity);
        set_candidate(1, "old", old_taps);
        set_candidate(2, "new", new_taps);
        candidates = 3;
        watch_start();
        tx_wait(8);
        watch_stop();
        if (watch_matches[0] != watch_words) begin
          note(failure, $sformatf("%0d of %0d words after the release use unity taps; %s", watch_matches[0], watch_words,
                                  watch_note));
        end
        strobe(row);
        tx_wait(10);
        watch_start();
        tx_wait(16);
        quiet();
        if (failure != "" || watch_matches[2] != watch_words) begin
          note(failure, $sformatf("a strobe of row %0d then gives %0d of %0d words with the new taps, %0d with the old, %0d with neither%s%s",
                                  row, watch_matches[2], watch_words, watch_matches[1], watch_unmatched,
                                  watch_note == "" ? "" : "; ", watch_note));
        end
        if (failure != "") begin
          note(failure, $sformatf("old %s; new %s", row_text(old_taps), row_text(new_taps)));
          full_reset();
        end
        record(2, trial++, where, failure);
      end
    end
  endtask

  // check 4: fb_rst_n alone during a hand-over, swept over the tx edges of the commit, with more
  // phases in the cycle in which tx takes the hand-over
  int background_taps [2][4];

  task automatic handover_fb(int phases);
    int trial;
    bit done;
    trial = 0;
    draw_row(background_taps);
    commit_and_wait(127, background_taps, done);
    for (int target = 1; target <= clear_tx_edges + 1; target++) begin
      int count;
      count = (target == take_tx_edge) ? 4 * phases : phases;
      for (int phase = 0; phase < count; phase++) begin
        int          old_taps [2][4];
        int          new_taps [2][4];
        int          row;
        bit          active;
        logic [31:0] status;
        bit          cleared;
        realtime     delta;
        realtime     fall;
        realtime     released;
        string       where;
        string       failure;
        string       during;
        int          fall_edge;

        row    = row_for_trial();
        active = (trial % 2) == 0;
        delta  = (phase + draw_unit()) / count * 0.5 * tx_period;
        draw_row(old_taps);
        draw_row(new_taps);
        failure = "";
        during = "";

        commit_and_wait(row, old_taps, done);
        if (!done) begin
          record(3, trial++, "before the reset", "the first commit did not finish");
          full_reset();
          continue;
        end
        strobe(active ? row : 127);
        set_candidate(0, "old", old_taps);
        set_candidate(1, "new", new_taps);
        set_candidate(2, "background", background_taps);
        candidates = 3;

        // every DAC word from just before the fall to the words of a strobe in the reset
        commit(row, new_taps, done);
        if (!done) begin
          note(failure, "the COMMIT of the new taps got ERROR");
        end
        fall = next_edge(tx_start, tx_period, done_time) + (target - 1) * tx_period - delta;
        where = $sformatf("tx edge +%0d after the COMMIT's OKAY%s, fall %0d ps before it, row %s", target,
                          target == take_tx_edge ? " (the hand-over's cycle)" : "", int'(delta * 1000.0),
                          active ? "active" : "not active");
        watch_later(fall - 2 * tx_period);
        wait_until(fall);
        fb_rst_n = 1'b0;
        fork
          begin
            #(FB_RESET * fb_period);
            fb_rst_n = 1'b1;
          end
        join_none
        fall_edge = tx_edges + 1;
        tx_wait(2);
        strobe(row);
        wait (tx_edges >= strobe_edge + 16);
        wait fork;
        quiet();
        if (watch_unmatched != 0) begin
          note(failure, $sformatf("%0d of %0d DAC words from the fall on use neither whole row, at tx edges %0d to %0d from the one after the fall, where a strobe sampled at %0d reads from %0d on; %s",
                                  watch_unmatched, watch_words, watch_unmatched_first - fall_edge,
                                  watch_unmatched_last - fall_edge, strobe_edge - fall_edge, strobe_edge + 8 - fall_edge,
                                  watch_note));
        end
        during = watch_last[1] >= strobe_edge + 8 ? "new" : watch_last[0] >= strobe_edge + 8 ? "old" : "neither";

        poll_clear(FB_IN_RESET, RELEASE_BOUND, status, cleared);
        released = $realtime;
        if (!cleared) begin
          note(failure, $sformatf("fb_in_reset still 1 after the release (STATUS %h)", status));
        end
        poll_clear(COMMIT_BUSY, COMMIT_BOUND, status, cleared);
        if (!cleared) begin
          note(failure, $sformatf("commit_busy still 1 %0.1f ns after fb_in_reset read 0", $realtime - released));
        end

        watch_start();
        strobe(row);
        tx_wait(10);
        watch_begin();
        tx_wait(16);
        quiet();
        if (failure != "" || watch_matches[1] != watch_words) begin
          note(failure, $sformatf("a strobe of row %0d after the resent commit gives %0d of %0d words with the new taps, %0d with the old, %0d with neither%s%s",
                                  row, watch_matches[1], watch_words, watch_matches[0], watch_unmatched,
                                  watch_note == "" ? "" : "; ", watch_note));
        end
        if (failure != "") begin
          note(failure, $sformatf("old %s; new %s", row_text(old_taps), row_text(new_taps)));
          full_reset();
          commit_and_wait(127, background_taps, done);
        end else begin
          where = {where, $sformatf(", strobe in the reset read the %s row", during)};
        end
        record(3, trial++, where, failure);
      end
    end
  endtask

  function automatic bit listed(string list, string name);
    int length;
    length = name.len();
    for (int i = 0; i + length <= list.len(); i++) begin
      if (list.substr(i, i + length - 1) == name && (i + length == list.len() || list[i + length] == ",")
          && (i == 0 || list[i - 1] == ",")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int    seed;
    int    trials;
    int    phases;
    real   tx_ps;
    string checks;
    bit    okay;
    int    failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("tx_ps=%f", tx_ps)) begin
      tx_period = tx_ps / 1000.0;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 48;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 3;
    end
    if (!$value$plusargs("checks=%s", checks)) begin
      checks = "capture_abort_tx,capture_abort_h,handover_tx,handover_fb";
    end
    draw_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    void'(draw());
    void'($urandom(seed));
    fb_period = 1.5 * tx_period;
    h_period  = 3.0 * tx_period;
    tx_start  = 1.0;
    fb_start  = 1.0 + draw_unit() * fb_period;
    h_start   = 1.0 + draw_unit() * h_period;
    clocks_set = 1'b1;
    $display("clocks: tx %0.3f ns, fb %0.3f ns from +%0.3f ns, hclk %0.3f ns from +%0.3f ns, seed %0d",
             tx_period, fb_period, fb_start - tx_start, h_period, h_start - tx_start, seed);

    full_reset();
    for (int check = 0; check < 4; check++) begin
      check_run[check] = listed(checks, check_names[check]);
    end
    if (check_run[0]) begin
      capture_abort_tx(trials);
    end
    if (check_run[1]) begin
      capture_abort_h(trials / 2);
    end
    if (check_run[2] || check_run[3]) begin
      calibrate(okay);
      if (!okay) begin
        for (int check = 2; check < 4; check++) begin
          if (check_run[check]) begin
            record(check, 0, "calibration", "the hand-over without a reset did not give the new taps");
          end
        end
      end else begin
        if (check_run[2]) begin
          handover_tx(phases);
        end
        if (check_run[3]) begin
          handover_fb(phases);
        end
      end
    end

    failed = 0;
    for (int check = 0; check < 4; check++) begin
      if (!check_run[check]) begin
        continue;
      end
      $display("check %s: %0d trials, %0d failed%s%s", check_names[check], check_trials[check],
               check_failures[check], check_failures[check] == 0 ? "" : "; first at ", check_failed_at[check]);
      if (check_failures[check] != 0 || check_trials[check] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("LINK RESET BENCH PASS (seed %0d)", seed);
    end else begin
      $display("LINK RESET BENCH FAIL (seed %0d)", seed);
      $error("link reset checks failed");
    end
    $finish;
  end

  initial begin
    #(3ms);
    $display("LINK RESET BENCH FAIL: watchdog at %0.3f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
