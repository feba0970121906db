// Host transport driver on one RGMII port
//
// The host asks for write transfers (in data-frame headers or request
// frames), follows the grants in the notify frames from the chip, and sends
// data only inside the granted bytes, with the data pattern of
// wb_transport_pkg. A transfer that hears nothing for query_after is
// queried, which recovers statuses lost to a transmit reset. Usage:
//
//   wb_transport_host #(.PORT(p)) host (.rxc, .rxd, .rx_ctl, .txc, .txd, .tx_ctl);
//   id = host.add_transfer(initiator, tag, length);             // expects a commit
//   id = host.add_transfer(1, 7, 8192, .expected(OFFSET_GAP), .bad_fcs_frame(4));
//   host.probe_unknown_tag(2, 200);   host.pause(20us);   host.enabled = 1;
//   host.any_outcome_open();  host.lose_open();  ok = host.done();
//   host.requests_first = 1;   host.request_sizes = '{13, 16, 7, 12};
//   host.transfers[id].drop_status = 1;  host.transfers[id].hold_query = 1;  host.query_transfer(id);
//   host.probe_query(5, 200, STATE_UNKNOWN);
//
// Checks are counted in evaluated[] and failures[] by the names in
// check_names, for the bench to report.
module wb_transport_host #(
  parameter int  PORT         = 0,
  parameter real START_PHASE  = 0.0,
  parameter bit  EDGE_ALIGNED = 1'b0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  import wb_model_pkg::*;
  import wb_transport_pkg::*;

  wb_rgmii_host #(.START_PHASE(START_PHASE), .EDGE_ALIGNED(EDGE_ALIGNED)) phy (.*);

  localparam logic [47:0] HOST_ADDRESS = 48'h02_00_00_00_01_00 | 48'(PORT);
  localparam logic [47:0] CHIP_ADDRESS = 48'h02_57_42_00_00_00 | 48'(PORT);

  // checks
  localparam int CK_NOTIFY = 0;
  localparam int CK_GRANT  = 1;
  localparam int CK_STATUS = 2;
  localparam int CK_MATCH  = 3;
  localparam int CK_REPLY  = 4;
  localparam int CK_FINAL  = 5;
  localparam int CK_PROBE  = 6;
  localparam int CHECKS    = 7;

  string  check_names [CHECKS] = '{"notify frames well formed",
                                   "grants cumulative, whole pages, within the length",
                                   "every final status as expected",
                                   "every notify names a transfer of this host",
                                   "query replies agree with the host",
                                   "every transfer has its final status",
                                   "unknown tag answered with unknown_tag"};
  longint evaluated [CHECKS];
  longint failures [CHECKS];
  int     messages;

  function automatic void check(int id, bit condition, string message);
    evaluated[id]++;
    if (!condition) begin
      failures[id]++;
      messages++;
      if (messages <= 40)
        $display("%t ERROR host %0d [%s] %s", $realtime, PORT, check_names[id], message);
    end
  endfunction

  class transfer;
    int      initiator;
    int      tag;
    int      length;
    int      granted;
    int      sent;
    int      frames;
    bit      requested;
    int      outcome = PENDING;
    int      expected;
    int      bad_fcs_frame = -1;
    int      lost_frame = -1;
    int      corrupt_frame = -1;
    int      withhold;            // bytes at the end never sent
    bit      drop_status;         // the final status is lost on the way in
    bit      hold_query;          // no query until query_transfer()
    int      reply_code = -1;     // last query reply
    int      reply_value;
    realtime requested_time;
    realtime final_time;
    realtime last_news;
    realtime query_time;
    realtime ready_time;          // since when granted data waits to be sent
  endclass

  transfer transfers [$];
  int      waiting [$];            // ids not yet requested
  int      open_ids [$];           // requested, no final status
  int      probes [$];             // {initiator, tag} of unknown-tag probes not yet answered
  int      probes_to_send [$];
  int      query_probes [$];       // {initiator, tag} queried, not yet answered
  int      query_probes_to_send [$];
  int      probe_replies [int];    // {initiator, tag} to {state, value[15:0]}

  bit      enabled;
  int      max_open = 8;
  bit      in_turn;                // one frame of each transfer with granted data in turn
  bit      requests_first;         // every request frame ahead of any data
  int      request_sizes [$];      // entries of the next request frames, 16 once empty
  realtime query_after = 100us;
  realtime hold_until;
  bit      verbose;

  // figures
  longint  payload_committed;
  longint  wire_bytes;
  longint  data_frames;
  longint  request_frames;
  longint  query_frames;
  longint  notify_frames;
  longint  bad_fcs_frames;
  longint  grants;
  longint  statuses_dropped;
  realtime first_data_time = -1;
  realtime last_commit_time;
  event    news;

  initial verbose = $test$plusargs("host_verbose");

  // ---------------------------------------------------------------------
  // bench side

  function automatic int add_transfer(int initiator, int tag, int length, int expected = 0,
                                      int bad_fcs_frame = -1, int lost_frame = -1,
                                      int corrupt_frame = -1);
    transfer item = new();
    item.initiator     = initiator;
    item.tag           = tag;
    item.length        = length;
    item.expected      = expected;
    item.bad_fcs_frame = bad_fcs_frame;
    item.lost_frame    = lost_frame;
    item.corrupt_frame = corrupt_frame;
    transfers.push_back(item);
    waiting.push_back(transfers.size() - 1);
    return transfers.size() - 1;
  endfunction

  function automatic void probe_unknown_tag(int initiator, int tag);
    probes_to_send.push_back(initiator * 256 + tag);
  endfunction

  // A query for a name the host has no open transfer under. The reply goes to
  // probe_replies for the bench to judge.
  function automatic void probe_query(int initiator, int tag);
    query_probes_to_send.push_back(initiator * 256 + tag);
  endfunction

  // queries a transfer at the next chance, also one held back by hold_query
  function automatic void query_transfer(int id);
    transfers[id].hold_query = 1'b0;
    transfers[id].last_news  = -1s;
    transfers[id].query_time = -1s;
  endfunction

  function automatic void pause(realtime duration);
    hold_until = $realtime + duration;
  endfunction

  // Transfers now open may end either way, as after a reset behind the port.
  function automatic void any_outcome_open();
    foreach (open_ids[i])
      transfers[open_ids[i]].expected = ANY;
  endfunction

  function automatic void any_outcome_all();
    foreach (transfers[i])
      if (transfers[i].outcome == PENDING)
        transfers[i].expected = ANY;
  endfunction

  // A core reset discards every open transfer without a status.
  function automatic void lose_open();
    while (open_ids.size() > 0)
      finish(open_ids[0], LOST);
  endfunction

  function automatic bit done();
    return waiting.size() == 0 && open_ids.size() == 0 && probes.size() == 0 && probes_to_send.size() == 0;
  endfunction

  function automatic int outcome_of(int id);
    return transfers[id].outcome;
  endfunction

  function automatic int granted_of(int id);
    return transfers[id].granted;
  endfunction

  function automatic int reply_code_of(int id);
    return transfers[id].reply_code;
  endfunction

  function automatic int reply_value_of(int id);
    return transfers[id].reply_value;
  endfunction

  // final status dropped on arrival, no query until query_transfer()
  function automatic void lose_status(int id);
    transfers[id].drop_status = 1'b1;
    transfers[id].hold_query  = 1'b1;
  endfunction

  function automatic void hold_back(int id, int bytes);
    transfers[id].withhold = bytes;
  endfunction

  function automatic int count_outcome(int outcome);
    int total = 0;
    foreach (transfers[i])
      if (transfers[i].outcome == outcome)
        total++;
    return total;
  endfunction

  function automatic void final_check();
    foreach (transfers[i])
      check(CK_FINAL, transfers[i].outcome != PENDING,
            $sformatf("initiator %0d tag %0d (%0d bytes): no final status, %0d granted, %0d sent",
                      transfers[i].initiator, transfers[i].tag, transfers[i].length, transfers[i].granted,
                      transfers[i].sent));
    foreach (probes[i])
      check(CK_PROBE, 1'b0, $sformatf("no answer to the probe of initiator %0d tag %0d", probes[i] / 256,
                                      probes[i] % 256));

  endfunction

  function automatic real payload_rate();
    if (first_data_time < 0 || last_commit_time <= first_data_time)
      return 0.0;
    return payload_committed * 8.0 / ((last_commit_time - first_data_time) / 1ns);
  endfunction

  // Payload between the first and the last commit, which leaves out the
  // request and grant before the first data and the status after the last
  function automatic real steady_rate();
    realtime first = -1;
    realtime last = -1;
    longint  bytes;
    foreach (transfers[i])
      if (transfers[i].outcome == 0) begin
        if (first < 0 || transfers[i].final_time < first)
          first = transfers[i].final_time;
        if (transfers[i].final_time > last)
          last = transfers[i].final_time;
        bytes += transfers[i].length;
      end
    foreach (transfers[i])
      if (transfers[i].outcome == 0 && transfers[i].final_time == first) begin
        bytes -= transfers[i].length;
        break;
      end
    if (last <= first)
      return 0.0;
    return bytes * 8.0 / ((last - first) / 1ns);
  endfunction

  // ---------------------------------------------------------------------
  // frames to the chip

  function automatic octets_t header(byte unsigned frame_type, int count, int request_id, int initiator,
                                     int tag, int offset, int length);
    octets_t frame;
    for (int i = 5; i >= 0; i--) frame.push_back(CHIP_ADDRESS[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_ADDRESS[8*i +: 8]);
    frame.push_back(ETHERTYPE[15:8]);
    frame.push_back(ETHERTYPE[7:0]);
    frame.push_back(8'h10 | frame_type);
    frame.push_back(8'(count));
    frame.push_back(request_id >= 0 ? 8'h80 : 8'h00);
    frame.push_back(8'(initiator << 4));
    frame.push_back(8'(tag));
    frame.push_back(8'(offset >> 16));
    frame.push_back(8'(offset >> 8));
    frame.push_back(8'(offset));
    frame.push_back(8'(length >> 8));
    frame.push_back(8'(length));
    repeat (6) frame.push_back(8'h00);
    if (request_id >= 0)
      append_entry(frame, transfers[request_id].initiator, transfers[request_id].tag,
                   transfers[request_id].length);
    else
      repeat (8) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic void append_entry(ref octets_t frame, input int initiator, input int tag, input int length);
    frame.push_back(8'(initiator << 4));
    frame.push_back(8'(tag));
    frame.push_back(8'(length >> 16));
    frame.push_back(8'(length >> 8));
    frame.push_back(8'(length));
    repeat (3) frame.push_back(8'h00);
  endfunction

  function automatic void pad(ref octets_t frame);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endfunction

  function automatic int find_open(int initiator, int tag);
    foreach (open_ids[i])
      if (transfers[open_ids[i]].initiator == initiator && transfers[open_ids[i]].tag == tag)
        return open_ids[i];
    return -1;
  endfunction

  // the latest transfer with this name, open or not
  function automatic int find_latest(int initiator, int tag);
    for (int i = transfers.size() - 1; i >= 0; i--)
      if (transfers[i].requested && transfers[i].initiator == initiator && transfers[i].tag == tag)
        return i;
    return -1;
  endfunction

  // The simulator may evaluate both sides of &&, so an empty queue is tested first.
  function automatic bit can_request();
    if (waiting.size() == 0)
      return 1'b0;
    return open_ids.size() < max_open && find_open(transfers[waiting[0]].initiator, transfers[waiting[0]].tag) < 0;
  endfunction

  function automatic int take_request();
    int id = waiting.pop_front();
    transfers[id].requested      = 1'b1;
    transfers[id].requested_time = $realtime;
    transfers[id].last_news      = $realtime;
    open_ids.push_back(id);
    return id;
  endfunction

  function automatic int sendable(transfer item);
    return item.granted < item.length - item.withhold ? item.granted : item.length - item.withhold;
  endfunction

  // Granted data goes out in the order it was granted, a whole grant at a
  // time, so no granted transfer waits behind later ones for its data
  // timeout. Taking the transfers in request order instead starved the last
  // ones of a long 128 KB stream until the engine timed them out.
  function automatic int next_data();
    int      pick = -1;
    realtime oldest;
    foreach (open_ids[i]) begin
      transfer item = transfers[open_ids[i]];
      if (sendable(item) > item.sent && (pick < 0 || item.ready_time < oldest)) begin
        pick   = open_ids[i];
        oldest = item.ready_time;
      end
    end
    return pick;
  endfunction

  task automatic transmit(octets_t frame, bit bad_fcs = 1'b0);
    pad(frame);
    wire_bytes += frame.size() + 24;
    phy.send_frame(frame, .bad_fcs(bad_fcs));
  endtask

  task automatic send_data(int id);
    transfer item = transfers[id];
    octets_t frame;
    int      length = sendable(item) - item.sent;
    int      index = item.frames;
    int      request_id = -1;
    bit      faulty = index == item.bad_fcs_frame || index == item.lost_frame || index == item.corrupt_frame;

    if (length > MAX_PAYLOAD)
      length = MAX_PAYLOAD;
    if (!faulty && can_request())
      request_id = take_request();
    frame = header(DATA_FRAME, 0, request_id, item.initiator, item.tag, item.sent, length);
    for (int offset = item.sent; offset < item.sent + length; offset++)
      frame.push_back(pattern_byte(PORT, item.initiator, item.tag, offset));
    if (index == item.corrupt_frame)
      frame[38 + length / 2] ^= 8'h40;

    if (first_data_time < 0)
      first_data_time = $realtime;
    item.frames++;
    item.sent += length;
    if (in_turn)
      item.ready_time = $realtime;
    data_frames++;
    if (verbose)
      $display("%t host %0d: data initiator %0d tag %0d offset %0d length %0d%s", $realtime, PORT,
               item.initiator, item.tag, item.sent - length, length,
               index == item.lost_frame ? " (lost)" : index == item.bad_fcs_frame ? " (bad FCS)" : "");
    if (index == item.lost_frame)
      return;
    if (index == item.bad_fcs_frame)
      bad_fcs_frames++;
    transmit(frame, index == item.bad_fcs_frame);
  endtask

  task automatic send_requests();
    octets_t frame;
    int      ids [$];
    int      entries = request_sizes.size() > 0 ? request_sizes.pop_front() : MAX_ENTRIES;
    while (ids.size() < entries && can_request())
      ids.push_back(take_request());
    frame = header(REQUEST_FRAME, ids.size(), -1, 0, 0, 0, 0);
    foreach (ids[i])
      append_entry(frame, transfers[ids[i]].initiator, transfers[ids[i]].tag, transfers[ids[i]].length);
    request_frames++;
    if (verbose)
      $display("%t host %0d: request frame with %0d entries", $realtime, PORT, ids.size());
    transmit(frame);
  endtask

  // A request frame queued on the pins at once, for an access in the first
  // cycle after a reset. The host must be paused and its pins idle.
  function automatic void request_now(int id);
    octets_t frame;
    foreach (waiting[i])
      if (waiting[i] == id) begin
        waiting.delete(i);
        break;
      end
    transfers[id].requested      = 1'b1;
    transfers[id].requested_time = $realtime;
    transfers[id].last_news      = $realtime;
    open_ids.push_back(id);
    frame = header(REQUEST_FRAME, 1, -1, 0, 0, 0, 0);
    append_entry(frame, transfers[id].initiator, transfers[id].tag, transfers[id].length);
    pad(frame);
    wire_bytes += frame.size() + 24;
    request_frames++;
    phy.queue_frame(frame);
  endfunction

  // every transfer not yet final is dropped, as by a core reset
  function automatic void lose_all();
    while (waiting.size() > 0) begin
      int id = waiting.pop_front();
      transfers[id].expected = ANY;
      transfers[id].outcome  = LOST;
    end
    foreach (open_ids[i])
      transfers[open_ids[i]].expected = ANY;
    lose_open();
  endfunction

  task automatic send_probe();
    octets_t frame;
    int      name = probes_to_send.pop_front();
    frame = header(DATA_FRAME, 0, -1, name / 256, name % 256, 0, 64);
    for (int offset = 0; offset < 64; offset++)
      frame.push_back(pattern_byte(PORT, name / 256, name % 256, offset));
    probes.push_back(name);
    transmit(frame);
  endtask

  function automatic bit query_due(output int ids [$]);
    ids.delete();
    foreach (open_ids[i]) begin
      transfer item = transfers[open_ids[i]];
      if (!item.hold_query && $realtime - item.last_news >= query_after && $realtime - item.query_time >= query_after
          && ids.size() < MAX_ENTRIES)
        ids.push_back(open_ids[i]);
    end
    return ids.size() > 0;
  endfunction

  task automatic send_queries(int ids [$]);
    octets_t frame;
    frame = header(QUERY_FRAME, ids.size(), -1, 0, 0, 0, 0);
    foreach (ids[i]) begin
      append_entry(frame, transfers[ids[i]].initiator, transfers[ids[i]].tag, 0);
      transfers[ids[i]].query_time = $realtime;
    end
    query_frames++;
    if (verbose)
      $display("%t host %0d: query frame with %0d entries", $realtime, PORT, ids.size());
    transmit(frame);
  endtask

  task automatic send_query_probes();
    octets_t frame;
    int      names [$];
    while (names.size() < MAX_ENTRIES && query_probes_to_send.size() > 0)
      names.push_back(query_probes_to_send.pop_front());
    frame = header(QUERY_FRAME, names.size(), -1, 0, 0, 0, 0);
    foreach (names[i]) begin
      append_entry(frame, names[i] / 256, names[i] % 256, 0);
      query_probes.push_back(names[i]);
    end
    query_frames++;
    transmit(frame);
  endtask

  initial begin
    int id;
    int query_ids [$];
    wait (enabled);
    forever begin
      if (!enabled || $realtime < hold_until) begin
        #(200ns);
        continue;
      end
      id = next_data();
      if (probes_to_send.size() > 0)
        send_probe();
      else if (query_probes_to_send.size() > 0)
        send_query_probes();
      else if (requests_first && can_request())
        send_requests();
      else if (id >= 0)
        send_data(id);
      else if (query_due(query_ids))
        send_queries(query_ids);
      else if (can_request())
        send_requests();
      else
        #(200ns);
    end
  end

  // ---------------------------------------------------------------------
  // notify frames from the chip

  function automatic void finish(int id, int outcome);
    transfer item = transfers[id];
    item.outcome    = outcome;
    item.final_time = $realtime;
    foreach (open_ids[i])
      if (open_ids[i] == id) begin
        open_ids.delete(i);
        break;
      end
    if (outcome == 0) begin
      payload_committed += item.length;
      last_commit_time = $realtime;
    end
    if (outcome != LOST)
      check(CK_STATUS, item.expected == ANY || item.expected == outcome,
            $sformatf("initiator %0d tag %0d (%0d bytes) ended %s, expected %s", item.initiator, item.tag,
                      item.length, code_name(outcome),
                      code_name(item.expected)));
    else
      check(CK_STATUS, item.expected == ANY,
            $sformatf("initiator %0d tag %0d (%0d bytes) lost, expected %s", item.initiator, item.tag,
                      item.length, code_name(item.expected)));
    if (verbose)
      $display("%t host %0d: initiator %0d tag %0d final %0d", $realtime, PORT, item.initiator, item.tag, outcome);
  endfunction

  function automatic void take_entry(int kind, int initiator, int tag, int code, int value);
    int id = find_open(initiator, tag);

    if (kind == REPLY)
      foreach (query_probes[i])
        if (query_probes[i] == initiator * 256 + tag) begin
          probe_replies[query_probes[i]] = code * 65536 + (value > 65535 ? 65535 : value);
          query_probes.delete(i);
          return;
        end

    if (kind == ERROR && code == UNKNOWN_TAG) begin
      foreach (probes[i])
        if (probes[i] == initiator * 256 + tag) begin
          check(CK_PROBE, value == 0, $sformatf("unknown_tag value %0d", value));
          probes.delete(i);
          return;
        end
      // data that was already in flight when its transfer ended
      if (id < 0) begin
        int latest = find_latest(initiator, tag);
        check(CK_MATCH, latest >= 0 && transfers[latest].outcome > 0,
              $sformatf("unknown_tag for initiator %0d tag %0d", initiator, tag));
        return;
      end
    end

    if (id < 0) begin
      int latest = find_latest(initiator, tag);
      // a reply to a query that crossed the final status
      if (kind == REPLY && latest >= 0) begin
        check(CK_REPLY, code == STATE_COMMITTED ? transfers[latest].outcome == 0
                        : code == STATE_ABORTED ? transfers[latest].outcome != 0 : code == STATE_UNKNOWN,
              $sformatf("initiator %0d tag %0d ended %s, a later reply says state %0d", initiator, tag,
                        code_name(transfers[latest].outcome), code));
        return;
      end
      // a status lost to a reset can arrive after the query answered it
      check(CK_MATCH, latest >= 0 && transfers[latest].expected == ANY,
            $sformatf("notify kind %0d code %0d value %0d for initiator %0d tag %0d, which is not open",
                      kind, code, value, initiator, tag));
      return;
    end

    if ((kind == COMMITTED || kind == ERROR) && transfers[id].drop_status) begin
      transfers[id].drop_status = 1'b0;
      statuses_dropped++;
      if (verbose)
        $display("%t host %0d: status kind %0d code %0d of initiator %0d tag %0d dropped", $realtime, PORT, kind,
                 code, initiator, tag);
      return;
    end
    if (kind == REPLY) begin
      transfers[id].reply_code  = code;
      transfers[id].reply_value = value;
    end

    transfers[id].last_news = $realtime;
    case (kind)
      GRANT: begin
        transfer item = transfers[id];
        grants++;
        check(CK_GRANT, value > item.granted && value <= item.length
                        && (value % PAGE_BYTES == 0 || value == item.length),
              $sformatf("initiator %0d tag %0d: grant %0d after %0d, length %0d", initiator, tag, value,
                        item.granted, item.length));
        if (value > item.granted && value <= item.length) begin
          if (item.granted == item.sent)
            item.ready_time = $realtime;
          item.granted = value;
        end
      end
      COMMITTED: begin
        check(CK_STATUS, value == transfers[id].length && transfers[id].sent == transfers[id].length,
              $sformatf("initiator %0d tag %0d committed with value %0d after %0d of %0d bytes sent",
                        initiator, tag, value, transfers[id].sent, transfers[id].length));
        finish(id, 0);
      end
      ERROR: begin
        check(CK_STATUS, value == (code == UNKNOWN_TAG ? 0 : transfers[id].length),
              $sformatf("initiator %0d tag %0d: %s with value %0d, length %0d", initiator, tag,
                        code_name(code), value, transfers[id].length));
        finish(id, code);
      end
      REPLY: begin
        transfer item = transfers[id];
        case (code)
          STATE_COMMITTED: finish(id, 0);
          STATE_ABORTED:   finish(id, ABORTED);
          STATE_UNKNOWN: begin
            check(CK_REPLY, item.expected == ANY,
                  $sformatf("initiator %0d tag %0d queried as not known", initiator, tag));
            finish(id, LOST);
          end
          STATE_RECEIVING: begin
            check(CK_REPLY, value >= item.granted && value <= item.length,
                  $sformatf("initiator %0d tag %0d queried with %0d bytes granted, host has %0d", initiator,
                            tag, value, item.granted));
            if (value > item.granted && value <= item.length) begin
              if (item.granted == item.sent)
                item.ready_time = $realtime;
              item.granted = value;
            end
          end
          STATE_WAITING, STATE_RECEIVED:
            check(CK_REPLY, value == item.length,
                  $sformatf("initiator %0d tag %0d reply state %0d value %0d", initiator, tag, code, value));
          default:
            check(CK_REPLY, 1'b0, $sformatf("initiator %0d tag %0d reply state %0d", initiator, tag, code));
        endcase
      end
      default:
        check(CK_NOTIFY, 1'b0, $sformatf("notify kind %0d", kind));
    endcase
  endfunction

  function automatic void take_notify(rgmii_capture capture);
    octets_t     data = capture.data;
    string       trouble = phy.problems(capture, phy.speed);
    logic [47:0] destination;
    logic [47:0] source;
    int          count;

    notify_frames++;
    check(CK_NOTIFY, trouble == "", trouble);
    if (data.size() < 60) begin
      check(CK_NOTIFY, 1'b0, $sformatf("frame of %0d bytes", data.size()));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      destination = {destination[39:0], data[i]};
      source      = {source[39:0], data[6 + i]};
    end
    count = data[15];
    check(CK_NOTIFY, destination == HOST_ADDRESS && source == CHIP_ADDRESS
                     && {data[12], data[13]} == ETHERTYPE && data[14] == (8'h10 | NOTIFY_FRAME)
                     && count >= 1 && count <= MAX_ENTRIES && data.size() >= 38 + 8 * count,
          $sformatf("notify header: to %h from %h type %02x%02x version %02x count %0d, %0d bytes",
                    destination, source, data[12], data[13], data[14], count, data.size()));
    if (data[14] != (8'h10 | NOTIFY_FRAME) || data.size() < 38 + 8 * count)
      return;
    for (int i = 16; i < 38; i++)
      if (data[i] != 0) begin
        check(CK_NOTIFY, 1'b0, $sformatf("notify header byte %0d is %02x", i - 14, data[i]));
        break;
      end
    for (int entry = 0; entry < count; entry++) begin
      int base = 38 + 8 * entry;
      if (verbose)
        $display("%t host %0d: notify kind %0d initiator %0d tag %0d code %0d value %0d", $realtime, PORT,
                 data[base], data[base + 1] >> 4, data[base + 2], data[base + 3],
                 {data[base + 4], data[base + 5], data[base + 6], data[base + 7]});
      take_entry(data[base], data[base + 1] >> 4, data[base + 2], data[base + 3],
                 {data[base + 4], data[base + 5], data[base + 6], data[base + 7]});
    end
    -> news;
  endfunction

  initial begin
    rgmii_capture capture;
    bit           found;
    forever begin
      phy.get_frame(capture, 1ms, found);
      if (found)
        take_notify(capture);
    end
  end

endmodule
