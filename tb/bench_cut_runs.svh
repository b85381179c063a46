// Run of frames cut by a restart or by a discarded frame

  // Reference beats taken and cycles waited, by reference frame since the last clear, with the cycles waited within
  // the frame's first 64 lines and the last cycle waited. A beat that waits with tuser high counts for the frame that
  // it starts.
  localparam int CUT_REFERENCE_FRAMES = 8;
  localparam int RING_LINES = 64;

  int cut_reference_begun;
  int cut_reference_beats [CUT_REFERENCE_FRAMES];
  int cut_reference_waits [CUT_REFERENCE_FRAMES];
  int cut_reference_early_waits [CUT_REFERENCE_FRAMES];
  longint cut_reference_last_wait [CUT_REFERENCE_FRAMES];

  function automatic void cut_reference_clear();
    cut_reference_begun = 0;
    foreach (cut_reference_beats[i]) begin
      cut_reference_beats[i] = 0;
      cut_reference_waits[i] = 0;
      cut_reference_early_waits[i] = 0;
      cut_reference_last_wait[i] = 0;
    end
  endfunction

  always @(negedge clk) begin
    int index;
    if (core_run && s_ref_tvalid === 1'b1) begin
      index = s_ref_tuser ? cut_reference_begun : cut_reference_begun - 1;
      if (index >= 0 && index < CUT_REFERENCE_FRAMES) begin
        if (s_ref_tready === 1'b1) begin
          cut_reference_beats[index]++;
        end else begin
          cut_reference_waits[index]++;
          cut_reference_early_waits[index] += cut_reference_beats[index] < RING_LINES * REF_BEATS;
          cut_reference_last_wait[index] = cycle;
        end
      end
      if (s_ref_tready === 1'b1 && s_ref_tuser) begin
        cut_reference_begun++;
      end
    end
  end

  // the reference of a counted frame, sent from the first beat of its live frame on
  task automatic reference_at_start(int ticket, int frame);
    while (camera_current != ticket && camera_done < ticket) begin
      step();
    end
    queue_reference(frame, ERROR_NONE, 0, 0);
  endtask

  // CONTROL written a few cycles into a frame, so that the frame keeps the value it latched
  task automatic control_in_frame(int ticket, logic [31:0] value);
    wait_frame_line(ticket, 0);
    steps(4);
    write_register(REGISTER_CONTROL, value);
    if (camera_current != ticket || write_accept_cycle <= live_first_cycle) begin
      fail($sformatf("CONTROL %0h was not written inside the frame of camera request %0d", value, ticket));
    end
  endtask

  task automatic core_reset_between();
    pulse_reset(1'b1, 1'b0, 4);
    steps(12);
    cut_reference_clear();
  endtask

  // Reference frames that pair with frames cut before their first band must be taken as they come. Frame A (three
  // bands) is cut one beat into line 95, B 34 beats into line 12 and C 85 beats into line 1, each by the next
  // frame's tuser. D, one band, is discarded by ENABLE, and E runs whole, with no tile skipped. While B is open, its
  // line 64 waits for the row of its line 0, which B's band 0 would need, but it must go in within a few cycles of
  // the cut. With the camera stopping after C instead, C stays open and holds its own reference at line 64.
  task automatic cut_restarts(int first, bit camera_stops);
    int frame_ae;
    int frame_bc;
    int frame_d;
    int ticket_a;
    int ticket_b;
    int ticket_c;
    int ticket_d;
    int ticket_e;
    longint start;
    longint cut;

    frame_ae = first;
    frame_bc = first + 1;
    frame_d = first + 2;
    write_frame_config(frame_ae);
    expect_band(frame_first_band[frame_ae], 0, 1'b0, 0);
    expect_band(frame_first_band[frame_ae] + 1, 0, 1'b0, 0);
    ticket_a = camera_request(frame_ae, ERROR_RESTART, 95, 1, 0, 1'b0);
    ticket_b = camera_request(frame_bc, ERROR_RESTART, 12, 34, 0, 1'b0);
    ticket_c = camera_request(frame_bc, ERROR_RESTART, 1, 85, 0, 1'b0);
    fork
      reference_at_start(ticket_a, frame_ae);
      reference_at_start(ticket_b, frame_bc);
      reference_at_start(ticket_c, frame_bc);
    join_none

    if (camera_stops) begin
      wait_frame_line(ticket_c, 0);
      start = cycle;
      while ((cut_reference_beats[1] < 96 * REF_BEATS || cut_reference_beats[2] < 64 * REF_BEATS)
             && cycle - start < 4 * 96 * REF_BEATS) begin
        step();
      end
      steps(500);
      $display("camera stopped in C: B's reference %0d beats taken, C's %0d, s_ref_tready %b", cut_reference_beats[1],
               cut_reference_beats[2], s_ref_tready);
      if (cut_reference_beats[1] != 96 * REF_BEATS || cut_reference_beats[2] != 64 * REF_BEATS
          || s_ref_tready !== 1'b0) begin
        fail($sformatf("camera stopped in C: %0d beats of B's reference and %0d of C's taken, expected %0d and %0d",
                       cut_reference_beats[1], cut_reference_beats[2], 96 * REF_BEATS, 64 * REF_BEATS));
      end
      wait_for_records(12000);
      expect_register(REGISTER_STATUS, 32'h9, "STATUS with C open and its reference waiting");
      check_counters(3, 2, 32'h0);
      return;
    end

    ticket_d = camera_request(frame_d, ERROR_NONE, 0, 0, 0, 1'b0);
    ticket_e = camera_request(frame_ae, ERROR_NONE, 0, 0, 0, 1'b0);
    expect_case_frame(frame_ae, 3, -1, 1'b0);
    fork
      reference_at_start(ticket_e, frame_ae);
    join_none
    control_in_frame(ticket_c, 32'd0);
    cut = live_first_cycle;
    control_in_frame(ticket_d, 32'd1);
    camera_wait(ticket_e);
    wait_for_records(12000);
    $display("reference waits: A %0d, B %0d (last %0d cycles after C's first beat), C %0d, E %0d cycles",
             cut_reference_waits[0], cut_reference_waits[1], cut_reference_last_wait[1] - cut, cut_reference_waits[2],
             cut_reference_waits[3]);
    if (cut_reference_beats[1] != 96 * REF_BEATS || cut_reference_early_waits[1] != 0
        || cut_reference_last_wait[1] > cut + 8) begin
      fail($sformatf("the reference of B waited %0d cycles in its first 64 lines and until %0d cycles after the cut",
                     cut_reference_early_waits[1], cut_reference_last_wait[1] - cut));
    end
    if (cut_reference_beats[2] != 96 * REF_BEATS || cut_reference_waits[2] != 0) begin
      fail($sformatf("the reference of C, cut in its line 1, waited %0d cycles", cut_reference_waits[2]));
    end
    check_counters(4, 3, 32'hF);
  endtask

  // A one-band frame cut by a frame that ENABLE discards, with its reference already in, and then one whose
  // reference comes only after the cut. STATUS must read 0 once the cut frame's reference is in. Frame G after
  // them must pair with its own reference.
  task automatic cut_by_discarded(int first);
    int frame_f;
    int frame_g;
    int ticket_f;
    int ticket_d;
    int ticket_g;

    frame_f = first + 2;
    frame_g = first + 3;
    write_frame_config(frame_f);
    ticket_f = camera_request(frame_f, ERROR_RESTART, 11, 45, 0, 1'b0);
    ticket_d = camera_request(frame_f, ERROR_NONE, 0, 0, 0, 1'b0);
    fork
      reference_at_start(ticket_f, frame_f);
    join_none
    control_in_frame(ticket_f, 32'd0);
    wait_frame_line(ticket_d, 0);
    steps(20);
    if (cut_reference_beats[0] != BAND_LINES * REF_BEATS) begin
      fail($sformatf("%0d beats of the cut frame's reference in at the cut", cut_reference_beats[0]));
    end
    expect_register(REGISTER_STATUS, 32'h0, "STATUS after a frame cut with its reference in");
    camera_wait(ticket_d);
    steps(1000);
    expect_register(REGISTER_STATUS, 32'h0, "STATUS after the discarded frame");

    // the reference after the cut
    write_register(REGISTER_CONTROL, 32'd1);
    ticket_f = camera_request(frame_f, ERROR_RESTART, 3, 10, 0, 1'b0);
    ticket_d = camera_request(frame_f, ERROR_NONE, 0, 0, 0, 1'b0);
    control_in_frame(ticket_f, 32'd0);
    wait_frame_line(ticket_d, 0);
    steps(20);
    queue_reference(frame_f, ERROR_NONE, 0, 0);
    while (cut_reference_beats[1] < BAND_LINES * REF_BEATS) begin
      step();
    end
    steps(20);
    if (cut_reference_waits[1] != 0) begin
      fail($sformatf("the reference of a cut frame waited %0d cycles for s_ref_tready", cut_reference_waits[1]));
    end
    expect_register(REGISTER_STATUS, 32'h0, "STATUS once the reference of a frame cut before it is in");
    camera_wait(ticket_d);

    write_frame_config(frame_g);
    expect_case_frame(frame_g, 2, -1, 1'b0);
    ticket_g = camera_request(frame_g, ERROR_NONE, 0, 0, 0, 1'b0);
    fork
      reference_at_start(ticket_g, frame_g);
    join_none
    camera_wait(ticket_g);
    wait_for_records(12000);
    check_counters(3, 2, 32'hF);
  endtask

  // Two frames of two bands. The first frame's reference starts late enough that its band 0 is cut by the second
  // frame's first beat while its last searches run, and band 1 starts a few cycles after the cut ends band 0.
  task automatic cut_at_deadline(int first, int delay);
    int frame;
    int ticket_x;
    int ticket_y;
    longint band_end;

    frame = first + 4;
    write_frame_config(frame);
    skips_allowed = 1'b1;
    expect_band(frame_first_band[frame], 0, 1'b0, 0);
    skips_allowed = 1'b0;
    expect_band(frame_first_band[frame] + 1, 0, 1'b0, 0);
    expect_case_frame(frame, 1, -1, 1'b0);
    ticket_x = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
    ticket_y = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
    wait_frame_line(ticket_x, BAND_LINES - 1);
    band_end = live_first_cycle + (BAND_LINES - 1) * LINE_CYCLES + LINE_BEATS - 1;
    while (cycle < band_end + delay) begin
      step();
    end
    queue_reference(frame, ERROR_NONE, 0, 0);
    queue_reference(frame, ERROR_NONE, 0, 0);
    camera_wait(ticket_y);
    wait_for_records(12000);
    check_counters(2, 0, 32'hF);
    $display("reference %0d cycles after band 0: %0d tiles skipped", delay, total_skipped);
    if (total_skipped == 0) begin
      fail("the late reference cut no tile of band 0");
    end
  endtask

  task automatic run_cut_frames();
    int first;
    first = case_first_frame[find_case("cut_frames")];
    watchdog_cycles = 160000;
    initial_reset();
    start_sources();
    cut_reference_clear();

    cut_restarts(first, 1'b0);
    core_reset_between();
    cut_restarts(first, 1'b1);
    core_reset_between();
    cut_by_discarded(first);
    core_reset_between();
    cut_at_deadline(first, SEARCH_RANGE == 4 ? 1775 : 2070);
  endtask

  initial begin
    @(run_start);
    if (test_name == "cut_frames") begin
      run_cut_frames();
      finish_run();
    end
  end
