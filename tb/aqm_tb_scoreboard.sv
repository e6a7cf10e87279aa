// -----------------------------------------------------------------------------
// aqm_tb_scoreboard.sv
// Per-queue law scoreboard, order and counter checks
// -----------------------------------------------------------------------------
package aqm_tb_scoreboard_pkg;

  import aqm_tb_law_pkg::*;

  localparam int WORD_PASSED        = 0;
  localparam int WORD_MARKED        = 1;
  localparam int WORD_DROPPED       = 2;
  localparam int WORD_DROPPED_BYTES = 3;

  typedef struct {
    logic [11:0] queue;
    logic [5:0]  tag;
    logic [1:0]  verdict;
    logic [13:0] length;
    bit          from_file;
    logic [1:0]  file_verdict;
    longint      accepted;
    int unsigned index;
  } expected_t;

  class aqm_tb_scoreboard;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------
    expected_t    outstanding [$];
    context_t     lines       [int];
    logic [127:0] mirror      [int];
    logic [127:0] history     [int][$];
    policy_t      policies    [256];
    bit           writing     [256];
    logic [31:0]  predicted   [256][4];
    logic [31:0]  observed    [256][4];
    bit           touched     [256];

    int unsigned  errors;
    int unsigned  accepted_total;
    int unsigned  verdict_total;
    int unsigned  flushed_total;
    int unsigned  model_mismatches;
    int unsigned  verdict_kinds [4];
    longint       accept_cycles [$];
    int           last_latency;
    int           error_limit = 30;

    function new();
      errors           = 0;
      accepted_total   = 0;
      verdict_total    = 0;
      flushed_total    = 0;
      model_mismatches = 0;
      last_latency     = 0;
      foreach (verdict_kinds[i])
        verdict_kinds[i] = 0;
      restart();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR: %t %s", $realtime, message);
    endfunction

    // Cache contents are lost on a core reset, so every queue starts again
    // from the context memory, with default policies and cleared counters.
    function void restart();
      lines.delete();
      history.delete();
      foreach (policies[f]) begin
        policies[f] = POLICY_DEFAULT;
        writing[f]  = 0;
        touched[f]  = 0;
        for (int w = 0; w < 4; w++) begin
          predicted[f][w] = '0;
          observed[f][w]  = '0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Context memory image
    // -------------------------------------------------------------------------
    function void preload(int queue, logic [127:0] line);
      mirror[queue] = line;
      if (lines.exists(queue))
        fail($sformatf("bench preloads queue 0x%03h after its first event", queue));
    endfunction

    function void clear_memory();
      mirror.delete();
    endfunction

    function context_t line_of(int queue);
      if (!lines.exists(queue)) begin
        // A read of a missing key would add it, so the key is tested first
        if (mirror.exists(queue))
          lines[queue] = context_t'(mirror[queue]);
        else
          lines[queue] = '0;
        history[queue].push_back(lines[queue]);
      end
      return lines[queue];
    endfunction

    // A write-back must carry a state that the queue went through, never one
    // older than the last write-back. The earliest matching state is taken,
    // because a state can repeat.
    function void memory_write(logic [11:0] queue, logic [127:0] data);
      logic [127:0] states [$];
      int           found;
      mirror[queue] = data;
      if (data[127:114] != '0)
        fail($sformatf("write-back of queue 0x%03h has nonzero bits 127:114 (%h)", queue, data));
      if (!history.exists(queue)) begin
        fail($sformatf("write-back of queue 0x%03h, which has no state since the last reset", queue));
        return;
      end
      states = history[queue];
      found  = -1;
      foreach (states[i]) begin
        if (states[i] == data) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("write-back of queue 0x%03h holds %h, expected one of %0d states ending %h",
                       queue, data, states.size(), states[$]));
        return;
      end
      history[queue] = states[found:$];
    endfunction

    // -------------------------------------------------------------------------
    // Policies
    // -------------------------------------------------------------------------
    function void set_policy(int function_index, policy_t policy);
      policies[function_index] = clamp_policy(policy);
    endfunction

    // -------------------------------------------------------------------------
    // Events and verdicts
    // -------------------------------------------------------------------------
    function logic [1:0] accept(logic [63:0] data, logic [31:0] now, longint cycle,
                                bit from_file, logic [1:0] file_verdict, int unsigned index);
      expected_t   item;
      context_t    line;
      logic [11:0] queue;
      int          function_index;

      queue          = event_queue(data);
      function_index = int'(queue[11:4]);
      if (writing[function_index])
        fail($sformatf("bench sent an event of function %0d during its policy write", function_index));

      line = line_of(queue);
      item.verdict = apply_law(line, policies[function_index], now, data[31:0]);
      lines[queue] = line;
      history[queue].push_back(line);

      item.queue        = queue;
      item.tag          = event_tag(data);
      item.length       = event_length(data);
      item.from_file    = from_file;
      item.file_verdict = file_verdict;
      item.accepted     = cycle;
      item.index        = index;
      outstanding.push_back(item);

      if (from_file && file_verdict != item.verdict) begin
        model_mismatches++;
        fail($sformatf("vector word %0d (queue 0x%03h now %0d): reference model gives %0d, scoreboard %0d",
                       index, queue, now, file_verdict, item.verdict));
      end

      count(0, function_index, item.verdict, event_length(data));
      touched[function_index] = 1;
      accept_cycles.push_back(cycle);
      accepted_total++;
      return item.verdict;
    endfunction

    function void count(bit at_port, int function_index, logic [1:0] verdict, logic [13:0] length);
      int word;
      word = (verdict == VERDICT_PASS) ? WORD_PASSED : (verdict == VERDICT_MARK) ? WORD_MARKED : WORD_DROPPED;
      if (at_port) begin
        observed[function_index][word]++;
        if (word == WORD_DROPPED)
          observed[function_index][WORD_DROPPED_BYTES] += 32'(length);
      end else begin
        predicted[function_index][word]++;
        if (word == WORD_DROPPED)
          predicted[function_index][WORD_DROPPED_BYTES] += 32'(length);
      end
    endfunction

    function void verdict(logic [19:0] data, longint cycle);
      logic [11:0] queue;
      logic [5:0]  tag;
      logic [1:0]  value;
      int          found;
      expected_t   item;

      queue = data[19:8];
      tag   = data[7:2];
      value = data[1:0];
      verdict_total++;
      verdict_kinds[value]++;

      found = -1;
      foreach (outstanding[i]) begin
        if (outstanding[i].queue == queue) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("verdict %0d for queue 0x%03h tag %0d with no event outstanding", value, queue, tag));
        return;
      end

      item = outstanding[found];
      outstanding.delete(found);
      last_latency = int'(cycle - item.accepted);
      if (item.tag != tag)
        fail($sformatf("queue 0x%03h out of order: verdict for tag %0d, expected tag %0d (event %0d)",
                       queue, tag, item.tag, item.index));
      else if (item.verdict != value)
        fail($sformatf("queue 0x%03h tag %0d (event %0d accepted at cycle %0d): verdict %0d, expected %0d",
                       queue, tag, item.index, item.accepted, value, item.verdict));
      else if (item.from_file && item.file_verdict != value)
        fail($sformatf("queue 0x%03h tag %0d (vector word %0d): verdict %0d, vector file gives %0d",
                       queue, tag, item.index, value, item.file_verdict));
      count(1, int'(queue[11:4]), item.verdict, item.length);
    endfunction

    // Events accepted but not yet answered are discarded by a core reset.
    function void flush();
      flushed_total += outstanding.size();
      outstanding.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------
    // A read under traffic sees every update whose verdict has left the block
    // before the read started, and none of an event accepted after it ended.
    function logic [31:0] lower_bound(int function_index, int word);
      return observed[function_index][word];
    endfunction

    function logic [31:0] upper_bound(int function_index, int word);
      return predicted[function_index][word];
    endfunction

  endclass

endpackage
