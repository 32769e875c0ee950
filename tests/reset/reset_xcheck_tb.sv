// Reset unknown-value bench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // Both resets are held for five APB cycles and released off every edge
  localparam real CORE_HALF_NS = 3.75;
  localparam real APB_HALF_NS = 10.0;
  localparam real APB_PHASE_NS = 3.0;
  localparam real RESET_NS = 101.3;
  localparam real RUN_NS = 200.0;
  localparam real APB_DRIVE_NS = 2.0;
  localparam logic [15:0] INFO_ADDRESS = 16'h000C;
  localparam int INFO_ATTEMPTS = 20;
  localparam int READY_TIMEOUT_CYCLES = 64;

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

  // Run both clocks from the start, the APB clock out of phase
  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_clk = !apb_clk;
  end

  // Counts of samples after the release, and of unknown ones for each output
  bit released = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_dec_valid = 0;
  int unknown_dec_error = 0;
  int unknown_scan_out = 0;
  int unknown_dec_word = 0;
  int unknown_dec_event = 0;
  int unknown_apb_pready = 0;
  int unknown_apb_pslverr = 0;
  int unknown_apb_prdata = 0;

  // Sample the core outputs between core edges
  always @(negedge core_clk) begin
    if (released) begin
      core_samples++;
      unknown_dec_valid += $isunknown(dec_valid);
      unknown_dec_error += $isunknown(dec_error);
      unknown_scan_out += $isunknown(scan_out);
      unknown_dec_word += $isunknown(dec_word);
      unknown_dec_event += $isunknown(dec_event);
    end
  end

  // Sample the APB outputs between APB edges
  always @(negedge apb_clk) begin
    if (released) begin
      apb_samples++;
      unknown_apb_pready += $isunknown(apb_pready);
      unknown_apb_pslverr += $isunknown(apb_pslverr);
      unknown_apb_prdata += $isunknown(apb_prdata);
    end
  end

  // Count the unknown bits of a value at the end
  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // Read INFO over APB, retrying while the design still answers with an error after the release
  task automatic read_info(output bit answered, output logic [31:0] data, output int attempts);
    int waited;
    bit stuck;
    answered = 1'b0;
    stuck = 1'b0;
    data = 'x;
    attempts = 0;
    while (!answered && !stuck && attempts < INFO_ATTEMPTS) begin
      attempts++;
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = INFO_ADDRESS;
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(negedge apb_clk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < READY_TIMEOUT_CYCLES);
      if (apb_pready !== 1'b1) begin
        $display("XCHECK INFO read %0d: no apb_pready within %0d cycles", attempts, READY_TIMEOUT_CYCLES);
        stuck = 1'b1;
      end else if (apb_pslverr === 1'b0) begin
        answered = 1'b1;
        data = apb_prdata;
      end
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Print one output's result
  task automatic report(string name, string kind, int unknown, int samples, logic [63:0] value, int width);
    $display("XCHECK output %s kind %s unknown_samples %0d samples %0d unknown_bits_at_end %0d width %0d value %b",
             name, kind, unknown, samples, unknown_bits(value, width), width, value);
  endtask

  // Hold both resets, release them, run and report, then read the unit count from INFO where +units=N asks for it
  initial begin
    int control_unknown;
    int expected_units;
    int attempts;
    bit answered;
    bit units_ok;
    logic [31:0] info;
    expected_units = -1;
    units_ok = 1'b1;
    void'($value$plusargs("units=%d", expected_units));
    $display("XCHECK start: both resets low, clocks running, test_mode 0");
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;
    $display("XCHECK released both resets at %0t", $realtime);
    #(RUN_NS);
    report("dec_valid", "control", unknown_dec_valid, core_samples, dec_valid, 1);
    report("dec_error", "control", unknown_dec_error, core_samples, dec_error, 1);
    report("apb_pready", "control", unknown_apb_pready, apb_samples, apb_pready, 1);
    report("apb_pslverr", "control", unknown_apb_pslverr, apb_samples, apb_pslverr, 1);
    report("scan_out", "control", unknown_scan_out, core_samples, scan_out, 9);
    report("dec_word", "data", unknown_dec_word, core_samples, dec_word, 64);
    report("dec_event", "data", unknown_dec_event, core_samples, dec_event, 16);
    report("apb_prdata", "data", unknown_apb_prdata, apb_samples, apb_prdata, 32);
    control_unknown = unknown_dec_valid + unknown_dec_error + unknown_apb_pready + unknown_apb_pslverr + unknown_scan_out;
    if (expected_units >= 0) begin
      read_info(answered, info, attempts);
      if (answered && !$isunknown(info[7:0])) begin
        $display("XCHECK units expected %0d read %0d version %0d after %0d reads", expected_units, info[7:0], info[15:8],
                 attempts);
        units_ok = (info[7:0] == 8'(expected_units));
      end else begin
        $display("XCHECK units expected %0d read none after %0d reads, INFO %h", expected_units, attempts, info);
        units_ok = 1'b0;
      end
    end
    if (control_unknown == 0 && units_ok) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      if (control_unknown != 0) begin
        $error("reset: %0d unknown samples of control outputs", control_unknown);
      end
      if (!units_ok) begin
        $error("reset: INFO does not report %0d units", expected_units);
      end
    end
    $finish;
  end

endmodule
