// Control registers
module hre_csr
  import hre_pkg::*;
(
  input  logic ctl_clk,
  input  logic ctl_rst,

  input  logic [7:0] csr_awaddr,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  input  logic csr_wvalid,
  output logic csr_wready,
  output logic [1:0] csr_bresp,
  output logic csr_bvalid,
  input  logic csr_bready,
  input  logic [7:0] csr_araddr,
  input  logic csr_arvalid,
  output logic csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_rvalid,
  input  logic csr_rready,

  input  logic [COUNTERS-1:0][31:0] count_value,

  output logic [LEN_W-1:0] msg_limit,
  output logic [7:0] name_limit,
  output logic [COUNTERS-1:0] count_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4852_4501;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(MACROS), 8'(CONTEXTS)};
  localparam logic [LEN_W-1:0] MSG_LIMIT_RESET = LEN_W'(MSG_MAX);

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONFIG_ADDRESS = 8'h04;
  localparam logic [7:0] MSG_LIMIT_ADDRESS = 8'h08;
  localparam logic [7:0] NAME_LIMIT_ADDRESS = 8'h0C;
  localparam logic [7:0] CLEAR_ADDRESS = 8'h10;
  localparam logic [7:0] COUNT_ADDRESS = 8'h20;

  logic write_ready;
  logic write_answer;
  logic read_answer;
  logic write_taken;
  logic [LEN_W-1:0] strobe_mask;
  logic [LEN_W-1:0] write_bits;
  logic unused_bits;
  logic read_ready;
  logic read_taken;
  logic [31:0] read_value;
  logic [7:0] count_offset;

  // Offer the write ready for one cycle once address and data are both valid
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      write_ready <= 1'b0;
      write_answer <= 1'b0;
    end else begin
      write_ready <= csr_awvalid && csr_wvalid && !write_ready && !write_answer;
      if (write_taken) begin
        write_answer <= 1'b1;
      end else if (csr_bready) begin
        write_answer <= 1'b0;
      end
    end
  end

  // Hide every handshake from the first reset cycle on, before the registers have cleared
  assign csr_awready = write_ready && !ctl_rst;
  assign csr_wready = write_ready && !ctl_rst;
  assign csr_bvalid = write_answer && !ctl_rst;
  assign write_taken = csr_awready && csr_awvalid && csr_wvalid;
  assign csr_bresp = 2'b00;

  // Write the strobed bytes of a writable register, whose bits all lie in the two low bytes
  always_comb begin
    for (int b = 0; b < LEN_W; b++) begin
      strobe_mask[b] = csr_wstrb[b / 8];
    end
  end

  assign write_bits = csr_wdata[LEN_W-1:0] & strobe_mask;
  assign unused_bits = ^{csr_wdata[31:LEN_W], csr_wstrb[3:2]};

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      msg_limit <= MSG_LIMIT_RESET;
      name_limit <= 8'hFF;
      count_clear <= '0;
    end else begin
      count_clear <= '0;
      if (write_taken) begin
        case (csr_awaddr)
          MSG_LIMIT_ADDRESS: begin
            msg_limit <= (msg_limit & ~strobe_mask) | write_bits;
          end
          NAME_LIMIT_ADDRESS: begin
            name_limit <= (name_limit & ~strobe_mask[7:0]) | write_bits[7:0];
          end
          CLEAR_ADDRESS: begin
            count_clear <= write_bits[COUNTERS-1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Offer the read ready for one cycle once the address is valid
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      read_ready <= 1'b0;
      read_answer <= 1'b0;
    end else begin
      read_ready <= csr_arvalid && !read_ready && !read_answer;
      if (read_taken) begin
        read_answer <= 1'b1;
      end else if (csr_rready) begin
        read_answer <= 1'b0;
      end
    end
  end

  assign csr_arready = read_ready && !ctl_rst;
  assign csr_rvalid = read_answer && !ctl_rst;
  assign read_taken = csr_arready && csr_arvalid;
  assign csr_rresp = 2'b00;

  // Read the register at the address taken, before any write of the same cycle
  assign count_offset = csr_araddr - COUNT_ADDRESS;

  always_comb begin
    read_value = '0;
    case (csr_araddr)
      ID_ADDRESS: begin
        read_value = ID_VALUE;
      end
      CONFIG_ADDRESS: begin
        read_value = CONFIG_VALUE;
      end
      MSG_LIMIT_ADDRESS: begin
        read_value = 32'(msg_limit);
      end
      NAME_LIMIT_ADDRESS: begin
        read_value = 32'(name_limit);
      end
      default: begin
        for (int n = 0; n < COUNTERS; n++) begin
          if (count_offset == 8'(4 * n)) begin
            read_value = count_value[n];
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      csr_rdata <= '0;
    end else if (read_taken) begin
      csr_rdata <= read_value;
    end
  end

endmodule
