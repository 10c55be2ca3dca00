// ============================================================================
// tb_axi_master.sv  AXI4-Lite master for the register port
// ============================================================================

`timescale 1ns/1ps

module tb_axi_master (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 2000;

  bit      busy;
  int      failures;
  realtime drive_delay;
  realtime edge_time;
  realtime write_done_time;
  realtime read_taken_time;

  initial begin
    awaddr   = 0;
    awprot   = 0;
    awvalid  = 0;
    wdata    = 0;
    wstrb    = 0;
    wvalid   = 0;
    bready   = 0;
    araddr   = 0;
    arprot   = 0;
    arvalid  = 0;
    rready   = 0;
    busy     = 0;
    failures = 0;
  end

  // --------------------------------------------------------------------------
  // Clock steps
  // --------------------------------------------------------------------------

  // The inputs hold their values from just before the edge, and the outputs
  // change only after drive_delay, away from the edge that samples them.
  task automatic tick();
    @(posedge clk);
    edge_time = $realtime;
    #(drive_delay);
  endtask

  // --------------------------------------------------------------------------
  // Access ownership
  // --------------------------------------------------------------------------

  task automatic acquire();
    while (busy)
      tick();
    busy = 1;
  endtask

  task automatic release_port();
    busy = 0;
  endtask

  task automatic timed_out(input string what);
    $display("ERROR: AXI %s timed out at %0.3f ns", what, $realtime);
    failures++;
  endtask

  // --------------------------------------------------------------------------
  // Handshake steps
  // --------------------------------------------------------------------------

  // Address and data may be offered apart; data_lead is how many cycles the
  // data goes ahead of the address (negative: behind).
  task automatic write_phase(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int data_lead);
    bit address_done = 0;
    bit data_done    = 0;
    int cycle        = 0;
    int address_at   = data_lead > 0 ? data_lead : 0;
    int data_at      = data_lead < 0 ? -data_lead : 0;

    while (!(address_done && data_done)) begin
      if (cycle == address_at && !address_done) begin
        awaddr  = address;
        awvalid = 1;
      end
      if (cycle == data_at && !data_done) begin
        wdata  = data;
        wstrb  = strobe;
        wvalid = 1;
      end
      tick();
      if (awvalid && awready) begin
        address_done = 1;
        awvalid      = 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid    = 0;
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        timed_out("write address or data");
        awvalid = 0;
        wvalid  = 0;
        return;
      end
    end
    write_done_time = edge_time;
  endtask

  task automatic response_phase(output logic [1:0] response);
    int cycle = 0;
    bready = 1;
    do begin
      tick();
      cycle++;
    end while (!bvalid && cycle < TIMEOUT);
    response = bresp;
    bready   = 0;
    if (cycle >= TIMEOUT)
      timed_out("write response");
  endtask

  task automatic read_phase(input logic [11:0] address);
    int cycle = 0;
    araddr  = address;
    arvalid = 1;
    do begin
      tick();
      cycle++;
    end while (!arready && cycle < TIMEOUT);
    arvalid         = 0;
    read_taken_time = edge_time;
    if (cycle >= TIMEOUT)
      timed_out("read address");
  endtask

  task automatic data_phase(output logic [31:0] data, output logic [1:0] response);
    int cycle = 0;
    rready = 1;
    do begin
      tick();
      cycle++;
    end while (!rvalid && cycle < TIMEOUT);
    data     = rdata;
    response = rresp;
    rready   = 0;
    if (cycle >= TIMEOUT)
      timed_out("read data");
  endtask

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       output logic [1:0] response,
                       input logic [3:0] strobe = 4'hF, input int data_lead = 0);
    acquire();
    tick();
    write_phase(address, data, strobe, data_lead);
    response_phase(response);
    release_port();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    acquire();
    tick();
    read_phase(address);
    data_phase(data, response);
    release_port();
  endtask

  // Read address and a complete write offered at the same edge
  task automatic write_with_read(input logic [11:0] write_address,
                                 input logic [31:0] write_data,
                                 input logic [11:0] read_address,
                                 output logic [31:0] read_data,
                                 output logic [1:0] read_response,
                                 output logic [1:0] write_response,
                                 output bit read_first);
    bit address_done = 0;
    bit data_done    = 0;
    bit read_done    = 0;
    bit read_back    = 0;
    bit write_back   = 0;
    int cycle        = 0;

    acquire();
    tick();
    awaddr     = write_address;
    awvalid    = 1;
    wdata      = write_data;
    wstrb      = 4'hF;
    wvalid     = 1;
    araddr     = read_address;
    arvalid    = 1;
    bready     = 1;
    rready     = 1;
    read_first = 0;
    while (!(read_back && write_back) && cycle < TIMEOUT) begin
      tick();
      cycle++;
      if (awvalid && awready) begin
        address_done = 1;
        awvalid      = 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid    = 0;
      end
      if (arvalid && arready) begin
        read_done       = 1;
        arvalid         = 0;
        read_taken_time = edge_time;
      end
      if (rvalid && rready && !read_back) begin
        read_back     = 1;
        read_data     = rdata;
        read_response = rresp;
        read_first    = !write_back;
        rready        = 0;
      end
      if (bvalid && bready && !write_back) begin
        write_back     = 1;
        write_response = bresp;
        bready         = 0;
      end
    end
    if (cycle >= TIMEOUT)
      timed_out("read and write in one cycle");
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
    bready  = 0;
    rready  = 0;
    release_port();
  endtask

  // Offer a read address from now until it is taken, for the first cycle
  // after a reset.
  task automatic read_when_ready(input logic [11:0] address, output logic [31:0] data,
                                 output logic [1:0] response, output realtime taken);
    acquire();
    read_phase(address);
    taken = read_taken_time;
    data_phase(data, response);
    release_port();
  endtask

endmodule
