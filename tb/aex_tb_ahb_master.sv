module aex_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import aex_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Outputs change this long after the edge, as a flop's would
  localparam real DRIVE_NS = 0.1;

  // ANOTHER SLAVE ON THE BUS
  // A bench slave at no address of the bridge, whose wait states hold HREADY low while
  // the bridge's next address phase waits on the bus.
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;

  assign hready = other_data_phase ? other_ready : hreadyout;

  logic checking = 1'b0;
  logic busy = 1'b0;
  logic data_phase = 1'b0;
  logic error_first_seen = 1'b0;
  int timeout_cycles = 4000;
  int unsigned last_wait_cycles = 0;
  int unsigned transfers = 0;
  int unsigned errors_seen = 0;

  initial begin
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
  end

  // One access. The caller is at a rising edge of hclk, or just after it, so the
  // address phase goes out in the cycle that starts there.
  task automatic access_now(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic error,
                            output logic aborted);
    read_data = 32'h0;
    error = 1'b0;
    aborted = 1'b0;
    if (busy) begin
      tb_error("AHB master used by two processes at once");
    end
    busy = 1'b1;

    // address phase
    #(DRIVE_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    @(posedge hclk);
    if (!hresetn) begin
      aborted = 1'b1;
    end else if (hreadyout !== 1'b1) begin
      tb_error($sformatf("AHB address phase of %h met HREADYOUT %b", address, hreadyout));
    end

    // data phase
    data_phase = !aborted;
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    finish_access(write, address, aborted, read_data, error, aborted);
  endtask

  task automatic finish_access(input logic write, input logic [11:0] address, input logic aborted_before,
                               output logic [31:0] read_data, output logic error, output logic aborted);
    int waited;
    read_data = 32'h0;
    error = 1'b0;
    aborted = aborted_before;
    waited = 0;
    while (!aborted) begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1'b1;
      end else if (hreadyout === 1'b1) begin
        read_data = hrdata;
        error = hresp;
        break;
      end else if (waited > timeout_cycles) begin
        tb_error($sformatf("AHB access to %h hung for %0d cycles", address, waited));
        aborted = 1'b1;
      end
    end
    data_phase = 1'b0;
    last_wait_cycles = waited;
    transfers++;
    if (error) begin
      errors_seen++;
    end
    if (!write && !error && !aborted && $isunknown(read_data)) begin
      tb_error($sformatf("AHB read of %h returned unknown bits %h", address, read_data));
    end
    busy = 1'b0;
  endtask

  // An access to the other slave, whose data phase takes the given wait states, and
  // behind it an access to the bridge, whose address phase waits for HREADY.
  task automatic access_behind_other(input int waits, input logic write, input logic [11:0] address,
                                     input logic [31:0] write_data, output logic [31:0] read_data,
                                     output logic error, output logic aborted);
    if (busy) begin
      tb_error("AHB master used by two processes at once");
    end
    busy = 1'b1;
    aborted = 1'b0;

    // address phase to the other slave
    #(DRIVE_NS);
    hsel = 1'b0;
    haddr = 12'hFFC;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);

    // its data phase, with the bridge's address phase held
    #(DRIVE_NS);
    other_data_phase = 1'b1;
    other_ready = 1'b0;
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    repeat (waits) begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
      end else if (hreadyout !== 1'b1) begin
        tb_error($sformatf("the bridge answered an address phase of %h that HREADY held low", address));
      end
      #(DRIVE_NS);
    end
    other_ready = 1'b1;
    @(posedge hclk);

    // the bridge's data phase
    data_phase = !aborted;
    #(DRIVE_NS);
    other_data_phase = 1'b0;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    finish_access(write, address, aborted, read_data, error, aborted);
  endtask

  // ACCESS SERVER
  // The program posts an access between two edges, and this process starts it at the
  // next rising edge. A simulator may not settle the design's logic after a write made
  // from a class, so every pin is driven from here.
  logic request_valid = 1'b0;
  int request_waits = 0;
  logic request_write = 1'b0;
  logic [11:0] request_address = 12'h0;
  logic [31:0] request_data = 32'h0;
  logic [2:0] request_size = 3'd2;
  int unsigned requests_done = 0;
  logic [31:0] result_data = 32'h0;
  logic result_error = 1'b0;
  logic result_aborted = 1'b0;

  initial begin
    forever begin
      @(posedge hclk);
      if (request_valid) begin
        logic [31:0] read_data;
        logic error;
        logic aborted;
        request_valid = 1'b0;
        if (request_waits > 0) begin
          access_behind_other(request_waits, request_write, request_address, request_data, read_data, error, aborted);
        end else begin
          access_now(request_write, request_address, request_data, request_size, read_data, error, aborted);
        end
        result_data = read_data;
        result_error = error;
        result_aborted = aborted;
        requests_done++;
      end
    end
  end

  function automatic void post(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                               input logic [2:0] size, input int waits);
    request_waits = waits;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    request_valid = 1'b1;
  endfunction

  // PROTOCOL CHECKS
  always @(posedge hclk) begin
    if (checking && hresetn) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        tb_error($sformatf("AHB HREADYOUT %b HRESP %b unknown", hreadyout, hresp));
      end
      if (hreadyout === 1'b1 && hresp === 1'b1 && !error_first_seen) begin
        tb_error("AHB ERROR response without its first cycle");
      end
      error_first_seen = (hreadyout === 1'b0 && hresp === 1'b1);
    end else begin
      error_first_seen = 1'b0;
    end
  end

  // Checked mid-cycle, where the data phase flag doesn't move
  always @(negedge hclk) begin
    if (checking && hresetn && !data_phase && !busy) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        tb_error($sformatf("AHB HREADYOUT %b HRESP %b with no transfer in its data phase", hreadyout, hresp));
      end
    end
  end

endmodule
