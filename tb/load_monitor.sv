// Register load monitor of each cluster

// The monitor is bound into every cluster instance for an RTL run only, as the
// gate enable checker is, because it reaches inside the cluster. For each
// register group behind a clock gate it counts the loads (edges at which the
// gate is enabled) and the loads whose value a later stage reads before the
// group loads again. A group whose registers have different readers is split
// into rows, and each row prints its rule for "read" beside its counts. The
// rules follow the instructions from the cluster's ports, as the checker does.
// Whether a unit checks a mass depends on its parameter word, so the mass rows
// wait for the units' own inputs in C7. Edges count while the run bit is set,
// outside reset and scan. Tables are read only while the run is stopped.

module load_monitor #(
  parameter int UNITS = 8,
  // Whether the threshold and compare registers of a unit have a gate of their own, as the cluster sets it
  parameter bit COMPARE_GATES = 1'b0
) (
  input logic             clk,
  input logic             reset_n,
  input logic             scan_en,
  input logic             enable,
  input logic             issue_valid,
  input logic [UNITS-1:0] unit_mask,
  input logic             fold,
  input logic [7:0]       instr_addr,
  input logic             table_valid,
  input logic             table_write,
  input logic [2:0]       table_ram
);

  localparam int PARAMETER_RAMS = UNITS / 2;
  localparam int CHANNELS = (PARAMETER_RAMS + 1) / 2;
  localparam int STAGES = 4;
  localparam logic [2:0] COSH_RAM = 3'd6;
  localparam logic [2:0] COS_RAM = 3'd7;
  localparam logic [1:0] MODE_MASS = 2'd2;

  // Age at an edge of the instruction whose values a group loads there. An
  // instruction at the cluster's ports in cycle n has age 0 at the edge that
  // ends cycle n, so the operand registers load it at age 0, stage Ck at age
  // k - 2, the C7 captures at age 5, and a unit at ages 6 (its C8 state) and
  // 7 (its count).
  localparam int OPERAND_AGE = 0;
  localparam int FIRST_STAGE_AGE = 1;
  localparam int LOOKUP_AGE = 3;
  localparam int CAPTURE_AGE = 5;
  localparam int UNIT_AGE = 6;
  localparam int COUNT_AGE = 7;
  localparam int DEPTH = 8;
  // A table read of cycle n is captured at age 1, sent at age 2 and cleared from the bus at age 3
  localparam int TABLE_CAPTURE_AGE = 1;
  localparam int TABLE_WORD_AGE = 2;
  localparam int TABLE_CLEAR_AGE = 3;

  // Rows
  localparam int ROW_CLUSTER = 0;
  localparam int ROW_OPERAND_FIELDS = 1;
  localparam int ROW_OPERANDS = 2;
  localparam int ROW_STAGE_FIELDS = 3;
  localparam int ROW_STAGE_PAIR = ROW_STAGE_FIELDS + STAGES;
  localparam int ROW_STAGE_MASS = ROW_STAGE_PAIR + STAGES;
  localparam int ROW_LOOKUP = ROW_STAGE_MASS + STAGES;
  localparam int ROW_PARAMETER = ROW_LOOKUP + 1;
  localparam int ROW_CHANNEL_PAIR = ROW_PARAMETER + 2 * PARAMETER_RAMS;
  localparam int ROW_CHANNEL_MASS = ROW_CHANNEL_PAIR + CHANNELS;
  localparam int ROW_UNIT_COUNT = ROW_CHANNEL_MASS + CHANNELS;
  localparam int ROW_UNIT_THRESHOLD = ROW_UNIT_COUNT + UNITS;
  localparam int ROW_UNIT_COMPARE = ROW_UNIT_THRESHOLD + UNITS;
  localparam int ROW_TABLE = ROW_UNIT_COMPARE + UNITS;
  localparam int ROWS = ROW_TABLE + 1;

  // Flops of each row, from the registers themselves. No unit takes pt_b[3:0]
  // of the pair after C3, so synthesis removes those four flops of every pair
  // register from C4 on (its register record lists them as unused).
  localparam int PAIR_UNREAD_BITS = 4;
  localparam int PAIR_FLOPS = $bits(cluster.pair_c4) - PAIR_UNREAD_BITS;
  localparam int CLUSTER_FLOPS = $bits(cluster.valid_c3) + $bits(cluster.lookup_select_c3) + $bits(cluster.valid_c4)
                               + $bits(cluster.lookup_read_c4) + $bits(cluster.valid_c5)
                               + $bits(cluster.parameter_select_c5) + $bits(cluster.valid_c6)
                               + $bits(cluster.parameter_read_c6) + $bits(cluster.valid_c7)
                               + $bits(cluster.unit_enable_c7) + $bits(cluster.fold_c7) + $bits(cluster.start_c7)
                               + $bits(cluster.fold_c8) + $bits(cluster.start_c8) + $bits(cluster.result_valid)
                               + $bits(cluster.cosh_table_read_c2) + $bits(cluster.cos_table_read_c2)
                               + $bits(cluster.parameter_table_read_c2);
  localparam int OPERAND_FIELD_FLOPS = $bits(cluster.mask_c2) + $bits(cluster.fold_c2) + $bits(cluster.address_c2);
  localparam int OPERAND_FLOPS = $bits(cluster.operand_a_c2) + $bits(cluster.operand_b_c2);
  localparam int STAGE_FIELD_FLOPS [STAGES] = '{
    $bits(cluster.mask_c3) + $bits(cluster.fold_c3) + $bits(cluster.address_c3),
    $bits(cluster.mask_c4) + $bits(cluster.fold_c4) + $bits(cluster.address_c4),
    $bits(cluster.mask_c5) + $bits(cluster.fold_c5) + $bits(cluster.address_c5),
    $bits(cluster.mask_c6) + $bits(cluster.fold_c6) + $bits(cluster.start_c6)
  };
  localparam int STAGE_PAIR_FLOPS [STAGES] = '{
    $bits(cluster.cosh_index_c3) + $bits(cluster.cos_index_c3) + $bits(cluster.objects_c3),
    PAIR_FLOPS,
    PAIR_FLOPS,
    PAIR_FLOPS
  };
  localparam int STAGE_MASS_FLOPS [STAGES] = '{
    $bits(cluster.u_pair_mass.pt_triple_c3),
    $bits(cluster.u_pair_mass.pt_low_c4) + $bits(cluster.u_pair_mass.pt_high_c4),
    $bits(cluster.u_pair_mass.pt_product_c5),
    $bits(cluster.u_pair_mass.angle_once_c6) + $bits(cluster.u_pair_mass.angle_twice_c6)
      + $bits(cluster.u_pair_mass.angle_thrice_c6) + $bits(cluster.u_pair_mass.pt_product_c6)
      + $bits(cluster.u_pair_mass.product_triple_c6)
  };
  localparam int LOOKUP_FLOPS = $bits(cluster.cosh_c5) + $bits(cluster.cos_c5);
  localparam int HALF_FLOPS = $bits(cluster.parameter_rams[0].parameter_word_c7) / 2;
  localparam int MASS_FLOPS = $bits(cluster.channels[0].mass_copy_c7);
  localparam int UNIT_COUNT_FLOPS = $bits(cluster.units[0].u_unit.involved_c8)
                                  + $bits(cluster.units[0].u_unit.other_pass_c8)
                                  + $bits(cluster.units[0].u_unit.mass_check_c8) + $bits(cluster.units[0].u_unit.hits)
                                  + $bits(cluster.units[0].u_unit.result);
  localparam int UNIT_THRESHOLD_FLOPS = $bits(cluster.units[0].u_unit.minimum_c8);
  localparam int UNIT_COMPARE_FLOPS = $bits(cluster.units[0].u_unit.upper_above_c8)
                                    + $bits(cluster.units[0].u_unit.upper_equal_c8)
                                    + $bits(cluster.units[0].u_unit.lower_reaches_c8)
                                    + $bits(cluster.units[0].u_unit.mass_saturated_c8)
                                    + $bits(cluster.units[0].u_unit.below_c8);
  localparam int TABLE_FLOPS = $bits(cluster.table_rdata);

  // Instructions and table reads of the last DEPTH edges, newest first
  logic             issued [DEPTH];
  logic [UNITS-1:0] masks [DEPTH];
  logic             folds [DEPTH];
  logic             restarts [DEPTH];
  logic             table_read [DEPTH];
  logic [2:0]       table_read_ram [DEPTH];

  // Counts, and the mass rows' loads that wait for C7, by age
  int               loads [ROWS];
  int               reads [ROWS];
  int               flops [ROWS];
  logic [DEPTH-1:0] waiting [ROWS];
  int               cycles = 0;
  logic             counting;
  logic             cluster_loaded = 1'b0;
  logic             cluster_flags_before = 1'b0;

  // Gate enables and reader inputs, by name in the cluster
  logic [STAGES-1:0]         stage_enable;
  logic [PARAMETER_RAMS-1:0] parameter_enable;
  logic [CHANNELS-1:0]       channel_enable;
  logic [UNITS-1:0]          unit_enable;
  logic [UNITS-1:0]          compare_enable;
  logic [UNITS-1:0]          mass_check;
  logic                      cluster_flags;

  assign stage_enable = {cluster.u_stage6_gate.enable, cluster.u_stage5_gate.enable, cluster.u_stage4_gate.enable,
                         cluster.u_stage3_gate.enable};

  for (genvar ram = 0; ram < PARAMETER_RAMS; ram++) begin : parameter_enables
    assign parameter_enable[ram] = cluster.parameter_rams[ram].u_capture_gate.enable;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_enables
    assign channel_enable[channel] = cluster.channels[channel].u_channel_gate.enable;
  end

  // A unit checks a mass where it is enabled in mass mode and both qualities pass, as its mass_check_c8 takes
  for (genvar unit = 0; unit < UNITS; unit++) begin : unit_views
    assign unit_enable[unit] = cluster.units[unit].u_unit.u_clock_gate.enable;
    if (COMPARE_GATES) begin : compare_gate
      assign compare_enable[unit] = cluster.units[unit].u_unit.compare_gating.u_compare_gate.enable;
    end else begin : unit_gate
      assign compare_enable[unit] = unit_enable[unit];
    end
    assign mass_check[unit] = cluster.units[unit].u_unit.enabled && (cluster.units[unit].u_unit.mode == MODE_MASS)
                           && cluster.units[unit].u_unit.mass_quality;
  end

  assign cluster_flags = |{cluster.valid_c3, cluster.lookup_select_c3, cluster.valid_c4, cluster.lookup_read_c4,
                           cluster.valid_c5, cluster.parameter_select_c5, cluster.valid_c6, cluster.parameter_read_c6,
                           cluster.valid_c7, cluster.unit_enable_c7, cluster.fold_c7, cluster.start_c7,
                           cluster.fold_c8, cluster.start_c8, cluster.result_valid, cluster.cosh_table_read_c2,
                           cluster.cos_table_read_c2, cluster.parameter_table_read_c2};

  // Fill in the flops of each row
  initial begin
    flops[ROW_CLUSTER] = CLUSTER_FLOPS;
    flops[ROW_OPERAND_FIELDS] = OPERAND_FIELD_FLOPS;
    flops[ROW_OPERANDS] = OPERAND_FLOPS;
    for (int stage = 0; stage < STAGES; stage++) begin
      flops[ROW_STAGE_FIELDS + stage] = STAGE_FIELD_FLOPS[stage];
      flops[ROW_STAGE_PAIR + stage] = STAGE_PAIR_FLOPS[stage];
      flops[ROW_STAGE_MASS + stage] = STAGE_MASS_FLOPS[stage];
    end
    flops[ROW_LOOKUP] = LOOKUP_FLOPS;
    for (int half = 0; half < 2 * PARAMETER_RAMS; half++) begin
      flops[ROW_PARAMETER + half] = HALF_FLOPS;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flops[ROW_CHANNEL_PAIR + channel] = PAIR_FLOPS;
      flops[ROW_CHANNEL_MASS + channel] = MASS_FLOPS;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      flops[ROW_UNIT_COUNT + unit] = UNIT_COUNT_FLOPS;
      flops[ROW_UNIT_THRESHOLD + unit] = UNIT_THRESHOLD_FLOPS;
      flops[ROW_UNIT_COMPARE + unit] = UNIT_COMPARE_FLOPS;
    end
    flops[ROW_TABLE] = TABLE_FLOPS;
    for (int row = 0; row < ROWS; row++) begin
      loads[row] = 0;
      reads[row] = 0;
      waiting[row] = '0;
    end
  end

  // Tell whether the instruction at an age involves a unit: enables it, folds or restarts the count at step 0
  function automatic logic involves(input int age, input int unit);
    return issued[age] && (masks[age][unit] || folds[age] || restarts[age]);
  endfunction

  // Count one load of a row, read or not
  function automatic void count(input int row, input logic read);
    loads[row]++;
    if (read) begin
      reads[row]++;
    end
  endfunction

  // Sample at the rising edge, before the flops behind the gates take their new values
  always @(posedge clk) begin
    logic mass_any;
    logic read;

    if (reset_n !== 1'b1) begin
      for (int age = 0; age < DEPTH; age++) begin
        issued[age] = 1'b0;
        masks[age] = '0;
        folds[age] = 1'b0;
        restarts[age] = 1'b0;
        table_read[age] = 1'b0;
        table_read_ram[age] = '0;
      end
      for (int row = 0; row < ROWS; row++) begin
        waiting[row] = '0;
      end
      cluster_loaded = 1'b0;
    end else begin
      // Age the history and the waiting loads by one edge
      for (int age = DEPTH - 1; age > 0; age--) begin
        issued[age] = issued[age - 1];
        masks[age] = masks[age - 1];
        folds[age] = folds[age - 1];
        restarts[age] = restarts[age - 1];
        table_read[age] = table_read[age - 1];
        table_read_ram[age] = table_read_ram[age - 1];
      end
      issued[0] = (issue_valid === 1'b1) && (enable === 1'b1);
      masks[0] = unit_mask;
      folds[0] = (fold === 1'b1);
      restarts[0] = (instr_addr[4:0] === 5'd0);
      table_read[0] = (table_valid === 1'b1) && (table_write === 1'b0) && (enable === 1'b1);
      table_read_ram[0] = table_ram;
      for (int row = 0; row < ROWS; row++) begin
        waiting[row] = waiting[row] << 1;
      end

      // Judge the cluster gate's load of the last edge by its flags after it
      if (cluster_loaded) begin
        if (cluster_flags_before || cluster_flags) begin
          reads[ROW_CLUSTER]++;
        end
        cluster_loaded = 1'b0;
      end

      counting = (scan_en === 1'b0) && (hodder_gtl.run === 1'b1);
      if (counting) begin
        cycles++;

        // Cluster gate: read unless every flag behind it is zero before and after the edge
        if (cluster.u_cluster_gate.enable === 1'b1) begin
          loads[ROW_CLUSTER]++;
          cluster_loaded = 1'b1;
          cluster_flags_before = cluster_flags;
        end

        // Operand gate
        if (cluster.u_operand_gate.enable === 1'b1) begin
          count(ROW_OPERAND_FIELDS, issued[OPERAND_AGE]);
          count(ROW_OPERANDS, issued[OPERAND_AGE] && (|masks[OPERAND_AGE]));
        end

        // Stage gates of C3 to C6, whose mass rows wait for the units' C7
        for (int stage = 0; stage < STAGES; stage++) begin
          if (stage_enable[stage] === 1'b1) begin
            count(ROW_STAGE_FIELDS + stage, issued[FIRST_STAGE_AGE + stage]);
            count(ROW_STAGE_PAIR + stage, issued[FIRST_STAGE_AGE + stage] && (|masks[FIRST_STAGE_AGE + stage]));
            loads[ROW_STAGE_MASS + stage]++;
            waiting[ROW_STAGE_MASS + stage][FIRST_STAGE_AGE + stage] = issued[FIRST_STAGE_AGE + stage];
          end
        end

        // Lookup capture: a table read's word is read at once, the pipeline's waits for C7
        if (cluster.u_lookup_capture_gate.enable === 1'b1) begin
          if (table_read[TABLE_CAPTURE_AGE]
              && (table_read_ram[TABLE_CAPTURE_AGE] == COSH_RAM || table_read_ram[TABLE_CAPTURE_AGE] == COS_RAM)) begin
            count(ROW_LOOKUP, 1'b1);
          end else begin
            loads[ROW_LOOKUP]++;
            waiting[ROW_LOOKUP][LOOKUP_AGE] = issued[LOOKUP_AGE];
          end
        end

        // Parameter captures, by half word
        for (int ram = 0; ram < PARAMETER_RAMS; ram++) begin
          if (parameter_enable[ram] === 1'b1) begin
            for (int half = 0; half < 2; half++) begin
              read = (table_read[TABLE_CAPTURE_AGE] && table_read_ram[TABLE_CAPTURE_AGE] == 3'(ram))
                  || (issued[CAPTURE_AGE] && (masks[CAPTURE_AGE][2 * ram + half] || folds[CAPTURE_AGE]));
              count(ROW_PARAMETER + 2 * ram + half, read);
            end
          end
        end

        // Channel copies
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (channel_enable[channel] === 1'b1) begin
            read = 1'b0;
            for (int unit = 4 * channel; unit < UNITS && unit < 4 * channel + 4; unit++) begin
              read = read || (issued[CAPTURE_AGE] && masks[CAPTURE_AGE][unit]);
            end
            count(ROW_CHANNEL_PAIR + channel, read);
            loads[ROW_CHANNEL_MASS + channel]++;
            waiting[ROW_CHANNEL_MASS + channel][CAPTURE_AGE] = issued[CAPTURE_AGE];
          end
        end

        // Units
        for (int unit = 0; unit < UNITS; unit++) begin
          if (unit_enable[unit] === 1'b1) begin
            count(ROW_UNIT_COUNT + unit, involves(UNIT_AGE, unit) || involves(COUNT_AGE, unit));
          end
          if (compare_enable[unit] === 1'b1) begin
            count(ROW_UNIT_THRESHOLD + unit, issued[UNIT_AGE] && folds[UNIT_AGE]);
            count(ROW_UNIT_COMPARE + unit, mass_check[unit] === 1'b1);
          end
        end

        // Table output: the word, and the zero that clears the shared bus after it
        if (cluster.u_table_output_gate.enable === 1'b1) begin
          count(ROW_TABLE, table_read[TABLE_WORD_AGE] || table_read[TABLE_CLEAR_AGE]);
        end
      end

      // Judge the mass rows' loads whose instruction is now in the units' C7
      mass_any = |mass_check;
      for (int row = ROW_STAGE_MASS; row <= ROW_LOOKUP; row++) begin
        if (waiting[row][UNIT_AGE] && mass_any) begin
          reads[row]++;
        end
        waiting[row][UNIT_AGE] = 1'b0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        read = 1'b0;
        for (int unit = 4 * channel; unit < UNITS && unit < 4 * channel + 4; unit++) begin
          read = read || (mass_check[unit] === 1'b1);
        end
        if (waiting[ROW_CHANNEL_MASS + channel][UNIT_AGE] && read) begin
          reads[ROW_CHANNEL_MASS + channel]++;
        end
        waiting[ROW_CHANNEL_MASS + channel][UNIT_AGE] = 1'b0;
      end
    end
  end

  // Name each row's registers and what reads them
  function automatic string definition(input string kind);
    string group;
    string rule;
    string stage;
    string unit_gate;

    stage = kind.substr(1, 1);
    unit_gate = COMPARE_GATES ? "compare gates" : "unit gates";
    case (kind)
      "cluster": begin
        group = "cluster gate: valid and select flags of C3 to C8 and of table reads";
        rule = "a flag behind the gate is set before or after the edge (an all-zero load changes nothing)";
      end
      "operand_fields": begin
        group = "operand gate: unit mask, fold and address";
        rule = "an instruction of this cluster is issued (each carries its mask, fold and step to C7)";
      end
      "operands": begin
        group = "operand gate: operands A and B";
        rule = "the instruction enables a unit of this cluster (a fold or a restart alone takes no operand)";
      end
      "c3_fields", "c4_fields", "c5_fields": begin
        group = $sformatf("C%s stage gate: unit mask, fold and address", stage);
        rule = $sformatf("an instruction of this cluster enters C%s", stage);
      end
      "c6_fields": begin
        group = "C6 stage gate: unit mask, fold and start";
        rule = "an instruction of this cluster enters C6";
      end
      "c3_pair": begin
        group = "C3 stage gate: lookup indices and object fields";
        rule = "the instruction enables a unit of this cluster (only enabled units take the pair)";
      end
      "c4_pair", "c5_pair", "c6_pair": begin
        group = $sformatf("C%s stage gate: pair registers", stage);
        rule = "the instruction enables a unit of this cluster (only enabled units take the pair)";
      end
      "c3_mass", "c4_mass", "c5_mass", "c6_mass": begin
        group = $sformatf("C%s stage gate: pair-mass registers", stage);
        rule = "a unit of this cluster checks a mass for the instruction in C7 (enabled, mass mode, qualities met)";
      end
      "lookup": begin
        group = "lookup capture gate: COSH and COS words";
        rule = "a unit of this cluster checks a mass for the instruction in C7, or a table read takes the word";
      end
      "parameter_half": begin
        group = "parameter capture gates: one unit's half of the parameter word";
        rule = "the instruction enables the unit (all its fields) or folds (its threshold), or a table read takes it";
      end
      "channel_pair": begin
        group = "channel gates: pair copy";
        rule = "the instruction enables a unit of the channel";
      end
      "channel_mass": begin
        group = "channel gates: mass copy";
        rule = "a unit of the channel checks a mass for the instruction in C7";
      end
      "unit_count": begin
        group = "unit gates: C8 flags, count and result";
        rule = "the instruction in C7 or C8 enables the unit, folds or is step 0 (the unit window)";
      end
      "unit_threshold": begin
        group = {unit_gate, ": count threshold (minimum_c8)"};
        rule = "the instruction in C7 folds (only a fold compares the count with it)";
      end
      "unit_compare": begin
        group = {unit_gate, ": mass compare flags and below bit"};
        rule = "the unit checks a mass for the instruction in C7 (mass_check_c8 takes a one)";
      end
      "table_output": begin
        group = "table output gate: read-back word";
        rule = "a table read of this cluster puts its word on the bus, or its zero clears the bus after it";
      end
      default: begin
        group = "";
        rule = "";
      end
    endcase
    return {group, " | ", rule};
  endfunction

  // Name a row as its kind and position
  function automatic string row_kind(input int row, output int position);
    position = 0;
    if (row == ROW_CLUSTER) return "cluster";
    if (row == ROW_OPERAND_FIELDS) return "operand_fields";
    if (row == ROW_OPERANDS) return "operands";
    if (row < ROW_STAGE_PAIR) return $sformatf("c%0d_fields", row - ROW_STAGE_FIELDS + 3);
    if (row < ROW_STAGE_MASS) return $sformatf("c%0d_pair", row - ROW_STAGE_PAIR + 3);
    if (row < ROW_LOOKUP) return $sformatf("c%0d_mass", row - ROW_STAGE_MASS + 3);
    if (row == ROW_LOOKUP) return "lookup";
    position = row - ROW_PARAMETER;
    if (row < ROW_CHANNEL_PAIR) return "parameter_half";
    position = row - ROW_CHANNEL_PAIR;
    if (row < ROW_CHANNEL_MASS) return "channel_pair";
    position = row - ROW_CHANNEL_MASS;
    if (row < ROW_UNIT_COUNT) return "channel_mass";
    position = row - ROW_UNIT_COUNT;
    if (row < ROW_UNIT_THRESHOLD) return "unit_count";
    position = row - ROW_UNIT_THRESHOLD;
    if (row < ROW_UNIT_COMPARE) return "unit_threshold";
    position = row - ROW_UNIT_COMPARE;
    if (row < ROW_TABLE) return "unit_compare";
    position = 0;
    return "table_output";
  endfunction

  // Print the counts, each kind's rule, and the loads still waiting for C7
  final begin
    string kind;
    string previous;
    int position;
    int unresolved;

    unresolved = 0;
    for (int row = 0; row < ROWS; row++) begin
      unresolved += $countones(waiting[row]);
    end
    $display("load: begin %m units %0d cycles %0d rows %0d", UNITS, cycles, ROWS);
    previous = "";
    for (int row = 0; row < ROWS; row++) begin
      kind = row_kind(row, position);
      if (kind != previous) begin
        $display("load: define %s | %s", kind, definition(kind));
        previous = kind;
      end
      $display("load: row %m %s %0d flops %0d loads %0d reads %0d", kind, position, flops[row], loads[row],
               reads[row]);
    end
    $display("load: end %m unresolved %0d", unresolved);
  end

endmodule

// The RTL's units clock their threshold and compare registers from the unit gate. A trial of the 20-unit part's
// closure gave them gates of their own (power attempt P3 in the run record of release 2.0), and set this to 1.
bind cluster load_monitor #(
  .UNITS         (UNITS),
  .COMPARE_GATES (1'b0)
) u_load_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .scan_en     (scan_en),
  .enable      (enable),
  .issue_valid (issue_valid),
  .unit_mask   (unit_mask),
  .fold        (fold),
  .instr_addr  (instr_addr),
  .table_valid (table_valid),
  .table_write (table_write),
  .table_ram   (table_ram)
);
