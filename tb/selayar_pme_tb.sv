module selayar_pme_tb;

  import pme_ref_model::*;

  localparam int RESET_ENTRY_CYCLES = 2;
  localparam int READY_RELEASE_EDGES = 4;
  localparam real XBAR_PERIOD_NS = 0.8;
  localparam real RESET_MIN_NS = 20.0;
  localparam int RECOVERY_CYCLES = 16;
  localparam int FINAL_CHECK_FIRST = 20;
  localparam int FINAL_CHECK_LAST = 34;

  // clocks and resets
  logic clk_core;
  logic clk_xbar;
  logic clk_scan;
  logic rst_core_n;
  logic rst_xbar_n;

  // ports
  logic req_in_valid;
  logic req_in_ready;
  logic [95:0] req_in_header;
  logic [511:0] req_in_data;
  logic req_out_valid;
  logic req_out_ready;
  logic [95:0] req_out_header;
  logic [511:0] req_out_data;
  logic rsp_in_valid;
  logic rsp_in_ready;
  logic [47:0] rsp_in_header;
  logic [511:0] rsp_in_data;
  logic [319:0] bus_in_flit;
  logic [319:0] bus_out_flit;
  logic test_mode;
  logic test_scan_enable;
  logic [1:0] test_capture_pulses;
  logic test_capture_xbar;
  logic [23:0] test_scan_in;
  logic [23:0] test_scan_out;
  logic [1:0] engine_id;

  selayar_pme dut (
    .clk_core            (clk_core),
    .clk_xbar            (clk_xbar),
    .clk_scan            (clk_scan),
    .rst_core_n          (rst_core_n),
    .rst_xbar_n          (rst_xbar_n),
    .req_in_valid        (req_in_valid),
    .req_in_ready        (req_in_ready),
    .req_in_header       (req_in_header),
    .req_in_data         (req_in_data),
    .req_out_valid       (req_out_valid),
    .req_out_ready       (req_out_ready),
    .req_out_header      (req_out_header),
    .req_out_data        (req_out_data),
    .rsp_in_valid        (rsp_in_valid),
    .rsp_in_ready        (rsp_in_ready),
    .rsp_in_header       (rsp_in_header),
    .rsp_in_data         (rsp_in_data),
    .bus_in_flit         (bus_in_flit),
    .bus_out_flit        (bus_out_flit),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_capture_pulses (test_capture_pulses),
    .test_capture_xbar   (test_capture_xbar),
    .test_scan_in        (test_scan_in),
    .test_scan_out       (test_scan_out),
    .engine_id           (engine_id)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real xbar_phase_ns;
  int rounds;
  longint watchdog_ns;

  pme_model model;
  longint cycle;
  longint xbar_cycle;

  // ingress side
  typedef struct {
    bit [95:0] header;
    bit [511:0] data;
  } ingress_t;

  ingress_t host_queue [$];
  int host_rate;
  int host_write_percent;
  int host_migrating_percent;
  int host_redirected_percent;
  int host_other_percent;
  page_key_t plain_pages [$];
  page_key_t focus_pages [$];
  int focus_percent;
  longint host_accepted;

  // egress side
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCH, READY_NEVER, READY_SPARSE} ready_mode_e;
  ready_mode_e ready_mode;
  int ready_percent;
  int ready_stretch_left;
  bit ready_stretch_level;
  bit egress_waiting;
  bit [95:0] egress_saved_header;
  bit [511:0] egress_saved_data;
  longint egress_transfers;
  bit share_watch;
  longint last_host_egress;
  longint last_mirror_egress;
  longint host_gap_peak;
  longint mirror_gap_peak;
  bit burst_watch;
  longint burst_last_host;
  longint burst_gap_peak;
  int burst_host_count;

  // host wait at egress, counted in transfers of other sources
  localparam int WAIT_HISTORY = 8192;
  bit wait_watch;
  longint other_transfers;
  longint other_transfers_at [WAIT_HISTORY];
  longint previous_host_transfer;
  longint wait_window_cycles;
  longint wait_window_host;
  longint wait_window_copy;
  longint wait_measured;
  longint wait_skipped;
  longint wait_peak;
  longint wait_peak_cycle;
  longint reads_after_commit;

  // egress wait in cycles with room, seen from the port
  localparam int EGRESS_HISTORY = 65536;
  localparam int S3_ENTRY_EDGES = 3;
  localparam int FLIP_RELEASE_CYCLES = 7;

  // stalls that the port does not show. a way update takes the tag port for two cycles, and a MIGRATE or an
  // INSTALL holds a REDIRECTED request in S2 for one. a write that sets a dirty bit stops waiting in the cycle
  // of each migration start's word clear, which can cost it its frame position and eight cycles. a write held
  // at a commit mark is released after a return to COPYING and enters S3 at most thirteen edges after the
  // request ahead of it entered the egress queue.
  localparam int UPDATE_ALLOWANCE = 2;
  localparam int DESCRIPTOR_ALLOWANCE = 1;
  localparam int WORD_CLEAR_ALLOWANCE = 8;
  localparam int RETURN_HOLD_ALLOWANCE = 13;
  int egress_wait_bound;
  bit egress_active;
  bit out_refused;
  longint out_load_edge;
  bit room_known [EGRESS_HISTORY];
  bit mirror_blocking [EGRESS_HISTORY];
  bit push_event [EGRESS_HISTORY];
  bit mirror_grant_event [EGRESS_HISTORY];
  longint update_cycles_before [EGRESS_HISTORY];
  longint create_cycles_before [EGRESS_HISTORY];
  longint update_cycles;
  longint create_cycles;
  command_record table_commands [$];
  longint table_sent [$];
  longint migrate_first [$];
  longint migrate_last [$];
  int commit_phase_pages;
  longint last_commit_cycle;
  int scanned_copy_writes;
  int scanned_commits;
  longint mirror_simulated;
  int mirror_count;
  bit mirror_hold;
  bit mirror_fresh;
  bit mirror_written;
  int mirror_granted_early;
  longint mirror_valid_from [$];
  longint host_load_previous;
  longint host_waits_measured;
  longint host_wait_peak;
  longint host_wait_peak_cycle;
  longint host_waits_excused;
  longint host_excused_peak;
  longint mirror_waits_measured;
  longint mirror_wait_peak;
  longint mirror_wait_peak_cycle;

  // reset bookkeeping
  int core_reset_cycles;
  int core_run_cycles;
  bit core_started;
  bit ready_release_armed;
  longint reset_port_checks;

  // throughput window
  typedef enum int {WINDOW_IDLE, WINDOW_WAITING, WINDOW_OPEN, WINDOW_CLOSED} window_state_e;
  window_state_e window_state;
  longint window_start;
  longint window_cycles;
  real window_start_ns;
  real window_end_ns;
  longint window_copy_writes;

  // configuration packets
  command_record config_queue [$];
  bit [319:0] raw_flits [$];
  int config_window;
  int config_gap;
  int config_gap_left;
  int walking_mode;
  int walking_index;

  // pass-through
  typedef enum int {BUS_FIXED, BUS_WATCH, BUS_OFF} bus_mode_e;
  bit [319:0] bus_history0;
  bit [319:0] bus_history1;
  longint bus_checks;
  bus_mode_e bus_mode;
  int bus_check_skip;

  // test mode, where the domain clocks pulse only in capture bursts that the bench counts at the ports
  bit scan_clock_hold;
  bit bus_watch_init;
  bit [319:0] watch_stage1;
  bit [319:0] watch_stage2;
  longint xbar_pulse_cycles [$];
  bit core_watch;
  bit core_watch_init;
  bit saved_valid;
  bit saved_ready;
  bit [95:0] saved_header;
  bit [511:0] saved_data;
  longint core_pulse_cycles [$];

  // page numbers
  int page_counter;
  page_key_t channel_page [CHANNELS];

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;
    random_seed(seed);
    xbar_phase_ns = 0.1 + 0.2 * real'(random_below(4));
    engine_id = 2'(1 + random_below(3));
    model = new(engine_id);
    model.verbose = $test$plusargs("verbose");
    model.cycle = 0;
    cycle = 0;
    xbar_cycle = 0;
    page_counter = 0;
    host_rate = 0;
    host_write_percent = 50;
    host_migrating_percent = 40;
    host_redirected_percent = 40;
    host_other_percent = 0;
    focus_percent = 0;
    host_accepted = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_stretch_left = 0;
    ready_stretch_level = 1;
    egress_waiting = 0;
    egress_transfers = 0;
    share_watch = 0;
    last_host_egress = 0;
    last_mirror_egress = 0;
    host_gap_peak = 0;
    mirror_gap_peak = 0;
    burst_watch = 0;
    burst_last_host = 0;
    burst_gap_peak = 0;
    burst_host_count = 0;
    wait_watch = 0;
    other_transfers = 0;
    previous_host_transfer = 0;
    wait_window_cycles = 0;
    wait_window_host = 0;
    wait_window_copy = 0;
    wait_measured = 0;
    wait_skipped = 0;
    wait_peak = 0;
    wait_peak_cycle = 0;
    reads_after_commit = 0;
    if (!$value$plusargs("egress_wait_bound=%d", egress_wait_bound))
      egress_wait_bound = 9;
    egress_active = 0;
    out_refused = 0;
    out_load_edge = 0;
    update_cycles = 0;
    create_cycles = 0;
    commit_phase_pages = 0;
    last_commit_cycle = -100;
    scanned_copy_writes = -1;
    scanned_commits = -1;
    mirror_simulated = 0;
    clear_mirror_state();
    foreach (room_known[i]) begin
      room_known[i] = 0;
      mirror_blocking[i] = 0;
      push_event[i] = 0;
      mirror_grant_event[i] = 0;
      update_cycles_before[i] = 0;
      create_cycles_before[i] = 0;
    end
    host_load_previous = 0;
    host_waits_measured = 0;
    host_wait_peak = 0;
    host_wait_peak_cycle = 0;
    host_waits_excused = 0;
    host_excused_peak = 0;
    mirror_waits_measured = 0;
    mirror_wait_peak = 0;
    mirror_wait_peak_cycle = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    ready_release_armed = 0;
    core_started = 0;
    reset_port_checks = 0;
    window_state = WINDOW_IDLE;
    window_start = 0;
    window_cycles = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_copy_writes = 0;
    config_window = 4;
    config_gap = 3;
    config_gap_left = 0;
    walking_mode = 0;
    walking_index = 0;
    bus_history0 = '0;
    bus_history1 = '0;
    bus_checks = 0;
    bus_mode = BUS_FIXED;
    bus_check_skip = 0;
    bus_watch_init = 0;
    core_watch = 0;
    core_watch_init = 0;
    watchdog_ns = 400000;
  end

  // clocks
  initial begin
    clk_core = 1'b0;
    #0.001;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_xbar = 1'b0;
    #0.001;
    #(xbar_phase_ns);
    forever #(XBAR_PERIOD_NS / 2.0) clk_xbar = ~clk_xbar;
  end

  // clk_scan runs in functional mode too, where nothing may use it. The scan run holds it low around every
  // change of test_scan_enable, as the tester does.
  initial begin
    clk_scan = 1'b0;
    scan_clock_hold = 1'b0;
    #0.003;
    forever #5.0 clk_scan = scan_clock_hold ? 1'b0 : ~clk_scan;
  end

  initial begin
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    test_capture_pulses = 2'd0;
    test_capture_xbar = 1'b0;
    test_scan_in = '0;
    rst_core_n = 1'b0;
    rst_xbar_n = 1'b0;
    req_in_valid = 1'b0;
    req_in_header = '0;
    req_in_data = '0;
    req_out_ready = 1'b1;
    rsp_in_valid = 1'b0;
    rsp_in_header = '0;
    rsp_in_data = '0;
    bus_in_flit = '0;
  end

  initial begin
    #1;
    while ($realtime < real'(watchdog_ns))
      #1000;
    model.error($sformatf("watchdog expired at %0t in test %s", $realtime, test_name));
    finish_run();
  end

  // clk_core side: handshakes, checks and stimulus
  always @(posedge clk_core) begin
    bit response_valid;
    bit [47:0] response_header_next;
    bit [511:0] response_data_next;
    int copy_writes_before;
    host_request_t oldest;
    int mirror_depth;
    bit dirty_setting;
    cycle = cycle + 1;
    model.cycle = cycle;
    copy_writes_before = model.copy_writes_total;
    if (test_mode || !rst_core_n || !req_out_ready)
      model.egress_timing_lost = cycle;

    // in test mode the port rules of functional mode do not apply, and the reset counts restart on leaving it
    if (test_mode) begin
      core_reset_cycles = 0;
      core_run_cycles = 0;
      ready_release_armed = 0;
    end else if (!rst_core_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
      if (core_reset_cycles > RESET_ENTRY_CYCLES)
        ready_release_armed = 1;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
      core_started = 1;
    end
    if (core_run_cycles > 8 && !rsp_in_ready)
      model.error("rsp_in_ready is low outside reset");
    // rsp_in_ready rises at the fourth clk_core edge after a functional-mode release of rst_core_n, so the
    // monitor, which reads the values from before each edge, first sees it high at the fifth
    if (ready_release_armed && core_run_cycles > 0 && (rsp_in_ready || core_run_cycles > READY_RELEASE_EDGES)) begin
      ready_release_armed = 0;
      if (!rsp_in_ready)
        model.error($sformatf("rsp_in_ready is still low after clk_core edge %0d after rst_core_n rose, not high from edge %0d",
                              core_run_cycles - 1, READY_RELEASE_EDGES));
      else if (core_run_cycles != READY_RELEASE_EDGES + 1)
        model.error($sformatf("rsp_in_ready rose at clk_core edge %0d after rst_core_n rose, not at edge %0d",
                              core_run_cycles - 1, READY_RELEASE_EDGES));
    end
    if (!test_mode && test_scan_out != '0)
      model.error("test_scan_out is not low");
    if (core_reset_cycles > RESET_ENTRY_CYCLES) begin
      reset_port_checks++;
      if (req_in_ready)
        model.error("req_in_ready is high while rst_core_n is low");
      if (rsp_in_ready)
        model.error("rsp_in_ready is high while rst_core_n is low");
      if (req_out_valid)
        model.error("req_out_valid is high while rst_core_n is low");
    end

    // egress in test mode. A change at the port shows a capture pulse at the edge before, and the request that
    // was on the port left at that pulse if the crossbar was ready.
    if (test_mode && core_watch) begin
      if (core_watch_init) begin
        core_watch_init = 0;
      end else if (req_out_valid != saved_valid || req_out_header != saved_header || req_out_data != saved_data) begin
        core_pulse_cycles.push_back(cycle - 1);
        if (saved_valid && saved_ready) begin
          egress_transfers++;
          model.egress(saved_header, saved_data);
        end
      end
      saved_valid = req_out_valid;
      saved_ready = req_out_ready;
      saved_header = req_out_header;
      saved_data = req_out_data;
    end
    if (test_mode)
      egress_waiting = 0;

    egress_head_step();

    // egress. Transfers count only once rst_core_n has risen, because the outputs are unknown until the
    // first reset reaches the logic.
    if (!test_mode && egress_waiting && rst_core_n && core_reset_cycles == 0) begin
      if (!req_out_valid)
        model.error("req_out_valid fell before the crossbar took the request");
      else if (req_out_header != egress_saved_header || req_out_data != egress_saved_data)
        model.error("egress request changed before the crossbar took it");
    end
    if (!test_mode && req_out_valid && req_out_ready && core_started && core_reset_cycles <= RESET_ENTRY_CYCLES) begin
      egress_transfers++;
      if (req_out_header[23:16] != model.engine_requester())
        host_transfer_wait();
      else
        other_transfers++;
      oldest.accept_cycle = 0;
      oldest.header = '0;
      if (model.host_fifo.size() > 0)
        oldest = model.host_fifo[0];
      dirty_setting = oldest.header[3:0] == OP_WRITE && model.page_migrating(header_key(oldest.header)) &&
                      model.read_pending.exists(header_address(oldest.header));
      mirror_depth = model.mirror_expect_address.size();
      if (wait_watch && model.busy_slots() > 0) begin
        if (req_out_header[23:16] != model.engine_requester())
          wait_window_host++;
        else if (req_out_header[3:0] == OP_READ || (req_out_header[3:0] == OP_WRITE && req_out_header[15:4] < 12'h100))
          wait_window_copy++;
      end
      model.egress(req_out_header, req_out_data);
      egress_wait_transfer(oldest, model.mirror_expect_address.size() > mirror_depth, dirty_setting);
      if (req_out_header[23:16] != model.engine_requester()) begin
        if (share_watch && cycle - last_host_egress > host_gap_peak)
          host_gap_peak = cycle - last_host_egress;
        last_host_egress = cycle;
        if (burst_watch) begin
          if (cycle - burst_last_host > burst_gap_peak)
            burst_gap_peak = cycle - burst_last_host;
          burst_last_host = cycle;
          burst_host_count++;
        end
      end else if (req_out_header[3:0] == OP_WRITE && req_out_header[15:4] >= 12'h100) begin
        if (share_watch && cycle - last_mirror_egress > mirror_gap_peak)
          mirror_gap_peak = cycle - last_mirror_egress;
        last_mirror_egress = cycle;
      end
    end
    other_transfers_at[cycle % WAIT_HISTORY] = other_transfers;
    egress_room_step();
    if (wait_watch && model.busy_slots() > 0)
      wait_window_cycles++;
    egress_waiting = !test_mode && req_out_valid && !req_out_ready && rst_core_n;
    egress_saved_header = req_out_header;
    egress_saved_data = req_out_data;

    // ingress
    if (req_in_valid && req_in_ready) begin
      if (host_queue.size() == 0)
        model.error("bench lost its ingress queue");
      else
        void'(host_queue.pop_front());
      host_accepted++;
      model.host_accept(req_in_header, req_in_data);
    end

    // responses
    if (rsp_in_valid && rsp_in_ready)
      model.response_taken(rsp_in_header, rsp_in_data);

    // throughput window, from 512 cycles after the first copy read while every channel copies
    if (window_state == WINDOW_WAITING && model.first_copy_read_cycle >= 0 &&
        cycle >= model.first_copy_read_cycle + 512 && model.channels_copying() == CHANNELS) begin
      window_state = WINDOW_OPEN;
      window_start = cycle;
      window_start_ns = $realtime;
    end
    if (window_state == WINDOW_OPEN) begin
      if (model.channels_copying() == CHANNELS) begin
        window_cycles++;
        window_end_ns = $realtime + period_ns;
        window_copy_writes += model.copy_writes_total - copy_writes_before;
      end else begin
        window_state = WINDOW_CLOSED;
      end
    end

    // host traffic
    if (host_rate > 0 && host_queue.size() < 2 && random_below(1000) < host_rate)
      push_random_host_request();

    req_in_valid <= host_queue.size() > 0;
    if (host_queue.size() > 0) begin
      req_in_header <= host_queue[0].header;
      req_in_data <= host_queue[0].data;
    end

    response_valid = model.next_response(response_header_next, response_data_next);
    rsp_in_valid <= response_valid;
    rsp_in_header <= response_header_next;
    rsp_in_data <= response_data_next;

    case (ready_mode)
      READY_ALWAYS: req_out_ready <= 1'b1;
      READY_RANDOM: req_out_ready <= random_below(100) < ready_percent;
      READY_NEVER: req_out_ready <= 1'b0;
      READY_SPARSE: req_out_ready <= cycle % 16 == 0;
      default: begin
        if (ready_stretch_left <= 0) begin
          ready_stretch_level = !ready_stretch_level;
          ready_stretch_left = ready_stretch_level ? 20 + random_below(80) : 50 + random_below(250);
        end
        ready_stretch_left--;
        req_out_ready <= ready_stretch_level;
      end
    endcase

    if (model.printed_errors > model.error_print_limit)
      finish_run();
  end

  // clk_xbar side: pass-through check and configuration packets
  always @(posedge clk_xbar) begin
    xbar_cycle = xbar_cycle + 1;

    if (bus_mode == BUS_FIXED) begin
      if (bus_check_skip > 0) begin
        bus_check_skip--;
      end else if (xbar_cycle > 2) begin
        bus_checks++;
        if (bus_out_flit != bus_history1)
          model.error($sformatf("bus_out_flit %h differs from bus_in_flit two clk_xbar cycles earlier %h",
                                bus_out_flit, bus_history1));
      end
    end else if (bus_mode == BUS_WATCH) begin
      // the watch starts while the clock runs, so the stages hold the last two flits
      if (bus_watch_init) begin
        watch_stage2 = bus_history1;
        watch_stage1 = bus_history0;
        bus_watch_init = 0;
      end else if (bus_out_flit != watch_stage2) begin
        bus_checks++;
        if (bus_out_flit == watch_stage1) begin
          xbar_pulse_cycles.push_back(xbar_cycle - 1);
          watch_stage2 = watch_stage1;
          watch_stage1 = bus_history0;
        end else begin
          model.error($sformatf("bus_out_flit %h is neither bus stage's flit", bus_out_flit));
        end
      end
    end
    bus_history1 = bus_history0;
    bus_history0 = bus_in_flit;

    if (config_gap_left > 0)
      config_gap_left--;
    if (raw_flits.size() > 0 && config_gap_left == 0) begin
      bus_in_flit <= raw_flits.pop_front();
      config_gap_left = config_gap;
    end else if (config_queue.size() > 0 && config_gap_left == 0) begin
      command_record record;
      record = config_queue.pop_front();
      record.sent = 1;
      if (record.command inside {CMD_MIGRATE, CMD_RELEASE, CMD_INSTALL}) begin
        table_commands.push_back(record);
        table_sent.push_back(cycle);
      end
      record.flit_cycle = xbar_cycle;
      record.send_index = model.send_counter;
      model.send_counter++;
      bus_in_flit <= config_flit(engine_id, record.command, record.sequence_number, record.arguments);
      config_gap_left = config_gap;
    end else begin
      bus_in_flit <= background_flit();
    end
  end

  function automatic bit [319:0] background_flit();
    bit [319:0] flit;
    flit = '0;
    if (walking_mode == 1) begin
      flit[walking_index % 320] = 1'b1;
      walking_index++;
    end else if (walking_mode == 2) begin
      flit = '1;
      flit[walking_index % 320] = 1'b0;
      walking_index++;
    end else begin
      for (int i = 0; i < 5; i++)
        flit[i*64 +: 64] = random64();
      if (random_below(8) == 0) begin
        flit[319] = 1'b1;
        flit[318:315] = 4'h6;
        flit[314:313] = engine_id ^ 2'(1 + random_below(3));
      end
    end
    if (flit[319] && flit[318:315] == 4'h6 && flit[314:313] == engine_id)
      flit[318] = 1'b1;
    return flit;
  endfunction

  // host requests
  function automatic page_key_t fresh_page(int set);
    bit [5:0] set_bits;
    page_counter++;
    set_bits = set < 0 ? 6'(random_below(64)) : 6'(set);
    return make_key(4'(random_below(16)), {page_counter[29:0], set_bits});
  endfunction

  function automatic int roomy_set(int limit);
    int set;
    for (int attempt = 0; attempt < 256; attempt++) begin
      set = random_below(64);
      if (model.set_occupancy(6'(set)) < limit)
        return set;
    end
    for (set = 0; set < 64; set++)
      if (model.set_occupancy(6'(set)) < limit)
        return set;
    model.error("no lookup set has room left for the test");
    return 0;
  endfunction

  function automatic void host_push(bit [3:0] opcode, line_addr_t address, bit [511:0] data);
    ingress_t request;
    request.header = request_header(opcode, 12'(random_below(4096)), 8'(random_below(240)), address,
                                     26'(random64()));
    request.data = data;
    host_queue.push_back(request);
  endfunction

  function automatic void host_read(line_addr_t address);
    host_push(OP_READ, address, random_line());
  endfunction

  function automatic void host_write(line_addr_t address);
    host_push(OP_WRITE, address, random_line());
  endfunction

  function automatic bit pick_traffic_page(output page_key_t key);
    page_key_t migrating [$];
    page_key_t redirected [$];
    int choice;
    if (focus_pages.size() > 0 && random_below(100) < focus_percent) begin
      key = focus_pages[random_below(focus_pages.size())];
      return 1;
    end
    foreach (model.pages[k]) begin
      if (model.pages[k].state == PAGE_MIGRATE_SENT || model.pages[k].state == PAGE_COPYING)
        migrating.push_back(k);
      else if (model.pages[k].state == PAGE_REDIRECTED)
        redirected.push_back(k);
    end
    choice = random_below(100);
    if (choice < host_migrating_percent && migrating.size() > 0) begin
      key = migrating[random_below(migrating.size())];
      return 1;
    end
    if (choice < host_migrating_percent + host_redirected_percent && redirected.size() > 0) begin
      key = redirected[random_below(redirected.size())];
      return 1;
    end
    if (plain_pages.size() > 0) begin
      key = plain_pages[random_below(plain_pages.size())];
      return 1;
    end
    return 0;
  endfunction

  function automatic void push_random_host_request();
    page_key_t key;
    line_addr_t address;
    if (!pick_traffic_page(key))
      return;
    address = line_address(key, random_below(LINES));
    if (host_other_percent > 0 && random_below(100) < host_other_percent)
      host_push(4'(4 + random_below(11)), address, '0);
    else if (random_below(100) < host_write_percent)
      host_write(address);
    else
      host_read(address);
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_host_idle(int timeout);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || model.host_fifo.size() > 0) && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      model.error($sformatf("host requests still waiting after %0d cycles (%0d queued, %0d in the engine)", timeout,
                            host_queue.size(), model.host_fifo.size()));
  endtask

  function automatic int commands_in_flight();
    int count;
    count = 0;
    foreach (model.sent_order[i])
      if (!model.sent_order[i].answered && !model.sent_order[i].uncertain && !model.sent_order[i].must_ignore)
        count++;
    return count;
  endfunction

  task automatic wait_quiet(int timeout);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || model.host_fifo.size() > 0 || model.busy_slots() > 0 ||
            model.pending.size() > 0 || model.presenting_valid || commands_in_flight() > 0 ||
            config_queue.size() > 0) && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      model.error($sformatf("engine not quiet after %0d cycles: %0d host queued, %0d host in flight, %0d slots busy, %0d responses pending, %0d commands",
                            timeout, host_queue.size(), model.host_fifo.size(), model.busy_slots(),
                            model.pending.size(), commands_in_flight()));
  endtask

  // configuration
  task automatic send_command(input bit [3:0] command, input bit [296:0] arguments, output command_record record);
    while (config_window > 0 && commands_in_flight() + config_queue.size() >= config_window)
      @(posedge clk_core);
    record = model.predict(command, arguments);
    config_queue.push_back(record);
  endtask

  task automatic wait_answer(command_record record, int timeout);
    int waited;
    waited = 0;
    while (!record.answered && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (!record.answered)
      model.error($sformatf("no status for command %h (command %h) after %0d cycles", record.sequence_number,
                            record.command, timeout));
  endtask

  task automatic run_command(input bit [3:0] command, input bit [296:0] arguments, output command_record record);
    send_command(command, arguments, record);
    wait_answer(record, 20000);
  endtask

  task automatic read_register(input bit [7:0] address, output bit [63:0] value);
    command_record record;
    run_command(CMD_READ_REG, register_arguments(address, '0), record);
    value = record.word[127:64];
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [63:0] expected, input string what);
    bit [63:0] value;
    read_register(address, value);
    if (value != expected)
      model.error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(input bit [7:0] address, input bit [63:0] value);
    command_record record;
    run_command(CMD_WRITE_REG, register_arguments(address, value), record);
  endtask

  // every command before a final one is either answered or reported as dropped
  task automatic config_sync();
    command_record record;
    int waited;
    record = model.predict(CMD_READ_REG, register_arguments(REG_CONTROL, '0));
    config_queue.push_back(record);
    wait_answer(record, 20000);
    waited = 0;
    while (commands_in_flight() > 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    model.reconcile_commands();
  endtask

  task automatic start_migration(input page_key_t source, input int channel, output command_record record);
    page_key_t dest;
    dest = fresh_page(-1);
    send_command(CMD_MIGRATE, migrate_arguments(source, dest, channel), record);
  endtask

  task automatic migrate_and_wait(input page_key_t source, input int channel);
    command_record record;
    start_migration(source, channel, record);
    wait_answer(record, 20000);
    if (record.word[7:0] != KIND_DONE)
      model.error($sformatf("MIGRATE of %h on channel %0d was not accepted", source, channel));
  endtask

  task automatic install_page(input page_key_t source, input page_key_t dest);
    command_record record;
    run_command(CMD_INSTALL, migrate_arguments(source, dest, 0), record);
  endtask

  task automatic wait_commit(input page_key_t key, input int timeout);
    int waited;
    waited = 0;
    while (model.pages.exists(key) && !model.pages[key].committed && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.pages.exists(key) && !model.pages[key].committed) begin
      model.error($sformatf("page %h did not commit within %0d cycles", key, timeout));
      model.dump_pages();
    end
  endtask

  task automatic wait_free_channel(output int channel);
    int waited;
    waited = 0;
    channel = -1;
    while (channel < 0) begin
      for (int i = 0; i < CHANNELS; i++)
        if (channel < 0 && !model.channel_busy[i])
          channel = i;
      if (channel < 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 50000) begin
          model.error("no copy channel became free");
          channel = 0;
        end
      end
    end
  endtask

  task automatic read_whole_page(input page_key_t key);
    for (int line = 0; line < LINES; line++)
      host_read(line_address(key, line));
    wait_host_idle(20000);
  endtask

  task automatic start_engine();
    bit [63:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(REG_ENGINE_STATUS, value);
      polls++;
    end while (!value[0] && polls < 50);
    if (!value[0])
      model.error("ENGINE_STATUS never reported the table sweep done");
    restore_redirects();
    write_register(REG_CONTROL, 64'h1);
  endtask

  task automatic restore_redirects();
    page_key_t keys [$];
    foreach (model.lost_redirects[key])
      keys.push_back(key);
    foreach (keys[i])
      install_page(keys[i], model.lost_redirects[keys[i]]);
  endtask

  // resets
  function automatic real edge_distance(real now, real first_edge, real period);
    real phase;
    phase = now - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // a reset edge that meets a clock edge leaves the sampling order to the simulator, so move it off both clocks
  task automatic step_off_edges();
    while (edge_distance($realtime, 0.001 + period_ns / 2.0, period_ns) < 0.05 ||
           edge_distance($realtime, 0.001 + xbar_phase_ns + XBAR_PERIOD_NS / 2.0, XBAR_PERIOD_NS) < 0.05)
      #0.07;
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_xbar_n = 1'b0;
    #(30.0 + 0.37);
    rst_xbar_n = 1'b1;
    #(1.13);
    rst_core_n = 1'b1;
    model.core_reset_end();
    wait_cycles(4);
  endtask

  // an access on every port in the first cycle after a reset ends
  function automatic void first_cycle_accesses(bit core);
    command_record record;
    if (core && plain_pages.size() > 0)
      host_read(line_address(plain_pages[0], random_below(LINES)));
    if (core)
      model.add_bogus_response(response_header(OP_DATA, 12'(random_below(SLOTS)), model.engine_requester(),
                                               24'h0), cycle + 1);
    record = model.predict(CMD_READ_REG, register_arguments(REG_RECOPY_LIMIT, '0));
    record.uncertain = 1;
    config_queue.push_front(record);
  endfunction

  // the request on the pins may still be taken before the reset reaches ingress, so it stays
  function automatic void drop_host_queue();
    while (host_queue.size() > (req_in_valid ? 1 : 0))
      void'(host_queue.pop_back());
  endfunction

  task automatic core_reset(input real length_ns);
    step_off_edges();
    drop_host_queue();
    rst_core_n = 1'b0;
    #(length_ns);
    step_off_edges();
    rst_core_n = 1'b1;
    model.core_reset_end();
    first_cycle_accesses(1);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  task automatic xbar_reset(input real length_ns);
    longint start_cycle;
    step_off_edges();
    start_cycle = xbar_cycle;
    rst_xbar_n = 1'b0;
    #(length_ns);
    step_off_edges();
    rst_xbar_n = 1'b1;
    mark_xbar_reset_commands(start_cycle);
    first_cycle_accesses(0);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  task automatic both_resets(input real length_ns, input real stagger_ns);
    longint start_cycle;
    step_off_edges();
    drop_host_queue();
    start_cycle = xbar_cycle;
    if (stagger_ns >= 0.0) begin
      rst_core_n = 1'b0;
      #(stagger_ns);
      step_off_edges();
      rst_xbar_n = 1'b0;
      #(length_ns - stagger_ns);
      step_off_edges();
      rst_core_n = 1'b1;
      model.core_reset_end();
      #(stagger_ns);
      step_off_edges();
      rst_xbar_n = 1'b1;
    end else begin
      rst_xbar_n = 1'b0;
      #(-stagger_ns);
      step_off_edges();
      rst_core_n = 1'b0;
      #(length_ns + stagger_ns);
      step_off_edges();
      rst_xbar_n = 1'b1;
      #(-stagger_ns);
      step_off_edges();
      rst_core_n = 1'b1;
      model.core_reset_end();
    end
    mark_xbar_reset_commands(start_cycle);
    first_cycle_accesses(1);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  // packets sent while the tap is surely in reset must be ignored, the rest of the unanswered ones may go either way
  function automatic void mark_xbar_reset_commands(longint start_cycle);
    foreach (model.sent_order[i]) begin
      command_record record;
      record = model.sent_order[i];
      if (record.answered)
        continue;
      if (record.sent && record.flit_cycle > start_cycle + 2 && record.flit_cycle + 4 < xbar_cycle)
        record.must_ignore = 1;
      else
        record.uncertain = 1;
    end
  endfunction

  // bring-up after the first reset
  task automatic bring_up();
    initial_reset();
    start_engine();
  endtask

  task automatic finish_run();
    if (model.error_count == 0)
      model.final_check();
    $display("SUMMARY test %s seed %0d engine %0d: %0d cycles, %0d egress transfers, %0d host accepted, %0d host reads checked, %0d copy reads, %0d copy writes, %0d mirror writes, %0d status packets, %0d responses, %0d other host requests, %0d pages checked at the flip, %0d pass-through checks, %0d reset port checks",
             test_name, seed, engine_id, cycle, egress_transfers, host_accepted, model.host_reads_checked,
             model.copy_reads_total, model.copy_writes_total, model.mirror_writes_total, model.status_total,
             model.responses_taken, model.host_other_seen, model.flips_checked, bus_checks, reset_port_checks);
    model.report_rules();
    $display("NOTE egress waits in cycles with room: %0d host requests, longest %0d (granted in cycle %0d), %0d over %0d with a documented stall, longest %0d; %0d mirror writes, longest %0d (granted in cycle %0d)",
             host_waits_measured, host_wait_peak, host_wait_peak_cycle, host_waits_excused, egress_wait_bound,
             host_excused_peak, mirror_waits_measured, mirror_wait_peak, mirror_wait_peak_cycle);
    if (model.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.error_count);
    $finish;
  endtask

  // A host request waits at the arbiter from four cycles after its acceptance,
  // or from the previous host transfer if that is later. Two queued requests
  // ahead of it and eight grants before its frame position allow ten transfers
  // of other sources. Writes to migrating pages are left out, because a commit
  // holds them and a full mirror queue stalls them.
  localparam int HOST_PIPE_CYCLES = 4;
  localparam int HOST_WAIT_LIMIT = 10;

  function automatic void host_transfer_wait();
    host_request_t request;
    page_key_t key;
    longint start;
    longint waited;
    bit held;
    if (model.host_fifo.size() == 0)
      return;
    request = model.host_fifo[0];
    key = header_key(request.header);
    if (request.header[3:0] == OP_READ && model.pages.exists(key) && model.pages[key].committed &&
        !model.pages[key].installed)
      reads_after_commit++;
    start = request.accept_cycle + HOST_PIPE_CYCLES;
    if (previous_host_transfer > start)
      start = previous_host_transfer;
    previous_host_transfer = cycle;
    if (!wait_watch)
      return;
    held = 0;
    if (request.header[3:0] == OP_WRITE && model.pages.exists(key))
      held = model.pages[key].state == PAGE_MIGRATE_SENT || model.pages[key].state == PAGE_COPYING ||
             (model.pages[key].committed && model.pages[key].commit_cycle >= request.accept_cycle);
    if (held || (request.header[3:0] != OP_READ && request.header[3:0] != OP_WRITE)) begin
      wait_skipped++;
      return;
    end
    if (start >= cycle)
      waited = 0;
    else if (cycle - start >= WAIT_HISTORY)
      waited = other_transfers;
    else
      waited = other_transfers - other_transfers_at[start % WAIT_HISTORY];
    wait_measured++;
    if (waited > wait_peak) begin
      wait_peak = waited;
      wait_peak_cycle = cycle;
    end
    if (waited > HOST_WAIT_LIMIT)
      model.error($sformatf("host request accepted at cycle %0d waited through %0d transfers of other sources, more than %0d",
                            request.accept_cycle, waited, HOST_WAIT_LIMIT));
  endfunction

  task automatic open_wait_window();
    wait_window_cycles = 0;
    wait_window_host = 0;
    wait_window_copy = 0;
    wait_measured = 0;
    wait_skipped = 0;
    wait_peak = 0;
    wait_peak_cycle = 0;
    wait_watch = 1;
  endtask

  task automatic close_wait_window(input string name);
    wait_watch = 0;
    $display("NOTE %s egress share window: %0d cycles with copies in flight, %0d copy and %0d host transfers, %0d host requests measured (%0d writes to migrating pages left out), longest wait %0d transfers at cycle %0d",
             name, wait_window_cycles, wait_window_copy, wait_window_host, wait_measured, wait_skipped, wait_peak,
             wait_peak_cycle);
    if (wait_window_cycles == 0 || wait_window_copy == 0 || wait_measured == 0)
      model.error($sformatf("%s egress share window saw no host request competing with copies", name));
  endtask

  // egress wait. a grant shows as the load of the egress head a cycle later, and the queue surely has room in a
  // cycle after one in which the head was not refused. a host request waits in S3 from three edges after its
  // acceptance or from the load of the host request ahead of it.
  function automatic void clear_mirror_state();
    mirror_count = 0;
    mirror_hold = 0;
    mirror_fresh = 0;
    mirror_written = 0;
    mirror_granted_early = 0;
    mirror_valid_from.delete();
  endfunction

  function automatic void egress_head_step();
    egress_active = !test_mode && rst_core_n && core_started && core_reset_cycles == 0;
    if (!egress_active) begin
      clear_mirror_state();
      for (; mirror_simulated < cycle; mirror_simulated++) begin
        push_event[mirror_simulated % EGRESS_HISTORY] = 0;
        mirror_grant_event[mirror_simulated % EGRESS_HISTORY] = 0;
      end
      host_load_previous = 0;
      table_commands.delete();
      table_sent.delete();
    end
    if (req_out_valid && !out_refused)
      out_load_edge = cycle - 1;
  endfunction

  function automatic void scan_commit_phase();
    commit_phase_pages = 0;
    foreach (model.pages[key]) begin
      if (model.pages[key].committed && model.pages[key].commit_cycle > last_commit_cycle)
        last_commit_cycle = model.pages[key].commit_cycle;
      if (model.page_migrating(key) && model.pages[key].copy_writes >= LINES && !model.pages[key].committed)
        commit_phase_pages++;
    end
    scanned_copy_writes = model.copy_writes_total;
    scanned_commits = model.commits_seen;
  endfunction

  function automatic void egress_room_step();
    int index;
    bit create;
    longint limit;
    index = int'(cycle % EGRESS_HISTORY);
    room_known[index] = egress_active && !(req_out_valid && !req_out_ready);
    out_refused = req_out_valid && !req_out_ready;

    // way updates that may be under way
    while (table_commands.size() > 0 && (table_commands[0].answered || table_commands[0].must_ignore)) begin
      if (table_commands[0].command == CMD_MIGRATE && table_commands[0].answered) begin
        migrate_first.push_back(table_sent[0]);
        migrate_last.push_back(cycle);
        if (migrate_first.size() > 256) begin
          void'(migrate_first.pop_front());
          void'(migrate_last.pop_front());
        end
      end
      void'(table_commands.pop_front());
      void'(table_sent.pop_front());
    end
    create = 0;
    foreach (table_commands[i])
      if (table_commands[i].command != CMD_RELEASE)
        create = 1;
    if (!egress_active || model.copy_writes_total != scanned_copy_writes || model.commits_seen != scanned_commits)
      scan_commit_phase();
    update_cycles_before[index] = update_cycles;
    create_cycles_before[index] = create_cycles;
    if (table_commands.size() > 0 || commit_phase_pages > 0 || cycle <= last_commit_cycle + FLIP_RELEASE_CYCLES)
      update_cycles++;
    if (create)
      create_cycles++;

    // the mirror model runs two cycles behind, once the grants of a cycle have shown at the port
    limit = out_refused ? out_load_edge - 2 : cycle - 2;
    while (egress_active && mirror_simulated <= limit)
      mirror_cycle();
  endfunction

  function automatic void mirror_cycle();
    int index;
    bit push;
    bit grant;
    bit fetch;
    index = int'(mirror_simulated % EGRESS_HISTORY);
    push = push_event[index];
    grant = mirror_grant_event[index];
    push_event[index] = 0;
    mirror_grant_event[index] = 0;
    mirror_blocking[index] = mirror_count == MIRROR_ENTRIES || (mirror_count > 0 && !mirror_hold && !mirror_fresh);

    // a pushed entry is read out from the second cycle after its push
    fetch = mirror_count > 0 && !(mirror_count == 1 && mirror_written) && !mirror_fresh && (!mirror_hold || grant) &&
            !push;

    // a grant seen ahead of the holding register comes from a refused stretch, where the port shows it late
    if (grant && !mirror_hold)
      mirror_granted_early++;
    mirror_count = mirror_count + int'(push) - int'(fetch);
    mirror_written = push;
    if (mirror_fresh && mirror_granted_early > 0) begin
      mirror_granted_early--;
    end else if (mirror_fresh) begin
      mirror_hold = 1;
      mirror_valid_from.push_back(mirror_simulated + 1);
    end else if (grant) begin
      mirror_hold = 0;
    end
    mirror_fresh = fetch;
    mirror_simulated++;
  endfunction

  function automatic longint room_cycles(input longint first, input longint last, input bit mirrored);
    longint count;
    count = 0;
    if (last - first >= EGRESS_HISTORY - 4)
      first = last - EGRESS_HISTORY + 4;
    for (longint c = last; c >= first; c--) begin
      if (mirrored && mirror_blocking[c % EGRESS_HISTORY])
        break;
      if (room_known[c % EGRESS_HISTORY])
        count++;
    end
    return count;
  endfunction

  function automatic bit seen_between(input longint first, input longint last,
                                      const ref longint counts [EGRESS_HISTORY]);
    if (last - first >= EGRESS_HISTORY - 4)
      first = last - EGRESS_HISTORY + 4;
    return counts[(last + 1) % EGRESS_HISTORY] > counts[first % EGRESS_HISTORY];
  endfunction

  function automatic int migrations_between(input longint first, input longint last);
    int count;
    count = 0;
    foreach (migrate_first[i])
      if (migrate_first[i] <= last && migrate_last[i] >= first)
        count++;
    foreach (table_commands[i])
      if (table_commands[i].command == CMD_MIGRATE && table_sent[i] <= last)
        count++;
    return count;
  endfunction

  function automatic void egress_wait_transfer(input host_request_t request, input bit pushed, input bit dirty_setting);
    longint grant;
    longint start;
    longint waited;
    int allowance;
    bit behind;
    bit host;
    bit mirror;
    bit write;
    page_key_t key;
    if (!egress_active)
      return;
    grant = out_load_edge - 1;
    host = req_out_header[23:16] != model.engine_requester();
    mirror = !host && req_out_header[3:0] == OP_WRITE && req_out_header[15:4] >= 12'h100;
    if (host && pushed)
      push_event[grant % EGRESS_HISTORY] = 1;
    if (mirror)
      mirror_grant_event[grant % EGRESS_HISTORY] = 1;
    while (mirror_simulated <= grant)
      mirror_cycle();

    if (host) begin
      start = request.accept_cycle + S3_ENTRY_EDGES;
      behind = host_load_previous >= start;
      if (behind)
        start = host_load_previous;
      host_load_previous = out_load_edge;
      key = header_key(request.header);
      write = request.header[3:0] == OP_WRITE;

      // a write held at a COMMITTING entry enters S3 at most eight edges after the COMMITTED status entered the
      // egress queue, which the port shows a cycle later
      if (write && model.pages.exists(key) && model.pages[key].committed &&
          model.pages[key].commit_cycle >= request.accept_cycle &&
          model.pages[key].commit_cycle + FLIP_RELEASE_CYCLES > start) begin
        start = model.pages[key].commit_cycle + FLIP_RELEASE_CYCLES;
        behind = 0;
      end
      waited = room_cycles(start, grant, pushed);
      host_waits_measured++;
      if (waited > host_wait_peak) begin
        host_wait_peak = waited;
        host_wait_peak_cycle = grant;
      end

      allowance = 0;
      if (waited > egress_wait_bound) begin
        if (seen_between(request.accept_cycle, grant, update_cycles_before))
          allowance += UPDATE_ALLOWANCE;
        if (seen_between(request.accept_cycle, grant, create_cycles_before))
          allowance += DESCRIPTOR_ALLOWANCE;
        if (dirty_setting)
          allowance += WORD_CLEAR_ALLOWANCE * migrations_between(request.accept_cycle, grant);
        if (write && model.pages.exists(key) && model.pages[key].copy_writes >= LINES && !model.pages[key].committed)
          allowance += RETURN_HOLD_ALLOWANCE;
      end
      if (waited > egress_wait_bound + allowance) begin
        string entry;
        entry = behind ? ", at which the host request ahead of it entered the egress queue," : "";
        model.error($sformatf("host request accepted at cycle %0d waited %0d cycles with room in S3 from edge %0d%s until its grant in cycle %0d, more than %0d",
                              request.accept_cycle, waited, start, entry, grant, egress_wait_bound + allowance));
      end else if (waited > egress_wait_bound) begin
        host_waits_excused++;
        if (waited > host_excused_peak)
          host_excused_peak = waited;
      end
    end

    if (mirror) begin
      while (mirror_valid_from.size() > 1 && mirror_valid_from[1] <= grant)
        void'(mirror_valid_from.pop_front());
      if (mirror_valid_from.size() == 0 || mirror_valid_from[0] > grant)
        return;
      start = mirror_valid_from.pop_front();
      waited = room_cycles(start, grant, 0);
      mirror_waits_measured++;
      if (waited > mirror_wait_peak) begin
        mirror_wait_peak = waited;
        mirror_wait_peak_cycle = grant;
      end
      if (waited > egress_wait_bound)
        model.error($sformatf("mirror write held from cycle %0d waited %0d cycles with room until its grant in cycle %0d, more than %0d",
                              start, waited, grant, egress_wait_bound));
    end
  endfunction

  // sustained workload
  task automatic test_workload();
    int started;
    int total;
    int committed;
    command_record record;
    longint first_start;
    real figure;
    watchdog_ns = 60000 * rounds + 40000;
    model.latency = 250;
    bring_up();

    for (int i = 0; i < 8; i++) begin
      page_key_t source;
      source = fresh_page(roomy_set(2));
      install_page(source, fresh_page(-1));
    end
    for (int i = 0; i < 8; i++)
      plain_pages.push_back(fresh_page(-1));
    host_write_percent = 50;
    host_migrating_percent = 40;
    host_redirected_percent = 40;
    host_rate = 333;

    total = CHANNELS * rounds;
    started = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_page[channel] = fresh_page(roomy_set(3));
      start_migration(channel_page[channel], channel, record);
      started++;
    end
    first_start = cycle;
    window_state = WINDOW_WAITING;

    committed = 0;
    while (committed < total) begin
      @(posedge clk_core);
      committed = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (model.page_committed(channel_page[channel]) || !model.pages.exists(channel_page[channel])) begin
          if (started < total) begin
            channel_page[channel] = fresh_page(roomy_set(3));
            start_migration(channel_page[channel], channel, record);
            started++;
          end
        end
      end
      foreach (model.pages[key])
        if (model.pages[key].committed && model.pages[key].channel >= 0)
          committed++;
      if (cycle - first_start > 40000 * rounds) begin
        model.error($sformatf("workload stalled: %0d of %0d pages committed", committed, total));
        model.dump_pages();
        break;
      end
    end
    host_rate = 0;
    wait_quiet(20000);
    config_sync();
    expect_register(REG_COMMIT_COUNT, 64'(model.commits_seen), "COMMIT_COUNT after the workload");

    if (window_copy_writes > 0) begin
      figure = real'(window_cycles) / real'(window_copy_writes);
      $display("NOTE window from cycle %0d, %0d cycles with every channel copying, carried %0d copy writes",
               window_start, window_cycles, window_copy_writes);
      $display("FIGURE copy_cycles_per_line %0.3f", figure);
      // the window in simulation time, for the power analysis
      $display("FIGURE power_from_ns %0.1f", window_start_ns);
      $display("FIGURE power_to_ns %0.1f", window_end_ns);
      if (figure > 4.0)
        $display("NOTE copy_cycles_per_line %0.3f is above the goal of 4.0", figure);
    end else begin
      model.error("the workload never had every channel copying");
    end
    $display("NOTE workload: %0d pages committed in %0d cycles, %0d host requests accepted", committed,
             cycle - first_start, host_accepted);
    $display("FIGURE pages_migrated %0d", committed);
    $display("FIGURE commits %0d", model.commits_seen);
    $display("FIGURE host_reads_after_commit %0d", reads_after_commit);
  endtask

  // write stream to one page around an event
  task automatic write_burst(input page_key_t key, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      host_write(line_address(key, random_below(LINES)));
      wait_cycles(spacing);
    end
  endtask

  task automatic wait_copy_writes(input page_key_t key, input int count, input int timeout);
    int waited;
    waited = 0;
    while (model.pages.exists(key) && model.pages[key].copy_writes < count && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      model.error($sformatf("page %h made only %0d of %0d copy writes", key,
                            model.pages.exists(key) ? model.pages[key].copy_writes : -1, count));
  endtask

  task automatic wait_held(input line_addr_t address, input int timeout);
    int waited;
    waited = 0;
    while (!model.line_is_held(address) && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= timeout)
      model.error($sformatf("copy read of %h never left egress", address));
  endtask

  // ingress to egress latency without contention
  task automatic check_latency();
    longint count_before;
    int waited;
    wait_quiet(5000);
    count_before = model.host_reads_checked;
    host_read(line_address(plain_pages[0], 3));
    waited = 0;
    while (model.host_reads_checked == count_before && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    $display("NOTE ingress to egress latency %0d cycles", model.last_host_latency);
    if (model.last_host_latency != 5)
      model.error($sformatf("uncontended host read left egress %0d cycles after ingress accepted it, not five",
                            model.last_host_latency));
  endtask

  // DR-01: a commit tag write while host writes to the page stall in the pipeline
  task automatic directed_stall_at_commit(input int trial);
    page_key_t key;
    int channel;
    line_addr_t last;
    key = fresh_page(roomy_set(3));
    last = line_address(key, LINES - 1);
    model.hold_line[last] = 1;
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    wait_held(last, 20000);
    wait_copy_writes(key, LINES - 1, 20000);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + 10 * (trial % 5);
    for (int i = 0; i < trial % 6; i++) begin
      host_write(line_address(key, random_below(LINES)));
      @(posedge clk_core);
    end
    model.hold_line.delete(last);
    model.release_held(last, 0, cycle + 1);
    for (int i = 0; i < 24; i++) begin
      host_write(line_address(key, (i * 7 + trial) % LINES));
      if (i % 3 == 0)
        host_read(line_address(key, (i * 5) % LINES));
      @(posedge clk_core);
    end
    wait_commit(key, 20000);
    ready_mode = READY_ALWAYS;
    for (int line = 0; line < LINES; line += 9)
      host_read(line_address(key, line));
    wait_host_idle(5000);
  endtask

  // DR-02: a write between a first copy read and its re-copy
  task automatic directed_write_before_recopy();
    page_key_t key;
    int channel;
    line_addr_t lines [$];
    key = fresh_page(roomy_set(3));
    for (int i = 0; i < 8; i++)
      lines.push_back(line_address(key, 8 + 6 * i));
    lines.push_back(line_address(key, LINES - 1));
    foreach (lines[i])
      model.hold_line[lines[i]] = 1;
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    foreach (lines[i]) begin
      wait_held(lines[i], 20000);
      host_write(lines[i]);
      wait_cycles(3);
      host_write(lines[i]);
      wait_cycles(10);
      model.hold_line.delete(lines[i]);
      model.release_held(lines[i], 0, cycle + 1);
      // the second write lands i cycles after the response, around the copy write
      wait_cycles(i);
      host_write(lines[i]);
      host_read(lines[i]);
    end
    wait_commit(key, 30000);
    foreach (lines[i])
      host_read(lines[i]);
    wait_host_idle(5000);
  endtask

  // DR-04: a commit and a migrate start in the same set on consecutive cycles
  task automatic directed_commit_and_migrate(input int offset);
    page_key_t first;
    page_key_t second;
    page_key_t installed;
    line_addr_t last;
    int set;
    int channel;
    command_record record;
    set = roomy_set(1);
    installed = fresh_page(set);
    install_page(installed, fresh_page(-1));
    first = fresh_page(set);
    second = fresh_page(set);
    last = line_address(first, LINES - 1);
    model.hold_line[last] = 1;
    wait_free_channel(channel);
    migrate_and_wait(first, channel);
    wait_held(last, 20000);
    wait_copy_writes(first, LINES - 1, 20000);
    model.hold_line.delete(last);
    if (offset < 0) begin
      wait_free_channel(channel);
      start_migration(second, channel, record);
      wait_cycles(-offset);
      model.release_held(last, 0, cycle + 1);
    end else begin
      model.release_held(last, 0, cycle + 1);
      wait_cycles(offset);
      wait_free_channel(channel);
      start_migration(second, channel, record);
    end
    for (int i = 0; i < 30; i++) begin
      host_read(line_address(installed, i));
      host_read(line_address(first, i));
      wait_cycles(2);
    end
    wait_answer(record, 20000);
    wait_commit(first, 20000);
    wait_commit(second, 30000);
    host_read(line_address(installed, 5));
    host_read(line_address(first, 6));
    host_read(line_address(second, 7));
    wait_host_idle(5000);
  endtask

  // DR-05: a commit under a burst of writes to the page
  task automatic directed_commit_with_writes(input int trial);
    page_key_t key;
    line_addr_t last;
    int channel;
    key = fresh_page(roomy_set(3));
    last = line_address(key, LINES - 1);
    model.hold_line[last] = 1;
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    wait_held(last, 20000);
    wait_copy_writes(key, LINES - 1, 20000);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    model.hold_line.delete(last);
    model.release_held(last, 0, cycle + 2 + trial);
    write_burst(key, 96, 1);
    wait_commit(key, 20000);
    ready_mode = READY_ALWAYS;
    read_whole_page(key);
  endtask

  // DR-08: duplicate migrates and a migrate of a redirected page
  task automatic directed_duplicate_migrate();
    page_key_t key;
    page_key_t other;
    command_record first;
    command_record second;
    command_record third;
    int channel;
    key = fresh_page(roomy_set(2));
    model.hold_page[key] = 1;
    wait_free_channel(channel);
    start_migration(key, channel, first);
    start_migration(key, (channel + 1) % CHANNELS, second);
    wait_answer(first, 20000);
    wait_answer(second, 20000);
    start_migration(key, (channel + 2) % CHANNELS, third);
    wait_answer(third, 20000);
    run_command(CMD_INSTALL, migrate_arguments(key, fresh_page(-1), 0), third);
    model.release_page(key, cycle + 1);
    wait_commit(key, 20000);
    start_migration(key, (channel + 3) % CHANNELS, third);
    wait_answer(third, 20000);
    run_command(CMD_INSTALL, migrate_arguments(key, fresh_page(-1), 0), third);
    other = fresh_page(-1);
    install_page(other, fresh_page(-1));
    start_migration(other, (channel + 4) % CHANNELS, third);
    wait_answer(third, 20000);
  endtask

  // DR-13: a line rewritten every 100 cycles during its copy
  task automatic directed_hot_line();
    page_key_t key;
    line_addr_t hot;
    int channel;
    longint first_pass;
    longint bound;
    int recopies;
    model.latency = 250;
    expect_register(REG_RECOPY_LIMIT, 64'd4, "RECOPY_LIMIT before the hot line test");
    key = fresh_page(roomy_set(3));
    hot = line_address(key, 5);
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    first_pass = -1;
    bound = -1;
    while (model.pages.exists(key) && !model.page_committed(key)) begin
      host_write(hot);
      if (first_pass < 0 && model.pages[key].copy_writes >= LINES) begin
        first_pass = cycle;
        bound = first_pass + 6 * (model.latency + 64) + 100;
      end
      wait_cycles(100);
      if (bound >= 0 && cycle > bound + 8000)
        break;
    end
    recopies = model.copy_read_count.exists(hot) ? model.copy_read_count[hot] - 1 : 0;
    $display("NOTE hot line copied again %0d times, page committed %0d cycles after its first pass", recopies,
             model.page_committed(key) ? model.pages[key].commit_cycle - first_pass : -1);
    if (!model.page_committed(key))
      model.error($sformatf("page %h with a line written every 100 cycles never committed", key));
    else if (model.pages[key].commit_cycle > bound)
      model.error($sformatf("page %h with a line written every 100 cycles committed %0d cycles after its first pass, bound %0d",
                            key, model.pages[key].commit_cycle - first_pass, bound - first_pass));
    if (recopies > 4 + 1)
      model.error($sformatf("hot line was copied again %0d times with RECOPY_LIMIT 4, expected at most 4 passes and the forced finish",
                            recopies));
    wait_commit(key, 20000);
    write_burst(key, 4, 100);
    host_read(hot);
    wait_host_idle(5000);
    model.latency = 12;
  endtask

  // a host write already past S2 when the migration of its page starts
  task automatic directed_write_past_lookup(input int trial);
    page_key_t key;
    int channel;
    command_record record;
    key = fresh_page(roomy_set(3));
    wait_free_channel(channel);
    ready_mode = READY_RANDOM;
    ready_percent = 40 + 10 * (trial % 4);
    start_migration(key, channel, record);
    for (int i = 0; i < 40; i++) begin
      host_write(line_address(key, i % 4));
      @(posedge clk_core);
    end
    wait_answer(record, 20000);
    ready_mode = READY_ALWAYS;
    wait_commit(key, 20000);
    for (int line = 0; line < 4; line++)
      host_read(line_address(key, line));
    wait_host_idle(5000);
  endtask

  // with COPY_TIMEOUT at zero the forced finish is asked for as the first pass ends, while the channel checks its
  // clean page and writes to its copied lines are past S2. Their mirror writes queue behind another page's, so the
  // final check finds them and the channel waits for them before it commits. The window is a few cycles wide, so
  // the release of the last response is swept.
  task automatic directed_final_check_mirror();
    page_key_t backlog;
    line_addr_t backlog_last;
    int backlog_channel;
    backlog = fresh_page(roomy_set(3));
    backlog_last = line_address(backlog, LINES - 1);
    model.hold_line[backlog_last] = 1;
    wait_free_channel(backlog_channel);
    migrate_and_wait(backlog, backlog_channel);
    wait_held(backlog_last, 20000);
    wait_copy_writes(backlog, LINES - 1, 20000);
    write_register(REG_COPY_TIMEOUT, 64'd0);
    for (int offset = FINAL_CHECK_FIRST; offset <= FINAL_CHECK_LAST; offset++) begin
      page_key_t key;
      line_addr_t last;
      int channel;
      key = fresh_page(roomy_set(3));
      last = line_address(key, LINES - 1);
      model.hold_line[last] = 1;
      wait_free_channel(channel);
      migrate_and_wait(key, channel);
      wait_held(last, 20000);
      wait_copy_writes(key, LINES - 1, 20000);
      for (int i = 0; i < 24; i++)
        host_write(line_address(backlog, i));
      for (int i = 0; i < 6; i++)
        host_write(line_address(key, i));
      model.hold_line.delete(last);
      model.release_held(last, 0, cycle + offset);
      wait_commit(key, 20000);
      wait_host_idle(5000);
      for (int i = 0; i < 6; i++)
        host_read(line_address(key, i));
      host_read(last);
      wait_host_idle(5000);
    end
    write_register(REG_COPY_TIMEOUT, 64'd4096);
    model.hold_line.delete(backlog_last);
    model.release_held(backlog_last, 0, cycle + 1);
    wait_commit(backlog, 20000);
    read_whole_page(backlog);
  endtask

  // INSTALL brings a redirect back after a core reset
  task automatic directed_install_after_reset();
    page_key_t key;
    page_key_t dest;
    int channel;
    key = fresh_page(roomy_set(3));
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    wait_commit(key, 20000);
    dest = model.pages[key].dest;
    write_burst(key, 32, 2);
    wait_quiet(20000);
    core_reset(RESET_MIN_NS + 3.3);
    if (!model.lost_redirects.exists(key))
      model.error("bench lost track of the redirect to install");
    start_engine();
    read_whole_page(key);
    write_burst(key, 8, 3);
    read_whole_page(key);
  endtask

  // a page written steadily commits within the copy timeout
  task automatic directed_steady_writes();
    page_key_t key;
    int channel;
    longint first_pass;
    longint bound;
    write_register(REG_COPY_TIMEOUT, 64'd1024);
    write_register(REG_RECOPY_LIMIT, 64'd7);
    key = fresh_page(roomy_set(3));
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    first_pass = -1;
    while (model.pages.exists(key) && !model.pages[key].committed) begin
      host_write(line_address(key, random_below(LINES)));
      if (first_pass < 0 && model.pages[key].copy_reads >= LINES)
        first_pass = cycle + model.latency;
      wait_cycles(3);
      if (first_pass >= 0 && cycle > first_pass + 1024 + 4000)
        break;
    end
    bound = first_pass + 1024 + 64 * 8 + 4 * (model.latency + 64);
    if (!model.page_committed(key))
      model.error($sformatf("steadily written page %h had not committed %0d cycles after its first pass", key,
                            cycle - first_pass));
    else if (model.pages[key].commit_cycle > bound)
      model.error($sformatf("steadily written page %h committed %0d cycles after its first pass, bound %0d", key,
                            model.pages[key].commit_cycle - first_pass, bound - first_pass));
    wait_commit(key, 20000);
    read_whole_page(key);
    write_register(REG_COPY_TIMEOUT, 64'd4096);
    write_register(REG_RECOPY_LIMIT, 64'd4);
  endtask

  // a response from before a core reset is discarded
  task automatic directed_stale_response();
    page_key_t key;
    int channel;
    int stale;
    bit [63:0] value;
    key = fresh_page(roomy_set(3));
    model.hold_page[key] = 1;
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    while (model.held.size() < 4)
      @(posedge clk_core);
    stale = model.held.size();
    wait_host_idle(5000);
    core_reset(RESET_MIN_NS + 1.7);
    stale = model.held.size();
    wait_cycles(200);
    model.release_held('0, 1, cycle + 1);
    start_engine();
    for (int line = 0; line < LINES; line += 4)
      host_write(line_address(key, line));
    wait_host_idle(5000);
    while (cycle < model.core_release_cycle + DRAIN_CYCLES + 8)
      @(posedge clk_core);
    read_register(REG_ENGINE_STATUS, value);
    if (!value[1])
      model.error("ENGINE_STATUS does not report the response drain done after 1,024 cycles");
    expect_register(REG_DISCARD_COUNT, 64'(model.discards_expected), "responses discarded after a core reset");
    if (model.discards_expected < stale)
      model.error("bench delivered fewer stale responses than it held");
    wait_free_channel(channel);
    migrate_and_wait(key, channel);
    wait_commit(key, 20000);
    read_whole_page(key);
  endtask

  task automatic test_directed();
    watchdog_ns = 400000;
    model.latency = 12;
    bring_up();
    for (int i = 0; i < 4; i++)
      plain_pages.push_back(fresh_page(-1));
    config_window = 6;

    check_latency();

    $display("NOTE DR-08 duplicate migrate");
    directed_duplicate_migrate();
    $display("NOTE DR-01 stall at the commit tag write");
    for (int trial = 0; trial < 12; trial++)
      directed_stall_at_commit(trial);
    $display("NOTE DR-02 write between a first read and its re-copy");
    directed_write_before_recopy();
    $display("NOTE DR-04 commit and migrate start in one set");
    for (int offset = -6; offset <= 10; offset += 2)
      directed_commit_and_migrate(offset);
    $display("NOTE DR-05 commit with writes");
    for (int trial = 0; trial < 4; trial++)
      directed_commit_with_writes(trial);
    $display("NOTE write already past the lookup when its migration starts");
    for (int trial = 0; trial < 6; trial++)
      directed_write_past_lookup(trial);
    $display("NOTE steadily written page");
    directed_steady_writes();
    $display("NOTE DR-13 hot line");
    directed_hot_line();
    $display("NOTE final check of a forced finish with mirror writes queued");
    directed_final_check_mirror();
    $display("NOTE INSTALL after a core reset");
    directed_install_after_reset();
    $display("NOTE stale response after a core reset");
    directed_stale_response();
    wait_quiet(20000);
    config_sync();
  endtask

  // configuration, registers and status packets
  task automatic test_config();
    bit [63:0] value;
    command_record record;
    command_record records [$];
    page_key_t migrating;
    page_key_t installed [$];
    page_key_t other;
    page_key_t plain;
    int dropped_before;
    watchdog_ns = 200000;
    model.latency = 20;
    initial_reset();
    plain = fresh_page(-1);
    plain_pages.push_back(plain);

    // reset values
    do
      read_register(REG_ENGINE_STATUS, value);
    while (!value[0]);
    if (value[55:32] != '0)
      model.error($sformatf("ENGINE_STATUS shows busy channels after reset: %h", value));
    expect_register(REG_CONTROL, 64'h0, "CONTROL after reset");
    expect_register(REG_RECOPY_LIMIT, 64'd4, "RECOPY_LIMIT after reset");
    expect_register(REG_COPY_TIMEOUT, 64'd4096, "COPY_TIMEOUT after reset");
    expect_register(REG_COMMIT_COUNT, 64'd0, "COMMIT_COUNT after reset");
    expect_register(REG_REFUSE_COUNT, 64'd0, "REFUSE_COUNT after reset");
    expect_register(REG_DROP_COUNT, 64'd0, "DROP_COUNT after reset");
    expect_register(REG_DISCARD_COUNT, 64'd0, "DISCARD_COUNT after reset");
    expect_register(8'h03, 64'h0, "unused address");
    expect_register(8'h0f, 64'h0, "unused address");
    expect_register(8'h15, 64'h0, "unused address");
    expect_register(8'h80, 64'h0, "unused address");
    expect_register(8'hff, 64'h0, "unused address");

    // ingress stays closed until HOST_ENABLE
    $display("NOTE config: ingress enable");
    host_read(line_address(plain, 1));
    wait_cycles(300);
    if (host_accepted != 0)
      model.error("ingress accepted a request before HOST_ENABLE was set");
    write_register(REG_CONTROL, 64'h1);
    wait_host_idle(2000);
    write_register(REG_CONTROL, 64'h0);
    host_read(line_address(plain, 2));
    wait_cycles(300);
    if (host_queue.size() != 1)
      model.error("ingress accepted a request after HOST_ENABLE was cleared");
    write_register(REG_CONTROL, 64'hffff_ffff_ffff_ffff);
    wait_host_idle(2000);
    expect_register(REG_CONTROL, 64'h1, "CONTROL written with all ones");

    // writable fields
    $display("NOTE config: register fields");
    write_register(REG_RECOPY_LIMIT, 64'hffff_ffff_ffff_fffd);
    expect_register(REG_RECOPY_LIMIT, 64'h5, "RECOPY_LIMIT field");
    write_register(REG_COPY_TIMEOUT, 64'h1234_5678_9abc_def0);
    expect_register(REG_COPY_TIMEOUT, 64'hdef0, "COPY_TIMEOUT field");
    write_register(REG_RECOPY_LIMIT, 64'd4);
    write_register(REG_COPY_TIMEOUT, 64'd4096);
    write_register(REG_COMMIT_COUNT, 64'h55);
    write_register(REG_DISCARD_COUNT, 64'h77);
    write_register(8'h44, 64'h99);
    expect_register(REG_COMMIT_COUNT, 64'h0, "COMMIT_COUNT after a write to it");
    expect_register(REG_DISCARD_COUNT, 64'h0, "DISCARD_COUNT after a write to it");
    expect_register(8'h44, 64'h0, "unused address after a write to it");

    // unknown commands
    $display("NOTE config: unknown commands");
    run_command(4'h0, register_arguments(REG_CONTROL, '0), record);
    run_command(4'h6, register_arguments(REG_CONTROL, '0), record);
    run_command(4'h9, '1, record);
    run_command(4'hf, '0, record);

    // refusals with each reason
    $display("NOTE config: refusals");
    run_command(CMD_RELEASE, page_arguments(fresh_page(-1)), record);
    migrating = fresh_page(roomy_set(1));
    model.hold_page[migrating] = 1;
    migrate_and_wait(migrating, 0);
    run_command(CMD_MIGRATE, migrate_arguments(migrating, fresh_page(-1), 1), record);
    run_command(CMD_INSTALL, migrate_arguments(migrating, fresh_page(-1), 0), record);
    run_command(CMD_RELEASE, page_arguments(migrating), record);
    other = fresh_page(-1);
    run_command(CMD_MIGRATE, migrate_arguments(other, fresh_page(-1), 0), record);
    run_command(CMD_MIGRATE, migrate_arguments(other, fresh_page(-1), 24), record);
    run_command(CMD_MIGRATE, migrate_arguments(other, fresh_page(-1), 31), record);
    run_command(CMD_MIGRATE, migrate_arguments(other, fresh_page(-1), CHANNELS), record);
    read_register(REG_ENGINE_STATUS, value);
    if (value[55:32] != 24'h1)
      model.error($sformatf("ENGINE_STATUS busy mask %h with only channel 0 copying", value[55:32]));
    for (int i = 0; i < 3; i++) begin
      installed.push_back(fresh_page(int'(key_set(migrating))));
      install_page(installed[i], fresh_page(-1));
    end
    run_command(CMD_MIGRATE, migrate_arguments(fresh_page(int'(key_set(migrating))), fresh_page(-1), 2), record);
    run_command(CMD_INSTALL, migrate_arguments(fresh_page(int'(key_set(migrating))), fresh_page(-1), 0), record);
    expect_register(REG_REFUSE_COUNT, 64'(model.refusals_seen), "REFUSE_COUNT after refusals");

    // installed pages redirect host traffic
    foreach (installed[i]) begin
      host_write(line_address(installed[i], 3));
      host_read(line_address(installed[i], 3));
      host_read(line_address(installed[i], 4));
    end
    wait_host_idle(2000);

    // commit and its status
    $display("NOTE config: commit");
    host_rate = 300;
    focus_pages.push_back(migrating);
    focus_percent = 80;
    model.release_page(migrating, cycle + 1);
    wait_commit(migrating, 20000);
    host_rate = 0;
    focus_pages.delete();
    focus_percent = 0;
    wait_host_idle(5000);
    expect_register(REG_COMMIT_COUNT, 64'd1, "COMMIT_COUNT after one commit");
    read_register(REG_ENGINE_STATUS, value);
    if (value[55:32] != '0)
      model.error($sformatf("ENGINE_STATUS busy mask %h after the only copy committed", value[55:32]));
    run_command(CMD_MIGRATE, migrate_arguments(migrating, fresh_page(-1), 3), record);

    // release sends the page back to its own address
    $display("NOTE config: release");
    run_command(CMD_RELEASE, page_arguments(installed[0]), record);
    run_command(CMD_RELEASE, page_arguments(installed[0]), record);
    host_read(line_address(installed[0], 3));
    host_write(line_address(installed[0], 3));
    host_read(line_address(installed[0], 3));
    run_command(CMD_RELEASE, page_arguments(migrating), record);
    read_whole_page(migrating);
    install_page(migrating, fresh_page(-1));
    read_whole_page(migrating);
    expect_register(REG_REFUSE_COUNT, 64'(model.refusals_seen), "REFUSE_COUNT after more refusals");

    // packets for other engines and other flit types are ignored
    $display("NOTE config: other engines");
    for (int i = 0; i < 6; i++) begin
      bit [319:0] flit;
      flit = config_flit(engine_id ^ 2'(1 + i % 3), CMD_READ_REG, 12'hfff, register_arguments(REG_CONTROL, '0));
      if (i >= 3)
        flit[318:315] = 4'(7 + i);
      raw_flits.push_back(flit);
    end
    begin
      bit [319:0] flit;
      flit = config_flit(engine_id, CMD_READ_REG, 12'hffe, register_arguments(REG_CONTROL, '0));
      flit[319] = 1'b0;
      raw_flits.push_back(flit);
    end
    wait_cycles(200);
    config_sync();

    // discarded responses
    $display("NOTE config: discarded responses");
    begin
      int count_before;
      count_before = model.discards_expected;
      model.add_bogus_response(response_header(4'h5, 12'h001, model.engine_requester(), 24'h0), cycle + 2);
      model.add_bogus_response(response_header(OP_DATA, 12'h002, 8'h10, 24'h0), cycle + 3);
      model.add_bogus_response(response_header(OP_DATA, 12'h003, model.engine_requester(), 24'habcdef), cycle + 4);
      model.add_bogus_response(response_header(OP_DATA, 12'h200, model.engine_requester(), 24'h0), cycle + 4);
      wait_cycles(50);
      if (model.discards_expected != count_before + 4)
        model.error("bench did not deliver its bogus responses");
      expect_register(REG_DISCARD_COUNT, 64'(model.discards_expected), "DISCARD_COUNT after bogus responses");
    end

    // FIFO overflow
    $display("NOTE config: FIFO overflow");
    dropped_before = model.dropped_reported;
    config_window = 0;
    config_gap = 0;
    for (int i = 0; i < 64; i++) begin
      send_command(CMD_READ_REG, register_arguments(REG_RECOPY_LIMIT, '0), record);
      records.push_back(record);
    end
    while (config_queue.size() > 0)
      @(posedge clk_xbar);
    config_gap = 3;
    config_window = 4;
    wait_cycles(400);
    config_sync();
    if (model.dropped_reported == dropped_before)
      model.error("64 packets back to back on the bus caused no DROPPED status");
    else
      $display("NOTE %0d of 64 back-to-back packets were dropped", model.dropped_reported - dropped_before);
    expect_register(REG_DROP_COUNT, 64'(model.dropped_reported), "DROP_COUNT after overflow");

    // with egress refused, the command sequencer waits to load a status, the FIFO stays full and more than 255
    // packets are dropped in a row. The crossbar then takes one request in sixteen cycles, so every status
    // fills the egress queue again and each DROPPED status waits for the status unit. The next packet is
    // sent once the FIFO has room and carries the saturated count.
    $display("NOTE config: drop count saturation");
    ready_mode = READY_NEVER;
    config_window = 0;
    config_gap = 0;
    for (int i = 0; i < 300; i++)
      send_command(CMD_READ_REG, register_arguments(REG_RECOPY_LIMIT, '0), record);
    while (config_queue.size() > 0)
      @(posedge clk_xbar);
    wait_cycles(20);
    ready_mode = READY_SPARSE;
    wait_cycles(64);
    config_gap = 3;
    config_window = 4;
    config_sync();
    ready_mode = READY_ALWAYS;
    if (model.last_drop_count != 255)
      model.error($sformatf("the packet after 300 against a full FIFO carried a drop count of %0d, expected 255",
                            model.last_drop_count));
    expect_register(REG_DROP_COUNT, 64'(model.dropped_reported), "DROP_COUNT after a saturated count");
    write_register(REG_CONTROL, 64'h1);
    wait_quiet(5000);
  endtask

  // passthrough of the crossbar bus in every reset state
  task automatic test_passthrough();
    watchdog_ns = 100000;
    initial_reset();
    start_engine();
    walking_mode = 1;
    walking_index = 0;
    wait_cycles(330);
    walking_mode = 2;
    walking_index = 0;
    wait_cycles(330);
    walking_mode = 0;
    wait_cycles(800);
    step_off_edges();
    rst_core_n = 1'b0;
    walking_mode = 1;
    walking_index = 0;
    wait_cycles(330);
    walking_mode = 0;
    step_off_edges();
    rst_xbar_n = 1'b0;
    wait_cycles(300);
    walking_mode = 2;
    walking_index = 0;
    wait_cycles(330);
    walking_mode = 0;
    step_off_edges();
    rst_core_n = 1'b1;
    model.core_reset_end();
    wait_cycles(300);
    walking_mode = 1;
    walking_index = 0;
    wait_cycles(330);
    walking_mode = 0;
    step_off_edges();
    rst_xbar_n = 1'b1;
    model.mark_unanswered_uncertain();
    wait_cycles(300);
    start_engine();
    config_sync();
  endtask

  // egress backpressure with bursts of responses
  task automatic test_backpressure();
    int started;
    int total;
    int active;
    command_record record;
    longint phase_start;
    watchdog_ns = 300000;
    model.latency = 60;
    model.latency_jitter = 40;
    bring_up();
    for (int i = 0; i < 6; i++)
      plain_pages.push_back(fresh_page(-1));
    host_rate = 333;
    host_write_percent = 60;
    host_migrating_percent = 60;
    host_redirected_percent = 30;
    config_window = 10;
    active = 8;
    total = 24;
    started = 0;
    for (int channel = 0; channel < active; channel++) begin
      channel_page[channel] = fresh_page(roomy_set(3));
      start_migration(channel_page[channel], channel, record);
      started++;
    end
    phase_start = cycle;
    open_wait_window();
    while (1) begin
      int committed;
      longint phase;
      @(posedge clk_core);
      phase = (cycle - phase_start) / 1500;
      case (phase % 4)
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
        end
        1: ready_mode = READY_STRETCH;
        2: begin
          ready_mode = READY_RANDOM;
          ready_percent = 85;
        end
        default: ready_mode = READY_STRETCH;
      endcase
      // response bursts: every 400 cycles hold every response for 150 cycles
      if ((cycle - phase_start) % 400 == 0)
        foreach (channel_page[c])
          if (c < active)
            model.hold_page[channel_page[c]] = 1;
      if ((cycle - phase_start) % 400 == 150) begin
        model.hold_page.delete();
        model.release_held('0, 1, cycle + 1);
      end
      committed = 0;
      for (int channel = 0; channel < active; channel++) begin
        if (model.page_committed(channel_page[channel])) begin
          committed++;
          if (started < total) begin
            channel_page[channel] = fresh_page(roomy_set(3));
            start_migration(channel_page[channel], channel, record);
            started++;
            committed--;
          end
        end
      end
      if (started >= total && committed == active)
        break;
      if (cycle - phase_start > 150000) begin
        model.error("backpressure run did not finish its migrations");
        break;
      end
    end
    close_wait_window("backpressure");
    model.hold_page.delete();
    model.release_held('0, 1, cycle + 1);
    host_rate = 0;
    ready_mode = READY_ALWAYS;
    wait_quiet(20000);
    config_sync();
  endtask

  // resets in mid-traffic, at minimum length and across a packet's crossing
  task automatic recover_after_core_reset();
    model.release_held('0, 1, model.core_release_cycle + 600);
    start_engine();
    wait_host_idle(5000);
  endtask

  task automatic keep_channels_busy(input int active);
    command_record record;
    for (int channel = 0; channel < active; channel++) begin
      if (!model.pages.exists(channel_page[channel]) || model.page_committed(channel_page[channel])) begin
        if (!model.channel_busy[channel]) begin
          channel_page[channel] = fresh_page(roomy_set(3));
          start_migration(channel_page[channel], channel, record);
        end
      end
    end
  endtask

  task automatic run_traffic(input int active, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      if (i % 16 == 0)
        keep_channels_busy(active);
    end
  endtask

  task automatic quiet_commands();
    int waited;
    waited = 0;
    while ((commands_in_flight() > 0 || config_queue.size() > 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic test_resets();
    command_record record;
    bit [63:0] value;
    int active;
    int commits_before;
    watchdog_ns = 400000;
    model.latency = 40;
    bring_up();
    for (int i = 0; i < 6; i++)
      plain_pages.push_back(fresh_page(-1));
    for (int i = 0; i < 4; i++)
      install_page(fresh_page(roomy_set(2)), fresh_page(-1));
    active = 6;
    foreach (channel_page[i])
      channel_page[i] = '0;
    host_rate = 333;
    config_window = 8;
    run_traffic(active, 3000);

    // core reset alone in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      $display("NOTE core reset alone, trial %0d", trial);
      quiet_commands();
      for (int channel = 0; channel < active; channel += 2)
        model.hold_page[channel_page[channel]] = 1;
      wait_cycles(100 + random_below(200));
      host_rate = 0;
      #(real'(random_below(1000)) * 0.001);
      core_reset(RESET_MIN_NS + real'(random_below(20)) + 0.25);
      recover_after_core_reset();
      host_rate = 333;
      run_traffic(active, 1400);
      expect_register(REG_DISCARD_COUNT, 64'(model.discards_expected), "DISCARD_COUNT after a core reset");
    end

    // xbar reset alone in mid-traffic and mid-configuration
    for (int trial = 0; trial < 3; trial++) begin
      $display("NOTE xbar reset alone, trial %0d", trial);
      quiet_commands();
      commits_before = model.commits_seen;
      config_window = 0;
      for (int i = 0; i < 12; i++) begin
        send_command(CMD_READ_REG, register_arguments(REG_CONTROL, '0), record);
        config_gap = 6;
      end
      wait_cycles(5 + random_below(20));
      #(real'(random_below(1000)) * 0.001);
      fork
        xbar_reset(RESET_MIN_NS + real'(random_below(10)));
        begin
          wait_cycles(8);
          for (int i = 0; i < 4; i++)
            send_command(CMD_READ_REG, register_arguments(REG_RECOPY_LIMIT, '0), record);
        end
      join
      config_gap = 3;
      config_window = 8;
      run_traffic(active, 1500);
      config_sync();
      expect_register(REG_CONTROL, 64'h1, "CONTROL after an xbar reset");
      if (model.commits_seen == commits_before)
        model.error("no page committed across an xbar reset");
    end

    // both resets at minimum length from a random start
    for (int trial = 0; trial < 4; trial++) begin
      real stagger;
      $display("NOTE both resets, trial %0d", trial);
      quiet_commands();
      wait_cycles(random_below(300));
      host_rate = 0;
      stagger = real'(random_below(2000)) * 0.01 - 10.0;
      if (trial == 0)
        stagger = 0.0;
      #(real'(random_below(1000)) * 0.001);
      both_resets(RESET_MIN_NS, stagger);
      recover_after_core_reset();
      host_rate = 333;
      run_traffic(active, 1200);
    end

    // each cycle of a packet's crossing
    host_rate = 0;
    wait_quiet(20000);
    for (int which = 0; which < 3; which++) begin
      int probes_answered;
      probes_answered = 0;
      for (int offset = 0; offset < 14; offset++) begin
        command_record probe;
        longint sent_at;
        quiet_commands();
        config_window = 0;
        send_command(CMD_READ_REG, register_arguments(REG_RECOPY_LIMIT, '0), probe);
        while (!probe.sent)
          @(posedge clk_xbar);
        repeat (offset)
          @(posedge clk_xbar);
        #0.05;
        probe.uncertain = 1;
        case (which)
          0: xbar_reset(RESET_MIN_NS);
          1: core_reset(RESET_MIN_NS);
          default: both_resets(RESET_MIN_NS, 0.0);
        endcase
        config_window = 8;
        if (which != 0)
          recover_after_core_reset();
        run_command(CMD_READ_REG, register_arguments(REG_CONTROL, '0), record);
        if (probe.answered && probe.word[7:0] == KIND_REGISTER)
          probes_answered++;
      end
      $display("NOTE %s reset across a packet crossing: %0d of 14 packets executed",
               which == 0 ? "clk_xbar" : which == 1 ? "clk_core" : "both", probes_answered);
    end
    config_sync();
    expect_register(REG_DROP_COUNT, 64'(model.dropped_reported), "DROP_COUNT after the reset runs");

    // finish the migrations that are left
    host_rate = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.pages.exists(channel_page[channel]))
        wait_commit(channel_page[channel], 30000);
    wait_quiet(20000);
    config_sync();
  endtask

  // forced finish and a full mirror queue on every channel
  task automatic channel_flood(input int channel);
    page_key_t key;
    line_addr_t last;
    key = fresh_page(roomy_set(3));
    last = line_address(key, LINES - 1);
    model.hold_line[last] = 1;
    migrate_and_wait(key, channel);
    wait_held(last, 20000);
    wait_copy_writes(key, LINES - 1, 20000);
    for (int i = 0; i < 160; i++) begin
      while (host_queue.size() > 1)
        @(posedge clk_core);
      host_write(line_address(key, i % (LINES - 1)));
      if (i == 40) begin
        last_mirror_egress = cycle;
        share_watch = 1;
      end
      if (i == 120) begin
        share_watch = 0;
        if (mirror_gap_peak > 9)
          model.error($sformatf("channel %0d: a full mirror queue waited %0d cycles for egress, more than a frame",
                                channel, mirror_gap_peak));
        mirror_gap_peak = 0;
        model.hold_line.delete(last);
        model.release_held(last, 0, cycle + 1);
      end
    end
    wait_commit(key, 20000);
  endtask

  task automatic channel_hot_line(input int channel, input int limit, input int timeout);
    page_key_t key;
    line_addr_t hot;
    int recopies;
    longint first_pass;
    key = fresh_page(roomy_set(3));
    hot = line_address(key, 5);
    migrate_and_wait(key, channel);
    while (model.pages.exists(key) && !model.pages[key].committed) begin
      host_write(hot);
      wait_cycles(16);
      if (cycle > model.pages[key].start_cycle + 20000)
        break;
    end
    wait_commit(key, 2000);
    if (!model.page_committed(key))
      return;
    recopies = model.copy_read_count[hot] - 1;
    first_pass = model.pages[key].first_pass_cycle;
    if (timeout == 0 && recopies != limit + 1)
      model.error($sformatf("hot line on channel %0d copied again %0d times with RECOPY_LIMIT %0d, expected %0d passes and the forced finish",
                            channel, recopies, limit, limit));
    if (timeout > 0 && (model.pages[key].commit_cycle < first_pass + timeout - 4 ||
                        model.pages[key].commit_cycle > first_pass + timeout + 2 * (model.latency + 20) + 40))
      model.error($sformatf("hot line on channel %0d with COPY_TIMEOUT %0d committed %0d cycles after the first pass",
                            channel, timeout, model.pages[key].commit_cycle - first_pass));
  endtask

  // a host write held in S3 by egress backpressure at the migration's tag write leaves ahead of the first copy
  // read. Two reads fill the egress queue, so the write to line 0 waits in S3.
  task automatic channel_write_in_flight(input int channel, input int delay);
    page_key_t key;
    command_record record;
    key = fresh_page(roomy_set(3));
    wait_quiet(5000);
    wait_cycles(delay);
    ready_mode = READY_NEVER;
    wait_cycles(2);
    host_read(line_address(plain_pages[0], 1));
    host_read(line_address(plain_pages[0], 2));
    host_write(line_address(key, 0));
    host_read(line_address(plain_pages[0], 3));
    wait_cycles(16);
    start_migration(key, channel, record);
    while (!record.sent)
      @(posedge clk_core);
    wait_cycles(80);
    ready_mode = READY_ALWAYS;
    wait_answer(record, 20000);
    wait_commit(key, 20000);
    host_read(line_address(key, 0));
    wait_host_idle(5000);
  endtask

  // three lines written during every copy read of theirs are copied again once in each of RECOPY_LIMIT passes
  // and once more in the forced finish
  task automatic channel_recopy_passes(input int channel, input int limit);
    page_key_t key;
    line_addr_t lines [3];
    int rounds_done;
    int waited;
    bit all_held;
    key = fresh_page(roomy_set(3));
    lines[0] = line_address(key, 9 + channel);
    lines[1] = line_address(key, 30);
    lines[2] = line_address(key, 50 - channel);
    foreach (lines[i])
      model.hold_line[lines[i]] = 1;
    migrate_and_wait(key, channel);
    rounds_done = 0;
    while (!model.page_committed(key) && rounds_done < limit + 4) begin
      waited = 0;
      all_held = 0;
      while (!all_held && !model.page_committed(key) && waited < 5000) begin
        @(posedge clk_core);
        waited++;
        all_held = 1;
        foreach (lines[i])
          if (!model.line_is_held(lines[i]))
            all_held = 0;
      end
      if (!all_held)
        break;

      // writes of the forced finish are held at S2 until the flip, so do not wait for them
      foreach (lines[i])
        host_write(lines[i]);
      waited = 0;
      while (host_queue.size() + model.host_fifo.size() > 0 && waited < 40) begin
        @(posedge clk_core);
        waited++;
      end
      foreach (lines[i])
        model.release_held(lines[i], 0, cycle + 1 + i);
      rounds_done++;
    end
    foreach (lines[i])
      model.hold_line.delete(lines[i]);
    model.release_page(key, cycle + 1);
    wait_commit(key, 20000);
    wait_host_idle(5000);
    foreach (lines[i]) begin
      int reads;
      reads = model.copy_read_count.exists(lines[i]) ? model.copy_read_count[lines[i]] : 0;
      if (reads != limit + 2)
        model.error($sformatf("channel %0d: line %0d written during each copy read of it was read %0d times with RECOPY_LIMIT %0d, expected %0d",
                              channel, lines[i][5:0], reads, limit, limit + 2));
    end
  endtask

  // 64 responses back to back keep a copy write waiting in every cycle, and host requests still take their
  // frame position, one cycle in eight
  task automatic egress_burst(input int channel, input int delay);
    page_key_t key;
    longint window_begin;
    longint window_length;
    key = fresh_page(roomy_set(3));
    wait_quiet(5000);
    model.hold_page[key] = 1;
    migrate_and_wait(key, channel);
    while (model.held.size() < LINES)
      @(posedge clk_core);
    host_write_percent = 0;
    host_migrating_percent = 0;
    host_redirected_percent = 0;
    host_rate = 1000;
    wait_cycles(20 + delay);
    model.release_page(key, cycle + 1);
    while (model.pages[key].copy_writes < 4)
      @(posedge clk_core);
    burst_last_host = cycle;
    burst_gap_peak = 0;
    burst_host_count = 0;
    burst_watch = 1;
    window_begin = cycle;
    while (model.pages[key].copy_writes < 52)
      @(posedge clk_core);
    burst_watch = 0;
    window_length = cycle - window_begin;
    host_rate = 0;
    if (cycle - burst_last_host > burst_gap_peak)
      burst_gap_peak = cycle - burst_last_host;
    $display("NOTE channel %0d burst of copy writes: host requests took %0d of %0d cycles, longest wait %0d",
             channel, burst_host_count, window_length, burst_gap_peak);
    if (burst_gap_peak > 9)
      model.error($sformatf("host requests waited %0d cycles for egress during a burst of copy writes, more than a frame",
                            burst_gap_peak));
    if (burst_host_count < window_length / 8 - 1)
      model.error($sformatf("host requests took %0d of %0d cycles during a burst of copy writes, less than one in eight",
                            burst_host_count, window_length));
    wait_commit(key, 20000);
    wait_host_idle(5000);
  endtask

  // channels that ask for a commit together are served round-robin
  task automatic commit_order();
    page_key_t keys [CHANNELS];
    longint released [CHANNELS];
    longint ask_bound;
    int order [$];
    model.latency = 12;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      keys[channel] = fresh_page(roomy_set(3));
      model.hold_line[line_address(keys[channel], LINES - 1)] = 1;
      migrate_and_wait(keys[channel], channel);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_copy_writes(keys[channel], LINES - 1, 20000);
    for (int i = 0; i < CHANNELS; i++) begin
      int channel;
      channel = (i * 7 + 3) % CHANNELS;
      model.hold_line.delete(line_address(keys[channel], LINES - 1));
      model.release_held(line_address(keys[channel], LINES - 1), 0, cycle + 1 + i);
      released[channel] = cycle + 1 + i;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_commit(keys[channel], 20000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int position;
      position = order.size();
      while (position > 0 && model.pages[keys[order[position-1]]].commit_cycle > model.pages[keys[channel]].commit_cycle)
        position--;
      order.insert(position, channel);
    end

    // the first commit took longer than any channel needs to ask, so a channel released that long before the
    // previous commit left egress was waiting when the next one was chosen
    ask_bound = model.pages[keys[order[0]]].commit_cycle - released[order[0]] + 4;
    for (int k = 1; k < order.size(); k++) begin
      longint previous_end;
      previous_end = model.pages[keys[order[k-1]]].commit_cycle;
      for (int j = k + 1; j < order.size(); j++) begin
        int waiting;
        waiting = order[j];
        if (released[waiting] + ask_bound <= previous_end - 2 &&
            (waiting - order[k-1] + CHANNELS) % CHANNELS < (order[k] - order[k-1] + CHANNELS) % CHANNELS)
          model.error($sformatf("commit of channel %0d came after channel %0d although it was waiting, after channel %0d",
                                waiting, order[k], order[k-1]));
      end
    end
  endtask

  // with copies able to fill egress, host requests keep one cycle in eight
  task automatic egress_share();
    longint start_reads;
    longint host_reads;
    int copying_at_start;
    command_record record;
    model.latency = 8;
    host_write_percent = 0;
    host_migrating_percent = 0;
    host_redirected_percent = 0;
    host_rate = 1000;
    start_reads = model.copy_reads_total;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_page[channel] = fresh_page(roomy_set(3));
      start_migration(channel_page[channel], channel, record);
    end
    while ((model.copy_reads_total < start_reads + 64 || model.channels_copying() < CHANNELS) &&
           model.copy_reads_total < start_reads + 256)
      @(posedge clk_core);
    copying_at_start = model.channels_copying();
    start_reads = model.host_reads_checked;
    last_host_egress = cycle;
    host_gap_peak = 0;
    share_watch = 1;
    open_wait_window();
    wait_cycles(400);
    share_watch = 0;
    close_wait_window("channels");
    host_reads = model.host_reads_checked - start_reads;
    host_rate = 0;
    $display("NOTE longest wait between host requests under copy load %0d cycles", host_gap_peak);
    $display("NOTE host requests took %0d of 400 egress cycles while %0d channels copied at the start and %0d at the end",
             host_reads, copying_at_start, model.channels_copying());
    if (wait_window_cycles == 400 && host_reads < 400 / 8 - 2)
      model.error($sformatf("host requests got %0d of 400 egress cycles under copy load, less than one in eight",
                            host_reads));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.pages.exists(channel_page[channel]))
        wait_commit(channel_page[channel], 20000);
    wait_quiet(20000);
  endtask

  // a re-copy read takes its round-robin turn against the first passes of the other channels, while host writes
  // to another page are mirrored in the cycles that their copy reads leave free. Once its bitmap word is read, the
  // dirty channel waits for at most one read of each other channel. The bound leaves room for the bitmap read,
  // which has no fixed latency.
  localparam int RECOPY_TURN_CYCLES = 48;

  task automatic recopy_turn(input int trial);
    page_key_t mirrored;
    page_key_t dirty;
    page_key_t readers [$];
    command_record records [$];
    line_addr_t mirrored_last;
    line_addr_t dirty_last;
    int mirrored_channel;
    int dirty_channel;
    int reads_before;
    int other_reads;
    int waited;
    dirty_channel = (trial * 3 + 1) % CHANNELS;
    mirrored_channel = (dirty_channel + 2 + trial) % CHANNELS;
    wait_quiet(5000);

    // one page with a copied line to mirror writes into, one with a dirty last line
    model.latency = 40;
    mirrored = fresh_page(roomy_set(3));
    dirty = fresh_page(roomy_set(3));
    mirrored_last = line_address(mirrored, LINES - 1);
    dirty_last = line_address(dirty, LINES - 1);
    model.hold_line[mirrored_last] = 1;
    model.hold_line[dirty_last] = 1;
    migrate_and_wait(mirrored, mirrored_channel);
    migrate_and_wait(dirty, dirty_channel);
    wait_held(mirrored_last, 20000);
    wait_held(dirty_last, 20000);
    wait_copy_writes(mirrored, LINES - 1, 20000);
    wait_copy_writes(dirty, LINES - 1, 20000);
    host_write(dirty_last);
    wait_host_idle(2000);

    // the other channels start together, with slow responses so that their reads go on
    model.latency = 400;
    config_window = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel != mirrored_channel && channel != dirty_channel) begin
        command_record record;
        readers.push_back(fresh_page(roomy_set(3)));
        start_migration(readers[readers.size() - 1], channel, record);
        records.push_back(record);
      end
    end
    config_window = 4;
    for (int i = 0; i < 160; i++)
      host_write(line_address(mirrored, random_below(LINES - 1)));
    foreach (records[i])
      wait_answer(records[i], 20000);

    // end the first pass of the dirty page and time its re-copy read
    wait_cycles(trial);
    model.hold_line.delete(dirty_last);
    model.release_held(dirty_last, 0, cycle + 1);
    while (model.pages[dirty].copy_writes < LINES)
      @(posedge clk_core);
    reads_before = model.copy_reads_total;
    waited = 0;
    while (model.copy_read_count[dirty_last] < 2 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    other_reads = model.copy_reads_total - reads_before - 1;
    $display("NOTE re-copy turn %0d: channel %0d re-copied line 63 %0d cycles after its first pass, after %0d copy reads of other channels",
             trial, dirty_channel, waited, other_reads);
    if (waited > RECOPY_TURN_CYCLES)
      model.error($sformatf("channel %0d re-copied its dirty line %0d cycles after its first pass ended, more than %0d, while the other channels made %0d copy reads",
                            dirty_channel, waited, RECOPY_TURN_CYCLES, other_reads));

    wait_host_idle(5000);
    model.hold_line.delete(mirrored_last);
    model.release_held(mirrored_last, 0, cycle + 1);
    wait_commit(dirty, 20000);
    wait_commit(mirrored, 20000);
    foreach (readers[i])
      wait_commit(readers[i], 20000);
    model.latency = 12;
  endtask

  // a forced finish whose mark waits behind a refusing crossbar while RECOPY_LIMIT is raised above the passes made.
  // The channel asked for the mark before the write, so its pass starts only after the mark, and the re-copy read
  // leaves behind the requests that were in S3 and the egress queue while the crossbar refused them.
  task automatic forced_mark_wait(input int channel, input int trial);
    page_key_t key;
    line_addr_t last;
    command_record record;
    longint fence_accept;
    int waited;
    key = fresh_page(roomy_set(3));
    last = line_address(key, LINES - 1);
    wait_quiet(5000);
    write_register(REG_RECOPY_LIMIT, 64'd0);
    model.hold_line[last] = 1;
    migrate_and_wait(key, channel);
    wait_held(last, 20000);
    wait_copy_writes(key, LINES - 1, 20000);
    host_write(last);
    wait_host_idle(2000);

    // plain reads keep the request pipeline full
    host_write_percent = 0;
    host_migrating_percent = 0;
    host_redirected_percent = 0;
    host_rate = 1000;
    model.hold_line.delete(last);
    model.release_held(last, 0, cycle + 1 + trial);
    while (model.pages[key].copy_writes < LINES)
      @(posedge clk_core);
    ready_mode = READY_NEVER;
    send_command(CMD_WRITE_REG, register_arguments(REG_RECOPY_LIMIT, 64'd7), record);
    wait_cycles(80 + 7 * trial);
    fence_accept = -1;
    if (model.host_fifo.size() < 3)
      model.error($sformatf("channel %0d: only %0d host requests waited behind the refusing crossbar", channel,
                            model.host_fifo.size()));
    else
      fence_accept = model.host_fifo[2].accept_cycle;
    ready_mode = READY_ALWAYS;

    waited = 0;
    while (model.copy_read_count[last] < 2 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.host_fifo.size() > 0 && model.host_fifo[0].accept_cycle <= fence_accept)
      model.error($sformatf("channel %0d: the re-copy read of a forced finish left egress ahead of the host request accepted at cycle %0d, which was in S3 before the mark",
                            channel, model.host_fifo[0].accept_cycle));
    wait_answer(record, 20000);
    wait_commit(key, 20000);
    host_rate = 0;
    wait_host_idle(5000);
  endtask

  // Two channels copy their first passes with slow and scattered responses, while single host writes to lines
  // that one of them has mostly copied reach S3 at every phase of its copy reads. The model checks each time that
  // channel is passed over.
  task automatic first_pass_turn(input int watched_channel);
    page_key_t watched;
    page_key_t other;
    command_record watched_record;
    command_record other_record;
    int latency_before;
    int passed_before;
    int writes;
    latency_before = model.latency;
    wait_quiet(5000);
    model.latency = 200;
    model.latency_jitter = 400;
    watched = fresh_page(roomy_set(3));
    other = fresh_page(roomy_set(3));
    passed_before = model.turns_passed_over;
    start_migration(watched, watched_channel, watched_record);
    start_migration(other, (watched_channel + 3) % CHANNELS, other_record);
    wait_answer(watched_record, 20000);
    wait_answer(other_record, 20000);
    wait_copy_writes(watched, 4, 20000);
    writes = 0;
    while (model.pages.exists(watched) && model.pages[watched].copy_reads < LINES) begin
      host_write(line_address(watched, random_below(model.pages[watched].copy_writes)));
      wait_host_idle(2000);
      wait_cycles(random_below(4));
      writes++;
    end
    $display("NOTE first-pass turns of channel %0d: passed over %0d times during %0d single host writes to its page",
             watched_channel, model.turns_passed_over - passed_before, writes);
    wait_commit(watched, 20000);
    wait_commit(other, 20000);
    model.latency = latency_before;
    model.latency_jitter = 0;
  endtask

  task automatic test_channels();
    watchdog_ns = 300000;
    model.latency = 40;
    bring_up();
    plain_pages.push_back(fresh_page(-1));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_flood(channel);
      channel_hot_line(channel, 4, 0);
    end
    $display("NOTE up to %0d mirror writes were queued at once", model.mirror_peak);
    if (model.mirror_peak < MIRROR_ENTRIES)
      model.error($sformatf("the mirror queue never filled, at most %0d writes were queued", model.mirror_peak));
    write_register(REG_RECOPY_LIMIT, 64'd7);
    write_register(REG_COPY_TIMEOUT, 64'd120);
    for (int channel = 0; channel < CHANNELS; channel++)
      channel_hot_line(channel, 7, 120);
    write_register(REG_RECOPY_LIMIT, 64'd4);
    write_register(REG_COPY_TIMEOUT, 64'd4096);
    model.latency = 12;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int trial = 0; trial < 3; trial++)
        channel_write_in_flight(channel, 3 * trial);
    write_register(REG_RECOPY_LIMIT, 64'd3);
    for (int channel = 0; channel < CHANNELS; channel++)
      channel_recopy_passes(channel, 3);
    write_register(REG_RECOPY_LIMIT, 64'd7);
    channel_recopy_passes(CHANNELS - 1, 7);
    write_register(REG_RECOPY_LIMIT, 64'd4);
    for (int trial = 0; trial < 4; trial++)
      recopy_turn(trial);
    for (int channel = 0; channel < CHANNELS; channel++)
      first_pass_turn(channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int trial = 0; trial < 2; trial++)
        forced_mark_wait(channel, trial);
    write_register(REG_RECOPY_LIMIT, 64'd4);
    for (int trial = 0; trial < 2; trial++)
      egress_burst(trial, 3 * trial);
    commit_order();
    egress_share();
    config_sync();
  endtask

  // scan shift and capture at the ports
  task automatic capture_burst(input bit xbar, input int pulses_minus_one);
    test_capture_xbar = xbar;
    test_capture_pulses = 2'(pulses_minus_one);
    step_off_edges();
    test_scan_enable = 1'b1;
    wait_cycles(6);
    step_off_edges();
    test_scan_enable = 1'b0;
    wait_cycles(40);
  endtask

  function automatic void check_pulses(input string domain, input longint pulses [$], input int first,
                                       input int expected);
    int count;
    count = pulses.size() - first;
    if (count != expected)
      model.error($sformatf("%s capture burst gave %0d pulses, expected %0d", domain, count, expected));
    else if (count > 1 && pulses[pulses.size()-1] - pulses[first] != count - 1)
      model.error($sformatf("%s capture pulses were not on consecutive cycles", domain));
  endfunction

  task automatic test_scan();
    int xbar_first;
    int core_first;
    int waited;
    page_key_t key;
    watchdog_ns = 100000;
    model.latency = 12;
    scan_clock_hold = 1'b1;
    bring_up();
    for (int i = 0; i < 4; i++)
      plain_pages.push_back(fresh_page(-1));
    check_latency();

    // each burst length on each domain, from functional state with no shift. The clk_core pulses are counted
    // at the egress port, where six reads wait behind a refusing crossbar, and the clk_xbar pulses at
    // bus_out_flit.
    for (int pulses = 1; pulses <= 4; pulses++) begin
      $display("NOTE scan: capture bursts of %0d pulses", pulses);
      ready_mode = READY_NEVER;
      wait_cycles(2);
      for (int i = 0; i < 6; i++)
        host_read(line_address(plain_pages[pulses - 1], 8 * pulses + i));
      waited = 0;
      while (host_queue.size() > 0 && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (host_queue.size() > 0)
        model.error("ingress did not take six reads behind a refusing crossbar");
      wait_cycles(10);
      bus_mode = BUS_WATCH;
      bus_watch_init = 1;
      wait_cycles(4);

      step_off_edges();
      test_mode = 1'b1;
      core_watch = 1;
      core_watch_init = 1;
      wait_cycles(4);
      ready_mode = READY_ALWAYS;
      wait_cycles(4);

      xbar_first = xbar_pulse_cycles.size();
      core_first = core_pulse_cycles.size();
      capture_burst(1, pulses - 1);
      check_pulses("clk_xbar", xbar_pulse_cycles, xbar_first, pulses);
      check_pulses("clk_core", core_pulse_cycles, core_first, 0);

      xbar_first = xbar_pulse_cycles.size();
      core_first = core_pulse_cycles.size();
      capture_burst(0, pulses - 1);
      check_pulses("clk_xbar", xbar_pulse_cycles, xbar_first, 0);
      check_pulses("clk_core", core_pulse_cycles, core_first, pulses);

      step_off_edges();
      test_mode = 1'b0;
      core_watch = 0;
      bus_mode = BUS_FIXED;
      bus_check_skip = 2;
      wait_host_idle(2000);
    end

    // shift with both resets high, so every flop takes clk_scan, idle channels included
    $display("NOTE scan: shift, then the reset bypass in capture");
    wait_quiet(5000);
    config_sync();
    bus_mode = BUS_OFF;
    step_off_edges();
    test_mode = 1'b1;
    wait_cycles(4);
    step_off_edges();
    test_scan_enable = 1'b1;
    wait_cycles(4);
    scan_clock_hold = 1'b0;
    #(16 * 10.0);
    scan_clock_hold = 1'b1;
    #(12.0);

    // in test mode rst_core_n reaches the logic without the synchronizer, so one pulse puts the ports in
    // reset, and two after the release bring rsp_in_ready back
    step_off_edges();
    rst_core_n = 1'b0;
    capture_burst(0, 0);
    if (req_in_ready || rsp_in_ready || req_out_valid)
      model.error("a port is not in reset after one capture pulse with rst_core_n low in test mode");
    step_off_edges();
    rst_core_n = 1'b1;
    capture_burst(0, 1);
    if (!rsp_in_ready)
      model.error("rsp_in_ready is low two capture pulses after rst_core_n rose in test mode");

    // back to functional mode through both resets
    step_off_edges();
    rst_core_n = 1'b0;
    rst_xbar_n = 1'b0;
    wait_cycles(2);
    step_off_edges();
    test_mode = 1'b0;
    bus_mode = BUS_FIXED;
    bus_check_skip = 2;
    #(RESET_MIN_NS + 1.3);
    step_off_edges();
    rst_xbar_n = 1'b1;
    rst_core_n = 1'b1;
    model.core_reset_end();
    wait_cycles(RECOVERY_CYCLES);
    recover_after_core_reset();

    // the engine works after test mode
    $display("NOTE scan: migration after test mode");
    key = fresh_page(roomy_set(3));
    migrate_and_wait(key, 0);
    write_burst(key, 24, 8);
    wait_commit(key, 20000);
    read_whole_page(key);
    check_latency();
    wait_quiet(5000);
    config_sync();
  endtask

  // short mixed runs
  task automatic test_random();
    bit [63:0] value;
    int active;
    watchdog_ns = 200000;
    model.latency = 8 + random_below(300);
    model.latency_jitter = random_below(60);
    bring_up();
    $display("NOTE random run: latency %0d, jitter %0d", model.latency, model.latency_jitter);
    for (int i = 0; i < 6; i++)
      plain_pages.push_back(fresh_page(-1));
    for (int i = 0; i < 3; i++)
      install_page(fresh_page(roomy_set(2)), fresh_page(-1));
    foreach (channel_page[i])
      channel_page[i] = '0;
    active = 4 + random_below(CHANNELS - 3);
    host_rate = 100 + random_below(500);
    host_write_percent = 20 + random_below(70);
    host_other_percent = 2;
    config_window = 8;
    for (int block = 0; block < 12; block++) begin
      case (random_below(4))
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 40 + random_below(60);
        end
        2: ready_mode = READY_STRETCH;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 90;
        end
      endcase
      run_traffic(active, 800);
      if (block == 5 && random_below(2) == 0) begin
        $display("NOTE random run: clk_xbar reset");
        quiet_commands();
        xbar_reset(RESET_MIN_NS + real'(random_below(10)));
      end
      if (block == 8 && random_below(2) == 0) begin
        int rate;
        $display("NOTE random run: clk_core reset");
        quiet_commands();
        rate = host_rate;
        host_rate = 0;
        core_reset(RESET_MIN_NS + real'(random_below(10)));
        recover_after_core_reset();
        host_rate = rate;
      end
      if (random_below(3) == 0) begin
        page_key_t key;
        key = fresh_page(roomy_set(3));
        install_page(key, fresh_page(-1));
      end
      read_register(REG_ENGINE_STATUS, value);
    end
    ready_mode = READY_ALWAYS;
    host_rate = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.pages.exists(channel_page[channel]))
        wait_commit(channel_page[channel], 40000);
    wait_quiet(20000);
    config_sync();
    expect_register(REG_COMMIT_COUNT, 64'(model.commits_seen), "COMMIT_COUNT after the random run");
  endtask

  initial begin
    #0.002;
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "resets": test_resets();
      "config": test_config();
      "passthrough": test_passthrough();
      "backpressure": test_backpressure();
      "random": test_random();
      "channels": test_channels();
      "scan": test_scan();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
