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
    int count;
    position = 0;
    count = -1;
    while (count < i) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return 16'(position);
  endfunction

endpackage
