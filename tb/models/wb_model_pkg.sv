// Helpers shared by the host models and the unit benches
package wb_model_pkg;

  typedef byte unsigned octets_t[$];

  // CRC-32 of IEEE 802.3, reflected, as sent in the FCS
  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned value);
    crc ^= 32'(value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [31:0] fcs(octets_t frame);
    logic [31:0] crc = '1;
    foreach (frame[i])
      crc = crc32_step(crc, frame[i]);
    return ~crc;
  endfunction

  // The CRC register run over a frame and its FCS ends at this residue
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_residue(octets_t frame_with_fcs);
    logic [31:0] crc = '1;
    foreach (frame_with_fcs[i])
      crc = crc32_step(crc, frame_with_fcs[i]);
    return crc;
  endfunction

  function automatic void append_fcs(ref octets_t frame);
    logic [31:0] value = fcs(frame);
    for (int i = 0; i < 4; i++)
      frame.push_back(value[8*i +: 8]);
  endfunction

  // Ethernet II frame without FCS: destination, source, EtherType, then
  // random payload up to `length` bytes. The sequence number goes in the
  // first payload bytes so that a lost or reordered frame is easy to name.
  function automatic octets_t ethernet_frame(int length, int number,
                                             logic [47:0] destination_address = 48'h02_57_42_00_00_00,
                                             logic [47:0] source_address = 48'h02_00_00_00_00_01,
                                             logic [15:0] ethertype = 16'h88B5);
    octets_t frame;
    for (int i = 5; i >= 0; i--)
      frame.push_back(destination_address[8*i +: 8]);
    for (int i = 5; i >= 0; i--)
      frame.push_back(source_address[8*i +: 8]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    for (int i = 3; i >= 0; i--)
      frame.push_back(8'(number >> (8 * i)));
    while (frame.size() < length)
      frame.push_back(8'($urandom));
    while (frame.size() > length)
      void'(frame.pop_back());
    return frame;
  endfunction

  function automatic string octets_text(octets_t data, int limit = 16);
    string text = "";
    for (int i = 0; i < data.size() && i < limit; i++)
      text = {text, $sformatf("%02x ", data[i])};
    if (data.size() > limit)
      text = {text, "..."};
    return text;
  endfunction

  // Index of the first difference, or -1 when equal
  function automatic int first_difference(octets_t got, octets_t expected);
    for (int i = 0; i < got.size() && i < expected.size(); i++)
      if (got[i] != expected[i])
        return i;
    return got.size() == expected.size() ? -1 : (got.size() < expected.size() ? got.size() : expected.size());
  endfunction

  // Frame seen on the transmit pins of an RGMII port
  class rgmii_capture;
    octets_t  data;            // bytes after the SFD, FCS removed
    int       preamble;        // 0x55 bytes before the SFD
    bit       sfd_ok;
    bit       fcs_ok;
    bit       tx_error;        // TX_ER seen while TX_EN was high
    bit       odd_nibble;      // 10 and 100 Mb/s: a half byte at the end
    int       gap;             // byte times with TX_EN low before the frame, -1 for the first
    int       speed;           // Mb/s, from the TXC period
    realtime  start_time;
    realtime  end_time;
  endclass

  // Frame expected on a stream, with the times a bench measures on it
  class stream_frame;
    octets_t data;
    int      number;
    realtime end_time;          // receive: first cycle with RX_DV low after it
    bit      ended;
    realtime stored_time;       // transmit: last word taken from the core
  endclass

  // Named checks: every evaluation is counted, and a check marked as needed
  // fails when it was never evaluated.
  class tally;
    string   names [$];
    longint  evaluated [$];
    longint  failures [$];
    bit      needed [$];
    int      messages;
    int      message_limit = 60;

    function int add(string name);
      names.push_back(name);
      evaluated.push_back(0);
      failures.push_back(0);
      needed.push_back(0);
      return names.size() - 1;
    endfunction

    function void need(int check);
      needed[check] = 1;
    endfunction

    function void check(int check, bit condition, string message);
      evaluated[check]++;
      if (!condition) begin
        failures[check]++;
        messages++;
        if (messages <= message_limit)
          $display("%t ERROR [%s] %s", $realtime, names[check], message);
      end
    endfunction

    // Prints the table and the summary line, and returns the failure count
    function int report();
      int passed;
      int failed;
      $display("");
      $display("%-52s %10s %8s", "check", "evaluated", "errors");
      foreach (names[i]) begin
        string verdict;
        if (failures[i] > 0) begin
          failed++;
          verdict = "FAILED";
        end else if (evaluated[i] == 0 && needed[i]) begin
          failed++;
          verdict = "NOT RUN";
        end else begin
          passed++;
          verdict = evaluated[i] == 0 ? "unused" : "ok";
        end
        $display("%-52s %10d %8d  %s", names[i], evaluated[i], failures[i], verdict);
      end
      foreach (names[i])
        if (failures[i] > 0 || (evaluated[i] == 0 && needed[i]))
          $display("FAILED %s", names[i]);
      $display("%0d passed, %0d failed", passed, failed);
      return failed;
    endfunction
  endclass

endpackage
