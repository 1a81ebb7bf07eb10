// Unit bench for the audio output limit of fmd_stereo_audio against the model (limit_gen.py)
module tb_audio_limit;

  localparam int MAX_VECTORS = 8192;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n = 1'b0;
  logic               finish = 1'b0;
  logic signed [28:0] sum_plus = '0;
  logic signed [28:0] sum_minus = '0;
  logic               stereo = 1'b0;
  logic               deemph75 = 1'b0;
  logic               state_load = 1'b0;
  logic [22:0]        load_left = '0;
  logic [22:0]        load_right = '0;
  logic [22:0]        state_left;
  logic [22:0]        state_right;
  logic               audio_valid;
  logic [15:0]        audio_left;
  logic [15:0]        audio_right;

  fmd_stereo_audio dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clk_core(clk),
    .unit_clock_enable(1'b1),
    .dp_clear(1'b0),
    .finish(finish),
    .sum_plus(sum_plus),
    .sum_minus(sum_minus),
    .stereo(stereo),
    .deemph75(deemph75),
    .state_load(state_load),
    .state_clear(1'b0),
    .load_left(load_left),
    .load_right(load_right),
    .state_left(state_left),
    .state_right(state_right),
    .audio_valid(audio_valid),
    .audio_left(audio_left),
    .audio_right(audio_right)
  );

  logic [183:0] vectors [MAX_VECTORS];
  int count;
  int errors = 0;
  int limited = 0;
  string file;

  task automatic mismatch(input int index, input string what);
    errors++;
    if (errors <= 20) $display("MISMATCH vector %0d: %s", index, what);
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("vectors=%s", file)) $fatal(1, "missing +vectors");
    fd = $fopen({file, ".count"}, "r");
    if (fd == 0) $fatal(1, "no count file for %s", file);
    if ($fscanf(fd, "%d", count) != 1 || count < 1 || count > MAX_VECTORS) $fatal(1, "bad count file");
    $fclose(fd);
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = 'x;
    $readmemh(file, vectors, 0, count - 1);
    if ($isunknown(vectors[count - 1])) $fatal(1, "fewer than %0d vectors in %s", count, file);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < count; i++) begin
      automatic logic [183:0] v = vectors[i];
      // the station's state, as the state store gives it before a burst ends
      @(negedge clk);
      state_load = 1'b1;
      load_left = v[183:161];
      load_right = v[160:138];
      @(negedge clk);
      state_load = 1'b0;
      finish = 1'b1;
      sum_plus = v[137:109];
      sum_minus = v[108:80];
      stereo = v[79];
      deemph75 = v[78];
      @(negedge clk);
      finish = 1'b0;
      while (!audio_valid) @(negedge clk);
      if (state_left !== v[77:55]) mismatch(i, $sformatf("left state %06x, model %06x", state_left, v[77:55]));
      if (state_right !== v[54:32]) mismatch(i, $sformatf("right state %06x, model %06x", state_right, v[54:32]));
      if (audio_left !== v[31:16]) mismatch(i, $sformatf("audio_left %04x, model %04x", audio_left, v[31:16]));
      if (audio_right !== v[15:0]) mismatch(i, $sformatf("audio_right %04x, model %04x", audio_right, v[15:0]));
      limited += int'(v[31:16] == 16'h7fff) + int'(v[15:0] == 16'h7fff);
      @(negedge clk);
    end
    $display("audio limit bench: %0d vectors, %0d words at 0x7fff, %0d mismatches", count, limited, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
