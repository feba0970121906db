// Reservation rebalancer
//
// Admits whole transfers centrally. An admission's above-floor part must fit
// in the unreserved free pages less the floor reserve and less what earlier
// admissions of the cycle and those still in the update pipeline have taken.
// Held counts and the reserve follow every owner's net change through a
// four-stage pipeline, and a pass with five multipliers recomputes the shares
// every rebalancing window or when a port comes or goes.
module wb_rebalancer
  import wb_pkg::*;
#(
  parameter int ACTIVE_CLASSES = 1      // leaves with held counts and shares a port: 16 per class
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // admission, one request a port a cycle; answer registered in the next cycle
  input  logic [PORTS-1:0]              admit_req,
  input  logic [PORTS*4-1:0]            admit_initiator,
  input  logic [PORTS-1:0]              admit_class,
  input  logic [PORTS*6-1:0]            admit_pages,
  output logic [PORTS-1:0]              admit_ok,
  output logic [PORTS-1:0]              admit_deny,

  // owners with a request that is not yet admitted
  input  logic [PORTS*INITIATORS*CLASSES-1:0] demand,

  // reservation handed back unused by an abort
  input  logic [PORTS-1:0]              cancel_valid,
  input  logic [PORTS*4-1:0]            cancel_initiator,
  input  logic [PORTS-1:0]              cancel_class,
  input  logic [PORTS*6-1:0]            cancel_pages,

  // pages returned to the free list, with their owner tags
  input  logic [RELEASES-1:0]           release_valid,
  input  logic [RELEASES*TAG_W-1:0]     release_tag,

  // allocator state: free pages and the allocates granted last cycle
  input  logic [PAGE_W:0]               free_count,
  input  logic [ALLOCS-1:0]             alloc_ok,
  input  logic [PORTS-1:0]              port_up,
  input  logic [15:0]                   window,

  output logic [PORTS-1:0]              port_active,
  output logic [PORTS*INITIATORS-1:0]   owner_enable,
  output logic [PAGE_W:0]               floor_reserve,
  output logic [PAGE_W+1:0]             unreserved,

  // register bus
  input  logic                          reg_write,
  input  logic                          reg_read,
  input  logic [15:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_write_data,  // registers are 15 bits or less
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   reg_read_data,
  output logic                          reg_hit
);

  localparam int LEAVES  = INITIATORS * ACTIVE_CLASSES;
  localparam int LEAF_W  = $clog2(LEAVES);
  localparam int HELD_W  = PAGE_W + 1;                  // 0 to 16,384
  localparam int SUM_W   = HELD_W + 5;

  function automatic logic [LEAF_W-1:0] leaf_of(input logic [3:0] initiator, input logic traffic_class);
    if (ACTIVE_CLASSES == 2)
      return LEAF_W'({initiator, traffic_class});
    else
      return LEAF_W'(initiator);
  endfunction

  function automatic logic [HELD_W-1:0] clip(input logic signed [HELD_W+1:0] value);
    return value < 0 ? '0 : HELD_W'(value);
  endfunction

  //--------------------------------------------------------------------------
  // owner registers

  logic [HELD_W-1:0] port_floor  [PORTS];
  logic [7:0]        port_weight [PORTS];
  logic [HELD_W-1:0] port_share  [PORTS];

  logic [HELD_W-1:0] leaf_floor  [PORTS][LEAVES];
  logic [LEAVES-1:0] leaf_on     [PORTS];                // weight is not zero
  logic [7:0]        leaf_weight [PORTS*LEAVES];
  logic [HELD_W-1:0] leaf_share  [PORTS*LEAVES];

  // class 0 initiators with a weight, for the engines' owner limits
  always_comb
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < INITIATORS; i++)
        owner_enable[p*INITIATORS + i] = leaf_on[p][ACTIVE_CLASSES == 2 ? 2 * i : i];

  // journal class registers while its leaves are not built, a register
  // file cleared in the first 64 cycles after reset
  localparam int SPARE = PORTS * INITIATORS;
  logic [HELD_W+7:0] spare [SPARE];
  logic [6:0]        spare_clear;

  // held counts, stage A
  logic [HELD_W-1:0] held      [PORTS][LEAVES];
  logic [HELD_W-1:0] port_held [PORTS];

  //--------------------------------------------------------------------------
  // register decode

  logic [1:0]  reg_port;
  logic [9:0]  reg_offset;
  logic        reg_port_space, reg_owner_space;
  logic [3:0]  reg_initiator;
  logic        reg_class;
  logic [1:0]  reg_field;
  logic        reg_spare;
  logic [LEAF_W-1:0] reg_leaf;
  logic [HELD_W-1:0] reg_value;

  assign reg_port        = reg_addr[11:10];
  assign reg_offset      = reg_addr[9:0];
  assign reg_port_space  = reg_addr[15:12] == 4'h1 && reg_offset[9:4] == '0 && reg_offset[1:0] == '0;
  assign reg_owner_space = reg_addr[15:12] == 4'h1 && reg_offset[9:8] != 2'b00 && reg_offset < 10'h300
                           && reg_offset[1:0] == '0;
  assign {reg_initiator, reg_class} = 5'(reg_offset - 10'h100 >> 4);
  assign reg_field       = reg_offset[3:2];
  assign reg_spare       = ACTIVE_CLASSES == 1 && reg_class;
  assign reg_leaf        = leaf_of(reg_initiator, reg_class);
  assign reg_hit         = reg_port_space || reg_owner_space;
  assign reg_value       = reg_write_data[HELD_W-1:0];

  always_comb begin
    reg_read_data = '0;
    if (reg_port_space)
      case (reg_field)
        2'd0: reg_read_data = 32'(port_floor[reg_port]);
        2'd1: reg_read_data = 32'(port_weight[reg_port]);
        2'd2: reg_read_data = 32'(port_held[reg_port]);
        2'd3: reg_read_data = 32'(port_share[reg_port]);
      endcase
    else if (reg_owner_space) begin
      if (reg_spare)
        case (reg_field)
          2'd0: reg_read_data = 32'(spare[{reg_port, reg_initiator}][HELD_W-1:0]);
          2'd1: reg_read_data = 32'(spare[{reg_port, reg_initiator}][HELD_W +: 8]);
          default: ;
        endcase
      else
        case (reg_field)
          2'd0: reg_read_data = 32'(leaf_floor[reg_port][reg_leaf]);
          2'd1: reg_read_data = 32'(leaf_weight[{reg_port, reg_leaf}]);
          2'd2: reg_read_data = 32'(held[reg_port][reg_leaf]);
          2'd3: reg_read_data = 32'(leaf_share[{reg_port, reg_leaf}]);
        endcase
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_read;
  assign unused_read = reg_read;
  /* verilator lint_on UNUSEDSIGNAL */

  //--------------------------------------------------------------------------
  // admission check

  // each cycle's events, registered
  logic [PORTS-1:0]           ev_admit, ev_cancel;
  logic [PORTS*6-1:0]         ev_admit_pages, ev_cancel_pages;
  logic [PORTS*LEAF_W-1:0]    ev_admit_leaf, ev_cancel_leaf;
  logic [RELEASES-1:0]        ev_release_hit;
  logic [RELEASES*2-1:0]      ev_release_port;
  logic [RELEASES*LEAF_W-1:0] ev_release_leaf;


  // values from the update pipeline, all one horizon (events four cycles old)
  logic [5:0]        short_leaf [PORTS][LEAVES];        // min(leaf shortfall, 32)
  logic [5:0]        short_port [PORTS];                // min(port shortfall, 63)
  logic [5:0]        gap        [PORTS];                // min(port shortfall - leaf sum, 63)
  logic [PORTS-1:0]  gap_negative;

  // pool check base, registered, and what the last cycle's admissions took
  logic signed [HELD_W+2:0] spare_base, unreserved_base;
  logic [7:0]        taken_above [2:4];
  logic [7:0]        taken_pages [2:4];
  logic [7:0]        above_last, pages_last;
  logic [PORTS-1:0]  recent [1:4];

  logic [2:0]        settle;
  logic [PORTS-1:0]  pass, eligible;
  logic [5:0]        above [PORTS];
  logic [5:0]        pages [PORTS];
  logic [LEAF_W-1:0] admit_leaf [PORTS];
  logic [9:0]        spare_cap, pages_cap;     // registered, 0 to 1,023
  logic signed [HELD_W+2:0] spare_full;

  // The request's owner values are looked up in the cycle before admit_req,
  // when the engine already shows its initiator and page count. The answer
  // then needs only registered values, and a request whose fields changed
  // since that cycle is denied.
  logic [PORTS*4-1:0] early_initiator;
  logic [PORTS-1:0]   early_class;
  logic [PORTS*6-1:0] early_pages;
  logic [PORTS-1:0]   early_fit;
  logic [5:0]         early_above [PORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      early_initiator <= '0;
      early_class     <= '0;
      early_pages     <= '0;
      early_fit       <= '0;
      for (int p = 0; p < PORTS; p++)
        early_above[p] <= '0;
    end else begin
      early_initiator <= admit_initiator;
      early_class     <= admit_class;
      early_pages     <= admit_pages;
      for (int p = 0; p < PORTS; p++) begin
        logic [5:0]        request, part;
        logic [6:0]        reach;
        logic [LEAF_W-1:0] leaf;
        logic              within_share;

        request = admit_pages[p*6 +: 6];
        leaf    = leaf_of(admit_initiator[p*4 +: 4], admit_class[p]);

        // The part that lifts owners towards their floors is min(n, X), with
        // X the leaf's shortfall, or min(port shortfall, gap + leaf
        // shortfall) when the port's own shortfall leads.
        reach = gap_negative[p] ? 7'(short_leaf[p][leaf])
                                : 7'(gap[p]) + 7'(short_leaf[p][leaf]) < 7'(short_port[p])
                                  ? 7'(gap[p]) + 7'(short_leaf[p][leaf]) : 7'(short_port[p]);
        part = 7'(request) > reach ? 6'(7'(request) - reach) : '0;

        within_share = (HELD_W'(held[p][leaf] + HELD_W'(request)) <= leaf_share[{2'(p), leaf}]
                        || HELD_W'(held[p][leaf] + HELD_W'(request)) <= leaf_floor[p][leaf])
                       && (HELD_W'(port_held[p] + HELD_W'(request)) <= port_share[p]
                           || HELD_W'(port_held[p] + HELD_W'(request)) <= port_floor[p]);

        early_above[p] <= part;
        early_fit[p]   <= leaf_on[p][leaf] && request != '0 && !(ACTIVE_CLASSES == 1 && admit_class[p])
                          && (part == '0 || within_share);
      end
    end

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      pages[p]      = admit_pages[p*6 +: 6];
      admit_leaf[p] = leaf_of(admit_initiator[p*4 +: 4], admit_class[p]);
      above[p]      = early_above[p];
      eligible[p]   = admit_req[p] && early_fit[p] && port_active[p]
                      && early_initiator[p*4 +: 4] == admit_initiator[p*4 +: 4]
                      && early_class[p] == admit_class[p] && early_pages[p*6 +: 6] == pages[p]
                      && (above[p] == '0 || settle == '0)
                      && !recent[1][p] && !recent[2][p] && !recent[3][p] && !recent[4][p];
    end

  // With 256 pages to spare before last cycle's admissions (at most 128)
  // every request of this cycle (at most 128 more) fits. Below that, only
  // the lowest port's request is checked, exactly.
  logic [5:0]       ev_above [PORTS];
  logic             roomy;
  logic [PORTS-1:0] first;

  always_comb begin
    above_last = (8'(ev_admit[0] ? ev_above[0] : '0) + 8'(ev_admit[1] ? ev_above[1] : '0))
               + (8'(ev_admit[2] ? ev_above[2] : '0) + 8'(ev_admit[3] ? ev_above[3] : '0));
    pages_last = (8'(ev_admit[0] ? ev_admit_pages[5:0] : '0) + 8'(ev_admit[1] ? ev_admit_pages[11:6] : '0))
               + (8'(ev_admit[2] ? ev_admit_pages[17:12] : '0) + 8'(ev_admit[3] ? ev_admit_pages[23:18] : '0));
    roomy = spare_cap >= 10'(2 * PORTS * MAX_XFER_PAGES) && pages_cap >= 10'(2 * PORTS * MAX_XFER_PAGES);
  end

  always_comb begin
    first = '0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (eligible[p])
        first = PORTS'(1) << p;
    for (int p = 0; p < PORTS; p++)
      pass[p] = eligible[p] && (roomy || (first[p] && 10'(above_last) + 10'(above[p]) <= spare_cap
                                                     && 10'(pages_last) + 10'(pages[p]) <= pages_cap));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      admit_ok   <= '0;
      admit_deny <= '0;
      for (int k = 2; k <= 4; k++) begin
        taken_above[k] <= '0;
        taken_pages[k] <= '0;
      end
      for (int p = 0; p < PORTS; p++)
        ev_above[p] <= '0;
      for (int k = 1; k <= 4; k++)
        recent[k] <= '0;
    end else begin
      admit_ok   <= pass;
      admit_deny <= admit_req & ~pass;
      for (int p = 0; p < PORTS; p++)
        ev_above[p] <= above[p];
      taken_above[2] <= above_last;
      taken_pages[2] <= pages_last;
      for (int k = 3; k <= 4; k++) begin
        taken_above[k] <= taken_above[k-1];
        taken_pages[k] <= taken_pages[k-1];
      end
      recent[1] <= pass;
      recent[2] <= recent[1];
      recent[3] <= recent[2];
      recent[4] <= recent[3];
    end

  // A port's floors join the reserve only once the spare covers its floor.
  // The reserve shows the new floor five cycles later, so above-floor
  // admissions wait for those cycles.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_active <= '0;
      settle      <= 3'd6;
    end else begin
      logic signed [HELD_W+3:0] spare_signed;
      logic                     activated;
      // last cycle's and this cycle's admissions take at most 256 pages
      spare_signed = (HELD_W+4)'(spare_full) - (HELD_W+4)'(2 * PORTS * MAX_XFER_PAGES);
      activated    = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (!port_up[p])
          port_active[p] <= 1'b0;
        else if (!port_active[p] && settle == '0 && !activated
                 && spare_signed >= $signed((HELD_W+4)'(port_floor[p]))) begin
          port_active[p] <= 1'b1;
          activated = 1'b1;
        end
      if (activated)
        settle <= 3'd6;
      else if (settle != '0)
        settle <= settle - 3'd1;
    end

  //--------------------------------------------------------------------------
  // events of the cycle, registered

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_admit        <= '0;
      ev_admit_pages  <= '0;
      ev_admit_leaf   <= '0;
      ev_cancel       <= '0;
      ev_cancel_pages <= '0;
      ev_cancel_leaf  <= '0;
      ev_release_hit  <= '0;
      ev_release_port <= '0;
      ev_release_leaf <= '0;
    end else begin
      ev_admit        <= pass;
      ev_admit_pages  <= admit_pages;
      ev_cancel       <= cancel_valid;
      ev_cancel_pages <= cancel_pages;
      ev_release_hit  <= release_valid;
      for (int p = 0; p < PORTS; p++) begin
        ev_admit_leaf[p*LEAF_W +: LEAF_W]  <= admit_leaf[p];
        ev_cancel_leaf[p*LEAF_W +: LEAF_W] <= leaf_of(cancel_initiator[p*4 +: 4], cancel_class[p]);
      end
      for (int r = 0; r < RELEASES; r++) begin
        ev_release_port[r*2 +: 2] <= tag_port(release_tag[r*TAG_W +: TAG_W]);
        ev_release_leaf[r*LEAF_W +: LEAF_W] <= leaf_of(tag_initiator(release_tag[r*TAG_W +: TAG_W]),
                                                       tag_class(release_tag[r*TAG_W +: TAG_W]));
      end
    end

  //--------------------------------------------------------------------------
  // stage A: held counts and shortfalls

  logic [HELD_W-1:0] leaf_short [PORTS][LEAVES];
  logic [HELD_W-1:0] port_short [PORTS];
  logic signed [HELD_W+2:0] reserved_unallocated;
  logic signed [HELD_W+2:0] unreserved_a;

  logic signed [7:0] engine_changes [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // An engine never admits and cancels in one cycle, so one signed amount
    // covers both; a cancel wins if both are seen.
    logic signed [7:0]  engine_change;
    logic [LEAF_W-1:0]  engine_leaf;

    always_comb begin
      engine_change = '0;
      engine_leaf   = ev_admit_leaf[p*LEAF_W +: LEAF_W];
      if (ev_admit[p])
        engine_change = 8'(ev_admit_pages[p*6 +: 6]);
      if (ev_cancel[p]) begin
        engine_change = -8'(ev_cancel_pages[p*6 +: 6]);
        engine_leaf   = ev_cancel_leaf[p*LEAF_W +: LEAF_W];
      end
    end

    assign engine_changes[p] = engine_change;

    for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
      logic signed [7:0] change;
      logic [1:0]        released;
      logic [HELD_W-1:0] held_next;
      logic signed [HELD_W+1:0] margin;

      always_comb begin
        released = '0;
        for (int r = 0; r < RELEASES; r++)
          if (ev_release_hit[r] && ev_release_port[r*2 +: 2] == 2'(p)
              && ev_release_leaf[r*LEAF_W +: LEAF_W] == LEAF_W'(l))
            released = released + 2'd1;
        change    = (engine_leaf == LEAF_W'(l) ? engine_change : 8'sd0) - 8'(released);
        held_next = held[p][l] + HELD_W'(change);
        margin    = (HELD_W+2)'(leaf_floor[p][l]) - (HELD_W+2)'(held_next);
      end

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          held[p][l]       <= '0;
          leaf_short[p][l] <= '0;
        end else begin
          held[p][l]       <= held_next;
          leaf_short[p][l] <= port_active[p] && leaf_on[p][l] && margin >= 0 ? HELD_W'(margin) : '0;
        end
    end

    logic signed [8:0] port_change;
    logic [HELD_W-1:0] port_held_next;

    always_comb begin
      logic [1:0] released;
      released = '0;
      for (int r = 0; r < RELEASES; r++)
        if (ev_release_hit[r] && ev_release_port[r*2 +: 2] == 2'(p))
          released = released + 2'd1;
      port_change    = 9'(engine_change) - 9'(released);
      port_held_next = port_held[p] + HELD_W'(port_change);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        port_held[p]  <= '0;
        port_short[p] <= '0;
      end else begin
        port_held[p]  <= port_held_next;
        port_short[p] <= clip((HELD_W+2)'(port_active[p] ? port_floor[p] : '0) - (HELD_W+2)'(port_held_next));
      end
  end

  // Reserved pages stay in the free list until allocated, so the unreserved
  // count is free_count less the admitted pages not yet allocated.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reserved_unallocated <= '0;
      unreserved_a         <= '0;
    end else begin
      logic signed [HELD_W+2:0] next;
      logic signed [9:0]        change;
      logic [2:0]               allocated;
      allocated = '0;
      for (int a = 0; a < ALLOCS; a++)
        allocated = allocated + 3'(alloc_ok[a]);
      change = ((10'(engine_changes[0]) + 10'(engine_changes[1]))
                + (10'(engine_changes[2]) + 10'(engine_changes[3]))) - 10'(allocated);
      next = reserved_unallocated + (HELD_W+3)'(change);
      reserved_unallocated <= next;
      unreserved_a         <= ((HELD_W+3)'(free_count) - reserved_unallocated) - (HELD_W+3)'(change);
    end

  //--------------------------------------------------------------------------
  // stages C1 and C2: leaf sums and port terms; stage E: reserve

  logic [SUM_W-1:0]  half_sum [PORTS][2];
  logic [HELD_W-1:0] port_short_c1 [PORTS];
  logic [5:0]        short_leaf_c1 [PORTS][LEAVES];
  logic [SUM_W-1:0]  term [PORTS];
  logic signed [HELD_W+2:0] unreserved_c1, unreserved_c2, unreserved_e;
  logic [SUM_W+1:0]  reserve;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        half_sum[p][0] <= '0;
        half_sum[p][1] <= '0;
        port_short_c1[p] <= '0;
        term[p]          <= '0;
        short_port[p]    <= '0;
        gap[p]           <= '0;
        for (int l = 0; l < LEAVES; l++) begin
          short_leaf_c1[p][l] <= '0;
          short_leaf[p][l]    <= '0;
        end
      end
      gap_negative  <= '0;
      unreserved_c1 <= '0;
      unreserved_c2 <= '0;
      unreserved_e  <= '0;
      reserve       <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [SUM_W-1:0] leaf_sum;
        logic signed [SUM_W+1:0] difference;

        // adder trees over each half of the port's leaves
        for (int h = 0; h < 2; h++) begin
          logic [SUM_W-1:0] level [LEAVES / 2];
          for (int l = 0; l < LEAVES / 2; l++)
            level[l] = SUM_W'(leaf_short[p][h * LEAVES / 2 + l]);
          for (int depth = 0; depth < $clog2(LEAVES / 2); depth++)
            for (int l = 0; l < LEAVES / 4; l++)
              if (l < (LEAVES >> (depth + 2)))
                level[l] = level[2 * l] + level[2 * l + 1];
          half_sum[p][h] <= level[0];
        end
        port_short_c1[p] <= port_short[p];
        for (int l = 0; l < LEAVES; l++) begin
          short_leaf_c1[p][l] <= leaf_short[p][l] > HELD_W'(32) ? 6'd32 : 6'(leaf_short[p][l]);
          short_leaf[p][l]    <= short_leaf_c1[p][l];
        end

        leaf_sum   = half_sum[p][0] + half_sum[p][1];
        difference = (SUM_W+2)'(port_short_c1[p]) - (SUM_W+2)'(half_sum[p][0]) - (SUM_W+2)'(half_sum[p][1]);
        term[p]         <= difference < 0 ? leaf_sum : SUM_W'(port_short_c1[p]);
        gap_negative[p] <= difference < 0;
        gap[p]          <= difference > 63 ? 6'd63 : 6'(difference);
        short_port[p]   <= port_short_c1[p] > HELD_W'(63) ? 6'd63 : 6'(port_short_c1[p]);
      end
      unreserved_c1 <= unreserved_a;
      unreserved_c2 <= unreserved_c1;
      unreserved_e  <= unreserved_c2;
      reserve       <= ((SUM_W+2)'(term[0]) + (SUM_W+2)'(term[1])) + ((SUM_W+2)'(term[2]) + (SUM_W+2)'(term[3]));
    end

  // spare above the reserve, less the four earlier cycles' admissions; the
  // check adds the last cycle's itself
  always_comb begin
    logic [9:0] above_four, pages_four;
    above_four = (10'(above_last) + 10'(taken_above[2])) + (10'(taken_above[3]) + 10'(taken_above[4]));
    pages_four = (10'(pages_last) + 10'(taken_pages[2])) + (10'(taken_pages[3]) + 10'(taken_pages[4]));
    spare_base      = (unreserved_e - (HELD_W+3)'(reserve)) - (HELD_W+3)'(above_four);
    unreserved_base = unreserved_e - (HELD_W+3)'(pages_four);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_cap  <= '0;
      pages_cap  <= '0;
      spare_full <= '0;
    end else begin
      spare_full <= spare_base;
      spare_cap <= spare_base < 0 ? '0 : spare_base > 1023 ? 10'd1023 : 10'(spare_base);
      pages_cap <= unreserved_base < 0 ? '0 : unreserved_base > 1023 ? 10'd1023 : 10'(unreserved_base);
    end

`ifndef SYNTHESIS
  logic started;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      started <= 1'b0;
    else
      started <= 1'b1;

  always @(posedge clk)
    if (started)
      assert ((admit_req & cancel_valid) == '0)
        else $error("admission request and cancel from one port in one cycle");
`endif

  assign floor_reserve = reserve > (SUM_W+2)'(PAGES) ? (PAGE_W+1)'(PAGES) : (PAGE_W+1)'(reserve);
  assign unreserved    = unreserved_e < 0 ? '0 : (PAGE_W+2)'(unreserved_e);

  //--------------------------------------------------------------------------
  // rebalancing pass

  typedef enum logic [2:0] {P_IDLE, P_SUMS, P_DIVIDE, P_PORTS, P_LEAVES, P_DRAIN} pass_state_t;

  pass_state_t       pass_state;
  logic [15:0]       window_count;
  logic [PORTS-1:0]  active_seen;
  logic              pass_wanted;
  logic [7:0]        step;

  // demand per leaf and port
  logic [LEAVES-1:0] leaf_demand [PORTS];
  logic [PORTS-1:0]  port_demand;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LEAVES; l++)
        leaf_demand[p][l] = demand[p*INITIATORS*CLASSES + (ACTIVE_CLASSES == 2 ? l : 2 * l)] && leaf_on[p][l];
      port_demand[p] = |leaf_demand[p] && port_active[p];
    end

  // sums over the children of each parent, one leaf a cycle for all ports
  logic [LEAVES-1:0] leaf_member [PORTS];
  logic [PORTS-1:0]  port_member;
  logic [12:0]       weight_sum [PORTS+1];
  logic [SUM_W-1:0]  floor_sum  [PORTS+1];
  logic [HELD_W-1:0] pool_size;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      leaf_member[p] = |leaf_demand[p] ? leaf_demand[p] : leaf_on[p];
      port_member[p] = (|port_demand ? port_demand[p] : 1'b1) && port_active[p];
    end

  // dividers, R = floor(2^24 / W) for the ports and each port's leaves
  logic [24:0] quotient  [PORTS+1];
  logic [12:0] remainder [PORTS+1];

  // multiplier pipeline: share = floor + floor(E * weight * R / 2^24)
  logic              mul_valid [4];
  logic              mul_port_level [4];
  logic [1:0]        mul_port [4];
  logic [LEAF_W-1:0] mul_leaf [4];
  logic [HELD_W-1:0] mul_floor [4];
  logic [7:0]        mul_weight;
  logic [HELD_W-1:0] mul_excess;
  logic [24:0]       mul_quotient;
  logic [HELD_W-1:0] mul_extra_pages;
  logic [22:0]       mul_product;
  logic [24:0]       mul_ratio;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]       mul_full;                          // the low 24 bits are the fraction
  /* verilator lint_on UNUSEDSIGNAL */
  logic              mul_member [4];
  logic [HELD_W-1:0] excess [PORTS+1];

  logic              step_valid;
  logic              step_port_level;
  logic [1:0]        step_port;
  logic [LEAF_W-1:0] step_leaf;
  logic              step_member;
  logic [HELD_W-1:0] step_floor;
  logic [7:0]        step_weight;
  logic              step_enabled;

  always_comb begin
    step_port_level = pass_state == P_PORTS;
    step_port       = step_port_level ? 2'(step) : 2'(step >> LEAF_W);
    step_leaf       = LEAF_W'(step);
    step_valid      = (pass_state == P_PORTS && step < 8'(PORTS))
                      || (pass_state == P_LEAVES && step < 8'(PORTS * LEAVES));
    step_member     = step_port_level ? port_member[step_port] : leaf_member[step_port][step_leaf];
    step_enabled    = step_port_level ? port_active[step_port]
                                      : leaf_on[step_port][step_leaf] && port_active[step_port];
    step_floor      = step_port_level ? port_floor[step_port] : leaf_floor[step_port][step_leaf];
    step_weight     = step_port_level ? port_weight[step_port] : leaf_weight[{step_port, step_leaf}];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_state   <= P_IDLE;
      window_count <= '0;
      active_seen <= '0;
      pass_wanted  <= 1'b0;
      step         <= '0;
      pool_size    <= '0;
      for (int k = 0; k <= PORTS; k++) begin
        weight_sum[k] <= '0;
        floor_sum[k]  <= '0;
        quotient[k]   <= '0;
        remainder[k]  <= '0;
        excess[k]     <= '0;
      end
    end else begin
      active_seen <= port_active;
      if (window != '0 && window_count >= window - 16'd1) begin
        window_count <= '0;
        pass_wanted  <= 1'b1;
      end else
        window_count <= window_count + 16'd1;
      if (port_active != active_seen)
        pass_wanted <= 1'b1;

      case (pass_state)
        P_IDLE:
          if (pass_wanted) begin
            pass_wanted <= 1'b0;
            pass_state  <= P_SUMS;
            step        <= '0;
            pool_size   <= HELD_W'((unreserved_a + (HELD_W+3)'(port_held[0]))
                                   + ((HELD_W+3)'(port_held[1]) + ((HELD_W+3)'(port_held[2]) + (HELD_W+3)'(port_held[3]))));
            for (int p = 0; p < PORTS; p++) begin
              weight_sum[p] <= '0;
              floor_sum[p]  <= '0;
            end
            begin
              logic [12:0]      weights;
              logic [SUM_W-1:0] floors;
              weights = '0;
              floors  = '0;
              for (int p = 0; p < PORTS; p++) begin
                if (port_member[p])
                  weights = weights + 13'(port_weight[p]);
                if (port_active[p])
                  floors = floors + SUM_W'(port_floor[p]);
              end
              weight_sum[PORTS] <= weights;
              floor_sum[PORTS]  <= floors;
            end
          end

        P_SUMS: begin
          for (int p = 0; p < PORTS; p++) begin
            if (leaf_member[p][LEAF_W'(step)])
              weight_sum[p] <= weight_sum[p] + 13'(leaf_weight[{2'(p), LEAF_W'(step)}]);
            if (leaf_on[p][LEAF_W'(step)])
              floor_sum[p] <= floor_sum[p] + SUM_W'(leaf_floor[p][LEAF_W'(step)]);
          end
          step <= step + 8'd1;
          if (step == 8'(LEAVES - 1)) begin
            step       <= '0;
            pass_state <= P_DIVIDE;
            for (int k = 0; k <= PORTS; k++) begin
              quotient[k]  <= '0;
              remainder[k] <= '0;
            end
          end
        end

        // restoring division of 2^24, one quotient bit a cycle
        P_DIVIDE: begin
          for (int k = 0; k <= PORTS; k++) begin
            logic [13:0] trial;
            trial = {remainder[k], step == 8'd0};
            if (weight_sum[k] != '0 && trial >= 14'(weight_sum[k])) begin
              remainder[k] <= 13'(trial - 14'(weight_sum[k]));
              quotient[k]  <= {quotient[k][23:0], 1'b1};
            end else begin
              remainder[k] <= trial[12:0];
              quotient[k]  <= {quotient[k][23:0], 1'b0};
            end
          end
          step <= step + 8'd1;
          if (step == 8'd24) begin
            step       <= '0;
            pass_state <= P_PORTS;
            excess[PORTS] <= (SUM_W)'(pool_size) > floor_sum[PORTS]
                             ? HELD_W'(SUM_W'(pool_size) - floor_sum[PORTS]) : '0;
          end
        end

        P_PORTS: begin
          step <= step + 8'd1;
          if (step == 8'(PORTS + 4)) begin
            step       <= '0;
            pass_state <= P_LEAVES;
            for (int p = 0; p < PORTS; p++)
              excess[p] <= SUM_W'(port_share[p]) > floor_sum[p]
                           ? HELD_W'(SUM_W'(port_share[p]) - floor_sum[p]) : '0;
          end
        end

        P_LEAVES: begin
          step <= step + 8'd1;
          if (step == 8'(PORTS * LEAVES + 4)) begin
            step       <= '0;
            pass_state <= P_IDLE;
          end
        end

        default: pass_state <= P_IDLE;
      endcase
    end

  // share arithmetic, four cycles: operands, E * weight, then * R, then write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        mul_valid[k]      <= 1'b0;
        mul_port_level[k] <= 1'b0;
        mul_port[k]       <= '0;
        mul_leaf[k]       <= '0;
        mul_floor[k]      <= '0;
        mul_member[k]     <= 1'b0;
      end
      mul_weight  <= '0;
      mul_excess  <= '0;
      mul_quotient <= '0;
      mul_product <= '0;
      mul_ratio   <= '0;
      mul_full    <= '0;
    end else begin
      mul_valid[0]      <= step_valid;
      mul_port_level[0] <= step_port_level;
      mul_port[0]       <= step_port;
      mul_leaf[0]       <= step_leaf;
      mul_floor[0]      <= step_enabled ? step_floor : '0;
      mul_member[0]     <= step_member && step_enabled;
      mul_weight        <= step_weight;
      mul_excess        <= excess[step_port_level ? PORTS : int'(step_port)];
      mul_quotient      <= quotient[step_port_level ? PORTS : int'(step_port)];
      for (int k = 1; k < 4; k++) begin
        mul_valid[k]      <= mul_valid[k-1];
        mul_port_level[k] <= mul_port_level[k-1];
        mul_port[k]       <= mul_port[k-1];
        mul_leaf[k]       <= mul_leaf[k-1];
        mul_member[k]     <= mul_member[k-1];
      end
      mul_product  <= 23'(mul_excess) * 23'(mul_weight);
      mul_ratio    <= mul_quotient;
      mul_floor[1] <= mul_floor[0];
      mul_floor[2] <= mul_floor[1];
      mul_full     <= 48'(mul_product) * 48'(mul_ratio);
      mul_floor[3] <= mul_floor[2] + (mul_member[2] ? mul_extra_pages : '0);
    end

  assign mul_extra_pages = HELD_W'(mul_full[47:24]);

  //--------------------------------------------------------------------------
  // register writes and share results

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      spare_clear <= '0;
    else if (spare_clear != 7'(SPARE))
      spare_clear <= spare_clear + 7'd1;

  always_ff @(posedge clk)
    if (spare_clear != 7'(SPARE))
      spare[6'(spare_clear)] <= '0;
    else if (reg_write && reg_owner_space && reg_spare && reg_field == 2'd0)
      spare[{reg_port, reg_initiator}][HELD_W-1:0] <= reg_value;
    else if (reg_write && reg_owner_space && reg_spare && reg_field == 2'd1)
      spare[{reg_port, reg_initiator}][HELD_W +: 8] <= reg_write_data[7:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_floor[p]  <= HELD_W'(1024);
        port_weight[p] <= 8'd1;
        port_share[p]  <= HELD_W'(1024);
        leaf_on[p]     <= '1;
        for (int l = 0; l < LEAVES; l++)
          leaf_floor[p][l] <= ACTIVE_CLASSES == 2 && l[0] ? '0 : HELD_W'(MAX_XFER_PAGES);
        if (ACTIVE_CLASSES == 2)
          for (int l = 1; l < LEAVES; l += 2)
            leaf_on[p][l] <= 1'b0;
      end
      for (int k = 0; k < PORTS * LEAVES; k++) begin
        leaf_weight[k] <= ACTIVE_CLASSES == 2 && k[0] ? 8'd0 : 8'd1;
        leaf_share[k]  <= ACTIVE_CLASSES == 2 && k[0] ? '0 : HELD_W'(MAX_XFER_PAGES);
      end
    end else begin
      if (reg_write && reg_port_space)
        case (reg_field)
          2'd0: port_floor[reg_port] <= reg_value;
          2'd1: port_weight[reg_port] <= reg_write_data[7:0];
          default: ;
        endcase
      if (reg_write && reg_owner_space) begin
        if (!reg_spare) begin
          if (reg_field == 2'd0)
            leaf_floor[reg_port][reg_leaf] <= reg_value;
          if (reg_field == 2'd1) begin
            leaf_weight[{reg_port, reg_leaf}] <= reg_write_data[7:0];
            leaf_on[reg_port][reg_leaf]        <= reg_write_data[7:0] != '0;
          end
        end
      end

      if (mul_valid[3]) begin
        if (mul_port_level[3])
          port_share[mul_port[3]] <= mul_floor[3];
        else
          leaf_share[{mul_port[3], mul_leaf[3]}] <= mul_floor[3];
      end
    end

endmodule
