`timescale 1ns / 1ps

module reset_xcheck_tb;
  import rl_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 400;
  localparam int REPORTED_ERRORS = 10;

  // clocks run from the start, resets and state begin unknown
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  logic                         key0_ready;
  logic                         key1_ready;
  logic                         result0_valid;
  logic                         result1_valid;
  logic [RESULT_WORD_WIDTH-1:0] result0_data;
  logic [RESULT_WORD_WIDTH-1:0] result1_data;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [REGISTER_WIDTH-1:0]    ahb_hrdata;
  logic                         irq;
  logic [SCAN_PORTS-1:0]        scan_out;

  route_lookup dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .key0_valid    (1'b0),
    .key1_valid    (1'b0),
    .key0_data     ({KEY_LINK_WIDTH{1'b0}}),
    .key1_data     ({KEY_LINK_WIDTH{1'b0}}),
    .key0_ready    (key0_ready),
    .key1_ready    (key1_ready),
    .result0_valid (result0_valid),
    .result1_valid (result1_valid),
    .result0_data  (result0_data),
    .result1_data  (result1_data),
    .result0_ready (1'b0),
    .result1_ready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ({AHB_ADDRESS_WIDTH{1'b0}}),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b000),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0000),
    .ahb_hwdata    ({REGISTER_WIDTH{1'b0}}),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_PORTS{1'b0}}),
    .scan_out      (scan_out)
  );

  // the fabric clock starts out of phase with the core clock
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // each reset for its minimum length, released between clock edges
  initial begin
    #0.1 rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    #0.1 rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric) rst_fabric_n = 1'b1;
  end

  // control outputs, sampled between the edges of both clocks
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string phase);
    string names = "";
    @(negedge clk_core);
    if ($isunknown(key0_ready))    names = {names, " key0_ready"};
    if ($isunknown(key1_ready))    names = {names, " key1_ready"};
    if ($isunknown(result0_valid)) names = {names, " result0_valid"};
    if ($isunknown(result1_valid)) names = {names, " result1_valid"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))     names = {names, " ahb_hresp"};
    if ($isunknown(irq))           names = {names, " irq"};
    samples++;
    if (names != "") begin
      unknowns++;
      if (unknowns <= REPORTED_ERRORS)
        $error("unknown control output %s at %0t:%s", phase, $time, names);
    end
  endtask

  // Sampling starts halfway through the core reset. Every level is cleared within five core
  // edges and four fabric edges of the assertion, so an unknown from then on is a fault.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (CORE_RESET_CYCLES / 2) @(posedge clk_core);
    while (rst_core_n !== 1'b1 || rst_fabric_n !== 1'b1)
      sample("in reset");
    repeat (CHECKED_CYCLES)
      sample("after reset");
    if (unknowns != 0)
      $fatal(1, "reset xcheck: FAIL, %0d of %0d samples with an unknown control output",
             unknowns, samples);
    $display("reset xcheck: PASS, %0d samples with every control output known", samples);
    $finish;
  end

endmodule
