// ======================================================================
// mib_tb_pkg.sv                 Flip injection and testbench helpers
// ======================================================================
package mib_tb_pkg;

  // ---------------------------------------------------------------
  // Row SRAM flips
  // ---------------------------------------------------------------
  // A posted mask is XORed into the stored word at once by the model of
  // that bank and SRAM, so the bench posts only into a row that is idle.
  logic [255:0] row_flip_mask [0:3][0:3][0:63];
  int           row_flip_posts;
  int           row_flips_applied;

  // ---------------------------------------------------------------
  // FIFO SRAM flips
  // ---------------------------------------------------------------
  string        fifo_flip_scope;
  logic [5:0]   fifo_flip_address;
  logic [63:0]  fifo_flip_mask;
  int           fifo_flip_posts;
  int           fifo_flips_applied;

  // ---------------------------------------------------------------
  // Posting
  // ---------------------------------------------------------------
  function automatic void clear_flips();
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < 4; ram++)
        for (int row = 0; row < 64; row++)
          row_flip_mask[bank][ram][row] = '0;
    row_flip_posts     = 0;
    row_flips_applied  = 0;
    fifo_flip_scope    = "";
    fifo_flip_address  = '0;
    fifo_flip_mask     = '0;
    fifo_flip_posts    = 0;
    fifo_flips_applied = 0;
  endfunction

  // Bits 55:0 of a slot word hold the count and bits 63:56 the check bits.
  function automatic void flip_slot(int bank, int row, int slot, logic [63:0] mask);
    logic [255:0] word;
    word = row_flip_mask[bank][slot % 4][row];
    word[64 * (slot / 4) +: 64] = word[64 * (slot / 4) +: 64] ^ mask;
    row_flip_mask[bank][slot % 4][row] = word;
    row_flip_posts = row_flip_posts + 1;
  endfunction

  function automatic void flip_fifo(string scope, int address, logic [63:0] mask);
    fifo_flip_scope   = scope;
    fifo_flip_address = address[5:0];
    fifo_flip_mask    = mask;
    fifo_flip_posts   = fifo_flip_posts + 1;
  endfunction

  // ---------------------------------------------------------------
  // Taking flips, called by the models
  // ---------------------------------------------------------------
  function automatic logic [255:0] take_row_flip(int bank, int ram, int row);
    logic [255:0] mask;
    mask = row_flip_mask[bank][ram][row];
    if (mask != '0) begin
      row_flip_mask[bank][ram][row] = '0;
      row_flips_applied = row_flips_applied + 1;
    end
    return mask;
  endfunction

  function automatic logic [63:0] take_fifo_flip(string scope);
    if (fifo_flip_scope == "" || !contains(scope, fifo_flip_scope))
      return '0;
    fifo_flips_applied = fifo_flips_applied + 1;
    return fifo_flip_mask;
  endfunction

  // ---------------------------------------------------------------
  // Instance names
  // ---------------------------------------------------------------
  // Digit that follows key in a hierarchical name, or -1.
  function automatic int index_after(string name, string key);
    for (int at = 0; at + key.len() < name.len(); at++)
      if (name.substr(at, at + key.len() - 1) == key
          && name[at + key.len()] >= 8'h30 && name[at + key.len()] <= 8'h39)
        return name[at + key.len()] - 8'h30;
    return -1;
  endfunction

  function automatic bit contains(string name, string key);
    for (int at = 0; at + key.len() <= name.len(); at++)
      if (name.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------
  // Column of data bit index: the index-th smallest byte with three bits set.
  function automatic logic [7:0] hsiao_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value[7:0]) == 3) begin
        if (found == index)
          return value[7:0];
        found = found + 1;
      end
    return '0;
  endfunction

  // Check bits of a count: the XOR of the columns of its set bits
  function automatic logic [7:0] hsiao_check(logic [55:0] data);
    logic [7:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value[7:0]) == 3) begin
        if (data[index])
          check = check ^ value[7:0];
        index = index + 1;
      end
    return check;
  endfunction

  function automatic logic [63:0] codeword(logic [55:0] data);
    return {hsiao_check(data), data};
  endfunction

  // Syndrome that a flip mask leaves in any valid word
  function automatic logic [7:0] flip_syndrome(logic [63:0] mask);
    return hsiao_check(mask[55:0]) ^ mask[63:56];
  endfunction

  // Word bit whose single flip gives this syndrome, or -1
  function automatic int syndrome_bit(logic [7:0] syndrome);
    if ($countones(syndrome) == 1)
      for (int position = 0; position < 8; position++)
        if (syndrome[position])
          return 56 + position;
    if ($countones(syndrome) == 3)
      for (int index = 0; index < 56; index++)
        if (hsiao_column(index) == syndrome)
          return index;
    return -1;
  endfunction

endpackage
