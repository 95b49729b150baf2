// Case folders of the test case generator, read by the benches

  logic [31:0] counts_mem [0:2*MAX_PHASES+2];
  logic [47:0] register_mem [0:MAX_WRITES-1];
  logic [527:0] header_mem [0:MAX_HEADERS-1];
  int write_count = 0;
  int header_count = 0;
  int phase_count = 0;
  int phase_first_write [0:MAX_PHASES];
  int phase_first_header [0:MAX_PHASES];

  // Counts, register writes, headers and phase boundaries; 0 where the counts are
  // missing or too large
  function automatic bit read_case(string folder);
    counts_mem[0] = '0;
    counts_mem[1] = '0;
    counts_mem[2] = '0;
    $readmemh({folder, "/counts.hex"}, counts_mem);
    write_count = int'(counts_mem[0]);
    header_count = int'(counts_mem[1]);
    phase_count = int'(counts_mem[2]);
    if (phase_count < 1 || phase_count > MAX_PHASES || write_count > MAX_WRITES
        || header_count > MAX_HEADERS)
      return 1'b0;
    if (write_count > 0)
      $readmemh({folder, "/registers.hex"}, register_mem, 0, write_count - 1);
    if (header_count > 0)
      $readmemh({folder, "/headers.hex"}, header_mem, 0, header_count - 1);
    for (int p = 0; p < phase_count; p++) begin
      phase_first_write[p] = int'(counts_mem[3 + 2 * p]);
      phase_first_header[p] = int'(counts_mem[4 + 2 * p]);
    end
    phase_first_write[phase_count] = write_count;
    phase_first_header[phase_count] = header_count;
    return 1'b1;
  endfunction

  // A rewrite phase's write is the first of the next phase, and the write of this
  // phase to the same register restores it
  function automatic void rewrite_writes(int phase, output logic [47:0] rewrite, output logic [47:0] restore);
    rewrite = register_mem[phase_first_write[phase + 1]];
    restore = '0;
    for (int w = phase_first_write[phase]; w < phase_first_write[phase + 1]; w++)
      if (register_mem[w][47:32] == rewrite[47:32])
        restore = register_mem[w];
  endfunction
