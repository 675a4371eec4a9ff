// AHB-Lite master
module ahb_master
  import ispp_model_pkg::*;
  import ispp_bench_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Last data-phase end edge
  longint last_end_edge = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // Drive an address phase
  // Drives change 1 ns after the edge. Verilator can commit a process's
  // nonblocking drive before the design samples on the same edge.
  task automatic drive_address(transfer_t item, bit select);
    hsel <= #1 select;
    haddr <= #1 item.address;
    htrans <= #1 NONSEQ;
    hwrite <= #1 item.write;
    hsize <= #1 item.size;
  endtask

  // Clear hwrite in IDLE too, so that a slave that reads hwrite in the data phase fails
  task automatic drive_idle();
    hsel <= #1 0;
    htrans <= #1 IDLE;
    haddr <= #1 '0;
    hwrite <= #1 0;
  endtask

  // Requests for the transfer process
  transfer_t request_items[$];
  bit request_select = 1;
  bit request_at_edge = 0;
  bit request_pending = 0;

  // Check the wait states of a transfer that ended with OKAY
  function automatic void check_waits(transfer_t item);
    int expected = ahb_wait_states(item.address, item.write);
    check(item.waits == expected, $sformatf("%s of 0x%03h took %0d wait states, expected %0d", item.write ? "write" : "read",
                                            item.address, item.waits, expected));
  endfunction

  // Run transfers back to back. One process runs them, so that each call stays small when Verilator inlines it
  task automatic run(ref transfer_t items[$], input bit select = 1, input bit at_edge = 0);
    request_items = items;
    request_select = select;
    request_at_edge = at_edge;
    request_pending = 1;
    wait (!request_pending);
    items = request_items;
  endtask

  // Transfer process
  initial begin
    forever begin
      int address_index;
      int data_index;
      bit error_seen;
      wait (request_pending);
      address_index = 0;
      data_index = -1;
      error_seen = 0;
      if (!request_at_edge) @(posedge hclk);
      drive_address(request_items[0], request_select);
      address_index = 1;
      forever begin
        @(posedge hclk);

        // Count wait and ERROR cycles
        if (!hreadyout) begin
          if (data_index >= 0) begin
            if (error_seen) fail($sformatf("ERROR at 0x%03h longer than two cycles", request_items[data_index].address));
            if (hresp) error_seen = 1;
            else request_items[data_index].waits++;
          end
          continue;
        end

        // Complete the data phase
        if (data_index >= 0) begin
          request_items[data_index].rdata = hrdata;
          request_items[data_index].error = hresp;
          request_items[data_index].end_edge = cycle;
          last_end_edge = cycle;
          if (hresp && !error_seen) fail($sformatf("ERROR at 0x%03h without its first cycle", request_items[data_index].address));
          if (!hresp && error_seen) fail($sformatf("ERROR at 0x%03h not completed", request_items[data_index].address));
          if (!hresp) check_waits(request_items[data_index]);
          error_seen = 0;
        end

        // Start the next data phase
        data_index++;
        if (data_index >= request_items.size()) break;
        hwdata <= #1 request_items[data_index].wdata;
        if (address_index < request_items.size()) begin
          drive_address(request_items[address_index], request_select);
          address_index++;
        end else begin
          drive_idle();
        end
      end
      request_pending = 0;
    end
  end

  // Single checked transfers
  bit single_write;
  logic [11:0] single_address;
  logic [2:0] single_size;
  logic [31:0] single_wdata;
  logic [31:0] single_rdata;
  bit single_expect_error;
  bit single_compare;
  logic [31:0] single_expected;
  string single_what;
  bit single_pending = 0;

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                          input bit expect_error, input logic [2:0] size = 3'b010);
    single_write = write;
    single_address = address;
    single_size = size;
    single_wdata = wdata;
    single_expect_error = expect_error;
    single_compare = 0;
    single_pending = 1;
    wait (!single_pending);
    rdata = single_rdata;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    transfer(1, address, data, unused, 0);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    transfer(0, address, '0, data, 0);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, string what);
    single_write = 0;
    single_address = address;
    single_size = 3'b010;
    single_wdata = '0;
    single_expect_error = 0;
    single_compare = 1;
    single_expected = expected;
    single_what = what;
    single_pending = 1;
    wait (!single_pending);
  endtask

  task automatic write_error(logic [11:0] address, logic [31:0] data, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    transfer(1, address, data, unused, 1, size);
  endtask

  task automatic read_error(logic [11:0] address, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    transfer(0, address, '0, unused, 1, size);
  endtask

  // Check single transfers
  initial begin
    forever begin
      transfer_t items[$];
      transfer_t item;
      wait (single_pending);
      items = {};
      item = '{write: single_write, address: single_address, size: single_size, wdata: single_wdata, rdata: '0, error: 0,
               waits: 0, end_edge: 0};
      items.push_back(item);
      run(items);
      single_rdata = items[0].rdata;
      check(items[0].error == single_expect_error, $sformatf("%s of 0x%03h answered %s, expected %s",
            single_write ? "write" : "read", single_address, items[0].error ? "ERROR" : "OKAY",
            single_expect_error ? "ERROR" : "OKAY"));
      if (items[0].error)
        check(items[0].waits == 0, $sformatf("ERROR at 0x%03h came after %0d wait states", single_address, items[0].waits));
      if (single_compare) check_value(items[0].rdata, single_expected, single_what);
      single_pending = 0;
    end
  end

  // Write with hsel low
  task automatic write_unselected(logic [11:0] address, logic [31:0] data);
    transfer_t items[$];
    transfer_t item;
    item = '{write: 1, address: address, size: 3'b010, wdata: data, rdata: '0, error: 0, waits: 0, end_edge: 0};
    items.push_back(item);
    run(items, 0);
  endtask

endmodule
