`timescale 1ns/1ps

module fce_tb_backend (
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,
  input  int unsigned seed,
  input  int ready_percent,
  output logic cb_aw_valid,
  output logic cb_aw_ready,
  output logic [63:0] cb_aw_addr,
  input  logic cb_stall
);

  typedef struct {
    longint unsigned address;
    longint at;
  } request_t;

  typedef struct {
    longint unsigned address;
    longint transfer;
    int number;
    logic [255:0] data;
  } entry_t;

  request_t requests [$];
  entry_t queue [$];

  bit valid_q = 1'b0;
  bit ready_q = 1'b0;
  logic [63:0] address_q = '0;
  int transfers = 0;
  int commits = 0;
  int unsigned random_state = 32'h1;

  initial begin
    cb_aw_valid = 1'b0;
    cb_aw_ready = 1'b0;
    cb_aw_addr = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] pattern(int number, longint unsigned address);
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = {16'hcb00 | 16'(i), 16'(number), address[31:0]};
    return data;
  endfunction

  // offer an address so that it transfers at edge 'at' when cb_aw_ready allows
  function automatic void send(longint unsigned address, longint at);
    request_t request;
    int position = requests.size();
    request.address = address;
    request.at = at;
    while (position > 0 && requests[position - 1].at > at)
      position--;
    requests.insert(position, request);
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && queue.size() == 0 && !valid_q;
  endfunction

  function automatic void step();
    if (!rst_n) begin
      // the write queue is reset with the engine, so held writes are lost
      queue.delete();
      if (valid_q && ready_q)
        valid_q = 1'b0;
      random_state = seed ^ 32'h2545f491;
      if (random_state == 0)
        random_state = 32'h1;
    end else begin
      if (valid_q && ready_q) begin
        entry_t entry;
        entry.address = address_q;
        entry.transfer = cycle;
        entry.number = transfers;
        entry.data = pattern(transfers, address_q);
        queue.push_back(entry);
        transfers++;
        valid_q = 1'b0;
      end
      if (!cb_stall) begin
        while (queue.size() > 0 && queue[0].transfer + 3 <= cycle) begin
          entry_t entry;
          entry = queue.pop_front();
          fce_tb.window.write_sector(entry.address, entry.data);
          fce_tb.monitor.note_commit(cycle, entry.transfer, entry.data);
          commits++;
        end
      end
    end
    if (!valid_q && requests.size() > 0 && requests[0].at <= cycle + 1) begin
      request_t request;
      request = requests.pop_front();
      valid_q = 1'b1;
      address_q = request.address;
    end
    ready_q = ready_percent >= 100 || int'(next_random() % 100) < ready_percent;
    cb_aw_valid <= valid_q;
    cb_aw_ready <= ready_q;
    cb_aw_addr <= address_q;
  endfunction

  always @(posedge clk)
    step();

endmodule
