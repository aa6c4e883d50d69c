// AHB-Lite register slave
module oit_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core register access
  output logic        core_request,
  output logic        core_write,
  output logic [3:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  // Twelve registers from offset 0x00 to 0x2C
  localparam logic [5:0] REGISTER_COUNT = 6'd12;

  // State bits are the outputs: {hresp, not hreadyout}
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] WAIT = 2'b01;
  localparam logic [1:0] ERROR_FIRST = 2'b11;
  localparam logic [1:0] ERROR_SECOND = 2'b10;

  logic [1:0] state;
  logic       transfer;
  logic       word_access;
  logic       mapped;

  // Address phase decode
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign mapped = (ahb_haddr[7:2] < REGISTER_COUNT);

  // Front end, reset straight from hresetn
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      core_write <= 1'b0;
      core_addr <= '0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (core_done) begin
            state <= IDLE;
            ahb_hrdata <= core_rdata;
          end else if (core_error) begin
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (!word_access) begin
            state <= ERROR_FIRST;
          end else if (mapped) begin
            state <= WAIT;
            core_write <= ahb_hwrite;
            core_addr <= ahb_haddr[5:2];
          end else begin
            state <= IDLE;
            ahb_hrdata <= '0;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = !state[0];
  assign ahb_hresp = state[1];

  assign core_request = (state == WAIT);
  assign core_wdata = ahb_hwdata;

endmodule
