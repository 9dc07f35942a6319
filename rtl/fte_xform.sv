// Transform, real split and power spectrum. Four radix-4 passes, each made of
// two radix-2 ranks on a pair of butterflies, move the column between the two
// transform memories with one word read and one written per cycle, and leave
// it where it started. Three complex multiply units, each taking two cycles
// per product, serve output slots 1 to 3 of every group, and outside the
// transform they form the split, the power and the resampler's products. The
// split reads the result twice per bin while the next column loads into the
// other memory, and streams the power of the peak search range to fte_peak.
module fte_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        column_start,
  output logic        load_ready,
  input  logic        load_valid,
  input  logic [8:0]  load_index,
  input  logic [15:0] load_data,
  input  logic        load_done,
  input  logic [2:0]  load_flags,
  input  logic [16:0] resample_difference,
  input  logic [15:0] resample_fraction,
  output logic [15:0] resample_product,

  input  logic [7:0]  bin_first,
  input  logic [7:0]  bin_last,
  input  logic        peak_idle,
  output logic        power_valid,
  output logic        power_last,
  output logic [33:0] power_value,
  output logic [2:0]  power_flags,

  input  logic        bist_en,
  input  logic [1:0]  bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  read_ones,
  output logic [1:0]  read_zeros
);

  // A pass reads in cycles 0..127 and its last word is written in cycle 140.
  localparam int PASS_CYCLES = 141;
  localparam int SPLIT_DEPTH = 14;

  // Quarter-wave table: entry r holds round(16384 cos(2 pi n / 512)) for
  // n = 128 - r in bits 29:15 and n = r in bits 14:0. The series is summed
  // in double precision, and no entry lies within 4e-4 of a rounding tie, so
  // every tool that elaborates it gets the same integers.
  function automatic logic [14:0] quarter_cosine(input int n);
    real angle;
    real term;
    real sum;
    angle = 6.283185307179586 * n / 512.0;
    term = 1.0;
    sum = 1.0;
    for (int i = 1; i < 20; i++) begin
      term = -term * angle * angle / ((2 * i - 1) * (2 * i));
      sum = sum + term;
    end
    return 15'(int'(16384.0 * sum));
  endfunction

  function automatic logic [128*30-1:0] quarter_table();
    logic [128*30-1:0] entries;
    for (int r = 0; r < 128; r++) begin
      entries[30*r +: 30] = {quarter_cosine(128 - r), quarter_cosine(r)};
    end
    return entries;
  endfunction

  localparam logic [128*30-1:0] QUARTER_TABLE = quarter_table();

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    return 16'(({a[15], a} + {b[15], b}) >> 1);
  endfunction

  function automatic logic [15:0] half_difference(input logic [15:0] a, input logic [15:0] b);
    return 16'(({a[15], a} - {b[15], b}) >> 1);
  endfunction

  // complex values are {im, re}
  function automatic logic [31:0] complex_half_sum(input logic [31:0] a, input logic [31:0] b);
    return {half_sum(a[31:16], b[31:16]), half_sum(a[15:0], b[15:0])};
  endfunction

  function automatic logic [31:0] complex_half_difference(input logic [31:0] a, input logic [31:0] b);
    return {half_difference(a[31:16], b[31:16]), half_difference(a[15:0], b[15:0])};
  endfunction

  function automatic logic [33:0] widen(input logic [31:0] value);
    return {value[31], value[31:16], value[15], value[15:0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

  // Word order of a pass, with index = {group, slot}. The slot field goes
  // where the pass's quarter length puts it, and is reversed in the last pass.
  function automatic logic [6:0] pass_address(input logic [1:0] pass_number, input logic [6:0] index);
    logic [4:0] group;
    logic [1:0] slot;
    group = index[6:2];
    slot = index[1:0];
    case (pass_number)
      2'd0: return {slot, group};
      2'd1: return {group[4:3], slot, group[2:0]};
      2'd2: return {group[4:1], slot, group[0]};
      default: return {group, slot[0], slot[1]};
    endcase
  endfunction

  // Twiddle angle in 1/512 turn for half h of an output word
  function automatic logic [8:0] pass_angle(input logic [1:0] pass_number, input logic [6:0] index,
                                            input logic half);
    logic [4:0] group;
    logic [1:0] slot;
    logic [5:0] position;
    logic [7:0] product;
    group = index[6:2];
    slot = index[1:0];
    case (pass_number)
      2'd0: position = {group, half};
      2'd1: position = {group[2:0], half, 2'b00};
      2'd2: position = {group[0], half, 4'b0000};
      default: position = '0;
    endcase
    product = (slot[0] ? {2'b00, position} : 8'd0) + (slot[1] ? {1'b0, position, 1'b0} : 8'd0);
    return {product, 1'b0};
  endfunction

  // bin k of the result sits at the base-4 digit reversal of k
  function automatic logic [7:0] digit_reverse(input logic [7:0] bin);
    return {bin[1:0], bin[3:2], bin[5:4], bin[7:6]};
  endfunction

  // ---------------------------------------------------------------------
  // column sequencing

  logic       load_memory;
  logic       loaded;
  logic [2:0] loaded_flags;
  logic [2:0] transform_flags;
  logic       column_memory;
  logic       transform_active;
  logic [1:0] pass;
  logic [7:0] pass_cycle;
  logic       last_pass;
  (* keep *) logic [1:0] last_pass_rank;
  (* keep *) logic [3:0] last_pass_slot;
  logic       split_pending;
  logic       split_reading;
  logic       split_phase;
  logic [7:0] split_bin;
  logic [7:0] split_last;
  logic [SPLIT_DEPTH-1:0] split_pipe_valid;
  logic [SPLIT_DEPTH-1:0] split_pipe_last;
  logic       split_busy;
  logic       transform_start;
  logic       transform_end;
  logic       split_start;

  assign last_pass = pass == 2'd3;
  assign split_busy = split_reading | (|split_pipe_valid[SPLIT_DEPTH-2:0]);
  assign transform_start = loaded & ~transform_active & ~split_pending & ~split_busy;
  assign transform_end = transform_active & last_pass & (pass_cycle == 8'(PASS_CYCLES - 1));
  assign split_start = split_pending & peak_idle & ~split_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready <= 1'b1;
      load_memory <= 1'b0;
      loaded <= 1'b0;
      loaded_flags <= '0;
      transform_flags <= '0;
      column_memory <= 1'b0;
      transform_active <= 1'b0;
      pass <= '0;
      pass_cycle <= '0;
      last_pass_rank <= '0;
      last_pass_slot <= '0;
      split_pending <= 1'b0;
      power_flags <= '0;
    end else begin
      if (column_start) begin
        load_ready <= 1'b0;
      end

      if (load_done) begin
        loaded <= 1'b1;
        loaded_flags <= load_flags;
      end

      if (transform_start) begin
        loaded <= 1'b0;
        transform_flags <= loaded_flags;
        column_memory <= load_memory;
        transform_active <= 1'b1;
        pass <= '0;
        pass_cycle <= '0;
        last_pass_rank <= '0;
        last_pass_slot <= '0;
      end else if (transform_active) begin
        if (pass_cycle == 8'(PASS_CYCLES - 1)) begin
          pass_cycle <= '0;
          pass <= pass + 2'd1;
          last_pass_rank <= {2{pass == 2'd2}};
          last_pass_slot <= {4{pass == 2'd2}};
        end else begin
          pass_cycle <= pass_cycle + 8'd1;
        end
      end

      // The memory that held the scratch passes takes the next column.
      if (transform_end) begin
        transform_active <= 1'b0;
        load_memory <= ~column_memory;
        load_ready <= 1'b1;
        split_pending <= 1'b1;
      end

      if (split_start) begin
        split_pending <= 1'b0;
        power_flags <= transform_flags;
      end
    end
  end

  // ---------------------------------------------------------------------
  // memory ports

  logic             read_request;
  logic             read_memory;
  logic [6:0]       read_address;
  logic             write_request;
  logic             write_memory;
  logic [6:0]       write_address;
  logic [1:0]       write_source;
  logic [63:0]      write_word;
  logic [1:0]       read_memory_delay;
  logic [1:0][63:0] memory_rdata;
  logic [63:0]      read_word;
  logic [63:0]      load_word;
  logic [63:0]      load_mask;

  assign load_word = {4{load_data}};
  assign load_mask = 64'hffff << {load_index[1:0], 4'b0000};
  assign read_word = read_memory_delay[1] ? memory_rdata[1] : memory_rdata[0];

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic        load_hit;
    logic        read_hit;
    logic        write_hit;
    logic        request;
    logic [6:0]  address;

    assign load_hit = load_valid & (load_memory == 1'(m));
    assign read_hit = read_request & (read_memory == 1'(m));
    assign write_hit = write_request & (write_memory == 1'(m));
    assign request = load_hit | read_hit | write_hit;
    assign address = load_hit ? load_index[8:2] : (write_hit ? write_address : read_address);

    fte_sram_256x64 u_memory (
      .clk       (clk),
      .scan_en   (scan_en),
      .req       (request),
      .write     (load_hit | write_hit),
      .addr      ({1'b0, address}),
      .wdata     (load_hit ? load_word : write_word),
      .wmask     (load_hit ? load_mask : '1),
      .bist_en   (bist_en),
      .bist_req  (bist_req[m]),
      .bist_write(bist_write),
      .bist_addr (bist_addr),
      .bist_wdata({64{bist_data}}),
      .rdata     (memory_rdata[m])
    );

    assign read_ones[m] = &memory_rdata[m];
    assign read_zeros[m] = ~|memory_rdata[m];
  end

  // Write schedule of group g: slot 0 in cycle 4g+9, slots 1 to 3 from their
  // units in cycles 4g+14 to 4g+16. Registered one cycle ahead.
  logic [7:0] write_cycle;
  logic [1:0] write_slot;
  logic [7:0] write_lag;
  logic [7:0] write_group;
  logic [7:0] split_word_bin;
  logic [7:0] split_word_position;

  assign write_cycle = pass_cycle + 8'd1;
  assign write_slot = 2'(write_cycle - 8'd1);
  assign write_lag = (write_slot == 2'd0) ? 8'd2 : ((write_slot == 2'd3) ? 8'd4 : 8'd3);
  assign write_group = {2'b00, write_cycle[7:2]} - write_lag;
  assign split_word_bin = split_phase ? 8'(-split_bin) : split_bin;
  assign split_word_position = digit_reverse(split_word_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_memory <= 1'b0;
      read_address <= '0;
      write_request <= 1'b0;
      write_memory <= 1'b0;
      write_address <= '0;
      write_source <= '0;
      read_memory_delay <= '0;
    end else begin
      read_memory_delay <= {read_memory_delay[0], read_memory};

      if (transform_active) begin
        read_request <= pass_cycle < 8'd128;
        read_memory <= column_memory ^ pass[0];
        read_address <= pass_address(pass, pass_cycle[6:0]);
      end else begin
        read_request <= split_reading;
        read_memory <= column_memory;
        read_address <= split_word_position[7:1];
      end

      write_request <= transform_active & (write_group < 8'd32);
      write_memory <= ~(column_memory ^ pass[0]);
      write_address <= pass_address(pass, {write_group[4:0], write_slot});
      write_source <= write_slot;
    end
  end

  // ---------------------------------------------------------------------
  // split read sequence: bin k, then bin -k, for k from bin_first to bin_last

  logic [2:0]      read_pipe_valid;
  logic [2:0]      read_pipe_phase;
  logic [2:0]      read_pipe_half;
  logic [2:0][7:0] read_pipe_bin;

  // split_phase keeps alternating after the reads, and every later split
  // stage of a bin sits at a fixed phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_reading <= 1'b0;
      split_phase <= 1'b0;
      split_bin <= '0;
      split_last <= '0;
      split_pipe_valid <= '0;
      split_pipe_last <= '0;
      read_pipe_valid <= '0;
      read_pipe_phase <= '0;
      read_pipe_half <= '0;
      read_pipe_bin <= '0;
    end else begin
      if (split_start) begin
        split_reading <= 1'b1;
        split_phase <= 1'b0;
        split_bin <= bin_first;
        split_last <= bin_last;
      end else begin
        split_phase <= ~split_phase;
        if (split_reading && split_phase) begin
          split_bin <= split_bin + 8'd1;
          if (split_bin == split_last) begin
            split_reading <= 1'b0;
          end
        end
      end

      split_pipe_valid <= {split_pipe_valid[SPLIT_DEPTH-2:0], split_reading & ~split_phase};
      split_pipe_last <= {split_pipe_last[SPLIT_DEPTH-2:0], split_bin == split_last};

      read_pipe_valid <= {read_pipe_valid[1:0], split_reading};
      read_pipe_phase <= {read_pipe_phase[1:0], split_phase};
      read_pipe_half <= {read_pipe_half[1:0], split_word_position[0]};
      read_pipe_bin <= {read_pipe_bin[1:0], split_bin};
    end
  end

  assign power_valid = split_pipe_valid[SPLIT_DEPTH-1];
  assign power_last = split_pipe_last[SPLIT_DEPTH-1];

  // ---------------------------------------------------------------------
  // butterfly ranks: words of a group g arrive in slot order 0..3, and the
  // second rank holds for cycles 4g+7 to 4g+9

  logic [1:0]       collect_slot;
  logic [1:0][63:0] hold;
  logic [63:0]      partner;
  logic [3:0][31:0] rank_next;
  logic [3:0][31:0] rank_a;
  logic [3:0][31:0] rank_b;
  logic [3:0][31:0] t_x;
  logic [3:0][31:0] t_y;
  logic [3:0][31:0] y_x;
  logic [3:0][31:0] y_y;
  logic [3:0][63:0] slot_pair;

  assign collect_slot = 2'(pass_cycle + 8'd1);

  // first rank, on slot 2 against slot 0 and on slot 3 against slot 1
  assign partner = collect_slot[0] ? hold[1] : hold[0];

  always_comb begin
    rank_next[0] = complex_half_sum(partner[31:0], read_word[31:0]);
    rank_next[1] = complex_half_difference(partner[31:0], read_word[31:0]);
    rank_next[2] = complex_half_sum(partner[63:32], read_word[63:32]);
    rank_next[3] = complex_half_difference(partner[63:32], read_word[63:32]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      rank_a <= '0;
      rank_b <= '0;
    end else if (transform_active) begin
      case (collect_slot)
        2'd0: hold[0] <= read_word;
        2'd1: hold[1] <= read_word;
        2'd2: rank_a <= rank_next;
        default: rank_b <= rank_next;
      endcase
    end
  end

  // In the last pass a word holds a0, a1 of one butterfly, so the high half
  // of slot 2 and the low half of slot 3 swap butterflies.
  always_comb begin
    t_x[0] = rank_a[0];
    t_x[2] = rank_a[1];
    t_x[1] = last_pass_rank[0] ? rank_a[2] : rank_b[0];
    t_x[3] = last_pass_rank[0] ? rank_a[3] : rank_b[1];
    t_y[0] = last_pass_rank[1] ? rank_b[0] : rank_a[2];
    t_y[2] = last_pass_rank[1] ? rank_b[1] : rank_a[3];
    t_y[1] = rank_b[2];
    t_y[3] = rank_b[3];
  end

  // second rank
  always_comb begin
    y_x[0] = complex_half_sum(t_x[0], t_x[1]);
    y_x[2] = complex_half_difference(t_x[0], t_x[1]);
    y_x[1] = {half_difference(t_x[2][31:16], t_x[3][15:0]), half_sum(t_x[2][15:0], t_x[3][31:16])};
    y_x[3] = {half_sum(t_x[2][31:16], t_x[3][15:0]), half_difference(t_x[2][15:0], t_x[3][31:16])};
    y_y[0] = complex_half_sum(t_y[0], t_y[1]);
    y_y[2] = complex_half_difference(t_y[0], t_y[1]);
    y_y[1] = {half_difference(t_y[2][31:16], t_y[3][15:0]), half_sum(t_y[2][15:0], t_y[3][31:16])};
    y_y[3] = {half_sum(t_y[2][31:16], t_y[3][15:0]), half_difference(t_y[2][15:0], t_y[3][31:16])};
  end

  // output word of each slot, before its twiddles
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (last_pass_slot[s] && s[0]) begin
        slot_pair[s] = {y_y[{s[1], 1'b1}], y_y[{s[1], 1'b0}]};
      end else if (last_pass_slot[s]) begin
        slot_pair[s] = {y_x[{s[1], 1'b1}], y_x[{s[1], 1'b0}]};
      end else begin
        slot_pair[s] = {y_y[s], y_x[s]};
      end
    end
  end

  // ---------------------------------------------------------------------
  // split: E and D from Z[k] and Z[-k], E kept until U is out

  logic [31:0]      split_word;
  logic [31:0]      split_a;
  logic [31:0]      split_e;
  logic [31:0]      split_d;
  logic [1:0][31:0] e_delay;

  assign split_word = read_pipe_half[2] ? read_word[63:32] : read_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_a <= '0;
      split_e <= '0;
      split_d <= '0;
      e_delay <= '0;
    end else begin
      if (read_pipe_valid[2]) begin
        if (!read_pipe_phase[2]) begin
          split_a <= split_word;
        end else begin
          split_e <= {half_difference(split_a[31:16], split_word[31:16]),
                      half_sum(split_a[15:0], split_word[15:0])};
          split_d <= {half_sum(split_a[31:16], split_word[31:16]),
                      half_difference(split_a[15:0], split_word[15:0])};
        end
      end
      if (!split_phase) begin
        e_delay <= {e_delay[0], split_e};
      end
    end
  end

  // ---------------------------------------------------------------------
  // twiddle pipelines: 0 feeds units 1 and 2, 1 feeds unit 3

  logic [7:0]       twiddle_cycle;
  logic [1:0]       twiddle_phase;
  logic [4:0]       twiddle_group_short;
  logic [4:0]       twiddle_group_long;
  logic [1:0][8:0]  angle;
  logic [1:0][1:0]  quadrant;
  logic [1:0][29:0] quarter_entry;
  logic [1:0][50:0] twiddle_next;

  // A twiddle loads into its unit two cycles after its angle is formed.
  assign twiddle_cycle = pass_cycle + 8'd2;
  assign twiddle_phase = twiddle_cycle[1:0];
  assign twiddle_group_short = 5'(twiddle_cycle[7:2] - 6'd1);
  assign twiddle_group_long = 5'(twiddle_cycle[7:2] - 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      if (transform_active) begin
        case (twiddle_phase)
          2'd3: angle[0] <= pass_angle(pass, {twiddle_group_short, 2'd1}, 1'b0);
          2'd1: angle[0] <= pass_angle(pass, {twiddle_group_long, 2'd1}, 1'b1);
          2'd0: angle[0] <= pass_angle(pass, {twiddle_group_long, 2'd2}, 1'b0);
          default: angle[0] <= pass_angle(pass, {twiddle_group_long, 2'd2}, 1'b1);
        endcase
        angle[1] <= pass_angle(pass, {twiddle_group_long, 2'd3}, twiddle_phase[1]);
      end else begin
        angle[0] <= {1'b0, read_pipe_bin[2]};
      end
    end
  end

  // twiddle_next holds {-S, S, C}
  for (genvar p = 0; p < 2; p++) begin : g_twiddle
    logic [16:0] near;
    logic [16:0] far;
    logic [16:0] cos_magnitude;
    logic [16:0] sin_magnitude;
    logic        cos_negative;
    logic        sin_negative;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quadrant[p] <= '0;
        quarter_entry[p] <= '0;
      end else begin
        quadrant[p] <= angle[p][8:7];
        quarter_entry[p] <= QUARTER_TABLE[30*angle[p][6:0] +: 30];
      end
    end

    assign near = {2'b00, quarter_entry[p][14:0]};
    assign far = {2'b00, quarter_entry[p][29:15]};
    assign cos_magnitude = quadrant[p][0] ? far : near;
    assign sin_magnitude = quadrant[p][0] ? near : far;
    assign cos_negative = quadrant[p] == 2'd1 || quadrant[p] == 2'd2;
    assign sin_negative = ~quadrant[p][1];
    assign twiddle_next[p] = {sin_negative ? sin_magnitude : -sin_magnitude,
                              sin_negative ? -sin_magnitude : sin_magnitude,
                              cos_negative ? -cos_magnitude : cos_magnitude};
  end

  // ---------------------------------------------------------------------
  // Complex multiply units. A unit takes an operand pair and two twiddles
  // and, in four cycles, forms the real then imaginary part of each half.
  // In the split, unit 1 forms U = (D_im, -D_re) V(k) and unit 2 forms
  // X_re^2 + X_im^2 without rounding. Outside the transform, unit 3 forms
  // FRAC (hi - lo) for the resampler every cycle.

  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic [2:0][15:0]   unit_result;
  logic [2:0][34:0]   unit_sum;
  logic [2:0][47:0]   unit_parts;

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [1:0][33:0]   operand;
    logic [16:0]        first;
    logic [16:0]        second;
    logic [16:0]        spare;
    logic               operand_load;
    logic               twiddle_load;
    logic [1:0]         phase;
    logic               square;
    logic               resample;
    logic signed [16:0] a_re;
    logic signed [16:0] a_im;
    logic signed [8:0]  first_low;
    logic signed [8:0]  first_high;
    logic signed [8:0]  second_low;
    logic signed [8:0]  second_high;
    logic signed [25:0] product_low_re;
    logic signed [25:0] product_low_im;
    logic signed [25:0] product_high_re;
    logic signed [25:0] product_high_im;
    logic               round;
    logic [19:0]        shifted;

    // Unit u+1 loads its operands in cycle 4g+7+u and multiplies in the
    // next four. Half 1 moves into half 0 for the last two.
    assign phase = 2'(pass_cycle - 8'(u));
    assign square = ~transform_active & (u == 1);
    assign resample = ~transform_active & (u == 2);
    assign operand_load = transform_active ? (phase == 2'd3) : (split_phase | resample);
    assign twiddle_load = transform_active ? (pass_cycle[0] ^ (u == 1)) : (split_phase | resample);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand <= '0;
      end else if (operand_load) begin
        if (transform_active) begin
          operand[0] <= widen(slot_pair[u+1][31:0]);
          operand[1] <= widen(slot_pair[u+1][63:32]);
        end else if (u == 0) begin
          operand[0] <= {17'(-{split_d[15], split_d[15:0]}), split_d[31], split_d[31:16]};
        end else if (u == 1) begin
          operand[0] <= {x_im, x_re};
        end else begin
          operand[0] <= {17'd0, resample_difference};
        end
      end else if (transform_active && phase == 2'd1) begin
        operand[0] <= operand[1];
      end
    end

    // The real part takes (C, -S) and the imaginary part (S, C) one cycle
    // later, so the products are always added.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
        second <= '0;
        spare <= '0;
      end else if (twiddle_load) begin
        if (square) begin
          first <= x_re;
          second <= x_im;
        end else if (resample) begin
          first <= {1'b0, resample_fraction};
          second <= '0;
        end else begin
          {second, spare, first} <= twiddle_next[u == 2 ? 1 : 0];
        end
      end else begin
        first <= spare;
        second <= first;
      end
    end

    assign a_re = operand[0][16:0];
    assign a_im = operand[0][33:17];
    assign first_low = $signed({1'b0, first[7:0]});
    assign first_high = first[16:8];
    assign second_low = $signed({1'b0, second[7:0]});
    assign second_high = second[16:8];
    assign shifted = 20'(unit_sum[u] >>> 14);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_low_re <= '0;
        product_low_im <= '0;
        product_high_re <= '0;
        product_high_im <= '0;
        round <= 1'b0;
        unit_sum[u] <= '0;
        unit_result[u] <= '0;
        unit_parts[u] <= '0;
      end else begin
        // The four partial products are registered apart and summed in the
        // next cycle, because two products and their sum in one cycle missed
        // setup by 1 ns at the slow corner.
        product_low_re <= a_re * first_low;
        product_low_im <= a_im * second_low;
        product_high_re <= a_re * first_high;
        product_high_im <= a_im * second_high;
        round <= transform_active | (u == 0);
        unit_sum[u] <= ((35'(product_high_re) + 35'(product_high_im)) <<< 8)
                       + 35'(product_low_re) + 35'(product_low_im) + (round ? 35'd8192 : 35'd0);
        unit_result[u] <= saturate(shifted);
        unit_parts[u] <= {unit_result[u], unit_parts[u][47:16]};
      end
    end
  end

  // Slot 0 needs no twiddle, so its word comes straight from the second rank.
  always_comb begin
    case (write_source)
      2'd0: write_word = slot_pair[0];
      2'd1: write_word = {unit_result[0], unit_parts[0]};
      2'd2: write_word = {unit_result[1], unit_parts[1]};
      default: write_word = {unit_result[2], unit_parts[2]};
    endcase
  end

  // ---------------------------------------------------------------------
  // power: X = E + U, then X_re^2 + X_im^2 from unit 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
      x_im <= '0;
    end else if (split_phase) begin
      x_re <= 17'($signed(e_delay[1][15:0])) + 17'($signed(unit_result[0]));
    end else begin
      x_im <= 17'($signed(e_delay[1][31:16])) + 17'($signed(unit_result[0]));
    end
  end

  assign power_value = unit_sum[1][33:0];
  assign resample_product = unit_sum[2][31:16];

endmodule
