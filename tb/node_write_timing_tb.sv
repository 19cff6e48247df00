`timescale 1ns / 1ps

// Testbench of route_lookup for node writes among lookups: the top-level testbench's environment
// with the runs of node_write_timing_pkg. Plusargs: +test=gaps or +test=full_load, +seed=N,
// +period_ns, +fabric_period_ns, +watchdog_ns.
module node_write_timing_tb;
  import lookup_model_pkg::*;
  import node_write_timing_pkg::*;

  route_lookup_tb_if bus ();
  node_write_timing_env env;

  string test_name = "gaps";
  int seed = 1;
  real core_period_ns = 1.0;
  real fabric_period_ns = 2.0;
  real fabric_phase_ns = 0.0;
  real watchdog_ns = 1000000.0;
  logic [rl_pkg::SCAN_PORTS-1:0] scan_out;
  logic other_slave = 1'b0;

  route_lookup dut (
    .clk_core      (bus.clk_core),
    .rst_core_n    (bus.rst_core_n),
    .clk_fabric    (bus.clk_fabric),
    .rst_fabric_n  (bus.rst_fabric_n),
    .key0_valid    (bus.key_valid[0]),
    .key0_data     (bus.key_data[0]),
    .key0_ready    (bus.key_ready[0]),
    .key1_valid    (bus.key_valid[1]),
    .key1_data     (bus.key_data[1]),
    .key1_ready    (bus.key_ready[1]),
    .result0_valid (bus.result_valid[0]),
    .result0_data  (bus.result_data[0]),
    .result0_ready (bus.result_ready[0]),
    .result1_valid (bus.result_valid[1]),
    .result1_data  (bus.result_data[1]),
    .result1_ready (bus.result_ready[1]),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hburst    (bus.ahb_hburst),
    .ahb_hprot     (bus.ahb_hprot),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_hrdata    (bus.ahb_hrdata),
    .irq           (bus.irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // a transfer to another slave has no wait states
  assign bus.ahb_hready = other_slave ? 1'b1 : bus.ahb_hreadyout;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    bus.clk_core = 1'b0;
    bus.clk_fabric = 1'b0;
    bus.rst_core_n = 1'b1;
    bus.rst_fabric_n = 1'b1;
    for (int s = 0; s < 2; s++) begin
      bus.key_valid[s] = 1'b0;
      bus.key_data[s] = '0;
      bus.result_ready[s] = 1'b0;
    end
    bus.ahb_hsel = 1'b0;
    bus.ahb_haddr = '0;
    bus.ahb_htrans = HTRANS_IDLE;
    bus.ahb_hwrite = 1'b0;
    bus.ahb_hsize = 3'd2;
    bus.ahb_hburst = 3'd0;
    bus.ahb_hprot = 4'b0011;
    bus.ahb_hwdata = '0;

    // the fabric clock starts a quarter of a core period after the core clock, so that no edges
    // of the two clocks meet
    fabric_phase_ns = core_period_ns / 4.0;
    $display("test %s seed %0d core period %0.3f ns fabric period %0.3f ns phase %0.3f ns",
             test_name, seed, core_period_ns, fabric_period_ns, fabric_phase_ns);

    env = new(bus, test_name, seed, core_period_ns, fabric_period_ns);

    fork
      forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
      begin
        #(fabric_phase_ns);
        forever #(fabric_period_ns / 2.0) bus.clk_fabric = ~bus.clk_fabric;
      end
      begin
        #(watchdog_ns);
        env.fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
      env.main();
    join_none
  end

  always @(negedge bus.rst_core_n)
    if (env != null)
      env.core_reset_fell();

  always @(posedge bus.rst_core_n)
    if (env != null)
      env.core_reset_rose();

  always @(negedge bus.rst_fabric_n)
    if (env != null)
      env.fabric_reset_fell();

  always @(posedge bus.clk_core) begin
    if (env != null) begin
      env.core_edge();
      for (int s = 0; s < 2; s++) begin
        bus.key_valid[s] <= env.drive_key_valid[s];
        bus.key_data[s] <= env.drive_key_data[s];
        bus.result_ready[s] <= env.drive_result_ready[s];
      end
    end
  end

  always @(posedge bus.clk_fabric) begin
    if (env != null) begin
      env.fabric_edge();
      env.ahb.step(bus.rst_fabric_n, bus.ahb_hready, bus.ahb_hresp, bus.ahb_hrdata);
      bus.ahb_hsel <= env.ahb.hsel;
      bus.ahb_haddr <= env.ahb.haddr;
      bus.ahb_htrans <= env.ahb.htrans;
      bus.ahb_hwrite <= env.ahb.hwrite;
      bus.ahb_hsize <= env.ahb.hsize;
      bus.ahb_hburst <= env.ahb.hburst;
      bus.ahb_hwdata <= env.ahb.hwdata;
      other_slave <= env.ahb.other_slave;
    end
  end

endmodule
