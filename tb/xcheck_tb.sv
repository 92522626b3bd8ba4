`timescale 1ns/1ps
// Four-state check: no control output of trig_top is X or Z once both resets have acted
module xcheck_tb;
  reg          clk_core, clk_reg, rst_core_n, rst_reg_n;
  reg          smp_in_valid;
  reg  [159:0] smp_in_data;
  reg          reg_req, reg_write;
  reg  [7:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire         smp_out_valid, trg_valid, reg_ack;
  wire [159:0] smp_out_data;
  wire [3:0]   trg_lane;
  wire [4:0]   trg_frac;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

  real    core_period, reg_period;
  integer core_edges, reg_edges, checks, failures, phase, i, lane, value;
  reg [31:0] rdata;

  trig_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .smp_in_valid(smp_in_valid), .smp_in_data(smp_in_data),
    .smp_out_valid(smp_out_valid), .smp_out_data(smp_out_data), .trg_valid(trg_valid), .trg_lane(trg_lane),
    .trg_frac(trg_frac), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    core_period = 0.8;
    reg_period  = 10.0;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("reg_period_ns=%f", reg_period)) ;
    clk_core     = 0;
    clk_reg      = 0;
    rst_core_n   = 0;
    rst_reg_n    = 0;
    smp_in_valid = 0;
    smp_in_data  = 0;
    reg_req      = 0;
    reg_write    = 0;
    reg_addr     = 0;
    reg_wdata    = 0;
    scan_en      = 0;
    scan_in      = 0;
    core_edges   = 0;
    reg_edges    = 0;
    checks       = 0;
    failures     = 0;
    phase        = 0;
  end

  // clocks, clk_reg 0.173 ns after clk_core
  initial begin
    #(core_period);
    forever begin
      clk_core = 1;
      core_edges = core_edges + 1;
      #(core_period / 2) clk_core = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #(reg_period + 0.173);
    forever begin
      clk_reg = 1;
      reg_edges = reg_edges + 1;
      #(reg_period / 2) clk_reg = 0;
      #(reg_period / 2);
    end
  end

  // both domains have seen their reset pin low for three edges from here on
  function resets_acted;
    input dummy;
    resets_acted = core_edges > 3 && reg_edges > 3;
  endfunction

  always @(posedge clk_core) begin
    #(core_period * 0.9);
    if (resets_acted(0)) begin
      checks = checks + 1;
      if ((^{smp_out_valid, trg_valid, trg_lane, trg_frac, scan_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XCHECK FAIL t=%0t clk_core edge %0d: smp_out_valid %b trg_valid %b trg_lane %b trg_frac %b scan_out %b",
                   $time, core_edges, smp_out_valid, trg_valid, trg_lane, trg_frac, scan_out);
      end
    end
  end

  always @(posedge clk_reg) begin
    #(reg_period * 0.9);
    if (resets_acted(0)) begin
      checks = checks + 1;
      if ((^{reg_ack, reg_rdata, scan_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XCHECK FAIL t=%0t clk_reg edge %0d: reg_ack %b reg_rdata %h scan_out %b",
                   $time, reg_edges, reg_ack, reg_rdata, scan_out);
      end
    end
  end

  // samples: a square wave across the window, valid in about three cycles of four
  always @(posedge clk_core) begin
    #(core_period / 4);
    smp_in_valid = rst_core_n && ($random & 3) != 0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      value = ((core_edges * 16 + lane) / (5 + phase)) % 2 ? 300 : -300;
      smp_in_data[10*lane +: 10] = value + ($random % 40);
    end
  end

  // give up early: the first lines tell what is X
  always @(failures)
    if (failures > 10) begin
      $display("XCHECK FAIL %0d of %0d sampled edges", failures, checks);
      $finish;
    end

  task access;
    input        write;
    input [7:0]  addr;
    input [31:0] wdata;
    integer      waited;
    begin
      @(posedge clk_reg);
      #(reg_period / 4);
      reg_req   = 1;
      reg_write = write;
      reg_addr  = addr;
      reg_wdata = wdata;
      waited    = 0;
      @(posedge clk_reg);
      while (reg_ack !== 1'b1 && waited < 500) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      if (waited >= 500) begin
        failures = failures + 1;
        $display("XCHECK FAIL no acknowledge for address %h", addr);
      end
      rdata = reg_rdata;
      #(reg_period / 4);
      reg_req = 0;
    end
  endtask

  task reset_core;
    begin
      @(posedge clk_core);
      #(core_period / 4) rst_core_n = 0;
      repeat (8) @(posedge clk_core);
      #(core_period / 4) rst_core_n = 1;
    end
  endtask

  initial begin
    repeat (6) @(posedge clk_reg);
    #(reg_period / 4) rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
    @(posedge clk_core);
    #(core_period / 4) rst_core_n = 1;

    // every register, then settings that give events in each mode
    for (i = 0; i < 'h16; i = i + 1) access(0, i, 0);
    access(1, 'h02, -100);
    access(1, 'h03, 100);
    access(1, 'h04, 20);
    for (phase = 1; phase < 8; phase = phase + 3) begin
      access(1, 'h01, phase);
      access(1, 'h0F, 0);
      for (i = 0; i < 5; i = i + 1) begin
        access(1, 'h13, i * 7);
        access(0, 'h10 + i, 0);
      end
    end

    // each reset alone, then both
    reset_core;
    access(0, 'h10, 0);
    @(posedge clk_reg);
    #(reg_period / 4) rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    #(reg_period / 4) rst_reg_n = 1;
    access(0, 'h01, 0);
    access(1, 'h01, 3);
    access(1, 'h0F, 0);
    fork
      reset_core;
      begin
        @(posedge clk_reg);
        #(reg_period / 4) rst_reg_n = 0;
        repeat (4) @(posedge clk_reg);
        #(reg_period / 4) rst_reg_n = 1;
      end
    join
    for (i = 0; i < 'h16; i = i + 1) access(0, i, 0);
    repeat (40) @(posedge clk_core);

    if (failures == 0 && checks > 0) $display("XCHECK PASS %0d sampled edges", checks);
    else $display("XCHECK FAIL %0d of %0d sampled edges", failures, checks);
    $finish;
  end
endmodule
