// Search sequencer. It requests one pass per PRN and phase block from the pass
// engine, presenting each request as soon as the previous pass has started,
// and ends the search with a one-millisecond readout-only pass. A pass's tag
// is queued when the pass that reads it out is accepted, and is paired with
// the readout values as they come back from the tiles.
module acq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // control and the settings copied at the start
  input  logic        search_start,
  input  logic        search_abort,
  input  logic [4:0]  prn_first,
  input  logic [4:0]  prn_last,
  input  logic [4:0]  block_first,
  input  logic [4:0]  block_last,
  input  logic [31:0] code_step,
  input  logic [2:0]  snap_length,
  input  logic [3:0]  readout_shift,
  input  logic [25:0] threshold,
  output logic        search_busy,
  output logic        search_done,
  output logic [3:0]  cfg_shift,
  output logic [5:0]  search_blocks,
  output logic [25:0] search_threshold,

  // pass engine
  output logic        pass_request_valid,
  output logic [4:0]  pass_prn,
  output logic [4:0]  pass_block,
  output logic        pass_readout_en,
  output logic [2:0]  pass_length,
  output logic [31:0] pass_code_step,
  input  logic        pass_request_ready,
  input  logic        pass_started,
  input  logic        pass_busy,

  // readout values with their tags
  input  logic        readout_valid,
  output logic        cell_valid,
  output logic [9:0]  cell_index,
  output logic [4:0]  cell_prn,
  output logic [4:0]  cell_block,
  output logic        cell_close,
  output logic        cell_final,

  // candidate unit
  input  logic        candidates_finished,
  input  logic        link_busy
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUNNING,
    RESULT,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  prn_limit;
  logic [4:0]  block_start;
  logic [4:0]  block_limit;
  logic [2:0]  length;
  logic        readout_pass;
  logic        report_done;
  logic        pass_waiting;
  logic        handshake;
  logic        last_block;
  logic        last_prn;

  // Tag of the latest real pass
  logic [4:0]  previous_prn;
  logic [4:0]  previous_block;
  logic        previous_last_block;
  logic        previous_final;

  // Tag queue
  // Three tags at most are waiting: at 1 ms passes the readout of pass k ends
  // after pass k+2 has started.
  logic [4:0]  tag_prn [4];
  logic [4:0]  tag_block [4];
  logic [3:0]  tag_last_block;
  logic [3:0]  tag_final;
  logic [3:0]  tag_live;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic        push_live;
  logic        pop;
  logic [9:0]  readout_count;

  assign handshake = pass_request_valid && pass_request_ready;
  assign last_block = pass_block == block_limit;
  assign last_prn = pass_prn == prn_limit;
  assign search_busy = state != IDLE;
  assign pass_length = readout_pass ? 3'd0 : length;

  // Search and pass requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prn_limit <= 5'd0;
      block_start <= 5'd0;
      block_limit <= 5'd0;
      length <= 3'd0;
      pass_code_step <= 32'd0;
      cfg_shift <= 4'd0;
      search_blocks <= 6'd0;
      search_threshold <= 26'd0;
      pass_request_valid <= 1'b0;
      pass_prn <= 5'd0;
      pass_block <= 5'd0;
      pass_readout_en <= 1'b0;
      readout_pass <= 1'b0;
      report_done <= 1'b0;
      pass_waiting <= 1'b0;
      search_done <= 1'b0;
      previous_prn <= 5'd0;
      previous_block <= 5'd0;
      previous_last_block <= 1'b0;
      previous_final <= 1'b0;
    end else begin
      search_done <= 1'b0;

      // Accepted pass not yet started, which the engine's pass_busy leaves out
      if (handshake) begin
        pass_waiting <= !pass_started;
      end else if (pass_started) begin
        pass_waiting <= 1'b0;
      end

      // Next pass
      if (handshake) begin
        pass_request_valid <= 1'b0;
        if (!readout_pass) begin
          previous_prn <= pass_prn;
          previous_block <= pass_block;
          previous_last_block <= last_block;
          previous_final <= last_block && last_prn;
          pass_readout_en <= 1'b1;
          if (!last_block) begin
            pass_block <= pass_block + 5'd1;
          end else if (!last_prn) begin
            pass_prn <= pass_prn + 5'd1;
            pass_block <= block_start;
          end else begin
            readout_pass <= 1'b1;
          end
        end
      end

      case (state)
        IDLE: begin
          if (search_start) begin
            prn_limit <= prn_last;
            block_start <= block_first;
            block_limit <= block_last;
            length <= snap_length;
            pass_code_step <= code_step;
            cfg_shift <= readout_shift;
            search_blocks <= {1'b0, block_last} - {1'b0, block_first} + 6'd1;
            search_threshold <= threshold;
            pass_prn <= prn_first;
            pass_block <= block_first;
            pass_readout_en <= 1'b0;
            readout_pass <= 1'b0;
            report_done <= 1'b0;
            pass_request_valid <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (search_abort) begin
            state <= DRAIN;
          end else if (handshake) begin
            if (readout_pass) begin
              state <= RESULT;
            end else if (pass_started) begin
              pass_request_valid <= 1'b1;
            end else begin
              state <= RUNNING;
            end
          end
        end

        RUNNING: begin
          if (search_abort) begin
            state <= DRAIN;
          end else if (pass_started) begin
            pass_request_valid <= 1'b1;
            state <= REQUEST;
          end
        end

        RESULT: begin
          if (search_abort) begin
            state <= DRAIN;
          end else if (candidates_finished) begin
            report_done <= 1'b1;
            state <= DRAIN;
          end
        end

        // An abort lets the accepted passes and a request already presented
        // run to the end of their broadcast.
        DRAIN: begin
          if (search_abort) begin
            report_done <= 1'b0;
          end else if (!pass_request_valid && !pass_waiting && !pass_busy && !link_busy) begin
            search_done <= report_done;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Queue the tag of the pass that the accepted pass reads out
  assign push = handshake && pass_readout_en;
  assign push_live = state == REQUEST && !search_abort;
  assign pop = readout_valid && readout_count == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      tag_live <= 4'd0;
      readout_count <= 10'd0;
    end else begin
      if (readout_valid) begin
        readout_count <= readout_count + 10'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        tag_live[read_pointer[1:0]] <= 1'b0;
      end
      if (search_abort) begin
        tag_live <= 4'd0;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
        tag_live[write_pointer[1:0]] <= push_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tag_prn[write_pointer[1:0]] <= previous_prn;
      tag_block[write_pointer[1:0]] <= previous_block;
      tag_last_block[write_pointer[1:0]] <= previous_last_block;
      tag_final[write_pointer[1:0]] <= previous_final;
    end
  end

  // Readout values, tagged
  assign cell_valid = readout_valid && tag_live[read_pointer[1:0]];
  assign cell_index = readout_count;
  assign cell_prn = tag_prn[read_pointer[1:0]];
  assign cell_block = tag_block[read_pointer[1:0]];
  assign cell_close = tag_last_block[read_pointer[1:0]] && readout_count == 10'd1023;
  assign cell_final = tag_final[read_pointer[1:0]];

  // The checks also wait for the top's reset pin, because the unit's own reset
  // comes out of a delay line with no reset and is random until the pin reaches it.
  // Queue checks
  assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !readout_valid || write_pointer != read_pointer);
  assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !push || (write_pointer ^ read_pointer) != 3'b100);

endmodule
