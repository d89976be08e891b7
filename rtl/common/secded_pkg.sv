// Position map of the SECDED code shared by encoder and decoder.
package secded_pkg;

  function automatic int check_bits(input int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r;
  endfunction

  // Hamming position (1-based) of data bit i, skipping powers of two
  function automatic logic [15:0] data_position(input int i);
    int position;
    position = i + 1;
    for (int r = 0; r < 16; r++)
      if ((1 << r) <= position) position++;
    return 16'(position);
  endfunction

  // Data bits covered by check bit j
  function automatic logic [4095:0] check_mask(input int data_w, input logic [3:0] j);
    logic [4095:0] mask;
    mask = '0;
    for (int i = 0; i < data_w; i++) mask[i] = data_position(i)[j];
    return mask;
  endfunction

endpackage
