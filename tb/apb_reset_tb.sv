// Top-level bench of APB accesses that the master drops at an APB reset, and of the accesses that follow them
//
// A read of INFO starts, and a short apb_rst_n pulse falls 2 ns after the edge a0 = s + k, where s is the edge that
// ends the read's setup phase, for each spacing k from -1 to 10. The master drops the read if it is still on the bus,
// then reads CONFIG back to back until a read is performed. Each of these reads must end as the interface, section
// Requests that meet, subsection APB against resets, gives: with apb_pslverr, apb_prdata = 0 and exactly one wait
// state when its setup phase is earlier than cycle (R + 2, R + 3), where R is the last apb_clk edge before
// apb_rst_n rises, and performed with the written value otherwise, in at most 16 cycles. Masters:
//   release   leaves the bus 3 ns after the fall and starts again at the first edge with apb_rst_n high
//   in reset  leaves the bus 3 ns after the fall and goes on from edge a1, while apb_rst_n is still low
//   clocked   sees the reset at edge a1, leaves the bus just after it, keeps apb_psel at 0 at edge a2 and starts
//             again there (the interface, section Protocol, gives this rule for a master that drops an access)
// Pulses are 6 ns, within cycle (a0, a1), and 26 ns, across edge a1. A monitor checks that apb_pready is 1 outside
// an access phase only for a dropped read, once, and no later than the cycle that starts at the first edge at which
// the pins show the drop. After each case a plain read of INFO must be performed.
//
// Plusargs: +period_ns=P, the core_clk period (default 6.25); +last_spacing=K (default 10).

