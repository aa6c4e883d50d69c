// Core register file
module oit_registers
  import oit_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Access from the crossing
  input  logic               access,
  input  logic               access_write,
  input  logic [3:0]         access_addr,
  input  logic [31:0]        access_wdata,
  output logic [31:0]        access_rdata,

  // Configuration
  output logic               stream_enable,
  output logic               flush_request,
  output logic               restart_request,
  output logic [ADDR_W-1:0]  node_base,
  output logic [ADDR_W-1:0]  head_base,
  output logic [INDEX_W-1:0] pool_limit,
  output logic [3:0]         tile_pitch,

  // Status
  input  logic               idle,
  input  logic               flushing,
  input  logic               restarting,
  input  logic               alloc_exhausted,
  input  logic               idx_wait,
  input  logic [INDEX_W-1:0] alloc_next,
  input  logic [31:0]        axi_errors,
  input  logic [3:0]         frag_accept_count,
  input  logic               fragments_clear
);

  // Word offsets
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] NODE_BASE_LO = 4'd2;
  localparam logic [3:0] NODE_BASE_HI = 4'd3;
  localparam logic [3:0] HEAD_BASE_LO = 4'd4;
  localparam logic [3:0] HEAD_BASE_HI = 4'd5;
  localparam logic [3:0] POOL_LIMIT = 4'd6;
  localparam logic [3:0] TILE_PITCH = 4'd7;
  localparam logic [3:0] NEXT_INDEX = 4'd8;
  localparam logic [3:0] AXI_ERRORS = 4'd9;
  localparam logic [3:0] FRAGMENTS = 4'd10;
  localparam logic [3:0] ID = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h4F49_5401;

  logic        enable;
  logic        write;
  logic        exhausted;
  logic        index_wait;
  logic [3:0]  accepted;
  logic [31:0] fragments;
  logic [8:0]  fragments_low_sum;
  logic [7:0]  fragments_low;
  logic [7:0]  fragments_low_seen;
  logic        fragments_carry;
  logic [23:0] fragments_high;

  assign write = access && access_write;

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flush_request <= 1'b0;
      restart_request <= 1'b0;
      node_base <= '0;
      head_base <= '0;
      pool_limit <= '0;
      tile_pitch <= '0;
    end else begin
      flush_request <= write && (access_addr == CTRL) && access_wdata[1];
      restart_request <= write && (access_addr == CTRL) && access_wdata[2];
      if (write) begin
        case (access_addr)
          CTRL: begin
            enable <= access_wdata[0];
          end
          NODE_BASE_LO: begin
            node_base[31:0] <= access_wdata;
          end
          NODE_BASE_HI: begin
            node_base[39:32] <= access_wdata[7:0];
          end
          HEAD_BASE_LO: begin
            head_base[31:0] <= access_wdata;
          end
          HEAD_BASE_HI: begin
            head_base[39:32] <= access_wdata[7:0];
          end
          POOL_LIMIT: begin
            pool_limit <= access_wdata;
          end
          TILE_PITCH: begin
            tile_pitch <= access_wdata[3:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Stream gate. Keep the stream off during a frame restart too, so that no fragment arrives while
  // the banks drop their indices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
    end else begin
      stream_enable <= enable && !flushing && !restarting;
    end
  end

  // Status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exhausted <= 1'b0;
      index_wait <= 1'b0;
      accepted <= '0;
    end else begin
      exhausted <= alloc_exhausted;
      index_wait <= idx_wait;
      accepted <= frag_accept_count;
    end
  end

  // Fragment count, wrapping. The count is split at bit 8 with a registered carry to keep the carry
  // chain short. The upper part steps one cycle after the lower one, so the lower part is read from a
  // copy of the same age.
  always_ff @(posedge clk) begin
    if (!rst_n || fragments_clear) begin
      fragments_low <= '0;
      fragments_low_seen <= '0;
      fragments_carry <= 1'b0;
      fragments_high <= '0;
    end else begin
      fragments_low <= fragments_low_sum[7:0];
      fragments_low_seen <= fragments_low;
      fragments_carry <= fragments_low_sum[8];
      fragments_high <= fragments_high + {23'd0, fragments_carry};
    end
  end

  assign fragments_low_sum = {1'b0, fragments_low} + {5'd0, accepted};
  assign fragments = {fragments_high, fragments_low_seen};

  // Read multiplexer
  always_comb begin
    case (access_addr)
      CTRL: access_rdata = {29'd0, restarting, flushing, enable};
      STATUS: access_rdata = {27'd0, index_wait, restarting, exhausted, flushing, idle};
      NODE_BASE_LO: access_rdata = node_base[31:0];
      NODE_BASE_HI: access_rdata = {24'd0, node_base[39:32]};
      HEAD_BASE_LO: access_rdata = head_base[31:0];
      HEAD_BASE_HI: access_rdata = {24'd0, head_base[39:32]};
      POOL_LIMIT: access_rdata = pool_limit;
      TILE_PITCH: access_rdata = {28'd0, tile_pitch};
      NEXT_INDEX: access_rdata = alloc_next;
      AXI_ERRORS: access_rdata = axi_errors;
      FRAGMENTS: access_rdata = fragments;
      ID: access_rdata = ID_VALUE;
      default: access_rdata = '0;
    endcase
  end

endmodule
