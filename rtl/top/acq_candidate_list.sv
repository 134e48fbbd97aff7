// Ranked candidate list and the candidate link. A new entry is compared with
// all 16 entries at once and written in the next cycle behind every entry of
// equal or larger ratio; each entry is clocked through its own gate, which
// opens only when that entry changes. After the search's last entry, the
// entries above the threshold go out on the link in list order.
module acq_candidate_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         stop,

  // new entry
  input  logic         insert,
  input  logic         insert_last,
  input  logic [47:0]  insert_entry,

  // candidate link
  input  logic [25:0]  threshold,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [47:0]  cand_data,
  output logic         link_busy,
  output logic         finished,

  // list read for the registers, waiting while the link reads
  output logic [4:0]   count,
  input  logic [3:0]   read_index,
  output logic [47:0]  read_entry,
  output logic         read_busy
);

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_READ,
    LINK_CHECK,
    LINK_SEND
  } link_state_t;

  logic [47:0] entry [16];
  logic [47:0] new_entry;
  logic        new_last;
  logic        compare_pending;
  logic        write_pending;
  logic [15:0] place;
  logic [15:0] entry_write;
  logic [15:0] entry_clock;
  link_state_t link_state;
  logic [4:0]  link_index;
  logic        link_in_list;
  logic        link_stopping;

  // Insertion
  // Entries are sorted, so place[] reads 0...01...1 and the new entry goes to
  // its first 1. An empty slot counts as smaller than any ratio.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      write_pending <= 1'b0;
      new_last <= 1'b0;
      place <= 16'd0;
    end else if (clear || stop) begin
      compare_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      compare_pending <= insert;
      write_pending <= compare_pending;
      if (insert) begin
        new_last <= insert_last;
      end
      if (compare_pending) begin
        for (int i = 0; i < 16; i++) begin
          place[i] <= 5'(i) >= count || new_entry[25:0] > entry[i][25:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      new_entry <= insert_entry;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [47:0] value;
    logic        shift;

    assign entry_write[i] = write_pending && place[i];

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    // Entry i takes the new entry at its place and its upper neighbour below it
    if (i == 0) begin : g_head
      assign shift = 1'b0;
    end else begin : g_tail
      assign shift = place[i - 1];
    end

    always_ff @(posedge entry_clock[i]) begin
      value <= shift ? entry[(i + 15) % 16] : new_entry;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (clear) begin
      count <= 5'd0;
    end else if (entry_write[15] && count != 5'd16) begin
      count <= count + 5'd1;
    end
  end

  // One read port, shared by the link and the registers
  assign read_busy = link_state == LINK_READ;
  assign read_entry = entry[read_busy ? link_index[3:0] : read_index];

  // Candidate link
  // cand_data doubles as the register that the entry is read into, which is
  // allowed while cand_valid is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= LINK_IDLE;
      link_index <= 5'd0;
      link_in_list <= 1'b0;
      link_stopping <= 1'b0;
      cand_valid <= 1'b0;
      cand_data <= 48'd0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (clear) begin
        link_state <= LINK_IDLE;
        link_stopping <= 1'b0;
        cand_valid <= 1'b0;
      end else begin
        case (link_state)
          LINK_IDLE: begin
            if (write_pending && new_last && !stop) begin
              link_index <= 5'd0;
              link_state <= LINK_READ;
            end
          end

          LINK_READ: begin
            cand_data <= read_entry;
            link_in_list <= link_index < count;
            link_state <= link_state_t'(stop ? LINK_IDLE : LINK_CHECK);
          end

          LINK_CHECK: begin
            if (stop) begin
              link_state <= LINK_IDLE;
            end else if (link_in_list && cand_data[25:0] > threshold) begin
              cand_valid <= 1'b1;
              link_state <= LINK_SEND;
            end else begin
              finished <= 1'b1;
              link_state <= LINK_IDLE;
            end
          end

          LINK_SEND: begin
            if (stop) begin
              link_stopping <= 1'b1;
            end
            if (cand_ready) begin
              cand_valid <= 1'b0;
              link_index <= link_index + 5'd1;
              link_stopping <= 1'b0;
              link_state <= link_state_t'((stop || link_stopping) ? LINK_IDLE : LINK_READ);
            end
          end
        endcase
      end
    end
  end

  assign link_busy = link_state != LINK_IDLE;

endmodule
