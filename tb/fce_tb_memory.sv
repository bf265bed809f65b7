`timescale 1ns/1ps

module fce_tb_memory;

  localparam longint unsigned DEFAULT_BASE = 64'h0000_00a5_0000_0000;
  localparam int SECTORS = 65536;

  // the window can be moved, also across a 4 GiB boundary
  longint unsigned base = DEFAULT_BASE;

  logic [255:0] words [0:SECTORS-1];
  logic [255:0] expected [0:SECTORS-1];
  bit ignored [0:SECTORS-1];

  // error injection, keyed by the first sector of a burst
  bit read_error [int];
  bit write_error [int];

  initial begin
    for (int i = 0; i < SECTORS; i++) begin
      words[i] = '0;
      expected[i] = '0;
      ignored[i] = 1'b0;
    end
  end

  function automatic bit contains(longint unsigned address);
    return address >= base && address - base < 64'(SECTORS) * 32;
  endfunction

  function automatic int sector_of(longint unsigned address);
    return int'((address - base) >> 5);
  endfunction

  function automatic bit fails_read(longint unsigned address);
    return contains(address) && read_error.exists(sector_of(address));
  endfunction

  function automatic bit fails_write(longint unsigned address);
    return contains(address) && write_error.exists(sector_of(address));
  endfunction

  function automatic void write_sector(longint unsigned address, logic [255:0] data);
    if (contains(address))
      words[sector_of(address)] = data;
  endfunction

  function automatic logic [255:0] read_sector(longint unsigned address);
    if (!contains(address))
      return '0;
    return words[sector_of(address)];
  endfunction

  function automatic void clear();
    for (int i = 0; i < SECTORS; i++)
      words[i] = '0;
  endfunction

  // the hex images list only non-zero sectors
  task automatic load(string path);
    clear();
    $readmemh(path, words);
  endtask

  task automatic load_expected(string path);
    for (int i = 0; i < SECTORS; i++) begin
      expected[i] = '0;
      ignored[i] = 1'b0;
    end
    $readmemh(path, expected);
  endtask

  // a second pair of images, moved up by offset sectors, beside the loaded ones. Returns the number of
  // sectors in the moved span that lie outside the window or already hold data, and 1 for empty images.
  logic [255:0] extra_in [0:SECTORS-1];
  logic [255:0] extra_out [0:SECTORS-1];

  task automatic overlay(string path_in, string path_out, int offset, output int collisions);
    int first = SECTORS;
    int last = -1;
    collisions = 0;
    for (int i = 0; i < SECTORS; i++) begin
      extra_in[i] = '0;
      extra_out[i] = '0;
    end
    $readmemh(path_in, extra_in);
    $readmemh(path_out, extra_out);
    for (int i = 0; i < SECTORS; i++) begin
      if (extra_in[i] !== '0 || extra_out[i] !== '0) begin
        if (first == SECTORS)
          first = i;
        last = i;
      end
    end
    if (last < 0) begin
      collisions = 1;
      return;
    end
    for (int i = first; i <= last; i++) begin
      if (i + offset >= SECTORS || words[i + offset] !== '0 || expected[i + offset] !== '0) begin
        collisions++;
        continue;
      end
      words[i + offset] = extra_in[i];
      expected[i + offset] = extra_out[i];
    end
  endtask

  function automatic void expect_current();
    for (int i = 0; i < SECTORS; i++) begin
      expected[i] = words[i];
      ignored[i] = 1'b0;
    end
  endfunction

  function automatic void expect_sector(longint unsigned address, logic [255:0] data);
    if (contains(address))
      expected[sector_of(address)] = data;
  endfunction

  function automatic void ignore_range(longint unsigned address, int count);
    for (int i = 0; i < count; i++)
      if (contains(address + 64'(i) * 32))
        ignored[sector_of(address + 64'(i) * 32)] = 1'b1;
  endfunction

  function automatic void clear_errors();
    read_error.delete();
    write_error.delete();
  endfunction

  function automatic int ignored_count();
    int count = 0;
    for (int i = 0; i < SECTORS; i++)
      count += int'(ignored[i]);
    return count;
  endfunction

  // returns the number of differing sectors and reports the first few
  function automatic int compare(string label);
    int mismatches = 0;
    for (int i = 0; i < SECTORS; i++) begin
      if (!ignored[i] && words[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 6)
          $display("  %s: sector %0d (address %h) is %h, expected %h", label, i,
                   base + 64'(i) * 32, words[i], expected[i]);
      end
    end
    return mismatches;
  endfunction

endmodule
