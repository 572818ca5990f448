`timescale 1ns/1ps
module reset_check_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 64;

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [2:0]   prog_valid;
  logic [17:0]  prog_row;
  logic [5:0]   prog_picture;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cur_tvalid;
  logic         cur_tready;
  logic [127:0] cur_tdata;
  logic         cur_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [127:0] res_tdata;
  logic [18:0]  res_tuser;
  logic         res_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ivr dut (.*);

  // power-up: clocks, resets and every input unknown
  initial begin
    core_clk = 1'bx;
    apb_clk = 1'bx;
    core_rst_n = 1'bx;
    apb_rst_n = 1'bx;
    {prog_valid, prog_row, prog_picture} = 'x;
    {m_axi_arready, m_axi_rvalid, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = 'x;
    {cmd_valid, cmd_data, cur_tvalid, cur_tdata, cur_tlast, res_tready} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;
    {scan_en, scan_in} = 'x;
  end

  // Both resets assert before either clock starts. The interface partners are reset with the
  // block, so their valids and readies go low, while their data stays unknown until the release.
  bit core_in_reset;
  bit apb_in_reset;
  bit core_released;
  bit apb_released;

  initial begin
    #2;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    prog_valid = '0;
    {m_axi_arready, m_axi_rvalid} = '0;
    {cmd_valid, cur_tvalid, res_tready} = '0;
    {apb_psel, apb_penable} = '0;
    {scan_en, scan_in} = '0;
    #1;
    core_clk = 1'b0;
    apb_clk = 1'b0;
  end

  initial begin
    #3;
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  initial begin
    #3;
    forever begin
      #2.5 apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
    end
  end

  // releases at the minimum lengths, away from the clock edges
  initial begin
    #3;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
    prog_row = $urandom;
    prog_picture = $urandom;
    {m_axi_rid, m_axi_rresp, m_axi_rlast} = $urandom;
    m_axi_rdata = {$urandom, $urandom, $urandom, $urandom};
    cmd_data = {$urandom, $urandom, $urandom, $urandom};
    cur_tdata = {$urandom, $urandom, $urandom, $urandom};
    cur_tlast = 1'b0;
  end

  initial begin
    #3;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    apb_released = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  end

  // checks
  int low_checks;
  int low_failures;
  int known_checks;
  int known_failures;

  task automatic expect_low(input string name, input logic value);
    low_checks++;
    if (value !== 1'b0) begin
      low_failures++;
      if (low_failures <= 10) begin
        $error("%s is %b during reset at %0t", name, value, $time);
      end
    end
  endtask

  task automatic expect_known(input string name, input logic value);
    known_checks++;
    if ($isunknown(value)) begin
      known_failures++;
      if (known_failures <= 10) begin
        $error("%s is %b after reset at %0t", name, value, $time);
      end
    end
  endtask

  task automatic check_core;
    if (core_in_reset) begin
      expect_low("cmd_ready", cmd_ready);
      expect_low("cur_tready", cur_tready);
      expect_low("res_tvalid", res_tvalid);
      expect_low("m_axi_arvalid", m_axi_arvalid);
      expect_low("m_axi_rready", m_axi_rready);
    end
    if (core_released) begin
      expect_known("cmd_ready", cmd_ready);
      expect_known("cur_tready", cur_tready);
      expect_known("res_tvalid", res_tvalid);
      expect_known("res_tlast", res_tlast);
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
    end
  endtask

  task automatic check_apb;
    if (apb_in_reset) begin
      expect_low("apb_pready", apb_pready);
    end
    if (apb_released) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  endtask

  // The handshakes must fall with the asynchronous assertion, before any clock edge.
  initial begin
    #2.5;
    check_core();
    check_apb();
  end

  always @(negedge core_clk) begin
    check_core();
  end

  always @(negedge apb_clk) begin
    check_apb();
  end

  initial begin
    wait (core_released && apb_released);
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    @(negedge apb_clk);
    #0.1;
    if (low_checks == 0 || known_checks == 0 || low_failures != 0 || known_failures != 0) begin
      $display("reset_check: FAIL, %0d of %0d handshake samples not low during reset, %0d of %0d control samples unknown after reset",
               low_failures, low_checks, known_failures, known_checks);
    end else begin
      $display("reset_check: PASS, handshakes low in %0d samples during reset, 8 control outputs known in %0d samples over %0d core_clk cycles after reset",
               low_checks, known_checks, CORE_CYCLES_AFTER);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("reset_check: FAIL, no verdict by 2 us");
    $finish;
  end

endmodule
