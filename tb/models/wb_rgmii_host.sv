// RGMII host model: the PHY side of one host port, at the pins
//
// The model sends frames to the chip on RXC, RXD and RX_CTL from its own
// clock, and decodes what the chip sends on TXC, TXD and TX_CTL. Usage:
//
//   wb_rgmii_host host (.rxc, .rxd, .rx_ctl, .txc, .txd, .tx_ctl);
//   host.set_speed(100);  host.set_ppm(-100.0);
//   host.send_frame(wb_model_pkg::ethernet_frame(64, 1));   // returns when sent
//   host.queue_frame(frame, .bad_fcs(1));                  // returns at once
//   host.wait_idle();  host.stop_clock();  host.flush();  host.start_clock();
//   host.get_frame(capture, 100us, found);  problems = host.problems(capture);
//
// Frames are given without preamble and FCS. Receive data is centred between
// the RXC edges, as from a PHY with its clock delay on, or with EDGE_ALIGNED
// changes with each RXC edge, as from a PHY with its clock delay off.
// Transmit pins are sampled SAMPLE_DELAY after each TXC edge, as a PHY with
// its internal delay would, and the speed of each transmitted frame is taken
// from the TXC period.
module wb_rgmii_host #(
  parameter int  START_SPEED  = 1000,   // Mb/s
  parameter real START_PHASE  = 0.0,    // ns before the first RXC edge
  parameter real SAMPLE_DELAY = 2.0,    // ns after a TXC edge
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

  // ---------------------------------------------------------------------
  // receive clock and symbols towards the chip

  typedef struct packed {
    logic [3:0] rise_data;
    logic [3:0] fall_data;
    logic       dv;
    logic       er;
  } symbol_t;

  localparam symbol_t IDLE = '0;

  symbol_t symbols [$];
  symbol_t current = IDLE;
  int      speed = START_SPEED;
  real     ppm;
  bit      running = 1'b1;
  bit      stop_request;
  bit      stop_high;
  longint  cycles;              // RXC rising edges since time 0
  longint  frames_sent;
  realtime last_rise;           // time of the latest RXC rising edge
  realtime last_fall;
  event    symbol_taken;

  function automatic realtime period();
    real nominal = speed == 1000 ? 8.0 : speed == 100 ? 40.0 : 400.0;
    return nominal * (1.0 + ppm * 1.0e-6) * 1ns;
  endfunction

  // Delays are counted in whole ticks of the time precision, the way the
  // simulator rounds each delay. The scale is kept after the first call,
  // because the power is a library call and the clocks ask for it at every
  // edge.
  real tick_scale;

  function automatic real ticks_per_unit();
    if (tick_scale == 0.0)
      tick_scale = 10.0 ** ($timeunit - $timeprecision);
    return tick_scale;
  endfunction

  function automatic longint to_ticks(realtime value);
    return longint'(value * ticks_per_unit());
  endfunction

  function automatic realtime from_ticks(longint ticks);
    return ticks / ticks_per_unit();
  endfunction

  // When the falling-edge nibble equals the one on the pins, the quarter
  // point between the edges would change nothing, so it is merged into one
  // wait, because every time step costs an evaluation of the whole design.
  // The quarter is a whole number of ticks, so the merged wait ends where the
  // two separate waits would.
  //
  // Each cycle takes a whole number of ticks, chosen so that the edges follow
  // the ideal clock with its ppm offset; a quarter rounded alone would lose
  // any offset below half a tick a quarter (about 250 ppm at 1000 Mb/s).
  real    ideal_ticks;
  longint emitted_ticks;

  initial begin
    rxc    = 1'b0;
    rxd    = '0;
    rx_ctl = 1'b0;
    #(START_PHASE * 1ns);
    forever begin
      realtime quarter;
      realtime last_quarter;
      longint  cycle_ticks;

      // a stop leaves RXC low here, or high after the rising edge
      if (stop_request && !stop_high) begin
        running = 1'b0;
        wait (!stop_request);
        running = 1'b1;
      end

      ideal_ticks   = ideal_ticks + period() * ticks_per_unit();
      cycle_ticks   = longint'(ideal_ticks) - emitted_ticks;
      emitted_ticks = emitted_ticks + cycle_ticks;
      quarter       = from_ticks(cycle_ticks / 4);
      last_quarter  = from_ticks(cycle_ticks - 3 * (cycle_ticks / 4));
      if (EDGE_ALIGNED) begin
        current = symbols.size() > 0 ? symbols.pop_front() : IDLE;
        rxd     = current.rise_data;
        rx_ctl  = current.dv;
        -> symbol_taken;
      end
      rxc       = 1'b1;
      last_rise = $realtime;
      cycles++;

      if (stop_request && stop_high) begin
        running = 1'b0;
        wait (!stop_request);
        running = 1'b1;
      end

      // Edge-aligned data changes in the time steps of the RXC edges, so a
      // cycle costs two time steps.
      if (EDGE_ALIGNED) begin
        #(from_ticks(cycle_ticks / 2));
        rxd       = current.fall_data;
        rx_ctl    = current.dv ^ current.er;
        rxc       = 1'b0;
        last_fall = $realtime;
        #(from_ticks(cycle_ticks - cycle_ticks / 2));
        continue;
      end

      if (rxd == current.fall_data && rx_ctl == (current.dv ^ current.er))
        #(2 * quarter);
      else begin
        #(quarter);
        rxd    = current.fall_data;
        rx_ctl = current.dv ^ current.er;
        #(quarter);
      end
      rxc       = 1'b0;
      last_fall = $realtime;
      #(quarter);
      current = symbols.size() > 0 ? symbols.pop_front() : IDLE;
      rxd     = current.rise_data;
      rx_ctl  = current.dv;
      -> symbol_taken;
      #(last_quarter);
    end
  end

  // Mb/s: 1000, 100 or 10. Takes effect at the next RXC cycle, so change it
  // only while no frame is queued.
  task automatic set_speed(int mbps);
    if (mbps != 1000 && mbps != 100 && mbps != 10)
      $fatal(1, "wb_rgmii_host: no speed %0d Mb/s", mbps);
    speed = mbps;
  endtask

  // receive clock offset from nominal in parts per million
  task automatic set_ppm(real offset);
    ppm = offset;
  endtask

  // RXC stops low (or high) at its next such phase. Queued symbols wait.
  task automatic stop_clock(bit high = 1'b0);
    stop_high    = high;
    stop_request = 1'b1;
    wait (!running);
  endtask

  task automatic start_clock();
    stop_request = 1'b0;
    wait (running);
  endtask

  // Drops every queued symbol and drives RX_DV low at once
  task automatic flush();
    symbols.delete();
    current = IDLE;
    rxd     = '0;
    rx_ctl  = 1'b0;
  endtask

  task automatic wait_idle();
    while (symbols.size() > 0)
      @(symbol_taken);
    @(symbol_taken);
  endtask

  // idle for this many byte times
  task automatic idle(int bytes);
    repeat (speed == 1000 ? bytes : 2 * bytes)
      symbols.push_back(IDLE);
    wait_idle();
  endtask

  function automatic void push_byte(byte unsigned value, bit dv, bit er);
    if (speed == 1000)
      symbols.push_back('{rise_data: value[3:0], fall_data: value[7:4], dv: dv, er: er});
    else begin
      symbols.push_back('{rise_data: value[3:0], fall_data: value[3:0], dv: dv, er: er});
      symbols.push_back('{rise_data: value[7:4], fall_data: value[7:4], dv: dv, er: er});
    end
  endfunction

  // Queues one frame with preamble, SFD, FCS and the gap after it.
  //   add_fcs       0 sends `frame` as it is after the SFD
  //   bad_fcs       flips the lowest bit of the FCS
  //   preamble      0x55 bytes before the SFD
  //   bad_preamble  makes the last preamble byte 0x57
  //   bad_sfd       sends 0xC5 in place of 0xD5
  //   error_at      asserts RX_ER with RX_DV on this byte after the SFD
  //   preamble_error asserts RX_ER on the first preamble byte
  //   lone_nibble   ends the frame with half a byte (10 and 100 Mb/s)
  //   gap           byte times with RX_DV low after the frame
  function automatic void queue_frame(octets_t frame, bit add_fcs = 1'b1, bit bad_fcs = 1'b0,
                                      int preamble = 7, bit bad_preamble = 1'b0, bit bad_sfd = 1'b0,
                                      int error_at = -1, bit preamble_error = 1'b0,
                                      bit lone_nibble = 1'b0, int gap = 12);
    octets_t body = frame;
    if (add_fcs)
      append_fcs(body);
    if (bad_fcs)
      body[$] ^= 8'h01;

    for (int i = 0; i < preamble; i++)
      push_byte(bad_preamble && i == preamble - 1 ? 8'h57 : 8'h55, 1'b1, preamble_error && i == 0);
    push_byte(bad_sfd ? 8'hC5 : 8'hD5, 1'b1, 1'b0);
    foreach (body[i])
      push_byte(body[i], 1'b1, i == error_at);
    if (lone_nibble && speed != 1000)
      symbols.push_back('{rise_data: 4'hA, fall_data: 4'hA, dv: 1'b1, er: 1'b0});

    repeat (speed == 1000 ? gap : 2 * gap)
      symbols.push_back(IDLE);
    frames_sent++;
  endfunction

  task automatic send_frame(octets_t frame, bit add_fcs = 1'b1, bit bad_fcs = 1'b0,
                            int preamble = 7, bit bad_preamble = 1'b0, bit bad_sfd = 1'b0,
                            int error_at = -1, bit preamble_error = 1'b0,
                            bit lone_nibble = 1'b0, int gap = 12);
    queue_frame(frame, add_fcs, bad_fcs, preamble, bad_preamble, bad_sfd, error_at,
                preamble_error, lone_nibble, gap);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // transmit pins from the chip

  rgmii_capture captures [$];
  event         frame_captured;
  longint       frames_seen;
  longint       pin_errors;           // TXC period and nibble repeat
  realtime      tx_rise;
  realtime      tx_previous_rise;
  realtime      tx_period;
  int           tx_speed;
  bit           in_frame;
  bit           clock_gap;            // TXC stopped since the last frame
  int           idle_nibbles;
  octets_t      frame_bytes;
  logic [3:0]   nibbles [$];
  bit           frame_error;
  realtime      frame_start;
  int           frame_speed;
  int           frame_gap;

  function automatic void pin_error(string message);
    pin_errors++;
    if (pin_errors <= 20)
      $display("%t wb_rgmii_host %m: %s", $realtime, message);
  endfunction

  function automatic void finish_frame();
    rgmii_capture capture = new();
    octets_t      bytes;
    int           index;

    if (frame_speed == 1000)
      bytes = frame_bytes;
    else begin
      for (int i = 0; i + 1 < nibbles.size(); i += 2)
        bytes.push_back({nibbles[i + 1], nibbles[i]});
      capture.odd_nibble = nibbles.size() % 2 == 1;
    end

    while (index < bytes.size() && bytes[index] == 8'h55)
      index++;
    capture.preamble = index;
    capture.sfd_ok   = index < bytes.size() && bytes[index] == 8'hD5;
    for (int i = index + 1; i < bytes.size(); i++)
      capture.data.push_back(bytes[i]);
    capture.fcs_ok = capture.data.size() >= 4 && crc32_residue(capture.data) == CRC32_RESIDUE;
    if (capture.data.size() >= 4)
      repeat (4) void'(capture.data.pop_back());

    capture.tx_error   = frame_error;
    capture.gap        = frame_gap;
    capture.speed      = frame_speed;
    capture.start_time = frame_start;
    capture.end_time   = $realtime;
    captures.push_back(capture);
    frames_seen++;
    in_frame     = 1'b0;
    idle_nibbles = 0;
    clock_gap    = 1'b0;
    -> frame_captured;
  endfunction

  // The pins are read SAMPLE_DELAY after each TXC edge, but the value is
  // taken later, at the next pin change or TXC edge, from the pins as they
  // stood since the change before. A sample point of its own would be a time
  // step, and every time step costs an evaluation of the whole design.
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;
  logic [4:0] pins = '0;              // {tx_ctl, txd} since their last change
  bit         sample_pending;
  bit         sample_fall;
  realtime    sample_time;

  function automatic void decode_cycle();
    // speed from the TXC period; a pause of more than two slow periods is a stop
    tx_period = tx_rise - tx_previous_rise;
    if (tx_previous_rise == 0 || tx_period > 800ns) begin
      clock_gap = 1'b1;
      if (in_frame)
        finish_frame();
      return;
    end
    if (tx_period > 7.9ns && tx_period < 8.1ns)
      tx_speed = 1000;
    else if (tx_period > 39.6ns && tx_period < 40.4ns)
      tx_speed = 100;
    else if (tx_period > 396ns && tx_period < 404ns)
      tx_speed = 10;
    else begin
      // one odd period is allowed where the speed changes between frames
      if (in_frame)
        pin_error($sformatf("TXC period %0t fits no speed", tx_period));
      return;
    end

    if (rise_ctl) begin
      if (!in_frame) begin
        in_frame    = 1'b1;
        frame_start = tx_rise;
        frame_speed = tx_speed;
        frame_gap   = clock_gap ? -1 : idle_nibbles / 2;
        frame_error = 1'b0;
        frame_bytes.delete();
        nibbles.delete();
      end
      if (tx_speed != frame_speed)
        pin_error("TXC period changed inside a frame");
      if (rise_ctl ^ fall_ctl)
        frame_error = 1'b1;
      if (frame_speed == 1000)
        frame_bytes.push_back({fall_data, rise_data});
      else begin
        nibbles.push_back(rise_data);
        if (fall_data != rise_data)
          pin_error($sformatf("nibble %h not held through the TXC period (%h)", rise_data, fall_data));
      end
    end else begin
      if (in_frame)
        finish_frame();
      idle_nibbles += tx_speed == 1000 ? 2 : 1;
      if (fall_ctl)
        pin_error("TX_ER without TX_EN");
    end
  endfunction

  function automatic void take_sample();
    sample_pending = 1'b0;
    if (!sample_fall) begin
      rise_data = pins[3:0];
      rise_ctl  = pins[4];
    end else begin
      fall_data = pins[3:0];
      fall_ctl  = pins[4];
      decode_cycle();
    end
  endfunction

  function automatic void sample_after(bit fall);
    if (sample_pending)
      take_sample();
    sample_pending = 1'b1;
    sample_fall    = fall;
    sample_time    = $realtime + SAMPLE_DELAY * 1ns;
  endfunction

  initial
    forever begin
      @(txd or tx_ctl);
      if (sample_pending && $realtime > sample_time)
        take_sample();
      pins = {tx_ctl, txd};
    end

  initial begin
    clock_gap = 1'b1;
    forever begin
      @(posedge txc);
      if (sample_pending)
        take_sample();
      tx_previous_rise = tx_rise;
      tx_rise          = $realtime;
      sample_after(1'b0);
      @(negedge txc);
      sample_after(1'b1);
    end
  end

  // A frame whose TXC stops is closed here, because the decoder waits for
  // edges that may not come.
  always #(500ns) begin
    if (sample_pending && sample_fall && $realtime > sample_time)
      take_sample();
    if (in_frame && $realtime - tx_rise > 1000ns)
      finish_frame();
  end

  // next transmitted frame, waiting up to `timeout`
  task automatic get_frame(output rgmii_capture capture, input realtime timeout, output bit found);
    realtime limit = $realtime + timeout;
    while (captures.size() == 0 && $realtime < limit)
      #(100ns);
    found   = captures.size() > 0;
    capture = found ? captures.pop_front() : null;
  endtask

  // What a well-formed transmitted frame breaks, empty when none
  function automatic string problems(rgmii_capture capture, int expected_speed = 0);
    string text = "";
    if (capture.preamble != 7)
      text = {text, $sformatf("preamble of %0d bytes; ", capture.preamble)};
    if (!capture.sfd_ok)
      text = {text, "no SFD; "};
    if (!capture.fcs_ok)
      text = {text, "bad FCS; "};
    if (capture.data.size() < 60)
      text = {text, $sformatf("%0d bytes before the FCS; ", capture.data.size())};
    if (capture.tx_error)
      text = {text, "TX_ER asserted; "};
    if (capture.odd_nibble)
      text = {text, "odd nibble count; "};
    if (capture.gap >= 0 && capture.gap < 12)
      text = {text, $sformatf("gap of %0d byte times; ", capture.gap)};
    if (expected_speed != 0 && capture.speed != expected_speed)
      text = {text, $sformatf("sent at %0d Mb/s; ", capture.speed)};
    return text;
  endfunction

endmodule
