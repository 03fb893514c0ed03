// AHB-Lite master

module wfst_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  int errors = 0;
  int transfers = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  function automatic void idle();
    hsel <= 0;
    htrans <= 2'b00;
    hwrite <= 0;
  endfunction

  // single transfer from the next hclk edge, driven 100 ps after the edge so
  // that no flop of the slave can take a new value on the edge itself
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata);
    rdata = '0;
    @(posedge hclk);
    #(100ps);
    hsel <= 1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'b010;

    // address phase
    do
      @(posedge hclk);
    while (!hready && hresetn);
    #(100ps);
    idle();
    if (write)
      hwdata <= wdata;

    // data phase
    do
      @(posedge hclk);
    while (!hready && hresetn);
    rdata = hrdata;
    if (hresp) begin
      errors++;
      $display("BENCH FAIL AHB error response at %03h", addr);
    end
    transfers++;
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    transfer(1, addr, data, unused);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data);
    transfer(0, addr, '0, data);
  endtask

endmodule
