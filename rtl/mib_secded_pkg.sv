// ======================================================================
// mib_secded_pkg.sv             Hsiao SEC-DED code columns
// ======================================================================
package mib_secded_pkg;

  import mib_pkg::COUNT_BITS;
  import mib_pkg::CHECK_BITS;

  // Column of data bit index, the index-th smallest byte of weight three
  function automatic logic [CHECK_BITS-1:0] column(input int index);
    int found;
    int weight;
    column = '0;
    found  = 0;
    for (int candidate = 0; candidate < 2 ** CHECK_BITS; candidate++) begin
      weight = 0;
      for (int b = 0; b < CHECK_BITS; b++) begin
        weight += (candidate >> b) & 1;
      end
      if (weight == 3) begin
        if (found == index) begin
          column = CHECK_BITS'(candidate);
        end
        found++;
      end
    end
  endfunction

  // Data bits covered by one check bit
  function automatic logic [COUNT_BITS-1:0] coverage(input int check_bit);
    coverage = '0;
    for (int i = 0; i < COUNT_BITS; i++) begin
      coverage[i] = |(column(i) & (CHECK_BITS'(1) << check_bit));
    end
  endfunction

endpackage
