// Unit testbench of mar_solver against vectors from the bit-exact model
module tb;

  parameter int SOLVE_CYCLES = 4;
  parameter int STALL_PERCENT = 30;

  localparam int S = SOLVE_CYCLES;
  localparam int SLOTS = mar_pkg::solver_slots(S);
  localparam int MAX_WINDOWS = 16384;

  typedef struct packed {
    logic [11:0] sum_r;
    logic [11:0] sum_g;
    logic [11:0] sum_b;
    logic [11:0] sum_p;
    logic [19:0] sum_rr;
    logic [19:0] sum_rg;
    logic [19:0] sum_rb;
    logic [19:0] sum_gg;
    logic [19:0] sum_gb;
    logic [19:0] sum_bb;
    logic [19:0] sum_rp;
    logic [19:0] sum_gp;
    logic [19:0] sum_bp;
    logic [15:0] epsilon;
  } window_t;

  typedef struct packed {
    logic [15:0] a_r;
    logic [15:0] a_g;
    logic [15:0] a_b;
    logic [15:0] b;
  } result_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;
  logic [S-1:0] phase = '0;
  logic in_valid = 1'b0;
  window_t window = '0;
  logic out_valid;
  logic signed [15:0] out_a_r;
  logic signed [15:0] out_a_g;
  logic signed [15:0] out_a_b;
  logic signed [15:0] out_b;

  window_t windows [MAX_WINDOWS];
  result_t expected [MAX_WINDOWS];
  int window_count;

  // Window index taken in each slot, -1 for an invalid slot
  int taken [$];
  int checked = 0;
  int dropped = 0;
  int failed = 0;
  int changes_outside = 0;

  always #1 clk = ~clk;

  mar_solver #(
    .SOLVE_CYCLES (S)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (1'b0),
    .run         (run),
    .phase       (phase),
    .in_valid    (in_valid),
    .in_sum_r    (window.sum_r),
    .in_sum_g    (window.sum_g),
    .in_sum_b    (window.sum_b),
    .in_sum_p    (window.sum_p),
    .in_sum_rr   (window.sum_rr),
    .in_sum_rg   (window.sum_rg),
    .in_sum_rb   (window.sum_rb),
    .in_sum_gg   (window.sum_gg),
    .in_sum_gb   (window.sum_gb),
    .in_sum_bb   (window.sum_bb),
    .in_sum_rp   (window.sum_rp),
    .in_sum_gp   (window.sum_gp),
    .in_sum_bp   (window.sum_bp),
    .epsilon     (window.epsilon),
    .out_valid   (out_valid),
    .out_a_r     (out_a_r),
    .out_a_g     (out_a_g),
    .out_a_b     (out_a_b),
    .out_b       (out_b)
  );

  function automatic window_t random_window();
    window_t value;
    value.sum_r = 12'($urandom);
    value.sum_g = 12'($urandom);
    value.sum_b = 12'($urandom);
    value.sum_p = 12'($urandom);
    value.sum_rr = 20'($urandom);
    value.sum_rg = 20'($urandom);
    value.sum_rb = 20'($urandom);
    value.sum_gg = 20'($urandom);
    value.sum_gb = 20'($urandom);
    value.sum_bb = 20'($urandom);
    value.sum_rp = 20'($urandom);
    value.sum_gp = 20'($urandom);
    value.sum_bp = 20'($urandom);
    value.epsilon = 16'($urandom);
    return value;
  endfunction

  task automatic read_vectors(string path);
    int handle;
    int fields;
    logic [19:0] value [18];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    window_count = 0;
    while (!$feof(handle) && window_count < MAX_WINDOWS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                       value[14], value[15], value[16], value[17]);
      if (fields == 18) begin
        windows[window_count] = {value[0][11:0], value[1][11:0], value[2][11:0], value[3][11:0],
                                 value[4], value[5], value[6], value[7], value[8], value[9],
                                 value[10], value[11], value[12], value[13][15:0]};
        expected[window_count] = {value[14][15:0], value[15][15:0], value[16][15:0], value[17][15:0]};
        window_count++;
      end else if (fields > 0) begin
        $fatal(1, "unreadable line %0d in %s", window_count + 1, path);
      end
    end
    $fclose(handle);
    if (window_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // After the edge that ends the first cycle of a slot the outputs must hold
  // the window taken SLOTS - 1 slots before, so that a reader that samples
  // them with its next window sees the one taken SLOTS slots before. They must
  // not change after any other edge.
  logic slot_edge;
  logic reset_edge;
  logic signed [15:0] last_a_r;
  logic signed [15:0] last_a_g;
  logic signed [15:0] last_a_b;
  logic signed [15:0] last_b;
  logic last_valid;

  always @(posedge clk) begin
    slot_edge <= run & phase[0] & !rst;
    reset_edge <= rst;
  end

  always @(negedge clk) begin
    if (!reset_edge && !slot_edge) begin
      if ({out_valid, out_a_r, out_a_g, out_a_b, out_b} !== {last_valid, last_a_r, last_a_g, last_a_b, last_b}) begin
        changes_outside++;
        if (changes_outside <= 5) begin
          $display("ERROR: outputs changed outside the first cycle of a slot at %0t (valid %b -> %b)", $time, last_valid, out_valid);
        end
      end
    end
    if (slot_edge) begin
      check_slot();
    end
    {last_valid, last_a_r, last_a_g, last_a_b, last_b} = {out_valid, out_a_r, out_a_g, out_a_b, out_b};
  end

  task automatic check_slot();
    int index;
    result_t want;
    if (taken.size() < SLOTS) begin
      if (out_valid !== 1'b0) begin
        failed++;
        $display("ERROR: out_valid high before the pipeline has filled at %0t", $time);
      end
      return;
    end
    index = taken[taken.size() - SLOTS];
    if (index < 0) begin
      if (out_valid !== 1'b0) begin
        failed++;
        $display("ERROR: out_valid high for an invalid slot at %0t", $time);
      end
      return;
    end
    want = expected[index];
    checked++;
    if (out_valid !== 1'b1 || {out_a_r, out_a_g, out_a_b, out_b} !== want) begin
      failed++;
      if (failed <= 10) begin
        $display("ERROR: window %0d: got valid %b a %0d %0d %0d b %0d, expected a %0d %0d %0d b %0d", index, out_valid,
               out_a_r, out_a_g, out_a_b, out_b, $signed(want.a_r), $signed(want.a_g), $signed(want.a_b),
               $signed(want.b));
      end
    end
  endtask

  // Stimulus changes at the falling edge, away from the gated clocks
  task automatic run_slot(int index);
    for (int cycle = 0; cycle < S; cycle++) begin
      @(negedge clk);
      run <= 1'b1;
      phase <= S'(1) << cycle;
      if (cycle == 0) begin
        in_valid <= index >= 0;
        window <= (index >= 0) ? windows[index] : random_window();
      end else begin
        in_valid <= 1'b1;
        window <= random_window();
      end
      @(posedge clk);
      if (cycle == 0) begin
        taken.push_back(index);
      end
    end
  endtask

  // Reset between slots; the windows still in the pipeline are dropped
  task automatic reset_between_slots();
    for (int position = taken.size() - SLOTS + 1; position < taken.size(); position++) begin
      if (position >= 0 && taken[position] >= 0) begin
        dropped++;
      end
    end
    @(negedge clk);
    run <= 1'b0;
    rst <= 1'b1;
    repeat ($urandom_range(1, 4)) @(negedge clk);
    rst <= 1'b0;
    taken.delete();
  endtask

  task automatic stall();
    int cycles;
    cycles = $urandom_range(1, 2 * S + 3);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      run <= 1'b0;
      phase <= S'($urandom);
      in_valid <= 1'b1;
      window <= random_window();
      @(posedge clk);
    end
  endtask

  initial begin
    string path;
    int next;
    bit sparse;
    bit reset_done;
    sparse = $test$plusargs("sparse");
    reset_done = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    read_vectors(path);
    if ($test$plusargs("dump")) begin
      $dumpfile("tb.vcd");
      $dumpvars(0, tb);
    end
    $display("solver S=%0d: %0d windows, latency %0d slots", S, window_count, SLOTS);

    repeat (5) @(negedge clk);
    rst <= 1'b0;

    next = 0;
    while (next < window_count) begin
      if (!reset_done && next == window_count / 2) begin
        reset_between_slots();
        reset_done = 1'b1;
      end
      if ($urandom_range(0, 99) < 8) begin
        run_slot(-1);
      end else begin
        run_slot(next);
        next++;
        if (sparse) begin
          repeat (SLOTS) run_slot(-1);
        end
      end
      if ($urandom_range(0, 99) < STALL_PERCENT) begin
        stall();
      end
    end
    for (int slot = 0; slot <= SLOTS; slot++) begin
      run_slot(-1);
      if ($urandom_range(0, 99) < STALL_PERCENT) begin
        stall();
      end
    end
    @(negedge clk);
    run <= 1'b0;
    repeat (4) @(posedge clk);

    if (checked + dropped != window_count) begin
      failed++;
      $display("ERROR: %0d of %0d windows checked, %0d dropped by the reset", checked, window_count, dropped);
    end
    if (changes_outside > 0) begin
      failed++;
      $display("ERROR: outputs changed outside the first cycle of a slot %0d times", changes_outside);
    end
    $display("solver S=%0d: %0d windows checked, %0d dropped by a reset, %0d failures", S, checked, dropped, failed);
    $display("%0d passed, %0d failed", checked - (failed > checked ? checked : failed), failed);
    if (failed > 0) begin
      $fatal(1, "solver S=%0d: FAIL", S);
    end
    $display("solver S=%0d: PASS", S);
    $finish;
  end

endmodule
