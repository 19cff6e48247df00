`timescale 1ns / 1ps

interface route_lookup_tb_if;
  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;

  logic        key_valid [2];
  logic [71:0] key_data [2];
  logic        key_ready [2];
  logic        result_valid [2];
  logic [31:0] result_data [2];
  logic        result_ready [2];

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
endinterface
