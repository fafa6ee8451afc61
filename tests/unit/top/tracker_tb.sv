// Unit testbench of vca_drift_tracker against an own reference of pairing,
// peak search, parabola fit, clamp and filter, and of the eleven-cycle latency.
module tracker_tb;
  import vca_pkg::*;

  localparam int NX = N_SHIFT_X;
  localparam int HALF = (NX - 1) / 2;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [3:0]                    stripe_en = 4'hF;
  logic                          track_en = 1'b1;
  logic [2:0]                    drift_k = 3'd0;
  logic                          load = 1'b0;
  logic [9:0]                    load_x = '0;
  logic [9:0]                    load_y = '0;
  logic [3:0]                    corr_valid = '0;
  logic [3:0][3:0]               corr_tile = '0;
  logic [3:0][5:0]               corr_cx = '0;
  logic [3:0][5:0]               corr_cy = '0;
  logic [3:0][N_SHIFT*SUM_W-1:0] corr_sum = '0;
  logic [9:0]                    ofs_x;
  logic [9:0]                    ofs_y;

  always #1 clk = !clk;

  vca_drift_tracker dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .stripe_en  (stripe_en),
    .track_en   (track_en),
    .drift_k    (drift_k),
    .load       (load),
    .load_x     (load_x),
    .load_y     (load_y),
    .corr_valid (corr_valid),
    .corr_tile  (corr_tile),
    .corr_cx    (corr_cx),
    .corr_cy    (corr_cy),
    .corr_sum   (corr_sum),
    .ofs_x      (ofs_x),
    .ofs_y      (ofs_y)
  );

  int errors = 0;
  int checks = 0;

  // reference state
  longint filter_x = 0;
  longint filter_y = 0;

  longint sets [4][N_SHIFT];

  function automatic longint fit(longint a, longint b, longint c);
    longint n;
    longint d;
    longint magnitude;
    longint q;
    n = c - a;
    d = 2 * (2 * b - a - c);
    if (d > 0) begin
      magnitude = (n < 0) ? -n : n;
      q = (16 * magnitude + d / 2) / d;
      if (q > 16) begin
        q = 16;
      end
      return (n < 0) ? -q : q;
    end
    if (c > a) begin
      return 16;
    end
    if (a > c) begin
      return -16;
    end
    return 0;
  endfunction

  function automatic longint clamp_ofs(longint value);
    if (value > 511) begin
      return 511;
    end
    if (value < -512) begin
      return -512;
    end
    return value;
  endfunction

  function automatic longint rounded(longint state);
    return clamp_ofs((state + 128) >>> 8);
  endfunction

  function automatic logic [9:0] as_field(longint value);
    return value[9:0];
  endfunction

  function automatic longint signed6(logic [5:0] value);
    return longint'(signed'(value));
  endfunction

  // reference update from the current sets, centers and enables
  task automatic reference_update(input int cx, input int cy);
    longint total [3][NX];
    int p;
    longint dx;
    longint dy;
    longint mx;
    longint my;
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        total[iy][ix] = 0;
        for (int s = 0; s < 4; s++) begin
          if (stripe_en[s]) begin
            total[iy][ix] += sets[s][NX * iy + ix];
          end
        end
      end
    end
    p = 1;
    for (int ix = 2; ix <= NX - 2; ix++) begin
      if (total[1][ix] > total[1][p]) begin
        p = ix;
      end
    end
    dx = fit(total[1][p - 1], total[1][p], total[1][p + 1]);
    dy = fit(total[0][p], total[1][p], total[2][p]);
    mx = clamp_ofs(16 * (cx + p - HALF) + dx);
    my = clamp_ofs(16 * cy + dy);
    if (track_en) begin
      filter_x = filter_x + ((mx * 256 - filter_x) >>> drift_k);
      filter_y = filter_y + ((my * 256 - filter_y) >>> drift_k);
    end
  endtask

  // one set per enabled stripe, the last one at cycle `spread`
  task automatic send_group(input int tile, input int cx, input int cy, input int spread,
                            input logic [3:0] centers_differ);
    int order [4];
    int last;
    last = 0;
    for (int s = 0; s < 4; s++) begin
      order[s] = $urandom_range(0, spread);
      if (stripe_en[s] && $urandom_range(0, 1) == 1) begin
        last = s;
      end
    end
    for (int s = 3; s >= 0; s--) begin
      if (stripe_en[s] && !stripe_en[last]) begin
        last = s;
      end
    end
    order[last] = spread;
    for (int cycle = 0; cycle <= spread; cycle++) begin
      @(negedge clk);
      corr_valid = '0;
      for (int s = 0; s < 4; s++) begin
        if (stripe_en[s] && order[s] == cycle) begin
          corr_valid[s] = 1'b1;
          corr_tile[s] = 4'(tile);
          corr_cx[s] = 6'(centers_differ[s] ? cx + 1 : cx);
          corr_cy[s] = 6'(cy);
          for (int sh = 0; sh < N_SHIFT; sh++) begin
            corr_sum[s][SUM_W * sh +: SUM_W] = SUM_W'(sets[s][sh]);
          end
        end
      end
    end
    @(negedge clk);
    corr_valid = '0;
  endtask

  // The offset must hold for 10 edges after the last capture and change at the 11th.
  task automatic expect_after_group(input int spread_last);
    logic [9:0] old_x;
    logic [9:0] old_y;
    logic [9:0] new_x;
    logic [9:0] new_y;
    old_x = ofs_x;
    old_y = ofs_y;
    new_x = as_field(rounded(filter_x));
    new_y = as_field(rounded(filter_y));
    // send_group returned one negedge after the last capture edge
    repeat (9) @(negedge clk);
    checks++;
    if (ofs_x !== old_x || ofs_y !== old_y) begin
      $display("ERROR: offset changed early: %h %h (was %h %h)", ofs_x, ofs_y, old_x, old_y);
      errors++;
    end
    @(negedge clk);
    checks++;
    if (ofs_x !== new_x || ofs_y !== new_y) begin
      $display("ERROR: offset %h %h, reference %h %h (F %0d %0d)", ofs_x, ofs_y, new_x, new_y,
               filter_x, filter_y);
      errors++;
    end
    repeat (8) @(negedge clk);
  endtask

  // sets shaped as a paraboloid with its top near (top_x, top_y) in 1/16 pixel
  task automatic make_sets(input int top_x, input int top_y, input int height, input int curve_x,
                           input int curve_y, input int noise);
    longint value;
    longint rx;
    longint ry;
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        rx = 16 * (ix - HALF) - top_x;
        ry = 16 * (iy - 1) - top_y;
        value = height - (curve_x * rx * rx + curve_y * ry * ry) / 256;
        if (value < 0) begin
          value = 0;
        end
        for (int s = 0; s < 4; s++) begin
          sets[s][NX * iy + ix] = value / 4 + $urandom_range(0, noise);
          if (sets[s][NX * iy + ix] > 1044480) begin
            sets[s][NX * iy + ix] = 1044480;
          end
        end
      end
    end
  endtask

  task automatic set_shift(input int iy, input int ix, input longint total);
    for (int s = 0; s < 4; s++) begin
      sets[s][NX * iy + ix] = total / 4 + ((s < total % 4) ? 1 : 0);
    end
  endtask

  task automatic do_load(input int x, input int y);
    @(negedge clk);
    load = 1'b1;
    load_x = 10'(x);
    load_y = 10'(y);
    @(negedge clk);
    load = 1'b0;
    filter_x = longint'(x) * 256;
    filter_y = longint'(y) * 256;
    @(negedge clk);
    @(negedge clk);
    checks++;
    if (ofs_x !== 10'(x) || ofs_y !== 10'(y)) begin
      $display("ERROR: load gave %h %h, expected %h %h", ofs_x, ofs_y, 10'(x), 10'(y));
      errors++;
    end
  endtask

  task automatic group_and_check(input int tile, input int cx, input int cy);
    send_group(tile, cx, cy, 2, 4'b0000);
    reference_update(cx, cy);
    expect_after_group(2);
  endtask

  initial begin
    int steady_k3;
    int steady_k4;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // random paraboloids, random centers and k
    for (int n = 0; n < 60; n++) begin
      drift_k = 3'($urandom_range(0, 7));
      make_sets($urandom_range(0, 48) - 24, $urandom_range(0, 32) - 16, $urandom_range(100000, 4000000),
                $urandom_range(1, 200), $urandom_range(1, 200), $urandom_range(0, 3000));
      group_and_check(n % 16, $urandom_range(0, 63) - 32, $urandom_range(0, 63) - 32);
    end

    // peak at the grid edge: the largest sum is outside the interior
    drift_k = 3'd0;
    do_load(0, 0);
    for (int n = 0; n < 8; n++) begin
      make_sets((n % 2 == 0) ? 40 : -40, (n < 4) ? 24 : -24, 3000000, 60, 60, 0);
      group_and_check(n, 3, -2);
    end

    // no maximum: flat, rising and falling rows
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        set_shift(iy, ix, 200000);
      end
    end
    group_and_check(1, 0, 0);
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        set_shift(iy, ix, 100000 + 1000 * ix + 3000 * iy);
      end
    end
    group_and_check(2, 0, 0);
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        set_shift(iy, ix, 100000 - 1000 * ix - 3000 * iy + ((ix == 1) ? 5 : 0));
      end
    end
    group_and_check(3, 0, 0);
    // y neighbours above the peak: D < 0 in y with equal neighbours
    for (int iy = 0; iy < 3; iy++) begin
      for (int ix = 0; ix < NX; ix++) begin
        set_shift(iy, ix, (iy == 1) ? 100000 - 2000 * (ix - 2) * (ix - 2) : 150000);
      end
    end
    group_and_check(4, 0, 0);

    // clamp at both ends of the range
    make_sets(20, 16, 3000000, 40, 40, 0);
    group_and_check(5, 31, 31);
    make_sets(-20, -16, 3000000, 40, 40, 0);
    group_and_check(6, -32, -32);

    // steady +7/16 in x and 0 in y: a = b - 75, c = b - 5, so d = (16 * 70 + 80) / 160
    for (int k = 3; k <= 4; k++) begin
      drift_k = 3'(k);
      do_load(0, 0);
      for (int iy = 0; iy < 3; iy++) begin
        for (int ix = 0; ix < NX; ix++) begin
          set_shift(iy, ix, 100000);
        end
      end
      set_shift(1, HALF - 1, 2000000 - 75);
      set_shift(1, HALF, 2000000);
      set_shift(1, HALF + 1, 2000000 - 5);
      set_shift(0, HALF, 1000000);
      set_shift(2, HALF, 1000000);
      for (int n = 0; n < 100; n++) begin
        group_and_check(n % 16, 0, 0);
      end
      checks++;
      if (ofs_x !== 10'd7 || ofs_y !== 10'd0) begin
        $display("ERROR: steady +7/16 with k = %0d ends at %h %h", k, ofs_x, ofs_y);
        errors++;
      end
      if (k == 3) begin
        steady_k3 = int'(filter_x);
      end else begin
        steady_k4 = int'(filter_x);
      end
    end

    // centers that differ give no update
    drift_k = 3'd1;
    make_sets(8, 8, 2000000, 50, 50, 100);
    send_group(7, 2, 2, 2, 4'b0100);
    expect_after_group(2);
    send_group(8, 2, 2, 2, 4'b0000);
    reference_update(2, 2);
    expect_after_group(2);

    // disabled stripes are left out, one enabled stripe alone works
    stripe_en = 4'b1010;
    make_sets(-12, 4, 2000000, 80, 30, 500);
    group_and_check(9, -1, 1);
    stripe_en = 4'b0001;
    make_sets(30, -10, 1000000, 80, 30, 500);
    group_and_check(10, 4, -3);
    stripe_en = 4'hF;

    // tracking off: nothing moves
    track_en = 1'b0;
    make_sets(30, 10, 1000000, 80, 30, 500);
    group_and_check(11, 10, 10);
    track_en = 1'b1;

    // a load in flight cancels the update
    drift_k = 3'd0;
    make_sets(30, 10, 1000000, 80, 30, 500);
    send_group(12, 5, 5, 0, 4'b0000);
    repeat (4) @(negedge clk);
    do_load(-100, 77);
    repeat (12) @(negedge clk);
    checks++;
    if (ofs_x !== 10'h39C || ofs_y !== 10'd77) begin
      $display("ERROR: update after a load was not cancelled: %h %h", ofs_x, ofs_y);
      errors++;
    end

    // reset in mid-group clears the pairing
    send_group(13, 0, 0, 0, 4'b0000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    filter_x = 0;
    filter_y = 0;
    repeat (14) @(negedge clk);
    checks++;
    if (ofs_x !== '0 || ofs_y !== '0) begin
      $display("ERROR: offset after reset %h %h", ofs_x, ofs_y);
      errors++;
    end

    $display("steady +7/16: F = %0d (k = 3), %0d (k = 4) in 1/4096 pixel", steady_k3, steady_k4);
    $display("tracker: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
