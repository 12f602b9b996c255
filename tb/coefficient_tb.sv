// Coefficient staging and commit testbench

`timescale 1ns / 1ps

module coefficient_tb;

  // Register map
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_SHOTS_LO = 7'h03;
  localparam logic [6:0] ADDRESS_SHOTS_HI = 7'h04;
  localparam logic [6:0] ADDRESS_COMMITTED = 7'h05;
  localparam logic [6:0] ADDRESS_COEFF_0 = 7'h10;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h1C;

  // Status bits
  localparam int STATUS_HOST_FLUSH = 0;
  localparam int STATUS_FIFO_EMPTY = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_COMMIT_BUSY = 3;

  // Storage of the built stream
  localparam int MAX_PRIMITIVES = 4096;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_FIELDS = 128;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_VERSIONS = 8;
`ifdef HALF_SHOTS
  localparam int HALF_SHOTS = `HALF_SHOTS;
`else
  localparam int HALF_SHOTS = 1024;
`endif
  localparam int WINDOW_ENTRIES = 16;

  // A commit acts within 4 clk cycles of the end of its frame
  localparam int COMMIT_CYCLES = 4;

  // A field whose first word is at least this many words behind the board
  // when a commit to its set acts has not started: it must use the new set
  localparam int START_MARGIN_WORDS = 64;

  // Share of the words of a commit's field on which a mix of the old and the
  // new set would give a word of neither (the bench's own check of its sets)
  localparam int MIX_VISIBLE_PERCENT = 95;

  // Port timing
  localparam real HOST_PERIOD_NS = 10.0;
  localparam real HOST_OUTPUT_DELAY_NS = 1.0;
  localparam real SPI_HALF_PERIOD_NS = 25.0;
  localparam real SPI_SELECT_LEAD_NS = 25.0;
  localparam real SPI_SELECT_GAP_NS = 50.0;
  localparam int RESET_CYCLES = 32;
  localparam int WORDS_AFTER_STOP = 3;
  localparam int RESUME_PERIODS = 4;

  // Chip pins
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic scan_in;
  wire scan_out;
  logic host_clk;
  logic host_valid;
  logic [15:0] host_data;
  wire host_ready;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire dac_clk;
  wire dac_valid;
  wire [15:0] dac_x;
  wire [15:0] dac_y;
  wire [7:0] dac_dwell;
  logic dac_ready;

  pipsissewa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .dac_clk    (dac_clk),
    .dac_valid  (dac_valid),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_dwell  (dac_dwell),
    .dac_ready  (dac_ready)
  );

  // Run control
  // +inject=NAME makes the chip and the bench disagree on purpose, to show
  // that the checks fail: coefficient (one coefficient bit of a commit
  // differs at the pins), lost_commit (a COMMIT frame is left out) and
  // revert (the old set is committed again without the bench knowing).
  string test_name;
  string inject = "";
  int seed;
  int error_count = 0;
  realtime watchdog_ns = 4000000.0;
  logic [31:0] random_state = 32'h1;

  // Every check starts disarmed, since a netlist run fills the bench's state at random
  bit checks_armed = 1'b0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // The generator lives in the bench so that every simulator draws the same numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // A second generator for idle host data, SPI padding and dac_ready stops,
  // whose draws depend on timing; the sets and fields draw from the first
  logic [31:0] noise_state = 32'h1;

  function automatic int unsigned noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic string hex_word(logic [39:0] word);
    return $sformatf("x=%04h y=%04h dwell=%02h", word[39:24], word[23:8], word[7:0]);
  endfunction

  // Clocks
  real clk_period_ns = 8.5;

  initial begin : core_clock
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns <= 0.0) clk_period_ns = 8.5;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : host_clock
    host_clk = 1'b0;
    #3.3;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      host_clk = ~host_clk;
    end
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Arithmetic of the specification (section Arithmetic)
  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint coefficient(logic [191:0] set, int index);
    return longint'($signed(set[16 * index +: 16]));
  endfunction

  // One axis: coefficients k0 to k5 from index first, primary p, secondary s
  function automatic logic [15:0] axis_code(logic [191:0] set, int first, longint p, longint s);
    longint k [6];
    longint t1;
    longint t2;
    longint r;
    for (int index = 0; index < 6; index++) k[index] = coefficient(set, first + index);
    t1 = sat16(k[1] + ((k[3] * p) >>> 14) + ((k[4] * s) >>> 14));
    t2 = sat16(k[2] + ((k[5] * s) >>> 14));
    r = sat16(k[0] + ((t1 * p) >>> 14) + ((t2 * s) >>> 14));
    return 16'(r + 32768);
  endfunction

  function automatic logic [39:0] deflection_word(int x, int y, logic [7:0] dwell, logic [191:0] set);
    longint u;
    longint v;
    u = longint'(x) - 32768;
    v = longint'(y) - 32768;
    return {axis_code(set, 0, u, v), axis_code(set, 6, v, u), dwell};
  endfunction

  // Hand-computed examples of the arithmetic, checked before the run starts
  function automatic logic [191:0] make_set(int c0, int c1, int c2, int c3, int c4, int c5,
                                             int d0, int d1, int d2, int d3, int d4, int d5);
    return {16'(d5), 16'(d4), 16'(d3), 16'(d2), 16'(d1), 16'(d0), 16'(c5), 16'(c4), 16'(c3), 16'(c2), 16'(c1), 16'(c0)};
  endfunction

  function automatic void check_arithmetic();
    logic [191:0] identity;
    logic [191:0] saturating;
    logic [191:0] half;
    logic [191:0] square;
    identity = make_set(0, 16384, 0, 0, 0, 0, 0, 16384, 0, 0, 0, 0);
    saturating = make_set(32767, 16384, 0, 0, 0, 0, -32768, 16384, 0, 0, 0, 0);
    half = make_set(0, 8192, 0, 0, 0, 0, 0, 8192, 0, 0, 0, 0);
    square = make_set(0, 32767, 0, 32767, 0, 0, 0, 16384, 0, 0, 0, 0);
    if (deflection_word(0, 0, 8'h00, identity) !== 40'h0000000000) fail("bench: identity map at (0, 0)");
    if (deflection_word(65535, 65535, 8'h5A, identity) !== 40'hFFFFFFFF5A) fail("bench: identity map at (65535, 65535)");
    if (deflection_word(32768, 12345, 8'h01, identity) !== {16'd32768, 16'd12345, 8'h01}) fail("bench: identity map at (32768, 12345)");
    if (axis_code(half, 0, 3, 0) !== 16'd32769) fail("bench: half map at u = 3");
    if (axis_code(half, 0, -3, 0) !== 16'd32766) fail("bench: half map at u = -3 (shift must round down)");
    if (deflection_word(40000, 100, 8'h5A, saturating) !== 40'hFFFF00005A) fail("bench: saturating map at (40000, 100)");
    if (deflection_word(100, 40000, 8'h00, saturating) !== {16'd32867, 16'd7232, 8'h00}) fail("bench: saturating map at (100, 40000)");
    if (axis_code(square, 0, 32767, 0) !== 16'd65535) fail("bench: t1 saturation at u = 32767");
  endfunction

  // Coefficient sets and their versions
  // Version n of a set is the n-th commit to it. A version counts as started
  // when its COMMIT frame starts, and as committed 4 clk cycles after the frame.
  logic [191:0] version_set [256][MAX_VERSIONS];
  int version_started [256];
  int version_committed [256];
  int seen_version [256];
  logic [15:0] staging_shadow [12];

  function automatic void versions_clear();
    for (int set = 0; set < 256; set++) begin
      version_started[set] = 0;
      version_committed[set] = 0;
      seen_version[set] = -1;
    end
  endfunction

  function automatic int nonzero(int low, int high);
    int value;
    do value = random_between(low, high); while (value == 0);
    return value;
  endfunction

  // Small distortion around the identity map
  function automatic logic [191:0] mild_map();
    logic [191:0] set;
    for (int axis = 0; axis < 2; axis++) begin
      set[16 * (6 * axis + 0) +: 16] = 16'(nonzero(-3000, 3000));
      set[16 * (6 * axis + 1) +: 16] = 16'(16384 + nonzero(-900, 900));
      set[16 * (6 * axis + 2) +: 16] = 16'(nonzero(-900, 900));
      for (int index = 3; index < 6; index++) set[16 * (6 * axis + index) +: 16] = 16'(nonzero(-400, 400));
    end
    return set;
  endfunction

  // Large coefficients, so that sums saturate
  function automatic logic [191:0] saturating_map();
    logic [191:0] set;
    for (int index = 0; index < 12; index++) begin
      set[16 * index +: 16] = 16'(random_between(12000, 32767));
      if (random_below(2) == 1) set[16 * index +: 16] = -set[16 * index +: 16];
    end
    return set;
  endfunction

  function automatic logic [191:0] random_map();
    logic [191:0] set;
    for (int index = 0; index < 12; index++) set[16 * index +: 16] = 16'(random_word());
    return set;
  endfunction

  // A new version that differs from the last in every coefficient, by at
  // least 100 (k1 to k5) or 300 (k0), so that each change moves the codes
  function automatic logic [191:0] next_mild_map(logic [7:0] set_number);
    logic [191:0] last;
    logic [191:0] set;
    bit differs;
    int change;
    last = version_set[set_number][version_started[set_number] - 1];
    do begin
      set = mild_map();
      differs = 1'b1;
      for (int index = 0; index < 12; index++) begin
        change = int'($signed(set[16 * index +: 16])) - int'($signed(last[16 * index +: 16]));
        if (change < 0) change = -change;
        if (change < (index % 6 == 0 ? 300 : 100)) differs = 1'b0;
      end
    end while (!differs);
    return set;
  endfunction

  // Pick distinct set numbers
  function automatic void pick_sets(output logic [7:0] numbers [3]);
    for (int index = 0; index < 3; index++) begin
      bit clash;
      do begin
        numbers[index] = 8'(random_word());
        clash = 1'b0;
        for (int other = 0; other < index; other++) if (numbers[other] == numbers[index]) clash = 1'b1;
      end while (clash);
    end
  endfunction

  // Built stream: primitives, fields, segments and the expected shots in order
  int case_primitives;
  int case_words;
  int case_fields;
  int case_segments;
  logic [127:0] case_primitive [MAX_PRIMITIVES];
  int expect_x [MAX_WORDS];
  int expect_y [MAX_WORDS];
  logic [7:0] expect_dwell [MAX_WORDS];
  int expect_field [MAX_WORDS];
  logic [7:0] field_set [MAX_FIELDS];
  int field_first [MAX_FIELDS];
  int field_words [MAX_FIELDS];
  int field_close [MAX_FIELDS];
  int field_min_version [MAX_FIELDS];
  int field_low_version [MAX_FIELDS];
  int field_high_version [MAX_FIELDS];
  int field_switch_word [MAX_FIELDS];
  int segment_first [MAX_SEGMENTS + 1];

  // Builder state; the beam position carries over until a reset or datapath_reset
  int build_beam_x;
  int build_beam_y;
  int build_x [$];
  int build_y [$];
  logic [7:0] build_dwell [$];

  function automatic void stream_clear();
    case_primitives = 0;
    case_words = 0;
    case_fields = 0;
    case_segments = 0;
    segment_first[0] = 0;
    build_beam_x = 0;
    build_beam_y = 0;
    build_x.delete();
    build_y.delete();
    build_dwell.delete();
  endfunction

  function automatic void add_primitive(logic [127:0] entry);
    if (case_primitives >= MAX_PRIMITIVES) begin
      fail("bench: the stream overflows the primitive array");
      return;
    end
    case_primitive[case_primitives] = entry;
    case_primitives = case_primitives + 1;
  endfunction

  function automatic logic [127:0] random_bits();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void build_open(logic [7:0] set_number);
    logic [127:0] entry;
    if (case_fields >= MAX_FIELDS) begin
      fail("bench: the stream overflows the field array");
      return;
    end
    if (version_committed[set_number] == 0) fail($sformatf("bench: a field uses set %0d before it is committed", set_number));
    entry = random_bits();
    entry[127:124] = 4'd1;
    entry[7:0] = set_number;
    add_primitive(entry);
    field_set[case_fields] = set_number;
    field_first[case_fields] = case_words;
    field_words[case_fields] = 0;
    field_min_version[case_fields] = version_committed[set_number] - 1;
    field_low_version[case_fields] = MAX_VERSIONS;
    field_high_version[case_fields] = -1;
    field_switch_word[case_fields] = -1;
  endfunction

  // A trapezoid without slope, rows of cols shots of pitch size
  function automatic void build_block(int x, int y, int cols, int rows, int size, logic [7:0] dwell);
    add_primitive({4'd0, 12'd0, dwell, 8'(size), 16'd0, 16'd0, 16'(x + cols * size), 16'(x), 16'(y + rows * size), 16'(y)});
    for (int row = 0; row < rows; row++) begin
      for (int col = 0; col < cols; col++) begin
        build_x.push_back(x + col * size);
        build_y.push_back(y + row * size);
        build_dwell.push_back(dwell);
      end
    end
  endfunction

  // Order one segment as the window does (section Ordering) and append its words
  function automatic void order_segment(int first, int count, int field);
    int window [$];
    int next;
    int best;
    int distance;
    int best_distance;
    int shot;
    if (case_words + count > MAX_WORDS || case_segments >= MAX_SEGMENTS) begin
      fail("bench: the stream overflows the word or segment array");
      return;
    end
    next = first;
    while (window.size() < WINDOW_ENTRIES && next < first + count) begin
      window.push_back(next);
      next = next + 1;
    end
    while (window.size() > 0) begin
      best = 0;
      best_distance = 0;
      for (int slot = 0; slot < window.size(); slot++) begin
        distance = (build_x[window[slot]] > build_beam_x ? build_x[window[slot]] - build_beam_x : build_beam_x - build_x[window[slot]])
                 + (build_y[window[slot]] > build_beam_y ? build_y[window[slot]] - build_beam_y : build_beam_y - build_y[window[slot]]);
        if (slot == 0 || distance < best_distance) begin
          best = slot;
          best_distance = distance;
        end
      end
      shot = window[best];
      window.delete(best);
      expect_x[case_words] = build_x[shot];
      expect_y[case_words] = build_y[shot];
      expect_dwell[case_words] = build_dwell[shot];
      expect_field[case_words] = field;
      case_words = case_words + 1;
      build_beam_x = build_x[shot];
      build_beam_y = build_y[shot];
      if (next < first + count) begin
        window.push_back(next);
        next = next + 1;
      end
    end
    case_segments = case_segments + 1;
    segment_first[case_segments] = case_words;
  endfunction

  // Close the field: cut it into segments of at most HALF_SHOTS shots and order each
  function automatic void build_close();
    logic [127:0] entry;
    int field;
    field = case_fields;
    entry = random_bits();
    entry[127:124] = 4'd2;
    add_primitive(entry);
    field_close[field] = case_primitives - 1;
    if (build_x.size() == 0) fail("bench: a built field has no shots");
    for (int first = 0; first < build_x.size(); first += HALF_SHOTS)
      order_segment(first, (build_x.size() - first < HALF_SHOTS) ? build_x.size() - first : HALF_SHOTS, field);
    field_words[field] = build_x.size();
    build_x.delete();
    build_y.delete();
    build_dwell.delete();
    case_fields = case_fields + 1;
  endfunction

  // A field of exactly shots shots in blocks scattered over a square near (x0, y0)
  // Far from the centre, every coefficient moves every code.
  function automatic int build_field(logic [7:0] set_number, int shots, int x0, int y0);
    int left;
    int cols;
    int rows;
    int size;
    build_open(set_number);
    left = shots;
    while (left > 0) begin
      size = random_between(2, 6);
      cols = random_between(1, 12);
      rows = random_between(1, 4);
      if (cols * rows > left) begin
        cols = left;
        rows = 1;
        size = 1;
      end
      build_block(x0 + random_below(1500), y0 + random_below(1500), cols, rows, size, 8'(random_word()));
      left = left - cols * rows;
    end
    build_close();
    return case_fields - 1;
  endfunction

  // Whether every mix of two versions would show on a shot's word
  // For each axis, only the old set may give the old code and only the new
  // set the new code; any other choice of old and new coefficients must give
  // a third code, or a mix could pass as the old or the new word.
  function automatic bit mix_shows(int x, int y, logic [191:0] old_set, logic [191:0] new_set);
    logic [191:0] mixed;
    logic [15:0] old_code;
    logic [15:0] new_code;
    logic [15:0] code;
    longint u;
    longint v;
    u = longint'(x) - 32768;
    v = longint'(y) - 32768;
    for (int axis = 0; axis < 2; axis++) begin
      old_code = axis == 0 ? axis_code(old_set, 0, u, v) : axis_code(old_set, 6, v, u);
      new_code = axis == 0 ? axis_code(new_set, 0, u, v) : axis_code(new_set, 6, v, u);
      if (old_code == new_code) return 1'b0;
      for (int mask = 1; mask < 63; mask++) begin
        mixed = old_set;
        for (int index = 0; index < 6; index++) if (mask[index]) mixed[16 * (6 * axis + index) +: 16] = new_set[16 * (6 * axis + index) +: 16];
        code = axis == 0 ? axis_code(mixed, 0, u, v) : axis_code(mixed, 6, v, u);
        if (code == old_code || code == new_code) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int mix_shown_words(int field, logic [191:0] old_set, logic [191:0] new_set);
    int shown;
    shown = 0;
    for (int index = field_first[field]; index < field_first[field] + field_words[field]; index++)
      if (mix_shows(expect_x[index], expect_y[index], old_set, new_set)) shown = shown + 1;
    return shown;
  endfunction

  // Draw the set's next version for a commit inside a field
  // Some pairs of versions let two coefficient changes cancel over the
  // field's area, so the bench draws up to 16 and keeps the first on which a
  // mix shows on 99% of the field's words, or else the best.
  function automatic logic [191:0] next_map_for(logic [7:0] set_number, int field);
    logic [191:0] last;
    logic [191:0] candidate;
    logic [191:0] best;
    int shown;
    int best_shown;
    last = version_set[set_number][version_started[set_number] - 1];
    best_shown = -1;
    for (int draw = 0; draw < 16 && best_shown * 100 < 99 * field_words[field]; draw++) begin
      candidate = next_mild_map(set_number);
      shown = mix_shown_words(field, last, candidate);
      if (shown > best_shown) begin
        best = candidate;
        best_shown = shown;
      end
    end
    note($sformatf("field %0d: a mix of set %0d's last and next version shows on %0d of %0d words", field, set_number, best_shown, field_words[field]));
    if (best_shown * 100 < MIX_VISIBLE_PERCENT * field_words[field]) fail($sformatf("bench: a mix would show on only %0d of %0d words of field %0d", best_shown, field_words[field], field));
    return best;
  endfunction

  // SPI master, 20 MHz with the minimum select lead, lag and gap
  bit spi_active = 1'b0;

  task automatic spi_frame(input logic [31:0] frame, output logic [15:0] read_data);
    logic sampled;
    if (spi_active) fail("bench: two SPI frames at once");
    spi_active = 1'b1;
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_SELECT_LEAD_NS);
    for (int edge_index = 0; edge_index < 32; edge_index++) begin
      sampled = spi_miso;
      if (edge_index >= 9 && edge_index <= 24) begin
        read_data[24 - edge_index] = sampled;
        if (sampled !== 1'b0 && sampled !== 1'b1) fail($sformatf("spi_miso is %b at rising edge %0d", sampled, edge_index));
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_PERIOD_NS);
      spi_sclk = 1'b0;
      if (edge_index < 31) spi_mosi = frame[30 - edge_index];
      #(SPI_HALF_PERIOD_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_SELECT_GAP_NS);
    spi_active = 1'b0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address, data, 8'(noise_word())}, ignored);
    if (address >= ADDRESS_COEFF_0 && address < ADDRESS_COEFF_0 + 7'd12) staging_shadow[address - ADDRESS_COEFF_0] = data;
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 16'(noise_word()), 8'(noise_word())}, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Stage a set, writing only the coefficients that differ
  task automatic stage_set(logic [191:0] set);
    for (int index = 0; index < 12; index++)
      if (set[16 * index +: 16] !== staging_shadow[index]) spi_write(ADDRESS_COEFF_0 + 7'(index), set[16 * index +: 16]);
  endtask

  // Host FPGA: one beat 1 ns after each rising edge of host_clk
  int host_primitive = 0;
  int host_beat = 0;
  int host_limit = 0;
  bit host_hold = 1'b0;
  bit host_wait_fall = 1'b0;
  bit host_wait_rise = 1'b0;
  logic host_ready_seen = 1'b0;

  // After a reset or datapath_reset, wait for host_ready to fall and rise
  function automatic void host_restart();
    host_hold = 1'b1;
    host_beat = 0;
  endfunction

  initial begin : host_model
    host_valid = 1'b0;
    host_data = 16'h0000;
    forever begin
      @(posedge host_clk);
      if (host_valid === 1'b1 && host_ready_seen === 1'b1 && !host_hold && !host_wait_fall && !host_wait_rise) begin
        if (host_beat == 7) begin
          host_beat = 0;
          host_primitive = host_primitive + 1;
        end else begin
          host_beat = host_beat + 1;
        end
      end
      #(HOST_OUTPUT_DELAY_NS);
      host_ready_seen = host_ready;
      if (host_hold) begin
        host_hold = 1'b0;
        host_wait_fall = 1'b1;
      end
      if (host_wait_fall && host_ready_seen === 1'b0) begin
        host_wait_fall = 1'b0;
        host_wait_rise = 1'b1;
      end
      if (host_wait_rise && host_ready_seen === 1'b1) host_wait_rise = 1'b0;
      if (!host_wait_fall && !host_wait_rise && host_primitive < host_limit && host_primitive < case_primitives) begin
        host_valid = 1'b1;
        host_data = case_primitive[host_primitive][16 * host_beat +: 16];
      end else begin
        host_valid = 1'b0;
        host_data = 16'(noise_word());
      end
    end
  end

  task automatic wait_host_sent(int count, realtime timeout);
    realtime start;
    start = $realtime;
    while (host_primitive < count) begin
      @(posedge host_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("host port took only %0d of %0d primitives in %0.0f ns", host_primitive, count, timeout));
        return;
      end
    end
  endtask

  // DAC board
  int board_index = 0;
  int board_segment = 0;
  int board_taken = 0;
  bit board_gap_check = 1'b0;
  bit board_stopped = 1'b0;
  int board_stop_words = 0;
  int board_ready_edges = 0;
  int board_resume_edges = 0;
  bit board_resume_check = 1'b0;
  bit board_ready_dropped = 1'b0;

  // Name the set and version that give a word, for the failure message
  function automatic string explain(int index, logic [39:0] got);
    for (int set = 0; set < 256; set++) begin
      for (int version = 0; version < version_started[set]; version++) begin
        if (deflection_word(expect_x[index], expect_y[index], expect_dwell[index], version_set[set][version]) === got)
          return $sformatf("; it is the word of set %0d version %0d", set, version);
      end
    end
    return "; it is the word of no version of any set";
  endfunction

  // Name the rule that an older version of the field's set breaks
  function automatic string rule_broken(int index, logic [39:0] got, int set, int field);
    for (int version = 0; version < version_started[set]; version++) begin
      if (deflection_word(expect_x[index], expect_y[index], expect_dwell[index], version_set[set][version]) === got) begin
        if (version < seen_version[set]) return $sformatf("; old set after new: version %0d was already seen for this set", seen_version[set]);
        if (version < field_min_version[field]) return $sformatf("; the field started after version %0d of its set was committed", field_min_version[field]);
      end
    end
    return "";
  endfunction

  // Take a word: it must be the word of the expected shot under a version of
  // the field's set that is no older than any version already seen for that
  // set, no older than the version in force when the field started, and no
  // newer than the last COMMIT frame started.
  function automatic void board_check(logic [39:0] got);
    int field;
    int set;
    int low;
    int high;
    int matched;
    logic [39:0] expected;
    field = expect_field[board_index];
    set = field_set[field];
    low = field_min_version[field];
    if (seen_version[set] > low) low = seen_version[set];
    high = version_started[set] - 1;
    matched = -1;
    for (int version = low; version <= high && matched < 0; version++) begin
      if (deflection_word(expect_x[board_index], expect_y[board_index], expect_dwell[board_index], version_set[set][version]) === got) matched = version;
    end
    if (matched < 0) begin
      expected = deflection_word(expect_x[board_index], expect_y[board_index], expect_dwell[board_index], version_set[set][high]);
      fail($sformatf("word %0d (field %0d, set %0d, word %0d of the field): got %s, expected set %0d version %0d to %0d (version %0d gives %s)%s%s",
                     board_index, field, set, board_index - field_first[field], hex_word(got), set, low, high, high, hex_word(expected), explain(board_index, got),
                     rule_broken(board_index, got, set, field)));
      return;
    end
    if (seen_version[set] >= 0 && matched > seen_version[set])
      note($sformatf("word %0d (word %0d of field %0d) is the first of set %0d version %0d", board_index, board_index - field_first[field], field, set, matched));
    if (matched > seen_version[set]) seen_version[set] = matched;
    if (matched < field_low_version[field]) field_low_version[field] = matched;
    if (matched > field_high_version[field]) begin
      if (field_high_version[field] >= 0) field_switch_word[field] = board_index - field_first[field];
      field_high_version[field] = matched;
    end
  endfunction

  realtime ready_fell_at = 0.0;
  bit board_new_stop = 1'b0;
  realtime ready_rose_at = 0.0;
  realtime stop_first_edge_at = 0.0;

  always @(negedge dac_ready) begin
    board_ready_dropped = 1'b1;
    board_new_stop = 1'b1;
    ready_fell_at = $realtime;
  end

  always @(posedge dac_ready) ready_rose_at = $realtime;

  always @(posedge dac_clk) begin : board
    logic ready;
    logic valid;
    logic [39:0] word;
    bit in_segment;
    bit new_stop;
    ready = dac_ready;
    if (board_ready_dropped) ready = 1'b0;
    board_ready_dropped = 1'b0;
    new_stop = board_new_stop;
    board_new_stop = 1'b0;
    valid = dac_valid;
    word = {dac_x, dac_y, dac_dwell};
    if (checks_armed) begin

      // At most 3 words from the first edge that sees dac_ready low after each fall
      // A fall after a rise that no edge saw starts a new count, since the
      // chip may have seen the rise (section Output port counts from each fall).
      if (ready === 1'b0) begin
        if (!board_stopped || new_stop) begin
          board_stop_words = 0;
          stop_first_edge_at = $realtime;
        end
        board_stopped = 1'b1;
        board_ready_edges = 0;
        if (valid === 1'b1) begin
          board_stop_words = board_stop_words + 1;
          if (board_stop_words > WORDS_AFTER_STOP)
            fail($sformatf("%0d words after dac_ready fell, at most %0d allowed (first edge with dac_ready low at %0.1f ns, last fall at %0.1f ns, last rise at %0.1f ns)",
                           board_stop_words, WORDS_AFTER_STOP, stop_first_edge_at, ready_fell_at, ready_rose_at));
        end
      end else begin
        if (board_stopped) begin
          board_resume_check = 1'b1;
          board_resume_edges = 0;
        end
        board_stopped = 1'b0;
        board_ready_edges = board_ready_edges + 1;
      end

      in_segment = (board_index < case_words) && (board_index > segment_first[board_segment]);
      if (valid === 1'b1) begin
        if (board_index >= case_words) begin
          fail($sformatf("unexpected word %s after %0d of %0d words", hex_word(word), board_index, case_words));
        end else begin
          board_check(word);
          board_index = board_index + 1;
          board_taken = board_taken + 1;
          if (board_index == segment_first[board_segment + 1]) board_segment = board_segment + 1;
        end
        board_resume_check = 1'b0;
      end else if (valid !== 1'b0) begin
        fail($sformatf("dac_valid is %b", valid));
      end else begin

        // Inside a segment, with dac_ready high, every edge carries a word (section Throughput)
        if (board_gap_check && in_segment && board_ready_edges > 2 * RESUME_PERIODS)
          fail($sformatf("gap of one dac_clk period before word %0d, inside segment %0d, %0d periods after dac_ready rose", board_index, board_segment, board_ready_edges));

        // After a stop the next word follows within four periods
        if (board_resume_check && ready === 1'b1) begin
          board_resume_edges = board_resume_edges + 1;
          if (board_resume_edges > RESUME_PERIODS) begin
            board_resume_check = 1'b0;
            if (in_segment) fail($sformatf("no word within %0d dac_clk periods after dac_ready rose, inside segment %0d", RESUME_PERIODS, board_segment));
          end
        end
      end
    end
  end

  task automatic wait_board_index(int count, realtime timeout);
    realtime start;
    int last_index;
    start = $realtime;
    last_index = board_index;
    while (board_index < count) begin
      #(100.0);
      if (board_index != last_index) begin
        start = $realtime;
        last_index = board_index;
      end
      if ($realtime - start > timeout) begin
        fail($sformatf("no word for %0.0f ns; took %0d of %0d words", timeout, board_index, count));
        return;
      end
    end
  endtask

  // Mark the fields that have not started when a commit acts
  // A field has not started if the host has not yet sent its close (the
  // window takes no shot of a segment before it is closed, section
  // Throughput), or if its first word is far behind the words taken.
  function automatic void commit_acts(logic [7:0] set_number, int version);
    for (int field = 0; field < case_fields; field++) begin
      if (field_set[field] == set_number && field_first[field] >= board_index
          && (host_primitive <= field_close[field] || field_first[field] >= board_index + START_MARGIN_WORDS)) begin
        if (field_min_version[field] < version) field_min_version[field] = version;
      end
    end
  endfunction

  // Commit the staged set as the set's next version
  task automatic commit_staged(logic [7:0] set_number, bit leave_out = 1'b0);
    int version;
    logic [191:0] staged;
    version = version_started[set_number];
    if (version >= MAX_VERSIONS) begin
      fail("bench: too many versions of one set");
      return;
    end
    for (int index = 0; index < 12; index++) staged[16 * index +: 16] = staging_shadow[index];
    version_set[set_number][version] = staged;
    version_started[set_number] = version + 1;
    if (leave_out) #(1675.0);
    else spi_write(ADDRESS_COMMIT, {8'h00, set_number});

    // spi_write returns SPI_SELECT_GAP_NS after the frame's end
    if (COMMIT_CYCLES * clk_period_ns + 0.1 > SPI_SELECT_GAP_NS) #(COMMIT_CYCLES * clk_period_ns + 0.1 - SPI_SELECT_GAP_NS);
    version_committed[set_number] = version + 1;
    commit_acts(set_number, version);
  endtask

  task automatic commit_new(logic [7:0] set_number, logic [191:0] set);
    stage_set(set);
    commit_staged(set_number);
  endtask

  task automatic check_commit_done(logic [7:0] set_number, string what);
    logic [15:0] status;
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_COMMIT_BUSY] !== 1'b0) fail($sformatf("%s: STATUS is 0x%04h, commit_busy should be 0", what, status));
    expect_register(ADDRESS_COMMITTED, {8'h00, set_number}, what);
  endtask

  // Send the stream up to a primitive
  function automatic void host_send_through(int last);
    host_limit = last;
  endfunction

  // Send everything built and wait for every word
  task automatic finish_stream();
    host_send_through(case_primitives);
    wait_board_index(case_words, 60000.0);
  endtask

  // Print what each field used
  function automatic void report_fields(int first, int last);
    for (int field = first; field < last; field++) begin
      if (field_switch_word[field] >= 0)
        note($sformatf("field %0d (set %0d, %0d words): versions %0d to %0d, the first word of version %0d is word %0d",
                       field, field_set[field], field_words[field], field_low_version[field], field_high_version[field], field_high_version[field], field_switch_word[field]));
      else
        note($sformatf("field %0d (set %0d, %0d words): version %0d throughout", field, field_set[field], field_words[field], field_high_version[field]));
    end
  endfunction

  // The field must have used one version alone
  function automatic void expect_field_version(int field, int version, string what);
    if (field_low_version[field] != version || field_high_version[field] != version)
      fail($sformatf("%s: field %0d (set %0d) used versions %0d to %0d, expected %0d throughout",
                     what, field, field_set[field], field_low_version[field], field_high_version[field], version));
  endfunction

  // Random dac_ready stops
  bit stopper_running = 1'b0;
  bit stopper_done = 1'b1;
  int stop_gap_ns;
  int stop_length_ns;

  task automatic start_stops(int gap_ns, int length_ns);
    stop_gap_ns = gap_ns;
    stop_length_ns = length_ns;
    stopper_running = 1'b1;
    stopper_done = 1'b0;
    fork
      begin
        while (stopper_running) begin
          #(real'(noise_word() % stop_gap_ns) + 0.37);
          dac_ready = 1'b0;
          #(real'(noise_word() % stop_length_ns) + 0.71);
          dac_ready = 1'b1;
        end
        stopper_done = 1'b1;
      end
    join_none
  endtask

  task automatic end_stops();
    stopper_running = 1'b0;
    wait (stopper_done);
  endtask

  // Resets
  function automatic realtime reset_length_ns();
    realtime core_length;
    realtime host_length;
    core_length = RESET_CYCLES * clk_period_ns;
    host_length = RESET_CYCLES * HOST_PERIOD_NS;
    return (core_length > host_length) ? core_length : host_length;
  endfunction

  // rst_n, with the chip idle; the coefficient memories keep their contents
  task automatic reset_chip();
    note("rst_n falls");
    rst_n = 1'b0;
    host_restart();
    #(reset_length_ns());
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;
    board_taken = 0;
    build_beam_x = 0;
    build_beam_y = 0;
    rst_n = 1'b1;
    wait_clk(16);
    checks_armed = 1'b1;
  endtask

  // datapath_reset set and cleared with the chip idle
  task automatic datapath_reset();
    note("datapath_reset set");
    host_restart();
    spi_write(ADDRESS_CONTROL, 16'h0001);
    wait_clk(8);
    board_taken = 0;
    build_beam_x = 0;
    build_beam_y = 0;
    spi_write(ADDRESS_CONTROL, 16'h0000);
    note("datapath_reset cleared");
  endtask

  task automatic check_end(string what);
    logic [15:0] status;
    logic [15:0] low;
    logic [15:0] high;
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_FIFO_EMPTY] !== 1'b1 || status[STATUS_COMMIT_BUSY] !== 1'b0 || status[STATUS_HOST_FLUSH] !== 1'b0)
      fail($sformatf("%s: STATUS is 0x%04h, expected idle, fifo_empty, no commit_busy and no host_flush", what, status));
    spi_read(ADDRESS_SHOTS_LO, low);
    spi_read(ADDRESS_SHOTS_HI, high);
    if (int'({high, low}) != board_taken) fail($sformatf("%s: SHOTS reads %0d, the board took %0d words", what, int'({high, low}), board_taken));
  endtask

  // Corners of the grid, far from the centre
  // |u| and |v| stay near 20,000, where no sum of a mild map saturates
  localparam int CORNER_LOW = 11500;
  localparam int CORNER_HIGH = 52500;

  // Commits to the set in use, to another set, and between fields of one set
  task automatic run_commit();
    logic [7:0] sets [3];
    logic [7:0] set_a;
    logic [7:0] set_b;
    logic [7:0] set_c;
    int f0;
    int f1;
    int f2;
    int f3;
    int f4;
    int f5;
    int f6;
    int f7;
    int f8;
    int first_field;
    logic [191:0] next_set;
    pick_sets(sets);
    set_a = sets[0];
    set_b = sets[1];
    set_c = sets[2];
    reset_chip();
    note($sformatf("sets A = %0d, B = %0d, C = %0d", set_a, set_b, set_c));
    commit_new(set_a, mild_map());
    commit_new(set_b, mild_map());
    commit_new(set_c, mild_map());
    check_commit_done(set_c, "after the first commits");
    board_gap_check = 1'b1;

    // Part 1: A is committed again while its field streams, C while a field of B streams
    f0 = build_field(set_a, 1024, CORNER_LOW, CORNER_LOW);
    f1 = build_field(set_b, 1024, CORNER_HIGH, CORNER_LOW);
    f2 = build_field(set_a, 200, CORNER_LOW, CORNER_HIGH);
    f3 = build_field(set_c, 300, CORNER_HIGH, CORNER_HIGH);
    f4 = build_field(set_a, 40, CORNER_HIGH, CORNER_LOW);
    next_set = next_map_for(set_a, f0);
    stage_set(next_set);
    if (inject == "coefficient") begin
      spi_write(ADDRESS_COEFF_0 + 7'd3, next_set[48 +: 16] ^ 16'h0001);
      staging_shadow[3] = next_set[48 +: 16];
    end
    host_send_through(case_primitives);
    wait_board_index(field_first[f0] + 300, 60000.0);
    note($sformatf("COMMIT of set A starts at word %0d, word %0d of field %0d", board_index, board_index - field_first[f0], f0));
    commit_staged(set_a);
    note($sformatf("COMMIT of set A acted by word %0d", board_index));
    if (board_index + START_MARGIN_WORDS > field_first[f0] + field_words[f0]) fail("bench: the commit of set A did not act well inside its field");
    if (field_min_version[f2] != 1 || field_min_version[f4] != 1) fail("bench: the later fields of set A are not held to the new set");
    if (inject == "revert") begin
      dac_ready = 1'b0;
      stage_set(version_set[set_a][0]);
      spi_write(ADDRESS_COMMIT, {8'h00, set_a});
      dac_ready = 1'b1;
    end

    // Stage C's next version while A and B stream, then commit it inside B's field
    stage_set(next_mild_map(set_c));
    if (board_index >= field_first[f1] + 750) fail($sformatf("bench: staging took until word %0d of field %0d", board_index - field_first[f1], f1));
    wait_board_index(field_first[f1] + 750, 60000.0);
    note($sformatf("COMMIT of set C starts at word %0d of field %0d (set B)", board_index - field_first[f1], f1));
    commit_staged(set_c);
    note($sformatf("COMMIT of set C acted at word %0d of field %0d", board_index - field_first[f1], f1));
    if (board_index + START_MARGIN_WORDS > field_first[f1] + field_words[f1]) fail("bench: the commit of set C did not act well inside the field of set B");
    if (field_min_version[f3] != 1) fail("bench: the field of set C is not held to the new set");
    finish_stream();
    report_fields(0, case_fields);
    expect_field_version(f1, 0, "field of set B while set C was committed");
    expect_field_version(f2, 1, "next field of set A after its commit");
    expect_field_version(f3, 1, "field of set C after its commit");
    expect_field_version(f4, 1, "last field of set A");
    check_commit_done(set_c, "after part 1");

    // Part 2: two fields of B in a row, the second held open until B is committed again
    // The second field's shots wait in the chip, but its close comes only
    // after the commit, so the field starts on the new set.
    first_field = case_fields;
    stage_set(next_mild_map(set_b));
    f5 = build_field(set_b, 500, CORNER_LOW, CORNER_LOW);
    f6 = build_field(set_b, 700, CORNER_HIGH, CORNER_HIGH);
    host_send_through(field_close[f6]);
    wait_board_index(field_first[f6], 60000.0);
    wait_host_sent(field_close[f6], 20000.0);
    #(2000.0);
    if (board_index != field_first[f6]) fail("bench: a word of the held field left before its close");
    note("COMMIT of set B between two of its fields, the second waiting for its close");
    commit_staged(set_b, inject == "lost_commit");
    if (field_min_version[f6] != 1) fail("bench: the held field of set B is not held to the new set");
    finish_stream();

    // Part 3: two fields of A in a row, both in the chip; A is committed while
    // the board holds dac_ready low from just after the first field's last
    // word. The words that leave after the fall start the second field, so
    // the commit acts while that field is being sent.
    f7 = build_field(set_a, 300, CORNER_HIGH, CORNER_LOW);
    f8 = build_field(set_a, 300, CORNER_LOW, CORNER_HIGH);
    next_set = next_map_for(set_a, f8);
    stage_set(next_set);
    host_send_through(case_primitives);
    while (board_index < field_first[f8]) @(posedge dac_clk);
    #(0.5);
    dac_ready = 1'b0;
    #(1000.0);
    note($sformatf("COMMIT of set A with dac_ready low, %0d words of field %0d taken", board_index - field_first[f8], f8));
    commit_staged(set_a);
    #(1000.0);
    dac_ready = 1'b1;
    finish_stream();
    report_fields(first_field, case_fields);
    expect_field_version(f5, 0, "first of two fields of set B");
    expect_field_version(f6, 1, "second of two fields of set B, closed after the commit");
    expect_field_version(f7, 1, "first of two fields of set A");
    check_commit_done(set_a, "after part 3");
    check_end("after the commit run");
  endtask

  // Fields that alternate between three sets with no commits between them
  // The words must tell the sets apart: count the words whose set gives a
  // word that neither of the other two sets gives for the same shot
  function automatic void check_sets_distinct(logic [7:0] sets [3], int first_field);
    int distinct;
    int words;
    logic [39:0] own;
    logic [191:0] set_words [3];
    bit clash;
    distinct = 0;
    words = 0;
    for (int other = 0; other < 3; other++) set_words[other] = version_set[sets[other]][version_committed[sets[other]] - 1];
    for (int index = field_first[first_field]; index < case_words; index++) begin
      own = deflection_word(expect_x[index], expect_y[index], expect_dwell[index], version_set[field_set[expect_field[index]]][version_committed[field_set[expect_field[index]]] - 1]);
      clash = 1'b0;
      for (int other = 0; other < 3; other++)
        if (sets[other] != field_set[expect_field[index]] && deflection_word(expect_x[index], expect_y[index], expect_dwell[index], set_words[other]) === own) clash = 1'b1;
      if (!clash) distinct = distinct + 1;
      words = words + 1;
    end
    note($sformatf("the field's own set alone gives %0d of %0d words", distinct, words));
    if (distinct * 100 < 90 * words) fail($sformatf("bench: the sets tell only %0d of %0d words apart", distinct, words));
  endfunction

  task automatic send_alternating(logic [7:0] sets [3], int order [], int sizes []);
    int first_field;
    int corner;
    first_field = case_fields;
    for (int index = 0; index < order.size(); index++) begin
      corner = random_below(4);
      void'(build_field(sets[order[index]], sizes[index], corner[0] ? CORNER_HIGH : CORNER_LOW, corner[1] ? CORNER_HIGH : CORNER_LOW));
    end
    check_sets_distinct(sets, first_field);
    finish_stream();
    report_fields(first_field, case_fields);
  endtask

  task automatic run_sets();
    logic [7:0] sets [3];
    int order [];
    int sizes [];
    int first_field;
    pick_sets(sets);
    reset_chip();
    note($sformatf("sets %0d (mild), %0d (saturating) and %0d (random)", sets[0], sets[1], sets[2]));
    commit_new(sets[0], mild_map());
    commit_new(sets[1], saturating_map());
    commit_new(sets[2], random_map());
    check_commit_done(sets[2], "after the three commits");
    board_gap_check = 1'b1;

    // Alternate at full rate, with fields of 1 to 1,025 shots
    note("fields alternating between the three sets");
    order = '{0, 1, 0, 2, 1, 2, 0, 0, 1, 2, 2, 1, 0};
    sizes = '{37, 16, 1, 17, 300, 5, 1025, 64, 2, 200, 100, 1, 400};
    send_alternating(sets, order, sizes);

    // Again with dac_ready stops
    note("fields alternating between the three sets, with dac_ready stops");
    start_stops(600, 400);
    order = '{1, 0, 2, 1, 0, 1, 2, 0};
    sizes = '{120, 33, 250, 3, 500, 64, 90, 150};
    send_alternating(sets, order, sizes);
    end_stops();
    check_end("after the alternating fields");

    // datapath_reset between fields; the memories keep their sets
    datapath_reset();
    note("fields after a datapath_reset, on sets committed before it");
    order = '{2, 1, 0, 1};
    sizes = '{80, 40, 300, 7};
    send_alternating(sets, order, sizes);
    check_end("after the fields that follow the datapath_reset");

    // rst_n between fields; the memories keep their sets
    reset_chip();
    expect_register(ADDRESS_COMMITTED, 16'h0000, "COMMITTED after rst_n");
    note("fields after rst_n, on sets committed before it");
    order = '{0, 2, 1, 0};
    sizes = '{60, 45, 30, 250};
    send_alternating(sets, order, sizes);
    check_end("after the fields that follow rst_n");

    // A commit after the reset, then the sets alternate again
    commit_new(sets[0], next_mild_map(sets[0]));
    check_commit_done(sets[0], "after the commit that follows rst_n");
    first_field = case_fields;
    order = '{0, 1, 0, 2};
    sizes = '{70, 20, 90, 33};
    send_alternating(sets, order, sizes);
    expect_field_version(first_field, 1, "field after the commit that follows rst_n");
    expect_field_version(first_field + 2, 1, "second field after the commit that follows rst_n");
    check_end("after the sets run");
  endtask

  // Versions of one set committed inside long fields, with stops
  task automatic run_stalls();
    logic [7:0] sets [3];
    logic [7:0] set_a;
    logic [7:0] set_b;
    int f0;
    int f1;
    int f2;
    int f3;
    logic [191:0] next_set;
    pick_sets(sets);
    set_a = sets[0];
    set_b = sets[1];
    reset_chip();
    note($sformatf("sets A = %0d, B = %0d", set_a, set_b));
    commit_new(set_a, mild_map());
    commit_new(set_b, mild_map());
    board_gap_check = 1'b1;

    f0 = build_field(set_a, 1024, CORNER_LOW, CORNER_HIGH);
    f1 = build_field(set_a, 1100, CORNER_HIGH, CORNER_LOW);
    f2 = build_field(set_b, 100, CORNER_LOW, CORNER_LOW);
    f3 = build_field(set_a, 50, CORNER_HIGH, CORNER_HIGH);
    next_set = next_map_for(set_a, f0);
    stage_set(next_set);

    // Version 1 inside the first field while dac_ready stops at random
    start_stops(500, 300);
    host_send_through(case_primitives);
    wait_board_index(field_first[f0] + 150, 60000.0);
    note($sformatf("COMMIT of version 1 at word %0d of field %0d, with stops", board_index - field_first[f0], f0));
    commit_staged(set_a);

    // Version 2 staged and committed during a long stop inside the first field
    wait_board_index(field_first[f0] + 400, 60000.0);
    end_stops();
    dac_ready = 1'b0;
    if (board_index + START_MARGIN_WORDS > field_first[f1]) fail($sformatf("bench: the long stop starts at word %0d of field %0d", board_index - field_first[f0], f0));
    stage_set(next_map_for(set_a, f0));
    note($sformatf("COMMIT of version 2 with dac_ready low at word %0d of field %0d", board_index - field_first[f0], f0));
    commit_staged(set_a);
    if (field_min_version[f1] != 2 || field_min_version[f3] != 2) fail("bench: the later fields of set A are not held to version 2");
    #(800.0);
    dac_ready = 1'b1;

    // Version 3 late in the 1,100-shot field, during a long stop
    // On the standard part this is the field's second segment.
    start_stops(400, 200);
    stage_set(next_map_for(set_a, f1));
    if (board_index >= field_first[f1] + 1030) fail($sformatf("bench: staging version 3 took until word %0d of field %0d", board_index - field_first[f1], f1));
    while (board_index < field_first[f1] + 1030) @(posedge dac_clk);
    end_stops();
    dac_ready = 1'b0;
    #(300.0);
    note($sformatf("COMMIT of version 3 with dac_ready low at word %0d of field %0d", board_index - field_first[f1], f1));
    commit_staged(set_a);
    if (field_min_version[f3] != 3) fail("bench: the last field of set A is not held to version 3");
    #(700.0);
    dac_ready = 1'b1;
    finish_stream();
    report_fields(0, case_fields);
    expect_field_version(f2, 0, "field of set B among the commits of set A");
    expect_field_version(f3, 3, "field of set A after version 3");
    if (field_high_version[f1] < 2) fail($sformatf("field %0d used version %0d, older than the one in force when it started", f1, field_high_version[f1]));
    check_commit_done(set_a, "after the stalls run");
    check_end("after the stalls run");
  endtask

  // Main sequence
  initial begin : main
    versions_clear();
    stream_clear();
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    dac_ready = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "commit";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (inject != "" && inject != "coefficient" && inject != "lost_commit" && inject != "revert") fail($sformatf("unknown injection %s", inject));
    random_state = 32'h7F4A7C15 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 32'h0) random_state = 32'h1;
    noise_state = random_state ^ 32'h5BD1E995;
    if (noise_state == 32'h0) noise_state = 32'h1;
    #0.1;
    $display("BENCH run %s, seed %0d, clk period %0.3f ns, shot queue halves of %0d shots", test_name, seed, clk_period_ns, HALF_SHOTS);
    if (inject != "") note($sformatf("injecting a fault: %s", inject));
    check_arithmetic();
    case (test_name)
      "commit": run_commit();
      "sets": run_sets();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Let stray words show before the verdict
    #(2000.0);
    note($sformatf("%0d words taken in the run", board_index));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin : watchdog
    #(1.0);
    while ($realtime < watchdog_ns) #(10000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
