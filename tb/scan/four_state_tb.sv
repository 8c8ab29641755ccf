`timescale 1ps/1ps

module four_state_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  wire [31:0] cancel_data;
  wire        cancel_valid;
  wire        cancel_tag;
  wire [7:0]  ring_out_data;
  wire        ring_out_strobe;
  wire [7:0]  scan_out;

  pimc dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // 941 ps and 10 ns
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end
  always #5000 ring_clk = ~ring_clk;

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("%0t ps: %0s is %b", $time, name, value);
      end
      unknown++;
    end
    samples++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("cancel_valid", cancel_valid);
      check("cancel_tag", cancel_tag);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check("ring_out_strobe", ring_out_strobe);
    end
  end

  // both resets asserted from time zero, released together, then checked to the end
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge clk);
    #1;
    $display("cancel_valid %b, cancel_tag %b, ring_out_strobe %b at %0t ps", cancel_valid, cancel_tag,
             ring_out_strobe, $time);
    if (unknown == 0 && samples > 0) begin
      $display("FOUR STATE PASS: %0d samples of the control outputs known after reset", samples);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end

endmodule
