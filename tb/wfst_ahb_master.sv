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
  bit busy = 0;
  realtime address_end;
  realtime data_end;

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

    // wait for the bus, since a second process of the testbench may read
    while (busy)
      @(posedge hclk);
    busy = 1;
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
    address_end = $realtime;
    #(100ps);
    idle();
    if (write)
      hwdata <= wdata;

    // data phase
    do
      @(posedge hclk);
    while (!hready && hresetn);
    data_end = $realtime;
    rdata = hrdata;
    if (hresp) begin
      errors++;
      $display("BENCH FAIL AHB error response at %03h", addr);
    end
    transfers++;
    busy = 0;
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    transfer(1, addr, data, unused);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data);
    transfer(0, addr, '0, data);
  endtask

  // Reads of one address in back-to-back cycles, with the end of each address
  // phase. The data is sampled at the falling edge inside the data phase,
  // because the edge that ends it also ends the next address phase and may
  // already show that read's data.
  task automatic read_burst(input bit [11:0] addr, input int count, output bit [31:0] data[$],
                            output realtime ends[$]);
    data = {};
    ends = {};
    while (busy)
      @(posedge hclk);
    busy = 1;
    @(posedge hclk);
    #(100ps);
    hsel <= 1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= 0;
    hsize <= 3'b010;
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      if (!hready) begin
        errors++;
        $display("BENCH FAIL ahb_hready low in a read burst at %03h", addr);
      end
      ends.push_back($realtime);
      if (i == count - 1) begin
        #(100ps);
        idle();
      end
      @(negedge hclk);
      data.push_back(hrdata);
      if (hresp) begin
        errors++;
        $display("BENCH FAIL AHB error response at %03h", addr);
      end
      transfers++;
    end
    @(posedge hclk);
    busy = 0;
  endtask

endmodule
