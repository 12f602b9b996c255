// Shot queue

module shot_queue
  import pattern_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic        shot_valid,
  input  logic [63:0] shot_word,
  output logic        shot_ready,
  output logic        queue_valid,
  output logic [63:0] queue_word,
  output logic [1:0]  queue_segment,
  output logic        queue_last,
  input  logic        queue_take,
  input  logic [1:0]  current_segment,
  output logic        idle
);

  // Half state
  logic                       half_closed [2];
  logic [HALF_INDEX_BITS-1:0] half_last_index [2];

  // Segments alternate between the halves, so the low bit of a segment
  // number is its half.
  logic [1:0]                 write_segment;
  logic                       write_half;
  logic                       write_open;
  logic [HALF_INDEX_BITS:0]   write_count;
  logic [1:0]                 read_segment;
  logic                       read_half;
  logic [HALF_INDEX_BITS-1:0] read_index;

  assign write_half = write_segment[0];
  assign read_half = read_segment[0];

  // Accept shots
  logic write_full;
  logic shot_write;
  logic close_full;
  logic close_end;
  logic close_half;

  assign write_full = write_count == (HALF_INDEX_BITS + 1)'(HALF_SHOTS);
  assign shot_ready = ~clear & (write_open ? ~write_full : ~half_closed[write_half]);
  assign shot_write = shot_valid & shot_ready;

  // A full half closes only when the next shot exists, so no half opens empty.
  assign close_full = ~clear & shot_valid & write_open & write_full;
  assign close_end = shot_write & shot_word[SHOT_FIELD_END_BIT];
  assign close_half = close_full | close_end;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_segment <= '0;
      write_open <= 1'b0;
      write_count <= '0;
    end else if (close_half) begin
      write_segment <= write_segment + 2'd1;
      write_open <= 1'b0;
      write_count <= '0;
    end else if (shot_write) begin
      write_open <= 1'b1;
      write_count <= write_count + 1'b1;
    end
  end

  // Read the oldest closed half
  logic       segment_allowed;
  logic       read_last;
  logic       read_room;
  logic       read_fire;
  logic [1:0] held_words;

  assign segment_allowed = (read_segment == current_segment) | (read_segment == current_segment + 2'd1);
  assign read_last = read_index == half_last_index[read_half];
  assign read_fire = ~clear & half_closed[read_half] & segment_allowed & read_room;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_segment <= '0;
      read_index <= '0;
    end else if (read_fire & read_last) begin
      read_segment <= read_segment + 2'd1;
      read_index <= '0;
    end else if (read_fire) begin
      read_index <= read_index + 1'b1;
    end
  end

  // Close and release halves
  for (genvar h = 0; h < 2; h++) begin : half_control
    logic close_this;
    logic release_this;

    assign close_this = close_half & (write_half == 1'(h));
    assign release_this = read_fire & read_last & (read_half == 1'(h));

    // The release is registered, so the write side reopens the half one
    // cycle after its last read and never meets that read in a bank.
    always_ff @(posedge clk) begin
      if (clear) begin
        half_closed[h] <= 1'b0;
        half_last_index[h] <= '0;
      end else if (close_this) begin
        half_closed[h] <= 1'b1;
        half_last_index[h] <= close_end ? write_count[HALF_INDEX_BITS-1:0] : HALF_INDEX_BITS'(HALF_SHOTS - 1);
      end else if (release_this) begin
        half_closed[h] <= 1'b0;
      end
    end
  end

  // Drive the banks
  logic                         bank_write [4];
  logic                         bank_read [4];
  logic                         bank_enable [4];
  logic [BANK_ADDRESS_BITS-1:0] bank_address [4];
  logic [63:0]                  read_data [4];

  if (TWO_CYCLE_READ) begin : interleaved_banks
    logic                       ahead_read;
    logic [HALF_INDEX_BITS-1:0] ahead_index;

    // Read word i + 1 from its bank with the read of word i, from word 2 on
    // Words 0 and 1 come from copies. A half can close with the write of its
    // last word, to either bank, on the edge before the read of word 0, so a
    // bank read of word 1 on the next edge could follow a write to its bank.
    assign ahead_index = read_index + 1'b1;
    assign ahead_read = read_fire & ~read_last & (read_index != '0);

    // Alternate the banks of a half by word parity
    for (genvar b = 0; b < 4; b++) begin : bank_control
      localparam logic BANK_HALF = 1'(b / 2);
      localparam logic BANK_PART = 1'(b % 2);

      assign bank_write[b] = shot_write & (write_half == BANK_HALF) & (write_count[0] == BANK_PART);
      assign bank_read[b] = ahead_read & (read_half == BANK_HALF) & (ahead_index[0] == BANK_PART);
      assign bank_enable[b] = bank_write[b] | bank_read[b];
      assign bank_address[b] = bank_write[b] ? write_count[BANK_ADDRESS_BITS:1] : ahead_index[BANK_ADDRESS_BITS:1];
    end
  end else begin : split_banks
    for (genvar b = 0; b < 4; b++) begin : bank_control
      localparam logic BANK_HALF = 1'(b / 2);
      localparam logic BANK_PART = 1'(b % 2);

      assign bank_write[b] = shot_write & (write_half == BANK_HALF) & (write_count[BANK_ADDRESS_BITS] == BANK_PART);
      assign bank_read[b] = read_fire & (read_half == BANK_HALF) & (read_index[BANK_ADDRESS_BITS] == BANK_PART);
      assign bank_enable[b] = bank_write[b] | bank_read[b];
      assign bank_address[b] = bank_write[b] ? write_count[BANK_ADDRESS_BITS-1:0] : read_index[BANK_ADDRESS_BITS-1:0];
    end
  end

  // Stop the build on a geometry without a bank wrapper
  if (!QUEUE_GEOMETRY_VALID) begin : geometry_check
    $error("shot_queue: HALF_SHOTS = %0d has no bank wrapper", HALF_SHOTS);
  end

  // Banks of the configured depth
  if (BANK_WORDS == 1024) begin : banks
    sram_1p_1024x64 shot_ram_0 (
      .clk        (clk),
      .enable     (bank_enable[0]),
      .write      (bank_write[0]),
      .address    (bank_address[0]),
      .write_data (shot_word),
      .read_data  (read_data[0])
    );

    sram_1p_1024x64 shot_ram_1 (
      .clk        (clk),
      .enable     (bank_enable[1]),
      .write      (bank_write[1]),
      .address    (bank_address[1]),
      .write_data (shot_word),
      .read_data  (read_data[1])
    );

    sram_1p_1024x64 shot_ram_2 (
      .clk        (clk),
      .enable     (bank_enable[2]),
      .write      (bank_write[2]),
      .address    (bank_address[2]),
      .write_data (shot_word),
      .read_data  (read_data[2])
    );

    sram_1p_1024x64 shot_ram_3 (
      .clk        (clk),
      .enable     (bank_enable[3]),
      .write      (bank_write[3]),
      .address    (bank_address[3]),
      .write_data (shot_word),
      .read_data  (read_data[3])
    );
  end else begin : banks
    sram_1p_512x64 shot_ram_0 (
      .clk        (clk),
      .enable     (bank_enable[0]),
      .write      (bank_write[0]),
      .address    (bank_address[0]),
      .write_data (shot_word),
      .read_data  (read_data[0])
    );

    sram_1p_512x64 shot_ram_1 (
      .clk        (clk),
      .enable     (bank_enable[1]),
      .write      (bank_write[1]),
      .address    (bank_address[1]),
      .write_data (shot_word),
      .read_data  (read_data[1])
    );

    sram_1p_512x64 shot_ram_2 (
      .clk        (clk),
      .enable     (bank_enable[2]),
      .write      (bank_write[2]),
      .address    (bank_address[2]),
      .write_data (shot_word),
      .read_data  (read_data[2])
    );

    sram_1p_512x64 shot_ram_3 (
      .clk        (clk),
      .enable     (bank_enable[3]),
      .write      (bank_write[3]),
      .address    (bank_address[3]),
      .write_data (shot_word),
      .read_data  (read_data[3])
    );
  end

  // Follow each read to its capture register
  // A half's part is its top index bit, or the word parity where the banks
  // are interleaved.
  localparam int PART_BIT = TWO_CYCLE_READ ? 0 : BANK_ADDRESS_BITS;

  logic       pending_valid;
  logic       pending_part;
  logic [1:0] pending_segment;
  logic       pending_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      pending_valid <= 1'b0;
      pending_part <= 1'b0;
      pending_segment <= '0;
      pending_last <= 1'b0;
    end else begin
      pending_valid <= read_fire;
      pending_part <= read_index[PART_BIT];
      pending_segment <= read_segment;
      pending_last <= read_last;
    end
  end

  // Capture read data
  logic [63:0] capture_word [4];

  if (TWO_CYCLE_READ) begin : two_cycle_capture
    logic [63:0] first_word [2][2];
    logic        copy_load [4];
    logic        read_delay [4];
    logic        bank_load [4];

    // Copy the first two words of each half
    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 2; i++) begin
          if (clear) begin
            first_word[h][i] <= '0;
          end else if (shot_write & (write_half == 1'(h)) & (write_count == (HALF_INDEX_BITS + 1)'(i))) begin
            first_word[h][i] <= shot_word;
          end
        end
      end
    end

    // Time the loads of each capture register
    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (clear) begin
          copy_load[b] <= 1'b0;
          read_delay[b] <= 1'b0;
          bank_load[b] <= 1'b0;
        end else begin
          copy_load[b] <= read_fire & (read_half == 1'(b / 2)) & (read_index == HALF_INDEX_BITS'(b % 2));
          read_delay[b] <= bank_read[b];
          bank_load[b] <= read_delay[b];
        end
      end
    end

    // The path from a bank's read data to its own capture register is a
    // two-cycle path. Each load comes exactly two edges after the read,
    // and the bank is idle on the edge between.
    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (clear) begin
          capture_word[b] <= '0;
        end else if (bank_load[b]) begin
          capture_word[b] <= read_data[b];
        end else if (copy_load[b]) begin
          capture_word[b] <= first_word[b / 2][b % 2];
        end
      end
    end

    // Check the bank spacing and the two-cycle loads
    for (genvar b = 0; b < 4; b++) begin : bank_check
      logic capture_from_bank;

      assign capture_from_bank = ~clear & bank_load[b];

      bank_access_spacing : assert property (
        @(posedge clk) disable iff (clear) bank_enable[b] |=> ~bank_enable[b]
      ) else $error("bank_access_spacing: bank %0d accessed on two edges in a row", b);

      capture_load_after_read : assert property (
        @(posedge clk) disable iff (clear) capture_from_bank |-> $past(bank_read[b], 2)
      ) else $error("capture_load_after_read: capture register %0d loaded from its bank without a read two edges before", b);

      bank_read_captured : assert property (
        @(posedge clk) disable iff (clear) ($past(bank_read[b], 2) & ~$past(clear) & ~clear) |-> capture_from_bank
      ) else $error("bank_read_captured: read of bank %0d two edges before not loaded into its capture register", b);
    end
  end else begin : one_cycle_capture
    // Each capture register sits at its bank's pins with only the reset gate
    // in front. It reloads every cycle, since the bank holds its read data.
    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (clear) begin
          capture_word[b] <= '0;
        end else begin
          capture_word[b] <= read_data[b];
        end
      end
    end
  end

  // Offer the oldest word
  logic        capture_valid;
  logic        capture_part;
  logic [1:0]  capture_segment;
  logic        capture_last;
  logic [1:0]  capture_bank;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic [1:0]  skid_segment;
  logic        skid_last;
  logic        take_capture;
  logic        move_to_skid;

  assign capture_bank = {capture_segment[0], capture_part};

  assign queue_valid = skid_valid | capture_valid;
  assign queue_word = skid_valid ? skid_word : capture_word[capture_bank];
  assign queue_segment = skid_valid ? skid_segment : capture_segment;
  assign queue_last = skid_valid ? skid_last : capture_last;

  assign take_capture = queue_take & ~skid_valid;

  // A word still in capture moves aside when the next read lands on it.
  assign move_to_skid = capture_valid & ~take_capture & pending_valid;

  // Read only while the landing word will find a place
  assign held_words = 2'(skid_valid) + 2'(capture_valid) + 2'(pending_valid);
  assign read_room = (held_words < 2'd2) | ((held_words == 2'd2) & queue_take);

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
      capture_part <= 1'b0;
      capture_segment <= '0;
      capture_last <= 1'b0;
    end else if (pending_valid) begin
      capture_valid <= 1'b1;
      capture_part <= pending_part;
      capture_segment <= pending_segment;
      capture_last <= pending_last;
    end else if (take_capture) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_valid <= 1'b0;
      skid_word <= '0;
      skid_segment <= '0;
      skid_last <= 1'b0;
    end else if (move_to_skid) begin
      skid_valid <= 1'b1;
      skid_word <= capture_word[capture_bank];
      skid_segment <= capture_segment;
      skid_last <= capture_last;
    end else if (queue_take) begin
      skid_valid <= 1'b0;
    end
  end

  // Report an empty queue
  assign idle = ~write_open & ~half_closed[0] & ~half_closed[1] & ~pending_valid & ~queue_valid;

endmodule
