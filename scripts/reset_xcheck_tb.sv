// Reset X-check testbench

`timescale 1ns/10fs

module reset_xcheck_tb;

  localparam real CORE_HALF = 0.47055;
  localparam real SERDES_HALF = 0.55355;
  localparam real RING_HALF = 5.0;
  localparam real RESET_NS = 50.0;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic resets_n = 1'b0;
  logic [63:0] rx_data = '0;
  wire [63:0] tx_data;
  wire ring_out_valid;
  wire [43:0] ring_out_data;
  wire [15:0] scan_out;

  oshogbo_rtm dut (
    .core_clk       (core_clk),
    .core_rst_n     (resets_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (resets_n),
    .rx_data        (rx_data),
    .tx_clk         (tx_clk),
    .tx_rst_n       (resets_n),
    .tx_data        (tx_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (resets_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (44'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // Run the clocks at their functional periods, out of phase
  always #(CORE_HALF) core_clk = ~core_clk;
  initial #0.2 forever #(SERDES_HALF) rx_clk = ~rx_clk;
  initial #0.45 forever #(SERDES_HALF) tx_clk = ~tx_clk;
  initial #0.7 forever #(RING_HALF) ring_clk = ~ring_clk;

  // Feed known line bits from a generator
  logic [63:0] line_pattern = 64'h0123_4567_89ab_cdef;
  always @(posedge rx_clk) begin
    line_pattern <= {line_pattern[62:0], line_pattern[63] ^ line_pattern[62] ^ line_pattern[60] ^ line_pattern[59]};
    rx_data <= line_pattern;
  end

  real window_ns;
  real released_ns;
  int tx_samples = 0;
  int tx_unknown = 0;
  real tx_first_ns = -1.0;
  int ring_samples = 0;
  int valid_unknown = 0;
  real valid_first_ns = -1.0;
  int data_unknown = 0;
  real data_first_ns = -1.0;
  logic checking = 1'b0;

  // Sample tx_data in the middle of each tx_clk cycle
  always @(negedge tx_clk) begin
    if (checking) begin
      tx_samples++;
      if ($isunknown(tx_data)) begin
        tx_unknown++;
        if (tx_first_ns < 0.0) begin
          tx_first_ns = $realtime;
          $display("xcheck: tx_data unknown at %.3f ns: %b", $realtime, tx_data);
        end
      end
    end
  end

  // Sample the ring outputs in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        valid_unknown++;
        if (valid_first_ns < 0.0) begin
          valid_first_ns = $realtime;
          $display("xcheck: ring_out_valid unknown at %.3f ns", $realtime);
        end
      end
      if ($isunknown(ring_out_data)) begin
        data_unknown++;
        if (data_first_ns < 0.0) begin
          data_first_ns = $realtime;
          $display("xcheck: ring_out_data unknown at %.3f ns: %b", $realtime, ring_out_data);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("window_ns=%f", window_ns)) begin
      window_ns = 500.0;
    end

    // Hold all four resets for their minimum length from an unknown start
    $display("xcheck: resets low for %.1f ns, then %.1f ns of checks", RESET_NS, window_ns);
    #(RESET_NS);
    resets_n = 1'b1;
    released_ns = $realtime;
    checking = 1'b1;
    $display("xcheck: resets released at %.3f ns", released_ns);

    // Report progress every 100 ns of the window
    for (int step = 1; step * 100.0 <= window_ns; step++) begin
      #100.0;
      $display("xcheck: %.0f ns after release, %0d unknown of %0d tx_data samples, %0d and %0d unknown of %0d ring samples",
               $realtime - released_ns, tx_unknown, tx_samples, valid_unknown, data_unknown, ring_samples);
    end
    #(window_ns - 100.0 * $floor(window_ns / 100.0));
    checking = 1'b0;

    $display("result tx_data samples %0d unknown %0d first %.3f", tx_samples, tx_unknown, tx_first_ns);
    $display("result ring_out_valid samples %0d unknown %0d first %.3f", ring_samples, valid_unknown, valid_first_ns);
    $display("result ring_out_data samples %0d unknown %0d first %.3f", ring_samples, data_unknown, data_first_ns);
    $finish;
  end

endmodule
