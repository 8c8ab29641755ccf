`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire [31:0] cancel_data;
  wire        cancel_valid;
  wire        cancel_tag;
  wire [7:0]  ring_out_data;
  wire        ring_out_strobe;

  pimc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .basis_data      (64'd0),
    .basis_valid     (1'b0),
    .basis_tag       (1'b0),
    .rx_data         (32'd0),
    .rx_valid        (1'b0),
    .rx_tag          (1'b0),
    .cancel_data     (cancel_data),
    .cancel_valid    (cancel_valid),
    .cancel_tag      (cancel_tag),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .ring_in_data    (8'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int       length [CHAINS];
  bit       invert [CHAINS];
  bit       sent [CHAINS][MAX_CYCLES];
  logic     seen [CHAINS][MAX_CYCLES];
  int       cycles;
  int       longest;
  bit [31:0] lfsr [CHAINS];

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int given_length;
      int given_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), given_invert)) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", i);
        $finish;
      end
      length[i] = given_length;
      invert[i] = given_invert[0];
      longest = length[i] > longest ? length[i] : longest;
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // shift in at each falling edge, read what the last rising edge brought out
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t > 0) begin
          seen[i][t - 1] = scan_out[i];
        end
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        sent[i][t] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
    end
    @(negedge clk);
    for (int i = 0; i < CHAINS; i++) begin
      seen[i][cycles - 1] = scan_out[i];
    end

    // compare once each chain is flushed
    begin
      int failed_chains;
      failed_chains = 0;
      for (int i = 0; i < CHAINS; i++) begin
        int errors;
        int first_error;
        int checked;
        errors = 0;
        first_error = -1;
        checked = 0;
        for (int t = length[i] - 1; t < cycles; t++) begin
          if (seen[i][t] !== (sent[i][t - length[i] + 1] ^ invert[i])) begin
            if (errors == 0) begin
              first_error = t;
            end
            errors++;
          end
          checked++;
        end
        if (errors == 0) begin
          $display("chain %0d: PASS, %0d bits through %0d flops, %0s", i, checked, length[i],
                   invert[i] ? "inverted" : "not inverted");
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, first at cycle %0d (%0s)", i, errors, checked,
                   first_error, delay_found(i));
          failed_chains++;
        end
      end
      if (failed_chains == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      end
    end
    $finish;
  end

  // the delay and polarity that the chain shows, for the report
  function automatic string delay_found(int i);
    for (int delay = 1; delay <= longest + 8; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int t = delay - 1; t < cycles && match; t++) begin
          if (seen[i][t] !== (sent[i][t - delay + 1] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("behaves as %0d flops, %0s", delay, polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "no shift register behaviour";
  endfunction

endmodule
