// Output stream packer. When a buffer is handed over it reads the 672 interior words (rows 4 to
// 27, word columns 2 to 29) in raster order, one per cycle while it holds credit, and each word's
// depth and confidence pair becomes one 64-bit beat. A credit counter covers the read pipeline
// and an eight-entry queue, so backpressure on the output never loses a beat.
module dce_stream_packer (
  input  logic            clk,
  input  logic [2:0]      rst,
  input  logic            unload_start,
  input  logic            unload_buffer,
  output logic            unload_done,
  output logic            read_valid,
  output logic            read_buffer,
  output logic [1:0]      read_bank,
  output logic [7:0]      read_address,
  input  logic [3:0][63:0] read_data,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [63:0]     out_data,
  output logic            out_first,
  output logic            out_last
);

  localparam int DEPTH = 8;
  localparam int BANK_COPIES = 8;
  localparam int BANK_GROUP = 64 / BANK_COPIES;

  // read issue
  logic       active;
  logic       buffer;
  logic [4:0] row;
  logic [4:0] column;
  logic [3:0] reserved;
  logic       issue;
  logic       first_word;
  logic       last_word;
  logic       pop;

  assign first_word = (row == 5'd4) & (column == 5'd2);
  assign last_word = (row == 5'd27) & (column == 5'd29);
  assign issue = active & (reserved != 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst[1]) begin
      active <= 1'b0;
      read_valid <= 1'b0;
      unload_done <= 1'b0;
    end
    else begin
      read_valid <= issue;
      unload_done <= issue & last_word;
      if (unload_start)
        active <= 1'b1;
      else if (issue && last_word)
        active <= 1'b0;
    end
  end

  // word position, set at each unload start
  always_ff @(posedge clk) begin
    if (unload_start) begin
      buffer <= unload_buffer;
      row <= 5'd4;
      column <= 5'd2;
    end
    else if (issue) begin
      if (column == 5'd29) begin
        column <= 5'd2;
        row <= row + 5'd1;
      end
      else begin
        column <= column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= buffer;
    read_bank <= row[1:0];
    read_address <= {row[4:2], column};
  end

  // read pipeline tags
  // The data of a read issued at edge n is in the read registers from edge n+4. The bank tag
  // has one copy per eight bits of the beat in the last stage.
  logic [3:0]                  tag_valid;
  logic [2:0][3:0]             tag_word;
  logic [1:0]                  tag_marks;
  logic [BANK_COPIES-1:0][1:0] tag_bank;
  logic [1:0]                  issue_marks;

  always_ff @(posedge clk) begin
    if (rst[1])
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[2:0], read_valid};
  end

  always_ff @(posedge clk) begin
    issue_marks <= {last_word, first_word};
    tag_word <= {tag_word[1:0], {issue_marks, read_bank}};
    tag_marks <= tag_word[2][3:2];
    tag_bank <= {BANK_COPIES{tag_word[2][1:0]}};
  end

  // collect
  logic        collect_valid;
  logic [63:0] collect_data;
  logic        collect_first;
  logic        collect_last;

  always_ff @(posedge clk) begin
    if (rst[1])
      collect_valid <= 1'b0;
    else
      collect_valid <= tag_valid[3];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++)
      collect_data[i] <= read_data[tag_bank[i / BANK_GROUP]][i];
    collect_first <= tag_marks[0];
    collect_last <= tag_marks[1];
  end

  // queue
  // The read pointer is also held one-hot, once per group of eleven bits of the beat, and all
  // its forms take the same next value, reset included.
  localparam int READ_GROUP = 11;
  localparam int READ_COPIES = (66 + READ_GROUP - 1) / READ_GROUP;

  logic [DEPTH-1:0][65:0]              queue;
  logic [2:0]                          queue_write;
  logic [2:0]                          queue_read;
  logic [2:0]                          read_next;
  logic [READ_COPIES-1:0][DEPTH-1:0]   read_select;
  logic [3:0]                          queue_count;
  logic                                out_valid_q;
  logic                                transfer;
  logic [65:0]                         head;

  // The output gate has a reset copy of its own, because it is on the port's path.
  assign out_valid = out_valid_q & ~rst[2];
  assign transfer = out_valid & out_ready;
  assign pop = (queue_count != 4'd0) & (~out_valid_q | transfer);
  assign read_next = rst[0] ? 3'd0 : queue_read + {2'd0, pop};

  always_ff @(posedge clk) begin
    if (collect_valid)
      queue[queue_write] <= {collect_last, collect_first, collect_data};
  end

  always_ff @(posedge clk) begin
    queue_read <= read_next;
    read_select <= {READ_COPIES{DEPTH'(1) << read_next}};
  end

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      queue_write <= '0;
      queue_count <= '0;
      out_valid_q <= 1'b0;
    end
    else begin
      if (collect_valid)
        queue_write <= queue_write + 3'd1;
      queue_count <= queue_count + {3'd0, collect_valid} - {3'd0, pop};
      if (pop)
        out_valid_q <= 1'b1;
      else if (transfer)
        out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst[1])
      reserved <= '0;
    else
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
  end

  // output register
  always_comb begin
    head = '0;
    for (int i = 0; i < 66; i++)
      for (int k = 0; k < DEPTH; k++)
        head[i] = head[i] | (read_select[i / READ_GROUP][k] & queue[k][i]);
  end

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end
    else if (pop) begin
      out_first <= head[64];
      out_last <= head[65];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_data <= head[63:0];
  end

endmodule
