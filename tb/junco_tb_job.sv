// ----------------------------------------------------------------------------
// junco_tb_job.sv  One job's registers and source image
// ----------------------------------------------------------------------------

class junco_tb_job;

  int            slices;
  string         name;
  logic [39:0]   base_raw;
  logic [39:0]   md_base_raw;
  logic [15:0]   window_raw;
  longint        base;
  longint        md_base;
  longint        window;

  junco_tb_pkg::tile_t      source [longint];
  junco_tb_pkg::tile_mask_t mask [longint];
  logic [63:0]   words_before [longint];
  bit            must_evict [longint];

  bit            window_error;
  bit            beat_error;
  bit            exact;
  int            lane_beats [2];
  longint        lane_bytes [2];

  function new(string job_name, int job_slices, logic [39:0] surface_base, logic [15:0] job_window,
               logic [39:0] metadata_base);
    name = job_name;
    slices = job_slices;
    base_raw = surface_base;
    window_raw = job_window;
    md_base_raw = metadata_base;
    base = longint'(surface_base) & ~longint'(8'hFF);
    md_base = longint'(metadata_base) & ~longint'(6'h3F);
    window = longint'(job_window);
    if (window == 0 || window > 4096 * slices) window = 4096 * slices;
    window_error = 1'b0;
    beat_error = 1'b0;
    exact = 1'b1;
    lane_beats[0] = 0;
    lane_beats[1] = 0;
    lane_bytes[0] = 0;
    lane_bytes[1] = 0;
  endfunction

  // Records what the writer must keep of one beat
  function void add_beat(int lane, logic [39:0] addr, int count, logic [255:0] data, bit last);
    longint location;
    longint tile;
    int     position;
    lane_beats[lane]++;
    if (count == 0 && last) return;
    if (count == 0 || count > 32) begin
      beat_error = 1'b1;
      return;
    end
    lane_bytes[lane] += count;
    for (int i = 0; i < count; i++) begin
      location = (longint'(addr) + i) & 64'hFF_FFFF_FFFF;
      if (location < base || ((location - base) >> 8) >= window) begin
        window_error = 1'b1;
        continue;
      end
      tile = (location - base) >> 8;
      position = int'((location - base) & 255);
      if (!source.exists(tile)) begin
        source[tile] = '0;
        mask[tile] = '0;
      end
      source[tile][8*position +: 8] = data[8*i +: 8];
      mask[tile][position] = 1'b1;
    end
  endfunction

  function longint tile_address(longint tile);
    return base + 256 * tile;
  endfunction

  function longint word_address(longint tile);
    return md_base + 8 * junco_tb_pkg::word_index(tile, slices);
  endfunction

  function int tiles_in_slice(int slice);
    int total;
    total = 0;
    foreach (source[tile]) if (tile % slices == slice) total++;
    return total;
  endfunction

  // Slice k raises hold at 16 + k free slots, so it stays clear of the
  // reserve with at most 15 - k tiles
  function bit eviction_free();
    for (int slice = 0; slice < slices; slice++) begin
      if (tiles_in_slice(slice) > 15 - slice) return 1'b0;
    end
    return 1'b1;
  endfunction

endclass
