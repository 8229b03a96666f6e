// ============================================================================
// lpm_ahb_master.sv
// AHB-Lite master for the register file
// ============================================================================

`timescale 1ns/1ps

module lpm_ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        checks_on,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata,

  output int          errors
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  longint  cycle = 0;
  int      reset_low_run = 0;
  int      reset_high_run = 1000;
  int      reset_edge = 1000;
  int      pulse_edges = 1000;
  bit      error_first = 0;
  bit      ready_steady = 0;
  realtime last_edge = 0;
  int      wait_states = 0;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = WORD;
    ahb_hwdata = 0;
    errors = 0;
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 12)
      $display("ERROR ahb cycle %0d: %s", cycle, what);
  endfunction

  // ==========================================================================
  // Reset and response checks
  // ==========================================================================

  // Assertion goes through both synchronizer stages: counting the first edge
  // that samples fabric_rst_n low as edge 1, hreadyout keeps its value at
  // edges 1 and 2 and is low from edge 3.
  always @(posedge fabric_clk) begin
    bit in_reset;
    int late;

    cycle++;
    last_edge = $realtime;
    if (fabric_rst_n !== 1'b1) begin
      reset_low_run++;
      reset_high_run = 0;
    end else begin
      reset_high_run++;
      reset_low_run = 0;
    end
    if (reset_low_run == 1)
      reset_edge = 1;
    else if (reset_edge < 1000)
      reset_edge++;
    if (reset_low_run > 0)
      pulse_edges = reset_low_run;

    // A pin seen low at one edge only is held in reset for a second cycle,
    // so its release comes one edge later
    late = (pulse_edges == 1) ? 1 : 0;
    in_reset = reset_edge >= 3 && (reset_low_run > 0 || reset_high_run <= 2 + late);

    if (checks_on) begin
      if ((reset_edge == 1 || reset_edge == 2) && ready_steady && ahb_hreadyout !== 1'b1 &&
          ahb_hresp !== 1'b1)
        fail($sformatf("ahb_hreadyout low at edge %0d of a fabric reset, ahead of the synchronized reset",
                       reset_edge));
      if (in_reset && reset_low_run > 0 && ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout not low in fabric reset");
      if (in_reset && reset_low_run == 0 && ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout rose before the second edge after fabric reset");
      if (reset_high_run == 3 + late && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not high after the second edge after fabric reset");
      if (reset_high_run >= 3 + late) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("ahb_hreadyout or ahb_hresp unknown");
        if (ahb_hreadyout !== 1'b1 && ahb_hresp !== 1'b1)
          fail("wait state on the register file");
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !error_first)
          fail("one-cycle ERROR response");
      end
    end
    error_first = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
    if (reset_low_run == 0 && reset_edge > 2)
      ready_steady = checks_on && reset_high_run >= 3 + late;
  end

  always @(ahb_hreadyout)
    if (checks_on && $realtime != last_edge)
      fail($sformatf("ahb_hreadyout changed to %b at %0.3f ns, between fabric_clk edges (last edge %0.3f ns)",
                     ahb_hreadyout, $realtime, last_edge));

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Inputs change on the falling edge, half a cycle from where they are sampled
  task automatic address_phase(input logic [11:0] address, input bit write,
                               input logic [2:0] size);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  task automatic bus_idle(input logic [31:0] wdata);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
  endtask

  // End of a data phase: OKAY, or the two cycles of ERROR. A fabric reset
  // stretches a data phase that it meets; the checks above hold every other
  // one to no wait state.
  task automatic data_phase_end(output logic [31:0] rdata, output bit error_response);
    @(posedge fabric_clk);
    wait_states = 0;
    while (ahb_hreadyout === 1'b0 && ahb_hresp !== 1'b1 && wait_states < 1000) begin
      @(posedge fabric_clk);
      wait_states++;
    end
    rdata = ahb_hrdata;
    error_response = 0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY on a completed transfer");
    end else if (ahb_hresp === 1'b1) begin
      @(posedge fabric_clk);
      error_response = 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail("ERROR response not two cycles");
    end else begin
      fail($sformatf("transfer not completed after %0d wait states", wait_states));
    end
  endtask

  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error_response);
    address_phase(address, write, size);
    do
      @(posedge fabric_clk);
    while (ahb_hready !== 1'b1);
    bus_idle(wdata);
    data_phase_end(rdata, error_response);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error_response;
    transfer(address, 1'b1, WORD, data, rdata, error_response);
    if (error_response)
      fail($sformatf("ERROR on a word write to %03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    transfer(address, 1'b0, WORD, 32'h0, data, error_response);
    if (error_response)
      fail($sformatf("ERROR on a word read of %03h", address));
  endtask

  // Two transfers in consecutive cycles, the second pipelined on the first
  task automatic transfer_pair(input logic [11:0] first_address, input bit first_write,
                               input logic [31:0] first_data,
                               input logic [11:0] second_address, input bit second_write,
                               input logic [31:0] second_data, output logic [31:0] rdata);
    logic [31:0] unused;
    bit          error_response;
    address_phase(first_address, first_write, WORD);
    do
      @(posedge fabric_clk);
    while (ahb_hready !== 1'b1);
    address_phase(second_address, second_write, WORD);
    ahb_hwdata = first_data;
    data_phase_end(unused, error_response);
    if (error_response)
      fail("ERROR on the first of two transfers");
    bus_idle(second_data);
    data_phase_end(rdata, error_response);
    if (error_response)
      fail("ERROR on the second of two transfers");
  endtask

  // ==========================================================================
  // Write stream
  // ==========================================================================

  // Writes to one address in every cycle until stream_stop is set. A word
  // put in the insert queue goes out in place of the next one.
  logic [11:0] insert_address [$];
  logic [31:0] insert_data [$];
  bit          stream_stop = 0;
  realtime     inserted_at = 0;

  function automatic void insert(input logic [11:0] address, input logic [31:0] data);
    insert_address.push_back(address);
    insert_data.push_back(data);
  endfunction

  task automatic write_stream(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [31:0] previous;
    bit          previous_inserted;
    bit          error_response;

    stream_stop = 0;
    previous = data;
    previous_inserted = 0;
    address_phase(address, 1'b1, WORD);
    do
      @(posedge fabric_clk);
    while (ahb_hready !== 1'b1);

    while (!stream_stop) begin
      logic [11:0] next_address;
      logic [31:0] next_data;
      bit          next_inserted;
      next_inserted = (insert_address.size() > 0);
      if (next_inserted) begin
        next_address = insert_address.pop_front();
        next_data = insert_data.pop_front();
      end else begin
        next_address = address;
        next_data = data;
      end
      address_phase(next_address, 1'b1, WORD);
      ahb_hwdata = previous;
      data_phase_end(unused, error_response);
      if (error_response)
        fail("ERROR on a streamed write");
      if (previous_inserted)
        inserted_at = $realtime;
      previous = next_data;
      previous_inserted = next_inserted;
    end

    bus_idle(previous);
    data_phase_end(unused, error_response);
    if (error_response)
      fail("ERROR on a streamed write");
    if (previous_inserted)
      inserted_at = $realtime;
  endtask

endmodule
