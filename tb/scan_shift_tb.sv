// Scan shift through every chain of a trig_top netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          smp_out_valid, trg_valid, reg_ack;
  wire  [159:0] smp_out_data;
  wire  [3:0]   trg_lane;
  wire  [4:0]   trg_frac;
  wire  [31:0]  reg_rdata;

  trig_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .smp_in_valid (1'b0),
    .smp_in_data  (160'b0),
    .smp_out_valid(smp_out_valid),
    .smp_out_data (smp_out_data),
    .trg_valid    (trg_valid),
    .trg_lane     (trg_lane),
    .trg_frac     (trg_frac),
    .clk_reg      (clk_reg),
    .rst_reg_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int   length [CHAINS];
  bit   invert [CHAINS];
  logic pattern[CHAINS][];
  int   checked[CHAINS];
  int   wrong  [CHAINS];
  int   chains, cycles, longest;
  real  half_period;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    half_period = period_ns / 2;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN SHIFT FAIL: the bench needs +chains=%0d", CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = flag != 0;
      if (length[chain] > longest) longest = length[chain];
    end

    // A pseudo-random stream for each chain, so that a chain of the wrong
    // length, a swap between chains or a lost inversion cannot line up
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1ACE_0001 + chain * 32'h0101_0101;
      pattern[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) begin
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        pattern[chain][index] = state[0];
      end
    end

    // Shift: after rising edge n, scan_out[k] shows the bit loaded before
    // edge n - length + 1, through the chain's inversions
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(half_period);
      clk_core = 1;
      clk_reg = 1;
      #(half_period);
      clk_core = 0;
      clk_reg = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain] + 1;
        if (first < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][first] ^ invert[chain])) begin
          if (wrong[chain] < 4)
            $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b", chain, first,
                     scan_out[chain], cycle, pattern[chain][first] ^ invert[chain]);
          wrong[chain]++;
        end
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        string polarity;
        polarity = invert[chain] ? "inverted" : "upright";
        $display("chain %0d: %0d flops, %s, %0d bits out, %0d wrong", chain, length[chain], polarity,
                 checked[chain], wrong[chain]);
        if (wrong[chain] != 0 || checked[chain] <= length[chain]) failed++;
      end
      if (failed == 0) $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule
