// AXI4-Lite slave on axi_aclk. It takes one transfer at a time, a write only
// when its address and data are both valid and ahead of a waiting read, and
// hands the access to the core through the AXI-to-core transfer. While the
// core is in reset the readies stay low.
module acq_axi_slave (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // access handed to the core
  input  logic        access_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_write_strobe,
  input  logic        reply_valid,
  input  logic [1:0]  reply_response,
  input  logic [31:0] reply_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_REPLY,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic       write_ready;
  logic       read_ready;
  logic       write_accepted;
  logic       read_accepted;
  logic [3:0] unused_byte_offsets;

  // Registers are word-aligned, so the byte offsets are ignored
  assign unused_byte_offsets = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Readies are withdrawn as soon as the core reset arrives
  assign s_axi_awready = write_ready && !core_in_reset;
  assign s_axi_wready = write_ready && !core_in_reset;
  assign s_axi_arready = read_ready && !core_in_reset;

  assign write_accepted = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accepted = s_axi_arready && s_axi_arvalid;
  assign access_valid = write_accepted || read_accepted;

  // Channel state
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'd0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'd0;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_ready && !core_in_reset) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              write_ready <= 1'b1;
              state <= WRITE_ACCEPT;
            end else if (s_axi_arvalid) begin
              read_ready <= 1'b1;
              state <= READ_ACCEPT;
            end
          end
        end

        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          state <= state_t'(write_accepted ? WAIT_REPLY : IDLE);
        end

        READ_ACCEPT: begin
          read_ready <= 1'b0;
          state <= state_t'(read_accepted ? WAIT_REPLY : IDLE);
        end

        WAIT_REPLY: begin
          if (reply_valid) begin
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= reply_response;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= reply_response;
              s_axi_rdata <= reply_read_data;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Accepted access
  // These have no reset because the core may still be working on them when
  // axi_aresetn arrives, and an access must then be done in full or not at
  // all. They change only when the core is idle.
  always_ff @(posedge axi_aclk) begin
    if (write_accepted) begin
      access_write <= 1'b1;
      access_address <= s_axi_awaddr[15:2];
      access_write_data <= s_axi_wdata;
      access_write_strobe <= s_axi_wstrb;
    end else if (read_accepted) begin
      access_write <= 1'b0;
      access_address <= s_axi_araddr[15:2];
    end
  end

endmodule
