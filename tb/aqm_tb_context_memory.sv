// -----------------------------------------------------------------------------
// aqm_tb_context_memory.sv
// Context-memory peer with random ready and response order
// -----------------------------------------------------------------------------
module aqm_tb_context_memory (
  input  logic         clk,
  input  logic         cm_req_valid,
  output logic         cm_req_ready,
  input  logic         cm_req_write,
  input  logic [11:0]  cm_req_queue,
  input  logic [127:0] cm_req_data,
  output logic         cm_rsp_valid,
  input  logic         cm_rsp_ready,
  output logic [11:0]  cm_rsp_queue,
  output logic [127:0] cm_rsp_data
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int unsigned ready_percent   = 100;
  int unsigned latency_minimum = 8;
  int unsigned latency_maximum = 96;

  // ---------------------------------------------------------------------------
  // Storage and statistics
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [11:0]  queue;
    logic [127:0] data;
    longint       due;
    longint       accepted;
  } response_t;

  logic [127:0] memory [int];
  longint       held_until [int];
  response_t    waiting [$];
  response_t    presented;
  bit           presenting;
  longint       cycle;
  int unsigned  reads;
  int unsigned  writes;
  int unsigned  latest_response;

  // Test the key before reading it. Verilator reads both arms of a wide ?:,
  // and the read adds a missing key holding the array's randomized default.
  function automatic logic [127:0] line(int queue);
    if (memory.exists(queue))
      return memory[queue];
    return '0;
  endfunction

  function automatic void clear();
    memory.delete();
  endfunction

  function automatic int outstanding();
    return waiting.size() + (presenting ? 1 : 0);
  endfunction

  // A held queue's response is not presented before the given cycle, even
  // past the usual deadline.
  function automatic void hold(int queue, longint first_cycle = 64'h7FFF_FFFF_FFFF_FFFF);
    held_until[queue] = first_cycle;
  endfunction

  function automatic void end_holds();
    held_until.delete();
  endfunction

  function automatic bit ready_to_send(response_t item);
    return !held_until.exists(item.queue) || held_until[item.queue] <= cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample at the rising edge
  // ---------------------------------------------------------------------------
  initial begin
    cycle           = 0;
    presenting      = 0;
    reads           = 0;
    writes          = 0;
    latest_response = 0;
  end

  always @(posedge clk) begin
    response_t request;
    cycle <= cycle + 1;

    // Requests are performed in acceptance order: a read takes the line as it
    // stands after every write accepted before it.
    if (cm_req_valid === 1'b1 && cm_req_ready === 1'b1) begin
      if (cm_req_write) begin
        memory[cm_req_queue] = cm_req_data;
        writes++;
      end else begin
        request.queue    = cm_req_queue;
        request.data     = line(cm_req_queue);
        request.accepted = cycle;
        request.due      = cycle + latency_minimum
                         + $urandom_range(latency_maximum - latency_minimum);
        waiting.push_back(request);
        reads++;
      end
    end

    if (presenting && cm_rsp_ready === 1'b1) begin
      presenting = 0;
      if (cycle - presented.accepted > latest_response)
        latest_response = int'(cycle - presented.accepted);
    end
  end

  // ---------------------------------------------------------------------------
  // Drive at the falling edge
  // ---------------------------------------------------------------------------
  initial begin
    cm_req_ready = 1'b0;
    cm_rsp_valid = 1'b0;
    cm_rsp_queue = '0;
    cm_rsp_data  = '0;
  end

  always @(negedge clk) begin
    int due_count;
    int pick;
    int chosen;

    cm_req_ready <= ($urandom_range(99) < ready_percent);

    // Random order among due responses, but one at its deadline goes first.
    if (!presenting) begin
      due_count = 0;
      pick      = -1;
      foreach (waiting[i]) begin
        if (!ready_to_send(waiting[i]))
          continue;
        if (waiting[i].due <= cycle)
          due_count++;
        if (pick < 0 && waiting[i].accepted + latency_maximum <= cycle)
          pick = i;
      end
      if (pick < 0 && due_count > 0) begin
        chosen = $urandom_range(due_count - 1);
        foreach (waiting[i]) begin
          if (pick < 0 && ready_to_send(waiting[i]) && waiting[i].due <= cycle) begin
            if (chosen == 0)
              pick = i;
            chosen--;
          end
        end
      end
      if (pick >= 0) begin
        presented  = waiting[pick];
        presenting = 1;
        waiting.delete(pick);
      end
    end

    cm_rsp_valid <= presenting;
    cm_rsp_queue <= presenting ? presented.queue : '0;
    cm_rsp_data  <= presenting ? presented.data : '0;
  end

endmodule
