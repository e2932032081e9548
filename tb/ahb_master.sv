// AHB-Lite master
`timescale 1ns/1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  localparam int MAX = 16;
  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;

  int        count = 0;
  bit [1:0]  list_trans [MAX];
  bit        list_select [MAX];
  bit        list_write [MAX];
  bit [11:0] list_address [MAX];
  bit [2:0]  list_size [MAX];
  bit [31:0] list_wdata [MAX];
  bit [31:0] list_rdata [MAX];
  bit        list_error [MAX];
  bit        list_done [MAX];
  int        list_waits [MAX];
  realtime   list_taken [MAX];
  realtime   list_end [MAX];

  bit        busy = 0;
  bit        other_stall = 0;
  bit        random_attributes = 0;
  bit        aborted = 0;
  int        timeout_cycles = 5000;
  int        errors = 0;
  event      address_taken;

  assign hready = other_stall ? 1'b0 : hreadyout;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL [%0.3f us] AHB: %s", $realtime / 1000.0, message);
  endfunction

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
  end

  // Check the slave outputs while hresetn is low
  always @(negedge hclk) begin
    if (!hresetn && (!hreadyout || hresp)) fail("hreadyout low or hresp ERROR while hresetn is low");
  end

  always @(negedge hresetn) begin
    #1;
    if (!hresetn && (!hreadyout || hresp)) fail("hreadyout low or hresp ERROR after hresetn fell");
  end

  // Build the transfer list
  task automatic clear();
    count = 0;
  endtask

  task automatic add(input bit [1:0] trans, input bit select, input bit write, input bit [11:0] address,
                     input bit [2:0] size, input bit [31:0] wdata);
    list_trans[count] = trans;
    list_select[count] = select;
    list_write[count] = write;
    list_address[count] = address;
    list_size[count] = size;
    list_wdata[count] = wdata;
    list_rdata[count] = 0;
    list_error[count] = 0;
    list_done[count] = 0;
    list_waits[count] = 0;
    count++;
  endtask

  function automatic void drive_address(int index);
    hsel = list_select[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    haddr = list_address[index];
    hsize = list_size[index];
    if (random_attributes) begin
      hburst = 3'($urandom);
      hprot = 4'($urandom);
      hmastlock = 1'($urandom);
    end else begin
      hburst = 0;
      hprot = 4'b0011;
      hmastlock = 0;
    end
  endfunction

  function automatic void drive_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    haddr = 12'($urandom);
    hmastlock = 0;
  endfunction

  // Run the list with pipelined address and data phases. With now set, the first address
  // phase is driven at once, which must then fall just after a rising edge of hclk.
  task automatic run(input bit now);
    int next;
    int address_index;
    int data_index;
    int cycles;
    bit ready;
    bit slave_ready;
    bit response;
    bit first_error;
    bit [31:0] rdata;

    busy = 1;
    aborted = 0;
    if (!now) begin
      @(posedge hclk);
      #1;
    end
    drive_address(0);
    address_index = 0;
    data_index = -1;
    next = 1;
    first_error = 0;
    cycles = 0;
    while (address_index >= 0 || data_index >= 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1;
        drive_idle();
        break;
      end
      ready = hready;
      slave_ready = hreadyout;
      response = hresp;
      rdata = hrdata;
      if (data_index >= 0 && list_select[data_index] && !slave_ready) begin
        list_waits[data_index]++;
        if (response) begin
          if (first_error) fail($sformatf("ERROR response longer than two cycles at 0x%03h", list_address[data_index]));
          first_error = 1;
        end else if (first_error) begin
          fail($sformatf("ERROR response withdrawn at 0x%03h", list_address[data_index]));
          first_error = 0;
        end
      end

      @(posedge hclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("transfer at 0x%03h not finished after %0d hclk cycles", list_address[data_index < 0 ? 0 : data_index], cycles));
        drive_idle();
        aborted = 1;
        break;
      end
      if (!ready) continue;

      if (data_index >= 0) begin
        list_done[data_index] = 1;
        list_end[data_index] = $realtime;
        if (list_select[data_index]) begin
          list_rdata[data_index] = rdata;
          list_error[data_index] = response;
          if (response && !first_error)
            fail($sformatf("one-cycle ERROR response at 0x%03h", list_address[data_index]));
          if (!response && first_error)
            fail($sformatf("ERROR first cycle followed by OKAY at 0x%03h", list_address[data_index]));
          if (list_trans[data_index] != NONSEQ && (response || list_waits[data_index] != 0))
            fail($sformatf("IDLE or BUSY transfer at 0x%03h got %0d wait states, hresp %0d",
                           list_address[data_index], list_waits[data_index], response));
        end
      end
      first_error = 0;

      data_index = address_index;
      if (data_index >= 0) begin
        list_taken[data_index] = $realtime;
        if (list_select[data_index] && list_trans[data_index] == NONSEQ) -> address_taken;
      end
      address_index = next < count ? next : -1;
      if (address_index >= 0) next++;
      #1;
      if (address_index >= 0) drive_address(address_index);
      else drive_idle();
      if (data_index >= 0 && list_write[data_index]) hwdata = list_wdata[data_index];
      else hwdata = $urandom;
    end
    busy = 0;
  endtask

  // Serve transfers from one process. Verilator inlines every task call, and the bus sequence
  // inlined at each of several hundred call sites would not compile in reasonable time.
  bit request = 0;
  bit request_now = 0;

  always begin
    wait (request);
    run(request_now);
    request = 0;
  end

  task automatic start(input bit now);
    request_now = now;
    request = 1;
    wait (!request);
  endtask

  // Run a single transfer
  task automatic single(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                        input bit now, output bit [31:0] rdata, output bit error, output int waits);
    clear();
    add(NONSEQ, 1, write, address, size, wdata);
    start(now);
    rdata = list_rdata[0];
    error = list_error[0];
    waits = list_waits[0];
  endtask
endmodule
