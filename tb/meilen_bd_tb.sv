`timescale 1ns/1ps

module meilen_bd_tb;

  localparam int STIM_MAX = 16384;
  localparam int EXPECT_MAX = 4096;
  localparam int CFG_MAX = 64;
  localparam int VARIANT_MAX = 8;
  localparam int BIST_MIN_CYCLES = 7 * 256 * 10;
  localparam int BIST_MAX_CYCLES = 20000;
  localparam real BIST_SAMPLE_LATENCY_NS = 40.0;
  localparam int STALL_HOLD_WORDS = 30;

  // registers
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] ALPHA = 7'h02;
  localparam logic [6:0] GAP = 7'h03;
  localparam logic [6:0] GUARD = 7'h04;
  localparam logic [6:0] SLOT_LEN = 7'h05;
  localparam logic [6:0] STATUS = 7'h06;
  localparam logic [6:0] BIST_FAIL = 7'h07;
  localparam logic [6:0] IRQ_STATUS = 7'h08;
  localparam logic [6:0] IRQ_ENABLE = 7'h09;
  localparam logic [6:0] OVERRUN_COUNT = 7'h10;
  localparam logic [6:0] DROP_QUEUE = 7'h11;
  localparam logic [6:0] DROP_BANK_FULL = 7'h12;
  localparam logic [6:0] DROP_BANK_BUSY = 7'h13;
  localparam logic [6:0] DROP_LATE = 7'h14;
  localparam logic [6:0] DROP_REPORT = 7'h15;
  localparam logic [6:0] STALE_COUNT = 7'h16;
  localparam logic [6:0] DESC_COUNT = 7'h17;
  localparam logic [6:0] SLOT_COUNT = 7'h18;

  // case files
  localparam int CFG_STIM_COUNT = 0;
  localparam int CFG_EXPECT_COUNT = 1;
  localparam int CFG_MODE = 2;
  localparam int CFG_VARIANTS = 3;
  localparam int CFG_RELEASE_WORD = 4;
  localparam int CFG_SLOTS = 5;
  localparam int CFG_RELEASED = 6;
  localparam int CFG_DESCRIPTORS = 7;
  localparam int CFG_MARK = 8;
  localparam int CFG_LEAD = 9;
  localparam int CFG_FRAMES = 16;
  localparam logic [31:0] CFG_END = 32'hFFFF_FFFF;
  localparam logic [31:0] CFG_UNREAD = 32'hDEAD_BEEF;
  localparam int MODE_EXACT = 0;
  localparam int MODE_SUBSET = 1;
  localparam logic [7:0] KIND_DESCRIPTOR = 8'h01;
  localparam logic [7:0] KIND_SLOT = 8'h02;
  localparam logic [7:0] KIND_CANDIDATE = 8'h03;
  localparam logic [7:0] KIND_VARIANT = 8'h04;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic smp_clk;
  logic smp_valid;
  logic [7:0] smp_i;
  logic [7:0] smp_q;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  wire spi_miso;
  wire irq;

  meilen_bd dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_clk(smp_clk),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .rpt_clk(rpt_clk),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  spi_host host (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  // clocks
  real period_ns = 7.272;
  real clock_scale = 1.0;
  longint cycle = 0;

  // a held clock stops low
  bit clock_held = 1'b0;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * clock_scale / 2.0);
      if (!clock_held || clk)
        clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    smp_clk = 1'b0;
    forever #5.0 smp_clk = ~smp_clk;
  end

  // verdict
  int errors = 0;
  string test_name = "single";

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("error at %0t ps: %s", $time, text);
  endfunction

  // mode 0: spi_sck is low when a frame opens, so its first edge rises
  logic frame_opened = 1'b0;
  always @(negedge spi_cs_n)
    frame_opened = 1'b1;
  always @(posedge spi_sck)
    frame_opened = 1'b0;
  always @(negedge spi_sck)
    if (frame_opened && !spi_cs_n && $time > 0)
      error("falling spi_sck edge before the first rising edge of a frame");

  task automatic fail(string text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $fatal(1, "%s", text);
  endtask

  task automatic settle(string step);
    if (errors != 0)
      fail($sformatf("%s: %0d errors", step, errors));
    $display("%s: passed", step);
  endtask

  real watchdog_us = 3000.0;

  // the long run streams 2.6 ms of samples
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "long")
      watchdog_us = 3500.0;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
  end

  // descriptor fields
  function automatic int slot_of(logic [63:0] d);
    return int'(d[63:52]);
  endfunction

  function automatic int count_of(logic [63:0] d);
    return int'(d[19:11]);
  endfunction

  function automatic int index_of(logic [63:0] d);
    return int'(d[10:3]);
  endfunction

  function automatic string show(logic [63:0] d);
    return $sformatf("slot %0d arrival %0d power %0d snr %0d count %0d index %0d collided %0d dropped %0d stale %0d",
                     d[63:52], d[51:36], d[35:28], d[27:20], d[19:11], d[10:3], d[2], d[1], d[0]);
  endfunction

  // report receiver, sampling mid-cycle on the falling edge of rpt_clk
  logic [63:0] rx_desc[$];
  longint rx_cycle[$];
  logic [63:0] rx_shift;
  longint rx_first_cycle;
  int rx_bytes = 0;
  int rx_slots_done = 0;
  int cut_bytes = -1;
  bit quiet = 1'b0;
  bit monitors_on = 1'b0;

  initial begin
    forever begin
      @(negedge rpt_clk or negedge rst_n);
      if (!rst_n) begin
        if (rx_bytes != 0)
          cut_bytes = rx_bytes;
        rx_bytes = 0;
      end else if (monitors_on) begin
        if (rpt_valid) begin
          if (quiet)
            error("rpt_valid high while the report bus must be idle");
          if (rx_bytes == 0)
            rx_first_cycle = cycle;
          rx_shift = {rx_shift[55:0], rpt_data};
          rx_bytes++;
          if (rx_bytes == 8) begin
            rx_desc.push_back(rx_shift);
            rx_cycle.push_back(rx_first_cycle);
            if (count_of(rx_shift) == 0 || index_of(rx_shift) == count_of(rx_shift) - 1)
              rx_slots_done++;
            rx_bytes = 0;
          end
        end else if (rx_bytes != 0) begin
          error($sformatf("descriptor cut after %0d bytes", rx_bytes));
          rx_bytes = 0;
        end
      end
    end
  end

  task automatic start_collection();
    rx_desc.delete();
    rx_cycle.delete();
    rx_slots_done = 0;
  endtask

  // port monitors
  realtime reset_fall = 0;
  realtime cs_rise = 0;
  longint release_cycle = 0;
  bit rpt_started = 1'b1;
  longint last_rpt_edge = 0;
  bit rpt_edge_seen = 1'b0;

  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(posedge rst_n) begin
    release_cycle = cycle;
    rpt_started = 1'b0;
    rpt_edge_seen = 1'b0;
  end

  always @(posedge spi_cs_n)
    cs_rise = $realtime;

  always @(rpt_clk) begin
    if (monitors_on && !rst_n && $realtime - reset_fall > 1.0)
      error("rpt_clk toggles while rst_n is low");
    if (rst_n)
      rpt_started = 1'b1;
  end

  always @(posedge rpt_clk) begin
    if (monitors_on && rst_n && rpt_edge_seen && cycle - last_rpt_edge != 2)
      error($sformatf("rpt_clk period of %0d core cycles", cycle - last_rpt_edge));
    last_rpt_edge = cycle;
    rpt_edge_seen = rst_n;
  end

  // the report bus changes in the time step of a rising rpt_clk edge. The
  // check waits 1 ps because a netlist may settle the clock pad a delta later.
  realtime rpt_rise = -1.0;
  realtime rpt_change;

  always @(posedge rpt_clk)
    rpt_rise = $realtime;

  always @(rpt_data or rpt_valid)
    if (monitors_on && rst_n)
      fork
        begin
          rpt_change = $realtime;
          #0.001;
          if (rst_n && rpt_rise < rpt_change - 0.0005)
            error("rpt_data or rpt_valid changed away from a rising edge of rpt_clk");
        end
      join_none

  always @(posedge clk) begin
    if (monitors_on) begin
      if (!rst_n && rpt_valid)
        error("rpt_valid high while rst_n is low");
      if (!rst_n && !test_mode && rpt_clk !== 1'b0 && $realtime - reset_fall > 1.0)
        error("rpt_clk high while rst_n is low");
      if (rst_n && !rpt_started && cycle - release_cycle > 5)
        error("rpt_clk not started four core cycles after the reset release");
      if (spi_cs_n && spi_miso && $realtime - cs_rise > 2.0)
        error("spi_miso high while spi_cs_n is high");
    end
  end

  // case data
  logic [19:0] stim[0:STIM_MAX-1];
  logic [71:0] expect_word[0:EXPECT_MAX-1];
  logic [31:0] cfg[0:CFG_MAX-1];
  string case_name;

  string load_name;
  bit load_pending = 1'b0;

  initial forever begin
    wait (load_pending);
    read_case(load_name);
    load_pending = 1'b0;
  end

  task automatic load_case(string name);
    load_name = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  task automatic read_case(string name);
    for (int k = 0; k < CFG_MAX; k++)
      cfg[k] = CFG_UNREAD;
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg);
    if (cfg[CFG_STIM_COUNT] == CFG_UNREAD)
      fail($sformatf("case %s could not be read", name));
    if (cfg[CFG_STIM_COUNT] > STIM_MAX || cfg[CFG_EXPECT_COUNT] > EXPECT_MAX)
      fail($sformatf("case %s is larger than the bench's memories", name));
    for (int k = 0; k < STIM_MAX; k++)
      stim[k] = '0;
    for (int k = 0; k < EXPECT_MAX; k++)
      expect_word[k] = '0;
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim, 0, int'(cfg[CFG_STIM_COUNT]) - 1);
    $readmemh({"tests/cases/", name, "_exp.hex"}, expect_word, 0, int'(cfg[CFG_EXPECT_COUNT]) - 1);
    case_name = name;
  endtask

  // spi access. One process runs every frame, because the build copies a
  // task's code into each place that calls it.
  logic [23:0] miso_word;
  logic [23:0] frame_word;
  int frame_bits;
  real frame_tail_ns;
  bit frame_pending = 1'b0;

  initial forever begin
    wait (frame_pending);
    host.transfer(frame_word, miso_word, frame_bits, frame_tail_ns);
    frame_pending = 1'b0;
  end

  task automatic spi_frame(logic [23:0] word, int bits = 24, real tail_ns = 50.0);
    frame_word = word;
    frame_bits = bits;
    frame_tail_ns = tail_ns;
    frame_pending = 1'b1;
    wait (!frame_pending);
  endtask

  function automatic logic [15:0] write_mask(logic [6:0] address);
    case (address)
      ALPHA: return 16'h00FF;
      GAP: return 16'h003F;
      GUARD: return 16'h00FF;
      SLOT_LEN: return 16'h0FFF;
      IRQ_ENABLE: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] value_after_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] value = data & write_mask(address);
    if (address == SLOT_LEN && value < 16'd1024)
      value = 16'd1024;
    return value;
  endfunction

  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      ID: return 16'h4D42;
      ALPHA: return 16'h002B;
      GAP: return 16'h0008;
      GUARD: return 16'h0040;
      SLOT_LEN: return 16'h0800;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic reg_write(logic [6:0] address, logic [15:0] data, real tail_ns = 50.0);
    spi_frame({1'b1, address, data}, 24, tail_ns);
  endtask

  // a read's value comes back in the following frame, and one process runs
  // every read for the same reason as above
  logic [6:0] read_address;
  logic [15:0] read_value;
  logic [15:0] read_expected;
  bit read_compare;
  string read_what;
  bit read_pending = 1'b0;

  initial forever begin
    wait (read_pending);
    spi_frame({1'b0, read_address, 16'h0000});
    spi_frame({1'b0, ID, 16'h0000});
    if (miso_word[23] !== 1'b0 || miso_word[22:16] !== read_address)
      error($sformatf("read of 0x%02h answered for address 0x%02h", read_address, miso_word[22:16]));
    read_value = miso_word[15:0];
    if (read_compare && read_value !== read_expected)
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", read_what, read_address,
                      read_value, read_expected));
    read_pending = 1'b0;
  end

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    read_address = address;
    read_compare = 1'b0;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_value;
  endtask

  task automatic expect_reg(logic [6:0] address, logic [15:0] value, string what);
    read_address = address;
    read_expected = value;
    read_what = what;
    read_compare = 1'b1;
    read_pending = 1'b1;
    wait (!read_pending);
  endtask

  task automatic configure();
    for (int k = CFG_FRAMES; k < CFG_MAX && cfg[k] != CFG_END; k++)
      spi_frame(cfg[k][23:0]);
    for (int k = CFG_FRAMES; k < CFG_MAX && cfg[k] != CFG_END; k++)
      if (cfg[k][23] && cfg[k][22:16] != CTRL)
        expect_reg(cfg[k][22:16], value_after_write(cfg[k][22:16], cfg[k][15:0]), "setting");
  endtask

  // reset
  task automatic pulse_reset(real low_ns = 50.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    #100.0;
  endtask

  // sample stream, data changed 1.0 to 4.5 ns after the smp_clk edge
  realtime mark_time = 0;
  event hook;
  int hook_word = -1;

  // smp_clk edge that takes each word of the stimulus
  realtime word_taken[0:STIM_MAX-1];

  function automatic real input_delay();
    return 1.0 + real'($urandom_range(0, 35)) / 10.0;
  endfunction

  task automatic stream_words(int first, int last, bit hold, int assert_word, int release_word, real release_ns);
    for (int w = first; w < last; w++) begin
      @(posedge smp_clk);
      if (w == assert_word)
        rst_n = 1'b0;
      if (w == release_word + 1)
        fork
          begin
            #(release_ns);
            rst_n = 1'b1;
          end
        join_none
      if (w == hook_word)
        -> hook;
      if (w == int'(cfg[CFG_MARK]))
        mark_time = $realtime;
      word_taken[w] = $realtime + 10.0;
      #(input_delay());
      smp_valid = stim[w][16];
      smp_i = stim[w][16] ? stim[w][15:8] : 8'($urandom);
      smp_q = stim[w][16] ? stim[w][7:0] : 8'($urandom);
    end
    if (!hold) begin
      @(posedge smp_clk);
      #(input_delay());
      smp_valid = 1'b0;
    end
  endtask

  task automatic stream_silence(int words);
    repeat (words) begin
      @(posedge smp_clk);
      #(input_delay());
      smp_valid = 1'b1;
      smp_i = '0;
      smp_q = '0;
    end
  endtask

  task automatic stream_noise(int words);
    repeat (words) begin
      @(posedge smp_clk);
      #(input_delay());
      smp_valid = 1'b1;
      smp_i = 8'($urandom);
      smp_q = 8'($urandom);
    end
    @(posedge smp_clk);
    #(input_delay());
    smp_valid = 1'b0;
  endtask

  // one process drives every stream, so that its code is built once
  int drive_first;
  int drive_last;
  bit drive_hold;
  int drive_assert;
  int drive_release;
  real drive_release_ns;
  int drive_noise_words;
  int drive_silence_words;
  bit drive_pending = 1'b0;

  initial forever begin
    wait (drive_pending);
    if (drive_noise_words > 0)
      stream_noise(drive_noise_words);
    else if (drive_silence_words > 0)
      stream_silence(drive_silence_words);
    else
      stream_words(drive_first, drive_last, drive_hold, drive_assert, drive_release, drive_release_ns);
    drive_pending = 1'b0;
  end

  task automatic drive_words(int first, int last, bit hold = 1'b0, int assert_word = -1,
                             int release_word = -1, real release_ns = 0.5);
    drive_first = first;
    drive_last = last;
    drive_hold = hold;
    drive_assert = assert_word;
    drive_release = release_word;
    drive_release_ns = release_ns;
    drive_noise_words = 0;
    drive_silence_words = 0;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  task automatic drive_noise(int words);
    drive_noise_words = words;
    drive_silence_words = 0;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  task automatic drive_silence(int words);
    drive_noise_words = 0;
    drive_silence_words = words;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  // expected descriptors
  int variant_first[VARIANT_MAX];
  int variant_last[VARIANT_MAX];
  int variant_count;

  task automatic split_variants();
    variant_count = 1;
    variant_first[0] = 0;
    for (int e = 0; e < int'(cfg[CFG_EXPECT_COUNT]); e++)
      if (expect_word[e][71:64] == KIND_VARIANT) begin
        variant_last[variant_count - 1] = e;
        variant_first[variant_count] = e + 1;
        variant_count++;
      end
    variant_last[variant_count - 1] = int'(cfg[CFG_EXPECT_COUNT]);
  endtask

  task automatic wait_descriptors(longint budget_cycles);
    longint start = cycle;
    int target;
    split_variants();
    target = variant_last[0] - variant_first[0];
    forever begin
      @(posedge clk);
      if (cfg[CFG_MODE] == MODE_EXACT && rx_desc.size() >= target)
        break;
      if (cfg[CFG_MODE] == MODE_SUBSET && rx_slots_done >= int'(cfg[CFG_SLOTS]))
        break;
      if (cycle - start > budget_cycles) begin
        error($sformatf("%s: time-out with %0d descriptors received", case_name, rx_desc.size()));
        break;
      end
    end
    // nothing more may arrive
    wait_cycles(2000);
  endtask

  // variant of the last exact comparison, -1 if none matched
  int matched_variant = -1;

  task automatic check_exact(bit prefix);
    int best = -1;
    int best_length = -1;
    matched_variant = -1;
    for (int v = 0; v < variant_count; v++) begin
      int length = variant_last[v] - variant_first[v];
      int same = 0;
      while (same < rx_desc.size() && same < length
             && rx_desc[same] === expect_word[variant_first[v] + same][63:0])
        same++;
      if (same == rx_desc.size() && (prefix ? rx_desc.size() <= length : rx_desc.size() == length)) begin
        if (variant_count > 1)
          $display("%s: descriptors match variant %0d", case_name, v);
        matched_variant = v;
        return;
      end
      if (same > best_length) begin
        best = v;
        best_length = same;
      end
    end
    begin
      int length = variant_last[best] - variant_first[best];
      int shown = 0;
      error($sformatf("%s: %0d descriptors received, %0d expected, first difference at %0d",
                      case_name, rx_desc.size(), length, best_length));
      for (int k = best_length; k < rx_desc.size() || (!prefix && k < length); k++) begin
        if (shown == 6)
          break;
        if (k < length)
          $display("  expected %s", show(expect_word[variant_first[best] + k][63:0]));
        if (k < rx_desc.size())
          $display("  received %s", show(rx_desc[k]));
        shown++;
      end
    end
  endtask

  int records_received;

  task automatic check_subset(bit prefix);
    int e = 0;
    int r = 0;
    records_received = 0;
    while (e < int'(cfg[CFG_EXPECT_COUNT])) begin
      logic [63:0] header = expect_word[e][63:0];
      int slot = int'(header[63:52]);
      int released = int'(header[51:36]);
      bit collided = header[2];
      int first = e + 1;
      int last = e + 1 + released;
      int count;
      int c = first;
      if (expect_word[e][71:64] != KIND_SLOT) begin
        error($sformatf("%s: expected-file word %0d is not a slot header", case_name, e));
        return;
      end
      e = last;
      if (r >= rx_desc.size()) begin
        if (!prefix)
          error($sformatf("%s: no descriptor for slot %0d", case_name, slot));
        return;
      end
      if (slot_of(rx_desc[r]) != slot % 4096) begin
        error($sformatf("%s: slot %0d expected, received %s", case_name, slot, show(rx_desc[r])));
        return;
      end
      count = count_of(rx_desc[r]);
      if (count == 0) begin
        if (rx_desc[r] !== {header[63:52], 49'd0, collided, released > 0, 1'b0})
          error($sformatf("%s: empty-slot descriptor %s, %0d peaks released", case_name, show(rx_desc[r]), released));
        r++;
        continue;
      end
      if (count > released || count > 256)
        error($sformatf("%s: slot %0d count %0d with %0d peaks released", case_name, slot, count, released));
      for (int k = 0; k < count; k++) begin
        logic [63:0] d;
        if (r >= rx_desc.size()) begin
          if (!prefix)
            error($sformatf("%s: slot %0d ends after %0d of %0d descriptors", case_name, slot, k, count));
          return;
        end
        d = rx_desc[r++];
        records_received++;
        if (slot_of(d) != slot % 4096 || count_of(d) != count || index_of(d) != k
            || d[2] != collided || d[1] != (count < released) || d[0] != 1'b0)
          error($sformatf("%s: record %0d of slot %0d (%0d released): %s", case_name, k, slot, released, show(d)));
        // the queue cannot be full for the first five peaks of a stream
        if (first == 1 && k < 5 && expect_word[first + k][63:20] !== d[63:20])
          error($sformatf("%s: record %0d of the first slot is not peak %0d: %s", case_name, k, k, show(d)));
        while (c < last && expect_word[c][63:20] !== d[63:20])
          c++;
        if (c == last)
          error($sformatf("%s: record not among the slot's peaks in order: %s", case_name, show(d)));
        else
          c++;
      end
    end
    if (r != rx_desc.size())
      error($sformatf("%s: %0d descriptors beyond the expected slots", case_name, rx_desc.size() - r));
  endtask

  task automatic compare_descriptors(bit prefix);
    split_variants();
    if (cfg[CFG_MODE] == MODE_EXACT)
      check_exact(prefix);
    else
      check_subset(prefix);
  endtask

  task automatic check_counters(int descriptors, int records);
    logic [15:0] value[0:8];
    logic [15:0] status;
    reg_read(OVERRUN_COUNT, value[0]);
    reg_read(DROP_QUEUE, value[1]);
    reg_read(DROP_BANK_FULL, value[2]);
    reg_read(DROP_BANK_BUSY, value[3]);
    reg_read(DROP_LATE, value[4]);
    reg_read(DROP_REPORT, value[5]);
    reg_read(STALE_COUNT, value[6]);
    reg_read(DESC_COUNT, value[7]);
    reg_read(SLOT_COUNT, value[8]);
    reg_read(IRQ_STATUS, status);
    $display("%s: overrun %0d drop queue %0d bank full %0d busy %0d late %0d report %0d stale %0d descriptors %0d slots %0d",
             case_name, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]);
    if (value[0] != 0 || value[3] != 0 || value[4] != 0 || value[5] != 0 || value[6] != 0)
      error($sformatf("%s: counters that legal settings never reach are not 0", case_name));
    if (value[7] != descriptors)
      error($sformatf("%s: DESC_COUNT %0d, %0d descriptors received", case_name, value[7], descriptors));
    if (value[8] != cfg[CFG_SLOTS])
      error($sformatf("%s: SLOT_COUNT %0d, %0d slots closed", case_name, value[8], cfg[CFG_SLOTS]));
    if (cfg[CFG_MODE] == MODE_EXACT && (value[1] != 0 || value[2] != 0))
      error($sformatf("%s: drops where the model has none", case_name));
    if (int'(value[1]) + int'(value[2]) + records != int'(cfg[CFG_RELEASED]))
      error($sformatf("%s: drops %0d + %0d and records %0d do not add up to %0d peaks", case_name,
                      value[1], value[2], records, cfg[CFG_RELEASED]));
    if (status[0] || status[3] || status[1] != (value[1] + value[2] != 0))
      error($sformatf("%s: IRQ_STATUS 0x%04h", case_name, status));
    reg_write(IRQ_STATUS, 16'h000F);
  endtask

  // one process runs the checks, so that their code is built once
  bit check_prefix;
  bit check_with_counters;
  bit check_pending = 1'b0;

  initial forever begin
    wait (check_pending);
    compare_descriptors(check_prefix);
    if (check_with_counters)
      check_counters(rx_desc.size(), records_in_queue());
    check_pending = 1'b0;
  end

  task automatic check_descriptors(bit prefix = 1'b0, bit with_counters = 1'b0);
    check_prefix = prefix;
    check_with_counters = with_counters;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  function automatic int records_in_queue();
    int count = 0;
    foreach (rx_desc[k])
      if (count_of(rx_desc[k]) != 0)
        count++;
    return count;
  endfunction

  // one stream from a restart, checked against the model
  task automatic run_segment(string name);
    load_case(name);
    configure();
    start_collection();
    if (cfg[CFG_LEAD] != 0)
      drive_silence(int'(cfg[CFG_LEAD]));
    drive_words(0, int'(cfg[CFG_STIM_COUNT]));
    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
    check_descriptors(1'b0, 1'b1);
    settle(name);
  endtask

  task automatic start_bench();
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    #2.0;
    rst_n = 1'b0;
    #100.0;
    if (rpt_clk !== 1'b0)
      error("rpt_clk high while rst_n is low");
    monitors_on = 1'b1;
    rst_n = 1'b1;
    #100.0;
  endtask

  // single bursts
  task automatic test_single();
    start_bench();
    run_segment("single");
  endtask

  // slot boundaries, collisions and the slot closing time
  task automatic test_slots();
    bit near_start = 1'b0;
    start_bench();
    run_segment("slots");

    // burst 3/16 sample before the start of slot 6
    foreach (rx_desc[k])
      if (slot_of(rx_desc[k]) == 6 && count_of(rx_desc[k]) != 0 && rx_desc[k][51:36] < 16'd16)
        near_start = 1'b1;
    if (!near_start)
      error("slots: no record of slot 6 with an arrival below one sample");
    settle("burst before a slot boundary");
    pulse_reset();
    run_segment("late");
    pulse_reset();
    run_segment("drops");
    drop_flag_seen();
  endtask

  // the drops case is only a test of the dropped flags if slot 2 lost records
  task automatic drop_flag_seen();
    bit seen = 1'b0;
    foreach (rx_desc[k])
      if (slot_of(rx_desc[k]) == 2 && rx_desc[k][1])
        seen = 1'b1;
    if (!seen)
      error("drops: slot 2 lost no record at the full queue");
    settle("queue drops in one slot");
  endtask

  // sustained peak workload
  task automatic test_workload();
    longint cycles = 0;
    int intervals = 0;
    realtime from_time;
    logic [15:0] overruns;
    start_bench();
    load_case("workload");
    configure();
    start_collection();
    from_time = $realtime;
    drive_words(0, int'(cfg[CFG_STIM_COUNT]));
    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
    reg_read(OVERRUN_COUNT, overruns);
    $display("FIGURE sample_overruns %0d", overruns);

    // byte 0 of the second to the last descriptor of each slot, while the bank drains ahead
    for (int k = 0; k < rx_desc.size(); k++) begin
      int count = count_of(rx_desc[k]);
      if (count >= 3 && index_of(rx_desc[k]) == 1 && k + count - 2 < rx_desc.size()) begin
        cycles += rx_cycle[k + count - 2] - rx_cycle[k];
        intervals += count - 2;
      end
    end
    if (intervals == 0)
      error("workload: no slot with three or more descriptors");
    else
      $display("FIGURE report_cycles_per_descriptor %0.2f", real'(cycles) / real'(intervals));
    $display("FIGURE saturated_from_ns %0.1f", from_time);
    $display("FIGURE saturated_to_ns %0.1f", mark_time);
    check_descriptors();
    $display("workload: %0d descriptors, %0d records of %0d peaks", rx_desc.size(), records_received, cfg[CFG_RELEASED]);
    check_counters(rx_desc.size(), records_in_queue());
    settle("workload");
  endtask

  task automatic test_limits_alpha();
    start_bench();
    run_segment("alpha0");
    pulse_reset();
    run_segment("alpha12");
    pulse_reset();
    run_segment("alpha19");
    pulse_reset();
    run_segment("faint");
    pulse_reset();
    run_segment("loud");
  endtask

  task automatic test_limits_bank();
    logic [15:0] bank_drops;
    start_bench();
    run_segment("bank");
    foreach (rx_desc[k])
      if (count_of(rx_desc[k]) != 256 || rx_desc[k][1] != 1'b1)
        error($sformatf("bank: slot with more peaks than a bank holds: %s", show(rx_desc[k])));
    reg_read(DROP_BANK_FULL, bank_drops);
    if (bank_drops == 0)
      error("bank: DROP_BANK_FULL is 0");
    settle("full banks");
    pulse_reset();
    run_segment("window");
  endtask

  // sample index past 2^18 and slot numbers past 255
  task automatic test_long();
    start_bench();
    run_segment("long");
  endtask

  // register access
  logic [6:0] listed[$] = '{ID, CTRL, ALPHA, GAP, GUARD, SLOT_LEN, STATUS, BIST_FAIL, IRQ_STATUS, IRQ_ENABLE,
                            OVERRUN_COUNT, DROP_QUEUE, DROP_BANK_FULL, DROP_BANK_BUSY, DROP_LATE,
                            DROP_REPORT, STALE_COUNT, DESC_COUNT, SLOT_COUNT};
  logic [6:0] unlisted[$] = '{7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h19, 7'h1F, 7'h20, 7'h3F, 7'h40, 7'h55, 7'h7F};

  task automatic check_reset_values(string what);
    foreach (listed[k])
      expect_reg(listed[k], reset_value(listed[k]), what);
  endtask

  task automatic test_spi();
    logic [15:0] data;
    logic [15:0] patterns[4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    int cut_bits[4] = '{1, 12, 23, 25};
    int release_edges[4] = '{1, 12, 23, 24};
    start_bench();

    // reset values, the first read 100 ns after the release
    check_reset_values("reset value");
    foreach (unlisted[k])
      expect_reg(unlisted[k], 16'h0000, "unlisted address");
    settle("reset values");

    // first frame after rst_n is a write
    pulse_reset();
    reg_write(GUARD, 16'h0033);
    expect_reg(GUARD, 16'h0033, "first frame after reset");
    settle("first frame after reset");

    // read and write behaviour, frames at the minimum chip-select high time
    foreach (patterns[p])
      foreach (listed[k]) begin
        logic [6:0] address = listed[k];
        logic [15:0] previous_value;
        if (address == CTRL || address == IRQ_STATUS)
          continue;
        reg_read(address, previous_value);
        reg_write(address, patterns[p]);
        expect_reg(address, write_mask(address) != 0 ? value_after_write(address, patterns[p]) : previous_value,
                   $sformatf("write of 0x%04h", patterns[p]));
      end
    reg_write(SLOT_LEN, 16'h03FF);
    expect_reg(SLOT_LEN, 16'd1024, "short slot length");
    reg_write(SLOT_LEN, 16'h0400);
    expect_reg(SLOT_LEN, 16'h0400, "shortest slot length");
    reg_write(SLOT_LEN, 16'h1FFF);
    expect_reg(SLOT_LEN, 16'h0FFF, "longest slot length");
    reg_write(CTRL, 16'hFFFC);
    expect_reg(CTRL, 16'h0000, "control bits read 0");
    expect_reg(STATUS, 16'h0000, "no BIST from other control bits");
    reg_write(IRQ_STATUS, 16'hFFFF);
    expect_reg(IRQ_STATUS, 16'h0000, "write 1 to clear with nothing pending");
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 16'hFFFF);
      expect_reg(unlisted[k], 16'h0000, "write to an unlisted address");
    end
    settle("register access");

    // a write frame leaves the answer of the previous read as it was
    reg_write(ALPHA, 16'h0044);
    spi_frame({1'b0, ALPHA, 16'h0000});
    spi_frame({1'b1, GAP, 16'h0015});
    spi_frame({1'b0, ID, 16'h0000});
    if (miso_word[22:0] !== {ALPHA, 16'h0044})
      error($sformatf("frame after a write returns 0x%06h, the read of ALPHA expected", miso_word[22:0]));
    settle("read answer across a write");

    // write with chip select high half a period after the last edge, core phase swept
    for (int k = 0; k < 16; k++) begin
      logic [15:0] value = 16'((k * 37 + 11) & 8'hFF);
      #(period_ns * real'(k) / 16.0 + 0.013);
      reg_write(k % 2 ? ALPHA : GUARD, value, 25.0);
      expect_reg(k % 2 ? ALPHA : GUARD, value, $sformatf("early chip select at phase %0d/16", k));
    end
    settle("chip select 25 ns after the last edge");

    // rst_n released during a frame, down to the last edges
    for (int p = 0; p < 4; p++) begin
      int edges = release_edges[p];
      reg_write(ALPHA, 16'h0011);
      rst_n = 1'b0;
      #50.0;
      fork
        spi_frame({1'b1, ALPHA, 16'h0077});
        begin
          repeat (edges) @(posedge spi_sck);
          #10.0;
          rst_n = 1'b1;
        end
      join
      #100.0;
      expect_reg(ALPHA, 16'h002B, $sformatf("frame with rst_n released after edge %0d", edges));
    end
    begin
      // reset pulse inside a frame
      rst_n = 1'b1;
      fork
        spi_frame({1'b1, ALPHA, 16'h0066});
        begin
          repeat (8) @(posedge spi_sck);
          #10.0;
          pulse_reset(50.0);
        end
      join
      #100.0;
      expect_reg(ALPHA, 16'h002B, "frame with a reset pulse inside");
    end
    check_reset_values("after frames cut by rst_n");
    settle("rst_n during a frame");

    // overrun with the core clock slowed below the sample rate, then interrupt
    reg_write(IRQ_ENABLE, 16'h000F);
    if (irq !== 1'b0)
      error("irq high with nothing pending");
    force_overrun(200);
    reg_read(OVERRUN_COUNT, data);
    if (data < 1 || data > 200)
      error($sformatf("OVERRUN_COUNT %0d after a forced overrun", data));
    expect_reg(IRQ_STATUS, 16'h0001, "overrun event");
    if (irq !== 1'b1)
      error("irq low with the overrun bit set and enabled");
    reg_write(IRQ_ENABLE, 16'h000E);
    if (irq !== 1'b0)
      error("irq high with the overrun bit disabled");
    reg_write(IRQ_ENABLE, 16'h000F);
    if (irq !== 1'b1)
      error("irq low after enabling the overrun bit again");
    reg_write(IRQ_STATUS, 16'h0001);
    expect_reg(IRQ_STATUS, 16'h0000, "overrun bit cleared");
    if (irq !== 1'b0)
      error("irq high after clearing the overrun bit");
    reg_write(CTRL, 16'h0002);
    expect_reg(OVERRUN_COUNT, 16'h0000, "clear_counters");
    expect_reg(CTRL, 16'h0000, "clear_counters reads 0");

    // new events after each kind of clear, the second round with the write toggle in the other state
    for (int round = 0; round < 2; round++) begin
      reg_write(IRQ_STATUS, 16'h0001);
      force_overrun(60);
      expect_reg(IRQ_STATUS, 16'h0001, "overrun after clearing its status bit");
      reg_write(CTRL, 16'h0002);
      force_overrun(60);
      reg_read(OVERRUN_COUNT, data);
      if (data == 0)
        error("OVERRUN_COUNT still 0 after clear_counters and a new overrun");
      reg_write(IRQ_ENABLE, 16'h000F);
    end
    settle("overrun and interrupt");

    // frames shorter than 24 bits are ignored, bits after the 24th are ignored
    for (int p = 0; p < 4; p++) begin
      int bits = cut_bits[p];
      reg_write(GAP, 16'h0011);
      spi_frame({1'b1, GAP, 16'h0022}, bits);
      expect_reg(GAP, bits >= 24 ? 16'h0022 : 16'h0011, $sformatf("frame of %0d bits", bits));
    end
    settle("frames of other lengths");

    pulse_reset();
    fifo_full_stall();
  endtask

  // core clock held while 23 samples arrive at the empty sample FIFO. The
  // first 16 must be kept in order and the other 7 lost, which the case's
  // expected descriptors assume.
  task automatic fifo_full_stall();
    logic [15:0] overruns;
    load_case("stall");
    configure();
    start_collection();
    hook_word = int'(cfg[CFG_RELEASE_WORD]);
    fork
      drive_words(0, int'(cfg[CFG_STIM_COUNT]));
      begin
        @(hook);
        clock_held = 1'b1;
        #(STALL_HOLD_WORDS * 10.0);
        clock_held = 1'b0;
      end
    join
    hook_word = -1;
    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
    check_descriptors();
    reg_read(OVERRUN_COUNT, overruns);
    if (overruns == 0)
      error("stall: samples lost at a full FIFO, OVERRUN_COUNT 0");
    settle("sample FIFO filled with the core clock held");
  endtask

  task automatic force_overrun(int words);
    clock_scale = 3.0;
    wait_cycles(4);
    drive_noise(words);
    wait_cycles(40);
    clock_scale = 1.0;
    wait_cycles(8);
  endtask

  // resets
  task automatic random_traffic(realtime duration);
    realtime stop = $realtime + duration;
    fork
      while ($realtime < stop) begin
        @(posedge smp_clk);
        #(input_delay());
        smp_valid = 1'($urandom);
        smp_i = 8'($urandom);
        smp_q = 8'($urandom);
      end
      while ($realtime < stop) begin
        logic [23:0] word = 24'($urandom);
        spi_frame(word[22:16] == CTRL ? {word[23:1], 1'b0} : word, 1 + $urandom_range(0, 30));
      end
    join
    smp_valid = 1'b0;
  endtask

  // the sample reset passes two flip-flops before the input registers take
  // their first sample, so the words at the first two smp_clk edges after the
  // release are lost, although the interface allows three
  task automatic check_release_loss();
    if (matched_variant >= 0 && matched_variant < 2)
      error($sformatf("reset_cut: %0d samples lost after the release, at least 2 expected", matched_variant));
  endtask

  // rst_n in mid-traffic, then a frame cut by chip select and an access right after it
  task automatic reset_cut_once(real release_ns);
    int release_word;
    load_case("reset_cut");
    release_word = int'(cfg[CFG_RELEASE_WORD]);
    start_collection();
    fork
      drive_words(0, int'(cfg[CFG_STIM_COUNT]), 1'b0, release_word - 4, release_word, release_ns);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        #100.0;
        spi_frame({1'b1, GUARD, 16'h0011}, 12);
        expect_reg(GUARD, 16'h0040, "frame cut by chip select in mid-traffic");
      end
    join
  endtask

  // in test mode the spi port runs on clk, so miso moves on its rising edge
  bit miso_phase_check = 1'b0;

  always @(spi_miso)
    if (miso_phase_check && clk !== 1'b1)
      error("test mode: spi_miso changed away from a rising edge of clk");

  // test mode in mid-descriptor: every reset straight from rst_n, the report
  // outputs held low while scan_en is high, and spi_cs_n clearing nothing
  task automatic test_mode_switch();
    pulse_reset();
    load_case("reset_mid");
    configure();
    reg_write(IRQ_ENABLE, 16'h0001);
    force_overrun(60);
    if (irq !== 1'b1)
      error("test mode: irq low before the switch");
    start_collection();
    fork
      drive_words(0, int'(cfg[CFG_STIM_COUNT]));
      begin
        wait (rx_desc.size() == 2 && rx_bytes >= 2);
        @(negedge clk);
        monitors_on = 1'b0;
        test_mode = 1'b1;
        repeat (4) begin
          @(negedge clk);
          if (rpt_valid !== 1'b1 || irq !== 1'b1)
            error("test mode: descriptor or interrupt lost at the switch");
        end

        miso_phase_check = 1'b1;
        host.mosi = 1'b1;
        repeat (30) @(negedge clk);
        if (spi_miso !== 1'b1)
          error("test mode: spi_cs_n high holds the spi port cleared");
        host.mosi = 1'b0;
        miso_phase_check = 1'b0;
        if (rpt_valid !== 1'b1 || irq !== 1'b1)
          error("test mode: descriptor or interrupt lost with spi_cs_n high");

        // shifting scrambles every flop, so nothing is judged after it but
        // rpt_valid, which rpt_data does not share with the scan chains
        scan_en = 1'b1;
        repeat (4) begin
          @(negedge clk);
          if (rpt_valid !== 1'b0)
            error("rpt_valid high in scan shift");
        end
        scan_en = 1'b0;
      end
    join
    test_mode = 1'b0;
    pulse_reset();
    monitors_on = 1'b1;
    check_reset_values("after test mode");
    settle("test mode");
  endtask

  // rst_n in test mode with the clock stopped while a slot drains, as scan
  // applies it. Every flip-flop must clear without a clock edge. The clock
  // runs a few cycles in test mode before the switch back, so that an event
  // register left set is counted.
  task automatic test_mode_reset();
    pulse_reset();
    load_case("reset_mid");
    configure();
    start_collection();
    fork
      drive_words(0, int'(cfg[CFG_STIM_COUNT]));
      begin
        wait (rx_bytes >= 1);
        @(negedge clk);
        clock_held = 1'b1;
        monitors_on = 1'b0;
        #1.0;
        test_mode = 1'b1;
        #10.0;
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
        #10.0;
        clock_held = 1'b0;
        wait_cycles(4);
        @(negedge clk);
        test_mode = 1'b0;
      end
    join
    #100.0;
    monitors_on = 1'b1;
    check_reset_values("after a reset in test mode with the clock stopped");
    settle("reset in test mode with the clock stopped");
  endtask

  task automatic test_resets();
    logic [63:0] before_reset[$];
    int release_word;
    real release_phases[3] = '{2.7, 5.2, 7.9};

    // random start state, then a reset of minimum length
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    random_traffic(3000.0);
    spi_frame({1'b1, CTRL, 16'h0001});
    #500.0;
    rst_n = 1'b0;
    #50.0;
    monitors_on = 1'b1;
    rst_n = 1'b1;
    #100.0;
    check_reset_values("after a reset from a random state");
    settle("reset from a random state");

    // mid-traffic reset together with a frame cut by chip select, then a preamble cut by the reset
    load_case("reset_mid");
    configure();
    start_collection();
    drive_words(0, int'(cfg[CFG_STIM_COUNT]), 1'b1);
    load_case("reset_cut");
    release_word = int'(cfg[CFG_RELEASE_WORD]);
    hook_word = release_word - 18;
    cut_bytes = -1;
    fork
      begin
        @(hook);
        host.open_frame({1'b1, GUARD, 16'h0055});
        host.clock_bits(2);
      end
      begin
        @(negedge rst_n);
        before_reset = rx_desc;
        start_collection();
        host.abort_frame();
        wait (rst_n == 1'b1);
        #100.0;
        expect_reg(GUARD, 16'h0040, "first frame after the reset");
        expect_reg(ID, 16'h4D42, "second frame after the reset");
      end
      drive_words(0, int'(cfg[CFG_STIM_COUNT]), 1'b0, release_word - 4, release_word, 0.5);
    join
    hook_word = -1;
    $display("reset_mid: %0d descriptors before the reset, which cut one after %0d bytes", before_reset.size(), cut_bytes);
    begin
      logic [63:0] after_reset[$] = rx_desc;
      rx_desc = before_reset;
      load_case("reset_mid");
      check_descriptors(1'b1);
      settle("reset_mid descriptors before the reset");
      load_case("reset_cut");
      rx_desc = after_reset;
    end
    wait_descriptors(4000);
    check_descriptors(1'b0, 1'b1);
    check_release_loss();
    expect_reg(GUARD, 16'h0040, "frame cut by reset");
    settle("preamble cut by reset, release at 0.5 ns");

    // reset in each core cycle of an spi write crossing
    for (int k = 0; k < 8; k++) begin
      fork
        reg_write(ALPHA, 16'h0011 + 16'(k));
        begin
          repeat (24) @(posedge spi_sck);
          wait_cycles(k);
          #1.0;
          rst_n = 1'b0;
          #50.0;
          rst_n = 1'b1;
        end
      join
      #100.0;
      expect_reg(ALPHA, 16'h002B, $sformatf("write with reset %0d cycles after the last edge", k));
      reg_write(ALPHA, 16'h0033);
      expect_reg(ALPHA, 16'h0033, "write after the reset");
    end
    settle("reset in an spi write crossing");

    // reset in each core cycle of a descriptor on its way to the report bus
    for (int k = 0; k < 16; k++) begin
      load_case("reset_mid");
      configure();
      start_collection();
      fork
        drive_words(0, int'(cfg[CFG_STIM_COUNT]));
        begin
          wait (rx_desc.size() == 2 && rx_bytes >= 1);
          wait_cycles(k);
          #1.0;
          rst_n = 1'b0;
          #50.0;
          rst_n = 1'b1;
        end
      join
      #100.0;
      check_descriptors(1'b1);
      if (rx_desc.size() < 2)
        error("descriptors before the reset are missing");
    end
    settle("reset in each cycle of a descriptor");

    // reset released at other phases of the sample clock
    foreach (release_phases[k]) begin
      real phase = release_phases[k];
      reset_cut_once(phase);
      wait_descriptors(4000);
      check_descriptors();
      check_release_loss();
      settle($sformatf("preamble cut by reset, release at %0.1f ns", phase));
    end

    test_mode_switch();
    test_mode_reset();
  endtask

  // memory self-test
  task automatic test_bist();
    logic [15:0] status;
    logic [15:0] data;
    longint edge_cycle;
    longint start_cycle;
    longint busy_cycle = -1;
    longint done_cycle = -1;
    logic [63:0] before_bist[$];
    start_bench();
    load_case("bist_pre");
    configure();
    start_collection();
    hook_word = int'(cfg[CFG_STIM_COUNT]) - 200;
    fork
      begin
        drive_words(0, int'(cfg[CFG_STIM_COUNT]), 1'b1);
        drive_noise(3000);
      end
      begin
        @(hook);
        host.open_frame({1'b1, CTRL, 16'h0001});
        host.clock_bits(23);
        wait (rx_desc.size() == 2 && rx_bytes >= 1);
        start_cycle = cycle;
        host.close_frame(50.0, miso_word);
        wait (rx_desc.size() >= 3);
        quiet = 1'b1;
      end
    join
    hook_word = -1;

    // busy until done, polled with pipelined reads
    spi_frame({1'b0, STATUS, 16'h0000});
    edge_cycle = cycle;
    forever begin
      longint previous = edge_cycle;
      spi_frame({1'b0, STATUS, 16'h0000});
      edge_cycle = cycle;
      status = miso_word[15:0];
      if (status[0])
        busy_cycle = previous;
      else begin
        done_cycle = previous;
        break;
      end
      if (cycle - start_cycle > 2 * BIST_MAX_CYCLES)
        break;
    end
    if (busy_cycle < 0)
      error("STATUS never showed bist_busy");
    if (done_cycle < 0)
      error("BIST did not end");
    else begin
      $display("bist: busy at %0d, done at %0d core cycles after the start", busy_cycle - start_cycle, done_cycle - start_cycle);
      if (busy_cycle - 14 - (start_cycle + 22) >= BIST_MAX_CYCLES)
        error("BIST took 20,000 core cycles or more");
      if (done_cycle - start_cycle < BIST_MIN_CYCLES)
        error("BIST ended before ten accesses to every word of the seven macros");
    end
    if (status !== 16'h0002)
      error($sformatf("STATUS 0x%04h after BIST", status));
    settle("bist run");
    foreach (rx_cycle[k])
      if (rx_cycle[k] > start_cycle + 10)
        error($sformatf("descriptor %0d started %0d core cycles after the BIST request", k, rx_cycle[k] - start_cycle));
    if (rx_desc.size() < 3)
      error("the descriptor in flight at the BIST request was not finished");
    check_descriptors(1'b1);
    settle("descriptors before BIST");

    expect_reg(BIST_FAIL, 16'h0000, "no macro failed");
    expect_reg(IRQ_STATUS, 16'h0004, "bist_done event");
    expect_reg(ALPHA, 16'd43, "ALPHA kept");
    expect_reg(GAP, 16'd2, "GAP kept");
    expect_reg(GUARD, 16'd16, "GUARD kept");
    expect_reg(SLOT_LEN, 16'd1024, "SLOT_LEN kept");
    expect_reg(DESC_COUNT, 16'(cfg[CFG_DESCRIPTORS]), "DESC_COUNT kept");
    expect_reg(SLOT_COUNT, 16'd1, "SLOT_COUNT kept");
    reg_write(IRQ_STATUS, 16'h0004);
    expect_reg(IRQ_STATUS, 16'h0000, "bist_done cleared");
    settle("registers after BIST");

    // detection from a fresh start
    quiet = 1'b0;
    run_segment("bist_post");

    // peak on the first sample that can cross, with loud samples ahead of a
    // BIST that receives none, so that only its flush clears the delay line
    load_case("bist_edge");
    configure();
    drive_words(0, int'(cfg[CFG_RELEASE_WORD]));
    bist_length();
    start_collection();
    drive_words(int'(cfg[CFG_RELEASE_WORD]), int'(cfg[CFG_STIM_COUNT]));
    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
    check_descriptors(1'b0, 1'b1);
    settle("peak on the first sample after BIST");

    bist_cut();
  endtask

  // bist length from the last spi edge of the request to the rise of irq,
  // with a second request in mid-run that must be ignored
  realtime sck_rise = 0;
  realtime bist_span = 0;

  always @(posedge spi_sck)
    sck_rise = $realtime;

  task automatic bist_length();
    realtime request;
    reg_write(IRQ_STATUS, 16'h000F);
    reg_write(IRQ_ENABLE, 16'h0004);
    reg_write(CTRL, 16'h0001);
    request = sck_rise;
    #(BIST_MIN_CYCLES * period_ns / 2.0);
    reg_write(CTRL, 16'h0001);
    wait (irq === 1'b1);
    bist_span = $realtime - request;
    $display("bist: %0.1f ns from the request to irq, %0.0f core cycles", bist_span, bist_span / period_ns);
    if (bist_span / period_ns >= real'(BIST_MAX_CYCLES))
      error("BIST took 20,000 core cycles or more, or restarted at a second request");
    expect_reg(STATUS, 16'h0002, "STATUS after a second request in mid-run");
    reg_write(IRQ_STATUS, 16'h0004);
    settle("bist length");
  endtask

  // bist ending 20 symbols into a preamble. The stream is timed so that the
  // word after the release word is the first accepted, which the case's
  // variants allow to miss by a few words.
  task automatic bist_cut();
    realtime request;
    realtime lead;
    realtime irq_rise;
    int first;
    realtime early;
    load_case("bist_cut");
    configure();
    start_collection();
    lead = BIST_SAMPLE_LATENCY_NS + 10.0 * real'(cfg[CFG_RELEASE_WORD] + 2) + 5.0;
    host.open_frame({1'b1, CTRL, 16'h0001});
    host.clock_bits(23);
    request = $realtime;
    quiet = 1'b1;
    fork
      host.close_frame(50.0, miso_word);
      begin
        #(bist_span - lead);
        drive_words(0, int'(cfg[CFG_STIM_COUNT]));
      end
      begin
        wait (irq === 1'b1);
        irq_rise = $realtime;
        quiet = 1'b0;
        $display("bist_cut: irq %0.1f ns after the request, %0.1f ns expected", irq_rise - request, bist_span);
      end
    join
    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
    check_descriptors(1'b0, 1'b1);

    // the restart ends one core cycle before irq rises, and the sample FIFO
    // hands a word to the core at most one sample period and three core
    // cycles after the edge that takes it. A word taken earlier reached the
    // core during BIST and must have been discarded.
    if (matched_variant >= 0) begin
      first = int'(cfg[CFG_RELEASE_WORD]) + 1 + matched_variant - (int'(cfg[CFG_VARIANTS]) - 1) / 2;
      early = irq_rise - word_taken[first];
      $display("bist_cut: first sample taken %0.1f ns before irq", early);
      if (early >= 10.0 + 4.0 * period_ns)
        error($sformatf("bist_cut: a sample taken %0.1f ns before irq was used", early));
    end
    foreach (rx_desc[k])
      if (slot_of(rx_desc[k]) != 0)
        error($sformatf("bist_cut: record outside slot 0: %s", show(rx_desc[k])));
    settle("bist ending in a preamble");
  endtask

  // bist against the stuck-at cells that the macro models plant from +faults
  localparam int FAULT_MAX = 8;
  logic [27:0] fault_row[0:FAULT_MAX-1];

  task automatic test_bist_faults();
    string path;
    logic [15:0] flagged = '0;
    longint start_cycle;
    start_bench();
    for (int k = 0; k < FAULT_MAX; k++)
      fault_row[k] = '0;
    if (!$value$plusargs("faults=%s", path))
      fail("no +faults list");
    $readmemh(path, fault_row);
    for (int k = 0; k < FAULT_MAX; k++)
      if (fault_row[k][23:20] != 0)
        flagged[fault_row[k][18:16]] = 1'b1;
    if (flagged == 0)
      fail($sformatf("fault list %s expects no failing macro", path));
    quiet = 1'b1;
    reg_write(IRQ_ENABLE, 16'h0004);
    reg_write(CTRL, 16'h0001);
    start_cycle = cycle;
    if (irq !== 1'b0)
      error("irq high after the BIST request");
    while (irq !== 1'b1 && cycle - start_cycle < BIST_MAX_CYCLES)
      @(posedge clk);
    if (irq !== 1'b1)
      fail("no bist_done interrupt within 20,000 core cycles");
    $display("bist_faults: irq %0d core cycles after the request, BIST_FAIL 0x%04h expected", cycle - start_cycle,
             flagged);
    expect_reg(STATUS, 16'h0006, "STATUS after BIST with faulty macros");
    expect_reg(BIST_FAIL, flagged, "macros flagged");
    expect_reg(IRQ_STATUS, 16'h0004, "bist_done event");
    reg_write(IRQ_STATUS, 16'h0004);
    expect_reg(IRQ_STATUS, 16'h0000, "bist_done cleared");
    if (irq !== 1'b0)
      error("irq still high after bist_done was cleared");
    settle("bist with planted faults");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "single": test_single();
      "slots": test_slots();
      "workload": test_workload();
      "limits_alpha": test_limits_alpha();
      "limits_bank": test_limits_bank();
      "long": test_long();
      "spi": test_spi();
      "resets": test_resets();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle(test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
