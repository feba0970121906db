// Replay of the link model's counterexamples (tests/cases/model_link_*.txt)
//
// The lanes are held in the back-end model, so a "deliver" releases the
// columns up to the next frame or the training column the case names, in
// order. Training columns that differ from the one named are lost on the way
// (the model allows any loss), because the model's sender sends no training
// while in reset and the RTL does. The return lane repeats the last word the
// case let the sender "receive", so the sender sees no status the case does
// not give it. Epochs in a case are relative to the sender's epoch after
// power-up, and sequence numbers start at 0 as after any reset.

  string       case_dir = "tests/cases";
  int          case_errors;
  logic        epoch_base;
  logic [79:0] captured_status [$];
  int          case_released_base;
  int          case_stored_base;
  logic [25:0] page_keys [string];
  bit          case_in_reset;
  bit          training_due;
  int          training_seq;
  int          training_epoch;
  int          training_restart;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name.len() > 5 && name.substr(0, 4) == "case_")
      u_backend.hold_forward(1'b1);
    void'($value$plusargs("cases=%s", case_dir));
  end

  function automatic void case_fail(int step, string message);
    case_errors++;
    $display("%t case step %0d: ERROR %s", $realtime, step, message);
  endfunction

  function automatic void split(input string line, ref string words [$]);
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++)
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, line[i]};
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  // value of KEY=VALUE among the words, or "" when absent
  function automatic string field(ref string words [$], input string key);
    foreach (words[i])
      if (words[i].len() > key.len() && words[i].substr(0, key.len()) == {key, "="})
        return words[i].substr(key.len() + 1, words[i].len() - 1);
    return "";
  endfunction

  task automatic wait_status_slots(input int count);
    int target;
    target = u_backend.status_slots + count;
    while (u_backend.status_slots < target)
      @(posedge core_clk);
  endtask

  // deliver held columns until the wanted item has gone through
  task automatic case_deliver(input int step);
    realtime limit;
    int      kind;
    limit = $realtime + 300us;
    forever begin
      while (u_backend.held_columns.size() == 0 && $realtime < limit)
        @(posedge core_clk);
      if ($realtime >= limit) begin
        case_fail(step, "nothing arrived on the lanes to deliver");
        return;
      end
      kind = u_backend.deliver_next(training_due, 16'(training_seq), 1'(training_epoch) ^ epoch_base,
                                    training_restart != 0);
      if (training_due && kind == 1 && int'(u_backend.last_training_seq) == training_seq
          && int'(u_backend.last_training_epoch ^ epoch_base) == training_epoch
          && (training_restart == 0 || u_backend.last_restart)) begin
        training_due = 1'b0;
        return;
      end
      if (training_due && kind == 2) begin
        case_fail(step, "a frame arrived before the training pattern the case sends");
        return;
      end
      if (!training_due && kind == 2)
        return;
    end
  endtask

  task automatic case_expect(input int step, ref string words [$]);
    string value;
    value = field(words, "backend.expected");
    if (value != "" && int'(u_backend.expected) != value.atoi())
      case_fail(step, $sformatf("back-end expects %0d, the case %s", u_backend.expected, value));

    value = field(words, "stored");
    if (value != "") begin
      string names [$];
      string name;
      name = "";
      for (int i = 0; i <= value.len(); i++)
        if (i == value.len() || value[i] == ",") begin
          names.push_back(name);
          name = "";
        end else
          name = {name, value[i]};
      if (u_backend.stored_total() - case_stored_base != names.size())
        case_fail(step, $sformatf("%0d pages stored, the case lists %0d", u_backend.stored_total() - case_stored_base,
                                  names.size()));
      else
        foreach (names[i])
          if (!page_keys.exists(names[i]) || u_backend.stored_key(case_stored_base + i) != page_keys[names[i]])
            case_fail(step, $sformatf("stored page %0d is not %s", i, names[i]));
    end

    value = field(words, "completed");
    if (value == "none" && released_pages != case_released_base)
      case_fail(step, $sformatf("%0d pages released", released_pages - case_released_base));
    else if (value != "" && value != "none")
      case_fail(step, $sformatf("cannot check completed=%s", value));

    // a mode is held for 10 us, past the quiet time after a core reset
    value = field(words, "sender.mode");
    if (value == "training") begin
      realtime limit;
      limit = $realtime + 10us;
      while ($realtime < limit && !link_up && released_pages == case_released_base)
        @(posedge core_clk);
      if (link_up)
        case_fail(step, "sender left training");
      if (field(words, "completed") == "none" && released_pages != case_released_base)
        case_fail(step, "sender released a page while training");
    end else if (value == "running") begin
      realtime limit;
      limit = $realtime + 100us;
      while ($realtime < limit && !link_up)
        @(posedge core_clk);
      if (!link_up)
        case_fail(step, "sender did not start running");
    end else if (value != "")
      case_fail(step, $sformatf("unknown sender mode %s", value));

    foreach (words[i])
      if (i > 1 && words[i].substr(0, 8) != "backend.e" && words[i].substr(0, 5) != "stored"
          && words[i].substr(0, 8) != "completed" && words[i].substr(0, 10) != "sender.mode")
        case_fail(step, $sformatf("cannot check %s", words[i]));
  endtask

  task automatic run_case(input string name);
    int    file;
    string line;
    string path;
    int    number;
    path = {case_dir, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      expect_true(1'b0, $sformatf("case file %s opens", path));
      return;
    end

    // start: the sender's epoch after power-up is the case's epoch 0
    wait_cycles(20);
    epoch_base         = link_epoch;
    case_released_base = released_pages;
    case_stored_base   = u_backend.stored_total();
    u_backend.pin_status(1'b1, u_backend.live_status());
    number = 0;

    while ($fgets(line, file)) begin
      string words [$];
      int    step;
      number++;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      if (words[0] == "model") begin
        if (words.size() != 2 || words[1] != "link")
          case_fail(0, $sformatf("not a link case: %s", line));
        continue;
      end
      if (words[0] == "config") begin
        for (int i = 1; i < words.size(); i++)
          if (words[i] != $sformatf("window=%0d", REPLAY_DEPTH) && words[i] != "stall_frames=3")
            case_fail(0, $sformatf("config %s differs from the bench", words[i]));
        continue;
      end
      step = words[0].atoi();
      if (words.size() < 2 || step <= 0) begin
        case_fail(number, $sformatf("cannot parse line %0d: %s", number, line));
        continue;
      end
      $display("%t case step %0d: %s", $realtime, step, words[1]);

      case (words[1])
        "train": begin
          training_due     = 1'b1;
          training_seq     = field(words, "seq").atoi();
          training_epoch   = field(words, "epoch").atoi();
          training_restart = field(words, "restart").atoi();
        end
        "deliver":
          case_deliver(step);
        "status": begin
          logic lock;
          logic epoch;
          lock  = 1'(field(words, "locked").atoi());
          epoch = 1'(field(words, "epoch").atoi()) ^ epoch_base;
          if (u_backend.locked != lock || int'(u_backend.expected) != field(words, "expected").atoi()
              || u_backend.seen_epoch != epoch)
            case_fail(step, $sformatf("back-end holds lock %0d expected %0d epoch %0d, the case %s",
                                      u_backend.locked, u_backend.expected, u_backend.seen_epoch ^ epoch_base,
                                      line));
          captured_status.push_back(u_backend.live_status());
        end
        "receive":
          if (captured_status.size() == 0)
            case_fail(step, "receive without a status word in flight");
          else begin
            u_backend.pin_status(1'b1, captured_status.pop_front());
            wait_status_slots(2);
          end
        "send": begin
          int frames_before;
          string page;
          page   = field(words, "page");
          frames_before = u_backend.held_frames();
          commit_transfer(0, PAGE_BYTES);
          page_keys[page] = {drain_queue[0][$].tag, drain_queue[0][$].host_tag, drain_queue[0][$].index};
          begin
            realtime limit;
            limit = $realtime + 300us;
            while (u_backend.held_frames() == frames_before && $realtime < limit)
              @(posedge core_clk);
            if (u_backend.held_frames() == frames_before)
              case_fail(step, $sformatf("page %s was never sent", page));
          end
        end
        "core_reset":
          if (case_in_reset) begin
            // a second reset: out for long enough to flip the epoch, then in again
            logic epoch;
            epoch = link_epoch;
            core_reset_release();
            while (link_epoch == epoch)
              @(posedge core_clk);
            wait_cycles(4);
            core_reset_assert();
          end else begin
            core_reset_assert();
            case_in_reset = 1'b1;
            wait_cycles(4);
          end
        "reset_end": begin
          core_reset_release();
          case_in_reset = 1'b0;
        end
        "expect":
          case_expect(step, words);
        default:
          case_fail(step, $sformatf("unknown event %s", words[1]));
      endcase
    end
    $fclose(file);
    expect_true(number > 0 && case_errors == 0, $sformatf("case %s replayed (%0d errors)", name, case_errors));

    // then everything held goes through, with live status
    u_backend.pin_status(1'b0, '0);
    while (u_backend.deliver_next() != 0)
      ;
    u_backend.hold_forward(1'b0);
    finish_checks(2ms);
  endtask