`timescale 1ns / 1ps

module apb_reset_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real FIRST_EDGE_NS = 10.0;
  localparam real DRIVE_NS = 2.0;
  localparam real FALL_NS = 2.0;
  localparam real DROP_NS = 3.0;
  localparam real SAMPLE_NS = 10.0;
  localparam int FIRST_SPACING = -1;
  localparam int ACCESS_LIMIT = 16;
  localparam int MAX_FOLLOWING = 4;
  localparam int SETTLE_CYCLES = 12;
  localparam int MAX_REPORTED_ERRORS = 30;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0008;
  localparam logic [15:0] INFO_ADDRESS = 16'h000C;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0305;

  localparam int MASTER_RELEASE = 0;
  localparam int MASTER_IN_RESET = 1;
  localparam int MASTER_CLOCKED = 2;
  localparam int MASTERS = 3;
  localparam int WIDTHS = 2;
  localparam real PULSE_NS [WIDTHS] = '{6.0, 26.0};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic obj_valid = 1'b0;
  logic obj_first = 1'b0;
  logic [15:0] obj_event = '0;
  logic [63:0] obj_data = '0;
  wire dec_valid;
  wire dec_error;
  wire [15:0] dec_event;
  wire [63:0] dec_word;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  hodder_gtl dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .obj_valid(obj_valid),
    .obj_first(obj_first),
    .obj_event(obj_event),
    .obj_data(obj_data),
    .dec_valid(dec_valid),
    .dec_error(dec_error),
    .dec_event(dec_event),
    .dec_word(dec_word),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real core_period_ns = 6.25;
  int last_spacing = 10;
  int errors = 0;
  int cases = 0;
  int refused = 0;
  int performed = 0;
  int dropped_reads = 0;
  int stray_readies = 0;
  int worst_cycles = 0;
  logic [31:0] info_value = '0;
  string case_name = "start";

  // Window in which apb_pready may be 1 outside an access phase: from a drop to the cycle that starts at edge
  // drop_last, once
  bit monitor_on = 1'b0;
  bit drop_open = 1'b0;
  int drop_last = 0;
  int drop_readies = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED_ERRORS) begin
      $display("apb_reset_tb: error at %0.3f ns in %s: %s", $realtime, case_name, message);
    end
  endtask

  // Clocks: apb_clk rises at FIRST_EDGE_NS + n * APB_PERIOD_NS, edge n
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("apb_reset_tb: core_clk period %0.3f ns", core_period_ns);
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  function automatic real edge_time(input int n);
    return FIRST_EDGE_NS + n * APB_PERIOD_NS;
  endfunction

  // The last edge at or before a time
  function automatic int edge_at_or_before(input real t);
    return int'($floor((t - FIRST_EDGE_NS) / APB_PERIOD_NS + 1.0e-6));
  endfunction

  // Wait until offset_ns after edge n
  task automatic at_edge(input int n, input real offset_ns);
    real target;
    target = edge_time(n) + offset_ns;
    if (target < $realtime) begin
      fail($sformatf("the bench is late for edge %0d", n));
    end else begin
      #(target - $realtime);
    end
  endtask

  // The edge after the present time
  function automatic int next_edge();
    return edge_at_or_before($realtime) + 1;
  endfunction

  // apb_pready outside an access phase, seen in the middle of each cycle, which is what the master samples at the
  // next edge
  always @(negedge apb_clk) begin
    if (monitor_on) begin
      if ($isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end else if (apb_pready && !(apb_psel && apb_penable)) begin
        stray_readies++;
        if (!drop_open) begin
          fail("apb_pready is 1 between accesses, with no dropped access");
        end else if (edge_at_or_before($realtime) > drop_last) begin
          fail($sformatf("apb_pready is 1 for a dropped access in the cycle after edge %0d, later than edge %0d",
                         edge_at_or_before($realtime), drop_last));
        end else if (drop_readies > 0) begin
          fail("apb_pready is 1 twice for one dropped access");
        end
        if (drop_open) begin
          drop_readies++;
        end
      end
    end
  end

  // One access whose setup phase is cycle (t, t + 1), back to back: the master samples apb_pready from edge t + 2 on.
  // Returns the edge at which it ends, with the response.
  task automatic access(input int t, input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output int done, output bit error, output logic [31:0] data);
    at_edge(t, DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'd0;
    at_edge(t + 1, DRIVE_NS);
    apb_penable = 1'b1;
    done = -1;
    error = 1'b0;
    data = '0;
    for (int e = t + 2; e <= t + ACCESS_LIMIT && done < 0; e++) begin
      at_edge(e - 1, SAMPLE_NS);
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
          fail($sformatf("access to %h: apb_pslverr or apb_prdata unknown with apb_pready", address));
        end
        error = apb_pslverr;
        data = apb_prdata;
        done = e;
      end
    end
    if (done < 0) begin
      fail($sformatf("access to %h with its setup phase in cycle (%0d, %0d) had no apb_pready within %0d cycles",
                     address, t, t + 1, ACCESS_LIMIT));
      done = t + ACCESS_LIMIT;
    end
    at_edge(done, DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  task automatic read(input int t, input logic [15:0] address, output int done, output bit error,
                      output logic [31:0] data);
    access(t, 1'b0, address, 32'd0, done, error, data);
  endtask

  // A read with no reset near it, which must be performed
  task automatic plain_read(input logic [15:0] address, input logic [31:0] expected);
    int t;
    int done;
    bit error;
    logic [31:0] data;
    t = next_edge();
    read(t, address, done, error, data);
    if (error || data !== expected) begin
      fail($sformatf("plain read of %h ended with apb_pslverr %0d and %h, expected OKAY and %h", address, error, data,
                     expected));
    end
    if (done - t > ACCESS_LIMIT) begin
      fail($sformatf("plain read of %h took %0d cycles", address, done - t));
    end
  endtask

  // One case: master, pulse width and spacing k
  task automatic run_case(input int master, input int width_index, input int k);
    int s;
    int a0;
    int r;
    int t;
    int done;
    int first_done;
    bit error;
    bit expect_error;
    bit dropped;
    logic [31:0] data;
    real fall_time;
    real rise_time;
    real width;
    real leave_time;

    width = PULSE_NS[width_index];
    case_name = $sformatf("master %s, %0.0f ns pulse, spacing %0d",
                          master == MASTER_RELEASE ? "release" : master == MASTER_IN_RESET ? "in reset" : "clocked",
                          width, k);
    cases++;

    // The read of INFO: setup phase in cycle (s - 1, s), access phase from s
    s = next_edge() + 1;
    a0 = s + k;
    fall_time = edge_time(a0) + FALL_NS;
    rise_time = fall_time + width;
    r = edge_at_or_before(rise_time);
    fork
      begin
        #(fall_time - $realtime);
        apb_rst_n = 1'b0;
        #(width);
        apb_rst_n = 1'b1;
      end
    join_none

    at_edge(s - 1, DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = INFO_ADDRESS;
    dropped = 1'b0;
    first_done = -1;
    if (master == MASTER_CLOCKED) begin
      // It sees the reset at edge a1 = a0 + 1. The read ends at an edge before a1, or at a1 itself, where
      // apb_pready is sampled 1; otherwise the master leaves the bus just after a1. It starts again at a2.
      leave_time = edge_time(a0 + 1) + DRIVE_NS;
      t = a0 + 2;
    end else begin
      // It leaves the bus 3 ns after the fall. The read ends at an edge before that where apb_pready is sampled 1.
      leave_time = fall_time + DROP_NS;
      t = master == MASTER_IN_RESET ? a0 + 1 : r + 1;
    end
    if (leave_time > edge_time(s) + DRIVE_NS) begin
      at_edge(s, DRIVE_NS);
      apb_penable = 1'b1;
      for (int e = s + 1; edge_time(e) < leave_time && first_done < 0; e++) begin
        at_edge(e - 1, SAMPLE_NS);
        if (apb_pready === 1'b1) begin
          first_done = e;
          error = apb_pslverr;
          data = apb_prdata;
        end
      end
    end
    if (first_done >= 0) begin
      at_edge(first_done, DRIVE_NS);
    end else begin
      #(leave_time - $realtime);
      dropped = 1'b1;
      // The first edge at which the pins show the drop
      drop_last = edge_at_or_before(leave_time) + 1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (first_done >= 0) begin
      if (error || data !== info_value) begin
        fail($sformatf("the read of INFO, ended at edge s + %0d before it could be dropped, gave apb_pslverr %0d and %h",
                       first_done - s, error, data));
      end
    end
    if (dropped) begin
      dropped_reads++;
      drop_readies = 0;
      drop_open = 1'b1;
    end

    // Reads of CONFIG, back to back, until one is performed
    for (int i = 0; i < MAX_FOLLOWING; i++) begin
      expect_error = t < r + 2;
      read(t, CONFIG_ADDRESS, done, error, data);
      if (done - t > worst_cycles) begin
        worst_cycles = done - t;
      end
      if (expect_error) begin
        refused++;
        if (!error || data !== 32'd0 || done != t + 3) begin
          fail($sformatf({"read %0d, setup phase at edge s + %0d before the release edge R + 2 = s + %0d: expected ",
                          "apb_pslverr, apb_prdata 0 and one wait state, got apb_pslverr %0d, %h after %0d wait ",
                          "states"}, i, t - s, r + 2 - s, error, data, done - t - 2));
        end
      end else begin
        performed++;
        if (error || data !== CONFIG_VALUE) begin
          fail($sformatf("read %0d, setup phase at edge s + %0d, R + 2 = s + %0d: expected OKAY and %h, got %0d and %h",
                         i, t - s, r + 2 - s, CONFIG_VALUE, error, data));
        end
        break;
      end
      t = done;
    end
    if (expect_error) begin
      fail($sformatf("none of %0d reads of CONFIG after the reset was performed", MAX_FOLLOWING));
    end

    drop_open = 1'b0;
    at_edge(next_edge() + SETTLE_CYCLES, DRIVE_NS);
    plain_read(INFO_ADDRESS, info_value);
    at_edge(next_edge() + 2, DRIVE_NS);
  endtask

  initial begin
    int done;
    bit error;
    logic [31:0] data;

    void'($value$plusargs("last_spacing=%d", last_spacing));
    #100;
    apb_rst_n = 1'b1;
    #50;
    core_rst_n = 1'b1;
    at_edge(next_edge() + 20, DRIVE_NS);
    monitor_on = 1'b1;

    // INFO of this part, then a value in CONFIG that the later reads expect
    read(next_edge(), INFO_ADDRESS, done, error, data);
    if (error || data[15:8] !== 8'h02 || !(data[7:0] inside {8'd12, 8'd16, 8'd20}) || data[31:16] !== 16'd0) begin
      fail($sformatf("INFO read gave apb_pslverr %0d and %h", error, data));
    end
    info_value = data;
    $display("apb_reset_tb: INFO reads %h", info_value);
    access(next_edge(), 1'b1, CONFIG_ADDRESS, CONFIG_VALUE, done, error, data);
    if (error) begin
      fail("the write of CONFIG was refused");
    end
    plain_read(CONFIG_ADDRESS, CONFIG_VALUE);

    for (int master = 0; master < MASTERS; master++) begin
      for (int w = 0; w < WIDTHS; w++) begin
        // A master that goes on in reset differs from one that starts at the release only when the pulse spans a1
        if (master == MASTER_IN_RESET && PULSE_NS[w] + FALL_NS < APB_PERIOD_NS) begin
          continue;
        end
        for (int k = FIRST_SPACING; k <= last_spacing; k++) begin
          run_case(master, w, k);
        end
      end
    end

    $display("apb_reset_tb: %0d cases, %0d dropped reads, %0d refused and %0d performed reads after the reset",
             cases, dropped_reads, refused, performed);
    $display("apb_reset_tb: %0d cycles of apb_pready outside an access phase, longest read after a reset %0d cycles",
             stray_readies, worst_cycles);
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("apb_reset_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("apb_reset_tb: watchdog: the run exceeded 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
