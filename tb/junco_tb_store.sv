// ----------------------------------------------------------------------------
// junco_tb_store.sv  Byte store of the testbench memory
// ----------------------------------------------------------------------------

// Lines are kept by address >> 6. written marks every byte the writer wrote
// since the marks were cleared, case_written since the case began. Accepted
// writes wait in pending until due.
class junco_tb_store;

  typedef struct {
    longint       line;
    logic [511:0] data;
    logic [63:0]  strb;
    longint       due;
  } pending_write_t;

  logic [511:0]   line_data [longint];
  logic [63:0]    written [longint];
  logic [63:0]    case_written [longint];
  pending_write_t pending [$];
  longint         last_due;

  function new();
    last_due = 0;
  endfunction

  static function logic [511:0] expand(logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function void preload(longint addr, logic [511:0] data, logic [63:0] mask);
    longint line;
    logic [511:0] keep;
    line = addr >> 6;
    keep = expand(mask);
    line_data[line] = (line_value(line) & ~keep) | (data & keep);
  endfunction

  function void apply(pending_write_t entry);
    logic [511:0] keep;
    keep = expand(entry.strb);
    line_data[entry.line] = (line_value(entry.line) & ~keep) | (entry.data & keep);
    written[entry.line] = line_written(entry.line) | entry.strb;
    case_written[entry.line] = line_case_written(entry.line) | entry.strb;
  endfunction

  // Writes are applied in order, each at or after its due cycle
  function void push_write(longint line, logic [511:0] data, logic [63:0] strb, longint due);
    pending_write_t entry;
    entry.line = line;
    entry.data = data;
    entry.strb = strb;
    entry.due = due < last_due ? last_due : due;
    last_due = entry.due;
    pending.push_back(entry);
  endfunction

  function void apply_due(longint cycle);
    while (pending.size() > 0 && pending[0].due <= cycle) apply(pending.pop_front());
  endfunction

  // Applies every accepted write, as a metadata read must see them
  function void flush();
    while (pending.size() > 0) apply(pending.pop_front());
  endfunction

  // Lines never written read as zero. The key is tested in a branch of its
  // own because Verilator may read the entry of a ternary ahead of its test,
  // and that read inserts the array's default value, which is random from a
  // random start state.
  function logic [511:0] line_value(longint line);
    if (line_data.exists(line)) return line_data[line];
    return '0;
  endfunction

  function logic [63:0] line_written(longint line);
    if (written.exists(line)) return written[line];
    return '0;
  endfunction

  function logic [63:0] line_case_written(longint line);
    if (case_written.exists(line)) return case_written[line];
    return '0;
  endfunction

  function logic [63:0] read_word(longint addr);
    logic [511:0] value;
    value = line_value(addr >> 6);
    return value[64*((addr >> 3) & 7) +: 64];
  endfunction

  function bit word_written(longint addr);
    logic [63:0] marks;
    marks = line_written(addr >> 6);
    return marks[8*((addr >> 3) & 7) +: 8] == 8'hFF;
  endfunction

  function void read_tile(longint addr, output junco_tb_pkg::tile_t data, output junco_tb_pkg::tile_mask_t mask);
    for (int k = 0; k < 4; k++) begin
      data[512*k +: 512] = line_value((addr >> 6) + k);
      mask[64*k +: 64] = line_written((addr >> 6) + k);
    end
  endfunction

  function void written_lines(output longint lines[$]);
    lines.delete();
    foreach (written[line]) lines.push_back(line);
  endfunction

  function void case_lines(output longint lines[$]);
    lines.delete();
    foreach (case_written[line]) lines.push_back(line);
  endfunction

endclass
