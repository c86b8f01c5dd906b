// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;
  localparam real HALF_PERIOD = 2.5;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] tx_data;
  wire ring_out_valid;
  wire [43:0] ring_out_data;

  // Run every clock at the 200 MHz shift rate
  oshogbo_rtm dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .rx_clk         (shift_clk),
    .rx_rst_n       (1'b1),
    .rx_data        (64'h0),
    .tx_clk         (shift_clk),
    .tx_rst_n       (1'b1),
    .tx_data        (tx_data),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (44'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  logic [CHAINS-1:0] sent [HISTORY];
  logic [CHAINS-1:0] received [HISTORY];
  logic [31:0] pattern [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1200;
    end
    if (cycles > HISTORY) begin
      $display("error: %0d cycles requested, the history holds %0d", cycles, HISTORY);
      $finish;
    end

    // Seed one pattern generator per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    $display("shift: %0d chains, %0d cycles at %.1f ns", CHAINS, cycles, 2.0 * HALF_PERIOD);

    // Drive each bit ahead of its rising edge and sample at the falling edge after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      sent[cycle] = scan_in;
      @(posedge shift_clk);
      @(negedge shift_clk);
      received[cycle] = scan_out;
      if (cycle % 200 == 0) begin
        $display("shift: cycle %0d", cycle);
        $fflush;
      end
    end

    // Find each chain's length from the first known bit, then compare every later bit
    // Copy each bit out of the history first, because Icarus misreads
    // $isunknown on a bit of an array element.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int length;
      int compared;
      int mismatches;
      logic inverted;
      logic bit_value;
      logic sent_bit;
      first = -1;
      for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
        bit_value = received[cycle][chain];
        if (!$isunknown(bit_value)) begin
          first = cycle;
        end
      end
      if (first < 0) begin
        $display("chain %0d length none", chain);
        continue;
      end
      length = first + 1;
      sent_bit = sent[0][chain];
      inverted = bit_value ^ sent_bit;
      compared = 0;
      mismatches = 0;
      for (int cycle = first; cycle < cycles; cycle++) begin
        bit_value = received[cycle][chain];
        sent_bit = sent[cycle - first][chain];
        compared++;
        if (bit_value !== (sent_bit ^ inverted)) begin
          mismatches++;
        end
      end
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d", chain, length, inverted, compared, mismatches);
    end
    $finish;
  end

endmodule
