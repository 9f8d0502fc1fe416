// Scan shift bench of the gate-level netlist, run by scripts/scan_shift_sim.py
`timescale 1ns/1ps

module eja_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // Both clocks at 100 MHz in mode shift
  logic shift_clk = 1'b0;

  always #5 shift_clk = ~shift_clk;

  // Functional inputs idle, resets released
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [79:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  eja dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .pclk(shift_clk),
    .presetn(1'b1),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected length and inversion of each chain
  int length [CHAINS];
  int parity [CHAINS];
  int cycles;
  logic [CHAINS-1:0] active;

  bit sent [CHAINS][MAX_CYCLES];
  bit level [CHAINS];
  logic [30:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int transitions [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    logic expected;

    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +chains=FILE +cycles=N [+active=MASK]");
    end
    if (!$value$plusargs("active=%h", active)) begin
      active = '1;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d shift cycles", MAX_CYCLES);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, length[chain], parity[chain]) != 3 || index != chain) begin
        $fatal(1, "%s: no line for chain %0d", path, chain);
      end
      if (length[chain] < 1 || length[chain] >= cycles) begin
        $fatal(1, "chain %0d: length %0d does not fit %0d shift cycles", chain, length[chain], cycles);
      end
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5A5A_0001 + 31'h0135_79BD * chain;
      level[chain] = 1'b0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      transitions[chain] = 0;
    end

    // shift
    // The level of each active chain toggles with probability 1/4 per cycle, drawn from its
    // own PRBS31. That keeps the switching, and so the run time, of the zero-delay netlist
    // down, while every transition still shows a length error at scan_out. Inactive chains
    // shift 0 and are left to another run.
    @(negedge shift_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        repeat (2) begin
          lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        end
        level[chain] = active[chain] & (level[chain] ^ (lfsr[chain][1:0] == 2'd0));
        scan_in[chain] = level[chain];
        sent[chain][cycle] = level[chain];
      end
      @(posedge shift_clk);
      #2;

      // Bit c entered at edge c and leaves the chain after edge c + length - 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (active[chain] && cycle >= length[chain] - 1) begin
          index = cycle - length[chain] + 1;
          expected = sent[chain][index] ^ parity[chain][0];
          compared[chain]++;
          if (index > 0 && sent[chain][index] != sent[chain][index - 1]) begin
            transitions[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain]) begin
        $display("chain %0d length %0d parity %0d compared %0d transitions %0d mismatches %0d first_mismatch %0d",
                 chain, length[chain], parity[chain], compared[chain], transitions[chain], mismatches[chain],
                 first_mismatch[chain]);
      end
    end
    $display("shift cycles %0d", cycles);
    $finish;
  end

endmodule
