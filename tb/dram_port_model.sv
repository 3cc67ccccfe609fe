// DRAM controller port model

module dram_port_model (
  input logic clk,
  input logic rst_n,

  input logic rd_req_valid,
  output logic rd_req_ready,
  input logic [31:0] rd_req_addr,
  output logic rd_ret_valid,
  input logic rd_ret_ready,
  output logic [255:0] rd_ret_data,

  input logic wr_req_valid,
  output logic wr_req_ready,
  input logic [31:0] wr_req_addr,
  input logic wr_dat_valid,
  output logic wr_dat_ready,
  input logic [63:0] wr_dat_data,

  input int read_latency,
  input int read_ready_percent,
  input int return_gap_percent,
  input int write_request_hold,
  input int write_data_period,
  input int write_data_low,
  input int stall,
  input logic [31:0] seed
);

  typedef struct {
    logic [255:0] beat [2];
    longint due;
  } return_t;

  logic [63:0] memory [logic [28:0]];
  return_t returns [$];
  logic [31:0] write_requests [$];
  logic [63:0] burst [16];
  int beats_taken;
  int return_beat;
  int alive;
  longint cycle;
  logic [31:0] state;

  function automatic logic [63:0] unwritten(logic [28:0] word);
    return {3'b101, word, 3'b011, ~word};
  endfunction

  function automatic logic [63:0] fetch(logic [28:0] word);
    if (memory.exists(word)) return memory[word];
    return unwritten(word);
  endfunction

  function automatic int draw(int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % 32'(range));
  endfunction

  initial begin
    rd_req_ready = 0;
    rd_ret_valid = 0;
    rd_ret_data = '0;
    wr_req_ready = 0;
    wr_dat_ready = 0;
    beats_taken = 0;
    return_beat = 0;
    alive = 0;
    cycle = 0;
    state = 32'h1234_5678;
  end

  // Port logic, reset with the core
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returns.delete();
      write_requests.delete();
      beats_taken = 0;
      return_beat = 0;
      alive = 0;
      rd_req_ready <= 0;
      rd_ret_valid <= 0;
      wr_req_ready <= 0;
      wr_dat_ready <= 0;
      state = seed | 32'h1;
    end
    else begin
      cycle++;

      // Take a read request and copy its data at once
      if (rd_req_valid && rd_req_ready) begin
        return_t entry;
        logic [28:0] word;
        word = rd_req_addr[31:3];
        for (int b = 0; b < 2; b++)
          for (int j = 0; j < 4; j++)
            entry.beat[b][64*j +: 64] = fetch(word + 29'(4 * b + j));
        entry.due = cycle + longint'(read_latency);
        returns.push_back(entry);
      end

      // Hand over a return beat
      if (rd_ret_valid && rd_ret_ready) begin
        return_beat++;
        if (return_beat == 2) begin
          return_beat = 0;
          void'(returns.pop_front());
        end
      end

      // Take a write request
      if (wr_req_valid && wr_req_ready)
        write_requests.push_back(wr_req_addr);

      // Take a write beat and commit the burst with its last beat
      if (wr_dat_valid && wr_dat_ready && write_requests.size() > 0) begin
        burst[beats_taken] = wr_dat_data;
        beats_taken++;
        if (beats_taken == 16) begin
          logic [28:0] word;
          word = write_requests[0][31:3];
          for (int j = 0; j < 16; j++) memory[word + 29'(j)] = burst[j];
          void'(write_requests.pop_front());
          beats_taken = 0;
        end
      end

      if (alive < 2) alive++;

      // Drive the next cycle
      if (alive < 2 || stall != 0) begin
        rd_req_ready <= 0;
        wr_req_ready <= 0;
        wr_dat_ready <= 0;
        if (!(rd_ret_valid && !rd_ret_ready)) rd_ret_valid <= 0;
      end
      else begin
        rd_req_ready <= (read_ready_percent >= 100) ? 1'b1 : (draw(100) < read_ready_percent);
        wr_req_ready <= (write_request_hold == 0);
        wr_dat_ready <= (write_data_period == 0) ? 1'b1 : (int'(cycle % longint'(write_data_period)) >= write_data_low);
        if (rd_ret_valid && !rd_ret_ready) begin
          rd_ret_valid <= 1;
        end
        else if (returns.size() > 0 && returns[0].due <= cycle && (return_gap_percent == 0 || draw(100) >= return_gap_percent)) begin
          rd_ret_valid <= 1;
          rd_ret_data <= returns[0].beat[return_beat];
        end
        else begin
          rd_ret_valid <= 0;
        end
      end
    end
  end

endmodule
