// Self-checking top-level testbench for tridacna_dsk.
`timescale 1ns/1ps

module tridacna_tb;

  // Every bench signal changes shortly after a clock's rising edge and is
  // sampled at the falling edge, so bench and design never race on an edge.

  localparam int CORE = 1;
  localparam int RING = 2;

  // clocks and resets
  real  core_period = 7.143;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  // Resets start released and fall once both clocks have run, so that every
  // flop, also one behind a stopped clock gate, sees the asserting edge.
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit   power_on_done = 1'b0;

  initial begin
    #130;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    power_on_done = 1'b1;
  end

  // design ports
  logic         pt_tvalid = 1'b0;
  wire          pt_tready;
  logic [63:0]  pt_tdata = '0;
  logic         pt_tuser = 1'b0;
  logic         pt_tlast = 1'b0;
  logic         imu_valid = 1'b0;
  wire          imu_ready;
  logic [127:0] imu_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire          pc_tvalid;
  logic         pc_tready = 1'b0;
  wire  [95:0]  pc_tdata;
  wire          pc_tlast;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  tridacna_dsk dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready),
    .pt_tdata       (pt_tdata),
    .pt_tuser       (pt_tuser),
    .pt_tlast       (pt_tlast),
    .imu_valid      (imu_valid),
    .imu_ready      (imu_ready),
    .imu_data       (imu_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pc_tvalid      (pc_tvalid),
    .pc_tready      (pc_tready),
    .pc_tdata       (pc_tdata),
    .pc_tlast       (pc_tlast),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  int    failures = 0;
  int    shown_limit = 20;
  bit    finished = 1'b0;
  bit    verbose = 1'b0;
  int    seed = 1;
  string case_path = "";
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 1000000;
  longint barrier_cycles = 200000;
  // the last timed reset, named in every failure after it
  string sweep_context = "";
  bit    current_abort = 1'b0;

  // Failures that end the run are always shown.
  function automatic void fail(string what, bit always_show = 1'b0);
    failures++;
    if (sweep_context != "") what = {what, " (after the ", sweep_context, ")"};
    if (failures <= shown_limit || always_show)
      $display("[%0.3f ns] FAIL %s", $realtime, what);
    else if (failures == shown_limit + 1)
      $display("[%0.3f ns] further failures are counted, not shown", $realtime);
  endfunction

  // case file

  typedef enum int {
    ITEM_IMU, ITEM_HDR, ITEM_PT, ITEM_WR, ITEM_RD, ITEM_RAW,
    ITEM_WAIT, ITEM_RESET, ITEM_SYNC, ITEM_END
  } item_kind_t;

  item_kind_t   item_kind[$];
  logic [127:0] item_data[$];
  logic         item_last[$];
  int           item_addr[$];
  int           item_count[$];
  real          item_ns[$];
  int           item_line[$];
  int           item_seg[$];
  int           item_raw[$];
  int           item_hold[$];
  bit           item_post[$];
  bit           item_unserved[$];

  logic [31:0]  raw_in[$];
  logic [31:0]  raw_out[$];
  logic [31:0]  read_choices[$];

  // per-segment settings
  bit  seg_free[$];
  int  seg_latency[$];
  int  seg_mid_domains[$];
  real seg_mid_ns[$];
  int  seg_mid_cycles[$];
  int  seg_elem_end[$];

  // timed reset of a segment: domains, length, reference, core cycle, and
  // whether the traffic before it is dropped unchecked
  int  seg_at_domains[$];
  real seg_at_ns[$];
  bit  seg_at_data[$];
  int  seg_at_cycles[$];
  bit  seg_at_abort[$];
  int  seg_at_line[$];

  // expected output, in elements that each hold one or more alternatives
  logic [95:0] beat_data[$];
  logic        beat_last[$];
  int          beat_line[$];
  int          alt_start[$];
  int          alt_len[$];
  int          elem_alt_first[$];
  int          elem_alt_count[$];
  int          elem_seg[$];
  int          elem_count = 0;

  int stall_percent = 0;
  bit workload = 1'b0;
  bit have_bound = 1'b0;
  int bound_points = 0;
  int bound_steps = 0;
  bit case_ok = 1'b1;

  function automatic void case_error(int line, string what);
    fail($sformatf("case %s line %0d: %s", case_path, line, what));
    case_ok = 1'b0;
  endfunction

  function automatic void split(string text, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c == "#") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        return;
      end
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    if (start >= 0) words.push_back(text.substr(start, text.len() - 1));
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [127:0] value);
    value = '0;
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      logic [3:0] nibble;
      if (c >= "0" && c <= "9") nibble = 4'(c - "0");
      else if (c >= "a" && c <= "f") nibble = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") nibble = 4'(c - "A" + 10);
      else return 1'b0;
      value = {value[123:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string text, output int value);
    value = 0;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c < "0" || c > "9") return 1'b0;
    end
    value = text.atoi();
    return 1'b1;
  endfunction

  function automatic bit parse_signed(string text, output int value);
    bit good;
    if (text.len() > 1 && text.getc(0) == "-") begin
      good = parse_decimal(text.substr(1, text.len() - 1), value);
      value = -value;
      return good;
    end
    return parse_decimal(text, value);
  endfunction

  function automatic bit parse_bit(string text, output logic value);
    value = 1'b0;
    if (text == "0") return 1'b1;
    if (text == "1") begin
      value = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int parse_domains(string text);
    if (text == "core") return CORE;
    if (text == "ring") return RING;
    if (text == "both") return CORE | RING;
    return 0;
  endfunction

  // items after an `after` line wait for the segment's timed reset to end
  bit parse_post = 1'b0;

  function automatic void push_item(item_kind_t kind, int line, int seg);
    item_kind.push_back(kind);
    item_data.push_back('0);
    item_last.push_back(1'b0);
    item_addr.push_back(0);
    item_count.push_back(0);
    item_ns.push_back(0.0);
    item_line.push_back(line);
    item_seg.push_back(seg);
    item_raw.push_back(-1);
    item_hold.push_back(0);
    item_post.push_back(parse_post);
    item_unserved.push_back(1'b0);
  endfunction

  function automatic void new_segment();
    seg_free.push_back(1'b0);
    seg_latency.push_back(-1);
    seg_mid_domains.push_back(0);
    seg_mid_ns.push_back(0.0);
    seg_mid_cycles.push_back(0);
    seg_elem_end.push_back(0);
    seg_at_domains.push_back(0);
    seg_at_ns.push_back(0.0);
    seg_at_data.push_back(1'b0);
    seg_at_cycles.push_back(0);
    seg_at_abort.push_back(1'b0);
    seg_at_line.push_back(0);
  endfunction

  // Expect lines are kept as events first, because a later `free` can
  // still discard the expects of its segment.
  typedef enum int { EV_BEAT, EV_ALT_BEGIN, EV_ALT_OR, EV_ALT_END } event_kind_t;
  event_kind_t ev_kind[$];
  logic [95:0] ev_data[$];
  logic        ev_last[$];
  int          ev_line[$];
  int          ev_seg[$];

  function automatic void push_event(event_kind_t kind, logic [95:0] data, logic last, int line, int seg);
    ev_kind.push_back(kind);
    ev_data.push_back(data);
    ev_last.push_back(last);
    ev_line.push_back(line);
    ev_seg.push_back(seg);
  endfunction

  function automatic void read_case();
    int fd;
    int line = 0;
    int seg = 0;
    bit traffic = 1'b0;
    bit in_alt = 1'b0;
    bit ended = 1'b0;
    int raw_open = -1;
    int hold = 0;
    string text;
    string words[$];

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", case_path));
      case_ok = 1'b0;
      return;
    end
    new_segment();

    while (!$feof(fd) && !ended) begin
      logic [127:0] value;
      logic         flag;
      int           number;
      int           target;
      text = "";
      if ($fgets(text, fd) == 0) break;
      line++;
      split(text, words);
      if (words.size() == 0) continue;
      target = traffic ? seg + 1 : seg;
      if (raw_open >= 0 && words[0] != "rawexp") case_error(line, "rawring without rawexp");
      if (hold > 0 && words[0] != "hdr" && words[0] != "pt") case_error(line, "held must precede hdr or pt");

      case (words[0])
        "cfg": begin
          if (words.size() != 3 || !parse_decimal(words[2], number))
            case_error(line, "cfg needs a key and a decimal value");
          else if (words[1] == "backpressure")
            stall_percent = number > 90 ? 90 : number;
          else if (words[1] == "workload")
            workload = number != 0;
          else
            case_error(line, {"unknown cfg key ", words[1]});
        end

        "imu": begin
          if (words.size() != 2 || !parse_hex(words[1], 32, value))
            case_error(line, "imu needs 32 hex digits");
          push_item(ITEM_IMU, line, seg);
          item_data[$] = value;
          traffic = 1'b1;
        end

        "hdr", "pt": begin
          int digits = words[0] == "hdr" ? 8 : 16;
          if (words.size() != 3 || !parse_hex(words[1], digits, value) || !parse_bit(words[2], flag))
            case_error(line, {words[0], " needs hex data and a tlast bit"});
          push_item(words[0] == "hdr" ? ITEM_HDR : ITEM_PT, line, seg);
          item_data[$] = value;
          item_last[$] = flag;
          item_hold[$] = hold;
          hold = 0;
          traffic = 1'b1;
        end

        // the next point-stream beat must wait this long for pt_tready
        "held": begin
          if (words.size() != 2 || !parse_decimal(words[1], number) || number == 0)
            case_error(line, "held needs a cycle count above 0");
          hold = number;
        end

        "wr", "rd": begin
          logic [127:0] address;
          if (words.size() != 3 || !parse_hex(words[1], 2, address) || !parse_hex(words[2], 8, value))
            case_error(line, {words[0], " needs an address and a data word"});
          push_item(words[0] == "wr" ? ITEM_WR : ITEM_RD, line, seg);
          item_addr[$] = int'(address[7:0]);
          item_data[$] = value;
          traffic = 1'b1;
        end

        // a read that may return any of the values given; every such read
        // of a segment must agree on the same choice
        "rdalt": begin
          logic [127:0] address;
          bit good = words.size() >= 4 && parse_hex(words[1], 2, address);
          logic [31:0] values[$];
          for (int i = 2; good && i < words.size(); i++) begin
            good = parse_hex(words[i], 8, value);
            values.push_back(value[31:0]);
          end
          if (!good || values.size() > 30) begin
            case_error(line, "rdalt needs an address and two to 30 data words");
          end else begin
            push_item(ITEM_RD, line, seg);
            item_addr[$] = int'(address[7:0]);
            item_data[$] = values[0];
            item_raw[$] = read_choices.size();
            item_count[$] = values.size();
            foreach (values[i]) read_choices.push_back(values[i]);
            traffic = 1'b1;
          end
        end

        "rawring", "rawexp", "unserved": begin
          bit good = words.size() >= 2 && parse_decimal(words[1], number) && number > 0
                     && words.size() == number + 2;
          logic [31:0] beats[$];
          for (int i = 2; good && i < words.size(); i++) begin
            good = parse_hex(words[i], 8, value);
            beats.push_back(value[31:0]);
          end
          if (!good) begin
            case_error(line, {words[0], " needs a count and that many 8-digit beats"});
          end else if (words[0] == "unserved") begin
            // a frame the node must not serve: each beat is dropped or forwarded as sent
            push_item(ITEM_RAW, line, seg);
            item_raw[$] = raw_in.size();
            item_count[$] = number;
            item_unserved[$] = 1'b1;
            foreach (beats[i]) begin
              raw_in.push_back(beats[i]);
              raw_out.push_back(beats[i]);
            end
            traffic = 1'b1;
          end else if (words[0] == "rawring") begin
            push_item(ITEM_RAW, line, seg);
            item_raw[$] = raw_in.size();
            item_count[$] = number;
            foreach (beats[i]) begin
              raw_in.push_back(beats[i]);
              raw_out.push_back(32'h0);
            end
            raw_open = item_kind.size() - 1;
            traffic = 1'b1;
            continue;
          end else if (raw_open < 0 || item_count[raw_open] != number) begin
            case_error(line, "rawexp must follow a rawring of the same length");
          end else begin
            foreach (beats[i]) raw_out[item_raw[raw_open] + i] = beats[i];
          end
        end

        "expect": begin
          if (words.size() != 3 || !parse_hex(words[1], 24, value) || !parse_bit(words[2], flag))
            case_error(line, "expect needs 24 hex digits and a tlast bit");
          push_event(EV_BEAT, value[95:0], flag, line, seg);
        end

        "alt_begin": begin
          if (in_alt) case_error(line, "nested alt_begin");
          in_alt = 1'b1;
          push_event(EV_ALT_BEGIN, '0, 1'b0, line, seg);
        end

        "alt_or": begin
          if (!in_alt) case_error(line, "alt_or outside an alternative");
          push_event(EV_ALT_OR, '0, 1'b0, line, seg);
        end

        "alt_end": begin
          if (!in_alt) case_error(line, "alt_end outside an alternative");
          in_alt = 1'b0;
          push_event(EV_ALT_END, '0, 1'b0, line, seg);
        end

        "sync": begin
          if (in_alt) case_error(line, "sync inside an alternative");
          push_item(ITEM_SYNC, line, seg);
          seg++;
          if (seg >= seg_free.size()) new_segment();
          traffic = 1'b0;
          parse_post = 1'b0;
        end

        "wait": begin
          if (words.size() != 2 || !parse_decimal(words[1], number))
            case_error(line, "wait needs a decimal cycle count");
          if (traffic) case_error(line, "wait must follow a sync");
          push_item(ITEM_WAIT, line, seg);
          item_count[$] = number;
        end

        "reset": begin
          int domains = words.size() == 3 ? parse_domains(words[1]) : 0;
          if (domains == 0 || !parse_decimal(words[2], number))
            case_error(line, "reset needs core, ring or both and a duration in ns");
          if (traffic) case_error(line, "reset must follow a sync");
          push_item(ITEM_RESET, line, seg);
          item_addr[$] = domains;
          item_ns[$] = real'(number);
        end

        "resetmid": begin
          int domains = words.size() == 4 ? parse_domains(words[1]) : 0;
          int delay;
          if (domains == 0 || !parse_decimal(words[2], number) || !parse_decimal(words[3], delay)) begin
            case_error(line, "resetmid needs core, ring or both, ns and core cycles");
          end else begin
            if (target >= seg_free.size()) new_segment();
            seg_mid_domains[target] = domains;
            seg_mid_ns[target] = real'(number);
            seg_mid_cycles[target] = delay;
            seg_free[target] = 1'b1;
          end
        end

        // resetat DOMAINS NS data|start CYCLE [abort]: the reset is asserted at
        // core cycle CYCLE, counted from the first core edge after the ring edge
        // that takes the data beat of the segment's first frame, or from the
        // segment's start, and released exactly NS later
        "resetat": begin
          int domains = words.size() >= 5 ? parse_domains(words[1]) : 0;
          int at;
          bit good = domains != 0 && words.size() <= 6 && parse_decimal(words[2], number)
                     && (words[3] == "data" || words[3] == "start") && parse_signed(words[4], at)
                     && (words.size() == 5 || words[5] == "abort");
          if (!good) begin
            case_error(line, "resetat needs core, ring or both, ns, data or start, a core cycle and maybe abort");
          end else if (traffic) begin
            case_error(line, "resetat must follow a sync");
          end else begin
            seg_at_domains[seg] = domains;
            seg_at_ns[seg] = real'(number);
            seg_at_data[seg] = words[3] == "data";
            seg_at_cycles[seg] = at;
            seg_at_abort[seg] = words.size() == 6;
            seg_at_line[seg] = line;
          end
        end

        "after": begin
          if (seg_at_domains[seg] == 0) case_error(line, "after needs a resetat in its segment");
          parse_post = 1'b1;
        end

        "free": seg_free[seg] = 1'b1;

        "latency": begin
          if (words.size() != 2 || !parse_decimal(words[1], number)) begin
            case_error(line, "latency needs a decimal cycle count");
          end else begin
            if (target >= seg_free.size()) new_segment();
            seg_latency[target] = number;
          end
        end

        "bound": begin
          if (words.size() != 3 || !parse_decimal(words[1], bound_points)
              || !parse_decimal(words[2], bound_steps))
            case_error(line, "bound needs points and steps");
          have_bound = 1'b1;
        end

        "end": begin
          if (in_alt) case_error(line, "end inside an alternative");
          push_item(ITEM_END, line, seg);
          ended = 1'b1;
        end

        default: case_error(line, {"unknown item ", words[0]});
      endcase
      raw_open = -1;
    end
    $fclose(fd);

    if (!ended) case_error(line, "no end line");

    build_expects();
  endfunction

  function automatic void build_expects();
    int elem_of_seg[$];
    bit in_alt = 1'b0;
    foreach (ev_kind[i]) begin
      if (seg_free[ev_seg[i]]) continue;
      case (ev_kind[i])
        EV_BEAT: begin
          if (!in_alt) begin
            elem_alt_first.push_back(alt_start.size());
            elem_alt_count.push_back(1);
            elem_seg.push_back(ev_seg[i]);
            alt_start.push_back(beat_data.size());
            alt_len.push_back(0);
          end
          beat_data.push_back(ev_data[i]);
          beat_last.push_back(ev_last[i]);
          beat_line.push_back(ev_line[i]);
          alt_len[$] = alt_len[$] + 1;
        end
        EV_ALT_BEGIN: begin
          in_alt = 1'b1;
          elem_alt_first.push_back(alt_start.size());
          elem_alt_count.push_back(1);
          elem_seg.push_back(ev_seg[i]);
          alt_start.push_back(beat_data.size());
          alt_len.push_back(0);
        end
        EV_ALT_OR: begin
          elem_alt_count[$] = elem_alt_count[$] + 1;
          alt_start.push_back(beat_data.size());
          alt_len.push_back(0);
        end
        EV_ALT_END: in_alt = 1'b0;
      endcase
    end
    elem_count = elem_alt_first.size();

    // elements that must have arrived by the end of each segment
    foreach (seg_elem_end[s]) begin
      int count = 0;
      foreach (elem_seg[e]) if (elem_seg[e] <= s) count = e + 1;
      seg_elem_end[s] = count;
    end
  endfunction

  // expected output matching

  // A cursor is one alternative's position; several live at once while
  // alternatives share a prefix. An element index equal to elem_count means
  // every expected beat has been matched along that path.
  typedef struct packed {
    int elem;
    int alt;
    int pos;
  } cursor_t;

  cursor_t cursors[$];

  function automatic void add_cursor(ref cursor_t set[$], cursor_t item);
    foreach (set[i]) if (set[i] == item) return;
    set.push_back(item);
  endfunction

  function automatic void expand(int first, ref cursor_t set[$]);
    int todo[$];
    cursor_t item;
    todo.push_back(first);
    while (todo.size() > 0) begin
      int elem = todo.pop_front();
      if (elem >= elem_count) begin
        item = '{elem: elem_count, alt: -1, pos: 0};
        add_cursor(set, item);
        continue;
      end
      for (int a = 0; a < elem_alt_count[elem]; a++) begin
        int alt = elem_alt_first[elem] + a;
        if (alt_len[alt] == 0) todo.push_back(elem + 1);
        else begin
          item = '{elem: elem, alt: alt, pos: 0};
          add_cursor(set, item);
        end
      end
    end
  endfunction

  function automatic void advance(cursor_t item, ref cursor_t set[$]);
    item.pos++;
    if (item.pos >= alt_len[item.alt]) expand(item.elem + 1, set);
    else add_cursor(set, item);
  endfunction

  function automatic bit expects_reached(int elem);
    foreach (cursors[i]) if (cursors[i].elem >= elem) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit all_matched();
    return expects_reached(elem_count);
  endfunction

  int beats_compared = 0;
  int first_bad_beat = -1;

  function automatic void compare_beat(logic [95:0] data, logic last);
    cursor_t next[$];
    foreach (cursors[i]) begin
      cursor_t item = cursors[i];
      int index;
      if (item.elem >= elem_count) continue;
      index = alt_start[item.alt] + item.pos;
      if (beat_data[index] === data && beat_last[index] === last) advance(item, next);
    end

    if (next.size() == 0) begin
      int shown = -1;
      foreach (cursors[i]) if (cursors[i].elem < elem_count && shown < 0)
        shown = alt_start[cursors[i].alt] + cursors[i].pos;
      if (first_bad_beat < 0) first_bad_beat = beats_compared;
      if (shown < 0)
        fail($sformatf("output beat %0d: %h last %b, no beat expected", beats_compared, data, last));
      else
        fail($sformatf("output beat %0d: %h last %b, expected %h last %b (case line %0d)",
                       beats_compared, data, last, beat_data[shown], beat_last[shown], beat_line[shown]));

      // skip one expected beat on every path to keep the streams aligned
      foreach (cursors[i]) if (cursors[i].elem < elem_count) advance(cursors[i], next);
      if (next.size() == 0) next = cursors;
    end

    cursors = next;
    beats_compared++;
  endfunction

  // core-side monitor

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  int  core_released = 0;
  bit  core_active = 1'b0;
  bit  segment_free = 1'b0;
  int  latency_limit = -1;
  longint latency_queue[$];

  bit  pt_fire = 1'b0;
  bit  imu_fire = 1'b0;
  int  segment_points_taken = 0;
  int  segment_samples_taken = 0;
  bit  pc_busy = 1'b0;
  bit  pc_waiting = 1'b0;
  logic [95:0] pc_held_data = '0;
  logic        pc_held_last = 1'b0;
  int  beats_total = 0;

  // group tracking for the IMU stall rule
  bit  group_open = 1'b0;
  int  group_points = 0;
  int  groups_with_points = 0;
  int  groups_finished = 0;
  int  imu_stall = 0;

  // workload measurement
  bit  pc_release = 1'b0;
  int  groups_seen = 0;
  longint window_first = -1;
  longint window_last = -1;
  int  window_beats = 0;
  int  window_beats_at_last = 0;

  function automatic bit group_pending();
    return (group_open && group_points == 0) || groups_with_points > groups_finished;
  endfunction

  function automatic void take_beat(logic [95:0] data, logic last, longint at);
    beats_total++;

    if (last) groups_finished++;

    if (groups_seen >= 1) begin
      if (window_first < 0) window_first = at;
      window_beats++;
      if (last) begin
        window_last = at;
        window_beats_at_last = window_beats;
      end
    end
    if (last) groups_seen++;

    if (pre_reset_free()) return;

    if (latency_limit >= 0 && !segment_free) begin
      if (latency_queue.size() == 0) begin
        fail($sformatf("output beat %0d has no accepted point to follow", beats_total - 1));
      end else begin
        longint accepted = latency_queue.pop_front();
        if (accepted >= 0 && at - accepted > latency_limit)
          fail($sformatf("output beat %0d came %0d cycles after its point, limit %0d",
                         beats_total - 1, at - accepted, latency_limit));
      end
    end

    if (!segment_free) compare_beat(data, last);
  endfunction

  always @(negedge core_clk) begin
    bit in_reset;

    if (core_rst_n !== 1'b1) core_released = 0;
    else if (core_released < 1000) core_released++;

    // A two-flop synchronizer releases after the second edge, and the
    // outputs are flops behind it, so they stay low for three samples.
    // Before the first reset the state is arbitrary (a netlist may start
    // from any value), so nothing is taken or checked.
    in_reset = core_released <= 3 && power_on_done;
    core_active = !in_reset && power_on_done;

    if (!core_active) begin
      group_open = 1'b0;
      group_points = 0;
      groups_with_points = 0;
      groups_finished = 0;
      imu_stall = 0;
      pc_waiting = 1'b0;
      latency_queue.delete();
      if (in_reset && cycle >= 3) begin
        if (pt_tready !== 1'b0) fail($sformatf("pt_tready is %b during core reset", pt_tready));
        if (imu_ready !== 1'b0) fail($sformatf("imu_ready is %b during core reset", imu_ready));
        if (pc_tvalid !== 1'b0) fail($sformatf("pc_tvalid is %b during core reset", pc_tvalid));
      end
    end

    pt_fire = pt_tvalid === 1'b1 && pt_tready === 1'b1;
    imu_fire = imu_valid === 1'b1 && imu_ready === 1'b1;
    if (pt_fire) segment_points_taken++;
    if (imu_fire) segment_samples_taken++;

    if (core_active) begin
      // unknown control outputs
      if ($isunknown(pt_tready)) fail("pt_tready is unknown");
      if ($isunknown(imu_ready)) fail("imu_ready is unknown");
      if ($isunknown(pc_tvalid)) fail("pc_tvalid is unknown");
      if (pc_tvalid === 1'b1 && $isunknown({pc_tdata, pc_tlast})) fail("pc_tdata or pc_tlast is unknown");

      // output handshake rules
      if (pc_waiting) begin
        if (pc_tvalid !== 1'b1)
          fail("pc_tvalid fell before its beat was taken");
        else if (pc_tdata !== pc_held_data || pc_tlast !== pc_held_last)
          fail($sformatf("pc_tdata changed from %h last %b to %h last %b while waiting for pc_tready",
                         pc_held_data, pc_held_last, pc_tdata, pc_tlast));
      end
      pc_waiting = pc_tvalid === 1'b1 && pc_tready !== 1'b1;
      pc_held_data = pc_tdata;
      pc_held_last = pc_tlast;
      if (pc_tvalid === 1'b1 && pc_tready === 1'b1) take_beat(pc_tdata, pc_tlast, cycle + 1);

      // accepted input beats
      if (pt_fire) begin
        // A point without pt_tlast may be read only once the next beat is in,
        // so its latency counts from that beat.
        if (latency_queue.size() > 0 && latency_queue[$] < 0) latency_queue[$] = cycle + 1;
        if (pt_tuser) begin
          group_open = !pt_tlast;
          group_points = 0;
        end else if (group_open) begin
          if (group_points == 0) groups_with_points++;
          group_points++;
          if (latency_limit >= 0) latency_queue.push_back(pt_tlast ? cycle + 1 : -1);
          if (pt_tlast) group_open = 1'b0;
        end
      end

      // IMU stall with no group to protect
      if (imu_valid === 1'b1 && imu_ready !== 1'b1 && !group_pending()) begin
        imu_stall++;
        if (imu_stall == 201) fail("imu_ready low for more than 200 cycles with no group pending");
      end else begin
        imu_stall = 0;
      end

      // workload releases the output once the input stalls
      if (workload && !pc_release && pt_tvalid === 1'b1 && pt_tready === 1'b0) begin
        pc_release = 1'b1;
        if (verbose) $display("[%0.3f ns] point stream full, pc_tready raised", $realtime);
      end
    end

    pc_busy = pc_tvalid !== 1'b0;
  end

  always @(posedge core_clk) begin
    #(core_period * 0.15);
    if (workload) pc_tready <= pc_release;
    else if (stall_percent > 0) pc_tready <= $urandom_range(99) >= stall_percent;
    else pc_tready <= 1'b1;
  end

  // ring-side monitor

  int          ring_released = 0;
  bit          ring_settled = 1'b0;
  bit          ring_driving = 1'b0;
  bit          ring_busy = 1'b0;
  logic        ring_expect_valid = 1'b0;
  logic [31:0] ring_expect_data = '0;
  int          ring_expect_line = 0;
  int          ring_expect_mode = 0;
  int          ring_expect_item = -1;
  bit          ring_check = 1'b0;
  logic        ring_held_valid = 1'b0;
  logic [31:0] ring_held_data = '0;
  int          ring_held_line = 0;
  int          ring_held_mode = 0;
  int          ring_held_item = -1;
  int          choice_mask = -1;

  // how a returning beat is checked
  localparam int BEAT_EXACT = 0;
  localparam int BEAT_UNSERVED = 1;
  localparam int BEAT_CHOICE = 2;

  // The beat is taken as the node takes it, at the rising edge, because a
  // frame sent in the first cycle after a ring reset may start in either
  // half of a cycle.
  always @(posedge ring_clk) begin
    ring_held_valid = ring_expect_valid;
    ring_held_data = ring_expect_data;
    ring_held_line = ring_expect_line;
    ring_held_mode = ring_expect_mode;
    ring_held_item = ring_expect_item;
  end

  function automatic void check_choice();
    int first = item_raw[ring_held_item];
    int match = 0;
    string listed = "";
    for (int a = 0; a < item_count[ring_held_item]; a++) begin
      if (read_choices[first + a] === ring_out_data) match |= 1 << a;
      listed = {listed, $sformatf(" %h", read_choices[first + a])};
    end
    if ((choice_mask & match) == 0) begin
      fail($sformatf("ring read for case line %0d: %h, expected one of%s, the same choice as the reads before (mask %0h)",
                     ring_held_line, ring_out_data, listed, choice_mask));
    end else begin
      choice_mask &= match;
    end
  endfunction

  always @(negedge ring_clk) begin
    bit checked;
    if (ring_rst_n !== 1'b1) ring_released = 0;
    else if (ring_released < 1000) ring_released++;
    ring_settled = ring_released >= 4 && power_on_done;

    if (ring_rst_n !== 1'b1 && ring_cycle >= 3 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));

    if (ring_settled && $isunknown(ring_out_valid)) fail("ring_out_valid is unknown");

    // A beat that must not be served may be dropped or forwarded as sent,
    // also while the node is still held by its synchronized reset.
    checked = 1'b0;
    if (ring_held_valid && ring_held_mode == BEAT_UNSERVED && ring_rst_n === 1'b1 && !pre_reset_free()) begin
      checked = 1'b1;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b for the unserved frame of case line %0d", ring_out_valid, ring_held_line));
      else if (ring_out_valid === 1'b1 && ring_out_data !== ring_held_data)
        fail($sformatf("unserved frame of case line %0d: beat %h came back as %h", ring_held_line,
                       ring_held_data, ring_out_data));
    end

    // each beat comes back one ring cycle after it went in
    if (!checked && ring_check && ring_settled && !segment_free && !pre_reset_free()) begin
      if (ring_held_valid) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring beat from case line %0d did not come back", ring_held_line));
        else if (ring_held_mode == BEAT_CHOICE)
          check_choice();
        else if (ring_out_data !== ring_held_data)
          fail($sformatf("ring beat for case line %0d: %h, expected %h",
                         ring_held_line, ring_out_data, ring_held_data));
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high with no beat sent (data %h)", ring_out_data));
      end
    end

    ring_check = ring_settled;
    ring_busy = ring_driving || ring_expect_valid || ring_held_valid || ring_out_valid !== 1'b0;
  end

  // drivers

  int  seg_imu[$];
  int  seg_points[$];
  int  seg_ring[$];
  bit  after_reset = 1'b0;

  // timed reset of the running segment
  bit  timed_released = 1'b0;
  bit  abort_drive = 1'b0;
  bit  first_command_seen = 1'b0;
  real first_command_edge = 0.0;
  real last_core_edge = 0.0;
  real core_edge_period = 0.0;
  real last_ring_edge = 0.0;
  real ring_edge_period = 0.0;

  always @(posedge core_clk) begin
    if (last_core_edge > 0.0) core_edge_period = $realtime - last_core_edge;
    last_core_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    if (last_ring_edge > 0.0) ring_edge_period = $realtime - last_ring_edge;
    last_ring_edge = $realtime;
  end

  // A flop in this simulator can see a bench assignment made on its own edge,
  // so every bench input changes a little after the rising edge instead.
  task automatic core_step();
    @(posedge core_clk);
    #(core_period * 0.15);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #5;
  endtask

  task automatic await_handshake(ref bit fire, input int line, input bit abortable = 1'b0);
    longint start = cycle;
    do begin
      core_step();
      if (abortable && abort_drive) return;
      if (cycle - start > barrier_cycles) begin
        fail($sformatf("beat from case line %0d not taken after %0d cycles", line, barrier_cycles), 1'b1);
        finish_run();
      end
    end while (!fire);
  endtask

  function automatic bit stall();
    if (workload || stall_percent == 0) return 1'b0;
    return $urandom_range(99) < stall_percent;
  endfunction

  // Items after an `after` line are presented from the moment the timed
  // reset ends. Items before it are dropped once an aborting reset starts.
  task automatic drive_imu();
    bit waited = 1'b0;
    foreach (seg_imu[i]) begin
      int item = seg_imu[i];
      bit first = after_reset && i == 0;
      if (item_post[item] && !waited) begin
        imu_valid <= 1'b0;
        wait (timed_released);
        waited = 1'b1;
        first = 1'b1;
      end else if (!item_post[item] && abort_drive) begin
        continue;
      end
      if (!first) begin
        while (stall()) begin
          imu_valid <= 1'b0;
          imu_data <= {$urandom, $urandom, $urandom, $urandom};
          core_step();
        end
      end
      imu_valid <= 1'b1;
      imu_data <= item_data[item];
      await_handshake(imu_fire, item_line[item], !item_post[item]);
    end
    imu_valid <= 1'b0;
  endtask

  task automatic drive_points();
    bit waited = 1'b0;
    foreach (seg_points[i]) begin
      int item = seg_points[i];
      bit first = after_reset && i == 0;
      longint presented;
      if (item_post[item] && !waited) begin
        pt_tvalid <= 1'b0;
        wait (timed_released);
        waited = 1'b1;
        first = 1'b1;
      end else if (!item_post[item] && abort_drive) begin
        continue;
      end
      // A latency segment sends points no faster than the array takes them,
      // one every 3/ROW_LANES cycles, so no point waits behind another.
      if (latency_limit >= 0 && i > 0) begin
        pt_tvalid <= 1'b0;
        repeat ((3 + tridacna_pkg::ROW_LANES - 1) / tridacna_pkg::ROW_LANES - 1) core_step();
      end
      if (!first) begin
        while (stall()) begin
          pt_tvalid <= 1'b0;
          pt_tdata <= {$urandom, $urandom};
          core_step();
        end
      end
      pt_tvalid <= 1'b1;
      pt_tuser <= item_kind[item] == ITEM_HDR;
      pt_tlast <= item_last[item];
      if (item_kind[item] == ITEM_HDR) pt_tdata <= {$urandom, item_data[item][31:0]};
      else pt_tdata <= item_data[item][63:0];
      presented = cycle;
      await_handshake(pt_fire, item_line[item], !item_post[item]);
      if (item_hold[item] > 0 && !segment_free && !abort_drive && cycle - presented < item_hold[item])
        fail($sformatf("beat from case line %0d taken after %0d cycles, pt_tready should have held it for %0d",
                       item_line[item], cycle - presented, item_hold[item]));
    end
    pt_tvalid <= 1'b0;
    pt_tuser <= 1'b0;
    pt_tlast <= 1'b0;
  endtask

  task automatic ring_beat(logic [31:0] data, logic [31:0] expected, int line,
                           int mode = BEAT_EXACT, int item = -1);
    ring_in_valid <= 1'b1;
    ring_in_data <= data;
    ring_expect_valid <= 1'b1;
    ring_expect_data <= expected;
    ring_expect_line <= line;
    ring_expect_mode <= mode;
    ring_expect_item <= item;
    ring_step();
  endtask

  task automatic ring_idle();
    ring_in_valid <= 1'b0;
    ring_in_data <= $urandom;
    ring_expect_valid <= 1'b0;
    ring_step();
  endtask

  task automatic drive_ring();
    bit waited = 1'b0;
    if (seg_ring.size() == 0) return;
    ring_driving = 1'b1;

    // Only the first frame waits for the ring reset to be released, so a
    // reset in mid-traffic can still end between the beats of a frame.
    if (!item_post[seg_ring[0]]) begin
      ring_step();
      while (!ring_settled) ring_step();
    end

    foreach (seg_ring[i]) begin
      int item = seg_ring[i];
      int line = item_line[item];
      logic [31:0] command;
      if (item_post[item] && !waited) begin
        wait (timed_released);
        waited = 1'b1;
      end else if (!item_post[item] && abort_drive) begin
        continue;
      end
      if (!first_command_seen) begin
        first_command_seen = 1'b1;
        first_command_edge = last_ring_edge;
      end
      command = {8'h44, item_kind[item] == ITEM_WR, 1'b0, 14'($urandom), 8'(item_addr[item])};
      case (item_kind[item])
        ITEM_WR: begin
          ring_beat(command, command | 32'h0040_0000, line);
          ring_beat(item_data[item][31:0], item_data[item][31:0], line);
        end
        ITEM_RD: begin
          ring_beat(command, command | 32'h0040_0000, line);
          if (item_raw[item] >= 0) ring_beat($urandom, item_data[item][31:0], line, BEAT_CHOICE, item);
          else ring_beat($urandom, item_data[item][31:0], line);
        end
        default: begin
          for (int b = 0; b < item_count[item]; b++)
            ring_beat(raw_in[item_raw[item] + b], raw_out[item_raw[item] + b], line,
                      item_unserved[item] ? BEAT_UNSERVED : BEAT_EXACT);
        end
      endcase
      ring_idle();
    end
    ring_driving = 1'b0;
  endtask

  // resets, waits and barriers

  // Resets are asserted and released on their own clock's edge. The core is
  // released last, so the drivers can present a beat in its first cycle.
  task automatic apply_reset(int domains, real ns);
    if (verbose) $display("[%0.3f ns] reset %0d for %0.1f ns", $realtime, domains, ns);
    fork
      if (domains & RING) begin
        ring_step();
        ring_rst_n <= 1'b0;
      end
      if (domains & CORE) begin
        core_step();
        core_rst_n <= 1'b0;
      end
    join
    #(ns);
    if (domains & RING) begin
      ring_step();
      ring_rst_n <= 1'b1;
    end
    core_step();
    if (domains & CORE) core_rst_n <= 1'b1;
    after_reset = 1'b1;
  endtask

  // A timed reset is asserted between clock edges and held for exactly its
  // length, so that a sweep can place it in every core cycle of a transfer.
  task automatic timed_reset(int seg);
    int domains = seg_at_domains[seg];
    string name = domains == (CORE | RING) ? "both" : domains == CORE ? "core" : "ring";
    real at;
    real data_edge;
    if (seg_at_data[seg]) begin
      real first_edge;
      wait (first_command_seen);
      // the command beat went in after first_command_edge, and its data beat
      // is taken two ring edges later
      data_edge = first_command_edge + 2.0 * ring_edge_period;
      first_edge = last_core_edge + core_edge_period * $ceil((data_edge - last_core_edge) / core_edge_period);
      at = first_edge + seg_at_cycles[seg] * core_edge_period + core_period * 0.15;
      if (at <= $realtime) begin
        fail($sformatf("resetat of case line %0d: core cycle %0d has already passed", seg_at_line[seg],
                       seg_at_cycles[seg]));
        at = $realtime;
      end
      #(at - $realtime);
      sweep_context = $sformatf("%s reset of case line %0d at core cycle %0d, %0.3f ns after the data beat",
                                name, seg_at_line[seg], seg_at_cycles[seg], at - data_edge);
    end else begin
      repeat (seg_at_cycles[seg]) core_step();
      sweep_context = $sformatf("%s reset of case line %0d at core cycle %0d of its segment",
                                name, seg_at_line[seg], seg_at_cycles[seg]);
    end
    if (verbose)
      $display("[%0.3f ns] %s, after %0d IMU samples and %0d point beats of the segment", $realtime,
               sweep_context, segment_samples_taken, segment_points_taken);

    if (domains & RING) ring_rst_n <= 1'b0;
    if (domains & CORE) core_rst_n <= 1'b0;
    abort_drive = seg_at_abort[seg];
    #(seg_at_ns[seg]);
    if (domains & RING) ring_rst_n <= 1'b1;
    if (domains & CORE) core_rst_n <= 1'b1;
    timed_released = 1'b1;
  endtask

  function automatic bit pre_reset_free();
    return current_abort && !timed_released;
  endfunction

  task automatic mid_reset(int seg);
    repeat (seg_mid_cycles[seg]) core_step();
    apply_reset(seg_mid_domains[seg], seg_mid_ns[seg]);
  endtask

  task automatic barrier(int seg, int line);
    int quiet = 0;
    longint start = cycle;
    forever begin
      core_step();
      if (pc_busy || ring_busy) quiet = 0;
      else quiet++;
      // 256 quiet cycles also cover a sample's latency up to its pose write
      if (quiet >= 256 && expects_reached(seg_elem_end[seg])) break;
      if (cycle - start > barrier_cycles) begin
        fail($sformatf("sync at case line %0d still waiting after %0d cycles: %0d beats received",
                       line, barrier_cycles, beats_compared), 1'b1);
        finish_run();
      end
    end
    if (verbose) $display("[%0.3f ns] sync at case line %0d, %0d beats", $realtime, line, beats_compared);
  endtask

  task automatic run_segment(int seg, int line);
    if (verbose)
      $display("[%0.3f ns] segment %0d: %0d imu, %0d point, %0d ring items, free %0d", $realtime, seg,
               seg_imu.size(), seg_points.size(), seg_ring.size(), seg_free[seg]);
    // the case gives the three-lane bound; a point may wait for the lanes
    // to finish the point before it, up to 3/ROW_LANES - 1 cycles
    latency_limit = seg_latency[seg];
    if (latency_limit >= 0)
      latency_limit += (3 + tridacna_pkg::ROW_LANES - 1) / tridacna_pkg::ROW_LANES - 1;
    latency_queue.delete();
    timed_released = 1'b0;
    abort_drive = 1'b0;
    first_command_seen = 1'b0;
    segment_points_taken = 0;
    segment_samples_taken = 0;
    current_abort = seg_at_abort[seg];
    choice_mask = -1;
    fork
      drive_imu();
      drive_points();
      drive_ring();
      if (seg_mid_domains[seg] != 0) mid_reset(seg);
      if (seg_at_domains[seg] != 0) timed_reset(seg);
    join
    after_reset = 1'b0;
    abort_drive = 1'b0;
    current_abort = 1'b0;

    if (workload && !pc_release && seg_points.size() > 0) begin
      fail("workload: the point stream never stalled, so the buffer never filled");
      pc_release = 1'b1;
    end

    barrier(seg, line);
    latency_limit = -1;
  endtask

  // results

  bit reached_end = 1'b0;

  task automatic report_workload();
    longint cycles;
    int bound;
    int allowed;
    int gaps;
    if (!have_bound) begin
      fail("workload case has no bound line");
      return;
    end
    if (window_first < 0 || window_last < window_first) begin
      fail("workload: fewer than two groups came out");
      return;
    end
    cycles = window_last - window_first + 1;
    bound = (bound_points * 3 + tridacna_pkg::ROW_LANES - 1) / tridacna_pkg::ROW_LANES + bound_steps;
    gaps = int'(cycles) - window_beats_at_last;
    allowed = bound - bound_points;
    $display("FIGURE point_cycles %0d", cycles);
    $display("FIGURE point_bound %0d", bound);
    $display("workload: %0d points in the window, %0d cycles without pc_tvalid, %0d allowed",
             window_beats_at_last, gaps, allowed);
    if (window_beats_at_last != bound_points)
      fail($sformatf("workload: %0d points in the window, bound line says %0d",
                     window_beats_at_last, bound_points));
    if (gaps > allowed)
      fail($sformatf("workload: pc_tvalid low for %0d cycles in the window, at most %0d allowed",
                     gaps, allowed));
  endtask

  task automatic finish_run();
    if (reached_end && workload) report_workload();
    if (reached_end && !all_matched())
      fail("not every expected beat came out", 1'b1);
    $display("summary: %0d output beats, %0d compared, %0d failures, %0d core cycles, %0.1f us",
             beats_total, beats_compared, failures, cycle, $realtime / 1000.0);
    if (first_bad_beat >= 0) $display("first mismatch at output beat %0d", first_bad_beat);
    finished = 1'b1;
    $finish;
  endtask

  final begin
    if (finished && reached_end && failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles), 1'b1);
      finish_run();
    end
  end

  // run

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = core_period / 2.0;
    forever #(half) core_clk = ~core_clk;
  end

  initial begin
    #13.7;
    forever #20 ring_clk = ~ring_clk;
  end

  initial begin : main
    string test;
    int index = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("barrier=%d", barrier_cycles));
    void'($value$plusargs("shown=%d", shown_limit));
    if (!$value$plusargs("case=%s", case_path)) begin
      if (!$value$plusargs("test=%s", test)) test = "basic";
      case_path = {"tests/cases/", test, ".txt"};
    end
    $display("case %s, seed %0d, core period %0.3f ns, ROW_LANES %0d",
             case_path, seed, core_period, tridacna_pkg::ROW_LANES);

    read_case();
    if (!case_ok) finish_run();
    expand(0, cursors);

    // power-on reset of at least 200 ns, ring released first
    #400;
    ring_step();
    ring_rst_n <= 1'b1;
    core_step();
    core_rst_n <= 1'b1;
    after_reset = 1'b1;

    for (int seg = 0; seg < seg_free.size(); seg++) begin
      int line;
      line = 0;
      segment_free = seg_free[seg];
      seg_imu.delete();
      seg_points.delete();
      seg_ring.delete();
      while (index < item_kind.size() && item_seg[index] == seg) begin
        int item;
        item = index;
        index++;
        line = item_line[item];
        case (item_kind[item])
          ITEM_IMU: seg_imu.push_back(item);
          ITEM_HDR, ITEM_PT: seg_points.push_back(item);
          ITEM_WR, ITEM_RD, ITEM_RAW: seg_ring.push_back(item);
          ITEM_WAIT: repeat (item_count[item]) core_step();
          ITEM_RESET: apply_reset(item_addr[item], item_ns[item]);
          ITEM_END: reached_end = 1'b1;
          default: ;
        endcase
      end
      run_segment(seg, line);
      if (reached_end) break;
    end

    finish_run();
  end

endmodule
