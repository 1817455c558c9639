package pme_ref_model;

  localparam int LINES = 64;
  localparam int SLOTS = 64;
  localparam int MIRROR_ENTRIES = 64;
  localparam int CHANNELS = 8;
  localparam int WAYS = 4;
  localparam int DRAIN_CYCLES = 1024;
  localparam int FLIP_CYCLES = 16;
  localparam int S3_AFTER_ACCEPT = 4;
  localparam int TURN_HISTORY = 4096;

  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;
  localparam bit [3:0] OP_DATA = 4'h3;
  localparam bit [3:0] OP_STATUS = 4'hF;

  localparam bit [3:0] CMD_WRITE_REG = 4'h1;
  localparam bit [3:0] CMD_READ_REG = 4'h2;
  localparam bit [3:0] CMD_MIGRATE = 4'h3;
  localparam bit [3:0] CMD_RELEASE = 4'h4;
  localparam bit [3:0] CMD_INSTALL = 4'h5;

  localparam bit [7:0] KIND_DONE = 8'h01;
  localparam bit [7:0] KIND_REFUSED = 8'h02;
  localparam bit [7:0] KIND_COMMITTED = 8'h03;
  localparam bit [7:0] KIND_REGISTER = 8'h04;
  localparam bit [7:0] KIND_DROPPED = 8'h05;

  localparam bit [7:0] REASON_NONE = 8'h00;
  localparam bit [7:0] REASON_PRESENT = 8'h01;
  localparam bit [7:0] REASON_NO_WAY = 8'h02;
  localparam bit [7:0] REASON_CHANNEL = 8'h03;
  localparam bit [7:0] REASON_NOT_FOUND = 8'h04;
  localparam bit [7:0] REASON_UNKNOWN = 8'h05;

  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_RECOPY_LIMIT = 8'h01;
  localparam bit [7:0] REG_COPY_TIMEOUT = 8'h02;
  localparam bit [7:0] REG_ENGINE_STATUS = 8'h10;
  localparam bit [7:0] REG_COMMIT_COUNT = 8'h11;
  localparam bit [7:0] REG_REFUSE_COUNT = 8'h12;
  localparam bit [7:0] REG_DROP_COUNT = 8'h13;
  localparam bit [7:0] REG_DISCARD_COUNT = 8'h14;

  typedef bit [45:0] line_addr_t;
  typedef bit [39:0] page_key_t;

  // random source
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = mix64({32'h5e1a_7a00, seed}) | 64'h1;
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return mix64(random_state);
  endfunction

  function automatic int random_below(int limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = random64();
    return int'(value[31:0] % limit);
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] value;
    for (int i = 0; i < 8; i++)
      value[i*64 +: 64] = random64();
    return value;
  endfunction

  // header fields
  function automatic bit [95:0] request_header(bit [3:0] opcode, bit [11:0] tag, bit [7:0] requester,
                                               line_addr_t address, bit [25:0] reserved);
    bit [95:0] header;
    header = '0;
    header[3:0] = opcode;
    header[15:4] = tag;
    header[23:16] = requester;
    header[27:24] = address[45:42];
    header[63:28] = address[41:6];
    header[69:64] = address[5:0];
    header[95:70] = reserved;
    return header;
  endfunction

  function automatic line_addr_t header_address(bit [95:0] header);
    return {header[27:24], header[63:28], header[69:64]};
  endfunction

  function automatic page_key_t header_key(bit [95:0] header);
    return {header[27:24], header[63:28]};
  endfunction

  function automatic line_addr_t line_address(page_key_t key, int line);
    return {key, 6'(line)};
  endfunction

  function automatic bit [5:0] key_set(page_key_t key);
    return key[5:0];
  endfunction

  function automatic page_key_t make_key(bit [3:0] device, bit [35:0] page);
    return {device, page};
  endfunction

  function automatic bit [47:0] response_header(bit [3:0] opcode, bit [11:0] tag, bit [7:0] requester,
                                                bit [23:0] reserved);
    return {reserved, requester, tag, opcode};
  endfunction

  // configuration packets
  function automatic bit [319:0] config_flit(bit [1:0] engine, bit [3:0] command, bit [11:0] sequence_number,
                                             bit [296:0] arguments);
    bit [319:0] flit;
    flit = '0;
    flit[319] = 1'b1;
    flit[318:315] = 4'h6;
    flit[314:313] = engine;
    flit[312:309] = command;
    flit[308:297] = sequence_number;
    flit[296:0] = arguments;
    return flit;
  endfunction

  function automatic bit [296:0] migrate_arguments(page_key_t source, page_key_t dest, int channel);
    bit [296:0] arguments;
    arguments = '0;
    arguments[3:0] = source[39:36];
    arguments[39:4] = source[35:0];
    arguments[43:40] = dest[39:36];
    arguments[79:44] = dest[35:0];
    arguments[84:80] = 5'(channel);
    return arguments;
  endfunction

  function automatic bit [296:0] page_arguments(page_key_t key);
    bit [296:0] arguments;
    arguments = '0;
    arguments[3:0] = key[39:36];
    arguments[39:4] = key[35:0];
    return arguments;
  endfunction

  function automatic bit [296:0] register_arguments(bit [7:0] address, bit [63:0] value);
    bit [296:0] arguments;
    arguments = '0;
    arguments[7:0] = address;
    arguments[71:8] = value;
    return arguments;
  endfunction

  function automatic page_key_t argument_source(bit [296:0] arguments);
    return {arguments[3:0], arguments[39:4]};
  endfunction

  function automatic page_key_t argument_dest(bit [296:0] arguments);
    return {arguments[43:40], arguments[79:44]};
  endfunction

  // contents of a device line that nobody has written
  function automatic bit [511:0] initial_data(line_addr_t address);
    bit [511:0] value;
    for (int i = 0; i < 8; i++)
      value[i*64 +: 64] = mix64({address, 3'(i), 15'h3c5a});
    return value;
  endfunction

  typedef enum int {
    PAGE_MIGRATE_SENT,
    PAGE_COPYING,
    PAGE_INSTALL_SENT,
    PAGE_REDIRECTED,
    PAGE_RELEASE_SENT
  } page_state_e;

  class page_record;
    page_key_t source;
    page_key_t dest;
    int channel;
    page_state_e state;
    bit flipped;
    bit redirect_seen;
    bit committed;
    bit installed;
    longint start_cycle;
    longint commit_cycle;
    longint first_pass_cycle;
    longint last_copy_cycle;
    int copy_reads;
    int copy_writes;
    int mirror_writes;
    int host_writes;
  endclass

  class command_record;
    bit [3:0] command;
    bit [11:0] sequence_number;
    bit [296:0] arguments;
    bit [7:0] expect_kind;
    bit [7:0] expect_reason;
    bit expect_value_valid;
    bit [63:0] expect_value;
    bit uncertain;
    bit must_ignore;
    bit sent;
    bit answered;
    bit [127:0] word;
    longint sent_cycle;
    longint flit_cycle;
    longint send_index;
  endclass

  typedef struct {
    bit busy;
    bit answered;
    longint freed_index;
    line_addr_t source_line;
    page_key_t key;
    bit [511:0] data;
    longint read_cycle;
  } slot_t;

  typedef struct {
    bit [95:0] header;
    bit [511:0] data;
    longint accept_cycle;
    bit allow_source;
    bit allow_dest;
    page_key_t dest;
  } host_request_t;

  typedef struct {
    page_key_t key;
    longint accept_cycle;
    longint egress_cycle;
  } mirrored_write_t;

  typedef struct {
    longint due;
    int generation;
    bit [47:0] header;
    bit [511:0] data;
    line_addr_t source_line;
  } response_t;

  class pme_model;

    // environment
    longint cycle;
    bit [1:0] engine_id;
    int error_count;
    int error_print_limit = 40;
    int printed_errors;
    int rule_errors [string];
    bit verbose;

    // devices behind the crossbar
    bit [511:0] memory [line_addr_t];
    int latency = 250;
    int latency_jitter = 0;
    bit hold_page [page_key_t];
    bit hold_line [line_addr_t];
    response_t pending [$];
    response_t held [$];
    response_t presenting;
    bit presenting_valid;
    int generation;

    // host view
    bit [511:0] host_image [line_addr_t];
    host_request_t host_fifo [$];
    int last_host_latency;

    // line states as egress order gives them
    bit line_copied [line_addr_t];
    bit line_dirty [line_addr_t];
    int mirror_queued [line_addr_t];
    line_addr_t mirror_expect_address [$];
    bit [511:0] mirror_expect_data [$];

    // lookup table and copy state
    page_record pages [page_key_t];
    page_key_t dest_owner [page_key_t];
    page_key_t lost_redirects [page_key_t];
    bit channel_busy [CHANNELS];
    slot_t slots [SLOTS];
    bit read_pending [line_addr_t];
    int copy_read_count [line_addr_t];

    // copy read turns
    longint egress_timing_lost;
    longint channel_last_read [CHANNELS];
    longint turn_reads [$];
    mirrored_write_t turn_writes [$];
    int turns_passed_over;

    // configuration
    command_record commands [bit [11:0]];
    command_record sent_order [$];
    bit [11:0] next_sequence;
    longint send_counter;
    longint last_answered_index;
    int pending_drop_count;
    bit drop_status_waiting;
    int status_tag_known;
    bit [11:0] next_status_tag;
    int dropped_reported;
    int last_drop_count;
    int refusals_seen;
    int commits_seen;
    int discards_expected;
    bit [63:0] reg_control;
    bit [63:0] reg_recopy_limit;
    bit [63:0] reg_copy_timeout;

    // reset bookkeeping
    longint core_release_cycle;

    // statistics
    int copy_reads_total;
    int copy_writes_total;
    int mirror_writes_total;
    int status_total;
    int host_reads_checked;
    int host_writes_seen;
    int host_other_seen;
    int host_redirected;
    int responses_taken;
    longint egress_index;
    int mirror_peak;
    int flips_checked;
    longint first_copy_read_cycle;

    function new(bit [1:0] engine);
      engine_id = engine;
      core_release_cycle = -100000;
      first_copy_read_cycle = -1;
      egress_timing_lost = 0;
      last_answered_index = -1;
      clear_engine_state();
    endfunction

    function bit [7:0] engine_requester();
      return 8'hF0 + 8'(engine_id);
    endfunction

    function void error(string message);
      error_count++;
      printed_errors++;
      if (printed_errors <= error_print_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // a rule broken again and again is printed three times and counted after that
    function void repeated_error(string rule, string message);
      rule_errors[rule] = rule_errors.exists(rule) ? rule_errors[rule] + 1 : 1;
      if (rule_errors[rule] <= 3)
        error(message);
      else
        error_count++;
    endfunction

    function void report_rules();
      foreach (rule_errors[rule])
        $display("NOTE rule \"%s\" broken %0d times", rule, rule_errors[rule]);
    endfunction

    function void note(string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction

    function void clear_engine_state();
      foreach (channel_busy[i])
        channel_busy[i] = 0;
      foreach (channel_last_read[i])
        channel_last_read[i] = -1;
      turn_reads.delete();
      turn_writes.delete();
      foreach (slots[i]) begin
        slots[i].busy = 0;
        slots[i].answered = 0;
        slots[i].freed_index = -10;
      end
      read_pending.delete();
      line_copied.delete();
      line_dirty.delete();
      mirror_queued.delete();
      mirror_expect_address.delete();
      mirror_expect_data.delete();
      host_fifo.delete();
      status_tag_known = 1;
      next_status_tag = '0;
      pending_drop_count = 0;
      drop_status_waiting = 0;
      reg_control = 64'd0;
      reg_recopy_limit = 64'd4;
      reg_copy_timeout = 64'd4096;
      refusals_seen = 0;
      commits_seen = 0;
      discards_expected = 0;
      dropped_reported = 0;
    endfunction

    // memory
    function bit [511:0] read_memory(line_addr_t address);
      if (memory.exists(address))
        return memory[address];
      return initial_data(address);
    endfunction

    function void write_memory(line_addr_t address, bit [511:0] data);
      memory[address] = data;
    endfunction

    function bit [511:0] host_value(line_addr_t address);
      if (host_image.exists(address))
        return host_image[address];
      return read_memory(address);
    endfunction

    // table queries
    function bit page_present(page_key_t key);
      return pages.exists(key);
    endfunction

    function int set_occupancy(bit [5:0] set);
      int count;
      count = 0;
      foreach (pages[key])
        if (key_set(key) == set)
          count++;
      return count;
    endfunction

    function bit page_migrating(page_key_t key);
      if (!pages.exists(key))
        return 0;
      return pages[key].state == PAGE_MIGRATE_SENT || pages[key].state == PAGE_COPYING;
    endfunction

    function bit page_committed(page_key_t key);
      if (!pages.exists(key))
        return 0;
      return pages[key].committed;
    endfunction

    function int channels_copying();
      int count;
      count = 0;
      foreach (pages[key])
        if (pages[key].state == PAGE_COPYING && !pages[key].committed)
          count++;
      return count;
    endfunction

    function int busy_slots();
      int count;
      count = 0;
      foreach (slots[i])
        if (slots[i].busy)
          count++;
      return count;
    endfunction

    // every line of a redirected page holds what the host wrote last
    function void check_page_image(page_record page, string when);
      int stale;
      stale = 0;
      for (int line = 0; line < LINES; line++) begin
        line_addr_t source_line;
        line_addr_t dest_line;
        source_line = line_address(page.source, line);
        dest_line = line_address(page.dest, line);
        if (read_memory(dest_line) != host_value(source_line)) begin
          if (stale == 0)
            error($sformatf("page %h line %0d at destination %h is stale %s", page.source, line, page.dest, when));
          stale++;
        end
      end
      if (stale > 1)
        error($sformatf("page %h has %0d stale lines at its destination %s", page.source, stale, when));
      flips_checked++;
    endfunction

    function void mark_flipped(page_record page, string when);
      if (page.flipped)
        return;
      foreach (slots[i])
        if (slots[i].busy && slots[i].key == page.source)
          error($sformatf("page %h redirected %s while slot %0d still copies line %0d", page.source, when, i,
                          slots[i].source_line[5:0]));
      for (int line = 0; line < LINES; line++) begin
        line_addr_t address;
        address = line_address(page.source, line);
        if (line_dirty.exists(address))
          error($sformatf("page %h redirected %s while line %0d, written during its copy read, was never copied again",
                          page.source, when, line));
        if (mirror_queued.exists(address) && mirror_queued[address] > 0)
          error($sformatf("page %h redirected %s with %0d mirror writes of line %0d not yet sent", page.source, when,
                          mirror_queued[address], line));
      end
      check_page_image(page, when);
      page.flipped = 1;
    endfunction

    // host side
    function void host_accept(bit [95:0] header, bit [511:0] data);
      host_request_t request;
      page_key_t key;
      request.header = header;
      request.data = data;
      request.accept_cycle = cycle;
      request.allow_source = 1;
      request.allow_dest = 0;
      request.dest = '0;
      key = header_key(header);
      if (header[3:0] == OP_READ || header[3:0] == OP_WRITE) begin
        if (pages.exists(key)) begin
          page_record page;
          page = pages[key];
          request.dest = page.dest;
          case (page.state)
            PAGE_MIGRATE_SENT, PAGE_COPYING: begin
              request.allow_dest = 1;
              request.allow_source = !page.redirect_seen;
            end
            PAGE_INSTALL_SENT, PAGE_RELEASE_SENT: begin
              request.allow_dest = 1;
            end
            PAGE_REDIRECTED: begin
              // the tag write of the flip follows the COMMITTED status into the egress queue
              request.allow_dest = 1;
              request.allow_source = !page.installed && !page.redirect_seen && header[3:0] == OP_READ &&
                                     cycle < page.commit_cycle + FLIP_CYCLES;
            end
            default: ;
          endcase
        end
      end
      host_fifo.push_back(request);
    endfunction

    function void host_egress(bit [95:0] header, bit [511:0] data);
      host_request_t request;
      page_key_t source_key;
      page_key_t out_key;
      line_addr_t source_line;
      line_addr_t out_line;
      bit to_dest;
      mirrored_write_t mirrored;
      if (host_fifo.size() == 0) begin
        error($sformatf("egress carried a host request that ingress never accepted: header %h", header));
        return;
      end
      request = host_fifo.pop_front();
      last_host_latency = int'(cycle - request.accept_cycle);
      if (header[23:0] != request.header[23:0] || header[95:64] != request.header[95:64]) begin
        error($sformatf("host request out of order or altered: egress %h, expected %h", header, request.header));
        return;
      end
      if (request.header[3:0] != OP_READ && request.header[3:0] != OP_WRITE) begin
        host_other_seen++;
        if (header != request.header || data != request.data)
          error($sformatf("request with opcode %h was changed: egress %h, ingress %h", request.header[3:0], header,
                          request.header));
        return;
      end
      source_key = header_key(request.header);
      out_key = header_key(header);
      source_line = header_address(request.header);
      out_line = header_address(header);
      to_dest = 0;
      if (out_key == source_key && request.allow_source)
        to_dest = 0;
      else if (out_key == request.dest && request.allow_dest)
        to_dest = 1;
      else begin
        error($sformatf("host request to page %h left addressed to %h (source allowed %0d, destination %h allowed %0d)",
                        source_key, out_key, request.allow_source, request.dest, request.allow_dest));
        return;
      end
      if (pages.exists(source_key)) begin
        page_record page;
        page = pages[source_key];
        if (to_dest) begin
          host_redirected++;
          if (!page.installed && !page.committed)
            error($sformatf("host request to page %h reached its destination before the COMMITTED status", source_key));
          if (!page.flipped)
            mark_flipped(page, "when the first redirected request left egress");
          page.redirect_seen = 1;
        end else if (page.redirect_seen && page.state != PAGE_RELEASE_SENT) begin
          error($sformatf("host request to page %h went to the source after an earlier one went to the destination",
                          source_key));
        end else if (page.committed && request.header[3:0] == OP_WRITE && page.state != PAGE_RELEASE_SENT) begin
          error($sformatf("host write to page %h went to the source after its COMMITTED status", source_key));
        end
      end
      if (request.header[3:0] == OP_READ) begin
        bit [511:0] expected;
        bit [511:0] seen;
        if (data != '0)
          error($sformatf("host read to %h carries nonzero data on egress", source_line));
        expected = host_value(source_line);
        seen = read_memory(out_line);
        if (seen != expected)
          error($sformatf("host read of %h (accepted at cycle %0d) read stale data at %h", source_line,
                          request.accept_cycle, out_line));
        host_reads_checked++;
      end else begin
        if (data != request.data)
          error($sformatf("host write to %h lost its data on the way to egress", source_line));
        write_memory(out_line, data);
        host_image[source_line] = data;
        host_writes_seen++;
        if (!to_dest && page_migrating(source_key)) begin
          pages[source_key].host_writes++;
          if (read_pending.exists(source_line)) begin
            line_dirty[source_line] = 1;
          end else if (line_copied.exists(source_line)) begin
            mirror_expect_address.push_back(line_address(pages[source_key].dest, int'(source_line[5:0])));
            mirror_expect_data.push_back(data);
            if (mirror_expect_address.size() > mirror_peak)
              mirror_peak = mirror_expect_address.size();
            mirror_queued[source_line] = mirror_queued.exists(source_line) ? mirror_queued[source_line] + 1 : 1;
            mirrored.key = source_key;
            mirrored.accept_cycle = request.accept_cycle;
            mirrored.egress_cycle = cycle;
            turn_writes.push_back(mirrored);
          end
        end
      end
    endfunction

    // engine requests on egress
    function void egress(bit [95:0] header, bit [511:0] data);
      egress_index++;
      if (header[23:16] == engine_requester()) begin
        case (header[3:0])
          OP_READ: copy_read(header, data);
          OP_WRITE: begin
            if (header[15:4] < 12'h100)
              copy_write(header, data);
            else
              mirror_write(header, data);
          end
          OP_STATUS: status_packet(header, data);
          default: error($sformatf("engine request with opcode %h on egress: %h", header[3:0], header));
        endcase
      end else begin
        host_egress(header, data);
      end
    endfunction

    function void copy_read(bit [95:0] header, bit [511:0] data);
      int slot;
      page_key_t key;
      line_addr_t address;
      page_record page;
      response_t response;
      key = header_key(header);
      address = header_address(header);
      slot = int'(header[15:4]);
      copy_reads_total++;
      if (verbose)
        $display("NOTE cycle %0d: copy read of %h on slot %0d", cycle, address, slot);
      if (cycle < core_release_cycle + DRAIN_CYCLES)
        error($sformatf("copy read of %h issued %0d cycles after the core reset", address, cycle - core_release_cycle));
      if (header[95:70] != '0 || data != '0)
        error($sformatf("copy read of %h has nonzero reserved bits or data", address));
      if (slot >= SLOTS) begin
        error($sformatf("copy read of %h uses tag %h, not a read slot", address, header[15:4]));
        return;
      end
      if (!pages.exists(key)) begin
        error($sformatf("copy read of %h belongs to no migrating page", address));
        return;
      end
      page = pages[key];
      if (page.state != PAGE_MIGRATE_SENT && page.state != PAGE_COPYING)
        error($sformatf("copy read of %h for a page that is not copying", address));
      if (page.flipped)
        error($sformatf("copy read of %h after its page was redirected", address));
      if (slots[slot].busy)
        error($sformatf("copy read of %h reuses slot %0d, which still holds %h", address, slot,
                        slots[slot].source_line));
      // a slot freed two or more egress transfers earlier was free when this read entered the queue
      for (int i = 0; i < slot; i++)
        if (!slots[i].busy && slots[i].freed_index <= egress_index - 2) begin
          repeated_error("lowest free slot", $sformatf("copy read of %h took slot %0d while slot %0d was free", address,
                                                       slot, i));
          break;
        end
      if (read_pending.exists(address))
        error($sformatf("second copy read of %h while its first has not been written", address));
      if (mirror_queued.exists(address) && mirror_queued[address] > 0)
        error($sformatf("copy read of %h left ahead of %0d queued mirror writes of the line", address,
                        mirror_queued[address]));
      check_copy_read_turn(page.channel);
      if (first_copy_read_cycle < 0)
        first_copy_read_cycle = cycle;
      line_dirty.delete(address);
      copy_read_count[address] = copy_read_count.exists(address) ? copy_read_count[address] + 1 : 1;
      slots[slot].busy = 1;
      slots[slot].answered = 0;
      slots[slot].source_line = address;
      slots[slot].key = key;
      slots[slot].read_cycle = cycle;
      read_pending[address] = 1;
      page.copy_reads++;
      response.due = cycle + latency + random_below(latency_jitter + 1);
      response.generation = generation;
      response.header = response_header(OP_DATA, header[15:4], header[23:16], 24'(random64()));
      response.data = read_memory(address);
      response.source_line = address;
      if (hold_page.exists(key) || hold_line.exists(address))
        held.push_back(response);
      else
        schedule_response(response);
    endfunction

    // turns of first-pass reads
    // the candidate is chosen in the cycle in which the read before it is granted, which is the cycle before that
    // read drives the pins once req_out_ready has been high for four cycles. a write is in S3 at the earliest four
    // cycles after its acceptance and at the latest in the cycle before it drives the pins.
    function bit mirrored_write_in_s3(page_key_t key, longint choices [$]);
      foreach (turn_writes[i])
        if (turn_writes[i].key == key)
          foreach (choices[j])
            if (choices[j] >= turn_writes[i].accept_cycle + S3_AFTER_ACCEPT && choices[j] < turn_writes[i].egress_cycle)
              return 1;
      foreach (host_fifo[i])
        if (host_fifo[i].header[3:0] == OP_WRITE && header_key(host_fifo[i].header) == key)
          foreach (choices[j])
            if (choices[j] >= host_fifo[i].accept_cycle + S3_AFTER_ACCEPT)
              return 1;
      return 0;
    endfunction

    function void check_copy_read_turn(int channel);
      longint previous;
      longint choices [$];
      if (channel < 0 || channel >= CHANNELS)
        return;
      previous = channel_last_read[channel];
      if (previous >= 0 && previous > egress_timing_lost + 4 && previous >= cycle - TURN_HISTORY) begin
        foreach (turn_reads[i])
          if (turn_reads[i] >= previous)
            choices.push_back(turn_reads[i] - 1);
        foreach (pages[key]) begin
          page_record other;
          other = pages[key];
          if (other.channel < 0 || other.channel >= CHANNELS || other.channel == channel || other.committed)
            continue;
          if (other.state != PAGE_MIGRATE_SENT && other.state != PAGE_COPYING)
            continue;
          if (other.copy_reads == 0 || other.copy_reads >= LINES || channel_last_read[other.channel] >= previous)
            continue;
          if (mirrored_write_in_s3(key, choices))
            turns_passed_over++;
          else
            repeated_error("first-pass turn",
                           $sformatf("channel %0d, in its first pass at line %0d, was passed over between the copy reads of channel %0d at cycles %0d and %0d with no mirrored write to its page in S3 at a choice",
                                     other.channel, other.copy_reads, channel, previous, cycle));
        end
      end
      channel_last_read[channel] = cycle;
      turn_reads.push_back(cycle);
      while (turn_reads.size() > 0 && turn_reads[0] < cycle - TURN_HISTORY)
        void'(turn_reads.pop_front());
      while (turn_writes.size() > 0 && turn_writes[0].egress_cycle < cycle - TURN_HISTORY)
        void'(turn_writes.pop_front());
    endfunction

    function void schedule_response(response_t response);
      int position;
      position = pending.size();
      while (position > 0 && pending[position-1].due > response.due)
        position--;
      pending.insert(position, response);
    endfunction

    function void release_held(line_addr_t address, bit every, longint due);
      response_t keep [$];
      foreach (held[i]) begin
        if (every || held[i].source_line == address) begin
          response_t response;
          response = held[i];
          response.due = due;
          schedule_response(response);
        end else begin
          keep.push_back(held[i]);
        end
      end
      held = keep;
    endfunction

    function void release_page(page_key_t key, longint due);
      response_t keep [$];
      hold_page.delete(key);
      foreach (held[i]) begin
        if (held[i].source_line[45:6] == key) begin
          response_t response;
          response = held[i];
          response.due = due;
          schedule_response(response);
        end else begin
          keep.push_back(held[i]);
        end
      end
      held = keep;
    endfunction

    function bit line_is_held(line_addr_t address);
      foreach (held[i])
        if (held[i].source_line == address)
          return 1;
      return 0;
    endfunction

    function void add_bogus_response(bit [47:0] header, longint due);
      response_t response;
      response.due = due;
      response.generation = -1;
      response.header = header;
      response.data = random_line();
      response.source_line = '0;
      schedule_response(response);
    endfunction

    // response port: call once a cycle, after the handshake of this edge
    function bit next_response(output bit [47:0] header, output bit [511:0] data);
      if (!presenting_valid && pending.size() > 0 && pending[0].due <= cycle + 1) begin
        presenting = pending.pop_front();
        presenting_valid = 1;
      end
      header = presenting.header;
      data = presenting.data;
      return presenting_valid;
    endfunction

    function void response_taken(bit [47:0] header, bit [511:0] data);
      int slot;
      bit live;
      responses_taken++;
      presenting_valid = 0;
      slot = int'(header[15:4]);
      live = header[3:0] == OP_DATA && header[23:16] == engine_requester() && slot < SLOTS &&
             presenting.generation == generation && slots[slot].busy && !slots[slot].answered;
      if (live) begin
        if (slots[slot].source_line != presenting.source_line)
          error("bench response bookkeeping lost track of a slot");
        slots[slot].answered = 1;
        slots[slot].data = data;
      end else begin
        discards_expected++;
      end
    endfunction

    function void copy_write(bit [95:0] header, bit [511:0] data);
      int slot;
      page_record page;
      line_addr_t expected_address;
      slot = int'(header[15:4]);
      copy_writes_total++;
      if (verbose)
        $display("NOTE cycle %0d: copy write to %h on slot %0d", cycle, header_address(header), slot);
      if (slot >= SLOTS || !slots[slot].busy) begin
        error($sformatf("copy write to %h on slot %0d, which has no copy read out", header_address(header), slot));
        return;
      end
      if (!slots[slot].answered) begin
        error($sformatf("copy write to %h on slot %0d before its response arrived", header_address(header), slot));
        return;
      end
      if (!pages.exists(slots[slot].key)) begin
        error($sformatf("copy write on slot %0d for a page no longer in the table", slot));
        slots[slot].busy = 0;
        return;
      end
      page = pages[slots[slot].key];
      expected_address = line_address(page.dest, int'(slots[slot].source_line[5:0]));
      if (header_address(header) != expected_address)
        error($sformatf("copy write on slot %0d went to %h, expected %h", slot, header_address(header),
                        expected_address));
      if (data != slots[slot].data)
        error($sformatf("copy write to %h does not carry the response data of slot %0d", expected_address, slot));
      if (header[95:70] != '0)
        error("copy write has nonzero reserved bits");
      if (page.flipped)
        error($sformatf("copy write to %h after page %h was redirected", expected_address, page.source));
      write_memory(header_address(header), data);
      read_pending.delete(slots[slot].source_line);
      line_copied[slots[slot].source_line] = 1;
      slots[slot].busy = 0;
      slots[slot].answered = 0;
      slots[slot].freed_index = egress_index;
      page.copy_writes++;
      if (page.copy_writes == LINES)
        page.first_pass_cycle = cycle;
      page.last_copy_cycle = cycle;
    endfunction

    function void mirror_write(bit [95:0] header, bit [511:0] data);
      int entry;
      page_key_t dest_key;
      page_key_t source_key;
      line_addr_t source_line;
      page_record page;
      mirror_writes_total++;
      if (verbose)
        $display("NOTE cycle %0d: mirror write to %h", cycle, header_address(header));
      entry = int'(header[15:4]) - 'h100;
      dest_key = header_key(header);
      if (entry >= MIRROR_ENTRIES)
        error($sformatf("mirror write with tag %h", header[15:4]));
      if (header[95:70] != '0)
        error("mirror write has nonzero reserved bits");
      if (!dest_owner.exists(dest_key)) begin
        error($sformatf("mirror write to %h, which is the destination of no page", header_address(header)));
        return;
      end
      source_key = dest_owner[dest_key];
      page = pages[source_key];
      source_line = line_address(source_key, int'(header[69:64]));
      if (page.flipped)
        error($sformatf("mirror write to %h after page %h was redirected", header_address(header), source_key));
      if (page.state != PAGE_COPYING && page.state != PAGE_MIGRATE_SENT)
        error($sformatf("mirror write to %h for a page that is not copying", header_address(header)));
      if (mirror_expect_address.size() == 0) begin
        error($sformatf("mirror write to %h, but no host write was classified as mirrored", header_address(header)));
      end else begin
        if (mirror_expect_address[0] != header_address(header) || mirror_expect_data[0] != data)
          error($sformatf("mirror write to %h out of push order or with wrong data, expected a write to %h",
                          header_address(header), mirror_expect_address[0]));
        mirror_expect_address.pop_front();
        mirror_expect_data.pop_front();
        if (mirror_queued.exists(source_line) && mirror_queued[source_line] > 0)
          mirror_queued[source_line]--;
      end
      write_memory(header_address(header), data);
      page.mirror_writes++;
    endfunction

    // status packets
    function void status_packet(bit [95:0] header, bit [511:0] data);
      bit [127:0] word;
      bit [7:0] kind;
      status_total++;
      word = data[127:0];
      kind = word[7:0];
      if (verbose)
        $display("NOTE cycle %0d: status %h, tag %h", cycle, word, header[15:4]);
      if (header[95:24] != '0)
        error($sformatf("status packet with nonzero address or reserved field: %h", header));
      if (data[511:128] != '0)
        error("status packet with nonzero data above bit 127");
      if (word[63:37] != '0)
        error($sformatf("status word with nonzero bits 63:37: %h", word));
      if (status_tag_known != 0 && header[15:4] != next_status_tag)
        error($sformatf("status packet sequence_number %h, expected %h", header[15:4], next_status_tag));
      status_tag_known = 1;
      next_status_tag = header[15:4] + 12'd1;
      if (drop_status_waiting && kind != KIND_DONE && kind != KIND_REFUSED && kind != KIND_REGISTER)
        error($sformatf("DROPPED status not followed by the status of the packet that carried it: %h", word));
      case (kind)
        KIND_COMMITTED: committed_status(word);
        KIND_DROPPED: begin
          if (word[31:16] != '0)
            error($sformatf("DROPPED status with a sequence_number or command: %h", word));
          if (word[127:64] == '0)
            error("DROPPED status with a count of zero");
          dropped_reported += int'(word[127:64]);
          pending_drop_count = int'(word[127:64]);
          last_drop_count = pending_drop_count;
          drop_status_waiting = 1;
        end
        KIND_DONE, KIND_REFUSED, KIND_REGISTER: command_status(word);
        default: error($sformatf("status packet of unknown kind: %h", word));
      endcase
    endfunction

    function void committed_status(bit [127:0] word);
      page_key_t key;
      page_record page;
      key = word[103:64];
      if (word[31:8] != '0 || word[127:104] != '0)
        error($sformatf("COMMITTED status with stray fields: %h", word));
      if (!pages.exists(key)) begin
        error($sformatf("COMMITTED for page %h, which is not migrating", key));
        return;
      end
      page = pages[key];
      if (page.committed || (page.state != PAGE_COPYING && page.state != PAGE_MIGRATE_SENT)) begin
        error($sformatf("COMMITTED for page %h in state %s", key, page.state.name()));
        return;
      end
      if (int'(word[36:32]) != page.channel)
        error($sformatf("COMMITTED for page %h names channel %0d, expected %0d", key, word[36:32], page.channel));
      if (page.copy_writes < LINES)
        error($sformatf("page %h committed after only %0d copy writes", key, page.copy_writes));
      mark_flipped(page, "when its COMMITTED status left egress");
      page.committed = 1;
      page.state = PAGE_REDIRECTED;
      page.commit_cycle = cycle;
      if (page.channel >= 0 && page.channel < CHANNELS)
        channel_busy[page.channel] = 0;
      commits_seen++;
      clear_line_states(key);
    endfunction

    function void clear_line_states(page_key_t key);
      for (int line = 0; line < LINES; line++) begin
        line_copied.delete(line_address(key, line));
        line_dirty.delete(line_address(key, line));
        mirror_queued.delete(line_address(key, line));
      end
    endfunction

    function void command_status(bit [127:0] word);
      bit [11:0] sequence_number;
      command_record record;
      sequence_number = word[27:16];
      if (!commands.exists(sequence_number)) begin
        error($sformatf("status for command sequence_number %h, which was never sent: %h", sequence_number, word));
        return;
      end
      record = commands[sequence_number];
      if (record.answered) begin
        error($sformatf("second status for command sequence_number %h: %h", sequence_number, word));
        return;
      end
      record.answered = 1;
      record.word = word;
      check_fifo_order(record);
      if (record.must_ignore)
        error($sformatf("command %h sent while rst_xbar_n was low was executed", sequence_number));
      if (word[31:28] != record.command)
        error($sformatf("status for command %h names command %h, expected %h", sequence_number, word[31:28], record.command));
      if (word[7:0] != record.expect_kind)
        error($sformatf("command %h (%h, arguments %h) gave status kind %h, expected %h, word %h", sequence_number,
                        record.command, record.arguments[84:0], word[7:0], record.expect_kind, word));
      else if (word[7:0] == KIND_REFUSED && word[15:8] != record.expect_reason)
        error($sformatf("command %h refused for reason %h, expected %h", sequence_number, word[15:8], record.expect_reason));
      if (word[7:0] == KIND_REFUSED)
        refusals_seen++;
      if (record.command == CMD_MIGRATE && word[36:32] != record.arguments[84:80])
        error($sformatf("status of MIGRATE %h names channel %0d, expected %0d", sequence_number, word[36:32],
                        record.arguments[84:80]));
      if (record.expect_value_valid && word[7:0] == KIND_REGISTER && word[127:64] != record.expect_value)
        error($sformatf("register %h read %h, expected %h", record.arguments[7:0], word[127:64], record.expect_value));
      if (record.command == CMD_READ_REG && record.arguments[7:0] == REG_ENGINE_STATUS && word[7:0] == KIND_REGISTER)
        check_engine_status(record, word[127:64]);
      apply_status(record, word[7:0]);
    endfunction

    // commands run in FIFO order, and the ones skipped were dropped or lost in a reset
    function void check_fifo_order(command_record record);
      int skipped_certain;
      int skipped_any;
      if (!record.sent)
        error($sformatf("status for command %h before the bench sent it", record.sequence_number));
      if (record.send_index <= last_answered_index)
        error($sformatf("status for command %h out of FIFO order", record.sequence_number));
      skipped_certain = 0;
      skipped_any = 0;
      foreach (sent_order[i]) begin
        command_record other;
        other = sent_order[i];
        if (other == record || other.answered || !other.sent)
          continue;
        if (other.send_index < record.send_index && other.send_index > last_answered_index) begin
          skipped_any++;
          if (!other.uncertain && !other.must_ignore)
            skipped_certain++;
          other.answered = 1;
          other.word = '0;
          commands.delete(other.sequence_number);
          if (other.expect_kind == KIND_DONE)
            undo_command(other);
        end
      end
      if (!drop_status_waiting)
        pending_drop_count = 0;
      // the write side's count saturates at 255
      if ((pending_drop_count < 255 && skipped_certain > pending_drop_count) || pending_drop_count > skipped_any)
        error($sformatf("command %h: %0d packets before it went without status (%0d of them outside a reset), DROPPED reported %0d",
                        record.sequence_number, skipped_any, skipped_certain, pending_drop_count));
      drop_status_waiting = 0;
      pending_drop_count = 0;
      last_answered_index = record.send_index;
    endfunction

    function void check_engine_status(command_record record, bit [63:0] value);
      if (value[31:2] != '0 || value[63:32+CHANNELS] != '0)
        error($sformatf("ENGINE_STATUS has bits set outside its fields: %h", value));
      if (value[0] == 0)
        error("ENGINE_STATUS reports the table sweep still running when a command was run");
      if (value[1] && cycle <= core_release_cycle + DRAIN_CYCLES)
        error($sformatf("ENGINE_STATUS reports the response drain done %0d cycles after the core reset",
                        cycle - core_release_cycle));
      if (!value[1] && record.sent_cycle > core_release_cycle + DRAIN_CYCLES + 16)
        error($sformatf("ENGINE_STATUS reports the response drain still running %0d cycles after the core reset",
                        record.sent_cycle - core_release_cycle));
    endfunction

    function void apply_status(command_record record, bit [7:0] kind);
      page_key_t key;
      key = argument_source(record.arguments);
      case (record.command)
        CMD_MIGRATE: begin
          if (pages.exists(key) && pages[key].state == PAGE_MIGRATE_SENT && pages[key].start_cycle == record.sent_cycle) begin
            if (kind == KIND_DONE) begin
              pages[key].state = PAGE_COPYING;
            end else begin
              forget_page(key);
            end
          end
        end
        CMD_INSTALL: begin
          if (pages.exists(key) && pages[key].state == PAGE_INSTALL_SENT) begin
            if (kind == KIND_DONE) begin
              pages[key].state = PAGE_REDIRECTED;
              pages[key].flipped = 1;
              pages[key].redirect_seen = 1;
              pages[key].committed = 1;
            end else begin
              forget_page(key);
            end
          end
        end
        CMD_RELEASE: begin
          if (pages.exists(key) && pages[key].state == PAGE_RELEASE_SENT) begin
            if (kind == KIND_DONE) begin
              for (int line = 0; line < LINES; line++)
                host_image.delete(line_address(key, line));
              forget_page(key);
            end else begin
              pages[key].state = PAGE_REDIRECTED;
            end
          end
        end
        CMD_WRITE_REG: begin
          bit [7:0] address;
          bit [63:0] value;
          address = record.arguments[7:0];
          value = record.arguments[71:8];
          if (kind == KIND_DONE) begin
            if (address == REG_CONTROL)
              reg_control = value & 64'h1;
            if (address == REG_RECOPY_LIMIT)
              reg_recopy_limit = value & 64'h7;
            if (address == REG_COPY_TIMEOUT)
              reg_copy_timeout = value & 64'hffff;
          end
        end
        default: ;
      endcase
    endfunction

    function void forget_page(page_key_t key);
      page_record page;
      if (!pages.exists(key))
        return;
      page = pages[key];
      if (dest_owner.exists(page.dest) && dest_owner[page.dest] == key)
        dest_owner.delete(page.dest);
      if (page.channel >= 0 && page.channel < CHANNELS && !page.committed &&
          (page.state == PAGE_MIGRATE_SENT || page.state == PAGE_COPYING))
        channel_busy[page.channel] = 0;
      clear_line_states(key);
      pages.delete(key);
    endfunction

    // expected outcome of a command, and the table as it stands once the command has run
    function command_record predict(bit [3:0] command, bit [296:0] arguments);
      command_record record;
      page_key_t key;
      record = new;
      record.command = command;
      record.arguments = arguments;
      record.sequence_number = next_sequence;
      next_sequence = next_sequence + 12'd1;
      record.sent_cycle = cycle;
      record.expect_reason = REASON_NONE;
      key = argument_source(arguments);
      case (command)
        CMD_WRITE_REG: record.expect_kind = KIND_DONE;
        CMD_READ_REG: begin
          record.expect_kind = KIND_REGISTER;
          case (arguments[7:0])
            REG_CONTROL: begin
              record.expect_value_valid = 1;
              record.expect_value = reg_control;
            end
            REG_RECOPY_LIMIT: begin
              record.expect_value_valid = 1;
              record.expect_value = reg_recopy_limit;
            end
            REG_COPY_TIMEOUT: begin
              record.expect_value_valid = 1;
              record.expect_value = reg_copy_timeout;
            end
            REG_ENGINE_STATUS, REG_COMMIT_COUNT, REG_REFUSE_COUNT, REG_DROP_COUNT, REG_DISCARD_COUNT: ;
            default: begin
              record.expect_value_valid = 1;
              record.expect_value = '0;
            end
          endcase
        end
        CMD_MIGRATE, CMD_INSTALL: begin
          int channel;
          channel = int'(arguments[84:80]);
          if (pages.exists(key)) begin
            record.expect_kind = KIND_REFUSED;
            record.expect_reason = REASON_PRESENT;
          end else if (set_occupancy(key_set(key)) >= WAYS) begin
            record.expect_kind = KIND_REFUSED;
            record.expect_reason = REASON_NO_WAY;
          end else if (command == CMD_MIGRATE && (channel >= CHANNELS || channel_busy[channel])) begin
            record.expect_kind = KIND_REFUSED;
            record.expect_reason = REASON_CHANNEL;
          end else begin
            page_record page;
            record.expect_kind = KIND_DONE;
            page = new;
            page.source = key;
            page.dest = argument_dest(arguments);
            page.channel = command == CMD_MIGRATE ? channel : -1;
            page.state = command == CMD_MIGRATE ? PAGE_MIGRATE_SENT : PAGE_INSTALL_SENT;
            page.installed = command == CMD_INSTALL;
            page.start_cycle = cycle;
            pages[key] = page;
            dest_owner[page.dest] = key;
            if (command == CMD_MIGRATE) begin
              channel_busy[channel] = 1;
            end else if (!lost_redirects.exists(key)) begin
              for (int line = 0; line < LINES; line++)
                host_image[line_address(key, line)] = read_memory(line_address(page.dest, line));
            end
            lost_redirects.delete(key);
          end
        end
        CMD_RELEASE: begin
          if (pages.exists(key) && pages[key].state == PAGE_REDIRECTED) begin
            record.expect_kind = KIND_DONE;
            pages[key].state = PAGE_RELEASE_SENT;
          end else begin
            record.expect_kind = KIND_REFUSED;
            record.expect_reason = REASON_NOT_FOUND;
          end
        end
        default: begin
          record.expect_kind = KIND_REFUSED;
          record.expect_reason = REASON_UNKNOWN;
        end
      endcase
      commands[record.sequence_number] = record;
      sent_order.push_back(record);
      return record;
    endfunction

    // after a final command has its status, every command sent before it is settled
    function void reconcile_commands();
      command_record keep [$];
      foreach (sent_order[i]) begin
        command_record record;
        record = sent_order[i];
        if (record.answered)
          continue;
        if (record.sent && record.send_index < last_answered_index)
          error($sformatf("command %h was neither answered nor skipped", record.sequence_number));
        keep.push_back(record);
      end
      sent_order = keep;
    endfunction

    // a dropped command leaves the table as it was
    function void undo_command(command_record record);
      page_key_t key;
      key = argument_source(record.arguments);
      case (record.command)
        CMD_MIGRATE, CMD_INSTALL: begin
          if (pages.exists(key) && pages[key].start_cycle == record.sent_cycle &&
              (pages[key].state == PAGE_MIGRATE_SENT || pages[key].state == PAGE_INSTALL_SENT))
            forget_page(key);
        end
        CMD_RELEASE: begin
          if (pages.exists(key) && pages[key].state == PAGE_RELEASE_SENT)
            pages[key].state = PAGE_REDIRECTED;
        end
        CMD_WRITE_REG: ;
        default: ;
      endcase
    endfunction

    // commands not yet answered may or may not be carried out
    function void mark_unanswered_uncertain();
      foreach (sent_order[i])
        if (!sent_order[i].answered)
          sent_order[i].uncertain = 1;
    endfunction

    // core reset: in-flight work is gone, redirects must be installed again
    function void core_reset_end();
      page_key_t keys [$];
      core_release_cycle = cycle;
      generation++;
      mark_unanswered_uncertain();
      foreach (pages[key])
        keys.push_back(key);
      foreach (keys[i]) begin
        page_record page;
        page = pages[keys[i]];
        if (page.flipped || page.state == PAGE_REDIRECTED || page.state == PAGE_INSTALL_SENT)
          lost_redirects[page.source] = page.dest;
        if (page.state == PAGE_RELEASE_SENT) begin
          lost_redirects.delete(page.source);
          for (int line = 0; line < LINES; line++)
            host_image.delete(line_address(page.source, line));
        end
        if (dest_owner.exists(page.dest))
          dest_owner.delete(page.dest);
        pages.delete(keys[i]);
      end
      hold_page.delete();
      hold_line.delete();
      clear_engine_state();
    endfunction

    function void dump_pages();
      foreach (pages[key])
        if (!pages[key].committed)
          $display("NOTE page %h on channel %0d in %s since cycle %0d: %0d copy reads, %0d copy writes, %0d mirror writes, %0d host writes, last copy write at %0d",
                   key, pages[key].channel, pages[key].state.name(), pages[key].start_cycle, pages[key].copy_reads,
                   pages[key].copy_writes, pages[key].mirror_writes, pages[key].host_writes, pages[key].last_copy_cycle);
      $display("NOTE %0d slots busy, %0d responses pending, %0d held, %0d host requests in flight, %0d mirror writes expected",
               busy_slots(), pending.size(), held.size(), host_fifo.size(), mirror_expect_address.size());
    endfunction

    function void final_check();
      if (host_fifo.size() != 0)
        error($sformatf("%0d accepted host requests never left egress", host_fifo.size()));
      if (busy_slots() != 0)
        error($sformatf("%0d copy reads were never followed by their copy write", busy_slots()));
      if (held.size() != 0)
        error($sformatf("bench still holds %0d responses", held.size()));
      foreach (pages[key])
        if (pages[key].state == PAGE_REDIRECTED)
          check_page_image(pages[key], "at the end of the test");
    endfunction

  endclass

endpackage
