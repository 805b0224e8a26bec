// Self-checking testbench for dce_pixel_lane against vectors from gen_lane_vectors.py
module dce_pixel_lane_tb;

  localparam int LATENCY = 12;
  localparam int RECORDS = 1 << 19;
  localparam int SLOTS = 32;

  localparam logic [3:0] KIND_PIXEL  = 4'd0;
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_IDLE   = 4'd2;
  localparam logic [3:0] KIND_END    = 4'd15;

  logic         clk;
  logic         table_load;
  logic [255:0] table_in;
  logic [7:0]   ratio_in;
  logic [3:0]   shift_in;
  logic [61:0]  center_in, left_in, right_in, up_in, down_in;
  logic [61:0]  pixel_out;

  dce_pixel_lane lane (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [383:0] vectors [RECORDS];

  // expected outputs by the cycle in which they are due
  logic        due_valid [SLOTS];
  logic [61:0] due_pixel [SLOTS];
  int          due_record [SLOTS];

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  function automatic logic [61:0] random_pixel();
    return 62'({$urandom, $urandom});
  endfunction

  // outputs are checked at the falling edge, then the next inputs are driven
  // The lane has no valid output, so a pixel is compared only in the cycle it is due. Idle
  // cycles carry random inputs, which makes a pixel that leaves early or late fail.
  task automatic step();
    int slot;
    @(negedge clk);
    cycle++;
    slot = cycle % SLOTS;
    if (due_valid[slot]) begin
      if (pixel_out !== due_pixel[slot]) begin
        failed++;
        if (failed <= 10)
          $display("FAIL record %0d cycle %0d: pixel_out %h expected %h",
                   due_record[slot], cycle, pixel_out, due_pixel[slot]);
      end else begin
        passed++;
      end
      due_valid[slot] = 1'b0;
    end
    table_load = 1'b0;
    table_in   = {8{$urandom}};
    ratio_in   = 8'($urandom);
    shift_in   = 4'($urandom);
    center_in  = random_pixel();
    left_in    = random_pixel();
    right_in   = random_pixel();
    up_in      = random_pixel();
    down_in    = random_pixel();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit pending();
    for (int slot = 0; slot < SLOTS; slot++)
      if (due_valid[slot]) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : stimulus
    string path;
    int index;
    logic [383:0] entry;
    int pixels;

    pixels = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/lane/lane_vectors.hex";
    for (int i = 0; i < RECORDS; i++)
      vectors[i] = {4'hE, 380'd0};
    $readmemh(path, vectors);
    for (int slot = 0; slot < SLOTS; slot++)
      due_valid[slot] = 1'b0;

    idle(LATENCY + 2);

    index = 0;
    forever begin
      entry = vectors[index];
      case (entry[383:380])
        KIND_PIXEL: begin
          step();
          center_in = entry[61:0];
          left_in   = entry[123:62];
          right_in  = entry[185:124];
          up_in     = entry[247:186];
          down_in   = entry[309:248];
          due_valid[(cycle + LATENCY) % SLOTS]  = 1'b1;
          due_pixel[(cycle + LATENCY) % SLOTS]  = entry[371:310];
          due_record[(cycle + LATENCY) % SLOTS] = index;
          pixels++;
        end
        KIND_CONFIG: begin
          // the lane must be empty when its table is loaded
          while (pending()) step();
          step();
          table_load = 1'b1;
          table_in   = entry[255:0];
          ratio_in   = entry[263:256];
          shift_in   = entry[267:264];
          step();
        end
        KIND_IDLE:
          idle(int'(entry[7:0]));
        KIND_END:
          break;
        default: begin
          $error("vector file %s: bad record %0d", path, index);
          break;
        end
      endcase
      index++;
    end
    idle(LATENCY + 4);

    $display("dce_pixel_lane_tb: %0d vectors, %0d passed, %0d failed", pixels, passed, failed);
    if (pixels == 0 || failed != 0 || passed != pixels)
      $fatal(1, "dce_pixel_lane_tb: FAILED");
    $display("dce_pixel_lane_tb: PASSED");
    $finish;
  end

endmodule
