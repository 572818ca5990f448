module ivr_tb_axi_slave
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;
  import ivr_tb_pkg::*;

  typedef struct {
    logic [39:0] address;
    int length;
    int beat;
    longint due;
  } read_t;

  // settings, written by the test
  int latency = 40;
  int jitter = 0;
  int ar_ready_percent = 100;
  int r_gap_percent = 0;
  bit interleave = 1'b1;
  int errors_requested = 0;
  int error_percent = 10;
  logic [1:0] error_response = 2'b10;

  int errors_sent = 0;
  int beats_sent = 0;
  longint cycle = 0;

  read_t pending [16][$];
  int current_id = -1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // same-id reads answer in order, different ids in any order and interleaved
  function automatic int pick_id();
    int ready_ids [$];
    if (!interleave && current_id >= 0) return current_id;
    for (int id = 0; id < 16; id++) begin
      if (pending[id].size() != 0 && pending[id][0].due <= cycle) ready_ids.push_back(id);
    end
    if (ready_ids.size() == 0) return -1;
    return ready_ids[$urandom_range(0, ready_ids.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) pending[id].delete();
      current_id = -1;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      arready <= chance(ar_ready_percent);
    end else begin
      read_t read;
      int id;
      cycle++;

      if (arvalid && arready) begin
        read.address = araddr;
        read.length = int'(arlen);
        read.beat = 0;
        read.due = cycle + longint'(latency) + longint'($urandom_range(0, jitter));
        pending[arid].push_back(read);
      end
      arready <= chance(ar_ready_percent);

      if (rvalid && rready) begin
        id = int'(rid);
        pending[id][0].beat++;
        if (pending[id][0].beat > pending[id][0].length) begin
          void'(pending[id].pop_front());
          current_id = -1;
        end else begin
          current_id = id;
        end
      end

      if (!rvalid || rready) begin
        id = chance(r_gap_percent) ? -1 : pick_id();
        if (id >= 0 && pending[id].size() != 0 && pending[id][0].due <= cycle) begin
          read = pending[id][0];
          rvalid <= 1'b1;
          rid <= 4'(id);
          rdata <= base_beat(read.address + 40'(16 * read.beat));
          rlast <= read.beat == read.length;
          rresp <= 2'b00;
          beats_sent++;
          if (errors_requested > 0 && chance(error_percent)) begin
            rresp <= error_response;
            errors_requested--;
            errors_sent++;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
          rid <= 4'($urandom);
          rdata <= {4{$urandom}};
          rresp <= 2'($urandom);
        end
      end
    end
  end

endmodule
