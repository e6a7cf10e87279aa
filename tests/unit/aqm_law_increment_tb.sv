// -----------------------------------------------------------------------------
// aqm_law_increment_tb.sv
// Unit testbench of the increment pipeline against vectors
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module aqm_law_increment_tb;

  localparam int MAX_VECTORS = 200000;

  logic        clk = 1'b0;
  logic        newton_enable;
  logic [15:0] rec_in;
  logic [15:0] count;
  logic [15:0] interval;
  logic [31:0] now;
  logic [15:0] rec_e3;
  logic [15:0] rec_e4;
  logic [31:0] drop_next_e4;

  aqm_law_increment u_dut (
    .clk          (clk),
    .newton_enable(newton_enable),
    .rec_in       (rec_in),
    .count        (count),
    .interval     (interval),
    .now          (now),
    .rec_e3       (rec_e3),
    .rec_e4       (rec_e4),
    .drop_next_e4 (drop_next_e4)
  );

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic        vector_enable    [MAX_VECTORS];
  logic [15:0] vector_rec_in    [MAX_VECTORS];
  logic [15:0] vector_count     [MAX_VECTORS];
  logic [15:0] vector_interval  [MAX_VECTORS];
  logic [31:0] vector_now       [MAX_VECTORS];
  logic [15:0] vector_rec       [MAX_VECTORS];
  logic [31:0] vector_drop_next [MAX_VECTORS];

  int vectors;
  int errors;
  int checked;

  task automatic load(input string path);
    int file;
    int fields;
    int enable_field;

    vectors = 0;
    file    = $fopen(path, "r");
    if (file == 0)
      return;
    while (vectors < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", enable_field, vector_rec_in[vectors],
                       vector_count[vectors], vector_interval[vectors], vector_now[vectors],
                       vector_rec[vectors], vector_drop_next[vectors]);
      if (fields != 7)
        break;
      vector_enable[vectors] = enable_field[0];
      vectors++;
    end
    $fclose(file);
  endtask

  task automatic report(input string what, input int index, input logic [31:0] seen,
                        input logic [31:0] wanted);
    errors++;
    if (errors <= 10)
      $display("mismatch %s vector %0d (enable %0d rec %h count %h interval %h now %h): got %h expected %h",
               what, index, vector_enable[index], vector_rec_in[index], vector_count[index],
               vector_interval[index], vector_now[index], seen, wanted);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge. Vector k is
  // held in the cycle before rising edge k + 1, so rec_e3 holds it after edge
  // k + 3 and rec_e4 and drop_next_e4 after edge k + 4.
  initial begin
    string path;

    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "increment_vectors.txt";
    load(path);
    if (vectors == 0) begin
      $display("FAIL: no vectors read from %s", path);
      $finish;
    end

    for (int edge_index = 0; edge_index < vectors + 4; edge_index++) begin
      @(negedge clk);
      if (edge_index >= 3 && edge_index - 3 < vectors) begin
        if (rec_e3 !== vector_rec[edge_index-3])
          report("rec_e3", edge_index - 3, 32'(rec_e3), 32'(vector_rec[edge_index-3]));
      end
      if (edge_index >= 4) begin
        checked++;
        if (rec_e4 !== vector_rec[edge_index-4])
          report("rec_e4", edge_index - 4, 32'(rec_e4), 32'(vector_rec[edge_index-4]));
        if (drop_next_e4 !== vector_drop_next[edge_index-4])
          report("drop_next_e4", edge_index - 4, drop_next_e4, vector_drop_next[edge_index-4]);
      end
      if (edge_index < vectors) begin
        newton_enable = vector_enable[edge_index];
        rec_in        = vector_rec_in[edge_index];
        count         = vector_count[edge_index];
        interval      = vector_interval[edge_index];
        now           = vector_now[edge_index];
      end else begin
        newton_enable = 1'bx;
        rec_in        = 'x;
        count         = 'x;
        interval      = 'x;
        now           = 'x;
      end
    end

    if (errors == 0 && checked == vectors)
      $display("PASS: aqm_law_increment %0d vectors bit-exact", checked);
    else
      $display("FAIL: aqm_law_increment %0d mismatches in %0d vectors", errors, checked);
    $finish;
  end

endmodule
