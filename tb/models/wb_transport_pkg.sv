// Host transport constants and the data pattern shared by host and back-end checks
package wb_transport_pkg;

  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // frame types
  localparam byte unsigned DATA_FRAME    = 8'd1;
  localparam byte unsigned REQUEST_FRAME = 8'd2;
  localparam byte unsigned QUERY_FRAME   = 8'd3;
  localparam byte unsigned NOTIFY_FRAME  = 8'd8;

  // notify kinds
  localparam int GRANT     = 1;
  localparam int COMMITTED = 2;
  localparam int ERROR     = 3;
  localparam int REPLY     = 4;

  // error codes
  localparam int BAD_REQUEST  = 1;
  localparam int TAG_BUSY     = 2;
  localparam int UNKNOWN_TAG  = 3;
  localparam int OUT_OF_RANGE = 4;
  localparam int OFFSET_GAP   = 5;
  localparam int TIMEOUT      = 6;
  localparam int PORT_DOWN    = 7;
  localparam int NO_SLOT      = 8;

  // query reply states
  localparam int STATE_UNKNOWN   = 0;
  localparam int STATE_WAITING   = 1;
  localparam int STATE_RECEIVING = 2;
  localparam int STATE_RECEIVED  = 3;
  localparam int STATE_COMMITTED = 4;
  localparam int STATE_ABORTED   = 5;

  // host outcomes besides 0 (committed) and the error codes
  localparam int PENDING = -1;
  localparam int LOST    = -2;     // no status will ever come
  localparam int ABORTED = -3;     // aborted, code unknown (from a query)
  localparam int ANY     = -4;     // expected outcome: whatever happens

  localparam int HEADER_BYTES   = 24;
  localparam int MAX_PAYLOAD    = 1476;
  localparam int MAX_ENTRIES    = 16;
  localparam int PAGE_BYTES     = 4096;

  // Word w of a transfer. Every word of every transfer in a run differs, and
  // so does every byte lane, so a swapped, shifted or misplaced word shows.
  function automatic logic [31:0] pattern_word(int port, int initiator, int tag, int word);
    logic [31:0] value;
    value = {2'(port), 4'(initiator), 8'(tag), 3'b101, 15'(word)};
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic byte unsigned pattern_byte(int port, int initiator, int tag, int offset);
    logic [31:0] word;
    word = pattern_word(port, initiator, tag, offset / 4);
    return word[8 * (offset % 4) +: 8];
  endfunction

  function automatic string code_name(int code);
    case (code)
      0:            return "committed";
      PENDING:      return "pending";
      LOST:         return "lost";
      ABORTED:      return "aborted";
      ANY:          return "any outcome";
      BAD_REQUEST:  return "bad_request";
      TAG_BUSY:     return "tag_busy";
      UNKNOWN_TAG:  return "unknown_tag";
      OUT_OF_RANGE: return "out_of_range";
      OFFSET_GAP:   return "offset_gap";
      TIMEOUT:      return "timeout";
      PORT_DOWN:    return "port_down";
      NO_SLOT:      return "no_slot";
      default:      return $sformatf("code %0d", code);
    endcase
  endfunction

endpackage
