// Recomputes every row of expected.hex with fte_model_pkg
module model_check;

  import fte_model_pkg::*;

  localparam int COLUMNS = 17;
  localparam int ROWS = 64;

  logic [31:0]        resampler [512];
  logic [31:0]        resampler_order [512];
  logic [63:0]        model [512];
  logic [31:0]        trig [256];
  logic [15:0]        samples [COLUMNS * 512];
  logic [255:0]       rows [ROWS];

  initial begin
    int checked;
    int failed;

    $readmemh("tests/cases/resampler.hex", resampler);
    $readmemh("tests/cases/resampler_order.hex", resampler_order);
    $readmemh("tests/cases/model.hex", model);
    $readmemh("tests/cases/trig.hex", trig);
    $readmemh("tests/cases/columns.hex", samples);
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = '1;
    end
    $readmemh("tests/cases/expected.hex", rows);

    checked = 0;
    failed = 0;
    for (int r = 0; r < ROWS; r++) begin
      logic [255:0]       row;
      logic signed [15:0] column_in [512];
      logic signed [15:0] resampled [512];
      logic [31:0]        used_resampler [512];
      logic [63:0]        used_model [512];
      logic [31:0]        used_trig [256];
      longint             power [256];
      logic               table_order;
      logic [23:0]        start;
      logic               flat_peak;
      logic [63:0]        result;
      logic [31:0]        resampled_sum;
      logic [31:0]        power_sum;
      recipe_t            recipe;
      int                 column_number;
      int                 length;

      row = rows[r];
      if (row[255:240] == 16'hFFFF) begin
        break;
      end

      // unpack the row
      column_number = int'(row[255:240]);
      length = int'(row[239:224]);
      recipe.tolerance = row[215:200];
      recipe.max_iter = row[196:192];
      recipe.scale = row[191:176];
      recipe.bin_lo = row[175:168];
      recipe.bin_hi = row[167:160];
      for (int i = 0; i < 512; i++) begin
        column_in[i] = (i < length) ? samples[column_number * 512 + i] : 16'sd0;
        used_resampler[i] = row[217] ? resampler_order[i] : resampler[i];
        used_model[i] = row[218] ? 64'd0 : model[i];
      end
      for (int t = 0; t < 256; t++) begin
        used_trig[t] = row[218] ? 32'd0 : trig[t];
      end
      if (row[218]) begin
        for (int i = 0; i < 512; i++) begin
          used_resampler[i] = 32'd0;
        end
      end

      // model
      resample(column_in, used_resampler, resampled, table_order);
      start_value(resampled, recipe.bin_lo, recipe.bin_hi, recipe.scale, start, flat_peak);
      power_spectrum(resampled, power);
      result = column(column_in, length < 512, row[216], used_resampler, used_model, used_trig, recipe,
                      int'(row[159:152]));
      resampled_sum = '0;
      power_sum = '0;
      for (int k = 0; k < 512; k++) begin
        resampled_sum += 32'(longint'(resampled[k]) * (longint'(k) + 1));
      end
      for (int k = 0; k < 256; k++) begin
        power_sum += 32'(power[k] * (longint'(k) + 1));
      end

      checked++;
      if (start !== row[151:128] || result !== row[127:64] || resampled_sum !== row[63:32]
          || power_sum !== row[31:0]) begin
        failed++;
        $display("MISMATCH row %0d column %0d: start %h/%h result %h/%h resampled %h/%h power %h/%h", r,
                 column_number, start, row[151:128], result, row[127:64], resampled_sum, row[63:32],
                 power_sum, row[31:0]);
      end else begin
        $display("row %0d column %0d result %h", r, column_number, result);
      end
    end

    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
