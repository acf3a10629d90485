// ----------------------------------------------------------------------------
// slice_pack.sv  Packs a complete tile into 32, 64 or 128 B
// ----------------------------------------------------------------------------

module slice_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile hand-over from slice_stage
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [4:0]   tile_slot,
  input  logic [11:0]  tile_q,
  input  logic         tile_partial,
  input  logic [7:0]   tile_written,
  input  logic [31:0]  tile_min,
  input  logic [31:0]  tile_max,
  output logic         tile_release,
  output logic [4:0]   release_slot,

  // Row reads through slice_stage
  output logic         rd_req,
  input  logic         rd_gnt,
  output logic [4:0]   rd_slot,
  output logic [2:0]   rd_row,
  output logic         rd_validity,
  input  logic         rd_data_valid,
  input  logic [255:0] rd_data,
  input  logic [31:0]  rd_valid_bits,

  // Beats to slice_egress
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_index,
  output logic [11:0]  beat_q,
  output logic [63:0]  beat_strb,
  output logic [511:0] beat_data,

  // Code updates to slice_meta
  output logic         upd_valid,
  output logic [7:0]   upd_word,
  output logic [3:0]   upd_nibble,
  output logic [3:0]   upd_code,
  input  logic         upd_space,

  output logic         pack_idle
);

  // Checks are armed once reset has been seen, so that a random state
  // before the first reset is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] CODE_RAW = 2'd0;
  localparam logic [1:0] CODE_128 = 2'd3;

  // All stages from the fetch buffer to the accumulator move together
  logic advance;

  // --------------------------------------------------------------------------
  // Tile queued behind the one being read
  // --------------------------------------------------------------------------

  logic        next_valid;
  logic [4:0]  next_slot;
  logic [11:0] next_q;
  logic        next_partial;
  logic        next_blank;
  logic [7:0]  next_rows;
  logic [31:0] next_min;
  logic [31:0] next_max;
  logic        accept;
  logic        take;

  // slice_meta reserves an update entry for every tile taken here. No tile
  // is taken during reset, because slice_stage would drop its tag.
  assign tile_ready = rst_n && !next_valid && upd_space;
  assign accept     = tile_valid && tile_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (accept) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clk;

  junco_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  // A partial tile without written rows still reads row 0, with no enables,
  // so that its slot is released and its code is sent.
  always_ff @(posedge next_clk) begin
    next_slot    <= tile_slot;
    next_q       <= tile_q;
    next_partial <= tile_partial;
    next_blank   <= tile_partial && tile_written == 8'd0;
    next_rows    <= !tile_partial ? 8'hFF : (tile_written == 8'd0) ? 8'h01 : tile_written;
    next_min     <= tile_min;
    next_max     <= tile_max;
  end

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [4:0]  read_slot;
  logic [11:0] read_q;
  logic        read_partial;
  logic        read_blank;
  logic [7:0]  read_rows;
  logic [7:0]  read_left;
  logic [31:0] read_min;
  logic [31:0] read_max;

  logic [2:0]  read_row;
  logic        read_first;
  logic        read_last;
  logic        read_pair_first;
  logic        read_pair_last;
  logic        grant;
  logic        fetch_room;

  always_comb begin
    read_row = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (read_left[r]) begin
        read_row = 3'(r);
      end
    end
  end

  assign read_first      = read_left == read_rows;
  assign read_last       = (read_left & (read_left - 8'd1)) == 8'd0;
  assign read_pair_first = !read_row[0] || !read_rows[{read_row[2:1], 1'b0}];
  assign read_pair_last  = read_row[0] || !read_rows[{read_row[2:1], 1'b1}];

  assign rd_req      = read_valid && fetch_room;
  assign rd_slot     = read_slot;
  assign rd_row      = read_row;
  assign rd_validity = read_partial && !read_blank;
  assign grant       = rd_req && rd_gnt;

  assign take = next_valid && (!read_valid || (grant && read_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_left  <= 8'd0;
    end else if (take) begin
      read_valid <= 1'b1;
      read_left  <= next_rows;
    end else if (grant) begin
      read_valid <= !read_last;
      read_left  <= read_left & ~(8'd1 << read_row);
    end
  end

  logic read_clk;

  junco_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot    <= next_slot;
    read_q       <= next_q;
    read_partial <= next_partial;
    read_blank   <= next_blank;
    read_rows    <= next_rows;
    read_min     <= next_min;
    read_max     <= next_max;
  end

  // The slot is free once the last row has left the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_release <= 1'b0;
    end else begin
      tile_release <= grant && read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      release_slot <= read_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch buffer
  // --------------------------------------------------------------------------
  // An entry is reserved at the grant and filled when the row returns. Two
  // entries keep one read a cycle going while the stages stall at random.
  // fetch_head_ptr is a copy of fetch_read_ptr that drives only the 288-bit
  // head select, which keeps that load off the control paths.

  logic         fetch_write_ptr;
  logic         fetch_read_ptr;
  logic         fetch_head_ptr;
  logic         fetch_fill_ptr;
  logic [1:0]   fetch_count;
  logic [1:0]   fetch_full;
  logic         fetch_expect;
  logic         fetch_ready;
  logic         fetch_pop;

  logic [2:0]   fetch_row        [2];
  logic         fetch_first      [2];
  logic         fetch_last       [2];
  logic         fetch_pair_first [2];
  logic         fetch_pair_last  [2];
  logic [11:0]  fetch_q          [2];
  logic         fetch_partial    [2];
  logic         fetch_blank      [2];
  logic [255:0] fetch_data_a;
  logic [255:0] fetch_data_b;
  logic [31:0]  fetch_vbits_a;
  logic [31:0]  fetch_vbits_b;

  logic [255:0] head_data;
  logic [31:0]  head_vbits;

  assign fetch_ready = fetch_count != 2'd0 && fetch_full[fetch_read_ptr];
  assign fetch_pop   = advance && fetch_ready;
  // With both entries reserved the older one has its row, so the request
  // needs only advance.
  assign fetch_room  = fetch_count != 2'd2 || advance;
  assign head_data   = fetch_head_ptr ? fetch_data_b : fetch_data_a;
  assign head_vbits  = fetch_head_ptr ? fetch_vbits_b : fetch_vbits_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_write_ptr <= 1'b0;
      fetch_read_ptr  <= 1'b0;
      fetch_head_ptr  <= 1'b0;
      fetch_fill_ptr  <= 1'b0;
      fetch_count     <= 2'd0;
      fetch_full      <= 2'b00;
      fetch_expect    <= 1'b0;
    end else begin
      fetch_expect <= grant;
      if (grant) begin
        fetch_write_ptr             <= !fetch_write_ptr;
        fetch_fill_ptr              <= fetch_write_ptr;
        fetch_full[fetch_write_ptr] <= 1'b0;
      end
      if (rd_data_valid) begin
        fetch_full[fetch_fill_ptr] <= 1'b1;
      end
      if (fetch_pop) begin
        fetch_read_ptr <= !fetch_read_ptr;
        fetch_head_ptr <= !fetch_read_ptr;
      end
      fetch_count <= fetch_count + 2'(grant) - 2'(fetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      fetch_row[fetch_write_ptr]        <= read_row;
      fetch_first[fetch_write_ptr]      <= read_first;
      fetch_last[fetch_write_ptr]       <= read_last;
      fetch_pair_first[fetch_write_ptr] <= read_pair_first;
      fetch_pair_last[fetch_write_ptr]  <= read_pair_last;
      fetch_q[fetch_write_ptr]          <= read_q;
      fetch_partial[fetch_write_ptr]    <= read_partial;
      fetch_blank[fetch_write_ptr]      <= read_blank;
    end
  end

  logic entry_a_clk;
  logic entry_b_clk;

  junco_clock_gate u_entry_a_gate (
    .clk         (clk),
    .enable      (rd_data_valid && !fetch_fill_ptr),
    .test_enable (scan_en),
    .gclk        (entry_a_clk)
  );

  junco_clock_gate u_entry_b_gate (
    .clk         (clk),
    .enable      (rd_data_valid && fetch_fill_ptr),
    .test_enable (scan_en),
    .gclk        (entry_b_clk)
  );

  always_ff @(posedge entry_a_clk) begin
    fetch_data_a  <= rd_data;
    fetch_vbits_a <= rd_valid_bits;
  end

  always_ff @(posedge entry_b_clk) begin
    fetch_data_b  <= rd_data;
    fetch_vbits_b <= rd_valid_bits;
  end

  // --------------------------------------------------------------------------
  // Channel widths from the head row
  // --------------------------------------------------------------------------
  // The extremes come from the read controller, which still holds the tile,
  // because a complete tile has 8 rows and the fetch buffer holds at most its
  // rows 0 and 1 while row 0 is at the head. Pixel 0 is selected by the
  // control copy of the read pointer, away from the 288-bit head select.

  function automatic logic [3:0] bit_length(input logic [7:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  // Fits flags in [19:16], widths in [15:0] with R in [3:0]
  function automatic logic [19:0] tile_widths(input logic [31:0] first, input logic [31:0] low,
                                              input logic [31:0] high);
    logic [8:0] below;
    logic [8:0] above;
    logic [7:0] span;
    logic       at_low;
    logic       at_high;
    tile_widths = '0;
    for (int c = 0; c < 4; c++) begin
      // below = first - low - 1, carry set when first > low
      below   = {1'b0, first[8*c +: 8]} + {1'b0, ~low[8*c +: 8]};
      // above = high - first, carry set when high >= first
      above   = {1'b0, high[8*c +: 8]} + {1'b0, ~first[8*c +: 8]} + 9'd1;
      at_low  = first[8*c +: 8] == low[8*c +: 8];
      at_high = first[8*c +: 8] == high[8*c +: 8];
      span    = (below[8] ? below[7:0] : 8'd0) | above[7:0];
      tile_widths[16 + c]  = (below[8] || at_low) && above[8];
      tile_widths[4*c +: 4] = (at_low && at_high) ? 4'd0 : bit_length(span) + 4'd1;
    end
  endfunction

  // The widths are worked out for both entries, and the read pointer picks
  // one at the end, because it settles late under its fan-out.
  logic [31:0] head_first;
  logic [15:0] head_width;
  logic [3:0]  head_fits;
  logic [19:0] widths_a;
  logic [19:0] widths_b;

  assign widths_a                = tile_widths(fetch_data_a[31:0], read_min, read_max);
  assign widths_b                = tile_widths(fetch_data_b[31:0], read_min, read_max);
  assign head_first              = fetch_read_ptr ? fetch_data_b[31:0] : fetch_data_a[31:0];
  assign {head_fits, head_width} = fetch_read_ptr ? widths_b : widths_a;

  // --------------------------------------------------------------------------
  // Delta stage
  // --------------------------------------------------------------------------

  logic         delta_valid;
  logic [2:0]   delta_row;
  logic         delta_first;
  logic         delta_last;
  logic         delta_pair_first;
  logic         delta_pair_last;
  logic [11:0]  delta_q;
  logic         delta_partial;
  logic         delta_blank;
  logic [255:0] delta_data;
  logic [31:0]  delta_vbits;
  logic         delta_clk;

  // Pixel 0 and widths of the tile in the delta stage
  logic [31:0]  context_first;
  logic [15:0]  context_width;
  logic         context_packable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else if (advance) begin
      delta_valid <= fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pop) begin
      delta_row        <= fetch_row[fetch_read_ptr];
      delta_first      <= fetch_first[fetch_read_ptr];
      delta_last       <= fetch_last[fetch_read_ptr];
      delta_pair_first <= fetch_pair_first[fetch_read_ptr];
      delta_pair_last  <= fetch_pair_last[fetch_read_ptr];
      delta_q          <= fetch_q[fetch_read_ptr];
      delta_partial    <= fetch_partial[fetch_read_ptr];
      delta_blank      <= fetch_blank[fetch_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pop && fetch_first[fetch_read_ptr]) begin
      context_first    <= head_first;
      context_width    <= head_width;
      context_packable <= !fetch_partial[fetch_read_ptr] && (&head_fits);
    end
  end

  junco_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (fetch_pop),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_data  <= head_data;
    delta_vbits <= head_vbits;
  end

  // Mode
  logic [5:0]   width_sum;
  logic [4:0]   offset_green;
  logic [4:0]   offset_blue;
  logic [4:0]   offset_alpha;
  logic [1:0]   tile_code;

  assign offset_green = 5'(context_width[3:0]);
  assign offset_blue  = offset_green + 5'(context_width[7:4]);
  assign offset_alpha = offset_blue + 5'(context_width[11:8]);
  assign width_sum    = 6'(offset_alpha) + 6'(context_width[15:12]);

  always_comb begin
    if (!context_packable || width_sum > 6'd15) begin
      tile_code = CODE_RAW;
    end else if (width_sum <= 6'd3) begin
      tile_code = 2'd1;
    end else if (width_sum <= 6'd7) begin
      tile_code = 2'd2;
    end else begin
      tile_code = CODE_128;
    end
  end

  // Deltas against pixel 0, cut to the channel width
  logic [287:0] deltas;
  logic [31:0]  row_strb;
  logic [287:0] delta_out;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 4; c++) begin
        deltas[9*(4*p + c) +: 9] = ({1'b0, delta_data[32*p + 8*c +: 8]} - {1'b0, context_first[8*c +: 8]}) &
                                   ~(9'h1FF << context_width[4*c +: 4]);
      end
    end
  end

  always_comb begin
    if (delta_blank) begin
      row_strb = 32'd0;
    end else if (delta_partial) begin
      row_strb = delta_vbits;
    end else begin
      row_strb = 32'hFFFF_FFFF;
    end
  end

  // A raw row travels on as its bytes and byte enables
  assign delta_out = (tile_code == CODE_RAW) ? {row_strb, delta_data} : deltas;

  // --------------------------------------------------------------------------
  // Pixel stage
  // --------------------------------------------------------------------------

  logic         pixel_valid;
  logic [2:0]   pixel_row;
  logic         pixel_first;
  logic         pixel_last;
  logic         pixel_pair_first;
  logic         pixel_pair_last;
  logic [11:0]  pixel_q;
  logic [1:0]   pixel_code;
  logic [3:0]   pixel_total;
  logic [15:0]  pixel_total_select;
  logic [15:0]  pixel_green_select;
  logic [15:0]  pixel_blue_select;
  logic [15:0]  pixel_alpha_select;
  logic         pixel_any;
  logic [287:0] pixel_data;
  logic         pixel_clk;

  // One header register is enough, because a packed tile has 8 rows and the
  // next tile's first row comes after them.
  logic [47:0]  header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (advance) begin
      pixel_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delta_valid) begin
      pixel_row          <= delta_row;
      pixel_first        <= delta_first;
      pixel_last         <= delta_last;
      pixel_pair_first   <= delta_pair_first;
      pixel_pair_last    <= delta_pair_last;
      pixel_q            <= delta_q;
      pixel_code         <= tile_code;
      pixel_total        <= width_sum[3:0];
      pixel_total_select <= 16'd1 << width_sum[3:0];
      pixel_green_select <= 16'd1 << offset_green[3:0];
      pixel_blue_select  <= 16'd1 << offset_blue[3:0];
      pixel_alpha_select <= 16'd1 << offset_alpha[3:0];
      pixel_any          <= |row_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delta_valid && delta_first) begin
      header <= {context_width, context_first};
    end
  end

  junco_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (advance && delta_valid),
    .test_enable (scan_en),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= delta_out;
  end

  // Pixels of W bits, R in the low bits, then pairs of pixels. Offsets and W
  // arrive one-hot, so each shift is a single select level.
  logic [14:0]  pixel_code_bits [8];
  logic [119:0] pairs;
  logic [6:0]   row_offset;
  logic [287:0] pixel_out;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pixel_code_bits[p] = 15'(pixel_data[36*p +: 9]);
      for (int o = 0; o < 16; o++) begin
        pixel_code_bits[p] = pixel_code_bits[p] |
                             ({15{pixel_green_select[o]}} & 15'({15'd0, pixel_data[36*p + 9 +: 9]} << o)) |
                             ({15{pixel_blue_select[o]}} & 15'({15'd0, pixel_data[36*p + 18 +: 9]} << o)) |
                             ({15{pixel_alpha_select[o]}} & 15'({15'd0, pixel_data[36*p + 27 +: 9]} << o));
      end
    end
    for (int k = 0; k < 4; k++) begin
      pairs[30*k +: 30] = 30'(pixel_code_bits[2*k]);
      for (int w = 0; w < 16; w++) begin
        pairs[30*k +: 30] = pairs[30*k +: 30] | ({30{pixel_total_select[w]}} & (30'(pixel_code_bits[2*k + 1]) << w));
      end
    end
  end

  // Row r starts at byte 6 + W*r of the packed tile
  assign row_offset = 7'd6 + 7'(pixel_total) * 7'(pixel_row);
  assign pixel_out  = (pixel_code == CODE_RAW) ? pixel_data : 288'(pairs);

  // --------------------------------------------------------------------------
  // Chunk stage
  // --------------------------------------------------------------------------

  logic         chunk_valid;
  logic [2:0]   chunk_row;
  logic         chunk_first;
  logic         chunk_last;
  logic         chunk_pair_first;
  logic         chunk_pair_last;
  logic [11:0]  chunk_q;
  logic [1:0]   chunk_code;
  logic [15:0]  chunk_total;
  logic [6:0]   chunk_offset;
  logic         chunk_any;
  logic [287:0] chunk_data;
  logic         chunk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pixel_valid) begin
      chunk_row        <= pixel_row;
      chunk_first      <= pixel_first;
      chunk_last       <= pixel_last;
      chunk_pair_first <= pixel_pair_first;
      chunk_pair_last  <= pixel_pair_last;
      chunk_q          <= pixel_q;
      chunk_code       <= pixel_code;
      chunk_total      <= pixel_total_select;
      chunk_offset     <= row_offset;
      chunk_any        <= pixel_any;
    end
  end

  junco_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (advance && pixel_valid),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= pixel_out;
  end

  // Row chunk of 8W bits, moved by the low three bits of its byte offset.
  // The four pairs are placed side by side, each by a 16-way select on a
  // one-hot W, so that no shift waits for another.
  logic [119:0] row_chunk;
  logic [175:0] row_shifted;
  logic [287:0] chunk_out;

  always_comb begin
    row_chunk = 120'(chunk_data[29:0]);
    for (int k = 1; k < 4; k++) begin
      for (int w = 0; w < 16; w++) begin
        row_chunk = row_chunk | ({120{chunk_total[w]}} & (120'(chunk_data[30*k +: 30]) << (2*k*w)));
      end
    end
    row_shifted = 176'(row_chunk) << {chunk_offset[2:0], 3'b000};
  end

  assign chunk_out = (chunk_code == CODE_RAW) ? chunk_data : 288'(row_shifted);

  // --------------------------------------------------------------------------
  // Place stage
  // --------------------------------------------------------------------------

  logic         place_valid;
  logic [2:0]   place_row;
  logic         place_first;
  logic         place_last;
  logic         place_pair_first;
  logic         place_pair_last;
  logic [11:0]  place_q;
  logic [1:0]   place_code;
  logic [13:0]  place_lane;
  logic         place_any;
  logic [287:0] place_data;
  logic         place_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && chunk_valid) begin
      place_row         <= chunk_row;
      place_first       <= chunk_first;
      place_last        <= chunk_last;
      place_pair_first  <= chunk_pair_first;
      place_pair_last   <= chunk_pair_last;
      place_q           <= chunk_q;
      place_code        <= chunk_code;
      place_lane        <= 14'd1 << chunk_offset[6:3];
      place_any         <= chunk_any;
    end
  end

  junco_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (advance && chunk_valid),
    .test_enable (scan_en),
    .gclk        (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_data <= chunk_out;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  // A packed tile builds up over its 8 rows. A raw tile keeps only the first
  // row of a beat here, in the low 32 bytes.

  logic [1023:0] accum_data;
  logic [31:0]   accum_strb;
  logic          accum_any;
  logic          accum_clk;

  logic          place_raw;
  logic          land;
  logic [1023:0] placed;
  logic [1023:0] packed_base;
  logic [1023:0] accum_next;
  logic [63:0]   raw_strb_next;
  logic          raw_any_next;
  logic [1:0]    push_count;
  logic [1:0]    out_count;

  assign place_raw = place_code == CODE_RAW;
  assign land      = advance && place_valid;

  // The chunk starts on one of 14 lanes of 8 bytes
  always_comb begin
    placed = '0;
    for (int k = 0; k < 14; k++) begin
      placed = placed | ({1024{place_lane[k]}} & (1024'(place_data[175:0]) << (64*k)));
    end
  end

  assign packed_base = place_first ? 1024'(header) : accum_data;

  always_comb begin
    if (!place_raw) begin
      accum_next = packed_base | placed;
    end else if (place_row[0]) begin
      accum_next = {accum_data[1023:512], place_data[255:0], accum_data[255:0]};
    end else begin
      accum_next = {accum_data[1023:256], place_data[255:0]};
    end
  end

  always_comb begin
    if (place_row[0]) begin
      raw_strb_next = {place_data[287:256], place_pair_first ? 32'd0 : accum_strb[31:0]};
    end else begin
      raw_strb_next = {32'd0, place_data[287:256]};
    end
  end

  assign raw_any_next = place_any || (!place_pair_first && accum_any);

  // Beats leaving with this row; a beat without enables is dropped
  always_comb begin
    if (place_raw) begin
      push_count = 2'(place_pair_last && raw_any_next);
    end else if (place_last) begin
      push_count = (place_code == CODE_128) ? 2'd2 : 2'd1;
    end else begin
      push_count = 2'd0;
    end
  end

  // Only registered state decides the stall, so beat_ready reaches no
  // stage enable.
  assign advance = !place_valid || (push_count <= 2'd2 - out_count);

  junco_clock_gate u_accum_gate (
    .clk         (clk),
    .enable      (land),
    .test_enable (scan_en),
    .gclk        (accum_clk)
  );

  always_ff @(posedge accum_clk) begin
    accum_data <= accum_next;
    accum_strb <= raw_strb_next[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_any <= 1'b0;
    end else if (land) begin
      accum_any <= raw_any_next;
    end
  end

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------
  // out_head drives the port and out_tail waits behind it. A 128 B tile
  // fills both at once.

  localparam int BEAT_BITS = 512 + 64 + 2 + 12;

  logic [BEAT_BITS-1:0] out_head;
  logic [BEAT_BITS-1:0] out_tail;
  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;
  logic [63:0]          first_strb;
  logic [1:0]           first_index;
  logic [1:0]           push;
  logic                 pop;
  logic [1:0]           kept;
  logic                 load_head;
  logic                 load_tail;

  always_comb begin
    if (place_raw) begin
      first_strb  = raw_strb_next;
      first_index = place_row[2:1];
    end else if (place_code == 2'd1) begin
      first_strb  = {32'd0, 32'hFFFF_FFFF};
      first_index = 2'd0;
    end else begin
      first_strb  = {64{1'b1}};
      first_index = 2'd0;
    end
  end

  assign first_beat  = {place_q, first_index, first_strb, accum_next[511:0]};
  assign second_beat = {place_q, 2'd1, {64{1'b1}}, accum_next[1023:512]};

  assign push      = land ? push_count : 2'd0;
  assign pop       = beat_valid && beat_ready;
  assign kept      = out_count - 2'(pop);
  assign load_head = (pop && out_count == 2'd2) || (kept == 2'd0 && push != 2'd0);
  assign load_tail = (kept == 2'd0 && push == 2'd2) || (kept == 2'd1 && push != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else begin
      out_count <= kept + push;
    end
  end

  logic head_clk;
  logic tail_clk;

  junco_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  junco_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_head <= (kept == 2'd0) ? first_beat : out_tail;
  end

  always_ff @(posedge tail_clk) begin
    out_tail <= (kept == 2'd0) ? second_beat : first_beat;
  end

  assign beat_valid = out_count != 2'd0;
  assign beat_data  = out_head[511:0];
  assign beat_strb  = out_head[575:512];
  assign beat_index = out_head[577:576];
  assign beat_q     = out_head[589:578];

  // --------------------------------------------------------------------------
  // Code update
  // --------------------------------------------------------------------------
  // The code is sent as the first row of a tile leaves the delta stage.
  // slice_meta has held an entry for it since the hand-over.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= advance && delta_valid && delta_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delta_valid && delta_first) begin
      upd_word   <= delta_q[11:4];
      upd_nibble <= delta_q[3:0];
      upd_code   <= 4'(tile_code);
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  assign pack_idle = !next_valid && !read_valid && fetch_count == 2'd0 && !delta_valid &&
                     !pixel_valid && !chunk_valid && !place_valid && out_count == 2'd0 && !upd_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) rd_data_valid == fetch_expect);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !read_valid || read_left != 8'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) fetch_count != 2'd2 || fetch_full[fetch_read_ptr]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) 3'(kept) + 3'(push) <= 3'd2);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(beat_valid && !beat_ready) || load_head == 1'b0);

endmodule
