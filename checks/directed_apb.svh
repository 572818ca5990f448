// APB master
task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                          output logic [31:0] read_data);
  source_psel = 1'b1;
  source_penable = 1'b0;
  source_pwrite = write;
  source_paddr = address;
  source_pwdata = data;
  @(posedge apb_clk);
  source_penable = 1'b1;
  do @(posedge apb_clk); while (apb_pready !== 1'b1);
  read_data = apb_prdata;
  if (apb_pslverr !== 1'b0) fail($sformatf("pslverr on the access to %h", address));
  source_psel = 1'b0;
  source_penable = 1'b0;
endtask

task automatic apb_write(logic [11:0] address, logic [31:0] data);
  logic [31:0] unused;
  @(posedge apb_clk);
  apb_access(1'b1, address, data, unused);
endtask

task automatic apb_read(logic [11:0] address, output logic [31:0] data);
  @(posedge apb_clk);
  apb_access(1'b0, address, 32'h0, data);
endtask
