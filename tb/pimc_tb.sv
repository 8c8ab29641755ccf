module pimc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint LATENCY = 16;
  localparam longint LATENCY_BOUND = 18;
  localparam longint RING_RESPONSE_LIMIT = 600;
  localparam longint RING_QUIET = 40;
  localparam int REPORT_LIMIT = 20;
  localparam real LANDING_MARGIN_NS = 0.1;

  typedef string words_t [$];

  typedef struct {
    longint sampled;
    logic   tag;
    logic   [31:0] data;
  } expected_t;

  typedef struct {
    longint     start;
    logic [7:0] bytes [8];
  } packet_t;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  real period_ns = 0.941;
  bit  clock_stopped = 1'b0;
  real ring_period_ns = 10.0;
  // offset so that the ring edges never start aligned with the core edges
  real ring_phase_ns = 3.217;
  real drive_ns;
  real ring_drive_ns = 1.5;

  longint cycle = 0;
  longint ring_cycle = 0;
  longint core_aligned = -1;
  longint ring_aligned = -1;
  real    core_edge_ns = 0.0;
  real    core_step_ns = 1.0;
  real    ring_edge_ns = 0.0;

  // ports
  logic [63:0] basis_data = '0;
  logic        basis_valid = 1'b0;
  logic        basis_tag = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_tag = 1'b0;
  logic [31:0] cancel_data;
  logic        cancel_valid;
  logic        cancel_tag;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_strobe = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_strobe;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pimc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .basis_data      (basis_data),
    .basis_valid     (basis_valid),
    .basis_tag       (basis_tag),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_tag          (rx_tag),
    .cancel_data     (cancel_data),
    .cancel_valid    (cancel_valid),
    .cancel_tag      (cancel_tag),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string  test_name = "";
  words_t commands [$];
  bit     parse_error = 1'b0;
  longint cycle_limit = 0;
  int     samples = 0;
  int     outputs = 0;
  int     ring_operations = 0;
  int     mismatches = 0;
  bit     finished = 1'b0;

  expected_t pending [$];
  bit        forbidden [longint];
  longint    last_due = 0;
  longint    latency_max = 0;
  longint    first_output = -1;
  longint    last_output = -1;

  packet_t ring_packets [$];
  int      fragment_count = 0;
  logic [7:0] fragment [8];

  longint previous_sample = 0;
  longint accept_edge = 0;
  int     command_position = 0;
  longint landing_countdown = 0;
  longint landing_anchor = 0;
  bit     ring_background = 1'b0;
  bit     reset_since_sample = 1'b1;
  longint ring_ready = 0;
  bit     core_checks = 1'b0;
  bit     ring_checks = 1'b0;
  logic [1:0] core_sync = 2'b11;
  logic [1:0] ring_sync = 2'b11;
  logic       core_in_reset = 1'b0;
  logic       ring_in_reset = 1'b0;
  logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;
  bit          quiet_inputs = 1'b0;

  function automatic void fail(string text);
    if (mismatches < REPORT_LIMIT) begin
      $display("BENCH MISMATCH %s", text);
    end
    mismatches++;
  endfunction

  function automatic void finish_run();
    real per_sample;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (outputs > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "workload" && outputs > 1) begin
      per_sample = real'(last_output - first_output) / real'(outputs - 1);
      $display("FIGURE cycles_per_sample %.2f", per_sample);
    end
    $display("samples %0d, outputs compared %0d, ring operations %0d, mismatches %0d",
             samples, outputs, ring_operations, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void abort(string text);
    fail(text);
    finish_run();
  endfunction

  // clocks, reset mirrors and monitors
  // the monitors run in the clock loops at the falling edge, well clear of the launching edge
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        wait (!clock_stopped);
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        drive_ns = $floor(period_ns * 200.0) / 1000.0;
        #(period_ns - high_ns);
        cycle = cycle + 1;
        core_step_ns = $realtime - core_edge_ns;
        core_edge_ns = $realtime;
        core_in_reset = !core_sync[1];
        core_sync = {core_sync[0], rst_n};
        clk = 1'b1;
        #(drive_ns / 2.0);
        scramble_inputs();
        #(high_ns - drive_ns / 2.0);
        clk = 1'b0;
        core_monitor();
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_cycle = ring_cycle + 1;
          ring_edge_ns = $realtime;
          ring_in_reset = !ring_sync[1];
          ring_sync = {ring_sync[0], ring_rst_n};
          ring_clk = 1'b1;
          #(ring_period_ns / 2.0);
          ring_clk = 1'b0;
          ring_monitor();
          #(ring_period_ns / 2.0);
        end
      end
    join_none
  end

  function automatic void scramble_inputs();
    noise = {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (!rx_valid && !basis_valid && !quiet_inputs) begin
      rx_data = noise[47:16];
      rx_tag = noise[3];
      basis_data = ~{noise[31:0], noise[63:32]};
      basis_tag = noise[7];
    end
  endfunction

  // output monitor
  function automatic void core_monitor();
    if (finished) begin
      return;
    end
    if (cycle_limit > 0 && cycle >= cycle_limit) begin
      abort($sformatf("watchdog: %0d cycles", cycle_limit));
      return;
    end
    if (!core_checks && core_in_reset) begin
      core_checks = 1'b1;
    end
    if (core_checks) begin
      check_outputs();
    end
  endfunction

  function automatic void check_outputs();
    longint latency;
    expected_t head;

    output_known : assert (!$isunknown({cancel_valid, cancel_tag, cancel_data}))
      else fail($sformatf("cycle %0d: unknown on cancel outputs", cycle));
    output_idle_zero : assert (cancel_valid || (cancel_data == '0 && cancel_tag == 1'b0))
      else fail($sformatf("cycle %0d: cancel_data %h cancel_tag %b while cancel_valid is low",
                          cycle, cancel_data, cancel_tag));
    output_reset_low : assert (!(core_in_reset && cancel_valid))
      else fail($sformatf("cycle %0d: cancel_valid high while the core is in reset", cycle));

    while (pending.size() > 0 && pending[0].sampled + LATENCY_BOUND < cycle) begin
      head = pending.pop_front();
      fail($sformatf("cycle %0d: no output for the sample at edge %0d (expected tag %0d data %h)",
                     head.sampled + LATENCY, head.sampled, head.tag, head.data));
    end

    if (cancel_valid !== 1'b1) begin
      return;
    end
    if (forbidden.exists(cycle)) begin
      fail($sformatf("cycle %0d: output %h tag %0d for the sample at edge %0d, which must give none",
                     cycle, cancel_data, cancel_tag, cycle - LATENCY));
      return;
    end
    if (pending.size() == 0 || pending[0].sampled >= cycle) begin
      fail($sformatf("cycle %0d: unexpected output %h tag %0d", cycle, cancel_data, cancel_tag));
      return;
    end

    head = pending.pop_front();
    latency = cycle - head.sampled;
    outputs++;
    if (first_output < 0) begin
      first_output = cycle;
    end
    last_output = cycle;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("cycle %0d: output of the sample at edge %0d came after %0d cycles",
                     cycle, head.sampled, latency));
    end
    if (cancel_tag !== head.tag || cancel_data !== head.data) begin
      fail($sformatf("cycle %0d: sample at edge %0d expected tag %0d data %h, got tag %0d data %h",
                     cycle, head.sampled, head.tag, head.data, cancel_tag, cancel_data));
    end
  endfunction

  // ring monitor
  function automatic void ring_monitor();
    if (!ring_checks && ring_in_reset) begin
      ring_checks = 1'b1;
    end
    if (ring_checks && !finished) begin
      check_ring();
    end
  endfunction

  function automatic void check_ring();
    packet_t packet;

    ring_known : assert (!$isunknown({ring_out_strobe, ring_out_data}))
      else fail($sformatf("ring cycle %0d: unknown on ring_out", ring_cycle));
    ring_reset_quiet : assert (!(ring_in_reset && ring_out_strobe))
      else fail($sformatf("ring cycle %0d: ring_out_strobe high during a ring reset", ring_cycle));

    if (ring_out_strobe === 1'b1) begin
      fragment[fragment_count] = ring_out_data;
      fragment_count++;
      if (fragment_count == 8) begin
        packet.start = ring_cycle - 7;
        packet.bytes = fragment;
        ring_packets.push_back(packet);
        fragment_count = 0;
      end
    end else if (fragment_count > 0) begin
      // a packet cut by a ring reset is discarded downstream, so only other cuts count
      if (!ring_in_reset) begin
        fail($sformatf("ring cycle %0d: ring_out packet cut after %0d bytes", ring_cycle, fragment_count));
      end
      fragment_count = 0;
    end
  endfunction

  // core side drivers
  // the main sequence returns a little after an edge, so a late request goes to the next edge
  task automatic core_wait_edge(longint target_edge);
    if (core_aligned == cycle && cycle >= target_edge) begin
      return;
    end
    do begin
      @(posedge clk);
    end while (cycle < target_edge);
    #(drive_ns);
    core_aligned = cycle;
  endtask

  task automatic present(inout longint target, input bit rx, bit tag, logic [31:0] rx_word, bit bv,
                         bit btag, logic [63:0] basis_word);
    core_wait_edge(target - 1);
    target = cycle + 1;
    rx_valid = rx;
    rx_tag = tag;
    rx_data = rx_word;
    basis_valid = bv;
    basis_tag = btag;
    basis_data = basis_word;
  endtask

  task automatic release_inputs(longint target);
    core_wait_edge(target);
    rx_valid = 1'b0;
    basis_valid = 1'b0;
  endtask

  function automatic longint sample_target(longint gap);
    if (reset_since_sample && gap == 0) begin
      return accept_edge;
    end
    return previous_sample + gap;
  endfunction

  task automatic core_reset(longint first_low, longint low);
    longint release_edge;
    core_wait_edge(first_low - 1);
    first_low = cycle + 1;
    release_edge = first_low + low;
    accept_edge = release_edge + 2;
    reset_since_sample = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        while (cycle < release_edge - 1) begin
          @(posedge clk);
        end
        #(drive_ns);
        rst_n = 1'b1;
      end
    join_none
    core_wait_edge(first_low);
  endtask

  // ring side drivers
  task automatic ring_wait_edge(longint target_edge);
    if (ring_aligned == ring_cycle && ring_cycle >= target_edge) begin
      return;
    end
    do begin
      @(posedge ring_clk);
    end while (ring_cycle < target_edge);
    #(ring_drive_ns);
    ring_aligned = ring_cycle;
  endtask

  task automatic ring_send(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                           logic [31:0] data, output longint last_edge, input longint reset_edge = -1,
                           int count = 8);
    logic [7:0] bytes [8];
    longint first;
    bytes = '{hop, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    if (ring_packets.size() > 0) begin
      fail($sformatf("ring cycle %0d: unexpected ring packet, command %h address %h%h",
                     ring_cycle, ring_packets[0].bytes[1], ring_packets[0].bytes[2],
                     ring_packets[0].bytes[3]));
      ring_packets.delete();
    end
    ring_wait_edge(ring_ready - 1);
    first = ring_cycle + 1;
    for (int i = 0; i < count; i++) begin
      ring_wait_edge(first + longint'(i) - 1);
      ring_in_strobe = 1'b1;
      ring_in_data = bytes[i];
      if (first + longint'(i) == reset_edge) begin
        ring_rst_n = 1'b0;
      end
    end
    ring_wait_edge(first + longint'(count) - 1);
    ring_in_strobe = 1'b0;
    ring_in_data = '0;
    last_edge = first + longint'(count) - 1;
    ring_operations++;
  endtask

  task automatic ring_receive(string what, output bit received, output packet_t packet);
    longint deadline;
    deadline = ring_cycle + RING_RESPONSE_LIMIT;
    received = 1'b0;
    while (ring_packets.size() == 0 && ring_cycle < deadline) begin
      @(negedge ring_clk);
      #(ring_drive_ns);
    end
    if (ring_packets.size() == 0) begin
      fail($sformatf("ring cycle %0d: no response to %s", ring_cycle, what));
      return;
    end
    packet = ring_packets.pop_front();
    received = 1'b1;
    ring_ready = packet.start + 10;
  endtask

  function automatic logic [31:0] packet_data(packet_t packet);
    return {packet.bytes[4], packet.bytes[5], packet.bytes[6], packet.bytes[7]};
  endfunction

  function automatic string packet_text(packet_t packet);
    return $sformatf("hop %h command %h address %h%h data %h", packet.bytes[0], packet.bytes[1],
                     packet.bytes[2], packet.bytes[3], packet_data(packet));
  endfunction

  function automatic bit response_matches(packet_t packet, logic [7:0] command, logic [15:0] address,
                                          logic [31:0] data);
    return packet.bytes[0] == 8'h00 && packet.bytes[1] == command &&
           {packet.bytes[2], packet.bytes[3]} == address && packet_data(packet) == data;
  endfunction

  task automatic ring_access(string kind, logic [15:0] address, logic [31:0] data,
                             logic [31:0] expected, logic [31:0] alternate);
    logic [7:0] request;
    logic [7:0] normal;
    bit received;
    bit good;
    packet_t packet;
    longint last_edge;
    request = (kind == "write" || kind == "error_write") ? 8'h02 : 8'h01;
    normal = request | 8'h80;
    ring_send(8'h00, request, address, (request == 8'h02) ? data : 32'h0, last_edge);
    ring_receive($sformatf("%s %h", kind, address), received, packet);
    if (!received) begin
      return;
    end
    case (kind)
      "read": good = response_matches(packet, normal, address, expected);
      "read_either": good = response_matches(packet, normal, address, expected) ||
                            response_matches(packet, normal, address, alternate);
      "write": good = response_matches(packet, normal, address, 32'h0);
      default: good = response_matches(packet, request | 8'hC0, address, 32'h0);
    endcase
    if (!good) begin
      fail($sformatf("ring cycle %0d: %s %h expected data %h, got %s", packet.start, kind, address,
                     expected, packet_text(packet)));
    end
  endtask

  // all-ones data, so that an echo or a clear of RING_STATUS.overrun would show
  // four words read one after the other, which must all equal FIRST or all equal SECOND
  task automatic ring_read_tuple(logic [15:0] address, logic [3:0][31:0] first, logic [3:0][31:0] second);
    logic [3:0][31:0] words;
    bit received;
    bit got_all;
    packet_t packet;
    longint last_edge;
    got_all = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_send(8'h00, 8'h01, address + 16'(i), 32'h0, last_edge);
      ring_receive($sformatf("read %h", address + 16'(i)), received, packet);
      if (!received || packet.bytes[1] != 8'h81 || {packet.bytes[2], packet.bytes[3]} != address + 16'(i)) begin
        got_all = 1'b0;
        if (received) begin
          fail($sformatf("ring cycle %0d: read %h, got %s", packet.start, address + 16'(i), packet_text(packet)));
        end
      end else begin
        words[i] = packet_data(packet);
      end
    end
    if (got_all && words != first && words != second) begin
      fail($sformatf("reads %h to %h gave %h %h %h %h, expected %h %h %h %h or %h %h %h %h", address,
                     address + 16'd3, words[0], words[1], words[2], words[3], first[0], first[1], first[2],
                     first[3], second[0], second[1], second[2], second[3]));
    end
  endtask

  task automatic ring_unknown(logic [7:0] command, logic [15:0] address);
    bit received;
    packet_t packet;
    longint last_edge;
    ring_send(8'h00, command, address, 32'hffff_ffff, last_edge);
    ring_receive($sformatf("command %h to %h", command, address), received, packet);
    if (!received) begin
      return;
    end
    if (!response_matches(packet, 8'hff, address, 32'h0)) begin
      fail($sformatf("ring cycle %0d: command %h to %h expected command ff, got %s", packet.start, command,
                     address, packet_text(packet)));
    end
  endtask

  // the second read follows the first without a gap, so it arrives while the first is served
  task automatic ring_overrun(logic [15:0] address, logic [31:0] expected);
    bit received;
    packet_t packet;
    longint last_edge;
    ring_send(8'h00, 8'h01, address, 32'h0, last_edge);
    ring_send(8'h00, 8'h01, address, 32'h0, last_edge);
    ring_receive($sformatf("read %h followed by a second read", address), received, packet);
    if (!received) begin
      return;
    end
    if (!response_matches(packet, 8'h81, address, expected)) begin
      fail($sformatf("ring cycle %0d: read %h followed by a second read expected data %h, got %s",
                     packet.start, address, expected, packet_text(packet)));
    end
    ring_quiet("an overrun");
  endtask

  task automatic ring_forward(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                              logic [31:0] data);
    bit received;
    packet_t packet;
    longint last_edge;
    logic [7:0] out_hop;
    out_hop = command[7] ? hop : hop - 8'd1;
    ring_send(hop, command, address, data, last_edge);
    ring_receive($sformatf("forward %h %h %h", hop, command, address), received, packet);
    if (!received) begin
      return;
    end
    if (packet.start != last_edge - 7 + 2) begin
      fail($sformatf("ring cycle %0d: forwarded packet left %0d cycles after it arrived", packet.start,
                     packet.start - (last_edge - 7)));
    end
    if (packet.bytes[0] != out_hop || packet.bytes[1] != command ||
        {packet.bytes[2], packet.bytes[3]} != address || packet_data(packet) != data) begin
      fail($sformatf("ring cycle %0d: forwarded %s, expected hop %h command %h address %h data %h",
                     packet.start, packet_text(packet), out_hop, command, address, data));
    end
    ring_quiet("forwarded packet");
  endtask

  task automatic ring_quiet(string what);
    ring_wait_edge(ring_cycle + RING_QUIET);
    while (ring_packets.size() > 0) begin
      fail($sformatf("ring cycle %0d: packet after %s: %s", ring_packets[0].start, what,
                     packet_text(ring_packets[0])));
      void'(ring_packets.pop_front());
    end
  endtask

  task automatic ring_reset(longint low, longint first_low);
    if (ring_rst_n) begin
      ring_wait_edge(first_low - 1);
      first_low = ring_cycle + 1;
      ring_rst_n = 1'b0;
    end
    ring_wait_edge(first_low + low - 1);
    ring_rst_n = 1'b1;
    ring_ready = first_low + low + 2;
  endtask

  // a delay of 0 lowers the reset with the request's last byte
  task automatic ring_reset_during(string kind, logic [15:0] address, logic [31:0] data,
                                   longint delay, longint low);
    longint last_edge;
    longint first_byte;
    ring_wait_edge(ring_ready - 1);
    first_byte = ring_cycle + 1;
    ring_send(8'h00, (kind == "w") ? 8'h02 : 8'h01, address, (kind == "w") ? data : 32'h0, last_edge,
              first_byte + 7 + delay);
    ring_reset(low, last_edge + delay);
  endtask

  task automatic core_reset_during(string kind, logic [15:0] address, logic [31:0] data, longint low);
    longint last_edge;
    bit received;
    bit good;
    packet_t packet;
    logic [7:0] request;
    request = (kind == "w") ? 8'h02 : 8'h01;
    ring_send(8'h00, request, address, (kind == "w") ? data : 32'h0, last_edge);
    core_reset(cycle + 1, low);
    ring_receive($sformatf("%s %h during a core reset", kind, address), received, packet);
    if (!received) begin
      return;
    end
    good = response_matches(packet, request | 8'hC0, address, 32'h0) ||
           response_matches(packet, request | 8'h80, address, (kind == "w") ? 32'h0 : data);
    if (!good) begin
      fail($sformatf("ring cycle %0d: %s %h during a core reset, got %s", packet.start, kind, address,
                     packet_text(packet)));
    end
  endtask

  // A period of 0 stops clk with the first write's request in the core's synchronizer, and
  // clk restarts during or after the partial or complete write that follows the ring reset.
  // Any other period applies from the first write to the clk edge after the second.
  task automatic ring_reset_stalled(logic [15:0] address, logic [31:0] data, longint period,
                                    longint edges, longint low, logic [15:0] next_address,
                                    logic [31:0] next_data, longint bytes, longint restart);
    real    usual_ns;
    longint last_edge;
    longint restart_edge;
    bit     received;
    packet_t packet;
    usual_ns = period_ns;
    if (period > 0) begin
      period_ns = real'(period);
    end

    ring_send(8'h00, 8'h02, address, data, last_edge);
    while (ring_cycle < last_edge + 1) begin
      @(posedge ring_clk);
    end
    repeat (edges) begin
      @(posedge clk);
    end
    if (period == 0) begin
      clock_stopped = 1'b1;
    end

    ring_reset(low, ring_cycle + 1);
    restart_edge = ring_ready + restart;
    fork
      begin
        while (ring_cycle < restart_edge) begin
          @(posedge ring_clk);
        end
        #(ring_drive_ns);
        clock_stopped = 1'b0;
      end
    join_none
    ring_send(8'h00, 8'h02, next_address, next_data, last_edge, -1, int'(bytes));
    wait (!clock_stopped);
    @(posedge clk);
    period_ns = usual_ns;

    if (bytes < 8) begin
      ring_quiet("a discarded packet");
      return;
    end
    ring_receive($sformatf("write %h after a stalled ring reset", next_address), received, packet);
    if (received && !response_matches(packet, 8'h82, next_address, 32'h0)) begin
      fail($sformatf("ring cycle %0d: write %h after a stalled ring reset, got %s", packet.start,
                     next_address, packet_text(packet)));
    end
  endtask

  // A complete access whose request the core takes, then clk stopped (PERIOD 0) or slow
  // (PERIOD ns) from before the access. EDGES core edges after the request rises (the first of
  // them is C1, and the core takes the request at C1 + 2) and DELAY ring cycles later, the ring
  // reset is held low for LOW cycles. The next access is sent as soon as the ring side is out
  // of reset, and clk restarts or runs at its usual period again RESTART ring cycles after its
  // last byte. The first access gets no response; the next one is answered with its own
  // result: EXPECTED for a read, zero data for a write. A LIMIT above 0 is the most ring cycles
  // from the next access's last byte to the start of its response.
  task automatic ring_reset_late(string kind, logic [15:0] address, logic [31:0] data, longint period,
                                 longint edges, longint delay, longint low, string next_kind,
                                 logic [15:0] next_address, logic [31:0] next_data,
                                 logic [31:0] expected, longint restart, longint limit);
    real    usual_ns;
    longint last_edge;
    bit     received;
    logic [7:0] command;
    logic [7:0] next_command;
    packet_t packet;
    usual_ns = period_ns;
    command = (kind == "w") ? 8'h02 : 8'h01;
    next_command = (next_kind == "w") ? 8'h02 : 8'h01;
    if (period > 0) begin
      core_wait_edge(cycle + 1);
      period_ns = real'(period);
    end

    ring_send(8'h00, command, address, (kind == "w") ? data : 32'h0, last_edge);
    while (ring_cycle < last_edge + 1) begin
      @(posedge ring_clk);
    end
    repeat (edges) begin
      @(posedge clk);
    end
    if (period == 0) begin
      clock_stopped = 1'b1;
    end

    ring_reset(low, ring_cycle + 1 + delay);
    ring_send(8'h00, next_command, next_address, (next_kind == "w") ? next_data : 32'h0, last_edge);
    ring_wait_edge(last_edge + restart);
    clock_stopped = 1'b0;
    period_ns = usual_ns;

    ring_receive($sformatf("%s %h after an abandoned access and a late restart", next_kind, next_address),
                 received, packet);
    if (received && !response_matches(packet, next_command | 8'h80, next_address,
                                      (next_kind == "w") ? 32'h0 : expected)) begin
      fail($sformatf("ring cycle %0d: %s %h after an abandoned access, got %s", packet.start, next_kind,
                     next_address, packet_text(packet)));
    end
    if (received && limit > 0 && packet.start > last_edge + limit) begin
      fail($sformatf("ring cycle %0d: response to %s %h began %0d ring cycles after its last byte, limit %0d",
                     packet.start, next_kind, next_address, packet.start - last_edge, limit));
    end
    ring_quiet("the access after an abandoned one");
    @(posedge clk);
  endtask

  // A complete read of ADDRESS whose request the core's synchronizer holds, dropped by a ring
  // reset of LOW cycles before the core takes it, and a NEXT access whose request rises LEAD ps
  // after the core's late take edge C1 + 2 (C1 is the first core edge after the ring edge at which
  // the read's request rises). PERIOD 0 stops clk after EDGES core edges from that ring edge (1:
  // after C1, 2: after C1 + 1), resets the ring side at once, sends the next access two ring
  // cycles later and restarts clk at its usual period so that C1 + 2 falls LEAD ps before the
  // ring edge at which the next request rises. PERIOD ns runs clk at that period with no stop:
  // the ring reset comes after EDGES core edges, delayed so that the next request rises at the
  // first ring edge that is at least LEAD ps after C1 + 2. The read gets no response; the next
  // access is answered with its own result: EXPECTED for a read, zero data for a write.
  task automatic ring_reset_take(logic [15:0] address, longint edges, longint low, string next_kind,
                                 logic [15:0] next_address, logic [31:0] next_data,
                                 logic [31:0] expected, longint period, longint lead);
    real    usual_ns;
    real    lead_ns;
    real    step_ns;
    real    rise_ns;
    real    release_ns;
    real    take_ns;
    longint last_edge;
    longint rise_edge;
    longint first_low;
    bit     received;
    logic [7:0] next_command;
    packet_t packet;
    usual_ns = period_ns;
    lead_ns = real'(lead) / 1000.0;
    next_command = (next_kind == "w") ? 8'h02 : 8'h01;
    if (edges < 1 || edges > 2) begin
      abort("ring_reset_take: EDGES must be 1 or 2");
      return;
    end
    if (period > 0) begin
      core_wait_edge(cycle + 1);
      period_ns = real'(period);
    end
    step_ns = period_ns;

    ring_send(8'h00, 8'h01, address, 32'h0, last_edge);
    while (ring_cycle < last_edge + 1) begin
      @(posedge ring_clk);
    end
    repeat (edges) begin
      @(posedge clk);
    end

    if (period == 0) begin
      clock_stopped = 1'b1;
      ring_reset(low, ring_cycle + 1);
      ring_send(8'h00, next_command, next_address, (next_kind == "w") ? next_data : 32'h0, last_edge);
      // after edge last_edge; the next request rises one ring period later, and the first core
      // edge after the restart comes one low phase after it, then one period each
      rise_ns = ring_edge_ns + ring_period_ns;
      release_ns = rise_ns - lead_ns - (step_ns - $floor(step_ns * 500.0) / 1000.0) -
                   real'(2 - edges) * step_ns;
      if (release_ns < $realtime) begin
        abort("ring_reset_take: the lead is too long for a stopped clk");
        return;
      end
      #(release_ns - $realtime);
      clock_stopped = 1'b0;
    end else begin
      take_ns = core_edge_ns + real'(3 - edges) * step_ns;
      rise_edge = ring_cycle + longint'($ceil((take_ns + lead_ns - ring_edge_ns) / ring_period_ns));
      first_low = rise_edge - low - 10;
      if (first_low < ring_cycle + 1) begin
        abort("ring_reset_take: the period is too short to place the next request");
        return;
      end
      ring_reset(low, first_low);
      ring_send(8'h00, next_command, next_address, (next_kind == "w") ? next_data : 32'h0, last_edge);
      if (last_edge + 1 != rise_edge) begin
        abort("ring_reset_take: the next request missed its ring edge");
        return;
      end
    end

    ring_receive($sformatf("%s %h after a read dropped before the core's late take", next_kind, next_address),
                 received, packet);
    period_ns = usual_ns;
    if (received && !response_matches(packet, next_command | 8'h80, next_address,
                                      (next_kind == "w") ? 32'h0 : expected)) begin
      fail($sformatf("ring cycle %0d: %s %h after a read dropped before the core's late take, got %s",
                     packet.start, next_kind, next_address, packet_text(packet)));
    end
    ring_quiet("the access after a dropped read");
    @(posedge clk);
  endtask

  // The request rises at the ring edge after the packet's last byte, and the write lands three
  // core edges after the first core edge past it. Request edges too close to a core edge are
  // skipped, since there the synchronizer may resolve either way.
  function automatic longint landing_edge(longint first);
    real request_ns;
    real distance;
    real fraction;
    request_ns = ring_edge_ns + real'(first + 8 - ring_cycle) * ring_period_ns;
    distance = (request_ns - core_edge_ns) / core_step_ns;
    fraction = distance - $floor(distance);
    if (fraction * core_step_ns < LANDING_MARGIN_NS || (1.0 - fraction) * core_step_ns < LANDING_MARGIN_NS) begin
      return -1;
    end
    return cycle + longint'($floor(distance)) + 1 + 3;
  endfunction

  // the packet runs while the next COUNT samples stream, and the last of them is held back
  // until the write lands exactly OFFSET cycles after its sampling edge
  task automatic ring_landing(longint count, longint offset, logic [15:0] address, logic [31:0] data);
    longint earliest;
    longint first;
    longint landing;
    longint gap;
    words_t next;
    earliest = previous_sample;
    for (int j = 1; j <= count; j++) begin
      if (command_position + j >= commands.size() || commands[command_position + j][0] != "sample") begin
        abort("a landing must be followed by its samples");
        return;
      end
      next = commands[command_position + j];
      gap = decimal(next[1]);
      if (gap < 8) begin
        abort("a landing's samples must have gaps of 8 or more");
        return;
      end
      earliest = (j == 1) ? sample_target(gap) : earliest + gap;
    end

    first = (ring_ready > ring_cycle + 2) ? ring_ready : ring_cycle + 2;
    landing = landing_edge(first);
    while (landing < 0 || landing - offset < earliest) begin
      first++;
      landing = landing_edge(first);
      if (first > ring_cycle + 64) begin
        abort("no ring edge lands the write");
        return;
      end
    end
    landing_countdown = count;
    landing_anchor = landing - offset;

    ring_background = 1'b1;
    ring_ready = first;
    fork
      begin
        ring_access("write", address, data, '0, '0);
        ring_background = 1'b0;
      end
    join_none
  endtask

  // vector file
  function automatic words_t split(string line);
    words_t words;
    string word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic logic [63:0] hex(string text);
    logic [63:0] value = '0;
    byte digit;
    if (text.len() == 0 || text.len() > 16) begin
      parse_error = 1'b1;
    end
    for (int i = 0; i < text.len(); i++) begin
      digit = text[i];
      if (digit >= "0" && digit <= "9") begin
        value = {value[59:0], digit[3:0]};
      end else if ((digit >= "a" && digit <= "f") || (digit >= "A" && digit <= "F")) begin
        value = {value[59:0], digit[3:0] + 4'd9};
      end else begin
        parse_error = 1'b1;
      end
    end
    return value;
  endfunction

  function automatic longint decimal(string text);
    longint value = 0;
    if (text.len() == 0) begin
      parse_error = 1'b1;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        parse_error = 1'b1;
      end
      value = value * 10 + longint'(text[i]) - 48;
    end
    return value;
  endfunction

  function automatic longint signed_decimal(string text);
    if (text.len() > 1 && text[0] == "-") begin
      return -decimal(text.substr(1, text.len() - 1));
    end
    return decimal(text);
  endfunction

  function automatic int field_count(string command);
    case (command)
      "sample": return 8;
      "basis": return 4;
      "idle": return 2;
      "write", "read", "error_write": return 3;
      "landing": return 5;
      "read_either": return 4;
      "read_tuple": return 10;
      "forward": return 5;
      "core_reset": return 3;
      "ring_reset": return 2;
      "ring_reset_during": return 6;
      "core_reset_during": return 5;
      "ring_reset_stalled": return 10;
      "ring_reset_late": return 14;
      "ring_reset_take": return 10;
      "error_read": return 2;
      "unknown", "overrun": return 3;
      "end": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic load_vectors();
    int file;
    string line;
    string path;
    words_t words;
    path = {"tests/cases/", test_name, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("can't open %s", path));
      return;
    end
    cycle_limit = 20000;
    while ($fgets(line, file) > 0) begin
      words = split(line);
      if (words.size() == 0 || words[0][0] == "#") begin
        continue;
      end
      if (words.size() != field_count(words[0]) ||
          (words[0].substr(words[0].len() - 7, words[0].len() - 1) == "_during" &&
           words[1] != "r" && words[1] != "w") ||
          (words[0] == "ring_reset_late" && ((words[1] != "r" && words[1] != "w") ||
                                             (words[8] != "r" && words[8] != "w"))) ||
          (words[0] == "ring_reset_take" && words[4] != "r" && words[4] != "w")) begin
        abort({"bad vector line: ", line.substr(0, line.len() - 2)});
        break;
      end
      // a response command would be forwarded and a known one served
      if (words[0] == "unknown" && (hex(words[1]) > 64'h7f || hex(words[1]) inside {64'h1, 64'h2})) begin
        abort({"bad vector line: ", line.substr(0, line.len() - 2)});
        break;
      end
      commands.push_back(words);
      case (words[0])
        "sample", "basis", "idle": cycle_limit += decimal(words[1]) + 1;
        "core_reset": cycle_limit += decimal(words[1]) + decimal(words[2]) + 4;
        "ring_reset": cycle_limit += 12 * decimal(words[1]) + 12000;
        "ring_reset_during": cycle_limit += 12 * (decimal(words[4]) + decimal(words[5])) + 12000;
        "core_reset_during": cycle_limit += decimal(words[4]) + 12000;
        default: cycle_limit += 12000;
      endcase
    end
    $fclose(file);
    if (parse_error) begin
      abort("bad number in the vector file");
    end
  endtask

  task automatic run_command(words_t words);
    longint target;
    bit     anchored;
    expected_t entry;

    if (!(words[0] inside {"sample", "basis", "idle"})) begin
      wait (!ring_background);
    end

    case (words[0])
      "sample": begin
        target = sample_target(decimal(words[1]));
        anchored = 1'b0;
        if (landing_countdown > 0) begin
          landing_countdown--;
          anchored = landing_countdown == 0;
          if (anchored) begin
            target = landing_anchor;
          end
        end
        present(target, 1'b1, hex(words[2]) != 0, 32'(hex(words[3])), hex(words[4]) != 0,
                hex(words[5]) != 0, hex(words[6]));
        if (words[7] == "none") begin
          forbidden[target + LATENCY] = 1'b1;
        end else begin
          entry.sampled = target;
          entry.tag = hex(words[2]) != 0;
          entry.data = 32'(hex(words[7]));
          pending.push_back(entry);
        end
        if (anchored && target != landing_anchor) begin
          fail($sformatf("cycle %0d: the last sample of a landing came after edge %0d", cycle, landing_anchor));
        end
        if (target + LATENCY > last_due) begin
          last_due = target + LATENCY;
        end
        samples++;
        previous_sample = target;
        reset_since_sample = 1'b0;
        release_inputs(target);
      end
      "basis": begin
        target = sample_target(decimal(words[1]));
        present(target, 1'b0, 1'b0, '0, 1'b1, hex(words[2]) != 0, hex(words[3]));
        release_inputs(target);
      end
      "idle": core_wait_edge(cycle + decimal(words[1]) - 1);
      "write", "error_write": ring_access(words[0], 16'(hex(words[1])), 32'(hex(words[2])), '0, '0);
      "landing": ring_landing(decimal(words[1]), decimal(words[2]), 16'(hex(words[3])), 32'(hex(words[4])));
      "read": ring_access(words[0], 16'(hex(words[1])), '0, 32'(hex(words[2])), '0);
      "error_read": ring_access(words[0], 16'(hex(words[1])), '0, '0, '0);
      "read_either": ring_access(words[0], 16'(hex(words[1])), '0, 32'(hex(words[2])), 32'(hex(words[3])));
      "unknown": ring_unknown(8'(hex(words[1])), 16'(hex(words[2])));
      "overrun": ring_overrun(16'(hex(words[1])), 32'(hex(words[2])));
      "forward": ring_forward(8'(hex(words[1])), 8'(hex(words[2])), 16'(hex(words[3])), 32'(hex(words[4])));
      "core_reset": core_reset(previous_sample + decimal(words[1]), decimal(words[2]));
      "ring_reset": begin
        ring_reset(decimal(words[1]), ring_cycle + 1);
        ring_wait_edge(ring_ready - 1);
      end
      "ring_reset_during": ring_reset_during(words[1], 16'(hex(words[2])), 32'(hex(words[3])),
                                             decimal(words[4]), decimal(words[5]));
      "core_reset_during": core_reset_during(words[1], 16'(hex(words[2])), 32'(hex(words[3])),
                                             decimal(words[4]));
      "read_tuple": ring_read_tuple(16'(hex(words[1])),
                                    {32'(hex(words[5])), 32'(hex(words[4])), 32'(hex(words[3])), 32'(hex(words[2]))},
                                    {32'(hex(words[9])), 32'(hex(words[8])), 32'(hex(words[7])), 32'(hex(words[6]))});
      "ring_reset_late": ring_reset_late(words[1], 16'(hex(words[2])), 32'(hex(words[3])), decimal(words[4]),
                                         decimal(words[5]), decimal(words[6]), decimal(words[7]), words[8],
                                         16'(hex(words[9])), 32'(hex(words[10])), 32'(hex(words[11])),
                                         decimal(words[12]), decimal(words[13]));
      "ring_reset_take": ring_reset_take(16'(hex(words[1])), decimal(words[2]), decimal(words[3]), words[4],
                                         16'(hex(words[5])), 32'(hex(words[6])), 32'(hex(words[7])),
                                         decimal(words[8]), signed_decimal(words[9]));
      "ring_reset_stalled": ring_reset_stalled(16'(hex(words[1])), 32'(hex(words[2])), decimal(words[3]),
                                               decimal(words[4]), decimal(words[5]), 16'(hex(words[6])),
                                               32'(hex(words[7])), decimal(words[8]), decimal(words[9]));
      default: ;
    endcase
  endtask

  // watchdog
  initial begin
    wait (cycle_limit > 0);
    #(real'(cycle_limit) * 1.2 * period_ns + 1000.0);
    if (!finished) begin
      abort("watchdog: time limit");
    end
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test given");
    end else begin
      quiet_inputs = test_name == "workload";
      load_vectors();
    end

    // power-up, both resets low from time zero
    if (!finished) begin
      core_wait_edge(8);
      rst_n = 1'b1;
      accept_edge = 11;
      previous_sample = accept_edge;
      ring_ready = 6;
      fork
        begin
          while (ring_cycle < 3) begin
            @(posedge ring_clk);
          end
          #(ring_drive_ns);
          ring_rst_n = 1'b1;
        end
      join_none
    end

    foreach (commands[i]) begin
      if (finished || commands[i][0] == "end") begin
        break;
      end
      command_position = i;
      run_command(commands[i]);
    end

    // drain
    if (!finished) begin
      wait (!ring_background);
      core_wait_edge(last_due + LATENCY_BOUND + 4);
      ring_quiet("the last command");
      finish_run();
    end
  end

endmodule
