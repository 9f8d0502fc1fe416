// Four-state bench of the control outputs after reset, run by scripts/four_state_sim.py
`timescale 1ns/1ps

module eja_xcheck_tb;

  localparam int CORE_CYCLES_AFTER_RESET = 500;
  localparam int APB_TIMEOUT = 24;

  // Clocks, pclk on its own phase
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Ports, stream ports idle
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [79:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  eja dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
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

  // Unknown counts, from the end of each reset
  localparam int SIGNALS = 9;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  function automatic string name(input int signal);
    case (signal)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "m_axis_tuser";
      4: return "scan_out";
      5: return "apb_pready";
      6: return "apb_pslverr";
      7: return "m_axis_tdata_while_tvalid";
      default: return "apb_prdata_while_pready";
    endcase
  endfunction

  function automatic void sample(input int signal, input logic unknown_now);
    samples[signal]++;
    if (unknown_now) begin
      if (unknown[signal] == 0) begin
        first_unknown[signal] = $realtime;
      end
      unknown[signal]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      sample(0, $isunknown(s_axis_tready));
      sample(1, $isunknown(m_axis_tvalid));
      sample(2, $isunknown(m_axis_tlast));
      sample(3, $isunknown(m_axis_tuser));
      sample(4, $isunknown(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        sample(7, $isunknown(m_axis_tdata));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      sample(5, $isunknown(apb_pready));
      sample(6, $isunknown(apb_pslverr));
      if (apb_pready === 1'b1) begin
        sample(8, $isunknown(apb_prdata));
      end
    end
  end

  // APB access, reported as a line for the script
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'd0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready === 1'b1) begin
      $display("apb %0s 0x%04h data 0x%08h error %b waits %0d", write ? "write" : "read", address,
               write ? data : apb_prdata, apb_pslverr, waits);
    end else begin
      $display("apb %0s 0x%04h timeout pready %b after %0d cycles", write ? "write" : "read", address,
               apb_pready, waits);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    bit no_reset;
    int core_reset_cycles;
    realtime released;

    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 40;
    end
    for (int signal = 0; signal < SIGNALS; signal++) begin
      samples[signal] = 0;
      unknown[signal] = 0;
      first_unknown[signal] = 0;
    end

    // Power-up: both resets are asserted together, and the core reset is held until the
    // bridge reset has seen four pclk cycles, as the power-up rule of the specification asks.
    // A shorter core reset is only allowed once both sides are out of their first reset.
    if (!no_reset) begin
      core_rst_n = 1'b0;
      presetn = 1'b0;
    end
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
    join
    released = $realtime;
    $display("reset %0s, core reset %0d core_clk cycles, bridge reset 4 pclk cycles, last release at %0.1f ns",
             no_reset ? "never asserted" : "asserted", core_reset_cycles, released);

    // An access in the first pclk cycle after the reset, then a write, its read-back and the ID
    apb_access(1'b0, 16'h0000, 32'd0);
    repeat (20) @(posedge pclk);
    apb_access(1'b1, 16'h0030, 32'h0000_005A);
    apb_access(1'b0, 16'h0030, 32'd0);
    apb_access(1'b0, 16'h0000, 32'd0);

    // idle to the end of the window
    while ($realtime < released + CORE_CYCLES_AFTER_RESET) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge pclk);

    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("output %s samples %0d unknown %0d first_unknown_ns %0.1f", name(signal), samples[signal],
               unknown[signal], first_unknown[signal]);
    end
    $finish;
  end

endmodule
