// Unit test of the labeler: random and worst-case tiles against a flood-fill model, throughput of 128-run tiles
`timescale 1ns / 1ps

module labeler_tb;
  import elaenia_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic                         mark_valid = 1'b0;
  logic                         mark_ready;
  logic [TILE_SIZE-1:0]         mark_extra = '0;
  logic [TILE_SIZE-1:0]         mark_missing = '0;
  logic [COORDINATE_BITS-1:0]   mark_row = '0;
  logic                         mark_first = 1'b0;
  logic                         mark_last = 1'b0;
  tile_info_t                   mark_info = '0;
  logic                         blob_write;
  logic [BLOB_ADDRESS_BITS-1:0] blob_write_address;
  logic [63:0]                  blob_write_data;
  logic                         tile_done;
  tile_info_t                   tile_done_info;
  logic [7:0]                   tile_blobs;
  logic                         tile_overflow;
  logic [1:0]                   half_free = 2'b11;

  labeler dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .mark_valid        (mark_valid),
    .mark_ready        (mark_ready),
    .mark_extra        (mark_extra),
    .mark_missing      (mark_missing),
    .mark_row          (mark_row),
    .mark_first        (mark_first),
    .mark_last         (mark_last),
    .mark_info         (mark_info),
    .blob_write        (blob_write),
    .blob_write_address(blob_write_address),
    .blob_write_data   (blob_write_data),
    .tile_done         (tile_done),
    .tile_done_info    (tile_done_info),
    .tile_blobs        (tile_blobs),
    .tile_overflow     (tile_overflow),
    .half_free         (half_free)
  );

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // tiles and the reference model

  // the tile being built: 0 bare, 1 extra, 2 missing
  logic [1:0] pixel [32][32];
  tile_info_t tile_info;
  bit         tile_cut;
  int         tile_cut_rows;
  bit         seen [32][32];
  // a variable bound keeps Verilator from unrolling the pixel loops
  int         side = 32;

  typedef struct {
    tile_info_t    info;
    bit            overflow;
    logic [63:0]   records [$];
  } expected_t;

  typedef struct {
    logic [TILE_SIZE-1:0] extra;
    logic [TILE_SIZE-1:0] missing;
    logic [4:0]           row;
    logic                 first;
    logic                 last;
    tile_info_t           info;
  } beat_t;

  beat_t     beats [$];
  expected_t expected [$];

  function automatic int count_runs();
    int runs = 0;
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        if (pixel[y][x] != 0 && (x == 0 || pixel[y][x-1] != pixel[y][x])) begin
          runs++;
        end
      end
    end
    return runs;
  endfunction

  function automatic logic [63:0] blob_record(input tile_info_t info, input int class_bit, input int area,
                                              input int x_min, input int x_max, input int y_min, input int y_max);
    logic [3:0] edges;
    edges = {y_min == 0, y_max == 31, x_min == 0, x_max == 31};
    return {RECORD_BLOB, info.band_info.frame, info.band_info.band, info.tile, 1'(class_bit), 11'(area), 5'(x_min),
            5'(x_max), 5'(y_min), 5'(y_max), edges, info.shift_x, info.shift_y, 1'b0};
  endfunction

  // 8-connected flood fill of each class
  function automatic void model_tile(ref expected_t result);
    int stack_x [$];
    int stack_y [$];
    result.info = tile_info;
    result.overflow = count_runs() > MAX_RUNS;
    result.records.delete();
    if (result.overflow || tile_info.skipped || tile_cut) begin
      return;
    end
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        seen[y][x] = 1'b0;
      end
    end
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        if (pixel[y][x] != 0 && !seen[y][x]) begin
          int area = 0;
          int x_min = x;
          int x_max = x;
          int y_min = y;
          int y_max = y;
          logic [1:0] kind = pixel[y][x];
          seen[y][x] = 1'b1;
          stack_x.push_back(x);
          stack_y.push_back(y);
          while (stack_x.size() > 0) begin
            int px = stack_x.pop_back();
            int py = stack_y.pop_back();
            area++;
            if (px < x_min) x_min = px;
            if (px > x_max) x_max = px;
            if (py < y_min) y_min = py;
            if (py > y_max) y_max = py;
            for (int dy = -1; dy <= 1; dy++) begin
              for (int dx = -1; dx <= 1; dx++) begin
                int nx = px + dx;
                int ny = py + dy;
                if (nx >= 0 && nx < 32 && ny >= 0 && ny < 32 && !seen[ny][nx] && pixel[ny][nx] == kind) begin
                  seen[ny][nx] = 1'b1;
                  stack_x.push_back(nx);
                  stack_y.push_back(ny);
                end
              end
            end
          end
          result.records.push_back(blob_record(tile_info, kind == 2, area, x_min, x_max, y_min, y_max));
        end
      end
    end
  endfunction

  // beats as compare sends them: rows with marks and the last row, a skipped tile as one end beat
  function automatic void add_tile();
    expected_t result;
    bit first = 1'b1;
    model_tile(result);
    expected.push_back(result);
    if (tile_info.skipped && !tile_cut) begin
      beats.push_back('{extra: '0, missing: '0, row: 5'd0, first: 1'b1, last: 1'b1, info: tile_info});
      return;
    end
    for (int y = 0; y < side; y++) begin
      beat_t beat;
      beat.extra = '0;
      beat.missing = '0;
      for (int x = 0; x < side; x++) begin
        beat.extra[x] = pixel[y][x] == 1;
        beat.missing[x] = pixel[y][x] == 2;
      end
      beat.row = 5'(y);
      beat.first = first;
      beat.last = (y == 31) && !tile_cut;
      beat.info = tile_info;
      if (tile_cut) begin
        beat.info.skipped = 1'b0;
      end
      if (tile_cut && y >= tile_cut_rows) begin
        beats.push_back('{extra: '0, missing: '0, row: 5'd31, first: first, last: 1'b1, info: tile_info});
        return;
      end
      if (beat.extra != '0 || beat.missing != '0 || beat.last) begin
        beats.push_back(beat);
        first = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // tile patterns

  int tile_number = 0;
  int band_number = 0;

  function automatic tile_info_t next_info();
    tile_info_t info;
    info = '0;
    info.band_info.frame = 4'(band_number / 3);
    info.band_info.band = 6'(band_number);
    info.band_info.config_data.area_extra = 11'($urandom_range(1, 8));
    info.band_info.config_data.area_missing = 11'($urandom_range(1, 8));
    info.tile = 5'(tile_number);
    info.shift_x = 5'($urandom_range(0, 31));
    info.shift_y = 5'($urandom_range(0, 31));
    tile_number++;
    if (tile_number == 32) begin
      tile_number = 0;
      band_number++;
    end
    return info;
  endfunction

  function automatic void clear_tile();
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        pixel[y][x] = 2'd0;
      end
    end
    tile_cut = 1'b0;
    tile_cut_rows = 0;
    tile_info = next_info();
  endfunction

  function automatic void random_tile(input int percent_extra, input int percent_missing);
    clear_tile();
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        int draw = $urandom_range(0, 99);
        if (draw < percent_extra) begin
          pixel[y][x] = 2'd1;
        end else if (draw < percent_extra + percent_missing) begin
          pixel[y][x] = 2'd2;
        end
      end
    end
  endfunction

  // sparse random blobs of a few pixels
  function automatic void spot_tile(input int spots);
    clear_tile();
    for (int i = 0; i < spots; i++) begin
      int cx = $urandom_range(0, 31);
      int cy = $urandom_range(0, 31);
      logic [1:0] kind = 2'($urandom_range(1, 2));
      for (int j = 0; j < 6; j++) begin
        int x = cx + $urandom_range(0, 2) - 1;
        int y = cy + $urandom_range(0, 2) - 1;
        if (x >= 0 && x < 32 && y >= 0 && y < 32) begin
          pixel[y][x] = kind;
        end
      end
    end
  endfunction

  // teeth of one class hanging from a bar, 16 blobs that merge on the last row
  function automatic void comb_tile(input int teeth_rows, input logic [1:0] kind);
    clear_tile();
    for (int y = 0; y < teeth_rows; y++) begin
      for (int x = 0; x < side; x += 2) begin
        pixel[y][x] = kind;
      end
    end
    for (int x = 0; x < side; x++) begin
      pixel[teeth_rows][x] = kind;
    end
  endfunction

  // isolated single pixels of both classes on alternate rows: every run is its own blob
  function automatic void dots_tile(input int rows);
    clear_tile();
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < side; x += 2) begin
        pixel[2*y][x] = (x % 4 == 0) ? 2'd1 : 2'd2;
      end
    end
  endfunction

  // extra and missing alternating on every pixel of some rows: 32 runs per row
  function automatic void stripe_tile(input int rows, input int first_row);
    clear_tile();
    for (int y = first_row; y < first_row + rows; y++) begin
      for (int x = 0; x < side; x++) begin
        pixel[y][x] = ((x + y) % 2 == 0) ? 2'd1 : 2'd2;
      end
    end
  endfunction

  // extra and missing alternating on every other row: 128 single-pixel blobs that all close a row later
  function automatic void isolated_tile(input int first_row);
    clear_tile();
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < side; x++) begin
        pixel[first_row+2*y][x] = (x % 2 == 0) ? 2'd1 : 2'd2;
      end
    end
  endfunction

  // a spiral of one class, long merges across many rows
  function automatic void ring_tile();
    clear_tile();
    for (int r = 0; r < 16; r += 2) begin
      for (int i = r; i < 32 - r; i++) begin
        pixel[r][i] = 2'd1;
        pixel[31-r][i] = 2'd1;
        pixel[i][r] = 2'd1;
        pixel[i][31-r] = 2'd1;
      end
    end
  endfunction

  // random pixels of both classes until the tile has exactly the given number of runs
  function automatic void dense_tile(input int target);
    int runs = 0;
    clear_tile();
    while (runs < target) begin
      int x = $urandom_range(0, 31);
      int y = $urandom_range(0, 31);
      logic [1:0] kind = 2'($urandom_range(1, 2));
      if (pixel[y][x] == 0) begin
        int change = 1;
        if (x > 0 && pixel[y][x-1] == kind) change--;
        if (x < 31 && pixel[y][x+1] == kind) change--;
        if (runs + change <= target) begin
          pixel[y][x] = kind;
          runs += change;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // driver, with random gaps unless streaming

  bit streaming = 1'b0;

  initial begin : driver
    bit taken;
    wait (reset_n);
    forever begin
      @(posedge clk);
      taken = mark_valid && mark_ready;
      @(negedge clk);
      if (taken) begin
        mark_valid = 1'b0;
      end
      if (!mark_valid && beats.size() > 0 && (streaming || $urandom_range(0, 3) != 0)) begin
        beat_t beat;
        beat = beats.pop_front();
        mark_extra = beat.extra;
        mark_missing = beat.missing;
        mark_row = beat.row;
        mark_first = beat.first;
        mark_last = beat.last;
        mark_info = beat.info;
        mark_valid = 1'b1;
      end
    end
  end

  // The handshake is sampled just before the edge, where mark_ready has settled for the cycle.
  always @(posedge clk) begin
    if (reset_n && mark_valid === 1'bx) begin
      fail("mark_valid unknown");
    end
  end

  // cases the run has reached
  int stalls = 0;
  int lone_shifts = 0;
  int forwarded = 0;
  int overlapped = 0;
  int overflows = 0;
  int skips = 0;

  always @(posedge clk) begin
    stalls += int'(dut.token_stall);
    lone_shifts += int'(dut.commit_shift & ~dut.commit_run);
    forwarded += int'(dut.forward_touch);
    overlapped += int'(dut.tail_state == 2 && dut.commit_run);
    overflows += int'(tile_done & tile_overflow);
    skips += int'(tile_done & tile_done_info.skipped);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // blob table and def_tx model

  logic [63:0] table_memory [256];
  int          free_delay = 4;
  int          half_busy_until [2] = '{0, 0};

  always @(posedge clk) begin
    if (blob_write) begin
      if (!half_free[blob_write_address[7]]) begin
        fail($sformatf("write into half %0d while def_tx reads it", blob_write_address[7]));
      end
      table_memory[blob_write_address] <= blob_write_data;
    end
  end

  // def_tx takes a half at tile_done and frees it some cycles later
  always @(posedge clk) begin
    if (tile_done) begin
      half_free[tile_done_info.tile[0]] <= 1'b0;
      half_busy_until[tile_done_info.tile[0]] = int'(cycle) + (streaming ? 2 : $urandom_range(2, free_delay));
    end
    for (int p = 0; p < 2; p++) begin
      if (!half_free[p] && int'(cycle) >= half_busy_until[p] && !(tile_done && tile_done_info.tile[0] == p)) begin
        half_free[p] <= 1'b1;
      end
    end
  end

  // tiles come out in order with their blob records
  int tiles_checked = 0;
  longint done_cycles [$];

  task automatic check_tile();
    expected_t want;
    logic [63:0] got [$];
    logic [63:0] sorted_want [$];
    if (expected.size() == 0) begin
      fail("tile_done without a tile");
      return;
    end
    want = expected.pop_front();
    done_cycles.push_back(cycle);
    tiles_checked++;
    if (tile_done_info != want.info) begin
      fail($sformatf("tile info %h, expected %h", tile_done_info, want.info));
    end
    // a skipped tile sends no record, so its overflow flag is free
    if (!want.info.skipped && tile_overflow != want.overflow) begin
      fail($sformatf("tile %0d overflow %0b, expected %0b", want.info.tile, tile_overflow, want.overflow));
    end
    if (want.overflow || want.info.skipped) begin
      return;
    end
    for (int i = 0; i < tile_blobs; i++) begin
      got.push_back(table_memory[{tile_done_info.tile[0], 7'(i)}]);
    end
    sorted_want = want.records;
    got.sort();
    sorted_want.sort();
    if (got.size() != sorted_want.size()) begin
      fail($sformatf("tile %0d band %0d: %0d blobs, expected %0d", want.info.tile, want.info.band_info.band,
                     got.size(), sorted_want.size()));
    end else begin
      for (int i = 0; i < got.size(); i++) begin
        if (got[i] != sorted_want[i]) begin
          fail($sformatf("tile %0d blob %0d: %h, expected %h", want.info.tile, i, got[i], sorted_want[i]));
        end
      end
    end
  endtask

  // the last blob of a tile was written at the edge before tile_done
  always @(posedge clk) begin
    if (tile_done) begin
      check_tile();
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // runs

  task automatic wait_idle();
    int guard = 0;
    while ((beats.size() > 0 || expected.size() > 0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail($sformatf("stuck with %0d beats and %0d tiles left", beats.size(), expected.size()));
    end
  endtask

  initial begin : main
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // fixed shapes
    comb_tile(30, 2'd1);
    add_tile();
    comb_tile(7, 2'd2);
    add_tile();
    ring_tile();
    add_tile();
    dots_tile(8);
    add_tile();
    stripe_tile(4, 0);
    add_tile();
    stripe_tile(4, 28);
    add_tile();
    stripe_tile(5, 10);
    add_tile();
    random_tile(0, 0);
    add_tile();
    isolated_tile(0);
    add_tile();
    isolated_tile(25);
    add_tile();
    isolated_tile(1);
    add_tile();
    random_tile(100, 0);
    add_tile();
    random_tile(50, 50);
    add_tile();
    wait_idle();
    $display("fixed shapes: %0d tiles", tiles_checked);

    // random tiles, skipped and cut tiles among them
    for (int i = 0; i < 300; i++) begin
      int kind;
      kind = $urandom_range(0, 9);
      if (kind < 3) begin
        spot_tile($urandom_range(1, 40));
      end else if (kind < 6) begin
        random_tile($urandom_range(0, 8), $urandom_range(0, 8));
      end else if (kind == 6) begin
        random_tile($urandom_range(30, 60), $urandom_range(0, 30));
      end else if (kind == 7) begin
        random_tile($urandom_range(0, 12), $urandom_range(0, 12));
        tile_info.skipped = 1'b1;
        if ($urandom_range(0, 1) == 1) begin
          tile_cut = 1'b1;
          tile_cut_rows = $urandom_range(0, 31);
        end
      end else begin
        dots_tile($urandom_range(1, 16));
      end
      add_tile();
    end
    wait_idle();
    $display("random: %0d tiles", tiles_checked);

    // throughput: dense tiles back to back, each with 128 runs
    streaming = 1'b1;
    done_cycles.delete();
    for (int i = 0; i < 30; i++) begin
      case (i % 5)
        0: stripe_tile(4, $urandom_range(0, 28));
        4: isolated_tile($urandom_range(0, 25));
        1: dots_tile(8);
        default: dense_tile(128);
      endcase
      add_tile();
    end
    wait_idle();
    begin
      longint span;
      int tiles;
      span = done_cycles[done_cycles.size()-1] - done_cycles[3];
      tiles = done_cycles.size() - 4;
      $display("FIGURE labeler_cycles_per_128_run_tile %0.1f", real'(span) / real'(tiles));
      if (real'(span) / real'(tiles) > 140.0) begin
        fail("128-run tiles take more than 140 cycles each");
      end
    end

    // worst case: a 129-run tile overflows
    streaming = 1'b0;
    stripe_tile(4, 3);
    pixel[20][5] = 2'd1;
    add_tile();
    random_tile(30, 30);
    add_tile();
    wait_idle();

    if (errors == 0) begin
      $display("labeler: %0d tiles checked, %0d overflow, %0d skipped", tiles_checked, overflows, skips);
      $display("stall cycles %0d, lone row changes %0d, forwarded runs %0d, runs labeled while a tile drains %0d",
               stalls, lone_shifts, forwarded, overlapped);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
